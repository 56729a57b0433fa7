// Testbench that looks for unknown control outputs after each reset.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real TCLK0_PERIOD = 2.502;
  localparam real TCLK1_PERIOD = 2.498;
  localparam real HCLK_PERIOD = 2.5;
  localparam real RESET_TIME = 40.0;     // 16 cycles of the slowest clock
  localparam real SETTLE_TIME = 200.0;

  // PORTS
  logic        cclk = 1'b0;
  logic        tclk0 = 1'b0;
  logic        tclk1 = 1'b0;
  logic        hclk = 1'b0;
  logic        cclk_rst_n = 1'b0;
  logic        tclk0_rst_n = 1'b0;
  logic        tclk1_rst_n = 1'b0;
  logic        hclk_rst_n = 1'b0;
  logic [15:0] tile0_data = 16'd0;
  logic [15:0] tile1_data = 16'd0;
  logic [1:0]  tile0_ctrl = 2'd0;
  logic [1:0]  tile1_ctrl = 2'd0;
  wire         tile0_credit;
  wire         tile1_credit;
  wire  [63:0] stream_data;
  wire  [7:0]  stream_sideband;
  wire         stream_valid;
  logic        stream_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  voghera_enc dut (
    .tclk0 (tclk0), .tclk0_rst_n (tclk0_rst_n), .tile0_data (tile0_data), .tile0_ctrl (tile0_ctrl),
    .tile0_credit (tile0_credit),
    .tclk1 (tclk1), .tclk1_rst_n (tclk1_rst_n), .tile1_data (tile1_data), .tile1_ctrl (tile1_ctrl),
    .tile1_credit (tile1_credit),
    .cclk (cclk), .cclk_rst_n (cclk_rst_n),
    .stream_data (stream_data), .stream_sideband (stream_sideband), .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .hclk (hclk), .hclk_rst_n (hclk_rst_n), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hwdata (hwdata), .hready (hreadyout), .hreadyout (hreadyout), .hrdata (hrdata),
    .hresp (hresp),
    .scan_enable (scan_enable), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

  // CLOCKS
  // Odd phases and periods, so that the clocks drift against each other. cclk runs at the
  // grade's period, given as +period_ns.
  real cclk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", cclk_period))
      $fatal(1, "RESET_X FAIL no +period_ns given");
    #0.13;
    forever #(cclk_period / 2) cclk = ~cclk;
  end
  initial begin
    #0.41;
    forever #(TCLK0_PERIOD / 2) tclk0 = ~tclk0;
  end
  initial begin
    #1.73;
    forever #(TCLK1_PERIOD / 2) tclk1 = ~tclk1;
  end
  initial begin
    #0.97;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // WATCH
  bit    watching = 1'b0;
  string phase = "power-on reset";
  int    unknown_count = 0;
  int    samples = 0;
  string first_unknown = "";
  int    unknown_of [string];

  function automatic void look(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      unknown_of[name]++;
      if (unknown_count <= 10)
        $display("RESET_X unknown %s = %b at %0.3f ns, %s", name, value, $realtime, phase);
      if (first_unknown == "")
        first_unknown = $sformatf("%s after the %s", name, phase);
    end
  endfunction

  task automatic sample();
    samples++;
    look("stream_valid", {7'd0, stream_valid});
    look("stream_sideband", stream_sideband);
    look("hreadyout", {7'd0, hreadyout});
    look("hresp", {7'd0, hresp});
    look("tile0_credit", {7'd0, tile0_credit});
    look("tile1_credit", {7'd0, tile1_credit});
  endtask

  always @(negedge cclk)
    if (watching)
      sample();

  always @(negedge hclk)
    if (watching)
      sample();

  // SEQUENCE
  // Every reset is held long enough to pass its synchronizer, then the outputs are watched from
  // the last quarter of the hold to the end of the run.
  task automatic pulse(input int which, input string name);
    phase = name;
    case (which)
      0: cclk_rst_n = 1'b0;
      1: tclk0_rst_n = 1'b0;
      2: tclk1_rst_n = 1'b0;
      3: hclk_rst_n = 1'b0;
    endcase
    #(RESET_TIME);
    case (which)
      0: cclk_rst_n = 1'b1;
      1: tclk0_rst_n = 1'b1;
      2: tclk1_rst_n = 1'b1;
      3: hclk_rst_n = 1'b1;
    endcase
    #(SETTLE_TIME);
  endtask

  initial begin
    #(RESET_TIME * 0.75);
    watching = 1'b1;
    #(RESET_TIME * 0.25);
    cclk_rst_n = 1'b1;
    tclk0_rst_n = 1'b1;
    tclk1_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    #(SETTLE_TIME);
    pulse(0, "cclk reset");
    pulse(1, "tclk0 reset");
    pulse(2, "tclk1 reset");
    pulse(3, "hclk reset");
    watching = 1'b0;

    $display("RESET_X samples %0d unknown %0d", samples, unknown_count);
    foreach (unknown_of[name])
      $display("RESET_X %s unknown in %0d samples", name, unknown_of[name]);
    if (samples == 0)
      $display("RESET_X FAIL no samples taken");
    else if (unknown_count != 0)
      $display("RESET_X FAIL %0d unknown samples, first %s", unknown_count, first_unknown);
    else
      $display("RESET_X PASS");
    $finish;
  end

endmodule
