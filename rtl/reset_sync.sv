// Reset synchronizer whose output moves on a rising edge of its clock, or falls at once.
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Assertion is normally sampled like the release, because every consumer takes the output
  // as a synchronous reset or as data, and an asynchronous clear would let the output fall
  // within a cycle and reach some consumers one edge before others. ASYNC_ASSERT keeps the
  // clear for a domain whose partner outside drops its transfers as soon as the input falls.
  if (ASYNC_ASSERT) begin : clear
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end
  end else begin : sample
    always_ff @(posedge clk) begin
      stage1_q <= rst_in_n;
      stage2_q <= stage1_q;
    end
  end

  assign rst_out_n = stage2_q;

endmodule
