// ============================================================
// ginv_invsqrt.sv   Pivot inverse square root, table and Newton step
// ============================================================

module ginv_invsqrt (
  input  logic        clk,
  input  logic [16:0] pivot,
  output logic [17:0] root,
  output logic [2:0]  root_shift
);

  logic [2:0]  pair_shift;
  logic [16:0] mantissa;
  logic [5:0]  table_index;
  logic [16:0] seed;
  logic [16:0] seed_square;

  logic [2:0]  norm_shift;
  logic [16:0] norm_mantissa;
  logic [16:0] norm_seed;
  logic [16:0] norm_square;

  logic [2:0]  check_shift;
  logic [16:0] check_seed;
  logic [25:0] check_low;
  logic [24:0] check_high;
  logic [33:0] check_product;

  logic [2:0]  newton_shift;
  logic [16:0] newton_seed;
  logic [18:0] newton_term;

  logic [2:0]  final_shift;
  logic [16:0] final_seed;
  logic [26:0] final_low;
  logic [25:0] final_high;
  logic [37:0] final_product;
  logic [37:0] final_value;

  // ------------------------------------------------------------
  // Normalize and look up
  // ------------------------------------------------------------

  // A pivot at or below the minimum gives a value that is never used.
  always_comb begin
    if (pivot[16:15] != 2'b00) begin
      pair_shift = 3'd0;
    end else if (pivot[14:13] != 2'b00) begin
      pair_shift = 3'd1;
    end else if (pivot[12:11] != 2'b00) begin
      pair_shift = 3'd2;
    end else if (pivot[10:9] != 2'b00) begin
      pair_shift = 3'd3;
    end else if (pivot[8:7] != 2'b00) begin
      pair_shift = 3'd4;
    end else begin
      pair_shift = 3'd5;
    end
    mantissa    = pivot << {pair_shift, 1'b0};
    table_index = mantissa[16:11] - 6'd16;
  end

  always_comb begin
    case (table_index)
      6'd0 :    seed = 17'd129071;
      6'd1 :    seed = 17'd125329;
      6'd2 :    seed = 17'd121894;
      6'd3 :    seed = 17'd118728;
      6'd4 :    seed = 17'd115796;
      6'd5 :    seed = 17'd113071;
      6'd6 :    seed = 17'd110530;
      6'd7 :    seed = 17'd108152;
      6'd8 :    seed = 17'd105922;
      6'd9 :    seed = 17'd103824;
      6'd10:    seed = 17'd101847;
      6'd11:    seed = 17'd99978;
      6'd12:    seed = 17'd98208;
      6'd13:    seed = 17'd96529;
      6'd14:    seed = 17'd94934;
      6'd15:    seed = 17'd93415;
      6'd16:    seed = 17'd91966;
      6'd17:    seed = 17'd90583;
      6'd18:    seed = 17'd89261;
      6'd19:    seed = 17'd87995;
      6'd20:    seed = 17'd86781;
      6'd21:    seed = 17'd85616;
      6'd22:    seed = 17'd84497;
      6'd23:    seed = 17'd83420;
      6'd24:    seed = 17'd82384;
      6'd25:    seed = 17'd81385;
      6'd26:    seed = 17'd80422;
      6'd27:    seed = 17'd79492;
      6'd28:    seed = 17'd78594;
      6'd29:    seed = 17'd77726;
      6'd30:    seed = 17'd76885;
      6'd31:    seed = 17'd76072;
      6'd32:    seed = 17'd75283;
      6'd33:    seed = 17'd74519;
      6'd34:    seed = 17'd73778;
      6'd35:    seed = 17'd73058;
      6'd36:    seed = 17'd72359;
      6'd37:    seed = 17'd71679;
      6'd38:    seed = 17'd71019;
      6'd39:    seed = 17'd70376;
      6'd40:    seed = 17'd69750;
      6'd41:    seed = 17'd69141;
      6'd42:    seed = 17'd68548;
      6'd43:    seed = 17'd67969;
      6'd44:    seed = 17'd67405;
      6'd45:    seed = 17'd66855;
      6'd46:    seed = 17'd66318;
      6'd47:    seed = 17'd65794;
      default: seed = 17'd0;
    endcase
  end

  // Seed squared and shifted down by 17, one entry per seed
  always_comb begin
    case (table_index)
      6'd0 :    seed_square = 17'd127100;
      6'd1 :    seed_square = 17'd119837;
      6'd2 :    seed_square = 17'd113358;
      6'd3 :    seed_square = 17'd107546;
      6'd4 :    seed_square = 17'd102300;
      6'd5 :    seed_square = 17'd97542;
      6'd6 :    seed_square = 17'd93207;
      6'd7 :    seed_square = 17'd89239;
      6'd8 :    seed_square = 17'd85597;
      6'd9 :    seed_square = 17'd82240;
      6'd10:    seed_square = 17'd79138;
      6'd11:    seed_square = 17'd76260;
      6'd12:    seed_square = 17'd73584;
      6'd13:    seed_square = 17'd71089;
      6'd14:    seed_square = 17'd68759;
      6'd15:    seed_square = 17'd66576;
      6'd16:    seed_square = 17'd64527;
      6'd17:    seed_square = 17'd62601;
      6'd18:    seed_square = 17'd60787;
      6'd19:    seed_square = 17'd59075;
      6'd20:    seed_square = 17'd57456;
      6'd21:    seed_square = 17'd55924;
      6'd22:    seed_square = 17'd54471;
      6'd23:    seed_square = 17'd53092;
      6'd24:    seed_square = 17'd51781;
      6'd25:    seed_square = 17'd50533;
      6'd26:    seed_square = 17'd49344;
      6'd27:    seed_square = 17'd48209;
      6'd28:    seed_square = 17'd47126;
      6'd29:    seed_square = 17'd46091;
      6'd30:    seed_square = 17'd45099;
      6'd31:    seed_square = 17'd44150;
      6'd32:    seed_square = 17'd43239;
      6'd33:    seed_square = 17'd42366;
      6'd34:    seed_square = 17'd41528;
      6'd35:    seed_square = 17'd40721;
      6'd36:    seed_square = 17'd39946;
      6'd37:    seed_square = 17'd39198;
      6'd38:    seed_square = 17'd38480;
      6'd39:    seed_square = 17'd37786;
      6'd40:    seed_square = 17'd37117;
      6'd41:    seed_square = 17'd36472;
      6'd42:    seed_square = 17'd35849;
      6'd43:    seed_square = 17'd35246;
      6'd44:    seed_square = 17'd34663;
      6'd45:    seed_square = 17'd34100;
      6'd46:    seed_square = 17'd33554;
      6'd47:    seed_square = 17'd33026;
      default: seed_square = 17'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    norm_shift    <= pair_shift;
    norm_mantissa <= mantissa;
    norm_seed     <= seed;
    norm_square   <= seed_square;
  end

  // ------------------------------------------------------------
  // Mantissa times seed square
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    check_shift <= norm_shift;
    check_seed  <= norm_seed;
    check_low   <= norm_mantissa * norm_square[8:0];
    check_high  <= norm_mantissa * norm_square[16:9];
  end

  assign check_product = 34'(check_low) + (34'(check_high) << 9);

  always_ff @(posedge clk) begin
    newton_shift <= check_shift;
    newton_seed  <= check_seed;
    newton_term  <= 19'(check_product >> 15);
  end

  // ------------------------------------------------------------
  // Newton step
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    final_shift <= newton_shift;
    final_seed  <= newton_seed;
    final_low   <= newton_seed * newton_term[9:0];
    final_high  <= newton_seed * newton_term[18:10];
  end

  assign final_product = 38'(final_low) + (38'(final_high) << 10);
  assign final_value   = (38'(final_seed) << 18) + (38'(final_seed) << 17) - final_product;

  always_comb begin
    if ((final_value >> 18) > 38'd131072) begin
      root = 18'd131072;
    end else begin
      root = 18'(final_value >> 18);
    end
    root_shift = final_shift;
  end

endmodule
