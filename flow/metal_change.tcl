source flow/settings.tcl
set base $build
set build $::env(METAL_BUILD)
set limit $::env(METAL_SPARE_DISTANCE_UM)
set flop_limit $::env(METAL_SPARE_FLOP_DISTANCE_UM)
set_thread_count 4

set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $base/final.odb
source $::env(ROUTE_HOOK)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# base cells as they stand
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# spare list of the base
set groups {}
set spares {}
set spare_clocks {}
set file [open $base/spares.txt]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
  set fields [split $line " "]
  switch [lindex $fields 0] {
    group {
      dict set groups [lindex $fields 1] [lrange $fields 2 3]
    }
    cell {
      lassign $fields - name master group x y
      if {[$block findInst $name] eq "NULL"} {
        error "metal: spare $name of the list is not in the base layout"
      }
      dict set spares $name [list $master $group $x $y]
    }
    clock {
      dict set spare_clocks [lindex $fields 1] [lindex $fields 2]
    }
    pin - chain {}
    default {
      error "metal: unknown line in the spare list: $line"
    }
  }
}
close $file

# edits of the netlist update
set new_cells {}
set edit_nets {}
set disconnects {}
set left_cells {}
set file [open $build/edits.txt]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    cell {
      dict set new_cells [lindex $line 1] [lrange $line 2 4]
    }
    net {
      lappend edit_nets [lrange $line 1 3]
    }
    moved {
      lassign $line - name pin was now
      if {$now eq ""} {
        lappend disconnects [list $name $pin]
      }
    }
    removed {
      lappend left_cells [lindex $line 1]
    }
    summary - reach - gone {}
    default {
      error "metal: unknown line in the edits: [lindex $line 0]"
    }
  }
}
close $file
set report [open $reports/metal_change.txt w]
puts $report "metal: [dict size $new_cells] cells added by the netlist update, [llength $edit_nets] nets touched,\
  [llength $left_cells] cells that it removed stay in place"

# the clock gate net above a clock pin; the spare list names a gate by its
# cell or its output net
proc gate_net_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc is_flop {master} {
  regexp {^(SDF|DFF)} $master
}

# mapping
# scripts/spare_map.py picks a spare for each new cell from a request that
# gives the new cells, the spares with their state and the core rows: the
# nearest free spare of its kind, or of a kind that serves it with its other
# inputs tied, that keeps the reach of the free spares within the plan's
# bar. A new flop takes only a spare flop on its own clock gate. A new tie
# becomes the tie net of the nearest group
proc spare_is_free {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {[is_flop $master]} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_g*_zero [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set clock_of_new {}
foreach entry $edit_nets {
  lassign $entry name driver loads
  foreach load $loads {
    if {[llength $load] == 2 && [lindex $load 1] eq "CLK" && [dict exists $new_cells [lindex $load 0]]} {
      set net [$block findNet $name]
      set gate [expr {$net eq "NULL" ? $name : [gate_net_of $net]}]
      set gate_net [$block findNet $gate]
      if {$gate_net ne "NULL" && [$gate_net getFirstOutput] ne "NULL"} {
        lappend gate [[[$gate_net getFirstOutput] getInst] getName]
      }
      dict set clock_of_new [lindex $load 0] $gate
    }
  }
}

# the request
set tie_nets {}
set cell_entries {}
dict for {name entry} $new_cells {
  lassign $entry master x y
  if {[string match TIE* $master]} {
    set best ""
    dict for {group centre} $groups {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    set level [expr {[string match TIEHI* $master] ? "one" : "zero"}]
    dict set tie_nets $name ${best}_$level
    puts $report "metal: constant $name on ${best}_$level"
    continue
  }
  set clocks [expr {[dict exists $clock_of_new $name] ? [dict get $clock_of_new $name] : {}}]
  lappend cell_entries "{\"name\": [json_string $name], \"master\": [json_string $master], \"x\": $x, \"y\": $y,\
    \"clocks\": \[[join [lmap clock $clocks {json_string $clock}] {, }]\]}"
}
set dbu [$block getDbUnitsPerMicron]
set spare_entries {}
dict for {name entry} $spares {
  lassign $entry master group x y
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock [expr {[dict exists $spare_clocks $name] ? [dict get $spare_clocks $name] : ""}]
  lappend spare_entries "[json_string $name]: {\"master\": [json_string $master], \"group\": [json_string $group],\
    \"x\": $x, \"y\": $y, \"cx\": $centre_x, \"cy\": $centre_y, \"clock\": [json_string $clock],\
    \"free\": [expr {[spare_is_free $name $master] ? "true" : "false"}]}"
}
set row_entries {}
set row_bottom ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  lappend row_entries "\[[expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}],\
    [expr {[$box xMax] / double($dbu)}], $site_height\]"
  if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
    set row_bottom [$box yMin]
  }
}
set macro_entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_entries "\[[expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}],\
      [expr {[$box xMax] / double($dbu)}], [expr {[$box yMax] / double($dbu)}]\]"
  }
}
set file [open $build/spare_request.json w]
puts $file "{\"distance_um\": $limit, \"flop_distance_um\": $flop_limit,\
  \"reach_um\": $::env(METAL_SPARE_REACH_UM), \"port_row_reach_um\": $::env(METAL_SPARE_PORT_ROW_REACH_UM),\
  \"port_row_top\": [expr {$row_bottom / double($dbu) + $::env(METAL_SPARE_PORT_ROW_UM)}],\
  \"macro_halo\": $macro_halo, \"macro_top_halo\": $macro_top_halo,\
  \"cells\": \[[join $cell_entries {, }]\],\
  \"spares\": {[join $spare_entries {, }]},\
  \"rows\": \[[join $row_entries {, }]\],\
  \"macros\": \[[join $macro_entries {, }]\]}"
