set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(OWN_LAYOUT)

# the kit has one set of extraction rules, so every corner reads this file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OWN_SPEF)
