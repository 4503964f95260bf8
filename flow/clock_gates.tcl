# clock gates before and after the tree is built

proc gate_loads {gate} {
  set net [[$gate findITerm GCLK] getNet]
  lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}
}

proc term_place {term} {
  lassign [$term getAvgXY] ok x y
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc centroid {places {weights {}}} {
  if {![llength $weights]} {
    set weights [lrepeat [llength $places] 1]
  }
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach place $places weight $weights {
    set sum_x [expr {$sum_x + $weight * [lindex $place 0]}]
    set sum_y [expr {$sum_y + $weight * [lindex $place 1]}]
    set total [expr {$total + $weight}]
  }
  list [expr {$sum_x / $total}] [expr {$sum_y / $total}]
}

proc move_cell {inst place} {
  set dbu [[ord::get_db_block] getDefUnits]
  set master [$inst getMaster]
  set x [expr {round([lindex $place 0] * $dbu - [$master getWidth] / 2.0)}]
  set y [expr {round([lindex $place 1] * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# gates in order of depth, those that drive no other gate first
proc clock_gates_by_depth {} {
  set block [ord::get_db_block]
  set gates [lmap cell [get_cells -hierarchical * -filter "is_clock_gate==1"] {$block findInst [get_full_name $cell]}]
  set depth [dict create]
  foreach gate $gates {
    dict set depth [$gate getName] 0
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate $gates {
      set level 0
      foreach term [gate_loads $gate] {
        set name [[$term getInst] getName]
        if {[dict exists $depth $name]} {
          set level [expr {max($level, [dict get $depth $name] + 1)}]
        }
      }
      if {$level != [dict get $depth [$gate getName]]} {
        dict set depth [$gate getName] $level
        set changed 1
      }
    }
  }
  lsort -command [list apply {{depth a b} {
    expr {[dict get $depth [$a getName]] - [dict get $depth [$b getName]]}
  }} $depth] $gates
}

# two clusters by k-means from the two loads furthest apart in x or y. A
# load that is a clock gate counts as many times as the registers behind it.
proc split_loads {terms {weights {}}} {
  if {![llength $weights]} {
    set weights [lrepeat [llength $terms] 1]
  }
  set places [lmap term $terms {term_place $term}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set values [expr {$axis ? $ys : $xs}]
  set centers [list [lreplace {0 0} $axis $axis [tcl::mathfunc::min {*}$values]] \
                    [lreplace {0 0} $axis $axis [tcl::mathfunc::max {*}$values]]]
  set centers [lmap center $centers {lreplace $center [expr {1 - $axis}] [expr {1 - $axis}] [lindex [centroid $places $weights] [expr {1 - $axis}]]}]
  for {set round 0} {$round < 20} {incr round} {
    set sides {{} {}}
    foreach term $terms place $places weight $weights {
      set near [expr {[distance $place [lindex $centers 0]] <= [distance $place [lindex $centers 1]] ? 0 : 1}]
      lset sides $near [concat [lindex $sides $near] [list [list $term $place $weight]]]
    }
    if {![llength [lindex $sides 0]] || ![llength [lindex $sides 1]]} break
    set centers [lmap side $sides {centroid [lmap load $side {lindex $load 1}] [lmap load $side {lindex $load 2}]}]
  }
  list $centers [lmap side $sides {lmap load $side {lindex $load 0}}]
}

# mean distance of pins from their centroid
proc spread {terms {weights {}}} {
  if {![llength $weights]} {
    set weights [lrepeat [llength $terms] 1]
  }
  set places [lmap term $terms {term_place $term}]
  set center [centroid $places $weights]
  set sum 0.0
  set total 0.0
  foreach place $places weight $weights {
    set sum [expr {$sum + $weight * [distance $place $center]}]
    set total [expr {$total + $weight}]
  }
  expr {$sum / $total}
}

# registers that a load of a gate stands for
proc load_weight {term} {
  set inst [$term getInst]
  if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
    return [llength [gate_registers $inst]]
  }
  return 1
}

# a gate whose registers lie in two clusters further apart than the reach
# and one and a half times their spread gets a copy for the far one, on the
# same clock, enable and test enable
proc copy_gate {gate terms} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy"]
  foreach term [$gate getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term isOutputSignal] || [$term getSigType] in {POWER GROUND}} continue
    [$copy findITerm [[$term getMTerm] getName]] connect $net
  }
  set net [odb::dbNet_create $block "[$copy getName]_gclk"]
  [$copy findITerm GCLK] connect $net
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  return $copy
}

proc place_clock_gates {reach least_loads skipped} {
  set moved {}
  set copies {}
  foreach gate [clock_gates_by_depth] {
    if {[$gate getName] in $skipped} continue
    set terms [gate_loads $gate]
    lassign [term_place [$gate findITerm GCLK]] from_x from_y
    set drives_gates 0
    foreach term $terms {
      if {[get_property [get_cells [[$term getInst] getName]] is_clock_gate]} {
        set drives_gates 1
      }
    }
    # a gate that drives other gates is split by the registers behind them
    set weights [lmap term $terms {expr {$drives_gates ? [load_weight $term] : 1}}]
    if {[tcl::mathop::+ {*}$weights] >= 2 * $least_loads} {
      lassign [split_loads $terms $weights] centers sides
      lassign $sides near far
      set near_weights [lmap term $near {lindex $weights [lsearch -exact $terms $term]}]
      set far_weights [lmap term $far {lindex $weights [lsearch -exact $terms $term]}]
      if {[tcl::mathop::+ 0 {*}$near_weights] >= $least_loads && [tcl::mathop::+ 0 {*}$far_weights] >= $least_loads &&
          [distance {*}$centers] > $reach &&
          [distance {*}$centers] > 1.5 * ([spread $near $near_weights] + [spread $far $far_weights])} {
        set copy [copy_gate $gate $far]
        move_cell $copy [centroid [lmap term $far {term_place $term}]]
        lappend copies [list [$copy getName] [$gate getName] [lmap term $far {[$term getInst] getName}] \
          [format %.1f [distance {*}$centers]] [tcl::mathop::+ {*}$far_weights]]
        set terms $near
      }
    }
    set center [centroid [lmap term $terms {term_place $term}]]
    move_cell $gate $center
    lappend moved [list [$gate getName] [llength $terms] [format %.1f [distance [list $from_x $from_y] $center]]]
  }
  list $moved $copies
}

# gates of the fenced stages, in the order of the fences
proc fence_gates {} {
  set block [ord::get_db_block]
  set found {}
  foreach group [$block getGroups] {
    set gates {}
    foreach gate [clock_gates_by_depth] {
      set inside 0
      foreach term [gate_loads $gate] {
        if {[[$term getInst] getGroup] eq $group} {
          incr inside
        }
      }
      if {$inside * 2 > [llength [gate_loads $gate]]} {
        lappend gates $gate
      }
    }
    if {[llength $gates] != 1} {
      error "fence [$group getName] has [llength $gates] clock gates, not one"
    }
    lappend found [list $group [lindex $gates 0]]
  }
  return $found
}

proc group_box_center {group} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# the stage gates of the fences side by side, halfway between the fences,
# so that the tree reaches both through the same cells
proc pair_fence_gates {pairs} {
  set centers [lmap pair $pairs {group_box_center [lindex $pair 0]}]
  set middle [centroid $centers]
  set offset -1.0
  foreach pair $pairs {
    lassign $pair group gate
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] removeInst $gate
    }
    move_cell $gate [list [expr {[lindex $middle 0] + $offset}] [lindex $middle 1]]
    set offset [expr {-$offset}]
  }
  return $middle
}

