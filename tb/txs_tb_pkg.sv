`timescale 1ns/1ps

package txs_tb_pkg;

  // SIZES
  localparam int CONNECTIONS = 1024;
  localparam int PORTS = 5;
  localparam int COMPLETION_POOL = 512;
  localparam int C2H_POOL = 256;
  localparam int WRITE_POOL = 256;
  localparam int SLEEP_CYCLES = 32;
  localparam int HOT_ENTRIES = 32;         // the design's value, which the bench cannot set
  localparam int LATENCY_LIMIT = 12;

  // Headers in the output stage have had their payload freed, so the port counts may pass the
  // pool shares by the eight headers that it holds.
  localparam int COMPLETIONS_HELD_MAX = 520;
  localparam int DESCRIPTORS_HELD_MAX = 264;
  localparam int WRITES_HELD_MAX = 256;

  // readies rise this many cycles after rst_n rises
  localparam int READY_RISE_FIRST = 258;
  localparam int READY_RISE_LAST = 270;

  // An input transferred in cycle g reaches a pick in cycle g+2 at the earliest, and the header of
  // that pick is first seen six cycles later.
  localparam int INPUT_TO_HEADER = 8;
  localparam int SQ_HEAD_TO_HEADER = 7;

  localparam int APB_CORE_WAIT_LIMIT = 32;

  // A connection refilled from the waiting FIFO with a deficit of 0 is picked within two rounds. In
  // the refill run's waiting phase a round holds at most 848 picks in the round, five cycles each,
  // and evictions and APB reads take fewer than a quarter of the pick slots.
  localparam int REFILL_WAIT_LIMIT = 12000;

  // A waiting connection whose work can go gets an entry within one pass over the waiting FIFO. With
  // one connection waiting, and rounds of a few hundred picks, that is far below this.
  localparam int WAITING_LIMIT = 4000;

  // input ports, by index into the bench's port arrays
  // A descriptor and a completion of one connection on one edge count as descriptor first, so
  // the descriptor port is handled first.
  localparam int PORT_C2H = 0;
  localparam int PORT_CPL = 1;
  localparam int PORT_WCMD = 2;
  localparam int PORT_REL = 3;
  localparam int PORT_WIN = 4;

  // header kinds
  localparam logic [1:0] KIND_CAPSULE = 2'd0;
  localparam logic [1:0] KIND_C2H = 2'd1;
  localparam logic [1:0] KIND_R2T = 2'd2;

  // PDU costs in bytes
  localparam int HEADER_COST = 24;
  localparam int MAX_DATA_LENGTH = 1048576;

  // credit and deficit ranges
  localparam longint CREDIT_MAX = 64'sd8388607;
  localparam longint DEFICIT_FLOOR = -64'sd2097152;

  // APB registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DEFAULT_QUANTUM = 12'h010;
  localparam logic [11:0] REG_DEFAULT_R2T_LIMIT = 12'h014;
  localparam logic [11:0] REG_STALE_RELEASES = 12'h018;
  localparam logic [11:0] REG_CTX_CONN = 12'h020;
  localparam logic [11:0] REG_CTX_QUANTUM = 12'h024;
  localparam logic [11:0] REG_CTX_R2T_LIMIT = 12'h028;
  localparam logic [11:0] REG_CTX_CREDIT = 12'h02C;
  localparam logic [11:0] REG_CTX_DEFICIT = 12'h030;
  localparam logic [11:0] REG_CTX_STATE = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
  localparam int DEFAULT_QUANTUM_RESET = 4096;
  localparam int DEFAULT_R2T_LIMIT_RESET = 4;

  // DRR REFERENCE

  `include "txs_drr_expected.svh"

  // PORT WORDS

  function automatic logic [143:0] pack_completion(int conn, logic [5:0] flags, logic [127:0] entry);
    logic [143:0] word;
    word = '0;
    word[127:0] = entry;
    word[137:128] = conn[9:0];
    word[143:138] = flags;
    return word;
  endfunction

  function automatic logic [143:0] pack_c2h(int conn, logic [15:0] command_id, logic [31:0] offset,
                                            int length, logic [47:0] handle, logic last);
    logic [143:0] word;
    word = '0;
    word[9:0] = conn[9:0];
    word[25:10] = command_id;
    word[57:26] = offset;
    word[78:58] = length[20:0];
    word[126:79] = handle;
    word[127] = last;
    return word;
  endfunction

  function automatic logic [143:0] pack_write_command(int conn, logic [15:0] command_id,
                                                      logic [31:0] offset, logic [31:0] length);
    logic [143:0] word;
    word = '0;
    word[9:0] = conn[9:0];
    word[25:10] = command_id;
    word[57:26] = offset;
    word[89:58] = length;
    return word;
  endfunction

  function automatic logic [143:0] pack_window(int conn, int grant);
    logic [143:0] word;
    word = '0;
    word[9:0] = conn[9:0];
    word[33:10] = grant[23:0];
    return word;
  endfunction

  function automatic logic [143:0] pack_release(int conn, int index, logic generation);
    logic [143:0] word;
    word = '0;
    word[9:0] = conn[9:0];
    word[19:10] = index[9:0];
    word[20] = generation;
    return word;
  endfunction

  function automatic int word_conn(int port, logic [143:0] word);
    if (port == PORT_CPL)
      return int'(word[137:128]);
    return int'(word[9:0]);
  endfunction

  // EXPECTED HEADERS

  // The SQHD field of a CapsuleResp is checked apart, so it is left zero here.
  function automatic logic [223:0] expect_capsule(logic [143:0] word);
    logic [223:0] header;
    logic [127:0] entry;
    entry = word[127:0];
    entry[79:64] = '0;
    header = '0;
    header[1:0] = KIND_CAPSULE;
    header[11:2] = word[137:128];
    header[19:12] = {2'b00, word[143:138]};
    header[147:20] = entry;
    return header;
  endfunction

  function automatic logic [223:0] expect_c2h(logic [143:0] word);
    logic [223:0] header;
    header = '0;
    header[1:0] = KIND_C2H;
    header[11:2] = word[9:0];
    header[19:12] = word[127] ? 8'h04 : 8'h00;
    header[35:20] = word[25:10];
    header[83:52] = word[57:26];
    header[104:84] = word[78:58];
    header[195:148] = word[126:79];
    return header;
  endfunction

  // The TTAG field of an R2T is checked apart, so it is left zero here.
  function automatic logic [223:0] expect_r2t(logic [143:0] word);
    logic [223:0] header;
    header = '0;
    header[1:0] = KIND_R2T;
    header[11:2] = word[9:0];
    header[35:20] = word[25:10];
    header[83:52] = word[57:26];
    header[115:84] = word[89:58];
    return header;
  endfunction

  // header bits of the CapsuleResp SQHD field and the R2T TTAG field
  localparam int SQHD_LOW = 84;
  localparam int TTAG_LOW = 36;

  function automatic longint c2h_cost(logic [143:0] word);
    return longint'(HEADER_COST) + longint'(word[78:58]);
  endfunction

  function automatic longint header_cost(logic [223:0] header);
    if (header[1:0] == KIND_C2H)
      return longint'(HEADER_COST) + longint'(header[115:84]);
    return longint'(HEADER_COST);
  endfunction

  // QUEUES

  // Every per-connection queue is one of these. Verilator loses a push_back made through a
  // variable index into an unpacked array of queues, so the bench keeps no such array.
  class txs_fifo #(type T = int);
    T items [$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function T at(int index);
      return items[index];
    endfunction

    function T last();
      return items[items.size() - 1];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // RANDOM NUMBERS

  // A xorshift generator of our own, so that a seed gives the same traffic in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 64'h1;
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(longint'(random_word()) % span);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

endpackage
