// One add-compare-select step over the eight trellis states, forward or backward, in modulo arithmetic.
module siso_acs #(
  parameter BACKWARD = 0
) (
  input  wire [87:0] metric_in,
  input  wire [10:0] gamma_00,      // u = 0, p = 0
  input  wire [10:0] gamma_01,      // u = 0, p = 1
  input  wire [10:0] gamma_10,      // u = 1, p = 0
  output wire [87:0] metric_out
);

  genvar state;
  generate
    for (state = 0; state < 8; state = state + 1) begin : g_state
      // TRELLIS BRANCHES
      // Forward: the two predecessors of this state. Backward: its two successors.
      localparam integer S1 = (state >> 2) & 1;
      localparam integer S2 = (state >> 1) & 1;
      localparam integer S3 = state & 1;
      localparam integer FWD_U0 = S1 ^ S3;
      localparam integer FWD_P0 = S1 ^ S2;
      localparam integer FWD_U1 = FWD_U0 ^ 1;
      localparam integer FWD_P1 = FWD_P0 ^ 1;
      localparam integer BWD_A0 = S2 ^ S3;
      localparam integer BWD_A1 = BWD_A0 ^ 1;
      localparam integer OTHER0 = BACKWARD ? (4 * BWD_A0 + 2 * S1 + S2) : (4 * S2 + 2 * S3);
      localparam integer OTHER1 = BACKWARD ? (4 * BWD_A1 + 2 * S1 + S2) : (4 * S2 + 2 * S3 + 1);
      localparam integer U0 = BACKWARD ? 0 : FWD_U0;
      localparam integer U1 = BACKWARD ? 1 : FWD_U1;
      localparam integer P0 = BACKWARD ? (BWD_A0 ^ S1 ^ S3) : FWD_P0;
      localparam integer P1 = BACKWARD ? (BWD_A1 ^ S1 ^ S3) : FWD_P1;

      wire [10:0] gamma0 = (U0 == 0) ? ((P0 == 0) ? gamma_00 : gamma_01) : ((P0 == 0) ? gamma_10 : 11'd0);
      wire [10:0] gamma1 = (U1 == 0) ? ((P1 == 0) ? gamma_00 : gamma_01) : ((P1 == 0) ? gamma_10 : 11'd0);

      // ADD
      wire [10:0] candidate0 = metric_in[11 * OTHER0 +: 11] + gamma0;
      wire [10:0] candidate1 = metric_in[11 * OTHER1 +: 11] + gamma1;

      // MODULO COMPARE AND SELECT
      wire [10:0] difference = candidate0 - candidate1;
      assign metric_out[11 * state +: 11] = difference[10] ? candidate1 : candidate0;
    end
  endgenerate

endmodule
