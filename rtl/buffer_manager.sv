// Schedules the four tile buffers, decides the coding of each tile and returns the lane credits.
module buffer_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_rst_n,
  input  logic        enable,

  // TILE WRITERS
  input  logic [1:0]  tile_start,
  input  logic [31:0] tile_header_0,
  input  logic [31:0] tile_header_1,
  input  logic [1:0]  tile_id_0,
  input  logic [1:0]  tile_id_1,
  input  logic [1:0]  tile_done,
  output logic [1:0]  free_valid,
  output logic [1:0]  free_id_0,
  output logic [1:0]  free_id_1,

  // CLASSIFIERS
  input  logic [1:0]  class_valid,
  input  logic [1:0]  class_bank,
  input  logic [1:0]  class_kind_0,
  input  logic [1:0]  class_kind_1,
  input  logic [3:0]  class_colors_0,
  input  logic [3:0]  class_colors_1,
  input  logic [95:0] palette_entry0,

  // LANES
  input  logic [1:0]  drop_pulse,
  input  logic [1:0]  header_count_0,
  input  logic [1:0]  header_count_1,
  output logic [1:0]  tile_credit,

  // TILE READER
  output logic        read_start,
  output logic [1:0]  read_buffer,
  output logic        read_raw,
  output logic [1:0]  read_class,
  output logic [3:0]  read_colors,
  output logic        read_half,
  input  logic        read_idle,
  input  logic        read_last,
  input  logic        pal_safe,

  // BIT PACKERS
  input  logic        pk0_done,
  input  logic        pk0_half,
  input  logic [12:0] pk0_bits,
  input  logic        pk0_over,
  input  logic        pk1_done,
  input  logic        pk1_half,
  input  logic [12:0] pk1_bits,
  input  logic        pk1_over,

  // STREAM OUT
  output logic        desc_push,
  output logic        desc_head,
  output logic [31:0] desc_header,
  output logic [1:0]  desc_class,
  output logic        desc_flat,
  output logic [23:0] desc_color,
  output logic        desc_half,
  output logic        desc_done,
  output logic        desc_done_half,
  output logic [1:0]  desc_coding,
  output logic [12:0] desc_bits,
  output logic [2:0]  desc_palette_size,
  input  logic        desc_space,
  input  logic        half_free,
  input  logic        half_free_id,

  // REGISTER FILE
  output logic        busy,
  output logic [3:0]  buffer_busy,
  output logic        count_flat,
  output logic        count_text,
  output logic        count_image,
  output logic        count_mixed,
  output logic        count_raw,
  output logic [1:0]  dropped_0,
  output logic [1:0]  dropped_1
);

  // CODES
  localparam logic [1:0]  CLASS_FLAT = 2'd0;
  localparam logic [1:0]  CLASS_TEXT = 2'd1;
  localparam logic [1:0]  CLASS_IMAGE = 2'd2;
  localparam logic [1:0]  CLASS_MIXED = 2'd3;
  localparam logic [1:0]  CODING_PALETTE = 2'd1;
  localparam logic [1:0]  CODING_DCT = 2'd2;
  localparam logic [1:0]  CODING_RAW = 2'd3;
  localparam logic [12:0] RAW_BITS = 13'd6144;
  localparam logic [5:0]  FIRST_CREDIT_WAIT = 6'd63;
  localparam logic [5:0]  CREDIT_SPACING = 6'd7;

  // A buffer that waits for its raw read stays in CODING, and its half record tracks the raw read.
  typedef enum logic [1:0] {
    FREE,
    FILLING,
    READY,
    CODING
  } buffer_state_t;

  // PER-HEAD INPUTS
  logic [31:0] header_in [2];
  logic [1:0]  id_in [2];
  logic [1:0]  kind_in [2];
  logic [3:0]  colors_in [2];

  assign header_in[0] = tile_header_0;
  assign header_in[1] = tile_header_1;
  assign id_in[0] = tile_id_0;
  assign id_in[1] = tile_id_1;
  assign kind_in[0] = class_kind_0;
  assign kind_in[1] = class_kind_1;
  assign colors_in[0] = class_colors_0;
  assign colors_in[1] = class_colors_1;

  // DECLARATIONS
  buffer_state_t state_q [4];
  buffer_state_t state_next [4];
  logic [3:0]    written_q;
  logic [3:0]    classified_q;
  logic [1:0]    kind_q [4];
  logic [3:0]    colors_q [4];
  logic [31:0]   header_q [4];
  logic [3:0]    take;
  logic [3:0]    done_hit;
  logic [3:0]    class_hit;
  logic [3:0]    written_next;
  logic [3:0]    classified_next;
  logic [3:0]    start_hit;
  logic [3:0]    pass_release;
  logic [3:0]    decide_hit;

  logic [1:0]    older_q;                // per head, which buffer holds the oldest unstarted tile
  logic          last_head_q;
  logic [1:0]    candidate [2];
  logic [1:0]    candidate_ready;
  logic [1:0]    candidate_flat;
  logic [1:0]    candidate_written;
  logic [1:0]    other_waiting;
  logic [1:0]    can_start;
  logic [1:0]    head_start;
  logic          coder_free;
  logic          start_now;
  logic          start_head;
  logic [1:0]    start_buffer;
  logic          start_flat;
  logic [1:0]    start_kind;
  logic          coded_start;
  logic          raw_start;
  logic          raw_pick;

  logic [1:0]    pass_buffer_q;
  logic          pass_half_q;
  logic          pass_release_q;         // released at the last read whatever pal_safe says

  logic [1:0]    half_used_q;
  logic          half_available;
  logic          allocate_half;
  logic [1:0]    record_active_q;
  logic [1:0]    record_hold_q;          // the buffer waits for this decision
  logic [1:0]    record_raw_q;           // raw read decided, its packer 0 result pending
  logic [1:0]    raw_wait_q;
  logic [1:0]    record_kind_q [2];
  logic [2:0]    record_palette_q [2];
  logic [1:0]    record_buffer_q [2];
  logic [1:0]    packer0_seen_q;
  logic [1:0]    packer0_over_q;
  logic [12:0]   packer0_bits_q [2];
  logic [1:0]    packer1_seen_q;
  logic [1:0]    packer1_over_q;
  logic [12:0]   packer1_bits_q [2];

  logic [1:0]    decidable;
  logic          decide_any;
  logic          decide_half;
  logic          decide_raw_phase;
  logic [1:0]    palette_wins;
  logic [1:0]    half_coding [2];
  logic [12:0]   half_bits [2];
  logic [2:0]    half_palette_size [2];
  logic [1:0]    half_retry;
  logic [1:0]    decide_coding;
  logic [12:0]   decide_bits;
  logic [2:0]    decide_palette_size;
  logic          retry;
  logic          decide_release_q;
  logic [1:0]    decide_buffer_q;

  logic [1:0]    credit_toggle_q;
  logic [1:0]    credit_pending_q [2];
  logic [5:0]    credit_wait_q [2];
  logic [1:0]    flat_release_q;
  logic [3:0]    credit_event;
  logic [3:0]    free_after;
  logic [3:0]    credit_sum [2];
  logic [1:0]    header_count [2];
  logic [1:0]    started_q [2];
  logic [1:0]    core_reset_q;
  logic [1:0]    settle;
  logic [1:0]    flushed [2];
  logic [1:0]    credit_fire;

  logic [1:0]    free_valid_q;
  logic [1:0]    free_upper_q;
  logic          desc_done_q;
  logic          desc_done_half_q;
  logic [1:0]    desc_coding_q;
  logic [12:0]   desc_bits_q;
  logic [2:0]    desc_palette_size_q;
  logic          count_flat_q;
  logic          count_text_q;
  logic          count_image_q;
  logic          count_mixed_q;
  logic          count_raw_q;

  // BUFFER EVENTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      take[b] = tile_start[b / 2] & (id_in[b / 2] == 2'(b));
      done_hit[b] = tile_done[b / 2] & (id_in[b / 2] == 2'(b));
      class_hit[b] = class_valid[b / 2] & (class_bank[b / 2] == 1'(b % 2));
      written_next[b] = ~take[b] & (written_q[b] | done_hit[b]);
      classified_next[b] = ~take[b] & (classified_q[b] | class_hit[b]);
      start_hit[b] = start_now & (start_buffer == 2'(b));
      pass_release[b] = read_last & (pass_buffer_q == 2'(b)) & (pass_release_q | pal_safe);
      decide_hit[b] = decide_release_q & (decide_buffer_q == 2'(b));
    end
  end

  // BUFFER STATES
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      state_next[b] = state_q[b];
      unique case (state_q[b])
        FREE: begin
          if (take[b])
            state_next[b] = FILLING;
        end
        FILLING: begin
          if (!lane_rst_n[b / 2])
            state_next[b] = FREE;
          else if (written_next[b] & classified_next[b])
            state_next[b] = READY;
        end
        READY: begin
          if (start_hit[b])
            state_next[b] = start_flat ? FREE : CODING;
        end
        CODING: begin
          if (pass_release[b] | decide_hit[b])
            state_next[b] = FREE;
        end
      endcase
      if (!rst_n)
        state_next[b] = FREE;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      state_q[b] <= state_next[b];
      if (!rst_n) begin
        written_q[b] <= 1'b0;
        classified_q[b] <= 1'b0;
      end else begin
        written_q[b] <= written_next[b];
        classified_q[b] <= classified_next[b];
      end
      if (take[b])
        header_q[b] <= header_in[b / 2];
      if (class_hit[b]) begin
        kind_q[b] <= kind_in[b / 2];
        colors_q[b] <= colors_in[b / 2];
      end
    end
  end

  // FREE BUFFER PER HEAD
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      free_valid_q[h] <= (state_next[2 * h] == FREE) | (state_next[2 * h + 1] == FREE);
      free_upper_q[h] <= state_next[2 * h] != FREE;
    end
  end

  assign free_valid = free_valid_q;
  assign free_id_0 = {1'b0, free_upper_q[0]};
  assign free_id_1 = {1'b1, free_upper_q[1]};
  assign buffer_busy[0] = state_q[0] != FREE;
  assign buffer_busy[1] = state_q[1] != FREE;
  assign buffer_busy[2] = state_q[2] != FREE;
  assign buffer_busy[3] = state_q[3] != FREE;

  // START ORDER
  // The oldest unstarted tile of each head is the only one that may start, so flat tiles queue behind coded ones.
  assign half_available = ~&half_used_q;
  assign allocate_half = half_used_q[0];
  assign coder_free = read_idle & ~|raw_wait_q & half_available;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      candidate[h] = {1'(h), older_q[h]};
      candidate_ready[h] = state_q[candidate[h]] == READY;
      candidate_flat[h] = kind_q[candidate[h]] == CLASS_FLAT;
      candidate_written[h] = candidate_ready[h] | ((state_q[candidate[h]] == FILLING) & written_q[candidate[h]]);
      can_start[h] = enable & desc_space & candidate_ready[h] & (candidate_flat[h] | coder_free);
    end
  end

  // On a tie the head that did not start the previous tile goes first.
  assign start_now = |can_start;
  assign start_head = can_start[1] & (~can_start[0] | ~last_head_q);
  assign start_buffer = candidate[start_head];
  assign start_flat = candidate_flat[start_head];
  assign start_kind = kind_q[start_buffer];
  assign coded_start = start_now & ~start_flat;
  assign head_start[0] = start_now & ~start_head;
  assign head_start[1] = start_now & start_head;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      other_waiting[h] = ((state_q[{1'(h), ~id_in[h][0]}] == FILLING) | (state_q[{1'(h), ~id_in[h][0]}] == READY)) & ~head_start[h];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n)
        older_q[h] <= 1'b0;
      else if (tile_start[h])
        older_q[h] <= id_in[h][0] ^ other_waiting[h];
      else if (head_start[h])
        older_q[h] <= ~older_q[h];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_head_q <= 1'b1;
    else if (start_now)
      last_head_q <= start_head;
  end

  // READ PASSES
  // A raw read takes the reader before any new tile.
  assign raw_pick = ~raw_wait_q[0];
  assign raw_start = read_idle & |raw_wait_q;
  assign read_start = raw_start | coded_start;
  assign read_raw = raw_start;
  assign read_buffer = raw_start ? record_buffer_q[raw_pick] : start_buffer;
  assign read_half = raw_start ? raw_pick : allocate_half;
  assign read_class = kind_q[read_buffer];
  assign read_colors = colors_q[read_buffer];

  always_ff @(posedge clk) begin
    if (read_start) begin
      pass_buffer_q <= read_buffer;
      pass_half_q <= read_half;
      pass_release_q <= raw_start | (read_class != CLASS_MIXED);
    end
  end

  // DESCRIPTORS
  assign desc_push = start_now;
  assign desc_head = start_head;
  assign desc_header = header_q[start_buffer];
  assign desc_class = start_kind;
  assign desc_flat = start_flat;
  assign desc_color = palette_entry0[24 * start_buffer +: 24];
  assign desc_half = allocate_half;

  // HALF RECORDS
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        half_used_q[k] <= 1'b0;
        record_active_q[k] <= 1'b0;
        record_hold_q[k] <= 1'b0;
        record_raw_q[k] <= 1'b0;
        raw_wait_q[k] <= 1'b0;
        packer0_seen_q[k] <= 1'b0;
        packer1_seen_q[k] <= 1'b0;
      end else if (coded_start & (allocate_half == 1'(k))) begin
        half_used_q[k] <= 1'b1;
        record_active_q[k] <= 1'b1;
        record_hold_q[k] <= start_kind == CLASS_MIXED;
        record_raw_q[k] <= 1'b0;
        packer0_seen_q[k] <= 1'b0;
        packer1_seen_q[k] <= 1'b0;
      end else begin
        if (half_free & (half_free_id == 1'(k)))
          half_used_q[k] <= 1'b0;
        if (decide_any & (decide_half == 1'(k))) begin
          record_active_q[k] <= retry;
          record_raw_q[k] <= retry;
          raw_wait_q[k] <= retry;
        end else if (raw_start & (raw_pick == 1'(k))) begin
          raw_wait_q[k] <= 1'b0;
        end
        if (read_last & (pass_half_q == 1'(k)) & (pass_release_q | pal_safe))
          record_hold_q[k] <= 1'b0;
        if (pk0_done & (pk0_half == 1'(k)))
          packer0_seen_q[k] <= 1'b1;
        else if (decide_any & (decide_half == 1'(k)))
          packer0_seen_q[k] <= 1'b0;
        if (pk1_done & (pk1_half == 1'(k)))
          packer1_seen_q[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (coded_start & (allocate_half == 1'(k))) begin
        record_kind_q[k] <= start_kind;
        record_palette_q[k] <= colors_q[start_buffer][2:0] - 3'd1;
        record_buffer_q[k] <= start_buffer;
      end
      if (pk0_done & (pk0_half == 1'(k))) begin
        packer0_bits_q[k] <= pk0_bits;
        packer0_over_q[k] <= pk0_over;
      end
      if (pk1_done & (pk1_half == 1'(k))) begin
        packer1_bits_q[k] <= pk1_bits;
        packer1_over_q[k] <= pk1_over;
      end
    end
  end

  // MODE DECISION
  // Both halves are judged side by side and the result of the chosen half is taken last.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      decidable[k] = record_active_q[k] & packer0_seen_q[k] & (packer1_seen_q[k] | (record_kind_q[k] == CLASS_TEXT));
      palette_wins[k] = (record_kind_q[k] == CLASS_TEXT) | ((record_kind_q[k] == CLASS_MIXED) & ~packer0_over_q[k] & (packer0_bits_q[k] <= packer1_bits_q[k]));
      half_coding[k] = CODING_RAW;
      half_bits[k] = RAW_BITS;
      half_palette_size[k] = 3'd0;
      if (~record_raw_q[k] & palette_wins[k]) begin
        half_coding[k] = CODING_PALETTE;
        half_bits[k] = packer0_bits_q[k];
        half_palette_size[k] = record_palette_q[k];
      end else if (~record_raw_q[k] & ~packer1_over_q[k]) begin
        half_coding[k] = CODING_DCT;
        half_bits[k] = packer1_bits_q[k];
      end
      half_retry[k] = ~record_raw_q[k] & (record_kind_q[k] == CLASS_MIXED) & (half_coding[k] == CODING_RAW);
    end
  end

  assign decide_any = |decidable;
  assign decide_half = ~decidable[0];
  assign decide_raw_phase = record_raw_q[decide_half];
  assign decide_coding = half_coding[decide_half];
  assign decide_bits = half_bits[decide_half];
  assign decide_palette_size = half_palette_size[decide_half];

  // A mixed tile over raw on both coders is read again; its buffer is still held.
  assign retry = half_retry[decide_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_done_q <= 1'b0;
      decide_release_q <= 1'b0;
      count_raw_q <= 1'b0;
    end else begin
      desc_done_q <= decide_any & ~retry;
      decide_release_q <= decide_any & record_hold_q[decide_half] & ~retry;
      count_raw_q <= decide_any & ~decide_raw_phase & (decide_coding == CODING_RAW);
    end
  end

  // A retry decision loads them too. They are unread then, since desc_done and
  // decide_release_q stay low, and the retry compare stays out of the enable.
  always_ff @(posedge clk) begin
    if (decide_any) begin
      desc_done_half_q <= decide_half;
      desc_coding_q <= decide_coding;
      desc_bits_q <= decide_bits;
      desc_palette_size_q <= decide_palette_size;
      decide_buffer_q <= record_buffer_q[decide_half];
    end
  end

  assign desc_done = desc_done_q;
  assign desc_done_half = desc_done_half_q;
  assign desc_coding = desc_coding_q;
  assign desc_bits = desc_bits_q;
  assign desc_palette_size = desc_palette_size_q;
  assign busy = |record_active_q;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_flat_q <= 1'b0;
      count_text_q <= 1'b0;
      count_image_q <= 1'b0;
      count_mixed_q <= 1'b0;
    end else begin
      count_flat_q <= start_now & (start_kind == CLASS_FLAT);
      count_text_q <= start_now & (start_kind == CLASS_TEXT);
      count_image_q <= start_now & (start_kind == CLASS_IMAGE);
      count_mixed_q <= start_now & (start_kind == CLASS_MIXED);
    end
  end

  assign count_flat = count_flat_q;
  assign count_text = count_text_q;
  assign count_image = count_image_q;
  assign count_mixed = count_mixed_q;
  assign count_raw = count_raw_q;

  // LANE CREDITS
  // The credit registers take the lane reset only. Under the cclk reset every buffer that still holds a tile
  // returns its credit in the first reset cycle, while the buffer states still show it. A lane reset lasts at
  // least two cycles through its synchronizer, so a buffer dropped in its first cycle is counted free in the next.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_event[b] = rst_n ? (pass_release[b] | decide_hit[b]) : (state_q[b] != FREE);
      free_after[b] = ~rst_n | (state_q[b] == FREE) | pass_release[b] | decide_hit[b];
    end
    header_count[0] = header_count_0;
    header_count[1] = header_count_1;
    for (int h = 0; h < 2; h++) begin
      settle[h] = rst_n & core_reset_q[h];
      flushed[h] = settle[h] ? header_count[h] - started_q[h] : 2'd0;
      credit_sum[h] = {2'b0, credit_pending_q[h]} + 4'(flat_release_q[h]) + 4'(drop_pulse[h]) + 4'(credit_event[2 * h]) + 4'(credit_event[2 * h + 1]) + 4'(flushed[h]);
      credit_fire[h] = (credit_wait_q[h] == 6'd0) & ((credit_pending_q[h] != 2'd0) | pass_release[2 * h] | pass_release[2 * h + 1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      flat_release_q[h] <= rst_n & head_start[h] & start_flat;
      if (!lane_rst_n[h]) begin
        credit_toggle_q[h] <= 1'b0;
        credit_pending_q[h] <= 2'(free_after[2 * h]) + 2'(free_after[2 * h + 1]);
        credit_wait_q[h] <= FIRST_CREDIT_WAIT;
      end else begin
        credit_toggle_q[h] <= credit_toggle_q[h] ^ credit_fire[h];
        credit_pending_q[h] <= 2'(credit_sum[h] - 4'(credit_fire[h]));
        if (credit_fire[h])
          credit_wait_q[h] <= CREDIT_SPACING;
        else if (credit_wait_q[h] != 6'd0)
          credit_wait_q[h] <= credit_wait_q[h] - 6'd1;
      end
    end
  end

  // A header that had entered the lane FIFO but had not started a tile when the cclk reset came is lost
  // with the FIFO. Its credit is returned in the first cycle after the reset, from the difference between
  // the lane's count of written headers and the tiles started. The write side is held from the third
  // rising tclk edge after the cclk reset falls, which the shortest cclk reset covers, so that count is
  // settled by then. A tile start in a reset cycle takes no buffer, so it is
  // not counted and its header comes back as flushed.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!lane_rst_n[h]) begin
        started_q[h] <= 2'd0;
        core_reset_q[h] <= 1'b0;
      end else begin
        core_reset_q[h] <= !rst_n;
        if (settle[h])
          started_q[h] <= header_count[h];
        else if (tile_start[h] & rst_n)
          started_q[h] <= started_q[h] + 2'd1;
      end
    end
  end

  assign tile_credit = credit_toggle_q;

  // DROPPED TILES
  // Buffers still filling when the lane reset arrives, and headers dropped under the cclk reset
  // as their drop reaches cclk. Nothing counts while the cclk reset holds the register file.
  logic [3:0] lane_drop;
  logic [1:0] dropped_q [2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_drop[b] = ~lane_rst_n[b / 2] & (state_q[b] == FILLING);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        dropped_q[h] <= 2'd0;
      end else begin
        dropped_q[h] <= 2'(lane_drop[2 * h]) + 2'(lane_drop[2 * h + 1]) + 2'(drop_pulse[h]);
      end
    end
  end

  assign dropped_0 = dropped_q[0];
  assign dropped_1 = dropped_q[1];

  // DECISION BOUND
  // A tile that has stayed the oldest of its head since its last write, with the encoder enabled and a half and a
  // descriptor entry free, starts within 4 cycles of that write, so that its first read comes within 5. If the
  // reader is still busy then, the tile starts in the last read cycle of that pass. A cycle in which another tile
  // or a raw read takes the start is exempt.
  logic [1:0] bound_flat;
  logic [1:0] bound_hold;
  logic [1:0] bound_wait;
  logic       bound_other_start;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      bound_flat[h] = classified_q[candidate[h]] & (kind_q[candidate[h]] == CLASS_FLAT);
      bound_hold[h] = enable & desc_space & candidate_written[h] & (bound_flat[h] | half_available);
      bound_wait[h] = bound_hold[h] & ~head_start[h];
    end
  end

  assign bound_other_start = desc_push | read_start;

  // rst_n is unknown for the first two edges after power-up, so only a known high enables these.
  for (genvar h = 0; h < 2; h++) begin : bound
    decision_bound_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ($past(bound_wait[h], 3) & $past(bound_wait[h], 2) & $past(bound_wait[h], 1) & bound_hold[h] & ~bound_other_start & ~read_last)
      |-> ~(bound_flat[h] | read_idle));
    decision_bound_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ~($past(bound_wait[h], 3) & $past(bound_wait[h], 2) & $past(bound_wait[h], 1) & bound_hold[h] & ~bound_other_start & read_last));
  end

  // SANITY
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_start_when_idle: assert (~read_start | read_idle);
      raw_read_holds_buffer: assert (~(decide_any & retry) | record_hold_q[decide_half]);
      credit_count_fits: assert ((credit_sum[0] <= 4'd3) & (credit_sum[1] <= 4'd3));
    end
  end

endmodule
