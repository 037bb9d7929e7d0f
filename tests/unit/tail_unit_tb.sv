// Tail unit against the reference model's termination metrics.
module tail_unit_tb;

  reg         clk = 1'b0;
  reg         load = 1'b0;
  reg  [71:0] tail_values = 72'd0;
  reg         half = 1'b0;
  wire [87:0] beta_tail;

  always #5 clk = ~clk;

  tail_unit dut (
    .clk         (clk),
    .scan_en     (1'b0),
    .load        (load),
    .tail_values (tail_values),
    .half        (half),
    .beta_tail   (beta_tail)
  );

  localparam COUNT = 2000;

  reg [71:0] vec_in [0:COUNT-1];
  reg [87:0] vec_d1 [0:COUNT-1];
  reg [87:0] vec_d2 [0:COUNT-1];
  integer fd;
  integer n;
  integer errors = 0;
  integer got;
  reg [8*256-1:0] path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tail_vectors.txt";
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "tail vectors missing");
    end
    for (n = 0; n < COUNT; n = n + 1) begin
      got = $fscanf(fd, "%h %h %h\n", vec_in[n], vec_d1[n], vec_d2[n]);
      if (got != 3) begin
        $fatal(1, "bad vector line %0d", n);
      end
    end
    $fclose(fd);

    for (n = 0; n < COUNT; n = n + 1) begin
      @(negedge clk);
      tail_values = vec_in[n];
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;
      tail_values = ~vec_in[n];
      half = 1'b0;
      @(negedge clk);
      if (beta_tail !== vec_d1[n]) begin
        errors = errors + 1;
        $display("FAIL vector %0d decoder 1: got %h expected %h", n, beta_tail, vec_d1[n]);
      end
      half = 1'b1;
      @(negedge clk);
      if (beta_tail !== vec_d2[n]) begin
        errors = errors + 1;
        $display("FAIL vector %0d decoder 2: got %h expected %h", n, beta_tail, vec_d2[n]);
      end
    end
    $display("tail_unit: %0d passed, %0d failed", 2 * COUNT - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tail_unit bench failed");
    end
    $finish;
  end

endmodule
