// ============================================================
// ginv_update.sv   Off-diagonal update by two column entries
// ============================================================

module ginv_update (
  input  logic        clk,
  input  logic [17:0] base_re,
  input  logic [17:0] base_im,
  input  logic [17:0] left_re,
  input  logic [17:0] left_im,
  input  logic [17:0] right_re,
  input  logic [17:0] right_im,
  output logic [17:0] updated_re,
  output logic [17:0] updated_im
);

  // Products are split on the right operand, x = 2^9 h + l, with h signed and l unsigned.
  logic signed [26:0] rr_low;
  logic signed [26:0] rr_high;
  logic signed [26:0] ii_low;
  logic signed [26:0] ii_high;
  logic signed [26:0] ir_low;
  logic signed [26:0] ir_high;
  logic signed [26:0] ri_low;
  logic signed [26:0] ri_high;
  logic signed [17:0] base_re_q;
  logic signed [17:0] base_im_q;

  logic signed [37:0] re_sum;
  logic signed [37:0] im_sum;

  // ------------------------------------------------------------
  // Half products
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    rr_low    <= $signed(left_re) * $signed({1'b0, right_re[8:0]});
    rr_high   <= $signed(left_re) * $signed(right_re[17:9]);
    ii_low    <= $signed(left_im) * $signed({1'b0, right_im[8:0]});
    ii_high   <= $signed(left_im) * $signed(right_im[17:9]);
    ir_low    <= $signed(left_im) * $signed({1'b0, right_re[8:0]});
    ir_high   <= $signed(left_im) * $signed(right_re[17:9]);
    ri_low    <= $signed(left_re) * $signed({1'b0, right_im[8:0]});
    ri_high   <= $signed(left_re) * $signed(right_im[17:9]);
    base_re_q <= $signed(base_re);
    base_im_q <= $signed(base_im);
  end

  // ------------------------------------------------------------
  // Sums, shift and saturate
  // ------------------------------------------------------------

  // A minus floor(P / 2^15) equals floor((A * 2^15 + 2^15 - 1 - P) / 2^15), so the subtraction joins the sum.
  always_comb begin
    re_sum     = (38'(base_re_q) <<< 15) + 38'sd32767;
    re_sum     = re_sum - 38'(rr_low) - (38'(rr_high) <<< 9);
    re_sum     = re_sum - 38'(ii_low) - (38'(ii_high) <<< 9);
    updated_re = saturate(re_sum);
  end

  always_comb begin
    im_sum     = (38'(base_im_q) <<< 15) + 38'sd32767;
    im_sum     = im_sum - 38'(ir_low) - (38'(ir_high) <<< 9);
    im_sum     = im_sum + 38'(ri_low) + (38'(ri_high) <<< 9);
    updated_im = saturate(im_sum);
  end

  function automatic logic [17:0] saturate(input logic signed [37:0] value);
    if (value > (38'sd131071 <<< 15) + 38'sd32767) begin
      return 18'h1ffff;
    end else if (value < -(38'sd131072 <<< 15)) begin
      return 18'h20000;
    end else begin
      return value[32:15];
    end
  endfunction

endmodule
