# Sourced by flow/eco_apply.tcl when the make include sets ECO_HOOK to this
# file. laypnr computes the functional patch itself: update_netlist pairs
# registers, ports and memories by name and the logic before them by
# function, and keeps every cell whose signal still serves. follow_edits
# then places the new cells and routes the nets whose pins changed.

# opens the session of edits, then takes the design to the new netlist
proc eco_netlist_update {netlist} {
  follow_edits
  return [update_netlist $netlist]
}

# places the new cells among the fixed ones and routes the changed nets
proc eco_route_changes {route_args} {
  set result [follow_edits -detailed -route_args $route_args]
  global_route -end_incremental
  return $result
}

# repairs the paths that the change made miss, in every scene, on extracted
# parasitics; ends that already meet the margin are left as they are
proc eco_repair {route_args hold_margin} {
  repair_routed_timing -rounds 2 -hold_margin $hold_margin -hold_args {-hold_missed_only} -route_args $route_args
}

# mends the router's markers and counts wiring faults
proc eco_finish_route {} {
  set markers [finish_route]
  set faults [check_wiring -verbose]
  return [list $markers $faults]
}
