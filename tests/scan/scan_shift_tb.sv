// Scan shift through every chain of a stitched netlist: each chain's length and an unchanged pattern at its output.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PATTERN = 256;
  localparam real HALF_PERIOD = 20.0;

  // SHIFT CLOCK
  // Both clocks of the top run at the 25 MHz shift rate, in phase.
  logic shift_clock = 1'b0;
  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  // DUT
  // Resets held inactive, every other input at 0.
`ifdef SCAN_TOP
  tdec dut (
    .clk       (shift_clock),
    .rst_n     (1'b1),
    .pclk      (shift_clock),
    .presetn   (1'b1),
    .llr_valid (1'b0),
    .llr_first (1'b0),
    .llr_ready (),
    .llr_data  (144'd0),
    .llr_size  (13'd0),
    .llr_f1    (9'd0),
    .llr_f2    (10'd0),
    .dec_valid (),
    .dec_last  (),
    .dec_ready (1'b0),
    .dec_data  (),
    .paddr     (12'd0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    (32'd0),
    .prdata    (),
    .pready    (),
    .pslverr   (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  siso_pair dut (
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rd_data0       (14'd0),
    .rd_data1       (14'd0),
    .wr_valid       (),
    .wr_ext0        (),
    .wr_ext1        (),
    .wr_hard0       (),
    .wr_hard1       (),
    .ld_valid       (1'b0),
    .ld_addr        (10'd0),
    .ld_par0        (12'd0),
    .ld_par1        (12'd0),
    .seq_start      (1'b0),
    .seq_block      (1'b0),
    .seq_half       (1'b0),
    .seq_last       (1'b0),
    .seq_size       (10'd0),
    .west_alpha_in  (88'd0),
    .west_beta_out  (),
    .east_alpha_out (),
    .east_beta_in   (88'd0)
  );
`endif

  // SHIFT
  // On each falling edge scan_out is read and the next pattern bit is put
  // on scan_in, so bit k enters at rising edge k + 1. A chain of L flops
  // starts from unknowns and gives bit k on the falling edge after rising
  // edge k + L: its first known output is at L, and from there on it must
  // repeat the pattern L cycles late.
  int   flops = 0;
  int   limit;
  bit   pattern [0:CHAINS-1][$];
  int   length [0:CHAINS-1];
  int   compared [0:CHAINS-1];
  int   errors [0:CHAINS-1];
  int   cycle = 0;

  initial begin
    int seed;
    int total;
    int failed;

    void'($value$plusargs("flops=%d", flops));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit = flops + PATTERN + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      compared[chain] = 0;
      errors[chain] = 0;
    end

    while (cycle < limit) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0 && compared[chain] < PATTERN) begin
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            errors[chain]++;
          end
          compared[chain]++;
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      cycle++;
      if (cycle > PATTERN && compared.sum() == CHAINS * PATTERN) begin
        break;
      end
    end

    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 || compared[chain] < PATTERN || errors[chain] > 0) begin
        failed++;
        $display("FAIL chain %0d: length %0d, %0d of %0d pattern bits out, %0d wrong", chain, length[chain],
                 compared[chain], PATTERN, errors[chain]);
      end else begin
        $display("PASS chain %0d: length %0d, %0d pattern bits out unchanged", chain, length[chain], PATTERN);
      end
      total += (length[chain] > 0) ? length[chain] : 0;
    end
    $display("scan shift: %0d chains, %0d flops in chains, %0d scan flops in the netlist, %0d cycles",
             CHAINS, total, flops, cycle);
    assert (failed == 0) else $error("%0d chains failed to shift", failed);
    assert (total == flops) else $error("chains hold %0d flops, the netlist %0d", total, flops);
    $finish;
  end

endmodule
