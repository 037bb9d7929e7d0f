diff -ruN a/rtl/apb_regs.v b/rtl/apb_regs.v
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -14,7 +14,7 @@
   output wire        pready,
   output wire        pslverr,
   output wire [3:0]  iter_count,
-  input  wire [3:0]  status,
+  input  wire [4:0]  status,
   input  wire        count_block,
   input  wire        count_reject,
   input  wire        count_drop,
@@ -199,7 +199,7 @@
       read_value = {28'd0, iter_q};
     end
     if (sel_status) begin
-      read_value = {28'd0, status};
+      read_value = {27'd0, status};
     end
     if (sel_blocks) begin
       read_value = {16'd0, blocks_q};
diff -ruN a/rtl/tdec.v b/rtl/tdec.v
--- a/rtl/tdec.v
+++ b/rtl/tdec.v
@@ -519,6 +519,22 @@
     end
   endgenerate
 
+  // STEP CHECK
+  // The four partitions raise wr_valid in the same cycles for every block, so
+  // any difference means that one partition's control has slipped. The flag
+  // is held until the core reset; the block in progress is not stopped.
+  wire step_all = pair_wr_valid[0] & pair_wr_valid[1] & pair_wr_valid[2] & pair_wr_valid[3];
+  wire step_any = pair_wr_valid[0] | pair_wr_valid[1] | pair_wr_valid[2] | pair_wr_valid[3];
+  reg  step_fault;
+
+  always @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      step_fault <= 1'b0;
+    end else if (step_any & ~step_all) begin
+      step_fault <= 1'b1;
+    end
+  end
+
   // REGISTERS
   // penable is not needed: an access is taken on psel and completes on pready.
   apb_regs u_apb_regs (
@@ -536,7 +552,7 @@
     .pready       (pready),
     .pslverr      (pslverr),
     .iter_count   (iter_count),
-    .status       ({header_wait, out_busy, decoding, loading}),
+    .status       ({step_fault, header_wait, out_busy, decoding, loading}),
     .count_block  (block_done),
     .count_reject (count_reject),
     .count_drop   (count_drop),
