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
  // Every position gets its own systematic value (n - 20), so that the
  // inputs of the natural half-iteration cannot line up at a wrong lag.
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

  // BANK SHADOW
  // Bits [13:0] of every LLR bank word, updated from the banks' write
  // ports. A half-iteration's writes all land before the next one reads.
  logic [13:0] shadow [0:7][0:1023];

  always @(posedge clk) begin
    if (rst_n && dut.bank_wr_en === 1'b1) begin
      for (int bank = 0; bank < 8; bank++) begin
        shadow[bank][dut.bank_wr_addr] = (shadow[bank][dut.bank_wr_addr] & ~dut.bank_wr_mask[32*bank +: 14]) |
                                         (dut.bank_wr_data[32*bank +: 14] & dut.bank_wr_mask[32*bank +: 14]);
      end
    end
  end

  // Ls + La of a word, as the engine's input register forms it
  function automatic logic [8:0] engine_sum(input logic [13:0] word);
    return 9'(signed'(word[5:0])) + 9'(signed'(word[13:6]));
  endfunction

  // EDGE RECORDS
  // Registers are read half a cycle after the edge that loaded them. For
  // each edge of the first two generator runs, the generator register gives
  // the word and the bank of each engine, P(j) = q + c1 j + c2 j^2 mod 8,
  // and so the value that the engine must see some fixed edges later.
  localparam int EDGES = 4000;

  int       edge_count = 0;
  int       run_of_edge [0:EDGES-1];
  logic [8:0] expected [0:EDGES-1][0:7];
  logic [8:0] seen [0:EDGES-1][0:7];
  int       generator_runs = 0;
  logic     generator_last = 1'b0;

  always @(posedge clk) begin
    edge_count++;
  end

  always @(negedge clk) begin
    if (rst_n && edge_count < EDGES) begin
      run_of_edge[edge_count] = 0;
      if (dut.u_qpp_agen.rd_valid === 1'b1 && generator_last !== 1'b1) begin
        generator_runs++;
      end
      generator_last = dut.u_qpp_agen.rd_valid;
      if (dut.u_qpp_agen.rd_valid === 1'b1 && generator_runs <= 2) begin
        run_of_edge[edge_count] = generator_runs;
        for (int engine = 0; engine < 8; engine++) begin
          int bank;
          bank = (dut.u_qpp_agen.rd_q + dut.u_qpp_agen.rd_c1 * engine + dut.u_qpp_agen.rd_c2 * engine * engine) % 8;
          expected[edge_count][engine] = engine_sum(shadow[bank][dut.u_qpp_agen.rd_word]);
        end
      end
      for (int engine = 0; engine < 8; engine++) begin
        seen[edge_count][engine] = engine_input[engine];
      end
    end
  end

  // The lags at which one engine sees every step of one run
  function automatic int lags_of_run(input int run, input int engine, output int first_lag);
    int count;
    count = 0;
    first_lag = -1;
    for (int lag = 1; lag <= 12; lag++) begin
      bit all_match;
      int steps;
      all_match = 1'b1;
      steps = 0;
      for (int generator_edge = 0; generator_edge + lag < edge_count && generator_edge + lag < EDGES; generator_edge++) begin
        if (run_of_edge[generator_edge] == run) begin
          steps++;
          if (seen[generator_edge + lag][engine] !== expected[generator_edge][engine]) begin
            all_match = 1'b0;
          end
        end
      end
      if (all_match && steps == SEGMENT) begin
        count++;
        if (first_lag < 0) begin
          first_lag = lag;
        end
      end
    end
    return count;
  endfunction

  // MAIN
  initial begin
    int fits;
    int lag;
    int longest;
    int shortest;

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
        llr_data[18*lane +: 18] = (beat < SEGMENT) ? {6'($urandom), 6'($urandom), marker(lane * SEGMENT + beat)} : 18'd0;
      end
      do begin
        @(posedge clk);
      end while (llr_ready !== 1'b1);
      #1;
      llr_valid = 1'b0;
      llr_first = 1'b0;
    end

    // Two half-iterations and the drain of the second
    fork
      wait (generator_runs >= 3);
      repeat (3000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    longest = 0;
    shortest = 100;
    for (int run = 1; run <= 2; run++) begin
      for (int engine = 0; engine < 8; engine++) begin
        fits = lags_of_run(run, engine, lag);
        assert (fits == 1 && lag <= LIMIT)
          else $error("half-iteration %0d engine %0d: %0d lags fit, first %0d cycles (limit %0d)", run, engine, fits, lag, LIMIT);
        longest = (lag > longest) ? lag : longest;
        shortest = (lag < shortest) ? lag : shortest;
      end
    end
    $display("round trip: %0d to %0d cycles from the generator register over 8 engines, %0d steps and both half-iteration orders (limit %0d)",
             shortest, longest, SEGMENT, LIMIT);
    $finish;
  end

endmodule
