// PDU header builder with its output FIFO and the pick flow control.
module txs_builder #(
  parameter int FIFO_DEPTH = 7                            // with the output register, eight headers
) (
  input  logic         clk,
  input  logic         clk_bld,
  input  logic         reset_n,
  input  logic         core_ready,

  // core
  input  logic         bld_valid,
  input  logic [1:0]   bld_kind,
  input  logic [9:0]   bld_conn,
  input  logic [15:0]  bld_sq_head,
  input  logic [9:0]   bld_index,
  input  logic         bld_generation,
  input  logic [127:0] bld_payload,
  input  logic         pick_fire,
  output logic         pick_allow,

  // TCP engine
  output logic         hdr_valid,
  output logic [223:0] hdr_data,
  input  logic         hdr_ready
);

  localparam logic [1:0] KIND_RESPONSE = 2'd0;
  localparam logic [1:0] KIND_C2H      = 2'd1;
  localparam logic [1:0] KIND_R2T      = 2'd2;

  localparam int HEADER_BITS   = 194;                     // FLAGS bits 7:6 and bits 223:196 are always zero
  localparam int CAPACITY      = FIFO_DEPTH + 1;          // FIFO entries and the output register
  localparam int RESERVE_WIDTH = $clog2(CAPACITY + 3);

  // A FIFO entry keeps the fields as they arrive, and the header is assembled once, behind the FIFO.
  typedef struct packed {
    logic [1:0]   kind;
    logic [9:0]   conn;
    logic [15:0]  tag;                                    // SQ head, or the transfer tag of an R2T
    logic [127:0] payload;
  } entry_t;

  entry_t                   incoming;
  entry_t                   arrival;
  logic                     arrival_valid;
  entry_t                   entries [FIFO_DEPTH];
  entry_t                   selected;
  logic [FIFO_DEPTH-1:0]    write_pointer;             // one-hot
  logic [FIFO_DEPTH-1:0]    read_pointer;              // one-hot
  logic [FIFO_DEPTH-1:0]    read_pointer_next;
  logic                     fifo_empty;
  logic                     advance;
  logic                     push;
  logic                     pop;
  logic [HEADER_BITS-1:0]   assembled;
  logic [5:0]               flags;
  logic [127:0]             body;
  logic [47:0]              handle;
  logic                     output_valid;
  logic [HEADER_BITS-1:0]   output_data;
  logic                     transfer_seen;
  logic [RESERVE_WIDTH-1:0] reserved;
  logic [RESERVE_WIDTH-1:0] reserved_next;
  logic [RESERVE_WIDTH-1:0] reserved_ahead;

  // INCOMING ENTRY

  always_comb begin
    incoming.kind    = bld_kind;
    incoming.conn    = bld_conn;
    incoming.payload = bld_payload;
    if (bld_kind == KIND_R2T) begin
      incoming.tag = {5'b0, bld_generation, bld_index};
    end else begin
      incoming.tag = bld_sq_head;
    end
  end

  // ARRIVAL REGISTER

  // The fields cross the block in the cycle of bld_valid and are assembled in the next, from this register.
  always_ff @(posedge clk) begin
    if (!reset_n || !core_ready) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= bld_valid;
    end
  end

  always_ff @(posedge clk_bld) begin
    if (bld_valid) begin
      arrival <= incoming;
    end
  end

  // FIFO STORAGE

  // Every arrival is written at the write pointer, so the write enable does not wait for hdr_ready. The slot only counts once pushed.
  always_ff @(posedge clk_bld) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (arrival_valid && write_pointer[i]) begin
        entries[i] <= arrival;
      end
    end
  end

  // FIFO CONTROL

  // hdr_ready reaches the output register through the advance gate, because a registered ready would halve the header rate.
  assign advance    = ~output_valid | hdr_ready;
  assign pop        = advance & ~fifo_empty;
  assign push       = arrival_valid & ~(advance & fifo_empty);

  assign read_pointer_next = {read_pointer[FIFO_DEPTH-2:0], read_pointer[FIFO_DEPTH-1]};

  // Both pointers are equal when the FIFO is empty and when it is full, so emptiness is kept in its own flag.
  always_ff @(posedge clk) begin
    if (!reset_n || !core_ready) begin
      write_pointer <= FIFO_DEPTH'(1);
      read_pointer  <= FIFO_DEPTH'(1);
      fifo_empty    <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[FIFO_DEPTH-2:0], write_pointer[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push && !pop) begin
        fifo_empty <= 1'b0;
      end else if (pop && !push) begin
        fifo_empty <= (read_pointer_next == write_pointer);
      end
    end
  end

  // HEADER ASSEMBLY

  always_comb begin
    selected = arrival;
    if (!fifo_empty) begin
      selected = '0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (read_pointer[i]) begin
          selected = selected | entries[i];
        end
      end
    end
  end

  always_comb begin
    flags  = '0;
    body   = '0;
    handle = '0;
    case (selected.kind)
      KIND_RESPONSE: begin
        flags = selected.payload[69:64];
        body  = {selected.payload[127:80], selected.tag, selected.payload[63:0]};
      end
      KIND_C2H: begin
        flags          = {3'b0, selected.payload[127], 2'b00};
        body[15:0]     = selected.payload[25:10];
        body[63:32]    = selected.payload[57:26];
        body[95:64]    = {11'b0, selected.payload[78:58]};
        handle         = selected.payload[126:79];
      end
      KIND_R2T: begin
        body[15:0]     = selected.payload[25:10];
        body[31:16]    = selected.tag;
        body[63:32]    = selected.payload[57:26];
        body[95:64]    = selected.payload[89:58];
      end
      default: begin
      end
    endcase
  end

  assign assembled = {handle, body, flags, selected.conn, selected.kind};

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!reset_n || !core_ready) begin
      output_valid <= 1'b0;
    end else if (advance) begin
      output_valid <= ~fifo_empty | arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (!fifo_empty || arrival_valid)) begin
      output_data <= assembled;
    end
  end

  assign hdr_valid = output_valid;
  assign hdr_data  = {28'b0, output_data[HEADER_BITS-1:18], 2'b00, output_data[17:0]};

  // PICK FLOW CONTROL

  // Every pick reserves a place from pick_fire until the cycle after its header has left, so the FIFO and the output register never overflow.
  // A grant in this cycle and one in the next are both counted ahead, because pick_allow reaches the pick one cycle late.
  // At one header a cycle this holds exactly eight places, so a longer path from pick to hdr_valid would lower the rate.
  always_ff @(posedge clk) begin
    if (!reset_n || !core_ready) begin
      transfer_seen <= 1'b0;
    end else begin
      transfer_seen <= output_valid & hdr_ready;
    end
  end

  assign reserved_next  = reserved + RESERVE_WIDTH'(pick_fire) - RESERVE_WIDTH'(transfer_seen);
  assign reserved_ahead = reserved_next + RESERVE_WIDTH'(pick_allow) + 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n || !core_ready) begin
      reserved   <= '0;
      pick_allow <= 1'b0;
    end else begin
      reserved   <= reserved_next;
      pick_allow <= (reserved_ahead <= RESERVE_WIDTH'(CAPACITY));
    end
  end

endmodule
