--- a/rtl/spinet_ahb.sv
+++ b/rtl/spinet_ahb.sv
@@ -96,6 +96,7 @@
   logic       read_only;
   logic       sat_passes_address;
   logic       core_free;
+  logic       core_occupied;
   logic       start_ok;
   logic       in_wait;
   logic       in_error_first;
@@ -109,6 +110,11 @@
   assign read_only = (index == REG_ID) | (index == REG_STATUS) | (index == REG_BIST_RESULT) | (index == REG_SAT_PASSES);
 
   assign core_free = ~fab_core_in_reset & ~(start_pending_q | fab_busy) & ~(bist_pending_q | fab_bist_busy);
+
+  // A START or BIST_START that a fabric reset cut off can still have started
+  // the core, which shows only once its busy level has crossed. A command whose
+  // request is not yet up is refused then, as at its address phase.
+  assign core_occupied = fab_busy | fab_bist_busy;
   assign start_ok = core_free & table_loaded_q & ~restart_required_q;
 
   assign in_wait = ~hreadyout_q & ~hresp_q;
@@ -127,7 +133,6 @@
   logic        zero_wait_read;
   logic        zero_wait_write;
   logic        restart_write;
-  logic        bist_accept;
   logic        infl_addr_write;
   logic        command_complete;
 
@@ -140,7 +145,6 @@
     zero_wait_read = 1'b0;
     zero_wait_write = 1'b0;
     restart_write = 1'b0;
-    bist_accept = 1'b0;
     infl_addr_write = 1'b0;
     command_complete = 1'b0;
 
@@ -162,6 +166,8 @@
         end else if (fab_cmd_ack) begin
           hreadyout_d = 1'b1;
           command_complete = 1'b1;
+        end else if (!issued_q && core_occupied) begin
+          hresp_d = 1'b1;
         end else begin
           wait_command = 1'b1;
         end
@@ -177,7 +183,6 @@
               hresp_d = ~start_ok;
             end else if (ctrl_bits[1]) begin
               wait_command = core_free;
-              bist_accept = core_free;
               op_d = OP_BIST_START;
               hresp_d = ~core_free;
             end else begin
@@ -191,9 +196,9 @@
             infl_addr_write = ahb_hwdata[11:0] <= TABLE_LAST;
           end
           default: begin
-            wait_command = ~fab_core_in_reset;
+            wait_command = ~fab_core_in_reset & ~core_occupied;
             op_d = OP_TABLE_WRITE;
-            hresp_d = fab_core_in_reset;
+            hresp_d = fab_core_in_reset | core_occupied;
           end
         endcase
       end
@@ -235,6 +240,7 @@
 
   logic        core_reset_entry;
   logic        start_complete;
+  logic        bist_start_complete;
   logic        table_write_complete;
   logic        table_read_complete;
   logic [1:0]  irq_status_d;
@@ -252,6 +258,7 @@
 
   assign core_reset_entry = fab_core_in_reset & ~core_in_reset_q;
   assign start_complete = command_complete & (op_q == OP_START);
+  assign bist_start_complete = command_complete & (op_q == OP_BIST_START);
   assign table_write_complete = command_complete & (op_q == OP_TABLE_WRITE);
   assign table_read_complete = command_complete & (op_q == OP_TABLE_READ);
 
@@ -274,10 +281,12 @@
       irq_status_d[1] = 1'b1;
   end
 
+  // A BIST_START clears the last outcome only when it completes with OKAY, so
+  // one that a core reset turns into ERROR leaves the outcome readable.
   always_comb begin
     bist_result_d = bist_result_q;
     bist_done_d = bist_done_q;
-    if (bist_accept) begin
+    if (bist_start_complete) begin
       bist_result_d = 10'd0;
       bist_done_d = 1'b0;
     end else if (fab_bist_done) begin
