`timescale 1ns/1ps

module reset_cross_tb;

  localparam real CLK_PERIOD_NS = 0.952;
  localparam real PCLK_PERIOD_NS = 8.0;
  localparam real ALIGN_NS = 952.0;              // both clocks have an edge at each multiple
  localparam real WINDOW_NS = 0.05;              // reset assertion before or after the edge
  localparam real SAMPLE_NS = 0.2;               // registers read or deposited after the edge
  localparam real HOLD_NS = 30.0;
  localparam int  POWER_ON_PCLK_CYCLES = 12;
  localparam int  CORE_WAIT_LIMIT = 200;         // pclk cycles, far above the interface's 32
  localparam int  LOCAL_WAIT_LIMIT = 2;
  localparam int  READY_POLLS = 100;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DEFAULT_QUANTUM = 12'h010;
  localparam logic [11:0] REG_DEFAULT_R2T_LIMIT = 12'h014;
  localparam logic [11:0] REG_CTX_CONN = 12'h020;
  localparam logic [11:0] REG_CTX_QUANTUM = 12'h024;
  localparam logic [11:0] REG_CTX_R2T_LIMIT = 12'h028;
  localparam logic [11:0] REG_CTX_CREDIT = 12'h02C;
  localparam logic [11:0] REG_CTX_DEFICIT = 12'h030;
  localparam logic [11:0] REG_CTX_STATE = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h5458_5301;

  localparam int POWER_ON_QUANTUM = 4096;
  localparam int POWER_ON_LIMIT = 4;
  localparam int OLD_QUANTUM = 1000;             // DEFAULT values before the overlapping resets
  localparam int OLD_LIMIT = 2;

  // CONNECTIONS AND VALUES OF THE ACCESS SCENARIOS
  // The access before the one in flight leaves its own fields in the core side's registers, and
  // its connection differs from the new one in every bit, so that any field can split.
  localparam logic [9:0]  CONN_OLD = 10'h2B5;
  localparam logic [9:0]  CONN_NEW = 10'h14A;
  localparam logic [9:0]  CONN_PROBE = 10'h0F0;
  localparam logic [17:0] QUANTUM_OLD = 18'h13C3C;
  localparam logic [17:0] QUANTUM_NEW = 18'h25A5A;
  localparam logic [17:0] QUANTUM_WRITTEN = 18'h30F0F;
  localparam logic [3:0]  LIMIT_OLD = 4'd9;
  localparam logic [3:0]  LIMIT_PROBE = 4'd7;

  typedef enum int {
    ACCESS_READ,                                 // presetn at the edge that ends an accepted CTX_STATE read
    ACCESS_WRITE,                                // the same with a CTX_QUANTUM write in flight
    OVERLAP_RELEASE,                             // presetn at the edge where core_rst_n rises
    OVERLAP_ASSERT                               // rst_n at the edge where apb_rst_clk_n rises
  } scenario_t;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire          cpl_ready;
  wire          c2h_ready;
  wire          wcmd_ready;
  wire          rel_ready;
  wire          win_ready;
  wire          hdr_valid;
  wire  [223:0] hdr_data;
  wire  [16:0]  scan_out;

  // No traffic: every input valid low and hdr_ready high, in functional mode.
  mirepoix_txs u_dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .cpl_valid  (1'b0),
    .cpl_ready  (cpl_ready),
    .cpl_data   (144'b0),
    .c2h_valid  (1'b0),
    .c2h_ready  (c2h_ready),
    .c2h_data   (128'b0),
    .wcmd_valid (1'b0),
    .wcmd_ready (wcmd_ready),
    .wcmd_data  (96'b0),
    .rel_valid  (1'b0),
    .rel_ready  (rel_ready),
    .rel_data   (24'b0),
    .win_valid  (1'b0),
    .win_ready  (win_ready),
    .win_data   (48'b0),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (1'b1),
    .hdr_data   (hdr_data),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_in    (17'b0),
    .scan_out   (scan_out)
  );

  `include "reset_cross_registers.svh"

  // CLOCKS
  // pclk starts 0.3 of its period late, so its edges never meet those of clk.
  initial begin
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(PCLK_PERIOD_NS * 0.3);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // RUN STATE
  string failure;                                // first failure of the current run
  int    runs;
  int    failed_runs;
  int    split_count;

  function automatic void fail(input string text);
    if (failure == "")
      failure = text;
  endfunction

  // APB MASTER
  typedef struct {
    logic [31:0] data;
    logic        error;
    int          waits;
    bit          ended;
  } apb_result_t;

  // Drives one transfer from the next falling pclk edge. It is dropped if presetn falls, and
  // given up after LIMIT wait states.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int limit, output apb_result_t result);
    result.data = '0;
    result.error = 1'b0;
    result.waits = 0;
    result.ended = 1'b0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : '0;
    @(negedge pclk);
    apb_enable = 1'b1;
    forever begin
      if (!presetn)
        break;
      if (apb_ready === 1'b1) begin
        result.data = apb_rdata;
        result.error = apb_slverr;
        result.ended = 1'b1;
        break;
      end
      if (result.waits >= limit)
        break;
      result.waits++;
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // A checked access: it must end within its limit, without apb_slverr and with known data.
  task automatic apb_checked(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    apb_result_t result;
    bit core;
    core = address inside {REG_CTX_QUANTUM, REG_CTX_R2T_LIMIT, REG_CTX_CREDIT, REG_CTX_DEFICIT, REG_CTX_STATE} ||
           (write && address inside {REG_DEFAULT_QUANTUM, REG_DEFAULT_R2T_LIMIT});
    apb_access(write, address, data, core ? CORE_WAIT_LIMIT : LOCAL_WAIT_LIMIT, result);
    read_data = result.data;
    if (!result.ended)
      fail($sformatf("%s of %h got no apb_ready in %0d pclk cycles", write ? "write" : "read", address, result.waits));
    else if (result.error !== 1'b0)
      fail($sformatf("%s of %h ended with apb_slverr", write ? "write" : "read", address));
    else if (!write && $isunknown(result.data))
      fail($sformatf("read of %h gave unknown data %h", address, result.data));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    if (failure != "")
      return;
    apb_checked(1'b0, address, '0, value);
    if (failure == "" && value !== expected)
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  task automatic apb_write_checked(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    if (failure != "")
      return;
    apb_checked(1'b1, address, data, unused);
  endtask

  task automatic read_context(input logic [9:0] conn, output int quantum, output int limit);
    logic [31:0] value;
    quantum = -1;
    limit = -1;
    apb_write_checked(REG_CTX_CONN, 32'(conn));
    if (failure != "")
      return;
    apb_checked(1'b0, REG_CTX_QUANTUM, '0, value);
    quantum = int'(value);
    if (failure != "")
      return;
    apb_checked(1'b0, REG_CTX_R2T_LIMIT, '0, value);
    limit = int'(value);
  endtask

  // RESETS
  // Every run starts on a multiple of ALIGN_NS, so that every run meets the same clock phases.
  task automatic align();
    real now;
    now = $realtime;
    #(ALIGN_NS * $ceil((now + 1.0) / ALIGN_NS) - now);
  endtask

  task automatic wait_ready(input string after);
    logic [31:0] status;
    for (int poll = 0; poll < READY_POLLS && failure == ""; poll++) begin
      apb_checked(1'b0, REG_STATUS, '0, status);
      if (status[0] === 1'b1)
        return;
    end
    fail($sformatf("STATUS[0] not set in %0d reads after %s", READY_POLLS, after));
  endtask

  // Resets change SAMPLE_NS after a rising clk edge, where no edge of either clock can fall.
  task automatic away_from_edges();
    @(posedge clk);
    #SAMPLE_NS;
  endtask

  task automatic power_on();
    align();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(POWER_ON_PCLK_CYCLES * PCLK_PERIOD_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready("power-on");
  endtask

  task automatic core_reset_alone();
    away_from_edges();
    rst_n = 1'b0;
    #HOLD_NS;
    rst_n = 1'b1;
    wait_ready("a core reset");
  endtask

  // THE EDGE
  // Called in the low phase of clk before the edge E. The reset is asserted WINDOW_NS before E
  // (early: every flop sees it) or after E (late: none sees it). At E + SAMPLE_NS every register
  // is read, or one register is deposited with the value that it would have in the other case.
  task automatic cross_edge(input bit late, input bit core_reset, input int split_index,
                            input register_value_t split_value, output register_set_t sample);
    #(CLK_PERIOD_NS / 2.0 + (late ? WINDOW_NS : -WINDOW_NS));
    if (core_reset)
      rst_n = 1'b0;
    else
      presetn = 1'b0;
    #(SAMPLE_NS + (late ? -WINDOW_NS : WINDOW_NS));
    if (split_index < 0)
      read_registers(sample);
    else
      deposit_register(split_index, split_value);
  endtask

  // CONTEXT MEMORIES
  typedef logic [127:0] memory_t [8][256];       // credit banks 0 to 3, then context banks 0 to 3

  task automatic read_memories(output memory_t memory);
    for (int address = 0; address < 256; address++) begin
      memory[0][address] = 128'(u_dut.u_context.u_crd0.u_macro.memory[address]);
      memory[1][address] = 128'(u_dut.u_context.u_crd1.u_macro.memory[address]);
      memory[2][address] = 128'(u_dut.u_context.u_crd2.u_macro.memory[address]);
      memory[3][address] = 128'(u_dut.u_context.u_crd3.u_macro.memory[address]);
      memory[4][address] = 128'(u_dut.u_context.u_ctx0.u_macro.memory[address]);
      memory[5][address] = 128'(u_dut.u_context.u_ctx1.u_macro.memory[address]);
      memory[6][address] = 128'(u_dut.u_context.u_ctx2.u_macro.memory[address]);
      memory[7][address] = 128'(u_dut.u_context.u_ctx3.u_macro.memory[address]);
    end
  endtask

  // A word may change only where a write of the run was meant to go: a connection's credit
  // word holds its quantum, and its context word its R2T limit.
  task automatic check_memories(input memory_t expected, input int credit_conns [$], input int context_conns [$]);
    memory_t found;
    read_memories(found);
    for (int bank = 0; bank < 8; bank++)
      for (int address = 0; address < 256; address++) begin
        int conn;
        conn = address * 4 + bank % 4;
        if (found[bank][address] !== expected[bank][address] &&
            !(bank < 4 && conn inside {credit_conns}) && !(bank >= 4 && conn inside {context_conns})) begin
          fail($sformatf("the %s word of connection %0d changed", bank < 4 ? "credit" : "context", conn));
          return;
        end
      end
  endtask

  // ACCESS IN FLIGHT
  task automatic run_access(input bit write, input bit late, input int split_index,
                            input register_value_t split_value, output register_set_t sample);
    memory_t     memory;
    apb_result_t dropped;
    int          quantum;
    int          limit;
    logic [31:0] value;

    // Known values, then a last core access whose fields differ from the one in flight.
    apb_write_checked(REG_CTX_CONN, 32'(CONN_NEW));
    apb_write_checked(REG_CTX_QUANTUM, 32'(QUANTUM_NEW));
    apb_write_checked(REG_CTX_CONN, 32'(CONN_OLD));
    apb_write_checked(REG_CTX_QUANTUM, 32'(QUANTUM_OLD));
    apb_write_checked(REG_CTX_R2T_LIMIT, 32'(LIMIT_OLD));
    apb_write_checked(REG_CTX_CONN, 32'(CONN_NEW));
    if (failure != "")
      return;
    read_memories(memory);

    fork
      if (write)
        apb_access(1'b1, REG_CTX_QUANTUM, 32'(QUANTUM_WRITTEN), CORE_WAIT_LIMIT, dropped);
      else
        apb_access(1'b0, REG_CTX_STATE, '0, CORE_WAIT_LIMIT, dropped);
      begin
        int cycles;
        cycles = 0;
        do begin
          @(negedge clk);
          cycles++;
        end while (u_dut.u_handshake.accept !== 1'b1 && cycles < 1000);
        if (u_dut.u_handshake.accept === 1'b1) begin
          cross_edge(late, 1'b0, split_index, split_value, sample);
          #(HOLD_NS - SAMPLE_NS);
        end else begin
          fail("the core access was never accepted");
          presetn = 1'b0;
        end
        away_from_edges();
        presetn = 1'b1;
      end
    join
    if (dropped.ended)
      fail("the access in flight ended although presetn was asserted");

    // After the release: a local read, the first core access, a write elsewhere and its
    // neighbours, and local reads again.
    apb_expect(REG_ID, ID_VALUE, "ID after the release");
    apb_write_checked(REG_CTX_CONN, 32'(CONN_NEW));
    if (failure == "") begin
      apb_checked(1'b0, REG_CTX_QUANTUM, '0, value);
      if (failure == "" && !(value == 32'(QUANTUM_NEW) || (write && value == 32'(QUANTUM_WRITTEN))))
        fail($sformatf("the first core access after the release read quantum %0d of connection %0d", value, CONN_NEW));
    end
    apb_expect(REG_CTX_R2T_LIMIT, POWER_ON_LIMIT, "CTX_R2T_LIMIT of the connection in flight");
    apb_expect(REG_CTX_CREDIT, 0, "CTX_CREDIT of the connection in flight");
    apb_expect(REG_CTX_DEFICIT, 0, "CTX_DEFICIT of the connection in flight");
    apb_expect(REG_CTX_STATE, 0, "CTX_STATE of the connection in flight");

    apb_write_checked(REG_CTX_CONN, 32'(CONN_PROBE));
    apb_write_checked(REG_CTX_R2T_LIMIT, 32'(LIMIT_PROBE));
    apb_expect(REG_CTX_R2T_LIMIT, LIMIT_PROBE, "CTX_R2T_LIMIT after its write");
    apb_expect(REG_CTX_QUANTUM, POWER_ON_QUANTUM, "CTX_QUANTUM beside the written CTX_R2T_LIMIT");
    if (failure == "") begin
      read_context(CONN_OLD, quantum, limit);
      if (failure == "" && (quantum != QUANTUM_OLD || limit != LIMIT_OLD))
        fail($sformatf("connection %0d of the access before reads quantum %0d and limit %0d", CONN_OLD, quantum, limit));
    end
    apb_expect(REG_ID, ID_VALUE, "ID at the end");
    if (failure == "") begin
      apb_checked(1'b0, REG_STATUS, '0, value);
      if (failure == "" && value[1:0] !== 2'b01)
        fail($sformatf("STATUS reads %h at the end", value));
    end
    if (failure == "") begin
      int credit_conns [$];
      int context_conns [$];
      if (write)
        credit_conns.push_back(int'(CONN_NEW));
      context_conns.push_back(int'(CONN_PROBE));
      check_memories(memory, credit_conns, context_conns);
    end
  endtask

  // OVERLAPPING RESETS

  // The sweep gave every connection the same pair: either the power-on pair with generation 0,
  // or the pair from before with the generation flipped.
  task automatic check_sweep(input logic old_generation);
    int          conns [4] = '{0, 1, 513, 1023};
    int          quantum [4];
    int          limit [4];
    logic [31:0] status;
    logic        generation;

    apb_checked(1'b0, REG_STATUS, '0, status);
    generation = status[1];
    apb_expect(REG_DEFAULT_QUANTUM, POWER_ON_QUANTUM, "DEFAULT_QUANTUM after presetn");
    apb_expect(REG_DEFAULT_R2T_LIMIT, POWER_ON_LIMIT, "DEFAULT_R2T_LIMIT after presetn");
    for (int index = 0; index < 4 && failure == ""; index++)
      read_context(10'(conns[index]), quantum[index], limit[index]);
    if (failure != "")
      return;
    for (int index = 1; index < 4; index++)
      if (quantum[index] != quantum[0] || limit[index] != limit[0]) begin
        fail($sformatf("connection %0d has quantum %0d and limit %0d, connection 0 %0d and %0d",
                       conns[index], quantum[index], limit[index], quantum[0], limit[0]));
        return;
      end
    if (quantum[0] == POWER_ON_QUANTUM && limit[0] == POWER_ON_LIMIT) begin
      if (generation !== 1'b0)
        fail($sformatf("the power-on pair with generation %b", generation));
    end else if (quantum[0] == OLD_QUANTUM && limit[0] == OLD_LIMIT) begin
      if (generation !== ~old_generation)
        fail($sformatf("the pair from before with generation %b, it was %b", generation, old_generation));
    end else begin
      fail($sformatf("every connection has quantum %0d and limit %0d", quantum[0], limit[0]));
    end
  endtask

  // Generation 1 and DEFAULT values of 1000 and 2 in the core copy before the overlap.
  task automatic prepare_overlap();
    logic [31:0] status;
    core_reset_alone();
    apb_checked(1'b0, REG_STATUS, '0, status);
    if (failure == "" && status[1] !== 1'b1)
      fail("the generation did not flip after a core reset alone");
    apb_write_checked(REG_DEFAULT_QUANTUM, OLD_QUANTUM);
    apb_write_checked(REG_DEFAULT_R2T_LIMIT, OLD_LIMIT);
  endtask

  task automatic run_overlap_release(input bit late, input int split_index, input register_value_t split_value,
                                     output register_set_t sample);
    int cycles;
    prepare_overlap();
    if (failure != "")
      return;
    away_from_edges();
    rst_n = 1'b0;
    #HOLD_NS;
    rst_n = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(u_dut.u_core_reset_sync.first_stage === 1'b1 && u_dut.core_rst_n === 1'b0) && cycles < 10);
    if (cycles >= 10) begin
      fail("core_rst_n did not rise");
      return;
    end
    cross_edge(late, 1'b0, split_index, split_value, sample);
    #(HOLD_NS - SAMPLE_NS);
    away_from_edges();
    presetn = 1'b1;
    wait_ready("the overlapping resets");
    if (failure == "")
      check_sweep(1'b1);
  endtask

  task automatic run_overlap_assert(input bit late, input int split_index, input register_value_t split_value,
                                    output register_set_t sample);
    int cycles;
    prepare_overlap();
    if (failure != "")
      return;
    away_from_edges();
    presetn = 1'b0;
    #HOLD_NS;
    presetn = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(u_dut.u_apb_reset_clk_sync.first_stage === 1'b1 && u_dut.apb_rst_clk_n === 1'b0) && cycles < 10);
    if (cycles >= 10) begin
      fail("apb_rst_clk_n did not rise");
      return;
    end
    cross_edge(late, 1'b1, split_index, split_value, sample);
    #(HOLD_NS - SAMPLE_NS);
    away_from_edges();
    rst_n = 1'b1;
    wait_ready("the overlapping resets");
    if (failure == "")
      check_sweep(1'b1);
  endtask

  // ONE RUN
  task automatic run(input scenario_t scenario, input bit late, input int split_index,
                     input register_value_t split_value, input string label, output register_set_t sample);
    failure = "";
    power_on();
    if (failure == "")
      case (scenario)
        ACCESS_READ:     run_access(1'b0, late, split_index, split_value, sample);
        ACCESS_WRITE:    run_access(1'b1, late, split_index, split_value, sample);
        OVERLAP_RELEASE: run_overlap_release(late, split_index, split_value, sample);
        OVERLAP_ASSERT:  run_overlap_assert(late, split_index, split_value, sample);
      endcase
    runs++;
    if (failure != "")
      failed_runs++;
    $display("RUN %s %s %s: %s", scenario_name(scenario), late ? "late" : "early", label,
             failure == "" ? "PASS" : {"FAIL ", failure});
  endtask

  function automatic string scenario_name(input scenario_t scenario);
    case (scenario)
      ACCESS_READ:     return "access_read";
      ACCESS_WRITE:    return "access_write";
      OVERLAP_RELEASE: return "overlap_release";
      default:         return "overlap_assert";
    endcase
  endfunction

  // ONE SCENARIO
  // Both cases run first, and the registers that differ between them at E + SAMPLE_NS are those
  // that took the asynchronous signal as data. Each of them is then split alone: the late case
  // with it deposited to its early value, and the early case with it deposited to its late
  // value, first the whole register and then each differing bit. A bit that is unknown in the
  // other case is taken as the complement. The early case runs again at the end and must read
  // the same registers, or the runs are not independent of one another.
  register_set_t early_sample;
  register_set_t late_sample;
  register_set_t repeat_sample;
  register_set_t unused_sample;

  function automatic register_value_t width_mask(input int index);
    return ~(~register_value_t'(0) << register_width(index));
  endfunction

  function automatic register_value_t resolve(input register_value_t base, input register_value_t other,
                                              input register_value_t mask);
    register_value_t value;
    for (int bit_index = 0; bit_index < REGISTER_WIDTH; bit_index++)
      if (mask[bit_index])
        value[bit_index] = $isunknown(other[bit_index]) ? ~base[bit_index] : other[bit_index];
      else
        value[bit_index] = base[bit_index];
    return value;
  endfunction

  task automatic run_scenario(input scenario_t scenario);
    int registers [$];
    $display("SCENARIO %s", scenario_name(scenario));
    run(scenario, 1'b0, -1, '0, "none", early_sample);
    run(scenario, 1'b1, -1, '0, "none", late_sample);
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (early_sample[index] !== late_sample[index]) begin
        registers.push_back(index);
        split_count++;
        $display("REGISTER %s %s early=%0h late=%0h", scenario_name(scenario), register_name(index),
                 early_sample[index] & width_mask(index), late_sample[index] & width_mask(index));
      end

    foreach (registers[position]) begin
      int              index;
      int              width;
      register_value_t difference;
      int              bits [$];
      index = registers[position];
      width = register_width(index);
      for (int bit_index = 0; bit_index < width; bit_index++)
        if (early_sample[index][bit_index] !== late_sample[index][bit_index]) begin
          difference[bit_index] = 1'b1;
          bits.push_back(bit_index);
        end else begin
          difference[bit_index] = 1'b0;
        end
      for (int bit_index = width; bit_index < REGISTER_WIDTH; bit_index++)
        difference[bit_index] = 1'b0;

      for (int base = 0; base < 2; base++) begin
        bit              late;
        register_value_t own;
        register_value_t other;
        late = (base == 0);
        own = late ? late_sample[index] : early_sample[index];
        other = late ? early_sample[index] : late_sample[index];
        if (bits.size() > 1 || width == 1)
          run(scenario, late, index, resolve(own, other, difference), register_name(index), unused_sample);
        if (width > 1)
          foreach (bits[number])
            run(scenario, late, index, resolve(own, other, register_value_t'(1) << bits[number]),
                $sformatf("%s[%0d]", register_name(index), bits[number]), unused_sample);
      end
    end

    run(scenario, 1'b0, -1, '0, "repeat", repeat_sample);
    begin
      int differing;
      int first;
      differing = 0;
      first = -1;
      for (int index = 0; index < REGISTER_COUNT; index++)
        if (repeat_sample[index] !== early_sample[index]) begin
          if (first < 0)
            first = index;
          differing++;
        end
      if (differing == 0)
        $display("REPEAT %s: PASS", scenario_name(scenario));
      else
        $display("REPEAT %s: FAIL %0d registers differ from the first run, first %s", scenario_name(scenario),
                 differing, register_name(first));
    end
  endtask

  // SCENARIO LIST
  // +scenarios=NAME,NAME picks some; all run by default.
  initial begin
    string selected;
    bit    all;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    all = !$value$plusargs("scenarios=%s", selected);
    runs = 0;
    failed_runs = 0;
    split_count = 0;
    for (int scenario = ACCESS_READ; scenario <= OVERLAP_ASSERT; scenario++)
      if (all || picked(selected, scenario_name(scenario_t'(scenario))))
        run_scenario(scenario_t'(scenario));
    $display("check: reset crossing %s, %0d runs, %0d failed, %0d split registers",
             failed_runs == 0 ? "PASS" : "FAIL", runs, failed_runs, split_count);
    $finish;
  end

  function automatic bit picked(input string list, input string name);
    int start;
    start = 0;
    for (int position = 0; position <= list.len(); position++)
      if (position == list.len() || list[position] == ",") begin
        if (list.substr(start, position - 1) == name)
          return 1'b1;
        start = position + 1;
      end
    return 1'b0;
  endfunction

endmodule
