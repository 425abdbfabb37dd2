// ============================================================
// chan_store.sv   Channel banks, bank mux and staging register
// ============================================================

module chan_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_en,
  input  logic [2:0]   rd_bank,
  input  logic [7:0]   rd_row,
  input  logic [1:0]   rd_vreg,

  input  logic         wr_en,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data_n,
  input  logic [127:0] wr_data_s,

  output logic         stage_valid,
  output logic [1:0]   stage_vreg,
  output logic [127:0] stage_data
);

  logic [7:0][127:0] bank_rdata;

  logic         read_pending;
  logic [2:0]   read_bank;
  logic [1:0]   read_vreg;
  logic [127:0] north_word;
  logic [127:0] south_word;

  // ------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         bank_read;
    logic         bank_write;
    logic         bank_ce;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wdata;

    assign bank_read  = rd_en & (rd_bank == 3'(b));
    assign bank_write = wr_en & (wr_bank == 3'(b));
    assign bank_ce    = bank_read | bank_write;
    assign bank_addr  = bank_read ? rd_row : wr_row;

    // Each macro row takes its own copy of the write data
    if (b < 4) begin : g_north
      assign bank_wdata = wr_data_n;
    end else begin : g_south
      assign bank_wdata = wr_data_s;
    end

    sram_256x64 u_ram_lo (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (bank_wdata[63:0]),
      .rdata (bank_rdata[b][63:0])
    );

    sram_256x64 u_ram_hi (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (bank_wdata[127:64]),
      .rdata (bank_rdata[b][127:64])
    );
  end

  // ------------------------------------------------------------
  // Read tracking
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_bank <= rd_bank;
      read_vreg <= rd_vreg;
    end
  end

  // ------------------------------------------------------------
  // Bank mux
  // ------------------------------------------------------------

  always_comb begin
    north_word = bank_rdata[{1'b0, read_bank[1:0]}];
    south_word = bank_rdata[{1'b1, read_bank[1:0]}];
  end

  // ------------------------------------------------------------
  // Staging register
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      stage_vreg <= read_vreg;
      stage_data <= read_bank[2] ? south_word : north_word;
    end
  end

endmodule
