// Lane receiver from the DDR pins into cclk words.
module lane_rx (
  input  logic        tclk,
  input  logic        tclk_rst_n,
  input  logic        rx_hold_n,
  input  logic [15:0] tile_data,
  input  logic [1:0]  tile_ctrl,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,
  input  logic        test_mode,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_header,
  input  logic        word_ready,
  output logic        drop_pulse,
  output logic [1:0]  header_count
);

  // DDR CAPTURE
  logic [17:0] capture_rise_q;
  logic [17:0] capture_fall_q;

  always_ff @(posedge tclk) begin
    capture_rise_q <= {tile_ctrl, tile_data};
  end

  always_ff @(negedge tclk) begin
    capture_fall_q <= {tile_ctrl, tile_data};
  end

  // HALF PAIRING
  logic        rise_valid;
  logic        rise_header;
  logic [15:0] rise_data;
  logic        fall_valid;
  logic        fall_header;
  logic [15:0] fall_data;

  assign rise_valid = capture_rise_q[16];
  assign rise_header = capture_rise_q[17];
  assign rise_data = capture_rise_q[15:0];
  assign fall_valid = capture_fall_q[16];
  assign fall_header = capture_fall_q[17];
  assign fall_data = capture_fall_q[15:0];

  logic        open_q;         // first half waiting for its pair
  logic        open_header_q;
  logic [15:0] open_data_q;

  logic        open_mid;
  logic        open_header_mid;
  logic [15:0] open_data_mid;
  logic        open_next;
  logic        open_header_next;
  logic [15:0] open_data_next;
  logic        word_done;
  logic        word_is_header;
  logic [15:0] word_low;
  logic [15:0] word_high;

  // A header half only restarts a pixel pair, so a header word may carry
  // ctrl[1] on both of its halves.
  always_comb begin
    open_mid = open_q;
    open_header_mid = open_header_q;
    open_data_mid = open_data_q;
    word_done = 1'b0;
    word_is_header = open_header_q;
    word_low = open_data_q;
    word_high = rise_data;

    if (rise_valid) begin
      if (open_q && (!rise_header || open_header_q)) begin
        word_done = 1'b1;
        open_mid = 1'b0;
      end else begin
        open_mid = 1'b1;
        open_header_mid = rise_header;
        open_data_mid = rise_data;
      end
    end

    open_next = open_mid;
    open_header_next = open_header_mid;
    open_data_next = open_data_mid;

    if (fall_valid) begin
      if (open_mid && (!fall_header || open_header_mid)) begin
        word_done = 1'b1;
        word_is_header = open_header_mid;
        word_low = open_data_mid;
        word_high = fall_data;
        open_next = 1'b0;
      end else begin
        open_next = 1'b1;
        open_header_next = fall_header;
        open_data_next = fall_data;
      end
    end
  end

  always_ff @(posedge tclk) begin
    if (!tclk_rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= open_next;
    end
  end

  always_ff @(posedge tclk) begin
    open_header_q <= open_header_next;
    open_data_q <= open_data_next;
  end

  // FIFO WRITE SIDE
  logic        write_reset;
  logic        discard_q;      // waiting for a header word
  logic [3:0]  write_gray_q;
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic        write_enable;
  logic [32:0] fifo_q [8];

  assign write_reset = !tclk_rst_n || !rx_hold_n;
  assign write_enable = !write_reset && word_done && (word_is_header || !discard_q);

  assign write_binary[3] = write_gray_q[3];
  assign write_binary[2] = write_binary[3] ^ write_gray_q[2];
  assign write_binary[1] = write_binary[2] ^ write_gray_q[1];
  assign write_binary[0] = write_binary[1] ^ write_gray_q[0];
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge tclk) begin
    if (write_reset) begin
      write_gray_q <= '0;
      discard_q <= 1'b1;
    end else if (write_enable) begin
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
      discard_q <= 1'b0;
    end
  end

  always_ff @(posedge tclk) begin
    if (write_enable) begin
      fifo_q[write_binary[2:0]] <= {word_is_header, word_high, word_low};
    end
  end

  // DROPPED HEADER COUNT
  logic [1:0] drop_gray_q;

  always_ff @(posedge tclk) begin
    if (!tclk_rst_n) begin
      drop_gray_q <= '0;
    end else if (!rx_hold_n && word_done && word_is_header) begin
      drop_gray_q <= {drop_gray_q[0], !drop_gray_q[1]};
    end
  end

  // WRITTEN HEADER COUNT
  // Counts header words that entered the FIFO, reset by the lane reset only,
  // so that the credit logic can return the credit of a header that a cclk
  // reset flushed out of the FIFO or the tile writer.
  logic [1:0] header_gray_q;

  always_ff @(posedge tclk) begin
    if (!tclk_rst_n) begin
      header_gray_q <= '0;
    end else if (write_enable && word_is_header) begin
      header_gray_q <= {header_gray_q[0], !header_gray_q[1]};
    end
  end

  // FIFO READ SIDE
  logic        read_rst_n;
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_binary_q;
  logic [3:0]  read_gray;
  logic        fifo_empty;
  logic        output_load;
  logic        word_valid_q;
  logic [32:0] word_q;

  assign read_rst_n = rst_n && lane_rst_n;

  sync_2ff #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  // The scan load leaves the synchronizer unknown, so in test the FIFO never reads as empty and
  // the word register's clock gate takes its enable from scan flops alone.
  assign read_gray = read_binary_q ^ (read_binary_q >> 1);
  assign fifo_empty = !test_mode && write_gray_sync == read_gray;
  assign output_load = !fifo_empty && (!word_valid_q || word_ready);

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      word_valid_q <= 1'b0;
    end else begin
      if (output_load) begin
        read_binary_q <= read_binary_q + 4'd1;
        word_valid_q <= 1'b1;
      end else if (word_ready) begin
        word_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      word_q <= fifo_q[read_binary_q[2:0]];
    end
  end

  assign word_valid = word_valid_q;
  assign word_header = word_q[32];
  assign word_data = word_q[31:0];

  // The lane sends only against credits and the tile writer drains faster
  // than the lane fills, so the write side has no full check.
  logic [3:0] write_binary_sync;
  logic [3:0] fifo_level;

  assign write_binary_sync[3] = write_gray_sync[3];
  assign write_binary_sync[2] = write_binary_sync[3] ^ write_gray_sync[2];
  assign write_binary_sync[1] = write_binary_sync[2] ^ write_gray_sync[1];
  assign write_binary_sync[0] = write_binary_sync[1] ^ write_gray_sync[0];
  assign fifo_level = write_binary_sync - read_binary_q;

  always_ff @(posedge clk) begin
    if (read_rst_n && !test_mode) begin
      assert (fifo_level <= 4'd8);
    end
  end

  // DROP PULSE
  logic [1:0] drop_gray_sync;
  logic [1:0] drop_gray_known;
  logic [1:0] drop_seen_q;
  logic       drop_pulse_q;

  sync_2ff #(
    .WIDTH (2)
  ) u_drop_sync (
    .clk   (clk),
    .rst_n (lane_rst_n),
    .d     (drop_gray_q),
    .q     (drop_gray_sync)
  );

  // Held at zero in test, since the scan load leaves the synchronizer unknown.
  assign drop_gray_known = drop_gray_sync & {2{!test_mode}};

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      drop_seen_q <= '0;
      drop_pulse_q <= 1'b0;
    end else begin
      drop_seen_q <= drop_gray_known;
      drop_pulse_q <= drop_gray_known != drop_seen_q;
    end
  end

  assign drop_pulse = drop_pulse_q;

  // HEADER COUNT IN CCLK
  logic [1:0] header_gray_sync;
  logic [1:0] header_gray_known;

  sync_2ff #(
    .WIDTH (2)
  ) u_header_sync (
    .clk   (clk),
    .rst_n (lane_rst_n),
    .d     (header_gray_q),
    .q     (header_gray_sync)
  );

  // Held at zero in test, as the drop count is.
  assign header_gray_known = header_gray_sync & {2{!test_mode}};
  assign header_count = {header_gray_known[1], header_gray_known[1] ^ header_gray_known[0]};

endmodule
