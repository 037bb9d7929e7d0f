// APB3 register file with a four-phase request/acknowledge crossing into clk.
module apb_regs (
  input  wire        clk,
  input  wire        rst_n,          // core reset, already synchronized to clk
  input  wire        pclk,
  input  wire        presetn,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [11:2] paddr,
  input  wire        psel,
  input  wire        pwrite,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,
  output wire [3:0]  iter_count,
  input  wire [4:0]  status,
  input  wire        count_block,
  input  wire        count_reject,
  input  wire        count_drop,
  input  wire        count_abort
);

  localparam [31:0] ID_VALUE = 32'h7DEC_0100;

  // RESETS
  // Each reset reaches the other domain only through a two-flop synchronizer,
  // assertion included. These two synchronizers carry no reset of their own,
  // so a reset of their domain cannot make the other domain look reset.
  wire apb_rst_n;
  wire core_up_p;
  wire apb_up_c;

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  sync_2ff u_core_seen (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_up_p)
  );

  sync_2ff u_apb_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_up_c)
  );

  wire core_rst_seen_p = ~core_up_p;
  wire apb_rst_seen_c  = ~apb_up_c;

  // HANDSHAKE SYNCHRONIZERS
  reg  req_p;
  reg  ack_c;
  wire req_c;
  wire ack_p;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_p),
    .q     (req_c)
  );

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack_c),
    .q     (ack_p)
  );

  // PCLK SIDE
  // An access is taken at the end of its setup phase, or at the first edge
  // out of reset if its setup phase fell into the reset.
  reg        pending_p;
  reg        pready_p;
  reg        pslverr_p;
  reg [31:0] prdata_p;

  wire start_p = psel & ~pending_p & ~pready_p;

  // Holding registers, stable while req_p is up
  wire        hold_clk;
  reg  [9:0]  hold_addr;
  reg         hold_write;
  reg  [31:0] hold_wdata;

  clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (start_p),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_addr  <= paddr;
    hold_write <= pwrite;
    hold_wdata <= pwdata;
  end

  // Read result and error flag, stable while ack_c is up
  reg [31:0] result_data;
  reg        result_error;

  always @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending_p <= 1'b0;
      req_p     <= 1'b0;
      pready_p  <= 1'b0;
      pslverr_p <= 1'b0;
      prdata_p  <= 32'd0;
    end else begin
      pready_p  <= 1'b0;
      pslverr_p <= 1'b0;

      // new access
      if (start_p) begin
        if (core_rst_seen_p) begin
          pready_p  <= 1'b1;
          pslverr_p <= 1'b1;
          prdata_p  <= 32'd0;
        end else begin
          pending_p <= 1'b1;
          req_p     <= ~ack_p;
        end
      end

      // access in flight
      if (pending_p) begin
        if (core_rst_seen_p) begin
          pending_p <= 1'b0;
          req_p     <= 1'b0;
          pready_p  <= 1'b1;
          pslverr_p <= 1'b1;
          prdata_p  <= 32'd0;
        end else if (req_p & ack_p) begin
          pending_p <= 1'b0;
          req_p     <= 1'b0;
          pready_p  <= 1'b1;
          pslverr_p <= result_error;
          prdata_p  <= result_data;
        end else if (~req_p & ~ack_p) begin
          req_p     <= 1'b1;
        end
      end
    end
  end

  assign pready  = pready_p;
  assign pslverr = pslverr_p;
  assign prdata  = prdata_p;

  // CLK SIDE
  wire execute = req_c & ~ack_c & ~apb_rst_seen_c;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_c <= 1'b0;
    end else if (apb_rst_seen_c | ~req_c) begin
      ack_c <= 1'b0;
    end else if (execute) begin
      ack_c <= 1'b1;
    end
  end

  // REGISTER FILE
  reg [3:0]  iter_q;
  reg [15:0] blocks_q;
  reg [15:0] reject_q;
  reg [15:0] drop_q;
  reg [15:0] abort_q;

  wire sel_id     = hold_addr == 10'd0;
  wire sel_iter   = hold_addr == 10'd1;
  wire sel_status = hold_addr == 10'd2;
  wire sel_blocks = hold_addr == 10'd3;
  wire sel_reject = hold_addr == 10'd4;
  wire sel_drop   = hold_addr == 10'd5;
  wire sel_abort  = hold_addr == 10'd6;
  wire mapped     = sel_id | sel_iter | sel_status | sel_blocks | sel_reject | sel_drop | sel_abort;

  wire iter_legal = (hold_wdata != 32'd0) & (hold_wdata <= 32'd8);
  wire iter_write = execute & hold_write & sel_iter & iter_legal;

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_iter) begin
      read_value = {28'd0, iter_q};
    end
    if (sel_status) begin
      read_value = {27'd0, status};
    end
    if (sel_blocks) begin
      read_value = {16'd0, blocks_q};
    end
    if (sel_reject) begin
      read_value = {16'd0, reject_q};
    end
    if (sel_drop) begin
      read_value = {16'd0, drop_q};
    end
    if (sel_abort) begin
      read_value = {16'd0, abort_q};
    end
  end

  // Writes always report through result_error; a legal ITER write is the only
  // write without an error.
  wire access_error = hold_write ? ~(sel_iter & iter_legal) : ~mapped;

  wire result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (execute),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always @(posedge result_clk) begin
    result_data  <= hold_write ? 32'd0 : read_value;
    result_error <= access_error;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_q <= 4'd6;
    end else if (iter_write) begin
      iter_q <= hold_wdata[3:0];
    end
  end

  // EVENT COUNTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_q <= 16'd0;
      reject_q <= 16'd0;
      drop_q   <= 16'd0;
      abort_q  <= 16'd0;
    end else begin
      if (count_block) begin
        blocks_q <= blocks_q + 16'd1;
      end
      if (count_reject) begin
        reject_q <= reject_q + 16'd1;
      end
      if (count_drop) begin
        drop_q <= drop_q + 16'd1;
      end
      if (count_abort) begin
        abort_q <= abort_q + 16'd1;
      end
    end
  end

  assign iter_count = iter_q;

endmodule
