// ============================================================
// airtime_score.sv   Airtime, group score and result word
// ============================================================

module airtime_score (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  m_valid,
  input  logic                  m_slot,
  input  logic                  m_singular,
  input  logic [3:0]            m_servable,
  input  logic [3:0][3:0]       m_mcs,

  input  logic [1:0][3:0][23:0] ctx_bytes,
  input  logic [1:0][2:0]       ctx_tag,
  input  logic [1:0]            ctx_last,
  input  logic [1:0]            ctx_invalid,

  output logic                  a_valid,
  output logic                  a_slot,
  output logic [63:0]           a_word,
  output logic [23:0]           a_score,
  output logic                  a_qualifies
);

  logic              invalid;
  logic              singular;
  logic              last;
  logic [2:0]        tag;
  logic [3:0]        live;
  logic [3:0][3:0]   rate;
  logic [15:0]       mcs_field;

  logic              step1;
  logic              step2;
  logic              step3;
  logic              step4;

  logic [1:0][23:0]  lane_bytes;
  logic [1:0][3:0]   lane_rate;
  logic [1:0][12:0]  lane_spb;
  logic [1:0][24:0]  product_low;
  logic [1:0][24:0]  product_high;
  logic [1:0][36:0]  product_round;
  logic [1:0][16:0]  symbols;
  logic [16:0]       pair_max;
  logic [16:0]       airtime;
  logic [25:0]       served;

  logic [11:0]       first_rem;
  logic [18:0]       triple;
  logic              divide_busy;
  logic [3:0]        divide_count;
  logic [16:0]       remainder;
  logic [13:0]       numerator;
  logic [20:0]       quotient;
  logic              score_zero;
  logic [18:0]       partial;
  logic [18:0]       double;

  // ------------------------------------------------------------
  // Candidate capture
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (m_valid) begin
      a_slot    <= m_slot;
      invalid   <= ctx_invalid[m_slot];
      singular  <= m_singular & !ctx_invalid[m_slot];
      last      <= ctx_last[m_slot];
      tag       <= ctx_tag[m_slot];
      live      <= m_servable & {4{!ctx_invalid[m_slot]}};
      rate      <= m_mcs;
      mcs_field <= (m_singular | ctx_invalid[m_slot]) ? 16'd0 : m_mcs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step1 <= 1'b0;
      step2 <= 1'b0;
      step3 <= 1'b0;
      step4 <= 1'b0;
    end else begin
      step1 <= m_valid;
      step2 <= step1;
      step3 <= step2;
      step4 <= step3;
    end
  end

  // ------------------------------------------------------------
  // Symbols per user, two lanes
  // ------------------------------------------------------------

  // Users 0 and 1 enter the lanes with m_valid, users 2 and 3 one cycle later.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (m_valid) begin
        lane_bytes[l] = (m_servable[l] & !ctx_invalid[m_slot]) ? ctx_bytes[m_slot][l] : 24'd0;
        lane_rate[l]  = m_mcs[l];
      end else begin
        lane_bytes[l] = live[l + 2] ? ctx_bytes[a_slot][l + 2] : 24'd0;
        lane_rate[l]  = rate[l + 2];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      case (lane_rate[l])
        4'd0:    lane_spb[l] = 13'd4280;
        4'd1:    lane_spb[l] = 13'd2140;
        4'd2:    lane_spb[l] = 13'd1427;
        4'd3:    lane_spb[l] = 13'd1070;
        4'd4:    lane_spb[l] = 13'd713;
        4'd5:    lane_spb[l] = 13'd535;
        4'd6:    lane_spb[l] = 13'd476;
        4'd7:    lane_spb[l] = 13'd428;
        4'd8:    lane_spb[l] = 13'd357;
        4'd9:    lane_spb[l] = 13'd321;
        4'd10:   lane_spb[l] = 13'd285;
        4'd11:   lane_spb[l] = 13'd257;
        4'd12:   lane_spb[l] = 13'd238;
        default: lane_spb[l] = 13'd214;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid | step1) begin
      for (int l = 0; l < 2; l++) begin
        product_low[l]  <= lane_bytes[l][11:0] * lane_spb[l];
        product_high[l] <= lane_bytes[l][23:12] * lane_spb[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      product_round[l] = 37'(product_low[l]) + {product_high[l], 12'd0} + 37'hF_FFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (step1 | step2) begin
      for (int l = 0; l < 2; l++) begin
        symbols[l] <= product_round[l][36:20];
      end
    end
  end

  // ------------------------------------------------------------
  // Group airtime and served bytes
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (step1) begin
      served <= (live[0] ? 26'(ctx_bytes[a_slot][0]) : 26'd0)
              + (live[1] ? 26'(ctx_bytes[a_slot][1]) : 26'd0)
              + (live[2] ? 26'(ctx_bytes[a_slot][2]) : 26'd0)
              + (live[3] ? 26'(ctx_bytes[a_slot][3]) : 26'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (step2) begin
      pair_max <= (symbols[0] >= symbols[1]) ? symbols[0] : symbols[1];
    end
  end

  always_ff @(posedge clk) begin
    if (step3) begin
      if ((pair_max >= symbols[0]) & (pair_max >= symbols[1])) begin
        airtime <= pair_max;
      end else if (symbols[0] >= symbols[1]) begin
        airtime <= symbols[0];
      end else begin
        airtime <= symbols[1];
      end
    end
  end

  // ------------------------------------------------------------
  // Score division
  // ------------------------------------------------------------

  // The quotient of served * 64 by airtime stays below 2^21, because every
  // rate needs at least 214/2^20 symbols per byte. The limit of 2^24 - 1
  // therefore never applies, and 21 quotient bits are formed, one in the
  // first step and two in each of the ten steps that follow.
  always_comb begin
    first_rem = served[25:14];
    partial   = {remainder, numerator[13:12]};
    double    = {1'b0, airtime, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      a_valid     <= 1'b0;
    end else begin
      divide_busy <= step4 | (divide_busy & (divide_count != 4'd9));
      a_valid     <= divide_busy & (divide_count == 4'd9);
    end
  end

  always_ff @(posedge clk) begin
    if (step4) begin
      divide_count <= 4'd0;
      triple       <= 19'(airtime) + 19'({airtime, 1'b0});
      score_zero   <= airtime == 17'd0;
      numerator    <= served[13:0];
      if (17'(first_rem) >= airtime) begin
        remainder <= 17'(first_rem) - airtime;
        quotient  <= 21'd1;
      end else begin
        remainder <= 17'(first_rem);
        quotient  <= 21'd0;
      end
    end else if (divide_busy) begin
      divide_count <= divide_count + 4'd1;
      numerator    <= {numerator[11:0], 2'b00};
      if (partial >= triple) begin
        remainder <= 17'(partial - triple);
        quotient  <= {quotient[18:0], 2'd3};
      end else if (partial >= double) begin
        remainder <= 17'(partial - double);
        quotient  <= {quotient[18:0], 2'd2};
      end else if (partial >= 19'(airtime)) begin
        remainder <= 17'(partial - 19'(airtime));
        quotient  <= {quotient[18:0], 2'd1};
      end else begin
        remainder <= partial[16:0];
        quotient  <= {quotient[18:0], 2'd0};
      end
    end
  end

  // ------------------------------------------------------------
  // Result word
  // ------------------------------------------------------------

  // Airtime is zero exactly when no user is served, and otherwise the
  // score is at least one.
  assign a_score     = score_zero ? 24'd0 : 24'(quotient);
  assign a_qualifies = !score_zero;
  assign a_word      = {1'b0, last, singular, invalid, tag, a_score, airtime, mcs_field};

endmodule
