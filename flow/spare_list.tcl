# spare cells: the list that every ECO stage adds to its target netlist

proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc spare_um {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# spare flop clocks
# the first spare flop of a group takes the unit gate above the nearest
# core register outside the host bus fences: that register's gate, or the
# gate that clocks it where gates stand behind gates. A second flop, which
# the north groups have, takes the clock port's own tree where a register
# without a gate (a synchronizer, a status or reset register) stands within
# the spares' reach, and else the gate above its nearest register of either
# clock. Ungated spares everywhere in the north made the tree reach 35 more
# sinks from its root, and every register's clock came about 50 ps later.
# The parity columns' registers are left out, since three spares on the
# gate of column 2 made its tree later and its port registers stood 33 ps
# after the mean at SS. The gate or port is kept on the flop, since the tree and the gate copies
# rename the net at its clock pin later, and synthesis names the net anew
# at every run.
proc nearest_register {registers x y} {
  set best ""
  set best_distance ""
  foreach register $registers {
    set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $register 2]
      set best_distance $distance
    }
  }
  list $best $best_distance
}

proc spare_clocks {} {
  set block [ord::get_db_block]
  set gated {}
  set any {}
  set ungated {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
    if {[$inst getGroup] ne "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set root [clock_root $net]
    lassign [$inst getLocation] x y
    set driver [net_driver $net]
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      lappend ungated [list $x $y $root]
      continue
    }
    if {[string match g_column* [$inst getName]]} continue
    lappend any [list $x $y $net]
    if {$root eq "clk"} {
      lappend gated [list $x $y $net]
    }
  }
  set reach [expr {$::spare_ungated_reach * [$block getDefUnits]}]
  foreach inst [spare_cells] {
    if {[$inst getMaster] ne [[ord::get_db] findMaster ${::spare_flop}_ASAP7_75t_L]} continue
    lassign [$inst getLocation] x y
    set candidates $gated
    if {[string match *_flop_1 [$inst getName]]} {
      set candidates $any
      lassign [nearest_register $ungated $x $y] port distance
      if {$port ne "" && $distance <= $reach} {
        set candidates $ungated
      }
    }
    lassign [nearest_register $candidates $x $y] best best_distance
    if {$best eq ""} {
      error "spares: no core register for [$inst getName]"
    }
    if {[$block findBTerm $best] ne "NULL"} {
      set source $best
      set net [[$block findBTerm $best] getNet]
    } else {
      set gate [net_driver $best]
      while {1} {
        set parent [net_driver [[$gate findITerm CLK] getNet]]
        if {$parent eq "" || ![string match ICG* [[$parent getMaster] getName]]} break
        set gate $parent
      }
      set source [$gate getName]
      set net [[$gate findITerm GCLK] getNet]
    }
    [$inst findITerm CLK] connect $net
    odb::dbStringProperty_create $inst spare_clock $source
    puts "spares: [$inst getName] clocked by $source, [spare_um $best_distance] um from its register"
  }
}

# the list
# groups with their centre and band, every cell with its place, the nets on
# its pins, and for the flops the gate net and the place in the chains
proc spare_list_write {file {chain_file ""}} {
  set block [ord::get_db_block]
  set places {}
  if {$chain_file ne "" && [file exists $chain_file]} {
    set chains [open $chain_file]
    set index {}
    while {[gets $chains line] >= 0} {
      if {![regexp {^(\S+) (\S+) (\S+)$} $line -> chain root name] || $root eq "lockup"} continue
      dict incr index $chain
      dict set places $name [list $chain [dict get $index $chain]]
    }
    close $chains
  }
  set out [open $file w]
  puts $out "# spare cells of [$block getName], written by the flow"
  set boxes {}
  foreach inst [spare_cells] {
    set group [[odb::dbIntProperty_find $inst spare_group] getValue]
    dict lappend boxes $group [$inst getBBox]
  }
  dict for {group cells} $boxes {
    set x0 [tcl::mathfunc::min {*}[lmap box $cells {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $cells {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $cells {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $cells {$box yMax}]]
    set name [format spare_g%02d $group]
    set band [[odb::dbStringProperty_find [$block findInst ${name}_tiehi] spare_band] getValue]
    puts $out "group $name [spare_um [expr {($x0 + $x1) / 2}]] [spare_um [expr {($y0 + $y1) / 2}]] $band"
  }
  foreach inst [spare_cells] {
    set name [$inst getName]
    set group [format spare_g%02d [[odb::dbIntProperty_find $inst spare_group] getValue]]
    lassign [$inst getLocation] x y
    puts $out "cell $name [[$inst getMaster] getName] $group [spare_um $x] [spare_um $y] [$inst getOrient]"
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
      puts $out "pin $name [[$term getMTerm] getName] [$net getName]"
    }
    set clock [odb::dbStringProperty_find $inst spare_clock]
    if {$clock ne "NULL"} {
      puts $out "clock $name [$clock getValue]"
    }
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] chain place
      puts $out "chain $name $chain [expr {$place - 1}]"
    }
  }
  close $out
}
