`timescale 1ns / 1ps

module siso_pair_tb #(
  parameter int WIN = 16
);

  localparam int VECTOR_MAX = 65536;
  localparam int STEP_MAX = 1024;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  logic [13:0] rd_data0 = '0;
  logic [13:0] rd_data1 = '0;
  wire         wr_valid;
  wire  [7:0]  wr_ext0;
  wire  [7:0]  wr_ext1;
  wire         wr_hard0;
  wire         wr_hard1;
  logic        ld_valid = 1'b0;
  logic [9:0]  ld_addr = '0;
  logic [11:0] ld_par0 = '0;
  logic [11:0] ld_par1 = '0;
  logic        seq_start = 1'b0;
  logic        seq_block = 1'b0;
  logic        seq_half = 1'b0;
  logic        seq_last = 1'b0;
  logic [9:0]  seq_size = '0;
  logic [87:0] west_alpha_in = '0;
  wire  [87:0] west_beta_out;
  wire  [87:0] east_alpha_out;
  logic [87:0] east_beta_in = '0;

  siso_pair #(.WIN(WIN)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .wr_valid       (wr_valid),
    .wr_ext0        (wr_ext0),
    .wr_ext1        (wr_ext1),
    .wr_hard0       (wr_hard0),
    .wr_hard1       (wr_hard1),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_par0        (ld_par0),
    .ld_par1        (ld_par1),
    .seq_start      (seq_start),
    .seq_block      (seq_block),
    .seq_half       (seq_half),
    .seq_last       (seq_last),
    .seq_size       (seq_size),
    .west_alpha_in  (west_alpha_in),
    .west_beta_out  (west_beta_out),
    .east_alpha_out (east_alpha_out),
    .east_beta_in   (east_beta_in)
  );

  always #5 clk = ~clk;

  // VECTORS
  logic [95:0] vectors [0:VECTOR_MAX-1];
  logic [27:0] rd_steps [0:STEP_MAX-1];
  logic [17:0] expected [0:STEP_MAX-1];
  string       vector_file;
  int          pointer;
  int          errors = 0;
  int          halves = 0;
  int          checked = 0;

  // OUTPUT MONITOR
  // Sampled on the falling edge: a value seen after rising edge E+k left the
  // partition output register at edge E+k.
  int  edge_count = 0;
  int  start_edge = 0;
  int  out_count = 0;
  int  first_offset = -1;
  int  last_offset = -1;
  bit  monitoring = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (rst_n && wr_valid) begin
      if (!monitoring || out_count >= STEP_MAX) begin
        $error("wr_valid outside a half-iteration at edge %0d", edge_count);
        errors++;
      end else begin
        if (first_offset < 0) begin
          first_offset = edge_count - start_edge;
        end
        last_offset = edge_count - start_edge;
        if ({wr_hard1, wr_ext1, wr_hard0, wr_ext0} !== expected[out_count]) begin
          if (errors < 20) begin
            $error("half %0d output %0d: got ext0 %0d hard0 %0d ext1 %0d hard1 %0d, expected ext0 %0d hard0 %0d ext1 %0d hard1 %0d",
                   halves, out_count, $signed(wr_ext0), wr_hard0, $signed(wr_ext1), wr_hard1,
                   $signed(expected[out_count][7:0]), expected[out_count][8],
                   $signed(expected[out_count][16:9]), expected[out_count][17]);
          end
          errors++;
        end
        out_count++;
        checked++;
      end
    end
  end

  // LOAD PHASE
  task automatic load_parity(input int size);
    for (int t = 0; t < size; t++) begin
      @(negedge clk);
      ld_valid = 1'b1;
      ld_addr = t[9:0];
      ld_par0 = vectors[pointer][11:0];
      ld_par1 = vectors[pointer][23:12];
      pointer++;
    end
    @(negedge clk);
    ld_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // ONE HALF-ITERATION
  task automatic run_half(input int size);
    logic [87:0] expect_west_beta;
    logic [87:0] expect_east_alpha;
    int          bound;
    int          last_iteration;

    @(negedge clk);
    seq_block = vectors[pointer][0];
    seq_half = vectors[pointer][1];
    seq_last = vectors[pointer][2];
    seq_size = size[9:0];
    west_alpha_in = vectors[pointer + 1][87:0];
    east_beta_in = vectors[pointer + 2][87:0];
    expect_west_beta = vectors[pointer + 3][87:0];
    expect_east_alpha = vectors[pointer + 4][87:0];
    pointer += 5;
    for (int t = 0; t < size; t++) begin
      rd_steps[t] = vectors[pointer + t][27:0];
    end
    pointer += size;
    for (int k = 0; k < size; k++) begin
      expected[k] = vectors[pointer + k][17:0];
    end
    pointer += size;

    seq_start = 1'b1;
    out_count = 0;
    first_offset = -1;
    last_offset = -1;
    monitoring = 1'b1;
    @(posedge clk);
    start_edge = edge_count + 1;
    @(negedge clk);
    seq_start = 1'b0;
    @(negedge clk);

    // At iteration k the last rising edge was E+k; rd_data of step t is
    // captured at edge E+2+t. The loop ends so that the next half-iteration
    // starts at E+S+3W+12, the spacing the sequencer uses.
    bound = size + 3 * WIN + 24;
    last_iteration = size + 3 * WIN + 9;
    for (int k = 1; k <= last_iteration; k++) begin
      if (k >= 1 && k <= size) begin
        rd_data0 = rd_steps[k - 1][13:0];
        rd_data1 = rd_steps[k - 1][27:14];
      end else begin
        rd_data0 = '0;
        rd_data1 = '0;
      end
      if (k == 1 || k == last_iteration) begin
        if (west_beta_out !== expect_west_beta || east_alpha_out !== expect_east_alpha) begin
          $error("half %0d edge outputs at E+%0d: west_beta_out %h (expected %h), east_alpha_out %h (expected %h)",
                 halves, k, west_beta_out, expect_west_beta, east_alpha_out, expect_east_alpha);
          errors++;
        end
      end
      @(negedge clk);
    end
    monitoring = 1'b0;

    if (out_count != size) begin
      $error("half %0d: %0d outputs, expected %0d", halves, out_count, size);
      errors++;
    end
    if (first_offset != 3 * WIN + 8 || last_offset != size + 3 * WIN + 7) begin
      $error("half %0d: outputs at E+%0d .. E+%0d, expected E+%0d .. E+%0d", halves,
             first_offset, last_offset, 3 * WIN + 8, size + 3 * WIN + 7);
      errors++;
    end
    if (last_offset > bound) begin
      $error("half %0d: last output at E+%0d, after the bound E+%0d", halves, last_offset, bound);
      errors++;
    end
    $display("half %0d: E=%0d S=%0d block=%0d half=%0d outputs E+%0d .. E+%0d", halves, start_edge, size,
             seq_block, seq_half, first_offset, last_offset);
    halves++;
  endtask

  // SEQUENCE
  initial begin
    int size;
    int kind;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/engine_pair.hex";
    end
    for (int i = 0; i < VECTOR_MAX; i++) begin
      vectors[i] = {4'hF, 92'd0};
    end
    $readmemh(vector_file, vectors);
    pointer = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    size = 0;
    kind = int'(vectors[pointer][95:92]);
    while (kind != 15) begin
      if (kind == 1) begin
        size = int'(vectors[pointer][9:0]);
        pointer++;
        load_parity(size);
      end else if (kind == 2) begin
        run_half(size);
      end else begin
        $error("unknown vector record %h at line %0d", vectors[pointer], pointer);
        errors++;
        break;
      end
      kind = int'(vectors[pointer][95:92]);
    end

    if (scan_out !== 8'd0) begin
      $error("scan_out is not 0");
      errors++;
    end
    $display("%0d half-iterations, %0d outputs checked, %0d errors", halves, checked, errors);
    if (errors == 0 && halves > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
