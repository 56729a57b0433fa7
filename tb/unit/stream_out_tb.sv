// Unit bench of stream_out with random descriptors, refused staging reads and random stream_ready.
`timescale 1ns/1ps
module stream_out_tb;

  localparam int TILES = 360;
  localparam int FULL_RATE_FIRST = 240;    // from this tile on: ready and grants always 1, long payloads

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
  logic        desc_done;
  logic        desc_done_half;
  logic [1:0]  desc_coding;
  logic [12:0] desc_bits;
  logic [2:0]  desc_palette_size;
  logic        desc_space;
  logic        half_free;
  logic        half_free_id;
  logic        s0_rd_req;
  logic [7:0]  s0_rd_addr;
  logic        s0_rd_grant;
  logic        s0_rd_valid;
  logic [63:0] s0_rd_data;
  logic        s1_rd_req;
  logic [7:0]  s1_rd_addr;
  logic        s1_rd_grant;
  logic        s1_rd_valid;
  logic [63:0] s1_rd_data;
  logic [63:0] stream_data;
  logic [7:0]  stream_sideband;
  logic        stream_valid;
  logic        stream_ready;
  logic        tile_sent;

  stream_out dut (.*);

  // TILE TABLE
  logic        tile_flat [TILES];
  logic        tile_head [TILES];
  logic [31:0] tile_header [TILES];
  logic [1:0]  tile_class [TILES];
  logic [23:0] tile_color [TILES];
  logic        tile_half [TILES];
  logic [1:0]  tile_coding [TILES];
  logic [12:0] tile_bits [TILES];
  logic [2:0]  tile_palette [TILES];
  logic [63:0] payload [TILES][97];
  int          tile_reads [TILES];

  logic [63:0] staging0 [256];
  logic [63:0] staging1 [256];

  int errors = 0;
  int cycle = 0;

  function automatic int words_of(int t);
    if (tile_flat[t])
      return 0;
    return (int'(tile_bits[t]) + 63) / 64;
  endfunction

  function automatic logic [63:0] header_of(int t);
    logic [23:0] upper;
    upper = tile_flat[t] ? tile_color[t] : {11'd0, tile_bits[t]};
    return {upper, tile_palette[t], tile_head[t], tile_class[t], tile_coding[t], tile_header[t]};
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // DESCRIPTOR SOURCE
  // Pushes follow desc_space in the same cycle, as the buffer manager does.
  int          pushed = 0;
  logic        want_push_q = 1'b0;
  logic        next_flat_q;
  logic [1:0]  half_busy_q = 2'b00;
  int          half_tile [2];
  int          done_wait [2];
  logic [1:0]  done_pending = 2'b00;
  logic        full_rate;

  assign full_rate = pushed >= FULL_RATE_FIRST;
  assign desc_push = want_push_q & desc_space & (next_flat_q | ~&half_busy_q) & rst_n;
  assign desc_flat = next_flat_q;
  assign desc_head = tile_head[pushed % TILES];
  assign desc_header = tile_header[pushed % TILES];
  assign desc_class = tile_class[pushed % TILES];
  assign desc_color = tile_color[pushed % TILES];
  assign desc_half = half_busy_q[0];

  initial begin
    for (int t = 0; t < TILES; t++) begin
      tile_flat[t] = ($urandom_range(0, 99) < 30) && (t < FULL_RATE_FIRST);
      tile_head[t] = 1'($urandom_range(0, 1));
      tile_header[t] = $urandom();
      tile_class[t] = tile_flat[t] ? 2'd0 : 2'($urandom_range(1, 3));
      tile_color[t] = 24'($urandom());
      tile_coding[t] = tile_flat[t] ? 2'd0 : 2'($urandom_range(1, 3));
      if (tile_coding[t] == 2'd3)
        tile_bits[t] = 13'd6144;
      else if (t >= FULL_RATE_FIRST)
        tile_bits[t] = 13'($urandom_range(4000, 6144));
      else if ($urandom_range(0, 3) == 0)
        tile_bits[t] = 13'($urandom_range(1, 130));
      else
        tile_bits[t] = 13'($urandom_range(1, 6144));
      tile_palette[t] = (tile_coding[t] == 2'd1) ? 3'($urandom_range(1, 7)) : 3'd0;
      tile_reads[t] = 0;
      for (int w = 0; w < 97; w++)
        payload[t][w] = {8'(t), 8'(w), 16'($urandom()), 32'($urandom())};
    end
    next_flat_q = tile_flat[0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      want_push_q <= 1'b0;
    end else begin
      if (desc_push) begin
        tile_half[pushed] = desc_half;
        if (!next_flat_q) begin
          if (half_busy_q[desc_half])
            fail("push into a busy half");
          half_busy_q[desc_half] <= 1'b1;
          half_tile[desc_half] = pushed;
          done_wait[desc_half] = full_rate ? 1 : $urandom_range(1, 400);
          done_pending[desc_half] = 1'b1;
        end
        pushed++;
        if (pushed < TILES)
          next_flat_q <= tile_flat[pushed];
      end
      want_push_q <= (pushed + int'(desc_push) < TILES) && (full_rate || ($urandom_range(0, 3) != 0));
      if (half_free) begin
        if (!half_busy_q[half_free_id])
          fail("half freed twice");
        else if (tile_reads[half_tile[half_free_id]] != words_of(half_tile[half_free_id]))
          fail($sformatf("half %0d freed after %0d of %0d reads", half_free_id, tile_reads[half_tile[half_free_id]], words_of(half_tile[half_free_id])));
        half_busy_q[half_free_id] <= 1'b0;
      end
    end
  end

  // COMPLETION REPORTS
  always @(posedge clk) begin
    desc_done <= 1'b0;
    if (rst_n) begin
      for (int k = 0; k < 2; k++) begin
        if (done_pending[k] && done_wait[k] > 0)
          done_wait[k]--;
      end
      for (int k = 0; k < 2; k++) begin
        if (done_pending[k] && done_wait[k] == 0 && !desc_done) begin
          int t;
          t = half_tile[k];
          for (int w = 0; w < 97; w++) begin
            if (tile_coding[t] == 2'd2)
              staging1[{1'(k), 7'(w)}] = payload[t][w];
            else
              staging0[{1'(k), 7'(w)}] = payload[t][w];
          end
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
  end

  // STAGING MODELS
  // Grants are refused at random, as a packer write would take the port.
  logic        grant0_q = 1'b0;
  logic        grant1_q = 1'b0;
  int          read_tile = 0;
  int          read_word = 0;

  assign s0_rd_grant = s0_rd_req & grant0_q;
  assign s1_rd_grant = s1_rd_req & grant1_q;

  always @(posedge clk) begin
    grant0_q <= full_rate || ($urandom_range(0, 99) < 70);
    grant1_q <= full_rate || ($urandom_range(0, 99) < 70);
    s0_rd_valid <= s0_rd_grant;
    s1_rd_valid <= s1_rd_grant;
    if (s0_rd_grant)
      s0_rd_data <= staging0[s0_rd_addr];
    if (s1_rd_grant)
      s1_rd_data <= staging1[s1_rd_addr];
    if (s0_rd_req & s1_rd_req)
      fail("both staging ports requested");
    if (s0_rd_grant | s1_rd_grant) begin
      logic [7:0] address;
      address = s0_rd_grant ? s0_rd_addr : s1_rd_addr;
      while (read_tile < TILES && words_of(read_tile) == 0)
        read_tile++;
      if (s1_rd_grant != (tile_coding[read_tile] == 2'd2))
        fail("payload read from the wrong staging SRAM");
      if (address != {tile_half[read_tile], 7'(read_word)})
        fail($sformatf("read address %h, expected half %0d word %0d", address, tile_half[read_tile], read_word));
      tile_reads[read_tile]++;
      read_word++;
      if (read_word == words_of(read_tile)) begin
        read_word = 0;
        read_tile++;
      end
    end
  end

  // EAST PORT
  logic        ready_q = 1'b0;
  int          ready_mode = 0;
  int          out_tile = 0;
  int          out_word = 0;
  int          sent = 0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_sideband;
  int          gap = 0;
  int          worst_gap = 0;

  assign stream_ready = ready_q;

  always @(posedge clk) begin
    cycle++;
    if (cycle % 500 == 0)
      ready_mode = $urandom_range(0, 3);
    if (full_rate)
      ready_q <= 1'b1;
    else if (ready_mode == 0)
      ready_q <= $urandom_range(0, 99) < 90;
    else if (ready_mode == 1)
      ready_q <= $urandom_range(0, 99) < 40;
    else if (ready_mode == 2)
      ready_q <= (cycle % 200) > 150;
    else
      ready_q <= $urandom_range(0, 1);

    if (rst_n) begin
      if ($isunknown({desc_space, half_free, s0_rd_req, s1_rd_req, stream_valid, tile_sent}))
        fail("unknown control output");
      if (held_valid && (!stream_valid || stream_data != held_data || stream_sideband != held_sideband))
        fail("word changed or withdrawn while waiting");
      held_valid <= stream_valid & ~stream_ready;
      held_data <= stream_data;
      held_sideband <= stream_sideband;
      if (tile_sent)
        sent++;

      if (stream_valid & stream_ready) begin
        logic [63:0] expected_data;
        logic [7:0]  expected_sideband;
        int          words;
        if (out_tile >= TILES) begin
          fail("word after the last tile");
        end else begin
          words = words_of(out_tile);
          expected_data = (out_word == 0) ? header_of(out_tile) : payload[out_tile][out_word - 1];
          expected_sideband = {5'(out_tile), tile_head[out_tile], out_word == words, out_word == 0};
          if (stream_data != expected_data)
            fail($sformatf("tile %0d word %0d data %h, expected %h", out_tile, out_word, stream_data, expected_data));
          if (stream_sideband != expected_sideband)
            fail($sformatf("tile %0d word %0d sideband %h, expected %h", out_tile, out_word, stream_sideband, expected_sideband));
          if (out_tile >= FULL_RATE_FIRST + 4 && out_word >= 2 && gap > worst_gap)
            worst_gap = gap;
          gap = 0;
          if (out_word == words) begin
            out_word = 0;
            out_tile++;
          end else begin
            out_word++;
          end
        end
      end else begin
        gap++;
      end
    end
  end

  // RUN
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        wait (out_tile == TILES);
        repeat (5) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        fail("watchdog: tiles did not drain");
      end
    join_any
    if (sent != TILES)
      fail($sformatf("tile_sent counted %0d of %0d", sent, TILES));
    if (worst_gap != 0)
      fail($sformatf("payload words %0d cycles apart at full rate", worst_gap + 1));
    $display("stream_out: %0d tiles in %0d cycles, %0d errors", out_tile, cycle, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
