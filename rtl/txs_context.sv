// Context pipeline: banks, refill and eviction, cold updates, waiting connections, configuration and the reset sweep.
module txs_context (
  input  logic         clk_ctx,
  input  logic         core_rst_n,
  input  logic         apb_rst_clk_n,
  input  logic         scan_en,

  // configuration boundary
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_address,
  input  logic [9:0]   cfg_conn,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_error,

  // status
  output logic         core_ready,
  output logic         generation,
  output logic         core_busy,
  input  logic         hotset_busy,
  input  logic         ingress_busy,
  input  logic         walk_busy,
  input  logic         stale_release,

  // appends, for the early bank read
  input  logic         append_valid,
  input  logic         append_ready,
  input  logic [9:0]   append_conn,

  // updates to cold connections
  input  logic         cold_window_valid,
  input  logic [9:0]   cold_window_conn,
  input  logic [23:0]  cold_window_grant,
  output logic         cold_window_ready,
  input  logic         cold_release_valid,
  input  logic [9:0]   cold_release_conn,
  output logic         cold_release_ready,

  // claims
  input  logic         claim_valid,
  input  logic [7:0]   claim_entry,
  input  logic [9:0]   claim_conn,
  input  logic         claim_append,
  input  logic         claim_list,
  input  logic [9:0]   claim_index,
  input  logic         claim_kind,
  input  logic [20:0]  claim_cost,
  output logic         claim_ready,
  input  logic         claim_stalled,
  input  logic         entry_free_any,

  // lookups
  output logic         lookup_valid,
  output logic [9:0]   lookup_conn,
  output logic         lookup_claim,
  input  logic         lookup_done,
  input  logic         lookup_hit,
  input  logic [7:0]   lookup_entry,

  // W3 operations
  input  logic         context_ready,
  output logic         refill_valid,
  output logic [7:0]   refill_entry,
  output logic [23:0]  refill_credit,
  output logic         refill_credit_positive,
  output logic [21:0]  refill_deficit,
  output logic         refill_deficit_positive,
  output logic [17:0]  refill_quantum,
  output logic [15:0]  refill_sq_head,
  output logic [3:0]   refill_r2t_count,
  output logic [3:0]   refill_r2t_limit,
  output logic         refill_response_load,
  output logic [9:0]   refill_response_head,
  output logic         refill_response_kind,
  output logic [20:0]  refill_response_cost,
  output logic         refill_response_tail_load,
  output logic [9:0]   refill_response_tail,
  output logic         refill_r2t_load,
  output logic [9:0]   refill_r2t_head,
  output logic         refill_r2t_tail_load,
  output logic [9:0]   refill_r2t_tail,
  output logic         refill_link_valid,
  output logic [9:0]   refill_link_index,
  output logic [31:0]  refill_link_data,
  output logic         config_valid,
  output logic [7:0]   config_entry,
  output logic         config_quantum,
  output logic [17:0]  config_value,
  output logic         readout_valid,
  output logic [7:0]   readout_entry,
  output logic         readout_release,

  // eviction
  output logic         evict_mark,
  output logic         evict_close,
  output logic [7:0]   evict_entry,
  input  logic         evict_quiet,
  input  logic         victim_empty_valid,
  input  logic [7:0]   victim_empty_entry,
  input  logic         victim_blocked_valid,
  input  logic [7:0]   victim_blocked_entry,
  input  logic         victim_round_valid,
  input  logic [7:0]   victim_round_entry,

  // readout from the hot set
  input  logic         readout_done,
  input  logic [9:0]   readout_conn,
  input  logic [23:0]  readout_credit,
  input  logic [21:0]  readout_deficit,
  input  logic [3:0]   readout_r2t_count,
  input  logic [15:0]  readout_sq_head,
  input  logic         readout_response_valid,
  input  logic [9:0]   readout_response_head,
  input  logic         readout_response_kind,
  input  logic [20:0]  readout_response_cost,
  input  logic [9:0]   readout_response_tail,
  input  logic         readout_r2t_valid,
  input  logic [9:0]   readout_r2t_head,
  input  logic [9:0]   readout_r2t_tail,

  output logic         pick_block
);

  localparam logic [5:0] ADDRESS_DEFAULT_QUANTUM = 6'h04;
  localparam logic [5:0] ADDRESS_DEFAULT_LIMIT   = 6'h05;
  localparam logic [5:0] ADDRESS_STALE_RELEASES  = 6'h06;
  localparam logic [5:0] ADDRESS_CTX_QUANTUM     = 6'h09;
  localparam logic [5:0] ADDRESS_CTX_LIMIT       = 6'h0A;
  localparam logic [5:0] ADDRESS_CTX_CREDIT      = 6'h0B;
  localparam logic [5:0] ADDRESS_CTX_DEFICIT     = 6'h0C;
  localparam logic [5:0] ADDRESS_CTX_STATE       = 6'h0D;

  localparam logic [17:0] POWER_ON_QUANTUM = 18'd4096;
  localparam logic [3:0]  POWER_ON_LIMIT   = 4'd4;
  localparam logic [20:0] R2T_COST         = 21'd24;

  typedef enum logic [4:0] {
    IDLE,
    SWEEP,
    SPECULATE,            // bank read for an append before its lookup result
    SPECULATE_DATA,
    READ,
    DATA,
    ACT,
    LOOKUP,
    LOOKUP_RESULT,
    EVICT_SETTLE,
    EVICT_QUIET,
    EVICT_DRAIN,
    READOUT,
    READOUT_WAIT,
    RESPOND
  } state_t;

  typedef enum logic [2:0] {
    OP_REFILL,
    OP_WINDOW,
    OP_RELEASE,
    OP_CONFIG,
    OP_EVICT,
    OP_DEQUEUE,
    OP_DEQUEUE_SKIP,
    OP_WAIT_LINK
  } op_t;

  state_t      state;
  op_t         op;
  logic [9:0]  op_conn;
  logic [1:0]  op_bank;
  logic [7:0]  op_entry;
  logic        op_hot;
  logic [2:0]  settle;

  // RESET, GENERATION AND DEFAULTS

  logic        power_on;
  logic        reset_seen;
  logic        reset_end;
  logic        power_on_seen;
  logic [17:0] default_quantum;
  logic [3:0]  default_limit;
  logic        default_quantum_write;
  logic        default_limit_write;

  assign power_on  = ~core_rst_n & ~apb_rst_clk_n;
  assign reset_end = core_rst_n & ~reset_seen;

  always_ff @(posedge clk_ctx) begin
    reset_seen <= core_rst_n;
  end

  // These flops keep their value through a core reset alone, and take the power-on values only while both resets are asserted.
  always_ff @(posedge clk_ctx) begin
    if (power_on) begin
      power_on_seen <= 1'b1;
      generation    <= 1'b0;
    end else if (reset_end) begin
      power_on_seen <= 1'b0;
      generation    <= generation ^ ~power_on_seen;
    end
  end

  assign default_quantum_write = cfg_valid & cfg_write & (cfg_address == ADDRESS_DEFAULT_QUANTUM) & (cfg_wdata[17:0] != '0);
  assign default_limit_write   = cfg_valid & cfg_write & (cfg_address == ADDRESS_DEFAULT_LIMIT) & (cfg_wdata[3:0] != '0);

  always_ff @(posedge clk_ctx) begin
    if (power_on) begin
      default_quantum <= POWER_ON_QUANTUM;
      default_limit   <= POWER_ON_LIMIT;
    end else begin
      if (default_quantum_write) begin
        default_quantum <= cfg_wdata[17:0];
      end
      if (default_limit_write) begin
        default_limit <= cfg_wdata[3:0];
      end
    end
  end

  // BANKS

  logic [3:0]   crd_enable;
  logic [3:0]   crd_write;
  logic [7:0]   crd_address;
  logic [63:0]  crd_write_data;
  logic [63:0]  crd_read_data [4];
  logic [3:0]   ctx_enable;
  logic [3:0]   ctx_write;
  logic [7:0]   ctx_address;
  logic [127:0] ctx_write_data;
  logic [127:0] ctx_read_data [4];
  logic         bank_read;
  logic         crd_store;
  logic         ctx_store;
  logic [7:0]   sweep_address;
  logic [63:0]  crd_default;
  logic [127:0] ctx_default;

  assign crd_default = {default_quantum, 22'd0, 24'd0};
  assign ctx_default = {104'd0, default_limit, 4'd0, 16'd0};

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_control
    assign crd_enable[bank] = (state == SWEEP) | ((bank_read | crd_store) & (op_bank == 2'(bank)));
    assign crd_write[bank]  = (state == SWEEP) | (crd_store & (op_bank == 2'(bank)));
    assign ctx_enable[bank] = (state == SWEEP) | ((bank_read | ctx_store) & (op_bank == 2'(bank)));
    assign ctx_write[bank]  = (state == SWEEP) | (ctx_store & (op_bank == 2'(bank)));
  end

  assign crd_address = (state == SWEEP) ? sweep_address : op_conn[9:2];
  assign ctx_address = crd_address;

  txs_sram_256x64 u_crd0 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (crd_enable[0]), .write (crd_write[0]),
    .address (crd_address), .write_data (crd_write_data), .read_data (crd_read_data[0])
  );
  txs_sram_256x64 u_crd1 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (crd_enable[1]), .write (crd_write[1]),
    .address (crd_address), .write_data (crd_write_data), .read_data (crd_read_data[1])
  );
  txs_sram_256x64 u_crd2 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (crd_enable[2]), .write (crd_write[2]),
    .address (crd_address), .write_data (crd_write_data), .read_data (crd_read_data[2])
  );
  txs_sram_256x64 u_crd3 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (crd_enable[3]), .write (crd_write[3]),
    .address (crd_address), .write_data (crd_write_data), .read_data (crd_read_data[3])
  );
  txs_sram_256x128 u_ctx0 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (ctx_enable[0]), .write (ctx_write[0]),
    .address (ctx_address), .write_data (ctx_write_data), .read_data (ctx_read_data[0])
  );
  txs_sram_256x128 u_ctx1 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (ctx_enable[1]), .write (ctx_write[1]),
    .address (ctx_address), .write_data (ctx_write_data), .read_data (ctx_read_data[1])
  );
  txs_sram_256x128 u_ctx2 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (ctx_enable[2]), .write (ctx_write[2]),
    .address (ctx_address), .write_data (ctx_write_data), .read_data (ctx_read_data[2])
  );
  txs_sram_256x128 u_ctx3 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (ctx_enable[3]), .write (ctx_write[3]),
    .address (ctx_address), .write_data (ctx_write_data), .read_data (ctx_read_data[3])
  );

  // Bank word fields
  logic [63:0]  crd_word;                 // registered read data
  logic [127:0] ctx_word;
  logic [63:0]  crd_fresh;                // read data in the cycle after the read
  logic [127:0] ctx_fresh;

  assign crd_fresh = crd_read_data[op_bank];
  assign ctx_fresh = ctx_read_data[op_bank];

  // COLD UPDATE QUEUES

  logic [9:0]  window_queue_conn [4];
  logic [23:0] window_queue_grant [4];
  logic [3:0]  window_queue_valid;
  logic [1:0]  window_queue_read;
  logic [1:0]  window_queue_write;
  logic [2:0]  window_queue_count;
  logic        window_queue_pop;
  logic [9:0]  release_queue_conn [4];
  logic [3:0]  release_queue_valid;
  logic [1:0]  release_queue_read;
  logic [1:0]  release_queue_write;
  logic [2:0]  release_queue_count;
  logic        release_queue_pop;
  logic [2:0]  window_count_next;
  logic [2:0]  release_count_next;

  assign window_count_next  = window_queue_count + 3'(cold_window_valid) - 3'(window_queue_pop);
  assign release_count_next = release_queue_count + 3'(cold_release_valid) - 3'(release_queue_pop);

  // A push arrives the cycle after ready was seen, so ready keeps two places free.
  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      window_queue_valid  <= '0;
      window_queue_read   <= '0;
      window_queue_write  <= '0;
      window_queue_count  <= '0;
      release_queue_valid <= '0;
      release_queue_read  <= '0;
      release_queue_write <= '0;
      release_queue_count <= '0;
      cold_window_ready   <= 1'b0;
      cold_release_ready  <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        window_queue_conn[i]  <= '0;
        window_queue_grant[i] <= '0;
        release_queue_conn[i] <= '0;
      end
    end else begin
      if (cold_window_valid) begin
        window_queue_conn[window_queue_write]  <= cold_window_conn;
        window_queue_grant[window_queue_write] <= cold_window_grant;
        window_queue_write                     <= window_queue_write + 1'b1;
      end
      if (window_queue_pop) begin
        window_queue_read <= window_queue_read + 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        if (cold_window_valid & (window_queue_write == 2'(i))) begin
          window_queue_valid[i] <= 1'b1;
        end else if (window_queue_pop & (window_queue_read == 2'(i))) begin
          window_queue_valid[i] <= 1'b0;
        end
      end
      window_queue_count <= window_count_next;
      cold_window_ready  <= core_ready & (window_count_next <= 3'd2);

      if (cold_release_valid) begin
        release_queue_conn[release_queue_write] <= cold_release_conn;
        release_queue_write                     <= release_queue_write + 1'b1;
      end
      if (release_queue_pop) begin
        release_queue_read <= release_queue_read + 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        if (cold_release_valid & (release_queue_write == 2'(i))) begin
          release_queue_valid[i] <= 1'b1;
        end else if (release_queue_pop & (release_queue_read == 2'(i))) begin
          release_queue_valid[i] <= 1'b0;
        end
      end
      release_queue_count <= release_count_next;
      cold_release_ready  <= core_ready & (release_count_next <= 3'd2);
    end
  end

  // CLAIM QUEUE

  typedef struct packed {
    logic [7:0]  entry;
    logic [9:0]  conn;
    logic        append;
    logic        list;
    logic [9:0]  index;
    logic        kind;
    logic [20:0] cost;
  } claim_t;

  claim_t     claim_queue [4];
  claim_t     claim_incoming;
  claim_t     claim_head;
  logic [1:0] claim_queue_read;
  logic [1:0] claim_queue_write;
  logic [2:0] claim_queue_count;
  logic [2:0] claim_count_next;
  logic       claim_push;
  logic       claim_pop;
  logic       claim_pending;
  logic       claim_conflict;
  logic       speculation_confirmed;

  assign claim_incoming = '{entry: claim_entry, conn: claim_conn, append: claim_append, list: claim_list,
                            index: claim_index, kind: claim_kind, cost: claim_cost};
  assign claim_head     = claim_queue[claim_queue_read];
  assign claim_pending  = (claim_queue_count != '0);
  assign claim_push     = claim_valid & ~speculation_confirmed;
  assign claim_count_next = claim_queue_count + 3'(claim_push) - 3'(claim_pop);

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      claim_queue_read  <= '0;
      claim_queue_write <= '0;
      claim_queue_count <= '0;
      claim_ready       <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        claim_queue[i] <= '0;
      end
    end else begin
      if (claim_push) begin
        claim_queue[claim_queue_write] <= claim_incoming;
        claim_queue_write              <= claim_queue_write + 1'b1;
      end
      if (claim_pop) begin
        claim_queue_read <= claim_queue_read + 1'b1;
      end
      claim_queue_count <= claim_count_next;
      claim_ready       <= core_ready & (claim_count_next <= 3'd1);
    end
  end

  // A refill must see every cold update queued for its connection before the claim, so it waits behind them.
  logic speculation_conflict;

  always_comb begin
    claim_conflict       = (cold_window_valid & (cold_window_conn == claim_head.conn))
                         | (cold_release_valid & (cold_release_conn == claim_head.conn));
    speculation_conflict = (cold_window_valid & (cold_window_conn == op_conn))
                         | (cold_release_valid & (cold_release_conn == op_conn));
    for (int i = 0; i < 4; i++) begin
      claim_conflict       = claim_conflict | (window_queue_valid[i] & (window_queue_conn[i] == claim_head.conn))
                                            | (release_queue_valid[i] & (release_queue_conn[i] == claim_head.conn));
      speculation_conflict = speculation_conflict | (window_queue_valid[i] & (window_queue_conn[i] == op_conn))
                                                  | (release_queue_valid[i] & (release_queue_conn[i] == op_conn));
    end
  end

  // WAITING CONNECTIONS

  logic       waiting_valid;
  logic [9:0] waiting_head;
  logic [9:0] waiting_tail;
  logic       dequeue_pending;           // a dequeued connection's refill is still in the claim queue

  // SEQUENCE STATE

  logic        claim_head_append;
  logic        claim_head_list;
  logic [9:0]  claim_head_index;
  logic        claim_head_kind;
  logic [20:0] claim_head_cost;
  logic        response_ready;
  logic [31:0] response_data;
  logic        response_error;
  logic        bank_response_valid;
  logic        bank_r2t_valid;
  logic        refill_offer;
  logic        refill_writes_ctx;
  logic        merge_response;
  logic        merge_r2t;
  logic        evict_has_work;
  logic [9:0]  evicted_conn;

  // CONFIGURATION REQUEST

  logic        request_pending;
  logic        request_write;
  logic [5:0]  request_address;
  logic [9:0]  request_conn;
  logic [17:0] request_wdata;
  logic        request_context;
  logic        request_read_hot;
  logic        request_zero;

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      request_pending <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_conn    <= '0;
      request_wdata   <= '0;
    end else if (cfg_valid) begin
      request_pending <= 1'b1;
      request_write   <= cfg_write;
      request_address <= cfg_address;
      request_conn    <= cfg_conn;
      request_wdata   <= cfg_wdata[17:0];
    end else if (response_ready) begin
      request_pending <= 1'b0;
    end
  end

  assign request_context  = (request_address == ADDRESS_CTX_QUANTUM) | (request_address == ADDRESS_CTX_LIMIT)
                          | (request_address == ADDRESS_CTX_CREDIT) | (request_address == ADDRESS_CTX_DEFICIT)
                          | (request_address == ADDRESS_CTX_STATE);
  assign request_read_hot = ~request_write & ((request_address == ADDRESS_CTX_CREDIT) | (request_address == ADDRESS_CTX_DEFICIT)
                          | (request_address == ADDRESS_CTX_STATE));
  assign request_zero     = (request_address == ADDRESS_CTX_QUANTUM) ? (request_wdata[17:0] == '0) : (request_wdata[3:0] == '0);

  // STALE RELEASES

  logic [15:0] stale_count;
  logic        stale_clear;

  assign stale_clear = (state == RESPOND) & request_write & (request_address == ADDRESS_STALE_RELEASES) & core_ready;

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      stale_count <= '0;
    end else if (stale_clear) begin
      stale_count <= '0;
    end else if (stale_release & (stale_count != 16'hFFFF)) begin
      stale_count <= stale_count + 1'b1;
    end
  end

  // OPERATION CHOICE

  logic evict_needed;
  logic evict_victim_valid;
  logic [7:0] evict_victim;
  logic cold_turn;                        // cold updates and the other work take turns
  logic choose_refill;
  logic choose_window;
  logic choose_release;
  logic choose_evict;
  logic choose_request;
  logic choose_dequeue;
  logic choose_speculate;
  logic others_waiting;
  logic claims_quiet;

  // Lookups by the context need no claim in flight, so a looked-up entry is never still filling.
  assign claims_quiet = ~claim_pending & ~claim_valid;

  always_comb begin
    evict_victim_valid = 1'b0;
    evict_victim       = victim_empty_entry;
    evict_needed       = 1'b0;
    if (victim_empty_valid & (claim_stalled | ~entry_free_any)) begin
      evict_victim_valid = 1'b1;
      evict_needed       = 1'b1;
    end else if (victim_blocked_valid & (claim_stalled | (waiting_valid & ~entry_free_any & ~dequeue_pending))) begin
      evict_victim_valid = 1'b1;
      evict_needed       = 1'b1;
      evict_victim       = victim_blocked_entry;
    end else if (victim_round_valid & claim_stalled) begin
      evict_victim_valid = 1'b1;
      evict_needed       = 1'b1;
      evict_victim       = victim_round_entry;
    end
  end

  assign others_waiting   = (evict_needed & evict_victim_valid) | (request_pending & claims_quiet)
                          | (waiting_valid & entry_free_any & ~dequeue_pending & claims_quiet);
  assign choose_refill    = claim_pending & ~claim_conflict;
  assign choose_window    = ~choose_refill & (window_queue_count != '0) & (cold_turn | ~others_waiting);
  assign choose_release   = ~choose_refill & ~choose_window & (release_queue_count != '0) & (cold_turn | ~others_waiting);
  assign choose_evict     = ~choose_refill & ~choose_window & ~choose_release & evict_needed & evict_victim_valid;
  assign choose_request   = ~choose_refill & ~choose_window & ~choose_release & ~choose_evict & request_pending & claims_quiet;
  assign choose_dequeue   = ~choose_refill & ~choose_window & ~choose_release & ~choose_evict & ~choose_request
                          & waiting_valid & entry_free_any & ~dequeue_pending & claims_quiet;
  assign choose_speculate = ~choose_refill & ~claim_pending & ~claim_valid & (window_queue_count == '0) & (release_queue_count == '0)
                          & ~others_waiting & ~request_pending & append_valid & append_ready;

  assign claim_pop         = (state == IDLE) & core_ready & choose_refill;
  assign window_queue_pop  = (state == IDLE) & core_ready & choose_window;
  assign release_queue_pop = (state == IDLE) & core_ready & choose_release;

  // The early read is used only if its append claimed an entry and no cold update for the connection came first.
  assign speculation_confirmed = (state == SPECULATE_DATA) & claim_valid & claim_append & (claim_conn == op_conn)
                               & ~speculation_conflict;

  // MAIN SEQUENCE

  assign bank_read = (state == SPECULATE) | (state == READ);

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      state           <= SWEEP;
      op              <= OP_REFILL;
      op_conn         <= '0;
      op_bank         <= '0;
      op_entry        <= '0;
      op_hot          <= 1'b0;
      settle          <= '0;
      sweep_address   <= '0;
      core_ready      <= 1'b0;
      cold_turn       <= 1'b0;
      crd_word        <= '0;
      ctx_word        <= '0;
      lookup_valid    <= 1'b0;
      lookup_conn     <= '0;
      lookup_claim    <= 1'b0;
      evict_mark      <= 1'b0;
      evict_close     <= 1'b0;
      evict_entry     <= '0;
      pick_block      <= 1'b0;
      readout_valid   <= 1'b0;
      readout_entry   <= '0;
      readout_release <= 1'b0;
      config_valid    <= 1'b0;
      config_entry    <= '0;
      config_quantum  <= 1'b0;
      config_value    <= '0;
      waiting_valid   <= 1'b0;
      waiting_head    <= '0;
      waiting_tail    <= '0;
      dequeue_pending <= 1'b0;
    end else begin
      lookup_valid <= 1'b0;
      evict_mark   <= 1'b0;
      evict_close  <= 1'b0;

      case (state)

        SWEEP: begin
          sweep_address <= sweep_address + 1'b1;
          if (sweep_address == 8'hFF) begin
            state      <= IDLE;
            core_ready <= 1'b1;
          end
        end

        IDLE: begin
          if (choose_refill) begin
            op       <= OP_REFILL;
            op_conn  <= claim_head.conn;
            op_bank  <= claim_head.conn[1:0];
            op_entry <= claim_head.entry;
            state    <= READ;
          end else if (choose_window) begin
            op        <= OP_WINDOW;
            op_conn   <= window_queue_conn[window_queue_read];
            op_bank   <= window_queue_conn[window_queue_read][1:0];
            state     <= READ;
            cold_turn <= 1'b0;
          end else if (choose_release) begin
            op        <= OP_RELEASE;
            op_conn   <= release_queue_conn[release_queue_read];
            op_bank   <= release_queue_conn[release_queue_read][1:0];
            state     <= READ;
            cold_turn <= 1'b0;
          end else if (choose_evict) begin
            op          <= OP_EVICT;
            op_entry    <= evict_victim;
            evict_entry <= evict_victim;
            evict_mark  <= 1'b1;
            settle      <= 3'd2;
            state       <= EVICT_SETTLE;
            cold_turn   <= 1'b1;
          end else if (choose_request) begin
            cold_turn <= 1'b1;
            if (request_context & core_ready) begin
              op           <= OP_CONFIG;
              op_conn      <= request_conn;
              op_bank      <= request_conn[1:0];
              lookup_valid <= 1'b1;
              lookup_conn  <= request_conn;
              lookup_claim <= 1'b0;
              state        <= LOOKUP;
            end else begin
              state <= RESPOND;
            end
          end else if (choose_dequeue) begin
            op        <= OP_DEQUEUE;
            op_conn   <= waiting_head;
            op_bank   <= waiting_head[1:0];
            state     <= READ;
            cold_turn <= 1'b1;
          end else if (choose_speculate) begin
            op      <= OP_REFILL;
            op_conn <= append_conn;
            op_bank <= append_conn[1:0];
            state   <= SPECULATE;
          end
        end

        SPECULATE: begin
          state <= SPECULATE_DATA;
        end

        SPECULATE_DATA: begin
          crd_word <= crd_fresh;
          ctx_word <= ctx_fresh;
          op_entry <= claim_entry;
          state    <= speculation_confirmed ? ACT : IDLE;
        end

        READ: begin
          state <= DATA;
        end

        DATA: begin
          crd_word <= crd_fresh;
          ctx_word <= ctx_fresh;
          state    <= ACT;
        end

        LOOKUP: begin
          state <= LOOKUP_RESULT;
        end

        LOOKUP_RESULT: begin
          op_hot   <= lookup_done & lookup_hit;
          op_entry <= lookup_entry;
          if (op == OP_DEQUEUE) begin
            if (lookup_done & lookup_hit) begin
              op    <= OP_DEQUEUE_SKIP;
              state <= ACT;
            end else begin
              // A claim joins the claim queue, and its refill takes the connection off the waiting list.
              dequeue_pending <= claim_valid;
              state           <= IDLE;
            end
          end else if (lookup_done & lookup_hit & request_read_hot) begin
            pick_block <= 1'b1;
            state      <= READOUT;
          end else begin
            state <= READ;
          end
        end

        EVICT_SETTLE: begin
          settle <= settle - 1'b1;
          if (settle == 3'd1) begin
            state <= EVICT_QUIET;
          end
        end

        EVICT_QUIET: begin
          if (evict_quiet) begin
            evict_close <= 1'b1;
            settle      <= 3'd3;
            state       <= EVICT_DRAIN;
          end
        end

        EVICT_DRAIN: begin
          settle <= settle - 1'b1;
          if ((settle == 3'd1) & evict_quiet) begin
            pick_block <= 1'b1;
            state      <= READOUT;
          end else if (settle == 3'd1) begin
            settle <= 3'd1;
          end
        end

        // pick_block is high from the cycle before the readout until the read port takes it.
        READOUT: begin
          readout_valid   <= 1'b1;
          readout_entry   <= op_entry;
          readout_release <= (op == OP_EVICT);
          if (readout_valid & context_ready) begin
            readout_valid <= 1'b0;
            pick_block    <= 1'b0;
            state         <= READOUT_WAIT;
          end
        end

        READOUT_WAIT: begin
          if (readout_done) begin
            if (op == OP_EVICT) begin
              op_conn <= readout_conn;
              op_bank <= readout_conn[1:0];
              state   <= READ;
            end else begin
              state <= RESPOND;
            end
          end
        end

        ACT: begin
          case (op)
            OP_REFILL: begin
              if (refill_valid & context_ready) begin
                state <= IDLE;
                if (refill_writes_ctx) begin
                  dequeue_pending <= 1'b0;
                  waiting_head    <= ctx_word[98:89];
                  waiting_valid   <= (waiting_head != waiting_tail);
                end
              end
            end
            OP_WINDOW, OP_RELEASE, OP_WAIT_LINK: begin
              state <= IDLE;
            end
            OP_DEQUEUE: begin
              // A waiting connection whose lists have emptied needs no entry.
              if (ctx_word[24] | ctx_word[67]) begin
                lookup_valid <= 1'b1;
                lookup_conn  <= op_conn;
                lookup_claim <= 1'b1;
                state        <= LOOKUP;
              end else begin
                waiting_head  <= ctx_word[98:89];
                waiting_valid <= (waiting_head != waiting_tail);
                state         <= IDLE;
              end
            end
            OP_DEQUEUE_SKIP: begin
              waiting_head  <= ctx_word[98:89];
              waiting_valid <= (waiting_head != waiting_tail);
              state         <= IDLE;
            end
            OP_CONFIG: begin
              if (~request_write | request_zero | ~op_hot) begin
                state <= RESPOND;
              end else if (config_valid & context_ready) begin
                config_valid <= 1'b0;
                state        <= RESPOND;
              end else begin
                config_valid   <= 1'b1;
                config_entry   <= op_entry;
                config_quantum <= (request_address == ADDRESS_CTX_QUANTUM);
                config_value   <= request_wdata[17:0];
              end
            end
            OP_EVICT: begin
              // A connection leaving with work joins the waiting list unless it is still on it.
              if (evict_has_work & ~ctx_word[88]) begin
                waiting_tail  <= op_conn;
                waiting_valid <= 1'b1;
                if (~waiting_valid) begin
                  waiting_head <= op_conn;
                  state        <= IDLE;
                end else begin
                  op      <= OP_WAIT_LINK;
                  op_conn <= waiting_tail;
                  op_bank <= waiting_tail[1:0];
                  state   <= READ;
                end
              end else begin
                state <= IDLE;
              end
            end
            default: begin
              state <= IDLE;
            end
          endcase
        end

        RESPOND: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // The link of the old tail needs the evicted connection after op_conn has moved to that tail.

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      evicted_conn <= '0;
    end else if ((state == ACT) & (op == OP_EVICT)) begin
      evicted_conn <= op_conn;
    end
  end

  // REFILL MERGE

  // The claimed append was written as head and tail; a bank list goes ahead of it with one link write.
  assign bank_response_valid = ctx_word[24];
  assign bank_r2t_valid      = ctx_word[67];
  assign merge_response      = claim_head_append & ~claim_head_list & bank_response_valid;
  assign merge_r2t           = claim_head_append & claim_head_list & bank_r2t_valid;
  assign refill_offer        = (state == ACT) & (op == OP_REFILL);
  assign refill_writes_ctx   = dequeue_pending & ~claim_head_append;

  // The claim being refilled, from the queue or from the confirmed early read.
  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      claim_head_append <= 1'b0;
      claim_head_list   <= 1'b0;
      claim_head_index  <= '0;
      claim_head_kind   <= 1'b0;
      claim_head_cost   <= '0;
    end else if (speculation_confirmed) begin
      claim_head_append <= claim_append;
      claim_head_list   <= claim_list;
      claim_head_index  <= claim_index;
      claim_head_kind   <= claim_kind;
      claim_head_cost   <= claim_cost;
    end else if (claim_pop) begin
      claim_head_append <= claim_head.append;
      claim_head_list   <= claim_head.list;
      claim_head_index  <= claim_head.index;
      claim_head_kind   <= claim_head.kind;
      claim_head_cost   <= claim_head.cost;
    end
  end

  assign refill_valid              = refill_offer;
  assign refill_entry              = op_entry;
  assign refill_credit             = crd_word[23:0];
  assign refill_credit_positive    = ~crd_word[23] & (crd_word[23:0] != '0);
  assign refill_deficit            = crd_word[45:24];
  assign refill_deficit_positive   = ~crd_word[45] & (crd_word[45:24] != '0);
  assign refill_quantum            = crd_word[63:46];
  assign refill_sq_head            = ctx_word[15:0];
  assign refill_r2t_count          = ctx_word[19:16];
  assign refill_r2t_limit          = ctx_word[23:20];
  assign refill_response_load      = bank_response_valid;
  assign refill_response_head      = ctx_word[34:25];
  assign refill_response_kind      = ctx_word[45];
  assign refill_response_cost      = ctx_word[66:46];
  assign refill_response_tail_load = bank_response_valid & ~(claim_head_append & ~claim_head_list);
  assign refill_response_tail      = ctx_word[44:35];
  assign refill_r2t_load           = bank_r2t_valid;
  assign refill_r2t_head           = ctx_word[77:68];
  assign refill_r2t_tail_load      = bank_r2t_valid & ~(claim_head_append & claim_head_list);
  assign refill_r2t_tail           = ctx_word[87:78];
  assign refill_link_valid         = merge_response | merge_r2t;
  assign refill_link_index         = merge_r2t ? ctx_word[87:78] : ctx_word[44:35];
  assign refill_link_data          = {(claim_head_list ? R2T_COST : claim_head_cost), claim_head_kind & ~claim_head_list, claim_head_index};

  // BANK WRITES

  logic [25:0]  window_sum;
  logic [23:0]  window_credit;
  logic [23:0]  window_queue_grant_held;
  logic [3:0]   released_count;
  logic [21:0]  evict_deficit;
  logic [127:0] evict_ctx;

  assign window_sum = {{2{crd_word[23]}}, crd_word[23:0]} + {2'b0, window_queue_grant_held};

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      window_queue_grant_held <= '0;
    end else if (window_queue_pop) begin
      window_queue_grant_held <= window_queue_grant[window_queue_read];
    end
  end

  always_comb begin
    if (~window_sum[25] & (window_sum[24:23] != 2'b00)) begin
      window_credit = 24'h7FFFFF;
    end else begin
      window_credit = window_sum[23:0];
    end
  end

  assign released_count = (ctx_word[19:16] != '0) ? (ctx_word[19:16] - 1'b1) : 4'd0;
  assign evict_has_work = readout_response_valid | readout_r2t_valid;

  // An entry freed with empty lists loses a positive deficit; a debt is kept.
  assign evict_deficit = (~evict_has_work & ~readout_deficit[21]) ? 22'd0 : readout_deficit;

  assign evict_ctx = {29'd0,
                      ctx_word[98:89], ctx_word[88] | evict_has_work,
                      readout_r2t_tail, readout_r2t_head, readout_r2t_valid,
                      readout_response_cost, readout_response_kind, readout_response_tail, readout_response_head, readout_response_valid,
                      ctx_word[23:20], readout_r2t_count, readout_sq_head};

  always_comb begin
    crd_store      = 1'b0;
    ctx_store      = 1'b0;
    crd_write_data = crd_default;
    ctx_write_data = ctx_default;
    if (state == ACT) begin
      case (op)
        OP_WINDOW: begin
          crd_store      = 1'b1;
          crd_write_data = {crd_word[63:24], window_credit};
        end
        OP_RELEASE: begin
          ctx_store      = 1'b1;
          ctx_write_data = {ctx_word[127:20], released_count, ctx_word[15:0]};
        end
        OP_CONFIG: begin
          if (request_write & ~request_zero & (request_address == ADDRESS_CTX_QUANTUM)) begin
            crd_store      = 1'b1;
            crd_write_data = {request_wdata[17:0], crd_word[45:0]};
          end
          if (request_write & ~request_zero & (request_address == ADDRESS_CTX_LIMIT)) begin
            ctx_store      = 1'b1;
            ctx_write_data = {ctx_word[127:24], request_wdata[3:0], ctx_word[19:0]};
          end
        end
        OP_REFILL: begin
          ctx_store      = refill_writes_ctx & context_ready;
          ctx_write_data = {ctx_word[127:89], 1'b0, ctx_word[87:0]};
        end
        OP_DEQUEUE: begin
          ctx_store      = ~(ctx_word[24] | ctx_word[67]);
          ctx_write_data = {ctx_word[127:89], 1'b0, ctx_word[87:0]};
        end
        OP_DEQUEUE_SKIP: begin
          ctx_store      = 1'b1;
          ctx_write_data = {ctx_word[127:89], 1'b0, ctx_word[87:0]};
        end
        OP_EVICT: begin
          crd_store      = 1'b1;
          crd_write_data = {crd_word[63:46], evict_deficit, readout_credit};
          ctx_store      = 1'b1;
          ctx_write_data = evict_ctx;
        end
        OP_WAIT_LINK: begin
          ctx_store      = 1'b1;
          ctx_write_data = {ctx_word[127:99], evicted_conn, ctx_word[88:0]};
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION RESPONSE

  always_comb begin
    response_data  = '0;
    response_error = 1'b0;
    case (request_address)
      ADDRESS_DEFAULT_QUANTUM: response_data = {14'd0, default_quantum};
      ADDRESS_DEFAULT_LIMIT:   response_data = {28'd0, default_limit};
      ADDRESS_STALE_RELEASES:  response_data = {16'd0, stale_count};
      ADDRESS_CTX_QUANTUM:     response_data = {14'd0, crd_word[63:46]};
      ADDRESS_CTX_LIMIT:       response_data = {28'd0, ctx_word[23:20]};
      ADDRESS_CTX_CREDIT:      response_data = op_hot ? {{8{readout_credit[23]}}, readout_credit} : {{8{crd_word[23]}}, crd_word[23:0]};
      ADDRESS_CTX_DEFICIT:     response_data = op_hot ? {{10{readout_deficit[21]}}, readout_deficit} : {{10{crd_word[45]}}, crd_word[45:24]};
      ADDRESS_CTX_STATE: begin
        if (op_hot) begin
          response_data = {readout_sq_head, 9'd0, 1'b1, readout_r2t_valid, readout_response_valid, readout_r2t_count};
        end else begin
          response_data = {ctx_word[15:0], 9'd0, 1'b0, ctx_word[67], ctx_word[24], ctx_word[19:16]};
        end
      end
      default: response_data = '0;
    endcase
    if (request_write) begin
      response_data = '0;
    end
    if (~core_ready & ~(request_write & ((request_address == ADDRESS_DEFAULT_QUANTUM) | (request_address == ADDRESS_DEFAULT_LIMIT)))) begin
      response_error = 1'b1;
    end
    if (request_write & request_context & request_zero
        & ((request_address == ADDRESS_CTX_QUANTUM) | (request_address == ADDRESS_CTX_LIMIT))) begin
      response_error = 1'b1;
    end
    if (request_write & (((request_address == ADDRESS_DEFAULT_QUANTUM) & (request_wdata[17:0] == '0))
                       | ((request_address == ADDRESS_DEFAULT_LIMIT) & (request_wdata[3:0] == '0)))) begin
      response_error = 1'b1;
    end
  end

  // Accesses during the sweep end at once with an error.
  assign response_ready = (state == RESPOND) | (request_pending & ~core_ready);

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_done  <= response_ready;
      cfg_rdata <= response_error ? 32'd0 : response_data;
      cfg_error <= response_error;
    end
  end

  // STATUS

  logic context_busy;

  assign context_busy = (state != IDLE) | claim_pending | (window_queue_count != '0) | (release_queue_count != '0)
                      | waiting_valid | request_pending;

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= context_busy | hotset_busy | ingress_busy | walk_busy;
    end
  end

endmodule
