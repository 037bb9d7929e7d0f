diff -ruN a/tb/step_fault_tb.sv b/tb/step_fault_tb.sv
--- a/tb/step_fault_tb.sv
+++ b/tb/step_fault_tb.sv
@@ -0,0 +1,101 @@
+`timescale 1ns/1ps
+
+module step_fault_tb;
+
+  tdec_tb bench ();
+
+  // FORCING
+  // The bench sets fault_pair to ask for one fault. After fault_delay clk
+  // cycles, counted from the request or, with fault_anchor, from the edge E
+  // that starts the block's last half-iteration, the first cycle in which the
+  // strobes stand at the level opposite to fault_level is forced. With the
+  // anchor it must be the first cycle after the delay. The net of u_pairN's
+  // wr_valid pin, which is the top's pair_wr_valid[N], is forced from just
+  // after that cycle's clk edge to just after the next one, so exactly one
+  // edge of the step check sees the wrong level and the partition's own
+  // output register is untouched. For u_pair0 the forced net also reaches
+  // the write-back.
+  // A released port net keeps its forced value in Verilator until its driver
+  // next changes, so the net is first forced to the other strobes' level,
+  // which is its driver's, and then released.
+  bit forcing = 1'b0;
+  bit flag_held = 1'b0;          // step_fault must stay 1 until the core reset
+  bit armed = 1'b0;              // the core reset has been seen once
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
+
+    // anchor edge E
+    if (bench.fault_anchor) begin
+      do @(posedge bench.clk_sample); while (bench.dut.seq_start !== 1'b1 || bench.dut.seq_last !== 1'b1);
+      @(posedge bench.clk);
+    end
+    repeat (bench.fault_delay) @(posedge bench.clk);
+
+    // first cycle at the opposite level
+    forever begin
+      @(posedge bench.clk);
+      #(bench.clk_drive_ns);
+      if (strobes[0] !== bench.fault_level) break;
+      if (bench.fault_anchor) bench.fail($sformatf("strobes at %0d in the cycle after E+%0d", strobes[0], bench.fault_delay));
+    end
+    if (bench.dut.step_fault !== 1'b0) bench.fail("step fault flag already set before the forced cycle");
+
+    // one cycle at the wrong level
+    forcing = 1'b1;
+    force_pair(bench.fault_pair, bench.fault_level);
+    @(posedge bench.clk);
+    #(bench.clk_drive_ns);
+    force_pair(bench.fault_pair, strobes[(bench.fault_pair + 1) % 4]);
+    release_pair(bench.fault_pair);
+    forcing = 1'b0;
+    if (bench.dut.step_fault !== 1'b1) bench.fail($sformatf("step fault flag not set by the forced cycle on u_pair%0d", bench.fault_pair));
+    flag_held = 1'b1;
+    bench.fault_served++;
+    wait (bench.fault_pair < 0);
+  end
+
+  // MONITORS
+  // From the first core reset on, the four strobes agree and the flag is 0 in
+  // every cycle outside a forced episode. Within one, the flag stays 1 from
+  // the forced cycle to the assertion of the core reset.
+  always @(negedge bench.dut.core_rst_n) flag_held = 1'b0;
+
+  always @(posedge bench.clk_sample) begin
+    if (bench.dut.core_rst_n === 1'b0) armed = 1'b1;
+    if (armed && !forcing) begin
+      if ($isunknown(strobes) || strobes !== {4{strobes[0]}})
+        bench.fail($sformatf("partition strobes %b differ with nothing forced", strobes));
+    end
+    if (armed && !bench.fault_episode && bench.dut.step_fault !== 1'b0)
+      bench.fail($sformatf("step fault flag %b with no fault forced", bench.dut.step_fault));
+    if (flag_held && bench.dut.core_rst_n === 1'b1 && bench.dut.step_fault !== 1'b1)
+      bench.fail($sformatf("step fault flag %b before the core reset", bench.dut.step_fault));
+  end
+
+endmodule
diff -ruN a/tb/tdec_tb.sv b/tb/tdec_tb.sv
--- a/tb/tdec_tb.sv
+++ b/tb/tdec_tb.sv
@@ -12,6 +12,8 @@
   localparam logic [11:0] ADDR_ABORTED    = 12'h018;
   localparam logic [31:0] ID_VALUE        = 32'h7DEC_0100;
   localparam logic [31:0] STATUS_IDLE     = 32'h0000_0008;
+  localparam logic [31:0] STATUS_STEP     = 32'h0000_0010;
+  localparam logic [31:0] STATUS_HUNG     = 32'h0000_001A;
 
   // LIMITS
   localparam int MAX_IN_LINES  = 4096;
@@ -150,6 +152,18 @@
   int first_ok = 0;              // first access after a reset, without pslverr
   int first_error = 0;
 
+  // STEP FAULT REQUESTS
+  // Served by step_fault_tb, which forces a partition's wr_valid; this bench
+  // alone never forces anything.
+  int fault_pair = -1;           // partition to force, -1 for none
+  bit fault_level;               // level forced, the opposite of the strobes' own
+  int fault_delay;               // clk cycles before the first candidate cycle
+  bit fault_anchor;              // delay counted from the last half-iteration's start
+  int fault_served = 0;          // faults forced so far
+  bit fault_episode = 1'b0;      // from the request to the reset that clears the flag
+  bit skip_data = 1'b0;          // dec_data not compared, dec_last still is
+  int skipped_wrong = 0;         // beats whose dec_data was not compared and differs
+
   // MESSAGES
   task automatic fail(input string msg);
     if (!finished) begin
@@ -509,7 +523,8 @@
     expected = out_mem[line];
     if (dec_last !== expected[8])
       fail($sformatf("dec_last %b, expected %b, output line %0d", dec_last, expected[8], line));
-    if (!expected[9] && dec_data !== expected[7:0])
+    if (!expected[9] && skip_data && dec_data !== expected[7:0]) skipped_wrong++;
+    if (!expected[9] && !skip_data && dec_data !== expected[7:0])
       fail($sformatf("dec_data %h, expected %h, output line %0d", dec_data, expected[7:0], line));
     beats_out++;
     last_progress = cycle;
@@ -566,6 +581,8 @@
     last_progress = cycle;
     if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata)))
       fail($sformatf("unknown pslverr or prdata from %h", addr));
+    if (!write && !pslverr && addr[11:2] == ADDR_STATUS[11:2] && !fault_episode && prdata[4] !== 1'b0)
+      fail($sformatf("STATUS reads %h with no step fault forced", prdata));
     next_pclk();
     if (apb_epoch == epoch) apb_idle();
   endtask
@@ -1291,6 +1308,26 @@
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
@@ -1565,6 +1602,150 @@
     expect_counters(blocks_out, 0, 0, 0);
   endtask
 
+  // STEP FAULTS
+  // Each episode forces one partition's wr_valid to the wrong level for one
+  // clk cycle while a block decodes, reads STATUS[4] = 1, checks what becomes
+  // of the block and clears the flag with a reset of minimum length, after
+  // which a block must decode. Only u_pair0's strobe times the write-back, so
+  // only its faults change the block.
+  localparam int F_CUT     = 0;  // the reset cuts the block
+  localparam int F_DECODED = 1;  // decoded and output as before
+  localparam int F_SHIFTED = 2;  // output in full, data not compared
+  localparam int F_HUNG    = 3;  // decoding stops until rst_n
+
+  task automatic request_fault(input int pair, input bit level, input bit anchor, input int delay);
+    int served;
+    served = fault_served;
+    fault_level = level;
+    fault_anchor = anchor;
+    fault_delay = delay;
+    fault_pair = pair;
+    for (int waited = 0; fault_served == served; waited++) begin
+      if (waited > 10000) fail($sformatf("no fault forced on u_pair%0d: step fault runs need step_fault_tb", pair));
+      next_clk();
+    end
+    fault_pair = -1;
+  endtask
+
+  // A write-back that misses a strobe waits for it for ever, so the block
+  // stays in decoding, nothing is output and the next header is not taken.
+  // The bound is twice the block's decoding time.
+  task automatic expect_hang(input string where, input int s, input int next_line);
+    longint end_cycle;
+    int blocks_before;
+    blocks_before = blocks_out;
+    end_cycle = cycle + 2 * (s + 1 + 2 * cur_iter * (s + 3 * ref_win + 14));
+    llr_present(next_line);
+    fork
+      while (cycle < end_cycle) begin
+        @(posedge clk_sample);
+        if (llr_ready !== 1'b0 || dec_valid !== 1'b0)
+          fail($sformatf("llr_ready %b, dec_valid %b after %s", llr_ready, dec_valid, where));
+      end
+      while (cycle < end_cycle) begin
+        expect_read(ADDR_STATUS, STATUS_HUNG, {"STATUS after ", where});
+      end
+    join
+    llr_idle();
+    if (blocks_out != blocks_before) fail({"a block ended after ", where});
+    expect_counters(blocks_out, 0, 0, 0);
+  endtask
+
+  task automatic step_fault_episode(input int pair, input bit level, input int kind, input int outcome, inout int b);
+    string where;
+    int s;
+    int first;
+    bit anchor;
+    int delay;
+    where = $sformatf("a fault on u_pair%0d (wr_valid forced to %0d)", pair, level);
+    s = blk_k[b % 4] / 8;
+    first = s < ref_win ? s : ref_win;
+    llr_gap_pct = 0;
+    ready_mode = 0;
+    ready_force = -1;
+    push_on_accept = outcome == F_DECODED || outcome == F_SHIFTED;
+    skip_data = outcome == F_SHIFTED;
+    play_block(b % 4, 1'b0);
+    b++;
+
+    // Extra strobes on u_pair0 are placed from E of the last half-iteration.
+    // Up to E+min(W,S)-4 the write generator holds no address, and from there
+    // to the first strobe at E+3W+8 it holds the first one.
+    anchor = 1'b0;
+    delay = rand_range(0, 150);
+    if (pair == 0 && level && outcome == F_DECODED) begin
+      anchor = 1'b1;
+      delay = rand_range(0, first - 5);
+    end
+    if (pair == 0 && level && outcome == F_SHIFTED) begin
+      anchor = 1'b1;
+      delay = rand_range(first - 4, 3 * ref_win + 6);
+    end
+    fault_episode = 1'b1;
+    request_fault(pair, level, anchor, delay);
+    expect_step_fault(1'b1, {"after ", where});
+
+    // the block and the next one, and the flag kept through them
+    case (outcome)
+      F_DECODED, F_SHIFTED: begin
+        wait_outputs_done({"the block with ", where});
+        skip_data = 1'b0;
+        expect_read(ADDR_STATUS, STATUS_IDLE | STATUS_STEP, {"STATUS after the block with ", where});
+        play_block(b % 4, 1'b0);
+        b++;
+        wait_outputs_done({"the block that follows the one with ", where});
+        expect_read(ADDR_STATUS, STATUS_IDLE | STATUS_STEP, {"STATUS two blocks after ", where});
+        expect_counters(blocks_out, 0, 0, 0);
+      end
+      F_HUNG: expect_hang(where, s, blk_line[b % 4]);
+      default: ;
+    endcase
+    skip_data = 1'b0;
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
+    fault_episode = 1'b0;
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
+    step_fault_episode(0, 1'b1, R_CORE, F_CUT, b);
+    step_fault_episode(0, 1'b0, R_BOTH, F_CUT, b);
+    step_fault_episode(0, 1'b0, R_CORE, F_HUNG, b);
+    step_fault_episode(0, 1'b1, R_BOTH, F_SHIFTED, b);
+    step_fault_episode(0, 1'b1, R_APB,  F_DECODED, b);
+    step_fault_episode(1, 1'b1, R_CORE, F_DECODED, b);
+    step_fault_episode(1, 1'b0, R_APB,  F_CUT, b);
+    step_fault_episode(2, 1'b1, R_APB,  F_DECODED, b);
+    step_fault_episode(2, 1'b0, R_CORE, F_DECODED, b);
+    step_fault_episode(3, 1'b1, R_BOTH, F_DECODED, b);
+    step_fault_episode(3, 1'b0, R_CORE, F_CUT, b);
+    if (fault_served != 11) fail($sformatf("%0d faults forced, expected 11", fault_served));
+    $display("step fault: 11 faults forced; %0d beats differ after the extra write; first accesses %0d completed, %0d with pslverr",
+             skipped_wrong, first_ok, first_error);
+  endtask
+
   // MAIN
   initial begin
     real value;
@@ -1622,8 +1803,10 @@
       "reset_core": test_reset(R_CORE);
       "reset_apb": test_reset(R_APB);
       "reset_both": test_reset(R_BOTH);
+      "step_fault": test_step_fault();
       default: fail({"unknown test ", test_name});
     endcase
+    expect_step_fault(1'b0, "at the end of the run");
     pass();
   end
 
