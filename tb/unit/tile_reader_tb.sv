// Unit bench of the tile reader with the four tile buffer SRAMs: scan order, read schedule and pixel timing.
`timescale 1ns/1ps
module tile_reader_tb;

  localparam int PASSES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic        read_start = 1'b0;
  logic [1:0]  read_buffer = '0;
  logic        read_raw = 1'b0;
  logic [1:0]  read_class = '0;
  logic [3:0]  read_colors = '0;
  logic        read_half = 1'b0;
  logic        read_idle;
  logic        read_last;
  logic        rd_en;
  logic [1:0]  rd_id;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data [4];
  logic        image_ready = 1'b1;
  logic        pix_valid;
  logic [23:0] pix_data;
  logic        pix_first;
  logic        pix_last;
  logic [7:0]  pix_index;
  logic [1:0]  pix_class;
  logic [3:0]  pix_colors;
  logic [1:0]  pix_buffer;
  logic        pix_half;
  logic        pix_raw;
  logic        pix_image;

  logic        buf_we = 1'b0;
  logic [1:0]  buf_id = '0;
  logic [6:0]  buf_addr = '0;
  logic [63:0] buf_wdata = '0;

  tile_reader u_tile_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_start  (read_start),
    .read_buffer (read_buffer),
    .read_raw    (read_raw),
    .read_class  (read_class),
    .read_colors (read_colors),
    .read_half   (read_half),
    .read_idle   (read_idle),
    .read_last   (read_last),
    .rd_en       (rd_en),
    .rd_id       (rd_id),
    .rd_addr     (rd_addr),
    .rd_data_0   (rd_data[0]),
    .rd_data_1   (rd_data[1]),
    .rd_data_2   (rd_data[2]),
    .rd_data_3   (rd_data[3]),
    .image_ready (image_ready),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_last    (pix_last),
    .pix_index   (pix_index),
    .pix_class   (pix_class),
    .pix_colors  (pix_colors),
    .pix_buffer  (pix_buffer),
    .pix_half    (pix_half),
    .pix_raw     (pix_raw),
    .pix_image   (pix_image)
  );

  // TILE BUFFERS
  // Port A is the tile writer, port B the reader, as in the top.
  for (genvar b = 0; b < 4; b++) begin : buffer
    sram_128x64 u_tile_buffer (
      .clk     (clk),
      .a_en    (buf_we & (buf_id == 2'(b))),
      .a_we    (1'b1),
      .a_addr  (buf_addr),
      .a_wdata (buf_wdata),
      .b_en    (rd_en & (rd_id == 2'(b))),
      .b_addr  (rd_addr),
      .rd_data (rd_data[b])
    );
  end

  // PASS LIST
  int          pass_buffer [PASSES];
  int          pass_class [PASSES];
  bit          pass_raw [PASSES];
  int          pass_colors [PASSES];
  bit          pass_half [PASSES];
  bit          pass_chained [PASSES];        // started in the last read of the pass before
  int          pass_wait [PASSES];           // idle cycles before an unchained start
  logic [63:0] pass_words [PASSES][128];     // buffer content at the start

  logic [63:0] memory [4][128];
  int          errors = 0;
  int          cycle = 0;
  int          started = 0;

  function automatic bit is_image(int p);
    return pass_class[p] >= 2 && !pass_raw[p];
  endfunction

  function automatic int word_address(int block, int slot);
    int quad = slot / 2;
    int x = 8 * (block % 2) + 2 * (quad % 4);
    int y = 8 * (block / 2) + 2 * (quad / 4) + slot % 2;
    return 8 * y + x / 2;
  endfunction

  function automatic logic [23:0] scan_pixel(int p, int s);
    int x = 8 * ((s / 64) % 2) + 2 * (((s / 4) % 16) % 4) + (s % 4) % 2;
    int y = 8 * ((s / 64) / 2) + 2 * (((s / 4) % 16) / 4) + (s % 4) / 2;
    logic [63:0] word = pass_words[p][8 * y + x / 2];
    return x % 2 == 0 ? word[23:0] : word[47:24];
  endfunction

  // REFERENCE SCHEDULE
  // Reads at block cycles 0, 3, 5 .. 63. A block of an image pass starts in
  // the cycle after image_ready is seen, from the block's first possible
  // cycle on. A pixel leaves 4 cycles after its block's first read.
  int read_pass = -1;                // pass whose reads run
  int reads_done = 128;
  int expect_read = -1;              // cycle of the next read
  bit gate_wait = 0;                 // waiting for image_ready
  int read_slot = -1;                // slot read in this cycle
  int pixel_cycle [$];
  int pixel_pass [$];
  int pixel_scan [$];
  int output_pass = -1;
  int idle_cycles = 0;
  int gate_stalls = 0;
  int quick_starts = 0;

  task automatic check_outputs();
    bit read_now = read_pass >= 0 && cycle == expect_read;
    bit last_now = read_now && reads_done == 127;
    read_slot = -1;
    if (rd_en !== read_now) begin
      errors++;
      $display("ERROR cycle %0d: rd_en %b, expected %b (pass %0d read %0d)", cycle, rd_en, read_now, read_pass, reads_done);
    end
    if (read_last !== last_now || read_idle !== (reads_done == 128 && !gate_wait || last_now)) begin
      errors++;
      $display("ERROR cycle %0d: read_last %b read_idle %b", cycle, read_last, read_idle);
    end
    if (read_now) begin
      automatic int block = reads_done / 32;
      read_slot = reads_done % 32;
      if (rd_id !== 2'(pass_buffer[read_pass]) || rd_addr !== 7'(word_address(block, read_slot))) begin
        errors++;
        $display("ERROR cycle %0d: read %0d of pass %0d at buffer %0d word %0d", cycle, reads_done, read_pass, rd_id, rd_addr);
      end
      if (read_slot == 0)
        for (int k = 0; k < 64; k++) begin
          pixel_cycle.push_back(cycle + 4 + k);
          pixel_pass.push_back(read_pass);
          pixel_scan.push_back(64 * block + k);
        end
      reads_done++;
    end

    if (pixel_cycle.size() > 0 && pixel_cycle[0] == cycle) begin
      automatic int p = pixel_pass.pop_front();
      automatic int s = pixel_scan.pop_front();
      void'(pixel_cycle.pop_front());
      if (!pix_valid || pix_data !== scan_pixel(p, s) || pix_index !== 8'(s) || pix_first !== (s == 0) || pix_last !== (s == 255)) begin
        errors++;
        $display("ERROR cycle %0d: pixel %0d of pass %0d: valid %b data %h index %0d, expected %h", cycle, s, p, pix_valid, pix_data, pix_index, scan_pixel(p, s));
      end
      if (s == 0)
        output_pass = p;
      if (pix_class !== 2'(pass_class[p]) || pix_colors !== 4'(pass_colors[p]) || pix_buffer !== 2'(pass_buffer[p])
          || pix_half !== pass_half[p] || pix_raw !== (pass_raw[p] || pass_class[p] == 2) || pix_image !== is_image(p)) begin
        errors++;
        $display("ERROR cycle %0d: tile fields of pass %0d", cycle, p);
      end
    end else if (pix_valid) begin
      errors++;
      $display("ERROR cycle %0d: unexpected pixel", cycle);
    end
  endtask

  // The manager side: a chained pass starts in the cycle of the last read,
  // any other after some idle cycles. The writer writes buffers that neither
  // the running nor the next pass reads.
  task automatic drive_inputs();
    read_start = 1'b0;
    read_buffer = 2'($urandom);
    read_class = 2'($urandom);
    read_raw = 1'($urandom);
    if (started < PASSES) begin
      if (pass_chained[started] ? read_last : (read_idle && !read_last && idle_cycles >= pass_wait[started])) begin
        read_start = 1'b1;
        read_buffer = 2'(pass_buffer[started]);
        read_raw = pass_raw[started];
        read_class = 2'(pass_class[started]);
        read_colors = 4'(pass_colors[started]);
        read_half = pass_half[started];
      end
      idle_cycles = (read_idle && !read_last) ? idle_cycles + 1 : 0;
    end

    buf_we = 1'b0;
    if ($urandom_range(99) < 40) begin
      automatic int b = $urandom_range(3);
      automatic int current = started > 0 ? pass_buffer[started - 1] : -1;
      automatic int next = started < PASSES ? pass_buffer[started] : -1;
      if (b != current && b != next) begin
        buf_we = 1'b1;
        buf_id = 2'(b);
        buf_addr = 7'($urandom);
        buf_wdata = {$urandom, $urandom};
        memory[b][buf_addr] = buf_wdata;
      end
    end

    if ($urandom_range(99) < 3)
      image_ready = ~image_ready;
    if (!image_ready && $urandom_range(99) < 10)
      image_ready = 1'b1;
  endtask

  task automatic advance_model();
    if (read_start && read_idle) begin
      read_pass = started;
      reads_done = 0;
      idle_cycles = 0;
      for (int a = 0; a < 128; a++)
        pass_words[started][a] = memory[pass_buffer[started]][a];
      gate_wait = is_image(started) && !image_ready;
      expect_read = gate_wait ? -1 : cycle + 1;
      if (read_last && !gate_wait)
        quick_starts++;
      started++;
    end else if (gate_wait) begin
      if (image_ready) begin
        expect_read = cycle + 1;
        gate_wait = 0;
      end
    end else if (read_slot == 0) begin
      expect_read = cycle + 3;
    end else if (read_slot > 0 && read_slot < 31) begin
      expect_read = cycle + 2;
    end else if (read_slot == 31 && reads_done < 128) begin
      gate_wait = is_image(read_pass) && !image_ready;
      if (gate_wait)
        gate_stalls++;
      expect_read = gate_wait ? -1 : cycle + 1;
    end
  endtask

  // Sample, then drive, at the falling edge.
  task automatic step();
    @(negedge clk);
    cycle++;
    check_outputs();
    drive_inputs();
    advance_model();
  endtask

  initial begin
    automatic int image_passes = 0;

    for (int p = 0; p < PASSES; p++) begin
      pass_buffer[p] = $urandom_range(3);
      pass_class[p] = $urandom_range(3, 1);
      pass_raw[p] = pass_class[p] == 3 && $urandom_range(3) == 0;
      pass_colors[p] = pass_class[p] == 1 ? $urandom_range(8, 2) : 8;
      pass_half[p] = 1'($urandom);
      pass_chained[p] = p > 0 && $urandom_range(1) == 1;
      pass_wait[p] = $urandom_range(6);
      if (is_image(p))
        image_passes++;
    end
    // Fill the buffers through the writer port while in reset.
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 128; a++) begin
        @(negedge clk);
        memory[b][a] = {$urandom, $urandom};
        buf_we = 1'b1;
        buf_id = 2'(b);
        buf_addr = 7'(a);
        buf_wdata = memory[b][a];
      end
    @(negedge clk);
    buf_we = 1'b0;
    rst_n = 1'b1;
    while (started < PASSES || !(read_idle && !read_last) || pixel_cycle.size() > 0)
      step();
    repeat (8)
      step();

    $display("passes %0d, image %0d, first read in the cycle after the last read %0d, block stalls %0d",
             started, image_passes, quick_starts, gate_stalls);
    if (errors == 0 && output_pass == PASSES - 1 && quick_starts > 0 && gate_stalls > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
