`timescale 1ns / 1ps

module store_check #(
  parameter int WIN = 16,
  parameter int ENGINE = 0
) (
  input logic              clk,
  input logic              rst_n,
  input logic [4*WIN-1:0]  window_enable,   // bank * WIN + entry
  input logic [60*WIN-1:0] window_entries,
  input logic [14:0]       write_word,
  input logic [WIN-1:0]    alpha_enable,
  input logic [77*WIN-1:0] alpha_entries,
  input logic [76:0]       alpha_norm,
  input logic [1:0]        bank,
  input logic [19:0]       read_offset,     // per bank
  input logic [4:0]        bwd_addr,
  input logic              alpha_bypass,
  input logic              dummy_run_q,
  input logic              fwd_run_q,
  input logic              bwd_run_q,
  input logic              bwd_load_q,
  input logic              bwd_edge_q
);

  localparam int WINDOW_SIZE = 4 * WIN;
  localparam int REPORT_MAX = 10;

  int errors = 0;
  int window_writes[WINDOW_SIZE];
  int alpha_writes[WIN];
  int dummy_reads = 0;
  int forward_reads = 0;
  int backward_reads = 0;
  int alpha_reads = 0;

  function automatic void fail(input string text);
    if (errors < REPORT_MAX) begin
      $error("engine %0d: %s", ENGINE, text);
    end
    errors++;
  endfunction

  function automatic string finding(input logic written);
    if (written) begin
      return "not its write word";
    end
    return "changed without its enable from";
  endfunction

  // The enables and write data are sampled at the falling edge, where they
  // hold the values that the next rising edge stores. The entries are read at
  // the falling edge after it. A wrong entry is taken into the model, so that
  // each fault is reported once.
  logic [14:0]             window_model[WINDOW_SIZE];
  logic [76:0]             alpha_model[WIN];
  logic [WINDOW_SIZE-1:0]  window_write_q;
  logic [WIN-1:0]          alpha_write_q;
  logic [14:0]             write_word_q;
  logic [76:0]             alpha_norm_q;
  bit                      primed = 1'b0;

  logic [4:0] dummy_offset_q;
  logic [4:0] forward_offset_q;
  logic [4:0] backward_offset_q;
  logic [4:0] alpha_index_q;
  logic       alpha_array_q;
  wire  [1:0] dummy_bank = bank - 2'd1;
  wire  [1:0] forward_bank = bank - 2'd2;
  wire  [1:0] backward_bank = bank + 2'd1;

  initial begin
    foreach (window_writes[i]) window_writes[i] = 0;
    foreach (alpha_writes[i]) alpha_writes[i] = 0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      primed = 1'b0;
    end else begin
      if (primed) begin
        // WINDOW STORES
        for (int i = 0; i < WINDOW_SIZE; i++) begin
          if (window_write_q[i]) begin
            window_model[i] = write_word_q;
            window_writes[i]++;
          end
          if (window_entries[15 * i +: 15] !== window_model[i]) begin
            fail($sformatf("window bank %0d entry %0d holds %h, %s %h", i / WIN, i % WIN, window_entries[15 * i +: 15],
                           finding(window_write_q[i]), window_model[i]));
            window_model[i] = window_entries[15 * i +: 15];
          end
        end

        // ALPHA STORE
        for (int i = 0; i < WIN; i++) begin
          if (alpha_write_q[i]) begin
            alpha_model[i] = alpha_norm_q;
            alpha_writes[i]++;
          end
          if (alpha_entries[77 * i +: 77] !== alpha_model[i]) begin
            fail($sformatf("alpha entry %0d holds %h, %s %h", i, alpha_entries[77 * i +: 77],
                           finding(alpha_write_q[i]), alpha_model[i]));
            alpha_model[i] = alpha_entries[77 * i +: 77];
          end
        end

        // READ INDICES
        // A read of the previous cycle reaches a recursion through its
        // registers, and is used when that recursion runs in this cycle. The
        // dummy's result also loads the backward recursion at a slot start.
        if (dummy_run_q | (bwd_load_q & ~bwd_edge_q)) begin
          dummy_reads++;
          if ((dummy_offset_q < WIN) !== 1'b1) fail($sformatf("dummy read index %0d used, past the window", dummy_offset_q));
        end
        if (fwd_run_q) begin
          forward_reads++;
          if ((forward_offset_q < WIN) !== 1'b1) fail($sformatf("forward read index %0d used, past the window", forward_offset_q));
        end
        if (bwd_run_q) begin
          backward_reads++;
          if ((backward_offset_q < WIN) !== 1'b1) fail($sformatf("backward read index %0d used, past the window", backward_offset_q));
        end
        if (bwd_run_q && alpha_array_q) begin
          alpha_reads++;
          if ((alpha_index_q < WIN) !== 1'b1) fail($sformatf("alpha read index %0d used, past the window", alpha_index_q));
        end
      end else begin
        foreach (window_model[i]) window_model[i] = window_entries[15 * i +: 15];
        foreach (alpha_model[i]) alpha_model[i] = alpha_entries[77 * i +: 77];
        primed = 1'b1;
      end

      // ENABLES OF THE NEXT EDGE
      if ($countones(window_enable) > 1 || $isunknown(window_enable)) begin
        fail($sformatf("window store enables %b", window_enable));
      end
      if ($countones(alpha_enable) > 1 || $isunknown(alpha_enable)) begin
        fail($sformatf("alpha store enables %b", alpha_enable));
      end
      window_write_q = window_enable;
      alpha_write_q = alpha_enable;
      write_word_q = write_word;
      alpha_norm_q = alpha_norm;

      dummy_offset_q = read_offset[5 * dummy_bank +: 5];
      forward_offset_q = read_offset[5 * forward_bank +: 5];
      backward_offset_q = read_offset[5 * backward_bank +: 5];
      alpha_index_q = bwd_addr;
      alpha_array_q = ~alpha_bypass;
    end
  end

  function automatic int unwritten();
    int count = 0;
    foreach (window_writes[i]) count += (window_writes[i] == 0);
    foreach (alpha_writes[i]) count += (alpha_writes[i] == 0);
    return count;
  endfunction

  function automatic int total(input bit alpha);
    int count = 0;
    if (alpha) begin
      foreach (alpha_writes[i]) count += alpha_writes[i];
    end else begin
      foreach (window_writes[i]) count += window_writes[i];
    end
    return count;
  endfunction

  function automatic bit covered();
    return unwritten() == 0 && dummy_reads > 0 && forward_reads > 0 && backward_reads > 0 && alpha_reads > 0;
  endfunction

  function automatic void summary();
    $display("engine %0d: %0d window and %0d alpha writes, %0d entries never written; used reads dummy %0d, forward %0d, backward %0d, alpha %0d; %0d errors",
             ENGINE, total(1'b0), total(1'b1), unwritten(), dummy_reads, forward_reads, backward_reads, alpha_reads, errors);
  endfunction

endmodule

// Both engines of the partition bench, with every entry of their window and
// alpha stores held against a model of the ungated write word.
`define STORE_TAPS(PATH, INDEX) \
  wire [4*WIN-1:0]  window_enable; \
  wire [60*WIN-1:0] window_entries; \
  wire [WIN-1:0]    alpha_enable; \
  wire [77*WIN-1:0] alpha_entries; \
  wire [19:0]       read_offset; \
  for (genvar b = 0; b < 4; b++) begin : g_bank \
    assign read_offset[5 * b +: 5] = PATH.g_bank[b].read_offset; \
    for (genvar e = 0; e < WIN; e++) begin : g_entry \
      assign window_enable[WIN * b + e] = PATH.g_bank[b].g_entry[e].u_gate.enable; \
      assign window_entries[15 * (WIN * b + e) +: 15] = PATH.g_bank[b].g_entry[e].word; \
    end \
  end \
  for (genvar e = 0; e < WIN; e++) begin : g_alpha \
    assign alpha_enable[e] = PATH.g_alpha[e].u_gate.enable; \
    assign alpha_entries[77 * e +: 77] = PATH.g_alpha[e].word; \
  end \
  store_check #(.WIN(WIN), .ENGINE(INDEX)) u_check ( \
    .clk            (PATH.clk), \
    .rst_n          (PATH.rst_n), \
    .window_enable  (window_enable), \
    .window_entries (window_entries), \
    .write_word     (PATH.write_word), \
    .alpha_enable   (alpha_enable), \
    .alpha_entries  (alpha_entries), \
    .alpha_norm     (PATH.alpha_norm), \
    .bank           (PATH.bank), \
    .read_offset    (read_offset), \
    .bwd_addr       (PATH.bwd_addr), \
    .alpha_bypass   (PATH.alpha_bypass), \
    .dummy_run_q    (PATH.dummy_run_q), \
    .fwd_run_q      (PATH.fwd_run_q), \
    .bwd_run_q      (PATH.bwd_run_q), \
    .bwd_load_q     (PATH.bwd_load_q), \
    .bwd_edge_q     (PATH.bwd_edge_q) \
  );

module store_groups_tb #(
  parameter int WIN = 16
);

  siso_pair_tb #(.WIN(WIN)) bench ();

  if (1) begin : g_engine0
    `STORE_TAPS(bench.dut.u_engine0, 0)
  end

  if (1) begin : g_engine1
    `STORE_TAPS(bench.dut.u_engine1, 1)
  end

  // VERDICT
  // The partition bench ends the run; its own verdict line comes first.
  final begin
    g_engine0.u_check.summary();
    g_engine1.u_check.summary();
    if (g_engine0.u_check.errors == 0 && g_engine1.u_check.errors == 0 &&
        g_engine0.u_check.covered() && g_engine1.u_check.covered()) begin
      $display("STORES PASS");
    end else begin
      $display("STORES FAIL");
    end
  end

endmodule
