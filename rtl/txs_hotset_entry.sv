// One hot-set entry: the cached context of one connection and its pick eligibility.
module txs_hotset_entry #(
  parameter int INDEX = 0
) (
  input  logic        clk_hot,
  input  logic        core_rst_n,

  // pick
  input  logic        grant,                   // from the arbiter, this cycle
  input  logic        advance,                 // registered round advance
  output logic        ready,                   // registered eligibility
  output logic        in_round,
  output logic        holds_round,
  output logic        owes_quantum,            // adds its quantum at the next advance

  // connection match
  input  logic [9:0]  window_conn,
  input  logic [9:0]  release_conn,
  input  logic [9:0]  lookup_conn,
  output logic        window_hit,
  output logic        release_hit,
  output logic        lookup_hit,

  // W1 and W2
  input  logic        window_next,             // W1 match moves to its apply stage
  input  logic        window_apply,
  input  logic [23:0] window_grant,
  input  logic        release_apply,

  // claim, then W3 list append
  input  logic        claim,
  input  logic        append_list,             // 0 response list, 1 R2T list
  input  logic [9:0]  append_index,
  input  logic        append_kind,             // 0 CapsuleResp, 1 C2HData
  input  logic [20:0] append_cost,
  input  logic [15:0] append_sq_head,
  input  logic        head_write,
  input  logic        sq_write,

  // W3 refill insertion
  input  logic        refill,
  input  logic [23:0] refill_credit,
  input  logic        refill_credit_positive,
  input  logic [21:0] refill_deficit,
  input  logic        refill_deficit_positive,
  input  logic [17:0] refill_quantum,
  input  logic [15:0] refill_sq_head,
  input  logic [3:0]  refill_r2t_count,
  input  logic [3:0]  refill_r2t_limit,
  input  logic        refill_response_load,    // take the bank's response head
  input  logic [9:0]  refill_response_head,
  input  logic        refill_response_kind,
  input  logic [20:0] refill_response_cost,
  input  logic        refill_r2t_load,
  input  logic [9:0]  refill_r2t_head,

  // W3 configuration write
  input  logic        quantum_write,
  input  logic        limit_write,
  input  logic [17:0] config_value,

  // W0 head write after a pop
  input  logic        pop_valid,
  input  logic [7:0]  pop_entry,
  input  logic        pop_list,
  input  logic        pop_empty,
  input  logic [9:0]  pop_head,
  input  logic        pop_kind,
  input  logic [20:0] pop_cost,

  // eviction
  input  logic        evict_mark,
  input  logic        evict_close,
  input  logic        release_entry,           // fields taken, entry freed

  // state
  output logic        entry_free,
  output logic        entry_filling,
  output logic        fetching,                // a pop of either list is in flight
  output logic        victim_empty,
  output logic        victim_blocked,
  output logic        victim_out_of_round,

  // fields for the read port
  output logic [9:0]  conn,
  output logic        picked_list,             // list of the last pick
  output logic        response_valid,
  output logic [9:0]  response_head,
  output logic        response_kind,
  output logic [20:0] response_cost,
  output logic        r2t_valid,
  output logic [9:0]  r2t_head,
  output logic [15:0] sq_head,
  output logic [23:0] credit,
  output logic [21:0] deficit,
  output logic [3:0]  r2t_count
);

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] FILLING  = 3'd1;
  localparam logic [2:0] VALID    = 3'd2;
  localparam logic [2:0] EVICTING = 3'd3;
  localparam logic [2:0] CLOSED   = 3'd4;         // still owned, no longer matched

  localparam logic [20:0] R2T_COST = 21'd24;

  logic [2:0]  state;
  logic [9:0]  conn_q;
  logic [23:0] credit_q;
  logic [21:0] deficit_q;
  logic [17:0] quantum_q;
  logic [3:0]  count_q;
  logic [3:0]  limit_q;
  logic        response_valid_q;
  logic [9:0]  response_head_q;
  logic        response_kind_q;
  logic [20:0] response_cost_q;
  logic        r2t_valid_q;
  logic [9:0]  r2t_head_q;
  logic [15:0] sq_head_q;
  logic        sq_keep_q;                         // SQ head set by an append while filling
  logic        response_fetch_q;
  logic        r2t_fetch_q;
  logic        response_rewritten_q;              // head written by W3 while fetching
  logic        r2t_rewritten_q;
  logic        picked_list_q;
  logic        owed_q;                            // quantum of an advance not yet added
  logic        ready_q;
  logic        in_round_q;
  logic        holds_q;

  logic        valid;
  logic        filling;
  logic        matchable;
  logic        credit_positive;
  logic        deficit_positive;
  logic        r2t_room;
  logic        response_go;
  logic        r2t_go;
  logic        choice;
  logic [20:0] cost;
  logic        credit_charged_positive;
  logic        window_take;
  logic        release_take;
  logic [25:0] credit_operand;
  logic [22:0] deficit_difference;
  logic [21:0] deficit_charged;
  logic        deficit_charged_positive;
  logic [25:0] credit_sum;
  logic [23:0] credit_next;
  logic [21:0] deficit_added;
  logic        owes;
  logic        add_quantum;
  logic        added_positive;
  logic [4:0]  count_raised;
  logic [3:0]  count_next;
  logic        pop_hit;
  logic        response_pop;
  logic        r2t_pop;
  logic        response_append;
  logic        r2t_append;
  logic        response_valid_next;
  logic        response_fetch_next;
  logic        r2t_valid_next;
  logic        r2t_fetch_next;
  logic        list_credit_positive;
  logic        list_deficit_positive;
  logic        list_r2t_room;
  logic        stay_ready;
  logic        stay_in_round;
  logic        stay_holds;
  logic        picked_ready;
  logic        picked_in_round;
  logic        picked_holds;
  logic        eligible_next;

  assign valid     = (state == VALID);
  assign filling   = (state == FILLING);
  assign matchable = (state == FILLING) | (state == VALID) | (state == EVICTING);

  // CONNECTION MATCH

  assign window_hit  = matchable & (conn_q == window_conn);
  assign release_hit = matchable & (conn_q == release_conn);
  assign lookup_hit  = matchable & (conn_q == lookup_conn);

  // PICK PRECOMPUTE

  assign credit_positive  = ~credit_q[23] & (credit_q != '0);
  assign deficit_positive = ~deficit_q[21] & (deficit_q != '0);
  assign r2t_room         = (count_q < limit_q);
  assign response_go      = response_valid_q & ~response_fetch_q;
  assign r2t_go           = r2t_valid_q & ~r2t_fetch_q & r2t_room;

  // Alternate when both lists may go.
  assign choice = (response_go & r2t_go) ? ~picked_list_q : ~response_go;
  assign cost   = choice ? R2T_COST : response_cost_q;


  // A charge leaves a positive value exactly when the value exceeds the cost, so eligibility after a pick
  // takes two comparisons and the subtractions stay off the pick loop.
  assign credit_charged_positive  = ~credit_q[23] & (credit_q[22:0] > {2'b0, cost});
  assign deficit_charged_positive = ~deficit_q[21] & (deficit_q[20:0] > cost);

  assign deficit_difference = {deficit_q[21], deficit_q} - {2'b0, cost};
  assign deficit_charged    = (deficit_difference[22] & ~deficit_difference[21]) ? 22'h200000 : deficit_difference[21:0];

  // CREDIT ADDER

  // One adder takes the charge of a pick or a window grant. They never meet, because an entry whose grant
  // applies in a cycle was held out of that cycle's pick.
  assign window_take    = window_apply & ~filling;
  assign credit_operand = window_take ? {2'b0, window_grant} : -{5'b0, cost};
  assign credit_sum     = {{2{credit_q[23]}}, credit_q} + credit_operand;

  always_comb begin
    if (~credit_sum[25] & (credit_sum[24:23] != 2'b00)) begin
      credit_next = 24'h7FFFFF;
    end else if (credit_sum[25] & (credit_sum[24:23] != 2'b11)) begin
      credit_next = 24'h800000;
    end else begin
      credit_next = credit_sum[23:0];
    end
  end


  // DEFICIT QUANTUM

  assign owes          = valid & (response_valid_q | (r2t_valid_q & r2t_room)) & ~deficit_positive;
  assign add_quantum   = (owed_q | (advance & owes)) & ~grant;
  assign deficit_added = deficit_q + {4'b0, quantum_q};
  assign added_positive = ~deficit_added[21] & (deficit_added != '0);

  // R2T COUNT

  assign release_take = release_apply & ~filling;

  assign count_raised = {1'b0, count_q} + {4'b0, grant & choice};

  always_comb begin
    if (release_take & (count_raised != '0)) begin
      count_next = count_raised[3:0] - 1'b1;
    end else begin
      count_next = count_raised[3:0];
    end
  end


  // LIST UPDATES

  // A W3 head write wins over the W0 write of the same list, in the same cycle or later in the fetch.
  assign pop_hit         = pop_valid & (pop_entry == 8'(INDEX));
  assign response_append = head_write & ~append_list;
  assign r2t_append      = head_write & append_list;
  assign response_pop    = pop_hit & ~pop_list & ~response_rewritten_q & ~response_append;
  assign r2t_pop         = pop_hit & pop_list & ~r2t_rewritten_q & ~r2t_append;

  always_comb begin
    response_valid_next = response_valid_q;
    r2t_valid_next      = r2t_valid_q;
    if (response_pop) begin
      response_valid_next = ~pop_empty;
    end
    if (r2t_pop) begin
      r2t_valid_next = ~pop_empty;
    end
    if (response_append) begin
      response_valid_next = 1'b1;
    end
    if (r2t_append) begin
      r2t_valid_next = 1'b1;
    end
    if (refill & refill_response_load) begin
      response_valid_next = 1'b1;
    end
    if (refill & refill_r2t_load) begin
      r2t_valid_next = 1'b1;
    end
  end

  assign response_fetch_next = response_fetch_q & ~(pop_hit & ~pop_list);
  assign r2t_fetch_next      = r2t_fetch_q & ~(pop_hit & pop_list);

  // ELIGIBILITY

  // Credit and deficit come from the registers, or from the bank at refill; grants, releases and quanta
  // show one cycle later, which only delays a pick. The pick's own charge is exact.
  assign list_credit_positive  = refill ? refill_credit_positive : credit_positive;
  assign list_deficit_positive = refill ? refill_deficit_positive : (add_quantum ? added_positive : deficit_positive);
  assign list_r2t_room         = refill ? (refill_r2t_count < refill_r2t_limit) : r2t_room;

  assign stay_ready    = list_credit_positive & ((response_valid_next & ~response_fetch_next) | (r2t_valid_next & ~r2t_fetch_next & list_r2t_room));
  assign stay_in_round = stay_ready & list_deficit_positive;
  assign stay_holds    = (response_valid_next | (r2t_valid_next & list_r2t_room)) & list_credit_positive & list_deficit_positive;

  assign picked_ready    = credit_charged_positive
                         & ((response_valid_next & ~response_fetch_next & choice)
                          | (r2t_valid_next & ~r2t_fetch_next & ~choice & (count_q < limit_q)));
  assign picked_in_round = picked_ready & deficit_charged_positive;
  assign picked_holds    = (response_valid_next | (r2t_valid_next & (count_raised[3:0] < limit_q))) & credit_charged_positive
                         & (deficit_charged_positive | owed_q | (advance & owes));

  // An entry whose W1 grant applies next cycle sits out that pick, so a grant never meets a charge.
  assign eligible_next = (valid | refill) & ~evict_mark & ~limit_write & ~window_next;

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      ready_q    <= 1'b0;
      in_round_q <= 1'b0;
      holds_q    <= 1'b0;
    end else if (grant) begin
      ready_q    <= eligible_next & picked_ready;
      in_round_q <= eligible_next & picked_in_round;
      holds_q    <= eligible_next & picked_holds;
    end else begin
      ready_q    <= eligible_next & stay_ready;
      in_round_q <= eligible_next & stay_in_round;
      holds_q    <= eligible_next & stay_holds;
    end
  end

  assign ready       = ready_q;
  assign in_round    = in_round_q;
  assign holds_round = holds_q;
  assign owes_quantum = owes;

  // STATE

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      state <= FREE;
    end else if (claim) begin
      state <= FILLING;
    end else if (refill) begin
      state <= VALID;
    end else if (evict_mark) begin
      state <= EVICTING;
    end else if (evict_close) begin
      state <= CLOSED;
    end else if (release_entry) begin
      state <= FREE;
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      conn_q <= '0;
    end else if (claim) begin
      conn_q <= lookup_conn;
    end
  end

  // CREDIT AND DEFICIT

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      credit_q <= '0;
    end else if (claim) begin
      credit_q <= '0;
    end else if (refill) begin
      credit_q <= refill_credit;
    end else if (grant | window_take) begin
      credit_q <= credit_next;
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      deficit_q <= '0;
    end else if (claim) begin
      deficit_q <= '0;
    end else if (refill) begin
      deficit_q <= refill_deficit;
    end else if (grant) begin
      deficit_q <= deficit_charged;
    end else if (add_quantum) begin
      deficit_q <= deficit_added;
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      owed_q <= 1'b0;
    end else if (claim) begin
      owed_q <= 1'b0;
    end else if (grant) begin
      owed_q <= owed_q | (advance & owes);
    end else begin
      owed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      quantum_q <= '0;
      limit_q   <= '0;
    end else if (refill) begin
      quantum_q <= refill_quantum;
      limit_q   <= refill_r2t_limit;
    end else begin
      if (quantum_write) begin
        quantum_q <= config_value;
      end
      if (limit_write) begin
        limit_q <= config_value[3:0];
      end
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      count_q <= '0;
    end else if (claim) begin
      count_q <= '0;
    end else if (refill) begin
      count_q <= refill_r2t_count;
    end else begin
      count_q <= count_next;
    end
  end

  // LISTS

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      response_valid_q <= 1'b0;
      r2t_valid_q      <= 1'b0;
    end else if (claim) begin
      response_valid_q <= 1'b0;
      r2t_valid_q      <= 1'b0;
    end else begin
      response_valid_q <= response_valid_next;
      r2t_valid_q      <= r2t_valid_next;
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      response_head_q <= '0;
      response_kind_q <= 1'b0;
      response_cost_q <= '0;
    end else if (response_append) begin
      response_head_q <= append_index;
      response_kind_q <= append_kind;
      response_cost_q <= append_cost;
    end else if (refill & refill_response_load) begin
      response_head_q <= refill_response_head;
      response_kind_q <= refill_response_kind;
      response_cost_q <= refill_response_cost;
    end else if (response_pop & ~pop_empty) begin
      response_head_q <= pop_head;
      response_kind_q <= pop_kind;
      response_cost_q <= pop_cost;
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      r2t_head_q <= '0;
    end else if (r2t_append) begin
      r2t_head_q <= append_index;
    end else if (refill & refill_r2t_load) begin
      r2t_head_q <= refill_r2t_head;
    end else if (r2t_pop & ~pop_empty) begin
      r2t_head_q <= pop_head;
    end
  end

  // FETCH FLAGS

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      response_fetch_q     <= 1'b0;
      r2t_fetch_q          <= 1'b0;
      response_rewritten_q <= 1'b0;
      r2t_rewritten_q      <= 1'b0;
      picked_list_q        <= 1'b0;
    end else begin
      response_fetch_q     <= response_fetch_next | (grant & ~choice);
      r2t_fetch_q          <= r2t_fetch_next | (grant & choice);
      response_rewritten_q <= response_fetch_next & (response_rewritten_q | response_append);
      r2t_rewritten_q      <= r2t_fetch_next & (r2t_rewritten_q | r2t_append);
      if (grant) begin
        picked_list_q <= choice;
      end
    end
  end

  // SQ HEAD

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      sq_head_q <= '0;
      sq_keep_q <= 1'b0;
    end else if (claim) begin
      sq_keep_q <= 1'b0;
    end else if (sq_write) begin
      sq_head_q <= append_sq_head;
      sq_keep_q <= filling;
    end else if (refill & ~sq_keep_q) begin
      sq_head_q <= refill_sq_head;
    end
  end

  // STATUS AND FIELDS

  assign entry_free          = (state == FREE);
  assign entry_filling       = filling;
  assign fetching            = response_fetch_q | r2t_fetch_q;
  assign victim_empty        = valid & ~fetching & ~response_valid_q & ~r2t_valid_q;
  assign victim_blocked      = valid & ~fetching & (response_valid_q | r2t_valid_q) & (~credit_positive | (~response_valid_q & ~r2t_room));
  assign victim_out_of_round = valid & ~fetching & ~deficit_positive;

  assign conn           = conn_q;
  assign picked_list    = picked_list_q;
  assign response_valid = response_valid_q;
  assign response_head  = response_head_q;
  assign response_kind  = response_kind_q;
  assign response_cost  = response_cost_q;
  assign r2t_valid      = r2t_valid_q;
  assign r2t_head       = r2t_head_q;
  assign sq_head        = sq_head_q;
  assign credit         = credit_q;
  assign deficit        = deficit_q;
  assign r2t_count      = count_q;

endmodule
