`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;                // shift clock of both domains
  localparam int  MAX_SHIFTS = 8192;

  logic         clk;
  logic         pclk;
  logic         scan_en;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;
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

  // Functional inputs stay low and both resets stay released, because no scan flop has a reset
  // and the reset synchronizers are off the chains.
  mirepoix_txs u_dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (1'b1),
    .presetn    (1'b1),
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
    .hdr_ready  (1'b0),
    .hdr_data   (hdr_data),
    .apb_addr   (12'b0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'b0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [16:0] pattern [MAX_SHIFTS];
  int          core_shifts;
  int          apb_shifts;

  // PATTERNS
  // The first line gives the shifts of the clk chains and of the pclk chain, and each further
  // line the 17 scan inputs of one shift, scan_in[16] first.
  task automatic read_patterns(input string path);
    int pattern_file;
    int shift;

    pattern_file = $fopen(path, "r");
    if (pattern_file == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(pattern_file, "%d %d\n", core_shifts, apb_shifts) != 2)
      $fatal(1, "%s: no shift counts", path);
    if (core_shifts > MAX_SHIFTS || apb_shifts > MAX_SHIFTS)
      $fatal(1, "%s: more than %0d shifts", path, MAX_SHIFTS);
    for (shift = 0; shift < core_shifts || shift < apb_shifts; shift++)
      if ($fscanf(pattern_file, "%b\n", pattern[shift]) != 1)
        $fatal(1, "%s: pattern %0d missing", path, shift);
    $fclose(pattern_file);
  endtask

  // SHIFT
  // Each shift drives the inputs, raises the clock at half period and records every scan
  // output just before the clock falls. Only one clock runs at a time, so a flop on the wrong
  // clock breaks its chain.
  initial begin
    string pattern_path;
    string output_path;
    int    output_file;

    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("outputs=%s", output_path))
      $fatal(1, "+patterns=FILE and +outputs=FILE are needed");
    read_patterns(pattern_path);
    output_file = $fopen(output_path, "w");
    if (output_file == 0)
      $fatal(1, "cannot open %s", output_path);

    clk = 1'b0;
    pclk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #(PERIOD_NS);

    for (int shift = 0; shift < core_shifts; shift++) begin
      scan_in[15:0] = pattern[shift][15:0];
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2 - 1.0) $fwrite(output_file, "clk %b\n", scan_out);
      #1.0 clk = 1'b0;
    end

    for (int shift = 0; shift < apb_shifts; shift++) begin
      scan_in[16] = pattern[shift][16];
      #(PERIOD_NS / 2) pclk = 1'b1;
      #(PERIOD_NS / 2 - 1.0) $fwrite(output_file, "pclk %b\n", scan_out);
      #1.0 pclk = 1'b0;
    end

    $fclose(output_file);
    $finish;
  end

endmodule
