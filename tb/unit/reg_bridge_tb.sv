// Unit bench of the register path: AHB slave, bridge and register file on asynchronous clocks.
`timescale 1ns/1ps

module reg_bridge_tb;

  localparam int RECORDS = 16384;
  localparam logic [31:0] EDGE_RESET = 32'h0040_0020;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic cclk = 1'b0;
  logic hclk_rst_n = 1'b0;
  logic cclk_rst_n = 1'b0;

  always #1.25 hclk = ~hclk;

  initial begin
    #0.173;
    forever #0.4505 cclk = ~cclk;
  end

  // DESIGN
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        rst_n;
  logic        hrst_n;
  logic        core_rst_hclk_n;
  logic        core_in_reset;

  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        acc_abort;
  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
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

  logic        qt_a_en;
  logic        qt_a_we;
  logic [5:0]  qt_a_addr;
  logic [27:0] qt_a_wdata;
  logic [27:0] qt_data;
  logic        ht_a_en;
  logic        ht_a_we;
  logic [7:0]  ht_a_addr;
  logic [63:0] ht_a_wdata;
  logic [63:0] ht_data;

  assign hready = hreadyout;
  assign core_in_reset = ~core_rst_hclk_n;

  reset_sync u_rst_cclk (.clk(cclk), .rst_in_n(cclk_rst_n), .rst_out_n(rst_n));
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_hclk (.clk(hclk), .rst_in_n(hclk_rst_n), .rst_out_n(hrst_n));
  reset_sync u_core_rst_hclk (.clk(hclk), .rst_in_n(cclk_rst_n), .rst_out_n(core_rst_hclk_n));

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .core_in_reset (core_in_reset),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error),
    .acc_abort     (acc_abort)
  );

  reg_bridge u_reg_bridge (
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .acc_req   (acc_req),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_abort (acc_abort),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata),
    .acc_error (acc_error),
    .clk       (cclk),
    .rst_n     (rst_n),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_done  (bus_done),
    .bus_rdata (bus_rdata),
    .bus_error (bus_error),
    .test_mode (1'b0)
  );

  reg_file u_reg_file (
    .clk         (cclk),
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
    .dropped_0   (2'd0),
    .dropped_1   (2'd0),
    .qt_a_en     (qt_a_en),
    .qt_a_we     (qt_a_we),
    .qt_a_addr   (qt_a_addr),
    .qt_a_wdata  (qt_a_wdata),
    .qt_rd_data  (qt_data),
    .ht_a_en     (ht_a_en),
    .ht_a_we     (ht_a_we),
    .ht_a_addr   (ht_a_addr),
    .ht_a_wdata  (ht_a_wdata),
    .ht_rd_data  (ht_data)
  );

  sram_64x28 u_quant_table (
    .clk     (cclk),
    .a_en    (qt_a_en),
    .a_we    (qt_a_we),
    .a_addr  (qt_a_addr),
    .a_wdata (qt_a_wdata),
    .b_en    (1'b0),
    .b_addr  (6'd0),
    .rd_data (qt_data)
  );

  sram_256x64 u_huffman_table (
    .clk     (cclk),
    .a_en    (ht_a_en),
    .a_we    (ht_a_we),
    .a_addr  (ht_a_addr),
    .a_wdata (ht_a_wdata),
    .b_en    (1'b0),
    .b_addr  (8'd0),
    .rd_data (ht_data)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // ACCESS RECORDS
  // One record for each access that the slave forwards to the bridge
  logic        record_write [RECORDS];
  logic [11:0] record_addr [RECORDS];
  logic [31:0] record_wdata [RECORDS];
  logic        record_abandoned [RECORDS];
  logic        record_taken [RECORDS];
  logic        record_open [RECORDS];
  logic [31:0] record_expect [RECORDS];
  int          record_port [RECORDS];
  int          record_count = 0;
  int          monitor_index = 0;
  int          current = -1;
  int          bus_valid_count = 0;

  // REFERENCE STATE
  logic        enable_model;
  logic        lossless_model;
  logic [31:0] edge_model;
  logic [31:0] counter_model [6];
  logic [27:0] quant_model [64];
  logic [63:0] huffman_model [256];
  logic [31:0] low_model;

  function automatic logic is_table(input logic [11:0] addr);
    return (addr[11:8] == 4'b0100) | addr[11];
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    if (addr[11]) begin
      return addr[2] ? huffman_model[addr[10:3]][63:32] : huffman_model[addr[10:3]][31:0];
    end
    if (addr[11:8] == 4'b0100) begin
      return {4'd0, quant_model[addr[7:2]]};
    end
    case (word)
      10'd0: return {30'd0, lossless_model, enable_model};
      10'd1: return {24'd0, buffer_busy, 3'd0, busy};
      10'd2: return edge_model;
      10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9: return counter_model[3'(word - 10'd4)];
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic payload_matches(input int index);
    return record_write[index] == bus_write && record_addr[index] == bus_addr
        && (!bus_write || record_wdata[index] == bus_wdata);
  endfunction

  // CCLK MONITOR
  // Matches every access of the register file against the forwarded accesses, in order
  logic in_flight = 1'b0;

  always @(posedge cclk) begin
    if (rst_n) begin
      // control outputs
      if (enable != enable_model || lossless != lossless_model
          || {7'd0, edge_count, 8'd0, edge_level} != edge_model) begin
        fail("control outputs differ from the registers");
      end

      // payload held through the access
      if (in_flight && current >= 0 && !payload_matches(current)) begin
        fail("bridge payload changed during an access");
      end
    end
    if (bus_done) begin
      in_flight = 1'b0;
    end

    // table port, which acts even at an edge that resets the register file
    if (qt_a_en || ht_a_en) begin
      if (current < 0 || !record_taken[current]) begin
        fail("table port without an access");
      end else begin
        record_port[current]++;
        if (qt_a_en && ht_a_en) begin
          fail("both table ports at once");
        end
        if (record_port[current] > 1) begin
          fail("table access repeated");
        end
        if (!is_table(record_addr[current]) || !record_open[current]) begin
          fail("table port on a refused or register access");
        end
        if (qt_a_en && (record_addr[current][11:8] != 4'b0100 || qt_a_addr != record_addr[current][7:2])) begin
          fail("quantization port address");
        end
        if (ht_a_en && (!record_addr[current][11] || ht_a_addr != record_addr[current][10:3])) begin
          fail("Huffman port address");
        end
        if (qt_a_we != record_write[current] || ht_a_we != record_write[current]) begin
          fail("table port write flag");
        end
        if (qt_a_en && qt_a_we) begin
          if (qt_a_wdata != record_wdata[current][27:0]) begin
            fail("quantization write data");
          end
          quant_model[qt_a_addr] = qt_a_wdata;
        end
        if (ht_a_en && ht_a_we) begin
          if (!record_addr[current][2] || ht_a_wdata != {record_wdata[current], low_model}) begin
            fail("Huffman write data");
          end
          huffman_model[ht_a_addr] = ht_a_wdata;
        end
      end
    end

    // new access
    if (bus_valid) begin
      bus_valid_count++;
      if (in_flight && rst_n) begin
        fail("access while the previous one is in flight");
      end
      while (monitor_index < record_count && record_abandoned[monitor_index] && !payload_matches(monitor_index)) begin
        monitor_index++;
      end
      if (monitor_index < record_count && payload_matches(monitor_index)) begin
        current = monitor_index;
        monitor_index++;
        record_taken[current] = 1'b1;
        record_open[current] = !enable_model && !busy;
        record_expect[current] = expected_read(bus_addr);
        in_flight = 1'b1;
        if (bus_write && record_open[current] && bus_addr[11] && !bus_addr[2]) begin
          low_model = bus_wdata;
        end
        if (bus_write && bus_addr[11:2] == 10'd0) begin
          enable_model = bus_wdata[0];
          lossless_model = bus_wdata[1];
        end
        if (bus_write && bus_addr[11:2] == 10'd2) begin
          edge_model = {7'd0, bus_wdata[24:16], 8'd0, bus_wdata[7:0]};
        end
      end else begin
        fail($sformatf("spurious, repeated or corrupted access write %0d addr %h data %h",
                       bus_write, bus_addr, bus_wdata));
      end
    end

    // counter events of this cycle
    for (int k = 0; k < 6; k++) begin
      counter_model[k] = counter_model[k] + {31'd0, count_pulse[k]};
    end

    // reset
    if (!rst_n) begin
      enable_model = 1'b0;
      lossless_model = 1'b0;
      edge_model = EDGE_RESET;
      for (int k = 0; k < 6; k++) begin
        counter_model[k] = 32'd0;
      end
      in_flight = 1'b0;
    end
  end

  // AHB RESPONSE FORM
  // ERROR takes two cycles, the first with hreadyout low, and read data is 0 in both
  logic previous_error_first = 1'b0;

  always @(posedge hclk) begin
    if (hrst_n) begin
      if (previous_error_first && !(hresp && hreadyout)) begin
        fail("ERROR without its second cycle");
      end
      if (hresp && hreadyout && !previous_error_first) begin
        fail("ERROR without its first cycle");
      end
      if (hresp && hrdata != 32'd0) begin
        fail("read data not 0 during ERROR");
      end
    end
    previous_error_first = hrst_n && hresp && !hreadyout;
  end

  // BRIDGE PAYLOAD RULE
  // The payload changes only while no request is up and the acknowledge is seen low
  logic [11:0] last_bus_addr;
  logic [31:0] last_bus_wdata;
  logic        last_bus_write;
  logic        last_locked = 1'b0;

  always @(posedge hclk) begin
    if (last_locked && (bus_addr != last_bus_addr || bus_wdata != last_bus_wdata || bus_write != last_bus_write)) begin
      fail("payload changed while a request or acknowledge was up");
    end
    last_locked = u_reg_bridge.request_q || u_reg_bridge.acknowledge_seen;
    last_bus_addr = bus_addr;
    last_bus_wdata = bus_wdata;
    last_bus_write = bus_write;
  end

  // EDGE SAMPLES
  // The core reset as the slave sees it at each rising edge, and the master's own reset: the
  // hclk_rst_n pin low at the edge, or a pulse on it since the previous edge
  logic core_at_edge = 1'b0;
  logic master_reset_at_edge = 1'b1;
  logic pin_fell_since_edge = 1'b0;

  always @(negedge hclk_rst_n) begin
    pin_fell_since_edge = 1'b1;
  end

  int tail_accepts = 0;

  always @(posedge hclk) begin
    if (u_ahb_slave.held_q) begin
      tail_accepts++;
    end
    core_at_edge <= core_in_reset;
    master_reset_at_edge <= pin_fell_since_edge || !hclk_rst_n;
    pin_fell_since_edge = 1'b0;
  end

  // AHB MASTER
  // A sequence of transfers with pipelined address and data phases
  localparam int SEQUENCE = 512;

  logic        seq_select [SEQUENCE];
  logic [1:0]  seq_trans [SEQUENCE];
  logic        seq_write [SEQUENCE];
  logic [11:0] seq_addr [SEQUENCE];
  logic [2:0]  seq_size [SEQUENCE];
  logic [31:0] seq_wdata [SEQUENCE];
  logic [31:0] seq_rdata [SEQUENCE];
  logic        seq_resp [SEQUENCE];
  int          seq_record [SEQUENCE];
  int          seq_count = 0;

  task automatic add(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'd2, input logic select = 1'b1);
    seq_select[seq_count] = select;
    seq_trans[seq_count] = trans;
    seq_write[seq_count] = write;
    seq_addr[seq_count] = addr;
    seq_size[seq_count] = size;
    seq_wdata[seq_count] = wdata;
    seq_count++;
  endtask

  // Bus inputs change just after a rising edge, and outputs are sampled at the falling edge
  task automatic present(input int index);
    if (index < seq_count) begin
      hsel = seq_select[index];
      htrans = seq_trans[index];
      hwrite = seq_write[index];
      haddr = seq_addr[index];
      hsize = seq_size[index];
    end else begin
      hsel = 1'b0;
      htrans = 2'd0;
      hwrite = 1'b0;
      haddr = 12'd0;
      hsize = 3'd0;
    end
  endtask

  int wait_least = 1000;
  int wait_most = 0;

  // Checks one completed transfer
  task automatic complete(input int index, input int waits, input logic aborted);
    int record;
    logic active;
    logic legal;
    active = seq_select[index] && seq_trans[index][1];
    legal = seq_size[index] == 3'd2 && seq_addr[index][1:0] == 2'd0;
    record = seq_record[index];
    if (!active) begin
      if (seq_resp[index] || waits != 0) begin
        fail("IDLE or BUSY transfer not answered OKAY at once");
      end
    end else if (record < 0) begin
      if (!seq_resp[index]) begin
        fail($sformatf("refused transfer answered OKAY (addr %h size %0d)", seq_addr[index], seq_size[index]));
      end
    end else if (aborted) begin
      record_abandoned[record] = 1'b1;
      if (!seq_resp[index]) begin
        fail("access aborted by the core reset answered OKAY");
      end
    end else if (!record_taken[record]) begin
      fail($sformatf("access completed without reaching the register file (addr %h)", seq_addr[index]));
    end else if (is_table(seq_addr[index]) && !record_open[record]) begin
      if (!seq_resp[index] || record_port[record] != 0) begin
        fail("refused table access not answered ERROR or performed");
      end
    end else begin
      if (seq_resp[index]) begin
        fail($sformatf("access answered ERROR (addr %h)", seq_addr[index]));
      end
      if (!seq_write[index] && seq_rdata[index] != record_expect[record]) begin
        fail($sformatf("read of %h gave %h, expected %h", seq_addr[index], seq_rdata[index], record_expect[record]));
      end
      if (is_table(seq_addr[index]) && !(seq_write[index] && seq_addr[index][11] && !seq_addr[index][2])
          && record_port[record] != 1) begin
        fail("table access without exactly one table port cycle");
      end
    end
    if (legal && active && record >= 0 && !aborted && !seq_resp[index]) begin
      wait_least = waits < wait_least ? waits : wait_least;
      wait_most = waits > wait_most ? waits : wait_most;
    end
    if (legal && active && waits > 14 && !aborted) begin
      fail($sformatf("access took %0d wait states", waits));
    end
  endtask

  // Runs the queued transfers. The first address phase is presented in the current cycle.
  task automatic run();
    int address_index;
    int data_index;
    int waits;
    logic aborted;
    logic ready;
    logic response;
    logic [31:0] read_data;
    logic core_seen;
    address_index = 0;
    data_index = -1;
    waits = 0;
    aborted = 1'b0;
    present(0);
    while (address_index < seq_count || data_index >= 0) begin
      if (hclk) begin
        @(negedge hclk);
      end
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      @(posedge hclk);
      #0.1;
      core_seen = core_at_edge;
      if (master_reset_at_edge) begin
        if (data_index >= 0) begin
          if (seq_record[data_index] >= 0) begin
            record_abandoned[seq_record[data_index]] = 1'b1;
          end
        end
        seq_count = address_index;
        data_index = -1;
        present(seq_count);
      end else if (ready) begin
        if (data_index >= 0) begin
          seq_rdata[data_index] = read_data;
          seq_resp[data_index] = response;
          complete(data_index, waits, aborted);
        end
        data_index = -1;
        if (address_index < seq_count) begin
          data_index = address_index;
          seq_record[data_index] = -1;
          if (seq_select[data_index] && seq_trans[data_index][1] && seq_size[data_index] == 3'd2
              && seq_addr[data_index][1:0] == 2'd0 && !core_seen) begin
            seq_record[data_index] = record_count;
            record_write[record_count] = seq_write[data_index];
            record_addr[record_count] = seq_addr[data_index];
            record_wdata[record_count] = seq_wdata[data_index];
            record_abandoned[record_count] = 1'b0;
            record_taken[record_count] = 1'b0;
            record_port[record_count] = 0;
            record_count++;
          end
          hwdata = seq_wdata[data_index];
          address_index++;
          present(address_index);
        end
        waits = 0;
        aborted = 1'b0;
      end else begin
        waits++;
        if (core_seen && data_index >= 0 && seq_record[data_index] >= 0) begin
          aborted = 1'b1;
        end
      end
    end
  endtask

  task automatic clear();
    seq_count = 0;
  endtask

  // Runs one access and returns its read data and response
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic resp, input logic [2:0] size = 3'd2);
    clear();
    add(write, addr, wdata, size);
    run();
    rdata = seq_rdata[0];
    resp = seq_resp[0];
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic resp;
    access(1'b1, addr, wdata, rdata, resp);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata);
    logic resp;
    access(1'b0, addr, 32'd0, rdata, resp);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    read_register(addr, rdata);
    if (rdata !== value) begin
      fail($sformatf("read of %h gave %h, expected %h", addr, rdata, value));
    end
  endtask

  // CCLK STIMULUS
  logic pulses_on = 1'b0;

  always @(posedge cclk) begin
    count_pulse <= pulses_on ? 6'($urandom) & 6'($urandom) : 6'd0;
  end

  task automatic wait_quiet();
    repeat (20) @(posedge hclk);
    #0.1;
  endtask

  // RESET SCENARIOS
  // The reset lands at a random point of the access
  task automatic core_reset_during(input logic write, input int iteration);
    logic [11:0] addr;
    logic [31:0] data;
    real delay;
    int valid_before;
    addr = write ? (12'h400 + 12'(4 * ($urandom % 64))) : 12'h008;
    data = $urandom;
    delay = 0.037 + 0.1 * ($urandom % 200);
    clear();
    add(write, addr, data);
    fork
      run();
      begin
        #(delay);
        core_reset_state[handshake_state()]++;
        cclk_rst_n = 1'b0;
      end
    join

    // accesses while the reset is seen
    valid_before = bus_valid_count;
    clear();
    add(1'b1, 12'h000, 32'd1);
    add(1'b0, 12'h008, 32'd0);
    run();
    if (!seq_resp[0] || !seq_resp[1] || bus_valid_count != valid_before) begin
      fail("access during the core reset not answered ERROR");
    end
    #(10.0 + 0.1 * ($urandom % 200));
    cclk_rst_n = 1'b1;

    // access in the first cycle after the release
    @(negedge core_in_reset);
    clear();
    if (iteration % 2 == 0) begin
      add(1'b1, 12'h008, {7'd0, 9'($urandom), 8'd0, 8'($urandom)});
    end else begin
      add(1'b0, 12'h000, 32'd0);
    end
    valid_before = bus_valid_count;
    run();
    if (seq_resp[0] || bus_valid_count != valid_before + 1) begin
      fail("first access after the core reset not performed once");
    end
  endtask

  // Handshake state at a reset: 0 no request, 1 request not yet taken, 2 taken and not
  // acknowledged, 3 acknowledge up or still seen in hclk
  int host_reset_state [4] = '{0, 0, 0, 0};
  int core_reset_state [4] = '{0, 0, 0, 0};

  function automatic int handshake_state();
    if (u_reg_bridge.acknowledge_q || u_reg_bridge.acknowledge_seen) begin
      return 3;
    end
    if (u_reg_bridge.request_q && u_reg_bridge.taken_q) begin
      return 2;
    end
    if (u_reg_bridge.request_q) begin
      return 1;
    end
    return 0;
  endfunction

  task automatic host_reset_during(input logic write, input int iteration);
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] valid_before;
    real delay;
    case (iteration % 3)
      0: addr = 12'h008;
      1: addr = 12'h400 + 12'(4 * ($urandom % 64));
      default: addr = 12'h804 + 12'(8 * ($urandom % 256));
    endcase
    data = $urandom;
    delay = 0.013 + 0.05 * ($urandom % 500);
    clear();
    add(write, addr, data);
    add(1'b0, 12'h004, 32'd0);
    fork
      run();
      begin
        #(delay);
        host_reset_state[handshake_state()]++;
        hclk_rst_n = 1'b0;
        #(0.2 + 0.1 * ($urandom % 60));
        hclk_rst_n = 1'b1;
      end
    join

    // access in the first cycle after the release of the pin, or a little later
    case ($urandom % 4)
      0: ;
      1: begin
        @(posedge hclk);
        #0.1;
      end
      2: begin
        repeat (2) @(posedge hclk);
        #0.1;
      end
      default: begin
        if (!hrst_n) begin
          @(posedge hrst_n);
        end
      end
    endcase
    valid_before = bus_valid_count;
    clear();
    if (iteration % 2 == 0) begin
      add(1'b1, 12'h008, {7'd0, 9'($urandom), 8'd0, 8'($urandom)});
    end else begin
      add(1'b0, write ? addr : 12'h000, 32'd0);
    end
    run();
    if (seq_resp[0]) begin
      fail("first access after the hclk reset answered ERROR");
    end
    if (!record_taken[record_count - 1]) begin
      fail("first access after the hclk reset not performed");
    end
    if (bus_valid_count > valid_before + 2) begin
      fail("hclk reset repeated an access");
    end
  endtask

  // MAIN
  logic [31:0] value;
  logic        resp;
  logic [31:0] quant_written [64];
  logic [63:0] huffman_written [256];

  initial begin
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize = 3'd0;
    hwdata = 32'd0;
    #30;
    cclk_rst_n = 1'b1;
    #7;
    hclk_rst_n = 1'b1;
    @(posedge hrst_n);
    @(posedge hclk);
    wait_quiet();

    // RESET VALUES
    expect_read(12'h000, 32'd0);
    expect_read(12'h004, 32'd0);
    expect_read(12'h008, EDGE_RESET);
    for (int k = 0; k < 6; k++) begin
      expect_read(12'h010 + 12'(4 * k), 32'd0);
    end

    // CONTROL REGISTERS
    write_register(12'h008, 32'hFFFF_FFFF);
    expect_read(12'h008, 32'h01FF_00FF);
    write_register(12'h008, 32'h0123_4567);
    expect_read(12'h008, 32'h0123_0067);
    write_register(12'h000, 32'hFFFF_FFFF);
    expect_read(12'h000, 32'd3);
    write_register(12'h000, 32'hFFFF_FFFE);
    expect_read(12'h000, 32'd2);
    write_register(12'h000, 32'hFFFF_FFFC);
    expect_read(12'h000, 32'd0);

    // STATUS
    for (int k = 0; k < 8; k++) begin
      busy = 1'($urandom);
      buffer_busy = 4'($urandom);
      read_register(12'h004, value);
    end
    busy = 1'b0;
    buffer_busy = 4'd0;

    // READ-ONLY AND UNLISTED ADDRESSES
    write_register(12'h004, 32'hFFFF_FFFF);
    write_register(12'h010, 32'h1234_5678);
    write_register(12'h024, 32'h1234_5678);
    write_register(12'h028, 32'h1234_5678);
    write_register(12'h02C, 32'h1234_5678);
    expect_read(12'h010, 32'd0);
    expect_read(12'h024, 32'd0);
    expect_read(12'h028, 32'd0);
    expect_read(12'h02C, 32'd0);
    write_register(12'h000, 32'd1);
    for (int k = 0; k < 8; k++) begin
      logic [11:0] unlisted;
      case (k)
        0: unlisted = 12'h00C;
        1: unlisted = 12'h030;
        2: unlisted = 12'h03C;
        3: unlisted = 12'h3FC;
        4: unlisted = 12'h100;
        5: unlisted = 12'h500;
        6: unlisted = 12'h7FC;
        default: unlisted = 12'h600;
      endcase
      write_register(unlisted, 32'hFFFF_FFFF);
      expect_read(unlisted, 32'd0);
    end
    expect_read(12'h000, 32'd1);
    expect_read(12'h008, 32'h0123_0067);
    write_register(12'h000, 32'd0);

    // COUNTERS
    pulses_on = 1'b1;
    repeat (300) @(posedge hclk);
    #0.1;
    for (int k = 0; k < 12; k++) begin
      read_register(12'h010 + 12'(4 * (k % 6)), value);
    end
    pulses_on = 1'b0;
    wait_quiet();
    for (int k = 0; k < 6; k++) begin
      read_register(12'h010 + 12'(4 * k), value);
      if (value == 32'd0) begin
        fail("counter did not count");
      end
    end

    // QUANTIZATION TABLE
    for (int i = 0; i < 64; i++) begin
      quant_written[i] = $urandom;
      write_register(12'h400 + 12'(4 * i), quant_written[i]);
    end
    for (int i = 0; i < 64; i++) begin
      expect_read(12'h400 + 12'(4 * i), {4'd0, quant_written[i][27:0]});
    end

    // HUFFMAN TABLE
    for (int i = 0; i < 256; i++) begin
      huffman_written[i] = {$urandom, $urandom};
      write_register(12'h800 + 12'(8 * i), huffman_written[i][31:0]);
      write_register(12'h804 + 12'(8 * i), huffman_written[i][63:32]);
    end
    for (int i = 0; i < 256; i++) begin
      expect_read(12'h800 + 12'(8 * i), huffman_written[i][31:0]);
      expect_read(12'h804 + 12'(8 * i), huffman_written[i][63:32]);
    end

    // HUFF_LO ALONE
    write_register(12'h800 + 12'(8 * 17), 32'hDEAD_BEEF);
    expect_read(12'h800 + 12'(8 * 17), huffman_written[17][31:0]);
    write_register(12'h804 + 12'(8 * 17), 32'h0BAD_F00D);
    expect_read(12'h800 + 12'(8 * 17), 32'hDEAD_BEEF);
    expect_read(12'h804 + 12'(8 * 17), 32'h0BAD_F00D);

    // TABLE REFUSED
    write_register(12'h800 + 12'(8 * 3), 32'h1111_2222);
    write_register(12'h000, 32'd1);
    access(1'b1, 12'h400, 32'h0FFF_FFFF, value, resp);
    access(1'b0, 12'h404, 32'd0, value, resp);
    access(1'b1, 12'h800 + 12'(8 * 3), 32'h3333_4444, value, resp);
    access(1'b1, 12'h804 + 12'(8 * 3), 32'h5555_6666, value, resp);
    access(1'b0, 12'h804 + 12'(8 * 3), 32'd0, value, resp);
    write_register(12'h000, 32'd0);
    busy = 1'b1;
    access(1'b1, 12'h4FC, 32'h0FFF_FFFF, value, resp);
    access(1'b0, 12'h800, 32'd0, value, resp);
    access(1'b1, 12'h800 + 12'(8 * 3), 32'h7777_8888, value, resp);
    busy = 1'b0;
    write_register(12'h804 + 12'(8 * 3), 32'h9999_AAAA);
    expect_read(12'h800 + 12'(8 * 3), 32'h1111_2222);
    expect_read(12'h804 + 12'(8 * 3), 32'h9999_AAAA);
    expect_read(12'h400, {4'd0, quant_written[0][27:0]});
    expect_read(12'h4FC, {4'd0, quant_written[63][27:0]});

    // SIZE AND ALIGNMENT
    clear();
    add(1'b1, 12'h008, 32'h0, 3'd0);
    add(1'b0, 12'h008, 32'h0, 3'd1);
    add(1'b1, 12'h008, 32'h0, 3'd3);
    add(1'b1, 12'h009, 32'h0);
    add(1'b0, 12'h00A, 32'h0);
    add(1'b1, 12'h403, 32'h0);
    add(1'b0, 12'h008, 32'h0, 3'd4);
    run();
    expect_read(12'h008, 32'h0123_0067);

    // PIPELINED TRANSFERS
    for (int round = 0; round < 40; round++) begin
      clear();
      for (int k = 0; k < 6; k++) begin
        case ($urandom % 9)
          0: add(1'b0, 12'h008, 32'd0);
          1: add(1'b1, 12'h008, $urandom);
          2: add(1'b0, 12'h400 + 12'(4 * ($urandom % 64)), 32'd0);
          3: add(1'b1, 12'h400 + 12'(4 * ($urandom % 64)), $urandom);
          4: add(1'b0, 12'h800 + 12'(4 * ($urandom % 512)), 32'd0);
          5: add(1'b0, 12'h008, 32'd0, 3'd1);
          6: add(1'b0, 12'h000, 32'd0, 3'd2, 2'd0);
          7: add(1'b0, 12'h000, 32'd0, 3'd2, 2'd1);
          default: add(1'b1, 12'h020, 32'd0, 3'd2, 2'd2, 1'b0);
        endcase
      end
      run();
    end

    // CCLK RESET DURING ACCESSES
    for (int iteration = 0; iteration < 200; iteration++) begin
      core_reset_during(iteration % 4 < 2, iteration);
      wait_quiet();
    end
    expect_read(12'h000, 32'd0);
    for (int k = 0; k < 6; k++) begin
      expect_read(12'h010 + 12'(4 * k), 32'd0);
    end

    // HCLK RESET DURING ACCESSES
    for (int iteration = 0; iteration < 240; iteration++) begin
      host_reset_during(iteration % 4 < 2, iteration);
      wait_quiet();
    end

    // final consistency
    for (int i = 0; i < 64; i++) begin
      read_register(12'h400 + 12'(4 * i), value);
    end
    for (int i = 0; i < 256; i++) begin
      read_register(12'h800 + 12'(8 * i), value);
      read_register(12'h804 + 12'(8 * i), value);
    end

    $display("accesses %0d, register file accesses %0d, wait states %0d to %0d", record_count, bus_valid_count,
             wait_least, wait_most);
    $display("handshake states 0 to 3 at hclk resets %0d %0d %0d %0d, at cclk resets %0d %0d %0d %0d",
             host_reset_state[0], host_reset_state[1], host_reset_state[2], host_reset_state[3],
             core_reset_state[0], core_reset_state[1], core_reset_state[2], core_reset_state[3]);
    $display("transfers taken in the last cycles of the hclk reset %0d", tail_accepts);
    for (int k = 1; k < 4; k++) begin
      if (host_reset_state[k] == 0 || core_reset_state[k] == 0) begin
        fail("a handshake state was never hit by a reset");
      end
    end
    if (tail_accepts == 0) begin
      fail("no transfer was taken in the last cycles of an hclk reset");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
