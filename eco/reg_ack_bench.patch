Bench: register acknowledge cases, selected by +test=reg_late_core_read, reg_late_core_write,
reg_core_reset_sweep and reg_reg_reset_busy. The first two run clk_reg from 0.4 ns with rst_reg_n
low for 7 cycles and clk_core from 137.1 ns at 931 ps with rst_core_n low for its first 6 cycles,
with u_reg.done deposited high, and raise the first access (a read of THRESH_SHADOW[2] or a write
of 0x8D5 to THRESH_SHADOW[8]) in the first clk_reg cycle after both resets; every register is read
back at the end. The sweep puts a 4-cycle rst_core_n, rst_reg_n or both at every core cycle from
the rise of reg_req to 16 cycles past the fall of reg_ack (at least 64) of a threshold read, a
threshold write, a COMMIT with candidates running, a USER_HIGH write and a user table read, and
follows each reset with an access in the first clk_reg cycle after it. reg_reg_reset_busy puts a
4-cycle and an 8-cycle rst_reg_n on a COMMIT that the core holds in COMMIT_WAIT while candidates
run, and follows it in the first clk_reg cycle after the reset with a read of THRESH_SHADOW[2] or
a write of THRESH_SHADOW[8] and its read-back, then repeats the COMMIT. At 1.06 GHz no access
keeps the core out of IDLE for more than a few cycles, so clk_core runs at 200 ns around the
COMMIT. The core must still be out of IDLE when the reset ends and when a request raised after
it could reach the core, and a trial that misses this prints a REG_ACK SETUP error line. A watch
on the port and on the state and access registers of u_reg checks every access, and each failure
is an $error line beginning REG_ACK FAIL with the trial, the access and what was seen. An access
that rst_reg_n took from the master may still be finished by the core once after the next
request has risen. The runs reach inside the design, so they stay out of the sign-off bench and
out of GATE_SIM builds. The patch applies after eco/bench.patch, with or without
eco/powerup.patch, whose lines it does not touch.

--- a/tb/opah_grp_tb.sv
+++ b/tb/opah_grp_tb.sv
@@ -1317,6 +1317,12 @@
   endtask
 
   task automatic power_on_reset();
+`ifndef GATE_SIM
+    if (test_name == "reg_late_core_read" || test_name == "reg_late_core_write") begin
+      power_up_late_core();
+      return;
+    end
+`endif
     #0.05;
     rst_core_n = 1'b0;
     rst_tx_n   = 1'b0;
@@ -2777,6 +2783,943 @@
     wait_drained(3000);
   endtask
 
