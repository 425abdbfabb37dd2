// ============================================================
// opah_grp_tb.sv   Self-checking testbench of the group-rate predictor
// ============================================================

`timescale 1ns/1ps

module opah_grp_tb;

  import grp_model_pkg::*;
  import grp_stimulus_pkg::*;

  // ==========================================================
  // Ports of the block
  // ==========================================================

  logic         clk_core       = 1'b0;
  logic         clk_tx         = 1'b0;
  logic         clk_reg        = 1'b0;
  logic         rst_core_n     = 1'b1;
  logic         rst_tx_n       = 1'b1;
  logic         rst_reg_n      = 1'b1;
  logic         sch_cand_valid = 1'b0;
  logic         sch_cand_ready;
  logic [33:0]  sch_cand_data  = '0;
  logic         sch_res_valid;
  logic         sch_res_ready  = 1'b0;
  logic [63:0]  sch_res_data;
  logic         chw_valid      = 1'b0;
  logic         chw_ready;
  logic [11:0]  chw_addr       = '0;
  logic [127:0] chw_data       = '0;
  logic         reg_req        = 1'b0;
  logic         reg_we         = 1'b0;
  logic [11:0]  reg_addr       = '0;
  logic [31:0]  reg_wdata      = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         txb_in_valid   = 1'b0;
  logic [287:0] txb_in_data    = '0;
  logic         txb_out_valid;
  logic [287:0] txb_out_data;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  opah_grp dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_tx         (clk_tx),
    .rst_tx_n       (rst_tx_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .sch_cand_valid (sch_cand_valid),
    .sch_cand_ready (sch_cand_ready),
    .sch_cand_data  (sch_cand_data),
    .sch_res_valid  (sch_res_valid),
    .sch_res_ready  (sch_res_ready),
    .sch_res_data   (sch_res_data),
    .chw_valid      (chw_valid),
    .chw_ready      (chw_ready),
    .chw_addr       (chw_addr),
    .chw_data       (chw_data),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .txb_in_valid   (txb_in_valid),
    .txb_in_data    (txb_in_data),
    .txb_out_valid  (txb_out_valid),
    .txb_out_data   (txb_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Expected reset synchronizer state of each domain
  bit core_s1    = 1'b0;
  bit core_live  = 1'b0;
  bit core_known = 1'b0;
  bit tx_s1      = 1'b0;
  bit tx_live    = 1'b0;
  bit tx_known   = 1'b0;
  bit reg_s1     = 1'b0;
  bit reg_live   = 1'b0;
  bit reg_known  = 1'b0;
  bit reg_quiet  = 1'b0;

  grp_port_checks checks (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_reg        (clk_reg),
    .core_live      (core_live),
    .tx_live        (tx_live),
    .reg_live       (reg_live),
    .reg_quiet      (reg_quiet),
    .sch_cand_ready (sch_cand_ready),
    .sch_res_valid  (sch_res_valid),
    .sch_res_ready  (sch_res_ready),
    .sch_res_data   (sch_res_data),
    .chw_ready      (chw_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .txb_out_valid  (txb_out_valid),
    .txb_out_data   (txb_out_data)
  );

  // ==========================================================
  // Run control, random numbers and errors
  // ==========================================================

  grp_stimulus stim       = new(1);
  grp_stimulus junk       = new(2);
  grp_stimulus txgen      = new(3);
  grp_stimulus regjunk    = new(4);
  grp_stimulus background = new(5);

  string   test_name   = "workload";
  int      seed        = 1;
  real     core_period = 0.9433;
  real     tx_period   = 1.0;
  real     reg_period  = 5.0;
  int      errors      = 0;
  realtime never       = 1.0e15;

  function automatic void error(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, msg);
  endfunction

  function automatic void note(string msg);
    $display("NOTE  %0.3f ns: %s", $realtime, msg);
  endfunction

  // ==========================================================
  // Clocks
  // ==========================================================

  initial begin
    #0.2;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(tx_period / 2.0);
      clk_tx = ~clk_tx;
    end
  end

  initial begin
    #0.61;
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  longint core_cycle = 0;

  // ==========================================================
  // Reset synchronizer models
  // ==========================================================

  // Both stages sample the pin at every edge, so the model holds the block's value from the
  // second edge on, whatever the flip-flops held at power-up
  int core_sync_edges = 0;
  int tx_sync_edges   = 0;
  int reg_sync_edges  = 0;

  always @(posedge clk_core) begin
    core_s1   <= rst_core_n;
    core_live <= core_s1;
    if (core_sync_edges < 2)
      core_sync_edges++;
    core_known <= core_sync_edges == 2;
  end

  always @(posedge clk_tx) begin
    tx_s1   <= rst_tx_n;
    tx_live <= tx_s1;
    if (tx_sync_edges < 2)
      tx_sync_edges++;
    tx_known <= tx_sync_edges == 2;
  end

  always @(posedge clk_reg) begin
    reg_s1   <= rst_reg_n;
    reg_live <= reg_s1;
    if (reg_sync_edges < 2)
      reg_sync_edges++;
    reg_known <= reg_sync_edges == 2;
  end

  // Edges that have taken the pin low since it fell, 1 at edge 1
  int core_low_edge = 0;
  int tx_low_edge   = 0;
  int reg_low_edge  = 0;

  // Time of the last rising edge of each clock and the period seen
  realtime core_edge_time   = -1.0;
  realtime tx_edge_time     = -1.0;
  realtime reg_edge_time    = -1.0;
  realtime core_seen_period = 0.0;
  realtime tx_seen_period   = 0.0;
  realtime reg_seen_period  = 0.0;

  always @(posedge clk_core) begin
    if (core_edge_time >= 0.0)
      core_seen_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  always @(posedge clk_tx) begin
    if (tx_edge_time >= 0.0)
      tx_seen_period = $realtime - tx_edge_time;
    tx_edge_time = $realtime;
  end

  always @(posedge clk_reg) begin
    if (reg_edge_time >= 0.0)
      reg_seen_period = $realtime - reg_edge_time;
    reg_edge_time = $realtime;
  end

  // A pin is never moved within 5 ps of an edge of its clock, where the block could take the
  // level at either edge
  function automatic bit near_edge(realtime last, realtime period);
    if (last < 0.0 || period <= 0.0)
      return 1'b0;
    return ($realtime - last < 0.005) || (last + period - $realtime < 0.005);
  endfunction

  task automatic clear_of_edges();
    while (near_edge(core_edge_time, core_seen_period) || near_edge(tx_edge_time, tx_seen_period) ||
           near_edge(reg_edge_time, reg_seen_period))
      #0.011;
  endtask

  // ==========================================================
  // Shadow state of the memories and registers
  // ==========================================================

  logic [127:0] chan_mem  [128][16];
  logic [7:0]   snr_mem   [128][16];
  logic [127:0] chan_plan [128][16];

  // Older contents where a core reset may have dropped the last channel word
  logic [127:0] chan_alt    [128][16];
  bit           chan_alt_on [128][16];
  logic [7:0]   snr_alt     [128][16];
  bit           snr_alt_on  [128][16];

  logic [63:0]  utab_model [128];
  bit           utab_known [128];
  thresholds_t  shadow_model;
  thresholds_t  active_model;
  logic [31:0]  en_model [4];
  logic [31:0]  held_low = '0;

  typedef struct {
    int          user;
    logic [63:0] value;
    realtime     req;
    realtime     ack;
  } version_t;

  typedef struct {
    thresholds_t value;
    realtime     req;
    realtime     ack;
  } thr_set_t;

  version_t versions [$];
  thr_set_t thr_sets [$];
  int       thr_used = 0;

  initial begin
    foreach (chan_mem[u, s]) begin
      chan_mem[u][s]    = '0;
      chan_plan[u][s]   = '0;
      snr_mem[u][s]     = '0;
      chan_alt[u][s]    = '0;
      chan_alt_on[u][s] = 1'b0;
      snr_alt[u][s]     = '0;
      snr_alt_on[u][s]  = 1'b0;
    end
    foreach (utab_model[u]) begin
      utab_model[u] = '0;
      utab_known[u] = 1'b0;
    end
    shadow_model = THRESH_RESET;
    active_model = THRESH_RESET;
    foreach (en_model[w])
      en_model[w] = '0;
    thr_sets.push_back('{THRESH_RESET, 0.0, 0.0});
  end

  function automatic bit enabled(logic [6:0] u);
    return en_model[u[6:5]][u[4:0]];
  endfunction

  // ==========================================================
  // Scoreboard
  // ==========================================================

  typedef struct {
    logic [33:0] cand;
    detail_t     detail;
    snr_t        snr;
    bit          has_alt;
    detail_t     alt_detail;
    snr_t        alt_snr;
    realtime     accept_time;
    longint      accept_cycle;
  } item_t;

  item_t       items [$];
  tracker_t    tracker;
  bit          best_pending = 1'b0;
  logic [63:0] best_expect  = '0;

  longint accepted       = 0;
  longint results_seen   = 0;
  longint best_seen      = 0;
  longint matched_new    = 0;
  longint alt_outcome [2] = '{0, 0};
  longint matched_late_entry = 0;
  longint entry_choices  = 0;
  longint first_accept   = -1;
  longint last_latency   = 0;
  longint best_cycles [$];
  logic [63:0] result_log [$];
  logic [33:0] accept_log [$];

  initial grp_model::tracker_clear(tracker);

  function automatic string show_result(logic [63:0] w);
    if (w[63])
      return $sformatf("%h (best: score %0d index %0d tag %0d count %0d none %b)",
                       w, w[23:0], w[31:24], w[34:32], w[54:47], w[62]);
    return $sformatf("%h (mcs %h airtime %0d score %0d tag %0d inv %b sing %b last %b)",
                     w, w[15:0], w[32:16], w[56:33], w[59:57], w[60], w[61], w[62]);
  endfunction

  function automatic void accept_candidate(logic [33:0] cand);
    item_t it;
    vectors_t vec;
    vectors_t alt_vec;
    bit [3:0] en;
    logic [6:0] u;

    it.has_alt = 1'b0;
    for (int k = 0; k < 4; k++) begin
      u     = grp_model::user_of(cand, k);
      en[k] = enabled(u);
      for (int s = 0; s < 16; s++) begin
        vec[k][s]        = chan_mem[u][s];
        it.snr[k][s]     = snr_mem[u][s];
        alt_vec[k][s]    = chan_alt_on[u][s] ? chan_alt[u][s] : chan_mem[u][s];
        it.alt_snr[k][s] = snr_alt_on[u][s] ? snr_alt[u][s] : snr_mem[u][s];
        if (k < grp_model::users_of(cand) && (chan_alt_on[u][s] || snr_alt_on[u][s]))
          it.has_alt = 1'b1;
      end
    end
    it.cand         = cand;
    it.accept_time  = $realtime;
    it.accept_cycle = core_cycle;
    grp_model::candidate_losses(cand, en, vec, it.detail);
    if (it.has_alt)
      grp_model::candidate_losses(cand, en, alt_vec, it.alt_detail);
    items.push_back(it);
    accept_log.push_back(cand);
    if (first_accept < 0)
      first_accept = core_cycle;
    accepted++;
  endfunction

  // Entry versions of user u that the candidate may have read
  function automatic void entry_options(logic [6:0] u, realtime accept_time, ref logic [63:0] opts [$]);
    int base;
    opts.delete();
    base = -1;
    for (int i = 0; i < versions.size(); i++)
      if (versions[i].user == int'(u) && versions[i].ack < accept_time)
        base = i;
    if (base >= 0)
      opts.push_back(versions[base].value);
    for (int i = base + 1; i < versions.size(); i++)
      if (versions[i].user == int'(u) && versions[i].req < $realtime)
        opts.push_back(versions[i].value);
    if (opts.size() == 0)
      opts.push_back(64'h0);
  endfunction

  function automatic void take_result(logic [63:0] word);
    item_t it;
    int set_lo;
    int base;
    int used;
    int n;
    int count [4];
    int pick [4];
    logic [63:0] opts0 [$];
    logic [63:0] opts1 [$];
    logic [63:0] opts2 [$];
    logic [63:0] opts3 [$];
    entries_t entry;
    detail_t d;
    logic [63:0] first_word;
    logic [63:0] best;
    bit matched;
    string alts;

    result_log.push_back(word);

    // best-group word
    if (best_pending) begin
      best_pending = 1'b0;
      best_seen++;
      best_cycles.push_back(core_cycle);
      if (word !== best_expect)
        error($sformatf("best-group word %s, expected %s", show_result(word), show_result(best_expect)));
      return;
    end

    if (items.size() == 0) begin
      error($sformatf("result word with no candidate outstanding: %s", show_result(word)));
      return;
    end
    it = items.pop_front();
    results_seen++;
    last_latency = core_cycle - it.accept_cycle;

    // threshold sets this result may use
    base = 0;
    for (int i = 0; i < thr_sets.size(); i++)
      if (thr_sets[i].ack < it.accept_time)
        base = i;
    set_lo = (base > thr_used) ? base : thr_used;

    // user table versions
    entry_options(grp_model::user_of(it.cand, 0), it.accept_time, opts0);
    entry_options(grp_model::user_of(it.cand, 1), it.accept_time, opts1);
    entry_options(grp_model::user_of(it.cand, 2), it.accept_time, opts2);
    entry_options(grp_model::user_of(it.cand, 3), it.accept_time, opts3);
    n = grp_model::users_of(it.cand);
    count[0] = opts0.size();
    count[1] = opts1.size();
    count[2] = (n > 2) ? opts2.size() : 1;
    count[3] = (n > 3) ? opts3.size() : 1;

    if (count[0] * count[1] * count[2] * count[3] > 1)
      entry_choices++;
    matched    = 1'b0;
    used       = -1;
    first_word = 'x;
    alts       = "";
    for (int a = 0; a < (it.has_alt ? 2 : 1) && !matched; a++) begin
      for (int s = set_lo; s < thr_sets.size(); s++) begin
        if (s != set_lo && thr_sets[s].req >= $realtime)
          continue;
        for (int c = 0; c < count[0] * count[1] * count[2] * count[3]; c++) begin
          pick[0] = c % count[0];
          pick[1] = (c / count[0]) % count[1];
          pick[2] = (c / (count[0] * count[1])) % count[2];
          pick[3] = (c / (count[0] * count[1] * count[2])) % count[3];
          entry[0] = opts0[pick[0]];
          entry[1] = opts1[pick[1]];
          entry[2] = (n > 2) ? opts2[pick[2]] : 64'h0;
          entry[3] = (n > 3) ? opts3[pick[3]] : 64'h0;
          if (a == 0) begin
            d = it.detail;
            grp_model::candidate_rate(it.cand, it.snr, entry, thr_sets[s].value, d);
          end
          else begin
            d = it.alt_detail;
            grp_model::candidate_rate(it.cand, it.alt_snr, entry, thr_sets[s].value, d);
          end
          if (c == 0 && s == set_lo && a == 0)
            first_word = d.word;
          if (alts.len() < 400)
            alts = {alts, $sformatf(" %h", d.word)};
          if (!matched && d.word === word) begin
            matched = 1'b1;
            used    = s;
            if (c != 0)
              matched_late_entry++;
            if (it.has_alt)
              alt_outcome[a]++;
          end
        end
        if (matched)
          break;
      end
    end

    if (!matched) begin
      error($sformatf("result of candidate %h (accepted cycle %0d): %s, expected one of%s",
                      it.cand, it.accept_cycle, show_result(word), alts));
      word = first_word;
    end
    else if (used > thr_used) begin
      thr_used = used;
      matched_new++;
    end

    if (grp_model::tracker_take(tracker, word, best)) begin
      best_pending = 1'b1;
      best_expect  = best;
    end
  endfunction

  function automatic void flush_scoreboard();
    items.delete();
    best_pending = 1'b0;
    grp_model::tracker_clear(tracker);
  endfunction

  // ==========================================================
  // Drivers
  // ==========================================================

  localparam int RES_READY  = 0;
  localparam int RES_STALL  = 1;
  localparam int RES_RANDOM = 2;
  localparam int RES_BURST  = 3;
  localparam int RES_TOGGLE = 4;

  logic [33:0]  cand_fifo [$];
  logic [139:0] chw_fifo  [$];
  bit           cand_taken   = 1'b0;
  bit           chw_taken    = 1'b0;
  int           cand_window  = 1000000;
  int           res_mode     = RES_READY;
  int           res_percent  = 50;
  int           burst_left   = 0;
  bit           burst_state  = 1'b1;
  int           tx_percent   = 0;
  longint       chw_accepted = 0;
  bit           chw_idle_fixed = 1'b0;
  logic [139:0] chw_idle_word  = '0;

  always @(negedge clk_core) begin
    if (!sch_cand_valid || cand_taken) begin
      cand_taken = 1'b0;
      if (cand_fifo.size() > 0 && items.size() < cand_window) begin
        sch_cand_data  <= cand_fifo.pop_front();
        sch_cand_valid <= 1'b1;
      end
      else begin
        sch_cand_data  <= 34'(junk.rnd128());
        sch_cand_valid <= 1'b0;
      end
    end

    if (!chw_valid || chw_taken) begin
      chw_taken = 1'b0;
      if (chw_fifo.size() > 0) begin
        {chw_addr, chw_data} <= chw_fifo.pop_front();
        chw_valid <= 1'b1;
      end
      else if (chw_idle_fixed) begin
        {chw_addr, chw_data} <= chw_idle_word;
        chw_valid <= 1'b0;
      end
      else begin
        chw_addr  <= 12'(junk.rnd());
        chw_data  <= junk.rnd128();
        chw_valid <= 1'b0;
      end
    end

    // the scheduler leaves its own reset no earlier than the block
    if (!core_known)
      sch_res_ready <= 1'b0;
    else case (res_mode)
      RES_READY:  sch_res_ready <= 1'b1;
      RES_STALL:  sch_res_ready <= 1'b0;
      RES_RANDOM: sch_res_ready <= junk.chance(res_percent);
      RES_TOGGLE: sch_res_ready <= !sch_res_ready;
      default: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left  = burst_state ? junk.rnd_range(1, 40) : junk.rnd_range(1, 300);
        end
        burst_left--;
        sch_res_ready <= burst_state;
      end
    endcase
  end

  always @(negedge clk_tx) begin
    txb_in_valid <= txgen.chance(tx_percent);
    txb_in_data  <= txgen.rnd288();
  end

  // ==========================================================
  // Core domain monitor
  // ==========================================================

  int     reset_epoch       = 0;
  longint chw_low_cycles    = 0;
  longint cand_stall_cycles = 0;
  int     cand_low_run      = 0;

  // In reset from power-up until the first release
  bit     core_in_reset     = 1'b1;
  longint core_resets       = 0;

  // Transfers at edges 1 to 3 of the latest assertion of rst_core_n
  int     edge_cand [4];
  int     edge_res  [4];
  int     edge_chw  [4];

  // Last accepted channel word until it is seen written
  bit           chw_pending      = 1'b0;
  logic [11:0]  chw_pending_addr = '0;
  logic [127:0] chw_pending_old  = '0;
  longint       chw_unsure       = 0;
  longint       chw_unsure_early = 0;
  longint       chw_accept_cycle = 0;
  longint       core_fall_cycle  = 0;

  bit trace = 1'b0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (rst_core_n) begin
      core_low_edge = 0;
    end
    else begin
      if (core_low_edge == 0) begin
        core_fall_cycle = core_cycle;
        foreach (edge_cand[k]) begin
          edge_cand[k] = 0;
          edge_res[k]  = 0;
          edge_chw[k]  = 0;
        end
      end
      core_low_edge++;
    end
    if (trace)
      $display("TRACE %0d: cand %b/%b res %b/%b chw %b/%b outstanding %0d", core_cycle, sch_cand_valid,
               sch_cand_ready, sch_res_valid, sch_res_ready, chw_valid, chw_ready, items.size());

    // outputs are undefined until edge 2 of the first reset
    if (core_known && !core_live) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        enter_core_reset();
      end
      if (sch_cand_ready !== 1'b0 || sch_res_valid !== 1'b0 || chw_ready !== 1'b0)
        error($sformatf("core outputs not low in reset: ready %b valid %b chw_ready %b",
                        sch_cand_ready, sch_res_valid, chw_ready));
    end
    else if (core_known) begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        if (sch_cand_ready !== 1'b1 || chw_ready !== 1'b1 || sch_res_valid !== 1'b0)
          error($sformatf("first cycle after core reset: cand_ready %b chw_ready %b res_valid %b",
                          sch_cand_ready, chw_ready, sch_res_valid));
      end

      // an idle engine reads no bank
      if (items.size() == 0 && chw_ready !== 1'b1)
        error("chw_ready low with no candidate outstanding");
      if (!chw_ready)
        chw_low_cycles++;

      // the queue macro is single-port, so ready may drop for a read even when not full
      if (!sch_cand_ready) begin
        cand_stall_cycles++;
        cand_low_run++;
        if (items.size() < 256 && cand_low_run == 16)
          error($sformatf("sch_cand_ready low for 16 cycles with %0d candidates outstanding", items.size()));
      end
      else begin
        cand_low_run = 0;
      end

      if (core_low_edge >= 1 && core_low_edge <= 3) begin
        edge_res[core_low_edge]  += int'(sch_res_valid && sch_res_ready);
        edge_cand[core_low_edge] += int'(sch_cand_valid && sch_cand_ready);
        edge_chw[core_low_edge]  += int'(chw_valid && chw_ready);
      end

      if (sch_res_valid && sch_res_ready)
        take_result(sch_res_data);
      if (sch_cand_valid && sch_cand_ready) begin
        cand_taken = 1'b1;
        accept_candidate(sch_cand_data);
      end
      // ready with a word held means that word is written at this edge
      if (chw_ready)
        chw_pending = 1'b0;
      if (chw_valid && chw_ready) begin
        chw_taken = 1'b1;
        chw_accepted++;
        chw_pending      = 1'b1;
        chw_pending_addr = chw_addr;
        chw_accept_cycle = core_cycle;
        if (!chw_addr[11]) begin
          chw_pending_old = chan_mem[chw_addr[10:4]][chw_addr[3:0]];
          chan_mem[chw_addr[10:4]][chw_addr[3:0]]    = chw_data;
          chan_alt_on[chw_addr[10:4]][chw_addr[3:0]] = 1'b0;
        end
        else begin
          for (int i = 0; i < 8; i++) begin
            chw_pending_old[8*i +: 8] = snr_mem[chw_addr[10:4]][8 * chw_addr[3] + i];
            snr_mem[chw_addr[10:4]][8 * chw_addr[3] + i]    = chw_data[8*i +: 8];
            snr_alt_on[chw_addr[10:4]][8 * chw_addr[3] + i] = 1'b0;
          end
        end
      end
    end
  end

  // Outputs change only after a rising edge of their own clock, also when a reset asserts
  always @(sch_cand_ready or sch_res_valid or chw_ready or sch_res_data)
    if (core_edge_time >= 0.0 && $realtime != core_edge_time)
      error("core output changed between clock edges");

  always @(txb_out_valid or txb_out_data)
    if (tx_edge_time >= 0.0 && $realtime != tx_edge_time)
      error("transmit output changed between clock edges");

  always @(reg_ack or reg_rdata)
    if (reg_edge_time >= 0.0 && $realtime != reg_edge_time)
      error("register output changed between clock edges");

  // ==========================================================
  // Reset bookkeeping
  // ==========================================================

  // At edge 3 the core clears what it holds. The last channel word accepted before it may still
  // be waiting for its macro and can be lost, so candidates that read its target match either
  // content.
  function automatic void enter_core_reset();
    logic [6:0] u;
    if (chw_pending) begin
      chw_unsure++;
      if (chw_accept_cycle < core_fall_cycle)
        chw_unsure_early++;
      u = chw_pending_addr[10:4];
      if (!chw_pending_addr[11]) begin
        chan_alt[u][chw_pending_addr[3:0]]    = chw_pending_old;
        chan_alt_on[u][chw_pending_addr[3:0]] = 1'b1;
      end
      else begin
        for (int i = 0; i < 8; i++) begin
          snr_alt[u][8 * chw_pending_addr[3] + i]    = chw_pending_old[8*i +: 8];
          snr_alt_on[u][8 * chw_pending_addr[3] + i] = 1'b1;
        end
      end
    end
    chw_pending = 1'b0;
    core_resets++;
    flush_scoreboard();
    shadow_model = THRESH_RESET;
    active_model = THRESH_RESET;
    foreach (en_model[w])
      en_model[w] = '0;
    held_low = '0;
    thr_sets.push_back('{THRESH_RESET, $realtime, $realtime});
    thr_used = thr_sets.size() - 1;
  endfunction

  always @(negedge rst_core_n)
    reset_epoch++;

  always @(negedge rst_reg_n)
    reset_epoch++;

  // Port settles after a core or register reset
  initial begin
    int quiet;
    forever begin
      quiet = 0;
      while (quiet < 8) begin
        @(posedge clk_reg);
        if (rst_core_n && rst_reg_n && core_live && reg_live && !reg_req && !reg_ack)
          quiet++;
        else
          quiet = 0;
      end
      reg_quiet = 1'b1;
      @(negedge rst_core_n or negedge rst_reg_n);
      reg_quiet = 1'b0;
    end
  end

  // ==========================================================
  // Transmit bus model
  // ==========================================================

  logic         tx_v1 = 1'b0;
  logic         tx_v2 = 1'b0;
  logic [287:0] tx_d1 = '0;
  logic [287:0] tx_d2 = '0;
  bit           tx_data_known = 1'b0;
  longint       tx_words      = 0;
  bit           tx_in_reset   = 1'b1;
  int           edge_tx [4];

  // The stage valid bits take the synchronized reset, so the model clears them at every edge
  // at which its own second stage is low
  always @(posedge clk_tx) begin
    if (rst_tx_n) begin
      tx_low_edge = 0;
    end
    else begin
      if (tx_low_edge == 0)
        foreach (edge_tx[k])
          edge_tx[k] = 0;
      tx_low_edge++;
    end

    if (tx_known && !tx_live) begin
      tx_in_reset   = 1'b1;
      tx_data_known = 1'b0;
      if (txb_out_valid !== 1'b0)
        error("txb_out_valid not low in reset");
    end
    else if (tx_known) begin
      if (tx_in_reset) begin
        tx_in_reset = 1'b0;
        if (txb_out_valid !== 1'b0)
          error("txb_out_valid high in the first cycle after reset");
      end
      if (txb_out_valid !== tx_v2)
        error($sformatf("txb_out_valid %b, expected %b", txb_out_valid, tx_v2));
      if (txb_out_valid === 1'b1) begin
        tx_words++;
        if (tx_low_edge >= 1 && tx_low_edge <= 3)
          edge_tx[tx_low_edge]++;
        if (txb_out_data !== tx_d2)
          error("txb_out_data differs from the word two cycles earlier");
        tx_data_known = 1'b1;
      end
      else if (tx_data_known && txb_out_data !== tx_d2) begin
        error("txb_out_data changed without a valid word");
      end
    end

    tx_v2 <= tx_live ? tx_v1 : 1'b0;
    if (tx_v1)
      tx_d2 <= tx_d1;
    tx_v1 <= tx_live ? txb_in_valid : 1'b0;
    if (txb_in_valid)
      tx_d1 <= txb_in_data;
  end

  // ==========================================================
  // Register domain monitor
  // ==========================================================

  bit reg_in_reset = 1'b1;
  int edge_ack [4];

  // Edges from the first that takes reg_req high to the first that sees reg_ack high
  int req_edges    = 0;
  int ack_edges    = 0;
  int ack_lat_min  = 1000;
  int ack_lat_max  = 0;

  always @(posedge clk_reg) begin
    if (rst_reg_n) begin
      reg_low_edge = 0;
    end
    else begin
      if (reg_low_edge == 0)
        foreach (edge_ack[k])
          edge_ack[k] = 0;
      reg_low_edge++;
    end

    if (reg_known && !reg_live) begin
      reg_in_reset = 1'b1;
      if (reg_ack !== 1'b0)
        error("reg_ack not low in reset");
    end
    else if (reg_known) begin
      if (reg_in_reset) begin
        reg_in_reset = 1'b0;
        if (reg_ack !== 1'b0)
          error("reg_ack high in the first cycle after reset");
      end
      if (reg_low_edge >= 1 && reg_low_edge <= 3 && reg_ack)
        edge_ack[reg_low_edge]++;
    end

    if (reg_ack && req_edges > 0 && ack_edges == 0) begin
      ack_edges = req_edges;
      if (reg_quiet && rst_core_n && rst_reg_n) begin
        if (ack_edges < ack_lat_min)
          ack_lat_min = ack_edges;
        if (ack_edges > ack_lat_max)
          ack_lat_max = ack_edges;
      end
    end
    if (reg_req) begin
      req_edges++;
    end
    else begin
      req_edges = 0;
      ack_edges = 0;
    end
  end

  // ==========================================================
  // Register master
  // ==========================================================

  bit      reg_lock    = 1'b0;
  longint  reg_retries = 0;
  longint  reg_count   = 0;
  realtime req_time    = 0.0;
  realtime ack_time    = 0.0;
  realtime ack_fall_time = 0.0;

  task automatic reg_lock_get();
    while (reg_lock)
      @(posedge clk_reg);
    reg_lock = 1'b1;
  endtask

  task automatic wait_port_ready();
    while (!reg_quiet || !rst_core_n || !rst_reg_n || !core_live || !reg_live || reg_ack)
      @(posedge clk_reg);
  endtask

  // One four-phase handshake; overlapped is set when a core or register reset met it
  task automatic reg_attempt(bit we, logic [11:0] addr, logic [31:0] wdata,
                             output logic [31:0] rdata, output bit overlapped);
    int epoch;
    int waited;

    wait_port_ready();
    @(negedge clk_reg);
    epoch     = reset_epoch;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    req_time  = $realtime;

    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && reset_epoch == epoch && waited < 200);
    overlapped = (reset_epoch != epoch);
    if (!overlapped && !reg_ack)
      error($sformatf("no reg_ack for address %h", addr));
    rdata    = reg_rdata;
    ack_time = $realtime;

    @(negedge clk_reg);
    reg_req   = 1'b0;
    reg_we    = 1'(regjunk.rnd());
    reg_addr  = 12'(regjunk.rnd());
    reg_wdata = regjunk.rnd();

    waited = 0;
    while (reg_ack && reset_epoch == epoch && waited < 200) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reset_epoch != epoch)
      overlapped = 1'b1;
    else if (reg_ack)
      error($sformatf("reg_ack stuck high for address %h", addr));
    ack_fall_time = $realtime;
    reg_count++;
  endtask

  task automatic reg_op(bit we, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    bit overlapped;
    do begin
      reg_attempt(we, addr, wdata, rdata, overlapped);
      if (overlapped)
        reg_retries++;
    end while (overlapped);
  endtask

  // Expected read value; returns 0 where the model holds no exact value
  function automatic bit reg_expect(logic [11:0] addr, output logic [31:0] value);
    int u;
    value = '0;
    if (addr == 12'h000)
      value = 32'h4F475250;
    else if (addr == 12'h002)
      return 0;
    else if (addr >= 12'h010 && addr <= 12'h01D)
      value = {20'h0, shadow_model[addr - 12'h010]};
    else if (addr >= 12'h020 && addr <= 12'h02D)
      value = {20'h0, active_model[addr - 12'h020]};
    else if (addr >= 12'h030 && addr <= 12'h033)
      value = en_model[addr - 12'h030];
    else if (addr[11:8] == 4'h8) begin
      u = int'(addr[7:1]);
      if (!utab_known[u])
        return 0;
      value = addr[0] ? utab_model[u][63:32] : utab_model[u][31:0];
    end
    return 1;
  endfunction

  // ==========================================================
  // Register agent
  // ==========================================================

  // Every access goes through one process, so the port sees one access at a time
  localparam int JOB_READ  = 0;
  localparam int JOB_CHECK = 1;
  localparam int JOB_WRITE = 2;
  localparam int JOB_USER  = 3;

  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [63:0] entry;
  } reg_job_t;

  reg_job_t    reg_jobs [$];
  longint      reg_posted   = 0;
  longint      reg_finished = 0;
  logic [31:0] reg_results [longint];

  function automatic longint reg_post(int kind, logic [11:0] addr, logic [31:0] data, logic [63:0] entry);
    reg_jobs.push_back('{kind, addr, data, entry});
    reg_posted++;
    return reg_posted;
  endfunction

  task automatic reg_wait(longint ticket);
    while (reg_finished < ticket)
      @(posedge clk_reg);
  endtask

  task automatic agent_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    int set;
    set = -1;
    if (addr == 12'h001 && data[0]) begin
      thr_sets.push_back('{shadow_model, $realtime, never});
      set = thr_sets.size() - 1;
    end
    reg_op(1'b1, addr, data, rdata);
    if (addr == 12'h001 && data[0]) begin
      active_model = shadow_model;
      thr_sets[set].value = shadow_model;
      thr_sets[set].ack   = $realtime;
    end
    else if (addr >= 12'h010 && addr <= 12'h01D) begin
      shadow_model[addr - 12'h010] = data[11:0];
    end
    else if (addr >= 12'h030 && addr <= 12'h033) begin
      en_model[addr - 12'h030] = data;
    end
    else if (addr[11:8] == 4'h8 && !addr[0]) begin
      held_low = data;
    end
    else if (addr[11:8] == 4'h8 && addr[0]) begin
      utab_model[addr[7:1]] = {data, held_low};
      utab_known[addr[7:1]] = 1'b1;
    end
  endtask

  initial begin
    reg_job_t job;
    logic [31:0] value;
    logic [31:0] expect_value;
    int epoch;
    int v;
    int u;
    forever begin
      while (reg_jobs.size() == 0)
        @(posedge clk_reg);
      job = reg_jobs.pop_front();
      reg_lock_get();
      case (job.kind)
        JOB_READ, JOB_CHECK: begin
          reg_op(1'b0, job.addr, regjunk.rnd(), value);
          reg_results[reg_finished + 1] = value;
          if (job.kind == JOB_CHECK && reg_expect(job.addr, expect_value) && value !== expect_value)
            error($sformatf("register %h reads %h, expected %h", job.addr, value, expect_value));
        end
        JOB_WRITE: begin
          agent_write(job.addr, job.data);
        end
        default: begin
          // whole user entry, repeated from the low word after a reset
          u = int'(job.data);
          v = versions.size();
          versions.push_back('{u, job.entry, $realtime, never});
          do begin
            epoch = reset_epoch;
            agent_write(12'h800 + 12'(2 * u), job.entry[31:0]);
            agent_write(12'h801 + 12'(2 * u), job.entry[63:32]);
          end while (epoch != reset_epoch);
          versions[v].ack = $realtime;
        end
      endcase
      reg_lock = 1'b0;
      reg_finished++;
    end
  end

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    longint ticket;
    ticket = reg_post(JOB_READ, addr, '0, '0);
    reg_wait(ticket);
    value = reg_results[ticket];
  endtask

  task automatic reg_check(logic [11:0] addr);
    reg_wait(reg_post(JOB_CHECK, addr, '0, '0));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    reg_wait(reg_post(JOB_WRITE, addr, data, '0));
  endtask

  task automatic user_write(int u, logic [63:0] entry);
    reg_wait(reg_post(JOB_USER, '0, u, entry));
  endtask

  task automatic status_check_idle();
    logic [31:0] value;
    reg_read(12'h002, value);
    if (value !== 32'h0)
      error($sformatf("STATUS %h on an idle block", value));
  endtask

  task automatic user_check(int u);
    void'(reg_post(JOB_CHECK, 12'h800 + 12'(2 * u), '0, '0));
    reg_wait(reg_post(JOB_CHECK, 12'h801 + 12'(2 * u), '0, '0));
  endtask

  task automatic write_enables();
    longint ticket;
    for (int w = 0; w < 4; w++)
      ticket = reg_post(JOB_WRITE, 12'h030 + 12'(w), en_model[w], '0);
    reg_wait(ticket);
  endtask

  task automatic set_enable(int u, bit value);
    logic [31:0] word;
    word = en_model[u / 32];
    word[u % 32] = value;
    reg_write(12'h030 + 12'(u / 32), word);
  endtask

  task automatic write_shadow(thresholds_t t);
    longint ticket;
    for (int m = 0; m < 14; m++)
      ticket = reg_post(JOB_WRITE, 12'h010 + 12'(m), {20'(stim.rnd()), t[m]}, '0);
    reg_wait(ticket);
  endtask

  task automatic check_all_registers();
    longint ticket;
    void'(reg_post(JOB_CHECK, 12'h000, '0, '0));
    void'(reg_post(JOB_CHECK, 12'h001, '0, '0));
    for (int m = 0; m < 14; m++) begin
      void'(reg_post(JOB_CHECK, 12'h010 + 12'(m), '0, '0));
      void'(reg_post(JOB_CHECK, 12'h020 + 12'(m), '0, '0));
    end
    for (int w = 0; w < 4; w++)
      ticket = reg_post(JOB_CHECK, 12'h030 + 12'(w), '0, '0);
    reg_wait(ticket);
  endtask

  // ==========================================================
  // Stimulus helpers
  // ==========================================================

  function automatic void queue_vector(int u, int s, logic [127:0] v);
    chan_plan[u][s] = v;
    chw_fifo.push_back({1'b0, 7'(u), 4'(s), v});
  endfunction

  function automatic void queue_snr(int u, int h, logic [63:0] w);
    chw_fifo.push_back({1'b1, 7'(u), 1'(h), 3'(stim.rnd()), 64'(stim.rnd128()), w});
  endfunction

  // Scaled copy of another user's vector plus noise
  function automatic void queue_vectors(int u, int amp, int related, int num, int noise);
    for (int s = 0; s < 16; s++) begin
      if (related >= 0)
        queue_vector(u, s, stim.related_vector(chan_plan[related][s], num, noise));
      else
        queue_vector(u, s, stim.random_vector(amp));
    end
  endfunction

  function automatic void queue_snrs(int u, int base, int spread);
    for (int h = 0; h < 2; h++)
      queue_snr(u, h, stim.snr_word(base, spread));
  endfunction

  task automatic chw_drain();
    while (chw_fifo.size() > 0 || chw_valid)
      @(posedge clk_core);
    repeat (8)
      @(posedge clk_core);
  endtask

  // Random users with a spread of amplitudes, correlations and levels
  task automatic load_users(int first, int count);
    int amp;
    for (int u = first; u < first + count; u++) begin
      case (stim.rnd_range(0, 5))
        0:       amp = 127;
        1:       amp = 60;
        2:       amp = 20;
        3:       amp = 4;
        default: amp = 90;
      endcase
      if (u > first && stim.chance(30))
        queue_vectors(u, amp, stim.rnd_range(first, u - 1), stim.rnd_range(-8, 8), stim.rnd_range(2, 30));
      else
        queue_vectors(u, amp, -1, 0, 0);
      queue_snrs(u, stim.rnd_range(40, 190), stim.rnd_range(0, 16));
    end
    chw_drain();
    for (int u = first; u < first + count; u++)
      user_write(u, stim.random_entry());
    for (int u = first; u < first + count; u++)
      en_model[u / 32][u % 32] = 1'b1;
    write_enables();
  endtask

  // Result predicted from the present shadow state
  function automatic logic [63:0] predict(logic [33:0] cand);
    vectors_t vec;
    snr_t snr;
    entries_t entry;
    bit [3:0] en;
    logic [6:0] u;
    for (int k = 0; k < 4; k++) begin
      u        = grp_model::user_of(cand, k);
      en[k]    = enabled(u);
      entry[k] = utab_model[u];
      for (int s = 0; s < 16; s++) begin
        vec[k][s] = chan_mem[u][s];
        snr[k][s] = snr_mem[u][s];
      end
    end
    return grp_model::result_word(cand, en, vec, snr, entry, active_model);
  endfunction

  task automatic wait_drained(longint limit_cycles);
    longint start;
    start = core_cycle;
    while ((cand_fifo.size() > 0 || sch_cand_valid || items.size() > 0 || best_pending) &&
           core_cycle - start < limit_cycles)
      @(posedge clk_core);
    if (core_cycle - start >= limit_cycles)
      error($sformatf("not drained after %0d cycles: %0d queued, %0d outstanding, best pending %b",
                      limit_cycles, cand_fifo.size(), items.size(), best_pending));
    repeat (4)
      @(posedge clk_core);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  // ==========================================================
  // Resets
  // ==========================================================

  // Assert at a chosen phase of the cycle and hold for exactly four periods, the minimum
  task automatic core_reset_pulse(real phase);
    @(posedge clk_core);
    #(core_period * phase);
    clear_of_edges();
    rst_core_n = 1'b0;
    #(core_period * 4.0);
    clear_of_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic tx_reset_pulse(real phase);
    @(posedge clk_tx);
    #(tx_period * phase);
    clear_of_edges();
    rst_tx_n = 1'b0;
    #(tx_period * 4.0);
    clear_of_edges();
    rst_tx_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real phase);
    @(posedge clk_reg);
    #(reg_period * phase);
    clear_of_edges();
    rst_reg_n = 1'b0;
    #(reg_period * 4.0);
    clear_of_edges();
    rst_reg_n = 1'b1;
  endtask

  task automatic power_on_reset();
    #0.05;
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_reg_n  = 1'b0;
    #(reg_period * 5.0);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_reg_n  = 1'b1;
    while (!core_live || !tx_live || !reg_live || !reg_quiet)
      @(posedge clk_reg);
  endtask

  // First transfer on the candidate and channel ports after a core reset, with both held valid
  task automatic check_first_transfer();
    longint accepted_before;
    longint chw_before;
    @(posedge rst_core_n);
    accepted_before = accepted;
    chw_before      = chw_accepted;
    repeat (2)
      @(posedge clk_core);
    #0.01;
    if (accepted != accepted_before || chw_accepted != chw_before)
      error("transfer before edge 3 of the core reset's release");
    @(posedge clk_core);
    #0.01;
    if (accepted != accepted_before + 1)
      error("candidate not accepted at edge 3 of the core reset's release");
    if (chw_accepted != chw_before + 1)
      error("channel word not accepted at edge 3 of the core reset's release");
  endtask

  // ==========================================================
  // Run: workload
  // ==========================================================

  bit bg_reg_on = 1'b0;

  // Light register traffic, which also gives the port some activity
  task automatic background_registers();
    logic [11:0] addr;
    logic [31:0] value;
    while (bg_reg_on) begin
      case (background.rnd_range(0, 4))
        0:       addr = 12'h000;
        1:       addr = 12'h020 + 12'(background.rnd_range(0, 13));
        2:       addr = 12'h010 + 12'(background.rnd_range(0, 13));
        3:       addr = 12'h030 + 12'(background.rnd_range(0, 3));
        default: addr = 12'h002;
      endcase
      if (addr == 12'h002) begin
        reg_read(addr, value);
        if (value[15:9] != 0 || value[31:25] != 0 || value[8:0] > 256 || value[24:16] > 256)
          error($sformatf("STATUS %h out of range", value));
      end
      else begin
        reg_check(addr);
      end
      repeat (background.rnd_range(20, 120))
        @(posedge clk_reg);
    end
  endtask

  task automatic run_workload();
    logic [31:0] status;
    logic [31:0] previous;
    longint words;
    longint drained;
    longint done;
    longint queued_expect;
    int polls;

    load_users(0, 48);
    for (int u = 100; u < 104; u++)
      queue_vectors(u, 50, -1, 0, 0);
    chw_drain();

    for (int b = 0; b < 5; b++)
      for (int i = 0; i < 64; i++)
        cand_fifo.push_back(stim.make_cand(2, 0, 47, i == 63));

    res_mode   = RES_READY;
    tx_percent = 20;
    bg_reg_on  = 1'b1;
    fork
      background_registers();
    join_none

    // channel traffic on users that no candidate names
    for (int i = 0; i < 64; i++)
      queue_vector(stim.rnd_range(100, 103), stim.rnd_range(0, 15), stim.random_vector(80));

    while (best_seen < 1)
      @(posedge clk_core);
    res_mode = RES_STALL;
    $display("FIGURE batch_cycles %0d", best_cycles[0] - first_accept);

    // stalled result port fills the buffer and stops the engine
    previous = '1;
    polls    = 0;
    forever begin
      repeat (400)
        @(posedge clk_reg);
      reg_read(12'h002, status);
      polls++;
      if (status[24:16] >= 255 && status == previous)
        break;
      previous = status;
      if (polls > 60) begin
        error($sformatf("result buffer never filled: STATUS %h", status));
        break;
      end
    end
    if (status[24:16] < 255 || status[24:16] > 256)
      error($sformatf("result buffer holds %0d words when full", status[24:16]));
    words = results_seen + best_seen + longint'(status[24:16]);
    drained = 0;
    done = 0;
    foreach (accept_log[i]) begin
      if (drained >= words)
        break;
      drained += 1 + longint'(accept_log[i][33]);
      done++;
    end
    queued_expect = accepted - done;
    if (drained != words || longint'(status[8:0]) > queued_expect || longint'(status[8:0]) + 1 < queued_expect)
      error($sformatf("STATUS %h with the engine stopped: %0d accepted, %0d done, %0d words", status,
                      accepted, done, words));
    note($sformatf("stalled: STATUS %h, %0d accepted, %0d finished", status, accepted, done));

    // drain with several ready patterns
    res_mode = RES_TOGGLE;
    words    = results_seen;
    while (results_seen < words + 60)
      @(posedge clk_core);
    res_mode    = RES_RANDOM;
    res_percent = 25;
    while (results_seen < words + 120)
      @(posedge clk_core);
    res_mode    = RES_BURST;
    wait_drained(60000);
    res_mode    = RES_READY;
    bg_reg_on   = 1'b0;
    tx_percent  = 0;
    reg_lock_get();
    reg_lock = 1'b0;
    status_check_idle();
    check_all_registers();
    if (results_seen != 320 || best_seen != 5)
      error($sformatf("%0d results and %0d best-group words, expected 320 and 5", results_seen, best_seen));
    if (cand_stall_cycles == 0)
      error("candidate queue never filled");
  endtask

  // ==========================================================
  // Run: latency
  // ==========================================================

  task automatic run_latency();
    load_users(0, 8);
    wait_core(300);
    res_mode = RES_READY;
    cand_fifo.push_back(stim.make_cand(2, 0, 7, 1'b1));
    while (results_seen < 1)
      @(posedge clk_core);
    $display("FIGURE latency_cycles %0d", last_latency);
    wait_drained(2000);

    // two- and three-user candidates take the same slot
    cand_fifo.push_back(stim.make_cand(0, 0, 7, 1'b0));
    cand_fifo.push_back(stim.make_cand(1, 0, 7, 1'b1));
    wait_drained(2000);
    status_check_idle();
  endtask

  // ==========================================================
  // Run: mixed sizes and flagged candidates
  // ==========================================================

  task automatic run_mixed();
    logic [33:0] c;
    logic [33:0] top;
    logic [33:0] low [$];
    logic [63:0] w;
    logic [127:0] v;
    longint best_score;
    int special;

    // candidates right after reset name disabled users
    res_mode = RES_RANDOM;
    res_percent = 70;
    for (int i = 0; i < 6; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 3), 0, 127, i == 5));
    cand_fifo.push_back(stim.make_cand(2, 0, 127, 1'b1));
    wait_drained(3000);

    // orthogonal users 0..3 and scaled copies 4..7 with one SNR level
    for (int u = 0; u < 8; u++) begin
      for (int s = 0; s < 16; s++) begin
        v = '0;
        for (int a = 2 * (u % 4); a < 2 * (u % 4) + 2; a++) begin
          v[16*a +: 8]     = 8'(u < 4 ? stim.rnd_range(40, 127) : 0);
          v[16*a + 8 +: 8] = 8'(u < 4 ? stim.rnd_range(-127, 127) : 0);
        end
        if (u >= 4)
          v = stim.related_vector(chan_plan[u - 4][s], 2, 0);
        queue_vector(u, s, v);
      end
      queue_snr(u, 0, {8{8'd80}});
      queue_snr(u, 1, {8{8'd80}});
    end

    // full-scale, small, inseparable and general users
    for (int u = 8; u < 12; u++)
      queue_vectors(u, 127, -1, 0, 0);
    for (int u = 12; u < 16; u++)
      queue_vectors(u, 3, -1, 0, 0);
    for (int s = 0; s < 16; s++) begin
      queue_vector(12, s, 128'h1);
      queue_vector(13, s, 128'h0200_0000);
    end
    queue_vectors(16, 70, -1, 0, 0);
    queue_vectors(17, 70, -1, 0, 0);
    queue_vector(17, 5, chan_plan[16][5]);
    for (int u = 18; u < 26; u++)
      queue_vectors(u, 80, (u > 19 && stim.chance(50)) ? stim.rnd_range(18, u - 1) : -1, stim.rnd_range(-8, 8), 10);
    for (int u = 8; u < 26; u++)
      queue_snrs(u, stim.rnd_range(50, 180), 10);
    queue_snrs(14, 20, 4);
    chw_drain();

    for (int u = 0; u < 8; u++)
      user_write(u, {28'(stim.rnd()), 4'd15, 8'd0, 24'(1000 * (u % 4 + 1))});
    for (int u = 8; u < 26; u++)
      user_write(u, stim.random_entry());
    user_write(9, {28'(stim.rnd()), 4'd3, 8'd0, 24'd40000});
    user_write(10, {28'(stim.rnd()), 4'd0, 8'd2, 24'd0});
    user_write(11, {28'(stim.rnd()), 4'd14, 8'd250, 24'd5000});
    for (int u = 0; u < 25; u++)
      en_model[0][u] = 1'b1;
    write_enables();

    // orthogonal users keep their SNR; the scaled copy gives the same word
    c = {1'b1, 3'd1, 2'd0, 7'd3, 7'd2, 7'd1, 7'd0};
    w = predict(c);
    if (w[15:0] !== 16'hFF66)
      error($sformatf("model gives MCS %h for orthogonal users at 20 dB", w[15:0]));
    if (predict({1'b1, 3'd1, 2'd0, 7'd3, 7'd2, 7'd5, 7'd4}) !== w)
      error("model result changes with a scaled copy of the vectors");
    cand_fifo.push_back(c);
    cand_fifo.push_back({1'b0, 3'd2, 2'd2, 7'd3, 7'd2, 7'd1, 7'd0});
    cand_fifo.push_back({1'b0, 3'd3, 2'd2, 7'd7, 7'd6, 7'd5, 7'd4});
    cand_fifo.push_back({1'b1, 3'd4, 2'd1, 7'd99, 7'd6, 7'd1, 7'd4});

    // full scale and small amplitudes in two- and three-user groups
    c = {1'b0, 3'd0, 2'd0, 7'd0, 7'd0, 7'd13, 7'd12};
    w = predict(c);
    if (w[61:60] != 2'b00)
      error($sformatf("small orthogonal users give %s", show_result(w)));
    cand_fifo.push_back(c);
    cand_fifo.push_back({1'b0, 3'd1, 2'd1, 7'd0, 7'd14, 7'd13, 7'd12});
    for (int i = 0; i < 6; i++)
      cand_fifo.push_back(stim.make_cand(i % 2, 8, 11, 1'b0));
    for (int i = 0; i < 6; i++)
      cand_fifo.push_back(stim.make_cand(i % 2, 12, 15, 1'b0));
    cand_fifo.push_back(stim.make_cand(2, 8, 15, 1'b1));

    // inseparable pair on one subband
    cand_fifo.push_back({1'b0, 3'd5, 2'd0, 7'd0, 7'd0, 7'd17, 7'd16});
    cand_fifo.push_back({1'b0, 3'd6, 2'd2, 7'd9, 7'd8, 7'd16, 7'd17});
    cand_fifo.push_back({1'b1, 3'd7, 2'd1, 7'd100, 7'd18, 7'd17, 7'd16});

    // flagged candidates: size code 3, duplicates, a disabled user, and the unused slots
    cand_fifo.push_back({1'b0, 3'd0, 2'd3, 7'd21, 7'd20, 7'd19, 7'd18});
    cand_fifo.push_back({1'b0, 3'd1, 2'd2, 7'd21, 7'd18, 7'd19, 7'd18});
    cand_fifo.push_back({1'b0, 3'd2, 2'd1, 7'd21, 7'd19, 7'd20, 7'd19});
    cand_fifo.push_back({1'b0, 3'd3, 2'd0, 7'd21, 7'd20, 7'd18, 7'd18});
    cand_fifo.push_back({1'b0, 3'd4, 2'd0, 7'd18, 7'd18, 7'd19, 7'd20});
    cand_fifo.push_back({1'b0, 3'd5, 2'd1, 7'd19, 7'd25, 7'd18, 7'd20});
    cand_fifo.push_back({1'b0, 3'd6, 2'd1, 7'd120, 7'd19, 7'd18, 7'd20});
    cand_fifo.push_back({1'b1, 3'd7, 2'd0, 7'd25, 7'd24, 7'd18, 7'd20});

    // only flagged candidates in a batch
    cand_fifo.push_back({1'b0, 3'd1, 2'd1, 7'd0, 7'd18, 7'd19, 7'd18});
    cand_fifo.push_back({1'b0, 3'd2, 2'd0, 7'd0, 7'd0, 7'd17, 7'd16});
    cand_fifo.push_back({1'b1, 3'd3, 2'd3, 7'd0, 7'd20, 7'd19, 7'd18});

    // random mix
    for (int i = 0; i < 30; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 8, 25, stim.chance(20) || i == 29));
    wait_drained(20000);

    // equal scores: the earlier candidate stays the best
    top = '0;
    best_score = -1;
    low.delete();
    for (int i = 0; i < 40; i++) begin
      c = stim.make_cand(stim.rnd_range(0, 2), 18, 23, 1'b0);
      if (stim.score_of(predict(c)) > best_score) begin
        if (best_score > 0)
          low.push_back(top);
        best_score = stim.score_of(predict(c));
        top = c;
      end
      else if (stim.score_of(predict(c)) > 0 && stim.score_of(predict(c)) < best_score) begin
        low.push_back(c);
      end
    end
    if (best_score <= 0 || low.size() < 3)
      error("no scored candidates for the equal-score batch");
    cand_fifo.push_back(stim.with_tag(low[0], 0, 1'b0));
    cand_fifo.push_back(stim.with_tag(top, 1, 1'b0));
    cand_fifo.push_back(stim.with_tag(low[1], 2, 1'b0));
    cand_fifo.push_back(stim.with_tag(top, 3, 1'b0));
    cand_fifo.push_back(stim.with_tag(low[2], 4, 1'b1));
    cand_fifo.push_back(stim.with_tag(top, 5, 1'b1));
    wait_drained(3000);
    if (result_log[result_log.size() - 3] !== {1'b1, 1'b0, 7'd0, 8'd5, 12'd0, 3'd1, 8'd1, 24'(best_score)})
      error($sformatf("equal-score batch gave %s", show_result(result_log[result_log.size() - 3])));

    // a disabled user named in a used slot after it ran
    set_enable(24, 1'b0);
    cand_fifo.push_back({1'b1, 3'd1, 2'd0, 7'd0, 7'd0, 7'd24, 7'd18});
    cand_fifo.push_back({1'b1, 3'd2, 2'd0, 7'd24, 7'd24, 7'd19, 7'd18});
    wait_drained(2000);

    // index and count saturate in a long batch
    special = 258;
    res_mode = RES_BURST;
    for (int i = 0; i < 260; i++) begin
      if (i == special) begin
        cand_fifo.push_back(stim.with_tag(top, 6, 1'b0));
      end
      else begin
        do
          c = stim.make_cand(stim.rnd_range(0, 3), 18, 23, i == 259);
        while (stim.score_of(predict(c)) >= best_score);
        cand_fifo.push_back(c);
      end
    end
    wait_drained(60000);
    w = result_log[result_log.size() - 1];
    if (w[63:47] !== {1'b1, 8'd0, 8'd255} || w[34:24] !== {3'd6, 8'd255})
      error($sformatf("long batch gave %s", show_result(w)));
    status_check_idle();
  endtask

  // ==========================================================
  // Run: channel writes during candidates
  // ==========================================================

  task automatic run_chanwrite();
    int group;
    int other;
    longint low_before;

    load_users(0, 32);
    res_mode = RES_RANDOM;
    res_percent = 80;
    low_before = chw_low_cycles;

    for (int phase = 0; phase < 6; phase++) begin
      group = (phase % 2) * 16;
      other = 16 - group;

      // candidates name one group while the other is rewritten
      for (int i = 0; i < 14; i++)
        cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), group, group + 15, stim.chance(25) || i == 13));
      while (items.size() == 0)
        @(posedge clk_core);
      for (int i = 0; i < 400; i++) begin
        if (stim.chance(80))
          queue_vector(other + stim.rnd_range(0, 15), stim.rnd_range(0, 15), stim.random_vector(stim.rnd_range(2, 127)));
        else
          queue_snr(other + stim.rnd_range(0, 15), stim.rnd_range(0, 1), {stim.rnd(), stim.rnd()});
      end
      wait_drained(20000);
      chw_drain();
    end
    if (chw_low_cycles == low_before)
      error("channel writes never waited for a bank read");
    note($sformatf("chw_ready low in %0d cycles", chw_low_cycles - low_before));

    // idle block takes a word every cycle
    for (int i = 0; i < 64; i++)
      queue_vector(stim.rnd_range(0, 31), stim.rnd_range(0, 15), chan_plan[i % 32][i % 16]);
    chw_drain();
    cand_fifo.push_back(stim.make_cand(2, 0, 31, 1'b1));
    wait_drained(2000);
  endtask

  // ==========================================================
  // Run: register port
  // ==========================================================

  // First rising edge of clk_core after a time, from the edges seen so far
  function automatic realtime core_edge_after(realtime t);
    realtime e;
    e = core_edge_time;
    while (e <= t)
      e += core_seen_period;
    return e;
  endfunction

  // A user table read whose reg_req stays high some clk_reg cycles after the acknowledge and
  // then falls while the prefetch of a four-user candidate holds the table for four cycles. The
  // request is synchronized into clk_core by two flip-flops, so the core sees it rise at its
  // second edge after the clk_reg edge that takes it, and fall likewise. The fall is placed where
  // an access repeated every five cycles would have just started, and the candidate where its
  // table reads would then stall that repeat. An access performed once lets reg_ack fall within
  // five clk_reg cycles all the same, which the port checks hold it to.
  task automatic ack_fall_under_prefetch();
    realtime rise;
    realtime fall;
    realtime take;
    realtime accept;
    logic [31:0] expect_value;
    int u;
    int placed;

    placed = 0;
    for (int trial = 0; trial < 30; trial++) begin
      u = trial % 16;
      reg_lock_get();
      wait_port_ready();
      @(negedge clk_reg);
      reg_we   = 1'b0;
      reg_addr = 12'h800 + 12'(2 * u) + 12'(trial % 2);
      reg_req  = 1'b1;
      @(posedge clk_reg);
      rise = core_edge_after(core_edge_after($realtime));
      while (!reg_ack)
        @(posedge clk_reg);
      if (reg_expect(reg_addr, expect_value) && reg_rdata !== expect_value)
        error($sformatf("register %h reads %h, expected %h", reg_addr, reg_rdata, expect_value));

      // hold reg_req until a fall meets both placements, within 40 cycles
      fall = 0.0;
      for (int hold = 0; hold < 40 && fall == 0.0; hold++) begin
        @(negedge clk_reg);
        take = $realtime + reg_period / 2.0;
        fall = core_edge_after(core_edge_after(take));
        if (fall - take < 1.56 || fall - take > core_period * 2.0 - 0.02 ||
            (int'((fall - rise) / core_seen_period) % 5) != 1)
          fall = 0.0;
      end
      if (fall != 0.0) begin
        placed++;
        accept = fall + core_seen_period * real'(trial % 3 - 1);
      end
      else begin
        accept = core_edge_after($realtime) + 3.0 * core_seen_period;
      end
      reg_req  = 1'b0;
      reg_addr = 12'(regjunk.rnd());
      #(accept - core_seen_period - $realtime + 0.05);
      cand_fifo.push_back(stim.make_cand(2, 0, 15, 1'b1));
      while (reg_ack)
        @(posedge clk_reg);
      reg_lock = 1'b0;
      wait_drained(2000);
    end
    if (placed < 10)
      error($sformatf("only %0d of 30 request falls placed against the prefetch", placed));
  endtask

  // COMMIT writes whose copy cycle meets the threshold stage of a candidate. The core takes the
  // request at its second edge after the clk_reg edge that takes it, and copies two cycles
  // later unless the stage is busy. The candidate is accepted so that this cycle lies a swept
  // number of cycles before its result, as timed on the idle block. Each result matches one
  // whole threshold set.
  task automatic commit_at_boundary();
    thresholds_t sets [2];
    realtime take;
    realtime copy;
    realtime accept;
    longint latency;
    int set;

    foreach (sets[i])
      foreach (sets[i][m])
        sets[i][m] = THRESH_RESET[m] + 12'(m % 3) - 12'(4 + 10 * i);
    res_mode = RES_READY;
    cand_fifo.push_back(stim.make_cand(2, 0, 23, 1'b1));
    wait_drained(2000);
    latency = last_latency;

    for (int trial = 0; trial < 40; trial++) begin
      write_shadow(sets[trial % 2]);
      reg_lock_get();
      wait_port_ready();
      take   = reg_edge_time + reg_seen_period * 52.0;
      copy   = core_edge_after(core_edge_after(take)) + 2.0 * core_seen_period;
      accept = copy - core_seen_period * real'(latency - 5 - trial);
      #(accept - core_seen_period - $realtime + 0.05);
      cand_fifo.push_back(stim.make_cand(2, 0, 23, 1'b1));
      #(take - reg_period / 2.0 - $realtime);
      thr_sets.push_back('{shadow_model, $realtime, never});
      set = thr_sets.size() - 1;
      reg_we    = 1'b1;
      reg_addr  = 12'h001;
      reg_wdata = 32'h1;
      reg_req   = 1'b1;
      while (!reg_ack)
        @(posedge clk_reg);
      active_model        = shadow_model;
      thr_sets[set].value = shadow_model;
      thr_sets[set].ack   = $realtime;
      @(negedge clk_reg);
      reg_req = 1'b0;
      while (reg_ack)
        @(posedge clk_reg);
      reg_lock = 1'b0;
      wait_drained(2000);
    end
    check_all_registers();
  endtask

  task automatic run_regport();
    logic [31:0] value;
    logic [63:0] entry;
    logic [63:0] old_entry;
    thresholds_t set_a;
    thresholds_t set_b;
    logic [11:0] addr;
    longint new_sets;

    // reset values and every register
    check_all_registers();
    status_check_idle();
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0:       addr = 12'(stim.rnd_range(3, 15));
        1:       addr = 12'(stim.rnd_range(12'h034, 12'h7FF));
        2:       addr = 12'(stim.rnd_range(12'h900, 12'hFFF));
        default: addr = 12'h01E + 12'(i % 2) + ((i % 8 == 3) ? 12'h010 : 12'h000);
      endcase
      reg_check(addr);
    end
    for (int b = 4; b < 11; b++) begin
      reg_check(12'h000 ^ (12'h1 << b));
      reg_check(12'h011 ^ (12'h1 << b));
      reg_check(12'h021 ^ (12'h1 << b));
      reg_check(12'h031 ^ (12'h1 << b));
    end

    // shadow set, commit with bit 0 clear, commit
    foreach (set_a[m])
      set_a[m] = 12'(stim.rnd());
    write_shadow(set_a);
    reg_write(12'h001, 32'hFFFF_FFFE);
    check_all_registers();
    reg_write(12'h001, 32'h1);
    check_all_registers();

    // writes to unlisted addresses change nothing
    for (int i = 0; i < 12; i++) begin
      addr = (i % 2) ? 12'(stim.rnd_range(12'h900, 12'hFFF)) : 12'(stim.rnd_range(12'h034, 12'h7FF));
      reg_write(addr, stim.rnd());
      reg_write(12'h01E + 12'(i % 2), stim.rnd());
      reg_write(12'h020 + 12'(i), stim.rnd());
      reg_write(12'h003 + 12'(i), stim.rnd());
    end
    reg_write(12'h002, stim.rnd());
    check_all_registers();

    // enable words read back
    for (int w = 0; w < 4; w++) begin
      en_model[w] = stim.rnd();
    end
    write_enables();
    check_all_registers();
    foreach (en_model[w])
      en_model[w] = '0;
    write_enables();

    // one field of a user entry; the rest of it and the neighbours stay
    for (int u = 0; u < 12; u++)
      user_write(u, {stim.rnd(), stim.rnd()});
    for (int u = 120; u < 128; u++)
      user_write(u, {stim.rnd(), stim.rnd()});
    for (int u = 0; u < 12; u++)
      user_check(u);
    for (int u = 120; u < 128; u++)
      user_check(u);
    entry = utab_model[5];
    entry[23:0] = 24'(stim.rnd());
    user_write(5, entry);
    entry = utab_model[6];
    entry[35:32] = 4'(stim.rnd());
    user_write(6, entry);
    entry = utab_model[127];
    entry[31:24] = 8'(stim.rnd());
    user_write(127, entry);
    for (int u = 3; u < 9; u++)
      user_check(u);
    for (int u = 125; u < 128; u++)
      user_check(u);
    user_check(0);

    // the held low word is one register for all users
    reg_write(12'h800 + 12'(2 * 2), stim.rnd());
    reg_write(12'h801 + 12'(2 * 7), stim.rnd());
    versions.push_back('{7, utab_model[7], $realtime, $realtime});
    user_check(2);
    user_check(7);
    user_check(8);

    // threshold commit during traffic
    note("threshold commit during traffic");
    load_users(0, 24);
    res_mode = RES_RANDOM;
    res_percent = 90;
    write_shadow(THRESH_RESET);
    reg_write(12'h001, 32'h1);
    foreach (set_a[m])
      set_a[m] = THRESH_RESET[m] - 12'd24;
    foreach (set_b[m])
      set_b[m] = THRESH_RESET[m] + 12'(m) - 12'd6;
    set_b[6] = 12'd60;
    set_b[7] = 12'd50;
    set_a[0] = 12'hFF0;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 40; i++)
        cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 23, stim.chance(15) || i == 39));
      while (results_seen < 10 + 43 * round)
        @(posedge clk_core);
      write_shadow(round == 1 ? set_b : set_a);
      check_all_registers();
      reg_write(12'h001, 32'h1);
      check_all_registers();

      // shadow writes after the acknowledge wait for the next commit
      write_shadow(THRESH_RESET);
      wait_drained(20000);
      check_all_registers();
    end
    new_sets = matched_new;
    if (new_sets == 0)
      error("no result used a committed threshold set");

    // user table writes around the prefetch of a candidate
    note("user table writes around prefetch");
    reg_write(12'h001, 32'h1);
    for (int trial = 0; trial < 12; trial++) begin
      logic [33:0] first;
      logic [33:0] second;
      int u;
      u = 20 + trial % 4;
      old_entry = utab_model[u];
      entry = {28'(stim.rnd()), old_entry[35:32] == 4'd2 ? 4'd15 : 4'd2,
               8'(stim.rnd_range(0, 8)), 24'(stim.rnd_range(2000, 90000))};
      first  = stim.make_cand(2, 0, 15, 1'b0);
      second = {1'b1, 3'(trial), 2'd2, 7'(u - 4), 7'(stim.rnd_range(0, 15)), 7'(16 + (u - 19) % 4), 7'(u)};
      while (sch_cand_valid || cand_fifo.size() > 0)
        @(posedge clk_core);

      // candidates offered from before to after the high-word write
      fork
        user_write(u, entry);
        begin
          while (!(reg_req && reg_addr == 12'h800 + 12'(2 * u)))
            @(posedge clk_core);
          while (reg_req)
            @(posedge clk_core);
          wait_core(3 * trial);
          cand_fifo.push_back(first);
          cand_fifo.push_back(second);
        end
      join
      wait_drained(3000);
    end

    note($sformatf("%0d results could see two entries, %0d saw the newer", entry_choices, matched_late_entry));
    if (matched_late_entry == 0 || matched_late_entry == entry_choices)
      error("user table writes around prefetch did not give both outcomes");

    // user table reads while candidates prefetch
    note("user table reads during traffic");
    for (int i = 0; i < 20; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 23, i == 19));
    for (int i = 0; i < 24; i++)
      user_check(i);
    wait_drained(8000);

    // commit copies at the threshold stage's candidate boundary
    note("commits against the threshold stage");
    commit_at_boundary();

    // acknowledge fall with the table held by a prefetch
    note("user table reads released against a prefetch");
    ack_fall_under_prefetch();

    // STATUS with words held in the result buffer
    res_mode = RES_STALL;
    for (int i = 0; i < 3; i++)
      cand_fifo.push_back(stim.make_cand(1, 0, 23, i == 2));
    wait_core(1400);
    reg_read(12'h002, value);
    if (value !== 32'h0004_0000)
      error($sformatf("STATUS %h with four words held, expected 00040000", value));
    res_mode = RES_READY;
    cand_fifo.push_back(stim.make_cand(0, 0, 23, 1'b1));
    wait_drained(3000);
    status_check_idle();
    check_all_registers();
  endtask

  // ==========================================================
  // Run: core reset in mid-traffic
  // ==========================================================

  task automatic traffic_start(int lo, int hi);
    cand_window = 4;
    res_mode    = RES_RANDOM;
    res_percent = 70;
    tx_percent  = 40;
    for (int i = 0; i < 400; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), lo, hi, stim.chance(12)));
    for (int i = 0; i < 600; i++)
      queue_vector(stim.rnd_range(110, 117), stim.rnd_range(0, 15), stim.random_vector(60));
  endtask

  task automatic traffic_stop();
    cand_fifo.delete();
    chw_fifo.delete();
    tx_percent = 0;
  endtask

  // A zero vector or SNR word of user 15 is offered while candidates of users 0..11 read the
  // banks and the SNR memory. Once it waits behind a read, rst_core_n falls so that edge 1 comes
  // one or two edges after its acceptance. The word before it, for another subband of user 15,
  // has been written, and the waiting word may or may not be, which later candidates of user 15
  // tell apart. Through the reset the idle bus shows other data for the same address, which must
  // never be written, because it was never transferred.
  task automatic dropped_word_check();
    logic [127:0] old;
    logic [139:0] word;
    logic [139:0] leading;
    logic [33:0]  c;
    longint taken_before;
    longint outcome_before [2];
    int  s;
    int  s_other;
    int  n;
    int  lead;
    bit  snr;
    bit  waited;

    for (int variant = 0; variant < 4; variant++) begin
      lead = 1 + variant % 2;
      snr  = variant >= 2;
      for (int u = 0; u < 16; u++)
        en_model[0][u] = 1'b1;
      write_enables();
      res_mode = RES_READY;
      for (int i = 0; i < 40; i++)
        cand_fifo.push_back(stim.make_cand(2, 0, 11, i == 39));
      waited = 1'b0;
      for (int attempt = 0; attempt < 120 && !waited; attempt++) begin
        s       = stim.rnd_range(0, 15);
        s_other = (s + stim.rnd_range(1, 15)) % 16;
        if (snr) begin
          old    = {64'h0, snr_mem[15][8 * (s / 8) + 7], snr_mem[15][8 * (s / 8) + 6], snr_mem[15][8 * (s / 8) + 5],
                    snr_mem[15][8 * (s / 8) + 4], snr_mem[15][8 * (s / 8) + 3], snr_mem[15][8 * (s / 8) + 2],
                    snr_mem[15][8 * (s / 8) + 1], snr_mem[15][8 * (s / 8)]};
          word   = {1'b1, 7'd15, 1'(s / 8), 3'd0, 128'h0};
          leading = {1'b1, 7'd15, 1'(1 - s / 8), 3'd0, 64'h0, stim.snr_word(120, 30)};
        end
        else begin
          old    = chan_mem[15][s];
          word   = {1'b0, 7'd15, 4'(s), 128'h0};
          leading = {1'b0, 7'd15, 4'(s_other), stim.random_vector(80)};
        end
        chw_idle_word  = {word[139:128], snr ? {64'h0, stim.snr_word(200, 40)} : stim.random_vector(100)};
        chw_idle_fixed = 1'b1;
        while (items.size() < 2)
          @(posedge clk_core);
        wait_core(stim.rnd_range(0, 9));
        taken_before = chw_accepted;
        chw_fifo.push_back(leading);
        chw_fifo.push_back(word);
        do begin
          @(posedge clk_core);
          #0.05;
        end while (chw_accepted < taken_before + 2);
        if (!chw_ready && lead == 2) begin
          @(posedge clk_core);
          #0.05;
        end
        if (!chw_ready) begin
          waited = 1'b1;
          #(core_period * 0.2);
          clear_of_edges();
          rst_core_n = 1'b0;
          #(core_period * 4.0);
          clear_of_edges();
          rst_core_n = 1'b1;
        end
        else begin
          chw_fifo.push_back({word[139:128], old});
          chw_drain();
        end
      end
      traffic_stop();
      wait_drained(3000);
      if (!waited) begin
        error($sformatf("no channel word waited for a %s read", snr ? "SNR" : "bank"));
        continue;
      end

      // candidates of user 15 match the written word or the older content
      for (int u = 0; u < 16; u++)
        en_model[0][u] = 1'b1;
      write_enables();
      outcome_before = alt_outcome;
      for (int i = 0; i < 6; i++) begin
        c = stim.make_cand(i % 3, 0, 14, i == 5);
        n = grp_model::users_of(c);
        c[7 * (i % n) +: 7] = 7'd15;
        cand_fifo.push_back(c);
      end
      wait_drained(3000);
      note($sformatf("%s word of user 15 accepted %0d edges before edge 1: %0d results match it written, %0d only the older content",
                     snr ? "SNR" : "vector", lead, alt_outcome[0] - outcome_before[0], alt_outcome[1] - outcome_before[1]));

      // the sender gives the word again, then restores the older content
      chw_fifo.push_back(word);
      chw_fifo.push_back({word[139:128], old});
      chw_drain();
    end
    chw_idle_fixed = 1'b0;
  endtask

  // With three results held on an idle engine and candidates and channel words offered, each
  // port transfers at edges 1 and 2 of rst_core_n. The results taken there are checked, and the
  // candidates taken there give no result.
  task automatic core_edge_window();
    res_mode = RES_STALL;
    for (int i = 0; i < 3; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 15, 1'b0));
    while (cand_fifo.size() > 0 || sch_cand_valid)
      @(posedge clk_core);
    wait_core(900);

    @(posedge clk_core);
    #(core_period * 0.1);
    for (int i = 0; i < 4; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 15, i == 3));
    for (int i = 0; i < 4; i++)
      queue_vector(stim.rnd_range(110, 117), stim.rnd_range(0, 15), stim.random_vector(60));
    res_mode = RES_READY;
    @(negedge clk_core);
    #(core_period * 0.2);
    clear_of_edges();
    rst_core_n = 1'b0;
    #(core_period * 4.0);
    clear_of_edges();
    rst_core_n = 1'b1;
    if (edge_res[1] != 1 || edge_res[2] != 1 || edge_cand[1] != 1 || edge_cand[2] != 1 ||
        edge_chw[1] != 1 || edge_chw[2] != 1)
      error($sformatf("transfers at edges 1 and 2 of rst_core_n: results %0d %0d, candidates %0d %0d, channel words %0d %0d",
                      edge_res[1], edge_res[2], edge_cand[1], edge_cand[2], edge_chw[1], edge_chw[2]));
    traffic_stop();
    wait_drained(3000);
    status_check_idle();
  endtask

  // A word shown with chw_valid low through a core reset is never written: a zero vector or SNR
  // word of user 3 waits on the idle bus, and later candidates of user 3 see the stored content.
  task automatic idle_word_check();
    logic [33:0] c;
    int s;
    int n;
    for (int trial = 0; trial < 2; trial++) begin
      s = stim.rnd_range(0, 15);
      if (trial == 0)
        chw_idle_word = {1'b0, 7'd3, 4'(s), 128'h0};
      else
        chw_idle_word = {1'b1, 7'd3, 1'(s / 8), 3'd0, 128'h0};
      chw_idle_fixed = 1'b1;
      wait_core(20);
      core_reset_pulse(0.4);
      wait_core(20);
      chw_idle_fixed = 1'b0;
      for (int u = 0; u < 16; u++)
        en_model[0][u] = 1'b1;
      write_enables();
      res_mode = RES_READY;
      for (int i = 0; i < 4; i++) begin
        c = stim.make_cand(i % 3, 0, 15, i == 3);
        n = grp_model::users_of(c);
        if (c[6:0] != 7'd3 && c[13:7] != 7'd3 && (n < 3 || c[20:14] != 7'd3) && (n < 4 || c[27:21] != 7'd3))
          c[7 * (i % n) +: 7] = 7'd3;
        cand_fifo.push_back(c);
      end
      wait_drained(3000);
    end
  endtask

  task automatic run_reset_core();
    thresholds_t set_a;

    load_users(0, 16);
    core_edge_window();
    for (int u = 0; u < 16; u++)
      en_model[0][u] = 1'b1;
    write_enables();
    foreach (set_a[m])
      set_a[m] = THRESH_RESET[m] - 12'd12;
    write_shadow(set_a);
    reg_write(12'h001, 32'h1);

    for (int trial = 0; trial < 4; trial++) begin
      traffic_start(0, 15);
      if (trial == 2)
        res_mode = RES_STALL;
      wait_core(1200 + stim.rnd_range(0, 600) + 37 * trial);
      if (trial == 3)
        reg_write(12'h800 + 12'(2 * 9), 32'h1234_5678);
      cand_window = 1000000;
      while (chw_fifo.size() < 200)
        queue_vector(stim.rnd_range(110, 117), stim.rnd_range(0, 15), stim.random_vector(60));
      fork
        repeat (4)
          reg_check(12'h010 + 12'(background.rnd_range(0, 13)));
      join_none
      while (chw_valid !== 1'b1 || sch_cand_valid !== 1'b1 || !reg_req)
        @(posedge clk_core);
      wait_core(stim.rnd_range(0, 30));

      // reset with both inputs held valid, then the first transfers
      fork
        core_reset_pulse(0.15 + 0.2 * trial);
        check_first_transfer();
      join
      traffic_stop();
      res_mode = RES_RANDOM;
      wait_drained(3000);
      check_all_registers();
      status_check_idle();
      if (trial == 3) begin
        reg_write(12'h801 + 12'(2 * 9), 32'h0000_00AB);
        user_check(9);
        versions.push_back('{9, utab_model[9], $realtime, $realtime});
      end

      // memories are kept; enables and thresholds come back from reset
      foreach (en_model[w])
        en_model[w] = '0;
      for (int u = 0; u < 16; u++)
        en_model[0][u] = 1'b1;
      write_enables();
      write_shadow(set_a);
      reg_write(12'h001, 32'h1);
      for (int i = 0; i < 8; i++)
        cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 15, i == 7));
      wait_drained(5000);
      for (int u = 0; u < 4; u++)
        user_check(u);
    end

    dropped_word_check();
    idle_word_check();

    // reset of an idle block with words held behind closed clock gates
    res_mode = RES_STALL;
    for (int i = 0; i < 3; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 15, i == 2));
    wait_core(1500);
    core_reset_pulse(0.45);
    res_mode = RES_READY;
    wait_core(400);
    status_check_idle();

    // request raised during a longer reset is performed after it
    reg_lock_get();
    @(posedge clk_reg);
    #(reg_period * 0.3);
    clear_of_edges();
    rst_core_n = 1'b0;
    @(negedge clk_reg);
    reg_we   = 1'b0;
    reg_addr = 12'h025;
    reg_req  = 1'b1;
    #(core_period * 30.0);
    clear_of_edges();
    rst_core_n = 1'b1;
    while (!reg_ack) begin
      @(posedge clk_reg);
      if (reg_ack && !core_live)
        error("reg_ack while the core is in reset");
    end
    if (reg_rdata !== {20'h0, THRESH_RESET[5]})
      error($sformatf("read raised during core reset gives %h", reg_rdata));
    @(negedge clk_reg);
    reg_req = 1'b0;
    while (reg_ack)
      @(posedge clk_reg);
    reg_lock = 1'b0;
    check_all_registers();
  endtask

  // ==========================================================
  // Run: transmit and register resets alone
  // ==========================================================

  task automatic run_reset_txreg();
    longint words0;

    run_txb();
    load_users(0, 16);
    traffic_start(0, 15);
    tx_percent = 85;

    // transmit reset, input valid every cycle around it
    for (int trial = 0; trial < 3; trial++) begin
      wait_core(500);
      tx_reset_pulse(0.2 + 0.25 * trial);
      repeat (6)
        @(posedge clk_tx);
    end
    // words out at edges 1 and 2 of the assertion, the first in at edge 3 of the release
    tx_percent = 100;
    wait_core(50);
    tx_reset_pulse(0.6);
    if (edge_tx[1] != 1 || edge_tx[2] != 1)
      error($sformatf("transmit words out at edges 1 and 2 of rst_tx_n: %0d %0d", edge_tx[1], edge_tx[2]));
    words0 = tx_words;
    repeat (3)
      @(posedge clk_tx);
    if (tx_words != words0)
      error("transmit words out before the first transfer after reset");
    repeat (2)
      @(posedge clk_tx);
    #0.01;
    if (tx_words != words0 + 1)
      error($sformatf("first transfer after transmit reset not at the third edge (%0d)", tx_words - words0));
    tx_percent = 60;

    // register reset in mid-handshake, repeated by the master
    for (int trial = 0; trial < 4; trial++) begin
      fork
        reg_check(12'h020 + 12'(trial));
        begin
          while (!reg_req)
            @(posedge clk_reg);
          repeat (trial)
            @(posedge clk_reg);
          reg_reset_pulse(0.3);
        end
      join
      check_all_registers();
    end

    // an acknowledge held high stays high at edges 1 and 2 of rst_reg_n
    reg_lock_get();
    wait_port_ready();
    @(negedge clk_reg);
    reg_we   = 1'b0;
    reg_addr = 12'h000;
    reg_req  = 1'b1;
    while (!reg_ack)
      @(posedge clk_reg);
    repeat (2)
      @(posedge clk_reg);
    reg_reset_pulse(0.3);
    if (edge_ack[1] != 1 || edge_ack[2] != 1)
      error($sformatf("reg_ack at edges 1 and 2 of rst_reg_n: %0d %0d", edge_ack[1], edge_ack[2]));
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_lock = 1'b0;

    // access in the first cycle after a register reset, taken at edge 3 of the release
    reg_lock_get();
    wait_port_ready();
    reg_reset_pulse(0.4);
    @(negedge clk_reg);
    reg_we   = 1'b0;
    reg_addr = 12'h000;
    reg_req  = 1'b1;
    repeat (2) begin
      @(posedge clk_reg);
      if (reg_ack)
        error("reg_ack before the register domain left reset");
    end
    while (!reg_ack)
      @(posedge clk_reg);
    #0.01;
    if (ack_edges < ack_lat_min + 2 || ack_edges > ack_lat_max + 2)
      error($sformatf("first access after register reset acknowledged %0d edges after the release, expected %0d to %0d",
                      ack_edges, ack_lat_min + 2, ack_lat_max + 2));
    if (reg_rdata !== 32'h4F475250)
      error($sformatf("ID after register reset reads %h", reg_rdata));
    @(negedge clk_reg);
    reg_req = 1'b0;
    while (reg_ack)
      @(posedge clk_reg);
    reg_lock = 1'b0;

    // the other domains ran on
    if (results_seen == 0)
      error("no results during the transmit and register resets");
    traffic_stop();
    wait_drained(5000);
    check_all_registers();
    for (int u = 0; u < 4; u++)
      user_check(u);
  endtask

  // ==========================================================
  // Run: all resets together from a random state
  // ==========================================================

  task automatic run_reset_all();
    real offset;
    for (int trial = 0; trial < 3; trial++) begin
      load_users(16 * trial, 16);
      traffic_start(16 * trial, 16 * trial + 15);
      tx_percent = stim.rnd_range(20, 90);
      res_mode = RES_BURST;
      fork
        repeat (background.rnd_range(3, 12))
          reg_check(12'h010 + 12'(background.rnd_range(0, 13)));
      join_none
      wait_core(stim.rnd_range(300, 3000));

      offset = real'(stim.rnd_range(0, 999)) / 1000.0;
      #(offset);
      clear_of_edges();
      rst_core_n = 1'b0;
      #(real'(stim.rnd_range(0, 300)) / 100.0);
      clear_of_edges();
      rst_tx_n = 1'b0;
      #(real'(stim.rnd_range(0, 300)) / 100.0);
      clear_of_edges();
      rst_reg_n = 1'b0;
      #(reg_period * 4.0);
      clear_of_edges();
      rst_core_n = 1'b1;
      #(real'(stim.rnd_range(0, 200)) / 100.0);
      clear_of_edges();
      rst_tx_n = 1'b1;
      rst_reg_n = 1'b1;
      traffic_stop();
      res_mode = RES_RANDOM;
      wait_drained(3000);
      while (reg_jobs.size() > 0 || reg_lock)
        @(posedge clk_reg);
      check_all_registers();
      status_check_idle();
    end
    load_users(0, 8);
    tx_percent = 50;
    for (int i = 0; i < 10; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 7, i == 9));
    wait_drained(4000);
  endtask

  // ==========================================================
  // Run: resets at their minimum length from a random start
  // ==========================================================

  // The run's plusargs start every flip-flop and memory at a random value. Each pin is low when
  // its clock starts and rises after exactly four edges of that clock. From the edge at which its
  // domain is in reset, every input of the domain is driven active, so a transfer during the
  // reset would be seen, and the first ones follow at edge 3 of each release.
  task automatic power_up_minimum();
    longint words0;
    #0.05;
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_reg_n  = 1'b0;
    fork
      begin
        repeat (2)
          @(posedge clk_core);
        #(core_period * 0.1);
        for (int i = 0; i < 3; i++)
          cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 3), 0, 127, i == 2));
        queue_vector(120, 0, stim.random_vector(60));
        res_mode = RES_READY;
      end
      begin
        repeat (2)
          @(posedge clk_tx);
        tx_percent = 100;
      end
      begin
        repeat (4)
          @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n = 1'b1;
      end
      check_first_transfer();
      begin
        repeat (4)
          @(posedge clk_tx);
        #(tx_period * 0.3);
        rst_tx_n = 1'b1;
        words0 = tx_words;
        repeat (4)
          @(posedge clk_tx);
        #0.01;
        if (tx_words != words0)
          error("transmit word out before edge 5 of the release at power-up");
        @(posedge clk_tx);
        #0.01;
        if (tx_words != words0 + 1)
          error("no transmit word out at edge 5 of the release at power-up");
      end
      begin
        repeat (4)
          @(posedge clk_reg);
        #(reg_period * 0.3);
        rst_reg_n = 1'b1;
      end
    join
    tx_percent = 30;
    while (!core_live || !tx_live || !reg_live || !reg_quiet)
      @(posedge clk_reg);
  endtask

  task automatic run_reset_start();
    int lo;
    string name [4] = '{"rst_core_n", "rst_tx_n", "rst_reg_n", "all three resets"};

    // nothing was written during the power-up reset
    wait_drained(2000);
    check_all_registers();
    status_check_idle();
    load_users(0, 8);
    for (int i = 0; i < 8; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 7, i == 7));
    wait_drained(3000);

    // each reset alone, then all three, at the minimum length in mid-traffic
    for (int trial = 0; trial < 4; trial++) begin
      lo = 8 * (trial % 2);
      load_users(lo, 8);
      traffic_start(lo, lo + 7);
      fork
        repeat (background.rnd_range(2, 6))
          reg_check(12'h010 + 12'(background.rnd_range(0, 13)));
      join_none
      wait_core(stim.rnd_range(300, 1500));
      note($sformatf("%s for four cycles in mid-traffic", name[trial]));
      @(negedge clk_reg);
      clear_of_edges();
      if (trial == 0 || trial == 3)
        rst_core_n = 1'b0;
      if (trial == 1 || trial == 3)
        rst_tx_n = 1'b0;
      if (trial == 2 || trial == 3)
        rst_reg_n = 1'b0;
      fork
        if (trial == 0 || trial == 3) begin
          #(core_period * 4.0);
          clear_of_edges();
          rst_core_n = 1'b1;
        end
        if (trial == 1 || trial == 3) begin
          #(tx_period * 4.0);
          clear_of_edges();
          rst_tx_n = 1'b1;
        end
        if (trial == 2 || trial == 3) begin
          #(reg_period * 4.0);
          clear_of_edges();
          rst_reg_n = 1'b1;
        end
      join
      wait_core(200);
      traffic_stop();
      cand_window = 1000000;
      res_mode = RES_RANDOM;
      wait_drained(3000);
      while (reg_jobs.size() > 0 || reg_lock)
        @(posedge clk_reg);
      check_all_registers();
      status_check_idle();

      // a small batch after the reset gives the model's results
      if (trial == 0 || trial == 3) begin
        for (int u = lo; u < lo + 8; u++)
          en_model[u / 32][u % 32] = 1'b1;
        write_enables();
      end
      for (int i = 0; i < 6; i++)
        cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), lo, lo + 7, i == 5));
      wait_drained(3000);
      for (int u = lo; u < lo + 2; u++)
        user_check(u);
    end
  endtask

  // ==========================================================
  // Run: resets in every cycle of a register handshake
  // ==========================================================

  localparam int HS_CORE = 0;
  localparam int HS_REG  = 1;
  localparam int HS_BOTH = 2;

  // One access with rst_core_n, rst_reg_n or both, each for four cycles of its own clock,
  // asserted at a given delay after the request rises
  task automatic handshake_trial(int kind, real delay, int mode, bit second);
    logic [31:0] data;
    int m;
    int u;
    m = stim.rnd_range(0, 13);
    u = stim.rnd_range(0, 127);
    data = stim.rnd();
    fork
      begin
        case (kind)
          0: reg_write(12'h010 + 12'(m), data);
          1: reg_check(12'h020 + 12'(m));
          2: user_write(u, {stim.rnd(), data});
          3: reg_write(12'h030 + 12'(u % 4), data);
          4: reg_write(12'h001, 32'h1);
          default: reg_check(12'h800 + 12'(2 * u) + 12'(m % 2));
        endcase
      end
      begin
        while (!reg_req)
          @(posedge clk_core);
        if (second) begin
          while (reg_req)
            @(posedge clk_core);
          while (!reg_req)
            @(posedge clk_core);
        end
        #(delay);
        clear_of_edges();
        if (mode != HS_REG)
          rst_core_n = 1'b0;
        if (mode != HS_CORE)
          rst_reg_n = 1'b0;
        fork
          if (mode != HS_REG) begin
            #(core_period * 4.0);
            clear_of_edges();
            rst_core_n = 1'b1;
          end
          if (mode != HS_CORE) begin
            #(reg_period * 4.0);
            clear_of_edges();
            rst_reg_n = 1'b1;
          end
        join
      end
    join
    case (kind)
      0: reg_check(12'h010 + 12'(m));
      2: user_check(u);
      3: reg_check(12'h030 + 12'(u % 4));
      4: begin
        reg_check(12'h010 + 12'(m));
        reg_check(12'h020 + 12'(m));
      end
      default: reg_check(12'h001);
    endcase
  endtask

  task automatic run_reset_hs();
    realtime span;
    logic [31:0] value;
    string mode_name [3] = '{"rst_core_n", "rst_reg_n", "both resets"};
    longint repeated;
    longint ticket;

    // every user table entry known, so that a stray write shows in the readback
    for (int u = 0; u < 128; u++)
      void'(reg_post(JOB_USER, '0, u, {stim.rnd(), stim.rnd()}));
    reg_read(12'h000, value);

    // request rise to acknowledge fall of one undisturbed handshake
    span = ack_fall_time - req_time;
    note($sformatf("handshake spans %0.1f ns, %0d clk_core cycles", span, int'(span / core_period) + 1));

    for (int mode = HS_CORE; mode <= HS_BOTH; mode++) begin
      repeated = reg_retries;
      for (int step = 0; step * core_period < span; step++)
        handshake_trial(step % 6, step * core_period + 0.3, mode, step % 12 == 8);
      note($sformatf("%s swept over the handshake: %0d accesses repeated", mode_name[mode], reg_retries - repeated));
      if (reg_retries == repeated)
        error($sformatf("no access was repeated under %s", mode_name[mode]));
    end

    // nothing else was written
    check_all_registers();
    for (int u = 0; u < 128; u++)
      void'(reg_post(JOB_CHECK, 12'h800 + 12'(2 * u), '0, '0));
    for (int u = 0; u < 128; u++)
      ticket = reg_post(JOB_CHECK, 12'h801 + 12'(2 * u), '0, '0);
    reg_wait(ticket);

    // the block still runs candidates
    load_users(0, 8);
    for (int i = 0; i < 6; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 7, i == 5));
    wait_drained(3000);
  endtask

  // ==========================================================
  // Run: result port rate
  // ==========================================================

  // Candidates without the last flag until the result buffer holds count more words and the
  // engine is idle, as STATUS reports
  task automatic hold_words(int count);
    logic [31:0] status;
    int held;
    res_mode = RES_STALL;
    reg_read(12'h002, status);
    held = int'(status[24:16]) + count;
    for (int i = 0; i < count; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 3), 0, 15, 1'b0));
    for (int poll = 0; poll < 400; poll++) begin
      wait_core(200);
      reg_read(12'h002, status);
      if (status == {7'd0, 9'(held), 16'd0})
        break;
    end
    if (status != {7'd0, 9'(held), 16'd0})
      error($sformatf("STATUS %h, expected %0d words held on an idle engine", status, held));
  endtask

  // Until count words have left, every edge with sch_res_ready high takes a word, except at
  // most one edge for each result word written meanwhile
  task automatic watch_drain(int count, int writes, string what);
    int taken;
    int gaps;
    bit last_gap;
    taken    = 0;
    gaps     = 0;
    last_gap = 1'b0;
    while (taken < count) begin
      @(posedge clk_core);
      if (sch_res_ready === 1'b1) begin
        if (sch_res_valid === 1'b1) begin
          taken++;
          last_gap = 1'b0;
        end
        else begin
          gaps++;
          if (last_gap || gaps > writes)
            error($sformatf("%s: sch_res_valid low at edge %0d with sch_res_ready high and %0d of %0d words still held",
                            what, core_cycle, count - taken, count));
          last_gap = 1'b1;
        end
      end
    end
    if (writes > 0)
      note($sformatf("%s: %0d words left with %0d edges lost to result writes", what, count, gaps));
  endtask

  task automatic run_resport();
    int count [4] = '{2, 3, 5, 20};
    int percent [3] = '{50, 15, 85};
    logic [31:0] status;

    load_users(0, 16);

    // an idle engine with words held drains at one word per cycle
    foreach (count[i]) begin
      hold_words(count[i]);
      @(posedge clk_core);
      res_mode = RES_READY;
      watch_drain(count[i], 0, $sformatf("%0d words held, ready high", count[i]));
      repeat (3) begin
        @(posedge clk_core);
        if (sch_res_valid !== 1'b0)
          error("sch_res_valid high with the result buffer drained");
      end
    end

    // after every stall of random back-pressure the next word follows at once
    foreach (percent[i]) begin
      hold_words(30);
      @(posedge clk_core);
      res_mode    = RES_RANDOM;
      res_percent = percent[i];
      watch_drain(30, 0, $sformatf("30 words held, ready high in %0d%% of cycles", percent[i]));
    end
    res_mode = RES_READY;
    cand_fifo.push_back(stim.make_cand(0, 0, 15, 1'b1));
    wait_drained(2000);

    // a full buffer stops the engine; while it drains, restarted candidates write their words
    res_mode = RES_STALL;
    for (int i = 0; i < 128; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 3), 0, 15, 1'b1));
    for (int poll = 0; poll < 400; poll++) begin
      wait_core(400);
      reg_read(12'h002, status);
      if (status[24:16] == 9'd256 && cand_fifo.size() == 0 && !sch_cand_valid)
        break;
    end
    if (status != 32'h0100_0000)
      error($sformatf("STATUS %h with 128 batches stalled, expected 01000000", status));
    for (int i = 0; i < 4; i++)
      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 3), 0, 15, i == 3));
    wait_core(600);
    reg_read(12'h002, status);
    if (status[31:9] != 23'h00_8000 || status[8:0] < 9'd3)
      error($sformatf("STATUS %h with the buffer full and four candidates queued", status));
    @(posedge clk_core);
    res_mode = RES_READY;
    watch_drain(256, 2, "full buffer, ready high");
    wait_drained(3000);

    // random back-pressure over batches with the engine running
    for (int round = 0; round < 3; round++) begin
      res_mode    = (round == 2) ? RES_TOGGLE : RES_RANDOM;
      res_percent = 30 + 30 * round;
      for (int i = 0; i < 20; i++)
        cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 3), 0, 15, stim.chance(25) || i == 19));
      wait_drained(8000);
    end
    res_mode = RES_READY;
    status_check_idle();
  endtask

  // ==========================================================
  // Run: solver exactness through the MCS
  // ==========================================================

  // Each user's SNR is set from the model's losses so that its mean sits exactly on a threshold
  // (sum a multiple of 16) or one step below the next (sum 15 over a multiple of 16). A loss one
  // step off on any subband then moves the MCS, which the result word alone would otherwise hide
  // behind the mean. The ladder of step 1 catches both directions on every edge. The ladders of
  // step 4 put the effective SINR on values with their low bits set, the last one below zero
  // through the backoff.
  task automatic run_solver();
    logic [33:0] c;
    logic [63:0] w;
    logic [63:0] word [2];
    detail_t d;
    vectors_t vec;
    bit [3:0] en;
    thresholds_t ladder;
    int n;
    int extra;
    int value;
    int sent;
    int total;
    int step;
    int base;
    int backoff;
    int level;
    int below;
    int quota [3] = '{100, 90, 90};
    int target [4];
    int mcs [4];
    longint worst;

    for (int u = 0; u < 32; u++) begin
      if (u > 0 && stim.chance(45))
        queue_vectors(u, 0, stim.rnd_range(0, u - 1), stim.rnd_range(-8, 8), stim.rnd_range(3, 40));
      else
        queue_vectors(u, stim.rnd_range(2, 127), -1, 0, 0);
    end
    chw_drain();
    en_model[0] = '1;
    write_enables();
    res_mode = RES_READY;
    total = 0;

    for (int phase = 0; phase < 3; phase++) begin
      step    = (phase == 0) ? 1 : 4;
      base    = (phase == 0) ? 93 : (phase == 1) ? 3 : -57;
      backoff = (phase == 2) ? 100 : 0;
      for (int u = 0; u < 32; u++)
        user_write(u, {28'(stim.rnd()), 4'd15, 8'(backoff), 24'(stim.rnd_range(500, 80000))});
      foreach (ladder[m])
        ladder[m] = 12'(base + step * m);
      write_shadow(ladder);
      reg_write(12'h001, 32'h1);

      sent = 0;
      for (int trial = 0; sent < quota[phase] && trial < 600; trial++) begin
        if (phase == 0)
          c = stim.make_cand(trial % 3 == 0 ? 2 : stim.rnd_range(0, 2), 0, 31, stim.chance(20));
        else
          c = stim.make_cand(sent % 4 == 3 ? (sent / 4) % 2 : 2, 0, 31, stim.chance(20));
        n = grp_model::users_of(c);
        for (int k = 0; k < 4; k++) begin
          en[k] = 1'b1;
          for (int s = 0; s < 16; s++)
            vec[k][s] = chan_mem[grp_model::user_of(c, k)][s];
        end
        grp_model::candidate_losses(c, en, vec, d);
        worst = 0;
        for (int k = 0; k < n; k++)
          for (int s = 0; s < 16; s++)
            if (d.loss[k][s] > worst)
              worst = d.loss[k][s];
        if (worst > 145 || (d.singular && !stim.chance(10)))
          continue;

        // level -1 is just below T0, so the user is unservable
        for (int k = 0; k < n; k++) begin
          level = (sent + 4 * k) % 15 - 1;
          below = (sent / 15 + k) % 2;
          if (level < 0) begin
            target[k] = base - 1;
            mcs[k]    = 15;
            below     = 1;
          end
          else begin
            target[k] = base + step * level + (below ? step - 1 : 0);
            mcs[k]    = level;
          end
          extra = below ? 15 : 0;
          for (int s = 0; s < 16; s++) begin
            value = target[k] + backoff + int'(d.loss[k][s]) + ((s < extra) ? 1 : 0);
            word[s / 8][8 * (s % 8) +: 8] = 8'(value);
          end
          queue_snr(int'(grp_model::user_of(c, k)), 0, word[0]);
          queue_snr(int'(grp_model::user_of(c, k)), 1, word[1]);
        end
        chw_drain();
        w = predict(c);
        for (int k = 0; k < n; k++)
          if (!d.singular && w[4*k +: 4] !== 4'(mcs[k]))
            error($sformatf("solver case built wrong for user %0d: %s", k, show_result(w)));
        cand_fifo.push_back(c);
        sent++;
        wait_drained(2000);
      end
      total += sent;
    end
    note($sformatf("%0d candidates on a threshold edge", total));
  endtask

  // ==========================================================
  // Run: transmit bus
  // ==========================================================

  task automatic run_txb();
    int pattern [4] = '{100, 70, 30, 5};
    for (int p = 0; p < 4; p++) begin
      tx_percent = pattern[p];
      repeat (600)
        @(posedge clk_tx);
    end
    tx_percent = 0;
    repeat (20)
      @(posedge clk_tx);
    if (tx_words < 1000)
      error($sformatf("only %0d transmit words", tx_words));
    note($sformatf("%0d transmit words checked", tx_words));
  endtask

  // ==========================================================
  // Run: reference model cases
  // ==========================================================

  task automatic run_model();
    logic [127:0] h [4];
    matrix_t g_re;
    matrix_t g_im;
    longint loss [4];
    longint loss2 [4];
    real exact;
    real worst;
    longint y;
    detail_t d;
    vectors_t vec;
    snr_t snr;
    entries_t entry;
    tracker_t t;
    logic [63:0] best;
    logic [63:0] w;
    bit done;

    // tables against their definitions
    for (int i = 0; i < 48; i++)
      if (ISQ[i] != longint'($floor(524288.0 / $sqrt(i + 16.5) + 0.5)))
        error($sformatf("ISQ[%0d]", i));
    for (int i = 0; i < 64; i++)
      if (LT[i] != longint'($floor(1024.0 * $ln(1.0 + i / 64.0) / $ln(2.0) + 0.5)))
        error($sformatf("LT[%0d]", i));
    for (int m = 0; m < 14; m++)
      if (SPB[m] != longint'($floor(8388608.0 / NDBPS[m] + 0.5)))
        error($sformatf("SPB[%0d]", m));

    // INVSQRT and LOG2 accuracy
    worst = 0.0;
    for (longint m = 32768; m < 131072; m += 7) begin
      y = grp_model::invsqrt(m);
      exact = 131072.0 / $sqrt(m / 32768.0);
      if (stim.magnitude(y - exact) > worst)
        worst = stim.magnitude(y - exact);
    end
    // table step and one Newton step leave about 48 units near the bottom of the range
    if (worst > 64.0)
      error($sformatf("INVSQRT error %0.2f", worst));
    worst = 0.0;
    for (longint x = 1; x < 262144; x += 3) begin
      exact = 1024.0 * $ln(x) / $ln(2.0);
      if (stim.magnitude(grp_model::log2q(x) - exact) > worst)
        worst = stim.magnitude(grp_model::log2q(x) - exact);
    end
    if (worst > 24.0)
      error($sformatf("LOG2 error %0.2f", worst));

    // orthogonal users lose nothing at any scale
    for (int trial = 0; trial < 50; trial++) begin
      for (int k = 0; k < 4; k++) begin
        h[k] = '0;
        h[k][32*k +: 8]     = 8'(stim.rnd_range(1, 127));
        h[k][32*k + 8 +: 8] = 8'(stim.rnd_range(-128, 127));
        h[k][32*k + 16 +: 16] = 16'(stim.rnd());
      end
      grp_model::gram(h, 2 + trial % 3, 0, g_re, g_im);
      if (grp_model::solve_subband(g_re, g_im, 2 + trial % 3, loss))
        error("orthogonal users found singular");
      foreach (loss[k])
        if (loss[k] != 0)
          error($sformatf("orthogonal user %0d loses %0d", k, loss[k]));
    end

    // doubled vectors give the same loss; small and full amplitudes are not singular
    for (int trial = 0; trial < 200; trial++) begin
      for (int k = 0; k < 4; k++)
        h[k] = stim.random_vector(trial % 2 ? 30 : 1);
      grp_model::gram(h, 2 + trial % 3, 0, g_re, g_im);
      done = grp_model::solve_subband(g_re, g_im, 2 + trial % 3, loss);
      for (int k = 0; k < 4; k++)
        h[k] = stim.related_vector(h[k], 16, 0);
      grp_model::gram(h, 2 + trial % 3, 0, g_re, g_im);
      if (grp_model::solve_subband(g_re, g_im, 2 + trial % 3, loss2) != done)
        error("doubled vectors change the singular flag");
      for (int k = 0; k < 4; k++)
        if (!done && loss2[k] != loss[k])
          error("doubled vectors change the loss");
    end
    for (int k = 0; k < 4; k++)
      h[k] = '0;
    h[0][7:0] = 8'd1;
    h[1][23:16] = 8'd1;
    h[2][39:32] = 8'd1;
    for (int n = 2; n < 4; n++) begin
      grp_model::gram(h, n, 0, g_re, g_im);
      if (grp_model::solve_subband(g_re, g_im, n, loss))
        error($sformatf("unit vectors of %0d users found singular", n));
    end

    // loss against the exact value for two users
    worst = 0.0;
    for (int trial = 0; trial < 300; trial++) begin
      real c2;
      h[0] = stim.random_vector(100);
      h[1] = stim.related_vector(h[0], stim.rnd_range(1, 7), 40);
      h[2] = '0;
      h[3] = '0;
      grp_model::gram(h, 2, 0, g_re, g_im);
      if (grp_model::solve_subband(g_re, g_im, 2, loss))
        continue;
      c2 = (real'(g_re[1][0]) ** 2 + real'(g_im[1][0]) ** 2) / (real'(g_re[0][0]) * real'(g_re[1][1]));
      exact = -40.0 * $log10(1.0 - c2);
      if (stim.magnitude(loss[0] - exact) > worst)
        worst = stim.magnitude(loss[0] - exact);
    end
    note($sformatf("two-user loss error up to %0.2f quarter dB", worst));
    if (worst > 3.0)
      error($sformatf("two-user loss error %0.2f quarter dB", worst));

    // identical vectors are singular
    h[0] = stim.random_vector(90);
    h[1] = h[0];
    grp_model::gram(h, 2, 0, g_re, g_im);
    if (!grp_model::solve_subband(g_re, g_im, 2, loss))
      error("identical vectors not singular");

    // hand-worked result word
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 16; s++) begin
        vec[k][s] = '0;
        vec[k][s][32*k +: 8] = 8'd100;
        snr[k][s] = 8'd80;
      end
    entry[0] = {28'd0, 4'd15, 8'd0, 24'd1000};
    entry[1] = {28'd0, 4'd15, 8'd0, 24'd2000};
    entry[2] = 64'd0;
    entry[3] = 64'd0;
    w = grp_model::result_word({1'b1, 3'd5, 2'd0, 7'd9, 7'd8, 7'd1, 7'd0}, 4'b0011, vec, snr, entry, THRESH_RESET);
    if (w !== {1'b0, 1'b1, 1'b0, 1'b0, 3'd5, 24'd192000, 17'd1, 16'hFF66})
      error($sformatf("hand-worked word %s", show_result(w)));
    entry[0] = {28'd0, 4'd3, 8'd0, 24'd50000};
    w = grp_model::result_word({1'b0, 3'd0, 2'd0, 7'd9, 7'd8, 7'd1, 7'd0}, 4'b0011, vec, snr, entry, THRESH_RESET);
    if (w[15:0] !== 16'hFF63 || w[32:16] !== 17'd52 || w[56:33] !== 24'(52000 * 64 / 52))
      error($sformatf("capped word %s", show_result(w)));

    // tracker: ties keep the earlier, flagged never win, none when nothing qualifies
    grp_model::tracker_clear(t);
    void'(grp_model::tracker_take(t, {1'b0, 1'b0, 1'b0, 1'b0, 3'd1, 24'd50, 33'd0}, best));
    void'(grp_model::tracker_take(t, {1'b0, 1'b0, 1'b0, 1'b1, 3'd2, 24'd0, 33'd0}, best));
    void'(grp_model::tracker_take(t, {1'b0, 1'b0, 1'b0, 1'b0, 3'd3, 24'd70, 33'd0}, best));
    done = grp_model::tracker_take(t, {1'b0, 1'b1, 1'b0, 1'b0, 3'd4, 24'd70, 33'd0}, best);
    if (!done || best !== {1'b1, 1'b0, 7'd0, 8'd4, 12'd0, 3'd3, 8'd2, 24'd70})
      error($sformatf("tracker word %s", show_result(best)));
    done = grp_model::tracker_take(t, {1'b0, 1'b1, 1'b0, 1'b1, 3'd4, 24'd0, 33'd0}, best);
    if (!done || best !== {1'b1, 1'b1, 7'd0, 8'd1, 47'd0})
      error($sformatf("tracker none word %s", show_result(best)));
  endtask

  // ==========================================================
  // Main
  // ==========================================================

  realtime limit_ns;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    stim.reseed(seed);
    junk.reseed(seed + 1000);
    txgen.reseed(seed + 2000);
    regjunk.reseed(seed + 3000);
    background.reseed(seed + 4000);

    case (test_name)
      "workload": limit_ns = 150000.0;
      "mixed":    limit_ns = 150000.0;
      "regport":  limit_ns = 150000.0;
      "solver":   limit_ns = 150000.0;
      "resport":  limit_ns = 150000.0;
      "reset_hs": limit_ns = 150000.0;
      default:    limit_ns = 80000.0;
    endcase
    fork
      begin
        #(limit_ns);
        $display("ERROR watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (test_name == "reset_start")
      power_up_minimum();
    else
      power_on_reset();
    case (test_name)
      "workload":    run_workload();
      "latency": begin
        run_model();
        run_latency();
      end
      "resport":     run_resport();
      "reset_start": run_reset_start();
      "mixed":       run_mixed();
      "chanwrite":   run_chanwrite();
      "regport":     run_regport();
      "reset_core":  run_reset_core();
      "reset_txreg": run_reset_txreg();
      "reset_all":   run_reset_all();
      "reset_hs":    run_reset_hs();
      "solver":      run_solver();
      default:       error($sformatf("unknown test %s", test_name));
    endcase

    wait_drained(5000);
    wait_core(20);
    if (items.size() != 0 || best_pending)
      error("words still outstanding at the end");
    errors += checks.failures;
    if (checks.ack_fall_max > 0)
      note($sformatf("reg_ack fell at most %0d clk_reg edges after reg_req", checks.ack_fall_max));
    if (chw_unsure > 0)
      note($sformatf("%0d core resets; %0d channel words still waiting at edge 3, %0d of them accepted before edge 1",
                     core_resets, chw_unsure, chw_unsure_early));
    $display("SUMMARY %s: %0d accepted, %0d results, %0d best-group words, %0d transmit words, %0d register accesses (%0d repeated), %0d errors",
             test_name, accepted, results_seen, best_seen, tx_words, reg_count, reg_retries, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
