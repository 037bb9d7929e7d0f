// LLR input unit: header check, block load, tail, and the malformed-stream rules.
`timescale 1ns/1ps

module llr_input_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic         llr_valid = 1'b0;
  wire          llr_ready;
  logic         llr_first = 1'b0;
  logic [143:0] llr_data = '0;
  logic [12:0]  llr_size = '0;
  logic [8:0]   llr_f1 = '0;
  logic [9:0]   llr_f2 = '0;
  wire          load_wr_en;
  wire  [9:0]   load_wr_addr;
  wire  [47:0]  load_wr_ls;
  wire          ld_valid;
  wire  [9:0]   ld_addr;
  wire  [95:0]  ld_par;
  wire          tail_load;
  wire  [71:0]  tail_values;
  wire          load_done;
  wire  [9:0]   block_size;
  wire  [8:0]   block_f1;
  wire  [9:0]   block_f2;
  logic         decode_done = 1'b0;
  wire          loading;
  wire          header_wait;
  wire          count_reject;
  wire          count_drop;
  wire          count_abort;

  llr_input dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_first    (llr_first),
    .llr_data     (llr_data),
    .llr_size     (llr_size),
    .llr_f1       (llr_f1),
    .llr_f2       (llr_f2),
    .load_wr_en   (load_wr_en),
    .load_wr_addr (load_wr_addr),
    .load_wr_ls   (load_wr_ls),
    .ld_valid     (ld_valid),
    .ld_addr      (ld_addr),
    .ld_par       (ld_par),
    .tail_load    (tail_load),
    .tail_values  (tail_values),
    .load_done    (load_done),
    .block_size   (block_size),
    .block_f1     (block_f1),
    .block_f2     (block_f2),
    .decode_done  (decode_done),
    .loading      (loading),
    .header_wait  (header_wait),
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

  // EXPECTED WRITES
  // Each beat of a legal block writes word t of every bank and parity bank.
  logic [9:0]   exp_addr [$];
  logic [143:0] exp_data [$];
  logic [71:0]  exp_tail [$];
  logic [9:0]   exp_size [$];
  int reject_seen = 0;
  int drop_seen = 0;
  int abort_seen = 0;
  int done_seen = 0;
  bit busy_model = 1'b0;
  int ready_errors = 0;
  int rng = 12345;

  function automatic int next_random(input int limit);
    rng = rng * 1103515245 + 12345;
    return ((rng >>> 8) & 32'h7FFF_FFFF) % limit;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (count_reject) begin
        reject_seen++;
      end
      if (count_drop) begin
        drop_seen++;
      end
      if (count_abort) begin
        abort_seen++;
      end
      if (load_wr_en) begin
        logic [9:0]   addr;
        logic [143:0] data;
        bit ok;
        ok = exp_addr.size() != 0;
        if (ok) begin
          addr = exp_addr.pop_front();
          data = exp_data.pop_front();
          ok = load_wr_addr == addr && ld_addr == addr && ld_valid;
          for (int lane = 0; lane < 8; lane++) begin
            ok = ok && load_wr_ls[6*lane +: 6] == data[18*lane +: 6];
            ok = ok && ld_par[12*lane +: 12] == data[18*lane + 6 +: 12];
          end
        end
        check(ok, $sformatf("load write word %0d", load_wr_addr));
      end
      if (ld_valid != load_wr_en) begin
        check(1'b0, "ld_valid differs from the bank write");
      end
      if (load_done) begin
        logic [71:0] tail;
        logic [9:0]  size;
        done_seen++;
        check(tail_load && exp_tail.size() != 0, "load_done without an expected tail");
        if (exp_tail.size() != 0) begin
          tail = exp_tail.pop_front();
          size = exp_size.pop_front();
          check(tail_values == tail, $sformatf("tail values %h, expected %h", tail_values, tail));
          check(block_size == size, $sformatf("block size %0d, expected %0d", block_size, size));
        end
      end
    end
  end

  // The banks belong to a loaded block until decode_done
  always @(posedge clk) begin
    if (rst_n && busy_model && llr_ready) begin
      ready_errors++;
      $display("FAIL %0t: llr_ready while a loaded block waits", $time);
    end
  end

  // Stand-in for the sequencer: frees the banks some cycles after load_done
  always @(posedge clk) begin
    if (load_done) begin
      busy_model <= 1'b1;
      fork
        begin
          repeat (3 + next_random(40)) @(posedge clk);
          #1;
          decode_done = 1'b1;
          @(posedge clk);
          #1;
          decode_done = 1'b0;
          busy_model <= 1'b0;
        end
      join_none
    end
  end

  // DRIVER
  bit gaps = 1'b0;

  task automatic send(input logic first, input logic [12:0] size, input logic [143:0] data,
                      input logic [8:0] f1, input logic [9:0] f2);
    if (gaps) begin
      repeat (next_random(3)) @(posedge clk);
    end
    #1;
    llr_valid = 1'b1;
    llr_first = first;
    llr_size  = first ? size : ~size;
    llr_f1    = f1;
    llr_f2    = f2;
    llr_data  = data;
    do begin
      @(posedge clk);
    end while (!llr_ready);
    #1;
    llr_valid = 1'b0;
    llr_data  = {144{1'bx}};
  endtask

  function automatic logic [143:0] random_beat();
    logic [143:0] data;
    for (int n = 0; n < 144; n += 16) begin
      data[n +: 16] = 16'(next_random(65536));
    end
    return data;
  endfunction

  // Sends a block of size K, cut short after beats_sent beats when that is
  // below S+1; only a legal K produces writes.
  task automatic send_block(input int size, input int beats_sent, input logic [8:0] f1, input logic [9:0] f2);
    int s = size / 8;
    logic [143:0] data;
    for (int t = 0; t < beats_sent; t++) begin
      data = random_beat();
      if (t < s) begin
        exp_addr.push_back(10'(t));
        exp_data.push_back(data);
      end else begin
        exp_tail.push_back(data[71:0]);
        exp_size.push_back(10'(s));
      end
      send(t == 0, 13'(size), data, f1, f2);
      if (t == s) begin
        busy_model = 1'b1;
      end
    end
  endtask

  task automatic send_stray(input int count, input bit first_is_header, input int size);
    for (int n = 0; n < count; n++) begin
      send(first_is_header && n == 0, 13'(size), random_beat(), 9'd0, 10'd0);
    end
  endtask

  function automatic bit legal(input int size);
    if (size >= 40 && size <= 512) return size % 8 == 0;
    if (size >= 528 && size <= 1024) return size % 16 == 0;
    if (size >= 1056 && size <= 2048) return size % 32 == 0;
    if (size >= 2112 && size <= 6144) return size % 64 == 0;
    return 1'b0;
  endfunction

  task automatic wait_idle();
    repeat (60) @(posedge clk);
  endtask

  task automatic expect_counts(input int reject, input int drop, input int abort, input int done, input string what);
    wait_idle();
    check(reject_seen == reject && drop_seen == drop && abort_seen == abort && done_seen == done,
          $sformatf("%s: reject %0d drop %0d abort %0d done %0d, expected %0d %0d %0d %0d", what,
                    reject_seen, drop_seen, abort_seen, done_seen, reject, drop, abort, done));
    check(exp_addr.size() == 0 && exp_tail.size() == 0, $sformatf("%s: writes or tails missing", what));
  endtask

  // MAIN
  initial begin
    repeat (5) @(posedge clk);
    check(llr_ready == 1'b0, "llr_ready low in reset");
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    check(header_wait && !loading, "header expected after reset");

    for (int pass = 0; pass < 2; pass++) begin
      int base_reject;
      int base_drop;
      int base_abort;
      int base_done;
      base_reject = reject_seen;
      base_drop = drop_seen;
      base_abort = abort_seen;
      base_done = done_seen;
      gaps = pass == 1;

      // (a) illegal K with 6 more beats, all consumed and not counted as drops
      send(1'b1, 13'd44, random_beat(), 9'd3, 10'd10);
      send_stray(6, 1'b0, 0);
      // (b) full K = 40
      send_block(40, 6, 9'd3, 10'd10);
      // (c) two beats without llr_first
      send_stray(2, 1'b0, 0);
      // (d) K = 104 cut short after 5 beats by (e) a full K = 104
      send_block(104, 5, 9'd7, 10'd26);
      send_block(104, 14, 9'd7, 10'd26);
      // (f) K = 6144 with f1 = f2 = 0
      send_block(6144, 769, 9'd0, 10'd0);
      // (g) three beats without llr_first, (h) K = 48
      send_stray(3, 1'b0, 0);
      send_block(48, 7, 9'd7, 10'd12);
      // illegal header inside a block: aborted and rejected, then discarded beats
      send_block(40, 3, 9'd3, 10'd10);
      send(1'b1, 13'd520, random_beat(), 9'd0, 10'd0);
      send_stray(4, 1'b0, 0);
      // llr_first on the tail position aborts the block
      send_block(40, 5, 9'd3, 10'd10);
      send_block(40, 6, 9'd3, 10'd10);
      expect_counts(base_reject + 2, base_drop + 5, base_abort + 3, base_done + 5,
                    $sformatf("malformed stream, pass %0d", pass));
    end

    // Every 13-bit K as a header: legal ones start a block that the next
    // header aborts, the others are rejected.
    begin
      int base_reject;
      int base_abort;
      int legal_count;
      int abort_count;
      bit previous_legal;
      base_reject = reject_seen;
      base_abort = abort_seen;
      legal_count = 0;
      abort_count = 0;
      previous_legal = 1'b0;
      gaps = 1'b0;
      for (int size = 0; size < 8192; size++) begin
        logic [143:0] data;
        data = random_beat();
        if (previous_legal) begin
          abort_count++;
        end
        if (legal(size)) begin
          legal_count++;
          exp_addr.push_back(10'd0);
          exp_data.push_back(data);
        end
        send(1'b1, 13'(size), data, 9'd1, 10'd2);
        previous_legal = legal(size);
      end
      send_stray(1, 1'b1, 44);
      expect_counts(base_reject + 8192 - legal_count + 1, drop_seen, base_abort + abort_count, done_seen, "header sweep");
      check(legal_count == 188, $sformatf("%0d legal sizes", legal_count));
    end

    // rst_n drops the block being loaded
    send_block(104, 7, 9'd7, 10'd26);
    #1;
    rst_n = 1'b0;
    exp_addr.delete();
    exp_data.delete();
    repeat (8) @(posedge clk);
    check(!llr_ready && !load_wr_en, "quiet in reset");
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    begin
      int base_done;
      base_done = done_seen;
      send_block(40, 6, 9'd3, 10'd10);
      expect_counts(reject_seen, drop_seen, abort_seen, base_done + 1, "block after reset");
    end

    check(ready_errors == 0, $sformatf("%0d cycles of llr_ready while a block waited", ready_errors));
    $display("llr_input: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "llr_input bench failed");
    end
    $finish;
  end

endmodule
