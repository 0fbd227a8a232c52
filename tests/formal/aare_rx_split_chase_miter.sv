// ============================================================================
// aare_rx_split_chase_miter.sv
// Splitter against its chase reset mutant
// ============================================================================

// Every register and clock-gate latch of aare_rx_split except chase_cells_left
`define SPLIT_STATE(u) { \
  u.g_cell[0].entry, u.g_cell[1].entry, u.g_cell[2].entry, u.g_cell[3].entry, \
  u.cell_write_pointer, u.cell_read_pointer, u.cell_count, \
  u.chase_state, u.chase_final_beat, u.split_link_valid, u.split_link_cell, \
  u.split_request_valid, u.split_request_cell, u.split_request_beat, \
  u.request_cell_end, u.request_beat_counter, \
  u.g_free[0].entry, u.g_free[1].entry, u.g_free[2].entry, u.g_free[3].entry, \
  u.free_write_pointer, u.free_read_pointer, u.free_count, \
  u.g_data[0].entry, u.g_data[1].entry, u.g_data[2].entry, u.g_data[3].entry, \
  u.g_data[4].entry, u.g_data[5].entry, u.g_data[6].entry, u.g_data[7].entry, \
  u.g_data[8].entry, u.g_data[9].entry, u.g_data[10].entry, u.g_data[11].entry, \
  u.data_tag, u.tag_write_pointer, u.data_write_pointer, u.data_read_pointer, \
  u.data_high_pointer, \
  u.data_count, u.occupancy, \
  u.g_sideband[0].entry, u.g_sideband[1].entry, u.g_sideband[2].entry, u.g_sideband[3].entry, \
  u.sideband_write_pointer, u.sideband_read_pointer, u.sideband_count, \
  u.split_phase, u.offset_word, u.mpdu_start, u.threshold, u.threshold_update, \
  u.held_length, u.msdu_length, u.msdu_final, u.end_pops_within, \
  u.next_offset_word, u.last_byte_index, u.second_beat, u.bytes_left, \
  u.host_skid_data, u.host_skid_last, u.host_skid_length, \
  u.host_skid_station, u.host_skid_tid, u.host_skid_pn, \
  u.host_rx_data, u.host_rx_last, u.host_rx_len, u.host_rx_sta, u.host_rx_tid, u.host_rx_pn, \
  u.host_rx_valid, u.host_skid_valid, u.msdu_event, u.group_valid, \
  u.g_cell[0].u_cell_gate.u_cell.enable_latch, u.g_cell[1].u_cell_gate.u_cell.enable_latch, \
  u.g_cell[2].u_cell_gate.u_cell.enable_latch, u.g_cell[3].u_cell_gate.u_cell.enable_latch, \
  u.g_free[0].u_free_gate.u_cell.enable_latch, u.g_free[1].u_free_gate.u_cell.enable_latch, \
  u.g_free[2].u_free_gate.u_cell.enable_latch, u.g_free[3].u_free_gate.u_cell.enable_latch, \
  u.g_data[0].u_data_gate.u_cell.enable_latch, u.g_data[1].u_data_gate.u_cell.enable_latch, \
  u.g_data[2].u_data_gate.u_cell.enable_latch, u.g_data[3].u_data_gate.u_cell.enable_latch, \
  u.g_data[4].u_data_gate.u_cell.enable_latch, u.g_data[5].u_data_gate.u_cell.enable_latch, \
  u.g_data[6].u_data_gate.u_cell.enable_latch, u.g_data[7].u_data_gate.u_cell.enable_latch, \
  u.g_data[8].u_data_gate.u_cell.enable_latch, u.g_data[9].u_data_gate.u_cell.enable_latch, \
  u.g_data[10].u_data_gate.u_cell.enable_latch, u.g_data[11].u_data_gate.u_cell.enable_latch, \
  u.g_sideband[0].u_sideband_gate.u_cell.enable_latch, \
  u.g_sideband[1].u_sideband_gate.u_cell.enable_latch, \
  u.g_sideband[2].u_sideband_gate.u_cell.enable_latch, \
  u.g_sideband[3].u_sideband_gate.u_cell.enable_latch, \
  u.u_host_skid_gate.u_cell.enable_latch }

// Output ports of aare_rx_split
`define SPLIT_OUTPUTS(prefix) { \
  prefix``_descriptor_pop_ready, prefix``_split_request_valid, prefix``_split_request_cell, \
  prefix``_split_request_beat, prefix``_split_link_valid, prefix``_split_link_cell, \
  prefix``_split_free_valid, prefix``_split_free_cell, prefix``_host_rx_valid, \
  prefix``_host_rx_data, prefix``_host_rx_last, prefix``_host_rx_sta, prefix``_host_rx_tid, \
  prefix``_host_rx_len, prefix``_host_rx_pn, prefix``_msdu_event }

