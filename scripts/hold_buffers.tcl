# hold buffers of a layout by endpoint class, from the repair's cell names
source flow/settings.tcl
if {[info exists ::env(HOLD_DB)]} {
  set database $::env(HOLD_DB)
} else {
  set database $build/final.odb
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
read_sdc constraints/func.sdc

set block [ord::get_db_block]
proc is_hold {inst} {
  string match hold* [$inst getName]
}

# chains of hold buffers, each from its first buffer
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

set ring_clock_pins {}
foreach pin [all_registers -clock clk_ring -clock_pins] {
  dict set ring_clock_pins [get_full_name $pin] 1
}

set counts [dict create]
set examples [dict create]
set total 0
foreach head $heads {
  set members [chain_of $head]
  set head_input [get_pins -of_objects [get_cells [$head getName]] -filter "direction==input"]
  set outputs {}
  foreach member $members {
    lappend outputs [get_pins -of_objects [get_cells [$member getName]] -filter "direction==output"]
  }
  set starts [get_fanin -to $head_input -startpoints_only]
  set ends [get_fanout -from $outputs -endpoints_only]

  set start_ring 0
  set start_core 0
  set start_port 0
  foreach start $starts {
    set name [get_full_name $start]
    if {[get_property $start is_port]} {
      incr start_port
    } elseif {[dict exists $ring_clock_pins $name]} {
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
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      incr end_memory
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
      incr end_scan
    } else {
      set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
      if {[llength $clock_pin] && [dict exists $ring_clock_pins [get_full_name [lindex $clock_pin 0]]]} {
        incr end_ring
      } else {
        incr end_core
      }
    }
  }
  if {$end_memory} {
    set class "memory inputs"
  } elseif {$start_port || $end_port} {
    set class "ports"
  } elseif {$start_ring && ($end_core || ($end_scan && !$end_ring))} {
    set class "ring to core"
  } elseif {$start_core && $end_ring && !$start_ring} {
    set class "core to ring"
  } elseif {$end_scan && !$end_core && !$end_ring} {
    set class "chain links within one clock"
    set start_net [get_nets -of_objects [lindex $starts 0]]
    set end_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [lindex $ends 0]] -filter "is_clock"]]
    if {[llength $starts] == 1 && [get_full_name $start_net] ne [get_full_name $end_net]} {
      append class ", across leaf nets"
    } else {
      append class ", one leaf net"
    }
  } else {
    set class "other functional paths"
  }
  dict incr counts $class [llength $members]
  if {![dict exists $examples $class]} {
    dict set examples $class "[$head getName] to [get_full_name [lindex $ends 0]]"
  }
  incr total [llength $members]
}

puts [format "%-32s %8s" class buffers]
foreach class [lsort [dict keys $counts]] {
  puts [format "%-32s %8d   e.g. %s" $class [dict get $counts $class] [dict get $examples $class]]
}
puts [format "%-32s %8d in %d chains" total $total [llength $heads]]
