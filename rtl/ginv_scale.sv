// ============================================================
// ginv_scale.sv   Pivot column entry times inverse root
// ============================================================

module ginv_scale (
  input  logic        clk,
  input  logic [17:0] entry_re,
  input  logic [17:0] entry_im,
  input  logic        conjugate,
  input  logic [17:0] root,
  input  logic [2:0]  root_shift,
  output logic [17:0] scaled_re,
  output logic [17:0] scaled_im
);

  logic signed [26:0] re_low;
  logic signed [26:0] re_high;
  logic signed [26:0] im_low;
  logic signed [26:0] im_high;
  logic [2:0]         shift;
  logic [17:0]        im_operand;
  logic [17:0]        im_correction;

  logic signed [36:0] re_product;
  logic signed [36:0] im_product;
  logic signed [36:0] re_shifted;
  logic signed [36:0] im_shifted;

  // ------------------------------------------------------------
  // Half products
  // ------------------------------------------------------------

  // The conjugate takes the inverted imaginary part and adds the root back, as -x = ~x + 1.
  assign im_operand = conjugate ? ~entry_im : entry_im;

  always_ff @(posedge clk) begin
    re_low  <= $signed(entry_re) * $signed({1'b0, root[8:0]});
    re_high <= $signed(entry_re) * $signed({1'b0, root[17:9]});
    im_low  <= $signed(im_operand) * $signed({1'b0, root[8:0]});
    im_high <= $signed(im_operand) * $signed({1'b0, root[17:9]});
    shift   <= root_shift;
    im_correction <= conjugate ? root : 18'd0;
  end

  // ------------------------------------------------------------
  // Sum, shift by 17 - z and saturate
  // ------------------------------------------------------------

  always_comb begin
    re_product = 37'(re_low) + (37'(re_high) <<< 9);
    im_product = 37'(im_low) + (37'(im_high) <<< 9) + 37'(im_correction);
    re_shifted = re_product >>> (5'd17 - 5'(shift));
    im_shifted = im_product >>> (5'd17 - 5'(shift));
    scaled_re  = saturate(re_shifted);
    scaled_im  = saturate(im_shifted);
  end

  function automatic logic [17:0] saturate(input logic signed [36:0] value);
    if (value > 37'sd131071) begin
      return 18'h1ffff;
    end else if (value < -37'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

endmodule
