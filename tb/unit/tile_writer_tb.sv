// Unit testbench of the tile writer feeding the classifier.
`timescale 1ns / 1ps

module tile_writer_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  int   cycle = 0;

  always #0.45 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICES UNDER TEST
  logic         word_valid = 1'b0;
  logic [31:0]  word_data = '0;
  logic         word_header = 1'b0;
  logic         word_ready;
  logic         free_valid;
  logic [1:0]   free_id;
  logic         tile_start;
  logic [31:0]  tile_header;
  logic [1:0]   tile_id;
  logic         tile_done;
  logic         buf_we;
  logic [1:0]   buf_id;
  logic [6:0]   buf_addr;
  logic [63:0]  buf_wdata;
  logic         pix_valid;
  logic [23:0]  pix_data;
  logic         pix_first;
  logic         pix_last;
  logic         pix_bank;
  logic [7:0]   edge_level;
  logic [8:0]   edge_count;
  logic         class_valid;
  logic         class_bank;
  logic [1:0]   class_kind;
  logic [3:0]   class_colors;
  logic [191:0] palette_0;
  logic [191:0] palette_1;

  tile_writer u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_rst_n  (lane_rst_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_header (word_header),
    .word_ready  (word_ready),
    .free_valid  (free_valid),
    .free_id     (free_id),
    .tile_start  (tile_start),
    .tile_header (tile_header),
    .tile_id     (tile_id),
    .tile_done   (tile_done),
    .buf_we      (buf_we),
    .buf_id      (buf_id),
    .buf_addr    (buf_addr),
    .buf_wdata   (buf_wdata),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_last    (pix_last),
    .pix_bank    (pix_bank)
  );

  classifier u_classifier (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_rst_n   (lane_rst_n),
    .scan_enable  (1'b0),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_first    (pix_first),
    .pix_last     (pix_last),
    .pix_bank     (pix_bank),
    .edge_level   (edge_level),
    .edge_count   (edge_count),
    .class_valid  (class_valid),
    .class_bank   (class_bank),
    .class_kind   (class_kind),
    .class_colors (class_colors),
    .palette_0    (palette_0),
    .palette_1    (palette_1)
  );

  // TILE LIBRARY
  localparam int TILES = 48;

  logic [23:0] tile_pixels [TILES][256];
  logic [31:0] tile_header_word [TILES];
  int          tile_level [TILES];
  int          tile_threshold [TILES];
  int          tile_kind [TILES];
  int          tile_colors [TILES];
  logic [23:0] tile_palette [TILES][8];
  int          tile_edges [TILES];
  int          tile_count = 0;
  int          error_count = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endtask

  function automatic int channel_difference(input logic [23:0] first, input logic [23:0] second);
    int largest;
    largest = 0;
    for (int c = 0; c < 3; c++) begin
      int difference;
      difference = int'(first[8*c+:8]) - int'(second[8*c+:8]);
      if (difference < 0) begin
        difference = -difference;
      end
      if (difference > largest) begin
        largest = difference;
      end
    end
    return largest;
  endfunction

  // Reference class of tile t, from its pixels, level and threshold.
  task automatic classify(input int t);
    int distinct;
    int edges;
    logic [23:0] seen [$];
    distinct = 0;
    edges = 0;
    for (int i = 0; i < 256; i++) begin
      logic found;
      found = 1'b0;
      foreach (seen[j]) begin
        if (seen[j] == tile_pixels[t][i]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        seen.push_back(tile_pixels[t][i]);
      end
      if (i % 16 != 0 && channel_difference(tile_pixels[t][i], tile_pixels[t][i-1]) > tile_level[t]) begin
        edges++;
      end
      if (i >= 16 && channel_difference(tile_pixels[t][i], tile_pixels[t][i-16]) > tile_level[t]) begin
        edges++;
      end
    end
    distinct = seen.size();
    for (int k = 0; k < 8; k++) begin
      tile_palette[t][k] = k < distinct ? seen[k] : 24'd0;
    end
    tile_edges[t] = edges;
    tile_colors[t] = distinct > 8 ? 8 : distinct;
    if (distinct == 1) begin
      tile_kind[t] = 0;
    end else if (distinct <= 8) begin
      tile_kind[t] = 1;
    end else if (edges >= tile_threshold[t]) begin
      tile_kind[t] = 3;
    end else begin
      tile_kind[t] = 2;
    end
  endtask

  function automatic logic [23:0] random_color();
    return 24'($urandom);
  endfunction

  function automatic int new_tile(input int level, input int threshold);
    int t;
    t = tile_count;
    tile_count++;
    tile_header_word[t] = $urandom;
    tile_level[t] = level;
    tile_threshold[t] = threshold;
    return t;
  endfunction

  function automatic int flat_tile(input logic [23:0] color);
    int t;
    t = new_tile(32, 64);
    for (int i = 0; i < 256; i++) begin
      tile_pixels[t][i] = color;
    end
    return t;
  endfunction

  // Runs of n colors, each color placed at least once.
  function automatic int text_tile(input int colors);
    int t;
    int run;
    logic [23:0] set [8];
    logic [23:0] current;
    t = new_tile(32, 64);
    for (int k = 0; k < colors; k++) begin
      set[k] = random_color();
      for (int j = 0; j < k; j++) begin
        if (set[j] == set[k]) begin
          set[k] = set[k] ^ 24'h800000;
        end
      end
    end
    run = 0;
    current = set[0];
    for (int i = 0; i < 256; i++) begin
      if (run == 0) begin
        current = set[$urandom % colors];
        run = 1 + $urandom % 12;
      end
      tile_pixels[t][i] = current;
      run--;
    end
    for (int k = 0; k < colors; k++) begin
      tile_pixels[t][5 + 31 * k] = set[k];
    end
    return t;
  endfunction

  function automatic int smooth_tile(input int level, input int threshold);
    int t;
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    t = new_tile(level, threshold);
    red = 8'($urandom);
    green = 8'($urandom);
    blue = 8'($urandom);
    for (int i = 0; i < 256; i++) begin
      tile_pixels[t][i] = {red + 8'(3 * (i % 16)), green + 8'(2 * (i / 16)), blue + 8'(i % 7)};
    end
    return t;
  endfunction

  function automatic int noise_tile(input int level, input int threshold);
    int t;
    t = new_tile(level, threshold);
    for (int i = 0; i < 256; i++) begin
      tile_pixels[t][i] = random_color();
    end
    return t;
  endfunction

  // First and last pixels unique, the rest from a small set.
  function automatic int order_tile(input int middle_colors);
    int t;
    logic [23:0] set [8];
    t = new_tile(32, 64);
    for (int k = 0; k < middle_colors; k++) begin
      set[k] = {8'(k), 16'h5a00};
    end
    for (int i = 0; i < 256; i++) begin
      tile_pixels[t][i] = set[(i / 3) % middle_colors];
    end
    tile_pixels[t][0] = 24'hff0001;
    tile_pixels[t][255] = 24'h00ff02;
    return t;
  endfunction

  // Checkerboard of channel extremes.
  function automatic int extreme_tile(input int level, input int threshold);
    int t;
    t = new_tile(level, threshold);
    for (int i = 0; i < 256; i++) begin
      tile_pixels[t][i] = ((i % 16 + i / 16) % 2 == 0) ? 24'h000000 : 24'hffffff;
    end
    for (int i = 0; i < 12; i++) begin
      tile_pixels[t][20 * i + 7] = {8'd255, 8'(i), 8'd0};
    end
    return t;
  endfunction

  function automatic int copy_tile(input int source, input int threshold);
    int t;
    t = new_tile(tile_level[source], threshold);
    for (int i = 0; i < 256; i++) begin
      tile_pixels[t][i] = tile_pixels[source][i];
    end
    return t;
  endfunction

  // LANE STAND-IN
  logic [32:0] word_queue [$];
  int          gap_percent = 0;

  function automatic logic [31:0] pixel_word(input int t, input int w);
    int g;
    g = 4 * (w / 3);
    unique case (w % 3)
      0: return {tile_pixels[t][g+1][7:0], tile_pixels[t][g]};
      1: return {tile_pixels[t][g+2][15:0], tile_pixels[t][g+1][23:8]};
      default: return {tile_pixels[t][g+3], tile_pixels[t][g+2][23:16]};
    endcase
  endfunction

  task automatic queue_tile(input int t, input int words);
    word_queue.push_back({1'b1, tile_header_word[t]});
    for (int w = 0; w < words; w++) begin
      word_queue.push_back({1'b0, pixel_word(t, w)});
    end
  endtask

  always @(posedge clk) begin
    if (!lane_rst_n) begin
      word_valid <= 1'b0;
    end else if (!word_valid || word_ready) begin
      if (word_queue.size() > 0 && ($urandom % 100) >= gap_percent) begin
        {word_header, word_data} <= word_queue.pop_front();
        word_valid <= 1'b1;
      end else begin
        word_valid <= 1'b0;
      end
    end
  end

  // BUFFER MANAGER STAND-IN
  logic [1:0] buffer_busy = 2'b00;
  logic       keep_buffers = 1'b0;
  int         start_queue [$];   // tiles expected to start, in order
  logic       restart_queue [$];

  logic       free_valid_before = 1'b0;   // as sampled with the header
  logic [1:0] free_id_before = 2'd0;

  assign free_valid = !buffer_busy[0] || !buffer_busy[1];
  assign free_id = buffer_busy[0] ? 2'd1 : 2'd0;

  always @(posedge clk) begin
    free_valid_before <= free_valid;
    free_id_before <= free_id;
  end

  // TILE MONITOR
  logic [63:0] buffer_model [4][128];
  int          current_tile = -1;
  logic [1:0]  current_id = 2'd0;
  int          pixel_index = 0;
  int          last_cycle = 0;
  int          done_tile = -1;
  logic [1:0]  done_id = 2'd0;
  int          class_tile = -1;
  int          bank_tile [2] = '{-1, -1};
  int          classes_seen [4] = '{0, 0, 0, 0};
  int          tiles_done = 0;
  int          restarts_seen = 0;

  task automatic check_bank(input int bank);
    logic [191:0] palette;
    int t;
    t = bank_tile[bank];
    palette = bank == 0 ? palette_0 : palette_1;
    if (t >= 0) begin
      for (int k = 0; k < tile_colors[t]; k++) begin
        if (palette[24*k+:24] !== tile_palette[t][k]) begin
          fail($sformatf("tile %0d bank %0d palette entry %0d %h, expected %h", t, bank, k, palette[24*k+:24], tile_palette[t][k]));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (tile_start) begin
      logic restart;
      if (start_queue.size() == 0) begin
        fail("unexpected tile start");
      end else begin
        restart = restart_queue.pop_front();
        current_tile = start_queue.pop_front();
        if (tile_header !== tile_header_word[current_tile]) begin
          fail($sformatf("tile %0d header %h", current_tile, tile_header));
        end
        if (restart) begin
          restarts_seen++;
          if (tile_id !== current_id) begin
            fail("restart took another buffer");
          end
        end else begin
          if (!free_valid_before || tile_id !== free_id_before) begin
            fail($sformatf("tile %0d id %0d, expected %0d", current_tile, tile_id, free_id_before));
          end
          buffer_busy[tile_id[0]] <= 1'b1;
        end
        current_id = tile_id;
        pixel_index = 0;
      end
    end

    if (pix_valid) begin
      if (current_tile < 0 || pixel_index > 255) begin
        fail("pixel outside a tile");
      end else begin
        if (pix_data !== tile_pixels[current_tile][pixel_index]) begin
          fail($sformatf("tile %0d pixel %0d %h, expected %h", current_tile, pixel_index, pix_data, tile_pixels[current_tile][pixel_index]));
        end
        if (pix_first !== (pixel_index == 0) || pix_last !== (pixel_index == 255)) begin
          fail($sformatf("tile %0d pixel %0d first %b last %b", current_tile, pixel_index, pix_first, pix_last));
        end
        if (pix_bank !== current_id[0]) begin
          fail("pixel bank");
        end
        if (pix_last) begin
          last_cycle = cycle;
        end
        pixel_index++;
      end
    end

    if (buf_we) begin
      if (buf_id !== current_id) begin
        fail("buffer write id");
      end
      buffer_model[buf_id][buf_addr] = buf_wdata;
    end

    if (tile_done) begin
      if (!buf_we || buf_addr != 7'd127 || pixel_index != 256 || last_cycle > cycle) begin
        fail($sformatf("tile %0d done without its last write", current_tile));
      end else begin
        for (int a = 0; a < 128; a++) begin
          logic [63:0] expected;
          expected = {16'd0, tile_pixels[current_tile][2*a+1], tile_pixels[current_tile][2*a]};
          if (buffer_model[current_id][a] !== expected) begin
            fail($sformatf("tile %0d buffer word %0d %h, expected %h", current_tile, a, buffer_model[current_id][a], expected));
          end
        end
      end
      done_tile = current_tile;
      done_id = current_id;
      tiles_done++;
    end

    if (class_valid) begin
      class_tile = done_tile;
      if (cycle - last_cycle > 2) begin
        fail($sformatf("class %0d cycles after the last pixel", cycle - last_cycle));
      end
      if (class_kind != 2'(tile_kind[class_tile]) || class_colors != 4'(tile_colors[class_tile]) || class_bank !== done_id[0]) begin
        fail($sformatf("tile %0d class %0d colors %0d bank %0d, expected %0d %0d (edges %0d threshold %0d)",
            class_tile, class_kind, class_colors, class_bank, tile_kind[class_tile], tile_colors[class_tile],
            tile_edges[class_tile], tile_threshold[class_tile]));
      end
      classes_seen[class_kind]++;
      bank_tile[class_bank] = class_tile;
      check_bank(0);
      check_bank(1);
      if (!keep_buffers) begin
        buffer_busy[done_id[0]] <= 1'b0;
      end
    end
  end

  // Settings are valid only at the first pixel, to show that they are sampled there.
  always_comb begin
    if (pix_valid && pix_first && current_tile >= 0) begin
      edge_level = 8'(tile_level[current_tile]);
      edge_count = 9'(tile_threshold[current_tile]);
    end else begin
      edge_level = 8'(cycle * 37);
      edge_count = 9'(cycle * 11);
    end
  end

  // SEQUENCE
  task automatic run_tile(input int t);
    classify(t);
    start_queue.push_back(t);
    restart_queue.push_back(1'b0);
    queue_tile(t, 192);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 12) begin
      @(posedge clk);
      quiet = (word_queue.size() == 0 && !word_valid && !pix_valid && !class_valid) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    int t;
    int partial;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    lane_rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // every class, back to back words
    run_tile(flat_tile(24'h000000));
    run_tile(flat_tile(24'hffffff));
    run_tile(flat_tile(random_color()));
    run_tile(text_tile(2));
    run_tile(text_tile(3));
    run_tile(text_tile(5));
    run_tile(text_tile(8));
    run_tile(order_tile(6));
    run_tile(order_tile(7));
    run_tile(smooth_tile(32, 64));
    run_tile(noise_tile(32, 64));
    wait_idle();

    // edge threshold at the count and one above
    t = noise_tile(100, 0);
    classify(t);
    run_tile(copy_tile(t, tile_edges[t]));
    run_tile(copy_tile(t, tile_edges[t] + 1));
    t = smooth_tile(2, 0);
    classify(t);
    run_tile(copy_tile(t, tile_edges[t]));
    run_tile(copy_tile(t, tile_edges[t] + 1));
    run_tile(extreme_tile(255, 1));
    run_tile(extreme_tile(254, 480));
    run_tile(extreme_tile(254, 481));
    wait_idle();

    // gaps in the word stream
    gap_percent = 60;
    run_tile(text_tile(4));
    run_tile(noise_tile(64, 200));
    run_tile(smooth_tile(1, 100));
    wait_idle();

    // header restart inside a tile keeps the buffer
    gap_percent = 20;
    partial = flat_tile(24'h123456);
    start_queue.push_back(partial);
    restart_queue.push_back(1'b0);
    queue_tile(partial, 100);
    t = text_tile(6);
    classify(t);
    start_queue.push_back(t);
    restart_queue.push_back(1'b1);
    queue_tile(t, 192);
    wait_idle();

    // no free buffer drops a new tile but not a restart
    keep_buffers = 1'b1;
    run_tile(text_tile(3));
    partial = text_tile(2);
    start_queue.push_back(partial);
    restart_queue.push_back(1'b0);
    queue_tile(partial, 40);
    t = smooth_tile(32, 64);
    classify(t);
    start_queue.push_back(t);
    restart_queue.push_back(1'b1);
    queue_tile(t, 192);
    wait_idle();
    queue_tile(noise_tile(32, 64), 192);
    wait_idle();
    buffer_busy = 2'b00;
    keep_buffers = 1'b0;
    word_queue.push_back({1'b0, 32'h0bad0bad});
    run_tile(text_tile(7));
    wait_idle();

    // lane reset inside a tile
    partial = noise_tile(32, 64);
    start_queue.push_back(partial);
    restart_queue.push_back(1'b0);
    queue_tile(partial, 150);
    while (current_tile != partial || pixel_index < 60) @(posedge clk);
    lane_rst_n <= 1'b0;
    word_queue.delete();
    repeat (3) @(posedge clk);
    lane_rst_n <= 1'b1;
    buffer_busy = 2'b00;
    current_tile = -1;
    word_queue.push_back({1'b0, 32'h0bad0bad});
    word_queue.push_back({1'b0, 32'h0bad0bad});
    run_tile(text_tile(2));
    run_tile(noise_tile(40, 300));
    wait_idle();

    if (start_queue.size() != 0) begin
      fail("tiles did not start");
    end
    if (classes_seen[0] < 3 || classes_seen[1] < 4 || classes_seen[2] < 3 || classes_seen[3] < 3 || restarts_seen != 2) begin
      fail($sformatf("coverage: classes %0d %0d %0d %0d restarts %0d", classes_seen[0], classes_seen[1],
          classes_seen[2], classes_seen[3], restarts_seen));
    end
    if (error_count == 0) begin
      $display("UNIT PASS tile_writer and classifier (%0d tiles)", tiles_done);
    end else begin
      $display("UNIT FAIL tile_writer and classifier (%0d errors)", error_count);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL tile_writer and classifier (time-out)");
    $finish;
  end

endmodule
