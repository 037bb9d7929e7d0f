// Butterfly switch settings for the bank permutation P(j) = q + c1*j + c2*j*j (mod 8).
module net_settings (
  input  wire [2:0] q,
  input  wire [2:0] c1,
  input  wire [2:0] c2,
  output wire [6:0] settings
);

  // With c1 odd and c2 even, bit k of P(j) is j[k] xor a function of j below
  // bit k, so the bit-k stage swaps pair (x, x^2**k) exactly when bit k of
  // P(x mod 2**k) is 1. The seven settings are bit 0 of P(0), bit 1 of P(0)
  // and P(1), and bit 2 of P(0) to P(3), with 9*c2 = c2 (mod 8).
  wire [2:0] p0 = q;
  wire [2:0] p1 = q + c1 + c2;
  wire [2:0] p2 = q + {c1[1:0], 1'b0} + {c2[0], 2'b00};
  wire [2:0] p3 = q + c1 + {c1[1:0], 1'b0} + c2;

  assign settings = {p3[2], p2[2], p1[2], p0[2], p1[1], p0[1], p0[0]};

endmodule
