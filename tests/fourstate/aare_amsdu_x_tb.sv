// ============================================================================
// aare_amsdu_x_tb.sv
// Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module aare_amsdu_x_tb;

  localparam integer RESET_CYCLES = 4;
  localparam integer AFTER_SWEEP  = 100;
  localparam integer MAX_CYCLES   = 800;
  localparam integer MAX_REPORTS  = 20;

  reg clk = 1'b0;

  always #0.5 clk = ~clk;

  // ---- Ports ---------------------------------------------------------------
  reg          rst_n;
  reg          host_tx_valid;
  reg  [127:0] host_tx_data;
  reg          host_tx_last;
  reg  [7:0]   host_tx_sta;
  reg  [3:0]   host_tx_tid;
  reg  [13:0]  host_tx_len;
  reg  [47:0]  host_tx_pn;
  reg          host_rx_ready;
  reg          sec_tx_ready;
  reg          sec_rx_valid;
  reg  [127:0] sec_rx_data;
  reg          sec_rx_last;
  reg  [7:0]   sec_rx_sta;
  reg  [3:0]   sec_rx_tid;
  reg  [13:0]  sec_rx_len;
  reg  [47:0]  sec_rx_pn;
  reg          reg_req;
  reg          reg_we;
  reg  [11:0]  reg_addr;
  reg  [31:0]  reg_wdata;
  reg          scan_en;
  reg          test_mode;
  reg  [11:0]  scan_in;

  wire         host_tx_ready;
  wire         host_rx_valid;
  wire [127:0] host_rx_data;
  wire         host_rx_last;
  wire [7:0]   host_rx_sta;
  wire [3:0]   host_rx_tid;
  wire [13:0]  host_rx_len;
  wire [47:0]  host_rx_pn;
  wire         sec_tx_valid;
  wire [127:0] sec_tx_data;
  wire         sec_tx_last;
  wire [7:0]   sec_tx_sta;
  wire [3:0]   sec_tx_tid;
  wire [13:0]  sec_tx_len;
  wire [47:0]  sec_tx_pn;
  wire         sec_rx_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [11:0]  scan_out;

  aare_amsdu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_last  (host_tx_last),
    .host_tx_sta   (host_tx_sta),
    .host_tx_tid   (host_tx_tid),
    .host_tx_len   (host_tx_len),
    .host_tx_pn    (host_tx_pn),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_rx_data  (host_rx_data),
    .host_rx_last  (host_rx_last),
    .host_rx_sta   (host_rx_sta),
    .host_rx_tid   (host_rx_tid),
    .host_rx_len   (host_rx_len),
    .host_rx_pn    (host_rx_pn),
    .sec_tx_valid  (sec_tx_valid),
    .sec_tx_ready  (sec_tx_ready),
    .sec_tx_data   (sec_tx_data),
    .sec_tx_last   (sec_tx_last),
    .sec_tx_sta    (sec_tx_sta),
    .sec_tx_tid    (sec_tx_tid),
    .sec_tx_len    (sec_tx_len),
    .sec_tx_pn     (sec_tx_pn),
    .sec_rx_valid  (sec_rx_valid),
    .sec_rx_ready  (sec_rx_ready),
    .sec_rx_data   (sec_rx_data),
    .sec_rx_last   (sec_rx_last),
    .sec_rx_sta    (sec_rx_sta),
    .sec_rx_tid    (sec_rx_tid),
    .sec_rx_len    (sec_rx_len),
    .sec_rx_pn     (sec_rx_pn),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---- Unknown check -------------------------------------------------------
  // Sampled a quarter period before each rising edge, from the cycle in
  // which rst_n is released
  integer cycle = 0;
  integer checking = 0;
  integer unknown_cycles = 0;
  integer reports = 0;
  integer sweep_end = -1;
  integer tx_beats_out = 0;
  integer acks = 0;

  task report_unknown(input [8*16-1:0] name, input value);
    begin
      if (value === 1'bx || value === 1'bz) begin
        if (reports < MAX_REPORTS) begin
          $display("UNKNOWN cycle %0d %0s = %b", cycle, name, value);
        end
        reports = reports + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    #0.25;
    if (checking) begin
      report_unknown("host_tx_ready", host_tx_ready);
      report_unknown("sec_rx_ready", sec_rx_ready);
      report_unknown("host_rx_valid", host_rx_valid);
      report_unknown("host_rx_last", host_rx_last);
      report_unknown("sec_tx_valid", sec_tx_valid);
      report_unknown("sec_tx_last", sec_tx_last);
      report_unknown("reg_ack", reg_ack);
      if (^{host_tx_ready, sec_rx_ready, host_rx_valid, host_rx_last, sec_tx_valid, sec_tx_last, reg_ack} === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
      end
      if (sweep_end < 0 && host_tx_ready === 1'b1 && sec_rx_ready === 1'b1) begin
        sweep_end = cycle;
      end
      if (sec_tx_valid === 1'b1 && sec_tx_ready === 1'b1) begin
        tx_beats_out = tx_beats_out + 1;
      end
      if (reg_ack === 1'b1) begin
        acks = acks + 1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---- Stimulus ------------------------------------------------------------
  // Data and sideband stay unknown while their valid is low
  task idle_inputs;
    begin
      host_tx_valid = 1'b0;
      host_tx_data  = 128'bx;
      host_tx_last  = 1'bx;
      host_tx_sta   = 8'bx;
      host_tx_tid   = 4'bx;
      host_tx_len   = 14'bx;
      host_tx_pn    = 48'bx;
      sec_rx_valid  = 1'b0;
      sec_rx_data   = 128'bx;
      sec_rx_last   = 1'bx;
      sec_rx_sta    = 8'bx;
      sec_rx_tid    = 4'bx;
      sec_rx_len    = 14'bx;
      sec_rx_pn     = 48'bx;
      reg_req       = 1'b0;
      reg_we        = 1'bx;
      reg_addr      = 12'bx;
      reg_wdata     = 32'bx;
    end
  endtask

  task register_read(input [11:0] address);
    integer wait_cycles;
    begin
      reg_req   = 1'b1;
      reg_we    = 1'b0;
      reg_addr  = address;
      reg_wdata = 32'd0;
      wait_cycles = 0;
      @(posedge clk);
      while (reg_ack !== 1'b1 && wait_cycles < 50) begin
        @(posedge clk);
        wait_cycles = wait_cycles + 1;
      end
      #0.25;
      idle_inputs;
    end
  endtask

  task send_frame;
    integer beat;
    begin
      beat = 0;
      while (beat < 4) begin
        host_tx_valid = 1'b1;
        host_tx_data  = {32'h0000_5A00 + beat, 32'h1111_2222, 32'h3333_4444, 32'h0002_0000 + beat};
        host_tx_last  = beat == 3;
        host_tx_sta   = 8'd1;
        host_tx_tid   = 4'd0;
        host_tx_len   = 14'd60;
        host_tx_pn    = 48'd0;
        @(posedge clk);
        if (host_tx_ready === 1'b1) begin
          beat = beat + 1;
        end
        #0.25;
      end
      idle_inputs;
    end
  endtask

  initial begin
    idle_inputs;
    rst_n         = 1'b0;
    host_rx_ready = 1'b1;
    sec_tx_ready  = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 12'b0;

    // Minimum reset length
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    checking = 1;

    // Register port during the sweep
    repeat (5) @(posedge clk);
    #0.25;
    register_read(12'h000);
    register_read(12'h004);

    // Through the sweep, then one frame and a register read
    while (sweep_end < 0 && cycle < MAX_CYCLES) begin
      @(posedge clk);
    end
    #0.25;
    if (sweep_end >= 0) begin
      send_frame;
      register_read(12'h018);
    end
    repeat (AFTER_SWEEP) @(posedge clk);

    $display("SUMMARY cycles=%0d unknown_cycles=%0d unknown_samples=%0d sweep_end=%0d sec_tx_beats=%0d acks=%0d",
             cycle, unknown_cycles, reports, sweep_end, tx_beats_out, acks);
    if (sweep_end < 0) begin
      $display("FOURSTATE FAIL ready never rose, so the sweep was not passed");
    end else if (reports > 0) begin
      $display("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
