// ============================================================
// ginv_scale_tb.sv   Directed unit bench of ginv_scale
// ============================================================
`timescale 1ns/1ps

module ginv_scale_tb;

  localparam int     LATENCY     = 1;
  localparam longint ENTRY_MAX   = 131071;
  localparam longint ENTRY_MIN   = -131072;
  localparam longint ROOT_LOW    = 65536;
  localparam longint ROOT_HIGH   = 131072;
  localparam int     RANDOM_RUNS = 4000;

  logic        clk = 1'b0;
  logic [17:0] entry_re = '0;
  logic [17:0] entry_im = '0;
  logic        conjugate = 1'b0;
  logic [17:0] root = '0;
  logic [2:0]  root_shift = '0;
  logic [17:0] scaled_re;
  logic [17:0] scaled_im;

  ginv_scale dut (
    .clk        (clk),
    .entry_re   (entry_re),
    .entry_im   (entry_im),
    .conjugate  (conjugate),
    .root       (root),
    .root_shift (root_shift),
    .scaled_re  (scaled_re),
    .scaled_im  (scaled_im)
  );

  always #0.5 clk = ~clk;

  // ==========================================================
  // Reference
  // ==========================================================

  function automatic longint sat18(longint value);
    if (value > ENTRY_MAX)
      return ENTRY_MAX;
    if (value < ENTRY_MIN)
      return ENTRY_MIN;
    return value;
  endfunction

  function automatic longint scale(longint entry, longint y, int z);
    return sat18((entry * y) >>> (17 - z));
  endfunction

  function automatic longint ceil_div(longint numerator, longint divisor);
    longint quotient = numerator / divisor;
    if (numerator % divisor != 0 && numerator > 0)
      quotient++;
    return quotient;
  endfunction

  // ==========================================================
  // Stimulus and comparison
  // ==========================================================

  typedef struct {
    longint re;
    longint im;
    bit     conjugate;
    longint y;
    int     z;
  } operands_t;

  operands_t pending[$];
  int        checks     = 0;
  int        mismatches = 0;
  int        limit_hits = 0;

  function automatic longint signed18(logic [17:0] word);
    return longint'($signed(word));
  endfunction

  function automatic string complex_text(longint re, longint im);
    return $sformatf("%0d%s%0di", re, im < 0 ? "-" : "+", im < 0 ? -im : im);
  endfunction

  function automatic string describe(operands_t op);
    return $sformatf("entry %s conjugate %0d root %0d z %0d", complex_text(op.re, op.im), op.conjugate, op.y,
                     op.z);
  endfunction

  task automatic compare(operands_t op);
    longint im_operand = op.conjugate ? -op.im : op.im;
    longint expect_re  = scale(op.re, op.y, op.z);
    longint expect_im  = scale(im_operand, op.y, op.z);
    longint got_re     = signed18(scaled_re);
    longint got_im     = signed18(scaled_im);

    checks++;
    if ($isunknown({scaled_re, scaled_im}) || got_re != expect_re || got_im != expect_im) begin
      mismatches++;
      $error("ginv_scale: %s: scaled %s, expected %s", describe(op), complex_text(got_re, got_im),
             complex_text(expect_re, expect_im));
    end
  endtask

  // One operand set a cycle. The result of the set driven LATENCY
  // cycles ago is checked before the next set is driven.
  task automatic apply(operands_t op);
    @(negedge clk);
    if (pending.size() == LATENCY)
      compare(pending.pop_front());
    entry_re   = 18'(op.re);
    entry_im   = 18'(op.im);
    conjugate  = op.conjugate;
    root       = 18'(op.y);
    root_shift = 3'(op.z);
    pending.push_back(op);
  endtask

  task automatic flush();
    repeat (LATENCY) begin
      @(negedge clk);
      if (pending.size() != 0)
        compare(pending.pop_front());
    end
  endtask

  // ==========================================================
  // Results at and around both saturation limits
  // ==========================================================

  // An entry and root whose scaled product is exactly target, with
  // the root in its range. The search starts at a different root for
  // each target so that the operands vary.
  function automatic bit find_operands(longint target, int z, longint start, output longint entry,
                                       output longint y);
    longint low  = target <<< (17 - z);
    longint high = (target + 1) <<< (17 - z);
    for (longint step = 0; step <= ROOT_HIGH - ROOT_LOW; step++) begin
      y     = ROOT_LOW + (start - ROOT_LOW + step) % (ROOT_HIGH - ROOT_LOW + 1);
      entry = ceil_div(low, y);
      if (entry >= ENTRY_MIN && entry <= ENTRY_MAX && entry * y < high)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic limit_case(longint target, int z);
    longint    entry;
    longint    y;
    longint    other;
    longint    reach_high = (ENTRY_MAX * ROOT_HIGH) >>> (17 - z);
    longint    reach_low  = (ENTRY_MIN * ROOT_HIGH) >>> (17 - z);
    operands_t op;

    // At z = 0 the products end at the limits, so the targets beyond
    // them cannot be reached with a root in range.
    if (target > reach_high || target < reach_low)
      return;
    if (!find_operands(target, z, ROOT_HIGH - 997 * (target & 63) - 131 * z, entry, y)) begin
      mismatches++;
      $error("ginv_scale: no operands found for a result of %0d at z %0d", target, z);
      return;
    end
    limit_hits++;
    other = (entry == ENTRY_MIN) ? ENTRY_MAX : -entry;

    op = '{re: entry, im: other, conjugate: 1'b0, y: y, z: z};
    apply(op);
    op = '{re: other, im: entry, conjugate: 1'b0, y: y, z: z};
    apply(op);
    op = '{re: other, im: other, conjugate: 1'b1, y: y, z: z};
    apply(op);
  endtask

  task automatic run_limits();
    for (int z = 0; z < 8; z++) begin
      for (longint target = 131040; target <= 131085; target++)
        limit_case(target, z);
      for (longint target = -131085; target <= -131060; target++)
        limit_case(target, z);
    end
  endtask

  // ==========================================================
  // Corners and random operands
  // ==========================================================

  task automatic run_corners();
    longint    entries[8] = '{0, 1, -1, 2, -2, ENTRY_MAX, ENTRY_MIN, ENTRY_MIN + 1};
    longint    roots[5]   = '{ROOT_LOW, ROOT_LOW + 1, 92682, ROOT_HIGH - 1, ROOT_HIGH};
    operands_t op;

    for (int z = 0; z < 8; z++)
      foreach (roots[r])
        foreach (entries[a])
          foreach (entries[b])
            for (int c = 0; c < 2; c++) begin
              op = '{re: entries[a], im: entries[b], conjugate: c[0], y: roots[r], z: z};
              apply(op);
            end
  endtask

  function automatic longint random_entry(bit full_range);
    longint value = longint'($signed(18'($urandom)));
    if (!full_range)
      value = value >>> $urandom_range(0, 12);
    return value;
  endfunction

  task automatic run_random();
    operands_t op;
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      op.re        = random_entry(run % 2 == 0);
      op.im        = random_entry(run % 2 == 0);
      op.conjugate = $urandom_range(0, 1);
      op.y         = $urandom_range(ROOT_LOW, ROOT_HIGH);
      op.z         = $urandom_range(0, 7);
      apply(op);
    end
  endtask

  // ==========================================================
  // Main
  // ==========================================================

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    process::self().srandom(seed);

    repeat (2)
      @(posedge clk);
    run_limits();
    run_corners();
    run_random();
    flush();

    $display("NOTE ginv_scale_tb: %0d checks, %0d limit targets, %0d mismatches, seed %0d", checks, limit_hits,
             mismatches, seed);
    if (mismatches == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
