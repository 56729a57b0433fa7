// Unit bench of stream_out against a reference queue of the words that must leave the east port.
`timescale 1ns/1ps
module stream_out_tb;

  // PHASES
  // Each run of PHASE_TILES tiles in start order has its own ready pattern and traffic.
  typedef enum int {
    READY_DENSE, READY_HALF, READY_SPARSE, READY_TOGGLE, READY_STALLS,
    ONE_IN_FLIGHT, DROP_WHEN_FULL, FULL_RATE, READY_MIXED, ZERO_BITS
  } phase_t;

  localparam int PHASES = 10;
  localparam int PHASE_TILES = 60;
  localparam int TILES = PHASES * PHASE_TILES;
  localparam int WATCHDOG = 400000;

  function automatic phase_t phase_of(int tile);
    return phase_t'((tile < TILES ? tile : TILES - 1) / PHASE_TILES);
  endfunction

  // Traffic, in percent a cycle for grants and pushes
  function automatic int grant_rate(phase_t phase);
    case (phase)
      FULL_RATE:      return 100;
      DROP_WHEN_FULL: return 90;
      ONE_IN_FLIGHT:  return 5;
      default:        return 70;
    endcase
  endfunction

  function automatic int push_rate(phase_t phase);
    case (phase)
      FULL_RATE, DROP_WHEN_FULL: return 100;
      ONE_IN_FLIGHT:             return 5;
      default:                   return 75;
    endcase
  endfunction

  function automatic int done_delay(phase_t phase);
    case (phase)
      FULL_RATE:      return 0;
      DROP_WHEN_FULL: return $urandom_range(0, 10);
      ONE_IN_FLIGHT:  return $urandom_range(0, 20);
      ZERO_BITS:      return $urandom_range(0, 20);
      default:        return $urandom_range(0, 300);
    endcase
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // DUT PORTS
  logic        desc_push;
  logic        desc_head;
  logic [31:0] desc_header;
  logic [1:0]  desc_class;
  logic        desc_flat;
  logic [23:0] desc_color;
  logic        desc_half;
  logic        desc_done = 1'b0;
  logic        desc_done_half = 1'b0;
  logic [1:0]  desc_coding = '0;
  logic [12:0] desc_bits = '0;
  logic [2:0]  desc_palette_size = '0;
  logic        desc_space;
  logic        half_free;
  logic        half_free_id;
  logic        s0_rd_req;
  logic [7:0]  s0_rd_addr;
  logic        s0_rd_grant;
  logic        s0_rd_valid = 1'b0;
  logic [63:0] s0_rd_data = '0;
  logic        s1_rd_req;
  logic [7:0]  s1_rd_addr;
  logic        s1_rd_grant;
  logic        s1_rd_valid = 1'b0;
  logic [63:0] s1_rd_data = '0;
  logic [63:0] stream_data;
  logic [7:0]  stream_sideband;
  logic        stream_valid;
  logic        stream_ready = 1'b0;
  logic        tile_sent;

  stream_out dut (.*);

  // TILES
  logic        tile_flat [TILES];
  logic        tile_head [TILES];
  logic [31:0] tile_header [TILES];
  logic [1:0]  tile_class [TILES];
  logic [23:0] tile_color [TILES];
  logic [1:0]  tile_coding [TILES];
  logic [12:0] tile_bits [TILES];
  logic [2:0]  tile_palette [TILES];
  logic        tile_half [TILES];
  logic        tile_done [TILES];
  int          tile_reads [TILES];

  function automatic int words_of(int t);
    return tile_flat[t] ? 0 : (int'(tile_bits[t]) + 63) / 64;
  endfunction

  // Every payload word carries its tile and index, so a stale or repeated word never matches.
  function automatic logic [63:0] payload_of(int t, int w);
    return {16'(t), 8'(w), 8'hA5, 32'(t * 7919 + w * 104729)};
  endfunction

  function automatic logic [63:0] header_of(int t);
    logic [23:0] upper;
    upper = tile_flat[t] ? tile_color[t] : {11'd0, tile_bits[t]};
    return {upper, tile_palette[t], tile_head[t], tile_class[t], tile_coding[t], tile_header[t]};
  endfunction

  initial begin
    for (int t = 0; t < TILES; t++) begin
      phase_t phase;
      phase = phase_of(t);
      tile_flat[t] = (phase != FULL_RATE) && ($urandom_range(0, 99) < 25);
      tile_head[t] = 1'($urandom_range(0, 1));
      tile_header[t] = $urandom();
      tile_color[t] = 24'($urandom());
      tile_class[t] = tile_flat[t] ? 2'd0 : 2'($urandom_range(1, 3));
      tile_coding[t] = tile_flat[t] ? 2'd0 : 2'($urandom_range(1, 3));
      if (tile_coding[t] == 2'd3)
        tile_bits[t] = 13'd6144;
      else if (phase == FULL_RATE)
        tile_bits[t] = 13'($urandom_range(4000, 6144));
      else if ($urandom_range(0, 2) == 0)
        tile_bits[t] = 13'($urandom_range(1, 200));
      else
        tile_bits[t] = 13'($urandom_range(1, 6144));
      tile_palette[t] = (tile_coding[t] == 2'd1) ? 3'($urandom_range(0, 7)) : 3'd0;

      // Tiles of 0 bits in each coding, alone and back to back, between ordinary and flat tiles
      if (phase == ZERO_BITS) begin
        int slot;
        int coding;
        slot = (t - int'(ZERO_BITS) * PHASE_TILES) % 6;
        coding = 1 + ((t - int'(ZERO_BITS) * PHASE_TILES) / 6 + slot) % 3;
        tile_flat[t] = slot == 4;
        if (slot == 4) begin
          tile_class[t] = 2'd0;
          tile_coding[t] = 2'd0;
        end else begin
          tile_class[t] = (coding == 1) ? 2'd1 : (coding == 2) ? 2'd2 : 2'd3;
          tile_coding[t] = 2'(coding);
        end
        if (slot == 0 || slot == 2 || slot == 3)
          tile_bits[t] = 13'd0;
        else if (coding == 3)
          tile_bits[t] = 13'd6144;
        else
          tile_bits[t] = 13'($urandom_range(1, 6144));
        tile_palette[t] = (tile_coding[t] == 2'd1) ? 3'($urandom_range(0, 7)) : 3'd0;
      end
      tile_half[t] = 1'b0;
      tile_done[t] = 1'b0;
      tile_reads[t] = 0;
    end
  end

  // CHECK LOG
  int errors = 0;
  int cycle = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // REFERENCE QUEUE
  // The words that must leave, headers and payload words in start order, with the tile sequence.
  typedef struct {
    logic [63:0] data;
    logic [7:0]  sideband;
    int          tile;
    int          word;
  } word_t;

  word_t expected [$];

  task automatic expect_tile(int t);
    int words;
    words = words_of(t);
    for (int w = 0; w <= words; w++) begin
      word_t entry;
      entry.data = (w == 0) ? header_of(t) : payload_of(t, w - 1);
      entry.sideband = {5'(t), tile_head[t], w == words, w == 0};
      entry.tile = t;
      entry.word = w;
      expected.push_back(entry);
    end
  endtask

  // DESCRIPTOR SOURCE
  // A tile starts on desc_push, which follows desc_space in the same cycle as the buffer
  // manager's does. A coded tile needs a free staging half and holds it until half_free.
  int          pushed = 0;
  logic        push_want = 1'b0;
  logic        push_half = 1'b0;
  logic [1:0]  half_busy = 2'b00;
  int          half_tile [2];
  int          done_wait [2];
  logic [1:0]  done_pending = 2'b00;
  int          coded_pushed = 0;
  int          halves_freed = 0;

  assign desc_push = push_want & desc_space & rst_n;
  assign desc_flat = tile_flat[pushed < TILES ? pushed : 0];
  assign desc_head = tile_head[pushed < TILES ? pushed : 0];
  assign desc_header = tile_header[pushed < TILES ? pushed : 0];
  assign desc_class = tile_class[pushed < TILES ? pushed : 0];
  assign desc_color = tile_color[pushed < TILES ? pushed : 0];
  assign desc_half = push_half;

  // STAGING
  // Each SRAM refuses a read in a cycle that a packer write takes, and returns data one cycle
  // after the grant. Outside those cycles the read data is noise.
  logic [63:0] staging [2][256];
  logic [1:0]  grant_open = 2'b00;
  int          read_order [$];           // coded tiles in start order
  int          read_word = 0;
  int          reads_granted = 0;
  int          payload_delivered = 0;

  assign s0_rd_grant = s0_rd_req & grant_open[0];
  assign s1_rd_grant = s1_rd_req & grant_open[1];

  // EAST PORT STATE
  int          payload_taken = 0;
  int          last_taken = 0;
  int          sent = 0;
  int          taken = 0;
  int          out_tile = 0;
  logic        hold_check = 1'b0;
  logic [63:0] hold_data;
  logic [7:0]  hold_sideband;
  int          last_take_cycle = -10;
  int          last_take_tile = -1;
  int          last_take_word = -1;
  logic        taken_last = 1'b0;

  // Pattern coverage
  int          takes_in [PHASES];
  int          full_drops = 0;
  int          two_behind = 0;
  int          long_stalls = 0;
  int          stall_length = 0;
  int          single_words = 0;
  int          back_to_back = 0;
  int          empty_taken [4] = '{0, 0, 0, 0};

  // Payload words in the output stage in the current cycle, the port word included. Headers are
  // left out, because one waiting behind the port can't be seen from outside.
  function automatic int payload_inside();
    return payload_delivered - payload_taken;
  endfunction

  function automatic int words_behind_port();
    return payload_inside() - int'(stream_valid && !stream_sideband[0]);
  endfunction

  // The skid holds every word from its arrival until the cycle after the port is seen to take
  // it: the word taken at the last edge, the port word and those behind it.
  function automatic int skid_fill();
    return int'(taken_last) + int'(stream_valid) + words_behind_port();
  endfunction

  // STIMULUS
  // Inputs change at the falling edge, from the state that the rising edge left.
  phase_t      mixed_mode = READY_DENSE;
  int          stall_left = 0;
  int          run_left = 0;
  int          low_left = 0;

  always @(negedge clk) begin
    phase_t port_phase;
    phase_t read_phase;
    phase_t push_phase;
    port_phase = phase_of(out_tile);
    read_phase = phase_of(read_order.size() > 0 ? read_order[0] : pushed);
    push_phase = phase_of(pushed);

    // Ready
    if (cycle % 200 == 0)
      mixed_mode = phase_t'($urandom_range(0, 3));
    case (port_phase == READY_MIXED ? mixed_mode : port_phase)
      READY_DENSE:  stream_ready <= $urandom_range(0, 99) < 90;
      READY_HALF:   stream_ready <= $urandom_range(0, 99) < 50;
      READY_SPARSE: stream_ready <= $urandom_range(0, 99) < 15;
      READY_TOGGLE: stream_ready <= ~stream_ready;
      READY_STALLS: begin
        if (stall_left == 0 && run_left == 0) begin
          stall_left = $urandom_range(20, 80);
          run_left = $urandom_range(20, 80);
        end
        if (stall_left > 0) begin
          stall_left--;
          stream_ready <= 1'b0;
        end else begin
          run_left--;
          stream_ready <= 1'b1;
        end
      end
      DROP_WHEN_FULL: begin
        // Ready falls in a cycle where the skid is full, and after any low spell it comes back
        // for at least one cycle.
        if (low_left > 0) begin
          low_left--;
          stream_ready <= 1'b0;
        end else if (!stream_ready) begin
          stream_ready <= 1'b1;
        end else if (skid_fill() >= 3) begin
          full_drops++;
          low_left = $urandom_range(0, 3);
          stream_ready <= 1'b0;
        end else begin
          stream_ready <= $urandom_range(0, 99) < 70;
        end
      end
      // Ready held high for the first half of the phase, then at random
      ZERO_BITS: stream_ready <= (out_tile < int'(ZERO_BITS) * PHASE_TILES + PHASE_TILES / 2)
                                 || ($urandom_range(0, 99) < 50);
      default: stream_ready <= 1'b1;
    endcase

    // Grants
    for (int k = 0; k < 2; k++)
      grant_open[k] <= $urandom_range(0, 99) < grant_rate(read_phase);

    // Descriptor push
    push_want <= 1'b0;
    if (rst_n && pushed < TILES) begin
      if ((tile_flat[pushed] || !half_busy[0] || !half_busy[1]) && $urandom_range(0, 99) < push_rate(push_phase)) begin
        push_want <= 1'b1;
        push_half <= half_busy[0];
      end
    end

    // Completion report, one a cycle, with the payload in the half's staging SRAM
    desc_done <= 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (done_pending[k] && done_wait[k] == 0) begin
        int t;
        int sram;
        t = half_tile[k];
        sram = (tile_coding[t] == 2'd2) ? 1 : 0;
        for (int w = 0; w < 128; w++)
          staging[sram][{1'(k), 7'(w)}] = payload_of(t, w);
        tile_done[t] = 1'b1;
        desc_done <= 1'b1;
        desc_done_half <= 1'(k);
        desc_coding <= tile_coding[t];
        desc_bits <= tile_bits[t];
        desc_palette_size <= tile_palette[t];
        done_pending[k] = 1'b0;
        break;
      end
    end
  end

  // CHECKS AT EACH EDGE
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin

      // Descriptors
      for (int k = 0; k < 2; k++) begin
        if (done_pending[k] && done_wait[k] > 0)
          done_wait[k]--;
      end
      if (desc_push) begin
        int t;
        t = pushed;
        expect_tile(t);
        if (!tile_flat[t]) begin
          if (half_busy[desc_half])
            fail($sformatf("tile %0d pushed into busy half %0d", t, desc_half));
          tile_half[t] = desc_half;
          half_busy[desc_half] = 1'b1;
          half_tile[desc_half] = t;
          done_wait[desc_half] = done_delay(phase_of(t));
          done_pending[desc_half] = 1'b1;
          if (words_of(t) > 0)
            read_order.push_back(t);
          coded_pushed++;
        end
        pushed++;
      end

      // Staging reads
      if ($isunknown({s0_rd_req, s1_rd_req}))
        fail("unknown staging read request");
      if (s0_rd_req && s1_rd_req)
        fail("both staging SRAMs requested");
      s0_rd_valid <= s0_rd_grant;
      s1_rd_valid <= s1_rd_grant;
      s0_rd_data <= s0_rd_grant ? staging[0][s0_rd_addr] : {$urandom(), $urandom()};
      s1_rd_data <= s1_rd_grant ? staging[1][s1_rd_addr] : {$urandom(), $urandom()};
      if (s0_rd_grant || s1_rd_grant) begin
        logic [7:0] address;
        int t;
        address = s0_rd_grant ? s0_rd_addr : s1_rd_addr;
        if (half_busy[address[7]] && words_of(half_tile[address[7]]) == 0)
          fail($sformatf("staging read at %h in the half of tile %0d, which has 0 bits", address, half_tile[address[7]]));
        if (read_order.size() == 0) begin
          fail("staging read with no coded tile started");
        end else begin
          t = read_order[0];
          if (!tile_done[t])
            fail($sformatf("tile %0d read before its completion report", t));
          if (s1_rd_grant != (tile_coding[t] == 2'd2))
            fail($sformatf("tile %0d read from the wrong staging SRAM", t));
          if (address != {tile_half[t], 7'(read_word)})
            fail($sformatf("read address %h, expected half %0d word %0d of tile %0d", address, tile_half[t], read_word, t));
          tile_reads[t]++;
          reads_granted++;
          read_word++;
          if (read_word == words_of(t)) begin
            read_word = 0;
            void'(read_order.pop_front());
          end
        end
      end
      if (half_free) begin
        if ($isunknown(half_free_id) || !half_busy[half_free_id])
          fail("a free half released");
        else if (tile_reads[half_tile[half_free_id]] != words_of(half_tile[half_free_id]))
          fail($sformatf("half %0d released after %0d of %0d reads", half_free_id,
                         tile_reads[half_tile[half_free_id]], words_of(half_tile[half_free_id])));
        else begin
          half_busy[half_free_id] = 1'b0;
          halves_freed++;
        end
      end

      // Port protocol
      if ($isunknown({desc_space, half_free, stream_valid, tile_sent}))
        fail("unknown control output");
      if (hold_check && (!stream_valid || stream_data !== hold_data || stream_sideband !== hold_sideband))
        fail("waiting word changed or withdrawn");
      hold_check = stream_valid & ~stream_ready;
      hold_data = stream_data;
      hold_sideband = stream_sideband;

      // A payload word delivered in an earlier cycle and not yet taken must be offered now.
      if (!stream_valid && payload_inside() > 0)
        fail($sformatf("port empty with %0d payload words inside", payload_inside()));
      if (phase_of(out_tile) == READY_STALLS || (phase_of(out_tile) == READY_MIXED && mixed_mode == READY_STALLS)) begin
        if (stream_valid && !stream_ready) begin
          stall_length++;
        end else begin
          if (stall_length >= 20)
            long_stalls++;
          stall_length = 0;
        end
      end
      if (stream_valid && words_behind_port() >= 2)
        two_behind++;
      if (phase_of(out_tile) == ONE_IN_FLIGHT && stream_valid && stream_ready && payload_inside() == 1
          && !stream_sideband[0])
        single_words++;

      // Transfers
      taken_last = stream_valid & stream_ready;
      if (tile_sent)
        sent++;
      if (stream_valid && stream_ready) begin
        taken++;
        if (expected.size() == 0) begin
          fail($sformatf("word %h taken with none expected", stream_data));
        end else begin
          word_t head;
          head = expected.pop_front();
          if (stream_data !== head.data || stream_sideband !== head.sideband)
            fail($sformatf("tile %0d word %0d: data %h sideband %h, expected %h and %h", head.tile, head.word,
                           stream_data, stream_sideband, head.data, head.sideband));
          takes_in[phase_of(head.tile)]++;

          // A coded tile of 0 bits ends at its header, so its half must be free when it leaves.
          if (!tile_flat[head.tile] && words_of(head.tile) == 0) begin
            empty_taken[tile_coding[head.tile]]++;
            if (half_busy[tile_half[head.tile]] && half_tile[tile_half[head.tile]] == head.tile)
              fail($sformatf("tile %0d of 0 bits left the port with its half %0d still held", head.tile,
                             tile_half[head.tile]));
          end
          if (head.word > 0)
            payload_taken++;
          if (head.word == words_of(head.tile)) begin
            last_taken++;
            out_tile = head.tile + 1;
          end

          // At full rate the payload words of a tile leave on consecutive edges.
          if (phase_of(head.tile) == FULL_RATE && head.tile >= int'(FULL_RATE) * PHASE_TILES + 4
              && head.tile < (int'(FULL_RATE) + 1) * PHASE_TILES - 1 && head.word >= 2) begin
            if (last_take_tile != head.tile || last_take_word != head.word - 1 || last_take_cycle != cycle - 1)
              fail($sformatf("tile %0d word %0d left %0d cycles after word %0d at full rate", head.tile, head.word,
                             cycle - last_take_cycle, head.word - 1));
            back_to_back++;
          end
          last_take_cycle = cycle;
          last_take_tile = head.tile;
          last_take_word = head.word;
        end
      end
      if (last_taken - sent < 0 || last_taken - sent > 1)
        fail($sformatf("tile_sent counted %0d tiles against %0d last words taken", sent, last_taken));

      // A word delivered in this cycle counts as inside from the next one. The stage holds the
      // port word and two more, so reads granted and words not yet taken never exceed three.
      payload_delivered += int'(s0_rd_valid) + int'(s1_rd_valid);
      if (payload_inside() + int'(s0_rd_grant) + int'(s1_rd_grant) > 3)
        fail($sformatf("%0d payload words granted and not yet taken", payload_inside() + 1));
    end else if (cycle > 1 && stream_valid !== 1'b0) begin
      fail("stream_valid not 0 in reset");
    end
  end

  // RUN
  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      while (pushed < TILES || expected.size() > 0)
        @(posedge clk);
      begin
        repeat (WATCHDOG) @(posedge clk);
        fail($sformatf("watchdog: %0d of %0d tiles pushed, %0d words still expected", pushed, TILES, expected.size()));
      end
    join_any
    disable fork;

    // Nothing may follow the last word.
    repeat (200) @(posedge clk);

    if (sent != TILES)
      fail($sformatf("tile_sent counted %0d of %0d tiles", sent, TILES));
    if (halves_freed != coded_pushed)
      fail($sformatf("%0d halves released for %0d coded tiles", halves_freed, coded_pushed));
    for (int p = 0; p < PHASES; p++) begin
      phase_t phase;
      phase = phase_t'(p);
      if (takes_in[p] < 100)
        fail($sformatf("phase %s took only %0d words", phase.name(), takes_in[p]));
    end
    if (full_drops < 20)
      fail($sformatf("ready fell at a full output stage only %0d times", full_drops));
    if (two_behind < 20)
      fail($sformatf("only %0d cycles with two words behind the port word", two_behind));
    if (long_stalls < 5)
      fail($sformatf("only %0d stalls of 20 cycles or more with a word waiting", long_stalls));
    if (single_words < 50)
      fail($sformatf("only %0d words alone in flight under ready held high", single_words));
    if (back_to_back < 1000)
      fail($sformatf("only %0d payload words checked at full rate", back_to_back));
    for (int c = 1; c < 4; c++)
      if (empty_taken[c] < 5)
        fail($sformatf("only %0d tiles of 0 bits taken with coding %0d", empty_taken[c], c));

    $display("stream_out: %0d tiles, %0d words in %0d cycles; %0d drops at a full skid, %0d cycles with two words behind the port, %0d long stalls, %0d lone words, %0d full-rate words",
             TILES, taken, cycle, full_drops, two_behind, long_stalls, single_words, back_to_back);
    $display("stream_out: tiles of 0 bits taken: %0d palette, %0d DCT, %0d raw",
             empty_taken[1], empty_taken[2], empty_taken[3]);
    $display("stream_out: %0d errors", errors);

    // The unit target reads the UNIT line.
    if (errors == 0) begin
      $display("UNIT PASS");
      $display("BENCH PASS");
    end else begin
      $display("UNIT FAIL");
      $display("BENCH FAIL");
      $fatal(1, "stream_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
