// Bank arbitration for all banks at once. Every requester holds one request
// until it is granted. A bank grants the request that reached it first, and
// requests that arrived in the same cycle in requester order. The age order
// of the waiting requests is one bit per pair, which is enough because each
// requester waits at one bank only.
module scratchpad_arbiter #(
  parameter int REQS = 6,
  parameter int BANK_W = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [REQS-1:0]             valid,
  input  logic [REQS-1:0][BANK_W-1:0] bank,
  output logic [REQS-1:0]             grant
);

  logic [REQS-1:0]           waiting;
  logic [REQS-1:0][REQS-1:0] older;
  logic [REQS-1:0][REQS-1:0] ahead;

  // i is served before j at a bank they share
  always_comb begin
    for (int i = 0; i < REQS; i++) begin
      for (int j = 0; j < REQS; j++) begin
        if (i == j)
          ahead[i][j] = 1'b1;
        else if (waiting[i] && waiting[j])
          ahead[i][j] = i < j ? older[i][j] : !older[j][i];
        else if (waiting[i] != waiting[j])
          ahead[i][j] = waiting[i];
        else
          ahead[i][j] = i < j;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < REQS; i++) begin
      grant[i] = valid[i];
      for (int j = 0; j < REQS; j++)
        if (j != i && valid[j] && bank[j] == bank[i] && !ahead[i][j])
          grant[i] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      waiting <= '0;
    else
      waiting <= valid & ~grant;
  end

  // pair order, kept only for i < j
  always_ff @(posedge clk) begin
    for (int i = 0; i < REQS; i++)
      for (int j = i + 1; j < REQS; j++)
        older[i][j] <= ahead[i][j];
  end

endmodule
