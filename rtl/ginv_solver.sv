// ============================================================
// ginv_solver.sv   Zero-forcing loss per user from the Gram matrix
// ============================================================

module ginv_solver (
  input  logic             clk,
  input  logic             rst_n,

  // Matrices that overlap in the solver start a multiple of 10 cycles apart
  input  logic             g_valid,
  input  logic [3:0]       g_idx,
  input  logic [3:0]       g_sb,
  input  logic             g_slot,
  input  logic [1:0]       g_size,
  input  logic [19:0]      g_re,
  input  logic [19:0]      g_im,

  output logic             s_valid,
  output logic [3:0]       s_sb,
  output logic             s_slot,
  output logic             s_singular,
  output logic [3:0][8:0]  s_loss
);

  // Every unit below is shared by the matrices in flight on a schedule that
  // repeats every 10 cycles, hence the spacing rule at the input. Offsets t
  // are counted from the cycle of the idx 9 entry, whose phase is 0. The
  // eight steps take their inverse root at t = -3 (X1), 1 (Y1), 6 (X2),
  // 10 (Y2), 18 (X3a), 19 (X3b), 22 (Y3a) and 23 (Y3b), and the result leaves
  // at t = 37. A register written at t is read up to t + 10 at most, where the
  // next matrix writes it again.

  localparam logic signed [17:0] PIVOT_MIN = 18'sd32;

  logic [3:0]  phase;
  logic [9:0]  slot_root;
  logic [9:0]  slot_scale;
  logic [9:0]  slot_diag;
  logic [9:0]  slot_cross;
  logic [9:0]  slot_log;
  logic        last_entry;

  logic [1:0]  entry_user;
  logic        entry_diag;
  logic        entry_used;
  logic [2:0]  entry_offdiag;
  logic [18:0] diag_raw;
  logic [4:0]  diag_exp;
  logic [16:0] diag_norm;
  logic [10:0] diag_log;

  logic [3:0][16:0] in_diag;
  logic [3:0][4:0]  in_exp;
  logic [3:0][10:0] in_log;
  logic [5:0][19:0] in_re;
  logic [5:0][19:0] in_im;
  logic             in_singular;
  logic [3:0]       in_sb;
  logic             in_slot;
  logic [1:0]       in_size;

  logic [19:0]      norm_re;
  logic [19:0]      norm_im;
  logic [4:0]       norm_exp_i;
  logic [4:0]       norm_exp_j;
  logic [17:0]      norm_shifted_re;
  logic [17:0]      norm_shifted_im;

  logic [3:0][16:0] w_diag;
  logic [5:0][17:0] w_re;
  logic [5:0][17:0] w_im;

  logic [3:0]       chain_valid;
  logic [3:0][3:0]  chain_sb;
  logic [3:0]       chain_slot;
  logic [3:0][1:0]  chain_size;
  logic [3:0][3:0][10:0] chain_log;
  logic [3:0]       chain_singular;
  logic [3:0]       chain_flag;

  // Inverse roots by step: x1 x2 x3a x3b y1 y2 y3a y3b
  logic [7:0][17:0] root;
  logic [7:0][2:0]  root_shift;
  logic [2:0][17:0] root_reg;
  logic [2:0][2:0]  root_shift_reg;

  // Scaled pivot columns, level 1 to 3 of both paths, held in six registers
  logic [5:0][17:0] column_re;
  logic [5:0][17:0] column_im;
  logic [3:1][17:0] xu_re;
  logic [3:1][17:0] xu_im;
  logic [2:0][17:0] yu_re;
  logic [2:0][17:0] yu_im;
  logic [3:2][17:0] xw_re;
  logic [3:2][17:0] xw_im;
  logic [1:0][17:0] yw_re;
  logic [1:0][17:0] yw_im;
  logic [3:2][17:0] xv_re;
  logic [3:2][17:0] xv_im;
  logic [1:0][17:0] yv_re;
  logic [1:0][17:0] yv_im;

  // Complements after the first and second step of each path
  logic [17:0] diag_short;
  logic [17:0] xb11;
  logic [17:0] xb22;
  logic [17:0] xb33;
  logic [17:0] xb21_re;
  logic [17:0] xb21_im;
  logic [17:0] xb31_re;
  logic [17:0] xb31_im;
  logic [17:0] xb32_re;
  logic [17:0] xb32_im;
  logic [17:0] yb00;
  logic [17:0] yb11;
  logic [17:0] yb22;
  logic [17:0] yb10_re;
  logic [17:0] yb10_im;
  logic [17:0] yb20_re;
  logic [17:0] yb20_im;
  logic [17:0] yb21_re;
  logic [17:0] yb21_im;
  logic [17:0] xc22;
  logic [17:0] xc33;
  logic [17:0] xc32_re;
  logic [17:0] xc32_im;
  logic [17:0] yc00;
  logic [17:0] yc11;
  logic [17:0] yc10_re;
  logic [17:0] yc10_im;
  logic [3:0][17:0] schur;

  logic [14:0]      schur_log;
  logic [10:0]      log_base;
  logic [15:0]      log_diff;
  logic [8:0]       loss_value;
  logic [3:0][8:0]  loss;

  logic [16:0] pivot;
  logic        pivot_low;
  logic [17:0] root_out;
  logic [2:0]  root_shift_out;

  logic [1:0][17:0] scale_re;
  logic [1:0][17:0] scale_im;
  logic [1:0]       scale_conj;
  logic [1:0][17:0] scale_root;
  logic [1:0][2:0]  scale_shift;
  logic [1:0][17:0] scaled_re;
  logic [1:0][17:0] scaled_im;

  logic [1:0][17:0] diag_base;
  logic [1:0][17:0] diag_col_re;
  logic [1:0][17:0] diag_col_im;
  logic [1:0][17:0] diag_new;

  logic [17:0] cross_base_re;
  logic [17:0] cross_base_im;
  logic [17:0] cross_left_re;
  logic [17:0] cross_left_im;
  logic [17:0] cross_right_re;
  logic [17:0] cross_right_im;
  logic [17:0] cross_new_re;
  logic [17:0] cross_new_im;

  logic [17:0] log_in;
  logic [4:0]  log_msb;
  logic [5:0]  log_index;
  logic [9:0]  log_fraction;
  logic        schur_low;

  // ------------------------------------------------------------
  // Schedule phase
  // ------------------------------------------------------------

  // The idx 0 entry arrives at t = -9, which is phase 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else if (g_valid & (g_idx == 4'd0)) begin
      phase <= 4'd2;
    end else if (phase == 4'd9) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // One-hot copies of the phase, one per shared unit, drive the operand selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_root  <= 10'd1;
      slot_scale <= 10'd1;
      slot_diag  <= 10'd1;
      slot_cross <= 10'd1;
      slot_log   <= 10'd1;
    end else if (g_valid & (g_idx == 4'd0)) begin
      slot_root  <= 10'd4;
      slot_scale <= 10'd4;
      slot_diag  <= 10'd4;
      slot_cross <= 10'd4;
      slot_log   <= 10'd4;
    end else begin
      slot_root  <= {slot_root[8:0], slot_root[9]};
      slot_scale <= {slot_scale[8:0], slot_scale[9]};
      slot_diag  <= {slot_diag[8:0], slot_diag[9]};
      slot_cross <= {slot_cross[8:0], slot_cross[9]};
      slot_log   <= {slot_log[8:0], slot_log[9]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_entry <= 1'b0;
    end else begin
      last_entry <= g_valid & (g_idx == 4'd9);
    end
  end

  // ------------------------------------------------------------
  // Entry decode
  // ------------------------------------------------------------

  always_comb begin
    entry_diag    = 1'b0;
    entry_user    = 2'd0;
    entry_offdiag = 3'd0;
    case (g_idx)
      4'd0: entry_diag = 1'b1;
      4'd1: entry_offdiag = 3'd0;
      4'd2: entry_offdiag = 3'd1;
      4'd3: entry_offdiag = 3'd2;
      4'd4: entry_diag = 1'b1;
      4'd5: entry_offdiag = 3'd3;
      4'd6: entry_offdiag = 3'd4;
      4'd7: entry_diag = 1'b1;
      4'd8: entry_offdiag = 3'd5;
      4'd9: entry_diag = 1'b1;
      default: entry_diag = 1'b0;
    endcase
    case (g_idx)
      4'd4: entry_user = 2'd1;
      4'd7: entry_user = 2'd2;
      4'd9: entry_user = 2'd3;
      default: entry_user = 2'd0;
    endcase
    entry_used = {1'b0, entry_user} < {1'b0, g_size} + 3'd2;
  end

  // ------------------------------------------------------------
  // Diagonal normalization
  // ------------------------------------------------------------

  // Unused users get 2^15 with exponent 0, so their rows are the identity.
  always_comb begin
    diag_raw = g_re[18:0];
    if (diag_raw[18:17] != 2'b00) begin
      diag_exp = 5'h1f;
    end else if (diag_raw[16:15] != 2'b00) begin
      diag_exp = 5'd0;
    end else if (diag_raw[14:13] != 2'b00) begin
      diag_exp = 5'd1;
    end else if (diag_raw[12:11] != 2'b00) begin
      diag_exp = 5'd2;
    end else if (diag_raw[10:9] != 2'b00) begin
      diag_exp = 5'd3;
    end else if (diag_raw[8:7] != 2'b00) begin
      diag_exp = 5'd4;
    end else if (diag_raw[6:5] != 2'b00) begin
      diag_exp = 5'd5;
    end else if (diag_raw[4:3] != 2'b00) begin
      diag_exp = 5'd6;
    end else if (diag_raw[2:1] != 2'b00) begin
      diag_exp = 5'd7;
    end else begin
      diag_exp = 5'd8;
    end

    if (diag_exp == 5'h1f) begin
      diag_norm = diag_raw[18:2];
    end else begin
      diag_norm = diag_raw[16:0] << {diag_exp[3:0], 1'b0};
    end

    if (!entry_used) begin
      diag_exp  = 5'd0;
      diag_norm = 17'd32768;
    end

    diag_log = {diag_norm[16], log_table(diag_norm[16] ? diag_norm[15:10] : diag_norm[14:9])};
  end

  // ------------------------------------------------------------
  // Input frame
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (g_valid & entry_diag) begin
      in_diag[entry_user] <= diag_norm;
      in_exp[entry_user]  <= diag_exp;
      in_log[entry_user]  <= diag_log;
    end
    if (g_valid & !entry_diag) begin
      in_re[entry_offdiag] <= g_re;
      in_im[entry_offdiag] <= g_im;
    end
    if (g_valid & (g_idx == 4'd9)) begin
      in_sb   <= g_sb;
      in_slot <= g_slot;
      in_size <= g_size;
    end
  end

  always_ff @(posedge clk) begin
    if (g_valid & (g_idx == 4'd0)) begin
      in_singular <= entry_used & (g_re == 20'd0);
    end else if (g_valid & entry_diag) begin
      in_singular <= in_singular | (entry_used & (g_re == 20'd0));
    end
  end

  // ------------------------------------------------------------
  // Work frame
  // ------------------------------------------------------------

  // One shifter normalizes the off-diagonal entries from t = -1 to t = 4,
  // each as late as its row exponent allows and early enough for its uses.
  always_comb begin
    case (phase)
      4'd9: {norm_re, norm_im, norm_exp_i, norm_exp_j} = {in_re[1], in_im[1], in_exp[2], in_exp[0]};
      4'd0: {norm_re, norm_im, norm_exp_i, norm_exp_j} = {in_re[0], in_im[0], in_exp[1], in_exp[0]};
      4'd1: {norm_re, norm_im, norm_exp_i, norm_exp_j} = {in_re[2], in_im[2], in_exp[3], in_exp[0]};
      4'd2: {norm_re, norm_im, norm_exp_i, norm_exp_j} = {in_re[3], in_im[3], in_exp[2], in_exp[1]};
      4'd3: {norm_re, norm_im, norm_exp_i, norm_exp_j} = {in_re[4], in_im[4], in_exp[3], in_exp[1]};
      default: {norm_re, norm_im, norm_exp_i, norm_exp_j} = {in_re[5], in_im[5], in_exp[3], in_exp[2]};
    endcase
    norm_shifted_re = scale_entry(norm_re, norm_exp_i, norm_exp_j);
    norm_shifted_im = scale_entry(norm_im, norm_exp_i, norm_exp_j);
  end

  always_ff @(posedge clk) begin
    case (phase)
      4'd9: {w_re[1], w_im[1]} <= {norm_shifted_re, norm_shifted_im};
      4'd0: {w_re[0], w_im[0]} <= {norm_shifted_re, norm_shifted_im};
      4'd1: {w_re[2], w_im[2]} <= {norm_shifted_re, norm_shifted_im};
      4'd2: {w_re[3], w_im[3]} <= {norm_shifted_re, norm_shifted_im};
      4'd3: {w_re[4], w_im[4]} <= {norm_shifted_re, norm_shifted_im};
      4'd4: {w_re[5], w_im[5]} <= {norm_shifted_re, norm_shifted_im};
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd1) begin
      w_diag <= in_diag;
    end
  end

  // ------------------------------------------------------------
  // Matrix context, moved on every 10 cycles
  // ------------------------------------------------------------

  // Stage k holds the matrix from t = 10k + 2 to t = 10k + 11.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 4'd0;
    end else if (phase == 4'd1) begin
      chain_valid <= {chain_valid[2:0], last_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd1) begin
      chain_sb       <= {chain_sb[2:0], in_sb};
      chain_slot     <= {chain_slot[2:0], in_slot};
      chain_size     <= {chain_size[2:0], in_size};
      chain_log      <= {chain_log[2:0], in_log};
      chain_singular <= {chain_singular[2:0], in_singular};
    end else begin
      chain_singular <= chain_singular | chain_flag;
    end
  end

  always_comb begin
    chain_flag = 4'd0;
    case (phase)
      4'd6: chain_flag[0] = pivot_low;
      4'd0: chain_flag[0] = pivot_low;
      4'd8: chain_flag    = {1'b0, schur_low, pivot_low, 1'b0};
      4'd9: chain_flag    = {1'b0, schur_low, pivot_low, 1'b0};
      4'd2: chain_flag    = {schur_low, pivot_low, 2'b00};
      4'd3: chain_flag    = {schur_low, pivot_low, 2'b00};
      default: chain_flag = 4'd0;
    endcase
  end

  // ------------------------------------------------------------
  // Inverse root
  // ------------------------------------------------------------

  always_comb begin
    pivot = ({17{slot_root[7]}} & in_diag[0]) |
            ({17{slot_root[1]}} & in_diag[3]) |
            ({17{slot_root[6]}} & xb11[16:0]) |
            ({17{slot_root[0]}} & yb22[16:0]) |
            ({17{slot_root[8]}} & xc22[16:0]) |
            ({17{slot_root[9]}} & xc33[16:0]) |
            ({17{slot_root[2]}} & yc11[16:0]) |
            ({17{slot_root[3]}} & yc00[16:0]);
  end

  // Only the pivots of the second and third steps can fall to the minimum.
  always_comb begin
    case (1'b1)
      slot_root[6]: pivot_low = $signed(xb11) <= PIVOT_MIN;
      slot_root[0]: pivot_low = $signed(yb22) <= PIVOT_MIN;
      slot_root[8]: pivot_low = $signed(xc22) <= PIVOT_MIN;
      slot_root[9]: pivot_low = $signed(xc33) <= PIVOT_MIN;
      slot_root[2]: pivot_low = $signed(yc11) <= PIVOT_MIN;
      slot_root[3]: pivot_low = $signed(yc00) <= PIVOT_MIN;
      default: pivot_low = 1'b0;
    endcase
  end

  ginv_invsqrt u_root (
    .clk        (clk),
    .pivot      (pivot),
    .root       (root_out),
    .root_shift (root_shift_out)
  );

  // Three registers hold the eight roots, each for as long as its step uses it.
  always_ff @(posedge clk) begin
    case (phase)
      4'd0: {root_reg[0], root_shift_reg[0]} <= {root_out, root_shift_out};
      4'd3: {root_reg[0], root_shift_reg[0]} <= {root_out, root_shift_out};
      4'd4: {root_reg[0], root_shift_reg[0]} <= {root_out, root_shift_out};
      4'd5: {root_reg[0], root_shift_reg[0]} <= {root_out, root_shift_out};
      4'd7: {root_reg[0], root_shift_reg[0]} <= {root_out, root_shift_out};
      4'd1: {root_reg[1], root_shift_reg[1]} <= {root_out, root_shift_out};
      4'd6: {root_reg[1], root_shift_reg[1]} <= {root_out, root_shift_out};
      4'd2: {root_reg[2], root_shift_reg[2]} <= {root_out, root_shift_out};
      default: ;
    endcase
  end

  assign {root[0], root_shift[0]} = {root_reg[1], root_shift_reg[1]};
  assign {root[1], root_shift[1]} = {root_reg[0], root_shift_reg[0]};
  assign {root[2], root_shift[2]} = {root_reg[2], root_shift_reg[2]};
  assign {root[3], root_shift[3]} = {root_reg[0], root_shift_reg[0]};
  assign {root[4], root_shift[4]} = {root_reg[0], root_shift_reg[0]};
  assign {root[5], root_shift[5]} = {root_reg[0], root_shift_reg[0]};
  assign {root[6], root_shift[6]} = {root_reg[1], root_shift_reg[1]};
  assign {root[7], root_shift[7]} = {root_reg[0], root_shift_reg[0]};

  // ------------------------------------------------------------
  // Pivot column scaling, two lanes
  // ------------------------------------------------------------

  always_comb begin
    scale_re[0] = ({18{slot_scale[2]}} & w_re[0]) |
                  ({18{slot_scale[3]}} & w_re[1]) |
                  ({18{slot_scale[6]}} & w_re[2]) |
                  ({18{slot_scale[7]}} & w_re[4]) |
                  ({18{slot_scale[1]}} & xb31_re) |
                  ({18{slot_scale[5]}} & yb20_re) |
                  ({18{slot_scale[4]}} & xc32_re) |
                  ({18{slot_scale[8]}} & yc10_re);
    scale_im[0] = ({18{slot_scale[2]}} & w_im[0]) |
                  ({18{slot_scale[3]}} & w_im[1]) |
                  ({18{slot_scale[6]}} & w_im[2]) |
                  ({18{slot_scale[7]}} & w_im[4]) |
                  ({18{slot_scale[1]}} & xb31_im) |
                  ({18{slot_scale[5]}} & yb20_im) |
                  ({18{slot_scale[4]}} & xc32_im) |
                  ({18{slot_scale[8]}} & yc10_im);
    scale_re[1] = ({18{slot_scale[2]}} & w_re[2]) |
                  ({18{slot_scale[3]}} & xb21_re) |
                  ({18{slot_scale[6]}} & w_re[5]) |
                  ({18{slot_scale[7]}} & yc10_re) |
                  ({18{slot_scale[5]}} & yb21_re) |
                  ({18{slot_scale[4]}} & xc32_re);
    scale_im[1] = ({18{slot_scale[2]}} & w_im[2]) |
                  ({18{slot_scale[3]}} & xb21_im) |
                  ({18{slot_scale[6]}} & w_im[5]) |
                  ({18{slot_scale[7]}} & yc10_im) |
                  ({18{slot_scale[5]}} & yb21_im) |
                  ({18{slot_scale[4]}} & xc32_im);
    scale_conj[0] = slot_scale[6] | slot_scale[7] | slot_scale[5];
    scale_conj[1] = slot_scale[6] | slot_scale[7] | slot_scale[5] | slot_scale[4];
    scale_root[0] = ({18{slot_scale[2]}} & root[0]) |
                    ({18{slot_scale[3]}} & root[0]) |
                    ({18{slot_scale[6]}} & root[4]) |
                    ({18{slot_scale[7]}} & root[4]) |
                    ({18{slot_scale[1]}} & root[1]) |
                    ({18{slot_scale[5]}} & root[5]) |
                    ({18{slot_scale[4]}} & root[2]) |
                    ({18{slot_scale[8]}} & root[7]);
    scale_shift[0] = ({3{slot_scale[2]}} & root_shift[0]) |
                     ({3{slot_scale[3]}} & root_shift[0]) |
                     ({3{slot_scale[6]}} & root_shift[4]) |
                     ({3{slot_scale[7]}} & root_shift[4]) |
                     ({3{slot_scale[1]}} & root_shift[1]) |
                     ({3{slot_scale[5]}} & root_shift[5]) |
                     ({3{slot_scale[4]}} & root_shift[2]) |
                     ({3{slot_scale[8]}} & root_shift[7]);
    scale_root[1] = ({18{slot_scale[2]}} & root[0]) |
                    ({18{slot_scale[3]}} & root[1]) |
                    ({18{slot_scale[6]}} & root[4]) |
                    ({18{slot_scale[7]}} & root[6]) |
                    ({18{slot_scale[5]}} & root[5]) |
                    ({18{slot_scale[4]}} & root[3]);
    scale_shift[1] = ({3{slot_scale[2]}} & root_shift[0]) |
                     ({3{slot_scale[3]}} & root_shift[1]) |
                     ({3{slot_scale[6]}} & root_shift[4]) |
                     ({3{slot_scale[7]}} & root_shift[6]) |
                     ({3{slot_scale[5]}} & root_shift[5]) |
                     ({3{slot_scale[4]}} & root_shift[3]);
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_scale
    ginv_scale u_scale (
      .clk        (clk),
      .entry_re   (scale_re[lane]),
      .entry_im   (scale_im[lane]),
      .conjugate  (scale_conj[lane]),
      .root       (scale_root[lane]),
      .root_shift (scale_shift[lane]),
      .scaled_re  (scaled_re[lane]),
      .scaled_im  (scaled_im[lane])
    );
  end

  always_ff @(posedge clk) begin
    case (phase)
      4'd2: {column_re[0], column_im[0]} <= {scaled_re[0], scaled_im[0]};
      4'd7: {column_re[0], column_im[0]} <= {scaled_re[0], scaled_im[0]};
      4'd3: {column_re[1], column_im[1]} <= {scaled_re[1], scaled_im[1]};
      4'd6: {column_re[1], column_im[1]} <= {scaled_re[0], scaled_im[0]};
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    case (phase)
      4'd3: {column_re[2], column_im[2]} <= {scaled_re[0], scaled_im[0]};
      4'd5: {column_re[2], column_im[2]} <= {scaled_re[0], scaled_im[0]};
      4'd6: {column_re[2], column_im[2]} <= {scaled_re[1], scaled_im[1]};
      4'd4: {column_re[3], column_im[3]} <= {scaled_re[1], scaled_im[1]};
      4'd8: {column_re[3], column_im[3]} <= {scaled_re[0], scaled_im[0]};
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    case (phase)
      4'd4: {column_re[4], column_im[4]} <= {scaled_re[0], scaled_im[0]};
      4'd7: {column_re[4], column_im[4]} <= {scaled_re[1], scaled_im[1]};
      4'd9: {column_re[4], column_im[4]} <= {scaled_re[0], scaled_im[0]};
      4'd5: {column_re[5], column_im[5]} <= {scaled_re[1], scaled_im[1]};
      4'd8: {column_re[5], column_im[5]} <= {scaled_re[1], scaled_im[1]};
      default: ;
    endcase
  end

  assign {xu_re[1], xu_im[1]} = {column_re[2], column_im[2]};
  assign {xu_re[2], xu_im[2]} = {column_re[4], column_im[4]};
  assign {xu_re[3], xu_im[3]} = {column_re[1], column_im[1]};
  assign {yu_re[0], yu_im[0]} = {column_re[0], column_im[0]};
  assign {yu_re[1], yu_im[1]} = {column_re[3], column_im[3]};
  assign {yu_re[2], yu_im[2]} = {column_re[4], column_im[4]};
  assign {xw_re[2], xw_im[2]} = {column_re[3], column_im[3]};
  assign {xw_re[3], xw_im[3]} = {column_re[0], column_im[0]};
  assign {yw_re[0], yw_im[0]} = {column_re[1], column_im[1]};
  assign {yw_re[1], yw_im[1]} = {column_re[2], column_im[2]};
  assign {xv_re[2], xv_im[2]} = {column_re[5], column_im[5]};
  assign {xv_re[3], xv_im[3]} = {column_re[2], column_im[2]};
  assign {yv_re[0], yv_im[0]} = {column_re[5], column_im[5]};
  assign {yv_re[1], yv_im[1]} = {column_re[4], column_im[4]};

  // ------------------------------------------------------------
  // Diagonal updates, two lanes
  // ------------------------------------------------------------

  always_comb begin
    diag_base[0] = ({18{slot_diag[4]}} & {1'b0, w_diag[1]}) |
                   ({18{slot_diag[5]}} & {1'b0, w_diag[2]}) |
                   ({18{slot_diag[8]}} & {1'b0, w_diag[0]}) |
                   ({18{slot_diag[9]}} & {1'b0, w_diag[1]}) |
                   ({18{slot_diag[6]}} & xb22) |
                   ({18{slot_diag[0]}} & yb11) |
                   ({18{slot_diag[7]}} & xc22) |
                   ({18{slot_diag[1]}} & yc11);
    diag_col_re[0] = ({18{slot_diag[4]}} & xu_re[1]) |
                     ({18{slot_diag[5]}} & xu_re[2]) |
                     ({18{slot_diag[8]}} & yu_re[0]) |
                     ({18{slot_diag[9]}} & yu_re[1]) |
                     ({18{slot_diag[6]}} & xw_re[2]) |
                     ({18{slot_diag[0]}} & yw_re[1]) |
                     ({18{slot_diag[7]}} & xv_re[2]) |
                     ({18{slot_diag[1]}} & yv_re[1]);
    diag_col_im[0] = ({18{slot_diag[4]}} & xu_im[1]) |
                     ({18{slot_diag[5]}} & xu_im[2]) |
                     ({18{slot_diag[8]}} & yu_im[0]) |
                     ({18{slot_diag[9]}} & yu_im[1]) |
                     ({18{slot_diag[6]}} & xw_im[2]) |
                     ({18{slot_diag[0]}} & yw_im[1]) |
                     ({18{slot_diag[7]}} & xv_im[2]) |
                     ({18{slot_diag[1]}} & yv_im[1]);
    diag_base[1] = ({18{slot_diag[4]}} & {1'b0, w_diag[3]}) |
                   ({18{slot_diag[5]}} & xb33) |
                   ({18{slot_diag[8]}} & {1'b0, w_diag[2]}) |
                   ({18{slot_diag[9]}} & yb00) |
                   ({18{slot_diag[6]}} & xc33) |
                   ({18{slot_diag[0]}} & yc00);
    diag_col_re[1] = ({18{slot_diag[4]}} & xu_re[3]) |
                     ({18{slot_diag[5]}} & xw_re[3]) |
                     ({18{slot_diag[8]}} & yu_re[2]) |
                     ({18{slot_diag[9]}} & yw_re[0]) |
                     ({18{slot_diag[6]}} & xv_re[3]) |
                     ({18{slot_diag[0]}} & yv_re[0]);
    diag_col_im[1] = ({18{slot_diag[4]}} & xu_im[3]) |
                     ({18{slot_diag[5]}} & xw_im[3]) |
                     ({18{slot_diag[8]}} & yu_im[2]) |
                     ({18{slot_diag[9]}} & yw_im[0]) |
                     ({18{slot_diag[6]}} & xv_im[3]) |
                     ({18{slot_diag[0]}} & yv_im[0]);
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_diag
    ginv_diag u_diag (
      .clk       (clk),
      .base      (diag_base[lane]),
      .column_re (diag_col_re[lane]),
      .column_im (diag_col_im[lane]),
      .updated   (diag_new[lane])
    );
  end

  always_ff @(posedge clk) begin
    case (phase)
      4'd5: begin
        diag_short <= diag_new[0];
        xb33       <= diag_new[1];
      end
      4'd6: begin
        xb22 <= diag_new[0];
        xc33 <= diag_new[1];
      end
      4'd9: begin
        yb00       <= diag_new[0];
        diag_short <= diag_new[1];
      end
      4'd0: begin
        yb11 <= diag_new[0];
        yc00 <= diag_new[1];
      end
      4'd7: begin
        xc22       <= diag_new[0];
        diag_short <= diag_new[1];
      end
      4'd1: begin
        yc11       <= diag_new[0];
        diag_short <= diag_new[1];
      end
      4'd8: begin
        diag_short <= diag_new[0];
      end
      4'd2: begin
        diag_short <= diag_new[0];
      end
      default: ;
    endcase
  end

  // The pivots xb11 and yb22 and the four complements are read once, in the cycle after they are written.
  assign xb11 = diag_short;
  assign yb22 = diag_short;
  assign schur[0] = diag_short;
  assign schur[1] = diag_short;
  assign schur[2] = diag_short;
  assign schur[3] = diag_short;

  // ------------------------------------------------------------
  // Off-diagonal updates
  // ------------------------------------------------------------

  always_comb begin
    cross_base_re = ({18{slot_cross[4]}} & w_re[4]) |
                    ({18{slot_cross[5]}} & w_re[3]) |
                    ({18{slot_cross[6]}} & w_re[5]) |
                    ({18{slot_cross[8]}} & w_re[1]) |
                    ({18{slot_cross[9]}} & w_re[3]) |
                    ({18{slot_cross[0]}} & w_re[0]) |
                    ({18{slot_cross[7]}} & xb32_re) |
                    ({18{slot_cross[1]}} & yb10_re);
    cross_base_im = ({18{slot_cross[4]}} & w_im[4]) |
                    ({18{slot_cross[5]}} & w_im[3]) |
                    ({18{slot_cross[6]}} & w_im[5]) |
                    ({18{slot_cross[8]}} & w_im[1]) |
                    ({18{slot_cross[9]}} & w_im[3]) |
                    ({18{slot_cross[0]}} & w_im[0]) |
                    ({18{slot_cross[7]}} & xb32_im) |
                    ({18{slot_cross[1]}} & yb10_im);
    cross_left_re = ({18{slot_cross[4]}} & xu_re[3]) |
                    ({18{slot_cross[5]}} & xu_re[2]) |
                    ({18{slot_cross[6]}} & xu_re[3]) |
                    ({18{slot_cross[8]}} & yu_re[2]) |
                    ({18{slot_cross[9]}} & yu_re[2]) |
                    ({18{slot_cross[0]}} & yu_re[1]) |
                    ({18{slot_cross[7]}} & xw_re[3]) |
                    ({18{slot_cross[1]}} & yw_re[1]);
    cross_left_im = ({18{slot_cross[4]}} & xu_im[3]) |
                    ({18{slot_cross[5]}} & xu_im[2]) |
                    ({18{slot_cross[6]}} & xu_im[3]) |
                    ({18{slot_cross[8]}} & yu_im[2]) |
                    ({18{slot_cross[9]}} & yu_im[2]) |
                    ({18{slot_cross[0]}} & yu_im[1]) |
                    ({18{slot_cross[7]}} & xw_im[3]) |
                    ({18{slot_cross[1]}} & yw_im[1]);
    cross_right_re = ({18{slot_cross[4]}} & xu_re[1]) |
                     ({18{slot_cross[5]}} & xu_re[1]) |
                     ({18{slot_cross[6]}} & xu_re[2]) |
                     ({18{slot_cross[8]}} & yu_re[0]) |
                     ({18{slot_cross[9]}} & yu_re[1]) |
                     ({18{slot_cross[0]}} & yu_re[0]) |
                     ({18{slot_cross[7]}} & xw_re[2]) |
                     ({18{slot_cross[1]}} & yw_re[0]);
    cross_right_im = ({18{slot_cross[4]}} & xu_im[1]) |
                     ({18{slot_cross[5]}} & xu_im[1]) |
                     ({18{slot_cross[6]}} & xu_im[2]) |
                     ({18{slot_cross[8]}} & yu_im[0]) |
                     ({18{slot_cross[9]}} & yu_im[1]) |
                     ({18{slot_cross[0]}} & yu_im[0]) |
                     ({18{slot_cross[7]}} & xw_im[2]) |
                     ({18{slot_cross[1]}} & yw_im[0]);
  end

  ginv_update u_cross (
    .clk        (clk),
    .base_re    (cross_base_re),
    .base_im    (cross_base_im),
    .left_re    (cross_left_re),
    .left_im    (cross_left_im),
    .right_re   (cross_right_re),
    .right_im   (cross_right_im),
    .updated_re (cross_new_re),
    .updated_im (cross_new_im)
  );

  always_ff @(posedge clk) begin
    case (phase)
      4'd5: {xb31_re, xb31_im} <= {cross_new_re, cross_new_im};
      4'd6: {xb21_re, xb21_im} <= {cross_new_re, cross_new_im};
      4'd7: {xb32_re, xb32_im} <= {cross_new_re, cross_new_im};
      4'd9: {yb20_re, yb20_im} <= {cross_new_re, cross_new_im};
      4'd0: {yb21_re, yb21_im} <= {cross_new_re, cross_new_im};
      4'd1: {yb10_re, yb10_im} <= {cross_new_re, cross_new_im};
      4'd8: {xc32_re, xc32_im} <= {cross_new_re, cross_new_im};
      4'd2: {yc10_re, yc10_im} <= {cross_new_re, cross_new_im};
      default: ;
    endcase
  end

  // ------------------------------------------------------------
  // Log of the complements
  // ------------------------------------------------------------

  always_comb begin
    log_in = ({18{slot_log[8]}} & schur[3]) |
             ({18{slot_log[9]}} & schur[2]) |
             ({18{slot_log[2]}} & schur[0]) |
             ({18{slot_log[3]}} & schur[1]);
    schur_low = $signed(log_in) <= PIVOT_MIN;

    log_msb = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (log_in[b]) begin
        log_msb = 5'(b);
      end
    end
    log_index    = 6'((log_in[16:0] << (5'd16 - log_msb)) >> 10);
    log_fraction = log_table(log_index);
  end

  always_ff @(posedge clk) begin
    schur_log <= {log_msb, log_fraction};
  end

  // ------------------------------------------------------------
  // Loss and result
  // ------------------------------------------------------------

  // Each complement takes its difference one cycle after its log, and its loss one cycle later.
  always_comb begin
    case (phase)
      4'd9: log_base = chain_log[2][3];
      4'd0: log_base = chain_log[2][2];
      4'd3: log_base = chain_log[3][0];
      default: log_base = chain_log[3][1];
    endcase
  end

  always_ff @(posedge clk) begin
    log_diff <= {1'b0, 5'd15 + 5'(log_base[10]), log_base[9:0]} - {1'b0, schur_log};
  end

  assign loss_value = 9'((30'(log_diff) * 30'd12330) >> 20);

  always_ff @(posedge clk) begin
    case (phase)
      4'd0: loss[3] <= loss_value;
      4'd1: loss[2] <= loss_value;
      4'd4: loss[0] <= loss_value;
      4'd5: loss[1] <= loss_value;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= (phase == 4'd6) & chain_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd6) begin
      s_sb       <= chain_sb[3];
      s_slot     <= chain_slot[3];
      s_singular <= chain_singular[3];
      for (int k = 0; k < 4; k++) begin
        if (chain_singular[3] | ({1'b0, 2'(k)} >= {1'b0, chain_size[3]} + 3'd2)) begin
          s_loss[k] <= 9'd0;
        end else begin
          s_loss[k] <= loss[k];
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Functions
  // ------------------------------------------------------------

  // Gram entry times 2^(e_i + e_j), cut to 18 bits (the result always fits).
  function automatic logic [17:0] scale_entry(input logic [19:0] value, input logic [4:0] exp_i,
                                              input logic [4:0] exp_j);
    logic signed [5:0]  amount;
    logic signed [35:0] wide;
    amount = 6'($signed(exp_i)) + 6'($signed(exp_j));
    wide   = 36'($signed(value));
    if (amount < 0) begin
      wide = wide >>> (-amount);
    end else begin
      wide = wide <<< amount;
    end
    return wide[17:0];
  endfunction

  function automatic logic [9:0] log_table(input logic [5:0] index);
    case (index)
      6'd0 :    return 10'd0;
      6'd1 :    return 10'd23;
      6'd2 :    return 10'd45;
      6'd3 :    return 10'd68;
      6'd4 :    return 10'd90;
      6'd5 :    return 10'd111;
      6'd6 :    return 10'd132;
      6'd7 :    return 10'd153;
      6'd8 :    return 10'd174;
      6'd9 :    return 10'd194;
      6'd10:    return 10'd214;
      6'd11:    return 10'd234;
      6'd12:    return 10'd254;
      6'd13:    return 10'd273;
      6'd14:    return 10'd292;
      6'd15:    return 10'd311;
      6'd16:    return 10'd330;
      6'd17:    return 10'd348;
      6'd18:    return 10'd366;
      6'd19:    return 10'd384;
      6'd20:    return 10'd402;
      6'd21:    return 10'd419;
      6'd22:    return 10'd436;
      6'd23:    return 10'd454;
      6'd24:    return 10'd470;
      6'd25:    return 10'd487;
      6'd26:    return 10'd504;
      6'd27:    return 10'd520;
      6'd28:    return 10'd536;
      6'd29:    return 10'd552;
      6'd30:    return 10'd568;
      6'd31:    return 10'd584;
      6'd32:    return 10'd599;
      6'd33:    return 10'd614;
      6'd34:    return 10'd629;
      6'd35:    return 10'd644;
      6'd36:    return 10'd659;
      6'd37:    return 10'd674;
      6'd38:    return 10'd689;
      6'd39:    return 10'd703;
      6'd40:    return 10'd717;
      6'd41:    return 10'd731;
      6'd42:    return 10'd745;
      6'd43:    return 10'd759;
      6'd44:    return 10'd773;
      6'd45:    return 10'd787;
      6'd46:    return 10'd800;
      6'd47:    return 10'd813;
      6'd48:    return 10'd827;
      6'd49:    return 10'd840;
      6'd50:    return 10'd853;
      6'd51:    return 10'd866;
      6'd52:    return 10'd879;
      6'd53:    return 10'd891;
      6'd54:    return 10'd904;
      6'd55:    return 10'd916;
      6'd56:    return 10'd929;
      6'd57:    return 10'd941;
      6'd58:    return 10'd953;
      6'd59:    return 10'd965;
      6'd60:    return 10'd977;
      6'd61:    return 10'd989;
      6'd62:    return 10'd1001;
      6'd63:    return 10'd1012;
      default:  return 10'd0;
    endcase
  endfunction

endmodule
