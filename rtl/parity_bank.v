// Parity LLR bank: one single-port 1024x16 SRAM with its address, write and read registers.
module parity_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire        write_enable,
  input  wire [9:0]  address,
  input  wire [11:0] write_data,
  output reg  [11:0] read_data
);

  // PORT REGISTERS
  reg        read_q;
  reg        write_q;
  reg [9:0]  address_q;
  reg [11:0] write_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= read_enable;
      write_q <= write_enable;
    end
  end

  always @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // MACRO
  // The port is held off during scan shift. A read and a write in one cycle
  // never come from a correct schedule; the macro then writes through, so the
  // read returns the word being written.
  wire        macro_enable = (read_q | write_q) & ~scan_en;
  wire [15:0] macro_dout;

  RM_IHPSG13_1P_1024x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       ({4'b0000, write_data_q}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // READ REGISTER
  // The macro output holds between reads, so the register loads every cycle.
  always @(posedge clk) begin
    read_data <= macro_dout[11:0];
  end

endmodule