close $file
exec python3 scripts/spare_map.py $build/spare_request.json $build/spare_map.txt

# the answer
set map {}
set pin_map {}
set spare_ties {}
set used_lines {}
set errors {}
set file [open $build/spare_map.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    error {
      lappend errors [lrange $line 1 end]
    }
    map {
      lassign $line - name spare spare_master distance pins ties inside row over
      set master [lindex [dict get $new_cells $name] 0]
      dict set map $name $spare
      dict set pin_map $name [expr {$pins eq "-" ? {} : [concat {*}[lmap pair [split $pins ,] {split $pair =}]]}]
      dict set spare_ties $spare [expr {$ties eq "-" ? {} : [concat {*}[lmap pair [split $ties ,] {split $pair =}]]}]
      lappend used_lines [format "used %s %s %s %.1f %s" $spare $master $name $distance $ties]
      puts $report [format "metal: spare %s (%s, %s) for %s (%s), %.1f um from its place%s, reach of its kind %.1f um after%s" \
        $spare $spare_master [lindex [dict get $spares $spare] 1] $name $master $distance \
        [expr {$ties eq "-" ? "" : ", $ties"}] $inside [expr {$over eq "over" ? ", over the bar" : ""}]]
    }
    reach {
      lassign $line - kind inside_before row_before inside_after row_after
      puts $report [format "metal: reach %s %.1f um before, %.1f um after, port row %.1f and %.1f um" \
        $kind $inside_before $inside_after $row_before $row_after]
    }
    default {
      error "metal: unknown line from the spare map: $line"
    }
  }
}
close $file
if {[llength $errors]} {
  error "metal: [join $errors {; }]"
}
dict for {name spare} $map {
  if {![dict exists $new_cells $name]} {
    error "metal: the spare map names $name, which the edits do not add"
  }
}
foreach name [dict keys $new_cells] {
  if {![dict exists $map $name] && ![dict exists $tie_nets $name]} {
    error "metal: the spare map gives no spare for $name"
  }
}

# spare gates and their tie nets are dont_touch, which is lifted while
# their pins move and given back after
set held {}
proc hold_spares {value} {
  global map held
  set block [ord::get_db_block]
  set objects {}
  dict for {name spare} $map {
    lappend objects [$block findInst $spare]
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_(one|zero)$} [$net getName]]} {
      lappend objects $net
    }
  }
  foreach object $objects {
    if {![dict exists $held $object]} {
      dict set held $object [$object isDoNotTouch]
    }
    $object setDoNotTouch [expr {$value && [dict get $held $object]}]
  }
}

