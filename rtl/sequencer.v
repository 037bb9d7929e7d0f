// Decode sequencer: half-iterations of a loaded block and the hand-over to output.
module sequencer (
  input  wire       clk,
  input  wire       rst_n,

  // loaded block
  input  wire       load_done,
  input  wire [9:0] block_size,
  input  wire [8:0] block_f1,
  input  wire [9:0] block_f2,
  output wire       decode_done,
  input  wire [3:0] iter_count,

  // address generator
  output wire       cfg_load,
  output wire [9:0] cfg_size,
  output wire [8:0] cfg_f1,
  output wire [9:0] cfg_f2,
  input  wire       cfg_ready,
  output wire       rd_start,
  output wire       rd_half,
  output wire       rd_last,
  input  wire       wr_busy,

  // partitions
  output wire       seq_start,
  output wire       seq_block,
  output wire       seq_half,
  output wire       seq_last,
  output wire [9:0] seq_size,

  // output
  output wire       out_start,
  output wire [9:0] out_size,
  input  wire       out_busy,

  output wire       decoding
);

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] START  = 2'd1;
  localparam [1:0] LAUNCH = 2'd2;
  localparam [1:0] RUN    = 2'd3;

  reg  [1:0] state;
  reg        pending;                 // a loaded block waits for decoding
  reg  [4:0] half_index;              // half-iterations launched
  reg  [4:0] half_final;              // 2I - 1, latched when the block starts
  reg        busy_seen;               // wr_busy, registered after the long hop

  reg        cfg_load_q;
  reg  [9:0] size_q;
  reg  [8:0] f1_q;
  reg  [9:0] f2_q;
  reg        rd_start_q;
  reg        rd_half_q;
  reg        rd_last_q;
  reg  [1:0] launch_pipe;
  reg        seq_start_q;
  reg        seq_block_q;
  reg        seq_half_q;
  reg        seq_last_q;
  reg        done_q;
  reg  [9:0] out_size_q;

  wire begin_block = (state == IDLE) & pending & ~out_busy;
  wire next_half   = half_index[0];
  wire next_last   = half_index == half_final;
  wire drained     = (state == RUN) & ~busy_seen;
  wire finish      = drained & rd_last_q;
  wire advance     = drained & ~rd_last_q;

  // An interleaved half-iteration also waits for the generator's set-up
  wire launch      = ((state == START) | advance) & (~next_half | cfg_ready);

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      pending     <= 1'b0;
      half_index  <= 5'd0;
      half_final  <= 5'd1;
      busy_seen   <= 1'b0;
      cfg_load_q  <= 1'b0;
      rd_start_q  <= 1'b0;
      rd_half_q   <= 1'b0;
      rd_last_q   <= 1'b0;
      launch_pipe <= 2'd0;
      seq_start_q <= 1'b0;
      seq_block_q <= 1'b0;
      seq_half_q  <= 1'b0;
      seq_last_q  <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      busy_seen   <= wr_busy;
      cfg_load_q  <= begin_block;
      rd_start_q  <= launch;
      launch_pipe <= {launch_pipe[0], rd_start_q};
      seq_start_q <= launch_pipe[1];
      done_q      <= finish;

      if (load_done) begin
        pending <= 1'b1;
      end else if (begin_block) begin
        pending <= 1'b0;
      end

      if (begin_block) begin
        half_final <= {iter_count, 1'b0} - 5'd1;
      end

      // half-iterations launched so far
      if (begin_block) begin
        half_index <= 5'd0;
      end else if (launch) begin
        half_index <= half_index + 5'd1;
      end

      if (launch) begin
        rd_half_q <= next_half;
        rd_last_q <= next_last;
      end

      // partition controls, three edges after the generator start
      if (launch_pipe[1]) begin
        seq_block_q <= half_index == 5'd1;
        seq_half_q  <= rd_half_q;
        seq_last_q  <= rd_last_q;
      end

      case (state)
        IDLE: begin
          if (begin_block) begin
            state <= START;
          end
        end
        START: begin
          if (launch) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (seq_start_q) begin
            state <= RUN;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end else if (launch) begin
            state <= LAUNCH;
          end else if (advance) begin
            state <= START;
          end
        end
      endcase
    end
  end

  // BLOCK PARAMETERS
  always @(posedge clk) begin
    if (begin_block) begin
      size_q <= block_size;
      f1_q   <= block_f1;
      f2_q   <= block_f2;
    end
    if (finish) begin
      out_size_q <= size_q;
    end
  end

  assign decode_done = done_q;
  assign cfg_load    = cfg_load_q;
  assign cfg_size    = size_q;
  assign cfg_f1      = f1_q;
  assign cfg_f2      = f2_q;
  assign rd_start    = rd_start_q;
  assign rd_half     = rd_half_q;
  assign rd_last     = rd_last_q;
  assign seq_start   = seq_start_q;
  assign seq_block   = seq_block_q;
  assign seq_half    = seq_half_q;
  assign seq_last    = seq_last_q;
  assign seq_size    = size_q;
  assign out_start   = done_q;
  assign out_size    = out_size_q;
  // STATUS[1] stays 1 through the hand-over cycle, in which out_start is on
  // its way to the output unit and STATUS[2] is not yet 1.
  assign decoding    = (state != IDLE) | done_q;

endmodule
