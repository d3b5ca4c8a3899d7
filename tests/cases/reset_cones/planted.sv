// Both faults of the reset cone check: a side reset that clears the load
// enable of a register it does not reset, and a main reset that clears an
// SRAM's enable register while the SRAM's clock runs.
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

  logic main_rst_n, side_rst_n, side_up, enable;

  planted_reset_sync main_reset (.clk, .async_rst_n(rst_n), .rst_n(main_rst_n));
  planted_reset_sync side_reset (.clk, .async_rst_n(rst_side_n), .rst_n(side_rst_n));

  always_ff @(posedge clk or negedge side_rst_n) begin
    if (!side_rst_n)
      side_up <= 1'b0;
    else
      side_up <= 1'b1;
  end

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n)
      held <= '0;
    else if (valid && side_up)
      held <= data;
  end

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n)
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
