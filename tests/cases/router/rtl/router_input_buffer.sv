// Input buffer of one router port, one FIFO per virtual channel. With USE_RAM
// the flits live in two single-port SRAM banks, even entries of each channel
// in bank 0 and odd ones in bank 1, so that a write and a read can go to
// different banks in the same cycle. A write always has the bank it needs; a
// read that collides waits a cycle, after which the two streams alternate.
// Each channel's head is served from a small prefetch FIFO, which an arriving
// flit enters directly while its channel has nothing in the SRAM.
module router_input_buffer #(
  parameter int NUM_VC = 4,
  parameter int WIDTH = 34,
  parameter bit USE_RAM = 1,
  parameter int DEPTH = 4,
  parameter int PREFETCH = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             in_valid,
  input  logic [$clog2(NUM_VC)-1:0]        in_vc,
  input  logic [WIDTH-1:0]                 in_flit,
  input  logic [NUM_VC-1:0]                pop,
  output logic [NUM_VC-1:0]                head_valid,
  output logic [NUM_VC-1:0][WIDTH-1:0]     head_flit
);

  localparam int VC_W = $clog2(NUM_VC);

  if (!USE_RAM) begin : flops

    for (genvar vc = 0; vc < NUM_VC; vc++) begin : channel
      logic [$clog2(DEPTH):0] count;

      router_flop_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) fifo (
        .clk, .rst_n,
        .push(in_valid && in_vc == VC_W'(vc)),
        .push_data(in_flit),
        .pop(pop[vc]),
        .head(head_flit[vc]),
        .count
      );

      assign head_valid[vc] = count != 0;
    end

  end else begin : ram

    localparam int WORDS = 256;
    localparam int ENTRIES = 2 * WORDS / NUM_VC;
    localparam int INDEX_W = $clog2(ENTRIES);
    localparam int PF_W = $clog2(PREFETCH);

    logic [NUM_VC-1:0][INDEX_W-1:0] write_index, read_index;
    logic [NUM_VC-1:0][INDEX_W:0]   stored;
    logic [NUM_VC-1:0][PF_W:0]      prefetch_count;
    logic [NUM_VC-1:0]              prefetch_push;
    logic [NUM_VC-1:0]              read_eligible, read_grant;

    logic              pending;
    logic [VC_W-1:0]   pending_vc;
    logic              pending_bank;
    logic              bypass, write, write_bank, read, read_bank;
    logic [VC_W-1:0]   read_vc;
    logic [7:0]        write_address, read_address;
    logic [1:0]        bank_enable, bank_write;
    logic [1:0][7:0]   bank_address;
    logic [1:0][WIDTH-1:0] bank_data;

    // write or bypass
    assign bypass = in_valid && stored[in_vc] == '0 && !(pending && pending_vc == in_vc)
                    && prefetch_count[in_vc] < PREFETCH;
    assign write = in_valid && !bypass;
    assign write_bank = write_index[in_vc][0];
    assign write_address = {in_vc, write_index[in_vc][INDEX_W-1:1]};

    // one read a cycle, from the bank that is not written
    always_comb begin
      for (int vc = 0; vc < NUM_VC; vc++)
        read_eligible[vc] = stored[vc] != '0
                            && (prefetch_count[vc] + (pending && pending_vc == VC_W'(vc))) < PREFETCH
                            && !(write && read_index[vc][0] == write_bank);
    end

    router_arbiter #(.N(NUM_VC)) read_arbiter (
      .clk, .rst_n,
      .request(read_eligible),
      .advance(1'b1),
      .grant(read_grant)
    );

    always_comb begin
      read_vc = '0;
      for (int vc = 0; vc < NUM_VC; vc++)
        if (read_grant[vc])
          read_vc = VC_W'(vc);
    end

    assign read = read_eligible != '0;
    assign read_bank = read_index[read_vc][0];
    assign read_address = {read_vc, read_index[read_vc][INDEX_W-1:1]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index <= '0;
        stored <= '0;
        pending <= 1'b0;
        pending_vc <= '0;
        pending_bank <= 1'b0;
      end else begin
        for (int vc = 0; vc < NUM_VC; vc++) begin
          if (write && in_vc == VC_W'(vc))
            write_index[vc] <= write_index[vc] + 1'b1;
          if (read && read_vc == VC_W'(vc))
            read_index[vc] <= read_index[vc] + 1'b1;
          if ((write && in_vc == VC_W'(vc)) && !(read && read_vc == VC_W'(vc)))
            stored[vc] <= stored[vc] + 1'b1;
          else if (!(write && in_vc == VC_W'(vc)) && (read && read_vc == VC_W'(vc)))
            stored[vc] <= stored[vc] - 1'b1;
        end
        pending <= read;
        pending_vc <= read_vc;
        pending_bank <= read_bank;
      end
    end

    // SRAM banks
    for (genvar bank = 0; bank < 2; bank++) begin : sram
      assign bank_write[bank] = write && write_bank == bank;
      assign bank_enable[bank] = bank_write[bank] || (read && read_bank == bank);
      assign bank_address[bank] = bank_write[bank] ? write_address : read_address;

      fakeram7_256x34 ram (
        .clk,
        .ce_in(bank_enable[bank]),
        .we_in(bank_write[bank]),
        .addr_in(bank_address[bank]),
        .wd_in(in_flit),
        .rd_out(bank_data[bank])
      );
    end

    // prefetch FIFOs
    for (genvar vc = 0; vc < NUM_VC; vc++) begin : channel
      logic from_ram;

      assign from_ram = pending && pending_vc == VC_W'(vc);
      assign prefetch_push[vc] = from_ram || (bypass && in_vc == VC_W'(vc));

      router_flop_fifo #(.WIDTH(WIDTH), .DEPTH(PREFETCH)) prefetch (
        .clk, .rst_n,
        .push(prefetch_push[vc]),
        .push_data(from_ram ? bank_data[pending_bank] : in_flit),
        .pop(pop[vc]),
        .head(head_flit[vc]),
        .count(prefetch_count[vc])
      );

      assign head_valid[vc] = prefetch_count[vc] != 0;
    end

  end

endmodule
