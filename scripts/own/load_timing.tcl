set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(OWN_CORNER)

# libraries of the corner, every flavour
# the memory views are typical only and serve every corner
foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
  foreach flavour {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$version.lib[expr {$group eq "SEQ" ? "" : ".gz"}]
  }
}
foreach lib {fakeram_256x128.lib fakeram7_64x256.lib} {
  read_liberty $platform/lib/NLDM/$lib
}

# final netlist, parasitics and constraints
read_verilog $::env(OWN_NETLIST)
link_design riobamba_ece
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
