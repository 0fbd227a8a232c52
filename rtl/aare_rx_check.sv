// ============================================================================
// aare_rx_check.sv
// Receive replay check and subframe length walk
// ============================================================================

module aare_rx_check (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,
  input  logic         sec_rx_valid,
  output logic         sec_rx_ready,
  input  logic [127:0] sec_rx_data,
  input  logic         sec_rx_last,
  input  logic [7:0]   sec_rx_sta,
  input  logic [3:0]   sec_rx_tid,
  input  logic [13:0]  sec_rx_len,
  input  logic [47:0]  sec_rx_pn,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [7:0]   out_station,
  output logic [3:0]   out_tid,
  output logic [13:0]  out_length,
  output logic [47:0]  out_pn,
  output logic         out_drop,
  input  logic         station_request_valid,
  input  logic         station_request_write,
  input  logic [7:0]   station_request_index,
  input  logic [2:0]   station_request_fields,
  input  logic [63:0]  station_request_data,
  output logic         station_request_ready,
  output logic         station_response_valid,
  output logic [63:0]  station_response_data,
  output logic         replay_event,
  output logic         malformed_event
);

  localparam int          BEAT_BITS     = 203;
  localparam logic [13:0] MIN_LENGTH    = 14'd14;
  localparam logic [13:0] MAX_LENGTH    = 14'd11454;
  localparam logic [15:0] MAX_SUBFRAME  = 16'd2304;

  // MPDUs between first beat and verdict, one for each beat place
  localparam int          WAITING_MPDUS = 4;

  localparam logic [1:0]  TABLE_IDLE    = 2'd0;
  localparam logic [1:0]  TABLE_READ    = 2'd1;
  localparam logic [1:0]  TABLE_DATA    = 2'd2;
  localparam logic [1:0]  TABLE_DECIDE  = 2'd3;

  // ---- Input skid buffer ---------------------------------------------------

  logic [BEAT_BITS-1:0] skid_entry [2];
  logic                 skid_write_pointer;
  logic                 skid_read_pointer;
  logic [1:0]           skid_count;
  logic [1:0]           skid_count_next;
  logic                 skid_push;
  logic                 skid_pop;

  assign skid_push       = sec_rx_valid & sec_rx_ready;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // Skid entries
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic                 skid_clk;
    logic [BEAT_BITS-1:0] entry;

    aare_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((skid_push & (skid_write_pointer == 1'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry <= {sec_rx_pn, sec_rx_len, sec_rx_tid, sec_rx_sta, sec_rx_last, sec_rx_data};
    end

    assign skid_entry[i] = entry;
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      skid_count         <= 2'd0;
      sec_rx_ready       <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      skid_count   <= skid_count_next;
      sec_rx_ready <= init_done & (skid_count_next != 2'd2);
    end
  end

  // ---- Lookup queue --------------------------------------------------------
  // Station and PN are queued at the first beat on the port, so that the
  // table access never waits for a stall behind the skid buffer. An MPDU
  // keeps its entry or verdict until its last checked beat leaves the check
  // stage and holds a beat place meanwhile, so neither queue of four fills.
  // Out-of-range MPDUs are queued too, which keeps the length compare off
  // the push, and leave without a table access.

  logic [56:0] lookup_entry [WAITING_MPDUS];
  logic [2:0]  lookup_write_pointer;
  logic [2:0]  lookup_read_pointer;
  logic [2:0]  lookup_count;
  logic        lookup_empty;
  logic        port_in_mpdu;
  logic        lookup_push;
  logic        lookup_pop;
  logic        lookup_grant;
  logic        lookup_in_range;
  logic [7:0]  lookup_station;
  logic [47:0] lookup_pn;

  // The push only enables the write pointer, and the fill level comes from
  // the pointers, to keep the path from the port short.
  assign lookup_push  = skid_push & ~port_in_mpdu;
  assign lookup_count = lookup_write_pointer - lookup_read_pointer;
  assign lookup_empty = lookup_write_pointer == lookup_read_pointer;

  // Lookup entries
  for (genvar i = 0; i < WAITING_MPDUS; i++) begin : g_lookup
    logic        lookup_clk;
    logic [56:0] entry;

    aare_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      ((lookup_push & (lookup_write_pointer[1:0] == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      entry <= {(sec_rx_len >= MIN_LENGTH) & (sec_rx_len <= MAX_LENGTH), sec_rx_sta, sec_rx_pn};
    end

    assign lookup_entry[i] = entry;
  end

  assign {lookup_in_range, lookup_station, lookup_pn} = lookup_entry[lookup_read_pointer[1:0]];

  // Lookup pointers and MPDU boundary at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      port_in_mpdu         <= 1'b0;
      lookup_write_pointer <= 3'd0;
      lookup_read_pointer  <= 3'd0;
    end else begin
      if (skid_push) begin
        port_in_mpdu <= ~sec_rx_last;
      end
      if (lookup_push) begin
        lookup_write_pointer <= lookup_write_pointer + 3'd1;
      end
      if (lookup_pop) begin
        lookup_read_pointer <= lookup_read_pointer + 3'd1;
      end
    end
  end

  // ---- Skid head fields ----------------------------------------------------

  logic [BEAT_BITS-1:0] head;
  logic [127:0]         head_data;
  logic                 head_last;
  logic [7:0]           head_station;
  logic [3:0]           head_tid;
  logic [13:0]          head_length;
  logic [47:0]          head_pn;
  logic [13:0]          head_length_less_one;

  assign head = skid_entry[skid_read_pointer];
  assign {head_pn, head_length, head_tid, head_station, head_last, head_data} = head;
  assign head_length_less_one = head_length - 14'd1;

  // ---- Parse stage ---------------------------------------------------------
  // Holds one beat and finds the next subframe's Length field

  logic         parse_valid;
  logic [127:0] parse_data;
  logic         parse_last;
  logic [7:0]   parse_station;
  logic [3:0]   parse_tid;
  logic [13:0]  parse_length;
  logic [47:0]  parse_pn;
  logic         parse_first;
  logic         parse_in_range;
  logic [9:0]   parse_last_index;

  logic         in_mpdu;
  logic         discarding;
  logic [13:0]  field_position;
  logic [9:0]   beat_index;

  logic         parse_load;
  logic         parse_consume;
  logic         parse_forward;
  logic         parse_token;
  logic         parse_expected_last;
  logic         parse_end;
  logic         parse_count_error;
  logic         parse_to_check;
  logic         field_match;
  logic [15:0]  subframe_length;
  logic [11:0]  next_field_word;
  logic         check_free;

  assign parse_forward       = parse_in_range & ~discarding;
  assign parse_token         = parse_first & ~parse_in_range;
  assign parse_expected_last = beat_index == parse_last_index;
  assign parse_end           = parse_last | parse_expected_last;
  assign parse_count_error   = parse_last ^ parse_expected_last;
  assign parse_to_check      = parse_forward | parse_token;
  assign field_match         = parse_forward & (field_position[13:4] == beat_index);

  // Length field, high byte first
  always_comb begin
    case (field_position[3:2])
      2'd0:    subframe_length = {parse_data[7:0],    parse_data[15:8]};
      2'd1:    subframe_length = {parse_data[39:32],  parse_data[47:40]};
      2'd2:    subframe_length = {parse_data[71:64],  parse_data[79:72]};
      default: subframe_length = {parse_data[103:96], parse_data[111:104]};
    endcase
  end

  // Next Length field in words (position + 12 + pad4(Length + 2))
  assign next_field_word = field_position[13:2] + {2'b00, subframe_length[11:2]} + 12'd4
                         + {11'd0, &subframe_length[1:0]};

  // Parse handshake
  assign parse_consume = parse_valid & (~parse_to_check | check_free);
  assign parse_load    = (skid_count != 2'd0) & (~parse_valid | parse_consume);
  assign skid_pop      = parse_load;

  // Parse registers
  logic parse_clk;

  aare_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (parse_load | reset),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    parse_data       <= head_data;
    parse_last       <= head_last;
    parse_station    <= head_station;
    parse_tid        <= head_tid;
    parse_length     <= head_length;
    parse_pn         <= head_pn;
    parse_first      <= ~in_mpdu;
    parse_in_range   <= (head_length >= MIN_LENGTH) & (head_length <= MAX_LENGTH);
    parse_last_index <= head_length_less_one[13:4];
  end

  // Parse control
  always_ff @(posedge clk) begin
    if (reset) begin
      parse_valid    <= 1'b0;
      in_mpdu        <= 1'b0;
      discarding     <= 1'b0;
      field_position <= 14'd12;
      beat_index     <= 10'd0;
    end else begin
      if (parse_load) begin
        parse_valid <= 1'b1;
        in_mpdu     <= ~head_last;
      end else if (parse_consume) begin
        parse_valid <= 1'b0;
      end

      // Walk position for the next beat
      if (parse_load & ~in_mpdu) begin
        field_position <= 14'd12;
        beat_index     <= 10'd0;
      end else if (parse_consume) begin
        if (field_match) begin
          field_position <= {next_field_word, 2'b00};
        end
        beat_index <= beat_index + 10'd1;
      end

      // Beats after a missing last are consumed up to the real last
      if (parse_consume) begin
        if (parse_last) begin
          discarding <= 1'b0;
        end else if (parse_forward & parse_expected_last) begin
          discarding <= 1'b1;
        end
      end
    end
  end

  // ---- Check stage ---------------------------------------------------------

  // Check registers
  logic         check_valid;
  logic [127:0] check_data;
  logic         check_end;
  logic [7:0]   check_station;
  logic [3:0]   check_tid;
  logic [13:0]  check_length;
  logic [47:0]  check_pn;
  logic         check_forward;
  logic         check_first;
  logic         check_count_error;
  logic         check_match;
  logic [15:0]  check_subframe_length;
  logic [13:0]  check_field_position;
  logic [13:0]  check_next_position;

  logic         walk_done;
  logic         malformed;

  logic         check_load;
  logic         check_leave;
  logic         check_needs_verdict;
  logic         out_free;
  logic         verdict_available;
  logic         verdict_replay;

  logic         walk_done_before;
  logic         malformed_before;
  logic         length_too_big;
  logic [16:0]  subframe_end;
  logic         overrun;
  logic         walk_finish;
  logic         too_short;
  logic         field_error;
  logic         walk_done_now;
  logic         malformed_now;

  // Check handshake
  assign check_load          = parse_consume & parse_to_check;
  assign check_needs_verdict = check_forward & check_end;
  assign out_free            = ~out_valid | out_ready;
  assign check_leave         = check_valid
                             & (~check_forward | out_free)
                             & (~check_needs_verdict | verdict_available);
  assign check_free          = ~check_valid | check_leave;

  logic check_clk;

  aare_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_load | reset),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_data            <= parse_data;
    check_end             <= parse_end;
    check_station         <= parse_station;
    check_tid             <= parse_tid;
    check_length          <= parse_length;
    check_pn              <= parse_pn;
    check_forward         <= parse_forward;
    check_first           <= parse_first;
    check_count_error     <= parse_count_error;
    check_match           <= field_match;
    check_subframe_length <= subframe_length;
    check_field_position  <= field_position;
    check_next_position   <= {next_field_word, 2'b00};
  end

  // Subframe checks at Length field positions (h + 12)
  assign walk_done_before = ~check_first & walk_done;
  assign malformed_before = ~check_first & malformed;
  assign length_too_big   = check_subframe_length > MAX_SUBFRAME;
  assign subframe_end     = {3'd0, check_field_position} + {1'b0, check_subframe_length} + 17'd2;
  assign overrun          = subframe_end > {3'd0, check_length};
  assign walk_finish      = {1'b0, check_next_position} >= ({1'b0, check_length} + 15'd12);
  assign too_short        = ~walk_finish & (({1'b0, check_next_position} + 15'd2) > {1'b0, check_length});
  assign field_error      = check_match & ~walk_done_before & (length_too_big | overrun | too_short);
  assign walk_done_now    = walk_done_before | (check_match & walk_finish);
  assign malformed_now    = malformed_before | field_error | (check_end & (check_count_error | ~walk_done_now));

  // Check control
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      walk_done   <= 1'b0;
      malformed   <= 1'b0;
    end else begin
      if (check_load) begin
        check_valid <= 1'b1;
      end else if (check_leave) begin
        check_valid <= 1'b0;
      end
      if (check_leave & check_forward) begin
        walk_done <= walk_done_now;
        malformed <= malformed_now;
      end
    end
  end

  // ---- Output to the cell writer -------------------------------------------

  logic out_load;
  logic out_clk;

  assign out_load = check_leave & check_forward;

  aare_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data    <= check_data;
    out_last    <= check_end;
    out_station <= check_station;
    out_tid     <= check_tid;
    out_length  <= check_length;
    out_pn      <= check_pn;
    out_drop    <= check_end & (verdict_replay | malformed_now);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid       <= 1'b0;
      replay_event    <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      // An out-of-range MPDU has only its first beat in this stage
      replay_event    <= check_leave & check_needs_verdict & verdict_replay;
      malformed_event <= check_leave & (check_forward ? (check_end & ~verdict_replay & malformed_now) : 1'b1);
    end
  end

  // ---- Replay verdicts -----------------------------------------------------

  logic [WAITING_MPDUS-1:0] verdict_replay_bits;
  logic [1:0]               verdict_read_pointer;
  logic [1:0]               verdict_write_pointer;
  logic [2:0]               verdict_count;
  logic                     verdict_push;
  logic                     verdict_pop;
  logic                     verdict_push_replay;

  assign verdict_available = verdict_count != 3'd0;
  assign verdict_replay    = verdict_replay_bits[verdict_read_pointer];
  assign verdict_pop       = check_leave & check_needs_verdict;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_replay_bits   <= '0;
      verdict_read_pointer  <= 2'd0;
      verdict_write_pointer <= 2'd0;
      verdict_count         <= 3'd0;
    end else begin
      if (verdict_push) begin
        verdict_replay_bits[verdict_write_pointer] <= verdict_push_replay;
        verdict_write_pointer                      <= verdict_write_pointer + 2'd1;
      end
      if (verdict_pop) begin
        verdict_read_pointer <= verdict_read_pointer + 2'd1;
      end
      verdict_count <= verdict_count + {2'd0, verdict_push} - {2'd0, verdict_pop};
    end
  end

  // ---- Station table arbiter -----------------------------------------------
  // Every access is a read-modify-write that holds the table from its read to
  // its write, so no other access falls between the two. Accesses are granted
  // in order of arrival, so a firmware request goes after the lookups queued
  // when it was raised and ahead of every later one. A rekey is therefore
  // never overwritten by an MPDU whose first beat came before it.

  // Table state
  logic [1:0]  table_phase;
  logic        table_owner_firmware;
  logic        firmware_waiting;
  logic [2:0]  firmware_ahead;
  logic [2:0]  lookups_before_firmware;
  logic        firmware_next;
  logic        firmware_write;
  logic [2:0]  firmware_fields;
  logic [63:0] pending_data;
  logic [63:0] table_entry;

  logic        table_select;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;

  logic        table_ready;
  logic        firmware_grant;
  logic        stored_seen;
  logic [47:0] stored_pn;
  logic        replay;
  logic [63:0] merged_entry;
  logic        decide;
  logic        decide_write;
  logic [63:0] decide_data;

  // Grants
  assign lookups_before_firmware = firmware_waiting ? firmware_ahead : lookup_count;
  assign firmware_next           = station_request_valid
                                 & (firmware_waiting ? (firmware_ahead == 3'd0) : lookup_empty);
  assign table_ready             = (table_phase == TABLE_IDLE) & init_done & ~sweep_active;
  assign lookup_pop              = ~lookup_empty & ~firmware_next & (table_ready | ~lookup_in_range);
  assign lookup_grant            = lookup_pop & lookup_in_range;
  assign firmware_grant          = table_ready & firmware_next;
  assign station_request_ready   = firmware_grant;

  // Replay decision
  assign stored_seen  = table_entry[48];
  assign stored_pn    = table_entry[47:0];
  assign replay       = stored_seen & (pending_data[47:0] <= stored_pn);
  assign merged_entry = {15'd0,
                         firmware_fields[1] ? pending_data[48]   : stored_seen,
                         firmware_fields[0] ? pending_data[47:0] : stored_pn};
  assign decide       = table_phase == TABLE_DECIDE;
  assign decide_write = table_owner_firmware ? firmware_write : ~replay;
  assign decide_data  = table_owner_firmware ? merged_entry : {15'd0, 1'b1, pending_data[47:0]};

  assign verdict_push        = decide & ~table_owner_firmware;
  assign verdict_push_replay = replay;

  // Table sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      table_phase          <= TABLE_IDLE;
      table_owner_firmware <= 1'b0;
      firmware_waiting     <= 1'b0;
      firmware_ahead       <= 3'd0;
      table_select         <= 1'b0;
      table_write          <= 1'b0;
      table_address        <= 8'd0;
    end else begin
      case (table_phase)
        TABLE_IDLE: begin
          if (lookup_grant | firmware_grant) begin
            table_phase <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          table_phase <= TABLE_DATA;
        end
        TABLE_DATA: begin
          table_phase <= TABLE_DECIDE;
        end
        default: begin
          table_phase <= TABLE_IDLE;
        end
      endcase

      if (lookup_grant) begin
        table_owner_firmware <= 1'b0;
      end else if (firmware_grant) begin
        table_owner_firmware <= 1'b1;
      end

      // Entries still ahead of a waiting firmware request
      firmware_waiting <= station_request_valid & ~firmware_grant;
      firmware_ahead   <= lookups_before_firmware - {2'd0, lookup_pop};

      // Macro inputs from flops
      if (sweep_active) begin
        table_select  <= 1'b1;
        table_write   <= 1'b1;
        table_address <= sweep_row;
      end else if (lookup_grant) begin
        table_select  <= 1'b1;
        table_write   <= 1'b0;
        table_address <= lookup_station;
      end else if (firmware_grant) begin
        table_select  <= 1'b1;
        table_write   <= 1'b0;
        table_address <= station_request_index;
      end else if (decide & decide_write) begin
        table_select  <= 1'b1;
        table_write   <= 1'b1;
      end else begin
        table_select  <= 1'b0;
        table_write   <= 1'b0;
      end
    end
  end

  // ---- Table data registers ------------------------------------------------

  logic request_clk;
  logic entry_clk;
  logic write_clk;
  logic response_clk;

  aare_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (lookup_grant | firmware_grant | reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  aare_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((table_phase == TABLE_DATA) | reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  aare_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sweep_active | decide | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  aare_clock_gate u_response_gate (
    .clk         (clk),
    .enable      ((decide & table_owner_firmware) | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Register loads
  always_ff @(posedge request_clk) begin
    pending_data    <= lookup_grant ? {16'd0, lookup_pn} : station_request_data;
    firmware_write  <= station_request_write;
    firmware_fields <= station_request_fields;
  end

  always_ff @(posedge entry_clk) begin
    table_entry <= table_read_data;
  end

  always_ff @(posedge write_clk) begin
    table_write_data <= sweep_active ? 64'd0 : decide_data;
  end

  always_ff @(posedge response_clk) begin
    station_response_data <= firmware_write ? merged_entry : table_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      station_response_valid <= 1'b0;
    end else begin
      station_response_valid <= decide & table_owner_firmware;
    end
  end

  // Receive station table
  aare_sram_256x64 u_station_table (
    .clk        (clk),
    .select     (table_select),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

endmodule
