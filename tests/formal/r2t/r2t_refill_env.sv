// Hot-set entry 9 with the rules of the hot set, pick and context around it as assumptions.
module r2t_refill_env (
  input  logic        clk_hot,
  input  logic        core_rst_n,
  input  logic        grant,
  input  logic        advance,
  input  logic [9:0]  window_conn,
  input  logic [9:0]  release_conn,
  input  logic [9:0]  lookup_conn,
  input  logic        window_next,
  input  logic        window_apply,
  input  logic [23:0] window_grant,
  input  logic        release_apply,
  input  logic        claim,
  input  logic        append,
  input  logic        append_list,
  input  logic [9:0]  append_index,
  input  logic        append_kind,
  input  logic [20:0] append_cost,
  input  logic        append_sq_valid,
  input  logic [15:0] append_sq_head,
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
  input  logic        quantum_write,
  input  logic        limit_write,
  input  logic [17:0] config_value,
  input  logic        pop_valid,
  input  logic [7:0]  pop_entry,
  input  logic        pop_list,
  input  logic [9:0]  pop_head,
  input  logic        pop_kind,
  input  logic [20:0] pop_cost,
  input  logic        evict_close,
  input  logic        release_entry
);

  logic ready;
  logic in_round;
  logic entry_free;
  logic entry_filling;
  logic fetching;

  txs_hotset_entry #(
    .INDEX (9)
  ) u_entry (
    .clk_hot                 (clk_hot),
    .core_rst_n              (core_rst_n),
    .grant                   (grant),
    .advance                 (advance),
    .ready                   (ready),
    .in_round                (in_round),
    .holds_round             (),
    .owes_quantum            (),
    .window_conn             (window_conn),
    .release_conn            (release_conn),
    .lookup_conn             (lookup_conn),
    .window_hit              (),
    .release_hit             (),
    .lookup_hit              (),
    .window_next             (window_next),
    .window_apply            (window_apply),
    .window_grant            (window_grant),
    .release_apply           (release_apply),
    .claim                   (claim),
    .append                  (append),
    .append_list             (append_list),
    .append_index            (append_index),
    .append_kind             (append_kind),
    .append_cost             (append_cost),
    .append_sq_valid         (append_sq_valid),
    .append_sq_head          (append_sq_head),
    .refill                  (refill),
    .refill_credit           (refill_credit),
    .refill_credit_positive  (refill_credit_positive),
    .refill_deficit          (refill_deficit),
    .refill_deficit_positive (refill_deficit_positive),
    .refill_quantum          (refill_quantum),
    .refill_sq_head          (refill_sq_head),
    .refill_r2t_count        (refill_r2t_count),
    .refill_r2t_limit        (refill_r2t_limit),
    .refill_r2t_room         (refill_r2t_room),
    .refill_response_valid   (refill_response_valid),
    .refill_response_head    (refill_response_head),
    .refill_response_tail    (refill_response_tail),
    .refill_response_single  (refill_response_single),
    .refill_response_kind    (refill_response_kind),
    .refill_response_cost    (refill_response_cost),
    .refill_r2t_valid        (refill_r2t_valid),
    .refill_r2t_head         (refill_r2t_head),
    .refill_r2t_tail         (refill_r2t_tail),
    .refill_r2t_single       (refill_r2t_single),
    .quantum_write           (quantum_write),
    .limit_write             (limit_write),
    .config_value            (config_value),
    .pop_valid               (pop_valid),
    .pop_entry               (pop_entry),
    .pop_list                (pop_list),
    .pop_head                (pop_head),
    .pop_kind                (pop_kind),
    .pop_cost                (pop_cost),
    .evict_close             (evict_close),
    .release_entry           (release_entry),
    .entry_free              (entry_free),
    .entry_filling           (entry_filling),
    .fetching                (fetching),
    .victim_empty            (),
    .victim_blocked          (),
    .victim_out_of_round     (),
    .conn                    (),
    .picked_list             (),
    .response_valid          (),
    .response_work           (),
    .response_head           (),
    .response_tail           (),
    .response_kind           (),
    .response_cost           (),
    .r2t_valid               (),
    .r2t_work                (),
    .r2t_head                (),
    .r2t_tail                (),
    .sq_head                 (),
    .credit                  (),
    .deficit                 (),
    .r2t_count               ()
  );

  // START FROM RESET
  logic started = 1'b0;

  always @(posedge clk_hot) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // RULES OF THE HOT SET AND CONTEXT
  localparam logic [1:0] CLOSED = 2'd3;

  logic closed;

  assign closed = (u_entry.state == CLOSED);

  // The pick grants only an entry that is ready or in the round (txs_pick). A claim takes the
  // first free entry, and a refill goes to the entry claimed last, which stays filling until then
  // because only valid entries are offered as victims (txs_hotset). An entry is released only by
  // the eviction's readout, two cycles after the registered quiet flag showed no fetch of the
  // victim (txs_context). The victim was closed before that flag was sampled and a closed entry
  // is never ready, so no fetch starts in between.
  always @* begin
    assume (!grant || ready || in_round);
    assume (!claim || entry_free);
    assume (!refill || entry_filling);
`ifdef RELEASE_IN_FLIGHT
    assume (!release_entry || closed);
`else
    assume (!release_entry || (closed && !fetching));
`endif
  end

  // INDUCTION
  // A free or filling entry has no fetch in flight. Without this the induction finds a filling
  // entry that holds a fetch for any number of cycles before its refill. The run with a release
  // in flight leaves it out, so that what fails there is the refill invariant itself.
`ifndef RELEASE_IN_FLIGHT
  always @* begin
    if (core_rst_n && started) begin
      assert (!(entry_free || entry_filling) || !fetching);
    end
  end
`endif

  // MUTANT
  // The R2T list's work_next with its append term left out equals the list's own.
  logic work_next_without_append;

  assign work_next_without_append = u_entry.u_r2t.valid_next
                                  & ~(u_entry.u_r2t.fetch_held & u_entry.u_r2t.last_q
                                      & ~(u_entry.u_r2t.taken_q | u_entry.u_r2t.take_head));

  always @* begin
    if (core_rst_n) begin
      assert (work_next_without_append == u_entry.u_r2t.work_next);
    end
  end

  // REACH
  // The rules leave the case of the term reachable but for the fetch: an entry picked, evicted
  // and freed is claimed again, and an R2T append meets its refill.
`ifdef COVER
  logic picked;
  logic reused;

  always @(posedge clk_hot) begin
    if (!core_rst_n) begin
      picked <= 1'b0;
      reused <= 1'b0;
    end else begin
      picked <= picked | grant;
      reused <= reused | (release_entry & picked);
    end
  end

  always @* begin
    if (core_rst_n) begin
      cover (reused && refill && append && append_list);
    end
  end
`endif

endmodule
