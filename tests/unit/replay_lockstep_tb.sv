// Runs the address generator in lockstep with release 2.0's shifting replay buffer.
module replay_lockstep_tb;

  parameter WIN = 16;

  // SHARED INPUTS
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cfg_load = 1'b0;
  reg  [9:0]  cfg_size = 10'd0;
  reg  [8:0]  cfg_f1 = 9'd0;
  reg  [9:0]  cfg_f2 = 10'd0;
  reg         rd_start = 1'b0;
  reg         rd_half = 1'b0;
  reg         rd_last = 1'b0;
  reg         wr_valid = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
  wire        cfg_ready;
  wire        rd_valid;
  wire [9:0]  rd_word;
  wire [2:0]  rd_q;
  wire [2:0]  rd_c1;
  wire [2:0]  rd_c2;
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

  // RELEASE 2.0 MODEL
  wire        model_cfg_ready;
  wire        model_rd_valid;
  wire [9:0]  model_rd_word;
  wire [2:0]  model_rd_q;
  wire [2:0]  model_rd_c1;
  wire [2:0]  model_rd_c2;
  wire [2:0]  model_wr_q;
  wire [2:0]  model_wr_c1;
  wire [2:0]  model_wr_c2;
  wire [6:0]  model_wr_set;
  wire        model_wr_en;
  wire [9:0]  model_wr_addr;
  wire [31:0] model_wr_mask;
  wire        model_wr_hard;
  wire        model_wr_busy;

  qpp_agen_shift #(.WIN(WIN)) model (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_load  (cfg_load),
    .cfg_size  (cfg_size),
    .cfg_f1    (cfg_f1),
    .cfg_f2    (cfg_f2),
    .cfg_ready (model_cfg_ready),
    .rd_start  (rd_start),
    .rd_half   (rd_half),
    .rd_last   (rd_last),
    .rd_valid  (model_rd_valid),
    .rd_word   (model_rd_word),
    .rd_q      (model_rd_q),
    .rd_c1     (model_rd_c1),
    .rd_c2     (model_rd_c2),
    .wr_valid  (wr_valid),
    .wr_q      (model_wr_q),
    .wr_c1     (model_wr_c1),
    .wr_c2     (model_wr_c2),
    .wr_set    (model_wr_set),
    .wr_en     (model_wr_en),
    .wr_addr   (model_wr_addr),
    .wr_mask   (model_wr_mask),
    .wr_hard   (model_wr_hard),
    .wr_busy   (model_wr_busy)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int reported [string];                     // misses printed, by kind
  int cycles = 0;
  int reads = 0;
  int aged_reads = 0;
  int oldest_read = 0;                       // deepest stage of release 2.0's buffer
  int blocks = 0;
  int resets = 0;

  // The first ten misses of each kind, named before the colon, are printed.
  task automatic check(input bit ok, input string what);
    string kind;
    if (ok) begin
      passed++;
    end else begin
      failed++;
      kind = what;
      for (int i = 0; i < what.len(); i++) begin
        if (what[i] == ":") begin
          kind = what.substr(0, i - 1);
          break;
        end
      end
      if (!reported.exists(kind)) reported[kind] = 0;
      if (reported[kind] < 10) begin
        reported[kind]++;
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // RANDOM STIMULUS
  // A generator of its own, so that both simulators see the same stimulus.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  // STEPS READ IN THIS HALF-ITERATION
  reg [12:0] step_read [0:767];
  int        half_cycle = 0;                  // cycles since the start edge

  // ENTRY ENABLES AND GROUP DATA
  // These change no output, so they are watched directly: in every cycle
  // exactly the entry at the counter's position is enabled, and every group
  // but the one holding that entry sees zero data.
  wire [127:0] entry_enable;
  wire [12:0]  group_data [0:15];

  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : g_enable
      assign entry_enable[entry] = dut.g_entry[entry].u_gate.enable;
    end
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_data
      assign group_data[entry] = dut.group_data[entry];
    end
  endgenerate

  // LOCKSTEP COMPARISON
  // Every output and every register of the write order is compared in each
  // cycle. A replay read is compared where it is taken: by a write, and by
  // the head start. A read for a valid position must also give the step
  // that the read generator gave in this half-iteration, unless the step is
  // older than the buffer's 128 entries.
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      check({cfg_ready, rd_valid, rd_word, rd_q, rd_c1, rd_c2} ===
            {model_cfg_ready, model_rd_valid, model_rd_word, model_rd_q, model_rd_c1, model_rd_c2},
            $sformatf("output read side: rd_valid %b/%b word %0d/%0d q %0d/%0d",
                      rd_valid, model_rd_valid, rd_word, model_rd_word, rd_q, model_rd_q));
      check({wr_q, wr_c1, wr_c2, wr_set, wr_en, wr_addr, wr_mask, wr_hard, wr_busy} ===
            {model_wr_q, model_wr_c1, model_wr_c2, model_wr_set, model_wr_en, model_wr_addr,
             model_wr_mask, model_wr_hard, model_wr_busy},
            $sformatf("output write side: wr_en %b/%b addr %0d/%0d q %0d/%0d set %h/%h busy %b/%b",
                      wr_en, model_wr_en, wr_addr, model_wr_addr, wr_q, model_wr_q,
                      wr_set, model_wr_set, wr_busy, model_wr_busy));
      check({dut.head_valid_q, dut.head_word_q, dut.head_bank_q, dut.head_c1_q, dut.head_set_q} ===
            {model.head_valid_q, model.head_word_q, model.head_bank_q, model.head_c1_q, model.head_set_q},
            $sformatf("state head: word %0d/%0d bank %0d/%0d",
                      dut.head_word_q, model.head_word_q, dut.head_bank_q, model.head_bank_q));
      check({dut.next_valid_q, dut.next_pos_q, dut.next_base_q, dut.next_word_q, dut.next_bank_q} ===
            {model.next_valid_q, model.next_pos_q, model.next_base_q, model.next_word_q, model.next_bank_q},
            $sformatf("state next: pos %0d/%0d word %0d/%0d bank %0d/%0d",
                      dut.next_pos_q, model.next_pos_q, dut.next_word_q, model.next_word_q,
                      dut.next_bank_q, model.next_bank_q));
      check({dut.after_valid_q, dut.after_pos_q, dut.after_base_q} ===
            {model.after_valid_q, model.after_pos_q, model.after_base_q},
            $sformatf("state after: pos %0d/%0d", dut.after_pos_q, model.after_pos_q));
      check({dut.cycle_q, dut.first_top_q, dut.busy_q} === {model.cycle_q, model.first_top_q, model.busy_q},
            $sformatf("state counter: cycle %0d/%0d", dut.cycle_q, model.cycle_q));
      check(entry_enable === (128'd1 << dut.cycle_q),
            $sformatf("enable: entries %h at position %0d", entry_enable, dut.cycle_q));
      for (int group = 0; group < 16; group++) begin
        if (group != dut.cycle_q[6:3]) begin
          check(group_data[group] === 13'd0,
                $sformatf("held data: group %0d sees %h at position %0d", group, group_data[group], dut.cycle_q));
        end
      end
      if (dut.head_valid_q === 1'b1) begin
        check(dut.read_entry_q === dut.after_pos_q[6:0],
              $sformatf("address: read entry %0d for position %0d", dut.read_entry_q, dut.after_pos_q));
      end

      // reads where they are used
      if (dut.head_start === 1'b1) begin
        reads++;
        check(dut.replay_out === model.replay[0],
              $sformatf("read at head start: position %0d %h against %h", dut.first_top_q - 10'd1,
                        dut.replay_out, model.replay[0]));
        check(dut.replay_out === step_read[dut.first_top_q - 10'd1],
              $sformatf("stale read at head start: position %0d %h against %h", dut.first_top_q - 10'd1,
                        dut.replay_out, step_read[dut.first_top_q - 10'd1]));
      end else if (dut.take === 1'b1) begin
        reads++;
        check(dut.replay_out === model.replay_out,
              $sformatf("read at write: position %0d %h against %h", dut.after_pos_q,
                        dut.replay_out, model.replay_out));
        if (dut.after_valid_q === 1'b1 && half_cycle - dut.after_pos_q > 128) begin
          aged_reads++;
        end else if (dut.after_valid_q === 1'b1) begin
          if (half_cycle - 1 - dut.after_pos_q > oldest_read) oldest_read = half_cycle - 1 - dut.after_pos_q;
          check(dut.replay_out === step_read[dut.after_pos_q],
                $sformatf("stale read at write: position %0d %h against %h", dut.after_pos_q,
                          dut.replay_out, step_read[dut.after_pos_q]));
        end
      end
    end
  end

  // WRITE SCHEDULE
  // Each window is returned from its highest offset down. In the engines'
  // schedule a window starts once the reads of the following window have
  // come back and a dummy recursion of WIN cycles has run. The tight
  // schedule takes every write as early as the generator allows, that is
  // once the head is valid and the position read at the write has been
  // read. Stalls are added at random where the reads of all remaining
  // writes stay within the buffer's depth, unless the schedule is told to
  // pass it.
  localparam ENGINES = 0;
  localparam TIGHT   = 1;

  int out_pos   [0:767];
  int out_cycle [0:767];

  // earliest gives the first cycle that write k may take when the write
  // before it was taken in cycle - 1. within_depth tells whether the writes
  // from k on, taken without stalls, read within the depth. The write taken
  // in cycle n reads the position two writes on, from stage n - 1 - position
  // of release 2.0's buffer. What the last two writes read is never written.
  function automatic int earliest(input int s, input int k, input int mode, input int cycle);
    int base;
    int next_top;
    if (mode == ENGINES && (k == 0 || out_pos[k] / WIN != out_pos[k - 1] / WIN)) begin
      base = (out_pos[k] / WIN) * WIN;
      next_top = (base + 2 * WIN < s) ? base + 2 * WIN - 1 : s - 1;
      if (cycle < next_top + 6 + WIN + 4) cycle = next_top + 6 + WIN + 4;
    end
    if (k + 2 < s && cycle < out_pos[k + 2] + 1) cycle = out_pos[k + 2] + 1;
    return cycle;
  endfunction

  function automatic bit within_depth(input int s, input int k, input int mode, input int cycle);
    for (int j = k; j + 2 < s; j++) begin
      if (j > k) cycle = earliest(s, j, mode, cycle);
      if (cycle - out_pos[j + 2] > 128) return 1'b0;
      cycle++;
    end
    return 1'b1;
  endfunction

  task automatic plan_writes(input int s, input int mode, input int stall, input bit past_depth);
    int k;
    int base;
    int top;
    int cycle;
    int first_top;
    k = 0;
    base = 0;
    while (base < s) begin
      top = (base + WIN < s) ? base + WIN - 1 : s - 1;
      for (int p = top; p >= base; p--) begin
        out_pos[k] = p;
        k++;
      end
      base = base + WIN;
    end

    first_top = (s > WIN) ? WIN - 1 : s - 1;
    cycle = first_top + 1;
    for (k = 0; k < s; k++) begin
      cycle = earliest(s, k, mode, cycle);
      if (stall != 0) begin
        while (next_random(100) < stall && (past_depth || within_depth(s, k, mode, cycle + 1))) begin
          cycle++;
        end
      end
      if (past_depth && k == s / 2) cycle = cycle + 150;
      out_cycle[k] = cycle;
      cycle++;
    end
  endtask

  // ONE HALF-ITERATION
  // The start pulse is sampled by edge G, and cycle n follows edge G+n.
  // Strobes without a result are driven only while no head is valid, where
  // the generator must ignore them. reset_at stops the half-iteration with
  // a reset in that cycle.
  task automatic run_half(input int k, input bit half, input bit last, input int mode,
                          input int stall, input bit past_depth, input int idle,
                          input int reset_at, output bit was_reset);
    int s;
    int first_top;
    int written;
    int n;
    s = k / 8;
    first_top = (s > WIN) ? WIN - 1 : s - 1;
    was_reset = 1'b0;
    plan_writes(s, mode, stall, past_depth);

    rd_half  <= half;
    rd_last  <= last;
    rd_start <= 1'b1;
    @(posedge clk);
    #1;
    rd_start <= 1'b0;
    written = 0;
    n = 0;
    half_cycle = 0;
    while (written < s || wr_busy) begin
      if (n < s) step_read[n] = {rd_q, rd_word};

      if (n == reset_at) begin
        wr_valid <= 1'b0;
        #2;
        rst_n = 1'b0;
        resets++;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        was_reset = 1'b1;
        return;
      end

      if (written < s && out_cycle[written] == n) begin
        wr_valid <= 1'b1;
        written++;
      end else if (n <= first_top || written == s) begin
        wr_valid <= (next_random(4) == 0);
      end else begin
        wr_valid <= 1'b0;
      end

      @(posedge clk);
      #1;
      n++;
      half_cycle = n;
    end

    for (int i = 0; i < idle; i++) begin
      wr_valid <= (next_random(4) == 0);
      @(posedge clk);
      #1;
    end
    wr_valid <= 1'b0;
  endtask

  // ONE BLOCK
  // The first half-iteration starts in the cycle after the set-up load, as
  // the sequencer starts it; the interleaved ones wait for the set-up.
  task automatic run_block(input int k, input int f1, input int f2, input int mode,
                           input int stall, input bit past_depth, input int idle,
                           input int reset_half, input int reset_at);
    bit was_reset;
    blocks++;
    cfg_size <= k / 8;
    cfg_f1   <= f1;
    cfg_f2   <= f2;
    cfg_load <= 1'b1;
    @(posedge clk);
    #1;
    cfg_load <= 1'b0;
    for (int h = 0; h < 4; h++) begin
      if (h[0]) begin
        while (!cfg_ready) begin
          @(posedge clk);
          #1;
        end
      end
      run_half(k, h[0], h == 3, mode, stall, past_depth, idle,
               (h == reset_half) ? reset_at : -1, was_reset);
      if (was_reset) return;
    end
  endtask

  // QPP PARAMETERS
  function automatic int legal_size(int n);
    if (n < 60) return 40 + 8 * n;
    if (n < 92) return 528 + 16 * (n - 60);
    if (n < 124) return 1056 + 32 * (n - 92);
    return 2112 + 64 * (n - 124);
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

  // f1 odd and coprime with K, f2 a multiple of every prime factor of K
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

  // MAIN
  initial begin
    int k;
    int f1;
    int f2;
    int mode;
    int stall;
    int idle;
    int reset_half;
    int reset_at;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    checking = 1'b1;
    @(posedge clk);
    #1;

    // K = 40: one window of five steps
    run_block(40, 3, 10, ENGINES, 0, 0, 2, -1, -1);
    run_block(40, 3, 10, TIGHT, 0, 0, 0, -1, -1);
    run_block(40, 3, 10, ENGINES, 30, 0, 0, -1, -1);

    // short last windows (S = 21, 126, 65) and whole ones
    run_block(168, 11, 42, ENGINES, 0, 0, 2, -1, -1);
    run_block(1008, 55, 84, ENGINES, 6, 0, 2, -1, -1);
    run_block(1008, 55, 84, TIGHT, 25, 0, 0, -1, -1);
    run_block(520, 67, 130, TIGHT, 0, 0, 0, -1, -1);
    run_block(6144, 263, 480, ENGINES, 6, 0, 2, -1, -1);
    run_block(6144, 263, 480, TIGHT, 50, 0, 0, -1, -1);

    // back-to-back blocks, each half-iteration started in the first cycle
    // that wr_busy reads low
    run_block(512, 31, 64, TIGHT, 10, 0, 0, -1, -1);
    run_block(48, 7, 12, TIGHT, 10, 0, 0, -1, -1);
    run_block(4736, 71, 444, ENGINES, 10, 0, 0, -1, -1);
    run_block(104, 7, 26, TIGHT, 0, 0, 0, -1, -1);

    // resets in mid-block: before the head starts, among the writes, and
    // between the last read and the last write; blocks then continue
    run_block(1504, 49, 846, ENGINES, 6, 0, 0, 1, 8);
    run_block(1504, 49, 846, ENGINES, 6, 0, 0, 2, 100);
    run_block(1504, 49, 846, TIGHT, 6, 0, 0, 3, 190);
    run_block(40, 3, 10, TIGHT, 0, 0, 0, 0, 6);
    run_block(40, 3, 10, ENGINES, 0, 0, 0, -1, -1);

    // writes that wait past the buffer's depth lose their steps in both
    run_block(1008, 55, 84, ENGINES, 0, 1, 2, -1, -1);

    // every legal size, with a random schedule, stalls and idle gap
    for (int n = 0; n < 188; n++) begin
      k = legal_size(n);
      qpp_pair(k, n, f1, f2);
      mode  = next_random(2);
      stall = next_random(4) * 15;
      idle  = next_random(4);
      run_block(k, f1, f2, mode, stall, 0, idle, -1, -1);
    end

    // random sizes with a reset at a random cycle
    for (int n = 0; n < 12; n++) begin
      k = legal_size(next_random(188));
      qpp_pair(k, n + 7, f1, f2);
      mode       = next_random(2);
      stall      = next_random(4) * 15;
      idle       = next_random(3);
      reset_half = next_random(4);
      reset_at   = next_random(k / 8 + 60);
      run_block(k, f1, f2, mode, stall, 0, idle, reset_half, reset_at);
    end

    repeat (4) @(posedge clk);
    checking = 1'b0;
    $display("%0d blocks, %0d resets, %0d cycles, %0d replay reads, deepest stage read %0d, %0d reads past the depth",
             blocks, resets, cycles, reads, oldest_read, aged_reads);
    if (failed == 0 && reads > 0) begin
      $display("replay lockstep WIN=%0d PASS: %0d passed, %0d failed", WIN, passed, failed);
    end else begin
      $display("replay lockstep WIN=%0d FAIL: %0d passed, %0d failed", WIN, passed, failed);
      $fatal(1, "replay lockstep test failed");
    end
    $finish;
  end

endmodule
