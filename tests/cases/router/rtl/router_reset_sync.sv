// Reset synchroniser. It asserts at the second edge of clk after async_rst_n
// falls, and releases at the second edge after async_rst_n is high and ready
// has been seen, so that rst_n changes only at edges of clk.
module router_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic ready,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk)
    stages <= {stages[0], async_rst_n && (stages[0] || ready)};

  assign rst_n = stages[1];

endmodule
