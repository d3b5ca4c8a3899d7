// The planted module mended: both resets assert on the clock, so that
// neither reaches a running register at once.
module planted (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_side_n,
  input  logic        valid,
  input  logic [7:0]  data,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [7:0]  held,
  output logic [31:0] read_data
);

  logic main_rst_n, side_up, enable;

  planted_reset_sync main_reset (.clk, .async_rst_n(rst_n), .rst_n(main_rst_n));
  planted_reset_sync #(.ASYNC_ASSERT(1'b0)) side_reset (.clk, .async_rst_n(rst_side_n), .rst_n(side_up));

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n)
      held <= '0;
    else if (valid && side_up)
      held <= data;
  end

  // the SRAM's enable takes the main reset on the clock
  logic main_run_n;

  planted_reset_sync #(.ASYNC_ASSERT(1'b0)) main_run (.clk, .async_rst_n(rst_n), .rst_n(main_run_n));

  always_ff @(posedge clk) begin
    if (!main_run_n)
      enable <= 1'b0;
    else
      enable <= request;
  end

  fakeram7_256x32 ram (
    .clk,
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
