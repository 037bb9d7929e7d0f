// Read round trip of the top: edges from the read generator's register to an engine's branch metric input register.
`timescale 1ns/1ps

module round_trip_tb;

  localparam int SIZE = 40;
  localparam int SEGMENT = SIZE / 8;
  localparam int LIMIT = 7;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #5 clk = ~clk;
  always #10 pclk = ~pclk;

  // DUT
  logic         llr_valid = 1'b0;
  logic         llr_first = 1'b0;
  wire          llr_ready;
  logic [143:0] llr_data = '0;
  wire          dec_valid;
  wire          dec_last;
  wire  [7:0]   dec_data;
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
    .llr_size  (13'(SIZE)),
    .llr_f1    (9'd3),
    .llr_f2    (10'd10),
    .dec_valid (dec_valid),
    .dec_last  (dec_last),
    .dec_ready (1'b1),
    .dec_data  (dec_data),
    .paddr     (12'd0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // MARKED DATA
  // Every position gets its own systematic value (n - 20), and extrinsics
  // are 0 in the first half-iteration, so the value at an engine's input
  // names the step that it belongs to.
  function automatic logic [5:0] marker(input int position);
    return 6'(position - 20);
  endfunction

  // ENGINE INPUTS
  // Engine j is engine j % 2 of partition j / 2.
  wire [8:0] engine_input [0:7];
  assign engine_input[0] = dut.u_pair0.u_engine0.apriori_q;
  assign engine_input[1] = dut.u_pair0.u_engine1.apriori_q;
  assign engine_input[2] = dut.u_pair1.u_engine0.apriori_q;
  assign engine_input[3] = dut.u_pair1.u_engine1.apriori_q;
  assign engine_input[4] = dut.u_pair2.u_engine0.apriori_q;
  assign engine_input[5] = dut.u_pair2.u_engine1.apriori_q;
  assign engine_input[6] = dut.u_pair3.u_engine0.apriori_q;
  assign engine_input[7] = dut.u_pair3.u_engine1.apriori_q;

  // EDGE COUNTS
  // Registers are read half a cycle after the edge that loaded them. Only
  // the first half-iteration is marked; it reads in natural order, so the
  // generator's word is the step.
  int   edge_count = 0;
  int   step_edge [0:SEGMENT-1];
  int   arrival [0:7][0:SEGMENT-1];
  int   generator_runs = 0;
  logic generator_last = 1'b0;

  initial begin
    for (int step = 0; step < SEGMENT; step++) begin
      step_edge[step] = -1;
      for (int engine = 0; engine < 8; engine++) begin
        arrival[engine][step] = -1;
      end
    end
  end

  always @(posedge clk) begin
    edge_count++;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_qpp_agen.rd_valid === 1'b1 && generator_last !== 1'b1) begin
        generator_runs++;
      end
      generator_last = dut.u_qpp_agen.rd_valid;
      if (generator_runs == 1) begin
        if (dut.u_qpp_agen.rd_valid === 1'b1) begin
          step_edge[dut.u_qpp_agen.rd_word] = edge_count;
        end
        for (int engine = 0; engine < 8; engine++) begin
          for (int step = 0; step < SEGMENT; step++) begin
            if (step_edge[step] >= 0 && arrival[engine][step] < 0 &&
                engine_input[engine] === 9'(signed'(marker(engine * SEGMENT + step)))) begin
              arrival[engine][step] = edge_count;
            end
          end
        end
      end
    end
  end

  // MAIN
  initial begin
    int longest;
    int shortest;
    int latency;
    int missing;

    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;

    for (int beat = 0; beat <= SEGMENT; beat++) begin
      @(posedge clk);
      #1;
      llr_valid = 1'b1;
      llr_first = (beat == 0);
      for (int lane = 0; lane < 8; lane++) begin
        llr_data[18*lane +: 18] = (beat < SEGMENT) ? {12'd0, marker(lane * SEGMENT + beat)} : 18'd0;
      end
      do begin
        @(posedge clk);
      end while (llr_ready !== 1'b1);
      #1;
      llr_valid = 1'b0;
      llr_first = 1'b0;
    end

    // The second half-iteration starts after the first one's drain.
    fork
      wait (generator_runs >= 2);
      repeat (5000) @(posedge clk);
    join_any

    longest = 0;
    shortest = 1000;
    missing = 0;
    for (int engine = 0; engine < 8; engine++) begin
      for (int step = 0; step < SEGMENT; step++) begin
        if (step_edge[step] < 0 || arrival[engine][step] < 0) begin
          missing++;
          $display("FAIL engine %0d step %0d: generator edge %0d, never seen at the engine", engine, step, step_edge[step]);
          continue;
        end
        latency = arrival[engine][step] - step_edge[step];
        longest = (latency > longest) ? latency : longest;
        shortest = (latency < shortest) ? latency : shortest;
        assert (latency <= LIMIT)
          else $error("engine %0d step %0d: %0d cycles from the generator register", engine, step, latency);
      end
    end

    $display("round trip: %0d to %0d cycles over 8 engines and %0d steps (limit %0d), %0d never seen",
             shortest, longest, SEGMENT, LIMIT, missing);
    assert (missing == 0) else $error("%0d steps never reached an engine", missing);
    $finish;
  end

endmodule
