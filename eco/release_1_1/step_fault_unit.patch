diff -ruN a/tests/unit/apb_regs_tb.sv b/tests/unit/apb_regs_tb.sv
--- a/tests/unit/apb_regs_tb.sv
+++ b/tests/unit/apb_regs_tb.sv
@@ -42,7 +42,7 @@
   wire         pready;
   wire         pslverr;
   wire  [3:0]  iter_count;
-  logic [3:0]  status = 4'hA;
+  logic [4:0]  status = 5'h0A;
   logic        count_block = 1'b0;
   logic        count_reject = 1'b0;
   logic        count_drop = 1'b0;
@@ -248,6 +248,12 @@
     expect_read(ADDR_ID, 32'h7DEC_0100, "ID");
     expect_read(ADDR_ITER, 32'd6, "ITER reset value");
     expect_read(ADDR_STATUS, 32'h0000_000A, "STATUS");
+    status = 5'h15;
+    expect_read(ADDR_STATUS, 32'h0000_0015, "STATUS with bit 4");
+    status = 5'h10;
+    expect_read(ADDR_STATUS, 32'h0000_0010, "STATUS bit 4 alone");
+    status = 5'h0A;
+    expect_read(ADDR_STATUS, 32'h0000_000A, "STATUS bit 4 cleared");
     expect_read(ADDR_ID | 12'h003, 32'h7DEC_0100, "paddr[1:0] ignored");
     for (int n = 0; n < 4; n++) begin
       expect_read(ADDR_BLOCKS + 12'(4 * n), 32'd0, "counter reset value");
