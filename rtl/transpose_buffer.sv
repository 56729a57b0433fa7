// Ping-pong 8x8 store between the DCT row pass and the column pass.
module transpose_buffer #(
  parameter int TRANSFORM_WIDTH = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_enable,
  output logic                            store_free,
  input  logic                            store_claim,
  input  logic [2:0]                      claim_index,
  input  logic                            claim_staging,
  input  logic                            write_valid,
  input  logic [2:0]                      write_row,
  input  logic                            write_last,
  input  logic [12*TRANSFORM_WIDTH-1:0]   write_values,
  output logic                            column_ready,
  output logic [2:0]                      column_index,
  output logic                            column_staging,
  input  logic [7:0]                      column_select,   // one-hot
  output logic [95:0]                     column_values,   // row y in bits 12y+11:12y
  input  logic                            column_release
);

  // HALF STATE
  logic       claim_pointer;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] read_select;     // one-hot copy of read_pointer for the column multiplexers
  logic [1:0] busy;
  logic [1:0] done;
  logic [2:0] block_index [2];
  logic [1:0] block_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_pointer <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      read_select <= 2'b01;
      busy <= 2'b00;
      done <= 2'b00;
    end else begin
      if (store_claim) begin
        claim_pointer <= ~claim_pointer;
      end
      if (write_valid & write_last) begin
        write_pointer <= ~write_pointer;
      end
      if (column_release) begin
        read_pointer <= ~read_pointer;
        read_select <= {read_select[0], read_select[1]};
      end
      for (int half = 0; half < 2; half++) begin
        if (store_claim & (claim_pointer == half[0])) begin
          busy[half] <= 1'b1;
        end else if (column_release & (read_pointer == half[0])) begin
          busy[half] <= 1'b0;
        end
        if (write_valid & write_last & (write_pointer == half[0])) begin
          done[half] <= 1'b1;
        end else if (column_release & (read_pointer == half[0])) begin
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
  assign column_ready = done[read_pointer];
  assign column_index = block_index[read_pointer];
  assign column_staging = block_staging[read_pointer];

  // ROW BANKS
  // Each row shifts in TRANSFORM_WIDTH outputs at a time, so output k ends in entry 7 - k.
  logic [95:0]                   row_bank [2][8];
  logic [12*TRANSFORM_WIDTH-1:0] shift_values;

  for (genvar lane = 0; lane < TRANSFORM_WIDTH; lane++) begin : g_lane
    assign shift_values[12 * (TRANSFORM_WIDTH - 1 - lane) +: 12] = write_values[12 * lane +: 12];
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic        bank_enable;
      logic        bank_clock;
      logic [95:0] bank;

      assign bank_enable = write_valid & (write_pointer == half[0]) & (write_row == row[2:0]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_enable),
        .gclk        (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        bank <= {bank[95-12*TRANSFORM_WIDTH:0], shift_values};
      end

      assign row_bank[half][row] = bank;
    end
  end

  // COLUMN READ
  logic [11:0] entry [2][8][8];

  for (genvar half = 0; half < 2; half++) begin : g_wiring
    for (genvar row = 0; row < 8; row++) begin : g_row
      for (genvar column = 0; column < 8; column++) begin : g_column
        assign entry[half][column][row] = row_bank[half][row][12 * (7 - column) +: 12];
      end
    end
  end

  always_comb begin
    column_values = '0;
    for (int half = 0; half < 2; half++) begin
      for (int column = 0; column < 8; column++) begin
        for (int row = 0; row < 8; row++) begin
          column_values[12 * row +: 12] = column_values[12 * row +: 12] |
                                          (entry[half][column][row] & {12{read_select[half] & column_select[column]}});
        end
      end
    end
  end

endmodule
