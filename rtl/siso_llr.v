// Pipelined max-log-MAP output: extrinsic with 0.75 scaling and hard decision, four register stages.
module siso_llr (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [76:0] alpha_norm,    // alpha(s) - alpha(0) for s = 1..7
  input  wire [87:0] beta,          // beta at the next step, modulo
  input  wire [5:0]  parity,
  input  wire [8:0]  apriori,       // Ls + La
  output reg         out_valid,
  output reg  [7:0]  out_ext,
  output reg         out_hard
);

  // STAGE 1: BRANCH SUMS AND FIRST MAX LEVEL
  wire [12:0] parity_wide = {{7{parity[5]}}, parity};
  wire [103:0] sums0;
  wire [103:0] sums1;
  wire [103:0] pair_max;

  genvar state;
  generate
    for (state = 0; state < 8; state = state + 1) begin : g_state
      localparam integer S1 = (state >> 2) & 1;
      localparam integer S2 = (state >> 1) & 1;
      localparam integer S3 = state & 1;
      localparam integer A0 = S2 ^ S3;
      localparam integer A1 = A0 ^ 1;
      localparam integer NEXT0 = 4 * A0 + 2 * S1 + S2;
      localparam integer NEXT1 = 4 * A1 + 2 * S1 + S2;
      localparam integer P0 = A0 ^ S1 ^ S3;
      localparam integer P1 = A1 ^ S1 ^ S3;

      wire [10:0] beta_norm0 = beta[11 * NEXT0 +: 11] - beta[10:0];
      wire [10:0] beta_norm1 = beta[11 * NEXT1 +: 11] - beta[10:0];
      wire [10:0] alpha_state;
      if (state == 0) begin : g_zero
        assign alpha_state = 11'd0;
      end else begin : g_norm
        assign alpha_state = alpha_norm[11 * (state - 1) +: 11];
      end

      wire [12:0] alpha_wide = {{2{alpha_state[10]}}, alpha_state};
      wire [12:0] sum0 = alpha_wide + {{2{beta_norm0[10]}}, beta_norm0} + ((P0 == 0) ? parity_wide : 13'd0);
      wire [12:0] sum1 = alpha_wide + {{2{beta_norm1[10]}}, beta_norm1} + ((P1 == 0) ? parity_wide : 13'd0);

      assign sums0[13 * state +: 13] = sum0;
      assign sums1[13 * state +: 13] = sum1;
    end

    for (state = 0; state < 8; state = state + 2) begin : g_pair
      wire signed [12:0] low0 = sums0[13 * state +: 13];
      wire signed [12:0] high0 = sums0[13 * state + 13 +: 13];
      wire signed [12:0] low1 = sums1[13 * state +: 13];
      wire signed [12:0] high1 = sums1[13 * state + 13 +: 13];
      assign pair_max[13 * (state / 2) +: 13] = (high0 > low0) ? high0 : low0;
      assign pair_max[52 + 13 * (state / 2) +: 13] = (high1 > low1) ? high1 : low1;
    end
  endgenerate

  reg          valid1;
  reg [103:0]  pair_max_q;
  reg [8:0]    apriori1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  always @(posedge clk) begin
    pair_max_q <= pair_max;
    apriori1 <= apriori;
  end

  // STAGE 2: SECOND MAX LEVEL
  wire signed [12:0] zero_a = pair_max_q[12:0];
  wire signed [12:0] zero_b = pair_max_q[25:13];
  wire signed [12:0] zero_c = pair_max_q[38:26];
  wire signed [12:0] zero_d = pair_max_q[51:39];
  wire signed [12:0] one_a = pair_max_q[64:52];
  wire signed [12:0] one_b = pair_max_q[77:65];
  wire signed [12:0] one_c = pair_max_q[90:78];
  wire signed [12:0] one_d = pair_max_q[103:91];

  wire signed [12:0] zero_ab = (zero_a > zero_b) ? zero_a : zero_b;
  wire signed [12:0] zero_cd = (zero_c > zero_d) ? zero_c : zero_d;
  wire signed [12:0] one_ab = (one_a > one_b) ? one_a : one_b;
  wire signed [12:0] one_cd = (one_c > one_d) ? one_c : one_d;

  reg               valid2;
  reg signed [12:0] zero_ab_q;
  reg signed [12:0] zero_cd_q;
  reg signed [12:0] one_ab_q;
  reg signed [12:0] one_cd_q;
  reg        [8:0]  apriori2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always @(posedge clk) begin
    zero_ab_q <= zero_ab;
    zero_cd_q <= zero_cd;
    one_ab_q <= one_ab;
    one_cd_q <= one_cd;
    apriori2 <= apriori1;
  end

  // STAGE 3: LAST MAX LEVEL AND DIFFERENCE
  wire signed [12:0] zero_max = (zero_ab_q > zero_cd_q) ? zero_ab_q : zero_cd_q;
  wire signed [12:0] one_max = (one_ab_q > one_cd_q) ? one_ab_q : one_cd_q;
  wire signed [13:0] raw = {zero_max[12], zero_max} - {one_max[12], one_max};

  reg               valid3;
  reg signed [13:0] raw_q;
  reg        [8:0]  apriori3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always @(posedge clk) begin
    raw_q <= raw;
    apriori3 <= apriori2;
  end

  // STAGE 4: SCALING, SATURATION, HARD DECISION
  wire signed [15:0] raw_times3 = {{2{raw_q[13]}}, raw_q} + {raw_q[13], raw_q, 1'b0};
  wire signed [13:0] scaled = raw_times3[15:2];
  wire               too_high = (scaled > 14'sd127);
  wire               too_low = (scaled < -14'sd128);
  wire        [7:0]  ext = too_high ? 8'h7F : (too_low ? 8'h80 : scaled[7:0]);
  wire signed [14:0] posterior = {raw_q[13], raw_q} + {{6{apriori3[8]}}, apriori3};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_ext <= 8'd0;
      out_hard <= 1'b0;
    end else begin
      out_valid <= valid3;
      if (valid3) begin
        out_ext <= ext;
        out_hard <= posterior[14];
      end
    end
  end

endmodule
