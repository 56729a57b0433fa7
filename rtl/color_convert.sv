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
  input  logic [2:0]  row_address,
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

  // COLOR SUMS
  // Offset 128 x 256 is folded into the chroma sums so that they stay positive.
  logic [7:0]  red;
  logic [7:0]  green;
  logic [7:0]  blue;
  logic [7:0]  luma;
  logic [8:0]  blue_difference;
  logic [8:0]  red_difference;

  assign red = input_pixel[23:16];
  assign green = input_pixel[15:8];
  assign blue = input_pixel[7:0];

  assign luma = 8'((16'd77 * red + 16'd150 * green + 16'd29 * blue + 16'd128) >> 8);
  assign blue_difference = 9'((17'd128 * blue + 17'd32896 - 17'd43 * red - 17'd85 * green) >> 8);
  assign red_difference = 9'((17'd128 * red + 17'd32896 - 17'd107 * green - 17'd21 * blue) >> 8);

  // CONVERTED SAMPLES
  logic       sample_valid;
  logic [7:0] sample_luma;
  logic [8:0] sample_blue;
  logic [8:0] sample_red;
  logic [7:0] sample_index;
  logic       sample_first;
  logic       sample_last;
  logic       sample_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      sample_blue <= blue_difference;
      sample_red <= red_difference;
    end
  end

  always_ff @(posedge clk) begin
    sample_luma <= luma;
    sample_index <= input_index;
    sample_first <= input_first;
    sample_last <= input_last;
    sample_staging <= input_staging;
  end

  // QUAD AVERAGE
  // The rounding term 2 enters with the first pixel of each quad.
  logic [7:0] blue_clamped;
  logic [7:0] red_clamped;
  logic [9:0] blue_total;
  logic [9:0] red_total;
  logic [9:0] blue_accumulator;
  logic [9:0] red_accumulator;
  logic       quad_start;
  logic       quad_end;

  assign blue_clamped = sample_blue[8] ? 8'd255 : sample_blue[7:0];
  assign red_clamped = sample_red[8] ? 8'd255 : sample_red[7:0];
  assign quad_start = sample_index[1:0] == 2'd0;
  assign quad_end = sample_index[1:0] == 2'd3;
  assign blue_total = (quad_start ? 10'd2 : blue_accumulator) + {2'b00, blue_clamped};
  assign red_total = (quad_start ? 10'd2 : red_accumulator) + {2'b00, red_clamped};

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
  logic       release_luma;
  logic       release_chroma;

  assign release_luma = head_release & ~head_index[2];
  assign release_chroma = head_release & (head_index == 3'd5);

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= 3'd0;
      head_slot <= 1'b0;
    end else if (head_release) begin
      if (head_index == 3'd5) begin
        head_index <= 3'd0;
        head_slot <= ~head_slot;
      end else begin
        head_index <= head_index + 3'd1;
      end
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

  for (genvar x = 0; x < 8; x++) begin : g_row_select
    assign row_samples[8 * x +: 8] = head_index[2] ? chroma_entry[head_slot][head_index[0]][row_address][x]
                                                   : luma_entry[head_index[0]][row_address][x];
  end

endmodule
