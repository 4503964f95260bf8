source flow/settings.tcl
set_thread_count 6

# libraries and modes
# both modes at SS and FF, so that hold repair also sees shift, where one
# tester clock drives both tree clocks
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $build/06_place.odb
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene ss -mode func -liberty $slow_libs
define_scene ff -mode func -liberty $fast_libs
define_scene shift_ss -mode shift -liberty $slow_libs
define_scene shift_ff -mode shift -liberty $fast_libs
set_mode func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M5-M7

# the router's own steps (tools/)
source $::env(CTS_HOOK)

# output port buffers
# the inputs have theirs from placement
buffer_ports -outputs
detailed_placement

# the tree builder would put the memories on a macro tree of their own,
# balanced far from their registers, so they come off the clock here and
# get an early tap once the register tree stands
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend memories [$inst getName]
  }
}

# clock gates
# each gate stands at the centroid of its loads, and a gate whose registers
# lie in two clusters more than 60 um and one and a half times their spread
# apart gets a copy for the far one. The two host bus stage gates stand
# together halfway between their fences instead. The copies are written
# down, so that the ECO stage's target netlist can carry them.
source flow/clock_balance.tcl
source flow/clock_gates.tcl
set fence_pairs [fence_gates]
set fence_gate_names [lmap pair $fence_pairs {[lindex $pair 1] getName}]
puts "fence gates: $fence_gate_names at [pair_fence_gates $fence_pairs]"
lassign [place_clock_gates 60 8 $fence_gate_names] moved copies
foreach gate $moved {
  puts [format "gate %s: %d loads, moved %s um" {*}$gate]
}
set file [open $build/gate_copies.txt w]
foreach copy $copies {
  lassign $copy name original loads apart registers
  puts "gate copy $name: $registers registers behind [llength $loads] loads, clusters $apart um apart"
  puts $file [list $name $original {*}$loads]
}
close $file
set port_gate_loads [port_gates {clk clk_ring scan_* rst_*}]
detailed_placement

# the tree builder moves gates toward their registers (31 gates by up to
# 90 um, the stage gates back into their fences), so the stage gates are
# fixed where they stand
foreach pair $fence_pairs {
  [lindex $pair 1] setPlacementStatus FIRM
}

# register trees
# an aim of 55 ps gave 79 ps at SS on routed wires against the 80 ps limit
set tree_buffer BUFx12f_ASAP7_75t_L
set max_skew 40
set slew_aim 45
build_clock_trees $tree_buffer $max_skew $slew_aim

# clk pin buffer
# with the register gates the builder puts the root buffer at the middle of
# its loads, about 84 um into the core, where the wire from the pin would be
# the block's input load at the top; a buffer beside the pin drives that wire
set port [$block findBTerm clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set roots [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]
if {[llength $roots] != 1} {
  error "clk drives [llength $roots] cells, not one root buffer"
}
set root_input [get_pins -of_objects [get_cells [[lindex $roots 0] getName]] -filter "direction==input"]
set dbu [$block getDefUnits]
set pin_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]]
insert_buffer -buffer_cell $tree_buffer -load_pins $root_input -location $pin_place -buffer_name clock_pin_buffer -net_name clock_pin_net
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# host bus stage gates on one net, balanced together
puts [balance_fence_gates $fence_pairs BUFx2_ASAP7_75t_L 5 12]

# port gates at the mean arrival
foreach gate $port_gate_loads {
  lassign $gate name taking registers
  set scenes [expr {$name in $fence_gate_names ? "ff" : "ss ff"}]
  puts "[balance_port_gate $name BUFx2_ASAP7_75t_L 4 8 $scenes], $taking of them on ports"
}

# the parity columns' product and bypass gates at the mean arrival too:
# their registers reach the m1 port but are not most of a port gate's, and
# with the spares in the trees the product registers of column 1 stood
# 23.9 ps after the mean of the port registers at SS, over the 21.7 ps goal
foreach gate [clock_gates_by_depth] {
  set name [$gate getName]
  if {![string match {g_column*u_product_gate*} $name] && ![string match {g_column*u_bypass_gate*} $name]} continue
  if {![llength [gate_registers $gate]]} continue
  puts "[balance_port_gate $name BUFx2_ASAP7_75t_L 4 8], a column's port registers"
}

# ring tree delayed to the core tree
puts [balance_ring_clock placement]

# ungated nets of the clk tree, from its root buffer to the clock gates
set ungated {}
set front [get_nets clk]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $load]
      if {![string match BUF* [get_property $inst ref_name]]} continue
      set output [get_pins -of_objects $inst -filter "direction==output"]
      lappend ungated [list $output [location $output] [clock_arrival $output ff]]
      lappend next [get_nets -of_objects $output]
    }
  }
  set front $next
}

