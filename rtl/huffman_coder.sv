// Run/size Huffman coder with DC prediction and zero skipping, one symbol a cycle.
module huffman_coder (
  input  logic        clk,
  input  logic        rst_n,
  output logic        start_half,
  input  logic        start_ready,
  input  logic [2:0]  start_index,
  input  logic        start_staging,
  input  logic [63:1] start_flags,
  input  logic [10:0] start_dc,
  output logic        read_half,
  output logic [63:1] read_select,
  input  logic [10:0] read_value,
  output logic        read_release,
  output logic        ht_en,
  output logic [7:0]  ht_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ht_data,        // entry bits 31:21 and 63:53 are not used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sym_valid,
  output logic [5:0]  sym_len,
  output logic [47:0] sym_bits,
  output logic        sym_first,
  output logic        sym_last,
  output logic        sym_half
);

  typedef enum logic [1:0] {
    KIND_END   = 2'd0,
    KIND_VALUE = 2'd1,
    KIND_ZEROS = 2'd2,
    KIND_DC    = 2'd3
  } kind_t;

  // ZERO SKIPPING
  // The remaining vector holds the nonzero AC positions not yet coded, and above the positions after the
  // last one coded (bits 63:48 are never needed, since only the window below them is tested).
  logic        coding;
  logic [63:1] remaining;
  logic [47:1] above;
  logic [63:1] above_window;
  logic [63:1] beyond_next;
  logic [63:1] next_nonzero;
  logic        window_hit;
  logic        any_left;
  logic        value_symbol;
  logic        zeros_symbol;
  logic        end_symbol;
  logic        block_end;
  logic        dc_symbol;

  assign above_window = {above[47:1], 16'd0};

  // Parallel prefix OR, so that the loop through remaining stays six gates deep.
  logic [63:0] prefix [7];

  always_comb begin
    prefix[0] = {remaining, 1'b0};
    for (int level = 0; level < 6; level++) begin
      prefix[level + 1] = prefix[level] | (prefix[level] << (1 << level));
    end
  end

  assign beyond_next = prefix[6][62:0];

  assign next_nonzero = remaining & ~beyond_next;
  assign window_hit = |(remaining & ~above_window);
  assign any_left = |remaining;
  assign value_symbol = coding & window_hit;
  assign zeros_symbol = coding & ~window_hit & any_left;
  assign end_symbol = coding & ~any_left;
  assign block_end = end_symbol | (value_symbol & next_nonzero[63]);
  assign dc_symbol = ~coding & start_ready;

  // BLOCK STATE
  logic [2:0]  block_index;
  logic        block_staging;
  logic        block_half;
  logic [10:0] predictor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coding <= 1'b0;
      start_half <= 1'b0;
    end else if (dc_symbol) begin
      coding <= 1'b1;
      start_half <= ~start_half;
    end else if (block_end) begin
      coding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dc_symbol) begin
      remaining <= start_flags;
      above <= '1;
      block_index <= start_index;
      block_staging <= start_staging;
      block_half <= start_half;
      predictor <= start_dc;
    end else if (value_symbol) begin
      remaining <= remaining & beyond_next;
      above <= beyond_next[47:1];
    end else if (zeros_symbol) begin
      above <= above_window[47:1];
    end
  end

  // DC DIFFERENCE
  // Both terms are sign and magnitude. Each negation is a complement whose one enters as a carry.
  logic        use_predictor;
  logic [11:0] dc_term;
  logic [11:0] predictor_term;
  logic [1:0]  dc_carry;
  logic [11:0] dc_difference;

  assign use_predictor = ~start_index[2] & (start_index[1:0] != 2'd0);
  assign dc_term = start_dc[10] ? ~{2'b00, start_dc[9:0]} : {2'b00, start_dc[9:0]};
  assign predictor_term = ~use_predictor ? 12'd0 : predictor[10] ? {2'b00, predictor[9:0]} : ~{2'b00, predictor[9:0]};
  assign dc_carry = {1'b0, start_dc[10]} + {1'b0, use_predictor & ~predictor[10]};
  assign dc_difference = dc_term + predictor_term + {10'd0, dc_carry};

  // SYMBOL STAGE
  logic        symbol_valid;
  kind_t       symbol_kind;
  logic [63:1] symbol_select;
  logic        symbol_block_end;
  logic [2:0]  symbol_index;
  logic        symbol_staging;
  logic        symbol_half;
  logic [11:0] symbol_difference;
  logic        symbol_load;

  assign symbol_load = dc_symbol | coding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_kind <= KIND_END;
    end else begin
      symbol_valid <= symbol_load;
      symbol_kind <= dc_symbol ? KIND_DC : value_symbol ? KIND_VALUE : zeros_symbol ? KIND_ZEROS : KIND_END;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_load) begin
      symbol_select <= next_nonzero;
      symbol_difference <= dc_difference;
    end
  end

  always_ff @(posedge clk) begin
    symbol_block_end <= ~dc_symbol & block_end;
    symbol_index <= dc_symbol ? start_index : block_index;
    symbol_staging <= dc_symbol ? start_staging : block_staging;
    symbol_half <= dc_symbol ? start_half : block_half;
  end

  assign read_half = symbol_half;
  assign read_select = symbol_select;
  assign read_release = symbol_valid & symbol_block_end;

  // RUN LENGTH
  logic [5:0] position;
  logic [5:0] last_position;
  logic [3:0] run;

  always_comb begin
    position = 6'd0;
    for (int index = 1; index < 64; index++) begin
      position = position | (6'(index) & {6{symbol_select[index]}});
    end
  end

  assign run = position[3:0] + ~last_position[3:0];

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      if (symbol_kind == KIND_DC) begin
        last_position <= 6'd0;
      end else if (symbol_kind == KIND_VALUE) begin
        last_position <= position;
      end else if (symbol_kind == KIND_ZEROS) begin
        last_position <= last_position + 6'd16;
      end
    end
  end

  // VALUE
  logic        value_sign;
  logic [10:0] value_magnitude;

  always_comb begin
    if (symbol_kind == KIND_DC) begin
      value_sign = symbol_difference[11];
      value_magnitude = symbol_difference[11] ? 11'(-symbol_difference) : symbol_difference[10:0];
    end else if (symbol_kind == KIND_VALUE) begin
      value_sign = read_value[10];
      value_magnitude = {1'b0, read_value[9:0]};
    end else begin
      value_sign = 1'b0;
      value_magnitude = 11'd0;
    end
  end

  // SIZE STAGE
  // The size, table and code stages load in every cycle. sym_len and sym_bits follow them while sym_valid
  // is 0 too, and after a reset in mid-symbol a held amplitude would reach sym_bits.
  logic        size_valid;
  kind_t       size_kind;
  logic [3:0]  size_run;
  logic        size_sign;
  logic [10:0] size_magnitude;
  logic        size_first;
  logic        size_last;
  logic        size_chroma;
  logic        size_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
      size_kind <= KIND_END;
    end else begin
      size_valid <= symbol_valid;
      size_kind <= symbol_kind;
    end
  end

  always_ff @(posedge clk) begin
    size_run <= run;
    size_sign <= value_sign;
    size_magnitude <= value_magnitude;
    size_first <= (symbol_kind == KIND_DC) & (symbol_index == 3'd0);
    size_last <= symbol_block_end & (symbol_index == 3'd5);
    size_chroma <= symbol_index[2];
    size_staging <= symbol_staging;
  end

  logic [3:0] size;
  logic [7:0] address;

  always_comb begin
    size = 4'd0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (size_magnitude[bit_index]) begin
        size = 4'(bit_index + 1);
      end
    end
  end

  always_comb begin
    case (size_kind)
      KIND_DC:    address = {size + 4'd1, 4'd0};
      KIND_VALUE: address = {size_run, size};
      KIND_ZEROS: address = 8'hF0;
      KIND_END:   address = 8'h00;
    endcase
  end

  // TABLE STAGES
  logic [3:0]  table_size;
  logic [10:0] table_amplitude;
  logic        table_first;
  logic        table_last;
  logic        table_chroma;
  logic        table_staging;
  logic        data_valid;
  logic [3:0]  data_size;
  logic [10:0] data_amplitude;
  logic        data_first;
  logic        data_last;
  logic        data_chroma;
  logic        data_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ht_en <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      ht_en <= size_valid;
      data_valid <= ht_en;
    end
  end

  always_ff @(posedge clk) begin
    ht_addr <= address;
    table_size <= size;
    table_amplitude <= size_sign ? ~size_magnitude : size_magnitude;
    table_first <= size_first;
    table_last <= size_last;
    table_chroma <= size_chroma;
    table_staging <= size_staging;
    data_size <= table_size;
    data_amplitude <= table_amplitude;
    data_first <= table_first;
    data_last <= table_last;
    data_chroma <= table_chroma;
    data_staging <= table_staging;
  end

  // CODE STAGE
  logic        code_valid;
  logic [15:0] code;
  logic [4:0]  code_length;
  logic [3:0]  code_size;
  logic [10:0] code_amplitude;
  logic        code_first;
  logic        code_last;
  logic        code_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    code <= data_chroma ? ht_data[47:32] : ht_data[15:0];
    code_length <= data_chroma ? ht_data[52:48] : ht_data[20:16];
    code_size <= data_size;
    code_amplitude <= data_amplitude;
    code_first <= data_first;
    code_last <= data_last;
    code_staging <= data_staging;
  end

  // SYMBOL OUTPUT
  logic [15:0] code_mask;
  logic [10:0] amplitude_mask;
  logic [26:0] symbol_bits;

  assign code_mask = 16'((17'd1 << code_length) - 17'd1);
  assign amplitude_mask = 11'((12'd1 << code_size) - 12'd1);
  assign symbol_bits = ({11'd0, code & code_mask} << code_size) | {16'd0, code_amplitude & amplitude_mask};

  assign sym_bits[47:27] = 21'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    sym_len <= {1'b0, code_length} + {2'b00, code_size};
    sym_bits[26:0] <= symbol_bits;
    sym_first <= code_first;
    sym_last <= code_last;
    sym_half <= code_staging;
  end

endmodule
