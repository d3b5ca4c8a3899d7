# Owner's straps: VDD and VSS straps between the stock ones over the worst region

set input_odb $::env(BASELINE_ODB)
set region_source $::env(BASELINE_REGION)
set output_folder $::env(BASELINE_OUT)
# the block budget: the supply budget less the level-above share
set budget_mv $::env(BASELINE_BUDGET_MV)
set supply_v 0.70
set window_um 10.0

file mkdir $output_folder
read_db $input_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc instance_box {names} {
  set box {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} {
      error "instance $name is not in $::input_odb"
    }
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box == {}} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  return $box
}

# Voltage file of signoff's ir check, one row for each supply pin: keeps the worst pin
# of each instance, the lowest on VDD (sign 1) and the highest on VSS (sign -1).
proc read_voltages {path sign} {
  set channel [open $path]
  set header [split [gets $channel] ","]
  set name_column [lsearch -glob $header "Instance*"]
  set voltage_column [lsearch -glob $header "Voltage*"]
  if {$name_column < 0 || $voltage_column < 0} {
    error "$path has no Instance and Voltage columns"
  }
  set voltages [dict create]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] == ""} {
      continue
    }
    set fields [split $line ","]
    set name [string trim [lindex $fields $name_column]]
    set voltage [string trim [lindex $fields $voltage_column]]
    if {![string is double -strict $voltage]} {
      error "$path: no voltage in the line '$line'"
    }
    if {![dict exists $voltages $name] || $sign * $voltage < $sign * [dict get $voltages $name]} {
      dict set voltages $name $voltage
    }
  }
  close $channel
  if {[dict size $voltages] == 0} {
    error "$path holds no instance"
  }
  return $voltages
}

# Hot region
if {[file isdirectory $region_source]} {
  set vdd [read_voltages [file join $region_source VDD.voltage.csv] 1]
  set vss [read_voltages [file join $region_source VSS.voltage.csv] -1]
  set over {}
  set worst ""
  set worst_mv -1.0
  dict for {name voltage} $vdd {
    if {![dict exists $vss $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "instance $name of $region_source is not in $input_odb"
    }
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set drop_mv [expr {1000.0 * ($supply_v - $voltage + [dict get $vss $name])}]
    if {$drop_mv > $budget_mv} {
      lappend over $name
    }
    if {$drop_mv > $worst_mv} {
      set worst $name
      set worst_mv $drop_mv
    }
  }
  if {$worst == ""} {
    error "no standard cell of $input_odb in $region_source"
  }
  puts "worst instance $worst at [format %.2f $worst_mv] mV, [llength $over] over $budget_mv mV"
  if {[llength $over] > 0} {
    set hot [instance_box $over]
  } else {
    lassign [instance_box [list $worst]] x0 y0 x1 y1
    set window [um $window_um]
    set hot [list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]]
  }
} else {
  set channel [open $region_source]
  set words [regexp -all -inline {\S+} [read $channel]]
  close $channel
  if {[llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
    set hot {}
    foreach value $words {
      lappend hot [um $value]
    }
  } else {
    set hot [instance_box $words]
  }
}

# Stock grid
proc stock_straps {net_name layer_name} {
  set horizontal [expr {[[$::tech findLayer $layer_name] getDirection] == "HORIZONTAL"}]
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] != "STRIPE"} {
        continue
      }
      if {[[$box getTechLayer] getName] != $layer_name} {
        continue
      }
      if {$horizontal} {
        lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box yMax] - [$box yMin]}]]
      } else {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] - [$box xMin]}]]
      }
    }
  }
  return [lsort -unique -integer -index 0 $straps]
}

