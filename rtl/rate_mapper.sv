// ============================================================
// rate_mapper.sv   SNR fetch, SINR mean, thresholds and cap
// ============================================================

module rate_mapper (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  s_valid,
  input  logic [3:0]            s_sb,
  input  logic                  s_slot,
  input  logic                  s_singular,
  input  logic [3:0][8:0]       s_loss,

  input  logic [1:0][1:0]       ctx_size,
  input  logic [1:0]            ctx_invalid,
  input  logic [1:0][3:0][6:0]  ctx_user,
  input  logic [1:0][3:0][7:0]  ctx_backoff,
  input  logic [1:0][3:0][3:0]  ctx_cap,

  output logic                  snr_rd_en,
  output logic [7:0]            snr_rd_addr,
  input  logic [63:0]           snr_rd_data,

  input  logic [13:0][11:0]     thr_active,
  output logic                  thr_idle,

  output logic                  m_valid,
  output logic                  m_slot,
  output logic                  m_singular,
  output logic [3:0]            m_servable,
  output logic [3:0][3:0]       m_mcs
);

  logic [3:0]         subband;
  logic               slot;
  logic [3:0][8:0]    loss;
  logic               singular;

  logic               read_busy;
  logic [1:0]         read_user;
  logic               next_read_busy;
  logic [1:0]         next_read_user;
  logic               next_slot;
  logic               next_half;
  logic [3:0]         next_used;

  logic               data_busy;
  logic [1:0]         data_user;
  logic [7:0]         snr_byte;
  logic signed [13:0] sum_base;
  logic signed [13:0] sum_next;
  logic [3:0][13:0]   sum;

  logic               mean_go;
  logic               excess_valid;
  logic               excess_slot;
  logic               excess_singular;
  logic [3:0]         excess_live;
  logic [3:0][10:0]   excess;

  // ------------------------------------------------------------
  // Subband capture
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (s_valid) begin
      subband  <= s_sb;
      slot     <= s_slot;
      loss     <= s_loss;
      singular <= s_singular | (singular & (s_sb != 4'd0));
    end
  end

  // ------------------------------------------------------------
  // SNR reads
  // ------------------------------------------------------------

  always_comb begin
    next_read_busy = read_busy & (read_user != 2'd3);
    next_read_user = read_user + 2'(read_busy);
    next_slot      = slot;
    next_half      = subband[3];
    if (s_valid) begin
      next_read_busy = 1'b1;
      next_read_user = 2'd0;
      next_slot      = s_slot;
      next_half      = s_sb[3];
    end
  end

  always_comb begin
    next_used[0] = 1'b1;
    next_used[1] = 1'b1;
    next_used[2] = ctx_size[next_slot] != 2'd0;
    next_used[3] = ctx_size[next_slot] == 2'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      snr_rd_en <= 1'b0;
    end else begin
      read_busy <= next_read_busy;
      snr_rd_en <= next_read_busy & next_used[next_read_user] & !ctx_invalid[next_slot];
    end
  end

  always_ff @(posedge clk) begin
    read_user <= next_read_user;
    if (next_read_busy) begin
      snr_rd_addr <= {ctx_user[next_slot][next_read_user], next_half};
    end
  end

  // ------------------------------------------------------------
  // SINR sums over subbands
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_busy <= 1'b0;
    end else begin
      data_busy <= read_busy;
    end
  end

  always_ff @(posedge clk) begin
    data_user <= read_user;
  end

  always_comb begin
    snr_byte = snr_rd_data[8 * subband[2:0] +: 8];
    sum_base = (subband == 4'd0) ? 14'sd0 : $signed(sum[data_user]);
    sum_next = sum_base + $signed({6'd0, snr_byte}) - $signed({5'd0, loss[data_user]});
  end

  always_ff @(posedge clk) begin
    if (data_busy) begin
      sum[data_user] <= sum_next;
    end
  end

  // ------------------------------------------------------------
  // Mean and backoff
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_go      <= 1'b0;
      excess_valid <= 1'b0;
    end else begin
      mean_go      <= data_busy & (data_user == 2'd3) & (subband == 4'd15);
      excess_valid <= mean_go;
    end
  end

  always_ff @(posedge clk) begin
    if (mean_go) begin
      excess_slot     <= slot;
      excess_singular <= singular;
      excess_live[0]  <= !singular;
      excess_live[1]  <= !singular;
      excess_live[2]  <= !singular & (ctx_size[slot] != 2'd0);
      excess_live[3]  <= !singular & (ctx_size[slot] == 2'd2);
      for (int k = 0; k < 4; k++) begin
        excess[k] <= 11'($signed(sum[k][13:4])) - 11'(ctx_backoff[slot][k]);
      end
    end
  end

  // ------------------------------------------------------------
  // Thresholds and cap
  // ------------------------------------------------------------

  // The active set may change in any cycle with thr_idle high, so it is
  // sampled only here.
  assign thr_idle = !excess_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= excess_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_user
    logic [13:0] above;
    logic [3:0]  rate;
    logic [3:0]  cap;
    logic [3:0]  capped;

    always_comb begin
      for (int m = 0; m < 14; m++) begin
        above[m] = $signed({excess[k][10], excess[k]}) >= $signed(thr_active[m]);
      end
    end

    always_comb begin
      rate = 4'd0;
      for (int m = 1; m < 14; m++) begin
        if (above[m]) begin
          rate = 4'(m);
        end
      end
    end

    always_comb begin
      cap    = ctx_cap[excess_slot][k];
      capped = (cap < rate) ? cap : rate;
    end

    always_ff @(posedge clk) begin
      if (excess_valid) begin
        m_servable[k] <= excess_live[k] & above[0];
        m_mcs[k]      <= (excess_live[k] & above[0]) ? capped : 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (excess_valid) begin
      m_slot     <= excess_slot;
      m_singular <= excess_singular;
    end
  end

endmodule
