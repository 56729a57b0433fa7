// Testbench that loads every scan chain, captures with every clock and with each alone, and unloads.
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int   CHAINS = 8;
  localparam real  PERIOD = 10.0;

  // PORTS
  logic        clock = 1'b1;
  logic [3:0]  pulsed = 4'b1111;  // hclk, cclk, tclk1, tclk0
  wire         tclk0 = clock | ~pulsed[0];
  wire         tclk1 = clock | ~pulsed[1];
  wire         cclk = clock | ~pulsed[2];
  wire         hclk = clock | ~pulsed[3];
  logic        scan_enable = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         tile0_credit;
  wire         tile1_credit;
  wire  [63:0] stream_data;
  wire  [7:0]  stream_sideband;
  wire         stream_valid;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;

  // Every clock port runs the test clock, test_mode stays 1 and no reset is applied. In a capture
  // of one clock the others stay high, where every shift cycle leaves them. Held low they would
  // fall into the falling-edge flops and rise again before the unload.
  voghera_enc dut (
    .tclk0 (tclk0), .tclk0_rst_n (1'b1), .tile0_data (16'd0), .tile0_ctrl (2'd0), .tile0_credit (tile0_credit),
    .tclk1 (tclk1), .tclk1_rst_n (1'b1), .tile1_data (16'd0), .tile1_ctrl (2'd0), .tile1_credit (tile1_credit),
    .cclk (cclk), .cclk_rst_n (1'b1),
    .stream_data (stream_data), .stream_sideband (stream_sideband), .stream_valid (stream_valid),
    .stream_ready (1'b1),
    .hclk (hclk), .hclk_rst_n (1'b1), .hsel (1'b0), .haddr (12'd0), .htrans (2'd0), .hwrite (1'b0),
    .hsize (3'd2), .hwdata (32'd0), .hready (1'b1), .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
    .scan_enable (scan_enable), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // The check writes these tasks for each netlist. They make unknown the state that the load
  // does not set, and print the value of every net.
  `include "scan_capture_state.svh"

  function automatic bit next_bit(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  // A test clock cycle drives the inputs at a quarter, falls at half, samples the outputs at
  // three quarters and rises at the end.
  task automatic shift_cycle(inout logic [31:0] state [CHAINS], ref logic seen [CHAINS][$], input bit drive);
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = drive ? next_bit(state[chain]) : 1'b0;
    #(PERIOD / 4);
    clock = 1'b0;
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain].push_back(scan_out[chain]);
    #(PERIOD / 4);
    clock = 1'b1;
  endtask

  // One load, capture and unload. The run is named after the clock that it pulses in the capture
  // cycle, or "all".
  task automatic capture_run(input string name, input logic [3:0] clocks, input int cycles, input int pattern);
    logic [31:0] state [CHAINS];
    logic        sent [CHAINS][$];
    logic        seen [CHAINS][$];

    $display("CAPTURE run %s", name);
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h2545_F491 ^ (chain * 32'h0101_0101 + 32'h3B) ^ (pattern * 32'h9E37_79B9);

    // SHIFT IN
    // Flops outside the chains take X at the last load edges, as the test program cannot set them.
    for (int m = 0; m < cycles; m++) begin
      if (m == cycles - 1)
        fork
          begin
            #(PERIOD / 4);
            forget_flops(1'b1);
          end
        join_none
      shift_cycle(state, seen, 1'b1);
      for (int chain = 0; chain < CHAINS; chain++)
        sent[chain].push_back(scan_in[chain]);
    end

    // CAPTURE
    // The nets are sampled before each edge and after the capture.
    #(PERIOD / 8);
    forget_flops(1'b0);
    forget_memories(1'b1);
    #(PERIOD / 8);
    scan_enable = 1'b0;
    scan_in = 8'd0;
    pulsed = clocks;
    #(PERIOD / 8);
    sample_nets("fall");
    #(PERIOD / 8);
    clock = 1'b0;
    #(PERIOD * 3 / 8);
    sample_nets("rise");
    #(PERIOD / 8);
    clock = 1'b1;
    #(PERIOD / 8);
    sample_nets("after");
    forget_memories(1'b0);
    scan_enable = 1'b1;
    pulsed = 4'b1111;

    // SHIFT OUT
    foreach (seen[chain])
      seen[chain].delete();
    for (int m = 0; m < cycles; m++)
      shift_cycle(state, seen, 1'b0);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("CAPTURE sent %0d ", chain);
      foreach (sent[chain][m])
        $write("%b", sent[chain][m]);
      $write("\nCAPTURE seen %0d ", chain);
      foreach (seen[chain][m])
        $write("%b", seen[chain][m]);
      $write("\n");
    end
    $display("CAPTURE done %0d cycles", cycles);
  endtask

  // Every clock first, then each clock alone, with the same load
  initial begin
    int cycles;
    int pattern;

    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("CAPTURE FAIL the shift length is not given");
      $finish;
    end
    if (!$value$plusargs("pattern=%d", pattern))
      pattern = 0;

    capture_run("all", 4'b1111, cycles, pattern);
    capture_run("cclk", 4'b0100, cycles, pattern);
    capture_run("tclk0", 4'b0001, cycles, pattern);
    capture_run("tclk1", 4'b0010, cycles, pattern);
    capture_run("hclk", 4'b1000, cycles, pattern);
    $finish;
  end

endmodule
