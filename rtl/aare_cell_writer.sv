// ============================================================================
// aare_cell_writer.sv
// Frame writer into buffer cells
// ============================================================================

module aare_cell_writer #(
  parameter int DIRECTION = 0,
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [7:0]   in_station,
  input  logic [3:0]   in_tid,
  input  logic [13:0]  in_length,
  input  logic [47:0]  in_pn,
  input  logic         in_drop,
  output logic         request_valid,
  output logic [9:0]   request_cell,
  output logic [1:0]   request_beat,
  output logic [127:0] request_data,
  input  logic         request_grant,
  output logic         reserve_valid,
  output logic [7:0]   reserve_count,
  input  logic         reserve_ready,
  output logic         release_valid,
  output logic [7:0]   release_count,
  input  logic         alloc_valid,
  input  logic [9:0]   alloc_cell,
  output logic         alloc_take,
  output logic [1:0]   alloc_quad,
  output logic         link_valid,
  output logic [9:0]   link_cell,
  output logic [31:0]  link_data,
  input  logic         link_ready,
  output logic         drop_valid,
  output logic [9:0]   drop_head,
  output logic [7:0]   drop_count,
  input  logic         drop_ready,
  output logic         enqueue_valid,
  output logic [7:0]   enqueue_station,
  output logic [9:0]   enqueue_first,
  output logic [9:0]   enqueue_last,
  input  logic         enqueue_ready,
  output logic         descriptor_push_valid,
  output logic [83:0]  descriptor_push_data,
  input  logic         descriptor_push_ready,
  output logic         frame_event,
  output logic         drop_event
);

  localparam bit TRANSMIT  = DIRECTION == 0;
  localparam int NUM_QUADS = NUM_BANKS / 4;

  localparam logic [13:0] MIN_LENGTH = TRANSMIT ? 14'd13   : 14'd14;
  localparam logic [13:0] MAX_LENGTH = TRANSMIT ? 14'd2316 : 14'd11454;

  localparam logic [1:0] TYPE_FIRST  = 2'd1;
  localparam logic [1:0] TYPE_LAST   = 2'd2;
  localparam logic [1:0] TYPE_SINGLE = 2'd3;

  // ---- Input skid buffer ---------------------------------------------------

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [7:0]   station;
    logic [3:0]   tid;
    logic [13:0]  length;
    logic [47:0]  pn;
    logic         drop;
    logic         range_ok;
    logic [7:0]   cells;
    logic [9:0]   last_beat;
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [7:0]   station;
    logic [3:0]   tid;
    logic [13:0]  length;
    logic [47:0]  pn;
    logic         drop;
  } port_beat_t;

  port_beat_t  arriving;
  beat_t [1:0] skid_entry;
  beat_t       head;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write_slot;
  logic        skid_read_slot;
  logic        skid_push;
  logic        skid_pop;
  logic        head_valid;

  // Port inputs go straight into the skid flops, because the host budget
  // leaves too little of the cycle for the length arithmetic
  always_comb begin
    arriving.data    = in_data;
    arriving.last    = in_last;
    arriving.station = in_station;
    arriving.tid     = in_tid;
    arriving.length  = in_length;
    arriving.pn      = in_pn;
    arriving.drop    = TRANSMIT ? 1'b0 : in_drop;
  end

  assign skid_push       = in_valid & in_ready;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign head_valid      = skid_count != 2'd0;
  assign head            = skid_entry[skid_read_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count      <= 2'd0;
      skid_write_slot <= 1'b0;
      skid_read_slot  <= 1'b0;
      in_ready        <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      in_ready   <= init_done & (skid_count_next != 2'd2);
      if (skid_push) begin
        skid_write_slot <= ~skid_write_slot;
      end
      if (skid_pop) begin
        skid_read_slot <= ~skid_read_slot;
      end
    end
  end

  // The free slot loads whenever in_ready is high, valid or not, so that
  // in_valid reaches only the count and the slot pointer. The port signal
  // arrives late and would miss setup if it fanned out to every slot flop.
  for (genvar e = 0; e < 2; e++) begin : skid_slot
    port_beat_t stored;

    always_ff @(posedge clk) begin
      if (in_ready & (skid_write_slot == e[0])) begin
        stored <= arriving;
      end
    end

    // Length checks and cell count, per slot ahead of the head select
    always_comb begin
      skid_entry[e].data      = stored.data;
      skid_entry[e].last      = stored.last;
      skid_entry[e].station   = stored.station;
      skid_entry[e].tid       = stored.tid;
      skid_entry[e].length    = stored.length;
      skid_entry[e].pn        = stored.pn;
      skid_entry[e].drop      = stored.drop;
      skid_entry[e].range_ok  = (stored.length >= MIN_LENGTH) && (stored.length <= MAX_LENGTH);
      skid_entry[e].cells     = stored.length[13:6] + {7'd0, stored.length[5:0] != 6'd0};
      skid_entry[e].last_beat = 10'((stored.length - 14'd1) >> 4);
    end
  end

  // ---- Beat classification -------------------------------------------------

  // Frame registers
  logic        in_frame;
  logic        discard;
  logic        head_reserved;
  logic [9:0]  beat_index;
  logic        beat_expected_last;
  logic [9:0]  frame_last_beat;
  logic [9:0]  cell_current;
  logic [9:0]  cell_first;
  logic [9:0]  cell_second;
  logic [7:0]  cells_taken;
  logic [7:0]  cells_reserved;
  logic [7:0]  frame_station;
  logic [3:0]  frame_tid;
  logic [13:0] frame_length;
  logic [47:0] frame_pn;
  logic [1:0]  frame_tag;

  // Beat signals
  logic        first_beat;
  logic        rejected;
  logic        expected_last;
  logic        beat_error;
  logic        write_beat;
  logic [1:0]  beat_position;
  logic        new_cell;
  logic        link_needed;
  logic        frame_end;
  logic        need_reserve;
  logic        reserve_ok;
  logic        link_free;
  logic        request_free;
  logic        comp_valid;
  logic        final_valid;
  logic        final_space;
  logic        closing_cell;
  logic        closing_second;
  logic [7:0]  taken_next;
  logic [7:0]  reserved_next;

  // Beat decode
  assign first_beat    = ~in_frame;
  assign rejected      = first_beat & ~head.range_ok;
  assign expected_last = first_beat ? (head.last_beat == 10'd0) : beat_expected_last;
  assign beat_error    = TRANSMIT ? (head.last != expected_last) : (head.last & head.drop);
  assign write_beat    = ~discard & ~rejected & ~beat_error;
  assign beat_position = first_beat ? 2'd0 : beat_index[1:0];
  assign new_cell      = write_beat & (beat_position == 2'd0);
  assign link_needed   = new_cell & ~first_beat;
  assign frame_end     = ~discard & (rejected | beat_error | head.last);
  assign need_reserve  = first_beat & ~rejected;
  assign reserve_ok    = ~need_reserve | head_reserved | reserve_ready;
  assign link_free     = ~link_valid | link_ready;
  assign request_free  = ~request_valid | request_grant;

  // Pop condition
  assign skid_pop = head_valid
                  & reserve_ok
                  & (~new_cell | alloc_valid)
                  & (~link_needed | link_free)
                  & (~closing_cell | final_space)
                  & (~write_beat | request_free)
                  & (~frame_end | ~comp_valid);

  // Reservation and allocation
  assign reserve_valid = head_valid & need_reserve & ~head_reserved;
  assign reserve_count = head.cells;
  assign alloc_take    = skid_pop & new_cell;

  // Cell counts
  assign taken_next    = (first_beat ? 8'd0 : cells_taken) + {7'd0, new_cell};
  assign reserved_next = first_beat ? (rejected ? 8'd0 : head.cells) : cells_reserved;

  // Every field of the first and last entries is known once the last cell
  // is taken
  assign closing_cell  = TRANSMIT & new_cell & (taken_next == reserved_next);

  // A two-cell frame writes its first entry at the cell change, in place of
  // the middle entry, which saves one link write and keeps the writer at one
  // beat a cycle on 65 to 128-byte frames
  assign closing_second = closing_cell & (taken_next == 8'd2);

  // ---- Frame state ---------------------------------------------------------

  // Frame flags
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame      <= 1'b0;
      discard       <= 1'b0;
      head_reserved <= 1'b0;
      frame_tag     <= 2'd0;
    end else begin
      if (skid_pop) begin
        head_reserved <= 1'b0;
      end else if (reserve_valid & reserve_ready) begin
        head_reserved <= 1'b1;
      end
      if (skid_pop) begin
        in_frame <= ~head.last;
        if (head.last) begin
          discard <= 1'b0;
        end else if (frame_end) begin
          discard <= 1'b1;
        end
        if (frame_end) begin
          frame_tag <= frame_tag + 2'd1;
        end
      end
    end
  end

  // Frame fields
  always_ff @(posedge clk) begin
    if (skid_pop) begin
      if (first_beat) begin
        frame_station      <= head.station;
        frame_tid          <= head.tid;
        frame_length       <= head.length;
        frame_pn           <= head.pn;
        frame_last_beat    <= head.last_beat;
        cells_reserved     <= head.cells;
        beat_index         <= 10'd1;
        beat_expected_last <= head.last_beat == 10'd1;
      end else begin
        beat_index         <= beat_index + 10'd1;
        beat_expected_last <= (beat_index + 10'd1) == frame_last_beat;
      end
      cells_taken <= taken_next;
      if (new_cell) begin
        cell_current <= alloc_cell;
        if (first_beat) begin
          cell_first <= alloc_cell;
        end
        if (!first_beat && cells_taken == 8'd1) begin
          cell_second <= alloc_cell;
        end
      end
    end
  end

  // ---- Cell phase ----------------------------------------------------------

  // Stream phase of a beat, counted in written beats modulo the quad count
  function automatic logic [1:0] phase_step(logic [1:0] phase, logic [2:0] beats);
    logic [2:0] sum;
    sum = {1'b0, phase} + beats;
    if (sum >= 3'(NUM_QUADS)) begin
      sum = sum - 3'(NUM_QUADS);
    end
    if (sum >= 3'(NUM_QUADS)) begin
      sum = sum - 3'(NUM_QUADS);
    end
    return sum[1:0];
  endfunction

  logic [1:0] beat_phase;
  logic [9:0] beats_after;
  logic [2:0] cell_beats;
  logic [2:0] second_beats;
  logic [1:0] next_phase;

  // Beats of this cell and of the one after it. A cell that opens the next
  // frame is taken as whole, since frames of four beats or more start with
  // one.
  assign beats_after  = (first_beat ? head.last_beat : frame_last_beat) - (first_beat ? 10'd0 : beat_index);
  assign cell_beats   = (beats_after >= 10'd3) ? 3'd4 : 3'(beats_after + 10'd1);
  assign second_beats = (beats_after >= 10'd7) ? 3'd4
                      : (beats_after >= 10'd4) ? 3'(beats_after - 10'd3)
                      :                          3'd4;
  assign next_phase   = phase_step(beat_phase, cell_beats);

  // The allocator wants the cell after the next one in the quad of the phase
  // at which that cell will start
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_phase <= 2'd0;
      alloc_quad <= 2'd1;
    end else if (skid_pop & write_beat) begin
      beat_phase <= phase_step(beat_phase, 3'd1);
      if (new_cell) begin
        alloc_quad <= phase_step(next_phase, second_beats);
      end
    end
  end

  // ---- Buffer port request -------------------------------------------------

  logic [1:0] request_tag;
  logic request_load;
  logic request_enable;

  assign request_load   = skid_pop & write_beat;
  assign request_enable = request_free & head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= request_load;
    end
  end

  // These 141 registers take a load enable instead of a clock gate, because
  // a gate over them sits about 270 ps above them in the clock tree, which
  // the enable cannot meet. The enable leaves out the pop decision, so that
  // the late grant from the arbiter reaches them through one gate. A beat
  // that is not popped loads too, while request_valid stays low.
  always_ff @(posedge clk) begin
    if (request_enable | reset) begin
      request_cell   <= new_cell ? alloc_cell : cell_current;
      request_beat   <= beat_position;
      request_data   <= head.data;
      request_tag    <= frame_tag;
    end
  end

  // ---- Frame completion ----------------------------------------------------

  // Completed frame
  logic        comp_drop;
  logic [1:0]  comp_tag;
  logic [9:0]  comp_first;
  logic [9:0]  comp_last;
  logic [7:0]  comp_count;
  logic [7:0]  comp_release;
  logic [7:0]  comp_station;
  logic [3:0]  comp_tid;
  logic [13:0] comp_length;
  logic [47:0] comp_pn;
  logic        comp_load;
  logic        comp_landed;
  logic        comp_done;
  logic        comp_clk;

  // First and last link entries, or the single entry, of up to two frames
  typedef struct packed {
    logic [1:0]  tag;
    logic [9:0]  first;
    logic [9:0]  second;
    logic [9:0]  last;
    logic        single;
    logic        pair;
    logic [3:0]  tid;
    logic [11:0] length;
  } final_t;

  final_t [1:0] final_entry;
  final_t       final_head;
  final_t       final_next;
  logic [1:0]   final_count;
  logic         final_write_slot;
  logic         final_read_slot;
  logic         final_first_sent;
  logic         final_pop;
  logic [1:0]   final_held;
  logic         final_load;
  logic         final_link_load;

  // Finished frame
  logic        fin_valid;
  logic        fin_drop;
  logic [1:0]  fin_tag;
  logic [9:0]  fin_first;
  logic [9:0]  fin_last;
  logic [7:0]  fin_count;
  logic [7:0]  fin_release;
  logic [7:0]  fin_station;
  logic [3:0]  fin_tid;
  logic [13:0] fin_length;
  logic [47:0] fin_pn;
  logic        fin_landed;
  logic        fin_accept;
  logic        fin_clk;

  logic [1:0]  link_tag;
  logic        beat_link_load;

  // Stage loads
  assign comp_load       = skid_pop & frame_end;
  assign final_load      = skid_pop & closing_cell;
  assign beat_link_load  = skid_pop & link_needed;
  assign final_link_load = final_valid & link_free & ~beat_link_load;

  // A transmit frame moves on as soon as the finished stage is free, and
  // waits for its own link writes there, so that the next frame's last beat
  // never waits for a link write of the one before.
  assign comp_landed = TRANSMIT
                     | (~(link_valid & (link_tag == comp_tag)) & ~(request_valid & (request_tag == comp_tag)));
  assign comp_done   = comp_valid & comp_landed & (~fin_valid | fin_accept);

  // Completion valid
  always_ff @(posedge clk) begin
    if (reset) begin
      comp_valid <= 1'b0;
    end else if (comp_load) begin
      comp_valid <= 1'b1;
    end else if (comp_done) begin
      comp_valid <= 1'b0;
    end
  end

  // Final entry queue
  // A frame whose last cell has one or two beats still holds its first and
  // last entries when a following one-cell frame closes, so two frames fit.
  assign final_valid = final_count != 2'd0;
  assign final_space = final_count != 2'd2;
  assign final_head  = final_entry[final_read_slot];
  assign final_pop   = final_link_load & (final_head.single | ~final_head.pair | final_first_sent);

  always_comb begin
    final_next.tag    = frame_tag;
    final_next.first  = first_beat ? alloc_cell : cell_first;
    final_next.second = (!first_beat && cells_taken == 8'd1) ? alloc_cell : cell_second;
    final_next.last   = alloc_cell;
    final_next.single = taken_next == 8'd1;
    final_next.pair   = taken_next > 8'd2;
    final_next.tid    = first_beat ? head.tid : frame_tid;
    final_next.length = first_beat ? head.length[11:0] : frame_length[11:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      final_count      <= 2'd0;
      final_write_slot <= 1'b0;
      final_read_slot  <= 1'b0;
      final_first_sent <= 1'b0;
    end else begin
      final_count <= final_count + {1'b0, final_load} - {1'b0, final_pop};
      if (final_load) begin
        final_write_slot <= ~final_write_slot;
      end
      if (final_pop) begin
        final_read_slot  <= ~final_read_slot;
        final_first_sent <= 1'b0;
      end else if (final_link_load) begin
        final_first_sent <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : final_slot
    logic   slot_load;
    logic   slot_clk;
    final_t stored;

    assign slot_load     = final_load & (final_write_slot == e[0]);
    assign final_held[e] = ((final_count == 2'd2) | (final_valid & (final_read_slot == e[0])))
                         & (stored.tag == fin_tag);

    aare_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_load | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= final_next;
    end

    assign final_entry[e] = stored;
  end

  // Completed frame fields
  aare_clock_gate comp_gate (
    .clk         (clk),
    .enable      (comp_load | reset),
    .test_enable (scan_en),
    .gated_clk   (comp_clk)
  );

  always_ff @(posedge comp_clk) begin
    comp_drop    <= rejected | beat_error;
    comp_tag     <= frame_tag;
    comp_first   <= first_beat ? alloc_cell : cell_first;
    comp_last    <= new_cell ? alloc_cell : cell_current;
    comp_count   <= taken_next;
    comp_release <= reserved_next - taken_next;
    comp_station <= first_beat ? head.station : frame_station;
    comp_tid     <= first_beat ? head.tid     : frame_tid;
    comp_length  <= first_beat ? head.length  : frame_length;
    comp_pn      <= first_beat ? head.pn      : frame_pn;
  end

  // ---- Link writes ---------------------------------------------------------

  logic        link_load;
  logic [9:0]  link_cell_next;
  logic [31:0] link_data_next;
  logic [1:0]  link_tag_next;
  logic        link_clk;

  assign link_load = beat_link_load | final_link_load;

  // Middle entries as each next cell is taken, then the first and last entries
  always_comb begin
    if (beat_link_load & closing_second) begin
      link_cell_next = cell_current;
      link_data_next = {TYPE_FIRST, 6'd0, frame_tid, alloc_cell, alloc_cell};
      link_tag_next  = frame_tag;
    end else if (beat_link_load) begin
      link_cell_next = cell_current;
      link_data_next = {22'd0, alloc_cell};
      link_tag_next  = frame_tag;
    end else if (final_head.single) begin
      link_cell_next = final_head.first;
      link_data_next = {TYPE_SINGLE, 4'd0, final_head.tid, final_head.length, 10'd0};
      link_tag_next  = final_head.tag;
    end else if (final_head.pair & ~final_first_sent) begin
      link_cell_next = final_head.first;
      link_data_next = {TYPE_FIRST, 6'd0, final_head.tid, final_head.last, final_head.second};
      link_tag_next  = final_head.tag;
    end else begin
      link_cell_next = final_head.last;
      link_data_next = {TYPE_LAST, 8'd0, final_head.length, 10'd0};
      link_tag_next  = final_head.tag;
    end
  end

  // Link write register
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else if (link_free) begin
      link_valid <= link_load;
    end
  end

  aare_clock_gate link_gate (
    .clk         (clk),
    .enable      (link_load | reset),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_cell <= link_cell_next;
    link_data <= link_data_next;
    link_tag  <= link_tag_next;
  end

  // ---- Enqueue, descriptor push or drop ------------------------------------

  logic fin_store_ready;

  // Done once the frame's last beat and link entries have left this unit
  assign fin_landed = ~TRANSMIT
                    | (~(|final_held) & ~(link_valid & (link_tag == fin_tag)) & ~(request_valid & (request_tag == fin_tag)));

  assign fin_store_ready = TRANSMIT ? enqueue_ready : descriptor_push_ready;
  assign fin_accept      = fin_valid & fin_landed & (fin_drop ? drop_ready : fin_store_ready);

  // Finished valid and events
  always_ff @(posedge clk) begin
    if (reset) begin
      fin_valid     <= 1'b0;
      frame_event   <= 1'b0;
      drop_event    <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (comp_done) begin
        fin_valid <= 1'b1;
      end else if (fin_accept) begin
        fin_valid <= 1'b0;
      end
      frame_event   <= fin_accept & ~fin_drop;
      drop_event    <= fin_accept & fin_drop;
      release_valid <= fin_accept & fin_drop & (fin_release != 8'd0);
    end
  end

  // Finished frame fields
  aare_clock_gate fin_gate (
    .clk         (clk),
    .enable      (comp_done | reset),
    .test_enable (scan_en),
    .gated_clk   (fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    fin_drop    <= comp_drop;
    fin_tag     <= comp_tag;
    fin_first   <= comp_first;
    fin_last    <= comp_last;
    fin_count   <= comp_count;
    fin_release <= comp_release;
    fin_station <= comp_station;
    fin_tid     <= comp_tid;
    fin_length  <= comp_length;
    fin_pn      <= comp_pn;
  end

  always_ff @(posedge clk) begin
    if (fin_accept) begin
      release_count <= fin_release;
    end
  end

  // Drop, enqueue or descriptor
  assign drop_valid = fin_valid & fin_landed & fin_drop;
  assign drop_head  = fin_first;
  assign drop_count = fin_count;

  if (TRANSMIT) begin : transmit_outputs
    assign enqueue_valid         = fin_valid & fin_landed & ~fin_drop;
    assign enqueue_station       = fin_station;
    assign enqueue_first         = fin_first;
    assign enqueue_last          = fin_last;
    assign descriptor_push_valid = 1'b0;
    assign descriptor_push_data  = '0;
  end else begin : receive_outputs
    assign enqueue_valid         = 1'b0;
    assign enqueue_station       = '0;
    assign enqueue_first         = '0;
    assign enqueue_last          = '0;
    assign descriptor_push_valid = fin_valid & fin_landed & ~fin_drop;
    assign descriptor_push_data  = {fin_pn, fin_tid, fin_station, fin_length, fin_first};
  end

endmodule
