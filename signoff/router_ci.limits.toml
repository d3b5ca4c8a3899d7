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
