// ============================================================
// gram_engine.sv   Vector registers and Gram entry pipeline
// ============================================================

module gram_engine #(
  parameter int GRAM_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         stage_valid,
  input  logic [1:0]   stage_vreg,
  input  logic [127:0] stage_data,

  input  logic         ent_valid,
  input  logic [3:0]   ent_idx,
  input  logic [1:0]   ent_i,
  input  logic [1:0]   ent_j,
  input  logic         ent_zero,
  input  logic [3:0]   ent_sb,
  input  logic         ent_slot,
  input  logic [1:0]   ent_size,

  output logic         g_valid,
  output logic [3:0]   g_idx,
  output logic [3:0]   g_sb,
  output logic         g_slot,
  output logic [1:0]   g_size,
  output logic [19:0]  g_re,
  output logic [19:0]  g_im
);

  localparam int PASSES = (8 + GRAM_LANES - 1) / GRAM_LANES;
  localparam int LOW_LANES = (GRAM_LANES + 1) / 2;

  logic [3:0][7:0][15:0] vector_reg;

  logic [7:0][15:0] operand_i_re;
  logic [7:0][15:0] operand_j_re;
  logic [7:0][15:0] operand_i_im;
  logic [7:0][15:0] operand_j_im;
  logic             operand_valid;
  logic [11:0]      operand_tag;

  logic [GRAM_LANES-1:0][15:0] lane_i_re;
  logic [GRAM_LANES-1:0][15:0] lane_j_re;
  logic [GRAM_LANES-1:0][15:0] lane_i_im;
  logic [GRAM_LANES-1:0][15:0] lane_j_im;

  logic signed [15:0] product_rr [GRAM_LANES];
  logic signed [15:0] product_qq [GRAM_LANES];
  logic signed [15:0] product_qr [GRAM_LANES];
  logic signed [15:0] product_rq [GRAM_LANES];
  logic               product_valid;
  logic [11:0]        product_tag;

  logic signed [19:0] half_re [2];
  logic signed [19:0] half_im [2];
  logic               half_valid;
  logic               half_first;
  logic               half_last;
  logic [11:0]        half_tag;

  logic signed [19:0] lane_sum_re [2];
  logic signed [19:0] lane_sum_im [2];
  logic signed [19:0] total_re;
  logic signed [19:0] total_im;
  logic               result_zero;

  // ------------------------------------------------------------
  // Vector registers
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      vector_reg[stage_vreg] <= stage_data;
    end
  end

  // ------------------------------------------------------------
  // Operand registers
  // ------------------------------------------------------------

  // Each operand is held twice, one copy per multiplier group, to keep every bit at 16 loads or fewer.
  if (PASSES == 1) begin : g_single_pass
    always_ff @(posedge clk) begin
      operand_i_re <= vector_reg[ent_i];
      operand_j_re <= vector_reg[ent_j];
      operand_i_im <= vector_reg[ent_i];
      operand_j_im <= vector_reg[ent_j];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= ent_valid;
      end
    end

    assign lane_i_re  = operand_i_re;
    assign lane_j_re  = operand_j_re;
    assign lane_i_im  = operand_i_im;
    assign lane_j_im  = operand_j_im;
    assign half_first = 1'b1;
    assign half_last  = 1'b1;
  end else begin : g_two_pass
    logic operand_pass;
    logic product_first;
    logic product_last;

    always_ff @(posedge clk) begin
      if (ent_valid) begin
        operand_i_re <= vector_reg[ent_i];
        operand_j_re <= vector_reg[ent_j];
        operand_i_im <= vector_reg[ent_i];
        operand_j_im <= vector_reg[ent_j];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_valid <= 1'b0;
        operand_pass  <= 1'b0;
      end else if (operand_valid & !operand_pass) begin
        operand_pass  <= 1'b1;
      end else begin
        operand_valid <= ent_valid;
        operand_pass  <= 1'b0;
      end
    end

    // Antennas of each lane in the second pass
    for (genvar l = 0; l < GRAM_LANES; l++) begin : g_pass_lane
      if (GRAM_LANES + l < 8) begin : g_second
        assign lane_i_re[l] = operand_pass ? operand_i_re[GRAM_LANES + l] : operand_i_re[l];
        assign lane_j_re[l] = operand_pass ? operand_j_re[GRAM_LANES + l] : operand_j_re[l];
        assign lane_i_im[l] = operand_pass ? operand_i_im[GRAM_LANES + l] : operand_i_im[l];
        assign lane_j_im[l] = operand_pass ? operand_j_im[GRAM_LANES + l] : operand_j_im[l];
      end else begin : g_idle
        assign lane_i_re[l] = operand_pass ? 16'd0 : operand_i_re[l];
        assign lane_j_re[l] = operand_pass ? 16'd0 : operand_j_re[l];
        assign lane_i_im[l] = operand_pass ? 16'd0 : operand_i_im[l];
        assign lane_j_im[l] = operand_pass ? 16'd0 : operand_j_im[l];
      end
    end

    // Pass markers follow the products down the pipeline
    always_ff @(posedge clk) begin
      product_first <= !operand_pass;
      product_last  <= operand_pass;
      half_first    <= product_first;
      half_last     <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ent_valid) begin
      operand_tag <= {ent_zero, ent_idx, ent_sb, ent_slot, ent_size};
    end
  end

  // ------------------------------------------------------------
  // Real products
  // ------------------------------------------------------------

  // V_i times conj(V_j), one real product per register
  for (genvar l = 0; l < GRAM_LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      product_rr[l] <= $signed(lane_i_re[l][7:0]) * $signed(lane_j_re[l][7:0]);
      product_qq[l] <= $signed(lane_i_re[l][15:8]) * $signed(lane_j_re[l][15:8]);
      product_qr[l] <= $signed(lane_i_im[l][15:8]) * $signed(lane_j_im[l][7:0]);
      product_rq[l] <= $signed(lane_i_im[l][7:0]) * $signed(lane_j_im[l][15:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= operand_tag;
  end

  // ------------------------------------------------------------
  // Complex products and half sums
  // ------------------------------------------------------------

  always_comb begin
    lane_sum_re[0] = '0;
    lane_sum_im[0] = '0;
    lane_sum_re[1] = '0;
    lane_sum_im[1] = '0;
    for (int l = 0; l < GRAM_LANES; l++) begin
      if (l < LOW_LANES) begin
        lane_sum_re[0] = lane_sum_re[0] + 20'(product_rr[l]) + 20'(product_qq[l]);
        lane_sum_im[0] = lane_sum_im[0] + 20'(product_qr[l]) - 20'(product_rq[l]);
      end else begin
        lane_sum_re[1] = lane_sum_re[1] + 20'(product_rr[l]) + 20'(product_qq[l]);
        lane_sum_im[1] = lane_sum_im[1] + 20'(product_qr[l]) - 20'(product_rq[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    half_re  <= lane_sum_re;
    half_im  <= lane_sum_im;
    half_tag <= product_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= product_valid;
    end
  end

  // ------------------------------------------------------------
  // Entry sum
  // ------------------------------------------------------------

  always_comb begin
    total_re = half_re[0] + half_re[1];
    total_im = half_im[0] + half_im[1];
    if (!half_first) begin
      total_re = total_re + $signed(g_re);
      total_im = total_im + $signed(g_im);
    end
  end

  assign result_zero = half_tag[11];

  always_ff @(posedge clk) begin
    if (result_zero) begin
      g_re <= '0;
      g_im <= '0;
    end else begin
      g_re <= total_re;
      g_im <= total_im;
    end
  end

  always_ff @(posedge clk) begin
    {g_idx, g_sb, g_slot, g_size} <= half_tag[10:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= half_valid & half_last;
    end
  end

endmodule
