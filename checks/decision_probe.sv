// Probe that measures each tile's decision latency at the tile buffer pins.
module decision_probe (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] ce,               // tile buffer 0 to 3 macro pins
  input  logic [3:0] we,
  input  logic [3:0][6:0] addr,
  input  logic       enable,
  input  logic       desc_space,
  input  logic       read_start,
  input  logic [1:0] read_buffer,
  input  logic       read_raw,
  input  logic       read_half,
  input  logic       half_free,
  input  logic       half_free_id
);

  localparam int READS_PER_PASS = 128;
  localparam int LAST_ADDRESS = 127;
  localparam int IDLE_BOUND = 5;
  localparam int BUSY_BOUND = 1;

  // COUNTERS
  longint cycle;
  longint last_blocked;       // last cycle in which the bound does not hold
  longint blocked_before;     // last_blocked one cycle ago
  longint held_until [4];     // last_blocked at the start of each buffer's tile, -2 before it
  longint last_pass_end;      // cycle of the previous pass's last read
  longint write_end [4];      // cycle of each buffer's last pixel write
  bit     waiting [4];        // written and not read yet
  int     pass_reads;
  int     pass_buffer;
  bit [1:0] half_used;

  int     idle_worst = -1;
  int     idle_tiles;
  int     idle_exempt;
  int     busy_worst = -1;
  int     busy_tiles;
  int     busy_exempt;
  int     flat_tiles;
  int     faults;
  string  worst_idle_note;
  string  worst_busy_note;

  initial begin
    cycle = 0;
    last_blocked = -1;
    blocked_before = -1;
    last_pass_end = -1;
    pass_reads = 0;
    pass_buffer = -1;
    half_used = 2'b00;
    foreach (waiting[b]) begin
      waiting[b] = 0;
      write_end[b] = -1;
      held_until[b] = -2;
    end
  end

  // MEASUREMENT
  always @(posedge clk) begin
    int     reads;
    int     read_id;
    longint window_start;
    int     latency;
    bit     busy;
    bit     blocked;

    cycle++;
    blocked_before = last_blocked;
    if (rst_n !== 1'b1) begin
      pass_reads = 0;
      half_used = 2'b00;
      last_pass_end = -1;
      foreach (waiting[b]) begin
        waiting[b] = 0;
        held_until[b] = -2;
      end
    end else begin
      // Staging halves as the buffer manager holds them. A tile takes a half itself when it
      // starts, so it counts as held up only by what was seen before its start.
      if (read_start === 1'b1 && read_raw === 1'b0) begin
        half_used[read_half] = 1'b1;
        held_until[read_buffer] = blocked_before;
      end
      if (half_free === 1'b1)
        half_used[half_free_id] = 1'b0;
      if (enable !== 1'b1 || desc_space !== 1'b1 || half_used == 2'b11)
        last_blocked = cycle;

      reads = 0;
      read_id = -1;
      for (int b = 0; b < 4; b++) begin
        if (ce[b] === 1'b1 && we[b] === 1'b1) begin
          // A write to a buffer that still waits for its read ends a flat tile.
          if (waiting[b] && addr[b] == 7'd0) begin
            waiting[b] = 0;
            flat_tiles++;
          end
          if (addr[b] == 7'(LAST_ADDRESS)) begin
            waiting[b] = 1;
            write_end[b] = cycle;
          end
        end else if (ce[b] === 1'b1 && we[b] === 1'b0) begin
          reads++;
          read_id = b;
        end else if (ce[b] !== 1'b0) begin
          faults++;
          $display("PROBE ERROR cycle %0d: buffer %0d has unknown enables", cycle, b);
        end
      end

      if (reads > 1) begin
        faults++;
        $display("PROBE ERROR cycle %0d: %0d buffers read at once", cycle, reads);
      end else if (reads == 1) begin
        if (pass_reads == 0) begin
          pass_buffer = read_id;
          if (waiting[read_id]) begin
            waiting[read_id] = 0;
            busy = last_pass_end >= write_end[read_id];
            window_start = busy ? last_pass_end : write_end[read_id];
            latency = int'(cycle - window_start);
            if (held_until[read_id] == -2) begin
              faults++;
              $display("PROBE ERROR cycle %0d: buffer %0d is read without a start", cycle, read_id);
            end
            blocked = held_until[read_id] >= window_start;
            $display("PROBE tile buffer %0d cycle %0d %s latency %0d%s", read_id, cycle, busy ? "busy" : "idle",
                     latency, blocked ? $sformatf(", held until cycle %0d", held_until[read_id]) : "");
            held_until[read_id] = -2;
            // A tile that waited while the bound did not hold is judged only when it met the bound anyway.
            if (blocked && latency > (busy ? BUSY_BOUND : IDLE_BOUND)) begin
              if (busy) busy_exempt++; else idle_exempt++;
            end else if (busy) begin
              busy_tiles++;
              if (latency > busy_worst) begin
                busy_worst = latency;
                worst_busy_note = $sformatf("buffer %0d at cycle %0d", read_id, cycle);
              end
            end else begin
              idle_tiles++;
              if (latency > idle_worst) begin
                idle_worst = latency;
                worst_idle_note = $sformatf("buffer %0d at cycle %0d", read_id, cycle);
              end
            end
          end
        end else if (read_id != pass_buffer) begin
          faults++;
          $display("PROBE ERROR cycle %0d: pass on buffer %0d reads buffer %0d", cycle, pass_buffer, read_id);
        end
        pass_reads++;
        if (pass_reads == READS_PER_PASS) begin
          pass_reads = 0;
          last_pass_end = cycle;
        end
      end
    end
  end

  // REPORT
  final begin
    $display("PROBE idle tiles %0d exempt %0d worst %0d bound %0d %s", idle_tiles, idle_exempt, idle_worst,
             IDLE_BOUND, worst_idle_note);
    $display("PROBE busy tiles %0d exempt %0d worst %0d bound %0d %s", busy_tiles, busy_exempt, busy_worst,
             BUSY_BOUND, worst_busy_note);
    $display("PROBE flat tiles %0d faults %0d", flat_tiles, faults);
  end

endmodule

bind voghera_enc decision_probe u_decision_probe (
  .clk          (cclk),
  .rst_n        (rst_n),
  .ce           ({u_tile_buffer_3.ce_in, u_tile_buffer_2.ce_in, u_tile_buffer_1.ce_in, u_tile_buffer_0.ce_in}),
  .we           ({u_tile_buffer_3.we_in, u_tile_buffer_2.we_in, u_tile_buffer_1.we_in, u_tile_buffer_0.we_in}),
  .addr         ({u_tile_buffer_3.addr_in, u_tile_buffer_2.addr_in, u_tile_buffer_1.addr_in, u_tile_buffer_0.addr_in}),
  .enable       (enable),
  .desc_space   (desc_space),
  .read_start   (read_start),
  .read_buffer  (read_buffer),
  .read_raw     (read_raw),
  .read_half    (read_half),
  .half_free    (half_free),
  .half_free_id (half_free_id)
);
