source flow/settings.tcl
source flow/checks.tcl
source flow/kit.tcl
read_db $build/03_spares.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
check_supplies
check_macros

write_db $build/04_global.odb
