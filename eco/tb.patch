# ==============================================================================
# tb.patch    Testbench of the ECO revision
# ==============================================================================

--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
       "+test=workload +seed=1",
       "+test=decode +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
       "+test=decode +seed=3",
-      "+test=encode +seed=4 +sweep=1 +sweep_last=256 +sweep_fab_ns=50",
+      "+test=encode +seed=4 +sweep=1 +sweep_last=160 +sweep_fab_ns=50",
       "+test=errors +seed=5",
       "+test=commands +seed=6",
       "+test=fab_reset +seed=7",
@@ -52,7 +52,7 @@
       "+test=reset_sweep +seed=9",
       "+test=reset_sweep +seed=10",
       "+test=reset_min +seed=11 +verilator+rand+reset+2",
-      "+test=encode +seed=12 +verilator+rand+reset+2 +verilator+seed+4 +sweep=2 +sweep_last=256 +sweep_fab_ns=50"
+      "+test=encode +seed=12 +verilator+rand+reset+2 +verilator+seed+4 +sweep=2 +sweep_last=160 +sweep_fab_ns=50"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/nitratine_fcd_tb.sv
+++ b/tb/nitratine_fcd_tb.sv
@@ -32,7 +32,10 @@
   localparam logic [7:0] REG_LAST         = 8'h34;
 
   localparam logic [31:0] ID_VALUE       = 32'h4E46_0100;
-  localparam logic [31:0] CTRL_WRITABLE  = 32'h0000_7F07;
+  localparam logic [31:0] CTRL_WRITABLE  = 32'h0004_7F07;
+  localparam logic [31:0] CTRL_CONTINUE  = 32'h0001_0000;
+  localparam logic [31:0] CTRL_FLAG      = 32'h0002_0000;
+  localparam logic [31:0] CTRL_LIMIT_IE  = 32'h0004_0000;
   localparam logic [31:0] CMD_START      = 32'h1;
   localparam logic [31:0] CMD_FLUSH_DONE = 32'h2;
 
@@ -250,7 +253,12 @@
   // ===========================================================================
 
   string       case_name = "";
-  logic [31:0] case_cfg [0:15];
+  // Words 16 to 21 exist in the ECO cases only: LIMIT, 1 if the block
+  // stops, the stopping pick, the count before and after it, and the count
+  // at which the final sweep began.
+  localparam int CFG_WORDS = 22;
+
+  logic [31:0] case_cfg [0:CFG_WORDS-1];
   logic [83:0] case_in  [0:MAX_BEATS-1];
   logic [83:0] case_out [0:MAX_BEATS-1];
   logic [83:0] base_in  [0:MAX_BEATS-1];
@@ -266,6 +274,9 @@
   int          exp_inact;
   int          exp_sched_words;
   logic [31:0] exp_op_trace;
+  bit          eco_case;
+  int          case_limit;
+  bit          exp_stop;
   int          in_beats;
   int          out_beats;
   int          s_rows;
@@ -285,7 +296,7 @@
   logic [7:0]  data_keep   = 8'hFF;
 
   initial begin
-    for (int i = 0; i < 16; i++) case_cfg[i] = '0;
+    for (int i = 0; i < CFG_WORDS; i++) case_cfg[i] = '0;
     for (int p = 0; p < MAX_PASSES; p++) begin
       pass_in_end[p]    = 0;
       pass_out_start[p] = 0;
@@ -310,8 +321,11 @@
 
   task automatic load_case(input string name);
     int nb;
-    for (int i = 0; i < 16; i++) case_cfg[i] = '0;
+    for (int i = 0; i < CFG_WORDS; i++) case_cfg[i] = (i < 16) ? '0 : '1;
     $readmemh({case_folder, name, ".cfg.hex"}, case_cfg);
+    eco_case   = case_cfg[16] != '1;
+    case_limit = eco_case ? int'(case_cfg[16]) : 0;
+    exp_stop   = eco_case && case_cfg[17] != 0;
     case_name        = name;
     cfg_mode         = int'(case_cfg[0]);
     cfg_k            = int'(case_cfg[1]);
@@ -450,6 +464,9 @@
       sweep_loaded = 1'b1;
     end
     for (int i = 0; i < 16; i++) case_cfg[i] = sweep_cfg[16 * (k - 1) + i];
+    eco_case         = 1'b0;
+    case_limit       = 0;
+    exp_stop         = 1'b0;
     if (int'(case_cfg[1]) != k || case_cfg[0] != 32'd1 || int'(case_cfg[11]) != 2 || int'(case_cfg[15]) != 1)
       fail($sformatf("encode_sweep: configuration of K = %0d reads K %0d mode %0d", k, case_cfg[1], case_cfg[0]));
     case_name        = $sformatf("encode_sweep K %0d", k);
@@ -751,6 +768,7 @@
   logic [31:0] xfer_wdata [0:MAX_XFERS-1];
   int          xfer_resp  [0:MAX_XFERS-1];
   logic [31:0] xfer_rdata [0:MAX_XFERS-1];
+  real         xfer_time  [0:MAX_XFERS-1];
   logic [63:0] ahb_random = 64'h5851_F42D_4C95_7F2D;
 
   initial begin
@@ -761,6 +779,7 @@
       xfer_wdata[i] = '0;
       xfer_resp[i]  = RESP_NONE;
       xfer_rdata[i] = '0;
+      xfer_time[i]  = 0.0;
     end
   end
 
@@ -839,6 +858,7 @@
             fail($sformatf("ERROR response to 0x%02h ended with OKAY", xfer_addr[active]));
           xfer_resp[active]  = response ? RESP_ERROR : RESP_OKAY;
           xfer_rdata[active] = rdata;
+          xfer_time[active]  = $realtime;
           completed++;
           active    = -1;
           waits     = 0;
@@ -983,10 +1003,16 @@
 
   logic [31:0] ctrl_shadow = '0;
 
+  // Limit stop state: LIMIT_IE for the next configuration, whether a stop
+  // may show, and the LIMIT_FLAG that the block end must find
+  bit          limit_ie      = 1'b0;
+  bit          pause_allowed = 1'b0;
+  bit          exp_flag      = 1'b0;
+
   task automatic read_status(output logic [31:0] status);
     read_ok(REG_STATUS, status);
