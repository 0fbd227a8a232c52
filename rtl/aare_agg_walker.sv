// ============================================================================
// aare_agg_walker.sv
// A-MSDU sizing walk over a station queue
// ============================================================================

module aare_agg_walker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_done,

  // Station pick
  input  logic        pick_valid,
  input  logic [7:0]  pick_station,
  output logic        pick_take,

  // Queue open and close
  output logic        open_valid,
  output logic [7:0]  open_station,
  input  logic        open_ready,
  input  logic        open_done,
  input  logic [9:0]  open_head,
  input  logic [11:0] open_count,
  output logic        close_valid,
  output logic [11:0] close_taken,
  output logic [9:0]  close_head,
  output logic        close_through_tail,
  input  logic        close_ready,

  // Link reads
  output logic        walk_link_valid,
  output logic [9:0]  walk_link_cell,
  input  logic        walk_link_ready,
  input  logic        walk_link_data_valid,
  input  logic [31:0] walk_link_data,

  // PN read-modify-write
  output logic        pn_request_valid,
  output logic [7:0]  pn_request_station,
  input  logic        pn_request_ready,
  input  logic        pn_response_valid,
  input  logic [47:0] pn_response_pn,
  input  logic [1:0]  pn_response_code,
  input  logic        pn_response_exhausted,

  // Descriptor to the packer
  input  logic        descriptor_space,
  output logic        descriptor_push,
  output logic [9:0]  descriptor_head,
  output logic [11:0] descriptor_frames,
  output logic [13:0] descriptor_length,
  output logic [47:0] descriptor_pn,
  output logic [7:0]  descriptor_station,
  output logic [3:0]  descriptor_tid
);

  localparam logic [1:0] ENTRY_FIRST  = 2'd1;
  localparam logic [1:0] ENTRY_SINGLE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    CLOSE
  } walk_state_t;

  typedef enum logic [1:0] {
    AHEAD_IDLE,
    AHEAD_OPEN,
    AHEAD_WAIT,
    AHEAD_READY
  } ahead_state_t;

  walk_state_t  state;
  ahead_state_t ahead_state;

  // ---- Open ahead registers ------------------------------------------------
  logic [7:0]  ahead_station;
  logic [9:0]  ahead_head;
  logic [11:0] ahead_count;

  // ---- Walk registers ------------------------------------------------------
  logic [7:0]  station;
  logic [9:0]  head;
  logic [11:0] count;
  logic [11:0] frame_index;
  logic        frame_tail;
  logic        read_last;          // next live response is a LAST entry
  logic [9:0]  frame_cell;
  logic [3:0]  frame_tid;
  logic        walk_done;

  logic        candidate_valid;
  logic [11:0] candidate_length;
  logic [3:0]  candidate_tid;
  logic [9:0]  candidate_cell;
  logic        candidate_tail;

  logic [11:0] taken;
  logic [13:0] padded_sum;
  logic [13:0] amsdu_length;
  logic [3:0]  first_tid;

  logic        pn_have;
  logic [47:0] pn;
  logic [1:0]  length_code;

  logic        pending_valid;
  logic        pending_needs_pn;
  logic [9:0]  pending_cell;
  logic [1:0]  in_flight;
  logic [1:0]  discard;

  // ---- Link responses and pointer chase ------------------------------------
  // The next read leaves in the cycle of the response, so that the link
  // pointer chase costs one manager round trip per entry.
  logic [1:0]  entry_type;
  logic        response_live;
  logic        frame_complete;
  logic        chase_last;
  logic        chase_head;
  logic        chase_defer;
  logic [9:0]  chase_cell;
  logic [11:0] response_length;
  logic [3:0]  response_tid;
  logic        pending_issue;
  logic        link_issued;

  assign entry_type      = walk_link_data[31:30];
  assign response_live   = walk_link_data_valid && (discard == 2'd0) && (state == WALK) && !walk_done;
  assign frame_complete  = response_live && (read_last || (entry_type == ENTRY_SINGLE));
  assign chase_last      = response_live && !read_last && (entry_type == ENTRY_FIRST);
  assign chase_head      = frame_complete && !frame_tail;
  assign chase_defer     = chase_head && !pn_have && !pn_response_valid && (frame_index != 12'd0);
  assign chase_cell      = chase_last ? walk_link_data[19:10] : walk_link_data[9:0];
  assign response_length = walk_link_data[21:10];
  assign response_tid    = read_last ? frame_tid : walk_link_data[25:22];

  assign pending_issue   = pending_valid && (!pending_needs_pn || pn_have);
  assign walk_link_valid = pending_issue || chase_last || (chase_head && !chase_defer);
  assign walk_link_cell  = pending_valid ? pending_cell : chase_cell;
  assign link_issued     = walk_link_valid && walk_link_ready;

  // ---- Frame check ---------------------------------------------------------
  logic [13:0] maximum_length;
  logic [11:0] frame_bytes;
  logic [11:0] frame_padded;
  logic [14:0] trial_length;
  logic        frame_fits;
  logic        check_now;
  logic        take_frame;
  logic        reject_frame;
  logic        exhausted_now;
  logic        response_first;
  logic [3:0]  entry_tid;
  logic [3:0]  walk_tid;
  logic        tid_change;
  logic        stop_walk;

  always_comb begin
    case (length_code)
      2'd1:    maximum_length = 14'd7935;
      2'd2:    maximum_length = 14'd11454;
      default: maximum_length = 14'd3839;
    endcase
  end

  assign frame_bytes   = candidate_length + 12'd2;
  assign frame_padded  = (frame_bytes + 12'd3) & ~12'd3;
  assign trial_length  = {1'b0, padded_sum} + {3'b0, frame_bytes};
  assign frame_fits    = (taken == 12'd0)
                      || ((candidate_tid == first_tid) && (trial_length <= {1'b0, maximum_length}));
  assign exhausted_now = (state == WALK) && pn_response_valid && pn_response_exhausted;
  assign check_now     = (state == WALK) && candidate_valid && !walk_done && !exhausted_now
                      && ((taken == 12'd0) || pn_have);
  assign take_frame    = check_now && frame_fits;
  assign reject_frame  = check_now && !frame_fits;

  // TID change at the entry
  // A later frame whose SINGLE or FIRST entry carries another TID ends the
  // walk in the cycle of its response, a cycle ahead of its check, once the
  // frame before it is taken.
  assign response_first = response_live && !read_last && (frame_index != 12'd0)
                       && ((entry_type == ENTRY_SINGLE) || (entry_type == ENTRY_FIRST));
  assign entry_tid      = (entry_type == ENTRY_SINGLE) ? walk_link_data[25:22] : walk_link_data[23:20];
  assign walk_tid       = (taken == 12'd0) ? candidate_tid : first_tid;
  assign tid_change     = response_first && (entry_tid != walk_tid) && !exhausted_now
                       && (!candidate_valid || (take_frame && !candidate_tail));
  assign stop_walk      = exhausted_now || reject_frame || (take_frame && candidate_tail) || tid_change;

  // ---- Control -------------------------------------------------------------
  logic [1:0] in_flight_next;

  logic open_result;
  logic walk_held;
  logic walk_free;
  logic walk_start;
  logic [9:0]  start_head;
  logic [11:0] start_count;
  logic walk_end;
  logic close_now;
  logic candidate_hold;

  assign in_flight_next = in_flight + {1'b0, link_issued} - {1'b0, walk_link_data_valid};
  assign open_result    = open_done && (ahead_state == AHEAD_WAIT);

  // The open ahead skips the station that the walk holds open until the
  // close, because a second open of one queue would miss the frames
  // enqueued to the first. The pick is taken in the cycle of the close, and
  // its open follows the close.
  assign walk_held      = (state != IDLE) && (pick_station == station) && !((state == CLOSE) && close_ready);
  assign pick_take      = (ahead_state == AHEAD_IDLE) && init_done && pick_valid && !walk_held;

  // Walk start
  assign walk_free      = (state == IDLE) || ((state == CLOSE) && close_ready);
  assign walk_start     = walk_free && ((ahead_state == AHEAD_READY) || open_result);
  assign start_head     = (ahead_state == AHEAD_READY) ? ahead_head : open_head;
  assign start_count    = (ahead_state == AHEAD_READY) ? ahead_count : open_count;

  // The close pushes the descriptor, so it is raised only with room for it
  assign walk_end       = (stop_walk || walk_done) && (pn_have || pn_response_valid);
  assign close_now      = walk_end && !exhausted_now && descriptor_space;

  // A second frame waits for the length code. The third frame's link read
  // is deferred until then, so no response can replace a held candidate.
  assign candidate_hold = candidate_valid && !check_now && !walk_done && !stop_walk;

  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= IDLE;
      ahead_state      <= AHEAD_IDLE;
      open_valid       <= 1'b0;
      close_valid      <= 1'b0;
      pn_request_valid <= 1'b0;
      pending_valid    <= 1'b0;
      candidate_valid  <= 1'b0;
      in_flight        <= 2'd0;
      discard          <= 2'd0;
      pn_have          <= 1'b0;
      walk_done        <= 1'b0;
    end
    else begin
      in_flight <= in_flight_next;

      // Stale walk responses
      if (stop_walk)
        discard <= in_flight_next;
      else if (walk_link_data_valid && (discard != 2'd0))
        discard <= discard - 2'd1;

      // Unissued link read
      if (stop_walk)
        pending_valid <= 1'b0;
      else if (walk_start && start_count != 12'd0) begin
        pending_valid    <= 1'b1;
        pending_needs_pn <= 1'b0;
      end
      else if (pending_valid && link_issued)
        pending_valid <= 1'b0;
      else if ((chase_last || chase_head) && !link_issued) begin
        pending_valid    <= 1'b1;
        pending_needs_pn <= chase_defer;
      end

      if (pn_request_valid && pn_request_ready)
        pn_request_valid <= 1'b0;

      candidate_valid <= (frame_complete && !stop_walk) || candidate_hold;

      // Open ahead
      case (ahead_state)
        AHEAD_IDLE: begin
          if (pick_take) begin
            ahead_state <= AHEAD_OPEN;
            open_valid  <= 1'b1;
          end
        end

        AHEAD_OPEN: begin
          if (open_ready) begin
            ahead_state <= AHEAD_WAIT;
            open_valid  <= 1'b0;
          end
        end

        AHEAD_WAIT: begin
          if (open_result && !walk_free)
            ahead_state <= AHEAD_READY;
          else if (open_result)
            ahead_state <= AHEAD_IDLE;
        end

        default: begin
          if (walk_start)
            ahead_state <= AHEAD_IDLE;
        end
      endcase

      // Walk
      if (walk_start) begin
        pn_have   <= 1'b0;
        walk_done <= 1'b0;
        if (start_count == 12'd0) begin
          state       <= CLOSE;
          close_valid <= 1'b1;
        end
        else begin
          state            <= WALK;
          close_valid      <= 1'b0;
          pn_request_valid <= 1'b1;
        end
      end
      else begin
        case (state)
          WALK: begin
            if (pn_response_valid)
              pn_have <= 1'b1;
            if (exhausted_now || close_now) begin
              state       <= CLOSE;
              close_valid <= 1'b1;
            end
            else if (stop_walk)
              walk_done <= 1'b1;
          end

          CLOSE: begin
            if (close_ready) begin
              close_valid <= 1'b0;
              state       <= IDLE;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // ---- Walk data registers -------------------------------------------------
  logic walk_load;
  logic walk_clk;

  assign walk_load = pick_take || open_result || walk_start || response_live || check_now || pn_response_valid;

  aare_clock_gate walk_gate (
    .clk         (clk),
    .enable      (walk_load || reset),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (pick_take)
      ahead_station <= pick_station;

    if (open_result) begin
      ahead_head  <= open_head;
      ahead_count <= open_count;
    end

    if (walk_start) begin
      station      <= ahead_station;
      head         <= start_head;
      count        <= start_count;
      frame_index  <= 12'd0;
      frame_tail   <= (start_count == 12'd1);
      read_last    <= 1'b0;
      frame_cell   <= start_head;
      pending_cell <= start_head;
      taken        <= 12'd0;
      padded_sum   <= 14'd0;
      amsdu_length <= 14'd0;
      close_taken  <= 12'd0;
      close_head   <= start_head;
      close_through_tail <= 1'b0;
    end
    else begin
      if ((chase_last || chase_head) && !link_issued)
        pending_cell <= chase_cell;

      if (chase_last) begin
        read_last <= 1'b1;
        frame_tid <= walk_link_data[23:20];
      end

      if (frame_complete) begin
        read_last        <= 1'b0;
        candidate_length <= response_length;
        candidate_tid    <= response_tid;
        candidate_cell   <= frame_cell;
        candidate_tail   <= frame_tail;
        frame_cell       <= walk_link_data[9:0];
        frame_index      <= frame_index + 12'd1;
        frame_tail       <= (frame_index + 12'd2 == count);
      end

      if (take_frame) begin
        taken        <= taken + 12'd1;
        amsdu_length <= trial_length[13:0];
        padded_sum   <= padded_sum + {2'b0, frame_padded};
        if (taken == 12'd0)
          first_tid <= candidate_tid;
      end

      if (exhausted_now) begin
        close_taken        <= 12'd0;
        close_head         <= head;
        close_through_tail <= 1'b0;
      end
      else if (take_frame && candidate_tail) begin
        close_taken        <= taken + 12'd1;
        close_head         <= 10'd0;
        close_through_tail <= 1'b1;
      end
      else if (reject_frame) begin
        close_taken        <= taken;
        close_head         <= candidate_cell;
        close_through_tail <= 1'b0;
      end
      else if (tid_change) begin
        close_taken        <= taken + 12'(take_frame);
        close_head         <= frame_cell;
        close_through_tail <= 1'b0;
      end
    end

    if (pn_response_valid) begin
      pn          <= pn_response_pn;
      length_code <= pn_response_code;
    end
  end

  // ---- Outputs -------------------------------------------------------------
  assign open_station       = ahead_station;
  assign pn_request_station = station;

  assign descriptor_push    = (state == CLOSE) && close_ready && (close_taken != 12'd0);
  assign descriptor_head    = head;
  assign descriptor_frames  = close_taken;
  assign descriptor_length  = amsdu_length;
  assign descriptor_pn      = pn;
  assign descriptor_station = station;
  assign descriptor_tid     = first_tid;

endmodule