module aare_rx_split_chase_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         descriptor_pop_valid,
  input  logic [83:0]  descriptor_pop_data,
  input  logic         split_request_grant,
  input  logic         split_read_valid,
  input  logic [127:0] split_read_data,
  input  logic         split_link_ready,
  input  logic         split_link_data_valid,
  input  logic [31:0]  split_link_data,
  input  logic         split_free_ready,
  input  logic         host_rx_ready
);

  // Reset value of chase_cells_left in the mutated copy
  localparam logic [7:0] MUTANT_CHASE_RESET = 8'h80;

  localparam logic [1:0] CHASE_IDLE = 2'd0;

  // Entries of the splitter's read data queue
  localparam int DATA_DEPTH = 12;

  // ---- Original and mutant -------------------------------------------------

  logic         original_descriptor_pop_ready;
  logic         original_split_request_valid;
  logic [9:0]   original_split_request_cell;
  logic [1:0]   original_split_request_beat;
  logic         original_split_link_valid;
  logic [9:0]   original_split_link_cell;
  logic         original_split_free_valid;
  logic [9:0]   original_split_free_cell;
  logic         original_host_rx_valid;
  logic [127:0] original_host_rx_data;
  logic         original_host_rx_last;
  logic [7:0]   original_host_rx_sta;
  logic [3:0]   original_host_rx_tid;
  logic [13:0]  original_host_rx_len;
  logic [47:0]  original_host_rx_pn;
  logic         original_msdu_event;

  logic         mutant_descriptor_pop_ready;
  logic         mutant_split_request_valid;
  logic [9:0]   mutant_split_request_cell;
  logic [1:0]   mutant_split_request_beat;
  logic         mutant_split_link_valid;
  logic [9:0]   mutant_split_link_cell;
  logic         mutant_split_free_valid;
  logic [9:0]   mutant_split_free_cell;
  logic         mutant_host_rx_valid;
  logic [127:0] mutant_host_rx_data;
  logic         mutant_host_rx_last;
  logic [7:0]   mutant_host_rx_sta;
  logic [3:0]   mutant_host_rx_tid;
  logic [13:0]  mutant_host_rx_len;
  logic [47:0]  mutant_host_rx_pn;
  logic         mutant_msdu_event;

  aare_rx_split original (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .descriptor_pop_valid  (descriptor_pop_valid),
    .descriptor_pop_data   (descriptor_pop_data),
    .descriptor_pop_ready  (original_descriptor_pop_ready),
    .split_request_valid   (original_split_request_valid),
    .split_request_cell    (original_split_request_cell),
    .split_request_beat    (original_split_request_beat),
    .split_request_grant   (split_request_grant),
    .split_read_valid      (split_read_valid),
    .split_read_data       (split_read_data),
    .split_link_valid      (original_split_link_valid),
    .split_link_cell       (original_split_link_cell),
    .split_link_ready      (split_link_ready),
    .split_link_data_valid (split_link_data_valid),
    .split_link_data       (split_link_data),
    .split_free_valid      (original_split_free_valid),
    .split_free_cell       (original_split_free_cell),
    .split_free_ready      (split_free_ready),
    .host_rx_valid         (original_host_rx_valid),
    .host_rx_ready         (host_rx_ready),
    .host_rx_data          (original_host_rx_data),
    .host_rx_last          (original_host_rx_last),
    .host_rx_sta           (original_host_rx_sta),
    .host_rx_tid           (original_host_rx_tid),
    .host_rx_len           (original_host_rx_len),
    .host_rx_pn            (original_host_rx_pn),
    .msdu_event            (original_msdu_event)
  );

  aare_rx_split_mutant mutant (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .descriptor_pop_valid  (descriptor_pop_valid),
    .descriptor_pop_data   (descriptor_pop_data),
    .descriptor_pop_ready  (mutant_descriptor_pop_ready),
    .split_request_valid   (mutant_split_request_valid),
    .split_request_cell    (mutant_split_request_cell),
    .split_request_beat    (mutant_split_request_beat),
    .split_request_grant   (split_request_grant),
    .split_read_valid      (split_read_valid),
    .split_read_data       (split_read_data),
    .split_link_valid      (mutant_split_link_valid),
    .split_link_cell       (mutant_split_link_cell),
    .split_link_ready      (split_link_ready),
    .split_link_data_valid (split_link_data_valid),
    .split_link_data       (split_link_data),
    .split_free_valid      (mutant_split_free_valid),
    .split_free_cell       (mutant_split_free_cell),
    .split_free_ready      (split_free_ready),
    .host_rx_valid         (mutant_host_rx_valid),
    .host_rx_ready         (host_rx_ready),
    .host_rx_data          (mutant_host_rx_data),
    .host_rx_last          (mutant_host_rx_last),
    .host_rx_sta           (mutant_host_rx_sta),
    .host_rx_tid           (mutant_host_rx_tid),
    .host_rx_len           (mutant_host_rx_len),
    .host_rx_pn            (mutant_host_rx_pn),
    .msdu_event            (mutant_msdu_event)
  );

  // ---- Start from reset ----------------------------------------------------
  // Both copies power up in one common, otherwise free state, and reset is
  // asserted until the first rising clock edge has been taken. The queue's
  // read pointers start inside the queue, because the proof draws an index
  // past the last entry as a separate free value in each copy, and the skid
  // register loads the window during reset.

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (`SPLIT_STATE(original) == `SPLIT_STATE(mutant));
      assume (original.chase_cells_left == mutant.chase_cells_left);
      assume (reset);
      assume (original.data_read_pointer < 4'(DATA_DEPTH));
      assume (original.data_high_pointer < 4'(DATA_DEPTH));
    end
  end

  // ---- Output equivalence --------------------------------------------------

  always_comb begin
    output_equal: assert (`SPLIT_OUTPUTS(original) == `SPLIT_OUTPUTS(mutant));
  end

  // ---- Strengthening invariants --------------------------------------------
  // Only chase_cells_left may differ, and only while the chase is idle and
  // holds the two reset values. Neither equals one, so the cell entries
  // written meanwhile still match. Both read pointers of the data queue stay
  // inside it.

  always_comb begin
    state_equal: assert (`SPLIT_STATE(original) == `SPLIT_STATE(mutant));
    chase_equal: assert ((original.chase_cells_left == mutant.chase_cells_left)
                       | ((original.chase_state == CHASE_IDLE)
                        & (original.chase_cells_left == 8'd0)
                        & (mutant.chase_cells_left == MUTANT_CHASE_RESET)));
    read_in_queue: assert ((original.data_read_pointer < 4'(DATA_DEPTH))
                         & (original.data_high_pointer < 4'(DATA_DEPTH)));
  end

endmodule