# Pitch, width, spacing within a pair, offset of the pair's first strap from the core
# edge, and which net comes first, as pdngen's add_pdn_stripe takes them
proc stock_pattern {layer_name core_low} {
  set ground [stock_straps VSS $layer_name]
  set power [stock_straps VDD $layer_name]
  if {[llength $ground] < 2 || [llength $power] < 1} {
    error "the stock grid has too few $layer_name straps to give its pitch"
  }
  set pitch 0
  for {set i 1} {$i < [llength $ground]} {incr i} {
    set step [expr {[lindex $ground $i 0] - [lindex $ground [expr {$i - 1}] 0]}]
    if {$pitch == 0 || $step < $pitch} {
      set pitch $step
    }
  }
  lassign [lindex $ground 0] ground_centre width
  set power_centre [lindex $power 0 0]
  set ahead [expr {($power_centre - $ground_centre) % $pitch}]
  set behind [expr {($ground_centre - $power_centre) % $pitch}]
  if {$ahead <= $behind} {
    return [list $pitch $width [expr {$ahead - $width}] [expr {($ground_centre - $core_low) % $pitch}] GROUND]
  }
  return [list $pitch $width [expr {$behind - $width}] [expr {($power_centre - $core_low) % $pitch}] POWER]
}

set m5 [stock_pattern M5 [$core xMin]]
set m6 [stock_pattern M6 [$core yMin]]
lassign $m5 m5_pitch m5_width m5_spacing m5_offset m5_first
lassign $m6 m6_pitch m6_width m6_spacing m6_offset m6_first
foreach {name pattern} [list M5 $m5 M6 $m6] {
  lassign $pattern pitch width spacing offset first
  puts [format "stock %s: pitch %.3f um, width %.3f um, spacing %.3f um, offset %.3f um, %s first" $name \
    [expr {$pitch / double($dbu)}] [expr {$width / double($dbu)}] [expr {$spacing / double($dbu)}] \
    [expr {$offset / double($dbu)}] [string tolower $first]]
}

# Half-pitch shift on the layer's own tracks, so the added straps keep the stock straps' phase to the tracks.
proc half_pitch {pitch layer_name} {
  set track [[$::tech findLayer $layer_name] getPitch]
  return [expr {round($pitch / 2.0 / $track) * $track}]
}

set m5_shift [half_pitch $m5_pitch M5]
set m6_shift [half_pitch $m6_pitch M6]

# Grow to whole pitches
proc grow {low high origin pitch pair} {
  set first [expr {int(floor(double($low - $origin) / $pitch))}]
  set last [expr {max(int(ceil(double($high - $origin) / $pitch)), $first + 1)}]
  return [list [expr {$origin + $first * $pitch}] [expr {$origin + $last * $pitch + $pair}]]
}

lassign $hot hot_x0 hot_y0 hot_x1 hot_y1
lassign [grow $hot_x0 $hot_x1 [expr {[$core xMin] + $m5_offset}] $m5_pitch [expr {$m5_width + $m5_spacing}]] region_x0 region_x1
lassign [grow $hot_y0 $hot_y1 [expr {[$core yMin] + $m6_offset}] $m6_pitch [expr {$m6_width + $m6_spacing}]] region_y0 region_y1
set region_x0 [expr {max($region_x0, [$core xMin])}]
set region_y0 [expr {max($region_y0, [$core yMin])}]
set region_x1 [expr {min($region_x1, [$core xMax])}]
set region_y1 [expr {min($region_y1, [$core yMax])}]
puts [format "hot region %.3f %.3f %.3f %.3f um, grown to %.3f %.3f %.3f %.3f um" \
  {*}[lmap value [list {*}$hot $region_x0 $region_y0 $region_x1 $region_y1] {expr {$value / double($dbu)}}]]

# Temporary obstructions
set blockages {}

proc block_box {layer x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    lappend ::blockages [odb::dbObstruction_create $::block $layer $x0 $y0 $x1 $y1]
  }
}

# Fence outside the region, one stock strap width past its edge straps.
set margin [expr {max($m5_width, $m6_width) + [um 0.2]}]
set fence_x0 [expr {$region_x0 - $margin}]
set fence_y0 [expr {$region_y0 - $margin}]
set fence_x1 [expr {$region_x1 + $margin}]
set fence_y1 [expr {$region_y1 + $margin}]
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  block_box $layer [$die xMin] [$die yMin] [$die xMax] $fence_y0
  block_box $layer [$die xMin] $fence_y1 [$die xMax] [$die yMax]
  block_box $layer [$die xMin] $fence_y0 $fence_x0 $fence_y1
  block_box $layer $fence_x1 $fence_y0 [$die xMax] $fence_y1
}

