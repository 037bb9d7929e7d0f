// APB register file and its clock crossing under each reset alone and both together.
`timescale 1ns/1ps

module apb_regs_tb;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_ITER   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS = 12'h00C;
  localparam logic [11:0] ADDR_REJECT = 12'h010;
  localparam logic [11:0] ADDR_DROP   = 12'h014;
  localparam logic [11:0] ADDR_ABORT  = 12'h018;
  localparam int          TIMEOUT     = 200;

  // CLOCKS
  // pclk is 20 ns with a phase that each run picks, clk is 10 ns.
  real  pclk_phase = 3.7;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever #5.0 clk = ~clk;
  end

  initial begin
    if ($value$plusargs("pclk_phase=%f", pclk_phase)) begin
      $display("pclk phase %0.2f ns", pclk_phase);
    end
    #(pclk_phase);
    forever #10.0 pclk = ~pclk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [3:0]  iter_count;
  logic [4:0]  status = 5'h0A;
  logic        count_block = 1'b0;
  logic        count_reject = 1'b0;
  logic        count_drop = 1'b0;
  logic        count_abort = 1'b0;
  wire         core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  apb_regs dut (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .paddr        (paddr[11:2]),
    .psel         (psel),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .iter_count   (iter_count),
    .status       (status),
    .count_block  (count_block),
    .count_reject (count_reject),
    .count_drop   (count_drop),
    .count_abort  (count_abort)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // pready is a one-cycle pulse inside an access phase, never in reset
  logic pready_last = 1'b0;
  int   protocol_errors = 0;

  always @(posedge pclk) begin
    if (pready && !(psel && penable)) begin
      protocol_errors++;
      $display("FAIL %0t: pready outside an access phase", $time);
    end
    if (pready && pready_last) begin
      protocol_errors++;
      $display("FAIL %0t: pready high for two cycles", $time);
    end
    if (pready && !presetn) begin
      protocol_errors++;
      $display("FAIL %0t: pready during the APB reset", $time);
    end
    pready_last <= pready;
  end

  // Every change of ITER must come from a write that the bench allowed, or
  // from a core reset. Writes record the value they may leave.
  logic [3:0] iter_allowed_a = 4'd6;
  logic [3:0] iter_allowed_b = 4'd6;
  int         iter_errors = 0;

  always @(posedge clk) begin
    if (core_rst_n && iter_count !== iter_allowed_a && iter_count !== iter_allowed_b) begin
      iter_errors++;
      $display("FAIL %0t: ITER %0d, allowed %0d or %0d", $time, iter_count, iter_allowed_a, iter_allowed_b);
    end
  end

  // APB MASTER
  // An access drives its setup phase right after a pclk edge and ends when
  // pready is seen. It gives up when presetn falls (the master shares it).
  typedef enum int {DONE, ERROR, ABANDONED, HUNG} outcome_t;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output outcome_t outcome, output logic [31:0] rdata, output int waits);
    int count;
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    outcome = HUNG;
    rdata   = '0;
    waits   = 0;
    for (count = 0; count < TIMEOUT; count++) begin
      @(posedge pclk);
      if (!presetn) begin
        outcome = ABANDONED;
        break;
      end
      if (pready) begin
        outcome = pslverr ? ERROR : DONE;
        rdata   = prdata;
        break;
      end
      waits++;
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output outcome_t outcome);
    logic [31:0] rdata;
    int waits;
    apb_access(1'b1, addr, data, outcome, rdata, waits);
  endtask

  task automatic apb_read(input logic [11:0] addr, output outcome_t outcome, output logic [31:0] rdata);
    int waits;
    apb_access(1'b0, addr, 32'd0, outcome, rdata, waits);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    outcome_t outcome;
    logic [31:0] rdata;
    apb_read(addr, outcome, rdata);
    check(outcome == DONE && rdata === value,
          $sformatf("%s: read %03h gave %s %08h, expected %08h", what, addr, outcome.name(), rdata, value));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [31:0] data, input string what);
    outcome_t outcome;
    logic [31:0] rdata;
    int waits;
    apb_access(write, addr, data, outcome, rdata, waits);
    check(outcome == ERROR && rdata === 32'd0, $sformatf("%s: %s %08h", what, outcome.name(), rdata));
  endtask

  task automatic write_iter(input logic [3:0] value, input string what);
    outcome_t outcome;
    iter_allowed_b = value;
    apb_write(ADDR_ITER, {28'd0, value}, outcome);
    check(outcome == DONE, $sformatf("%s: ITER write %s", what, outcome.name()));
    iter_allowed_a = value;
  endtask

  task automatic pulse(ref logic event_line, input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      event_line = 1'b1;
      @(posedge clk);
      #1;
      event_line = 1'b0;
    end
  endtask

  // RESETS
  // Minimum lengths: 8 clk and 4 pclk cycles, so 80 ns for either reset
  localparam real RESET_NS = 80.0;

  task automatic pulse_reset(input int kind);
    if (kind == 0 || kind == 2) begin
      rst_n = 1'b0;
    end
    if (kind == 1 || kind == 2) begin
      presetn = 1'b0;
    end
    #0.1;
    if (kind != 1) begin
      iter_allowed_a = 4'd6;
      iter_allowed_b = 4'd6;
    end
    #(RESET_NS - 0.1);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  function automatic string kind_name(input int kind);
    return kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both");
  endfunction

  // Current ITER as the bench believes it
  logic [3:0] iter_now = 4'd6;

  task automatic settle();
    repeat (12) @(posedge pclk);
  endtask

  // REGISTER MAP
  task automatic test_map();
    outcome_t outcome;
    logic [31:0] rdata;

    expect_read(ADDR_ID, 32'h7DEC_0100, "ID");
    expect_read(ADDR_ITER, 32'd6, "ITER reset value");
    expect_read(ADDR_STATUS, 32'h0000_000A, "STATUS");
    status = 5'h15;
    expect_read(ADDR_STATUS, 32'h0000_0015, "STATUS with bit 4");
    status = 5'h10;
    expect_read(ADDR_STATUS, 32'h0000_0010, "STATUS bit 4 alone");
    status = 5'h0A;
    expect_read(ADDR_STATUS, 32'h0000_000A, "STATUS bit 4 cleared");
    expect_read(ADDR_ID | 12'h003, 32'h7DEC_0100, "paddr[1:0] ignored");
    for (int n = 0; n < 4; n++) begin
      expect_read(ADDR_BLOCKS + 12'(4 * n), 32'd0, "counter reset value");
    end

    write_iter(4'd3, "ITER 3");
    expect_read(ADDR_ITER, 32'd3, "ITER after write");
    write_iter(4'd8, "ITER 8");
    write_iter(4'd1, "ITER 1");
    expect_read(ADDR_ITER, 32'd1, "ITER after write 1");

    expect_error(1'b1, ADDR_ITER, 32'd0, "ITER 0 refused");
    expect_error(1'b1, ADDR_ITER, 32'd9, "ITER 9 refused");
    expect_error(1'b1, ADDR_ITER, 32'h0000_0013, "ITER 0x13 refused");
    expect_error(1'b1, ADDR_ITER, 32'h8000_0004, "ITER with high bits refused");
    expect_read(ADDR_ITER, 32'd1, "ITER unchanged by refused writes");

    expect_error(1'b1, ADDR_ID, 32'h1234_5678, "write to ID");
    expect_error(1'b1, ADDR_STATUS, 32'd1, "write to STATUS");
    expect_error(1'b1, ADDR_BLOCKS, 32'd1, "write to BLOCKS");
    expect_error(1'b1, ADDR_ABORT, 32'd1, "write to ABORTED");
    expect_error(1'b1, 12'h01C, 32'd1, "write to unmapped");
    expect_error(1'b0, 12'h01C, 32'd0, "read of unmapped 0x01C");
    expect_error(1'b0, 12'hFFC, 32'd0, "read of unmapped 0xFFC");
    expect_error(1'b0, 12'h404, 32'd0, "read of ITER alias");
    expect_read(ADDR_ID, 32'h7DEC_0100, "ID unchanged");

    // counters
    pulse(count_block, 3);
    pulse(count_reject, 2);
    pulse(count_drop, 5);
    pulse(count_abort, 1);
    expect_read(ADDR_BLOCKS, 32'd3, "BLOCKS");
    expect_read(ADDR_REJECT, 32'd2, "HDR_REJECT");
    expect_read(ADDR_DROP, 32'd5, "BEAT_DROP");
    expect_read(ADDR_ABORT, 32'd1, "ABORTED");
    @(posedge clk);
    #1;
    count_drop = 1'b1;
    repeat (65536) @(posedge clk);
    #1;
    count_drop = 1'b0;
    expect_read(ADDR_DROP, 32'd5, "BEAT_DROP wraps at 16 bits");

    // presetn alone leaves the registers
    pulse_reset(1);
    settle();
    expect_read(ADDR_ITER, 32'd1, "ITER kept over presetn");
    expect_read(ADDR_BLOCKS, 32'd3, "BLOCKS kept over presetn");

    // rst_n alone clears them
    pulse_reset(0);
    settle();
    expect_read(ADDR_ITER, 32'd6, "ITER cleared by rst_n");
    expect_read(ADDR_BLOCKS, 32'd0, "BLOCKS cleared by rst_n");
    expect_read(ADDR_DROP, 32'd0, "BEAT_DROP cleared by rst_n");
    iter_now = 4'd6;

    // access while the core is in reset: no wait states, error, not executed
    rst_n = 1'b0;
    iter_allowed_a = 4'd6;
    iter_allowed_b = 4'd6;
    repeat (4) @(posedge pclk);
    begin
      int waits;
      apb_access(1'b1, ADDR_ITER, 32'd2, outcome, rdata, waits);
      check(outcome == ERROR && waits == 0, $sformatf("access in core reset: %s after %0d waits", outcome.name(), waits));
    end
    rst_n = 1'b1;
    settle();
    expect_read(ADDR_ITER, 32'd6, "refused write never executed");
  endtask

  // RESET DURING A HANDSHAKE
  // The reset is asserted at every clk cycle from the start of a write to
  // well past its completion, so that it meets every step of the handshake.
  task automatic test_reset_sweep(input int kind);
    outcome_t outcome;
    logic [31:0] rdata;
    logic [3:0] old_value;
    logic [3:0] new_value;
    int done_count = 0;
    int error_count = 0;
    int abandoned_count = 0;

    for (int delay = 0; delay < 44; delay++) begin
      old_value = iter_now;
      new_value = (old_value == 4'd2) ? 4'd7 : 4'd2;
      iter_allowed_a = old_value;
      iter_allowed_b = new_value;
      fork
        apb_write(ADDR_ITER, {28'd0, new_value}, outcome);
        begin
          #(1.0 + 10.0 * delay);
          pulse_reset(kind);
        end
      join
      settle();
      check(outcome != HUNG, $sformatf("%s at %0d: write hung", kind_name(kind), delay));
      case (outcome)
        DONE: done_count++;
        ERROR: error_count++;
        ABANDONED: abandoned_count++;
        default: ;
      endcase
      if (kind == 1) begin
        check(outcome == DONE || outcome == ABANDONED,
              $sformatf("presetn at %0d: outcome %s", delay, outcome.name()));
      end else begin
        check(outcome != ABANDONED || kind == 2, $sformatf("%s at %0d: abandoned", kind_name(kind), delay));
      end

      // the write took effect entirely or never; a core reset clears ITER
      apb_read(ADDR_ITER, outcome, rdata);
      check(outcome == DONE, $sformatf("%s at %0d: read after reset %s", kind_name(kind), delay, outcome.name()));
      if (kind == 1) begin
        check(rdata === {28'd0, old_value} || rdata === {28'd0, new_value},
              $sformatf("presetn at %0d: ITER %0d", delay, rdata));
      end else begin
        check(rdata === 32'd6, $sformatf("%s at %0d: ITER %0d after core reset", kind_name(kind), delay, rdata));
      end
      iter_now = rdata[3:0];

      // nothing left over executes later
      iter_allowed_a = iter_now;
      iter_allowed_b = iter_now;
      repeat (20) @(posedge pclk);
      expect_read(ADDR_ITER, {28'd0, iter_now}, $sformatf("%s at %0d: ITER stays", kind_name(kind), delay));

      // and the next access works
      new_value = (iter_now == 4'd4) ? 4'd5 : 4'd4;
      write_iter(new_value, $sformatf("%s at %0d: next write", kind_name(kind), delay));
      iter_now = new_value;
      expect_read(ADDR_ITER, {28'd0, iter_now}, $sformatf("%s at %0d: next read", kind_name(kind), delay));
    end
    $display("reset %s swept: %0d completed, %0d refused, %0d abandoned",
             kind_name(kind), done_count, error_count, abandoned_count);
  endtask

  // ACCESS RIGHT AFTER A RESET
  // The setup phase ends at pclk edge n after the reset's release. After
  // rst_n, edges 1 and 2 are refused, edge 3 may go either way, and from edge
  // 4 on the access is executed. After presetn the access is held while the
  // pclk side is still in reset and then executed.
  task automatic test_after_reset(input int kind);
    outcome_t outcome;
    logic [31:0] rdata;
    int waits;
    logic [3:0] new_value;

    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      for (int offset = 0; offset < 4; offset++) begin
        new_value = (iter_now == 4'd3) ? 4'd8 : 4'd3;
        if (kind != 1) begin
          iter_now = 4'd6;
        end
        // release at one of four points of the pclk period
        @(posedge pclk);
        #(1.0 + 4.5 * offset);
        pulse_reset(kind);
        iter_allowed_a = (kind == 1) ? iter_now : 4'd6;
        iter_allowed_b = new_value;
        repeat (edge_index - 1) @(posedge pclk);
        apb_access(1'b1, ADDR_ITER, {28'd0, new_value}, outcome, rdata, waits);
        if (kind == 1) begin
          check(outcome == DONE, $sformatf("presetn, edge %0d offset %0d: %s", edge_index, offset, outcome.name()));
        end else if (kind == 0 && edge_index <= 2) begin
          check(outcome == ERROR, $sformatf("rst_n, edge %0d offset %0d: %s", edge_index, offset, outcome.name()));
        end else if (edge_index >= 4) begin
          check(outcome == DONE, $sformatf("%s, edge %0d offset %0d: %s", kind_name(kind), edge_index, offset, outcome.name()));
        end else begin
          check(outcome == DONE || outcome == ERROR,
                $sformatf("%s, edge %0d offset %0d: %s", kind_name(kind), edge_index, offset, outcome.name()));
        end
        if (outcome == DONE) begin
          iter_now = new_value;
        end
        iter_allowed_a = iter_now;
        iter_allowed_b = iter_now;
        settle();
        expect_read(ADDR_ITER, {28'd0, iter_now},
                    $sformatf("%s, edge %0d offset %0d: ITER", kind_name(kind), edge_index, offset));
      end
    end
  endtask

  // MAIN
  initial begin
    #(RESET_NS + 7.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    settle();

    test_map();
    for (int kind = 0; kind < 3; kind++) begin
      test_reset_sweep(kind);
    end
    for (int kind = 0; kind < 3; kind++) begin
      test_after_reset(kind);
    end

    check(protocol_errors == 0, $sformatf("%0d APB protocol errors", protocol_errors));
    check(iter_errors == 0, $sformatf("%0d unexpected ITER values", iter_errors));
    $display("apb_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "apb_regs bench failed");
    end
    $finish;
  end

endmodule
