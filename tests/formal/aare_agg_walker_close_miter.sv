// ============================================================================
// aare_agg_walker_close_miter.sv
// Walker against its close reset mutant
// ============================================================================

// Every register and clock-gate latch of aare_agg_walker except close_valid
`define WALK_STATE(u) { \
  u.state, u.ahead_state, u.open_valid, u.pn_request_valid, u.pending_valid, \
  u.pending_needs_pn, u.candidate_valid, u.in_flight, u.discard, u.pn_have, u.walk_done, \
  u.ahead_station, u.ahead_head, u.ahead_count, u.station, u.head, u.count, \
  u.frame_index, u.frame_tail, u.read_last, u.frame_cell, u.frame_tid, u.pending_cell, \
  u.candidate_length, u.candidate_tid, u.candidate_cell, u.candidate_tail, \
  u.taken, u.padded_sum, u.amsdu_length, u.first_tid, u.pn, u.length_code, \
  u.close_taken, u.close_head, u.close_through_tail, \
  u.walk_gate.u_cell.enable_latch }

// Output ports of aare_agg_walker except close_valid
`define WALK_OUTPUTS(prefix) { \
  prefix``_pick_take, prefix``_open_valid, prefix``_open_station, \
  prefix``_close_taken, prefix``_close_head, prefix``_close_through_tail, \
  prefix``_walk_link_valid, prefix``_walk_link_cell, \
  prefix``_pn_request_valid, prefix``_pn_request_station, \
  prefix``_descriptor_push, prefix``_descriptor_head, prefix``_descriptor_frames, \
  prefix``_descriptor_length, prefix``_descriptor_pn, prefix``_descriptor_station, \
  prefix``_descriptor_tid }

