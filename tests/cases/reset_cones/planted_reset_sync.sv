// Two-flop reset synchroniser, asserted at once or at the second edge
module planted_reset_sync #(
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
