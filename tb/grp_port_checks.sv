// ============================================================
// grp_port_checks.sv   Protocol assertions on the block's ports
// ============================================================

module grp_port_checks (
  input logic         clk_core,
  input logic         clk_tx,
  input logic         clk_reg,
  input logic         core_live,
  input logic         tx_live,
  input logic         reg_live,
  input logic         reg_quiet,
  input logic         sch_cand_ready,
  input logic         sch_res_valid,
  input logic         sch_res_ready,
  input logic [63:0]  sch_res_data,
  input logic         chw_ready,
  input logic         reg_req,
  input logic         reg_we,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic         txb_out_valid,
  input logic [287:0] txb_out_data
);

  int failures = 0;

  function automatic void fail(string what);
    failures++;
    $display("CHECK FAIL %0t: %s", $realtime, what);
  endfunction

  // ==========================================================
  // Result port
  // ==========================================================

  property valid_held;
    @(posedge clk_core) disable iff (!core_live)
      sch_res_valid && !sch_res_ready |=> sch_res_valid;
  endproperty

  property data_held;
    @(posedge clk_core) disable iff (!core_live)
      sch_res_valid && !sch_res_ready |=> $stable(sch_res_data);
  endproperty

  assert property (valid_held) else fail("sch_res_valid dropped before the transfer");
  assert property (data_held)  else fail("sch_res_data changed before the transfer");

  // ==========================================================
  // Register port
  // ==========================================================

  // reg_quiet is low from any core or register reset until the port has settled
  property ack_after_request;
    @(posedge clk_reg) disable iff (!reg_quiet)
      $rose(reg_ack) |-> reg_req;
  endproperty

  property ack_falls_after_request;
    @(posedge clk_reg) disable iff (!reg_quiet)
      $fell(reg_ack) |-> !$past(reg_req);
  endproperty

  property rdata_held;
    @(posedge clk_reg) disable iff (!reg_quiet)
      $changed(reg_rdata) |-> $past(reg_req && !reg_we);
  endproperty

  assert property (ack_after_request)       else fail("reg_ack rose without reg_req");
  assert property (ack_falls_after_request) else fail("reg_ack fell while reg_req was high");
  assert property (rdata_held)              else fail("reg_rdata changed outside a read");

  // reg_ack falls within five clk_reg cycles after reg_req falls, so the sixth edge that takes
  // reg_req low sees it low, wherever in the cycle the request fell
  int req_low_edges = 0;
  int ack_fall_max  = 0;

  always @(posedge clk_reg) begin
    if (reg_req) begin
      req_low_edges = 0;
    end
    else if (req_low_edges < 1000) begin
      req_low_edges++;
      if (reg_quiet && reg_ack) begin
        if (req_low_edges > ack_fall_max)
          ack_fall_max = req_low_edges;
        if (req_low_edges == 6)
          fail("reg_ack still high five clk_reg cycles after reg_req fell");
      end
    end
  end

  // ==========================================================
  // Known values after reset
  // ==========================================================

  property core_controls_known;
    @(posedge clk_core) core_live |-> !$isunknown({sch_cand_ready, sch_res_valid, chw_ready});
  endproperty

  property result_known;
    @(posedge clk_core) core_live && sch_res_valid |-> !$isunknown(sch_res_data);
  endproperty

  property ack_known;
    @(posedge clk_reg) reg_live |-> !$isunknown(reg_ack);
  endproperty

  property rdata_known;
    @(posedge clk_reg) reg_live && reg_ack && !reg_we |-> !$isunknown(reg_rdata);
  endproperty

  property tx_valid_known;
    @(posedge clk_tx) tx_live |-> !$isunknown(txb_out_valid);
  endproperty

  property tx_data_known;
    @(posedge clk_tx) tx_live && txb_out_valid |-> !$isunknown(txb_out_data);
  endproperty

  assert property (core_controls_known) else fail("unknown core control output");
  assert property (result_known)        else fail("unknown sch_res_data while valid");
  assert property (ack_known)           else fail("unknown reg_ack");
  assert property (rdata_known)         else fail("unknown reg_rdata on a read");
  assert property (tx_valid_known)      else fail("unknown txb_out_valid");
  assert property (tx_data_known)       else fail("unknown txb_out_data while valid");

  // ==========================================================
  // Channel write wait
  // ==========================================================

  // A waiting word holds chw_ready low for at most four cycles
  int chw_low = 0;

  always @(posedge clk_core) begin
    if (!core_live) begin
      chw_low = 0;
    end
    else if (!chw_ready) begin
      chw_low++;
      if (chw_low == 5)
        fail("chw_ready low for more than four cycles");
    end
    else begin
      chw_low = 0;
    end
  end

endmodule
