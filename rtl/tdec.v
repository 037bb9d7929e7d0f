// Corcovado-TDEC top level: LLR banks, address generation, network, four partitions and control.
module tdec (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  // LLR input stream
  input  wire         llr_valid,
  input  wire         llr_first,
  output wire         llr_ready,
  input  wire [143:0] llr_data,
  input  wire [12:0]  llr_size,
  input  wire [8:0]   llr_f1,
  input  wire [9:0]   llr_f2,

  // decoded output stream
  output wire         dec_valid,
  output wire         dec_last,
  input  wire         dec_ready,
  output wire [7:0]   dec_data,

  // APB
  input  wire [11:0]  paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,

  // test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  localparam [87:0] START_STATE = {{7{11'h700}}, 11'h000};

  // Chains are stitched after placement
  assign scan_out = 9'd0;

  // CORE RESET
  wire core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // INPUT
  wire         load_wr_en;
  wire [9:0]   load_wr_addr;
  wire [47:0]  load_wr_ls;
  wire         ld_valid;
  wire [9:0]   ld_addr;
  wire [95:0]  ld_par;
  wire         tail_load;
  wire [71:0]  tail_values;
  wire         load_done;
  wire [9:0]   block_size;
  wire [8:0]   block_f1;
  wire [9:0]   block_f2;
  wire         decode_done;
  wire         loading;
  wire         header_wait;
  wire         count_reject;
  wire         count_drop;
  wire         count_abort;

  llr_input u_llr_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_first    (llr_first),
    .llr_data     (llr_data),
    .llr_size     (llr_size),
    .llr_f1       (llr_f1),
    .llr_f2       (llr_f2),
    .load_wr_en   (load_wr_en),
    .load_wr_addr (load_wr_addr),
    .load_wr_ls   (load_wr_ls),
    .ld_valid     (ld_valid),
    .ld_addr      (ld_addr),
    .ld_par       (ld_par),
    .tail_load    (tail_load),
    .tail_values  (tail_values),
    .load_done    (load_done),
    .block_size   (block_size),
    .block_f1     (block_f1),
    .block_f2     (block_f2),
    .decode_done  (decode_done),
    .loading      (loading),
    .header_wait  (header_wait),
    .count_reject (count_reject),
    .count_drop   (count_drop),
    .count_abort  (count_abort)
  );

  // SEQUENCER
  wire [3:0] iter_count;
  wire       cfg_load;
  wire [9:0] cfg_size;
  wire [8:0] cfg_f1;
  wire [9:0] cfg_f2;
  wire       cfg_ready;
  wire       rd_start;
  wire       rd_half;
  wire       rd_last;
  wire       wr_busy;
  wire       seq_start;
  wire       seq_block;
  wire       seq_half;
  wire       seq_last;
  wire [9:0] seq_size;
  wire       out_start;
  wire [9:0] out_size;
  wire       out_busy;
  wire       decoding;

  sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .load_done   (load_done),
    .block_size  (block_size),
    .block_f1    (block_f1),
    .block_f2    (block_f2),
    .decode_done (decode_done),
    .iter_count  (iter_count),
    .cfg_load    (cfg_load),
    .cfg_size    (cfg_size),
    .cfg_f1      (cfg_f1),
    .cfg_f2      (cfg_f2),
    .cfg_ready   (cfg_ready),
    .rd_start    (rd_start),
    .rd_half     (rd_half),
    .rd_last     (rd_last),
    .wr_busy     (wr_busy),
    .seq_start   (seq_start),
    .seq_block   (seq_block),
    .seq_half    (seq_half),
    .seq_last    (seq_last),
    .seq_size    (seq_size),
    .out_start   (out_start),
    .out_size    (out_size),
    .out_busy    (out_busy),
    .decoding    (decoding)
  );

  // TAIL METRICS
  wire [87:0] beta_tail;

  tail_unit u_tail_unit (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (tail_load),
    .tail_values (tail_values),
    .half        (seq_half),
    .beta_tail   (beta_tail)
  );

  // ADDRESS GENERATORS
  wire        agen_rd_valid;
  wire [9:0]  agen_rd_word;
  wire [2:0]  agen_rd_q;
  wire [2:0]  agen_rd_c1;
  wire [2:0]  agen_rd_c2;
  wire        pair_wr_valid [0:3];
  wire [2:0]  agen_wr_q;
  wire [2:0]  agen_wr_c1;
  wire [2:0]  agen_wr_c2;
  wire [6:0]  agen_wr_set;
  wire        agen_wr_en;
  wire [9:0]  agen_wr_addr;
  wire [31:0] agen_wr_mask;
  wire        agen_wr_hard;

  qpp_agen u_qpp_agen (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cfg_load  (cfg_load),
    .cfg_size  (cfg_size),
    .cfg_f1    (cfg_f1),
    .cfg_f2    (cfg_f2),
    .cfg_ready (cfg_ready),
    .rd_start  (rd_start),
    .rd_half   (rd_half),
    .rd_last   (rd_last),
    .rd_valid  (agen_rd_valid),
    .rd_word   (agen_rd_word),
    .rd_q      (agen_rd_q),
    .rd_c1     (agen_rd_c1),
    .rd_c2     (agen_rd_c2),
    .wr_valid  (pair_wr_valid[0]),
    .wr_q      (agen_wr_q),
    .wr_c1     (agen_wr_c1),
    .wr_c2     (agen_wr_c2),
    .wr_set    (agen_wr_set),
    .wr_en     (agen_wr_en),
    .wr_addr   (agen_wr_addr),
    .wr_mask   (agen_wr_mask),
    .wr_hard   (agen_wr_hard),
    .wr_busy   (wr_busy)
  );

  // OUTPUT
  wire         out_rd_en;
  wire [9:0]   out_rd_addr;
  wire [2:0]   out_rd_bank;
  wire [255:0] bank_rd_data;
  wire         block_done;

  dec_output u_dec_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (out_start),
    .size       (out_size),
    .busy       (out_busy),
    .block_done (block_done),
    .rd_en      (out_rd_en),
    .rd_addr    (out_rd_addr),
    .rd_bank    (out_rd_bank),
    .rd_data    (bank_rd_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_last   (dec_last)
  );

  // LLR BANKS
  // Port A serves the engines while decoding and the output otherwise. Port B
  // takes the load while loading and the write-back while decoding; the two
  // never overlap.
  wire [111:0] net_rd_bank_data;
  wire [71:0]  net_wr_bank_data;
  wire [9:0]   bank_rd_addr = out_rd_en ? out_rd_addr : agen_rd_word;
  wire [9:0]   bank_wr_addr = load_wr_en ? load_wr_addr : agen_wr_addr;
  wire         bank_wr_en   = load_wr_en | agen_wr_en;

  wire [255:0] bank_wr_data;
  wire [255:0] bank_wr_mask;
  wire [7:0]   bank_rd_en;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank_port
      wire        hard       = net_wr_bank_data[9*b + 8];
      wire [7:0]  ext        = net_wr_bank_data[9*b +: 8];
      wire [31:0] write_back = agen_wr_hard ? {32{hard}} : {18'd0, ext, 6'd0};

      assign bank_wr_data[32*b +: 32] = load_wr_en ? {26'd0, load_wr_ls[6*b +: 6]} : write_back;
      assign bank_wr_mask[32*b +: 32] = load_wr_en ? 32'h0000_3FFF : agen_wr_mask;
      assign bank_rd_en[b]            = agen_rd_valid | (out_rd_en & (out_rd_bank == b));
      assign net_rd_bank_data[14*b +: 14] = bank_rd_data[32*b +: 14];
    end
  endgenerate

  llr_bank u_bank0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[31:0]),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data[31:0]),
    .wr_mask (bank_wr_mask[31:0])
  );

  llr_bank u_bank1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[63:32]),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data[63:32]),
    .wr_mask (bank_wr_mask[63:32])
  );

  llr_bank u_bank2 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[95:64]),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data[95:64]),
    .wr_mask (bank_wr_mask[95:64])
  );

  llr_bank u_bank3 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[127:96]),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data[127:96]),
    .wr_mask (bank_wr_mask[127:96])
  );

  llr_bank u_bank4 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[4]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[159:128]),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data[159:128]),
    .wr_mask (bank_wr_mask[159:128])
  );

  llr_bank u_bank5 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[5]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[191:160]),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data[191:160]),
    .wr_mask (bank_wr_mask[191:160])
  );

  llr_bank u_bank6 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[6]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[223:192]),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data[223:192]),
    .wr_mask (bank_wr_mask[223:192])
  );

  llr_bank u_bank7 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .rd_en   (bank_rd_en[7]),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[255:224]),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data[255:224]),
    .wr_mask (bank_wr_mask[255:224])
  );

  // NETWORK
  wire [111:0] net_rd_eng_data;
  wire [71:0]  net_wr_eng_data;

  bank_net u_bank_net (
    .clk          (clk),
    .rd_q         (agen_rd_q),
    .rd_c1        (agen_rd_c1),
    .rd_c2        (agen_rd_c2),
    .rd_bank_data (net_rd_bank_data),
    .rd_eng_data  (net_rd_eng_data),
    .wr_set       (agen_wr_set),
    .wr_eng_data  (net_wr_eng_data),
    .wr_bank_data (net_wr_bank_data)
  );

  // PARTITIONS
  // Edge metrics run through the row: alpha west to east, beta east to west.
  // Pair 0 starts from the encoder's zero state and pair 3 ends on the tail.
  wire [87:0] alpha_chain [0:4];
  wire [87:0] beta_chain  [0:4];
  wire [7:0]  scan_chain  [0:4];

  assign alpha_chain[0] = START_STATE;
  assign beta_chain[4]  = beta_tail;
  assign scan_chain[0]  = scan_in[7:0];

  wire [7:0]  pair_wr_ext  [0:7];
  wire        pair_wr_hard [0:7];

  siso_pair u_pair0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .rd_data0       (net_rd_eng_data[13:0]),
    .rd_data1       (net_rd_eng_data[27:14]),
    .wr_valid       (pair_wr_valid[0]),
    .wr_ext0        (pair_wr_ext[0]),
    .wr_ext1        (pair_wr_ext[1]),
    .wr_hard0       (pair_wr_hard[0]),
    .wr_hard1       (pair_wr_hard[1]),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_par0        (ld_par[11:0]),
    .ld_par1        (ld_par[23:12]),
    .seq_start      (seq_start),
    .seq_block      (seq_block),
    .seq_half       (seq_half),
    .seq_last       (seq_last),
    .seq_size       (seq_size),
    .west_alpha_in  (alpha_chain[0]),
    .west_beta_out  (beta_chain[0]),
    .east_alpha_out (alpha_chain[1]),
    .east_beta_in   (beta_chain[1])
  );

  siso_pair u_pair1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .rd_data0       (net_rd_eng_data[41:28]),
    .rd_data1       (net_rd_eng_data[55:42]),
    .wr_valid       (pair_wr_valid[1]),
    .wr_ext0        (pair_wr_ext[2]),
    .wr_ext1        (pair_wr_ext[3]),
    .wr_hard0       (pair_wr_hard[2]),
    .wr_hard1       (pair_wr_hard[3]),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_par0        (ld_par[35:24]),
    .ld_par1        (ld_par[47:36]),
    .seq_start      (seq_start),
    .seq_block      (seq_block),
    .seq_half       (seq_half),
    .seq_last       (seq_last),
    .seq_size       (seq_size),
    .west_alpha_in  (alpha_chain[1]),
    .west_beta_out  (beta_chain[1]),
    .east_alpha_out (alpha_chain[2]),
    .east_beta_in   (beta_chain[2])
  );

  siso_pair u_pair2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .rd_data0       (net_rd_eng_data[69:56]),
    .rd_data1       (net_rd_eng_data[83:70]),
    .wr_valid       (pair_wr_valid[2]),
    .wr_ext0        (pair_wr_ext[4]),
    .wr_ext1        (pair_wr_ext[5]),
    .wr_hard0       (pair_wr_hard[4]),
    .wr_hard1       (pair_wr_hard[5]),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_par0        (ld_par[59:48]),
    .ld_par1        (ld_par[71:60]),
    .seq_start      (seq_start),
    .seq_block      (seq_block),
    .seq_half       (seq_half),
    .seq_last       (seq_last),
    .seq_size       (seq_size),
    .west_alpha_in  (alpha_chain[2]),
    .west_beta_out  (beta_chain[2]),
    .east_alpha_out (alpha_chain[3]),
    .east_beta_in   (beta_chain[3])
  );

  siso_pair u_pair3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .rd_data0       (net_rd_eng_data[97:84]),
    .rd_data1       (net_rd_eng_data[111:98]),
    .wr_valid       (pair_wr_valid[3]),
    .wr_ext0        (pair_wr_ext[6]),
    .wr_ext1        (pair_wr_ext[7]),
    .wr_hard0       (pair_wr_hard[6]),
    .wr_hard1       (pair_wr_hard[7]),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_par0        (ld_par[83:72]),
    .ld_par1        (ld_par[95:84]),
    .seq_start      (seq_start),
    .seq_block      (seq_block),
    .seq_half       (seq_half),
    .seq_last       (seq_last),
    .seq_size       (seq_size),
    .west_alpha_in  (alpha_chain[3]),
    .west_beta_out  (beta_chain[3]),
    .east_alpha_out (alpha_chain[4]),
    .east_beta_in   (beta_chain[4])
  );

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_engine_write
      assign net_wr_eng_data[9*j +: 9] = {pair_wr_hard[j], pair_wr_ext[j]};
    end
  endgenerate

  // STEP CHECK
  // The four partitions raise wr_valid in the same cycles for every block, so
  // any difference means that one partition's control has slipped. The flag
  // is held until the core reset; the block in progress is not stopped.
  wire step_all = pair_wr_valid[0] & pair_wr_valid[1] & pair_wr_valid[2] & pair_wr_valid[3];
  wire step_any = pair_wr_valid[0] | pair_wr_valid[1] | pair_wr_valid[2] | pair_wr_valid[3];
  reg  step_fault;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_fault <= 1'b0;
    end else if (step_any & ~step_all) begin
      step_fault <= 1'b1;
    end
  end

  // REGISTERS
  // penable is not needed: an access is taken on psel and completes on pready.
  apb_regs u_apb_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .paddr        (paddr[11:2]),
    .psel         (psel),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .iter_count   (iter_count),
    .status       ({step_fault, header_wait, out_busy, decoding, loading}),
    .count_block  (block_done),
    .count_reject (count_reject),
    .count_drop   (count_drop),
    .count_abort  (count_abort)
  );

endmodule
