// ============================================================
// group_seq.sv   Candidate queue, prefetch and Gram schedule
// ============================================================
module group_seq (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cand_valid,
  output logic                  cand_ready,
  input  logic [33:0]           cand_data,
  output logic [8:0]            queued,

  output logic                  queue_ce,
  output logic                  queue_we,
  output logic [7:0]            queue_addr,
  output logic [33:0]           queue_wdata,
  input  logic [33:0]           queue_rdata,

  output logic                  table_ce,
  output logic                  table_we,
  output logic [6:0]            table_addr,
  output logic [63:0]           table_wdata,
  input  logic [35:0]           table_rdata,

  input  logic                  ut_req,
  input  logic                  ut_we,
  input  logic [6:0]            ut_addr,
  input  logic [63:0]           ut_wdata,
  output logic                  ut_gnt,

  input  logic [127:0]          user_en,
  input  logic [8:0]            res_room,
  output logic                  res_reserve,
  output logic                  res_reserve_last,

  output logic                  rd_en,
  output logic [2:0]            rd_bank,
  output logic [7:0]            rd_row,
  output logic [1:0]            rd_vreg,

  output logic                  ent_valid,
  output logic [3:0]            ent_idx,
  output logic [1:0]            ent_i,
  output logic [1:0]            ent_j,
  output logic                  ent_zero,
  output logic [3:0]            ent_sb,
  output logic                  ent_slot,
  output logic [1:0]            ent_size,

  output logic [1:0][1:0]       ctx_size,
  output logic [1:0]            ctx_invalid,
  output logic [1:0][2:0]       ctx_tag,
  output logic [1:0]            ctx_last,
  output logic [1:0]            ctx_first,
  output logic [1:0][3:0][6:0]  ctx_user,
  output logic [1:0][3:0][23:0] ctx_bytes,
  output logic [1:0][3:0][7:0]  ctx_backoff,
  output logic [1:0][3:0][3:0]  ctx_cap
);

  // A quiet start puts its first entry 5 cycles after the decision
  localparam logic [5:0] QUIET_CYCLES = 6'd45;

  // ------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------

  logic              accept;
  logic              in_valid;
  logic [33:0]       in_word;
  logic              in_drain;
  logic              in_valid_next;
  logic              bypass;
  logic              mem_write;
  logic [8:0]        mem_count;
  logic [8:0]        mem_count_next;
  logic              full_next;
  logic [7:0]        wr_ptr;
  logic [7:0]        rd_ptr;
  logic              queue_read;
  logic              queue_read_next;
  logic              queue_data_valid;

  logic              pf_valid;
  logic              pf_valid_next;
  logic              pf_load;
  logic [33:0]       pf_word;
  logic [2:0]        pf_step;
  logic              pf_invalid;
  logic              pf_ready;
  logic [3:0][6:0]   pf_user;
  logic [1:0]        pf_size;
  logic [3:0]        pf_used;
  logic [3:0][23:0]  pf_bytes;
  logic [3:0][7:0]   pf_backoff;
  logic [3:0][3:0]   pf_cap;
  logic              pf_duplicate;
  logic              pf_disabled;
  logic              table_read;
  logic [1:0]        capture_index;
  logic              capture_keep;

  logic              run;
  logic              pre;
  logic              pre_quick;
  logic              enter_run;
  logic              quiet;
  logic [5:0]        since_entry;
  logic [3:0]        sb;
  logic [3:0]        phase;
  logic              slot;
  logic              run_slot;
  logic              next_first;
  logic              start_point;
  logic              start;

  logic              read_active;
  logic [1:0]        read_user;
  logic [3:0]        read_sb;
  logic [1:0]        read_size;
  logic              read_used;
  logic [1:0]        entry_i;
  logic [1:0]        entry_j;
  logic [1:0]        entry_size;

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------

  assign accept    = cand_valid & cand_ready;
  assign in_drain  = in_valid & !queue_read;
  assign bypass    = in_drain & (mem_count == 9'd0) & !pf_valid & !queue_data_valid;
  assign mem_write = in_drain & !bypass;

  assign in_valid_next = accept | (in_valid & !in_drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
    end
  end

  // Loaded whenever ready, because the register is then empty or drains this cycle
  always_ff @(posedge clk) begin
    if (cand_ready) begin
      in_word <= cand_data;
    end
  end

  // ------------------------------------------------------------
  // Candidate queue
  // ------------------------------------------------------------

  // A queue read takes the port, so the input register waits and the port is not ready
  assign queue_ce    = queue_read | mem_write;
  assign queue_we    = mem_write;
  assign queue_addr  = queue_read ? rd_ptr : wr_ptr;
  assign queue_wdata = in_word;

  assign mem_count_next  = mem_count + {8'd0, mem_write} - {8'd0, queue_read};
  assign queue_read_next = !queue_read & !pf_valid_next & (mem_count_next != 9'd0);

  // The port valid arrives late, so it only selects between the two full tests
  assign full_next = in_valid_next ? (mem_count_next == 9'd255) : mem_count_next[8];

  // Ready comes out of reset set, since the top holds the port low during reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_count        <= 9'd0;
      queued           <= 9'd0;
      wr_ptr           <= 8'd0;
      rd_ptr           <= 8'd0;
      queue_read       <= 1'b0;
      queue_data_valid <= 1'b0;
      cand_ready       <= 1'b1;
    end else begin
      mem_count        <= mem_count_next;
      queued           <= mem_count + {8'd0, in_valid};
      queue_read       <= queue_read_next;
      queue_data_valid <= queue_read;
      cand_ready       <= !queue_read_next & !full_next;
      if (mem_write) begin
        wr_ptr <= wr_ptr + 8'd1;
      end
      if (queue_read) begin
        rd_ptr <= rd_ptr + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Prefetch register
  // ------------------------------------------------------------

  assign pf_load       = bypass | queue_data_valid;
  assign pf_valid_next = pf_load | (pf_valid & !start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      pf_step  <= 3'd0;
    end else begin
      pf_valid <= pf_valid_next;
      if (pf_load) begin
        pf_step <= 3'd0;
      end else if (pf_valid && pf_step != 3'd5) begin
        pf_step <= pf_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_load) begin
      pf_word <= bypass ? in_word : queue_rdata;
    end
  end

  assign pf_ready = pf_valid & (pf_step == 3'd5);

  // ------------------------------------------------------------
  // Candidate checks
  // ------------------------------------------------------------

  assign pf_size = pf_word[29:28];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pf_user[k] = pf_word[7*k +: 7];
      pf_used[k] = 3'(k) <= {1'b0, pf_size} + 3'd1;
    end
  end

  always_comb begin
    pf_duplicate = 1'b0;
    pf_disabled  = 1'b0;
    for (int a = 0; a < 4; a++) begin
      if (pf_used[a] && !user_en[pf_user[a]]) begin
        pf_disabled = 1'b1;
      end
      for (int b = 0; b < a; b++) begin
        if (pf_used[a] && pf_user[a] == pf_user[b]) begin
          pf_duplicate = 1'b1;
        end
      end
    end
  end

  // Checked once, in the first cycle of the prefetch
  always_ff @(posedge clk) begin
    if (pf_valid && pf_step == 3'd0) begin
      pf_invalid <= (pf_size == 2'd3) | pf_duplicate | pf_disabled;
    end
  end

  // ------------------------------------------------------------
  // User table reads
  // ------------------------------------------------------------

  // Steps 0 to 3 read users 0 to 3, steps 1 to 4 capture them
  assign table_read  = pf_valid & !pf_step[2] & pf_used[pf_step[1:0]];
  assign ut_gnt      = ut_req & !table_read;
  assign table_ce    = table_read | ut_req;
  assign table_we    = ut_gnt & ut_we;
  assign table_addr  = table_read ? pf_user[pf_step[1:0]] : ut_addr;
  assign table_wdata = ut_wdata;

  assign capture_index = 2'(pf_step - 3'd1);
  assign capture_keep  = pf_used[capture_index] & !pf_invalid;

  always_ff @(posedge clk) begin
    if (pf_valid && pf_step != 3'd0 && pf_step != 3'd5) begin
      pf_bytes[capture_index]   <= capture_keep ? table_rdata[23:0]  : 24'd0;
      pf_backoff[capture_index] <= capture_keep ? table_rdata[31:24] : 8'd0;
      pf_cap[capture_index]     <= capture_keep ? table_rdata[35:32] : 4'd0;
    end
  end

  // ------------------------------------------------------------
  // Candidate start
  // ------------------------------------------------------------

  // The next candidate starts in time for its reads in the last subband, or when idle
  assign start_point = (run & (sb == 4'd15) & (phase == 4'd4)) |
                       (!run & !pre & (quiet | (phase == 4'd4)));
  assign start       = start_point & pf_ready & (res_room >= 9'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot             <= 1'b0;
      next_first       <= 1'b1;
      res_reserve      <= 1'b0;
      res_reserve_last <= 1'b0;
    end else begin
      res_reserve      <= start;
      res_reserve_last <= start & pf_word[33];
      if (start) begin
        slot       <= !slot;
        next_first <= pf_word[33];
      end
    end
  end

  // ------------------------------------------------------------
  // Context slots
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      ctx_size[!slot]    <= pf_size;
      ctx_invalid[!slot] <= pf_invalid;
      ctx_tag[!slot]     <= pf_word[32:30];
      ctx_last[!slot]    <= pf_word[33];
      ctx_first[!slot]   <= next_first;
      ctx_user[!slot]    <= pf_user;
      ctx_bytes[!slot]   <= pf_bytes;
      ctx_backoff[!slot] <= pf_backoff;
      ctx_cap[!slot]     <= pf_cap;
    end
  end

  // ------------------------------------------------------------
  // Subband and entry counters
  // ------------------------------------------------------------

  // The counters run one cycle ahead of the registered read and entry outputs.
  // The phase keeps counting while idle, because the solver needs the first entries
  // of two subbands a multiple of 10 cycles apart unless 50 or more cycles lie between.
  // A quiet start reads in phases 5 to 8 and goes straight to phase 0, because each
  // vector register is loaded before the first entry that uses it.
  assign enter_run = pre & (phase == (pre_quick ? 4'd8 : 4'd9));
  assign quiet     = since_entry == QUIET_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else if (start && !run && quiet) begin
      phase <= 4'd5;
    end else if (enter_run || phase == 4'd9) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run       <= 1'b0;
      pre       <= 1'b0;
      pre_quick <= 1'b0;
      sb        <= 4'd0;
      run_slot  <= 1'b0;
    end else if (pre) begin
      if (enter_run) begin
        pre      <= 1'b0;
        run      <= 1'b1;
        sb       <= 4'd0;
        run_slot <= slot;
      end
    end else if (run) begin
      if (phase == 4'd9) begin
        if (sb != 4'd15) begin
          sb <= sb + 4'd1;
        end else if (slot != run_slot) begin
          sb       <= 4'd0;
          run_slot <= slot;
        end else begin
          run <= 1'b0;
        end
      end
    end else if (start) begin
      pre       <= 1'b1;
      pre_quick <= quiet;
    end
  end

  // Cycles since the last first entry of a subband, held at the quiet limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_entry <= QUIET_CYCLES;
    end else if (run && phase == 4'd0) begin
      since_entry <= 6'd1;
    end else if (!quiet) begin
      since_entry <= since_entry + 6'd1;
    end
  end

  // ------------------------------------------------------------
  // Bank reads
  // ------------------------------------------------------------

  // Phases 5 to 8 read the next subband, or subband 0 of the candidate that has just started
  assign read_active = (phase >= 4'd5) & (phase <= 4'd8) &
                       (pre | (run & ((sb != 4'd15) | (slot != run_slot))));
  assign read_user   = 2'(phase - 4'd5);
  assign read_sb     = (pre | (sb == 4'd15)) ? 4'd0 : sb + 4'd1;
  assign read_size   = ctx_size[slot];
  assign read_used   = {1'b0, read_user} <= {1'b0, read_size} + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= read_active & read_used & !ctx_invalid[slot];
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= read_sb[2:0];
    rd_row  <= {read_sb[3], ctx_user[slot][read_user]};
    rd_vreg <= read_user;
  end

  // ------------------------------------------------------------
  // Entry commands
  // ------------------------------------------------------------

  always_comb begin
    case (phase)
      4'd0:    {entry_i, entry_j} = {2'd0, 2'd0};
      4'd1:    {entry_i, entry_j} = {2'd1, 2'd0};
      4'd2:    {entry_i, entry_j} = {2'd2, 2'd0};
      4'd3:    {entry_i, entry_j} = {2'd3, 2'd0};
      4'd4:    {entry_i, entry_j} = {2'd1, 2'd1};
      4'd5:    {entry_i, entry_j} = {2'd2, 2'd1};
      4'd6:    {entry_i, entry_j} = {2'd3, 2'd1};
      4'd7:    {entry_i, entry_j} = {2'd2, 2'd2};
      4'd8:    {entry_i, entry_j} = {2'd3, 2'd2};
      default: {entry_i, entry_j} = {2'd3, 2'd3};
    endcase
  end

  assign entry_size = ctx_size[run_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= 1'b0;
    end else begin
      ent_valid <= run;
    end
  end

  // Entry i is never below entry j, so an unused j implies an unused i
  always_ff @(posedge clk) begin
    ent_idx  <= phase;
    ent_i    <= entry_i;
    ent_j    <= entry_j;
    ent_zero <= ctx_invalid[run_slot] | ({1'b0, entry_i} > {1'b0, entry_size} + 3'd1);
    ent_sb   <= sb;
    ent_slot <= run_slot;
    ent_size <= entry_size;
  end

endmodule