proc real_inst {name} {
  global map
  if {[dict exists $map $name]} {
    set name [dict get $map $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: cell $name of the edits is not in the layout"
  }
  return $inst
}

proc real_iterm {name pin} {
  global pin_map
  if {[dict exists $pin_map $name] && [dict exists [dict get $pin_map $name] $pin]} {
    set pin [dict get [dict get $pin_map $name] $pin]
  }
  set iterm [[real_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: no pin $pin on the cell that serves $name"
  }
  return $iterm
}

proc move_pin {iterm net} {
  global changes touched
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} return
  lappend changes [list $iterm $old]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# edits on the spares
# a net that the update drove from a new gate gets a net of its own; one
# from a kept cell or a port stays that cell's net. A new flop's scan input,
# scan enable and clock are those of its spare, which its chain and clock
# tree already reach, and its output joins the spare's chain net
proc apply_edits {} {
  global edit_nets tie_nets new_cells map disconnects changes touched created spare_ties spares
  set block [ord::get_db_block]
  set changes {}
  set touched {}
  set created {}
  hold_spares 0
  foreach entry $edit_nets {
    lassign $entry name driver loads
    if {$driver eq ""} {
      if {[llength $loads]} {
        error "metal: net $name has loads and no driver after the update"
      }
      continue
    }
    lassign $driver inst pin
    if {$inst eq "port"} {
      set net [[$block findBTerm $pin] getNet]
    } elseif {[dict exists $tie_nets $inst]} {
      set net [$block findNet [dict get $tie_nets $inst]]
    } else {
      set iterm [real_iterm $inst $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net_name "metal_$name"
        while {[$block findNet $net_name] ne "NULL"} {
          append net_name _
        }
        set net [odb::dbNet_create $block $net_name]
        lappend created $net
        move_pin $iterm $net
      }
    }
    foreach load $loads {
      lassign $load inst pin
      if {$inst eq "port"} {
        set bterm [$block findBTerm $pin]
        if {[$bterm getNet] ne $net} {
          error "metal: output port $pin would change its net"
        }
        continue
      }
      if {[dict exists $new_cells $inst] && [is_flop [lindex [dict get $new_cells $inst] 0]] && $pin in {SI SE CLK}} continue
      move_pin [real_iterm $inst $pin] $net
    }
  }

  # inputs of a stand-in spare that the new gate leaves unused
  dict for {spare ties} $spare_ties {
    set group [lindex [dict get $spares $spare] 1]
    foreach {pin level} $ties {
      move_pin [[$block findInst $spare] findITerm $pin] [$block findNet ${group}_$level]
    }
  }
  foreach entry $disconnects {
    lassign $entry inst pin
    set iterm [real_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend changes [list $iterm $old]
      dict set touched [$old getName] 1
      $iterm disconnect
    }
  }
  hold_spares 1
}

proc undo_edits {} {
  global changes created map
  hold_spares 0
  foreach change [lreverse $changes] {
    lassign $change iterm old
    $iterm disconnect
    if {$old ne "NULL"} {
      $iterm connect $old
    }
  }
  foreach net $created {
    odb::dbNet_destroy $net
  }
  hold_spares 1
}

# timing of the change
# both grades in func and the shift mode, each at SS and FF. The paths are
# those through a mapped cell and those through a kept net that gains or
# loses a pin, timed on the base's extracted wires, then with the edits on
# wires estimated from the placement, and at last on the routed change
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules
extract_for_timing
set ::clock_tree_built 1
set scenes {}
foreach period {909 1000} {
  set ::env(CLK_PERIOD_PS) $period
  read_sdc -mode func_$period constraints/func.sdc
  set_mode func_$period
  set_propagated_clock [all_clocks]
}
read_sdc -mode shift constraints/shift.sdc
set_mode shift
set_propagated_clock [all_clocks]
foreach mode {func_909 func_1000 shift} {
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs
  lappend scenes ${mode}_ss ${mode}_ff
}
set_mode func_909

# the nets of the change: kept nets whose pins move, without the tie nets
# and the nets of new cells
apply_edits
set kept_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [regexp {^spare_g\d+_(one|zero)$} $name] || [string match metal_* $name]} continue
  lappend kept_nets $name
}
undo_edits

proc change_checks {with_spares} {
  global map kept_nets
  set block [ord::get_db_block]
  set checks {}
  if {$with_spares} {
    dict for {name spare} $map {
      set inst [$block findInst $spare]
      if {[is_flop [[$inst getMaster] getName]]} {
        lappend checks [list $spare -to [get_pins $spare/D]] [list $spare -from [get_pins $spare/QN]]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend checks [list $spare -through [get_pins $spare/[[$iterm getMTerm] getName]]]
          }
        }
      }
    }
  }
  foreach name $kept_nets {
    lappend checks [list "net $name" -through [get_nets $name]]
  }
  return $checks
}

