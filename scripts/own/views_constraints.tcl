set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)

# libraries of the corner, every flavour
foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
  foreach flavour {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$version.lib[expr {$group eq "SEQ" ? "" : ".gz"}]
  }
}
foreach lib {fakeram_256x128.lib fakeram7_64x256.lib} {
  read_liberty $platform/lib/NLDM/$lib
}

# the view alone, as the top reads it, written back one port a line
read_verilog $::env(VIEWS_NETLIST)
link_design riobamba_ece
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 3 $::env(VIEWS_WRITTEN)
puts "written $::env(VIEWS_WRITTEN)"
