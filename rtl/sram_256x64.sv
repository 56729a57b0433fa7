// Wrapper of a 256x64 single-port SRAM with a priority port and a read port.
module sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,     // clock on in every cycle
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [63:0] a_wdata,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [63:0] rd_data
);

  logic        ce_in;
  logic        macro_clk;
  logic        we_in;
  logic [7:0]  addr_in;
  logic [63:0] wd_in;

  // PORT SELECT
  assign ce_in = a_en | b_en;
  assign we_in = a_en & a_we;
  assign addr_in = a_en ? a_addr : b_addr;
  assign wd_in = a_wdata;

  // CLOCK GATE
  // The macro is clocked only in the cycles of its own accesses. ce_in still enables it, so
  // its behaviour is that of a macro clocked every cycle.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_mode),
    .gclk        (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (macro_clk),
    .ce_in   (ce_in)
  );

endmodule
