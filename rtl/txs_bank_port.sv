// Port of one single-port macro: reads first, writes through a two-entry queue, and forwarding of queued writes.
module txs_bank_port #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             core_rst_n,

  // read, always taken in its cycle
  input  logic             read_valid,
  input  logic [7:0]       read_address,

  // write, the requester holds at most two not yet done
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

  logic             head_valid;
  logic [7:0]       head_address;
  logic [WIDTH-1:0] head_data;
  logic             tail_valid;
  logic [7:0]       tail_address;
  logic [WIDTH-1:0] tail_data;
  logic             drain;
  logic [7:0]       read_address_q;
  logic             incoming_hit;
  logic             tail_hit;
  logic             head_hit;

  // MACRO ACCESS

  assign drain           = head_valid & ~read_valid;
  assign sram_enable     = read_valid | head_valid;
  assign sram_write      = drain;
  assign sram_address    = read_valid ? read_address : head_address;
  assign sram_write_data = head_data;

  // WRITE QUEUE

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid   <= 1'b0;
      head_address <= '0;
      head_data    <= '0;
      tail_valid   <= 1'b0;
      tail_address <= '0;
      tail_data    <= '0;
      write_done   <= 1'b0;
    end else begin
      write_done <= drain;
      if (drain | ~head_valid) begin
        if (tail_valid) begin
          head_valid   <= 1'b1;
          head_address <= tail_address;
          head_data    <= tail_data;
          tail_valid   <= write_valid;
          if (write_valid) begin
            tail_address <= write_address;
            tail_data    <= write_data;
          end
        end else begin
          head_valid <= write_valid;
          if (write_valid) begin
            head_address <= write_address;
            head_data    <= write_data;
          end
        end
      end else if (write_valid) begin
        tail_valid   <= 1'b1;
        tail_address <= write_address;
        tail_data    <= write_data;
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

  // A write offered in the cycle after the read is newer than anything queued, and the tail is newer than the head.
  assign incoming_hit = write_valid & (write_address == read_address_q);
  assign tail_hit     = tail_valid & (tail_address == read_address_q);
  assign head_hit     = head_valid & (head_address == read_address_q);
  assign forward_hit  = incoming_hit | tail_hit | head_hit;

  always_comb begin
    if (incoming_hit) begin
      forward_data = write_data;
    end else if (tail_hit) begin
      forward_data = tail_data;
    end else begin
      forward_data = head_data;
    end
  end

  assign queue_busy = head_valid | tail_valid;

endmodule
