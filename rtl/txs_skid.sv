// Two-register buffer that gives a registered ready at full rate.
module txs_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             accept,              // ready may rise
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             transfer;
  logic             main_free;
  logic             spare_valid_next;

  assign transfer  = in_valid & ready_q;
  assign main_free = ~main_valid | out_ready;

  // The spare register fills only when the main one is held, and ready then falls.
  assign spare_valid_next = main_free ? 1'b0 : (spare_valid | transfer);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      main_valid  <= 1'b0;
      main_data   <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
      ready_q     <= 1'b0;
    end else begin
      // The data registers load without regard to in_valid, so a late valid reaches only the valid flags.
      if (main_free) begin
        main_valid <= spare_valid | transfer;
        main_data  <= spare_valid ? spare_data : in_data;
      end else if (~spare_valid) begin
        spare_data <= in_data;
      end
      spare_valid <= spare_valid_next;
      ready_q     <= accept & ~spare_valid_next;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
