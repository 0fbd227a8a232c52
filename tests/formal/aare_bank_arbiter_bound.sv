// ============================================================================
// aare_bank_arbiter_bound.sv
// Bank arbiter grants and lost-cycle bound
// ============================================================================

module aare_bank_arbiter_bound #(
  parameter int SPLIT_BOUND = 5,
  parameter int PACK_BOUND  = 5,
  parameter int OTHER_BOUND = 3
) (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0]      request_valid,
  input  logic [3:0][3:0] request_bank
);

  localparam int NUM_BANKS  = 16;
  localparam int SPLIT_PORT = 1;
  localparam int PACK_PORT  = 3;

  logic [3:0]                port_grant;
  logic [NUM_BANKS-1:0][3:0] bank_grant;

  aare_bank_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .request_valid (request_valid),
    .request_bank  (request_bank),
    .port_grant    (port_grant),
    .bank_grant    (bank_grant)
  );

  // ---- Reset in the first cycle --------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (reset == !started);
  end

  // ---- Held requests -------------------------------------------------------
  // A port's request register keeps an ungranted request, bank included

  logic [3:0]      held_valid;
  logic [3:0][3:0] held_bank;

  always_ff @(posedge clk) begin
    held_valid <= request_valid & ~port_grant & {4{!reset}};
    held_bank  <= request_bank;
  end

  for (genvar p = 0; p < 4; p++) begin : g_hold
    always_comb begin
      if (started && held_valid[p]) begin
        assume (request_valid[p]);
        assume (request_bank[p] == held_bank[p]);
      end
    end
  end

  // ---- Grants of each bank -------------------------------------------------
  // The pointer holds its power-up value until the reset edge, so the grants
  // are judged from the first cycle after reset

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [3:0] request;

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign request[p] = request_valid[p] && request_bank[p] == 4'(b);
    end

    always_comb begin
      if (!reset) begin
        one_grant:       assert ((bank_grant[b] & (bank_grant[b] - 4'd1)) == 4'd0);
        grant_requested: assert ((bank_grant[b] & ~request) == 4'd0);
        grant_given:     assert (request == 4'd0 || bank_grant[b] != 4'd0);
      end
    end
  end

  // ---- Lost cycles of each port --------------------------------------------
  // The count holds the cycles that the present request has lost so far

  for (genvar p = 0; p < 4; p++) begin : g_wait
    localparam int BOUND = (p == SPLIT_PORT) ? SPLIT_BOUND
                         : (p == PACK_PORT)  ? PACK_BOUND
                         :                     OTHER_BOUND;

    logic [3:0] lost;

    always_ff @(posedge clk) begin
      if (reset || !request_valid[p] || port_grant[p]) begin
        lost <= 4'd0;
      end else if (lost != 4'd15) begin
        lost <= lost + 4'd1;
      end
    end

    always_comb begin
      if (!reset) begin
        wait_bound: assert (request_valid[p] == 1'b0 || port_grant[p] || lost < 4'(BOUND));
      end
    end

    // Grant after the most lost cycles
    always_comb begin
      if (!reset) begin
        worst_wait: cover (port_grant[p] && lost == 4'(BOUND));
      end
    end
  end

endmodule
