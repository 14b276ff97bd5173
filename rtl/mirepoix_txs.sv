// Top level of the Mirepoix-TXS transmit scheduler.
module mirepoix_txs #(
  parameter int HOT_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  // back end and DMA engine
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [143:0] cpl_data,
  input  logic         c2h_valid,
  output logic         c2h_ready,
  input  logic [127:0] c2h_data,
  input  logic         wcmd_valid,
  output logic         wcmd_ready,
  input  logic [95:0]  wcmd_data,
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [23:0]  rel_data,

  // TCP engine
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [47:0]  win_data,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [223:0] hdr_data,

  // APB
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // CLOCKS AND RESETS

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        apb_rst_clk_n;                  // presetn on clk, taken only through two more flops
  logic        region_enable;
  logic        clk_hot;
  logic        clk_ctx;
  logic        clk_bld;
  logic        clk_ing;

  // STATUS AND IDLE

  logic        core_ready;
  logic        generation;
  logic        core_busy;
  logic        port_valid_any;
  logic        cfg_pending;
  logic        regions_awake;

  // CONFIGURATION

  logic        request_start;
  logic        request_write;
  logic [5:0]  request_address;
  logic [9:0]  request_conn;
  logic [31:0] request_wdata;
  logic        request_abort;
  logic        request_free;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_address;
  logic [9:0]  cfg_conn;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        cfg_error;

  // BUILDER

  logic         bld_valid;
  logic [1:0]   bld_kind;
  logic [9:0]   bld_conn;
  logic [15:0]  bld_sq_head;
  logic [9:0]   bld_index;
  logic         bld_generation;
  logic [127:0] bld_payload;
  logic         pick_fire;
  logic         pick_allow;

  // CORE INTERCONNECT

  logic                   append_valid;
  logic [9:0]             append_conn;
  logic                   append_list;
  logic [9:0]             append_index;
  logic                   append_kind;
  logic [20:0]            append_cost;
  logic                   append_sq_valid;
  logic [15:0]            append_sq_head;
  logic                   append_ready;
  logic                   window_valid;
  logic [9:0]             window_conn;
  logic [23:0]            window_grant;
  logic                   window_ready;
  logic                   release_valid;
  logic [9:0]             release_conn;
  logic                   release_ready;
  logic                   stale_release;
  logic                   payload_write_valid;
  logic [9:0]             payload_write_index;
  logic [127:0]           payload_write_data;
  logic [3:0]             payload_write_done;
  logic                   release_read_valid;
  logic [9:0]             release_read_index;
  logic                   release_read_taken;
  logic                   release_read_done;
  logic [9:0]             release_read_conn;
  logic                   free_valid;
  logic [9:0]             free_index;
  logic                   free_kind;
  logic                   r2t_sent_valid;
  logic [9:0]             r2t_sent_index;
  logic                   read_valid;
  logic                   read_list;
  logic [9:0]             read_head;
  logic                   ingress_busy;
  logic                   cold_window_valid;
  logic [9:0]             cold_window_conn;
  logic [23:0]            cold_window_grant;
  logic                   cold_window_ready;
  logic                   cold_release_valid;
  logic [9:0]             cold_release_conn;
  logic                   cold_release_ready;
  logic                   claim_valid;
  logic [9:0]             claim_conn;
  logic                   claim_stalled;
  logic                   entry_free_any;
  logic                   claim_hold;
  logic                   lookup_valid;
  logic [9:0]             lookup_conn;
  logic                   lookup_claim;
  logic                   lookup_done;
  logic                   lookup_hit;
  logic [7:0]             lookup_entry;
  logic                   lookup_busy;
  logic                   lookup_claimed;
  logic                   refill_valid;
  logic [9:0]             refill_conn;
  logic                   refill_r2t_room;
  logic                   refill_response_valid;
  logic                   refill_response_single;
  logic                   refill_r2t_valid;
  logic                   refill_r2t_single;
  logic                   refill_done;
  logic                   refill_taken;
  logic [23:0]            refill_credit;
  logic                   refill_credit_positive;
  logic [21:0]            refill_deficit;
  logic                   refill_deficit_positive;
  logic [17:0]            refill_quantum;
  logic [15:0]            refill_sq_head;
  logic [3:0]             refill_r2t_count;
  logic [3:0]             refill_r2t_limit;
  logic [9:0]             refill_response_head;
  logic                   refill_response_kind;
  logic [20:0]            refill_response_cost;
  logic [9:0]             refill_response_tail;
  logic [9:0]             refill_r2t_head;
  logic [9:0]             refill_r2t_tail;
  logic                   config_valid;
  logic [7:0]             config_entry;
  logic                   config_quantum;
  logic [17:0]            config_value;
  logic                   readout_valid;
  logic [7:0]             readout_entry;
  logic                   readout_release;
  logic                   evict_close;
  logic [7:0]             evict_entry;
  logic                   evict_quiet;
  logic                   victim_empty_valid;
  logic [7:0]             victim_empty_entry;
  logic                   victim_blocked_valid;
  logic [7:0]             victim_blocked_entry;
  logic                   victim_round_valid;
  logic [7:0]             victim_round_entry;
  logic                   readout_done;
  logic [9:0]             readout_conn;
  logic [23:0]            readout_credit;
  logic [21:0]            readout_deficit;
  logic [3:0]             readout_r2t_count;
  logic [15:0]            readout_sq_head;
  logic                   readout_response_valid;
  logic [9:0]             readout_response_head;
  logic                   readout_response_kind;
  logic [20:0]            readout_response_cost;
  logic [9:0]             readout_response_tail;
  logic                   readout_r2t_valid;
  logic [9:0]             readout_r2t_head;
  logic [9:0]             readout_r2t_tail;
  logic                   pick_block;
  logic [7:0]             read_entry;
  logic [9:0]             read_conn;
  logic                   read_kind;
  logic [15:0]            read_sq_head;
  logic                   pop_valid;
  logic [7:0]             pop_entry;
  logic                   pop_list;
  logic [9:0]             pop_head;
  logic                   pop_kind;
  logic [20:0]            pop_cost;
  logic                   link_write_valid;
  logic [9:0]             link_write_index;
  logic [31:0]            link_write_data;
  logic [3:0]             link_write_done;
  logic                   hotset_busy;
  logic                   walk_busy;

  // RESET SYNCHRONIZERS

  txs_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  txs_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_rst_n)
  );

  txs_reset_sync u_apb_reset_clk_sync (
    .clk         (clk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_rst_clk_n)
  );

  // IDLE CONTROL AND ROOT CLOCK GATES

  txs_idle u_idle (
    .clk            (clk),
    .reset_n        (core_rst_n),
    .port_valid_any (port_valid_any),
    .cfg_pending    (cfg_pending),
    .core_busy      (core_busy),
    .region_enable  (region_enable),
    .awake          (regions_awake)
  );

  txs_clock_gate u_gate_hot (
    .clk         (clk),
    .enable      (region_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_hot)
  );

  txs_clock_gate u_gate_ctx (
    .clk         (clk),
    .enable      (region_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ctx)
  );

  txs_clock_gate u_gate_bld (
    .clk         (clk),
    .enable      (region_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_bld)
  );

  txs_clock_gate u_gate_ing (
    .clk         (clk),
    .enable      (region_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ing)
  );

  // APB REGISTERS AND HANDSHAKE

  txs_apb u_apb (
    .pclk            (pclk),
    .reset_n         (apb_rst_n),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .core_ready      (core_ready),
    .generation      (generation),
    .regions_awake   (regions_awake),
    .request_start   (request_start),
    .request_write   (request_write),
    .request_address (request_address),
    .request_conn    (request_conn),
    .request_wdata   (request_wdata),
    .request_abort   (request_abort),
    .request_free    (request_free),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  txs_handshake u_handshake (
    .pclk            (pclk),
    .apb_reset_n     (apb_rst_n),
    .request_start   (request_start),
    .request_write   (request_write),
    .request_address (request_address),
    .request_conn    (request_conn),
    .request_wdata   (request_wdata),
    .request_abort   (request_abort),
    .request_free    (request_free),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .clk             (clk),
    .core_reset_n    (core_rst_n),
    .apb_reset_clk_n (apb_rst_clk_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_conn        (cfg_conn),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .cfg_pending     (cfg_pending)
  );

  // CORE UNITS

  txs_ingress u_ingress (
    .clk                 (clk),
    .clk_ing             (clk_ing),
    .core_rst_n          (core_rst_n),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .c2h_valid           (c2h_valid),
    .c2h_ready           (c2h_ready),
    .c2h_data            (c2h_data),
    .wcmd_valid          (wcmd_valid),
    .wcmd_ready          (wcmd_ready),
    .wcmd_data           (wcmd_data),
    .rel_valid           (rel_valid),
    .rel_ready           (rel_ready),
    .rel_data            (rel_data),
    .win_valid           (win_valid),
    .win_ready           (win_ready),
    .win_data            (win_data),
    .port_valid_any      (port_valid_any),
    .core_ready          (core_ready),
    .generation          (generation),
    .append_valid        (append_valid),
    .append_conn         (append_conn),
    .append_list         (append_list),
    .append_index        (append_index),
    .append_kind         (append_kind),
    .append_cost         (append_cost),
    .append_sq_valid     (append_sq_valid),
    .append_sq_head      (append_sq_head),
    .append_ready        (append_ready),
    .window_valid        (window_valid),
    .window_conn         (window_conn),
    .window_grant        (window_grant),
    .window_ready        (window_ready),
    .release_valid       (release_valid),
    .release_conn        (release_conn),
    .release_ready       (release_ready),
    .stale_release       (stale_release),
    .payload_write_valid (payload_write_valid),
    .payload_write_index (payload_write_index),
    .payload_write_data  (payload_write_data),
    .payload_write_done  (payload_write_done),
    .release_read_valid  (release_read_valid),
    .release_read_index  (release_read_index),
    .release_read_taken  (release_read_taken),
    .release_read_done   (release_read_done),
    .release_read_conn   (release_read_conn),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .free_kind           (free_kind),
    .r2t_sent_valid      (r2t_sent_valid),
    .r2t_sent_index      (r2t_sent_index),
    .ingress_busy        (ingress_busy)
  );

  txs_hotset #(
    .HOT_ENTRIES (HOT_ENTRIES)
  ) u_hotset (
    .clk_hot                   (clk_hot),
    .core_rst_n                (core_rst_n),
    .append_valid              (append_valid),
    .append_conn               (append_conn),
    .append_list               (append_list),
    .append_index              (append_index),
    .append_kind               (append_kind),
    .append_cost               (append_cost),
    .append_sq_valid           (append_sq_valid),
    .append_sq_head            (append_sq_head),
    .append_ready              (append_ready),
    .window_valid              (window_valid),
    .window_conn               (window_conn),
    .window_grant              (window_grant),
    .window_ready              (window_ready),
    .release_valid             (release_valid),
    .release_conn              (release_conn),
    .release_ready             (release_ready),
    .cold_window_valid         (cold_window_valid),
    .cold_window_conn          (cold_window_conn),
    .cold_window_grant         (cold_window_grant),
    .cold_window_ready         (cold_window_ready),
    .cold_release_valid        (cold_release_valid),
    .cold_release_conn         (cold_release_conn),
    .cold_release_ready        (cold_release_ready),
    .claim_valid               (claim_valid),
    .claim_conn                (claim_conn),
    .claim_stalled             (claim_stalled),
    .entry_free_any            (entry_free_any),
    .claim_hold                (claim_hold),
    .lookup_valid              (lookup_valid),
    .lookup_conn               (lookup_conn),
    .lookup_claim              (lookup_claim),
    .lookup_done               (lookup_done),
    .lookup_hit                (lookup_hit),
    .lookup_busy               (lookup_busy),
    .lookup_claimed            (lookup_claimed),
    .lookup_entry              (lookup_entry),
    .refill_valid              (refill_valid),
    .refill_conn               (refill_conn),
    .refill_credit             (refill_credit),
    .refill_credit_positive    (refill_credit_positive),
    .refill_deficit            (refill_deficit),
    .refill_deficit_positive   (refill_deficit_positive),
    .refill_quantum            (refill_quantum),
    .refill_sq_head            (refill_sq_head),
    .refill_r2t_count          (refill_r2t_count),
    .refill_r2t_limit          (refill_r2t_limit),
    .refill_r2t_room           (refill_r2t_room),
    .refill_response_valid     (refill_response_valid),
    .refill_response_head      (refill_response_head),
    .refill_response_tail      (refill_response_tail),
    .refill_response_single    (refill_response_single),
    .refill_response_kind      (refill_response_kind),
    .refill_response_cost      (refill_response_cost),
    .refill_r2t_valid          (refill_r2t_valid),
    .refill_r2t_head           (refill_r2t_head),
    .refill_r2t_tail           (refill_r2t_tail),
    .refill_r2t_single         (refill_r2t_single),
    .refill_done               (refill_done),
    .refill_taken              (refill_taken),
    .config_valid              (config_valid),
    .config_entry              (config_entry),
    .config_quantum            (config_quantum),
    .config_value              (config_value),
    .readout_valid             (readout_valid),
    .readout_entry             (readout_entry),
    .readout_release           (readout_release),
    .evict_close               (evict_close),
    .evict_entry               (evict_entry),
    .evict_quiet               (evict_quiet),
    .victim_empty_valid        (victim_empty_valid),
    .victim_empty_entry        (victim_empty_entry),
    .victim_blocked_valid      (victim_blocked_valid),
    .victim_blocked_entry      (victim_blocked_entry),
    .victim_round_valid        (victim_round_valid),
    .victim_round_entry        (victim_round_entry),
    .readout_done              (readout_done),
    .readout_conn              (readout_conn),
    .readout_credit            (readout_credit),
    .readout_deficit           (readout_deficit),
    .readout_r2t_count         (readout_r2t_count),
    .readout_sq_head           (readout_sq_head),
    .readout_response_valid    (readout_response_valid),
    .readout_response_head     (readout_response_head),
    .readout_response_kind     (readout_response_kind),
    .readout_response_cost     (readout_response_cost),
    .readout_response_tail     (readout_response_tail),
    .readout_r2t_valid         (readout_r2t_valid),
    .readout_r2t_head          (readout_r2t_head),
    .readout_r2t_tail          (readout_r2t_tail),
    .pick_allow                (pick_allow),
    .pick_block                (pick_block),
    .pick_fire                 (pick_fire),
    .read_valid                (read_valid),
    .read_entry                (read_entry),
    .read_list                 (read_list),
    .read_conn                 (read_conn),
    .read_head                 (read_head),
    .read_kind                 (read_kind),
    .read_sq_head              (read_sq_head),
    .pop_valid                 (pop_valid),
    .pop_entry                 (pop_entry),
    .pop_list                  (pop_list),
    .pop_head                  (pop_head),
    .pop_kind                  (pop_kind),
    .pop_cost                  (pop_cost),
    .link_write_valid          (link_write_valid),
    .link_write_index          (link_write_index),
    .link_write_data           (link_write_data),
    .link_write_done           (link_write_done),
    .hotset_busy               (hotset_busy)
  );

  txs_context u_context (
    .clk_ctx                   (clk_ctx),
    .core_rst_n                (core_rst_n),
    .apb_rst_clk_n             (apb_rst_clk_n),
    .scan_en                   (scan_en),
    .cfg_valid                 (cfg_valid),
    .cfg_write                 (cfg_write),
    .cfg_address               (cfg_address),
    .cfg_conn                  (cfg_conn),
    .cfg_wdata                 (cfg_wdata),
    .cfg_done                  (cfg_done),
    .cfg_rdata                 (cfg_rdata),
    .cfg_error                 (cfg_error),
    .core_ready                (core_ready),
    .generation                (generation),
    .core_busy                 (core_busy),
    .hotset_busy               (hotset_busy),
    .ingress_busy              (ingress_busy),
    .walk_busy                 (walk_busy),
    .stale_release             (stale_release),
    .append_valid              (append_valid),
    .append_ready              (append_ready),
    .append_conn               (append_conn),
    .cold_window_valid         (cold_window_valid),
    .cold_window_conn          (cold_window_conn),
    .cold_window_grant         (cold_window_grant),
    .cold_window_ready         (cold_window_ready),
    .cold_release_valid        (cold_release_valid),
    .cold_release_conn         (cold_release_conn),
    .cold_release_ready        (cold_release_ready),
    .claim_valid               (claim_valid),
    .claim_conn                (claim_conn),
    .claim_stalled             (claim_stalled),
    .entry_free_any            (entry_free_any),
    .claim_hold                (claim_hold),
    .lookup_valid              (lookup_valid),
    .lookup_conn               (lookup_conn),
    .lookup_claim              (lookup_claim),
    .lookup_done               (lookup_done),
    .lookup_hit                (lookup_hit),
    .lookup_busy               (lookup_busy),
    .lookup_claimed            (lookup_claimed),
    .lookup_entry              (lookup_entry),
    .refill_valid              (refill_valid),
    .refill_conn               (refill_conn),
    .refill_credit             (refill_credit),
    .refill_credit_positive    (refill_credit_positive),
    .refill_deficit            (refill_deficit),
    .refill_deficit_positive   (refill_deficit_positive),
    .refill_quantum            (refill_quantum),
    .refill_sq_head            (refill_sq_head),
    .refill_r2t_count          (refill_r2t_count),
    .refill_r2t_limit          (refill_r2t_limit),
    .refill_r2t_room           (refill_r2t_room),
    .refill_response_valid     (refill_response_valid),
    .refill_response_head      (refill_response_head),
    .refill_response_tail      (refill_response_tail),
    .refill_response_single    (refill_response_single),
    .refill_response_kind      (refill_response_kind),
    .refill_response_cost      (refill_response_cost),
    .refill_r2t_valid          (refill_r2t_valid),
    .refill_r2t_head           (refill_r2t_head),
    .refill_r2t_tail           (refill_r2t_tail),
    .refill_r2t_single         (refill_r2t_single),
    .refill_done               (refill_done),
    .refill_taken              (refill_taken),
    .config_valid              (config_valid),
    .config_entry              (config_entry),
    .config_quantum            (config_quantum),
    .config_value              (config_value),
    .readout_valid             (readout_valid),
    .readout_entry             (readout_entry),
    .readout_release           (readout_release),
    .evict_close               (evict_close),
    .evict_entry               (evict_entry),
    .evict_quiet               (evict_quiet),
    .victim_empty_valid        (victim_empty_valid),
    .victim_empty_entry        (victim_empty_entry),
    .victim_blocked_valid      (victim_blocked_valid),
    .victim_blocked_entry      (victim_blocked_entry),
    .victim_round_valid        (victim_round_valid),
    .victim_round_entry        (victim_round_entry),
    .readout_done              (readout_done),
    .readout_conn              (readout_conn),
    .readout_credit            (readout_credit),
    .readout_deficit           (readout_deficit),
    .readout_r2t_count         (readout_r2t_count),
    .readout_sq_head           (readout_sq_head),
    .readout_response_valid    (readout_response_valid),
    .readout_response_head     (readout_response_head),
    .readout_response_kind     (readout_response_kind),
    .readout_response_cost     (readout_response_cost),
    .readout_response_tail     (readout_response_tail),
    .readout_r2t_valid         (readout_r2t_valid),
    .readout_r2t_head          (readout_r2t_head),
    .readout_r2t_tail          (readout_r2t_tail),
    .pick_block                (pick_block)
  );

  txs_list_walk u_walk (
    .clk_ing             (clk_ing),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .generation          (generation),
    .read_valid          (read_valid),
    .read_entry          (read_entry),
    .read_list           (read_list),
    .read_conn           (read_conn),
    .read_head           (read_head),
    .read_kind           (read_kind),
    .read_sq_head        (read_sq_head),
    .pop_valid           (pop_valid),
    .pop_entry           (pop_entry),
    .pop_list            (pop_list),
    .pop_head            (pop_head),
    .pop_kind            (pop_kind),
    .pop_cost            (pop_cost),
    .bld_valid           (bld_valid),
    .bld_kind            (bld_kind),
    .bld_conn            (bld_conn),
    .bld_sq_head         (bld_sq_head),
    .bld_index           (bld_index),
    .bld_generation      (bld_generation),
    .bld_payload         (bld_payload),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .free_kind           (free_kind),
    .r2t_sent_valid      (r2t_sent_valid),
    .r2t_sent_index      (r2t_sent_index),
    .payload_write_valid (payload_write_valid),
    .payload_write_index (payload_write_index),
    .payload_write_data  (payload_write_data),
    .payload_write_done  (payload_write_done),
    .link_write_valid    (link_write_valid),
    .link_write_index    (link_write_index),
    .link_write_data     (link_write_data),
    .link_write_done     (link_write_done),
    .release_read_valid  (release_read_valid),
    .release_read_index  (release_read_index),
    .release_read_taken  (release_read_taken),
    .release_read_done   (release_read_done),
    .release_read_conn   (release_read_conn),
    .walk_busy           (walk_busy)
  );

  // HEADER BUILDER

  txs_builder u_builder (
    .clk            (clk),
    .clk_bld        (clk_bld),
    .reset_n        (core_rst_n),
    .core_ready     (core_ready),
    .bld_valid      (bld_valid),
    .bld_kind       (bld_kind),
    .bld_conn       (bld_conn),
    .bld_sq_head    (bld_sq_head),
    .bld_index      (bld_index),
    .bld_generation (bld_generation),
    .bld_payload    (bld_payload),
    .pick_fire      (pick_fire),
    .pick_allow     (pick_allow),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_ready      (hdr_ready)
  );

  // SCAN

  // The chains are stitched into the netlist after placement, which drives these outputs.
  assign scan_out = '0;

endmodule
