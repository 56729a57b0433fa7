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
