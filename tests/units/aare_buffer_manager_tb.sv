// ============================================================================
// aare_buffer_manager_tb.sv
// Free order of the buffer manager's link queues
// ============================================================================

`timescale 1ns / 1ps

module aare_buffer_manager_tb #(
  parameter int NUM_BANKS = 16
);

  localparam int NUM_QUADS   = NUM_BANKS / 4;
  localparam int POOL_CELLS  = 48;
  localparam int CYCLE_LIMIT = 20000;

  localparam int PACKER   = 0;
  localparam int SPLITTER = 1;

  // ---- Clock and reset -----------------------------------------------------
  logic clk;
  logic reset;
  real  period_ns;
  real  high_ns;
  int   cycle = 0;
  int   errors = 0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog: %0d cycles", cycle);
      $finish;
    end
  end

  // ---- Design --------------------------------------------------------------
  logic         init_done;
  logic         sweep_active;
  logic [7:0]   sweep_row;
  logic [10:0]  tx_used;
  logic [10:0]  rx_used;
  logic         tx_reserve_valid;
  logic [7:0]   tx_reserve_count;
  logic         tx_reserve_ready;
  logic         rx_reserve_valid;
  logic [7:0]   rx_reserve_count;
  logic         rx_reserve_ready;
  logic         tx_alloc_valid;
  logic [9:0]   tx_alloc_cell;
  logic         tx_alloc_take;
  logic         rx_alloc_valid;
  logic [9:0]   rx_alloc_cell;
  logic         rx_alloc_take;
  logic [1:0]   rx_alloc_quad;
  logic         tx_link_valid;
  logic [9:0]   tx_link_cell;
  logic [31:0]  tx_link_data;
  logic         tx_link_ready;
  logic         rx_link_valid;
  logic [9:0]   rx_link_cell;
  logic [31:0]  rx_link_data;
  logic         rx_link_ready;
  logic         enqueue_ready;
  logic         tx_drop_ready;
  logic         rx_drop_ready;
  logic         pack_free_valid;
  logic [9:0]   pack_free_cell;
  logic         pack_free_ready;
  logic         split_free_valid;
  logic [9:0]   split_free_cell;
  logic         split_free_ready;
  logic         walk_link_valid;
  logic [9:0]   walk_link_cell;
  logic         walk_link_ready;
  logic         walk_link_data_valid;
  logic [31:0]  walk_link_data;
  logic         pack_link_valid;
  logic [9:0]   pack_link_cell;
  logic         pack_link_ready;
  logic         pack_link_data_valid;
  logic [31:0]  pack_link_data;
  logic         split_link_valid;
  logic [9:0]   split_link_cell;
  logic         split_link_ready;
  logic         split_link_data_valid;
  logic [31:0]  split_link_data;
  logic [255:0] queue_nonempty;
  logic         open_ready;
  logic         open_done;
  logic [9:0]   open_head;
  logic [9:0]   open_tail;
  logic [11:0]  open_count;
  logic         close_ready;
  logic         descriptor_push_ready;
  logic         descriptor_pop_valid;
  logic [83:0]  descriptor_pop_data;

  aare_buffer_manager #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .init_done             (init_done),
    .sweep_active          (sweep_active),
    .sweep_row             (sweep_row),
    .tx_quota              (11'd512),
    .rx_quota              (11'd512),
    .tx_used               (tx_used),
    .rx_used               (rx_used),
    .tx_reserve_valid      (tx_reserve_valid),
    .tx_reserve_count      (tx_reserve_count),
    .tx_reserve_ready      (tx_reserve_ready),
    .rx_reserve_valid      (rx_reserve_valid),
    .rx_reserve_count      (rx_reserve_count),
    .rx_reserve_ready      (rx_reserve_ready),
    .tx_release_valid      (1'b0),
    .tx_release_count      (8'd0),
    .rx_release_valid      (1'b0),
    .rx_release_count      (8'd0),
    .tx_alloc_valid        (tx_alloc_valid),
    .tx_alloc_cell         (tx_alloc_cell),
    .tx_alloc_take         (tx_alloc_take),
    .rx_alloc_valid        (rx_alloc_valid),
    .rx_alloc_cell         (rx_alloc_cell),
    .rx_alloc_take         (rx_alloc_take),
    .rx_alloc_quad         (rx_alloc_quad),
    .tx_link_valid         (tx_link_valid),
    .tx_link_cell          (tx_link_cell),
    .tx_link_data          (tx_link_data),
    .tx_link_ready         (tx_link_ready),
    .rx_link_valid         (rx_link_valid),
    .rx_link_cell          (rx_link_cell),
    .rx_link_data          (rx_link_data),
    .rx_link_ready         (rx_link_ready),
    .enqueue_valid         (1'b0),
    .enqueue_station       (8'd0),
    .enqueue_first         (10'd0),
    .enqueue_last          (10'd0),
    .enqueue_ready         (enqueue_ready),
    .tx_drop_valid         (1'b0),
    .tx_drop_head          (10'd0),
    .tx_drop_count         (8'd0),
    .tx_drop_ready         (tx_drop_ready),
    .rx_drop_valid         (1'b0),
    .rx_drop_head          (10'd0),
    .rx_drop_count         (8'd0),
    .rx_drop_ready         (rx_drop_ready),
    .pack_free_valid       (pack_free_valid),
    .pack_free_cell        (pack_free_cell),
    .pack_free_ready       (pack_free_ready),
    .split_free_valid      (split_free_valid),
    .split_free_cell       (split_free_cell),
    .split_free_ready      (split_free_ready),
    .walk_link_valid       (walk_link_valid),
    .walk_link_cell        (walk_link_cell),
    .walk_link_ready       (walk_link_ready),
    .walk_link_data_valid  (walk_link_data_valid),
    .walk_link_data        (walk_link_data),
    .pack_link_valid       (pack_link_valid),
    .pack_link_cell        (pack_link_cell),
    .pack_link_ready       (pack_link_ready),
    .pack_link_data_valid  (pack_link_data_valid),
    .pack_link_data        (pack_link_data),
    .split_link_valid      (split_link_valid),
    .split_link_cell       (split_link_cell),
    .split_link_ready      (split_link_ready),
    .split_link_data_valid (split_link_data_valid),
    .split_link_data       (split_link_data),
    .queue_nonempty        (queue_nonempty),
    .open_valid            (1'b0),
    .open_station          (8'd0),
    .open_ready            (open_ready),
    .open_done             (open_done),
    .open_head             (open_head),
    .open_tail             (open_tail),
    .open_count            (open_count),
    .close_valid           (1'b0),
    .close_taken           (12'd0),
    .close_head            (10'd0),
    .close_through_tail    (1'b0),
    .close_ready           (close_ready),
    .descriptor_push_valid (1'b0),
    .descriptor_push_data  (84'd0),
    .descriptor_push_ready (descriptor_push_ready),
    .descriptor_pop_valid  (descriptor_pop_valid),
    .descriptor_pop_data   (descriptor_pop_data),
    .descriptor_pop_ready  (1'b0)
  );

  // ---- Checks --------------------------------------------------------------
  string scenario;
  string summary;
  int    scenarios = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s, cycle %0d: %s", scenario, cycle, message);
  endfunction

  // Expected link read responses of each client, in queue order
  logic [9:0]  expect_cell  [2][$];
  logic [31:0] expect_entry [2][$];
  int          responses    [2] = '{0, 0};

  task automatic check_response(int client, logic [31:0] data);
    logic [9:0]  cell_id;
    logic [31:0] entry;
    string       name;

    name = client == PACKER ? "packer" : "splitter";
    responses[client]++;
    if (expect_cell[client].size() == 0) begin
      fail($sformatf("%s link read response %08h with no read queued", name, data));
      return;
    end
    cell_id = expect_cell[client].pop_front();
    entry   = expect_entry[client].pop_front();
    if (data !== entry) begin
      fail($sformatf("%s link read of cell %0d returned %08h, written %08h%s", name, cell_id, data, entry,
                     data[31:10] == 22'd0 ? " (a free-list entry, so the free overtook the read)" : ""));
    end
  endtask

  always @(posedge clk) begin
    if (pack_link_data_valid) check_response(PACKER, pack_link_data);
    if (split_link_data_valid) check_response(SPLITTER, split_link_data);
  end

  int          walk_responses = 0;
  logic [31:0] walk_response;

  always @(posedge clk) begin
    if (walk_link_data_valid) begin
      walk_responses <= walk_responses + 1;
      walk_response  <= walk_link_data;
    end
  end

  // ---- Drivers -------------------------------------------------------------
  // Inputs change on the falling edge, and ready is read a little after it
  localparam real SETTLE_NS = 0.05;

  task automatic idle_inputs();
    tx_reserve_valid = 1'b0;
    tx_reserve_count = '0;
    rx_reserve_valid = 1'b0;
    rx_reserve_count = '0;
    tx_alloc_take    = 1'b0;
    rx_alloc_take    = 1'b0;
    rx_alloc_quad    = '0;
    tx_link_valid    = 1'b0;
    tx_link_cell     = '0;
    tx_link_data     = '0;
    rx_link_valid    = 1'b0;
    rx_link_cell     = '0;
    rx_link_data     = '0;
    pack_free_valid  = 1'b0;
    pack_free_cell   = '0;
    split_free_valid = 1'b0;
    split_free_cell  = '0;
    walk_link_valid  = 1'b0;
    walk_link_cell   = '0;
    pack_link_valid  = 1'b0;
    pack_link_cell   = '0;
    split_link_valid = 1'b0;
    split_link_cell  = '0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Cell pools, by client and quad
  // Four quad slots at every size, because Verilator 5.046 mishandles
  // pushes into a three-entry array of queues
  logic [9:0] pool [2][4][$];
  int         reserved [2] = '{0, 0};
  int         freed    [2] = '{0, 0};

  task automatic reserve(int client, int count);
    @(negedge clk);
    if (client == PACKER) begin
      tx_reserve_valid = 1'b1;
      tx_reserve_count = 8'(count);
    end else begin
      rx_reserve_valid = 1'b1;
      rx_reserve_count = 8'(count);
    end
    #(SETTLE_NS);
    while (!(client == PACKER ? tx_reserve_ready : rx_reserve_ready)) begin
      @(negedge clk);
      #(SETTLE_NS);
    end
    @(negedge clk);
    tx_reserve_valid = 1'b0;
    rx_reserve_valid = 1'b0;
    reserved[client] += count;
  endtask

  // The receive writer's search starts at rx_alloc_quad at three quads,
  // which steps here with every cell so that the pool covers each quad
  task automatic reserve_and_take(int client);
    int taken;

    reserve(client, POOL_CELLS);
    taken = 0;
    while (taken < POOL_CELLS) begin
      if (client == PACKER && tx_alloc_valid) begin
        tx_alloc_take = 1'b1;
        pool[client][tx_alloc_cell[1:0]].push_back(tx_alloc_cell);
        taken++;
      end else if (client == SPLITTER && rx_alloc_valid) begin
        rx_alloc_take = 1'b1;
        pool[client][rx_alloc_cell[1:0]].push_back(rx_alloc_cell);
        rx_alloc_quad = (rx_alloc_quad == 2'(NUM_QUADS - 1)) ? 2'd0 : rx_alloc_quad + 2'd1;
        taken++;
      end
      @(negedge clk);
      tx_alloc_take = 1'b0;
      rx_alloc_take = 1'b0;
    end
  endtask

  // One receive cell, if the writer offers one within the cycle limit
  task automatic take_receive(int limit, output bit taken, output logic [9:0] cell_id);
    taken = 1'b0;
    for (int wait_cycle = 0; wait_cycle < limit && !taken; wait_cycle++) begin
      if (rx_alloc_valid) begin
        rx_alloc_take = 1'b1;
        cell_id       = rx_alloc_cell;
        taken         = 1'b1;
        pool[SPLITTER][rx_alloc_cell[1:0]].push_back(rx_alloc_cell);
      end
      @(negedge clk);
      rx_alloc_take = 1'b0;
    end
  endtask

  // A transmit cell's entry goes through the transmit link queue and a
  // receive cell's through the receive one
  task automatic write_link(int client, logic [9:0] cell_id, logic [31:0] entry);
    if (client == PACKER) begin
      tx_link_valid = 1'b1;
      tx_link_cell  = cell_id;
      tx_link_data  = entry;
    end else begin
      rx_link_valid = 1'b1;
      rx_link_cell  = cell_id;
      rx_link_data  = entry;
    end
    #(SETTLE_NS);
    while (!(client == PACKER ? tx_link_ready : rx_link_ready)) begin
      @(negedge clk);
      #(SETTLE_NS);
    end
    @(negedge clk);
    tx_link_valid = 1'b0;
    rx_link_valid = 1'b0;
  endtask

  task automatic push_read(int client, logic [9:0] cell_id, logic [31:0] entry);
    if (client == PACKER) begin
      pack_link_valid = 1'b1;
      pack_link_cell = cell_id;
    end else begin
      split_link_valid = 1'b1;
      split_link_cell = cell_id;
    end
    #(SETTLE_NS);
    if (!(client == PACKER ? pack_link_ready : split_link_ready)) fail("link read queue full");
    expect_cell[client].push_back(cell_id);
    expect_entry[client].push_back(entry);
    @(negedge clk);
    pack_link_valid  = 1'b0;
    split_link_valid = 1'b0;
  endtask

  // Held splitter frees
  // At three quads a quad takes a splitter free outside its free list while
  // it holds fewer than two, and such a free writes no link entry. Only the
  // held-free cases allocate after the pools are taken, and each takes its
  // own held cell back, so the count below follows the manager's.
  int held_count [4];
  bit free_held;

  task automatic push_free(int client, logic [9:0] cell_id);
    free_held = client == SPLITTER && NUM_QUADS == 3 && held_count[cell_id[1:0]] < 2;
    if (free_held) held_count[cell_id[1:0]]++;
    freed[client]++;
    if (client == PACKER) begin
      pack_free_valid = 1'b1;
      pack_free_cell = cell_id;
    end else begin
      split_free_valid = 1'b1;
      split_free_cell = cell_id;
    end
    #(SETTLE_NS);
    while (!(client == PACKER ? pack_free_ready : split_free_ready)) begin
      @(negedge clk);
      #(SETTLE_NS);
    end
    @(negedge clk);
    pack_free_valid  = 1'b0;
    split_free_valid = 1'b0;
  endtask

  task automatic walk_read(logic [9:0] cell_id, output logic [31:0] data);
    int earlier;

    earlier         = walk_responses;
    walk_link_valid = 1'b1;
    walk_link_cell  = cell_id;
    @(negedge clk);
    walk_link_valid = 1'b0;
    wait_cycles(2);
    if (walk_responses != earlier + 1) fail($sformatf("no walker response for cell %0d", cell_id));
    data = walk_response;
  endtask

  // ---- Free behind a queued read of its own cell ---------------------------
  // The walker's chase takes the link bank over every queued client, so a
  // walker read held on the quad keeps the read and the free queued together.
  // The entry is written last through the client's link queue, whose number
  // lies between the reads and the frees, so that round robin would grant the
  // free first when the bank is released.
  task automatic free_behind_read(int client, int quad, bit behind_other);
    logic [9:0]  cell_id;
    logic [9:0]  other;
    logic [31:0] entry;
    logic [31:0] other_entry;
    logic [31:0] after_free;
    bit          held;
    int          earlier;

    scenario = $sformatf("%s free, quad %0d, %s", client == PACKER ? "packer" : "splitter", quad,
                         behind_other ? "second in the read queue" : "head of the read queue");
    if (pool[client][quad].size() < 2) begin
      fail("cell pool empty");
      return;
    end
    other   = pool[client][quad].pop_front();
    cell_id = pool[client][quad].pop_front();

    // Entries that a free-list entry can never equal
    entry       = {2'd1, 4'(quad), 4'(client), 12'(cycle), cell_id};
    other_entry = {2'd2, 4'(quad), 4'(client), 12'(cycle), other};
    write_link(client, other, other_entry);
    write_link(client, cell_id, entry);
    wait_cycles(4);

    // Bank held, read and free queued
    walk_link_valid = 1'b1;
    walk_link_cell  = cell_id;
    earlier         = responses[client];
    if (behind_other) push_read(client, other, other_entry);
    push_read(client, cell_id, entry);
    push_free(client, cell_id);
    held = free_held;
    wait_cycles(3);
    if (responses[client] != earlier) fail("link read served while the walker held the bank");

    // Bank released
    walk_link_valid = 1'b0;
    wait_cycles(8);
    if (expect_cell[client].size() != 0) fail("link reads still outstanding");

    // The free must have landed after the read
    walk_read(cell_id, after_free);
    if (held && after_free !== entry) begin
      fail($sformatf("cell %0d holds %08h after a held free, not its own entry %08h", cell_id, after_free, entry));
    end
    if (!held && (after_free[31:10] != 22'd0 || after_free[1:0] != 2'(quad))) begin
      fail($sformatf("cell %0d holds %08h after its free, not a free-list entry of quad %0d",
                     cell_id, after_free, quad));
    end

    push_free(client, other);
    wait_cycles(4);
    scenarios++;
  endtask

  // ---- Held free behind a queued read of its own cell ----------------------
  // A held free writes no entry, but its cell can be allocated in the next
  // cycle, and the new owner's link write could then reach the bank ahead of
  // the read. A splitter read of another cell is made the bank's last grant,
  // so that round robin would serve the receive link queue first once the
  // walker lets the bank go. The receive writer searches from the quad only
  // in the cycle after its first take, and the bank is released with the
  // writer full, so that no refill of its own waits there.
  int held_frees = 0;

  task automatic held_free_behind_read(int quad);
    logic [9:0]  cell_id;
    logic [9:0]  other;
    logic [9:0]  taken_cell;
    logic [31:0] entry;
    logic [31:0] other_entry;
    logic [31:0] after_free;
    bit          taken;
    bit          reused;
    int          earlier;

    scenario = $sformatf("held splitter free, quad %0d", quad);
    if (pool[SPLITTER][quad].size() < 2) begin
      fail("cell pool empty");
      return;
    end
    if (held_count[quad] != 0) begin
      fail("quad already holds splitter frees");
      return;
    end
    other   = pool[SPLITTER][quad].pop_front();
    cell_id = pool[SPLITTER][quad].pop_front();

    reserve(SPLITTER, 6);
    rx_alloc_quad = 2'(quad);
    entry       = {2'd1, 4'(quad), 4'(SPLITTER), 12'(cycle), cell_id};
    other_entry = {2'd2, 4'(quad), 4'(SPLITTER), 12'(cycle), other};
    write_link(SPLITTER, other, other_entry);
    write_link(SPLITTER, cell_id, entry);
    wait_cycles(4);

    // Splitter read as the last grant
    earlier = responses[SPLITTER];
    push_read(SPLITTER, other, other_entry);
    wait_cycles(4);
    if (responses[SPLITTER] != earlier + 1) fail("link read of the other cell not answered");
    pool[SPLITTER][quad].push_back(other);

    // Bank held, read and free queued
    walk_link_valid = 1'b1;
    walk_link_cell  = cell_id;
    earlier         = responses[SPLITTER];
    push_read(SPLITTER, cell_id, entry);
    push_free(SPLITTER, cell_id);

    // Receive writer refills once from the quad
    take_receive(4, taken, taken_cell);
    reused = taken && taken_cell == cell_id;
    wait_cycles(1);
    rx_alloc_quad = 2'((quad + 1) % NUM_QUADS);
    for (int attempt = 0; attempt < 2 && !reused; attempt++) begin
      take_receive(4, taken, taken_cell);
      reused = taken && taken_cell == cell_id;
    end
    if (reused) begin
      fail($sformatf("cell %0d allocated again while its link read was queued", cell_id));
      held_count[quad]--;
      write_link(SPLITTER, cell_id, {2'd3, 4'(quad), 4'(SPLITTER), 12'(cycle), cell_id});
    end
    wait_cycles(8);
    if (responses[SPLITTER] != earlier) fail("link read served while the walker held the bank");

    // Bank released
    walk_link_valid = 1'b0;
    wait_cycles(8);
    if (expect_cell[SPLITTER].size() != 0) fail("link reads still outstanding");

    walk_read(cell_id, after_free);
    if (after_free !== entry) begin
      fail($sformatf("cell %0d holds %08h after a held free, not its own entry %08h", cell_id, after_free, entry));
    end

    // Held cell back to the receive writer
    rx_alloc_quad = 2'(quad);
    for (int attempt = 0; attempt < 3 && !reused; attempt++) begin
      take_receive(4, taken, taken_cell);
      reused = taken && taken_cell == cell_id;
      if (reused) held_count[quad]--;
    end
    if (!reused) fail($sformatf("held cell %0d not allocated again", cell_id));
    wait_cycles(8);
    held_frees++;
  endtask

  // ---- Two reads answered in order ------------------------------------------
  // The older read waits on a quad that the walker holds, and the younger one
  // goes to an idle quad. Neither client tags its reads, so the younger one
  // must wait for the older.
  int ordered = 0;

  task automatic reads_in_order(int client, int quad);
    logic [9:0]  older;
    logic [9:0]  younger;
    logic [31:0] older_entry;
    logic [31:0] younger_entry;
    int          idle_quad;
    int          earlier;

    idle_quad = (quad + 1) % NUM_QUADS;
    scenario  = $sformatf("%s reads, quad %0d held, quad %0d idle", client == PACKER ? "packer" : "splitter",
                          quad, idle_quad);
    if (pool[client][quad].size() < 1 || pool[client][idle_quad].size() < 1) begin
      fail("cell pool empty");
      return;
    end
    older   = pool[client][quad].pop_front();
    younger = pool[client][idle_quad].pop_front();

    older_entry   = {2'd1, 4'(quad), 4'(client), 12'(cycle), older};
    younger_entry = {2'd2, 4'(idle_quad), 4'(client), 12'(cycle), younger};
    write_link(client, older, older_entry);
    write_link(client, younger, younger_entry);
    wait_cycles(4);

    // Older read's bank held
    walk_link_valid = 1'b1;
    walk_link_cell  = older;
    earlier         = responses[client];
    push_read(client, older, older_entry);
    push_read(client, younger, younger_entry);
    wait_cycles(3);
    if (responses[client] != earlier) fail("younger link read answered while the older one waits");

    walk_link_valid = 1'b0;
    wait_cycles(8);
    if (expect_cell[client].size() != 0) fail("link reads still outstanding");

    push_free(client, older);
    push_free(client, younger);
    wait_cycles(4);
    ordered++;
  endtask

  // ---- Run -----------------------------------------------------------------
  initial begin
    scenario = "reset";
    idle_inputs();
    reset = 1'b1;
    wait_cycles(4);
    reset = 1'b0;
    while (!init_done) @(negedge clk);

    scenario = "allocation";
    reserve_and_take(PACKER);
    reserve_and_take(SPLITTER);
    wait_cycles(8);

    if (NUM_QUADS == 3) begin
      for (int quad = 0; quad < NUM_QUADS; quad++) begin
        held_free_behind_read(quad);
      end
    end

    for (int client = 0; client < 2; client++) begin
      for (int quad = 0; quad < NUM_QUADS; quad++) begin
        free_behind_read(client, quad, 1'b0);
        free_behind_read(client, quad, 1'b1);
        reads_in_order(client, quad);
      end
    end

    scenario = "end";
    wait_cycles(8);
    if (tx_used != 11'(reserved[PACKER] - freed[PACKER])
        || rx_used != 11'(reserved[SPLITTER] - freed[SPLITTER])) begin
      fail($sformatf("used cells %0d and %0d, expected %0d and %0d", tx_used, rx_used,
                     reserved[PACKER] - freed[PACKER], reserved[SPLITTER] - freed[SPLITTER]));
    end
    summary = $sformatf("quads %0d, frees queued behind a link read of their own cell %0d", NUM_QUADS, scenarios);
    $display("%s, read pairs answered in order across quads %0d, held splitter frees behind such a read %0d",
             summary, ordered, held_frees);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule
