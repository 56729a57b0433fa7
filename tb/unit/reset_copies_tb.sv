// Unit bench of the block's synchronized reset copies, asserted and released between clock edges.
`timescale 1ns/1fs
module reset_copies_tb;

  localparam int TRIALS = 16;           // offsets across the period of the input's own clock
  localparam real HOLD_TIME = 14.0;     // five edges of the slowest clock
  localparam real SETTLE_TIME = 14.0;
  localparam int LATENCY = 2;           // rising edges from an input change to its copies

  // PORTS
  logic        cclk = 1'b0;
  logic        tclk0 = 1'b0;
  logic        tclk1 = 1'b0;
  logic        hclk = 1'b0;
  logic        cclk_rst_n = 1'b0;
  logic        tclk0_rst_n = 1'b0;
  logic        tclk1_rst_n = 1'b0;
  logic        hclk_rst_n = 1'b0;
  wire         tile0_credit;
  wire         tile1_credit;
  wire  [63:0] stream_data;
  wire  [7:0]  stream_sideband;
  wire         stream_valid;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [7:0]  scan_out;

  voghera_enc dut (
    .tclk0 (tclk0), .tclk0_rst_n (tclk0_rst_n), .tile0_data (16'd0), .tile0_ctrl (2'd0),
    .tile0_credit (tile0_credit),
    .tclk1 (tclk1), .tclk1_rst_n (tclk1_rst_n), .tile1_data (16'd0), .tile1_ctrl (2'd0),
    .tile1_credit (tile1_credit),
    .cclk (cclk), .cclk_rst_n (cclk_rst_n),
    .stream_data (stream_data), .stream_sideband (stream_sideband), .stream_valid (stream_valid),
    .stream_ready (1'b1),
    .hclk (hclk), .hclk_rst_n (hclk_rst_n), .hsel (1'b0), .haddr (12'd0), .htrans (2'd0),
    .hwrite (1'b0), .hsize (3'd2), .hwdata (32'd0), .hready (1'b1), .hreadyout (hreadyout),
    .hrdata (hrdata), .hresp (hresp),
    .scan_enable (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // CLOCKS
  // Every edge falls on a whole 10 fs, and every reset change 3 fs past one, so no reset input
  // changes on a clock edge. cclk runs at each grade in turn.
  typedef enum int {CCLK, TCLK0, TCLK1, HCLK} clock_t;
  localparam int CLOCKS = 4;

  real     half_period [CLOCKS] = '{0.4, 1.25, 1.25, 1.25};
  realtime last_rise [CLOCKS];
  int      rises [CLOCKS] = '{0, 0, 0, 0};

  initial begin
    #0.13;
    forever #(half_period[CCLK]) cclk = ~cclk;
  end
  initial begin
    #0.41;
    forever #(half_period[TCLK0]) tclk0 = ~tclk0;
  end
  initial begin
    #1.73;
    forever #(half_period[TCLK1]) tclk1 = ~tclk1;
  end
  initial begin
    #0.97;
    forever #(half_period[HCLK]) hclk = ~hclk;
  end

  always @(posedge cclk) begin last_rise[CCLK] = $realtime; rises[CCLK]++; end
  always @(posedge tclk0) begin last_rise[TCLK0] = $realtime; rises[TCLK0]++; end
  always @(posedge tclk1) begin last_rise[TCLK1] = $realtime; rises[TCLK1]++; end
  always @(posedge hclk) begin last_rise[HCLK] = $realtime; rises[HCLK]++; end

  // COPIES
  // Each synchronized copy with its own clock and the reset input that drives it
  typedef enum int {CCLK_RST, TCLK0_RST, TCLK1_RST, HCLK_RST} input_t;
  localparam int INPUTS = 4;
  localparam int COPIES = 9;
  localparam string INPUT_NAME [INPUTS] = '{"cclk_rst_n", "tclk0_rst_n", "tclk1_rst_n", "hclk_rst_n"};
  localparam string COPY_NAME [COPIES] = '{
    "rst_n", "tclk_rst_n[0]", "tclk_rst_n[1]", "hrst_n", "lane_rst_n[0]", "lane_rst_n[1]",
    "rx_hold_n[0]", "rx_hold_n[1]", "core_rst_hclk_n"};
  localparam clock_t COPY_CLOCK [COPIES] = '{CCLK, TCLK0, TCLK1, HCLK, CCLK, CCLK, TCLK0, TCLK1, HCLK};
  localparam input_t COPY_INPUT [COPIES] = '{
    CCLK_RST, TCLK0_RST, TCLK1_RST, HCLK_RST, TCLK0_RST, TCLK1_RST, CCLK_RST, CCLK_RST, CCLK_RST};
  // hrst_n falls with hclk_rst_n, as the AHB master leaves its transfer then, and rises on an edge
  localparam bit COPY_FALLS_AT_ONCE [COPIES] = '{0, 0, 0, 1, 0, 0, 0, 0, 0};
  // The cclk copy of a lane reset rises only after the lane's tclk copy has risen: on the third
  // rising cclk edge after it (two synchronizer stages and the hold register).
  localparam int COPY_RELEASE_AFTER [COPIES] = '{-1, -1, -1, -1, 1, 2, -1, -1, -1};
  localparam int AFTER_LATENCY = 3;

  bit armed = 1'b0;                     // after the power-on reset
  int failures = 0;
  int change_mark [CLOCKS][INPUTS];     // rises of each clock when each input last changed
  realtime change_time [INPUTS];        // when each input last changed
  int falls [COPIES];
  int releases [COPIES];
  int copy_rise_mark [COPIES];          // rises of cclk when each copy last rose

  task automatic copy_changed(input int copy, input logic value);
    clock_t clock;
    input_t source;
    int latency;

    clock = COPY_CLOCK[copy];
    source = COPY_INPUT[copy];
    latency = rises[clock] - change_mark[clock][source];
    if (value) copy_rise_mark[copy] = rises[CCLK];
    if (!armed) return;
    if (value) releases[copy]++; else falls[copy]++;
    if (!value && COPY_FALLS_AT_ONCE[copy]) begin
      if ($realtime != change_time[source]) begin
        failures++;
        $error("RESET_COPIES FAIL %s fell at %0.6f ns, not with %s at %0.6f ns",
               COPY_NAME[copy], $realtime, INPUT_NAME[source], change_time[source]);
      end
    end else if ($realtime != last_rise[clock]) begin
      failures++;
      $error("RESET_COPIES FAIL %s went %b at %0.6f ns, between rising edges of its clock (last at %0.6f ns)",
             COPY_NAME[copy], value, $realtime, last_rise[clock]);
    end else if (value && COPY_RELEASE_AFTER[copy] >= 0) begin
      int after;

      after = COPY_RELEASE_AFTER[copy];
      latency = rises[CCLK] - copy_rise_mark[after];
      if (copy_rise_mark[after] < change_mark[CCLK][source] || latency != AFTER_LATENCY) begin
        failures++;
        $error("RESET_COPIES FAIL %s rose on rising cclk edge %0d after %s rose, not edge %0d of its release",
               COPY_NAME[copy], latency, COPY_NAME[after], AFTER_LATENCY);
      end
    end else if (latency != LATENCY) begin
      failures++;
      $error("RESET_COPIES FAIL %s went %b on rising edge %0d after %s changed, not edge %0d",
             COPY_NAME[copy], value, latency, INPUT_NAME[source], LATENCY);
    end
  endtask

  always @(dut.rst_n) copy_changed(0, dut.rst_n);
  always @(dut.tclk_rst_n[0]) copy_changed(1, dut.tclk_rst_n[0]);
  always @(dut.tclk_rst_n[1]) copy_changed(2, dut.tclk_rst_n[1]);
  always @(dut.hrst_n) copy_changed(3, dut.hrst_n);
  always @(dut.lane_rst_n[0]) copy_changed(4, dut.lane_rst_n[0]);
  always @(dut.lane_rst_n[1]) copy_changed(5, dut.lane_rst_n[1]);
  always @(dut.rx_hold_n[0]) copy_changed(6, dut.rx_hold_n[0]);
  always @(dut.rx_hold_n[1]) copy_changed(7, dut.rx_hold_n[1]);
  always @(dut.core_rst_hclk_n) copy_changed(8, dut.core_rst_hclk_n);

  // SEQUENCE
  task automatic drive(input input_t source, input logic value);
    foreach (rises[clock]) change_mark[clock][source] = rises[clock];
    change_time[source] = $realtime;
    case (source)
      CCLK_RST:  cclk_rst_n = value;
      TCLK0_RST: tclk0_rst_n = value;
      TCLK1_RST: tclk1_rst_n = value;
      HCLK_RST:  hclk_rst_n = value;
    endcase
  endtask

  // Waits for a rising edge of the input's own clock, then for a whole number of ps that puts
  // the change at the given fraction of its period, plus 3 fs.
  task automatic wait_offset(input input_t source, input real fraction);
    clock_t clock;
    longint offset_ps;

    clock = clock_t'(source);
    offset_ps = longint'(fraction * 2.0 * half_period[clock] * 1000.0);
    case (clock)
      CCLK:  @(posedge cclk);
      TCLK0: @(posedge tclk0);
      TCLK1: @(posedge tclk1);
      HCLK:  @(posedge hclk);
    endcase
    #(offset_ps * 0.001 + 0.000003);
  endtask

  task automatic check_counts(input input_t source, input string when);
    for (int copy = 0; copy < COPIES; copy++) begin
      int expected;

      expected = COPY_INPUT[copy] == source ? 1 : 0;
      if (falls[copy] != expected || releases[copy] != expected) begin
        failures++;
        $error("RESET_COPIES FAIL %s fell %0d and rose %0d times for a pulse of %s (%s), not %0d",
               COPY_NAME[copy], falls[copy], releases[copy], INPUT_NAME[source], when, expected);
      end
      falls[copy] = 0;
      releases[copy] = 0;
    end
  endtask

  initial begin
    // Power-on reset of every domain
    #(HOLD_TIME);
    cclk_rst_n = 1'b1;
    tclk0_rst_n = 1'b1;
    tclk1_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    #(SETTLE_TIME);
    armed = 1'b1;

    for (int grade = 0; grade < 2; grade++) begin
      half_period[CCLK] = grade == 0 ? 0.4 : 0.45045;
      #(SETTLE_TIME);
      for (int source = 0; source < INPUTS; source++) begin
        for (int trial = 0; trial < TRIALS; trial++) begin
          string when;

          when = $sformatf("cclk at %0.4f ns, trial %0d", 2.0 * half_period[CCLK], trial);
          wait_offset(input_t'(source), (trial + 0.5) / TRIALS);
          drive(input_t'(source), 1'b0);
          #(HOLD_TIME);
          wait_offset(input_t'(source), (TRIALS - trial - 0.5) / TRIALS);
          drive(input_t'(source), 1'b1);
          #(SETTLE_TIME);
          check_counts(input_t'(source), when);
        end
      end
    end

    if (failures == 0)
      $display("UNIT PASS reset copies (%0d copies, %0d pulses of each input at each grade)", COPIES, TRIALS);
    else
      $display("UNIT FAIL (%0d faults)", failures);
    $finish;
  end

endmodule
