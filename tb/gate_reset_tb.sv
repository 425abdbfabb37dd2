// ============================================================
// gate_reset_tb.sv   Four-state reset check of the netlist
// ============================================================

`timescale 1ns/1ps

module gate_reset_tb;

  logic clk_core;
  logic clk_tx;
  logic clk_reg;
  logic rst_core_n;
  logic rst_tx_n;
  logic rst_reg_n;

  logic sch_cand_ready;
  logic sch_res_valid;
  logic chw_ready;
  logic reg_ack;
  logic txb_out_valid;
  logic [63:0]  sch_res_data;
  logic [31:0]  reg_rdata;
  logic [287:0] txb_out_data;
  logic [7:0]   scan_out;

  int errors;

  opah_grp dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_tx(clk_tx), .rst_tx_n(rst_tx_n),
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .sch_cand_valid(1'b0), .sch_cand_ready(sch_cand_ready), .sch_cand_data(34'd0),
    .sch_res_valid(sch_res_valid), .sch_res_ready(1'b1), .sch_res_data(sch_res_data),
    .chw_valid(1'b0), .chw_ready(chw_ready), .chw_addr(12'd0), .chw_data(128'd0),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(12'd0), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .txb_in_valid(1'b0), .txb_in_data(288'd0), .txb_out_valid(txb_out_valid), .txb_out_data(txb_out_data),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #0.4715 clk_core = ~clk_core;
  end

  initial begin
    clk_tx = 1'b0;
    forever #0.5 clk_tx = ~clk_tx;
  end

  initial begin
    clk_reg = 1'b0;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // Control outputs against an expected value
  task automatic expect_controls(input logic ready, input string phase);
    logic [4:0] seen;
    logic [4:0] want;
    seen = {sch_cand_ready, chw_ready, sch_res_valid, reg_ack, txb_out_valid};
    want = {ready, ready, 1'b0, 1'b0, 1'b0};
    if (seen !== want) begin
      errors++;
      if (errors < 10) begin
        $display("%s at %0t: cand_ready chw_ready res_valid reg_ack txb_out_valid = %b, expected %b",
                 phase, $time, seen, want);
      end
    end
  endtask

  initial begin
    errors     = 0;
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_reg_n  = 1'b0;

    // Outputs are gated from the moment the resets assert
    #1;
    expect_controls(1'b0, "reset asserted");

    repeat (8) @(posedge clk_reg);
    expect_controls(1'b0, "in reset");

    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_reg_n  = 1'b1;

    // Release takes two edges of each clock; then idle for a while
    repeat (4) @(posedge clk_reg);
    repeat (200) begin
      @(negedge clk_core);
      expect_controls(1'b1, "after reset");
    end

    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d samples wrong", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
