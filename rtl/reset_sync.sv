// ============================================================
// reset_sync.sv   Reset synchronizer, async assert, sync release
// ============================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift bypasses the stages so the raw pin controls the reset.
  // The bypass is built from kept cells: synthesis had folded it into the
  // gates behind it, and the crossing check then saw the raw pin reach
  // functional flip-flops although scan_mode = 0 blocks it.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
