diff --git a/rtl/buffer_manager.sv b/rtl/buffer_manager.sv
index 07f17a4..eae84f5 100644
--- a/rtl/buffer_manager.sv
+++ b/rtl/buffer_manager.sv
@@ -76,7 +76,9 @@ module buffer_manager (
   output logic        count_text,
   output logic        count_image,
   output logic        count_mixed,
-  output logic        count_raw
+  output logic        count_raw,
+  output logic [1:0]  dropped_0,
+  output logic [1:0]  dropped_1
 );
 
   // CODES
@@ -566,6 +568,31 @@ module buffer_manager (
 
   assign tile_credit = credit_toggle_q;
 
+  // DROPPED TILES
+  // Buffers still filling when the lane reset arrives, and headers dropped under the cclk reset
+  // as their drop reaches cclk. Nothing counts while the cclk reset holds the register file.
+  logic [3:0] lane_drop;
+  logic [1:0] dropped_q [2];
+
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      lane_drop[b] = ~lane_rst_n[b / 2] & (state_q[b] == FILLING);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int h = 0; h < 2; h++) begin
+      if (!rst_n) begin
+        dropped_q[h] <= 2'd0;
+      end else begin
+        dropped_q[h] <= 2'(lane_drop[2 * h]) + 2'(lane_drop[2 * h + 1]) + 2'(drop_pulse[h]);
+      end
+    end
+  end
+
+  assign dropped_0 = dropped_q[0];
+  assign dropped_1 = dropped_q[1];
+
   // DECISION BOUND
   // A tile that has stayed the oldest of its head since its last write, with the encoder enabled and a half and a
   // descriptor entry free, starts within 4 cycles of that write, so that its first read comes within 5. If the
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 3d2d6c1..e13e772 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -28,6 +28,8 @@ module reg_file (
   input  logic        count_mixed,
   input  logic        count_raw,
   input  logic        tile_sent,
+  input  logic [1:0]  dropped_0,
+  input  logic [1:0]  dropped_1,
 
   // QUANTIZATION TABLE
   output logic        qt_a_en,
@@ -50,6 +52,7 @@ module reg_file (
   logic [7:0]  edge_level_q;
   logic [8:0]  edge_count_q;
   logic [31:0] counter_q [COUNTERS];
+  logic [31:0] dropped_q [2];
   logic [31:0] huffman_low_q;   // HUFF_LO write register
   logic        quant_en_q;
   logic        huffman_en_q;
@@ -125,6 +128,49 @@ module reg_file (
     end
   end
 
+  // DROPPED TILE COUNTERS
+  // DROPPED_TILES0 and DROPPED_TILES1 at words 10 and 11. Each upper byte is incremented from the
+  // register alone and taken when its carry is set, which comes from the low byte's sum and the
+  // lower bytes being all ones, so that the sum of up to three drops fits in one cycle.
+  logic [1:0] dropped_in [2];
+  logic [8:0] dropped_low [2];
+  logic [7:0] dropped_byte [2][1:3];
+  logic [7:0] dropped_byte_up [2][1:3];
+  logic [3:1] dropped_ones [2];
+  logic [3:1] dropped_carry [2];
+
+  assign dropped_in[0] = dropped_0;
+  assign dropped_in[1] = dropped_1;
+
+  always_comb begin
+    for (int n = 0; n < 2; n++) begin
+      dropped_low[n] = {1'b0, dropped_q[n][7:0]} + 9'(dropped_in[n]);
+      for (int k = 1; k < 4; k++) begin
+        dropped_byte[n][k] = dropped_q[n][8 * k +: 8];
+        dropped_byte_up[n][k] = dropped_byte[n][k] + 8'd1;
+        dropped_ones[n][k] = &dropped_byte[n][k];
+      end
+      dropped_carry[n][1] = dropped_low[n][8];
+      dropped_carry[n][2] = dropped_low[n][8] & dropped_ones[n][1];
+      dropped_carry[n][3] = dropped_low[n][8] & dropped_ones[n][1] & dropped_ones[n][2];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int n = 0; n < 2; n++) begin
+      if (!rst_n) begin
+        dropped_q[n] <= '0;
+      end else begin
+        dropped_q[n][7:0] <= dropped_low[n][7:0];
+        for (int k = 1; k < 4; k++) begin
+          if (dropped_carry[n][k]) begin
+            dropped_q[n][8 * k +: 8] <= dropped_byte_up[n][k];
+          end
+        end
+      end
+    end
+  end
+
   // REGISTER READ
   always_comb begin
     register_value = ({32{control_hit}} & {31'd0, enable_q})
@@ -133,6 +179,7 @@ module reg_file (
     for (int k = 0; k < COUNTERS; k++) begin
       register_value = register_value | ({32{word == 10'(k + 4)}} & counter_q[k]);
     end
+    register_value = register_value | ({32{word == 10'h00A}} & dropped_q[0]) | ({32{word == 10'h00B}} & dropped_q[1]);
   end
 
   // HUFF_LO WRITE REGISTER
diff --git a/rtl/voghera_enc.sv b/rtl/voghera_enc.sv
index d5c97a5..1a1ba12 100644
--- a/rtl/voghera_enc.sv
+++ b/rtl/voghera_enc.sv
@@ -369,6 +369,7 @@ module voghera_enc (
   logic        count_mixed;
   logic        count_raw;
   logic [1:0]  tile_credit;
+  logic [1:0]  dropped [2];
 
   buffer_manager u_buffer_manager (
     .clk               (cclk),
@@ -433,6 +434,8 @@ module voghera_enc (
     .count_image       (count_image),
     .count_mixed       (count_mixed),
     .count_raw         (count_raw),
+    .dropped_0         (dropped[0]),
+    .dropped_1         (dropped[1]),
     .palette_entry0    ({palette[3][23:0], palette[2][23:0], palette[1][23:0], palette[0][23:0]})
   );
 
@@ -780,6 +783,8 @@ module voghera_enc (
     .count_mixed (count_mixed),
     .count_raw   (count_raw),
     .tile_sent   (tile_sent),
+    .dropped_0   (dropped[0]),
+    .dropped_1   (dropped[1]),
     .qt_a_en     (qt_a_en),
     .qt_a_we     (qt_a_we),
     .qt_a_addr   (qt_a_addr),
diff --git a/tb/unit/buffer_manager_tb.sv b/tb/unit/buffer_manager_tb.sv
index 3142e7d..2e60b70 100644
--- a/tb/unit/buffer_manager_tb.sv
+++ b/tb/unit/buffer_manager_tb.sv
@@ -84,6 +84,8 @@ module buffer_manager_tb;
   logic        count_image;
   logic        count_mixed;
   logic        count_raw;
+  logic [1:0]  dropped_0;
+  logic [1:0]  dropped_1;
 
   // WRITTEN HEADER COUNTS
   // Every header in this bench starts a tile, so the lane's count follows tile_start.
diff --git a/tb/unit/reg_bridge_tb.sv b/tb/unit/reg_bridge_tb.sv
index c6a91ca..735650a 100644
--- a/tb/unit/reg_bridge_tb.sv
+++ b/tb/unit/reg_bridge_tb.sv
@@ -144,6 +144,8 @@ module reg_bridge_tb;
     .count_mixed (count_pulse[3]),
     .count_raw   (count_pulse[4]),
     .tile_sent   (count_pulse[5]),
+    .dropped_0   (2'd0),
+    .dropped_1   (2'd0),
     .qt_a_en     (qt_a_en),
     .qt_a_we     (qt_a_we),
     .qt_a_addr   (qt_a_addr),
@@ -791,15 +793,19 @@ module reg_bridge_tb;
     write_register(12'h004, 32'hFFFF_FFFF);
     write_register(12'h010, 32'h1234_5678);
     write_register(12'h024, 32'h1234_5678);
+    write_register(12'h028, 32'h1234_5678);
+    write_register(12'h02C, 32'h1234_5678);
     expect_read(12'h010, 32'd0);
     expect_read(12'h024, 32'd0);
+    expect_read(12'h028, 32'd0);
+    expect_read(12'h02C, 32'd0);
     write_register(12'h000, 32'd1);
     for (int k = 0; k < 8; k++) begin
       logic [11:0] unlisted;
       case (k)
         0: unlisted = 12'h00C;
-        1: unlisted = 12'h028;
-        2: unlisted = 12'h02C;
+        1: unlisted = 12'h030;
+        2: unlisted = 12'h03C;
         3: unlisted = 12'h3FC;
         4: unlisted = 12'h100;
         5: unlisted = 12'h500;
diff --git a/tb/unit/reg_file_tb.f b/tb/unit/reg_file_tb.f
new file mode 100644
index 0000000..c881bbc
--- /dev/null
+++ b/tb/unit/reg_file_tb.f
@@ -0,0 +1,2 @@
+rtl/reg_file.sv
+tb/unit/reg_file_tb.sv
diff --git a/tb/unit/reg_file_tb.sv b/tb/unit/reg_file_tb.sv
new file mode 100644
index 0000000..5f8fc65
--- /dev/null
+++ b/tb/unit/reg_file_tb.sv
@@ -0,0 +1,384 @@
+`timescale 1ns/1ps
+module reg_file_tb;
+
+  localparam logic [11:0] ADDR_CTRL           = 12'h000;
+  localparam logic [11:0] ADDR_STATUS         = 12'h004;
+  localparam logic [11:0] ADDR_EDGE           = 12'h008;
+  localparam logic [11:0] ADDR_FLAT_TILES     = 12'h010;
+  localparam logic [11:0] ADDR_DROPPED_TILES0 = 12'h028;
+  localparam logic [11:0] ADDR_DROPPED_TILES1 = 12'h02C;
+  localparam logic [31:0] EDGE_RESET          = 32'h0040_0020;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+
+  initial begin
+    #0.173;
+    forever #0.4505 clk = ~clk;
+  end
+
+  // DESIGN
+  logic        bus_valid = 1'b0;
+  logic        bus_write = 1'b0;
+  logic [11:0] bus_addr = 12'd0;
+  logic [31:0] bus_wdata = 32'd0;
+  logic        bus_done;
+  logic [31:0] bus_rdata;
+  logic        bus_error;
+  logic        enable;
+  logic [7:0]  edge_level;
+  logic [8:0]  edge_count;
+  logic        busy = 1'b0;
+  logic [3:0]  buffer_busy = 4'd0;
+  logic [5:0]  count_pulse = 6'd0;   // flat, text, image, mixed, raw, sent
+  logic [1:0]  dropped [2] = '{2'd0, 2'd0};
+  logic        qt_a_en;
+  logic        qt_a_we;
+  logic [5:0]  qt_a_addr;
+  logic [27:0] qt_a_wdata;
+  logic        ht_a_en;
+  logic        ht_a_we;
+  logic [7:0]  ht_a_addr;
+  logic [63:0] ht_a_wdata;
+
+  reg_file u_reg_file (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .bus_valid   (bus_valid),
+    .bus_write   (bus_write),
+    .bus_addr    (bus_addr),
+    .bus_wdata   (bus_wdata),
+    .bus_done    (bus_done),
+    .bus_rdata   (bus_rdata),
+    .bus_error   (bus_error),
+    .enable      (enable),
+    .edge_level  (edge_level),
+    .edge_count  (edge_count),
+    .busy        (busy),
+    .buffer_busy (buffer_busy),
+    .count_flat  (count_pulse[0]),
+    .count_text  (count_pulse[1]),
+    .count_image (count_pulse[2]),
+    .count_mixed (count_pulse[3]),
+    .count_raw   (count_pulse[4]),
+    .tile_sent   (count_pulse[5]),
+    .dropped_0   (dropped[0]),
+    .dropped_1   (dropped[1]),
+    .qt_a_en     (qt_a_en),
+    .qt_a_we     (qt_a_we),
+    .qt_a_addr   (qt_a_addr),
+    .qt_a_wdata  (qt_a_wdata),
+    .qt_rd_data  (28'd0),
+    .ht_a_en     (ht_a_en),
+    .ht_a_we     (ht_a_we),
+    .ht_a_addr   (ht_a_addr),
+    .ht_a_wdata  (ht_a_wdata),
+    .ht_rd_data  (64'd0)
+  );
+
+  // ERRORS
+  int errors = 0;
+
+  task automatic fail(input string message);
+    errors++;
+    if (errors <= 20)
+      $display("UNIT FAIL %0.3f ns: %s", $realtime, message);
+  endtask
+
+  // REFERENCE MODEL
+  // Counters 0 to 5 are FLAT_TILES to SENT_TILES, 6 and 7 the two DROPPED_TILES counters.
+  logic [31:0] counter_model [8];
+  logic        enable_model;
+  logic [31:0] edge_model;
+  logic [31:0] read_expect;
+
+  function automatic logic [31:0] model_read(input logic [11:0] address);
+    case (address)
+      ADDR_CTRL:   return {31'd0, enable_model};
+      ADDR_STATUS: return {24'd0, buffer_busy, 3'd0, busy};
+      ADDR_EDGE:   return edge_model;
+      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C:
+        return counter_model[3'((address - 12'h010) >> 2)];
+      default:     return 32'd0;
+    endcase
+  endfunction
+
+  // A read returns the counts before the increments sampled on the same edge as bus_valid.
+  always @(posedge clk) begin
+    if (bus_valid) begin
+      read_expect = model_read(bus_addr);
+      if (bus_write && bus_addr == ADDR_CTRL)
+        enable_model = bus_wdata[0];
+      if (bus_write && bus_addr == ADDR_EDGE)
+        edge_model = {7'd0, bus_wdata[24:16], 8'd0, bus_wdata[7:0]};
+    end
+    for (int index = 0; index < 6; index++)
+      counter_model[index] += {31'd0, count_pulse[index]};
+    counter_model[6] += {30'd0, dropped[0]};
+    counter_model[7] += {30'd0, dropped[1]};
+    if (!rst_n) begin
+      foreach (counter_model[index])
+        counter_model[index] = 32'd0;
+      enable_model = 1'b0;
+      edge_model = EDGE_RESET;
+    end
+  end
+
+  // CONTROL OUTPUTS
+  bit in_access = 1'b0;
+
+  always @(negedge clk)
+    if (rst_n && !in_access && (enable !== enable_model || {7'd0, edge_count, 8'd0, edge_level} !== edge_model))
+      fail("control outputs differ from CTRL and EDGE");
+
+  // BUS
+  // Inputs change at the falling edge, as the bridge holds the payload from bus_valid until bus_done.
+  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                        output logic [31:0] read_data);
+    int waits;
+    in_access = 1'b1;
+    bus_valid = 1'b1;
+    bus_write = write;
+    bus_addr = address;
+    bus_wdata = data;
+    @(negedge clk);
+    bus_valid = 1'b0;
+    waits = 0;
+    while (bus_done !== 1'b1) begin
+      @(negedge clk);
+      waits++;
+      if (waits > 16) begin
+        fail($sformatf("no bus_done within 16 cycles of the access to %h", address));
+        break;
+      end
+    end
+    read_data = bus_rdata;
+    if (bus_error !== 1'b0)
+      fail($sformatf("%s of %h answered an error", write ? "write" : "read", address));
+    if (!write && read_data !== read_expect)
+      fail($sformatf("read of %h gave %h, expected %h", address, read_data, read_expect));
+    @(negedge clk);
+    in_access = 1'b0;
+  endtask
+
+  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    access(1'b1, address, data, unused);
+  endtask
+
+  task automatic read_register(input logic [11:0] address);
+    logic [31:0] unused;
+    access(1'b0, address, 32'd0, unused);
+  endtask
+
+  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
+    logic [31:0] read_data;
+    access(1'b0, address, 32'd0, read_data);
+    if (read_data !== value)
+      fail($sformatf("read of %h gave %h, expected %h", address, read_data, value));
+  endtask
+
+  task automatic read_all();
+    for (int index = 0; index < 8; index++)
+      read_register(ADDR_FLAT_TILES + 12'(4 * index));
+    read_register(ADDR_CTRL);
+    read_register(ADDR_EDGE);
+    read_register(ADDR_STATUS);
+  endtask
+
+  // Drops for one cycle, starting at a falling edge.
+  task automatic drop(input logic [1:0] lane0, input logic [1:0] lane1);
+    dropped[0] = lane0;
+    dropped[1] = lane1;
+    @(negedge clk);
+    dropped[0] = 2'd0;
+    dropped[1] = 2'd0;
+  endtask
+
+  // A read of one counter with an increment of both lanes on the edge that takes bus_valid, then a read of
+  // the counter that was incremented.
+  task automatic read_during_drop(input int lane, input logic [1:0] lane0, input logic [1:0] lane1);
+    logic [31:0] count_before;
+    logic [31:0] read_data;
+    count_before = counter_model[6 + lane];
+    in_access = 1'b1;
+    dropped[0] = lane0;
+    dropped[1] = lane1;
+    bus_valid = 1'b1;
+    bus_write = 1'b0;
+    bus_addr = lane == 0 ? ADDR_DROPPED_TILES0 : ADDR_DROPPED_TILES1;
+    @(negedge clk);
+    dropped[0] = 2'd0;
+    dropped[1] = 2'd0;
+    bus_valid = 1'b0;
+    while (bus_done !== 1'b1)
+      @(negedge clk);
+    read_data = bus_rdata;
+    @(negedge clk);
+    in_access = 1'b0;
+    if (read_data !== count_before)
+      fail($sformatf("DROPPED_TILES%0d read in the cycle of an increment gave %h, expected %h",
+                     lane, read_data, count_before));
+    expect_register(lane == 0 ? ADDR_DROPPED_TILES0 : ADDR_DROPPED_TILES1,
+                    count_before + 32'(lane == 0 ? lane0 : lane1));
+  endtask
+
+  // RANDOM EVENTS
+  bit random_on = 1'b0;
+
+  always @(negedge clk)
+    if (random_on) begin
+      count_pulse = 6'($urandom) & 6'($urandom);
+      dropped[0] = 2'($urandom);
+      dropped[1] = 2'($urandom);
+    end
+
+  // MAIN
+  initial begin
+    foreach (counter_model[index])
+      counter_model[index] = 32'd0;
+    enable_model = 1'b0;
+    edge_model = EDGE_RESET;
+    read_expect = 32'd0;
+
+    // RESET WITH DROPS ASSERTED
+    // The counters stay cleared while rst_n is low, whatever comes in.
+    repeat (3) @(negedge clk);
+    dropped[0] = 2'd3;
+    dropped[1] = 2'd2;
+    count_pulse = 6'h3F;
+    repeat (4) @(negedge clk);
+    dropped[0] = 2'd0;
+    dropped[1] = 2'd0;
+    count_pulse = 6'd0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    for (int index = 0; index < 8; index++)
+      expect_register(ADDR_FLAT_TILES + 12'(4 * index), 32'd0);
+    expect_register(ADDR_CTRL, 32'd0);
+    expect_register(ADDR_EDGE, EDGE_RESET);
+
+    // OTHER REGISTERS SET
+    write_register(ADDR_CTRL, 32'd1);
+    write_register(ADDR_EDGE, 32'h0123_4567);
+    busy = 1'b1;
+    buffer_busy = 4'b1010;
+    repeat (3) drop(2'd0, 2'd0);
+    count_pulse = 6'b10_0101;
+    @(negedge clk);
+    count_pulse = 6'd0;
+    read_all();
+
+    // ONE DROP
+    drop(2'd1, 2'd0);
+    expect_register(ADDR_DROPPED_TILES0, 32'd1);
+    expect_register(ADDR_DROPPED_TILES1, 32'd0);
+    drop(2'd0, 2'd1);
+    expect_register(ADDR_DROPPED_TILES0, 32'd1);
+    expect_register(ADDR_DROPPED_TILES1, 32'd1);
+
+    // TWO AND THREE IN ONE CYCLE
+    drop(2'd2, 2'd0);
+    expect_register(ADDR_DROPPED_TILES0, 32'd3);
+    drop(2'd3, 2'd0);
+    expect_register(ADDR_DROPPED_TILES0, 32'd6);
+    expect_register(ADDR_DROPPED_TILES1, 32'd1);
+    drop(2'd0, 2'd2);
+    drop(2'd0, 2'd3);
+    expect_register(ADDR_DROPPED_TILES1, 32'd6);
+    expect_register(ADDR_DROPPED_TILES0, 32'd6);
+
+    // BOTH LANES AT ONCE
+    drop(2'd2, 2'd3);
+    expect_register(ADDR_DROPPED_TILES0, 32'd8);
+    expect_register(ADDR_DROPPED_TILES1, 32'd9);
+    drop(2'd3, 2'd1);
+    drop(2'd1, 2'd2);
+    expect_register(ADDR_DROPPED_TILES0, 32'd12);
+    expect_register(ADDR_DROPPED_TILES1, 32'd12);
+
+    // READ IN THE CYCLE OF AN INCREMENT
+    for (int step = 1; step < 4; step++) begin
+      read_during_drop(0, 2'(step), 2'd0);
+      read_during_drop(1, 2'd0, 2'(step));
+      read_during_drop(0, 2'(step), 2'(4 - step));
+      read_during_drop(1, 2'(step), 2'(step));
+    end
+    read_all();
+
+    // WRITES IGNORED
+    write_register(ADDR_DROPPED_TILES0, 32'hFFFF_FFFF);
+    write_register(ADDR_DROPPED_TILES1, 32'h0000_0000);
+    read_all();
+
+    // RANDOM EVENTS AND READS
+    random_on = 1'b1;
+    for (int round = 0; round < 300; round++) begin
+      repeat ($urandom % 5) @(negedge clk);
+      read_register(($urandom % 4 == 0) ? ADDR_FLAT_TILES + 12'(4 * ($urandom % 6))
+                                          : (($urandom % 2) ? ADDR_DROPPED_TILES1 : ADDR_DROPPED_TILES0));
+    end
+    random_on = 1'b0;
+    count_pulse = 6'd0;
+    dropped[0] = 2'd0;
+    dropped[1] = 2'd0;
+    @(negedge clk);
+    read_all();
+    if (counter_model[6] < 32'd300 || counter_model[7] < 32'd300)
+      fail("random phase counted too few drops");
+
+    // WRAP
+    // The counters are preloaded by a hierarchical assignment at a falling edge, since reaching the top of
+    // the range by drops alone would take over a billion cycles.
+    u_reg_file.dropped_q[0] = 32'hFFFF_FFFE;
+    u_reg_file.dropped_q[1] = 32'hFFFF_FFFF;
+    counter_model[6] = 32'hFFFF_FFFE;
+    counter_model[7] = 32'hFFFF_FFFF;
+    expect_register(ADDR_DROPPED_TILES0, 32'hFFFF_FFFE);
+    expect_register(ADDR_DROPPED_TILES1, 32'hFFFF_FFFF);
+    drop(2'd3, 2'd1);
+    expect_register(ADDR_DROPPED_TILES0, 32'h0000_0001);
+    expect_register(ADDR_DROPPED_TILES1, 32'h0000_0000);
+    u_reg_file.dropped_q[0] = 32'hFFFF_FFFF;
+    u_reg_file.dropped_q[1] = 32'hFFFF_FFFD;
+    counter_model[6] = 32'hFFFF_FFFF;
+    counter_model[7] = 32'hFFFF_FFFD;
+    drop(2'd2, 2'd3);
+    expect_register(ADDR_DROPPED_TILES0, 32'h0000_0001);
+    expect_register(ADDR_DROPPED_TILES1, 32'h0000_0000);
+    read_all();
+
+    // CLEARED BY RESET
+    drop(2'd1, 2'd2);
+    rst_n = 1'b0;
+    dropped[0] = 2'd1;
+    dropped[1] = 2'd3;
+    repeat (3) @(negedge clk);
+    dropped[0] = 2'd0;
+    dropped[1] = 2'd0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    for (int index = 0; index < 8; index++)
+      expect_register(ADDR_FLAT_TILES + 12'(4 * index), 32'd0);
+    expect_register(ADDR_CTRL, 32'd0);
+    expect_register(ADDR_EDGE, EDGE_RESET);
+    drop(2'd1, 2'd0);
+    expect_register(ADDR_DROPPED_TILES0, 32'd1);
+    expect_register(ADDR_DROPPED_TILES1, 32'd0);
+
+    if (errors == 0)
+      $display("UNIT PASS reg_file");
+    else
+      $display("UNIT FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+  initial begin
+    #200us;
+    $display("UNIT FAIL (time-out)");
+    $finish;
+  end
+
+endmodule
diff --git a/tb/voghera_enc_tb.sv b/tb/voghera_enc_tb.sv
index cea7e1d..74b0060 100644
--- a/tb/voghera_enc_tb.sv
+++ b/tb/voghera_enc_tb.sv
@@ -5,19 +5,21 @@ module voghera_enc_tb;
 `include "library.svh"
 
   // REGISTER MAP
-  localparam logic [11:0] ADDR_CTRL        = 12'h000;
-  localparam logic [11:0] ADDR_STATUS      = 12'h004;
-  localparam logic [11:0] ADDR_EDGE        = 12'h008;
-  localparam logic [11:0] ADDR_FLAT_TILES  = 12'h010;
-  localparam logic [11:0] ADDR_TEXT_TILES  = 12'h014;
-  localparam logic [11:0] ADDR_IMAGE_TILES = 12'h018;
-  localparam logic [11:0] ADDR_MIXED_TILES = 12'h01C;
-  localparam logic [11:0] ADDR_RAW_TILES   = 12'h020;
-  localparam logic [11:0] ADDR_SENT_TILES  = 12'h024;
-  localparam logic [11:0] ADDR_QUANT       = 12'h400;
-  localparam logic [11:0] ADDR_HUFF        = 12'h800;
-  localparam logic [31:0] EDGE_RESET       = 32'h0040_0020;
-  localparam logic [31:0] EDGE_BITS        = 32'h01FF_00FF;
+  localparam logic [11:0] ADDR_CTRL           = 12'h000;
+  localparam logic [11:0] ADDR_STATUS         = 12'h004;
+  localparam logic [11:0] ADDR_EDGE           = 12'h008;
+  localparam logic [11:0] ADDR_FLAT_TILES     = 12'h010;
+  localparam logic [11:0] ADDR_TEXT_TILES     = 12'h014;
+  localparam logic [11:0] ADDR_IMAGE_TILES    = 12'h018;
+  localparam logic [11:0] ADDR_MIXED_TILES    = 12'h01C;
+  localparam logic [11:0] ADDR_RAW_TILES      = 12'h020;
+  localparam logic [11:0] ADDR_SENT_TILES     = 12'h024;
+  localparam logic [11:0] ADDR_DROPPED_TILES0 = 12'h028;
+  localparam logic [11:0] ADDR_DROPPED_TILES1 = 12'h02C;
+  localparam logic [11:0] ADDR_QUANT          = 12'h400;
+  localparam logic [11:0] ADDR_HUFF           = 12'h800;
+  localparam logic [31:0] EDGE_RESET          = 32'h0040_0020;
+  localparam logic [31:0] EDGE_BITS           = 32'h01FF_00FF;
 
   // FORMATS
   localparam int WORDS_PER_TILE  = 193;
@@ -44,6 +46,12 @@ module voghera_enc_tb;
   localparam int FATE_OPTIONAL  = 1;   // may be lost to a reset
   localparam int FATE_DROPPED   = 2;   // must never come out
 
+  // DROP KINDS
+  localparam int DROP_NONE     = 0;
+  localparam int DROP_SURE     = 1;   // counted
+  localparam int DROP_POSSIBLE = 2;   // counted or not, as the synchronizers fall
+  localparam int DROP_IF_LOST  = 3;   // counted exactly when the tile never comes out
+
   localparam real THROUGHPUT_GOAL = 1055.0;
 
   // PORTS
@@ -283,6 +291,30 @@ module voghera_enc_tb;
     return (lane_random_next(lane) % 100) < percent;
   endfunction
 
+  // CLOCK EDGE HISTORY
+  // Delays are rounded to 1 ps, so an edge within EDGE_MARGIN of an event may fall on either side of it.
+  localparam real EDGE_MARGIN = 0.002;
+
+  real cclk_rise_time [32];
+  int  cclk_rises;
+  real lane_rise_time [2][8];
+  int  lane_rises [2];
+
+  // Rising edges of a lane clock (0, 1) or cclk (2) in (from, to].
+  function automatic void rises_between(input int clock, input real from, input real to,
+                                        output int least, output int most);
+    real moment;
+    least = 0;
+    most = 0;
+    for (int index = 0; index < (clock == 2 ? 32 : 8); index++) begin
+      moment = clock == 2 ? cclk_rise_time[index] : lane_rise_time[clock][index];
+      if (moment > from + EDGE_MARGIN && moment <= to - EDGE_MARGIN)
+        least++;
+      if (moment > from - EDGE_MARGIN && moment <= to + EDGE_MARGIN)
+        most++;
+    end
+  endfunction
+
   // CLOCKS
   task automatic run_cclk();
     real edge_time;
@@ -290,6 +322,10 @@ module voghera_enc_tb;
     forever begin
       #(edge_time - $realtime);
       cclk = ~cclk;
+      if (cclk) begin
+        cclk_rise_time[cclk_rises % 32] = $realtime;
+        cclk_rises++;
+      end
       edge_time += cclk_period / 2.0;
     end
   endtask
@@ -315,8 +351,17 @@ module voghera_enc_tb;
     bit          complete;
     real         start_time;
     real         end_time;
+    real         header_time;   // tclkN edge that completes the header word
+    bit          header_rising;
+    bit          drop_pending;  // counted if it never comes out
   } expect_t;
 
+  typedef struct {
+    int          kind;
+    real         arrival;       // latest time at which a counted drop reaches the counter
+    logic [31:0] header;
+  } drop_t;
+
   expect_t     expected [2][$];
   int          lane_queue [2][$];
   int          lane_tile [2];
@@ -342,6 +387,8 @@ module voghera_enc_tb;
   real         window_start;
   real         window_end;
   longint      window_bits;
+  drop_t       drops [2][$];
+  bit          drop_seen;       // a counter check had a sure drop
 
   function automatic logic [31:0] make_header(input int lane, input int serial, input int tile);
     return {1'(lane), 15'(serial), 4'hA, 12'(tile)} ^ header_mask;
@@ -367,6 +414,9 @@ module voghera_enc_tb;
     entry.complete = 0;
     entry.start_time = $realtime;
     entry.end_time = 0.0;
+    entry.header_time = 0.0;
+    entry.header_rising = 0;
+    entry.drop_pending = 0;
     entry.fate = FATE_OPTIONAL;
     entry.normal = 1;
 
@@ -394,6 +444,140 @@ module voghera_enc_tb;
     lane_tiles_sent[lane]++;
   endfunction
 
+  // DROP SCOREBOARD
+  function automatic void add_drop(input int lane, input int kind, input real arrival, input logic [31:0] header);
+    drop_t drop;
+    if (kind == DROP_NONE)
+      return;
+    drop.kind = kind;
+    drop.arrival = arrival;
+    drop.header = header;
+    drops[lane].push_back(drop);
+  endfunction
+
+  function automatic void drop_resolved(input int lane, input logic [31:0] header, input bit lost);
+    foreach (drops[lane][index])
+      if (drops[lane][index].kind == DROP_IF_LOST && drops[lane][index].header == header) begin
+        if (lost)
+          drops[lane][index].kind = DROP_SURE;
+        else
+          drops[lane].delete(index);
+        return;
+      end
+  endfunction
+
+  function automatic int drop_kind(input int lane, input logic [31:0] header);
+    foreach (drops[lane][index])
+      if (drops[lane][index].header == header)
+        return drops[lane][index].kind;
+    return DROP_NONE;
+  endfunction
+
+  function automatic void drop_settled(input int lane, input logic [31:0] header, input bit counted);
+    foreach (drops[lane][index])
+      if (drops[lane][index].kind == DROP_POSSIBLE && drops[lane][index].header == header) begin
+        if (counted)
+          drops[lane][index].kind = DROP_SURE;
+        else
+          drops[lane].delete(index);
+        return;
+      end
+  endfunction
+
+  // Counts that a read may return when the slave takes its address at the given time
+  function automatic void drop_bounds(input int lane, input real moment, output int least, output int most);
+    least = 0;
+    most = drops[lane].size();
+    foreach (drops[lane][index])
+      if (drops[lane][index].kind == DROP_SURE && drops[lane][index].arrival < moment)
+        least++;
+  endfunction
+
+  // A held header's drop reaches cclk on the third or fourth edge after it and counts unless that is before
+  // the second or third edge after the release. The lane stays held until its own second or third rising
+  // edge after the release, so a header completing between those two is either counted or coded.
+  function automatic void held_header(input int lane, input int index);
+    real header_time;
+    int  least;
+    int  most;
+    int  kind;
+    header_time = expected[lane][index].header_time;
+    kind = DROP_NONE;
+    if (header_time <= core_release_time + EDGE_MARGIN) begin
+      rises_between(2, header_time, core_release_time, least, most);
+      if (most == 0)
+        kind = DROP_SURE;
+      else if (least < 3)
+        kind = DROP_POSSIBLE;
+    end else begin
+      rises_between(lane, core_release_time, header_time, least, most);
+      if (header_time > $realtime && expected[lane][index].header_rising) begin
+        least++;
+        most++;
+      end
+      if (most <= 1) begin
+        kind = DROP_SURE;
+        expected[lane][index].fate = FATE_DROPPED;
+        expected[lane][index].normal = 0;
+      end else if (least <= 3) begin
+        kind = DROP_IF_LOST;
+        expected[lane][index].fate = FATE_OPTIONAL;
+        expected[lane][index].normal = 0;
+        expected[lane][index].drop_pending = 1;
+      end
+    end
+    add_drop(lane, kind, header_time + 4.0 * cclk_period + EDGE_MARGIN, expected[lane][index].header);
+  endfunction
+
+  function automatic void header_driven(input int lane, input bit rising);
+    int index;
+    index = expected[lane].size() - 1;
+    if (index < 0 || expected[lane][index].header != lane_header[lane])
+      return;
+    expected[lane][index].header_time = $realtime + lane_period[lane] / 4.0;
+    expected[lane][index].header_rising = rising;
+    if (cclk_rst_n && core_release_time > core_reset_time
+        && expected[lane][index].header_time < core_release_time + 4.0 * lane_period[lane])
+      held_header(lane, index);
+  endfunction
+
+  // The writer takes a header from the lane FIFO a few cycles after it reaches cclk, so a recent header may or
+  // may not count. A tile's last word is written 7 or 8 cycles after its capture and classified 2 cycles
+  // later, so a tile that ended within 5 cycles surely counts, and one that ended within 30 ns counts exactly
+  // when it never comes out.
+  function automatic void lane_reset_drops(input int lane);
+    int  least;
+    int  most;
+    int  kind;
+    real capture;
+    foreach (expected[lane][index]) begin
+      kind = DROP_NONE;
+      if (expected[lane][index].fate == FATE_DROPPED || expected[lane][index].drop_pending)
+        continue;
+      if (!expected[lane][index].complete) begin
+        if (expected[lane][index].header_time > 0.0 && expected[lane][index].header_time <= $realtime) begin
+          rises_between(2, expected[lane][index].header_time, $realtime, least, most);
+          if (least >= 16)
+            kind = DROP_SURE;
+          else if (most >= 2)
+            kind = DROP_POSSIBLE;
+        end
+      end else begin
+        capture = expected[lane][index].end_time + lane_period[lane] / 4.0;
+        rises_between(2, capture, $realtime, least, most);
+        if (most < 5) begin
+          kind = DROP_SURE;
+          expected[lane][index].fate = FATE_DROPPED;
+          expected[lane][index].normal = 0;
+        end else if ($realtime - capture < 30.0) begin
+          kind = DROP_IF_LOST;
+          expected[lane][index].drop_pending = 1;
+        end
+      end
+      add_drop(lane, kind, $realtime + 2.0 * cclk_period, expected[lane][index].header);
+    end
+  endfunction
+
   // One half for the next edge, driven a quarter period ahead of it.
   task automatic lane_drive(input int lane, input bit rising);
     logic [15:0] data;
@@ -422,6 +606,8 @@ module voghera_enc_tb;
         word = tile_words[WORDS_PER_TILE * lane_tile[lane] + half / 2];
       data = half[0] ? word[31:16] : word[15:0];
       control = {half < 2, 1'b1};
+      if (half == 1)
+        header_driven(lane, rising);
       if (half >= 2 && $realtime >= window_start && $realtime < window_end)
         window_bits += 16;
       lane_half[lane] = half + 1;
@@ -440,6 +626,8 @@ module voghera_enc_tb;
       quarter = lane_period[lane] / 4.0;
       #(edge_time - $realtime);
       lane_clock[lane] = 1'b1;
+      lane_rise_time[lane][lane_rises[lane] % 8] = $realtime;
+      lane_rises[lane]++;
       if (lane_reset_n[lane])
         lane_rose[lane] = 1;
       edge_time += quarter;
@@ -504,6 +692,8 @@ module voghera_enc_tb;
   // RESETS
   task automatic lane_reset_assert(input int lane);
     lane_reset_n[lane] = 1'b0;
+    if (cclk_rst_n)
+      lane_reset_drops(lane);
     lane_released[lane] = 0;
     lane_toggled[lane] = 0;
     lane_tile[lane] = -1;
@@ -533,6 +723,8 @@ module voghera_enc_tb;
   task automatic core_reset_assert();
     cclk_rst_n = 1'b0;
     core_reset_time = $realtime;
+    drops[0].delete();
+    drops[1].delete();
     for (int head = 0; head < 2; head++)
       foreach (expected[head][index]) begin
         expected[head][index].fate = FATE_DROPPED;
@@ -544,6 +736,10 @@ module voghera_enc_tb;
   task automatic core_reset_release();
     cclk_rst_n = 1'b1;
     core_release_time = $realtime;
+    for (int lane = 0; lane < 2; lane++)
+      foreach (expected[lane][index])
+        if (expected[lane][index].header_time > core_reset_time)
+          held_header(lane, index);
   endtask
 
   // EAST PORT
@@ -604,9 +800,13 @@ module voghera_enc_tb;
       if (entry.fate == FATE_MANDATORY)
         error($sformatf("head %0d tile %0d (header %h, sent %0.3f to %0.3f ns) lost: tile %h came out after it",
                         head, entry.tile, entry.header, entry.start_time, entry.end_time, header));
+      if (entry.drop_pending)
+        drop_resolved(head, entry.header, 1);
       out_lost++;
     end
     entry = expected[head].pop_front();
+    if (entry.drop_pending)
+      drop_resolved(head, entry.header, 0);
     if (entry.fate == FATE_DROPPED)
       error($sformatf("head %0d tile %0d (header %h, sent %0.3f ns) came out but must have been dropped by a reset",
                       head, entry.tile, entry.header, entry.start_time));
@@ -867,6 +1067,38 @@ module voghera_enc_tb;
     bus_access(write, address, size, value, CHECK_ERROR);
   endtask
 
+  // COUNTER CHECKS
+  task automatic expect_dropped(input int lane);
+    logic [31:0] value;
+    int          least;
+    int          most;
+    reg_read(lane == 0 ? ADDR_DROPPED_TILES0 : ADDR_DROPPED_TILES1, value);
+    if (bus_response != RESPONSE_OKAY)
+      return;
+    drop_bounds(lane, ahb_address_time, least, most);
+    if ($isunknown(value) || value < 32'(least) || value > 32'(most))
+      error($sformatf("DROPPED_TILES%0d reads %h, expected %0d to %0d", lane, value, least, most));
+    else if (most > 0)
+      note($sformatf("DROPPED_TILES%0d reads %0d, expected %0d to %0d", lane, value, least, most));
+    if (least > 0)
+      drop_seen = 1;
+  endtask
+
+  task automatic dropped_reads(input int first);
+    expect_dropped(first);
+    expect_dropped(1 - first);
+  endtask
+
+  // The slave sees the cclk reset released on the second rising edge of hclk after it, or on the third when
+  // the release comes just ahead of an edge. The reads start in the cycle after that.
+  task automatic dropped_after_core_release(input int first);
+    @(posedge hclk);
+    if ($realtime - core_release_time < 0.05)
+      @(posedge hclk);
+    @(posedge hclk);
+    dropped_reads(first);
+  endtask
+
   // RUN STEPS
   function automatic logic [31:0] case_edge();
     return {7'd0, 9'(EDGE_COUNT), 8'd0, 8'(EDGE_LEVEL)};
@@ -975,6 +1207,7 @@ module voghera_enc_tb;
     reg_expect(ADDR_MIXED_TILES, 32'(out_class_count[CLASS_MIXED]));
     reg_expect(ADDR_RAW_TILES, 32'(out_raw_count));
     reg_expect(ADDR_SENT_TILES, 32'(out_sent_count));
+    dropped_reads(0);
   endtask
 
   task automatic finish_run();
@@ -1061,6 +1294,147 @@ module voghera_enc_tb;
     wait_queues_sent(40000.0);
   endtask
 
+  // TWO BUFFERS OF ONE HEAD AT A LANE RESET
+  // Both buffers are dropped in one cycle only when the reset comes after the writer has taken the second header
+  // and before the first tile is classified. That window is a cycle or less and moves with internal latencies
+  // and with the header's place in the cclk cycle. Resets near it can drop the two tiles in different cycles,
+  // which the counter cannot tell apart, so the header's cclk phase is stepped and the reset is asserted in the
+  // middle of each of several cycles after it. Neither the header edge nor the reset meets a cclk edge, so the
+  // outcome does not hang on the order of events at one instant.
+  localparam int  SWEEP_PHASES  = 8;
+  localparam int  SWEEP_CYCLES  = 3;
+  localparam int  SWEEP_STEPS   = SWEEP_PHASES * SWEEP_CYCLES;
+  localparam int  SWEEP_FIRST   = 4;     // whole cclk cycles from the header to the first reset
+
+  task automatic wait_lane_ready(input int lane, input real limit);
+    real start;
+    start = $realtime;
+    while (!(lane_idle(lane) && lane_credits[lane] == 2)) begin
+      #5;
+      if ($realtime - start > limit) begin
+        error($sformatf("lane %0d holds %0d credits %0.0f ns after its last tile, expected 2",
+                        lane, lane_credits[lane], limit));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_head_out(input int head, input real limit);
+    real start;
+    start = $realtime;
+    while (expected[head].size() > 0 || lane_queue[head].size() > 0 || !lane_idle(head)) begin
+      #5;
+      if ($realtime - start > limit) begin
+        error($sformatf("head %0d still has %0d tiles to come out after %0.0f ns",
+                        head, expected[head].size(), limit));
+        return;
+      end
+    end
+  endtask
+
+  function automatic real cclk_phase(input real moment);
+    real phase;
+    phase = moment - cclk_rise_time[(cclk_rises - 1) % 32];
+    return phase - cclk_period * $floor(phase / cclk_period);
+  endfunction
+
+  // Drive time within the next 32 halves at which a pair of tiles puts its second header edge nearest to the
+  // given cclk phase. The second header is completed 387 halves and a quarter period after the pair starts.
+  function automatic real pair_start(input int lane, input real phase);
+    real half;
+    real moment;
+    real best;
+    real distance;
+    real best_distance;
+    int  index;
+    half = lane_period[lane] / 2.0;
+    index = int'($floor(($realtime - lane_phase[lane]) / half)) + 2;
+    best = 0.0;
+    best_distance = cclk_period;
+    for (int count = 0; count < 32; count++) begin
+      moment = lane_phase[lane] + (real'(index + count) + 0.5) * half;
+      distance = cclk_phase(moment + 387.0 * half + lane_period[lane] / 4.0) - phase;
+      distance = distance - cclk_period * $floor(distance / cclk_period + 0.5);
+      if (distance < 0.0)
+        distance = -distance;
+      if (distance < best_distance) begin
+        best = moment;
+        best_distance = distance;
+      end
+    end
+    return best;
+  endfunction
+
+  task automatic two_buffer_sweep(input int lane);
+    logic [31:0] counts [SWEEP_STEPS + 1];
+    logic [31:0] first_headers [SWEEP_STEPS];
+    logic [31:0] second_headers [SWEEP_STEPS];
+    real         phases [SWEEP_STEPS];
+    real         offsets [SWEEP_STEPS];
+    real         start;
+    real         header_time;
+    int          first_kind;
+    int          second_kind;
+    int          increase;
+    int          least;
+    int          most;
+    string       label;
+    string       doubles;
+    logic [11:0] address;
+
+    address = lane == 0 ? ADDR_DROPPED_TILES0 : ADDR_DROPPED_TILES1;
+    wait_queues_sent(20000.0);
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      wait_lane_ready(lane, 4000.0);
+      reg_read(address, counts[step]);
+
+      // Back to back, so the second header follows the first tile's last word.
+      start = pair_start(lane, cclk_period * (real'(step % SWEEP_PHASES) + 0.5) / real'(SWEEP_PHASES));
+      #(start - 0.1 - $realtime);
+      queue_tiles(lane, '{TILE_TEXT_3_COLORS, TILE_IMAGE_SKY});
+      wait (lane_queue[lane].size() == 0 && lane_tile[lane] >= 0 && lane_half[lane] >= 2);
+      first_headers[step] = expected[lane][expected[lane].size() - 2].header;
+      second_headers[step] = lane_header[lane];
+      header_time = expected[lane][expected[lane].size() - 1].header_time;
+      phases[step] = cclk_phase(header_time);
+      offsets[step] = cclk_period - phases[step] + (real'(SWEEP_FIRST + step / SWEEP_PHASES) + 0.5) * cclk_period;
+      #(header_time + offsets[step] - $realtime);
+      lane_reset_assert(lane);
+      #(10.0 * lane_period[lane] + 0.21);
+      lane_reset_release(lane);
+    end
+    wait_lane_ready(lane, 4000.0);
+    reg_read(address, counts[SWEEP_STEPS]);
+
+    // A first tile that has not come out before a later one is lost, so one more tile settles them all.
+    queue_tiles(lane, '{TILE_FLAT_BLACK});
+    wait_head_out(lane, 6000.0);
+
+    doubles = "";
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      first_kind = drop_kind(lane, first_headers[step]);
+      second_kind = drop_kind(lane, second_headers[step]);
+      least = int'(first_kind == DROP_SURE) + int'(second_kind == DROP_SURE);
+      most = int'(first_kind != DROP_NONE) + int'(second_kind != DROP_NONE);
+      increase = int'(counts[step + 1] - counts[step]);
+      label = $sformatf("lane reset %0.2f ns after a second header at cclk phase %0.3f ns",
+                        offsets[step], phases[step]);
+      if ($isunknown(counts[step]) || $isunknown(counts[step + 1]) || increase < least || increase > most)
+        error($sformatf("%s: DROPPED_TILES%0d went up by %0d, expected %0d to %0d", label, lane, increase, least, most));
+      else
+        note($sformatf("%s: DROPPED_TILES%0d up by %0d, expected %0d to %0d", label, lane, increase, least, most));
+      if (second_kind == DROP_POSSIBLE)
+        drop_settled(lane, second_headers[step], increase > least);
+      if (increase == 2)
+        doubles = {doubles, $sformatf(" %0.2f/%0.3f", offsets[step], phases[step])};
+    end
+
+    if (doubles == "")
+      error($sformatf("no lane reset of the sweep dropped two tiles of lane %0d", lane));
+    else
+      note($sformatf("two tiles of lane %0d dropped by one lane reset at offset/phase (ns)%s", lane, doubles));
+  endtask
+
   task automatic test_lane_reset();
     int   credits_before;
     real  released;
@@ -1078,15 +1452,19 @@ module voghera_enc_tb;
     lane_reset_release(0);
     released = $realtime;
     credits_before = lane_credit_count[0];
-    while (lane_credit_count[0] == credits_before) begin
-      #5;
-      if ($realtime - released > 3000.0) begin
-        error("no credit on lane 0 within 3 us of its reset");
-        break;
+    fork
+      dropped_reads(0);
+      while (lane_credit_count[0] == credits_before) begin
+        #5;
+        if ($realtime - released > 3000.0) begin
+          error("no credit on lane 0 within 3 us of its reset");
+          break;
+        end
       end
-    end
+    join
     note($sformatf("first lane 0 credit %0.3f ns after its reset", $realtime - released));
     #3000;
+    dropped_reads(1);
 
     // LANE 1 JUST AFTER A HEADER HALF
     while (!(lane_tile[1] >= 0 && lane_half[1] == 1))
@@ -1094,7 +1472,20 @@ module voghera_enc_tb;
     lane_reset_assert(1);
     #27.1;
     lane_reset_release(1);
+    dropped_reads(1);
     #3000;
+    dropped_reads(0);
+
+    // COUNTS KEPT THROUGH AN HCLK RESET
+    bus_reset_during(0, ADDR_DROPPED_TILES0, 32'd0, 2);
+    dropped_reads(1);
+
+    // BOTH BUFFERS OF HEAD 0 AT ONE RESET
+    two_buffer_sweep(0);
+    two_buffer_sweep(1);
+
+    if (!drop_seen)
+      error("no counter check expected a sure drop");
   endtask
 
   task automatic test_core_reset();
@@ -1201,12 +1592,21 @@ module voghera_enc_tb;
     reg_expect(ADDR_EDGE, value_okay);
     reg_expect(ADDR_CTRL, 32'd0);
     reg_expect(ADDR_SENT_TILES, 32'd0);
+    dropped_reads(1);
 
     // RESUME
     enable_coding();
     lane_pause[0] = 0;
     lane_pause[1] = 0;
     #3000;
+    dropped_reads(0);
+
+    // HEADERS AT THE RELEASE
+    header_at_release(0, 0);
+    header_at_release(1, 1);
+    lane_pause[0] = 0;
+    lane_pause[1] = 0;
+    #2000;
 
     // SHORTEST RESET, BOTH LANES IN THE MIDDLE OF A TILE
     while (!(lane_tile[0] >= 0 && lane_half[0] > 40 && lane_tile[1] >= 0 && lane_half[1] > 40))
@@ -1216,6 +1616,7 @@ module voghera_enc_tb;
     core_reset_assert();
     #(8.0 * 2.51 + 0.17);
     core_reset_release();
+    dropped_after_core_release(1);
     wait_lanes_idle(2000.0);
     enable_coding();
     lane_pause[0] = 0;
@@ -1229,6 +1630,56 @@ module voghera_enc_tb;
     drain(20000.0);
     for (int step = 0; step < 14; step++)
       header_before_reset(step % 2, 1.0 + 0.5 * real'(step));
+    if (!drop_seen)
+      error("no counter check expected a sure drop");
+  endtask
+
+  task automatic start_tile(input int lane, output real start);
+    int started;
+    lane_queue[lane].push_front(TILE_FLAT_BLACK);
+    started = lane_tiles_started[lane];
+    lane_pause[lane] = 0;
+    while (lane_tiles_started[lane] == started)
+      #0.05;
+    lane_pause[lane] = 1;
+    start = expected[lane][expected[lane].size() - 1].start_time;
+  endtask
+
+  // The header of one lane completes just after the release, while its receive path is still held, so its drop
+  // counts. With other_early the other lane's header completes 1 ns ahead of the release, one or two cclk edges
+  // before it, where the count may go either way.
+  task automatic header_at_release(input int lane, input bit other_early);
+    real start;
+    real release_time;
+    lane_pause[0] = 1;
+    lane_pause[1] = 1;
+    wait_lanes_idle(2000.0);
+    drain(20000.0);
+    wait_credits(4000.0);
+    core_reset_assert();
+    #(8.0 * 2.51 + 0.17);
+    if (other_early) begin
+      start_tile(1 - lane, start);
+      release_time = start + 0.75 * lane_period[1 - lane] + 1.0;
+      #(release_time - 1.3 - $realtime);
+      fork
+        start_tile(lane, start);
+        begin
+          #1.3;
+          core_reset_release();
+          dropped_after_core_release(lane);
+        end
+      join
+    end else begin
+      start_tile(lane, start);
+      #(start + 0.75 * lane_period[lane] - 0.3 - $realtime);
+      core_reset_release();
+      dropped_after_core_release(lane);
+    end
+    wait_lanes_idle(2000.0);
+    enable_coding();
+    #1000;
+    dropped_reads(1 - lane);
   endtask
 
   task automatic wait_lanes_idle_one(input int lane);
@@ -1265,6 +1716,7 @@ module voghera_enc_tb;
     core_reset_release();
     released = $realtime;
     tiles_out = out_total;
+    dropped_after_core_release(lane);
     wait_lanes_idle_one(lane);
     enable_coding();
 
@@ -1323,6 +1775,8 @@ module voghera_enc_tb;
     end
     bus_reset_during(0, ADDR_SENT_TILES, 32'd0, 1);
     reg_expect(ADDR_CTRL, 32'd1);
+    bus_reset_during(0, ADDR_DROPPED_TILES1, 32'd0, 2);
+    dropped_reads(0);
 
     // LANES PAUSED, CODER BUSY, DISTINCT VALUES
     lane_queue[0].delete();
@@ -1380,7 +1834,7 @@ module voghera_enc_tb;
     reg_expect(ADDR_EDGE, EDGE_RESET);
     check_counters();
     reg_expect(12'h00C, 32'd0);
-    reg_expect(12'h028, 32'd0);
+    reg_expect(12'h030, 32'd0);
     reg_expect(12'h3FC, 32'd0);
     reg_expect(12'h500, 32'd0);
     reg_expect(12'h7FC, 32'd0);
@@ -1389,11 +1843,14 @@ module voghera_enc_tb;
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write(ADDR_FLAT_TILES, 32'h1234_5678);
     reg_write(ADDR_SENT_TILES, 32'hFFFF_FFFF);
+    reg_write(ADDR_DROPPED_TILES0, 32'hFFFF_FFFF);
+    reg_write(ADDR_DROPPED_TILES1, 32'h0000_0001);
     reg_write(12'h00C, 32'hFFFF_FFFF);
     reg_write(12'h500, 32'hFFFF_FFFF);
     reg_expect(ADDR_STATUS, 32'd0);
     reg_expect(ADDR_FLAT_TILES, 32'd0);
     reg_expect(ADDR_SENT_TILES, 32'd0);
+    dropped_reads(1);
     reg_expect(12'h00C, 32'd0);
     reg_expect(12'h500, 32'd0);
     reg_write(ADDR_EDGE, 32'hFFFF_FFFF);
@@ -1712,7 +2169,15 @@ module voghera_enc_tb;
     held_data = 64'd0;
     held_sideband = 8'd0;
     clear_output_counts();
+    drop_seen = 0;
+    cclk_rises = 0;
+    foreach (cclk_rise_time[index])
+      cclk_rise_time[index] = -1.0e9;
     for (int lane = 0; lane < 2; lane++) begin
+      lane_rises[lane] = 0;
+      foreach (lane_rise_time[lane][index])
+        lane_rise_time[lane][index] = -1.0e9;
+      drops[lane].delete();
       lane_clock[lane] = 1'b0;
       lane_reset_n[lane] = 1'b0;
       lane_data[lane] = 16'd0;
