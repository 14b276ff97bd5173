// Round-robin pick over the in-round entries, falling back to the ready entries.
module txs_pick #(
  parameter int HOT_ENTRIES = 128
) (
  input  logic                   clk_hot,
  input  logic                   core_rst_n,
  input  logic [HOT_ENTRIES-1:0] in_round,            // registered in the entries
  input  logic [HOT_ENTRIES-1:0] ready,               // registered in the entries
  input  logic                   allow,               // registered pick_allow and no read port steal
  output logic [HOT_ENTRIES-1:0] grant,               // this cycle, one-hot or zero
  output logic                   granted_valid,       // grant of the last cycle
  output logic [HOT_ENTRIES-1:0] granted              // one-hot grant of the last cycle
);

  localparam int N = HOT_ENTRIES;

  logic [N-1:0] round_mask;                           // entries above the last in-round grant
  logic [N-1:0] fallback_mask;                        // entries above the last fallback grant
  logic [N-1:0] request [4];
  logic [N-1:0] below [4];                            // OR of the requests below each position
  logic [3:0]   any;
  logic [N-1:0] first [4];
  logic [N-1:0] selected;
  logic         selected_any;

  // Inclusive OR prefix in log depth, upper half of each block taking the last bit of the lower half.
  function automatic logic [N-1:0] prefix_or(input logic [N-1:0] value);
    logic [N-1:0] result;
    result = value;
    for (int level = 0; (1 << level) < N; level++) begin
      for (int i = 0; i < N; i++) begin
        if (((i >> level) & 1) == 1) begin
          result[i] = result[i] | result[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
    return result;
  endfunction

  // FOUR PRIORITY TIERS

  assign request[0] = in_round & round_mask;
  assign request[1] = in_round;
  assign request[2] = ready & fallback_mask;
  assign request[3] = ready;

  for (genvar tier = 0; tier < 4; tier++) begin : gen_tier
    logic [N-1:0] inclusive;
    assign inclusive     = prefix_or(request[tier]);
    assign below[tier]   = {inclusive[N-2:0], 1'b0};
    assign any[tier]     = inclusive[N-1];
    assign first[tier]   = request[tier] & ~below[tier];
  end

  // GRANT

  always_comb begin
    if (any[0]) begin
      selected = first[0];
    end else if (any[1]) begin
      selected = first[1];
    end else if (any[2]) begin
      selected = first[2];
    end else begin
      selected = first[3];
    end
  end

  assign selected_any = any[3];
  assign grant        = allow ? selected : '0;

  // POINTERS

  // Each kind of pick keeps its own mask, so in-round grants never move the fallback search. The
  // winning tier's below vector is exactly the set of entries above its grant, so the mask is loaded in
  // the grant cycle with no logic after the grant.
  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      round_mask    <= '0;
      fallback_mask <= '0;
      granted_valid <= 1'b0;
      granted       <= '0;
    end else begin
      granted_valid <= allow & selected_any;
      granted       <= grant;
      if (allow & any[1]) begin
        round_mask <= any[0] ? below[0] : below[1];
      end
      if (allow & ~any[1] & any[3]) begin
        fallback_mask <= any[2] ? below[2] : below[3];
      end
    end
  end

endmodule
