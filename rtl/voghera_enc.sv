// Screen-content tile encoder for two capture lanes with one coded output stream.
module voghera_enc (
  // LANE 0
  input  logic        tclk0,
  input  logic        tclk0_rst_n,
  input  logic [15:0] tile0_data,
  input  logic [1:0]  tile0_ctrl,
  output logic        tile0_credit,

  // LANE 1
  input  logic        tclk1,
  input  logic        tclk1_rst_n,
  input  logic [15:0] tile1_data,
  input  logic [1:0]  tile1_ctrl,
  output logic        tile1_credit,

  // CORE CLOCK
  input  logic        cclk,
  input  logic        cclk_rst_n,

  // CODED STREAM
  output logic [63:0] stream_data,
  output logic [7:0]  stream_sideband,
  output logic        stream_valid,
  input  logic        stream_ready,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // TEST
  input  logic        scan_enable,
  // Connected when the scan chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // RESETS
  logic       rst_n;            // cclk
  logic       hrst_n;           // hclk
  logic [1:0] tclk_rst_n;       // lane resets in their tclk
  logic [1:0] lane_rst_n;       // lane resets in cclk
  logic [1:0] rx_hold_n;        // cclk reset in each tclk
  logic       core_rst_hclk_n;  // cclk reset in hclk

  reset_sync u_rst_cclk (
    .clk       (cclk),
    .rst_in_n  (cclk_rst_n),
    .rst_out_n (rst_n)
  );

  reset_sync u_rst_tclk0 (
    .clk       (tclk0),
    .rst_in_n  (tclk0_rst_n),
    .rst_out_n (tclk_rst_n[0])
  );

  reset_sync u_rst_tclk1 (
    .clk       (tclk1),
    .rst_in_n  (tclk1_rst_n),
    .rst_out_n (tclk_rst_n[1])
  );

  // The AHB master drives IDLE and drops its data phase as soon as HRESETn falls, so the slave
  // must leave the transfer at the same moment. Every consumer of hrst_n is then idle, and an
  // edge on which some of them see the assertion and others do not changes nothing.
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_hclk (
    .clk       (hclk),
    .rst_in_n  (hclk_rst_n),
    .rst_out_n (hrst_n)
  );

  // A lane's cclk side shares the FIFO pointers and the written-header count with its tclk side,
  // which takes the reset up to three tclk periods after the input falls. The cclk copy falls
  // through its own synchronizer, and is held low until the tclk copy, seen in cclk through a
  // second synchronizer, has been low while the cclk copy was and is high again. The cclk side
  // therefore leaves reset only after the tclk side has been reset, for a lane reset of any
  // length, and its copy still moves only on a rising cclk edge.
  logic [1:0] lane_input_n;     // lane reset input in cclk
  logic [1:0] lane_taken_n;     // tclk copy of the lane reset in cclk
  logic [1:0] lane_hold_q;      // cclk copy held until the tclk side has taken the reset
  logic [1:0] lane_seen_q;      // tclk copy seen low since the cclk copy fell

  reset_sync u_rst_lane0_cclk (
    .clk       (cclk),
    .rst_in_n  (tclk0_rst_n),
    .rst_out_n (lane_input_n[0])
  );

  reset_sync u_rst_lane1_cclk (
    .clk       (cclk),
    .rst_in_n  (tclk1_rst_n),
    .rst_out_n (lane_input_n[1])
  );

  reset_sync u_taken_lane0_cclk (
    .clk       (cclk),
    .rst_in_n  (tclk_rst_n[0]),
    .rst_out_n (lane_taken_n[0])
  );

  reset_sync u_taken_lane1_cclk (
    .clk       (cclk),
    .rst_in_n  (tclk_rst_n[1]),
    .rst_out_n (lane_taken_n[1])
  );

  always_ff @(posedge cclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_input_n[lane])
        lane_hold_q[lane] <= 1'b1;
      else if (lane_seen_q[lane] && lane_taken_n[lane])
        lane_hold_q[lane] <= 1'b0;
      if (lane_rst_n[lane])
        lane_seen_q[lane] <= 1'b0;
      else if (!lane_taken_n[lane])
        lane_seen_q[lane] <= 1'b1;
    end
  end

  assign lane_rst_n = lane_input_n & ~lane_hold_q;

  reset_sync u_hold_tclk0 (
    .clk       (tclk0),
    .rst_in_n  (cclk_rst_n),
    .rst_out_n (rx_hold_n[0])
  );

  reset_sync u_hold_tclk1 (
    .clk       (tclk1),
    .rst_in_n  (cclk_rst_n),
    .rst_out_n (rx_hold_n[1])
  );

  reset_sync u_core_rst_hclk (
    .clk       (hclk),
    .rst_in_n  (cclk_rst_n),
    .rst_out_n (core_rst_hclk_n)
  );

  // LANE RECEIVE
  logic [1:0]  word_valid;
  logic [31:0] word_data [2];
  logic [1:0]  word_header;
  logic [1:0]  word_ready;
  logic [1:0]  drop_pulse;
  logic [1:0]  header_count [2];   // headers written, Gray decoded in cclk

  lane_rx u_lane_rx_0 (
    .tclk         (tclk0),
    .tclk_rst_n   (tclk_rst_n[0]),
    .rx_hold_n    (rx_hold_n[0]),
    .tile_data    (tile0_data),
    .tile_ctrl    (tile0_ctrl),
    .clk          (cclk),
    .rst_n        (rst_n),
    .lane_rst_n   (lane_rst_n[0]),
    .test_mode    (test_mode),
    .word_valid   (word_valid[0]),
    .word_data    (word_data[0]),
    .word_header  (word_header[0]),
    .word_ready   (word_ready[0]),
    .drop_pulse   (drop_pulse[0]),
    .header_count (header_count[0])
  );

  lane_rx u_lane_rx_1 (
    .tclk         (tclk1),
    .tclk_rst_n   (tclk_rst_n[1]),
    .rx_hold_n    (rx_hold_n[1]),
    .tile_data    (tile1_data),
    .tile_ctrl    (tile1_ctrl),
    .clk          (cclk),
    .rst_n        (rst_n),
    .lane_rst_n   (lane_rst_n[1]),
    .test_mode    (test_mode),
    .word_valid   (word_valid[1]),
    .word_data    (word_data[1]),
    .word_header  (word_header[1]),
    .word_ready   (word_ready[1]),
    .drop_pulse   (drop_pulse[1]),
    .header_count (header_count[1])
  );

  // TILE WRITERS
  logic [1:0]  free_valid;
  logic [1:0]  free_id [2];
  logic [1:0]  tile_start;
  logic [31:0] tile_header [2];
  logic [1:0]  tile_id [2];
  logic [1:0]  tile_done;
  logic [1:0]  buf_we;
  logic [1:0]  buf_id [2];
  logic [6:0]  buf_addr [2];
  logic [63:0] buf_wdata [2];
  logic [1:0]  write_pix_valid;
  logic [23:0] write_pix_data [2];
  logic [1:0]  write_pix_first;
  logic [1:0]  write_pix_last;
  logic [1:0]  write_pix_bank;

  tile_writer u_tile_writer_0 (
    .clk         (cclk),
    .rst_n       (rst_n),
    .lane_rst_n  (lane_rst_n[0]),
    .word_valid  (word_valid[0]),
    .word_data   (word_data[0]),
    .word_header (word_header[0]),
    .word_ready  (word_ready[0]),
    .free_valid  (free_valid[0]),
    .free_id     (free_id[0]),
    .tile_start  (tile_start[0]),
    .tile_header (tile_header[0]),
    .tile_id     (tile_id[0]),
    .tile_done   (tile_done[0]),
    .buf_we      (buf_we[0]),
    .buf_id      (buf_id[0]),
    .buf_addr    (buf_addr[0]),
    .buf_wdata   (buf_wdata[0]),
    .pix_valid   (write_pix_valid[0]),
    .pix_data    (write_pix_data[0]),
    .pix_first   (write_pix_first[0]),
    .pix_last    (write_pix_last[0]),
    .pix_bank    (write_pix_bank[0])
  );

  tile_writer u_tile_writer_1 (
    .clk         (cclk),
    .rst_n       (rst_n),
    .lane_rst_n  (lane_rst_n[1]),
    .word_valid  (word_valid[1]),
    .word_data   (word_data[1]),
    .word_header (word_header[1]),
    .word_ready  (word_ready[1]),
    .free_valid  (free_valid[1]),
    .free_id     (free_id[1]),
    .tile_start  (tile_start[1]),
    .tile_header (tile_header[1]),
    .tile_id     (tile_id[1]),
    .tile_done   (tile_done[1]),
    .buf_we      (buf_we[1]),
    .buf_id      (buf_id[1]),
    .buf_addr    (buf_addr[1]),
    .buf_wdata   (buf_wdata[1]),
    .pix_valid   (write_pix_valid[1]),
    .pix_data    (write_pix_data[1]),
    .pix_first   (write_pix_first[1]),
    .pix_last    (write_pix_last[1]),
    .pix_bank    (write_pix_bank[1])
  );

  // CLASSIFIERS
  logic         enable;
  logic         lossless;        // packer 1 reports every result over raw
  logic [7:0]   edge_level;
  logic [8:0]   edge_count;
  logic [1:0]   class_valid;
  logic [1:0]   class_bank;
  logic [1:0]   class_kind [2];
  logic [3:0]   class_colors [2];
  logic [191:0] palette [4];      // bank of buffer 0 to 3

  classifier u_classifier_0 (
    .clk          (cclk),
    .rst_n        (rst_n),
    .lane_rst_n   (lane_rst_n[0]),
    .scan_enable  (scan_enable),
    .pix_valid    (write_pix_valid[0]),
    .pix_data     (write_pix_data[0]),
    .pix_first    (write_pix_first[0]),
    .pix_last     (write_pix_last[0]),
    .pix_bank     (write_pix_bank[0]),
    .edge_level   (edge_level),
    .edge_count   (edge_count),
    .class_valid  (class_valid[0]),
    .class_bank   (class_bank[0]),
    .class_kind   (class_kind[0]),
    .class_colors (class_colors[0]),
    .palette_0    (palette[0]),
    .palette_1    (palette[1])
  );

  classifier u_classifier_1 (
    .clk          (cclk),
    .rst_n        (rst_n),
    .lane_rst_n   (lane_rst_n[1]),
    .scan_enable  (scan_enable),
    .pix_valid    (write_pix_valid[1]),
    .pix_data     (write_pix_data[1]),
    .pix_first    (write_pix_first[1]),
    .pix_last     (write_pix_last[1]),
    .pix_bank     (write_pix_bank[1]),
    .edge_level   (edge_level),
    .edge_count   (edge_count),
    .class_valid  (class_valid[1]),
    .class_bank   (class_bank[1]),
    .class_kind   (class_kind[1]),
    .class_colors (class_colors[1]),
    .palette_0    (palette[2]),
    .palette_1    (palette[3])
  );

  // TILE BUFFERS
  // Buffers 0 and 1 take head 0's writer, 2 and 3 head 1's. Every buffer is read by the tile reader.
  logic        rd_en;
  logic [1:0]  rd_id;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data [4];
  logic [3:0]  buffer_write_select;
  logic [3:0]  buffer_read_select;

  // BUFFER SELECTS
  assign buffer_write_select[0] = buf_we[0] & (buf_id[0] == 2'd0);
  assign buffer_write_select[1] = buf_we[0] & (buf_id[0] == 2'd1);
  assign buffer_write_select[2] = buf_we[1] & (buf_id[1] == 2'd2);
  assign buffer_write_select[3] = buf_we[1] & (buf_id[1] == 2'd3);
  assign buffer_read_select[0] = rd_en & (rd_id == 2'd0);
  assign buffer_read_select[1] = rd_en & (rd_id == 2'd1);
  assign buffer_read_select[2] = rd_en & (rd_id == 2'd2);
  assign buffer_read_select[3] = rd_en & (rd_id == 2'd3);

  sram_128x64 u_tile_buffer_0 (
    .clk       (cclk),
    .test_mode (test_mode),
    .a_en    (buffer_write_select[0]),
    .a_we    (1'b1),
    .a_addr  (buf_addr[0]),
    .a_wdata (buf_wdata[0]),
    .b_en    (buffer_read_select[0]),
    .b_addr  (rd_addr),
    .rd_data (rd_data[0])
  );

  sram_128x64 u_tile_buffer_1 (
    .clk       (cclk),
    .test_mode (test_mode),
    .a_en    (buffer_write_select[1]),
    .a_we    (1'b1),
    .a_addr  (buf_addr[0]),
    .a_wdata (buf_wdata[0]),
    .b_en    (buffer_read_select[1]),
    .b_addr  (rd_addr),
    .rd_data (rd_data[1])
  );

  sram_128x64 u_tile_buffer_2 (
    .clk       (cclk),
    .test_mode (test_mode),
    .a_en    (buffer_write_select[2]),
    .a_we    (1'b1),
    .a_addr  (buf_addr[1]),
    .a_wdata (buf_wdata[1]),
    .b_en    (buffer_read_select[2]),
    .b_addr  (rd_addr),
    .rd_data (rd_data[2])
  );

  sram_128x64 u_tile_buffer_3 (
    .clk       (cclk),
    .test_mode (test_mode),
    .a_en    (buffer_write_select[3]),
    .a_we    (1'b1),
    .a_addr  (buf_addr[1]),
    .a_wdata (buf_wdata[1]),
    .b_en    (buffer_read_select[3]),
    .b_addr  (rd_addr),
    .rd_data (rd_data[3])
  );

  // BUFFER MANAGER
  logic        read_start;
  logic [1:0]  read_buffer;
  logic        read_raw;
  logic [1:0]  read_class;
  logic [3:0]  read_colors;
  logic        read_half;
  logic        read_idle;
  logic        read_last;
  logic        pal_safe;
  logic [1:0]  packer_done;
  logic [1:0]  packer_done_half;
  logic [12:0] packer_done_bits [2];
  logic [1:0]  packer_done_over;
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
  logic        busy;
  logic [3:0]  buffer_busy;
  logic        count_flat;
  logic        count_text;
  logic        count_image;
  logic        count_mixed;
  logic        count_raw;
  logic [1:0]  tile_credit;
  logic [1:0]  dropped [2];

  buffer_manager u_buffer_manager (
    .clk               (cclk),
    .rst_n             (rst_n),
    .lane_rst_n        (lane_rst_n),
    .enable            (enable),
    .tile_start        (tile_start),
    .tile_header_0     (tile_header[0]),
    .tile_header_1     (tile_header[1]),
    .tile_id_0         (tile_id[0]),
    .tile_id_1         (tile_id[1]),
    .tile_done         (tile_done),
    .free_valid        (free_valid),
    .free_id_0         (free_id[0]),
    .free_id_1         (free_id[1]),
    .class_valid       (class_valid),
    .class_bank        (class_bank),
    .class_kind_0      (class_kind[0]),
    .class_kind_1      (class_kind[1]),
    .class_colors_0    (class_colors[0]),
    .class_colors_1    (class_colors[1]),
    .drop_pulse        (drop_pulse),
    .header_count_0    (header_count[0]),
    .header_count_1    (header_count[1]),
    .tile_credit       (tile_credit),
    .read_start        (read_start),
    .read_buffer       (read_buffer),
    .read_raw          (read_raw),
    .read_class        (read_class),
    .read_colors       (read_colors),
    .read_half         (read_half),
    .read_idle         (read_idle),
    .read_last         (read_last),
    .pal_safe          (pal_safe),
    .pk0_done          (packer_done[0]),
    .pk0_half          (packer_done_half[0]),
    .pk0_bits          (packer_done_bits[0]),
    .pk0_over          (packer_done_over[0]),
    .pk1_done          (packer_done[1]),
    .pk1_half          (packer_done_half[1]),
    .pk1_bits          (packer_done_bits[1]),
    .pk1_over          (packer_done_over[1]),
    .desc_push         (desc_push),
    .desc_head         (desc_head),
    .desc_header       (desc_header),
    .desc_class        (desc_class),
    .desc_flat         (desc_flat),
    .desc_color        (desc_color),
    .desc_half         (desc_half),
    .desc_done         (desc_done),
    .desc_done_half    (desc_done_half),
    .desc_coding       (desc_coding),
    .desc_bits         (desc_bits),
    .desc_palette_size (desc_palette_size),
    .desc_space        (desc_space),
    .half_free         (half_free),
    .half_free_id      (half_free_id),
    .busy              (busy),
    .buffer_busy       (buffer_busy),
    .count_flat        (count_flat),
    .count_text        (count_text),
    .count_image       (count_image),
    .count_mixed       (count_mixed),
    .count_raw         (count_raw),
    .dropped_0         (dropped[0]),
    .dropped_1         (dropped[1]),
    .palette_entry0    ({palette[3][23:0], palette[2][23:0], palette[1][23:0], palette[0][23:0]})
  );

  assign tile0_credit = tile_credit[0];
  assign tile1_credit = tile_credit[1];

  // TILE READER
  logic        image_ready;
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

  tile_reader u_tile_reader (
    .clk         (cclk),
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

  // PALETTE CODER
  logic        sym_valid [2];
  logic [5:0]  sym_len [2];
  logic [47:0] sym_bits [2];
  logic        sym_first [2];
  logic        sym_last [2];
  logic        sym_half [2];

  palette_coder u_palette_coder (
    .clk        (cclk),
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
    .palette_b0 (palette[0]),
    .palette_b1 (palette[1]),
    .palette_b2 (palette[2]),
    .palette_b3 (palette[3]),
    .sym_valid  (sym_valid[0]),
    .sym_len    (sym_len[0]),
    .sym_bits   (sym_bits[0]),
    .sym_first  (sym_first[0]),
    .sym_last   (sym_last[0]),
    .sym_half   (sym_half[0]),
    .pal_safe   (pal_safe)
  );

  // IMAGE CODER AND ITS TABLES
  logic        qt_a_en;
  logic        qt_a_we;
  logic [5:0]  qt_a_addr;
  logic [27:0] qt_a_wdata;
  logic        qt_en;
  logic [5:0]  qt_addr;
  logic [27:0] qt_data;
  logic        ht_a_en;
  logic        ht_a_we;
  logic [7:0]  ht_a_addr;
  logic [63:0] ht_a_wdata;
  logic        ht_en;
  logic [7:0]  ht_addr;
  logic [63:0] ht_data;

  image_coder #(
    .TRANSFORM_WIDTH (2)
  ) u_image_coder (
    .clk         (cclk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_last    (pix_last),
    .pix_index   (pix_index),
    .pix_half    (pix_half),
    .pix_image   (pix_image),
    .image_ready (image_ready),
    .qt_en       (qt_en),
    .qt_addr     (qt_addr),
    .qt_data     (qt_data),
    .ht_en       (ht_en),
    .ht_addr     (ht_addr),
    .ht_data     (ht_data),
    .sym_valid   (sym_valid[1]),
    .sym_len     (sym_len[1]),
    .sym_bits    (sym_bits[1]),
    .sym_first   (sym_first[1]),
    .sym_last    (sym_last[1]),
    .sym_half    (sym_half[1])
  );

  sram_64x28 u_quant_table (
    .clk       (cclk),
    .test_mode (test_mode),
    .a_en    (qt_a_en),
    .a_we    (qt_a_we),
    .a_addr  (qt_a_addr),
    .a_wdata (qt_a_wdata),
    .b_en    (qt_en),
    .b_addr  (qt_addr),
    .rd_data (qt_data)
  );

  sram_256x64 u_huffman_table (
    .clk       (cclk),
    .test_mode (test_mode),
    .a_en    (ht_a_en),
    .a_we    (ht_a_we),
    .a_addr  (ht_a_addr),
    .a_wdata (ht_a_wdata),
    .b_en    (ht_en),
    .b_addr  (ht_addr),
    .rd_data (ht_data)
  );

  // BIT PACKERS AND STAGING
  // Packer 0 takes the palette coder and writes staging 0, packer 1 the image coder and staging 1
  logic        st_we [2];
  logic [7:0]  st_addr [2];
  logic [63:0] st_wdata [2];
  logic        staging_rd_req [2];
  logic [7:0]  staging_rd_addr [2];
  logic        staging_rd_grant [2];
  logic        staging_rd_valid [2];
  logic [63:0] staging_rd_data [2];

  bit_packer u_bit_packer_0 (
    .clk        (cclk),
    .rst_n      (rst_n),
    .sym_valid  (sym_valid[0]),
    .sym_len    (sym_len[0]),
    .sym_bits   (sym_bits[0]),
    .sym_first  (sym_first[0]),
    .sym_last   (sym_last[0]),
    .sym_half   (sym_half[0]),
    .force_over (1'b0),
    .st_we      (st_we[0]),
    .st_addr    (st_addr[0]),
    .st_wdata   (st_wdata[0]),
    .done       (packer_done[0]),
    .done_half  (packer_done_half[0]),
    .done_bits  (packer_done_bits[0]),
    .done_over  (packer_done_over[0])
  );

  bit_packer u_bit_packer_1 (
    .clk        (cclk),
    .rst_n      (rst_n),
    .sym_valid  (sym_valid[1]),
    .sym_len    (sym_len[1]),
    .sym_bits   (sym_bits[1]),
    .sym_first  (sym_first[1]),
    .sym_last   (sym_last[1]),
    .sym_half   (sym_half[1]),
    .force_over (lossless),
    .st_we      (st_we[1]),
    .st_addr    (st_addr[1]),
    .st_wdata   (st_wdata[1]),
    .done       (packer_done[1]),
    .done_half  (packer_done_half[1]),
    .done_bits  (packer_done_bits[1]),
    .done_over  (packer_done_over[1])
  );

  staging u_staging_0 (
    .clk       (cclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en    (st_we[0]),
    .wr_addr  (st_addr[0]),
    .wr_data  (st_wdata[0]),
    .rd_req   (staging_rd_req[0]),
    .rd_addr  (staging_rd_addr[0]),
    .rd_grant (staging_rd_grant[0]),
    .rd_valid (staging_rd_valid[0]),
    .rd_data  (staging_rd_data[0])
  );

  staging u_staging_1 (
    .clk       (cclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en    (st_we[1]),
    .wr_addr  (st_addr[1]),
    .wr_data  (st_wdata[1]),
    .rd_req   (staging_rd_req[1]),
    .rd_addr  (staging_rd_addr[1]),
    .rd_grant (staging_rd_grant[1]),
    .rd_valid (staging_rd_valid[1]),
    .rd_data  (staging_rd_data[1])
  );

  // STREAM OUT
  logic tile_sent;

  stream_out u_stream_out (
    .clk               (cclk),
    .rst_n             (rst_n),
    .desc_push         (desc_push),
    .desc_head         (desc_head),
    .desc_header       (desc_header),
    .desc_class        (desc_class),
    .desc_flat         (desc_flat),
    .desc_color        (desc_color),
    .desc_half         (desc_half),
    .desc_done         (desc_done),
    .desc_done_half    (desc_done_half),
    .desc_coding       (desc_coding),
    .desc_bits         (desc_bits),
    .desc_palette_size (desc_palette_size),
    .desc_space        (desc_space),
    .half_free         (half_free),
    .half_free_id      (half_free_id),
    .s0_rd_req         (staging_rd_req[0]),
    .s0_rd_addr        (staging_rd_addr[0]),
    .s0_rd_grant       (staging_rd_grant[0]),
    .s0_rd_valid       (staging_rd_valid[0]),
    .s0_rd_data        (staging_rd_data[0]),
    .s1_rd_req         (staging_rd_req[1]),
    .s1_rd_addr        (staging_rd_addr[1]),
    .s1_rd_grant       (staging_rd_grant[1]),
    .s1_rd_valid       (staging_rd_valid[1]),
    .s1_rd_data        (staging_rd_data[1]),
    .stream_data       (stream_data),
    .stream_sideband   (stream_sideband),
    .stream_valid      (stream_valid),
    .stream_ready      (stream_ready),
    .tile_sent         (tile_sent)
  );

  // REGISTER ACCESS
  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        acc_abort;
  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .core_in_reset (~core_rst_hclk_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error),
    .acc_abort     (acc_abort)
  );

  reg_bridge u_reg_bridge (
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .acc_req   (acc_req),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_abort (acc_abort),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata),
    .acc_error (acc_error),
    .clk       (cclk),
    .rst_n     (rst_n),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_done  (bus_done),
    .bus_rdata (bus_rdata),
    .bus_error (bus_error),
    .test_mode (test_mode)
  );

  reg_file u_reg_file (
    .clk         (cclk),
    .rst_n       (rst_n),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error),
    .enable      (enable),
    .lossless    (lossless),
    .edge_level  (edge_level),
    .edge_count  (edge_count),
    .busy        (busy),
    .buffer_busy (buffer_busy),
    .count_flat  (count_flat),
    .count_text  (count_text),
    .count_image (count_image),
    .count_mixed (count_mixed),
    .count_raw   (count_raw),
    .tile_sent   (tile_sent),
    .dropped_0   (dropped[0]),
    .dropped_1   (dropped[1]),
    .qt_a_en     (qt_a_en),
    .qt_a_we     (qt_a_we),
    .qt_a_addr   (qt_a_addr),
    .qt_a_wdata  (qt_a_wdata),
    .qt_rd_data  (qt_data),
    .ht_a_en     (ht_a_en),
    .ht_a_we     (ht_a_we),
    .ht_a_addr   (ht_a_addr),
    .ht_a_wdata  (ht_a_wdata),
    .ht_rd_data  (ht_data)
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
