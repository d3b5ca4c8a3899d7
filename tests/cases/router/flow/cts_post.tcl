# Macro clock pins onto the nearest leaf of their clock's register tree
set block [ord::get_db_block]
proc router_leaves {net} {
  set leaves {}
  set ends 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend leaves {*}[router_leaves [$out getNet]] }
      }
    } else {
      incr ends
    }
  }
  if {$ends} { lappend leaves $net }
  return $leaves
}

dict for {name entry} $::router_macro_clocks {
  lassign $entry pin_name net_name
  set inst [$block findInst $name]
  set term [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$term getAvgXY] found x y
  set best ""
  foreach leaf [router_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no leaf of $net_name's tree for $name/$pin_name" }
  $term connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" $name $pin_name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(ROUTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
