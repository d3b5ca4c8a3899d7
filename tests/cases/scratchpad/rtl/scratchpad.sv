// Banked scratchpad. Four lanes on the core clock and one DMA port on the
// divided clock share BANKS single-port SRAM banks through a crossbar, in
// which each bank serves its requests in order of arrival, ties in fixed
// order. The core clock is clk_main or clk_aux, chosen by mode, which also
// selects whether consecutive words spread over the banks or stay in one.
module scratchpad #(
  parameter int LANES = 4,
  parameter int BANKS = 32,
  parameter int BEAT_WORDS = 4,
  parameter int DMA_QUEUE = 4,
  parameter int DATA_W = 32,
  parameter int ROWS = 256,
  parameter int ADDR_W = $clog2(BANKS * ROWS),
  parameter int BEAT_ADDR_W = ADDR_W - $clog2(BEAT_WORDS),
  parameter int BEAT_W = BEAT_WORDS * DATA_W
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

endmodule
