// Butterfly network between the eight LLR banks and the eight engines.
module bank_net (
  input  wire         clk,
  input  wire [2:0]   rd_q,
  input  wire [2:0]   rd_c1,
  input  wire [2:0]   rd_c2,
  input  wire [111:0] rd_bank_data,
  output wire [111:0] rd_eng_data,
  input  wire [2:0]   wr_q,
  input  wire [2:0]   wr_c1,
  input  wire [2:0]   wr_c2,
  input  wire [71:0]  wr_eng_data,
  output wire [71:0]  wr_bank_data
);

  // SWITCH SETTINGS
  // Engine j reaches bank P(j) = q + c1*j + c2*j*j (mod 8). With c1 odd and
  // c2 even, bit k of P(j) is j[k] xor a function of j below bit k, so the
  // bit-k stage swaps pair (x, x^2**k) exactly when bit k of P(x mod 2**k)
  // is 1. The seven settings are therefore bit 0 of P(0), bit 1 of P(0)
  // and P(1), and bit 2 of P(0) to P(3), with 9*c2 = c2 (mod 8).
  function [6:0] settings;
    input [2:0] q;
    input [2:0] c1;
    input [2:0] c2;
    reg   [2:0] p0;
    reg   [2:0] p1;
    reg   [2:0] p2;
    reg   [2:0] p3;
    begin
      p0 = q;
      p1 = q + c1 + c2;
      p2 = q + {c1[1:0], 1'b0} + {c2[0], 2'b00};
      p3 = q + c1 + {c1[1:0], 1'b0} + c2;
      settings = {p3[2], p2[2], p1[2], p0[2], p1[1], p0[1], p0[0]};
    end
  endfunction

  // READ CONTROL PIPELINE
  // Settings travel three cycles to meet the data leaving the read registers.
  reg [6:0] rd_set_s1;
  reg [6:0] rd_set_s2;
  reg [6:0] rd_set_s3;

  always @(posedge clk) begin
    rd_set_s1 <= settings(rd_q, rd_c1, rd_c2);
    rd_set_s2 <= rd_set_s1;
    rd_set_s3 <= rd_set_s2;
  end

  wire [6:0] wr_set = settings(wr_q, wr_c1, wr_c2);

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
  // Engines to banks: the same swaps in reverse order give the inverse.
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
