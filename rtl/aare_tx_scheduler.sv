// ============================================================================
// aare_tx_scheduler.sv
// Round-robin pick of transmit stations
// ============================================================================

module aare_tx_scheduler (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] queue_nonempty,
  input  logic [255:0] blocked,
  input  logic         pick_take,
  output logic         pick_valid,
  output logic [7:0]  pick_station
);

  // ---- Lowest set bit of sixteen -------------------------------------------
  function automatic logic [4:0] first_set (input logic [15:0] bits);
    logic [3:0] quad_any;
    logic [1:0] quad_first [4];
    logic [1:0] quad;
    for (int q = 0; q < 4; q++) begin
      quad_any[q] = |bits[4*q +: 4];
      if (bits[4*q])
        quad_first[q] = 2'd0;
      else if (bits[4*q+1])
        quad_first[q] = 2'd1;
      else if (bits[4*q+2])
        quad_first[q] = 2'd2;
      else
        quad_first[q] = 2'd3;
    end
    if (quad_any[0])
      quad = 2'd0;
    else if (quad_any[1])
      quad = 2'd1;
    else if (quad_any[2])
      quad = 2'd2;
    else
      quad = 2'd3;
    return {|quad_any, quad, quad_first[quad]};
  endfunction

  // ---- Start masks ---------------------------------------------------------
  function automatic logic [15:0] at_or_above (input logic [3:0] start);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++)
      mask[i] = (4'(i) >= start);
    return mask;
  endfunction

  function automatic logic [15:0] above (input logic [3:0] start);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++)
      mask[i] = (4'(i) > start);
    return mask;
  endfunction

  logic [7:0]  pointer;
  logic [1:0]  settle;
  logic [255:0] eligible;

  assign eligible = queue_nonempty & ~blocked;

  // ---- Stage 1, per group of sixteen stations ------------------------------
  logic [15:0]      group_any;
  logic [3:0]       group_first [16];
  logic [15:0]      pointer_group_bits;
  logic [4:0]       after_pointer;

  logic [15:0]      group_any_q;
  logic [3:0]       group_first_q [16];
  logic [4:0]       after_pointer_q;
  logic [3:0]       pointer_group_q;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [4:0] found;
      found          = first_set(eligible[16*g +: 16]);
      group_any[g]   = found[4];
      group_first[g] = found[3:0];
    end
    pointer_group_bits = eligible[16*pointer[7:4] +: 16];
    after_pointer      = first_set(pointer_group_bits & at_or_above(pointer[3:0]));
  end

  always_ff @(posedge clk) begin
    group_any_q     <= group_any;
    group_first_q   <= group_first;
    after_pointer_q <= after_pointer;
    pointer_group_q <= pointer[7:4];
  end

  // ---- Stage 2, first group after the pointer group ------------------------
  logic [4:0] upper_group;
  logic [4:0] lower_group;
  logic       pick_found;
  logic [7:0] pick_next;

  always_comb begin
    upper_group = first_set(group_any_q & above(pointer_group_q));
    lower_group = first_set(group_any_q);
    pick_found  = 1'b1;
    if (after_pointer_q[4])
      pick_next = {pointer_group_q, after_pointer_q[3:0]};
    else if (upper_group[4])
      pick_next = {upper_group[3:0], group_first_q[upper_group[3:0]]};
    else if (lower_group[4])
      pick_next = {lower_group[3:0], group_first_q[lower_group[3:0]]};
    else begin
      pick_next  = 8'd0;
      pick_found = 1'b0;
    end
  end

  // ---- Pick register and pointer -------------------------------------------
  // A take moves the pointer, so the pick is withheld for the two cycles that
  // the stages need to see it.
  logic pick_found_q;

  always_ff @(posedge clk) begin
    pick_station <= pick_next;
    if (reset) begin
      pick_found_q <= 1'b0;
      pointer      <= 8'd0;
      settle       <= 2'd2;
    end
    else begin
      pick_found_q <= pick_found;
      if (pick_take) begin
        pointer <= pick_station + 8'd1;
        settle  <= 2'd2;
      end
      else if (settle != 2'd0)
        settle <= settle - 2'd1;
    end
  end

  assign pick_valid = pick_found_q && (settle == 2'd0);

endmodule