+`ifndef GATE_SIM
+  // ==========================================================
+  // Run: register acknowledge after a late core clock and core resets
+  // ==========================================================
+
+  // Port watch
+  typedef struct {
+    bit          we;
+    logic [11:0] addr;
+    logic [31:0] wdata;
+    string       label;
+    string       trial;
+    int          acks;
+    int          performs;
+    bit          met_core;
+    bit          met_reg;
+  } port_access_t;
+
+  bit           ack_watch       = 1'b0;
+  bit           ack_fall_watch  = 1'b0;
+  string        watch_trial     = "power-up";
+  string        master_label    = "";
+  port_access_t access_now;
+  port_access_t access_dropped;
+  bit           any_request     = 1'b0;
+  bit           any_dropped     = 1'b0;
+  bit           access_open     = 1'b0;
+  string        last_performed  = "nothing";
+  int           ack_faults      = 0;
+  int           twice_performed = 0;
+
+  function automatic string register_name(logic [11:0] addr);
+    if (addr == 12'h000)
+      return "ID";
+    if (addr == 12'h001)
+      return "COMMIT";
+    if (addr == 12'h002)
+      return "STATUS";
+    if (addr == 12'h003)
+      return "REVISION";
+    if (addr >= 12'h010 && addr <= 12'h01D)
+      return $sformatf("THRESH_SHADOW[%0d]", addr - 12'h010);
+    if (addr >= 12'h020 && addr <= 12'h02D)
+      return $sformatf("THRESH_ACTIVE[%0d]", addr - 12'h020);
+    if (addr >= 12'h030 && addr <= 12'h033)
+      return $sformatf("USER_EN[%0d]", addr - 12'h030);
+    if (addr[11:8] == 4'h8)
+      return $sformatf("%s[%0d]", addr[0] ? "USER_HIGH" : "USER_LOW", addr[7:1]);
+    return $sformatf("address %h", addr);
+  endfunction
+
+  function automatic string access_name(bit we, logic [11:0] addr, logic [31:0] wdata);
+    if (we)
+      return $sformatf("write of %h to %s", wdata, register_name(addr));
+    return $sformatf("read of %s", register_name(addr));
+  endfunction
+
+  function automatic string access_place(port_access_t a);
+    return $sformatf("%s: %s", a.trial, a.label);
+  endfunction
+
+  // Every failure of these runs ends here, with the trial, the access and what was seen. The
+  // count and first place of each check, and the sweep offsets it failed at, go to the summary.
+  int    check_count  [string];
+  string check_first  [string];
+  int    check_offset [string][$];
+  int    sweep_offset = -1;
+
+  function automatic void ack_fault(string check, string place, string seen = "");
+    errors++;
+    ack_faults++;
+    $error("REG_ACK FAIL %0.3f ns: %s: %s: %s%s", $realtime, test_name, place, check, seen);
+    if (!check_count.exists(check)) begin
+      check_count[check] = 0;
+      check_first[check] = $sformatf("%0.3f ns, %s", $realtime, place);
+    end
+    check_count[check]++;
+    if (sweep_offset >= 0 && (check_offset[check].size() == 0 || check_offset[check][$] != sweep_offset))
+      check_offset[check].push_back(sweep_offset);
+  endfunction
+
+  // Counts of the last access, taken when the next request rises
+  function automatic void close_access();
+    int    most;
+    string check;
+
+    if (!any_request)
+      return;
+    most  = access_now.met_core ? 2 : 1;
+    check = access_now.met_core ? "performed more than twice" : "performed more than once";
+    if ((access_now.acks > 0 || access_now.met_reg) && access_now.performs > most)
+      ack_fault(check, access_place(access_now), $sformatf(" (%0d times)", access_now.performs));
+    if (access_now.acks > 0 && access_now.performs == 2 && access_now.met_core)
+      twice_performed++;
+  endfunction
+
+  // Accesses completed by the core: state DONE (5 in reg_if) at an edge with the core out of reset
+  always @(posedge clk_core) begin
+    if (ack_watch && dut.u_reg.rst_core_n === 1'b1 && dut.u_reg.state === 3'd5) begin
+      logic        we;
+      logic [11:0] addr;
+      logic [31:0] wdata;
+      string       name;
+
+      we    = dut.u_reg.access_we;
+      addr  = dut.u_reg.access_addr;
+      wdata = dut.u_reg.access_wdata;
+      name  = access_name(we, addr, wdata);
+      if (!any_request)
+        ack_fault("performed before any request", watch_trial, $sformatf(" (%s)", name));
+      else if (we === access_now.we && addr === access_now.addr && (!we || wdata === access_now.wdata)) begin
+        if (access_now.acks > 0 && !access_now.met_core)
+          ack_fault("performed again after its acknowledge", access_place(access_now));
+        else
+          access_now.performs++;
+      end
+      else if (any_dropped && we === access_dropped.we && addr === access_dropped.addr &&
+               (!we || wdata === access_dropped.wdata)) begin
+        access_dropped.performs++;
+        if (access_dropped.performs > 1)
+          ack_fault("performed more than once", access_place(access_dropped),
+                    $sformatf(" (%0d times, the last while %s was %s)", access_dropped.performs,
+                              access_now.label, access_open ? "outstanding" : "the last one"));
+      end
+      else begin
+        ack_fault("performed an access other than the request", access_place(access_now),
+                  $sformatf(" (%s, while this request was %s)", name, access_open ? "outstanding" : "the last one"));
+      end
+      last_performed = $sformatf("%s at %0.3f ns", name, $realtime);
+    end
+  end
+
+  always @(negedge rst_core_n)
+    if (access_open)
+      access_now.met_core = 1'b1;
+
+  // Samples of the previous rising edge of clk_reg. From the first edge that takes rst_reg_n low
+  // until the domain is out of reset again, the master is in reset and the checks of reg_ack and
+  // reg_rdata wait. An acknowledge seen at that first edge was raised before the pin fell.
+  logic        ack_before   = 1'b0;
+  logic        req_before   = 1'b0;
+  logic [31:0] rdata_before = '0;
+  bit          live_before  = 1'b0;
+  bit          reg_gap      = 1'b1;
+  int          fall_edges   = 0;
+
+  always @(posedge clk_reg) begin
+    string place;
+
+    place = any_request ? access_place(access_now) : watch_trial;
+    if (reg_gap && reg_live && !live_before) begin
+      reg_gap = 1'b0;
+      if (ack_watch && reg_rdata !== 32'h0)
+        ack_fault("reg_rdata not zero after rst_reg_n", place, $sformatf(" (%h)", reg_rdata));
+    end
+
+    if (ack_watch) begin
+      // new request
+      if (reg_req === 1'b1 && req_before !== 1'b1) begin
+        close_access();
+        // The core can still finish an access that rst_reg_n took from the master after the
+        // next request has risen. It is held here, so that it may be performed once at most.
+        any_dropped = any_request && access_now.met_reg && access_now.acks == 0;
+        if (any_dropped)
+          access_dropped = access_now;
+        access_now.we       = reg_we;
+        access_now.addr     = reg_addr;
+        access_now.wdata    = reg_wdata;
+        access_now.label    = master_label != "" ? master_label
+                              : $sformatf("bench %s", access_name(reg_we, reg_addr, reg_wdata));
+        access_now.trial    = watch_trial;
+        access_now.acks     = 0;
+        access_now.performs = 0;
+        access_now.met_core = !rst_core_n;
+        access_now.met_reg  = !rst_reg_n;
+        any_request = 1'b1;
+        access_open = 1'b1;
+        place = access_place(access_now);
+        if (!reg_gap && reg_ack === 1'b1)
+          ack_fault("reg_ack already high when reg_req rose", place);
+      end
+
+      // acknowledge
+      if (!reg_gap && reg_ack === 1'b1 && ack_before !== 1'b1) begin
+        if (!any_request) begin
+          ack_fault("reg_ack rose before any request", place);
+        end
+        else if (reg_req !== 1'b1 || req_before !== 1'b1) begin
+          ack_fault("reg_ack rose with reg_req low", place);
+        end
+        else begin
+          access_now.acks++;
+          if (access_now.acks > 1)
+            ack_fault("acknowledged more than once", place, $sformatf(" (%0d times)", access_now.acks));
+          if (access_now.met_reg)
+            ack_fault("acknowledged although rst_reg_n met it", place);
+          if (access_now.performs == 0)
+            ack_fault("acknowledged before the core performed it", place,
+                      $sformatf(" (last performed: %s)", last_performed));
+        end
+      end
+      if (!reg_gap && reg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1)
+        ack_fault("reg_ack fell while reg_req was high", place);
+      if (reg_req === 1'b1)
+        fall_edges = 0;
+      else if (fall_edges < 1000)
+        fall_edges++;
+      // The fall within two cycles is held in the late-core runs only. The sweeps check the
+      // counts and data of accesses around resets, and the released RTL takes up to five.
+      if (ack_fall_watch && !reg_gap && any_request && fall_edges == 3 && reg_ack === 1'b1)
+        ack_fault("reg_ack still high two clk_reg cycles after reg_req fell", place);
+      if (reg_req === 1'b0 && reg_ack === 1'b0)
+        access_open = 1'b0;
+
+      // read data
+      if (!reg_gap && reg_rdata !== rdata_before &&
+          !(reg_ack === 1'b1 && ack_before !== 1'b1 && reg_req === 1'b1 && any_request && !access_now.we))
+        ack_fault("reg_rdata changed outside the acknowledge of a read", place,
+                  $sformatf(" (%h to %h)", rdata_before, reg_rdata));
+    end
+
+    if (rst_reg_n !== 1'b1) begin
+      reg_gap = 1'b1;
+      if (access_open && access_now.acks == 0)
+        access_now.met_reg = 1'b1;
+    end
+    ack_before   = reg_ack;
+    req_before   = reg_req;
+    rdata_before = reg_rdata;
+    live_before  = reg_live;
+  end
+
+  // Port master
+  int      ack_wait_limit = 200;
+  realtime master_rise    = 0.0;
+  realtime master_ack     = 0.0;
+  realtime master_end     = 0.0;
+
+  // One handshake, raised at a falling edge of clk_reg with reg_ack low, or at the next one when
+  // the port has just powered up and reg_ack is taken as low. The master drops reg_req a given
+  // number of cycles after it sees reg_ack, or when it sees rst_reg_n low first, since it shares
+  // that reset.
+  task automatic master_access(bit we, logic [11:0] addr, logic [31:0] wdata, string label, bit at_power_up,
+                               output bit acked, output logic [31:0] rdata, input int hold = 0);
+    int waited;
+    string place;
+
+    place = $sformatf("%s: %s", watch_trial, label);
+    acked = 1'b0;
+    rdata = 'x;
+    waited = 0;
+    do begin
+      @(negedge clk_reg);
+      waited++;
+    end while (!at_power_up && reg_ack !== 1'b0 && waited < ack_wait_limit);
+    if (!at_power_up && reg_ack !== 1'b0)
+      ack_fault("reg_ack high without a request", place, $sformatf(" (%b for %0d clk_reg cycles)", reg_ack, waited));
+
+    master_label = label;
+    reg_we       = we;
+    reg_addr     = addr;
+    reg_wdata    = wdata;
+    reg_req      = 1'b1;
+    master_rise  = $realtime;
+    waited = 0;
+    forever begin
+      @(posedge clk_reg);
+      waited++;
+      if (reg_ack === 1'b1) begin
+        acked      = 1'b1;
+        rdata      = reg_rdata;
+        master_ack = $realtime;
+        repeat (hold)
+          @(posedge clk_reg);
+        break;
+      end
+      if (rst_reg_n !== 1'b1)
+        break;
+      if (waited == ack_wait_limit) begin
+        ack_fault("no reg_ack", place, $sformatf(" (within %0d clk_reg cycles)", ack_wait_limit));
+        break;
+      end
+    end
+
+    @(negedge clk_reg);
+    reg_req   = 1'b0;
+    reg_we    = 1'(regjunk.rnd());
+    reg_addr  = 12'(regjunk.rnd());
+    reg_wdata = regjunk.rnd();
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < ack_wait_limit) begin
+      @(posedge clk_reg);
+      waited++;
+    end
+    if (reg_ack !== 1'b0)
+      ack_fault("reg_ack high without a request", place,
+                $sformatf(" (%b %0d clk_reg cycles after reg_req fell)", reg_ack, waited));
+    master_end   = $realtime;
+    master_label = "";
+  endtask
+
+  // The model takes a write once it is acknowledged
+  function automatic void model_write(logic [11:0] addr, logic [31:0] data);
+    if (addr >= 12'h010 && addr <= 12'h01D)
+      shadow_model[addr - 12'h010] = data[11:0];
+    else if (addr >= 12'h030 && addr <= 12'h033)
+      en_model[addr - 12'h030] = data;
+    else if (addr[11:8] == 4'h8 && !addr[0])
+      held_low = data;
+    else if (addr[11:8] == 4'h8 && addr[0]) begin
+      utab_model[addr[7:1]] = {data, held_low};
+      utab_known[addr[7:1]] = 1'b1;
+    end
+  endfunction
+
+  task automatic checked_write(logic [11:0] addr, logic [31:0] data, string label, bit at_power_up = 1'b0);
+    bit acked;
+    logic [31:0] value;
+
+    master_access(1'b1, addr, data, label, at_power_up, acked, value);
+    if (acked)
+      model_write(addr, data);
+  endtask
+
+  task automatic checked_read(logic [11:0] addr, string label, bit at_power_up = 1'b0);
+    bit acked;
+    logic [31:0] value;
+    logic [31:0] expected;
+
+    master_access(1'b0, addr, regjunk.rnd(), label, at_power_up, acked, value);
+    if (!reg_expect(addr, expected))
+      expected = 32'h0;
+    if (acked && value !== expected)
+      ack_fault("wrong read data", $sformatf("%s: %s", watch_trial, label),
+                $sformatf(" (%h, expected %h)", value, expected));
+  endtask
+
+  // Every register of the map against the model, STATUS on an idle block
+  task automatic readback_all(string when);
+    logic [11:0] addr [$];
+
+    for (int a = 0; a < 4; a++)
+      addr.push_back(12'(a));
+    for (int m = 0; m < 14; m++)
+      addr.push_back(12'h010 + 12'(m));
+    for (int m = 0; m < 14; m++)
+      addr.push_back(12'h020 + 12'(m));
+    for (int w = 0; w < 4; w++)
+      addr.push_back(12'h030 + 12'(w));
+    foreach (addr[i])
+      checked_read(addr[i], $sformatf("read-back of %s %s", register_name(addr[i]), when));
+  endtask
+
+  function automatic bit one_of(logic [31:0] value, logic [31:0] allowed [$]);
+    foreach (allowed[i])
+      if (value === allowed[i])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic string allowed_text(logic [31:0] allowed [$]);
+    string text;
+    text = "";
+    foreach (allowed[i])
+      text = {text, i == 0 ? "" : " or ", $sformatf("%h", allowed[i])};
+    return text;
+  endfunction
+
+  // ----------------------------------------------------------
+  // clk_core starting after the clk_reg reset
+  // ----------------------------------------------------------
+
+  logic    core_clock_late  = 1'b0;
+  logic    reg_clock_late   = 1'b0;
+  realtime core_clock_start = 137.1;
+  realtime reg_clock_start  = 0.4;
+
+  // Both clocks are forced from generators of their own, clk_reg from 0.4 ns and clk_core from
+  // 137.1 ns at 931 ps, each from its first rising edge. rst_reg_n is held for 7 clk_reg cycles
+  // and rst_core_n, low from power-up, for 6 core cycles after its clock starts. The core's done
+  // register powers up high.
+  task automatic power_up_late_core();
+    core_period = 0.931;
+    force clk_core = core_clock_late;
+    force clk_reg  = reg_clock_late;
+    dut.u_reg.done = 1'b1;
+    rst_core_n     = 1'b0;
+    rst_tx_n       = 1'b0;
+    rst_reg_n      = 1'b0;
+    ack_watch      = 1'b1;
+    ack_fall_watch = 1'b1;
+    fork
+      begin
+        #(reg_clock_start);
+        forever begin
+          reg_clock_late = 1'b1;
+          #(reg_period / 2.0);
+          reg_clock_late = 1'b0;
+          #(reg_period / 2.0);
+        end
+      end
+      begin
+        #(core_clock_start);
+        forever begin
+          core_clock_late = 1'b1;
+          #(core_period / 2.0);
+          core_clock_late = 1'b0;
+          #(core_period / 2.0);
+        end
+      end
+    join_none
+
+    fork
+      begin
+        repeat (7)
+          @(posedge clk_reg);
+        #(reg_period * 0.3);
+        clear_of_edges();
+        rst_reg_n = 1'b1;
+      end
+      begin
+        repeat (4)
+          @(posedge clk_tx);
+        #(tx_period * 0.3);
+        clear_of_edges();
+        rst_tx_n = 1'b1;
+      end
+      begin
+        repeat (6)
+          @(posedge clk_core);
+        #(core_period * 0.3);
+        clear_of_edges();
+        rst_core_n = 1'b1;
+      end
+    join
+    note($sformatf("clk_reg from %0.3f ns, clk_core from %0.3f ns, both resets released",
+                   reg_clock_start, core_clock_start));
+  endtask
+
+  // The first access follows in the first clk_reg cycle after both resets. A read first reads
+  // THRESH_SHADOW[2] at its reset value, a write first writes 0x8D5 to THRESH_SHADOW[8].
+  task automatic run_reg_late_core(bit write_first);
+    reg_lock_get();
+    if (write_first) begin
+      watch_trial = "write first after a late clk_core";
+      checked_write(12'h018, 32'h0000_08D5, "first access, write of 000008D5 to THRESH_SHADOW[8]", 1'b1);
+      checked_read(12'h012, "read of THRESH_SHADOW[2] after the first write");
+    end
+    else begin
+      watch_trial = "read first after a late clk_core";
+      checked_read(12'h012, "first access, read of THRESH_SHADOW[2]", 1'b1);
+      checked_write(12'h018, 32'h0000_08D5, "write of 000008D5 to THRESH_SHADOW[8] after the first read");
+    end
+    checked_read(12'h018, "read-back of THRESH_SHADOW[8]");
+    readback_all("at the end");
+    reg_lock = 1'b0;
+    close_access();
+    check_summary();
+    note($sformatf("%s: %0d register-port failures", test_name, ack_faults));
+  endtask
+
+  // ----------------------------------------------------------
+  // Core and register resets across an access
+  // ----------------------------------------------------------
+
+  localparam int MEET_READ        = 0;
+  localparam int MEET_WRITE       = 1;
+  localparam int MEET_COMMIT      = 2;
+  localparam int MEET_TABLE_WRITE = 3;
+  localparam int MEET_TABLE_READ  = 4;
+
+  string meet_name [5] = '{"read of THRESH_SHADOW[5]", "write of THRESH_SHADOW[11]",
+                          "COMMIT write with candidates running", "USER_HIGH write",
+                          "user table read"};
+  string reset_name [3] = '{"rst_core_n", "rst_reg_n", "both resets"};
+  int    trial_count = 0;
+
+  // A reset for four cycles of its own clock, 0.3 core periods after the core edge that lies
+  // offset edges after the first one following the rise of reg_req
+  task automatic sweep_reset(int mode, int offset);
+    @(posedge reg_req);
+    @(posedge clk_core);
+    repeat (offset)
+      @(posedge clk_core);
+    #(core_period * 0.3);
+    clear_of_edges();
+    if (mode != HS_REG)
+      rst_core_n = 1'b0;
+    if (mode != HS_CORE)
+      rst_reg_n = 1'b0;
+    fork
+      if (mode != HS_REG) begin
+        #(core_period * 4.0);
+        clear_of_edges();
+        rst_core_n = 1'b1;
+      end
+      if (mode != HS_CORE) begin
+        #(reg_period * 4.0);
+        clear_of_edges();
+        rst_reg_n = 1'b1;
+      end
+    join
+  endtask
+
+  // The meeting access with a reset at offset (none for a negative offset), an access in the
+  // first clk_reg cycle after the reset and the read-backs. The meeting access holds reg_req for
+  // 0 to 2 cycles after its acknowledge. span gives its request rise to acknowledge fall in core
+  // cycles.
+  task automatic sweep_trial(int kind, int mode, int offset, bit write_follow, output int span);
+    logic [11:0] addr;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] low;
+    logic [31:0] allowed [$];
+    logic [31:0] read_allowed [$];
+    thresholds_t commit_set;
+    bit          we;
+    bit          acked;
+    bit          met_core;
+    int          set;
+    int          u;
+    int          commit_index [2] = '{3, 9};
+    string       meeting;
+
+    trial_count++;
+    u = 64 + trial_count % 64;
+    if (offset < 0)
+      watch_trial = $sformatf("%s without a reset", meet_name[kind]);
+    else
+      watch_trial = $sformatf("%s at core cycle %0d of a %s, %s follow-up", reset_name[mode], offset,
+                              meet_name[kind], write_follow ? "write" : "read");
+    met_core = offset >= 0 && mode != HS_REG;
+
+    // preparation
+    checked_write(12'h012, 32'h100 + 32'(trial_count % 1024), "preparation write of THRESH_SHADOW[2]");
+    allowed.delete();
+    read_allowed.delete();
+    case (kind)
+      MEET_READ: begin
+        checked_write(12'h015, 32'h600 + 32'(trial_count % 512), "preparation write of THRESH_SHADOW[5]");
+        we   = 1'b0;
+        addr = 12'h015;
+        data = regjunk.rnd();
+        read_allowed.push_back({20'h0, shadow_model[5]});
+        if (met_core)
+          read_allowed.push_back({20'h0, THRESH_RESET[5]});
+      end
+      MEET_WRITE: begin
+        checked_write(12'h01B, 32'h400 + 32'(trial_count % 512), "preparation write of THRESH_SHADOW[11]");
+        we   = 1'b1;
+        addr = 12'h01B;
+        data = 32'hA00 + 32'(trial_count % 512);
+        allowed.push_back({20'h0, data[11:0]});
+        if (met_core)
+          allowed.push_back({20'h0, THRESH_RESET[11]});
+      end
+      MEET_COMMIT: begin
+        checked_write(12'h013, 32'h300 + 32'(trial_count % 256), "preparation write of THRESH_SHADOW[3]");
+        checked_write(12'h019, 32'h500 + 32'(trial_count % 256), "preparation write of THRESH_SHADOW[9]");
+        checked_write(12'h030, 32'h0000_FFFF, "preparation write of USER_EN[0]");
+        for (int i = 0; i < 4; i++)
+          cand_fifo.push_back(stim.make_cand(2, 0, 15, i == 3));
+        for (int wait_cycles = 0; wait_cycles < 2000 && items.size() == 0; wait_cycles++)
+          @(posedge clk_core);
+        wait_core(stim.rnd_range(0, 40));
+        we   = 1'b1;
+        addr = 12'h001;
+        data = 32'h1;
+        commit_set = shadow_model;
+        thr_sets.push_back('{commit_set, $realtime, never});
+        set = thr_sets.size() - 1;
+      end
+      MEET_TABLE_WRITE: begin
+        checked_write(12'h800 + 12'(2 * u), stim.rnd(), "preparation write of the old low word");
+        checked_write(12'h801 + 12'(2 * u), stim.rnd(), "preparation write of the old high word");
+        low = stim.rnd() | 32'h1;
+        checked_write(12'h800 + 12'(2 * u), low, "write of the new low word");
+        we   = 1'b1;
+        addr = 12'h801 + 12'(2 * u);
+        data = stim.rnd();
+      end
+      default: begin
+        checked_write(12'h800 + 12'(2 * u), stim.rnd(), "preparation write of the low word");
+        checked_write(12'h801 + 12'(2 * u), stim.rnd(), "preparation write of the high word");
+        we   = 1'b0;
+        addr = 12'h800 + 12'(2 * u) + 12'(trial_count % 2);
+        data = regjunk.rnd();
+        read_allowed.push_back(addr[0] ? utab_model[u][63:32] : utab_model[u][31:0]);
+      end
+    endcase
+
+    // meeting access and reset, then the repeat of an access dropped at rst_reg_n
+    meeting = $sformatf("meeting %s", access_name(we, addr, data));
+    fork
+      master_access(we, addr, data, meeting, 1'b0, acked, value, trial_count % 3);
+      if (offset >= 0)
+        sweep_reset(mode, offset);
+    join
+    span = int'((master_end - master_rise) / core_period);
+    if (!acked && offset >= 0 && mode != HS_CORE) begin
+      meeting = {meeting, ", repeated after rst_reg_n"};
+      master_access(we, addr, data, meeting, 1'b0, acked, value);
+    end
+    if (acked && kind == MEET_COMMIT) begin
+      active_model      = shadow_model;
+      thr_sets[set].ack = master_ack;
+    end
+
+    // the access in the first clk_reg cycle after the reset
+    if (write_follow)
+      checked_write(12'h018, 32'h700 + 32'(trial_count % 256), "follow-up write of THRESH_SHADOW[8]");
+    else
+      checked_read(12'h012, "follow-up read of THRESH_SHADOW[2]");
+
+    // outcome of the meeting access
+    if (acked && !we && !one_of(value, read_allowed))
+      ack_fault("wrong read data", $sformatf("%s: %s", watch_trial, meeting),
+                $sformatf(" (%h, expected %s)", value, allowed_text(read_allowed)));
+    case (kind)
+      MEET_WRITE: begin
+        master_access(1'b0, addr, regjunk.rnd(), $sformatf("read-back of %s", register_name(addr)), 1'b0,
+                      acked, value);
+        if (acked && !one_of(value, allowed))
+          ack_fault("wrong read data", $sformatf("%s: read-back of %s", watch_trial, register_name(addr)),
+                    $sformatf(" (%h, expected %s)", value, allowed_text(allowed)));
+        if (acked)
+          shadow_model[11] = value[11:0];
+      end
+      MEET_COMMIT: begin
+        foreach (commit_index[k]) begin
+          addr = 12'h020 + 12'(commit_index[k]);
+          allowed.delete();
+          allowed.push_back({20'h0, commit_set[commit_index[k]]});
+          if (met_core)
+            allowed.push_back({20'h0, THRESH_RESET[commit_index[k]]});
+          master_access(1'b0, addr, regjunk.rnd(), $sformatf("read-back of %s", register_name(addr)), 1'b0,
+                        acked, value);
+          if (acked && !one_of(value, allowed))
+            ack_fault("wrong read data", $sformatf("%s: read-back of %s", watch_trial, register_name(addr)),
+                      $sformatf(" (%h, expected %s)", value, allowed_text(allowed)));
+          if (acked)
+            active_model[commit_index[k]] = value[11:0];
+        end
+      end
+      MEET_TABLE_WRITE: begin
+        // the pair as written, or the high word with the held low word cleared by the reset
+        allowed.push_back(low);
+        if (met_core)
+          allowed.push_back(32'h0);
+        master_access(1'b0, addr - 12'h1, regjunk.rnd(), $sformatf("read-back of %s", register_name(addr - 12'h1)),
+                      1'b0, acked, value);
+        if (acked && !one_of(value, allowed))
+          ack_fault("wrong read data", $sformatf("%s: read-back of %s", watch_trial, register_name(addr - 12'h1)),
+                    $sformatf(" (%h, expected %s)", value, allowed_text(allowed)));
+        if (acked)
+          utab_model[u][31:0] = value;
+        utab_model[u][63:32] = data;
+        checked_read(addr, $sformatf("read-back of %s", register_name(addr)));
+      end
+      MEET_READ: begin
+        checked_read(addr, $sformatf("read-back of %s", register_name(addr)));
+      end
+      default: ;
+    endcase
+    if (write_follow)
+      checked_read(12'h018, "read-back of THRESH_SHADOW[8] after the follow-up write");
+    checked_read(12'h012, "read-back of THRESH_SHADOW[2]");
+
+    if (kind == MEET_COMMIT)
+      wait_drained(6000);
+  endtask
+
+  function automatic void check_summary();
+    foreach (check_count[check])
+      note($sformatf("%s: %0d failure%s, the first at %s", check, check_count[check],
+                     check_count[check] == 1 ? "" : "s", check_first[check]));
+  endfunction
+
+  // Offsets of failing trials, as ranges
+  function automatic string offset_ranges(int offsets [$]);
+    string text;
+    int first;
+
+    text = "";
+    for (int i = 0; i < offsets.size(); i++) begin
+      first = offsets[i];
+      while (i + 1 < offsets.size() && offsets[i + 1] == offsets[i] + 1)
+        i++;
+      text = {text, text == "" ? "" : ", ",
+              first == offsets[i] ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, offsets[i])};
+    end
+    return text == "" ? "none" : text;
+  endfunction
+
+  task automatic run_reg_core_reset_sweep();
+    int span;
+    int last;
+    int twice_before;
+
+    ack_watch   = 1'b1;
+    watch_trial = "loading users";
+    load_users(0, 16);
+    reg_lock_get();
+    res_mode = RES_READY;
+
+    for (int kind = MEET_READ; kind <= MEET_TABLE_READ; kind++) begin
+      sweep_trial(kind, HS_CORE, -1, 1'b0, span);
+      last = span + 16 > 63 ? span + 16 : 63;
+      note($sformatf("%s without a reset spans %0d core cycles", meet_name[kind], span));
+      for (int mode = HS_CORE; mode <= HS_BOTH; mode++) begin
+        twice_before = twice_performed;
+        check_offset.delete();
+        for (int offset = 0; offset <= last; offset++) begin
+          sweep_offset = offset;
+          sweep_trial(kind, mode, offset, 1'b0, span);
+          sweep_trial(kind, mode, offset, 1'b1, span);
+        end
+        sweep_offset = -1;
+        watch_trial = $sformatf("%s over a %s", reset_name[mode], meet_name[kind]);
+        readback_all("after the sweep");
+        note($sformatf("%s over a %s: core cycles 0 to %0d, %0d accesses performed twice", reset_name[mode],
+                       meet_name[kind], last, twice_performed - twice_before));
+        foreach (check_offset[check])
+          note($sformatf("%s over a %s: %s at core cycles %s", reset_name[mode], meet_name[kind], check,
+                         offset_ranges(check_offset[check])));
+      end
+    end
+    reg_lock = 1'b0;
+    close_access();
+    check_summary();
+    note($sformatf("%s: %0d trials, %0d register-port failures", test_name, trial_count, ack_faults));
+  endtask
+
+  // ----------------------------------------------------------
+  // rst_reg_n while the core still works on an access
+  // ----------------------------------------------------------
+
+  // At 1.06 GHz no access keeps the core out of IDLE for more than a few core cycles, far less
+  // than a 4-cycle rst_reg_n, so clk_core runs at 200 ns around the meeting COMMIT.
+  real busy_core_period = 200.0;
+
+  localparam logic [2:0] REG_IDLE        = 3'd0;
+  localparam logic [2:0] REG_EXECUTE     = 3'd1;
+  localparam logic [2:0] REG_COMMIT_WAIT = 3'd4;
+
+  string reg_state_name [8] = '{"IDLE", "EXECUTE", "TABLE_ACCESS", "TABLE_DATA", "COMMIT_WAIT", "DONE",
+                                "state 6", "state 7"};
+  bit    busy_reached   = 1'b0;
+  string busy_state     = "";
+  int    busy_trials    = 0;
+  int    busy_confirmed = 0;
+
+  // A trial that does not reach its setup fails in either lineage, on a line of its own
+  function automatic void setup_fault(string what);
+    errors++;
+    $display("ERROR %0.3f ns: REG_ACK SETUP %s: %s: %s", $realtime, test_name, watch_trial, what);
+  endfunction
+
+  function automatic string core_state();
+    if ($isunknown(dut.u_reg.state))
+      return "unknown";
+    return reg_state_name[dut.u_reg.state];
+  endfunction
+
+  // rst_reg_n for cycles clk_reg cycles from just after the core edge that enters COMMIT_WAIT
+  task automatic busy_reset(int cycles);
+    int edges;
+
+    busy_reached = 1'b0;
+    edges = 0;
+    do begin
+      @(negedge clk_core);
+      edges++;
+    end while (dut.u_reg.state !== REG_EXECUTE && edges < 100);
+    if (dut.u_reg.state !== REG_EXECUTE) begin
+      setup_fault($sformatf("the core did not take the COMMIT within %0d core cycles", edges));
+      return;
+    end
+    @(posedge clk_core);
+    #0.05;
+    if (dut.u_reg.state !== REG_COMMIT_WAIT) begin
+      setup_fault($sformatf("the core went from EXECUTE to %s, not COMMIT_WAIT", core_state()));
+      return;
+    end
+
+    clear_of_edges();
+    rst_reg_n = 1'b0;
+    #(reg_period * cycles);
+    clear_of_edges();
+    rst_reg_n = 1'b1;
+    busy_state = core_state();
+    if (dut.u_reg.state === REG_IDLE)
+      setup_fault("the core was back in IDLE when rst_reg_n ended");
+    else
+      busy_reached = 1'b1;
+  endtask
+
+  // Without the engaged guard, a request raised at once after the reset goes to the core at
+  // clk_reg edge 5 of the release and is taken at the core's second edge after it. The core must
+  // still be out of IDLE then, which is checked one clk_reg edge later to keep a margin.
+  task automatic busy_watch(realtime reset_end);
+    realtime wait_end;
+
+    if (!busy_reached)
+      return;
+    wait_end = reset_end;
+    fork
+      begin
+        repeat (6)
+          @(posedge clk_reg);
+        @(posedge clk_core);
+        @(negedge clk_core);
+        if (dut.u_reg.state === REG_IDLE) begin
+          busy_reached = 1'b0;
+          setup_fault("the core was back in IDLE before a request raised after the reset could reach it");
+        end
+      end
+      // state before each edge, so wait_end is the edge that leaves COMMIT_WAIT
+      begin
+        @(posedge clk_core);
+        while (dut.u_reg.state === REG_COMMIT_WAIT) begin
+          wait_end = $realtime;
+          @(posedge clk_core);
+        end
+      end
+    join
+    if (busy_reached) begin
+      busy_confirmed++;
+      note($sformatf("%s: core in %s when rst_reg_n ended, COMMIT_WAIT left %0.1f clk_reg cycles after it",
+                     watch_trial, busy_state, (wait_end - reset_end) / reg_period));
+    end
+  endtask
+
+  task automatic busy_trial(int cycles, bit write_follow);
+    thresholds_t commit_set;
+    logic [31:0] value;
+    logic [31:0] follow_data;
+    bit          acked;
+    int          set;
+    int          results_before;
+    int          saved_limit;
+    real         saved_period;
+    realtime     reset_end;
+
+    trial_count++;
+    busy_trials++;
+    watch_trial = $sformatf("%0d-cycle rst_reg_n over a COMMIT, %s follow-up", cycles,
+                            write_follow ? "write" : "read");
+
+    // known values, and the core's read data left on another register
+    checked_write(12'h012, 32'h200 + 32'(trial_count), "preparation write of THRESH_SHADOW[2]");
+    checked_write(12'h018, 32'h300 + 32'(trial_count), "preparation write of THRESH_SHADOW[8]");
+    checked_read(12'h000, "preparation read of ID");
+
+    // candidates running
+    results_before = results_seen;
+    for (int i = 0; i < 24; i++)
+      cand_fifo.push_back(stim.make_cand(stim.rnd_range(0, 2), 0, 15, i == 23));
+    for (int wait_cycles = 0; wait_cycles < 4000 && results_seen == results_before; wait_cycles++)
+      @(posedge clk_core);
+    if (results_seen == results_before)
+      setup_fault("no result within 4000 core cycles of the candidates");
+
+    // meeting COMMIT on a slow clk_core, with rst_reg_n
+    saved_period   = core_period;
+    saved_limit    = ack_wait_limit;
+    core_period    = busy_core_period;
+    ack_wait_limit = 2000;
+    wait_core(2);
+    note($sformatf("%s: COMMIT with %0d candidates outstanding", watch_trial, items.size()));
+    commit_set = shadow_model;
+    thr_sets.push_back('{commit_set, $realtime, never});
+    set = thr_sets.size() - 1;
+    fork
+      master_access(1'b1, 12'h001, 32'h1, "meeting COMMIT", 1'b0, acked, value);
+      busy_reset(cycles);
+    join
+    reset_end = $realtime;
+    if (acked) begin
+      active_model      = commit_set;
+      thr_sets[set].ack = master_ack;
+    end
+
+    // follow-up in the first clk_reg cycle after the reset
+    follow_data = 32'h8C0 + 32'(trial_count);
+    fork
+      busy_watch(reset_end);
+      if (write_follow)
+        checked_write(12'h018, follow_data, "follow-up write of THRESH_SHADOW[8]");
+      else
+        checked_read(12'h012, "follow-up read of THRESH_SHADOW[2]");
+    join
+    if (master_rise - reset_end > reg_period)
+      setup_fault($sformatf("follow-up raised %0.3f ns after rst_reg_n ended", master_rise - reset_end));
+    core_period    = saved_period;
+    ack_wait_limit = saved_limit;
+    wait_core(4);
+
+    // read-back, then the COMMIT again, since rst_reg_n met it
+    if (write_follow)
+      checked_read(12'h018, "read-back of THRESH_SHADOW[8] after the follow-up write");
+    checked_read(12'h012, "read-back of THRESH_SHADOW[2]");
+    thr_sets.push_back('{shadow_model, $realtime, never});
+    set = thr_sets.size() - 1;
+    master_access(1'b1, 12'h001, 32'h1, "COMMIT repeated after rst_reg_n", 1'b0, acked, value);
+    if (acked) begin
+      active_model      = shadow_model;
+      thr_sets[set].ack = master_ack;
+    end
+    checked_read(12'h022, "read-back of THRESH_ACTIVE[2]");
+    checked_read(12'h028, "read-back of THRESH_ACTIVE[8]");
+    wait_drained(6000);
+  endtask
+
+  task automatic run_reg_reg_reset_busy();
+    int cycles [2] = '{4, 8};
+
+    ack_watch   = 1'b1;
+    watch_trial = "loading users";
+    load_users(0, 16);
+    reg_lock_get();
+    res_mode = RES_READY;
+
+    foreach (cycles[i]) begin
+      busy_trial(cycles[i], 1'b0);
+      busy_trial(cycles[i], 1'b1);
+    end
+    watch_trial = "rst_reg_n over a busy core";
+    readback_all("at the end");
+    reg_lock = 1'b0;
+    close_access();
+    check_summary();
+    note($sformatf("%s: %0d trials, %0d with the core busy past the reset, %0d register-port failures",
+                   test_name, busy_trials, busy_confirmed, ack_faults));
+  endtask
+`endif
+
   // ==========================================================
   // Run: result port rate
   // ==========================================================
@@ -3207,6 +4150,8 @@
       "solver":   limit_ns = 150000.0;
       "resport":  limit_ns = 150000.0;
       "reset_hs": limit_ns = 150000.0;
+      "reg_core_reset_sweep": limit_ns = 4000000.0;
+      "reg_reg_reset_busy":   limit_ns = 200000.0;
       default:    limit_ns = 80000.0;
     endcase
     fork
@@ -3231,6 +4176,12 @@
       "resport":     run_resport();
       "reset_start": run_reset_start();
       "mixed":       run_mixed();
+`ifndef GATE_SIM
+      "reg_late_core_read":   run_reg_late_core(1'b0);
+      "reg_late_core_write":  run_reg_late_core(1'b1);
+      "reg_core_reset_sweep": run_reg_core_reset_sweep();
+      "reg_reg_reset_busy":   run_reg_reg_reset_busy();
+`endif
       "chanwrite":   run_chanwrite();
       "regport":     run_regport();
       "reset_core":  run_reset_core();
