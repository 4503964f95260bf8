source flow/settings.tcl
set_thread_count 6

# libraries and modes
# both modes at SS and FF, so that hold repair also sees shift, where one
# tester clock drives both tree clocks
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $build/09_detail_route.odb
source $platform/setRC.tcl
source $::env(ROUTE_HOOK)
use_extraction_rules $platform/rcx_patterns.rules
set_dont_use $dont_use

# the port budgets count from a register at the mean clock arrival, which
# the constraints pick when they are read, so the wires are extracted
# first. Read on bare wires, the pick left the host bus input hold 3 to
# 8 ps better on the flow's extraction than on sign-off's.
set parasitics [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : ""}]
if {$parasitics ne ""} {
  read_spef $parasitics/SS.spef
} else {
  extract_for_timing
}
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

# parasitics of the scenes
# a sign-off run's own extraction is taken where its folder is given, and
# the router's extraction otherwise
if {$parasitics ne ""} {
  read_spef -corner ss $parasitics/SS.spef
  read_spef -corner ff $parasitics/FF.spef
  set source "sign-off parasitics in $parasitics"
} else {
  extract_for_timing
  set source "own extraction"
}

proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  regexp {worst slack \S+ (\S+)} $text -> slack
  return $slack
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  regexp -all {VIOLATED} $text
}

# hold is repaired here to a margin of 10 ps on extracted wires, only at the
# ends that miss it. On the release 1.6 layout the flow's extraction read
# hold at FF at most 7.05 ps better than sign-off's at the host bus inputs
# and 9.50 ps at any register, with the constraints read after extraction.
set hold_margin 10
set setup_before [worst_slack max]
set hold_before [worst_slack min]
set limits_before [limit_violations]
set reports $build/reports
file mkdir $reports

# a clean design is passed on as it is, because a new extraction would
# drop the router's patches from a database written after it
if {$setup_before >= 0 && $hold_before >= $hold_margin && $limits_before == 0} {
  file copy -force $build/09_detail_route.odb $build/10_eco.odb
  file mtime $build/10_eco.odb [clock seconds]
  set file [open $reports/eco.txt w]
  puts $file "eco: nothing to repair by $source (setup $setup_before, hold $hold_before, limit violations $limits_before)"
  close $file
  exit
}

# repair round
remove_fillers
repair_routed 2 $hold_margin
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt
set markers [route_finish]
check_placement
write_db $build/10_eco.odb

extract_for_timing
set file [open $reports/eco.txt w]
puts $file "eco: repaired by $source"
puts $file "setup [format %.1f $setup_before] -> [format %.1f [worst_slack max]]"
puts $file "hold [format %.1f $hold_before] -> [format %.1f [worst_slack min]]"
puts $file "limit violations $limits_before -> [limit_violations]"
puts $file "router markers $markers"
close $file
