source flow/settings.tcl
# the ECO's layout has a build folder of its own
if {[info exists ::env(LAYOUT_BUILD)]} {
  set build $::env(LAYOUT_BUILD)
}
set_thread_count 4

# one mode and corner a session
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name ${top}_${mode}_$corner
if {[info exists ::env(VIEW_NAME)]} {
  set name $::env(VIEW_NAME)
}

# speed grade
# the functional constraints fall back to the layout's own grade without
# CLK_PERIOD_PS, so a functional view must be given its grade's period
set grade_period ""
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set grade_period $::env(CLK_PERIOD_PS)
}
if {$mode eq "func" && ![string is integer -strict $grade_period]} {
  error "$name: give the core period of the view's speed grade in CLK_PERIOD_PS"
}

foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_db $build/final.odb

# constraints without the driving cells
# the top drives the clock ports from its own tree, so the latency is
# measured from an ideal edge at the pin, as the Liberty models give it
set views $build/views
set source [open constraints/$mode.sdc]
set constraints [read $source]
close $source
set copy_path $views/${name}_undriven.sdc
set copy [open $copy_path w]
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $copy_path
file delete $copy_path
set_propagated_clock [all_clocks]
read_spef $views/${top}_$corner.spef

# mean clock arrival at the registers
foreach clock {clk clk_ring} {
  set latency($clock) [mean_clock_arrival $clock]
  puts [format "mean arrival %s %s %s: %.3f ps" $mode $corner $clock $latency($clock)]
}

# stand-alone view
# every command of the constraints runs again in an interpreter of its own,
# where object queries return their own text and other commands write
# themselves out; the port delays that count from the mean arrival get it
# added as a number
set queries {}
set lines {}

proc word {argument} {
  if {[dict exists $::queries $argument]} {
    return $argument
  }
  if {[llength $argument] > 1} {
    set argument [join $argument " "]
  }
  list $argument
}

proc command_text {command arguments} {
  join [concat [list $command] [lmap argument $arguments {word $argument}]] " "
}

proc query {command args} {
  set text "\[[command_text $command $args]\]"
  dict set ::queries $text 1
  return $text
}

proc port_delay {command arguments} {
  set kept {}
  set reference ""
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument eq "-mean_arrival"} {
      set reference [lindex $arguments [incr index]]
      continue
    }
    if {$argument in {-clock -reference_pin}} {
      lappend kept $argument [lindex $arguments [incr index]]
    } elseif {[string is double -strict $argument]} {
      lappend values [llength $kept]
      lappend kept $argument
    } else {
      lappend kept $argument
    }
  }
  if {$reference ne ""} {
    if {[llength $values] != 1} {
      error "$command [join $arguments]: no single delay value"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set at [lindex $values 0]
    lset kept $at [format %.3f [expr {[lindex $kept $at] + $sign * $::latency($reference)}]]
  }
  return $kept
}

proc constraint {command args} {
  if {[regexp {^(get|all)_} $command]} {
    return [query $command {*}$args]
  }
  switch -- $command {
    set_driving_cell {
      return
    }
    set_input_delay - set_output_delay {
      set args [port_delay $command $args]
    }
  }
  lappend ::lines [command_text $command $args]
  return
}

proc signoff_source {path} {
  if {$path ne "/opt/signoff/sdc.tcl"} {
    error "constraints/$::mode.sdc sources $path, which the view cannot carry"
  }
}

# at_mean_arrival leaves a mark that port_delay replaces by the number
proc mean_reference {clock} {
  list -clock $clock -mean_arrival $clock
}

proc mean_latency {clock} {
  return $::latency($clock)
}

set reader [interp create]
interp alias $reader unknown {} constraint
interp alias $reader source {} signoff_source
interp alias $reader at_mean_arrival {} mean_reference
interp alias $reader mean_clock_arrival {} mean_latency

set command ""
set blank 1
foreach line [split $constraints "\n"] {
  if {$command eq ""} {
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      if {!$blank} {
        lappend lines ""
      }
      set blank 1
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      lappend lines $trimmed
      set blank 0
      continue
    }
  }
  append command $line "\n"
  if {[info complete $command]} {
    set before [llength $lines]
    $reader eval $command
    set command ""
    if {[llength $lines] > $before} {
      set blank 0
    }
  }
}
if {$command ne ""} {
  error "constraints/$mode.sdc ends inside a command"
}
interp delete $reader
while {[llength $lines] && [lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

# header and file
set digest [string range [lindex [exec sha256sum $build/final.odb] 0] 0 11]
set view [open $views/$name.sdc w]
puts $view "# generated by flow/views_sdc.tcl from constraints/$mode.sdc, not to be edited"
puts $view "# layout $build/final.odb (sha256 $digest...), parasitics ${top}_$corner.spef,\
  [string toupper $corner] libraries"
puts $view [format "# clock periods: clk %.0f ps, clk_ring %.0f ps" \
  [get_property [get_clocks clk] period] [get_property [get_clocks clk_ring] period]]
puts $view [format "# mean clock arrival at the registers: clk %.3f ps, clk_ring %.3f ps" $latency(clk) $latency(clk_ring)]
puts $view "# port delays count from the ideal edge at the clock port: the budget plus that arrival\
  at inputs, the budget less it at outputs"
puts $view "# the driving cells are left out, and times are in ps and loads in fF"
puts $view ""
puts $view [join $lines "\n"]
close $view
puts "view $views/$name.sdc: [llength $lines] lines"
