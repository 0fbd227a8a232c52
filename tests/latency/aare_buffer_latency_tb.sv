// ============================================================================
// aare_buffer_latency_tb.sv
// Read latency of every bank and read port
// ============================================================================

`timescale 1ns/1ps

module aare_buffer_latency_tb;

  localparam int NUM_BANKS = 16;
  localparam int TIMEOUT   = 20;

  // Port indices as in the buffer: 0 tx, 1 split, 2 rx, 3 pack
  localparam int TX    = 0;
  localparam int SPLIT = 1;
  localparam int RX    = 2;
  localparam int PACK  = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [3:0] granted;

  always #0.5 clk = ~clk;

  // ---- Request registers ---------------------------------------------------
  logic [3:0]        request_valid = '0;
  logic [3:0][9:0]   request_cell  = '0;
  logic [3:0][1:0]   request_beat  = '0;
  logic [3:0][127:0] request_data  = '0;
  logic [3:0]        request_grant;

  logic              split_read_valid;
  logic [127:0]      split_read_data;
  logic              pack_read_valid;
  logic [127:0]      pack_read_data;

  aare_buffer dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .tx_request_valid    (request_valid[TX]),
    .tx_request_cell     (request_cell[TX]),
    .tx_request_beat     (request_beat[TX]),
    .tx_request_data     (request_data[TX]),
    .tx_request_grant    (request_grant[TX]),
    .split_request_valid (request_valid[SPLIT]),
    .split_request_cell  (request_cell[SPLIT]),
    .split_request_beat  (request_beat[SPLIT]),
    .split_request_grant (request_grant[SPLIT]),
    .split_read_valid    (split_read_valid),
    .split_read_data     (split_read_data),
    .rx_request_valid    (request_valid[RX]),
    .rx_request_cell     (request_cell[RX]),
    .rx_request_beat     (request_beat[RX]),
    .rx_request_data     (request_data[RX]),
    .rx_request_grant    (request_grant[RX]),
    .pack_request_valid  (request_valid[PACK]),
    .pack_request_cell   (request_cell[PACK]),
    .pack_request_beat   (request_beat[PACK]),
    .pack_request_grant  (request_grant[PACK]),
    .pack_read_valid     (pack_read_valid),
    .pack_read_data      (pack_read_data)
  );

  // ---- Bookkeeping ---------------------------------------------------------
  int           cycle = 0;
  int           errors = 0;
  string        scenario = "setup";
  int           pending_bank  [2][$];
  int           pending_cycle [2][$];
  string        pending_name  [2][$];
  logic [127:0] pending_data  [2][$];
  logic [127:0] stored [NUM_BANKS][256];

  function automatic string port_name(int port);
    return port == SPLIT ? "split" : "pack";
  endfunction

  function automatic logic [127:0] pattern(int bank, int row, int port);
    return {32'hA11E_0000 | 32'(bank), 32'(row), 32'(port), ~32'(bank * 256 + row)};
  endfunction

  function automatic logic [9:0] cell_of(int bank, int row);
    return {8'(row), 2'(bank / 4)};
  endfunction

  // ---- Sampling ------------------------------------------------------------
  // Requests change a quarter period after the rising edge and everything is
  // sampled a quarter period before the next, so that no edge races the
  // bench. A grant seen in cycle t and its data in cycle t+n count n cycles.
  task automatic check_return(int slot, logic valid, logic [127:0] data);
    if (!valid) begin
      return;
    end
    if (pending_bank[slot].size() == 0) begin
      $display("ERROR cycle %0d: %s read return with no read outstanding", cycle, port_name(2 * slot + 1));
      errors++;
      return;
    end
    if (data !== pending_data[slot][0]) begin
      $display("ERROR cycle %0d: %s bank %0d returned %h, expected %h", cycle, port_name(2 * slot + 1),
               pending_bank[slot][0], data, pending_data[slot][0]);
      errors++;
    end
    $display("LATENCY bank=%0d port=%s scenario=%s cycles=%0d", pending_bank[slot][0], port_name(2 * slot + 1),
             pending_name[slot][0], cycle - pending_cycle[slot][0]);
    void'(pending_bank[slot].pop_front());
    void'(pending_cycle[slot].pop_front());
    void'(pending_name[slot].pop_front());
    void'(pending_data[slot].pop_front());
  endtask

  task automatic sample();
    granted = '0;
    for (int port = 0; port < 4; port++) begin
      if (request_valid[port] && request_grant[port]) begin
        int bank = 4 * int'(request_cell[port][1:0]) + int'(request_beat[port]);
        int row  = int'(request_cell[port][9:2]);
        if (port == TX || port == RX) begin
          stored[bank][row] = request_data[port];
        end else begin
          pending_bank[port / 2].push_back(bank);
          pending_cycle[port / 2].push_back(cycle);
          pending_name[port / 2].push_back(scenario);
          pending_data[port / 2].push_back(stored[bank][row]);
        end
        granted[port] = 1'b1;
      end
    end
    check_return(0, split_read_valid, split_read_data);
    check_return(1, pack_read_valid, pack_read_data);
    for (int slot = 0; slot < 2; slot++) begin
      if (pending_cycle[slot].size() > 0 && cycle - pending_cycle[slot][0] > TIMEOUT) begin
        $display("ERROR cycle %0d: %s bank %0d read never returned", cycle, port_name(2 * slot + 1),
                 pending_bank[slot][0]);
        errors++;
        void'(pending_bank[slot].pop_front());
        void'(pending_cycle[slot].pop_front());
        void'(pending_name[slot].pop_front());
        void'(pending_data[slot].pop_front());
      end
    end
  endtask

  task automatic step();
    #0.5;
    sample();
    @(posedge clk);
    #0.25;
    request_valid = request_valid & ~granted;
    cycle++;
  endtask

  // ---- Stimulus ------------------------------------------------------------
  task automatic request(int port, int bank, int row);
    request_valid[port] = 1'b1;
    request_cell[port]  = cell_of(bank, row);
    request_beat[port]  = 2'(bank % 4);
    request_data[port]  = pattern(bank, row, port);
  endtask

  task automatic drain();
    int idle = 0;
    while (idle < TIMEOUT + 2) begin
      step();
      if (request_valid == '0 && granted == '0 && pending_cycle[0].size() == 0 && pending_cycle[1].size() == 0) begin
        idle++;
      end
    end
  endtask

  initial begin
    int row;

    repeat (4) @(posedge clk);
    #0.25;
    reset = 1'b0;

    // Fill rows: port 0 writes row 2b+1, port 2 writes row 2b+2
    scenario = "setup";
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      request(TX, bank, 2 * bank + 1);
      request(RX, (bank + 1) % NUM_BANKS, 2 * ((bank + 1) % NUM_BANKS) + 2);
      drain();
    end

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      row = 2 * bank + 1;

      // Each read port alone
      scenario = "alone";
      for (int port = SPLIT; port <= PACK; port += 2) begin
          request(port, bank, row + port / 2);
        drain();
      end

      // Both read ports on one bank, twice, so that each loses once
      scenario = "read_conflict";
      repeat (2) begin
          request(SPLIT, bank, row);
        request(PACK, bank, row + 1);
        drain();
      end

      // A write port on the same bank in the same cycle, twice
      scenario = "write_conflict";
      repeat (2) begin
          request(SPLIT, bank, row + 1);
        request(TX, bank, 200 + bank);
        drain();
          request(PACK, bank, row);
        request(RX, bank, 220 + bank);
        drain();
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // ---- Watchdog ------------------------------------------------------------
  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
