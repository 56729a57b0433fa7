// TILE BUFFER ENABLES
module tile_buffer_check (
  input  logic       clk,
  input  logic [1:0] write_enable,     // tile writer of each head
  input  logic [3:0] write_buffer,     // {head 1, head 0}
  input  logic       read_enable,
  input  logic [1:0] read_buffer,
  input  logic [3:0] macro_enable      // ce_in of buffers 3 to 0
);

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic written;
    logic read;

    assign written = write_enable[b / 2] && write_buffer[2 * (b / 2) +: 2] == 2'(b);
    assign read = read_enable && read_buffer == 2'(b);

    enabled_only_to_access: assert property (@(posedge clk) macro_enable[b] |-> written || read)
      else $fatal(1, "tile buffer %0d enabled at %0.3f ns with no read or write", b, $realtime);
    enabled_to_access: assert property (@(posedge clk) written || read |-> macro_enable[b])
      else $fatal(1, "tile buffer %0d not enabled for its own access at %0.3f ns", b, $realtime);
  end

endmodule

// CLASS AFTER RESET
module class_reset_check (
  input  logic clk,
  input  logic reset,
  input  logic pix_valid,
  input  logic pix_last,
  input  logic class_valid
);

  bit reset_seen;
  bit tile_seen;      // a last pixel taken since the reset

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
      tile_seen <= 1'b0;
    end else if (pix_valid && pix_last) begin
      tile_seen <= 1'b1;
    end
  end

  no_class_before_tile: assert property (@(posedge clk) reset_seen && !tile_seen |-> !class_valid)
    else $fatal(1, "class reported at %0.3f ns before the first tile after reset", $realtime);

endmodule

// BINDINGS
bind voghera_enc tile_buffer_check u_tile_buffer_check (
  .clk          (cclk),
  .write_enable (buf_we),
  .write_buffer ({buf_id[1], buf_id[0]}),
  .read_enable  (rd_en),
  .read_buffer  (rd_id),
  .macro_enable ({u_tile_buffer_3.u_macro.ce_in, u_tile_buffer_2.u_macro.ce_in,
                  u_tile_buffer_1.u_macro.ce_in, u_tile_buffer_0.u_macro.ce_in})
);

bind classifier class_reset_check u_class_reset_check (
  .clk         (clk),
  .reset       (reset),
  .pix_valid   (pix_valid),
  .pix_last    (pix_last),
  .class_valid (class_valid)
);
