// Hot set of connection contexts with its pick, one read port and four write ports.
module txs_hotset #(
  parameter int HOT_ENTRIES = 128
) (
  input  logic        clk_hot,
  input  logic        core_rst_n,

  // appends from the ingress
  input  logic        append_valid,
  input  logic [9:0]  append_conn,
  input  logic        append_list,             // 0 response list, 1 R2T list
  input  logic [9:0]  append_index,
  input  logic        append_kind,             // 0 CapsuleResp, 1 C2HData
  input  logic [20:0] append_cost,
  input  logic        append_sq_valid,
  input  logic [15:0] append_sq_head,
  output logic        append_ready,

  // window grants (W1) and accepted releases (W2)
  input  logic        window_valid,
  input  logic [9:0]  window_conn,
  input  logic [23:0] window_grant,
  output logic        window_ready,
  input  logic        release_valid,
  input  logic [9:0]  release_conn,
  output logic        release_ready,

  // updates to cold connections
  output logic        cold_window_valid,
  output logic [9:0]  cold_window_conn,
  output logic [23:0] cold_window_grant,
  input  logic        cold_window_ready,
  output logic        cold_release_valid,
  output logic [9:0]  cold_release_conn,
  input  logic        cold_release_ready,

  // claims of free entries
  output logic        claim_valid,
  output logic [9:0]  claim_conn,
  output logic        claim_stalled,           // an append waits for a free entry
  output logic        entry_free_any,
  input  logic        claim_hold,              // the free entry is kept for the waiting head

  // lookups by the context
  input  logic        lookup_valid,
  input  logic [9:0]  lookup_conn,
  input  logic        lookup_claim,            // claim an entry on a miss
  output logic        lookup_done,
  output logic        lookup_hit,
  output logic        lookup_busy,             // the entry found is filling
  output logic        lookup_claimed,
  output logic [7:0]  lookup_entry,

  // W3 refill of the claimed entry
  input  logic        refill_valid,
  input  logic [9:0]  refill_conn,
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
  output logic        refill_done,             // a refill was offered last cycle
  output logic        refill_taken,            // and it was written

  // other W3 operations of the context, taken in the cycle they are offered
  input  logic        config_valid,
  input  logic [7:0]  config_entry,
  input  logic        config_quantum,          // 1 quantum, 0 R2T limit
  input  logic [17:0] config_value,
  input  logic        readout_valid,           // read port, needs pick_block the cycle before
  input  logic [7:0]  readout_entry,
  input  logic        readout_release,         // free the entry with the readout

  // eviction
  input  logic        evict_close,
  input  logic [7:0]  evict_entry,
  output logic        evict_quiet,             // victim has nothing in flight
  output logic        victim_empty_valid,
  output logic [7:0]  victim_empty_entry,
  output logic        victim_blocked_valid,
  output logic [7:0]  victim_blocked_entry,
  output logic        victim_round_valid,
  output logic [7:0]  victim_round_entry,

  // readout to the context
  output logic        readout_done,
  output logic [9:0]  readout_conn,
  output logic [23:0] readout_credit,
  output logic [21:0] readout_deficit,
  output logic [3:0]  readout_r2t_count,
  output logic [15:0] readout_sq_head,
  output logic        readout_response_valid,
  output logic [9:0]  readout_response_head,
  output logic        readout_response_kind,
  output logic [20:0] readout_response_cost,
  output logic [9:0]  readout_response_tail,
  output logic        readout_r2t_valid,
  output logic [9:0]  readout_r2t_head,
  output logic [9:0]  readout_r2t_tail,

  // pick
  input  logic        pick_allow,
  input  logic        pick_block,
  output logic        pick_fire,

  // read port to the list walk
  output logic        read_valid,
  output logic [7:0]  read_entry,
  output logic        read_list,
  output logic [9:0]  read_conn,
  output logic [9:0]  read_head,
  output logic        read_kind,
  output logic [15:0] read_sq_head,

  // W0 from the list walk
  input  logic        pop_valid,
  input  logic [7:0]  pop_entry,
  input  logic        pop_list,
  input  logic [9:0]  pop_head,
  input  logic        pop_kind,
  input  logic [20:0] pop_cost,

  // link writes
  output logic        link_write_valid,
  output logic [9:0]  link_write_index,
  output logic [31:0] link_write_data,
  input  logic [3:0]  link_write_done,         // one queued link write reached its macro

  output logic        hotset_busy
);

  localparam int N = HOT_ENTRIES;

  localparam int APPEND_WIDTH = 10 + 1 + 10 + 1 + 21 + 1 + 16;

  localparam logic [2:0]  LINK_QUEUE = 3'd4;      // link writes a bank holds before its macro
  localparam logic [20:0] R2T_COST   = 21'd24;

  // ENTRY VECTORS

  logic [N-1:0] ready_vector;
  logic [N-1:0] in_round_vector;
  logic [N-1:0] holds_vector;
  logic [N-1:0] owes_vector;
  logic [N-1:0] grant_vector;
  logic [N-1:0] window_hit_vector;
  logic [N-1:0] release_hit_vector;
  logic [N-1:0] lookup_hit_vector;
  logic [N-1:0] free_vector;
  logic [N-1:0] filling_vector;
  logic [N-1:0] fetching_vector;
  logic [N-1:0] empty_vector;
  logic [N-1:0] blocked_vector;
  logic [N-1:0] round_vector;
  logic [N-1:0] claim_vector;
  logic [N-1:0] append_vector;
  logic [N-1:0] refill_vector;
  logic [N-1:0] quantum_vector;
  logic [N-1:0] limit_vector;
  logic [N-1:0] release_entry_vector;
  logic [N-1:0] evict_vector;
  logic [N-1:0] window_next_vector;
  logic [N-1:0] window_apply_vector;
  logic [N-1:0] release_apply_vector;
  logic [N-1:0] context_row;
  logic [N-1:0] read_port_select;

  logic [9:0]   entry_conn [N];
  logic         entry_picked_list [N];
  logic         entry_response_valid [N];
  logic         entry_response_work [N];
  logic [9:0]   entry_response_head [N];
  logic [9:0]   entry_response_tail [N];
  logic         entry_response_kind [N];
  logic [20:0]  entry_response_cost [N];
  logic         entry_r2t_valid [N];
  logic         entry_r2t_work [N];
  logic [9:0]   entry_r2t_head [N];
  logic [9:0]   entry_r2t_tail [N];
  logic [15:0]  entry_sq_head [N];
  logic [23:0]  entry_credit [N];
  logic [21:0]  entry_deficit [N];
  logic [3:0]   entry_r2t_count [N];

  logic         advance;
  logic         pick_granted_valid;
  logic [N-1:0] pick_granted;

  // HELPERS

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

  function automatic logic [N-1:0] first_set(input logic [N-1:0] value);
    logic [N-1:0] below;
    below = prefix_or(value) << 1;
    return value & ~below;
  endfunction

  function automatic logic [7:0] encode(input logic [N-1:0] one_hot);
    logic [7:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (one_hot[i]) begin
        index = index | 8'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [7:0] index);
    logic [N-1:0] one_hot;
    for (int i = 0; i < N; i++) begin
      one_hot[i] = (index == 8'(i));
    end
    return one_hot;
  endfunction

  // STAGE B: APPEND LOOKUP AND CLAIM

  logic                    append_buffer_valid;
  logic [APPEND_WIDTH-1:0] append_buffer_data;
  logic                    append_take;
  logic [9:0]              buffer_conn;
  logic [9:0]              b_conn;
  logic                    b_list;
  logic [9:0]              b_index;
  logic                    b_kind;
  logic [20:0]             b_cost;
  logic                    b_sq_valid;
  logic [15:0]             b_sq_head;
  logic                    b_hit;
  logic                    b_busy;
  logic [N-1:0]            b_first_free;
  logic                    b_fill_free;             // no claim waits for its refill after this cycle
  logic                    b_can_claim;
  logic                    b_claim;
  logic                    c_accept;
  logic                    fill_valid;              // one claimed entry waits for its refill
  logic [N-1:0]            fill_row;
  logic [9:0]              fill_conn;
  logic                    refill_accept;           // the waiting refill is taken this cycle

  txs_skid #(
    .WIDTH (APPEND_WIDTH)
  ) u_append_buffer (
    .clk        (clk_hot),
    .core_rst_n (core_rst_n),
    .accept     (1'b1),
    .in_valid   (append_valid),
    .in_ready   (append_ready),
    .in_data    ({append_conn, append_list, append_index, append_kind, append_cost, append_sq_valid, append_sq_head}),
    .out_valid  (append_buffer_valid),
    .out_ready  (append_take),
    .out_data   (append_buffer_data)
  );

  assign buffer_conn = append_buffer_data[APPEND_WIDTH-1 -: 10];
  assign {b_list, b_index, b_kind, b_cost, b_sq_valid, b_sq_head} = append_buffer_data[APPEND_WIDTH-11:0];

  // A lookup of the context is registered and then takes stage B for two cycles, one to compare and one
  // to claim, so a connection never goes from a compare to a claim in one cycle on this path.
  logic         lookup_first;
  logic         lookup_second;
  logic [9:0]   lookup_conn_q;
  logic         lookup_claim_q;
  logic         lookup_hit_q;
  logic         lookup_busy_q;
  logic [7:0]   lookup_entry_q;
  logic         b_lookup;

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      lookup_first   <= 1'b0;
      lookup_second  <= 1'b0;
      lookup_conn_q  <= '0;
      lookup_claim_q <= 1'b0;
      lookup_hit_q   <= 1'b0;
      lookup_busy_q  <= 1'b0;
      lookup_entry_q <= '0;
    end else begin
      lookup_first  <= lookup_valid;
      lookup_second <= lookup_first;
      if (lookup_valid) begin
        lookup_conn_q  <= lookup_conn;
        lookup_claim_q <= lookup_claim;
      end
      if (lookup_first) begin
        lookup_hit_q   <= b_hit;
        lookup_busy_q  <= b_busy;
        lookup_entry_q <= encode(lookup_hit_vector);
      end
    end
  end

  assign b_lookup     = lookup_first | lookup_second;
  assign b_conn       = b_lookup ? lookup_conn_q : buffer_conn;
  assign b_hit        = |lookup_hit_vector;
  assign b_busy       = |(lookup_hit_vector & filling_vector);
  assign b_first_free = first_set(free_vector);
  assign b_fill_free  = ~fill_valid | refill_accept;
  assign b_can_claim  = |free_vector & b_fill_free;

  always_comb begin
    append_take = 1'b0;
    b_claim     = 1'b0;
    if (lookup_second) begin
      b_claim = lookup_claim_q & ~lookup_hit_q & b_can_claim;
    end else if (~lookup_first & append_buffer_valid & c_accept) begin
      if (b_hit) begin
        append_take = 1'b1;
      end else if (b_can_claim & ~claim_hold) begin
        append_take = 1'b1;
        b_claim     = 1'b1;
      end
    end
  end

  assign claim_vector = b_claim ? b_first_free : '0;

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      claim_valid    <= 1'b0;
      claim_conn     <= '0;
      claim_stalled  <= 1'b0;
      entry_free_any <= 1'b0;
      lookup_done    <= 1'b0;
      lookup_hit     <= 1'b0;
      lookup_busy    <= 1'b0;
      lookup_claimed <= 1'b0;
      lookup_entry   <= '0;
    end else begin
      claim_valid    <= b_claim;
      claim_conn     <= b_conn;
      claim_stalled  <= ~b_lookup & append_buffer_valid & ~b_hit & ~|free_vector;
      entry_free_any <= b_claim ? |(free_vector & ~b_first_free) : |free_vector;
      lookup_done    <= lookup_second;
      lookup_hit     <= lookup_hit_q;
      lookup_busy    <= lookup_busy_q;
      lookup_claimed <= lookup_second & b_claim;
      lookup_entry   <= lookup_entry_q;
    end
  end

  // STAGE C: W3 APPENDS

  logic         c_valid;
  logic [N-1:0] c_row;
  logic         c_list;
  logic [9:0]   c_index;
  logic         c_kind;
  logic [20:0]  c_cost;
  logic         c_sq_valid;
  logic [15:0]  c_sq_head;
  logic         c_filling;
  logic         c_work;
  logic [9:0]   c_tail;
  logic         context_op;
  logic         c_go;
  logic         c_merge;
  logic [2:0]   link_credit [4];
  logic [3:0]   link_room;                        // a bank can take an append's link write
  logic [3:0]   link_spare;                       // a bank can take a refill's link write
  logic         refill_match;
  logic         refill_link;
  logic [9:0]   refill_link_tail;

  always_comb begin
    c_work = 1'b0;
    c_tail = '0;
    for (int i = 0; i < N; i++) begin
      if (c_row[i]) begin
        c_work = c_work | (c_list ? entry_r2t_work[i] : entry_response_work[i]);
        c_tail = c_tail | (c_list ? entry_r2t_tail[i] : entry_response_tail[i]);
      end
    end
  end

  // The credits count link writes from the output register, so the free places of a bank are its credits
  // less a write leaving now. While an entry fills, appends keep one place a bank for its refill.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_link_room
    logic [2:0] free_places;
    assign free_places      = link_credit[bank] - 3'(link_write_valid & (link_write_index[9:8] == 2'(bank)));
    assign link_spare[bank] = (free_places != 3'd0);
    assign link_room[bank]  = fill_valid ? (free_places >= 3'd2) : link_spare[bank];
  end

  // An append to the entry being filled waits in this stage, and the refill then writes it behind the
  // bank's list in the same cycle. An append goes only when every link bank has room, so that its tail's
  // bank never decides it.
  assign c_filling     = |(c_row & filling_vector);
  assign context_op    = refill_accept | config_valid | readout_valid;
  assign c_go          = c_valid & ~c_filling & ~context_op & (&link_room);
  assign refill_match  = refill_valid & fill_valid & (refill_conn == fill_conn);
  assign refill_link   = c_valid & c_filling & (c_list ? refill_r2t_valid : refill_response_valid);
  assign refill_link_tail = c_list ? refill_r2t_tail : refill_response_tail;
  assign refill_accept = refill_match & (~refill_link | link_spare[refill_link_tail[9:8]]);
  assign c_merge       = c_valid & c_filling & refill_accept;
  assign c_accept      = ~c_valid | c_go | c_merge;

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      c_valid    <= 1'b0;
      c_row      <= '0;
      c_list     <= 1'b0;
      c_index    <= '0;
      c_kind     <= 1'b0;
      c_cost     <= '0;
      c_sq_valid <= 1'b0;
      c_sq_head  <= '0;
    end else if (c_accept) begin
      c_valid    <= append_take;
      c_row      <= b_hit ? lookup_hit_vector : b_first_free;
      c_list     <= b_list;
      c_index    <= b_index;
      c_kind     <= b_kind;
      c_cost     <= b_cost;
      c_sq_valid <= b_sq_valid;
      c_sq_head  <= b_sq_head;
    end
  end

  // The fill registers follow stage B whenever a claim could be made, so the claim itself sets only
  // the valid flag.
  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      fill_valid <= 1'b0;
      fill_row   <= '0;
      fill_conn  <= '0;
    end else begin
      fill_valid <= b_claim | (fill_valid & ~refill_accept);
      if (b_fill_free) begin
        fill_row  <= b_first_free;
        fill_conn <= b_conn;
      end
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      refill_done  <= 1'b0;
      refill_taken <= 1'b0;
    end else begin
      refill_done  <= refill_valid;
      refill_taken <= refill_accept;
    end
  end

  // W3 row selects
  always_comb begin
    if (config_valid) begin
      context_row = decode(config_entry);
    end else begin
      context_row = decode(readout_entry);
    end
  end

  assign append_vector        = (c_go | c_merge) ? c_row : '0;
  assign refill_vector        = refill_accept ? fill_row : '0;
  assign quantum_vector       = (config_valid & config_quantum) ? context_row : '0;
  assign limit_vector         = (config_valid & ~config_quantum) ? context_row : '0;
  assign release_entry_vector = (readout_valid & readout_release) ? context_row : '0;

  // LINK WRITES

  logic        link_issue;
  logic [9:0]  link_issue_index;
  logic [31:0] link_issue_data;

  // The link word holds the next entry's cost, kind and index; an R2T costs 24 and has no kind.
  assign link_issue       = (c_go & c_work) | (c_merge & refill_link);
  assign link_issue_index = c_merge ? refill_link_tail : c_tail;
  assign link_issue_data  = {(c_list ? R2T_COST : c_cost), c_kind & ~c_list, c_index};

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      link_write_valid <= 1'b0;
      link_write_index <= '0;
      link_write_data  <= '0;
    end else begin
      link_write_valid <= link_issue;
      link_write_index <= link_issue_index;
      link_write_data  <= link_issue_data;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_link_credit
    logic taken;
    assign taken = link_write_valid & (link_write_index[9:8] == 2'(bank));
    always_ff @(posedge clk_hot) begin
      if (!core_rst_n) begin
        link_credit[bank] <= LINK_QUEUE;
      end else begin
        link_credit[bank] <= link_credit[bank] - 3'(taken) + 3'(link_write_done[bank]);
      end
    end
  end

  // APPENDS IN FLIGHT

  logic       incoming_append;
  logic       entered_valid;                      // an append entered the hot set last cycle
  logic [9:0] entered_conn;

  // A grant or release for a connection whose append entered the hot set in this cycle or the last one
  // waits a cycle, until that append's lookup has claimed its entry. The early bank read of such an append
  // is then never older than a cold update of its connection.
  assign incoming_append = append_valid & append_ready;

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      entered_valid <= 1'b0;
      entered_conn  <= '0;
    end else begin
      entered_valid <= incoming_append;
      entered_conn  <= append_conn;
    end
  end

  function automatic logic append_pending(input logic [9:0] conn);
    return (incoming_append & (append_conn == conn)) | (entered_valid & (entered_conn == conn));
  endfunction

  // W1: WINDOW GRANTS

  logic         window_buffer_valid;
  logic [33:0]  window_buffer_data;
  logic [9:0]   window_buffer_conn;
  logic [23:0]  window_buffer_grant;
  logic         window_take;
  logic         window_hit;
  logic         window_filling;
  logic         window_hold;
  logic         window_apply_valid;
  logic [N-1:0] window_apply_row;
  logic [23:0]  window_apply_grant;
  logic         grant_saved_valid;                 // grants to the entry being filled
  logic [N-1:0] grant_saved_row;
  logic [23:0]  grant_saved;
  logic [24:0]  grant_saved_sum;
  logic         grant_flush;

  txs_skid #(
    .WIDTH (34)
  ) u_window_buffer (
    .clk        (clk_hot),
    .core_rst_n (core_rst_n),
    .accept     (1'b1),
    .in_valid   (window_valid),
    .in_ready   (window_ready),
    .in_data    ({window_conn, window_grant}),
    .out_valid  (window_buffer_valid),
    .out_ready  (window_take),
    .out_data   (window_buffer_data)
  );

  assign window_buffer_conn  = window_buffer_data[33:24];
  assign window_buffer_grant = window_buffer_data[23:0];
  assign window_hit          = |window_hit_vector;
  assign window_filling      = fill_valid & (window_buffer_conn == fill_conn);

  // Grants that reach the entry while it fills are summed here and applied in the cycle after its refill,
  // so the refill loads the bank's credit as it is and adds the sum next.
  assign grant_flush         = grant_saved_valid & ~|(grant_saved_row & filling_vector);
  assign window_hold         = append_pending(window_buffer_conn) | grant_flush;
  assign window_take         = window_buffer_valid & ~window_hold & (window_hit | cold_window_ready);
  assign window_next_vector  = ((window_take & window_hit & ~window_filling) ? window_hit_vector : '0)
                             | (grant_flush ? grant_saved_row : '0);
  assign window_apply_vector = window_apply_row;
  assign grant_saved_sum     = {1'b0, grant_saved} + {1'b0, window_buffer_grant};

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      window_apply_valid <= 1'b0;
      window_apply_row   <= '0;
      window_apply_grant <= '0;
      grant_saved_valid  <= 1'b0;
      grant_saved_row    <= '0;
      grant_saved        <= '0;
      cold_window_valid  <= 1'b0;
      cold_window_conn   <= '0;
      cold_window_grant  <= '0;
    end else begin
      if (grant_flush) begin
        window_apply_valid <= 1'b1;
        window_apply_row   <= grant_saved_row;
        window_apply_grant <= grant_saved;
        grant_saved_valid  <= 1'b0;
        grant_saved        <= '0;
      end else begin
        window_apply_valid <= window_take & window_hit & ~window_filling;
        window_apply_row   <= (window_take & ~window_filling) ? window_hit_vector : '0;
        window_apply_grant <= window_buffer_grant;
        if (window_take & window_filling) begin
          grant_saved_valid <= 1'b1;
          grant_saved_row   <= fill_row;
          grant_saved       <= grant_saved_sum[24] ? 24'hFFFFFF : grant_saved_sum[23:0];
        end
      end
      cold_window_valid <= window_take & ~window_hit;
      cold_window_conn  <= window_buffer_conn;
      cold_window_grant <= window_buffer_grant;
    end
  end

  // W2: RELEASES

  logic         release_buffer_valid;
  logic [9:0]   release_buffer_conn;
  logic         release_take;
  logic         release_hit;
  logic         release_filling;
  logic         release_hold;
  logic         release_apply_valid;
  logic [N-1:0] release_apply_row;
  logic [3:0]   release_saved;                     // releases to the entry being filled
  logic [N-1:0] release_saved_row;
  logic         release_flush;

  txs_skid #(
    .WIDTH (10)
  ) u_release_buffer (
    .clk        (clk_hot),
    .core_rst_n (core_rst_n),
    .accept     (1'b1),
    .in_valid   (release_valid),
    .in_ready   (release_ready),
    .in_data    (release_conn),
    .out_valid  (release_buffer_valid),
    .out_ready  (release_take),
    .out_data   (release_buffer_conn)
  );

  assign release_hit          = |release_hit_vector;
  assign release_filling      = fill_valid & (release_buffer_conn == fill_conn);
  assign release_flush        = (release_saved != '0) & ~|(release_saved_row & filling_vector);
  assign release_hold         = append_pending(release_buffer_conn) | release_flush;
  assign release_take         = release_buffer_valid & ~release_hold & (release_hit | cold_release_ready);
  assign release_apply_vector = release_apply_row;

  // Saved releases are applied one a cycle after the refill. A connection has at most 15 R2Ts out, so the
  // count cannot wrap.
  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      release_apply_valid <= 1'b0;
      release_apply_row   <= '0;
      release_saved       <= '0;
      release_saved_row   <= '0;
      cold_release_valid  <= 1'b0;
      cold_release_conn   <= '0;
    end else begin
      if (release_flush) begin
        release_apply_valid <= 1'b1;
        release_apply_row   <= release_saved_row;
        release_saved       <= release_saved - 4'd1;
      end else begin
        release_apply_valid <= release_take & release_hit & ~release_filling;
        release_apply_row   <= (release_take & ~release_filling) ? release_hit_vector : '0;
        if (release_take & release_filling) begin
          release_saved     <= release_saved + 4'd1;
          release_saved_row <= fill_row;
        end
      end
      cold_release_valid <= release_take & ~release_hit;
      cold_release_conn  <= release_buffer_conn;
    end
  end

  // ENTRIES

  assign evict_vector = decode(evict_entry);

  for (genvar i = 0; i < N; i++) begin : gen_entry
    txs_hotset_entry #(
      .INDEX (i)
    ) u_entry (
      .clk_hot                 (clk_hot),
      .core_rst_n              (core_rst_n),
      .grant                   (grant_vector[i]),
      .advance                 (advance),
      .ready                   (ready_vector[i]),
      .in_round                (in_round_vector[i]),
      .holds_round             (holds_vector[i]),
      .owes_quantum            (owes_vector[i]),
      .window_conn             (window_buffer_conn),
      .release_conn            (release_buffer_conn),
      .lookup_conn             (b_conn),
      .window_hit              (window_hit_vector[i]),
      .release_hit             (release_hit_vector[i]),
      .lookup_hit              (lookup_hit_vector[i]),
      .window_next             (window_next_vector[i]),
      .window_apply            (window_apply_vector[i]),
      .window_grant            (window_apply_grant),
      .release_apply           (release_apply_vector[i]),
      .claim                   (claim_vector[i]),
      .append                  (append_vector[i]),
      .append_list             (c_list),
      .append_index            (c_index),
      .append_kind             (c_kind),
      .append_cost             (c_cost),
      .append_sq_valid         (c_sq_valid),
      .append_sq_head          (c_sq_head),
      .refill                  (refill_vector[i]),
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
      .quantum_write           (quantum_vector[i]),
      .limit_write             (limit_vector[i]),
      .config_value            (config_value),
      .pop_valid               (pop_valid),
      .pop_entry               (pop_entry),
      .pop_list                (pop_list),
      .pop_head                (pop_head),
      .pop_kind                (pop_kind),
      .pop_cost                (pop_cost),
      .evict_close             (evict_close & evict_vector[i]),
      .release_entry           (release_entry_vector[i]),
      .entry_free              (free_vector[i]),
      .entry_filling           (filling_vector[i]),
      .fetching                (fetching_vector[i]),
      .victim_empty            (empty_vector[i]),
      .victim_blocked          (blocked_vector[i]),
      .victim_out_of_round     (round_vector[i]),
      .conn                    (entry_conn[i]),
      .picked_list             (entry_picked_list[i]),
      .response_valid          (entry_response_valid[i]),
      .response_work           (entry_response_work[i]),
      .response_head           (entry_response_head[i]),
      .response_tail           (entry_response_tail[i]),
      .response_kind           (entry_response_kind[i]),
      .response_cost           (entry_response_cost[i]),
      .r2t_valid               (entry_r2t_valid[i]),
      .r2t_work                (entry_r2t_work[i]),
      .r2t_head                (entry_r2t_head[i]),
      .r2t_tail                (entry_r2t_tail[i]),
      .sq_head                 (entry_sq_head[i]),
      .credit                  (entry_credit[i]),
      .deficit                 (entry_deficit[i]),
      .r2t_count               (entry_r2t_count[i])
    );
  end

  // PICK

  txs_pick #(
    .HOT_ENTRIES (N)
  ) u_pick (
    .clk_hot       (clk_hot),
    .core_rst_n    (core_rst_n),
    .in_round      (in_round_vector),
    .ready         (ready_vector),
    .allow         (pick_allow & ~pick_block),
    .grant         (grant_vector),
    .granted_valid (pick_granted_valid),
    .granted       (pick_granted)
  );

  assign pick_fire = pick_granted_valid;

  // The round advances when no entry holds it and one owes a quantum. The hold flags show an advance
  // one cycle after it, so the cycle after an advance never advances again.
  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= ~|holds_vector & ~advance & |owes_vector;
    end
  end

  // READ PORT

  logic        port_picked_list;
  logic [9:0]  port_conn;
  logic        port_response_valid;
  logic [9:0]  port_response_head;
  logic [9:0]  port_response_tail;
  logic        port_response_kind;
  logic [20:0] port_response_cost;
  logic        port_r2t_valid;
  logic [9:0]  port_r2t_head;
  logic [9:0]  port_r2t_tail;
  logic [15:0] port_sq_head;
  logic [23:0] port_credit;
  logic [21:0] port_deficit;
  logic [3:0]  port_r2t_count;

  // The context takes the read port only in a cycle after pick_block held the pick.
  assign read_port_select = pick_granted_valid ? pick_granted : (readout_valid ? context_row : '0);

  always_comb begin
    port_picked_list    = 1'b0;
    port_conn           = '0;
    port_response_valid = 1'b0;
    port_response_head  = '0;
    port_response_tail  = '0;
    port_response_kind  = 1'b0;
    port_response_cost  = '0;
    port_r2t_valid      = 1'b0;
    port_r2t_head       = '0;
    port_r2t_tail       = '0;
    port_sq_head        = '0;
    port_credit         = '0;
    port_deficit        = '0;
    port_r2t_count      = '0;
    for (int i = 0; i < N; i++) begin
      if (read_port_select[i]) begin
        port_picked_list    = port_picked_list | entry_picked_list[i];
        port_conn           = port_conn | entry_conn[i];
        port_response_valid = port_response_valid | entry_response_valid[i];
        port_response_head  = port_response_head | entry_response_head[i];
        port_response_tail  = port_response_tail | entry_response_tail[i];
        port_response_kind  = port_response_kind | entry_response_kind[i];
        port_response_cost  = port_response_cost | entry_response_cost[i];
        port_r2t_valid      = port_r2t_valid | entry_r2t_valid[i];
        port_r2t_head       = port_r2t_head | entry_r2t_head[i];
        port_r2t_tail       = port_r2t_tail | entry_r2t_tail[i];
        port_sq_head        = port_sq_head | entry_sq_head[i];
        port_credit         = port_credit | entry_credit[i];
        port_deficit        = port_deficit | entry_deficit[i];
        port_r2t_count      = port_r2t_count | entry_r2t_count[i];
      end
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      read_valid   <= 1'b0;
      read_entry   <= '0;
      read_list    <= 1'b0;
      read_conn    <= '0;
      read_head    <= '0;
      read_kind    <= 1'b0;
      read_sq_head <= '0;
    end else begin
      read_valid   <= pick_granted_valid;
      read_entry   <= encode(pick_granted);
      read_list    <= port_picked_list;
      read_conn    <= port_conn;
      read_head    <= port_picked_list ? port_r2t_head : port_response_head;
      read_kind    <= port_response_kind;
      read_sq_head <= port_sq_head;
    end
  end

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      readout_done           <= 1'b0;
      readout_conn           <= '0;
      readout_credit         <= '0;
      readout_deficit        <= '0;
      readout_r2t_count      <= '0;
      readout_sq_head        <= '0;
      readout_response_valid <= 1'b0;
      readout_response_head  <= '0;
      readout_response_kind  <= 1'b0;
      readout_response_cost  <= '0;
      readout_response_tail  <= '0;
      readout_r2t_valid      <= 1'b0;
      readout_r2t_head       <= '0;
      readout_r2t_tail       <= '0;
    end else begin
      readout_done <= readout_valid;
      if (readout_valid) begin
        readout_conn           <= port_conn;
        readout_credit         <= port_credit;
        readout_deficit        <= port_deficit;
        readout_r2t_count      <= port_r2t_count;
        readout_sq_head        <= port_sq_head;
        readout_response_valid <= port_response_valid;
        readout_response_head  <= port_response_head;
        readout_response_kind  <= port_response_kind;
        readout_response_cost  <= port_response_cost;
        readout_response_tail  <= port_response_tail;
        readout_r2t_valid      <= port_r2t_valid;
        readout_r2t_head       <= port_r2t_head;
        readout_r2t_tail       <= port_r2t_tail;
      end
    end
  end

  // VICTIMS AND STATUS

  logic [N-1:0] empty_first;
  logic [N-1:0] blocked_first;
  logic [N-1:0] round_first;

  // Victims are valid entries, so the entry being evicted is never offered again.
  assign empty_first   = first_set(empty_vector);
  assign blocked_first = first_set(blocked_vector);
  assign round_first   = first_set(round_vector);

  always_ff @(posedge clk_hot) begin
    if (!core_rst_n) begin
      victim_empty_valid   <= 1'b0;
      victim_empty_entry   <= '0;
      victim_blocked_valid <= 1'b0;
      victim_blocked_entry <= '0;
      victim_round_valid   <= 1'b0;
      victim_round_entry   <= '0;
      evict_quiet          <= 1'b0;
      hotset_busy          <= 1'b0;
    end else begin
      victim_empty_valid   <= |empty_first;
      victim_empty_entry   <= encode(empty_first);
      victim_blocked_valid <= |blocked_first;
      victim_blocked_entry <= encode(blocked_first);
      victim_round_valid   <= |round_first;
      victim_round_entry   <= encode(round_first);
      evict_quiet          <= ~|(evict_vector & fetching_vector)
                            & ~(c_valid & |(c_row & evict_vector))
                            & ~(window_apply_valid & |(window_apply_row & evict_vector))
                            & ~(release_apply_valid & |(release_apply_row & evict_vector));
      hotset_busy          <= ~&(free_vector | empty_vector) | append_buffer_valid | c_valid | window_buffer_valid
                            | window_apply_valid | grant_saved_valid | release_buffer_valid | release_apply_valid
                            | (release_saved != '0) | fill_valid | pick_granted_valid | link_write_valid;
    end
  end

endmodule
