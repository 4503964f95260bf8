# the ECO's netlist update applied to the base's own netlist: a routed
# database that takes on the netlist that it was built from must keep
# every cell and net
source flow/settings.tcl
set_thread_count 4
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/final.odb
source $::env(ECO_HOOK)

# fill leaves with the session of edits and is not counted
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {[FD][IE][LC]*} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set cells [cell_count]
set changed [eco_netlist_update $::env(ECO_BUILD)/eco_target.v]
set after [cell_count]
puts "eco null update: $changed nets with other pins, $cells cells before and $after after, fill aside"
if {$changed != 0 || $cells != $after} {
  error "eco null update: the base's own netlist changed the routed database"
}
