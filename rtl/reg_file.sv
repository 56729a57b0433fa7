// Control and status registers, tile counters and coding table access.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // BRIDGE
  input  logic        bus_valid,
  input  logic        bus_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] bus_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic        bus_error,

  // CONTROL
  output logic        enable,
  output logic        lossless,
  output logic [7:0]  edge_level,
  output logic [8:0]  edge_count,

  // STATUS AND EVENTS
  input  logic        busy,
  input  logic [3:0]  buffer_busy,
  input  logic        count_flat,
  input  logic        count_text,
  input  logic        count_image,
  input  logic        count_mixed,
  input  logic        count_raw,
  input  logic        tile_sent,
  input  logic [1:0]  dropped_0,
  input  logic [1:0]  dropped_1,

  // QUANTIZATION TABLE
  output logic        qt_a_en,
  output logic        qt_a_we,
  output logic [5:0]  qt_a_addr,
  output logic [27:0] qt_a_wdata,
  input  logic [27:0] qt_rd_data,

  // HUFFMAN TABLE
  output logic        ht_a_en,
  output logic        ht_a_we,
  output logic [7:0]  ht_a_addr,
  output logic [63:0] ht_a_wdata,
  input  logic [63:0] ht_rd_data
);

  localparam int COUNTERS = 6;

  logic        enable_q;
  logic        lossless_q;
  logic [7:0]  edge_level_q;
  logic [8:0]  edge_count_q;
  logic [31:0] counter_q [COUNTERS];
  logic [31:0] dropped_q [2];
  logic [31:0] huffman_low_q;   // HUFF_LO write register
  logic        quant_en_q;
  logic        huffman_en_q;
  logic        table_read_q;    // table word on the SRAM output
  logic        done_q;
  logic        error_q;
  logic [31:0] read_data_q;

  logic [11:2]         word;
  logic                control_hit;
  logic                status_hit;
  logic                edge_hit;
  logic                quant_hit;
  logic                huffman_hit;
  logic                table_hit;
  logic                table_open;
  logic                table_start;
  logic                table_read_start;
  logic                huffman_low_write;
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         register_value;
  logic [31:0]         table_value;

  // ADDRESS DECODE
  assign word = bus_addr[11:2];
  assign control_hit = word == 10'h000;
  assign status_hit = word == 10'h001;
  assign edge_hit = word == 10'h002;
  assign quant_hit = word[11:8] == 4'b0100;
  assign huffman_hit = word[11];
  assign table_hit = quant_hit | huffman_hit;

  // TABLE ACCESS RULE
  // Judged in the cycle of the access. No tile can start while enable is low, so busy
  // cannot rise before the table port is driven in the next cycle.
  assign table_open = ~enable_q & ~busy;
  assign table_start = bus_valid & table_hit & table_open;
  assign huffman_low_write = huffman_hit & ~word[2] & bus_write;
  assign table_read_start = table_start & ~bus_write;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      lossless_q <= 1'b0;
      edge_level_q <= 8'h20;
      edge_count_q <= 9'h040;
    end else if (bus_valid & bus_write) begin
      if (control_hit) begin
        enable_q <= bus_wdata[0];
        lossless_q <= bus_wdata[1];
      end
      if (edge_hit) begin
        edge_level_q <= bus_wdata[7:0];
        edge_count_q <= bus_wdata[24:16];
      end
    end
  end

  assign enable = enable_q;
  assign lossless = lossless_q;
  assign edge_level = edge_level_q;
  assign edge_count = edge_count_q;

  // TILE COUNTERS
  // FLAT, TEXT, IMAGE, MIXED, RAW and SENT at words 4 to 9. Each byte is incremented from the
  // register alone and taken when the event comes with every lower byte all ones, so that the
  // carry into the top byte is one wide AND and not a 32-bit chain.
  logic [7:0] counter_byte_up [COUNTERS][4];
  logic [2:0] counter_ones [COUNTERS];
  logic [3:0] counter_carry [COUNTERS];

  assign counter_event = {tile_sent, count_raw, count_mixed, count_image, count_text, count_flat};

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      for (int b = 0; b < 4; b++) begin
        counter_byte_up[k][b] = counter_q[k][8 * b +: 8] + 8'd1;
      end
      for (int b = 0; b < 3; b++) begin
        counter_ones[k][b] = &counter_q[k][8 * b +: 8];
      end
      counter_carry[k][0] = counter_event[k];
      for (int b = 1; b < 4; b++) begin
        counter_carry[k][b] = counter_carry[k][b - 1] & counter_ones[k][b - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n) begin
          counter_q[k][8 * b +: 8] <= '0;
        end else if (counter_carry[k][b]) begin
          counter_q[k][8 * b +: 8] <= counter_byte_up[k][b];
        end
      end
    end
  end

  // DROPPED TILE COUNTERS
  // DROPPED_TILES0 and DROPPED_TILES1 at words 10 and 11. Each upper byte is incremented from the
  // register alone and taken when its carry is set, which comes from the low byte's sum and the
  // lower bytes being all ones, so that the sum of up to three drops fits in one cycle.
  logic [1:0] dropped_in [2];
  logic [8:0] dropped_low [2];
  logic [7:0] dropped_byte [2][1:3];
  logic [7:0] dropped_byte_up [2][1:3];
  logic [3:1] dropped_ones [2];
  logic [3:1] dropped_carry [2];

  assign dropped_in[0] = dropped_0;
  assign dropped_in[1] = dropped_1;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      dropped_low[n] = {1'b0, dropped_q[n][7:0]} + 9'(dropped_in[n]);
      for (int k = 1; k < 4; k++) begin
        dropped_byte[n][k] = dropped_q[n][8 * k +: 8];
        dropped_byte_up[n][k] = dropped_byte[n][k] + 8'd1;
        dropped_ones[n][k] = &dropped_byte[n][k];
      end
      dropped_carry[n][1] = dropped_low[n][8];
      dropped_carry[n][2] = dropped_low[n][8] & dropped_ones[n][1];
      dropped_carry[n][3] = dropped_low[n][8] & dropped_ones[n][1] & dropped_ones[n][2];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (!rst_n) begin
        dropped_q[n] <= '0;
      end else begin
        dropped_q[n][7:0] <= dropped_low[n][7:0];
        for (int k = 1; k < 4; k++) begin
          if (dropped_carry[n][k]) begin
            dropped_q[n][8 * k +: 8] <= dropped_byte_up[n][k];
          end
        end
      end
    end
  end

  // REGISTER READ
  always_comb begin
    register_value = ({32{control_hit}} & {30'd0, lossless_q, enable_q})
                   | ({32{status_hit}} & {24'd0, buffer_busy, 3'd0, busy})
                   | ({32{edge_hit}} & {7'd0, edge_count_q, 8'd0, edge_level_q});
    for (int k = 0; k < COUNTERS; k++) begin
      register_value = register_value | ({32{word == 10'(k + 4)}} & counter_q[k]);
    end
    register_value = register_value | ({32{word == 10'h00A}} & dropped_q[0]) | ({32{word == 10'h00B}} & dropped_q[1]);
  end

  // HUFF_LO WRITE REGISTER
  always_ff @(posedge clk) begin
    if (table_start & huffman_low_write) begin
      huffman_low_q <= bus_wdata;
    end
  end

  // TABLE PORTS
  // Address, data and write flag come straight from the bridge payload flops, which hold until
  // the acknowledge. Only the enables are registered here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_en_q <= 1'b0;
      huffman_en_q <= 1'b0;
      table_read_q <= 1'b0;
    end else begin
      quant_en_q <= table_start & quant_hit;
      huffman_en_q <= table_start & huffman_hit & ~huffman_low_write;
      table_read_q <= (quant_en_q | huffman_en_q) & ~bus_write;
    end
  end

  assign qt_a_en = quant_en_q;
  assign qt_a_we = bus_write;
  assign qt_a_addr = word[7:2];
  assign qt_a_wdata = bus_wdata[27:0];

  assign ht_a_en = huffman_en_q;
  assign ht_a_we = bus_write;
  assign ht_a_addr = word[10:3];
  assign ht_a_wdata = {bus_wdata, huffman_low_q};

  // TABLE READ
  always_comb begin
    if (!word[11]) begin
      table_value = {4'd0, qt_rd_data};
    end else if (!word[2]) begin
      table_value = ht_rd_data[31:0];
    end else begin
      table_value = ht_rd_data[63:32];
    end
  end

  // RESPONSE
  // Register accesses, writes and refused accesses answer in the next cycle, table reads
  // once the SRAM word is registered. The response holds until the next access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (bus_valid & ~table_read_start) | table_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      error_q <= table_hit & ~table_open;
    end
    if (table_read_q) begin
      read_data_q <= table_value;
    end else if (bus_valid) begin
      read_data_q <= register_value;
    end
  end

  assign bus_done = done_q;
  assign bus_rdata = read_data_q;
  assign bus_error = error_q;

  // CHECKS
  // The bridge raises one access at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bus_valid && (quant_en_q || huffman_en_q || table_read_q)));
    end
  end

endmodule
