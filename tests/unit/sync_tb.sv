// Checks the two-flop synchronizer and the reset synchronizer.
module sync_tb;

  reg        clk = 1'b0;
  reg        rst_n = 1'b1;
  reg  [2:0] data = 3'd0;
  wire [2:0] data_sync;
  reg        reset_in = 1'b0;
  reg        test_mode = 1'b0;
  wire       reset_out;

  sync_2ff #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (data),
    .q     (data_sync)
  );

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (reset_in),
    .test_mode (test_mode),
    .rst_n_out (reset_out)
  );

  always #5 clk = ~clk;

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // MAIN
  initial begin
    reg [2:0] history [0:2];

    // reset value, then a two-edge delay
    #1;
    rst_n = 1'b0;
    #1;
    check(data_sync === 3'b101, "sync_2ff reset value");
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    for (int i = 0; i < 3; i++) history[i] = 3'b101;
    for (int i = 0; i < 40; i++) begin
      data = $urandom;
      @(posedge clk);
      #2;
      history[2] = history[1];
      history[1] = history[0];
      history[0] = data;
      if (i >= 1) check(data_sync === history[1], $sformatf("sync_2ff delay at cycle %0d", i));
    end
    rst_n = 1'b0;
    #1;
    check(data_sync === 3'b101, "sync_2ff asynchronous reset");

    // release on the second edge after the input rises
    @(posedge clk);
    #3;
    check(reset_out === 1'b0, "reset_sync held in reset");
    reset_in = 1'b1;
    #1;
    check(reset_out === 1'b0, "reset_sync released without a clock");
    @(posedge clk);
    #1;
    check(reset_out === 1'b0, "reset_sync released after one edge");
    @(posedge clk);
    #1;
    check(reset_out === 1'b1, "reset_sync not released after two edges");

    // assertion does not wait for the clock
    #2;
    reset_in = 1'b0;
    #1;
    check(reset_out === 1'b0, "reset_sync assertion waits for the clock");

    // test mode follows the pin
    test_mode = 1'b1;
    #1;
    check(reset_out === 1'b0, "reset_sync bypass low");
    reset_in = 1'b1;
    #1;
    check(reset_out === 1'b1, "reset_sync bypass high");
    reset_in = 1'b0;
    #1;
    check(reset_out === 1'b0, "reset_sync bypass low again");

    $display("sync: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sync test failed");
    $finish;
  end

endmodule
