// Bit packer that appends codes of up to 48 bits a cycle into 64-bit staging words.
module bit_packer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_valid,
  input  logic [5:0]  sym_len,
  input  logic [47:0] sym_bits,
  input  logic        sym_first,
  input  logic        sym_last,
  input  logic        sym_half,
  input  logic        force_over,   // report the tile over raw, its staging writes unchanged

  output logic        st_we,
  output logic [7:0]  st_addr,
  output logic [63:0] st_wdata,

  output logic        done,
  output logic        done_half,
  output logic [12:0] done_bits,
  output logic        done_over
);

  localparam logic [7:0]  LAST_WORD = 8'd96;   // a result never takes more than 97 words
  localparam logic [13:0] RAW_BITS = 14'd6144;
  localparam logic [12:0] OVER_BITS = 13'd6145;

  // The bus is registered on arrival, so the fill level loop is a 6-bit
  // add from flops. The code is aligned to the top of a 48-bit field in the
  // same stage, and placed into the word by the next stage from registered
  // positions.
  logic         symbol_valid_q;
  logic         symbol_first_q;
  logic         symbol_last_q;
  logic         symbol_half_q;
  logic [5:0]   symbol_len_q;          // 0 in a cycle without a code
  logic [47:0]  symbol_bits_q;

  logic [5:0]   start_fill;
  logic [7:0]   start_word;
  logic [6:0]   end_fill;
  logic [47:0]  aligned;

  logic [5:0]   fill_q;
  logic [7:0]   word_q;
  logic         tile_half_q;

  logic         code_valid_q;
  logic [47:0]  code_q;                // code at the top, zeros below
  logic [5:0]   code_start_q;
  logic [6:0]   code_end_q;
  logic [7:0]   code_word_q;
  logic         code_first_q;
  logic         code_last_q;

  logic [127:0] window;
  logic [63:0]  upper;
  logic         word_done;
  logic         write_now;
  logic         write_word;
  logic [7:0]   final_word;
  logic [13:0]  total;
  logic         total_over;

  logic [63:0]  accumulator_q;
  logic         final_q;
  logic         pad_q;
  logic [6:0]   pad_word_q;
  logic         final_half_q;
  logic [12:0]  final_bits_q;
  logic         final_over_q;

  logic         report_q;
  logic         report_half_q;
  logic [12:0]  report_bits_q;
  logic         report_over_q;

  // BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid_q <= 1'b0;
      symbol_first_q <= 1'b0;
      symbol_last_q <= 1'b0;
      symbol_len_q <= 6'd0;
    end else begin
      symbol_valid_q <= sym_valid;
      symbol_first_q <= sym_valid & sym_first;
      symbol_last_q <= sym_valid & sym_last;
      symbol_len_q <= sym_valid ? sym_len : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      symbol_bits_q <= sym_bits;
      symbol_half_q <= sym_half;
    end
  end

  // FILL LEVEL
  assign start_fill = symbol_first_q ? 6'd0 : fill_q;
  assign start_word = symbol_first_q ? 8'd0 : word_q;
  assign end_fill = {1'b0, start_fill} + {1'b0, symbol_len_q};
  assign aligned = 48'({symbol_bits_q, 48'd0} >> symbol_len_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 6'd0;
      code_end_q <= 7'd0;
      code_valid_q <= 1'b0;
      code_first_q <= 1'b0;
      code_last_q <= 1'b0;
    end else begin
      fill_q <= end_fill[5:0];
      code_end_q <= end_fill;
      code_valid_q <= symbol_valid_q;
      code_first_q <= symbol_first_q;
      code_last_q <= symbol_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid_q) begin
      word_q <= start_word + {7'd0, end_fill[6]};
      code_q <= aligned;
      code_start_q <= start_fill;
      code_word_q <= start_word;
    end
    if (symbol_first_q)
      tile_half_q <= symbol_half_q;
  end

  // WORD ASSEMBLY
  // Between codes the code registers hold the last code, so the accumulator
  // loads only with a code. word_done stays clear between codes, since the
  // code end is then the fill level.
  assign window = {code_q, 80'd0} >> code_start_q;
  assign upper = (code_first_q ? 64'd0 : accumulator_q) | window[127:64];
  assign word_done = code_end_q[6];
  assign write_now = word_done & (code_word_q <= LAST_WORD);
  assign final_word = code_word_q + {7'd0, word_done};
  assign total = {code_word_q, 6'd0} + {7'd0, code_end_q};
  assign total_over = (total > RAW_BITS) | force_over;

  always_ff @(posedge clk) begin
    if (code_valid_q)
      accumulator_q <= word_done ? window[63:0] : upper;
  end

  // FINAL WORD
  // The partial last word goes out in the cycle after the last code, which
  // never writes because the next code opens a tile and fits in one word.
  always_ff @(posedge clk) begin
    if (!rst_n)
      final_q <= 1'b0;
    else
      final_q <= code_last_q;
  end

  // Taken with the last code and read only while final_q is set.
  always_ff @(posedge clk) begin
    if (code_last_q) begin
      pad_q <= (code_end_q[5:0] != 6'd0) & (final_word <= LAST_WORD);
      pad_word_q <= final_word[6:0];
      final_half_q <= tile_half_q;
      final_bits_q <= total_over ? OVER_BITS : total[12:0];
      final_over_q <= total_over;
    end
  end

  // STAGING WRITE
  // Address and data change only with a write. The macro ignores them in
  // other cycles.
  assign write_word = write_now | (final_q & pad_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      st_we <= 1'b0;
    else
      st_we <= write_word;
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      st_addr <= write_now ? {tile_half_q, code_word_q[6:0]} : {final_half_q, pad_word_q};
      st_wdata <= write_now ? upper : accumulator_q;
    end
  end

  // DONE REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_q <= 1'b0;
      done <= 1'b0;
    end else begin
      report_q <= final_q;
      done <= report_q;
    end
  end

  always_ff @(posedge clk) begin
    if (final_q) begin
      report_half_q <= final_half_q;
      report_bits_q <= final_bits_q;
      report_over_q <= final_over_q;
    end
    if (report_q) begin
      done_half <= report_half_q;
      done_bits <= report_bits_q;
      done_over <= report_over_q;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      code_length_in_range: assert (!sym_valid || sym_len <= 6'd48);
      pad_never_meets_word: assert (!(final_q && write_now));
    end
  end

endmodule
