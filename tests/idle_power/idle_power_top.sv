`timescale 1ns/1ps

module idle_power_top;

  mirepoix_txs_tb bench ();

  // The whole run is dumped: the windows are known only from the FIGURE lines that the bench
  // prints after the idle window has ended.
  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "activity.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
