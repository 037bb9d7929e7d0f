diff -ruN a/tb/step_fault_tb.sv b/tb/step_fault_tb.sv
--- a/tb/step_fault_tb.sv
+++ b/tb/step_fault_tb.sv
@@ -0,0 +1,73 @@
+`timescale 1ns/1ps
+
+module step_fault_tb;
+
+  tdec_tb bench ();
+
+  // FORCING
+  // When the bench sets fault_pair, this module waits fault_delay clk cycles
+  // and then for the first cycle in which the strobes stand at the level
+  // opposite to fault_level. It forces the net from u_pairN's wr_valid pin
+  // (the port of the partition instance, which is one net with the top's
+  // pair_wr_valid[N]) to fault_level from just after that cycle's clk edge
+  // to just after the next one, and releases it. Exactly one edge of the
+  // step check sees the wrong level, and the partition's own output register
+  // is untouched. For u_pair0 the forced net also reaches the write-back.
+  // A released port net keeps its forced value in Verilator until its driver
+  // next changes, so the net is first forced to the other strobes' level,
+  // which is its driver's, and then released.
+  bit forcing = 1'b0;
+
+  wire [3:0] strobes = {bench.dut.u_pair3.wr_valid, bench.dut.u_pair2.wr_valid,
+                        bench.dut.u_pair1.wr_valid, bench.dut.u_pair0.wr_valid};
+
+  task automatic force_pair(input int pair, input bit level);
+    case ({pair[1:0], level})
+      3'b000: force bench.dut.u_pair0.wr_valid = 1'b0;
+      3'b001: force bench.dut.u_pair0.wr_valid = 1'b1;
+      3'b010: force bench.dut.u_pair1.wr_valid = 1'b0;
+      3'b011: force bench.dut.u_pair1.wr_valid = 1'b1;
+      3'b100: force bench.dut.u_pair2.wr_valid = 1'b0;
+      3'b101: force bench.dut.u_pair2.wr_valid = 1'b1;
+      3'b110: force bench.dut.u_pair3.wr_valid = 1'b0;
+      default: force bench.dut.u_pair3.wr_valid = 1'b1;
+    endcase
+  endtask
+
+  task automatic release_pair(input int pair);
+    case (pair)
+      0: release bench.dut.u_pair0.wr_valid;
+      1: release bench.dut.u_pair1.wr_valid;
+      2: release bench.dut.u_pair2.wr_valid;
+      default: release bench.dut.u_pair3.wr_valid;
+    endcase
+  endtask
+
+  always begin
+    wait (bench.fault_pair >= 0);
+    repeat (bench.fault_delay) @(posedge bench.clk);
+    forever begin
+      @(posedge bench.clk);
+      #(bench.clk_drive_ns);
+      if (strobes[0] != bench.fault_level) break;
+    end
+    forcing = 1'b1;
+    force_pair(bench.fault_pair, bench.fault_level);
+    @(posedge bench.clk);
+    #(bench.clk_drive_ns);
+    force_pair(bench.fault_pair, strobes[(bench.fault_pair + 1) % 4]);
+    release_pair(bench.fault_pair);
+    forcing = 1'b0;
+    bench.fault_served++;
+    wait (bench.fault_pair < 0);
+  end
+
+  // AGREEMENT
+  // Outside the forced cycles the four strobes agree in every cycle after
+  // the first reset, resets included.
+  always @(posedge bench.clk_sample) begin
+    if (!bench.power_on && !forcing && strobes != {4{strobes[0]}})
+      bench.fail($sformatf("partition strobes %b differ with nothing forced", strobes));
+  end
+
+endmodule
diff -ruN a/tb/tdec_tb.sv b/tb/tdec_tb.sv
--- a/tb/tdec_tb.sv
+++ b/tb/tdec_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [11:0] ADDR_ABORTED    = 12'h018;
   localparam logic [31:0] ID_VALUE        = 32'h7DEC_0100;
   localparam logic [31:0] STATUS_IDLE     = 32'h0000_0008;
+  localparam logic [31:0] STATUS_STEP     = 32'h0000_0010;
 
   // LIMITS
   localparam int MAX_IN_LINES  = 4096;
@@ -150,6 +151,14 @@
   int first_ok = 0;              // first access after a reset, without pslverr
   int first_error = 0;
 
+  // STEP FAULT REQUESTS
+  // Served by step_fault_tb, which forces a partition's wr_valid; this bench
+  // alone never forces anything.
+  int fault_pair = -1;           // partition to force, -1 for none
+  bit fault_level;               // level forced, the opposite of the strobes' own
+  int fault_delay;               // clk cycles before the first candidate cycle
+  int fault_served = 0;          // faults forced so far
+
   // MESSAGES
   task automatic fail(input string msg);
     if (!finished) begin
@@ -1291,6 +1300,26 @@
     expect_read(ADDR_ITER, 32'd6, "ITER after a write refused in core reset");
   endtask
 
+  task automatic expect_step_fault(input bit value, input string what);
+    logic [31:0] data;
+    bit err;
+    apb_read(ADDR_STATUS, data, err);
+    if (err) fail({"STATUS read gets pslverr ", what});
+    if (data[4] !== value) fail($sformatf("STATUS[4] reads %b %s, expected %b", data[4], what, value));
+  endtask
+
+  task automatic first_access_read_status(input string where, input bit core, input bit value);
+    logic [31:0] data;
+    bit err;
+    bit done;
+    apb_access(1'b0, ADDR_STATUS, '0, 1'b1, data, err, done);
+    if (!done) fail({"first access after ", where, " abandoned"});
+    if (err && !core) fail({"first access after ", where, " gets pslverr"});
+    if (!err && data[4] !== value) fail($sformatf("first read of STATUS after %s gives STATUS[4] = %b", where, data[4]));
+    if (!err && core && data !== STATUS_IDLE) fail($sformatf("first read of STATUS after %s returns %h", where, data));
+    count_first(err);
+  endtask
+
   task automatic wait_player();
     while (player_busy) next_clk();
   endtask
@@ -1565,6 +1594,82 @@
     expect_counters(blocks_out, 0, 0, 0);
   endtask
 
+  // STEP FAULTS
+  // Each episode forces one partition's wr_valid to the wrong level for one
+  // clk cycle while a block decodes, reads STATUS[4] = 1 and clears it with a
+  // reset of minimum length. Pair 0's strobe also drives the write-back, so
+  // its blocks are always cut by the reset; the others must decode as before.
+  task automatic request_fault(input int pair, input bit level);
+    int served;
+    served = fault_served;
+    fault_level = level;
+    fault_delay = rand_range(0, 150);
+    fault_pair = pair;
+    for (int waited = 0; fault_served == served; waited++) begin
+      if (waited > 2000) fail($sformatf("no fault forced on u_pair%0d: step fault runs need step_fault_tb", pair));
+      next_clk();
+    end
+    fault_pair = -1;
+  endtask
+
+  task automatic step_fault_episode(input int pair, input bit level, input int kind, input bit block_ends, inout int b);
+    string where;
+    where = $sformatf("a fault on u_pair%0d (wr_valid forced to %0d)", pair, level);
+    llr_gap_pct = 0;
+    ready_mode = 0;
+    ready_force = -1;
+    push_on_accept = block_ends;
+    play_block(b % 4, 1'b0);
+    b++;
+    request_fault(pair, level);
+    expect_step_fault(1'b1, {"after ", where});
+
+    // the block goes on and the flag stays
+    if (block_ends) begin
+      wait_outputs_done({"the block with ", where});
+      expect_read(ADDR_STATUS, STATUS_IDLE | STATUS_STEP, {"STATUS after the block with ", where});
+      expect_counters(blocks_out, 0, 0, 0);
+    end
+
+    // presetn alone keeps it
+    if (kind == R_APB) begin
+      reset_pulse(1'b0, 1'b1);
+      first_access_read_status("presetn", 1'b0, 1'b1);
+      expect_step_fault(1'b1, {"after presetn following ", where});
+      next_pclk();
+    end
+
+    // rst_n clears it
+    reset_pulse(1'b1, kind == R_BOTH);
+    first_access_read_status(reset_label(kind == R_BOTH ? R_BOTH : R_CORE), 1'b1, 1'b0);
+    expect_read(ADDR_STATUS, STATUS_IDLE, {"STATUS after the reset that follows ", where});
+
+    // strobes in step again
+    push_on_accept = 1'b1;
+    play_block(b % 4, 1'b0);
+    b++;
+    wait_outputs_done({"the block after ", where});
+    expect_read(ADDR_STATUS, STATUS_IDLE, {"STATUS after the block that follows ", where});
+  endtask
+
+  // Every partition is forced high while the strobes are low and low while
+  // they are high, so that a check which leaves out one partition or one
+  // level is caught.
+  task automatic test_step_fault();
+    int b;
+    b = 0;
+    step_fault_episode(0, 1'b1, R_CORE, 1'b0, b);
+    step_fault_episode(0, 1'b0, R_BOTH, 1'b0, b);
+    step_fault_episode(1, 1'b1, R_CORE, 1'b1, b);
+    step_fault_episode(1, 1'b0, R_APB,  1'b0, b);
+    step_fault_episode(2, 1'b1, R_APB,  1'b1, b);
+    step_fault_episode(2, 1'b0, R_CORE, 1'b1, b);
+    step_fault_episode(3, 1'b1, R_BOTH, 1'b1, b);
+    step_fault_episode(3, 1'b0, R_CORE, 1'b0, b);
+    if (fault_served != 8) fail($sformatf("%0d faults forced, expected 8", fault_served));
+    $display("step fault: 8 faults forced; first accesses %0d completed, %0d with pslverr", first_ok, first_error);
+  endtask
+
   // MAIN
   initial begin
     real value;
@@ -1622,8 +1727,10 @@
       "reset_core": test_reset(R_CORE);
       "reset_apb": test_reset(R_APB);
       "reset_both": test_reset(R_BOTH);
+      "step_fault": test_step_fault();
       default: fail({"unknown test ", test_name});
     endcase
+    expect_step_fault(1'b0, "at the end of the run");
     pass();
   end
 
