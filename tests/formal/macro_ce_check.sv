// ============================================================
// macro_ce_check.sv   Macro state held without chip enable
// ============================================================
module macro_ce_check #(
  parameter int AW = 8,
  parameter int DW = 64
) (
  input  logic          clk,
  input  logic          ce_in,
  input  logic [DW-1:0] rd_out,
  input  logic [DW-1:0] mem [2**AW]
);

  logic          started = 1'b0;
  logic          ce_before;
  logic [DW-1:0] rd_before;
  logic [DW-1:0] mem_before [2**AW];
  logic          mem_same;

  // State after the previous edge
  always_ff @(posedge clk) begin
    started    <= 1'b1;
    ce_before  <= ce_in;
    rd_before  <= rd_out;
    mem_before <= mem;
  end

  // Every word against its copy
  always_comb begin
    mem_same = 1'b1;
    for (int w = 0; w < 2**AW; w++) begin
      if (mem[w] != mem_before[w]) begin
        mem_same = 1'b0;
      end
    end
  end

  // One assertion covers the whole array, because a check per word made the
  // solver take minutes where this takes seconds.
  always_comb begin
    if (started && !ce_before) begin
      rd_held:  assert (rd_out == rd_before);
      mem_held: assert (mem_same);
    end
  end

endmodule

// Bound into the model that MACRO names
bind `MACRO macro_ce_check #(
  .AW ($clog2($size(mem))),
  .DW ($bits(rd_out))
) u_ce_check (
  .clk    (clk),
  .ce_in  (ce_in),
  .rd_out (rd_out),
  .mem    (mem)
);