# Signal wires as obstructions. pdngen sees only special wiring, so every signal
# shape inside the fence goes in as a blockage. M3 and M4 shapes are grown in x and y,
# since pdngen tests the via stack only by the bare crossing of rail and strap (0.12 by
# 0.018 um), while its landing pads and cuts need spacing beyond it. On M3 that includes
# the end-of-line keep-out of a signal wire that ends above a pad (31 nm ahead, and the
# pad reaches 8 nm past the rail).
# M5 and M6 shapes are grown along the straps only. pdngen keeps the straps' sides a
# spacing away from them but may end a strap as close as 19 nm to a signal shape, while
# a strap this wide needs 72 nm to anything (the spacing table's wide row). On M6 it
# also keeps an M5 crossing that the cut clears only in part, and trims the strap to
# that crossing's far edge, so the M6 growth adds the 0.12 um of an M5 strap.
set clearance [dict create M3 [list [um 0.005] [um 0.039]] M4 [list [um 0.035] [um 0.035]] \
  M5 [list 0 [um 0.072]] M6 [list [um 0.192] 0]]

proc block_shape {layer_name x0 y0 x1 y1} {
  if {![dict exists $::clearance $layer_name]} {
    return
  }
  if {$x1 < $::fence_x0 || $x0 > $::fence_x1 || $y1 < $::fence_y0 || $y0 > $::fence_y1} {
    return
  }
  lassign [dict get $::clearance $layer_name] grow_x grow_y
  block_box [$::tech findLayer $layer_name] [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          block_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        block_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# The path iterator skips the router's patches, so they are read from a DEF of the input.
set input_def [file join $output_folder input.def]
write_def $input_def
set channel [open $input_def]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  }
  if {$in_nets && [regexp {(M\d+) \( (-?\d+) (-?\d+)[^)]*\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> name x y dx0 dy0 dx1 dy1]} {
    block_shape $name [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
  }
}
close $channel
file delete $input_def
puts "[llength $blockages] temporary blockages"

# Straps
set stock_wires {}
foreach name {VDD VSS} {
  lappend stock_wires {*}[[$block findNet $name] getSWires]
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name owner_straps -voltage_domains CORE
add_pdn_stripe -grid owner_straps -layer M5 -starts_with $m5_first -width [expr {$m5_width / double($dbu)}] \
  -spacing [expr {$m5_spacing / double($dbu)}] -pitch [expr {$m5_pitch / double($dbu)}] \
  -offset [expr {($m5_offset + $m5_shift) % $m5_pitch / double($dbu)}]
add_pdn_stripe -grid owner_straps -layer M6 -starts_with $m6_first -width [expr {$m6_width / double($dbu)}] \
  -spacing [expr {$m6_spacing / double($dbu)}] -pitch [expr {$m6_pitch / double($dbu)}] \
  -offset [expr {($m6_offset + $m6_shift) % $m6_pitch / double($dbu)}]
add_pdn_connect -grid owner_straps -layers {M2 M5}
add_pdn_connect -grid owner_straps -layers {M5 M6}
pdngen -dont_add_pins -failed_via_report [file join $output_folder failed_vias.rpt]

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Shapes added
set added [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    if {$swire in $stock_wires} {
      continue
    }
    if {[$swire getWireType] != "ROUTED"} {
      error "pdngen wrote a [$swire getWireType] wire on $name"
    }
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        dict incr added "$name [[$via getBottomLayer] getName]-[[$via getTopLayer] getName] vias"
      } else {
        dict incr added "$name [[$box getTechLayer] getName] [string tolower [$box getWireShapeType]]"
      }
    }
  }
}
if {[dict size $added] == 0} {
  error "no strap fits in the region"
}
dict for {item count} $added {
  puts "added $item: $count"
}

write_db [file join $output_folder baseline.odb]
write_def [file join $output_folder baseline.def]
