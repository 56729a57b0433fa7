// Column pass of the 8x8 forward DCT, TRANSFORM_WIDTH coefficients a cycle.
module dct_column #(
  parameter int TRANSFORM_WIDTH = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_enable,
  input  logic                            column_ready,
  input  logic [2:0]                      column_index,
  input  logic                            column_staging,
  output logic [2:0]                      column_address,
  input  logic [95:0]                     column_values,
  output logic                            column_release,
  input  logic                            store_free,
  output logic                            store_claim,
  output logic [2:0]                      claim_index,
  output logic                            claim_staging,
  output logic                            lookup_valid,
  output logic [5:0]                      lookup_address,
  output logic                            coefficient_valid,
  output logic [12*TRANSFORM_WIDTH-1:0]   coefficients,     // lane j is v = phase x width + j
  output logic [2:0]                      coefficient_column,
  output logic                            coefficient_last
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
  logic [2:0]            column;
  logic [PHASE_BITS-1:0] phase;
  logic                  block_start;
  logic                  issue;
  logic                  column_load;
  logic                  block_chroma;
  logic                  issue_chroma;

  assign block_start = (column == 3'd0) & (phase == '0);
  assign issue = ~block_start | (column_ready & store_free);
  assign column_load = issue & (phase == '0);
  assign column_address = column;
  assign column_release = column_load & (column == 3'd7);
  assign store_claim = issue & block_start;
  assign claim_index = column_index;
  assign claim_staging = column_staging;
  assign issue_chroma = block_start ? column_index[2] : block_chroma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 3'd0;
      phase <= '0;
    end else if (issue) begin
      phase <= phase + 1'b1;
      if (phase == LAST_PHASE) begin
        column <= column + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_claim) begin
      block_chroma <= column_index[2];
    end
  end

  // COLUMN REGISTER
  logic               column_clock;
  logic signed [11:0] sample [8];

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load),
    .test_enable (scan_enable),
    .gclk        (column_clock)
  );

  always_ff @(posedge column_clock) begin
    for (int y = 0; y < 8; y++) begin
      sample[y] <= column_values[12 * y +: 12];
    end
  end

  // PIPELINE CONTROL
  logic                  operand_valid;
  logic [PHASE_BITS-1:0] operand_phase;
  logic [2:0]            operand_column;
  logic                  operand_last;
  logic                  operand_chroma;
  logic                  product_valid;
  logic [PHASE_BITS-1:0] product_phase;
  logic [2:0]            product_column;
  logic                  product_last;
  logic                  product_chroma;
  logic                  sum_valid;
  logic [1:0]            sum_pair;
  logic [2:0]            sum_column;
  logic                  sum_last;
  logic                  sum_chroma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      coefficient_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      coefficient_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_phase <= phase;
    operand_column <= column;
    operand_last <= (column == 3'd7) & (phase == LAST_PHASE);
    operand_chroma <= issue_chroma;
    product_phase <= operand_phase;
    product_column <= operand_column;
    product_last <= operand_last;
    product_chroma <= operand_chroma;
    sum_pair <= product_phase[PHASE_BITS-1 -: 2];
    sum_column <= product_column;
    sum_last <= product_last;
    sum_chroma <= product_chroma;
    coefficient_column <= sum_column;
    coefficient_last <= sum_last;
  end

  // TABLE LOOKUP
  // The reciprocal word is read while the sums are formed, so it arrives with the coefficients.
  assign lookup_valid = sum_valid;
  assign lookup_address = {sum_chroma, sum_column, sum_pair};

  // BUTTERFLY
  logic               fold_minus;
  logic signed [13:0] folded [2];
  logic signed [12:0] difference [4];

  assign fold_minus = operand_phase[PHASE_BITS-2];
  assign folded[0] = fold_minus ? (14'(sample[0]) + 14'(sample[7]) - 14'(sample[3]) - 14'(sample[4]))
                                : (14'(sample[0]) + 14'(sample[7]) + 14'(sample[3]) + 14'(sample[4]));
  assign folded[1] = fold_minus ? (14'(sample[1]) + 14'(sample[6]) - 14'(sample[2]) - 14'(sample[5]))
                                : (14'(sample[1]) + 14'(sample[6]) + 14'(sample[2]) + 14'(sample[5]));

  for (genvar y = 0; y < 4; y++) begin : g_difference
    assign difference[y] = 13'(sample[y]) - 13'(sample[7 - y]);
  end

  // OPERANDS, PRODUCTS AND SUMS
  logic signed [25:0] sum [TRANSFORM_WIDTH];

  if (TRANSFORM_WIDTH == 2) begin : g_two_lanes
    logic signed [13:0] even_operand [2];
    logic signed [12:0] odd_operand [4];
    logic signed [24:0] even_product [2];
    logic signed [24:0] odd_product [4];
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
          even_product[i] <= 25'(even_operand[i]) * 25'(COEFFICIENT[even_output][i]);
        end
        for (int i = 0; i < 4; i++) begin
          odd_product[i] <= 25'(odd_operand[i]) * 25'(COEFFICIENT[odd_output][i]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        sum[0] <= 26'(even_product[0]) + 26'(even_product[1]) + 26'sd8192;
        sum[1] <= 26'(odd_product[0]) + 26'(odd_product[1]) + 26'(odd_product[2]) + 26'(odd_product[3]) + 26'sd8192;
      end
    end
  end else begin : g_one_lane
    logic signed [13:0] operand [4];
    logic signed [24:0] product [4];

    always_ff @(posedge clk) begin
      if (operand_valid) begin
        operand[0] <= operand_phase[0] ? 14'(difference[0]) : folded[0];
        operand[1] <= operand_phase[0] ? 14'(difference[1]) : folded[1];
        operand[2] <= 14'(difference[2]);
        operand[3] <= 14'(difference[3]);
      end
    end

    always_ff @(posedge clk) begin
      if (product_valid) begin
        for (int i = 0; i < 4; i++) begin
          product[i] <= 25'(operand[i]) * 25'(COEFFICIENT[product_phase][i]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        sum[0] <= 26'(product[0]) + 26'(product[1]) + 26'(product[2]) + 26'(product[3]) + 26'sd8192;
      end
    end
  end

  // OUTPUT
  for (genvar lane = 0; lane < TRANSFORM_WIDTH; lane++) begin : g_coefficient
    assign coefficients[12 * lane +: 12] = sum[lane][25:14];
  end

endmodule
