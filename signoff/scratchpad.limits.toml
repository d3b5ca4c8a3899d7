kind = "block"
kit = "asap7"
cells = 25000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_dma*"
period_ns = 2.0
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "*"
period_ns = 1.0
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dma_n"]
to = ["*core_reset.stages", "*dma_run.stages"]
reason = "each reset pin goes through a two-flop synchroniser on clk_core that asserts and releases on that clock"

[[crossing]]
scheme = "synchroniser"
from = ["*clock_mux.a_enable", "*clock_mux.b_enable"]
to = ["*clock_mux.a_sync", "*clock_mux.b_sync"]
gated_by = ["mode"]
reason = "clock mux: each side's enable into the other side's synchroniser, gated by the static select"

[[crossing]]
scheme = "other"
from = ["*clock_mux.a_enable", "*clock_mux.b_enable"]
to = ["*arbiter.clk"]
reason = "clock mux: each enable gates its own clock into the core clock net (arbiter.clk in the flattened netlist), and changes only on that clock's falling edge"
