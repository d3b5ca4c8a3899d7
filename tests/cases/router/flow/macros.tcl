# Memory floorplan. The memories stand in columns along the left and right core edges, and, where two columns do not
# hold them all, in a back-to-back pair of columns in the middle. Every memory's pin edge faces a logic channel, so
# the datapath that uses it sits beside it. A fixed macro leaves the macro placer nothing to do.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {round($::env(ROUTER_MACRO_GAP) * $units)}]

# Pins on the M4 tracks: a memory's rows go where its first pin's centre falls on a track.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
proc on_track {inst y} {
  upvar track_origin origin track_step step
  set term [lindex [[$inst getMaster] getMTerms] 0]
  set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
  set offset [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$y + (($origin - $y - $offset) % $step + $step) % $step}]
}

set macros [lsort -dictionary -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set width 0
set height 0
foreach inst $macros {
  set width [expr {max($width, [[$inst getMaster] getWidth])}]
  set height [expr {max($height, [[$inst getMaster] getHeight])}]
}
set per_column [expr {([$core dy] + $gap) / ($height + $gap)}]
set columns [expr {([llength $macros] + $per_column - 1) / $per_column}]
if {$columns > 4 || $per_column < 1} { error "macros: [llength $macros] memories do not fit four columns of $per_column" }

# column places: left edge, middle pair, right edge; MY puts the pins on the right edge
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set places [list [list [$core xMin] MY] [list [expr {[$core xMax] - $width}] R0]]
if {$columns > 2} {
  set places [list [lindex $places 0] [list [expr {$centre - $gap / 2 - $width}] R0] \
    [list [expr {$centre + $gap / 2}] MY] [lindex $places 1]]
}

# rows of each column, flush with the core's top and bottom
set count [llength $macros]
for {set column 0} {$column < [llength $places]} {incr column} {
  lassign [lindex $places $column] x orient
  set here [expr {$count / [llength $places] + ($column < $count % [llength $places])}]
  set members [lrange $macros 0 [expr {$here - 1}]]
  set macros [lrange $macros $here end]
  set step [expr {$here > 1 ? ([$core dy] - $height) / ($here - 1) : 0}]
  for {set index 0} {$index < $here} {incr index} {
    set inst [lindex $members $index]
    set y [on_track $inst [expr {[$core yMin] + ($index * $step) / $row_height * $row_height}]]
    if {$y + $height > [$core yMax]} { set y [on_track $inst [expr {$y - $track_step}]] }
    set left [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    $inst setOrient $orient
    $inst setLocation $left $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $left - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %s %s at (%.2f, %.2f) um" [$inst getName] $orient \
      [expr {double([[$inst getBBox] xMin]) / $units}] [expr {double([[$inst getBBox] yMin]) / $units}]]
  }
}

# Room for hold buffers: a soft blockage in front of each macro's pin edge keeps the global placer out, and leaves
# the legaliser free to put repair buffers there. A fakeram input needs about five buffers for its 50 ps of hold.
set room [expr {round($::env(ROUTER_HOLD_ROOM) * $units)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {min($x0 + $room, [$core xMax])}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {max($x1 - $room, [$core xMin])}]
  }
  if {$x1 <= $x0} continue
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
