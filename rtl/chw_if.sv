// ============================================================
// chw_if.sv   Channel write port and target decode
// ============================================================
module chw_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         chw_valid,
  output logic         chw_ready,
  input  logic [11:0]  chw_addr,
  input  logic [127:0] chw_data,

  input  logic         wr_go,
  output logic         wr_pending,
  output logic         wr_snr,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [7:0]   wr_snr_addr,
  output logic [127:0] wr_data_n,
  output logic [127:0] wr_data_s,
  output logic [63:0]  wr_snr_data
);

  logic         accept;
  logic         word_enable;
  logic         word_clk;
  logic [11:0]  word_addr;
  logic [127:0] word_north;
  logic [127:0] word_south;

  // ------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------

  assign chw_ready = !wr_pending | wr_go;
  assign accept    = chw_valid & chw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_pending <= 1'b0;
    end else if (accept) begin
      wr_pending <= 1'b1;
    end else if (wr_go) begin
      wr_pending <= 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Word register
  // ------------------------------------------------------------

  assign word_enable = accept | !rst_n;

  clock_gate u_cg_word (
    .clk     (clk),
    .en      (word_enable),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  // One copy of the data per macro row keeps the fanout of each bit low
  always_ff @(posedge word_clk) begin
    word_addr  <= chw_addr;
    word_north <= chw_data;
    word_south <= chw_data;
  end

  // ------------------------------------------------------------
  // Target decode
  // ------------------------------------------------------------

  assign wr_snr      = word_addr[11];
  assign wr_bank     = word_addr[2:0];
  assign wr_row      = {word_addr[3], word_addr[10:4]};
  assign wr_snr_addr = {word_addr[10:4], word_addr[3]};
  assign wr_data_n   = word_north;
  assign wr_data_s   = word_south;
  assign wr_snr_data = word_south[63:0];

endmodule
