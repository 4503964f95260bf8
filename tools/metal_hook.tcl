# Sourced by flow/metal_edits.tcl when the make include sets METAL_HOOK to
# this file. laypnr's update_netlist computes the functional patch on a
# scratch copy of the database, and the metal stage maps what it adds onto
# spare cells with OpenROAD's own commands.

# takes the design to the new netlist and returns the count of nets with
# other pins; new cells get a place near their loads, not a legal one
proc metal_netlist_update {netlist} {
  return [update_netlist $netlist]
}
