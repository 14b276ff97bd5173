// Four-phase request and acknowledge crossing that carries configuration accesses from pclk to clk.
module txs_handshake (
  // APB side
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        request_start,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [9:0]  request_conn,
  input  logic [31:0] request_wdata,
  input  logic        request_abort,
  output logic        request_free,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // core side
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        apb_reset_clk_n,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [5:0]  cfg_address,
  output logic [9:0]  cfg_conn,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error,
  output logic        cfg_pending
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DRAIN
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        acknowledge_pclk;
  logic        held_write;              // held while request is high
  logic [5:0]  held_address;
  logic [9:0]  held_conn;
  logic [31:0] held_wdata;

  logic        request_clk;
  logic        acknowledge;
  logic        outstanding;             // cfg_valid sent, cfg_done not yet back
  logic        owned;                   // the outstanding access still has a live requester
  logic        stale;                   // after a reset, wait for the request to drop
  logic        response_error_held;
  logic [31:0] response_rdata_held;
  logic        accept;

  // APB SIDE

  // A new request waits until the acknowledge of the last one has dropped.
  assign request_free = (apb_state == APB_IDLE) & ~acknowledge_pclk;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_state      <= APB_IDLE;
      request        <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (request_start && request_free) begin
            request   <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (acknowledge_pclk) begin
            request        <= 1'b0;
            response_valid <= 1'b1;
            response_error <= response_error_held;
            apb_state      <= APB_DRAIN;
          end else if (request_abort) begin
            request        <= 1'b0;
            response_valid <= 1'b1;
            response_error <= 1'b1;
            apb_state      <= APB_DRAIN;
          end
        end
        default: begin
          if (!acknowledge_pclk) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields and read data are held steady for the other side, so they need no reset.
  always_ff @(posedge pclk) begin
    if (request_start && request_free) begin
      held_write   <= request_write;
      held_address <= request_address;
      held_conn    <= request_conn;
      held_wdata   <= request_wdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_state == APB_WAIT && acknowledge_pclk) begin
      response_rdata <= response_rdata_held;
    end
  end

  // The acknowledge synchronizer starts high so that nothing starts before the real level is seen.
  txs_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .reset_n  (apb_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_pclk)
  );

  // CORE SIDE

  // presetn reaches clk with an asynchronous assertion, so it is taken through two flops before any
  // register here uses it. Otherwise the access registers could see it in different cycles.
  logic apb_live;

  txs_sync u_apb_reset_level_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (apb_reset_clk_n),
    .data_out (apb_live)
  );

  // After a reset of either side a request level may belong to an access that is already gone, so it is only taken once it has been seen low.
  assign accept = request_clk & ~acknowledge & ~outstanding & ~stale & apb_live;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      outstanding <= 1'b0;
    end else if (accept) begin
      outstanding <= 1'b1;
    end else if (cfg_done) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n || !apb_live) begin
      stale       <= 1'b1;
      owned       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_clk) begin
        stale <= 1'b0;
      end

      if (accept) begin
        owned <= 1'b1;
      end else if (cfg_done) begin
        owned <= 1'b0;
      end

      if (outstanding && cfg_done && owned) begin
        acknowledge <= 1'b1;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (outstanding && cfg_done && owned) begin
      response_error_held <= cfg_error;
      response_rdata_held <= cfg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cfg_valid   <= 1'b0;
      cfg_write   <= 1'b0;
      cfg_address <= '0;
      cfg_conn    <= '0;
      cfg_wdata   <= '0;
    end else begin
      cfg_valid <= accept;
      if (accept) begin
        cfg_write   <= held_write;
        cfg_address <= held_address;
        cfg_conn    <= held_conn;
        cfg_wdata   <= held_wdata;
      end
    end
  end

  assign cfg_pending = (request_clk & ~acknowledge & ~stale) | outstanding;

  // The request synchronizer starts high so that a reset never shows a false drop.
  txs_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (request),
    .data_out (request_clk)
  );

endmodule
