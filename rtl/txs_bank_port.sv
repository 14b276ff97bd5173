// Port of one single-port macro: reads first, writes through a short queue, and forwarding of queued writes.
module txs_bank_port #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2                       // a power of two
) (
  input  logic             clk,
  input  logic             core_rst_n,

  // read, always taken in its cycle
  input  logic             read_valid,
  input  logic [7:0]       read_address,

  // write, the requester holds at most DEPTH not yet done
  input  logic             write_valid,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_done,          // one queued write reached the macro

  // in the cycle after a read: the newest write to its address not yet in the macro
  output logic             forward_hit,
  output logic [WIDTH-1:0] forward_data,

  // macro pins
  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_address,
  output logic [WIDTH-1:0] sram_write_data,

  output logic             queue_busy
);

  localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // The queue is a ring, so a write to the macro moves only the pointers and never the data.
  logic [DEPTH-1:0]   slot_valid;
  logic [7:0]         slot_address [DEPTH];
  logic [WIDTH-1:0]   slot_data [DEPTH];
  logic [POINTER-1:0] oldest;
  logic [POINTER-1:0] next_free;
  logic               drain;
  logic [7:0]         read_address_q;

  // MACRO ACCESS

  assign drain           = slot_valid[oldest] & ~read_valid;
  assign sram_enable     = read_valid | slot_valid[oldest];
  assign sram_write      = drain;
  assign sram_address    = read_valid ? read_address : slot_address[oldest];
  assign sram_write_data = slot_data[oldest];

  // WRITE QUEUE

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
      oldest     <= '0;
      next_free  <= '0;
      write_done <= 1'b0;
    end else begin
      write_done <= drain;
      if (drain) begin
        oldest <= oldest + 1'b1;
      end
      if (write_valid) begin
        next_free <= next_free + 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (write_valid & (next_free == POINTER'(i))) begin
          slot_valid[i] <= 1'b1;
        end else if (drain & (oldest == POINTER'(i))) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_address[i] <= '0;
        slot_data[i]    <= '0;
      end else if (write_valid & (next_free == POINTER'(i))) begin
        slot_address[i] <= write_address;
        slot_data[i]    <= write_data;
      end
    end
  end

  // FORWARDING

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_address_q <= '0;
    end else if (read_valid) begin
      read_address_q <= read_address;
    end
  end

  // A write offered in the cycle after the read is newer than anything queued; in the ring, age grows from
  // the oldest slot.
  always_comb begin
    forward_hit  = 1'b0;
    forward_data = '0;
    for (int age = 0; age < DEPTH; age++) begin
      if (slot_valid[POINTER'(oldest + POINTER'(age))] & (slot_address[POINTER'(oldest + POINTER'(age))] == read_address_q)) begin
        forward_hit  = 1'b1;
        forward_data = slot_data[POINTER'(oldest + POINTER'(age))];
      end
    end
    if (write_valid & (write_address == read_address_q)) begin
      forward_hit  = 1'b1;
      forward_data = write_data;
    end
  end

  assign queue_busy = |slot_valid;

endmodule
