// Glitch-free clock mux. Each side is enabled only after the other side's
// enable has fallen, through a rising-edge synchroniser stage and a
// falling-edge enable flop, so the output never sees a partial pulse. The
// select is static in each mode. The enables need no reset: from any start
// state both sides settle within three cycles of the slower clock.
module scratchpad_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  logic a_sync, a_enable;
  logic b_sync, b_enable;

  always_ff @(posedge clk_a) a_sync <= ~select_b & ~b_enable;
  always_ff @(negedge clk_a) a_enable <= a_sync;

  always_ff @(posedge clk_b) b_sync <= select_b & ~a_enable;
  always_ff @(negedge clk_b) b_enable <= b_sync;

  assign clk_out = (clk_a & a_enable) | (clk_b & b_enable);

endmodule
