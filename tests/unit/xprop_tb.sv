// Four-state run of the top from unknown registers: control outputs must be known at every edge after reset.
`timescale 1ns/1ps

module xprop_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3.1;
    forever #10 pclk = ~pclk;
  end

  // DUT
  logic         llr_valid = 1'b0;
  logic         llr_first = 1'b0;
  wire          llr_ready;
  logic [143:0] llr_data = '0;
  logic [12:0]  llr_size = '0;
  logic [8:0]   llr_f1 = '0;
  logic [9:0]   llr_f2 = '0;
  wire          dec_valid;
  wire          dec_last;
  logic         dec_ready = 1'b1;
  wire  [7:0]   dec_data;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [8:0]   scan_out;

  tdec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .llr_valid (llr_valid),
    .llr_first (llr_first),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_size  (llr_size),
    .llr_f1    (llr_f1),
    .llr_f2    (llr_f2),
    .dec_valid (dec_valid),
    .dec_last  (dec_last),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Sampled on the falling edge of each clock from the release of both
  // resets, which the testbench never asserts again.
  bit checking = 1'b0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknowns = 0;

  wire [3:0] pair_wr_valid = {dut.u_pair3.wr_valid, dut.u_pair2.wr_valid, dut.u_pair1.wr_valid, dut.u_pair0.wr_valid};

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown({llr_ready, dec_valid, dec_last, pair_wr_valid})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("FAIL %0t: llr_ready %b dec_valid %b dec_last %b wr_valid %b", $time, llr_ready, dec_valid, dec_last, pair_wr_valid);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_samples++;
      if ($isunknown({pready, pslverr})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("FAIL %0t: pready %b pslverr %b", $time, pready, pslverr);
        end
      end
    end
  end

  // APB ACCESS
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // MAIN
  // One K = 40 block at one iteration, with register accesses before and
  // during decoding, then its eight output beats.
  localparam int SIZE = 40;
  localparam int SEGMENT = SIZE / 8;

  int out_beats = 0;

  always @(posedge clk) begin
    if (checking && dec_valid === 1'b1 && dec_ready) begin
      out_beats++;
    end
  end

  // A stream that stalls for good ends the run.
  initial begin
    #1ms;
    $display("xprop: stopped after 1 ms, %0d output beats, %0d with an unknown control output", out_beats, unknowns);
    $error("block not decoded within 1 ms");
    $finish;
  end

  initial begin
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h004, 32'd1);
    apb_access(1'b0, 12'h008, 32'd0);

    for (int beat = 0; beat <= SEGMENT; beat++) begin
      @(posedge clk);
      #1;
      llr_valid = 1'b1;
      llr_first = (beat == 0);
      llr_size  = SIZE;
      llr_f1    = 9'd3;
      llr_f2    = 10'd10;
      for (int lane = 0; lane < 8; lane++) begin
        llr_data[18*lane +: 18] = {6'($urandom), 6'($urandom), 6'($urandom)};
      end
      do begin
        @(posedge clk);
      end while (llr_ready !== 1'b1);
      #1;
      llr_valid = 1'b0;
      llr_first = 1'b0;
    end

    apb_access(1'b0, 12'h008, 32'd0);
    apb_access(1'b1, 12'h004, 32'd0);

    fork
      wait (out_beats == SIZE / 8);
      repeat (20000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    $display("xprop: %0d clk and %0d pclk samples, %0d output beats, %0d with an unknown control output",
             clk_samples, pclk_samples, out_beats, unknowns);
    assert (out_beats == SIZE / 8) else $error("block not decoded: %0d of %0d output beats", out_beats, SIZE / 8);
    assert (unknowns == 0) else $error("control outputs unknown after reset");
    $finish;
  end

endmodule
