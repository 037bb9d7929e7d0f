// Output unit timing: for every legal S, with dec_ready held at 1, the clk
// cycles from the first cycle in which busy (STATUS[2]) is 1 to the edge
// that transfers dec_last, and the beats sent. Prints one line a size and
// checks the design plan's statement (Throughput): S + 6 cycles at most,
// but for the sizes listed there.
`timescale 1ns/1ps

module output_timing_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [9:0] size = '0;
  wire busy;
  wire block_done;
  wire rd_en;
  wire [9:0] rd_addr;
  wire [2:0] rd_bank;
  wire dec_valid;
  wire [7:0] dec_data;
  wire dec_last;

  always #5 clk = ~clk;

  dec_output dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .size       (size),
    .busy       (busy),
    .block_done (block_done),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_bank    (rd_bank),
    .rd_data    ({8{32'hA5C3_0F96}}),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b1),
    .dec_data   (dec_data),
    .dec_last   (dec_last)
  );

  int failed = 0;
  int passed = 0;

  // S = K / 8 for the 188 sizes of the interleaver table
  function automatic bit legal_s(input int s);
    int k;
    k = 8 * s;
    if (k >= 40 && k <= 512) return k % 8 == 0;
    if (k > 512 && k <= 1024) return k % 16 == 0;
    if (k > 1024 && k <= 2048) return k % 32 == 0;
    if (k > 2048 && k <= 6144) return k % 64 == 0;
    return 1'b0;
  endfunction

  // the plan's exceptions to S + 6, with their cycles
  function automatic bit listed(input int s);
    return (s >= 5 && s <= 11) || s == 33 || s == 34 || s == 35 || s == 37 || s == 66 || s == 98;
  endfunction

  initial begin
    int sizes;
    int cycles;
    int beats;
    int worst_small;
    int best_small;
    int over;
    sizes = 0;
    worst_small = 0;
    best_small = 1000;
    over = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int s = 5; s <= 768; s++) begin
      if (!legal_s(s)) continue;
      sizes++;
      start = 1'b1;
      size = 10'(s);
      @(negedge clk);                 // the edge between took start: first busy cycle now
      start = 1'b0;
      size = 10'(s + 1);
      cycles = 0;
      beats = 0;
      forever begin
        cycles++;
        if (busy !== 1'b1) begin
          $display("S=%0d: busy is 0 in cycle %0d of the output", s, cycles);
          failed++;
          break;
        end
        if (dec_valid === 1'b1) beats++;
        if (dec_valid === 1'b1 && dec_last === 1'b1) break;
        if (cycles > 2 * s + 100) begin
          $display("S=%0d: no dec_last", s);
          failed++;
          break;
        end
        @(negedge clk);
      end
      @(negedge clk);
      if (busy !== 1'b0) begin
        $display("S=%0d: busy still 1 after the dec_last transfer", s);
        failed++;
      end
      if (beats != s) begin
        $display("S=%0d: %0d beats", s, beats);
        failed++;
      end
      $display("S=%0d cycles=%0d over=%0d", s, cycles, cycles - s);
      if (s <= 11) begin
        if (cycles > worst_small) worst_small = cycles;
        if (cycles < best_small) best_small = cycles;
      end
      if (cycles > s + 6 && !listed(s)) begin
        $display("S=%0d: %0d cycles, more than S + 6 and not listed", s, cycles);
        failed++;
      end
      if (cycles > s + 6 && s > 11) over++;
      repeat (4) @(negedge clk);
    end
    if (sizes != 188) begin
      $display("%0d sizes, expected 188", sizes);
      failed++;
    end
    $display("FIGURE output_cycles_small %0d to %0d", best_small, worst_small);
    passed = sizes;
    $display("output_timing: %0d passed, %0d failed", failed == 0 ? passed : 0, failed);
    $finish;
  end

endmodule
