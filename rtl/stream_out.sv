// Sends the coded tiles on the east port in start order, from the descriptor queue and the staging SRAMs.
module stream_out (
  input  logic        clk,
  input  logic        rst_n,

  // DESCRIPTORS
  input  logic        desc_push,
  input  logic        desc_head,
  input  logic [31:0] desc_header,
  input  logic [1:0]  desc_class,
  input  logic        desc_flat,
  input  logic [23:0] desc_color,
  input  logic        desc_half,
  input  logic        desc_done,
  input  logic        desc_done_half,
  input  logic [1:0]  desc_coding,
  input  logic [12:0] desc_bits,
  input  logic [2:0]  desc_palette_size,
  output logic        desc_space,
  output logic        half_free,
  output logic        half_free_id,

  // STAGING READ PORTS
  output logic        s0_rd_req,
  output logic [7:0]  s0_rd_addr,
  input  logic        s0_rd_grant,
  input  logic        s0_rd_valid,
  input  logic [63:0] s0_rd_data,
  output logic        s1_rd_req,
  output logic [7:0]  s1_rd_addr,
  input  logic        s1_rd_grant,
  input  logic        s1_rd_valid,
  input  logic [63:0] s1_rd_data,

  // EAST PORT
  output logic [63:0] stream_data,
  output logic [7:0]  stream_sideband,
  output logic        stream_valid,
  input  logic        stream_ready,
  output logic        tile_sent
);

  // CODES
  localparam logic [1:0] CODING_ONE_COLOR = 2'd0;
  localparam logic [1:0] CODING_DCT = 2'd2;

  // DECLARATIONS
  logic [3:0]  entry_valid_q;
  logic [3:0]  entry_complete_q;
  logic [3:0]  entry_head_q;
  logic [3:0]  entry_half_q;
  logic [1:0]  entry_class_q [4];
  logic [1:0]  entry_coding_q [4];
  logic [2:0]  entry_palette_q [4];
  logic [31:0] entry_header_q [4];
  logic [23:0] entry_upper_q [4];      // flat color, or the payload length in bits
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [3:0]  entry_valid_next;
  logic        desc_space_q;
  logic [3:0]  done_match;

  logic        front_ready;
  logic        front_flat;
  logic        front_empty;            // a coded tile of 0 bits
  logic        front_alone;            // the header is the tile's only word
  logic [63:0] header_word;
  logic [6:0]  front_last_index;
  logic        header_issue;

  logic        tile_active_q;
  logic        source_q;               // 1: payload in staging 1
  logic        half_q;
  logic        tile_head_q;
  logic [6:0]  index_q;
  logic [6:0]  last_index_q;
  logic [4:0]  sequence_q;
  logic        last_read;
  logic        payload_room;
  logic        read_request;
  logic        read_issue;
  logic        half_free_q;

  logic        arrive_q;
  logic [7:0]  arrive_sideband_q;
  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_sideband;

  logic [63:0] skid_data_q [2];
  logic [7:0]  skid_sideband_q [2];
  logic [1:0]  skid_valid_q;
  logic        skid_write_q;
  logic        skid_read_q;
  logic        skid_any;
  logic        skid_full;
  logic        skid_push;
  logic        skid_pop;
  logic        out_load;
  logic        stream_valid_q;
  logic [63:0] stream_data_q;
  logic [7:0]  stream_sideband_q;
  logic        tile_sent_q;

  // DESCRIPTOR QUEUE
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      done_match[i] = desc_done & entry_valid_q[i] & ~entry_complete_q[i] & (entry_half_q[i] == desc_done_half);
      entry_valid_next[i] = (entry_valid_q[i] & ~(header_issue & (read_pointer_q == 2'(i)))) | (desc_push & (write_pointer_q == 2'(i)));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n)
        entry_valid_q[i] <= 1'b0;
      else
        entry_valid_q[i] <= entry_valid_next[i];
      if (desc_push & (write_pointer_q == 2'(i))) begin
        entry_complete_q[i] <= desc_flat;
        entry_head_q[i] <= desc_head;
        entry_half_q[i] <= desc_half;
        entry_class_q[i] <= desc_class;
        entry_coding_q[i] <= CODING_ONE_COLOR;
        entry_palette_q[i] <= 3'd0;
        entry_header_q[i] <= desc_header;
        entry_upper_q[i] <= desc_color;
      end else if (done_match[i]) begin
        entry_complete_q[i] <= 1'b1;
        entry_coding_q[i] <= desc_coding;
        entry_palette_q[i] <= desc_palette_size;
        entry_upper_q[i] <= {11'd0, desc_bits};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      desc_space_q <= 1'b1;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(desc_push);
      read_pointer_q <= read_pointer_q + 2'(header_issue);
      desc_space_q <= ~&entry_valid_next;
    end
  end

  assign desc_space = desc_space_q;

  // HEADER WORD
  // A header goes out in a cycle with no payload word arriving, so the two never meet at the output stage.
  assign front_ready = entry_valid_q[read_pointer_q] & entry_complete_q[read_pointer_q];
  assign front_flat = entry_coding_q[read_pointer_q] == CODING_ONE_COLOR;
  assign front_empty = ~front_flat & (entry_upper_q[read_pointer_q][12:0] == 13'd0);
  assign front_alone = front_flat | front_empty;
  assign header_word = {entry_upper_q[read_pointer_q], entry_palette_q[read_pointer_q], entry_head_q[read_pointer_q], entry_class_q[read_pointer_q], entry_coding_q[read_pointer_q], entry_header_q[read_pointer_q]};
  assign front_last_index = 7'((entry_upper_q[read_pointer_q][12:0] - 13'd1) >> 6);
  assign header_issue = ~tile_active_q & front_ready & ~arrive_q & ~skid_full;

  // PAYLOAD READS
  // A read is issued only while the output stage can hold it even if the port takes nothing for two cycles.
  assign payload_room = ~skid_full & ~((skid_valid_q[0] ^ skid_valid_q[1]) & arrive_q);
  assign read_request = tile_active_q & payload_room;
  assign s0_rd_req = read_request & ~source_q;
  assign s1_rd_req = read_request & source_q;
  assign s0_rd_addr = {half_q, index_q};
  assign s1_rd_addr = {half_q, index_q};
  assign read_issue = (s0_rd_req & s0_rd_grant) | (s1_rd_req & s1_rd_grant);
  assign last_read = index_q == last_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active_q <= 1'b0;
      sequence_q <= 5'd0;
      half_free_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      if (header_issue)
        tile_active_q <= ~front_alone;
      else if (read_issue & last_read)
        tile_active_q <= 1'b0;
      if ((header_issue & front_alone) | (read_issue & last_read))
        sequence_q <= sequence_q + 5'd1;
      half_free_q <= (header_issue & front_empty) | (read_issue & last_read);
      arrive_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue) begin
      source_q <= entry_coding_q[read_pointer_q] == CODING_DCT;
      half_q <= entry_half_q[read_pointer_q];
      tile_head_q <= entry_head_q[read_pointer_q];
      index_q <= 7'd0;
      last_index_q <= front_last_index;
    end else if (read_issue) begin
      index_q <= index_q + 7'd1;
    end
    arrive_sideband_q <= {sequence_q, tile_head_q, last_read, 1'b0};
  end

  // No header issues while the last payload word arrives, so the half and source stay put for that cycle.
  // A tile of 0 bits frees its half in the cycle after its header, from the half loaded with it.
  assign half_free = half_free_q;
  assign half_free_id = half_q;

  // OUTPUT STAGE
  // The port register is backed by a two-entry skid register, so stream_ready only drives load enables.
  assign in_valid = header_issue | s0_rd_valid | s1_rd_valid;
  assign in_data = arrive_q ? (source_q ? s1_rd_data : s0_rd_data) : header_word;
  assign in_sideband = arrive_q ? arrive_sideband_q : {sequence_q, entry_head_q[read_pointer_q], front_alone, 1'b1};
  assign skid_any = |skid_valid_q;
  assign skid_full = &skid_valid_q;
  assign out_load = ~stream_valid_q | stream_ready;
  assign skid_pop = out_load & skid_any;
  assign skid_push = in_valid & (skid_any | ~out_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 2'b00;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      stream_valid_q <= 1'b0;
      stream_sideband_q <= '0;
      tile_sent_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (skid_push & (skid_write_q == 1'(i)))
          skid_valid_q[i] <= 1'b1;
        else if (skid_pop & (skid_read_q == 1'(i)))
          skid_valid_q[i] <= 1'b0;
      end
      skid_write_q <= skid_write_q ^ skid_push;
      skid_read_q <= skid_read_q ^ skid_pop;
      if (out_load)
        stream_valid_q <= skid_any | in_valid;
      if (out_load & skid_any)
        stream_sideband_q <= skid_sideband_q[skid_read_q];
      else if (out_load & in_valid)
        stream_sideband_q <= in_sideband;
      tile_sent_q <= stream_valid_q & stream_ready & stream_sideband_q[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (skid_push & (skid_write_q == 1'(i))) begin
        skid_data_q[i] <= in_data;
        skid_sideband_q[i] <= in_sideband;
      end
    end
    if (out_load & skid_any)
      stream_data_q <= skid_data_q[skid_read_q];
    else if (out_load & in_valid)
      stream_data_q <= in_data;
  end

  assign stream_valid = stream_valid_q;
  assign stream_data = stream_data_q;
  assign stream_sideband = stream_sideband_q;
  assign tile_sent = tile_sent_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      payload_arrives_as_read: assert (arrive_q == (s0_rd_valid | s1_rd_valid));
      push_only_with_space: assert (~desc_push | desc_space_q);
      skid_never_overflows: assert (~skid_push | ~skid_full | skid_pop);
    end
  end

endmodule
