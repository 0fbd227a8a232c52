// ============================================================================
// aare_bank_slice.sv
// One buffer bank with its input and output registers
// ============================================================================

module aare_bank_slice (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [3:0]      grant,
  input  logic [3:0][7:0] request_row,
  input  logic [127:0]    tx_data,
  input  logic [127:0]    rx_data,
  output logic            read_valid,
  output logic            read_owner,
  output logic [127:0]    read_data
);

  // Ports 0 and 2 write, ports 1 and 3 read
  logic access_grant;
  logic write_grant;
  logic read_grant;

  assign access_grant = |grant;
  assign write_grant  = grant[0] | grant[2];
  assign read_grant   = grant[1] | grant[3];

  // ---- Edge 1 grant copies -------------------------------------------------
  // Each copy drives one destination only, so the SRAM enables see no fanout
  logic sram_select;
  logic sram_write;
  logic issue_valid;
  logic issue_owner;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_select <= 1'b0;
      sram_write  <= 1'b0;
      issue_valid <= 1'b0;
      issue_owner <= 1'b0;
    end else begin
      sram_select <= access_grant;
      sram_write  <= write_grant;
      issue_valid <= read_grant;
      issue_owner <= grant[3];
    end
  end

  // ---- Edge 1 address ------------------------------------------------------
  logic       address_clk;
  logic [7:0] row_selected;
  logic [7:0] sram_address;

  always_comb begin
    row_selected = '0;
    for (int p = 0; p < 4; p++) begin
      row_selected = row_selected | (request_row[p] & {8{grant[p]}});
    end
  end

  aare_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access_grant | reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    sram_address <= row_selected;
  end

  // ---- Edge 1 write data ---------------------------------------------------
  logic         write_data_clk;
  logic [127:0] sram_write_data;

  aare_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_grant | reset),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    sram_write_data <= grant[2] ? rx_data : tx_data;
  end

  // ---- Edge 2 SRAM ---------------------------------------------------------
  logic [127:0] sram_read_data;
  logic         sram_read_valid;
  logic         sram_read_owner;

  aare_sram_256x128 u_sram (
    .clk        (clk),
    .select     (sram_select),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_read_valid <= 1'b0;
      sram_read_owner <= 1'b0;
    end else begin
      sram_read_valid <= issue_valid;
      sram_read_owner <= issue_owner;
    end
  end

  // ---- Edge 3 bank output register -----------------------------------------
  logic output_clk;

  aare_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sram_read_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_owner <= 1'b0;
    end else begin
      read_valid <= sram_read_valid;
      read_owner <= sram_read_owner;
    end
  end

endmodule
