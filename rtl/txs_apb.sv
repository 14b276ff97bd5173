// APB register file on pclk, with core register accesses forwarded through the handshake.
module txs_apb (
  input  logic        pclk,
  input  logic        reset_n,

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,                 // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // core status, clk domain
  input  logic        core_ready,
  input  logic        generation,
  input  logic        regions_awake,

  // handshake, APB side
  output logic        request_start,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [9:0]  request_conn,
  output logic [31:0] request_wdata,
  output logic        request_abort,
  input  logic        request_free,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [11:0] ADDRESS_ID                = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS            = 12'h004;
  localparam logic [11:0] ADDRESS_DEFAULT_QUANTUM   = 12'h010;
  localparam logic [11:0] ADDRESS_DEFAULT_R2T_LIMIT = 12'h014;
  localparam logic [11:0] ADDRESS_STALE_RELEASES    = 12'h018;
  localparam logic [11:0] ADDRESS_CTX_CONN          = 12'h020;
  localparam logic [11:0] ADDRESS_CTX_QUANTUM       = 12'h024;
  localparam logic [11:0] ADDRESS_CTX_R2T_LIMIT     = 12'h028;
  localparam logic [11:0] ADDRESS_CTX_CREDIT        = 12'h02C;
  localparam logic [11:0] ADDRESS_CTX_DEFICIT       = 12'h030;
  localparam logic [11:0] ADDRESS_CTX_STATE         = 12'h034;

  localparam logic [31:0] BLOCK_ID                  = 32'h5458_5301;
  localparam logic [17:0] RESET_QUANTUM             = 18'd4096;
  localparam logic [3:0]  RESET_R2T_LIMIT           = 4'd4;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_FORWARD,
    BUS_RESPONSE,
    BUS_DONE
  } bus_state_t;

  bus_state_t  bus_state;
  logic [17:0] default_quantum;
  logic [3:0]  default_r2t_limit;
  logic [9:0]  ctx_conn;
  logic        core_ready_pclk;
  logic        core_ready_previous;
  logic        generation_pclk;
  logic        awake_pclk;
  logic        dirty_quantum;                   // the core copy may differ from ours
  logic        dirty_r2t_limit;
  logic        resend_active;
  logic        resend_r2t_limit;                // which default the resend carries
  logic        resend_start;
  logic        bus_start;
  logic        core_available;
  logic        core_ready_fell;
  logic        default_commit;

  logic        select_id;
  logic        select_status;
  logic        select_default_quantum;
  logic        select_default_r2t_limit;
  logic        select_stale_releases;
  logic        select_ctx_conn;
  logic        select_ctx_quantum;
  logic        select_ctx_r2t_limit;
  logic        select_ctx_credit;
  logic        select_ctx_deficit;
  logic        select_ctx_state;
  logic        zero_quantum;
  logic        zero_r2t_limit;
  logic        refused;
  logic        core_access;
  logic        default_write;
  logic [31:0] local_rdata;

  // STATUS SYNCHRONIZERS

  // These synchronizers run through an APB reset, so STATUS and the core state are right in the first access after it.
  txs_sync u_core_ready_sync (
    .clk      (pclk),
    .reset_n  (1'b1),
    .data_in  (core_ready),
    .data_out (core_ready_pclk)
  );

  txs_sync u_generation_sync (
    .clk      (pclk),
    .reset_n  (1'b1),
    .data_in  (generation),
    .data_out (generation_pclk)
  );

  txs_sync u_awake_sync (
    .clk      (pclk),
    .reset_n  (1'b1),
    .data_in  (regions_awake),
    .data_out (awake_pclk)
  );

  // The core is offered accesses only once both defaults have reached it since its last reset.
  assign core_available  = core_ready_pclk & ~dirty_quantum & ~dirty_r2t_limit;
  assign core_ready_fell = core_ready_previous & ~core_ready_pclk;

  // ADDRESS DECODE

  assign select_id                = (apb_addr[11:2] == ADDRESS_ID[11:2]);
  assign select_status            = (apb_addr[11:2] == ADDRESS_STATUS[11:2]);
  assign select_default_quantum   = (apb_addr[11:2] == ADDRESS_DEFAULT_QUANTUM[11:2]);
  assign select_default_r2t_limit = (apb_addr[11:2] == ADDRESS_DEFAULT_R2T_LIMIT[11:2]);
  assign select_stale_releases    = (apb_addr[11:2] == ADDRESS_STALE_RELEASES[11:2]);
  assign select_ctx_conn          = (apb_addr[11:2] == ADDRESS_CTX_CONN[11:2]);
  assign select_ctx_quantum       = (apb_addr[11:2] == ADDRESS_CTX_QUANTUM[11:2]);
  assign select_ctx_r2t_limit     = (apb_addr[11:2] == ADDRESS_CTX_R2T_LIMIT[11:2]);
  assign select_ctx_credit        = (apb_addr[11:2] == ADDRESS_CTX_CREDIT[11:2]);
  assign select_ctx_deficit       = (apb_addr[11:2] == ADDRESS_CTX_DEFICIT[11:2]);
  assign select_ctx_state         = (apb_addr[11:2] == ADDRESS_CTX_STATE[11:2]);

  assign zero_quantum   = (apb_wdata[17:0] == '0);
  assign zero_r2t_limit = (apb_wdata[3:0] == '0);

  assign refused = apb_write
                 & ((zero_quantum & (select_default_quantum | select_ctx_quantum))
                 | (zero_r2t_limit & (select_default_r2t_limit | select_ctx_r2t_limit)));

  // Writes to the read-only context registers are ignored here and never reach the core.
  assign core_access = select_stale_releases
                     | select_ctx_quantum
                     | select_ctx_r2t_limit
                     | (~apb_write & (select_ctx_credit | select_ctx_deficit | select_ctx_state));

  assign default_write = apb_write & (select_default_quantum | select_default_r2t_limit);

  always_comb begin
    local_rdata = '0;
    if (select_id) begin
      local_rdata = BLOCK_ID;
    end
    if (select_status) begin
      local_rdata[2:0] = {awake_pclk, generation_pclk, core_available};
    end
    if (select_default_quantum) begin
      local_rdata[17:0] = default_quantum;
    end
    if (select_default_r2t_limit) begin
      local_rdata[3:0] = default_r2t_limit;
    end
    if (select_ctx_conn) begin
      local_rdata[9:0] = ctx_conn;
    end
  end

  // BUS STATE MACHINE

  assign bus_start = (bus_state == BUS_FORWARD) & request_free & core_available;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      bus_state  <= BUS_IDLE;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (apb_sel) begin
            apb_rdata <= '0;
            if (refused) begin
              apb_ready  <= 1'b1;
              apb_slverr <= 1'b1;
              bus_state  <= BUS_DONE;
            end else if (core_access && !core_available) begin
              apb_ready  <= 1'b1;
              apb_slverr <= 1'b1;
              bus_state  <= BUS_DONE;
            end else if (default_commit) begin
              apb_ready <= 1'b1;
              bus_state <= BUS_DONE;
            end else if (core_access || default_write) begin
              bus_state <= BUS_FORWARD;
            end else begin
              if (!apb_write) begin
                apb_rdata <= local_rdata;
              end
              apb_ready <= 1'b1;
              bus_state <= BUS_DONE;
            end
          end
        end
        BUS_FORWARD: begin
          if (core_access && !core_available) begin
            apb_ready  <= 1'b1;
            apb_slverr <= 1'b1;
            bus_state  <= BUS_DONE;
          end else if (request_free && !core_available) begin
            apb_ready <= 1'b1;
            bus_state <= BUS_DONE;
          end else if (bus_start) begin
            bus_state <= BUS_RESPONSE;
          end
        end
        BUS_RESPONSE: begin
          if (response_valid) begin
            apb_ready <= 1'b1;
            if (core_access) begin
              apb_slverr <= response_error;
              if (!apb_write && !response_error) begin
                apb_rdata <= response_rdata;
              end
            end
            bus_state <= BUS_DONE;
          end
        end
        default: begin
          if (apb_enable || !apb_sel) begin
            apb_ready  <= 1'b0;
            apb_slverr <= 1'b0;
            bus_state  <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // LOCAL REGISTERS

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      ctx_conn <= '0;
    end else if (bus_state == BUS_IDLE && apb_sel && apb_write && select_ctx_conn) begin
      ctx_conn <= apb_wdata[9:0];
    end
  end

  // A default write is taken only while the handshake is free, so that a resend in flight never carries an older value after it.
  assign default_commit = default_write
                        & request_free
                        & (((bus_state == BUS_IDLE) & apb_sel & ~refused & ~core_available)
                        | (bus_state == BUS_FORWARD));

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      default_quantum   <= RESET_QUANTUM;
      default_r2t_limit <= RESET_R2T_LIMIT;
    end else if (default_commit) begin
      if (select_default_quantum) begin
        default_quantum <= apb_wdata[17:0];
      end
      if (select_default_r2t_limit) begin
        default_r2t_limit <= apb_wdata[3:0];
      end
    end
  end

  // DEFAULTS IN THE CORE

  // After a core reset both defaults are sent again before the core is offered accesses. A forward that fails is sent again the same way.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      core_ready_previous <= 1'b0;
      dirty_quantum       <= 1'b0;
      dirty_r2t_limit     <= 1'b0;
    end else begin
      core_ready_previous <= core_ready_pclk;

      if (core_ready_fell
          || (default_commit && select_default_quantum && !core_available)
          || (bus_state == BUS_RESPONSE && default_write && select_default_quantum && response_valid && response_error)) begin
        dirty_quantum <= 1'b1;
      end else if (resend_active && !resend_r2t_limit && response_valid && !response_error) begin
        dirty_quantum <= 1'b0;
      end

      if (core_ready_fell
          || (default_commit && select_default_r2t_limit && !core_available)
          || (bus_state == BUS_RESPONSE && default_write && select_default_r2t_limit && response_valid && response_error)) begin
        dirty_r2t_limit <= 1'b1;
      end else if (resend_active && resend_r2t_limit && response_valid && !response_error) begin
        dirty_r2t_limit <= 1'b0;
      end
    end
  end

  assign resend_start = core_ready_pclk
                      & (dirty_quantum | dirty_r2t_limit)
                      & ~resend_active
                      & request_free
                      & (bus_state != BUS_FORWARD);

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      resend_active    <= 1'b0;
      resend_r2t_limit <= 1'b0;
    end else if (resend_start) begin
      resend_active    <= 1'b1;
      resend_r2t_limit <= ~dirty_quantum;
    end else if (response_valid) begin
      resend_active <= 1'b0;
    end
  end

  // HANDSHAKE REQUEST

  assign request_start = bus_start | resend_start;
  assign request_abort = ~core_ready_pclk;
  assign request_conn  = ctx_conn;

  always_comb begin
    if (resend_start) begin
      request_write = 1'b1;
      if (dirty_quantum) begin
        request_address = ADDRESS_DEFAULT_QUANTUM[7:2];
        request_wdata   = {14'b0, default_quantum};
      end else begin
        request_address = ADDRESS_DEFAULT_R2T_LIMIT[7:2];
        request_wdata   = {28'b0, default_r2t_limit};
      end
    end else begin
      request_write   = apb_write;
      request_address = apb_addr[7:2];
      request_wdata   = apb_wdata;
    end
  end

endmodule
