# Global routing again in full, last in its stage, so that detailed routing follows a pass that ends without overflow.
# The flow's incremental passes after repair end with congestion and take the nets that the repair and legalisation
# touched around it: after them the estimate read -219.4 ps (an OR4x1 then drove 51.6 fF for a 74 um span), where the
# repair had ended at -58.8 ps; routed again in full with the first pass's settings, it read -61.2 ps with no overflow
# (run record "Scratchpad laid out with resistance-aware global routing", section "Routed again after the repair").
set scratchpad_res_aware [expr {$::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_full_reroute.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) {*}$scratchpad_res_aware
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
