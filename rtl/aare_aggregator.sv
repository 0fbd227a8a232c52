// ============================================================================
// aare_aggregator.sv
// Transmit aggregation with station table and PN assignment
// ============================================================================

module aare_aggregator #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,
  input  logic [255:0] queue_nonempty,

  // Queue open and close, walker link reads
  output logic         open_valid,
  output logic [7:0]   open_station,
  input  logic         open_ready,
  input  logic         open_done,
  input  logic [9:0]   open_head,
  input  logic [9:0]   open_tail,
  input  logic [11:0]  open_count,
  output logic         close_valid,
  output logic [11:0]  close_taken,
  output logic [9:0]   close_head,
  output logic         close_through_tail,
  input  logic         close_ready,
  output logic         walk_link_valid,
  output logic [9:0]   walk_link_cell,
  input  logic         walk_link_ready,
  input  logic         walk_link_data_valid,
  input  logic [31:0]  walk_link_data,

  // Packer buffer port, link reads and frees
  output logic         pack_request_valid,
  output logic [9:0]   pack_request_cell,
  output logic [1:0]   pack_request_beat,
  input  logic         pack_request_grant,
  input  logic         pack_read_valid,
  input  logic [127:0] pack_read_data,
  output logic         pack_link_valid,
  output logic [9:0]   pack_link_cell,
  input  logic         pack_link_ready,
  input  logic         pack_link_data_valid,
  input  logic [31:0]  pack_link_data,
  output logic         pack_free_valid,
  output logic [9:0]   pack_free_cell,
  input  logic         pack_free_ready,

  // sec_tx stream
  output logic         sec_tx_valid,
  input  logic         sec_tx_ready,
  output logic [127:0] sec_tx_data,
  output logic         sec_tx_last,
  output logic [7:0]   sec_tx_sta,
  output logic [3:0]   sec_tx_tid,
  output logic [13:0]  sec_tx_len,
  output logic [47:0]  sec_tx_pn,

  // Firmware station table access
  input  logic         station_request_valid,
  input  logic         station_request_write,
  input  logic [7:0]   station_request_index,
  input  logic [2:0]   station_request_fields,
  input  logic [63:0]  station_request_data,
  output logic         station_request_ready,
  output logic         station_response_valid,
  output logic [63:0]  station_response_data,
  output logic         amsdu_event,
  output logic         exhausted_event,
  output logic         station_blocked
);

  // The tail cell is unused because the walker stops on the open's frame
  // count.
  logic unused_open_tail;
  assign unused_open_tail = ^open_tail;

  // ---- Internal connections ------------------------------------------------
  logic         pick_valid;
  logic [7:0]   pick_station;
  logic         pick_take;
  logic [255:0] blocked;

  logic         pn_request_valid;
  logic [7:0]   pn_request_station;
  logic         pn_request_ready;
  logic         pn_response_valid;
  logic [47:0]  pn_response_pn;
  logic [1:0]   pn_response_code;
  logic         pn_response_exhausted;

  logic         descriptor_space;
  logic         descriptor_push;
  logic [9:0]   descriptor_head;
  logic [11:0]  descriptor_frames;
  logic [13:0]  descriptor_length;
  logic [47:0]  descriptor_pn;
  logic [7:0]   descriptor_station;
  logic [3:0]   descriptor_tid;

  // ---- Transmit station table ----------------------------------------------
  // Every access is a read and its write-back in the next cycle, and no
  // access starts in a write-back cycle, so no request falls between a read
  // and its write. The incremented PN goes from the macro output back to its
  // data input within that cycle.
  logic        table_select;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;

  aare_sram_256x64 station_table (
    .clk        (clk),
    .select     (table_select),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  logic        table_busy;
  logic        owner_walker;
  logic        last_firmware;
  logic [7:0]  access_index;
  logic        access_write;
  logic [2:0]  access_fields;
  logic [50:0] access_data;

  logic        table_idle;
  logic        firmware_wants;
  logic        choose_firmware;
  logic        choose_walker;
  logic        access_start;

  assign table_idle            = !table_busy && !sweep_active;
  assign firmware_wants        = init_done && station_request_valid;
  assign choose_firmware       = firmware_wants && (!pn_request_valid || !last_firmware);
  assign choose_walker         = pn_request_valid && !choose_firmware;
  assign access_start          = table_idle && (firmware_wants || pn_request_valid);
  assign station_request_ready = table_idle && choose_firmware;
  assign pn_request_ready      = table_idle && choose_walker;

  // ---- Write-back values ---------------------------------------------------
  // The PN increment is written as six 8-bit groups with a carry each, to
  // keep its depth after the macro output to a few gates whatever the mapper
  // makes of a generic adder. An all-ones PN is written back unchanged.
  logic [47:0] entry_pn;
  logic [5:0]  group_ones;
  logic [5:0]  group_carry;
  logic [47:0] bit_carry;
  logic [47:0] entry_pn_next;
  logic        entry_exhausted;
  logic [63:0] walker_entry;
  logic [63:0] firmware_entry;

  always_comb begin
    entry_pn = table_read_data[47:0];
    for (int g = 0; g < 6; g++)
      group_ones[g] = &entry_pn[8*g +: 8];
    for (int g = 0; g < 6; g++) begin
      group_carry[g] = 1'b1;
      for (int k = 0; k < g; k++)
        group_carry[g] = group_carry[g] && group_ones[k];
    end
    for (int i = 0; i < 48; i++) begin
      bit_carry[i] = group_carry[i / 8];
      for (int k = 8 * (i / 8); k < i; k++)
        bit_carry[i] = bit_carry[i] && entry_pn[k];
    end
    entry_exhausted = &group_ones;
    entry_pn_next   = (entry_pn ^ bit_carry) | {48{entry_exhausted}};
    walker_entry    = {13'd0,
                       table_read_data[50] || entry_exhausted,
                       table_read_data[49:48],
                       entry_pn_next};
    firmware_entry  = {13'd0,
                       access_fields[2] ? access_data[50]    : table_read_data[50],
                       access_fields[1] ? access_data[49:48] : table_read_data[49:48],
                       access_fields[0] ? access_data[47:0]  : entry_pn};
  end

  // ---- Macro pins ----------------------------------------------------------
  always_comb begin
    table_select     = 1'b0;
    table_write      = 1'b0;
    table_address    = access_index;
    table_write_data = owner_walker ? walker_entry : firmware_entry;
    if (sweep_active) begin
      table_select     = 1'b1;
      table_write      = 1'b1;
      table_address    = sweep_row;
      table_write_data = 64'd0;
    end
    else if (table_busy) begin
      table_select = owner_walker || access_write;
      table_write  = 1'b1;
    end
    else if (access_start) begin
      table_select  = 1'b1;
      table_address = choose_firmware ? station_request_index : pn_request_station;
    end
  end

  // ---- Access sequencing ---------------------------------------------------
  logic write_back_walker;
  logic write_back_firmware;

  assign write_back_walker   = table_busy && owner_walker;
  assign write_back_firmware = table_busy && !owner_walker;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_busy             <= 1'b0;
      last_firmware          <= 1'b0;
      pn_response_valid      <= 1'b0;
      station_response_valid <= 1'b0;
      amsdu_event            <= 1'b0;
      exhausted_event        <= 1'b0;
    end
    else begin
      table_busy             <= access_start;
      pn_response_valid      <= write_back_walker;
      station_response_valid <= write_back_firmware;
      amsdu_event            <= write_back_walker && !entry_exhausted;
      exhausted_event        <= write_back_walker && entry_exhausted;
      if (access_start)
        last_firmware <= choose_firmware;
    end
  end

  logic access_clk;

  aare_clock_gate access_gate (
    .clk         (clk),
    .enable      (access_start || reset),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    owner_walker  <= choose_walker;
    access_index  <= choose_firmware ? station_request_index : pn_request_station;
    access_write  <= station_request_write;
    access_fields <= station_request_fields;
    access_data   <= station_request_data[50:0];
  end

  // ---- Responses -----------------------------------------------------------
  logic response_clk;

  aare_clock_gate response_gate (
    .clk         (clk),
    .enable      (table_busy || station_response_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (write_back_walker) begin
      pn_response_pn        <= entry_pn;
      pn_response_code      <= table_read_data[49:48];
      pn_response_exhausted <= entry_exhausted;
    end
    if (write_back_firmware)
      station_response_data <= access_write ? firmware_entry : table_read_data;
    else
      station_response_data <= 64'd0;
  end

  // ---- Blocked stations ----------------------------------------------------
  // The map is updated from the registered responses, a cycle after the
  // write-back, to keep the 48-bit all-ones test off the map's fanout. The
  // access registers still hold that station then, because the next access
  // reads first.
  logic block_set;
  logic block_clear;
  logic blocked_clk;

  assign block_set   = pn_response_valid && pn_response_exhausted;
  assign block_clear = station_response_valid && access_write && (access_fields[0] || access_fields[2]);

  aare_clock_gate blocked_gate (
    .clk         (clk),
    .enable      (block_set || block_clear || reset),
    .test_enable (scan_en),
    .gated_clk   (blocked_clk)
  );

  always_ff @(posedge blocked_clk) begin
    if (reset)
      blocked <= '0;
    else if (block_set)
      blocked[access_index] <= 1'b1;
    else
      blocked[access_index] <= 1'b0;
  end

  // Registered so that the register block sees no 256-input OR
  always_ff @(posedge clk) begin
    if (reset)
      station_blocked <= 1'b0;
    else
      station_blocked <= |blocked;
  end

  // ---- Units ---------------------------------------------------------------
  aare_tx_scheduler scheduler (
    .clk            (clk),
    .reset          (reset),
    .queue_nonempty (queue_nonempty),
    .blocked        (blocked),
    .pick_take      (pick_take),
    .pick_valid     (pick_valid),
    .pick_station   (pick_station)
  );

  aare_agg_walker walker (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .pick_valid            (pick_valid),
    .pick_station          (pick_station),
    .pick_take             (pick_take),
    .open_valid            (open_valid),
    .open_station          (open_station),
    .open_ready            (open_ready),
    .open_done             (open_done),
    .open_head             (open_head),
    .open_count            (open_count),
    .close_valid           (close_valid),
    .close_taken           (close_taken),
    .close_head            (close_head),
    .close_through_tail    (close_through_tail),
    .close_ready           (close_ready),
    .walk_link_valid       (walk_link_valid),
    .walk_link_cell        (walk_link_cell),
    .walk_link_ready       (walk_link_ready),
    .walk_link_data_valid  (walk_link_data_valid),
    .walk_link_data        (walk_link_data),
    .pn_request_valid      (pn_request_valid),
    .pn_request_station    (pn_request_station),
    .pn_request_ready      (pn_request_ready),
    .pn_response_valid     (pn_response_valid),
    .pn_response_pn        (pn_response_pn),
    .pn_response_code      (pn_response_code),
    .pn_response_exhausted (pn_response_exhausted),
    .descriptor_space      (descriptor_space),
    .descriptor_push       (descriptor_push),
    .descriptor_head       (descriptor_head),
    .descriptor_frames     (descriptor_frames),
    .descriptor_length     (descriptor_length),
    .descriptor_pn         (descriptor_pn),
    .descriptor_station    (descriptor_station),
    .descriptor_tid        (descriptor_tid)
  );

  aare_agg_packer packer (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .descriptor_space     (descriptor_space),
    .descriptor_push      (descriptor_push),
    .descriptor_head      (descriptor_head),
    .descriptor_frames    (descriptor_frames),
    .descriptor_length    (descriptor_length),
    .descriptor_pn        (descriptor_pn),
    .descriptor_station   (descriptor_station),
    .descriptor_tid       (descriptor_tid),
    .pack_request_valid   (pack_request_valid),
    .pack_request_cell    (pack_request_cell),
    .pack_request_beat    (pack_request_beat),
    .pack_request_grant   (pack_request_grant),
    .pack_read_valid      (pack_read_valid),
    .pack_read_data       (pack_read_data),
    .pack_link_valid      (pack_link_valid),
    .pack_link_cell       (pack_link_cell),
    .pack_link_ready      (pack_link_ready),
    .pack_link_data_valid (pack_link_data_valid),
    .pack_link_data       (pack_link_data),
    .pack_free_valid      (pack_free_valid),
    .pack_free_cell       (pack_free_cell),
    .pack_free_ready      (pack_free_ready),
    .sec_tx_valid         (sec_tx_valid),
    .sec_tx_ready         (sec_tx_ready),
    .sec_tx_data          (sec_tx_data),
    .sec_tx_last          (sec_tx_last),
    .sec_tx_sta           (sec_tx_sta),
    .sec_tx_tid           (sec_tx_tid),
    .sec_tx_len           (sec_tx_len),
    .sec_tx_pn            (sec_tx_pn)
  );

endmodule
