// Trellis termination metrics of both constituent decoders from the tail beat.
module tail_unit (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        load,           // tail beat present on tail_values
  input  wire [71:0] tail_values,    // lanes 0..3 of the tail beat
  input  wire        half,           // decoder whose metrics go out
  output wire [87:0] beta_tail
);

  localparam [10:0] NEG = 11'h700;

  // TERMINATION RECURSION
  // Three backward steps from {0, NEG x7}. Each state has one branch, to
  // s >> 1, with x = s2 ^ s3 and z = s1 ^ s3.
  function [10:0] widen;
    input [5:0] value;
    begin
      widen = {{5{value[5]}}, value};
    end
  endfunction

  function [87:0] term_step;
    input [87:0] beta;
    input [5:0]  llr_x;
    input [5:0]  llr_z;
    integer s;
    reg [10:0] gain;
    reg        x;
    reg        z;
    begin
      for (s = 0; s < 8; s = s + 1) begin
        x = s[1] ^ s[0];
        z = s[2] ^ s[0];
        gain = (x ? 11'd0 : widen(llr_x)) + (z ? 11'd0 : widen(llr_z));
        term_step[11*s +: 11] = beta[11*(s >> 1) +: 11] + gain;
      end
    end
  endfunction

  function [87:0] metrics;
    input [35:0] values;             // x, z of steps K, K+1, K+2, 6 bits each
    reg   [87:0] beta;
    begin
      beta = {{7{NEG}}, 11'd0};
      beta = term_step(beta, values[24 +: 6], values[30 +: 6]);
      beta = term_step(beta, values[12 +: 6], values[18 +: 6]);
      beta = term_step(beta, values[0 +: 6], values[6 +: 6]);
      metrics = beta;
    end
  endfunction

  // Lane m holds d0, d1, d2 of index K+m, so the twelve values in order are
  // x_K, z_K, x_K+1, z_K+1, x_K+2, z_K+2 of decoder 1, then those of decoder 2.
  wire [87:0] decoder1 = metrics(tail_values[35:0]);
  wire [87:0] decoder2 = metrics(tail_values[71:36]);

  // HELD METRICS
  wire   held_clk;
  reg [87:0] held1;
  reg [87:0] held2;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always @(posedge held_clk) begin
    held1 <= decoder1;
    held2 <= decoder2;
  end

  // Output register toward the east partition
  reg [87:0] beta_q;

  always @(posedge clk) begin
    beta_q <= half ? held2 : held1;
  end

  assign beta_tail = beta_q;

endmodule
