// Staging SRAM port sharing, where packer writes win over output reads.
module staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        rd_grant,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  // PORT SHARING
  // The wrapper serves port A first, so a read in a write cycle is refused.
  assign rd_grant = rd_req & ~wr_en;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= rd_grant;
  end

  sram_256x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en    (wr_en),
    .a_we    (1'b1),
    .a_addr  (wr_addr),
    .a_wdata (wr_data),
    .b_en    (rd_req),
    .b_addr  (rd_addr),
    .rd_data (rd_data)
  );

endmodule
