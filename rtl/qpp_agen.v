// QPP read and write address generators with the write-side replay buffer.
module qpp_agen #(
  parameter WIN = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cfg_load,
  input  wire [9:0]  cfg_size,
  input  wire [8:0]  cfg_f1,
  input  wire [9:0]  cfg_f2,
  output wire        cfg_ready,
  input  wire        rd_start,
  input  wire        rd_half,
  input  wire        rd_last,
  output wire        rd_valid,
  output wire [9:0]  rd_word,
  output wire [2:0]  rd_q,
  output wire [2:0]  rd_c1,
  output wire [2:0]  rd_c2,
  input  wire        wr_valid,
  output wire [2:0]  wr_q,
  output wire [2:0]  wr_c1,
  output wire [2:0]  wr_c2,
  output wire [6:0]  wr_set,
  output wire        wr_en,
  output wire [9:0]  wr_addr,
  output wire [31:0] wr_mask,
  output wire        wr_hard,
  output wire        wr_busy
);

  // BLOCK CONFIGURATION
  reg [9:0] size_q;
  reg [2:0] f1_low_q;
  reg [2:0] f2_low_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_q   <= 10'd0;
      f1_low_q <= 3'd0;
      f2_low_q <= 3'd0;
    end else if (cfg_load) begin
      size_q   <= cfg_size;
      f1_low_q <= cfg_f1[2:0];
      f2_low_q <= cfg_f2[2:0];
    end
  end

  // SET-UP DIVIDERS
  // d(0) = f1 + f2 and the step increment 2*f2 are divided by S one quotient
  // bit a cycle. The remainder is the word and the quotient modulo 8 the
  // bank, which together are the value modulo K = 8*S.
  wire [10:0] first_step = {2'b00, cfg_f1} + {1'b0, cfg_f2};
  wire [10:0] step_incr  = {cfg_f2, 1'b0};

  reg  [3:0]  div_count;
  reg  [10:0] div_first_num;
  reg  [10:0] div_incr_num;
  reg  [9:0]  div_first_rem;
  reg  [9:0]  div_incr_rem;
  reg  [2:0]  div_first_quo;
  reg  [2:0]  div_incr_quo;
  reg         ready_q;

  wire [10:0] first_trial = {div_first_rem, div_first_num[10]};
  wire [10:0] incr_trial  = {div_incr_rem, div_incr_num[10]};
  wire [11:0] first_diff  = {1'b0, first_trial} - {2'b00, size_q};
  wire [11:0] incr_diff   = {1'b0, incr_trial} - {2'b00, size_q};
  wire        first_fits  = ~first_diff[11];
  wire        incr_fits   = ~incr_diff[11];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_count     <= 4'd0;
      div_first_num <= 11'd0;
      div_incr_num  <= 11'd0;
      div_first_rem <= 10'd0;
      div_incr_rem  <= 10'd0;
      div_first_quo <= 3'd0;
      div_incr_quo  <= 3'd0;
      ready_q       <= 1'b0;
    end else if (cfg_load) begin
      div_count     <= 4'd11;
      div_first_num <= first_step;
      div_incr_num  <= step_incr;
      div_first_rem <= 10'd0;
      div_incr_rem  <= 10'd0;
      ready_q       <= 1'b0;
    end else if (div_count != 4'd0) begin
      div_count     <= div_count - 4'd1;
      div_first_num <= {div_first_num[9:0], 1'b0};
      div_incr_num  <= {div_incr_num[9:0], 1'b0};
      div_first_rem <= first_fits ? first_diff[9:0] : first_trial[9:0];
      div_incr_rem  <= incr_fits ? incr_diff[9:0] : incr_trial[9:0];
      div_first_quo <= {div_first_quo[1:0], first_fits};
      div_incr_quo  <= {div_incr_quo[1:0], incr_fits};
      ready_q       <= (div_count == 4'd1);
    end
  end

  assign cfg_ready = ready_q;

  // c2 = f2*S mod 8, a 3-bit product
  wire [2:0] c2_product = f2_low_q * size_q[2:0];
  wire [2:0] c1_incr    = {f2_low_q[1:0], 1'b0};

  // READ GENERATOR
  // pi(t) and d(t) are kept as (bank, word) pairs with the word below S:
  // pi(t+1) = pi(t) + d(t), d(t+1) = d(t) + 2*f2, each a word add with one
  // conditional subtract of S and a 3-bit bank add taking the carry. The
  // natural order runs the same recursion with d = (0, 1) and no increment.
  reg       running_q;
  reg       half_q;
  reg       last_q;
  reg [9:0] incr_word_q;
  reg [2:0] incr_bank_q;
  reg [2:0] c1_step_q;
  reg [9:0] step_q;
  reg [9:0] word_q;
  reg [2:0] bank_q;
  reg [9:0] delta_word_q;
  reg [2:0] delta_bank_q;
  reg [2:0] c1_q;

  // Sum and sum minus S are formed side by side, the sign of the second
  // picks one.
  wire [10:0] word_sum   = {1'b0, word_q} + {1'b0, delta_word_q};
  wire [11:0] word_diff  = {2'b00, word_q} + {2'b00, delta_word_q} - {2'b00, size_q};
  wire        word_wrap  = ~word_diff[11];
  wire [9:0]  word_next  = word_wrap ? word_diff[9:0] : word_sum[9:0];
  wire [2:0]  bank_next  = bank_q + delta_bank_q + {2'b00, word_wrap};

  wire [10:0] delta_sum  = {1'b0, delta_word_q} + {1'b0, incr_word_q};
  wire [11:0] delta_diff = {2'b00, delta_word_q} + {2'b00, incr_word_q} - {2'b00, size_q};
  wire        delta_wrap = ~delta_diff[11];
  wire [9:0]  delta_next = delta_wrap ? delta_diff[9:0] : delta_sum[9:0];
  wire [2:0]  dbank_next = delta_bank_q + incr_bank_q + {2'b00, delta_wrap};

  wire        final_step = (step_q == size_q - 10'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q    <= 1'b0;
      half_q       <= 1'b0;
      last_q       <= 1'b0;
      incr_word_q  <= 10'd0;
      incr_bank_q  <= 3'd0;
      c1_step_q    <= 3'd0;
      step_q       <= 10'd0;
      word_q       <= 10'd0;
      bank_q       <= 3'd0;
      delta_word_q <= 10'd0;
      delta_bank_q <= 3'd0;
      c1_q         <= 3'd1;
    end else if (rd_start) begin
      running_q    <= 1'b1;
      half_q       <= rd_half;
      last_q       <= rd_last;
      incr_word_q  <= rd_half ? div_incr_rem : 10'd0;
      incr_bank_q  <= rd_half ? div_incr_quo : 3'd0;
      c1_step_q    <= rd_half ? c1_incr : 3'd0;
      step_q       <= 10'd0;
      word_q       <= 10'd0;
      bank_q       <= 3'd0;
      delta_word_q <= rd_half ? div_first_rem : 10'd1;
      delta_bank_q <= rd_half ? div_first_quo : 3'd0;
      c1_q         <= rd_half ? f1_low_q : 3'd1;
    end else if (running_q) begin
      running_q    <= ~final_step;
      step_q       <= step_q + 10'd1;
      word_q       <= word_next;
      bank_q       <= bank_next;
      delta_word_q <= delta_next;
      delta_bank_q <= dbank_next;
      c1_q         <= c1_q + c1_step_q;
    end
  end

  wire [2:0] c2_now = half_q ? c2_product : 3'd0;

  assign rd_valid = running_q;
  assign rd_word  = word_q;
  assign rd_q     = bank_q;
  assign rd_c1    = c1_q;
  assign rd_c2    = c2_now;

  // REPLAY BUFFER
  // Step t of a block is written in place at entry t mod 128, so it is lost
  // after cycle G+t+128. Each entry has its own clock gate, and the write
  // data reaches only the group of eight entries that holds the entry being
  // written, so the other entries' D pins stay still while their clocks are
  // off. Group selects and entry enables are both decoded from cycle_q, so
  // an enabled entry always sees its data. c1 is not kept because it
  // depends only on t mod 4.
  reg  [6:0]  cycle_q;                  // entry written in this cycle

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 7'd0;
    end else if (rd_start) begin
      cycle_q <= 7'd0;
    end else begin
      cycle_q <= cycle_q + 7'd1;
    end
  end

  // group selects and gated write data
  wire [12:0] write_data = {bank_q, word_q};
  wire [15:0] group_select;
  wire [12:0] group_data [0:15];

  genvar group;
  generate
    for (group = 0; group < 16; group = group + 1) begin : g_group
      localparam [3:0] INDEX = group;

      assign group_select[group] = (cycle_q[6:3] == INDEX);
      assign group_data[group]   = write_data & {13{group_select[group]}};
    end
  endgenerate

  // entries
  wire [12:0] replay [0:127];

  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : g_entry
      localparam [6:0] INDEX = entry;

      wire       entry_clk;
      reg [12:0] value_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (group_select[entry / 8] & (cycle_q[2:0] == INDEX[2:0])),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        value_q <= group_data[entry / 8];
      end

      assign replay[entry] = value_q;
    end
  endgenerate

  // WRITE ORDER
  // The engines return each window from its highest offset down. next_pos
  // is the step whose entry the head loads when the current write is taken,
  // and its entry waits in next_word and next_bank. after_pos is the step
  // after that. The replay is read one write ahead of the head, so that its
  // 128-way multiplexer feeds the waiting entry and never the head itself.
  // The multiplexer's address is a register of its own, read_entry, which
  // holds after_pos mod 128 while the head is valid and the entry of the
  // step below the top of window 0 before the head starts. No logic sits
  // between it and the select lines, since this read is a critical path.
  localparam [10:0] WIN_ONE = WIN;
  localparam [10:0] WIN_TWO = 2 * WIN;

  // top of window 0, taken from S once per block
  reg  [9:0]  first_top_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_top_q <= 10'd0;
    end else begin
      first_top_q <= ({1'b0, size_q} > WIN_ONE) ? (WIN_ONE[9:0] - 10'd1) : (size_q - 10'd1);
    end
  end

  reg         head_valid_q;
  reg         busy_q;
  reg  [9:0]  head_word_q;
  reg  [2:0]  head_bank_q;
  reg  [2:0]  head_c1_q;
  reg  [6:0]  head_set_q;
  reg         next_valid_q;
  reg  [9:0]  next_pos_q;
  reg  [9:0]  next_base_q;
  reg  [9:0]  next_word_q;
  reg  [2:0]  next_bank_q;
  reg         after_valid_q;
  reg  [9:0]  after_pos_q;
  reg  [9:0]  after_base_q;
  reg  [6:0]  read_entry_q;

  // following position after (pos, base)
  function [20:0] follow;
    input [9:0] pos;
    input [9:0] base;
    input [9:0] size;
    reg   [10:0] new_base;
    reg   [10:0] new_end;
    reg   [10:0] top;
    begin
      new_base = {1'b0, base} + WIN_ONE;
      new_end  = {1'b0, base} + WIN_TWO;
      top      = (new_end > {1'b0, size}) ? ({1'b0, size} - 11'd1) : (new_end - 11'd1);
      if (pos != base) begin
        follow = {1'b1, pos - 10'd1, base};
      end else if (new_base < {1'b0, size}) begin
        follow = {1'b1, top[9:0], new_base[9:0]};
      end else begin
        follow = {1'b0, pos, base};
      end
    end
  endfunction

  wire        take          = wr_valid & head_valid_q;
  wire        head_start    = running_q & (step_q == first_top_q);
  wire [20:0] follow_after  = follow(after_pos_q, after_base_q, size_q);
  wire [6:0]  below_top     = first_top_q[6:0] - 7'd1;
  wire [12:0] replay_out    = replay[read_entry_q];
  wire [2:0]  c1_offset     = c1_step_q * {1'b0, next_pos_q[1:0]};
  wire [2:0]  next_c1       = (half_q ? f1_low_q : 3'd1) + c1_offset;
  wire [6:0]  first_set;
  wire [6:0]  next_set;

  // Write network settings are registered with the head, so that the
  // network's select lines come straight from flops.
  net_settings u_first_settings (
    .q        (bank_q),
    .c1       (c1_q),
    .c2       (c2_now),
    .settings (first_set)
  );

  net_settings u_next_settings (
    .q        (next_bank_q),
    .c1       (next_c1),
    .c2       (c2_now),
    .settings (next_set)
  );

  // The head starts at the top of window 0, which has at least five steps
  // for every legal K. The next two writes are the steps read one and two
  // cycles before the top. The first of them is read now from the entry
  // below the top, loaded into read_entry in every cycle without a head.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      head_valid_q  <= 1'b0;
      head_word_q   <= 10'd0;
      head_bank_q   <= 3'd0;
      head_c1_q     <= 3'd1;
      head_set_q    <= 7'd0;
      next_valid_q  <= 1'b0;
      next_pos_q    <= 10'd0;
      next_base_q   <= 10'd0;
      next_word_q   <= 10'd0;
      next_bank_q   <= 3'd0;
      after_valid_q <= 1'b0;
      after_pos_q   <= 10'd0;
      after_base_q  <= 10'd0;
      read_entry_q  <= 7'd0;
    end else if (rd_start) begin
      busy_q        <= 1'b1;
      head_valid_q  <= 1'b0;
      next_valid_q  <= 1'b0;
      after_valid_q <= 1'b0;
      read_entry_q  <= below_top;
    end else if (head_start) begin
      head_valid_q  <= 1'b1;
      head_word_q   <= word_q;
      head_bank_q   <= bank_q;
      head_c1_q     <= c1_q;
      head_set_q    <= first_set;
      next_valid_q  <= 1'b1;
      next_pos_q    <= first_top_q - 10'd1;
      next_base_q   <= 10'd0;
      next_word_q   <= replay_out[9:0];
      next_bank_q   <= replay_out[12:10];
      after_valid_q <= 1'b1;
      after_pos_q   <= first_top_q - 10'd2;
      after_base_q  <= 10'd0;
      read_entry_q  <= first_top_q[6:0] - 7'd2;
    end else if (take) begin
      busy_q        <= next_valid_q;
      head_valid_q  <= next_valid_q;
      head_word_q   <= next_word_q;
      head_bank_q   <= next_bank_q;
      head_c1_q     <= next_c1;
      head_set_q    <= next_set;
      next_valid_q  <= after_valid_q;
      next_pos_q    <= after_pos_q;
      next_base_q   <= after_base_q;
      next_word_q   <= replay_out[9:0];
      next_bank_q   <= replay_out[12:10];
      after_valid_q <= follow_after[20];
      after_pos_q   <= follow_after[19:10];
      after_base_q  <= follow_after[9:0];
      read_entry_q  <= follow_after[16:10];
    end else if (!head_valid_q) begin
      read_entry_q  <= below_top;
    end
  end

  assign wr_q    = head_bank_q;
  assign wr_c1   = head_c1_q;
  assign wr_c2   = c2_now;
  assign wr_set  = head_set_q;
  assign wr_busy = busy_q;

  // BANK WRITE
  // Extrinsics go to bits 13:6 of word w. Hard decisions are packed 32 to a
  // word from word 768 on, one bit written per position.
  reg        wr_en_q;
  reg        wr_hard_q;
  reg [9:0]  wr_addr_q;
  reg [31:0] wr_mask_q;

  wire [31:0] hard_bit = 32'd1 << head_word_q[4:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q   <= 1'b0;
      wr_hard_q <= 1'b0;
      wr_addr_q <= 10'd0;
      wr_mask_q <= 32'd0;
    end else begin
      wr_en_q   <= take;
      wr_hard_q <= last_q;
      wr_addr_q <= last_q ? {5'b11000, head_word_q[9:5]} : head_word_q;
      wr_mask_q <= last_q ? hard_bit : 32'h0000_3FC0;
    end
  end

  assign wr_en   = wr_en_q;
  assign wr_addr = wr_addr_q;
  assign wr_mask = wr_mask_q;
  assign wr_hard = wr_hard_q;

endmodule
