// ============================================================================
// aare_amsdu_tb.sv
// Self-checking top-level testbench for aare_amsdu
// ============================================================================

`timescale 1ns / 1ps

// ---- Frame records ---------------------------------------------------------

// Driven host_tx MSDU
class aare_tb_msdu;
  int              id;
  int              station;
  int              tid;
  int              length;
  int              beats;
  int              last_beat;
  bit              good;
  byte unsigned    data[];
  longint unsigned side_pn;
  longint          not_before;
  longint          accepted;
  real             weight;
  int              counted_beats;
  int              counted_epoch;
  bit              settled;
endclass

// Driven sec_rx MPDU
class aare_tb_mpdu;
  int              id;
  int              station;
  int              tid;
  longint unsigned pn;
  int              length;
  int              beats;
  int              last_beat;
  int              kind;
  byte unsigned    data[];
  int              sub_offset[$];
  int              sub_length[$];
  longint          not_before;
  longint          accepted;
  real             weight;
endclass

// Expected host_rx frame
class aare_tb_rx_frame;
  aare_tb_mpdu     mpdu;
  int              offset;
  int              body;
endclass

// Captured frame for case comparison
class aare_tb_record;
  int              station;
  int              tid;
  int              length;
  longint unsigned pn;
  logic [127:0]    beats[$];
endclass

// Queued register access
class aare_tb_reg_request;
  bit              write;
  logic [11:0]     address;
  logic [31:0]     data;
  int              epoch;
  bit              in_reset;
  longint          not_before;
  int              issue_epoch;
  longint          start_cycle;
  int              timeout;
  logic [31:0]     result;
  bit              done;
  bit              aborted;
  longint          ack_cycle;
endclass

// Frame construction and random numbers sit in a class, because the
// simulator then compiles them once instead of inlining them at each call.
class aare_tb_util;
  localparam longint unsigned PN_ALL_ONES    = 64'h0000_FFFF_FFFF_FFFF;
  localparam int              MAX_MSDU       = 2316;
  localparam int              MAX_MPDU       = 11454;
  localparam int              MAX_BODY       = 2304;
  localparam int              KIND_GOOD      = 0;
  localparam int              KIND_MALFORMED = 1;
  localparam int              KIND_RANGE     = 2;

  static longint unsigned     state          = 1;
  static int                  next_id        = 0;

  // State from seed and name
  static function longint unsigned seed_state(int seed, string name);
    longint unsigned value;
    value = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < name.len(); i++) value = (value ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
    return (value == 0) ? 1 : value;
  endfunction

  // Swap in a stream's state
  static function void swap_state(ref longint unsigned other);
    longint unsigned held;
    held  = state;
    state = other;
    other = held;
  endfunction

  static function int unsigned rand32();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  static function int rand_range(int low, int high);
    int unsigned span;
    if (high <= low) return low;
    span = int'(high - low) + 1;
    return low + int'(rand32() % span);
  endfunction

  static function bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  static function longint unsigned rand48();
    longint unsigned value;
    value = {rand32(), rand32()};
    return value & PN_ALL_ONES;
  endfunction

  static function int pad4(int value);
    return (value + 3) & ~3;
  endfunction

  static function int beats_of(int length);
    return (length <= 0) ? 1 : (length + 15) / 16;
  endfunction

  static function real real_max(real a, real b);
    return (a > b) ? a : b;
  endfunction

  static function void fill_msdu(aare_tb_msdu m, int from);
    int unsigned word;
    for (int i = from; i < m.data.size(); i++) begin
      if (((i - from) & 3) == 0) word = rand32();
      m.data[i] = word[7:0];
      word = word >> 8;
    end
  endfunction

  static function void fill_mpdu(aare_tb_mpdu m, int from);
    int unsigned word;
    for (int i = from; i < m.data.size(); i++) begin
      if (((i - from) & 3) == 0) word = rand32();
      m.data[i] = word[7:0];
      word = word >> 8;
    end
  endfunction

  static function aare_tb_msdu make_msdu(int station, int tid, int length);
    aare_tb_msdu m;
    m            = new;
    m.id         = next_id++;
    m.station    = station;
    m.tid        = tid;
    m.length     = length;
    m.beats      = beats_of(length);
    m.last_beat  = m.beats - 1;
    m.good       = (length >= 13) && (length <= MAX_MSDU);
    m.data       = new[m.beats * 16];
    fill_msdu(m, 0);
    m.side_pn    = rand48();
    m.not_before = 0;
    m.accepted   = -1;
    if (m.good)
      m.weight = real_max(real'(m.beats), real'(length + 2) / 16.0);
    else
      m.weight = real'(m.beats);
    return m;
  endfunction

  // Beat count error
  static function void msdu_set_last(aare_tb_msdu m, int last_beat);
    int old_size;
    old_size    = m.data.size();
    m.last_beat = last_beat;
    m.beats     = last_beat + 1;
    if (m.beats * 16 > old_size) begin
      m.data = new[m.beats * 16](m.data);
      fill_msdu(m, old_size);
    end
    m.good   = (m.last_beat == beats_of(m.length) - 1) && (m.length >= 13) && (m.length <= MAX_MSDU);
    m.weight = real'(m.beats);
  endfunction

  // Subframe bodies for target length
  static function void plan_bodies(int target, int body_low, int body_high, ref int bodies[$]);
    int h;
    int room;
    int top;
    int body;
    bodies.delete();
    h = 0;
    forever begin
      room = target - h - 14;
      if (room <= body_high || room <= MAX_BODY && chance(5)) begin
        bodies.push_back(room < 0 ? 0 : room);
        break;
      end
      top = (room - 17 < body_high) ? room - 17 : body_high;
      body = (top < body_low) ? top : rand_range(body_low, top);
      bodies.push_back(body);
      h = pad4(h + 14 + body);
    end
  endfunction

  static function void classify_mpdu(aare_tb_mpdu m);
    int h;
    int body;
    int next;
    int out_beats;
    m.sub_offset.delete();
    m.sub_length.delete();
    m.weight = real'(m.beats);
    if (m.length < 14 || m.length > MAX_MPDU) begin
      m.kind = KIND_RANGE;
      return;
    end
    m.kind = (m.last_beat == beats_of(m.length) - 1) ? KIND_GOOD : KIND_MALFORMED;
    h = 0;
    forever begin
      if (m.length - h < 14) begin
        m.kind = KIND_MALFORMED;
        break;
      end
      body = {m.data[h + 12], m.data[h + 13]};
      if (body > MAX_BODY || h + 14 + body > m.length) begin
        m.kind = KIND_MALFORMED;
        break;
      end
      m.sub_offset.push_back(h);
      m.sub_length.push_back(body);
      next = pad4(h + 14 + body);
      if (next >= m.length) break;
      h = next;
    end
    if (m.kind != KIND_GOOD) begin
      m.sub_offset.delete();
      m.sub_length.delete();
      return;
    end
    out_beats = 0;
    foreach (m.sub_length[i]) out_beats += beats_of(12 + m.sub_length[i]);
    m.weight = real_max(real'(m.beats), real'(out_beats));
  endfunction

  // Subframes then trailing bytes
  static function aare_tb_mpdu make_mpdu(int station, int tid, longint unsigned pn, int bodies[$],
                                            int trailing, bit junk_padding);
    aare_tb_mpdu m;
    int h;
    int stop;
    int length;
    m            = new;
    m.id         = next_id++;
    m.station    = station;
    m.tid        = tid;
    m.pn         = pn & PN_ALL_ONES;
    m.not_before = 0;
    m.accepted   = -1;
    h = 0;
    length = 0;
    foreach (bodies[i]) begin
      stop = h + 14 + bodies[i];
      if (i == bodies.size() - 1) length = stop;
      else h = pad4(stop);
    end
    length      = length + trailing;
    m.length    = length;
    m.beats     = beats_of(length);
    m.last_beat = m.beats - 1;
    m.data      = new[m.beats * 16];
    fill_mpdu(m, 0);
    h = 0;
    foreach (bodies[i]) begin
      m.data[h + 12] = bodies[i][15:8];
      m.data[h + 13] = bodies[i][7:0];
      stop = h + 14 + bodies[i];
      if (i == bodies.size() - 1) begin
        for (int p = stop; p < length; p++) m.data[p] = 8'h00;
      end else begin
        for (int p = stop; p < pad4(stop); p++) m.data[p] = junk_padding ? m.data[p] : 8'h00;
        h = pad4(stop);
      end
    end
    classify_mpdu(m);
    return m;
  endfunction

  static function aare_tb_mpdu make_mpdu_sized(int station, int tid, longint unsigned pn, int target,
                                                  int body_low, int body_high);
    int bodies[$];
    plan_bodies(target, body_low, body_high, bodies);
    return make_mpdu(station, tid, pn, bodies, 0, chance(20));
  endfunction

  // Beat count error
  static function void mpdu_set_last(aare_tb_mpdu m, int last_beat);
    int old_size;
    old_size    = m.data.size();
    m.last_beat = last_beat;
    m.beats     = last_beat + 1;
    if (m.beats * 16 > old_size) begin
      m.data = new[m.beats * 16](m.data);
      fill_mpdu(m, old_size);
    end
    classify_mpdu(m);
  endfunction

  // Sideband length mismatch
  static function void mpdu_set_length(aare_tb_mpdu m, int length);
    int old_size;
    old_size    = m.data.size();
    m.length    = length;
    m.beats     = beats_of(length);
    m.last_beat = m.beats - 1;
    if (m.beats * 16 > old_size) begin
      m.data = new[m.beats * 16](m.data);
      fill_mpdu(m, old_size);
    end
    classify_mpdu(m);
  endfunction

  // Generated case frames
  static function aare_tb_msdu msdu_from_words(int station, int tid, int length, logic [127:0] words[$]);
    aare_tb_msdu m;
    int size;
    m            = new;
    m.id         = next_id++;
    m.station    = station;
    m.tid        = tid;
    m.length     = length;
    m.beats      = words.size();
    m.last_beat  = m.beats - 1;
    m.good       = (length >= 13) && (length <= MAX_MSDU) && (m.beats == beats_of(length));
    size         = (m.beats > beats_of(length) ? m.beats : beats_of(length)) * 16;
    m.data       = new[size];
    for (int i = 0; i < size; i++) m.data[i] = (i / 16 < words.size()) ? words[i / 16][8 * (i % 16) +: 8] : 8'h00;
    m.side_pn    = 0;
    m.not_before = 0;
    m.accepted   = -1;
    m.weight     = real'(m.beats);
    return m;
  endfunction

  static function aare_tb_mpdu mpdu_from_words(int station, int tid, longint unsigned pn, int length,
                                               logic [127:0] words[$]);
    aare_tb_mpdu m;
    int size;
    m            = new;
    m.id         = next_id++;
    m.station    = station;
    m.tid        = tid;
    m.pn         = pn;
    m.length     = length;
    m.beats      = words.size();
    m.last_beat  = m.beats - 1;
    size         = (m.beats > beats_of(length) ? m.beats : beats_of(length)) * 16;
    m.data       = new[size];
    for (int i = 0; i < size; i++) m.data[i] = (i / 16 < words.size()) ? words[i / 16][8 * (i % 16) +: 8] : 8'h00;
    m.not_before = 0;
    m.accepted   = -1;
    classify_mpdu(m);
    return m;
  endfunction

  // Length distributions
  static function int mixed_msdu_length(int low, int high);
    int pick;
    pick = rand_range(0, 99);
    if (high <= low) return low;
    if (pick < 35) return rand_range(low, (low + 200 < high) ? low + 200 : high);
    if (pick < 65) return rand_range(low, (1500 < high) ? 1500 : high);
    if (pick < 80) return (1500 >= low && 1500 <= high) ? 1500 : high;
    return rand_range((2000 > low) ? ((2000 < high) ? 2000 : low) : low, high);
  endfunction

  static function int mixed_mpdu_length(int low, int high);
    int pick;
    pick = rand_range(0, 99);
    if (high <= low) return low;
    if (pick < 30) return rand_range(low, (low + 600 < high) ? low + 600 : high);
    if (pick < 70) return rand_range(low, (4000 < high) ? 4000 : high);
    if (pick < 80) return high;
    return rand_range(low, high);
  endfunction

endclass

module aare_amsdu_tb #(
  parameter int NUM_BANKS = 16
);

  // ---- Constants -----------------------------------------------------------

  localparam int              BANKS          = NUM_BANKS;
  localparam int              CELLS          = 64 * BANKS;
  localparam longint unsigned PN_ALL_ONES    = 64'h0000_FFFF_FFFF_FFFF;
  localparam int              MAX_MSDU       = 2316;
  localparam int              MAX_MPDU       = 11454;
  localparam int              MAX_BODY       = 2304;

  localparam int              KIND_GOOD      = 0;
  localparam int              KIND_MALFORMED = 1;
  localparam int              KIND_RANGE     = 2;

  localparam int              HOST_TX        = 0;
  localparam int              SEC_TX         = 1;
  localparam int              SEC_RX         = 2;
  localparam int              HOST_RX        = 3;

  localparam int              TX_MSDUS       = 0;
  localparam int              TX_DROPS       = 1;
  localparam int              TX_AMSDUS      = 2;
  localparam int              RX_MPDUS       = 3;
  localparam int              RX_REPLAYS     = 4;
  localparam int              RX_MALFORMED   = 5;
  localparam int              RX_MSDUS       = 6;

  localparam logic [11:0]     A_ID           = 12'h000;
  localparam logic [11:0]     A_STATUS       = 12'h004;
  localparam logic [11:0]     A_FLAGS        = 12'h008;
  localparam logic [11:0]     A_CONFIG       = 12'h00C;
  localparam logic [11:0]     A_TX_QUOTA     = 12'h010;
  localparam logic [11:0]     A_RX_QUOTA     = 12'h014;
  localparam logic [11:0]     A_TX_USED      = 12'h018;
  localparam logic [11:0]     A_RX_USED      = 12'h01C;
  localparam logic [11:0]     A_COUNTERS     = 12'h020;
  localparam logic [11:0]     A_STA_INDEX    = 12'h040;
  localparam logic [11:0]     A_STA_DATA0    = 12'h044;
  localparam logic [11:0]     A_STA_DATA1    = 12'h048;
  localparam logic [11:0]     A_STA_COMMAND  = 12'h04C;

  localparam int unsigned     ID_VALUE       = 32'h414D_5344;
  localparam int unsigned     CONFIG_VALUE   = (CELLS << 8) | BANKS;
  localparam int              QUOTA_RESET    = 32 * BANKS;

  // Transmit fills with sec_tx held stay four cells inside the largest
  // transmit quota, which leaves the receive quota at its minimum of 179.
  localparam int              TX_FILL_CELLS  = CELLS - 179 - 4;

  // Quotas of 300 and 700 cells at 16 banks, the same shares at fewer
  localparam int              SPLIT_TX_QUOTA = CELLS * 300 / 1024;
  localparam int              SPLIT_RX_QUOTA = CELLS * 700 / 1024;

  // The specification's all-stream rate, 85% at 16 banks and 80% at 12
  localparam real             RATE_ALL_PCT   = (BANKS < 16) ? 80.0 : 85.0;

  // ---- Ports ---------------------------------------------------------------

  // Declared low, so that the clock's first assignment is no falling edge
  // from a random or X start. Such an edge runs the falling-edge engine once
  // more and shortens the power-on reset by a cycle.
  logic         clk = 1'b0;
  logic         rst_n;

  logic         host_tx_valid;
  logic         host_tx_ready;
  logic [127:0] host_tx_data;
  logic         host_tx_last;
  logic [7:0]   host_tx_sta;
  logic [3:0]   host_tx_tid;
  logic [13:0]  host_tx_len;
  logic [47:0]  host_tx_pn;

  logic         host_rx_valid;
  logic         host_rx_ready;
  logic [127:0] host_rx_data;
  logic         host_rx_last;
  logic [7:0]   host_rx_sta;
  logic [3:0]   host_rx_tid;
  logic [13:0]  host_rx_len;
  logic [47:0]  host_rx_pn;

  logic         sec_tx_valid;
  logic         sec_tx_ready;
  logic [127:0] sec_tx_data;
  logic         sec_tx_last;
  logic [7:0]   sec_tx_sta;
  logic [3:0]   sec_tx_tid;
  logic [13:0]  sec_tx_len;
  logic [47:0]  sec_tx_pn;

  logic         sec_rx_valid;
  logic         sec_rx_ready;
  logic [127:0] sec_rx_data;
  logic         sec_rx_last;
  logic [7:0]   sec_rx_sta;
  logic [3:0]   sec_rx_tid;
  logic [13:0]  sec_rx_len;
  logic [47:0]  sec_rx_pn;

  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  aare_amsdu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_last  (host_tx_last),
    .host_tx_sta   (host_tx_sta),
    .host_tx_tid   (host_tx_tid),
    .host_tx_len   (host_tx_len),
    .host_tx_pn    (host_tx_pn),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_rx_data  (host_rx_data),
    .host_rx_last  (host_rx_last),
    .host_rx_sta   (host_rx_sta),
    .host_rx_tid   (host_rx_tid),
    .host_rx_len   (host_rx_len),
    .host_rx_pn    (host_rx_pn),
    .sec_tx_valid  (sec_tx_valid),
    .sec_tx_ready  (sec_tx_ready),
    .sec_tx_data   (sec_tx_data),
    .sec_tx_last   (sec_tx_last),
    .sec_tx_sta    (sec_tx_sta),
    .sec_tx_tid    (sec_tx_tid),
    .sec_tx_len    (sec_tx_len),
    .sec_tx_pn     (sec_tx_pn),
    .sec_rx_valid  (sec_rx_valid),
    .sec_rx_ready  (sec_rx_ready),
    .sec_rx_data   (sec_rx_data),
    .sec_rx_last   (sec_rx_last),
    .sec_rx_sta    (sec_rx_sta),
    .sec_rx_tid    (sec_rx_tid),
    .sec_rx_len    (sec_rx_len),
    .sec_rx_pn     (sec_rx_pn),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---- Run control ---------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  real    high_ns;
  longint cycle;
  longint cycle_limit;
  int     errors;
  int     trace_station;
  bit     checks_on;
  bit     reset_phase;
  int     low_run;
  int     high_run;
  longint release_cycle;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL test %s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---- Random numbers and arithmetic ---------------------------------------

  function automatic int unsigned rand32();
    return aare_tb_util::rand32();
  endfunction

  function automatic int rand_range(int low, int high);
    return aare_tb_util::rand_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return aare_tb_util::chance(percent);
  endfunction

  function automatic longint unsigned rand48();
    return aare_tb_util::rand48();
  endfunction

  function automatic int pad4(int value);
    return aare_tb_util::pad4(value);
  endfunction

  function automatic int beats_of(int length);
    return aare_tb_util::beats_of(length);
  endfunction

  function automatic real real_max(real a, real b);
    return aare_tb_util::real_max(a, b);
  endfunction

  // ---- Clock ---------------------------------------------------------------

  initial begin
    clk = 1'b0;
    period_ns = 0.941;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ---- Limits --------------------------------------------------------------

  function automatic int code_limit(int code);
    case (code)
      0:       return 3839;
      1:       return 7935;
      default: return 11454;
    endcase
  endfunction

  // ---- Transmit model ------------------------------------------------------

  aare_tb_msdu     tx_queue [256][$];
  int              tx_queued_total;
  longint unsigned tx_next_pn [256];
  longint unsigned tx_pending_pn [256][$];
  int              tx_pending_code [256][$];
  int              tx_code [256];
  int              tx_code_written [256];
  int              tx_grace_limit [256];
  longint          tx_grace_until [256];
  bit              tx_strict [256];
  int              tx_msdu_per_amsdu_max;

  // ---- Receive model -------------------------------------------------------

  longint unsigned rx_last_pn [256];
  bit              rx_seen [256];
  longint unsigned rx_generated_pn [256];
  aare_tb_rx_frame rx_expect [$];

  // ---- Register model ------------------------------------------------------

  int unsigned     counter_base [7];
  int unsigned     event_count [7];
  int unsigned     counter_slack [7];
  int              tx_starts;
  int              rx_starts;
  int              rx_frame_starts;
  longint          held_command_ack;
  int              tx_quota;
  int              rx_quota;

  // ---- Throughput statistics -----------------------------------------------

  real             stat_sum [4];
  longint          stat_gaps [4];
  longint          stat_gap_at [4][$];
  longint          stat_beats [4];
  longint          stat_frames [4];
  longint          stat_first [4];
  longint          stat_last [4];

  // A host_tx MSDU's count is known only when its A-MSDU starts on sec_tx,
  // so its beats are credited then, to the window that counted them.
  int              stat_epoch;
  bit              stat_open = 1'b1;
  real             host_tx_credit [int];
  int              host_tx_unsettled [int];

  function automatic void stat_clear();
    stat_epoch++;
    stat_open = 1'b1;
    host_tx_credit[stat_epoch]    = 0.0;
    host_tx_unsettled[stat_epoch] = 0;
    for (int s = 0; s < 4; s++) begin
      stat_sum[s]    = 0.0;
      stat_beats[s]  = 0;
      stat_frames[s] = 0;
      stat_first[s]  = -1;
      stat_last[s]   = -1;
      stat_gaps[s]   = 0;
      stat_gap_at[s].delete();
    end
  endfunction

  function automatic void stat_beat(int stream, real weight);
    if (!stat_open) return;
    stat_sum[stream] += weight;
    stat_beats[stream]++;
    case (stream)
      HOST_TX: stat_frames[stream] += host_tx_last;
      SEC_TX:  stat_frames[stream] += sec_tx_last;
      SEC_RX:  stat_frames[stream] += sec_rx_last;
      default: stat_frames[stream] += host_rx_last;
    endcase
    if (stat_last[stream] >= 0 && cycle > stat_last[stream] + 1) begin
      stat_gaps[stream] += cycle - stat_last[stream] - 1;
      if (stat_gap_at[stream].size() < 6) stat_gap_at[stream].push_back(stat_last[stream] + 1);
    end
    if (stat_first[stream] < 0) stat_first[stream] = cycle;
    stat_last[stream] = cycle;
  endfunction

  // Shares of a count are not exact in floating point, so a rate is rounded
  // to 1e-6 percent, and a stream that never stalls reads exactly 100.
  function automatic real rate_pct(real sum, longint cycles);
    return real'(longint'(1.0e8 * sum / real'(cycles))) / 1.0e6;
  endfunction

  function automatic real stat_total(int stream);
    if (stream != HOST_TX) return stat_sum[stream];
    return host_tx_credit.exists(stat_epoch) ? host_tx_credit[stat_epoch] : 0.0;
  endfunction

  // Share of an A-MSDU's count
  function automatic void host_tx_settle(aare_tb_msdu m, real count);
    if (m.settled) return;
    m.settled = 1'b1;
    if (m.counted_beats == 0) return;
    host_tx_credit[m.counted_epoch] += count * real'(m.counted_beats) / real'(m.beats);
    host_tx_unsettled[m.counted_epoch]--;
  endfunction

  // Rate over the beat span
  function automatic real stat_span_pct(int stream);
    if (stat_beats[stream] == 0) return 0.0;
    return rate_pct(stat_total(stream), stat_last[stream] - stat_first[stream] + 1);
  endfunction

  function automatic string stat_gap_text(int stream);
    string text;
    text = $sformatf("%0d idle cycles in %0d", stat_gaps[stream], stat_last[stream] - stat_first[stream] + 1);
    foreach (stat_gap_at[stream][i]) begin
      if (i == 0) text = {text, ", first at cycles"};
      text = {text, $sformatf(" %0d", stat_gap_at[stream][i])};
    end
    return text;
  endfunction

  // Rate over a fixed window
  function automatic real stat_window_pct(int stream, longint window);
    return rate_pct(stat_total(stream), window);
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      HOST_TX: return "host_tx";
      SEC_TX:  return "sec_tx";
      SEC_RX:  return "sec_rx";
      default: return "host_rx";
    endcase
  endfunction

  function automatic string counter_name(int index);
    case (index)
      TX_MSDUS:     return "TX_MSDUS";
      TX_DROPS:     return "TX_DROPS";
      TX_AMSDUS:    return "TX_AMSDUS";
      RX_MPDUS:     return "RX_MPDUS";
      RX_REPLAYS:   return "RX_REPLAYS";
      RX_MALFORMED: return "RX_MALFORMED";
      default:      return "RX_MSDUS";
    endcase
  endfunction

  // ---- Frame construction --------------------------------------------------

  function automatic aare_tb_msdu make_msdu(int station, int tid, int length);
    return aare_tb_util::make_msdu(station, tid, length);
  endfunction

  function automatic void msdu_set_last(aare_tb_msdu m, int last_beat);
    aare_tb_util::msdu_set_last(m, last_beat);
  endfunction

  function automatic aare_tb_mpdu make_mpdu(int station, int tid, longint unsigned pn, int bodies[$],
                                            int trailing, bit junk_padding);
    return aare_tb_util::make_mpdu(station, tid, pn, bodies, trailing, junk_padding);
  endfunction

  function automatic aare_tb_mpdu make_mpdu_sized(int station, int tid, longint unsigned pn, int target,
                                                  int body_low, int body_high);
    return aare_tb_util::make_mpdu_sized(station, tid, pn, target, body_low, body_high);
  endfunction

  function automatic void classify_mpdu(aare_tb_mpdu m);
    aare_tb_util::classify_mpdu(m);
  endfunction

  function automatic void mpdu_set_last(aare_tb_mpdu m, int last_beat);
    aare_tb_util::mpdu_set_last(m, last_beat);
  endfunction

  function automatic void mpdu_set_length(aare_tb_mpdu m, int length);
    aare_tb_util::mpdu_set_length(m, length);
  endfunction

  function automatic int mixed_msdu_length(int low, int high);
    return aare_tb_util::mixed_msdu_length(low, high);
  endfunction

  function automatic int mixed_mpdu_length(int low, int high);
    return aare_tb_util::mixed_mpdu_length(low, high);
  endfunction

  // ---- Stream drivers ------------------------------------------------------

  aare_tb_msdu     tx_pending [$];
  aare_tb_msdu     tx_current;
  int              tx_beat;
  bit              tx_real;
  bit              tx_fire;
  int              tx_gap_percent;

  aare_tb_mpdu     rx_pending [$];
  aare_tb_mpdu     rx_current;
  int              rx_beat;
  bit              rx_real;
  bit              rx_fire;
  int              rx_gap_percent;

  int              sec_tx_busy_percent;
  int              host_rx_busy_percent;

  // sec_tx_ready stretches
  int              sec_tx_stretch_low;
  int              sec_tx_stretch_high;
  int              sec_tx_stretch_last;
  int              sec_tx_stretch_left;
  bit              sec_tx_stretch_ready;

  // Register master
  bit              reg_lock;
  bit              reg_expect_ack;
  bit              reg_dangling;
  bit              reg_hold_in_ack;
  bit              reg_aborted;

  localparam int   OUTPUT_BITS = 443;
  logic [OUTPUT_BITS-1:0] port_outputs;
  logic [OUTPUT_BITS-1:0] output_snapshot;

  assign port_outputs = {host_tx_ready, sec_rx_ready,
                         host_rx_valid, host_rx_data, host_rx_last, host_rx_sta, host_rx_tid, host_rx_len, host_rx_pn,
                         sec_tx_valid, sec_tx_data, sec_tx_last, sec_tx_sta, sec_tx_tid, sec_tx_len, sec_tx_pn,
                         reg_ack, reg_rdata};

  // Idle port values come from a stream of their own, so that the common
  // stream's sequence does not follow the design's timing.
  longint unsigned idle_stream;

  function automatic int unsigned idle32();
    int unsigned value;
    aare_tb_util::swap_state(idle_stream);
    value = aare_tb_util::rand32();
    aare_tb_util::swap_state(idle_stream);
    return value;
  endfunction

  function automatic logic [127:0] idle128();
    return {idle32(), idle32(), idle32(), idle32()};
  endfunction

  function automatic logic [47:0] idle48();
    return {idle32(), idle32()};
  endfunction

  function automatic logic [127:0] msdu_beat(aare_tb_msdu m, int beat);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) value[8*i +: 8] = m.data[16*beat + i];
    return value;
  endfunction

  function automatic logic [127:0] mpdu_beat(aare_tb_mpdu m, int beat);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) value[8*i +: 8] = m.data[16*beat + i];
    return value;
  endfunction

  function automatic void drive_host_tx();
    bit idle;
    bit gap;
    if (tx_real && !tx_fire) return;
    tx_real = 1'b0;
    idle = (tx_current == null);
    if (idle && tx_pending.size() != 0) begin
      if (tx_pending[0].not_before <= cycle) begin
        tx_current = tx_pending.pop_front();
        tx_beat    = 0;
      end
    end
    idle = (tx_current == null);
    gap  = (tx_gap_percent != 0) ? chance(tx_gap_percent) : 1'b0;
    if (!idle && !gap) begin
      host_tx_valid = 1'b1;
      host_tx_data  = msdu_beat(tx_current, tx_beat);
      host_tx_last  = (tx_beat == tx_current.last_beat);
      host_tx_sta   = tx_current.station[7:0];
      host_tx_tid   = tx_current.tid[3:0];
      host_tx_len   = tx_current.length[13:0];
      host_tx_pn    = tx_current.side_pn[47:0];
      tx_real       = 1'b1;
    end else begin
      host_tx_valid = 1'b0;
      host_tx_data  = idle128();
      host_tx_last  = idle32() & 1;
      host_tx_sta   = idle32();
      host_tx_tid   = idle32();
      host_tx_len   = idle32();
      host_tx_pn    = idle48();
    end
  endfunction

  function automatic void drive_sec_rx();
    bit idle;
    bit gap;
    if (rx_real && !rx_fire) return;
    rx_real = 1'b0;
    idle = (rx_current == null);
    if (idle && rx_pending.size() != 0) begin
      if (rx_pending[0].not_before <= cycle) begin
        rx_current = rx_pending.pop_front();
        rx_beat    = 0;
      end
    end
    idle = (rx_current == null);
    gap  = (rx_gap_percent != 0) ? chance(rx_gap_percent) : 1'b0;
    if (!idle && !gap) begin
      sec_rx_valid = 1'b1;
      sec_rx_data  = mpdu_beat(rx_current, rx_beat);
      sec_rx_last  = (rx_beat == rx_current.last_beat);
      sec_rx_sta   = rx_current.station[7:0];
      sec_rx_tid   = rx_current.tid[3:0];
      sec_rx_len   = rx_current.length[13:0];
      sec_rx_pn    = rx_current.pn[47:0];
      rx_real      = 1'b1;
    end else begin
      sec_rx_valid = 1'b0;
      sec_rx_data  = idle128();
      sec_rx_last  = idle32() & 1;
      sec_rx_sta   = idle32();
      sec_rx_tid   = idle32();
      sec_rx_len   = idle32();
      sec_rx_pn    = idle48();
    end
  endfunction

  function automatic logic sink_ready(int busy_percent);
    if (busy_percent <= 0) return 1'b1;
    if (busy_percent >= 100) return 1'b0;
    return !chance(busy_percent);
  endfunction

  // Low for 1 to sec_tx_stretch_low cycles, then high for 1 to
  // sec_tx_stretch_high. A last beat on offer starts a low stretch in
  // sec_tx_stretch_last percent of cases, so that the packer holds the end
  // of an A-MSDU while the next one enters behind it.
  function automatic logic sec_tx_sink();
    if (sec_tx_stretch_low <= 0) return sink_ready(sec_tx_busy_percent);
    if (sec_tx_stretch_ready && sec_tx_valid && sec_tx_last && chance(sec_tx_stretch_last)) sec_tx_stretch_left = 0;
    if (sec_tx_stretch_left <= 0) begin
      sec_tx_stretch_ready = !sec_tx_stretch_ready;
      sec_tx_stretch_left  = rand_range(1, sec_tx_stretch_ready ? sec_tx_stretch_high : sec_tx_stretch_low);
    end
    sec_tx_stretch_left--;
    return sec_tx_stretch_ready;
  endfunction

  // ---- Monitor state -------------------------------------------------------

  byte unsigned    stx_bytes [11520];
  int              stx_beat;
  int              stx_station;
  int              stx_tid;
  int              stx_length;
  longint unsigned stx_pn;
  int              stx_expected_beats;
  real             stx_weight;
  bit              stx_side_error;

  aare_tb_rx_frame hrx_frame;
  int              hrx_beat;
  int              hrx_station;
  int              hrx_tid;
  int              hrx_length;
  longint unsigned hrx_pn;
  int              hrx_expected_beats;
  real             hrx_weight;
  bit              hrx_error;

  bit              capture_on;
  aare_tb_record   stx_record;
  aare_tb_record   hrx_record;
  aare_tb_record   captured_tx [256][$];
  aare_tb_record   captured_rx [$];

  int              amsdu_log_station [$];
  int              amsdu_log_length [$];
  bit              amsdu_log_on;

  // ---- Transmit checks -----------------------------------------------------

  // A-MSDU count from queue head
  // Each MSDU of the A-MSDU is credited its share of the count, in
  // proportion to its subframe's bytes with padding. These add up to the
  // A-MSDU's length.
  function automatic real amsdu_count(int station, int length);
    aare_tb_msdu m;
    int running;
    int in_beats;
    int beats;
    int frames;
    int bytes;
    real count;
    beats = beats_of(length);
    running = 0;
    in_beats = 0;
    frames = 0;
    foreach (tx_queue[station][i]) begin
      running = (i == 0 ? 0 : pad4(running)) + tx_queue[station][i].length + 2;
      in_beats += tx_queue[station][i].beats;
      if (running == length) begin
        frames = i + 1;
        break;
      end
      if (running > length) break;
    end
    if (frames == 0) return real'(beats);

    count = real_max(real'(beats), real'(in_beats));
    for (int i = 0; i < frames; i++) begin
      m = tx_queue[station][i];
      bytes = (i == frames - 1) ? m.length + 2 : pad4(m.length + 2);
      host_tx_settle(m, count * real'(bytes) / real'(length));
    end
    return count;
  endfunction

  function automatic void check_transmit_pn(int station, longint unsigned pn);
    int found;
    if (pn == PN_ALL_ONES) begin
      fail($sformatf("sec_tx A-MSDU for station %0d carries the all-ones PN", station));
      return;
    end
    found = -1;
    foreach (tx_pending_pn[station][i]) if (found < 0 && tx_pending_pn[station][i] == pn) found = i;
    if (found >= 0) begin
      // Writes that no A-MSDU used still left their length code in the entry.
      for (int i = 0; i <= found; i++) begin
        if (tx_pending_code[station][0] >= 0) begin
          tx_code[station]        = tx_pending_code[station][0];
          tx_grace_until[station] = 0;
        end
        void'(tx_pending_pn[station].pop_front());
        void'(tx_pending_code[station].pop_front());
      end
      tx_next_pn[station] = (pn + 1) & PN_ALL_ONES;
    end else if (pn == tx_next_pn[station]) begin
      tx_next_pn[station] = (pn + 1) & PN_ALL_ONES;
    end else begin
      fail($sformatf("sec_tx station %0d PN expected %h (or a written value), seen %h",
                     station, tx_next_pn[station], pn));
      tx_next_pn[station] = (pn + 1) & PN_ALL_ONES;
    end
  endfunction

  function automatic void check_amsdu(int beats);
    aare_tb_msdu m;
    int station;
    int length;
    int limit;
    int h;
    int stop;
    int body;
    int frames;
    bit bad;
    byte unsigned expected;
    byte unsigned seen;
    station = stx_station;
    length  = stx_length;
    event_count[TX_AMSDUS]++;
    if (amsdu_log_on) begin
      amsdu_log_station.push_back(station);
      amsdu_log_length.push_back(length);
    end
    if (length < 15 || length > MAX_MPDU) begin
      fail($sformatf("sec_tx A-MSDU length %0d out of range (station %0d)", length, station));
      return;
    end
    if (beats != beats_of(length)) begin
      fail($sformatf("sec_tx A-MSDU of %0d bytes took %0d beats", length, beats));
      return;
    end
    if (station == trace_station)
      note($sformatf("station %0d A-MSDU PN %h length %0d TID %0d code %0d", station, stx_pn, length, stx_tid, tx_code[station]));
    check_transmit_pn(station, stx_pn);
    limit = code_limit(tx_code[station]);
    if (cycle <= tx_grace_until[station] && tx_grace_limit[station] > limit) limit = tx_grace_limit[station];
    if (length > limit) fail($sformatf("sec_tx station %0d A-MSDU of %0d bytes over its maximum %0d", station, length, limit));
    if (tx_queue[station].size() == 0) begin
      fail($sformatf("sec_tx A-MSDU for station %0d, which has no frame queued", station));
      return;
    end

    // Subframe contents
    h = 0;
    frames = 0;
    bad = 1'b0;
    while (!bad && h < length) begin
      if (tx_queue[station].size() == 0) begin
        fail($sformatf("sec_tx A-MSDU station %0d length %0d holds more than the %0d frames queued", station, length, frames));
        bad = 1'b1;
        break;
      end
      m = tx_queue[station].pop_front();
      tx_queued_total--;
      frames++;
      if (m.tid != stx_tid) begin
        fail($sformatf("sec_tx A-MSDU station %0d TID %0d holds frame %0d of TID %0d", station, stx_tid, m.id, m.tid));
        bad = 1'b1;
      end
      stop = h + m.length + 2;
      if (stop > length) begin
        fail($sformatf("sec_tx A-MSDU station %0d length %0d: frame %0d (%0d bytes) at offset %0d runs past the end",
                       station, length, m.id, m.length, h));
        bad = 1'b1;
        break;
      end
      body = m.length - 12;
      for (int i = 0; i < m.length + 2 && !bad; i++) begin
        if (i < 12) expected = m.data[i];
        else if (i == 12) expected = body[15:8];
        else if (i == 13) expected = body[7:0];
        else expected = m.data[i - 2];
        seen = stx_bytes[h + i];
        if (seen !== expected) begin
          fail($sformatf("sec_tx station %0d PN %h subframe %0d (frame %0d, %0d bytes) byte %0d: expected %h, seen %h",
                         station, stx_pn, frames - 1, m.id, m.length, i, expected, seen));
          bad = 1'b1;
        end
      end
      if (stop == length) begin
        h = stop;
        break;
      end
      for (int p = stop; p < pad4(stop) && !bad; p++) begin
        if (stx_bytes[p] !== 8'h00) begin
          fail($sformatf("sec_tx station %0d padding byte at %0d is %h", station, p, stx_bytes[p]));
          bad = 1'b1;
        end
      end
      h = pad4(stop);
      if (h >= length) begin
        fail($sformatf("sec_tx station %0d A-MSDU length %0d ends inside padding", station, length));
        bad = 1'b1;
      end
    end
    if (frames > tx_msdu_per_amsdu_max) tx_msdu_per_amsdu_max = frames;
    for (int p = length; p < beats * 16 && !bad; p++) begin
      if (stx_bytes[p] !== 8'h00) begin
        fail($sformatf("sec_tx station %0d byte %0d past the A-MSDU length %0d is %h", station, p, length, stx_bytes[p]));
        bad = 1'b1;
      end
    end

    // Filled to the maximum
    if (!bad && tx_strict[station] && tx_queue[station].size() != 0) begin
      m = tx_queue[station][0];
      if (m.tid == stx_tid && pad4(length) + m.length + 2 <= code_limit(tx_code[station]))
        fail($sformatf("sec_tx station %0d A-MSDU of %0d bytes closed before frame %0d (%0d bytes, same TID) that fits in %0d",
                       station, length, m.id, m.length, code_limit(tx_code[station])));
    end
  endfunction

  function automatic void monitor_sec_tx();
    if (!(sec_tx_valid && sec_tx_ready)) return;
    if (stx_beat == 0) begin
      stx_station        = sec_tx_sta;
      stx_tid            = sec_tx_tid;
      stx_length         = sec_tx_len;
      stx_pn             = sec_tx_pn;
      stx_side_error     = 1'b0;
      stx_expected_beats = beats_of(stx_length);
      stx_weight         = amsdu_count(stx_station, stx_length) / real'(stx_expected_beats);
    end else if (!stx_side_error && (sec_tx_sta != stx_station[7:0] || sec_tx_tid != stx_tid[3:0] ||
                                     sec_tx_len != stx_length[13:0] || sec_tx_pn != stx_pn[47:0])) begin
      fail($sformatf("sec_tx sideband changed inside an A-MSDU at beat %0d", stx_beat));
      stx_side_error = 1'b1;
    end
    for (int i = 0; i < 16; i++) stx_bytes[16*stx_beat + i] = sec_tx_data[8*i +: 8];
    if (capture_on) begin
      if (stx_beat == 0) begin
        stx_record         = new;
        stx_record.station = stx_station;
        stx_record.tid     = stx_tid;
        stx_record.length  = stx_length;
        stx_record.pn      = stx_pn;
      end
      stx_record.beats.push_back(sec_tx_data);
      if (sec_tx_last) captured_tx[stx_station].push_back(stx_record);
    end
    stat_beat(SEC_TX, stx_weight);
    if (sec_tx_last != (stx_beat == stx_expected_beats - 1))
      fail($sformatf("sec_tx last is %0d at beat %0d of an A-MSDU of %0d bytes", sec_tx_last, stx_beat, stx_length));
    if (sec_tx_last) begin
      check_amsdu(stx_beat + 1);
      stx_beat = 0;
    end else if (stx_beat == 719) begin
      fail("sec_tx A-MSDU longer than 720 beats");
      stx_beat = 0;
    end else begin
      stx_beat++;
    end
  endfunction

  function automatic void monitor_host_tx();
    aare_tb_msdu m;
    if (!tx_fire) return;
    m = tx_current;
    if (m == null) begin
      fail("host_tx beat taken while no frame was driven");
      return;
    end
    if (stat_open) begin
      if (m.counted_epoch != stat_epoch || m.counted_beats == 0) begin
        m.counted_epoch = stat_epoch;
        m.counted_beats = 0;
        host_tx_unsettled[stat_epoch]++;
      end
      m.counted_beats++;
    end
    stat_beat(HOST_TX, 0.0);
    if (tx_beat == 0) tx_starts++;
    if (tx_beat == m.last_beat) begin
      m.accepted = cycle;
      if (m.good) begin
        tx_queue[m.station].push_back(m);
        tx_queued_total++;
        event_count[TX_MSDUS]++;
      end else begin
        event_count[TX_DROPS]++;
        host_tx_settle(m, m.weight);
      end
      tx_current = null;
      tx_beat    = 0;
    end else begin
      tx_beat++;
    end
  endfunction

  // ---- Receive checks ------------------------------------------------------

  // The station entry changes at the first beat, even for an MPDU that is later
  // dropped as malformed.
  function automatic void receive_first_beat(aare_tb_mpdu m);
    int station;
    bit replay;
    aare_tb_rx_frame frame;
    station = m.station;
    m.accepted = cycle;
    rx_starts++;
    rx_frame_starts += m.sub_offset.size();
    if (m.kind == KIND_RANGE) begin
      event_count[RX_MALFORMED]++;
      return;
    end
    replay = rx_seen[station] && m.pn <= rx_last_pn[station];
    if (!replay) begin
      rx_last_pn[station] = m.pn;
      rx_seen[station]    = 1'b1;
    end
    if (replay) begin
      event_count[RX_REPLAYS]++;
    end else if (m.kind == KIND_MALFORMED) begin
      event_count[RX_MALFORMED]++;
    end else begin
      event_count[RX_MPDUS]++;
      foreach (m.sub_offset[i]) begin
        frame        = new;
        frame.mpdu   = m;
        frame.offset = m.sub_offset[i];
        frame.body   = m.sub_length[i];
        rx_expect.push_back(frame);
      end
    end
  endfunction

  function automatic void monitor_sec_rx();
    aare_tb_mpdu m;
    if (!rx_fire) return;
    m = rx_current;
    if (m == null) begin
      fail("sec_rx beat taken while no MPDU was driven");
      return;
    end
    if (rx_beat == 0) receive_first_beat(m);
    stat_beat(SEC_RX, m.weight / real'(m.beats));
    if (rx_beat == m.last_beat) begin
      rx_current = null;
      rx_beat    = 0;
    end else begin
      rx_beat++;
    end
  endfunction

  // An MPDU sent at PN 1 after a rekey is dropped as a replay when the rekey
  // was overwritten. Its frames are then taken off the expected list once a
  // later frame shows up, so that the frames behind it are still compared.
  int              rekey_delay [int];
  int              rekey_lost_delays [$];

  function automatic void skip_lost_rekey_mpdus();
    aare_tb_mpdu m;
    while (rx_expect.size() != 0) begin
      m = rx_expect[0].mpdu;
      if (!rekey_delay.exists(m.id)) break;
      if (host_rx_sta == m.station[7:0] && host_rx_pn == m.pn[47:0]) break;
      note($sformatf("MPDU %0d of station %0d at PN %h, sent after a rekey %0d cycles behind the old key's last MPDU, did not reach host_rx",
                     m.id, m.station, m.pn, rekey_delay[m.id]));
      rekey_lost_delays.push_back(rekey_delay[m.id]);
      event_count[RX_MPDUS]--;
      event_count[RX_REPLAYS]++;
      while (rx_expect.size() != 0 && rx_expect[0].mpdu == m) void'(rx_expect.pop_front());
    end
  endfunction

  // Share of an MPDU's count
  // A subframe's bytes run to the next subframe, or to the end of the last
  // body, so the shares add up to the MPDU's count.
  function automatic real receive_share(aare_tb_rx_frame frame);
    aare_tb_mpdu m;
    int last;
    int bytes;
    int total;
    m     = frame.mpdu;
    last  = m.sub_offset.size() - 1;
    total = m.sub_offset[last] + 14 + m.sub_length[last];
    bytes = 14 + frame.body;
    foreach (m.sub_offset[i])
      if (m.sub_offset[i] == frame.offset && i < last) bytes = m.sub_offset[i + 1] - frame.offset;
    return m.weight * real'(bytes) / real'(total);
  endfunction

  function automatic void monitor_host_rx();
    aare_tb_rx_frame frame;
    int length;
    int index;
    byte unsigned expected;
    byte unsigned seen;
    if (!(host_rx_valid && host_rx_ready)) return;
    if (hrx_beat == 0) begin
      hrx_station = host_rx_sta;
      hrx_tid     = host_rx_tid;
      hrx_length  = host_rx_len;
      hrx_pn      = host_rx_pn;
      hrx_error   = 1'b0;
      skip_lost_rekey_mpdus();
      if (rx_expect.size() == 0) begin
        fail($sformatf("host_rx frame (station %0d, %0d bytes, PN %h) with none expected", hrx_station, hrx_length, hrx_pn));
        hrx_frame = null;
        hrx_error = 1'b1;
        hrx_expected_beats = beats_of(hrx_length);
        hrx_weight = 1.0;
      end else begin
        hrx_frame = rx_expect.pop_front();
        length = 12 + hrx_frame.body;
        hrx_expected_beats = beats_of(length);
        hrx_weight = receive_share(hrx_frame) / real'(hrx_expected_beats);
        if (hrx_station != hrx_frame.mpdu.station || hrx_tid != hrx_frame.mpdu.tid ||
            hrx_pn != hrx_frame.mpdu.pn || hrx_length != length) begin
          fail($sformatf("host_rx frame of MPDU %0d subframe at %0d: expected station %0d TID %0d PN %h length %0d, seen %0d %0d %h %0d",
                         hrx_frame.mpdu.id, hrx_frame.offset, hrx_frame.mpdu.station, hrx_frame.mpdu.tid,
                         hrx_frame.mpdu.pn, length, hrx_station, hrx_tid, hrx_pn, hrx_length));
          hrx_error = 1'b1;
        end
      end
    end else if (!hrx_error && (host_rx_sta != hrx_station[7:0] || host_rx_tid != hrx_tid[3:0] ||
                                host_rx_len != hrx_length[13:0] || host_rx_pn != hrx_pn[47:0])) begin
      fail($sformatf("host_rx sideband changed inside a frame at beat %0d", hrx_beat));
      hrx_error = 1'b1;
    end
    if (!hrx_error) begin
      frame  = hrx_frame;
      length = 12 + frame.body;
      for (int i = 0; i < 16; i++) begin
        index = 16 * hrx_beat + i;
        if (index >= length) expected = 8'h00;
        else if (index < 12) expected = frame.mpdu.data[frame.offset + index];
        else expected = frame.mpdu.data[frame.offset + 2 + index];
        seen = host_rx_data[8*i +: 8];
        if (seen !== expected && !hrx_error) begin
          fail($sformatf("host_rx MPDU %0d subframe at %0d (%0d bytes) byte %0d: expected %h, seen %h",
                         frame.mpdu.id, frame.offset, length, index, expected, seen));
          hrx_error = 1'b1;
        end
      end
    end
    if (capture_on) begin
      if (hrx_beat == 0) begin
        hrx_record         = new;
        hrx_record.station = hrx_station;
        hrx_record.tid     = hrx_tid;
        hrx_record.length  = hrx_length;
        hrx_record.pn      = hrx_pn;
      end
      hrx_record.beats.push_back(host_rx_data);
      if (host_rx_last) captured_rx.push_back(hrx_record);
    end
    stat_beat(HOST_RX, hrx_weight);
    if (host_rx_last != (hrx_beat == hrx_expected_beats - 1))
      fail($sformatf("host_rx last is %0d at beat %0d of a frame of %0d bytes", host_rx_last, hrx_beat, hrx_length));
    if (host_rx_last) begin
      event_count[RX_MSDUS]++;
      hrx_beat = 0;
    end else if (hrx_beat == 200) begin
      fail("host_rx frame longer than 200 beats");
      hrx_beat = 0;
    end else begin
      hrx_beat++;
    end
  endfunction

  // ---- Port rules ----------------------------------------------------------

  function automatic void check_idle_outputs();
    if (!host_rx_valid && (host_rx_data != 0 || host_rx_last || host_rx_sta != 0 || host_rx_tid != 0 ||
                           host_rx_len != 0 || host_rx_pn != 0))
      fail("host_rx outputs not 0 while host_rx_valid is 0");
    if (!sec_tx_valid && (sec_tx_data != 0 || sec_tx_last || sec_tx_sta != 0 || sec_tx_tid != 0 ||
                          sec_tx_len != 0 || sec_tx_pn != 0))
      fail("sec_tx outputs not 0 while sec_tx_valid is 0");
    if (!reg_ack && reg_rdata != 0)
      fail($sformatf("reg_rdata is %h while reg_ack is 0", reg_rdata));
  endfunction

  // Offered beat held until taken
  logic [OUTPUT_BITS-1:0] offer_sec_tx;
  logic [OUTPUT_BITS-1:0] offer_host_rx;
  bit                     offer_sec_tx_open;
  bit                     offer_host_rx_open;

  function automatic void check_output_hold();
    logic [OUTPUT_BITS-1:0] beat_sec_tx;
    logic [OUTPUT_BITS-1:0] beat_host_rx;
    beat_sec_tx  = OUTPUT_BITS'({sec_tx_valid, sec_tx_data, sec_tx_last, sec_tx_sta, sec_tx_tid, sec_tx_len, sec_tx_pn});
    beat_host_rx = OUTPUT_BITS'({host_rx_valid, host_rx_data, host_rx_last, host_rx_sta, host_rx_tid, host_rx_len,
                                 host_rx_pn});
    // Reset may withdraw a beat
    if (rst_n && offer_sec_tx_open && beat_sec_tx !== offer_sec_tx)
      fail($sformatf("sec_tx beat changed before it moved: %h -> %h", offer_sec_tx, beat_sec_tx));
    if (rst_n && offer_host_rx_open && beat_host_rx !== offer_host_rx)
      fail($sformatf("host_rx beat changed before it moved: %h -> %h", offer_host_rx, beat_host_rx));
    offer_sec_tx_open  = rst_n && sec_tx_valid && !sec_tx_ready;
    offer_host_rx_open = rst_n && host_rx_valid && !host_rx_ready;
    offer_sec_tx       = beat_sec_tx;
    offer_host_rx      = beat_host_rx;
  endfunction

  function automatic void check_reset_quiet();
    if (low_run >= 4 && (host_tx_ready || sec_rx_ready || host_rx_valid || sec_tx_valid || reg_ack))
      fail($sformatf("port active in reset: host_tx_ready %0d sec_rx_ready %0d host_rx_valid %0d sec_tx_valid %0d reg_ack %0d",
                     host_tx_ready, sec_rx_ready, host_rx_valid, sec_tx_valid, reg_ack));
    if (rst_n && high_run <= 256 && (host_tx_ready || sec_rx_ready || host_rx_valid || sec_tx_valid))
      fail($sformatf("port active %0d cycles after reset, inside the sweep", high_run));
    if (rst_n && high_run <= 3 && reg_ack && !test_mode)
      fail($sformatf("reg_ack %0d cycles after rst_n rose, while the design is still in reset", high_run));
  endfunction

  // The internal reset is asserted from the third edge after rst_n falls to
  // the second edge after it rises. The check is switched on by the reset
  // run's edge sweep alone.
  bit     reset_edge_check;
  longint reset_fall_cycle;

  function automatic void check_reset_edges();
    bit asserted;
    if (!reset_edge_check || test_mode) return;
    asserted = rst_n ? (high_run <= 2) : (low_run >= 3);
    if (asserted && (host_tx_ready || sec_rx_ready || reg_ack || reg_rdata != 0))
      fail($sformatf("edge %0d after rst_n fell, internal reset asserted: host_tx_ready %0d sec_rx_ready %0d reg_ack %0d reg_rdata %h",
                     cycle - reset_fall_cycle, host_tx_ready, sec_rx_ready, reg_ack, reg_rdata));
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_run++;
      high_run = 0;
    end else begin
      low_run = 0;
      if (high_run < 1000000) high_run++;
    end
    if (!checks_on && low_run >= 4) checks_on = 1'b1;
    tx_fire = host_tx_valid && host_tx_ready;
    rx_fire = sec_rx_valid && sec_rx_ready;
    if (checks_on) begin
      check_idle_outputs();
      if (port_outputs !== output_snapshot)
        fail($sformatf("outputs changed between the falling and the rising edge: %h -> %h",
                       output_snapshot ^ port_outputs, port_outputs));
      check_reset_quiet();
      check_reset_edges();
      check_output_hold();
      if (rst_n) begin
        monitor_host_tx();
        monitor_sec_rx();
        monitor_sec_tx();
        monitor_host_rx();
        if (reg_ack) begin
          if (!reg_expect_ack) fail("reg_ack with no access outstanding");
          reg_expect_ack = 1'b0;
        end
      end
    end
    if (cycle - watch_from > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles since the run or its draw began", cycle_limit));
      $finish;
    end
  end

  // ---- Register master -----------------------------------------------------

  int                 reset_epoch;
  longint             reg_last_ack_cycle;
  bit                 flag_quota;
  bit                 flag_code;
  aare_tb_reg_request reg_queue [$];
  aare_tb_reg_request reg_current;
  int                 held_access_count;
  longint             reg_start_cycle;
  longint             reg_free_cycle;

  // With an epoch given, an access queued before a reset is dropped instead of
  // issued after it.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int epoch = -1, input int timeout = 3000);
    aare_tb_reg_request request;
    request         = new;
    request.write   = write;
    request.address = address;
    request.data    = wdata;
    request.epoch   = epoch;
    request.timeout = timeout;
    reg_queue.push_back(request);
    while (!request.done) @(negedge clk);
    rdata              = request.result;
    reg_aborted        = request.aborted;
    reg_last_ack_cycle = request.ack_cycle;
  endtask

  // At reset the access in flight is held and served afterwards, and queued
  // ones are dropped.
  function automatic void reg_abort_all();
    foreach (reg_queue[i]) begin
      reg_queue[i].aborted = 1'b1;
      reg_queue[i].done    = 1'b1;
    end
    reg_queue.delete();
    if (reg_current == null) begin
      reg_req        = 1'b0;
      reg_expect_ack = 1'b0;
      reg_dangling   = 1'b0;
    end
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case ({address[11:2], 2'b00})
      A_ID:       return ID_VALUE;
      A_CONFIG:   return CONFIG_VALUE;
      A_TX_QUOTA: return QUOTA_RESET;
      A_RX_QUOTA: return QUOTA_RESET;
      default:    return 32'h0;
    endcase
  endfunction

  // A quota can be lowered below the cells in use, which then drain to it.
  int tx_quota_high;
  int rx_quota_high;

  function automatic void model_quota_write(bit receive, int value);
    if (receive ? (value < 179 || tx_quota + value > CELLS) : (value < 37 || value + rx_quota > CELLS))
      flag_quota = 1'b1;
    else if (receive)
      rx_quota = value;
    else
      tx_quota = value;
    if (tx_quota > tx_quota_high) tx_quota_high = tx_quota;
    if (rx_quota > rx_quota_high) rx_quota_high = rx_quota;
  endfunction

  // Access held through reset
  function automatic void held_access_done(aare_tb_reg_request request);
    logic [11:0] address;
    bit after_sweep;
    int index;
    address = {request.address[11:2], 2'b00};
    held_access_count++;
    if (request.ack_cycle - (request.start_cycle > release_cycle ? request.start_cycle : release_cycle) > 8 &&
        address != A_STA_COMMAND)
      fail($sformatf("access to %h held through reset acknowledged %0d cycles after reset", address,
                     request.ack_cycle - release_cycle));
    if (address == A_STA_COMMAND && request.write && request.ack_cycle - release_cycle < 256)
      fail($sformatf("STA_COMMAND held through reset acknowledged %0d cycles after reset, inside the sweep",
                     request.ack_cycle - release_cycle));
    if (address == A_STA_COMMAND && request.write) held_command_ack = request.ack_cycle;

    // An access queued behind a held STA_COMMAND starts after the sweep, with
    // the streams open, so it meets the registers as traffic leaves them.
    after_sweep = held_command_ack > release_cycle && request.start_cycle > held_command_ack;
    if (after_sweep && request.write)
      note($sformatf("write of %h held through reset waited for a held STA_COMMAND and started %0d cycles after reset",
                     address, request.start_cycle - release_cycle));
    else if (after_sweep)
      note($sformatf("read of %h held through reset waited for a held STA_COMMAND and started %0d cycles after reset",
                     address, request.start_cycle - release_cycle));
    if (!request.write) begin
      if (after_sweep) check_read_after_sweep(address, request.result);
      else if (request.result != reset_value(address))
        fail($sformatf("read of %h held through reset returns %h, expected the reset value %h", address,
                       request.result, reset_value(address)));
      return;
    end
    if (address == A_TX_QUOTA || address == A_RX_QUOTA) begin
      model_quota_write(address == A_RX_QUOTA, request.data[10:0]);
    end else if (address >= A_COUNTERS && address < A_COUNTERS + 28) begin
      index                = (address - A_COUNTERS) >> 2;
      counter_base[index]  = request.data;
      event_count[index]   = 0;
      counter_slack[index] = after_sweep ? frames_started(index) : 0;
    end
  endfunction

  // Frames whose event the block and the bench can count on either side of a
  // counter access, because the block counts inside and the bench at the port.
  function automatic int frames_started(int index);
    if (index == RX_MSDUS) return rx_frame_starts;
    return (index < RX_MPDUS) ? tx_starts : rx_starts;
  endfunction

  // A read after the sweep sees STATUS[0] set, the used counts and counters
  // of the traffic so far, and reset values elsewhere.
  function automatic void check_read_after_sweep(logic [11:0] address, logic [31:0] value);
    int unsigned expected;
    int index;
    if (address == A_STATUS) begin
      if (value[0] != 1'b1 || value[31:2] != 0)
        fail($sformatf("read of STATUS held through reset behind a STA_COMMAND returns %h, expected bit 0 set", value));
    end else if (address == A_TX_USED || address == A_RX_USED) begin
      if (value > (address == A_TX_USED ? tx_quota : rx_quota))
        fail($sformatf("read of %h held through reset behind a STA_COMMAND returns %h, above the quota", address, value));
      if (value != 0 && (address == A_TX_USED ? tx_starts : rx_starts) == 0)
        fail($sformatf("read of %h held through reset behind a STA_COMMAND returns %h before any frame", address, value));
    end else if (address >= A_COUNTERS && address < A_COUNTERS + 28) begin
      index    = (address - A_COUNTERS) >> 2;
      expected = counter_base[index] + event_count[index];
      if (value - expected > frames_started(index) && expected - value > frames_started(index))
        fail($sformatf("read of %s held through reset behind a STA_COMMAND returns %0d, expected %0d within %0d frames",
                       counter_name(index), value, expected, frames_started(index)));
    end else if (value != reset_value(address)) begin
      fail($sformatf("read of %h held through reset returns %h, expected the reset value %h", address, value,
                     reset_value(address)));
    end
  endfunction

  // A new request starts no earlier than the edge after the previous ack.
  function automatic void register_step();
    aare_tb_reg_request request;
    bit idle;
    if (reg_current != null) begin
      if (reg_ack) begin
        reg_current.result    = reg_rdata;
        reg_current.ack_cycle = cycle;
        if (reg_current.write && reg_rdata != 0)
          fail($sformatf("reg_rdata %h at the ack of a write to %h", reg_rdata, reg_current.address));
        reg_current.done = 1'b1;
        if ((reg_current.issue_epoch != reset_epoch || reg_current.in_reset) && !reset_phase) held_access_done(reg_current);
        reg_current      = null;
        reg_free_cycle   = cycle;
        if (reg_hold_in_ack) begin
          reg_dangling = 1'b1;
        end else begin
          reg_req   = 1'b0;
          reg_we    = idle32() & 1;
          reg_addr  = idle32();
          reg_wdata = idle32();
        end
      end else if (cycle - reg_start_cycle > reg_current.timeout && !reset_phase) begin
        fail($sformatf("no reg_ack within %0d cycles for %s of %h", reg_current.timeout,
                       reg_current.write ? "a write" : "a read", reg_current.address));
        reg_current.aborted = 1'b1;
        reg_current.done    = 1'b1;
        reg_current         = null;
        reg_req             = 1'b0;
        reg_expect_ack      = 1'b0;
        reg_free_cycle      = cycle;
      end
    end
    idle = (reg_current == null);
    while (idle && cycle > reg_free_cycle && reg_queue.size() != 0) begin
      if (reset_phase && !reg_queue[0].in_reset) break;
      if (reg_queue[0].not_before > cycle) break;
      request = reg_queue.pop_front();
      if (request.epoch >= 0 && request.epoch != reset_epoch) begin
        request.aborted = 1'b1;
        request.done    = 1'b1;
      end else begin
        reg_current         = request;
        idle                = 1'b0;
        reg_start_cycle     = cycle;
        request.issue_epoch = reset_epoch;
        request.start_cycle = cycle;
        reg_req             = 1'b1;
        reg_we              = request.write;
        reg_addr            = request.address;
        reg_wdata           = request.write ? request.data : idle32();
        reg_expect_ack      = 1'b1;
        reg_dangling        = 1'b0;
      end
    end
    idle = (reg_current == null);
    if (reg_dangling && idle && cycle > reg_free_cycle) begin
      reg_req      = 1'b0;
      reg_we       = idle32() & 1;
      reg_addr     = idle32();
      reg_wdata    = idle32();
      reg_dangling = 1'b0;
    end
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input int epoch = -1);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused, epoch);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input int epoch = -1);
    reg_access(1'b0, address, 32'h0, value, epoch);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input int epoch = -1);
    logic [31:0] value;
    reg_read(address, value, epoch);
    if (!reg_aborted && (value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  // ---- Register sequences --------------------------------------------------

  task automatic write_quota(input bit receive, input int value);
    bit refused;
    int epoch;
    epoch = reset_epoch;
    if (receive) refused = (value < 179) || (tx_quota + value > CELLS);
    else refused = (value < 37) || (value + rx_quota > CELLS);
    reg_write(receive ? A_RX_QUOTA : A_TX_QUOTA, value, epoch);
    if (epoch != reset_epoch || reg_aborted) return;
    model_quota_write(receive, value & 32'h7FF);
    reg_expect(receive ? A_RX_QUOTA : A_TX_QUOTA, receive ? rx_quota : tx_quota,
               $sformatf("%s quota after writing %0d", receive ? "receive" : "transmit", value), 32'hFFFF_FFFF, epoch);
  endtask

  task automatic set_quotas(input int transmit, input int receive);
    if (transmit < tx_quota) begin
      write_quota(1'b0, transmit);
      write_quota(1'b1, receive);
    end else begin
      write_quota(1'b1, receive);
      write_quota(1'b0, transmit);
    end
  endtask

  // Indirect access lock
  bit station_lock;

  task automatic station_lock_take();
    while (station_lock) @(negedge clk);
    station_lock = 1'b1;
  endtask

  // The model applies a transmit write before its command and returns 1 when
  // the write is refused.
  function automatic bit tx_station_model(int station, int fields, longint unsigned pn, int code);
    int grace;
    if (fields[1] && code == 3) begin
      flag_code = 1'b1;
      return 1'b1;
    end
    if (fields[0]) begin
      tx_pending_pn[station].push_back(pn & PN_ALL_ONES);
      tx_pending_code[station].push_back(fields[1] ? code : -1);
    end else if (fields[1]) begin
      grace = code_limit(tx_code[station]);
      if (cycle <= tx_grace_until[station] && tx_grace_limit[station] > grace) grace = tx_grace_limit[station];
      foreach (tx_pending_code[station][i]) begin
        if (tx_pending_code[station][i] >= 0 && code_limit(tx_pending_code[station][i]) > grace)
          grace = code_limit(tx_pending_code[station][i]);
        tx_pending_code[station][i] = -1;
      end
      tx_grace_limit[station] = grace;
      tx_grace_until[station] = 64'h7FFF_FFFF_FFFF_FFFF;
      tx_code[station] = code;
    end
    if (fields[1]) tx_code_written[station] = code;
    return 1'b0;
  endfunction

  // A-MSDUs walked before a code write may still carry the old maximum.
  function automatic void tx_station_model_done(int station, int fields, bit refused);
    if (station == trace_station)
      note($sformatf("station %0d write fields %b acknowledged", station, fields));
    if (!refused && !fields[0] && fields[1]) tx_grace_until[station] = cycle + 8000;
  endfunction

  function automatic void rx_station_model(int station, int fields, longint unsigned pn, int seen);
    if (fields[0]) rx_last_pn[station] = pn & PN_ALL_ONES;
    if (fields[1]) rx_seen[station] = seen[0];
  endfunction

  // Bits 0 to 2 of fields select PN, length code and exhausted flag.
  task automatic tx_station_write(input int station, input int fields, input longint unsigned pn,
                                  input int code, input int flag = 0);
    bit refused;
    int epoch;
    station_lock_take();
    epoch = reset_epoch;
    reg_write(A_STA_INDEX, station & 255, epoch);
    reg_write(A_STA_DATA0, pn[31:0], epoch);
    reg_write(A_STA_DATA1, {13'h0, flag[0], code[1:0], pn[47:32]}, epoch);
    if (epoch != reset_epoch) begin
      station_lock = 1'b0;
      return;
    end
    refused = tx_station_model(station, fields, pn, code);
    reg_write(A_STA_COMMAND, fields << 1, epoch);
    station_lock = 1'b0;
    if (epoch == reset_epoch) tx_station_model_done(station, fields, refused);
  endtask

  // Bits 0 and 1 of fields select PN and seen flag. The station must be quiet.
  task automatic rx_station_write(input int station, input int fields, input longint unsigned pn, input int seen);
    int epoch;
    station_lock_take();
    epoch = reset_epoch;
    reg_write(A_STA_INDEX, 32'h100 | (station & 255), epoch);
    reg_write(A_STA_DATA0, pn[31:0], epoch);
    reg_write(A_STA_DATA1, {15'h0, seen[0], pn[47:32]}, epoch);
    if (epoch == reset_epoch) begin
      rx_station_model(station, fields, pn, seen);
      reg_write(A_STA_COMMAND, fields << 1, epoch);
    end
    station_lock = 1'b0;
  endtask

  task automatic station_read(input int receive, input int station, output longint unsigned pn,
                              output logic [31:0] high, input int epoch = -1);
    logic [31:0] low;
    low = 0;
    high = 0;
    station_lock_take();
    reg_write(A_STA_INDEX, (receive ? 32'h100 : 32'h0) | (station & 255), epoch);
    reg_write(A_STA_COMMAND, 32'h1, epoch);
    reg_read(A_STA_DATA0, low, epoch);
    reg_read(A_STA_DATA1, high, epoch);
    station_lock = 1'b0;
    pn = {high[15:0], low};
  endtask

  // Expected table PN once idle
  function automatic longint unsigned tx_table_pn(int station);
    if (tx_pending_pn[station].size() != 0) return tx_pending_pn[station][tx_pending_pn[station].size() - 1];
    return tx_next_pn[station];
  endfunction

  task automatic check_tx_station(input int station, input string where);
    longint unsigned pn;
    logic [31:0] high;
    int epoch;
    epoch = reset_epoch;
    station_read(0, station, pn, high, epoch);
    if (epoch != reset_epoch || reg_aborted) return;
    if (pn != tx_table_pn(station) || high[17:16] != tx_code_written[station][1:0] || high[31:19] != 0)
      fail($sformatf("%s: transmit station %0d reads PN %h code %0d (word %h), expected PN %h code %0d",
                     where, station, pn, high[17:16], high, tx_table_pn(station), tx_code_written[station]));
  endtask

  task automatic check_rx_station(input int station, input string where);
    longint unsigned pn;
    logic [31:0] high;
    int epoch;
    epoch = reset_epoch;
    station_read(1, station, pn, high, epoch);
    if (epoch != reset_epoch || reg_aborted) return;
    if (pn != rx_last_pn[station] || high[16] != rx_seen[station] || high[31:17] != 0)
      fail($sformatf("%s: receive station %0d reads PN %h seen %0d (word %h), expected PN %h seen %0d",
                     where, station, pn, high[16], high, rx_last_pn[station], rx_seen[station]));
  endtask

  task automatic check_counters(input string where);
    logic [31:0] value;
    int unsigned expected;
    int epoch;
    longint start;
    epoch = reset_epoch;
    for (int i = 0; i < 7; i++) begin
      reg_read(A_COUNTERS + 4 * i, value, epoch);
      if (epoch != reset_epoch || reg_aborted) return;
      expected = counter_base[i] + event_count[i];
      if (counter_slack[i] != 0 && value != expected) begin
        if (value - expected > counter_slack[i] && expected - value > counter_slack[i])
          fail($sformatf("%s: %s reads %0d, expected %0d within %0d frames in flight at its write", where,
                         counter_name(i), value, expected, counter_slack[i]));
        else
          note($sformatf("%s: %s reads %0d against %0d, one of %0d frames in flight at its write counted on the other side",
                         where, counter_name(i), value, expected, counter_slack[i]));
        counter_base[i] = value;
        event_count[i]  = 0;
      end else if (value != expected) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name(i), value, expected));
      end
      counter_slack[i] = 0;
    end

    // The cells of a dropped frame are freed as a chain at no fixed cycle, so
    // the used counts are read until the chains have run. The limit allows
    // four cycles for each cell of the buffer.
    for (int i = 0; i < 2; i++) begin
      start = cycle;
      forever begin
        reg_read(i ? A_RX_USED : A_TX_USED, value, epoch);
        if (epoch != reset_epoch || reg_aborted) return;
        if (value == 0) break;
        if (cycle - start > 4 * CELLS) begin
          fail($sformatf("%s: %s with nothing held reads %0d for %0d cycles", where, i ? "RX_USED" : "TX_USED", value,
                         cycle - start));
          break;
        end
        wait_cycles(16);
      end
      if (cycle - start > 4)
        note($sformatf("%s: %s reached 0 after %0d cycles of chain frees", where, i ? "RX_USED" : "TX_USED",
                       cycle - start));
    end
  endtask

  task automatic write_counter(input int index, input int unsigned value);
    reg_write(A_COUNTERS + 4 * index, value);
    counter_base[index]  = value;
    event_count[index]   = 0;
    counter_slack[index] = 0;
  endtask

  task automatic check_flags(input string where, input bit exhausted);
    logic [31:0] value;
    reg_read(A_FLAGS, value);
    if (reg_aborted) return;
    if (value[0] != flag_quota || value[1] != flag_code || value[2] != exhausted || value[31:3] != 0)
      fail($sformatf("%s: FLAGS reads %h, expected quota %0d code %0d exhausted %0d", where, value, flag_quota, flag_code, exhausted));
  endtask

  task automatic clear_flags();
    reg_write(A_FLAGS, 32'h7);
    flag_quota = 1'b0;
    flag_code  = 1'b0;
  endtask

  // ---- Waiting -------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Keep each null test in a statement of its own, because Verilator 5.046
  // folds null tests wrongly into integer tests when they share a || chain.
  function automatic bit traffic_busy();
    bit transmit_active;
    bit receive_active;
    transmit_active = (tx_current != null);
    receive_active  = (rx_current != null);
    return transmit_active || receive_active || tx_pending.size() != 0 || rx_pending.size() != 0 ||
           tx_queued_total != 0 || rx_expect.size() != 0 || stx_beat != 0 || hrx_beat != 0;
  endfunction

  task automatic drain(input string where, input int timeout = 30000);
    longint start;
    longint limit;
    int busy;
    start = cycle;
    if (sec_tx_busy_percent >= 100) sec_tx_busy_percent = 0;
    if (host_rx_busy_percent >= 100) host_rx_busy_percent = 0;

    // The limit grows with the busier output sink, because a sink that is busy
    // in 95% of cycles takes 20 times as long to empty a full quota.
    busy  = (sec_tx_busy_percent > host_rx_busy_percent) ? sec_tx_busy_percent : host_rx_busy_percent;
    limit = longint'(timeout) * 100 / (100 - busy);
    forever begin
      @(negedge clk);
      if (!traffic_busy()) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles: %0d transmit frames queued, %0d host_rx frames expected, %0d + %0d pending",
                       where, limit, tx_queued_total, rx_expect.size(), tx_pending.size(), rx_pending.size()));
        for (int s = 0; s < 256; s++)
          if (tx_queue[s].size() != 0)
            note($sformatf("station %0d: %0d frames left, next PN %h, code %0d", s, tx_queue[s].size(), tx_next_pn[s], tx_code[s]));
        break;
      end
    end
    wait_cycles(40);
    tx_quota_high = tx_quota;
    rx_quota_high = rx_quota;
  endtask

  task automatic wait_accepted_msdu(input aare_tb_msdu m, input int timeout = 20000);
    longint start;
    start = cycle;
    while (m.accepted < 0) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("host_tx frame %0d not taken in %0d cycles", m.id, timeout));
        break;
      end
    end
  endtask

  task automatic wait_ready(input int timeout = 600);
    longint start;
    bit seen_transmit;
    bit seen_receive;
    start = cycle;
    seen_transmit = 1'b0;
    seen_receive = 1'b0;
    while (!(seen_transmit && seen_receive)) begin
      @(negedge clk);
      seen_transmit |= host_tx_ready;
      seen_receive |= sec_rx_ready;
      if (cycle - start > timeout) begin
        fail($sformatf("host_tx_ready and sec_rx_ready not both 1 within %0d cycles of reset", timeout));
        break;
      end
    end
  endtask

  // ---- Traffic generators --------------------------------------------------

  bit              gen_tx_on;
  int              gen_tx_station_low;
  int              gen_tx_station_high;
  int              gen_tx_length_low;
  int              gen_tx_length_high;
  bit              gen_tx_mixed;
  int              gen_tx_tid_count;
  int              gen_tx_tid_keep;
  int              gen_tx_bad_percent;
  bit              gen_tx_tid_step;
  bit              gen_tx_subframe_fit;
  int              gen_tx_tid [256];

  bit              gen_rx_on;
  int              gen_rx_station_low;
  int              gen_rx_station_high;
  int              gen_rx_length_low;
  int              gen_rx_length_high;
  bit              gen_rx_mixed;
  int              gen_rx_body_low;
  int              gen_rx_body_high;
  int              gen_rx_tid_high;
  int              gen_rx_replay_percent;
  int              gen_rx_bad_percent;

  // Frames of each input stream come from a random stream of their own, so
  // that a draw gives the same frames whatever the design's timing. The
  // common stream serves stalls, gaps and the tests' own choices.
  longint unsigned tx_stream;
  longint unsigned rx_stream;

  function automatic aare_tb_msdu build_msdu();
    aare_tb_msdu m;
    int station;
    int length;
    int pick;
    station = rand_range(gen_tx_station_low, gen_tx_station_high);
    if (gen_tx_tid_step) gen_tx_tid[station] = (gen_tx_tid[station] + 1) % gen_tx_tid_count;
    else if (!chance(gen_tx_tid_keep)) gen_tx_tid[station] = rand_range(0, gen_tx_tid_count - 1);
    length = gen_tx_mixed ? mixed_msdu_length(gen_tx_length_low, gen_tx_length_high)
                          : rand_range(gen_tx_length_low, gen_tx_length_high);

    // Subframe within the frame's beats
    while (gen_tx_subframe_fit && beats_of(length + 2) > beats_of(length))
      length = rand_range(gen_tx_length_low, gen_tx_length_high);
    if (chance(gen_tx_bad_percent)) begin
      pick = rand_range(0, 3);
      if (pick == 0) length = rand_range(0, 12);
      else if (pick == 1) length = rand_range(2317, 2400);
      m = make_msdu(station, gen_tx_tid[station], length);
      if (pick == 2 && m.beats > 1) msdu_set_last(m, rand_range(0, m.beats - 2));
      if (pick == 3) msdu_set_last(m, m.beats + rand_range(0, 3));
    end else begin
      m = make_msdu(station, gen_tx_tid[station], length);
    end
    return m;
  endfunction

  function automatic aare_tb_msdu generate_msdu();
    aare_tb_msdu m;
    aare_tb_util::swap_state(tx_stream);
    m = build_msdu();
    aare_tb_util::swap_state(tx_stream);
    return m;
  endfunction

  function automatic void malform_mpdu(aare_tb_mpdu m);
    int pick;
    int index;
    int body;
    pick = rand_range(0, 4);
    index = rand_range(0, m.sub_offset.size() - 1);
    case (pick)
      0: begin
        body = rand_range(MAX_BODY + 1, 16'hFFFF);
        m.data[m.sub_offset[index] + 12] = body[15:8];
        m.data[m.sub_offset[index] + 13] = body[7:0];
        classify_mpdu(m);
      end
      1: begin
        index = m.sub_offset.size() - 1;
        body = m.sub_length[index] + rand_range(1, 40);
        if (body > MAX_BODY) body = MAX_BODY + 1;
        m.data[m.sub_offset[index] + 12] = body[15:8];
        m.data[m.sub_offset[index] + 13] = body[7:0];
        classify_mpdu(m);
      end
      2: if (pad4(m.length) + 13 <= MAX_MPDU) mpdu_set_length(m, pad4(m.length) + rand_range(1, 13));
      3: if (m.beats > 1) mpdu_set_last(m, rand_range(0, m.beats - 2));
      default: mpdu_set_last(m, m.beats + rand_range(0, 3));
    endcase
  endfunction

  function automatic aare_tb_mpdu build_mpdu();
    aare_tb_mpdu m;
    int station;
    int target;
    longint unsigned pn;
    station = rand_range(gen_rx_station_low, gen_rx_station_high);
    if (rx_generated_pn[station] != 0 && chance(gen_rx_replay_percent)) begin
      pn = rx_generated_pn[station] - rand_range(0, (rx_generated_pn[station] > 2) ? 2 : 0);
    end else begin
      pn = rx_generated_pn[station] + rand_range(1, 3);
      rx_generated_pn[station] = pn;
    end
    target = gen_rx_mixed ? mixed_mpdu_length(gen_rx_length_low, gen_rx_length_high)
                          : rand_range(gen_rx_length_low, gen_rx_length_high);
    m = make_mpdu_sized(station, rand_range(0, gen_rx_tid_high), pn, target, gen_rx_body_low, gen_rx_body_high);
    if (chance(gen_rx_bad_percent)) malform_mpdu(m);
    return m;
  endfunction

  function automatic aare_tb_mpdu generate_mpdu();
    aare_tb_mpdu m;
    aare_tb_util::swap_state(rx_stream);
    m = build_mpdu();
    aare_tb_util::swap_state(rx_stream);
    return m;
  endfunction

  function automatic void gen_defaults();
    gen_tx_on             = 1'b0;
    gen_tx_station_low    = 0;
    gen_tx_station_high   = 15;
    gen_tx_length_low     = 60;
    gen_tx_length_high    = MAX_MSDU;
    gen_tx_mixed          = 1'b1;
    gen_tx_tid_count      = 4;
    gen_tx_tid_keep       = 80;
    gen_tx_bad_percent    = 0;
    gen_tx_tid_step       = 1'b0;
    gen_tx_subframe_fit   = 1'b0;
    gen_rx_on             = 1'b0;
    gen_rx_station_low    = 0;
    gen_rx_station_high   = 15;
    gen_rx_length_low     = 60;
    gen_rx_length_high    = MAX_MPDU;
    gen_rx_mixed          = 1'b1;
    gen_rx_body_low       = 46;
    gen_rx_body_high      = MAX_BODY;
    gen_rx_tid_high       = 7;
    gen_rx_replay_percent = 0;
    gen_rx_bad_percent    = 0;
  endfunction

  // ---- Firmware in mid-traffic ---------------------------------------------

  bit              fw_on;
  int              fw_station_low;
  int              fw_station_high;
  int              fw_interval;
  int              fw_writes;

  task automatic firmware_step();
    int station;
    int pick;
    int epoch;
    longint unsigned pn;
    logic [31:0] high;
    logic [31:0] value;
    station = rand_range(fw_station_low, fw_station_high);
    pick = rand_range(0, 99);
    epoch = reset_epoch;
    if (pick < 30) begin
      if (tx_pending_pn[station].size() < 2) begin
        tx_station_write(station, 3'b001, rand48() >> 2, 0);
        fw_writes++;
      end
    end else if (pick < 50) begin
      if (tx_pending_pn[station].size() < 2) begin
        tx_station_write(station, 3'b011, rand48() >> 2, rand_range(0, 2));
        fw_writes++;
      end
    end else if (pick < 60) begin
      if (tx_pending_pn[station].size() == 0 && cycle > tx_grace_until[station]) begin
        tx_station_write(station, 3'b010, rand48(), rand_range(0, 2));
        fw_writes++;
      end
    end else if (pick < 75) begin
      station_read(0, station, pn, high, epoch);
      if (epoch == reset_epoch && !reg_aborted && tx_pending_pn[station].size() == 0 && pn < tx_next_pn[station])
        fail($sformatf("transmit station %0d reads next PN %h below the next expected %h", station, pn, tx_next_pn[station]));
      if (epoch == reset_epoch && !reg_aborted && high[17:16] != tx_code_written[station][1:0])
        fail($sformatf("transmit station %0d reads code %0d, last written %0d", station, high[17:16], tx_code_written[station]));
    end else if (pick < 80) begin
      tx_station_write(station, 3'b011, rand48(), 3);
    end else if (pick < 90) begin
      reg_read(A_TX_USED, value, epoch);
      if (epoch == reset_epoch && !reg_aborted && value > tx_quota_high)
        fail($sformatf("TX_USED %0d above the transmit quota %0d", value, tx_quota_high));
      reg_read(A_RX_USED, value, epoch);
      if (epoch == reset_epoch && !reg_aborted && value > rx_quota_high)
        fail($sformatf("RX_USED %0d above the receive quota %0d", value, rx_quota_high));
    end else begin
      reg_read(A_STATUS, value, epoch);
      if (epoch == reset_epoch && !reg_aborted && value[0] != 1'b1)
        fail($sformatf("STATUS %h without init_done in mid-traffic", value));
    end
  endtask

  // The interval comes from a stream of its own, so that the thread leaves
  // the common stream alone while firmware is off and a draw repeats alone.
  longint unsigned fw_stream;

  task automatic firmware_thread();
    int interval;
    forever begin
      aare_tb_util::swap_state(fw_stream);
      interval = rand_range(fw_interval / 2, fw_interval + fw_interval / 2);
      aare_tb_util::swap_state(fw_stream);
      wait_cycles(interval);
      if (fw_on && !reset_phase && high_run > 300) firmware_step();
    end
  endtask

  // ---- Model reset ---------------------------------------------------------

  function automatic void clear_models();
    if (tx_current != null) begin
      tx_current.accepted = -1;
      tx_pending.push_front(tx_current);
      tx_current = null;
    end
    if (rx_current != null) begin
      rx_current.accepted = -1;
      rx_pending.push_front(rx_current);
      rx_current = null;
    end
    tx_beat = 0;
    rx_beat = 0;
    tx_real = 1'b0;
    rx_real = 1'b0;
    for (int s = 0; s < 256; s++) begin
      tx_queue[s].delete();
      tx_pending_pn[s].delete();
      tx_pending_code[s].delete();
      tx_next_pn[s]      = 0;
      tx_code[s]         = 0;
      tx_code_written[s] = 0;
      tx_grace_limit[s]  = 0;
      tx_grace_until[s]  = 0;
      tx_strict[s]       = 1'b0;
      rx_last_pn[s]      = 0;
      rx_seen[s]         = 1'b0;
    end
    tx_queued_total = 0;
    rx_expect.delete();
    for (int i = 0; i < 7; i++) begin
      counter_base[i]  = 0;
      event_count[i]   = 0;
      counter_slack[i] = 0;
    end
    tx_starts        = 0;
    rx_starts        = 0;
    rx_frame_starts  = 0;
    held_command_ack = 0;
    tx_quota       = QUOTA_RESET;
    rx_quota       = QUOTA_RESET;
    tx_quota_high  = QUOTA_RESET;
    rx_quota_high  = QUOTA_RESET;
    flag_quota     = 1'b0;
    flag_code      = 1'b0;
    stx_beat       = 0;
    hrx_beat       = 0;
    hrx_frame      = null;
    reg_abort_all();
    reset_epoch++;
  endfunction

  // ---- Falling-edge engine -------------------------------------------------

  int              reset_request;
  int              reset_count;
  longint          reset_not_before;
  int              reset_read_delay;
  bit              reset_hold_inputs;
  aare_tb_reg_request reset_read;

  // Inputs change on falling edges
  always @(negedge clk) begin
    output_snapshot = port_outputs;

    // Reset for reset_count edges
    if (reset_request > 0 && cycle >= reset_not_before) begin
      rst_n            = 1'b0;
      reset_phase      = 1'b1;
      reset_count      = reset_request;
      reset_request    = 0;
      reset_fall_cycle = cycle;
      clear_models();

      // Read raised a set number of cycles into the reset
      if (reset_read_delay >= 0) begin
        reset_read            = reg_post(1'b0, A_ID, 0);
        reset_read.in_reset   = 1'b1;
        reset_read.not_before = cycle + reset_read_delay;
      end
    end else if (reset_phase) begin
      reset_count--;
      if (reset_count <= 0) begin
        rst_n         = 1'b1;
        reset_phase   = 1'b0;
        release_cycle = cycle;
      end
    end

    // Stream sources
    if (!reset_phase) begin
      while (gen_tx_on && tx_pending.size() < 4) tx_pending.push_back(generate_msdu());
      while (gen_rx_on && rx_pending.size() < 3) rx_pending.push_back(generate_mpdu());
    end
    // Held inputs keep the mid-frame beat on offer through the reset.
    if (reset_phase) begin
      if (!reset_hold_inputs) begin
        host_tx_valid = idle32() & 1;
        host_tx_data  = idle128();
        host_tx_last  = idle32() & 1;
        host_tx_sta   = idle32();
        host_tx_tid   = idle32();
        host_tx_len   = idle32();
        host_tx_pn    = idle48();
        sec_rx_valid  = idle32() & 1;
        sec_rx_data   = idle128();
        sec_rx_last   = idle32() & 1;
        sec_rx_sta    = idle32();
        sec_rx_tid    = idle32();
        sec_rx_len    = idle32();
        sec_rx_pn     = idle48();
      end
      sec_tx_ready  = 1'b1;
      host_rx_ready = 1'b1;
      tx_real       = 1'b0;
      rx_real       = 1'b0;
    end else begin
      drive_host_tx();
      drive_sec_rx();
      sec_tx_ready  = sec_tx_sink();
      host_rx_ready = sink_ready(host_rx_busy_percent);
    end

    // Register port
    register_step();
  end

  // Returns on a falling edge inside the reset, after the models are cleared.
  task automatic reset_assert(input int length);
    reset_request = length;
    while (!reset_phase) @(negedge clk);
  endtask

  task automatic wait_release();
    while (reset_phase) @(negedge clk);
  endtask

  // A request posted inside a reset is issued on the edge where rst_n rises.
  function automatic aare_tb_reg_request reg_post(bit write, logic [11:0] address, logic [31:0] wdata);
    aare_tb_reg_request request;
    request         = new;
    request.write   = write;
    request.address = address;
    request.data    = wdata;
    request.epoch   = reset_epoch;
    request.timeout = 3000;
    reg_queue.push_back(request);
    return request;
  endfunction

  task automatic reg_finish(input aare_tb_reg_request request);
    while (!request.done) @(negedge clk);
    reg_aborted        = request.aborted;
    reg_last_ack_cycle = request.ack_cycle;
  endtask

  task automatic check_after_sweep(input string where);
    logic [31:0] value;
    wait_ready();
    reg_read(A_STATUS, value);
    if (value[0] != 1'b1 || value[31:2] != 0)
      fail($sformatf("%s: STATUS %h after the sweep", where, value));
    if (cycle - release_cycle < 256)
      fail($sformatf("%s: ports ready %0d cycles after reset, before the sweep could end", where, cycle - release_cycle));
  endtask

  // The action picks the access in the first cycle after reset (0 none, 1 read,
  // 2 quota write, 3 and 4 transmit and receive station 255, 5 station read).
  task automatic reset_with_access(input int length, input int action, input bit hold = 1'b0);
    aare_tb_reg_request first;
    logic [11:0] address;
    logic [31:0] expected;
    longint unsigned pn;
    int pick;
    int quota;
    int code;
    bit held;
    aare_tb_reg_request during;
    first = null;
    reset_assert(length);
    held = (reg_current != null);

    // An access raised inside the reset is held and served first afterwards.
    if (hold) begin
      during            = new;
      during.write      = chance(50);
      during.address    = during.write ? (chance(50) ? A_TX_QUOTA : A_COUNTERS + 4 * rand_range(0, 6))
                                       : A_ID + 4 * rand_range(0, 19);
      during.data       = during.address == A_TX_QUOTA ? rand_range(37, CELLS - QUOTA_RESET) : rand32();
      during.epoch      = -1;
      during.in_reset   = 1'b1;
      during.not_before = cycle + 2;
      during.timeout    = 3000;
      reg_queue.push_back(during);
      held = 1'b1;
    end
    case (action)
      1: begin
        pick = rand_range(0, 12);
        case (pick)
          0:       begin address = A_ID;          expected = ID_VALUE;     end
          1:       begin address = A_STATUS;      expected = 0;            end
          2:       begin address = A_FLAGS;       expected = 0;            end
          3:       begin address = A_CONFIG;      expected = CONFIG_VALUE; end
          4:       begin address = A_TX_QUOTA;    expected = QUOTA_RESET;  end
          5:       begin address = A_RX_QUOTA;    expected = QUOTA_RESET;  end
          6:       begin address = A_TX_USED;     expected = 0;            end
          7:       begin address = A_RX_USED;     expected = 0;            end
          8:       begin address = A_STA_INDEX;   expected = 0;            end
          9:       begin address = A_STA_DATA0;   expected = 0;            end
          10:      begin address = A_STA_DATA1;   expected = 0;            end
          default: begin address = A_COUNTERS + 4 * rand_range(0, 6); expected = 0; end
        endcase
        first = reg_post(1'b0, address, 0);
        reg_finish(first);
        if (!held && first.result != expected)
          fail($sformatf("register %h read in the first cycle after reset: %h, expected the reset value %h",
                         address, first.result, expected));
        check_after_sweep("reset with a first-cycle read");
      end
      2: begin
        quota = rand_range(37, CELLS - QUOTA_RESET);
        first = reg_post(1'b1, A_TX_QUOTA, quota);
        reg_finish(first);
        model_quota_write(1'b0, quota);
        check_after_sweep("reset with a first-cycle quota write");
        reg_expect(A_TX_QUOTA, tx_quota, "transmit quota written in the first cycle after reset");
      end
      3: begin
        pn   = rand48() >> 1;
        code = rand_range(1, 2);
        first = reg_post(1'b1, A_STA_INDEX, 255);
        reg_finish(first);
        reg_write(A_STA_DATA0, pn[31:0]);
        reg_write(A_STA_DATA1, {14'h0, code[1:0], pn[47:32]});
        tx_pending_pn[255].push_back(pn);
        tx_pending_code[255].push_back(code);
        tx_code_written[255] = code;
        reg_write(A_STA_COMMAND, 32'h6);
        if (reg_last_ack_cycle - release_cycle < 256)
          fail($sformatf("STA_COMMAND acknowledged %0d cycles after reset, inside the sweep", reg_last_ack_cycle - release_cycle));
        check_after_sweep("reset with a station 255 write");
        check_tx_station(255, "transmit station 255 written in the first cycle after reset");
      end
      4: begin
        pn = rand48() >> 1;
        first = reg_post(1'b1, A_STA_INDEX, 32'h1FF);
        reg_finish(first);
        reg_write(A_STA_DATA0, pn[31:0]);
        reg_write(A_STA_DATA1, {15'h0, 1'b1, pn[47:32]});
        rx_last_pn[255] = pn;
        rx_seen[255]    = 1'b1;
        reg_write(A_STA_COMMAND, 32'h6);
        if (reg_last_ack_cycle - release_cycle < 256)
          fail($sformatf("STA_COMMAND acknowledged %0d cycles after reset, inside the sweep", reg_last_ack_cycle - release_cycle));
        check_after_sweep("reset with a receive station 255 write");
        check_rx_station(255, "receive station 255 written in the first cycle after reset");
      end
      5: begin
        pick = rand_range(0, 255);
        first = reg_post(1'b1, A_STA_INDEX, pick);
        reg_finish(first);
        reg_write(A_STA_COMMAND, 32'h1);
        if (reg_last_ack_cycle - release_cycle < 256)
          fail($sformatf("STA_COMMAND read acknowledged %0d cycles after reset, inside the sweep", reg_last_ack_cycle - release_cycle));
        reg_expect(A_STA_DATA0, 0, "station read right after reset, low word");
        reg_expect(A_STA_DATA1, 0, "station read right after reset, high word");
        check_after_sweep("reset with a station read");
      end
      default: begin
        wait_release();
        check_after_sweep("reset");
      end
    endcase
    if (first != null) begin
      if (!held && first.ack_cycle - release_cycle > 8)
        fail($sformatf("first-cycle access acknowledged %0d cycles after reset", first.ack_cycle - release_cycle));
    end
  endtask

  task automatic power_on_reset();
    wait_release();
    check_after_sweep("power-on reset");
  endtask

  // ---- Test steps ----------------------------------------------------------

  function automatic void traffic_quiet();
    gen_defaults();
    tx_gap_percent       = 0;
    rx_gap_percent       = 0;
    sec_tx_busy_percent  = 0;
    host_rx_busy_percent = 0;
    sec_tx_stretch_low   = 0;
  endfunction

  task automatic send_msdu(input aare_tb_msdu m);
    tx_pending.push_back(m);
  endtask

  task automatic send_mpdu(input aare_tb_mpdu m);
    rx_pending.push_back(m);
  endtask

  function automatic bit inputs_busy();
    bit transmit_active;
    bit receive_active;
    transmit_active = (tx_current != null);
    receive_active  = (rx_current != null);
    return transmit_active || receive_active || tx_pending.size() != 0 || rx_pending.size() != 0;
  endfunction

  task automatic wait_sent(input int timeout = 40000);
    longint start;
    start = cycle;
    while (inputs_busy()) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("inputs not taken in %0d cycles (%0d MSDUs, %0d MPDUs left)", timeout, tx_pending.size(), rx_pending.size()));
        break;
      end
    end
  endtask

  task automatic wait_status_blocked(input bit expected, input string where);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      reg_read(A_STATUS, value);
      if (value[1] == expected) break;
      if (cycle - start > 3000) begin
        fail($sformatf("%s: STATUS[1] stays %0d", where, value[1]));
        break;
      end
      wait_cycles(10);
    end
  endtask

  // An all-ones next PN blocks the station once its first frame is queued.
  task automatic block_station(input int station, input aare_tb_msdu first);
    tx_station_write(station, 3'b001, PN_ALL_ONES, 0);
    send_msdu(first);
    wait_accepted_msdu(first);
    wait_status_blocked(1'b1, $sformatf("station %0d with an all-ones PN", station));
  endtask

  // Queue blocked, then release
  task automatic send_strict(input int station, input int code, input int lengths[$], input int tids[$],
                             input longint unsigned pn);
    aare_tb_msdu m;
    for (int i = 0; i < lengths.size(); i++) begin
      m = make_msdu(station, tids[i], lengths[i]);
      if (i == 0) block_station(station, m);
      else send_msdu(m);
    end
    wait_sent();
    wait_cycles(100);
    tx_strict[station] = 1'b1;
    tx_station_write(station, 3'b011, pn, code);
    drain($sformatf("strict queue on station %0d", station));
    tx_strict[station] = 1'b0;
    wait_status_blocked(1'b0, $sformatf("station %0d released", station));
  endtask

  function automatic bit amsdu_logged(int station, int length);
    foreach (amsdu_log_station[i])
      if (amsdu_log_station[i] == station && amsdu_log_length[i] == length) return 1'b1;
    return 1'b0;
  endfunction

  function automatic real min_rate(real rates[4]);
    real low;
    low = rates[0];
    for (int s = 1; s < 4; s++) if (rates[s] < low) low = rates[s];
    return low;
  endfunction

  // MSDUs of an epoch on sec_tx
  task automatic settle_host_tx(input int epoch);
    longint start;
    start = cycle;
    while (host_tx_unsettled[epoch] != 0) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("%0d host_tx MSDUs of a measured window did not start on sec_tx in 40000 cycles",
                       host_tx_unsettled[epoch]));
        break;
      end
    end
  endtask

  // All streams after warm-up
  // The window closes and the generators stop before host_tx settles, so
  // that no later beat counts and the settling overlaps the drain.
  task automatic measure_all(input int warm, input int window, output real rates[4]);
    longint start;
    longint cycles;
    wait_cycles(warm);
    stat_clear();
    start = cycle;
    wait_cycles(window);
    stat_open = 1'b0;
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    cycles = cycle - start;
    settle_host_tx(stat_epoch);
    for (int s = 0; s < 4; s++) rates[s] = stat_window_pct(s, cycles);
  endtask

  function automatic void print_rates(string what, real rates[4]);
    $display("rate %s, draw %0d: host_tx %0.2f sec_tx %0.2f sec_rx %0.2f host_rx %0.2f",
             what, draw_seed, rates[0], rates[1], rates[2], rates[3]);
    $display("frames %s, draw %0d: host_tx %0d sec_tx %0d sec_rx %0d host_rx %0d",
             what, draw_seed, stat_frames[0], stat_frames[1], stat_frames[2], stat_frames[3]);
  endfunction

  // ---- Draws ---------------------------------------------------------------

  localparam int   WORKLOAD_DRAWS = 4;
  localparam int   ALONE_DRAWS    = 4;
  localparam int   STRESS_DRAWS   = 32;

  int              draw_total;
  int              draw_only;
  int              draw_seed;
  longint          watch_from;

  // The draws of a rate run are seeds 1 to N. +draws=N sets N, and +draw=K
  // runs seed K alone.
  function automatic int draw_count(int fixed);
    if (draw_only > 0) return 1;
    return (draw_total > 0) ? draw_total : fixed;
  endfunction

  // A draw after the run's first starts from a reset, so that +draw=K
  // repeats it alone.
  task automatic draw_begin(input int index, input int count);
    draw_seed = (draw_only > 0) ? draw_only : index + 1;
    if (index > 0) reset_with_access(4, 0);
    draw_streams(test_name);
    watch_from = cycle;
    $display("draw %0d of %0d: seed %0d, cycle %0d", index + 1, count, draw_seed, cycle);
  endtask

  function automatic void draw_streams(string name);
    aare_tb_util::state = aare_tb_util::seed_state(draw_seed, name);
    tx_stream           = aare_tb_util::seed_state(draw_seed, {name, " host_tx"});
    rx_stream           = aare_tb_util::seed_state(draw_seed, {name, " sec_rx"});
    for (int s = 0; s < 256; s++) begin
      gen_tx_tid[s]      = 0;
      rx_generated_pn[s] = 0;
    end
  endfunction

  // Lowest rate over draws
  function automatic void draws_figure(string figure, real values[$]);
    string text;
    real low;
    low  = values[0];
    text = "";
    foreach (values[i]) begin
      if (values[i] < low) low = values[i];
      text = {text, $sformatf(" %0.2f", values[i])};
    end
    $display("%s over %0d draws:%s, lowest %0.2f", figure, values.size(), text, low);
    $display("FIGURE %s %0.6f", figure, low);
  endfunction

  function automatic real draws_median(real values[$]);
    real sorted[$];
    int middle;
    sorted = values;
    sorted.sort();
    middle = sorted.size() / 2;
    if (sorted.size() % 2 == 1) return sorted[middle];
    return (sorted[middle - 1] + sorted[middle]) / 2.0;
  endfunction

  // ---- Workload ------------------------------------------------------------

  task automatic test_workload();
    real lows[$];
    real lows_130byte[$];
    real low;
    int count;
    count = draw_count(WORKLOAD_DRAWS);
    for (int d = 0; d < count; d++) begin
      draw_begin(d, count);
      workload_draw(low);
      lows.push_back(low);
      workload_130byte_draw(low);
      lows_130byte.push_back(low);
    end
    draws_figure("rate_all_min_pct", lows);
    draws_figure("rate_130byte_min_pct", lows_130byte);
  endtask

  // 128-byte MSDUs and 130-byte MPDUs of one subframe
  // Each MPDU's 116-byte body takes one beat more on sec_rx than on host_rx.
  // The step does not fail the run. It starts from a reset with streams of
  // its own, so that +draw=K repeats it, and keeps the reset quotas and
  // station entries.
  task automatic workload_130byte_draw(output real low);
    real rates[4];
    reset_with_access(4, 0);
    draw_streams({test_name, " 130-byte"});
    traffic_quiet();
    gen_tx_station_low  = 0;
    gen_tx_station_high = 15;
    gen_tx_mixed        = 1'b0;
    gen_tx_length_low   = 128;
    gen_tx_length_high  = 128;
    gen_tx_tid_count    = 1;
    gen_rx_station_low  = 0;
    gen_rx_station_high = 15;
    gen_rx_mixed        = 1'b0;
    gen_rx_length_low   = 130;
    gen_rx_length_high  = 130;
    gen_rx_body_low     = 116;
    gen_rx_body_high    = 116;
    gen_rx_tid_high     = 0;
    gen_tx_on           = 1'b1;
    gen_rx_on           = 1'b1;
    measure_all(4000, 30000, rates);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    print_rates("128-byte MSDUs, 130-byte MPDUs of one subframe", rates);
    drain("130-byte MPDUs");
    check_counters("130-byte MPDUs");
    low = min_rate(rates);
  endtask

  task automatic workload_draw(output real low);
    real rates[4];
    traffic_quiet();
    tx_msdu_per_amsdu_max = 0;
    for (int s = 0; s < 48; s++) if (s % 3 != 0) tx_station_write(s, 3'b010, 0, s % 3);
    gen_tx_station_low  = 0;
    gen_tx_station_high = 47;
    gen_tx_tid_count    = 4;
    gen_tx_tid_keep     = 85;
    gen_rx_station_low  = 0;
    gen_rx_station_high = 47;
    gen_tx_on           = 1'b1;
    gen_rx_on           = 1'b1;
    measure_all(2000, 24000, rates);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    print_rates("all four streams, mixed sizes", rates);
    $display("largest A-MSDU seen: %0d MSDUs", tx_msdu_per_amsdu_max);
    drain("workload");
    check_counters("workload");
    low = min_rate(rates);
  endtask

  // ---- Each stream alone ---------------------------------------------------

  // Fill with sec_tx held
  string host_gaps;
  string sec_gaps;

  int              fill_epoch;
  longint          fill_cycles;

  task automatic fill_transmit(input int limit_cells, input int kind, input int length = 0);
    aare_tb_msdu m;
    int cells;
    int count;
    cells = 0;
    count = 0;
    sec_tx_busy_percent = 100;
    aare_tb_util::swap_state(tx_stream);
    forever begin
      case (kind)
        0: m = build_msdu();
        1: m = make_msdu(200, 0, chance(50) ? 1500 : MAX_MSDU);
        3: m = make_msdu(203, 0, 96);
        4: m = make_msdu(204, 0, length);
        default: m = (count % 5 == 4) ? make_msdu(201, count % 2, 60) : make_msdu(202, 0, MAX_MSDU);
      endcase
      if (cells + (m.length + 63) / 64 > limit_cells) break;
      cells += (m.length + 63) / 64;
      count++;
      tx_pending.push_back(m);
    end
    aare_tb_util::swap_state(tx_stream);
    stat_clear();
    wait_sent();
    fill_epoch  = stat_epoch;
    fill_cycles = (stat_beats[HOST_TX] == 0) ? 1 : stat_last[HOST_TX] - stat_first[HOST_TX] + 1;
    host_gaps   = stat_gap_text(HOST_TX);
    wait_cycles(50);
  endtask

  // The fill's host_tx rate is known once its MSDUs have left.
  task automatic empty_transmit(output real sec_rate, output real host_rate);
    longint start;
    stat_clear();
    sec_tx_busy_percent = 0;
    start = cycle;
    while (tx_queued_total != 0 || stx_beat != 0) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("transmit buffer did not empty");
        break;
      end
    end
    sec_rate = stat_span_pct(SEC_TX);
    sec_gaps = stat_gap_text(SEC_TX);
    settle_host_tx(fill_epoch);
    host_rate = rate_pct(host_tx_credit[fill_epoch], fill_cycles);
    wait_cycles(50);
  endtask

  task automatic test_alone();
    real lows[$];
    real lows_5beat[$];
    real lows_receive_5beat[$];
    real lows_one_frame[$];
    real lows_host_short[$];
    real lows_receive_short[$];
    real low;
    real low_5beat;
    real low_receive_5beat;
    real low_one_frame;
    real low_host_short;
    real low_receive_short;
    int count;
    count = draw_count(ALONE_DRAWS);
    for (int d = 0; d < count; d++) begin
      draw_begin(d, count);
      alone_draw(low, low_5beat, low_receive_5beat);
      alone_short_draw(low_one_frame, low_host_short);
      alone_receive_short_draw(low_receive_short);
      lows.push_back(low);
      lows_5beat.push_back(low_5beat);
      lows_receive_5beat.push_back(low_receive_5beat);
      lows_one_frame.push_back(low_one_frame);
      lows_host_short.push_back(low_host_short);
      lows_receive_short.push_back(low_receive_short);
    end
    draws_figure("rate_alone_min_pct", lows);
    draws_figure("rate_alone_5beat_pct", lows_5beat);
    draws_figure("rate_alone_sec_rx_5beat_pct", lows_receive_5beat);
    draws_figure("rate_alone_sec_tx_1subframe_pct", lows_one_frame);
    draws_figure("rate_alone_host_tx_short_pct", lows_host_short);
    draws_figure("rate_alone_sec_rx_short_pct", lows_receive_short);
    bank_walk_sweep();
  endtask

  task automatic alone_draw(output real low, output real low_5beat, output real low_receive_5beat);
    real rates[$];
    real rate;
    real host_rate;
    int stall_before[5];
    longint start;
    aare_tb_mpdu p;
    int cells;
    int lengths[$];
    traffic_quiet();
    gen_tx_station_low  = 0;
    gen_tx_station_high = 31;
    tx_station_write(202, 3'b010, 0, 2);
    set_quotas(CELLS - 179, 179);

    // Mixed transmit traffic
    fill_transmit(TX_FILL_CELLS, 0);
    empty_transmit(rate, host_rate);
    $display("rate alone host_tx mixed: %0.2f (%s)", host_rate, host_gaps);
    rates.push_back(host_rate);
    $display("rate alone sec_tx mixed: %0.2f (%s)", rate, sec_gaps);
    rates.push_back(rate);

    // One deep station queue
    fill_transmit(TX_FILL_CELLS, 1);
    empty_transmit(rate, host_rate);
    $display("rate alone host_tx one station: %0.2f (%s)", host_rate, host_gaps);
    rates.push_back(host_rate);
    $display("rate alone sec_tx one station, deep queue: %0.2f (%s)", rate, sec_gaps);
    rates.push_back(rate);

    // 60-byte and 2,316-byte stations
    fill_transmit(TX_FILL_CELLS, 2);
    empty_transmit(rate, host_rate);
    $display("rate alone sec_tx two stations, 60 and 2,316 bytes: %0.2f (%s)", rate, sec_gaps);
    rates.push_back(rate);

    // Six-beat two-cell frames
    // Each frame's first and last link entries must be written before the
    // next frame closes its second cell, six beats later.
    fill_transmit(240, 3);
    empty_transmit(rate, host_rate);
    $display("rate alone host_tx one station, 96 bytes: %0.2f (%s)", host_rate, host_gaps);
    if (host_rate < 100.0)
      fail($sformatf("host_tx alone at %0.2f%% on 96-byte frames, below one beat per cycle", host_rate));
    rates.push_back(host_rate);
    drain("transmit alone");

    // Mixed receive traffic
    set_quotas(37, CELLS - 37);
    host_rx_busy_percent = 100;
    cells = 0;
    aare_tb_util::swap_state(rx_stream);
    for (int i = 0; i < 16; i++) begin
      rx_generated_pn[i] = rx_generated_pn[i] + 1;
      p = make_mpdu_sized(i, i % 8, rx_generated_pn[i], mixed_mpdu_length(60, MAX_MPDU), 46, MAX_BODY);
      if (cells + (p.length + 63) / 64 > CELLS - 37 - 4) break;
      cells += (p.length + 63) / 64;
      rx_pending.push_back(p);
    end
    aare_tb_util::swap_state(rx_stream);
    stat_clear();
    wait_sent();
    rate = stat_span_pct(SEC_RX);
    $display("rate alone sec_rx mixed: %0.2f (%s)", rate, stat_gap_text(SEC_RX));
    rates.push_back(rate);
    wait_cycles(50);
    stat_clear();
    host_rx_busy_percent = 0;
    while (rx_expect.size() != 0 || hrx_beat != 0) @(negedge clk);
    rate = stat_span_pct(HOST_RX);
    $display("rate alone host_rx mixed: %0.2f (%s)", rate, stat_gap_text(HOST_RX));
    rates.push_back(rate);
    drain("receive alone");
    set_quotas(QUOTA_RESET, QUOTA_RESET);
    check_counters("alone");

    low = rates[0];
    foreach (rates[i]) if (rates[i] < low) low = rates[i];

    // Five-beat two-cell frames
    lengths = '{65, 72, 80};
    foreach (lengths[i]) begin
      fill_transmit(160, 4, lengths[i]);
      empty_transmit(rate, host_rate);
      $display("rate alone host_tx one station, %0d bytes: %0.2f (%s)", lengths[i], host_rate, host_gaps);
      if (host_rate < 100.0)
        fail($sformatf("host_tx alone at %0.2f%% on %0d-byte frames, below one beat per cycle", host_rate, lengths[i]));
      if (i == 0 || host_rate < low_5beat) low_5beat = host_rate;
    end
    drain("five-beat frames alone");
    check_counters("five-beat frames alone");

    // Receive with host_rx ready
    lengths = '{60, 128};
    host_rx_busy_percent = 0;
    foreach (lengths[i]) begin
      aare_tb_util::swap_state(rx_stream);
      for (int m = 0; m < 240; m++) begin
        rx_generated_pn[m % 16] = rx_generated_pn[m % 16] + 1;
        rx_pending.push_back(make_mpdu_sized(m % 16, m % 8, rx_generated_pn[m % 16], lengths[i],
                                             lengths[i] - 14, lengths[i] - 14));
      end
      aare_tb_util::swap_state(rx_stream);
      stat_clear();
      wait_sent();
      rate = stat_span_pct(SEC_RX);
      $display("rate alone sec_rx with host_rx ready, %0d bytes: %0.2f (%s)", lengths[i], rate, stat_gap_text(SEC_RX));
      if (rate < 100.0) fail($sformatf("sec_rx alone at %0.2f%% on %0d-byte MPDUs with host_rx ready, below one beat per cycle", rate, lengths[i]));
      drain("receive alone with host_rx ready");
    end
    check_counters("receive alone with host_rx ready");

    // Five-beat single-subframe MPDUs
    // This step does not fail the run. Its lowest draw is a goal of the
    // sign-off configuration, where a miss stands as a pending figure.
    lengths = '{65, 72, 80};
    foreach (lengths[i]) begin
      aare_tb_util::swap_state(rx_stream);
      for (int m = 0; m < 240; m++) begin
        rx_generated_pn[m % 16] = rx_generated_pn[m % 16] + 1;
        rx_pending.push_back(make_mpdu_sized(m % 16, m % 8, rx_generated_pn[m % 16], lengths[i],
                                             lengths[i] - 14, lengths[i] - 14));
      end
      aare_tb_util::swap_state(rx_stream);
      stat_clear();
      stall_before = '{default: 0};
      start = cycle;
      while (inputs_busy()) begin
        @(posedge clk);
        if (sec_rx_valid && !sec_rx_ready && rx_beat < 5) stall_before[rx_beat]++;
        if (cycle - start > 40000) begin
          fail($sformatf("inputs not taken in 40000 cycles (%0d MPDUs left)", rx_pending.size()));
          break;
        end
      end
      rate = stat_span_pct(SEC_RX);
      $display("rate alone sec_rx with host_rx ready, %0d bytes, one subframe: %0.2f (%s)", lengths[i], rate,
               stat_gap_text(SEC_RX));
      $display("sec_rx_ready low before beats 0 to 4: %0d %0d %0d %0d %0d", stall_before[0], stall_before[1],
               stall_before[2], stall_before[3], stall_before[4]);
      if (i == 0 || rate < low_receive_5beat) low_receive_5beat = rate;
      drain("five-beat MPDUs alone");
    end
    check_counters("five-beat MPDUs alone");
  endtask

  // Neither step fails the run. Their lowest draws are goals of the
  // sign-off configuration.
  task automatic alone_short_draw(output real low_one_frame, output real low_host_short);
    real rates[4];
    real rate;
    real host_rate;
    int lengths[$];
    int cells;
    int stations;
    logic [31:0] used;
    int used_high;
    bit measured;
    string gaps;

    // One-frame A-MSDUs on sec_tx
    // A station's TID changes with each frame, so every MSDU is an A-MSDU of
    // its own. 300 MSDUs on 64 stations fill the buffer with sec_tx held, or
    // fewer where the transmit quota cannot take them (292 of two cells at 12
    // banks).
    traffic_quiet();
    set_quotas(CELLS - 179, 179);
    gen_tx_station_low  = 0;
    gen_tx_station_high = 63;
    gen_tx_mixed        = 1'b0;
    gen_tx_tid_count    = 2;
    gen_tx_tid_step     = 1'b1;
    lengths = '{53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 72, 87, 120};
    foreach (lengths[i]) begin
      gen_tx_length_low  = lengths[i];
      gen_tx_length_high = lengths[i];
      cells = 300 * ((lengths[i] + 63) / 64);
      fill_transmit((cells < TX_FILL_CELLS) ? cells : TX_FILL_CELLS, 0);
      empty_transmit(rate, host_rate);
      $display("rate alone sec_tx, one-frame A-MSDUs of %0d bytes: %0.2f (%s)", lengths[i], rate, sec_gaps);
      if (i == 0 || rate < low_one_frame) low_one_frame = rate;
    end
    drain("one-frame A-MSDUs alone");
    set_quotas(QUOTA_RESET, QUOTA_RESET);
    check_counters("one-frame A-MSDUs alone");

    // Short frames on host_tx
    // Each subframe takes no more beats than its frame, so sec_tx, always
    // ready, cannot hold host_tx back. TX_USED is read meanwhile to show
    // that the quota has room.
    traffic_quiet();
    stations = 1 + (draw_seed - 1) * 5 % 16;
    gen_tx_station_low  = 0;
    gen_tx_station_high = stations - 1;
    gen_tx_mixed        = 1'b0;
    gen_tx_length_low   = 49;
    gen_tx_length_high  = 200;
    gen_tx_subframe_fit = 1'b1;
    gen_tx_tid_count    = 2;
    gen_tx_tid_keep     = 50;
    gen_tx_on           = 1'b1;
    used_high = 0;
    measured  = 1'b0;
    fork
      begin
        measure_all(1000, 20000, rates);
        gaps     = stat_gap_text(HOST_TX);
        measured = 1'b1;
      end
      while (!measured) begin
        reg_read(A_TX_USED, used);
        if (used > used_high) used_high = used;
        wait_cycles(250);
      end
    join
    gen_tx_on = 1'b0;
    $display("rate alone host_tx, 49 to 200 bytes on %0d stations: %0.2f (%s), TX_USED at most %0d of %0d",
             stations, rates[HOST_TX], gaps, used_high, tx_quota);
    low_host_short = rates[HOST_TX];
    drain("short frames on host_tx alone");
    check_counters("short frames on host_tx alone");
  endtask

  // Short MPDUs on sec_rx
  // Each MPDU carries one MSDU of 37 to 120 bytes, so the splitter reads
  // every beat that the receive writer writes, a fixed distance behind it.
  // The step starts from a reset with streams of its own, so that +draw=K
  // repeats it alone.
  task automatic alone_receive_short_draw(output real low);
    real rates[4];
    int stations;
    reset_with_access(4, 0);
    draw_streams({test_name, " short receive"});
    traffic_quiet();
    stations = 1 + (draw_seed - 1) * 5 % 8;
    gen_rx_station_low  = 0;
    gen_rx_station_high = stations - 1;
    gen_rx_tid_high     = 0;
    gen_rx_mixed        = 1'b0;
    gen_rx_length_low   = 51;
    gen_rx_length_high  = 134;
    gen_rx_body_low     = 0;
    gen_rx_on           = 1'b1;
    measure_all(3000, 20000, rates);
    gen_rx_on = 1'b0;
    $display("rate alone sec_rx, 51 to 134-byte MPDUs of one subframe on %0d stations: %0.2f (%s), host_rx %0.2f",
             stations, rates[SEC_RX], stat_gap_text(SEC_RX), rates[HOST_RX]);
    if (rates[SEC_RX] < 100.0)
      fail($sformatf("sec_rx alone at %0.2f%% on 51 to 134-byte MPDUs of one subframe, below one beat per cycle",
                     rates[SEC_RX]));
    low = rates[SEC_RX];
    drain("short MPDUs on sec_rx alone");
    check_counters("short MPDUs on sec_rx alone");
  endtask

  // ---- Bank walk of the two writers ----------------------------------------

  localparam int BANK_WALK_OFFSETS = 24;

  // One whole-cell frame on each input from reset, sec_rx starting a given
  // number of cycles after host_tx, with both outputs held. The offsets at
  // which the writers meet on a bank must repeat after one cycle per bank and
  // not after 8, which they would if either writer kept to two quads.
  task automatic bank_walk_sweep();
    aare_tb_msdu m;
    aare_tb_mpdu p;
    longint start;
    int lost [BANK_WALK_OFFSETS];
    int meetings;
    bit period_8;
    bit repeating;
    string text;

    for (int offset = 0; offset < BANK_WALK_OFFSETS; offset++) begin
      reset_with_access(4, 0);
      traffic_quiet();
      sec_tx_busy_percent  = 100;
      host_rx_busy_percent = 100;
      start = cycle + 10;
      m = make_msdu(5, 0, 2304);
      m.not_before = start;
      rx_generated_pn[7] = rx_generated_pn[7] + 1;
      p = make_mpdu_sized(7, 0, rx_generated_pn[7], 2304, 2290, 2290);
      p.not_before = start + offset;
      send_msdu(m);
      send_mpdu(p);
      stat_clear();
      wait_sent();
      lost[offset] = int'(stat_last[HOST_TX] - stat_first[HOST_TX] + 1 - stat_beats[HOST_TX])
                   + int'(stat_last[SEC_RX] - stat_first[SEC_RX] + 1 - stat_beats[SEC_RX]);
      if (lost[offset] > 1)
        fail($sformatf("host_tx and sec_rx lost %0d cycles at offset %0d, so their writers met on a bank more than once",
                       lost[offset], offset));
      drain("bank walk");
    end

    // Offsets that cost a cycle
    meetings  = 0;
    period_8  = 1'b1;
    repeating = 1'b1;
    text      = "";
    for (int offset = 0; offset < BANK_WALK_OFFSETS; offset++) begin
      if (lost[offset] != 0) text = {text, $sformatf(" %0d", offset)};
      if (offset < BANKS && lost[offset] != 0) meetings++;
      if (offset < BANK_WALK_OFFSETS - 8 && lost[offset] != lost[offset + 8]) period_8 = 1'b0;
      if (offset < BANK_WALK_OFFSETS - BANKS && lost[offset] != lost[offset + BANKS]) repeating = 1'b0;
    end
    $display("bank walk: host_tx and sec_rx lose a cycle at sec_rx offsets%s of 0 to %0d", text,
             BANK_WALK_OFFSETS - 1);
    if (meetings == 0) fail($sformatf("bank walk: the writers never met on a bank at offsets 0 to %0d", BANKS - 1));
    if (!repeating) fail($sformatf("bank walk: the meeting offsets do not repeat after %0d cycles", BANKS));
    if (period_8) fail("bank walk: the meeting offsets repeat after 8 cycles, so a writer keeps to two quads");
  endtask

  // ---- Queue hazards -------------------------------------------------------

  localparam int LINK_RACE_DRAWS = 40;

  task automatic enqueue_sweep(input int variant, input int offsets[$]);
    aare_tb_msdu first;
    aare_tb_msdu extra;
    aare_tb_msdu second;
    int station;
    station = 103;
    foreach (offsets[i]) begin
      case (variant)
        0: begin
          first  = make_msdu(station, 1, 60);
          second = make_msdu(station, 1, 60);
        end
        1: begin
          first  = make_msdu(station, 2, 300);
          second = make_msdu(station, 3, 60);
        end
        2: begin
          extra  = make_msdu(station, 4, 60);
          first  = make_msdu(station, 4, 61);
          second = make_msdu(station, 4, 200);
          send_msdu(extra);
        end
        default: begin
          first  = make_msdu(station, 5, MAX_MSDU);
          second = make_msdu(station, 5, 64);
        end
      endcase
      send_msdu(first);
      wait_accepted_msdu(first);
      second.not_before = first.accepted + offsets[i];
      send_msdu(second);
      drain($sformatf("enqueue sweep %0d offset %0d", variant, offsets[i]), 5000);
    end
  endtask

  task automatic test_deep_queue();
    real rates[4];
    int pattern;
    longint stop;
    traffic_quiet();

    // Deep queue, fed continuously
    gen_tx_station_low  = 100;
    gen_tx_station_high = 100;
    gen_tx_mixed        = 1'b0;
    gen_tx_length_low   = 1500;
    gen_tx_length_high  = 1500;
    gen_tx_tid_keep     = 100;
    gen_tx_on           = 1'b1;
    fork
      begin
        while (gen_tx_on) begin
          gen_tx_length_high = chance(50) ? 1500 : MAX_MSDU;
          gen_tx_length_low  = gen_tx_length_high;
          @(negedge clk);
        end
      end
    join_none
    measure_all(1000, 5000, rates);
    gen_tx_on = 1'b0;
    $display("rate one station, deep queue: host_tx %0.2f sec_tx %0.2f", rates[HOST_TX], rates[SEC_TX]);
    drain("deep queue");
    check_tx_station(100, "deep queue");
    $display("FIGURE rate_deep_station_pct %0.6f", rates[SEC_TX]);

    // Short station between long A-MSDUs
    tx_station_write(102, 3'b010, 0, 2);
    stop = cycle + 6000;
    pattern = 0;
    stat_clear();
    fork
      begin
        measure_all(1000, 5000, rates);
      end
      begin
        while (cycle < stop) begin
          if (tx_pending.size() < 4) begin
            if (pattern % 5 == 4) send_msdu(make_msdu(101, pattern % 2, 60));
            else send_msdu(make_msdu(102, 0, MAX_MSDU));
            pattern++;
          end
          @(negedge clk);
        end
      end
    join
    $display("rate two stations, 60 and 2,316 bytes: host_tx %0.2f sec_tx %0.2f", rates[HOST_TX], rates[SEC_TX]);
    drain("two stations");
    $display("FIGURE rate_two_station_pct %0.6f", rates[SEC_TX]);
    check_counters("deep queue");
  endtask

  // Transmit frames of two or three beats to many stations race the walker's
  // opens while sec_rx loads the link banks. Now and then a station that
  // holds one frame is opened just after its second frame's enqueue, whose
  // merge then waits behind the merges of other stations.
  task automatic link_race(input int stations, input int length_low, input int length_high, input int cycles);
    traffic_quiet();
    gen_tx_mixed        = 1'b0;
    gen_tx_station_low  = 120;
    gen_tx_station_high = 120 + stations - 1;
    gen_tx_length_low   = length_low;
    gen_tx_length_high  = length_high;
    gen_tx_tid_keep     = 0;
    gen_tx_tid_count    = 2;
    gen_rx_mixed        = 1'b0;
    gen_rx_length_low   = 65;
    gen_rx_length_high  = 256;
    gen_rx_body_low     = 0;
    gen_rx_body_high    = 100;
    gen_rx_on           = 1'b1;
    gen_tx_on           = 1'b1;
    wait_cycles(cycles);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    drain($sformatf("link race, %0d stations, %0d to %0d bytes", stations, length_low, length_high));
    check_counters("link race");
  endtask

  // Queues are short only for a few hundred cycles after they start empty, so
  // the race runs in short draws. Each starts from a reset with random streams
  // of its own, and offers the same frames whatever ran before it.
  task automatic link_race_draws(input int count);
    for (int k = 1; k <= count; k++) begin
      reset_with_access(4, 0);
      aare_tb_util::state = aare_tb_util::seed_state(k, "link race");
      tx_stream           = aare_tb_util::seed_state(k, "link race host_tx");
      rx_stream           = aare_tb_util::seed_state(k, "link race sec_rx");
      for (int s = 0; s < 256; s++) begin
        gen_tx_tid[s]      = 0;
        rx_generated_pn[s] = 0;
      end
      watch_from = cycle;
      link_race(32, 17, 48, 800);
    end
    note($sformatf("link race: %0d draws", count));
  endtask

  task automatic test_queue_race();
    int offsets[$];
    int lengths[$];
    int tids[$];
    int cells;
    aare_tb_msdu m;
    traffic_quiet();

    // Single cells before other TIDs
    lengths = '{60, 60, 100, 64, 65, 13, MAX_MSDU, 64, 60, 16, 17, 48};
    tids    = '{1, 1, 2, 2, 2, 3, 3, 3, 1, 1, 4, 4};
    send_strict(104, 0, lengths, tids, 1000);
    lengths.delete();
    tids.delete();
    for (int i = 0; i < 40; i++) begin
      case (rand_range(0, 7))
        0: lengths.push_back(13);
        1: lengths.push_back(rand_range(14, 48));
        2: lengths.push_back(rand_range(49, 64));
        3: lengths.push_back(65);
        4: lengths.push_back(rand_range(66, 300));
        5: lengths.push_back(1500);
        6: lengths.push_back(MAX_MSDU);
        default: lengths.push_back(60);
      endcase
      tids.push_back(rand_range(0, 2));
    end

    // The station is blocked while its frames enter, and a frame beyond the
    // transmit quota would wait for ever, so the list keeps to the quota.
    cells = 0;
    foreach (lengths[i]) cells += (lengths[i] + 63) / 64;
    if (cells > tx_quota) begin
      while (cells > tx_quota) begin
        cells -= (lengths[lengths.size() - 1] + 63) / 64;
        void'(lengths.pop_back());
        void'(tids.pop_back());
      end
      note($sformatf("strict queue cut to %0d frames of %0d cells, within the transmit quota of %0d",
                     lengths.size(), cells, tx_quota));
    end
    send_strict(105, rand_range(0, 2), lengths, tids, rand48() >> 4);

    // Enqueue offset sweeps
    for (int d = 0; d <= 40; d++) offsets.push_back(d);
    enqueue_sweep(0, offsets);
    enqueue_sweep(2, offsets);
    sec_tx_busy_percent = 30;
    enqueue_sweep(1, offsets);
    sec_tx_busy_percent = 0;
    offsets.delete();
    for (int d = 0; d <= 170; d += 3) offsets.push_back(d);
    enqueue_sweep(3, offsets);

    // Sweep beside a busy station
    gen_defaults();
    gen_tx_station_low  = 110;
    gen_tx_station_high = 111;
    gen_tx_length_low   = 60;
    gen_tx_length_high  = 200;
    gen_tx_mixed        = 1'b0;
    offsets.delete();
    for (int d = 0; d <= 30; d++) offsets.push_back(d);
    for (int i = 0; i < offsets.size(); i++) begin
      m = make_msdu(103, 0, 60);
      send_msdu(m);
      send_msdu(make_msdu(110, 0, rand_range(60, 200)));
      wait_accepted_msdu(m);
      m = make_msdu(103, 0, rand_range(13, 130));
      m.not_before = cycle + offsets[i];
      send_msdu(m);
      drain($sformatf("enqueue sweep beside another station, offset %0d", offsets[i]), 5000);
    end
    check_tx_station(103, "enqueue sweep");
    check_counters("queue race");

    // Merges racing the open
    link_race_draws(LINK_RACE_DRAWS);
  endtask

  // ---- Firmware and station tables -----------------------------------------

  task automatic test_firmware();
    int lengths[$];
    int tids[$];
    logic [31:0] value;
    longint unsigned pn;
    logic [31:0] high;
    aare_tb_mpdu p;
    int bodies[$];
    traffic_quiet();
    amsdu_log_on = 1'b1;

    // Largest A-MSDU per code
    lengths = '{MAX_MSDU, 1517, MAX_MSDU, 1518, 1519, MAX_MSDU, 1517, MAX_MSDU, 60};
    tids    = '{0, 0, 1, 1, 2, 2, 3, 3, 4};
    send_strict(112, 0, lengths, tids, 77);
    if (!amsdu_logged(112, 3839)) fail("no 3,839-byte A-MSDU for code 0");
    lengths = '{MAX_MSDU, MAX_MSDU, MAX_MSDU, 973, MAX_MSDU, MAX_MSDU, MAX_MSDU, 974, 60};
    tids    = '{0, 0, 0, 0, 1, 1, 1, 1, 1};
    send_strict(113, 1, lengths, tids, 1);
    if (!amsdu_logged(113, 7935)) fail("no 7,935-byte A-MSDU for code 1");
    lengths = '{MAX_MSDU, MAX_MSDU, MAX_MSDU, MAX_MSDU, 2172, MAX_MSDU, MAX_MSDU, MAX_MSDU, MAX_MSDU, 2173, 13};
    tids    = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
    send_strict(114, 2, lengths, tids, PN_ALL_ONES - 20);
    if (!amsdu_logged(114, 11454)) fail("no 11,454-byte A-MSDU for code 2");
    check_tx_station(114, "after the largest A-MSDUs");
    clear_flags();

    // PN exhaustion
    tx_station_write(120, 3'b001, PN_ALL_ONES - 1, 0);
    send_msdu(make_msdu(120, 0, 100));
    send_msdu(make_msdu(120, 1, 100));
    send_msdu(make_msdu(120, 2, 100));
    send_msdu(make_msdu(121, 0, 100));
    wait_sent();
    wait_status_blocked(1'b1, "station 120 reaching the all-ones PN");
    wait_cycles(200);
    if (tx_queue[120].size() != 2 || tx_queue[121].size() != 0)
      fail($sformatf("after PN exhaustion station 120 holds %0d frames (expected 2), station 121 %0d (expected 0)",
                     tx_queue[120].size(), tx_queue[121].size()));
    check_flags("PN exhausted", 1'b1);
    station_read(0, 120, pn, high);
    if (pn != PN_ALL_ONES || high[18] != 1'b1)
      fail($sformatf("exhausted station 120 reads PN %h flag %0d", pn, high[18]));
    clear_flags();
    check_flags("exhausted flag cleared", 1'b0);
    wait_cycles(100);
    check_flags("blocked station is not walked again", 1'b0);
    reg_expect(A_STATUS, 32'h3, "STATUS with a blocked station");

    // Flag cleared with PN exhausted
    tx_station_write(120, 3'b100, 0, 0, 0);
    wait_cycles(100);
    check_flags("flag write leaves the PN exhausted", 1'b1);
    reg_expect(A_STATUS, 32'h3, "STATUS after the flag write");
    clear_flags();

    // Release by PN write
    tx_station_write(120, 3'b101, 5, 0, 0);
    drain("PN exhaustion released");
    reg_expect(A_STATUS, 32'h1, "STATUS after release");
    check_flags("after release", 1'b0);
    station_read(0, 120, pn, high);
    if (pn != 7 || high[18] != 1'b0)
      fail($sformatf("released station 120 reads PN %h flag %0d, expected 7 and 0", pn, high[18]));

    // PN carry into each bit
    for (int bit_index = 1; bit_index < 48; bit_index++) begin
      pn = ((rand48() << (bit_index + 1)) | ((64'd1 << bit_index) - 2)) & PN_ALL_ONES;
      tx_station_write(150 + bit_index % 4, 3'b001, pn, 0);
      for (int tid = 0; tid < 3; tid++) send_msdu(make_msdu(150 + bit_index % 4, tid, 60));
      if (bit_index % 4 == 3) drain("PN carries");
    end
    drain("PN carries");
    for (int s = 150; s < 154; s++) check_tx_station(s, "after PN carries");

    // Table writes in mid-traffic
    gen_tx_station_low  = 0;
    gen_tx_station_high = 11;
    gen_tx_tid_count    = 2;
    gen_tx_tid_keep     = 90;
    gen_rx_station_low  = 0;
    gen_rx_station_high = 11;
    gen_rx_length_high  = 4000;
    fw_station_low      = 0;
    fw_station_high     = 11;
    fw_interval         = 150;
    fw_on               = 1'b1;
    gen_tx_on           = 1'b1;
    gen_rx_on           = 1'b1;
    sec_tx_busy_percent = 10;
    wait_cycles(12000);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    fw_on     = 1'b0;
    drain("firmware in mid-traffic");
    $display("firmware writes in mid-traffic: %0d", fw_writes);
    for (int s = 0; s < 12; s++) check_tx_station(s, "after firmware in mid-traffic");
    check_flags("after firmware in mid-traffic", 1'b0);

    // Receive table writes
    rx_station_write(130, 3'b011, 100, 1);
    check_rx_station(130, "receive station written");
    bodies = '{100};
    send_mpdu(make_mpdu(130, 0, 100, bodies, 0, 0));
    send_mpdu(make_mpdu(130, 0, 99, bodies, 0, 0));
    send_mpdu(make_mpdu(130, 0, 101, bodies, 0, 0));
    drain("receive station written");
    check_rx_station(130, "receive station after traffic");
    rx_station_write(130, 3'b010, 0, 0);
    check_rx_station(130, "seen flag cleared");
    send_mpdu(make_mpdu(130, 0, 50, bodies, 0, 0));
    send_mpdu(make_mpdu(130, 0, 50, bodies, 0, 0));
    drain("seen flag cleared");
    rx_station_write(130, 3'b001, 70, 0);
    check_rx_station(130, "receive PN written alone");
    send_mpdu(make_mpdu(130, 0, 70, bodies, 0, 0));
    send_mpdu(make_mpdu(130, 0, 71, bodies, 0, 0));
    drain("receive PN written alone");
    check_rx_station(130, "receive station at the end");
    check_counters("firmware");
  endtask

  // ---- Quotas --------------------------------------------------------------

  task automatic test_quota();
    bit waiting;
    logic [31:0] used;
    logic [31:0] value;
    aare_tb_msdu m;
    aare_tb_msdu big;
    aare_tb_mpdu p;
    int held;
    int bodies[$];
    int refusals[$];
    longint start;
    traffic_quiet();

    // Quota bounds
    write_quota(1'b0, 36);
    write_quota(1'b0, 37);
    write_quota(1'b0, CELLS - QUOTA_RESET);
    write_quota(1'b0, CELLS - QUOTA_RESET + 1);
    write_quota(1'b1, 178);
    write_quota(1'b1, 179);
    write_quota(1'b0, CELLS - 179);
    write_quota(1'b0, CELLS - 178);
    write_quota(1'b1, 180);
    write_quota(1'b0, 0);
    write_quota(1'b0, 2047);
    write_quota(1'b1, 2047);
    check_flags("quota writes refused", 1'b0);
    clear_flags();
    check_flags("quota flag cleared", 1'b0);
    write_quota(1'b0, 37);
    write_quota(1'b1, CELLS - 37);
    write_quota(1'b1, CELLS - 36);
    write_quota(1'b0, 38);
    check_flags("quota writes refused at the other bound", 1'b0);
    clear_flags();

    // Each refusal alone
    // The groups above refuse a transmit write first, which would hide a
    // receive refusal that leaves FLAGS[0] clear.
    refusals = '{178, CELLS - 36, 36, 38};
    foreach (refusals[i]) begin
      write_quota(i < 2, refusals[i]);
      check_flags($sformatf("%s write of %0d refused", (i < 2) ? "RX_QUOTA" : "TX_QUOTA", refusals[i]), 1'b0);
      clear_flags();
    end

    // A 2,316-byte MSDU fills a quota of 37 cells exactly. The packer may free
    // a few cells it has read.
    sec_tx_busy_percent = 100;
    big = make_msdu(140, 0, MAX_MSDU);
    send_msdu(big);
    wait_accepted_msdu(big);
    m = make_msdu(140, 1, 1500);
    send_msdu(m);
    wait_cycles(300);
    if (m.accepted >= 0) fail("a 1,500-byte frame was taken while the transmit quota was full");
    reg_read(A_TX_USED, used);
    if (used > 37 || used < 33) fail($sformatf("TX_USED %0d with a 2,316-byte MSDU held under a quota of 37", used));
    sec_tx_busy_percent = 0;
    drain("full transmit quota");

    // Full receive quota
    set_quotas(QUOTA_RESET, 179);
    host_rx_busy_percent = 100;
    bodies = '{2304, 2304, 2304, 2304, 2160};
    p = make_mpdu(141, 0, 1, bodies, 0, 0);
    if (p.length != MAX_MPDU) fail("bench: largest MPDU is not 11,454 bytes");
    send_mpdu(p);
    bodies = '{1486};
    p = make_mpdu(141, 0, 2, bodies, 0, 0);
    send_mpdu(p);
    wait_cycles(1000);
    waiting = (rx_current == p);
    if (!waiting) fail("a 1,500-byte MPDU was taken whole while the receive quota was full");
    reg_read(A_RX_USED, used);
    if (used > 179 || used < 175) fail($sformatf("RX_USED %0d with an 11,454-byte MPDU held under a quota of 179", used));
    host_rx_busy_percent = 0;
    drain("full receive quota");

    // Both quotas full at once
    set_quotas(200, 400);
    sec_tx_busy_percent  = 100;
    host_rx_busy_percent = 100;
    gen_tx_station_low   = 0;
    gen_tx_station_high  = 7;
    gen_rx_station_low   = 0;
    gen_rx_station_high  = 7;
    gen_tx_on            = 1'b1;
    gen_rx_on            = 1'b1;
    wait_cycles(3000);
    held = 0;
    foreach (tx_queue[s]) foreach (tx_queue[s][i]) held += (tx_queue[s][i].length + 63) / 64;
    reg_read(A_TX_USED, used);
    if (used > tx_quota || used + 8 < held || used > held + (MAX_MSDU + 63) / 64)
      fail($sformatf("TX_USED %0d with %0d cells of frames held, quota %0d", used, held, tx_quota));
    if (tx_current != null)
      if (held + (tx_current.length + 63) / 64 <= tx_quota - 8) fail($sformatf("host_tx stalled with %0d cells held, quota %0d, next frame %0d bytes", held, tx_quota, tx_current.length));
    reg_read(A_RX_USED, used);
    if (used > rx_quota) fail($sformatf("RX_USED %0d above the receive quota %0d", used, rx_quota));

    // Quota lowered below use
    set_quotas(100, 400);
    wait_cycles(200);
    reg_read(A_TX_USED, used);
    if (used > 200) fail($sformatf("TX_USED %0d after holding", used));
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    sec_tx_busy_percent  = 0;
    host_rx_busy_percent = 0;
    drain("both quotas full");
    check_flags("after filling both quotas", 1'b0);

    // Whole buffer held
    set_quotas(CELLS - 179, 179);
    sec_tx_busy_percent  = 100;
    host_rx_busy_percent = 100;
    gen_tx_length_low    = 13;
    gen_rx_length_low    = 3000;
    gen_tx_on            = 1'b1;
    gen_rx_on            = 1'b1;
    wait_cycles(4000);
    reg_read(A_TX_USED, used);
    reg_read(A_RX_USED, value);
    note($sformatf("whole buffer: TX_USED %0d RX_USED %0d of %0d cells", used, value, CELLS));
    if (used > CELLS - 179 || value > 179) fail($sformatf("TX_USED %0d and RX_USED %0d above the quotas", used, value));
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    drain("whole buffer held");
    check_flags("after holding the whole buffer", 1'b0);
    gen_rx_length_low = 60;

    // Whole buffer recycled
    // One 11,454-byte MPDU fills the receive quota, and single-cell MSDUs fill
    // the transmit quota, so that the free lists run empty in turn.
    host_rx_busy_percent = 100;
    sec_tx_busy_percent  = 100;
    bodies = '{2304, 2304, 2304, 2304, 2160};
    p = make_mpdu(142, 0, 3, bodies, 0, 0);
    send_mpdu(p);
    wait_sent();
    gen_tx_station_low  = 0;
    gen_tx_station_high = 7;
    gen_tx_mixed        = 1'b0;
    gen_tx_length_low   = 13;
    gen_tx_length_high  = 64;
    gen_tx_on           = 1'b1;
    start = cycle;
    do begin
      wait_cycles(100);
      reg_read(A_TX_USED, used);
      reg_read(A_RX_USED, value);
    end while (used + value < CELLS - 8 && cycle - start < 6000);
    if (used + value < CELLS - 8) fail($sformatf("bench: buffer not full before recycling, TX_USED %0d RX_USED %0d", used, value));
    sec_tx_busy_percent = 95;
    wait_cycles(1600);
    gen_tx_on           = 1'b0;
    sec_tx_busy_percent = 0;
    drain("whole buffer recycled");
    gen_tx_mixed       = 1'b1;
    gen_tx_length_high = MAX_MSDU;

    // Quotas under random stalls
    set_quotas(SPLIT_TX_QUOTA, SPLIT_RX_QUOTA);
    sec_tx_busy_percent  = 60;
    host_rx_busy_percent = 60;
    gen_tx_length_low    = 13;
    gen_tx_on            = 1'b1;
    gen_rx_on            = 1'b1;
    start = cycle;
    while (cycle - start < 6000) begin
      wait_cycles(200);
      reg_read(A_TX_USED, used);
      if (used > tx_quota_high) fail($sformatf("TX_USED %0d above the transmit quota %0d", used, tx_quota_high));
      reg_read(A_RX_USED, value);
      if (value > rx_quota_high) fail($sformatf("RX_USED %0d above the receive quota %0d", value, rx_quota_high));
    end
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    drain("quotas under stalls");
    set_quotas(QUOTA_RESET, QUOTA_RESET);

    // Bits above the quota field
    quota_high_bits(1'b0, 300);
    quota_high_bits(1'b1, 400);
    check_counters("quota");

    // One quad left
    for (int phase = 0; phase < BANKS / 4; phase++) one_quad_left(phase);
  endtask

  // One-beat frames fill the transmit quota with sec_tx held. Each frame
  // whose index matches the phase modulo the quad count is cut short at its
  // second beat and dropped, which returns its cell to the quad it came from,
  // so that quad keeps free cells while the others run empty. The reset ahead
  // of each phase repeats the allocation sequence, so every quad in turn is
  // the last with free cells.
  task automatic one_quad_left(input int phase);
    aare_tb_msdu m;
    aare_tb_msdu frames[$];
    logic [31:0] used;
    logic [31:0] value;
    int held;
    int left;
    longint start;
    reset_with_access(4, 0);
    set_quotas(CELLS - 179, 179);
    sec_tx_busy_percent = 100;
    held = 0;
    for (int i = 0; held < TX_FILL_CELLS; i++) begin
      if (i % (BANKS / 4) == phase) begin
        m = make_msdu(160 + i % 8, 0, 48);
        msdu_set_last(m, 1);
      end else begin
        m = make_msdu(160 + i % 8, 0, 16);
        held++;
      end
      frames.push_back(m);
      send_msdu(m);
    end
    start = cycle;
    while (inputs_busy() && cycle - start < 8 * frames.size()) @(negedge clk);
    if (inputs_busy()) begin
      left = 0;
      foreach (frames[i]) left += (frames[i].accepted < 0);
      reg_read(A_TX_USED, used);
      reg_read(A_RX_USED, value);
      fail($sformatf("one quad left, phase %0d: %0d of %0d host_tx frames not taken in %0d cycles, TX_USED %0d of quota %0d, RX_USED %0d, %0d cells",
                     phase, left, frames.size(), cycle - start, used, tx_quota, value, CELLS));
    end
    drain($sformatf("one quad left, phase %0d", phase));
    check_counters($sformatf("one quad left, phase %0d", phase));
  endtask

  // A legal quota in [10:0] with one of bits 31:11 set must be taken as the
  // value in [10:0]. Misses are gathered into one failure per register, and
  // the model follows the value read back.
  task automatic quota_high_bits(input bit receive, input int base);
    logic [11:0] address;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] flags;
    string       missed;
    string       first_miss;
    address    = receive ? A_RX_QUOTA : A_TX_QUOTA;
    missed     = "";
    first_miss = "";
    for (int bit_index = 11; bit_index < 32; bit_index++) begin
      written = (32'h1 << bit_index) | (base + bit_index % 2);
      reg_write(address, written);
      reg_read(address, value);
      reg_read(A_FLAGS, flags);
      if (value != (base + bit_index % 2) || flags[0]) begin
        missed = {missed, $sformatf(" %0d", bit_index)};
        if (first_miss.len() == 0)
          first_miss = $sformatf("%h reads back %h with FLAGS[0] %0d", written, value, flags[0]);
        if (flags[0]) reg_write(A_FLAGS, 32'h1);
      end
      if (receive) rx_quota = value[10:0];
      else tx_quota = value[10:0];
    end
    if (missed.len() != 0)
      fail($sformatf("%s writes of %0d or %0d with one bit above [10:0] set are not taken as the value in [10:0] at bits%s (first, %s)",
                     receive ? "RX_QUOTA" : "TX_QUOTA", base, base + 1, missed, first_miss));
    check_flags(receive ? "after RX_QUOTA writes with high bits" : "after TX_QUOTA writes with high bits", 1'b0);
  endtask

  // ---- Short frames --------------------------------------------------------

  task automatic test_stress();
    real lows_60byte[$];
    real lows_128byte[$];
    real lows_short[$];
    real lows_96byte[$];
    real lows_one_frame[$];
    real lows[4];
    real low_one_frame;
    int count;
    count = draw_count(STRESS_DRAWS);
    for (int d = 0; d < count; d++) begin
      draw_begin(d, count);
      stress_draw(lows);
      if (d == 0) stress_functional();
      stress_one_frame(low_one_frame);
      lows_one_frame.push_back(low_one_frame);
      lows_60byte.push_back(lows[0]);
      lows_128byte.push_back(lows[1]);
      lows_short.push_back(lows[2]);
      lows_96byte.push_back(lows[3]);
    end
    draws_figure("rate_60byte_min_pct", lows_60byte);
    draws_figure("rate_128byte_min_pct", lows_128byte);
    // The lowest draw is a goal of the sign-off configuration, where a miss
    // can be listed. The run's own check takes the median, and so still
    // fails a design that loses the rate on most draws.
    if (draws_median(lows_128byte) < RATE_ALL_PCT)
      fail($sformatf("all four streams at a median of %0.2f%% over the draws on 128-byte MSDUs, below %0.0f%%",
                     draws_median(lows_128byte), RATE_ALL_PCT));
    draws_figure("rate_short_min_pct", lows_short);
    draws_figure("rate_96byte_min_pct", lows_96byte);
    draws_figure("rate_1subframe_min_pct", lows_one_frame);
  endtask

  // One-frame A-MSDUs and single-subframe MPDUs
  // A station's TID changes with each frame, so every MSDU of 49 to 110
  // bytes is an A-MSDU of its own. The step runs last in each draw and does
  // not fail the run. It starts from a reset with streams of its own, so
  // that +draw=K repeats it whether or not the unmeasured steps ran first.
  task automatic stress_one_frame(output real low);
    real rates[4];
    reset_with_access(4, 0);
    draw_streams({test_name, " one-frame"});
    traffic_quiet();
    gen_tx_mixed        = 1'b0;
    gen_tx_length_low   = 49;
    gen_tx_length_high  = 110;
    gen_tx_tid_count    = 2;
    gen_tx_tid_step     = 1'b1;
    gen_rx_mixed        = 1'b0;
    gen_rx_length_low   = 51;
    gen_rx_length_high  = 110;
    gen_rx_body_low     = 0;
    gen_tx_on           = 1'b1;
    gen_rx_on           = 1'b1;
    measure_all(1000, 3000, rates);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    print_rates("one-frame A-MSDUs and single-subframe MPDUs", rates);
    drain("one-frame A-MSDUs and single-subframe MPDUs");
    check_counters("one-frame A-MSDUs and single-subframe MPDUs");
    low = min_rate(rates);
  endtask

  // Measured steps
  task automatic stress_draw(output real lows[4]);
    real rates[4];
    traffic_quiet();

    // 60-byte frames
    gen_tx_station_low  = 0;
    gen_tx_station_high = 15;
    gen_tx_mixed        = 1'b0;
    gen_tx_length_low   = 60;
    gen_tx_length_high  = 60;
    gen_tx_tid_keep     = 50;
    gen_rx_station_low  = 0;
    gen_rx_station_high = 15;
    gen_rx_mixed        = 1'b0;
    gen_rx_length_low   = 60;
    gen_rx_length_high  = 60;
    gen_rx_body_low     = 46;
    gen_rx_body_high    = 46;
    gen_tx_on           = 1'b1;
    gen_rx_on           = 1'b1;
    measure_all(1000, 6000, rates);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    print_rates("60-byte frames", rates);
    drain("60-byte frames");
    check_counters("60-byte frames");
    lows[0] = min_rate(rates);

    // 128-byte MSDUs and 1,024-byte MPDUs
    gen_tx_length_low   = 128;
    gen_tx_length_high  = 128;
    gen_rx_length_low   = 1024;
    gen_rx_length_high  = 1024;
    gen_rx_body_low     = 50;
    gen_rx_body_high    = 50;
    gen_tx_on           = 1'b1;
    gen_rx_on           = 1'b1;
    measure_all(1000, 3000, rates);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    print_rates("128-byte MSDUs, 1,024-byte MPDUs", rates);
    lows[1] = min_rate(rates);
    drain("128-byte MSDUs, 1,024-byte MPDUs");

    // One- to three-beat frames
    gen_tx_length_low   = 13;
    gen_tx_length_high  = 48;
    gen_tx_station_high = 3;
    gen_rx_length_low   = 14;
    gen_rx_length_high  = 48;
    gen_rx_body_low     = 0;
    gen_rx_body_high    = 12;
    gen_tx_on           = 1'b1;
    gen_rx_on           = 1'b1;
    measure_all(1000, 5000, rates);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    print_rates("one- to three-beat frames", rates);
    lows[2] = min_rate(rates);
    drain("short frames");
    check_counters("short frames");

    // 96-byte MSDUs, one per MPDU
    traffic_quiet();
    gen_tx_mixed        = 1'b0;
    gen_tx_length_low   = 96;
    gen_tx_length_high  = 96;
    gen_rx_mixed        = 1'b0;
    gen_rx_length_low   = 98;
    gen_rx_length_high  = 98;
    gen_rx_body_low     = 84;
    gen_rx_body_high    = 84;
    gen_tx_on           = 1'b1;
    gen_rx_on           = 1'b1;
    measure_all(1000, 3000, rates);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    print_rates("96-byte MSDUs", rates);
    drain("96-byte MSDUs");
    check_counters("96-byte MSDUs");
    lows[3] = min_rate(rates);
  endtask

  // sec_tx_ready stretch limits
  localparam int STRETCHES [4][2] = '{'{2, 1}, '{4, 2}, '{12, 4}, '{40, 3}};

  // Unmeasured steps, first draw only
  task automatic stress_functional();
    traffic_quiet();
    gen_tx_mixed        = 1'b0;
    gen_rx_mixed        = 1'b0;

    // Two-cell frames, many stations
    gen_tx_station_low  = 0;
    gen_tx_station_high = 63;
    gen_tx_length_low   = 65;
    gen_tx_length_high  = 128;
    gen_tx_tid_keep     = 0;
    gen_tx_tid_count    = 8;
    gen_rx_length_low   = 65;
    gen_rx_length_high  = 256;
    gen_rx_body_low     = 0;
    gen_rx_body_high    = 100;
    gen_tx_on           = 1'b1;
    gen_rx_on           = 1'b1;
    wait_cycles(4000);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    drain("two-cell frames");

    // Single beats under stalls
    gen_tx_station_high  = 3;
    gen_tx_length_low    = 13;
    gen_tx_length_high   = 16;
    gen_rx_length_low    = 14;
    gen_rx_length_high   = 16;
    gen_rx_body_high     = 12;
    tx_gap_percent       = 20;
    rx_gap_percent       = 20;
    sec_tx_busy_percent  = 20;
    host_rx_busy_percent = 20;
    gen_tx_on            = 1'b1;
    gen_rx_on            = 1'b1;
    wait_cycles(3000);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    drain("single beats");
    check_counters("two-cell frames and single beats");

    // Short A-MSDUs of many stations back to back, with sec_tx_ready low in
    // stretches of several lengths. The packer's ring fills while the end of
    // one A-MSDU waits and the next one enters behind it.
    traffic_quiet();
    gen_tx_mixed        = 1'b0;
    gen_tx_station_low  = 0;
    gen_tx_station_high = 31;
    gen_tx_length_low   = 13;
    gen_tx_length_high  = 80;
    gen_tx_tid_keep     = 50;
    gen_tx_tid_count    = 2;
    sec_tx_stretch_last = 50;
    gen_tx_on           = 1'b1;
    foreach (STRETCHES[i]) begin
      sec_tx_stretch_low  = STRETCHES[i][0];
      sec_tx_stretch_high = STRETCHES[i][1];
      wait_cycles(1000);
    end
    gen_tx_on = 1'b0;
    drain("short A-MSDUs under sec_tx stretches");
    sec_tx_stretch_low = 0;
    check_counters("short A-MSDUs under sec_tx stretches");
  endtask

  // ---- Receive and drop rules ----------------------------------------------

  task automatic test_rx_rules();
    aare_tb_mpdu p;
    aare_tb_msdu m;
    int bodies[$];
    traffic_quiet();

    // Replayed PNs
    bodies = '{60, 100};
    send_mpdu(make_mpdu(1, 0, 10, bodies, 0, 0));
    send_mpdu(make_mpdu(1, 0, 10, bodies, 0, 0));
    send_mpdu(make_mpdu(1, 1, 9, bodies, 0, 0));
    send_mpdu(make_mpdu(1, 2, 11, bodies, 0, 0));
    send_mpdu(make_mpdu(1, 0, 0, bodies, 0, 0));
    send_mpdu(make_mpdu(2, 0, 0, bodies, 0, 0));
    send_mpdu(make_mpdu(2, 0, 0, bodies, 0, 0));
    send_mpdu(make_mpdu(5, 0, PN_ALL_ONES, bodies, 0, 0));
    send_mpdu(make_mpdu(5, 0, PN_ALL_ONES, bodies, 0, 0));
    drain("replays");
    check_rx_station(1, "replays");
    check_rx_station(5, "all-ones receive PN");

    // Subframe length limit
    bodies = '{100, 2304, 50};
    p = make_mpdu(3, 0, 20, bodies, 0, 0);
    send_mpdu(p);
    p = make_mpdu(3, 0, 21, bodies, 0, 0);
    p.data[p.sub_offset[1] + 12] = 8'h09;
    p.data[p.sub_offset[1] + 13] = 8'h01;
    classify_mpdu(p);
    if (p.kind != KIND_MALFORMED) fail("bench: length field 2,305 not malformed");
    send_mpdu(p);
    send_mpdu(make_mpdu(3, 0, 21, bodies, 0, 0));
    send_mpdu(make_mpdu(3, 0, 22, bodies, 0, 0));

    // Subframe past MPDU end
    bodies = '{200, 300};
    p = make_mpdu(4, 0, 1, bodies, 0, 0);
    p.data[p.sub_offset[1] + 13] = p.data[p.sub_offset[1] + 13] + 1;
    classify_mpdu(p);
    send_mpdu(p);

    // Trailing pad and short tail
    bodies = '{51};
    send_mpdu(make_mpdu(4, 0, 2, bodies, 3, 0));
    bodies = '{53};
    send_mpdu(make_mpdu(4, 0, 3, bodies, 1, 0));
    bodies = '{50};
    p = make_mpdu(4, 0, 4, bodies, 0, 0);
    mpdu_set_length(p, 70);
    send_mpdu(p);
    bodies = '{50, 10};
    p = make_mpdu(4, 0, 5, bodies, 0, 0);
    mpdu_set_length(p, p.length + 13);
    send_mpdu(p);

    // MPDU length range
    bodies = '{0};
    send_mpdu(make_mpdu(6, 0, 1, bodies, 0, 0));
    p = make_mpdu(6, 0, 2, bodies, 0, 0);
    mpdu_set_length(p, 13);
    send_mpdu(p);
    p = make_mpdu(6, 0, 3, bodies, 0, 0);
    mpdu_set_length(p, 0);
    send_mpdu(p);
    bodies = '{2304, 2304, 2304, 2304, 2160};
    p = make_mpdu(6, 0, 4, bodies, 0, 0);
    mpdu_set_length(p, MAX_MPDU + 1);
    send_mpdu(p);
    p = make_mpdu(6, 0, 5, bodies, 0, 0);
    mpdu_set_length(p, 16383);
    send_mpdu(p);
    bodies = '{40};
    send_mpdu(make_mpdu(6, 0, 6, bodies, 0, 0));
    p = make_mpdu(6, 0, 100, bodies, 0, 0);
    mpdu_set_length(p, MAX_MPDU + 1);
    send_mpdu(p);
    send_mpdu(make_mpdu(6, 0, 7, bodies, 0, 0));

    // Last beat early and late
    bodies = '{186};
    p = make_mpdu(7, 0, 1, bodies, 0, 0);
    mpdu_set_last(p, 5);
    send_mpdu(p);
    p = make_mpdu(7, 0, 2, bodies, 0, 0);
    mpdu_set_last(p, p.beats + 2);
    send_mpdu(p);
    p = make_mpdu(7, 0, 3, bodies, 0, 0);
    mpdu_set_last(p, p.beats);
    send_mpdu(p);
    p = make_mpdu(7, 0, 4, bodies, 0, 0);
    mpdu_set_last(p, 0);
    send_mpdu(p);
    send_mpdu(make_mpdu(7, 0, 4, bodies, 0, 0));
    send_mpdu(make_mpdu(7, 0, 5, bodies, 0, 0));

    // A replay that is also malformed counts as a replay.
    bodies = '{100, 100};
    p = make_mpdu(1, 0, 3, bodies, 0, 0);
    p.data[12] = 8'hFF;
    classify_mpdu(p);
    send_mpdu(p);
    drain("malformed MPDUs");
    check_counters("malformed MPDUs");
    for (int s = 1; s <= 7; s++) check_rx_station(s, "after malformed MPDUs");

    // Largest A-MSDUs and MPDUs
    bodies = '{2304, 1505};
    send_mpdu(make_mpdu(8, 0, 1, bodies, 0, 0));
    bodies = '{2304, 2304, 2304, 961};
    send_mpdu(make_mpdu(8, 0, 2, bodies, 0, 0));
    bodies = '{2304, 2304, 2304, 2304, 2160};
    send_mpdu(make_mpdu(8, 0, 3, bodies, 0, 0));
    bodies.delete();
    for (int i = 0; i < 600; i++) bodies.push_back(rand_range(0, 4));
    p = make_mpdu(8, 1, 4, bodies, 0, 0);
    if (p.length <= MAX_MPDU) send_mpdu(p);
    send_mpdu(make_mpdu_sized(8, 2, 5, MAX_MPDU, 0, 60));
    send_mpdu(make_mpdu_sized(8, 3, 6, MAX_MPDU, 0, MAX_BODY));
    drain("largest MPDUs");

    // Transmit drops
    send_msdu(make_msdu(9, 0, 13));
    send_msdu(make_msdu(9, 0, 12));
    send_msdu(make_msdu(9, 0, 0));
    send_msdu(make_msdu(9, 0, MAX_MSDU + 1));
    send_msdu(make_msdu(9, 0, MAX_MSDU));
    send_msdu(make_msdu(9, 0, 16383));
    m = make_msdu(9, 0, 100);
    msdu_set_last(m, 3);
    send_msdu(m);
    m = make_msdu(9, 0, 100);
    msdu_set_last(m, 9);
    send_msdu(m);
    m = make_msdu(9, 0, 100);
    msdu_set_last(m, 7);
    send_msdu(m);
    m = make_msdu(9, 0, 17);
    msdu_set_last(m, 0);
    send_msdu(m);
    send_msdu(make_msdu(9, 0, 16));
    send_msdu(make_msdu(9, 0, 17));
    send_msdu(make_msdu(9, 1, 100));
    drain("transmit drops");
    check_counters("transmit drops");

    // Mixed errors under stalls
    gen_tx_station_low    = 10;
    gen_tx_station_high   = 20;
    gen_tx_bad_percent    = 10;
    gen_tx_length_low     = 13;
    gen_rx_station_low    = 10;
    gen_rx_station_high   = 20;
    gen_rx_replay_percent = 10;
    gen_rx_bad_percent    = 15;
    gen_rx_length_low     = 14;
    gen_rx_body_low       = 0;
    tx_gap_percent        = 10;
    rx_gap_percent        = 10;
    sec_tx_busy_percent   = 20;
    host_rx_busy_percent  = 20;
    gen_tx_on             = 1'b1;
    gen_rx_on             = 1'b1;
    wait_cycles(10000);
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    drain("receive rules under stalls");
    check_counters("receive rules");
    for (int s = 10; s <= 20; s++) check_rx_station(s, "after mixed receive traffic");

    // Table command behind queued lookups
    command_order_sweep();

    // Rekey while the receive path is held
    rekey_sweep();
  endtask

  // Ten one-beat MPDUs of one station go in back to back. Each lookup holds
  // the table for four cycles, so the later ones queue behind the first. A
  // write of the station's entry with last PN 1,000 and the seen flag set is
  // raised 1 to 16 cycles after the first beat moved. It follows every MPDU whose first
  // beat moved by the edge after the first edge of its reg_req, which are
  // taken, and precedes the later ones, which are replays.
  task automatic command_order_sweep();
    aare_tb_mpdu p;
    aare_tb_mpdu first;
    aare_tb_reg_request command;
    aare_tb_mpdu batch[$];
    int bodies[$];
    int station;
    int ahead;
    string text;
    traffic_quiet();
    bodies = '{2};
    text   = "";
    for (int offset = 1; offset <= 16; offset++) begin
      station = 96 + offset;
      reg_write(A_STA_INDEX, 32'h100 | station);
      reg_write(A_STA_DATA0, 1000);
      reg_write(A_STA_DATA1, 32'h0001_0000);
      batch.delete();
      for (int k = 0; k < 10; k++) begin
        p = make_mpdu(station, 0, k + 1, bodies, 0, 0);
        batch.push_back(p);
        send_mpdu(p);
      end
      first = batch[0];
      while (first.accepted < 0) @(negedge clk);
      command            = reg_post(1'b1, A_STA_COMMAND, 32'h6);
      command.not_before = first.accepted + offset;

      // The model takes the write after the monitors of that edge
      while (command.start_cycle == 0 || cycle < command.start_cycle + 2) @(negedge clk);
      rx_station_model(station, 3'b011, 1000, 1);
      ahead = 0;
      foreach (batch[k]) ahead += (batch[k].accepted >= 0);
      text = {text, $sformatf(" %0d", ahead)};
      reg_finish(command);
      drain("table command behind queued lookups");
      check_rx_station(station, $sformatf("table command %0d cycles after the first beat", offset));
    end
    $display("table command behind queued lookups: MPDUs ahead of it at offsets 1 to 16:%s", text);
    check_counters("table command behind queued lookups");
  endtask

  function automatic int mpdus_waiting();
    aare_tb_mpdu previous;
    int count;
    previous = null;
    count = 0;
    foreach (rx_expect[i]) begin
      if (rx_expect[i].mpdu != previous) count++;
      previous = rx_expect[i].mpdu;
    end
    return count;
  endfunction

  // host_rx_ready is high in half the cycles, so the descriptor FIFO stays
  // full. The old key's last MPDU of a station is sent among MPDUs of four
  // other stations, the rekey command is raised 5 to 80 cycles after its
  // first beat moved, and the new key's first MPDU at PN 1 follows the ack.
  // Three MPDUs of one to three beats go just ahead of the old key's last
  // one. They fill the receive path while the writer waits for the FIFO, and
  // the first beat behind them can then wait before its table access.
  task automatic rekey_sweep();
    aare_tb_mpdu last_old;
    aare_tb_mpdu first_new;
    aare_tb_reg_request command;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    int station;
    int other;
    int waiting;
    int waiting_low;
    int waiting_high;
    string text;
    traffic_quiet();
    gen_rx_station_low   = 48;
    gen_rx_station_high  = 51;
    gen_rx_mixed         = 1'b0;
    gen_rx_length_low    = 300;
    gen_rx_length_high   = 2500;
    host_rx_busy_percent = 50;
    rekey_lost_delays.delete();
    waiting_low  = 1000;
    waiting_high = 0;
    reg_read(A_COUNTERS + 4 * RX_REPLAYS, replays_before);
    gen_rx_on = 1'b1;
    wait_cycles(3000);
    for (int delay = 5; delay <= 80; delay++) begin
      station = 40 + delay % 8;
      reg_write(A_STA_INDEX, 32'h100 | station);
      reg_write(A_STA_DATA0, 0);
      reg_write(A_STA_DATA1, 0);
      for (int k = 0; k < 3; k++) begin
        other = rand_range(48, 51);
        rx_generated_pn[other] = rx_generated_pn[other] + 1;
        send_mpdu(make_mpdu_sized(other, 0, rx_generated_pn[other], rand_range(14, 48), 0, MAX_BODY));
      end
      last_old = make_mpdu_sized(station, 0, 1000 + delay, rand_range(300, 2500), 46, MAX_BODY);
      send_mpdu(last_old);
      while (last_old.accepted < 0) @(negedge clk);
      waiting = mpdus_waiting();
      if (waiting < waiting_low) waiting_low = waiting;
      if (waiting > waiting_high) waiting_high = waiting;
      command            = reg_post(1'b1, A_STA_COMMAND, 32'h6);
      command.not_before = last_old.accepted + delay - 1;
      rx_station_model(station, 3'b011, 0, 0);
      reg_finish(command);
      first_new = make_mpdu_sized(station, 0, 1, rand_range(300, 2500), 46, MAX_BODY);
      rekey_delay[first_new.id] = delay;
      send_mpdu(first_new);
    end
    gen_rx_on = 1'b0;

    // A later frame reveals a lost MPDU
    send_mpdu(generate_mpdu());
    drain("rekey sweep");
    host_rx_busy_percent = 0;
    $display("rekey sweep: %0d to %0d MPDUs waited for host_rx when the old key's last MPDU moved", waiting_low,
             waiting_high);
    if (rekey_lost_delays.size() != 0) begin
      text = "";
      foreach (rekey_lost_delays[i]) text = {text, $sformatf(" %0d", rekey_lost_delays[i])};
      fail($sformatf("rekey sweep: the new key's MPDU at PN 1 was dropped after %0d of 76 rekeys, at delays%s",
                     rekey_lost_delays.size(), text));
    end
    reg_read(A_COUNTERS + 4 * RX_REPLAYS, replays_after);
    if (replays_after != replays_before)
      fail($sformatf("rekey sweep: RX_REPLAYS rose by %0d, where no MPDU was a replay", replays_after - replays_before));
    check_counters("rekey sweep");
  endtask

  // ---- Reset ---------------------------------------------------------------

  task automatic random_traffic_setup();
    int transmit;
    traffic_quiet();
    gen_tx_station_low    = 0;
    gen_tx_station_high   = rand_range(0, 40);
    gen_tx_length_low     = chance(30) ? 13 : 60;
    gen_tx_length_high    = chance(30) ? 200 : MAX_MSDU;
    gen_tx_tid_count      = rand_range(1, 4);
    gen_tx_bad_percent    = rand_range(0, 5);
    gen_rx_station_low    = 0;
    gen_rx_station_high   = rand_range(0, 40);
    gen_rx_length_low     = chance(30) ? 14 : 60;
    gen_rx_length_high    = chance(30) ? 300 : MAX_MPDU;
    gen_rx_body_low       = chance(50) ? 0 : 46;
    gen_rx_replay_percent = rand_range(0, 8);
    gen_rx_bad_percent    = rand_range(0, 8);
    tx_gap_percent        = chance(50) ? 0 : rand_range(1, 40);
    rx_gap_percent        = chance(50) ? 0 : rand_range(1, 40);
    sec_tx_busy_percent   = chance(40) ? 0 : rand_range(1, 95);
    host_rx_busy_percent  = chance(40) ? 0 : rand_range(1, 95);
    fw_station_low        = 0;
    fw_station_high       = gen_tx_station_high;
    fw_interval           = rand_range(80, 400);
    transmit              = rand_range(37, CELLS - 179);
    if (chance(50)) set_quotas(transmit, rand_range(179, CELLS - transmit));
    for (int s = 0; s <= gen_tx_station_high; s++) if (chance(30)) tx_station_write(s, 3'b010, 0, rand_range(0, 2));
    gen_tx_on             = 1'b1;
    gen_rx_on             = 1'b1;
    fw_on                 = 1'b1;
  endtask

  task automatic settle(input string where);
    fw_on     = 1'b0;
    gen_tx_on = 1'b0;
    gen_rx_on = 1'b0;
    wait_cycles(1);
    while (reg_lock) @(negedge clk);
    drain(where);
    check_counters(where);
    for (int s = 0; s < 4; s++) check_tx_station(s, where);
    for (int s = 0; s < 4; s++) check_rx_station(s, where);
  endtask

  task automatic test_reset();
    bit started;
    int length;
    int action;
    aare_tb_msdu m;
    aare_tb_mpdu p;
    int bodies[$];

    // Reset in mid-traffic
    for (int iteration = 0; iteration < 6; iteration++) begin
      random_traffic_setup();
      wait_cycles(rand_range(200, 2500));
      length = (iteration % 2 == 0) ? 4 : rand_range(5, 64);
      action = (iteration < 5) ? iteration + 1 : rand_range(0, 5);
      note($sformatf("reset of %0d cycles in mid-traffic, first access %0d", length, action));
      fw_on = chance(50);
      case (rand_range(0, 4))
        0: void'(reg_post(1'b0, A_ID + 4 * rand_range(0, 19), 0));
        1: void'(reg_post(1'b1, A_TX_QUOTA, rand_range(37, CELLS - QUOTA_RESET)));
        2: void'(reg_post(1'b1, A_COUNTERS + 4 * rand_range(0, 6), rand32()));
        3: void'(reg_post(1'b1, A_STA_COMMAND, 32'h1));
        default: void'(reg_post(1'b1, A_FLAGS, 32'h7));
      endcase
      wait_cycles(rand_range(0, 3));
      reset_with_access(length, action, iteration % 2);
      fw_on = 1'b0;
      random_traffic_setup();
      wait_cycles(rand_range(300, 1500));
      settle($sformatf("traffic after reset %0d", iteration));
      if (action == 3) begin
        send_msdu(make_msdu(255, 0, 100));
        send_msdu(make_msdu(255, 1, 100));
        drain("station 255 after its first-cycle write");
        check_tx_station(255, "station 255 after traffic");
      end
      if (action == 4) begin
        bodies = '{40};
        send_mpdu(make_mpdu(255, 0, rx_last_pn[255], bodies, 0, 0));
        send_mpdu(make_mpdu(255, 0, rx_last_pn[255] + 1, bodies, 0, 0));
        drain("receive station 255 after its first-cycle write");
        check_rx_station(255, "receive station 255 after traffic");
      end
    end

    // Reset in each transfer cycle
    for (int offset = 0; offset < 12; offset++) begin
      traffic_quiet();
      bodies = '{60, 60};
      m = make_msdu(3, 0, 130);
      p = make_mpdu(3, 0, 1, bodies, 0, 0);
      send_msdu(make_msdu(2, 0, 120));
      send_mpdu(make_mpdu(2, 0, 1, bodies, 0, 0));
      send_msdu(m);
      send_mpdu(p);
      void'(reg_post(1'b0, A_COUNTERS + 4 * TX_MSDUS, 0));
      forever begin
        started = (tx_current == m);
        if (started || m.accepted >= 0) break;
        @(negedge clk);
      end
      wait_cycles(offset);
      reset_with_access(4 + offset % 3, offset % 2);
      drain($sformatf("restart after a reset at offset %0d", offset));
      check_counters($sformatf("restart after a reset at offset %0d", offset));
    end

    // Reset inside the sweep
    for (int i = 0; i < 3; i++) begin
      reset_assert(4);
      wait_release();
      wait_cycles(rand_range(1, 250));
      reset_with_access(4 + i, 1);
      send_msdu(make_msdu(1, 0, 80));
      send_mpdu(make_mpdu_sized(1, 0, 1, 90, 10, 40));
      drain("reset inside the sweep");
      check_counters("reset inside the sweep");
    end
    $display("register accesses held through a reset: %0d", held_access_count);

    // In test mode rst_n drives the internal reset directly.
    traffic_quiet();
    test_mode = 1'b1;
    wait_cycles(2);
    reset_with_access(4, 1);
    test_mode = 1'b0;
    send_msdu(make_msdu(2, 0, 300));
    send_mpdu(make_mpdu_sized(2, 0, 1, 300, 10, 100));
    drain("reset in test mode");
    check_counters("reset in test mode");

    // Ready and acknowledge at the reset edges
    reset_edge_sweep();
  endtask

  // host_tx and sec_rx hold a mid-frame beat on offer through each reset,
  // and a read of ID is raised from three cycles before rst_n falls to four
  // cycles after, one offset in each reset. No ready or reg_ack may be seen
  // at an edge where the internal reset is asserted.
  task automatic reset_edge_sweep();
    aare_tb_msdu m;
    aare_tb_mpdu p;
    aare_tb_reg_request read;
    bit transmit_mid;
    bit receive_mid;
    longint start;
    string text;
    text = "";
    for (int offset = -3; offset <= 4; offset++) begin
      traffic_quiet();
      m = make_msdu(4, 0, 1500);
      p = make_mpdu_sized(4, 0, 1, 1500, 46, MAX_BODY);
      send_msdu(m);
      send_mpdu(p);
      forever begin
        transmit_mid = (tx_current == m);
        receive_mid  = (rx_current == p);
        if (transmit_mid && receive_mid && tx_beat >= 4 && rx_beat >= 4) break;
        @(negedge clk);
      end
      start = cycle + 4;
      read  = null;
      if (offset < 0) begin
        read            = reg_post(1'b0, A_ID, 0);
        read.not_before = start + offset;
      end else begin
        reset_read_delay = offset;
      end
      reset_not_before  = start;
      reset_hold_inputs = 1'b1;
      reset_edge_check  = 1'b1;
      reset_assert(4 + (offset + 3) % 3);
      reset_not_before = 0;
      reset_read_delay = -1;
      if (offset >= 0) read = reset_read;
      wait_release();
      reset_hold_inputs = 1'b0;
      wait_cycles(4);
      reset_edge_check = 1'b0;
      reg_finish(read);
      text = {text, $sformatf(" %0d:%0d", read.start_cycle - reset_fall_cycle, read.ack_cycle - reset_fall_cycle)};
      check_after_sweep($sformatf("reset with inputs held, read at offset %0d", offset));
      drain($sformatf("restart after a reset with inputs held, read at offset %0d", offset));
      check_counters($sformatf("restart after a reset with inputs held, read at offset %0d", offset));
    end
    $display("reset edge sweep: ID read raised and acknowledged at cycles from rst_n falling:%s", text);
  endtask

  // ---- Registers -----------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;
    longint unsigned pn;
    logic [31:0] high;
    logic [11:0] unmapped [$];
    int results [$];
    int unsigned written;
    aare_tb_msdu m;
    aare_tb_reg_request first;
    longint start;
    traffic_quiet();

    // Reset values inside the sweep
    reset_assert(4);
    first = reg_post(1'b0, A_ID, 0);
    reg_finish(first);
    if (first.result != ID_VALUE) fail($sformatf("ID reads %h in the first cycle after reset", first.result));
    if (first.ack_cycle - release_cycle > 8) fail("first-cycle read of ID acknowledged late");
    reg_expect(A_STATUS, 0, "STATUS inside the sweep");
    reg_expect(A_FLAGS, 0, "FLAGS reset value");
    reg_expect(A_CONFIG, CONFIG_VALUE, "CONFIG");
    reg_expect(A_TX_QUOTA, QUOTA_RESET, "TX_QUOTA reset value");
    reg_expect(A_RX_QUOTA, QUOTA_RESET, "RX_QUOTA reset value");
    reg_expect(A_TX_USED, 0, "TX_USED reset value");
    reg_expect(A_RX_USED, 0, "RX_USED reset value");
    for (int i = 0; i < 7; i++) reg_expect(A_COUNTERS + 4 * i, 0, $sformatf("%s reset value", counter_name(i)));
    reg_expect(A_STA_INDEX, 0, "STA_INDEX reset value");
    reg_expect(A_STA_DATA0, 0, "STA_DATA0 reset value");
    reg_expect(A_STA_DATA1, 0, "STA_DATA1 reset value");
    reg_expect(A_STA_COMMAND, 0, "STA_COMMAND read");
    if (cycle - release_cycle > 250) fail("register reads took past the sweep");
    check_after_sweep("register reset values");

    // Read-write registers
    reg_write(A_STA_INDEX, 32'hFFFF_FFFF);
    reg_expect(A_STA_INDEX, 32'h1FF, "STA_INDEX all ones");
    reg_write(A_STA_INDEX, 32'h0000_00A5);
    reg_expect(A_STA_INDEX, 32'hA5, "STA_INDEX");
    reg_write(A_STA_DATA0, 32'hFFFF_FFFF);
    reg_expect(A_STA_DATA0, 32'hFFFF_FFFF, "STA_DATA0 all ones");
    reg_write(A_STA_DATA0, 32'h1234_5678);
    reg_expect(A_STA_DATA0, 32'h1234_5678, "STA_DATA0");
    reg_write(A_STA_DATA1, 32'hFFFF_FFFF);
    reg_expect(A_STA_DATA1, 32'h0007_FFFF, "STA_DATA1 all ones", 32'h0007_FFFF);
    reg_write(A_STA_DATA1, 32'h0002_ABCD);
    reg_expect(A_STA_DATA1, 32'h0002_ABCD, "STA_DATA1", 32'h0007_FFFF);
    write_quota(1'b0, SPLIT_TX_QUOTA);
    write_quota(1'b1, SPLIT_RX_QUOTA);
    set_quotas(QUOTA_RESET, QUOTA_RESET);
    for (int i = 0; i < 7; i++) begin
      write_counter(i, 32'hA5A5_0000 + i * 32'h0101);
      reg_expect(A_COUNTERS + 4 * i, 32'hA5A5_0000 + i * 32'h0101, $sformatf("%s written", counter_name(i)));
    end
    for (int i = 0; i < 7; i++) write_counter(i, 0);

    // Address bits 1:0 ignored
    reg_expect(12'h001, ID_VALUE, "ID at address 001");
    reg_expect(12'h002, ID_VALUE, "ID at address 002");
    reg_expect(12'h003, ID_VALUE, "ID at address 003");
    reg_write(12'h043, 32'h17);
    reg_expect(A_STA_INDEX, 32'h17, "STA_INDEX written at address 043");

    // Writes to read-only registers
    reg_write(A_ID, 32'h0);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_CONFIG, 32'h0);
    reg_write(A_TX_USED, 32'h55);
    reg_write(A_RX_USED, 32'h55);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_expect(A_STATUS, 32'h1, "STATUS after a write");
    reg_expect(A_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    reg_expect(A_TX_USED, 0, "TX_USED after a write");
    reg_expect(A_RX_USED, 0, "RX_USED after a write");

    // Unmapped addresses
    unmapped = '{12'h03C, 12'h050, 12'h054, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped address");
    end
    reg_expect(A_TX_QUOTA, QUOTA_RESET, "TX_QUOTA after unmapped writes");
    reg_expect(A_STA_INDEX, 32'h17, "STA_INDEX after unmapped writes");
    check_flags("after unmapped writes", 1'b0);
    check_counters("after unmapped writes");

    // Write-one-to-clear flags
    write_quota(1'b0, 20);
    tx_station_write(9, 3'b010, 0, 3);
    tx_station_write(10, 3'b001, PN_ALL_ONES, 0);
    send_msdu(make_msdu(10, 0, 60));
    wait_status_blocked(1'b1, "station 10 exhausted");
    check_flags("three flags set", 1'b1);
    reg_write(A_FLAGS, 32'h0);
    check_flags("FLAGS after writing 0", 1'b1);
    reg_write(A_FLAGS, 32'h1);
    flag_quota = 1'b0;
    check_flags("FLAGS after clearing bit 0", 1'b1);
    reg_write(A_FLAGS, 32'h4);
    check_flags("FLAGS after clearing bit 2", 1'b0);
    reg_write(A_FLAGS, 32'hFFFF_FFFF);
    flag_code = 1'b0;
    check_flags("FLAGS after clearing all", 1'b0);

    // Transmit station fields
    tx_station_write(10, 3'b011, 64'h0000_0000_0000_0040, 0, 0);
    drain("station 10 released");
    check_tx_station(10, "transmit station after its frame");
    tx_station_write(13, 3'b111, 64'h0000_1234_5678_9ABC, 2, 0);
    check_tx_station(13, "transmit station, all fields");
    reg_expect(A_STA_DATA0, 32'h5678_9ABC, "STA_DATA0 latched by a station read");
    reg_expect(A_STA_DATA1, 32'h0002_1234, "STA_DATA1 latched by a station read");
    tx_station_write(13, 3'b010, 64'h0000_0000_0000_0001, 1, 0);
    check_tx_station(13, "transmit station, code alone");
    tx_station_write(13, 3'b001, 64'h0000_0000_0000_0042, 0, 0);
    check_tx_station(13, "transmit station, PN alone");
    tx_station_write(13, 3'b000, 64'h0000_FFFF_0000_0000, 2, 1);
    check_tx_station(13, "transmit station, no field named");
    tx_station_write(13, 3'b011, 64'h0000_0000_0000_0099, 3, 0);
    check_tx_station(13, "transmit station, code 3 refused");
    check_flags("code 3 refused", 1'b0);
    tx_station_write(13, 3'b001, 64'h0000_0000_0000_0044, 3, 0);
    check_tx_station(13, "transmit station, code 3 not named");
    check_flags("code 3 not named", 1'b0);
    clear_flags();
    send_msdu(make_msdu(13, 0, 200));
    drain("station 13 traffic");
    check_tx_station(13, "transmit station 13 after its frame");

    // Receive station fields
    rx_station_write(11, 3'b011, 64'h0000_8000_0000_0001, 1);
    check_rx_station(11, "receive station, both fields");
    reg_expect(A_STA_DATA1, 32'h0001_8000, "STA_DATA1 latched by a receive station read");
    rx_station_write(11, 3'b001, 64'h0000_0000_0000_0005, 0);
    check_rx_station(11, "receive station, PN alone");
    rx_station_write(11, 3'b010, 64'h0000_0000_0000_0007, 0);
    check_rx_station(11, "receive station, seen alone");
    rx_station_write(11, 3'b000, 64'h0000_0000_0000_0009, 1);
    check_rx_station(11, "receive station, no field named");
    check_tx_station(11, "transmit station 11 untouched by receive writes");

    // Counter write meeting an increment
    for (int d = -4; d <= 20; d++) begin
      m = make_msdu(12, 0, 5);
      start = cycle + 10;
      m.not_before = start;
      send_msdu(m);
      written = 32'h1000 * (d + 10);
      while (cycle < start + d - 1) @(negedge clk);
      reg_write(A_COUNTERS + 4 * TX_DROPS, written);
      wait_cycles(40);
      reg_read(A_COUNTERS + 4 * TX_DROPS, value);
      if (value != written && value != written + 1)
        fail($sformatf("TX_DROPS reads %h after a write of %h beside one drop", value, written));
      results.push_back(value - written);
      counter_base[TX_DROPS] = value;
      event_count[TX_DROPS]  = 0;
    end
    foreach (results[i]) begin
      if (i > 0 && results[i] > results[i - 1])
        fail($sformatf("counter write sweep: offset %0d keeps the drop, offset %0d lost it", i - 4, i - 5));
    end
    if (results[0] != 1 || results[results.size() - 1] != 0)
      fail("counter write sweep did not cross the drop event");
    $display("counter write sweep (offsets -4..20): %p", results);

    // Counter wrap
    write_counter(TX_MSDUS, 32'hFFFF_FFFF);
    write_counter(RX_MSDUS, 32'hFFFF_FFFF);
    send_msdu(make_msdu(12, 0, 60));
    send_mpdu(make_mpdu_sized(12, 0, 1, 100, 10, 40));
    drain("counter wrap");
    check_counters("counter wrap");

    // Request held through ack
    reg_hold_in_ack = !reg_hold_in_ack;
    for (int i = 0; i < 4; i++) begin
      reg_write(A_STA_DATA0, 32'hC0DE_0000 + i);
      reg_expect(A_STA_DATA0, 32'hC0DE_0000 + i, "STA_DATA0 back to back");
      reg_write(A_STA_INDEX, i);
      reg_write(A_STA_COMMAND, 32'h1);
      reg_expect(A_STA_INDEX, i, "STA_INDEX back to back");
    end
    check_counters("registers");
  endtask

  // ---- Random traffic ------------------------------------------------------

  task automatic test_random();
    longint stop;
    stop = cycle + 30000;
    while (cycle < stop) begin
      random_traffic_setup();
      reg_hold_in_ack = chance(50);
      wait_cycles(rand_range(1000, 4000));
      if (chance(30)) settle("random phase");
    end
    settle("random end");
  endtask

  // ---- Generated cases -----------------------------------------------------

  localparam int CASE_WORDS = 16384;

  logic [127:0]    case_words [CASE_WORDS];

  // Each file holds 128-bit records and ends with a record of type FF.
  task automatic load_case(input string name, input string file);
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    $readmemh({"tests/cases/", name, "/", file, ".hex"}, case_words);
  endtask

  task automatic case_register(input logic [127:0] word, inout logic [31:0] index, inout logic [31:0] low,
                               inout logic [31:0] high);
    logic [7:0]  kind;
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] seen;
    longint unsigned pn;
    bit refused;
    longint start;
    kind    = word[127:120];
    address = word[107:96];
    mask    = word[95:64];
    value   = word[31:0];
    wait_sent();
    start = cycle;
    case (kind)
      8'h03: begin
        if (address == A_STA_INDEX) index = value;
        if (address == A_STA_DATA0) low = value;
        if (address == A_STA_DATA1) high = value;
        if (address == A_STA_COMMAND && !value[0]) begin
          if (index[8]) begin
            rx_station_model(index[7:0], value[3:1], {high[15:0], low}, high[16]);
            reg_write(address, value);
          end else begin
            refused = tx_station_model(index[7:0], value[3:1], {high[15:0], low}, high[17:16]);
            reg_write(address, value);
            tx_station_model_done(index[7:0], value[3:1], refused);
          end
        end else if (address == A_TX_QUOTA || address == A_RX_QUOTA) begin
          write_quota(address == A_RX_QUOTA, value);
        end else if (address >= A_COUNTERS && address < A_COUNTERS + 28) begin
          write_counter((address - A_COUNTERS) >> 2, value);
        end else begin
          reg_write(address, value);
          if (address == A_FLAGS) begin
            if (value[0]) flag_quota = 1'b0;
            if (value[1]) flag_code = 1'b0;
          end
        end
      end
      8'h04: begin
        forever begin
          reg_read(address, seen);
          if ((seen & mask) == value) break;
          if (cycle - start > 20000) begin
            fail($sformatf("case: register %h stays %h, expected %h under mask %h", address, seen, value, mask));
            break;
          end
          wait_cycles(20);
        end
      end
      8'h05: begin
        forever begin
          station_read(word[108], word[119:112], pn, seen);
          if ((seen & mask) == value) break;
          if (cycle - start > 20000) begin
            fail($sformatf("case: station %0d entry high word stays %h, expected %h under mask %h",
                           word[119:112], seen, value, mask));
            break;
          end
          wait_cycles(20);
        end
      end
      default: fail($sformatf("bench: case record type %h is not known", kind));
    endcase
  endtask

  function automatic void compare_record(string what, aare_tb_record seen, logic [127:0] header, int start);
    int beats;
    beats = header[119:104];
    if (seen.station != header[103:96] || seen.tid != header[95:92] || seen.length != header[91:78] ||
        seen.pn != header[77:30] || seen.beats.size() != beats) begin
      fail($sformatf("case %s: expected station %0d TID %0d length %0d PN %h in %0d beats, seen %0d %0d %0d %h in %0d",
                     what, header[103:96], header[95:92], header[91:78], header[77:30], beats,
                     seen.station, seen.tid, seen.length, seen.pn, seen.beats.size()));
      return;
    end
    for (int b = 0; b < beats; b++) begin
      if (seen.beats[b] !== case_words[start + b]) begin
        fail($sformatf("case %s: station %0d PN %h beat %0d expected %h, seen %h", what, seen.station, seen.pn, b,
                       case_words[start + b], seen.beats[b]));
        return;
      end
    end
  endfunction

  task automatic run_case(input string name, input bit stretches);
    logic [127:0] word;
    logic [127:0] words [$];
    logic [31:0] index;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    longint unsigned pn;
    aare_tb_record seen;
    int position;
    int beats;
    int records;
    note($sformatf("case %s%s", name, stretches ? ", sec_tx_ready in stretches" : ""));
    reset_with_access(4, 0);
    traffic_quiet();
    if (stretches) begin
      sec_tx_stretch_low  = 12;
      sec_tx_stretch_high = 4;
      sec_tx_stretch_last = 50;
    end
    for (int s = 0; s < 256; s++) captured_tx[s].delete();
    captured_rx.delete();
    capture_on = 1'b1;
    index = 0;
    low = 0;
    high = 0;

    // Case stimulus
    load_case(name, "input");
    position = 0;
    records = 0;
    forever begin
      word = case_words[position];
      if (word[127:120] == 8'hFF) break;
      if (word[127:120] == 8'h00 || position >= CASE_WORDS - 1) begin
        fail($sformatf("bench: case %s input ends without its end record", name));
        break;
      end
      records++;
      if (word[127:120] == 8'h01 || word[127:120] == 8'h02) begin
        beats = word[119:104];
        words.delete();
        for (int b = 1; b <= beats; b++) words.push_back(case_words[position + b]);
        if (word[127:120] == 8'h01)
          send_msdu(aare_tb_util::msdu_from_words(word[103:96], word[95:92], word[91:78], words));
        else
          send_mpdu(aare_tb_util::mpdu_from_words(word[103:96], word[95:92], word[77:30], word[91:78], words));
        position += 1 + beats;
      end else begin
        case_register(word, index, low, high);
        position++;
      end
    end
    wait_sent();
    drain($sformatf("case %s", name));
    capture_on = 1'b0;

    // A-MSDUs in station order
    load_case(name, "sec_tx");
    position = 0;
    while (case_words[position][127:120] == 8'h11) begin
      word = case_words[position];
      if (captured_tx[word[103:96]].size() == 0) begin
        fail($sformatf("case %s: A-MSDU of station %0d PN %h missing on sec_tx", name, word[103:96], word[77:30]));
      end else begin
        seen = captured_tx[word[103:96]].pop_front();
        compare_record({name, " sec_tx"}, seen, word, position + 1);
      end
      position += 1 + word[119:104];
    end
    if (case_words[position][127:120] != 8'hFF) fail($sformatf("bench: case %s sec_tx file unreadable", name));
    for (int s = 0; s < 256; s++)
      if (captured_tx[s].size() != 0)
        fail($sformatf("case %s: %0d A-MSDUs of station %0d beyond the expected ones", name, captured_tx[s].size(), s));

    // host_rx frames in order
    load_case(name, "host_rx");
    position = 0;
    while (case_words[position][127:120] == 8'h12) begin
      word = case_words[position];
      if (captured_rx.size() == 0) begin
        fail($sformatf("case %s: host_rx frame of station %0d PN %h missing", name, word[103:96], word[77:30]));
      end else begin
        seen = captured_rx.pop_front();
        compare_record({name, " host_rx"}, seen, word, position + 1);
      end
      position += 1 + word[119:104];
    end
    if (case_words[position][127:120] != 8'hFF) fail($sformatf("bench: case %s host_rx file unreadable", name));
    if (captured_rx.size() != 0) fail($sformatf("case %s: %0d host_rx frames beyond the expected ones", name, captured_rx.size()));

    // Final registers and stations
    load_case(name, "registers");
    position = 0;
    while (case_words[position][127:120] == 8'h13 || case_words[position][127:120] == 8'h14) begin
      word = case_words[position];
      if (word[127:120] == 8'h13) begin
        reg_read(word[107:96], value);
        if ((value & word[95:64]) != word[31:0])
          fail($sformatf("case %s: register %h reads %h, expected %h under mask %h", name, word[107:96], value,
                         word[31:0], word[95:64]));
      end else begin
        station_read(word[108], word[119:112], pn, high);
        if ({high, pn[31:0]} != word[63:0])
          fail($sformatf("case %s: %s station %0d entry %h, expected %h", name, word[108] ? "receive" : "transmit",
                         word[119:112], {high, pn[31:0]}, word[63:0]));
      end
      position++;
    end
    if (case_words[position][127:120] != 8'hFF || position == 0)
      fail($sformatf("bench: case %s registers file unreadable", name));
    check_counters($sformatf("case %s", name));
    note($sformatf("case %s: %0d input records checked", name, records));
  endtask

  // Every case that the index names is run, so that a new generated case
  // needs no change here. A named case whose files are missing fails.
  task automatic test_cases();
    string names [$];
    string line;
    string name;
    int    file;
    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0) begin
      fail("bench: tests/cases/index.txt cannot be read");
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      name = "";
      if ($sscanf(line, "%s", name) == 1 && name.len() > 0 && name.substr(0, 1) != "//") names.push_back(name);
    end
    $fclose(file);
    if (names.size() == 0) fail("bench: tests/cases/index.txt names no case");

    // Second pass with sec_tx stretches
    for (int pass = 0; pass < 2; pass++) begin
      foreach (names[i]) begin
        watch_from = cycle;
        run_case(names[i], pass == 1);
      end
    end
    note($sformatf("%0d cases of tests/cases/index.txt run twice", names.size()));
  endtask

  // ---- Test processes ------------------------------------------------------

  // Each test runs in a process of its own to keep the compiled routines small.
  bit test_started;
  bit test_finished;

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "workload") begin test_workload(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "alone") begin test_alone(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "deep_queue") begin test_deep_queue(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "queue_race") begin test_queue_race(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "firmware") begin test_firmware(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "quota") begin test_quota(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "stress") begin test_stress(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "rx_rules") begin test_rx_rules(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "reset") begin test_reset(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "registers") begin test_registers(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "random") begin test_random(); test_finished = 1'b1; end
  end

  initial begin
    while (!test_started) @(negedge clk);
    if (test_name == "cases") begin test_cases(); test_finished = 1'b1; end
  end

  // ---- Main ----------------------------------------------------------------

  initial begin
    rst_n                 = 1'b0;
    reset_phase           = 1'b1;
    host_tx_valid         = 1'b0;
    host_tx_data          = '0;
    host_tx_last          = 1'b0;
    host_tx_sta           = '0;
    host_tx_tid           = '0;
    host_tx_len           = '0;
    host_tx_pn            = '0;
    sec_rx_valid          = 1'b0;
    sec_rx_data           = '0;
    sec_rx_last           = 1'b0;
    sec_rx_sta            = '0;
    sec_rx_tid            = '0;
    sec_rx_len            = '0;
    sec_rx_pn             = '0;
    sec_tx_ready          = 1'b0;
    host_rx_ready         = 1'b0;
    reg_req               = 1'b0;
    reg_we                = 1'b0;
    reg_addr              = '0;
    reg_wdata             = '0;
    scan_en               = 1'b0;
    test_mode             = 1'b0;
    scan_in               = '0;
    cycle                 = 0;
    watch_from            = 0;
    draw_seed             = 0;
    errors                = 0;
    test_started          = 1'b0;
    test_finished         = 1'b0;
    checks_on             = 1'b0;
    low_run               = 0;
    high_run              = 0;
    release_cycle         = 0;
    reset_epoch           = 0;
    tx_current            = null;
    rx_current            = null;
    tx_fire               = 1'b0;
    rx_fire               = 1'b0;
    reg_lock              = 1'b0;
    reg_hold_in_ack       = 1'b0;
    reg_aborted           = 1'b0;
    reg_last_ack_cycle    = 0;
    reg_current           = null;
    held_access_count     = 0;
    station_lock          = 1'b0;
    capture_on            = 1'b0;
    reg_free_cycle        = 0;
    reg_start_cycle       = 0;
    reset_request         = 0;
    reset_count           = 4;
    reset_not_before      = 0;
    reset_read_delay      = -1;
    reset_hold_inputs     = 1'b0;
    reset_edge_check      = 1'b0;
    reset_fall_cycle      = 0;
    output_snapshot       = '0;
    tx_msdu_per_amsdu_max = 0;
    amsdu_log_on          = 1'b0;
    fw_on                 = 1'b0;
    fw_writes             = 0;
    fw_interval           = 200;
    fw_station_low        = 0;
    fw_station_high       = 15;
    for (int s = 0; s < 256; s++) begin
      rx_generated_pn[s] = 0;
      gen_tx_tid[s]      = 0;
    end
    tx_pending.delete();
    rx_pending.delete();
    clear_models();
    stat_clear();
    traffic_quiet();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_station=%d", trace_station)) trace_station = -1;
    if (!$value$plusargs("draws=%d", draw_total)) draw_total = 0;
    if (!$value$plusargs("draw=%d", draw_only)) draw_only = 0;
    aare_tb_util::state = aare_tb_util::seed_state(seed, test_name);
    tx_stream           = aare_tb_util::seed_state(seed, {test_name, " host_tx"});
    rx_stream           = aare_tb_util::seed_state(seed, {test_name, " sec_rx"});
    fw_stream           = aare_tb_util::seed_state(seed, {test_name, " firmware"});
    idle_stream         = aare_tb_util::seed_state(seed, {test_name, " idle"});
    aare_tb_util::next_id = 0;
    reg_hold_in_ack = seed[0];
    reset_count     = 4 + seed % 3;

    case (test_name)
      "workload":   cycle_limit = 120000;
      "alone":      cycle_limit = 160000;
      "deep_queue": cycle_limit = 60000;
      "queue_race": cycle_limit = 100000;
      "firmware":   cycle_limit = 120000;
      "quota":      cycle_limit = 80000;
      "stress":     cycle_limit = 80000;
      "rx_rules":   cycle_limit = 200000;
      "reset":      cycle_limit = 150000;
      "registers":  cycle_limit = 60000;
      "cases":      cycle_limit = 60000;
      default:      cycle_limit = 150000;
    endcase

    fork
      firmware_thread();
    join_none

    power_on_reset();
    if (!(test_name inside {"workload", "alone", "deep_queue", "queue_race", "firmware", "quota", "stress",
                            "rx_rules", "reset", "registers", "random", "cases"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end

    test_started = 1'b1;
    while (!test_finished) @(negedge clk);

    if (!checks_on) fail("port checks never enabled, rst_n was low for fewer than four cycles");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test %s: %0d failures", test_name, errors);
    $finish;
  end

endmodule
