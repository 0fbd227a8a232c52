// ============================================================================
// aare_agg_packer_tb.sv
// Packer against delayed link reads and stalled ports
// ============================================================================

`timescale 1ns / 1ps

module aare_agg_packer_tb;

  localparam int CELLS       = 1024;
  localparam int AMSDUS      = 400;
  localparam int CYCLE_LIMIT = 200000;
  localparam int STALL_LIMIT = 3000;

  // ---- Clock and run control -----------------------------------------------
  logic clk;
  logic reset;
  real  period_ns;
  real  high_ns;
  int   cycle = 0;
  int   errors = 0;
  int   seed;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  // Own generator, so that a seed gives the same traffic on every simulator
  int unsigned random_state;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rand_range(int low, int high);
    int unsigned span;

    span = high - low + 1;
    return low + int'(rand32() % span);
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // ---- Design --------------------------------------------------------------
  logic         descriptor_space;
  logic         descriptor_push;
  logic [9:0]   descriptor_head;
  logic [11:0]  descriptor_frames;
  logic [13:0]  descriptor_length;
  logic [47:0]  descriptor_pn;
  logic [7:0]   descriptor_station;
  logic [3:0]   descriptor_tid;
  logic         pack_request_valid;
  logic [9:0]   pack_request_cell;
  logic [1:0]   pack_request_beat;
  logic         pack_request_grant;
  logic         pack_read_valid;
  logic [127:0] pack_read_data;
  logic         pack_link_valid;
  logic [9:0]   pack_link_cell;
  logic         pack_link_ready;
  logic         pack_link_data_valid;
  logic [31:0]  pack_link_data;
  logic         pack_free_valid;
  logic [9:0]   pack_free_cell;
  logic         pack_free_ready;
  logic         sec_tx_valid;
  logic         sec_tx_ready;
  logic [127:0] sec_tx_data;
  logic         sec_tx_last;
  logic [7:0]   sec_tx_sta;
  logic [3:0]   sec_tx_tid;
  logic [13:0]  sec_tx_len;
  logic [47:0]  sec_tx_pn;

  aare_agg_packer dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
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

  // ---- Traffic profile -----------------------------------------------------
  // Each phase of the run sets how often the link reads, the buffer port,
  // the free queue and sec_tx hold the packer back. Phase 0 has no holds.
  typedef struct {
    int link_ready_pct;
    int link_extra_max;
    int grant_pct;
    int free_ready_pct;
    int sink_ready_pct;
  } profile_t;

  profile_t profile;
  int       phase;

  function automatic profile_t phase_profile(int index);
    profile_t value;
    case (index)
      0:       value = '{100, 0, 100, 100, 100};
      1:       value = '{60, 6, 100, 100, 100};
      2:       value = '{30, 20, 90, 100, 100};
      3:       value = '{50, 12, 70, 60, 80};
      default: value = '{15, 40, 100, 90, 60};
    endcase
    return value;
  endfunction

  // ---- Buffer and link memory ----------------------------------------------
  typedef enum logic [2:0] {
    CELL_FREE,
    CELL_WRITTEN,
    CELL_READING,
    CELL_LINKED,
    CELL_FREED
  } cell_state_t;

  logic [127:0] cell_beat   [CELLS][4];
  logic [31:0]  link_entry  [CELLS];
  cell_state_t  cell_state  [CELLS];
  int           beats_owed  [CELLS];
  int           beats_read  [CELLS];
  int           free_pool   [$];
  int           cells_taken = 0;
  int           cells_freed = 0;
  int           held_frees  = 0;

  // Expected A-MSDUs in descriptor order
  byte unsigned expect_bytes  [$][$];
  int           expect_length [$];
  logic [47:0]  expect_pn     [$];
  logic [7:0]   expect_station[$];
  logic [3:0]   expect_tid    [$];

  int pushed    = 0;
  int delivered = 0;

  function automatic int take_cell();
    int cell_id;

    cell_id = free_pool.pop_front();
    if (cell_state[cell_id] != CELL_FREE && cell_state[cell_id] != CELL_FREED) begin
      fail($sformatf("pool gave cell %0d in use", cell_id));
    end
    cell_state[cell_id] = CELL_WRITTEN;
    cells_taken++;
    return cell_id;
  endfunction

  function automatic int frame_length();
    int pick;

    pick = rand_range(0, 99);
    if (pick < 20) return rand_range(13, 64);
    if (pick < 35) return rand_range(65, 128);
    if (pick < 85) return rand_range(129, 448);
    return rand_range(449, 2316);
  endfunction

  // A-MSDU built as the cell writer and the walker would leave it: cells of
  // every frame with FIRST, MID and LAST entries or one SINGLE entry, and a
  // descriptor naming the head, the frame count and the length
  task automatic build_amsdu(output logic [9:0] head, output int frames, output int length, output logic [3:0] tid);
    byte unsigned stream [$];
    int           lengths [4];
    int           firsts [4];
    int           cells [4][$];

    frames = rand_range(1, 4);
    tid    = 4'(rand_range(0, 15));
    length = 0;

    // Cells first, so that each LAST or SINGLE entry can name the next frame
    for (int f = 0; f < frames; f++) begin
      lengths[f] = frame_length();
      for (int c = 0; c < (lengths[f] + 63) / 64; c++) cells[f].push_back(take_cell());
      firsts[f] = cells[f][0];
    end

    for (int f = 0; f < frames; f++) begin
      byte unsigned msdu [];
      int           count;
      int           next_frame;
      int           field;

      count = cells[f].size();
      msdu  = new[lengths[f]];
      foreach (msdu[i]) msdu[i] = 8'(rand32());

      // Beats of each cell, with garbage past the frame's end
      for (int c = 0; c < count; c++) begin
        for (int b = 0; b < 4; b++) begin
          logic [127:0] beat;

          for (int i = 0; i < 16; i++) begin
            int offset;

            offset = 64 * c + 16 * b + i;
            beat[8*i +: 8] = offset < lengths[f] ? msdu[offset] : 8'(rand32());
          end
          cell_beat[cells[f][c]][b] = beat;
        end
        beats_owed[cells[f][c]] = (c == count - 1) ? ((lengths[f] - 1) % 64) / 16 + 1 : 4;
        beats_read[cells[f][c]] = 0;
      end

      // Link entries; the last frame's next is a cell of no frame here
      next_frame = (f + 1 < frames) ? firsts[f + 1] : rand_range(0, CELLS - 1);
      if (count == 1) begin
        link_entry[cells[f][0]] = {2'd3, 4'd0, 4'(tid), 12'(lengths[f]), 10'(next_frame)};
      end else begin
        link_entry[cells[f][0]]         = {2'd1, 6'd0, 4'(tid), 10'(cells[f][count - 1]), 10'(cells[f][1])};
        link_entry[cells[f][count - 1]] = {2'd2, 8'd0, 12'(lengths[f]), 10'(next_frame)};
        for (int c = 1; c < count - 1; c++) link_entry[cells[f][c]] = {22'd0, 10'(cells[f][c + 1])};
      end

      // Subframe, padded except for the last
      field = lengths[f] - 12;
      for (int i = 0; i < 12; i++) stream.push_back(msdu[i]);
      stream.push_back(8'(field >> 8));
      stream.push_back(8'(field));
      for (int i = 12; i < lengths[f]; i++) stream.push_back(msdu[i]);
      if (f + 1 < frames) while (stream.size() % 4 != 0) stream.push_back(8'd0);
    end

    head   = 10'(firsts[0]);
    length = stream.size();
    expect_bytes.push_back(stream);
    expect_length.push_back(length);
  endtask

  // ---- Descriptors ---------------------------------------------------------
  always @(posedge clk) begin
    if (!reset && descriptor_push && !descriptor_space) fail("descriptor pushed without space");
  end

  initial begin
    descriptor_push    = 1'b0;
    descriptor_head    = '0;
    descriptor_frames  = '0;
    descriptor_length  = '0;
    descriptor_pn      = '0;
    descriptor_station = '0;
    descriptor_tid     = '0;
    @(negedge reset);
    while (pushed < AMSDUS) begin
      @(negedge clk);
      descriptor_push = 1'b0;
      phase           = pushed * 5 / AMSDUS;
      profile         = phase_profile(phase);
      if (descriptor_space && free_pool.size() >= 160 && chance(70)) begin
        logic [9:0]  head;
        int          frames;
        int          length;
        logic [3:0]  tid;
        logic [47:0] pn;
        logic [7:0]  station;

        build_amsdu(head, frames, length, tid);
        pn      = {16'(rand32()), rand32()};
        station = 8'(rand32());
        expect_pn.push_back(pn);
        expect_station.push_back(station);
        expect_tid.push_back(tid);
        descriptor_push    = 1'b1;
        descriptor_head    = head;
        descriptor_frames  = 12'(frames);
        descriptor_length  = 14'(length);
        descriptor_pn      = pn;
        descriptor_station = station;
        descriptor_tid     = tid;
        pushed++;
      end
    end
    @(negedge clk);
    descriptor_push = 1'b0;
  end

  // ---- Buffer port, link reads and frees ----------------------------------
  // A beat read granted in one cycle returns its data five edges later. Up
  // to two link reads are outstanding, as in the manager's two-entry read
  // queue, and they are answered in order, each at least two edges after it
  // was accepted.
  // A free overwrites the cell's link entry at once, as a manager without a
  // compare of its own would. Frees are judged first, against the state that
  // the packer saw before the edge.
  logic         grant_allowed;
  logic [4:0]   read_pipe_valid;
  logic [127:0] read_pipe_data [5];
  int           pending_cell [$];
  int           pending_due [$];
  int           link_reads = 0;

  assign pack_request_grant = pack_request_valid && grant_allowed;
  assign pack_read_valid    = read_pipe_valid[4];
  assign pack_read_data     = read_pipe_data[4];

  always @(posedge clk) begin
    if (reset) begin
      grant_allowed        <= 1'b0;
      read_pipe_valid      <= '0;
      pack_free_ready      <= 1'b0;
      pack_link_ready      <= 1'b0;
      pack_link_data_valid <= 1'b0;
      pending_cell.delete();
      pending_due.delete();
    end else begin
      // Frees
      if (pack_free_valid && pack_free_ready) begin
        int cell_id;

        cell_id = pack_free_cell;
        case (cell_state[cell_id])
          CELL_LINKED:  ;
          CELL_READING: fail($sformatf("free of cell %0d while its link read is outstanding", cell_id));
          CELL_WRITTEN: fail($sformatf("free of cell %0d before its link read", cell_id));
          default:      fail($sformatf("free of cell %0d, which is %s", cell_id, cell_state[cell_id].name()));
        endcase
        if (beats_read[cell_id] != beats_owed[cell_id]) begin
          fail($sformatf("free of cell %0d after %0d of its %0d beats", cell_id, beats_read[cell_id],
                         beats_owed[cell_id]));
        end
        cell_state[cell_id] = CELL_FREED;
        link_entry[cell_id] = {22'd0, 10'(rand32())};
        free_pool.push_back(cell_id);
        cells_freed++;
      end
      pack_free_ready <= chance(profile.free_ready_pct);

      // Beat reads
      read_pipe_valid <= {read_pipe_valid[3:0], pack_request_grant};
      for (int s = 4; s > 0; s--) read_pipe_data[s] <= read_pipe_data[s - 1];
      read_pipe_data[0] <= pack_request_grant ? cell_beat[pack_request_cell][pack_request_beat] : 'x;
      if (pack_request_grant) begin
        int cell_id;

        cell_id = pack_request_cell;
        if (!(cell_state[cell_id] inside {CELL_WRITTEN, CELL_READING, CELL_LINKED})) begin
          fail($sformatf("beat read of cell %0d, which is %s", cell_id, cell_state[cell_id].name()));
        end
        if (int'(pack_request_beat) != beats_read[cell_id] || beats_read[cell_id] >= beats_owed[cell_id]) begin
          fail($sformatf("beat %0d of cell %0d read after %0d of its %0d beats", pack_request_beat, cell_id,
                         beats_read[cell_id], beats_owed[cell_id]));
        end
        beats_read[cell_id]++;

        // The packer must hold this cell's free until its link read returns
        if (beats_read[cell_id] == beats_owed[cell_id] && cell_state[cell_id] != CELL_LINKED) held_frees++;
      end
      grant_allowed <= chance(profile.grant_pct);

      // Link reads
      pack_link_data_valid <= 1'b0;
      if (pending_cell.size() != 0 && cycle >= pending_due[0]) begin
        pack_link_data_valid        <= 1'b1;
        pack_link_data              <= link_entry[pending_cell[0]];
        cell_state[pending_cell[0]] = CELL_LINKED;
        void'(pending_cell.pop_front());
        void'(pending_due.pop_front());
      end
      if (pack_link_valid && pack_link_ready) begin
        if (pending_cell.size() == 2) fail("third link read while two are outstanding");
        if (cell_state[pack_link_cell] != CELL_WRITTEN) begin
          fail($sformatf("link read of cell %0d, which is %s", pack_link_cell, cell_state[pack_link_cell].name()));
        end
        cell_state[pack_link_cell] = CELL_READING;
        pending_cell.push_back(pack_link_cell);
        pending_due.push_back(cycle + 2 + rand_range(0, profile.link_extra_max));
        link_reads++;
      end
      pack_link_ready <= chance(profile.link_ready_pct);
    end
  end

  // ---- sec_tx --------------------------------------------------------------
  int amsdu_beat = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (reset) begin
      sec_tx_ready <= 1'b0;
    end else begin
      idle_cycles <= idle_cycles + 1;
      if (sec_tx_valid && sec_tx_ready) begin
        idle_cycles <= 0;
        if (expect_length.size() == 0) begin
          fail("sec_tx beat with no A-MSDU expected");
        end else begin
          int length;
          int beats;

          length = expect_length[0];
          beats  = (length + 15) / 16;
          if (sec_tx_len != 14'(length) || sec_tx_pn != expect_pn[0] || sec_tx_sta != expect_station[0]
              || sec_tx_tid != expect_tid[0]) begin
            fail($sformatf("A-MSDU %0d sideband len %0d pn %0h sta %0d tid %0d, expected %0d %0h %0d %0d",
                           delivered, sec_tx_len, sec_tx_pn, sec_tx_sta, sec_tx_tid, length, expect_pn[0],
                           expect_station[0], expect_tid[0]));
          end
          for (int i = 0; i < 16; i++) begin
            int          offset;
            logic [7:0]  wanted;

            offset = 16 * amsdu_beat + i;
            wanted = offset < length ? expect_bytes[0][offset] : 8'd0;
            if (sec_tx_data[8*i +: 8] !== wanted) begin
              fail($sformatf("A-MSDU %0d byte %0d is %02h, expected %02h", delivered, offset,
                             sec_tx_data[8*i +: 8], wanted));
              break;
            end
          end
          if (sec_tx_last != (amsdu_beat == beats - 1)) begin
            fail($sformatf("A-MSDU %0d last flag %0b on beat %0d of %0d", delivered, sec_tx_last, amsdu_beat, beats));
          end
          amsdu_beat++;
          if (sec_tx_last) begin
            void'(expect_bytes.pop_front());
            void'(expect_length.pop_front());
            void'(expect_pn.pop_front());
            void'(expect_station.pop_front());
            void'(expect_tid.pop_front());
            amsdu_beat = 0;
            delivered++;
          end
        end
      end
      sec_tx_ready <= chance(profile.sink_ready_pct);
    end
  end

  // ---- Run -----------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog: %0d cycles, %0d of %0d A-MSDUs delivered", cycle, delivered, AMSDUS);
      $finish;
    end
    if (idle_cycles > STALL_LIMIT) begin
      $display("BENCH FAIL watchdog: no sec_tx beat for %0d cycles, %0d of %0d A-MSDUs delivered",
               idle_cycles, delivered, AMSDUS);
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    profile      = phase_profile(0);
    phase        = 0;
    for (int c = 0; c < CELLS; c++) begin
      cell_state[c] = CELL_FREE;
      free_pool.push_back(c);
    end

    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    wait (delivered == AMSDUS);
    repeat (200) @(negedge clk);

    if (cells_freed != cells_taken) fail($sformatf("%0d cells freed of %0d taken", cells_freed, cells_taken));
    if (link_reads != cells_taken) fail($sformatf("%0d link reads for %0d cells", link_reads, cells_taken));
    if (held_frees == 0) fail("no cell's last beat was read before its link entry, so the free hold was not reached");
    $display("A-MSDUs %0d, cells %0d, link reads %0d, frees that had to wait for their link read %0d",
             delivered, cells_taken, link_reads, held_frees);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule
