// Wrapper of a 128x64 single-port SRAM with a priority port and a read port.
module sram_128x64 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [6:0]  a_addr,
  input  logic [63:0] a_wdata,
  input  logic        b_en,
  input  logic [6:0]  b_addr,
  output logic [63:0] rd_data
);

  logic        ce_in;
  logic        we_in;
  logic [6:0]  addr_in;
  logic [63:0] wd_in;

  // PORT SELECT
  assign ce_in = a_en | b_en;
  assign we_in = a_en & a_we;
  assign addr_in = a_en ? a_addr : b_addr;
  assign wd_in = a_wdata;

  fakeram7_128x64 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
