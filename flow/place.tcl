source flow/settings.tcl
source flow/checks.tcl
source flow/kit.tcl
read_db $build/05_stitch.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the tree will clock the memories early to buy hold at their inputs, so
# repair sees that advance on their clock pins already
set_clock_latency -$macro_clock_advance [get_pins *u_macro/clk]

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# reports at the slow corner with estimated wires and ideal clocks
estimate_parasitics -placement
check_constrained
check_supplies
check_macros
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_design_area >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 30 -format end > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $build/06_place.odb
write_def $build/06_place.def
write_verilog $build/06_place.v
