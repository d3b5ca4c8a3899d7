# router_tile constraints in ps and fF; aux.sdc reads this file in mode aux
set mode func
if {[info exists ::router_mode]} { set mode $::router_mode }
set noc_period 850
set aux_period 850
set host_period 900

# clocks
create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
create_clock -name clk_aux -period $aux_period [get_ports clk_aux]
create_clock -name clk_host -period $host_period [get_ports clk_host]

# Mode select: clk_sel is held by the mode, 0 runs the router on clk_noc and 1 on clk_aux.
set_case_analysis [expr {$mode eq "aux" ? 1 : 0}] [get_ports clk_sel]

# router clock
# The mux output (an AO22 that synthesis makes of the clock mux) gets a clock of its own, taken from the selected
# input, so that the router's registers see one clock and the other input stops at the mux. Its net is found by name,
# since the gate's is synthesis's own; the reduced block wraps the tile in an instance named tile.
set router_master [expr {$mode eq "aux" ? "clk_aux" : "clk_noc"}]
set router_period [expr {$mode eq "aux" ? $aux_period : $noc_period}]
set mux_out [get_pins -of_objects [get_nets -regexp {(tile\.)?clk_router}] -filter "direction == output"]
create_generated_clock -name clk_router -source [get_ports $router_master] -master_clock $router_master -combinational $mux_out

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

# clk_host is asynchronous to the router clocks. Paths between them are kept (-allow_paths), so that each crossing
# below keeps its bound and an unlisted one shows as a failing path.
set_clock_groups -name host -asynchronous -allow_paths -group clk_host -group {clk_noc clk_aux clk_router}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have one Liberty view for every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# mesh ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_router]
set mesh_in [get_ports {n_in_* e_in_* s_in_* w_in_* n_out_credit* e_out_credit* s_out_credit* w_out_credit*} -filter "direction == input"]
set mesh_out [get_ports {n_out_* e_out_* s_out_* w_out_* n_in_credit* e_in_credit* s_in_credit* w_in_credit*} -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.4 * $router_period}] $mesh_in
set_input_delay {*}$outside -min 0 $mesh_in
set_output_delay {*}$outside -max [expr {0.4 * $router_period}] $mesh_out
set_output_delay {*}$outside -min 0 $mesh_out

# host ports
set outside [at_mean_arrival clk_host]
set host_in [get_ports host_* -filter "direction == input"]
set host_out [get_ports host_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.4 * $host_period}] $host_in
set_input_delay {*}$outside -min 0 $host_in
set_output_delay {*}$outside -max [expr {0.4 * $host_period}] $host_out
set_output_delay {*}$outside -min 0 $host_out

# crossings
# Each crossing is bounded to the faster clock's period, skew aside, and has no hold check, since its first stage
# samples asynchronously.
set bound [expr {min($router_period, $host_period)}]

# Host requests: Gray write pointer into the router's synchroniser, and the words it qualifies.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_host] -to [get_pins {*request_fifo.write_gray_meta*/D}]
set_false_path -hold -from [get_clocks clk_host] -to [get_pins {*request_fifo.write_gray_meta*/D}]
set_max_delay -ignore_clock_latency $bound -from [get_cells {*request_fifo.store*}] -to [get_clocks clk_router]
set_false_path -hold -from [get_cells {*request_fifo.store*}] -to [get_clocks clk_router]
# Host requests: Gray read pointer back into the host's synchroniser.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_router] -to [get_pins {*request_fifo.read_gray_meta*/D}]
set_false_path -hold -from [get_clocks clk_router] -to [get_pins {*request_fifo.read_gray_meta*/D}]

# Responses: Gray write pointer into the host's synchroniser, and the words it qualifies.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_router] -to [get_pins {*response_fifo.write_gray_meta*/D}]
set_false_path -hold -from [get_clocks clk_router] -to [get_pins {*response_fifo.write_gray_meta*/D}]
set_max_delay -ignore_clock_latency $bound -from [get_cells {*response_fifo.store*}] -to [get_clocks clk_host]
set_false_path -hold -from [get_cells {*response_fifo.store*}] -to [get_clocks clk_host]
# Responses: Gray read pointer back into the router's synchroniser.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_host] -to [get_pins {*response_fifo.read_gray_meta*/D}]
set_false_path -hold -from [get_clocks clk_host] -to [get_pins {*response_fifo.read_gray_meta*/D}]

# Clock mux: each side's enable into the other side's synchroniser. Both are static within a mode.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_aux] -to [get_pins {*clock_mux.a_sync*/D}]
set_false_path -hold -from [get_clocks clk_aux] -to [get_pins {*clock_mux.a_sync*/D}]
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_noc] -to [get_pins {*clock_mux.b_sync*/D}]
set_false_path -hold -from [get_clocks clk_noc] -to [get_pins {*clock_mux.b_sync*/D}]

# Each reset pin is taken by a two-flop synchroniser, which asserts and releases it on its own clock.
set_max_delay -ignore_clock_latency $bound -from [get_ports {rst_rtr_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_rtr_n rst_host_n}]
# Reset handshake: host_rst_n into link_reset's first stage, and link_rst_n back into host_reset's.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_host] -to [get_pins {*link_reset.stages*/D}]
set_false_path -hold -from [get_clocks clk_host] -to [get_pins {*link_reset.stages*/D}]
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_router] -to [get_pins {*host_reset.stages*/D}]
set_false_path -hold -from [get_clocks clk_router] -to [get_pins {*host_reset.stages*/D}]
