// Unit bench of the shortest lane reset in mid-tile: the whole block, lane 0 driven by a model of
// the front end (specification, Lane input and Credits; interface, Lane protocol and Resets).
//
// Each trial sends a whole one-color tile, which must come out, then the header and a few pixel
// words of the next tile. tclk0_rst_n then falls just after a rising tclk0 edge and is held for
// exactly two tclk cycles, the shortest that the specification allows (Resets of one domain). The
// trials step that edge across the phase of cclk, at each grade. After the reset:
//   - the lane hands no word to the tile writer until the next tile's header is sent,
//   - STATUS reads 0: no buffer of the head is taken,
//   - the encoder returns exactly the two credits of the head's free buffers,
//   - the next tile comes out, and its release returns its credit,
//   - a cclk reset that follows returns no credit, since nothing is lost: the front end still
//     holds two, the most that it can hold.
`timescale 1ns/1fs
module lane_reset_tb;

  localparam int STEPS = 8;              // steps of the reset's edge across the cclk period
  localparam int CUT_WORDS = 5;          // pixel words of the cut tile before the reset
  localparam real TCLK_HALF = 1.25;      // tclk at 400 MHz
  localparam real HCLK_HALF = 1.25;      // hclk at 400 MHz
  localparam real RESET_LOW = 5.0;       // two tclk cycles
  localparam real LATE_EDGE = 0.02;      // the reset falls this long after a rising tclk0 edge
  localparam real CORE_RESET_LOW = 30.0;
  localparam real CREDIT_WAIT = 600.0;   // for the credits after a reset, and to see none more
  localparam real TILE_WAIT = 3000.0;    // for a tile to come out

  // PORTS
  logic        cclk = 1'b0;
  logic        tclk0 = 1'b0;
  logic        tclk1 = 1'b0;
  logic        hclk = 1'b0;
  logic        cclk_rst_n = 1'b0;
  logic        tclk0_rst_n = 1'b0;
  logic        hclk_rst_n = 1'b0;
  logic [15:0] tile0_data = 16'd0;
  logic [1:0]  tile0_ctrl = 2'd0;
  wire         tile0_credit;
  wire         tile1_credit;
  wire  [63:0] stream_data;
  wire  [7:0]  stream_sideband;
  wire         stream_valid;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = 32'd0;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [7:0]  scan_out;

  voghera_enc dut (
    .tclk0 (tclk0), .tclk0_rst_n (tclk0_rst_n), .tile0_data (tile0_data), .tile0_ctrl (tile0_ctrl),
    .tile0_credit (tile0_credit),
    .tclk1 (tclk1), .tclk1_rst_n (1'b0), .tile1_data (16'd0), .tile1_ctrl (2'd0),
    .tile1_credit (tile1_credit),
    .cclk (cclk), .cclk_rst_n (cclk_rst_n),
    .stream_data (stream_data), .stream_sideband (stream_sideband), .stream_valid (stream_valid),
    .stream_ready (1'b1),
    .hclk (hclk), .hclk_rst_n (hclk_rst_n), .hsel (hsel), .haddr (haddr), .htrans (htrans),
    .hwrite (hwrite), .hsize (3'd2), .hwdata (hwdata), .hready (hreadyout), .hreadyout (hreadyout),
    .hrdata (hrdata), .hresp (hresp),
    .scan_enable (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // CLOCKS
  real     cclk_half = 0.45045;          // 1.11 GHz, then 1.25 GHz
  realtime cclk_rise;

  initial begin
    #0.13;
    forever #(cclk_half) cclk = ~cclk;
  end
  initial begin
    #0.41;
    forever #(TCLK_HALF) tclk0 = ~tclk0;
  end
  initial begin
    #1.73;
    forever #(TCLK_HALF) tclk1 = ~tclk1;
  end
  initial begin
    #0.97;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  always @(posedge cclk) cclk_rise = $realtime;

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $error("LANE_RESET FAIL %s", message);
  endfunction

  // FRONT END
  // Halves in arrival order: {ctrl, data}. Each is driven a quarter period after a tclk0 edge, so
  // that it is stable around the next edge; an empty queue sends idle halves.
  logic [17:0] halves [$];

  always @(tclk0) begin
    #(TCLK_HALF / 2.0);
    if (!tclk0_rst_n || halves.size() == 0) begin
      tile0_ctrl = 2'b00;
      tile0_data = 16'd0;
    end else begin
      {tile0_ctrl, tile0_data} = halves.pop_front();
    end
  end

  task automatic send_word(input logic [31:0] word, input bit header);
    logic [1:0] ctrl;

    ctrl = {header, 1'b1};
    halves.push_back({ctrl, word[15:0]});
    halves.push_back({ctrl, word[31:16]});
  endtask

  // A tile of one color: four pixels fill three words (specification, Lane input).
  function automatic logic [31:0] pixel_word(input logic [23:0] color, input int index);
    case (index % 3)
      0: return {color[7:0], color};
      1: return {color[15:0], color[23:8]};
      default: return {color, color[23:16]};
    endcase
  endfunction

  task automatic send_tile(input logic [31:0] header, input logic [23:0] color, input int words);
    send_word(header, 1'b1);
    for (int index = 0; index < words; index++) send_word(pixel_word(color, index), 1'b0);
  endtask

  task automatic wait_sent();
    while (halves.size() != 0) @(posedge tclk0);
    repeat (2) @(posedge tclk0);
  endtask

  // Credits: reset with the lane, sampled through two tclk0 flops from 16 tclk cycles after the
  // release, one credit for each change (interface, Lane protocol).
  int   credits = 0;
  int   spent = 0;
  int   sample_wait = 0;
  logic credit_meta;
  logic credit_sync;
  logic credit_seen;

  always @(posedge tclk0) begin
    if (!tclk0_rst_n) begin
      credits = 0;
      spent = 0;
      sample_wait = 16;
    end else if (sample_wait > 0) begin
      sample_wait--;
      credit_meta = tile0_credit;
      credit_sync = credit_meta;
      credit_seen = credit_sync;
    end else begin
      credit_seen = credit_sync;
      credit_sync = credit_meta;
      credit_meta = tile0_credit;
      if (credit_sync !== credit_seen) begin
        credits++;
        if (credits - spent > 2)
          fail($sformatf("the front end holds %0d credits at %0.3f ns, more than two", credits - spent, $realtime));
      end
    end
  end

  function automatic int held();
    return credits - spent;
  endfunction

  task automatic spend_credit(input string what);
    if (held() < 1) fail($sformatf("no credit for %s at %0.3f ns", what, $realtime));
    spent++;
  endtask

  // OBSERVERS
  // Header words of the tiles that came out, and words that the lane handed to the tile writer
  // while no tile was being sent.
  logic [31:0] out_headers [$];
  bit          lane_quiet = 1'b0;
  int          quiet_words = 0;

  always @(posedge cclk) begin
    if (stream_valid && stream_sideband[0]) out_headers.push_back(stream_data[31:0]);
    if (lane_quiet && dut.u_lane_rx_0.word_valid && dut.u_lane_rx_0.word_ready) begin
      quiet_words++;
      fail($sformatf("the lane handed word 0x%08h (header %b) to the tile writer at %0.3f ns, after the lane reset",
                     dut.u_lane_rx_0.word_data, dut.u_lane_rx_0.word_header, $realtime));
    end
  end

  task automatic wait_out(input logic [31:0] header, input string what);
    realtime limit;

    limit = $realtime + TILE_WAIT;
    forever begin
      foreach (out_headers[i]) begin
        if (out_headers[i] == header) begin
          out_headers.delete(i);
          return;
        end
      end
      if ($realtime > limit) begin
        fail($sformatf("%s (header 0x%08h) did not come out", what, header));
        return;
      end
      @(posedge cclk);
    end
  endtask

  task automatic wait_credits(input int count, input string what);
    realtime limit;

    limit = $realtime + CREDIT_WAIT;
    while (held() < count && $realtime < limit) @(posedge tclk0);
    if (held() != count) fail($sformatf("the front end holds %0d credits %s, not %0d", held(), what, count));
  endtask

  // AHB
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic response);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    read_data = hrdata;
    response = hresp;
  endtask

  // Reads STATUS until the core reset has been seen released in hclk, then enables the encoder.
  task automatic enable();
    logic [31:0] data;
    logic        response;

    response = 1'b1;
    while (response) ahb(1'b0, 12'h004, 32'd0, data, response);
    ahb(1'b1, 12'h000, 32'h1, data, response);
    if (response) fail("the write of CTRL.ENABLE ended with ERROR");
  endtask

  task automatic check_status(input string when);
    logic [31:0] data;
    logic        response;

    ahb(1'b0, 12'h004, 32'd0, data, response);
    if (response) fail($sformatf("the STATUS read %s ended with ERROR", when));
    else if (data != 32'd0) fail($sformatf("STATUS reads 0x%0h %s, not 0: a buffer of the head is taken", data, when));
  endtask

  // Waits for a rising tclk0 edge that comes at the given fraction of the cclk period after a
  // rising cclk edge, within half a step.
  task automatic wait_phase(input int step);
    real phase;

    forever begin
      @(posedge tclk0);
      phase = ($realtime - cclk_rise) / (2.0 * cclk_half);
      if (phase >= real'(step) / STEPS && phase < real'(step + 1) / STEPS) return;
    end
  endtask

  // SEQUENCE
  initial begin
    int trials;

    trials = 0;
    #20.0;
    cclk_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    enable();
    @(posedge tclk0);
    #0.3;
    tclk0_rst_n = 1'b1;
    wait_credits(2, "after power-up");

    for (int grade = 0; grade < 2; grade++) begin
      cclk_half = grade == 0 ? 0.45045 : 0.4;
      for (int step = 0; step < STEPS; step++) begin
        logic [31:0] header;
        string       when;

        when = $sformatf("(cclk %0.4f ns, step %0d)", 2.0 * cclk_half, step);
        header = 32'hA500_0000 | (grade << 12) | (step << 4);

        // A whole tile, which comes out and returns its credit. The FIFO's pointers move on.
        spend_credit("the whole tile");
        send_tile(header | 32'h1, 24'h102030 + step, 192);
        wait_out(header | 32'h1, {"the whole tile ", when});
        wait_credits(2, {"after the whole tile ", when});

        // The next tile, cut a few words after its header by the shortest lane reset
        spend_credit("the cut tile");
        send_tile(header | 32'h2, 24'h405060, CUT_WORDS);
        wait_sent();
        repeat (20) @(posedge cclk);
        wait_phase(step);
        #(LATE_EDGE);
        tclk0_rst_n = 1'b0;
        lane_quiet = 1'b1;
        #(RESET_LOW);
        tclk0_rst_n = 1'b1;

        wait_credits(2, {"after the lane reset ", when});
        #(CREDIT_WAIT);
        if (held() != 2) fail($sformatf("the front end holds %0d credits after the lane reset %s, not 2", held(), when));
        check_status({"after the lane reset ", when});

        // The next tile comes out normally.
        lane_quiet = 1'b0;
        spend_credit("the tile after the reset");
        send_tile(header | 32'h3, 24'h708090, 192);
        wait_out(header | 32'h3, {"the tile after the lane reset ", when});
        wait_credits(2, {"after the tile that followed the lane reset ", when});
        if (out_headers.size() != 0) begin
          fail($sformatf("%0d other tiles came out %s, the first with header 0x%08h",
                         out_headers.size(), when, out_headers[0]));
          out_headers.delete();
        end

        // A cclk reset now loses nothing and returns no credit.
        @(posedge cclk);
        #0.2;
        cclk_rst_n = 1'b0;
        #(CORE_RESET_LOW);
        cclk_rst_n = 1'b1;
        #(CREDIT_WAIT);
        if (held() != 2) fail($sformatf("the front end holds %0d credits after the cclk reset %s, not 2", held(), when));
        enable();
        trials++;
      end
    end

    if (failures == 0)
      $display("UNIT PASS lane reset (%0d trials of the shortest lane reset in mid-tile)", trials);
    else
      $display("UNIT FAIL (%0d faults)", failures);
    $finish;
  end

endmodule
