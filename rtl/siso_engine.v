// Sliding-window max-log-MAP SISO engine with dummy backward recursion and edge metric exchange.
module siso_engine #(
  parameter WIN = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,         // seq_start as captured by the partition
  input  wire        block,
  input  wire        half,
  input  wire [9:0]  size,
  input  wire [13:0] rd_data,       // [5:0] Ls, [13:6] La
  input  wire [11:0] parity_data,   // [5:0] parity 1, [11:6] parity 2
  input  wire [87:0] alpha_in,
  input  wire [87:0] beta_in,
  output reg  [87:0] alpha_out,
  output reg  [87:0] beta_out,
  output wire        out_valid,
  output wire [7:0]  out_ext,
  output wire        out_hard
);

  localparam [4:0] LAST_STEP = WIN - 1;
  localparam [9:0] WIN_WIDE = WIN;
  localparam       ADDR_BITS = $clog2(WIN);  // entry index of a window (WIN a power of two)

  // START DELAY
  reg start_d1;
  reg start_d2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_d1 <= 1'b0;
      start_d2 <= 1'b0;
    end else begin
      start_d1 <= start;
      start_d2 <= start_d1;
    end
  end

  // INPUT REGISTER
  reg  [8:0] apriori_q;
  wire [5:0] parity_in = half ? parity_data[11:6] : parity_data[5:0];

  always @(posedge clk) begin
    apriori_q <= {{3{rd_data[5]}}, rd_data[5:0]} + {rd_data[13], rd_data[13:6]};
  end

  // SLOT COUNTER
  // Each slot is WIN cycles. The remaining-step counts belong to the window
  // arriving in this slot, the dummy window (one slot older), the forward
  // window (two older) and the backward window (three older).
  reg  [4:0] step;
  reg  [1:0] bank;
  reg  [9:0] rem_in;
  reg  [9:0] rem_dummy;
  reg  [9:0] rem_fwd;
  reg  [9:0] rem_bwd;

  wire       running = (rem_in != 10'd0) | (rem_dummy != 10'd0) | (rem_fwd != 10'd0) | (rem_bwd != 10'd0);
  wire       slot_end = (step == LAST_STEP);
  wire [9:0] rem_in_next = (rem_in > WIN_WIDE) ? rem_in - WIN_WIDE : 10'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
      bank <= 2'd0;
      rem_in <= 10'd0;
      rem_dummy <= 10'd0;
      rem_fwd <= 10'd0;
      rem_bwd <= 10'd0;
    end else if (start_d2) begin
      step <= 5'd0;
      bank <= 2'd0;
      rem_in <= size;
      rem_dummy <= 10'd0;
      rem_fwd <= 10'd0;
      rem_bwd <= 10'd0;
    end else if (running) begin
      if (slot_end) begin
        step <= 5'd0;
        bank <= bank + 2'd1;
        rem_in <= rem_in_next;
        rem_dummy <= rem_in;
        rem_fwd <= rem_dummy;
        rem_bwd <= rem_fwd;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // STEP SCHEDULE
  // Decided one cycle ahead of the recursions, which read the window buffer
  // through the branch metric registers.
  wire [9:0] step_wide = {5'd0, step};
  wire [4:0] len_dummy = (rem_dummy > WIN_WIDE) ? LAST_STEP + 5'd1 : rem_dummy[4:0];
  wire [4:0] len_bwd = (rem_bwd > WIN_WIDE) ? LAST_STEP + 5'd1 : rem_bwd[4:0];
  wire [4:0] dummy_offset = LAST_STEP - step;
  wire [4:0] bwd_offset = len_bwd - 5'd1 - step;
  wire       in_act = step_wide < rem_in;
  wire       dummy_act = dummy_offset < len_dummy;
  wire       fwd_act = step_wide < rem_fwd;
  wire       bwd_act = step < len_bwd;
  wire       dummy_window_last = slot_end ? (rem_in <= WIN_WIDE) : (rem_dummy <= WIN_WIDE);
  wire [4:0] fwd_addr = bank[0] ? dummy_offset : step;
  wire [4:0] bwd_addr = bank[0] ? bwd_offset : LAST_STEP - bwd_offset;

  reg        dummy_run_q;
  reg        dummy_load_q;
  reg        dummy_edge_q;
  reg        fwd_run_q;
  reg        fwd_last_q;
  reg        bwd_run_q;
  reg        bwd_load_q;
  reg        bwd_edge_q;
  reg        bwd_last_q;
  reg  [4:0] fwd_addr_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dummy_run_q <= 1'b0;
      dummy_load_q <= 1'b0;
      dummy_edge_q <= 1'b0;
      fwd_run_q <= 1'b0;
      fwd_last_q <= 1'b0;
      bwd_run_q <= 1'b0;
      bwd_load_q <= 1'b0;
      bwd_edge_q <= 1'b0;
      bwd_last_q <= 1'b0;
      fwd_addr_q <= 5'd0;
    end else begin
      dummy_run_q <= dummy_act;
      dummy_load_q <= slot_end | ~dummy_act;
      dummy_edge_q <= dummy_window_last;
      fwd_run_q <= fwd_act;
      fwd_last_q <= fwd_act & (step_wide + 10'd1 == rem_fwd);
      bwd_run_q <= bwd_act;
      bwd_load_q <= slot_end & running;
      bwd_edge_q <= (rem_fwd <= WIN_WIDE);
      bwd_last_q <= bwd_act & (bwd_offset == 5'd0) & (rem_bwd == size);
      fwd_addr_q <= fwd_addr;
    end
  end

  // WINDOW BUFFER
  // Four windows of {Ls + La, Lp}. In each slot one bank is written and the
  // other three are read by the dummy, forward and backward recursions.
  // Each bank's write data is held at zero unless the bank is written in
  // this cycle: an entry's gated clock rests low, and its scan flop then
  // draws power on every change at D. The select is the bank term of the
  // entries' clock gate enables, so every enabled entry sees the write word.
  wire [14:0] write_word = {apriori_q, parity_in};
  wire [59:0] bank_words;

  genvar bank_index;
  genvar entry;
  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_bank
      localparam [1:0] BANK_ID = bank_index;
      wire [1:0]       role = bank - BANK_ID;
      wire [4:0]       read_offset = (role == 2'd1) ? dummy_offset : ((role == 2'd2) ? step : bwd_offset);
      wire [15*WIN-1:0] words;
      wire             bank_write = in_act & (bank == BANK_ID);
      wire [14:0]      bank_data = write_word & {15{bank_write}};

      for (entry = 0; entry < WIN; entry = entry + 1) begin : g_entry
        localparam [4:0] ENTRY_ID = entry;
        wire       entry_clk;
        reg [14:0] word;

        clock_gate u_gate (
          .clk       (clk),
          .enable    (bank_write & (step == ENTRY_ID)),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always @(posedge entry_clk) begin
          word <= bank_data;
        end

        assign words[15 * entry +: 15] = word;
      end

      // The offset of a recursion at rest can pass the window's end; the
      // read is then unused, and taking the index's low bits keeps it
      // inside the array.
      assign bank_words[15 * bank_index +: 15] = words[15 * read_offset[ADDR_BITS-1:0] +: 15];
    end
  endgenerate

  wire [1:0]  dummy_bank = bank - 2'd1;
  wire [1:0]  fwd_bank = bank - 2'd2;
  wire [1:0]  bwd_bank = bank + 2'd1;
  wire [14:0] dummy_word = bank_words[15 * dummy_bank +: 15];
  wire [14:0] fwd_word = bank_words[15 * fwd_bank +: 15];
  wire [14:0] bwd_word = bank_words[15 * bwd_bank +: 15];

  // BRANCH METRIC REGISTERS
  reg  [8:0] dummy_apriori;
  reg  [5:0] dummy_parity;
  reg  [9:0] dummy_both;
  reg  [8:0] fwd_apriori;
  reg  [5:0] fwd_parity;
  reg  [9:0] fwd_both;
  reg  [8:0] bwd_apriori;
  reg  [5:0] bwd_parity;
  reg  [9:0] bwd_both;

  always @(posedge clk) begin
    dummy_apriori <= dummy_word[14:6];
    dummy_parity <= dummy_word[5:0];
    dummy_both <= {dummy_word[14], dummy_word[14:6]} + {{4{dummy_word[5]}}, dummy_word[5:0]};
    fwd_apriori <= fwd_word[14:6];
    fwd_parity <= fwd_word[5:0];
    fwd_both <= {fwd_word[14], fwd_word[14:6]} + {{4{fwd_word[5]}}, fwd_word[5:0]};
    bwd_apriori <= bwd_word[14:6];
    bwd_parity <= bwd_word[5:0];
    bwd_both <= {bwd_word[14], bwd_word[14:6]} + {{4{bwd_word[5]}}, bwd_word[5:0]};
  end

  // RECURSIONS
  reg  [87:0] alpha_q;
  reg  [87:0] beta_q;
  reg  [87:0] dummy_q;
  wire [87:0] alpha_next;
  wire [87:0] beta_next;
  wire [87:0] dummy_next;
  reg  [87:0] beta_in_q;

  siso_acs #(.BACKWARD(0)) u_fwd_acs (
    .metric_in  (alpha_q),
    .gamma_00   ({fwd_both[9], fwd_both}),
    .gamma_01   ({{2{fwd_apriori[8]}}, fwd_apriori}),
    .gamma_10   ({{5{fwd_parity[5]}}, fwd_parity}),
    .metric_out (alpha_next)
  );

  siso_acs #(.BACKWARD(1)) u_bwd_acs (
    .metric_in  (beta_q),
    .gamma_00   ({bwd_both[9], bwd_both}),
    .gamma_01   ({{2{bwd_apriori[8]}}, bwd_apriori}),
    .gamma_10   ({{5{bwd_parity[5]}}, bwd_parity}),
    .metric_out (beta_next)
  );

  siso_acs #(.BACKWARD(1)) u_dummy_acs (
    .metric_in  (dummy_q),
    .gamma_00   ({dummy_both[9], dummy_both}),
    .gamma_01   ({{2{dummy_apriori[8]}}, dummy_apriori}),
    .gamma_10   ({{5{dummy_parity[5]}}, dummy_parity}),
    .metric_out (dummy_next)
  );

  // The west edge metrics go straight into the forward register, which then
  // rests until the forward recursion reaches window 0.
  always @(posedge clk) begin
    if (start_d1) begin
      alpha_q <= alpha_in;
    end else if (fwd_run_q) begin
      alpha_q <= alpha_next;
    end
  end

  always @(posedge clk) begin
    if (bwd_load_q) begin
      beta_q <= bwd_edge_q ? beta_in_q : dummy_next;
    end else if (bwd_run_q) begin
      beta_q <= beta_next;
    end
  end

  always @(posedge clk) begin
    if (dummy_load_q) begin
      dummy_q <= dummy_edge_q ? beta_in_q : 88'd0;
    end else if (dummy_run_q) begin
      dummy_q <= dummy_next;
    end
  end

  // EAST EDGE INPUT
  wire beta_in_clk;

  clock_gate u_beta_in_gate (
    .clk       (clk),
    .enable    (start_d1),
    .scan_en   (scan_en),
    .gated_clk (beta_in_clk)
  );

  always @(posedge beta_in_clk) begin
    beta_in_q <= beta_in;
  end

  // ALPHA STORE
  // One window of alpha(s) - alpha(0). The address direction alternates per
  // window, so the backward read and the next forward write share an entry
  // in every cycle and the read sees the old word.
  wire [76:0]      alpha_norm;
  wire [77*WIN-1:0] alpha_words;
  wire [WIN/4-1:0]  alpha_group_write;
  wire [77*WIN/4-1:0] alpha_group_data;

  genvar state;
  genvar group;
  generate
    for (state = 1; state < 8; state = state + 1) begin : g_norm
      assign alpha_norm[11 * (state - 1) +: 11] = alpha_q[11 * state +: 11] - alpha_q[10:0];
    end

    // The write data reach each group of four entries only while the
    // forward recursion writes into that group; the group select is the
    // upper part of the entries' clock gate enables.
    for (group = 0; group < WIN / 4; group = group + 1) begin : g_alpha_group
      localparam [2:0] GROUP_ID = group;
      assign alpha_group_write[group] = fwd_run_q & (fwd_addr_q[4:2] == GROUP_ID);
      assign alpha_group_data[77 * group +: 77] = alpha_norm & {77{alpha_group_write[group]}};
    end

    for (entry = 0; entry < WIN; entry = entry + 1) begin : g_alpha
      localparam [1:0] ENTRY_IN_GROUP = entry % 4;
      wire       entry_clk;
      reg [76:0] word;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (alpha_group_write[entry / 4] & (fwd_addr_q[1:0] == ENTRY_IN_GROUP)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= alpha_group_data[77 * (entry / 4) +: 77];
      end

      assign alpha_words[77 * entry +: 77] = word;
    end
  endgenerate

  // The store is read one cycle ahead for the LLR unit. At a slot boundary
  // the entry wanted is the one the forward recursion writes in that very
  // cycle, so it is taken from the write data.
  wire        alpha_bypass = fwd_run_q & (fwd_addr_q == bwd_addr);
  reg  [76:0] alpha_read_q;

  always @(posedge clk) begin
    alpha_read_q <= alpha_bypass ? alpha_norm : alpha_words[77 * bwd_addr[ADDR_BITS-1:0] +: 77];
  end

  // LLR UNIT
  siso_llr u_llr (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (bwd_run_q),
    .alpha_norm (alpha_read_q),
    .beta       (beta_q),
    .parity     (bwd_parity),
    .apriori    (bwd_apriori),
    .out_valid  (out_valid),
    .out_ext    (out_ext),
    .out_hard   (out_hard)
  );

  // EDGE METRIC STORES
  // One alpha and one beta per decoder. A block start clears both, so the
  // first half-iteration of each decoder hands zeros to its neighbors.
  wire clear = start & block;
  wire alpha_store0_clk;
  wire alpha_store1_clk;
  wire beta_store0_clk;
  wire beta_store1_clk;
  wire edge_out_clk;
  reg  [87:0] alpha_store0;
  reg  [87:0] alpha_store1;
  reg  [87:0] beta_store0;
  reg  [87:0] beta_store1;

  clock_gate u_alpha_store0_gate (
    .clk       (clk),
    .enable    (clear | (fwd_last_q & ~half)),
    .scan_en   (scan_en),
    .gated_clk (alpha_store0_clk)
  );

  clock_gate u_alpha_store1_gate (
    .clk       (clk),
    .enable    (clear | (fwd_last_q & half)),
    .scan_en   (scan_en),
    .gated_clk (alpha_store1_clk)
  );

  clock_gate u_beta_store0_gate (
    .clk       (clk),
    .enable    (clear | (bwd_last_q & ~half)),
    .scan_en   (scan_en),
    .gated_clk (beta_store0_clk)
  );

  clock_gate u_beta_store1_gate (
    .clk       (clk),
    .enable    (clear | (bwd_last_q & half)),
    .scan_en   (scan_en),
    .gated_clk (beta_store1_clk)
  );

  clock_gate u_edge_out_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (edge_out_clk)
  );

  always @(posedge alpha_store0_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_store0 <= 88'd0;
    end else begin
      alpha_store0 <= clear ? 88'd0 : alpha_next;
    end
  end

  always @(posedge alpha_store1_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_store1 <= 88'd0;
    end else begin
      alpha_store1 <= clear ? 88'd0 : alpha_next;
    end
  end

  always @(posedge beta_store0_clk or negedge rst_n) begin
    if (!rst_n) begin
      beta_store0 <= 88'd0;
    end else begin
      beta_store0 <= clear ? 88'd0 : beta_next;
    end
  end

  always @(posedge beta_store1_clk or negedge rst_n) begin
    if (!rst_n) begin
      beta_store1 <= 88'd0;
    end else begin
      beta_store1 <= clear ? 88'd0 : beta_next;
    end
  end

  always @(posedge edge_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_out <= 88'd0;
      beta_out <= 88'd0;
    end else if (block) begin
      alpha_out <= 88'd0;
      beta_out <= 88'd0;
    end else begin
      alpha_out <= half ? alpha_store1 : alpha_store0;
      beta_out <= half ? beta_store1 : beta_store0;
    end
  end

endmodule
