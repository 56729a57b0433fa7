// Testbench that flushes a random pattern through every scan chain of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int   CHAINS = 8;
  localparam int   PATTERN_BITS = 128;
  localparam real  PERIOD = 10.0;

  // PORTS
  logic        clock = 1'b1;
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

  // Every clock port runs the shift clock, as in the shift mode's constraints.
  voghera_enc dut (
    .tclk0 (clock), .tclk0_rst_n (1'b1), .tile0_data (16'd0), .tile0_ctrl (2'd0), .tile0_credit (tile0_credit),
    .tclk1 (clock), .tclk1_rst_n (1'b1), .tile1_data (16'd0), .tile1_ctrl (2'd0), .tile1_credit (tile1_credit),
    .cclk (clock), .cclk_rst_n (1'b1),
    .stream_data (stream_data), .stream_sideband (stream_sideband), .stream_valid (stream_valid),
    .stream_ready (1'b1),
    .hclk (clock), .hclk_rst_n (1'b1), .hsel (1'b0), .haddr (12'd0), .htrans (2'd0), .hwrite (1'b0),
    .hsize (3'd2), .hwdata (32'd0), .hready (1'b1), .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
    .scan_enable (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // CHAINS
  // A chain that starts on falling-edge flops takes its first bit half a cycle early, so its
  // output leads by one cycle.
  int   length [CHAINS];
  int   falling [CHAINS];
  int   delay [CHAINS];
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  int   cycles;

  function automatic bit next_bit(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  // Delay at which the recorded output follows the pattern, or -1
  function automatic int matching_delay(input int chain);
    for (int candidate = 0; candidate + PATTERN_BITS <= cycles; candidate++) begin
      bit match;
      match = 1;
      for (int k = 0; k < PATTERN_BITS && match; k++)
        if (seen[chain][candidate + k] !== (sent[chain][k] ^ length[chain][0]))
          match = 0;
      if (match)
        return candidate;
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int          failures;
    bit          missing;

    missing = 0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("falling%0d=%%d", chain), falling[chain]))
        missing = 1;
      delay[chain] = length[chain] - (falling[chain] > 0 ? 1 : 0);
      if (delay[chain] + PATTERN_BITS > cycles)
        cycles = delay[chain] + PATTERN_BITS;
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 32'h51);
    end
    if (missing) begin
      $display("SCAN FAIL the chain lengths are not given");
      $finish;
    end

    // SHIFT
    for (int m = 0; m < cycles; m++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(state[chain]);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 4);
      clock = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain].push_back(scan_out[chain]);
      #(PERIOD / 4);
      clock = 1'b1;
    end

    // COMPARE
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   wrong;
      int   unknown;
      int   found;
      logic expected;
      logic actual;
      wrong = 0;
      unknown = 0;
      for (int k = 0; k < PATTERN_BITS; k++) begin
        expected = sent[chain][k] ^ length[chain][0];
        actual = seen[chain][delay[chain] + k];
        if ($isunknown(actual))
          unknown++;
        else if (actual !== expected)
          wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out as sent", chain, length[chain], PATTERN_BITS);
      end else begin
        found = matching_delay(chain);
        failures++;
        $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong and %0d unknown; the output %s", chain,
                 length[chain], wrong, PATTERN_BITS, unknown,
                 found < 0 ? "follows the pattern at no delay" :
                             $sformatf("follows the pattern %0d cycles after it went in, %0d expected", found,
                                       delay[chain]));
      end
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
