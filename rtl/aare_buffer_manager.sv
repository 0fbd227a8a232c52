// ============================================================================
// aare_buffer_manager.sv
// Free lists, link memory, queue table and quotas
// ============================================================================

module aare_buffer_manager #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  output logic         init_done,
  output logic         sweep_active,
  output logic [7:0]   sweep_row,
  input  logic [10:0]  tx_quota,
  input  logic [10:0]  rx_quota,
  output logic [10:0]  tx_used,
  output logic [10:0]  rx_used,
  input  logic         tx_reserve_valid,
  input  logic [7:0]   tx_reserve_count,
  output logic         tx_reserve_ready,
  input  logic         rx_reserve_valid,
  input  logic [7:0]   rx_reserve_count,
  output logic         rx_reserve_ready,
  input  logic         tx_release_valid,
  input  logic [7:0]   tx_release_count,
  input  logic         rx_release_valid,
  input  logic [7:0]   rx_release_count,
  output logic         tx_alloc_valid,
  output logic [9:0]   tx_alloc_cell,
  input  logic         tx_alloc_take,
  output logic         rx_alloc_valid,
  output logic [9:0]   rx_alloc_cell,
  input  logic         rx_alloc_take,
  input  logic [1:0]   rx_alloc_quad,
  input  logic         tx_link_valid,
  input  logic [9:0]   tx_link_cell,
  input  logic [31:0]  tx_link_data,
  output logic         tx_link_ready,
  input  logic         rx_link_valid,
  input  logic [9:0]   rx_link_cell,
  input  logic [31:0]  rx_link_data,
  output logic         rx_link_ready,
  input  logic         enqueue_valid,
  input  logic [7:0]   enqueue_station,
  input  logic [9:0]   enqueue_first,
  input  logic [9:0]   enqueue_last,
  output logic         enqueue_ready,
  input  logic         tx_drop_valid,
  input  logic [9:0]   tx_drop_head,
  input  logic [7:0]   tx_drop_count,
  output logic         tx_drop_ready,
  input  logic         rx_drop_valid,
  input  logic [9:0]   rx_drop_head,
  input  logic [7:0]   rx_drop_count,
  output logic         rx_drop_ready,
  input  logic         pack_free_valid,
  input  logic [9:0]   pack_free_cell,
  output logic         pack_free_ready,
  input  logic         split_free_valid,
  input  logic [9:0]   split_free_cell,
  output logic         split_free_ready,
  input  logic         walk_link_valid,
  input  logic [9:0]   walk_link_cell,
  output logic         walk_link_ready,
  output logic         walk_link_data_valid,
  output logic [31:0]  walk_link_data,
  input  logic         pack_link_valid,
  input  logic [9:0]   pack_link_cell,
  output logic         pack_link_ready,
  output logic         pack_link_data_valid,
  output logic [31:0]  pack_link_data,
  input  logic         split_link_valid,
  input  logic [9:0]   split_link_cell,
  output logic         split_link_ready,
  output logic         split_link_data_valid,
  output logic [31:0]  split_link_data,
  output logic [255:0] queue_nonempty,
  input  logic         open_valid,
  input  logic [7:0]   open_station,
  output logic         open_ready,
  output logic         open_done,
  output logic [9:0]   open_head,
  output logic [9:0]   open_tail,
  output logic [11:0]  open_count,
  input  logic         close_valid,
  input  logic [11:0]  close_taken,
  input  logic [9:0]   close_head,
  input  logic         close_through_tail,
  output logic         close_ready,
  input  logic         descriptor_push_valid,
  input  logic [83:0]  descriptor_push_data,
  output logic         descriptor_push_ready,
  output logic         descriptor_pop_valid,
  output logic [83:0]  descriptor_pop_data,
  input  logic         descriptor_pop_ready
);

  localparam int NUM_QUADS = NUM_BANKS / 4;

  // Link bank clients
  localparam int CLIENTS           = 12;
  localparam int CLIENT_POP_TX     = 0;
  localparam int CLIENT_POP_RX     = 1;
  localparam int CLIENT_RMW_READ   = 2;
  localparam int CLIENT_RMW_WRITE  = 3;
  localparam int CLIENT_PACK_READ  = 4;
  localparam int CLIENT_SPLIT_READ = 5;
  localparam int CLIENT_CHAIN_READ = 6;
  localparam int CLIENT_TX_LINK    = 7;
  localparam int CLIENT_RX_LINK    = 8;
  localparam int CLIENT_PACK_FREE  = 9;
  localparam int CLIENT_SPLIT_FREE = 10;
  localparam int CLIENT_CHAIN_FREE = 11;

  localparam logic [CLIENTS-1:0] WRITE_CLIENTS = CLIENTS'((1 << CLIENT_RMW_WRITE)
                                                        | (1 << CLIENT_TX_LINK)
                                                        | (1 << CLIENT_RX_LINK)
                                                        | (1 << CLIENT_PACK_FREE)
                                                        | (1 << CLIENT_SPLIT_FREE)
                                                        | (1 << CLIENT_CHAIN_FREE));
  localparam logic [CLIENTS-1:0] FREE_CLIENTS  = CLIENTS'((1 << CLIENT_PACK_FREE)
                                                        | (1 << CLIENT_SPLIT_FREE)
                                                        | (1 << CLIENT_CHAIN_FREE));
  localparam logic [CLIENTS-1:0] POP_CLIENTS   = CLIENTS'((1 << CLIENT_POP_TX)
                                                        | (1 << CLIENT_POP_RX));
  localparam logic [CLIENTS-1:0] MERGE_CLIENTS = CLIENTS'((1 << CLIENT_RMW_READ)
                                                        | (1 << CLIENT_RMW_WRITE));

  // Request queues of two entries, three for the transmit link writes, each
  // {data[31:0], cell[9:0]}
  localparam int QUEUES      = 7;
  localparam int QUEUE_TX    = 0;
  localparam int QUEUE_RX    = 1;
  localparam int QUEUE_PACK  = 2;
  localparam int QUEUE_SPLIT = 3;
  localparam int QUEUE_PFREE = 4;
  localparam int QUEUE_SFREE = 5;
  localparam int QUEUE_CHAIN = 6;

  logic [QUEUES-1:0]            queue_push;
  logic [QUEUES-1:0][41:0]      queue_push_data;
  logic [QUEUES-1:0]            queue_pop;
  logic [QUEUES-1:0][1:0]       queue_count;
  logic [QUEUES-1:0][1:0]       queue_write_slot;
  logic [QUEUES-1:0][1:0]       queue_read_slot;
  logic [QUEUES-1:0][2:0][41:0] queue_entry;
  logic [QUEUES-1:0][2:0]       queue_live;
  logic [QUEUES-1:0][41:0]      queue_head;
  logic [QUEUES-1:0]            queue_valid;
  logic [QUEUES-1:0]            queue_space;

  // Free lists
  logic [NUM_QUADS-1:0][9:0] free_head;
  logic [NUM_QUADS-1:0][8:0] free_count;
  logic [NUM_QUADS-1:0]      free_pending;
  logic [NUM_QUADS-1:0]      free_available;
  logic [NUM_QUADS-1:0][1:0] known_count;
  logic [NUM_QUADS-1:0][1:0] quick_pop;
  logic [NUM_QUADS-1:0][1:0] recycle_count;
  logic [NUM_QUADS-1:0]      recycle_take;
  logic [NUM_QUADS-1:0][1:0] recycle_pop;
  logic [NUM_QUADS-1:0][7:0] recycle_row;

  // Link bank ports
  logic [NUM_QUADS-1:0]              link_select;
  logic [NUM_QUADS-1:0]              link_write;
  logic [NUM_QUADS-1:0][7:0]         link_address;
  logic [NUM_QUADS-1:0][31:0]        link_write_data;
  logic [NUM_QUADS-1:0][31:0]        link_read_data;
  logic [NUM_QUADS-1:0][CLIENTS-1:0] bank_request;
  logic [NUM_QUADS-1:0][CLIENTS-1:0] bank_grant;
  logic [NUM_QUADS-1:0][CLIENTS-1:0] bank_access;
  logic [NUM_QUADS-1:0][CLIENTS-1:0] bank_priority;
  logic [NUM_QUADS-1:0]              walk_hit;
  logic [CLIENTS-1:0]                client_granted;
  logic [CLIENTS-1:0][9:0]           client_cell;
  logic [CLIENTS-1:0][31:0]          client_data;
  logic [CLIENTS-1:0]                client_want;

  logic [NUM_QUADS-1:0] read_walk;
  logic [NUM_QUADS-1:0] read_pop;
  logic [NUM_QUADS-1:0] read_rmw;
  logic [NUM_QUADS-1:0] read_pack;
  logic [NUM_QUADS-1:0] read_split;
  logic [NUM_QUADS-1:0] read_chain;

  // Enqueue link merge
  logic        merge_read_valid;
  logic [9:0]  merge_read_cell;
  logic [9:0]  merge_read_first;
  logic [1:0]  merge_count;
  logic        merge_write_slot;
  logic        merge_read_slot;
  logic [1:0][27:0] merge_entry;
  logic        merge_load;
  logic [27:0] merge_load_data;
  logic        merge_flight_valid;
  logic [9:0]  merge_flight_cell;
  logic [9:0]  merge_flight_first;
  logic [7:0]  merge_flight_station;
  logic        merge_write_valid;
  logic [9:0]  merge_write_cell;
  logic [31:0] merge_write_data;
  logic [7:0]  merge_write_station;
  logic [31:0] merge_read_result;
  logic        merge_behind_write;
  logic        merge_of_opening;
  logic        merge_of_closing;
  logic        tail_behind_write;

  // Chain free
  logic       chain_active;
  logic       chain_flight;
  logic [9:0] chain_cell;
  logic [7:0] chain_remaining;
  logic       chain_prefer_rx;
  logic [9:0] chain_next;

  // Allocation prefetch
  logic [1:0][1:0]          prefetch_count;
  logic [1:0]               prefetch_write_slot;
  logic [1:0]               prefetch_read_slot;
  logic [1:0][1:0][9:0]     prefetch_entry;
  logic [1:0]               prefetch_push;
  logic [1:0][9:0]          prefetch_push_cell;
  logic [1:0]               prefetch_take;
  logic [1:0]               prefetch_fill;
  logic [1:0][1:0]          rotation;
  logic [1:0][1:0]          pop_start;
  logic [1:0]               pop_hold;
  logic [1:0][1:0]          pop_quad;
  logic [1:0]               pop_found;

  // Quota accounting
  logic [1:0][10:0] used;
  logic [1:0][10:0] outstanding;
  logic [1:0][11:0] room;
  logic [1:0]       room_for_spare;
  logic [1:0]       reserved_last;
  logic [1:0][10:0] quota;
  logic [1:0]       reserve_valid;
  logic [1:0][7:0]  reserve_count;
  logic [1:0]       reserve_ready;
  logic [1:0]       reserve_grant;
  logic [1:0]       release_valid;
  logic [1:0][7:0]  release_count;
  logic [1:0]       drop_accept;
  logic [1:0][7:0]  drop_count;
  logic [1:0][9:0]  drop_head;
  logic [1:0]       single_free;

  // ---- Reset sweep ---------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_row    <= 8'd0;
      init_done    <= 1'b0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hFF) begin
        sweep_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

  // ---- Request queues ------------------------------------------------------

  // Pushes
  assign queue_push[QUEUE_TX]         = tx_link_valid & tx_link_ready;
  assign queue_push_data[QUEUE_TX]    = {tx_link_data, tx_link_cell};
  assign queue_push[QUEUE_RX]         = rx_link_valid & rx_link_ready;
  assign queue_push_data[QUEUE_RX]    = {rx_link_data, rx_link_cell};
  assign queue_push[QUEUE_PACK]       = pack_link_valid & pack_link_ready;
  assign queue_push_data[QUEUE_PACK]  = {32'd0, pack_link_cell};
  assign queue_push[QUEUE_SPLIT]      = split_link_valid & split_link_ready;
  assign queue_push_data[QUEUE_SPLIT] = {32'd0, split_link_cell};
  assign queue_push[QUEUE_PFREE]      = pack_free_valid & pack_free_ready;
  assign queue_push_data[QUEUE_PFREE] = {32'd0, pack_free_cell};
  assign queue_push[QUEUE_SFREE]      = split_free_valid & split_free_ready;
  assign queue_push_data[QUEUE_SFREE] = {32'd0, split_free_cell};
  assign queue_push[QUEUE_CHAIN]      = |read_chain;
  assign queue_push_data[QUEUE_CHAIN] = {32'd0, chain_cell};

  // Pops
  assign queue_pop[QUEUE_TX]    = client_granted[CLIENT_TX_LINK];
  assign queue_pop[QUEUE_RX]    = client_granted[CLIENT_RX_LINK];
  assign queue_pop[QUEUE_PACK]  = client_granted[CLIENT_PACK_READ];
  assign queue_pop[QUEUE_SPLIT] = client_granted[CLIENT_SPLIT_READ];
  assign queue_pop[QUEUE_PFREE] = client_granted[CLIENT_PACK_FREE];
  assign queue_pop[QUEUE_SFREE] = client_granted[CLIENT_SPLIT_FREE];
  assign queue_pop[QUEUE_CHAIN] = client_granted[CLIENT_CHAIN_FREE];

  // Client ready
  assign tx_link_ready    = queue_space[QUEUE_TX];
  assign rx_link_ready    = queue_space[QUEUE_RX];
  assign pack_link_ready  = queue_space[QUEUE_PACK];
  assign split_link_ready = queue_space[QUEUE_SPLIT];
  assign pack_free_ready  = queue_space[QUEUE_PFREE];
  assign split_free_ready = queue_space[QUEUE_SFREE];

  // The transmit writer's link writes come in bursts at the ends of short
  // frames, and it stalls at its next cell change while its link register
  // and this queue are full, so the queue takes a third entry.
  for (genvar i = 0; i < QUEUES; i++) begin : request_queue
    localparam int DEPTH = (i == QUEUE_TX) ? 3 : 2;

    assign queue_valid[i] = queue_count[i] != 2'd0;
    assign queue_space[i] = init_done & (queue_count[i] != 2'(DEPTH));
    assign queue_head[i]  = queue_entry[i][queue_read_slot[i]];

    // Entries held
    for (genvar e = 0; e < 3; e++) begin : live
      if (e < DEPTH) begin : held
        logic [1:0] offset;

        assign offset           = (2'(e) >= queue_read_slot[i]) ? 2'(e) - queue_read_slot[i]
                                                                : 2'(e + DEPTH) - queue_read_slot[i];
        assign queue_live[i][e] = offset < queue_count[i];
      end else begin : absent
        assign queue_live[i][e]  = 1'b0;
        assign queue_entry[i][e] = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_count[i]      <= 2'd0;
        queue_write_slot[i] <= 2'd0;
        queue_read_slot[i]  <= 2'd0;
      end else begin
        queue_count[i] <= queue_count[i] + {1'b0, queue_push[i]} - {1'b0, queue_pop[i]};
        if (queue_push[i]) begin
          queue_write_slot[i] <= (queue_write_slot[i] == 2'(DEPTH - 1)) ? 2'd0 : queue_write_slot[i] + 2'd1;
        end
        if (queue_pop[i]) begin
          queue_read_slot[i] <= (queue_read_slot[i] == 2'(DEPTH - 1)) ? 2'd0 : queue_read_slot[i] + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : slot
      logic entry_load;
      logic entry_clk;

      assign entry_load = queue_push[i] & (queue_write_slot[i] == 2'(e));

      aare_clock_gate entry_gate (
        .clk         (clk),
        .enable      (entry_load | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [41:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= queue_push_data[i];
      end

      assign queue_entry[i][e] = stored;
    end
  end

  // ---- Link bank arbitration -----------------------------------------------

  // Client cells and write data
  always_comb begin
    client_cell                    = '0;
    client_data                    = '0;
    client_cell[CLIENT_RMW_READ]   = merge_read_cell;
    client_cell[CLIENT_RMW_WRITE]  = merge_write_cell;
    client_data[CLIENT_RMW_WRITE]  = merge_write_data;
    client_cell[CLIENT_PACK_READ]  = queue_head[QUEUE_PACK][9:0];
    client_cell[CLIENT_SPLIT_READ] = queue_head[QUEUE_SPLIT][9:0];
    client_cell[CLIENT_CHAIN_READ] = chain_cell;
    client_cell[CLIENT_TX_LINK]    = queue_head[QUEUE_TX][9:0];
    client_data[CLIENT_TX_LINK]    = queue_head[QUEUE_TX][41:10];
    client_cell[CLIENT_RX_LINK]    = queue_head[QUEUE_RX][9:0];
    client_data[CLIENT_RX_LINK]    = queue_head[QUEUE_RX][41:10];
    client_cell[CLIENT_PACK_FREE]  = queue_head[QUEUE_PFREE][9:0];
    client_cell[CLIENT_SPLIT_FREE] = queue_head[QUEUE_SFREE][9:0];
    client_cell[CLIENT_CHAIN_FREE] = queue_head[QUEUE_CHAIN][9:0];
  end

  // A packer or splitter free waits for a queued link read of its own cell,
  // because the free overwrites the entry that the read returns. Reads of
  // other cells may still be queued.
  logic [1:0] read_ahead;

  always_comb begin
    read_ahead = '0;
    for (int e = 0; e < 2; e++) begin
      if (queue_live[QUEUE_PACK][e]
          && queue_entry[QUEUE_PACK][e][9:0] == queue_head[QUEUE_PFREE][9:0]) begin
        read_ahead[0] = 1'b1;
      end
      if (queue_live[QUEUE_SPLIT][e]
          && queue_entry[QUEUE_SPLIT][e][9:0] == queue_head[QUEUE_SFREE][9:0]) begin
        read_ahead[1] = 1'b1;
      end
    end
  end

  // Link bank requests
  always_comb begin
    client_want                    = '0;
    client_want[CLIENT_POP_TX]     = prefetch_fill[0] & pop_found[0] & ~pop_hold[0];
    client_want[CLIENT_POP_RX]     = prefetch_fill[1] & pop_found[1] & ~pop_hold[1];
    client_want[CLIENT_RMW_READ]   = merge_read_valid & ~merge_flight_valid & ~merge_write_valid & ~merge_behind_write;
    client_want[CLIENT_RMW_WRITE]  = merge_write_valid;
    client_want[CLIENT_PACK_READ]  = queue_valid[QUEUE_PACK];
    client_want[CLIENT_SPLIT_READ] = queue_valid[QUEUE_SPLIT];
    client_want[CLIENT_CHAIN_READ] = chain_active & ~chain_flight & (chain_remaining != 8'd0)
                                   & (queue_count[QUEUE_CHAIN] != 2'd2);
    client_want[CLIENT_TX_LINK]    = queue_valid[QUEUE_TX];
    client_want[CLIENT_RX_LINK]    = queue_valid[QUEUE_RX];
    client_want[CLIENT_PACK_FREE]  = queue_valid[QUEUE_PFREE] & ~read_ahead[0];
    client_want[CLIENT_SPLIT_FREE] = queue_valid[QUEUE_SFREE] & ~read_ahead[1];
    client_want[CLIENT_CHAIN_FREE] = queue_valid[QUEUE_CHAIN];
  end

  always_comb begin
    client_granted = '0;
    for (int q = 0; q < NUM_QUADS; q++) begin
      client_granted = client_granted | bank_access[q];
      client_granted[CLIENT_SPLIT_FREE] = client_granted[CLIENT_SPLIT_FREE] | recycle_take[q];
    end
  end

  for (genvar q = 0; q < NUM_QUADS; q++) begin : link_bank
    logic [CLIENTS-1:0] masked;
    logic [CLIENTS-1:0] candidates;
    logic [7:0]         row;
    logic [31:0]        data;
    logic [1:0][7:0]    known_row;
    logic [9:0]         head_after_pop;
    logic               free_access;
    logic               list_update;
    logic               quick_any;

    // Requests
    always_comb begin
      for (int c = 0; c < CLIENTS; c++) begin
        bank_request[q][c] = client_want[c] & (client_cell[c][1:0] == 2'(q));
      end
      bank_request[q][CLIENT_POP_TX] = client_want[CLIENT_POP_TX] & (pop_quad[0] == 2'(q)) & (known_count[q] == 2'd0)
                                     & (recycle_count[q] == 2'd0);
      bank_request[q][CLIENT_POP_RX] = client_want[CLIENT_POP_RX] & (pop_quad[1] == 2'(q)) & (known_count[q] == 2'd0)
                                     & (recycle_count[q] == 2'd0);
      bank_request[q][CLIENT_SPLIT_FREE] = bank_request[q][CLIENT_SPLIT_FREE] & ~recycle_take[q];
      if (free_pending[q]) begin
        bank_request[q] = bank_request[q] & ~(FREE_CLIENTS | POP_CLIENTS);
      end
      if (!init_done) begin
        bank_request[q] = '0;
      end
    end

    // Pops with a known successor leave the link bank to others
    assign quick_pop[q][0] = init_done & client_want[CLIENT_POP_TX] & (pop_quad[0] == 2'(q)) & (known_count[q] != 2'd0)
                           & (recycle_count[q] == 2'd0);
    assign quick_pop[q][1] = init_done & client_want[CLIENT_POP_RX] & (pop_quad[1] == 2'(q)) & (known_count[q] != 2'd0)
                           & (recycle_count[q] == 2'd0) & ~quick_pop[q][0];
    assign quick_any       = quick_pop[q] != 2'd0;
    assign head_after_pop  = quick_any ? {known_row[0], 2'(q)} : free_head[q];

    // Merges, then refills, then round robin
    assign masked     = bank_request[q] & bank_priority[q];
    assign candidates = ((bank_request[q] & MERGE_CLIENTS) != '0) ? (bank_request[q] & MERGE_CLIENTS)
                      : ((bank_request[q] & POP_CLIENTS) != '0)   ? (bank_request[q] & POP_CLIENTS)
                      : (masked != '0)                            ? masked
                      :                                             bank_request[q];
    assign bank_grant[q] = candidates & (~candidates + CLIENTS'(1));

    // The walker's pointer chase takes the bank over any queued client
    assign walk_hit[q]    = walk_link_valid & init_done & (walk_link_cell[1:0] == 2'(q));
    assign bank_access[q] = walk_hit[q] ? '0 : bank_grant[q];

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_priority[q] <= '1;
      end else if (bank_access[q] != '0) begin
        bank_priority[q] <= ~(bank_access[q] | (bank_access[q] - CLIENTS'(1)));
      end
    end

    // Address and write data
    always_comb begin
      row  = '0;
      data = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (bank_grant[q][c]) begin
          row  = row | client_cell[c][9:2];
          data = data | client_data[c];
        end
      end
      if (bank_grant[q][CLIENT_POP_TX] | bank_grant[q][CLIENT_POP_RX]) begin
        row = free_head[q][9:2];
      end
      if ((bank_grant[q] & FREE_CLIENTS) != '0) begin
        data = {22'd0, head_after_pop};
      end
    end

    // Macro pins, sweep first
    always_comb begin
      if (sweep_active) begin
        link_select[q]     = 1'b1;
        link_write[q]      = 1'b1;
        link_address[q]    = sweep_row;
        link_write_data[q] = {22'd0, sweep_row + 8'd1, 2'(q)};
      end else if (walk_hit[q]) begin
        link_select[q]     = 1'b1;
        link_write[q]      = 1'b0;
        link_address[q]    = walk_link_cell[9:2];
        link_write_data[q] = data;
      end else begin
        link_select[q]     = bank_grant[q] != '0;
        link_write[q]      = (bank_grant[q] & WRITE_CLIENTS) != '0;
        link_address[q]    = row;
        link_write_data[q] = data;
      end
    end

    aare_sram_256x32 link_memory (
      .clk        (clk),
      .select     (link_select[q]),
      .write      (link_write[q]),
      .address    (link_address[q]),
      .write_data (link_write_data[q]),
      .read_data  (link_read_data[q])
    );

    // Next-cycle read owners
    always_ff @(posedge clk) begin
      if (reset) begin
        read_walk[q]  <= 1'b0;
        read_pop[q]   <= 1'b0;
        read_rmw[q]   <= 1'b0;
        read_pack[q]  <= 1'b0;
        read_split[q] <= 1'b0;
        read_chain[q] <= 1'b0;
      end else begin
        read_walk[q]  <= walk_hit[q];
        read_pop[q]   <= bank_access[q][CLIENT_POP_TX] | bank_access[q][CLIENT_POP_RX];
        read_rmw[q]   <= bank_access[q][CLIENT_RMW_READ];
        read_pack[q]  <= bank_access[q][CLIENT_PACK_READ];
        read_split[q] <= bank_access[q][CLIENT_SPLIT_READ];
        read_chain[q] <= bank_access[q][CLIENT_CHAIN_READ];
      end
    end

    // Free list head and count
    assign free_available[q] = ((free_count[q] != 9'd0) & ~free_pending[q]) | (recycle_count[q] != 2'd0);
    assign free_access       = (bank_access[q] & FREE_CLIENTS) != '0;
    assign list_update       = ~read_pop[q] & ((bank_access[q] & POP_CLIENTS) == '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        free_head[q]    <= 10'(q);
        free_count[q]   <= 9'd256;
        free_pending[q] <= 1'b0;
      end else if (read_pop[q]) begin
        free_head[q]    <= link_read_data[q][9:0];
        free_pending[q] <= 1'b0;
      end else if ((bank_access[q] & POP_CLIENTS) != '0) begin
        free_count[q]   <= free_count[q] - 9'd1;
        free_pending[q] <= 1'b1;
      end else begin
        if (free_access) begin
          free_head[q] <= {row, 2'(q)};
        end else if (quick_any) begin
          free_head[q] <= {known_row[0], 2'(q)};
        end
        free_count[q] <= free_count[q] + {8'd0, free_access} - {8'd0, quick_any};
      end
    end

    // Kept rows
    // At three quads the link banks are the receive side's limit, so each
    // quad keeps the rows of up to two cells after its free-list head, as
    // its own frees wrote them, and a pop from a kept row needs no link bank
    // read. A free in the cycle of such a pop links the new head, and the
    // kept rows stay as they are. At four quads no row is kept.
    if (NUM_QUADS == 3) begin : kept
      always_ff @(posedge clk) begin
        if (reset) begin
          known_count[q] <= 2'd0;
        end else if (list_update & free_access & ~quick_any & (free_count[q] != 9'd0) & (known_count[q] != 2'd2)) begin
          known_count[q] <= known_count[q] + 2'd1;
        end else if (list_update & ~free_access & quick_any) begin
          known_count[q] <= known_count[q] - 2'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (free_access & ~quick_any) begin
          known_row[0] <= free_head[q][9:2];
          known_row[1] <= known_row[0];
        end else if (~free_access & quick_any) begin
          known_row[0] <= known_row[1];
        end
      end
    end else begin : none_kept
      assign known_count[q] = 2'd0;
      assign known_row      = '0;
    end

    // Recycled splitter frees
    // At three quads each quad holds up to two cells that the splitter freed
    // outside its free list, and allocations take them first, so neither the
    // free nor the allocation takes a link bank cycle. The splitter stops
    // reading while its frees wait, and the receive stream with it.
    if (NUM_QUADS == 3) begin : recycled
      assign recycle_take[q]   = init_done & client_want[CLIENT_SPLIT_FREE]
                               & (client_cell[CLIENT_SPLIT_FREE][1:0] == 2'(q)) & (recycle_count[q] != 2'd2);
      assign recycle_pop[q][0] = init_done & client_want[CLIENT_POP_TX] & (pop_quad[0] == 2'(q))
                               & (recycle_count[q] != 2'd0);
      assign recycle_pop[q][1] = init_done & client_want[CLIENT_POP_RX] & (pop_quad[1] == 2'(q))
                               & (recycle_count[q] != 2'd0) & ~recycle_pop[q][0];

      logic [7:0] recycle_below;
      logic       recycle_any;

      assign recycle_any = recycle_pop[q] != 2'd0;

      always_ff @(posedge clk) begin
        if (reset) begin
          recycle_count[q] <= 2'd0;
        end else begin
          recycle_count[q] <= recycle_count[q] + {1'b0, recycle_take[q]} - {1'b0, recycle_any};
        end
      end

      always_ff @(posedge clk) begin
        if (recycle_take[q]) begin
          recycle_row[q] <= client_cell[CLIENT_SPLIT_FREE][9:2];
        end else if (recycle_any) begin
          recycle_row[q] <= recycle_below;
        end
        if (recycle_take[q] & ~recycle_any) begin
          recycle_below <= recycle_row[q];
        end
      end
    end else begin : none_recycled
      assign recycle_count[q] = 2'd0;
      assign recycle_take[q]  = 1'b0;
      assign recycle_pop[q]   = 2'd0;
      assign recycle_row[q]   = 8'd0;
    end
  end

  // ---- Link read responses -------------------------------------------------

  // Walker data comes straight from the macro output to keep its pointer
  // chase short
  always_comb begin
    walk_link_data    = '0;
    merge_read_result = '0;
    chain_next        = '0;
    for (int q = 0; q < NUM_QUADS; q++) begin
      if (read_walk[q]) begin
        walk_link_data = walk_link_data | link_read_data[q];
      end
      if (read_rmw[q]) begin
        merge_read_result = merge_read_result | link_read_data[q];
      end
      if (read_chain[q]) begin
        chain_next = chain_next | link_read_data[q][9:0];
      end
    end
  end

  // Walker port
  assign walk_link_ready      = init_done;
  assign walk_link_data_valid = |read_walk;

  // Packer and splitter responses
  logic        pack_response_load;
  logic        split_response_load;
  logic [31:0] pack_response;
  logic [31:0] split_response;
  logic        pack_response_clk;
  logic        split_response_clk;

  assign pack_response_load  = |read_pack;
  assign split_response_load = |read_split;

  always_comb begin
    pack_response  = '0;
    split_response = '0;
    for (int q = 0; q < NUM_QUADS; q++) begin
      if (read_pack[q]) begin
        pack_response = pack_response | link_read_data[q];
      end
      if (read_split[q]) begin
        split_response = split_response | link_read_data[q];
      end
    end
  end

  aare_clock_gate pack_response_gate (
    .clk         (clk),
    .enable      (pack_response_load | reset),
    .test_enable (scan_en),
    .gated_clk   (pack_response_clk)
  );

  aare_clock_gate split_response_gate (
    .clk         (clk),
    .enable      (split_response_load | reset),
    .test_enable (scan_en),
    .gated_clk   (split_response_clk)
  );

  always_ff @(posedge pack_response_clk) begin
    pack_link_data <= pack_response;
  end

  always_ff @(posedge split_response_clk) begin
    split_link_data <= split_response;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_link_data_valid  <= 1'b0;
      split_link_data_valid <= 1'b0;
    end else begin
      pack_link_data_valid  <= pack_response_load;
      split_link_data_valid <= split_response_load;
    end
  end

  // ---- Allocation prefetch -------------------------------------------------

  assign prefetch_take[0] = tx_alloc_take & tx_alloc_valid;
  assign prefetch_take[1] = rx_alloc_take & rx_alloc_valid;
  assign tx_alloc_valid   = prefetch_count[0] != 2'd0;
  assign rx_alloc_valid   = prefetch_count[1] != 2'd0;
  assign tx_alloc_cell    = prefetch_entry[0][prefetch_read_slot[0]];
  assign rx_alloc_cell    = prefetch_entry[1][prefetch_read_slot[1]];

  for (genvar w = 0; w < 2; w++) begin : prefetch
    // A spare cell beyond the outstanding reservation is held only while the
    // quota has room for it, so neither writer can starve the other of cells.
    assign prefetch_fill[w] = (prefetch_count[w] != 2'd2)
                            & ((outstanding[w] > {9'd0, prefetch_count[w]}) | room_for_spare[w]);

    // At three quads the receive writer's search starts at the quad that its
    // cell's stream phase selects. While the writer still holds a cell, a pop
    // waits out the cycle in which that quad reads its new head, so that two
    // cells in a row can share a quad.
    if (w == 1 && NUM_QUADS == 3) begin : phase_start
      assign pop_start[w] = rx_alloc_quad;
      assign pop_hold[w]  = (prefetch_count[w] != 2'd0)
                          & free_pending[pop_start[w]]
                          & (free_count[pop_start[w]] != 9'd0)
                          & (recycle_count[pop_start[w]] == 2'd0);
    end else begin : rotation_start
      assign pop_start[w] = rotation[w];
      assign pop_hold[w]  = 1'b0;
    end

    // The transmit search passes over a quad whose link bank a merge takes
    // in this cycle, because the merge outranks the allocation there and the
    // writer's two held cells can run out behind it on short frames.
    logic [NUM_QUADS-1:0] pop_open;

    for (genvar q = 0; q < NUM_QUADS; q++) begin : open_quad
      if (w == 0) begin : past_merge
        assign pop_open[q] = free_available[q]
                           & ~(client_want[CLIENT_RMW_READ] & (merge_read_cell[1:0] == 2'(q)))
                           & ~(client_want[CLIENT_RMW_WRITE] & (merge_write_cell[1:0] == 2'(q)));
      end else begin : any
        assign pop_open[q] = free_available[q];
      end
    end

    // Next free quad from the start
    always_comb begin
      pop_found[w] = 1'b0;
      pop_quad[w]  = pop_start[w];
      for (int step = NUM_QUADS - 1; step >= 0; step--) begin
        for (int q = 0; q < NUM_QUADS; q++) begin
          if ((32'(pop_start[w]) + 32'(step)) % NUM_QUADS == q && pop_open[q]) begin
            pop_found[w] = 1'b1;
            pop_quad[w]  = 2'(q);
          end
        end
      end
    end

    // Popped free cell
    always_comb begin
      prefetch_push[w]      = 1'b0;
      prefetch_push_cell[w] = '0;
      for (int q = 0; q < NUM_QUADS; q++) begin
        if (bank_access[q][CLIENT_POP_TX + w] | quick_pop[q][w]) begin
          prefetch_push[w]      = 1'b1;
          prefetch_push_cell[w] = free_head[q];
        end
        if (recycle_pop[q][w]) begin
          prefetch_push[w]      = 1'b1;
          prefetch_push_cell[w] = {recycle_row[q], 2'(q)};
        end
      end
    end

    // Prefetch count, slots and rotation
    always_ff @(posedge clk) begin
      if (reset) begin
        prefetch_count[w]      <= 2'd0;
        prefetch_write_slot[w] <= 1'b0;
        prefetch_read_slot[w]  <= 1'b0;
        rotation[w]            <= 2'(w % NUM_QUADS);
      end else begin
        prefetch_count[w] <= prefetch_count[w] + {1'b0, prefetch_push[w]} - {1'b0, prefetch_take[w]};
        if (prefetch_push[w]) begin
          prefetch_write_slot[w] <= ~prefetch_write_slot[w];
          rotation[w]            <= (pop_quad[w] == 2'(NUM_QUADS - 1)) ? 2'd0 : pop_quad[w] + 2'd1;
        end
        if (prefetch_take[w]) begin
          prefetch_read_slot[w] <= ~prefetch_read_slot[w];
        end
      end
    end

    // Prefetch entries
    always_ff @(posedge clk) begin
      if (prefetch_push[w]) begin
        prefetch_entry[w][prefetch_write_slot[w]] <= prefetch_push_cell[w];
      end
    end
  end

  // ---- Quota accounting ----------------------------------------------------

  assign quota[0]         = tx_quota;
  assign quota[1]         = rx_quota;
  assign reserve_valid[0] = tx_reserve_valid;
  assign reserve_valid[1] = rx_reserve_valid;
  assign reserve_count[0] = tx_reserve_count;
  assign reserve_count[1] = rx_reserve_count;
  assign release_valid[0] = tx_release_valid;
  assign release_valid[1] = rx_release_valid;
  assign release_count[0] = tx_release_count;
  assign release_count[1] = rx_release_count;
  assign drop_count[0]    = tx_drop_count;
  assign drop_count[1]    = rx_drop_count;
  assign drop_head[0]     = tx_drop_head;
  assign drop_head[1]     = rx_drop_head;
  assign drop_accept[0]   = tx_drop_valid & tx_drop_ready;
  assign drop_accept[1]   = rx_drop_valid & rx_drop_ready;
  assign single_free[0]   = queue_push[QUEUE_PFREE];
  assign single_free[1]   = queue_push[QUEUE_SFREE];
  assign tx_reserve_ready = reserve_ready[0];
  assign rx_reserve_ready = reserve_ready[1];
  assign tx_used          = used[0];
  assign rx_used          = used[1];

  for (genvar w = 0; w < 2; w++) begin : account
    // The room register lags used by one cycle, so a grant blocks the next
    // cycle's grant
    assign reserve_ready[w] = init_done & ~reserved_last[w] & ({4'd0, reserve_count[w]} <= room[w]);
    assign reserve_grant[w] = reserve_valid[w] & reserve_ready[w];

    always_ff @(posedge clk) begin
      if (reset) begin
        used[w]           <= 11'd0;
        outstanding[w]    <= 11'd0;
        room[w]           <= 12'd0;
        room_for_spare[w] <= 1'b0;
        reserved_last[w]  <= 1'b0;
      end else begin
        used[w] <= used[w]
                 + (reserve_grant[w] ? {3'd0, reserve_count[w]} : 11'd0)
                 - (release_valid[w] ? {3'd0, release_count[w]} : 11'd0)
                 - (drop_accept[w]   ? {3'd0, drop_count[w]}    : 11'd0)
                 - {10'd0, single_free[w]};
        outstanding[w] <= outstanding[w]
                        + (reserve_grant[w] ? {3'd0, reserve_count[w]} : 11'd0)
                        - (release_valid[w] ? {3'd0, release_count[w]} : 11'd0)
                        - {10'd0, prefetch_take[w]};
        room[w]           <= (quota[w] >= used[w]) ? {1'b0, quota[w] - used[w]} : 12'd0;
        room_for_spare[w] <= ({1'b0, used[w]} + 12'd2) <= {1'b0, quota[w]};
        reserved_last[w]  <= reserve_grant[w];
      end
    end
  end

  // ---- Chain free ----------------------------------------------------------

  logic [1:0] drop_eligible;

  assign drop_eligible[0] = init_done & ~chain_active & ~queue_valid[QUEUE_TX];
  assign drop_eligible[1] = init_done & ~chain_active & ~queue_valid[QUEUE_RX];
  assign tx_drop_ready    = drop_eligible[0] & ~(rx_drop_valid & drop_eligible[1] & chain_prefer_rx);
  assign rx_drop_ready    = drop_eligible[1] & ~(tx_drop_valid & drop_eligible[0] & ~chain_prefer_rx);

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_active    <= 1'b0;
      chain_flight    <= 1'b0;
      chain_prefer_rx <= 1'b0;
      chain_cell      <= '0;
      chain_remaining <= '0;
    end else begin
      if (drop_accept[0] | drop_accept[1]) begin
        chain_active    <= drop_accept[0] ? (drop_count[0] != 8'd0) : (drop_count[1] != 8'd0);
        chain_cell      <= drop_accept[0] ? drop_head[0] : drop_head[1];
        chain_remaining <= drop_accept[0] ? drop_count[0] : drop_count[1];
        chain_prefer_rx <= drop_accept[0];
      end else if (|read_chain) begin
        chain_flight    <= 1'b0;
        chain_cell      <= chain_next;
        chain_remaining <= chain_remaining - 8'd1;
        chain_active    <= chain_remaining != 8'd1;
      end else if (client_granted[CLIENT_CHAIN_READ]) begin
        chain_flight <= 1'b1;
      end
    end
  end

  // ---- Queue table ---------------------------------------------------------

  logic        table_select;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;

  logic        enqueue_busy;
  logic [7:0]  enqueue_station_held;
  logic [9:0]  enqueue_first_held;
  logic [9:0]  enqueue_last_held;
  logic [31:0] enqueue_entry;
  logic        enqueue_linked;

  // Two open slots, walked and opened ahead
  // Packed, so that synthesis keeps them as registers and not as memories
  logic [1:0]        slot_active;
  logic [1:0][7:0]   slot_station;
  logic [1:0][9:0]   copy_head;
  logic [1:0][9:0]   copy_tail;
  logic [1:0][11:0]  copy_count;
  logic [1:0][9:0]   walk_tail;
  logic [1:0][9:0]   after_tail;
  logic        older_slot;
  logic        open_slot;
  logic        opening_slot;
  logic        open_reading;
  logic        open_waiting;
  logic [1:0]  enqueue_hit;
  logic        enqueue_slot;

  logic        forward_valid;
  logic [7:0]  forward_station;
  logic [31:0] forward_entry;
  logic        forward_hit;

  logic        close_go;
  logic        open_possible;
  logic        open_go;
  logic        enqueue_possible;
  logic        enqueue_go;
  logic        enqueue_to_open;
  logic        prefer_enqueue;
  logic [11:0] close_count;
  logic [9:0]  close_new_head;
  logic [31:0] close_entry;

  assign forward_hit = forward_valid & (forward_station == open_station);

  // The walker opens only a station that neither slot holds, so at most one
  // slot matches
  assign enqueue_hit[0]  = slot_active[0] & (enqueue_station == slot_station[0]);
  assign enqueue_hit[1]  = slot_active[1] & (enqueue_station == slot_station[1]);
  assign enqueue_to_open = |enqueue_hit;
  assign enqueue_slot    = enqueue_hit[1];

  // An open takes the older slot when it is free, else the younger
  assign open_slot = slot_active[older_slot] ? ~older_slot : older_slot;

  // Operation select, one per cycle. A close of the older slot waits for
  // merges of its station, since one may target the walk tail, which the
  // packer frees.
  assign close_go = init_done & close_valid & slot_active[older_slot]
                  & ~((open_reading | open_waiting) & (opening_slot == older_slot))
                  & ~merge_of_closing & ~enqueue_busy;

  assign open_possible = init_done & open_valid & ~(&slot_active) & (forward_hit | ~enqueue_busy);

  // An enqueue that may merge into a link entry needs room in the merge queue
  assign enqueue_possible = init_done & enqueue_valid & (merge_count != 2'd2) & ~enqueue_busy
                          & ~(enqueue_to_open & (open_reading | open_waiting) & (enqueue_slot == opening_slot));

  assign open_go    = open_possible & ~close_go & ~(enqueue_possible & prefer_enqueue);
  assign enqueue_go = enqueue_possible & ~close_go & ~open_go;

  assign open_ready    = open_go;
  assign close_ready   = close_go;
  assign enqueue_ready = enqueue_go;

  // Older slot close entry
  assign close_count = copy_count[older_slot] - close_taken;

  // A close that takes nothing keeps the head, because an enqueue may have
  // set it during the walk
  always_comb begin
    if (close_taken == 12'd0) begin
      close_new_head = copy_head[older_slot];
    end else if (close_through_tail) begin
      close_new_head = after_tail[older_slot];
    end else begin
      close_new_head = close_head;
    end
  end

  assign close_entry = {close_count, copy_tail[older_slot], close_new_head};

  // Enqueue from the table output
  assign enqueue_linked = table_read_data[31:20] != 12'd0;
  assign enqueue_entry  = enqueue_linked
                        ? {table_read_data[31:20] + 12'd1, enqueue_last_held, table_read_data[9:0]}
                        : {12'd1, enqueue_last_held, enqueue_first_held};

  always_comb begin
    table_select     = 1'b0;
    table_write      = 1'b0;
    table_address    = open_station;
    table_write_data = '0;
    if (sweep_active) begin
      table_select  = 1'b1;
      table_write   = 1'b1;
      table_address = sweep_row;
    end else if (enqueue_busy) begin
      table_select     = 1'b1;
      table_write      = 1'b1;
      table_address    = enqueue_station_held;
      table_write_data = enqueue_entry;
    end else if (close_go) begin
      table_select     = 1'b1;
      table_write      = 1'b1;
      table_address    = slot_station[older_slot];
      table_write_data = close_entry;
    end else if (open_go & ~forward_hit) begin
      table_select  = 1'b1;
      table_address = open_station;
    end else if (enqueue_go & ~enqueue_to_open) begin
      table_select  = 1'b1;
      table_address = enqueue_station;
    end
  end

  aare_sram_256x32 queue_table (
    .clk        (clk),
    .select     (table_select),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Enqueue second cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueue_busy   <= 1'b0;
      prefer_enqueue <= 1'b0;
    end else begin
      enqueue_busy <= enqueue_go & ~enqueue_to_open;
      if (open_go) begin
        prefer_enqueue <= 1'b1;
      end else if (enqueue_go) begin
        prefer_enqueue <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_go) begin
      enqueue_station_held <= enqueue_station;
      enqueue_first_held   <= enqueue_first;
      enqueue_last_held    <= enqueue_last;
    end
  end

  // Open slot state. One open is read at a time, and a close frees the
  // older slot, so the younger becomes the older.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_active  <= 2'b00;
      older_slot   <= 1'b0;
      open_reading <= 1'b0;
      open_waiting <= 1'b0;
    end else begin
      if (open_go) begin
        slot_active[open_slot] <= 1'b1;
      end else if (close_go) begin
        slot_active[older_slot] <= 1'b0;
        older_slot              <= ~older_slot;
      end
      if (open_go) begin
        open_reading <= ~forward_hit;
        open_waiting <= forward_hit;
      end else if (open_reading) begin
        open_reading <= 1'b0;
        open_waiting <= 1'b1;
      end else if (open_done) begin
        open_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_go) begin
      opening_slot <= open_slot;
    end
  end

  // Open copies
  for (genvar k = 0; k < 2; k++) begin : slot
    logic open_here;
    logic read_here;
    logic done_here;
    logic enqueue_here;
    logic copy_load;
    logic copy_clk;

    // Copy loads
    assign open_here    = open_go & (open_slot == 1'(k));
    assign read_here    = open_reading & (opening_slot == 1'(k));
    assign done_here    = open_done & (opening_slot == 1'(k));
    assign enqueue_here = enqueue_go & enqueue_hit[k];
    assign copy_load    = open_here | read_here | done_here | enqueue_here;

    aare_clock_gate copy_gate (
      .clk         (clk),
      .enable      (copy_load | reset),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (open_here) begin
        slot_station[k] <= open_station;
        copy_head[k]    <= forward_entry[9:0];
        copy_tail[k]    <= forward_entry[19:10];
        copy_count[k]   <= forward_entry[31:20];
      end else if (read_here) begin
        copy_head[k]  <= table_read_data[9:0];
        copy_tail[k]  <= table_read_data[19:10];
        copy_count[k] <= table_read_data[31:20];
      end else if (done_here) begin
        walk_tail[k] <= copy_tail[k];
      end else if (enqueue_here) begin
        if (copy_count[k] == 12'd0) begin
          copy_head[k] <= enqueue_first;
        end else if (copy_tail[k] == walk_tail[k]) begin
          after_tail[k] <= enqueue_first;
        end
        copy_tail[k]  <= enqueue_last;
        copy_count[k] <= copy_count[k] + 12'd1;
      end
    end
  end

  // The walker reads only up to the tail. Merges of the station, and the
  // transmit link write of the tail cell, must land before it does. The
  // writer pushes every entry of a frame ahead of the last entry of any later
  // frame, so all entries up to the tail have landed once the tail's has.
  assign open_done  = open_waiting & ~merge_of_opening & ~tail_behind_write;
  assign open_head  = copy_head[opening_slot];
  assign open_tail  = copy_tail[opening_slot];
  assign open_count = copy_count[opening_slot];

  // Forward of the last close
  logic forward_clk;

  aare_clock_gate forward_gate (
    .clk         (clk),
    .enable      (close_go | reset),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_station <= slot_station[older_slot];
    forward_entry   <= close_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
    end else if (close_go) begin
      forward_valid <= 1'b1;
    end else if (enqueue_go & ~enqueue_to_open & (enqueue_station == forward_station)) begin
      forward_valid <= 1'b0;
    end
  end

  // Non-empty map
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_nonempty <= '0;
    end else if (enqueue_busy) begin
      queue_nonempty[enqueue_station_held] <= 1'b1;
    end else if (enqueue_go & enqueue_to_open) begin
      queue_nonempty[enqueue_station] <= 1'b1;
    end else if (close_go) begin
      queue_nonempty[slot_station[older_slot]] <= close_count != 12'd0;
    end
  end

  // ---- Link merge for enqueues ---------------------------------------------

  // Two pending merges ({station, first, tail cell}), so that enqueues can
  // follow each other closely
  assign merge_load       = (enqueue_busy & enqueue_linked)
                          | (enqueue_go & enqueue_to_open & (copy_count[enqueue_slot] != 12'd0));
  assign merge_load_data  = enqueue_busy ? {enqueue_station_held, enqueue_first_held, table_read_data[19:10]}
                                          : {enqueue_station, enqueue_first, copy_tail[enqueue_slot]};
  assign merge_read_valid = merge_count != 2'd0;
  assign merge_read_cell  = merge_entry[merge_read_slot][9:0];
  assign merge_read_first = merge_entry[merge_read_slot][19:10];

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_count      <= 2'd0;
      merge_write_slot <= 1'b0;
      merge_read_slot  <= 1'b0;
    end else begin
      merge_count <= merge_count + {1'b0, merge_load} - {1'b0, client_granted[CLIENT_RMW_READ]};
      if (merge_load) begin
        merge_write_slot <= ~merge_write_slot;
      end
      if (client_granted[CLIENT_RMW_READ]) begin
        merge_read_slot <= ~merge_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      merge_entry[merge_write_slot] <= merge_load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_flight_valid <= 1'b0;
      merge_write_valid  <= 1'b0;
    end else begin
      merge_flight_valid <= client_granted[CLIENT_RMW_READ];
      if (merge_flight_valid) begin
        merge_write_valid <= 1'b1;
      end else if (client_granted[CLIENT_RMW_WRITE]) begin
        merge_write_valid <= 1'b0;
      end
    end
  end

  // The tail's own entry may still wait in the transmit link queue
  always_comb begin
    merge_behind_write = 1'b0;
    for (int e = 0; e < 3; e++) begin
      if (queue_live[QUEUE_TX][e]
          && queue_entry[QUEUE_TX][e][9:0] == merge_read_cell) begin
        merge_behind_write = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (client_granted[CLIENT_RMW_READ]) begin
      merge_flight_cell    <= merge_read_cell;
      merge_flight_first   <= merge_read_first;
      merge_flight_station <= merge_entry[merge_read_slot][27:20];
    end
  end

  // Pending merges of the opening and closing stations
  logic [7:0] opening_station;
  logic [7:0] closing_station;

  assign opening_station = slot_station[opening_slot];
  assign closing_station = slot_station[older_slot];

  always_comb begin
    merge_of_opening = 1'b0;
    merge_of_closing = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (merge_count == 2'd2 || (merge_read_valid && merge_read_slot == e[0])) begin
        if (merge_entry[e][27:20] == opening_station) begin
          merge_of_opening = 1'b1;
        end
        if (merge_entry[e][27:20] == closing_station) begin
          merge_of_closing = 1'b1;
        end
      end
    end
    if (merge_flight_valid && merge_flight_station == opening_station) begin
      merge_of_opening = 1'b1;
    end
    if (merge_flight_valid && merge_flight_station == closing_station) begin
      merge_of_closing = 1'b1;
    end
    if (merge_write_valid && merge_write_station == opening_station) begin
      merge_of_opening = 1'b1;
    end
    if (merge_write_valid && merge_write_station == closing_station) begin
      merge_of_closing = 1'b1;
    end
  end

  // Link write of the open tail cell still in the transmit link queue
  always_comb begin
    tail_behind_write = 1'b0;
    for (int e = 0; e < 3; e++) begin
      if (queue_live[QUEUE_TX][e]
          && queue_entry[QUEUE_TX][e][9:0] == copy_tail[opening_slot]) begin
        tail_behind_write = 1'b1;
      end
    end
  end

  logic merge_write_clk;

  aare_clock_gate merge_write_gate (
    .clk         (clk),
    .enable      (merge_flight_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (merge_write_clk)
  );

  always_ff @(posedge merge_write_clk) begin
    merge_write_cell    <= merge_flight_cell;
    merge_write_data    <= {merge_read_result[31:10], merge_flight_first};
    merge_write_station <= merge_flight_station;
  end

  // ---- Receive descriptor FIFO ---------------------------------------------

  logic [15:0][83:0] descriptor_entry;
  logic [3:0]        descriptor_write_pointer;
  logic [3:0]        descriptor_read_pointer;
  logic [4:0]        descriptor_count;
  logic              descriptor_push;
  logic              descriptor_pop;

  // A descriptor is taken only after its MPDU's link writes have reached
  // the link banks
  assign descriptor_push_ready = init_done & (descriptor_count != 5'd16) & ~queue_valid[QUEUE_RX];
  assign descriptor_push       = descriptor_push_valid & descriptor_push_ready;
  assign descriptor_pop_valid  = descriptor_count != 5'd0;
  assign descriptor_pop        = descriptor_pop_valid & descriptor_pop_ready;
  assign descriptor_pop_data   = descriptor_entry[descriptor_read_pointer];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_write_pointer <= 4'd0;
      descriptor_read_pointer  <= 4'd0;
      descriptor_count         <= 5'd0;
    end else begin
      descriptor_count <= descriptor_count + {4'd0, descriptor_push} - {4'd0, descriptor_pop};
      if (descriptor_push) begin
        descriptor_write_pointer <= descriptor_write_pointer + 4'd1;
      end
      if (descriptor_pop) begin
        descriptor_read_pointer <= descriptor_read_pointer + 4'd1;
      end
    end
  end

  // Entries
  for (genvar e = 0; e < 16; e++) begin : descriptor_slot
    logic entry_load;
    logic entry_clk;

    assign entry_load = descriptor_push & (descriptor_write_pointer == 4'(e));

    aare_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_load | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [83:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= descriptor_push_data;
    end

    assign descriptor_entry[e] = stored;
  end

endmodule
