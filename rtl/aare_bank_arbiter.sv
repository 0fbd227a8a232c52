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

  // Writer and reader ports of each direction
  localparam int TX_WRITE_PORT = 0;
  localparam int SPLIT_PORT    = 1;
  localparam int RX_WRITE_PORT = 2;
  localparam int PACK_PORT     = 3;

  logic [3:0][NUM_BANKS-1:0] grant_by_port;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank

    // ---- Priority pointer --------------------------------------------------
    // One-hot, marking the port that wins the next conflict
    logic [3:0] first_port;
    logic [3:0] request;
    logic [3:0] grant;
    logic       splitter_passed;
    logic       packer_passed;

    // ---- Grant -------------------------------------------------------------
    // Port q outranks port p while the pointer lies in (p, q] around the
    // ring, decoded from flops only so that it settles before the requests.
    // Each writer outranks the reader of its own direction instead, until it
    // has won over that reader's request once. A streaming writer was granted
    // the bank last, so round robin would hand every first meeting with a
    // reader to the reader, and the writer's input would lose the cycle. A
    // held reader request then falls back to round robin, which bounds its
    // wait.
    for (genvar p = 0; p < 4; p++) begin : g_port
      logic [3:0] outranks;

      for (genvar q = 0; q < 4; q++) begin : g_other
        localparam logic [3:0] WINDOW = ring_window(p, q);
        if (p == SPLIT_PORT && q == RX_WRITE_PORT) begin : g_writer
          assign outranks[q] = splitter_passed ? |(first_port & WINDOW) : 1'b1;
        end else if (p == RX_WRITE_PORT && q == SPLIT_PORT) begin : g_reader
          assign outranks[q] = splitter_passed ? |(first_port & WINDOW) : 1'b0;
        end else if (p == PACK_PORT && q == TX_WRITE_PORT) begin : g_tx_writer
          assign outranks[q] = packer_passed ? |(first_port & WINDOW) : 1'b1;
        end else if (p == TX_WRITE_PORT && q == PACK_PORT) begin : g_tx_reader
          assign outranks[q] = packer_passed ? |(first_port & WINDOW) : 1'b0;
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

    // ---- Readers passed by their writers -----------------------------------
    // An ungranted request is held, so each flag stays with the same request
    always_ff @(posedge clk) begin
      if (reset) begin
        splitter_passed <= 1'b0;
        packer_passed   <= 1'b0;
      end else begin
        splitter_passed <= request[SPLIT_PORT] && !grant[SPLIT_PORT] && (splitter_passed || grant[RX_WRITE_PORT]);
        packer_passed   <= request[PACK_PORT] && !grant[PACK_PORT] && (packer_passed || grant[TX_WRITE_PORT]);
      end
    end
  end

  // ---- Port grants ---------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_port_grant
    assign port_grant[p] = |grant_by_port[p];
  end

endmodule
