source flow/settings.tcl
set_thread_count 6

# libraries and modes
# both modes at SS and FF, so that hold repair also sees shift, where one
# tester clock drives both tree clocks
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $build/08_global_route.odb
set ::clock_tree_built 1
foreach mode {shift func} {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
define_scene ss -mode func -liberty $slow_libs
define_scene ff -mode func -liberty $fast_libs
define_scene shift_ss -mode shift -liberty $slow_libs
define_scene shift_ff -mode shift -liberty $fast_libs
set_mode func
source $platform/setRC.tcl
source $::env(ROUTE_HOOK)
use_extraction_rules $platform/rcx_patterns.rules
set_dont_use $dont_use

# routing
set reports $build/reports
file mkdir $reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt
set markers [route_finish]
set faults [wiring_faults]

# a net left with a ring or an open loses its wire and is routed again
if {$faults} {
  set block [ord::get_db_block]
  set rerouted {}
  foreach name [wiring_fault_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ni $rerouted && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $name
    }
  }
  puts "routed again: $rerouted"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt
  set markers [route_finish]
  set faults [wiring_faults]
}
check_placement

# extraction drops the router's patches, so the database is written first
write_db $build/09_detail_route.odb

# reports
extract_for_timing
with_output_to_variable route_text {
  puts "router markers: $markers"
  puts "wiring faults: $faults"
  foreach scene {ss ff shift_ss shift_ff} {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format slack_only -digits 1
    report_checks -path_delay min -scenes $scene -format slack_only -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_design_area
}
set file [open $reports/route_slack.txt w]
puts $file $route_text
close $file
report_checks -path_delay max -scenes ss -path_group clk -group_path_count 5 -fields {cap slew fanout} -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -scenes ff -path_group clk -group_path_count 5 -fields {cap slew fanout} -digits 1 > $reports/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
