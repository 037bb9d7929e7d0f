// Hardened partition: two SISO engines with their parity banks, registered at every port.
module siso_pair #(
  parameter WIN = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  input  wire [13:0] rd_data0,
  input  wire [13:0] rd_data1,
  output wire        wr_valid,
  output wire [7:0]  wr_ext0,
  output wire [7:0]  wr_ext1,
  output wire        wr_hard0,
  output wire        wr_hard1,
  input  wire        ld_valid,
  input  wire [9:0]  ld_addr,
  input  wire [11:0] ld_par0,
  input  wire [11:0] ld_par1,
  input  wire        seq_start,
  input  wire        seq_block,
  input  wire        seq_half,
  input  wire        seq_last,
  input  wire [9:0]  seq_size,
  input  wire [87:0] west_alpha_in,
  output wire [87:0] west_beta_out,
  output wire [87:0] east_alpha_out,
  input  wire [87:0] east_beta_in
);

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // INPUT REGISTERS
  // The edge metric inputs are registered inside the engines, at the one edge
  // where they are sampled. seq_last needs no register: both outputs are
  // produced in every half-iteration and the top picks one.
  reg        seq_start_q;
  reg        seq_block_q;
  reg        seq_half_q;
  reg [9:0]  seq_size_q;
  reg [13:0] rd_data0_q;
  reg [13:0] rd_data1_q;
  reg        ld_valid_q;
  reg [9:0]  ld_addr_q;
  reg [11:0] ld_par0_q;
  reg [11:0] ld_par1_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start_q <= 1'b0;
      ld_valid_q <= 1'b0;
    end else begin
      seq_start_q <= seq_start;
      ld_valid_q <= ld_valid;
    end
  end

  always @(posedge clk) begin
    if (seq_start) begin
      seq_block_q <= seq_block;
      seq_half_q <= seq_half;
      seq_size_q <= seq_size;
    end
  end

  always @(posedge clk) begin
    rd_data0_q <= rd_data0;
    rd_data1_q <= rd_data1;
    ld_addr_q <= ld_addr;
    ld_par0_q <= ld_par0;
    ld_par1_q <= ld_par1;
  end

  // PARITY READ SEQUENCE
  // Word t is presented in the cycle after seq_start_q plus t, so the bank
  // address register holds it from edge E+1+t.
  reg        read_active;
  reg [9:0]  read_word;
  wire       read_enable = seq_start_q | read_active;
  wire [9:0] read_address = seq_start_q ? 10'd0 : read_word;
  wire [9:0] read_next = read_address + 10'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word <= 10'd0;
    end else if (read_enable) begin
      read_active <= (read_next != seq_size_q);
      read_word <= read_next;
    end
  end

  // PARITY BANKS
  wire [9:0]  bank_address = ld_valid_q ? ld_addr_q : read_address;
  wire [11:0] parity0;
  wire [11:0] parity1;

  parity_bank u_parity0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .write_enable (ld_valid_q),
    .address      (bank_address),
    .write_data   (ld_par0_q),
    .read_data    (parity0)
  );

  parity_bank u_parity1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .write_enable (ld_valid_q),
    .address      (bank_address),
    .write_data   (ld_par1_q),
    .read_data    (parity1)
  );

  // ENGINES
  // Engine 0's east edge meets engine 1's west edge register to register, as
  // between partitions.
  wire [87:0] inner_alpha;
  wire [87:0] inner_beta;
  wire        engine1_valid;

  siso_engine #(.WIN(WIN)) u_engine0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (seq_start_q),
    .block       (seq_block_q),
    .half        (seq_half_q),
    .size        (seq_size_q),
    .rd_data     (rd_data0_q),
    .parity_data (parity0),
    .alpha_in    (west_alpha_in),
    .beta_in     (inner_beta),
    .alpha_out   (inner_alpha),
    .beta_out    (west_beta_out),
    .out_valid   (wr_valid),
    .out_ext     (wr_ext0),
    .out_hard    (wr_hard0)
  );

  siso_engine #(.WIN(WIN)) u_engine1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (seq_start_q),
    .block       (seq_block_q),
    .half        (seq_half_q),
    .size        (seq_size_q),
    .rd_data     (rd_data1_q),
    .parity_data (parity1),
    .alpha_in    (inner_alpha),
    .beta_in     (east_beta_in),
    .alpha_out   (east_alpha_out),
    .beta_out    (inner_beta),
    .out_valid   (engine1_valid),
    .out_ext     (wr_ext1),
    .out_hard    (wr_hard1)
  );

endmodule
