# hold buffers and clock tree slew of a routed layout on its sign-off
# extraction, both modes at FF and SS
source flow/settings.tcl
set_thread_count 4

set layout $::env(HOLD_LAYOUT)
set parasitics $::env(HOLD_PARASITICS)
set out $::env(HOLD_REPORT)
foreach path [list $layout $parasitics/SS.spef $parasitics/FF.spef] {
  if {![file isfile $path]} {
    puts "hold report: FAIL $path is missing"
    exit 1
  }
}
file mkdir $out

# libraries, layout, modes and scenes
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef -name ss $parasitics/SS.spef
read_spef -name ff $parasitics/FF.spef
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs -spef ss
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs -spef ff
}

# an extraction of another layout leaves some nets only partly annotated,
# which reading it warns of but accepts
foreach scene {func_ss func_ff} {
  set_scene $scene
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "hold report: FAIL cannot read the parasitics annotation at $scene: $text"
    exit 1
  }
  if {$partial} {
    puts "hold report: FAIL $partial drivers at $scene have parasitics for part of their net, so the extraction is not of this layout"
    exit 1
  }
}
set_scene func_ss

# clock trees
# walked from each clock source over wires and cell arcs for as long as the
# clock reaches the next pin, so buffers, inverters, muxes and clock gates
# are crossed and register and memory clock pins end the walk. Every pin
# keeps the nearest clock gate above it.
set tree_clock {}
set tree_gate {}
set tree_pin {}
foreach clock [all_clocks] {
  set front {}
  foreach source [get_property $clock sources] {
    lappend front [list $source -]
  }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item pin gate
      set name [get_full_name $pin]
      if {[dict exists $tree_clock $name]} continue
      dict set tree_clock $name [get_name $clock]
      dict set tree_gate $name $gate
      dict set tree_pin $name $pin
      foreach edge [get_timing_edges -from $pin] {
        set to [get_property $edge to_pin]
        if {[get_full_name $to] eq $name || ![llength [get_property $to clocks]]} continue
        set to_gate $gate
        if {![get_property $to is_port]} {
          set cell [get_cells -of_objects $to]
          if {[get_property $cell is_clock_gate] && [get_property $to direction] eq "output"} {
            set to_gate [get_full_name $cell]
          }
        }
        lappend next [list $to $to_gate]
      }
    }
    set front $next
  }
}
puts "clock trees: [dict size $tree_clock] pins"

# worst tree pin at SS in each mode
# the pin properties give the worst slew over every scene, which bounds the
# slew of one scene, so only pins above the best found so far are asked for
set bounds {}
dict for {name pin} $tree_pin {
  set bound [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend bounds [list $name $bound $pin]
}
set bounds [lsort -real -decreasing -index 1 $bounds]

proc scene_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
    puts "hold report: FAIL cannot read the slew report of [get_full_name $pin]: $text"
    exit 1
  }
  expr {max($rise, $fall)}
}

set slew_file [open $out/tree_slew.tsv w]
foreach mode {func shift} {
  foreach clock [lsort [lsort -unique [dict values $tree_clock]]] {
    set worst -1.0
    set worst_name ""
    set pins 0
    foreach item $bounds {
      lassign $item name bound pin
      if {[dict get $tree_clock $name] ne $clock} continue
      incr pins
      if {$bound <= $worst} continue
      set slew [scene_slew $pin ${mode}_ss]
      if {$slew > $worst} {
        set worst $slew
        set worst_name $name
        set worst_pin $pin
      }
    }
    if {$worst_name eq ""} continue
    set net [get_nets -of_objects $worst_pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers]} {
      set driver [lindex $drivers 0]
      set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    } else {
      set driver [lindex [get_ports -of_objects $net] 0]
      set driver_cell port
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    puts $slew_file [join [list $mode $clock $pins $worst_name [format %.2f $worst] \
      [get_full_name $net] [get_full_name $driver] $driver_cell $loads] \t]
  }
}
close $slew_file

# hold buffer chains, each from its first buffer, by the repair's names
set block [ord::get_db_block]
proc is_hold {inst} {
  string match hold* [$inst getName]
}

set heads {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
  lappend heads $inst
}

