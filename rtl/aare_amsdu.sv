// ============================================================================
// aare_amsdu.sv
// A-MSDU aggregation and de-aggregation engine, top level
// ============================================================================

module aare_amsdu #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // ---- Host transmit stream ------------------------------------------------
  input  logic         host_tx_valid,
  output logic         host_tx_ready,
  input  logic [127:0] host_tx_data,
  input  logic         host_tx_last,
  input  logic [7:0]   host_tx_sta,
  input  logic [3:0]   host_tx_tid,
  input  logic [13:0]  host_tx_len,
  input  logic [47:0]  host_tx_pn,

  // ---- Host receive stream -------------------------------------------------
  output logic         host_rx_valid,
  input  logic         host_rx_ready,
  output logic [127:0] host_rx_data,
  output logic         host_rx_last,
  output logic [7:0]   host_rx_sta,
  output logic [3:0]   host_rx_tid,
  output logic [13:0]  host_rx_len,
  output logic [47:0]  host_rx_pn,

  // ---- Security transmit stream --------------------------------------------
  output logic         sec_tx_valid,
  input  logic         sec_tx_ready,
  output logic [127:0] sec_tx_data,
  output logic         sec_tx_last,
  output logic [7:0]   sec_tx_sta,
  output logic [3:0]   sec_tx_tid,
  output logic [13:0]  sec_tx_len,
  output logic [47:0]  sec_tx_pn,

  // ---- Security receive stream ---------------------------------------------
  input  logic         sec_rx_valid,
  output logic         sec_rx_ready,
  input  logic [127:0] sec_rx_data,
  input  logic         sec_rx_last,
  input  logic [7:0]   sec_rx_sta,
  input  logic [3:0]   sec_rx_tid,
  input  logic [13:0]  sec_rx_len,
  input  logic [47:0]  sec_rx_pn,

  // ---- Register port -------------------------------------------------------
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // ---- Test ----------------------------------------------------------------
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // ---- Reset and sweep -----------------------------------------------------
  logic reset;
  logic port_reset;
  logic init_done;
  logic sweep_active;
  logic [7:0] sweep_row;

  aare_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (reset),
    .port_reset (port_reset)
  );

  // ---- Ports in reset ------------------------------------------------------
  // These flops clear only at the first edge that samples the internal reset,
  // so they are masked by it to refuse a transfer at that edge. In test mode
  // the mask still follows the synchronizer, two edges behind rst_n.
  logic        host_tx_room;
  logic        sec_rx_room;
  logic        reg_done;
  logic [31:0] reg_result;

  assign host_tx_ready = host_tx_room & ~port_reset;
  assign sec_rx_ready  = sec_rx_room & ~port_reset;
  assign reg_ack       = reg_done & ~port_reset;
  assign reg_rdata     = reg_result & {32{~port_reset}};

  // Chains are stitched after placement
  assign scan_out = 12'd0;

  // ---- Buffer ports --------------------------------------------------------
  logic         tx_request_valid;
  logic [9:0]   tx_request_cell;
  logic [1:0]   tx_request_beat;
  logic [127:0] tx_request_data;
  logic         tx_request_grant;

  logic         split_request_valid;
  logic [9:0]   split_request_cell;
  logic [1:0]   split_request_beat;
  logic         split_request_grant;
  logic         split_read_valid;
  logic [127:0] split_read_data;

  logic         rx_request_valid;
  logic [9:0]   rx_request_cell;
  logic [1:0]   rx_request_beat;
  logic [127:0] rx_request_data;
  logic         rx_request_grant;

  logic         pack_request_valid;
  logic [9:0]   pack_request_cell;
  logic [1:0]   pack_request_beat;
  logic         pack_request_grant;
  logic         pack_read_valid;
  logic [127:0] pack_read_data;

  // ---- Manager services ----------------------------------------------------
  logic [10:0]  tx_quota;
  logic [10:0]  rx_quota;
  logic [10:0]  tx_used;
  logic [10:0]  rx_used;

  logic         tx_reserve_valid;
  logic [7:0]   tx_reserve_count;
  logic         tx_reserve_ready;
  logic         rx_reserve_valid;
  logic [7:0]   rx_reserve_count;
  logic         rx_reserve_ready;
  logic         tx_release_valid;
  logic [7:0]   tx_release_count;
  logic         rx_release_valid;
  logic [7:0]   rx_release_count;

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

  logic         enqueue_valid;
  logic [7:0]   enqueue_station;
  logic [9:0]   enqueue_first;
  logic [9:0]   enqueue_last;
  logic         enqueue_ready;

  logic         tx_drop_valid;
  logic [9:0]   tx_drop_head;
  logic [7:0]   tx_drop_count;
  logic         tx_drop_ready;
  logic         rx_drop_valid;
  logic [9:0]   rx_drop_head;
  logic [7:0]   rx_drop_count;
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
  logic         open_valid;
  logic [7:0]   open_station;
  logic         open_ready;
  logic         open_done;
  logic [9:0]   open_head;
  logic [9:0]   open_tail;
  logic [11:0]  open_count;
  logic         close_valid;
  logic [11:0]  close_taken;
  logic [9:0]   close_head;
  logic         close_through_tail;
  logic         close_ready;

  logic         descriptor_push_valid;
  logic [83:0]  descriptor_push_data;
  logic         descriptor_push_ready;
  logic         descriptor_pop_valid;
  logic [83:0]  descriptor_pop_data;
  logic         descriptor_pop_ready;

  // ---- Checker to receive writer -------------------------------------------
  logic         check_valid;
  logic         check_ready;
  logic [127:0] check_data;
  logic         check_last;
  logic [7:0]   check_station;
  logic [3:0]   check_tid;
  logic [13:0]  check_length;
  logic [47:0]  check_pn;
  logic         check_drop;

  // ---- Station table access ------------------------------------------------
  logic         tx_station_request_valid;
  logic         tx_station_request_write;
  logic [7:0]   tx_station_request_index;
  logic [2:0]   tx_station_request_fields;
  logic [63:0]  tx_station_request_data;
  logic         tx_station_request_ready;
  logic         tx_station_response_valid;
  logic [63:0]  tx_station_response_data;

  logic         rx_station_request_valid;
  logic         rx_station_request_write;
  logic [7:0]   rx_station_request_index;
  logic [2:0]   rx_station_request_fields;
  logic [63:0]  rx_station_request_data;
  logic         rx_station_request_ready;
  logic         rx_station_response_valid;
  logic [63:0]  rx_station_response_data;

  // ---- Events --------------------------------------------------------------
  logic tx_msdu_event;
  logic tx_drop_event;
  logic amsdu_event;
  logic exhausted_event;
  logic station_blocked;
  logic rx_mpdu_event;
  logic rx_writer_drop_event;
  logic replay_event;
  logic malformed_event;
  logic rx_msdu_event;

  // Receive drops are counted by the checker, by cause
  logic                 rx_unused_enqueue_valid;
  logic [7:0]           rx_unused_enqueue_station;
  logic [9:0]           rx_unused_enqueue_first;
  logic [9:0]           rx_unused_enqueue_last;
  logic                 tx_unused_descriptor_valid;
  logic [83:0]          tx_unused_descriptor_data;
  logic [1:0]           tx_unused_alloc_quad;

  // ---- Transmit cell writer (west) -----------------------------------------
  aare_cell_writer #(
    .DIRECTION (0),
    .NUM_BANKS (NUM_BANKS)
  ) u_tx_writer (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .in_valid              (host_tx_valid),
    .in_ready              (host_tx_room),
    .in_data               (host_tx_data),
    .in_last               (host_tx_last),
    .in_station            (host_tx_sta),
    .in_tid                (host_tx_tid),
    .in_length             (host_tx_len),
    .in_pn                 (host_tx_pn),
    .in_drop               (1'b0),
    .request_valid         (tx_request_valid),
    .request_cell          (tx_request_cell),
    .request_beat          (tx_request_beat),
    .request_data          (tx_request_data),
    .request_grant         (tx_request_grant),
    .reserve_valid         (tx_reserve_valid),
    .reserve_count         (tx_reserve_count),
    .reserve_ready         (tx_reserve_ready),
    .release_valid         (tx_release_valid),
    .release_count         (tx_release_count),
    .alloc_valid           (tx_alloc_valid),
    .alloc_cell            (tx_alloc_cell),
    .alloc_take            (tx_alloc_take),
    .alloc_quad            (tx_unused_alloc_quad),
    .link_valid            (tx_link_valid),
    .link_cell             (tx_link_cell),
    .link_data             (tx_link_data),
    .link_ready            (tx_link_ready),
    .drop_valid            (tx_drop_valid),
    .drop_head             (tx_drop_head),
    .drop_count            (tx_drop_count),
    .drop_ready            (tx_drop_ready),
    .enqueue_valid         (enqueue_valid),
    .enqueue_station       (enqueue_station),
    .enqueue_first         (enqueue_first),
    .enqueue_last          (enqueue_last),
    .enqueue_ready         (enqueue_ready),
    .descriptor_push_valid (tx_unused_descriptor_valid),
    .descriptor_push_data  (tx_unused_descriptor_data),
    .descriptor_push_ready (1'b0),
    .frame_event           (tx_msdu_event),
    .drop_event            (tx_drop_event)
  );

  // ---- Receive checker and receive cell writer (east) ----------------------
  aare_rx_check u_rx_check (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .init_done               (init_done),
    .sweep_active            (sweep_active),
    .sweep_row               (sweep_row),
    .sec_rx_valid            (sec_rx_valid),
    .sec_rx_ready            (sec_rx_room),
    .sec_rx_data             (sec_rx_data),
    .sec_rx_last             (sec_rx_last),
    .sec_rx_sta              (sec_rx_sta),
    .sec_rx_tid              (sec_rx_tid),
    .sec_rx_len              (sec_rx_len),
    .sec_rx_pn               (sec_rx_pn),
    .out_valid               (check_valid),
    .out_ready               (check_ready),
    .out_data                (check_data),
    .out_last                (check_last),
    .out_station             (check_station),
    .out_tid                 (check_tid),
    .out_length              (check_length),
    .out_pn                  (check_pn),
    .out_drop                (check_drop),
    .station_request_valid   (rx_station_request_valid),
    .station_request_write   (rx_station_request_write),
    .station_request_index   (rx_station_request_index),
    .station_request_fields  (rx_station_request_fields),
    .station_request_data    (rx_station_request_data),
    .station_request_ready   (rx_station_request_ready),
    .station_response_valid  (rx_station_response_valid),
    .station_response_data   (rx_station_response_data),
    .replay_event            (replay_event),
    .malformed_event         (malformed_event)
  );

  aare_cell_writer #(
    .DIRECTION (1),
    .NUM_BANKS (NUM_BANKS)
  ) u_rx_writer (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .in_valid              (check_valid),
    .in_ready              (check_ready),
    .in_data               (check_data),
    .in_last               (check_last),
    .in_station            (check_station),
    .in_tid                (check_tid),
    .in_length             (check_length),
    .in_pn                 (check_pn),
    .in_drop               (check_drop),
    .request_valid         (rx_request_valid),
    .request_cell          (rx_request_cell),
    .request_beat          (rx_request_beat),
    .request_data          (rx_request_data),
    .request_grant         (rx_request_grant),
    .reserve_valid         (rx_reserve_valid),
    .reserve_count         (rx_reserve_count),
    .reserve_ready         (rx_reserve_ready),
    .release_valid         (rx_release_valid),
    .release_count         (rx_release_count),
    .alloc_valid           (rx_alloc_valid),
    .alloc_cell            (rx_alloc_cell),
    .alloc_take            (rx_alloc_take),
    .alloc_quad            (rx_alloc_quad),
    .link_valid            (rx_link_valid),
    .link_cell             (rx_link_cell),
    .link_data             (rx_link_data),
    .link_ready            (rx_link_ready),
    .drop_valid            (rx_drop_valid),
    .drop_head             (rx_drop_head),
    .drop_count            (rx_drop_count),
    .drop_ready            (rx_drop_ready),
    .enqueue_valid         (rx_unused_enqueue_valid),
    .enqueue_station       (rx_unused_enqueue_station),
    .enqueue_first         (rx_unused_enqueue_first),
    .enqueue_last          (rx_unused_enqueue_last),
    .enqueue_ready         (1'b0),
    .descriptor_push_valid (descriptor_push_valid),
    .descriptor_push_data  (descriptor_push_data),
    .descriptor_push_ready (descriptor_push_ready),
    .frame_event           (rx_mpdu_event),
    .drop_event            (rx_writer_drop_event)
  );

  // ---- Buffer manager (centre) ---------------------------------------------
  aare_buffer_manager #(
    .NUM_BANKS (NUM_BANKS)
  ) u_manager (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .sweep_active          (sweep_active),
    .sweep_row             (sweep_row),
    .tx_quota              (tx_quota),
    .rx_quota              (rx_quota),
    .tx_used               (tx_used),
    .rx_used               (rx_used),
    .tx_reserve_valid      (tx_reserve_valid),
    .tx_reserve_count      (tx_reserve_count),
    .tx_reserve_ready      (tx_reserve_ready),
    .rx_reserve_valid      (rx_reserve_valid),
    .rx_reserve_count      (rx_reserve_count),
    .rx_reserve_ready      (rx_reserve_ready),
    .tx_release_valid      (tx_release_valid),
    .tx_release_count      (tx_release_count),
    .rx_release_valid      (rx_release_valid),
    .rx_release_count      (rx_release_count),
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
    .enqueue_valid         (enqueue_valid),
    .enqueue_station       (enqueue_station),
    .enqueue_first         (enqueue_first),
    .enqueue_last          (enqueue_last),
    .enqueue_ready         (enqueue_ready),
    .tx_drop_valid         (tx_drop_valid),
    .tx_drop_head          (tx_drop_head),
    .tx_drop_count         (tx_drop_count),
    .tx_drop_ready         (tx_drop_ready),
    .rx_drop_valid         (rx_drop_valid),
    .rx_drop_head          (rx_drop_head),
    .rx_drop_count         (rx_drop_count),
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
    .open_valid            (open_valid),
    .open_station          (open_station),
    .open_ready            (open_ready),
    .open_done             (open_done),
    .open_head             (open_head),
    .open_tail             (open_tail),
    .open_count            (open_count),
    .close_valid           (close_valid),
    .close_taken           (close_taken),
    .close_head            (close_head),
    .close_through_tail    (close_through_tail),
    .close_ready           (close_ready),
    .descriptor_push_valid (descriptor_push_valid),
    .descriptor_push_data  (descriptor_push_data),
    .descriptor_push_ready (descriptor_push_ready),
    .descriptor_pop_valid  (descriptor_pop_valid),
    .descriptor_pop_data   (descriptor_pop_data),
    .descriptor_pop_ready  (descriptor_pop_ready)
  );

  // ---- Banked buffer and crossbar (centre) ---------------------------------
  aare_buffer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_buffer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .tx_request_valid    (tx_request_valid),
    .tx_request_cell     (tx_request_cell),
    .tx_request_beat     (tx_request_beat),
    .tx_request_data     (tx_request_data),
    .tx_request_grant    (tx_request_grant),
    .split_request_valid (split_request_valid),
    .split_request_cell  (split_request_cell),
    .split_request_beat  (split_request_beat),
    .split_request_grant (split_request_grant),
    .split_read_valid    (split_read_valid),
    .split_read_data     (split_read_data),
    .rx_request_valid    (rx_request_valid),
    .rx_request_cell     (rx_request_cell),
    .rx_request_beat     (rx_request_beat),
    .rx_request_data     (rx_request_data),
    .rx_request_grant    (rx_request_grant),
    .pack_request_valid  (pack_request_valid),
    .pack_request_cell   (pack_request_cell),
    .pack_request_beat   (pack_request_beat),
    .pack_request_grant  (pack_request_grant),
    .pack_read_valid     (pack_read_valid),
    .pack_read_data      (pack_read_data)
  );

  // ---- Aggregator (east) ---------------------------------------------------
  aare_aggregator #(
    .NUM_BANKS (NUM_BANKS)
  ) u_aggregator (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .init_done              (init_done),
    .sweep_active           (sweep_active),
    .sweep_row              (sweep_row),
    .queue_nonempty         (queue_nonempty),
    .open_valid             (open_valid),
    .open_station           (open_station),
    .open_ready             (open_ready),
    .open_done              (open_done),
    .open_head              (open_head),
    .open_tail              (open_tail),
    .open_count             (open_count),
    .close_valid            (close_valid),
    .close_taken            (close_taken),
    .close_head             (close_head),
    .close_through_tail     (close_through_tail),
    .close_ready            (close_ready),
    .walk_link_valid        (walk_link_valid),
    .walk_link_cell         (walk_link_cell),
    .walk_link_ready        (walk_link_ready),
    .walk_link_data_valid   (walk_link_data_valid),
    .walk_link_data         (walk_link_data),
    .pack_request_valid     (pack_request_valid),
    .pack_request_cell      (pack_request_cell),
    .pack_request_beat      (pack_request_beat),
    .pack_request_grant     (pack_request_grant),
    .pack_read_valid        (pack_read_valid),
    .pack_read_data         (pack_read_data),
    .pack_link_valid        (pack_link_valid),
    .pack_link_cell         (pack_link_cell),
    .pack_link_ready        (pack_link_ready),
    .pack_link_data_valid   (pack_link_data_valid),
    .pack_link_data         (pack_link_data),
    .pack_free_valid        (pack_free_valid),
    .pack_free_cell         (pack_free_cell),
    .pack_free_ready        (pack_free_ready),
    .sec_tx_valid           (sec_tx_valid),
    .sec_tx_ready           (sec_tx_ready),
    .sec_tx_data            (sec_tx_data),
    .sec_tx_last            (sec_tx_last),
    .sec_tx_sta             (sec_tx_sta),
    .sec_tx_tid             (sec_tx_tid),
    .sec_tx_len             (sec_tx_len),
    .sec_tx_pn              (sec_tx_pn),
    .station_request_valid  (tx_station_request_valid),
    .station_request_write  (tx_station_request_write),
    .station_request_index  (tx_station_request_index),
    .station_request_fields (tx_station_request_fields),
    .station_request_data   (tx_station_request_data),
    .station_request_ready  (tx_station_request_ready),
    .station_response_valid (tx_station_response_valid),
    .station_response_data  (tx_station_response_data),
    .amsdu_event            (amsdu_event),
    .exhausted_event        (exhausted_event),
    .station_blocked        (station_blocked)
  );

  // ---- Splitter (west) -----------------------------------------------------
  aare_rx_split #(
    .NUM_BANKS (NUM_BANKS)
  ) u_splitter (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .descriptor_pop_valid  (descriptor_pop_valid),
    .descriptor_pop_data   (descriptor_pop_data),
    .descriptor_pop_ready  (descriptor_pop_ready),
    .split_request_valid   (split_request_valid),
    .split_request_cell    (split_request_cell),
    .split_request_beat    (split_request_beat),
    .split_request_grant   (split_request_grant),
    .split_read_valid      (split_read_valid),
    .split_read_data       (split_read_data),
    .split_link_valid      (split_link_valid),
    .split_link_cell       (split_link_cell),
    .split_link_ready      (split_link_ready),
    .split_link_data_valid (split_link_data_valid),
    .split_link_data       (split_link_data),
    .split_free_valid      (split_free_valid),
    .split_free_cell       (split_free_cell),
    .split_free_ready      (split_free_ready),
    .host_rx_valid         (host_rx_valid),
    .host_rx_ready         (host_rx_ready),
    .host_rx_data          (host_rx_data),
    .host_rx_last          (host_rx_last),
    .host_rx_sta           (host_rx_sta),
    .host_rx_tid           (host_rx_tid),
    .host_rx_len           (host_rx_len),
    .host_rx_pn            (host_rx_pn),
    .msdu_event            (rx_msdu_event)
  );

  // ---- Registers (north-east) ----------------------------------------------
  aare_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .init_done                 (init_done),
    .reg_req                   (reg_req),
    .reg_we                    (reg_we),
    .reg_addr                  (reg_addr),
    .reg_wdata                 (reg_wdata),
    .reg_ack                   (reg_done),
    .reg_rdata                 (reg_result),
    .tx_quota                  (tx_quota),
    .rx_quota                  (rx_quota),
    .tx_used                   (tx_used),
    .rx_used                   (rx_used),
    .tx_station_request_valid  (tx_station_request_valid),
    .tx_station_request_write  (tx_station_request_write),
    .tx_station_request_index  (tx_station_request_index),
    .tx_station_request_fields (tx_station_request_fields),
    .tx_station_request_data   (tx_station_request_data),
    .tx_station_request_ready  (tx_station_request_ready),
    .tx_station_response_valid (tx_station_response_valid),
    .tx_station_response_data  (tx_station_response_data),
    .rx_station_request_valid  (rx_station_request_valid),
    .rx_station_request_write  (rx_station_request_write),
    .rx_station_request_index  (rx_station_request_index),
    .rx_station_request_fields (rx_station_request_fields),
    .rx_station_request_data   (rx_station_request_data),
    .rx_station_request_ready  (rx_station_request_ready),
    .rx_station_response_valid (rx_station_response_valid),
    .rx_station_response_data  (rx_station_response_data),
    .tx_msdu_event             (tx_msdu_event),
    .tx_drop_event             (tx_drop_event),
    .amsdu_event               (amsdu_event),
    .exhausted_event           (exhausted_event),
    .station_blocked           (station_blocked),
    .rx_mpdu_event             (rx_mpdu_event),
    .replay_event              (replay_event),
    .malformed_event           (malformed_event),
    .rx_msdu_event             (rx_msdu_event)
  );

endmodule
