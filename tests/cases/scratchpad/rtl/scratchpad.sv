// Banked scratchpad. Four lanes on the core clock and the DMA unit's two
// slots share BANKS single-port SRAM banks through a crossbar. Each bank
// serves the request that reached it first, and requests that reached it in
// the same cycle in requester order (lanes, then DMA slots). The core clock is
// clk_main or clk_aux, chosen by mode, which also selects whether consecutive
// words spread over the banks or stay in one bank.
module scratchpad #(
  parameter int LANES = 4,
  parameter int BANKS = 32,
  parameter int BEAT_WORDS = 4,
  parameter int DMA_QUEUE = 4,
  localparam int DATA_W = 32,
  localparam int ROWS = 256,
  localparam int ADDR_W = $clog2(BANKS * ROWS),
  localparam int BEAT_ADDR_W = ADDR_W - $clog2(BEAT_WORDS),
  localparam int BEAT_W = BEAT_WORDS * DATA_W
) (
  input  logic                     clk_main,
  input  logic                     clk_aux,
  input  logic                     mode,
  input  logic                     rst_core_n,
  input  logic                     rst_dma_n,
  output logic                     clk_dma,

  input  logic [LANES-1:0]         lane_req_valid,
  output logic [LANES-1:0]         lane_req_ready,
  input  logic [LANES-1:0]         lane_req_write,
  input  logic [LANES*ADDR_W-1:0]  lane_req_addr,
  input  logic [LANES*DATA_W-1:0]  lane_req_data,
  output logic [LANES-1:0]         lane_rsp_valid,
  output logic [LANES*DATA_W-1:0]  lane_rsp_data,

  input  logic                     dma_req_valid,
  output logic                     dma_req_ready,
  input  logic                     dma_req_write,
  input  logic [BEAT_ADDR_W-1:0]   dma_req_addr,
  input  logic [BEAT_W-1:0]        dma_req_data,
  output logic                     dma_rsp_valid,
  output logic [BEAT_W-1:0]        dma_rsp_data
);

  localparam int SLOTS = 2;
  localparam int REQS = LANES + SLOTS;
  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);
  localparam int TAG_W = $clog2(DMA_QUEUE) + (BEAT_WORDS / SLOTS > 1 ? $clog2(BEAT_WORDS / SLOTS) : 1);

  // clocks and resets
  logic clk_core, core_rst_n, dma_run_n, dma_rst_n, dma_phase;

  scratchpad_clock_mux clock_mux (
    .clk_a(clk_main),
    .clk_b(clk_aux),
    .select_b(mode),
    .clk_out(clk_core)
  );

  // Both resets assert and release on clk_core, so no register or SRAM pin
  // that a reset leaves running sees it change between clock edges.
  scratchpad_reset_sync #(.ASYNC_ASSERT(1'b0)) core_reset (.clk(clk_core), .async_rst_n(rst_core_n), .rst_n(core_rst_n));
  scratchpad_reset_sync #(.ASYNC_ASSERT(1'b0)) dma_run (.clk(clk_core), .async_rst_n(rst_dma_n), .rst_n(dma_run_n));

  // The DMA side's reset follows dma_run one edge later, when clk_dma has
  // just fallen or stopped. It is released at the first rising edge of
  // clk_dma after the stop, while the inputs of the registers it clears are
  // still low.
  always_ff @(posedge clk_core)
    dma_rst_n <= dma_run_n;

  // clk_dma stops low while dma_run holds. The core side reads the phase
  // from a copy of the divider, so that clk_dma drives clock pins only.
  always_ff @(posedge clk_core) begin
    clk_dma <= dma_run_n && !clk_dma;
    dma_phase <= dma_run_n && !dma_phase;
  end

  // The address map follows mode, taken while the core is in reset, since
  // a change of mode needs a core reset for the clock anyway.
  logic spread;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      spread <= ~mode;
  end

  // requesters: lanes, then DMA slots
  logic [REQS-1:0]             head_valid, head_write, grant;
  logic [REQS-1:0][ADDR_W-1:0] head_addr;
  logic [REQS-1:0][DATA_W-1:0] head_data;
  logic [REQS-1:0][BANK_W-1:0] head_bank;
  logic [REQS-1:0][ROW_W-1:0]  head_row;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    scratchpad_lane #(.ADDR_W(ADDR_W), .DATA_W(DATA_W)) queue (
      .clk(clk_core), .rst_n(core_rst_n),
      .req_valid(lane_req_valid[lane]), .req_ready(lane_req_ready[lane]), .req_write(lane_req_write[lane]),
      .req_addr(lane_req_addr[lane*ADDR_W +: ADDR_W]), .req_data(lane_req_data[lane*DATA_W +: DATA_W]),
      .head_valid(head_valid[lane]), .head_write(head_write[lane]), .head_addr(head_addr[lane]),
      .head_data(head_data[lane]), .head_grant(grant[lane])
    );
  end

  logic [SLOTS-1:0]             return_valid;
  logic [SLOTS-1:0][TAG_W-1:0]  slot_tag, return_tag;
  logic [SLOTS-1:0][DATA_W-1:0] return_data;

  scratchpad_dma #(
    .ADDR_W(ADDR_W), .BEAT_ADDR_W(BEAT_ADDR_W), .DATA_W(DATA_W), .BEAT_WORDS(BEAT_WORDS), .SLOTS(SLOTS),
    .QUEUE(DMA_QUEUE), .TAG_W(TAG_W)
  ) dma (
    .clk(clk_core), .rst_n(core_rst_n), .run_n(dma_run_n), .phase(dma_phase), .clk_dma, .dma_rst_n,
    .dma_req_valid, .dma_req_ready, .dma_req_write, .dma_req_addr, .dma_req_data, .dma_rsp_valid, .dma_rsp_data,
    .slot_valid(head_valid[REQS-1:LANES]), .slot_write(head_write[REQS-1:LANES]), .slot_addr(head_addr[REQS-1:LANES]),
    .slot_data(head_data[REQS-1:LANES]), .slot_tag, .slot_grant(grant[REQS-1:LANES]),
    .return_valid, .return_tag, .return_data
  );

  // address map: word-interleaved, or blocks of ROWS words
  for (genvar r = 0; r < REQS; r++) begin : map
    assign head_bank[r] = spread ? head_addr[r][BANK_W-1:0] : head_addr[r][ADDR_W-1 -: BANK_W];
    assign head_row[r] = spread ? head_addr[r][ADDR_W-1 -: ROW_W] : head_addr[r][ROW_W-1:0];
  end

  scratchpad_arbiter #(.REQS(REQS), .BANK_W(BANK_W)) arbiter (
    .clk(clk_core), .rst_n(core_rst_n), .valid(head_valid), .bank(head_bank), .grant
  );

  // banks, each behind its input register
  logic [BANKS-1:0][DATA_W-1:0] bank_read;

  for (genvar b = 0; b < BANKS; b++) begin : banks
    logic [REQS-1:0]   select;
    logic              enable, write, next_write;
    logic [ROW_W-1:0]  row, next_row;
    logic [DATA_W-1:0] data, next_data;

    always_comb begin
      next_write = 1'b0;
      next_row = '0;
      next_data = '0;
      for (int r = 0; r < REQS; r++) begin
        select[r] = grant[r] && head_bank[r] == BANK_W'(b);
        next_write |= select[r] && head_write[r];
        next_row |= {ROW_W{select[r]}} & head_row[r];
        next_data |= {DATA_W{select[r]}} & head_data[r];
      end
    end

    always_ff @(posedge clk_core)
      enable <= core_rst_n && |select;

    always_ff @(posedge clk_core) begin
      if (|select) begin
        write <= next_write;
        row <= next_row;
        data <= next_data;
      end
    end

    fakeram7_256x32 ram (
      .clk(clk_core),
      .ce_in(enable),
      .we_in(write),
      .addr_in(row),
      .wd_in(data),
      .rd_out(bank_read[b])
    );
  end

  // Read data comes back two edges after the grant: the bank's input
  // register, then the SRAM's own.
  logic [REQS-1:0]             granted_read, read_valid;
  logic [REQS-1:0][BANK_W-1:0] granted_bank, read_bank;
  logic [SLOTS-1:0][TAG_W-1:0] granted_tag;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      granted_read <= '0;
      read_valid <= '0;
    end else begin
      granted_read <= grant & ~head_write;
      read_valid <= granted_read;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < REQS; r++) begin
      if (grant[r])
        granted_bank[r] <= head_bank[r];
      if (granted_read[r])
        read_bank[r] <= granted_bank[r];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (grant[LANES + slot])
        granted_tag[slot] <= slot_tag[slot];
      if (granted_read[LANES + slot])
        return_tag[slot] <= granted_tag[slot];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : returns
    assign return_valid[slot] = read_valid[LANES + slot];
    assign return_data[slot] = bank_read[read_bank[LANES + slot]];
  end

  // lane responses from registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      lane_rsp_valid <= '0;
    else
      lane_rsp_valid <= read_valid[LANES-1:0];
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++)
      if (read_valid[lane])
        lane_rsp_data[lane*DATA_W +: DATA_W] <= bank_read[read_bank[lane]];
  end

endmodule
