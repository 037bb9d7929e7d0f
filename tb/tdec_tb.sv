`timescale 1ns/1ps

module tdec_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_ITER       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS     = 12'h00C;
  localparam logic [11:0] ADDR_HDR_REJECT = 12'h010;
  localparam logic [11:0] ADDR_BEAT_DROP  = 12'h014;
  localparam logic [11:0] ADDR_ABORTED    = 12'h018;
  localparam logic [31:0] ID_VALUE        = 32'h7DEC_0100;
  localparam logic [31:0] STATUS_IDLE     = 32'h0000_0008;
  localparam logic [31:0] STATUS_STEP     = 32'h0000_0010;
  localparam logic [31:0] STATUS_HUNG     = 32'h0000_001A;

  // LIMITS
  localparam int MAX_IN_LINES  = 4096;
  localparam int MAX_OUT_LINES = 4096;
  localparam int MAX_BLOCKS    = 64;
  localparam int APB_TIMEOUT   = 200;      // pclk cycles for one access
  localparam int IDLE_LIMIT    = 60000;    // clk cycles without any transfer
  localparam real SAMPLE_NS    = 0.02;     // strobe ahead of each rising edge

  // CLOCKS AND RESETS
  real clk_period_ns  = 10.0;
  real pclk_period_ns = 20.0;
  real pclk_phase_ns  = 3.71;
  real clk_drive_ns;
  real pclk_drive_ns;
  logic clk = 1'b0;
  logic clk_sample = 1'b0;
  logic pclk = 1'b0;
  logic pclk_sample = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // DUT PORTS
  logic         llr_valid = 1'b0;
  logic         llr_first = 1'b0;
  logic         llr_ready;
  logic [143:0] llr_data = '0;
  logic [12:0]  llr_size = '0;
  logic [8:0]   llr_f1 = '0;
  logic [9:0]   llr_f2 = '0;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_ready = 1'b0;
  logic [7:0]   dec_data;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN STATE
  string       test_name = "workload";
  string       case_name;
  int unsigned seed;
  int unsigned rng_state;
  longint      cycle = 0;
  longint      last_progress = 0;
  longint      watchdog_cycles = 400000;
  bit          finished = 1'b0;

  // VECTORS AND BLOCK TABLE
  logic [179:0] in_mem  [0:MAX_IN_LINES-1];
  logic [11:0]  out_mem [0:MAX_OUT_LINES-1];
  int n_in;
  int n_out;
  int n_blocks;
  int blk_line  [MAX_BLOCKS];    // header line
  int blk_beats [MAX_BLOCKS];    // lines up to the next header
  int blk_k     [MAX_BLOCKS];
  int blk_out   [MAX_BLOCKS];    // first output line, -1 for none
  int blk_iter  [MAX_BLOCKS];
  int line_block_end [0:MAX_IN_LINES-1];
  bit line_rejected  [0:MAX_IN_LINES-1];
  int exp_blocks;
  int exp_hdr_reject;
  int exp_beat_drop;
  int exp_aborted;

  // SCOREBOARD
  int     exp_q[$];              // output lines still expected, in order
  int     blocks_out = 0;        // dec_last beats since the last core reset
  int     beats_out = 0;
  int     beats_in = 0;
  longint hdr_cycles[$];
  longint last_cycles[$];        // cycle of each dec_last beat
  int     core_epoch = 0;
  int     apb_epoch = 0;
  int     core_reset_samples = 0;
  int     release_edges = 100;   // clk edges since rst_n rose, up to 100
  int     apb_reset_samples = 0;
  bit     power_on = 1'b1;
  logic       hold_valid = 1'b0;   // beat offered without dec_ready at the last edge
  logic [8:0] hold_beat;

  // TRAFFIC SETTINGS
  int llr_gap_pct = 0;
  int ready_mode = 0;            // 0 always ready, 1 random stalls, 2 long stalls
  int ready_stall_pct = 0;
  int ready_force = -1;          // 0 or 1 overrides ready_mode
  bit player_busy = 1'b0;
  bit push_on_accept = 1'b0;     // queue a block's outputs when its last beat is taken
  int player_beats = 0;
  int cur_iter = 6;

  // RESET OUTCOMES
  int cut_ok = 0;                // access cut by a reset, completed without pslverr
  int cut_error = 0;             // completed with pslverr
  int cut_abandoned = 0;         // abandoned by presetn
  int first_ok = 0;              // first access after a reset, without pslverr
  int first_error = 0;

  // STEP FAULT REQUESTS
  // Served by step_fault_tb, which forces a partition's wr_valid; this bench
  // alone never forces anything.
  int fault_pair = -1;           // partition to force, -1 for none
  bit fault_level;               // level forced, the opposite of the strobes' own
  int fault_delay;               // clk cycles before the first candidate cycle
  bit fault_anchor;              // delay counted from the last half-iteration's start
  int fault_served = 0;          // faults forced so far
  bit fault_episode = 1'b0;      // from the request to the reset that clears the flag
  bit skip_data = 1'b0;          // dec_data not compared, dec_last still is
  int skipped_wrong = 0;         // beats whose dec_data was not compared and differs

  // MESSAGES
  task automatic fail(input string msg);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (test %s, %0t ps, clk cycle %0d)", msg, test_name, $time, cycle);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("test %s: %0d input beats, %0d output beats, %0d clk cycles", test_name, beats_in, beats_out, cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(input int lo, input int hi);
    return lo + int'(rand32() % unsigned'(hi - lo + 1));
  endfunction

  function automatic bit chance(input int pct);
    return int'(rand32() % 100) < pct;
  endfunction

  function automatic int unsigned name_hash(input string s);
    int unsigned h = 32'h811C_9DC5;
    for (int i = 0; i < s.len(); i++) begin
      h = (h ^ s[i]) * 32'h0100_0193;
    end
    return h;
  endfunction

  // CLOCK GENERATION
  // Each clock raises a sample strobe just before its rising edge. The bench
  // reads every output there and drives inputs a little after the edge, so no
  // result depends on event order within a time step.
  task automatic run_clk();
    forever begin
      #(clk_period_ns / 2.0 - SAMPLE_NS);
      clk_sample = 1'b1;
      #(SAMPLE_NS);
      clk = 1'b1;
      clk_sample = 1'b0;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0 - SAMPLE_NS);
      pclk_sample = 1'b1;
      #(SAMPLE_NS);
      pclk = 1'b1;
      pclk_sample = 1'b0;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
    end
  endtask

  task automatic next_clk();
    @(posedge clk);
    #(clk_drive_ns);
  endtask

  task automatic next_pclk();
    @(posedge pclk);
    #(pclk_drive_ns);
  endtask

  task automatic wait_clk(input int n);
    repeat (n) next_clk();
  endtask

  // VECTOR FILES
  function automatic bit legal_k(input int k);
    if (k >= 40 && k <= 512) return (k % 8) == 0;
    if (k > 512 && k <= 1024) return (k % 16) == 0;
    if (k > 1024 && k <= 2048) return (k % 32) == 0;
    if (k > 2048 && k <= 6144) return (k % 64) == 0;
    return 1'b0;
  endfunction

  function automatic bit line_first(input int line);
    return in_mem[line][144];
  endfunction

  function automatic int line_size(input int line);
    return int'(in_mem[line][157:145]);
  endfunction

  task automatic load_case(input string name);
    string in_file;
    string out_file;
    int fd;
    int b;
    int out_line;
    int s;
    in_file = {"tests/cases/", name, ".in.hex"};
    out_file = {"tests/cases/", name, ".out.hex"};
    fd = $fopen(in_file, "r");
    if (fd == 0) fail({"cannot read ", in_file});
    $fclose(fd);
    fd = $fopen(out_file, "r");
    if (fd == 0) fail({"cannot read ", out_file});
    $fclose(fd);
    for (int i = 0; i < MAX_IN_LINES; i++) in_mem[i] = '0;
    for (int i = 0; i < MAX_OUT_LINES; i++) out_mem[i] = '0;
    $readmemh(in_file, in_mem);
    $readmemh(out_file, out_mem);

    // end markers
    n_in = -1;
    for (int i = 0; i < MAX_IN_LINES; i++) begin
      if (in_mem[i][179:177] == 3'b111) begin
        n_in = i;
        break;
      end
    end
    n_out = -1;
    for (int i = 0; i < MAX_OUT_LINES; i++) begin
      if (out_mem[i] == 12'hFFF) begin
        n_out = i;
        break;
      end
    end
    if (n_in <= 0 || n_out < 0) fail({"no end marker in the vectors of case ", name});

    // blocks and expected counters
    n_blocks = 0;
    exp_blocks = 0;
    exp_hdr_reject = 0;
    exp_beat_drop = 0;
    exp_aborted = 0;
    for (int i = 0; i < n_in; i++) begin
      line_block_end[i] = -1;
      line_rejected[i] = 1'b0;
    end
    for (int i = 0; i < n_in; i++) begin
      if (line_first(i)) begin
        if (n_blocks == MAX_BLOCKS) fail("too many blocks in the case");
        blk_line[n_blocks] = i;
        blk_beats[n_blocks] = 0;
        blk_k[n_blocks] = line_size(i);
        blk_out[n_blocks] = -1;
        blk_iter[n_blocks] = 6;
        n_blocks++;
      end
      if (n_blocks == 0) exp_beat_drop++;
      else blk_beats[n_blocks-1]++;
    end
    out_line = 0;
    for (b = 0; b < n_blocks; b++) begin
      if (!legal_k(blk_k[b])) begin
        exp_hdr_reject++;
        for (int i = blk_line[b] + 1; i < blk_line[b] + blk_beats[b]; i++) line_rejected[i] = 1'b1;
        continue;
      end
      s = blk_k[b] / 8;
      if (blk_beats[b] < s + 1) begin
        if (b == n_blocks - 1) fail("the case ends inside a block");
        exp_aborted++;
        continue;
      end
      exp_beat_drop += blk_beats[b] - (s + 1);
      line_block_end[blk_line[b] + s] = b;
      blk_out[b] = out_line;
      for (int n = 0; n < s; n++) begin
        if (out_mem[out_line + n][11:10] != 2'b00 || out_mem[out_line + n][8] != (n == s - 1))
          fail($sformatf("output vectors of block %0d disagree with K=%0d at line %0d", b, blk_k[b], out_line + n));
      end
      out_line += s;
      exp_blocks++;
    end
    if (out_line != n_out) fail($sformatf("case %s: %0d output lines, blocks need %0d", name, n_out, out_line));
  endtask

  // ITERATION PLAN
  task automatic set_iteration_plan(input string name);
    if (name == "iter") begin
      blk_iter[0] = 6;
      blk_iter[1] = 3;
      blk_iter[2] = 1;
      blk_iter[3] = 8;
    end
  endtask

  // LLR SOURCE
  task automatic llr_idle();
    llr_valid = 1'b0;
    llr_first = rand32() % 2;
    llr_size = 13'(rand32());
    llr_f1 = 9'(rand32());
    llr_f2 = 10'(rand32());
    for (int i = 0; i < 9; i++) llr_data[16*i +: 16] = 16'(rand32());
  endtask

  task automatic llr_present(input int line);
    llr_valid = 1'b1;
    llr_data = in_mem[line][143:0];
    llr_first = in_mem[line][144];
    llr_size = in_mem[line][157:145];
    llr_f1 = in_mem[line][166:158];
    llr_f2 = in_mem[line][176:167];
  endtask

  // Presents one beat and holds it until accepted. A core reset ends the wait
  // and leaves the beat on the port.
  task automatic send_beat(input int line, input int epoch, input bit no_gap, output bit aborted);
    int waited;
    aborted = 1'b0;
    if (!no_gap) begin
      while (chance(llr_gap_pct)) begin
        llr_idle();
        next_clk();
      end
    end
    llr_present(line);
    waited = 0;
    forever begin
      @(posedge clk_sample);
      if (core_epoch != epoch) begin
        aborted = 1'b1;
        return;
      end
      if (llr_ready === 1'b1) break;
      if (line_rejected[line]) fail($sformatf("beat %0d after a rejected header was not taken at once", line));
      waited++;
    end
    beats_in++;
    last_progress = cycle;
    if (llr_first) hdr_cycles.push_back(cycle);
    if (line_block_end[line] >= 0 && push_on_accept) queue_block(line_block_end[line]);
    next_clk();
    llr_idle();
  endtask

  task automatic queue_block(input int b);
    for (int n = 0; n < blk_k[b] / 8; n++) exp_q.push_back(blk_out[b] + n);
  endtask

  // Plays input lines first .. first+count-1; stops early on a core reset.
  task automatic play_lines(input int first, input int count, input bit no_gap_first, output bit aborted);
    int epoch;
    epoch = core_epoch;
    aborted = 1'b0;
    player_busy = 1'b1;
    player_beats = 0;
    if (!no_gap_first) next_clk();
    for (int line = first; line < first + count; line++) begin
      send_beat(line, epoch, no_gap_first && line == first, aborted);
      if (aborted) break;
      player_beats++;
    end
    player_busy = 1'b0;
  endtask

  task automatic play_block(input int b, input bit no_gap_first);
    bit aborted;
    play_lines(blk_line[b], blk_beats[b], no_gap_first, aborted);
  endtask

  task automatic play_block_background(input int b, input bit no_gap_first);
    player_busy = 1'b1;
    player_beats = 0;
    fork
      play_block(b, no_gap_first);
    join_none
    #0;
  endtask

  // DECODED OUTPUT SINK
  task automatic run_ready();
    int run;
    run = 0;
    forever begin
      next_clk();
      if (ready_force >= 0) dec_ready = ready_force[0];
      else if (ready_mode == 0) dec_ready = 1'b1;
      else if (ready_mode == 1) dec_ready = !chance(ready_stall_pct);
      else begin
        if (run == 0) begin
          dec_ready = !dec_ready;
          run = dec_ready ? rand_range(1, 60) : rand_range(50, 1500);
        end
        run--;
      end
    end
  endtask

  always @(posedge clk_sample) begin
    cycle <= cycle + 1;
    if (!finished) begin
      if (cycle > watchdog_cycles) fail($sformatf("watchdog: %0d clk cycles", cycle));
      if (cycle - last_progress > IDLE_LIMIT) fail($sformatf("no transfer for %0d clk cycles", IDLE_LIMIT));
    end

    // outputs held low in core reset
    if (!rst_n) begin
      core_reset_samples <= core_reset_samples + 1;
      if (!power_on || core_reset_samples >= 1) begin
        if (llr_ready !== 1'b0) fail("llr_ready not low in core reset");
        if (dec_valid !== 1'b0) fail("dec_valid not low in core reset");
      end
      hold_valid <= 1'b0;
    end
    else begin
      core_reset_samples <= 0;
      if (!power_on) begin
        if ($isunknown(llr_ready) || $isunknown(dec_valid)) fail("llr_ready or dec_valid unknown after reset");

        // release through the synchronizer: at least two edges
        if (test_mode === 1'b0 && release_edges < 2 && llr_ready !== 1'b0)
          fail($sformatf("llr_ready up %0d clk edge after rst_n rose", release_edges));

        // held output beat
        if (hold_valid) begin
          if (dec_valid !== 1'b1) fail("dec_valid dropped before dec_ready");
          else if ({dec_last, dec_data} !== hold_beat) fail("dec_data or dec_last changed while stalled");
        end

        // decoded beat
        if (dec_valid === 1'b1 && dec_ready) begin
          check_output_beat();
        end
        hold_valid <= dec_valid === 1'b1 && !dec_ready;
        hold_beat <= {dec_last, dec_data};
      end
    end
  end

  always @(posedge rst_n) release_edges = 0;

  always @(posedge clk) begin
    if (rst_n && release_edges < 100) release_edges = release_edges + 1;
  end

  task automatic check_output_beat();
    int line;
    logic [11:0] expected;
    if (exp_q.size() == 0) begin
      fail($sformatf("output beat %h with none expected", {dec_last, dec_data}));
      return;
    end
    line = exp_q.pop_front();
    expected = out_mem[line];
    if (dec_last !== expected[8])
      fail($sformatf("dec_last %b, expected %b, output line %0d", dec_last, expected[8], line));
    if (!expected[9] && skip_data && dec_data !== expected[7:0]) skipped_wrong++;
    if (!expected[9] && !skip_data && dec_data !== expected[7:0])
      fail($sformatf("dec_data %h, expected %h, output line %0d", dec_data, expected[7:0], line));
    beats_out++;
    last_progress = cycle;
    if (dec_last) begin
      blocks_out++;
      last_cycles.push_back(cycle);
    end
  endtask

  // APB MASTER
  bit apb_err;
  int apb_wait = 0;              // access-phase cycles before pready, last access

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = rand32() % 2;
    paddr = 12'(rand32());
    pwdata = rand32();
  endtask

  // One access. A presetn assertion abandons it (done = 0). With at_once the
  // setup phase is driven at the current time, else after the next pclk edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit at_once, output logic [31:0] rdata, output bit err, output bit done);
    int epoch;
    int waited;
    done = 1'b0;
    err = 1'b0;
    rdata = '0;
    if (!at_once) next_pclk();
    epoch = apb_epoch;
    if (!presetn) return;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : rand32();
    next_pclk();
    if (apb_epoch != epoch) return;
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk_sample);
      if (apb_epoch != epoch) return;
      if (pready === 1'b1) break;
      waited++;
      if (waited > APB_TIMEOUT) fail($sformatf("APB access to %h gets no pready", addr));
    end
    rdata = prdata;
    err = pslverr;
    done = 1'b1;
    apb_wait = waited;
    last_progress = cycle;
    if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata)))
      fail($sformatf("unknown pslverr or prdata from %h", addr));
    if (!write && !pslverr && addr[11:2] == ADDR_STATUS[11:2] && !fault_episode && prdata[4] !== 1'b0)
      fail($sformatf("STATUS reads %h with no step fault forced", prdata));
    next_pclk();
    if (apb_epoch == epoch) apb_idle();
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit err);
    bit done;
    apb_access(1'b0, addr, '0, 1'b0, data, err, done);
    if (!done) fail($sformatf("APB read of %h abandoned", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit err);
    logic [31:0] unused;
    bit done;
    apb_access(1'b1, addr, data, 1'b0, unused, err, done);
    if (!done) fail($sformatf("APB write of %h abandoned", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit err;
    apb_read(addr, data, err);
    if (err) fail($sformatf("read of %s (%h) gets pslverr", what, addr));
    if (data !== value) fail($sformatf("%s reads %h, expected %h", what, data, value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input string what);
    bit err;
    apb_write(addr, value, err);
    if (err) fail($sformatf("write of %h to %s gets pslverr", value, what));
  endtask

  task automatic expect_read_error(input logic [11:0] addr);
    logic [31:0] data;
    bit err;
    apb_read(addr, data, err);
    if (!err) fail($sformatf("read of unmapped %h gets no pslverr", addr));
    if (data !== 32'h0) fail($sformatf("read of unmapped %h returns %h, expected 0", addr, data));
  endtask

  task automatic expect_write_error(input logic [11:0] addr, input logic [31:0] value, input string what);
    bit err;
    apb_write(addr, value, err);
    if (!err) fail($sformatf("write of %h to %s gets no pslverr", value, what));
  endtask

  task automatic set_iter(input int value);
    expect_write(ADDR_ITER, value, "ITER");
    expect_read(ADDR_ITER, value, "ITER");
    cur_iter = value;
  endtask

  task automatic expect_counters(input int blocks, input int rejects, input int drops, input int aborts);
    expect_read(ADDR_BLOCKS, blocks % 65536, "BLOCKS");
    expect_read(ADDR_HDR_REJECT, rejects % 65536, "HDR_REJECT");
    expect_read(ADDR_BEAT_DROP, drops % 65536, "BEAT_DROP");
    expect_read(ADDR_ABORTED, aborts % 65536, "ABORTED");
  endtask

  // APB protocol at the slave
  always @(posedge pclk_sample) begin
    if (!presetn) begin
      apb_reset_samples <= apb_reset_samples + 1;
      if ((!power_on || apb_reset_samples >= 1) && pready !== 1'b0) fail("pready not low in APB reset");
    end
    else begin
      apb_reset_samples <= 0;
      if (!power_on && pready === 1'b1 && !(psel && penable)) fail("pready outside an access phase");
    end
  end

  // RESETS
  // Asserts the chosen resets now and releases them after their minimum
  // length: 8 clk and 4 pclk rising edges, whichever ends later.
  task automatic reset_pulse(input bit core, input bit apb);
    reset_assert(core, apb);
    reset_hold_minimum();
    reset_release(core, apb);
  endtask

  task automatic reset_assert(input bit core, input bit apb);
    if (core) begin
      rst_n = 1'b0;
      core_epoch++;
      exp_q.delete();
      blocks_out = 0;
      cur_iter = 6;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_epoch++;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task automatic reset_hold_minimum();
    fork
      repeat (8) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #(clk_period_ns * (0.2 + 0.01 * rand_range(0, 50)));
  endtask

  task automatic reset_release(input bit core, input bit apb);
    if (core) begin
      rst_n = 1'b1;
    end
    if (apb) begin
      presetn = 1'b1;
    end
  endtask

  task automatic power_on_reset();
    #(0.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge clk);
    repeat (2) @(posedge pclk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) next_pclk();
    power_on = 1'b0;
  endtask

  // WAITS
  task automatic wait_outputs_done(input string what);
    while (exp_q.size() != 0 || player_busy) next_clk();
    // no further beat may follow
    wait_clk(40);
    if (dec_valid !== 1'b0) fail({"dec_valid after the last expected beat of ", what});
  endtask

  task automatic check_idle_registers();
    expect_read(ADDR_STATUS, STATUS_IDLE, "STATUS when idle");
  endtask

  // STRAIGHT PLAY
  // Plays the whole case in file order and checks every output beat.
  task automatic run_straight();
    bit aborted;
    for (int i = 0; i < n_out; i++) exp_q.push_back(i);
    player_busy = 1'b1;
    fork
      play_lines(0, n_in, 1'b0, aborted);
    join_none
    #0;
  endtask

  task automatic finish_straight();
    wait_outputs_done(case_name);
    check_idle_registers();
    expect_counters(exp_blocks, exp_hdr_reject, exp_beat_drop, exp_aborted);
    expect_read(ADDR_ITER, cur_iter, "ITER");
  endtask

  // REFERENCE DECODER
  // Max-log-MAP decoder of the specification, bit for bit: 11-bit modulo
  // metrics, windows of WIN steps with a dummy backward recursion, edge
  // metrics handed over from the same decoder's previous half-iteration.
  // Random blocks are checked against it, since on noise-like inputs every
  // metric bit can move a hard decision.
  localparam int REF_NEG = -256;

  int ref_win = 16;
  bit ref_overflow = 1'b0;
  int ref_k;
  int ref_s;
  int ref_ls   [0:6143];
  int ref_p1   [0:6143];
  int ref_p2   [0:6143];
  int ref_ext  [0:6143];
  int ref_perm [0:6143];
  bit ref_bits [0:6143];
  int ref_tail [0:11];
  int ref_tail_beta [0:1][0:7];
  int ref_alpha_store [0:1][0:7][0:7];
  int ref_beta_store  [0:1][0:7][0:7];
  int ref_alpha [0:768][0:7];
  int ref_beta  [0:767][0:7];
  int ref_a  [0:767];
  int ref_lp [0:767];

  function automatic int metric_signed(input int value);
    value = value & 2047;
    return value >= 1024 ? value - 2048 : value;
  endfunction

  function automatic int trellis_next(input int s, input int u);
    int a;
    a = u ^ ((s >> 1) & 1) ^ (s & 1);
    return 4 * a + 2 * ((s >> 2) & 1) + ((s >> 1) & 1);
  endfunction

  function automatic int trellis_parity(input int s, input int u);
    int a;
    a = u ^ ((s >> 1) & 1) ^ (s & 1);
    return a ^ ((s >> 2) & 1) ^ (s & 1);
  endfunction

  function automatic int branch(input int s, input int u, input int a, input int lp);
    return (u == 0 ? a : 0) + (trellis_parity(s, u) == 0 ? lp : 0);
  endfunction

  // modulo maximum; a difference of 1024 or more would make it ambiguous
  function automatic int metric_max(input int a, input int b);
    int d;
    d = metric_signed(a - b);
    if (d == -1024) ref_overflow = 1'b1;
    return d >= 0 ? (a & 2047) : (b & 2047);
  endfunction

  task automatic ref_forward(input int t);
    int cand [0:7];
    bit seen [0:7];
    int n;
    for (int s = 0; s < 8; s++) seen[s] = 1'b0;
    for (int s = 0; s < 8; s++) begin
      for (int u = 0; u < 2; u++) begin
        n = trellis_next(s, u);
        if (!seen[n]) cand[n] = (ref_alpha[t][s] + branch(s, u, ref_a[t], ref_lp[t])) & 2047;
        else cand[n] = metric_max(cand[n], ref_alpha[t][s] + branch(s, u, ref_a[t], ref_lp[t]));
        seen[n] = 1'b1;
      end
    end
    for (int s = 0; s < 8; s++) ref_alpha[t + 1][s] = cand[s];
  endtask

  task automatic ref_backward(inout int m [0:7], input int t);
    int next_m [0:7];
    for (int s = 0; s < 8; s++) begin
      next_m[s] = metric_max(m[trellis_next(s, 0)] + branch(s, 0, ref_a[t], ref_lp[t]),
                             m[trellis_next(s, 1)] + branch(s, 1, ref_a[t], ref_lp[t]));
    end
    m = next_m;
  endtask

  // one engine over its segment: extrinsics or hard decisions at the
  // segment's positions, and its new edge metrics
  task automatic ref_engine(input int alpha_in [0:7], input int beta_in [0:7],
                            output int le [0:767], output bit hard [0:767],
                            output int alpha_out [0:7], output int beta_out [0:7]);
    int nw;
    int first;
    int last;
    int m [0:7];
    int an;
    int bn;
    int m0;
    int m1;
    int value;
    int raw;
    int scaled;
    for (int s = 0; s < 8; s++) ref_alpha[0][s] = alpha_in[s] & 2047;
    for (int t = 0; t < ref_s; t++) ref_forward(t);
    for (int s = 0; s < 8; s++) alpha_out[s] = ref_alpha[ref_s][s];

    nw = (ref_s + ref_win - 1) / ref_win;
    for (int w = 0; w < nw; w++) begin
      first = w * ref_win;
      last = (w + 1) * ref_win < ref_s ? (w + 1) * ref_win : ref_s;

      // start metrics: the east edge, or a dummy run over the next window
      if (w == nw - 1) begin
        for (int s = 0; s < 8; s++) m[s] = beta_in[s] & 2047;
      end
      else begin
        for (int s = 0; s < 8; s++) m[s] = (w + 1 == nw - 1) ? (beta_in[s] & 2047) : 0;
        for (int t = ((w + 2) * ref_win < ref_s ? (w + 2) * ref_win : ref_s) - 1; t >= last; t--) ref_backward(m, t);
      end

      for (int t = last - 1; t >= first; t--) begin
        for (int s = 0; s < 8; s++) ref_beta[t][s] = m[s];
        ref_backward(m, t);
      end
      if (w == 0) beta_out = m;
    end

    // LLR
    for (int t = 0; t < ref_s; t++) begin
      m0 = -100000;
      m1 = -100000;
      for (int s = 0; s < 8; s++) begin
        an = metric_signed(ref_alpha[t][s] - ref_alpha[t][0]);
        for (int u = 0; u < 2; u++) begin
          bn = metric_signed(ref_beta[t][trellis_next(s, u)] - ref_beta[t][0]);
          value = an + bn + (trellis_parity(s, u) == 0 ? ref_lp[t] : 0);
          if (u == 0 && value > m0) m0 = value;
          if (u == 1 && value > m1) m1 = value;
        end
      end
      raw = m0 - m1;
      scaled = (3 * raw) >>> 2;
      le[t] = scaled > 127 ? 127 : (scaled < -128 ? -128 : scaled);
      hard[t] = (raw + ref_a[t]) < 0;
    end
  endtask

  task automatic ref_tail_metrics();
    int beta [0:7];
    int next_b [0:7];
    int lx;
    int lz;
    for (int dec = 0; dec < 2; dec++) begin
      beta[0] = 0;
      for (int s = 1; s < 8; s++) beta[s] = REF_NEG;
      for (int step = 2; step >= 0; step--) begin
        lx = ref_tail[6 * dec + 2 * step];
        lz = ref_tail[6 * dec + 2 * step + 1];
        for (int s = 0; s < 8; s++)
          next_b[s] = beta[s >> 1] + ((((s >> 1) ^ s) & 1) == 0 ? lx : 0) + ((((s >> 2) ^ s) & 1) == 0 ? lz : 0);
        beta = next_b;
      end
      for (int s = 0; s < 8; s++) ref_tail_beta[dec][s] = beta[s] & 2047;
    end
  endtask

  task automatic ref_decode(input int iterations);
    int alpha_in [0:7];
    int beta_in [0:7];
    int le [0:767];
    bit hard [0:767];
    int alpha_new [0:7][0:7];
    int beta_new [0:7][0:7];
    int alpha_out [0:7];
    int beta_out [0:7];
    int dec;
    int n;
    ref_tail_metrics();
    for (int i = 0; i < ref_k; i++) ref_ext[i] = 0;
    for (int d = 0; d < 2; d++)
      for (int j = 0; j < 8; j++)
        for (int s = 0; s < 8; s++) begin
          ref_alpha_store[d][j][s] = 0;
          ref_beta_store[d][j][s] = 0;
        end

    for (int h = 1; h <= 2 * iterations; h++) begin
      dec = (h - 1) % 2;
      for (int j = 0; j < 8; j++) begin
        for (int t = 0; t < ref_s; t++) begin
          n = dec == 0 ? j * ref_s + t : ref_perm[j * ref_s + t];
          ref_a[t] = ref_ls[n] + ref_ext[n];
          ref_lp[t] = dec == 0 ? ref_p1[n] : ref_p2[j * ref_s + t];
        end
        for (int s = 0; s < 8; s++) begin
          alpha_in[s] = j == 0 ? (s == 0 ? 0 : REF_NEG) : ref_alpha_store[dec][j - 1][s];
          beta_in[s] = j == 7 ? ref_tail_beta[dec][s] : ref_beta_store[dec][j + 1][s];
        end
        ref_engine(alpha_in, beta_in, le, hard, alpha_out, beta_out);
        alpha_new[j] = alpha_out;
        beta_new[j] = beta_out;
        for (int t = 0; t < ref_s; t++) begin
          n = dec == 0 ? j * ref_s + t : ref_perm[j * ref_s + t];
          if (h < 2 * iterations) ref_ext[n] = le[t];
          else ref_bits[n] = hard[t];
        end
      end
      ref_alpha_store[dec] = alpha_new;
      ref_beta_store[dec] = beta_new;
    end
  endtask

  // RANDOM BLOCKS
  function automatic int radical(input int k);
    int r;
    r = 1;
    for (int p = 2; p <= k; p++) begin
      if (k % p == 0) begin
        r *= p;
        while (k % p == 0) k /= p;
      end
    end
    return r;
  endfunction

  function automatic int gcd(input int a, input int b);
    int t;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  // some step of the long division of value by s subtracts and leaves 512 or more
  function automatic bit long_remainder(input int value, input int s);
    for (int k = 0; k < 11; k++) begin
      if (((value >> k) / s) % 2 == 1 && ((value >> k) % s) >= 512) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int random_k();
    if (chance(70)) return 8 * rand_range(5, 64);
    return 16 * rand_range(33, 64);
  endfunction

  function automatic logic [5:0] random_llr();
    if (chance(10)) return chance(50) ? 6'h1F : 6'h20;
    return 6'(rand_range(-32, 31));
  endfunction

  // Appends one block of random LLRs with a random QPP interleaver at line
  // first, its expected output at out_line; returns the lines it took.
  task automatic add_reference_block(input int b, input int first, input int out_line, input int iterations,
                                     input bit long_block, output int lines);
    int f1;
    int f2;
    int r;
    int limit;
    bit used [0:6143];
    logic [143:0] data;

    // QPP: f2 a multiple of every prime of K, f1 prime to K. A long block
    // takes a K and f2 whose step 2*f2 gives a partial remainder of 512 or
    // more after a subtraction in the set-up division.
    for (int tries = 0; tries < 100; tries++) begin
      ref_k = long_block ? 64 * rand_range(65, 96) : random_k();
      ref_s = ref_k / 8;
      limit = ref_k < 1024 ? ref_k : 1024;
      r = rand_range(1, (limit - 1) / radical(ref_k));
      f2 = radical(ref_k) * r;
      if (!long_block || long_remainder(2 * f2, ref_s)) break;
    end
    limit = ref_k < 512 ? ref_k : 512;
    do f1 = 2 * rand_range(0, limit / 2 - 1) + 1; while (gcd(f1, ref_k) != 1);
    for (int i = 0; i < ref_k; i++) used[i] = 1'b0;
    for (int i = 0; i < ref_k; i++) begin
      ref_perm[i] = int'((longint'(f1) * i + longint'(f2) * i * i) % ref_k);
      if (used[ref_perm[i]]) fail($sformatf("bench QPP K=%0d f1=%0d f2=%0d is no permutation", ref_k, f1, f2));
      used[ref_perm[i]] = 1'b1;
    end

    // beats
    for (int i = 0; i < ref_k; i++) begin
      ref_ls[i] = int'($signed(random_llr()));
      ref_p1[i] = int'($signed(random_llr()));
      ref_p2[i] = int'($signed(random_llr()));
    end
    for (int i = 0; i < 12; i++) ref_tail[i] = int'($signed(random_llr()));
    for (int t = 0; t <= ref_s; t++) begin
      data = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (t < ref_s) data[18 * lane +: 18] = {6'(ref_p2[lane * ref_s + t]), 6'(ref_p1[lane * ref_s + t]), 6'(ref_ls[lane * ref_s + t])};
        else if (lane < 4) data[18 * lane +: 18] = {6'(ref_tail[3 * lane + 2]), 6'(ref_tail[3 * lane + 1]), 6'(ref_tail[3 * lane])};
        else data[18 * lane +: 18] = 18'(rand32());
      end
      in_mem[first + t] = {3'b000, 10'(f2), 9'(f1), 13'(ref_k), t == 0, data};
      line_block_end[first + t] = t == ref_s ? b : -1;
      line_rejected[first + t] = 1'b0;
    end

    // expected bytes
    ref_decode(iterations);
    if (ref_overflow) fail($sformatf("reference decoder: metric compare out of range, K=%0d", ref_k));
    for (int n = 0; n < ref_s; n++) begin
      logic [7:0] value;
      for (int k = 0; k < 8; k++) value[k] = ref_bits[8 * n + k];
      out_mem[out_line + n] = {2'b00, 1'b0, n == ref_s - 1, value};
    end
    blk_line[b] = first;
    blk_beats[b] = ref_s + 1;
    blk_k[b] = ref_k;
    blk_out[b] = out_line;
    blk_iter[b] = iterations;
    lines = ref_s + 1;
    watchdog_cycles += 3 * (ref_s + 1 + 2 * iterations * (ref_s + 200)) + 1000;
  endtask

  // Groups of random blocks, each group at one iteration count, played and
  // checked like a case from the vector files.
  task automatic test_reference(input int groups, input int per_group, input bit long_block);
    int line;
    int out_line;
    int lines;
    int iterations;
    for (int g = 0; g < groups; g++) begin
      iterations = g == 0 ? 1 : rand_range(1, 4);
      line = 0;
      out_line = 0;
      n_blocks = 0;
      for (int b = 0; b < per_group; b++) begin
        add_reference_block(b, line, out_line, iterations, long_block && g == 0 && b == 0, lines);
        $display("reference block: K=%0d f1=%0d f2=%0d I=%0d", blk_k[b], in_mem[line][166:158], in_mem[line][176:167], iterations);
        line += lines;
        out_line += blk_k[b] / 8;
        n_blocks++;
      end
      n_in = line;
      n_out = out_line;
      exp_blocks += per_group;
      set_iter(iterations);
      run_straight();
      finish_straight();
    end
  endtask

  // TESTS
  task automatic test_workload();
    llr_gap_pct = 0;
    ready_mode = 0;
    run_straight();
    finish_straight();
    if (hdr_cycles.size() < 3) fail("workload has fewer than three blocks");
    $display("FIGURE block_cycles %0d", hdr_cycles[2] - hdr_cycles[1]);
  endtask

  task automatic test_random_traffic(input int gap_pct, input int stall_pct);
    llr_gap_pct = gap_pct;
    ready_mode = 1;
    ready_stall_pct = stall_pct;
    run_straight();
    finish_straight();
    test_reference(3, 4, test_name == "mid");
  endtask

  // The small block must load while the large one is still being output.
  task automatic test_big_small();
    llr_gap_pct = 0;
    ready_mode = 2;
    run_straight();
    finish_straight();
    if (hdr_cycles.size() < 2 || last_cycles.size() < 2 || hdr_cycles[1] >= last_cycles[0])
      fail("the second header was not taken during the first block's output");
  endtask

  task automatic test_malformed();
    if (exp_hdr_reject != 1 || exp_beat_drop != 5 || exp_aborted != 1 || exp_blocks != 4)
      fail("malformed vectors do not hold one reject, five drops, one abort and four blocks");
    llr_gap_pct = 10;
    ready_mode = 1;
    ready_stall_pct = 20;
    run_straight();
    finish_straight();
  endtask

  // Writes each block's iteration count while the block before it decodes.
  task automatic test_iter();
    logic [31:0] status;
    bit err;
    int polls;
    llr_gap_pct = 5;
    ready_mode = 1;
    ready_stall_pct = 10;
    run_straight();
    for (int b = 1; b < n_blocks; b++) begin

      // block b-1 decoding
      while (blocks_out < b - 1) next_clk();
      polls = 0;
      forever begin
        if (blocks_out != b - 1) fail($sformatf("block %0d ended before its decoding was seen", b - 1));
        apb_read(ADDR_STATUS, status, err);
        if (err) fail("STATUS read gets pslverr");
        if (status[1]) break;
        polls++;
        if (polls > 5000) fail($sformatf("STATUS never shows block %0d decoding", b - 1));
      end

      // refused values
      if (b == 1) begin
        expect_write_error(ADDR_ITER, 32'd0, "ITER");
        expect_write_error(ADDR_ITER, 32'd9, "ITER");
        expect_write_error(ADDR_ITER, 32'h0000_0013, "ITER");
        expect_write_error(ADDR_ITER, 32'h8000_0004, "ITER");
        expect_read(ADDR_ITER, 32'd6, "ITER after refused writes");
      end

      set_iter(blk_iter[b]);
      if (blocks_out != b - 1) fail($sformatf("ITER write for block %0d landed after block %0d was output", b, b - 1));
    end
    finish_straight();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h800, 12'hFFC};

    // reset values and byte lanes
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(12'h001, ID_VALUE, "ID at 0x001");
    expect_read(12'h003, ID_VALUE, "ID at 0x003");
    expect_read(ADDR_ITER, 32'd6, "ITER after reset");
    check_idle_registers();
    expect_counters(0, 0, 0, 0);

    // read-only registers
    expect_write_error(ADDR_ID, 32'hFFFF_FFFF, "ID");
    expect_write_error(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS");
    expect_write_error(ADDR_BLOCKS, 32'h0000_1234, "BLOCKS");
    expect_write_error(ADDR_HDR_REJECT, 32'h0000_0005, "HDR_REJECT");
    expect_write_error(ADDR_BEAT_DROP, 32'hFFFF_FFFF, "BEAT_DROP");
    expect_write_error(ADDR_ABORTED, 32'h0000_0001, "ABORTED");
    expect_read(ADDR_ID, ID_VALUE, "ID after write");
    check_idle_registers();
    expect_counters(0, 0, 0, 0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_read_error(unmapped[i]);
      expect_write_error(unmapped[i], 32'h0000_0003, "an unmapped address");
    end
    expect_read(ADDR_ITER, 32'd6, "ITER after unmapped writes");

    // ITER values
    for (int v = 1; v <= 8; v++) set_iter(v);
    expect_write(12'h007, 32'd2, "ITER at 0x007");
    expect_read(12'h005, 32'd2, "ITER at 0x005");
    expect_write_error(ADDR_ITER, 32'd0, "ITER");
    expect_write_error(ADDR_ITER, 32'd9, "ITER");
    expect_write_error(ADDR_ITER, 32'd15, "ITER");
    expect_write_error(ADDR_ITER, 32'h0000_0011, "ITER");
    expect_write_error(ADDR_ITER, 32'h0001_0005, "ITER");
    expect_write_error(ADDR_ITER, 32'hFFFF_FFFF, "ITER");
    expect_read(ADDR_ITER, 32'd2, "ITER after refused writes");
    set_iter(6);

    // STATUS through one block: loading, decoding, outputting
    push_on_accept = 1'b1;
    llr_gap_pct = 0;
    ready_force = 0;
    begin
      bit aborted;
      play_lines(blk_line[0], 5, 1'b0, aborted);
    end
    wait_clk(4);
    expect_read(ADDR_STATUS, 32'h1, "STATUS in a paused load");
    begin
      bit aborted;
      play_lines(blk_line[0] + 5, blk_beats[0] - 5, 1'b0, aborted);
    end
    forever begin
      bit err;
      apb_read(ADDR_STATUS, data, err);
      if (err || data[2] || (data[0] && data[1])) fail($sformatf("STATUS %h between load and output", data));
      if (data[1]) break;
    end
    while (dec_valid !== 1'b1) next_clk();
    apb_read(ADDR_STATUS, data, apb_err);
    if (apb_err || data[2:0] != 3'b100) fail($sformatf("STATUS %h while output is stalled", data));
    ready_force = -1;
    ready_mode = 1;
    ready_stall_pct = 30;
    wait_outputs_done("block 0");
    check_idle_registers();
    expect_counters(1, 0, 0, 0);

    // a second block back to back with the first
    play_block(1, 1'b0);
    play_block(2, 1'b0);
    wait_outputs_done("blocks 1 and 2");
    check_idle_registers();
    expect_counters(3, 0, 0, 0);
  endtask

  // RESET TESTS
  localparam int R_CORE = 1;
  localparam int R_APB  = 2;
  localparam int R_BOTH = 3;

  function automatic string reset_label(input int kind);
    case (kind)
      R_CORE: return "rst_n";
      R_APB: return "presetn";
      default: return "rst_n and presetn";
    endcase
  endfunction

  // First access after a reset ends: it must complete. With pslverr it was
  // never executed; without it, it was executed and read data is current.
  task automatic first_access_read_id(input string where);
    logic [31:0] data;
    bit err;
    bit done;
    apb_access(1'b0, ADDR_ID, '0, 1'b1, data, err, done);
    if (!done) fail({"first access after ", where, " abandoned"});
    if (!err && data !== ID_VALUE) fail($sformatf("first read of ID after %s returns %h", where, data));
    count_first(err);
  endtask

  task automatic count_first(input bit err);
    if (err) first_error++;
    else first_ok++;
  endtask

  task automatic first_access_read_iter(input string where, input int value);
    logic [31:0] data;
    bit err;
    bit done;
    apb_access(1'b0, ADDR_ITER, '0, 1'b1, data, err, done);
    if (!done) fail({"first access after ", where, " abandoned"});
    if (!err && data !== value) fail($sformatf("first read of ITER after %s returns %h", where, data));
    count_first(err);
  endtask

  task automatic first_access_write_iter(input string where, input int value, input int old_value);
    logic [31:0] unused;
    bit err;
    bit done;
    apb_access(1'b1, ADDR_ITER, value, 1'b1, unused, err, done);
    if (!done) fail({"first access after ", where, " abandoned"});
    count_first(err);
    repeat (4) next_pclk();
    expect_read(ADDR_ITER, err ? old_value : value, {"ITER after a first-cycle write following ", where});
  endtask

  // Accesses while rst_n is held low must end at once with pslverr and
  // never take effect.
  task automatic access_in_held_reset();
    logic [31:0] data;
    bit err;
    reset_assert(1'b1, 1'b0);
    repeat (3) next_pclk();
    apb_write(ADDR_ITER, 32'd3, err);
    if (!err || apb_wait > 1) fail($sformatf("write in core reset: pslverr %b after %0d wait cycles", err, apb_wait));
    apb_read(ADDR_ID, data, err);
    if (!err || apb_wait > 1) fail($sformatf("read in core reset: pslverr %b after %0d wait cycles", err, apb_wait));
    reset_hold_minimum();
    reset_release(1'b1, 1'b0);
    repeat (4) next_pclk();
    expect_read(ADDR_ITER, 32'd6, "ITER after a write refused in core reset");
  endtask

  task automatic expect_step_fault(input bit value, input string what);
    logic [31:0] data;
    bit err;
    apb_read(ADDR_STATUS, data, err);
    if (err) fail({"STATUS read gets pslverr ", what});
    if (data[4] !== value) fail($sformatf("STATUS[4] reads %b %s, expected %b", data[4], what, value));
  endtask

  task automatic first_access_read_status(input string where, input bit core, input bit value);
    logic [31:0] data;
    bit err;
    bit done;
    apb_access(1'b0, ADDR_STATUS, '0, 1'b1, data, err, done);
    if (!done) fail({"first access after ", where, " abandoned"});
    if (err && !core) fail({"first access after ", where, " gets pslverr"});
    if (!err && data[4] !== value) fail($sformatf("first read of STATUS after %s gives STATUS[4] = %b", where, data[4]));
    if (!err && core && data !== STATUS_IDLE) fail($sformatf("first read of STATUS after %s returns %h", where, data));
    count_first(err);
  endtask

  task automatic wait_player();
    while (player_busy) next_clk();
  endtask

  // Resets in mid-traffic at four points of a block's life, each followed by
  // an access in the first pclk cycle and by blocks that must decode.
  task automatic reset_in_traffic(input int kind, inout int b);
    string label;
    int blocks_before;
    label = reset_label(kind);
    push_on_accept = 1'b1;
    llr_gap_pct = 10;
    ready_mode = 1;
    ready_stall_pct = 20;

    // warm-up block
    play_block(b % 4, 1'b0);
    b++;
    wait_outputs_done("warm-up block");

    for (int point = 0; point < 4; point++) begin
      ready_force = -1;
      case (point)

        // load
        0: begin
          play_block_background(b % 4, 1'b0);
          while (player_busy && player_beats < 5) next_clk();
          #(clk_period_ns * 0.01 * rand_range(5, 95));
        end

        // decode
        1: begin
          play_block(b % 4, 1'b0);
          wait_clk(rand_range(5, 300));
          #(clk_period_ns * 0.01 * rand_range(5, 95));
        end

        // stalled output
        2: begin
          ready_force = 1;
          play_block(b % 4, 1'b0);
          while (exp_q.size() > 10) next_clk();
          ready_force = 0;
          wait_clk(rand_range(2, 20));
          #(clk_period_ns * 0.01 * rand_range(5, 95));
        end

        // idle
        default: begin
          if (kind == R_APB) set_iter(4);
          wait_clk(rand_range(1, 10));
          #(clk_period_ns * 0.01 * rand_range(5, 95));
        end
      endcase

      // reset, with the next header waiting through it
      blocks_before = blocks_out;
      reset_assert(kind != R_APB, kind != R_CORE);
      if (kind != R_APB) begin
        wait_player();
        llr_present(blk_line[(b + 1) % 4]);
      end
      reset_hold_minimum();
      reset_release(kind != R_APB, kind != R_CORE);
      if (point == 3 && kind != R_APB) begin
        llr_idle();
        first_access_write_iter(label, 7, 6);
        set_iter(6);
        if (kind == R_CORE) access_in_held_reset();
      end
      else if (point == 3) begin
        first_access_read_iter(label, 4);
        repeat (4) next_pclk();
        expect_read(ADDR_ITER, 32'd4, "ITER kept through presetn");
        expect_counters(blocks_out, 0, 0, 0);
        next_pclk();
        reset_pulse(1'b0, 1'b1);
        first_access_write_iter(label, 7, 4);
        set_iter(6);
      end
      else begin
        if (kind != R_APB) begin
          b++;
          fork
            play_block(b % 4, 1'b1);
          join_none
          player_busy = 1'b1;
          #0;
        end
        first_access_read_id(label);
        if (kind != R_APB) expect_read(ADDR_ITER, 32'd6, {"ITER after ", label});
      end
      ready_force = -1;
      wait_player();
      wait_outputs_done({"the block after ", label});
      if (kind == R_APB && blocks_out <= blocks_before && point != 3)
        fail("a block in flight through presetn was lost");
      check_idle_registers();
      expect_counters(blocks_out, 0, 0, 0);
      b++;

      // next block must decode
      play_block(b % 4, 1'b0);
      b++;
      wait_outputs_done({"the second block after ", label});
    end
  endtask

  // Resets asserted in every clk cycle of an APB access and of its return to
  // idle. Writes and reads alternate.
  task automatic reset_in_handshake(input int kind);
    string label;
    logic [31:0] data;
    bit err;
    bit done;
    int span;
    real start;
    label = reset_label(kind);
    ready_mode = 0;
    ready_force = -1;

    // length of one write in clk cycles
    next_pclk();
    start = $realtime;
    apb_access(1'b1, ADDR_ITER, 32'd6, 1'b1, data, err, done);
    if (!done || err) fail("reference write of ITER fails");
    span = int'(($realtime - start) / clk_period_ns) + 12;

    for (int offset = 0; offset <= span; offset++) begin
      for (int write = 0; write < 2; write++) begin
        bit a_done;
        bit a_err;
        logic [31:0] a_data;
        logic [31:0] iter_now;
        real delay;

        // prime the read-data register with something other than ID
        expect_read(ADDR_ITER, 32'd6, "ITER before a handshake reset");
        next_pclk();
        delay = clk_period_ns * (offset + 0.01 * rand_range(5, 95));
        a_done = 1'b0;
        fork
          apb_access(write[0], write ? ADDR_ITER : ADDR_ID, 32'd5, 1'b1, a_data, a_err, a_done);
          begin
            #(delay);
            reset_assert(kind != R_APB, kind != R_CORE);
            reset_hold_minimum();
            reset_release(kind != R_APB, kind != R_CORE);
          end
        join

        // the interrupted access
        if (!a_done) cut_abandoned++;
        else if (a_err) cut_error++;
        else cut_ok++;
        if (kind == R_CORE && !a_done) fail($sformatf("access cut by %s never completed", label));
        if (a_done && !write && !a_err && a_data !== ID_VALUE)
          fail($sformatf("read of ID cut by %s returns %h", label, a_data));
        if (a_done && kind == R_APB && a_err)
          fail("access completed before presetn gets pslverr");

        first_access_read_id(label);
        repeat (4) next_pclk();
        apb_read(ADDR_ITER, iter_now, err);
        if (err) fail($sformatf("ITER read after %s gets pslverr", label));
        if (kind != R_APB) begin
          if (iter_now !== 32'd6) fail($sformatf("ITER %0d after %s at offset %0d", iter_now, label, offset));
        end
        else if (write) begin
          if (a_done && iter_now !== 32'd5) fail("write completed before presetn was lost");
          if (iter_now !== 32'd5 && iter_now !== 32'd6) fail($sformatf("ITER %h after presetn cut a write", iter_now));
        end
        else if (iter_now !== 32'd6) fail("read cut by presetn changed ITER");
        if (iter_now !== 32'd6) set_iter(6);
      end
    end
    check_idle_registers();
    expect_counters(blocks_out, 0, 0, 0);
  endtask

  // With test_mode = 1 rst_n reaches the flops without the synchronizer, so
  // the input is ready at most two edges after the release instead of three.
  // test_mode only changes while rst_n is high and synchronized.
  task automatic reset_in_test_mode();
    test_mode = 1'b1;
    wait_clk(4);
    reset_assert(1'b1, 1'b0);
    reset_hold_minimum();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(posedge clk_sample);
    if (llr_ready !== 1'b1) fail("llr_ready not up two clk edges after rst_n rose in test mode");
    wait_clk(3);
    test_mode = 1'b0;
    repeat (4) next_pclk();
    expect_read(ADDR_ITER, 32'd6, "ITER after a reset in test mode");
  endtask

  // The specification leaves open the cycle in which a loaded block's first
  // half-iteration is launched, so rst_n falls in each clk cycle of a span
  // after the tail beat, one block at a time. The cut block must give no
  // output, a read at once after the release must be refused, and the header
  // held through the reset must give a block that decodes.
  localparam int LAUNCH_SPAN = 16;

  task automatic reset_at_launch(inout int b);
    logic [31:0] data;
    bit err;
    bit done;
    push_on_accept = 1'b1;
    llr_gap_pct = 10;
    ready_force = -1;
    ready_mode = 1;
    ready_stall_pct = 20;

    for (int offset = 0; offset < LAUNCH_SPAN; offset++) begin

      // block cut after its tail beat
      play_block(b % 4, 1'b0);
      b++;
      wait_clk(offset);
      #(clk_period_ns * 0.01 * rand_range(5, 85));
      reset_assert(1'b1, 1'b0);
      llr_present(blk_line[b % 4]);
      reset_hold_minimum();
      reset_release(1'b1, 1'b0);

      // access in the first pclk cycle after the release
      fork
        play_block(b % 4, 1'b1);
      join_none
      player_busy = 1'b1;
      #0;
      apb_access(1'b0, ADDR_ITER, '0, 1'b1, data, err, done);
      if (!done || !err || apb_wait > 1)
        fail($sformatf("read at once after rst_n %0d clk cycles after a tail beat: pslverr %b after %0d wait cycles",
                       offset, err, apb_wait));

      // next block
      b++;
      wait_player();
      wait_outputs_done("the block after a reset at launch");
      check_idle_registers();
      expect_read(ADDR_ITER, 32'd6, "ITER after a reset at launch");
      expect_counters(blocks_out, 0, 0, 0);
    end
  endtask

  task automatic test_reset(input int kind);
    int b;
    b = 0;
    reset_in_traffic(kind, b);
    reset_in_handshake(kind);
    $display("%s: cut accesses %0d completed, %0d with pslverr, %0d abandoned; first accesses %0d completed, %0d with pslverr",
             reset_label(kind), cut_ok, cut_error, cut_abandoned, first_ok, first_error);
    if (kind == R_CORE) begin
      reset_in_test_mode();
      reset_at_launch(b);
    end

    // blocks after the last reset
    llr_gap_pct = 10;
    ready_mode = 1;
    ready_stall_pct = 20;
    play_block(b % 4, 1'b0);
    play_block((b + 1) % 4, 1'b0);
    wait_outputs_done("the final blocks");
    check_idle_registers();
    expect_counters(blocks_out, 0, 0, 0);
  endtask

  // STEP FAULTS
  // Each episode forces one partition's wr_valid to the wrong level for one
  // clk cycle while a block decodes, reads STATUS[4] = 1, checks what becomes
  // of the block and clears the flag with a reset of minimum length, after
  // which a block must decode. Only u_pair0's strobe times the write-back, so
  // only its faults change the block.
  localparam int F_CUT     = 0;  // the reset cuts the block
  localparam int F_DECODED = 1;  // decoded and output as before
  localparam int F_SHIFTED = 2;  // output in full, data not compared
  localparam int F_HUNG    = 3;  // decoding stops until rst_n

  task automatic request_fault(input int pair, input bit level, input bit anchor, input int delay);
    int served;
    served = fault_served;
    fault_level = level;
    fault_anchor = anchor;
    fault_delay = delay;
    fault_pair = pair;
    for (int waited = 0; fault_served == served; waited++) begin
      if (waited > 10000) fail($sformatf("no fault forced on u_pair%0d: step fault runs need step_fault_tb", pair));
      next_clk();
    end
    fault_pair = -1;
  endtask

  // A write-back that misses a strobe waits for it for ever, so the block
  // stays in decoding, nothing is output and the next header is not taken.
  // The bound is twice the block's decoding time.
  task automatic expect_hang(input string where, input int s, input int next_line);
    longint end_cycle;
    int blocks_before;
    blocks_before = blocks_out;
    end_cycle = cycle + 2 * (s + 1 + 2 * cur_iter * (s + 3 * ref_win + 14));
    llr_present(next_line);
    fork
      while (cycle < end_cycle) begin
        @(posedge clk_sample);
        if (llr_ready !== 1'b0 || dec_valid !== 1'b0)
          fail($sformatf("llr_ready %b, dec_valid %b after %s", llr_ready, dec_valid, where));
      end
      while (cycle < end_cycle) begin
        expect_read(ADDR_STATUS, STATUS_HUNG, {"STATUS after ", where});
      end
    join
    llr_idle();
    if (blocks_out != blocks_before) fail({"a block ended after ", where});
    expect_counters(blocks_out, 0, 0, 0);
  endtask

  task automatic step_fault_episode(input int pair, input bit level, input int kind, input int outcome, inout int b);
    string where;
    int s;
    int first;
    bit anchor;
    int delay;
    where = $sformatf("a fault on u_pair%0d (wr_valid forced to %0d)", pair, level);
    s = blk_k[b % 4] / 8;
    first = s < ref_win ? s : ref_win;
    llr_gap_pct = 0;
    ready_mode = 0;
    ready_force = -1;
    push_on_accept = outcome == F_DECODED || outcome == F_SHIFTED;
    skip_data = outcome == F_SHIFTED;
    play_block(b % 4, 1'b0);
    b++;

    // Extra strobes on u_pair0 are placed from E of the last half-iteration.
    // Up to E+min(W,S)-4 the write generator holds no address, and from there
    // to the first strobe at E+3W+8 it holds the first one.
    anchor = 1'b0;
    delay = rand_range(0, 150);
    if (pair == 0 && level && outcome == F_DECODED) begin
      anchor = 1'b1;
      delay = rand_range(0, first - 5);
    end
    if (pair == 0 && level && outcome == F_SHIFTED) begin
      anchor = 1'b1;
      delay = rand_range(first - 4, 3 * ref_win + 6);
    end
    fault_episode = 1'b1;
    request_fault(pair, level, anchor, delay);
    expect_step_fault(1'b1, {"after ", where});

    // the block and the next one, and the flag kept through them
    case (outcome)
      F_DECODED, F_SHIFTED: begin
        wait_outputs_done({"the block with ", where});
        skip_data = 1'b0;
        expect_read(ADDR_STATUS, STATUS_IDLE | STATUS_STEP, {"STATUS after the block with ", where});
        play_block(b % 4, 1'b0);
        b++;
        wait_outputs_done({"the block that follows the one with ", where});
        expect_read(ADDR_STATUS, STATUS_IDLE | STATUS_STEP, {"STATUS two blocks after ", where});
        expect_counters(blocks_out, 0, 0, 0);
      end
      F_HUNG: expect_hang(where, s, blk_line[b % 4]);
      default: ;
    endcase
    skip_data = 1'b0;

    // presetn alone keeps it
    if (kind == R_APB) begin
      reset_pulse(1'b0, 1'b1);
      first_access_read_status("presetn", 1'b0, 1'b1);
      expect_step_fault(1'b1, {"after presetn following ", where});
      next_pclk();
    end

    // rst_n clears it
    reset_pulse(1'b1, kind == R_BOTH);
    fault_episode = 1'b0;
    first_access_read_status(reset_label(kind == R_BOTH ? R_BOTH : R_CORE), 1'b1, 1'b0);
    expect_read(ADDR_STATUS, STATUS_IDLE, {"STATUS after the reset that follows ", where});

    // strobes in step again
    push_on_accept = 1'b1;
    play_block(b % 4, 1'b0);
    b++;
    wait_outputs_done({"the block after ", where});
    expect_read(ADDR_STATUS, STATUS_IDLE, {"STATUS after the block that follows ", where});
  endtask

  // Every partition is forced high while the strobes are low and low while
  // they are high, so that a check which leaves out one partition or one
  // level is caught.
  task automatic test_step_fault();
    int b;
    b = 0;
    step_fault_episode(0, 1'b1, R_CORE, F_CUT, b);
    step_fault_episode(0, 1'b0, R_BOTH, F_CUT, b);
    step_fault_episode(0, 1'b0, R_CORE, F_HUNG, b);
    step_fault_episode(0, 1'b1, R_BOTH, F_SHIFTED, b);
    step_fault_episode(0, 1'b1, R_APB,  F_DECODED, b);
    step_fault_episode(1, 1'b1, R_CORE, F_DECODED, b);
    step_fault_episode(1, 1'b0, R_APB,  F_CUT, b);
    step_fault_episode(2, 1'b1, R_APB,  F_DECODED, b);
    step_fault_episode(2, 1'b0, R_CORE, F_DECODED, b);
    step_fault_episode(3, 1'b1, R_BOTH, F_DECODED, b);
    step_fault_episode(3, 1'b0, R_CORE, F_CUT, b);
    if (fault_served != 11) fail($sformatf("%0d faults forced, expected 11", fault_served));
    $display("step fault: 11 faults forced; %0d beats differ after the extra write; first accesses %0d completed, %0d with pslverr",
             skipped_wrong, first_ok, first_error);
  endtask

  // MAIN
  initial begin
    real value;
    int unsigned seed_arg;
    string text;

    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("period_ns=%f", value)) clk_period_ns = value;
    seed = name_hash(test_name);
    if ($value$plusargs("seed=%d", seed_arg)) seed = seed ^ (seed_arg * 32'h9E37_79B9);
    rng_state = seed | 32'h1;
    void'(rand32());

    // pclk phase and a small detuning, both from the seed
    pclk_phase_ns = 1.3 + 0.001 * real'(rand32() % 17000);
    pclk_period_ns = 20.0 * (1.0 + 0.0005 * real'(int'(rand32() % 9) - 4));
    if (test_name == "workload") pclk_period_ns = 20.0;
    if ($value$plusargs("pclk_ns=%f", value)) pclk_period_ns = value;
    if ($value$plusargs("win=%d", seed_arg)) ref_win = seed_arg;
    clk_drive_ns = clk_period_ns * 0.1;
    pclk_drive_ns = pclk_period_ns * 0.1;

    case (test_name)
      "workload", "small", "mid", "big_small", "iter", "saturated", "malformed": case_name = test_name;
      default: case_name = "reset";
    endcase
    if ($value$plusargs("case=%s", text)) case_name = text;
    load_case(case_name);
    set_iteration_plan(case_name);
    watchdog_cycles = 100000;
    for (int b = 0; b < n_blocks; b++) watchdog_cycles += 3 * (blk_k[b] / 8 + 1 + 16 * (blk_k[b] / 8 + 200));
    $display("test %s: case %s, %0d blocks, clk %0.3f ns, pclk %0.3f ns from %0.3f ns, seed %0d",
             test_name, case_name, n_blocks, clk_period_ns, pclk_period_ns, pclk_phase_ns, seed);

    llr_idle();
    apb_idle();
    fork
      run_clk();
      run_pclk();
      run_ready();
    join_none

    power_on_reset();
    expect_read(ADDR_ID, ID_VALUE, "ID");

    case (test_name)
      "workload": test_workload();
      "small": test_random_traffic(30, 30);
      "mid": test_random_traffic(10, 10);
      "big_small": test_big_small();
      "iter": test_iter();
      "saturated": test_random_traffic(15, 15);
      "malformed": test_malformed();
      "registers": test_registers();
      "reset_core": test_reset(R_CORE);
      "reset_apb": test_reset(R_APB);
      "reset_both": test_reset(R_BOTH);
      "step_fault": test_step_fault();
      default: fail({"unknown test ", test_name});
    endcase
    expect_step_fault(1'b0, "at the end of the run");
    pass();
  end

endmodule
