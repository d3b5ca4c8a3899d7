# scratchpad constraints in ps and fF; aux.sdc reads this file in mode aux
set mode func
if {[info exists ::scratchpad_mode]} { set mode $::scratchpad_mode }
set main_period 950
set aux_period 950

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
# A clock on the divider register's own output stops the tree builder, and the inverter that drives the port is
# cloned at every register before the tree is built. So the clock starts at the buffer that the divider register
# drives, which carries its inverted output.
set divider [get_pins -of_objects [get_cells {clk_dma$*}] -filter "direction == output"]
set divider_loads [get_pins -of_objects [get_nets -of_objects $divider] -filter "direction == input"]
set divider_buffer [lmap pin $divider_loads { expr {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] ? [get_full_name [get_cells -of_objects $pin]] : [continue]} }]
set divider_out [get_pins -of_objects [get_cells $divider_buffer] -filter "direction == output"]
create_generated_clock -name clk_dma -source $mux_out -master_clock clk_core -divide_by 2 -invert $divider_out
set dma_period [expr {2 * $core_period}]
# The port carries clk_dma out through an inverter, as a clock of its own, so that it is no unconstrained output.
create_generated_clock -name clk_dma_port -source $divider_out -master_clock clk_dma -combinational -invert [get_ports clk_dma]

# clk_dma is data too: the DMA unit's core side samples its level. The clock stops at every gate that takes it as data,
# so those paths are timed as data from the divider register on clk_core. The walk goes through buffers and inverters
# and ends at register clock pins.
proc clock_data_pins {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_register_clock]} continue
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength $next]} { lappend found {*}[clock_data_pins $next] }
    } else {
      lappend found $pin
    }
  }
  return $found
}
set_sense -type clock -stop_propagation -clocks [get_clocks clk_dma] [clock_data_pins [get_nets -of_objects $divider_out]]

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
# The DMA registers take clk_dma through the inverter after the divider's buffer, so they act on its falling edge,
# which at_mean_arrival does not serve. Before the tree the delays count from that edge. Once the tree is built they
# count from the rising arrival at the register nearest the mean, picked as at_mean_arrival picks it, which is the
# same edge.
lassign [::clock_arrival::measure clk_dma] name pins means
set outside [list -clock clk_dma -clock_fall]
if {[dict size $means]} {
  set ranked {}
  dict for {pin corners} $pins {
    set off 0
    dict for {corner time} $corners { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  set outside [list -clock clk_dma -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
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

# Resets assert asynchronously and are released through each domain's synchroniser.
set_max_delay -ignore_clock_latency $bound -from [get_ports {rst_core_n rst_dma_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_dma_n}]
