// Row pass of the 8x8 forward DCT, TRANSFORM_WIDTH outputs a cycle.
module dct_row #(
  parameter int TRANSFORM_WIDTH = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_enable,
  input  logic [2:0]                      head_pairs,
  input  logic [2:0]                      head_index,
  input  logic                            head_staging,
  output logic [2:0]                      row_address,
  input  logic [63:0]                     row_samples,
  output logic                            head_release,
  input  logic                            store_free,
  output logic                            store_claim,
  output logic [2:0]                      claim_index,
  output logic                            claim_staging,
  output logic                            result_valid,
  output logic [2:0]                      result_row,
  output logic                            result_last,
  output logic [12*TRANSFORM_WIDTH-1:0]   result_values   // lane j is output k = phase x width + j
);

  localparam int PHASE_BITS = (TRANSFORM_WIDTH == 2) ? 2 : 3;
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = '1;

  // Even outputs use the folded pairs (e0 + e3, e1 + e2) or (e0 - e3, e1 - e2), odd outputs the differences.
  localparam logic signed [11:0] COEFFICIENT [8][4] = '{
    '{12'sd1448,  12'sd1448,  12'sd0,     12'sd0},
    '{12'sd2009,  12'sd1703,  12'sd1138,  12'sd400},
    '{12'sd1892,  12'sd784,   12'sd0,     12'sd0},
    '{12'sd1703, -12'sd400,  -12'sd2009, -12'sd1138},
    '{12'sd1448, -12'sd1448,  12'sd0,     12'sd0},
    '{12'sd1138, -12'sd2009,  12'sd400,   12'sd1703},
    '{12'sd784,  -12'sd1892,  12'sd0,     12'sd0},
    '{12'sd400,  -12'sd1138,  12'sd1703, -12'sd2009}
  };

  // SEQUENCER
  logic [2:0]            row;
  logic [PHASE_BITS-1:0] phase;
  logic                  row_start;
  logic                  row_available;
  logic                  issue;

  assign row_start = phase == '0;
  assign row_available = (head_pairs > {1'b0, row[2:1]}) & ((row != 3'd0) | store_free);
  assign issue = ~row_start | row_available;
  assign row_address = row;
  assign head_release = row_start & row_available & (row == 3'd7);
  assign store_claim = row_start & row_available & (row == 3'd0);
  assign claim_index = head_index;
  assign claim_staging = head_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 3'd0;
      phase <= '0;
    end else if (issue) begin
      phase <= phase + 1'b1;
      if (phase == LAST_PHASE) begin
        row <= row + 3'd1;
      end
    end
  end

  // ROW REGISTER
  logic              row_load;
  logic              row_clock;
  logic signed [7:0] sample [8];

  assign row_load = row_start & row_available;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_enable),
    .gclk        (row_clock)
  );

  always_ff @(posedge row_clock) begin
    for (int x = 0; x < 8; x++) begin
      sample[x] <= row_samples[8 * x +: 8];
    end
  end

  // PIPELINE CONTROL
  logic                  operand_valid;
  logic [PHASE_BITS-1:0] operand_phase;
  logic [2:0]            operand_row;
  logic                  operand_last;
  logic                  product_valid;
  logic [PHASE_BITS-1:0] product_phase;
  logic [2:0]            product_row;
  logic                  product_last;
  logic                  sum_valid;
  logic [2:0]            sum_row;
  logic                  sum_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_phase <= phase;
    operand_row <= row;
    operand_last <= (row == 3'd7) & (phase == LAST_PHASE);
    product_phase <= operand_phase;
    product_row <= operand_row;
    product_last <= operand_last;
    sum_row <= product_row;
    sum_last <= product_last;
    result_row <= sum_row;
    result_last <= sum_last;
  end

  // BUTTERFLY
  logic              fold_minus;
  logic signed [9:0] folded [2];
  logic signed [8:0] difference [4];

  assign fold_minus = operand_phase[PHASE_BITS-2];
  assign folded[0] = fold_minus ? (10'(sample[0]) + 10'(sample[7]) - 10'(sample[3]) - 10'(sample[4]))
                                : (10'(sample[0]) + 10'(sample[7]) + 10'(sample[3]) + 10'(sample[4]));
  assign folded[1] = fold_minus ? (10'(sample[1]) + 10'(sample[6]) - 10'(sample[2]) - 10'(sample[5]))
                                : (10'(sample[1]) + 10'(sample[6]) + 10'(sample[2]) + 10'(sample[5]));

  for (genvar x = 0; x < 4; x++) begin : g_difference
    assign difference[x] = 9'(sample[x]) - 9'(sample[7 - x]);
  end

  // OPERANDS, PRODUCTS AND SUMS
  logic signed [21:0] sum [TRANSFORM_WIDTH];

  if (TRANSFORM_WIDTH == 2) begin : g_two_lanes
    logic signed [9:0]  even_operand [2];
    logic signed [8:0]  odd_operand [4];
    logic signed [20:0] even_product [2];
    logic signed [20:0] odd_product [4];
    logic [2:0]         even_output;
    logic [2:0]         odd_output;

    always_ff @(posedge clk) begin
      if (operand_valid) begin
        even_operand <= folded;
        odd_operand <= difference;
      end
    end

    assign even_output = {product_phase, 1'b0};
    assign odd_output = {product_phase, 1'b1};

    always_ff @(posedge clk) begin
      if (product_valid) begin
        for (int i = 0; i < 2; i++) begin
          even_product[i] <= 21'(even_operand[i]) * 21'(COEFFICIENT[even_output][i]);
        end
        for (int i = 0; i < 4; i++) begin
          odd_product[i] <= 21'(odd_operand[i]) * 21'(COEFFICIENT[odd_output][i]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        sum[0] <= 22'(even_product[0]) + 22'(even_product[1]) + 22'sd512;
        sum[1] <= 22'(odd_product[0]) + 22'(odd_product[1]) + 22'(odd_product[2]) + 22'(odd_product[3]) + 22'sd512;
      end
    end
  end else begin : g_one_lane
    logic signed [9:0]  operand [4];
    logic signed [20:0] product [4];

    always_ff @(posedge clk) begin
      if (operand_valid) begin
        operand[0] <= operand_phase[0] ? 10'(difference[0]) : folded[0];
        operand[1] <= operand_phase[0] ? 10'(difference[1]) : folded[1];
        operand[2] <= 10'(difference[2]);
        operand[3] <= 10'(difference[3]);
      end
    end

    always_ff @(posedge clk) begin
      if (product_valid) begin
        for (int i = 0; i < 4; i++) begin
          product[i] <= 21'(operand[i]) * 21'(COEFFICIENT[product_phase][i]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        sum[0] <= 22'(product[0]) + 22'(product[1]) + 22'(product[2]) + 22'(product[3]) + 22'sd512;
      end
    end
  end

  // OUTPUT
  for (genvar lane = 0; lane < TRANSFORM_WIDTH; lane++) begin : g_result
    assign result_values[12 * lane +: 12] = sum[lane][21:10];
  end

endmodule
