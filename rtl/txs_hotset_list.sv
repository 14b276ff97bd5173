// Head and tail of one list of a hot-set entry, with its pop and append flags.
module txs_hotset_list (
  input  logic       clk_hot,
  input  logic       core_rst_n,

  input  logic       pick,                    // this list picked now
  input  logic       append,                  // W3 append to this list, alone or within a refill
  input  logic [9:0] append_index,

  // W3 refill
  input  logic       refill,
  input  logic       refill_valid,
  input  logic [9:0] refill_head,
  input  logic [9:0] refill_tail,
  input  logic       refill_single,

  // W0
  input  logic       pop,
  input  logic [9:0] pop_head,

  output logic       valid,
  output logic       valid_next,
  output logic       fetching,
  output logic       fetch_held,              // fetch flag next cycle unless picked now
  output logic       work,                    // an entry stays on the list after any pop in flight
  output logic       work_next,               // work next cycle unless picked now
  output logic       work_picked,             // work next cycle if picked now
  output logic [9:0] head,
  output logic [9:0] tail,
  output logic       head_from_append,        // the head written now is the appended entry
  output logic       head_from_refill,
  output logic       head_from_pop
);

  logic       valid_q;
  logic [9:0] head_q;
  logic [9:0] tail_q;
  logic       single_q;                       // head equals tail
  logic       fetch_q;                        // picked, next head not yet written
  logic       last_q;                         // the entry being popped is the tail
  logic       taken_q;                        // an append has written the head during the fetch

  logic       take_head;
  logic       append_empty;
  logic       pop_drop;
  logic       pop_empty;
  logic       pop_next;
  logic       merge;

  // An append that finds the popped entry still the tail writes itself as the new head and no link word,
  // and the head write of the pop is then dropped.
  assign take_head    = append & ~refill & fetch_q & last_q & ~taken_q;
  assign append_empty = append & ~refill & ~valid_q;
  assign pop_drop     = taken_q | take_head;
  assign pop_empty    = pop & ~pop_drop & last_q;
  assign pop_next     = pop & ~pop_drop & ~last_q;
  assign merge        = refill & append;

  // An append behind a list with work writes the link word of its tail.
  assign work = valid_q & ~(fetch_q & last_q & ~taken_q);

  assign head_from_append = append_empty | take_head | (merge & ~refill_valid);
  assign head_from_refill = refill & refill_valid;
  assign head_from_pop    = pop_next;

  always_comb begin
    valid_next = valid_q;
    if (refill) begin
      valid_next = refill_valid | append;
    end else if (append) begin
      valid_next = 1'b1;
    end else if (pop_empty) begin
      valid_next = 1'b0;
    end
  end

  assign fetch_held = fetch_q & ~pop;

  // Work next cycle, without and with a pick of this list now. A pick of the only entry leaves no work.
  assign work_next   = valid_next & ~(fetch_held & last_q & ~append & ~(taken_q | take_head));
  assign work_picked = valid_next & ~(single_q & ~append);

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      valid_q  <= 1'b0;
      head_q   <= '0;
      tail_q   <= '0;
      single_q <= 1'b0;
      fetch_q  <= 1'b0;
      last_q   <= 1'b0;
      taken_q  <= 1'b0;
    end else begin
      valid_q <= valid_next;
      fetch_q <= fetch_held | pick;

      // HEAD AND TAIL
      if (head_from_append) begin
        head_q <= append_index;
      end else if (head_from_refill) begin
        head_q <= refill_head;
      end else if (pop_next) begin
        head_q <= pop_head;
      end

      if (append) begin
        tail_q <= append_index;
      end else if (refill) begin
        tail_q <= refill_tail;
      end

      if (merge) begin
        single_q <= ~refill_valid;
      end else if (refill) begin
        single_q <= refill_single;
      end else if (append) begin
        single_q <= append_empty | take_head;
      end else if (pop_next) begin
        single_q <= (pop_head == tail_q);
      end

      // POP FLAGS
      if (pop) begin
        last_q  <= 1'b0;
        taken_q <= 1'b0;
      end else if (pick) begin
        last_q <= single_q & ~append;
      end else begin
        last_q  <= last_q & ~append;
        taken_q <= taken_q | take_head;
      end
    end
  end

  // REFILL INVARIANT
  // A refill follows only the claim of a free entry, and an entry is freed only after its fetch has
  // cleared, so a refill never meets a pop in flight. The append term of work_next differs only there.
  always @(posedge clk_hot) begin
    assert (core_rst_n !== 1'b1 || !(refill && fetch_q));
  end

  assign valid    = valid_q;
  assign fetching = fetch_q;
  assign head     = head_q;
  assign tail     = tail_q;

endmodule
