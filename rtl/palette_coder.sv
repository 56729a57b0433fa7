// Palette run coder with escapes and Exp-Golomb lengths, and raw pixel symbols.
module palette_coder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix_valid,
  input  logic [23:0]  pix_data,
  input  logic         pix_first,
  input  logic         pix_last,
  input  logic [7:0]   pix_index,
  input  logic [1:0]   pix_class,
  input  logic [3:0]   pix_colors,
  input  logic [1:0]   pix_buffer,
  input  logic         pix_half,
  input  logic         pix_raw,

  input  logic [191:0] palette_b0,
  input  logic [191:0] palette_b1,
  input  logic [191:0] palette_b2,
  input  logic [191:0] palette_b3,

  output logic         sym_valid,
  output logic [5:0]   sym_len,
  output logic [47:0]  sym_bits,
  output logic         sym_first,
  output logic         sym_last,
  output logic         sym_half,

  output logic         pal_safe
);

  localparam int          DEPTH = 6;             // symbol queue entries
  localparam logic [1:0]  CLASS_MIXED = 2'd3;
  localparam logic [3:0]  ESCAPE = 4'd8;
  localparam logic [12:0] RAW_BITS = 13'd6144;
  localparam logic [12:0] FIRST_RESERVE = 13'd7395;   // 29 bits for each of 255 pixels
  localparam logic [12:0] PIXEL_RESERVE = 13'd29;     // longest code of one escape pixel

  typedef struct packed {
    logic [44:0] bits;                     // the longest item is an escape run
    logic [5:0]  len;
    logic        last;                     // last symbol of its tile
    logic        open;                     // first symbol of a raw tile
    logic        after;                    // first run, goes after the palette
  } entry_t;

  // STAGE 1 SIGNALS
  logic         in_valid_q;
  logic         in_first_q;
  logic         in_last_q;
  logic [23:0]  in_pixel_q;

  logic         tile_raw_q;
  logic         tile_mixed_q;
  logic [3:0]   tile_colors_q;
  logic         tile_half_q;
  logic [1:0]   tile_buffer_q;
  logic [1:0]   bank_select;
  logic [191:0] bank_palette;
  logic [191:0] palette_q;

  logic [2:0]   width;
  logic [7:0]   hit;
  logic [2:0]   index;
  logic         escape;
  logic [3:0]   code;
  logic         same;
  logic         flush;
  logic         close;
  logic         extend;
  logic         begin_run;

  logic         open_valid_q;
  logic [23:0]  open_color_q;
  logic [3:0]   open_code_q;
  logic         open_escape_q;
  logic [8:0]   open_length_q;
  logic [2:0]   open_width_q;
  logic         open_last_q;
  logic         open_raw_q;
  logic         open_first_q;

  logic [8:0]   length_msb;
  logic [4:0]   golomb_length;
  logic [5:0]   item_len;
  logic [12:0]  reserve_q;
  logic         margin_valid_q;        // a pixel was looked up last cycle
  logic [12:0]  margin_q;

  // STAGE 2 SIGNALS
  logic         item_valid_q;
  logic [23:0]  item_color_q;
  logic [3:0]   item_code_q;
  logic         item_escape_q;
  logic [8:0]   item_length_q;
  logic [8:0]   item_msb_q;
  logic [5:0]   item_len_q;
  logic         item_raw_q;
  logic         item_last_q;
  logic         item_first_q;
  logic         start_q;

  logic [27:0]  run_head;
  logic [44:0]  run_code;
  logic         over;
  logic [12:0]  bits_q;
  logic [12:0]  palette_bits;
  entry_t       item;

  // OUTPUT SIGNALS
  logic         palette_pending_q;
  logic [1:0]   palette_chunk_q;
  logic [1:0]   last_chunk;
  logic         chunk_single;
  logic [47:0]  chunk_pair;
  logic [47:0]  chunk_bits;
  logic         serve_palette;
  logic         send;

  entry_t       entry_q [DEPTH];
  logic [2:0]   count_q;
  logic         pair_fits;
  logic         merge;
  logic         take_one;
  logic         push;
  logic [47:0]  merged_bits;
  logic [2:0]   tail;

  // STAGE 1 INPUT
  // The palette copy loads with each pixel from the bank of the current tile.
  // That bank holds while its buffer is being coded, and the palette symbols
  // of a tile go out within a few cycles of its start, so the copy still
  // matches the bank when they are served between pixels.
  assign bank_select = (pix_valid & pix_first) ? pix_buffer : tile_buffer_q;

  always_comb begin
    unique case (bank_select)
      2'd0: bank_palette = palette_b0;
      2'd1: bank_palette = palette_b1;
      2'd2: bank_palette = palette_b2;
      2'd3: bank_palette = palette_b3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      in_last_q <= 1'b0;
    end else begin
      in_valid_q <= pix_valid;
      in_first_q <= pix_valid & pix_first;
      in_last_q <= pix_valid & pix_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      in_pixel_q <= pix_data;
      palette_q <= bank_palette;
    end
    if (pix_valid & pix_first) begin
      tile_raw_q <= pix_raw;
      tile_mixed_q <= pix_class == CLASS_MIXED;
      tile_colors_q <= pix_colors;
      tile_half_q <= pix_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_buffer_q <= 2'd0;
    else if (pix_valid & pix_first)
      tile_buffer_q <= pix_buffer;
  end

  // INDEX LOOKUP
  always_comb begin
    for (int i = 0; i < 8; i++)
      hit[i] = (in_pixel_q == palette_q[24 * i +: 24]) & (4'(i) < tile_colors_q);
  end

  assign index = {|hit[7:4], hit[2] | hit[3] | hit[6] | hit[7], hit[1] | hit[3] | hit[5] | hit[7]};
  assign escape = tile_mixed_q & ~|hit;
  assign code = escape ? ESCAPE : {1'b0, index};
  assign width = tile_mixed_q ? 3'd4 : (tile_colors_q > 4'd4) ? 3'd3 : (tile_colors_q > 4'd2) ? 3'd2 : 3'd1;

  // RUN TRACKING
  // The open run closes when a pixel differs, in the cycle after the tile's
  // last pixel, and in raw mode one cycle after its single pixel. A first
  // pixel never closes a run of its own tile, so one item leaves a cycle.
  assign same = in_pixel_q == open_color_q;
  assign flush = open_raw_q | open_last_q;
  assign close = open_valid_q & (flush | (in_valid_q & ~in_first_q & ~same));
  assign extend = in_valid_q & ~in_first_q & open_valid_q & ~flush & same;
  assign begin_run = in_valid_q & ~extend;

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_valid_q <= 1'b0;
    else
      open_valid_q <= begin_run | (open_valid_q & ~close);
  end

  always_ff @(posedge clk) begin
    if (begin_run) begin
      open_color_q <= in_pixel_q;
      open_code_q <= code;
      open_escape_q <= escape;
      open_length_q <= 9'd1;
      open_width_q <= width;
      open_last_q <= in_last_q;
      open_raw_q <= tile_raw_q;
      open_first_q <= in_first_q;
    end else if (extend) begin
      open_length_q <= open_length_q + 9'd1;
      open_last_q <= in_last_q;
    end
  end

  // CODE LENGTH
  always_comb begin
    for (int i = 0; i < 9; i++)
      length_msb[i] = open_length_q[i] & ((open_length_q >> (i + 1)) == 9'd0);
    golomb_length = 5'd0;
    for (int i = 0; i < 9; i++)
      golomb_length = golomb_length | (length_msb[i] ? 5'(2 * i + 1) : 5'd0);
  end

  assign item_len = open_raw_q ? 6'd24 : {3'd0, open_width_q} + (open_escape_q ? 6'd24 : 6'd0) + {1'b0, golomb_length};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      item_valid_q <= close;
      start_q <= in_valid_q & in_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      item_color_q <= open_color_q;
      item_code_q <= open_code_q;
      item_escape_q <= open_escape_q;
      item_length_q <= open_length_q;
      item_msb_q <= length_msb;
      item_len_q <= item_len;
      item_raw_q <= open_raw_q;
      item_last_q <= open_last_q;
      item_first_q <= open_first_q;
    end
  end

  // RELEASE BOUND
  // bits_q plus margin_q is one consistent snapshot: closed runs, the open
  // run at its longest, and 29 bits for every pixel not yet looked up.
  // The sum changes only in the cycle after a looked-up pixel, so margin_q
  // loads then and keeps the same value as a register loaded every cycle.
  always_ff @(posedge clk) begin
    if (in_valid_q)
      reserve_q <= in_first_q ? FIRST_RESERVE : reserve_q - PIXEL_RESERVE;
    margin_valid_q <= in_valid_q;
    if (margin_valid_q)
      margin_q <= reserve_q + {10'd0, open_width_q} + (open_escape_q ? 13'd41 : 13'd17);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pal_safe <= 1'b0;
    else
      pal_safe <= ({1'b0, bits_q} + {1'b0, margin_q}) <= {1'b0, RAW_BITS};
  end

  // STAGE 2 CODE
  // Once the tile passes raw size its codes shrink to nothing, so the packer
  // sees the crossing and the queue drains at two items a cycle.
  assign run_head = item_escape_q ? {item_code_q, item_color_q} : {24'd0, item_code_q};

  always_comb begin
    run_code = {36'd0, item_length_q};
    for (int i = 0; i < 9; i++)
      run_code = run_code | (item_msb_q[i] ? {17'd0, run_head} << (2 * i + 1) : 45'd0);
  end

  assign over = bits_q > RAW_BITS;
  assign palette_bits = tile_raw_q ? 13'd0 : {5'd0, tile_colors_q, 4'd0} + {6'd0, tile_colors_q, 3'd0};

  always_comb begin
    item.bits = over ? 45'd0 : item_raw_q ? {21'd0, item_color_q} : run_code;
    item.len = over ? 6'd0 : item_len_q;
    item.last = item_last_q;
    item.open = item_first_q & item_raw_q;
    item.after = item_first_q & ~item_raw_q;
  end

  always_ff @(posedge clk) begin
    if (start_q)
      bits_q <= palette_bits;
    else if (item_valid_q & ~over)
      bits_q <= bits_q + {7'd0, item_len_q};
  end

  // PALETTE SYMBOLS
  // Two colors a symbol, lower index first; an odd count ends with one color.
  assign last_chunk = 2'((tile_colors_q - 4'd1) >> 1);
  assign chunk_single = (palette_chunk_q == last_chunk) & tile_colors_q[0];
  assign chunk_pair = palette_q[48 * palette_chunk_q +: 48];
  assign chunk_bits = chunk_single ? {24'd0, chunk_pair[23:0]} : {chunk_pair[23:0], chunk_pair[47:24]};
  assign serve_palette = palette_pending_q & ((count_q == 3'd0) | entry_q[0].after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      palette_pending_q <= 1'b0;
      palette_chunk_q <= 2'd0;
    end else if (start_q) begin
      palette_pending_q <= ~tile_raw_q;
      palette_chunk_q <= 2'd0;
    end else if (serve_palette) begin
      palette_pending_q <= palette_chunk_q != last_chunk;
      palette_chunk_q <= palette_chunk_q + 2'd1;
    end
  end

  // SYMBOL QUEUE
  // Two queued items of one tile leave as one symbol when they fit in 48
  // bits, which keeps up with the palette symbols of back-to-back tiles.
  assign push = item_valid_q;
  assign pair_fits = {1'b0, entry_q[0].len} + {1'b0, entry_q[1].len} <= 7'd48;
  assign merge = ~serve_palette & (count_q >= 3'd2) & ~entry_q[0].last & pair_fits;
  assign take_one = ~serve_palette & (count_q != 3'd0) & ~merge;
  assign merged_bits = ({3'd0, entry_q[0].bits} << entry_q[1].len) | {3'd0, entry_q[1].bits};
  assign tail = count_q - (merge ? 3'd2 : {2'd0, take_one});

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= 3'd0;
    else
      count_q <= tail + {2'd0, push};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (merge & (3'(i + 2) < count_q))
        entry_q[i] <= entry_q[(i + 2) % DEPTH];
      else if (take_one & (3'(i + 1) < count_q))
        entry_q[i] <= entry_q[(i + 1) % DEPTH];
      else if (push & (3'(i) == tail))
        entry_q[i] <= item;
    end
  end

  // SYMBOL BUS
  assign send = serve_palette | (count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
      sym_last <= 1'b0;
    end else begin
      sym_valid <= send;
      sym_first <= serve_palette ? (palette_chunk_q == 2'd0) : (count_q != 3'd0) & entry_q[0].open;
      sym_last <= ~serve_palette & (count_q != 3'd0) & (merge ? entry_q[1].last : entry_q[0].last);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sym_half <= tile_half_q;
      if (serve_palette) begin
        sym_bits <= chunk_bits;
        sym_len <= chunk_single ? 6'd24 : 6'd48;
      end else if (merge) begin
        sym_bits <= merged_bits;
        sym_len <= entry_q[0].len + entry_q[1].len;
      end else begin
        sym_bits <= {3'd0, entry_q[0].bits};
        sym_len <= entry_q[0].len;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_never_full: assert (!(push && tail == 3'(DEPTH)));
      palette_done_before_next: assert (!(start_q && palette_pending_q));
      first_pixel_index: assert (!(pix_valid && pix_first) || pix_index == 8'd0);
    end
  end

endmodule
