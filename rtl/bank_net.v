// Butterfly network between the eight LLR banks and the eight engines.
module bank_net (
  input  wire         clk,
  input  wire [2:0]   rd_q,
  input  wire [2:0]   rd_c1,
  input  wire [2:0]   rd_c2,
  input  wire [111:0] rd_bank_data,
  output wire [111:0] rd_eng_data,
  input  wire [6:0]   wr_set,
  input  wire [71:0]  wr_eng_data,
  output wire [71:0]  wr_bank_data
);

  // READ CONTROL PIPELINE
  // Settings travel three cycles to meet the data leaving the read registers.
  wire [6:0] rd_set;
  reg  [6:0] rd_set_s1;
  reg  [6:0] rd_set_s2;
  reg  [6:0] rd_set_s3;

  net_settings u_rd_settings (
    .q        (rd_q),
    .c1       (rd_c1),
    .c2       (rd_c2),
    .settings (rd_set)
  );

  always @(posedge clk) begin
    rd_set_s1 <= rd_set;
    rd_set_s2 <= rd_set_s1;
    rd_set_s3 <= rd_set_s2;
  end

  // READ DIRECTION
  // Banks to engines: stage bit 0, then bit 1, then bit 2.
  wire [111:0] rd_stage0;
  wire [111:0] rd_stage1;
  wire [111:0] rd_stage2;
  reg  [111:0] rd_out_q;

  genvar x;
  generate
    for (x = 0; x < 8; x = x + 1) begin : g_read
      assign rd_stage0[14*x +: 14] = rd_set_s3[0]
                                   ? rd_bank_data[14*(x ^ 1) +: 14]
                                   : rd_bank_data[14*x +: 14];
      assign rd_stage1[14*x +: 14] = rd_set_s3[1 + (x % 2)]
                                   ? rd_stage0[14*(x ^ 2) +: 14]
                                   : rd_stage0[14*x +: 14];
      assign rd_stage2[14*x +: 14] = rd_set_s3[3 + (x % 4)]
                                   ? rd_stage1[14*(x ^ 4) +: 14]
                                   : rd_stage1[14*x +: 14];
    end
  endgenerate

  always @(posedge clk) begin
    rd_out_q <= rd_stage2;
  end

  assign rd_eng_data = rd_out_q;

  // WRITE DIRECTION
  // Engines to banks: the same swaps in reverse order give the inverse. The
  // settings arrive from a register of the write generator, since the write
  // data cross the die from the partitions in this same cycle.
  wire [71:0] wr_stage2;
  wire [71:0] wr_stage1;
  wire [71:0] wr_stage0;
  reg  [71:0] wr_out_q;

  generate
    for (x = 0; x < 8; x = x + 1) begin : g_write
      assign wr_stage2[9*x +: 9] = wr_set[3 + (x % 4)]
                                 ? wr_eng_data[9*(x ^ 4) +: 9]
                                 : wr_eng_data[9*x +: 9];
      assign wr_stage1[9*x +: 9] = wr_set[1 + (x % 2)]
                                 ? wr_stage2[9*(x ^ 2) +: 9]
                                 : wr_stage2[9*x +: 9];
      assign wr_stage0[9*x +: 9] = wr_set[0]
                                 ? wr_stage1[9*(x ^ 1) +: 9]
                                 : wr_stage1[9*x +: 9];
    end
  endgenerate

  always @(posedge clk) begin
    wr_out_q <= wr_stage0;
  end

  assign wr_bank_data = wr_out_q;

endmodule
