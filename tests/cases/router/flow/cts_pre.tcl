# The tree builder puts macros on a tree of their own, clocked well before the registers. Their clock pins are taken
# off here and hung on the register tree once it is built.
set ::router_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_register_clock]} continue
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    dict set ::router_macro_clocks [$inst getName] [list [[$term getMTerm] getName] [$net getName]]
    $term disconnect
  }
}
puts "cts: [dict size $::router_macro_clocks] macro clock pins taken off the tree builder"
