// ============================================================================
// aare_rx_split.sv
// Receive MPDU split into realigned MSDUs
// ============================================================================

module aare_rx_split #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         descriptor_pop_valid,
  input  logic [83:0]  descriptor_pop_data,
  output logic         descriptor_pop_ready,
  output logic         split_request_valid,
  output logic [9:0]   split_request_cell,
  output logic [1:0]   split_request_beat,
  input  logic         split_request_grant,
  input  logic         split_read_valid,
  input  logic [127:0] split_read_data,
  output logic         split_link_valid,
  output logic [9:0]   split_link_cell,
  input  logic         split_link_ready,
  input  logic         split_link_data_valid,
  input  logic [31:0]  split_link_data,
  output logic         split_free_valid,
  output logic [9:0]   split_free_cell,
  input  logic         split_free_ready,
  output logic         host_rx_valid,
  input  logic         host_rx_ready,
  output logic [127:0] host_rx_data,
  output logic         host_rx_last,
  output logic [7:0]   host_rx_sta,
  output logic [3:0]   host_rx_tid,
  output logic [13:0]  host_rx_len,
  output logic [47:0]  host_rx_pn,
  output logic         msdu_event
);

  // The cell index width does not depend on the bank count. The read data
  // queue holds the six beats in flight and the two of the window, plus four
  // that fill while the window pops none and cover the beats that pop two.
  localparam int DATA_DEPTH     = 12;
  localparam int CELL_DEPTH     = 4;
  localparam int SIDEBAND_DEPTH = 4;
  localparam int FREE_DEPTH     = 4;

  localparam logic [1:0] CHASE_IDLE    = 2'd0;
  localparam logic [1:0] CHASE_HOLD    = 2'd1;
  localparam logic [1:0] CHASE_REQUEST = 2'd2;
  localparam logic [1:0] CHASE_WAIT    = 2'd3;

  localparam logic [1:0] SPLIT_FIRST   = 2'd0;
  localparam logic [1:0] SPLIT_BODY    = 2'd1;
  localparam logic [1:0] SPLIT_FINISH  = 2'd2;

  // ---- Descriptor fields ---------------------------------------------------

  logic [9:0]  descriptor_head;
  logic [13:0] descriptor_length;
  logic [7:0]  descriptor_station;
  logic [3:0]  descriptor_tid;
  logic [47:0] descriptor_pn;
  logic [13:0] descriptor_length_less_one;
  logic [14:0] descriptor_threshold;
  logic        descriptor_take;

  assign {descriptor_pn, descriptor_tid, descriptor_station, descriptor_length, descriptor_head} = descriptor_pop_data;
  assign descriptor_length_less_one = descriptor_length - 14'd1;
  assign descriptor_threshold       = {1'b0, descriptor_length} - 15'd20;

  // ---- Cell queue ----------------------------------------------------------
  // MPDU cells in order, with last beat index and end flag

  logic [12:0] cell_entry [CELL_DEPTH];
  logic [1:0]  cell_write_pointer;
  logic [1:0]  cell_read_pointer;
  logic [2:0]  cell_count;
  logic        cell_push;
  logic        cell_pop;
  logic [12:0] cell_push_entry;

  for (genvar i = 0; i < CELL_DEPTH; i++) begin : g_cell
    logic        cell_clk;
    logic [12:0] entry;

    aare_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      ((cell_push & (cell_write_pointer == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      entry <= cell_push_entry;
    end

    assign cell_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_write_pointer <= 2'd0;
      cell_read_pointer  <= 2'd0;
      cell_count         <= 3'd0;
    end else begin
      if (cell_push) begin
        cell_write_pointer <= cell_write_pointer + 2'd1;
      end
      if (cell_pop) begin
        cell_read_pointer <= cell_read_pointer + 2'd1;
      end
      cell_count <= cell_count + {2'd0, cell_push} - {2'd0, cell_pop};
    end
  end

  // ---- Link chase ----------------------------------------------------------
  // One link read at a time, each sent from the cell that the previous one
  // returned, so the chase runs ahead of the beat requests.

  logic [1:0]  chase_state;
  logic [7:0]  chase_cells_left;
  logic [1:0]  chase_final_beat;
  logic [2:0]  sideband_count;
  logic        sideband_full;
  logic        link_return;
  logic [7:0]  take_cells_left;
  logic        room_after_push;

  // Descriptor take and cell push
  assign sideband_full        = sideband_count == 3'(SIDEBAND_DEPTH);
  assign take_cells_left      = descriptor_length_less_one[13:6];
  assign link_return          = (chase_state == CHASE_WAIT) & split_link_data_valid;
  assign descriptor_pop_ready = init_done & (chase_state == CHASE_IDLE) & (cell_count != 3'(CELL_DEPTH)) & ~sideband_full;
  assign descriptor_take      = descriptor_pop_valid & descriptor_pop_ready;
  assign cell_push            = descriptor_take | link_return;
  assign room_after_push      = cell_count < 3'(CELL_DEPTH - 1);

  // Cell queue entry
  always_comb begin
    if (descriptor_take) begin
      cell_push_entry = {take_cells_left == 8'd0,
                         take_cells_left == 8'd0 ? descriptor_length_less_one[5:4] : 2'd3,
                         descriptor_head};
    end else begin
      cell_push_entry = {chase_cells_left == 8'd1,
                         chase_cells_left == 8'd1 ? chase_final_beat : 2'd3,
                         split_link_data[9:0]};
    end
  end

  // Chase state
  always_ff @(posedge clk) begin
    if (reset) begin
      chase_state      <= CHASE_IDLE;
      chase_cells_left <= 8'd0;
      chase_final_beat <= 2'd0;
      split_link_valid <= 1'b0;
      split_link_cell  <= 10'd0;
    end else begin
      case (chase_state)
        CHASE_IDLE: begin
          if (descriptor_take & (take_cells_left != 8'd0)) begin
            chase_cells_left <= take_cells_left;
            chase_final_beat <= descriptor_length_less_one[5:4];
            split_link_cell  <= descriptor_head;
            split_link_valid <= room_after_push;
            chase_state      <= room_after_push ? CHASE_REQUEST : CHASE_HOLD;
          end
        end
        CHASE_HOLD: begin
          if (cell_count != 3'(CELL_DEPTH)) begin
            split_link_valid <= 1'b1;
            chase_state      <= CHASE_REQUEST;
          end
        end
        CHASE_REQUEST: begin
          if (split_link_ready) begin
            split_link_valid <= 1'b0;
            chase_state      <= CHASE_WAIT;
          end
        end
        default: begin
          if (split_link_data_valid) begin
            chase_cells_left <= chase_cells_left - 8'd1;
            split_link_cell  <= split_link_data[9:0];
            if (chase_cells_left == 8'd1) begin
              chase_state <= CHASE_IDLE;
            end else begin
              split_link_valid <= room_after_push;
              chase_state      <= room_after_push ? CHASE_REQUEST : CHASE_HOLD;
            end
          end
        end
      endcase
    end
  end

  // ---- Beat requests -------------------------------------------------------

  logic [12:0] cell_head;
  logic [9:0]  head_cell;
  logic [1:0]  head_last_beat;
  logic        head_final;
  logic [1:0]  request_beat_counter;
  logic        request_cell_end;
  logic        head_cell_end;
  logic        request_credit;
  logic        free_room;
  logic        request_issue;
  logic        request_load;
  logic [3:0]  occupancy;
  logic [1:0]  split_pops;
  logic        free_push;
  logic [2:0]  free_count;

  assign cell_head                           = cell_entry[cell_read_pointer];
  assign {head_final, head_last_beat, head_cell} = cell_head;
  assign head_cell_end                       = request_beat_counter == head_last_beat;

  // A cell's link entry is read before the cell can be freed
  assign request_credit = (occupancy != 4'(DATA_DEPTH)) | (split_pops != 2'd0);
  assign free_room      = ({1'b0, free_count} + {3'd0, split_request_valid & request_cell_end}) < 4'(FREE_DEPTH);
  assign request_issue  = (cell_count != 3'd0)
                        & (~head_cell_end | head_final | (cell_count >= 3'd2))
                        & request_credit
                        & (~head_cell_end | free_room);
  assign request_load   = (~split_request_valid | split_request_grant) & request_issue;
  assign cell_pop       = request_load & head_cell_end;
  assign free_push      = split_request_valid & split_request_grant & request_cell_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      split_request_valid  <= 1'b0;
      split_request_cell   <= 10'd0;
      split_request_beat   <= 2'd0;
      request_cell_end     <= 1'b0;
      request_beat_counter <= 2'd0;
    end else begin
      if (request_load) begin
        split_request_valid  <= 1'b1;
        split_request_cell   <= head_cell;
        split_request_beat   <= request_beat_counter;
        request_cell_end     <= head_cell_end;
        request_beat_counter <= head_cell_end ? 2'd0 : request_beat_counter + 2'd1;
      end else if (split_request_grant) begin
        split_request_valid <= 1'b0;
      end
    end
  end

  // ---- Cell frees ----------------------------------------------------------

  logic [9:0] free_entry [FREE_DEPTH];
  logic [1:0] free_write_pointer;
  logic [1:0] free_read_pointer;
  logic       free_pop;

  assign free_pop         = split_free_valid & split_free_ready;
  assign split_free_valid = free_count != 3'd0;
  assign split_free_cell  = free_entry[free_read_pointer];

  for (genvar i = 0; i < FREE_DEPTH; i++) begin : g_free
    logic       free_clk;
    logic [9:0] entry;

    aare_clock_gate u_free_gate (
      .clk         (clk),
      .enable      ((free_push & (free_write_pointer == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (free_clk)
    );

    always_ff @(posedge free_clk) begin
      entry <= split_request_cell;
    end

    assign free_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_write_pointer <= 2'd0;
      free_read_pointer  <= 2'd0;
      free_count         <= 3'd0;
    end else begin
      if (free_push) begin
        free_write_pointer <= free_write_pointer + 2'd1;
      end
      if (free_pop) begin
        free_read_pointer <= free_read_pointer + 2'd1;
      end
      free_count <= free_count + {2'd0, free_push} - {2'd0, free_pop};
    end
  end

  // ---- Read data queue -----------------------------------------------------
  // A slot and its tag (last beat of the MPDU) are written when the request
  // is loaded, and the data follows in request order.

  logic [127:0] data_entry [DATA_DEPTH];
  logic [DATA_DEPTH-1:0] data_tag;
  logic [3:0]   tag_write_pointer;
  logic [3:0]   data_write_pointer;
  logic [3:0]   data_read_pointer;
  logic [3:0]   data_high_pointer;
  logic [3:0]   data_after_high;
  logic [3:0]   data_after_next;
  logic [3:0]   data_count;

  // Pointer step around the queue
  function automatic logic [3:0] data_step(logic [3:0] pointer, logic [1:0] step);
    logic [4:0] sum;
    sum = {1'b0, pointer} + {3'd0, step};
    return (sum >= 5'(DATA_DEPTH)) ? 4'(sum - 5'(DATA_DEPTH)) : sum[3:0];
  endfunction

  // Read pointer steps from flops, so that the late pop count only selects
  assign data_after_high = data_step(data_high_pointer, 2'd1);
  assign data_after_next = data_step(data_high_pointer, 2'd2);

  // Data entries
  for (genvar i = 0; i < DATA_DEPTH; i++) begin : g_data
    logic         data_clk;
    logic [127:0] entry;

    aare_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((split_read_valid & (data_write_pointer == 4'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      entry <= split_read_data;
    end

    assign data_entry[i] = entry;
  end

  // Tags, pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      data_tag           <= '0;
      tag_write_pointer  <= 4'd0;
      data_write_pointer <= 4'd0;
      data_read_pointer  <= 4'd0;
      data_high_pointer  <= 4'd1;
      data_count         <= 4'd0;
      occupancy          <= 4'd0;
    end else begin
      if (request_load) begin
        data_tag[tag_write_pointer] <= head_cell_end & head_final;
        tag_write_pointer           <= data_step(tag_write_pointer, 2'd1);
      end
      if (split_read_valid) begin
        data_write_pointer <= data_step(data_write_pointer, 2'd1);
      end
      case (split_pops)
        2'd0: begin
          data_read_pointer <= data_read_pointer;
          data_high_pointer <= data_high_pointer;
        end
        2'd1: begin
          data_read_pointer <= data_high_pointer;
          data_high_pointer <= data_after_high;
        end
        default: begin
          data_read_pointer <= data_after_high;
          data_high_pointer <= data_after_next;
        end
      endcase
      data_count        <= data_count + {3'd0, split_read_valid} - {2'd0, split_pops};
      occupancy         <= occupancy + {3'd0, request_load} - {2'd0, split_pops};
    end
  end

  // ---- MPDU sideband queue -------------------------------------------------

  logic [74:0] sideband_entry [SIDEBAND_DEPTH];
  logic [1:0]  sideband_write_pointer;
  logic [1:0]  sideband_read_pointer;
  logic        sideband_pop;
  logic [47:0] mpdu_pn;
  logic [3:0]  mpdu_tid;
  logic [7:0]  mpdu_station;
  logic [14:0] mpdu_threshold;

  // Sideband entries
  for (genvar i = 0; i < SIDEBAND_DEPTH; i++) begin : g_sideband
    logic        sideband_clk;
    logic [74:0] entry;

    aare_clock_gate u_sideband_gate (
      .clk         (clk),
      .enable      ((descriptor_take & (sideband_write_pointer == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (sideband_clk)
    );

    always_ff @(posedge sideband_clk) begin
      entry <= {descriptor_pn, descriptor_tid, descriptor_station, descriptor_threshold};
    end

    assign sideband_entry[i] = entry;
  end

  assign {mpdu_pn, mpdu_tid, mpdu_station, mpdu_threshold} = sideband_entry[sideband_read_pointer];

  // Sideband pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      sideband_write_pointer <= 2'd0;
      sideband_read_pointer  <= 2'd0;
      sideband_count         <= 3'd0;
    end else begin
      if (descriptor_take) begin
        sideband_write_pointer <= sideband_write_pointer + 2'd1;
      end
      if (sideband_pop) begin
        sideband_read_pointer <= sideband_read_pointer + 2'd1;
      end
      sideband_count <= sideband_count + {2'd0, descriptor_take} - {2'd0, sideband_pop};
    end
  end

  // ---- Realignment window --------------------------------------------------
  // Each output beat takes 16 bytes from two consecutive read beats. The
  // first beat of an MSDU joins DA and SA with the bytes after the Length
  // field, so its low 12 bytes are taken two bytes earlier than the rest.

  // Split state
  logic [1:0]   split_phase;
  logic [1:0]   offset_word;
  logic         mpdu_start;
  logic [14:0]  threshold;
  logic         threshold_update;
  logic [11:0]  held_length;
  logic [13:0]  msdu_length;
  logic         msdu_final;
  logic [1:0]   end_pops_within;
  logic [1:0]   next_offset_word;
  logic [3:0]   last_byte_index;
  logic         second_beat;
  logic [13:0]  bytes_left;

  // Window and emit signals
  logic [127:0] window_low;
  logic [127:0] window_high;
  logic         window_low_final;
  logic         window_ready;
  logic [255:0] window;
  logic [127:0] body_beat;
  logic [95:0]  first_low;
  logic [15:0]  field_length;
  logic         single_beat;
  logic [14:0]  threshold_now;
  logic         final_now;
  logic [3:0]   remainder;
  logic [4:0]   remainder_padded;
  logic [4:0]   offset_sum;
  logic         body_last;
  logic [1:0]   end_pops;
  logic         output_open;
  logic         split_run;
  logic         emit;
  logic [3:0]   emit_last_byte;
  logic [127:0] emit_data;
  logic         emit_last;
  logic [13:0]  emit_length;
  logic [127:0] emit_masked;
  logic         host_skid_valid;

  // Two-beat window
  assign window_low       = data_entry[data_read_pointer];
  assign window_high      = data_entry[data_high_pointer];
  assign window_low_final = data_tag[data_read_pointer];
  assign window_ready     = (data_count >= 4'd2) | ((data_count == 4'd1) & window_low_final);
  assign window           = {window_high, window_low};

  always_comb begin
    case (offset_word)
      2'd0: begin
        first_low    = window[95:0];
        body_beat    = window[143:16];
        field_length = {window[103:96], window[111:104]};
      end
      2'd1: begin
        first_low    = window[127:32];
        body_beat    = window[175:48];
        field_length = {window[135:128], window[143:136]};
      end
      2'd2: begin
        first_low    = window[159:64];
        body_beat    = window[207:80];
        field_length = {window[167:160], window[175:168]};
      end
      default: begin
        first_low    = window[191:96];
        body_beat    = window[239:112];
        field_length = {window[199:192], window[207:200]};
      end
    endcase
  end

  assign single_beat = field_length <= 16'd4;

  // In a well-formed MPDU the length left after this subframe is at least 14
  // bytes (L <= remaining - 28) or only padding (L >= remaining - 17). A
  // compare against remaining - 20 tells the two apart.
  assign threshold_now = mpdu_start ? mpdu_threshold : threshold;
  assign final_now     = threshold_now[14] | ({2'b00, field_length[13:0]} >= {1'b0, threshold_now}) | (field_length[15:14] != 2'b00);

  // Beats popped at the MSDU's last beat, from the low bits of 14 + L
  assign remainder        = field_length[3:0] + 4'd14;
  assign remainder_padded = ({1'b0, remainder} + 5'd3) & 5'b11100;
  assign offset_sum       = {1'b0, offset_word, 2'b00} + remainder_padded;

  // Body end and pops
  assign body_last = second_beat ? (held_length <= 12'd20) : (bytes_left <= 14'd16);
  assign end_pops  = msdu_final ? (window_low_final ? 2'd1 : 2'd2) : end_pops_within;

  assign output_open = ~host_skid_valid;

  // Split phase decode
  always_comb begin
    split_run   = 1'b0;
    emit        = 1'b0;
    split_pops  = 2'd0;
    emit_last   = 1'b0;
    emit_data   = body_beat;
    emit_length = msdu_length;
    emit_last_byte = 4'd15;
    case (split_phase)
      SPLIT_FIRST: begin
        split_run   = window_ready & output_open & (sideband_count != 3'd0);
        emit        = split_run;
        split_pops  = {1'b0, split_run & ~single_beat};
        emit_last   = single_beat;
        emit_data   = {body_beat[127:96], first_low};
        emit_length = {2'b00, field_length[11:0]} + 14'd12;
        emit_last_byte = single_beat ? field_length[3:0] + 4'd11 : 4'd15;
      end
      SPLIT_BODY: begin
        split_run   = window_ready & output_open;
        emit        = split_run;
        split_pops  = split_run ? (body_last ? end_pops : 2'd1) : 2'd0;
        emit_last   = body_last;
        emit_last_byte = body_last ? last_byte_index : 4'd15;
      end
      default: begin
        split_run   = 1'b1;
        split_pops  = end_pops;
      end
    endcase
  end

  // Byte mask
  for (genvar i = 0; i < 16; i++) begin : g_mask
    assign emit_masked[8*i +: 8] = (4'(i) <= emit_last_byte) ? emit_data[8*i +: 8] : 8'd0;
  end

  assign sideband_pop = split_run & msdu_final
                      & (((split_phase == SPLIT_BODY) & body_last) | (split_phase == SPLIT_FINISH));

  // Split registers
  always_ff @(posedge clk) begin
    if (reset) begin
      split_phase      <= SPLIT_FIRST;
      offset_word      <= 2'd0;
      mpdu_start       <= 1'b1;
      threshold        <= 15'd0;
      threshold_update <= 1'b0;
      held_length      <= 12'd0;
      msdu_length      <= 14'd0;
      msdu_final       <= 1'b0;
      end_pops_within  <= 2'd0;
      next_offset_word <= 2'd0;
      last_byte_index  <= 4'd0;
      second_beat      <= 1'b0;
      bytes_left       <= 14'd0;
    end else begin
      // MPDU length left after this subframe, one cycle later
      threshold_update <= 1'b0;
      if (threshold_update) begin
        threshold <= threshold - {3'd0, (held_length + 12'd17) & 12'hffc};
      end

      case (split_phase)
        SPLIT_FIRST: begin
          if (split_run) begin
            held_length      <= field_length[11:0];
            msdu_length      <= emit_length;
            msdu_final       <= final_now;
            end_pops_within  <= {1'b0, offset_sum[4]} + {1'b0, remainder < 4'd3};
            next_offset_word <= offset_sum[3:2];
            last_byte_index  <= field_length[3:0] + 4'd11;
            threshold        <= threshold_now;
            threshold_update <= 1'b1;
            mpdu_start       <= 1'b0;
            second_beat      <= 1'b1;
            split_phase      <= single_beat ? SPLIT_FINISH : SPLIT_BODY;
          end
        end
        SPLIT_BODY: begin
          if (split_run) begin
            second_beat <= 1'b0;
            if (body_last) begin
              split_phase <= SPLIT_FIRST;
              offset_word <= msdu_final ? 2'd0 : next_offset_word;
              mpdu_start  <= msdu_final;
            end else begin
              bytes_left <= second_beat ? {2'b00, held_length} - 14'd20 : bytes_left - 14'd16;
            end
          end
        end
        default: begin
          split_phase <= SPLIT_FIRST;
          offset_word <= msdu_final ? 2'd0 : next_offset_word;
          mpdu_start  <= msdu_final;
        end
      endcase
    end
  end

  // ---- host_rx output buffer -----------------------------------------------
  // The port register loads from the skid register first, and the window
  // logic sees the skid flop as its stall.

  logic         host_load;
  logic         host_skid_clk;
  logic [127:0] host_skid_data;
  logic         host_skid_last;
  logic [13:0]  host_skid_length;
  logic [7:0]   host_skid_station;
  logic [3:0]   host_skid_tid;
  logic [47:0]  host_skid_pn;

  assign host_load = ~host_rx_valid | host_rx_ready;

  aare_clock_gate u_host_skid_gate (
    .clk         (clk),
    .enable      (emit | reset),
    .test_enable (scan_en),
    .gated_clk   (host_skid_clk)
  );

  always_ff @(posedge host_skid_clk) begin
    host_skid_data    <= emit_masked;
    host_skid_last    <= emit_last;
    host_skid_length  <= emit_length;
    host_skid_station <= mpdu_station;
    host_skid_tid     <= mpdu_tid;
    host_skid_pn      <= mpdu_pn;
  end

  // Outputs are zero while host_rx_valid is low. Each 16 bits of the port
  // register take a load enable from their own copy of host_rx_valid, so
  // that host_rx_ready reaches them through one OR, with no data select or
  // reset behind it. A clock gate would need its enable a tree depth earlier,
  // which the 518 ps input delay does not leave.
  localparam int HOST_BITS   = 128 + 1 + 14 + 8 + 4 + 48;
  localparam int HOST_GROUPS = (HOST_BITS + 15) / 16;

  logic [HOST_BITS-1:0]   host_port;
  logic [HOST_BITS-1:0]   host_port_next;
  logic [HOST_GROUPS-1:0] group_valid;
  logic [HOST_GROUPS-1:0] group_load;

  always_comb begin
    if (host_skid_valid)
      host_port_next = {host_skid_data, host_skid_last, host_skid_length, host_skid_station, host_skid_tid, host_skid_pn};
    else if (emit)
      host_port_next = {emit_masked, emit_last, emit_length, mpdu_station, mpdu_tid, mpdu_pn};
    else
      host_port_next = '0;
  end

  // Port register groups
  for (genvar g = 0; g < HOST_GROUPS; g++) begin : g_host_port
    localparam int LOW  = 16 * g;
    localparam int HIGH = (16 * g + 15 < HOST_BITS) ? 16 * g + 15 : HOST_BITS - 1;

    assign group_load[g] = ~group_valid[g] | host_rx_ready;

    always_ff @(posedge clk) begin
      if (reset) begin
        host_port[HIGH:LOW] <= '0;
        group_valid[g]      <= 1'b0;
      end else if (group_load[g]) begin
        host_port[HIGH:LOW] <= host_port_next[HIGH:LOW];
        group_valid[g]      <= host_skid_valid | emit;
      end
    end
  end

  assign {host_rx_data, host_rx_last, host_rx_len, host_rx_sta, host_rx_tid, host_rx_pn} = host_port;

  // Valid, skid and event
  always_ff @(posedge clk) begin
    if (reset) begin
      host_rx_valid   <= 1'b0;
      host_skid_valid <= 1'b0;
      msdu_event      <= 1'b0;
    end else begin
      if (host_load) begin
        host_rx_valid   <= host_skid_valid | emit;
        host_skid_valid <= 1'b0;
      end else if (emit) begin
        host_skid_valid <= 1'b1;
      end
      msdu_event <= host_rx_valid & host_rx_ready & host_rx_last;
    end
  end

endmodule
