source flow/settings.tcl
source flow/kit.tcl
set_thread_count 6
read_db $build/10_eco.odb
source $::env(ROUTE_HOOK)

check_placement
set faults [list_wiring_faults]
puts "finish: $faults wiring faults"

source flow/scan_chains.tcl
source flow/spare_list.tcl
spare_list_write $build/spares.txt $build/scan_chains.txt

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
