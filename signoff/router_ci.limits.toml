kind = "block"
kit = "asap7"
cells = 5000

[timing]
max_delay_ns = 0.85

[[timing.clock]]
name = "clk_host"
period_ns = 0.90
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "*"
period_ns = 0.85
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.write_gray", "*_fifo.write_bin", "*_fifo.read_gray", "*_fifo.read_bin"]
reason = "Gray pointers of the two dual-clock FIFOs into two-flop synchronisers; synthesis merges each pointer's top bit with its binary count"

[[crossing]]
scheme = "qualified"
from = ["*request_fifo.store", "*response_fifo.store"]
reason = "FIFO words, read only where the synchronised write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_rtr_n", "rst_host_n"]
to = ["*router_reset.stages", "*host_reset.stages"]
gated_by = ["*link_reset.stages"]
reason = "each reset pin goes through a two-flop synchroniser that asserts and releases it on its own clock; host_reset's first stage holds once it has seen the link reset"

[[crossing]]
scheme = "synchroniser"
from = ["*host_reset.stages"]
to = ["*link_reset.stages"]
reason = "the host reset reaches the network side only through link_reset, which asserts and releases it on clk_router"

[[crossing]]
scheme = "synchroniser"
from = ["*link_reset.stages"]
to = ["*host_reset.stages"]
gated_by = ["*link_reset.stages"]
reason = "the host side leaves reset only once it has seen the link reset; its first stage holds that once seen"

[[crossing]]
scheme = "synchroniser"
from = ["*clock_mux.a_enable", "*clock_mux.b_enable"]
to = ["*clock_mux.a_sync", "*clock_mux.b_sync"]
gated_by = ["clk_sel"]
reason = "clock mux: each side's enable into the other side's synchroniser, gated by the static select"

[[crossing]]
scheme = "other"
from = ["*clock_mux.a_enable", "*clock_mux.b_enable"]
to = ["*clk_router"]
reason = "clock mux: each enable gates its own clock, and changes only on that clock's falling edge"
