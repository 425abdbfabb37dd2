// ============================================================
// result_buf.sv   Result buffer, credits and result port
// ============================================================

module result_buf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rw_valid,
  input  logic [63:0]  rw_data,

  input  logic         res_reserve,
  input  logic         res_reserve_last,
  output logic [8:0]   res_room,
  output logic [8:0]   res_held,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata,
  input  logic [63:0]  ram_rdata,

  output logic         sch_res_valid,
  input  logic         sch_res_ready,
  output logic [63:0]  sch_res_data
);

  logic [8:0]   write_ptr;
  logic [8:0]   read_ptr;
  logic         read_pending;
  logic         spare_valid;
  logic [63:0]  spare_data;
  logic         pop;
  logic         head_free;
  logic         stage_full;
  logic         read_issue;

  // ------------------------------------------------------------
  // Buffer memory
  // ------------------------------------------------------------

  // A read is issued only when the head and spare registers can take its
  // word in the next cycle. At most two words are then held there or in
  // flight, so an arriving word always finds a free register.
  always_comb begin
    pop        = sch_res_valid & sch_res_ready;
    head_free  = !sch_res_valid | pop;
    stage_full = (sch_res_valid & spare_valid) | (sch_res_valid & read_pending) | (spare_valid & read_pending);
    read_issue = (write_ptr != read_ptr) & !rw_valid & (!stage_full | pop);
  end

  assign ram_ce    = rw_valid | read_issue;
  assign ram_we    = rw_valid;
  assign ram_addr  = rw_valid ? write_ptr[7:0] : read_ptr[7:0];
  assign ram_wdata = rw_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= 9'd0;
      read_ptr     <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      write_ptr    <= write_ptr + 9'(rw_valid);
      read_ptr     <= read_ptr + 9'(read_issue);
      read_pending <= read_issue;
    end
  end

  // ------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_res_valid <= 1'b0;
      spare_valid   <= 1'b0;
    end else if (head_free) begin
      sch_res_valid <= spare_valid | read_pending;
      spare_valid   <= 1'b0;
    end else if (read_pending) begin
      spare_valid   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      sch_res_data <= spare_valid ? spare_data : ram_rdata;
    end
    if (!head_free & read_pending) begin
      spare_data <= ram_rdata;
    end
  end

  // ------------------------------------------------------------
  // Credits and fill level
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_room <= 9'd256;
      res_held <= 9'd0;
    end else begin
      res_room <= res_room - (res_reserve ? (res_reserve_last ? 9'd2 : 9'd1) : 9'd0) + 9'(pop);
      res_held <= res_held + 9'(rw_valid) - 9'(pop);
    end
  end

endmodule
