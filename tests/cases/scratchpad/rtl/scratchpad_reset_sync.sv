// Reset synchroniser, released at the second edge of clk. With ASYNC_ASSERT
// it asserts at once, and without it at the second edge too, for a reset that
// reaches registers or macro pins whose clock keeps running.
module scratchpad_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic [1:0] stages;

  if (ASYNC_ASSERT) begin : async_assert
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n)
        stages <= 2'b00;
      else
        stages <= {stages[0], 1'b1};
    end
  end else begin : sync_assert
    always_ff @(posedge clk)
      stages <= {stages[0], async_rst_n};
  end

  assign rst_n = stages[1];

endmodule
