// ============================================================
// grp_model.sv   Bit-exact reference model of the predictor
// ============================================================

package grp_model_pkg;

  // ==========================================================
  // Constants and tables
  // ==========================================================

  localparam longint P_MIN      = 32;
  localparam longint LOSS_SCALE = 12330;
  localparam longint SCORE_MAX  = (64'sd1 <<< 24) - 1;

  localparam int ISQ [48] = '{
    129071, 125329, 121894, 118728, 115796, 113071, 110530, 108152,
    105922, 103824, 101847,  99978,  98208,  96529,  94934,  93415,
     91966,  90583,  89261,  87995,  86781,  85616,  84497,  83420,
     82384,  81385,  80422,  79492,  78594,  77726,  76885,  76072,
     75283,  74519,  73778,  73058,  72359,  71679,  71019,  70376,
     69750,  69141,  68548,  67969,  67405,  66855,  66318,  65794
  };

  localparam int LT [64] = '{
       0,   23,   45,   68,   90,  111,  132,  153,
     174,  194,  214,  234,  254,  273,  292,  311,
     330,  348,  366,  384,  402,  419,  436,  454,
     470,  487,  504,  520,  536,  552,  568,  584,
     599,  614,  629,  644,  659,  674,  689,  703,
     717,  731,  745,  759,  773,  787,  800,  813,
     827,  840,  853,  866,  879,  891,  904,  916,
     929,  941,  953,  965,  977,  989, 1001, 1012
  };

  localparam int NDBPS [14] = '{
    1960, 3920, 5880, 7840, 11760, 15680, 17640,
    19600, 23520, 26133, 29400, 32666, 35280, 39200
  };

  localparam int SPB [14] = '{
    4280, 2140, 1427, 1070, 713, 535, 476,
    428, 357, 321, 285, 257, 238, 214
  };

  localparam logic [11:0] THRESH_RESET [14] = '{
    12'd8, 12'd20, 12'd32, 12'd44, 12'd56, 12'd72, 12'd80,
    12'd88, 12'd104, 12'd112, 12'd124, 12'd132, 12'd144, 12'd152
  };

  // ==========================================================
  // Types
  // ==========================================================

  typedef longint matrix_t [4][4];
  typedef logic [127:0] vectors_t [4][16];
  typedef logic [7:0] snr_t [4][16];
  typedef logic [63:0] entries_t [4];
  typedef logic [11:0] thresholds_t [14];

  typedef struct {
    bit      invalid;
    bit      singular;
    int      n;
    longint  loss [4][16];
    bit      sub_singular [16];
    longint  mean [4];
    longint  effective [4];
    bit      servable [4];
    int      mcs [4];
    longint  symbols [4];
    longint  airtime;
    longint  served;
    longint  score;
    logic [63:0] word;
  } detail_t;

  typedef struct {
    bit      open;
    bit      found;
    longint  best_score;
    int      best_index;
    int      best_tag;
    int      count;
  } tracker_t;

  // ==========================================================
  // Model functions
  // ==========================================================

  class grp_model;

    // ==========================================================
    // Integer helpers
    // ==========================================================

    static function int leading_one(longint x);
      int n;
      n = -1;
      for (int b = 0; b < 63; b++)
        if (x[b])
          n = b;
      return n;
    endfunction

    // floor((16 - n) / 2), also for n = 17 and 18
    static function int half_exponent(int n);
      int d;
      d = 16 - n;
      if (d >= 0)
        return d / 2;
      return -((1 - d) / 2);
    endfunction

    static function longint shift_by(longint x, int s);
      if (s >= 0)
        return x <<< s;
      return x >>> (-s);
    endfunction

    static function longint sat18(longint x);
      if (x > 131071)
        return 131071;
      if (x < -131072)
        return -131072;
      return x;
    endfunction

    static function longint sign8(logic [7:0] x);
      return longint'($signed(x));
    endfunction

    static function longint sign12(logic [11:0] x);
      return longint'($signed(x));
    endfunction

    // ==========================================================
    // Tables with one Newton step
    // ==========================================================

    static function longint invsqrt(longint m);
      longint y0;
      longint t;
      longint q;
      longint y;
      y0 = ISQ[(m >>> 11) - 16];
      t  = (y0 * y0) >>> 17;
      q  = (m * t) >>> 15;
      y  = (y0 * (3 * 131072 - q)) >>> 18;
      if (y > 131072)
        y = 131072;
      return y;
    endfunction

    static function longint log2q(longint x);
      int n;
      longint f;
      n = leading_one(x);
      f = ((x <<< (17 - n)) >>> 11) & 63;
      return 1024 * n + LT[f];
    endfunction

    // ==========================================================
    // Gram entries
    // ==========================================================

    static function void gram_entry(input logic [127:0] hi, input logic [127:0] hj,
                                       output longint re, output longint im);
      longint ii, qi, ij, qj;
      re = 0;
      im = 0;
      for (int a = 0; a < 8; a++) begin
        ii = sign8(hi[16*a +: 8]);
        qi = sign8(hi[16*a+8 +: 8]);
        ij = sign8(hj[16*a +: 8]);
        qj = sign8(hj[16*a+8 +: 8]);
        re += ii * ij + qi * qj;
        im += qi * ij - ii * qj;
      end
    endfunction

    // Lower triangle of one subband, zero where a user is unused
    static function void gram(input logic [127:0] h [4], input int n, input bit invalid,
                                 output matrix_t g_re, output matrix_t g_im);
      foreach (g_re[i, j]) begin
        g_re[i][j] = 0;
        g_im[i][j] = 0;
      end
      for (int i = 0; i < 4; i++)
        for (int j = 0; j <= i; j++)
          if (!invalid && i < n && j < n)
            gram_entry(h[i], h[j], g_re[i][j], g_im[i][j]);
    endfunction

    // ==========================================================
    // Elimination step
    // ==========================================================

    static function void column_entry(input matrix_t re, input matrix_t im, input int i, input int p,
                                         output longint out_re, output longint out_im);
      if (i >= p) begin
        out_re = re[i][p];
        out_im = im[i][p];
      end
      else begin
        out_re = re[p][i];
        out_im = -im[p][i];
      end
    endfunction

    // Eliminates pivot p from the set in mask; returns 1 on a pivot at or below P_MIN
    static function bit elim(inout matrix_t re, inout matrix_t im, input int p, input bit [3:0] mask);
      longint v, m, y;
      int n, z;
      longint u_re [4];
      longint u_im [4];
      longint c_re, c_im;
      longint s_re, s_im;
      matrix_t old_re, old_im;

      v = re[p][p];
      if (v <= P_MIN)
        return 1;
      n = leading_one(v);
      z = half_exponent(n);
      m = shift_by(v, 2 * z);
      y = invsqrt(m);

      for (int i = 0; i < 4; i++) begin
        u_re[i] = 0;
        u_im[i] = 0;
        if (mask[i]) begin
          column_entry(re, im, i, p, c_re, c_im);
          u_re[i] = sat18((c_re * y) >>> (17 - z));
          u_im[i] = sat18((c_im * y) >>> (17 - z));
        end
      end

      old_re = re;
      old_im = im;
      for (int i = 0; i < 4; i++) begin
        if (!mask[i])
          continue;
        re[i][i] = sat18(old_re[i][i] - ((u_re[i] * u_re[i] + u_im[i] * u_im[i]) >>> 15));
        for (int j = 0; j < i; j++) begin
          if (!mask[j])
            continue;
          s_re = u_re[i] * u_re[j] + u_im[i] * u_im[j];
          s_im = u_im[i] * u_re[j] - u_re[i] * u_im[j];
          re[i][j] = sat18(old_re[i][j] - (s_re >>> 15));
          im[i][j] = sat18(old_im[i][j] - (s_im >>> 15));
        end
      end
      return 0;
    endfunction

    // ==========================================================
    // Normalization and solver
    // ==========================================================

    static function bit normalize(input matrix_t g_re, input matrix_t g_im, input int n,
                                     output matrix_t a_re, output matrix_t a_im);
      int e [4];
      foreach (a_re[i, j]) begin
        a_re[i][j] = 0;
        a_im[i][j] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        e[k] = 0;
        if (k < n) begin
          if (g_re[k][k] == 0)
            return 1;
          e[k] = half_exponent(leading_one(g_re[k][k]));
          a_re[k][k] = shift_by(g_re[k][k], 2 * e[k]);
        end
        else begin
          a_re[k][k] = 32768;
        end
      end
      for (int i = 1; i < n; i++)
        for (int j = 0; j < i; j++) begin
          a_re[i][j] = shift_by(g_re[i][j], e[i] + e[j]);
          a_im[i][j] = shift_by(g_im[i][j], e[i] + e[j]);
        end
      return 0;
    endfunction

    // Loss of every user on one subband; returns 1 when singular
    static function bit solve_subband(input matrix_t g_re, input matrix_t g_im, input int n,
                                 output longint loss [4]);
      matrix_t a_re, a_im;
      matrix_t x_re, x_im, b_re, b_im;
      matrix_t y_re, y_im, c_re, c_im;
      longint s [4];
      longint d;

      foreach (loss[k])
        loss[k] = 0;
      if (normalize(g_re, g_im, n, a_re, a_im))
        return 1;

      // path X
      x_re = a_re;
      x_im = a_im;
      if (elim(x_re, x_im, 0, 4'b1110))
        return 1;
      if (elim(x_re, x_im, 1, 4'b1100))
        return 1;
      b_re = x_re;
      b_im = x_im;
      if (elim(b_re, b_im, 2, 4'b1000))
        return 1;
      s[3] = b_re[3][3];
      b_re = x_re;
      b_im = x_im;
      if (elim(b_re, b_im, 3, 4'b0100))
        return 1;
      s[2] = b_re[2][2];

      // path Y
      y_re = a_re;
      y_im = a_im;
      if (elim(y_re, y_im, 3, 4'b0111))
        return 1;
      if (elim(y_re, y_im, 2, 4'b0011))
        return 1;
      c_re = y_re;
      c_im = y_im;
      if (elim(c_re, c_im, 1, 4'b0001))
        return 1;
      s[0] = c_re[0][0];
      c_re = y_re;
      c_im = y_im;
      if (elim(c_re, c_im, 0, 4'b0010))
        return 1;
      s[1] = c_re[1][1];

      // loss per used user
      for (int k = 0; k < n; k++)
        if (s[k] <= P_MIN)
          return 1;
      for (int k = 0; k < n; k++) begin
        d = log2q(a_re[k][k]) - log2q(s[k]);
        loss[k] = (d * LOSS_SCALE) >>> 20;
      end
      return 0;
    endfunction

    // ==========================================================
    // Candidate checks
    // ==========================================================

    static function int users_of(logic [33:0] cand);
      return int'(cand[29:28]) + 2;
    endfunction

    static function logic [6:0] user_of(logic [33:0] cand, int k);
      return cand[7*k +: 7];
    endfunction

    static function bit is_invalid(logic [33:0] cand, bit [3:0] enabled);
      int n;
      if (cand[29:28] == 2'd3)
        return 1;
      n = users_of(cand);
      for (int i = 0; i < n; i++) begin
        if (!enabled[i])
          return 1;
        for (int j = 0; j < i; j++)
          if (user_of(cand, i) == user_of(cand, j))
            return 1;
      end
      return 0;
    endfunction

    // ==========================================================
    // Whole candidate
    // ==========================================================

    // Losses of every subband; independent of thresholds and user table
    static function void candidate_losses(input logic [33:0] cand, input bit [3:0] enabled,
                                             input vectors_t vec, inout detail_t r);
      logic [127:0] h [4];
      matrix_t g_re, g_im;
      longint l [4];

      r.invalid  = is_invalid(cand, enabled);
      r.singular = 0;
      r.n        = users_of(cand);
      for (int s = 0; s < 16; s++) begin
        r.sub_singular[s] = 0;
        for (int k = 0; k < 4; k++)
          r.loss[k][s] = 0;
      end
      if (r.invalid)
        return;
      for (int s = 0; s < 16; s++) begin
        for (int k = 0; k < 4; k++)
          h[k] = vec[k][s];
        gram(h, r.n, 0, g_re, g_im);
        r.sub_singular[s] = solve_subband(g_re, g_im, r.n, l);
        if (r.sub_singular[s])
          r.singular = 1;
        for (int k = 0; k < 4; k++)
          r.loss[k][s] = l[k];
      end
    endfunction

    // Mapper, airtime, score and result word, from the losses in r
    static function void candidate_rate(input logic [33:0] cand, input snr_t snr, input entries_t entry,
                                           input thresholds_t thresh, inout detail_t r);
      longint sum;
      longint bytes;

      r.airtime = 0;
      r.served  = 0;
      r.score   = 0;
      for (int k = 0; k < 4; k++) begin
        r.mean[k]      = 0;
        r.effective[k] = 0;
        r.servable[k]  = 0;
        r.mcs[k]       = 15;
        r.symbols[k]   = 0;
      end

      if (!r.invalid && !r.singular) begin
        for (int k = 0; k < r.n; k++) begin
          sum = 0;
          for (int s = 0; s < 16; s++)
            sum += longint'(snr[k][s]) - r.loss[k][s];
          r.mean[k]      = sum >>> 4;
          r.effective[k] = r.mean[k] - longint'(entry[k][31:24]);
          r.servable[k]  = r.effective[k] >= sign12(thresh[0]);
          if (r.servable[k]) begin
            for (int m = 0; m < 14; m++)
              if (r.effective[k] >= sign12(thresh[m]))
                r.mcs[k] = m;
            if (entry[k][35:32] <= 4'd13 && r.mcs[k] > int'(entry[k][35:32]))
              r.mcs[k] = int'(entry[k][35:32]);
            bytes = longint'(entry[k][23:0]);
            r.symbols[k] = (bytes * SPB[r.mcs[k]] + (64'sd1 <<< 20) - 1) >>> 20;
            r.served += bytes;
            if (r.symbols[k] > r.airtime)
              r.airtime = r.symbols[k];
          end
        end
        if (r.airtime != 0) begin
          r.score = (r.served * 64) / r.airtime;
          if (r.score > SCORE_MAX)
            r.score = SCORE_MAX;
        end
      end

      r.word = '0;
      if (!r.invalid && !r.singular) begin
        for (int k = 0; k < 4; k++)
          r.word[4*k +: 4] = 4'(r.mcs[k]);
        r.word[32:16] = 17'(r.airtime);
        r.word[56:33] = 24'(r.score);
      end
      r.word[59:57] = cand[32:30];
      r.word[60]    = r.invalid;
      r.word[61]    = r.singular && !r.invalid;
      r.word[62]    = cand[33];
      r.word[63]    = 1'b0;
    endfunction

    static function logic [63:0] result_word(input logic [33:0] cand, input bit [3:0] enabled,
                                                input vectors_t vec, input snr_t snr,
                                                input entries_t entry, input thresholds_t thresh);
      detail_t r;
      candidate_losses(cand, enabled, vec, r);
      candidate_rate(cand, snr, entry, thresh, r);
      return r.word;
    endfunction

    // ==========================================================
    // Best-group tracker
    // ==========================================================

    static function void tracker_clear(output tracker_t t);
      t.open       = 0;
      t.found      = 0;
      t.best_score = 0;
      t.best_index = 0;
      t.best_tag   = 0;
      t.count      = 0;
    endfunction

    // Takes one result word; returns 1 with the best-group word after a last result
    static function bit tracker_take(inout tracker_t t, input logic [63:0] res,
                                        output logic [63:0] best);
      longint score;
      bit qualifies;

      best = '0;
      if (!t.open) begin
        tracker_clear(t);
        t.open = 1;
      end
      score     = longint'(res[56:33]);
      qualifies = !res[60] && !res[61] && score > 0;
      if (qualifies && (!t.found || score > t.best_score)) begin
        t.found      = 1;
        t.best_score = score;
        t.best_index = t.count;
        t.best_tag   = int'(res[59:57]);
      end
      t.count++;
      if (!res[62])
        return 0;

      best[63]    = 1'b1;
      best[62]    = !t.found;
      best[54:47] = (t.count > 255) ? 8'd255 : 8'(t.count);
      if (t.found) begin
        best[23:0]  = 24'(t.best_score);
        best[31:24] = (t.best_index > 255) ? 8'd255 : 8'(t.best_index);
        best[34:32] = 3'(t.best_tag);
      end
      t.open = 0;
      return 1;
    endfunction

  endclass

endpackage
