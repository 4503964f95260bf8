source flow/settings.tcl
source flow/checks.tcl
source flow/kit.tcl
read_db $build/04_global.odb
source flow/scan_chains.tcl
source flow/spare_list.tcl

# spare flops join the gated clock beneath their group
spare_clocks

# chains by clock gate and location
scan_stitch [scan_order [scan_flops]] $build/scan_chains.txt
global_connect
spare_list_write $build/spares.txt $build/scan_chains.txt

read_constraints constraints/func.sdc
check_constrained
check_supplies
check_macros

write_db $build/05_stitch.odb
