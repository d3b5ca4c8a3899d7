`timescale 1ps/1ps
module gcd_tb;
  reg clk = 0, reset = 1, req_val = 0, resp_rdy = 0;
  reg [31:0] req_msg = 0;
  wire req_rdy, resp_val;
  wire [15:0] resp_msg;
  integer period, count, seed, done;

  gcd dut (.clk(clk), .req_rdy(req_rdy), .req_val(req_val), .reset(reset), .resp_rdy(resp_rdy),
           .resp_val(resp_val), .req_msg(req_msg), .resp_msg(resp_msg));

  always #(period / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("period=%d", period)) period = 400;
    if (!$value$plusargs("count=%d", count)) count = 30;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $dumpfile("gcd.vcd");
    $dumpvars(0, gcd_tb.dut);

    repeat (4) @(negedge clk);
    reset = 0;
    resp_rdy = 1;
    done = 0;
    while (done < count) begin
      @(negedge clk);
      if (req_rdy && !req_val) begin
        req_val = 1;
        req_msg = {$random(seed) % 16'hffff, $random(seed) % 16'hffff};
      end else if (req_val) begin
        req_val = 0;
      end
      if (resp_val) done = done + 1;
    end
    $display("responses %0d at %0t", done, $time);
    $finish;
  end
endmodule