# worst setup and hold of each check in each scene, written to the report;
# returns the misses
proc time_change {label with_spares} {
  global scenes report timing_file
  set failures {}
  foreach check [change_checks $with_spares] {
    lassign $check what option pins
    foreach scene $scenes {
      foreach delay {max min} {
        set side [expr {$delay eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths $option $pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          puts $timing_file [format "%s %s %s %s none" $label $scene $side [string map {" " :} $what]]
          continue
        }
        foreach path $paths {
          set slack [expr {[get_property $path slack] * 1.0}]
          set start [get_full_name [get_property $path startpoint]]
          set end [get_full_name [get_property $path endpoint]]
          puts $timing_file [format "%s %s %s %s %.1f %s %s" $label $scene $side [string map {" " :} $what] $slack $start $end]
          if {$slack < 0} {
            lappend failures [format "%s %s %s %.1f ps from %s to %s through %s" $label $scene $side $slack $start $end $what]
          }
        }
      }
    }
  }
  return $failures
}

proc worst_by_scene {label} {
  global timing_file_name report
  set worst {}
  set file [open $timing_file_name]
  while {[gets $file line] >= 0} {
    lassign $line name scene side what slack start end
    if {$name ne $label || $slack eq "none"} continue
    set key "$scene $side"
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $start $end $what]
    }
  }
  close $file
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack start end what
    puts $report [format "metal: timing %s %s worst %.1f ps, %s to %s through %s" $label $key $slack $start $end [string map {: " "} $what]]
  }
}

set timing_file_name $reports/metal_timing.txt
set timing_file [open $timing_file_name w]
puts $timing_file "# stage scene side check slack_ps from to"

# the base, extracted
extract_for_timing
time_change base 0
flush $timing_file
worst_by_scene base

# the edits on estimated wires
apply_edits
estimate_parasitics -placement
set failures [time_change estimated 1]
flush $timing_file
worst_by_scene estimated
if {![dict size $map]} {
  puts $report "metal: timing: no mapped path"
}
if {[llength $failures]} {
  close $timing_file
  close $report
  error "metal: the change misses timing before routing: [join [lsort -unique $failures] {; }]"
}
undo_edits

# the change in metal
# only the nets whose pins changed lose their wires and are routed again
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
apply_edits
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
file delete $reports/metal_drc.rpt
if {[llength $rerouted]} {
  # the first pass of the router left spacing faults between new wires and
  # wires of other nets, and its repair rerouted those nets too (a clock
  # leaf and a signal net for the status test patch), so every routed net
  # that the change leaves is fixed while it runs and given back as routed
  set fixed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {CLOCK SIGNAL} && ![dict exists $touched [$net getName]] && [$net getWireType] ne "FIXED" && [$net getWire] ne "NULL"} {
      $net setWireType FIXED
      lappend fixed_nets $net
    }
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/metal_drc.rpt
  foreach net $fixed_nets {
    $net setWireType ROUTED
  }
  puts $report "metal: [llength $fixed_nets] nets outside the change held fixed while the router ran"
  if {[file size $reports/metal_drc.rpt]} {
    error "metal: the router left violations, listed in $reports/metal_drc.rpt"
  }
}
set faults [wiring_faults]
if {$faults} {
  error "metal: $faults wiring faults after routing"
}

# the routed change, extracted
extract_for_timing
set failures [time_change routed 1]
close $timing_file
worst_by_scene routed
if {[llength $failures]} {
  close $report
  error "metal: the routed change misses timing: [join [lsort -unique $failures] {; }]"
}
check_placement

# no cell may be added, removed, moved or resized
set differences {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend differences "added $name"
    continue
  }
  if {[dict get $base_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend differences "changed $name"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  lappend differences "[expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells gone"
}
if {[llength $differences]} {
  error "metal: cells of the base changed: [lrange $differences 0 9]"
}

puts $report "metal: [dict size $map] spares used, [llength $rerouted] nets routed again, $faults wiring faults"
foreach name $rerouted {
  puts $report "net $name"
}
close $report

write_db $build/final.odb
write_def $build/final.def
set file [open $build/used_spares.txt w]
puts $file "# spares used by the metal-only change, written by the flow: spare, kind served, new cell, distance in um, inputs held by ties"
foreach line $used_lines {
  puts $file $line
}
close $file
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
