`timescale 1ns/1ps

module step_fault_tb;

  tdec_tb bench ();

  // FORCING
  // The bench sets fault_pair to ask for one fault. After fault_delay clk
  // cycles, counted from the request or, with fault_anchor, from the edge E
  // that starts the block's last half-iteration, the first cycle in which the
  // strobes stand at the level opposite to fault_level is forced. With the
  // anchor it must be the first cycle after the delay. The net of u_pairN's
  // wr_valid pin, which is the top's pair_wr_valid[N], is forced from just
  // after that cycle's clk edge to just after the next one, so exactly one
  // edge of the step check sees the wrong level and the partition's own
  // output register is untouched. For u_pair0 the forced net also reaches
  // the write-back.
  // A released port net keeps its forced value in Verilator until its driver
  // next changes, so the net is first forced to the other strobes' level,
  // which is its driver's, and then released.
  bit forcing = 1'b0;
  bit flag_held = 1'b0;          // step_fault must stay 1 until the core reset
  bit armed = 1'b0;              // the core reset has been seen once

  wire [3:0] strobes = {bench.dut.u_pair3.wr_valid, bench.dut.u_pair2.wr_valid,
                        bench.dut.u_pair1.wr_valid, bench.dut.u_pair0.wr_valid};

  task automatic force_pair(input int pair, input bit level);
    case ({pair[1:0], level})
      3'b000: force bench.dut.u_pair0.wr_valid = 1'b0;
      3'b001: force bench.dut.u_pair0.wr_valid = 1'b1;
      3'b010: force bench.dut.u_pair1.wr_valid = 1'b0;
      3'b011: force bench.dut.u_pair1.wr_valid = 1'b1;
      3'b100: force bench.dut.u_pair2.wr_valid = 1'b0;
      3'b101: force bench.dut.u_pair2.wr_valid = 1'b1;
      3'b110: force bench.dut.u_pair3.wr_valid = 1'b0;
      default: force bench.dut.u_pair3.wr_valid = 1'b1;
    endcase
  endtask

  task automatic release_pair(input int pair);
    case (pair)
      0: release bench.dut.u_pair0.wr_valid;
      1: release bench.dut.u_pair1.wr_valid;
      2: release bench.dut.u_pair2.wr_valid;
      default: release bench.dut.u_pair3.wr_valid;
    endcase
  endtask

  always begin
    wait (bench.fault_pair >= 0);

    // anchor edge E
    if (bench.fault_anchor) begin
      do @(posedge bench.clk_sample); while (bench.dut.seq_start !== 1'b1 || bench.dut.seq_last !== 1'b1);
      @(posedge bench.clk);
    end
    repeat (bench.fault_delay) @(posedge bench.clk);

    // first cycle at the opposite level
    forever begin
      @(posedge bench.clk);
      #(bench.clk_drive_ns);
      if (strobes[0] !== bench.fault_level) break;
      if (bench.fault_anchor) bench.fail($sformatf("strobes at %0d in the cycle after E+%0d", strobes[0], bench.fault_delay));
    end
    if (bench.dut.step_fault !== 1'b0) bench.fail("step fault flag already set before the forced cycle");

    // one cycle at the wrong level
    forcing = 1'b1;
    force_pair(bench.fault_pair, bench.fault_level);
    @(posedge bench.clk);
    #(bench.clk_drive_ns);
    force_pair(bench.fault_pair, strobes[(bench.fault_pair + 1) % 4]);
    release_pair(bench.fault_pair);
    forcing = 1'b0;
    if (bench.dut.step_fault !== 1'b1) bench.fail($sformatf("step fault flag not set by the forced cycle on u_pair%0d", bench.fault_pair));
    flag_held = 1'b1;
    bench.fault_served++;
    wait (bench.fault_pair < 0);
  end

  // MONITORS
  // From the first core reset on, the four strobes agree and the flag is 0 in
  // every cycle outside a forced episode. Within one, the flag stays 1 from
  // the forced cycle to the assertion of the core reset.
  always @(negedge bench.dut.core_rst_n) flag_held = 1'b0;

  always @(posedge bench.clk_sample) begin
    if (bench.dut.core_rst_n === 1'b0) armed = 1'b1;
    if (armed && !forcing) begin
      if ($isunknown(strobes) || strobes !== {4{strobes[0]}})
        bench.fail($sformatf("partition strobes %b differ with nothing forced", strobes));
    end
    if (armed && !bench.fault_episode && bench.dut.step_fault !== 1'b0)
      bench.fail($sformatf("step fault flag %b with no fault forced", bench.dut.step_fault));
    if (flag_held && bench.dut.core_rst_n === 1'b1 && bench.dut.step_fault !== 1'b1)
      bench.fail($sformatf("step fault flag %b before the core reset", bench.dut.step_fault));
  end

endmodule
