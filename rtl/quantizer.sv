// Quantization of DCT coefficients by reciprocals from the quantization table.
module quantizer #(
  parameter int TRANSFORM_WIDTH = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            lookup_valid,
  input  logic [5:0]                      lookup_address,
  output logic                            qt_en,
  output logic [5:0]                      qt_addr,
  input  logic [27:0]                     qt_data,
  input  logic                            coefficient_valid,
  input  logic [12*TRANSFORM_WIDTH-1:0]   coefficients,
  input  logic [2:0]                      coefficient_column,
  input  logic                            coefficient_last,
  output logic                            value_valid,
  output logic [12*TRANSFORM_WIDTH-1:0]   values,        // per lane {nonzero, sign, magnitude[9:0]}
  output logic [2:0]                      value_column,
  output logic                            value_last
);

  // The product |F| x r + 4096 has 25 bits, and the scaled magnitude is bits 24 to 13.
  localparam int PRODUCT_BITS = 25;
  localparam int SHIFT = 13;
  localparam int ROWS = 13;

  typedef logic [PRODUCT_BITS-1:0] word_t;
  typedef word_t rows_t [ROWS];

  // Carry-save reduction, three rows into two a level, until at most target rows are left. With masks set,
  // the rows are masks of the bits that may be one, and so is the result.
  function automatic rows_t compress(input rows_t rows, input int count, input int target, input bit masks);
    rows_t next;
    int    kept;
    for (int level = 0; level < 8; level++) begin
      if (count > target) begin
        kept = 0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            next[kept] = masks ? rows[3 * group] | rows[3 * group + 1] | rows[3 * group + 2]
                               : rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
            next[kept + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2]) |
                              (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
            kept = kept + 2;
          end
        end
        for (int line = 0; line < ROWS; line++) begin
          if (line >= count - count % 3 && line < count) begin
            next[kept] = rows[line];
            kept = kept + 1;
          end
        end
        for (int line = 0; line < ROWS; line++) begin
          rows[line] = (line < kept) ? next[line] : '0;
        end
        count = kept;
      end
    end
    return rows;
  endfunction

  // Synthesis builds a ripple adder for a plain sum, which would not fit after the last carry-save level.
  function automatic word_t prefix_sum(input word_t first, input word_t second);
    word_t generate_bits;
    word_t propagate_bits;
    word_t next_generate;
    word_t next_propagate;
    generate_bits = first & second;
    propagate_bits = first ^ second;
    for (int span = 1; span < PRODUCT_BITS; span = 2 * span) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int bit_index = 0; bit_index < PRODUCT_BITS; bit_index++) begin
        if ((bit_index & span) != 0) begin
          int below;
          below = (bit_index & ~(span - 1)) - 1;
          next_generate[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[below]);
          next_propagate[bit_index] = propagate_bits[bit_index] & propagate_bits[below];
        end
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return (first ^ second) ^ {generate_bits[PRODUCT_BITS-2:0], 1'b0};
  endfunction

  // Rows of a product of the magnitude and a reciprocal, or with all bits set, the masks of the bits that may
  // be one
  function automatic rows_t product_rows(input logic [10:0] magnitude, input logic sign, input logic [13:0] reciprocal);
    rows_t rows;
    rows = '{default: '0};
    for (int line = 0; line < 11; line++) begin
      rows[line] = magnitude[line] ? word_t'(reciprocal) << line : '0;
    end
    rows[11] = sign ? word_t'(reciprocal) : '0;
    rows[12] = word_t'(4096);
    return rows;
  endfunction

  localparam rows_t PARTIAL_MASKS = compress(product_rows('1, 1'b1, '1), ROWS, 3, 1'b1);

  // TABLE READ
  // The column pass registers the address one cycle before its coefficients.
  assign qt_en = lookup_valid;
  assign qt_addr = lookup_address;

  // PIPELINE CONTROL
  logic       magnitude_valid;
  logic [2:0] magnitude_column;
  logic       magnitude_last;
  logic       partial_valid;
  logic [2:0] partial_column;
  logic       partial_last;
  logic       scaled_valid;
  logic [2:0] scaled_column;
  logic       scaled_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      partial_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      magnitude_valid <= coefficient_valid;
      partial_valid <= magnitude_valid;
      scaled_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_valid) begin
      magnitude_column <= coefficient_column;
      magnitude_last <= coefficient_last;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      partial_column <= magnitude_column;
      partial_last <= magnitude_last;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      scaled_column <= partial_column;
      scaled_last <= partial_last;
    end
  end

  // The value stage clamps, and the zig-zag store takes the values straight away.
  assign value_valid = scaled_valid;
  assign value_column = scaled_column;
  assign value_last = scaled_last;

  // RECIPROCALS
  // Lane j of a two-wide pass takes field j of the word. A one-wide pass reads each word twice, even v first.
  logic [13:0] reciprocal [TRANSFORM_WIDTH];

  if (TRANSFORM_WIDTH == 2) begin : g_two_fields
    always_ff @(posedge clk) begin
      if (coefficient_valid) begin
        reciprocal[0] <= qt_data[13:0];
        reciprocal[1] <= qt_data[27:14];
      end
    end
  end else begin : g_one_field
    logic odd_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        odd_row <= 1'b0;
      end else if (coefficient_valid) begin
        odd_row <= ~odd_row;
      end
    end

    always_ff @(posedge clk) begin
      if (coefficient_valid) begin
        reciprocal[0] <= odd_row ? qt_data[27:14] : qt_data[13:0];
      end
    end
  end

  // LANES
  // A negative coefficient is taken in complement, which is its magnitude less one, so the product's
  // rows are one for each bit of that, one with the reciprocal again for a negative coefficient and one
  // for the rounding term. The partial stage reduces them to three. The scaled stage reduces those to two
  // and adds them.
  for (genvar lane = 0; lane < TRANSFORM_WIDTH; lane++) begin : g_lane
    logic signed [11:0] coefficient;
    logic [10:0]        magnitude;
    logic               magnitude_sign;
    rows_t              left;
    word_t              partial [3];
    logic               partial_sign;
    rows_t              three;
    rows_t              two;
    word_t              product;
    logic [11:0]        scaled;
    logic               scaled_sign;
    logic [9:0]         clamped;

    assign coefficient = coefficients[12 * lane +: 12];

    always_ff @(posedge clk) begin
      if (coefficient_valid) begin
        magnitude <= coefficient[10:0] ^ {11{coefficient[11]}};
        magnitude_sign <= coefficient[11];
      end
    end

    // PARTIAL SUMS
    // Bits of the three rows that are zero for every product get no register.
    assign left = compress(product_rows(magnitude, magnitude_sign, reciprocal[lane]), ROWS, 3, 1'b0);

    for (genvar line = 0; line < 3; line++) begin : g_line
      for (genvar bit_index = 0; bit_index < PRODUCT_BITS; bit_index++) begin : g_bit
        if (PARTIAL_MASKS[line][bit_index]) begin : g_kept
          logic kept;

          always_ff @(posedge clk) begin
            if (magnitude_valid) begin
              kept <= left[line][bit_index];
            end
          end

          assign partial[line][bit_index] = kept;
        end else begin : g_zero
          assign partial[line][bit_index] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (magnitude_valid) begin
        partial_sign <= magnitude_sign;
      end
    end

    // SCALED MAGNITUDE
    always_comb begin
      three = '{default: '0};
      for (int line = 0; line < 3; line++) begin
        three[line] = partial[line];
      end
      two = compress(three, 3, 2, 1'b0);
      product = prefix_sum(two[0], two[1]);
    end

    always_ff @(posedge clk) begin
      if (partial_valid) begin
        scaled <= product[PRODUCT_BITS-1:SHIFT];
        scaled_sign <= partial_sign;
      end
    end

    // VALUES
    assign clamped = (scaled[11:10] != 2'b00) ? 10'd1023 : scaled[9:0];
    assign values[12 * lane +: 12] = {clamped != 10'd0, scaled_sign, clamped};
  end

endmodule
