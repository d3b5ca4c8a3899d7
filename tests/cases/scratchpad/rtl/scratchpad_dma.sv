// DMA unit. The DMA side takes a beat at a rising edge of clk_dma, and the
// core side queues it at the falling edge. Two slots send its words to the
// banks, slot s taking words s, s + SLOTS and so on of every beat in queue
// order, so a slot may run ahead into later beats while the other waits at a
// busy bank. Beats leave the queue in order: a read beat once all its words
// are back, through a handoff register that the core side loads at each
// falling edge of clk_dma and the DMA side reads at the rising one. The core
// side knows the edges from phase, a copy of clk_dma on its own clock.
module scratchpad_dma #(
  parameter int ADDR_W = 13,
  parameter int BEAT_ADDR_W = 11,
  parameter int DATA_W = 32,
  parameter int BEAT_WORDS = 4,
  parameter int SLOTS = 2,
  parameter int QUEUE = 4,
  parameter int BEAT_W = BEAT_WORDS * DATA_W,
  parameter int ENTRY_W = $clog2(QUEUE),
  parameter int STEPS = BEAT_WORDS / SLOTS,
  parameter int STEP_W = STEPS > 1 ? $clog2(STEPS) : 1,
  parameter int TAG_W = ENTRY_W + STEP_W
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         run_n,
  input  logic                         phase,
  input  logic                         clk_dma,
  input  logic                         dma_rst_n,

  input  logic                         dma_req_valid,
  output logic                         dma_req_ready,
  input  logic                         dma_req_write,
  input  logic [BEAT_ADDR_W-1:0]       dma_req_addr,
  input  logic [BEAT_W-1:0]            dma_req_data,
  output logic                         dma_rsp_valid,
  output logic [BEAT_W-1:0]            dma_rsp_data,

  output logic [SLOTS-1:0]             slot_valid,
  output logic [SLOTS-1:0]             slot_write,
  output logic [SLOTS-1:0][ADDR_W-1:0] slot_addr,
  output logic [SLOTS-1:0][DATA_W-1:0] slot_data,
  output logic [SLOTS-1:0][TAG_W-1:0]  slot_tag,
  input  logic [SLOTS-1:0]             slot_grant,

  input  logic [SLOTS-1:0]             return_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]  return_tag,
  input  logic [SLOTS-1:0][DATA_W-1:0] return_data
);

  localparam int POINTER_W = ENTRY_W + 1;
  localparam int WORD_W = $clog2(BEAT_WORDS);

  // DMA side
  logic                   in_valid, in_write, ready, space;
  logic [BEAT_ADDR_W-1:0] in_addr;
  logic [BEAT_W-1:0]      in_data;
  logic                   out_valid;
  logic [BEAT_W-1:0]      out_data;

  // The core reset reaches the port through a register on clk_dma, which
  // it clears at once. Its release reaches the port at a rising edge of
  // clk_dma, so the port's ready comes from clk_dma registers alone, with a
  // whole DMA period, and not from the core reset's synchroniser, which a
  // core clock edge in the middle of a DMA cycle releases.
  logic core_up;

  always_ff @(posedge clk_dma or negedge rst_n) begin
    if (!rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;
  end

  assign dma_req_ready = ready && core_up;

  // Either reset clears the answer, since the core reset clears out_valid
  // at any core clock edge.
  logic answer_rst_n;

  assign answer_rst_n = dma_rst_n && rst_n;

  always_ff @(posedge clk_dma or negedge answer_rst_n) begin
    if (!answer_rst_n)
      dma_rsp_valid <= 1'b0;
    else
      dma_rsp_valid <= out_valid;
  end

  // dma_rst_n changes only while clk_dma is low, and space is low when it
  // is released.
  always_ff @(posedge clk_dma or negedge dma_rst_n) begin
    if (!dma_rst_n)
      ready <= 1'b0;
    else
      ready <= space;
  end

  always_ff @(posedge clk_dma) begin
    in_valid <= dma_req_valid && dma_req_ready;
    if (dma_req_valid && dma_req_ready) begin
      in_write <= dma_req_write;
      in_addr <= dma_req_addr;
      in_data <= dma_req_data;
    end
    if (out_valid)
      dma_rsp_data <= out_data;
  end

  // beat queue
  logic [POINTER_W-1:0]                      head, tail, count, count_after;
  logic [ENTRY_W-1:0]                        head_entry;
  logic [QUEUE-1:0]                          entry_write, entry_drop;
  logic [QUEUE-1:0][BEAT_ADDR_W-1:0]         entry_addr;
  logic [QUEUE-1:0][BEAT_WORDS-1:0]          entry_done;
  logic [QUEUE-1:0][BEAT_WORDS-1:0][DATA_W-1:0] entry_data;
  logic [SLOTS-1:0][POINTER_W-1:0]           slot_pointer;
  logic [SLOTS-1:0][STEP_W-1:0]              slot_step;
  logic                                      push, pop, deliver, head_complete;

  assign count = tail - head;
  assign head_entry = head[ENTRY_W-1:0];
  assign head_complete = count != '0 && &entry_done[head_entry];

  // beats change hands in the cycle before the falling edge of clk_dma
  assign push = phase && in_valid;
  assign deliver = phase && run_n && head_complete && !entry_write[head_entry] && !entry_drop[head_entry];
  assign pop = head_complete && (entry_write[head_entry] || entry_drop[head_entry]) || deliver;
  assign count_after = count + POINTER_W'(push) - POINTER_W'(pop);

  // slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    logic [ENTRY_W-1:0] entry;
    logic [WORD_W-1:0]  word;

    assign entry = slot_pointer[slot][ENTRY_W-1:0];
    assign word = WORD_W'(slot + SLOTS * slot_step[slot]);
    assign slot_valid[slot] = slot_pointer[slot] != tail;
    assign slot_write[slot] = entry_write[entry];
    assign slot_addr[slot] = {entry_addr[entry], word};
    assign slot_data[slot] = entry_data[entry][word];
    assign slot_tag[slot] = {entry, slot_step[slot]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      slot_pointer <= '0;
      slot_step <= '0;
      entry_done <= '0;
      entry_drop <= '0;
      out_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_grant[slot]) begin
          if (slot_write[slot])
            entry_done[slot_pointer[slot][ENTRY_W-1:0]][WORD_W'(slot + SLOTS * slot_step[slot])] <= 1'b1;
          if (slot_step[slot] == STEP_W'(STEPS - 1)) begin
            slot_step[slot] <= '0;
            slot_pointer[slot] <= slot_pointer[slot] + 1'b1;
          end else begin
            slot_step[slot] <= slot_step[slot] + 1'b1;
          end
        end
        if (return_valid[slot])
          entry_done[return_tag[slot][TAG_W-1:STEP_W]][WORD_W'(slot + SLOTS * return_tag[slot][STEP_W-1:0])] <= 1'b1;
      end

      // a DMA reset drops the answers to every beat already queued
      if (!run_n)
        entry_drop <= '1;

      if (pop)
        head <= head + 1'b1;

      if (push) begin
        entry_done[tail[ENTRY_W-1:0]] <= '0;
        entry_drop[tail[ENTRY_W-1:0]] <= !run_n;
        tail <= tail + 1'b1;
      end

      // room for the beat that may come at the next rising edge and the one
      // that ready then lets in
      if (!run_n)
        space <= 1'b0;
      else if (phase)
        space <= 32'(count_after) + 32'(ready) < QUEUE;

      if (!run_n)
        out_valid <= 1'b0;
      else if (phase)
        out_valid <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++)
      if (return_valid[slot])
        entry_data[return_tag[slot][TAG_W-1:STEP_W]][WORD_W'(slot + SLOTS * return_tag[slot][STEP_W-1:0])] <= return_data[slot];
    if (push) begin
      entry_write[tail[ENTRY_W-1:0]] <= in_write;
      entry_addr[tail[ENTRY_W-1:0]] <= in_addr;
      entry_data[tail[ENTRY_W-1:0]] <= in_data;
    end
    if (deliver)
      out_data <= entry_data[head_entry];
  end

endmodule
