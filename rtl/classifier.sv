// Tile classifier with palette tracking and edge counting.
module classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_rst_n,
  input  logic         scan_enable,
  input  logic         pix_valid,
  input  logic [23:0]  pix_data,
  input  logic         pix_first,
  input  logic         pix_last,
  input  logic         pix_bank,
  input  logic [7:0]   edge_level,
  input  logic [8:0]   edge_count,
  output logic         class_valid,
  output logic         class_bank,
  output logic [1:0]   class_kind,
  output logic [3:0]   class_colors,
  output logic [191:0] palette_0,
  output logic [191:0] palette_1
);

  logic reset;

  assign reset = !rst_n || !lane_rst_n;

  function automatic logic channel_over(input logic [7:0] first, input logic [7:0] second, input logic [7:0] level);
    return {1'b0, first} > {1'b0, second} + {1'b0, level}
        || {1'b0, second} > {1'b0, first} + {1'b0, level};
  endfunction

  function automatic logic pixel_over(input logic [23:0] first, input logic [23:0] second, input logic [7:0] level);
    return channel_over(first[23:16], second[23:16], level)
        || channel_over(first[15:8], second[15:8], level)
        || channel_over(first[7:0], second[7:0], level);
  endfunction

  // TILE SETTINGS
  logic       bank_q;
  logic [7:0] level_q;
  logic [3:0] column_q;        // column of the next pixel
  logic       row_nonzero_q;   // next pixel below row 0

  always_ff @(posedge clk) begin
    if (pix_valid && pix_first) begin
      bank_q <= pix_bank;
      level_q <= edge_level;
    end
    if (pix_valid) begin
      column_q <= pix_first ? 4'd1 : column_q + 4'd1;
      row_nonzero_q <= !pix_first && (row_nonzero_q || column_q == 4'd15);
    end
  end

  // LINE STORE
  logic        line_clock;
  logic [23:0] line_q [16];    // entry 0 left neighbour, entry 15 upper

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_enable),
    .gclk        (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_q[0] <= pix_data;
    for (int i = 1; i < 16; i++) begin
      line_q[i] <= line_q[i-1];
    end
  end

  // PALETTE COMPARE
  logic [191:0] palette [2];
  logic [7:1]  filled_q;       // palette entries in use past entry 0
  logic [7:0]  filled;
  logic        ninth_q;
  logic        stage_valid_q;
  logic        stage_first_q;
  logic [7:0]  entry_match;
  logic        previous_match;
  logic        new_color;

  assign filled = {filled_q, 1'b1};

  // A pixel equal to the one still being entered counts as known.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry_match[k] = palette[bank_q][24*k+:24] == pix_data && filled[k] && !(stage_valid_q && stage_first_q);
    end
  end

  assign previous_match = pix_data == line_q[0];
  assign new_color = pix_first || (entry_match == 8'd0 && !previous_match);

  // EDGE COMPARE
  logic left_edge;
  logic upper_edge;

  assign left_edge = !pix_first && column_q != 4'd0 && pixel_over(pix_data, line_q[0], level_q);
  assign upper_edge = !pix_first && row_nonzero_q && pixel_over(pix_data, line_q[15], level_q);

  // SECOND STAGE
  logic stage_last_q;
  logic stage_new_q;
  logic stage_left_q;
  logic stage_upper_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      stage_first_q <= pix_first;
      stage_last_q <= pix_last;
      stage_new_q <= new_color;
      stage_left_q <= left_edge;
      stage_upper_q <= upper_edge;
    end
  end

  // PALETTE UPDATE
  logic [7:0] entry_write;
  logic [7:0] filled_next;
  logic       ninth_next;

  always_comb begin
    entry_write[0] = stage_valid_q && stage_first_q;
    for (int k = 1; k < 8; k++) begin
      entry_write[k] = stage_valid_q && !stage_first_q && stage_new_q && filled[k-1] && !filled[k];
    end
  end

  assign filled_next = stage_new_q ? {filled[6:0], 1'b1} : filled;
  assign ninth_next = ninth_q || (stage_new_q && filled[7]);

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      filled_q <= stage_first_q ? 7'd0 : filled_next[7:1];
      ninth_q <= !stage_first_q && ninth_next;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 8; k++) begin : g_entry
      logic        entry_clock;
      logic [23:0] entry_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write[k] && bank_q == b),
        .test_enable (scan_enable),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= line_q[0];
      end

      assign palette[b][24*k+:24] = entry_q;
    end
  end

  assign palette_0 = palette[0];
  assign palette_1 = palette[1];

  // EDGE COUNT
  logic [8:0] edges_left_q;    // edges still needed for mixed
  logic [1:0] pixel_edges;
  logic       edges_reached;

  assign pixel_edges = {1'b0, stage_left_q} + {1'b0, stage_upper_q};

  always_ff @(posedge clk) begin
    if (pix_valid && pix_first) begin
      edges_left_q <= edge_count;
    end else if (stage_valid_q) begin
      edges_left_q <= edges_left_q > {7'd0, pixel_edges} ? edges_left_q - {7'd0, pixel_edges} : 9'd0;
    end
  end

  assign edges_reached = edges_left_q <= {7'd0, pixel_edges};

  // CLASS
  logic       class_valid_q;
  logic       class_bank_q;
  logic [1:0] class_kind_q;
  logic [3:0] class_colors_q;
  logic [1:0] kind;
  logic [3:0] colors;

  always_comb begin
    if (ninth_next) begin
      kind = edges_reached ? 2'd3 : 2'd2;
    end else begin
      kind = filled_next[1] ? 2'd1 : 2'd0;
    end
  end

  always_comb begin
    colors[3] = filled_next[7];
    colors[2] = filled_next[3] && !filled_next[7];
    colors[1] = (filled_next[1] && !filled_next[3]) || (filled_next[5] && !filled_next[7]);
    colors[0] = (filled_next[0] && !filled_next[1]) || (filled_next[2] && !filled_next[3])
             || (filled_next[4] && !filled_next[5]) || (filled_next[6] && !filled_next[7]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      class_valid_q <= 1'b0;
    end else begin
      class_valid_q <= stage_valid_q && stage_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q && stage_last_q) begin
      class_bank_q <= bank_q;
      class_kind_q <= kind;
      class_colors_q <= colors;
    end
  end

  assign class_valid = class_valid_q;
  assign class_bank = class_bank_q;
  assign class_kind = class_kind_q;
  assign class_colors = class_colors_q;

endmodule
