// Top-level smoke test: streams one vector file through tdec and compares the decoded bytes.
`timescale 1ns/1ps

module tdec_smoke_tb;

  localparam int MAX_LINES = 8192;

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
  logic         dec_ready = 1'b0;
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

  // VECTORS
  logic [179:0] in_lines  [0:MAX_LINES-1];
  logic [11:0]  out_lines [0:MAX_LINES-1];
  int in_count = 0;
  int out_count = 0;
  string case_path;

  // CYCLE COUNT AND HEADER TIMES
  longint cycle = 0;
  longint header_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (llr_valid && llr_ready && llr_first) begin
      header_cycle.push_back(cycle);
    end
  end

  // OUTPUT CHECK
  int  out_index = 0;
  int  outputs_started = 0;
  bit  block_open = 1'b0;
  int  mismatches = 0;
  int  stall_percent = 0;
  int  rng = 99;
  bit  done = 1'b0;

  always @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      if (out_index >= out_count) begin
        mismatches++;
        $display("FAIL cycle %0d: extra output beat %02h", cycle, dec_data);
      end else begin
        logic [11:0] expect_line;
        expect_line = out_lines[out_index];
        if (dec_last !== expect_line[8] || (!expect_line[9] && dec_data !== expect_line[7:0])) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("FAIL cycle %0d: beat %0d got %b %02h, expected %b %02h", cycle, out_index,
                     dec_last, dec_data, expect_line[8], expect_line[7:0]);
          end
        end
      end
      if (!block_open) begin
        outputs_started++;
      end
      block_open = !dec_last;
      out_index++;
      if (out_index == out_count) begin
        done = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    rng = rng * 1103515245 + 12345;
    #1;
    dec_ready = (((rng >>> 8) & 32'h7FFF_FFFF) % 100) >= stall_percent;
  end

  // APB WRITE
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    if (pslverr) begin
      mismatches++;
      $display("FAIL write of %08h to %03h refused", data, addr);
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Iteration count of each block, from +iter=I0,I1,... (6 when absent)
  int    block_iter [$];
  string iter_list;

  function automatic void parse_iter_list();
    int value = 0;
    for (int n = 0; n < iter_list.len(); n++) begin
      if (iter_list[n] == ",") begin
        block_iter.push_back(value);
        value = 0;
      end else begin
        value = value * 10 + (iter_list[n] - "0");
      end
    end
    block_iter.push_back(value);
  endfunction

  // SCHEDULE CHECKS
  // The generator's first step of a half-iteration (edge G) comes three edges
  // before the partitions capture seq_start (edge E), and its first bank read
  // is presented after the previous half-iteration's last bank write. The
  // checks start after the reset, since the start state may be random.
  bit     checking = 1'b0;
  logic   rd_valid_last = 1'b0;
  longint rd_first_cycle = -1;
  longint wr_last_cycle = -1;
  int     schedule_errors = 0;
  int     half_count = 0;

  always @(posedge clk) begin
    rd_valid_last <= checking && dut.agen_rd_valid;
    if (checking && dut.bank_wr_en) begin
      wr_last_cycle <= cycle;
    end
    if (checking && dut.agen_rd_valid && !rd_valid_last) begin
      rd_first_cycle <= cycle;
      half_count++;
      if (wr_last_cycle >= cycle) begin
        schedule_errors++;
        $display("FAIL cycle %0d: first read not after the last write (cycle %0d)", cycle, wr_last_cycle);
      end
    end
    if (checking && dut.seq_start && cycle != rd_first_cycle + 2) begin
      schedule_errors++;
      $display("FAIL cycle %0d: seq_start %0d cycles after the first read step", cycle, cycle - rd_first_cycle);
    end
  end

  // MAIN
  initial begin
    int block_index;
    int fd;
    int code;
    logic [179:0] line_value;
    logic [11:0]  out_value;
    longint start_cycle;

    block_index = 0;
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/small";
    end
    void'($value$plusargs("stall=%d", stall_percent));
    if ($value$plusargs("iter=%s", iter_list)) begin
      parse_iter_list();
    end

    fd = $fopen({case_path, ".in.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s.in.hex", case_path);
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h\n", line_value);
      if (code != 1 || line_value == {180{1'b1}}) begin
        break;
      end
      in_lines[in_count] = line_value;
      in_count++;
    end
    $fclose(fd);

    fd = $fopen({case_path, ".out.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s.out.hex", case_path);
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h\n", out_value);
      if (code != 1 || out_value == 12'hFFF) begin
        break;
      end
      out_lines[out_count] = out_value;
      out_count++;
    end
    $fclose(fd);
    $display("case %s: %0d input beats, %0d output beats, dec_ready low %0d%%", case_path, in_count, out_count, stall_percent);

    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (5) @(posedge clk);
    checking = 1'b1;
    if ($isunknown({llr_ready, dec_valid, dec_last, pready, pslverr, scan_out})) begin
      mismatches++;
      $display("FAIL control output unknown after reset");
    end

    start_cycle = cycle;
    for (int n = 0; n < in_count; n++) begin
      // ITER is written ahead of each header, and after the previous block's
      // first output beat so that it cannot apply to that block
      if (in_lines[n][144] && block_index < block_iter.size()) begin
        #1;
        llr_valid = 1'b0;
        wait (outputs_started >= block_index);
        apb_write(12'h004, block_iter[block_index]);
        block_index++;
        @(posedge clk);
      end
      #1;
      llr_valid = 1'b1;
      {llr_f2, llr_f1, llr_size, llr_first, llr_data} = in_lines[n][176:0];
      do begin
        @(posedge clk);
      end while (!llr_ready);
    end
    #1;
    llr_valid = 1'b0;

    fork
      wait (done);
      begin
        repeat (200000) @(posedge clk);
        $display("FAIL timeout, %0d of %0d output beats", out_index, out_count);
        mismatches++;
      end
    join_any
    repeat (20) @(posedge clk);

    for (int b = 1; b < header_cycle.size(); b++) begin
      $display("block %0d starts %0d cycles after block %0d", b, header_cycle[b] - header_cycle[b-1], b - 1);
    end
    if (header_cycle.size() > 1) begin
      $display("FIGURE block_cycles %0d", header_cycle[header_cycle.size()-1] - header_cycle[header_cycle.size()-2]);
    end
    $display("total %0d cycles, %0d half-iterations", cycle - start_cycle, half_count);
    mismatches += schedule_errors;
    $display("tdec_smoke: %0d passed, %0d failed", out_index - mismatches, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "tdec smoke test failed");
    end
    $finish;
  end

endmodule
