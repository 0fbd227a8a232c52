// ============================================================================
// aare_bank_arbiter.sv
// Per-bank arbitration of four ports
// ============================================================================

module aare_bank_arbiter #(
  parameter int NUM_BANKS = 16
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [3:0]                request_valid,
  input  logic [3:0][3:0]           request_bank,
  output logic [3:0]                port_grant,
  output logic [NUM_BANKS-1:0][3:0] bank_grant
);

  // Ports after first and up to last around the ring of four
  function automatic logic [3:0] ring_window(int first, int last);
    ring_window = '0;
    for (int k = 1; k <= (last - first + 4) % 4; k++) begin
      ring_window[(first + k) % 4] = 1'b1;
    end
  endfunction

  // Splitter and receive writer ports
  localparam int SPLIT_PORT    = 1;
  localparam int RX_WRITE_PORT = 2;

  logic [3:0][NUM_BANKS-1:0] grant_by_port;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank

    // ---- Priority pointer --------------------------------------------------
    // One-hot, marking the port that wins the next conflict
    logic [3:0] first_port;
    logic [3:0] request;
    logic [3:0] grant;
    logic       splitter_passed;

    // ---- Grant -------------------------------------------------------------
    // Port q outranks port p while the pointer lies in (p, q] around the
    // ring, decoded from flops only so that it settles before the requests.
    // The receive writer outranks the splitter instead, until it has won
    // over the splitter's request once. The splitter reads each MPDU a fixed
    // number of cycles after its write, so both ports can meet on one bank
    // in every MPDU, and round robin would hand each such conflict to the
    // splitter, since the writer was granted that bank last. A held splitter
    // request then falls back to round robin, which bounds its wait.
    for (genvar p = 0; p < 4; p++) begin : g_port
      logic [3:0] outranks;

      for (genvar q = 0; q < 4; q++) begin : g_other
        localparam logic [3:0] WINDOW = ring_window(p, q);
        if (p == SPLIT_PORT && q == RX_WRITE_PORT) begin : g_writer
          assign outranks[q] = splitter_passed ? |(first_port & WINDOW) : 1'b1;
        end else if (p == RX_WRITE_PORT && q == SPLIT_PORT) begin : g_reader
          assign outranks[q] = splitter_passed ? |(first_port & WINDOW) : 1'b0;
        end else begin : g_ring
          assign outranks[q] = |(first_port & WINDOW);
        end
      end

      assign request[p]             = request_valid[p] && request_bank[p] == 4'(bank);
      assign grant[p]               = request[p] && !(|(request & outranks));
      assign grant_by_port[p][bank] = grant[p];
    end

    assign bank_grant[bank] = grant;

    // ---- Pointer update ----------------------------------------------------
    always_ff @(posedge clk) begin
      if (reset) begin
        first_port <= 4'b0001;
      end else if (|grant) begin
        first_port <= {grant[2:0], grant[3]};
      end
    end

    // ---- Splitter passed by the writer -------------------------------------
    // An ungranted request is held, so the flag stays with the same request
    always_ff @(posedge clk) begin
      if (reset) begin
        splitter_passed <= 1'b0;
      end else begin
        splitter_passed <= request[SPLIT_PORT] && !grant[SPLIT_PORT] && (splitter_passed || grant[RX_WRITE_PORT]);
      end
    end
  end

  // ---- Port grants ---------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_port_grant
    assign port_grant[p] = |grant_by_port[p];
  end

endmodule
