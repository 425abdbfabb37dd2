// ============================================================
// best_tracker.sv   Best group of each batch
// ============================================================

module best_tracker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         a_valid,
  input  logic         a_slot,
  input  logic [63:0]  a_word,
  input  logic [23:0]  a_score,
  input  logic         a_qualifies,
  input  logic [1:0]   ctx_first,

  output logic         rw_valid,
  output logic [63:0]  rw_data
);

  logic         first;
  logic         take;
  logic [7:0]   position;
  logic         best_pending;
  logic [23:0]  best_score;
  logic [7:0]   best_index;
  logic [2:0]   best_tag;
  logic [7:0]   batch_count;
  logic [63:0]  best_word;

  // ------------------------------------------------------------
  // Compare and replace
  // ------------------------------------------------------------

  // A batch restarts with a zero best score, so no qualifying score loses
  // to it and a zero score reads as no group.
  always_comb begin
    first    = ctx_first[a_slot];
    position = first ? 8'd0 : batch_count;
    take     = a_qualifies & (first | (a_score > best_score));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_score <= 24'd0;
      best_index <= 8'd0;
      best_tag   <= 3'd0;
    end else if (a_valid & take) begin
      best_score <= a_score;
      best_index <= position;
      best_tag   <= a_word[59:57];
    end else if (a_valid & first) begin
      best_score <= 24'd0;
      best_index <= 8'd0;
      best_tag   <= 3'd0;
    end
  end

  // ------------------------------------------------------------
  // Batch count
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_count  <= 8'd0;
      best_pending <= 1'b0;
    end else begin
      best_pending <= a_valid & a_word[62];
      if (a_valid) begin
        batch_count <= (position == 8'd255) ? 8'd255 : position + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Result and best-group words
  // ------------------------------------------------------------

  assign best_word = {1'b1, best_score == 24'd0, 7'd0, batch_count, 12'd0, best_tag, best_index, best_score};
  assign rw_valid  = a_valid | best_pending;
  assign rw_data   = best_pending ? best_word : a_word;

endmodule
