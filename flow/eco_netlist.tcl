source flow/settings.tcl
set base $build
set build $::env(ECO_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/kit.tcl
read_verilog $build/synth.v
link_design $top
source flow/scan_chains.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# flops and lockup latches of the base layout, by name
# a flop takes the size that the base layout gave it, so that the netlist
# update keeps every flop as it stands, and the reset synchronizers' flops
# stay plain
set base_masters {}
set def [open $base/final.def]
while {[gets $def line] >= 0} {
  if {[regexp {^\s+- (\S+) ((SDFH|DLL|DFF)\S+) } $line -> name master]} {
    dict set base_masters $name $master
  }
}
close $def

# chains of the base layout
set chains {}
set file [open $base/scan_chains.txt]
while {[gets $file line] >= 0} {
  regexp {^(\S+) (\S+) (\S+)$} $line -> chain root name
  if {$root ne "lockup"} {
    dict lappend chains $chain [list $name $root]
  }
}
close $file

# flop swap
# as after the base floorplan: every rising-edge flop but the reset
# synchronizers' becomes the scan flop of its size under the same name
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  if {[dict exists $base_masters $name]} {
    set master [dict get $base_masters $name]
    if {![string match SDFH* $master]} continue
  } else {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "eco netlist: new flop $name has no clock port behind it"
    }
    lappend new_flops [list $name $root]
    set master SDFHx${drive}_ASAP7_75t_$flavour
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.plain"
  set scan [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
}

# spare cells of the base, from its list
# gates and ties keep their tie nets, and a spare flop takes the clock net
# of its gate or port, the scan enable and the low tie, and its chain place
# at the stitch below
set spares 0
set file [open $base/spares.txt]
while {[gets $file line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master
      odb::dbInst_create $block [$db findMaster $master] $name
      incr spares
    }
    pin {
      lassign $fields - name pin net_name
      set inst [$block findInst $name]
      if {[string match $spare_flop* [[$inst getMaster] getName]] && $pin ne "D"} continue
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      [$inst findITerm $pin] connect $net
    }
    clock {
      lassign $fields - name source
      set inst [$block findInst $name]
      set gate [$block findInst $source]
      set port [$block findBTerm $source]
      if {$gate ne "NULL"} {
        [$inst findITerm CLK] connect [[$gate findITerm GCLK] getNet]
      } elseif {$port ne "NULL"} {
        [$inst findITerm CLK] connect [$port getNet]
      } else {
        error "eco netlist: clock $source of the spare flop $name is not in the new netlist"
      }
      [$inst findITerm SE] connect $scan_enable
    }
    group - "" {}
    chain {}
    default {
      if {![string match #* $line]} {
        error "eco netlist: unread line of the spare list: $line"
      }
    }
  }
}
close $file
puts "eco netlist: $spares spare cells of the base"

# clock gate copies of the base layout, each with the registers that it
# clocks, so that the netlist update keeps them
set copies 0
set file [open $base/gate_copies.txt]
while {[gets $file line] >= 0} {
  set registers [lassign $line name original]
  set gate [$block findInst $original]
  if {$gate eq "NULL"} {
    error "eco netlist: clock gate $original of the copy $name is gone"
  }
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach term [$gate getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term isOutputSignal] || [$term getSigType] in {POWER GROUND}} continue
    [$copy findITerm [[$term getMTerm] getName]] connect $net
  }
  set net [odb::dbNet_create $block "${name}_gclk"]
  [$copy findITerm GCLK] connect $net
  foreach register $registers {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      puts "eco netlist: load $register of the copy $name is not in the new netlist"
      continue
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
  incr copies
}
close $file
puts "eco netlist: $copies clock gate copies of the base"

# base flops that the change removed
set missing 0
dict for {chain members} $chains {
  foreach member $members {
    if {[$block findInst [lindex $member 0]] eq "NULL"} {
      puts "eco netlist: base flop [lindex $member 0] is gone"
      incr missing
    }
  }
}
if {$missing} {
  error "eco netlist: $missing flops of the base chains are gone"
}

# new flops join the chain of the base flop with the longest common name,
# among those of the same clock, right behind it
proc common_length {a b} {
  set length 0
  set limit [expr {min([string length $a], [string length $b])}]
  while {$length < $limit && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}

foreach flop [lsort -index 0 -decreasing $new_flops] {
  lassign $flop name root
  set best_chain ""
  set best_length -1
  dict for {chain members} $chains {
    set index 0
    foreach member $members {
      if {[lindex $member 1] eq $root} {
        set length [common_length $name [lindex $member 0]]
        if {$length > $best_length} {
          set best_length $length
          set best_chain $chain
          set best_index $index
          set best_anchor [lindex $member 0]
        }
      }
      incr index
    }
  }
  set members [dict get $chains $best_chain]
  dict set chains $best_chain [linsert $members [expr {$best_index + 1}] $flop]
  puts "eco netlist: $name joins chain $best_chain behind $best_anchor"
}

# stitch
# the chains of the base in their order, with a lockup latch of the base's
# name wherever a chain changes clock
set lockup_master [$db findMaster $lockup_cell]
set report [open $build/scan_chains.txt w]
set lockups 0
set lengths {}
dict for {chain members} $chains {
  set previous_net [scan_net "scan_in\[$chain\]"]
  [$block findBTerm "scan_in\[$chain\]"] connect $previous_net
  set previous_root ""
  set previous_inst ""
  foreach member $members {
    lassign $member name root
    set inst [$block findInst $name]
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [scan_net "[$latch getName].q"]
      [$latch findITerm Q] connect $previous_net
      puts $report "$chain lockup [$latch getName]"
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    puts $report "$chain $root $name"
    set previous_net [output_net $inst]
    set previous_root $root
    set previous_inst $inst
  }
  lappend lengths [llength $members]

  # the tie that held scan_out low goes
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port_out getNet]
  $port_out disconnect
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set readers 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {!$readers} {
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $port_out connect $previous_net
}
close $report

puts "eco netlist: [llength $new_flops] new flops, chains of $lengths flops, $lockups lockup latches"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest < 0.95 * $longest} {
  error "eco netlist: scan chains differ by more than 5%"
}

write_verilog $build/eco_target.v
