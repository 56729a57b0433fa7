// Unit testbench of the image coder at both transform widths against a reference of the specification's arithmetic.
module image_coder_tb;

  localparam int TILES = 38;
  localparam int SMOOTH_TILES = 5;            // tiles under 256 symbols that must pass without a hold at width 2
  localparam int READ_LATENCY = 2;            // buffer read and register stage of the tile reader
  localparam int CHANGE_START = 20;           // first tile of the class-change sequences
  localparam int STALL_START = 33;            // first tile of the stalled run
  localparam int SLOT = 256;                  // cycles of one read pass
  localparam int QUIET_LIMIT = 128;           // two blocks of a transform pass at width 1

  typedef struct packed {
    logic        first;
    logic        last;
    logic        half;
    logic [5:0]  length;
    logic [47:0] bits;
  } symbol_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
  end

  // TABLES AND TILES
  logic [27:0] quant_word [64];
  logic [63:0] huffman_entry [256];
  logic [23:0] tile_pixel [TILES][256];      // raster order
  logic        tile_half [TILES];
  logic        tile_image [TILES];            // 0: a pass the image coder must ignore
  int          tile_gap [TILES];              // idle cycles of the reader before the tile
  int          tile_symbols [TILES];
  int          tile_chroma [TILES];            // index of the tile's first Cb symbol in the expected stream
  int          tile_end [TILES];               // expected symbols up to the tile's last
  int          zero_runs = 0;
  symbol_t     expected [$];
  int          zigzag_order [64];
  int          cosine [8][8];

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  function automatic int bit_length(input int value);
    int magnitude;
    int length;
    magnitude = (value < 0) ? -value : value;
    length = 0;
    while (magnitude > 0) begin
      magnitude = magnitude >> 1;
      length++;
    end
    return length;
  endfunction

  function automatic int clamp_byte(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  // COSINE TABLE
  // C[k][n] = round(4096 c(k)/2 cos((2n+1) k pi / 16)), typed in from the specification.
  function automatic void make_cosine();
    int rows [8][8] = '{
      '{1448,  1448,  1448,  1448,  1448,  1448,  1448,  1448},
      '{2009,  1703,  1138,   400,  -400, -1138, -1703, -2009},
      '{1892,   784,  -784, -1892, -1892,  -784,   784,  1892},
      '{1703,  -400, -2009, -1138,  1138,  2009,   400, -1703},
      '{1448, -1448, -1448,  1448,  1448, -1448, -1448,  1448},
      '{1138, -2009,   400,  1703, -1703,  -400,  2009, -1138},
      '{ 784, -1892,  1892,  -784,  -784,  1892, -1892,   784},
      '{ 400, -1138,  1703, -2009,  2009, -1703,  1138,  -400}
    };
    cosine = rows;
  endfunction

  // ZIG-ZAG ORDER
  // Walk the anti-diagonals, upward on even ones and downward on odd ones.
  function automatic void make_zigzag();
    int position;
    position = 0;
    for (int diagonal = 0; diagonal < 15; diagonal++) begin
      for (int step = 0; step < 8; step++) begin
        int v;
        int u;
        v = (diagonal % 2 == 0) ? diagonal - step : step;
        u = diagonal - v;
        if (v >= 0 && v < 8 && u >= 0 && u < 8) begin
          zigzag_order[position] = 8 * v + u;
          position++;
        end
      end
    end
  endfunction

  // REFERENCE
  function automatic void push_symbol(input logic [7:0] address, input bit chroma, input int amplitude_value, input int size,
                                      input bit first, input bit last, input bit half);
    symbol_t symbol;
    logic [63:0] entry;
    int code_length;
    longint code;
    longint amplitude;
    entry = huffman_entry[address];
    if (address == 8'hF0) begin
      zero_runs++;
    end
    code_length = chroma ? int'(entry[52:48]) : int'(entry[20:16]);
    code = chroma ? longint'(entry[47:32]) : longint'(entry[15:0]);
    code = code & ((longint'(1) << code_length) - 1);
    amplitude = (amplitude_value < 0) ? longint'(amplitude_value) - 1 : longint'(amplitude_value);
    amplitude = amplitude & ((longint'(1) << size) - 1);
    symbol.first = first;
    symbol.last = last;
    symbol.half = half;
    symbol.length = 6'(code_length + size);
    symbol.bits = 48'((code << size) | amplitude);
    expected.push_back(symbol);
  endfunction

  function automatic int reference_tile(input int tile);
    int luma [16][16];
    int blue [16][16];
    int red [16][16];
    int block [6][8][8];
    int predictor [3];
    int symbols;
    symbols = 0;

    // color conversion
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        int r;
        int g;
        int b;
        r = int'(tile_pixel[tile][16 * y + x][23:16]);
        g = int'(tile_pixel[tile][16 * y + x][15:8]);
        b = int'(tile_pixel[tile][16 * y + x][7:0]);
        luma[y][x] = clamp_byte((77 * r + 150 * g + 29 * b + 128) >>> 8);
        blue[y][x] = clamp_byte(((-43 * r - 85 * g + 128 * b + 128) >>> 8) + 128);
        red[y][x] = clamp_byte(((128 * r - 107 * g - 21 * b + 128) >>> 8) + 128);
      end
    end

    // blocks Y0 Y1 Y2 Y3 Cb Cr, level shifted
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        for (int quadrant = 0; quadrant < 4; quadrant++) begin
          block[quadrant][y][x] = luma[8 * (quadrant / 2) + y][8 * (quadrant % 2) + x] - 128;
        end
        block[4][y][x] = ((blue[2 * y][2 * x] + blue[2 * y][2 * x + 1] + blue[2 * y + 1][2 * x] +
                           blue[2 * y + 1][2 * x + 1] + 2) >>> 2) - 128;
        block[5][y][x] = ((red[2 * y][2 * x] + red[2 * y][2 * x + 1] + red[2 * y + 1][2 * x] +
                           red[2 * y + 1][2 * x + 1] + 2) >>> 2) - 128;
      end
    end

    predictor = '{0, 0, 0};

    for (int index = 0; index < 6; index++) begin
      int row_result [8][8];
      int quantized [64];
      int component;
      bit chroma;
      int difference;
      int size;
      int run;
      int last_nonzero;
      chroma = index >= 4;
      component = (index < 4) ? 0 : index - 3;
      if (index == 4) begin
        tile_chroma[tile] = expected.size();
      end

      // forward DCT
      for (int y = 0; y < 8; y++) begin
        for (int k = 0; k < 8; k++) begin
          int sum;
          sum = 0;
          for (int x = 0; x < 8; x++) begin
            sum += cosine[k][x] * block[index][y][x];
          end
          row_result[y][k] = (sum + 512) >>> 10;
        end
      end

      for (int v = 0; v < 8; v++) begin
        for (int u = 0; u < 8; u++) begin
          int sum;
          int coefficient;
          int reciprocal;
          int word;
          int magnitude;
          sum = 0;
          for (int y = 0; y < 8; y++) begin
            sum += cosine[v][y] * row_result[y][u];
          end
          coefficient = (sum + 8192) >>> 14;

          // quantization
          word = (chroma ? 32 : 0) + 4 * u + v / 2;
          reciprocal = (v % 2 == 0) ? int'(quant_word[word][13:0]) : int'(quant_word[word][27:14]);
          magnitude = (coefficient < 0) ? -coefficient : coefficient;
          magnitude = (magnitude * reciprocal + 4096) >>> 13;
          if (magnitude > 1023) begin
            magnitude = 1023;
          end
          quantized[8 * v + u] = (coefficient < 0) ? -magnitude : magnitude;
        end
      end

      // DC
      difference = quantized[0] - predictor[component];
      predictor[component] = quantized[0];
      size = bit_length(difference);
      push_symbol(8'(16 * (size + 1)), chroma, difference, size, index == 0, 1'b0, tile_half[tile]);
      symbols++;

      // AC
      last_nonzero = 0;
      for (int position = 1; position < 64; position++) begin
        if (quantized[zigzag_order[position]] != 0) last_nonzero = position;
      end
      run = 0;
      for (int position = 1; position < 64; position++) begin
        int value;
        value = quantized[zigzag_order[position]];
        if (value == 0) begin
          run++;
        end else begin
          while (run > 15) begin
            push_symbol(8'hF0, chroma, 0, 0, 1'b0, 1'b0, tile_half[tile]);
            symbols++;
            run -= 16;
          end
          size = bit_length(value);
          push_symbol(8'(16 * run + size), chroma, value, size, 1'b0, index == 5 && position == 63, tile_half[tile]);
          symbols++;
          run = 0;
        end
      end
      if (last_nonzero < 63) begin
        push_symbol(8'h00, chroma, 0, 0, 1'b0, index == 5, tile_half[tile]);
        symbols++;
      end
    end
    return symbols;
  endfunction

  // STIMULUS
  function automatic void make_tile(input int tile, input int kind, input int texture);
    int base_red;
    int base_green;
    int base_blue;
    int unsigned random_value;
    random_value = next_random();
    base_red = int'(random_value % 160);
    random_value = next_random();
    base_green = int'(random_value % 160);
    random_value = next_random();
    base_blue = int'(random_value % 160);
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        logic [7:0] r;
        logic [7:0] g;
        logic [7:0] b;
        if (kind == 0) begin
          // gradient with a noise texture
          random_value = next_random();
          r = 8'(base_red + 4 * x + y + int'(random_value[7:0]) % (texture + 1));
          g = 8'(base_green + 3 * y + int'(random_value[15:8]) % (texture + 1));
          b = 8'(base_blue + 2 * x + 2 * y + int'(random_value[23:16]) % (texture + 1));
        end else if (kind == 1) begin
          // noise
          random_value = next_random();
          r = random_value[15:8];
          random_value = next_random();
          g = random_value[15:8];
          random_value = next_random();
          b = random_value[15:8];
        end else if (kind == 2) begin
          // saturated colors for the clamps
          logic [2:0] pick;
          pick = 3'((x / 4 + y / 4 + (x * y) / 7) % 8);
          r = {8{pick[0]}};
          g = {8{pick[1]}};
          b = {8{pick[2]}};
        end else if (kind == 5) begin
          // one cosine of the transform in each luma block, so that zero runs are long
          int frequency [4][2] = '{'{7, 7}, '{6, 7}, '{7, 2}, '{5, 6}};
          int quadrant;
          int level;
          quadrant = 2 * (y / 8) + x / 8;
          level = 128 + texture * cosine[frequency[quadrant][1]][x % 8] / 2048 * cosine[frequency[quadrant][0]][y % 8] / 2048;
          r = 8'(level);
          g = 8'(level);
          b = 8'(level);
        end else if (kind == 6) begin
          // the highest cosine on the chroma grid, so that the Cr block ends on position 63
          int level;
          level = 128 + texture * cosine[7][(x / 2) % 8] / 2048 * cosine[7][(y / 2) % 8] / 2048;
          r = 8'(level);
          g = 8'd128;
          b = 8'd128;
        end else if (kind == 3) begin
          // gradient with sharp detail
          r = 8'(base_red + 6 * x);
          g = ((x + y) % 5 == 0) ? 8'd250 : 8'(base_green + y);
          b = (x > y) ? 8'd20 : 8'd220;
        end else begin
          // one gray level, black and white for the DC extremes
          r = 8'(texture);
          g = 8'(texture);
          b = 8'(texture);
        end
        tile_pixel[tile][16 * y + x] = {r, g, b};
      end
    end
  endfunction

  int kind [TILES];
  int texture [TILES];

  initial begin
    make_cosine();
    make_zigzag();

    // quantization steps of our own, a few zero reciprocals and a step of 1 to reach the clamp
    for (int word = 0; word < 64; word++) begin
      logic [13:0] field [2];
      for (int lane = 0; lane < 2; lane++) begin
        int step;
        step = (word < 32) ? 1 + (word / 4 + (word % 4) * 2 + lane) : 2 + 2 * ((word % 32) / 4 + (word % 4) * 2 + lane);
        field[lane] = 14'((8192 + step / 2) / step);
      end
      if (word == 9) field[1] = 14'd0;
      if (word == 40) field[0] = 14'd0;
      if (word == 0) field[0] = 14'd8192;
      if (word == 32) field[0] = 14'd16383;
      quant_word[word] = {field[1], field[0]};
    end

    // code entries with lengths 0 to 16 and garbage above the code
    for (int address = 0; address < 256; address++) begin
      logic [63:0] entry;
      entry[63:32] = next_random();
      entry[31:0] = next_random();
      entry[52:48] = 5'((address * 7 + 3) % 17);
      entry[20:16] = 5'((address * 5 + 1) % 17);
      huffman_entry[address] = entry;
    end

    // textured tiles under 256 symbols, saturated colors, three noise tiles that hold the reader, a pass for
    // the other coder, detail, smooth, noise, black, white, textured tiles after an idle gap, and single cosines
    kind[0:19] = '{0, 0, 0, 0, 0, 2, 1, 1, 1, 0, 3, 0, 1, 4, 4, 0, 3, 0, 5, 6};
    texture[0:19] = '{40, 48, 56, 44, 52, 0, 0, 0, 0, 30, 0, 0, 0, 0, 255, 48, 0, 24, 80, 100};
    for (int tile = 0; tile < CHANGE_START; tile++) begin
      make_tile(tile, kind[tile], texture[tile]);
      tile_half[tile] = 1'(tile % 2 ^ (tile / 3) % 2);
      tile_image[tile] = tile != 9;
      tile_gap[tile] = (tile == 15) ? 100 : 0;
    end

    // CLASS-CHANGE SEQUENCES
    // Text passes and image tiles alternate back to back, then one noise tile is followed by text passes
    // only. Text passes carry saturated colors or noise, image tiles noise, a Cr block ending on position
    // 63, texture and detail. The staging half follows tile parity, text passes included.
    kind[20:32] = '{2, 1, 1, 6, 2, 0, 1, 3, 1, 2, 1, 2, 1};
    texture[20:32] = '{0, 0, 0, 100, 0, 60, 0, 0, 0, 0, 0, 0, 0};
    for (int tile = CHANGE_START; tile < STALL_START; tile++) begin
      make_tile(tile, kind[tile], texture[tile]);
      tile_half[tile] = 1'(tile % 2);
      tile_image[tile] = tile < 28 ? tile % 2 == 1 : tile == 28;
      tile_gap[tile] = 0;
    end

    // STALLED RUN
    // Four noise tiles back to back on alternating staging halves keep the Huffman coder behind, so that the
    // zig-zag and transpose stores fill and the reader waits at block starts, and a textured tile follows.
    kind[33:37] = '{1, 1, 1, 1, 0};
    texture[33:37] = '{0, 0, 0, 0, 44};
    for (int tile = STALL_START; tile < TILES; tile++) begin
      make_tile(tile, kind[tile], texture[tile]);
      tile_half[tile] = 1'(tile % 2);
      tile_image[tile] = 1'b1;
      tile_gap[tile] = 0;
    end

    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_image[tile]) begin
        tile_symbols[tile] = reference_tile(tile);
      end else begin
        tile_symbols[tile] = 0;
      end
      tile_end[tile] = expected.size();
    end
  end

  // TABLE LOAD
  logic        table_load;
  logic [7:0]  table_address;

  initial begin
    table_load = 1'b0;
    table_address = 8'd0;
    repeat (4) @(posedge clk);
    table_load <= 1'b1;
    for (int address = 0; address < 256; address++) begin
      table_address <= 8'(address);
      @(posedge clk);
    end
    table_load <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // DEVICES UNDER TEST
  int failures = 0;
  int finished = 0;

  for (genvar width = 1; width <= 2; width++) begin : g_width
    logic        pix_valid;
    logic [23:0] pix_data;
    logic        pix_first;
    logic        pix_last;
    logic [7:0]  pix_index;
    logic        pix_half;
    logic        pix_image;
    logic        image_ready;
    logic        qt_en;
    logic [5:0]  qt_addr;
    logic [27:0] qt_data;
    logic        ht_en;
    logic [7:0]  ht_addr;
    logic [63:0] ht_data;
    logic        sym_valid;
    logic [5:0]  sym_len;
    logic [47:0] sym_bits;
    logic        sym_first;
    logic        sym_last;
    logic        sym_half;

    image_coder #(
      .TRANSFORM_WIDTH (width)
    ) u_image_coder (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (1'b0),
      .pix_valid   (pix_valid),
      .pix_data    (pix_data),
      .pix_first   (pix_first),
      .pix_last    (pix_last),
      .pix_index   (pix_index),
      .pix_half    (pix_half),
      .pix_image   (pix_image),
      .image_ready (image_ready),
      .qt_en       (qt_en),
      .qt_addr     (qt_addr),
      .qt_data     (qt_data),
      .ht_en       (ht_en),
      .ht_addr     (ht_addr),
      .ht_data     (ht_data),
      .sym_valid   (sym_valid),
      .sym_len     (sym_len),
      .sym_bits    (sym_bits),
      .sym_first   (sym_first),
      .sym_last    (sym_last),
      .sym_half    (sym_half)
    );

    sram_64x28 u_quant_table (
      .clk     (clk),
      .a_en    (table_load & (table_address < 8'd64)),
      .a_we    (1'b1),
      .a_addr  (table_address[5:0]),
      .a_wdata (quant_word[table_address[5:0]]),
      .b_en    (qt_en),
      .b_addr  (qt_addr),
      .rd_data (qt_data)
    );

    sram_256x64 u_huffman_table (
      .clk     (clk),
      .a_en    (table_load),
      .a_we    (1'b1),
      .a_addr  (table_address),
      .a_wdata (huffman_entry[table_address]),
      .b_en    (ht_en),
      .b_addr  (ht_addr),
      .rd_data (ht_data)
    );

    // TILE READER MODEL
    // A block starts only in a cycle where image_ready is 1; its pixels reach the coder READ_LATENCY cycles later.
    logic        read_valid [READ_LATENCY];
    logic [23:0] read_data [READ_LATENCY];
    logic [7:0]  read_index [READ_LATENCY];
    logic        read_half [READ_LATENCY];
    logic        read_image [READ_LATENCY];
    int          tile = 0;
    int          scan = 0;
    int          idle = 0;
    int          holds [TILES];
    int          last_pixel [TILES];           // cycle in which the coder takes the tile's last pixel
    int          finish [TILES];               // cycle in which the tile's last code arrives

    assign pix_valid = read_valid[READ_LATENCY - 1];
    assign pix_data = read_data[READ_LATENCY - 1];
    assign pix_index = read_index[READ_LATENCY - 1];
    assign pix_first = pix_valid & (pix_index == 8'd0);
    assign pix_last = pix_valid & (pix_index == 8'd255);
    assign pix_half = read_half[READ_LATENCY - 1];
    assign pix_image = read_image[READ_LATENCY - 1];

    initial begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        read_valid[stage] = 1'b0;
      end
      for (int index = 0; index < TILES; index++) begin
        holds[index] = 0;
        last_pixel[index] = -1;
        finish[index] = -1;
      end
    end

    always @(posedge clk) begin
      for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
        read_valid[stage] <= read_valid[stage - 1];
        read_data[stage] <= read_data[stage - 1];
        read_index[stage] <= read_index[stage - 1];
        read_half[stage] <= read_half[stage - 1];
        read_image[stage] <= read_image[stage - 1];
      end
      read_valid[0] <= 1'b0;
      if (rst_n && tile < TILES) begin
        if (scan == 0 && idle < tile_gap[tile]) begin
          idle++;
        end else if (scan % 64 != 0 || !tile_image[tile] || image_ready) begin
          int x;
          int y;
          x = 8 * ((scan / 64) % 2) + 2 * ((scan / 4) % 4) + (scan % 2);
          y = 8 * (scan / 128) + 2 * ((scan / 16) % 4) + (scan % 4) / 2;
          read_valid[0] <= 1'b1;
          read_data[0] <= tile_pixel[tile][16 * y + x];
          read_index[0] <= 8'(scan);
          read_half[0] <= tile_half[tile];
          read_image[0] <= tile_image[tile];
          if (scan == 255) begin
            last_pixel[tile] = cycle + READ_LATENCY;
            scan = 0;
            idle = 0;
            tile++;
          end else begin
            scan++;
          end
        end else begin
          holds[tile]++;
        end
      end
    end

    // SYMBOL CHECK
    int received = 0;
    int pending = 0;                           // oldest tile with codes still to come

    always @(posedge clk) begin
      if (rst_n && sym_valid) begin
        symbol_t symbol;
        symbol = '{first: sym_first, last: sym_last, half: sym_half, length: sym_len, bits: sym_bits};
        if (received >= expected.size()) begin
          $display("width %0d: symbol %0d beyond the expected stream", width, received);
          failures++;
        end else if (symbol !== expected[received]) begin
          if (failures < 10) begin
            $display("width %0d: symbol %0d got first %b last %b half %b length %0d bits %h, expected %b %b %b %0d %h",
                     width, received, sym_first, sym_last, sym_half, sym_len, sym_bits,
                     expected[received].first, expected[received].last, expected[received].half,
                     expected[received].length, expected[received].bits);
          end
          failures++;
        end
        received++;
        while (pending < TILES && received >= tile_end[pending]) begin
          finish[pending] = cycle;
          pending++;
        end
        if (received == expected.size()) begin
          finished++;
        end
      end
    end

    // CLASS-CHANGE PROGRESS
    // From the last pixel of a class-change image tile to its last code, Cb and Cr included, a code must
    // leave at least every QUIET_LIMIT cycles, whatever class the passes after it have.
    int quiet = 0;

    always @(negedge clk) begin
      if (rst_n && sym_valid) begin
        quiet = 0;
      end else if (pending >= CHANGE_START && pending < TILES && last_pixel[pending] >= 0 && cycle > last_pixel[pending]) begin
        quiet++;
        if (quiet == QUIET_LIMIT) begin
          $display("width %0d: tile %0d has %0d of its %0d codes, %0d of %0d Cb and Cr, and none for %0d cycles", width,
                   pending, received - tile_end[pending] + tile_symbols[pending], tile_symbols[pending],
                   received > tile_chroma[pending] ? received - tile_chroma[pending] : 0,
                   tile_end[pending] - tile_chroma[pending], QUIET_LIMIT);
          failures++;
        end
      end
    end
  end

  // RESULT
  initial begin
    int total;
    int stalled;
    wait (rst_n);
    fork
      wait (finished == 2 && g_width[1].tile == TILES && g_width[2].tile == TILES);
      repeat (40000) @(posedge clk);
    join_any
    repeat (SLOT) @(posedge clk);
    total = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile >= CHANGE_START && tile_image[tile] && g_width[2].finish[tile] >= 0 && g_width[1].finish[tile] >= 0) begin
        $display("tile %2d: image %0d symbols %3d holds at width 2: %4d, at width 1: %4d, last code after %0d and %0d cycles",
                 tile, tile_image[tile], tile_symbols[tile], g_width[2].holds[tile], g_width[1].holds[tile],
                 g_width[2].finish[tile] - g_width[2].last_pixel[tile], g_width[1].finish[tile] - g_width[1].last_pixel[tile]);
      end else if (tile >= CHANGE_START && tile_image[tile]) begin
        $display("tile %2d: image %0d symbols %3d holds at width 2: %4d, at width 1: %4d, codes incomplete", tile,
                 tile_image[tile], tile_symbols[tile], g_width[2].holds[tile], g_width[1].holds[tile]);
      end else begin
        $display("tile %2d: image %0d symbols %3d holds at width 2: %4d, at width 1: %4d", tile, tile_image[tile],
                 tile_symbols[tile], g_width[2].holds[tile], g_width[1].holds[tile]);
      end
      total += tile_symbols[tile];
    end
    $display("zero-run symbols %0d", zero_runs);
    $display("symbols expected %0d, received at width 1: %0d, at width 2: %0d", total, g_width[1].received,
             g_width[2].received);
    for (int tile = 0; tile < SMOOTH_TILES; tile++) begin
      if (g_width[2].holds[tile] != 0) begin
        $display("width 2 held the reader in smooth tile %0d", tile);
        failures++;
      end
    end
    if (g_width[2].holds[7] + g_width[2].holds[8] == 0) begin
      $display("width 2 never held the reader in the noise tiles");
      failures++;
    end
    stalled = 0;
    for (int tile = STALL_START + 1; tile < TILES; tile++) begin
      if (g_width[2].holds[tile] != 0) begin
        stalled++;
      end
    end
    if (stalled < 2) begin
      $display("width 2 held the reader in %0d tiles of the stalled run, fewer than 2", stalled);
      failures++;
    end
    if (g_width[1].received != total || g_width[2].received != total) begin
      failures++;
    end
    if (failures == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL (%0d)", failures);
      $fatal(1, "image coder unit test failed");
    end
  end

endmodule
