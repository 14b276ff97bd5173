// List walk: payload and link reads of the picked head, the new head, and the builder request.
module txs_list_walk (
  input  logic         clk_ing,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         generation,

  // read port of the hot set
  input  logic         read_valid,
  input  logic [7:0]   read_entry,
  input  logic         read_list,
  input  logic [9:0]   read_conn,
  input  logic [9:0]   read_head,
  input  logic         read_kind,
  input  logic [15:0]  read_sq_head,

  // W0 to the hot set
  output logic         pop_valid,
  output logic [7:0]   pop_entry,
  output logic         pop_list,
  output logic [9:0]   pop_head,
  output logic         pop_kind,
  output logic [20:0]  pop_cost,

  // builder
  output logic         bld_valid,
  output logic [1:0]   bld_kind,
  output logic [9:0]   bld_conn,
  output logic [15:0]  bld_sq_head,
  output logic [9:0]   bld_index,
  output logic         bld_generation,
  output logic [127:0] bld_payload,

  // frees and sent R2Ts
  output logic         free_valid,
  output logic [9:0]   free_index,
  output logic         free_kind,
  output logic         r2t_sent_valid,
  output logic [9:0]   r2t_sent_index,

  // payload and link writes
  input  logic         payload_write_valid,
  input  logic [9:0]   payload_write_index,
  input  logic [127:0] payload_write_data,
  output logic [3:0]   payload_write_done,
  input  logic         link_write_valid,
  input  logic [9:0]   link_write_index,
  input  logic [31:0]  link_write_data,
  output logic [3:0]   link_write_done,

  // payload read for a release check
  input  logic         release_read_valid,
  input  logic [9:0]   release_read_index,
  output logic         release_read_taken,
  output logic         release_read_done,
  output logic [9:0]   release_read_conn,

  output logic         walk_busy
);

  localparam logic [1:0]  KIND_RESPONSE = 2'd0;
  localparam logic [1:0]  KIND_C2H      = 2'd1;
  localparam logic [1:0]  KIND_R2T      = 2'd2;
  localparam logic [20:0] R2T_COST      = 21'd24;

  // BANK REQUESTS

  logic [1:0]   header_bank;
  logic         slot_valid;
  logic [9:0]   slot_index;
  logic         slot_read;
  logic [3:0]   payload_read;
  logic [7:0]   payload_address [4];
  logic [3:0]   link_read;
  logic [3:0]   payload_forward_hit;
  logic [127:0] payload_forward_data [4];
  logic [3:0]   link_forward_hit;
  logic [31:0]  link_forward_data [4];
  logic [3:0]   payload_enable;
  logic [3:0]   payload_write;
  logic [7:0]   payload_sram_address [4];
  logic [127:0] payload_sram_write_data [4];
  logic [127:0] payload_read_data [4];
  logic [3:0]   link_enable;
  logic [3:0]   link_write;
  logic [7:0]   link_sram_address [4];
  logic [31:0]  link_sram_write_data [4];
  logic [31:0]  link_read_data [4];
  logic [3:0]   payload_busy;
  logic [3:0]   link_busy;

  assign header_bank = read_head[9:8];

  // A release check reads the payload only where the header path does not read in that cycle.
  assign slot_read = slot_valid & ~(read_valid & (header_bank == slot_index[9:8]));

  for (genvar bank = 0; bank < 4; bank++) begin : gen_request
    assign payload_read[bank]    = (read_valid & (header_bank == 2'(bank))) | (slot_read & (slot_index[9:8] == 2'(bank)));
    assign payload_address[bank] = (read_valid & (header_bank == 2'(bank))) ? read_head[7:0] : slot_index[7:0];
    assign link_read[bank]       = read_valid & (header_bank == 2'(bank));
  end

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      slot_valid         <= 1'b0;
      slot_index         <= '0;
      release_read_taken <= 1'b0;
    end else begin
      release_read_taken <= slot_read;
      if (release_read_valid) begin
        slot_valid <= 1'b1;
        slot_index <= release_read_index;
      end else if (slot_read) begin
        slot_valid <= 1'b0;
      end
    end
  end

  // BANK PORTS

  for (genvar bank = 0; bank < 4; bank++) begin : gen_port
    txs_bank_port #(
      .WIDTH (128)
    ) u_payload_port (
      .clk             (clk_ing),
      .core_rst_n      (core_rst_n),
      .read_valid      (payload_read[bank]),
      .read_address    (payload_address[bank]),
      .write_valid     (payload_write_valid & (payload_write_index[9:8] == 2'(bank))),
      .write_address   (payload_write_index[7:0]),
      .write_data      (payload_write_data),
      .write_done      (payload_write_done[bank]),
      .forward_hit     (payload_forward_hit[bank]),
      .forward_data    (payload_forward_data[bank]),
      .sram_enable     (payload_enable[bank]),
      .sram_write      (payload_write[bank]),
      .sram_address    (payload_sram_address[bank]),
      .sram_write_data (payload_sram_write_data[bank]),
      .queue_busy      (payload_busy[bank])
    );

    txs_bank_port #(
      .WIDTH (32),
      .DEPTH (4)
    ) u_link_port (
      .clk             (clk_ing),
      .core_rst_n      (core_rst_n),
      .read_valid      (link_read[bank]),
      .read_address    (read_head[7:0]),
      .write_valid     (link_write_valid & (link_write_index[9:8] == 2'(bank))),
      .write_address   (link_write_index[7:0]),
      .write_data      (link_write_data),
      .write_done      (link_write_done[bank]),
      .forward_hit     (link_forward_hit[bank]),
      .forward_data    (link_forward_data[bank]),
      .sram_enable     (link_enable[bank]),
      .sram_write      (link_write[bank]),
      .sram_address    (link_sram_address[bank]),
      .sram_write_data (link_sram_write_data[bank]),
      .queue_busy      (link_busy[bank])
    );
  end

  txs_sram_256x128 u_pay0 (
    .clk (clk_ing), .scan_en (scan_en), .enable (payload_enable[0]), .write (payload_write[0]),
    .address (payload_sram_address[0]), .write_data (payload_sram_write_data[0]), .read_data (payload_read_data[0])
  );
  txs_sram_256x128 u_pay1 (
    .clk (clk_ing), .scan_en (scan_en), .enable (payload_enable[1]), .write (payload_write[1]),
    .address (payload_sram_address[1]), .write_data (payload_sram_write_data[1]), .read_data (payload_read_data[1])
  );
  txs_sram_256x128 u_pay2 (
    .clk (clk_ing), .scan_en (scan_en), .enable (payload_enable[2]), .write (payload_write[2]),
    .address (payload_sram_address[2]), .write_data (payload_sram_write_data[2]), .read_data (payload_read_data[2])
  );
  txs_sram_256x128 u_pay3 (
    .clk (clk_ing), .scan_en (scan_en), .enable (payload_enable[3]), .write (payload_write[3]),
    .address (payload_sram_address[3]), .write_data (payload_sram_write_data[3]), .read_data (payload_read_data[3])
  );
  txs_sram_256x32 u_lnk0 (
    .clk (clk_ing), .scan_en (scan_en), .enable (link_enable[0]), .write (link_write[0]),
    .address (link_sram_address[0]), .write_data (link_sram_write_data[0]), .read_data (link_read_data[0])
  );
  txs_sram_256x32 u_lnk1 (
    .clk (clk_ing), .scan_en (scan_en), .enable (link_enable[1]), .write (link_write[1]),
    .address (link_sram_address[1]), .write_data (link_sram_write_data[1]), .read_data (link_read_data[1])
  );
  txs_sram_256x32 u_lnk2 (
    .clk (clk_ing), .scan_en (scan_en), .enable (link_enable[2]), .write (link_write[2]),
    .address (link_sram_address[2]), .write_data (link_sram_write_data[2]), .read_data (link_read_data[2])
  );
  txs_sram_256x32 u_lnk3 (
    .clk (clk_ing), .scan_en (scan_en), .enable (link_enable[3]), .write (link_write[3]),
    .address (link_sram_address[3]), .write_data (link_sram_write_data[3]), .read_data (link_read_data[3])
  );

  // READ DATA STAGE

  logic        fetch_valid;
  logic [1:0]  fetch_bank;
  logic [7:0]  fetch_entry;
  logic        fetch_list;
  logic [9:0]  fetch_conn;
  logic [9:0]  fetch_head;
  logic        fetch_kind;
  logic [15:0] fetch_sq_head;
  logic        check_valid;
  logic [1:0]  check_bank;
  logic [127:0] payload_fresh;
  logic [31:0]  link_fresh;
  logic [9:0]   check_fresh;

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_bank    <= '0;
      fetch_entry   <= '0;
      fetch_list    <= 1'b0;
      fetch_conn    <= '0;
      fetch_head    <= '0;
      fetch_kind    <= 1'b0;
      fetch_sq_head <= '0;
      check_valid   <= 1'b0;
      check_bank    <= '0;
    end else begin
      fetch_valid   <= read_valid;
      fetch_bank    <= header_bank;
      fetch_entry   <= read_entry;
      fetch_list    <= read_list;
      fetch_conn    <= read_conn;
      fetch_head    <= read_head;
      fetch_kind    <= read_kind;
      fetch_sq_head <= read_sq_head;
      check_valid   <= slot_read;
      check_bank    <= slot_index[9:8];
    end
  end

  // A queued write to the address read wins over the macro's word.
  assign payload_fresh = payload_forward_hit[fetch_bank] ? payload_forward_data[fetch_bank] : payload_read_data[fetch_bank];
  assign link_fresh    = link_forward_hit[fetch_bank] ? link_forward_data[fetch_bank] : link_read_data[fetch_bank];
  assign check_fresh   = payload_forward_hit[check_bank] ? payload_forward_data[check_bank][9:0] : payload_read_data[check_bank][9:0];

  // BUILDER REQUEST AND HEAD WRITE

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      bld_valid         <= 1'b0;
      bld_kind          <= KIND_RESPONSE;
      bld_conn          <= '0;
      bld_sq_head       <= '0;
      bld_index         <= '0;
      bld_generation    <= 1'b0;
      bld_payload       <= '0;
      pop_valid         <= 1'b0;
      pop_entry         <= '0;
      pop_list          <= 1'b0;
      pop_head          <= '0;
      pop_kind          <= 1'b0;
      pop_cost          <= '0;
      free_valid        <= 1'b0;
      free_index        <= '0;
      free_kind         <= 1'b0;
      r2t_sent_valid    <= 1'b0;
      r2t_sent_index    <= '0;
      release_read_done <= 1'b0;
      release_read_conn <= '0;
    end else begin
      bld_valid      <= fetch_valid;
      bld_kind       <= fetch_list ? KIND_R2T : (fetch_kind ? KIND_C2H : KIND_RESPONSE);
      bld_conn       <= fetch_conn;
      bld_sq_head    <= fetch_sq_head;
      bld_index      <= fetch_head;
      bld_generation <= generation;
      if (fetch_valid) begin
        bld_payload <= payload_fresh;
      end

      pop_valid <= fetch_valid;
      pop_entry <= fetch_entry;
      pop_list  <= fetch_list;
      if (fetch_valid) begin
        pop_head <= link_fresh[9:0];
        pop_kind <= link_fresh[10] & ~fetch_list;
        pop_cost <= fetch_list ? R2T_COST : link_fresh[31:11];
      end

      free_valid     <= fetch_valid & ~fetch_list;
      free_index     <= fetch_head;
      free_kind      <= fetch_kind;
      r2t_sent_valid <= fetch_valid & fetch_list;
      r2t_sent_index <= fetch_head;

      release_read_done <= check_valid;
      if (check_valid) begin
        release_read_conn <= check_fresh;
      end
    end
  end

  always_ff @(posedge clk_ing) begin
    if (!core_rst_n) begin
      walk_busy <= 1'b0;
    end else begin
      walk_busy <= read_valid | fetch_valid | slot_valid | check_valid | bld_valid | (|payload_busy) | (|link_busy);
    end
  end

endmodule
