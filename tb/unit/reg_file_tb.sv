`timescale 1ns/1ps
module reg_file_tb;

  localparam logic [11:0] ADDR_CTRL           = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_EDGE           = 12'h008;
  localparam logic [11:0] ADDR_FLAT_TILES     = 12'h010;
  localparam logic [11:0] ADDR_DROPPED_TILES0 = 12'h028;
  localparam logic [11:0] ADDR_DROPPED_TILES1 = 12'h02C;
  localparam logic [31:0] EDGE_RESET          = 32'h0040_0020;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    #0.173;
    forever #0.4505 clk = ~clk;
  end

  // DESIGN
  logic        bus_valid = 1'b0;
  logic        bus_write = 1'b0;
  logic [11:0] bus_addr = 12'd0;
  logic [31:0] bus_wdata = 32'd0;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic        enable;
  logic        lossless;
  logic [7:0]  edge_level;
  logic [8:0]  edge_count;
  logic        busy = 1'b0;
  logic [3:0]  buffer_busy = 4'd0;
  logic [5:0]  count_pulse = 6'd0;   // flat, text, image, mixed, raw, sent
  logic [1:0]  dropped [2] = '{2'd0, 2'd0};
  logic        qt_a_en;
  logic        qt_a_we;
  logic [5:0]  qt_a_addr;
  logic [27:0] qt_a_wdata;
  logic        ht_a_en;
  logic        ht_a_we;
  logic [7:0]  ht_a_addr;
  logic [63:0] ht_a_wdata;

  reg_file u_reg_file (
    .clk         (clk),
    .rst_n       (rst_n),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error),
    .enable      (enable),
    .lossless    (lossless),
    .edge_level  (edge_level),
    .edge_count  (edge_count),
    .busy        (busy),
    .buffer_busy (buffer_busy),
    .count_flat  (count_pulse[0]),
    .count_text  (count_pulse[1]),
    .count_image (count_pulse[2]),
    .count_mixed (count_pulse[3]),
    .count_raw   (count_pulse[4]),
    .tile_sent   (count_pulse[5]),
    .dropped_0   (dropped[0]),
    .dropped_1   (dropped[1]),
    .qt_a_en     (qt_a_en),
    .qt_a_we     (qt_a_we),
    .qt_a_addr   (qt_a_addr),
    .qt_a_wdata  (qt_a_wdata),
    .qt_rd_data  (28'd0),
    .ht_a_en     (ht_a_en),
    .ht_a_we     (ht_a_we),
    .ht_a_addr   (ht_a_addr),
    .ht_a_wdata  (ht_a_wdata),
    .ht_rd_data  (64'd0)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("UNIT FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // REFERENCE MODEL
  // Counters 0 to 5 are FLAT_TILES to SENT_TILES, 6 and 7 the two DROPPED_TILES counters.
  logic [31:0] counter_model [8];
  logic        enable_model;
  logic        lossless_model;
  logic [31:0] edge_model;
  logic [31:0] read_expect;

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address)
      ADDR_CTRL:   return {30'd0, lossless_model, enable_model};
      ADDR_STATUS: return {24'd0, buffer_busy, 3'd0, busy};
      ADDR_EDGE:   return edge_model;
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C:
        return counter_model[3'((address - 12'h010) >> 2)];
      default:     return 32'd0;
    endcase
  endfunction

  // A read returns the counts before the increments sampled on the same edge as bus_valid.
  always @(posedge clk) begin
    if (bus_valid) begin
      read_expect = model_read(bus_addr);
      if (bus_write && bus_addr == ADDR_CTRL) begin
        enable_model = bus_wdata[0];
        lossless_model = bus_wdata[1];
      end
      if (bus_write && bus_addr == ADDR_EDGE)
        edge_model = {7'd0, bus_wdata[24:16], 8'd0, bus_wdata[7:0]};
    end
    for (int index = 0; index < 6; index++)
      counter_model[index] += {31'd0, count_pulse[index]};
    counter_model[6] += {30'd0, dropped[0]};
    counter_model[7] += {30'd0, dropped[1]};
    if (!rst_n) begin
      foreach (counter_model[index])
        counter_model[index] = 32'd0;
      enable_model = 1'b0;
      lossless_model = 1'b0;
      edge_model = EDGE_RESET;
    end
  end

  // CONTROL OUTPUTS
  bit in_access = 1'b0;

  always @(negedge clk)
    if (rst_n && !in_access && (enable !== enable_model || lossless !== lossless_model
                                || {7'd0, edge_count, 8'd0, edge_level} !== edge_model))
      fail("control outputs differ from CTRL and EDGE");

  // BUS
  // Inputs change at the falling edge, as the bridge holds the payload from bus_valid until bus_done.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waits;
    in_access = 1'b1;
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr = address;
    bus_wdata = data;
    @(negedge clk);
    bus_valid = 1'b0;
    waits = 0;
    while (bus_done !== 1'b1) begin
      @(negedge clk);
      waits++;
      if (waits > 16) begin
        fail($sformatf("no bus_done within 16 cycles of the access to %h", address));
        break;
      end
    end
    read_data = bus_rdata;
    if (bus_error !== 1'b0)
      fail($sformatf("%s of %h answered an error", write ? "write" : "read", address));
    if (!write && read_data !== read_expect)
      fail($sformatf("read of %h gave %h, expected %h", address, read_data, read_expect));
    @(negedge clk);
    in_access = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address);
    logic [31:0] unused;
    access(1'b0, address, 32'd0, unused);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    access(1'b0, address, 32'd0, read_data);
    if (read_data !== value)
      fail($sformatf("read of %h gave %h, expected %h", address, read_data, value));
  endtask

  task automatic read_all();
    for (int index = 0; index < 8; index++)
      read_register(ADDR_FLAT_TILES + 12'(4 * index));
    read_register(ADDR_CTRL);
    read_register(ADDR_EDGE);
    read_register(ADDR_STATUS);
  endtask

  // Drops for one cycle, starting at a falling edge.
  task automatic drop(input logic [1:0] lane0, input logic [1:0] lane1);
    dropped[0] = lane0;
    dropped[1] = lane1;
    @(negedge clk);
    dropped[0] = 2'd0;
    dropped[1] = 2'd0;
  endtask

  // A read of one counter with an increment of both lanes on the edge that takes bus_valid, then a read of
  // the counter that was incremented.
  task automatic read_during_drop(input int lane, input logic [1:0] lane0, input logic [1:0] lane1);
    logic [31:0] count_before;
    logic [31:0] read_data;
    count_before = counter_model[6 + lane];
    in_access = 1'b1;
    dropped[0] = lane0;
    dropped[1] = lane1;
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_addr = lane == 0 ? ADDR_DROPPED_TILES0 : ADDR_DROPPED_TILES1;
    @(negedge clk);
    dropped[0] = 2'd0;
    dropped[1] = 2'd0;
    bus_valid = 1'b0;
    while (bus_done !== 1'b1)
      @(negedge clk);
    read_data = bus_rdata;
    @(negedge clk);
    in_access = 1'b0;
    if (read_data !== count_before)
      fail($sformatf("DROPPED_TILES%0d read in the cycle of an increment gave %h, expected %h",
                     lane, read_data, count_before));
    expect_register(lane == 0 ? ADDR_DROPPED_TILES0 : ADDR_DROPPED_TILES1,
                    count_before + 32'(lane == 0 ? lane0 : lane1));
  endtask

  // CTRL WRITE TIMING
  // The outputs keep the old value up to the edge that takes bus_valid and show the new one in the
  // cycle after it. Unlisted bits are written with random values.
  task automatic control_write(input logic [1:0] value);
    logic [1:0]  previous;
    logic [31:0] read_data;
    in_access = 1'b1;
    previous = {lossless, enable};
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr = ADDR_CTRL;
    bus_wdata = {30'($urandom), value};
    #0.3;
    if ({lossless, enable} !== previous)
      fail($sformatf("CTRL outputs %b before the edge of the write, expected %b", {lossless, enable}, previous));
    @(negedge clk);
    bus_valid = 1'b0;
    if ({lossless, enable} !== value)
      fail($sformatf("CTRL outputs %b in the cycle after the write of %b", {lossless, enable}, value));
    while (bus_done !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    in_access = 1'b0;
    access(1'b0, ADDR_CTRL, 32'd0, read_data);
    if (read_data !== {30'd0, value})
      fail($sformatf("CTRL reads %h after a write of %b, expected %h", read_data, value, {30'd0, value}));
  endtask

  // RANDOM EVENTS
  bit random_on = 1'b0;

  always @(negedge clk)
    if (random_on) begin
      count_pulse = 6'($urandom) & 6'($urandom);
      dropped[0] = 2'($urandom);
      dropped[1] = 2'($urandom);
    end

  // COUNTS ACROSS A RESET
  localparam string COUNTER_NAME [8] = '{"FLAT_TILES", "TEXT_TILES", "IMAGE_TILES", "MIXED_TILES",
                                         "RAW_TILES", "SENT_TILES", "DROPPED_TILES0", "DROPPED_TILES1"};

  // Counters 0 to 5 take one event a cycle and the drop lanes up to three, from a falling edge
  // on until each counter has taken its own count.
  task automatic count_events(input int count [8]);
    int left [8];
    bit pending;
    left = count;
    pending = 1'b1;
    while (pending) begin
      for (int index = 0; index < 6; index++) begin
        count_pulse[index] = left[index] > 0;
        left[index] -= int'(count_pulse[index]);
      end
      for (int lane = 0; lane < 2; lane++) begin
        dropped[lane] = 2'(left[6 + lane] < 3 ? left[6 + lane] : 3);
        left[6 + lane] -= int'(dropped[lane]);
      end
      @(negedge clk);
      pending = 1'b0;
      foreach (left[index])
        pending |= left[index] > 0;
    end
    count_pulse = 6'd0;
    dropped[0] = 2'd0;
    dropped[1] = 2'd0;
  endtask

  task automatic expect_counters(input logic [31:0] value [8], input string when);
    logic [31:0] read_data;
    for (int index = 0; index < 8; index++) begin
      access(1'b0, ADDR_FLAT_TILES + 12'(4 * index), 32'd0, read_data);
      if (read_data !== value[index])
        fail($sformatf("%s reads %h %s, expected %h", COUNTER_NAME[index], read_data, when, value[index]));
    end
  endtask

  // rst_n is held low for four cycles. With events_on set, every event input is high for the
  // first three of them.
  task automatic counter_reset(input bit events_on);
    rst_n = 1'b0;
    count_pulse = events_on ? 6'h3F : 6'd0;
    dropped[0] = events_on ? 2'd3 : 2'd0;
    dropped[1] = events_on ? 2'd3 : 2'd0;
    repeat (3) @(negedge clk);
    count_pulse = 6'd0;
    dropped[0] = 2'd0;
    dropped[1] = 2'd0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  logic [31:0] carry_start [6] = '{32'h0000_00FF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF,
                                  32'h0012_34FF, 32'h0000_FF10};

  // MAIN
  initial begin
    foreach (counter_model[index])
      counter_model[index] = 32'd0;
    enable_model = 1'b0;
    lossless_model = 1'b0;
    edge_model = EDGE_RESET;
    read_expect = 32'd0;

    // RESET WITH DROPS ASSERTED
    // The counters stay cleared while rst_n is low, whatever comes in.
    repeat (3) @(negedge clk);
    dropped[0] = 2'd3;
    dropped[1] = 2'd2;
    count_pulse = 6'h3F;
    repeat (4) @(negedge clk);
    dropped[0] = 2'd0;
    dropped[1] = 2'd0;
    count_pulse = 6'd0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int index = 0; index < 8; index++)
      expect_register(ADDR_FLAT_TILES + 12'(4 * index), 32'd0);
    expect_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_EDGE, EDGE_RESET);
    if (lossless !== 1'b0 || enable !== 1'b0)
      fail("CTRL outputs not 0 after the reset");

    // CTRL BITS
    // Every pair of values in turn, so each bit is written both ways with the other held and changed.
    for (int from = 0; from < 4; from++)
      for (int to = 0; to < 4; to++) begin
        control_write(2'(from));
        control_write(2'(to));
      end
    write_register(ADDR_EDGE, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'd3);
    write_register(ADDR_CTRL, 32'hFFFF_FFFC);
    expect_register(ADDR_CTRL, 32'd0);
    write_register(ADDR_CTRL, 32'h0000_0002);
    write_register(ADDR_EDGE, EDGE_RESET);
    expect_register(ADDR_CTRL, 32'd2);
    expect_register(ADDR_EDGE, EDGE_RESET);

    // OTHER REGISTERS SET
    write_register(ADDR_CTRL, 32'd1);
    write_register(ADDR_EDGE, 32'h0123_4567);
    busy = 1'b1;
    buffer_busy = 4'b1010;
    repeat (3) drop(2'd0, 2'd0);
    count_pulse = 6'b10_0101;
    @(negedge clk);
    count_pulse = 6'd0;
    read_all();

    // ONE DROP
    drop(2'd1, 2'd0);
    expect_register(ADDR_DROPPED_TILES0, 32'd1);
    expect_register(ADDR_DROPPED_TILES1, 32'd0);
    drop(2'd0, 2'd1);
    expect_register(ADDR_DROPPED_TILES0, 32'd1);
    expect_register(ADDR_DROPPED_TILES1, 32'd1);

    // TWO AND THREE IN ONE CYCLE
    drop(2'd2, 2'd0);
    expect_register(ADDR_DROPPED_TILES0, 32'd3);
    drop(2'd3, 2'd0);
    expect_register(ADDR_DROPPED_TILES0, 32'd6);
    expect_register(ADDR_DROPPED_TILES1, 32'd1);
    drop(2'd0, 2'd2);
    drop(2'd0, 2'd3);
    expect_register(ADDR_DROPPED_TILES1, 32'd6);
    expect_register(ADDR_DROPPED_TILES0, 32'd6);

    // BOTH LANES AT ONCE
    drop(2'd2, 2'd3);
    expect_register(ADDR_DROPPED_TILES0, 32'd8);
    expect_register(ADDR_DROPPED_TILES1, 32'd9);
    drop(2'd3, 2'd1);
    drop(2'd1, 2'd2);
    expect_register(ADDR_DROPPED_TILES0, 32'd12);
    expect_register(ADDR_DROPPED_TILES1, 32'd12);

    // READ IN THE CYCLE OF AN INCREMENT
    for (int step = 1; step < 4; step++) begin
      read_during_drop(0, 2'(step), 2'd0);
      read_during_drop(1, 2'd0, 2'(step));
      read_during_drop(0, 2'(step), 2'(4 - step));
      read_during_drop(1, 2'(step), 2'(step));
    end
    read_all();

    // WRITES IGNORED
    write_register(ADDR_DROPPED_TILES0, 32'hFFFF_FFFF);
    write_register(ADDR_DROPPED_TILES1, 32'h0000_0000);
    read_all();

    // RANDOM EVENTS AND READS
    random_on = 1'b1;
    for (int round = 0; round < 300; round++) begin
      repeat ($urandom % 5) @(negedge clk);
      read_register(($urandom % 4 == 0) ? ADDR_FLAT_TILES + 12'(4 * ($urandom % 6))
                                          : (($urandom % 2) ? ADDR_DROPPED_TILES1 : ADDR_DROPPED_TILES0));
    end
    random_on = 1'b0;
    count_pulse = 6'd0;
    dropped[0] = 2'd0;
    dropped[1] = 2'd0;
    @(negedge clk);
    read_all();
    if (counter_model[6] < 32'd300 || counter_model[7] < 32'd300)
      fail("random phase counted too few drops");

    // WRAP
    // The counters are preloaded by a hierarchical assignment at a falling edge, since reaching the top of
    // the range by drops alone would take over a billion cycles.
    u_reg_file.dropped_q[0] = 32'hFFFF_FFFE;
    u_reg_file.dropped_q[1] = 32'hFFFF_FFFF;
    counter_model[6] = 32'hFFFF_FFFE;
    counter_model[7] = 32'hFFFF_FFFF;
    expect_register(ADDR_DROPPED_TILES0, 32'hFFFF_FFFE);
    expect_register(ADDR_DROPPED_TILES1, 32'hFFFF_FFFF);
    drop(2'd3, 2'd1);
    expect_register(ADDR_DROPPED_TILES0, 32'h0000_0001);
    expect_register(ADDR_DROPPED_TILES1, 32'h0000_0000);
    u_reg_file.dropped_q[0] = 32'hFFFF_FFFF;
    u_reg_file.dropped_q[1] = 32'hFFFF_FFFD;
    counter_model[6] = 32'hFFFF_FFFF;
    counter_model[7] = 32'hFFFF_FFFD;
    drop(2'd2, 2'd3);
    expect_register(ADDR_DROPPED_TILES0, 32'h0000_0001);
    expect_register(ADDR_DROPPED_TILES1, 32'h0000_0000);
    read_all();

    // TILE COUNTER CARRIES
    // Each counter is preloaded as in the wrap test, a little below a byte boundary, and counts
    // three events across it. Of the last two starts, one carries into byte 1 alone and the other
    // does not carry although byte 1 is all ones.
    foreach (carry_start[step]) begin
      for (int index = 0; index < 6; index++) begin
        u_reg_file.counter_q[index] = carry_start[step] - 32'(index % 3);
        counter_model[index] = carry_start[step] - 32'(index % 3);
      end
      count_pulse = 6'h3F;
      repeat (3) @(negedge clk);
      count_pulse = 6'd0;
      for (int index = 0; index < 6; index++)
        read_register(ADDR_FLAT_TILES + 12'(4 * index));
    end

    // CLEARED BY RESET
    write_register(ADDR_CTRL, 32'd3);
    drop(2'd1, 2'd2);
    rst_n = 1'b0;
    dropped[0] = 2'd1;
    dropped[1] = 2'd3;
    repeat (3) @(negedge clk);
    dropped[0] = 2'd0;
    dropped[1] = 2'd0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int index = 0; index < 8; index++)
      expect_register(ADDR_FLAT_TILES + 12'(4 * index), 32'd0);
    expect_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_EDGE, EDGE_RESET);
    if (lossless !== 1'b0 || enable !== 1'b0)
      fail("CTRL outputs not cleared by the reset");
    drop(2'd1, 2'd0);
    expect_register(ADDR_DROPPED_TILES0, 32'd1);
    expect_register(ADDR_DROPPED_TILES1, 32'd0);

    // COUNTS ACROSS A RESET
    // Each counter counts past 65535, is cleared, and counts past 255 again.
    begin
      int          count [8];
      logic [31:0] start [8];
      logic [31:0] value [8];
      logic [31:0] zero [8];

      for (int index = 0; index < 8; index++)
        access(1'b0, ADDR_FLAT_TILES + 12'(4 * index), 32'd0, start[index]);
      zero = '{default: 32'd0};
      count = '{32'h0001_0101, 32'h0001_0203, 32'h0001_0305, 32'h0001_0407, 32'h0001_0509,
                32'h0001_060B, 32'h0003_0201, 32'h0002_0403};
      count_events(count);
      foreach (value[index])
        value[index] = start[index] + 32'(count[index]);
      expect_counters(value, "after the long count");
      counter_reset(1'b0);
      expect_counters(zero, "after the reset");
      count = '{300, 301, 302, 303, 304, 305, 511, 256};
      count_events(count);
      foreach (value[index])
        value[index] = 32'(count[index]);
      expect_counters(value, "when counted again after the reset");

      // Every bit is set before the second reset, and the events go on through it. The counters
      // are preloaded as in the wrap test, because counting to the top takes 2^32 cycles.
      for (int index = 0; index < 6; index++)
        u_reg_file.counter_q[index] = 32'hFFFF_FF00;
      u_reg_file.dropped_q[0] = 32'hFFFF_FF00;
      u_reg_file.dropped_q[1] = 32'hFFFF_FF00;
      foreach (counter_model[index])
        counter_model[index] = 32'hFFFF_FF00;
      count = '{default: 255};
      count_events(count);
      value = '{default: 32'hFFFF_FFFF};
      expect_counters(value, "after the count to the top");
      counter_reset(1'b1);
      expect_counters(zero, "after the reset from the top");
      count = '{256, 257, 258, 259, 260, 261, 262, 263};
      count_events(count);
      foreach (value[index])
        value[index] = 32'(count[index]);
      expect_counters(value, "when counted again after the reset from the top");
    end

    if (errors == 0)
      $display("UNIT PASS reg_file");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