@@ -303,7 +312,7 @@
       table_in_order_d = 1'b0;
     if (table_write_complete && table_in_order_q && infl_addr_q == TABLE_LAST)
       table_loaded_d = 1'b1;
-    if (bist_accept || core_reset_entry) begin
+    if (bist_start_complete || core_reset_entry) begin
       table_in_order_d = 1'b0;
       table_loaded_d = 1'b0;
     end
@@ -324,7 +333,7 @@
     else if (fab_busy || fab_core_in_reset)
       start_pending_d = 1'b0;
     bist_pending_d = bist_pending_q;
-    if (command_complete && op_q == OP_BIST_START)
+    if (bist_start_complete)
       bist_pending_d = 1'b1;
     else if (fab_bist_busy || fab_core_in_reset)
       bist_pending_d = 1'b0;
--- a/rtl/spinet_cdc.sv
+++ b/rtl/spinet_cdc.sv
@@ -86,6 +86,7 @@
   logic [13:0] hold_shift_fwd_q;
   logic [13:0] hold_shift_inv_q;
   logic        ack_fabric;
+  logic        core_active_fabric;
   logic        core_in_reset_fabric;
 
   always_ff @(posedge clk_fabric) begin
@@ -108,7 +109,11 @@
     end
   end
 
-  assign fab_cmd_idle = ~req_q & ~ack_fabric;
+  // A new request waits for the core's side of the handshake to be idle with
+  // its acknowledge low. After a fabric reset has dropped a request that the
+  // core had already taken, the core finishes that command first, and its
+  // acknowledge can never be taken as the answer to the next request.
+  assign fab_cmd_idle = ~req_q & ~ack_fabric & ~core_active_fabric;
   assign fab_cmd_ack = req_q & ack_fabric;
 
   // CORE HANDSHAKE
@@ -118,6 +123,7 @@
   logic [1:0]  check_count_q;
   logic        cmd_valid_q;
   logic        ack_q;
+  logic        core_active_q;
   logic [1:0]  capture_op_q;
   logic [11:0] capture_addr_q;
   logic [31:0] capture_wdata_q;
@@ -136,24 +142,33 @@
 
   // A request is acted on only if it is still high three cycles after the
   // capture, so a request dropped by a fabric reset never acts on changing data.
+  // core_active_q is high from the capture of a request until the cycle in
+  // which the core returns to idle with the request and the acknowledge low.
+  // It falls with the acknowledge, so a handshake that ends normally is not
+  // slowed, and it is low in reset, when the fabric drops its request anyway.
   always_ff @(posedge clk_core) begin
     cmd_valid_q <= 1'b0;
     if (core_rst_q) begin
       core_state_q <= CORE_WAIT_LOW;
       check_count_q <= 2'd0;
       ack_q <= 1'b0;
+      core_active_q <= 1'b0;
     end else begin
+      core_active_q <= 1'b1;
       case (core_state_q)
         CORE_WAIT_LOW: begin
           if (!req_core) begin
             core_state_q <= CORE_IDLE;
             ack_q <= 1'b0;
+            core_active_q <= 1'b0;
           end
         end
         CORE_IDLE: begin
           check_count_q <= 2'd0;
           if (req_core)
             core_state_q <= CORE_CHECK;
+          else
+            core_active_q <= 1'b0;
         end
         CORE_CHECK: begin
           check_count_q <= check_count_q + 2'd1;
@@ -163,6 +178,7 @@
               cmd_valid_q <= 1'b1;
             end else begin
               core_state_q <= CORE_IDLE;
+              core_active_q <= 1'b0;
             end
           end
         end
@@ -216,6 +232,12 @@
     .q   (ack_fabric)
   );
 
+  spinet_sync u_sync_core_active (
+    .clk (clk_fabric),
+    .d   (core_active_q),
+    .q   (core_active_fabric)
+  );
+
   spinet_sync u_sync_core_rst (
     .clk (clk_fabric),
     .d   (core_rst_q),
