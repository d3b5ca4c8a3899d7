// Two-entry request queue of one lane. Its head waits at its bank until it is
// granted, so a lane's requests reach the banks in the order it sent them.
module scratchpad_lane #(
  parameter int ADDR_W = 13,
  parameter int DATA_W = 32
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic              req_write,
  input  logic [ADDR_W-1:0] req_addr,
  input  logic [DATA_W-1:0] req_data,

  output logic              head_valid,
  output logic              head_write,
  output logic [ADDR_W-1:0] head_addr,
  output logic [DATA_W-1:0] head_data,
  input  logic              head_grant
);

  logic [1:0]             entry_write;
  logic [1:0][ADDR_W-1:0] entry_addr;
  logic [1:0][DATA_W-1:0] entry_data;
  logic                   write_index, read_index;
  logic [1:0]             count;
  logic                   take;

  assign req_ready = rst_n && count != 2'd2;
  assign take = req_valid && req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= '0;
    end else begin
      if (take)
        write_index <= ~write_index;
      if (head_grant)
        read_index <= ~read_index;
      count <= count + 2'(take) - 2'(head_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_write[write_index] <= req_write;
      entry_addr[write_index] <= req_addr;
      entry_data[write_index] <= req_data;
    end
  end

  assign head_valid = count != '0;
  assign head_write = entry_write[read_index];
  assign head_addr = entry_addr[read_index];
  assign head_data = entry_data[read_index];

endmodule
