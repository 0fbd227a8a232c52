// ============================================================================
// aare_buffer.sv
// Banked frame buffer with four-port crossbar
// ============================================================================

module aare_buffer #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ---- Port 0, transmit writer ---------------------------------------------
  input  logic         tx_request_valid,
  input  logic [9:0]   tx_request_cell,
  input  logic [1:0]   tx_request_beat,
  input  logic [127:0] tx_request_data,
  output logic         tx_request_grant,

  // ---- Port 1, splitter ----------------------------------------------------
  input  logic         split_request_valid,
  input  logic [9:0]   split_request_cell,
  input  logic [1:0]   split_request_beat,
  output logic         split_request_grant,
  output logic         split_read_valid,
  output logic [127:0] split_read_data,

  // ---- Port 2, receive writer ----------------------------------------------
  input  logic         rx_request_valid,
  input  logic [9:0]   rx_request_cell,
  input  logic [1:0]   rx_request_beat,
  input  logic [127:0] rx_request_data,
  output logic         rx_request_grant,

  // ---- Port 3, packer ------------------------------------------------------
  input  logic         pack_request_valid,
  input  logic [9:0]   pack_request_cell,
  input  logic [1:0]   pack_request_beat,
  output logic         pack_request_grant,
  output logic         pack_read_valid,
  output logic [127:0] pack_read_data
);

  // ---- Request decode ------------------------------------------------------
  // Beat k of cell {row, quad} lives in bank 4*quad+k at that row
  logic [3:0]      request_valid;
  logic [3:0][3:0] request_bank;
  logic [3:0][7:0] request_row;

  assign request_valid = {pack_request_valid, rx_request_valid, split_request_valid, tx_request_valid};

  assign request_bank[0] = {tx_request_cell[1:0],    tx_request_beat};
  assign request_bank[1] = {split_request_cell[1:0], split_request_beat};
  assign request_bank[2] = {rx_request_cell[1:0],    rx_request_beat};
  assign request_bank[3] = {pack_request_cell[1:0],  pack_request_beat};

  assign request_row[0] = tx_request_cell[9:2];
  assign request_row[1] = split_request_cell[9:2];
  assign request_row[2] = rx_request_cell[9:2];
  assign request_row[3] = pack_request_cell[9:2];

  // ---- Arbitration ---------------------------------------------------------
  logic [3:0]                port_grant;
  logic [NUM_BANKS-1:0][3:0] bank_grant;

  aare_bank_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_arbiter (
    .clk           (clk),
    .reset         (reset),
    .request_valid (request_valid),
    .request_bank  (request_bank),
    .port_grant    (port_grant),
    .bank_grant    (bank_grant)
  );

  assign tx_request_grant    = port_grant[0];
  assign split_request_grant = port_grant[1];
  assign rx_request_grant    = port_grant[2];
  assign pack_request_grant  = port_grant[3];

  // ---- Banks ---------------------------------------------------------------
  logic [NUM_BANKS-1:0]        bank_read_valid;
  logic [NUM_BANKS-1:0]        bank_read_owner;
  logic [NUM_BANKS-1:0][127:0] bank_read_data;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    aare_bank_slice u_slice (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .grant       (bank_grant[bank]),
      .request_row (request_row),
      .tx_data     (tx_request_data),
      .rx_data     (rx_request_data),
      .read_valid  (bank_read_valid[bank]),
      .read_owner  (bank_read_owner[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

  // ---- Read return ---------------------------------------------------------
  aare_read_tree #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_tree (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .bank_valid       (bank_read_valid),
    .bank_owner       (bank_read_owner),
    .bank_data        (bank_read_data),
    .split_read_valid (split_read_valid),
    .split_read_data  (split_read_data),
    .pack_read_valid  (pack_read_valid),
    .pack_read_data   (pack_read_data)
  );

endmodule
