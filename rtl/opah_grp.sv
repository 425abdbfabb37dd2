// ============================================================
// opah_grp.sv   Group-rate predictor top level
// ============================================================
module opah_grp (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_tx,
  input  logic         rst_tx_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         sch_cand_valid,
  output logic         sch_cand_ready,
  input  logic [33:0]  sch_cand_data,

  output logic         sch_res_valid,
  input  logic         sch_res_ready,
  output logic [63:0]  sch_res_data,

  input  logic         chw_valid,
  output logic         chw_ready,
  input  logic [11:0]  chw_addr,
  input  logic [127:0] chw_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         txb_in_valid,
  input  logic [287:0] txb_in_data,
  output logic         txb_out_valid,
  output logic [287:0] txb_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------

  logic                  core_rst_n;
  logic                  tx_rst_n;
  logic                  reg_rst_n;
  logic                  core_gate_n;
  logic                  tx_gate_n;
  logic                  reg_gate_n;

  logic                  cand_ready;
  logic                  res_valid;
  logic                  chw_ready_raw;
  logic                  reg_ack_raw;
  logic                  txb_valid_raw;

  logic                  queue_ce;
  logic                  queue_we;
  logic [7:0]            queue_addr;
  logic [33:0]           queue_wdata;
  logic [33:0]           queue_rdata;
  logic [8:0]            queued;

  logic                  table_ce;
  logic                  table_we;
  logic [6:0]            table_addr;
  logic [63:0]           table_wdata;
  logic [63:0]           table_rdata;
  logic                  ut_req;
  logic                  ut_we;
  logic [6:0]            ut_addr;
  logic [63:0]           ut_wdata;
  logic                  ut_gnt;

  logic [127:0]          user_en;
  logic [13:0][11:0]     thr_active;
  logic                  thr_idle;

  logic                  rd_en;
  logic [2:0]            rd_bank;
  logic [7:0]            rd_row;
  logic [1:0]            rd_vreg;

  logic                  wr_go;
  logic                  wr_pending;
  logic                  wr_snr;
  logic [2:0]            wr_bank;
  logic [7:0]            wr_row;
  logic [7:0]            wr_snr_addr;
  logic [127:0]          wr_data_n;
  logic [127:0]          wr_data_s;
  logic [63:0]           wr_snr_data;
  logic                  bank_busy;
  logic                  bank_write;
  logic                  snr_write;

  logic                  stage_valid;
  logic [1:0]            stage_vreg;
  logic [127:0]          stage_data;

  logic                  ent_valid;
  logic [3:0]            ent_idx;
  logic [1:0]            ent_i;
  logic [1:0]            ent_j;
  logic                  ent_zero;
  logic [3:0]            ent_sb;
  logic                  ent_slot;
  logic [1:0]            ent_size;

  logic [1:0][1:0]       ctx_size;
  logic [1:0]            ctx_invalid;
  logic [1:0][2:0]       ctx_tag;
  logic [1:0]            ctx_last;
  logic [1:0]            ctx_first;
  logic [1:0][3:0][6:0]  ctx_user;
  logic [1:0][3:0][23:0] ctx_bytes;
  logic [1:0][3:0][7:0]  ctx_backoff;
  logic [1:0][3:0][3:0]  ctx_cap;

  logic                  g_valid;
  logic [3:0]            g_idx;
  logic [3:0]            g_sb;
  logic                  g_slot;
  logic [1:0]            g_size;
  logic [19:0]           g_re;
  logic [19:0]           g_im;

  logic                  s_valid;
  logic [3:0]            s_sb;
  logic                  s_slot;
  logic                  s_singular;
  logic [3:0][8:0]       s_loss;

  logic                  snr_rd_en;
  logic [7:0]            snr_rd_addr;
  logic [63:0]           snr_rd_data;

  logic                  m_valid;
  logic                  m_slot;
  logic                  m_singular;
  logic [3:0]            m_servable;
  logic [3:0][3:0]       m_mcs;

  logic                  a_valid;
  logic                  a_slot;
  logic [63:0]           a_word;
  logic [23:0]           a_score;
  logic                  a_qualifies;

  logic                  rw_valid;
  logic [63:0]           rw_data;

  logic                  res_reserve;
  logic                  res_reserve_last;
  logic [8:0]            res_room;
  logic [8:0]            res_held;
  logic                  result_ce;
  logic                  result_we;
  logic [7:0]            result_addr;
  logic [63:0]           result_wdata;
  logic [63:0]           result_rdata;

  // ------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n),
    .gate_n    (core_gate_n)
  );

  reset_sync u_rst_tx (
    .clk       (clk_tx),
    .rst_in_n  (rst_tx_n),
    .scan_mode (scan_mode),
    .rst_out_n (tx_rst_n),
    .gate_n    (tx_gate_n)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n),
    .gate_n    (reg_gate_n)
  );

  // ------------------------------------------------------------
  // Port handshakes, held off in reset
  // ------------------------------------------------------------

  assign sch_cand_ready = cand_ready & core_gate_n;
  assign sch_res_valid  = res_valid & core_gate_n;
  assign chw_ready      = chw_ready_raw & core_gate_n;
  assign reg_ack        = reg_ack_raw & reg_gate_n;
  assign txb_out_valid  = txb_valid_raw & tx_gate_n;

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // ------------------------------------------------------------
  // Candidate queue and sequencer
  // ------------------------------------------------------------

  sram_256x34 u_queue_ram (
    .clk   (clk_core),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (queue_wdata),
    .rdata (queue_rdata)
  );

  sram_128x64 u_utab_ram (
    .clk   (clk_core),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  group_seq u_seq (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cand_valid       (sch_cand_valid),
    .cand_ready       (cand_ready),
    .cand_data        (sch_cand_data),
    .queued           (queued),
    .queue_ce         (queue_ce),
    .queue_we         (queue_we),
    .queue_addr       (queue_addr),
    .queue_wdata      (queue_wdata),
    .queue_rdata      (queue_rdata),
    .table_ce         (table_ce),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata[35:0]),
    .ut_req           (ut_req),
    .ut_we            (ut_we),
    .ut_addr          (ut_addr),
    .ut_wdata         (ut_wdata),
    .ut_gnt           (ut_gnt),
    .user_en          (user_en),
    .res_room         (res_room),
    .res_reserve      (res_reserve),
    .res_reserve_last (res_reserve_last),
    .rd_en            (rd_en),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .rd_vreg          (rd_vreg),
    .ent_valid        (ent_valid),
    .ent_idx          (ent_idx),
    .ent_i            (ent_i),
    .ent_j            (ent_j),
    .ent_zero         (ent_zero),
    .ent_sb           (ent_sb),
    .ent_slot         (ent_slot),
    .ent_size         (ent_size),
    .ctx_size         (ctx_size),
    .ctx_invalid      (ctx_invalid),
    .ctx_tag          (ctx_tag),
    .ctx_last         (ctx_last),
    .ctx_first        (ctx_first),
    .ctx_user         (ctx_user),
    .ctx_bytes        (ctx_bytes),
    .ctx_backoff      (ctx_backoff),
    .ctx_cap          (ctx_cap)
  );

  // ------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------

  reg_if u_reg (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack_raw),
    .reg_rdata  (reg_rdata),
    .ut_req     (ut_req),
    .ut_we      (ut_we),
    .ut_addr    (ut_addr),
    .ut_wdata   (ut_wdata),
    .ut_gnt     (ut_gnt),
    .ut_rdata   (table_rdata),
    .user_en    (user_en),
    .thr_active (thr_active),
    .thr_idle   (thr_idle),
    .queued     (queued),
    .res_held   (res_held)
  );

  // ------------------------------------------------------------
  // Channel write port
  // ------------------------------------------------------------

  chw_if u_chw (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .chw_valid   (chw_valid),
    .chw_ready   (chw_ready_raw),
    .chw_addr    (chw_addr),
    .chw_data    (chw_data),
    .wr_go       (wr_go),
    .wr_pending  (wr_pending),
    .wr_snr      (wr_snr),
    .wr_bank     (wr_bank),
    .wr_row      (wr_row),
    .wr_snr_addr (wr_snr_addr),
    .wr_data_n   (wr_data_n),
    .wr_data_s   (wr_data_s),
    .wr_snr_data (wr_snr_data)
  );

  // Engine reads win, the held word waits for a free macro
  assign bank_busy  = rd_en & (rd_bank == wr_bank);
  assign wr_go      = wr_pending & !(wr_snr ? snr_rd_en : bank_busy);
  assign bank_write = wr_go & !wr_snr;
  assign snr_write  = wr_go & wr_snr;

  // ------------------------------------------------------------
  // Channel banks and Gram engine
  // ------------------------------------------------------------

  chan_store u_chan (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_row      (rd_row),
    .rd_vreg     (rd_vreg),
    .wr_en       (bank_write),
    .wr_bank     (wr_bank),
    .wr_row      (wr_row),
    .wr_data_n   (wr_data_n),
    .wr_data_s   (wr_data_s),
    .stage_valid (stage_valid),
    .stage_vreg  (stage_vreg),
    .stage_data  (stage_data)
  );

  gram_engine u_gram (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .stage_valid (stage_valid),
    .stage_vreg  (stage_vreg),
    .stage_data  (stage_data),
    .ent_valid   (ent_valid),
    .ent_idx     (ent_idx),
    .ent_i       (ent_i),
    .ent_j       (ent_j),
    .ent_zero    (ent_zero),
    .ent_sb      (ent_sb),
    .ent_slot    (ent_slot),
    .ent_size    (ent_size),
    .g_valid     (g_valid),
    .g_idx       (g_idx),
    .g_sb        (g_sb),
    .g_slot      (g_slot),
    .g_size      (g_size),
    .g_re        (g_re),
    .g_im        (g_im)
  );

  // ------------------------------------------------------------
  // Solver
  // ------------------------------------------------------------

  ginv_solver u_solver (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .g_valid    (g_valid),
    .g_idx      (g_idx),
    .g_sb       (g_sb),
    .g_slot     (g_slot),
    .g_size     (g_size),
    .g_re       (g_re),
    .g_im       (g_im),
    .s_valid    (s_valid),
    .s_sb       (s_sb),
    .s_slot     (s_slot),
    .s_singular (s_singular),
    .s_loss     (s_loss)
  );

  // ------------------------------------------------------------
  // Mapper and SNR memory
  // ------------------------------------------------------------

  sram_256x64 u_snr_ram (
    .clk   (clk_core),
    .ce    (snr_rd_en | snr_write),
    .we    (snr_write),
    .addr  (snr_rd_en ? snr_rd_addr : wr_snr_addr),
    .wdata (wr_snr_data),
    .rdata (snr_rd_data)
  );

  rate_mapper u_map (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .s_valid     (s_valid),
    .s_sb        (s_sb),
    .s_slot      (s_slot),
    .s_singular  (s_singular),
    .s_loss      (s_loss),
    .ctx_size    (ctx_size),
    .ctx_invalid (ctx_invalid),
    .ctx_user    (ctx_user),
    .ctx_backoff (ctx_backoff),
    .ctx_cap     (ctx_cap),
    .snr_rd_en   (snr_rd_en),
    .snr_rd_addr (snr_rd_addr),
    .snr_rd_data (snr_rd_data),
    .thr_active  (thr_active),
    .thr_idle    (thr_idle),
    .m_valid     (m_valid),
    .m_slot      (m_slot),
    .m_singular  (m_singular),
    .m_servable  (m_servable),
    .m_mcs       (m_mcs)
  );

  // ------------------------------------------------------------
  // Airtime, score and tracker
  // ------------------------------------------------------------

  airtime_score u_air (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .m_valid     (m_valid),
    .m_slot      (m_slot),
    .m_singular  (m_singular),
    .m_servable  (m_servable),
    .m_mcs       (m_mcs),
    .ctx_bytes   (ctx_bytes),
    .ctx_tag     (ctx_tag),
    .ctx_last    (ctx_last),
    .ctx_invalid (ctx_invalid),
    .a_valid     (a_valid),
    .a_slot      (a_slot),
    .a_word      (a_word),
    .a_score     (a_score),
    .a_qualifies (a_qualifies)
  );

  best_tracker u_best (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .a_valid     (a_valid),
    .a_slot      (a_slot),
    .a_word      (a_word),
    .a_score     (a_score),
    .a_qualifies (a_qualifies),
    .ctx_first   (ctx_first),
    .rw_valid    (rw_valid),
    .rw_data     (rw_data)
  );

  // ------------------------------------------------------------
  // Result buffer
  // ------------------------------------------------------------

  sram_256x64 u_result_ram (
    .clk   (clk_core),
    .ce    (result_ce),
    .we    (result_we),
    .addr  (result_addr),
    .wdata (result_wdata),
    .rdata (result_rdata)
  );

  result_buf u_res (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rw_valid         (rw_valid),
    .rw_data          (rw_data),
    .res_reserve      (res_reserve),
    .res_reserve_last (res_reserve_last),
    .res_room         (res_room),
    .res_held         (res_held),
    .ram_ce           (result_ce),
    .ram_we           (result_we),
    .ram_addr         (result_addr),
    .ram_wdata        (result_wdata),
    .ram_rdata        (result_rdata),
    .sch_res_valid    (res_valid),
    .sch_res_ready    (sch_res_ready),
    .sch_res_data     (sch_res_data)
  );

  // ------------------------------------------------------------
  // Transmit bus
  // ------------------------------------------------------------

  txb_pipe u_txb (
    .clk       (clk_tx),
    .rst_n     (tx_rst_n),
    .scan_en   (scan_en),
    .in_valid  (txb_in_valid),
    .in_data   (txb_in_data),
    .out_valid (txb_valid_raw),
    .out_data  (txb_out_data)
  );

endmodule
