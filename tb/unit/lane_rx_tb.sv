// Unit testbench of the lane receiver with asynchronous tclk and cclk.
`timescale 1ps / 1ps

module lane_rx_tb;

  // CLOCKS
  logic tclk = 1'b0;
  logic cclk = 1'b0;

  initial begin
    #(100 + $urandom % 2400);
    forever begin
      tclk = 1'b1;
      #1125;
      tclk = 1'b0;
      #1375;
    end
  end

  always #450.5 cclk = !cclk;

  // RESETS
  logic lane_reset_in_n = 1'b0;
  logic core_reset_in_n = 1'b0;
  logic tclk_rst_n;
  logic rx_hold_n;
  logic lane_rst_n;
  logic rst_n;

  reset_sync u_lane_tclk (.clk(tclk), .rst_in_n(lane_reset_in_n), .rst_out_n(tclk_rst_n));
  reset_sync u_hold_tclk (.clk(tclk), .rst_in_n(core_reset_in_n), .rst_out_n(rx_hold_n));
  reset_sync u_lane_cclk (.clk(cclk), .rst_in_n(lane_reset_in_n), .rst_out_n(lane_rst_n));
  reset_sync u_core_cclk (.clk(cclk), .rst_in_n(core_reset_in_n), .rst_out_n(rst_n));

  // DEVICE UNDER TEST
  logic [15:0] tile_data = '0;
  logic [1:0]  tile_ctrl = '0;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_header;
  logic        word_ready = 1'b0;
  logic        drop_pulse;
  logic [1:0]  header_count;
  logic        test_mode = 1'b0;

  lane_rx u_dut (
    .tclk        (tclk),
    .tclk_rst_n  (tclk_rst_n),
    .rx_hold_n   (rx_hold_n),
    .tile_data   (tile_data),
    .tile_ctrl   (tile_ctrl),
    .clk         (cclk),
    .rst_n       (rst_n),
    .lane_rst_n  (lane_rst_n),
    .test_mode   (test_mode),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_header (word_header),
    .word_ready  (word_ready),
    .drop_pulse  (drop_pulse),
    .header_count (header_count)
  );

  // HALF DRIVER
  logic [17:0] half_queue [$];
  int          idle_percent = 0;
  int          error_count = 0;

  function automatic logic [17:0] next_half();
    logic [17:0] half;
    half = {2'b00, 16'($urandom)};
    if (half_queue.size() > 0) begin
      half = half_queue.pop_front();
    end
    return half;
  endfunction

  // Pins change away from the capture edges, as the center-aligned lane does.
  always @(posedge tclk) begin
    #600;
    {tile_ctrl, tile_data} = next_half();
  end

  always @(negedge tclk) begin
    #600;
    {tile_ctrl, tile_data} = next_half();
  end

  // STREAM BUILDERS
  logic [32:0] expect_queue [$];
  int          words_seen = 0;
  int          drops_seen = 0;

  task automatic push_idle();
    if (($urandom % 100) < idle_percent) begin
      repeat (1 + $urandom % 3) half_queue.push_back({2'b00, 16'($urandom)});
    end
  endtask

  task automatic send_word(input logic header, input logic [31:0] data, input logic expected);
    logic second_marked;
    second_marked = header && ($urandom % 2 == 1);
    push_idle();
    half_queue.push_back({header, 1'b1, data[15:0]});
    push_idle();
    half_queue.push_back({second_marked, 1'b1, data[31:16]});
    if (expected) begin
      expect_queue.push_back({header, data});
    end
  endtask

  task automatic send_tile(input int pixel_words, input logic expected);
    send_word(1'b1, $urandom, expected);
    repeat (pixel_words) send_word(1'b0, $urandom, expected);
  endtask

  task automatic send_lone_half();
    push_idle();
    half_queue.push_back({2'b01, 16'($urandom)});
  endtask

  task automatic wait_drained();
    while (half_queue.size() > 0) @(posedge tclk);
    repeat (40) @(posedge cclk);
  endtask

  // WORD CHECKER
  int ready_percent = 70;

  always @(posedge cclk) begin
    if (word_valid && word_ready && !test_mode) begin
      words_seen++;
      if (expect_queue.size() == 0) begin
        $display("ERROR unexpected word %h header %b", word_data, word_header);
        error_count++;
      end else if (expect_queue[0] !== {word_header, word_data}) begin
        $display("ERROR word %h header %b, expected %h", word_data, word_header, expect_queue[0]);
        error_count++;
        void'(expect_queue.pop_front());
      end else begin
        void'(expect_queue.pop_front());
      end
    end
    if (drop_pulse) begin
      drops_seen++;
    end
    word_ready <= test_mode || ($urandom % 100) < ready_percent;
  end

  task automatic check_empty(input string phase);
    if (expect_queue.size() != 0) begin
      $display("ERROR %s: %0d words missing", phase, expect_queue.size());
      error_count++;
      expect_queue.delete();
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (8) @(posedge tclk);
    lane_reset_in_n = 1'b1;
    core_reset_in_n = 1'b1;
    repeat (6) @(posedge tclk);

    // full rate, then with idle halves
    send_tile(20, 1'b1);
    wait_drained();
    check_empty("full rate");
    idle_percent = 40;
    send_tile(30, 1'b1);
    send_tile(30, 1'b1);
    wait_drained();
    check_empty("idle halves");

    // header restart of an open pixel pair
    repeat (6) begin
      send_word(1'b0, $urandom, 1'b1);
      send_lone_half();
      send_tile(5, 1'b1);
    end
    wait_drained();
    check_empty("header restart");

    // receive hold by the core reset
    drops_seen = 0;
    core_reset_in_n = 1'b0;
    while (rx_hold_n) @(posedge tclk);
    send_tile(4, 1'b0);
    send_lone_half();
    send_tile(3, 1'b0);
    send_tile(2, 1'b0);
    while (half_queue.size() > 0) @(posedge tclk);
    repeat (3) @(posedge tclk);
    core_reset_in_n = 1'b1;
    while (!rx_hold_n || !rst_n) @(posedge tclk);
    repeat (2) send_word(1'b0, $urandom, 1'b0);
    send_tile(12, 1'b1);
    wait_drained();
    check_empty("hold");
    if (drops_seen != 3) begin
      $display("ERROR hold: %0d drop pulses, expected 3", drops_seen);
      error_count++;
    end

    // hold released in the middle of a tile
    drops_seen = 0;
    core_reset_in_n = 1'b0;
    while (rx_hold_n) @(posedge tclk);
    send_tile(2, 1'b0);
    while (half_queue.size() > 0) @(posedge tclk);
    repeat (3) @(posedge tclk);
    core_reset_in_n = 1'b1;
    send_word(1'b0, $urandom, 1'b0);
    while (!rx_hold_n || !rst_n) @(posedge tclk);
    while (half_queue.size() > 0) @(posedge tclk);
    repeat (3) send_word(1'b0, $urandom, 1'b0);
    send_tile(8, 1'b1);
    wait_drained();
    check_empty("hold mid tile");
    if (drops_seen != 1) begin
      $display("ERROR hold mid tile: %0d drop pulses, expected 1", drops_seen);
      error_count++;
    end

    // lane reset discards up to the next header
    lane_reset_in_n = 1'b0;
    repeat (4) @(posedge tclk);
    lane_reset_in_n = 1'b1;
    while (!tclk_rst_n || !lane_rst_n) @(posedge tclk);
    send_word(1'b0, $urandom, 1'b0);
    send_tile(10, 1'b1);
    wait_drained();
    check_empty("lane reset");

    // long random stream with slow reads
    ready_percent = 40;
    idle_percent = 20;
    repeat (4) begin
      send_tile(40, 1'b1);
      if ($urandom % 2 == 1) begin
        send_lone_half();
      end
    end
    wait_drained();
    check_empty("random");

    // TEST MODE
    // The header count reads as zero and the FIFO as never empty, so the read pointer moves in
    // every cycle while the output is taken.
    if (header_count == 2'd0) begin
      $display("ERROR test mode: the header count is already zero before test mode");
      error_count++;
    end
    drops_seen = 0;
    @(negedge cclk);
    test_mode = 1'b1;
    repeat (2) @(posedge cclk);
    #1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      logic [3:0] read_before;
      read_before = u_dut.read_binary_q;
      @(posedge cclk);
      #1;
      if (u_dut.read_binary_q != read_before + 4'd1 || !word_valid || header_count != 2'd0) begin
        $display("ERROR test mode: read pointer %0d after %0d, word_valid %b, header count %0d",
                 u_dut.read_binary_q, read_before, word_valid, header_count);
        error_count++;
      end
    end
    if (drops_seen != 0) begin
      $display("ERROR test mode: %0d drop pulses", drops_seen);
      error_count++;
    end

    if (error_count == 0 && words_seen > 300) begin
      $display("UNIT PASS lane_rx (%0d words)", words_seen);
    end else begin
      $display("UNIT FAIL lane_rx (%0d errors, %0d words)", error_count, words_seen);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL lane_rx (time-out)");
    $finish;
  end

endmodule
