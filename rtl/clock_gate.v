// Latch-based clock gate with a scan override, mapped onto the kit's gating cell.
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
