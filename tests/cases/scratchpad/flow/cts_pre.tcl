# The clk_dma divider comes off the tree builder too. Clocked from a leaf of the core tree, it would put the whole DMA
# tree that much later than the core's registers, and the DMA side's hold would need hundreds of picoseconds of
# buffers. It is clocked from the tree's root once the tree is built (cts_post.tcl).
source $::env(SCRATCHPAD_SHARED)/cts_pre.tcl
set divider [lindex [get_cells {clk_dma$*}] 0]
set term [[sta::sta_to_db_inst $divider] findITerm CLK]
set ::scratchpad_divider [list [get_full_name $divider] [[$term getNet] getName]]
$term disconnect
puts "cts: [lindex $::scratchpad_divider 0] taken off the tree builder"

# clk_dma starts at the inverter after the divider, which the flow's inverter cloning would remove.
set ::scratchpad_dma_root [get_cells -of_objects [get_property [get_clocks clk_dma] sources]]
set_dont_touch $::scratchpad_dma_root
