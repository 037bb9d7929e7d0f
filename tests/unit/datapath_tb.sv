// Round trip through the generators, the bank network and the eight LLR banks.
module datapath_tb;

  parameter WIN = 20;

  // DUT
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cfg_load = 1'b0;
  reg  [9:0]   cfg_size = 10'd0;
  reg  [8:0]   cfg_f1 = 9'd0;
  reg  [9:0]   cfg_f2 = 10'd0;
  wire         cfg_ready;
  reg          rd_start = 1'b0;
  reg          rd_half = 1'b0;
  reg          rd_last = 1'b0;
  wire         agen_rd_valid;
  wire [9:0]   agen_rd_word;
  wire [2:0]   agen_rd_q;
  wire [2:0]   agen_rd_c1;
  wire [2:0]   agen_rd_c2;
  reg          wr_valid = 1'b0;
  wire [2:0]   agen_wr_q;
  wire [2:0]   agen_wr_c1;
  wire [2:0]   agen_wr_c2;
  wire [6:0]   agen_wr_set;
  wire         agen_wr_en;
  wire [9:0]   agen_wr_addr;
  wire [31:0]  agen_wr_mask;
  wire         agen_wr_hard;
  wire         agen_wr_busy;
  wire [111:0] net_rd_bank_data;
  wire [111:0] eng_rd_data;
  reg  [71:0]  eng_wr_data = 72'd0;
  wire [71:0]  net_wr_bank_data;

  qpp_agen #(.WIN(WIN)) u_agen (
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
    .rd_valid  (agen_rd_valid),
    .rd_word   (agen_rd_word),
    .rd_q      (agen_rd_q),
    .rd_c1     (agen_rd_c1),
    .rd_c2     (agen_rd_c2),
    .wr_valid  (wr_valid),
    .wr_q      (agen_wr_q),
    .wr_c1     (agen_wr_c1),
    .wr_c2     (agen_wr_c2),
    .wr_set    (agen_wr_set),
    .wr_en     (agen_wr_en),
    .wr_addr   (agen_wr_addr),
    .wr_mask   (agen_wr_mask),
    .wr_hard   (agen_wr_hard),
    .wr_busy   (agen_wr_busy)
  );

  bank_net u_net (
    .clk          (clk),
    .rd_q         (agen_rd_q),
    .rd_c1        (agen_rd_c1),
    .rd_c2        (agen_rd_c2),
    .rd_bank_data (net_rd_bank_data),
    .rd_eng_data  (eng_rd_data),
    .wr_set       (agen_wr_set),
    .wr_eng_data  (eng_wr_data),
    .wr_bank_data (net_wr_bank_data)
  );

  // BANKS
  // The bench takes port A for its own reads and port B for loading while
  // no half-iteration runs, as the top does.
  reg          bench_rd_en = 1'b0;
  reg  [9:0]   bench_rd_addr = 10'd0;
  reg          bench_wr_en = 1'b0;
  reg  [9:0]   bench_wr_addr = 10'd0;
  reg  [255:0] bench_wr_data = 256'd0;
  reg  [31:0]  bench_wr_mask = 32'd0;
  wire [255:0] bank_rd_data;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      wire        hard       = net_wr_bank_data[9*b + 8];
      wire [7:0]  ext        = net_wr_bank_data[9*b +: 8];
      wire [31:0] write_back = agen_wr_hard ? {32{hard}} : {18'd0, ext, 6'd0};

      llr_bank u_bank (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .rd_en   (bench_rd_en | agen_rd_valid),
        .rd_addr (bench_rd_en ? bench_rd_addr : agen_rd_word),
        .rd_data (bank_rd_data[32*b +: 32]),
        .wr_en   (bench_wr_en | agen_wr_en),
        .wr_addr (bench_wr_en ? bench_wr_addr : agen_wr_addr),
        .wr_data (bench_wr_en ? bench_wr_data[32*b +: 32] : write_back),
        .wr_mask (bench_wr_en ? bench_wr_mask : agen_wr_mask)
      );

      assign net_rd_bank_data[14*b +: 14] = bank_rd_data[32*b +: 14];
    end
  endgenerate

  always #5 clk = ~clk;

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

  function automatic int qpp(longint i, longint k, longint f1, longint f2);
    return int'((f1 * i + f2 * i * i) % k);
  endfunction

  // value written back for the position read with this tag
  function automatic int extrinsic(int tag);
    return (tag * 37 + 11) % 256;
  endfunction

  function automatic bit decision(int tag);
    return ((tag * 13) >> 3) & 1;
  endfunction

  // LOAD
  // Word w of bank b holds its position b*S+w as the tag in bits 13:0; the
  // hard-decision words are cleared.
  task automatic load_banks(input int s);
    for (int w = 0; w < s; w++) begin
      bench_wr_en   <= 1'b1;
      bench_wr_addr <= w;
      for (int j = 0; j < 8; j++) bench_wr_data[32*j +: 32] <= j * s + w;
      bench_wr_mask <= 32'hffff_ffff;
      @(posedge clk);
      #1;
    end
    for (int w = 768; w < 792; w++) begin
      bench_wr_en   <= 1'b1;
      bench_wr_addr <= w;
      bench_wr_data <= 256'd0;
      bench_wr_mask <= 32'hffff_ffff;
      @(posedge clk);
      #1;
    end
    bench_wr_en <= 1'b0;
    repeat (3) @(posedge clk);
    #1;
  endtask

  // HALF-ITERATION
  int read_tag  [0:7][0:767];
  int out_pos   [0:767];
  int out_cycle [0:767];

  task automatic plan_writes(input int s);
    int k;
    int base;
    int top;
    int next_top;
    int cycle;
    k = 0;
    cycle = 0;
    base = 0;
    while (base < s) begin
      top = (base + WIN < s) ? base + WIN - 1 : s - 1;
      next_top = (base + 2 * WIN < s) ? base + 2 * WIN - 1 : s - 1;
      if (cycle < next_top + 6 + WIN + 4) cycle = next_top + 6 + WIN + 4;
      for (int p = top; p >= base; p--) begin
        out_pos[k] = p;
        out_cycle[k] = cycle;
        k++;
        cycle++;
      end
      base = base + WIN;
    end
  endtask

  task automatic run_half(input int k, input int f1, input int f2, input bit half, input bit last);
    int s;
    int n;
    int wk;
    int t;
    int expected;
    bit ok;
    s = k / 8;
    plan_writes(s);
    rd_half  <= half;
    rd_last  <= last;
    rd_start <= 1'b1;
    @(posedge clk);
    #1;
    rd_start <= 1'b0;
    wk = 0;
    n = 0;
    while (n < out_cycle[s - 1] + 8) begin
      // engines see step t in cycle G+4+t
      t = n - 4;
      if (t >= 0 && t < s) begin
        ok = 1'b1;
        for (int j = 0; j < 8; j++) begin
          expected = half ? qpp(j * s + t, k, f1, f2) : j * s + t;
          read_tag[j][t] = eng_rd_data[14*j +: 14];
          ok &= (read_tag[j][t] == expected);
        end
        check(ok, $sformatf("read K=%0d half=%0d step %0d", k, half, t));
      end

      // results in engine output order
      if (wk < s && out_cycle[wk] == n) begin
        for (int j = 0; j < 8; j++) begin
          eng_wr_data[9*j +: 9] <= {decision(read_tag[j][out_pos[wk]]),
                                    8'(extrinsic(read_tag[j][out_pos[wk]]))};
        end
        wr_valid <= 1'b1;
        wk++;
      end else begin
        wr_valid <= 1'b0;
        eng_wr_data <= 72'd0;
      end
      @(posedge clk);
      #1;
      n++;
    end
    wr_valid <= 1'b0;
    check(!agen_wr_busy, $sformatf("writes left K=%0d half=%0d", k, half));
  endtask

  // READ-BACK
  // Every position must hold its own value: the write of each position
  // went to the bank and word that its read came from.
  task automatic check_banks(input int k, input bit last);
    int s;
    int tag;
    int word;
    bit ok;
    reg [31:0] value;
    s = k / 8;
    for (int w = 0; w < s + 3; w++) begin
      if (w < s) begin
        bench_rd_en   <= 1'b1;
        bench_rd_addr <= w;
      end else begin
        bench_rd_en <= 1'b0;
      end
      @(posedge clk);
      #1;
      word = w - 2;
      if (word >= 0 && word < s) begin
        ok = 1'b1;
        for (int j = 0; j < 8; j++) begin
          tag = j * s + word;
          value = bank_rd_data[32*j +: 32];
          if (last) ok &= (value[13:0] == tag);
          else ok &= (value[5:0] == tag % 64) && (value[13:6] == extrinsic(tag));
        end
        check(ok, $sformatf("extrinsic K=%0d word %0d", k, word));
      end
    end
    if (last) begin
      for (int w = 768; w < 768 + (s + 31) / 32 + 3; w++) begin
        bench_rd_en   <= (w < 768 + (s + 31) / 32);
        bench_rd_addr <= w;
        @(posedge clk);
        #1;
        word = w - 2;
        if (word >= 768 && word < 768 + (s + 31) / 32) begin
          ok = 1'b1;
          for (int j = 0; j < 8; j++) begin
            value = bank_rd_data[32*j +: 32];
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
              tag = (word - 768) * 32 + bit_index;
              if (tag < s) ok &= (value[bit_index] == decision(j * s + tag));
              else ok &= (value[bit_index] == 1'b0);
            end
          end
          check(ok, $sformatf("hard decisions K=%0d word %0d", k, word));
        end
      end
    end
    bench_rd_en <= 1'b0;
  endtask

  task automatic run_size(input int k, input int f1, input int f2);
    cfg_size <= k / 8;
    cfg_f1   <= f1;
    cfg_f2   <= f2;
    cfg_load <= 1'b1;
    @(posedge clk);
    #1;
    cfg_load <= 1'b0;
    load_banks(k / 8);
    check(cfg_ready, "set-up not done after the load");
    run_half(k, f1, f2, 1'b0, 1'b0);
    check_banks(k, 1'b0);
    load_banks(k / 8);
    run_half(k, f1, f2, 1'b1, 1'b0);
    check_banks(k, 1'b0);
    load_banks(k / 8);
    run_half(k, f1, f2, 1'b1, 1'b1);
    check_banks(k, 1'b1);
  endtask

  // MAIN
  reg [31:0] qpp_table [0:188];

  initial begin
    string table_file;
    int row;
    int picks [0:7];
    if (!$value$plusargs("qpp_table=%s", table_file)) table_file = "tests/cases/qpp_table.hex";
    for (int n = 0; n < 189; n++) qpp_table[n] = 32'h0;
    $readmemh(table_file, qpp_table);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // K = 40, 104, 168, 512, 1008, 2112, 4736, 6144
    picks[0] = 0;
    picks[1] = 8;
    picks[2] = 16;
    picks[3] = 59;
    picks[4] = 90;
    picks[5] = 124;
    picks[6] = 165;
    picks[7] = 187;
    for (int i = 0; i < 8; i++) begin
      row = picks[i];
      check(qpp_table[row][31:19] != 0, $sformatf("row %0d missing from %s", row, table_file));
      run_size(qpp_table[row][31:19], qpp_table[row][18:10], qpp_table[row][9:0]);
    end

    $display("datapath WIN=%0d: %0d passed, %0d failed", WIN, passed, failed);
    if (failed != 0) $fatal(1, "datapath test failed");
    $finish;
  end

endmodule
