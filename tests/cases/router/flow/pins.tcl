# Signal pins at the places of the kept floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source [open $::env(ROUTER_KEPT_PINS)]
set placed {}
while {[gets $source line] >= 0} {
  lassign $line name layer_name x0 y0 x1 y1
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "pins: kept pin $name is no port of [$block getName]" }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "pins: no layer $layer_name for $name" }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  # FIRM, so that the pin placer of the place stage leaves them where they are
  $pin setPlacementStatus FIRM
  dict set placed $name 1
}
close $source

foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$term getName]]} { error "pins: port [$term getName] has no kept pin" }
}
puts "pins: [dict size $placed] ports on their kept pins"
