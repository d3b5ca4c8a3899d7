# Room for hold buffers: a soft blockage in front of each macro's pin edge keeps the global placer out, and leaves
# the legaliser free to put repair buffers there. A fakeram input needs about five buffers for its 50 ps of hold.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set room [expr {round($::env(ROUTER_HOLD_ROOM) * $units)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set xs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] || [$term isOutputSignal]} { lappend xs [[$term getBBox] xCenter] }
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  if {abs($mean - [$box xMin]) < abs($mean - [$box xMax])} {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {max($x1 - $room, [$core xMin])}]
  } else {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {min($x0 + $room, [$core xMax])}]
  }
  if {$x1 <= $x0} continue
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  puts [format "hold room: %s, %.2f to %.2f um" [$inst getName] [expr {double($x0) / $units}] [expr {double($x1) / $units}]]
}
