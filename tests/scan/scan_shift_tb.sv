// ============================================================================
// scan_shift_tb.sv
// Shift bench for the stitched scan chains
// ============================================================================

// SCAN_TOP, SCAN_CHAINS, SCAN_CYCLES and SCAN_PATTERN come from the command
// line, so that one bench serves any stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  reg                      clk = 1'b0;
  reg  [`SCAN_CHAINS-1:0]  scan_in;
  wire [`SCAN_CHAINS-1:0]  scan_out;
  reg  [`SCAN_CHAINS-1:0]  pattern [0:`SCAN_CYCLES-1];
  integer                  cycle;

  // Shift mode at 100 MHz
  always #5 clk = ~clk;

  // Functional inputs stay unconnected, since in shift every flop takes SI
  `SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Each line is scan_out just before the rising edge of that cycle
  initial begin
    $readmemb(`SCAN_PATTERN, pattern);
    scan_in = pattern[0];
    for (cycle = 0; cycle < `SCAN_CYCLES; cycle = cycle + 1) begin
      #4;
      $display("OUT %0d %b", cycle, scan_out);
      @(posedge clk);
      #1;
      if (cycle + 1 < `SCAN_CYCLES) begin
        scan_in = pattern[cycle + 1];
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
