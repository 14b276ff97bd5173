// Adder with carry lookahead over groups of four bits and a prefix over the groups.
module txs_add #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Synthesis builds a plain '+' as a ripple adder wherever its own estimate shows slack, which leaves
  // these paths long at sign-off, so the lookahead is written out.
  localparam int GROUPS = (WIDTH + 3) / 4;

  logic [WIDTH-1:0]  propagate;
  logic [WIDTH-1:0]  generate_bit;
  logic [GROUPS-1:0] group_generate;
  logic [GROUPS-1:0] group_propagate;
  logic [GROUPS-1:0] group_carry;
  logic [WIDTH-1:0]  carry;

  assign propagate    = a ^ b;
  assign generate_bit = a & b;

  // GROUP TERMS
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_generate[group]  = 1'b0;
      group_propagate[group] = 1'b1;
      for (int i = 4 * group; i < 4 * group + 4; i++) begin
        if (i < WIDTH) begin
          group_generate[group]  = generate_bit[i] | (propagate[i] & group_generate[group]);
          group_propagate[group] = group_propagate[group] & propagate[i];
        end
      end
    end
  end

  // CARRIES

  // Each group's carry comes from the generate and propagate of all groups below it, combined in log depth.
  logic [GROUPS-1:0] span_generate;
  logic [GROUPS-1:0] span_propagate;

  always_comb begin
    span_generate  = group_generate;
    span_propagate = group_propagate;
    for (int level = 0; (1 << level) < GROUPS; level++) begin
      for (int group = GROUPS - 1; group >= 0; group--) begin
        if (group >= (1 << level)) begin
          span_generate[group]  = span_generate[group] | (span_propagate[group] & span_generate[group - (1 << level)]);
          span_propagate[group] = span_propagate[group] & span_propagate[group - (1 << level)];
        end
      end
    end
  end

  assign group_carry[0] = carry_in;

  for (genvar group = 1; group < GROUPS; group++) begin : gen_group_carry
    assign group_carry[group] = span_generate[group - 1] | (span_propagate[group - 1] & carry_in);
  end

  for (genvar i = 0; i < WIDTH; i++) begin : gen_carry
    if (i % 4 == 0) begin : gen_group_start
      assign carry[i] = group_carry[i / 4];
    end else begin : gen_within_group
      assign carry[i] = generate_bit[i - 1] | (propagate[i - 1] & carry[i - 1]);
    end
  end

  assign sum = propagate ^ carry;

endmodule
