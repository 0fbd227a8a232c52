// ============================================================================
// aare_regs.sv
// Register port, counters and station-table access
// ============================================================================

module aare_regs #(
  parameter int NUM_BANKS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [10:0] tx_quota,
  output logic [10:0] rx_quota,
  input  logic [10:0] tx_used,
  input  logic [10:0] rx_used,
  output logic        tx_station_request_valid,
  output logic        tx_station_request_write,
  output logic [7:0]  tx_station_request_index,
  output logic [2:0]  tx_station_request_fields,
  output logic [63:0] tx_station_request_data,
  input  logic        tx_station_request_ready,
  input  logic        tx_station_response_valid,
  input  logic [63:0] tx_station_response_data,
  output logic        rx_station_request_valid,
  output logic        rx_station_request_write,
  output logic [7:0]  rx_station_request_index,
  output logic [2:0]  rx_station_request_fields,
  output logic [63:0] rx_station_request_data,
  input  logic        rx_station_request_ready,
  input  logic        rx_station_response_valid,
  input  logic [63:0] rx_station_response_data,
  input  logic        tx_msdu_event,
  input  logic        tx_drop_event,
  input  logic        amsdu_event,
  input  logic        exhausted_event,
  input  logic        station_blocked,
  input  logic        rx_mpdu_event,
  input  logic        replay_event,
  input  logic        malformed_event,
  input  logic        rx_msdu_event
);

  localparam int          CELLS          = 64 * NUM_BANKS;
  localparam logic [10:0] QUOTA_RESET    = 11'(32 * NUM_BANKS);
  localparam logic [11:0] CELL_COUNT     = 12'(CELLS);
  localparam logic [10:0] TX_QUOTA_MIN   = 11'd37;
  localparam logic [10:0] RX_QUOTA_MIN   = 11'd179;
  localparam logic [31:0] ID_VALUE       = 32'h414D_5344;

  // Word addresses
  localparam logic [9:0]  ADDRESS_ID           = 10'h000;
  localparam logic [9:0]  ADDRESS_STATUS       = 10'h001;
  localparam logic [9:0]  ADDRESS_FLAGS        = 10'h002;
  localparam logic [9:0]  ADDRESS_CONFIG       = 10'h003;
  localparam logic [9:0]  ADDRESS_TX_QUOTA     = 10'h004;
  localparam logic [9:0]  ADDRESS_RX_QUOTA     = 10'h005;
  localparam logic [9:0]  ADDRESS_TX_USED      = 10'h006;
  localparam logic [9:0]  ADDRESS_RX_USED      = 10'h007;
  localparam logic [9:0]  ADDRESS_COUNTER      = 10'h008;
  localparam logic [9:0]  ADDRESS_STA_INDEX    = 10'h010;
  localparam logic [9:0]  ADDRESS_STA_DATA0    = 10'h011;
  localparam logic [9:0]  ADDRESS_STA_DATA1    = 10'h012;
  localparam logic [9:0]  ADDRESS_STA_COMMAND  = 10'h013;

  localparam int COUNTERS = 7;

  // Decoded write targets
  localparam int SELECT_TX_QUOTA    = COUNTERS;
  localparam int SELECT_RX_QUOTA    = COUNTERS + 1;
  localparam int SELECT_FLAGS       = COUNTERS + 2;
  localparam int SELECT_STA_INDEX   = COUNTERS + 3;
  localparam int SELECT_STA_DATA0   = COUNTERS + 4;
  localparam int SELECT_STA_DATA1   = COUNTERS + 5;
  localparam int SELECT_STA_COMMAND = COUNTERS + 6;
  localparam int SELECTS            = COUNTERS + 7;

  // ---- Request capture -----------------------------------------------------
  // Write targets are decoded on the way into the flops, to keep the address
  // compare out of the counter increment path.

  logic               busy;
  logic               capture;
  logic               access_write;
  logic [9:0]         access_address;
  logic [31:0]        access_data;
  logic [SELECTS-1:0] access_select;
  logic [SELECTS-1:0] port_select;
  logic               capture_clk;

  always_comb begin
    port_select                     = '0;
    port_select[SELECT_TX_QUOTA]    = reg_addr[11:2] == ADDRESS_TX_QUOTA;
    port_select[SELECT_RX_QUOTA]    = reg_addr[11:2] == ADDRESS_RX_QUOTA;
    port_select[SELECT_FLAGS]       = reg_addr[11:2] == ADDRESS_FLAGS;
    port_select[SELECT_STA_INDEX]   = reg_addr[11:2] == ADDRESS_STA_INDEX;
    port_select[SELECT_STA_DATA0]   = reg_addr[11:2] == ADDRESS_STA_DATA0;
    port_select[SELECT_STA_DATA1]   = reg_addr[11:2] == ADDRESS_STA_DATA1;
    port_select[SELECT_STA_COMMAND] = reg_addr[11:2] == ADDRESS_STA_COMMAND;
    for (int i = 0; i < COUNTERS; i++) begin
      port_select[i] = reg_addr[11:2] == ADDRESS_COUNTER + 10'(i);
    end
  end

  assign capture = reg_req & ~busy & ~reg_ack;

  aare_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= reg_we;
    access_address <= reg_addr[11:2];
    access_data    <= reg_wdata;
    access_select  <= port_select & {SELECTS{reg_we}};
  end

  // ---- Access decode -------------------------------------------------------

  logic        command_access;
  logic        direct_access;
  logic        command_read;
  logic [2:0]  command_fields;
  logic        command_refused;
  logic        command_active;
  logic        command_start;
  logic        command_done;
  logic        table_receive;
  logic [8:0]  station_index;
  logic [31:0] station_data0;
  logic [31:0] station_data1;

  assign command_access  = busy & access_select[SELECT_STA_COMMAND];
  assign direct_access   = busy & ~command_access;
  assign command_read    = access_data[0];
  assign command_fields  = access_data[3:1];
  assign table_receive   = station_index[8];

  // A transmit write of length code 3 is refused whole
  assign command_refused = ~command_read & ~table_receive & command_fields[1] & (station_data1[17:16] == 2'd3);

  // ---- Quotas --------------------------------------------------------------

  logic        tx_quota_write;
  logic        rx_quota_write;
  logic        tx_quota_refused;
  logic        rx_quota_refused;
  logic        quota_clk;

  assign tx_quota_write   = busy & access_select[SELECT_TX_QUOTA];
  assign rx_quota_write   = busy & access_select[SELECT_RX_QUOTA];
  assign tx_quota_refused = (access_data[10:0] < TX_QUOTA_MIN) | (({1'b0, access_data[10:0]} + {1'b0, rx_quota}) > CELL_COUNT);
  assign rx_quota_refused = (access_data[10:0] < RX_QUOTA_MIN) | (({1'b0, access_data[10:0]} + {1'b0, tx_quota}) > CELL_COUNT);

  aare_clock_gate u_quota_gate (
    .clk         (clk),
    .enable      (tx_quota_write | rx_quota_write | reset),
    .test_enable (scan_en),
    .gated_clk   (quota_clk)
  );

  always_ff @(posedge quota_clk) begin
    if (reset) begin
      tx_quota <= QUOTA_RESET;
      rx_quota <= QUOTA_RESET;
    end else begin
      if (tx_quota_write & ~tx_quota_refused) begin
        tx_quota <= access_data[10:0];
      end
      if (rx_quota_write & ~rx_quota_refused) begin
        rx_quota <= access_data[10:0];
      end
    end
  end

  // ---- Flags and status ----------------------------------------------------

  logic [2:0] flags;
  logic [2:0] flags_set;
  logic [2:0] flags_clear;

  assign flags_set   = {exhausted_event,
                        command_access & ~command_active & command_refused,
                        (tx_quota_write & tx_quota_refused) | (rx_quota_write & rx_quota_refused)};
  assign flags_clear = (busy & access_select[SELECT_FLAGS]) ? access_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      flags <= 3'd0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // ---- Event counters ------------------------------------------------------
  // A write and an event in one cycle leave the written value plus one.

  logic [31:0]         counter       [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         access_data_plus_one;

  // The written value plus one is shared, so each counter's own increment
  // starts straight from its flops. The gate opens only for a write or an
  // event, so a clock edge without a write always counts one.
  assign access_data_plus_one = access_data + 32'd1;

  assign counter_event = {rx_msdu_event, malformed_event, replay_event, rx_mpdu_event,
                          amsdu_event, tx_drop_event, tx_msdu_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_write;
    logic        counter_clk;
    logic [31:0] value;

    assign counter_write = busy & access_select[i];

    aare_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_write | counter_event[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= 32'd0;
      end else begin
        if (counter_write) begin
          value <= counter_event[i] ? access_data_plus_one : access_data;
        end else begin
          value <= value + 32'd1;
        end
      end
    end

    assign counter[i] = value;
  end

  // ---- Station-table access registers --------------------------------------

  logic        station_index_write;
  logic        station_data0_write;
  logic        station_data1_write;
  logic        station_index_clk;
  logic        station_data_clk;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_latch;

  // Write strobes
  assign station_index_write = busy & access_select[SELECT_STA_INDEX];
  assign station_data0_write = busy & access_select[SELECT_STA_DATA0];
  assign station_data1_write = busy & access_select[SELECT_STA_DATA1];
  assign response_latch      = command_done & command_read;

  aare_clock_gate u_station_index_gate (
    .clk         (clk),
    .enable      (station_index_write | reset),
    .test_enable (scan_en),
    .gated_clk   (station_index_clk)
  );

  aare_clock_gate u_station_data_gate (
    .clk         (clk),
    .enable      (station_data0_write | station_data1_write | response_latch | reset),
    .test_enable (scan_en),
    .gated_clk   (station_data_clk)
  );

  // Index register
  always_ff @(posedge station_index_clk) begin
    if (reset) begin
      station_index <= 9'd0;
    end else begin
      station_index <= access_data[8:0];
    end
  end

  // Data words and read response
  always_ff @(posedge station_data_clk) begin
    if (reset) begin
      station_data0 <= 32'd0;
      station_data1 <= 32'd0;
    end else if (response_latch) begin
      station_data0 <= response_data[31:0];
      station_data1 <= response_data[63:32];
    end else begin
      if (station_data0_write) begin
        station_data0 <= access_data;
      end
      if (station_data1_write) begin
        station_data1 <= access_data;
      end
    end
  end

  // ---- Station-table command -----------------------------------------------
  // The request is held until the table arbiter takes it, and the access is
  // acknowledged when its response returns, never before init_done.

  logic command_waiting;
  logic command_handshake;

  assign response_valid = table_receive ? rx_station_response_valid : tx_station_response_valid;
  assign response_data  = table_receive ? rx_station_response_data  : tx_station_response_data;
  assign command_active    = tx_station_request_valid | rx_station_request_valid | command_waiting;
  assign command_start     = command_access & ~command_active & ~command_refused & init_done;
  assign command_handshake = (tx_station_request_valid & tx_station_request_ready)
                           | (rx_station_request_valid & rx_station_request_ready);
  assign command_done      = response_valid & (command_waiting | command_handshake);

  // Request fields to both tables
  assign tx_station_request_write  = ~command_read;
  assign tx_station_request_index  = station_index[7:0];
  assign tx_station_request_fields = command_fields;
  assign tx_station_request_data   = {station_data1, station_data0};
  assign rx_station_request_write  = ~command_read;
  assign rx_station_request_index  = station_index[7:0];
  assign rx_station_request_fields = command_fields;
  assign rx_station_request_data   = {station_data1, station_data0};

  // Request valid and wait
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_station_request_valid <= 1'b0;
      rx_station_request_valid <= 1'b0;
      command_waiting          <= 1'b0;
    end else begin
      if (command_start) begin
        tx_station_request_valid <= ~table_receive;
        rx_station_request_valid <= table_receive;
      end else begin
        if (tx_station_request_ready) begin
          tx_station_request_valid <= 1'b0;
        end
        if (rx_station_request_ready) begin
          rx_station_request_valid <= 1'b0;
        end
      end
      if (command_done) begin
        command_waiting <= 1'b0;
      end else if (command_handshake) begin
        command_waiting <= 1'b1;
      end
    end
  end

  // ---- Read data and acknowledge -------------------------------------------

  logic [31:0] read_value;
  logic        acknowledge;

  // Read map
  always_comb begin
    read_value = 32'd0;
    case (access_address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_STATUS:      read_value = {30'd0, station_blocked, init_done};
      ADDRESS_FLAGS:       read_value = {29'd0, flags};
      ADDRESS_CONFIG:      read_value = {13'd0, 11'(CELLS), 8'(NUM_BANKS)};
      ADDRESS_TX_QUOTA:    read_value = {21'd0, tx_quota};
      ADDRESS_RX_QUOTA:    read_value = {21'd0, rx_quota};
      ADDRESS_TX_USED:     read_value = {21'd0, tx_used};
      ADDRESS_RX_USED:     read_value = {21'd0, rx_used};
      10'h008:             read_value = counter[0];
      10'h009:             read_value = counter[1];
      10'h00A:             read_value = counter[2];
      10'h00B:             read_value = counter[3];
      10'h00C:             read_value = counter[4];
      10'h00D:             read_value = counter[5];
      10'h00E:             read_value = counter[6];
      ADDRESS_STA_INDEX:   read_value = {23'd0, station_index};
      ADDRESS_STA_DATA0:   read_value = station_data0;
      ADDRESS_STA_DATA1:   read_value = station_data1;
      default:             read_value = 32'd0;
    endcase
  end

  // Acknowledge and busy
  assign acknowledge = direct_access | command_done | (command_access & ~command_active & command_refused);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy      <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (capture) begin
        busy <= 1'b1;
      end else if (acknowledge) begin
        busy <= 1'b0;
      end
      reg_ack   <= acknowledge;
      reg_rdata <= (direct_access & ~access_write) ? read_value : 32'd0;
    end
  end

endmodule
