// Wake and sleep control of the four gated clock regions.
module txs_idle #(
  parameter int HOLD_CYCLES = 32
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_valid_any,
  input  logic cfg_pending,
  input  logic core_busy,
  output logic region_enable,
  output logic awake
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic                   wake;
  logic [COUNT_WIDTH-1:0] hold_count;

  assign wake = port_valid_any | cfg_pending | core_busy;

  // HOLD COUNTER

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= COUNT_WIDTH'(HOLD_CYCLES);
    end else if (wake) begin
      hold_count <= COUNT_WIDTH'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // GATE ENABLE

  // The enable is not registered, because the regions must take the edge that ends the cycle after a port transfer, and every wake source is a register.
  // Reset also opens the gates, so that the regions take their synchronous reset.
  assign region_enable = ~reset_n | wake | (hold_count != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awake <= 1'b1;
    end else begin
      awake <= region_enable;
    end
  end

endmodule
