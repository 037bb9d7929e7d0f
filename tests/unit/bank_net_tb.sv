// Routes all 64 bank permutations through the butterfly network in both directions.
module bank_net_tb;

  // DUT
  reg          clk = 1'b0;
  reg  [2:0]   rd_q = 3'd0;
  reg  [2:0]   rd_c1 = 3'd1;
  reg  [2:0]   rd_c2 = 3'd0;
  reg  [111:0] rd_bank_data = 112'd0;
  wire [111:0] rd_eng_data;
  reg  [2:0]   wr_q = 3'd0;
  reg  [2:0]   wr_c1 = 3'd1;
  reg  [2:0]   wr_c2 = 3'd0;
  wire [6:0]   wr_set;

  // The write settings come from a register of the write generator in the
  // top; here they follow the bench's (q, c1, c2) through the same logic.
  net_settings u_wr_settings (
    .q        (wr_q),
    .c1       (wr_c1),
    .c2       (wr_c2),
    .settings (wr_set)
  );
  reg  [71:0]  wr_eng_data = 72'd0;
  wire [71:0]  wr_bank_data;

  bank_net dut (
    .clk          (clk),
    .rd_q         (rd_q),
    .rd_c1        (rd_c1),
    .rd_c2        (rd_c2),
    .rd_bank_data (rd_bank_data),
    .rd_eng_data  (rd_eng_data),
    .wr_set       (wr_set),
    .wr_eng_data  (wr_eng_data),
    .wr_bank_data (wr_bank_data)
  );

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

  function automatic int perm_bank(int q, int c1, int c2, int j);
    return (q + c1 * j + c2 * j * j) % 8;
  endfunction

  // STIMULUS LIST
  // Every (q, c1 odd, c2 even) in turn, 128 settings covering the 64
  // distinct permutations, each used for several cycles of random data.
  localparam REPEAT = 4;
  localparam STEPS = 128 * REPEAT;

  int          set_q   [0:STEPS-1];
  int          set_c1  [0:STEPS-1];
  int          set_c2  [0:STEPS-1];
  reg [111:0]  bank_in [0:STEPS-1];
  reg [71:0]   eng_in  [0:STEPS-1];
  bit [23:0]   seen    [0:127];
  int          distinct;

  initial begin
    int n;
    int bank;
    bit ok;
    bit is_perm;
    bit [7:0] used;
    bit [23:0] code;

    // settings in a scrambled order so consecutive cycles differ
    for (int i = 0; i < STEPS; i++) begin
      n = (i * 77) % 128;
      set_q[i]  = n % 8;
      set_c1[i] = 2 * ((n / 8) % 4) + 1;
      set_c2[i] = 2 * (n / 32);
      for (int b = 0; b < 8; b++) begin
        bank_in[i][14*b +: 14] = $urandom;
        eng_in[i][9*b +: 9] = $urandom;
      end
    end

    // the parameter sets are permutations and give 64 distinct ones
    distinct = 0;
    for (int i = 0; i < 128; i++) begin
      used = 8'd0;
      code = 24'd0;
      for (int j = 0; j < 8; j++) begin
        bank = perm_bank(i % 8, 2 * ((i / 8) % 4) + 1, 2 * (i / 32), j);
        used[bank] = 1'b1;
        code[3*j +: 3] = bank;
      end
      check(used == 8'hff, $sformatf("parameter set %0d is no permutation", i));
      is_perm = 1'b1;
      for (int m = 0; m < distinct; m++) begin
        if (seen[m] == code) is_perm = 1'b0;
      end
      if (is_perm) begin
        seen[distinct] = code;
        distinct++;
      end
    end
    check(distinct == 64, $sformatf("%0d distinct permutations", distinct));

    // read settings lead their data by three cycles and results appear one
    // cycle after the data; write settings and data go in together
    @(posedge clk);
    #1;
    for (int c = 0; c < STEPS + 6; c++) begin
      if (c < STEPS) begin
        rd_q  = set_q[c];
        rd_c1 = set_c1[c];
        rd_c2 = set_c2[c];
        wr_q  = set_q[c];
        wr_c1 = set_c1[c];
        wr_c2 = set_c2[c];
        wr_eng_data = eng_in[c];
      end
      if (c >= 3 && c - 3 < STEPS) begin
        rd_bank_data = bank_in[c - 3];
      end
      @(posedge clk);
      #1;

      // write result of cycle c
      if (c < STEPS) begin
        ok = 1'b1;
        for (int j = 0; j < 8; j++) begin
          bank = perm_bank(set_q[c], set_c1[c], set_c2[c], j);
          ok &= (wr_bank_data[9*bank +: 9] == eng_in[c][9*j +: 9]);
        end
        check(ok, $sformatf("write q=%0d c1=%0d c2=%0d", set_q[c], set_c1[c], set_c2[c]));
      end

      // read result of the settings given in cycle c-3
      if (c >= 3 && c - 3 < STEPS) begin
        n = c - 3;
        ok = 1'b1;
        for (int j = 0; j < 8; j++) begin
          bank = perm_bank(set_q[n], set_c1[n], set_c2[n], j);
          ok &= (rd_eng_data[14*j +: 14] == bank_in[n][14*bank +: 14]);
        end
        check(ok, $sformatf("read q=%0d c1=%0d c2=%0d", set_q[n], set_c1[n], set_c2[n]));
      end
    end

    $display("bank_net: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "bank_net test failed");
    $finish;
  end

endmodule