proc chain_of {inst} {
  set members {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach member $front {
      lappend members $member
      foreach term [$member getITerms] {
        if {![$term isOutputSignal]} continue
        foreach load [[$term getNet] getITerms] {
          if {[$load isInputSignal] && [is_hold [$load getInst]]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    set front $next
  }
  return $members
}

# groups as scripts/hold_buffers.tcl names them
set ring_clock_pins {}
foreach pin [all_registers -clock clk_ring -clock_pins] {
  dict set ring_clock_pins [get_full_name $pin] 1
}

proc chain_group {starts ends} {
  set start_ring 0
  set start_core 0
  set start_port 0
  foreach start $starts {
    if {[get_property $start is_port]} {
      incr start_port
    } elseif {[dict exists $::ring_clock_pins [get_full_name $start]]} {
      incr start_ring
    } else {
      incr start_core
    }
  }
  set end_memory 0
  set end_port 0
  set end_scan 0
  set end_ring 0
  set end_core 0
  foreach end $ends {
    if {[get_property $end is_port]} {
      incr end_port
      continue
    }
    set cell [get_cells -of_objects $end]
    if {[get_property $cell is_memory]} {
      incr end_memory
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
      incr end_scan
    } else {
      set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
      if {[llength $clock_pin] && [dict exists $::ring_clock_pins [get_full_name [lindex $clock_pin 0]]]} {
        incr end_ring
      } else {
        incr end_core
      }
    }
  }
  if {$end_memory} {
    return "memory inputs"
  } elseif {$start_port || $end_port} {
    return "ports"
  } elseif {$start_ring && ($end_core || ($end_scan && !$end_ring))} {
    return "ring to core"
  } elseif {$start_core && $end_ring && !$start_ring} {
    return "core to ring"
  } elseif {$end_scan && !$end_core && !$end_ring} {
    return "chain links"
  }
  return "other functional paths"
}

# worst hold path through a chain in one scene
proc worst_path {scene head_input args} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -through $head_input -scenes $scene \
                  -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc gate_of {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::tree_gate $name]} {
    return "?"
  }
  dict get $::tree_gate $name
}

# slack, capture and launch clock arrivals and the chain's own delay, in ps
# a register launches at the early arrival of its clock pin, which is the
# timer's skew plus the required time less the hold time; a port launches
# at its arrival
proc path_figures {path members head_name} {
  set points [get_property $path points]
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [expr {([$path clk_skew] + [$path data_required_time] - [$path margin]) * 1e12}]
  }
  set capture [expr {([$path target_clk_arrival] - [$path target_clk_time]) * 1e12}]
  set chain_in ""
  set chain_out ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    if {$name eq $head_name} {
      set chain_in [get_property $point arrival]
    } elseif {$chain_in ne "" && $chain_out eq "" && ![dict exists $members [lindex [split $name /] 0]]} {
      set chain_out [get_property $point arrival]
    }
  }
  if {$chain_in eq "" || $chain_out eq ""} {
    puts "hold report: FAIL the path from [get_full_name $start] does not cross the chain at $head_name"
    exit 1
  }
  list [format %.2f [expr {[$path slack] * 1e12}]] [format %.2f $capture] [format %.2f $launch] \
    [format %.2f [expr {$chain_out - $chain_in}]]
}

# every chain: group, binding path at FF over both modes, and the same path at SS
set chain_file [open $out/chains.tsv w]
set index 0
foreach head $heads {
  incr index
  set members [chain_of $head]
  set member_names {}
  foreach member $members {
    dict set member_names [$member getName] 1
  }
  set head_input [get_pins -of_objects [get_cells [$head getName]] -filter "direction==input"]
  set head_name [get_full_name $head_input]
  set outputs {}
  foreach member $members {
    lappend outputs [get_pins -of_objects [get_cells [$member getName]] -filter "direction==output"]
  }
  set group [chain_group [get_fanin -to $head_input -startpoints_only] [get_fanout -from $outputs -endpoints_only]]

  set worst ""
  foreach mode {func shift} {
    set path [worst_path ${mode}_ff $head_input]
    if {$path ne "" && ($worst eq "" || [$path slack] < [$worst slack])} {
      set worst $path
      set worst_mode $mode
    }
  }
  set line [list $index $group [llength $members] $head_name]
  if {$worst eq ""} {
    puts $chain_file [join [concat $line [lrepeat 13 -]] \t]
    continue
  }

  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  if {[get_property $start is_port]} {
    set launch_gate port
    set from $start
  } else {
    set from [get_cells -of_objects $start]
    set launch_gate [gate_of [get_pins -of_objects $from -filter "is_register_clock"]]
  }
  set capture_gate [gate_of [get_property $worst endpoint_clock_pin]]
  set ss_path [worst_path ${worst_mode}_ss $head_input -from $from -to $end]
  if {$ss_path eq ""} {
    puts "hold report: FAIL no path at SS from [get_full_name $start] through $head_name to [get_full_name $end]"
    exit 1
  }
  lappend line $worst_mode [get_full_name $start] $launch_gate [get_full_name $end] $capture_gate \
    {*}[path_figures $worst $member_names $head_name] {*}[path_figures $ss_path $member_names $head_name]
  puts $chain_file [join $line \t]
  if {$index % 250 == 0} {
    puts "chains: $index of [llength $heads]"
  }
}
close $chain_file
puts "hold report: [llength $heads] chains written"
