// ============================================================
// txb_pipe.sv   Two clock-gated stages of the transmit bus
// ============================================================
module txb_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [287:0] in_data,
  output logic         out_valid,
  output logic [287:0] out_data
);

  logic         stage1_valid;
  logic [287:0] stage1_data;
  logic         stage2_valid;
  logic [287:0] stage2_data;
  logic         stage1_enable;
  logic         stage2_enable;
  logic         stage1_clk;
  logic         stage2_clk;

  // ------------------------------------------------------------
  // Valid bits
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // ------------------------------------------------------------
  // Stage 1
  // ------------------------------------------------------------

  // Open during reset, as every clock gate of the block
  assign stage1_enable = in_valid | !rst_n;

  clock_gate u_cg_stage1 (
    .clk     (clk),
    .en      (stage1_enable),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // ------------------------------------------------------------
  // Stage 2
  // ------------------------------------------------------------

  assign stage2_enable = stage1_valid | !rst_n;

  clock_gate u_cg_stage2 (
    .clk     (clk),
    .en      (stage2_enable),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