# memory taps
# each memory clock pin is fed from the nearest ungated tree net that is
# early enough, through repeaters every 60 um and delay buffers at the pin,
# until it sits 50 ps at FF before the registers that feed it. The fakeram
# inputs need that much hold at every corner.
set memory_early 50.0
set driver_cell BUFx12f_ASAP7_75t_L
set pin_driver_cell BUFx8_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set repeater_reach 60.0
set taps {}
foreach name $memories {
  set memory [get_cells $name]
  set clock_pin [get_pins -of_objects $memory -filter "name==clk"]
  set registers {}
  foreach start [get_fanin -to [get_pins -of_objects $memory -filter "direction==input"] -startpoints_only] {
    if {[get_property $start is_register_clock] && ![string match fakeram* [get_property [get_cells -of_objects $start] ref_name]]} {
      lappend registers $start
    }
  }
  set target [expr {[mean_arrival $registers ff] - $memory_early}]

  set box [[$block findInst $name] getBBox]
  set dbu [$block getDefUnits]
  set pin [location $clock_pin]
  if {[lindex $pin 0] - [$box xMin] / double($dbu) < [$box xMax] / double($dbu) - [lindex $pin 0]} {
    set beside [list [expr {[$box xMin] / double($dbu) - 2.5}] [lindex $pin 1]]
  } else {
    set beside [list [expr {[$box xMax] / double($dbu) + 2.5}] [lindex $pin 1]]
  }

  set candidates {}
  foreach net $ungated {
    lassign $net output place arrival
    if {$arrival < $target - 20} {
      lappend candidates [list [distance $place $beside] $output $place $arrival]
    }
  }
  set kept 0
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    lassign $candidate length output place
    start_trial
    connect_pin [get_full_name [get_nets -of_objects $output]] [get_full_name $clock_pin]
    set stops [expr {max(1, int(ceil($length / $repeater_reach)))}]
    set made {}
    for {set i 1} {$i <= $stops} {incr i} {
      set x [expr {[lindex $place 0] + $i * ([lindex $beside 0] - [lindex $place 0]) / $stops}]
      set y [expr {[lindex $place 1] + $i * ([lindex $beside 1] - [lindex $place 1]) / $stops}]
      set cell [expr {$i == $stops ? $pin_driver_cell : $driver_cell}]
      set last [insert_buffer -buffer_cell $cell -load_pins $clock_pin -location [list $x $y] -buffer_name memory_clock -net_name memory_clock]
      lappend made $last
    }
    estimate_parasitics -placement
    set arrival [clock_arrival $clock_pin ff]
    while {$arrival < $target - 8 && [llength $made] < 16} {
      set input [get_pins -of_objects [get_cells [$last getName]] -filter "direction==input"]
      lappend made [insert_buffer -buffer_cell $delay_cell -load_pins $input -location $beside -buffer_name memory_clock -net_name memory_clock]
      estimate_parasitics -placement
      set arrival [clock_arrival $clock_pin ff]
    }
    if {$arrival < $target + 12} {
      keep_trial
      set kept 1
      break
    }
    undo_trial
  }
  if {!$kept} {
    error "no tap puts $name within 12 ps of its target"
  }
  lappend taps [list $name $registers [llength $made] [get_full_name [lindex $candidate 1]]]
}

# tap cells and nets stay as built
set tap_cells [get_cells memory_clock*]
set_dont_touch $tap_cells
foreach cell $tap_cells {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
}

# scan chains by leaf
# with the tree built, each flop's leaf buffer is known, and the chains are
# stitched again so that neighbours in a chain share as much of the tree as
# they can
source flow/scan_chains.tcl
scan_unstitch
scan_stitch [scan_order [scan_flops]] $build/scan_chains.txt
global_connect

# port budgets from the mean clock arrival
set ::clock_tree_built 1
foreach mode {shift func} {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# the gates stay where the tree was built for them, so that no repair
# lengthens the wires above the tree. The fence gates, fixed since the
# tree, are legalized with the rest first, since the balance may have
# sized them wider than the gap beside them.
foreach pair $fence_pairs {
  [lindex $pair 1] setPlacementStatus PLACED
}
detailed_placement
foreach cell [get_cells -hierarchical * -filter "is_clock_gate==1"] {
  [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus FIRM
}

# repair at both corners
estimate_parasitics -placement
repair_design
# sign-off reads setup about 6 ps below the flow's extraction, so the
# repairs keep 50 ps for the +40 ps aim
repair_timing -setup -setup_margin 50
# the placement estimate puts capture 4 ps further after launch than the
# routed layout does, so no margin is kept here. The kit's delay cells,
# barred elsewhere with the other weak cells, give one cell where a port
# bit needs some 30 ps at FF, four or five buffers.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0 -setup_margin 50
set_dont_use $delay_cells
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/cts_constrained.txt
set summary [open $reports/cts_memories.txt w]
puts $summary [format "%-58s %8s %8s %8s %8s %7s  %s" memory regs_ff mem_ff regs_ss mem_ss buffers source]
foreach tap $taps {
  lassign $tap name registers buffers source
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "name==clk"]
  puts $summary [format "%-58s %8.1f %8.1f %8.1f %8.1f %7d  %s" $name \
    [mean_arrival $registers ff] [clock_arrival $clock_pin ff] \
    [mean_arrival $registers ss] [clock_arrival $clock_pin ss] $buffers $source]
}
close $summary
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
with_output_to_variable clock_text {
  foreach scene {ss ff} {
    puts "scene $scene"
    set arrivals [lmap pin $sinks {clock_arrival $pin $scene}]
    puts [format "clk registers: %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" [llength $sinks] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $sinks $scene] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
  }
}
set file [open $reports/cts_clock.txt w]
puts $file $clock_text
close $file
with_output_to_variable slack_text {
  foreach scene {ss ff shift_ss shift_ff} {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format slack_only -digits 1
    report_checks -path_delay min -scenes $scene -format slack_only -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_design_area
}
set file [open $reports/cts_slack.txt w]
puts $file $slack_text
close $file
report_checks -path_delay max -scenes ss -path_group clk -group_path_count 5 -fields {cap slew fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes ff -path_group clk -group_path_count 5 -fields {cap slew fanout} -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $build/07_cts.odb
