`timescale 1ns/1ps

module voghera_enc_tb;

`include "library.svh"
`include "lossless.svh"

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL           = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_EDGE           = 12'h008;
  localparam logic [11:0] ADDR_FLAT_TILES     = 12'h010;
  localparam logic [11:0] ADDR_TEXT_TILES     = 12'h014;
  localparam logic [11:0] ADDR_IMAGE_TILES    = 12'h018;
  localparam logic [11:0] ADDR_MIXED_TILES    = 12'h01C;
  localparam logic [11:0] ADDR_RAW_TILES      = 12'h020;
  localparam logic [11:0] ADDR_SENT_TILES     = 12'h024;
  localparam logic [11:0] ADDR_DROPPED_TILES0 = 12'h028;
  localparam logic [11:0] ADDR_DROPPED_TILES1 = 12'h02C;
  localparam logic [11:0] ADDR_QUANT          = 12'h400;
  localparam logic [11:0] ADDR_HUFF           = 12'h800;
  localparam logic [31:0] EDGE_RESET          = 32'h0040_0020;
  localparam logic [31:0] EDGE_BITS           = 32'h01FF_00FF;

  // FORMATS
  localparam int WORDS_PER_TILE  = 193;
  localparam int EXPECT_LINES    = 97;
  localparam int HALVES_PER_TILE = 2 * WORDS_PER_TILE;
  localparam int CLASS_FLAT      = 0;
  localparam int CLASS_TEXT      = 1;
  localparam int CLASS_IMAGE     = 2;
  localparam int CLASS_MIXED     = 3;
  localparam int CODING_RAW      = 3;

  // AHB RESPONSES
  localparam int RESPONSE_OKAY  = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_RESET = 2;

  // STREAM READY MODES
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // TILE FATES
  localparam int FATE_MANDATORY = 0;   // must come out
  localparam int FATE_OPTIONAL  = 1;   // may be lost to a reset
  localparam int FATE_DROPPED   = 2;   // must never come out

  // DROP KINDS
  localparam int DROP_NONE     = 0;
  localparam int DROP_SURE     = 1;   // counted
  localparam int DROP_POSSIBLE = 2;   // counted or not, as the synchronizers fall
  localparam int DROP_IF_LOST  = 3;   // counted exactly when the tile never comes out

  localparam real THROUGHPUT_GOAL = 1055.0;

  // PORTS
  logic        cclk;
  logic        cclk_rst_n;
  logic        tclk0;
  logic        tclk1;
  logic        tclk0_rst_n;
  logic        tclk1_rst_n;
  logic [15:0] tile0_data;
  logic [15:0] tile1_data;
  logic [1:0]  tile0_ctrl;
  logic [1:0]  tile1_ctrl;
  wire         tile0_credit;
  wire         tile1_credit;
  wire  [63:0] stream_data;
  wire  [7:0]  stream_sideband;
  wire         stream_valid;
  logic        stream_ready;
  logic        hclk;
  logic        hclk_rst_n;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  logic        scan_enable;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  // LANE SIGNALS
  logic        lane_clock [2];
  logic        lane_reset_n [2];
  logic [15:0] lane_data [2];
  logic [1:0]  lane_ctrl [2];
  wire         lane_credit [2];

  assign tclk0 = lane_clock[0];
  assign tclk1 = lane_clock[1];
  assign tclk0_rst_n = lane_reset_n[0];
  assign tclk1_rst_n = lane_reset_n[1];
  assign tile0_data = lane_data[0];
  assign tile1_data = lane_data[1];
  assign tile0_ctrl = lane_ctrl[0];
  assign tile1_ctrl = lane_ctrl[1];
  assign lane_credit[0] = tile0_credit;
  assign lane_credit[1] = tile1_credit;

  // Single slave, so the bench closes the hready loop itself.
  assign hready = hreadyout;

  // DESIGN
  voghera_enc dut (
    .cclk            (cclk),
    .cclk_rst_n      (cclk_rst_n),
    .tclk0           (tclk0),
    .tclk0_rst_n     (tclk0_rst_n),
    .tile0_data      (tile0_data),
    .tile0_ctrl      (tile0_ctrl),
    .tile0_credit    (tile0_credit),
    .tclk1           (tclk1),
    .tclk1_rst_n     (tclk1_rst_n),
    .tile1_data      (tile1_data),
    .tile1_ctrl      (tile1_ctrl),
    .tile1_credit    (tile1_credit),
    .stream_data     (stream_data),
    .stream_sideband (stream_sideband),
    .stream_valid    (stream_valid),
    .stream_ready    (stream_ready),
    .hclk            (hclk),
    .hclk_rst_n      (hclk_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN STATE
  // Monitors stay quiet until the main process has set every variable, because gate-level runs
  // start the bench's variables at random values.
  bit          bench_ready = 1'b0;
  string       test_name;
  int unsigned seed;
  bit          keep_going;
  bit          run_over;
  int          error_count;
  string       first_error;
  real         cclk_period;
  real         hclk_period;
  real         hclk_fall_time;
  real         lane_period [2];
  real         lane_phase [2];
  real         run_limit;
  int unsigned bench_random;

  // ERRORS
  string error_queue [$];
  int    errors_printed;

  // Kept small because it is expanded at every call. The printing happens in one process.
  function automatic void error(input string message);
    if (run_over)
      return;
    if (error_count == 0)
      first_error = message;
    error_count++;
    error_queue.push_back($sformatf("ERROR %0.3f ns: %s", $realtime, message));
  endfunction

  function automatic void print_errors();
    while (error_queue.size() > 0)
      $display("%s", error_queue.pop_front());
    errors_printed = error_count;
  endfunction

  task automatic run_error_printer();
    forever begin
      wait (error_count != errors_printed);
      print_errors();
      if (!keep_going && !run_over) begin
        run_over = 1;
        $display("BENCH FAIL %s", first_error);
        $finish;
      end
    end
  endtask

  function automatic void note(input string message);
    if (!run_over)
      $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // CASE DATA
  logic [31:0] tile_words [TILE_COUNT * WORDS_PER_TILE];
  logic [63:0] expect_words [TILE_COUNT * EXPECT_LINES];
  logic [7:0]  expect_length [TILE_COUNT];
  logic [27:0] quant_table [64];
  logic [63:0] huffman_table [256];

  function automatic bit case_file_present(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Expected words of a tile judged with CTRL.LOSSLESS 0 or 1
  function automatic logic [63:0] case_word(input int tile, input bit lossless, input int index);
    return lossless ? EXPECT_LOSSLESS[EXPECT_LINES * tile + index] : expect_words[EXPECT_LINES * tile + index];
  endfunction

  function automatic int case_length(input int tile, input bit lossless);
    return lossless ? EXPECT_LOSSLESS_LENGTH[tile] : int'(expect_length[tile]);
  endfunction

  function automatic int payload_bits(input int tile, input bit lossless);
    return int'(case_word(tile, lossless, 0)[52:40]);
  endfunction

  function automatic int tile_coding(input int tile, input bit lossless);
    return int'(case_word(tile, lossless, 0)[33:32]);
  endfunction

  task automatic load_cases();
    string names [5];
    int    length;
    int    coding;

    names = '{"tests/cases/tiles.hex", "tests/cases/expect.hex", "tests/cases/expect_len.hex",
              "tests/cases/quant.hex", "tests/cases/huffman.hex"};
    // A missing file would stop the simulator inside $readmemh, so it is reported first.
    foreach (names[i])
      if (!case_file_present(names[i])) begin
        $display("BENCH FAIL case file %s is missing", names[i]);
        run_over = 1;
        $finish;
        return;
      end
    $readmemh("tests/cases/tiles.hex", tile_words);
    $readmemh("tests/cases/expect.hex", expect_words);
    $readmemh("tests/cases/expect_len.hex", expect_length);
    $readmemh("tests/cases/quant.hex", quant_table);
    $readmemh("tests/cases/huffman.hex", huffman_table);

    // The case files must agree with each other, so a damaged set fails here.
    for (int tile = 0; tile < TILE_COUNT; tile++)
      for (int lossless = 0; lossless < 2; lossless++) begin
        length = case_length(tile, 1'(lossless));
        coding = lossless ? TILE_CODING_LOSSLESS[tile] : TILE_CODING[tile];
        if ((!lossless && $isunknown(expect_length[tile])) || length < 1 || length > EXPECT_LINES)
          error($sformatf("case tile %0d has word count %0d with LOSSLESS %0d", tile, length, lossless));
        if (int'(case_word(tile, 1'(lossless), 0)[35:34]) != TILE_CLASS[tile]
            || tile_coding(tile, 1'(lossless)) != coding)
          error($sformatf("case tile %0d: class or coding with LOSSLESS %0d differs from the tile list",
                          tile, lossless));
        if (TILE_CLASS[tile] == CLASS_FLAT && length != 1)
          error($sformatf("case tile %0d is flat but has %0d words", tile, length));
        if (TILE_CLASS[tile] != CLASS_FLAT && length != 1 + (payload_bits(tile, 1'(lossless)) + 63) / 64)
          error($sformatf("case tile %0d: %0d words for %0d payload bits with LOSSLESS %0d", tile, length,
                          payload_bits(tile, 1'(lossless)), lossless));
      end
  endtask

  // RANDOM NUMBERS
  int unsigned lane_random [2];

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int unsigned random_next();
    bench_random = xorshift(bench_random);
    return bench_random;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % int'(high - low + 1));
  endfunction

  function automatic int unsigned lane_random_next(input int lane);
    lane_random[lane] = xorshift(lane_random[lane]);
    return lane_random[lane];
  endfunction

  function automatic bit lane_chance(input int lane, input int percent);
    if (percent <= 0)
      return 0;
    return (lane_random_next(lane) % 100) < percent;
  endfunction

  // CLOCK EDGE HISTORY
  // Delays are rounded to 1 ps, so an edge within EDGE_MARGIN of an event may fall on either side of it.
  localparam real EDGE_MARGIN = 0.002;

  real cclk_rise_time [32];
  int  cclk_rises;
  real lane_rise_time [2][8];
  int  lane_rises [2];

  // Rising edges of a lane clock (0, 1) or cclk (2) in (from, to].
  function automatic void rises_between(input int clock, input real from, input real to,
                                        output int least, output int most);
    real moment;
    least = 0;
    most = 0;
    for (int index = 0; index < (clock == 2 ? 32 : 8); index++) begin
      moment = clock == 2 ? cclk_rise_time[index] : lane_rise_time[clock][index];
      if (moment > from + EDGE_MARGIN && moment <= to - EDGE_MARGIN)
        least++;
      if (moment > from - EDGE_MARGIN && moment <= to + EDGE_MARGIN)
        most++;
    end
  endfunction

  // CLOCKS
  task automatic run_cclk();
    real edge_time;
    edge_time = 0.137;
    forever begin
      #(edge_time - $realtime);
      cclk = ~cclk;
      if (cclk) begin
        cclk_rise_time[cclk_rises % 32] = $realtime;
        cclk_rises++;
      end
      edge_time += cclk_period / 2.0;
    end
  endtask

  task automatic run_hclk();
    real edge_time;
    edge_time = 0.611;
    forever begin
      #(edge_time - $realtime);
      hclk = ~hclk;
      if (!hclk)
        hclk_fall_time = $realtime;
      edge_time += hclk_period / 2.0;
    end
  endtask

  // LANE FRONT ENDS
  typedef struct {
    int          tile;
    logic [31:0] header;
    int          fate;
    bit          normal;      // becomes mandatory once complete
    bit          complete;
    real         start_time;
    real         end_time;
    real         header_time;   // tclkN edge that completes the header word
    bit          header_rising;
    bit          drop_pending;  // counted if it never comes out
  } expect_t;

  typedef struct {
    int          kind;
    real         arrival;       // latest time at which a counted drop reaches the counter
    logic [31:0] header;
  } drop_t;

  expect_t     expected [2][$];
  int          lane_queue [2][$];
  int          lane_tile [2];
  int          lane_half [2];
  logic [31:0] lane_header [2];
  int          lane_credits [2];
  int          lane_serial [2];
  bit          lane_pause [2];
  int          lane_idle_percent [2];
  int          lane_gap_percent [2];
  bit          lane_idle_noise [2];
  real         lane_release_time [2];
  bit          lane_rose [2];         // a rising edge of tclkN since the lane reset was released
  real         lane_last_toggle [2];
  bit          lane_released [2];
  bit          lane_toggled [2];
  int          lane_tiles_started [2];
  int          lane_tiles_sent [2];
  int          lane_credit_count [2];
  logic [31:0] header_mask;
  real         core_reset_time;
  real         core_release_time;
  real         window_start;
  real         window_end;
  longint      window_bits;
  drop_t       drops [2][$];
  bit          drop_seen;       // a counter check had a sure drop

  function automatic logic [31:0] make_header(input int lane, input int serial, input int tile);
    return {1'(lane), 15'(serial), 4'hA, 12'(tile)} ^ header_mask;
  endfunction

  function automatic int find_expected(input int head, input logic [31:0] header);
    for (int index = 0; index < expected[head].size(); index++)
      if (expected[head][index].header == header)
        return index;
    return -1;
  endfunction

  function automatic void lane_start(input int lane);
    expect_t entry;
    lane_tile[lane] = lane_queue[lane].pop_front();
    lane_half[lane] = 0;
    lane_credits[lane]--;
    lane_serial[lane]++;
    lane_header[lane] = make_header(lane, lane_serial[lane], lane_tile[lane]);
    lane_tiles_started[lane]++;
    entry.tile = lane_tile[lane];
    entry.header = lane_header[lane];
    entry.complete = 0;
    entry.start_time = $realtime;
    entry.end_time = 0.0;
    entry.header_time = 0.0;
    entry.header_rising = 0;
    entry.drop_pending = 0;
    entry.fate = FATE_OPTIONAL;
    entry.normal = 1;

    // Headers that reach a held receive path are dropped. Near the edges of the hold either is allowed.
    if (!cclk_rst_n) begin
      entry.normal = 0;
      if ($realtime - core_reset_time > 5.0)
        entry.fate = FATE_DROPPED;
    end else if ($realtime < core_release_time + 4.0 * lane_period[lane]) begin
      entry.normal = 0;
    end
    expected[lane].push_back(entry);
  endfunction

  function automatic void lane_complete(input int lane);
    int index;
    index = find_expected(lane, lane_header[lane]);
    if (index >= 0) begin
      expected[lane][index].complete = 1;
      expected[lane][index].end_time = $realtime;
      if (expected[lane][index].normal)
        expected[lane][index].fate = FATE_MANDATORY;
    end
    lane_tile[lane] = -1;
    lane_tiles_sent[lane]++;
  endfunction

  // DROP SCOREBOARD
  function automatic void add_drop(input int lane, input int kind, input real arrival, input logic [31:0] header);
    drop_t drop;
    if (kind == DROP_NONE)
      return;
    drop.kind = kind;
    drop.arrival = arrival;
    drop.header = header;
    drops[lane].push_back(drop);
  endfunction

  function automatic void drop_resolved(input int lane, input logic [31:0] header, input bit lost);
    foreach (drops[lane][index])
      if (drops[lane][index].kind == DROP_IF_LOST && drops[lane][index].header == header) begin
        if (lost)
          drops[lane][index].kind = DROP_SURE;
        else
          drops[lane].delete(index);
        return;
      end
  endfunction

  function automatic int drop_kind(input int lane, input logic [31:0] header);
    foreach (drops[lane][index])
      if (drops[lane][index].header == header)
        return drops[lane][index].kind;
    return DROP_NONE;
  endfunction

  function automatic void drop_settled(input int lane, input logic [31:0] header, input bit counted);
    foreach (drops[lane][index])
      if (drops[lane][index].kind == DROP_POSSIBLE && drops[lane][index].header == header) begin
        if (counted)
          drops[lane][index].kind = DROP_SURE;
        else
          drops[lane].delete(index);
        return;
      end
  endfunction

  // Counts that a read may return when the slave takes its address at the given time
  function automatic void drop_bounds(input int lane, input real moment, output int least, output int most);
    least = 0;
    most = drops[lane].size();
    foreach (drops[lane][index])
      if (drops[lane][index].kind == DROP_SURE && drops[lane][index].arrival < moment)
        least++;
  endfunction

  // A held header's drop reaches cclk on the third or fourth edge after it and counts unless that is before
  // the second or third edge after the release. The lane stays held until its own second or third rising
  // edge after the release, so a header completing between those two is either counted or coded.
  function automatic void held_header(input int lane, input int index);
    real header_time;
    int  least;
    int  most;
    int  kind;
    header_time = expected[lane][index].header_time;
    kind = DROP_NONE;
    if (header_time <= core_release_time + EDGE_MARGIN) begin
      rises_between(2, header_time, core_release_time, least, most);
      if (most == 0)
        kind = DROP_SURE;
      else if (least < 3)
        kind = DROP_POSSIBLE;
    end else begin
      rises_between(lane, core_release_time, header_time, least, most);
      if (header_time > $realtime && expected[lane][index].header_rising) begin
        least++;
        most++;
      end
      if (most <= 1) begin
        kind = DROP_SURE;
        expected[lane][index].fate = FATE_DROPPED;
        expected[lane][index].normal = 0;
      end else if (least <= 3) begin
        kind = DROP_IF_LOST;
        expected[lane][index].fate = FATE_OPTIONAL;
        expected[lane][index].normal = 0;
        expected[lane][index].drop_pending = 1;
      end
    end
    add_drop(lane, kind, header_time + 4.0 * cclk_period + EDGE_MARGIN, expected[lane][index].header);
  endfunction

  function automatic void header_driven(input int lane, input bit rising);
    int index;
    index = expected[lane].size() - 1;
    if (index < 0 || expected[lane][index].header != lane_header[lane])
      return;
    expected[lane][index].header_time = $realtime + lane_period[lane] / 4.0;
    expected[lane][index].header_rising = rising;
    if (cclk_rst_n && core_release_time > core_reset_time
        && expected[lane][index].header_time < core_release_time + 4.0 * lane_period[lane])
      held_header(lane, index);
  endfunction

  // The writer takes a header from the lane FIFO a few cycles after it reaches cclk, so a recent header may or
  // may not count. A tile's last word is written 7 or 8 cycles after its capture and classified 2 cycles
  // later, so a tile that ended within 5 cycles surely counts, and one that ended within 30 ns counts exactly
  // when it never comes out.
  function automatic void lane_reset_drops(input int lane);
    int  least;
    int  most;
    int  kind;
    real capture;
    foreach (expected[lane][index]) begin
      kind = DROP_NONE;
      if (expected[lane][index].fate == FATE_DROPPED || expected[lane][index].drop_pending)
        continue;
      if (!expected[lane][index].complete) begin
        if (expected[lane][index].header_time > 0.0 && expected[lane][index].header_time <= $realtime) begin
          rises_between(2, expected[lane][index].header_time, $realtime, least, most);
          if (least >= 16)
            kind = DROP_SURE;
          else if (most >= 2)
            kind = DROP_POSSIBLE;
        end
      end else begin
        capture = expected[lane][index].end_time + lane_period[lane] / 4.0;
        rises_between(2, capture, $realtime, least, most);
        if (most < 5) begin
          kind = DROP_SURE;
          expected[lane][index].fate = FATE_DROPPED;
          expected[lane][index].normal = 0;
        end else if ($realtime - capture < 30.0) begin
          kind = DROP_IF_LOST;
          expected[lane][index].drop_pending = 1;
        end
      end
      add_drop(lane, kind, $realtime + 2.0 * cclk_period, expected[lane][index].header);
    end
  endfunction

  // One half for the next edge, driven a quarter period ahead of it.
  task automatic lane_drive(input int lane, input bit rising);
    logic [15:0] data;
    logic [1:0]  control;
    logic [31:0] word;
    int          half;
    int unsigned noise;

    noise = lane_random_next(lane);
    data = noise[15:0];
    control = {lane_idle_noise[lane] & noise[16], 1'b0};

    // The lane ignores every half before the second rising edge of tclkN after its reset is released, so a
    // lone header half goes on each rising edge before that. Taken early, it would pair with the next header.
    if (rising && !(lane_reset_n[lane] && lane_rose[lane]))
      control = 2'b11;
    if (lane_reset_n[lane] && lane_tile[lane] < 0 && !lane_pause[lane]
        && lane_queue[lane].size() > 0 && lane_credits[lane] > 0
        && !lane_chance(lane, lane_gap_percent[lane]))
      lane_start(lane);
    if (lane_reset_n[lane] && lane_tile[lane] >= 0 && !lane_chance(lane, lane_idle_percent[lane])) begin
      half = lane_half[lane];
      if (half < 2)
        word = lane_header[lane];
      else
        word = tile_words[WORDS_PER_TILE * lane_tile[lane] + half / 2];
      data = half[0] ? word[31:16] : word[15:0];
      control = {half < 2, 1'b1};
      if (half == 1)
        header_driven(lane, rising);
      if (half >= 2 && $realtime >= window_start && $realtime < window_end)
        window_bits += 16;
      lane_half[lane] = half + 1;
      if (half + 1 == HALVES_PER_TILE)
        lane_complete(lane);
    end
    lane_data[lane] = data;
    lane_ctrl[lane] = control;
  endtask

  task automatic run_lane(input int lane);
    real edge_time;
    real quarter;
    edge_time = lane_phase[lane];
    forever begin
      quarter = lane_period[lane] / 4.0;
      #(edge_time - $realtime);
      lane_clock[lane] = 1'b1;
      lane_rise_time[lane][lane_rises[lane] % 8] = $realtime;
      lane_rises[lane]++;
      if (lane_reset_n[lane])
        lane_rose[lane] = 1;
      edge_time += quarter;
      #(edge_time - $realtime);
      lane_drive(lane, 0);
      edge_time += quarter;
      #(edge_time - $realtime);
      lane_clock[lane] = 1'b0;
      edge_time += quarter;
      #(edge_time - $realtime);
      lane_drive(lane, 1);
      edge_time += quarter;
    end
  endtask

  function automatic bit lane_idle(input int lane);
    return lane_tile[lane] < 0;
  endfunction

  function automatic void credit_arrived(input int lane);
    lane_credits[lane]++;
    lane_credit_count[lane]++;
    if (lane_credits[lane] > 2)
      error($sformatf("lane %0d front end holds %0d credits", lane, lane_credits[lane]));
  endfunction

  // CREDIT SAMPLERS AND TOGGLE TIMING
  for (genvar lane = 0; lane < 2; lane++) begin : front_end
    logic [1:0] sample;
    logic       seen;
    int         settle;

    always @(posedge lane_clock[lane] or negedge lane_reset_n[lane]) begin
      if (!lane_reset_n[lane]) begin
        sample <= 2'b00;
        seen <= 1'b0;
        settle <= 0;
      end else if (settle < 16) begin
        settle <= settle + 1;
      end else begin
        sample <= {sample[0], lane_credit[lane]};
        seen <= sample[1];
        if (sample[1] != seen && bench_ready)
          credit_arrived(lane);
      end
    end

    always @(lane_credit[lane]) begin
      if (bench_ready && lane_reset_n[lane] && lane_released[lane]) begin
        if ($realtime - lane_release_time[lane] < 64.0 * cclk_period - 0.002)
          error($sformatf("lane %0d credit toggle %0.3f ns after its lane reset, earlier than 64 cclk cycles",
                          lane, $realtime - lane_release_time[lane]));
        if (lane_toggled[lane] && $realtime - lane_last_toggle[lane] < 8.0 * cclk_period - 0.002)
          error($sformatf("lane %0d credit toggles %0.3f ns apart, closer than 8 cclk cycles",
                          lane, $realtime - lane_last_toggle[lane]));
        lane_last_toggle[lane] = $realtime;
        lane_toggled[lane] = 1;
      end
    end
  end

  // RESETS
  task automatic lane_reset_assert(input int lane);
    lane_reset_n[lane] = 1'b0;
    if (cclk_rst_n)
      lane_reset_drops(lane);
    lane_released[lane] = 0;
    lane_toggled[lane] = 0;
    lane_tile[lane] = -1;
    lane_credits[lane] = 0;
    foreach (expected[lane][index]) begin
      if (!expected[lane][index].complete) begin
        expected[lane][index].fate = FATE_DROPPED;
        expected[lane][index].normal = 0;
      end else if (expected[lane][index].fate == FATE_MANDATORY
                   && $realtime - expected[lane][index].end_time < 30.0) begin
        expected[lane][index].fate = FATE_OPTIONAL;
      end
    end
  endtask

  task automatic lane_reset_release(input int lane);
    if (lane_credit[lane] !== 1'b0)
      error($sformatf("lane %0d credit toggle is %b at the end of its lane reset, not 0", lane, lane_credit[lane]));
    lane_reset_n[lane] = 1'b1;
    lane_released[lane] = 1;
    lane_release_time[lane] = $realtime;
    lane_rose[lane] = 0;
  endtask

  int core_reset_edges;

  task automatic core_reset_assert();
    cclk_rst_n = 1'b0;
    core_reset_time = $realtime;
    lossless_reset();
    drops[0].delete();
    drops[1].delete();
    for (int head = 0; head < 2; head++)
      foreach (expected[head][index]) begin
        expected[head][index].fate = FATE_DROPPED;
        expected[head][index].normal = 0;
      end
    clear_output_counts();
  endtask

  task automatic core_reset_release();
    cclk_rst_n = 1'b1;
    core_release_time = $realtime;
    for (int lane = 0; lane < 2; lane++)
      foreach (expected[lane][index])
        if (expected[lane][index].header_time > core_reset_time)
          held_header(lane, index);
  endtask

  // EAST PORT
  int ready_mode;
  int ready_percent;

  always @(posedge cclk) begin
    if (!bench_ready || ready_mode == READY_HIGH)
      stream_ready <= 1'b1;
    else if (ready_mode == READY_LOW)
      stream_ready <= 1'b0;
    else
      stream_ready <= (random_next() % 100) < ready_percent;
  end

  // SCOREBOARD
  bit          out_in_tile;
  int          out_tile;
  int          out_head;
  logic [31:0] out_header;
  int          out_index;
  int          out_length;
  bit          out_lossless;
  int          out_seq;
  int          out_class_count [4];
  int          out_raw_count;
  int          out_sent_count;
  int          out_total;
  int          out_lost;
  real         out_last_time;
  bit          held;
  logic [63:0] held_data;
  logic [7:0]  held_sideband;

  function automatic void clear_output_counts();
    foreach (out_class_count[index])
      out_class_count[index] = 0;
    out_raw_count = 0;
    out_sent_count = 0;
  endfunction

  function automatic logic [63:0] expected_word(input int tile, input bit lossless, input int head,
                                                input logic [31:0] header, input int index);
    if (index == 0)
      return case_word(tile, lossless, 0) | {27'd0, 1'(head), 4'd0, header};
    return case_word(tile, lossless, index);
  endfunction

  function automatic void tile_begins(input int head, input logic [31:0] header, input int coding);
    int      index;
    expect_t entry;
    index = find_expected(head, header);
    if (index < 0) begin
      error($sformatf("head %0d tile with header word %h was never sent or came out twice", head, header));
      return;
    end
    for (int skipped = 0; skipped < index; skipped++) begin
      entry = expected[head].pop_front();
      if (entry.fate == FATE_MANDATORY)
        error($sformatf("head %0d tile %0d (header %h, sent %0.3f to %0.3f ns) lost: tile %h came out after it",
                        head, entry.tile, entry.header, entry.start_time, entry.end_time, header));
      if (entry.drop_pending)
        drop_resolved(head, entry.header, 1);
      out_lost++;
    end
    entry = expected[head].pop_front();
    if (entry.drop_pending)
      drop_resolved(head, entry.header, 0);
    if (entry.fate == FATE_DROPPED)
      error($sformatf("head %0d tile %0d (header %h, sent %0.3f ns) came out but must have been dropped by a reset",
                      head, entry.tile, entry.header, entry.start_time));
    else if (!entry.complete)
      error($sformatf("head %0d tile %0d (header %h) came out before its last word was sent",
                      head, entry.tile, entry.header));
    out_in_tile = 1;
    out_tile = entry.tile;
    out_head = head;
    out_header = header;
    out_index = 0;
    out_lossless = tile_setting(entry.tile, entry.end_time, coding);
    out_length = case_length(entry.tile, out_lossless);
  endfunction

  function automatic void tile_ends();
    out_in_tile = 0;
    out_seq = (out_seq + 1) % 32;
    out_class_count[TILE_CLASS[out_tile]]++;
    if (tile_coding(out_tile, out_lossless) == CODING_RAW)
      out_raw_count++;
    out_sent_count++;
    out_total++;
    out_last_time = $realtime;
  endfunction

  function automatic void stream_take();
    logic [63:0] want_data;
    logic [7:0]  want_sideband;
    if (stream_sideband[0]) begin
      if (out_in_tile)
        error($sformatf("header word at word %0d of head %0d tile %0d, which has %0d words",
                        out_index, out_head, out_tile, out_length));
      if (stream_data[36] !== stream_sideband[2])
        error($sformatf("header word bit 36 is %b but sideband head is %b", stream_data[36], stream_sideband[2]));
      out_in_tile = 0;
      tile_begins(int'(stream_sideband[2]), stream_data[31:0], int'(stream_data[33:32]));
      if (!out_in_tile)
        return;
    end else if (!out_in_tile) begin
      error($sformatf("payload word %h with sideband %h outside a tile", stream_data, stream_sideband));
      return;
    end
    want_data = expected_word(out_tile, out_lossless, out_head, out_header, out_index);
    want_sideband = {5'(out_seq), 1'(out_head), out_index == out_length - 1, out_index == 0};
    if (stream_data !== want_data)
      error($sformatf("head %0d tile %0d (header %h) word %0d: expected %h, seen %h",
                      out_head, out_tile, out_header, out_index, want_data, stream_data));
    if (stream_sideband !== want_sideband)
      error($sformatf("head %0d tile %0d (header %h) word %0d of %0d: sideband expected %h, seen %h",
                      out_head, out_tile, out_header, out_index, out_length, want_sideband, stream_sideband));
    out_index++;
    if (out_index == out_length)
      tile_ends();
  endfunction

  always @(posedge cclk) begin
    if (run_over || !bench_ready) begin
    end else if (!cclk_rst_n) begin
      // The reset reaches the port register through the synchronizer, so a few edges are allowed.
      core_reset_edges++;
      if (core_reset_edges >= 4 && stream_valid !== 1'b0)
        error($sformatf("stream_valid is %b during the cclk reset", stream_valid));
      out_in_tile = 0;
      out_seq = 0;
      held = 0;
    end else begin
      core_reset_edges = 0;
      if (held && stream_valid !== 1'b1)
        error("stream_valid fell while a word waited for stream_ready");
      else if (held && (stream_data !== held_data || stream_sideband !== held_sideband))
        error($sformatf("waiting word changed from %h/%h to %h/%h while stream_ready was low",
                        held_data, held_sideband, stream_data, stream_sideband));
      held = stream_valid === 1'b1 && stream_ready === 1'b0;
      held_data = stream_data;
      held_sideband = stream_sideband;
      if (stream_valid === 1'b1 && stream_ready === 1'b1)
        stream_take();
    end
  end

  function automatic int mandatory_left();
    int count;
    count = 0;
    for (int head = 0; head < 2; head++)
      foreach (expected[head][index])
        if (expected[head][index].fate == FATE_MANDATORY)
          count++;
    return count;
  endfunction

  // Tiles of a head that are complete at the pins and have not come out.
  function automatic int tiles_held(input int head);
    int count;
    count = 0;
    foreach (expected[head][index])
      if (expected[head][index].complete && expected[head][index].fate == FATE_MANDATORY)
        count++;
    return count;
  endfunction

  // AHB MASTER
  bit          bus_request;
  bit          bus_write;
  logic [11:0] bus_address;
  logic [2:0]  bus_size;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data;
  int          bus_response;
  bit          ahb_data_phase;
  real         ahb_address_time;
  real         ahb_end_time;

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  // Inputs change and outputs are sampled at the falling edge of hclk. Outputs change only at the rising
  // edge, and a process resumed at that edge may already see the new values.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output int response);
    int  waits;
    bit  error_seen;

    response = RESPONSE_RESET;
    read_data = 32'd0;
    ahb_data_phase = 0;
    if ($realtime != hclk_fall_time)
      @(negedge hclk);
    if (!hclk_rst_n)
      return;

    // ADDRESS PHASE
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (!hclk_rst_n) begin
        ahb_idle();
        return;
      end
      waits++;
      if (waits > 64) begin
        error($sformatf("hready stayed low for 64 hclk cycles before the access to %h", address));
        ahb_idle();
        return;
      end
    end
    @(negedge hclk);
    if (!hclk_rst_n) begin
      ahb_idle();
      return;
    end
    ahb_address_time = $realtime - hclk_period / 2.0;
    ahb_data_phase = 1;
    ahb_idle();
    hwdata = write ? write_data : 32'hDEAD_BEEF;

    // DATA PHASE
    waits = 0;
    error_seen = 0;
    forever begin
      if (error_seen) begin
        if (hresp !== 1'b1 || hreadyout !== 1'b1)
          error($sformatf("ERROR response to %h not followed by hresp 1 with hreadyout 1 (seen %b, %b)",
                          address, hresp, hreadyout));
        response = RESPONSE_ERROR;
        read_data = hrdata;
        break;
      end
      if (hresp === 1'b1 && hreadyout === 1'b0) begin
        error_seen = 1;
      end else if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0)
          error($sformatf("access to %h ended with hresp %b in a single cycle", address, hresp));
        response = RESPONSE_OKAY;
        read_data = hrdata;
        break;
      end
      waits++;
      if (waits > 200) begin
        error($sformatf("access to %h took more than 200 hclk cycles", address));
        break;
      end
      @(negedge hclk);
      if (!hclk_rst_n) begin
        ahb_data_phase = 0;
        return;
      end
    end
    ahb_data_phase = 0;
    ahb_end_time = $realtime + hclk_period / 2.0;
  endtask

  // Every access goes through this one process, and so do its checks, which keeps the generated model small.
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OKAY  = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  int          bus_check;
  logic [31:0] bus_expect;

  task automatic run_bus();
    forever begin
      wait (bus_request);
      ahb_access(bus_write, bus_address, bus_size, bus_write_data, bus_read_data, bus_response);
      if (bus_check == CHECK_ERROR) begin
        if (bus_response != RESPONSE_ERROR)
          error($sformatf("%s of %h (hsize %0d) answered %0d, expected ERROR",
                          bus_write ? "write" : "read", bus_address, bus_size, bus_response));
        else if (!bus_write && bus_read_data !== 32'd0)
          error($sformatf("read of %h ended with ERROR but read data %h, expected 0", bus_address, bus_read_data));
      end else if (bus_check != CHECK_NONE && bus_response != RESPONSE_OKAY) begin
        error($sformatf("%s of %h ended with response %0d, expected OKAY",
                        bus_write ? "write" : "read", bus_address, bus_response));
      end else if (bus_check == CHECK_VALUE && bus_read_data !== bus_expect) begin
        error($sformatf("register %h: expected %h, seen %h", bus_address, bus_expect, bus_read_data));
      end
      bus_request = 0;
    end
  endtask

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] value, input int check = CHECK_NONE);
    bus_write = write;
    bus_address = address;
    bus_size = size;
    bus_write_data = value;
    bus_expect = value;
    bus_check = check;
    bus_request = 1;
    wait (!bus_request);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bus_access(1, address, 3'd2, value, CHECK_OKAY);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bus_access(0, address, 3'd2, 32'd0, CHECK_OKAY);
    value = bus_read_data;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value);
    bus_access(0, address, 3'd2, value, CHECK_VALUE);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] value);
    bus_access(write, address, size, value, CHECK_ERROR);
  endtask

  // COUNTER CHECKS
  task automatic expect_dropped(input int lane);
    logic [31:0] value;
    int          least;
    int          most;
    reg_read(lane == 0 ? ADDR_DROPPED_TILES0 : ADDR_DROPPED_TILES1, value);
    if (bus_response != RESPONSE_OKAY)
      return;
    drop_bounds(lane, ahb_address_time, least, most);
    if ($isunknown(value) || value < 32'(least) || value > 32'(most))
      error($sformatf("DROPPED_TILES%0d reads %h, expected %0d to %0d", lane, value, least, most));
    else if (most > 0)
      note($sformatf("DROPPED_TILES%0d reads %0d, expected %0d to %0d", lane, value, least, most));
    if (least > 0)
      drop_seen = 1;
  endtask

  task automatic dropped_reads(input int first);
    expect_dropped(first);
    expect_dropped(1 - first);
  endtask

  // The slave sees the cclk reset released on the second rising edge of hclk after it, or on the third when
  // the release comes just ahead of an edge. The reads start in the cycle after that.
  task automatic dropped_after_core_release(input int first);
    @(posedge hclk);
    if ($realtime - core_release_time < 0.05)
      @(posedge hclk);
    @(posedge hclk);
    dropped_reads(first);
  endtask

  // LOSSLESS SETTING
  // Image and mixed tiles judge CTRL.LOSSLESS late in their coding, in start order, which is the order
  // in which they come out. A write of LOSSLESS while such a tile may be coding opens a switch. Until
  // it closes, a tile whose coding differs between the two settings may come out with either, but
  // never with the old one after a tile with the new one, and a tile whose last half reached the pins
  // after the write had ended takes the new one and closes the switch. A write with no tile in flight
  // is exact, and so is one made while CTRL.ENABLE is 0 and SENT_TILES equals the tiles started.
  bit  ctrl_enable;             // CTRL as last written
  bit  ctrl_lossless;
  bit  lossless_start;          // LOSSLESS that start_up and enable_coding write
  bit  lossless_value;          // setting of every tile judged outside an open switch
  bit  switch_open;
  bit  switch_written;          // the write of the open switch has ended at the port
  real switch_end;
  bit  switch_new_seen;
  int  switch_tiles [2];        // tiles of the open switch that came out with the old and the new setting
  int  lossless_out [2];        // tiles out judged with LOSSLESS 0 and 1, of those it changes

  function automatic void lossless_reset();
    ctrl_enable = 0;
    ctrl_lossless = 0;
    lossless_value = 0;
    switch_open = 0;
  endfunction

  function automatic bit lossless_quiet();
    return expected[0].size() == 0 && expected[1].size() == 0 && lane_idle(0) && lane_idle(1);
  endfunction

  function automatic void close_switch(input string reason);
    note($sformatf("LOSSLESS %0d to %0d settled (%s): %0d tiles came out with %0d and %0d with %0d meanwhile",
                   lossless_value, !lossless_value, reason, switch_tiles[0], lossless_value, switch_tiles[1],
                   !lossless_value));
    lossless_value = !lossless_value;
    switch_open = 0;
  endfunction

  // Setting that a tile coming out was judged with, from the coding field of its header word.
  function automatic bit tile_setting(input int tile, input real end_time, input int coding);
    bit old_value;
    bit shown;
    old_value = lossless_value;
    if (TILE_CODING[tile] == TILE_CODING_LOSSLESS[tile])
      return switch_open ? old_value ^ switch_new_seen : old_value;
    if (!switch_open) begin
      lossless_out[old_value]++;
      return old_value;
    end
    shown = coding == TILE_CODING_LOSSLESS[tile];
    if (switch_written && end_time >= switch_end) begin
      if (shown == old_value)
        error($sformatf("tile %0d sent %0.3f ns after the LOSSLESS write ended came out with LOSSLESS %0d",
                        tile, end_time - switch_end, old_value));
      close_switch("a tile sent after the write");
      lossless_out[!old_value]++;
      return !old_value;
    end
    if (shown == old_value && switch_new_seen) begin
      error($sformatf("tile %0d came out with LOSSLESS %0d after an earlier tile came out with %0d",
                      tile, old_value, !old_value));
      shown = !old_value;
    end
    if (shown != old_value)
      switch_new_seen = 1;
    switch_tiles[shown != old_value]++;
    lossless_out[shown]++;
    return shown;
  endfunction

  // Waits until the open switch has closed, or closes it once nothing is in flight.
  task automatic settle_switch(input real limit);
    real start;
    start = $realtime;
    while (switch_open) begin
      if (lossless_quiet()) begin
        close_switch("nothing in flight");
      end else if ($realtime - start > limit) begin
        error($sformatf("LOSSLESS switch still open %0.0f ns after the next write was due", limit));
        close_switch("time-out");
      end else begin
        #20;
      end
    end
  endtask

  task automatic ctrl_write(input bit enable, input bit lossless, input logic [31:0] unlisted = 32'd0);
    if (lossless != ctrl_lossless) begin
      settle_switch(20000.0);
      if (lossless_quiet()) begin
        lossless_value = lossless;
      end else begin
        switch_open = 1;
        switch_written = 0;
        switch_new_seen = 0;
        switch_tiles = '{0, 0};
      end
    end
    reg_write(ADDR_CTRL, (unlisted & ~32'd3) | {30'd0, lossless, enable});
    ctrl_enable = enable;
    ctrl_lossless = lossless;
    if (switch_open && !switch_written) begin
      switch_written = 1;
      switch_end = ahb_end_time;
    end
  endtask

  // No tile can judge LOSSLESS between the checks and the write: none starts while CTRL.ENABLE is 0,
  // and every tile that has started has been sent.
  task automatic ctrl_write_idle(input bit enable, input bit lossless);
    logic [31:0] sent;
    logic [31:0] count;
    logic [31:0] started;
    if (ctrl_enable)
      error("bench: exact LOSSLESS write asked for while CTRL.ENABLE is 1");
    settle_switch(20000.0);
    reg_read(ADDR_SENT_TILES, sent);
    started = 32'd0;
    for (int index = 0; index < 4; index++) begin
      reg_read(ADDR_FLAT_TILES + 12'(4 * index), count);
      started += count;
    end
    if (sent !== started)
      error($sformatf("%0d tiles started and %0d sent while CTRL.ENABLE is 0 and the port is idle", started, sent));
    lossless_value = lossless;
    reg_write(ADDR_CTRL, {30'd0, lossless, enable});
    ctrl_enable = enable;
    ctrl_lossless = lossless;
  endtask

  // RUN STEPS
  function automatic logic [31:0] case_edge();
    return {7'd0, 9'(EDGE_COUNT), 8'd0, 8'(EDGE_LEVEL)};
  endfunction

  task automatic load_tables();
    for (int index = 0; index < 64; index++)
      reg_write(ADDR_QUANT + 12'(4 * index), {4'd0, quant_table[index]});
    for (int index = 0; index < 256; index++) begin
      reg_write(ADDR_HUFF + 12'(8 * index), huffman_table[index][31:0]);
      reg_write(ADDR_HUFF + 12'(8 * index + 4), huffman_table[index][63:32]);
    end
  endtask

  task automatic enable_coding();
    reg_write(ADDR_EDGE, case_edge());
    ctrl_write(1, lossless_start);
  endtask

  task automatic start_up(input bit enable);
    #40.3;
    core_reset_release();
    #7.1;
    hclk_rst_n = 1'b1;
    #11.7;
    lane_reset_release(0);
    #5.3;
    lane_reset_release(1);
    repeat (4) @(posedge hclk);

    // EDGE is sampled at the first pixel of each tile, so the lanes wait for it.
    if (enable) begin
      reg_write(ADDR_EDGE, case_edge());
      lane_pause[0] = 0;
      lane_pause[1] = 0;
      load_tables();
      enable_coding();
    end
  endtask

  task automatic wait_lanes_idle(input real limit);
    real start;
    start = $realtime;
    while (!(lane_idle(0) && lane_idle(1))) begin
      #10;
      if ($realtime - start > limit) begin
        error($sformatf("lanes still sending after %0.0f ns (lane 0 half %0d, lane 1 half %0d)",
                        limit, lane_half[0], lane_half[1]));
        return;
      end
    end
  endtask

  task automatic wait_queues_sent(input real limit);
    real start;
    start = $realtime;
    while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || !lane_idle(0) || !lane_idle(1)) begin
      #20;
      if ($realtime - start > limit) begin
        error($sformatf("lanes did not send their tiles within %0.0f ns (left %0d and %0d, credits %0d and %0d)",
                        limit, lane_queue[0].size(), lane_queue[1].size(), lane_credits[0], lane_credits[1]));
        return;
      end
    end
  endtask

  // Wait until every tile that must come out has, and the port has been quiet for a while.
  task automatic drain(input real limit);
    real start;
    start = $realtime;
    forever begin
      #20;
      if (mandatory_left() == 0 && !out_in_tile && stream_valid !== 1'b1
          && $realtime - out_last_time > 500.0)
        break;
      if ($realtime - start > limit) begin
        for (int head = 0; head < 2; head++)
          foreach (expected[head][index])
            if (expected[head][index].fate == FATE_MANDATORY)
              error($sformatf("head %0d tile %0d (header %h, sent %0.3f to %0.3f ns) never came out",
                              head, expected[head][index].tile, expected[head][index].header,
                              expected[head][index].start_time, expected[head][index].end_time));
        error($sformatf("drain took longer than %0.0f ns", limit));
        return;
      end
    end
  endtask

  task automatic wait_credits(input real limit);
    real start;
    start = $realtime;
    while (lane_credits[0] != 2 || lane_credits[1] != 2) begin
      #20;
      if ($realtime - start > limit) begin
        error($sformatf("front ends hold %0d and %0d credits at the end, expected 2 each",
                        lane_credits[0], lane_credits[1]));
        return;
      end
    end
  endtask

  task automatic check_counters();
    reg_expect(ADDR_FLAT_TILES, 32'(out_class_count[CLASS_FLAT]));
    reg_expect(ADDR_TEXT_TILES, 32'(out_class_count[CLASS_TEXT]));
    reg_expect(ADDR_IMAGE_TILES, 32'(out_class_count[CLASS_IMAGE]));
    reg_expect(ADDR_MIXED_TILES, 32'(out_class_count[CLASS_MIXED]));
    reg_expect(ADDR_RAW_TILES, 32'(out_raw_count));
    reg_expect(ADDR_SENT_TILES, 32'(out_sent_count));
    dropped_reads(0);
  endtask

  task automatic finish_run();
    lane_pause[0] = 1;
    lane_pause[1] = 1;
    ready_mode = READY_HIGH;
    wait_lanes_idle(3000.0);
    drain(40000.0);
    wait_credits(4000.0);
    if (switch_open)
      close_switch("end of the run");
    note($sformatf("tiles that LOSSLESS changes came out %0d times judged with 0 and %0d times with 1",
                   lossless_out[0], lossless_out[1]));
    reg_expect(ADDR_STATUS, 32'd0);
    check_counters();
    reg_expect(ADDR_CTRL, {30'd0, ctrl_lossless, ctrl_enable});
  endtask

  task automatic queue_tiles(input int lane, input int tiles [$]);
    foreach (tiles[index])
      lane_queue[lane].push_back(tiles[index]);
  endtask

  task automatic queue_workload(input int lane, input int count, input int offset);
    for (int index = 0; index < count; index++)
      lane_queue[lane].push_back(WORKLOAD_TILES[(index + offset) % WORKLOAD_COUNT]);
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    queue_workload(0, 32, 0);
    queue_workload(1, 32, 6);
    start_up(1);
    window_start = $realtime + 2000.0;
    window_end = window_start + 8000.0;
    #(window_end - $realtime + 1.0);
    rate = real'(window_bits) / 24.0 / (window_end - window_start) * 1000.0;
    $display("FIGURE mpixels_per_s %0.1f", rate);
    if (lane_queue[0].size() == 0 || lane_queue[1].size() == 0)
      error("a lane ran out of tiles inside the measurement window");
    if (rate < THROUGHPUT_GOAL)
      error($sformatf("%0.1f Mpixel/s on both lanes, below the goal of %0.0f", rate, THROUGHPUT_GOAL));

    // SAME WORKLOAD WITH LOSSLESS
    // Written while both lanes stream, and measured over a window of the same length. The figure is
    // reported only.
    queue_workload(0, 24, 32);
    queue_workload(1, 24, 38);
    ctrl_write(1, 1);
    window_bits = 0;
    window_start = $realtime + 2000.0;
    window_end = window_start + 8000.0;
    #(window_end - $realtime + 1.0);
    rate = real'(window_bits) / 24.0 / (window_end - window_start) * 1000.0;
    $display("FIGURE mpixels_per_s_lossless %0.1f", rate);
    if (lane_queue[0].size() == 0 || lane_queue[1].size() == 0)
      error("a lane ran out of tiles inside the LOSSLESS measurement window");
    lane_queue[0].delete();
    lane_queue[1].delete();
  endtask

  task automatic test_library();
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      lane_queue[0].push_back(tile);
      lane_queue[1].push_back(TILE_COUNT - 1 - tile);
    end
    start_up(1);
    wait_queues_sent(60000.0);

    // LIBRARY WITH LOSSLESS
    // The first pass is out before the write, so every tile of the second is judged with LOSSLESS 1.
    drain(40000.0);
    ctrl_write(1, 1);
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      lane_queue[0].push_back(TILE_COUNT - 1 - tile);
      lane_queue[1].push_back(tile);
    end
    wait_queues_sent(60000.0);
    drain(40000.0);
    if (lossless_out[0] == 0 || lossless_out[1] == 0)
      error($sformatf("tiles that LOSSLESS changes came out %0d times with 0 and %0d times with 1",
                      lossless_out[0], lossless_out[1]));
  endtask

  task automatic test_backpressure();
    int pattern [$];
    int started [2];
    pattern = '{TILE_FLAT_BLACK, TILE_FLAT_WHITE, TILE_TEXT_3_COLORS, TILE_FLAT_GREY, TILE_IMAGE_SKY,
                TILE_FLAT_DESKTOP_BLUE, TILE_FLAT_ODD_BITS, TILE_MIXED_PHOTO_CAPTION, TILE_FLAT_BLACK,
                TILE_FLAT_WHITE, TILE_IMAGE_RAW, TILE_TEXT_8_COLORS, TILE_FLAT_GREY, TILE_FLAT_BLACK};
    for (int round = 0; round < 3; round++) begin
      queue_tiles(0, pattern);
      for (int index = 0; index < pattern.size(); index++)
        lane_queue[1].push_back(pattern[(index + 5) % pattern.size()]);
    end
    start_up(1);
    #1000;

    // Buffers and descriptors are finite, so the credits must have stopped both lanes after 4 us.
    ready_mode = READY_LOW;
    #4000;
    started[0] = lane_tiles_started[0];
    started[1] = lane_tiles_started[1];
    #2000;
    if (lane_tiles_started[0] != started[0] || lane_tiles_started[1] != started[1])
      error($sformatf("lanes started %0d and %0d tiles 4 to 6 us into a stream_ready low period",
                      lane_tiles_started[0] - started[0], lane_tiles_started[1] - started[1]));
    ready_mode = READY_HIGH;
    #300;
    ready_mode = READY_LOW;
    #4000;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    #1500;
    ready_mode = READY_HIGH;
    wait_queues_sent(40000.0);
  endtask

  // TWO BUFFERS OF ONE HEAD AT A LANE RESET
  // Both buffers are dropped in one cycle only when the reset comes after the writer has taken the second header
  // and before the first tile is classified. That window is a cycle or less and moves with internal latencies
  // and with the header's place in the cclk cycle. Resets near it can drop the two tiles in different cycles,
  // which the counter cannot tell apart, so the header's cclk phase is stepped and the reset is asserted in the
  // middle of each of several cycles after it. Neither the header edge nor the reset meets a cclk edge, so the
  // outcome does not hang on the order of events at one instant.
  localparam int  SWEEP_PHASES  = 8;
  localparam int  SWEEP_CYCLES  = 3;
  localparam int  SWEEP_STEPS   = SWEEP_PHASES * SWEEP_CYCLES;
  localparam int  SWEEP_FIRST   = 4;     // whole cclk cycles from the header to the first reset

  task automatic wait_lane_ready(input int lane, input real limit);
    real start;
    start = $realtime;
    while (!(lane_idle(lane) && lane_credits[lane] == 2)) begin
      #5;
      if ($realtime - start > limit) begin
        error($sformatf("lane %0d holds %0d credits %0.0f ns after its last tile, expected 2",
                        lane, lane_credits[lane], limit));
        return;
      end
    end
  endtask

  task automatic wait_head_out(input int head, input real limit);
    real start;
    start = $realtime;
    while (expected[head].size() > 0 || lane_queue[head].size() > 0 || !lane_idle(head)) begin
      #5;
      if ($realtime - start > limit) begin
        error($sformatf("head %0d still has %0d tiles to come out after %0.0f ns",
                        head, expected[head].size(), limit));
        return;
      end
    end
  endtask

  function automatic real cclk_phase(input real moment);
    real phase;
    phase = moment - cclk_rise_time[(cclk_rises - 1) % 32];
    return phase - cclk_period * $floor(phase / cclk_period);
  endfunction

  // Drive time within the next 32 halves at which a pair of tiles puts its second header edge nearest to the
  // given cclk phase. The second header is completed 387 halves and a quarter period after the pair starts.
  function automatic real pair_start(input int lane, input real phase);
    real half;
    real moment;
    real best;
    real distance;
    real best_distance;
    int  index;
    half = lane_period[lane] / 2.0;
    index = int'($floor(($realtime - lane_phase[lane]) / half)) + 2;
    best = 0.0;
    best_distance = cclk_period;
    for (int count = 0; count < 32; count++) begin
      moment = lane_phase[lane] + (real'(index + count) + 0.5) * half;
      distance = cclk_phase(moment + 387.0 * half + lane_period[lane] / 4.0) - phase;
      distance = distance - cclk_period * $floor(distance / cclk_period + 0.5);
      if (distance < 0.0)
        distance = -distance;
      if (distance < best_distance) begin
        best = moment;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  task automatic two_buffer_sweep(input int lane);
    logic [31:0] counts [SWEEP_STEPS + 1];
    logic [31:0] first_headers [SWEEP_STEPS];
    logic [31:0] second_headers [SWEEP_STEPS];
    real         phases [SWEEP_STEPS];
    real         offsets [SWEEP_STEPS];
    real         start;
    real         header_time;
    int          first_kind;
    int          second_kind;
    int          increase;
    int          least;
    int          most;
    string       label;
    string       doubles;
    logic [11:0] address;

    address = lane == 0 ? ADDR_DROPPED_TILES0 : ADDR_DROPPED_TILES1;
    wait_queues_sent(20000.0);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      wait_lane_ready(lane, 4000.0);
      reg_read(address, counts[step]);

      // Back to back, so the second header follows the first tile's last word.
      start = pair_start(lane, cclk_period * (real'(step % SWEEP_PHASES) + 0.5) / real'(SWEEP_PHASES));
      #(start - 0.1 - $realtime);
      queue_tiles(lane, '{TILE_TEXT_3_COLORS, TILE_IMAGE_SKY});
      wait (lane_queue[lane].size() == 0 && lane_tile[lane] >= 0 && lane_half[lane] >= 2);
      first_headers[step] = expected[lane][expected[lane].size() - 2].header;
      second_headers[step] = lane_header[lane];
      header_time = expected[lane][expected[lane].size() - 1].header_time;
      phases[step] = cclk_phase(header_time);
      offsets[step] = cclk_period - phases[step] + (real'(SWEEP_FIRST + step / SWEEP_PHASES) + 0.5) * cclk_period;
      #(header_time + offsets[step] - $realtime);
      lane_reset_assert(lane);
      #(10.0 * lane_period[lane] + 0.21);
      lane_reset_release(lane);
    end
    wait_lane_ready(lane, 4000.0);
    reg_read(address, counts[SWEEP_STEPS]);

    // A first tile that has not come out before a later one is lost, so one more tile settles them all.
    queue_tiles(lane, '{TILE_FLAT_BLACK});
    wait_head_out(lane, 6000.0);

    doubles = "";
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      first_kind = drop_kind(lane, first_headers[step]);
      second_kind = drop_kind(lane, second_headers[step]);
      least = int'(first_kind == DROP_SURE) + int'(second_kind == DROP_SURE);
      most = int'(first_kind != DROP_NONE) + int'(second_kind != DROP_NONE);
      increase = int'(counts[step + 1] - counts[step]);
      label = $sformatf("lane reset %0.2f ns after a second header at cclk phase %0.3f ns",
                        offsets[step], phases[step]);
      if ($isunknown(counts[step]) || $isunknown(counts[step + 1]) || increase < least || increase > most)
        error($sformatf("%s: DROPPED_TILES%0d went up by %0d, expected %0d to %0d", label, lane, increase, least, most));
      else
        note($sformatf("%s: DROPPED_TILES%0d up by %0d, expected %0d to %0d", label, lane, increase, least, most));
      if (second_kind == DROP_POSSIBLE)
        drop_settled(lane, second_headers[step], increase > least);
      if (increase == 2)
        doubles = {doubles, $sformatf(" %0.2f/%0.3f", offsets[step], phases[step])};
    end

    if (doubles == "")
      error($sformatf("no lane reset of the sweep dropped two tiles of lane %0d", lane));
    else
      note($sformatf("two tiles of lane %0d dropped by one lane reset at offset/phase (ns)%s", lane, doubles));
  endtask

  task automatic test_lane_reset();
    int   credits_before;
    real  released;
    queue_workload(0, 24, 0);
    queue_workload(1, 24, 6);
    start_up(1);
    #3000;

    // LANE 0 IN THE MIDDLE OF A TILE
    while (!(lane_tile[0] >= 0 && lane_half[0] > 150))
      @(posedge tclk0);
    #0.37;
    lane_reset_assert(0);
    #(10.0 * lane_period[0] + 0.21);
    lane_reset_release(0);
    released = $realtime;
    credits_before = lane_credit_count[0];
    fork
      dropped_reads(0);
      while (lane_credit_count[0] == credits_before) begin
        #5;
        if ($realtime - released > 3000.0) begin
          error("no credit on lane 0 within 3 us of its reset");
          break;
        end
      end
    join
    note($sformatf("first lane 0 credit %0.3f ns after its reset", $realtime - released));
    #3000;
    dropped_reads(1);

    // LANE 1 JUST AFTER A HEADER HALF
    while (!(lane_tile[1] >= 0 && lane_half[1] == 1))
      #0.1;
    lane_reset_assert(1);
    #27.1;
    lane_reset_release(1);
    dropped_reads(1);
    #3000;
    dropped_reads(0);

    // COUNTS KEPT THROUGH AN HCLK RESET
    bus_reset_during(0, ADDR_DROPPED_TILES0, 32'd0, 2);
    dropped_reads(1);

    // BOTH BUFFERS OF HEAD 0 AT ONE RESET
    two_buffer_sweep(0);
    two_buffer_sweep(1);

    if (!drop_seen)
      error("no counter check expected a sure drop");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] value_okay;
    int          response;
    int          attempts;
    bit          okay;
    real         reset_time;
    int          started [2];
    int          credited [2];

    queue_workload(0, 30, 0);
    queue_workload(1, 4, 6);
    start_up(1);

    // LOSSLESS SET, FOR THE RESET TO CLEAR
    #1000;
    ctrl_write(1, 1);
    #1000;

    // LANE 1 IDLE WITH BOTH CREDITS
    lane_pause[1] = 1;
    wait_lanes_idle_one(1);
    while (lane_credits[1] != 2) begin
      #10;
      if ($realtime > 40000.0) begin
        error("lane 1 did not get both credits back before the cclk reset");
        break;
      end
    end
    lane_queue[1].delete();
    queue_workload(1, 20, 3);

    // RESET WHILE AN ACCESS IS PENDING
    while (!(lane_tile[0] >= 0 && lane_half[0] > 120))
      @(posedge tclk0);
    fork
      begin
        bus_access(1, ADDR_EDGE, 3'd2, 32'h00AA_0055);
        response = bus_response;
      end
      begin
        while (!ahb_data_phase)
          @(posedge hclk);
        #0.43;
        core_reset_assert();
        reset_time = $realtime;
      end
    join
    if (response == RESPONSE_OKAY && ahb_end_time - reset_time > 3.0 * hclk_period)
      error($sformatf("access pending at the cclk reset ended OKAY %0.3f ns after it", ahb_end_time - reset_time));

    // ACCESSES DURING THE RESET
    #20;
    expect_error(0, ADDR_CTRL, 3'd2, 32'd0);
    expect_error(1, ADDR_EDGE, 3'd2, 32'h0011_0011);
    expect_error(0, ADDR_EDGE, 3'd2, 32'd0);
    expect_error(0, ADDR_SENT_TILES, 3'd2, 32'd0);

    // TILES SENT DURING THE RESET
    started[0] = lane_tiles_started[0];
    started[1] = lane_tiles_started[1];
    credited[0] = lane_credit_count[0];
    credited[1] = lane_credit_count[1];
    lane_pause[1] = 0;
    #1100;
    lane_pause[0] = 1;
    lane_pause[1] = 1;
    wait_lanes_idle(2000.0);
    if (lane_tiles_started[1] == started[1])
      error("lane 1 sent no tile while the cclk reset was asserted");
    note($sformatf("during the cclk reset the lanes started %0d and %0d tiles and got %0d and %0d credits",
                   lane_tiles_started[0] - started[0], lane_tiles_started[1] - started[1],
                   lane_credit_count[0] - credited[0], lane_credit_count[1] - credited[1]));

    // RELEASE WITH ACCESSES IN FLIGHT
    attempts = 0;
    okay = 0;
    value = 32'h0010_0001;
    fork
      begin
        repeat (5) @(posedge hclk);
        #0.71;
        core_reset_release();
      end
      while (!okay) begin
        bus_access(1, ADDR_EDGE, 3'd2, value);
        response = bus_response;
        if (response == RESPONSE_OKAY) begin
          okay = 1;
          value_okay = value;
          if (ahb_address_time - core_release_time > 6.0 * hclk_period)
            error($sformatf("first OKAY access started %0.3f ns after the cclk reset ended",
                            ahb_address_time - core_release_time));
        end else if (cclk_rst_n && ahb_address_time - core_release_time > 5.0 * hclk_period) begin
          error($sformatf("access started %0.3f ns after the cclk reset ended answered ERROR",
                          ahb_address_time - core_release_time));
        end
        value = value + 32'h0001_0001;
        attempts++;
        if (attempts > 40) begin
          error("no OKAY access after the cclk reset");
          break;
        end
      end
    join
    reg_expect(ADDR_EDGE, value_okay);
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_SENT_TILES, 32'd0);
    dropped_reads(1);

    // RESUME
    enable_coding();
    lane_pause[0] = 0;
    lane_pause[1] = 0;
    #3000;
    dropped_reads(0);

    // HEADERS AT THE RELEASE
    header_at_release(0, 0);
    header_at_release(1, 1);
    lane_pause[0] = 0;
    lane_pause[1] = 0;
    #2000;

    // SHORTEST RESET, BOTH LANES IN THE MIDDLE OF A TILE
    while (!(lane_tile[0] >= 0 && lane_half[0] > 40 && lane_tile[1] >= 0 && lane_half[1] > 40))
      #0.5;
    lane_pause[0] = 1;
    lane_pause[1] = 1;
    core_reset_assert();
    #(8.0 * 2.51 + 0.17);
    core_reset_release();
    dropped_after_core_release(1);
    wait_lanes_idle(2000.0);
    enable_coding();
    lane_pause[0] = 0;
    lane_pause[1] = 0;
    #3000;

    // HEADER IN THE LANE FIFO AT THE RESET
    lane_pause[0] = 1;
    lane_pause[1] = 1;
    wait_lanes_idle(2000.0);
    drain(20000.0);
    for (int step = 0; step < 14; step++)
      header_before_reset(step % 2, 1.0 + 0.5 * real'(step));
    if (!drop_seen)
      error("no counter check expected a sure drop");
  endtask

  task automatic start_tile(input int lane, output real start);
    int started;
    lane_queue[lane].push_front(TILE_FLAT_BLACK);
    started = lane_tiles_started[lane];
    lane_pause[lane] = 0;
    while (lane_tiles_started[lane] == started)
      #0.05;
    lane_pause[lane] = 1;
    start = expected[lane][expected[lane].size() - 1].start_time;
  endtask

  // The header of one lane completes just after the release, while its receive path is still held, so its drop
  // counts. With other_early the other lane's header completes 1 ns ahead of the release, one or two cclk edges
  // before it, where the count may go either way.
  task automatic header_at_release(input int lane, input bit other_early);
    real start;
    real release_time;
    lane_pause[0] = 1;
    lane_pause[1] = 1;
    wait_lanes_idle(2000.0);
    drain(20000.0);
    wait_credits(4000.0);
    core_reset_assert();
    #(8.0 * 2.51 + 0.17);
    if (other_early) begin
      start_tile(1 - lane, start);
      release_time = start + 0.75 * lane_period[1 - lane] + 1.0;
      #(release_time - 1.3 - $realtime);
      fork
        start_tile(lane, start);
        begin
          #1.3;
          core_reset_release();
          dropped_after_core_release(lane);
        end
      join
    end else begin
      start_tile(lane, start);
      #(start + 0.75 * lane_period[lane] - 0.3 - $realtime);
      core_reset_release();
      dropped_after_core_release(lane);
    end
    wait_lanes_idle(2000.0);
    enable_coding();
    #1000;
    dropped_reads(1 - lane);
  endtask

  task automatic wait_lanes_idle_one(input int lane);
    while (!lane_idle(lane))
      #10;
  endtask

  task automatic lane_edge(input int lane);
    if (lane == 0)
      @(tclk0);
    else
      @(tclk1);
  endtask

  // The reset comes between the capture of the header word and the start of its tile, so the header is lost
  // in the receive hold or with the lane FIFO, and its credit must come back.
  task automatic header_before_reset(input int lane, input real delay);
    int  started;
    int  tiles_out;
    real released;

    wait_credits(4000.0);
    lane_queue[lane].push_front(TILE_FLAT_BLACK);
    started = lane_tiles_started[lane];
    lane_pause[lane] = 0;
    while (lane_tiles_started[lane] == started)
      lane_edge(lane);
    lane_pause[lane] = 1;
    while (lane_half[lane] < 2)
      lane_edge(lane);
    #(delay);
    core_reset_assert();
    #(8.0 * 2.51 + 0.17);
    core_reset_release();
    released = $realtime;
    tiles_out = out_total;
    dropped_after_core_release(lane);
    wait_lanes_idle_one(lane);
    enable_coding();

    while (lane_credits[lane] != 2) begin
      #10;
      if ($realtime - released > 2000.0) begin
        error($sformatf("lane %0d front end holds %0d credits 2 us after a cclk reset %0.1f ns after a header",
                        lane, lane_credits[lane], delay));
        return;
      end
    end
    #500;
    if (out_total != tiles_out)
      error($sformatf("%0d tiles came out after a cclk reset %0.1f ns after a lane %0d header",
                      out_total - tiles_out, delay, lane));
  endtask

  // Assert hclk_rst_n some cycles into the data phase, hold it, and release it just after an edge.
  task automatic bus_reset_during(input bit write, input logic [11:0] address, input logic [31:0] value,
                                  input int delay);
    fork
      bus_access(write, address, 3'd2, value);
      begin
        while (!ahb_data_phase)
          @(posedge hclk);
        repeat (delay) @(posedge hclk);
        #0.83;
        hclk_rst_n = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
      end
    join
    repeat (3) @(posedge hclk);
    #0.29;
    hclk_rst_n = 1'b1;
  endtask

  task automatic test_bus_reset();
    logic [31:0] first;
    logic [31:0] second;
    queue_workload(0, 30, 2);
    queue_workload(1, 30, 9);
    start_up(1);
    #1500;

    // LANES RUNNING, WRITES OF THE CASE VALUE
    for (int delay = 0; delay < 4; delay++) begin
      bus_reset_during(1, ADDR_EDGE, case_edge(), delay);
      if (delay % 2 == 0) begin
        reg_expect(ADDR_EDGE, case_edge());
      end else begin
        reg_write(ADDR_EDGE, case_edge());
        reg_expect(ADDR_EDGE, case_edge());
      end
      #37;
    end
    bus_reset_during(0, ADDR_SENT_TILES, 32'd0, 1);
    reg_expect(ADDR_CTRL, 32'd1);
    bus_reset_during(0, ADDR_DROPPED_TILES1, 32'd0, 2);
    dropped_reads(0);

    // LANES PAUSED, CODER BUSY, DISTINCT VALUES
    lane_queue[0].delete();
    lane_queue[1].delete();
    queue_tiles(0, '{TILE_IMAGE_NOISE, TILE_IMAGE_EDGE_BELOW});
    queue_tiles(1, '{TILE_IMAGE_DENSE, TILE_MIXED_NOISE});
    wait_queues_sent(10000.0);
    lane_pause[0] = 1;
    lane_pause[1] = 1;
    for (int delay = 0; delay < 7; delay++) begin
      first = {7'd0, 9'(300 + delay), 8'd0, 8'(17 * delay + 3)};
      second = {7'd0, 9'(100 + delay), 8'd0, 8'(200 - delay)};
      bus_reset_during(1, ADDR_EDGE, first, delay);
      reg_write(ADDR_EDGE, second);
      reg_expect(ADDR_EDGE, second);
    end
    if (mandatory_left() == 0)
      note("coder had no tile left while the AHB resets ran");
    reg_write(ADDR_EDGE, case_edge());
    reg_expect(ADDR_EDGE, case_edge());
    lane_pause[0] = 0;
    lane_pause[1] = 0;
    #2000;
  endtask

  task automatic check_idle_transfers();
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = ADDR_EDGE;
    hwrite = 1'b1;
    @(negedge hclk);
    htrans = 2'b01;
    @(negedge hclk);
    ahb_idle();
    for (int cycle = 0; cycle < 2; cycle++) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        error($sformatf("IDLE or BUSY transfer answered hreadyout %b hresp %b", hreadyout, hresp));
      @(negedge hclk);
    end
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] status_after;
    int          response;
    int          index;
    int          tiles_out;

    start_up(0);

    // RESET VALUES
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_EDGE, EDGE_RESET);
    check_counters();
    reg_expect(12'h00C, 32'd0);
    reg_expect(12'h030, 32'd0);
    reg_expect(12'h3FC, 32'd0);
    reg_expect(12'h500, 32'd0);
    reg_expect(12'h7FC, 32'd0);

    // IGNORED WRITES AND UNLISTED BITS
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_FLAT_TILES, 32'h1234_5678);
    reg_write(ADDR_SENT_TILES, 32'hFFFF_FFFF);
    reg_write(ADDR_DROPPED_TILES0, 32'hFFFF_FFFF);
    reg_write(ADDR_DROPPED_TILES1, 32'h0000_0001);
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_write(12'h500, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_FLAT_TILES, 32'd0);
    reg_expect(ADDR_SENT_TILES, 32'd0);
    dropped_reads(1);
    reg_expect(12'h00C, 32'd0);
    reg_expect(12'h500, 32'd0);
    reg_write(ADDR_EDGE, 32'hFFFF_FFFF);
    reg_expect(ADDR_EDGE, EDGE_BITS);

    // CTRL BITS
    // ENABLE and LOSSLESS in all four combinations, each reached from every other one, the first write
    // of each pair with the unlisted bits set. No tile is queued, so ENABLE starts nothing.
    for (int from = 0; from < 4; from++)
      for (int to = 0; to < 4; to++)
        if (to != from) begin
          ctrl_write(from[0], from[1], 32'hFFFF_FFFC);
          reg_expect(ADDR_CTRL, 32'(from));
          ctrl_write(to[0], to[1]);
          reg_expect(ADDR_CTRL, 32'(to));
        end
    ctrl_write(0, 1, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'd2);
    reg_write(ADDR_EDGE, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'd2);
    ctrl_write(0, 0, 32'hFFFF_FFFC);
    reg_expect(ADDR_CTRL, 32'd0);

    // TRANSFERS OTHER THAN WORDS
    expect_error(0, ADDR_CTRL, 3'd0, 32'd0);
    expect_error(1, ADDR_EDGE, 3'd1, 32'h0012_0034);
    expect_error(1, ADDR_EDGE, 3'd0, 32'h0012_0034);
    expect_error(0, ADDR_EDGE, 3'd3, 32'd0);
    expect_error(1, ADDR_EDGE | 12'h002, 3'd2, 32'h0012_0034);
    expect_error(0, ADDR_STATUS | 12'h001, 3'd2, 32'd0);
    expect_error(1, ADDR_CTRL, 3'd1, 32'd1);
    expect_error(1, ADDR_QUANT + 12'd4, 3'd0, 32'd0);
    reg_expect(ADDR_EDGE, EDGE_BITS);
    reg_expect(ADDR_CTRL, 32'd0);
    check_idle_transfers();

    // TABLES
    load_tables();
    for (int entry = 0; entry < 64; entry++)
      reg_expect(ADDR_QUANT + 12'(4 * entry), {4'd0, quant_table[entry]});
    for (int step = 0; step < 16; step++) begin
      index = (step * 37 + 16) % 256;
      reg_expect(ADDR_HUFF + 12'(8 * index), huffman_table[index][31:0]);
      reg_expect(ADDR_HUFF + 12'(8 * index + 4), huffman_table[index][63:32]);
    end

    // HELD LOW WORD
    index = 16;
    reg_write(ADDR_HUFF + 12'(8 * index), ~huffman_table[index][31:0]);
    reg_expect(ADDR_HUFF + 12'(8 * index), huffman_table[index][31:0]);
    reg_expect(ADDR_HUFF + 12'(8 * index + 4), huffman_table[index][63:32]);
    reg_write(ADDR_HUFF + 12'(8 * index), huffman_table[index][31:0]);
    reg_write(ADDR_HUFF + 12'(8 * index + 4), huffman_table[index][63:32]);
    reg_expect(ADDR_HUFF + 12'(8 * index), huffman_table[index][31:0]);
    reg_expect(ADDR_HUFF + 12'(8 * index + 4), huffman_table[index][63:32]);

    // TABLE ACCESS WHILE ENABLED
    enable_coding();
    lane_pause[0] = 0;
    lane_pause[1] = 0;
    queue_tiles(0, '{TILE_IMAGE_PHOTO, TILE_MIXED_PHOTO_CAPTION, TILE_IMAGE_SKY, TILE_TEXT_5_COLORS,
                     TILE_IMAGE_GRADIENT, TILE_MIXED_INTERFACE, TILE_IMAGE_DC_SWING, TILE_IMAGE_SKIN});
    queue_tiles(1, '{TILE_IMAGE_AC_SWING, TILE_IMAGE_EXTREME, TILE_MIXED_GRADIENT_STRIPES, TILE_IMAGE_PHOTO,
                     TILE_FLAT_GREY, TILE_IMAGE_DENSE, TILE_IMAGE_SKY, TILE_MIXED_TEXT_ANTIALIASED});
    #700;
    expect_error(1, ADDR_QUANT + 12'd12, 3'd2, {4'd0, ~quant_table[3]});
    expect_error(0, ADDR_QUANT + 12'd12, 3'd2, 32'd0);
    expect_error(1, ADDR_HUFF + 12'(8 * 1), 3'd2, ~huffman_table[1][31:0]);
    expect_error(1, ADDR_HUFF + 12'(8 * 1 + 4), 3'd2, ~huffman_table[1][63:32]);
    expect_error(0, ADDR_HUFF + 12'(8 * 1 + 4), 3'd2, 32'd0);
    expect_error(1, ADDR_HUFF + 12'(8 * 17 + 4), 3'd2, ~huffman_table[17][63:32]);
    reg_expect(12'h500, 32'd0);
    wait_queues_sent(30000.0);
    drain(30000.0);

    // DISABLE WHILE CODING
    queue_tiles(0, '{TILE_IMAGE_NOISE, TILE_IMAGE_DENSE, TILE_IMAGE_EDGE_BELOW, TILE_TEXT_2_COLORS});
    queue_tiles(1, '{TILE_IMAGE_EDGE_BELOW, TILE_IMAGE_NOISE, TILE_MIXED_NOISE, TILE_FLAT_WHITE});
    status = 32'd0;
    for (int poll = 0; poll < 400 && !status[0]; poll++)
      reg_read(ADDR_STATUS, status);
    if (!status[0])
      error("STATUS.BUSY never rose while image tiles were coded");
    ctrl_write(0, 0);
    reg_read(ADDR_STATUS, status);
    bus_access(1, ADDR_QUANT + 12'd20, 3'd2, {4'd0, ~quant_table[5]});
    response = bus_response;
    reg_read(ADDR_STATUS, status_after);
    if (response == RESPONSE_OKAY && status_after[0])
      error("QUANT write while STATUS.BUSY was 1 answered OKAY");
    if (response == RESPONSE_OKAY) begin
      note("BUSY fell before the QUANT write, so that write was taken; the table is restored");
      reg_write(ADDR_QUANT + 12'd20, {4'd0, quant_table[5]});
    end else if (!(status[0] && status_after[0])) begin
      note("QUANT write answered ERROR with BUSY seen low around it");
    end

    // STARTED TILES FINISH, NO NEW TILE STARTS
    for (int poll = 0; poll < 400 && status[0]; poll++)
      reg_read(ADDR_STATUS, status);
    if (status[0])
      error("STATUS.BUSY stayed 1 after CTRL.ENABLE was cleared");
    #600;
    tiles_out = out_total;
    #1500;
    if (out_total != tiles_out)
      error($sformatf("%0d tiles came out while CTRL.ENABLE was 0", out_total - tiles_out));
    if (out_in_tile)
      error("a tile is still being sent long after CTRL.ENABLE was cleared");
    reg_read(ADDR_STATUS, status);
    if (status[0] || $countones(status[5:4]) != tiles_held(0) || $countones(status[7:6]) != tiles_held(1)
        || status[31:8] != 0 || status[3:1] != 0)
      error($sformatf("STATUS %h while disabled, expected BUSY 0 and %0d and %0d buffers of head 0 and 1 in use",
                      status, tiles_held(0), tiles_held(1)));
    if (tiles_held(0) + tiles_held(1) == 0)
      error("no tile waited while CTRL.ENABLE was 0");

    // TABLE ACCESS WHILE DISABLED AND IDLE
    reg_expect(ADDR_QUANT + 12'd20, {4'd0, quant_table[5]});
    reg_expect(ADDR_QUANT + 12'd12, {4'd0, quant_table[3]});
    reg_write(ADDR_QUANT + 12'd12, {4'd0, quant_table[3]});
    reg_expect(ADDR_HUFF + 12'(8 * 1), huffman_table[1][31:0]);
    reg_expect(ADDR_HUFF + 12'(8 * 1 + 4), huffman_table[1][63:32]);
    reg_expect(ADDR_HUFF + 12'(8 * 17 + 4), huffman_table[17][63:32]);

    // RESUME WITH LOSSLESS
    // The held tiles of both lanes and the rest of their queues are all judged with LOSSLESS 1.
    note($sformatf("resume with LOSSLESS 1 and %0d and %0d tiles of head 0 and 1 held",
                   tiles_held(0), tiles_held(1)));
    if (tiles_held(0) == 0 || tiles_held(1) == 0)
      error("no tile of one head waited while CTRL.ENABLE was 0");
    ctrl_write_idle(1, 1);
    wait_queues_sent(30000.0);
    if (lossless_out[1] == 0)
      error("no tile that LOSSLESS changes came out after the resume");
  endtask

  task automatic test_near_raw();
    queue_tiles(0, '{TILE_MIXED_RELEASE_UNDER, TILE_MIXED_RELEASE_OVER, TILE_MIXED_RELEASE_UNDER,
                     TILE_MIXED_RELEASE_EARLY, TILE_MIXED_RELEASE_OVER, TILE_MIXED_RELEASE_OVER,
                     TILE_MIXED_RELEASE_UNDER, TILE_FLAT_BLACK, TILE_MIXED_RELEASE_OVER, TILE_MIXED_NOISE,
                     TILE_MIXED_RELEASE_UNDER, TILE_MIXED_RELEASE_EARLY});
    queue_tiles(1, '{TILE_MIXED_RELEASE_OVER, TILE_MIXED_RELEASE_UNDER, TILE_MIXED_RELEASE_EARLY,
                     TILE_MIXED_RELEASE_OVER, TILE_MIXED_FIRST_LAST, TILE_MIXED_RELEASE_UNDER,
                     TILE_MIXED_EDGE_AT, TILE_MIXED_RELEASE_OVER, TILE_MIXED_RELEASE_UNDER});
    start_up(1);
    wait_queues_sent(40000.0);
  endtask

  task automatic test_dense_image();
    queue_tiles(0, '{TILE_IMAGE_NOISE, TILE_IMAGE_DENSE, TILE_IMAGE_EDGE_BELOW, TILE_IMAGE_NOISE,
                     TILE_IMAGE_RAW, TILE_IMAGE_NOISE, TILE_IMAGE_EDGE_BELOW, TILE_IMAGE_DENSE});
    queue_tiles(1, '{TILE_IMAGE_EDGE_BELOW, TILE_IMAGE_NOISE, TILE_IMAGE_SKY, TILE_IMAGE_RAW,
                     TILE_IMAGE_DENSE, TILE_IMAGE_NOISE, TILE_IMAGE_EDGE_BELOW, TILE_IMAGE_NOISE});
    start_up(1);

    // LOSSLESS WHILE CODING
    #2500;
    ctrl_write(1, 1);
    #2500;
    ctrl_write(1, 0);
    wait_queues_sent(40000.0);
    if (lossless_out[0] == 0 || lossless_out[1] == 0)
      error($sformatf("image tiles came out %0d times judged with LOSSLESS 0 and %0d times with 1",
                      lossless_out[0], lossless_out[1]));
  endtask

  task automatic test_random();
    int  tiles;
    int  step;
    real stop_time;
    logic [31:0] status;
    for (int lane = 0; lane < 2; lane++) begin
      lane_idle_percent[lane] = random_range(0, 30);
      lane_gap_percent[lane] = random_range(0, 60);
      lane_idle_noise[lane] = 1;
      tiles = random_range(14, 22);
      for (int index = 0; index < tiles; index++)
        lane_queue[lane].push_back(random_range(0, TILE_COUNT - 1));
      note($sformatf("lane %0d: period %0.4f ns, phase %0.3f ns, %0d%% idle halves, %0d%% gaps, %0d tiles",
                     lane, lane_period[lane], lane_phase[lane], lane_idle_percent[lane],
                     lane_gap_percent[lane], tiles));
    end

    // Even seeds start with LOSSLESS 1, and the fourth step of each run writes the other value.
    lossless_start = seed % 2 == 0;
    start_up(1);
    stop_time = $realtime + 30000.0;
    step = 0;
    while ((lane_queue[0].size() > 0 || lane_queue[1].size() > 0) && $realtime < stop_time) begin
      step++;
      if (step == 4)
        ctrl_write(1, !ctrl_lossless);
      case (random_range(0, 4))
        0, 1: ready_mode = READY_HIGH;
        2, 3: begin
          ready_mode = READY_RANDOM;
          ready_percent = random_range(15, 95);
        end
        default: ready_mode = READY_LOW;
      endcase
      reg_read(ADDR_STATUS, status);
      if (status[31:8] != 0 || status[3:1] != 0)
        error($sformatf("STATUS reads %h, unlisted bits set", status));
      #(real'(random_range(100, 900)));
    end
    ready_mode = READY_HIGH;
    wait_queues_sent(20000.0);
  endtask

  // WATCHDOG
  task automatic watchdog();
    #(run_limit);
    if (!run_over) begin
      print_errors();
      $display("ERROR %0.3f ns: watchdog, test %s still running", $realtime, test_name);
      run_over = 1;
      $display("BENCH FAIL watchdog at %0.0f ns", run_limit);
    end
    $finish;
  endtask

  // Each test runs in a process of its own, so that no generated function grows too large.
  bit test_go;
  bit test_done;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "library") begin
      test_library();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "lane_reset") begin
      test_lane_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "bus_reset") begin
      test_bus_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "near_raw") begin
      test_near_raw();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "dense_image") begin
      test_dense_image();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  // MAIN
  initial begin
    // INITIAL STATE
    run_over = 0;
    test_go = 0;
    test_done = 0;
    bus_request = 0;
    bus_check = CHECK_NONE;
    bus_expect = 32'd0;
    error_count = 0;
    errors_printed = 0;
    first_error = "";
    cclk = 1'b0;
    hclk = 1'b0;
    cclk_rst_n = 1'b0;
    hclk_rst_n = 1'b0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    stream_ready = 1'b1;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    ahb_data_phase = 0;
    ahb_address_time = 0.0;
    ahb_end_time = 0.0;
    core_reset_time = 0.0;
    core_release_time = 0.0;
    core_reset_edges = 0;
    window_start = 1.0e12;
    window_end = 1.0e12;
    window_bits = 0;
    header_mask = 32'd0;
    out_in_tile = 0;
    out_tile = 0;
    out_head = 0;
    out_header = 32'd0;
    out_index = 0;
    out_length = 0;
    out_seq = 0;
    out_total = 0;
    out_lost = 0;
    out_last_time = 0.0;
    held = 0;
    held_data = 64'd0;
    held_sideband = 8'd0;
    clear_output_counts();
    out_lossless = 0;
    ctrl_enable = 0;
    ctrl_lossless = 0;
    lossless_start = 0;
    lossless_value = 0;
    switch_open = 0;
    switch_written = 0;
    switch_end = 0.0;
    switch_new_seen = 0;
    switch_tiles = '{0, 0};
    lossless_out = '{0, 0};
    drop_seen = 0;
    cclk_rises = 0;
    foreach (cclk_rise_time[index])
      cclk_rise_time[index] = -1.0e9;
    for (int lane = 0; lane < 2; lane++) begin
      lane_rises[lane] = 0;
      foreach (lane_rise_time[lane][index])
        lane_rise_time[lane][index] = -1.0e9;
      drops[lane].delete();
      lane_clock[lane] = 1'b0;
      lane_reset_n[lane] = 1'b0;
      lane_data[lane] = 16'd0;
      lane_ctrl[lane] = 2'b00;
      lane_tile[lane] = -1;
      lane_half[lane] = 0;
      lane_header[lane] = 32'd0;
      lane_credits[lane] = 0;
      lane_serial[lane] = 0;
      lane_pause[lane] = 1;
      lane_idle_percent[lane] = 0;
      lane_gap_percent[lane] = 0;
      lane_idle_noise[lane] = 0;
      lane_release_time[lane] = 0.0;
      lane_rose[lane] = 0;
      lane_last_toggle[lane] = 0.0;
      lane_released[lane] = 0;
      lane_toggled[lane] = 0;
      lane_tiles_started[lane] = 0;
      lane_tiles_sent[lane] = 0;
      lane_credit_count[lane] = 0;
      lane_queue[lane].delete();
      expected[lane].delete();
    end

    // OPTIONS
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("period_ns=%f", cclk_period))
      cclk_period = 0.9009;
    hclk_period = 2.5;
    hclk_fall_time = -1.0;
    lane_period[0] = 2.5005;
    lane_period[1] = 2.4995;
    lane_phase[0] = 0.419;
    lane_phase[1] = 1.733;
    run_limit = 80000.0;
    bench_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234);
    void'(random_next());
    lane_random[0] = xorshift(bench_random ^ 32'h5151_A0A0);
    lane_random[1] = xorshift(bench_random ^ 32'h2626_0F0F);
    if (test_name == "random") begin
      lane_period[0] = 2.5 * (1.0 + real'(random_range(-30, 30)) / 10000.0);
      lane_period[1] = 2.5 * (1.0 + real'(random_range(-30, 30)) / 10000.0);
      lane_phase[0] = 0.1 + real'(random_range(0, 2400)) / 1000.0;
      lane_phase[1] = 0.1 + real'(random_range(0, 2400)) / 1000.0;
      header_mask = random_next();
    end
    $display("TEST %s seed %0d", test_name, seed);
    bench_ready = 1;

    load_cases();
    if (!run_over) begin
      fork
        run_cclk();
        run_hclk();
        run_lane(0);
        run_lane(1);
        run_bus();
        run_error_printer();
        watchdog();
      join_none

      if (test_name inside {"workload", "library", "backpressure", "lane_reset", "core_reset", "bus_reset",
                            "registers", "near_raw", "dense_image", "random"}) begin
        test_go = 1;
        wait (test_done);
        finish_run();
      end else begin
        error($sformatf("unknown test %s", test_name));
      end
    end

    // VERDICT
    if (!run_over) begin
      print_errors();
      $display("SUMMARY %s: %0d tiles out, %0d lost to resets, lanes sent %0d and %0d, credits seen %0d and %0d",
               test_name, out_total, out_lost, lane_tiles_sent[0], lane_tiles_sent[1],
               lane_credit_count[0], lane_credit_count[1]);
      run_over = 1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
