// Checks the LLR bank wrapper: timing, bit masks, read/write collisions and scan.
module llr_bank_tb;

  // DUT
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg         rd_en = 1'b0;
  reg  [9:0]  rd_addr = 10'd0;
  wire [31:0] rd_data;
  reg         wr_en = 1'b0;
  reg  [9:0]  wr_addr = 10'd0;
  reg  [31:0] wr_data = 32'd0;
  reg  [31:0] wr_mask = 32'd0;

  llr_bank dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  always #5 clk = ~clk;

  // RESULTS
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int collisions = 0;
  int scan_blocked = 0;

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
  // A request given in cycle c reaches the SRAM at edge c+2, where scan_en
  // of cycle c+1 decides whether the ports are enabled; read data appears
  // in cycle c+3.
  reg [31:0] memory [0:1023];
  bit        sram_valid;
  reg [31:0] sram_data;
  bit        out_valid;
  reg [31:0] out_data;
  bit        req_rd;
  bit        req_wr;
  reg [9:0]  req_ra;
  reg [9:0]  req_wa;
  reg [31:0] req_wd;
  reg [31:0] req_wm;

  // one clock cycle: drive, clock, then account for the SRAM edge
  task automatic cycle(input bit re, input [9:0] ra, input bit we, input [9:0] wa,
                       input [31:0] wd, input [31:0] wm, input bit scan_next);
    bit rd_now;
    bit wr_now;
    bit blocked;
    reg [31:0] merged;
    rd_en   = re;
    rd_addr = ra;
    wr_en   = we;
    wr_addr = wa;
    wr_data = wd;
    wr_mask = wm;
    // the previous cycle's request meets the SRAM at the coming edge
    rd_now  = req_rd;
    wr_now  = req_wr;
    blocked = scan_en;
    #1;
    if (blocked) begin
      check(!dut.u_sram.A_MEN && !dut.u_sram.B_MEN, "SRAM port enabled during scan shift");
    end
    check(!port_conflict(), "port A reads the word port B writes");
    @(posedge clk);
    #1;
    out_valid  = sram_valid;
    out_data   = sram_data;
    sram_valid = 1'b0;
    if (!blocked) begin
      merged = (memory[req_wa] & ~req_wm) | (req_wd & req_wm);
      if (rd_now) begin
        sram_valid = 1'b1;
        if (wr_now && req_ra == req_wa) begin
          sram_data = merged;
          collisions++;
        end else begin
          sram_data = memory[req_ra];
        end
      end
      if (wr_now) memory[req_wa] = merged;
    end else if (rd_now || wr_now) begin
      scan_blocked++;
    end
    req_rd = re;
    req_wr = we;
    req_ra = ra;
    req_wa = wa;
    req_wd = wd;
    req_wm = wm;
    scan_en = scan_next;
    // read given three cycles ago
    if (out_valid) begin
      check(rd_data === out_data,
            $sformatf("read data %h, expected %h", rd_data, out_data));
    end
  endtask

  // a read on port A of the word that port B writes is undefined in the macro
  function automatic bit port_conflict();
    return dut.u_sram.A_MEN && dut.u_sram.B_MEN && dut.u_sram.B_WEN &&
           dut.u_sram.A_ADDR == dut.u_sram.B_ADDR;
  endfunction

  // Scan capture from a loaded state: the read registers hold a read alone,
  // so a collision flag of the bank would be 0, and the write registers are
  // then deposited on the same word, as a chain can leave them.
  task automatic capture(input [9:0] addr, input [31:0] data, input [31:0] mask);
    reg [31:0] merged;
    merged  = (memory[addr] & ~mask) | (data & mask);
    rd_en   = 1'b1;
    rd_addr = addr;
    wr_en   = 1'b0;
    wr_addr = 10'd0;
    wr_data = 32'd0;
    wr_mask = 32'd0;
    @(posedge clk);
    #1;
    dut.wr_en_q   = 1'b1;
    dut.wr_addr_q = addr;
    dut.wr_data_q = data;
    dut.wr_mask_q = mask;
    rd_en = 1'b0;
    #1;
    check(!scan_en && dut.rd_en_q && dut.wr_en_q && dut.rd_addr_q == dut.wr_addr_q,
          "capture state not loaded");
    check(!port_conflict(), "capture: port A reads the word port B writes");
    @(posedge clk);
    #1;
    @(posedge clk);
    #1;
    check(!$isunknown(rd_data), $sformatf("capture: read data %h unknown", rd_data));
    check(rd_data === merged,
          $sformatf("capture: read data %h, expected %h", rd_data, merged));
    memory[addr] = merged;
  endtask

  task automatic idle(input int n);
    for (int i = 0; i < n; i++) cycle(1'b0, 10'd0, 1'b0, 10'd0, 32'd0, 32'd0, 1'b0);
  endtask

  // MAIN
  initial begin
    reg [31:0] data;
    reg [9:0]  addr;
    req_rd = 1'b0;
    req_wr = 1'b0;
    req_ra = 10'd0;
    req_wa = 10'd0;
    req_wd = 32'd0;
    req_wm = 32'd0;
    sram_valid = 1'b0;
    out_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // fill every word, then read every word back
    for (int a = 0; a < 1024; a++) begin
      cycle(1'b0, 10'd0, 1'b1, a[9:0], {a[9:0], 12'h5a5, a[9:0]} ^ 32'hc3c3_0000, 32'hffff_ffff, 1'b0);
    end
    for (int a = 0; a < 1024; a++) begin
      cycle(1'b1, a[9:0], 1'b0, 10'd0, 32'd0, 32'd0, 1'b0);
    end
    idle(4);

    // masked writes touch only the masked bits
    cycle(1'b0, 10'd0, 1'b1, 10'd7, 32'hffff_ffff, 32'h0000_3fc0, 1'b0);
    cycle(1'b0, 10'd0, 1'b1, 10'd770, 32'h0000_0000, 32'h0001_0000, 1'b0);
    cycle(1'b1, 10'd7, 1'b0, 10'd0, 32'd0, 32'd0, 1'b0);
    cycle(1'b1, 10'd770, 1'b0, 10'd0, 32'd0, 32'd0, 1'b0);
    idle(4);

    // collision: the read returns the word as written
    cycle(1'b1, 10'd9, 1'b1, 10'd9, 32'h1234_5678, 32'h0000_3fc0, 1'b0);
    cycle(1'b1, 10'd9, 1'b0, 10'd0, 32'd0, 32'd0, 1'b0);
    cycle(1'b1, 10'd10, 1'b1, 10'd10, 32'hdead_beef, 32'hffff_ffff, 1'b0);
    cycle(1'b1, 10'd10, 1'b1, 10'd11, 32'h0f0f_0f0f, 32'hff00_ff00, 1'b0);
    cycle(1'b1, 10'd11, 1'b0, 10'd0, 32'd0, 32'd0, 1'b0);
    idle(4);
    check(collisions == 2, $sformatf("%0d directed collisions", collisions));

    // scan shift: neither port acts, and the read register sees no access
    cycle(1'b1, 10'd12, 1'b1, 10'd12, 32'h0000_0000, 32'hffff_ffff, 1'b1);
    cycle(1'b1, 10'd13, 1'b1, 10'd14, 32'h0000_0000, 32'hffff_ffff, 1'b1);
    cycle(1'b1, 10'd15, 1'b1, 10'd16, 32'h0000_0000, 32'hffff_ffff, 1'b0);
    idle(4);
    check(scan_blocked == 2, $sformatf("%0d accesses blocked by scan_en", scan_blocked));
    for (int a = 12; a < 17; a++) begin
      cycle(1'b1, a[9:0], 1'b0, 10'd0, 32'd0, 32'd0, 1'b0);
    end
    idle(4);

    // scan capture with both ports on one word and no flag set
    capture(10'd20, 32'h9abc_def0, 32'h00ff_3fc0);
    capture(10'd1023, 32'h0000_0000, 32'hffff_ffff);
    idle(4);
    cycle(1'b1, 10'd20, 1'b0, 10'd0, 32'd0, 32'd0, 1'b0);
    cycle(1'b1, 10'd1023, 1'b0, 10'd0, 32'd0, 32'd0, 1'b0);
    idle(4);

    // random traffic on a few words, so collisions are frequent
    for (int i = 0; i < 20000; i++) begin
      data = $urandom;
      addr = $urandom % 8;
      cycle(($urandom % 4) != 0, ($urandom % 8), ($urandom % 3) != 0, addr,
            data, $urandom, ($urandom % 50) == 0);
    end
    idle(6);

    $display("llr_bank: %0d collisions, %0d accesses blocked by scan_en", collisions, scan_blocked);
    $display("llr_bank: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "llr_bank test failed");
    $finish;
  end

endmodule
