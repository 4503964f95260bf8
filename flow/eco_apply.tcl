source flow/settings.tcl
set base $build
set build $::env(ECO_BUILD)
set_thread_count 8

# libraries and modes, as in the base's repair pass
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $base/final.odb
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

# the place and route tool's own commands for the netlist update, the
# routing of the changed nets, repair and the mending of router markers
# come from the hook that the make include names (tools/)
if {![info exists ::env(ECO_HOOK)] || $::env(ECO_HOOK) eq ""} {
  error "eco: ECO_HOOK names no script"
}
source $::env(ECO_HOOK)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# base cells
# every cell of the base but fill is fixed where it stands, so that only
# the new cells are placed
proc is_fill {inst} {
  string match {[FD][IE][LC]*} [[$inst getMaster] getName]
}

set base_places {}
set base_fill {}
set held {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend base_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# timing before the change, on the router's extraction
extract_for_timing
proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 1}
  regexp {worst slack \S+ (\S+)} $text -> slack
  return $slack
}
set setup_before [worst_slack max]
set hold_before [worst_slack min]

# netlist update
# registers, ports and memories take the signals of the new netlist; cells
# whose signal still serves stay, and new cells come beside their loads
set changed_nets [eco_netlist_update $build/eco_target.v]

# new flops hang from the clock leaf and scan enable net of the flop that
# they follow in their chain, which clocks the same unit
set previous ""
set chain_file [open $build/scan_chains.txt]
set new_flops {}
while {[gets $chain_file line] >= 0} {
  regexp {^(\S+) (\S+) (\S+)$} $line -> chain root name
  if {$root eq "lockup"} {
    set previous ""
    continue
  }
  if {![dict exists $base_places $name]} {
    if {$previous eq ""} {
      error "eco: new flop $name has no flop ahead of it in its chain"
    }
    set anchor [$block findInst $previous]
    set flop [$block findInst $name]
    foreach pin {CLK SE} {
      set net [[$anchor findITerm $pin] getNet]
      [$flop findITerm $pin] connect $net
    }
    $flop setLocation {*}[$anchor getLocation]
    lappend new_flops $name
  }
  set previous $name
}
close $chain_file

# place and route the change
# fillers give way where a new cell needs room
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
set result [eco_route_changes $route_args]
puts "eco: placed and routed, $result"

# repair of the touched paths in both modes at both corners
# only ends that miss the margin are taken up, so that paths of the base
# keep their cells
eco_repair $route_args 5

# the base's cells return to their plain placed state, and the spares,
# which the flow fixed, stay fixed
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# the base's fill returns wherever no new cell stands, and the rest of
# the gaps get fill of their own
set taken {}
foreach inst [$block getInsts] {
  if {[is_fill $inst] || [dict exists $base_places [$inst getName]]} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set db [ord::get_db]
set restored 0
foreach fill $base_fill {
  lassign $fill name master x y orient
  set cell [$db findMaster $master]
  set x1 [expr {$x + [$cell getWidth]}]
  set y1 [expr {$y + [$cell getHeight]}]
  set clear 1
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set clear 0
      break
    }
  }
  if {!$clear || [$block findInst $name] ne "NULL"} continue
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: [llength $base_fill] fill cells of the base, $restored put back"
filler_placement -prefix ECO_FILL_ {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
lassign [eco_finish_route] markers faults
check_placement

# what changed against the base
set added {}
set moved {}
set resized {}
set seen {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $base_places $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $base_places $name] x y orient master
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
}
set removed {}
dict for {name place} $base_places {
  if {![dict exists $seen $name]} {
    lappend removed "$name [lindex $place 3]"
  }
}

extract_for_timing
set file [open $reports/eco_apply.txt w]
puts $file "eco: nets with other pins after the netlist update $changed_nets"
puts $file "eco: cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
puts $file "eco: router markers $markers, wiring faults $faults"
puts $file "eco: setup $setup_before -> [worst_slack max], hold $hold_before -> [worst_slack min] (router's extraction, both modes at both corners)"
foreach line $added {
  set inst [$block findInst [lindex $line 0]]
  puts $file "added $line at [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}
foreach line $removed {
  puts $file "removed $line"
}
foreach line $resized {
  puts $file "resized $line"
}
foreach line $moved {
  puts $file "moved $line"
}
close $file
if {[llength $moved]} {
  error "eco: [llength $moved] cells of the base moved"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
