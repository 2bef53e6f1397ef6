--- a/rtl/l2c_op_ctl.v
+++ b/rtl/l2c_op_ctl.v
@@ -67,6 +67,7 @@
     output [1:0]   line_clear_way,
     output [1:0]   line_clear_core,
     output [3:0]   op_running,
+    output [1:0]   op3_bank,
     output [3:0]   retire_expected,
     output [3:0]   retire,
 
@@ -197,6 +198,8 @@
     wire first_error = bank_first_error[bank4] & op4_fill_hit;
     wire second_error = bank_second_error[bank5];
 
+    assign op3_bank = op3_set[1:0];
+
     // t4: swap commit or cancel
     // The queue takes the held swap's resolution early and the old doubleword's check late.
     wire swap_done = op4_valid & op4_swap_hit & ~old_error;
--- a/rtl/l2c_regs.v
+++ b/rtl/l2c_regs.v
@@ -36,6 +36,7 @@
     input  [15:0] ue_count
 );
 
+    localparam [5:0] CTRL_WORD = 6'h00;
     localparam [5:0] STATUS_WORD = 6'h01;
     localparam [5:0] DUP_ERR_WORD = 6'h02;
     localparam [5:0] CE_COUNT_WORD = 6'h03;
@@ -48,6 +49,7 @@
     reg        write_q;
     reg [5:0]  write_word_q;
     reg [31:0] rdata_q;
+    reg        esr_en_q;
     reg        arm_q;
     reg        inject_loaded_q;
     reg [20:0] inject_fields_q;
@@ -144,8 +146,21 @@
     assign inject_bit_b = core_fields_q[20:13];
 
     // CTRL
-    // ESR_EN is reserved in this revision, so the core side sees it clear.
-    assign ctrl_esr_en = 1'b0;
+    wire esr_en_next = (write_q & (write_word_q == CTRL_WORD)) ? ahb_hwdata[0] : esr_en_q;
+
+    always @(posedge fab_clk or negedge fab_rst_n) begin
+        if (!fab_rst_n)
+            esr_en_q <= 1'b0;
+        else
+            esr_en_q <= esr_en_next;
+    end
+
+    l2c_sync2 u_esr_en_sync (
+        .clk   (core_clk),
+        .rst_n (core_rst_n),
+        .d     (esr_en_q),
+        .q     (ctrl_esr_en)
+    );
 
     // Status copy
     l2c_handshake_stream #(
@@ -170,6 +185,7 @@
 
     always @(*) begin
         case (ahb_haddr[7:2])
+            CTRL_WORD:     read_value = {31'd0, esr_en_next};
             STATUS_WORD:   read_value = {23'd0, copy_ready, 3'd0, copy_dup_error, copy_timeout};
             DUP_ERR_WORD:  read_value = {23'd0, copy_dup_err_log};
             CE_COUNT_WORD: read_value = {16'd0, copy_ce_count};
--- a/rtl/l2c_slot_seq.v
+++ b/rtl/l2c_slot_seq.v
@@ -3,7 +3,8 @@
 // chosen round-robin from registered eligibility, together with its tag and duplicate-tag read
 // addresses, so the slot loop from the acknowledge flops to the SRAM enables is a few gates.
 // A slot runs from t0 until its last invalidation is acknowledged (at the earliest after t5)
-// or until t20 when an acknowledge is missing.
+// or until t20 when an acknowledge is missing. With CTRL.ESR_EN set, a store or swap hit with
+// no sharer ends it after t2 when the next owner's head is on another bank.
 module l2c_slot_seq (
     input          clk,
     input          rst_n,
@@ -31,6 +32,11 @@
     input          op2_write,
     input          tag_write_pending,
 
+    // Early slot release
+    input          esr_enable,
+    input          write_hit,
+    input  [1:0]   op3_bank,
+
     // Invalidation acknowledges
     input  [3:0]   inv_ack,
     input  [3:0]   inv_sent,
@@ -195,16 +201,27 @@
     // Slot state
     // phase_q is the t number of the current cycle. The end of a slot is only known in the
     // cycle after it, from the acknowledge flops, so end_check_q and end_forced_q say that
-    // the previous cycle was t5 or later, and t20.
+    // the previous cycle was t5 or later, and t20, and release_q that it was a t2 with a store or
+    // swap hit and ESR_EN set.
     reg        active_q;
     reg [4:0]  phase_q;
     reg        end_check_q;
     reg        end_forced_q;
     reg [3:0]  remaining_q;
     reg [3:0]  ack_q;
+    reg        release_q;
+
+    // Early slot release
+    // The bank rule is checked in t3 on registered state, so that no term waits for the t2 choice
+    // or the tag compare. chosen_valid_q and next_addr_q hold the owner and head chosen in t2, and
+    // op3_bank the bank of the op that hit. The next op's t2 read meets this op's t5 write, so the
+    // two must be on different banks. The sharer flags registered at the end of t2 cancel the
+    // release in the same cycle.
+    wire next_bank_differs = ~chosen_valid_q | (next_addr_q[6:5] != op3_bank);
+    wire released = release_q & next_bank_differs & ~|inv_sent;
 
     wire acknowledged = ~|(remaining_q & ~ack_q);
-    wire ended = (end_check_q & acknowledged) | end_forced_q;
+    wire ended = (end_check_q & acknowledged) | end_forced_q | released;
     wire in_progress = active_q & ~ended;
 
     assign slot_free = ~in_progress;
@@ -248,6 +265,14 @@
         end
     end
 
+    // Release flag
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            release_q <= 1'b0;
+        else
+            release_q <= esr_enable & write_hit;
+    end
+
     // Write bus
     wire next_write = slot_cmd[0] ^ slot_cmd[1];
 
--- a/rtl/pyroxene_l2c.v
+++ b/rtl/pyroxene_l2c.v
@@ -428,6 +428,8 @@
     wire [3:0]   queue_valid;
     wire [107:0] queue_line;
     wire         op2_write;
+    wire         bank_rmw;
+    wire [1:0]   op3_bank;
     wire         tag_write_pending;
     wire [3:0]   ack_timeout;
     wire         slot_start;
@@ -470,6 +472,9 @@
         .queue_count        (queue_count),
         .op2_write          (op2_write),
         .tag_write_pending  (tag_write_pending),
+        .esr_enable         (ctrl_esr_en),
+        .write_hit          (bank_rmw),
+        .op3_bank           (op3_bank),
         .inv_ack            ({cpu3_inv_ack, cpu2_inv_ack, cpu1_inv_ack, cpu0_inv_ack}),
         .inv_sent           (inv_sent),
         .ack_timeout        (ack_timeout),
@@ -517,7 +522,6 @@
     wire         sharer_enable;
     wire         fill_hit;
     wire         bank_fill;
-    wire         bank_rmw;
     wire         bank_full;
     wire [2:0]   check_single;
     wire [2:0]   check_double;
@@ -582,6 +586,7 @@
         .line_clear_way     (line_clear_way),
         .line_clear_core    (line_clear_core),
         .op_running         (op_running),
+        .op3_bank           (op3_bank),
         .retire_expected    (retire_expected),
         .retire             (retire),
         .rsp_load           (rsp_load),
