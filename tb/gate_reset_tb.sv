// ============================================================
// gate_reset_tb.sv   Four-state reset check of the netlist
// ============================================================

`timescale 1ns/1ps

// ------------------------------------------------------------
// One clock domain: clock, reset pin and its handshake outputs
// ------------------------------------------------------------
module reset_domain #(
  parameter string            NAME      = "domain",
  parameter int               WIDTH     = 1,
  parameter logic [WIDTH-1:0] IDLE      = '0,
  parameter int               PERIOD_PS = 1000,
  parameter int               PHASE_PS  = 0,
  parameter int               HOLD      = 4,
  parameter real              START_1   = 100.0,
  parameter real              START_2   = 300.0
) (
  output logic             clock,
  output logic             pin,
  input  logic [WIDTH-1:0] outputs
);

  localparam realtime HIGH  = (PERIOD_PS / 2) * 1ps;
  localparam realtime LOW   = (PERIOD_PS - PERIOD_PS / 2) * 1ps;
  localparam realtime GUARD = 10ps;

  int               errors;
  int               samples;
  int               edges;
  int               low_run;
  int               high_run;
  int               resets;
  bit               running;
  bit               done;
  realtime          edge_time;
  logic [WIDTH-1:0] sample_before;
  logic [WIDTH-1:0] sample_after;

  task automatic fail(input string what, input logic [WIDTH-1:0] seen, input logic [WIDTH-1:0] want);
    errors++;
    if (errors <= 6) begin
      $display("%s at %0.3f ns, edge %0d: %s, outputs %b, expected %b",
               NAME, $realtime, edges, what, seen, want);
    end
  endtask

  // Expected value after an edge, from the pin seen at the edges so far
  task automatic check_after();
    samples++;
    if (low_run >= 2) begin
      if (sample_after !== '0) fail("in reset after edge 2 of the assertion", sample_after, '0);
    end else if (low_run == 1) begin
      if (running && sample_after !== IDLE) fail("changed at edge 1 of the assertion", sample_after, IDLE);
    end else if (high_run == 1) begin
      if (sample_after !== '0) fail("ungated at edge 1 of the release", sample_after, '0);
    end else if (sample_after !== IDLE) begin
      fail("not idle after edge 2 of the release", sample_after, IDLE);
    end
  endtask

  // Clock with a sample just before and just after each rising edge
  initial begin
    clock    = 1'b0;
    edges    = 0;
    low_run  = 0;
    high_run = 0;
    running  = 1'b0;
    #(PHASE_PS * 1ps);
    forever begin
      #(LOW - GUARD);
      sample_before = outputs;
      if (edges > 0 && sample_before !== sample_after) fail("changed between edges", sample_before, sample_after);

      #(GUARD);
      clock     = 1'b1;
      edges++;
      edge_time = $realtime;
      if (pin === 1'b0) begin
        low_run++;
        high_run = 0;
      end else begin
        high_run++;
        if (high_run == 2 && low_run == 0) running = 1'b1;
        low_run = 0;
      end
      if (low_run == 2) running = 1'b0;

      #(GUARD);
      sample_after = outputs;
      check_after();

      #(HIGH - GUARD);
      clock = 1'b0;
    end
  end

  // A change that is not right after an own rising edge
  always @(outputs) begin
    if (edges > 0 && $realtime - edge_time >= GUARD) begin
      fail("changed away from a rising edge", outputs, sample_after);
    end
  end

  // Reset pin: low from power-up, then two more resets, each held
  // low for HOLD rising edges and changed at falling edges
  task automatic hold_low();
    repeat (HOLD) @(posedge clock);
    @(negedge clock);
    pin = 1'b1;
    resets++;
  endtask

  initial begin
    errors  = 0;
    samples = 0;
    resets  = 0;
    done    = 1'b0;
    pin     = 1'b0;
    hold_low();

    #(START_1 * 1ns - $realtime);
    @(negedge clock);
    pin = 1'b0;
    hold_low();

    #(START_2 * 1ns - $realtime);
    @(negedge clock);
    pin = 1'b0;
    hold_low();

    repeat (8) @(posedge clock);
    done = 1'b1;
  end

endmodule

// ------------------------------------------------------------
// Netlist under one reset length
// ------------------------------------------------------------
module reset_case #(
  parameter string NAME = "case",
  parameter int    HOLD = 4
) ();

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

  // Domains
  // The phases keep rising edges of different clocks apart, so that
  // an output moved by another clock is seen away from its own edges.
  // The second resets of the three domains do not overlap, the third
  // ones do.
  reset_domain #(
    .NAME({NAME, " clk_core"}), .WIDTH(3), .IDLE(3'b101),
    .PERIOD_PS(943), .PHASE_PS(0), .HOLD(HOLD), .START_1(100.0), .START_2(400.0)
  ) core (
    .clock(clk_core), .pin(rst_core_n), .outputs({sch_cand_ready, sch_res_valid, chw_ready})
  );

  reset_domain #(
    .NAME({NAME, " clk_tx"}), .WIDTH(1), .IDLE(1'b0),
    .PERIOD_PS(1000), .PHASE_PS(137), .HOLD(HOLD), .START_1(160.0), .START_2(405.0)
  ) tx (
    .clock(clk_tx), .pin(rst_tx_n), .outputs(txb_out_valid)
  );

  reset_domain #(
    .NAME({NAME, " clk_reg"}), .WIDTH(1), .IDLE(1'b0),
    .PERIOD_PS(5000), .PHASE_PS(291), .HOLD(HOLD), .START_1(230.0), .START_2(410.0)
  ) register (
    .clock(clk_reg), .pin(rst_reg_n), .outputs(reg_ack)
  );

  // Data outputs carry no reset rule; their unknown bits are shown only
  function automatic string unknown_data();
    int result_bits;
    int read_bits;
    int transmit_bits;
    result_bits   = 0;
    read_bits     = 0;
    transmit_bits = 0;
    foreach (sch_res_data[bit_index]) result_bits += $isunknown(sch_res_data[bit_index]);
    foreach (reg_rdata[bit_index]) read_bits += $isunknown(reg_rdata[bit_index]);
    foreach (txb_out_data[bit_index]) transmit_bits += $isunknown(txb_out_data[bit_index]);
    return $sformatf("%s: unknown data bits sch_res_data %0d, reg_rdata %0d, txb_out_data %0d",
                     NAME, result_bits, read_bits, transmit_bits);
  endfunction

endmodule

// ------------------------------------------------------------
// Two cases from unknown state: the minimum length and a longer one
// ------------------------------------------------------------
module gate_reset_tb;

  reset_case #(.NAME("hold 4"),  .HOLD(4))  shortest ();
  reset_case #(.NAME("hold 11"), .HOLD(11)) longer ();

  int errors;
  int samples;

  initial begin
    #2us;
    $display("RESET FAIL the reset sequences did not end");
    $fatal(1);
  end

  initial begin
    wait (shortest.core.done && shortest.tx.done && shortest.register.done &&
          longer.core.done && longer.tx.done && longer.register.done);

    errors  = shortest.core.errors + shortest.tx.errors + shortest.register.errors +
              longer.core.errors + longer.tx.errors + longer.register.errors;
    samples = shortest.core.samples + shortest.tx.samples + shortest.register.samples +
              longer.core.samples + longer.tx.samples + longer.register.samples;

    $display("resets per domain %0d, edges sampled %0d", shortest.core.resets, samples);
    $display("%s", shortest.unknown_data());
    $display("%s", longer.unknown_data());
    if (errors == 0 && samples > 0 && shortest.core.resets == 3 && longer.register.resets == 3) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d samples wrong", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