module aare_agg_walker_close_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // walker inputs from the scheduler, station table and packer
  input  logic         pick_valid,
  input  logic [7:0]   pick_station,
  input  logic         pn_request_ready,
  input  logic         pn_response_valid,
  input  logic [47:0]  pn_response_pn,
  input  logic [1:0]   pn_response_code,
  input  logic         pn_response_exhausted,
  input  logic         descriptor_space,

  // buffer manager inputs from the other units
  input  logic [10:0]  tx_quota,
  input  logic [10:0]  rx_quota,
  input  logic         tx_reserve_valid,
  input  logic [7:0]   tx_reserve_count,
  input  logic         rx_reserve_valid,
  input  logic [7:0]   rx_reserve_count,
  input  logic         tx_release_valid,
  input  logic [7:0]   tx_release_count,
  input  logic         rx_release_valid,
  input  logic [7:0]   rx_release_count,
  input  logic         tx_alloc_take,
  input  logic         rx_alloc_take,
  input  logic         tx_link_valid,
  input  logic [9:0]   tx_link_cell,
  input  logic [31:0]  tx_link_data,
  input  logic         rx_link_valid,
  input  logic [9:0]   rx_link_cell,
  input  logic [31:0]  rx_link_data,
  input  logic         enqueue_valid,
  input  logic [7:0]   enqueue_station,
  input  logic [9:0]   enqueue_first,
  input  logic [9:0]   enqueue_last,
  input  logic         tx_drop_valid,
  input  logic [9:0]   tx_drop_head,
  input  logic [7:0]   tx_drop_count,
  input  logic         rx_drop_valid,
  input  logic [9:0]   rx_drop_head,
  input  logic [7:0]   rx_drop_count,
  input  logic         pack_free_valid,
  input  logic [9:0]   pack_free_cell,
  input  logic         split_free_valid,
  input  logic [9:0]   split_free_cell,
  input  logic         pack_link_valid,
  input  logic [9:0]   pack_link_cell,
  input  logic         split_link_valid,
  input  logic [9:0]   split_link_cell,
  input  logic         descriptor_push_valid,
  input  logic [83:0]  descriptor_push_data,
  input  logic         descriptor_pop_ready
);

  localparam logic [1:0] WALK_IDLE  = 2'd0;
  localparam logic [1:0] AHEAD_IDLE = 2'd0;
  localparam logic [1:0] AHEAD_OPEN = 2'd1;
  localparam logic [1:0] AHEAD_WAIT = 2'd2;

  // ---- Walker outputs ------------------------------------------------------

  logic         original_pick_take;
  logic         original_open_valid;
  logic [7:0]   original_open_station;
  logic         original_close_valid;
  logic [11:0]  original_close_taken;
  logic [9:0]   original_close_head;
  logic         original_close_through_tail;
  logic         original_walk_link_valid;
  logic [9:0]   original_walk_link_cell;
  logic         original_pn_request_valid;
  logic [7:0]   original_pn_request_station;
  logic         original_descriptor_push;
  logic [9:0]   original_descriptor_head;
  logic [11:0]  original_descriptor_frames;
  logic [13:0]  original_descriptor_length;
  logic [47:0]  original_descriptor_pn;
  logic [7:0]   original_descriptor_station;
  logic [3:0]   original_descriptor_tid;

  logic         mutant_pick_take;
  logic         mutant_open_valid;
  logic [7:0]   mutant_open_station;
  logic         mutant_close_valid;
  logic [11:0]  mutant_close_taken;
  logic [9:0]   mutant_close_head;
  logic         mutant_close_through_tail;
  logic         mutant_walk_link_valid;
  logic [9:0]   mutant_walk_link_cell;
  logic         mutant_pn_request_valid;
  logic [7:0]   mutant_pn_request_station;
  logic         mutant_descriptor_push;
  logic [9:0]   mutant_descriptor_head;
  logic [11:0]  mutant_descriptor_frames;
  logic [13:0]  mutant_descriptor_length;
  logic [47:0]  mutant_descriptor_pn;
  logic [7:0]   mutant_descriptor_station;
  logic [3:0]   mutant_descriptor_tid;

  // ---- Buffer manager outputs ----------------------------------------------

  logic           manager_init_done;
  logic           manager_sweep_active;
  logic [7:0]     manager_sweep_row;
  logic [10:0]    manager_tx_used;
  logic [10:0]    manager_rx_used;
  logic           manager_tx_reserve_ready;
  logic           manager_rx_reserve_ready;
  logic           manager_tx_alloc_valid;
  logic [9:0]     manager_tx_alloc_cell;
  logic           manager_rx_alloc_valid;
  logic [9:0]     manager_rx_alloc_cell;
  logic           manager_tx_link_ready;
  logic           manager_rx_link_ready;
  logic           manager_enqueue_ready;
  logic           manager_tx_drop_ready;
  logic           manager_rx_drop_ready;
  logic           manager_pack_free_ready;
  logic           manager_split_free_ready;
  logic           manager_walk_link_ready;
  logic           manager_walk_link_data_valid;
  logic [31:0]    manager_walk_link_data;
  logic           manager_pack_link_ready;
  logic           manager_pack_link_data_valid;
  logic [31:0]    manager_pack_link_data;
  logic           manager_split_link_ready;
  logic           manager_split_link_data_valid;
  logic [31:0]    manager_split_link_data;
  logic [255:0]   manager_queue_nonempty;
  logic           manager_open_ready;
  logic           manager_open_done;
  logic [9:0]     manager_open_head;
  logic [9:0]     manager_open_tail;
  logic [11:0]    manager_open_count;
  logic           manager_close_ready;
  logic           manager_descriptor_push_ready;
  logic           manager_descriptor_pop_valid;
  logic [83:0]    manager_descriptor_pop_data;

  // ---- Close condition of the manager --------------------------------------
  // The manager reads close_valid only in its close grant. close_gate is
  // that grant without close_valid, taken from the manager's own state.

  logic close_gate;
  logic mutant_close_ready;

  assign close_gate = manager.init_done
                    & manager.slot_active[manager.older_slot]
                    & ~((manager.open_reading | manager.open_waiting)
                        & (manager.opening_slot == manager.older_slot))
                    & ~manager.merge_of_closing
                    & ~manager.enqueue_busy;

  assign mutant_close_ready = mutant_close_valid & close_gate;

  // ---- Buffer manager, driven by the original walker -----------------------

  aare_buffer_manager #(
    .NUM_BANKS (16)
  ) manager (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (manager_init_done),
    .sweep_active          (manager_sweep_active),
    .sweep_row             (manager_sweep_row),
    .tx_quota              (tx_quota),
    .rx_quota              (rx_quota),
    .tx_used               (manager_tx_used),
    .rx_used               (manager_rx_used),
    .tx_reserve_valid      (tx_reserve_valid),
    .tx_reserve_count      (tx_reserve_count),
    .tx_reserve_ready      (manager_tx_reserve_ready),
    .rx_reserve_valid      (rx_reserve_valid),
    .rx_reserve_count      (rx_reserve_count),
    .rx_reserve_ready      (manager_rx_reserve_ready),
    .tx_release_valid      (tx_release_valid),
    .tx_release_count      (tx_release_count),
    .rx_release_valid      (rx_release_valid),
    .rx_release_count      (rx_release_count),
    .tx_alloc_valid        (manager_tx_alloc_valid),
    .tx_alloc_cell         (manager_tx_alloc_cell),
    .tx_alloc_take         (tx_alloc_take),
    .rx_alloc_valid        (manager_rx_alloc_valid),
    .rx_alloc_cell         (manager_rx_alloc_cell),
    .rx_alloc_take         (rx_alloc_take),
    .tx_link_valid         (tx_link_valid),
    .tx_link_cell          (tx_link_cell),
    .tx_link_data          (tx_link_data),
    .tx_link_ready         (manager_tx_link_ready),
    .rx_link_valid         (rx_link_valid),
    .rx_link_cell          (rx_link_cell),
    .rx_link_data          (rx_link_data),
    .rx_link_ready         (manager_rx_link_ready),
    .enqueue_valid         (enqueue_valid),
    .enqueue_station       (enqueue_station),
    .enqueue_first         (enqueue_first),
    .enqueue_last          (enqueue_last),
    .enqueue_ready         (manager_enqueue_ready),
    .tx_drop_valid         (tx_drop_valid),
    .tx_drop_head          (tx_drop_head),
    .tx_drop_count         (tx_drop_count),
    .tx_drop_ready         (manager_tx_drop_ready),
    .rx_drop_valid         (rx_drop_valid),
    .rx_drop_head          (rx_drop_head),
    .rx_drop_count         (rx_drop_count),
    .rx_drop_ready         (manager_rx_drop_ready),
    .pack_free_valid       (pack_free_valid),
    .pack_free_cell        (pack_free_cell),
    .pack_free_ready       (manager_pack_free_ready),
    .split_free_valid      (split_free_valid),
    .split_free_cell       (split_free_cell),
    .split_free_ready      (manager_split_free_ready),
    .walk_link_valid       (original_walk_link_valid),
    .walk_link_cell        (original_walk_link_cell),
    .walk_link_ready       (manager_walk_link_ready),
    .walk_link_data_valid  (manager_walk_link_data_valid),
    .walk_link_data        (manager_walk_link_data),
    .pack_link_valid       (pack_link_valid),
    .pack_link_cell        (pack_link_cell),
    .pack_link_ready       (manager_pack_link_ready),
    .pack_link_data_valid  (manager_pack_link_data_valid),
    .pack_link_data        (manager_pack_link_data),
    .split_link_valid      (split_link_valid),
    .split_link_cell       (split_link_cell),
    .split_link_ready      (manager_split_link_ready),
    .split_link_data_valid (manager_split_link_data_valid),
    .split_link_data       (manager_split_link_data),
    .queue_nonempty        (manager_queue_nonempty),
    .open_valid            (original_open_valid),
    .open_station          (original_open_station),
    .open_ready            (manager_open_ready),
    .open_done             (manager_open_done),
    .open_head             (manager_open_head),
    .open_tail             (manager_open_tail),
    .open_count            (manager_open_count),
    .close_valid           (original_close_valid),
    .close_taken           (original_close_taken),
    .close_head            (original_close_head),
    .close_through_tail    (original_close_through_tail),
    .close_ready           (manager_close_ready),
    .descriptor_push_valid (descriptor_push_valid),
    .descriptor_push_data  (descriptor_push_data),
    .descriptor_push_ready (manager_descriptor_push_ready),
    .descriptor_pop_valid  (manager_descriptor_pop_valid),
    .descriptor_pop_data   (manager_descriptor_pop_data),
    .descriptor_pop_ready  (descriptor_pop_ready)
  );

  // ---- Original and mutant walkers -----------------------------------------

  aare_agg_walker original (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (manager_init_done),
    .pick_valid            (pick_valid),
    .pick_station          (pick_station),
    .pick_take             (original_pick_take),
    .open_valid            (original_open_valid),
    .open_station          (original_open_station),
    .open_ready            (manager_open_ready),
    .open_done             (manager_open_done),
    .open_head             (manager_open_head),
    .open_count            (manager_open_count),
    .close_valid           (original_close_valid),
    .close_taken           (original_close_taken),
    .close_head            (original_close_head),
    .close_through_tail    (original_close_through_tail),
    .close_ready           (manager_close_ready),
    .walk_link_valid       (original_walk_link_valid),
    .walk_link_cell        (original_walk_link_cell),
    .walk_link_ready       (manager_walk_link_ready),
    .walk_link_data_valid  (manager_walk_link_data_valid),
    .walk_link_data        (manager_walk_link_data),
    .pn_request_valid      (original_pn_request_valid),
    .pn_request_station    (original_pn_request_station),
    .pn_request_ready      (pn_request_ready),
    .pn_response_valid     (pn_response_valid),
    .pn_response_pn        (pn_response_pn),
    .pn_response_code      (pn_response_code),
    .pn_response_exhausted (pn_response_exhausted),
    .descriptor_space      (descriptor_space),
    .descriptor_push       (original_descriptor_push),
    .descriptor_head       (original_descriptor_head),
    .descriptor_frames     (original_descriptor_frames),
    .descriptor_length     (original_descriptor_length),
    .descriptor_pn         (original_descriptor_pn),
    .descriptor_station    (original_descriptor_station),
    .descriptor_tid        (original_descriptor_tid)
  );

  aare_agg_walker_mutant mutant (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (manager_init_done),
    .pick_valid            (pick_valid),
    .pick_station          (pick_station),
    .pick_take             (mutant_pick_take),
    .open_valid            (mutant_open_valid),
    .open_station          (mutant_open_station),
    .open_ready            (manager_open_ready),
    .open_done             (manager_open_done),
    .open_head             (manager_open_head),
    .open_count            (manager_open_count),
    .close_valid           (mutant_close_valid),
    .close_taken           (mutant_close_taken),
    .close_head            (mutant_close_head),
    .close_through_tail    (mutant_close_through_tail),
    .close_ready           (mutant_close_ready),
    .walk_link_valid       (mutant_walk_link_valid),
    .walk_link_cell        (mutant_walk_link_cell),
    .walk_link_ready       (manager_walk_link_ready),
    .walk_link_data_valid  (manager_walk_link_data_valid),
    .walk_link_data        (manager_walk_link_data),
    .pn_request_valid      (mutant_pn_request_valid),
    .pn_request_station    (mutant_pn_request_station),
    .pn_request_ready      (pn_request_ready),
    .pn_response_valid     (pn_response_valid),
    .pn_response_pn        (pn_response_pn),
    .pn_response_code      (pn_response_code),
    .pn_response_exhausted (pn_response_exhausted),
    .descriptor_space      (descriptor_space),
    .descriptor_push       (mutant_descriptor_push),
    .descriptor_head       (mutant_descriptor_head),
    .descriptor_frames     (mutant_descriptor_frames),
    .descriptor_length     (mutant_descriptor_length),
    .descriptor_pn         (mutant_descriptor_pn),
    .descriptor_station    (mutant_descriptor_station),
    .descriptor_tid        (mutant_descriptor_tid)
  );

  // ---- Start from reset ----------------------------------------------------
  // Both walkers power up in one common, otherwise free state, and reset is
  // asserted until the first rising clock edge has been taken.

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (`WALK_STATE(original) == `WALK_STATE(mutant));
      assume (original.close_valid == mutant.close_valid);
      assume (reset);
    end
  end

  // ---- Equivalence ---------------------------------------------------------
  // Every walker output but close_valid is equal, and the manager would
  // grant the mutant's close exactly when it grants the original's.

  always_comb begin
    output_equal: assert (`WALK_OUTPUTS(original) == `WALK_OUTPUTS(mutant));
    close_equal:  assert (mutant_close_ready == manager_close_ready);
    gate_model:   assert (manager_close_ready == (original_close_valid & close_gate));
  end

  // ---- Strengthening invariants --------------------------------------------
  // close_valid differs only before the first walk since reset, while the
  // walker is idle. The manager then has no open slot, or only the older
  // slot with its open still being read, so it cannot grant a close.

  logic before_walk;

  assign before_walk = (original.close_valid != mutant.close_valid);

  always_comb begin
    state_equal: assert (`WALK_STATE(original) == `WALK_STATE(mutant));
    open_state:  assert (!started | (original.open_valid == (original.ahead_state == AHEAD_OPEN)));
    window:      assert (!before_walk
                       | ((original.state == WALK_IDLE)
                        & !original.close_valid
                        & mutant.close_valid));
    window_idle: assert (!before_walk
                       | (original.ahead_state == AHEAD_WAIT)
                       | ((manager.slot_active == 2'b00)
                        & !manager.open_reading
                        & !manager.open_waiting));
    window_open: assert (!before_walk
                       | (original.ahead_state != AHEAD_WAIT)
                       | (manager.slot_active[manager.older_slot]
                        & !manager.slot_active[!manager.older_slot]
                        & (manager.opening_slot == manager.older_slot)
                        & (manager.open_reading | manager.open_waiting)));
  end

endmodule
