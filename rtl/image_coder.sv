// Baseline DCT image coder: color conversion, transform, quantization and Huffman symbols.
module image_coder #(
  parameter int TRANSFORM_WIDTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        pix_valid,
  input  logic [23:0] pix_data,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic [7:0]  pix_index,
  input  logic        pix_half,
  input  logic        pix_image,
  output logic        image_ready,
  output logic        qt_en,
  output logic [5:0]  qt_addr,
  input  logic [27:0] qt_data,
  output logic        ht_en,
  output logic [7:0]  ht_addr,
  input  logic [63:0] ht_data,
  output logic        sym_valid,
  output logic [5:0]  sym_len,
  output logic [47:0] sym_bits,
  output logic        sym_first,
  output logic        sym_last,
  output logic        sym_half
);

  localparam int LANE_BITS = 12 * TRANSFORM_WIDTH;

  // COLOR CONVERSION TO ROW PASS
  logic [2:0]  head_pairs;
  logic [2:0]  head_index;
  logic        head_staging;
  logic [7:0]  row_select;
  logic [63:0] row_samples;
  logic        head_release;

  color_convert u_color_convert (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_first    (pix_first),
    .pix_last     (pix_last),
    .pix_index    (pix_index),
    .pix_half     (pix_half),
    .pix_image    (pix_image),
    .image_ready  (image_ready),
    .head_pairs   (head_pairs),
    .head_index   (head_index),
    .head_staging (head_staging),
    .row_select   (row_select),
    .row_samples  (row_samples),
    .head_release (head_release)
  );

  // ROW PASS
  logic                 row_store_free;
  logic                 row_claim;
  logic [2:0]           row_claim_index;
  logic                 row_claim_staging;
  logic                 row_result_valid;
  logic [2:0]           row_result_row;
  logic                 row_result_last;
  logic [LANE_BITS-1:0] row_result_values;

  dct_row #(
    .TRANSFORM_WIDTH (TRANSFORM_WIDTH)
  ) u_dct_row (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .head_pairs    (head_pairs),
    .head_index    (head_index),
    .head_staging  (head_staging),
    .row_select    (row_select),
    .row_samples   (row_samples),
    .head_release  (head_release),
    .store_free    (row_store_free),
    .store_claim   (row_claim),
    .claim_index   (row_claim_index),
    .claim_staging (row_claim_staging),
    .result_valid  (row_result_valid),
    .result_row    (row_result_row),
    .result_last   (row_result_last),
    .result_values (row_result_values)
  );

  // TRANSPOSE
  logic        column_ready;
  logic [2:0]  column_index;
  logic        column_staging;
  logic [7:0]  column_select;
  logic [95:0] column_values;
  logic        column_release;

  transpose_buffer #(
    .TRANSFORM_WIDTH (TRANSFORM_WIDTH)
  ) u_transpose_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .store_free     (row_store_free),
    .store_claim    (row_claim),
    .claim_index    (row_claim_index),
    .claim_staging  (row_claim_staging),
    .write_valid    (row_result_valid),
    .write_row      (row_result_row),
    .write_last     (row_result_last),
    .write_values   (row_result_values),
    .column_ready   (column_ready),
    .column_index   (column_index),
    .column_staging (column_staging),
    .column_select  (column_select),
    .column_values  (column_values),
    .column_release (column_release)
  );

  // COLUMN PASS
  logic                 zigzag_free;
  logic                 zigzag_claim;
  logic [2:0]           zigzag_claim_index;
  logic                 zigzag_claim_staging;
  logic                 lookup_valid;
  logic [5:0]           lookup_address;
  logic                 coefficient_valid;
  logic [LANE_BITS-1:0] coefficients;
  logic [2:0]           coefficient_column;
  logic                 coefficient_last;

  dct_column #(
    .TRANSFORM_WIDTH (TRANSFORM_WIDTH)
  ) u_dct_column (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_enable        (scan_enable),
    .column_ready       (column_ready),
    .column_index       (column_index),
    .column_staging     (column_staging),
    .column_select      (column_select),
    .column_values      (column_values),
    .column_release     (column_release),
    .store_free         (zigzag_free),
    .store_claim        (zigzag_claim),
    .claim_index        (zigzag_claim_index),
    .claim_staging      (zigzag_claim_staging),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .coefficient_valid  (coefficient_valid),
    .coefficients       (coefficients),
    .coefficient_column (coefficient_column),
    .coefficient_last   (coefficient_last)
  );

  // QUANTIZATION
  logic                 value_valid;
  logic [LANE_BITS-1:0] values;
  logic [2:0]           value_column;
  logic                 value_last;

  quantizer #(
    .TRANSFORM_WIDTH (TRANSFORM_WIDTH)
  ) u_quantizer (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .qt_en              (qt_en),
    .qt_addr            (qt_addr),
    .qt_data            (qt_data),
    .coefficient_valid  (coefficient_valid),
    .coefficients       (coefficients),
    .coefficient_column (coefficient_column),
    .coefficient_last   (coefficient_last),
    .value_valid        (value_valid),
    .values             (values),
    .value_column       (value_column),
    .value_last         (value_last)
  );

  // ZIG-ZAG STORE
  logic        start_half;
  logic        start_ready;
  logic [2:0]  start_index;
  logic        start_staging;
  logic [63:1] start_flags;
  logic [10:0] start_dc;
  logic        read_half;
  logic [63:1] read_select;
  logic [10:0] read_value;
  logic        read_release;

  zigzag_buffer #(
    .TRANSFORM_WIDTH (TRANSFORM_WIDTH)
  ) u_zigzag_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .store_free    (zigzag_free),
    .store_claim   (zigzag_claim),
    .claim_index   (zigzag_claim_index),
    .claim_staging (zigzag_claim_staging),
    .value_valid   (value_valid),
    .values        (values),
    .value_column  (value_column),
    .value_last    (value_last),
    .start_half    (start_half),
    .start_ready   (start_ready),
    .start_index   (start_index),
    .start_staging (start_staging),
    .start_flags   (start_flags),
    .start_dc      (start_dc),
    .read_half     (read_half),
    .read_select   (read_select),
    .read_value    (read_value),
    .read_release  (read_release)
  );

  // HUFFMAN CODING
  huffman_coder u_huffman_coder (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_half    (start_half),
    .start_ready   (start_ready),
    .start_index   (start_index),
    .start_staging (start_staging),
    .start_flags   (start_flags),
    .start_dc      (start_dc),
    .read_half     (read_half),
    .read_select   (read_select),
    .read_value    (read_value),
    .read_release  (read_release),
    .ht_en         (ht_en),
    .ht_addr       (ht_addr),
    .ht_data       (ht_data),
    .sym_valid     (sym_valid),
    .sym_len       (sym_len),
    .sym_bits      (sym_bits),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_half      (sym_half)
  );

endmodule
