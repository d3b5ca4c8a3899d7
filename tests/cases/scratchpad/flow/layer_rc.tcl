# Extracted wire capacitance and routed length per layer of each signal net, for layer_rc.py
foreach lib $::env(LAYER_RC_LIBS) { read_liberty $lib }
read_db $::env(LAYER_RC_ODB)
read_spef $::env(LAYER_RC_SPEF)

set layers {M2 M3 M4 M5 M6 M7}
set tech [ord::get_db_tech]
set out [open $::env(LAYER_RC_OUT) w]
puts $out "net,capacitance_ff,[join $layers ,]"
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} { continue }
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row [list [get_full_name $net] [format %.6f [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]]
  foreach layer $layers {
    lappend row [ord::dbu_to_microns [lindex $lengths [[$tech findLayer $layer] getNumber]]]
  }
  puts $out [join $row ,]
}
close $out
