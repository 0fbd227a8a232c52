// ============================================================================
// aare_amsdu_latency_tb.sv
// Bank read latency on the final netlist
// ============================================================================

// The register probes (aare_latency_probes) are written for each netlist by
// scripts/bank_latency.py, since the flat netlist keeps the register names
// only in its instance names.

`timescale 1ns/1ps

module aare_amsdu_latency_tb;

  localparam int NUM_BANKS = 16;
  localparam int TIMEOUT   = 20;
  localparam int WATCHDOG  = 4000;

  // One 4-cell MSDU on host_tx and one 5-cell MPDU on sec_rx step through
  // all four quads, so the packer and the splitter each read every bank
  localparam int MSDU_LENGTH = 256;
  localparam int BODY_LENGTH = MSDU_LENGTH - 12;
  localparam int MPDU_LENGTH = 14 + BODY_LENGTH;
  localparam int TX_STATION  = 5;
  localparam int FRAMES      = 8;
  localparam int RX_STATION  = 9;

  // Read ports as in the buffer: 1 split, 3 pack
  localparam int SPLIT = 0;
  localparam int PACK  = 1;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ---- Block ---------------------------------------------------------------
  logic         host_tx_valid = 1'b0;
  logic         host_tx_ready;
  logic [127:0] host_tx_data  = '0;
  logic         host_tx_last  = 1'b0;
  logic [7:0]   host_tx_sta   = '0;
  logic [3:0]   host_tx_tid   = '0;
  logic [13:0]  host_tx_len   = '0;
  logic         host_rx_valid;
  logic [127:0] host_rx_data;
  logic         host_rx_last;
  logic [7:0]   host_rx_sta;
  logic [3:0]   host_rx_tid;
  logic [13:0]  host_rx_len;
  logic [47:0]  host_rx_pn;
  logic         sec_tx_valid;
  logic [127:0] sec_tx_data;
  logic         sec_tx_last;
  logic [7:0]   sec_tx_sta;
  logic [3:0]   sec_tx_tid;
  logic [13:0]  sec_tx_len;
  logic [47:0]  sec_tx_pn;
  logic         sec_rx_valid  = 1'b0;
  logic         sec_rx_ready;
  logic [127:0] sec_rx_data   = '0;
  logic         sec_rx_last   = 1'b0;
  logic [7:0]   sec_rx_sta    = '0;
  logic [3:0]   sec_rx_tid    = '0;
  logic [13:0]  sec_rx_len    = '0;
  logic [47:0]  sec_rx_pn     = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [11:0]  scan_out;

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
    .host_tx_pn    (48'd0),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (1'b1),
    .host_rx_data  (host_rx_data),
    .host_rx_last  (host_rx_last),
    .host_rx_sta   (host_rx_sta),
    .host_rx_tid   (host_rx_tid),
    .host_rx_len   (host_rx_len),
    .host_rx_pn    (host_rx_pn),
    .sec_tx_valid  (sec_tx_valid),
    .sec_tx_ready  (1'b1),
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
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // ---- Register probes -----------------------------------------------------
  wire         tx_valid;
  wire [9:0]   tx_cell;
  wire [1:0]   tx_beat;
  wire [127:0] tx_data;
  wire         rx_valid;
  wire [9:0]   rx_cell;
  wire [1:0]   rx_beat;
  wire [127:0] rx_data;
  wire         split_valid;
  wire [9:0]   split_cell;
  wire [1:0]   split_beat;
  wire         pack_valid;
  wire [9:0]   pack_cell;
  wire [1:0]   pack_beat;
  wire [15:0]  issue_valid;
  wire [15:0]  issue_owner;
  wire [15:0]  sram_write;
  wire         split_read_valid;
  wire [127:0] split_read_data;
  wire         pack_read_valid;
  wire [127:0] pack_read_data;

  aare_latency_probes probes (
    .tx_valid         (tx_valid),
    .tx_cell          (tx_cell),
    .tx_beat          (tx_beat),
    .tx_data          (tx_data),
    .rx_valid         (rx_valid),
    .rx_cell          (rx_cell),
    .rx_beat          (rx_beat),
    .rx_data          (rx_data),
    .split_valid      (split_valid),
    .split_cell       (split_cell),
    .split_beat       (split_beat),
    .pack_valid       (pack_valid),
    .pack_cell        (pack_cell),
    .pack_beat        (pack_beat),
    .issue_valid      (issue_valid),
    .issue_owner      (issue_owner),
    .sram_write       (sram_write),
    .split_read_valid (split_read_valid),
    .split_read_data  (split_read_data),
    .pack_read_valid  (pack_read_valid),
    .pack_read_data   (pack_read_data)
  );

  // ---- Frames --------------------------------------------------------------
  logic [7:0] msdu [MSDU_LENGTH];
  logic [7:0] mpdu [MPDU_LENGTH];

  function automatic logic [127:0] beat_of_msdu(input int beat);
    logic [127:0] word = '0;
    for (int k = 0; k < 16; k++) begin
      if (16 * beat + k < MSDU_LENGTH) begin
        word[8*k +: 8] = msdu[16 * beat + k];
      end
    end
    return word;
  endfunction

  function automatic logic [127:0] beat_of_mpdu(input int beat);
    logic [127:0] word = '0;
    for (int k = 0; k < 16; k++) begin
      if (16 * beat + k < MPDU_LENGTH) begin
        word[8*k +: 8] = mpdu[16 * beat + k];
      end
    end
    return word;
  endfunction

  // ---- Bookkeeping ---------------------------------------------------------
  int           cycle = 0;
  int           errors = 0;
  logic [127:0] stored [NUM_BANKS][256];
  bit           known  [NUM_BANKS][256];
  // Reads in flight for each read port, oldest at the head
  localparam int DEPTH = 64;
  int           pending_bank     [2][DEPTH];
  int           pending_cycle    [2][DEPTH];
  bit           pending_conflict [2][DEPTH];
  logic [127:0] pending_data     [2][DEPTH];
  int           pending_head  [2];
  int           pending_count [2];
  int           clean_reads [2][NUM_BANKS];
  int           reads = 0;

  // Request registers of the last two cycles, and their grants
  bit           last_valid  [4];
  logic [11:0]  last_key    [4];
  int           last_bank   [4];
  logic [127:0] last_data   [4];
  bit           prior_valid [4];
  logic [11:0]  prior_key   [4];
  bit           prior_grant [4];
  bit           last_write_shared [NUM_BANKS];

  function automatic string port_name(input int slot);
    return slot == SPLIT ? "split" : "pack";
  endfunction

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Requests of cycle t are judged in cycle t+1, when the bank slices show
  // which ones were granted, a read by issue_valid and issue_owner and a
  // write by sram_write.
  task automatic judge_grants();
    int requested [NUM_BANKS];
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      requested[bank] = 0;
    end
    for (int port = 0; port < 4; port++) begin
      if (last_valid[port]) begin
        requested[last_bank[port]]++;
      end
    end
    for (int port = 0; port < 4; port++) begin
      int  bank;
      int  row;
      bit  granted;
      bit  conflict;
      int  slot;
      if (!last_valid[port]) begin
        prior_grant[port] = 1'b0;
        continue;
      end
      bank = last_bank[port];
      row  = int'(last_key[port][11:4]);
      slot = port == 3 ? PACK : SPLIT;
      if (port == 0 || port == 2) begin
        granted = sram_write[bank] && !last_write_shared[bank];
        if (granted) begin
          stored[bank][row] = last_data[port];
          known[bank][row]  = 1'b1;
        end
      end else begin
        granted = issue_valid[bank] && issue_owner[bank] == (port == 3);
        if (granted) begin
          // A conflict is another port on the bank in the grant cycle, or a
          // request that waited for an earlier grant
          conflict = requested[bank] > 1
                     || (prior_valid[port] && !prior_grant[port] && prior_key[port] == last_key[port]);
          if (!known[bank][row]) begin
            error($sformatf("%s reads bank %0d row %0d, which this run has not written", port_name(slot), bank, row));
          end
          push(slot, bank, cycle - 1, conflict, stored[bank][row]);
          reads++;
        end
      end
      prior_grant[port] = granted;
    end
  endtask

  function automatic bit covered(input int slot);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (clean_reads[slot][bank] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic push(input int slot, input int bank, input int at, input bit conflict, input logic [127:0] data);
    int index;
    if (pending_count[slot] == DEPTH) begin
      error($sformatf("%s has more than %0d reads in flight", port_name(slot), DEPTH));
      return;
    end
    index = (pending_head[slot] + pending_count[slot]) % DEPTH;
    pending_bank[slot][index]     = bank;
    pending_cycle[slot][index]    = at;
    pending_conflict[slot][index] = conflict;
    pending_data[slot][index]     = data;
    pending_count[slot]++;
  endtask

  task automatic pop(input int slot);
    pending_head[slot] = (pending_head[slot] + 1) % DEPTH;
    pending_count[slot]--;
  endtask

  task automatic check_return(input int slot, input logic valid, input logic [127:0] data);
    int head;
    if (!valid) begin
      return;
    end
    if (pending_count[slot] == 0) begin
      error($sformatf("%s read return with no read outstanding", port_name(slot)));
      return;
    end
    head = pending_head[slot];
    if (data !== pending_data[slot][head]) begin
      error($sformatf("%s bank %0d returned %h, expected %h", port_name(slot), pending_bank[slot][head], data,
                      pending_data[slot][head]));
    end
    $display("LATENCY bank=%0d port=%s conflict=%0d cycles=%0d", pending_bank[slot][head], port_name(slot),
             pending_conflict[slot][head], cycle - pending_cycle[slot][head]);
    if (!pending_conflict[slot][head]) begin
      clean_reads[slot][pending_bank[slot][head]]++;
    end
    pop(slot);
  endtask

  task automatic remember(input int port, input logic valid, input logic [9:0] cell_index, input logic [1:0] beat,
                         input logic [127:0] data);
    prior_valid[port] = last_valid[port];
    prior_key[port]   = last_key[port];
    last_valid[port] = valid === 1'b1;
    last_key[port]   = {cell_index, beat};
    last_bank[port]  = 4 * int'(cell_index[1:0]) + int'(beat);
    last_data[port]  = data;
  endtask

  // Everything is sampled in the low phase, after the rising edge of the
  // cycle has settled
  always @(negedge clk) begin
    if (rst_n) begin
      judge_grants();
      check_return(SPLIT, split_read_valid, split_read_data);
      check_return(PACK, pack_read_valid, pack_read_data);
      for (int slot = 0; slot < 2; slot++) begin
        if (pending_count[slot] > 0 && cycle - pending_cycle[slot][pending_head[slot]] > TIMEOUT) begin
          error($sformatf("%s bank %0d read never returned", port_name(slot), pending_bank[slot][pending_head[slot]]));
          pop(slot);
        end
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        last_write_shared[bank] = tx_valid && rx_valid && 4 * int'(tx_cell[1:0]) + int'(tx_beat) == bank
                                  && 4 * int'(rx_cell[1:0]) + int'(rx_beat) == bank;
      end
      remember(0, tx_valid, tx_cell, tx_beat, tx_data);
      remember(1, split_valid, split_cell, split_beat, '0);
      remember(2, rx_valid, rx_cell, rx_beat, rx_data);
      remember(3, pack_valid, pack_cell, pack_beat, '0);
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // ---- Output checks -------------------------------------------------------
  int           sec_tx_beats  = 0;
  int           host_rx_beats = 0;
  bit           sec_tx_done   = 1'b0;
  bit           host_rx_done  = 1'b0;
  logic [7:0]   amsdu [MPDU_LENGTH];

  always @(negedge clk) begin
    if (rst_n && sec_tx_valid === 1'b1) begin
      if (sec_tx_beats == 0 && (sec_tx_sta !== 8'(TX_STATION) || sec_tx_len !== 14'(MPDU_LENGTH))) begin
        error($sformatf("sec_tx frame for station %0d of %0d bytes, expected %0d and %0d", sec_tx_sta, sec_tx_len,
                        TX_STATION, MPDU_LENGTH));
      end
      if (sec_tx_data !== beat_of_mpdu(sec_tx_beats)) begin
        error($sformatf("sec_tx beat %0d is %h, expected %h", sec_tx_beats, sec_tx_data, beat_of_mpdu(sec_tx_beats)));
      end
      sec_tx_beats++;
      if (sec_tx_last === 1'b1) begin
        if (sec_tx_beats != (MPDU_LENGTH + 15) / 16) begin
          error($sformatf("sec_tx frame ended after %0d beats", sec_tx_beats));
        end
        sec_tx_done = 1'b1;
      end
    end
    if (rst_n && host_rx_valid === 1'b1) begin
      if (host_rx_beats == 0 && (host_rx_sta !== 8'(RX_STATION) || host_rx_len !== 14'(MSDU_LENGTH))) begin
        error($sformatf("host_rx frame for station %0d of %0d bytes, expected %0d and %0d", host_rx_sta,
                        host_rx_len, RX_STATION, MSDU_LENGTH));
      end
      if (host_rx_data !== beat_of_msdu(host_rx_beats)) begin
        error($sformatf("host_rx beat %0d is %h, expected %h", host_rx_beats, host_rx_data,
                        beat_of_msdu(host_rx_beats)));
      end
      host_rx_beats++;
      if (host_rx_last === 1'b1) begin
        if (host_rx_beats != MSDU_LENGTH / 16) begin
          error($sformatf("host_rx frame ended after %0d beats", host_rx_beats));
        end
        host_rx_done = 1'b1;
      end
    end
  end

  // ---- Stimulus ------------------------------------------------------------
  // Inputs change a quarter period after the rising edge
  task automatic send_host_tx();
    for (int beat = 0; beat < MSDU_LENGTH / 16; beat++) begin
      host_tx_valid = 1'b1;
      host_tx_data  = beat_of_msdu(beat);
      host_tx_last  = beat == MSDU_LENGTH / 16 - 1;
      host_tx_sta   = 8'(TX_STATION);
      host_tx_tid   = 4'd3;
      host_tx_len   = 14'(MSDU_LENGTH);
      do begin
        @(posedge clk);
      end while (host_tx_ready !== 1'b1);
      #0.25;
    end
    host_tx_valid = 1'b0;
    host_tx_last  = 1'b0;
  endtask

  task automatic send_sec_rx(input logic [47:0] pn);
    for (int beat = 0; beat < (MPDU_LENGTH + 15) / 16; beat++) begin
      sec_rx_valid = 1'b1;
      sec_rx_data  = beat_of_mpdu(beat);
      sec_rx_last  = beat == (MPDU_LENGTH + 15) / 16 - 1;
      sec_rx_sta   = 8'(RX_STATION);
      sec_rx_tid   = 4'd6;
      sec_rx_len   = 14'(MPDU_LENGTH);
      sec_rx_pn    = pn;
      do begin
        @(posedge clk);
      end while (sec_rx_ready !== 1'b1);
      #0.25;
    end
    sec_rx_valid = 1'b0;
    sec_rx_last  = 1'b0;
  endtask

  initial begin
    int waited;

    // MSDU bytes, and the one-subframe A-MSDU that carries them (DA and SA,
    // the big-endian length of the rest, then the rest)
    for (int k = 0; k < MSDU_LENGTH; k++) begin
      msdu[k] = 8'((k * 37 + 11) ^ (k >> 3));
    end
    for (int k = 0; k < 12; k++) begin
      mpdu[k] = msdu[k];
    end
    mpdu[12] = 8'(BODY_LENGTH >> 8);
    mpdu[13] = 8'(BODY_LENGTH);
    for (int k = 12; k < MSDU_LENGTH; k++) begin
      mpdu[k + 2] = msdu[k];
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int row = 0; row < 256; row++) begin
        known[bank][row] = 1'b0;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      pending_head[slot]  = 0;
      pending_count[slot] = 0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        clean_reads[slot][bank] = 0;
      end
    end
    for (int port = 0; port < 4; port++) begin
      last_valid[port]  = 1'b0;
      prior_valid[port] = 1'b0;
      prior_grant[port] = 1'b0;
    end

    // Reset of eight cycles, then the sweep
    waited = 0;
    repeat (8) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    while (host_tx_ready !== 1'b1 && waited < WATCHDOG) begin
      @(posedge clk);
      waited++;
    end
    #0.25;

    // Transmit path alone, the writer and then the packer's reads. Frames
    // are sent one at a time until the packer has read every bank.
    for (int frame = 0; frame < FRAMES && !covered(PACK); frame++) begin
      sec_tx_beats = 0;
      sec_tx_done  = 1'b0;
      send_host_tx();
      waited = 0;
      while (!sec_tx_done && waited < WATCHDOG) begin
        @(posedge clk);
        waited++;
      end
      repeat (TIMEOUT) @(posedge clk);
      if (!sec_tx_done) begin
        error("a sec_tx frame did not arrive");
      end
      #0.25;
    end

    // Receive path alone, the writer and then the splitter's reads
    for (int frame = 0; frame < FRAMES && !covered(SPLIT); frame++) begin
      host_rx_beats = 0;
      host_rx_done  = 1'b0;
      send_sec_rx(48'(frame + 1));
      waited = 0;
      while (!host_rx_done && waited < WATCHDOG) begin
        @(posedge clk);
        waited++;
      end
      repeat (TIMEOUT) @(posedge clk);
      if (!host_rx_done) begin
        error("a host_rx frame did not arrive");
      end
      #0.25;
    end

    for (int slot = 0; slot < 2; slot++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (clean_reads[slot][bank] == 0) begin
          error($sformatf("%s never read bank %0d without a conflict", port_name(slot), bank));
        end
      end
    end
    $display("READS %0d", reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // ---- Watchdog ------------------------------------------------------------
  initial begin
    #(4 * WATCHDOG);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
