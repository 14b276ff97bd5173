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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,              // no register is wider than 18 bits
  /* verilator lint_on UNUSEDSIGNAL */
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

  // appends entering the hot set, for the early bank read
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
  input  logic [9:0]   claim_conn,
  input  logic         claim_stalled,
  input  logic         entry_free_any,
  output logic         claim_hold,

  // lookups
  output logic         lookup_valid,
  output logic [9:0]   lookup_conn,
  output logic         lookup_claim,
  input  logic         lookup_done,
  input  logic         lookup_hit,
  input  logic         lookup_busy,
  input  logic         lookup_claimed,
  input  logic [7:0]   lookup_entry,

  // refill of the claimed entry
  output logic         refill_valid,
  output logic [9:0]   refill_conn,
  output logic [23:0]  refill_credit,
  output logic         refill_credit_positive,
  output logic [21:0]  refill_deficit,
  output logic         refill_deficit_positive,
  output logic [17:0]  refill_quantum,
  output logic [15:0]  refill_sq_head,
  output logic [3:0]   refill_r2t_count,
  output logic [3:0]   refill_r2t_limit,
  output logic         refill_r2t_room,
  output logic         refill_response_valid,
  output logic [9:0]   refill_response_head,
  output logic [9:0]   refill_response_tail,
  output logic         refill_response_single,
  output logic         refill_response_kind,
  output logic [20:0]  refill_response_cost,
  output logic         refill_r2t_valid,
  output logic [9:0]   refill_r2t_head,
  output logic [9:0]   refill_r2t_tail,
  output logic         refill_r2t_single,
  input  logic         refill_done,
  input  logic         refill_taken,

  // other W3 operations
  output logic         config_valid,
  output logic [7:0]   config_entry,
  output logic         config_quantum,
  output logic [17:0]  config_value,
  output logic         readout_valid,
  output logic [7:0]   readout_entry,
  output logic         readout_release,

  // eviction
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

  typedef enum logic [4:0] {
    SWEEP,
    IDLE,
    EVICT_SETTLE,
    EVICT_QUIET,
    EVICT_BLOCK,
    EVICT_READOUT,
    EVICT_READOUT_WAIT,
    EVICT_WRITE,
    EVICT_WRITE_WAIT,
    EVICT_LINK,
    EVICT_LINK_WAIT,
    REQUEST_LOOKUP,
    REQUEST_RESULT,
    REQUEST_BLOCK,
    REQUEST_READOUT,
    REQUEST_READOUT_WAIT,
    REQUEST_BANK,
    REQUEST_BANK_WAIT,
    RESPOND,
    DEQUEUE_READ,
    DEQUEUE_READ_WAIT,
    DEQUEUE_LOOKUP,
    DEQUEUE_RESULT,
    DEQUEUE_SKIP,
    DEQUEUE_SKIP_WAIT,
    DEQUEUE_REFILL
  } state_t;

  typedef enum logic [3:0] {
    OP_WINDOW,            // credit += grant
    OP_RELEASE,           // R2T count -= 1
    OP_WINDOW_RELEASE,    // both, for one connection
    OP_REFILL,            // read for a claimed entry
    OP_READ,              // configuration read
    OP_QUANTUM,
    OP_LIMIT,
    OP_EVICT,             // write-back of an evicted entry
    OP_LINK,              // next field of the old waiting tail
    OP_DEQUEUE,           // read of the waiting head
    OP_SKIP               // waiting head leaves without a refill
  } op_t;

  state_t state;

  // RESET, GENERATION AND DEFAULTS

  logic        power_on_raw;
  logic        power_on_first;
  logic        power_on;
  logic [2:0]  reset_seen;
  logic        reset_end;
  logic        power_on_seen;
  logic [17:0] default_quantum;
  logic [3:0]  default_limit;
  logic        default_quantum_write;
  logic        default_limit_write;

  // Both resets reach clk with an asynchronous assertion, so their overlap is taken through two flops
  // once, and only the registered value moves the generation and the defaults. Its last pulse is
  // seen two cycles after the core reset ends, so the sweep starts and the generation flips one
  // cycle after that.
  assign power_on_raw = ~core_rst_n & ~apb_rst_clk_n;

  always_ff @(posedge clk_ctx) begin
    power_on_first <= power_on_raw;
    power_on       <= power_on_first;
  end

  // A shift of core_rst_n with no reset of its own, so a split capture as the reset asserts can
  // never make reset_end pulse.
  always_ff @(posedge clk_ctx) begin
    reset_seen <= {reset_seen[1:0], core_rst_n};
  end

  assign reset_end = reset_seen[1] & ~reset_seen[2];

  // These flops keep their value through a core reset alone, and take the power-on values only after both resets were asserted together.
  always_ff @(posedge clk_ctx) begin
    if (power_on) begin
      power_on_seen <= 1'b1;
      generation    <= 1'b0;
    end else if (reset_end) begin
      power_on_seen <= 1'b0;
      generation    <= generation ^ ~power_on_seen;
    end
  end

  // A DEFAULT write is taken only while the core is ready, so a sweep writes one value everywhere.
  // One that arrives during a core reset or its sweep is sent again by the APB side once the core is ready.
  assign default_quantum_write = cfg_valid & core_ready & cfg_write & (cfg_address == ADDRESS_DEFAULT_QUANTUM) & (cfg_wdata[17:0] != '0);
  assign default_limit_write   = cfg_valid & core_ready & cfg_write & (cfg_address == ADDRESS_DEFAULT_LIMIT) & (cfg_wdata[3:0] != '0);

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
  logic [7:0]   crd_address [4];
  logic [63:0]  crd_write_data;
  logic [63:0]  crd_read_data [4];
  logic [3:0]   ctx_enable;
  logic [3:0]   ctx_write;
  logic [7:0]   ctx_address [4];
  logic [127:0] ctx_write_data;
  logic [127:0] ctx_read_data [4];
  logic [7:0]   sweep_address;
  logic         sweeping;

  // pipeline stage registers, declared here for the bank control
  logic         issue_read;
  logic [9:0]   issue_conn;
  logic         w_valid;
  logic         w_crd_write;
  logic         w_ctx_write;
  logic [9:0]   w_conn;
  logic [63:0]  crd_next;                       // written words, from the last stage
  logic [127:0] ctx_next;

  assign sweeping = (state == SWEEP);

  // A write of the last stage takes its bank first. A read of another connection in that bank waits a
  // cycle, and a read of the same connection takes the written words instead.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_control
    logic write_here;
    logic read_here;
    assign write_here = w_valid & (w_conn[1:0] == 2'(bank));
    assign read_here  = issue_read & (issue_conn[1:0] == 2'(bank));

    assign crd_enable[bank]  = sweeping | (write_here & w_crd_write) | read_here;
    assign crd_write[bank]   = sweeping | (write_here & w_crd_write);
    assign crd_address[bank] = sweeping ? sweep_address : ((write_here & w_crd_write) ? w_conn[9:2] : issue_conn[9:2]);
    assign ctx_enable[bank]  = sweeping | (write_here & w_ctx_write) | read_here;
    assign ctx_write[bank]   = sweeping | (write_here & w_ctx_write);
    assign ctx_address[bank] = sweeping ? sweep_address : ((write_here & w_ctx_write) ? w_conn[9:2] : issue_conn[9:2]);
  end

  assign crd_write_data = sweeping ? {default_quantum, 22'd0, 24'd0} : crd_next;
  assign ctx_write_data = sweeping ? {104'd0, default_limit, 4'd0, 16'd0} : ctx_next;

  txs_sram_256x64 u_crd0 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (crd_enable[0]), .write (crd_write[0]),
    .address (crd_address[0]), .write_data (crd_write_data), .read_data (crd_read_data[0])
  );
  txs_sram_256x64 u_crd1 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (crd_enable[1]), .write (crd_write[1]),
    .address (crd_address[1]), .write_data (crd_write_data), .read_data (crd_read_data[1])
  );
  txs_sram_256x64 u_crd2 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (crd_enable[2]), .write (crd_write[2]),
    .address (crd_address[2]), .write_data (crd_write_data), .read_data (crd_read_data[2])
  );
  txs_sram_256x64 u_crd3 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (crd_enable[3]), .write (crd_write[3]),
    .address (crd_address[3]), .write_data (crd_write_data), .read_data (crd_read_data[3])
  );
  txs_sram_256x128 u_ctx0 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (ctx_enable[0]), .write (ctx_write[0]),
    .address (ctx_address[0]), .write_data (ctx_write_data), .read_data (ctx_read_data[0])
  );
  txs_sram_256x128 u_ctx1 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (ctx_enable[1]), .write (ctx_write[1]),
    .address (ctx_address[1]), .write_data (ctx_write_data), .read_data (ctx_read_data[1])
  );
  txs_sram_256x128 u_ctx2 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (ctx_enable[2]), .write (ctx_write[2]),
    .address (ctx_address[2]), .write_data (ctx_write_data), .read_data (ctx_read_data[2])
  );
  txs_sram_256x128 u_ctx3 (
    .clk (clk_ctx), .scan_en (scan_en), .enable (ctx_enable[3]), .write (ctx_write[3]),
    .address (ctx_address[3]), .write_data (ctx_write_data), .read_data (ctx_read_data[3])
  );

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
  logic        window_bypass;                    // an arriving update issues at once and takes no place
  logic        release_bypass;
  logic        window_push;
  logic        release_push;

  assign window_push        = cold_window_valid & ~window_bypass;
  assign release_push       = cold_release_valid & ~release_bypass;
  assign window_count_next  = window_queue_count + 3'(window_push) - 3'(window_queue_pop);
  assign release_count_next = release_queue_count + 3'(release_push) - 3'(release_queue_pop);

  // A push arrives the cycle after ready was seen, so ready keeps two places free. Ready leaves out the
  // pop of the same cycle, which keeps the issue choice off its path.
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
      if (window_push) begin
        window_queue_conn[window_queue_write]  <= cold_window_conn;
        window_queue_grant[window_queue_write] <= cold_window_grant;
        window_queue_write                     <= window_queue_write + 1'b1;
      end
      if (window_queue_pop) begin
        window_queue_read <= window_queue_read + 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        if (window_push & (window_queue_write == 2'(i))) begin
          window_queue_valid[i] <= 1'b1;
        end else if (window_queue_pop & (window_queue_read == 2'(i))) begin
          window_queue_valid[i] <= 1'b0;
        end
      end
      window_queue_count <= window_count_next;
      cold_window_ready  <= core_ready & ((window_queue_count + 3'(cold_window_valid)) <= 3'd2);

      if (release_push) begin
        release_queue_conn[release_queue_write] <= cold_release_conn;
        release_queue_write                     <= release_queue_write + 1'b1;
      end
      if (release_queue_pop) begin
        release_queue_read <= release_queue_read + 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        if (release_push & (release_queue_write == 2'(i))) begin
          release_queue_valid[i] <= 1'b1;
        end else if (release_queue_pop & (release_queue_read == 2'(i))) begin
          release_queue_valid[i] <= 1'b0;
        end
      end
      release_queue_count <= release_count_next;
      cold_release_ready  <= core_ready & ((release_queue_count + 3'(cold_release_valid)) <= 3'd2);
    end
  end

  // A cold update of a connection, queued or arriving now.
  function automatic logic cold_update_for(input logic [9:0] conn);
    logic found;
    found = (cold_window_valid & (cold_window_conn == conn)) | (cold_release_valid & (cold_release_conn == conn));
    for (int i = 0; i < 4; i++) begin
      found = found | (window_queue_valid[i] & (window_queue_conn[i] == conn))
                    | (release_queue_valid[i] & (release_queue_conn[i] == conn));
    end
    return found;
  endfunction

  // CONFIGURATION REQUEST

  logic        request_pending;
  logic        request_write;
  logic [5:0]  request_address;
  logic [9:0]  request_conn;
  logic [17:0] request_wdata;
  logic        request_context;
  logic        request_hot_read;
  logic        request_zero;
  logic        response_ready;
  logic [31:0] response_data;
  logic        response_error;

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
  assign request_hot_read = ~request_write & ((request_address == ADDRESS_CTX_CREDIT) | (request_address == ADDRESS_CTX_DEFICIT)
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

  // CLAIM AND REFILL TRACKING

  logic       claim_pending;                     // a claimed entry waits for its refill
  logic [9:0] claim_conn_q;
  logic       claim_from_waiting;                // the claim was made for the waiting head
  logic       claim_conflict;
  logic       refill_busy;                       // a refill read is in flight or offered
  logic       refill_cancel;
  logic       d_refill;
  logic       w_refill;

  // A refill must see every cold update of its connection that was queued before the claim, so it waits
  // behind them and reads what they wrote through the last stage. The match is registered; an update
  // that arrives in the cycle of the refill read cancels the refill instead.
  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      claim_conflict <= 1'b0;
    end else begin
      claim_conflict <= cold_update_for(claim_valid ? claim_conn : claim_conn_q);
    end
  end

  // WAITING CONNECTIONS

  logic       waiting_valid;
  logic [9:0] waiting_head;
  logic [9:0] waiting_tail;

  // ISSUE STAGE

  logic        fsm_issue;
  op_t         fsm_op;
  logic [9:0]  fsm_conn;
  logic [23:0] fsm_value;
  logic        refill_issue_ready;
  logic        speculate_open;
  logic        speculate_late;
  logic        speculate_ready;
  logic [9:0]  speculate_conn;
  logic        speculate_retry;                  // last cycle's append had no early read
  logic [9:0]  speculate_retry_conn;
  logic        append_read;                      // this cycle's append has its early read
  logic        cold_turn;                        // window and release queues take turns
  logic        window_ready_op;
  logic        release_ready_op;
  logic        window_arrival_op;
  logic        release_arrival_op;
  logic        arrival_pair;                     // both arrive for one connection
  logic        evict_block;
  logic        request_block;
  logic        issue_valid;
  op_t         issue_op;
  logic [23:0] issue_value;
  logic        issue_stall;
  logic        issue_go;
  logic        window_choice;
  logic        release_choice;
  logic        window_arrival_choice;
  logic        release_arrival_choice;
  logic        speculate_choice;

  // A connection being evicted is written back before any cold update or refill reads its bank.
  assign evict_block   = (state == EVICT_SETTLE) | (state == EVICT_QUIET) | (state == EVICT_BLOCK)
                       | (state == EVICT_READOUT) | (state == EVICT_READOUT_WAIT) | (state == EVICT_WRITE);
  assign request_block = (state == REQUEST_LOOKUP) | (state == REQUEST_RESULT) | (state == REQUEST_BANK);

  assign refill_issue_ready = claim_pending & ~refill_busy & ~claim_conflict & ~evict_block & ~request_block;
  assign window_ready_op    = (window_queue_count != '0) & ~evict_block;
  assign release_ready_op   = (release_queue_count != '0) & ~evict_block;

  // An update that finds its queue empty issues as it arrives, so an early read of its connection can
  // follow in the next cycle.
  assign window_arrival_op  = cold_window_valid & (window_queue_count == '0) & ~evict_block;
  assign release_arrival_op = cold_release_valid & (release_queue_count == '0) & ~evict_block;
  assign arrival_pair       = release_arrival_op & (cold_release_conn == cold_window_conn);

  // The early read of an append's connection starts before its lookup and is offered to the hot set two
  // cycles later. The hot set takes it if the append has claimed an entry by then. When a cold update
  // holds the issue slot, the read starts one cycle after the append instead, unless a claim is made in
  // that cycle, whose own refill then follows.
  assign speculate_open  = (state == IDLE) & ~request_pending & ~claim_pending & ~refill_busy
                         & (window_queue_count == '0) & (release_queue_count == '0)
                         & ~cold_window_valid & ~cold_release_valid;
  assign speculate_late  = speculate_retry & ~claim_valid;
  assign speculate_ready = speculate_open & (speculate_late | (append_valid & append_ready));
  assign speculate_conn  = speculate_late ? speculate_retry_conn : append_conn;

  always_comb begin
    issue_valid            = 1'b0;
    issue_op               = OP_READ;
    issue_conn             = '0;
    issue_value            = '0;
    window_choice          = 1'b0;
    release_choice         = 1'b0;
    window_arrival_choice  = 1'b0;
    release_arrival_choice = 1'b0;
    speculate_choice       = 1'b0;
    if (fsm_issue) begin
      issue_valid = 1'b1;
      issue_op    = fsm_op;
      issue_conn  = fsm_conn;
      issue_value = fsm_value;
    end else if (refill_issue_ready) begin
      issue_valid = 1'b1;
      issue_op    = OP_REFILL;
      issue_conn  = claim_conn_q;
    end else if (window_ready_op & (cold_turn | ~release_ready_op)) begin
      issue_valid   = 1'b1;
      issue_op      = OP_WINDOW;
      issue_conn    = window_queue_conn[window_queue_read];
      issue_value   = window_queue_grant[window_queue_read];
      window_choice = 1'b1;
    end else if (release_ready_op) begin
      issue_valid    = 1'b1;
      issue_op       = OP_RELEASE;
      issue_conn     = release_queue_conn[release_queue_read];
      release_choice = 1'b1;
    end else if (window_arrival_op) begin
      issue_valid            = 1'b1;
      issue_op               = arrival_pair ? OP_WINDOW_RELEASE : OP_WINDOW;
      issue_conn             = cold_window_conn;
      issue_value            = cold_window_grant;
      window_arrival_choice  = 1'b1;
      release_arrival_choice = arrival_pair;
    end else if (release_arrival_op) begin
      issue_valid            = 1'b1;
      issue_op               = OP_RELEASE;
      issue_conn             = cold_release_conn;
      release_arrival_choice = 1'b1;
    end else if (speculate_ready) begin
      issue_valid      = 1'b1;
      issue_op         = OP_REFILL;
      issue_conn       = speculate_conn;
      speculate_choice = 1'b1;
    end
    issue_stall       = w_valid & (w_crd_write | w_ctx_write) & (w_conn[1:0] == issue_conn[1:0])
                      & (w_conn[9:2] != issue_conn[9:2]);
    issue_go          = issue_valid & ~issue_stall & core_ready;
    window_queue_pop  = issue_go & window_choice;
    release_queue_pop = issue_go & release_choice;
    window_bypass     = issue_go & window_arrival_choice;
    release_bypass    = issue_go & release_arrival_choice;
  end

  assign append_read = speculate_choice & issue_go & ~speculate_late;

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      speculate_retry      <= 1'b0;
      speculate_retry_conn <= '0;
    end else begin
      speculate_retry <= append_valid & append_ready & ~append_read;
      if (append_valid & append_ready) begin
        speculate_retry_conn <= append_conn;
      end
    end
  end

  assign issue_read = issue_go;

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      cold_turn <= 1'b0;
    end else if (window_queue_pop | release_queue_pop) begin
      cold_turn <= release_queue_pop;
    end
  end

  // DATA STAGE

  logic         d_valid;
  op_t          d_op;
  logic         d_fsm;
  logic [9:0]   d_conn;
  logic [23:0]  d_value;
  logic         d_from_waiting;
  logic [3:0]   d_bank;                         // one-hot, selects the read data
  logic         d_writes_crd;
  logic         d_writes_ctx;
  logic         d_forward_crd;                  // the op ahead writes this connection's word
  logic         d_forward_ctx;
  logic         d_written_crd;                  // the op two ahead wrote it in the read's cycle
  logic         d_written_ctx;
  logic [63:0]  crd_written;
  logic [127:0] ctx_written;
  logic         issue_writes_crd;
  logic         issue_writes_ctx;
  logic         issue_from_waiting;
  logic [63:0]  crd_word;
  logic [127:0] ctx_word;

  assign issue_from_waiting = ~fsm_issue & refill_issue_ready & claim_from_waiting;
  assign issue_writes_crd   = (issue_op == OP_WINDOW) | (issue_op == OP_WINDOW_RELEASE) | (issue_op == OP_QUANTUM)
                            | (issue_op == OP_EVICT);
  assign issue_writes_ctx   = (issue_op == OP_RELEASE) | (issue_op == OP_WINDOW_RELEASE) | (issue_op == OP_LIMIT) | (issue_op == OP_EVICT) | (issue_op == OP_LINK)
                            | (issue_op == OP_DEQUEUE) | (issue_op == OP_SKIP) | ((issue_op == OP_REFILL) & issue_from_waiting);

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      d_valid        <= 1'b0;
      d_op           <= OP_READ;
      d_fsm          <= 1'b0;
      d_conn         <= '0;
      d_value        <= '0;
      d_from_waiting <= 1'b0;
      d_bank         <= '0;
      d_writes_crd   <= 1'b0;
      d_writes_ctx   <= 1'b0;
      d_forward_crd  <= 1'b0;
      d_forward_ctx  <= 1'b0;
      d_written_crd  <= 1'b0;
      d_written_ctx  <= 1'b0;
    end else begin
      d_valid        <= issue_go;
      d_op           <= issue_op;
      d_fsm          <= fsm_issue;
      d_conn         <= issue_conn;
      d_value        <= issue_value;
      d_from_waiting <= issue_from_waiting;
      d_bank         <= 4'b0001 << issue_conn[1:0];
      d_writes_crd   <= issue_writes_crd;
      d_writes_ctx   <= issue_writes_ctx;
      d_forward_crd  <= d_valid & d_writes_crd & (d_conn == issue_conn);
      d_forward_ctx  <= d_valid & d_writes_ctx & (d_conn == issue_conn);
      d_written_crd  <= w_crd_write & (w_conn == issue_conn);
      d_written_ctx  <= w_ctx_write & (w_conn == issue_conn);
    end
  end

  assign d_refill = d_valid & (d_op == OP_REFILL);

  // The write of the op one cycle ahead is newer than the bank word read, and the word written in the
  // read's own cycle stands in for a bank read that the write took. Matches and the bank are decided at
  // issue, so only registered selects reach the read data.

  always_ff @(posedge clk_ctx) begin
    if (w_crd_write) begin
      crd_written <= crd_next;
    end
    if (w_ctx_write) begin
      ctx_written <= ctx_next;
    end
  end

  always_comb begin
    crd_word = '0;
    ctx_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (d_bank[bank]) begin
        crd_word = crd_word | crd_read_data[bank];
        ctx_word = ctx_word | ctx_read_data[bank];
      end
    end
    if (d_forward_crd) begin
      crd_word = crd_next;
    end else if (d_written_crd) begin
      crd_word = crd_written;
    end
    if (d_forward_ctx) begin
      ctx_word = ctx_next;
    end else if (d_written_ctx) begin
      ctx_word = ctx_written;
    end
  end

  // A cold update of the refilled connection that arrives after its read makes the read stale. The refill
  // is then not offered, and the claim is refilled again behind the update.
  assign refill_cancel = d_refill & (cold_update_for(d_conn)
                       | (issue_go & fsm_issue & (fsm_conn == d_conn)));

  // WRITE STAGE

  // The words read are registered next to the banks, and each operation changes them on the way back.
  op_t          w_op;
  logic         w_fsm;
  logic [23:0]  w_value;
  logic [63:0]  w_crd_word;
  logic [127:0] w_ctx_word;
  logic         w_from_waiting;
  logic [31:0]  w_response;

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      w_valid        <= 1'b0;
      w_op           <= OP_READ;
      w_fsm          <= 1'b0;
      w_conn         <= '0;
      w_value        <= '0;
      w_crd_write    <= 1'b0;
      w_ctx_write    <= 1'b0;
      w_crd_word     <= '0;
      w_ctx_word     <= '0;
      w_from_waiting <= 1'b0;
    end else begin
      w_valid        <= d_valid;
      w_op           <= d_op;
      w_fsm          <= d_valid & d_fsm;
      w_conn         <= d_conn;
      w_value        <= d_value;
      w_crd_write    <= d_valid & d_writes_crd;
      w_ctx_write    <= d_valid & d_writes_ctx;
      w_crd_word     <= crd_word;
      w_ctx_word     <= ctx_word;
      w_from_waiting <= d_refill & d_from_waiting;
    end
  end

  // BANK WORD UPDATES

  logic [25:0]  window_sum;
  logic [23:0]  window_credit;
  logic [3:0]   released_count;
  logic         evict_work;
  logic         w_join;
  logic [21:0]  evict_deficit;
  logic         w_lists_empty;
  logic [9:0]   w_next_waiting;

  assign window_sum     = {{2{w_crd_word[23]}}, w_crd_word[23:0]} + {2'b0, w_value};
  assign window_credit  = (~window_sum[25] & (window_sum[24:23] != 2'b00)) ? 24'h7FFFFF : window_sum[23:0];
  assign released_count = (w_ctx_word[19:16] != '0) ? (w_ctx_word[19:16] - 1'b1) : 4'd0;
  assign w_lists_empty  = ~w_ctx_word[24] & ~w_ctx_word[67];
  assign w_next_waiting = w_ctx_word[98:89];

  // A connection evicted with work joins the waiting list in this write, unless it is still on the list.
  assign evict_work    = readout_response_valid | readout_r2t_valid;
  assign w_join        = evict_work & ~w_ctx_word[88];

  // An entry freed with empty lists loses a positive deficit; a debt is kept.
  assign evict_deficit = (~evict_work & ~readout_deficit[21]) ? 22'd0 : readout_deficit;

  always_comb begin
    crd_next = w_crd_word;
    ctx_next = w_ctx_word;
    case (w_op)
      OP_WINDOW: begin
        crd_next = {w_crd_word[63:24], window_credit};
      end
      OP_RELEASE: begin
        ctx_next = {w_ctx_word[127:20], released_count, w_ctx_word[15:0]};
      end
      OP_WINDOW_RELEASE: begin
        crd_next = {w_crd_word[63:24], window_credit};
        ctx_next = {w_ctx_word[127:20], released_count, w_ctx_word[15:0]};
      end
      OP_QUANTUM: begin
        crd_next = {w_value[17:0], w_crd_word[45:0]};
      end
      OP_LIMIT: begin
        ctx_next = {w_ctx_word[127:24], w_value[3:0], w_ctx_word[19:0]};
      end
      OP_REFILL,
      OP_SKIP: begin
        ctx_next = {w_ctx_word[127:89], 1'b0, w_ctx_word[87:0]};
      end
      OP_EVICT: begin
        crd_next = {w_crd_word[63:46], evict_deficit, readout_credit};
        ctx_next = {29'd0, w_ctx_word[98:89], w_ctx_word[88] | evict_work,
                    readout_r2t_tail, readout_r2t_head, readout_r2t_valid,
                    readout_response_cost, readout_response_kind, readout_response_tail, readout_response_head,
                    readout_response_valid, w_ctx_word[23:20], readout_r2t_count, readout_sq_head};
      end
      OP_LINK: begin
        ctx_next = {w_ctx_word[127:99], w_value[9:0], w_ctx_word[88:0]};
      end
      OP_DEQUEUE: begin
        ctx_next = {w_ctx_word[127:89], w_ctx_word[88] & ~w_lists_empty, w_ctx_word[87:0]};
      end
      default: begin
      end
    endcase
  end

  // REFILL OFFER

  // The offer is the registered bank words; the flags that the entry needs at once are computed ahead.
  assign refill_conn          = w_conn;
  assign refill_credit        = w_crd_word[23:0];
  assign refill_deficit       = w_crd_word[45:24];
  assign refill_quantum       = w_crd_word[63:46];
  assign refill_sq_head       = w_ctx_word[15:0];
  assign refill_r2t_count     = w_ctx_word[19:16];
  assign refill_r2t_limit     = w_ctx_word[23:20];
  assign refill_response_valid = w_ctx_word[24];
  assign refill_response_head = w_ctx_word[34:25];
  assign refill_response_tail = w_ctx_word[44:35];
  assign refill_response_kind = w_ctx_word[45];
  assign refill_response_cost = w_ctx_word[66:46];
  assign refill_r2t_valid     = w_ctx_word[67];
  assign refill_r2t_head      = w_ctx_word[77:68];
  assign refill_r2t_tail      = w_ctx_word[87:78];

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      refill_valid            <= 1'b0;
      refill_credit_positive  <= 1'b0;
      refill_deficit_positive <= 1'b0;
      refill_r2t_room         <= 1'b0;
      refill_response_single  <= 1'b0;
      refill_r2t_single       <= 1'b0;
    end else begin
      refill_valid            <= d_refill & ~refill_cancel;
      refill_credit_positive  <= ~crd_word[23] & (crd_word[23:0] != '0);
      refill_deficit_positive <= ~crd_word[45] & (crd_word[45:24] != '0);
      refill_r2t_room         <= (ctx_word[19:16] < ctx_word[23:20]);
      refill_response_single  <= (ctx_word[34:25] == ctx_word[44:35]);
      refill_r2t_single       <= (ctx_word[77:68] == ctx_word[87:78]);
    end
  end

  // A refill is in flight from its read until the hot set answers its offer, or until it is cancelled.
  assign w_refill = w_valid & (w_op == OP_REFILL);

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      refill_busy        <= 1'b0;
      claim_pending      <= 1'b0;
      claim_conn_q       <= '0;
      claim_from_waiting <= 1'b0;
    end else begin
      if (issue_go & (issue_op == OP_REFILL)) begin
        refill_busy <= 1'b1;
      end else if (refill_done | (w_refill & ~refill_valid)) begin
        refill_busy <= 1'b0;
      end
      // The waiting head leaves with the first refill of its claim, even one that is read again later.
      if (claim_valid) begin
        claim_pending      <= 1'b1;
        claim_conn_q       <= claim_conn;
        claim_from_waiting <= (state == DEQUEUE_RESULT) & lookup_claimed;
      end else begin
        if (refill_taken) begin
          claim_pending <= 1'b0;
        end
        if (w_from_waiting) begin
          claim_from_waiting <= 1'b0;
        end
      end
    end
  end

  // CONFIGURATION RESPONSE FROM THE BANKS

  logic [31:0] bank_response;

  always_comb begin
    case (request_address)
      ADDRESS_CTX_QUANTUM: bank_response = {14'd0, crd_word[63:46]};
      ADDRESS_CTX_LIMIT:   bank_response = {28'd0, ctx_word[23:20]};
      ADDRESS_CTX_CREDIT:  bank_response = {{8{crd_word[23]}}, crd_word[23:0]};
      ADDRESS_CTX_DEFICIT: bank_response = {{10{crd_word[45]}}, crd_word[45:24]};
      ADDRESS_CTX_STATE:   bank_response = {ctx_word[15:0], 9'd0, 1'b0, ctx_word[67], ctx_word[24], ctx_word[19:16]};
      default:             bank_response = '0;
    endcase
  end

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      w_response <= '0;
    end else if (d_valid & (d_op == OP_READ)) begin
      w_response <= bank_response;
    end else if (readout_done) begin
      case (request_address)
        ADDRESS_CTX_CREDIT:  w_response <= {{8{readout_credit[23]}}, readout_credit};
        ADDRESS_CTX_DEFICIT: w_response <= {{10{readout_deficit[21]}}, readout_deficit};
        default:             w_response <= {readout_sq_head, 9'd0, 1'b1, readout_r2t_valid, readout_response_valid, readout_r2t_count};
      endcase
    end
  end

  // OPERATION CHOICE

  logic        evict_needed;
  logic [7:0]  evict_victim;
  logic        evict_for_head;
  logic        evict_keep_free;
  logic        dequeue_ready;
  logic        waiting_go;                        // the head's work can go, and an entry is made for it
  logic        waiting_turn;                      // the waiting list goes before the next eviction
  logic        waiting_step;
  logic        waiting_first;
  logic [10:0] waiting_count;
  logic [10:0] walk_left;                         // heads still to examine since the last event
  logic        walk_event;
  logic        head_can_go;

  // An entry is evicted for a cold append that waits, and for a waiting head whose work can go. A head
  // that cannot go is not given one, since it would only hold it.
  assign evict_for_head = waiting_go & ~entry_free_any & ~claim_pending;

  // The eviction that keeps one entry free waits until the claim that took the last one is refilled,
  // since an eviction holds every refill read until its write-back.
  assign evict_keep_free = ~entry_free_any & ~claim_valid & ~claim_pending & ~refill_busy;

  always_comb begin
    evict_needed = 1'b0;
    evict_victim = victim_empty_entry;
    if (victim_empty_valid & (claim_stalled | evict_for_head | evict_keep_free)) begin
      evict_needed = 1'b1;
    end else if (victim_blocked_valid & (claim_stalled | evict_for_head)) begin
      evict_needed = 1'b1;
      evict_victim = victim_blocked_entry;
    end else if (victim_round_valid & (claim_stalled | evict_for_head)) begin
      evict_needed = 1'b1;
      evict_victim = victim_round_entry;
    end
  end

  // The head takes a free entry as before. With none free, the heads are examined in turn after any
  // change that can let a waiting connection go, and each that cannot go moves to the tail.
  assign dequeue_ready = waiting_valid & entry_free_any & ~claim_pending & ~refill_busy;
  assign waiting_step  = dequeue_ready
                       | (waiting_valid & ~waiting_go & (walk_left != '0) & ~claim_pending & ~refill_busy);
  assign waiting_first = waiting_turn & waiting_step;
  assign claim_hold    = waiting_go;

  assign head_can_go = ~w_crd_word[23] & (w_crd_word[23:0] != '0)
                     & (w_ctx_word[24] | (w_ctx_word[67] & (w_ctx_word[19:16] < w_ctx_word[23:20])));

  // A grant, a release or a limit written to a waiting connection, or a connection joining, starts a
  // new pass over the list.
  assign walk_event = w_valid & ((w_op == OP_WINDOW) | (w_op == OP_RELEASE) | (w_op == OP_WINDOW_RELEASE) | (w_op == OP_LIMIT))
                    & w_ctx_word[88];

  // EVICTION AND APB TURNS

  logic evict_turn;                              // an eviction goes before a waiting APB request
  logic evict_go;

  // A waiting APB request goes before an eviction, so that its wait for a turn is bounded
  // (Mirepoix-TXS specification, section APB wait bound). After each response an eviction goes
  // first once, so that evictions cannot starve either. While a request waits for a refill to
  // end, no eviction starts.
  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      evict_turn <= 1'b0;
    end else if (evict_close) begin
      evict_turn <= 1'b0;
    end else if (cfg_done) begin
      evict_turn <= 1'b1;
    end
  end

  assign evict_go = evict_needed & (evict_turn | ~request_pending) & ~waiting_first;

  // SEQUENCES

  logic [2:0] settle;
  logic [9:0] link_conn;                         // connection that joined behind the old tail
  logic [9:0] link_tail;

  assign response_ready = (state == RESPOND) | (request_pending & ~core_ready);

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      state           <= SWEEP;
      sweep_address   <= '0;
      core_ready      <= 1'b0;
      settle          <= '0;
      fsm_issue       <= 1'b0;
      fsm_op          <= OP_READ;
      fsm_conn        <= '0;
      fsm_value       <= '0;
      lookup_valid    <= 1'b0;
      lookup_conn     <= '0;
      lookup_claim    <= 1'b0;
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
      link_conn       <= '0;
      link_tail       <= '0;
    end else begin
      lookup_valid  <= 1'b0;
      evict_close   <= 1'b0;
      pick_block    <= 1'b0;
      readout_valid <= 1'b0;
      config_valid  <= 1'b0;
      if (issue_go & fsm_issue) begin
        fsm_issue <= 1'b0;
      end

      // The waiting head leaves when its refill, its skip or its empty read is written.
      if (w_valid & ((w_from_waiting) | (w_op == OP_SKIP) | ((w_op == OP_DEQUEUE) & w_lists_empty))) begin
        waiting_head  <= w_next_waiting;
        waiting_valid <= (waiting_head != waiting_tail);
      end

      case (state)

        SWEEP: begin
          if (reset_seen[2]) begin
            sweep_address <= sweep_address + 1'b1;
          end
          if (sweep_address == 8'hFF) begin
            state      <= IDLE;
            core_ready <= 1'b1;
          end
        end

        IDLE: begin
          if (evict_go) begin
            evict_entry <= evict_victim;
            evict_close <= 1'b1;
            settle      <= 3'd3;
            state       <= EVICT_SETTLE;
          end else if (request_pending & core_ready & ~refill_busy) begin
            if (request_context) begin
              lookup_valid <= 1'b1;
              lookup_conn  <= request_conn;
              lookup_claim <= 1'b0;
              state        <= REQUEST_LOOKUP;
            end else begin
              state <= RESPOND;
            end
          end else if (waiting_step) begin
            fsm_issue <= 1'b1;
            fsm_op    <= OP_DEQUEUE;
            fsm_conn  <= waiting_head;
            state     <= DEQUEUE_READ;
          end
        end

        // EVICTION

        // The entry closes one cycle after the request, and updates matched before that are applied
        // within two more cycles, which the registered quiet flag then shows.
        EVICT_SETTLE: begin
          settle <= settle - 1'b1;
          if (settle == 3'd1) begin
            state <= EVICT_QUIET;
          end
        end

        EVICT_QUIET: begin
          if (evict_quiet) begin
            pick_block <= 1'b1;
            state      <= EVICT_BLOCK;
          end
        end

        // pick_block holds the pick in the cycle before the readout, so the read port is free for it.
        EVICT_BLOCK: begin
          readout_valid   <= 1'b1;
          readout_entry   <= evict_entry;
          readout_release <= 1'b1;
          state           <= EVICT_READOUT;
        end

        EVICT_READOUT: begin
          state <= EVICT_READOUT_WAIT;
        end

        EVICT_READOUT_WAIT: begin
          if (readout_done) begin
            fsm_issue <= 1'b1;
            fsm_op    <= OP_EVICT;
            fsm_conn  <= readout_conn;
            state     <= EVICT_WRITE;
          end
        end

        EVICT_WRITE: begin
          if (issue_go & fsm_issue) begin
            state <= EVICT_WRITE_WAIT;
          end
        end

        EVICT_WRITE_WAIT: begin
          if (w_fsm) begin
            if (w_join) begin
              waiting_tail  <= w_conn;
              waiting_valid <= 1'b1;
              if (~waiting_valid) begin
                waiting_head <= w_conn;
                state        <= IDLE;
              end else begin
                link_conn <= w_conn;
                link_tail <= waiting_tail;
                state     <= EVICT_LINK;
              end
            end else begin
              state <= IDLE;
            end
          end
        end

        EVICT_LINK: begin
          fsm_issue <= 1'b1;
          fsm_op    <= OP_LINK;
          fsm_conn  <= link_tail;
          fsm_value <= {14'd0, link_conn};
          state     <= EVICT_LINK_WAIT;
        end

        EVICT_LINK_WAIT: begin
          if (w_fsm) begin
            state <= IDLE;
          end
        end

        // CONFIGURATION ACCESS

        REQUEST_LOOKUP: begin
          state <= REQUEST_RESULT;
        end

        // A context access to a filling or evicting entry waits until it is valid or freed.
        REQUEST_RESULT: begin
          if (lookup_done) begin
            if (lookup_hit & lookup_busy) begin
              state <= IDLE;
            end else if (lookup_hit & request_hot_read) begin
              pick_block    <= 1'b1;
              readout_entry <= lookup_entry;
              state         <= REQUEST_READOUT;
            end else if (request_write & request_zero) begin
              state <= RESPOND;
            end else begin
              fsm_issue <= 1'b1;
              fsm_conn  <= request_conn;
              fsm_value <= {6'd0, request_wdata};
              if (~request_write) begin
                fsm_op <= OP_READ;
              end else if (request_address == ADDRESS_CTX_QUANTUM) begin
                fsm_op <= OP_QUANTUM;
              end else begin
                fsm_op <= OP_LIMIT;
              end
              if (lookup_hit & request_write) begin
                config_valid   <= 1'b1;
                config_entry   <= lookup_entry;
                config_quantum <= (request_address == ADDRESS_CTX_QUANTUM);
                config_value   <= request_wdata;
              end
              state <= REQUEST_BANK;
            end
          end
        end

        REQUEST_READOUT: begin
          readout_valid   <= 1'b1;
          readout_release <= 1'b0;
          state           <= REQUEST_READOUT_WAIT;
        end

        REQUEST_READOUT_WAIT: begin
          if (readout_done) begin
            state <= RESPOND;
          end
        end

        REQUEST_BANK: begin
          if (issue_go & fsm_issue) begin
            state <= REQUEST_BANK_WAIT;
          end
        end

        REQUEST_BANK_WAIT: begin
          if (w_fsm) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          state <= IDLE;
        end

        // WAITING HEAD

        DEQUEUE_READ: begin
          if (issue_go & fsm_issue) begin
            state <= DEQUEUE_READ_WAIT;
          end
        end

        // A waiting connection whose lists have emptied needs no entry. With no entry free, a head that
        // can go waits for an eviction made for it, and one that cannot moves to the tail.
        DEQUEUE_READ_WAIT: begin
          if (w_fsm) begin
            if (w_lists_empty) begin
              state <= IDLE;
            end else if (entry_free_any) begin
              lookup_valid <= 1'b1;
              lookup_conn  <= waiting_head;
              lookup_claim <= 1'b1;
              state        <= DEQUEUE_LOOKUP;
            end else if (~head_can_go & (waiting_head != waiting_tail)) begin
              waiting_head <= w_next_waiting;
              waiting_tail <= waiting_head;
              link_conn    <= waiting_head;
              link_tail    <= waiting_tail;
              state        <= EVICT_LINK;
            end else begin
              state <= IDLE;
            end
          end
        end

        DEQUEUE_LOOKUP: begin
          state <= DEQUEUE_RESULT;
        end

        // A head that an append has claimed since it joined leaves without a refill; one that is still
        // filling is looked up again later.
        DEQUEUE_RESULT: begin
          if (lookup_done) begin
            if (lookup_claimed) begin
              state <= DEQUEUE_REFILL;
            end else if (lookup_hit & ~lookup_busy) begin
              fsm_issue <= 1'b1;
              fsm_op    <= OP_SKIP;
              fsm_conn  <= waiting_head;
              state     <= DEQUEUE_SKIP;
            end else begin
              state <= IDLE;
            end
          end
        end

        DEQUEUE_SKIP: begin
          if (issue_go & fsm_issue) begin
            state <= DEQUEUE_SKIP_WAIT;
          end
        end

        DEQUEUE_SKIP_WAIT: begin
          if (w_fsm) begin
            state <= IDLE;
          end
        end

        DEQUEUE_REFILL: begin
          if (~claim_pending) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // WAITING LIST PASSES

  logic waiting_join;
  logic waiting_leave;
  logic head_examined;

  assign waiting_join  = (state == EVICT_WRITE_WAIT) & w_fsm & w_join;
  assign waiting_leave = w_valid & (w_from_waiting | (w_op == OP_SKIP) | ((w_op == OP_DEQUEUE) & w_lists_empty));
  assign head_examined = (state == DEQUEUE_READ_WAIT) & w_fsm & ~w_lists_empty & ~entry_free_any;

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      waiting_count <= '0;
      walk_left     <= '0;
      waiting_go    <= 1'b0;
      waiting_turn  <= 1'b0;
    end else begin
      if (waiting_join) begin
        waiting_count <= waiting_count + 1'b1;
      end else if (waiting_leave) begin
        waiting_count <= waiting_count - 1'b1;
      end

      if (waiting_join) begin
        walk_left <= waiting_count + 1'b1;
      end else if (walk_event) begin
        walk_left <= waiting_count;
      end else if (head_examined & ~head_can_go & (walk_left != '0)) begin
        walk_left <= walk_left - 1'b1;
      end

      if (head_examined & head_can_go) begin
        waiting_go <= 1'b1;
      end else if (((state == DEQUEUE_RESULT) & lookup_done) | waiting_leave) begin
        waiting_go <= 1'b0;
      end

      if ((state == IDLE) & evict_go & ~waiting_go) begin
        waiting_turn <= 1'b1;
      end else if ((state == IDLE) & ~evict_go & ~(request_pending & core_ready & ~refill_busy) & waiting_step) begin
        waiting_turn <= 1'b0;
      end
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
      ADDRESS_CTX_QUANTUM,
      ADDRESS_CTX_LIMIT,
      ADDRESS_CTX_CREDIT,
      ADDRESS_CTX_DEFICIT,
      ADDRESS_CTX_STATE:       response_data = w_response;
      default:                 response_data = '0;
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

  assign context_busy = (state != IDLE) | claim_pending | refill_busy | d_valid | w_valid | (window_queue_count != '0)
                      | (release_queue_count != '0) | waiting_valid | request_pending;

  always_ff @(posedge clk_ctx) begin
    if (!core_rst_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= context_busy | hotset_busy | ingress_busy | walk_busy;
    end
  end

endmodule
