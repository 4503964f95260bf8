# Sourced by the stages that follow detailed routing (flow/detail_route.tcl,
# flow/eco.tcl, flow/finish.tcl, flow/views.tcl and flow/eco_apply.tcl) when
# the make include sets ROUTE_HOOK to this file.

# extraction
# laypnr takes the rules file once, and its extract_parasitics hands the
# result to the timer with -for_timing, where OpenROAD would need
# write_spef and read_spef
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# router markers
# returns the count that is left after the mending
proc route_finish {} {
  return [finish_route]
}

# wiring faults by metal alone
# without -verbose only the first 20 faults are printed
proc wiring_faults {} {
  return [check_wiring]
}

proc list_wiring_faults {} {
  return [check_wiring -verbose]
}

# nets with a fault, in the order of the full list, whose lines give the
# fault, the net and its layer
proc wiring_fault_nets {} {
  with_output_to_variable text {check_wiring -verbose}
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ (\S+) M\d+ } $line -> name]} {
      lappend nets $name
    }
  }
  return $nets
}

# repair on extracted wires
# hold is taken up only at the ends that miss the margin, so paths that
# already meet it keep their cells
proc repair_routed {rounds hold_margin} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin -hold_args -hold_missed_only
}
