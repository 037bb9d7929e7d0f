// STATUS across the end of decoding, read over APB in every clk cycle of a
// window around the end of each block's decoding (Interface specification,
// Registers: from a block's first half-iteration to its dec_last transfer,
// one of STATUS[1] and STATUS[2] is 1 in every clk cycle).
//
// A set of K = 40 blocks is sent again and again with dec_ready held at 1.
// Each play starts the set one clk edge later after a pclk edge, and one
// STATUS read starts a fixed number of pclk edges after that pclk edge. With
// pclk a whole number of clk periods, the read's execution in clk steps one
// clk edge back through the set at each play, so the reads together sample
// STATUS in every clk cycle of the window. In the order of the block's
// cycles, STATUS[2:1] must read decoding (01), then outputting (10), then
// neither (00), each at least once and nothing else; where the next block
// of the set waits for this block's output, exactly one cycle of neither and
// then the next block's decoding (its first half-iteration begins at the
// first edge after the dec_last transfer).
//
// Sweeps: one block at I = 1; two blocks back to back at I = 2, across the
// end of the first and of the second.
`timescale 1ns/1ps

module status_edges_tb;

  localparam int MAX_BLOCKS = 4;
  localparam int K = 40;
  localparam int S = K / 8;

  real clk_period_ns = 10.0;
  real pclk_period_ns;
  real pclk_phase_ns = 3.7;
  int  ratio;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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

  // CLOCKS
  initial begin
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0;
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  int failed = 0;
  int passed = 0;

  task automatic fail(input string msg);
    failed++;
    $display("FAIL %s", msg);
  endtask

  // CYCLES OF TRANSFERS
  longint cycle = 0;
  longint hdr_cycles [$];
  longint last_cycles [$];
  int     beats_out = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && llr_valid && llr_ready && llr_first) hdr_cycles.push_back(cycle);
    if (rst_n && dec_valid && dec_ready) begin
      beats_out++;
      if (dec_last) last_cycles.push_back(cycle);
    end
  end

  // BLOCKS: header beat, S-1 beats, tail beat; random LLRs, f1 = 3, f2 = 10
  logic [143:0] beat_data [MAX_BLOCKS][0:S];
  int n_blocks;
  int rng = 12345;

  function automatic logic [31:0] rand32();
    rng = rng * 1103515245 + 12345;
    return 32'(rng);
  endfunction

  task automatic make_blocks(input int count);
    n_blocks = count;
    for (int b = 0; b < count; b++)
      for (int t = 0; t <= S; t++)
        for (int w = 0; w < 144; w += 16) beat_data[b][t][w +: 16] = 16'(rand32() >> 8);
  endtask

  task automatic send_blocks();
    for (int b = 0; b < n_blocks; b++) begin
      for (int t = 0; t <= S; t++) begin
        llr_valid = 1'b1;
        llr_first = t == 0;
        llr_size  = 13'(K);
        llr_f1    = 9'd3;
        llr_f2    = 10'd10;
        llr_data  = beat_data[b][t];
        do @(posedge clk); while (!llr_ready);
        #1;
      end
    end
    llr_valid = 1'b0;
    llr_first = 1'b0;
  endtask

  // APB: the setup phase is driven 1 ns after a pclk edge
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!pready && waited < 64);
    rdata = prdata;
    err   = pslverr | !pready;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic set_iter(input int value);
    logic [31:0] data;
    bit err;
    @(posedge pclk);
    #1;
    apb_access(1'b1, 12'h004, value, data, err);
    if (err) fail("ITER write refused");
  endtask

  // One play of the set; a read is issued when pclk_edges > 0. Returns the
  // read's data and each block's dec_last cycle from the first header's.
  task automatic play(input int delay, input int pclk_edges, output logic [31:0] data,
                      output longint rel_last [MAX_BLOCKS]);
    int first_hdr;
    int first_last;
    int beats;
    data = 'x;
    @(posedge pclk);
    @(posedge clk);
    #1;
    first_hdr = hdr_cycles.size();
    first_last = last_cycles.size();
    beats = beats_out;
    fork
      begin
        repeat (delay) @(posedge clk);
        #1;
        send_blocks();
      end
      begin
        if (pclk_edges > 0) begin
          bit err;
          repeat (pclk_edges) @(posedge pclk);
          #1;
          apb_access(1'b0, 12'h008, '0, data, err);
          if (err) fail("STATUS read refused or without pready");
        end
      end
    join
    fork
      wait (last_cycles.size() == first_last + n_blocks);
      begin
        repeat (5000) @(posedge clk);
        fail("a block of the set was not output");
      end
    join_any
    disable fork;
    repeat (40) @(posedge clk);
    #1;
    if (beats_out != beats + n_blocks * S) fail($sformatf("%0d beats out, expected %0d", beats_out - beats, n_blocks * S));
    if (dec_valid !== 1'b0) fail("dec_valid after the set");
    for (int b = 0; b < n_blocks; b++)
      rel_last[b] = last_cycles.size() > first_last + b ? last_cycles[first_last + b] - hdr_cycles[first_hdr] : -1;
  endtask

  // Sweeps the window around the end of block 'target' of a set of 'blocks'
  // blocks at 'iterations'.
  task automatic sweep(input int blocks, input int iterations, input int target);
    int pclk_edges;
    int plays;
    int phase;
    int count [4];
    bit last;
    longint rel_last [MAX_BLOCKS];
    longint calib [MAX_BLOCKS];
    logic [31:0] data;
    logic [31:0] reads [$];
    string trace;

    make_blocks(blocks);
    set_iter(iterations);

    // the set once without a read: where the target's dec_last lies
    play(0, 0, data, calib);

    // The read executes some clk edges after the pclk edge that ends its
    // setup phase; the window ends at least 6 cycles past the dec_last
    // transfer and starts S + 24 cycles before it.
    pclk_edges = int'((calib[target] + 6 + ratio - 1) / ratio);
    plays = S + 24 + 6 + 12;
    for (int delay = 0; delay < plays; delay++) begin
      play(delay, pclk_edges, data, rel_last);
      for (int b = 0; b < blocks; b++)
        if (rel_last[b] != calib[b]) fail("block timing differs between plays");
      reads.push_front(data);      // in the order of the block's cycles
    end

    last = target == blocks - 1;
    phase = 0;
    count = '{0, 0, 0, 0};
    trace = "";
    foreach (reads[i]) begin
      int kind;
      trace = {trace, $sformatf(" %h", reads[i][4:0])};
      case (reads[i][2:1])
        2'b01: kind = phase == 3 || (phase == 2 && !last) ? 3 : 0;
        2'b10: kind = 1;
        2'b00: kind = 2;
        default: kind = 5;
      endcase
      if ($isunknown(reads[i]) || kind == 5 || kind < phase || kind > phase + 1 || (kind == phase + 1 && count[phase] == 0))
        phase = 5;
      if (phase != 5) begin
        phase = kind;
        count[kind]++;
      end
    end
    $display("%0d blocks, I=%0d, block %0d, STATUS by cycle:%s", blocks, iterations, target, trace);
    if (phase == 5 || count[0] == 0 || count[1] == 0 || count[2] == 0 || (last ? phase != 2 : phase != 3 || count[2] != 1))
      fail($sformatf("STATUS across the end of block %0d's decoding (I=%0d) is not decoding, outputting, %s",
                     target, iterations, last ? "then neither" : "one cycle of neither, then the next block's decoding"));
    else
      passed++;
    if (blocks == 1) $display("FIGURE status_output_cycles_s%0d %0d", S, count[1]);
  endtask

  // MAIN
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_period_ns = value;
    if ($value$plusargs("pclk_phase=%f", value)) pclk_phase_ns = value;
    // a whole number of clk periods, no faster than the nominal 20 ns
    ratio = $rtoi($ceil(20.0 / clk_period_ns - 0.001));
    pclk_period_ns = ratio * clk_period_ns;
    $display("clk %0.3f ns, pclk %0.3f ns from %0.3f ns", clk_period_ns, pclk_period_ns, pclk_phase_ns);

    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge clk);

    sweep(1, 1, 0);
    sweep(2, 2, 0);
    sweep(2, 2, 1);

    $display("status_edges: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
