// ============================================================
// reset_sync.sv   Reset synchronizer, sampled assert and release
// ============================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic gate_n
);

  logic stage1;
  logic stage2;

  // No asynchronous clear: the reset asserts at a clock edge like it
  // releases, so the gated handshake outputs never change between edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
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

  // Own copy for the handshake output gates, away from the reset's
  // fanout tree, so the register-to-output path fits the port budget.
  AO22x1_ASAP7_75t_R u_gate (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (gate_n)
  );

endmodule
