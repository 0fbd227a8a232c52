// ============================================================================
// aare_agg_packer.sv
// A-MSDU packing from buffer cells onto sec_tx
// ============================================================================

module aare_agg_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Walker descriptors
  output logic         descriptor_space,
  input  logic         descriptor_push,
  input  logic [9:0]   descriptor_head,
  input  logic [11:0]  descriptor_frames,
  input  logic [13:0]  descriptor_length,
  input  logic [47:0]  descriptor_pn,
  input  logic [7:0]   descriptor_station,
  input  logic [3:0]   descriptor_tid,

  // Buffer port 3
  output logic         pack_request_valid,
  output logic [9:0]   pack_request_cell,
  output logic [1:0]   pack_request_beat,
  input  logic         pack_request_grant,
  input  logic         pack_read_valid,
  input  logic [127:0] pack_read_data,

  // Link reads
  output logic         pack_link_valid,
  output logic [9:0]   pack_link_cell,
  input  logic         pack_link_ready,
  input  logic         pack_link_data_valid,
  input  logic [31:0]  pack_link_data,

  // Cell frees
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
  output logic [47:0]  sec_tx_pn
);

  localparam int DESCRIPTOR_DEPTH = 6;
  localparam int OP_DEPTH     = 4;
  localparam int RECORD_DEPTH = 8;
  localparam int DATA_DEPTH   = 8;
  localparam int FREE_DEPTH   = 8;

  localparam logic [1:0] ENTRY_SINGLE = 2'd3;

  // ---- Descriptor queue ----------------------------------------------------
  // Each pointer is a slot index with a wrap bit. Six entries cover the
  // descriptors between the walker and the last beat on sec_tx, so that
  // A-MSDUs of four beats can follow each other.
  logic [9:0]  descriptor_head_q    [DESCRIPTOR_DEPTH];
  logic [11:0] descriptor_frames_q  [DESCRIPTOR_DEPTH];
  logic [13:0] descriptor_length_q  [DESCRIPTOR_DEPTH];
  logic [47:0] descriptor_pn_q      [DESCRIPTOR_DEPTH];
  logic [7:0]  descriptor_station_q [DESCRIPTOR_DEPTH];
  logic [3:0]  descriptor_tid_q     [DESCRIPTOR_DEPTH];
  logic [3:0]  descriptor_write;
  logic [3:0]  descriptor_link;
  logic [3:0]  descriptor_emit;
  logic        descriptor_clk;

  function automatic logic [3:0] descriptor_step(input logic [3:0] pointer);
    if (pointer[2:0] == 3'(DESCRIPTOR_DEPTH - 1))
      return {~pointer[3], 3'd0};
    return pointer + 4'd1;
  endfunction

  aare_clock_gate descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_push || reset),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (descriptor_push) begin
      descriptor_head_q   [descriptor_write[2:0]] <= descriptor_head;
      descriptor_frames_q [descriptor_write[2:0]] <= descriptor_frames;
      descriptor_length_q [descriptor_write[2:0]] <= descriptor_length;
      descriptor_pn_q     [descriptor_write[2:0]] <= descriptor_pn;
      descriptor_station_q[descriptor_write[2:0]] <= descriptor_station;
      descriptor_tid_q    [descriptor_write[2:0]] <= descriptor_tid;
    end
  end

  assign descriptor_space = (descriptor_write[2:0] != descriptor_emit[2:0]) || (descriptor_write[3] == descriptor_emit[3]);

  // ---- Link stage ----------------------------------------------------------
  // Link entries are read once each, head first, then the last cell, then
  // the middle cells. A cell is queued only after the entry naming it is read.
  localparam logic [1:0] READ_HEAD   = 2'd0;
  localparam logic [1:0] READ_LAST   = 2'd1;
  localparam logic [1:0] READ_MIDDLE = 2'd2;

  logic        amsdu_active;
  logic [11:0] frames_left;
  logic [1:0]  read_kind;
  logic [9:0]  read_cell;
  logic [1:0]  flight_count;
  logic        in_flight;
  logic        final_read;
  logic        ahead_taken;
  logic        ahead_want;
  logic        ahead_issued;
  logic [9:0]  ahead_cell;
  logic [11:0] ahead_frames;
  logic        pending_valid;
  logic [9:0]  pending_cell;
  logic [9:0]  second_cell;
  logic [9:0]  last_cell;
  logic [9:0]  next_frame;
  logic [1:0]  last_beat_index;
  logic [5:0]  middle_left;
  logic        block_valid;
  logic [9:0]  block_cell;

  logic [2:0]  op_count;
  logic [3:0]  record_count;
  logic        space_ok;

  assign space_ok = (op_count <= 3'(OP_DEPTH - 2)) && (record_count <= 4'(RECORD_DEPTH - 2));

  // ---- Link responses ------------------------------------------------------
  logic        response;
  logic        response_single;
  logic [11:0] response_length;
  logic [5:0]  response_cells_minus_one;
  logic        frame_done;
  logic        amsdu_done;
  logic        amsdu_next;
  logic        chase_valid;
  logic [9:0]  chase_cell;
  logic [1:0]  chase_kind;

  logic        op_push;
  logic [9:0]  op_push_cell;
  logic [1:0]  op_push_last_beat;
  logic        record_push;

  always_comb begin
    response                 = pack_link_data_valid;
    response_single          = pack_link_data[31:30] == ENTRY_SINGLE;
    response_length          = pack_link_data[21:10];
    response_cells_minus_one = 6'((response_length - 12'd1) >> 6);

    frame_done        = 1'b0;
    chase_valid       = 1'b0;
    chase_cell        = pack_link_data[9:0];
    chase_kind        = READ_HEAD;
    op_push           = response;
    op_push_cell      = read_cell;
    op_push_last_beat = 2'd3;
    record_push       = 1'b0;

    case (read_kind)
      READ_HEAD: begin
        if (response_single) begin
          record_push       = response;
          op_push_last_beat = 2'((response_length - 12'd1) >> 4);
          frame_done        = response;
        end
        else begin
          chase_valid = response;
          chase_cell  = pack_link_data[19:10];
          chase_kind  = READ_LAST;
        end
      end

      READ_LAST: begin
        record_push = response;
        if (response_cells_minus_one == 6'd1) begin
          op_push_last_beat = 2'((response_length - 12'd1) >> 4);
          frame_done        = response;
        end
        else begin
          op_push_cell = second_cell;
          chase_valid  = response;
          chase_cell   = second_cell;
          chase_kind   = READ_MIDDLE;
        end
      end

      default: begin
        if (middle_left == 6'd0) begin
          op_push_cell      = last_cell;
          op_push_last_beat = last_beat_index;
          frame_done        = response;
        end
        else begin
          op_push_cell = pack_link_data[9:0];
          chase_valid  = response;
          chase_cell   = pack_link_data[9:0];
          chase_kind   = READ_MIDDLE;
        end
      end
    endcase

    // The next A-MSDU's head read leaves with this one's last response,
    // because two idle cycles here cost about a tenth of the rate on A-MSDUs
    // of three short frames.
    amsdu_done = frame_done && (frames_left == 12'd1);
    amsdu_next = amsdu_done && !ahead_taken && (descriptor_link != descriptor_write);
    if (frame_done && (!amsdu_done || amsdu_next)) begin
      chase_valid = 1'b1;
      if (amsdu_done)
        chase_cell = descriptor_head_q[descriptor_link[2:0]];
      else if (read_kind == READ_HEAD || read_kind == READ_LAST)
        chase_cell = pack_link_data[9:0];
      else
        chase_cell = next_frame;
      chase_kind  = READ_HEAD;
    end

    if (ahead_want)
      chase_cell = descriptor_head_q[descriptor_link[2:0]];
  end

  // ---- Link request --------------------------------------------------------
  logic        link_issued;
  logic        amsdu_start;

  // Next head read ahead of the last response
  // While the LAST read of a two-cell frame that ends the A-MSDU is out, the
  // head read of the next A-MSDU leaves behind it, because the FIRST entry
  // already names every cell of the frame. The manager returns the two in
  // order.
  assign ahead_want      = final_read && (flight_count == 2'd1) && !response && !ahead_taken
                        && !pending_valid && (descriptor_link != descriptor_write);
  assign ahead_issued    = ahead_want && link_issued;

  assign pack_link_valid = space_ok && (pending_valid || chase_valid || ahead_want);
  assign pack_link_cell  = pending_valid ? pending_cell : chase_cell;
  assign link_issued     = pack_link_valid && pack_link_ready;
  assign in_flight       = flight_count != 2'd0;
  assign amsdu_start     = !amsdu_active && !pending_valid && !in_flight
                        && (descriptor_link != descriptor_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      amsdu_active    <= 1'b0;
      flight_count    <= 2'd0;
      final_read      <= 1'b0;
      ahead_taken     <= 1'b0;
      pending_valid   <= 1'b0;
      block_valid     <= 1'b0;
      descriptor_link <= 4'd0;
    end
    else begin
      flight_count <= flight_count + 2'(link_issued) - 2'(response);

      if (response)
        final_read <= (read_kind == READ_HEAD) && !response_single && (frames_left == 12'd1)
                   && (pack_link_data[9:0] == pack_link_data[19:10]);

      if (ahead_issued)
        ahead_taken <= 1'b1;
      else if (amsdu_done)
        ahead_taken <= 1'b0;

      if (amsdu_start || amsdu_next || ahead_issued)
        descriptor_link <= descriptor_step(descriptor_link);

      if (amsdu_start) begin
        amsdu_active  <= 1'b1;
        pending_valid <= 1'b1;
      end
      else if (amsdu_done && !amsdu_next && !ahead_taken)
        amsdu_active <= 1'b0;

      if (!amsdu_start) begin
        if (pending_valid && link_issued)
          pending_valid <= 1'b0;
        else if (chase_valid && !link_issued)
          pending_valid <= 1'b1;
      end

      if (response && read_kind == READ_MIDDLE)
        block_valid <= 1'b0;
      if (response && chase_valid && chase_kind == READ_MIDDLE)
        block_valid <= 1'b1;
    end
  end

  // Link data registers
  logic link_load;
  logic link_clk;

  assign link_load = amsdu_start || response || link_issued;

  aare_clock_gate link_gate (
    .clk         (clk),
    .enable      (link_load || reset),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (amsdu_start) begin
      pending_cell <= descriptor_head_q[descriptor_link[2:0]];
      frames_left  <= descriptor_frames_q[descriptor_link[2:0]];
      read_kind    <= READ_HEAD;
    end
    else begin
      if (chase_valid && !link_issued)
        pending_cell <= chase_cell;
      if (chase_valid)
        read_kind <= chase_kind;
      else if (amsdu_done && ahead_taken)
        read_kind <= READ_HEAD;
      if (amsdu_next)
        frames_left <= descriptor_frames_q[descriptor_link[2:0]];
      else if (amsdu_done && ahead_taken)
        frames_left <= ahead_frames;
      else if (frame_done)
        frames_left <= frames_left - 12'd1;
    end

    // Cells of the oldest read and of the read ahead
    if (ahead_issued) begin
      ahead_cell   <= pack_link_cell;
      ahead_frames <= descriptor_frames_q[descriptor_link[2:0]];
    end
    if (response && ahead_taken)
      read_cell <= ahead_cell;
    else if (link_issued && !ahead_issued)
      read_cell <= pack_link_cell;

    if (response && read_kind == READ_HEAD && !response_single) begin
      second_cell <= pack_link_data[9:0];
      last_cell   <= pack_link_data[19:10];
    end

    if (response && read_kind == READ_LAST) begin
      next_frame      <= pack_link_data[9:0];
      last_beat_index <= 2'((response_length - 12'd1) >> 4);
      middle_left     <= response_cells_minus_one - 6'd2;
    end
    else if (response && read_kind == READ_MIDDLE)
      middle_left <= middle_left - 6'd1;

    if (response && chase_valid && chase_kind == READ_MIDDLE)
      block_cell <= chase_cell;
  end

  // ---- Cell operations and frame records -----------------------------------
  logic [9:0]  op_cell      [OP_DEPTH];
  logic [1:0]  op_last_beat [OP_DEPTH];
  logic [1:0]  op_write;
  logic [1:0]  op_read;
  logic        op_pop;
  logic        op_clk;

  logic [11:0] record_length     [RECORD_DEPTH];
  logic        record_last_frame [RECORD_DEPTH];
  logic [2:0]  record_write;
  logic [2:0]  record_read;
  logic        record_pop;
  logic        record_clk;

  aare_clock_gate op_gate (
    .clk         (clk),
    .enable      (op_push || reset),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  aare_clock_gate record_gate (
    .clk         (clk),
    .enable      (record_push || reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // Entry writes
  always_ff @(posedge op_clk) begin
    if (op_push) begin
      op_cell[op_write]      <= op_push_cell;
      op_last_beat[op_write] <= op_push_last_beat;
    end
  end

  always_ff @(posedge record_clk) begin
    if (record_push) begin
      record_length[record_write]     <= response_length;
      record_last_frame[record_write] <= (frames_left == 12'd1);
    end
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      op_write     <= 2'd0;
      op_read      <= 2'd0;
      op_count     <= 3'd0;
      record_write <= 3'd0;
      record_read  <= 3'd0;
      record_count <= 4'd0;
    end
    else begin
      op_write     <= op_write + 2'(op_push);
      op_read      <= op_read + 2'(op_pop);
      op_count     <= op_count + 3'(op_push) - 3'(op_pop);
      record_write <= record_write + 3'(record_push);
      record_read  <= record_read + 3'(record_pop);
      record_count <= record_count + 4'(record_push) - 4'(record_pop);
    end
  end

  // ---- Buffer read requests ------------------------------------------------
  // Every loaded beat holds a data-queue credit until the beat stage takes it,
  // because read data returns five cycles after the grant without a stall.
  logic [1:0]  op_beat;
  logic        request_last;
  logic [3:0]  outstanding;
  logic        request_load;
  logic        window_accept;
  logic        window_remove;
  logic [3:0]  free_count;
  logic        free_push;

  assign request_load = (!pack_request_valid || pack_request_grant)
                     && (op_count != 3'd0)
                     && ((outstanding < 4'(DATA_DEPTH)) || window_remove)
                     && (free_count <= 4'(FREE_DEPTH - 2));
  assign op_pop       = request_load && (op_beat == op_last_beat[op_read]);
  assign free_push    = pack_request_valid && pack_request_grant && request_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_request_valid <= 1'b0;
      op_beat            <= 2'd0;
      outstanding        <= 4'd0;
    end
    else begin
      outstanding <= outstanding + 4'(request_load) - 4'(window_remove);
      if (request_load) begin
        pack_request_valid <= 1'b1;
        op_beat            <= op_pop ? 2'd0 : op_beat + 2'd1;
      end
      else if (pack_request_grant)
        pack_request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      pack_request_cell <= op_cell[op_read];
      pack_request_beat <= op_beat;
      request_last      <= op_pop;
    end
  end

  // ---- Cell frees ----------------------------------------------------------
  // A middle cell is held back while its link entry is still being read,
  // because the free overwrites that entry
  logic [9:0]  free_cell [FREE_DEPTH];
  logic [2:0]  free_write;
  logic [2:0]  free_read;
  logic        free_pop;

  always_ff @(posedge clk) begin
    if (free_push)
      free_cell[free_write] <= pack_request_cell;
  end

  assign pack_free_cell  = free_cell[free_read];
  assign pack_free_valid = (free_count != 4'd0) && !(block_valid && (block_cell == pack_free_cell));
  assign free_pop        = pack_free_valid && pack_free_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_write <= 3'd0;
      free_read  <= 3'd0;
      free_count <= 4'd0;
    end
    else begin
      free_write <= free_write + 3'(free_push);
      free_read  <= free_read + 3'(free_pop);
      free_count <= free_count + 4'(free_push) - 4'(free_pop);
    end
  end

  // ---- Read data queue -----------------------------------------------------
  logic [127:0] data_entry [DATA_DEPTH];
  logic [2:0]   data_write;
  logic [2:0]   data_read;
  logic [3:0]   data_count;

  for (genvar e = 0; e < DATA_DEPTH; e++) begin : data_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = pack_read_valid && (data_write == 3'(e));

    aare_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_load || reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [127:0] entry;

    always_ff @(posedge slot_clk)
      entry <= pack_read_data;

    assign data_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_write <= 3'd0;
      data_read  <= 3'd0;
      data_count <= 4'd0;
    end
    else begin
      data_write <= data_write + 3'(pack_read_valid);
      data_read  <= data_read + 3'(window_remove);
      data_count <= data_count + 4'(pack_read_valid) - 4'(window_remove);
    end
  end

  // ---- Beat plan -----------------------------------------------------------
  // Sizes planned one beat ahead
  logic              plan_valid;
  logic              plan_first;
  logic              plan_final;
  logic              plan_last;
  logic [11:0]       plan_remaining;
  logic [15:0]       plan_mask;
  logic [4:0]        plan_units;
  logic [11:0]       length_field;

  logic [11:0]       load_length;
  logic              load_last;
  logic              load_final;
  logic [4:0]        load_bytes;
  logic [1:0]        load_pad;
  logic [4:0]        load_produced;
  logic [15:0]       load_mask;
  logic [11:0]       next_remaining;
  logic              next_final;
  logic [4:0]        next_bytes;
  logic [1:0]        next_pad;
  logic [4:0]        next_produced;
  logic [15:0]       next_mask;

  logic              stage_load;
  logic              plan_take;
  logic              plan_load;

  always_comb begin
    // First beat of a record
    load_length   = record_length[record_read];
    load_last     = record_last_frame[record_read];
    load_final    = load_length <= 12'd16;
    load_bytes    = load_final ? load_length[4:0] : 5'd16;
    load_pad      = 2'd2 - load_length[1:0];
    load_produced = load_bytes + 5'd2 + ((load_final && !load_last) ? {3'd0, load_pad} : 5'd0);

    // Following beats
    next_remaining = plan_remaining - 12'd16;
    next_final     = plan_remaining <= 12'd32;
    next_bytes     = next_final ? next_remaining[4:0] : 5'd16;
    next_pad       = 2'd2 - plan_remaining[1:0];
    next_produced  = next_bytes + ((next_final && !plan_last) ? {3'd0, next_pad} : 5'd0);

    for (int b = 0; b < 16; b++) begin
      load_mask[b] = 5'(b) < load_bytes;
      next_mask[b] = 5'(b) < next_bytes;
    end
  end

  assign plan_take  = !plan_valid || (stage_load && plan_final);
  assign plan_load  = plan_take && (record_count != 4'd0);
  assign record_pop = plan_load;

  // Plan registers
  logic plan_clk;

  aare_clock_gate plan_gate (
    .clk         (clk),
    .enable      (plan_load || stage_load || reset),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (reset) begin
      plan_first     <= 1'b0;
      plan_final     <= 1'b0;
      plan_last      <= 1'b0;
      plan_remaining <= 12'd0;
      plan_mask      <= 16'd0;
      plan_units     <= 5'd0;
      length_field   <= 12'd0;
    end
    else if (plan_load) begin
      plan_first     <= 1'b1;
      plan_final     <= load_final;
      plan_last      <= load_last;
      plan_remaining <= load_length;
      plan_mask      <= load_mask;
      plan_units     <= (load_produced + 5'd1) >> 1;
      length_field   <= load_length - 12'd12;
    end
    else if (stage_load) begin
      plan_first     <= 1'b0;
      plan_final     <= next_final;
      plan_remaining <= next_remaining;
      plan_mask      <= next_mask;
      plan_units     <= (next_produced + 5'd1) >> 1;
    end
  end

  // Plan valid
  always_ff @(posedge clk) begin
    if (reset)
      plan_valid <= 1'b0;
    else if (plan_take)
      plan_valid <= record_count != 4'd0;
  end

  // ---- Beat stage ----------------------------------------------------------
  // The stage holds two beats and takes a new one only while its second
  // entry is free, so that the plan and queue updates never wait for the
  // window decision. A beat returning to an empty data queue bypasses it.
  logic [127:0]      beat_data;
  logic [127:0]      beat_masked;
  logic [159:0]      produced_flat;

  always_comb begin
    beat_data = (data_count == 4'd0) ? pack_read_data : data_entry[data_read];
    for (int b = 0; b < 16; b++)
      beat_masked[8*b +: 8] = plan_mask[b] ? beat_data[8*b +: 8] : 8'd0;

    // Length field at byte 12, high byte first
    if (plan_first)
      produced_flat = {16'd0, beat_masked[127:96], length_field[7:0], 4'd0, length_field[11:8], beat_masked[95:0]};
    else
      produced_flat = {32'd0, beat_masked};
  end

  localparam int STAGE_BITS = 2 + 5 + 160;

  logic                  stage_valid;
  logic                  spare_valid;
  logic [STAGE_BITS-1:0] stage_entry;
  logic [STAGE_BITS-1:0] spare_entry;
  logic [STAGE_BITS-1:0] incoming_entry;
  logic                  stage_final;
  logic                  stage_last;
  logic [4:0]            stage_units;
  logic [159:0]          stage_data;
  logic                  stage_advance;
  logic                  spare_load;

  assign incoming_entry = {plan_final, plan_last, plan_units, produced_flat};
  assign {stage_final, stage_last, stage_units, stage_data} = stage_entry;

  assign stage_load    = plan_valid && ((data_count != 4'd0) || pack_read_valid) && !spare_valid;
  assign window_remove = stage_load;
  assign stage_advance = (stage_load && (!stage_valid || window_accept)) || (spare_valid && window_accept);
  assign spare_load    = stage_load && stage_valid && !window_accept;

  logic stage_clk;
  logic spare_clk;

  aare_clock_gate stage_gate (
    .clk         (clk),
    .enable      (stage_advance || reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  aare_clock_gate spare_gate (
    .clk         (clk),
    .enable      (spare_load || reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // Stage and spare entries
  always_ff @(posedge stage_clk)
    stage_entry <= spare_valid ? spare_entry : incoming_entry;

  always_ff @(posedge spare_clk)
    spare_entry <= incoming_entry;

  // Stage valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (stage_advance)
        stage_valid <= 1'b1;
      else if (window_accept)
        stage_valid <= 1'b0;

      if (spare_load)
        spare_valid <= 1'b1;
      else if (window_accept)
        spare_valid <= 1'b0;
    end
  end

  // ---- Realignment window --------------------------------------------------
  // Units are two bytes wide because subframes start on 4-byte boundaries
  // and the length field is two bytes. A beat writes zeros behind it to the
  // end of the next slot, and the fill counts them, so an A-MSDU's last slot
  // leaves like a full one.
  localparam int UNITS       = 32;
  localparam int SLOTS       = UNITS / 8;

  logic [15:0]            produced [10];
  logic [UNITS-1:0][15:0] window;
  logic [5:0]             fill;
  logic                   fill_slot;
  logic                   room_now;
  logic                   room_after_emit;
  logic [SLOTS-1:0]       slot_last;
  logic [7:0][SLOTS-1:0]  head_slot;
  logic [1:0]             out_count;
  logic                   out_space;

  logic                   emit;
  logic                   emit_last;
  logic                   stage_closes;
  logic [2:0]             tail_offset;
  logic [4:0]             stage_end;
  logic [4:0]             span;
  logic [5:0]             fill_kept;
  logic [5:0]             fill_next;

  // ---- Window decisions ----------------------------------------------------
  // Every decision is taken from flops and steers only clock enables and
  // counters, never a data select. A beat fits at a fill of up to 16 units,
  // or 24 while the head slot leaves.
  always_comb begin
    for (int u = 0; u < 10; u++)
      produced[u] = stage_data[16*u +: 16];

    emit      = out_space && fill_slot;
    emit_last = |(head_slot[0] & slot_last);

    window_accept = stage_valid && (room_now || (emit && room_after_emit));

    // Beat span, to the next slot at an A-MSDU end
    stage_closes = stage_final && stage_last;
    stage_end    = {2'd0, tail_offset} + stage_units;
    if (stage_closes)
      span = ((stage_end + 5'd7) & 5'b11000) - {2'd0, tail_offset};
    else
      span = stage_units;

    fill_kept = emit ? fill - 6'd8 : fill;
    fill_next = window_accept ? fill_kept + 6'(span) : fill_kept;
  end

  // ---- Write side ----------------------------------------------------------
  // Each rotated unit keeps its own copy of the offset, and each window unit
  // its own slot distance, so that no select drives more than 16 flops.
  logic [15:0][2:0]       rotate_offset;
  logic [15:0][15:0]      aligned;
  logic [UNITS-1:0][1:0]  slot_distance;
  logic [UNITS-1:0]       unit_write;
  logic [1:0]             slot_advance;
  logic                   window_clk;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      aligned[p] = 16'd0;
      for (int u = 0; u < 10; u++)
        if (p - u >= 0 && p - u < 8)
          aligned[p] = aligned[p] | ({16{rotate_offset[p] == 3'(p - u)}} & produced[u]);
    end

    // Tail slot and next slot
    for (int j = 0; j < UNITS; j++)
      unit_write[j] = (slot_distance[j] == 2'd1)
                   || (slot_distance[j] == 2'd0 && rotate_offset[j % 8] <= 3'(j % 8));

    slot_advance = 2'(({2'd0, tail_offset} + span) >> 3);
  end

  aare_clock_gate window_gate (
    .clk         (clk),
    .enable      (window_accept || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < UNITS; j++)
      if (unit_write[j])
        window[j] <= slot_distance[j][0] ? aligned[8 + j % 8] : aligned[j % 8];
  end

  // Last-unit slot marks
  always_ff @(posedge window_clk) begin
    for (int s = 0; s < SLOTS; s++)
      if (reset)
        slot_last[s] <= 1'b0;
      else if (slot_distance[8*s] == 2'd0 || slot_distance[8*s] == 2'd1)
        slot_last[s] <= stage_closes && (slot_distance[8*s] == slot_advance - 2'd1);
  end

  always_ff @(posedge window_clk) begin
    if (reset) begin
      tail_offset <= 3'd0;
      for (int p = 0; p < 16; p++)
        rotate_offset[p] <= 3'd0;
      for (int j = 0; j < UNITS; j++)
        slot_distance[j] <= 2'(j / 8);
    end
    else begin
      tail_offset <= tail_offset + span[2:0];
      for (int p = 0; p < 16; p++)
        rotate_offset[p] <= rotate_offset[p] + span[2:0];
      for (int j = 0; j < UNITS; j++)
        slot_distance[j] <= slot_distance[j] - slot_advance;
    end
  end

  // ---- Read side -----------------------------------------------------------
  // One-hot head slot copies
  logic [7:0][15:0]       emit_data;
  logic                   slot_clk;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      emit_data[u] = 16'd0;
      for (int s = 0; s < SLOTS; s++)
        emit_data[u] = emit_data[u] | ({16{head_slot[u][s]}} & window[8*s + u]);
    end
  end

  aare_clock_gate slot_gate (
    .clk         (clk),
    .enable      (emit || reset),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int u = 0; u < 8; u++)
      if (reset)
        head_slot[u] <= SLOTS'(1);
      else
        head_slot[u] <= {head_slot[u][SLOTS-2:0], head_slot[u][SLOTS-1]};
  end

  // ---- Fill and A-MSDU state -----------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      fill             <= 6'd0;
      fill_slot        <= 1'b0;
      room_now         <= 1'b1;
      room_after_emit  <= 1'b1;
      descriptor_write <= 4'd0;
      descriptor_emit  <= 4'd0;
    end
    else begin
      if (descriptor_push)
        descriptor_write <= descriptor_step(descriptor_write);
      fill             <= fill_next;
      fill_slot        <= fill_next >= 6'd8;
      room_now         <= fill_next <= 6'd16;
      room_after_emit  <= fill_next <= 6'd24;
      if (emit && emit_last)
        descriptor_emit <= descriptor_step(descriptor_emit);
    end
  end

  // ---- Output registers ----------------------------------------------------
  // sec_tx_ready steers only the head and count registers, and the window
  // sees the registered count.
  localparam int BEAT_BITS = 128 + 1 + 8 + 4 + 14 + 48;

  logic [BEAT_BITS-1:0] emit_beat;
  logic [BEAT_BITS-1:0] out_head;
  logic [BEAT_BITS-1:0] out_tail;
  logic                 out_pop;
  logic                 head_load;
  logic                 tail_load;
  logic                 head_clk;
  logic                 tail_clk;

  // ---- Sideband of the A-MSDU being sent -----------------------------------
  // The entry being sent is kept one-hot, one copy per group of up to 16
  // sideband bits (three PN groups, length, station with TID).
  localparam int SIDEBAND_GROUPS = 5;

  logic [SIDEBAND_GROUPS-1:0][DESCRIPTOR_DEPTH-1:0] emit_entry;
  logic [47:0]                     emit_pn;
  logic [13:0]                     emit_length;
  logic [3:0]                      emit_tid;
  logic [7:0]                      emit_station;

  always_comb begin
    emit_pn      = 48'd0;
    emit_length  = 14'd0;
    emit_tid     = 4'd0;
    emit_station = 8'd0;
    for (int e = 0; e < DESCRIPTOR_DEPTH; e++) begin
      emit_pn[15:0]  = emit_pn[15:0] | ({16{emit_entry[0][e]}} & descriptor_pn_q[e][15:0]);
      emit_pn[31:16] = emit_pn[31:16] | ({16{emit_entry[1][e]}} & descriptor_pn_q[e][31:16]);
      emit_pn[47:32] = emit_pn[47:32] | ({16{emit_entry[2][e]}} & descriptor_pn_q[e][47:32]);
      emit_length    = emit_length | ({14{emit_entry[3][e]}} & descriptor_length_q[e]);
      emit_tid       = emit_tid | ({4{emit_entry[4][e]}} & descriptor_tid_q[e]);
      emit_station   = emit_station | ({8{emit_entry[4][e]}} & descriptor_station_q[e]);
    end
  end

  // Entry pointer copies
  always_ff @(posedge clk) begin
    for (int g = 0; g < SIDEBAND_GROUPS; g++)
      if (reset)
        emit_entry[g] <= DESCRIPTOR_DEPTH'(1);
      else if (emit && emit_last)
        emit_entry[g] <= {emit_entry[g][DESCRIPTOR_DEPTH-2:0], emit_entry[g][DESCRIPTOR_DEPTH-1]};
  end

  assign emit_beat = {emit_pn, emit_length, emit_tid, emit_station, emit_last, emit_data};

  // Head and tail loads
  assign out_pop   = sec_tx_valid && sec_tx_ready;
  assign head_load = out_pop || (emit && out_count == 2'd0);
  assign tail_load = emit && (out_count == 2'd1) && !out_pop;

  aare_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load || reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  aare_clock_gate tail_gate (
    .clk         (clk),
    .enable      (tail_load || reset),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // Head register from the tail entry, emitted beat or zeros. Each 16-bit
  // group reads its selects from its own copy of the entry count.
  localparam int GROUPS = (BEAT_BITS + 15) / 16;

  logic [GROUPS-1:0][1:0] group_count;
  logic [GROUPS-1:0]      group_tail;
  logic [GROUPS-1:0]      group_emit;
  logic [BEAT_BITS-1:0]   head_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_tail[g] = group_count[g] == 2'd2;
      group_emit[g] = group_count[g] != 2'd2 && fill_slot;
    end
    for (int b = 0; b < BEAT_BITS; b++)
      head_next[b] = (group_tail[b / 16] && out_tail[b]) || (group_emit[b / 16] && emit_beat[b]);
  end

  always_ff @(posedge head_clk) begin
    if (reset)
      out_head <= '0;
    else
      out_head <= head_next;
  end

  always_ff @(posedge tail_clk)
    out_tail <= emit_beat;

  // Entry counts and valid
  logic [1:0] out_count_next;

  assign out_count_next = out_count + 2'(emit) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count    <= 2'd0;
      out_space    <= 1'b1;
      sec_tx_valid <= 1'b0;
      for (int g = 0; g < GROUPS; g++)
        group_count[g] <= 2'd0;
    end
    else begin
      out_count    <= out_count_next;
      out_space    <= (out_count_next != 2'd2);
      sec_tx_valid <= (out_count_next != 2'd0);
      for (int g = 0; g < GROUPS; g++)
        group_count[g] <= group_count[g] + 2'(emit) - 2'(out_pop);
    end
  end

  // Port outputs
  assign {sec_tx_pn, sec_tx_len, sec_tx_tid, sec_tx_sta, sec_tx_last, sec_tx_data} = out_head;

endmodule
