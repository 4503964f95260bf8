source flow/settings.tcl
set_thread_count 4
set start $::env(METAL_START)
set target $::env(METAL_TARGET)
set edits_file $::env(METAL_EDITS)

foreach lib $slow_libs {
  read_liberty $lib
}
if {[file extension $start] eq ".odb"} {
  read_db $start
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $start
  link_design $top
}
source $::env(METAL_HOOK)

# the update may bring only the kinds that a change can be built from
set kinds {}
set file [open $::env(METAL_KINDS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict set kinds $line 1
  }
}
close $file
set barred {}
foreach cell [get_lib_cells *_ASAP7_75t_*] {
  if {![dict exists $kinds [get_name $cell]]} {
    lappend barred $cell
  }
}
set_dont_use $barred

set block [ord::get_db_block]

# the design before the update
set before_masters {}
set before_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before_masters $name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set before_nets "$name [[$iterm getMTerm] getName]" [$net getName]
    }
  }
}

set changed [metal_netlist_update $target]

# what the update added, removed and moved
set added {}
set moved {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    set was ""
    if {[dict exists $before_nets "$name $pin"]} {
      set was [dict get $before_nets "$name $pin"]
    }
    if {$now ne $was} {
      lappend moved [list $name $pin $was $now]
      foreach net_name [list $was $now] {
        if {$net_name ne ""} {
          dict set touched $net_name 1
        }
      }
    }
  }
}
set removed {}
dict for {name master} $before_masters {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name $master]
  }
}

# registers, memories and ports that a cell reaches through logic
proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
    || [string match {DLL*} [$master getName]] || [string match {ICG*} [$master getName]]}
}

proc reach {inst limit} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  for {set level 0} {$level < $limit && [llength $front] && [dict size $found] < 40} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 64} continue
        foreach bterm [$net getBTerms] {
          dict set found "port [$bterm getName]" 1
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          if {[is_stop $neighbour]} {
            dict set found "cell $name" 1
          } else {
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

set out [open $edits_file w]
puts $out "# edits of the netlist update from $start to $target"
puts $out [list summary changed $changed added [llength $added] removed [llength $removed] moved [llength $moved] \
  nets [dict size $touched]]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $out [list cell [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  puts $out [list reach [$inst getName] [reach $inst 6]]
}
foreach entry $removed {
  puts $out [list removed {*}$entry]
}
foreach entry $moved {
  puts $out [list moved {*}$entry]
}

# every touched net with its driver and loads as the update left them
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out [list gone $name]
    continue
  }
  set driver {}
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list port [$bterm getName]]
    } else {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  puts $out [list net $name $driver $loads]
}
close $out
puts "metal edits: $changed nets with other pins, [llength $added] cells added, [llength $removed] removed,\
  [llength $moved] pins moved, [dict size $touched] nets touched"
