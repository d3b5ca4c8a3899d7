# Hold between clk_core and clk_dma, repaired with one corner loaded
# The tree stage times both corners in one session, where OpenSTA takes a generated clock's source latency from one
# corner on the early side and the other on the late side, so the flow's copy of the constraints leaves these checks
# out (design review R31). Run once for each corner, this session times them as sign-off does and adds hold buffers.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(SCRATCHPAD_HOLD_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCRATCHPAD_HOLD_IN)
set_dont_use $::env(DONT_USE_CELLS)

unset ::env(SCRATCHPAD_FLOW)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "hold: $::env(SCRATCHPAD_HOLD_CORNER) corner before repair"
report_worst_slack -min
report_checks -path_delay min -from [get_clocks clk_core] -to [get_clocks clk_dma] -format end -group_path_count 3
report_checks -path_delay min -from [get_clocks clk_dma] -to [get_clocks clk_core] -format end -group_path_count 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "hold: $::env(SCRATCHPAD_HOLD_CORNER) corner after repair"
report_worst_slack -min
report_worst_slack -max
write_db $::env(SCRATCHPAD_HOLD_OUT)
