// Single-port 256x64 SRAM behind the kit macro fakeram_256x64.
module txs_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic chip_enable;

  // Chip enable is held low during scan shift so that the shifting address and write pins never reach the array.
  assign chip_enable = enable & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
