// Tile writer that unpacks lane words into pixels and tile buffer words.
module tile_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_header,
  output logic        word_ready,
  input  logic        free_valid,
  input  logic [1:0]  free_id,
  output logic        tile_start,
  output logic [31:0] tile_header,
  output logic [1:0]  tile_id,
  output logic        tile_done,
  output logic        buf_we,
  output logic [1:0]  buf_id,
  output logic [6:0]  buf_addr,
  output logic [63:0] buf_wdata,
  output logic        pix_valid,
  output logic [23:0] pix_data,
  output logic        pix_first,
  output logic        pix_last,
  output logic        pix_bank
);

  logic reset;

  assign reset = !rst_n || !lane_rst_n;

  // TILE STATE
  logic        receiving_q;    // a tile is being written
  logic [7:0]  position_q;     // index of the pixel in pix_data_q
  logic [7:0]  next_position;
  logic        carry_pixel;    // fourth pixel of a word group
  logic        header_take;
  logic        word_take;
  logic        pixel_take;

  assign next_position = position_q + 8'd1;
  assign carry_pixel = receiving_q && next_position[1:0] == 2'd3;
  assign word_ready = !carry_pixel;
  assign header_take = word_valid && word_header && !carry_pixel;
  assign word_take = word_valid && !carry_pixel;
  assign pixel_take = receiving_q && (carry_pixel || (word_valid && !word_header));

  // A header in the middle of a tile restarts it in the buffer it holds.
  always_ff @(posedge clk) begin
    if (reset) begin
      receiving_q <= 1'b0;
    end else if (header_take) begin
      receiving_q <= receiving_q || free_valid;
    end else if (pixel_take && next_position == 8'd255) begin
      receiving_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      position_q <= 8'd255;
    end else if (pixel_take) begin
      position_q <= next_position;
    end
  end

  // HEADER CAPTURE
  logic        tile_start_q;
  logic [31:0] tile_header_q;
  logic [1:0]  tile_id_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_start_q <= 1'b0;
    end else begin
      tile_start_q <= header_take && (receiving_q || free_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      tile_header_q <= word_data;
    end
    if (header_take && !receiving_q) begin
      tile_id_q <= free_id;
    end
  end

  assign tile_start = tile_start_q;
  assign tile_header = tile_header_q;
  assign tile_id = tile_id_q;

  // PIXEL UNPACKING
  logic [23:0] carry_q;        // upper bits of the last word
  logic [3:0][23:0] pixel_choice;
  logic [23:0] pixel;

  always_ff @(posedge clk) begin
    if (word_take) begin
      carry_q <= word_data[31:8];
    end
  end

  assign pixel_choice[0] = word_data[23:0];
  assign pixel_choice[1] = {word_data[15:0], carry_q[23:16]};
  assign pixel_choice[2] = {word_data[7:0], carry_q[23:8]};
  assign pixel_choice[3] = carry_q;
  assign pixel = pixel_choice[next_position[1:0]];

  // PIXEL AND BUFFER REGISTERS
  logic        pix_valid_q;
  logic        pix_first_q;
  logic        pix_last_q;
  logic        buf_we_q;
  logic [23:0] pix_data_q;
  logic [23:0] even_pixel_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid_q <= 1'b0;
      pix_first_q <= 1'b0;
      pix_last_q <= 1'b0;
      buf_we_q <= 1'b0;
    end else begin
      pix_valid_q <= pixel_take;
      pix_first_q <= pixel_take && next_position == 8'd0;
      pix_last_q <= pixel_take && next_position == 8'd255;
      buf_we_q <= pixel_take && next_position[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_take) begin
      pix_data_q <= pixel;
      even_pixel_q <= pix_data_q;
    end
  end

  assign pix_valid = pix_valid_q;
  assign pix_data = pix_data_q;
  assign pix_first = pix_first_q;
  assign pix_last = pix_last_q;
  assign pix_bank = tile_id_q[0];

  assign tile_done = pix_last_q;
  assign buf_we = buf_we_q;
  assign buf_id = tile_id_q;
  assign buf_addr = position_q[7:1];
  assign buf_wdata = {16'd0, pix_data_q, even_pixel_q};

endmodule
