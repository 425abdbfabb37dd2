// ============================================================
// sync_netlist_bad.v   Scanned and missing reset synchronizer stages
// ============================================================
module opah_grp (clk_core, clk_reg, clk_tx, rst_core_n, rst_reg_n, rst_tx_n, scan_en, scan_in, scan_out);
 input clk_core;
 input clk_reg;
 input clk_tx;
 input rst_core_n;
 input rst_reg_n;
 input rst_tx_n;
 input scan_en;
 input scan_in;
 output scan_out;
 wire core_first;
 wire core_second_d;
 wire core_second;
 wire reg_first;
 wire reg_second_d;
 wire tx_first;
 wire tx_second_d;
 wire tx_second;

 SDFHx1_ASAP7_75t_R \u_rst_core.stage1$_DFF_P_  (.CLK(clk_core),
    .D(rst_core_n),
    .QN(core_first),
    .SE(scan_en),
    .SI(scan_in));
 INVx1_ASAP7_75t_R core_invert (.A(core_first),
    .Y(core_second_d));
 SDFHx1_ASAP7_75t_R \u_rst_core.stage2$_DFF_P_  (.CLK(clk_core),
    .D(core_second_d),
    .QN(core_second),
    .SE(scan_en),
    .SI(core_first));
 DFFHQNx1_ASAP7_75t_R \u_rst_reg.stage1$_DFF_P_  (.CLK(clk_reg),
    .D(rst_reg_n),
    .QN(reg_first));
 INVx1_ASAP7_75t_R reg_invert (.A(reg_first),
    .Y(reg_second_d));
 DFFHQNx1_ASAP7_75t_R \u_rst_tx.stage1$_DFF_P_  (.CLK(clk_tx),
    .D(rst_tx_n),
    .QN(tx_first));
 INVx1_ASAP7_75t_R tx_invert (.A(tx_first),
    .Y(tx_second_d));
 DFFHQNx1_ASAP7_75t_R \u_rst_tx.stage2$_DFF_P_  (.CLK(clk_tx),
    .D(tx_second_d),
    .QN(tx_second));
 SDFHx1_ASAP7_75t_R \u_reg.ack_level$_SDFF_PP0_  (.CLK(clk_reg),
    .D(reg_second_d),
    .QN(scan_out),
    .SE(scan_en),
    .SI(core_second));
endmodule
