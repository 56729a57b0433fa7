// Unit bench of buffer_manager against scripted writers, classifiers, reader, packers, descriptor queue and lanes.
`timescale 1ns/1ps
module buffer_manager_tb;

  localparam int MAX_TILES = 900;
  localparam logic [1:0] FLAT = 2'd0;
  localparam logic [1:0] TEXT = 2'd1;
  localparam logic [1:0] IMAGE = 2'd2;
  localparam logic [1:0] MIXED = 2'd3;
  localparam logic [1:0] PALETTE = 2'd1;
  localparam logic [1:0] DCT = 2'd2;
  localparam logic [1:0] RAW = 2'd3;

  // tile progress
  localparam int QUEUED = 0;
  localparam int HEADER = 1;
  localparam int WAITING = 2;
  localparam int STARTED = 3;
  localparam int COMPLETE = 4;
  localparam int SENT = 5;
  localparam int LOST = 6;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // DUT PORTS
  logic        rst_n = 1'b0;
  logic [1:0]  lane_rst_n = 2'b00;
  logic        enable = 1'b0;
  logic [1:0]  tile_start = 2'b00;
  logic [31:0] tile_header_0 = '0;
  logic [31:0] tile_header_1 = '0;
  logic [1:0]  tile_id_0 = 2'd0;
  logic [1:0]  tile_id_1 = 2'd2;
  logic [1:0]  tile_done = 2'b00;
  logic [1:0]  free_valid;
  logic [1:0]  free_id_0;
  logic [1:0]  free_id_1;
  logic [1:0]  class_valid = 2'b00;
  logic [1:0]  class_bank = 2'b00;
  logic [1:0]  class_kind_0 = '0;
  logic [1:0]  class_kind_1 = '0;
  logic [3:0]  class_colors_0 = '0;
  logic [3:0]  class_colors_1 = '0;
  logic [95:0] palette_entry0 = '0;
  logic [1:0]  drop_pulse = 2'b00;
  logic [1:0]  tile_credit;
  logic        read_start;
  logic [1:0]  read_buffer;
  logic        read_raw;
  logic [1:0]  read_class;
  logic [3:0]  read_colors;
  logic        read_half;
  logic        read_idle;
  logic        read_last;
  logic        pal_safe;
  logic        pk0_done = 1'b0;
  logic        pk0_half = 1'b0;
  logic [12:0] pk0_bits = '0;
  logic        pk0_over = 1'b0;
  logic        pk1_done = 1'b0;
  logic        pk1_half = 1'b0;
  logic [12:0] pk1_bits = '0;
  logic        pk1_over = 1'b0;
  logic        desc_push;
  logic        desc_head;
  logic [31:0] desc_header;
  logic [1:0]  desc_class;
  logic        desc_flat;
  logic [23:0] desc_color;
  logic        desc_half;
  logic        desc_done;
  logic        desc_done_half;
  logic [1:0]  desc_coding;
  logic [12:0] desc_bits;
  logic [2:0]  desc_palette_size;
  logic        desc_space;
  logic        half_free = 1'b0;
  logic        half_free_id = 1'b0;
  logic        busy;
  logic [3:0]  buffer_busy;
  logic        count_flat;
  logic        count_text;
  logic        count_image;
  logic        count_mixed;
  logic        count_raw;
  logic [1:0]  dropped_0;
  logic [1:0]  dropped_1;

  // WRITTEN HEADER COUNTS
  // Every header in this bench starts a tile, so the lane's count follows tile_start.
  logic [1:0]  header_count_0;
  logic [1:0]  header_count_1;

  always_ff @(posedge clk) begin
    if (!lane_rst_n[0])
      header_count_0 <= 2'd0;
    else if (tile_start[0])
      header_count_0 <= header_count_0 + 2'd1;
    if (!lane_rst_n[1])
      header_count_1 <= 2'd0;
    else if (tile_start[1])
      header_count_1 <= header_count_1 + 2'd1;
  end

  buffer_manager dut (.*);

  // TILE TABLE
  logic        tile_head [MAX_TILES];
  logic [1:0]  tile_kind [MAX_TILES];
  logic [3:0]  tile_colors [MAX_TILES];
  logic        tile_safe [MAX_TILES];
  logic [12:0] tile_palette_bits [MAX_TILES];
  logic        tile_palette_over [MAX_TILES];
  logic [12:0] tile_image_bits [MAX_TILES];
  logic        tile_image_over [MAX_TILES];
  int          tile_fill [MAX_TILES];
  int          tile_class_offset [MAX_TILES];
  int          tile_send_at [MAX_TILES];
  int          tile_pass_length [MAX_TILES];
  int          tile_state [MAX_TILES];
  int          tile_buffer [MAX_TILES];
  int          tile_half [MAX_TILES];
  int          tile_done_cycle [MAX_TILES];
  int          tile_class_cycle [MAX_TILES];
  int          tile_first_dones [MAX_TILES];
  int          tile_raw_window [MAX_TILES];
  logic        tile_raw_pass [MAX_TILES];
  int          tiles = 0;
  int          open_tiles = 0;                  // tiles neither sent nor lost
  int          raw_windows = 0;                 // mixed tiles whose raw read may be waiting

  int          send_queue [2][$];
  int          unstarted [2][$];
  int          push_order [$];

  int cycle = 0;
  int errors = 0;
  int pass_min = 16;
  int pass_max = 64;
  int stream_percent = 80;
  int late_mode = 0;
  logic align_headers = 1'b0;                // hold a header until the head's waiting tile starts
  logic align_frees = 1'b0;                  // free a half just as a raw read begins to wait
  int release_seen [6];                     // flat, text, image, mixed at pass, mixed at decision, raw read
  string release_name [6] = '{"flat start", "text pass", "image pass", "mixed pass", "mixed decision", "raw read"};

  function automatic void close_tile(int t, int state);
    if (tile_state[t] != SENT && tile_state[t] != LOST)
      open_tiles--;
    if (tile_raw_window[t] == 1)
      raw_windows--;
    tile_raw_window[t] = 2;
    tile_state[t] = state;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 30)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [1:0] coding_of(int t);
    if (tile_kind[t] == FLAT)
      return 2'd0;
    if (tile_kind[t] == TEXT)
      return PALETTE;
    if (tile_kind[t] == MIXED && !tile_palette_over[t] && tile_palette_bits[t] <= tile_image_bits[t])
      return PALETTE;
    if (!tile_image_over[t])
      return DCT;
    return RAW;
  endfunction

  function automatic logic [12:0] bits_of(int t);
    if (coding_of(t) == PALETTE)
      return tile_palette_bits[t];
    if (coding_of(t) == DCT)
      return tile_image_bits[t];
    return 13'd6144;
  endfunction

  function automatic logic [23:0] color_of(int t);
    return 24'(t * 40503 + 17);
  endfunction

  // A mixed tile whose palette code may pass raw holds its buffer until the decision.
  function automatic logic held(int t);
    return tile_kind[t] == MIXED && !tile_safe[t];
  endfunction

  function automatic int add_tile(logic head, logic [1:0] kind, int outcome, int fill, int class_offset, int send_at, int pass_length);
    int t;
    t = tiles;
    tiles++;
    tile_head[t] = head;
    tile_kind[t] = kind;
    tile_colors[t] = (kind == FLAT) ? 4'd1 : (kind == TEXT) ? 4'($urandom_range(2, 8)) : 4'd8;
    tile_palette_bits[t] = 13'($urandom_range(48, 1216));
    tile_palette_over[t] = 1'b0;
    tile_image_bits[t] = 13'($urandom_range(60, 6144));
    tile_image_over[t] = 1'b0;
    tile_safe[t] = 1'b1;
    if (kind == IMAGE && outcome == 2) begin
      tile_image_bits[t] = 13'd6145;
      tile_image_over[t] = 1'b1;
    end
    if (kind == MIXED) begin
      // outcome 0: palette wins, 1: DCT wins, 2: both over raw
      tile_safe[t] = 1'($urandom_range(0, 1));
      if (outcome == 0) begin
        tile_palette_bits[t] = 13'($urandom_range(900, 6144));
        tile_image_bits[t] = ($urandom_range(0, 4) == 0) ? tile_palette_bits[t] : 13'($urandom_range(int'(tile_palette_bits[t]), 6145));
        tile_image_over[t] = tile_image_bits[t] == 13'd6145;
      end else if (outcome == 1) begin
        tile_image_bits[t] = 13'($urandom_range(100, 6000));
        tile_palette_over[t] = 1'($urandom_range(0, 1));
        tile_palette_bits[t] = tile_palette_over[t] ? 13'd6145 : 13'($urandom_range(int'(tile_image_bits[t]) + 1, 6144));
        tile_safe[t] = tile_safe[t] & ~tile_palette_over[t];
      end else begin
        tile_palette_bits[t] = 13'd6145;
        tile_palette_over[t] = 1'b1;
        tile_image_bits[t] = 13'd6145;
        tile_image_over[t] = 1'b1;
        tile_safe[t] = 1'b0;
      end
    end
    tile_fill[t] = fill;
    tile_class_offset[t] = class_offset;
    tile_send_at[t] = send_at;
    tile_pass_length[t] = pass_length;
    tile_state[t] = QUEUED;
    tile_buffer[t] = -1;
    tile_half[t] = -1;
    tile_done_cycle[t] = -1;
    tile_class_cycle[t] = -1;
    tile_first_dones[t] = 0;
    tile_raw_window[t] = 0;
    tile_raw_pass[t] = 1'b0;
    send_queue[head].push_back(t);
    open_tiles++;
    return t;
  endfunction

  function automatic int random_tile(logic head, int send_at);
    int roll;
    logic [1:0] kind;
    roll = $urandom_range(0, 99);
    kind = (roll < 20) ? FLAT : (roll < 45) ? TEXT : (roll < 70) ? IMAGE : MIXED;
    return add_tile(head, kind, $urandom_range(0, 2), $urandom_range(12, 90), int'($urandom_range(0, 3)) - 1, send_at, $urandom_range(pass_min, pass_max));
  endfunction

  // LANE FRONT ENDS AND WRITERS
  task automatic send_class(int h, int t);
    class_valid[h] <= 1'b1;
    class_bank[h] <= 1'(tile_buffer[t] % 2);
    if (h == 0) begin
      class_kind_0 <= tile_kind[t];
      class_colors_0 <= tile_colors[t];
    end else begin
      class_kind_1 <= tile_kind[t];
      class_colors_1 <= tile_colors[t];
    end
    palette_entry0[24 * tile_buffer[t] +: 24] <= color_of(t);
  endtask

  int   credits [2] = '{0, 0};
  logic previous_credit [2] = '{1'b0, 1'b0};
  int   last_toggle [2] = '{-100, -100};
  int   lane_release [2] = '{0, 0};
  int   expect_toggle [2] = '{-1, -1};
  logic lane_fresh [2] = '{1'b0, 1'b0};
  int   writer_state [2] = '{0, 0};              // 0 idle, 1 header in flight, 2 filling
  int   writer_tile [2];
  int   writer_count [2];
  int   writer_wait [2];
  int   drop_due [2][$];
  int   class_due [2][$];                    // written tiles whose class result is still to come
  logic overlap_tiles = 1'b0;                // take the next header before the last tile's class
  logic sending = 1'b0;

  // DROP COUNTS
  // The drops that the DUT counts at the coming edge, checked in the next cycle (-1 before the first reset)
  int   expected_dropped [2] = '{-1, -1};
  int   lane_drops [2];
  int   paired_drops_seen [2] = '{0, 0};

  function automatic logic next_header(int h, int c);
    if (sending && send_queue[h].size() > 0 && credits[h] > 0 && c >= tile_send_at[send_queue[h][0]]) begin
      writer_tile[h] = send_queue[h].pop_front();
      writer_state[h] = 1;
      writer_count[h] = $urandom_range(2, 12);
      writer_wait[h] = 0;
      credits[h]--;
      tile_state[writer_tile[h]] = HEADER;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // READER, PACKERS AND DESCRIPTOR QUEUE
  int   reads_left = 0;
  logic pass_open_mixed = 1'b0;
  logic pass_safe_q = 1'b0;
  logic noise_q = 1'b0;
  int   pass_tile = -1;
  logic pass_raw = 1'b0;
  int   packer0_due [$];
  int   packer0_tile [$];
  logic packer0_raw [$];
  int   packer1_due [$];
  int   packer1_tile [$];
  int   stream_queue [$];
  int   free_due [$];
  logic free_half [$];
  logic desc_space_q = 1'b1;
  logic [1:0] half_used = 2'b00;
  int   half_tile [2];
  int   outstanding = 0;
  logic last_head = 1'b1;
  int   expect_free [4] = '{-1, -1, -1, -1};
  logic previous_busy [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int   buffer_tile [4] = '{-1, -1, -1, -1};
  int   expected_count_kind = -1;
  int   raw_pulses = 0;
  int   raw_decisions = 0;
  logic previous_rst_n = 1'b0;
  logic [1:0] previous_lane_rst_n = 2'b00;

  assign read_last = reads_left == 1;
  assign read_idle = reads_left <= 1;
  assign pal_safe = (read_last & pass_open_mixed) ? pass_safe_q : noise_q;
  assign desc_space = desc_space_q;

  // One block models every neighbour, so bookkeeping order within a cycle is fixed. Every DUT input changes by
  // nonblocking assignment, so the DUT and the models both see the values of the cycle that ends.
  always @(posedge clk) begin : models
    int c;
    logic [1:0] startable;
    logic [1:0] uncertain;
    logic raw_window_open;
    c = cycle;
    cycle <= cycle + 1;

    tile_start <= 2'b00;
    tile_done <= 2'b00;
    class_valid <= 2'b00;
    drop_pulse <= 2'b00;
    pk0_done <= 1'b0;
    pk1_done <= 1'b0;
    half_free <= 1'b0;
    noise_q <= 1'($urandom());
    lane_drops = '{0, 0};
    for (int h = 0; h < 2; h++) begin
      logic [1:0] dropped;
      dropped = (h == 0) ? dropped_0 : dropped_1;
      if (expected_dropped[h] >= 0 && dropped !== 2'(expected_dropped[h]))
        fail($sformatf("head %0d counted %0d drops in one cycle, expected %0d", h, dropped, expected_dropped[h]));
      if (expected_dropped[h] == 2 && dropped === 2'd2)
        paired_drops_seen[h]++;
    end
    pk0_bits <= 13'($urandom());
    pk1_bits <= 13'($urandom());
    pk0_half <= 1'($urandom());
    pk1_half <= 1'($urandom());

    // CREDIT TOGGLES
    for (int h = 0; h < 2; h++) begin
      if (!lane_rst_n[h]) begin
        credits[h] = 0;
        lane_fresh[h] = 1'b1;
        lane_release[h] = c + 1;
      end else if (tile_credit[h] != previous_credit[h]) begin
        credits[h]++;
        if (credits[h] > 2)
          fail($sformatf("head %0d holds %0d credits", h, credits[h]));
        if (c - last_toggle[h] < 8)
          fail($sformatf("head %0d toggles %0d cycles apart", h, c - last_toggle[h]));
        if (lane_fresh[h] && c - lane_release[h] < 64)
          fail($sformatf("head %0d first credit %0d cycles after its lane reset", h, c - lane_release[h]));
        lane_fresh[h] = 1'b0;
        last_toggle[h] = c;
      end
      if (expect_toggle[h] == c && last_toggle[h] != c)
        fail($sformatf("head %0d credit not returned in the cycle after its last read", h));
      previous_credit[h] = tile_credit[h];
    end

    if (!rst_n) begin
      // CCLK RESET
      if (previous_rst_n) begin
        for (int t = 0; t < tiles; t++) begin
          if (tile_state[t] >= WAITING && tile_state[t] <= COMPLETE)
            close_tile(t, LOST);
        end
        for (int h = 0; h < 2; h++) begin
          if (writer_state[h] == 2)
            writer_state[h] = 0;
          unstarted[h].delete();
          class_due[h].delete();
        end
        stream_queue.delete();
        free_due.delete();
        free_half.delete();
        packer0_due.delete();
        packer0_tile.delete();
        packer0_raw.delete();
        packer1_due.delete();
        packer1_tile.delete();
        half_used = 2'b00;
        outstanding = 0;
        last_head = 1'b1;
        expected_count_kind = -1;
        raw_pulses = 0;
        raw_decisions = 0;
        raw_windows = 0;
        for (int b = 0; b < 4; b++) begin
          expect_free[b] = -1;
          buffer_tile[b] = -1;
        end
      end
      reads_left <= 0;
      pass_tile = -1;
      desc_space_q <= 1'b1;
      for (int b = 0; b < 4; b++)
        previous_busy[b] = 1'b0;
    end else begin

      if ($isunknown({free_valid, tile_credit, read_start, read_raw, desc_push, desc_done, busy, buffer_busy, count_flat, count_text, count_image, count_mixed, count_raw}))
        fail("unknown control output");

      // BUFFER RELEASES
      for (int b = 0; b < 4; b++) begin
        if (previous_busy[b] && !buffer_busy[b]) begin
          if (expect_free[b] != c)
            fail($sformatf("buffer %0d freed unexpectedly (expected at %0d)", b, expect_free[b]));
          expect_free[b] = -1;
          buffer_tile[b] = -1;
        end else if (expect_free[b] == c) begin
          fail($sformatf("buffer %0d not freed when due", b));
          expect_free[b] = -1;
        end
        previous_busy[b] = buffer_busy[b];
      end

      // COUNTERS AND BUSY
      if (expected_count_kind >= 0) begin
        if ({count_mixed, count_image, count_text, count_flat} != 4'(1 << expected_count_kind))
          fail($sformatf("class counters %b after a start of class %0d", {count_mixed, count_image, count_text, count_flat}, expected_count_kind));
      end else if (count_flat | count_text | count_image | count_mixed) begin
        fail("class counter without a start");
      end
      expected_count_kind = -1;
      if (count_raw)
        raw_pulses++;
      if (busy != (outstanding - int'(desc_done) > 0))
        fail($sformatf("busy %0d with %0d coded tiles undecided", busy, outstanding - int'(desc_done)));

      // START PREDICTION
      // A start is predicted from outside: the oldest unstarted tile of a head whose last write and class are
      // both a cycle old, the encoder enabled, a descriptor entry free, and for a coded tile the reader idle or
      // in its last read, a half free and no raw read waiting. While a raw read may be waiting the coded start
      // is left open.
      raw_window_open = raw_windows > 0;
      for (int h = 0; h < 2; h++) begin
        startable[h] = 1'b0;
        uncertain[h] = 1'b0;
        if (unstarted[h].size() > 0) begin
          int front;
          logic ready;
          front = unstarted[h][0];
          ready = tile_done_cycle[front] >= 0 && tile_class_cycle[front] >= 0 && c > tile_done_cycle[front] && c > tile_class_cycle[front];
          if (ready && enable && desc_space_q) begin
            if (tile_kind[front] == FLAT)
              startable[h] = 1'b1;
            else if (read_idle && !(&half_used))
              {uncertain[h], startable[h]} = raw_window_open ? 2'b10 : 2'b01;
          end
        end
      end

      if (desc_push) begin
        int t;
        t = (unstarted[desc_head].size() > 0) ? unstarted[desc_head][0] : -1;
        if (t < 0 || desc_header != {16'(desc_head), 16'(t)}) begin
          fail($sformatf("head %0d pushed header %h out of arrival order", desc_head, desc_header));
        end else begin
          void'(unstarted[desc_head].pop_front());
          push_order.push_back(t);
          if (!startable[desc_head] && !uncertain[desc_head])
            fail($sformatf("tile %0d of head %0d started when it could not", t, desc_head));
          if (startable[0] && startable[1] && desc_head == last_head)
            fail($sformatf("head %0d started twice in a row on a tie", desc_head));
          if (desc_class != tile_kind[t] || desc_flat != (tile_kind[t] == FLAT))
            fail($sformatf("tile %0d pushed as class %0d flat %0d", t, desc_class, desc_flat));
          if (tile_kind[t] == FLAT && desc_color != color_of(t))
            fail($sformatf("flat tile %0d color %h", t, desc_color));
          if (stream_queue.size() >= 4)
            fail("push into a full descriptor queue");
          last_head = desc_head;
          expected_count_kind = int'(tile_kind[t]);
          stream_queue.push_back(t);
          if (tile_kind[t] == FLAT) begin
            tile_state[t] = COMPLETE;
            expect_free[tile_buffer[t]] = c + 1;
            release_seen[0]++;
            if (read_start && read_buffer == 2'(tile_buffer[t]) && !read_raw)
              fail("read pass for a flat tile");
          end else begin
            tile_state[t] = STARTED;
            tile_half[t] = int'(desc_half);
            if (half_used[desc_half])
              fail($sformatf("half %0d given twice", desc_half));
            half_used[desc_half] = 1'b1;
            half_tile[desc_half] = t;
            outstanding++;
            if (!read_start || read_raw || read_buffer != 2'(tile_buffer[t]) || read_half != desc_half)
              fail($sformatf("coded tile %0d pushed without its read pass", t));
            if (read_class != tile_kind[t] || read_colors != tile_colors[t])
              fail($sformatf("tile %0d read as class %0d with %0d colors", t, read_class, read_colors));
          end
        end
      end else if (startable[0] || startable[1]) begin
        fail($sformatf("no start although head %0d could start", startable[0] ? 0 : 1));
      end

      // READ PASSES
      // A buffer released by its last read returns its credit in the next cycle unless the spacing holds it.
      if (read_last && pass_tile >= 0) begin
        int t;
        int due;
        t = pass_tile;
        if ((pass_raw || !held(t)) && c - last_toggle[tile_head[t]] >= 7 && lane_rst_n[tile_head[t]] && (!lane_fresh[tile_head[t]] || c + 1 - lane_release[tile_head[t]] >= 64))
          expect_toggle[tile_head[t]] = c + 1;
        if (pass_raw) begin
          expect_free[tile_buffer[t]] = c + 1;
          release_seen[5]++;
        end else if (!held(t)) begin
          expect_free[tile_buffer[t]] = c + 1;
          release_seen[(tile_kind[t] == TEXT) ? 1 : (tile_kind[t] == IMAGE) ? 2 : 3]++;
        end
        due = c + $urandom_range(2, 30);
        if (packer0_due.size() > 0 && packer0_due[$] >= due)
          due = packer0_due[$] + 1;
        packer0_due.push_back(due);
        packer0_tile.push_back(t);
        packer0_raw.push_back(pass_raw);
        if (!pass_raw && tile_kind[t] != TEXT) begin
          due = c + ((align_frees && tile_kind[t] == MIXED) ? $urandom_range(150, 250) : $urandom_range(10, 140));
          if (packer1_due.size() > 0 && packer1_due[$] >= due)
            due = packer1_due[$] + 1;
          packer1_due.push_back(due);
          packer1_tile.push_back(t);
        end
        pass_tile = -1;
      end
      if (read_start) begin
        int t;
        if (!read_idle)
          fail("read_start while the reader is busy");
        t = buffer_tile[read_buffer];
        if (read_raw) begin
          if (t < 0 || tile_raw_window[t] != 1 || coding_of(t) != RAW || tile_kind[t] != MIXED)
            fail($sformatf("raw read of buffer %0d", read_buffer));
          else if (read_half != 1'(tile_half[t]) || read_class != MIXED)
            fail($sformatf("raw read of tile %0d with half %0d class %0d", t, read_half, read_class));
          if (desc_push && !desc_flat)
            fail("raw read and a coded start together");
          tile_raw_pass[t] = 1'b1;
          if (t >= 0 && tile_raw_window[t] == 1) begin
            raw_windows--;
            tile_raw_window[t] = 2;
          end
        end
        pass_tile = t;
        pass_raw = read_raw;
        reads_left <= (t >= 0) ? tile_pass_length[t] : 20;
        pass_open_mixed <= ~read_raw & (read_class == MIXED);
        pass_safe_q <= (t >= 0) ? tile_safe[t] : 1'b0;
      end else if (reads_left > 0) begin
        reads_left <= reads_left - 1;
      end

      // PACKER REPORTS
      if (packer0_due.size() > 0 && packer0_due[0] <= c + 1) begin
        int t;
        t = packer0_tile.pop_front();
        void'(packer0_due.pop_front());
        if (tile_state[t] != LOST) begin
          pk0_done <= 1'b1;
          pk0_half <= 1'(tile_half[t]);
          if (packer0_raw.pop_front() || tile_kind[t] == IMAGE) begin
            pk0_bits <= 13'd6144;
            pk0_over <= 1'b0;
          end else begin
            pk0_bits <= tile_palette_bits[t];
            pk0_over <= tile_palette_over[t];
          end
          if (!tile_raw_pass[t]) begin
            tile_first_dones[t]++;
            if (coding_of(t) == RAW && tile_kind[t] == MIXED && tile_first_dones[t] == 2) begin
              tile_raw_window[t] = 1;
              raw_windows++;
              if (align_frees && free_due.size() > 0 && free_due[0] > c + 2)
                free_due[0] = c + 2;
            end
          end
        end else begin
          void'(packer0_raw.pop_front());
        end
      end
      if (packer1_due.size() > 0 && packer1_due[0] <= c + 1) begin
        int t;
        t = packer1_tile.pop_front();
        void'(packer1_due.pop_front());
        if (tile_state[t] != LOST) begin
          pk1_done <= 1'b1;
          pk1_half <= 1'(tile_half[t]);
          pk1_bits <= tile_image_bits[t];
          pk1_over <= tile_image_over[t];
          tile_first_dones[t]++;
          if (coding_of(t) == RAW && tile_kind[t] == MIXED && tile_first_dones[t] == 2) begin
            tile_raw_window[t] = 1;
            raw_windows++;
            if (align_frees && free_due.size() > 0 && free_due[0] > c + 2)
              free_due[0] = c + 2;
          end
        end
      end

      // DECISIONS
      if (desc_done) begin
        int t;
        t = half_used[desc_done_half] ? half_tile[desc_done_half] : -1;
        if (t < 0 || tile_state[t] != STARTED) begin
          fail($sformatf("decision for half %0d without a started tile", desc_done_half));
        end else begin
          if (desc_coding != coding_of(t) || desc_bits != bits_of(t))
            fail($sformatf("tile %0d decided coding %0d bits %0d, expected %0d bits %0d", t, desc_coding, desc_bits, coding_of(t), bits_of(t)));
          if (desc_palette_size != ((coding_of(t) == PALETTE) ? tile_colors[t][2:0] - 3'd1 : 3'd0))
            fail($sformatf("tile %0d palette size %0d", t, desc_palette_size));
          if (tile_kind[t] == MIXED && coding_of(t) == RAW && !tile_raw_pass[t])
            fail($sformatf("tile %0d decided raw before its raw read", t));
          if (held(t) && coding_of(t) != RAW) begin
            expect_free[tile_buffer[t]] = c + 1;
            release_seen[4]++;
          end
          if (coding_of(t) == RAW)
            raw_decisions++;
          tile_state[t] = COMPLETE;
          outstanding--;
        end
      end

      // DESCRIPTOR QUEUE
      if (stream_queue.size() > 0 && tile_state[stream_queue[0]] == COMPLETE && $urandom_range(0, 99) < stream_percent) begin
        int t;
        t = stream_queue.pop_front();
        close_tile(t, SENT);
        if (tile_kind[t] != FLAT) begin
          free_due.push_back(c + (align_frees ? $urandom_range(60, 150) : $urandom_range(1, 40)));
          free_half.push_back(1'(tile_half[t]));
        end
      end
      if (free_due.size() > 0 && free_due[0] <= c + 1) begin
        void'(free_due.pop_front());
        half_free <= 1'b1;
        half_free_id <= free_half.pop_front();
      end
      if (half_free)
        half_used[half_free_id] = 1'b0;
      desc_space_q <= stream_queue.size() < 4;
    end

    // WRITERS
    for (int h = 0; h < 2; h++) begin
      logic class_sent;
      class_sent = 1'b0;
      while (drop_due[h].size() > 0 && drop_due[h][0] <= c + 1) begin
        void'(drop_due[h].pop_front());
        drop_pulse[h] <= 1'b1;
      end
      if (!lane_rst_n[h]) begin
        // A tile whose last write or class falls in the reset is still filling and is dropped.
        if (previous_lane_rst_n[h] && rst_n) begin
          if (writer_state[h] == 1)
            close_tile(writer_tile[h], LOST);
          for (int i = unstarted[h].size() - 1; i >= 0; i--) begin
            int t;
            t = unstarted[h][i];
            if (tile_done_cycle[t] >= c || tile_class_cycle[t] >= c) begin
              close_tile(t, LOST);
              expect_free[tile_buffer[t]] = c + 1;
              unstarted[h].delete(i);
              lane_drops[h]++;
            end
          end
        end
        class_due[h].delete();
        writer_state[h] = 0;
      end else if (writer_state[h] == 0) begin
        void'(next_header(h, c));
      end else if (writer_state[h] == 1) begin
        logic arrive;
        if (writer_count[h] > 0)
          writer_count[h]--;
        arrive = writer_count[h] == 0;
        if (arrive && align_headers && writer_wait[h] < 300) begin
          // the head's only waiting tile is ready and coded, and the reader makes its last read next cycle
          int front;
          front = (unstarted[h].size() == 1) ? unstarted[h][0] : -1;
          arrive = reads_left == 2 && front >= 0 && tile_kind[front] != FLAT && tile_done_cycle[front] < c && tile_class_cycle[front] < c;
          writer_wait[h]++;
        end
        if (arrive) begin
          int t;
          t = writer_tile[h];
          if (!rst_n) begin
            close_tile(t, LOST);
            drop_due[h].push_back(c + $urandom_range(2, 4));
            writer_state[h] = 0;
          end else if (!free_valid[h]) begin
            fail($sformatf("head %0d has a credit but no free buffer", h));
            close_tile(t, LOST);
            writer_state[h] = 0;
          end else begin
            int b;
            b = int'((h == 0) ? free_id_0 : free_id_1);
            if (b / 2 != h || buffer_busy[b])
              fail($sformatf("head %0d offered buffer %0d", h, b));
            tile_buffer[t] = b;
            buffer_tile[b] = t;
            tile_start[h] <= 1'b1;
            if (h == 0) begin
              tile_id_0 <= 2'(b);
              tile_header_0 <= {16'(h), 16'(t)};
            end else begin
              tile_id_1 <= 2'(b);
              tile_header_1 <= {16'(h), 16'(t)};
            end
            tile_state[t] = WAITING;
            tile_done_cycle[t] = c + 1 + tile_fill[t];
            tile_class_cycle[t] = tile_done_cycle[t] + tile_class_offset[t];
            unstarted[h].push_back(t);
            writer_state[h] = 2;
          end
        end
      end else begin
        int t;
        t = writer_tile[h];
        if (!rst_n) begin
          writer_state[h] = 0;
        end else begin
          if (tile_done_cycle[t] == c + 1)
            tile_done[h] <= 1'b1;
          if (tile_class_cycle[t] == c + 1) begin
            send_class(h, t);
            class_sent = 1'b1;
          end
          if (c + 1 >= tile_done_cycle[t] && c + 1 >= tile_class_cycle[t]) begin
            writer_state[h] = 0;
          end else if (overlap_tiles && c + 1 >= tile_done_cycle[t]) begin
            // the next header follows the last write at once, as the tile writer allows
            class_due[h].push_back(t);
            writer_state[h] = 0;
            if (next_header(h, c))
              writer_count[h] = 1;
          end
        end
      end

      // LATE CLASS RESULTS
      if (lane_rst_n[h] && rst_n && class_due[h].size() > 0 && tile_class_cycle[class_due[h][0]] == c + 1) begin
        if (class_sent)
          fail($sformatf("head %0d has two class results for one cycle", h));
        send_class(h, class_due[h].pop_front());
      end

      // The DUT counts this cycle's buffer drops and drop pulse at the coming edge, unless the cclk reset holds it.
      expected_dropped[h] = rst_n ? lane_drops[h] + int'(drop_pulse[h]) : 0;
    end

    previous_rst_n = rst_n;
    previous_lane_rst_n = lane_rst_n;
  end

  // SCRIPT HELPERS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      if (open_tiles == 0 && free_due.size() == 0 && half_used == 2'b00)
        return;
      @(posedge clk);
    end
    fail("traffic did not drain");
  endtask

  task automatic check_settled(string where);
    wait_cycles(100);
    for (int h = 0; h < 2; h++) begin
      if (credits[h] != 2)
        fail($sformatf("%s: head %0d holds %0d credits, expected 2", where, h, credits[h]));
    end
    if (buffer_busy != 4'b0000 || busy)
      fail($sformatf("%s: buffers %b busy %0d after draining", where, buffer_busy, busy));
    if (raw_pulses != raw_decisions)
      fail($sformatf("%s: %0d raw counter pulses for %0d raw decisions", where, raw_pulses, raw_decisions));
  endtask

  task automatic check_order(string where, int expected [$]);
    int position;
    position = 0;
    foreach (push_order[i]) begin
      if (position < expected.size() && push_order[i] == expected[position])
        position++;
    end
    if (position != expected.size())
      fail($sformatf("%s: tiles did not start in the expected order", where));
  endtask

  // SCRIPT
  initial begin
    int head0_tiles [3];
    int head1_tiles [3];
    int mixed_tile;
    int order [$];
    if ($test$plusargs("late_start"))
      late_mode = 1;

    for (int i = 0; i < 6; i++)
      release_seen[i] = 0;
    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(3);
    lane_rst_n <= 2'b11;
    enable <= 1'b1;
    sending <= 1'b1;

    if (late_mode) begin
      // A class result five cycles after the last write delays the start past the bound.
      void'(add_tile(1'b0, IMAGE, 0, 30, 5, 0, 40));
      wait_cycles(400);
      $display("the decision bound assertion did not fire");
      $display("UNIT FAIL");
      $finish;
    end

    // ALTERNATION AND FLAT BEHIND CODED
    // a0 holds the reader for 256 cycles while b0 and a1 become ready. At its last read head 1 goes first, b1
    // (flat) follows at once, a1 takes the reader after b0, and a2 (flat) waits behind a1.
    head0_tiles[0] = add_tile(1'b0, IMAGE, 0, 30, 0, 0, 256);
    head0_tiles[1] = add_tile(1'b0, TEXT, 0, 30, 1, 0, 256);
    head1_tiles[0] = add_tile(1'b1, MIXED, 0, 40, 2, 150, 256);
    head1_tiles[1] = add_tile(1'b1, FLAT, 0, 20, -1, 150, 40);
    head0_tiles[2] = add_tile(1'b0, FLAT, 0, 20, 0, 0, 40);
    head1_tiles[2] = add_tile(1'b1, TEXT, 0, 20, 0, 0, 40);
    drain(5000);
    order = '{head0_tiles[0], head1_tiles[0], head1_tiles[1], head0_tiles[1], head0_tiles[2]};
    check_order("alternation", order);
    if (push_order.size() < 2 || push_order[1] != head1_tiles[0])
      fail("head 1 did not go first after head 0's pass");
    check_settled("alternation");

    // RELEASE RULES
    // Text, image to DCT, image to raw, mixed released at its last read, mixed held to palette, to DCT and to
    // raw with its raw read, each behind a flat tile.
    pass_min = 40;
    pass_max = 80;
    void'(add_tile(1'b0, FLAT, 0, 20, 0, 0, 40));
    void'(add_tile(1'b0, TEXT, 0, 20, 0, 0, 60));
    void'(add_tile(1'b0, IMAGE, 0, 20, 1, 0, 60));
    void'(add_tile(1'b0, IMAGE, 2, 20, 2, 0, 60));
    mixed_tile = add_tile(1'b0, MIXED, 0, 20, 0, 0, 60);
    tile_safe[mixed_tile] = 1'b1;
    mixed_tile = add_tile(1'b1, MIXED, 0, 20, 0, 0, 60);
    tile_safe[mixed_tile] = 1'b0;
    mixed_tile = add_tile(1'b1, MIXED, 1, 20, 0, 0, 60);
    tile_safe[mixed_tile] = 1'b0;
    void'(add_tile(1'b1, MIXED, 2, 20, 0, 0, 60));
    void'(add_tile(1'b0, MIXED, 2, 20, 0, 0, 60));
    drain(10000);
    for (int i = 0; i < 6; i++) begin
      if (release_seen[i] == 0)
        fail($sformatf("release by %s never seen", release_name[i]));
    end
    check_settled("release rules");

    // RANDOM TRAFFIC
    // Both heads at random with stalls on the descriptor queue and short breaks of the enable.
    pass_min = 8;
    pass_max = 120;
    for (int i = 0; i < 120; i++) begin
      void'(random_tile(1'b0, 0));
      void'(random_tile(1'b1, 0));
    end
    for (int i = 0; i < 12; i++) begin
      wait_cycles($urandom_range(200, 900));
      stream_percent = (i % 3 == 0) ? 3 : 80;
      enable <= 1'b0;
      wait_cycles($urandom_range(1, 30));
      enable <= 1'b1;
    end
    stream_percent = 80;
    drain(60000);
    check_settled("random traffic");

    // COINCIDENCES
    // Headers are held until the head's waiting tile starts in the same cycle, so the order of a head is updated
    // for a start and a new tile at once.
    align_headers = 1'b1;
    pass_min = 20;
    pass_max = 60;
    for (int i = 0; i < 30; i++) begin
      void'(random_tile(1'b0, 0));
      void'(random_tile(1'b1, 0));
    end
    drain(60000);
    align_headers = 1'b0;
    check_settled("aligned headers");

    // A half is freed just as a raw read begins to wait, while coded tiles wait for a half.
    align_frees = 1'b1;
    stream_percent = 100;
    for (int i = 0; i < 30; i++) begin
      void'(add_tile(1'(i % 2), MIXED, 2, 20, 0, 0, 30));
      void'(add_tile(1'(i % 2), TEXT, 0, 20, 0, 0, 30));
      void'(add_tile(1'(i % 2), IMAGE, 0, 20, 0, 0, 30));
    end
    drain(60000);
    align_frees = 1'b0;
    stream_percent = 80;
    check_settled("aligned frees");

    // LANE RESET
    // Each lane is reset while a tile is written and another of its head waits or is coded; the waiting one is
    // still sent and the credits restart.
    for (int h = 0; h < 2; h++) begin
      stream_percent = 5;
      for (int i = 0; i < 6; i++)
        void'(add_tile(1'(h), (i % 2 == 0) ? IMAGE : TEXT, 0, 90, 0, 0, 200));
      wait (writer_state[h] == 2 && (buffer_busy[2 * h] & buffer_busy[2 * h + 1]) && tile_state[writer_tile[h]] == WAITING);
      wait_cycles(5);
      lane_rst_n[h] <= 1'b0;
      wait_cycles(4);
      lane_rst_n[h] <= 1'b1;
      stream_percent = 80;
      drain(20000);
      check_settled("lane reset");
    end

    // PAIRED DROPS
    // Each head takes its next header in the cycle after a tile's last write, and the lane reset reaches the
    // buffer manager with the class result of the first tile, two cycles after that write. Both buffers are
    // still filling then, so both tiles are dropped in one cycle and both count (Voghera-ENC interface,
    // Dropped tiles).
    overlap_tiles = 1'b1;
    for (int h = 0; h < 2; h++) begin
      int first;
      int second;
      first = add_tile(1'(h), IMAGE, 0, 20, 2, 0, 60);
      second = add_tile(1'(h), TEXT, 0, 30, 0, 0, 60);
      wait (tile_state[second] == WAITING);
      @(posedge clk);
      if (tile_state[first] != WAITING)
        fail($sformatf("paired drops: the first tile of head %0d left its buffer before the reset", h));
      lane_rst_n[h] <= 1'b0;
      wait_cycles(4);
      lane_rst_n[h] <= 1'b1;
      drain(20000);
      check_settled("paired drops");
      if (paired_drops_seen[h] != 1)
        fail($sformatf("paired drops: head %0d counted two drops in one cycle %0d times, expected once", h, paired_drops_seen[h]));
    end
    overlap_tiles = 1'b0;

    // CCLK RESET
    // The core is reset with tiles in the buffers and headers in flight. Lost tiles and dropped headers
    // return their credits.
    pass_min = 60;
    pass_max = 200;
    stream_percent = 10;
    for (int i = 0; i < 10; i++) begin
      void'(random_tile(1'b0, 0));
      void'(random_tile(1'b1, 0));
    end
    wait ((buffer_busy[0] | buffer_busy[1]) && (buffer_busy[2] | buffer_busy[3]) && (writer_state[0] == 1 || writer_state[1] == 1));
    rst_n <= 1'b0;
    wait_cycles(14);
    rst_n <= 1'b1;
    stream_percent = 80;
    drain(40000);
    check_settled("cclk reset");

    for (int i = 0; i < 6; i++)
      $display("releases by %s: %0d", release_name[i], release_seen[i]);
    $display("buffer_manager: %0d tiles, %0d started, %0d cycles, %0d errors", tiles, push_order.size(), cycle, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    fail("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
