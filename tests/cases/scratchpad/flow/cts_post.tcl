# Divider onto the core tree's root
lassign $::scratchpad_divider name net_name
set term [[[ord::get_db_block] findInst $name] findITerm CLK]
$term connect [[ord::get_db_block] findNet $net_name]
puts "cts: $name/CLK on $net_name, the root of the core tree"
unset_dont_touch $::scratchpad_dma_root

# clk_dma source and the clock mux gate upsized
# The DMA registers' clock passes the divider and its inverter, which the tree builder leaves at their synthesis sizes
# (x1). Upsized, the DMA registers came 47 ps (fast) and 93 ps (slow) after the core's, against 94 and 216 ps.
proc scratchpad_resize {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  puts "cts: [$inst getName] [[$inst getMaster] getName] to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
}
scratchpad_resize [get_cells $name] DFFHQNx3_ASAP7_75t_L
scratchpad_resize $::scratchpad_dma_root INVx6_ASAP7_75t_L
scratchpad_resize [get_cells -of_objects [get_property [get_clocks clk_core] sources]] AO22x2_ASAP7_75t_SL
estimate_parasitics -placement

# core tree behind delay buffers
# Three buffers between the root and the core tree bring its registers and banks to the DMA registers' arrival, within
# 2 ps (fast) and 13 ps (slow).
set root_net [get_nets -of_objects [get_property [get_clocks clk_core] sources]]
set divider_clock [get_full_name [get_pins $name/CLK]]
set tree_inputs [lmap pin [get_pins -of_objects $root_net -filter "direction == input"] { expr {[get_full_name $pin] eq $divider_clock ? [continue] : $pin} }]
set location [[sta::sta_to_db_inst [get_cells -of_objects $tree_inputs]] getLocation]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set index 0} {$index < 3} {incr index} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $tree_inputs -buffer_name scratchpad_core_delay_$index \
    -net_name scratchpad_core_delay_$index -location [lmap coordinate $location { expr {$coordinate / double($dbu)} }]
}

source $::env(SCRATCHPAD_SHARED)/cts_post.tcl
