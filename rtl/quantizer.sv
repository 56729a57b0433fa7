// Quantization of DCT coefficients by reciprocals from the quantization table.
module quantizer #(
  parameter int TRANSFORM_WIDTH = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            lookup_valid,
  input  logic [5:0]                      lookup_address,
  output logic                            qt_en,
  output logic [5:0]                      qt_addr,
  input  logic [27:0]                     qt_data,
  input  logic                            coefficient_valid,
  input  logic [12*TRANSFORM_WIDTH-1:0]   coefficients,
  input  logic [2:0]                      coefficient_column,
  input  logic                            coefficient_last,
  output logic                            value_valid,
  output logic [12*TRANSFORM_WIDTH-1:0]   values,        // per lane {nonzero, sign, magnitude[9:0]}
  output logic [2:0]                      value_column,
  output logic                            value_last
);

  // TABLE READ
  // The column pass registers the address one cycle before its coefficients.
  assign qt_en = lookup_valid;
  assign qt_addr = lookup_address;

  // PIPELINE CONTROL
  logic       magnitude_valid;
  logic [2:0] magnitude_column;
  logic       magnitude_last;
  logic       scaled_valid;
  logic [2:0] scaled_column;
  logic       scaled_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      scaled_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      magnitude_valid <= coefficient_valid;
      scaled_valid <= magnitude_valid;
      value_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_column <= coefficient_column;
    magnitude_last <= coefficient_last;
    scaled_column <= magnitude_column;
    scaled_last <= magnitude_last;
    value_column <= scaled_column;
    value_last <= scaled_last;
  end

  // RECIPROCALS
  // Lane j of a two-wide pass takes field j of the word. A one-wide pass reads each word twice, even v first.
  logic [13:0] reciprocal [TRANSFORM_WIDTH];

  if (TRANSFORM_WIDTH == 2) begin : g_two_fields
    always_ff @(posedge clk) begin
      if (coefficient_valid) begin
        reciprocal[0] <= qt_data[13:0];
        reciprocal[1] <= qt_data[27:14];
      end
    end
  end else begin : g_one_field
    logic odd_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        odd_row <= 1'b0;
      end else if (coefficient_valid) begin
        odd_row <= ~odd_row;
      end
    end

    always_ff @(posedge clk) begin
      if (coefficient_valid) begin
        reciprocal[0] <= odd_row ? qt_data[27:14] : qt_data[13:0];
      end
    end
  end

  // LANES
  for (genvar lane = 0; lane < TRANSFORM_WIDTH; lane++) begin : g_lane
    logic signed [11:0] coefficient;
    logic [10:0]        magnitude;
    logic               magnitude_sign;
    logic [11:0]        scaled;
    logic               scaled_sign;
    logic [9:0]         clamped;

    assign coefficient = coefficients[12 * lane +: 12];

    always_ff @(posedge clk) begin
      if (coefficient_valid) begin
        magnitude <= coefficient[11] ? 11'(-coefficient) : 11'(coefficient);
        magnitude_sign <= coefficient[11];
      end
    end

    always_ff @(posedge clk) begin
      if (magnitude_valid) begin
        scaled <= 12'((25'(magnitude) * 25'(reciprocal[lane]) + 25'd4096) >> 13);
        scaled_sign <= magnitude_sign;
      end
    end

    assign clamped = (scaled[11:10] != 2'b00) ? 10'd1023 : scaled[9:0];

    always_ff @(posedge clk) begin
      if (scaled_valid) begin
        values[12 * lane +: 12] <= {clamped != 10'd0, scaled_sign, clamped};
      end
    end
  end

endmodule
