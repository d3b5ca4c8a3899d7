# Divider onto the core tree's root, then the router's steps
lassign $::scratchpad_divider name net_name
set term [[[ord::get_db_block] findInst $name] findITerm CLK]
$term connect [[ord::get_db_block] findNet $net_name]
puts "cts: $name/CLK on $net_name, the root of the core tree"
source $::env(SCRATCHPAD_SHARED)/cts_post.tcl
