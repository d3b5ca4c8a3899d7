# scratchpad constraints in ps and fF; aux.sdc reads this file in mode aux
set mode func
if {[info exists ::scratchpad_mode]} { set mode $::scratchpad_mode }
set main_period 1000
set aux_period 1000

# clocks
create_clock -name clk_main -period $main_period [get_ports clk_main]
create_clock -name clk_aux -period $aux_period [get_ports clk_aux]

# Mode select: mode is held, 0 runs the core on clk_main and 1 on clk_aux.
set_case_analysis [expr {$mode eq "aux" ? 1 : 0}] [get_ports mode]

# core clock
# The mux output (an AO22 that synthesis makes of the clock mux) gets a clock of its own, taken from the selected
# input, so that the core's registers see one clock and the other input stops at the mux. Synthesis names its net
# after some load, so the gate is found as the one cell that both enable registers feed.
set core_master [expr {$mode eq "aux" ? "clk_aux" : "clk_main"}]
set core_period [expr {$mode eq "aux" ? $aux_period : $main_period}]
set a_loads [lmap pin [get_pins -of_objects [get_nets clock_mux.a_enable] -filter "direction == input"] { get_full_name [get_cells -of_objects $pin] }]
set b_loads [lmap pin [get_pins -of_objects [get_nets clock_mux.b_enable] -filter "direction == input"] { get_full_name [get_cells -of_objects $pin] }]
set mux_gate [lmap name $a_loads { expr {$name in $b_loads ? $name : [continue]} }]
set mux_out [get_pins -of_objects [get_cells $mux_gate] -filter "direction == output"]
create_generated_clock -name clk_core -source [get_ports $core_master] -master_clock $core_master -combinational $mux_out

# DMA clock
# A clock on the divider register's own output stops the tree builder, so clk_dma starts at the inverter that the
# register drives, which gives the port and the DMA registers the upright clock. The flow must not clone that
# inverter (cts_pre.tcl holds it).
set divider [get_pins -of_objects [get_cells {clk_dma$*}] -filter "direction == output"]
set divider_loads [get_pins -of_objects [get_nets -of_objects $divider] -filter "direction == input"]
set dma_root_cell [lmap pin $divider_loads { expr {[string match INV* [get_property [get_cells -of_objects $pin] ref_name]] ? [get_full_name [get_cells -of_objects $pin]] : [continue]} }]
set dma_root [get_pins -of_objects [get_cells $dma_root_cell] -filter "direction == output"]
create_generated_clock -name clk_dma -source $mux_out -master_clock clk_core -divide_by 2 $dma_root
set dma_period [expr {2 * $core_period}]
# The port carries clk_dma out as a clock of its own, so that it is no unconstrained output.
create_generated_clock -name clk_dma_port -source $dma_root -master_clock clk_dma -combinational [get_ports clk_dma]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have one Liberty view for every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# lane ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set lane_in [get_ports lane_req_* -filter "direction == input"]
set lane_out [get_ports {lane_req_ready* lane_rsp_*}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $lane_in
set_input_delay {*}$outside -min 0 $lane_in
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $lane_out
set_output_delay {*}$outside -min 0 $lane_out

# DMA ports
set outside [at_mean_arrival clk_dma]
set dma_in [get_ports dma_req_* -filter "direction == input"]
set dma_out [get_ports {dma_req_ready dma_rsp_*}]
set_input_delay {*}$outside -max [expr {0.4 * $dma_period}] $dma_in
set_input_delay {*}$outside -min 0 $dma_in
set_output_delay {*}$outside -max [expr {0.4 * $dma_period}] $dma_out
set_output_delay {*}$outside -min 0 $dma_out

# crossings
# Each crossing is bounded to the core clock's period, skew aside, and has no hold check, since its first stage
# samples asynchronously.
set bound $core_period

# Clock mux: each side's enable into the other side's synchroniser. Both are static within a mode.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_aux] -to [get_pins {*clock_mux.a_sync*/D}]
set_false_path -hold -from [get_clocks clk_aux] -to [get_pins {*clock_mux.a_sync*/D}]
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_main] -to [get_pins {*clock_mux.b_sync*/D}]
set_false_path -hold -from [get_clocks clk_main] -to [get_pins {*clock_mux.b_sync*/D}]

# The flow's repair, unlike sign-off, times both corners in one session, and there a generated clock's source latency
# takes the fast corner's delay when early and the slow corner's when late, at either corner. Between clk_core and
# clk_dma that made hold misses of up to -178 ps that neither corner has alone, and the flow's hold buffers for them
# left no room by the DMA ports. The flow's copy (SCRATCHPAD_FLOW set) leaves these hold checks out; sign-off reads
# this file without it and times them at each corner alone.
if {[info exists ::env(SCRATCHPAD_FLOW)]} {
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dma]
  set_false_path -hold -from [get_clocks clk_dma] -to [get_clocks clk_core]
}

# Each reset pin is taken by a two-flop synchroniser on clk_core, which asserts and releases it on that clock.
set_max_delay -ignore_clock_latency $bound -from [get_ports {rst_core_n rst_dma_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_dma_n}]
