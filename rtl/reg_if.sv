// ============================================================
// reg_if.sv   Register port, thresholds, enables, user table access
// ============================================================
module reg_if (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_reg,
  input  logic                 rst_reg_n,

  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  output logic                 ut_req,
  output logic                 ut_we,
  output logic [6:0]           ut_addr,
  output logic [63:0]          ut_wdata,
  input  logic                 ut_gnt,
  input  logic [63:0]          ut_rdata,

  output logic [127:0]         user_en,
  output logic [13:0][11:0]    thr_active,
  input  logic                 thr_idle,
  input  logic [8:0]           queued,
  input  logic [8:0]           res_held
);

  localparam logic [31:0] ID_VALUE = 32'h4F47_5250;

  localparam logic [13:0][11:0] THR_RESET = {
    12'd152, 12'd144, 12'd132, 12'd124, 12'd112, 12'd104, 12'd88,
    12'd80,  12'd72,  12'd56,  12'd44,  12'd32,  12'd20,  12'd8
  };

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE_ACCESS,
    TABLE_DATA,
    COMMIT_WAIT,
    DONE
  } state_t;

  logic               req_in;
  logic               we_in;
  logic [11:0]        addr_in;
  logic [31:0]        wdata_in;

  state_t             state;
  logic               request;
  logic               done;
  logic               access_we;
  logic [11:0]        access_addr;
  logic [31:0]        access_wdata;
  logic [31:0]        read_data;
  logic [31:0]        read_value;
  logic [31:0]        low_word;
  logic [13:0][11:0]  thr_shadow;

  logic               sel_id;
  logic               sel_commit;
  logic               sel_status;
  logic               sel_shadow;
  logic               sel_active;
  logic               sel_enable;
  logic               sel_user;
  logic [3:0]         thr_index;
  logic [1:0]         enable_word;

  logic               done_sync;

  // ------------------------------------------------------------
  // Port inputs in clk_reg
  // ------------------------------------------------------------

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  // The fields are held from the rise of req_in until a cycle after its fall, which
  // is later than the synchronized request can still be high in clk_core. They
  // have no reset, so that rst_reg_n never changes them under a core capture.
  always_ff @(posedge clk_reg) begin
    if (!req_in) begin
      we_in    <= reg_we;
      addr_in  <= reg_addr;
      wdata_in <= reg_wdata;
    end
  end

  // ------------------------------------------------------------
  // Request into clk_core
  // ------------------------------------------------------------

  sync_2ff u_sync_req (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req_in),
    .q     (request)
  );

  always_ff @(posedge clk_core) begin
    if (state == IDLE && request && !done) begin
      access_we    <= we_in;
      access_addr  <= addr_in;
      access_wdata <= wdata_in;
    end
  end

  // ------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------

  assign thr_index   = access_addr[3:0];
  assign enable_word = access_addr[1:0];
  assign sel_id      = access_addr == 12'h000;
  assign sel_commit  = access_addr == 12'h001;
  assign sel_status  = access_addr == 12'h002;
  assign sel_shadow  = access_addr[11:4] == 8'h01 && thr_index <= 4'd13;
  assign sel_active  = access_addr[11:4] == 8'h02 && thr_index <= 4'd13;
  assign sel_enable  = access_addr[11:2] == 10'h00C;
  assign sel_user    = access_addr[11:8] == 4'h8;

  // ------------------------------------------------------------
  // Read mux
  // ------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_status) begin
      read_value = {7'd0, res_held, 7'd0, queued};
    end
    for (int m = 0; m < 14; m++) begin
      if (sel_shadow && thr_index == 4'(m)) begin
        read_value = {20'd0, thr_shadow[m]};
      end
      if (sel_active && thr_index == 4'(m)) begin
        read_value = {20'd0, thr_active[m]};
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (sel_enable && enable_word == 2'(w)) begin
        read_value = user_en[32*w +: 32];
      end
    end
  end

  // ------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && !done) begin
            state <= EXECUTE;
          end else if (!request) begin
            done <= 1'b0;
          end
        end
        EXECUTE: begin
          if (sel_user && (access_addr[0] || !access_we)) begin
            state <= TABLE_ACCESS;
          end else if (access_we && sel_commit && access_wdata[0]) begin
            state <= COMMIT_WAIT;
          end else begin
            state <= DONE;
          end
        end
        TABLE_ACCESS: begin
          if (ut_gnt) begin
            state <= access_we ? DONE : TABLE_DATA;
          end
        end
        TABLE_DATA: begin
          state <= DONE;
        end
        COMMIT_WAIT: begin
          if (thr_idle) begin
            state <= DONE;
          end
        end
        // DONE
        default: begin
          done  <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Read data, held until the next read
  // ------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_data <= 32'd0;
    end else if (state == EXECUTE && !access_we && !sel_user) begin
      read_data <= read_value;
    end else if (state == TABLE_DATA) begin
      read_data <= access_addr[0] ? ut_rdata[63:32] : ut_rdata[31:0];
    end
  end

  // ------------------------------------------------------------
  // Writable registers
  // ------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      thr_shadow <= THR_RESET;
      thr_active <= THR_RESET;
      user_en    <= '0;
      low_word   <= 32'd0;
    end else begin
      if (state == EXECUTE && access_we) begin
        for (int m = 0; m < 14; m++) begin
          if (sel_shadow && thr_index == 4'(m)) begin
            thr_shadow[m] <= access_wdata[11:0];
          end
        end
        for (int w = 0; w < 4; w++) begin
          if (sel_enable && enable_word == 2'(w)) begin
            user_en[32*w +: 32] <= access_wdata;
          end
        end
        if (sel_user && !access_addr[0]) begin
          low_word <= access_wdata;
        end
      end
      if (state == COMMIT_WAIT && thr_idle) begin
        thr_active <= thr_shadow;
      end
    end
  end

  // ------------------------------------------------------------
  // User table request
  // ------------------------------------------------------------

  assign ut_req   = state == TABLE_ACCESS;
  assign ut_we    = access_we;
  assign ut_addr  = access_addr[7:1];
  assign ut_wdata = {access_wdata, low_word};

  // ------------------------------------------------------------
  // Acknowledge in clk_reg
  // ------------------------------------------------------------

  sync_2ff u_sync_done (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (done),
    .q     (done_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= done_sync;
    end
  end

  // Core read data is held while done is high
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_rdata <= 32'd0;
    end else if (done_sync && !reg_ack && !we_in) begin
      reg_rdata <= read_data;
    end
  end

endmodule
