`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.952;
  localparam real PCLK_PERIOD_NS = 8.0;
  localparam int  RESET_PCLK_CYCLES = 12;         // both resets held, about 100 clk cycles
  localparam int  SETTLE_CYCLES = 4;              // cycles of each clock before sampling starts
  localparam int  CHECK_CLK_CYCLES = 600;         // past the sweep, whose readies rise by 270
  localparam int  CORE_OUTPUTS = 6;
  localparam int  APB_OUTPUTS = 2;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  wire          cpl_ready;
  wire          c2h_ready;
  wire          wcmd_ready;
  wire          rel_ready;
  wire          win_ready;
  wire          hdr_valid;
  wire  [223:0] hdr_data;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire  [16:0]  scan_out;

  // Every input valid stays low, hdr_ready high and APB idle, in functional mode.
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
    .apb_addr   (12'b0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'b0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_in    (17'b0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // pclk starts 0.3 of its period late, so its edges never meet those of clk.
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(PCLK_PERIOD_NS * 0.3);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // OUTPUTS UNDER CHECK
  wire [CORE_OUTPUTS-1:0] core_outputs = {hdr_valid, win_ready, rel_ready, wcmd_ready, c2h_ready, cpl_ready};
  wire [APB_OUTPUTS-1:0]  apb_outputs = {apb_slverr, apb_ready};
  string core_names [CORE_OUTPUTS] = '{"cpl_ready", "c2h_ready", "wcmd_ready", "rel_ready", "win_ready", "hdr_valid"};
  string apb_names [APB_OUTPUTS] = '{"apb_ready", "apb_slverr"};

  typedef enum int {IN_RESET, AFTER_RELEASE} phase_t;
  phase_t phase;
  logic   sampling;
  int     samples [2][CORE_OUTPUTS + APB_OUTPUTS];
  int     unknown [2][CORE_OUTPUTS + APB_OUTPUTS];
  int     first_unknown [2][CORE_OUTPUTS + APB_OUTPUTS];
  int     first_high [CORE_OUTPUTS + APB_OUTPUTS];
  int     clk_cycle;                             // clk cycles since the phase began
  int     pclk_cycle;

  // Samples are taken on the falling edge, half a period after the registers load.
  task automatic sample(input int index, input logic value, input int cycle);
    samples[phase][index]++;
    if ($isunknown(value)) begin
      if (unknown[phase][index] == 0)
        first_unknown[phase][index] = cycle;
      unknown[phase][index]++;
    end else if (value && phase == AFTER_RELEASE && first_high[index] < 0) begin
      first_high[index] = cycle;
    end
  endtask

  always @(negedge clk) begin
    clk_cycle++;
    if (sampling && clk_cycle > SETTLE_CYCLES)
      for (int index = 0; index < CORE_OUTPUTS; index++)
        sample(index, core_outputs[index], clk_cycle);
  end

  always @(negedge pclk) begin
    pclk_cycle++;
    if (sampling && pclk_cycle > SETTLE_CYCLES)
      for (int index = 0; index < APB_OUTPUTS; index++)
        sample(CORE_OUTPUTS + index, apb_outputs[index], pclk_cycle);
  end

  // RESET SEQUENCE
  // Both resets start released with every register unknown, are asserted together away from
  // any clock edge, and are released together after RESET_PCLK_CYCLES cycles of pclk.
  initial begin
    int failures;

    for (int index = 0; index < CORE_OUTPUTS + APB_OUTPUTS; index++) begin
      first_high[index] = -1;
      for (int window = 0; window < 2; window++) begin
        samples[window][index] = 0;
        unknown[window][index] = 0;
      end
    end
    sampling = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    #1.1;

    rst_n = 1'b0;
    presetn = 1'b0;
    phase = IN_RESET;
    clk_cycle = 0;
    pclk_cycle = 0;
    sampling = 1'b1;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #1.3;

    rst_n = 1'b1;
    presetn = 1'b1;
    phase = AFTER_RELEASE;
    clk_cycle = 0;
    pclk_cycle = 0;
    repeat (CHECK_CLK_CYCLES + SETTLE_CYCLES) @(posedge clk);
    sampling = 1'b0;

    // REPORT
    failures = 0;
    $display("      output clock  in reset   unknown     after   unknown      first high");
    for (int index = 0; index < CORE_OUTPUTS + APB_OUTPUTS; index++) begin
      string name;
      string clock;
      name = index < CORE_OUTPUTS ? core_names[index] : apb_names[index - CORE_OUTPUTS];
      clock = index < CORE_OUTPUTS ? "clk" : "pclk";
      $display("%12s %5s %9d %9d %9d %9d %15s", name, clock, samples[IN_RESET][index],
               unknown[IN_RESET][index], samples[AFTER_RELEASE][index], unknown[AFTER_RELEASE][index],
               first_high[index] < 0 ? "never" : $sformatf("%0s cycle %0d", clock, first_high[index]));
      for (int window = 0; window < 2; window++) begin
        if (samples[window][index] == 0) begin
          $display("FAIL %0s: no samples %0s", name, window == IN_RESET ? "in reset" : "after release");
          failures++;
        end else if (unknown[window][index] != 0) begin
          $display("FAIL %0s: unknown %0s, first at %0s cycle %0d", name,
                   window == IN_RESET ? "in reset" : "after release", clock, first_unknown[window][index]);
          failures++;
        end
      end
    end
    $display("data outputs unknown at the end: hdr_data %0d of 224 bits, apb_rdata %0d of 32 bits",
             $countbits(hdr_data, 'x, 'z), $countbits(apb_rdata, 'x, 'z));
    $display("check: reset X %0s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
