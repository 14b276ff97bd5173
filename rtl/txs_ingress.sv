// Core input ports, payload pool allocation, release checks and the tail table.
module txs_ingress (
  input  logic                   clk,                  // free-running, port registers
  input  logic                   clk_ing,
  input  logic                   core_rst_n,

  // ports
  input  logic                   cpl_valid,
  output logic                   cpl_ready,
  input  logic [143:0]           cpl_data,
  input  logic                   c2h_valid,
  output logic                   c2h_ready,
  input  logic [127:0]           c2h_data,
  input  logic                   wcmd_valid,
  output logic                   wcmd_ready,
  input  logic [95:0]            wcmd_data,
  input  logic                   rel_valid,
  output logic                   rel_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]            rel_data,             // [23:21] reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   win_valid,
  output logic                   win_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]            win_data,             // [47:34] reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   port_valid_any,

  input  logic                   core_ready,
  input  logic                   generation,

  // appends to the hot set
  output logic                   append_valid,
  output logic [9:0]             append_conn,
  output logic                   append_list,          // 0 response list, 1 R2T list
  output logic [9:0]             append_index,
  output logic                   append_kind,          // 0 CapsuleResp, 1 C2HData
  output logic [20:0]            append_cost,
  output logic                   append_sq_valid,
  output logic [15:0]            append_sq_head,
  input  logic                   append_ready,

  // window grants and accepted releases to the hot set
  output logic                   window_valid,
  output logic [9:0]             window_conn,
  output logic [23:0]            window_grant,
  input  logic                   window_ready,
  output logic                   release_valid,
  output logic [9:0]             release_conn,
  input  logic                   release_ready,
  output logic                   stale_release,        // one dropped release

  // payload writes
  output logic                   payload_write_valid,
  output logic [9:0]             payload_write_index,
  output logic [127:0]           payload_write_data,
  input  logic [3:0]             payload_write_done,   // one queued payload write reached its macro

  // payload read for a release check
  output logic                   release_read_valid,
  output logic [9:0]             release_read_index,
  input  logic                   release_read_taken,   // the walk read it, its slot is free
  input  logic                   release_read_done,
  input  logic [9:0]             release_read_conn,

  // frees and sent R2Ts from the list walk
  input  logic                   free_valid,
  input  logic [9:0]             free_index,
  input  logic                   free_kind,            // 0 CapsuleResp, 1 C2HData
  input  logic                   r2t_sent_valid,
  input  logic [9:0]             r2t_sent_index,

  output logic                   ingress_busy
);

  localparam logic [20:0] PLAIN_COST = 21'd24;

  // PORT REGISTERS

  logic         cpl_held;
  logic [143:0] cpl_word;
  logic         cpl_take;
  logic         c2h_held;
  logic [127:0] c2h_word;
  logic         c2h_take;
  logic         wcmd_held;
  logic [95:0]  wcmd_word;
  logic         wcmd_take;
  logic         rel_held;
  logic [20:0]  rel_word;
  logic         rel_take;
  logic         win_held;
  logic [33:0]  win_word;

  logic [9:0]   cpl_count;
  logic [8:0]   c2h_count;
  logic [8:0]   wcmd_count;
  logic [9:0]   cpl_count_next;
  logic [8:0]   c2h_count_next;
  logic [8:0]   wcmd_count_next;
  logic [9:0]   cpl_bound;                // held after this cycle if ready is taken
  logic [8:0]   c2h_bound;
  logic [8:0]   wcmd_bound;
  logic         wcmd_freed;

  txs_skid #(.WIDTH (144)) u_cpl_port (
    .clk (clk), .core_rst_n (core_rst_n), .accept (core_ready & (cpl_bound < 10'd512)),
    .in_valid (cpl_valid), .in_ready (cpl_ready), .in_data (cpl_data),
    .out_valid (cpl_held), .out_ready (cpl_take), .out_data (cpl_word)
  );

  txs_skid #(.WIDTH (128)) u_c2h_port (
    .clk (clk), .core_rst_n (core_rst_n), .accept (core_ready & (c2h_bound < 9'd256)),
    .in_valid (c2h_valid), .in_ready (c2h_ready), .in_data (c2h_data),
    .out_valid (c2h_held), .out_ready (c2h_take), .out_data (c2h_word)
  );

  txs_skid #(.WIDTH (96)) u_wcmd_port (
    .clk (clk), .core_rst_n (core_rst_n), .accept (core_ready & (wcmd_bound < 9'd256)),
    .in_valid (wcmd_valid), .in_ready (wcmd_ready), .in_data (wcmd_data),
    .out_valid (wcmd_held), .out_ready (wcmd_take), .out_data (wcmd_word)
  );

  // Reserved bits of the release and window words are not kept.
  txs_skid #(.WIDTH (21)) u_rel_port (
    .clk (clk), .core_rst_n (core_rst_n), .accept (core_ready),
    .in_valid (rel_valid), .in_ready (rel_ready), .in_data (rel_data[20:0]),
    .out_valid (rel_held), .out_ready (rel_take), .out_data (rel_word)
  );

  txs_skid #(.WIDTH (34)) u_win_port (
    .clk (clk), .core_rst_n (core_rst_n), .accept (core_ready),
    .in_valid (win_valid), .in_ready (win_ready), .in_data (win_data[33:0]),
    .out_valid (win_held), .out_ready (window_ready), .out_data (win_word)
  );

  assign port_valid_any = cpl_held | c2h_held | wcmd_held | rel_held | win_held;

  assign window_valid = win_held;
  assign window_conn  = win_word[9:0];
  assign window_grant = win_word[33:10];

  // KIND COUNTS

  logic       cpl_counted;
  logic       c2h_counted;
  logic       wcmd_counted;

  // A place is counted from the port transfer, so the pool always has an index for every held entry. The
  // transfer is counted a cycle late, so the port valid reaches only a flop, and ready assumes that a
  // transfer is taken whenever ready is high. At the share less one, ready may then fall for a cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cpl_counted  <= 1'b0;
      c2h_counted  <= 1'b0;
      wcmd_counted <= 1'b0;
    end else begin
      cpl_counted  <= cpl_valid & cpl_ready;
      c2h_counted  <= c2h_valid & c2h_ready;
      wcmd_counted <= wcmd_valid & wcmd_ready;
    end
  end

  assign cpl_count_next  = cpl_count + 10'(cpl_counted) - 10'(free_valid & !free_kind);
  assign c2h_count_next  = c2h_count + 9'(c2h_counted) - 9'(free_valid & free_kind);
  assign wcmd_count_next = wcmd_count + 9'(wcmd_counted) - 9'(wcmd_freed);

  assign cpl_bound  = cpl_count_next + 10'(cpl_ready);
  assign c2h_bound  = c2h_count_next + 9'(c2h_ready);
  assign wcmd_bound = wcmd_count_next + 9'(wcmd_ready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cpl_count  <= '0;
      c2h_count  <= '0;
      wcmd_count <= '0;
    end else begin
      cpl_count  <= cpl_count_next;
      c2h_count  <= c2h_count_next;
      wcmd_count <= wcmd_count_next;
    end
  end

  // POOL ALLOCATION

  logic [255:0] free_map [4];
  logic [3:0]   candidate_valid;
  logic [15:0]  candidate_group [4];        // one-hot
  logic [15:0]  candidate_bit [4];          // one-hot within the group
  logic [1:0]   payload_credit [4];
  logic [1:0]   bank_pointer;
  logic [1:0]   last_bank;
  logic         last_bank_valid;
  logic [3:0]   bank_usable;
  logic         bank_found;
  logic [1:0]   bank_chosen;
  logic [9:0]   allocated;
  logic         allocate;
  logic         release_free;
  logic [9:0]   release_free_index;
  logic [3:0]   clear_bank;

  // The OR of the bits below each position, in log depth.
  function automatic logic [15:0] first_of_sixteen(input logic [15:0] value);
    logic [15:0] inclusive;
    inclusive = value;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (((i >> level) & 1) == 1) begin
          inclusive[i] = inclusive[i] | inclusive[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
    return value & ~{inclusive[14:0], 1'b0};
  endfunction

  function automatic logic [3:0] encode_sixteen(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // The first free index of each bank is found from the registered map in two levels of sixteen and kept
  // one-hot, so an allocation clears its map bit without a decoder. A bank is not used in two cycles
  // running, because its candidate is then one cycle old.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [15:0] group_any;
    logic [15:0] group_first;
    logic [15:0] group_word;
    logic [15:0] bit_first;

    for (genvar group = 0; group < 16; group++) begin : gen_group
      assign group_any[group] = |free_map[bank][group*16 +: 16];
    end

    assign group_first = first_of_sixteen(group_any);

    always_comb begin
      group_word = '0;
      for (int group = 0; group < 16; group++) begin
        if (group_first[group]) begin
          group_word = group_word | free_map[bank][group*16 +: 16];
        end
      end
    end

    assign bit_first = first_of_sixteen(group_word);

    logic writing;
    assign writing = payload_write_valid & (payload_write_index[9:8] == 2'(bank));

    // Credits count the payload writes from the output register, so a write leaving now takes a place.
    always_ff @(posedge clk_ing) begin
      if (!core_rst_n) begin
        candidate_valid[bank] <= 1'b0;
        candidate_group[bank] <= '0;
        candidate_bit[bank]   <= '0;
        payload_credit[bank]  <= 2'd2;
      end else begin
        candidate_valid[bank] <= |group_any;
        candidate_group[bank] <= group_first;
        candidate_bit[bank]   <= bit_first;
        payload_credit[bank]  <= payload_credit[bank] - 2'(writing) + 2'(payload_write_done[bank]);
      end
    end

    assign bank_usable[bank] = candidate_valid[bank] & ((payload_credit[bank] - 2'(writing)) != 2'd0)
                             & ~(last_bank_valid & (last_bank == 2'(bank)));
  end

  always_comb begin
    bank_found  = 1'b0;
    bank_chosen = bank_pointer;
    for (int step = 3; step >= 0; step--) begin
      if (bank_usable[2'(bank_pointer + 2'(step))]) begin
        bank_found  = 1'b1;
        bank_chosen = 2'(bank_pointer + 2'(step));
      end
    end
  end

  assign allocated = {bank_chosen, encode_sixteen(candidate_group[bank_chosen]), encode_sixteen(candidate_bit[bank_chosen])};

  for (genvar bank = 0; bank < 4; bank++) begin : gen_clear
    assign clear_bank[bank] = allocate & (bank_chosen == 2'(bank));
  end

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      bank_pointer    <= '0;
      last_bank       <= '0;
      last_bank_valid <= 1'b0;
    end else begin
      last_bank_valid <= allocate;
      last_bank       <= bank_chosen;
      if (allocate) begin
        bank_pointer <= bank_chosen + 1'b1;
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_map
    always_ff @(posedge clk_ing) begin
      if (!core_rst_n) begin
        free_map[bank] <= '1;
      end else begin
        for (int i = 0; i < 256; i++) begin
          if (clear_bank[bank] & candidate_group[bank][i / 16] & candidate_bit[bank][i % 16]) begin
            free_map[bank][i] <= 1'b0;
          end else if ((free_valid & (free_index == {2'(bank), 8'(i)})) | (release_free & (release_free_index == {2'(bank), 8'(i)}))) begin
            free_map[bank][i] <= 1'b1;
          end
        end
      end
    end
  end

  // PAYLOAD ARBITRATION

  // Completions and C2H descriptors share the response list, so they leave the ports in the order of their
  // transfers; a C2H descriptor goes first when both transfer on one edge. Write commands take turns with them.
  logic [3:0]   order;                   // 1 for a C2H descriptor, oldest in bit 0
  logic [2:0]   order_count;
  logic         cpl_transfer;
  logic         c2h_transfer;
  logic         response_held;
  logic         response_is_c2h;
  logic         response_turn;
  logic [1:0]   source;                  // 0 completions, 1 C2H, 2 write commands
  logic         source_valid;
  logic [20:0]  c2h_cost;

  assign cpl_transfer    = cpl_valid & cpl_ready;
  assign c2h_transfer    = c2h_valid & c2h_ready;
  assign response_held   = (order_count != '0);
  assign response_is_c2h = order[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order       <= '0;
      order_count <= '0;
    end else begin
      logic [3:0] shifted;
      logic [2:0] count;
      shifted = order;
      count   = order_count;
      if (cpl_take | c2h_take) begin
        shifted = {1'b0, order[3:1]};
        count   = count - 1'b1;
      end
      if (c2h_transfer) begin
        shifted[count[1:0]] = 1'b1;
        count               = count + 1'b1;
      end
      if (cpl_transfer) begin
        shifted[count[1:0]] = 1'b0;
        count               = count + 1'b1;
      end
      order       <= shifted;
      order_count <= count;
    end
  end

  always_comb begin
    source_valid = response_held | wcmd_held;
    if (response_held & (~wcmd_held | response_turn)) begin
      source = response_is_c2h ? 2'd1 : 2'd0;
    end else begin
      source = 2'd2;
    end
  end

  assign c2h_cost = PLAIN_COST + c2h_word[78:58];

  // The append leaves from a register, which takes the next one when it is empty or being taken.
  assign allocate  = source_valid & bank_found & (~append_valid | append_ready);
  assign cpl_take  = allocate & (source == 2'd0);
  assign c2h_take  = allocate & (source == 2'd1);
  assign wcmd_take = allocate & (source == 2'd2);

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      append_valid    <= 1'b0;
      append_conn     <= '0;
      append_list     <= 1'b0;
      append_index    <= '0;
      append_kind     <= 1'b0;
      append_cost     <= '0;
      append_sq_valid <= 1'b0;
      append_sq_head  <= '0;
    end else begin
      if (~append_valid | append_ready) begin
        append_valid <= allocate;
      end
      if (allocate) begin
        append_index   <= allocated;
        append_sq_head <= cpl_word[79:64];
        case (source)
          2'd0: begin
            append_conn     <= cpl_word[137:128];
            append_list     <= 1'b0;
            append_kind     <= 1'b0;
            append_cost     <= PLAIN_COST;
            append_sq_valid <= 1'b1;
          end
          2'd1: begin
            append_conn     <= c2h_word[9:0];
            append_list     <= 1'b0;
            append_kind     <= 1'b1;
            append_cost     <= c2h_cost;
            append_sq_valid <= 1'b0;
          end
          default: begin
            append_conn     <= wcmd_word[9:0];
            append_list     <= 1'b1;
            append_kind     <= 1'b0;
            append_cost     <= PLAIN_COST;
            append_sq_valid <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      response_turn       <= 1'b1;
      payload_write_valid <= 1'b0;
      payload_write_index <= '0;
      payload_write_data  <= '0;
    end else begin
      payload_write_valid <= allocate;
      payload_write_index <= allocated;
      if (allocate) begin
        response_turn <= (source == 2'd2);
        case (source)
          2'd0:    payload_write_data <= {cpl_word[127:70], cpl_word[143:138], cpl_word[63:0]};
          2'd1:    payload_write_data <= c2h_word;
          default: payload_write_data <= {32'd0, wcmd_word};
        endcase
      end
    end
  end

  // RELEASE CHECK

  logic [1023:0] outstanding;
  logic [9:0]    rel_index;
  logic          rel_tag_ok;
  logic          rel_in_flight;
  logic          read_slot_free;
  logic          rel_issue;
  logic          rel_drop;
  logic [9:0]    flight_index [2];
  logic [9:0]    flight_conn [2];
  logic [1:0]    flight_valid;
  logic [1:0]    flight_resolved;
  logic [1:0]    flight_match;
  logic          retire;
  logic          retire_accept;
  logic          retire_reject;
  logic          output_free;

  assign rel_index     = rel_word[19:10];
  assign rel_tag_ok    = (rel_word[20] == generation) & outstanding[rel_index] & ~(release_free & (release_free_index == rel_index));
  assign rel_in_flight = (flight_valid[0] & (flight_index[0] == rel_index)) | (flight_valid[1] & (flight_index[1] == rel_index));

  // A release whose index is still being checked waits, so one tag is never accepted twice.
  assign rel_drop  = rel_held & ~rel_tag_ok & ~retire_reject;
  assign rel_issue = rel_held & rel_tag_ok & ~rel_in_flight & read_slot_free & ~flight_valid[1];
  assign rel_take  = rel_drop | rel_issue;

  // Entry 0 is the oldest; results come back in order.
  assign output_free   = ~release_valid | release_ready;
  assign retire        = flight_valid[0] & flight_resolved[0] & (~flight_match[0] | output_free);
  assign retire_accept = retire & flight_match[0];
  assign retire_reject = retire & ~flight_match[0];

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      flight_valid       <= '0;
      flight_resolved    <= '0;
      flight_match       <= '0;
      flight_index[0]    <= '0;
      flight_index[1]    <= '0;
      flight_conn[0]     <= '0;
      flight_conn[1]     <= '0;
      read_slot_free     <= 1'b1;
      release_read_valid <= 1'b0;
      release_read_index <= '0;
    end else begin
      logic [1:0]  valid_next;
      logic [1:0]  resolved_next;
      logic [1:0]  match_next;
      logic [9:0]  index_next [2];
      logic [9:0]  conn_next [2];
      valid_next    = flight_valid;
      resolved_next = flight_resolved;
      match_next    = flight_match;
      index_next    = flight_index;
      conn_next     = flight_conn;
      if (release_read_done) begin
        if (flight_valid[0] & ~flight_resolved[0]) begin
          resolved_next[0] = 1'b1;
          match_next[0]    = (flight_conn[0] == release_read_conn);
        end else begin
          resolved_next[1] = 1'b1;
          match_next[1]    = (flight_conn[1] == release_read_conn);
        end
      end
      if (retire) begin
        valid_next[0]    = valid_next[1];
        resolved_next[0] = resolved_next[1];
        match_next[0]    = match_next[1];
        index_next[0]    = index_next[1];
        conn_next[0]     = conn_next[1];
        valid_next[1]    = 1'b0;
        resolved_next[1] = 1'b0;
      end
      if (rel_issue) begin
        if (~valid_next[0]) begin
          valid_next[0]    = 1'b1;
          resolved_next[0] = 1'b0;
          index_next[0]    = rel_index;
          conn_next[0]     = rel_word[9:0];
        end else begin
          valid_next[1]    = 1'b1;
          resolved_next[1] = 1'b0;
          index_next[1]    = rel_index;
          conn_next[1]     = rel_word[9:0];
        end
      end
      flight_valid       <= valid_next;
      flight_resolved    <= resolved_next;
      flight_match       <= match_next;
      flight_index       <= index_next;
      flight_conn        <= conn_next;
      release_read_valid <= rel_issue;
      release_read_index <= rel_index;
      read_slot_free     <= (read_slot_free & ~rel_issue) | release_read_taken;
    end
  end

  // An accepted release frees its index a cycle later, and a release of that index meanwhile is stale.
  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      release_free       <= 1'b0;
      release_free_index <= '0;
    end else begin
      release_free       <= retire_accept;
      release_free_index <= flight_index[0];
    end
  end

  assign wcmd_freed = release_free;

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      release_valid <= 1'b0;
      release_conn  <= '0;
      stale_release <= 1'b0;
    end else begin
      if (retire_accept) begin
        release_valid <= 1'b1;
        release_conn  <= flight_conn[0];
      end else if (release_ready) begin
        release_valid <= 1'b0;
      end
      stale_release <= rel_drop | retire_reject;
    end
  end

  // Outstanding R2Ts, set when the R2T is sent and cleared by its accepted release.
  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      outstanding <= '0;
    end else begin
      for (int i = 0; i < 1024; i++) begin
        if (r2t_sent_valid & (r2t_sent_index == 10'(i))) begin
          outstanding[i] <= 1'b1;
        end else if (release_free & (release_free_index == 10'(i))) begin
          outstanding[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      ingress_busy <= 1'b0;
    end else begin
      ingress_busy <= append_valid | (|flight_valid) | release_valid | payload_write_valid | release_read_valid
                    | (payload_credit[0] != 2'd2) | (payload_credit[1] != 2'd2) | (payload_credit[2] != 2'd2) | (payload_credit[3] != 2'd2);
    end
  end

endmodule
