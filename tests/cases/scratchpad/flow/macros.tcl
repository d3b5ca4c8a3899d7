# Bank floorplan. The banks stand in tiers of columns across the core. The two edge columns face inward, and the
# columns between them stand back to back in pairs, so each logic channel has a column's pin edge on either side.
# Tiers are spread between margins at the core's bottom and top, leaving routing gaps between them. A fixed macro
# leaves the macro placer nothing to do.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tiers $::env(SCRATCHPAD_BANK_TIERS)
set margin [expr {round($::env(SCRATCHPAD_BANK_MARGIN) * $units)}]

# Pins on the M4 tracks: a bank's rows go where its first pin's centre falls on a track.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
proc on_track {inst y} {
  upvar track_origin origin track_step step
  set term [lindex [[$inst getMaster] getMTerms] 0]
  set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
  set offset [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$y + (($origin - $y - $offset) % $step + $step) % $step}]
}

set banks [lsort -dictionary -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set width 0
set height 0
foreach inst $banks {
  set width [expr {max($width, [[$inst getMaster] getWidth])}]
  set height [expr {max($height, [[$inst getMaster] getHeight])}]
}
set columns [expr {([llength $banks] + $tiers - 1) / $tiers}]
if {$columns % 2 || $columns < 2} { error "macros: [llength $banks] banks in $tiers tiers give $columns columns, not an even count" }
set channel [expr {([$core dx] - $columns * $width) / ($columns / 2)}]
set gap [expr {$tiers > 1 ? ([$core dy] - 2 * $margin - $tiers * $height) / ($tiers - 1) : 0}]
if {$channel < 0 || $gap < 0} { error "macros: $columns columns of $tiers banks do not fit the core" }
puts [format "macros: %d columns of %d banks, channels %.2f um, tier gaps %.2f um" $columns $tiers \
  [expr {double($channel) / $units}] [expr {double($gap) / $units}]]

# Column c starts after its own width and the channels to its left; even columns put their pins on the right (MY).
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {[$core xMin] + $column * $width + (($column + 1) / 2) * $channel}]
  set orient [expr {$column % 2 ? "R0" : "MY"}]
  for {set tier 0} {$tier < $tiers} {incr tier} {
    set index [expr {$column * $tiers + $tier}]
    if {$index >= [llength $banks]} break
    set inst [lindex $banks $index]
    set y [on_track $inst [expr {[$core yMin] + ($margin + $tier * ($height + $gap)) / $row_height * $row_height}]]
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

# Room for hold buffers: a soft blockage in front of each bank's pin edge keeps the global placer out, and leaves
# the legaliser free to put repair buffers there.
set room [expr {round($::env(SCRATCHPAD_HOLD_ROOM) * $units)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
foreach inst $banks {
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
