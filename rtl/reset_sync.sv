// Reset synchronizer whose output moves only on a rising edge of its clock.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Assertion is sampled like the release, because every consumer takes the output as a
  // synchronous reset or as data. An asynchronous clear would let the output fall within a
  // cycle and reach some consumers one edge before others.
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  assign rst_out_n = stage2_q;

endmodule
