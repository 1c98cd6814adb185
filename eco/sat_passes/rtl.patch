diff --git a/rtl/spinet_ahb.sv b/rtl/spinet_ahb.sv
index c6e7f83..8b802bf 100644
--- a/rtl/spinet_ahb.sv
+++ b/rtl/spinet_ahb.sv
@@ -33,7 +33,8 @@ module spinet_ahb #(
   input  logic        fab_bist_busy,
   input  logic        fab_bist_done,
   input  logic [9:0]  fab_bist_fail,
-  input  logic        fab_saturated
+  input  logic        fab_saturated,
+  input  logic [7:0]  fab_sat_passes
 );
 
   localparam logic [3:0] REG_ID          = 4'd0;
@@ -46,6 +47,7 @@ module spinet_ahb #(
   localparam logic [3:0] REG_BIST_RESULT = 4'd7;
   localparam logic [3:0] REG_INFL_ADDR   = 4'd8;
   localparam logic [3:0] REG_INFL_DATA   = 4'd9;
+  localparam logic [3:0] REG_SAT_PASSES  = 4'd10;
 
   localparam logic [1:0] OP_START       = 2'd0;
   localparam logic [1:0] OP_BIST_START  = 2'd1;
@@ -92,6 +94,7 @@ module spinet_ahb #(
   logic [3:0] index;
   logic       address_ok;
   logic       read_only;
+  logic       sat_passes_address;
   logic       core_free;
   logic       start_ok;
   logic       in_wait;
@@ -101,8 +104,9 @@ module spinet_ahb #(
 
   assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
   assign index = ahb_haddr[5:2];
