`timescale 1ns/1ps

module mirepoix_txs_tb;

  import txs_tb_pkg::*;

  // CLOCKS

  real    clk_period_ns;
  real    pclk_period_ns;
  logic   clk;
  logic   pclk;
  longint cycle;                         // rising edges of clk so far

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    cycle = 0;
    clk_period_ns = 0.952;
    pclk_period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_period_ns * 0.3);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST

  logic         rst_n;
  logic         presetn;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [143:0] cpl_data;
  logic         c2h_valid;
  logic         c2h_ready;
  logic [127:0] c2h_data;
  logic         wcmd_valid;
  logic         wcmd_ready;
  logic [95:0]  wcmd_data;
  logic         rel_valid;
  logic         rel_ready;
  logic [23:0]  rel_data;
  logic         win_valid;
  logic         win_ready;
  logic [47:0]  win_data;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [223:0] hdr_data;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  mirepoix_txs dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .c2h_valid  (c2h_valid),
    .c2h_ready  (c2h_ready),
    .c2h_data   (c2h_data),
    .wcmd_valid (wcmd_valid),
    .wcmd_ready (wcmd_ready),
    .wcmd_data  (wcmd_data),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_data   (rel_data),
    .win_valid  (win_valid),
    .win_ready  (win_ready),
    .win_data   (win_data),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // INPUT PORT DRIVERS

  typedef struct packed {
    logic [143:0] word;
    logic [63:0]  not_before;            // first edge on which it may be offered
    logic         timed;
  } offer_t;

  txs_fifo #(offer_t) offers [PORTS];
  logic [143:0]     port_word [PORTS];
  logic             port_valid [PORTS];
  logic             port_timed [PORTS];
  bit               port_taken [PORTS];
  longint           port_offered [PORTS];
  longint           port_accepted [PORTS];
  longint           port_waited [PORTS];
  logic [PORTS-1:0] port_ready;

  assign port_ready[PORT_C2H] = c2h_ready;
  assign port_ready[PORT_CPL] = cpl_ready;
  assign port_ready[PORT_WCMD] = wcmd_ready;
  assign port_ready[PORT_REL] = rel_ready;
  assign port_ready[PORT_WIN] = win_ready;

  assign c2h_valid = port_valid[PORT_C2H];
  assign c2h_data = port_word[PORT_C2H][127:0];
  assign cpl_valid = port_valid[PORT_CPL];
  assign cpl_data = port_word[PORT_CPL];
  assign wcmd_valid = port_valid[PORT_WCMD];
  assign wcmd_data = port_word[PORT_WCMD][95:0];
  assign rel_valid = port_valid[PORT_REL];
  assign rel_data = port_word[PORT_REL][23:0];
  assign win_valid = port_valid[PORT_WIN];
  assign win_data = port_word[PORT_WIN][47:0];

  // REFERENCE STATE

  typedef struct packed {
    logic [143:0] word;
    logic         is_c2h;
    logic [31:0]  sq_index;              // this completion's place in its connection's SQHD history
    logic [63:0]  accepted;
    logic         timed;
  } response_t;

  typedef struct packed {
    logic [143:0] word;
    logic [63:0]  accepted;
  } write_t;

  typedef struct packed {
    logic [63:0] accepted;
    logic [31:0] amount;
  } event_t;

  typedef struct packed {
    logic [63:0]  due;
    logic [143:0] word;
  } timed_release_t;

  typedef struct packed {
    logic [9:0] conn;
    logic [9:0] index;
    logic       generation;
  } tag_t;

  typedef struct packed {
    logic [15:0] value;
    logic [63:0] accepted;
  } sq_t;

  typedef struct packed {
    logic [9:0]  conn;
    logic        is_release;
    logic [31:0] offset;
    logic [31:0] amount;
  } reaction_t;

  txs_fifo #(response_t) response_expect [CONNECTIONS];
  txs_fifo #(write_t)    r2t_expect [CONNECTIONS];
  txs_fifo #(sq_t)       sq_history [CONNECTIONS];
  txs_fifo #(event_t)    grant_recent [CONNECTIONS];
  txs_fifo #(event_t)    release_recent [CONNECTIONS];
  int             sq_floor [CONNECTIONS];
  logic [15:0]    sq_next [CONNECTIONS];
  longint         credit [CONNECTIONS];        // grants and charges applied so far, saturating
  longint         grant_queued [CONNECTIONS];  // offered grants not yet transferred
  longint         grants_pushed [CONNECTIONS];
  int             completions_queued [CONNECTIONS];
  int             descriptors_queued [CONNECTIONS];
  int             r2t_sent [CONNECTIONS];
  int             r2t_released [CONNECTIONS];  // accepted releases old enough to count for room
  int             r2t_release_total [CONNECTIONS];
  int             r2t_limit [CONNECTIONS];
  int             r2t_limit_check [CONNECTIONS];
  int             quantum [CONNECTIONS];
  int             writes_since_reset [CONNECTIONS];
  int             c2h_length_of [CONNECTIONS];
  bit             auto_release_of [CONNECTIONS];
  longint         sent_headers [CONNECTIONS];
  longint         sent_bytes [CONNECTIONS];
  longint         served_edge [CONNECTIONS];
  bit             touched [CONNECTIONS];
  int             tag_owner [CONNECTIONS];     // by buffer index: connection of the outstanding R2T, or -1
  tag_t           old_tags [$];
  timed_release_t timed_releases [$];
  reaction_t      reactions [$];

  int     core_default_quantum;
  int     core_default_limit;
  int     apb_default_quantum;
  int     apb_default_limit;
  int     apb_ctx_conn;
  logic   generation;
  bit     power_on;
  bit     core_up;
  bit     limit_relax;
  int     stale_model;
  int     pending_pdus;
  int     completions_held;
  int     descriptors_held;
  int     writes_held;
  longint headers_total;
  longint appends_total;
  longint last_activity;
  int     latency_max;
  int     latency_count;
  int     latency_last;
  string  latency_case;                // names the trial in a latency failure, or empty
  int     apb_wait_max;                // most wait states of a core access so far
  longint waiting_max;                 // longest wait of a waiting connection for its header
  string  apb_miss;                    // directed phase of the apb run, from +apb_miss
  bit     apb_miss_on;
  bit     apb_miss_done;
  int     apb_miss_wait;               // most wait states of a core access in that phase
  int     apb_miss_last;
  int     errors;
  string  test_name;
  bit     trace;

  // STIMULUS CONTROLS

  localparam int HDR_HIGH = 0;
  localparam int HDR_RANDOM = 1;
  localparam int HDR_TOGGLE = 2;
  localparam int HDR_LOW = 3;

  int  hdr_mode;
  int  hdr_percent;
  bit  keeper_on;
  int  keeper_low;
  int  keeper_grant_low;
  int  keeper_grant_high;
  int  keep_list [$];
  int  keep_next;
  int  feed_list [$];
  int  feed_depth [PORTS];
  int  feed_next [PORTS];
  int  c2h_length_low;
  int  c2h_length_high;
  bit  auto_release;
  int  release_delay_low;
  int  release_delay_high;
  bit  release_step;                     // release delays step through five cycles instead of random
  bit  release_twice;                    // every timed release is sent again 20 cycles later
  int  watch_conn;                       // connection whose headers are logged, or -1
  longint watch_first [$];               // first-seen cycles of the watched connection's headers
  longint watch_order [$];               // their places in the order of all headers, from 1
  bit  core_reset_request;
  longint watchdog_cycles;

  // REPORTING

  function automatic void finish_run();
    if (test_name == "apb")
      $display("FIGURE apb_wait_pclk %0d", apb_wait_max);
    if (apb_miss_done)
      $display("FIGURE apb_miss_%s_pclk %0d", apb_miss, apb_miss_wait);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test=%s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    if (errors >= 20)
      finish_run();
  endfunction

  // MODEL: RESETS

  function automatic void model_core_reset();
    for (int c = 0; c < CONNECTIONS; c++) begin
      response_expect[c].clear();
      r2t_expect[c].clear();
      sq_history[c].clear();
      grant_recent[c].clear();
      release_recent[c].clear();
      sq_floor[c] = 0;
      completions_queued[c] = 0;
      descriptors_queued[c] = 0;
      credit[c] = 0;
      r2t_sent[c] = 0;
      r2t_released[c] = 0;
      r2t_release_total[c] = 0;
      writes_since_reset[c] = 0;
      if (tag_owner[c] >= 0)
        old_tags.push_back('{conn: tag_owner[c][9:0], index: c[9:0], generation: generation});
      tag_owner[c] = -1;
    end
    pending_pdus = 0;
    completions_held = 0;
    descriptors_held = 0;
    writes_held = 0;
    stale_model = 0;
    core_up = 1'b0;
  endfunction

  // The sweep gives every connection the core copy of the DEFAULT values.
  function automatic void model_core_release();
    if (power_on) begin
      generation = 1'b0;
      core_default_quantum = DEFAULT_QUANTUM_RESET;
      core_default_limit = DEFAULT_R2T_LIMIT_RESET;
    end else begin
      generation = ~generation;
    end
    power_on = 1'b0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      quantum[c] = core_default_quantum;
      r2t_limit[c] = core_default_limit;
      r2t_limit_check[c] = core_default_limit;
    end
  endfunction

  function automatic void model_core_ready();
    core_up = 1'b1;
    last_activity = cycle;
    core_default_quantum = apb_default_quantum;
    core_default_limit = apb_default_limit;
  endfunction

  function automatic void model_apb_reset();
    apb_default_quantum = DEFAULT_QUANTUM_RESET;
    apb_default_limit = DEFAULT_R2T_LIMIT_RESET;
    apb_ctx_conn = 0;
  endfunction

  // MODEL: CREDIT AND R2T ROOM

  function automatic longint saturate_credit(longint value);
    if (value > CREDIT_MAX)
      return CREDIT_MAX;
    if (value < -CREDIT_MAX - 1)
      return -CREDIT_MAX - 1;
    return value;
  endfunction

  function automatic void apply_grants(int conn, longint last_cycle);
    while (grant_recent[conn].size() != 0 && longint'(grant_recent[conn].at(0).accepted) <= last_cycle) begin
      credit[conn] = saturate_credit(credit[conn] + longint'(grant_recent[conn].at(0).amount));
      void'(grant_recent[conn].pop());
    end
  endfunction

  function automatic void apply_releases(int conn, longint last_cycle);
    while (release_recent[conn].size() != 0 && longint'(release_recent[conn].at(0).accepted) <= last_cycle) begin
      r2t_released[conn]++;
      void'(release_recent[conn].pop());
    end
  endfunction

  function automatic longint credit_now(int conn);
    longint value;
    value = credit[conn];
    for (int i = 0; i < grant_recent[conn].size(); i++)
      value = saturate_credit(value + longint'(grant_recent[conn].at(i).amount));
    return value;
  endfunction

  // The credit check is a necessary condition: grants that came after the pick are counted too.
  function automatic void charge(int conn, longint cost, longint first_cycle);
    apply_grants(conn, first_cycle - INPUT_TO_HEADER);
    if (credit[conn] <= 0)
      fail($sformatf("connection %0d sent a header with credit %0d (grants to cycle %0d counted)",
                     conn, credit[conn], first_cycle - INPUT_TO_HEADER));
    credit[conn] = saturate_credit(credit[conn] - cost);
    sent_headers[conn]++;
    sent_bytes[conn] += cost;
    served_edge[conn] = first_cycle;
  endfunction

  // MODEL: INPUT TRANSFERS

  function automatic void note_transfer(int port, logic [143:0] word, longint edge_index, logic timed);
    int conn;
    int index;
    response_t response;
    write_t write_command;
    conn = word_conn(port, word);
    touched[conn] = 1'b1;
    last_activity = edge_index;
    if (trace)
      $display("TRACE %0d port %0d connection %0d word %h", edge_index, port, conn, word);
    if (port == PORT_CPL || port == PORT_C2H || port == PORT_WCMD)
      appends_total++;
    case (port)
      PORT_CPL: begin
        response.word = word;
        response.is_c2h = 1'b0;
        response.sq_index = sq_history[conn].size();
        response.accepted = edge_index;
        response.timed = timed;
        sq_history[conn].push('{value: word[79:64], accepted: edge_index});
        response_expect[conn].push(response);
        completions_queued[conn]++;
        pending_pdus++;
        completions_held++;
        if (completions_held > COMPLETIONS_HELD_MAX)
          fail($sformatf("%0d completions held, above the pool share", completions_held));
      end
      PORT_C2H: begin
        response.word = word;
        response.is_c2h = 1'b1;
        response.sq_index = 0;
        response.accepted = edge_index;
        response.timed = timed;
        response_expect[conn].push(response);
        descriptors_queued[conn]++;
        pending_pdus++;
        descriptors_held++;
        if (descriptors_held > DESCRIPTORS_HELD_MAX)
          fail($sformatf("%0d descriptors held, above the pool share", descriptors_held));
      end
      PORT_WCMD: begin
        write_command.word = word;
        write_command.accepted = edge_index;
        r2t_expect[conn].push(write_command);
        writes_since_reset[conn]++;
        pending_pdus++;
        writes_held++;
        if (writes_held > WRITES_HELD_MAX)
          fail($sformatf("%0d write commands held, above the pool share", writes_held));
      end
      PORT_WIN: begin
        grant_queued[conn] -= longint'(word[33:10]);
        grant_recent[conn].push('{accepted: edge_index, amount: 32'(word[33:10])});
      end
      PORT_REL: begin
        index = int'(word[19:10]);
        if (word[20] === generation && tag_owner[index] == conn) begin
          tag_owner[index] = -1;
          release_recent[conn].push('{accepted: edge_index, amount: 32'd1});
          r2t_release_total[conn]++;
          writes_held--;
        end else if (stale_model < 65535) begin
          stale_model++;
        end
      end
      default: ;
    endcase
  endfunction

  // A transfer on the first edge of a core reset is lost.
  function automatic void note_dropped(int port, logic [143:0] word);
    int conn;
    conn = word_conn(port, word);
    if (port == PORT_WIN)
      grant_queued[conn] -= longint'(word[33:10]);
  endfunction

  // MODEL: HEADERS

  function automatic void schedule_release(int conn, int index, longint due);
    timed_releases.push_back('{due: due, word: pack_release(conn, index, generation)});
    if (release_twice)
      timed_releases.push_back('{due: due + 20, word: pack_release(conn, index, generation)});
  endfunction

  function automatic void react(int conn, bit is_release, int index, longint edge_index);
    for (int i = 0; i < reactions.size(); i++) begin
      if (int'(reactions[i].conn) == conn && reactions[i].is_release == is_release) begin
        if (is_release)
          schedule_release(conn, index, edge_index + longint'(reactions[i].offset));
        else
          push_grant(conn, int'(reactions[i].amount), edge_index + longint'(reactions[i].offset));
        reactions.delete(i);
        return;
      end
    end
  endfunction

  function automatic void check_sq_head(int conn, response_t item, logic [15:0] value, longint first_cycle);
    int low;
    low = int'(item.sq_index);
    if (sq_floor[conn] > low)
      low = sq_floor[conn];
    for (int k = low; k < sq_history[conn].size(); k++) begin
      if (longint'(sq_history[conn].at(k).accepted) > first_cycle - SQ_HEAD_TO_HEADER)
        break;
      if (sq_history[conn].at(k).value == value) begin
        sq_floor[conn] = k;
        return;
      end
    end
    fail($sformatf("CapsuleResp of connection %0d carries SQ head %h, not the SQHD of its completion (%h) or of a later one old enough",
                   conn, value, sq_history[conn].at(int'(item.sq_index)).value));
  endfunction

  function automatic void check_response(int conn, logic [223:0] header, longint edge_index, longint first_cycle);
    response_t item;
    logic [223:0] expected;
    logic [223:0] observed;
    bit is_c2h;
    longint latency;
    is_c2h = header[1:0] == KIND_C2H;
    if (response_expect[conn].size() == 0) begin
      fail($sformatf("%s header for connection %0d with no response pending: %h",
                     is_c2h ? "C2HData" : "CapsuleResp", conn, header));
      return;
    end
    item = response_expect[conn].at(0);
    if (item.is_c2h != is_c2h) begin
      fail($sformatf("response order of connection %0d: %s sent while the %s accepted at edge %0d is first",
                     conn, is_c2h ? "C2HData" : "CapsuleResp", item.is_c2h ? "descriptor" : "completion",
                     item.accepted));
      return;
    end
    expected = is_c2h ? expect_c2h(item.word) : expect_capsule(item.word);
    observed = header;
    if (!is_c2h)
      observed[SQHD_LOW +: 16] = '0;
    if (observed !== expected)
      fail($sformatf("%s header of connection %0d differs\n  expected %h\n  observed %h",
                     is_c2h ? "C2HData" : "CapsuleResp", conn, expected, observed));
    if (!is_c2h)
      check_sq_head(conn, item, header[SQHD_LOW +: 16], first_cycle);
    charge(conn, header_cost(header), first_cycle);
    if (item.timed) begin
      latency = first_cycle - longint'(item.accepted);
      latency_last = int'(latency);
      latency_count++;
      if (latency > latency_max)
        latency_max = int'(latency);
      if (latency > LATENCY_LIMIT && latency_case != "")
        fail($sformatf("%s: completion of connection %0d took %0d cycles to hdr_valid", latency_case, conn, latency));
      else if (latency > LATENCY_LIMIT)
        fail($sformatf("completion of connection %0d took %0d cycles to hdr_valid", conn, latency));
    end
    void'(response_expect[conn].pop());
    pending_pdus--;
    if (is_c2h) begin
      descriptors_held--;
      descriptors_queued[conn]--;
    end else begin
      completions_held--;
      completions_queued[conn]--;
    end
    react(conn, 1'b0, 0, edge_index);
  endfunction

  function automatic void check_r2t(int conn, logic [223:0] header, longint edge_index, longint first_cycle);
    write_t item;
    logic [223:0] expected;
    logic [223:0] observed;
    logic [15:0] ttag;
    int index;
    if (r2t_expect[conn].size() == 0) begin
      fail($sformatf("R2T header for connection %0d with no write command pending: %h", conn, header));
      return;
    end
    item = r2t_expect[conn].at(0);
    expected = expect_r2t(item.word);
    observed = header;
    observed[TTAG_LOW +: 16] = '0;
    if (observed !== expected)
      fail($sformatf("R2T header of connection %0d differs\n  expected %h\n  observed %h", conn, expected, observed));
    ttag = header[TTAG_LOW +: 16];
    index = int'(ttag[9:0]);
    if (ttag[15:11] != 5'd0)
      fail($sformatf("TTAG %h of connection %0d has upper bits set", ttag, conn));
    if (ttag[10] !== generation)
      fail($sformatf("TTAG %h of connection %0d carries generation %b, STATUS generation is %b",
                     ttag, conn, ttag[10], generation));
    if (tag_owner[index] >= 0)
      fail($sformatf("TTAG index %0d sent for connection %0d while outstanding for connection %0d",
                     index, conn, tag_owner[index]));
    tag_owner[index] = conn;
    apply_releases(conn, first_cycle - INPUT_TO_HEADER);
    if (r2t_sent[conn] - r2t_released[conn] >= r2t_limit_check[conn])
      fail($sformatf("connection %0d sent an R2T with %0d outstanding and limit %0d",
                     conn, r2t_sent[conn] - r2t_released[conn], r2t_limit_check[conn]));
    r2t_sent[conn]++;
    charge(conn, HEADER_COST, first_cycle);
    if (auto_release || auto_release_of[conn])
      schedule_release(conn, index, edge_index + (release_step ? release_delay_low + r2t_sent[conn] % 5
                                                                : random_range(release_delay_low, release_delay_high)));
    void'(r2t_expect[conn].pop());
    pending_pdus--;
    react(conn, 1'b1, index, edge_index);
  endfunction

  function automatic void note_header(logic [223:0] header, longint edge_index, longint first_cycle);
    int conn;
    if ($isunknown(header)) begin
      fail($sformatf("hdr_data unknown with hdr_valid high: %h", header));
      return;
    end
    conn = int'(header[11:2]);
    if (trace)
      $display("TRACE %0d header connection %0d kind %0d first seen %0d data %h", edge_index, conn, header[1:0], first_cycle, header);
    headers_total++;
    last_activity = edge_index;
    if (conn == watch_conn) begin
      watch_first.push_back(first_cycle);
      watch_order.push_back(headers_total);
    end
    case (header[1:0])
      KIND_CAPSULE, KIND_C2H: check_response(conn, header, edge_index, first_cycle);
      KIND_R2T: check_r2t(conn, header, edge_index, first_cycle);
      default: fail($sformatf("header of kind 3 for connection %0d", conn));
    endcase
  endfunction

  // STIMULUS FUNCTIONS

  function automatic void offer(int port, logic [143:0] word, longint not_before, bit timed);
    offers[port].push('{word: word, not_before: not_before, timed: timed});
  endfunction

  function automatic void check_conn(int conn);
    if (conn < 0 || conn >= CONNECTIONS) begin
      fail($sformatf("testbench used connection %0d", conn));
      finish_run();
    end
  endfunction

  function automatic void push_grant(int conn, int amount, longint not_before);
    check_conn(conn);
    offer(PORT_WIN, pack_window(conn, amount), not_before, 1'b0);
    grant_queued[conn] += longint'(amount);
    grants_pushed[conn] += longint'(amount);
  endfunction

  function automatic logic [143:0] make_word(int port, int conn, int length);
    logic [127:0] entry;
    logic [31:0] bits;
    check_conn(conn);
    bits = random_word();
    case (port)
      PORT_CPL: begin
        entry = random_wide();
        entry[79:64] = sq_next[conn];
        sq_next[conn] = sq_next[conn] + 16'd1;
        return pack_completion(conn, bits[5:0], entry);
      end
      PORT_C2H: begin
        if (length < 0)
          length = c2h_length_of[conn] != 0 ? c2h_length_of[conn] : random_range(c2h_length_low, c2h_length_high);
        return pack_c2h(conn, bits[15:0], random_word(), length, {random_word(), bits[31:16]}, bits[6]);
      end
      default:
        return pack_write_command(conn, bits[15:0], random_word(), random_word());
    endcase
  endfunction

  function automatic void send_completion(int conn, bit timed, longint not_before);
    offer(PORT_CPL, make_word(PORT_CPL, conn, 0), not_before, timed);
  endfunction

  function automatic void send_c2h(int conn, int length, longint not_before);
    offer(PORT_C2H, make_word(PORT_C2H, conn, length), not_before, 1'b0);
  endfunction

  function automatic void send_write(int conn, longint not_before);
    offer(PORT_WCMD, make_word(PORT_WCMD, conn, 0), not_before, 1'b0);
  endfunction

  function automatic void send_release(int conn, int index, logic tag_generation, longint not_before);
    offer(PORT_REL, pack_release(conn, index, tag_generation), not_before, 1'b0);
  endfunction

  function automatic longint pending_cost(int conn);
    longint total;
    total = 0;
    for (int i = 0; i < response_expect[conn].size(); i++)
      total += response_expect[conn].at(i).is_c2h ? c2h_cost(response_expect[conn].at(i).word) : HEADER_COST;
    total += longint'(HEADER_COST) * r2t_expect[conn].size();
    return total;
  endfunction

  // Grant each connection with pending work enough to send all of it.
  function automatic void open_windows();
    longint needed;
    longint have;
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (response_expect[c].size() == 0 && r2t_expect[c].size() == 0)
        continue;
      needed = pending_cost(c) + 1000;
      have = credit_now(c) + grant_queued[c];
      while (have < needed) begin
        push_grant(c, needed - have > 4000000 ? 4000000 : int'(needed - have), 0);
        have = credit_now(c) + grant_queued[c];
      end
    end
  endfunction

  function automatic void release_all();
    for (int index = 0; index < CONNECTIONS; index++)
      if (tag_owner[index] >= 0)
        send_release(tag_owner[index], index, generation, 0);
  endfunction

  function automatic int outstanding_tag(int conn, int skip);
    for (int index = 0; index < CONNECTIONS; index++) begin
      if (tag_owner[index] == conn) begin
        if (skip == 0)
          return index;
        skip--;
      end
    end
    return -1;
  endfunction

  function automatic int backlog(int port, int conn);
    case (port)
      PORT_CPL: return completions_queued[conn];
      PORT_C2H: return descriptors_queued[conn];
      default: return r2t_expect[conn].size();
    endcase
  endfunction

  function automatic void feed_port(int port);
    int best;
    int best_backlog;
    int count;
    int conn;
    if (feed_depth[port] == 0 || offers[port].size() != 0 || feed_list.size() == 0)
      return;
    best = -1;
    best_backlog = 0;
    count = feed_list.size();
    for (int i = 0; i < count; i++) begin
      conn = feed_list[(feed_next[port] + i) % count];
      if (backlog(port, conn) < feed_depth[port] && (best < 0 || backlog(port, conn) < best_backlog)) begin
        best = conn;
        best_backlog = backlog(port, conn);
      end
    end
    feed_next[port] = (feed_next[port] + 1) % count;
    if (best >= 0)
      offer(port, make_word(port, best, -1), 0, 1'b0);
  endfunction

  function automatic void keep_windows();
    int count;
    int conn;
    if (!keeper_on || offers[PORT_WIN].size() != 0 || keep_list.size() == 0)
      return;
    count = keep_list.size();
    for (int i = 0; i < count; i++) begin
      conn = keep_list[(keep_next + i) % count];
      if (credit_now(conn) + grant_queued[conn] - pending_cost(conn) < keeper_low) begin
        push_grant(conn, random_range(keeper_grant_low, keeper_grant_high), 0);
        keep_next = (keep_next + i + 1) % count;
        return;
      end
    end
  endfunction

  function automatic bit bench_quiet();
    if (pending_pdus != 0 || timed_releases.size() != 0 || hdr_valid === 1'b1)
      return 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (offers[p].size() != 0 || port_valid[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // CYCLE STEP

  // Every bench input changes on the falling edge of its clock, and every output is sampled
  // there, so a transfer is decided half a cycle before the rising edge that makes it.
  int               core_reset_age;
  longint           core_release_cycle;
  bit               sweep_watch;
  logic [PORTS-1:0] ready_risen;
  bit               hdr_waiting;
  logic [223:0]     hdr_held;
  longint           hdr_first;
  bit               unknown_reported;

  // A four-state simulator may see the clock's first step from X to 0 as a falling edge, so
  // nothing is stepped before the first rising edge.
  always @(negedge clk) if (cycle > 0) begin
    longint since;

    // RESET REQUESTS
    if (!rst_n)
      core_reset_age++;
    if (core_reset_request && rst_n) begin
      rst_n = 1'b0;
      core_reset_age = 0;
      model_core_reset();
    end else if (!core_reset_request && !rst_n) begin
      rst_n = 1'b1;
      model_core_release();
      core_release_cycle = cycle;
      sweep_watch = 1'b1;
      ready_risen = '0;
    end
    if (!rst_n && !presetn)
      power_on = 1'b1;

    // RESET RULES
    if (!rst_n && core_reset_age >= 1) begin
      if (port_ready !== '0)
        fail($sformatf("input readies %b in core reset", port_ready));
      if (hdr_valid !== 1'b0)
        fail("hdr_valid high in core reset");
    end
    if (rst_n && sweep_watch) begin
      since = cycle - core_release_cycle;
      for (int p = 0; p < PORTS; p++) begin
        if (port_ready[p] === 1'b1 && !ready_risen[p]) begin
          ready_risen[p] = 1'b1;
          if (since < READY_RISE_FIRST || since > READY_RISE_LAST)
            fail($sformatf("ready of port %0d rose %0d cycles after rst_n rose", p, since));
        end
      end
      if (hdr_valid !== 1'b0 && since < READY_RISE_FIRST)
        fail("hdr_valid high during the reset sweep");
      if (ready_risen == '1) begin
        sweep_watch = 1'b0;
        model_core_ready();
      end else if (since > READY_RISE_LAST) begin
        fail($sformatf("input readies %b still low %0d cycles after rst_n rose", port_ready, since));
        sweep_watch = 1'b0;
        model_core_ready();
      end
    end
    if (core_up && rst_n && !unknown_reported && ($isunknown(port_ready) || $isunknown(hdr_valid))) begin
      fail($sformatf("unknown control output: readies %b, hdr_valid %b", port_ready, hdr_valid));
      unknown_reported = 1'b1;
    end

    // STIMULUS
    if (rst_n && core_up) begin
      keep_windows();
      feed_port(PORT_C2H);
      feed_port(PORT_CPL);
      feed_port(PORT_WCMD);
    end
    for (int i = 0; i < timed_releases.size(); i++) begin
      if (longint'(timed_releases[i].due) <= cycle + 1) begin
        offer(PORT_REL, timed_releases[i].word, 0, 1'b0);
        timed_releases.delete(i);
        i--;
      end
    end
    if (limit_relax && pending_pdus == 0) begin
      for (int c = 0; c < CONNECTIONS; c++)
        r2t_limit_check[c] = r2t_limit[c];
      limit_relax = 1'b0;
    end

    // INPUT PORTS
    for (int p = 0; p < PORTS; p++) begin
      if (port_taken[p]) begin
        port_valid[p] = 1'b0;
        port_taken[p] = 1'b0;
      end
      if (!port_valid[p] && offers[p].size() != 0 && longint'(offers[p].at(0).not_before) <= cycle + 1) begin
        port_word[p] = offers[p].at(0).word;
        port_timed[p] = offers[p].at(0).timed;
        port_valid[p] = 1'b1;
        port_offered[p] = cycle + 1;
        void'(offers[p].pop());
      end
      if (port_valid[p] && port_ready[p] === 1'b1) begin
        port_taken[p] = 1'b1;
        port_accepted[p] = cycle + 1;
        port_waited[p] = cycle + 1 - port_offered[p];
        if (rst_n)
          note_transfer(p, port_word[p], cycle + 1, port_timed[p]);
        else
          note_dropped(p, port_word[p]);
      end
    end

    // HEADER PORT
    if (hdr_waiting && rst_n) begin
      if (hdr_valid !== 1'b1)
        fail("hdr_valid fell before hdr_ready");
      else if (hdr_data !== hdr_held)
        fail($sformatf("hdr_data changed while waiting for hdr_ready\n  held %h\n  now  %h", hdr_held, hdr_data));
    end
    if (hdr_valid === 1'b1 && !hdr_waiting)
      hdr_first = cycle + 1;
    case (hdr_mode)
      HDR_HIGH: hdr_ready = 1'b1;
      HDR_RANDOM: hdr_ready = random_percent(hdr_percent);
      HDR_TOGGLE: hdr_ready = ~hdr_ready;
      default: hdr_ready = 1'b0;
    endcase
    if (hdr_valid === 1'b1 && hdr_ready) begin
      if (rst_n)
        note_header(hdr_data, cycle + 1, hdr_first);
      hdr_waiting = 1'b0;
    end else begin
      hdr_waiting = hdr_valid === 1'b1 && rst_n;
      hdr_held = hdr_data;
    end
  end

  // WATCHDOG

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test=%s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // APB

  real apb_reset_time;
  real apb_last_end;
  bit  apb_active;
  bit  apb_after_reset;                  // next access is the first after presetn rose

  // apb_ready may hold its value until the first pclk edge after presetn falls.
  always @(negedge pclk) if ($realtime > 0) begin
    if (!rst_n && !presetn)
      power_on = 1'b1;
    if (!presetn && $realtime - apb_reset_time > 0.9 * pclk_period_ns && apb_ready !== 1'b0)
      fail("apb_ready high while presetn is asserted");
  end

  task automatic apb_reset_assert();
    @(negedge pclk);
    presetn = 1'b0;
    apb_reset_time = $realtime;
    model_apb_reset();
  endtask

  // The next access starts its setup phase in the first pclk cycle after the release.
  task automatic apb_reset_release();
    @(negedge pclk);
    presetn = 1'b1;
    apb_after_reset = 1'b1;
    apb_last_end = $realtime;
  endtask

  function automatic bit core_register(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_STALE_RELEASES, REG_CTX_QUANTUM, REG_CTX_R2T_LIMIT, REG_CTX_CREDIT, REG_CTX_DEFICIT, REG_CTX_STATE:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit refused_write(logic [11:0] address, logic [31:0] data);
    case ({address[11:2], 2'b00})
      REG_DEFAULT_QUANTUM, REG_CTX_QUANTUM: return data[17:0] == 18'd0;
      REG_DEFAULT_R2T_LIMIT, REG_CTX_R2T_LIMIT: return data[3:0] == 4'd0;
      default: return 1'b0;
    endcase
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits,
                            output bit aborted);
    bit first_after_reset;
    if ($realtime != apb_last_end)
      @(negedge pclk);
    while (!presetn)
      @(negedge pclk);
    first_after_reset = apb_after_reset;
    apb_after_reset = 1'b0;
    apb_active = 1'b1;
    aborted = 1'b0;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : '0;
    @(negedge pclk);
    apb_enable = 1'b1;
    forever begin
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_ready === 1'b1) begin
        read_data = apb_rdata;
        error = apb_slverr;
        break;
      end
      waits++;
      if (waits > 4 * APB_CORE_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h never ended", address));
        aborted = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_last_end = $realtime;
    apb_active = 1'b0;
    if (core_register(address) || write)
      last_activity = cycle;
    if (aborted)
      return;
    if ($isunknown(error) || (!write && $isunknown(read_data)))
      fail($sformatf("APB access to %h ended with unknown data %h or slverr %b", address, read_data, error));
    if (core_register(address) || (write && (address[11:2] == REG_DEFAULT_QUANTUM[11:2] ||
                                             address[11:2] == REG_DEFAULT_R2T_LIMIT[11:2]))) begin
      if (waits > apb_wait_max)
        apb_wait_max = waits;
      apb_miss_last = waits;
      if (apb_miss_on && waits > apb_miss_wait)
        apb_miss_wait = waits;
      if (waits > APB_CORE_WAIT_LIMIT)
        fail($sformatf("APB access to %h took %0d wait states", address, waits));
    end else if (waits > (first_after_reset ? 2 : 0)) begin
      fail($sformatf("APB access to local register %h took %0d wait states", address, waits));
    end
  endtask

  // An APB write also updates the reference state once it has ended without an error.
  task automatic write_register_checked(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    logic error;
    int waits;
    bit aborted;
    int old_limit;
    int conn;
    conn = apb_ctx_conn;
    old_limit = r2t_limit[conn];
    if ({address[11:2], 2'b00} == REG_CTX_R2T_LIMIT && !refused_write(address, data) && int'(data[3:0]) > r2t_limit_check[conn])
      r2t_limit_check[conn] = int'(data[3:0]);
    apb_access(1'b1, address, data, read_data, error, waits, aborted);
    if (aborted)
      return;
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h: slverr %b, expected %b", data, address, error, expect_error));
    if (error)
      return;
    case ({address[11:2], 2'b00})
      REG_DEFAULT_QUANTUM: begin
        apb_default_quantum = int'(data[17:0]);
        if (core_up)
          core_default_quantum = apb_default_quantum;
      end
      REG_DEFAULT_R2T_LIMIT: begin
        apb_default_limit = int'(data[3:0]);
        if (core_up)
          core_default_limit = apb_default_limit;
      end
      REG_CTX_CONN: apb_ctx_conn = int'(data[9:0]);
      REG_CTX_QUANTUM: quantum[conn] = int'(data[17:0]);
      REG_CTX_R2T_LIMIT: begin
        r2t_limit[conn] = int'(data[3:0]);
        if (r2t_limit[conn] < old_limit)
          limit_relax = 1'b1;
        else
          r2t_limit_check[conn] = r2t_limit[conn];
      end
      REG_STALE_RELEASES: stale_model = 0;
      default: ;
    endcase
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_register_checked(address, data, refused_write(address, data) || (core_register(address) && !core_up));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int waits;
    bit aborted;
    apb_access(1'b0, address, '0, value, error, waits, aborted);
    if (aborted)
      return;
    if (error !== (core_register(address) && !core_up))
      fail($sformatf("APB read of %h: slverr %b", address, error));
    if (error && value !== '0)
      fail($sformatf("APB read of %h ended with slverr and data %h", address, value));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic check_status(input string what);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== generation || value[31:3] !== '0)
      fail($sformatf("%s: STATUS reads %h, expected core ready and generation %b", what, value, generation));
  endtask

  task automatic select_context(int conn);
    if (apb_ctx_conn != conn)
      write_register(REG_CTX_CONN, conn);
  endtask

  // CTX_STATE of a connection with nothing in flight, and its hot bit where one is expected (0 or 1).
  task automatic check_state(int conn, int hot);
    logic [31:0] value;
    logic [15:0] head;
    int count;
    select_context(conn);
    read_register(REG_CTX_STATE, value);
    head = sq_history[conn].size() != 0 ? sq_history[conn].last().value : 16'h0;
    count = r2t_sent[conn] - r2t_release_total[conn];
    if (value[3:0] != count[3:0] || value[4] != (response_expect[conn].size() != 0) ||
        value[5] != (r2t_expect[conn].size() != 0) || value[15:7] != 9'd0 || value[31:16] != head)
      fail($sformatf("connection %0d: CTX_STATE reads %h, expected R2T count %0d, lists %b%b, SQ head %h",
                     conn, value, count, r2t_expect[conn].size() != 0, response_expect[conn].size() != 0, head));
    if (hot == 1 && value[6] != 1'b1)
      fail($sformatf("connection %0d: CTX_STATE reads %h, expected it hot", conn, value));
    if (hot == 0 && value[6] != 1'b0)
      fail($sformatf("connection %0d: CTX_STATE reads %h, expected it cold", conn, value));
  endtask

  // The context of a connection with nothing in flight must match the reference exactly.
  task automatic check_context(int conn);
    logic [31:0] value;
    select_context(conn);
    read_register(REG_CTX_CREDIT, value);
    if ($signed(value) != credit_now(conn))
      fail($sformatf("connection %0d: CTX_CREDIT reads %0d, grants less costs give %0d", conn, $signed(value), credit_now(conn)));
    check_state(conn, -1);
    read_register(REG_CTX_QUANTUM, value);
    if (value != quantum[conn])
      fail($sformatf("connection %0d: CTX_QUANTUM reads %0d, expected %0d", conn, value, quantum[conn]));
    read_register(REG_CTX_R2T_LIMIT, value);
    if (value != r2t_limit[conn])
      fail($sformatf("connection %0d: CTX_R2T_LIMIT reads %0d, expected %0d", conn, value, r2t_limit[conn]));
  endtask

  task automatic read_deficit(int conn, output longint deficit);
    logic [31:0] value;
    select_context(conn);
    read_register(REG_CTX_DEFICIT, value);
    deficit = longint'($signed(value));
  endtask

  // WAITS

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic report_pending();
    int shown;
    shown = 0;
    for (int c = 0; c < CONNECTIONS && shown < 8; c++) begin
      if (response_expect[c].size() != 0 || r2t_expect[c].size() != 0) begin
        $display("  connection %0d: %0d responses and %0d write commands pending, credit %0d, R2Ts out %0d of %0d",
                 c, response_expect[c].size(), r2t_expect[c].size(), credit_now(c),
                 r2t_sent[c] - r2t_release_total[c], r2t_limit[c]);
        shown++;
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (offers[p].size() != 0 || port_valid[p])
        $display("  port %0d: %0d words waiting, valid %b, ready %b", p, offers[p].size(), port_valid[p], port_ready[p]);
  endtask

  task automatic wait_drained(int limit, string what);
    longint start;
    start = cycle;
    while (!bench_quiet()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: work still pending after %0d cycles", what, limit));
        report_pending();
        return;
      end
    end
  endtask

  task automatic wait_sent(int conn, int limit, string what);
    longint start;
    start = cycle;
    while (response_expect[conn].size() != 0 || r2t_expect[conn].size() != 0 ||
           offers[PORT_CPL].size() != 0 || offers[PORT_C2H].size() != 0 || offers[PORT_WCMD].size() != 0 ||
           port_valid[PORT_CPL] || port_valid[PORT_C2H] || port_valid[PORT_WCMD]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: connection %0d still has work after %0d cycles", what, conn, limit));
        report_pending();
        return;
      end
    end
  endtask

  task automatic wait_drained_of(int conns [$], int limit);
    stop_traffic();
    foreach (conns[i])
      wait_sent(conns[i], limit, "connection drain");
    wait_port(PORT_REL, limit);
    while (timed_releases.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_idle(int count);
    wait_drained(20000, "idle");
    while (cycle - last_activity < count)
      @(posedge clk);
  endtask

  task automatic wait_core_up();
    while (!core_up)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_status_ready();
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 20 && value[0] !== 1'b1; i++)
      read_register(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail("STATUS[0] never set after the core reset");
  endtask

  function automatic void stop_traffic();
    for (int p = 0; p < PORTS; p++)
      feed_depth[p] = 0;
    keeper_on = 1'b0;
  endfunction

  // Send everything still pending, with credit and releases, and wait for it. Words still
  // waiting at a port for a hot-set entry arrive later, so credit is opened again until the
  // bench is quiet. Each outstanding tag is released once.
  task automatic drain(int limit);
    longint start;
    stop_traffic();
    hdr_mode = HDR_HIGH;
    auto_release = 1'b1;
    release_delay_low = 4;
    release_delay_high = 16;
    wait_cycles(4);
    release_all();
    start = cycle;
    while (!bench_quiet()) begin
      open_windows();
      wait_cycles(32);
      if (cycle - start > limit) begin
        fail($sformatf("drain: work still pending after %0d cycles", limit));
        report_pending();
        return;
      end
    end
    wait_cycles(64);
  endtask

  task automatic wait_port(int port, int limit);
    longint start;
    start = cycle;
    while (offers[port].size() != 0 || port_valid[port]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("words still waiting at port %0d after %0d cycles", port, limit));
        return;
      end
    end
  endtask

  task automatic final_checks(int conns [$]);
    logic [31:0] value;
    drain(30000);
    if (pending_pdus != 0)
      return;
    read_register(REG_STALE_RELEASES, value);
    if (value != stale_model)
      fail($sformatf("STALE_RELEASES reads %0d, the dropped releases number %0d", value, stale_model));
    foreach (conns[i])
      check_context(conns[i]);
  endtask

  // One port can only keep pace with the output, so the lists are filled with hdr_ready low.
  task automatic fill_lists(int count);
    hdr_mode = HDR_LOW;
    wait_cycles(count);
    hdr_mode = HDR_HIGH;
  endtask

  function automatic void setup_traffic(int conns [$]);
    foreach (conns[i])
      check_conn(conns[i]);
    feed_list = conns;
    keep_list = conns;
    keeper_on = 1'b1;
    keeper_low = 1000000;
    keeper_grant_low = 2000000;
    keeper_grant_high = 3000000;
  endfunction

  // RESETS

  task automatic power_on_reset();
    core_reset_request = 1'b1;
    repeat (4) @(negedge pclk);
    apb_reset_release();
    repeat (3) @(negedge pclk);
    core_reset_request = 1'b0;
    wait_core_up();
    wait_status_ready();
  endtask

  task automatic core_reset_pulse(int length);
    @(posedge clk);
    core_reset_request = 1'b1;
    wait_cycles(length);
    core_reset_request = 1'b0;
  endtask

  // TEST: WORKLOAD

  task automatic run_workload();
    int conns [$];
    longint start_count;
    longint start_appends;
    longint appends;
    longint count;
    longint idle_mark;
    real rate;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    logic [31:0] value;
    for (int i = 0; i < 16; i++)
      conns.push_back(16 + i * 61);
    setup_traffic(conns);
    feed_depth[PORT_CPL] = 24;
    feed_depth[PORT_C2H] = 12;
    feed_depth[PORT_WCMD] = 3;
    c2h_length_low = 64;
    c2h_length_high = 4096;
    auto_release = 1'b1;
    release_delay_low = 16;
    release_delay_high = 64;
    fill_lists(600);
    wait_cycles(400);

    // steady window
    start_count = headers_total;
    start_appends = appends_total;
    load_start = $realtime;
    wait_cycles(4000);
    count = headers_total - start_count;
    appends = appends_total - start_appends;
    load_end = $realtime;
    rate = 100.0 * real'(count) / 4000.0;
    $display("FIGURE header_rate_pct %0.2f", rate);
    $display("FIGURE append_rate_pct %0.2f", 100.0 * real'(appends) / 4000.0);
    if (count < 4000)
      fail($sformatf("%0d headers in 4000 cycles with 16 busy connections", count));
    if (appends < count - 64)
      fail($sformatf("%0d appends against %0d headers in the window: the lists drain", appends, count));

    // idle window
    drain(20000);
    wait_idle(64);
    idle_mark = last_activity;
    idle_start = $realtime;
    wait_cycles(2000);
    idle_end = $realtime;
    if (last_activity != idle_mark)
      fail("activity in the idle window");
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b0 || value[0] !== 1'b1)
      fail($sformatf("STATUS reads %h after 2,000 idle cycles, expected core ready and regions asleep", value));

    final_checks('{conns[0], conns[5], conns[10], conns[15]});
  endtask

  // TEST: LATENCY

  // A grant of 100,000 for a fresh connection, settled in its bank while the connection stays cold.
  task automatic open_window(int conn);
    push_grant(conn, 100000, 0);
    wait_port(PORT_WIN, 200);
    wait_cycles(20);
    select_context(conn);
    expect_register(REG_CTX_CREDIT, 32'(credit_now(conn)), $sformatf("CTX_CREDIT of connection %0d", conn));
    check_state(conn, 0);
  endtask

  // One timed completion transferred after grants of 1,000 for the same connection, one for each
  // gap and that many cycles before it, with the block asleep or idle and awake. Every edge is
  // planned, and a trial whose transfers land on other edges fails, since it tests nothing.
  task automatic grant_trial(string name, int conn, int gaps [$], bit asleep);
    string what;
    string state;
    string planned_text;
    string taken_text;
    longint planned [$];
    longint taken [$];
    longint completion_edge;
    longint seen;
    longint start;
    bit on_plan;
    int measured;
    logic [31:0] value;
    what = $sformatf("latency case %s d=%0d", name, gaps[0]);
    for (int i = 1; i < gaps.size(); i++)
      what = $sformatf("%s,%0d", what, gaps[i]);
    state = asleep ? "asleep" : "awake";

    // The grant port takes one word an edge, in order, so the gaps must fall.
    for (int i = 1; i < gaps.size(); i++)
      if (gaps[i] >= gaps[i - 1])
        fail($sformatf("%s: the gaps must fall from first to last", what));

    // idle
    if (asleep) begin
      wait_idle(SLEEP_CYCLES + 40);
      read_register(REG_STATUS, value);
      if (value[2] !== 1'b0)
        fail($sformatf("%s: STATUS reads %h with the block idle for %0d cycles", what, value, cycle - last_activity));
    end else begin
      // The regions stop 32 cycles after the work has drained, so 16 cycles after the last header
      // they still run.
      wait_idle(SLEEP_CYCLES / 2);
    end

    // grants, then the completion
    measured = latency_count;
    latency_case = {what, ", block ", state};
    completion_edge = cycle + 2 + longint'(gaps[0]);
    seen = port_accepted[PORT_WIN];
    foreach (gaps[i]) begin
      planned.push_back(completion_edge - longint'(gaps[i]));
      push_grant(conn, 1000, planned[i]);
    end
    send_completion(conn, 1'b1, completion_edge);

    // The driver moves a port at the falling edge, so sampling at each rising edge sees every
    // grant transfer.
    start = cycle;
    while (offers[PORT_WIN].size() != 0 || port_valid[PORT_WIN]) begin
      @(posedge clk);
      if (port_accepted[PORT_WIN] != seen) begin
        seen = port_accepted[PORT_WIN];
        taken.push_back(seen);
      end
      if (cycle - start > 100) begin
        fail($sformatf("%s: grants still waiting after 100 cycles", what));
        break;
      end
    end
    wait_port(PORT_CPL, 100);

    // edges against the plan
    on_plan = taken.size() == planned.size() && port_accepted[PORT_CPL] == completion_edge;
    foreach (planned[i])
      planned_text = i == 0 ? $sformatf("%0d", planned[i]) : $sformatf("%s,%0d", planned_text, planned[i]);
    foreach (taken[i]) begin
      taken_text = i == 0 ? $sformatf("%0d", taken[i]) : $sformatf("%s,%0d", taken_text, taken[i]);
      if (on_plan && taken[i] != planned[i])
        on_plan = 1'b0;
    end
    if (!on_plan)
      fail($sformatf("%s: grants transferred at edges %s and completion at edge %0d, planned %s and %0d",
                     what, taken_text, port_accepted[PORT_CPL], planned_text, completion_edge));
    wait_drained(200, what);
    latency_case = "";
    if (latency_count != measured + 1)
      fail($sformatf("%s: no latency measured for connection %0d", what, conn));
    else
      $display("%s: %0d cycles, block %s", what, latency_last, state);
  endtask

  // How many of the connections touched so far the hot set holds.
  task automatic count_hot(output int hot);
    logic [31:0] value;
    hot = 0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (!touched[c])
        continue;
      select_context(c);
      read_register(REG_CTX_STATE, value);
      if (value[6] === 1'b1)
        hot++;
    end
  endtask

  // Every hot-set entry but the one the block keeps free ends up holding an idle connection, so that
  // the next cold claim takes the last free entry.
  task automatic idle_fill(int fill [$]);
    int hot;
    foreach (fill[i])
      push_grant(fill[i], 1000, 0);
    wait_port(PORT_WIN, 400);
    foreach (fill[i])
      send_completion(fill[i], 1'b0, 0);
    wait_drained(4000, "idle fill");
    wait_cycles(500);

    count_hot(hot);
    if (hot != HOT_ENTRIES - 1)
      fail($sformatf("idle fill: %0d connections hot, expected %0d", hot, HOT_ENTRIES - 1));
  endtask

  // One timed completion of a cold connection with one R2T outstanding, transferred gap cycles after
  // the release of that R2T and, with a grant, one cycle after a grant of 1,000, with the block
  // asleep. A release takes longer than a grant to reach the context, so the gap decides whether the
  // two arrive there together. Every edge is planned, as in grant_trial.
  task automatic release_trial(string name, int conn, int gap, bit with_grant);
    string what;
    int tag;
    int measured;
    longint release_edge;
    longint grant_edge;
    longint completion_edge;
    longint grant_before;
    string grant_planned;
    string grant_taken;
    logic [31:0] value;
    what = $sformatf("latency case %s r=%0d %s", name, gap, with_grant ? "with grant" : "alone");

    // the outstanding R2T
    tag = outstanding_tag(conn, 0);
    if (tag < 0 || outstanding_tag(conn, 1) >= 0 || r2t_sent[conn] - r2t_release_total[conn] != 1) begin
      fail($sformatf("%s: connection %0d does not hold exactly one outstanding R2T", what, conn));
      return;
    end
    foreach (timed_releases[i])
      if (word_conn(PORT_REL, timed_releases[i].word) == conn)
        fail($sformatf("%s: a release of connection %0d is already scheduled", what, conn));

    // cold, with the R2T counted
    select_context(conn);
    read_register(REG_CTX_STATE, value);
    if (value[6] !== 1'b0 || value[3:0] !== 4'd1)
      fail($sformatf("%s: CTX_STATE of connection %0d reads %h, expected it cold with one R2T out",
                     what, conn, value));

    // idle
    wait_idle(SLEEP_CYCLES + 40);
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b0)
      fail($sformatf("%s: STATUS reads %h with the block idle for %0d cycles", what, value, cycle - last_activity));

    // release, grant, then the completion
    measured = latency_count;
    latency_case = {what, ", block asleep"};
    release_edge = cycle + 2;
    completion_edge = release_edge + longint'(gap);
    grant_edge = completion_edge - 1;
    grant_before = port_accepted[PORT_WIN];
    send_release(conn, tag, generation, release_edge);
    if (with_grant)
      push_grant(conn, 1000, grant_edge);
    send_completion(conn, 1'b1, completion_edge);
    wait_port(PORT_REL, 100);
    wait_port(PORT_WIN, 100);
    wait_port(PORT_CPL, 100);

    // Each port carries at most one word of the trial, so its last transfer is that word's.
    grant_planned = with_grant ? $sformatf("%0d", grant_edge) : "none";
    grant_taken = port_accepted[PORT_WIN] != grant_before ? $sformatf("%0d", port_accepted[PORT_WIN]) : "none";
    if (port_accepted[PORT_REL] != release_edge || port_accepted[PORT_CPL] != completion_edge ||
        grant_taken != grant_planned)
      fail($sformatf("%s: release, grant and completion transferred at edges %0d, %s and %0d, planned %0d, %s and %0d",
                     what, port_accepted[PORT_REL], grant_taken, port_accepted[PORT_CPL],
                     release_edge, grant_planned, completion_edge));
    if (tag_owner[tag] >= 0)
      fail($sformatf("%s: release of index %0d not taken for connection %0d", what, tag, conn));
    wait_drained(200, what);
    latency_case = "";
    if (latency_count != measured + 1)
      fail($sformatf("%s: no latency measured for connection %0d", what, conn));
    else
      $display("%s: %0d cycles, block asleep", what, latency_last);
  endtask

  task automatic run_latency();
    int gaps [3] = '{1, 2, 4};
    int pairs [3][$] = '{'{3, 1}, '{2, 1}, '{4, 3}};
    int release_gaps [4] = '{7, 8, 9, 8};
    bit release_grants [4] = '{1'b1, 1'b1, 1'b1, 1'b0};
    int conns [$];
    int fill [$];
    int conn;
    int trials;
    int hot;
    logic [31:0] value;
    for (int trial = 0; trial < 20; trial++) begin
      conn = trial < 14 ? 40 + trial * 37 : 40 + (trial - 14) * 37;
      conns.push_back(conn);
      if (credit_now(conn) + grant_queued[conn] < 100)
        push_grant(conn, 2000 + trial, 0);
      if (trial % 5 == 0) begin
        wait_idle(SLEEP_CYCLES + 40);
        read_register(REG_STATUS, value);
        if (value[2] !== 1'b0)
          fail($sformatf("STATUS reads %h with the block idle for %0d cycles", value, cycle - last_activity));
      end else begin
        wait_idle(SLEEP_CYCLES + 1 + trial % 12);
      end
      send_completion(conn, 1'b1, 0);
      wait_drained(200, "latency trial");
    end

    // case A, a grant just before the completion
    trials = 0;
    conn = 600;
    foreach (gaps[i]) begin
      open_window(conn);
      open_window(conn + 1);
      grant_trial("A", conn, '{gaps[i]}, 1'b1);
      grant_trial("A", conn + 1, '{gaps[i]}, 1'b0);
      conn += 2;
      trials += 2;
    end

    // case C, two grants just before the completion
    // These trials go before case B, because from the first fill on the block keeps only one entry
    // free.
    conn = 900;
    foreach (pairs[i]) begin
      count_hot(hot);
      if (hot >= HOT_ENTRIES - 1)
        fail($sformatf("latency case C: %0d connections hot before connection %0d, expected at most %0d",
                       hot, conn, HOT_ENTRIES - 2));
      open_window(conn);
      grant_trial("C", conn, pairs[i], 1'b1);
      conn++;
      trials++;
    end

    // case B, the claim taking the last free entry
    // No new fill goes between the asleep and the awake trial. The first claim starts an eviction
    // that frees another entry before its header, which leaves the hot set as the fill did.
    for (int k = 0; k < HOT_ENTRIES; k++)
      fill.push_back(700 + k);
    conn = 800;
    foreach (gaps[i]) begin
      idle_fill(fill);
      open_window(conn);
      open_window(conn + 1);
      grant_trial("B", conn, '{gaps[i]}, 1'b1);
      grant_trial("B", conn + 1, '{gaps[i]}, 1'b0);
      conn += 2;
      trials += 2;
    end

    // case C with the fill, two grants before the claim of the last free entry
    idle_fill(fill);
    open_window(903);
    grant_trial("C with the fill", 903, '{3, 1}, 1'b1);
    trials++;

    // case D, a release and a grant before the completion of a cold connection with an R2T out
    // Automatic releases stay off, so that each R2T is released only by its trial. One fill makes
    // the four connections cold, and each stays cold until its own completion claims an entry.
    auto_release = 1'b0;
    foreach (release_gaps[i]) begin
      auto_release_of[920 + i] = 1'b0;
      open_window(920 + i);
      send_write(920 + i, 0);
      wait_sent(920 + i, 400, "latency case D");
    end
    fill.delete();
    for (int k = 0; k < HOT_ENTRIES; k++)
      fill.push_back(940 + k);
    idle_fill(fill);
    foreach (release_gaps[i]) begin
      release_trial("D", 920 + i, release_gaps[i], release_grants[i]);
      trials++;
    end

    if (latency_count != 20 + trials)
      fail($sformatf("%0d completion latencies measured of %0d", latency_count, 20 + trials));
    $display("FIGURE cpl_latency_cycles %0d", latency_max);
    final_checks('{conns[0], conns[7], conns[14], 600, 805, 731, 903, 920});
  endtask

  // TEST: STREAMS

  task automatic stream_window(int port, string name);
    longint start_count;
    longint count;
    hdr_mode = HDR_LOW;
    feed_depth[port] = port == PORT_CPL ? 80 : 40;
    for (int i = 0; i < 800; i++) begin
      if ((port == PORT_CPL ? completions_held : descriptors_held) >= (port == PORT_CPL ? 500 : 250))
        break;
      @(posedge clk);
    end
    hdr_mode = HDR_HIGH;
    wait_cycles(100);
    start_count = headers_total;
    wait_cycles(1500);
    count = headers_total - start_count;
    $display("FIGURE %s_stream_rate_pct %0.2f", name, 100.0 * real'(count) / 1500.0);
    if (count < 1500)
      fail($sformatf("%s stream: %0d headers in 1500 cycles", name, count));
    drain(10000);
  endtask

  task automatic run_streams();
    int conns [$];
    for (int i = 0; i < 8; i++)
      conns.push_back(300 + i * 89);
    setup_traffic(conns);
    c2h_length_low = 64;
    c2h_length_high = 2048;
    stream_window(PORT_C2H, "c2h");
    keeper_on = 1'b1;
    stream_window(PORT_CPL, "cpl");
    final_checks('{conns[0], conns[3], conns[7]});
  endtask

  // TEST: ORDER

  // Two entries go to one connection d cycles apart, so that the second is appended in each cycle
  // around the pop of the first while that one is alone in its list.
  task automatic run_order();
    int first_port [5] = '{PORT_C2H, PORT_CPL, PORT_C2H, PORT_CPL, PORT_WCMD};
    int second_port [5] = '{PORT_CPL, PORT_C2H, PORT_C2H, PORT_CPL, PORT_WCMD};
    int conns [$];
    int conn;
    longint start;
    for (int c = 90; c < 95; c++)
      push_grant(c, 1000000, 0);
    for (int c = 100; c < 170; c++)
      push_grant(c, 100000, 0);
    auto_release = 1'b1;
    release_delay_low = 4;
    release_delay_high = 20;
    wait_drained(1000, "order grants");
    for (int variant = 0; variant < 5; variant++) begin
      for (int offset = 0; offset < 14; offset++) begin
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          if (offset == 0 && first_port[variant] == second_port[variant])
            continue;
          conn = repeat_index == 0 ? 100 + variant * 14 + offset : 90 + variant;
          start = cycle + 3;
          if (first_port[variant] == PORT_C2H)
            send_c2h(conn, random_range(0, 512), start);
          else
            offer(first_port[variant], make_word(first_port[variant], conn, 0), start, 1'b0);
          if (second_port[variant] == PORT_C2H)
            send_c2h(conn, random_range(0, 512), start + offset);
          else
            offer(second_port[variant], make_word(second_port[variant], conn, 0), start + offset, 1'b0);
          wait_drained(400, $sformatf("order variant %0d offset %0d", variant, offset));
          wait_cycles(repeat_index == 0 ? 4 : 1);
        end
      end
    end
    for (int c = 90; c < 95; c++)
      conns.push_back(c);
    conns.push_back(100);
    conns.push_back(169);
    final_checks(conns);
  endtask

  // TEST: DRR

  task automatic set_quantum(int conn, int value);
    select_context(conn);
    write_register(REG_CTX_QUANTUM, value);
  endtask

  task automatic set_limit(int conn, int value);
    select_context(conn);
    write_register(REG_CTX_R2T_LIMIT, value);
  endtask

  // Each connection is kept backlogged with descriptors of its own length, within an even part of the
  // descriptor share, and granted whenever its credit falls low. Headers are held while the lists fill,
  // and the bytes sent over the last window are compared with the reference model's under the same feed
  // (tb/txs_drr_expected.svh).
  task automatic drr_compare(int index, int base);
    int conns [$];
    longint start [$];
    longint bytes_sent;
    longint expected;
    longint tolerance;
    longint off;
    longint worst;
    for (int i = 0; i < DRR_CONNECTIONS[index]; i++) begin
      conns.push_back(base + i);
      c2h_length_of[base + i] = DRR_LENGTH[index][i];
      if (quantum[base + i] != DRR_QUANTUM[index][i])
        set_quantum(base + i, DRR_QUANTUM[index][i]);
    end
    setup_traffic(conns);
    keeper_low = DRR_GRANT_BELOW;
    keeper_grant_low = DRR_GRANT;
    keeper_grant_high = DRR_GRANT;
    keep_next = 0;
    feed_next[PORT_C2H] = 0;
    feed_depth[PORT_C2H] = C2H_POOL / conns.size();
    fill_lists(DRR_FILL_CYCLES);
    wait_cycles(DRR_SETTLE_CYCLES);
    foreach (conns[i])
      start.push_back(sent_bytes[conns[i]]);
    wait_cycles(DRR_COUNT_CYCLES);

    // per connection against the model
    worst = 0;
    foreach (conns[i]) begin
      bytes_sent = sent_bytes[conns[i]] - start[i];
      expected = DRR_MODEL_BYTES[index][i];
      tolerance = longint'(HEADER_COST + DRR_LENGTH[index][i] + DRR_QUANTUM[index][i]);
      if (expected / 20 > tolerance)
        tolerance = expected / 20;
      off = bytes_sent > expected ? bytes_sent - expected : expected - bytes_sent;
      if (1000 * off / expected > worst)
        worst = 1000 * off / expected;
      $display("DRR %s connection %0d quantum %0d DATAL %0d: %0d bytes, model %0d, tolerance %0d",
               DRR_NAME[index], conns[i], DRR_QUANTUM[index][i], DRR_LENGTH[index][i], bytes_sent, expected, tolerance);
      if (off > tolerance)
        fail($sformatf("drr %s: connection %0d (quantum %0d, DATAL %0d) sent %0d bytes in %0d cycles, the reference model %0d, beyond the tolerance of %0d",
                       DRR_NAME[index], conns[i], DRR_QUANTUM[index][i], DRR_LENGTH[index][i], bytes_sent,
                       DRR_COUNT_CYCLES, expected, tolerance));
    end
    $display("FIGURE drr_%s_off_pct %0.1f", DRR_NAME[index], real'(worst) / 10.0);
    drain(20000);
    foreach (conns[i])
      c2h_length_of[conns[i]] = 0;
  endtask

  task automatic run_drr();
    int heavy [$];
    int light [$];
    int mixed [$];
    int all [$];
    longint heavy_start;
    longint light_start;
    longint heavy_count;
    longint light_count;
    longint bytes_start [$];
    longint bytes_total;
    longint bytes_low;
    longint deficit;
    real ratio;
    logic [31:0] value;

    // quantum and limit of 0 refused
    write_register_checked(REG_DEFAULT_QUANTUM, 32'h0, 1'b1);
    write_register_checked(REG_DEFAULT_QUANTUM, 32'h0004_0000, 1'b1);
    expect_register(REG_DEFAULT_QUANTUM, DEFAULT_QUANTUM_RESET, "DEFAULT_QUANTUM after refused writes");
    write_register_checked(REG_DEFAULT_R2T_LIMIT, 32'h10, 1'b1);
    expect_register(REG_DEFAULT_R2T_LIMIT, DEFAULT_R2T_LIMIT_RESET, "DEFAULT_R2T_LIMIT after a refused write");
    select_context(7);
    write_register_checked(REG_CTX_QUANTUM, 32'h0, 1'b1);
    write_register_checked(REG_CTX_R2T_LIMIT, 32'hF0, 1'b1);
    expect_register(REG_CTX_QUANTUM, DEFAULT_QUANTUM_RESET, "CTX_QUANTUM after a refused write");
    expect_register(REG_CTX_R2T_LIMIT, DEFAULT_R2T_LIMIT_RESET, "CTX_R2T_LIMIT after a refused write");

    // weighted quanta: 40,960 against 4,096 with 4,096-byte descriptors
    for (int i = 0; i < 6; i++) begin
      heavy.push_back(200 + i);
      light.push_back(206 + i);
      set_quantum(200 + i, 40960);
    end
    all = {heavy, light};
    setup_traffic(all);
    feed_depth[PORT_C2H] = 12;
    c2h_length_low = 4096;
    c2h_length_high = 4096;
    fill_lists(300);
    wait_cycles(500);
    heavy_start = 0;
    light_start = 0;
    foreach (heavy[i])
      heavy_start += sent_headers[heavy[i]];
    foreach (light[i])
      light_start += sent_headers[light[i]];
    wait_cycles(3000);
    heavy_count = -heavy_start;
    light_count = -light_start;
    foreach (heavy[i])
      heavy_count += sent_headers[heavy[i]];
    foreach (light[i])
      light_count += sent_headers[light[i]];
    ratio = light_count > 0 ? real'(heavy_count) / real'(light_count) : 0.0;
    $display("FIGURE drr_weight_ratio %0.2f", ratio);
    if (ratio < 9.0 || ratio > 11.2)
      fail($sformatf("quanta 40,960 and 4,096 gave %0d and %0d headers, not about 10:1", heavy_count, light_count));
    drain(20000);

    // bytes per connection against the reference model
    for (int index = 0; index < DRR_CASES; index++)
      drr_compare(index, 250 + 20 * index);

    // PDUs larger than one and two quanta, under contention
    for (int i = 0; i < 6; i++) begin
      mixed.push_back(220 + i);
      set_quantum(220 + i, 1000);
      c2h_length_of[220 + i] = i < 3 ? 1500 : 2500;
    end
    setup_traffic(mixed);
    feed_depth[PORT_C2H] = 6;
    feed_depth[PORT_CPL] = 3;
    wait_cycles(300);
    foreach (mixed[i])
      bytes_start.push_back(sent_bytes[mixed[i]]);
    wait_cycles(2000);
    bytes_total = 0;
    bytes_low = -1;
    foreach (mixed[i]) begin
      bytes_total += sent_bytes[mixed[i]] - bytes_start[i];
      if (bytes_low < 0 || sent_bytes[mixed[i]] - bytes_start[i] < bytes_low)
        bytes_low = sent_bytes[mixed[i]] - bytes_start[i];
    end
    if (bytes_low * 6 * 5 < bytes_total * 2)
      fail($sformatf("a connection with PDUs above its quantum sent %0d bytes of %0d over six", bytes_low, bytes_total));
    drain(20000);

    // one PDU above the quantum leaves its debt
    set_quantum(230, 1000);
    set_quantum(231, 1000);
    push_grant(230, 10000, 0);
    push_grant(231, 10000, 0);
    send_c2h(230, 2500, cycle + 20);
    wait_idle(40);
    send_c2h(231, 1500, 0);
    wait_idle(40);
    read_deficit(230, deficit);
    if (deficit != -2524 && deficit != 1000 - 2524)
      fail($sformatf("connection 230: deficit %0d after a 2,524-byte PDU with quantum 1,000", deficit));
    read_deficit(231, deficit);
    if (deficit != -1524 && deficit != 1000 - 1524)
      fail($sformatf("connection 231: deficit %0d after a 1,524-byte PDU with quantum 1,000", deficit));

    // 512 KiB C2HData with 256 KiB of credit and nothing in flight
    push_grant(235, 262144, 0);
    send_c2h(235, 524288, cycle + 10);
    wait_drained(200, "C2HData larger than the credit");

    // 1 MiB C2HData, then completions
    push_grant(240, 2000000, 0);
    send_c2h(240, MAX_DATA_LENGTH, 0);
    wait_drained(200, "1 MiB C2HData");
    send_completion(240, 1'b1, 0);
    wait_drained(200, "completion after 1 MiB");
    wait_cycles(6);
    send_completion(240, 1'b1, 0);
    wait_idle(SLEEP_CYCLES + 20);
    send_completion(240, 1'b1, 0);
    wait_drained(200, "completion after sleep");
    if (latency_count != 3)
      fail($sformatf("%0d completion latencies measured after the 1 MiB C2HData, expected 3", latency_count));

    // Three 1 MiB C2HData at quantum 1 reach the deficit floor. A round advance in the cycle of the
    // last pick adds the quantum one cycle later.
    set_quantum(245, 1);
    push_grant(245, 4000000, 0);
    for (int i = 0; i < 3; i++)
      send_c2h(245, MAX_DATA_LENGTH, 0);
    wait_drained(400, "three 1 MiB C2HData");
    read_deficit(245, deficit);
    if (deficit != DEFICIT_FLOOR && deficit != DEFICIT_FLOOR + 1)
      fail($sformatf("connection 245: deficit %0d after three 1 MiB C2HData at quantum 1", deficit));
    check_status("STATUS after the weighted rounds");
    final_checks('{200, 206, 220, 225, 230, 231, 235, 240, 245});

    in_round_pairs(300);
  endtask

  // A connection in the round whose other list can go right after its pick is granted again in the
  // next cycle when no other entry is in the round (Mirepoix-TXS specification, section Pick). After a
  // core reset with a default quantum of 1, HOT_ENTRIES connections take every entry and keep them,
  // since no other connection claims one. Each takes a turn with 12 completions and 12 write commands
  // and the largest quantum, while the others keep 8,192-byte C2HData, whose cost against a quantum of
  // 1 keeps them out of the round and ready for the fallback. The turn's work arrives with hdr_ready
  // low, so that both of its lists have a head when the picks resume, and one advance puts the
  // connection alone in the round. It is then picked on one list and, in the next cycle, on the other,
  // and both lists come round again together five cycles later, so its response and R2T headers leave
  // in pairs with no other header between the two. If its entry dropped out of the round after each of
  // its picks, the fallback would grant another connection between them, and the two lists would stay
  // apart. After its turn a 1 MiB C2HData spends the connection's deficit, and its quantum goes back to
  // 1. Each entry is held by one of the connections, so each entry has a turn, whatever the order of
  // the claims.
  localparam int IN_ROUND_PAIRS = 12;

  task automatic in_round_pairs(int base);
    int all [$];
    int conn;
    int pairs;
    int fewest;
    longint start;
    longint headers;
    watchdog_cycles = cycle + 60000;
    for (int k = 0; k < HOT_ENTRIES; k++)
      all.push_back(base + k);
    fresh_hot_set(1, 15);
    foreach (all[i]) begin
      c2h_length_of[all[i]] = 8192;
      push_grant(all[i], 4000000, 0);
    end
    wait_port(PORT_WIN, 400);
    auto_release = 1'b1;
    release_step = 1'b0;
    release_delay_low = 4;
    release_delay_high = 16;
    setup_traffic(all);
    feed_depth = '{default: 0};
    feed_depth[PORT_C2H] = 2;
    hdr_mode = HDR_HIGH;
    wait_cycles(400);
    fewest = 2 * IN_ROUND_PAIRS;
    foreach (all[i]) begin
      conn = all[i];
      feed_list = all;
      feed_list.delete(i);
      start = cycle;
      while (response_expect[conn].size() != 0 || (offers[PORT_C2H].size() != 0 &&
             word_conn(PORT_C2H, offers[PORT_C2H].at(0).word) == conn)) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail($sformatf("in-round pairs: connection %0d still has C2HData after %0d cycles", conn, 4000));
          return;
        end
      end
      hdr_mode = HDR_LOW;
      set_quantum(conn, 262143);
      wait_cycles(16);
      for (int n = 0; n < IN_ROUND_PAIRS; n++) begin
        send_completion(conn, 1'b0, 0);
        send_write(conn, 0);
      end
      wait_port(PORT_CPL, 400);
      wait_port(PORT_WCMD, 400);
      wait_cycles(100);
      watch_first.delete();
      watch_order.delete();
      watch_conn = conn;
      hdr_mode = HDR_HIGH;
      start = cycle;
      while (response_expect[conn].size() != 0 || r2t_expect[conn].size() != 0) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail($sformatf("in-round pairs: connection %0d still has work after %0d cycles", conn, 4000));
          watch_conn = -1;
          return;
        end
      end
      watch_conn = -1;
      pairs = 0;
      for (int k = 1; k < watch_order.size(); k++)
        if (watch_order[k] == watch_order[k - 1] + 1)
          pairs++;
      if (pairs < fewest)
        fewest = pairs;
      if (pairs < IN_ROUND_PAIRS - 2)
        fail($sformatf("in-round pairs: connection %0d, alone in the round with both lists, sent %0d of its %0d headers right after its own, expected at least %0d",
                       conn, pairs, watch_order.size(), IN_ROUND_PAIRS - 2));
      set_quantum(conn, 1);
      headers = sent_headers[conn];
      send_c2h(conn, MAX_DATA_LENGTH, 0);
      start = cycle;
      while (sent_headers[conn] == headers || response_expect[conn].size() != 0) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail($sformatf("in-round pairs: the 1 MiB C2HData of connection %0d not sent after %0d cycles", conn, 4000));
          return;
        end
      end
    end
    $display("in-round pairs: at least %0d of %0d headers followed their connection's own in each of %0d turns",
             fewest, 2 * IN_ROUND_PAIRS, HOT_ENTRIES);
    final_checks(all);
    foreach (all[i])
      c2h_length_of[all[i]] = 0;
  endtask

  // TEST: R2T

  task automatic run_r2t();
    int churn [$];
    int churned;
    int tag;
    int other;
    int count;
    int reset_conns [3] = '{304, 305, 306};
    logic old_generation;
    for (int c = 300; c < 310; c++)
      push_grant(c, 100000, 0);
    auto_release = 1'b0;
    wait_drained(200, "R2T grants");

    // limit and one release
    for (int i = 0; i < 8; i++)
      send_write(300, 0);
    wait_cycles(150);
    if (r2t_sent[300] != DEFAULT_R2T_LIMIT_RESET)
      fail($sformatf("connection 300 sent %0d R2Ts for 8 write commands with limit 4", r2t_sent[300]));
    tag = outstanding_tag(300, 0);
    send_release(300, tag, generation, 0);
    wait_cycles(60);
    if (r2t_sent[300] != DEFAULT_R2T_LIMIT_RESET + 1)
      fail($sformatf("connection 300 sent %0d R2Ts after one release, expected 5", r2t_sent[300]));

    // stale releases: wrong connection, older generation, never sent
    tag = outstanding_tag(300, 0);
    send_release(301, tag, generation, 0);
    send_release(300, tag, ~generation, 0);
    send_release(302, 17, generation, 0);
    wait_cycles(60);
    if (r2t_sent[300] != DEFAULT_R2T_LIMIT_RESET + 1)
      fail($sformatf("connection 300 sent %0d R2Ts after stale releases, expected 5", r2t_sent[300]));
    expect_register(REG_STALE_RELEASES, 3, "STALE_RELEASES after three stale releases");
    write_register(REG_STALE_RELEASES, 32'h0);
    expect_register(REG_STALE_RELEASES, 0, "STALE_RELEASES after a clear");

    // two write commands with limit 2 get distinct tags
    set_limit(303, 2);
    send_write(303, 0);
    send_write(303, 0);
    wait_sent(303, 200, "R2Ts with limit 2");
    tag = outstanding_tag(303, 0);
    other = outstanding_tag(303, 1);
    if (tag < 0 || other < 0 || tag == other)
      fail($sformatf("connection 303 holds tags %0d and %0d", tag, other));
    send_release(303, tag, generation, 0);
    wait_cycles(20);
    send_release(303, tag, generation, 0);
    wait_cycles(20);
    expect_register(REG_STALE_RELEASES, 1, "STALE_RELEASES after a repeated release");

    // limit of 15
    set_limit(307, 15);
    for (int i = 0; i < 20; i++)
      send_write(307, 0);
    wait_cycles(200);
    if (r2t_sent[307] != 15)
      fail($sformatf("connection 307 sent %0d R2Ts for 20 write commands with limit 15", r2t_sent[307]));

    // Over 1,024 write commands pass through other connections while these R2Ts stay out,
    // so an index freed too early is taken again whatever order the pool allocates in.
    for (int c = 350; c < 366; c++) begin
      churn.push_back(c);
      auto_release_of[c] = 1'b1;
    end
    release_delay_low = 4;
    release_delay_high = 12;
    setup_traffic(churn);
    feed_depth[PORT_WCMD] = 4;
    churned = 0;
    for (int i = 0; i < 60 && churned < 1100; i++) begin
      wait_cycles(100);
      churned = 0;
      foreach (churn[k])
        churned += r2t_sent[churn[k]];
    end
    if (churned < 1100)
      fail($sformatf("only %0d R2Ts sent on 16 connections with quick releases", churned));
    wait_drained_of(churn, 2000);

    // write-command share: held until released, so exactly 256 are taken
    for (int c = 310; c < 342; c++)
      push_grant(c, 100000, 0);
    for (int k = 0; k < 300; k++)
      send_write(310 + k % 32, 0);
    for (int i = 0; i < 50 && writes_held < WRITE_POOL; i++)
      wait_cycles(100);
    wait_cycles(100);
    if (writes_held != WRITE_POOL)
      fail($sformatf("%0d write commands held with 300 offered and none released, expected the share of %0d",
                     writes_held, WRITE_POOL));

    // stale releases after a core reset
    foreach (reset_conns[i])
      for (int k = 0; k < 5; k++)
        send_write(reset_conns[i], 0);
    wait_cycles(120);
    old_generation = generation;
    core_reset_pulse(12);
    wait_core_up();
    wait_status_ready();
    foreach (old_tags[i])
      send_release(old_tags[i].conn, old_tags[i].index, old_tags[i].generation, 0);
    send_release(304, old_tags[0].index, ~old_generation, 0);
    count = old_tags.size() + 1;
    wait_port(PORT_REL, 1000);
    wait_cycles(20);
    expect_register(REG_STALE_RELEASES, count, "STALE_RELEASES after releases from before the core reset");
    foreach (reset_conns[i])
      push_grant(reset_conns[i], 50000, 0);
    for (int k = 0; k < 6; k++)
      send_write(304, 0);
    wait_cycles(150);
    if (r2t_sent[304] != DEFAULT_R2T_LIMIT_RESET)
      fail($sformatf("connection 304 sent %0d R2Ts after the core reset, expected its limit 4", r2t_sent[304]));
    final_checks('{300, 301, 302, 303, 304, 307});
    entry_sweep(960);
  endtask

  // After a core reset 32 fresh connections each claim their own hot-set entry, since no entry is
  // evicted while one is free. Each in turn then takes, alone:
  // - a grant of 30 bytes with a completion and an R2T waiting, so both lists go one cycle apart and
  //   the second charge leaves credit at -18,
  // - eleven more R2Ts every five cycles, with releases 3 to 7 cycles after each header, so that some
  //   release is applied in the cycle of an R2T pick. Each release is sent again 20 cycles later,
  //   and that copy must be dropped, because no write command of the connection can take the freed
  //   index meanwhile.
  task automatic entry_sweep(int base);
    int conn;
    longint start;
    write_register(REG_DEFAULT_R2T_LIMIT, 15);
    core_reset_pulse(10);
    wait_core_up();
    wait_status_ready();
    release_step = 1'b1;
    release_twice = 1'b1;
    release_delay_low = 3;
    for (int k = 0; k < 32; k++) begin
      conn = base + k;
      auto_release_of[conn] = 1'b1;
      send_completion(conn, 1'b0, 0);
      for (int i = 0; i < 12; i++)
        send_write(conn, 0);
      wait_port(PORT_WCMD, 200);
      wait_port(PORT_CPL, 200);
      wait_cycles(20);

      // both lists one cycle apart, then credit below zero
      watch_conn = conn;
      watch_first.delete();
      push_grant(conn, 30, 0);
      start = cycle;
      while (watch_first.size() < 2 && cycle - start < 200)
        @(posedge clk);
      if (watch_first.size() < 2)
        fail($sformatf("connection %0d: %0d headers after a grant of 30 bytes", conn, watch_first.size()));
      else if (watch_first[1] - watch_first[0] != 1)
        fail($sformatf("connection %0d: with both lists ready its headers came %0d cycles apart",
                       conn, watch_first[1] - watch_first[0]));
      watch_conn = -1;
      select_context(conn);
      expect_register(REG_CTX_CREDIT, 32'(credit_now(conn)), $sformatf("CTX_CREDIT of connection %0d below zero", conn));

      // R2T picks meeting releases
      push_grant(conn, 100000, 0);
      wait_sent(conn, 400, "entry sweep");
      while (timed_releases.size() != 0)
        @(posedge clk);
      wait_port(PORT_REL, 200);
      wait_cycles(20);
      check_state(conn, 1);
    end
    release_step = 1'b0;
    release_twice = 1'b0;
    final_checks('{base, base + 22, base + 31});
  endtask

  // TEST: REFILL

  task automatic run_refill();
    int conns [$];
    int busy [$];
    int checked [$];
    int conn;
    int tag;
    longint start;
    longint cold_edge;
    watchdog_cycles = 90000;
    auto_release = 1'b0;

    // grants around the refill of a cold connection
    for (int k = 0; k < 10; k++) begin
      conn = 500 + k;
      start = cycle + 4;
      send_completion(conn, 1'b0, start);
      push_grant(conn, 100 + k, start + k - 2);
      wait_drained(400, "grant at refill");
      checked.push_back(conn);
    end

    // releases around the refill of a cold connection with an R2T out
    for (int k = 0; k < 8; k++) begin
      conn = 520 + k;
      set_limit(conn, 1);
      push_grant(conn, 10000, 0);
      send_write(conn, 0);
      wait_idle(48);
      tag = outstanding_tag(conn, 0);
      start = cycle + 4;
      send_write(conn, start);
      send_release(conn, tag, generation, start + k - 2);
      wait_drained(400, "release at refill");
      checked.push_back(conn);
    end

    // grants and releases around the write-back of a connection whose list empties
    for (int k = 0; k < 10; k++) begin
      conn = 540 + k;
      push_grant(conn, 5000, 0);
      send_completion(conn, 1'b0, cycle + 8);
      reactions.push_back('{conn: conn[9:0], is_release: 1'b0, offset: k, amount: 7 + k});
      wait_drained(400, "grant at write-back");
      conn = 560 + k;
      set_limit(conn, 1);
      push_grant(conn, 5000, 0);
      send_write(conn, cycle + 8);
      reactions.push_back('{conn: conn[9:0], is_release: 1'b1, offset: k, amount: 0});
      wait_drained(400, "release at write-back");
      wait_cycles(30);
      send_write(conn, 0);
      wait_drained(400, "R2T after release at write-back");
      checked.push_back(540 + k);
    end
    checked.push_back(560);
    checked.push_back(569);

    // 200 busy connections with grants arriving throughout
    for (int c = 600; c < 800; c++) begin
      conns.push_back(c);
      push_grant(c, 200000, 0);
    end
    auto_release = 1'b1;
    release_delay_low = 8;
    release_delay_high = 40;
    for (int round = 0; round < 6; round++) begin
      foreach (conns[i]) begin
        case ((round + i) % 4)
          0, 2: send_completion(conns[i], 1'b0, 0);
          1: send_c2h(conns[i], random_range(0, 512), 0);
          default: send_write(conns[i], 0);
        endcase
        if (i % 4 == 0)
          push_grant(conns[(i * 7 + round) % 200], random_range(1, 50), 0);
      end
    end
    wait_drained(30000, "200 busy connections");
    checked.push_back(600);
    checked.push_back(673);
    checked.push_back(799);

    // one cold connection while 128 others stay busy
    for (int c = 800; c < 928; c++) begin
      busy.push_back(c);
      push_grant(c, 3000000, 0);
    end
    push_grant(1000, 5000, 0);
    wait_port(PORT_WIN, 10000);
    setup_traffic(busy);
    feed_depth[PORT_C2H] = 4;
    c2h_length_low = 4096;
    c2h_length_high = 4096;
    fill_lists(400);
    wait_cycles(400);
    send_completion(1000, 1'b0, 0);
    served_edge[1000] = -1;
    while (port_valid[PORT_CPL] || offers[PORT_CPL].size() != 0)
      @(posedge clk);
    cold_edge = port_accepted[PORT_CPL];
    while (served_edge[1000] < 0 && cycle - cold_edge < 3000)
      @(posedge clk);
    if (served_edge[1000] < 0)
      fail("cold connection 1000 not served in 3000 cycles while 128 connections stay busy");
    else
      $display("FIGURE cold_service_cycles %0d", served_edge[1000] - cold_edge);
    checked.push_back(1000);
    checked.push_back(800);
    final_checks(checked);
    victim_order(860);
    waiting_refill(100);

    // waiting connections, cases A to D, each after a core reset
    for (int k = 0; k < 4; k++) begin
      fresh_hot_set(k < 2 ? DEFAULT_QUANTUM_RESET : 192, k == 1 ? 1 : DEFAULT_R2T_LIMIT_RESET);
      case (k)
        0, 1: waiting_blocked(200 + 100 * k, k == 1);
        2: waiting_busy(400);
        default: waiting_arrivals(500, '{1, 2, 3, 4, 5, 6, 7, 8});
      endcase
    end
    $display("FIGURE waiting_service_cycles %0d", waiting_max);
    final_checks('{500, 531, 540});
  endtask

  // Victim kinds in a full hot set with the output stage holding the picks. After a core reset the
  // connections base to base+31 claim entries 0 to 31 in turn. Connection base keeps a debt far below
  // its quantum of 1, base+1 fills the output stage and holds the round, base+5 has no credit, and the
  // others are fresh, with a deficit of 0. A first cold append must evict the blocked base+5, and a
  // second the lowest entry out of the round, base.
  task automatic victim_order(int base);
    int first_cold;
    int second_cold;
    int conns [$];
    first_cold = base + 40;
    second_cold = base + 41;
    core_reset_pulse(10);
    wait_core_up();
    wait_status_ready();

    // debt in entry 0
    set_quantum(base, 1);
    push_grant(base, 300000, 0);
    send_c2h(base, 200000, 0);
    wait_drained(400, "debt before the victim choice");

    // output stage filled by entry 1
    hdr_mode = HDR_LOW;
    push_grant(base + 1, 1000, 0);
    for (int i = 0; i < 10; i++)
      send_completion(base + 1, 1'b0, 0);
    wait_cycles(120);

    // work in every entry, credit in all but entry 5
    for (int i = 0; i < 3; i++)
      send_completion(base, 1'b0, 0);
    for (int k = 2; k < 32; k++) begin
      if (k != 5)
        push_grant(base + k, 1000, 0);
      send_completion(base + k, 1'b0, 0);
      send_completion(base + k, 1'b0, 0);
    end
    wait_port(PORT_CPL, 400);
    wait_port(PORT_WIN, 400);
    wait_cycles(40);

    // blocked entry first, then the lowest entry out of the round
    push_grant(first_cold, 1000, 0);
    push_grant(second_cold, 1000, 0);
    wait_port(PORT_WIN, 100);
    send_completion(first_cold, 1'b0, 0);
    wait_port(PORT_CPL, 400);
    wait_cycles(60);
    send_completion(second_cold, 1'b0, 0);
    wait_port(PORT_CPL, 400);
    wait_cycles(60);
    check_state(base + 5, 0);
    check_state(base, 0);
    check_state(base + 1, 1);
    check_state(base + 2, 1);
    check_state(base + 4, 1);
    check_state(first_cold, 1);
    check_state(second_cold, 1);

    hdr_mode = HDR_HIGH;
    for (int k = 0; k < 6; k++)
      conns.push_back(base + k);
    conns.push_back(first_cold);
    conns.push_back(second_cold);
    final_checks(conns);
  endtask

  // Eight connections at quantum 2,400 claim entries 0 to 7 and hold most rounds, and 24 fillers take
  // entries 8 to 31 out of the round. A cold connection then arrives every 200 cycles, so its stalled
  // claim evicts an entry out of the round. The first filler is watched: an entry claimed or refilled
  // with a deficit of 0 must not be taken as out of the round before its first pick, so the filler is
  // never seen evicted again after a refill before it sends.
  task automatic waiting_refill(int base);
    int members [$];
    int fillers [$];
    int cold [$];
    int watched;
    int next_cold;
    int requeued;
    bit stream_on;
    bit seen_cold;
    bit refilled;
    longint stream_start;
    longint poll_start;
    longint cold_start;
    longint refill_start;
    longint served;
    longint stint;
    longint stint_max;
    logic [31:0] value;

    write_register(REG_DEFAULT_QUANTUM, 48);
    core_reset_pulse(10);
    wait_core_up();
    wait_status_ready();
    for (int k = 0; k < 8; k++) begin
      members.push_back(base + k);
      set_quantum(base + k, 2400);
    end
    for (int k = 0; k < 24; k++)
      fillers.push_back(base + 8 + k);
    for (int k = 0; k < 100; k++)
      cold.push_back(base + 40 + k);
    watched = fillers[0];

    // Members claim entries 0 to 7 before any credit arrives, so no entry holds the round and each
    // takes its quantum at the advances that follow.
    feed_list = members;
    feed_depth[PORT_CPL] = 40;
    feed_depth[PORT_C2H] = 20;
    c2h_length_low = 0;
    c2h_length_high = 0;
    hdr_mode = HDR_LOW;
    wait_cycles(300);
    setup_traffic({members, fillers, cold});
    feed_list = members;
    wait_port(PORT_WIN, 400);

    // fillers in entries 8 to 31
    foreach (fillers[i]) begin
      for (int k = 0; k < 3; k++)
        send_c2h(fillers[i], random_range(100, 200), 0);
      send_completion(fillers[i], 1'b0, 0);
    end
    wait_port(PORT_C2H, 2000);
    wait_cycles(100);
    hdr_mode = HDR_HIGH;

    // cold stream
    stream_on = 1'b1;
    stream_start = cycle;
    next_cold = 0;
    fork
      while (stream_on) begin
        send_completion(cold[next_cold], 1'b0, 0);
        send_completion(cold[next_cold], 1'b0, 0);
        next_cold = (next_cold + 1) % cold.size();
        wait_cycles(200);
      end
    join_none

    // CTX_STATE[6] of the watched connection
    watch_conn = watched;
    watch_first.delete();
    select_context(watched);
    requeued = 0;
    stint_max = 0;
    seen_cold = 1'b0;
    refilled = 1'b0;
    cold_start = 0;
    refill_start = 0;
    while (cycle - stream_start < 6000) begin
      poll_start = cycle;
      read_register(REG_CTX_STATE, value);

      // A header first seen more than six cycles after a poll began was picked after that poll.
      served = -1;
      foreach (watch_first[i])
        if (served < 0 && watch_first[i] > cold_start + 6)
          served = watch_first[i];
      stint = 0;
      if (seen_cold && served >= 0) begin
        if (refilled)
          stint = served - refill_start;
        seen_cold = 1'b0;
        refilled = 1'b0;
      end else if (refilled && value[6] == 1'b0) begin
        stint = cycle - refill_start;
        requeued++;
        refilled = 1'b0;
        cold_start = poll_start;
      end else if (seen_cold && value[6] == 1'b1) begin
        refilled = 1'b1;
        refill_start = cold_start;
      end else if (value[6] == 1'b0 && (seen_cold || response_expect[watched].size() != 0)) begin
        seen_cold = 1'b1;
        cold_start = poll_start;
      end
      if (stint > REFILL_WAIT_LIMIT)
        fail($sformatf("connection %0d waited %0d cycles from a refill to its first pick or next eviction",
                       watched, stint));
      if (stint > stint_max)
        stint_max = stint;
    end
    if (refilled && cycle - refill_start > REFILL_WAIT_LIMIT)
      fail($sformatf("connection %0d still unpicked %0d cycles after a refill", watched, cycle - refill_start));
    stream_on = 1'b0;
    watch_conn = -1;
    $display("FIGURE refilled_wait_cycles %0d", stint_max);
    if (requeued != 0)
      fail($sformatf("connection %0d was evicted again after a refill before its first pick, %0d times", watched, requeued));

    // Every connection evicted with work must leave once the cold stream stops.
    drain(8000);
    if (pending_pdus != 0)
      return;
    final_checks('{members[0], watched, fillers[23], cold[0]});
  endtask

  // WAITING CONNECTIONS

  // A core reset with the given DEFAULT values, so that the next connections claim entries 0 up in turn.
  task automatic fresh_hot_set(int default_quantum, int default_limit);
    if (apb_default_quantum != default_quantum)
      write_register(REG_DEFAULT_QUANTUM, default_quantum);
    if (apb_default_limit != default_limit)
      write_register(REG_DEFAULT_R2T_LIMIT, default_limit);
    core_reset_pulse(10);
    wait_core_up();
    wait_status_ready();
    keep_next = 0;
    feed_next = '{default: 0};
  endtask

  // The first of the connections found cold with work, which an eviction has put in the waiting FIFO.
  task automatic find_waiting(int conns [$], string what, output int found);
    logic [31:0] value;
    found = -1;
    foreach (conns[i]) begin
      select_context(conns[i]);
      read_register(REG_CTX_STATE, value);
      if (found < 0 && value[6] == 1'b0 && value[5:4] != 2'b00)
        found = conns[i];
      if (found >= 0)
        break;
    end
    if (found < 0)
      fail($sformatf("%s: no connection was evicted with work", what));
  endtask

  // The connection must send a header within WAITING_LIMIT cycles. Its context goes to the log when it
  // does not.
  task automatic wait_header(int conn, string what);
    longint start;
    longint count;
    logic [31:0] state;
    logic [31:0] credit_value;
    start = cycle;
    count = sent_headers[conn];
    while (sent_headers[conn] == count && cycle - start < WAITING_LIMIT)
      @(posedge clk);
    if (cycle - start > waiting_max)
      waiting_max = cycle - start;
    if (sent_headers[conn] != count)
      return;
    select_context(conn);
    read_register(REG_CTX_STATE, state);
    read_register(REG_CTX_CREDIT, credit_value);
    fail($sformatf("%s: connection %0d sent nothing in %0d cycles, CTX_STATE %h, CTX_CREDIT %0d",
                   what, conn, WAITING_LIMIT, state, $signed(credit_value)));
  endtask

  // Cases A and B. Every entry holds a blocked connection with work left: its credit of 1 spent on one
  // CapsuleResp with a second completion left (A), or an R2T out at its limit of 1, the release held
  // back, with a second write command waiting (B). A cold completion with no credit evicts one of them,
  // which a grant (A) or that release (B) then lets go.
  task automatic waiting_blocked(int base, bit by_limit);
    int held [$];
    int waiting;
    string what;
    what = by_limit ? "waiting case B, every entry blocked, then R2T room from a release"
                    : "waiting case A, every entry blocked by credit, then a grant";
    auto_release = 1'b0;
    for (int k = 0; k < HOT_ENTRIES; k++) begin
      held.push_back(base + k);
      push_grant(base + k, by_limit ? 100000 : 1, 0);
    end
    wait_port(PORT_WIN, 200);
    foreach (held[i]) begin
      for (int n = 0; n < 2; n++) begin
        if (by_limit)
          send_write(held[i], 0);
        else
          send_completion(held[i], 1'b0, 0);
      end
    end
    wait_port(PORT_WCMD, 400);
    wait_port(PORT_CPL, 400);
    wait_cycles(40);
    send_completion(base + 40, 1'b0, 0);
    wait_port(PORT_CPL, 400);
    wait_cycles(40);
    find_waiting(held, what, waiting);
    if (waiting < 0)
      return;
    if (by_limit)
      send_release(waiting, outstanding_tag(waiting, 0), generation, 0);
    else
      push_grant(waiting, 1000, 0);
    wait_header(waiting, what);
  endtask

  // Case C. Every entry but one holds a connection that keeps completions refilled before its list
  // drains, and connection base, with a credit of 1, is the only blocked entry. With hdr_ready low a cold
  // completion with credit evicts it, and it gets a grant while the others, the cold one among them, stay
  // busy. The quantum is small, so that each round is short, and each list holds more completions than
  // a round takes from it, so that no entry empties and frees itself.
  task automatic waiting_busy(int base);
    int busy [$];
    int waiting;
    int cold;
    longint start;
    logic [31:0] value;
    waiting = base;
    cold = base + 40;
    push_grant(waiting, 1, 0);
    send_completion(waiting, 1'b0, 0);
    send_completion(waiting, 1'b0, 0);
    start = cycle;
    while (sent_headers[waiting] == 0 && cycle - start < 400)
      @(posedge clk);
    if (sent_headers[waiting] == 0)
      fail($sformatf("waiting case C: connection %0d sent nothing with a credit of 1", waiting));
    for (int k = 1; k < HOT_ENTRIES; k++)
      busy.push_back(base + k);
    setup_traffic(busy);
    feed_depth[PORT_CPL] = 12;
    push_grant(cold, 100000, 0);
    fill_lists(450);
    hdr_mode = HDR_LOW;

    // eviction of the blocked entry
    send_completion(cold, 1'b0, 0);
    start = cycle;
    while (response_expect[cold].size() == 0 && cycle - start < 400)
      @(posedge clk);
    wait_cycles(60);
    select_context(waiting);
    read_register(REG_CTX_STATE, value);
    if (value[6] !== 1'b0)
      fail($sformatf("waiting case C: connection %0d still hot after the cold completion of %0d, CTX_STATE %h",
                     waiting, cold, value));

    feed_list.push_back(cold);
    push_grant(waiting, 100000, 0);
    hdr_mode = HDR_HIGH;
    wait_header(waiting, "waiting case C, every other entry busy, then a grant");
    stop_traffic();
  endtask

  // Case D, review case R2-1. Every entry holds a connection at quantum 192 whose list is filled to
  // eight completions with hdr_ready low and then refilled before it drains, with hdr_ready high in
  // about half the cycles. Cold connections with credit arrive one at a time, each once the one before
  // has sent. Often the connection evicted for a new arrival appends again within a few dozen cycles,
  // while the new entry, claimed with a deficit of 0, is the lowest one out of the round. Which arrival
  // meets that depends on the timing, so there are eight, and the first that sends nothing ends the case.
  task automatic waiting_arrivals(int base, int seeds [$]);
    int busy [$];
    int cold;
    longint sent;
    for (int k = 0; k < HOT_ENTRIES; k++)
      busy.push_back(base + k);
    setup_traffic(busy);
    feed_depth[PORT_CPL] = 8;
    hdr_mode = HDR_LOW;
    wait_cycles(400);
    seed_random(seeds[0]);
    hdr_mode = HDR_RANDOM;
    hdr_percent = 50;
    wait_cycles(200);
    foreach (seeds[i]) begin
      seed_random(seeds[i]);
      cold = base + 40 + i;
      sent = sent_headers[cold];
      push_grant(cold, 100000, 0);
      send_completion(cold, 1'b0, 0);
      wait_header(cold, $sformatf("waiting case D, R2-1 arrival %0d, seed %0d", i, seeds[i]));
      if (sent_headers[cold] == sent)
        break;
    end
    stop_traffic();
    hdr_mode = HDR_HIGH;
  endtask

  // TEST: BACKPRESSURE

  task automatic run_backpressure();
    int conns [$];
    longint start_count;
    for (int i = 0; i < 12; i++)
      conns.push_back(400 + i * 5);
    setup_traffic(conns);
    feed_depth[PORT_CPL] = 100;
    feed_depth[PORT_C2H] = 100;
    feed_depth[PORT_WCMD] = 3;
    c2h_length_low = 0;
    c2h_length_high = 1024;
    auto_release = 1'b1;
    release_delay_low = 10;
    release_delay_high = 40;

    hdr_mode = HDR_TOGGLE;
    wait_cycles(1000);
    hdr_mode = HDR_RANDOM;
    hdr_percent = 30;
    wait_cycles(1000);

    // held low until the pool shares fill
    hdr_mode = HDR_LOW;
    wait_cycles(1200);
    if (completions_held < COMPLETION_POOL || descriptors_held < C2H_POOL)
      fail($sformatf("%0d completions and %0d descriptors held after 1200 cycles of hdr_ready low",
                     completions_held, descriptors_held));
    hdr_mode = HDR_HIGH;
    start_count = headers_total;
    wait_cycles(100);
    if (headers_total - start_count != 100)
      fail($sformatf("%0d headers in the 100 cycles after hdr_ready returned", headers_total - start_count));

    hdr_mode = HDR_RANDOM;
    hdr_percent = 70;
    wait_cycles(1000);
    final_checks('{conns[0], conns[6], conns[11]});
  endtask

  // TEST: WAKE

  task automatic wake_trial(int gap, bit [PORTS-1:0] ports, int index);
    longint start;
    int tag;
    if (ports[PORT_REL]) begin
      send_write(700, 0);
      wait_drained(200, "wake setup");
    end
    tag = outstanding_tag(700, 0);
    wait_idle(gap);
    start = cycle + 2;
    if (ports[PORT_CPL])
      send_completion(702, 1'b0, start);
    if (ports[PORT_C2H])
      send_c2h(703, random_range(0, 4096), start);
    if (ports[PORT_WCMD])
      send_write(704, start);
    if (ports[PORT_REL])
      send_release(700, tag, generation, start);
    if (ports[PORT_WIN])
      push_grant(701, 3 + index, start);
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && port_accepted[p] != start)
        fail($sformatf("port %0d not taken in the first cycle after %0d idle cycles", p, gap));
    wait_drained(300, "wake trial");
  endtask

  task automatic run_wake();
    int gaps [11] = '{33, 34, 35, 36, 37, 38, 40, 44, 52, 64, 100};
    logic [31:0] value;
    for (int c = 700; c < 706; c++)
      push_grant(c, c == 701 ? 10 : 1000000, 0);
    auto_release_of[704] = 1'b1;
    release_delay_low = 4;
    release_delay_high = 12;
    foreach (gaps[k])
      wake_trial(gaps[k], '1, k);
    for (int p = 0; p < PORTS; p++)
      wake_trial(40, PORTS'(1) << p, 20 + p);

    // asleep, then APB core access first
    wait_idle(SLEEP_CYCLES + 40);
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b0)
      fail($sformatf("STATUS reads %h with the block idle", value));
    select_context(705);
    wait_idle(SLEEP_CYCLES + 10);
    write_register(REG_CTX_QUANTUM, 999);
    expect_register(REG_CTX_QUANTUM, 999, "CTX_QUANTUM written first after sleep");
    wait_idle(SLEEP_CYCLES + 10);
    expect_register(REG_CTX_CREDIT, 1000000, "CTX_CREDIT read first after sleep");

    // awake while work waits for credit, then for R2T room
    send_completion(706, 1'b0, 0);
    wait_cycles(200);
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b1)
      fail($sformatf("STATUS reads %h while a completion waits for credit", value));
    push_grant(706, 1000, 0);
    wait_sent(706, 200, "completion after a grant");
    push_grant(707, 10000, 0);
    for (int i = 0; i < 5; i++)
      send_write(707, 0);
    wait_cycles(200);
    if (r2t_sent[707] != DEFAULT_R2T_LIMIT_RESET)
      fail($sformatf("connection 707 sent %0d R2Ts for 5 write commands with limit 4", r2t_sent[707]));
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b1)
      fail($sformatf("STATUS reads %h while a write command waits for R2T room", value));
    send_release(707, outstanding_tag(707, 0), generation, 0);
    wait_sent(707, 200, "R2T after a release");
    wait_idle(SLEEP_CYCLES + 40);
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b0)
      fail($sformatf("STATUS reads %h once the waiting work has left", value));
    final_checks('{700, 701, 702, 703, 704, 705, 706, 707});
  endtask

  // TEST: APB

  // 96 connections at quantum 48 are fed one completion at a time, so nearly every completion is a
  // cold append whose entry empties after one header. With the 32 entries full, each emptied entry
  // is evicted at once, and a core access waits behind that stream of evictions.
  task automatic eviction_churn();
    int conns [$];
    int reads;
    longint start;
    logic [31:0] value;
    write_register(REG_DEFAULT_QUANTUM, 48);
    core_reset_pulse(10);
    wait_core_up();
    wait_status_ready();
    for (int k = 0; k < 96; k++)
      conns.push_back(600 + k);
    setup_traffic(conns);
    feed_depth[PORT_CPL] = 1;

    // context reads back to back
    start = cycle;
    reads = 0;
    while (cycle - start < 6000) begin
      if (reads % 8 == 0)
        select_context(conns[(reads / 8) % conns.size()]);
      read_register(REG_CTX_STATE, value);
      if (value[15:7] !== 9'd0)
        fail($sformatf("CTX_STATE of connection %0d reads %h under eviction churn", apb_ctx_conn, value));
      reads++;
    end
    final_checks('{conns[0], conns[47], conns[95]});
  endtask

  task automatic run_apb();
    logic [11:0] unmapped [7] = '{12'h008, 12'h00C, 12'h01C, 12'h038, 12'h0FC, 12'h800, 12'hFFC};
    logic [31:0] value;
    logic [15:0] head;
    longint start;
    int stream [$];

    // reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(12'h003, ID_VALUE, "ID with address bits [1:0] set");
    check_status("STATUS after power-on");
    expect_register(REG_DEFAULT_QUANTUM, DEFAULT_QUANTUM_RESET, "DEFAULT_QUANTUM reset value");
    expect_register(REG_DEFAULT_R2T_LIMIT, DEFAULT_R2T_LIMIT_RESET, "DEFAULT_R2T_LIMIT reset value");
    expect_register(REG_STALE_RELEASES, 0, "STALE_RELEASES reset value");
    expect_register(REG_CTX_CONN, 0, "CTX_CONN reset value");
    expect_register(REG_CTX_QUANTUM, DEFAULT_QUANTUM_RESET, "CTX_QUANTUM of connection 0 after the sweep");
    expect_register(REG_CTX_R2T_LIMIT, DEFAULT_R2T_LIMIT_RESET, "CTX_R2T_LIMIT of connection 0 after the sweep");
    expect_register(REG_CTX_CREDIT, 0, "CTX_CREDIT of connection 0 after the sweep");
    expect_register(REG_CTX_DEFICIT, 0, "CTX_DEFICIT of connection 0 after the sweep");
    expect_register(REG_CTX_STATE, 0, "CTX_STATE of connection 0 after the sweep");

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 0, "unmapped address");
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, "unmapped address after a write");
    end
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_STATUS, 32'h0);
    check_status("STATUS after a write");

    // local registers
    write_register(REG_CTX_CONN, 32'hFFFF_F3FF);
    expect_register(REG_CTX_CONN, 32'h3FF, "CTX_CONN holds bits [9:0]");
    write_register(REG_DEFAULT_QUANTUM, 32'hFFFC_2345);
    expect_register(REG_DEFAULT_QUANTUM, 32'h2345, "DEFAULT_QUANTUM holds bits [17:0]");
    write_register(REG_DEFAULT_QUANTUM, DEFAULT_QUANTUM_RESET);
    write_register(REG_DEFAULT_R2T_LIMIT, 32'hFFFF_FFF7);
    expect_register(REG_DEFAULT_R2T_LIMIT, 32'h7, "DEFAULT_R2T_LIMIT holds bits [3:0]");
    write_register(REG_DEFAULT_R2T_LIMIT, DEFAULT_R2T_LIMIT_RESET);

    // cold context
    select_context(517);
    expect_register(REG_CTX_STATE, 0, "CTX_STATE of a cold connection");
    write_register(REG_CTX_QUANTUM, 32'hFFFC_0309);
    expect_register(REG_CTX_QUANTUM, 32'h309, "CTX_QUANTUM of a cold connection");
    write_register(REG_CTX_R2T_LIMIT, 9);
    expect_register(REG_CTX_R2T_LIMIT, 9, "CTX_R2T_LIMIT of a cold connection");
    push_grant(517, 5000, 0);
    wait_cycles(20);
    expect_register(REG_CTX_CREDIT, 5000, "CTX_CREDIT of a cold connection after a grant");

    // credit saturation
    push_grant(518, 16777215, 0);
    push_grant(518, 100, 0);
    wait_cycles(20);
    select_context(518);
    expect_register(REG_CTX_CREDIT, CREDIT_MAX, "CTX_CREDIT after grants past the range");
    send_completion(518, 1'b0, 0);
    wait_drained(200, "completion with saturated credit");
    push_grant(518, 16777215, 0);
    wait_cycles(20);
    expect_register(REG_CTX_CREDIT, CREDIT_MAX, "CTX_CREDIT of a hot connection after a grant past the range");

    // Two grants that pass the range together while the entry of a cold completion fills. A small
    // grant just ahead of the completion holds the refill behind its memory update, so the fill lasts
    // long enough. The charge may come before or after the saved grants, so the credit ends at the
    // top or 24 below it.
    for (int k = 0; k < 6; k++) begin
      start = cycle + 4;
      send_completion(522 + k, 1'b0, start);
      push_grant(522 + k, 5, start - 1);
      push_grant(522 + k, 16777215, start + k);
      push_grant(522 + k, 100, start + k + 1);
      wait_drained(400, "grants past the range at refill");
      select_context(522 + k);
      read_register(REG_CTX_CREDIT, value);
      if ($signed(value) != CREDIT_MAX && $signed(value) != CREDIT_MAX - HEADER_COST)
        fail($sformatf("connection %0d: CTX_CREDIT reads %0d after a completion and grants that pass the range",
                       522 + k, $signed(value)));
      grant_recent[522 + k].clear();
      credit[522 + k] = longint'($signed(value));
    end

    // hot context, blocked by credit
    for (int i = 0; i < 3; i++)
      send_completion(519, 1'b0, 0);
    wait_cycles(40);
    select_context(519);
    head = sq_history[519].last().value;
    expect_register(REG_CTX_STATE, {head, 16'h0050}, "CTX_STATE of a hot connection with no credit");
    expect_register(REG_CTX_CREDIT, 0, "CTX_CREDIT of a hot connection with no credit");
    expect_register(REG_CTX_DEFICIT, DEFAULT_QUANTUM_RESET, "CTX_DEFICIT of a hot connection after a round advance");
    write_register(REG_CTX_QUANTUM, 12345);
    expect_register(REG_CTX_QUANTUM, 12345, "CTX_QUANTUM of a hot connection");
    write_register(REG_CTX_R2T_LIMIT, 7);
    expect_register(REG_CTX_R2T_LIMIT, 7, "CTX_R2T_LIMIT of a hot connection");
    push_grant(519, 1000, 0);
    wait_drained(200, "hot connection after a grant");

    // limit raised on a hot connection, then lowered below its count
    set_limit(520, 1);
    push_grant(520, 10000, 0);
    for (int i = 0; i < 5; i++)
      send_write(520, 0);
    wait_cycles(60);
    if (r2t_sent[520] != 1)
      fail($sformatf("connection 520 sent %0d R2Ts with limit 1", r2t_sent[520]));
    set_limit(520, 3);
    wait_cycles(60);
    if (r2t_sent[520] != 3)
      fail($sformatf("connection 520 sent %0d R2Ts after its limit rose to 3", r2t_sent[520]));
    set_limit(520, 1);
    send_release(520, outstanding_tag(520, 0), generation, 0);
    send_release(520, outstanding_tag(520, 1), generation, 0);
    wait_cycles(60);
    if (r2t_sent[520] != 3)
      fail($sformatf("connection 520 sent %0d R2Ts with count 1 and limit 1", r2t_sent[520]));
    send_release(520, outstanding_tag(520, 0), generation, 0);
    wait_cycles(60);
    if (r2t_sent[520] != 4)
      fail($sformatf("connection 520 sent %0d R2Ts once its count fell below the limit", r2t_sent[520]));

    // hot context during a CapsuleResp stream, which keeps W3 busy
    for (int i = 0; i < 8; i++)
      stream.push_back(530 + i);
    setup_traffic(stream);
    feed_depth[PORT_CPL] = 40;
    fill_lists(200);
    wait_cycles(50);
    select_context(530);
    for (int i = 0; i < 4; i++) begin
      read_register(REG_CTX_STATE, value);
      if (value[4] === 1'b1 && value[6] !== 1'b1)
        fail($sformatf("CTX_STATE of streaming connection 530 reads %h, responses queued and not hot", value));
      write_register(REG_CTX_QUANTUM, 2000 + i);
      expect_register(REG_CTX_QUANTUM, 2000 + i, "CTX_QUANTUM of a streaming connection");
      read_register(REG_CTX_CREDIT, value);
    end
    drain(10000);

    // stale counter clear
    send_release(521, 5, generation, 0);
    wait_cycles(20);
    expect_register(REG_STALE_RELEASES, 1, "STALE_RELEASES after one stale release");
    write_register(REG_STALE_RELEASES, 32'hFFFF_FFFF);
    expect_register(REG_STALE_RELEASES, 0, "STALE_RELEASES after a clear");
    final_checks('{517, 518, 519, 520});
    eviction_churn();
    void'($value$plusargs("apb_miss=%s", apb_miss));
    case (apb_miss)
      "": ;
      "claims": claims_miss();
      "retry": retry_miss();
      default: fail($sformatf("unknown APB miss phase '%s'", apb_miss));
    endcase
  endtask

  // APB MISSES

  bit grant_stream_on;
  int grant_stream_runs;
  int grant_stream [$];

  // One grant of 1 a cycle, to the connections of grant_stream in turn. A stream that was stopped
  // and started again before its loop saw the stop ends on the run count.
  task automatic run_grant_stream(int run);
    int next;
    next = 0;
    while (grant_stream_on && grant_stream_runs == run) begin
      @(posedge clk);
      if (grant_stream_on && grant_stream_runs == run && offers[PORT_WIN].size() < 2) begin
        push_grant(grant_stream[next], 1, 0);
        next = (next + 1) % grant_stream.size();
      end
    end
  endtask

  task automatic start_grant_stream(int conns [$]);
    grant_stream = conns;
    grant_stream_on = 1'b1;
    grant_stream_runs++;
    fork
      run_grant_stream(grant_stream_runs);
    join_none
  endtask

  task automatic stop_grant_stream();
    grant_stream_on = 1'b0;
    wait_port(PORT_WIN, 200);
  endtask

  bit access_open;

  // Ends the grant stream once the open access has waited the given number of pclk cycles.
  task automatic stream_cutoff(int limit);
    int waited;
    waited = 0;
    while (access_open && waited < limit) begin
      @(negedge pclk);
      if (apb_sel && apb_enable && apb_ready !== 1'b1)
        waited++;
    end
    grant_stream_on = 1'b0;
  endtask

  // A dequeue holds the sequencer in DEQUEUE_REFILL until no claim waits for its refill, so cold
  // claims made one after the other, each as the refill before it is taken, would keep it there.
  // Thirty-two connections of bank 0 with work and no credit fill the hot set, and cold connections
  // with credit arrive at random gaps. Each stalled cold claim evicts a blocked connection, which
  // joins the waiting list and is dequeued, still blocked, when an entry frees. Grants to cold
  // connections of bank 0 stall the refills, while the quantum of an idle connection is written and
  // its state read back to back.
  task automatic claims_miss();
    int blocked [$];
    int cold [$];
    int next_cold;
    bit cold_on;
    longint start;
    logic [31:0] value;
    apb_miss_on = 1'b1;
    watchdog_cycles = cycle + 40000;
    write_register(REG_DEFAULT_QUANTUM, 48);
    core_reset_pulse(10);
    wait_core_up();
    wait_status_ready();
    for (int k = 0; k < 32; k++)
      blocked.push_back(800 + 4 * k);
    for (int k = 0; k < 96; k++) begin
      cold.push_back(600 + k);
      push_grant(600 + k, 100000, 0);
    end
    foreach (blocked[i]) begin
      send_completion(blocked[i], 1'b0, 0);
      send_completion(blocked[i], 1'b0, 0);
    end
    wait_port(PORT_WIN, 2000);
    wait_port(PORT_CPL, 2000);
    wait_cycles(40);

    start_grant_stream('{1000, 1004, 1008, 1012});
    cold_on = 1'b1;
    next_cold = 0;
    fork
      while (cold_on) begin
        send_completion(cold[next_cold], 1'b0, 0);
        next_cold = (next_cold + 1) % cold.size();
        wait_cycles(random_range(4, 60));
      end
    join_none

    select_context(1020);
    start = cycle;
    for (int k = 0; cycle - start < 8000; k++) begin
      write_register(REG_CTX_QUANTUM, 100 + k % 1000);
      read_register(REG_CTX_STATE, value);
    end
    cold_on = 1'b0;
    stop_grant_stream();
    apb_miss_done = 1'b1;
    final_checks('{blocked[0], blocked[31], cold[0], 1000, 1020});
  endtask

  // A context access to a filling entry looks the entry up again every five cycles, and the refill
  // can issue only in the IDLE cycle between two lookups. Grants to cold connections in the bank of
  // the filling entry keep a bank write in the last stage in that cycle, so the refill stalls each
  // time. The grants run through banks 1, 2, 0 and 0, four to the five cycles of a lookup, so that a
  // bank 0 grant issues two cycles before each IDLE cycle. That holds only for half the places the
  // stream can stand at when the access first finds the entry filling, so the trials send the
  // completion at six offsets from the access, each with the stream at four rotations.
  task automatic retry_miss();
    int subjects [$];
    int stream [4] = '{901, 902, 904, 908};
    int order [$];
    int subject;
    int over;
    apb_miss_on = 1'b1;
    watchdog_cycles = cycle + 40000;
    core_reset_pulse(10);
    wait_core_up();
    wait_status_ready();
    for (int k = 0; k < 24; k++) begin
      subjects.push_back(700 + 4 * k);
      push_grant(700 + 4 * k, 1000, 0);
    end
    wait_port(PORT_WIN, 200);
    wait_cycles(20);

    // trials, until three accesses exceed the limit
    over = 0;
    foreach (subjects[k]) begin
      subject = subjects[k];
      select_context(subject);
      order.delete();
      for (int i = 0; i < 4; i++)
        order.push_back(stream[(k + i) % 4]);
      start_grant_stream(order);
      wait_cycles(40);

      // The stream stops once the access has waited 96 pclk cycles, short of the testbench's abort
      // at 128, so that the access ends and the next trial can start.
      access_open = 1'b1;
      fork
        begin
          write_register(REG_CTX_QUANTUM, 100 + k);
          access_open = 1'b0;
        end
        begin
          wait_cycles(10 + k / 4);
          send_completion(subject, 1'b0, 0);
        end
        stream_cutoff(96);
      join
      stop_grant_stream();
      wait_sent(subject, 400, "retry trial");
      if (apb_miss_last > APB_CORE_WAIT_LIMIT)
        over++;
      if (over == 3)
        break;
    end
    apb_miss_done = 1'b1;
    final_checks('{subjects[0], subjects[1], 901, 904});
  endtask

  // TEST: RESETS

  // A DEFAULT write met by a core reset. With the core ready and DEFAULT_R2T_LIMIT at 4, 15 is written
  // (DEFAULT_QUANTUM: 1000 over 4096), and distance clk cycles after the access starts rst_n is asserted
  // for one to six cycles. The sweep must give connections 0, 513 and 1023 one value, the old or the new.
  task automatic default_race(bit is_quantum, int distance);
    logic [31:0] value;
    logic [31:0] values [3];
    logic [31:0] first;
    logic error;
    int waits;
    bit aborted;
    int checked [3] = '{0, 513, 1023};
    logic [11:0] address;
    logic [11:0] context_address;
    int old_value;
    int new_value;
    string name;
    address = is_quantum ? REG_DEFAULT_QUANTUM : REG_DEFAULT_R2T_LIMIT;
    context_address = is_quantum ? REG_CTX_QUANTUM : REG_CTX_R2T_LIMIT;
    old_value = is_quantum ? DEFAULT_QUANTUM_RESET : DEFAULT_R2T_LIMIT_RESET;
    new_value = is_quantum ? 1000 : 15;
    name = is_quantum ? "DEFAULT_QUANTUM" : "DEFAULT_R2T_LIMIT";
    if ((is_quantum ? apb_default_quantum : apb_default_limit) != old_value)
      write_register(address, old_value);

    // write and core reset
    fork
      apb_access(1'b1, address, new_value, value, error, waits, aborted);
      begin
        wait (apb_sel === 1'b1);
        repeat (distance) @(posedge clk);
        core_reset_pulse(1 + distance % 6);
      end
    join
    if (aborted || error !== 1'b0)
      fail($sformatf("%s write met by a core reset %0d cycles after its start ended with slverr %b", name, distance, error));
    if (is_quantum)
      apb_default_quantum = new_value;
    else
      apb_default_limit = new_value;
    if (core_up) begin
      core_default_quantum = apb_default_quantum;
      core_default_limit = apb_default_limit;
    end
    wait_core_up();
    wait_status_ready();

    // one value for the whole sweep
    foreach (checked[i]) begin
      select_context(checked[i]);
      read_register(context_address, values[i]);
    end
    first = values[0];
    if (values[1] != first || values[2] != first || (first != old_value && first != new_value))
      fail($sformatf("%s write of %0d over %0d met by a core reset %0d cycles after its start: connections 0, 513 and 1023 were swept with %0d, %0d and %0d",
                     name, new_value, old_value, distance, values[0], values[1], values[2]));
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (is_quantum) begin
        quantum[c] = int'(first);
      end else begin
        r2t_limit[c] = int'(first);
        r2t_limit_check[c] = int'(first);
      end
    end
  endtask

  task automatic run_resets();
    int conns [$];
    logic [31:0] value;
    logic error;
    int waits;
    bit aborted;
    longint start;
    watchdog_cycles = 80000;
    for (int i = 0; i < 8; i++)
      conns.push_back(600 + i * 3);
    write_register(REG_DEFAULT_QUANTUM, 3000);
    write_register(REG_DEFAULT_R2T_LIMIT, 3);
    setup_traffic(conns);
    feed_depth[PORT_CPL] = 6;
    feed_depth[PORT_C2H] = 4;
    feed_depth[PORT_WCMD] = 2;
    c2h_length_low = 0;
    c2h_length_high = 2048;
    auto_release = 1'b1;
    release_delay_low = 10;
    release_delay_high = 40;
    hdr_mode = HDR_RANDOM;
    hdr_percent = 80;
    wait_cycles(600);

    // core reset alone, with a core access waiting
    select_context(600);
    fork
      apb_access(1'b0, REG_CTX_STATE, '0, value, error, waits, aborted);
      begin
        wait (apb_sel === 1'b1);
        @(posedge clk);
        core_reset_request = 1'b1;
      end
    join
    if (aborted || error !== 1'b1 || value !== '0)
      fail($sformatf("core access cut by rst_n ended with slverr %b and data %h", error, value));
    wait_cycles(20);
    read_register(REG_CTX_CREDIT, value);
    write_register(REG_DEFAULT_R2T_LIMIT, 6);
    expect_register(REG_DEFAULT_R2T_LIMIT, 6, "DEFAULT_R2T_LIMIT written in core reset");
    read_register(REG_STATUS, value);
    if (value[1:0] !== {generation, 1'b0})
      fail($sformatf("STATUS reads %h in core reset", value));
    stop_traffic();

    // transfers offered from the release on
    @(posedge clk);
    send_c2h(conns[0], 100, 0);
    send_completion(conns[1], 1'b0, 0);
    send_write(conns[2], 0);
    if (old_tags.size() != 0)
      send_release(old_tags[0].conn, old_tags[0].index, old_tags[0].generation, 0);
    push_grant(conns[0], 5000, 0);
    push_grant(conns[1], 5000, 0);
    push_grant(conns[2], 5000, 0);
    core_reset_request = 1'b0;
    wait_cycles(100);
    read_register(REG_CTX_CREDIT, value);
    wait_core_up();
    wait_status_ready();
    check_status("STATUS after the core reset");
    select_context(650);
    expect_register(REG_CTX_QUANTUM, 3000, "CTX_QUANTUM swept from DEFAULT_QUANTUM");
    expect_register(REG_CTX_R2T_LIMIT, 3, "CTX_R2T_LIMIT swept from DEFAULT_R2T_LIMIT");
    wait_cycles(20);
    open_windows();
    wait_drained(400, "transfers offered at the core reset release");
    setup_traffic(conns);
    feed_depth[PORT_CPL] = 6;
    feed_depth[PORT_C2H] = 4;
    feed_depth[PORT_WCMD] = 2;
    wait_cycles(600);

    // APB reset alone, with a core access waiting
    write_register(REG_DEFAULT_QUANTUM, 2000);
    select_context(600);
    start = headers_total;
    fork
      apb_access(1'b0, REG_CTX_CREDIT, '0, value, error, waits, aborted);
      begin
        wait (apb_enable === 1'b1);
        apb_reset_assert();
      end
    join
    repeat (5) @(negedge pclk);
    apb_reset_release();
    expect_register(REG_DEFAULT_QUANTUM, DEFAULT_QUANTUM_RESET, "DEFAULT_QUANTUM read first after presetn");
    expect_register(REG_CTX_CONN, 0, "CTX_CONN after presetn");
    expect_register(REG_DEFAULT_R2T_LIMIT, DEFAULT_R2T_LIMIT_RESET, "DEFAULT_R2T_LIMIT after presetn");
    if (headers_total == start)
      fail("no header sent across presetn");
    wait_cycles(300);

    // core reset sweeps with the core copy kept across presetn
    stop_traffic();
    core_reset_pulse(10);
    wait_core_up();
    wait_status_ready();
    open_windows();
    wait_drained(400, "work offered across the core reset");
    select_context(651);
    expect_register(REG_CTX_QUANTUM, 2000, "CTX_QUANTUM swept from the core copy after presetn");
    expect_register(REG_CTX_R2T_LIMIT, 6, "CTX_R2T_LIMIT swept from a value written in core reset");

    // C2HData larger than the credit
    push_grant(660, 100, 0);
    send_c2h(660, 4096, 0);
    wait_drained(200, "C2HData above the credit");
    send_c2h(660, 100, 0);
    wait_cycles(60);
    if (response_expect[660].size() != 1)
      fail("connection 660 sent a header with its credit below zero");
    push_grant(660, 5000, 0);
    wait_drained(200, "C2HData after a grant");

    // DEFAULT writes met by a core reset, at distances of 30 down to 0 cycles. The next core reset must
    // sweep with the last values written.
    for (int trial = 0; trial < 62; trial++)
      default_race(trial >= 31, 30 - trial % 31);
    core_reset_pulse(10);
    wait_core_up();
    wait_status_ready();
    final_checks('{conns[0], conns[3], 650, 651, 660, 0, 513, 1023});
  endtask

  // TEST: RANDOM

  bit random_apb_on;

  task automatic random_apb();
    logic [31:0] value;
    longint bound;
    int conn;
    while (random_apb_on) begin
      wait_cycles(random_range(20, 200));
      conn = feed_list[random_range(0, feed_list.size() - 1)];
      case (random_range(0, 7))
        0: expect_register(REG_ID, ID_VALUE, "ID under traffic");
        1: begin
          read_register(REG_STATUS, value);
          if (value[1:0] !== {generation, 1'b1})
            fail($sformatf("STATUS reads %h under traffic", value));
        end
        2: begin
          select_context(conn);
          read_register(REG_CTX_STATE, value);
          if (value[15:7] !== 9'd0)
            fail($sformatf("CTX_STATE of connection %0d reads %h", conn, value));
        end
        3: begin
          select_context(conn);
          write_register(REG_CTX_QUANTUM, random_range(1, 262143));
        end
        4: begin
          select_context(conn);
          write_register(REG_CTX_R2T_LIMIT, random_range(r2t_limit[conn], 15));
        end
        5: begin
          select_context(conn);
          write_register(REG_CTX_QUANTUM, 0);
        end
        6: begin
          select_context(conn);
          bound = credit_now(conn) + grant_queued[conn] - grants_pushed[conn];
          read_register(REG_CTX_CREDIT, value);
          bound += grants_pushed[conn];
          if ($signed(value) > bound)
            fail($sformatf("CTX_CREDIT of connection %0d reads %0d, above all grants less costs", conn, $signed(value)));
        end
        default: read_register(REG_CTX_DEFICIT, value);
      endcase
    end
  endtask

  task automatic run_random(int seed);
    int conns [$];
    int conn;
    int tag;
    seed_random(seed);
    while (conns.size() < 24) begin
      conn = random_range(0, CONNECTIONS - 1);
      foreach (conns[i])
        if (conns[i] == conn)
          conn = -1;
      if (conn >= 0)
        conns.push_back(conn);
    end
    setup_traffic(conns);
    random_apb_on = 1'b1;
    fork
      random_apb();
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      hdr_mode = HDR_RANDOM;
      hdr_percent = random_range(40, 100);
      feed_depth[PORT_CPL] = random_range(1, 8);
      feed_depth[PORT_C2H] = random_range(0, 6);
      feed_depth[PORT_WCMD] = random_range(0, 3);
      c2h_length_low = random_range(0, 2048);
      c2h_length_high = c2h_length_low + random_range(0, 16384);
      auto_release = 1'b1;
      release_delay_low = random_range(2, 20);
      release_delay_high = release_delay_low + random_range(0, 80);
      keeper_low = random_range(1000, 200000);
      keeper_grant_low = random_range(100, 100000);
      keeper_grant_high = keeper_grant_low + random_range(0, 400000);
      for (int step = 0; step < 20; step++) begin
        wait_cycles(100);
        conn = conns[random_range(0, conns.size() - 1)];
        tag = outstanding_tag(conn, 0);
        if (tag >= 0)
          send_release((conn + 1) % CONNECTIONS, tag, generation, 0);
      end
    end
    random_apb_on = 1'b0;
    while (apb_active)
      @(posedge clk);
    wait_cycles(300);
    final_checks('{conns[0], conns[1], conns[2], conns[3], conns[23]});
  endtask

  // MAIN

  int     seed_value;
  event   tests_go;                      // power-on reset done, the selected run starts
  bit     test_over;

  initial begin
    int seed;
    errors = 0;
    latency_max = 0;
    latency_count = 0;
    latency_last = 0;
    latency_case = "";
    apb_wait_max = 0;
    waiting_max = 0;
    apb_miss = "";
    apb_miss_on = 1'b0;
    apb_miss_done = 1'b0;
    apb_miss_wait = 0;
    apb_miss_last = 0;
    grant_stream_on = 1'b0;
    grant_stream_runs = 0;
    headers_total = 0;
    appends_total = 0;
    last_activity = 0;
    pending_pdus = 0;
    generation = 1'b0;
    power_on = 1'b1;
    core_up = 1'b0;
    limit_relax = 1'b0;
    core_default_quantum = DEFAULT_QUANTUM_RESET;
    core_default_limit = DEFAULT_R2T_LIMIT_RESET;
    model_apb_reset();
    for (int c = 0; c < CONNECTIONS; c++) begin
      response_expect[c] = new();
      r2t_expect[c] = new();
      sq_history[c] = new();
      grant_recent[c] = new();
      release_recent[c] = new();
      tag_owner[c] = -1;
      grant_queued[c] = 0;
      grants_pushed[c] = 0;
      sq_next[c] = 16'(c * 40503);
      c2h_length_of[c] = 0;
      auto_release_of[c] = 1'b0;
      sent_headers[c] = 0;
      sent_bytes[c] = 0;
      served_edge[c] = -1;
      touched[c] = 1'b0;
    end
    model_core_reset();
    model_core_release();
    power_on = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      offers[p] = new();
      port_word[p] = '0;
      port_valid[p] = 1'b0;
      port_timed[p] = 1'b0;
      port_taken[p] = 1'b0;
      port_offered[p] = 0;
      port_accepted[p] = -1;
      port_waited[p] = 0;
      feed_depth[p] = 0;
      feed_next[p] = 0;
    end
    hdr_mode = HDR_HIGH;
    hdr_percent = 100;
    hdr_ready = 1'b0;
    hdr_waiting = 1'b0;
    hdr_held = '0;
    hdr_first = 0;
    unknown_reported = 1'b0;
    keeper_on = 1'b0;
    keep_next = 0;
    c2h_length_low = 0;
    c2h_length_high = 4096;
    auto_release = 1'b0;
    release_delay_low = 8;
    release_delay_high = 32;
    release_step = 1'b0;
    release_twice = 1'b0;
    watch_conn = -1;
    core_reset_age = 0;
    core_release_cycle = 0;
    sweep_watch = 1'b0;
    ready_risen = '0;
    apb_reset_time = 0.0;
    apb_last_end = -1.0;
    apb_active = 1'b0;
    apb_after_reset = 1'b0;
    random_apb_on = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_request = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    watchdog_cycles = 60000;
    test_name = "";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(seed + 1000);
    seed_value = seed;
    test_over = 1'b0;

    power_on_reset();
    case (test_name)
      "workload", "latency", "streams", "order", "drr", "r2t", "refill", "backpressure", "wake", "apb",
      "resets", "random": begin
        -> tests_go;
        wait (test_over);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

  // Each run has a process of its own, so that the simulator compiles it as a function of its own.
  // In one process the tasks of all twelve runs made one function too large to compile in time.
  initial begin @(tests_go); if (test_name == "workload") begin run_workload(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "latency") begin run_latency(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "streams") begin run_streams(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "order") begin run_order(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "drr") begin run_drr(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "r2t") begin run_r2t(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "refill") begin run_refill(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "backpressure") begin run_backpressure(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "wake") begin run_wake(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "apb") begin run_apb(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "resets") begin run_resets(); test_over = 1'b1; end end
  initial begin @(tests_go); if (test_name == "random") begin run_random(seed_value); test_over = 1'b1; end end

endmodule
