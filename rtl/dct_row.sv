// Row pass of the 8x8 forward DCT, TRANSFORM_WIDTH outputs a cycle.
module dct_row #(
  parameter int TRANSFORM_WIDTH = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_enable,
  input  logic [2:0]                      head_pairs,
  input  logic [2:0]                      head_index,
  input  logic                            head_staging,
  output logic [7:0]                      row_select,      // one-hot row to read
  input  logic [63:0]                     row_samples,
  output logic                            head_release,
  input  logic                            store_free,
  output logic                            store_claim,
  output logic [2:0]                      claim_index,
  output logic                            claim_staging,
  output logic                            result_valid,
  output logic [2:0]                      result_row,
  output logic                            result_last,
  output logic [12*TRANSFORM_WIDTH-1:0]   result_values   // lane j is output k = phase x width + j
);

  localparam int PHASE_BITS = (TRANSFORM_WIDTH == 2) ? 2 : 3;
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = '1;

  localparam int SAMPLE_BITS = 8;
  localparam int DIFFERENCE_BITS = SAMPLE_BITS + 1;
  localparam int FOLD_BITS = SAMPLE_BITS + 2;
  localparam int SUM_BITS = 22;
  localparam int SHIFT = 10;
  localparam int ROUND = 512;

  // PRODUCT TERMS
  // Output pair p = k / 2 takes the even output 2p from two slots and the odd output 2p + 1 from four.
  // A slot multiplies by constants written as signed powers of two, so its product is a few shifted rows
  // of its operand. The odd slots always multiply by 2009, 1703, 1138 and 400, and the operand
  // multiplexer brings each the difference that the pair gives it. Even slot A multiplies by 1448 for
  // p = 0 and 2 and by 1892 for p = 1 and 3, slot B by 1448 and 784, and the rows of the second
  // constant take the lines of the first.
  localparam int ODD_ROWS = 17;
  localparam int EVEN_ROWS = 10;
  localparam int ODD_SLOT [ODD_ROWS] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3};
  localparam int ODD_SHIFT [ODD_ROWS] = '{11, 5, 3, 0, 11, 9, 7, 5, 3, 0, 10, 7, 4, 1, 9, 7, 4};
  localparam bit ODD_MINUS [ODD_ROWS] = '{0, 1, 1, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0};
  localparam int EVEN_SLOT [EVEN_ROWS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1};
  localparam int EVEN_SHIFT [2][EVEN_ROWS] = '{'{11, 9, 6, 4, 3, 10, 9, 6, 4, 3},
                                               '{11, 7, 5, 2, 0,  8, 9, 4, 0, 0}};
  localparam bit EVEN_MINUS [2][EVEN_ROWS] = '{'{0, 1, 1, 1, 1, 0, 0, 1, 1, 1},
                                               '{0, 1, 1, 0, 0, 0, 0, 0, 0, 0}};
  localparam bit EVEN_USED [2][EVEN_ROWS] = '{'{1, 1, 1, 1, 1, 1, 1, 1, 1, 1},
                                              '{1, 1, 1, 1, 0, 1, 1, 1, 0, 0}};

  // Operand and sign of each slot by output pair. The folds are g0, g1, h0 and h1 (0 to 3), the
  // differences d0 to d3.
  localparam logic [1:0] EVEN_SOURCE [4][2] = '{'{0, 1}, '{2, 3}, '{0, 1}, '{3, 2}};
  localparam bit EVEN_NEGATE [4][2] = '{'{0, 0}, '{0, 0}, '{0, 1}, '{1, 0}};
  localparam logic [1:0] ODD_SOURCE [4][4] = '{'{0, 1, 2, 3}, '{2, 0, 3, 1}, '{1, 3, 0, 2}, '{3, 2, 1, 0}};
  localparam bit ODD_NEGATE [4][4] = '{'{0, 0, 0, 0}, '{1, 0, 1, 1}, '{1, 0, 0, 0}, '{1, 0, 1, 0}};

  typedef logic [SUM_BITS-1:0] word_t;
  typedef word_t rows_t [ODD_ROWS + 1];

  // ROW CONSTANTS
  // A row holds its operand with the sign bit flipped, which is the operand plus half its range, and in
  // complement if the slot is negated or the term is negative. What that adds comes off in the constant
  // row, with the rounding term.
  function automatic word_t correction(input bit complement, input int width, input int shift);
    word_t offset;
    offset = word_t'(1) << (width - 1 + shift);
    return complement ? (word_t'(1) << shift) - offset : -offset;
  endfunction

  function automatic word_t odd_constant(input logic [1:0] pair);
    word_t total;
    total = word_t'(ROUND);
    for (int term = 0; term < ODD_ROWS; term++) begin
      total = total + correction(ODD_MINUS[term] ^ ODD_NEGATE[pair][ODD_SLOT[term]], DIFFERENCE_BITS,
                                 ODD_SHIFT[term]);
    end
    return total;
  endfunction

  function automatic word_t even_constant(input logic [1:0] pair);
    word_t total;
    total = word_t'(ROUND);
    for (int term = 0; term < EVEN_ROWS; term++) begin
      if (EVEN_USED[pair[0]][term]) begin
        total = total + correction(EVEN_MINUS[pair[0]][term] ^ EVEN_NEGATE[pair][EVEN_SLOT[term]], FOLD_BITS,
                                   EVEN_SHIFT[pair[0]][term]);
      end
    end
    return total;
  endfunction

  // Carry-save reduction, three rows into two a level, until at most target rows are left. With masks set,
  // the rows are masks of the bits that may be one, and so is the result.
  function automatic rows_t compress(input rows_t rows, input int count, input int target, input bit masks);
    rows_t next;
    int    kept;
    for (int level = 0; level < 8; level++) begin
      if (count > target) begin
        kept = 0;
        for (int group = 0; group < (ODD_ROWS + 1) / 3; group++) begin
          if (3 * group + 2 < count) begin
            next[kept] = masks ? rows[3 * group] | rows[3 * group + 1] | rows[3 * group + 2]
                               : rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
            next[kept + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2]) |
                              (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
            kept = kept + 2;
          end
        end
        for (int line = 0; line < ODD_ROWS + 1; line++) begin
          if (line >= count - count % 3 && line < count) begin
            next[kept] = rows[line];
            kept = kept + 1;
          end
        end
        for (int line = 0; line < ODD_ROWS + 1; line++) begin
          rows[line] = (line < kept) ? next[line] : '0;
        end
        count = kept;
      end
    end
    return rows;
  endfunction

  // SEQUENCER
  logic [2:0]            row;
  logic [PHASE_BITS-1:0] phase;
  logic                  row_start;
  logic                  row_available;
  logic                  issue;

  assign row_start = phase == '0;
  assign row_available = (head_pairs > {1'b0, row[2:1]}) & ((row != 3'd0) | store_free);
  assign issue = ~row_start | row_available;
  assign head_release = row_start & row_available & (row == 3'd7);
  assign store_claim = row_start & row_available & (row == 3'd0);
  assign claim_index = head_index;
  assign claim_staging = head_staging;

  // The read select is kept one-hot beside the count, so that no decoder sits before the block store's
  // multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 3'd0;
      row_select <= 8'd1;
      phase <= '0;
    end else if (issue) begin
      phase <= phase + 1'b1;
      if (phase == LAST_PHASE) begin
        row <= row + 3'd1;
        row_select <= {row_select[6:0], row_select[7]};
      end
    end
  end

  // ROW REGISTER
  logic              row_load;
  logic              row_clock;
  logic signed [7:0] sample [8];

  assign row_load = row_start & row_available;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_enable),
    .gclk        (row_clock)
  );

  always_ff @(posedge row_clock) begin
    for (int x = 0; x < 8; x++) begin
      sample[x] <= row_samples[8 * x +: 8];
    end
  end

  // PIPELINE CONTROL
  // The fold stage works once a row, in its first output pair, and holds for the rest.
  // Every stage after them works once an output pair. Control loads with the valid bit of its stage.
  logic       fold_valid;
  logic [1:0] fold_pair;
  logic       fold_first;
  logic [2:0] fold_row;
  logic       fold_last;
  logic       operand_valid;
  logic [1:0] operand_pair;
  logic [2:0] operand_row;
  logic       operand_last;
  logic       partial_valid;
  logic [1:0] partial_pair;
  logic [2:0] partial_row;
  logic       partial_last;
  logic       segment_valid;
  logic [2:0] segment_row;
  logic       segment_last;
  logic       sum_valid;
  logic [2:0] sum_row;
  logic       sum_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      segment_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      fold_valid <= issue;
      operand_valid <= fold_valid;
      partial_valid <= operand_valid;
      segment_valid <= partial_valid;
      sum_valid <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fold_pair <= phase[PHASE_BITS-1 -: 2];
      fold_first <= row_start;
      fold_row <= row;
      fold_last <= (row == 3'd7) & (phase == LAST_PHASE);
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      operand_pair <= fold_pair;
      operand_row <= fold_row;
      operand_last <= fold_last;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_pair <= operand_pair;
      partial_row <= operand_row;
      partial_last <= operand_last;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      segment_row <= partial_row;
      segment_last <= partial_last;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      sum_row <= segment_row;
      sum_last <= segment_last;
    end
  end

  // The sum stage picks the sums, which the transpose store takes straight away.
  assign result_valid = sum_valid;
  assign result_row = sum_row;
  assign result_last = sum_last;

  // At width 1 a cycle makes one output, so only the lane of its parity loads.
  logic operand_odd;
  logic partial_odd;
  logic segment_odd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic sum_odd;                              // read at width 1 only
  /* verilator lint_on UNUSEDSIGNAL */

  if (TRANSFORM_WIDTH == 1) begin : g_one_lane
    logic fold_odd;

    always_ff @(posedge clk) begin
      if (issue) begin
        fold_odd <= phase[0];
      end
      if (fold_valid) begin
        operand_odd <= fold_odd;
      end
      if (operand_valid) begin
        partial_odd <= operand_odd;
      end
      if (partial_valid) begin
        segment_odd <= partial_odd;
      end
      if (segment_valid) begin
        sum_odd <= segment_odd;
      end
    end
  end else begin : g_two_lanes
    assign operand_odd = 1'b0;
    assign partial_odd = 1'b0;
    assign segment_odd = 1'b0;
    assign sum_odd = 1'b0;
  end

  logic operand_load [2];
  logic partial_load [2];
  logic segment_load [2];

  assign operand_load[0] = operand_valid & ~operand_odd;
  assign operand_load[1] = operand_valid & ((TRANSFORM_WIDTH == 2) | operand_odd);
  assign partial_load[0] = partial_valid & ~partial_odd;
  assign partial_load[1] = partial_valid & ((TRANSFORM_WIDTH == 2) | partial_odd);
  assign segment_load[0] = segment_valid & ~segment_odd;
  assign segment_load[1] = segment_valid & ((TRANSFORM_WIDTH == 2) | segment_odd);

  // FOLDS
  // g0 = e0 + e3, g1 = e1 + e2, h0 = e0 - e3 and h1 = e1 - e2 with e = s[x] + s[7 - x], and
  // d = s[x] - s[7 - x], once a row. A fold reduces its four samples, in complement where subtracted,
  // to two rows and adds them with a parallel prefix adder, since synthesis builds a ripple adder for
  // a plain sum.
  function automatic word_t prefix_sum(input word_t first, input word_t second);
    word_t generate_bits;
    word_t propagate_bits;
    word_t next_generate;
    word_t next_propagate;
    generate_bits = first & second;
    propagate_bits = first ^ second;
    for (int span = 1; span < SUM_BITS; span = 2 * span) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int bit_index = span; bit_index < SUM_BITS; bit_index++) begin
        next_generate[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
        next_propagate[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return (first ^ second) ^ {generate_bits[SUM_BITS-2:0], 1'b0};
  endfunction

  function automatic logic [FOLD_BITS-1:0] fold_sum(input logic signed [7:0] first, input logic signed [7:0] second,
                                                    input logic signed [7:0] third, input logic signed [7:0] fourth,
                                                    input bit subtract);
    rows_t rows;
    rows = '{default: '0};
    rows[0] = word_t'(FOLD_BITS'(first));
    rows[1] = word_t'(FOLD_BITS'(second));
    rows[2] = word_t'(FOLD_BITS'(third) ^ {FOLD_BITS{subtract}});
    rows[3] = word_t'(FOLD_BITS'(fourth) ^ {FOLD_BITS{subtract}});
    rows[4] = subtract ? word_t'(2) : '0;
    rows = compress(rows, 5, 2, 1'b0);
    return FOLD_BITS'(prefix_sum(rows[0], rows[1]));
  endfunction

  logic [FOLD_BITS-1:0]       fold [4];
  logic [DIFFERENCE_BITS-1:0] difference [4];

  always_ff @(posedge clk) begin
    if (fold_valid & fold_first) begin
      fold[0] <= fold_sum(sample[0], sample[7], sample[3], sample[4], 1'b0);
      fold[1] <= fold_sum(sample[1], sample[6], sample[2], sample[5], 1'b0);
      fold[2] <= fold_sum(sample[0], sample[7], sample[3], sample[4], 1'b1);
      fold[3] <= fold_sum(sample[1], sample[6], sample[2], sample[5], 1'b1);
      for (int x = 0; x < 4; x++) begin
        difference[x] <= DIFFERENCE_BITS'(sample[x]) - DIFFERENCE_BITS'(sample[7 - x]);
      end
    end
  end

  // OPERANDS
  // Slot A takes g0, h0 for p = 1 and -h1 for p = 3; slot B takes g1, h1 for p = 1, -g1 for p = 2 and h0
  // for p = 3. Each odd slot takes the difference that the pair gives it. A negated operand is taken in
  // complement. The choices are decoded a stage ahead, so that no decoder sits before the multiplexers.
  logic [FOLD_BITS-1:0]       even_operand [2];
  logic [DIFFERENCE_BITS-1:0] odd_operand [4];
  logic [1:0]                 even_source [2];
  logic [1:0]                 even_negate;
  logic [1:0]                 odd_source [4];
  logic [3:0]                 odd_negate;

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      for (int slot = 0; slot < 2; slot++) begin
        even_source[slot] <= EVEN_SOURCE[fold_pair][slot];
        even_negate[slot] <= EVEN_NEGATE[fold_pair][slot];
      end
      for (int slot = 0; slot < 4; slot++) begin
        odd_source[slot] <= ODD_SOURCE[fold_pair][slot];
        odd_negate[slot] <= ODD_NEGATE[fold_pair][slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_load[0]) begin
      for (int slot = 0; slot < 2; slot++) begin
        even_operand[slot] <= fold[even_source[slot]] ^ {FOLD_BITS{even_negate[slot]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_load[1]) begin
      for (int slot = 0; slot < 4; slot++) begin
        odd_operand[slot] <= difference[odd_source[slot]] ^ {DIFFERENCE_BITS{odd_negate[slot]}};
      end
    end
  end

  // PARTIAL SUMS
  // The odd lane's rows are reduced to four here and the even lane's, which are fewer, to three in as
  // many levels. The segment stage reduces both to two. Each even row picks the term of its pair's
  // constant through its own copy of the choice.
  logic [EVEN_ROWS-1:0]       partial_second;
  logic [FOLD_BITS-1:0]       even_offset [2];
  logic [DIFFERENCE_BITS-1:0] odd_offset [4];
  rows_t                      lane_rows [2];
  rows_t                      lane_left [2];
  word_t                      partial [2][4];

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_second <= {EVEN_ROWS{operand_pair[0]}};
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      even_offset[slot] = {~even_operand[slot][FOLD_BITS-1], even_operand[slot][FOLD_BITS-2:0]};
    end
    for (int slot = 0; slot < 4; slot++) begin
      odd_offset[slot] = {~odd_operand[slot][DIFFERENCE_BITS-1], odd_operand[slot][DIFFERENCE_BITS-2:0]};
    end
    lane_rows[0] = '{default: '0};
    lane_rows[1] = '{default: '0};
    for (int term = 0; term < EVEN_ROWS; term++) begin
      logic [FOLD_BITS-1:0] first_term;
      logic [FOLD_BITS-1:0] second_term;
      first_term = even_offset[EVEN_SLOT[term]] ^ {FOLD_BITS{EVEN_MINUS[0][term]}};
      second_term = even_offset[EVEN_SLOT[term]] ^ {FOLD_BITS{EVEN_MINUS[1][term]}};
      if (!partial_second[term]) begin
        lane_rows[0][term] = word_t'(first_term) << EVEN_SHIFT[0][term];
      end else if (EVEN_USED[1][term]) begin
        lane_rows[0][term] = word_t'(second_term) << EVEN_SHIFT[1][term];
      end
    end
    lane_rows[0][EVEN_ROWS] = even_constant(partial_pair);
    for (int term = 0; term < ODD_ROWS; term++) begin
      logic [DIFFERENCE_BITS-1:0] odd_term;
      odd_term = odd_offset[ODD_SLOT[term]] ^ {DIFFERENCE_BITS{ODD_MINUS[term]}};
      lane_rows[1][term] = word_t'(odd_term) << ODD_SHIFT[term];
    end
    lane_rows[1][ODD_ROWS] = odd_constant(partial_pair);
    lane_left[0] = compress(lane_rows[0], EVEN_ROWS + 1, 3, 1'b0);
    lane_left[1] = compress(lane_rows[1], ODD_ROWS + 1, 4, 1'b0);
  end

  // Bits of the four rows that are zero for every operand and pair get no register. The masks come from
  // the same reduction of rows of all ones, for each pair.
  function automatic rows_t partial_masks(input int lane);
    rows_t rows;
    rows_t masks;
    masks = '{default: '0};
    for (int pair = 0; pair < 4; pair++) begin
      rows = '{default: '0};
      if (lane == 0) begin
        for (int term = 0; term < EVEN_ROWS; term++) begin
          if (pair % 2 == 0) begin
            rows[term] = word_t'({FOLD_BITS{1'b1}}) << EVEN_SHIFT[0][term];
          end else if (EVEN_USED[1][term]) begin
            rows[term] = word_t'({FOLD_BITS{1'b1}}) << EVEN_SHIFT[1][term];
          end
        end
        rows[EVEN_ROWS] = even_constant(2'(pair));
        rows = compress(rows, EVEN_ROWS + 1, 3, 1'b1);
      end else begin
        for (int term = 0; term < ODD_ROWS; term++) begin
          rows[term] = word_t'({DIFFERENCE_BITS{1'b1}}) << ODD_SHIFT[term];
        end
        rows[ODD_ROWS] = odd_constant(2'(pair));
        rows = compress(rows, ODD_ROWS + 1, 4, 1'b1);
      end
      for (int line = 0; line < 4; line++) begin
        masks[line] = masks[line] | rows[line];
      end
    end
    return masks;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_partial
    localparam rows_t MASKS = partial_masks(lane);

    for (genvar line = 0; line < 4; line++) begin : g_line
      for (genvar bit_index = 0; bit_index < SUM_BITS; bit_index++) begin : g_bit
        if (MASKS[line][bit_index]) begin : g_kept
          logic kept;

          always_ff @(posedge clk) begin
            if (partial_load[lane]) begin
              kept <= lane_left[lane][line][bit_index];
            end
          end

          assign partial[lane][line][bit_index] = kept;
        end else begin : g_zero
          assign partial[lane][line][bit_index] = 1'b0;
        end
      end
    end
  end

  // SEGMENT SUMS
  // The last two rows are added in segments of three bits, each both without and with a carry in. Below
  // SHIFT only the carries are kept, and above it only the sums without a carry in. The sum stage adds one
  // to those for the sums with a carry in, which cannot pass the segment's carry out, and picks the sums
  // by the carries.
  localparam int SEGMENT = 3;
  localparam int LOW_SEGMENTS = (SHIFT + SEGMENT - 1) / SEGMENT;
  localparam int HIGH_SEGMENTS = (SUM_BITS - SHIFT + SEGMENT - 1) / SEGMENT;

  rows_t lane_four [2];
  rows_t lane_two [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_four[lane] = '{default: '0};
      for (int line = 0; line < 4; line++) begin
        lane_four[lane][line] = partial[lane][line];
      end
      lane_two[lane] = compress(lane_four[lane], (lane == 0) ? 3 : 4, 2, 1'b0);
    end
  end

  logic [11:0] lane_total [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic  load;
    word_t first;
    word_t second;
    logic  low_carry [LOW_SEGMENTS + 1];
    logic  high_carry_plain [HIGH_SEGMENTS + 1];     // with no carry into SHIFT
    logic  high_carry_carried [HIGH_SEGMENTS + 1];   // with a carry into SHIFT
    logic [11:0] high_total [2];

    assign load = segment_load[lane];
    assign first = lane_two[lane][0];
    assign second = lane_two[lane][1];
    assign low_carry[0] = 1'b0;
    assign high_carry_plain[0] = 1'b0;
    assign high_carry_carried[0] = 1'b1;

    // The high segments run both ways while the low carry forms, so that it picks the sum at the end.
    assign lane_total[lane] = low_carry[LOW_SEGMENTS] ? high_total[1] : high_total[0];

    for (genvar part = 0; part < LOW_SEGMENTS; part++) begin : g_low
      localparam int BOTTOM = SEGMENT * part;
      localparam int WIDTH = (SHIFT - BOTTOM < SEGMENT) ? SHIFT - BOTTOM : SEGMENT;
      logic [WIDTH:0] plain_sum;
      logic           plain;

      assign plain_sum = {1'b0, first[BOTTOM +: WIDTH]} + {1'b0, second[BOTTOM +: WIDTH]};

      always_ff @(posedge clk) begin
        if (load) begin
          plain <= plain_sum[WIDTH];
        end
      end

      if (part == 0) begin : g_first
        assign low_carry[part + 1] = plain;
      end else begin : g_next
        logic [WIDTH:0] carried_sum;
        logic           carried;

        assign carried_sum = {1'b0, first[BOTTOM +: WIDTH]} + {1'b0, second[BOTTOM +: WIDTH]} + 1'b1;

        always_ff @(posedge clk) begin
          if (load) begin
            carried <= carried_sum[WIDTH];
          end
        end

        assign low_carry[part + 1] = low_carry[part] ? carried : plain;
      end
    end

    for (genvar part = 0; part < HIGH_SEGMENTS; part++) begin : g_high
      localparam int BOTTOM = SHIFT + SEGMENT * part;
      localparam int WIDTH = (SUM_BITS - BOTTOM < SEGMENT) ? SUM_BITS - BOTTOM : SEGMENT;
      localparam int KEPT = (part < HIGH_SEGMENTS - 1) ? WIDTH + 1 : WIDTH;   // the top segment's carry goes
      logic [KEPT-1:0] plain;
      logic [KEPT-1:0] carried;

      always_ff @(posedge clk) begin
        if (load) begin
          plain <= KEPT'({1'b0, first[BOTTOM +: WIDTH]} + {1'b0, second[BOTTOM +: WIDTH]});
        end
      end

      assign carried = plain + 1'b1;

      assign high_total[0][SEGMENT * part +: WIDTH] = high_carry_plain[part] ? carried[WIDTH-1:0]
                                                                                   : plain[WIDTH-1:0];
      assign high_total[1][SEGMENT * part +: WIDTH] = high_carry_carried[part] ? carried[WIDTH-1:0]
                                                                                     : plain[WIDTH-1:0];

      if (part < HIGH_SEGMENTS - 1) begin : g_carry
        assign high_carry_plain[part + 1] = high_carry_plain[part] ? carried[WIDTH] : plain[WIDTH];
        assign high_carry_carried[part + 1] = high_carry_carried[part] ? carried[WIDTH] : plain[WIDTH];
      end
    end
  end

  // OUTPUT
  if (TRANSFORM_WIDTH == 2) begin : g_two_results
    assign result_values = {lane_total[1], lane_total[0]};
  end else begin : g_one_result
    assign result_values = sum_odd ? lane_total[1] : lane_total[0];
  end

endmodule
