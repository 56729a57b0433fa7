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

  // Carry-save reduction, three rows into two a level, until at most target rows are left
  function automatic rows_t compress(input rows_t rows, input int count, input int target);
    rows_t next;
    int    kept;
    for (int level = 0; level < 8; level++) begin
      if (count > target) begin
        kept = 0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            next[kept] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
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
  logic       segment_valid;
  logic [2:0] segment_column;
  logic       segment_last;
  logic       scaled_valid;
  logic [2:0] scaled_column;
  logic       scaled_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      partial_valid <= 1'b0;
      segment_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      magnitude_valid <= coefficient_valid;
      partial_valid <= magnitude_valid;
      segment_valid <= partial_valid;
      scaled_valid <= segment_valid;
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
      segment_column <= partial_column;
      segment_last <= partial_last;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      scaled_column <= segment_column;
      scaled_last <= segment_last;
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
  // for the rounding term. The partial stage reduces them to three. The segment stage reduces those to
  // two and adds them in segments, each both without and with a carry in: below SHIFT only the carries
  // are kept, from segments of five bits, and above it the sums too, from segments of three. The scaled
  // stage picks the sums by the carries.
  localparam int LOW_SEGMENT = 5;
  localparam int HIGH_SEGMENT = 3;
  localparam int LOW_SEGMENTS = (SHIFT + LOW_SEGMENT - 1) / LOW_SEGMENT;
  localparam int HIGH_SEGMENTS = (PRODUCT_BITS - SHIFT + HIGH_SEGMENT - 1) / HIGH_SEGMENT;

  for (genvar lane = 0; lane < TRANSFORM_WIDTH; lane++) begin : g_lane
    logic signed [11:0] coefficient;
    logic [10:0]        magnitude;
    logic               magnitude_sign;
    rows_t              rows;
    rows_t              left;
    word_t              partial [3];
    logic               partial_sign;
    logic               segment_sign;
    rows_t              three;
    rows_t              two;
    logic               low_carry [LOW_SEGMENTS + 1];
    logic               high_carry_plain [HIGH_SEGMENTS + 1];     // with no carry into SHIFT
    logic               high_carry_carried [HIGH_SEGMENTS + 1];   // with a carry into SHIFT
    logic [11:0]        high_total [2];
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
    always_comb begin
      rows = '{default: '0};
      for (int line = 0; line < 11; line++) begin
        rows[line] = magnitude[line] ? word_t'(reciprocal[lane]) << line : '0;
      end
      rows[11] = magnitude_sign ? word_t'(reciprocal[lane]) : '0;
      rows[12] = word_t'(4096);
      left = compress(rows, ROWS, 3);
    end

    always_ff @(posedge clk) begin
      if (magnitude_valid) begin
        for (int line = 0; line < 3; line++) begin
          partial[line] <= left[line];
        end
        partial_sign <= magnitude_sign;
      end
    end

    // SEGMENT SUMS
    always_comb begin
      three = '{default: '0};
      for (int line = 0; line < 3; line++) begin
        three[line] = partial[line];
      end
      two = compress(three, 3, 2);
    end

    assign low_carry[0] = 1'b0;
    assign high_carry_plain[0] = 1'b0;
    assign high_carry_carried[0] = 1'b1;

    always_ff @(posedge clk) begin
      if (partial_valid) begin
        segment_sign <= partial_sign;
      end
    end

    for (genvar part = 0; part < LOW_SEGMENTS; part++) begin : g_low
      localparam int BOTTOM = LOW_SEGMENT * part;
      localparam int WIDTH = (SHIFT - BOTTOM < LOW_SEGMENT) ? SHIFT - BOTTOM : LOW_SEGMENT;
      logic [WIDTH:0] plain_sum;
      logic           plain;

      assign plain_sum = {1'b0, two[0][BOTTOM +: WIDTH]} + {1'b0, two[1][BOTTOM +: WIDTH]};

      always_ff @(posedge clk) begin
        if (partial_valid) begin
          plain <= plain_sum[WIDTH];
        end
      end

      if (part == 0) begin : g_first
        assign low_carry[part + 1] = plain;
      end else begin : g_next
        logic [WIDTH:0] carried_sum;
        logic           carried;

        assign carried_sum = {1'b0, two[0][BOTTOM +: WIDTH]} + {1'b0, two[1][BOTTOM +: WIDTH]} + 1'b1;

        always_ff @(posedge clk) begin
          if (partial_valid) begin
            carried <= carried_sum[WIDTH];
          end
        end

        assign low_carry[part + 1] = low_carry[part] ? carried : plain;
      end
    end

    for (genvar part = 0; part < HIGH_SEGMENTS; part++) begin : g_high
      localparam int BOTTOM = SHIFT + HIGH_SEGMENT * part;
      localparam int WIDTH = (PRODUCT_BITS - BOTTOM < HIGH_SEGMENT) ? PRODUCT_BITS - BOTTOM : HIGH_SEGMENT;
      localparam int KEPT = (part < HIGH_SEGMENTS - 1) ? WIDTH + 1 : WIDTH;   // the top segment's carry goes
      logic [KEPT-1:0] plain;
      logic [KEPT-1:0] carried;

      always_ff @(posedge clk) begin
        if (partial_valid) begin
          plain <= KEPT'({1'b0, two[0][BOTTOM +: WIDTH]} + {1'b0, two[1][BOTTOM +: WIDTH]});
          carried <= KEPT'({1'b0, two[0][BOTTOM +: WIDTH]} + {1'b0, two[1][BOTTOM +: WIDTH]} + 1'b1);
        end
      end

      assign high_total[0][HIGH_SEGMENT * part +: WIDTH] = high_carry_plain[part] ? carried[WIDTH-1:0]
                                                                                   : plain[WIDTH-1:0];
      assign high_total[1][HIGH_SEGMENT * part +: WIDTH] = high_carry_carried[part] ? carried[WIDTH-1:0]
                                                                                     : plain[WIDTH-1:0];

      if (part < HIGH_SEGMENTS - 1) begin : g_carry
        assign high_carry_plain[part + 1] = high_carry_plain[part] ? carried[WIDTH] : plain[WIDTH];
        assign high_carry_carried[part + 1] = high_carry_carried[part] ? carried[WIDTH] : plain[WIDTH];
      end
    end

    // SCALED MAGNITUDE
    // The high segments run both ways while the low carry forms, so that it picks the sum at the end.
    always_ff @(posedge clk) begin
      if (segment_valid) begin
        scaled <= low_carry[LOW_SEGMENTS] ? high_total[1] : high_total[0];
        scaled_sign <= segment_sign;
      end
    end

    // VALUES
    assign clamped = (scaled[11:10] != 2'b00) ? 10'd1023 : scaled[9:0];
    assign values[12 * lane +: 12] = {clamped != 10'd0, scaled_sign, clamped};
  end

endmodule
