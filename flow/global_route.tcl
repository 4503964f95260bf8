source flow/settings.tcl
set_thread_count 6

# libraries and modes
# both modes at SS and FF, so that hold repair also sees shift, where one
# tester clock drives both tree clocks
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $build/07_cts.odb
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
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M5-M7

# layer adjustments
# the crowding sits in the accumulator lane channels and at the staging
# pins, where the memories take M1 to M4 and every pin enters on M4, so the
# horizontal M4 and M6 keep nearly all their tracks and M2 and M3 keep room
# for pin access
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

set reports $build/reports
file mkdir $reports
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

# a few gcell edges over capacity are left to the detailed router, more
# mean the layout has to change
set congested 0
if {[file exists $reports/congestion.rpt]} {
  set file [open $reports/congestion.rpt]
  set congested [regexp -all {violation type} [read $file]]
  close $file
}
puts "global route: $congested gcell edges over capacity"
if {$congested > 20} {
  error "global route leaves $congested gcell edges over capacity"
}

# repair on global routes
# hold is left to the repair after routing, since the global route estimate
# puts capture 8 to 16 ps further after launch than the routed layout does
global_route -start_incremental
estimate_parasitics -global_routing

# slow tree nets
# the global route estimate came within a few ps of sign-off's extraction
# on most tree nets, so buffers driving nets over 64 ps here are made
# stronger
source flow/clock_balance.tcl
source flow/clock_gates.tcl
foreach net [strengthen_slow_tree_nets 64 BUFx24_ASAP7_75t_L] {
  puts [format "tree net %s: %s ps at SS, driven by a stronger buffer" {*}$net]
}
estimate_parasitics -global_routing

# electrical repair with scan_en free
# both modes hold scan_en constant, and a constant net shows no slew, so
# its buffer tree would go unrepaired although the pin does switch
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design
foreach mode {shift func} value {1 0} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func
repair_timing -setup -setup_margin 50
detailed_placement
global_route -end_incremental
check_placement

# row fill
# decap and filler cells go in before detailed routing, which then works
# around their first metal; placed after it they can break the spacing to
# wires already drawn
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

# reports
estimate_parasitics -global_routing
with_output_to_variable slack_text {
  puts "gcell edges over capacity: $congested"
  foreach scene {ss ff shift_ss shift_ff} {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format slack_only -digits 1
    report_checks -path_delay min -scenes $scene -format slack_only -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_design_area
}
set file [open $reports/global_route_slack.txt w]
puts $file $slack_text
close $file
report_checks -path_delay max -scenes ss -path_group clk -group_path_count 5 -fields {cap slew fanout} -digits 1 > $reports/global_route_setup_paths.txt
report_checks -path_delay min -scenes ff -path_group clk -group_path_count 5 -fields {cap slew fanout} -digits 1 > $reports/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt

write_db $build/08_global_route.odb
