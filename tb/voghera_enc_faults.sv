`timescale 1ns/1ps

module voghera_enc (
  input  logic        tclk0,
  input  logic        tclk0_rst_n,
  input  logic [15:0] tile0_data,
  input  logic [1:0]  tile0_ctrl,
  output logic        tile0_credit,
  input  logic        tclk1,
  input  logic        tclk1_rst_n,
  input  logic [15:0] tile1_data,
  input  logic [1:0]  tile1_ctrl,
  output logic        tile1_credit,
  input  logic        cclk,
  input  logic        cclk_rst_n,
  output logic [63:0] stream_data,
  output logic [7:0]  stream_sideband,
  output logic        stream_valid,
  input  logic        stream_ready,
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Wraps a renamed copy of the design and damages its ports as +fault=NAME asks, so that each
  // check of the testbench can be seen to fail.
  string fault;
  initial
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

  // CORE
  logic        core_credit [2];
  logic [63:0] core_data;
  logic [7:0]  core_sideband;
  logic        core_valid;
  logic        core_ready;
  logic        core_hreadyout;
  logic [31:0] core_hrdata;
  logic        core_hresp;

  voghera_enc_core core (
    .tclk0 (tclk0), .tclk0_rst_n (tclk0_rst_n), .tile0_data (tile0_data), .tile0_ctrl (tile0_ctrl),
    .tile0_credit (core_credit[0]),
    .tclk1 (tclk1), .tclk1_rst_n (tclk1_rst_n), .tile1_data (tile1_data), .tile1_ctrl (tile1_ctrl),
    .tile1_credit (core_credit[1]),
    .cclk (cclk), .cclk_rst_n (cclk_rst_n),
    .stream_data (core_data), .stream_sideband (core_sideband), .stream_valid (core_valid),
    .stream_ready (core_ready),
    .hclk (hclk), .hclk_rst_n (hclk_rst_n), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hwdata (hwdata), .hready (hready), .hreadyout (core_hreadyout), .hrdata (core_hrdata),
    .hresp (core_hresp),
    .scan_enable (scan_enable), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

  // STREAM
  int   tiles_taken;
  int   word_index;
  int   wait_cycles;
  bit   hiding;
  bit   hide_next;
  logic [63:0] data_flip;
  logic [7:0]  sideband_flip;
  logic        valid_force_low;
  logic        valid_force_high;

  initial begin
    tiles_taken = 0;
    word_index = 0;
    wait_cycles = 0;
    hiding = 0;
  end

  always @(posedge cclk) begin
    if (core_valid && core_ready) begin
      if (core_sideband[0]) begin
        word_index = 1;
        hiding = fault == "lose_tile" && tiles_taken == 4;
      end else begin
        word_index++;
      end
      if (core_sideband[1]) begin
        tiles_taken++;
        hiding = 0;
      end
    end
    wait_cycles = (core_valid && !stream_ready) ? wait_cycles + 1 : 0;
  end

  always_comb begin
    data_flip = 64'd0;
    sideband_flip = 8'd0;
    valid_force_low = 0;
    valid_force_high = 0;
    hide_next = 0;
    if (fault == "payload" && tiles_taken == 6 && !core_sideband[0] && word_index == 2)
      data_flip[0] = 1;
    if (fault == "header_head" && tiles_taken == 5 && core_sideband[0])
      data_flip[36] = 1;
    if (fault == "last" && tiles_taken == 3 && core_sideband[1])
      sideband_flip[1] = 1;
    if (fault == "sequence" && tiles_taken >= 7)
      sideband_flip[3] = 1;
    if (fault == "hold_change" && wait_cycles == 3)
      data_flip[7] = 1;
    if (fault == "hold_drop" && wait_cycles == 3)
      valid_force_low = 1;
    if (fault == "lose_tile" && core_valid && ((tiles_taken == 4 && core_sideband[0]) || hiding))
      hide_next = 1;
    if (fault == "valid_in_reset" && !cclk_rst_n && $realtime > 1000.0)
      valid_force_high = 1;
    if (fault == "stall_stream" && tiles_taken >= 10)
      valid_force_low = 1;
  end

  assign stream_data = core_data ^ data_flip;
  assign stream_sideband = core_sideband ^ sideband_flip;
  assign stream_valid = (core_valid && !valid_force_low && !hide_next) || valid_force_high;
  assign core_ready = (stream_ready && !valid_force_low) || hide_next;

  // CREDITS
  logic credit_mask [2];
  real  lane0_release;
  int   credit_changes;

  initial begin
    credit_mask[0] = 0;
    credit_mask[1] = 0;
    lane0_release = 0.0;
    credit_changes = 0;
  end

  always @(posedge tclk0_rst_n)
    lane0_release = $realtime;

  logic credit_out [2];

  always @(core_credit[0]) begin
    credit_changes++;
    if (fault == "lost_credit" && credit_changes == 9)
      credit_mask[0] = ~credit_mask[0];
    if (fault == "close_credit" && credit_changes == 9)
      credit_mask[0] <= #2.7 ~credit_mask[0];
    credit_out[0] = core_credit[0] ^ credit_mask[0];
  end

  logic [599:0] credit_delay;

  initial
    credit_delay = 600'd0;

  always @(posedge cclk)
    credit_delay <= {credit_delay[598:0], core_credit[0]};

  always @(credit_mask[0])
    credit_out[0] = core_credit[0] ^ credit_mask[0];

  always @(core_credit[1] or credit_mask[1])
    credit_out[1] = core_credit[1] ^ credit_mask[1];

  initial
    if (fault == "extra_credit") begin
      #9000.3;
      credit_mask[1] = ~credit_mask[1];
    end

  always @(posedge tclk0_rst_n)
    if (fault == "early_credit" && $realtime > 1000.0)
      credit_mask[0] <= #20.0 ~credit_mask[0];

  assign tile0_credit = fault == "slow_credit" ? credit_delay[599] : credit_out[0];
  assign tile1_credit = credit_out[1];

  // AHB
  logic       read_sent;

  initial
    read_sent = 0;

  always @(posedge hclk)
    if (hsel && hready && htrans[1])
      read_sent <= !hwrite && haddr == 12'h024;

  assign hrdata = core_hrdata ^ ((fault == "read_data" && read_sent) ? 32'h0000_0100 : 32'd0);
  assign hresp = core_hresp;
  assign hreadyout = core_hreadyout || (fault == "single_error" && core_hresp);

endmodule
