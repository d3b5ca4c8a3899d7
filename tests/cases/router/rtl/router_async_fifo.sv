// Dual-clock FIFO with Gray-coded pointers and two-flop synchronisers. The
// read data is taken straight from the write side's registers, which hold
// still while the synchronised write pointer says that the word is valid.
// WRITE_HOLD adds a third stage to the write pointer's synchroniser.
module router_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter bit WRITE_HOLD = 1'b0
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   full,
  output logic [$clog2(DEPTH):0] space,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   pop,
  output logic [WIDTH-1:0]       read_data,
  output logic                   empty
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR_W:0] write_bin, write_gray, read_bin, read_gray;
  logic [PTR_W:0] read_gray_meta, read_gray_sync, write_gray_meta, write_gray_sync;
  logic [PTR_W:0] write_gray_hold;
  logic [PTR_W:0] read_bin_sync;
  logic [PTR_W:0] write_bin_next, read_bin_next;

  function automatic logic [PTR_W:0] gray_to_bin(input logic [PTR_W:0] gray);
    for (int i = PTR_W; i >= 0; i--)
      gray_to_bin[i] = (i == PTR_W) ? gray[i] : gray_to_bin[i + 1] ^ gray[i];
  endfunction

  // write side
  assign write_bin_next = write_bin + (push && !full);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
    end
  end

  always_ff @(posedge write_clk) begin
    if (push && !full)
      store[write_bin[PTR_W-1:0]] <= write_data;
  end

  assign read_bin_sync = gray_to_bin(read_gray_sync);
  assign full = (write_bin[PTR_W] != read_bin_sync[PTR_W]) && (write_bin[PTR_W-1:0] == read_bin_sync[PTR_W-1:0]);
  assign space = (PTR_W + 1)'(DEPTH) - (write_bin - read_bin_sync);

  // read side
  assign read_bin_next = read_bin + (pop && !empty);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
    end
  end

  if (WRITE_HOLD) begin : hold
    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n)
        write_gray_hold <= '0;
      else
        write_gray_hold <= write_gray_sync;
    end
  end else begin : direct
    assign write_gray_hold = write_gray_sync;
  end

  assign empty = read_gray == write_gray_hold;
  assign read_data = store[read_bin[PTR_W-1:0]];

endmodule
