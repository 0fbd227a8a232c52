// ============================================================================
// aare_read_tree.sv
// Read return from the banks to both read ports
// ============================================================================

module aare_read_tree #(
  parameter int NUM_BANKS = 16
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [NUM_BANKS-1:0]        bank_valid,
  input  logic [NUM_BANKS-1:0]        bank_owner,
  input  logic [NUM_BANKS-1:0][127:0] bank_data,
  output logic                        split_read_valid,
  output logic [127:0]                split_read_data,
  output logic                        pack_read_valid,
  output logic [127:0]                pack_read_data
);

  localparam int NUM_QUADS = NUM_BANKS / 4;

  // Read port 0 is the splitter (owner 0), read port 1 the packer (owner 1)
  logic [1:0]        port_valid;
  logic [1:0][127:0] port_data;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [NUM_QUADS-1:0]        quad_valid;
    logic [NUM_QUADS-1:0][127:0] quad_data;

    // ---- Edge 4 quad registers ---------------------------------------------
    for (genvar quad = 0; quad < NUM_QUADS; quad++) begin : g_quad
      logic [3:0]   hit;
      logic [127:0] merged;
      logic         quad_clk;
      logic         valid_register;
      logic [127:0] data_register;

      // At most one bank holds a read for this port in any cycle
      always_comb begin
        merged = '0;
        for (int k = 0; k < 4; k++) begin
          hit[k] = bank_valid[4 * quad + k] && bank_owner[4 * quad + k] == 1'(port);
          merged = merged | (bank_data[4 * quad + k] & {128{hit[k]}});
        end
      end

      aare_clock_gate u_quad_gate (
        .clk         (clk),
        .enable      (|hit | reset),
        .test_enable (scan_en),
        .gated_clk   (quad_clk)
      );

      always_ff @(posedge quad_clk) begin
        data_register <= merged;
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_register <= 1'b0;
        end else begin
          valid_register <= |hit;
        end
      end

      assign quad_valid[quad] = valid_register;
      assign quad_data[quad]  = data_register;
    end

    // ---- Edge 5 port output register ---------------------------------------
    // Loaded once more after the last valid word, and masked by reset, so
    // that data reads as zero whenever valid is low
    logic [NUM_QUADS-1:0] take;
    logic [127:0]         merged;
    logic                 port_clk;
    logic                 valid_register;
    logic [127:0]         data_register;

    always_comb begin
      merged = '0;
      for (int q = 0; q < NUM_QUADS; q++) begin
        take[q] = quad_valid[q] && !reset;
        merged  = merged | (quad_data[q] & {128{take[q]}});
      end
    end

    aare_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (|take | valid_register | reset),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      data_register <= merged;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_register <= 1'b0;
      end else begin
        valid_register <= |take;
      end
    end

    assign port_valid[port] = valid_register;
    assign port_data[port]  = data_register;
  end

  // ---- Read ports ----------------------------------------------------------
  assign split_read_valid = port_valid[0];
  assign split_read_data  = port_data[0];
  assign pack_read_valid  = port_valid[1];
  assign pack_read_data   = port_data[1];

endmodule
