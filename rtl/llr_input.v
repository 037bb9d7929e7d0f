// LLR stream input: header check, beat counting and the block load.
module llr_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // stream
  input  wire         llr_valid,
  output wire         llr_ready,
  input  wire         llr_first,
  input  wire [143:0] llr_data,
  input  wire [12:0]  llr_size,
  input  wire [8:0]   llr_f1,
  input  wire [9:0]   llr_f2,

  // systematic writes to the LLR banks, port B
  output wire         load_wr_en,
  output wire [9:0]   load_wr_addr,
  output wire [47:0]  load_wr_ls,     // bank b at [6b+5:6b]

  // parity to the partitions
  output wire         ld_valid,
  output wire [9:0]   ld_addr,
  output wire [95:0]  ld_par,         // engine j at [12j+11:12j]

  // tail beat
  output wire         tail_load,
  output wire [71:0]  tail_values,

  // block hand-over
  output wire         load_done,      // one cycle, the block is complete
  output wire [9:0]   block_size,     // S of the block, held until the next header
  output wire [8:0]   block_f1,
  output wire [9:0]   block_f2,
  input  wire         decode_done,    // one cycle, the banks are free again

  // status and counters
  output wire         loading,
  output wire         header_wait,
  output wire         count_reject,
  output wire         count_drop,
  output wire         count_abort
);

  localparam [1:0] EXPECT  = 2'd0;
  localparam [1:0] LOAD    = 2'd1;
  localparam [1:0] DISCARD = 2'd2;

  // HEADER CHECK
  wire size_legal = ((llr_size >= 13'd40)   & (llr_size <= 13'd512)  & (llr_size[2:0] == 3'd0))
                  | ((llr_size >= 13'd528)  & (llr_size <= 13'd1024) & (llr_size[3:0] == 4'd0))
                  | ((llr_size >= 13'd1056) & (llr_size <= 13'd2048) & (llr_size[4:0] == 5'd0))
                  | ((llr_size >= 13'd2112) & (llr_size <= 13'd6144) & (llr_size[5:0] == 6'd0));

  // BEAT DECISION
  // Beats are decided as they are transferred. llr_ready is low from the
  // tail beat until the sequencer has freed the banks, so every beat that is
  // transferred can be taken at once.
  reg        ready_q;
  reg  [1:0] state;
  reg  [9:0] beat_count;
  reg        tail_next;               // the next block beat is the tail
  reg  [9:0] size_q;
  reg  [8:0] f1_q;
  reg  [9:0] f2_q;
  reg        busy;                    // a loaded block owns the banks

  wire in_loading  = state == LOAD;
  wire accept      = llr_valid & ready_q;
  wire start_block = accept & llr_first & size_legal;
  wire reject      = accept & llr_first & ~size_legal;
  wire abort       = accept & llr_first & in_loading;
  wire block_beat  = accept & ~llr_first & in_loading;
  wire data_beat   = block_beat & ~tail_next;
  wire tail_beat   = block_beat & tail_next;
  wire drop        = accept & ~llr_first & (state == EXPECT);
  wire write_beat  = start_block | data_beat;
  wire busy_next   = (busy & ~decode_done) | tail_beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      state      <= EXPECT;
      busy       <= 1'b0;
      beat_count <= 10'd0;
      tail_next  <= 1'b0;
    end else begin
      ready_q <= ~busy_next;
      busy    <= busy_next;

      if (start_block) begin
        state <= LOAD;
      end else if (reject) begin
        state <= DISCARD;
      end else if (tail_beat) begin
        state <= EXPECT;
      end

      // beat_count is the word of the next data beat. Any header resets it,
      // which keeps the size check off this path.
      if (accept & llr_first) begin
        beat_count <= 10'd1;
        tail_next  <= 1'b0;
      end else if (data_beat) begin
        beat_count <= beat_count + 10'd1;
        tail_next  <= (beat_count + 10'd1) == size_q;
      end
    end
  end

  // BLOCK PARAMETERS
  // Taken from every header; a rejected one leaves them unused
  always @(posedge clk) begin
    if (accept & llr_first) begin
      size_q <= llr_size[12:3];
      f1_q   <= llr_f1;
      f2_q   <= llr_f2;
    end
  end

  // LOAD OUTPUTS
  // Word t goes to every bank and to both parity banks of every engine. The
  // data registers take every transferred beat, the tail included, whose
  // lanes 0 to 3 then feed the tail unit.
  reg         write_q;
  reg         tail_q;
  reg         reject_q;
  reg         drop_q;
  reg         abort_q;
  reg  [9:0]  addr_q;
  wire        data_clk;
  reg  [47:0] ls_q;
  reg  [95:0] par_q;

  integer lane;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      ls_q[6*lane +: 6]    <= llr_data[18*lane +: 6];
      par_q[12*lane +: 12] <= llr_data[18*lane + 6 +: 12];
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      addr_q <= llr_first ? 10'd0 : beat_count;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q  <= 1'b0;
      tail_q   <= 1'b0;
      reject_q <= 1'b0;
      drop_q   <= 1'b0;
      abort_q  <= 1'b0;
    end else begin
      write_q  <= write_beat;
      tail_q   <= tail_beat;
      reject_q <= reject;
      drop_q   <= drop;
      abort_q  <= abort;
    end
  end

  assign llr_ready    = ready_q;
  assign load_wr_en   = write_q;
  assign load_wr_addr = addr_q;
  assign load_wr_ls   = ls_q;
  assign ld_valid     = write_q;
  assign ld_addr      = addr_q;
  assign ld_par       = par_q;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_tail
      assign tail_values[18*m +: 18] = {par_q[12*m +: 12], ls_q[6*m +: 6]};
    end
  endgenerate

  assign tail_load    = tail_q;
  assign load_done    = tail_q;
  assign block_size   = size_q;
  assign block_f1     = f1_q;
  assign block_f2     = f2_q;

  assign loading      = in_loading;
  assign header_wait  = state == EXPECT;
  assign count_reject = reject_q;
  assign count_drop   = drop_q;
  assign count_abort  = abort_q;

endmodule
