# The tree's root nets lose their non-default rules before global routing. The feed's M7 bars over the banks leave a
# few dozen gcells short of vertical tracks whatever is routed, and global routing would otherwise take those rules
# off one net at a time, each after thirty more iterations, in every incremental pass.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "grt_pre: [$net getName] routes without its rule [[$net getNonDefaultRule] getName]"
    $net setNonDefaultRule NULL
  }
}

# The layers' derating for global routing (set at floorplan from the platform's quarter), from the block's settings.
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCRATCHPAD_GRT_ADJUSTMENT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grt_pre: $name is not set"
  }
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(SCRATCHPAD_GRT_ADJUSTMENT)
puts "grt_pre: layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) derated by $::env(SCRATCHPAD_GRT_ADJUSTMENT)"
