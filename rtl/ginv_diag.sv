// ============================================================
// ginv_diag.sv   Diagonal update by the squared column entry
// ============================================================

module ginv_diag (
  input  logic        clk,
  input  logic [17:0] base,
  input  logic [17:0] column_re,
  input  logic [17:0] column_im,
  output logic [17:0] updated
);

  // Each square is taken in parts of the split x = 2^9 h + l, with h signed and l unsigned.
  logic signed [17:0] re_high_square;
  logic signed [18:0] re_cross;
  logic        [17:0] re_low_square;
  logic signed [17:0] im_high_square;
  logic signed [18:0] im_cross;
  logic        [17:0] im_low_square;
  logic signed [17:0] base_q;

  logic signed [37:0] sum;

  // ------------------------------------------------------------
  // Square parts
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    re_high_square <= $signed(column_re[17:9]) * $signed(column_re[17:9]);
    re_cross       <= $signed(column_re[17:9]) * $signed({1'b0, column_re[8:0]});
    re_low_square  <= column_re[8:0] * column_re[8:0];
    im_high_square <= $signed(column_im[17:9]) * $signed(column_im[17:9]);
    im_cross       <= $signed(column_im[17:9]) * $signed({1'b0, column_im[8:0]});
    im_low_square  <= column_im[8:0] * column_im[8:0];
    base_q         <= $signed(base);
  end

  // ------------------------------------------------------------
  // Sum, shift and saturate
  // ------------------------------------------------------------

  // A minus floor(P / 2^15) equals floor((A * 2^15 + 2^15 - 1 - P) / 2^15), so the subtraction joins the sum.
  always_comb begin
    sum = (38'(base_q) <<< 15) + 38'sd32767;
    sum = sum - (38'(re_high_square) <<< 18) - (38'(re_cross) <<< 10) - 38'(re_low_square);
    sum = sum - (38'(im_high_square) <<< 18) - (38'(im_cross) <<< 10) - 38'(im_low_square);
    if (sum > (38'sd131071 <<< 15) + 38'sd32767) begin
      updated = 18'h1ffff;
    end else if (sum < -(38'sd131072 <<< 15)) begin
      updated = 18'h20000;
    end else begin
      updated = sum[32:15];
    end
  end

endmodule
