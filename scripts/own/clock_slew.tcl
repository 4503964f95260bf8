# clock-path slew limits as the constraints set them
# the command is caught on its way in, so limits built from variables or
# loops are seen with their final values
set clock_path_limits {}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list constraint_set_max_transition {*}$args]
}
source [file join [file dirname [info script]] load_timing.tcl]

set mode [file rootname [file tail $::env(OWN_SDC)]]
if {![llength $clock_path_limits]} {
  puts "clock slew $mode $corner: FAIL $::env(OWN_SDC) sets no clock-path slew limit"
  exit 1
}

# pins of a clock tree
# from the clock's sources through buffers, inverters and the clock input of
# each clock gate, down to the clock pins of registers, latches and memories
proc tree_pins {clock} {
  set pins {}
  set front {}
  foreach source [get_property $clock sources] {
    lappend pins $source
    lappend front [get_nets [get_full_name $source]]
  }
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach pin [get_pins -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
          set output [get_pins [get_full_name $cell]/GCLK]
        } else {
          continue
        }
        lappend pins $output
        lappend next [get_nets -of_objects $output]
      }
    }
    set front $next
  }
  return [lsort -unique $pins]
}

set failures 0
foreach limit $clock_path_limits {
  set words [lsearch -all -inline -not -glob $limit -*]
  lassign $words value objects
  set edges [expr {"-rise" in $limit ? "rise" : ("-fall" in $limit ? "fall" : "rise fall")}]
  foreach clock [get_clocks $objects] {
    set pins [tree_pins $clock]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      foreach edge $edges {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $value} {
          incr over
          if {$over <= 10} {
            puts [format "over: %s %s %.1f ps" [get_full_name $pin] $edge $slew]
          }
        }
      }
    }
    set verdict [expr {$over ? "FAIL" : "pass"}]
    puts [format "clock slew %s %s %s: %d tree pins, worst %.1f ps at %s, limit %s ps, %d over %s" \
      $mode $corner [get_full_name $clock] [llength $pins] $worst $worst_pin $value $over $verdict]
    if {$over || ![llength $pins]} {
      incr failures
    }
  }
}
exit [expr {$failures ? 1 : 0}]
