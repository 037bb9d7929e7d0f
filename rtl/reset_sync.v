// Reset synchronizer with asynchronous assertion and synchronized release.
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg sync_meta;
  reg sync_out;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // Scan tests drive the flops' resets straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : sync_out;

endmodule
