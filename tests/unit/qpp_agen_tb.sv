// Checks the QPP generators against pi(t) for every legal K and the write replay.
module qpp_agen_tb;

  parameter WIN = 20;

  localparam SETUP_CYCLES = 11;

  // DUT
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cfg_load = 1'b0;
  reg  [9:0]  cfg_size = 10'd0;
  reg  [8:0]  cfg_f1 = 9'd0;
  reg  [9:0]  cfg_f2 = 10'd0;
  wire        cfg_ready;
  reg         rd_start = 1'b0;
  reg         rd_half = 1'b0;
  reg         rd_last = 1'b0;
  wire        rd_valid;
  wire [9:0]  rd_word;
  wire [2:0]  rd_q;
  wire [2:0]  rd_c1;
  wire [2:0]  rd_c2;
  reg         wr_valid = 1'b0;
  wire [2:0]  wr_q;
  wire [2:0]  wr_c1;
  wire [2:0]  wr_c2;
  wire [6:0]  wr_set;
  wire        wr_en;
  wire [9:0]  wr_addr;
  wire [31:0] wr_mask;
  wire        wr_hard;
  wire        wr_busy;

  qpp_agen #(.WIN(WIN)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .cfg_load  (cfg_load),
    .cfg_size  (cfg_size),
    .cfg_f1    (cfg_f1),
    .cfg_f2    (cfg_f2),
    .cfg_ready (cfg_ready),
    .rd_start  (rd_start),
    .rd_half   (rd_half),
    .rd_last   (rd_last),
    .rd_valid  (rd_valid),
    .rd_word   (rd_word),
    .rd_q      (rd_q),
    .rd_c1     (rd_c1),
    .rd_c2     (rd_c2),
    .wr_valid  (wr_valid),
    .wr_q      (wr_q),
    .wr_c1     (wr_c1),
    .wr_c2     (wr_c2),
    .wr_set    (wr_set),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_mask   (wr_mask),
    .wr_hard   (wr_hard),
    .wr_busy   (wr_busy)
  );

  always #5 clk = ~clk;

  // settings the head's network needs
  wire [6:0] head_set;

  net_settings u_head_settings (
    .q        (wr_q),
    .c1       (wr_c1),
    .c2       (wr_c2),
    .settings (head_set)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int reported = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < 20) begin
        reported++;
        $display("FAIL %s", what);
      end
    end
  endtask

  // REFERENCE
  function automatic longint qpp(longint i, longint k, longint f1, longint f2);
    return (f1 * i + f2 * i * i) % k;
  endfunction

  function automatic int perm_bank(int q, int c1, int c2, int j);
    return (q + c1 * j + c2 * j * j) % 8;
  endfunction

  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic int radical(int k);
    int r;
    int p;
    r = 1;
    p = 2;
    while (k > 1) begin
      if (k % p == 0) begin
        r = r * p;
        while (k % p == 0) k = k / p;
      end
      p++;
    end
    return r;
  endfunction

  // Valid QPP pair by construction: f1 odd and coprime with K, f2 a
  // multiple of every prime factor of K (so even), both below K.
  function automatic void qpp_pair(int k, int seed, output int f1, output int f2);
    int limit;
    int rad;
    int mult;
    limit = (k < 512) ? k : 512;
    f1 = 3 + 2 * ((seed * 37) % ((limit - 3) / 2));
    while (gcd(f1, k) != 1) begin
      f1 = f1 + 2;
      if (f1 >= limit) f1 = 3;
    end
    rad = radical(k);
    limit = (k < 1024) ? k : 1024;
    mult = 1 + (seed * 13) % ((limit - 1) / rad);
    f2 = rad * mult;
  endfunction

  // {K[12:0], f1[8:0], f2[9:0]} per legal size, then an end marker
  reg [31:0] qpp_table [0:188];

  // SCHEDULE OF ENGINE RESULTS
  int rec_word  [0:767];
  int rec_bank  [0:767][0:7];
  int out_pos   [0:767];
  int out_cycle [0:767];
  int max_lag = 0;

  // Window by window, highest offset first. A window starts once the reads
  // of the following window have come back and a dummy recursion of WIN
  // cycles has run, as in the engines. Gaps are added at random where the
  // window's last result still comes within 127 cycles of its read.
  task automatic plan_writes(input int s, input int extra);
    int k;
    int base;
    int top;
    int next_top;
    int cycle;
    int earliest;
    k = 0;
    cycle = 0;
    base = 0;
    while (base < s) begin
      top = (base + WIN < s) ? base + WIN - 1 : s - 1;
      next_top = (base + 2 * WIN < s) ? base + 2 * WIN - 1 : s - 1;
      earliest = next_top + 6 + WIN + 4 + extra;
      if (cycle < earliest) cycle = earliest;
      for (int p = top; p >= base; p--) begin
        out_pos[k] = p;
        out_cycle[k] = cycle;
        if (cycle - p > max_lag) max_lag = cycle - p;
        k++;
        cycle = cycle + 1;
        if (($urandom % 16) == 0 && cycle + p - base <= base + 127) cycle++;
      end
      base = base + WIN;
    end
  endtask

  // ONE HALF-ITERATION
  task automatic run_half(input int k, input int f1, input int f2,
                          input bit half, input bit last, input int extra);
    int s;
    int n;
    int wk;
    int done_cycle;
    int pending;
    int pend_pos;
    bit read_ok;
    bit write_ok;
    longint idx;
    longint pos;
    s = k / 8;
    plan_writes(s, extra);
    for (int i = 0; i < s; i++) begin
      if (out_cycle[i] > out_pos[i] + 127) begin
        $display("FAIL schedule lag at K=%0d step %0d", k, out_pos[i]);
        failed++;
      end
    end

    // start pulse, sampled by edge G
    rd_half  <= half;
    rd_last  <= last;
    rd_start <= 1'b1;
    @(posedge clk);
    #1;
    rd_start <= 1'b0;
    wk = 0;
    pending = 0;
    pend_pos = 0;
    done_cycle = out_cycle[s - 1] + 3;
    n = 0;
    while (n <= done_cycle) begin
      // reads: step n after edge G+n
      if (n < s) begin
        read_ok = rd_valid;
        idx = qpp(n, k, f1, f2);
        if (half) read_ok &= (rd_word == idx % s);
        else read_ok &= (rd_word == n);
        rec_word[n] = rd_word;
        for (int j = 0; j < 8; j++) begin
          rec_bank[n][j] = perm_bank(rd_q, rd_c1, rd_c2, j);
          if (half) begin
            pos = qpp(j * s + n, k, f1, f2);
            read_ok &= (rec_bank[n][j] == pos / s);
            read_ok &= (pos % s == rd_word);
          end else begin
            read_ok &= (rec_bank[n][j] == j);
          end
        end
        check(read_ok, $sformatf("read K=%0d f1=%0d f2=%0d half=%0d t=%0d word=%0d q=%0d c1=%0d c2=%0d",
                                 k, f1, f2, half, n, rd_word, rd_q, rd_c1, rd_c2));
      end else if (n == s) begin
        check(!rd_valid, $sformatf("rd_valid after S, K=%0d", k));
      end

      // write taken in the previous cycle
      if (pending) begin
        write_ok = wr_en && (wr_hard == last);
        if (last) begin
          write_ok &= (wr_addr == 768 + (rec_word[pend_pos] >> 5));
          write_ok &= (wr_mask == (32'd1 << (rec_word[pend_pos] & 31)));
        end else begin
          write_ok &= (wr_addr == rec_word[pend_pos]);
          write_ok &= (wr_mask == 32'h0000_3FC0);
        end
        check(write_ok, $sformatf("write K=%0d half=%0d last=%0d pos=%0d addr=%0d mask=%h",
                                  k, half, last, pend_pos, wr_addr, wr_mask));
      end else if (n > 0) begin
        check(!wr_en, $sformatf("stray wr_en K=%0d cycle %0d", k, n));
      end

      // engine result strobe in cycle G+n, head checked in the same cycle
      pending = 0;
      if (wk < s && out_cycle[wk] == n) begin
        write_ok = wr_busy && (wr_set == head_set);
        for (int j = 0; j < 8; j++) begin
          write_ok &= (perm_bank(wr_q, wr_c1, wr_c2, j) == rec_bank[out_pos[wk]][j]);
        end
        check(write_ok, $sformatf("head K=%0d half=%0d pos=%0d q=%0d c1=%0d c2=%0d set=%h",
                                  k, half, out_pos[wk], wr_q, wr_c1, wr_c2, wr_set));
        wr_valid <= 1'b1;
        pending = 1;
        pend_pos = out_pos[wk];
        wk++;
      end else if (n == done_cycle - 1) begin
        // one strobe beyond the S-th must be ignored
        wr_valid <= 1'b1;
      end else begin
        wr_valid <= 1'b0;
      end
      @(posedge clk);
      #1;
      n++;
    end
    wr_valid <= 1'b0;
    check(!wr_busy && !wr_en, $sformatf("busy after the last write, K=%0d", k));
  endtask

  // BLOCK SET-UP
  task automatic load_block(input int k, input int f1, input int f2);
    int wait_cycles;
    cfg_size <= k / 8;
    cfg_f1   <= f1;
    cfg_f2   <= f2;
    cfg_load <= 1'b1;
    @(posedge clk);
    #1;
    cfg_load <= 1'b0;
    wait_cycles = 0;
    while (!cfg_ready && wait_cycles < 100) begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end
    check(wait_cycles == SETUP_CYCLES, $sformatf("set-up took %0d cycles", wait_cycles));
  endtask

  task automatic run_block(input int k, input int f1, input int f2, input int extra);
    load_block(k, f1, f2);
    run_half(k, f1, f2, 1'b0, 1'b0, extra);
    repeat (2) @(posedge clk);
    #1;
    run_half(k, f1, f2, 1'b1, 1'b0, extra);
    repeat (2) @(posedge clk);
    #1;
    run_half(k, f1, f2, 1'b1, 1'b1, extra);
    repeat (2) @(posedge clk);
    #1;
  endtask

  // LEGAL SIZES
  function automatic int legal_size(int n);
    if (n < 60) return 40 + 8 * n;
    if (n < 92) return 528 + 16 * (n - 60);
    if (n < 124) return 1056 + 32 * (n - 92);
    return 2112 + 64 * (n - 124);
  endfunction

  // MAIN
  initial begin
    int k;
    int f1;
    int f2;
    int pi_first [0:4];
    string table_file;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // the failing case of the design review: 0, 13, 6, 19, 12
    load_block(40, 3, 10);
    rd_half  <= 1'b1;
    rd_start <= 1'b1;
    @(posedge clk);
    #1;
    rd_start <= 1'b0;
    for (int t = 0; t < 5; t++) begin
      pi_first[t] = rd_q * 5 + rd_word;
      @(posedge clk);
      #1;
    end
    check(pi_first[0] == 0 && pi_first[1] == 13 && pi_first[2] == 6 &&
          pi_first[3] == 19 && pi_first[4] == 12,
          $sformatf("K=40 first steps %0d %0d %0d %0d %0d",
                    pi_first[0], pi_first[1], pi_first[2], pi_first[3], pi_first[4]));
    repeat (10) @(posedge clk);
    #1;

    // every legal size with the table's pair, then with a constructed pair
    // of larger coefficients; both halves and the hard-decision pass
    if (!$value$plusargs("qpp_table=%s", table_file)) table_file = "tests/cases/qpp_table.hex";
    for (int n = 0; n < 189; n++) qpp_table[n] = 32'h0;
    $readmemh(table_file, qpp_table);
    check(qpp_table[188] == 32'hffff_ffff, $sformatf("end marker of %s", table_file));
    for (int n = 0; n < 188; n++) begin
      k = legal_size(n);
      check(qpp_table[n][31:19] == k, $sformatf("table row %0d has K=%0d", n, qpp_table[n][31:19]));
      run_block(k, qpp_table[n][18:10], qpp_table[n][9:0], 0);
    end
    for (int n = 0; n < 188; n++) begin
      k = legal_size(n);
      qpp_pair(k, n, f1, f2);
      run_block(k, f1, f2, 0);
    end

    // pairs of the standard's table used by the project's cases
    run_block(40, 3, 10, 0);
    run_block(48, 7, 12, 0);
    run_block(104, 7, 26, 0);
    run_block(512, 31, 64, 0);
    run_block(1008, 55, 84, 0);
    run_block(1504, 49, 846, 0);
    run_block(4736, 71, 444, 0);
    run_block(6144, 263, 480, 0);

    // writes at the buffer's limit and short last windows (S = 5, 21, 768)
    run_block(168, 11, 42, 0);
    run_block(6144, 263, 480, 119 - 4 * WIN);

    // coefficients that are not the standard's must still follow pi(t)
    run_block(6144, 0, 0, 0);
    run_block(40, 511, 1023, 0);
    run_block(6144, 511, 1023, 0);

    $display("longest wait from read to write: %0d cycles", max_lag);
    $display("qpp_agen WIN=%0d: %0d passed, %0d failed", WIN, passed, failed);
    if (failed != 0) $fatal(1, "qpp_agen test failed");
    $finish;
  end

endmodule