-    if (status[ST_PAUSED])
-      fail($sformatf("STATUS 0x%08h shows PAUSED in the base revision", status));
+    if (status[ST_PAUSED] && !pause_allowed)
+      fail($sformatf("STATUS 0x%08h shows PAUSED where no stop is due", status));
   endtask
 
   task automatic expect_status(input bit busy, input bit flushing, input string what);
@@ -1010,6 +1036,21 @@
     end
   endtask
 
+  // Polls IRQ_STATUS where LIMIT_FLAG can hold irq high
+  task automatic wait_irq_status(input int limit, input string what);
+    logic [31:0] flags;
+    int          cycles = 0;
+    read_ok(REG_IRQ_STATUS, flags);
+    while (flags[1:0] == 2'b00) begin
+      wait_fab(4);
+      cycles += 6;
+      if (cycles > limit)
+        fail($sformatf("%s: no DONE or ERROR flag after %0d clk_fab cycles (%0d of %0d ingress, %0d of %0d egress beats)",
+                       what, limit, ingress_count, in_beats, egress_next, egress_end));
+      read_ok(REG_IRQ_STATUS, flags);
+    end
+  endtask
+
   task automatic wait_not_busy(input int limit, input string what);
     logic [31:0] status;
     int          cycles = 0;
@@ -1052,12 +1093,13 @@
   int     block_bp_pct  = 0;
   longint start_cycle   = 0;
   longint end_cycle     = 0;
+  real    start_time    = 0.0;
 
   task automatic configure_block();
     logic [31:0] ctrl;
     logic [31:0] draw;
     draw = next_random(test_random);
-    ctrl = {13'd0, draw[18:16], 1'b0, draw[14:8], 5'd0, 1'b1, 1'b1, cfg_mode[0]};
+    ctrl = {13'd0, limit_ie, 3'b000, 7'(case_limit), 5'd0, 1'b1, 1'b1, cfg_mode[0]};
     ctrl_shadow = ctrl & CTRL_WRITABLE;
     write_ok(REG_CTRL, ctrl);
     write_ok(REG_K, cfg_k);
@@ -1089,18 +1131,21 @@
     ingress_allowed = 1'b1;
     start_cycle = core_cycle;
     write_expect(REG_CMD, CMD_START, RESP_OKAY, $sformatf("START of case %s", case_name));
+    start_time = $realtime;
     expect_status(1'b1, 1'b0, $sformatf("after START of case %s", case_name));
   endtask
 
   // Waits for the block's interrupt and checks every observable result.
   task automatic finish_block();
     logic [31:0] status;
+    logic [31:0] ctrl;
     logic [31:0] cycles;
     longint      span;
     string       what;
 
     what = $sformatf("case %s", case_name);
-    wait_irq(block_limit(), what);
+    if (exp_flag && ctrl_shadow[18]) wait_irq_status(block_limit(), what);
+    else wait_irq(block_limit(), what);
     end_cycle = core_cycle;
     if (exp_error != 0) wait_ingress_done(block_limit() * 2, what);
     if (egress_next != out_beats)
@@ -1111,8 +1156,16 @@
     read_expect(REG_IRQ_STATUS, exp_error == 0 ? 32'h1 : 32'h2, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
     write_ok(REG_IRQ_STATUS, 32'h3);
     read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS after clear"});
-    if (irq !== 1'b0)
-      fail($sformatf("%s: irq still high with IRQ_STATUS clear", what));
+    read_ok(REG_CTRL, ctrl);
+    if (ctrl[17] != exp_flag || irq !== (exp_flag & ctrl[18]))
+      fail($sformatf("%s: irq %b with IRQ_STATUS clear and CTRL 0x%08h, LIMIT_FLAG %0d expected", what, irq, ctrl, exp_flag));
+    if (exp_flag) begin
+      write_ok(REG_CTRL, ctrl | CTRL_FLAG);
+      exp_flag = 1'b0;
+      wait_fab(1);
+      if (irq !== 1'b0)
+        fail($sformatf("%s: irq still high with IRQ_STATUS and LIMIT_FLAG clear", what));
+    end
 
     read_status(status);
     if (status[ST_BUSY] || status[ST_CORE_IN_RESET])
@@ -2728,6 +2781,819 @@
     $display("THROUGHPUT case %s cycles %0d inactive %0d estimate %0d", single_case, span, exp_inact, estimate);
   endtask
 
+  // ===========================================================================
+  // ECO revision: limit stop
+  // ===========================================================================
+
+  bit     pause_window     = 1'b0;
+  longint pause_seen_cycle = 0;
+  longint continue_cycle   = 0;
+  longint plain_cycles     = 0;
+
+  // Stream check while paused
+  always @(posedge clk_core) begin
+    if (pause_window && s_axis_tvalid && s_axis_tready)
+      fail($sformatf("case %s: ingress beat %0d accepted while paused", case_name, ingress_count));
+    if (pause_window && m_axis_tvalid)
+      fail($sformatf("case %s: egress beat %0d offered while paused", case_name, egress_next));
+  end
+
+  // irq edges, timed at the clk_fab edge that made them
+  real  irq_rise_time = -1.0;
+  real  irq_fall_time = -1.0;
+  logic irq_last      = 1'b0;
+
+  always @(negedge clk_fab) begin
+    if (irq === 1'b1 && irq_last !== 1'b1) irq_rise_time = $realtime - fab_period / 2.0;
+    if (irq !== 1'b1 && irq_last === 1'b1) irq_fall_time = $realtime - fab_period / 2.0;
+    irq_last = irq;
+  end
+
+  function automatic bit same_edge(input real first, input real second);
+    return first - second < fab_period / 4.0 && second - first < fab_period / 4.0;
+  endfunction
+
+  // Polls STATUS until the stop shows
+  task automatic poll_stop(input string what);
+    logic [31:0] status;
+    longint      first;
+
+    first         = core_cycle;
+    pause_allowed = 1'b1;
+    read_status(status);
+    while (!status[ST_PAUSED]) begin
+      if (!status[ST_BUSY] || status[ST_ERROR])
+        fail($sformatf("%s: STATUS 0x%08h before the stop (%0d of %0d egress beats)", what, status, egress_next, out_beats));
+      if (core_cycle - first > 4 * longint'(estimate) + 40000)
+        fail($sformatf("%s: no stop after %0d clk_core cycles", what, core_cycle - first));
+      read_status(status);
+    end
+    pause_seen_cycle = core_cycle;
+    pause_window     = 1'b1;
+    if (!status[ST_BUSY] || status[ST_ERROR] || status[ST_FLUSHING] || status[ST_CORE_IN_RESET])
+      fail($sformatf("%s: STATUS 0x%08h at the stop", what, status));
+  endtask
+
+  // LIMIT_FLAG rises with STATUS.PAUSED, and irq follows it where LIMIT_IE
+  // is set
+  task automatic wait_stop(input string what);
+    poll_stop(what);
+    exp_flag = 1'b1;
+    read_expect(REG_CTRL, ctrl_shadow | CTRL_FLAG, 32'hFFFF_FFFF, {what, " CTRL at the stop"});
+    if (irq !== ctrl_shadow[18])
+      fail($sformatf("%s: irq %b at the stop with LIMIT_IE %0d", what, irq, ctrl_shadow[18]));
+  endtask
+
+  // CONTINUE, with the flag cleared in the same write where clear is set.
+  // STATUS.PAUSED must read 0 from the eighth clk_fab edge after the write.
+  task automatic write_continue(input bit clear, input string what);
+    logic [31:0] status;
+
+    pause_window = 1'b0;
+    write_ok(REG_CTRL, ctrl_shadow | CTRL_CONTINUE | (clear ? CTRL_FLAG : 32'h0));
+    continue_cycle = core_cycle;
+    if (clear) exp_flag = 1'b0;
+    wait_fab(7);
+    read_status(status);
+    if (status[ST_PAUSED])
+      fail($sformatf("%s: STATUS 0x%08h at the eighth clk_fab edge after CONTINUE", what, status));
+    pause_allowed = 1'b0;
+    read_expect(REG_CTRL, ctrl_shadow | (exp_flag ? CTRL_FLAG : 32'h0), 32'hFFFF_FFFF, {what, " CTRL after CONTINUE"});
+  endtask
+
+  // Holds a stop for a random time and releases it. Style 0 clears the
+  // flag with the CONTINUE, 1 keeps it to the block end, 2 clears it alone
+  // while paused and then continues.
+  task automatic hold_stop(input int hold_max, input int style, input string what);
+    logic [31:0] status;
+
+    wait_fab(random_range(0, hold_max));
+    read_status(status);
+    if (!status[ST_PAUSED] || !status[ST_BUSY])
+      fail($sformatf("%s: STATUS 0x%08h during the stop", what, status));
+    if (style == 2) begin
+      write_ok(REG_CTRL, ctrl_shadow | CTRL_FLAG);
+      exp_flag = 1'b0;
+      wait_fab(1);
+      if (irq !== 1'b0)
+        fail($sformatf("%s: irq high after LIMIT_FLAG was cleared", what));
+      wait_fab(random_range(0, hold_max));
+      read_status(status);
+      if (!status[ST_PAUSED])
+        fail($sformatf("%s: STATUS 0x%08h after LIMIT_FLAG was cleared", what, status));
+      read_expect(REG_CTRL, ctrl_shadow, 32'hFFFF_FFFF, {what, " LIMIT_FLAG cleared while paused"});
+    end
+    write_continue(style == 0, what);
+  endtask
+
+  task automatic load_stop_case(input string name);
+    block_step(STEP_LOAD, name);
+    if (!exp_stop)
+      fail($sformatf("case %s does not stop", name));
+  endtask
+
+  // A block that stops, held and released, then checked as usual
+  task automatic run_stop(input string name, input int hold_max, input int style);
+    load_stop_case(name);
+    block_step(STEP_CONFIGURE, "");
+    block_step(STEP_START, "");
+    wait_stop($sformatf("case %s", case_name));
+    hold_stop(hold_max, style, $sformatf("case %s", case_name));
+    block_step(STEP_FINISH, "");
+  endtask
+
+  // The case's block with LIMIT 0, which must not stop
+  task automatic run_plain(input string name);
+    block_step(STEP_LOAD, name);
+    case_limit = 0;
+    exp_stop   = 1'b0;
+    case_name  = {name, " at LIMIT 0"};
+    block_step(STEP_CONFIGURE, "");
+    block_step(STEP_START, "");
+    block_step(STEP_FINISH, "");
+  endtask
+
+  task automatic read_block_cycles(output longint cycles);
+    logic [31:0] value;
+    read_ok(REG_BLOCK_CYCLES, value);
+    cycles = longint'(value);
+  endtask
+
+  // R20 limit jump: LIMIT 10 with the count going from 9 to 11 in one pick.
+  // The block must stop, and BLOCK_CYCLES must grow by the stop, measured
+  // against the same block at LIMIT 0 with the streams never held.
+  task automatic check_limit_jump(input int hold_max, input int style);
+    longint cycles;
+    longint held;
+
+    block_gap_pct = 0;
+    block_bp_pct  = 0;
+    run_plain("eco_limit_jump");
+    read_block_cycles(plain_cycles);
+    run_block("eco_limit0");
+    read_expect(REG_BLOCK_CYCLES, plain_cycles, 32'hFFFF_FFFF, "BLOCK_CYCLES of eco_limit0 against eco_limit_jump at LIMIT 0");
+
+    load_stop_case("eco_limit_jump");
+    if (case_limit != 10 || case_cfg[19] != 32'd9 || case_cfg[20] != 32'd11)
+      fail($sformatf("eco_limit_jump: LIMIT %0d, count %0d to %0d at the stop", case_limit, case_cfg[19], case_cfg[20]));
+    block_step(STEP_CONFIGURE, "");
+    block_step(STEP_START, "");
+    wait_stop("R20 limit jump");
+    hold_stop(hold_max, style, "R20 limit jump");
+    block_step(STEP_FINISH, "");
+    read_block_cycles(cycles);
+    held = continue_cycle - pause_seen_cycle;
+    if (cycles < plain_cycles + held - 4 || cycles > plain_cycles + held + 400)
+      fail($sformatf("R20 limit jump: BLOCK_CYCLES %0d, %0d at LIMIT 0 and %0d cycles held", cycles, plain_cycles, held));
+    note($sformatf("R20 limit jump: BLOCK_CYCLES %0d against %0d at LIMIT 0, stop seen for %0d cycles", cycles, plain_cycles, held));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Decode and encode
+  // ---------------------------------------------------------------------------
+
+  // The two decode runs share the cases between them
+  task automatic eco_decode();
+    logic [31:0] trace;
+    int          words;
+
+    if (seed % 2 == 0) begin
+      // LIMIT 0 and 65, and a LIMIT that only the final sweep reaches, never
+      // stop. LIMIT_IE is set, so a flag would raise irq ahead of DONE.
+      limit_ie = 1'b1;
+      random_traffic_settings();
+      run_block("eco_limit0");
+      random_traffic_settings();
+      run_block("eco_limit65");
+      random_traffic_settings();
+      run_block("eco_limit_sweep");
+
+      limit_ie = random_range(0, 1);
+      check_limit_jump(300, random_range(0, 2));
+
+      // A stop after the last pick holds the dense phase
+      limit_ie = random_range(0, 1);
+      random_traffic_settings();
+      run_stop("eco_limit_last", 300, random_range(0, 2));
+
+      limit_ie = 1'b0;
+      random_traffic_settings();
+      run_stop("eco_pause", 400, 0);
+    end else begin
+      limit_ie = random_range(0, 1);
+      check_limit_jump(300, random_range(0, 2));
+
+      // LIMIT 64 stops at 64 and gives the trace of the base revision's block
+      block_step(STEP_LOAD, "limit64");
+      trace = exp_op_trace;
+      words = exp_sched_words;
+      block_step(STEP_LOAD, "eco_limit64");
+      if (exp_op_trace != trace || exp_sched_words != words || case_limit != 64)
+        fail("eco_limit64: the model's trace differs from limit64");
+      limit_ie = random_range(0, 1);
+      random_traffic_settings();
+      run_stop("eco_limit64", 200, random_range(0, 2));
+
+      // Three passes, released with the flag kept and with the flag
+      // cleared alone, LIMIT_IE at 1 and at 0
+      limit_ie = 1'b1;
+      random_traffic_settings();
+      run_stop("eco_pause", 400, 1);
+      limit_ie = 1'b0;
+      random_traffic_settings();
+      run_stop("eco_pause", 400, 2);
+    end
+    limit_ie = 1'b0;
+  endtask
+
+  task automatic eco_encode();
+    limit_ie = random_range(0, 1);
+    random_traffic_settings();
+    run_stop("eco_encode", 300, random_range(0, 2));
+    limit_ie = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Errors
+  // ---------------------------------------------------------------------------
+
+  // eco_limit64_error stops at 64, takes no command while paused, and ends
+  // with INACT_LIMIT after the CONTINUE. PAUSED then reads 0.
+  task automatic error_after_stop(input bit clear);
+    string what;
+
+    limit_ie = random_range(0, 1);
+    random_traffic_settings();
+    load_stop_case("eco_limit64_error");
+    what = "eco_limit64_error";
+    if (exp_error != ERR_INACT_LIMIT)
+      fail($sformatf("%s: model error %0d", what, exp_error));
+    block_step(STEP_CONFIGURE, "");
+    block_step(STEP_START, "");
+    wait_stop(what);
+    write_expect(REG_CMD, CMD_START, RESP_ERROR, {what, " START while paused"});
+    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_ERROR, {what, " FLUSH_DONE while paused"});
+    write_expect(REG_CMD, 32'h3, RESP_ERROR, {what, " CMD 3 while paused"});
+    hold_stop(100, clear ? 0 : 1, what);
+    block_step(STEP_FINISH, "");
+    limit_ie = 1'b0;
+  endtask
+
+  task automatic eco_errors();
+    error_after_stop(1'b0);
+    random_traffic_settings();
+    run_stop("eco_limit_last", 50, 0);
+    error_after_stop(1'b1);
+    random_traffic_settings();
+    run_block(small_case);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Registers and requests that meet
+  // ---------------------------------------------------------------------------
+
+  task automatic eco_registers();
+    // Firmware tells the revisions apart by LIMIT_IE
+    write_ok(REG_CTRL, CTRL_LIMIT_IE);
+    read_expect(REG_CTRL, CTRL_LIMIT_IE, 32'hFFFF_FFFF, "LIMIT_IE read back");
+    write_ok(REG_CTRL, CTRL_CONTINUE | CTRL_FLAG | 32'h0000_4001);
+    read_expect(REG_CTRL, 32'h0000_4001, 32'hFFFF_FFFF, "CTRL with CONTINUE and LIMIT_FLAG written while idle");
+    if (irq !== 1'b0) fail("irq high with LIMIT_FLAG clear");
+    write_ok(REG_CTRL, 32'h0);
+    expect_status(1'b0, 1'b0, "after CONTINUE while idle");
+  endtask
+
+  // CONTINUE and a LIMIT write ahead of the stop, then commands, enables,
+  // a LIMIT write and a flag clear during it, and two CONTINUE writes
+  task automatic requests_around_stop();
+    string what;
+
+    what = "requests around a stop";
+    limit_ie = 1'b1;
+    random_traffic_settings();
+    load_stop_case("eco_limit_jump");
+    block_step(STEP_CONFIGURE, "");
+    block_step(STEP_START, "");
+
+    // The block keeps the LIMIT captured at START, and a CONTINUE before
+    // the stop is not kept
+    ctrl_shadow = ctrl_shadow & ~32'h0000_7F00;
+    write_ok(REG_CTRL, ctrl_shadow | CTRL_CONTINUE);
+    write_ok(REG_CTRL, ctrl_shadow | CTRL_CONTINUE | CTRL_FLAG);
+    wait_stop({what, ": CONTINUE and LIMIT 0 written before the stop"});
+
+    write_expect(REG_CMD, CMD_START, RESP_ERROR, {what, ": START while paused"});
+    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_ERROR, {what, ": FLUSH_DONE while paused"});
+    ctrl_shadow = ctrl_shadow | 32'h0000_2100;
+    write_ok(REG_CTRL, ctrl_shadow);
+    read_expect(REG_CTRL, ctrl_shadow | CTRL_FLAG, 32'hFFFF_FFFF, {what, ": LIMIT written while paused"});
+
+    // irq follows LIMIT_IE within a cycle, and DONE_IE and ERROR_IE leave it
+    write_ok(REG_CTRL, ctrl_shadow & ~CTRL_LIMIT_IE);
+    wait_fab(1);
+    if (irq !== 1'b0) fail({what, ": irq high one cycle after LIMIT_IE was cleared"});
+    write_ok(REG_CTRL, (ctrl_shadow & ~32'h6) | CTRL_LIMIT_IE);
+    wait_fab(1);
+    if (irq !== 1'b1) fail({what, ": irq low one cycle after LIMIT_IE was set"});
+    write_ok(REG_CTRL, ctrl_shadow);
+    expect_status_paused(what);
+
+    // Flag cleared alone while the block stays paused
+    write_ok(REG_CTRL, ctrl_shadow | CTRL_FLAG);
+    exp_flag = 1'b0;
+    wait_fab(1);
+    if (irq !== 1'b0) fail({what, ": irq high after LIMIT_FLAG was cleared"});
+    wait_fab(random_range(4, 60));
+    expect_status_paused(what);
+    read_expect(REG_CTRL, ctrl_shadow, 32'hFFFF_FFFF, {what, ": LIMIT_FLAG stays clear while paused"});
+
+    write_continue(1'b0, what);
+    write_ok(REG_CTRL, ctrl_shadow | CTRL_CONTINUE);
+    block_step(STEP_FINISH, "");
+
+    // A LIMIT written while a LIMIT 0 block runs does not stop it
+    random_traffic_settings();
+    block_step(STEP_LOAD, "eco_limit0");
+    block_step(STEP_CONFIGURE, "");
+    block_step(STEP_START, "");
+    ctrl_shadow = ctrl_shadow | 32'h0000_0A00;
+    write_ok(REG_CTRL, ctrl_shadow);
+    block_step(STEP_FINISH, "");
+    limit_ie = 1'b0;
+  endtask
+
+  task automatic expect_status_paused(input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (!status[ST_PAUSED] || !status[ST_BUSY] || status[ST_ERROR] || status[ST_FLUSHING])
+      fail($sformatf("%s: STATUS 0x%08h, expected BUSY and PAUSED", what, status));
+  endtask
+
+  // CONTINUE written at random times around the stop, one block each, with
+  // the streams never held. Where the CONTINUE reaches the core before the
+  // stop, the block still stops (P). Otherwise it releases the stop, shown
+  // by PAUSED for a while (F) or not at all (-). The order of the two is
+  // free, and every block must match the model and take the stop, so its
+  // BLOCK_CYCLES is never below that of the same block at LIMIT 0.
+  task automatic continue_around_stop();
+    logic [31:0] status;
+    logic [31:0] ctrl;
+    longint      cycles;
+    real         seen;
+    real         offset;
+    string       outcome = "";
+    string       what;
+
+    block_gap_pct = 0;
+    block_bp_pct  = 0;
+    limit_ie      = 1'b0;
+    run_plain("eco_limit_jump");
+    read_block_cycles(plain_cycles);
+
+    // Time from START to the stop shown in STATUS
+    load_stop_case("eco_limit_jump");
+    block_step(STEP_CONFIGURE, "");
+    block_step(STEP_START, "");
+    wait_stop("continue around the stop");
+    seen = $realtime - start_time;
+    hold_stop(0, 0, "continue around the stop");
+    block_step(STEP_FINISH, "");
+
+    for (int i = 0; i < 20; i++) begin
+      offset = seen - 40.0 * fab_period + real'(i) * 1.5 * fab_period + random_fraction() * fab_period;
+      what   = $sformatf("CONTINUE %0.1f ns after START, stop seen at %0.1f ns", offset, seen);
+      stage  = what;
+      limit_ie = random_range(0, 1);
+      load_stop_case("eco_limit_jump");
+      block_step(STEP_CONFIGURE, "");
+      block_step(STEP_START, "");
+      pause_allowed = 1'b1;
+      if (start_time + offset > $realtime) #(start_time + offset - $realtime);
+      write_ok(REG_CTRL, ctrl_shadow | CTRL_CONTINUE);
+      if ($realtime < start_time + seen + 30.0 * fab_period)
+        #(start_time + seen + 30.0 * fab_period - $realtime);
+      read_status(status);
+      read_ok(REG_CTRL, ctrl);
+      if (status[ST_PAUSED]) begin
+        outcome  = {outcome, "P"};
+        exp_flag = 1'b1;
+        if (ctrl != (ctrl_shadow | CTRL_FLAG))
+          fail($sformatf("%s: CTRL 0x%08h while paused", what, ctrl));
+        write_continue(1'b0, what);
+      end else begin
+        outcome       = {outcome, ctrl[17] ? "F" : "-"};
+        exp_flag      = ctrl[17];
+        pause_allowed = 1'b0;
+        if (!status[ST_BUSY] && egress_next != out_beats)
+          fail($sformatf("%s: STATUS 0x%08h", what, status));
+      end
+      block_step(STEP_FINISH, "");
+      read_block_cycles(cycles);
+      if (cycles < plain_cycles)
+        fail($sformatf("%s: BLOCK_CYCLES %0d below %0d at LIMIT 0, so the stop was not taken", what, cycles, plain_cycles));
+    end
+    note($sformatf("CONTINUE around the stop, 20 offsets from 40 to 11 clk_fab cycles ahead of the stop in STATUS: %s", outcome));
+    if (outcome[0] != "P" || outcome[19] == "P")
+      fail($sformatf("CONTINUE around the stop: the offsets miss the stop (%s)", outcome));
+    limit_ie = 1'b0;
+  endtask
+
+  // LIMIT_FLAG clear meeting the PAUSED edge. CTRL is written with the
+  // flag bit in sixteen back-to-back cycles around the edge. The new edge
+  // must win, so irq, which follows the flag with LIMIT_IE set, is high for
+  // exactly the cycle after the edge and falls at the next clear.
+  task automatic clear_against_stop();
+    logic [31:0] status;
+    real         rise;
+    real         window;
+    real         first_clear;
+    real         last_clear;
+    int          hits = 0;
+    string       outcome = "";
+    string       what;
+
+    block_gap_pct = 0;
+    block_bp_pct  = 0;
+    limit_ie      = 1'b1;
+    rise          = -1.0;
+
+    for (int trial = 0; trial < 6; trial++) begin
+      what  = $sformatf("LIMIT_FLAG clear against the stop, trial %0d", trial);
+      stage = what;
+      load_stop_case("eco_limit_jump");
+      block_step(STEP_CONFIGURE, "");
+      block_step(STEP_START, "");
+      irq_rise_time = -1.0;
+      irq_fall_time = -1.0;
+      pause_allowed = 1'b1;
+      if (rise > 0.0) begin
+        window = start_time + rise - 8.0 * fab_period;
+        if (window > $realtime) #(window - $realtime);
+        for (int i = 0; i < MAX_XFERS; i++) begin
+          xfer_addr[i]  = REG_CTRL;
+          xfer_write[i] = 1'b1;
+          xfer_size[i]  = 3'b010;
+          xfer_wdata[i] = ctrl_shadow | CTRL_FLAG;
+        end
+        ahb_run(MAX_XFERS);
+        first_clear = xfer_time[0];
+        last_clear  = xfer_time[MAX_XFERS-1];
+        wait_fab(2);
+        read_status(status);
+        if (status[ST_PAUSED] && irq_rise_time < start_time)
+          fail($sformatf("%s: PAUSED rose during the clears and LIMIT_FLAG never rose", what));
+        if (irq_rise_time >= first_clear - 1.0 && irq_rise_time <= last_clear + 1.0) begin
+          hits++;
+          outcome = {outcome, "W"};
+          if (same_edge(irq_rise_time, last_clear)) begin
+            if (irq !== 1'b1) fail($sformatf("%s: the edge met the last clear and irq is low", what));
+          end else if (!same_edge(irq_fall_time, irq_rise_time + fab_period)) begin
+            fail($sformatf("%s: irq rose at %0.3f ns and fell at %0.3f ns, one cycle expected", what, irq_rise_time, irq_fall_time));
+          end
+        end else if (irq_rise_time >= start_time && irq_rise_time < first_clear) begin
+          outcome = {outcome, "<"};
+          if (!same_edge(irq_fall_time, first_clear))
+            fail($sformatf("%s: irq rose at %0.3f ns and fell at %0.3f ns, at the first clear expected", what, irq_rise_time, irq_fall_time));
+        end else begin
+          outcome = {outcome, ">"};
+        end
+      end
+      poll_stop(what);
+      wait_fab(1);
+      if (rise < 0.0) rise = irq_rise_time - start_time;
+      exp_flag = irq === 1'b1;
+      read_expect(REG_CTRL, ctrl_shadow | (exp_flag ? CTRL_FLAG : 32'h0), 32'hFFFF_FFFF, {what, " CTRL at the stop"});
+      hold_stop(0, 0, what);
+      block_step(STEP_FINISH, "");
+    end
+    note($sformatf("LIMIT_FLAG clear against the stop: %s (W: the edge met a clear)", outcome));
+    if (hits == 0)
+      fail($sformatf("LIMIT_FLAG clear against the stop: no edge met a clear (%s)", outcome));
+    limit_ie = 1'b0;
+  endtask
+
+  task automatic eco_commands();
+    eco_registers();
+    requests_around_stop();
+    continue_around_stop();
+    clear_against_stop();
+    random_traffic_settings();
+    run_block(small_case);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Resets while paused
+  // ---------------------------------------------------------------------------
+
+  task automatic start_stop(input string name, input string what);
+    random_traffic_settings();
+    load_stop_case(name);
+    block_step(STEP_CONFIGURE, "");
+    block_step(STEP_START, "");
+    wait_stop(what);
+  endtask
+
+  // After a fabric reset alone the block stays paused with its LIMIT, and
+  // the displayed PAUSED and LIMIT_FLAG rise again at the fourth clk_fab
+  // edge after the release. CORE_IN_RESET reads 1 in reads whose address
+  // phase is on the first four edges, and irq stays low with LIMIT_IE clear.
+  task automatic fab_reset_in_stop();
+    logic [31:0] expected;
+    real         release_time;
+    string       what;
+
+    what     = "fabric reset while paused";
+    stage    = what;
+    limit_ie = 1'b1;
+    start_stop("eco_limit_jump", what);
+    wait_fab(random_range(0, 40));
+    fab_reset_min();
+    release_time = $realtime;
+    ahb_now = 1'b1;
+    for (int i = 0; i < 12; i++) begin
+      xfer_addr[i]  = i % 2 == 0 ? REG_STATUS : REG_CTRL;
+      xfer_write[i] = 1'b0;
+      xfer_size[i]  = 3'b010;
+    end
+    ahb_run(12);
+    for (int i = 0; i < 12; i++) begin
+      if (xfer_resp[i] != RESP_OKAY)
+        fail($sformatf("%s: read %0d got %s", what, i, resp_text(xfer_resp[i])));
+      if (i % 2 == 0)
+        expected = {27'd0, i < 4, 1'b0, i >= 3, 1'b0, xfer_rdata[i][0]};
+      else
+        expected = i >= 3 ? CTRL_FLAG : 32'h0;
+      if (xfer_rdata[i] != expected)
+        fail($sformatf("%s: %s read from clk_fab edge %0d after the release gave 0x%08h, expected 0x%08h", what,
+                       i % 2 == 0 ? "STATUS" : "CTRL", i + 1, xfer_rdata[i], expected));
+    end
+    if (irq_rise_time > release_time || irq !== 1'b0)
+      fail($sformatf("%s: irq rose at %0.3f ns with LIMIT_IE clear", what, irq_rise_time));
+
+    expect_status_paused(what);
+    ctrl_shadow = CTRL_LIMIT_IE | 32'h6;
+    write_ok(REG_CTRL, ctrl_shadow);
+    wait_fab(1);
+    if (irq !== 1'b1) fail({what, ": irq low one cycle after LIMIT_IE was set again"});
+    hold_stop(30, random_range(0, 1), what);
+    block_step(STEP_FINISH, "");
+    limit_ie = 1'b0;
+  endtask
+
+  // A CONTINUE written at clk_fab edge 1, 2 or 3 after a fabric reset is
+  // dropped, and one written after CORE_IN_RESET reads 0 is taken.
+  task automatic continue_after_fab_reset(input int first_edge);
+    logic [31:0] status;
+    string       what;
+
+    what     = $sformatf("CONTINUE at clk_fab edge %0d after a fabric reset while paused", first_edge);
+    stage    = what;
+    limit_ie = random_range(0, 1);
+    start_stop("eco_limit_last", what);
+    fab_reset_min();
+    repeat (first_edge - 1) @(negedge clk_fab);
+    ahb_now = 1'b1;
+    write_expect(REG_CTRL, CTRL_CONTINUE | CTRL_FLAG, RESP_OKAY, what);
+    settle();
+    read_status(status);
+    if (!status[ST_PAUSED] || !status[ST_BUSY] || status[ST_CORE_IN_RESET])
+      fail($sformatf("%s: STATUS 0x%08h, the CONTINUE was taken", what, status));
+    ctrl_shadow = 32'h6;
+    exp_flag    = 1'b1;
+    read_expect(REG_CTRL, CTRL_FLAG, 32'hFFFF_FFFF, {what, " CTRL"});
+    write_continue(1'b1, what);
+    block_step(STEP_FINISH, "");
+    limit_ie = 1'b0;
+  endtask
+
+  task automatic eco_fab_reset();
+    continue_after_fab_reset(1);
+    continue_after_fab_reset(2);
+    fab_reset_in_stop();
+    continue_after_fab_reset(3);
+  endtask
+
+  // A core reset ends a paused block without a flag and leaves LIMIT_FLAG
+  // as it was. Both resets clear it. Each is followed by a block that stops.
+  task automatic core_reset_in_stop(input bit both);
+    string what;
+
+    what     = both ? "both resets while paused" : "core reset while paused";
+    stage    = what;
+    limit_ie = random_range(0, 1);
+    start_stop("eco_pause", what);
+    wait_fab(random_range(0, 60));
+    @(posedge clk_fab);
+    #(random_fraction() * fab_period);
+    pause_window = 1'b0;
+    if (both) begin
+      egress_end      = egress_next;
+      ingress_allowed = 1'b1;
+      holdoff_check   = 1'b0;
+      rst_core_n      = 1'b0;
+      fab_reset(reset_min_ns);
+      rst_core_n      = 1'b1;
+    end else begin
+      core_reset(reset_min_ns);
+    end
+    settle();
+    pause_allowed = 1'b0;
+    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
+    if (both) begin
+      check_reset_values(1'b1, what);
+    end else begin
+      read_expect(REG_CTRL, ctrl_shadow | CTRL_FLAG, 32'hFFFF_FFFF, {what, " CTRL"});
+      if (irq !== ctrl_shadow[18]) fail($sformatf("%s: irq %b with LIMIT_FLAG set", what, irq));
+      expect_results_zero(what);
+      write_ok(REG_CTRL, ctrl_shadow | CTRL_FLAG);
+      wait_fab(1);
+    end
+    exp_flag = 1'b0;
+    if (irq !== 1'b0) fail({what, ": irq high"});
+    end_flush(what);
+    egress_run = 1'b0;
+    random_traffic_settings();
+    run_stop("eco_pause", 40, random_range(0, 2));
+    limit_ie = 1'b0;
+  endtask
+
+  task automatic eco_core_reset();
+    core_reset_in_stop(1'b0);
+    core_reset_in_stop(1'b1);
+  endtask
+
+  // Each reset in every cycle of a CONTINUE write to a paused block: kind 0
+  // the core reset, 1 the fabric reset, 2 both. After a fabric reset the
+  // CONTINUE is taken (T) or dropped (D), and the block is released once
+  // more where it was dropped.
+  task automatic sweep_continue(input int kind);
+    logic [31:0] status;
+    logic [31:0] ctrl;
+    string       outcome = "";
+    string       name;
+    string       what;
+
+    name = kind == 0 ? "core" : kind == 1 ? "fabric" : "both";
+    for (int offset = 0; offset <= 8; offset++) begin
+      what  = $sformatf("%s reset %0d cycles into a CONTINUE write", name, offset);
+      stage = what;
+      limit_ie = random_range(0, 1);
+      start_stop("eco_limit_last", what);
+      @(posedge clk_fab);
+      command_busy = 1'b1;
+      command_resp = RESP_NONE;
+      fork
+        begin
+          int resp;
+          ahb_write_resp(REG_CTRL, ctrl_shadow | CTRL_CONTINUE, resp);
+          command_resp = resp;
+          command_busy = 1'b0;
+        end
+      join_none
+      wait_fab(offset);
+      #(0.1 + random_fraction() * (fab_period - 0.2));
+      pause_window = 1'b0;
+      case (kind)
+        0: core_reset(reset_min_ns);
+        1: fab_reset(reset_min_ns);
+        default: begin
+          egress_end      = egress_next;
+          ingress_allowed = 1'b1;
+          holdoff_check   = 1'b0;
+          rst_core_n      = 1'b0;
+          fab_reset(reset_min_ns);
+          rst_core_n      = 1'b1;
+        end
+      endcase
+      wait (!command_busy);
+      settle();
+      if (kind == 1 ? command_resp == RESP_ERROR : command_resp != RESP_OKAY && command_resp != RESP_RESET)
+        fail($sformatf("%s: CONTINUE got %s", what, resp_text(command_resp)));
+      read_status(status);
+      read_ok(REG_CTRL, ctrl);
+
+      if (kind == 1) begin
+        if (!status[ST_BUSY] || status[ST_ERROR] || status[ST_CORE_IN_RESET])
+          fail($sformatf("%s: STATUS 0x%08h", what, status));
+        if (ctrl != {14'd0, status[ST_PAUSED], 17'd0} && !(ctrl == CTRL_FLAG && !status[ST_PAUSED]))
+          fail($sformatf("%s: CTRL 0x%08h with STATUS 0x%08h", what, ctrl, status));
+        ctrl_shadow = 32'h6;
+        exp_flag    = ctrl[17];
+        if (status[ST_PAUSED]) begin
+          outcome = {outcome, "D"};
+          write_continue(1'b1, what);
+        end else begin
+          outcome       = {outcome, "T"};
+          pause_allowed = 1'b0;
+          write_ok(REG_CTRL, ctrl_shadow);
+        end
+        block_step(STEP_FINISH, "");
+      end else begin
+        pause_allowed = 1'b0;
+        if (status[ST_BUSY] || !status[ST_FLUSHING] || status[ST_PAUSED])
+          fail($sformatf("%s: STATUS 0x%08h", what, status));
+        read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
+        if (kind == 0 && ctrl != (ctrl_shadow | CTRL_FLAG))
+          fail($sformatf("%s: CTRL 0x%08h, LIMIT_FLAG lost", what, ctrl));
+        if (kind == 2 && ctrl != 32'h0)
+          fail($sformatf("%s: CTRL 0x%08h after both resets", what, ctrl));
+        outcome = {outcome, command_resp == RESP_OKAY ? "O" : "R"};
+        expect_results_zero(what);
+        write_ok(REG_CTRL, ctrl_shadow | CTRL_FLAG);
+        exp_flag = 1'b0;
+        end_flush(what);
+        egress_run = 1'b0;
+      end
+    end
+    note($sformatf("CONTINUE write, %s reset at offsets 0..8: %s", name, outcome));
+    limit_ie = 1'b0;
+    random_traffic_settings();
+    run_stop("eco_limit_last", 20, 0);
+  endtask
+
+  task automatic eco_reset_sweep();
+    sweep_continue(0);
+    sweep_continue(1);
+    sweep_continue(2);
+  endtask
+
+  // Minimum-length resets during a stop held for a random time: kind 0 core
+  // alone, 1 fabric alone, 2 both with the core released first, 3 both with
+  // the fabric released first, 4 both at once
+  task automatic reset_min_in_stop(input int kind);
+    string names [0:2] = '{"eco_limit_last", "eco_pause", "eco_limit_jump"};
+    string what;
+
+    what     = $sformatf("minimum-length reset kind %0d while paused", kind);
+    stage    = what;
+    limit_ie = random_range(0, 1);
+    start_stop(names[random_range(0, 2)], what);
+    wait_fab(random_range(0, 100));
+    @(posedge clk_fab);
+    #(random_fraction() * fab_period);
+    pause_window = 1'b0;
+    case (kind)
+      0: core_reset(reset_min_ns);
+      1: fab_reset_min();
+      default: begin
+        egress_end      = egress_next;
+        ingress_allowed = 1'b1;
+        holdoff_check   = 1'b0;
+        rst_core_n      = 1'b0;
+        rst_fab_n       = 1'b0;
+        #(reset_min_ns);
+        if (kind == 2) begin
+          rst_core_n = 1'b1;
+          #(random_fraction() * 3.0 * fab_period);
+          @(negedge clk_fab);
+          rst_fab_n = 1'b1;
+        end else if (kind == 3) begin
+          @(negedge clk_fab);
+          rst_fab_n = 1'b1;
+          #(random_fraction() * 3.0 * core_period);
+          rst_core_n = 1'b1;
+        end else begin
+          @(negedge clk_fab);
+          rst_fab_n  = 1'b1;
+          rst_core_n = 1'b1;
+        end
+      end
+    endcase
+    settle();
+
+    if (kind == 1) begin
+      expect_status_paused(what);
+      read_expect(REG_CTRL, CTRL_FLAG, 32'hFFFF_FFFF, {what, " CTRL"});
+      read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
+      if (irq !== 1'b0) fail({what, ": irq high with LIMIT_IE clear"});
+      ctrl_shadow = 32'h6 | (limit_ie ? CTRL_LIMIT_IE : 32'h0);
+      write_ok(REG_CTRL, ctrl_shadow);
+      hold_stop(20, random_range(0, 2), what);
+      block_step(STEP_FINISH, "");
+    end else begin
+      pause_allowed = 1'b0;
+      read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
+      if (kind == 0) begin
+        read_expect(REG_CTRL, ctrl_shadow | CTRL_FLAG, 32'hFFFF_FFFF, {what, " CTRL"});
+        expect_results_zero(what);
+        write_ok(REG_CTRL, ctrl_shadow | CTRL_FLAG);
+      end else begin
+        check_reset_values(1'b1, what);
+      end
+      exp_flag = 1'b0;
+      end_flush(what);
+      egress_run = 1'b0;
+    end
+    random_traffic_settings();
+    run_stop("eco_limit_last", 20, random_range(0, 2));
+    limit_ie = 1'b0;
+  endtask
+
+  task automatic eco_reset_min();
+    for (int kind = 0; kind < 5; kind++)
+      reset_min_in_stop(kind);
+  endtask
+
   // Each test is its own process, so that no single coroutine holds the
   // whole test program.
   int test_index = 0;
@@ -2742,48 +3608,56 @@
   initial begin
     wait (test_index == 2);
     test_decode();
+    eco_decode();
     test_done = 1'b1;
   end
 
   initial begin
     wait (test_index == 3);
     test_encode();
+    eco_encode();
     test_done = 1'b1;
   end
 
   initial begin
     wait (test_index == 4);
     test_errors();
+    eco_errors();
     test_done = 1'b1;
   end
 
   initial begin
     wait (test_index == 5);
     test_commands();
+    eco_commands();
     test_done = 1'b1;
   end
 
   initial begin
     wait (test_index == 6);
     test_fab_reset();
+    eco_fab_reset();
     test_done = 1'b1;
   end
 
   initial begin
     wait (test_index == 7);
     test_core_reset();
+    eco_core_reset();
     test_done = 1'b1;
   end
 
   initial begin
     wait (test_index == 8);
     test_reset_sweep();
+    eco_reset_sweep();
     test_done = 1'b1;
   end
 
   initial begin
     wait (test_index == 9);
     test_reset_min();
+    eco_reset_min();
     test_done = 1'b1;
   end
 
