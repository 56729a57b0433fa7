// Unit bench of the bit packer with random codes, against reference word packing.
`timescale 1ns/1ps
module bit_packer_tb;

  localparam int TILES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic        sym_valid = 1'b0;
  logic [5:0]  sym_len = '0;
  logic [47:0] sym_bits = '0;
  logic        sym_first = 1'b0;
  logic        sym_last = 1'b0;
  logic        sym_half = 1'b0;
  logic        force_over = 1'b0;
  logic        st_we;
  logic [7:0]  st_addr;
  logic [63:0] st_wdata;
  logic        done;
  logic        done_half;
  logic [12:0] done_bits;
  logic        done_over;

  bit_packer u_bit_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .sym_valid  (sym_valid),
    .sym_len    (sym_len),
    .sym_bits   (sym_bits),
    .sym_first  (sym_first),
    .sym_last   (sym_last),
    .sym_half   (sym_half),
    .force_over (force_over),
    .st_we      (st_we),
    .st_addr    (st_addr),
    .st_wdata   (st_wdata),
    .done       (done),
    .done_half  (done_half),
    .done_bits  (done_bits),
    .done_over  (done_over)
  );

  // REFERENCE
  // Each tile keeps its bit string; the monitor compares writes word by word.
  bit   tile_stream [TILES][16384];
  int   tile_size [TILES];
  int   tile_half [TILES];
  int   errors = 0;
  int   sent_tiles = 0;
  int   checked_tiles = 0;
  int   pad_single_cases = 0;
  int   over_tiles = 0;
  bit   tile_forced [TILES];
  int   forced_tiles = 0;
  int   forced_short_tiles = 0;
  int   judged_tiles = 0;

  function automatic int expected_words(int t);
    int words = (tile_size[t] + 63) / 64;
    return words > 97 ? 97 : words;
  endfunction

  function automatic logic [63:0] expected_word(int t, int w);
    logic [63:0] word = '0;
    for (int i = 0; i < 64; i++)
      if (64 * w + i < tile_size[t])
        word[63 - i] = tile_stream[t][64 * w + i];
    return word;
  endfunction

  // STIMULUS
  // Codes carry random bits above their length, which the packer must drop.
  task automatic send(input int t, input int length, input bit first, input bit last);
    logic [47:0] code = {16'($urandom), $urandom};
    @(negedge clk);
    sym_valid = 1'b1;
    sym_len = 6'(length);
    sym_bits = code;
    sym_first = first;
    sym_last = last;
    sym_half = 1'(tile_half[t]);
    for (int i = length - 1; i >= 0; i--) begin
      tile_stream[t][tile_size[t]] = code[i];
      tile_size[t]++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      sym_valid = 1'b0;
      sym_first = 1'b0;
      sym_last = 1'b0;
      sym_len = 6'($urandom);
    end
  endtask

  // Tile shapes: random, full rate of 48-bit codes, exactly raw size, far
  // past raw size, a single code (also right after a padded tile), and
  // lengths that end on a word boundary.
  task automatic send_tile(input int t, input int shape, input int gap_percent);
    int count;
    tile_half[t] = t % 2;
    tile_size[t] = 0;
    unique case (shape)
      0: begin
        count = $urandom_range(120, 2);
        for (int i = 0; i < count; i++) begin
          if ($urandom_range(99) < gap_percent)
            idle($urandom_range(3, 1));
          send(t, $urandom_range(48), i == 0, i == count - 1);
        end
      end
      1: begin
        for (int i = 0; i < 128; i++)
          send(t, 48, i == 0, i == 127);
      end
      2: begin
        count = $urandom_range(260, 140);
        for (int i = 0; i < count; i++)
          send(t, $urandom_range(48, 30), i == 0, i == count - 1);
      end
      3: begin
        send(t, $urandom_range(48), 1'b1, 1'b1);
      end
      4: begin
        for (int i = 0; i < 8; i++)
          send(t, 40, i == 0, 1'b0);
        send(t, 0, 1'b0, 1'b0);
        send(t, 32, 1'b0, 1'b0);
        send(t, 32, 1'b0, 1'b1);
      end
      5: begin
        count = $urandom_range(40, 2);
        for (int i = 0; i < count; i++)
          send(t, $urandom_range(6), i == 0, i == count - 1);
      end
    endcase
  endtask

  // FORCED RESULTS
  // A tile takes force_over in the second cycle after its last code is on the bus, the cycle whose
  // end registers the result 3 cycles before done. Every other cycle drives a random value, so
  // a packer that samples it in any other cycle is caught.
  logic [1:0] last_code;

  always @(posedge clk) begin
    if (!rst_n)
      last_code <= 2'b00;
    else
      last_code <= {last_code[0], sym_valid & sym_last};
  end

  always @(negedge clk) begin
    if (rst_n && last_code[1]) begin
      force_over = tile_forced[judged_tiles];
      judged_tiles++;
    end else begin
      force_over = 1'($urandom);
    end
  end

  // WRITE AND DONE MONITOR
  // Tiles alternate halves, so each half is checked on its own.
  logic [63:0] staging [256];
  bit          written [256];
  int          write_count [2] = '{0, 0};
  int          last_write_cycle [2] = '{-1, -1};
  int          cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (rst_n && st_we) begin
      if (st_addr[6:0] > 7'd96) begin
        errors++;
        $display("ERROR write past word 96 at %h", st_addr);
      end
      if (written[st_addr]) begin
        errors++;
        $display("ERROR word %h written twice", st_addr);
      end
      staging[st_addr] = st_wdata;
      written[st_addr] = 1'b1;
      write_count[st_addr[7]]++;
      last_write_cycle[st_addr[7]] = cycle;
    end
    if (rst_n && done) begin
      automatic int t = checked_tiles;
      automatic int h = tile_half[t];
      automatic int bits = tile_size[t];
      automatic bit over = bits > 6144 || tile_forced[t];
      automatic int expected_bits = over ? 6145 : bits;
      automatic int words = expected_words(t);
      automatic int wrong = 0;
      if (done_half !== 1'(h) || done_bits !== 13'(expected_bits) || done_over !== over) begin
        errors++;
        $display("ERROR tile %0d: done half %b bits %0d over %b, expected half %0d bits %0d", t, done_half, done_bits, done_over, h, expected_bits);
      end
      if (write_count[h] != words || (words > 0 && last_write_cycle[h] >= cycle)) begin
        errors++;
        $display("ERROR tile %0d: %0d writes for %0d words, last write cycle %0d, done cycle %0d", t, write_count[h], words, last_write_cycle[h], cycle);
      end
      for (int w = 0; w < words; w++)
        if (staging[{1'(h), 7'(w)}] !== expected_word(t, w)) begin
          if (wrong == 0)
            $display("ERROR tile %0d word %0d: %h, expected %h", t, w, staging[{1'(h), 7'(w)}], expected_word(t, w));
          wrong++;
        end
      if (wrong > 0)
        errors++;
      if (bits > 6144)
        over_tiles++;
      if (tile_forced[t])
        forced_tiles++;
      if (tile_forced[t] && bits <= 6144)
        forced_short_tiles++;
      for (int a = 0; a < 128; a++)
        written[{1'(h), 7'(a)}] = 1'b0;
      write_count[h] = 0;
      checked_tiles++;
    end
  end

  // SEQUENCE
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      automatic int shape = $urandom_range(9);
      if (shape > 5)
        shape = 0;
      // A single code right after a tile that needs a padded last word.
      if (t > 0 && shape == 3 && tile_size[t - 1] % 64 != 0)
        pad_single_cases++;
      tile_forced[t] = $urandom_range(3) == 0;
      send_tile(t, shape, t % 3 == 0 ? 20 : 0);
      sent_tiles++;
      if ($urandom_range(3) == 0)
        idle($urandom_range(4, 1));
      // Leave time for the done of a tile before its half repeats.
      while (checked_tiles < t - 1)
        idle(1);
    end
    idle(1);
    while (checked_tiles < sent_tiles)
      idle(1);
    idle(10);
    $display("tiles %0d, over raw %0d, forced over %0d (%0d of them short), single codes after a padded tile %0d",
             checked_tiles, over_tiles, forced_tiles, forced_short_tiles, pad_single_cases);
    if (errors == 0 && pad_single_cases > 0 && over_tiles > 0 && forced_short_tiles > 0
        && judged_tiles == checked_tiles)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