-  assign address_ok = (ahb_haddr[1:0] == 2'd0) & (ahb_hsize == 3'd2) & (ahb_haddr[11:6] == 6'd0) & (index <= REG_INFL_DATA);
-  assign read_only = (index == REG_ID) | (index == REG_STATUS) | (index == REG_BIST_RESULT);
+  assign sat_passes_address = (ahb_haddr[1:0] == 2'd0) & (ahb_hsize == 3'd2) & (ahb_haddr[11:6] == 6'd0) & (index == REG_SAT_PASSES);
+  assign address_ok = ((ahb_haddr[1:0] == 2'd0) & (ahb_hsize == 3'd2) & (ahb_haddr[11:6] == 6'd0) & (index <= REG_INFL_DATA)) | sat_passes_address;
+  assign read_only = (index == REG_ID) | (index == REG_STATUS) | (index == REG_BIST_RESULT) | (index == REG_SAT_PASSES);
 
   assign core_free = ~fab_core_in_reset & ~(start_pending_q | fab_busy) & ~(bist_pending_q | fab_bist_busy);
   assign start_ok = core_free & table_loaded_q & ~restart_required_q;
@@ -329,6 +333,7 @@ module spinet_ahb #(
   // READ DATA
 
   logic [7:0]  status;
+  logic [7:0]  sat_passes;
   logic [31:0] read_value;
 
   // SATURATED is masked from the start until the core is seen busy, because
@@ -341,6 +346,7 @@ module spinet_ahb #(
   assign status[5] = bist_result_d != 10'd0;
   assign status[6] = fab_core_in_reset;
   assign status[7] = restart_required_d;
+  assign sat_passes = fab_sat_passes & {8{~start_pending_d}};
 
   always_comb begin
     case (index)
@@ -352,6 +358,7 @@ module spinet_ahb #(
       REG_SHIFT_INV:   read_value = {18'd0, shift_inv_d};
       REG_BIST_RESULT: read_value = {22'd0, bist_result_d};
       REG_INFL_ADDR:   read_value = {20'd0, infl_addr_d};
+      REG_SAT_PASSES:  read_value = {24'd0, sat_passes};
       default:         read_value = 32'd0;
     endcase
   end
diff --git a/rtl/spinet_cdc.sv b/rtl/spinet_cdc.sv
index c17a347..0ba46d3 100644
--- a/rtl/spinet_cdc.sv
+++ b/rtl/spinet_cdc.sv
@@ -21,6 +21,7 @@ module spinet_cdc (
   input  logic        st_bist_done,
   input  logic [9:0]  st_bist_fail,
   input  logic        st_saturated,
+  input  logic [7:0]  st_sat_passes,
 
   // Fabric side
   input  logic        fab_cmd_start,
@@ -38,7 +39,8 @@ module spinet_cdc (
   output logic        fab_bist_busy,
   output logic        fab_bist_done,
   output logic [9:0]  fab_bist_fail,
-  output logic        fab_saturated
+  output logic        fab_saturated,
+  output logic [7:0]  fab_sat_passes
 );
 
   localparam logic [3:0] STRETCH_CYCLES = 4'd8;
@@ -252,6 +254,14 @@ module spinet_cdc (
     .q   (saturated_fabric)
   );
 
+  spinet_sync #(
+    .WIDTH (8)
+  ) u_sync_sat_passes (
+    .clk (clk_fabric),
+    .d   (st_sat_passes),
+    .q   (fab_sat_passes)
+  );
+
   // END OF CONVOLUTION AND BIST
 
   logic busy_prev_q;
diff --git a/rtl/spinet_fft.sv b/rtl/spinet_fft.sv
index ef1cb46..bcfcbcc 100644
--- a/rtl/spinet_fft.sv
+++ b/rtl/spinet_fft.sv
@@ -73,6 +73,7 @@ module spinet_fft #(
   logic        st_bist_done;
   logic [9:0]  st_bist_fail;
   logic        st_saturated;
+  logic [7:0]  st_sat_passes;
 
   logic        fab_cmd_start;
   logic [1:0]  fab_cmd_op;
@@ -90,6 +91,7 @@ module spinet_fft #(
   logic        fab_bist_done;
   logic [9:0]  fab_bist_fail;
   logic        fab_saturated;
+  logic [7:0]  fab_sat_passes;
 
   spinet_cdc u_cdc (
     .clk_core           (clk_core),
@@ -111,6 +113,7 @@ module spinet_fft #(
     .st_bist_done       (st_bist_done),
     .st_bist_fail       (st_bist_fail),
     .st_saturated       (st_saturated),
+    .st_sat_passes      (st_sat_passes),
     .fab_cmd_start      (fab_cmd_start),
     .fab_cmd_op         (fab_cmd_op),
     .fab_cmd_addr       (fab_cmd_addr),
@@ -126,7 +129,8 @@ module spinet_fft #(
     .fab_bist_busy      (fab_bist_busy),
     .fab_bist_done      (fab_bist_done),
     .fab_bist_fail      (fab_bist_fail),
-    .fab_saturated      (fab_saturated)
+    .fab_saturated      (fab_saturated),
+    .fab_sat_passes     (fab_sat_passes)
   );
 
   // FABRIC
@@ -161,7 +165,8 @@ module spinet_fft #(
     .fab_bist_busy      (fab_bist_busy),
     .fab_bist_done      (fab_bist_done),
     .fab_bist_fail      (fab_bist_fail),
-    .fab_saturated      (fab_saturated)
+    .fab_saturated      (fab_saturated),
+    .fab_sat_passes     (fab_sat_passes)
   );
 
   // SEQUENCER
@@ -212,6 +217,7 @@ module spinet_fft #(
     .st_bist_done        (st_bist_done),
     .st_bist_fail        (st_bist_fail),
     .st_saturated        (st_saturated),
+    .st_sat_passes       (st_sat_passes),
     .load_start          (load_start),
     .load_done           (load_done),
     .pass_start          (pass_start),
diff --git a/rtl/spinet_seq.sv b/rtl/spinet_seq.sv
index 262e33a..ea3041a 100644
--- a/rtl/spinet_seq.sv
+++ b/rtl/spinet_seq.sv
@@ -21,6 +21,7 @@ module spinet_seq #(
   output logic             st_bist_done,
   output logic [9:0]       st_bist_fail,
   output logic             st_saturated,
+  output logic [7:0]       st_sat_passes,        // clamps of each pass
 
   // phases
   output logic             load_start,
@@ -333,4 +334,29 @@ module spinet_seq #(
     end
   end
 
+  // SATURATION BY PASS
+  // A lane or split-scale-merge clamp counts to the running pass without delay, because the first fused-pass
+  // clamp arrives 8 cycles after the index moves to 3. The index stays at 6 through the unload, so the
+  // unpacker's clamp sets bit 7 alone.
+  logic pass_clamp;
+
+  assign pass_clamp = (lanes_live && lane_sat != '0) || (ssms_live && ssm_sat != '0);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      st_sat_passes <= '0;
+    end
+    else if (state == IDLE && cmd_valid && cmd_op == OP_START) begin
+      st_sat_passes <= '0;
+    end
+    else begin
+      for (int pass = 0; pass < 7; pass++) begin
+        if (pass_clamp && pass_index == 3'(pass))
+          st_sat_passes[pass] <= 1'b1;
+      end
+      if (unpack_sat)
+        st_sat_passes[7] <= 1'b1;
+    end
+  end
+
 endmodule
