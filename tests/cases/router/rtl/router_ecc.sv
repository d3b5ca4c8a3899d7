// Link protection: extended Hamming code (single error corrected, double
// error detected). Bit 0 is the overall parity, bits 1 and up are the
// Hamming positions, with check bits at the powers of two.
module router_ecc_encode #(
  parameter int DATA_W = 34,
  parameter int CODE_W = 41
) (
  input  logic [DATA_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  always_comb begin : encode
    int next;
    code = '0;
    next = 0;
    for (int position = 1; position < CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[next];
        next++;
      end
    end
    for (int check = 1; check < CODE_W; check = check * 2) begin
      for (int position = 1; position < CODE_W; position++) begin
        if ((position & check) != 0 && position != check)
          code[check] = code[check] ^ code[position];
      end
    end
    code[0] = ^code[CODE_W-1:1];
  end

endmodule

module router_ecc_decode #(
  parameter int DATA_W = 34,
  parameter int CODE_W = 41
) (
  input  logic [CODE_W-1:0] code,
  output logic [DATA_W-1:0] data
);

  localparam int SYNDROME_W = $clog2(CODE_W);

  logic [SYNDROME_W-1:0] syndrome;
  logic                  parity;
  logic [CODE_W-1:0]     fixed;

  always_comb begin : decode
    int next;
    syndrome = '0;
    for (int position = 1; position < CODE_W; position++) begin
      for (int bit_index = 0; bit_index < SYNDROME_W; bit_index++) begin
        if (((position >> bit_index) & 1) != 0)
          syndrome[bit_index] = syndrome[bit_index] ^ code[position];
      end
    end
    parity = ^code;

    // a double error has even parity and must not be "corrected"
    fixed = code;
    for (int position = 1; position < CODE_W; position++) begin
      if (parity && syndrome == SYNDROME_W'(position))
        fixed[position] = ~code[position];
    end

    data = '0;
    next = 0;
    for (int position = 1; position < CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[next] = fixed[position];
        next++;
      end
    end
  end

endmodule
