# Bump feed: each site of the bump array over the block becomes pins of its net on the net's M6 straps inside the
# bump's footprint, in place of the grid's own pins along whole straps. VDD sites lie on a square array of the pitch,
# centred on the core, and VSS sites sit half a pitch off in both axes. Only footprints wholly on the core are used,
# so each net has two by two sites where the core is at least one and a half pitches plus a footprint wide.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(ROUTER_BUMP_PITCH) * $units)}]
set pad [expr {round($::env(ROUTER_BUMP_PAD) * $units)}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set v6 [$tech findLayer V6]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# grid pins off
foreach name {VDD VSS} {
  foreach term [[$block findNet $name] getBTerms] {
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  }
}

# sites and pins
foreach {name shift} {VDD -0.75 VSS -0.25} {
  set net [$block findNet $name]
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net $name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} { lappend straps $box }
    }
  }
  set first_x [expr {round($centre_x + $shift * $pitch)}]
  set first_y [expr {round($centre_y + $shift * $pitch)}]
  while {$first_x - $pitch - $pad / 2 >= [$core xMin]} { incr first_x -$pitch }
  while {$first_y - $pitch - $pad / 2 >= [$core yMin]} { incr first_y -$pitch }
  set sites 0
  set pins 0
  set columns {}
  set rows {}
  for {set x $first_x} {$x + $pad / 2 <= [$core xMax]} {incr x $pitch} {
    for {set y $first_y} {$y + $pad / 2 <= [$core yMax]} {incr y $pitch} {
      set left [expr {$x - $pad / 2}]
      set right [expr {$x + $pad / 2}]
      set bottom [expr {$y - $pad / 2}]
      set top [expr {$y + $pad / 2}]
      set found 0
      foreach box $straps {
        if {[$box yMin] < $bottom || [$box yMax] > $top} continue
        set x0 [expr {max($left, [$box xMin])}]
        set x1 [expr {min($right, [$box xMax])}]
        if {$x1 <= $x0} continue
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m6 $x0 [$box yMin] $x1 [$box yMax]
        $pin setPlacementStatus FIRM

        # The level above lands here: M7 and V6 over the pin stay clear of every other net.
        odb::dbObstruction_create $block $m7 $x0 [$box yMin] $x1 [$box yMax]
        odb::dbObstruction_create $block $v6 $x0 [$box yMin] $x1 [$box yMax]
        incr found
      }
      if {$found} {
        incr sites
        incr pins $found
        dict incr columns $x
        dict incr rows $y
        puts [format "feed: %s site at (%.2f, %.2f) um, %d pins on M6" $name [expr {double($x) / $units}] [expr {double($y) / $units}] $found]
      }
    }
  }
  puts "feed: $name has $sites sites in [dict size $columns] columns and [dict size $rows] rows, $pins pins"
  if {[dict size $columns] < 2 || [dict size $rows] < 2} {
    error "feed: $name has fewer than two by two bump sites on the block; lower ROUTER_BUMP_PITCH"
  }
}
