// Decoded output: reads the packed hard decisions and sends them 8 bits a beat.
module dec_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // block hand-over from the sequencer
  input  wire         start,          // one cycle, with size
  input  wire [9:0]   size,           // S of the block to send
  output wire         busy,
  output wire         block_done,     // one cycle, last beat taken

  // hard-decision reads, port A
  output wire         rd_en,
  output wire [9:0]   rd_addr,
  output wire [2:0]   rd_bank,
  input  wire [255:0] rd_data,        // bank b at [32b+31:32b], 3 cycles after the request

  // stream
  output wire         dec_valid,
  input  wire         dec_ready,
  output wire [7:0]   dec_data,
  output wire         dec_last
);

  localparam [9:0] HARD_BASE = 10'd768;

  // BLOCK SIZE
  // Own copy of S, since the next header is taken while this block is sent
  reg  [9:0] size_q;
  reg        busy_q;

  wire [4:0] words_last = size_q[9:5] + {4'd0, size_q[4:0] != 5'd0} - 5'd1;
  wire [5:0] bits_last  = (size_q[4:0] == 5'd0) ? 6'd32 : {1'b0, size_q[4:0]};

  // READ REQUESTS
  // One bank after the other, words 768 on, with at most four words
  // requested and not yet taken by the packer.
  reg        fetching;
  reg  [2:0] bank_index;
  reg  [4:0] word_index;
  reg  [2:0] held;                    // words requested and not yet packed
  reg        req_q;
  reg  [9:0] req_addr_q;
  reg  [2:0] req_bank_q;
  reg  [5:0] req_bits_q;

  wire fetch     = fetching & (held != 3'd4);
  wire word_last = word_index == words_last;
  wire pop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching   <= 1'b0;
      bank_index <= 3'd0;
      word_index <= 5'd0;
      held       <= 3'd0;
      req_q      <= 1'b0;
    end else begin
      req_q <= fetch;
      if (start) begin
        fetching   <= 1'b1;
        bank_index <= 3'd0;
        word_index <= 5'd0;
      end else if (fetch) begin
        if (word_last) begin
          word_index <= 5'd0;
          bank_index <= bank_index + 3'd1;
          if (bank_index == 3'd7) begin
            fetching <= 1'b0;
          end
        end else begin
          word_index <= word_index + 5'd1;
        end
      end
      held <= held + {2'd0, fetch} - {2'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (fetch) begin
      req_addr_q <= HARD_BASE + {5'd0, word_index};
      req_bank_q <= bank_index;
      req_bits_q <= word_last ? bits_last : 6'd32;
    end
  end

  assign rd_en   = req_q;
  assign rd_addr = req_addr_q;
  assign rd_bank = req_bank_q;

  // RETURN TAGS
  reg [2:0] tag_valid;
  reg [2:0] tag_bank [0:2];
  reg [5:0] tag_bits [0:2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], req_q};
    end
  end

  always @(posedge clk) begin
    tag_bank[0] <= req_bank_q;
    tag_bits[0] <= req_bits_q;
    tag_bank[1] <= tag_bank[0];
    tag_bits[1] <= tag_bits[0];
    tag_bank[2] <= tag_bank[1];
    tag_bits[2] <= tag_bits[1];
  end

  // WORD QUEUE
  // Bits past the end of a segment were never written, so they are masked.
  wire [31:0] word_data = rd_data[32*tag_bank[2] +: 32];
  wire [31:0] word_mask = (tag_bits[2] == 6'd32) ? 32'hFFFF_FFFF : ((32'd1 << tag_bits[2][4:0]) - 32'd1);
  wire        capture   = tag_valid[2];

  reg  [1:0]  write_ptr;
  reg  [1:0]  read_ptr;
  reg  [31:0] queue_data [0:3];
  reg  [5:0]  queue_bits [0:3];
  wire        queue_clk;

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always @(posedge queue_clk) begin
    queue_data[write_ptr] <= word_data & word_mask;
    queue_bits[write_ptr] <= tag_bits[2];
  end

  // words in the queue: requested words whose data has come back
  reg [2:0] queued;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      queued    <= 3'd0;
    end else begin
      if (capture) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      queued <= queued + {2'd0, capture} - {2'd0, pop};
    end
  end

  // PACKER
  // A byte is formed from the leftover part (fewer than 8 bits), the current
  // word and, when those two hold fewer than 8 bits, the head of the queue.
  // Every shift is by at most 8, so no wide shifter sits in the loop. Bits
  // above each valid count are kept at zero, since the pieces are ORed.
  reg  [31:0] cur_word;
  reg  [5:0]  cur_bits;
  reg  [6:0]  part;
  reg  [2:0]  part_bits;
  reg  [9:0]  beat_count;
  reg         skid_valid;

  wire [31:0] head_data  = queue_data[read_ptr];
  wire [5:0]  head_bits  = queue_bits[read_ptr];
  wire        head_valid = queued != 3'd0;

  wire [6:0]  held_bits  = {1'b0, cur_bits} + {4'd0, part_bits};
  wire [2:0]  held_low   = held_bits[2:0];
  wire        from_cur   = held_bits >= 7'd8;
  wire [6:0]  with_head  = {4'd0, held_low} + {1'b0, head_bits};
  wire        from_head  = ~from_cur & head_valid & (with_head >= 7'd8);
  wire        byte_ready = from_cur | from_head;
  wire        emit       = byte_ready & ~skid_valid;
  wire        gather     = ~byte_ready;

  wire [7:0]  low_bits   = {1'b0, part} | (cur_word[7:0] << part_bits);
  wire [7:0]  head_low   = head_data[7:0] << held_low;
  wire [7:0]  byte_value = from_cur ? low_bits : (low_bits | head_low);
  wire        emit_last  = beat_count == (size_q - 10'd1);

  // bits left after a byte taken from part and the current word
  wire [3:0]  cur_take   = 4'd8 - {1'b0, part_bits};
  wire [31:0] cur_rest   = cur_word >> cur_take;
  wire [5:0]  cur_left   = cur_bits - {2'd0, cur_take};

  // bits left of the head after a byte that it completes
  wire [3:0]  head_take  = 4'd8 - {1'b0, held_low};
  wire [31:0] head_rest  = head_data >> head_take;
  wire [5:0]  head_left  = head_bits - {2'd0, head_take};

  wire        cur_done   = emit & from_cur & (cur_left == 6'd0);

  assign pop = head_valid & ((emit & from_head) | cur_done | gather);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_word   <= 32'd0;
      cur_bits   <= 6'd0;
      part       <= 7'd0;
      part_bits  <= 3'd0;
      beat_count <= 10'd0;
    end else begin
      if (emit) begin
        part      <= 7'd0;
        part_bits <= 3'd0;
      end else if (gather) begin
        part      <= low_bits[6:0];
        part_bits <= held_low;
      end

      if (emit & from_head) begin
        cur_word <= head_rest;
        cur_bits <= head_left;
      end else if (pop) begin
        cur_word <= head_data;
        cur_bits <= head_bits;
      end else if (emit) begin
        cur_word <= cur_rest;
        cur_bits <= cur_left;
      end else if (gather) begin
        cur_word <= 32'd0;
        cur_bits <= 6'd0;
      end

      if (start) begin
        beat_count <= 10'd0;
      end else if (emit) begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // dec_ready only steers these few flops.
  reg       out_valid;
  reg [7:0] out_data;
  reg       out_last;
  reg [7:0] skid_data;
  reg       skid_last;

  wire out_free = ~out_valid | dec_ready;
  wire taken    = out_valid & dec_ready & out_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | emit;
      out_last   <= skid_valid ? skid_last : (emit & emit_last);
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : byte_value;
    end
    if (emit) begin
      skid_data <= byte_value;
      skid_last <= emit_last;
    end
  end

  assign dec_valid = out_valid;
  assign dec_data  = out_data;
  assign dec_last  = out_last;

  // BLOCK STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (taken) begin
      busy_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      size_q <= size;
    end
  end

  reg done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= taken;
    end
  end

  assign busy       = busy_q;
  assign block_done = done_q;

endmodule
