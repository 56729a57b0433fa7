// Unit bench of the palette coder through a bit packer into staging, against a reference payload.
`timescale 1ns/1ps
module palette_coder_tb;

  localparam int MAX_TILES = 64;
  localparam int TEXT = 0;
  localparam int MIXED = 1;
  localparam int IMAGE = 2;
  localparam int RAW_READ = 3;
  localparam int SLOT = 256;                       // cycles of one read pass

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT SIGNALS
  logic         pix_valid = 1'b0;
  logic [23:0]  pix_data = '0;
  logic         pix_first = 1'b0;
  logic         pix_last = 1'b0;
  logic [7:0]   pix_index = '0;
  logic [1:0]   pix_class = '0;
  logic [3:0]   pix_colors = '0;
  logic [1:0]   pix_buffer = '0;
  logic         pix_half = 1'b0;
  logic         pix_raw = 1'b0;
  logic [191:0] palette_bank [4];

  logic         sym_valid;
  logic [5:0]   sym_len;
  logic [47:0]  sym_bits;
  logic         sym_first;
  logic         sym_last;
  logic         sym_half;
  logic         pal_safe;

  logic         st_we;
  logic [7:0]   st_addr;
  logic [63:0]  st_wdata;
  logic         done;
  logic         done_half;
  logic [12:0]  done_bits;
  logic         done_over;

  logic         rd_req = 1'b0;
  logic [7:0]   rd_addr = '0;
  logic         rd_grant;
  logic         rd_valid;
  logic [63:0]  rd_data;

  palette_coder u_palette_coder (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_first  (pix_first),
    .pix_last   (pix_last),
    .pix_index  (pix_index),
    .pix_class  (pix_class),
    .pix_colors (pix_colors),
    .pix_buffer (pix_buffer),
    .pix_half   (pix_half),
    .pix_raw    (pix_raw),
    .palette_b0 (palette_bank[0]),
    .palette_b1 (palette_bank[1]),
    .palette_b2 (palette_bank[2]),
    .palette_b3 (palette_bank[3]),
    .sym_valid  (sym_valid),
    .sym_len    (sym_len),
    .sym_bits   (sym_bits),
    .sym_first  (sym_first),
    .sym_last   (sym_last),
    .sym_half   (sym_half),
    .pal_safe   (pal_safe)
  );

  bit_packer u_bit_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .sym_valid  (sym_valid),
    .sym_len    (sym_len),
    .sym_bits   (sym_bits),
    .sym_first  (sym_first),
    .sym_last   (sym_last),
    .sym_half   (sym_half),
    .force_over (1'b0),
    .st_we      (st_we),
    .st_addr    (st_addr),
    .st_wdata   (st_wdata),
    .done       (done),
    .done_half  (done_half),
    .done_bits  (done_bits),
    .done_over  (done_over)
  );

  staging u_staging (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_en    (st_we),
    .wr_addr  (st_addr),
    .wr_data  (st_wdata),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_grant (rd_grant),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  // TILE LIBRARY
  int          tile_count = 0;
  int          change_start = MAX_TILES;           // first tile of the class-change sequences
  int          tile_kind [MAX_TILES];
  int          tile_colors [MAX_TILES];
  logic [23:0] tile_palette [MAX_TILES][8];
  logic [23:0] tile_pixel [MAX_TILES][256];        // scan order
  int          tile_gap [MAX_TILES];               // idle cycles before the tile
  int          tile_stall [MAX_TILES];             // percent of pixels with an idle cycle before
  int          tile_buffer [MAX_TILES];
  int          tile_half [MAX_TILES];
  string       tile_name [MAX_TILES];

  logic [23:0] raster [16][16];
  int          errors = 0;
  int          escape_serial = 0;

  function automatic int scan_x(int s);
    return 8 * ((s / 64) % 2) + 2 * (((s / 4) % 16) % 4) + (s % 4) % 2;
  endfunction

  function automatic int scan_y(int s);
    return 8 * ((s / 64) / 2) + 2 * (((s / 4) % 16) / 4) + (s % 4) / 2;
  endfunction

  function automatic logic [23:0] random_color();
    return 24'($urandom);
  endfunction

  // The class-change tiles draw from a generator of their own, so that the
  // random stalls of the tiles before them stay as they were.
  int unsigned sequence_state = 32'h2545_F491;

  function automatic int unsigned sequence_random(int range);
    sequence_state = sequence_state * 32'd1664525 + 32'd1013904223;
    return (sequence_state >> 8) % range;
  endfunction

  function automatic logic [23:0] escape_color();
    escape_serial++;
    return {8'hE5, 16'(escape_serial)};
  endfunction

  // Turns the raster image into a tile: scan order, palette of the first
  // eight distinct colors in raster order, and the class from the count.
  function automatic void add_tile(string name, int kind, int gap, int stall, bit own_random = 1'b0);
    int t;
    int distinct;
    logic [23:0] seen [$];
    t = tile_count;
    tile_count++;
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++) begin
        bit found;
        found = 0;
        foreach (seen[i])
          if (seen[i] == raster[y][x])
            found = 1;
        if (!found)
          seen.push_back(raster[y][x]);
      end
    distinct = seen.size();
    for (int i = 0; i < 8; i++)
      tile_palette[t][i] = i < distinct ? seen[i] : own_random ? 24'(sequence_random(1 << 24)) : random_color();
    for (int s = 0; s < 256; s++)
      tile_pixel[t][s] = raster[scan_y(s)][scan_x(s)];
    tile_kind[t] = kind;
    tile_colors[t] = distinct > 8 ? 8 : distinct;
    tile_gap[t] = gap;
    tile_stall[t] = stall;
    tile_buffer[t] = t % 4;
    tile_half[t] = t % 2;
    tile_name[t] = name;
    if (kind == TEXT && (distinct < 2 || distinct > 8))
      $fatal(1, "tile %s is not text (%0d colors)", name, distinct);
    if (kind == MIXED && distinct <= 8)
      $fatal(1, "tile %s is not mixed (%0d colors)", name, distinct);
  endfunction

  function automatic void make_distinct_colors(int count, output logic [23:0] colors [8]);
    colors[0] = 24'h000000;
    colors[1] = 24'hFFFFFF;
    for (int i = 2; i < 8; i++) begin
      bit unique_color;
      do begin
        colors[i] = random_color();
        unique_color = 1;
        for (int j = 0; j < i; j++)
          if (colors[j] == colors[i])
            unique_color = 0;
      end while (!unique_color);
    end
    if (count < 8)
      for (int i = count; i < 8; i++)
        colors[i] = colors[0];
  endfunction

  // Random rectangles over a background, then one pixel of every color.
  function automatic void draw_blobs(int count, logic [23:0] colors [8]);
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        raster[y][x] = colors[0];
    for (int r = 0; r < 12; r++) begin
      int x0 = $urandom_range(15);
      int y0 = $urandom_range(15);
      int w = $urandom_range(8, 1);
      int h = $urandom_range(8, 1);
      int c = $urandom_range(count - 1);
      for (int y = y0; y < y0 + h && y < 16; y++)
        for (int x = x0; x < x0 + w && x < 16; x++)
          raster[y][x] = colors[c];
    end
    for (int c = 0; c < count; c++)
      raster[15 - c][3 + c] = colors[c];
  endfunction

  function automatic void text_blobs(int count);
    logic [23:0] colors [8];
    make_distinct_colors(count, colors);
    draw_blobs(count, colors);
  endfunction

  // Two-row stripes: each quad is one color and runs cross quads and blocks.
  function automatic void text_stripes(int count);
    logic [23:0] colors [8];
    make_distinct_colors(count, colors);
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        raster[y][x] = colors[(y / 2) % count];
  endfunction

  // Every scan neighbour differs: 256 runs of one pixel.
  function automatic void text_single_runs(int count);
    logic [23:0] colors [8];
    make_distinct_colors(count, colors);
    for (int s = 0; s < 256; s++)
      raster[scan_y(s)][scan_x(s)] = colors[s % count];
  endfunction

  function automatic void mixed_noise(int percent);
    logic [23:0] colors [8];
    make_distinct_colors(8, colors);
    draw_blobs(8, colors);
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        if ($urandom_range(99) < percent)
          raster[y][x] = escape_color();
    raster[0][0] = escape_color();
    raster[7][9] = escape_color();
  endfunction

  // Palette colors first in raster order, then palette runs of one to three
  // pixels, then single escapes up to the end of the scan.
  logic [23:0] tuned_colors [8];

  function automatic void mixed_tuned(int escapes, int pairs, int triples);
    logic [23:0] previous;
    int          pair_left;
    int          triple_left;
    int          run;
    pair_left = pairs;
    triple_left = triples;
    run = 0;
    previous = 24'h123456;
    for (int s = 0; s < 256; s++) begin
      int x = scan_x(s);
      int y = scan_y(s);
      logic [23:0] color;
      if (y == 0 && x < 8)
        color = tuned_colors[x];
      else if (s >= 256 - escapes)
        color = escape_color();
      else if (run == 1 && pair_left > 0) begin
        color = previous;
        pair_left--;
      end else if (run == 2 && triple_left > 0) begin
        color = previous;
        triple_left--;
      end else begin
        int c = s % 8;
        while (tuned_colors[c] == previous || (s + 1 < 256 && scan_y(s + 1) == 0 && scan_x(s + 1) < 8 && tuned_colors[c] == tuned_colors[scan_x(s + 1) % 8]))
          c = (c + 1) % 8;
        color = tuned_colors[c];
      end
      run = (color == previous) ? run + 1 : 1;
      previous = color;
      raster[y][x] = color;
    end
  endfunction

  // Payload length of the tuned raster, coded in a spare tile slot.
  function automatic int tuned_total();
    int t = MAX_TILES - 1;
    tile_kind[t] = MIXED;
    tile_colors[t] = 8;
    for (int i = 0; i < 8; i++)
      tile_palette[t][i] = tuned_colors[i];
    for (int s = 0; s < 256; s++)
      tile_pixel[t][s] = raster[scan_y(s)][scan_x(s)];
    build_payload(t);
    return expect_total;
  endfunction

  function automatic void raw_tile();
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        raster[y][x] = random_color();
  endfunction

  // The raster of the tuned tile whose payload is nearest to the target.
  // Search bounds are variables so that the simulator does not unroll.
  int search_escapes [2];
  int search_pairs;
  int search_triples;

  function automatic void mixed_near(int target);
    logic [23:0] best [16][16];
    int best_distance = 1 << 20;
    make_distinct_colors(8, tuned_colors);
    for (int escapes = search_escapes[0]; escapes <= search_escapes[1]; escapes++)
      for (int pairs = 0; pairs <= search_pairs; pairs++)
        for (int triples = 0; triples <= search_triples; triples++) begin
          int distance;
          mixed_tuned(escapes, pairs, triples);
          distance = tuned_total() - target;
          if (distance < 0)
            distance = -distance;
          if (distance < best_distance) begin
            best_distance = distance;
            best = raster;
          end
        end
    raster = best;
  endfunction

  // CLASS-CHANGE TILES
  // Text tiles take their colors from one set, each starting three colors
  // further on, and list them in order along the first row.
  typedef enum int {GLYPHS, LONG_END, SINGLE_END} ending_t;

  logic [23:0] shared_colors [8];

  function automatic void make_shared_colors();
    for (int i = 0; i < 8; i++) begin
      bit unique_color;
      do begin
        shared_colors[i] = 24'(sequence_random(1 << 24));
        unique_color = 1;
        for (int j = 0; j < i; j++)
          if (shared_colors[j] == shared_colors[i])
            unique_color = 0;
      end while (!unique_color);
    end
  endfunction

  function automatic void text_glyphs(int count, int offset, ending_t ending);
    logic [23:0] colors [8];
    for (int i = 0; i < count; i++)
      colors[i] = shared_colors[(offset + i) % 8];
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        raster[y][x] = colors[0];
    for (int stroke = 0; stroke < 14; stroke++) begin
      int x0 = sequence_random(16);
      int y0 = sequence_random(16);
      int w = 1 + sequence_random(stroke % 2 == 0 ? 6 : 2);
      int h = 1 + sequence_random(stroke % 2 == 0 ? 2 : 6);
      int c = 1 + sequence_random(count - 1);
      for (int y = y0; y < y0 + h && y < 16; y++)
        for (int x = x0; x < x0 + w && x < 16; x++)
          raster[y][x] = colors[c];
    end

    // The last block is one run of 64, or the last four pixels are runs of one.
    if (ending == LONG_END)
      for (int y = 8; y < 16; y++)
        for (int x = 8; x < 16; x++)
          raster[y][x] = colors[1];
    if (ending == SINGLE_END)
      for (int s = 252; s < 256; s++)
        raster[scan_y(s)][scan_x(s)] = colors[s % 2];
    for (int c = 0; c < count; c++)
      raster[0][c] = colors[c];
  endfunction

  // Image tiles open with the text colors in reverse order, so that a
  // palette copy left over from an image tile gives the next text tile's
  // first color an index other than 0.
  function automatic void image_noise();
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        raster[y][x] = y == 0 && x < 8 ? shared_colors[7 - x] : 24'(sequence_random(1 << 24));
  endfunction

  // REFERENCE PAYLOAD
  bit expect_bits [$];
  int expect_total;

  function automatic int index_width(int t);
    if (tile_kind[t] == MIXED)
      return 4;
    return tile_colors[t] <= 2 ? 1 : tile_colors[t] <= 4 ? 2 : 3;
  endfunction

  function automatic int palette_index(int t, logic [23:0] color);
    for (int i = 0; i < tile_colors[t]; i++)
      if (tile_palette[t][i] == color)
        return i;
    return 8;
  endfunction

  function automatic int bit_length(int value);
    int n = 0;
    while (value > 0) begin
      n++;
      value = value >> 1;
    end
    return n;
  endfunction

  function automatic void push_field(longint unsigned value, int width);
    for (int i = width - 1; i >= 0; i--)
      expect_bits.push_back(bit'((value >> i) & 1));
  endfunction

  function automatic int run_code_length(int t, int index, int length);
    return index_width(t) + (index == 8 ? 24 : 0) + 2 * bit_length(length) - 1;
  endfunction

  // Palette, then each run as index, escape color and Exp-Golomb length.
  // Codes after the one that passes raw size are not sent.
  function automatic void build_payload(int t);
    expect_bits.delete();
    if (tile_kind[t] == IMAGE || tile_kind[t] == RAW_READ) begin
      for (int s = 0; s < 256; s++)
        push_field(64'(tile_pixel[t][s]), 24);
    end else begin
      int s;
      for (int i = 0; i < tile_colors[t]; i++)
        push_field(64'(tile_palette[t][i]), 24);
      s = 0;
      while (s < 256 && expect_bits.size() <= 6144) begin
        int length = 1;
        int index = palette_index(t, tile_pixel[t][s]);
        while (s + length < 256 && tile_pixel[t][s + length] == tile_pixel[t][s])
          length++;
        push_field(64'(index), index_width(t));
        if (index == 8)
          push_field(64'(tile_pixel[t][s]), 24);
        push_field(0, bit_length(length) - 1);
        push_field(64'(length), bit_length(length));
        s += length;
      end
    end
    expect_total = expect_bits.size();
  endfunction

  // Release bound after the first k pixels: closed runs, the open run at
  // its longest, and 29 bits for each pixel not yet seen.
  function automatic int release_bound(int t, int k);
    int bound = 24 * tile_colors[t];
    int s = 0;
    while (s < k) begin
      int length = 1;
      int index = palette_index(t, tile_pixel[t][s]);
      while (s + length < 256 && tile_pixel[t][s + length] == tile_pixel[t][s])
        length++;
      if (s + length <= k - 1)
        bound += run_code_length(t, index, length);
      else
        bound += index_width(t) + (index == 8 ? 24 : 0) + 17;
      s += length;
    end
    return bound + 29 * (256 - k);
  endfunction

  // STIMULUS AND RELEASE BOUND CHECK
  // One process samples and drives at the falling edge, so the design sees
  // each pixel at the next rising edge. pal_safe in cycle X covers the
  // pixels presented up to cycle X - 4.
  int history_tile [5];
  int history_scan [5];
  bit history_valid [5];
  int bound_checks = 0;
  int cycle = 0;
  int last_pixel_cycle [MAX_TILES];

  task automatic step(input bit valid, input int t, input int s);
    @(negedge clk);
    for (int i = 4; i > 0; i--) begin
      history_tile[i] = history_tile[i - 1];
      history_scan[i] = history_scan[i - 1];
      history_valid[i] = history_valid[i - 1];
    end
    if (history_valid[4] && (tile_kind[history_tile[4]] == TEXT || tile_kind[history_tile[4]] == MIXED)) begin
      automatic int bound = release_bound(history_tile[4], history_scan[4] + 1);
      bound_checks++;
      if (pal_safe !== (bound <= 6144)) begin
        errors++;
        $display("ERROR tile %s pixel %0d: pal_safe %b, bound %0d", tile_name[history_tile[4]], history_scan[4], pal_safe, bound);
      end
    end
    history_tile[0] = t;
    history_scan[0] = s;
    history_valid[0] = valid;
    pix_valid = valid;
    if (valid) begin
      pix_data = tile_pixel[t][s];
      pix_first = s == 0;
      pix_last = s == 255;
      pix_index = 8'(s);
      if (s == 255)
        last_pixel_cycle[t] = cycle;
      if (s == 0) begin
        pix_class = tile_kind[t] == TEXT ? 2'd1 : tile_kind[t] == IMAGE ? 2'd2 : 2'd3;
        pix_colors = 4'(tile_colors[t]);
        pix_buffer = 2'(tile_buffer[t]);
        pix_half = 1'(tile_half[t]);
        pix_raw = tile_kind[t] == IMAGE || tile_kind[t] == RAW_READ;
      end
    end else begin
      pix_first = 1'b0;
      pix_last = 1'b0;
    end
  endtask

  task automatic drive_tiles();
    for (int t = 0; t < tile_count; t++) begin
      palette_bank[tile_buffer[t]] = {tile_palette[t][7], tile_palette[t][6], tile_palette[t][5], tile_palette[t][4],
                                      tile_palette[t][3], tile_palette[t][2], tile_palette[t][1], tile_palette[t][0]};
      repeat (tile_gap[t])
        step(1'b0, 0, 0);
      for (int s = 0; s < 256; s++) begin
        while ($urandom_range(99) < tile_stall[t])
          step(1'b0, 0, 0);
        step(1'b1, t, s);
      end
    end
    repeat (8)
      step(1'b0, 0, 0);
  endtask

  // QUEUE OCCUPANCY
  int queue_peak = 0;

  always @(negedge clk)
    if (rst_n && int'(u_palette_coder.count_q) > queue_peak)
      queue_peak = int'(u_palette_coder.count_q);

  // STAGING WRITE LIMIT
  always @(negedge clk)
    if (rst_n && st_we && st_addr[6:0] > 7'd96) begin
      errors++;
      $display("ERROR write beyond word 96: %h", st_addr);
    end

  // RESULT CHECK
  int done_tile = 0;
  int done_queue_half [$];
  int done_queue_bits [$];
  int done_queue_over [$];
  int done_queue_cycle [$];

  always @(negedge clk)
    if (rst_n && done) begin
      done_queue_cycle.push_back(cycle);
      done_queue_half.push_back(int'(done_half));
      done_queue_bits.push_back(int'(done_bits));
      done_queue_over.push_back(int'(done_over));
    end

  // Reads one word a cycle while writes leave the port free.
  logic [63:0] read_data [$];

  task automatic read_words(input int half, input int words);
    int next_word = 0;
    bit taken;
    read_data.delete();
    @(negedge clk);
    while (read_data.size() < words) begin
      rd_req = next_word < words;
      rd_addr = {1'(half), 7'(next_word)};
      #0.1;
      taken = rd_req && rd_grant;
      if (taken)
        next_word++;
      @(negedge clk);
      if (rd_valid !== taken) begin
        errors++;
        $display("ERROR rd_valid %b after grant %b", rd_valid, taken);
      end
      if (taken)
        read_data.push_back(rd_data);
    end
    rd_req = 1'b0;
  endtask

  task automatic check_results();
    while (done_tile < tile_count) begin
      int half;
      int bits;
      int over;
      int words;
      int wrong;
      int latency;

      // A class-change tile must finish within one slot of its last pixel,
      // so that a code held until a later tile of its class is seen.
      while (done_queue_bits.size() == 0) begin
        @(negedge clk);
        if (done_tile >= change_start && last_pixel_cycle[done_tile] >= 0 && cycle - last_pixel_cycle[done_tile] > SLOT) begin
          errors++;
          $display("ERROR tile %s: no result within %0d cycles of its last pixel", tile_name[done_tile], SLOT);
          return;
        end
      end
      latency = done_queue_cycle.pop_front() - last_pixel_cycle[done_tile];
      half = done_queue_half.pop_front();
      bits = done_queue_bits.pop_front();
      over = done_queue_over.pop_front();
      build_payload(done_tile);
      if (done_tile >= change_start && latency > SLOT) begin
        errors++;
        $display("ERROR tile %s: result %0d cycles after its last pixel", tile_name[done_tile], latency);
      end
      if (half != tile_half[done_tile] || bits != (expect_total > 6144 ? 6145 : expect_total) || over != int'(expect_total > 6144)) begin
        errors++;
        $display("ERROR tile %s: done half %0d bits %0d over %0d, expected bits %0d", tile_name[done_tile], half, bits, over, expect_total);
      end
      while (expect_bits.size() % 64 != 0)
        expect_bits.push_back(1'b0);
      words = expect_bits.size() / 64;
      if (words > 97)
        words = 97;
      wrong = 0;
      read_words(half, words);
      for (int w = 0; w < words; w++) begin
        logic [63:0] expected;
        for (int i = 0; i < 64; i++)
          expected[63 - i] = expect_bits[64 * w + i];
        if (read_data[w] !== expected) begin
          if (wrong < 3)
            $display("ERROR tile %s word %0d: %h, expected %h", tile_name[done_tile], w, read_data[w], expected);
          wrong++;
        end
      end
      if (wrong > 0)
        errors++;
      if (done_tile >= change_start)
        $display("tile %2d %-18s bits %4d words %2d %s, head %0d half %0d, result %0d cycles after the last pixel", done_tile,
                 tile_name[done_tile], expect_total, words, wrong == 0 ? "ok" : "WRONG", tile_buffer[done_tile] / 2, half, latency);
      else
        $display("tile %2d %-18s bits %4d words %2d %s", done_tile, tile_name[done_tile], expect_total, words, wrong == 0 ? "ok" : "WRONG");
      done_tile++;
    end
  endtask

  // SEQUENCE
  // Tiles follow back to back unless a gap or stalls are given. Value is
  // the color count, the escape percentage or the target payload length.
  typedef enum int {BLOBS, STRIPES, SINGLES, NOISE, NEAR, RANDOM} shape_t;
  localparam int SPEC_COUNT = 30;
  localparam string SPEC_NAME [SPEC_COUNT] = '{
    "text2_blobs", "text3_blobs", "text5_stripes", "text8_blobs", "text8_runs256", "text8_runs256_b",
    "text3_runs256", "text2_stripes", "mixed_noise10", "mixed_noise40", "image_raw", "text8_after_raw",
    "raw_read", "mixed_noise90", "mixed_noise100", "text8_after_over", "mixed_near_6100", "mixed_near_6128",
    "mixed_near_6129", "mixed_near_6143", "mixed_near_6144", "mixed_near_6145", "mixed_near_6150", "mixed_near_6175",
    "text5_blobs_stall", "text2_runs256", "image_raw_stall", "text8_runs256_c", "text8_runs256_d", "mixed_noise25"};
  localparam shape_t SPEC_SHAPE [SPEC_COUNT] = '{
    BLOBS, BLOBS, STRIPES, BLOBS, SINGLES, SINGLES,
    SINGLES, STRIPES, NOISE, NOISE, RANDOM, SINGLES,
    RANDOM, NOISE, NOISE, SINGLES, NEAR, NEAR,
    NEAR, NEAR, NEAR, NEAR, NEAR, NEAR,
    BLOBS, SINGLES, RANDOM, SINGLES, SINGLES, NOISE};
  localparam int SPEC_KIND [SPEC_COUNT] = '{
    TEXT, TEXT, TEXT, TEXT, TEXT, TEXT,
    TEXT, TEXT, MIXED, MIXED, IMAGE, TEXT,
    RAW_READ, MIXED, MIXED, TEXT, MIXED, MIXED,
    MIXED, MIXED, MIXED, MIXED, MIXED, MIXED,
    TEXT, TEXT, IMAGE, TEXT, TEXT, MIXED};
  localparam int SPEC_VALUE [SPEC_COUNT] = '{
    2, 3, 5, 8, 8, 8,
    3, 2, 10, 40, 0, 8,
    0, 90, 100, 8, 6100, 6128,
    6129, 6143, 6144, 6145, 6150, 6175,
    5, 2, 0, 8, 8, 25};
  localparam int SPEC_GAP [SPEC_COUNT] = '{
    3, 0, 0, 0, 0, 0,
    0, 7, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 2};
  localparam int SPEC_STALL [SPEC_COUNT] = '{
    0, 0, 0, 10, 0, 0,
    0, 0, 0, 5, 0, 0,
    0, 0, 0, 0, 0, 3,
    0, 3, 0, 3, 0, 3,
    30, 0, 20, 0, 0, 50};

  int library_size;

  // CLASS-CHANGE SEQUENCES
  // Text and image tiles alternate back to back on alternating heads, then
  // one image tile is followed by text tiles only. Each head alternates its
  // two buffers and the staging half follows tile parity. Value is the
  // color count of a text tile.
  localparam int CHANGE_COUNT = 13;
  localparam string CHANGE_NAME [CHANGE_COUNT] = '{
    "swap_text8_lane0", "swap_image_lane1", "swap_text5_lane0", "swap_image_lane1", "swap_text4_lane0",
    "swap_image_lane1", "swap_text6_lane0", "swap_image_lane1", "last_image_lane0", "after_text8_lane1",
    "after_text2_lane0", "after_text7_lane1", "after_text3_lane0"};
  localparam int CHANGE_KIND [CHANGE_COUNT] = '{
    TEXT, IMAGE, TEXT, IMAGE, TEXT,
    IMAGE, TEXT, IMAGE, IMAGE, TEXT,
    TEXT, TEXT, TEXT};
  localparam int CHANGE_HEAD [CHANGE_COUNT] = '{
    0, 1, 0, 1, 0,
    1, 0, 1, 0, 1,
    0, 1, 0};
  localparam int CHANGE_VALUE [CHANGE_COUNT] = '{
    8, 0, 5, 0, 4,
    0, 6, 0, 0, 8,
    2, 7, 3};
  localparam ending_t CHANGE_ENDING [CHANGE_COUNT] = '{
    LONG_END, GLYPHS, SINGLE_END, GLYPHS, GLYPHS,
    GLYPHS, LONG_END, GLYPHS, GLYPHS, SINGLE_END,
    LONG_END, GLYPHS, SINGLE_END};

  function automatic void build_class_changes();
    int head_tiles [2] = '{0, 0};
    int offset = 0;
    change_start = tile_count;
    make_shared_colors();
    for (int i = 0; i < CHANGE_COUNT; i++) begin
      int t = tile_count;
      if (CHANGE_KIND[i] == TEXT) begin
        text_glyphs(CHANGE_VALUE[i], offset, CHANGE_ENDING[i]);
        offset += 3;
      end else begin
        image_noise();
      end
      add_tile(CHANGE_NAME[i], CHANGE_KIND[i], 0, 0, 1'b1);
      tile_buffer[t] = 2 * CHANGE_HEAD[i] + head_tiles[CHANGE_HEAD[i]] % 2;
      head_tiles[CHANGE_HEAD[i]]++;
    end
  endfunction

  function automatic void build_library(int count);
    for (int i = 0; i < count; i++) begin
      unique case (SPEC_SHAPE[i])
        BLOBS: text_blobs(SPEC_VALUE[i]);
        STRIPES: text_stripes(SPEC_VALUE[i]);
        SINGLES: text_single_runs(SPEC_VALUE[i]);
        NOISE: mixed_noise(SPEC_VALUE[i]);
        NEAR: mixed_near(SPEC_VALUE[i]);
        RANDOM: raw_tile();
      endcase
      add_tile(SPEC_NAME[i], SPEC_KIND[i], SPEC_GAP[i], SPEC_STALL[i]);
    end
  endfunction

  initial begin
    palette_bank[0] = '0;
    palette_bank[1] = '0;
    palette_bank[2] = '0;
    palette_bank[3] = '0;

    search_escapes = '{185, 200};
    search_pairs = 12;
    search_triples = 2;
    library_size = SPEC_COUNT;
    build_library(library_size);
    build_class_changes();
    for (int t = 0; t < tile_count; t++)
      last_pixel_cycle[t] = -1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    fork
      drive_tiles();
      check_results();
    join
    repeat (20) @(negedge clk);

    if (queue_peak > 6)
      errors++;
    $display("tiles %0d, release bound checks %0d, symbol queue peak %0d", tile_count, bound_checks, queue_peak);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

  // The counter comes after the other processes, which keeps their random seeds.
  always @(posedge clk)
    cycle++;

endmodule
