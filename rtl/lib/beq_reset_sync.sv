// Reset synchronizer with a test bypass. With ASYNC_ASSERT the reset is asserted at once and
// released on the second clk edge; without it, both edges pass through two flops, so the
// output changes only on clk edges.
module beq_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,   // scan drives the reset directly
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1 <= async_rst_n;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
