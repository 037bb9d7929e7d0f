// LLR bank: two-port 1024x32 SRAM with its address, write and read registers.
module llr_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        rd_en,
  input  wire [9:0]  rd_addr,
  output wire [31:0] rd_data,
  input  wire        wr_en,
  input  wire [9:0]  wr_addr,
  input  wire [31:0] wr_data,
  input  wire [31:0] wr_mask
);

  // INPUT REGISTERS
  reg        rd_en_q;
  reg        wr_en_q;
  reg [9:0]  rd_addr_q;
  reg [9:0]  wr_addr_q;
  reg [31:0] wr_data_q;
  reg [31:0] wr_mask_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      wr_en_q <= wr_en;
    end
  end

  always @(posedge clk) begin
    rd_addr_q <= rd_addr;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    wr_mask_q <= wr_mask;
  end

  // PORT CONTROLS
  // The macro has no collision logic, so a read that meets a write on one
  // word is served by port B in write-through mode and port A stays idle.
  // The collision is decided from the registers that drive the macro, not
  // from a flag of its own, because a scan capture cycle starts from
  // whatever the chains loaded and such a flag could disagree with them.
  wire collide = rd_en_q & wr_en_q & (rd_addr_q == wr_addr_q);
  wire a_men   = rd_en_q & ~collide & ~scan_en;
  wire b_men   = wr_en_q & ~scan_en;
  wire b_ren   = collide;

  // MACRO
  wire [31:0] a_dout;
  wire [31:0] b_dout;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (b_ren),
    .B_ADDR      (wr_addr_q),
    .B_DIN       (wr_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (wr_mask_q),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ REGISTERS
  // Both outputs are registered bare because clock-to-output takes most of
  // the cycle; the port B select is applied after the registers.
  reg [31:0] a_dout_q;
  reg [31:0] b_dout_q;
  reg        b_access_q;
  reg        b_select_q;

  always @(posedge clk) begin
    a_dout_q <= a_dout;
    b_dout_q <= b_dout;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_access_q <= 1'b0;
      b_select_q <= 1'b0;
    end else begin
      b_access_q <= collide;
      b_select_q <= b_access_q;
    end
  end

  assign rd_data = b_select_q ? b_dout_q : a_dout_q;

endmodule
