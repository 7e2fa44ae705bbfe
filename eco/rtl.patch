# ==============================================================================
# rtl.patch    Limit stop of the ECO revision
# ==============================================================================

diff -ru a/rtl/fcd_cdc.sv b/rtl/fcd_cdc.sv
--- a/rtl/fcd_cdc.sv
+++ b/rtl/fcd_cdc.sv
@@ -12,6 +12,7 @@
     // Fabric side
     input  logic        cmd_issue,
     input  logic        cmd_flush,
+    input  logic        cmd_continue,
     output logic        cmd_done,
     output logic        cmd_ok,
     input  logic        reg_mode,
@@ -35,6 +36,7 @@
     // Core side
     output logic        cmd_start,
     output logic        cmd_flush_done,
+    output logic        cmd_resume,
     input  logic        cmd_reply,
     input  logic        cmd_accepted,
     output logic        cmd_mode,
@@ -196,6 +198,24 @@
         end
     end
 
+    // -------------------------------------------------------------------------
+    // Fabric side: continue toggle
+    // -------------------------------------------------------------------------
+
+    // No acknowledge: a clk_fab level lasts longer than a clk_core period,
+    // so the core samples every toggle. Cleared like the request.
+    logic continue_request;
+
+    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
+        if (!rst_fab_n) begin
+            continue_request <= 1'b0;
+        end else if (core_in_reset) begin
+            continue_request <= 1'b0;
+        end else if (cmd_continue) begin
+            continue_request <= ~continue_request;
+        end
+    end
+
     fcd_clock_gate u_payload_gate (
         .clk         (clk_fab),
         .enable      (cmd_issue),
@@ -327,6 +347,39 @@
             end
         end
     end
+
+    // -------------------------------------------------------------------------
+    // Core side: continue
+    // -------------------------------------------------------------------------
+
+    // Three stages as on the request path, so a fabric reset masks the
+    // toggle that it clears.
+    logic continue_sync;
+    logic continue_delay;
+    logic continue_seen;
+
+    fcd_sync u_continue_sync (
+        .clk      (clk_core),
+        .rst_n    (rst_core_n),
+        .data_in  (continue_request),
+        .data_out (continue_sync)
+    );
+
+    assign cmd_resume = (continue_delay != continue_seen) & ~fab_in_reset;
+
+    always_ff @(posedge clk_core or negedge rst_core_n) begin
+        if (!rst_core_n) begin
+            continue_delay <= 1'b0;
+            continue_seen  <= 1'b0;
+        end else begin
+            continue_delay <= continue_sync;
+            if (fab_in_reset) begin
+                continue_seen <= 1'b0;
+            end else begin
+                continue_seen <= continue_delay;
+            end
+        end
+    end
 
     // Verdict without reset, read by the fabric under the acknowledge
     always_ff @(posedge clk_core) begin
diff -ru a/rtl/fcd_ctrl.sv b/rtl/fcd_ctrl.sv
--- a/rtl/fcd_ctrl.sv
+++ b/rtl/fcd_ctrl.sv
@@ -48,6 +48,7 @@
     input  logic [3:0]  sched_error_code,
     input  logic [6:0]  inact_count,
     input  logic [10:0] sched_words,
+    input  logic        sched_paused,
 
     // Ingress
     output logic        pass_start,
@@ -206,7 +207,6 @@
     assign flush          = flushing;
     assign regen_first_id = cfg_mode ? cfg_repair_first : 16'd0;
     assign regen_count    = cfg_mode ? cfg_repair_count : {1'b0, cfg_k};
-    assign paused         = 1'b0;
 
     // -------------------------------------------------------------------------
     // Block errors
@@ -245,6 +245,7 @@
             state            <= STATE_IDLE;
             busy             <= 1'b0;
             error            <= 1'b0;
+            paused           <= 1'b0;
             flushing         <= 1'b1;
             cmd_reply        <= 1'b0;
             cmd_accepted     <= 1'b0;
@@ -264,6 +265,7 @@
             regen_start      <= 1'b0;
         end else begin
             cmd_reply    <= 1'b0;
+            paused       <= sched_paused & scheduling & ~failure;
             zero_start   <= 1'b0;
             pass_start   <= 1'b0;
             sched_start  <= 1'b0;
diff -ru a/rtl/fcd_peel_front.sv b/rtl/fcd_peel_front.sv
--- a/rtl/fcd_peel_front.sv
+++ b/rtl/fcd_peel_front.sv
@@ -1251,6 +1251,9 @@
 
     assign busy   = ctx_busy[0] | ctx_busy[1] | tokenizing | update_pending | (fifo_count != 6'd0)
                   | (fifo_pending != 6'd0) | sweep_active | dense_wait | sweep_start | emit_active;
-    assign active = clear | busy | pick_valid | dense_phase | retired;
+    // A prefetched word lands in the gated slot registers. A held pick no
+    // longer keeps the gate open while it arrives, so the pending prefetch
+    // does.
+    assign active = clear | busy | pick_valid | dense_phase | retired | prefetch_pending;
 
 endmodule
diff -ru a/rtl/fcd_peel_sched.sv b/rtl/fcd_peel_sched.sv
--- a/rtl/fcd_peel_sched.sv
+++ b/rtl/fcd_peel_sched.sv
@@ -20,6 +20,9 @@
     output logic [3:0]  sched_error_code,
     output logic [6:0]  inact_count,
     output logic [10:0] sched_words,
+    input  logic [6:0]  cfg_limit,
+    input  logic        cmd_resume,
+    output logic        sched_paused,
 
     input  logic        id_valid,
     output logic        id_ready,
@@ -970,6 +973,9 @@
     logic        front_busy;
     logic        columns_left;
     logic        limit_error;
+    logic        limit_hit;
+    logic        limit_stop;
+    logic        limit_taken;
     logic        dense_phase;
 
     assign dense_phase = phase[DENSE];
@@ -1022,7 +1028,7 @@
         .rst_n        (rst_n),
         .clear        (select_clear),
         .enable       (select_enable),
-        .hold         (1'b0),
+        .hold         (limit_stop),
         .init_valid   (select_init_valid),
         .init_row     (select_init_row),
         .init_degree  (select_init_degree),
@@ -1449,7 +1455,7 @@
     assign init_over      = init_columns_done & init_words_done & walk_ldpc_ready;
     assign build_over     = build_done;
     assign peel_exhausted = exhausted;
-    assign peel_over      = ~exhausted & peel_end;
+    assign peel_over      = ~exhausted & peel_end & ~limit_stop;
     assign sweep_over     = ~sweep_running & ~front_busy & ~done_valid & (flag_count == 3'd0);
     assign copy_over      = copy_word[6] & ~copy_back[0] & ~copy_back[1] & ~copy_back[2]
                           & ~order_pending & (order_fill == 3'd0);
@@ -1706,6 +1712,32 @@
         end
     end
 
+    // -------------------------------------------------------------------------
+    // Inactivation limit stop
+    // -------------------------------------------------------------------------
+
+    // The count steps by one, so the first cycle that shows LIMIT lies in
+    // the pick that crossed it. The front is still busy with that update
+    // then, so the peel cannot end before the stop flop holds it. A stop is
+    // taken once per block, and a resume in the cycle of the stop is dropped.
+    assign limit_hit    = phase[PEEL] & (cfg_limit != 7'd0) & (inact_count == cfg_limit) & ~limit_taken;
+    assign sched_paused = limit_stop & ~front_busy & walk_idle & ~done_valid & (flag_count == 3'd0);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            limit_stop  <= 1'b0;
+            limit_taken <= 1'b0;
+        end else if (phase_clear) begin
+            limit_stop  <= 1'b0;
+            limit_taken <= 1'b0;
+        end else if (limit_hit) begin
+            limit_stop  <= 1'b1;
+            limit_taken <= 1'b1;
+        end else if (cmd_resume | ~phase[PEEL]) begin
+            limit_stop  <= 1'b0;
+        end
+    end
+
     // -------------------------------------------------------------------------
     // Errors
     // -------------------------------------------------------------------------
diff -ru a/rtl/fcd_reg_ahb.sv b/rtl/fcd_reg_ahb.sv
--- a/rtl/fcd_reg_ahb.sv
+++ b/rtl/fcd_reg_ahb.sv
@@ -22,6 +22,7 @@
     // Command and configuration
     output logic        cmd_issue,
     output logic        cmd_flush,
+    output logic        cmd_continue,
     input  logic        cmd_done,
     input  logic        cmd_ok,
     output logic        reg_mode,
@@ -95,12 +96,16 @@
 
     logic        ctrl_done_ie;
     logic        ctrl_error_ie;
+    logic        ctrl_limit_ie;
+    logic        ctrl_limit_flag;
     logic        irq_done;
     logic        irq_error;
 
     logic        mode_next;
     logic        done_ie_next;
     logic        error_ie_next;
+    logic        limit_ie_next;
+    logic        limit_flag_next;
     logic [6:0]  limit_next;
     logic [8:0]  k_next;
     logic [9:0]  num_rx_next;
@@ -117,6 +122,7 @@
     logic        status_in_reset;
     logic        done_event;
     logic        error_event;
+    logic        limit_event;
 
     logic        read_pending;
     logic [5:0]  read_index;
@@ -219,6 +225,7 @@
     // not the end of a block, and raises no flag.
     assign done_event  = status_busy & ~core_busy & ~core_error & ~core_in_reset;
     assign error_event = ~status_error & core_error;
+    assign limit_event = ~status_paused & core_paused;
 
     always_ff @(posedge clk_fab or negedge rst_fab_n) begin
         if (!rst_fab_n) begin
@@ -252,6 +259,7 @@
     assign mode_next         = write_ctrl         ? ahb_hwdata[0]     : reg_mode;
     assign done_ie_next      = write_ctrl         ? ahb_hwdata[1]     : ctrl_done_ie;
     assign error_ie_next     = write_ctrl         ? ahb_hwdata[2]     : ctrl_error_ie;
+    assign limit_ie_next     = write_ctrl         ? ahb_hwdata[18]    : ctrl_limit_ie;
     assign limit_next        = write_ctrl         ? ahb_hwdata[14:8]  : reg_limit;
     assign k_next            = write_k            ? ahb_hwdata[8:0]   : reg_k;
     assign num_rx_next       = write_num_rx       ? ahb_hwdata[9:0]   : reg_num_rx;
@@ -263,11 +271,19 @@
     assign irq_done_next  = (irq_done  & ~(write_irq_status & ahb_hwdata[0])) | done_event;
     assign irq_error_next = (irq_error & ~(write_irq_status & ahb_hwdata[1])) | error_event;
 
+    // CTRL.LIMIT_FLAG is cleared by writing 1, and a new pause wins as above.
+    // CTRL.CONTINUE is a write strobe and reads 0. It is dropped while
+    // STATUS shows the core in reset, one edge longer than a command.
+    assign limit_flag_next = (ctrl_limit_flag & ~(write_ctrl & ahb_hwdata[17])) | limit_event;
+    assign cmd_continue    = write_ctrl & ahb_hwdata[16] & ~status_in_reset;
+
     always_ff @(posedge clk_fab or negedge rst_fab_n) begin
         if (!rst_fab_n) begin
             reg_mode         <= 1'b0;
             ctrl_done_ie     <= 1'b0;
             ctrl_error_ie    <= 1'b0;
+            ctrl_limit_ie    <= 1'b0;
+            ctrl_limit_flag  <= 1'b0;
             reg_limit        <= 7'd0;
             reg_k            <= 9'd0;
             reg_num_rx       <= 10'd0;
@@ -281,6 +297,8 @@
             reg_mode         <= mode_next;
             ctrl_done_ie     <= done_ie_next;
             ctrl_error_ie    <= error_ie_next;
+            ctrl_limit_ie    <= limit_ie_next;
+            ctrl_limit_flag  <= limit_flag_next;
             reg_limit        <= limit_next;
             reg_k            <= k_next;
             reg_num_rx       <= num_rx_next;
@@ -289,7 +307,8 @@
             reg_repair_count <= repair_count_next;
             irq_done         <= irq_done_next;
             irq_error        <= irq_error_next;
-            irq              <= (irq_done_next & done_ie_next) | (irq_error_next & error_ie_next);
+            irq              <= (irq_done_next & done_ie_next) | (irq_error_next & error_ie_next)
+                              | (limit_flag_next & limit_ie_next);
         end
     end
 
@@ -313,7 +332,8 @@
     always_comb begin
         case (read_index)
             INDEX_ID:           read_value = ID_VALUE;
-            INDEX_CTRL:         read_value = {17'd0, reg_limit, 5'd0, ctrl_error_ie, ctrl_done_ie, reg_mode};
+            INDEX_CTRL:         read_value = {13'd0, ctrl_limit_ie, ctrl_limit_flag, 2'd0, reg_limit, 5'd0,
+                                              ctrl_error_ie, ctrl_done_ie, reg_mode};
             INDEX_STATUS:       read_value = {20'd0, result_error_code, 3'd0, status_in_reset, status_flushing,
                                               status_paused, status_error, status_busy};
             INDEX_IRQ_STATUS:   read_value = {30'd0, irq_error, irq_done};
diff -ru a/rtl/nitratine_fcd.sv b/rtl/nitratine_fcd.sv
--- a/rtl/nitratine_fcd.sv
+++ b/rtl/nitratine_fcd.sv
@@ -68,6 +68,7 @@
 
     logic        cmd_issue;
     logic        cmd_flush;
+    logic        cmd_continue;
     logic        cmd_done;
     logic        cmd_ok;
     logic        reg_mode;
@@ -90,6 +91,7 @@
 
     logic        cmd_start;
     logic        cmd_flush_done;
+    logic        cmd_resume;
     logic        cmd_reply;
     logic        cmd_accepted;
     logic        cmd_mode;
@@ -125,6 +127,7 @@
         .irq                 (irq),
         .cmd_issue           (cmd_issue),
         .cmd_flush           (cmd_flush),
+        .cmd_continue        (cmd_continue),
         .cmd_done            (cmd_done),
         .cmd_ok              (cmd_ok),
         .reg_mode            (reg_mode),
@@ -154,6 +157,7 @@
         .scan_mode           (scan_mode),
         .cmd_issue           (cmd_issue),
         .cmd_flush           (cmd_flush),
+        .cmd_continue        (cmd_continue),
         .cmd_done            (cmd_done),
         .cmd_ok              (cmd_ok),
         .reg_mode            (reg_mode),
@@ -175,6 +179,7 @@
         .result_block_cycles (result_block_cycles),
         .cmd_start           (cmd_start),
         .cmd_flush_done      (cmd_flush_done),
+        .cmd_resume          (cmd_resume),
         .cmd_reply           (cmd_reply),
         .cmd_accepted        (cmd_accepted),
         .cmd_mode            (cmd_mode),
@@ -213,6 +218,7 @@
     logic [3:0]  sched_error_code;
     logic [6:0]  inact_count;
     logic [10:0] sched_words;
+    logic        sched_paused;
 
     logic        pass_start;
     logic [6:0]  pass_index;
@@ -277,6 +283,7 @@
         .sched_error_code   (sched_error_code),
         .inact_count        (inact_count),
         .sched_words        (sched_words),
+        .sched_paused       (sched_paused),
         .pass_start         (pass_start),
         .pass_index         (pass_index),
         .pass_beats         (pass_beats),
@@ -406,6 +413,9 @@
         .sched_error_code (sched_error_code),
         .inact_count      (inact_count),
         .sched_words      (sched_words),
+        .cfg_limit        (cfg_limit),
+        .cmd_resume       (cmd_resume),
+        .sched_paused     (sched_paused),
         .id_valid         (id_valid),
         .id_ready         (id_ready),
         .id_value         (id_value),
