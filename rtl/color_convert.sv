// RGB to YCbCr conversion into the luma block store and the 4:2:0 chroma store of two tiles.
module color_convert (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        pix_valid,
  input  logic [23:0] pix_data,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic [7:0]  pix_index,
  input  logic        pix_half,
  input  logic        pix_image,
  output logic        image_ready,
  output logic [2:0]  head_pairs,     // complete row pairs of the oldest block
  output logic [2:0]  head_index,     // 0 to 3 luma, 4 Cb, 5 Cr
  output logic        head_staging,
  input  logic [7:0]  row_select,     // one-hot row to read
  output logic [63:0] row_samples,    // eight level-shifted samples, x = 0 in bits 7:0
  input  logic        head_release
);

  // INPUT REGISTER
  logic        input_valid;
  logic [23:0] input_pixel;
  logic [7:0]  input_index;
  logic        input_first;
  logic        input_last;
  logic        input_staging;
  logic        input_load;

  assign input_load = pix_valid & pix_image;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_load;
    end
  end

  always_ff @(posedge clk) begin
    if (input_load) begin
      input_pixel <= pix_data;
    end
  end

  always_ff @(posedge clk) begin
    input_index <= pix_index;
    input_first <= pix_first;
    input_last <= pix_last;
    input_staging <= pix_half;
  end

  // COLOR PRODUCTS
  // Each sum is rows of shifted colors: Y = 77 R + 150 G + 29 B + 128, Cb = 128 B - 43 R - 85 G + 32896
  // and Cr = 128 R - 107 G - 21 B + 32896, with 107 as 128 - 16 - 4 - 1. A subtracted row holds the
  // complement of its color, which is 255 less the color, and the constant row takes that back. The
  // product stage reduces the luma and Cb sums to three rows, and the Cr sum, which has fewer, to two in
  // as many levels.
  localparam int COLOR_BITS = 17;
  localparam int COLOR_ROWS = 13;
  localparam int COMPONENTS = 3;              // 0 Y, 1 Cb, 2 Cr

  typedef logic [COLOR_BITS-1:0] color_word_t;
  typedef color_word_t color_rows_t [COLOR_ROWS];

  function automatic color_word_t complemented(input logic [7:0] color, input int shift, input bit masks);
    logic [7:0] inverted;
    inverted = masks ? color : ~color;
    return color_word_t'(inverted) << shift;
  endfunction

  // The offset of a complemented row shifted by k is 2^k - 2^(8 + k).
  function automatic color_word_t offset(input int shift);
    return (color_word_t'(1) << shift) - (color_word_t'(1) << (8 + shift));
  endfunction

  // With masks set, the rows are masks of the bits that may be one, and so is the result.
  function automatic color_rows_t compress(input color_rows_t rows, input int count, input int target,
                                           input bit masks);
    color_rows_t next;
    int          kept;
    for (int level = 0; level < 8; level++) begin
      if (count > target) begin
        kept = 0;
        for (int group = 0; group < COLOR_ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            next[kept] = masks ? rows[3 * group] | rows[3 * group + 1] | rows[3 * group + 2]
                               : rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
            next[kept + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2]) |
                              (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
            kept = kept + 2;
          end
        end
        for (int line = 0; line < COLOR_ROWS; line++) begin
          if (line >= count - count % 3 && line < count) begin
            next[kept] = rows[line];
            kept = kept + 1;
          end
        end
        for (int line = 0; line < COLOR_ROWS; line++) begin
          rows[line] = (line < kept) ? next[line] : '0;
        end
        count = kept;
      end
    end
    return rows;
  endfunction

  // Synthesis builds a ripple adder for a plain sum, which would not fit after the last carry-save level.
  function automatic color_word_t prefix_sum(input color_word_t first, input color_word_t second);
    color_word_t generate_bits;
    color_word_t propagate_bits;
    color_word_t next_generate;
    color_word_t next_propagate;
    generate_bits = first & second;
    propagate_bits = first ^ second;
    for (int span = 1; span < COLOR_BITS; span = 2 * span) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int bit_index = 0; bit_index < COLOR_BITS; bit_index++) begin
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
    return (first ^ second) ^ {generate_bits[COLOR_BITS-2:0], 1'b0};
  endfunction

  localparam color_word_t BLUE_CONSTANT = color_word_t'(32896) + offset(5) + offset(3) + offset(1) + offset(0) +
                                          offset(6) + offset(4) + offset(2) + offset(0);
  localparam color_word_t RED_CONSTANT = color_word_t'(32896) + offset(7) + offset(4) + offset(2) + offset(0);

  // Rows are set one by one: a function call inside an array pattern does not simulate alike everywhere.
  // With masks set, each color is all ones and a complemented row keeps them, which gives the bits that
  // may be one.
  function automatic color_rows_t sum_rows(input int component, input logic [7:0] red, input logic [7:0] green,
                                           input logic [7:0] blue, input bit masks);
    color_rows_t rows;
    rows = '{default: '0};
    case (component)
      0: begin
        rows[0] = color_word_t'(red) << 6;
        rows[1] = color_word_t'(red) << 3;
        rows[2] = color_word_t'(red) << 2;
        rows[3] = color_word_t'(red);
        rows[4] = color_word_t'(green) << 7;
        rows[5] = color_word_t'(green) << 4;
        rows[6] = color_word_t'(green) << 2;
        rows[7] = color_word_t'(green) << 1;
        rows[8] = color_word_t'(blue) << 4;
        rows[9] = color_word_t'(blue) << 3;
        rows[10] = color_word_t'(blue) << 2;
        rows[11] = color_word_t'(blue);
        rows[12] = color_word_t'(128);
      end
      1: begin
        rows[0] = color_word_t'(blue) << 7;
        rows[1] = complemented(red, 5, masks);
        rows[2] = complemented(red, 3, masks);
        rows[3] = complemented(red, 1, masks);
        rows[4] = complemented(red, 0, masks);
        rows[5] = complemented(green, 6, masks);
        rows[6] = complemented(green, 4, masks);
        rows[7] = complemented(green, 2, masks);
        rows[8] = complemented(green, 0, masks);
        rows[9] = BLUE_CONSTANT;
      end
      2: begin
        rows[0] = color_word_t'(red) << 7;
        rows[1] = complemented(green, 7, masks);
        rows[2] = color_word_t'(green) << 4;
        rows[3] = color_word_t'(green) << 2;
        rows[4] = color_word_t'(green);
        rows[5] = complemented(blue, 4, masks);
        rows[6] = complemented(blue, 2, masks);
        rows[7] = complemented(blue, 0, masks);
        rows[8] = RED_CONSTANT;
      end
      default: ;
    endcase
    return rows;
  endfunction

  localparam int COMPONENT_ROWS [COMPONENTS] = '{13, 10, 9};
  localparam int PRODUCT_ROWS [COMPONENTS] = '{3, 3, 2};

  // PRODUCT MASKS
  // Bits of the product rows that are zero for every pixel get no register.
  function automatic color_rows_t product_masks(input int component);
    return compress(sum_rows(component, 8'hFF, 8'hFF, 8'hFF, 1'b1), COMPONENT_ROWS[component],
                    PRODUCT_ROWS[component], 1'b1);
  endfunction

  logic [7:0]  red;
  logic [7:0]  green;
  logic [7:0]  blue;
  color_rows_t color_left [COMPONENTS];

  assign red = input_pixel[23:16];
  assign green = input_pixel[15:8];
  assign blue = input_pixel[7:0];

  always_comb begin
    for (int component = 0; component < COMPONENTS; component++) begin
      color_left[component] = compress(sum_rows(component, red, green, blue, 1'b0), COMPONENT_ROWS[component],
                                       PRODUCT_ROWS[component], 1'b0);
    end
  end

  // PRODUCT STAGE
  logic        product_valid;
  color_word_t product [COMPONENTS][3];
  logic [7:0]  product_index;
  logic        product_first;
  logic        product_last;
  logic        product_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  for (genvar component = 0; component < COMPONENTS; component++) begin : g_product
    localparam color_rows_t MASKS = product_masks(component);

    for (genvar line = 0; line < 3; line++) begin : g_line
      for (genvar bit_index = 0; bit_index < COLOR_BITS; bit_index++) begin : g_bit
        if (MASKS[line][bit_index]) begin : g_kept
          logic kept;

          always_ff @(posedge clk) begin
            if (input_valid) begin
              kept <= color_left[component][line][bit_index];
            end
          end

          assign product[component][line][bit_index] = kept;
        end else begin : g_zero
          assign product[component][line][bit_index] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      product_index <= input_index;
      product_first <= input_first;
      product_last <= input_last;
      product_staging <= input_staging;
    end
  end

  // COMPONENT SUMS
  // The rows of a sum are reduced to two and added, and bits 16 to 8 are kept. Luma has no bit 16.
  logic [8:0] component_total [COMPONENTS];

  for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
    color_rows_t three;
    color_rows_t two;
    color_word_t total;

    always_comb begin
      three = '{default: '0};
      for (int line = 0; line < 3; line++) begin
        three[line] = product[component][line];
      end
      two = compress(three, PRODUCT_ROWS[component], 2, 1'b0);
      total = prefix_sum(two[0], two[1]);
    end

    if (component == 0) begin : g_luma
      assign component_total[component] = {1'b0, total[15:8]};
    end else begin : g_chroma
      assign component_total[component] = total[16:8];
    end
  end

  // CONVERTED SAMPLES
  // Luma never passes 255, and the chroma sums are clamped here.
  logic       sample_valid;
  logic [7:0] sample_luma;
  logic [7:0] sample_blue;
  logic [7:0] sample_red;
  logic [7:0] sample_index;
  logic       sample_first;
  logic       sample_last;
  logic       sample_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sample_luma <= component_total[0][7:0];
      sample_blue <= component_total[1][8] ? 8'd255 : component_total[1][7:0];
      sample_red <= component_total[2][8] ? 8'd255 : component_total[2][7:0];
      sample_index <= product_index;
      sample_first <= product_first;
      sample_last <= product_last;
      sample_staging <= product_staging;
    end
  end

  // QUAD AVERAGE
  // The rounding term 2 enters with the first pixel of each quad.
  logic [9:0] blue_total;
  logic [9:0] red_total;
  logic [9:0] blue_accumulator;
  logic [9:0] red_accumulator;
  logic       quad_start;
  logic       quad_end;

  assign quad_start = sample_index[1:0] == 2'd0;
  assign quad_end = sample_index[1:0] == 2'd3;
  assign blue_total = (quad_start ? 10'd2 : blue_accumulator) + {2'b00, sample_blue};
  assign red_total = (quad_start ? 10'd2 : red_accumulator) + {2'b00, sample_red};

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      blue_accumulator <= blue_total;
      red_accumulator <= red_total;
    end
  end

  // LUMA STORE
  // Each half holds four row-pair banks, and a bank shifts in its 16 pixels in scan order.
  logic [127:0] luma_bank [2][4];
  logic [7:0]   luma_sample;

  assign luma_sample = {~sample_luma[7], sample_luma[6:0]};

  for (genvar half = 0; half < 2; half++) begin : g_luma_half
    for (genvar pair = 0; pair < 4; pair++) begin : g_luma_pair
      logic         bank_enable;
      logic         bank_clock;
      logic [127:0] bank;

      assign bank_enable = sample_valid & (sample_index[6] == half[0]) & (sample_index[5:4] == pair[1:0]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_enable),
        .gclk        (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        bank <= {bank[119:0], luma_sample};
      end

      assign luma_bank[half][pair] = bank;
    end
  end

  // CHROMA STORE
  // Each tile slot holds four quadrant banks of 16 entries, with Cb in bits 7:0 and Cr in bits 15:8.
  logic [255:0] chroma_bank [2][4];
  logic [15:0]  chroma_sample;
  logic         write_slot;

  assign chroma_sample = {~red_total[9], red_total[8:2], ~blue_total[9], blue_total[8:2]};

  for (genvar slot = 0; slot < 2; slot++) begin : g_chroma_slot
    for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_chroma_quadrant
      logic         bank_enable;
      logic         bank_clock;
      logic [255:0] bank;

      assign bank_enable = sample_valid & quad_end & (write_slot == slot[0]) & (sample_index[7:6] == quadrant[1:0]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_enable),
        .gclk        (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        bank <= {bank[239:0], chroma_sample};
      end

      assign chroma_bank[slot][quadrant] = bank;
    end
  end

  // BLOCK STATE
  logic [1:0] luma_busy;
  logic [1:0] luma_busy_next;
  logic [2:0] luma_pairs [2];
  logic [1:0] chroma_done;
  logic [1:0] slot_staging;
  logic       head_slot;
  logic       release_pending;
  logic       release_luma;
  logic       release_chroma;

  // The head block is released a cycle after the row pass takes its last row, which keeps the release
  // off the row pass's issue path. The next block's first row starts four cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= head_release;
    end
  end

  assign release_luma = release_pending & ~head_index[2];
  assign release_chroma = release_pending & (head_index == 3'd5);

  for (genvar half = 0; half < 2; half++) begin : g_luma_state
    logic claim;
    logic pair_done;
    logic free;

    assign claim = input_valid & (input_index[6:0] == {half[0], 6'd0});
    assign pair_done = sample_valid & (sample_index[6] == half[0]) & (sample_index[3:0] == 4'd15);
    assign free = release_luma & (head_index[0] == half[0]);
    assign luma_busy_next[half] = claim | (luma_busy[half] & ~free);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        luma_busy[half] <= 1'b0;
        luma_pairs[half] <= 3'd0;
      end else begin
        luma_busy[half] <= luma_busy_next[half];
        if (free) begin
          luma_pairs[half] <= 3'd0;
        end else if (pair_done) begin
          luma_pairs[half] <= luma_pairs[half] + 3'd1;
        end
      end
    end

    // The reader starts a block only while image_ready is 1.
    always_ff @(posedge clk) begin
      if (rst_n & claim) begin
        assert (!luma_busy[half]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_ready <= 1'b1;
    end else begin
      image_ready <= ~(luma_busy_next[0] & luma_busy_next[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      chroma_done <= 2'b00;
    end else begin
      if (sample_valid & sample_last) begin
        write_slot <= ~write_slot;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (sample_valid & sample_last & (write_slot == slot[0])) begin
          chroma_done[slot] <= 1'b1;
        end else if (release_chroma & (head_slot == slot[0])) begin
          chroma_done[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid & sample_first) begin
      slot_staging[write_slot] <= sample_staging;
    end
  end

  // A new tile needs its chroma slot back from the tile before last.
  always_ff @(posedge clk) begin
    if (rst_n & sample_valid & sample_first) begin
      assert (!chroma_done[write_slot]);
    end
  end

  // HEAD BLOCK
  // The block to read is also kept one-hot: luma halves 0 and 1, then Cb and Cr of slot 0 and of slot 1.
  logic [2:0] next_index;
  logic       next_slot;
  logic [5:0] head_select;

  assign next_index = (head_index == 3'd5) ? 3'd0 : head_index + 3'd1;
  assign next_slot = (head_index == 3'd5) ? ~head_slot : head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= 3'd0;
      head_slot <= 1'b0;
      head_select <= 6'b000001;
    end else if (release_pending) begin
      head_index <= next_index;
      head_slot <= next_slot;
      head_select <= next_index[2] ? 6'(4'b0100 << {next_slot, next_index[0]}) : 6'(2'b01 << next_index[0]);
    end
  end

  assign head_staging = slot_staging[head_slot];
  assign head_pairs = head_index[2] ? {chroma_done[head_slot], 2'b00} : luma_pairs[head_index[0]];

  // ROW READ
  logic [7:0] luma_entry [2][8][8];
  logic [7:0] chroma_entry [2][2][8][8];

  for (genvar half = 0; half < 2; half++) begin : g_luma_wiring
    for (genvar row = 0; row < 8; row++) begin : g_row
      for (genvar x = 0; x < 8; x++) begin : g_x
        localparam int ORDER = 4 * (x / 2) + 2 * (row % 2) + (x % 2);
        assign luma_entry[half][row][x] = luma_bank[half][row / 2][8 * (15 - ORDER) +: 8];
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_chroma_wiring
    for (genvar component = 0; component < 2; component++) begin : g_component
      for (genvar row = 0; row < 8; row++) begin : g_row
        for (genvar x = 0; x < 8; x++) begin : g_x
          localparam int QUADRANT = 2 * (row / 4) + (x / 4);
          localparam int ORDER = 4 * (row % 4) + (x % 4);
          assign chroma_entry[slot][component][row][x] = chroma_bank[slot][QUADRANT][16 * (15 - ORDER) + 8 * component +: 8];
        end
      end
    end
  end

  always_comb begin
    row_samples = '0;
    for (int row = 0; row < 8; row++) begin
      for (int x = 0; x < 8; x++) begin
        for (int half = 0; half < 2; half++) begin
          row_samples[8 * x +: 8] = row_samples[8 * x +: 8] |
                                    (luma_entry[half][row][x] & {8{head_select[half] & row_select[row]}});
        end
        for (int slot = 0; slot < 2; slot++) begin
          for (int component = 0; component < 2; component++) begin
            row_samples[8 * x +: 8] = row_samples[8 * x +: 8] |
                                      (chroma_entry[slot][component][row][x] &
                                       {8{head_select[2 + 2 * slot + component] & row_select[row]}});
          end
        end
      end
    end
  end

endmodule
