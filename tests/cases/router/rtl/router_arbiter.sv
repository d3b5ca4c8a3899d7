// Round-robin arbiter: the request after the last one served wins.
module router_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] above_last;
  logic [N-1:0] masked;

  assign masked = request & above_last;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      above_last <= '1;
    else if (advance && grant != '0)
      above_last <= ~((grant << 1) - 1'b1);
  end

endmodule
