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
  input  logic        window_next,             // a W1 grant applies next cycle
  input  logic        window_apply,
  input  logic [23:0] window_grant,
  input  logic        release_apply,

  // claim and W3 append
  input  logic        claim,
  input  logic        append,
  input  logic        append_list,             // 0 response list, 1 R2T list
  input  logic [9:0]  append_index,
  input  logic        append_kind,             // 0 CapsuleResp, 1 C2HData
  input  logic [20:0] append_cost,
  input  logic        append_sq_valid,
  input  logic [15:0] append_sq_head,

  // W3 refill, which takes an append of the same cycle behind the bank's list
  input  logic        refill,
  input  logic [23:0] refill_credit,
  input  logic        refill_credit_positive,
  input  logic [21:0] refill_deficit,
  input  logic        refill_deficit_positive,
  input  logic [17:0] refill_quantum,
  input  logic [15:0] refill_sq_head,
  input  logic [3:0]  refill_r2t_count,
  input  logic [3:0]  refill_r2t_limit,
  input  logic        refill_r2t_room,
  input  logic        refill_response_valid,
  input  logic [9:0]  refill_response_head,
  input  logic [9:0]  refill_response_tail,
  input  logic        refill_response_single,
  input  logic        refill_response_kind,
  input  logic [20:0] refill_response_cost,
  input  logic        refill_r2t_valid,
  input  logic [9:0]  refill_r2t_head,
  input  logic [9:0]  refill_r2t_tail,
  input  logic        refill_r2t_single,

  // W3 configuration write
  input  logic        quantum_write,
  input  logic        limit_write,
  input  logic [17:0] config_value,

  // W0 head write after a pop
  input  logic        pop_valid,
  input  logic [7:0]  pop_entry,
  input  logic        pop_list,
  input  logic [9:0]  pop_head,
  input  logic        pop_kind,
  input  logic [20:0] pop_cost,

  // eviction
  input  logic        evict_close,
  input  logic        release_entry,           // fields taken, entry freed

  // state
  output logic        entry_free,
  output logic        entry_filling,
  output logic        fetching,                // a pop of either list is in flight
  output logic        victim_empty,
  output logic        victim_blocked,
  output logic        victim_out_of_round,

  // fields for the read port and the append stage
  output logic [9:0]  conn,
  output logic        picked_list,             // list of the last pick
  output logic        response_valid,
  output logic        response_work,           // an append to the response list writes a link word
  output logic [9:0]  response_head,
  output logic [9:0]  response_tail,
  output logic        response_kind,
  output logic [20:0] response_cost,
  output logic        r2t_valid,
  output logic        r2t_work,
  output logic [9:0]  r2t_head,
  output logic [9:0]  r2t_tail,
  output logic [15:0] sq_head,
  output logic [23:0] credit,
  output logic [21:0] deficit,
  output logic [3:0]  r2t_count
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] VALID   = 2'd2;
  localparam logic [1:0] CLOSED  = 2'd3;          // being evicted, no longer matched

  localparam logic [20:0] R2T_COST = 21'd24;

  logic [1:0]  state;
  logic [9:0]  conn_q;
  logic [23:0] credit_q;
  logic [21:0] deficit_q;
  logic [17:0] quantum_q;
  logic [3:0]  count_q;
  logic [3:0]  limit_q;
  logic        room_q;                            // R2T count below the limit
  logic        response_kind_q;
  logic [20:0] response_cost_q;
  logic [15:0] sq_head_q;
  logic        picked_list_q;
  logic        choice_q;                          // list of the next pick of this entry, 1 the R2T list
  logic        owed_q;                            // quantum of an advance not yet added
  logic        ready_q;
  logic        in_round_q;
  logic        holds_q;
  logic        fresh_q;                           // refilled and not yet picked

  logic        valid;
  logic        filling;
  logic        matchable;
  logic        credit_positive;
  logic        deficit_positive;
  logic        r2t_room;
  logic        choice;                            // 1 picks the R2T list
  logic [20:0] cost;

  // CONNECTION MATCH

  assign valid     = (state == VALID);
  assign filling   = (state == FILLING);
  assign matchable = (state == FILLING) | (state == VALID);

  assign window_hit  = matchable & (conn_q == window_conn);
  assign release_hit = matchable & (conn_q == release_conn);
  assign lookup_hit  = matchable & (conn_q == lookup_conn);

  // LISTS

  logic        response_pick;
  logic        r2t_pick;
  logic        response_append;
  logic        r2t_append;
  logic        pop_hit;
  logic        response_valid_next;
  logic        response_fetch_held;
  logic        response_fetch;
  logic        response_work_next;
  logic        response_work_picked;
  logic        r2t_valid_next;
  logic        r2t_fetch_held;
  logic        r2t_fetch;
  logic        r2t_work_next;
  logic        r2t_work_picked;
  logic        response_from_append;
  logic        response_from_refill;
  logic        response_from_pop;

  assign response_pick   = grant & ~choice;
  assign r2t_pick        = grant & choice;
  assign response_append = append & ~append_list;
  assign r2t_append      = append & append_list;
  assign pop_hit         = pop_valid & (pop_entry == 8'(INDEX));

  txs_hotset_list u_response (
    .clk_hot          (clk_hot),
    .core_rst_n       (core_rst_n),
    .pick             (response_pick),
    .append           (response_append),
    .append_index     (append_index),
    .refill           (refill),
    .refill_valid     (refill_response_valid),
    .refill_head      (refill_response_head),
    .refill_tail      (refill_response_tail),
    .refill_single    (refill_response_single),
    .pop              (pop_hit & ~pop_list),
    .pop_head         (pop_head),
    .valid            (response_valid),
    .valid_next       (response_valid_next),
    .fetching         (response_fetch),
    .fetch_held       (response_fetch_held),
    .work             (response_work),
    .work_next        (response_work_next),
    .work_picked      (response_work_picked),
    .head             (response_head),
    .tail             (response_tail),
    .head_from_append (response_from_append),
    .head_from_refill (response_from_refill),
    .head_from_pop    (response_from_pop)
  );

  txs_hotset_list u_r2t (
    .clk_hot          (clk_hot),
    .core_rst_n       (core_rst_n),
    .pick             (r2t_pick),
    .append           (r2t_append),
    .append_index     (append_index),
    .refill           (refill),
    .refill_valid     (refill_r2t_valid),
    .refill_head      (refill_r2t_head),
    .refill_tail      (refill_r2t_tail),
    .refill_single    (refill_r2t_single),
    .pop              (pop_hit & pop_list),
    .pop_head         (pop_head),
    .valid            (r2t_valid),
    .valid_next       (r2t_valid_next),
    .fetching         (r2t_fetch),
    .fetch_held       (r2t_fetch_held),
    .work             (r2t_work),
    .work_next        (r2t_work_next),
    .work_picked      (r2t_work_picked),
    .head             (r2t_head),
    .tail             (r2t_tail),
    // An R2T head has no kind or cost of its own to load.
    /* verilator lint_off PINCONNECTEMPTY */
    .head_from_append (),
    .head_from_refill (),
    .head_from_pop    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      response_kind_q <= 1'b0;
      response_cost_q <= '0;
    end else if (response_from_append) begin
      response_kind_q <= append_kind;
      response_cost_q <= append_cost;
    end else if (response_from_refill) begin
      response_kind_q <= refill_response_kind;
      response_cost_q <= refill_response_cost;
    end else if (response_from_pop) begin
      response_kind_q <= pop_kind;
      response_cost_q <= pop_cost;
    end
  end

  // PICK PRECOMPUTE

  assign credit_positive  = ~credit_q[23] & (credit_q != '0);
  assign deficit_positive = ~deficit_q[21] & (deficit_q != '0);
  assign r2t_room         = room_q;

  // The list choice is a register computed from the next state, so the cost starts from flops.
  assign choice = choice_q;
  assign cost   = choice ? R2T_COST : response_cost_q;

  // CREDIT

  logic [25:0] credit_operand;
  logic [25:0] credit_sum;
  logic [23:0] credit_next;
  logic        credit_charged_positive;

  // One adder takes the charge of a pick or a window grant. They never meet, because an entry whose grant
  // applies in a cycle was held out of that cycle's pick.
  assign credit_operand = window_apply ? {2'b0, window_grant} : -{5'b0, cost};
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

  // A charge leaves a positive value exactly when the value exceeds the cost.
  assign credit_charged_positive = ~credit_q[23] & (credit_q[22:0] > {2'b0, cost});

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      credit_q <= '0;
    end else if (refill) begin
      credit_q <= refill_credit;
    end else if (grant | window_apply) begin
      credit_q <= credit_next;
    end
  end

  // DEFICIT

  logic [22:0] deficit_difference;
  logic [21:0] deficit_charged;
  logic        deficit_charged_positive;
  logic [21:0] deficit_added;
  logic        added_positive;
  logic        has_work;
  logic        owes;
  logic        add_quantum;

  assign deficit_difference       = {deficit_q[21], deficit_q} - {2'b0, cost};
  assign deficit_charged          = (deficit_difference[22] & ~deficit_difference[21]) ? 22'h200000 : deficit_difference[21:0];
  assign deficit_charged_positive = ~deficit_q[21] & (deficit_q[20:0] > cost);

  // Work excludes a head whose pop leaves the list empty.
  assign has_work       = response_work | (r2t_work & r2t_room);
  assign owes           = valid & has_work & ~deficit_positive;
  assign add_quantum    = (owed_q | (advance & owes)) & ~grant;
  assign deficit_added  = deficit_q + {4'b0, quantum_q};
  assign added_positive = ~deficit_added[21] & (deficit_added != '0);

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      deficit_q <= '0;
    end else if (refill) begin
      deficit_q <= refill_deficit;
    end else if (grant) begin
      deficit_q <= deficit_charged;
    end else if (add_quantum) begin
      deficit_q <= deficit_added;
    end
  end

  // The charge and the quantum share no adder, so an entry picked as the round advances adds its
  // quantum one cycle later.
  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      owed_q <= 1'b0;
    end else begin
      owed_q <= grant & (owed_q | (advance & owes));
    end
  end

  // R2T COUNT

  logic [3:0] count_raised;
  logic [3:0] count_lowered;
  logic [3:0] count_unpicked;
  logic [3:0] count_picked;
  logic       raised_room;
  logic [3:0] limit_next;

  // A pick is counted only below the limit, so the count never wraps.
  assign count_raised   = count_q + 4'd1;
  assign count_lowered  = (count_q != '0) ? count_q - 4'd1 : 4'd0;
  assign count_unpicked = release_apply ? count_lowered : count_q;
  assign count_picked   = release_apply ? count_q : count_raised;
  assign raised_room    = (count_raised < limit_q);
  assign limit_next     = limit_write ? config_value[3:0] : limit_q;

  // The room flag is kept as a register, so the choice of list and the cost start from flops.
  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      room_q <= 1'b0;
    end else if (refill) begin
      room_q <= refill_r2t_room;
    end else if (r2t_pick) begin
      room_q <= (count_picked < limit_next);
    end else begin
      room_q <= (count_unpicked < limit_next);
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      count_q <= '0;
    end else if (refill) begin
      count_q <= refill_r2t_count;
    end else if (r2t_pick) begin
      count_q <= count_picked;
    end else begin
      count_q <= count_unpicked;
    end
  end

  // QUANTUM, LIMIT AND SQ HEAD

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
      sq_head_q <= '0;
    end else if (append & append_sq_valid) begin
      sq_head_q <= append_sq_head;
    end else if (refill) begin
      sq_head_q <= refill_sq_head;
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      picked_list_q <= 1'b0;
    end else if (grant) begin
      picked_list_q <= choice;
    end
  end

  // ELIGIBILITY

  logic credit_stay;
  logic deficit_stay;
  logic room_stay;
  logic response_go_next;
  logic r2t_listed_next;
  logic response_work_chosen;
  logic r2t_work_chosen;
  logic ready_stay;
  logic in_round_stay;
  logic holds_stay;
  logic ready_picked;
  logic in_round_picked;
  logic holds_picked;
  logic eligible_next;

  // Grants, releases and quanta are seen one cycle late, which only delays a pick. The pick's own charge
  // is exact, and the arbiter's grant only selects between the two outcomes computed here.
  assign credit_stay  = refill ? refill_credit_positive : credit_positive;
  assign deficit_stay = refill ? refill_deficit_positive : (add_quantum ? added_positive : deficit_positive);
  assign room_stay    = refill ? refill_r2t_room : r2t_room;

  assign response_go_next = response_valid_next & ~response_fetch_held;
  assign r2t_listed_next  = r2t_valid_next & ~r2t_fetch_held;

  // LIST CHOICE

  logic room_unpicked;
  logic choice_stay;
  logic choice_picked;

  // Alternate when both lists may go. After a pick the picked list is fetching, so the other one is chosen.
  assign room_unpicked = refill ? refill_r2t_room : (count_unpicked < limit_next);
  assign choice_stay   = (response_go_next & r2t_listed_next & room_unpicked) ? ~picked_list_q : ~response_go_next;
  assign choice_picked = choice ? ~response_go_next : 1'b1;

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      choice_q <= 1'b0;
    end else if (grant) begin
      choice_q <= choice_picked;
    end else begin
      choice_q <= choice_stay;
    end
  end

  assign ready_stay    = credit_stay & (response_go_next | (r2t_listed_next & room_stay));
  assign in_round_stay = ready_stay & deficit_stay;
  assign holds_stay    = credit_stay & deficit_stay & (response_work_next | (r2t_work_next & room_stay));

  // The picked list is fetching next cycle, so only the other one can make the entry ready.
  assign response_work_chosen = choice ? response_work_next : response_work_picked;
  assign r2t_work_chosen      = choice ? (r2t_work_picked & raised_room) : (r2t_work_next & r2t_room);

  assign ready_picked    = credit_charged_positive & (choice ? response_go_next : (r2t_listed_next & r2t_room));
  assign in_round_picked = ready_picked & deficit_charged_positive;
  assign holds_picked    = credit_charged_positive & (response_work_chosen | r2t_work_chosen)
                         & (deficit_charged_positive | owed_q | (advance & owes));

  // An entry whose W1 grant applies next cycle sits out that pick, so a grant never meets a charge.
  assign eligible_next = (valid | refill) & ~evict_close & ~limit_write & ~window_next;

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      ready_q    <= 1'b0;
      in_round_q <= 1'b0;
      holds_q    <= 1'b0;
    end else if (grant) begin
      ready_q    <= eligible_next & ready_picked;
      in_round_q <= eligible_next & in_round_picked;
      holds_q    <= eligible_next & holds_picked;
    end else begin
      ready_q    <= eligible_next & ready_stay;
      in_round_q <= eligible_next & in_round_stay;
      holds_q    <= eligible_next & holds_stay;
    end
  end

  assign ready        = ready_q;
  assign in_round     = in_round_q;
  assign holds_round  = holds_q;
  assign owes_quantum = owes;

  // STATE

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      state <= FREE;
    end else if (claim) begin
      state <= FILLING;
    end else if (refill) begin
      state <= VALID;
    end else if (evict_close) begin
      state <= CLOSED;
    end else if (release_entry) begin
      state <= FREE;
    end
  end

  // A refilled entry often has a deficit of 0, so it is kept from the out-of-round victims until its
  // first pick. Otherwise the next cold append could evict it again before it ever sends.
  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      fresh_q <= 1'b0;
    end else if (refill) begin
      fresh_q <= 1'b1;
    end else if (grant) begin
      fresh_q <= 1'b0;
    end
  end

  // A free entry follows the claiming connection, so a claim sets only the state.
  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      conn_q <= '0;
    end else if (state == FREE) begin
      conn_q <= lookup_conn;
    end
  end

  // STATUS AND FIELDS

  assign entry_free          = (state == FREE);
  assign entry_filling       = filling;
  assign fetching            = response_fetch | r2t_fetch;
  assign victim_empty        = valid & ~fetching & ~response_valid & ~r2t_valid;
  assign victim_blocked      = valid & ~fetching & (response_valid | r2t_valid) & (~credit_positive | (~response_valid & ~r2t_room));
  assign victim_out_of_round = valid & ~fetching & ~deficit_positive & ~fresh_q;

  assign conn          = conn_q;
  assign picked_list   = picked_list_q;
  assign response_kind = response_kind_q;
  assign response_cost = response_cost_q;
  assign sq_head       = sq_head_q;
  assign credit        = credit_q;
  assign deficit       = deficit_q;
  assign r2t_count     = count_q;

endmodule