# registers behind a gate, through the tree below it
proc gate_registers {gate} {
  set registers {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set cell [get_cells [[$term getInst] getName]]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend next [[lindex [lmap output [[$term getInst] getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet]
        } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
          lappend registers [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  return $registers
}

# both stage gates on one tree net. A later stage that arrives earlier
# than the one before it is delayed until their means meet at FF; the first
# stage is never delayed, since it takes the input ports, whose hold budget
# is 0 ps.
proc balance_fence_gates {pairs delay_cell tolerance most} {
  set gates [lmap pair $pairs {lindex $pair 1}]
  set first_net [[[lindex $gates 0] findITerm CLK] getNet]
  foreach gate [lrange $gates 1 end] {
    set term [$gate findITerm CLK]
    if {[$term getNet] ne $first_net} {
      $term disconnect
      $term connect $first_net
    }
  }
  estimate_parasitics -placement
  set registers [lmap gate $gates {gate_registers $gate}]
  set added 0
  while {$added < $most} {
    lassign [lmap group $registers {mean_arrival $group ff}] late early
    set early_gate [lindex $gates 1]
    if {$late - $early < $tolerance} break
    set clock_pin [get_pins [$early_gate getName]/CLK]
    insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -location [term_place [$early_gate findITerm CLK]] \
      -buffer_name gate_pair_delay -net_name gate_pair_delay
    estimate_parasitics -placement
    incr added
  }
  set means [lmap group $registers {mean_arrival $group ff}]
  format "fence gates: one tree net, %d delay cells, stage means %s ps at FF" $added [lmap mean $means {format %.1f $mean}]
}

# gates whose registers take or drive ports, for most of their registers
proc port_gates {skipped_ports} {
  set block [ord::get_db_block]
  set port_registers [dict create]
  foreach port [get_ports -filter "direction==input"] {
    if {[lsearch -glob $skipped_ports [get_full_name $port]] >= 0} continue
    foreach end [get_fanout -from $port -endpoints_only] {
      if {[get_property $end is_port]} continue
      dict set port_registers [get_full_name [get_cells -of_objects $end]] 1
    }
  }
  foreach port [get_ports -filter "direction==output"] {
    if {[lsearch -glob $skipped_ports [get_full_name $port]] >= 0} continue
    foreach start [get_fanin -to $port -startpoints_only] {
      if {[get_property $start is_port]} continue
      dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  set gates {}
  foreach gate [clock_gates_by_depth] {
    set registers 0
    set taking 0
    foreach term [gate_loads $gate] {
      set name [[$term getInst] getName]
      if {[get_property [get_cells $name] is_clock_gate]} continue
      incr registers
      if {[dict exists $port_registers [get_full_name [get_cells $name]]]} {
        incr taking
      }
    }
    if {$registers && $taking * 2 >= $registers} {
      lappend gates [list [$gate getName] $taking $registers]
    }
  }
  return $gates
}

proc clock_of {registers} {
  lindex [lmap candidate {clk clk_ring} {expr {[catch {clock_arrival [lindex $registers 0] ff $candidate}] ? [continue] : $candidate}}] 0
}

# a port gate takes the size that brings its registers nearest the mean
# arrival of their clock's registers, which is where the port budgets count
# from, at the worse of SS and FF, and delay cells at its clock pin while
# they are still early at both. Balanced at FF alone, the gates of the long
# port rows stood up to 30 ps late at SS. The host bus stage gates stay
# balanced at FF, where the inputs' 0 ps hold budget binds.
proc port_gate_offsets {registers targets clock scenes} {
  lmap scene $scenes target $targets {expr {[mean_arrival $registers $scene $clock] - $target}}
}

proc worse_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

proc balance_port_gate {name delay_cell tolerance most {scenes {ss ff}}} {
  set cell [get_cells $name]
  set registers [gate_registers [[ord::get_db_block] findInst $name]]
  if {![llength $registers]} {
    error "port gate $name reaches no register"
  }
  set clock [clock_of $registers]
  set sinks [lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
  }]
  set targets [lmap scene $scenes {mean_arrival $sinks $scene $clock}]
  set sizes {}
  foreach lib_cell [lsort -real -index 1 [lmap lib_cell [get_lib_cells -filter "is_clock_gate==1"] {
    list [get_name $lib_cell] [get_property $lib_cell area]}]] {
    if {[lindex $lib_cell 0] ni $sizes} {
      lappend sizes [lindex $lib_cell 0]
    }
  }
  set best {}
  foreach size $sizes {
    if {![replace_cell $cell $size]} continue
    estimate_parasitics -placement
    set offsets [port_gate_offsets $registers $targets $clock $scenes]
    if {![llength $best] || [worse_offset $offsets] < [worse_offset [lindex $best 1]]} {
      set best [list $size $offsets]
    }
  }
  replace_cell $cell [lindex $best 0]
  estimate_parasitics -placement
  set offsets [lindex $best 1]
  set added 0
  while {[tcl::mathfunc::max {*}$offsets] < -$tolerance && $added < $most} {
    set gate [[ord::get_db_block] findInst $name]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/CLK] -location [term_place [$gate findITerm CLK]] \
      -buffer_name port_gate_delay -net_name port_gate_delay
    estimate_parasitics -placement
    set offsets [port_gate_offsets $registers $targets $clock $scenes]
    incr added
  }
  format "port gate %s: %s and %d delay cells, %d registers %s ps at %s from the mean of %s" \
    $name [lindex $best 0] $added [llength $registers] [join [lmap offset $offsets {format %+.1f $offset}] /] [join [string toupper $scenes] /] $clock
}

# tree buffers whose loads see a slew over the limit at SS become the
# stronger cell. Their slew comes mostly from the wire load on the driver,
# and a larger cell of the same kind keeps the tree's levels and balance.
proc strengthen_slow_tree_nets {limit strong_cell} {
  set strengthened {}
  foreach clock [all_clocks] {
    foreach net [tree_nets $clock] {
      set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
      if {$driver eq ""} continue
      set cell [get_cells -of_objects $driver]
      if {![get_property $cell is_buffer] || [get_property $cell ref_name] eq $strong_cell} continue
      if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} continue
      set worst 0.0
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [load_slew $load])}]
      }
      if {$worst <= $limit} continue
      replace_cell $cell $strong_cell
      lappend strengthened [list [get_full_name $net] [format %.1f $worst]]
    }
  }
  return $strengthened
}

# the worst slew of any scene, which is the slow one
proc load_slew {pin} {
  get_property $pin slew_max
}

# nets of a clock's tree below its source, through buffers, inverters and
# clock gates
proc tree_nets {clock} {
  set nets {}
  set front [lmap source [get_property $clock sources] {get_nets -of_objects $source}]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend nets $net
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] ||
            ([get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "CLK")} {
          foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

