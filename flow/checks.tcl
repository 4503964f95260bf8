# constraints that match nothing
# every pattern of every object query in the SDC must find something, so a
# renamed port or register stops the flow instead of leaving a path open
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      foreach word $args {
        if {[string match -* $word]} continue
        foreach pattern $word {
          if {![llength [uplevel 1 [list ::strict_QUERY -quiet $pattern]]]} {
            error "constraint matches nothing: QUERY $pattern"
          }
        }
      }
      uplevel 1 [list ::strict_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# stage checks
# only the ports that settings name as free may lack a delay, and before
# the chains are stitched the scan inputs of the flops are left out
proc check_constrained {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -no_input_delay -no_output_delay}
  set open {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set free 0
      foreach pattern $::free_ports {
        if {[string match $pattern $name]} {
          set free 1
        }
      }
      if {!$free} {
        lappend open $name
      }
    } elseif {[regexp {^Warning} $line] && ![regexp {input ports missing|output ports missing} $line]} {
      lappend open $line
    }
  }
  if {[llength $open]} {
    puts $text
    error "timing is not fully constrained: [lrange $open 0 9]"
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "macro $name is turned to [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}
