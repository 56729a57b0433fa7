// Ping-pong store of quantized blocks, read by the Huffman coder in zig-zag order.
module zigzag_buffer #(
  parameter int TRANSFORM_WIDTH = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_enable,
  output logic                            store_free,
  input  logic                            store_claim,
  input  logic [2:0]                      claim_index,
  input  logic                            claim_staging,
  input  logic                            value_valid,
  input  logic [12*TRANSFORM_WIDTH-1:0]   values,
  input  logic [2:0]                      value_column,
  input  logic                            value_last,
  input  logic                            start_half,
  output logic                            start_ready,
  output logic [2:0]                      start_index,
  output logic                            start_staging,
  output logic [63:1]                     start_flags,     // nonzero AC coefficients in zig-zag order
  output logic [10:0]                     start_dc,        // {sign, magnitude} of the DC coefficient
  input  logic                            read_half,
  input  logic [63:1]                     read_select,     // one-hot zig-zag position
  output logic [10:0]                     read_value,
  input  logic                            read_release
);

  // Row-major position v x 8 + u of each zig-zag position.
  localparam logic [5:0] ZIGZAG [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  // HALF STATE
  logic       claim_pointer;
  logic       write_pointer;
  logic [1:0] busy;
  logic [1:0] done;
  logic [2:0] block_index [2];
  logic [1:0] block_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_pointer <= 1'b0;
      write_pointer <= 1'b0;
      busy <= 2'b00;
      done <= 2'b00;
    end else begin
      if (store_claim) begin
        claim_pointer <= ~claim_pointer;
      end
      if (value_valid & value_last) begin
        write_pointer <= ~write_pointer;
      end
      for (int half = 0; half < 2; half++) begin
        if (store_claim & (claim_pointer == half[0])) begin
          busy[half] <= 1'b1;
        end else if (read_release & (read_half == half[0])) begin
          busy[half] <= 1'b0;
        end
        if (value_valid & value_last & (write_pointer == half[0])) begin
          done[half] <= 1'b1;
        end else if (read_release & (read_half == half[0])) begin
          done[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_claim) begin
      block_index[claim_pointer] <= claim_index;
      block_staging[claim_pointer] <= claim_staging;
    end
  end

  assign store_free = ~busy[claim_pointer];

  // Quantized values land only in a claimed half.
  always_ff @(posedge clk) begin
    if (rst_n & value_valid) begin
      assert (busy[write_pointer] & ~done[write_pointer]);
    end
  end
  assign start_ready = done[start_half];

  // COLUMN BANKS
  // Each column shifts in TRANSFORM_WIDTH values at a time, so row v ends in entry 7 - v.
  logic [95:0]                   column_bank [2][8];
  logic [12*TRANSFORM_WIDTH-1:0] shift_values;

  for (genvar lane = 0; lane < TRANSFORM_WIDTH; lane++) begin : g_lane
    assign shift_values[12 * (TRANSFORM_WIDTH - 1 - lane) +: 12] = values[12 * lane +: 12];
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar column = 0; column < 8; column++) begin : g_column
      logic        bank_enable;
      logic        bank_clock;
      logic [95:0] bank;

      assign bank_enable = value_valid & (write_pointer == half[0]) & (value_column == column[2:0]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_enable),
        .gclk        (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        bank <= {bank[95-12*TRANSFORM_WIDTH:0], shift_values};
      end

      assign column_bank[half][column] = bank;
    end
  end

  // ZIG-ZAG WIRING
  logic [11:0] entry [2][64];

  for (genvar half = 0; half < 2; half++) begin : g_wiring
    for (genvar position = 0; position < 64; position++) begin : g_position
      localparam int ROW = int'(ZIGZAG[position]) / 8;
      localparam int COLUMN = int'(ZIGZAG[position]) % 8;
      assign entry[half][position] = column_bank[half][COLUMN][12 * (7 - ROW) +: 12];
    end
  end

  // START AND SYMBOL READS
  for (genvar position = 1; position < 64; position++) begin : g_flag
    assign start_flags[position] = entry[start_half][position][11];
  end

  // The Huffman coder takes a block's DC value, index and staging half in the cycle it starts the block,
  // and start_half has then held for a cycle at least. They are copied every cycle from the half that
  // start_half names, so the coder's DC path starts at a register rather than across the store.
  always_ff @(posedge clk) begin
    start_dc <= entry[start_half][0][10:0];
    start_index <= block_index[start_half];
    start_staging <= block_staging[start_half];
  end

  always_comb begin
    read_value = 11'd0;
    for (int position = 1; position < 64; position++) begin
      read_value = read_value | (entry[read_half][position][10:0] & {11{read_select[position]}});
    end
  end

endmodule
