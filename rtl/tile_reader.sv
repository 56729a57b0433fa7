// Tile buffer reader that streams a tile in scan order at one pixel a cycle.
module tile_reader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_start,
  input  logic [1:0]  read_buffer,
  input  logic        read_raw,
  input  logic [1:0]  read_class,
  input  logic [3:0]  read_colors,
  input  logic        read_half,
  output logic        read_idle,
  output logic        read_last,

  output logic        rd_en,
  output logic [1:0]  rd_id,
  output logic [6:0]  rd_addr,
  // Bits 63:48 of a buffer word are always zero.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] rd_data_0,
  input  logic [63:0] rd_data_1,
  input  logic [63:0] rd_data_2,
  input  logic [63:0] rd_data_3,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        image_ready,

  output logic        pix_valid,
  output logic [23:0] pix_data,
  output logic        pix_first,
  output logic        pix_last,
  output logic [7:0]  pix_index,
  output logic [1:0]  pix_class,
  output logic [3:0]  pix_colors,
  output logic [1:0]  pix_buffer,
  output logic        pix_half,
  output logic        pix_raw,
  output logic        pix_image
);

  localparam logic [1:0] CLASS_IMAGE = 2'd2;

  // A block takes 64 cycles: cycle 0 reads its first word and odd cycles 3
  // to 63 read the other 31, so a pass of 256 cycles can follow the last
  // read of the one before at once. The word address is a permutation of
  // {block, slot}, so rd_addr holds those bits of position {block, slot, phase}.
  logic        running_q;              // the block counter advances
  logic        phase_q;
  logic [7:0]  position;
  logic [7:0]  position_next;
  logic        running_next;
  logic        read_next;
  logic        last_next;
  logic        active;
  logic        accept;
  logic        block_end;
  logic        new_raw;
  logic        new_image;
  logic        block_allowed;

  logic [1:0]  pass_class_q;
  logic [3:0]  pass_colors_q;
  logic        pass_half_q;
  logic        pass_raw_q;
  logic        pass_image_q;

  logic        capture_q;
  logic [1:0]  capture_id_q;
  logic [47:0] word_q;
  logic        even_q;
  logic        odd_q;
  logic        emit;
  logic [47:0] selected_data;

  // PASS CONTROL
  assign position = {rd_addr[6], rd_addr[2], rd_addr[5], rd_addr[4], rd_addr[1], rd_addr[0], rd_addr[3], phase_q};
  assign active = ~read_idle | read_last;
  assign accept = read_start & read_idle;
  assign block_end = running_q & (position[5:0] == 6'd63);
  assign new_raw = read_raw | (read_class == CLASS_IMAGE);
  assign new_image = read_class[1] & ~read_raw;
  assign block_allowed = ~pass_image_q | image_ready;

  always_comb begin
    if (accept)
      running_next = ~new_image | image_ready;
    else
      running_next = (running_q & ~block_end) | (~read_idle & (~running_q | block_end) & block_allowed);
  end

  assign position_next = position + {7'd0, running_q};
  assign read_next = running_next & (position_next[0] ? (position_next[5:1] != 5'd0) : (position_next[5:1] == 5'd0));
  assign last_next = running_q & (position == 8'd254);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      phase_q <= 1'b0;
      rd_addr <= 7'd0;
      rd_en <= 1'b0;
      read_idle <= 1'b1;
      read_last <= 1'b0;
    end else begin
      running_q <= running_next;
      phase_q <= position_next[0];
      rd_addr <= {position_next[7], position_next[5], position_next[4], position_next[1], position_next[6], position_next[3], position_next[2]};
      rd_en <= read_next;
      read_idle <= ~(accept | (active & ~read_last)) | last_next;
      read_last <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_id <= 2'd0;
    else if (accept)
      rd_id <= read_buffer;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pass_class_q <= read_class;
      pass_colors_q <= read_colors;
      pass_half_q <= read_half;
      pass_raw_q <= new_raw;
      pass_image_q <= new_image;
    end
  end

  // READ MULTIPLEXER
  // The first word of a block is captured two cycles after its read and the
  // others one cycle after; the macro output holds in between.
  always_comb begin
    unique case (capture_id_q)
      2'd0: selected_data = rd_data_0[47:0];
      2'd1: selected_data = rd_data_1[47:0];
      2'd2: selected_data = rd_data_2[47:0];
      2'd3: selected_data = rd_data_3[47:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      even_q <= 1'b0;
      odd_q <= 1'b0;
    end else begin
      capture_q <= running_q & phase_q;
      even_q <= capture_q;
      odd_q <= even_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_id_q <= rd_id;
    if (capture_q)
      word_q <= selected_data;
  end

  // PIXEL STREAM
  // pix_index counts from 255 after reset, so the next pixel is pix_index + 1.
  assign emit = even_q | odd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
      pix_index <= 8'd255;
    end else begin
      pix_valid <= emit;
      pix_first <= emit & (pix_index == 8'd255);
      pix_last <= emit & (pix_index == 8'd254);
      if (emit)
        pix_index <= pix_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit)
      pix_data <= odd_q ? word_q[47:24] : word_q[23:0];
    if (even_q & (pix_index == 8'd255)) begin
      pix_class <= pass_class_q;
      pix_colors <= pass_colors_q;
      pix_buffer <= rd_id;
      pix_half <= pass_half_q;
      pix_raw <= pass_raw_q;
      pix_image <= pass_image_q;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      start_only_when_idle: assert (!read_start || read_idle);
    end
  end

endmodule
