// Two-register buffer that gives a registered ready at full rate.
module txs_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             accept,              // ready may rise
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The two registers form a ring: a word stays where it was written and the output selects the older
  // one, so neither in_valid nor out_ready reaches a data enable.
  logic [1:0]       slot_valid;
  logic [WIDTH-1:0] slot_data [2];
  logic             oldest;
  logic             next_free;
  logic             ready_q;
  logic             transfer;
  logic             take;
  logic [1:0]       valid_next;

  assign transfer = in_valid & ready_q;
  assign take     = slot_valid[oldest] & out_ready;

  always_comb begin
    valid_next = slot_valid;
    if (take) begin
      valid_next[oldest] = 1'b0;
    end
    if (transfer) begin
      valid_next[next_free] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
      oldest     <= 1'b0;
      next_free  <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      if (take) begin
        oldest <= ~oldest;
      end
      if (transfer) begin
        next_free <= ~next_free;
      end
      ready_q <= accept & ~&valid_next;
    end
  end

  // A free slot loads the input every cycle; only a transfer makes it valid.
  for (genvar i = 0; i < 2; i++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_data[i] <= '0;
      end else if (~slot_valid[i]) begin
        slot_data[i] <= in_data;
      end
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = slot_valid[oldest];
  assign out_data  = slot_data[oldest];

endmodule
