// Chip-level wrapper that places voghera_enc under the chip's lane port and clock names.
module chip_wrapper (fwd_clk0,
    fwd_clk1,
    chip_lane0_rst_n,
    chip_lane1_rst_n,
    chip_lane0_data,
    chip_lane1_data,
    chip_lane0_ctrl,
    chip_lane1_ctrl,
    chip_lane0_credit,
    chip_lane1_credit,
    cclk,
    cclk_rst_n,
    hclk,
    hclk_rst_n,
    hsel,
    haddr,
    htrans,
    hwrite,
    hsize,
    hready,
    hwdata,
    hreadyout,
    hresp,
    hrdata,
    stream_ready,
    stream_valid,
    stream_data,
    stream_sideband,
    scan_enable,
    test_mode,
    scan_in,
    scan_out);
  // LANES
  input fwd_clk0;
  input fwd_clk1;
  input chip_lane0_rst_n;
  input chip_lane1_rst_n;
  input [15:0] chip_lane0_data;
  input [15:0] chip_lane1_data;
  input [1:0] chip_lane0_ctrl;
  input [1:0] chip_lane1_ctrl;
  output chip_lane0_credit;
  output chip_lane1_credit;

  // CORE, AHB, STREAM AND TEST
  input cclk;
  input cclk_rst_n;
  input hclk;
  input hclk_rst_n;
  input hsel;
  input [11:0] haddr;
  input [1:0] htrans;
  input hwrite;
  input [2:0] hsize;
  input hready;
  input [31:0] hwdata;
  output hreadyout;
  output hresp;
  output [31:0] hrdata;
  input stream_ready;
  output stream_valid;
  output [63:0] stream_data;
  output [7:0] stream_sideband;
  input scan_enable;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  voghera_enc u_enc (.tclk0(fwd_clk0),
    .tclk1(fwd_clk1),
    .tclk0_rst_n(chip_lane0_rst_n),
    .tclk1_rst_n(chip_lane1_rst_n),
    .tile0_data(chip_lane0_data),
    .tile1_data(chip_lane1_data),
    .tile0_ctrl(chip_lane0_ctrl),
    .tile1_ctrl(chip_lane1_ctrl),
    .tile0_credit(chip_lane0_credit),
    .tile1_credit(chip_lane1_credit),
    .cclk(cclk),
    .cclk_rst_n(cclk_rst_n),
    .hclk(hclk),
    .hclk_rst_n(hclk_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .stream_ready(stream_ready),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .stream_sideband(stream_sideband),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
