source flow/settings.tcl
set_thread_count 4
set base $build
set build $::env(METAL_BUILD)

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

# flop sizes of the base layout, by name
set base_masters {}
set def [open $base/final.def]
while {[gets $def line] >= 0} {
  if {[regexp {^\s+- (\S+) ((SDFH|DLL|DFF)\S+) } $line -> name master]} {
    dict set base_masters $name $master
  }
}
close $def

# flop swap
# every rising-edge flop but the reset synchronizers' becomes the scan flop
# of the base's size, and a new flop the scan flop of the spare kind
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  if {[dict exists $base_masters $name]} {
    set master [dict get $base_masters $name]
    if {![string match SDFH* $master]} continue
  } else {
    lappend new_flops $name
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

# spare cells of the base, with their ties and clocks
# a spare pin keeps the net that the base gives it, but for the scan enable,
# which the netlist takes from its port, and the clock, which the list gives
# as the gate of the synthesized netlist (its cell or its output net); the
# gate copies below then take the spare flops that they clock in the base
set clocks {}
set pins {}
set spare_count 0
set file [open $base/spares.txt]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      odb::dbInst_create $block [$db findMaster $master] $name
      incr spare_count
    }
    pin {
      lappend pins [lrange $fields 1 3]
    }
    clock {
      dict set clocks [lindex $fields 1] [lindex $fields 2]
    }
  }
}
close $file
foreach entry $pins {
  lassign $entry cell pin net_name
  set iterm [[$block findInst $cell] findITerm $pin]
  switch $pin {
    SI - QN {}
    SE {
      $iterm connect $scan_enable
    }
    CLK {
      set gate [dict get $clocks $cell]
      set net [$block findNet $gate]
      if {$net eq "NULL"} {
        set gate_inst [$block findInst $gate]
        if {$gate_inst eq "NULL"} {
          error "metal netlist: clock gate $gate of $cell is not in the new netlist"
        }
        set net [[$gate_inst findITerm GCLK] getNet]
      }
      $iterm connect $net
    }
    default {
      $iterm connect [scan_net $net_name]
    }
  }
}
puts "metal netlist: $spare_count spare cells"

# clock gate copies of the base with their registers
set file [open $base/gate_copies.txt]
while {[gets $file line] >= 0} {
  set registers [lassign $line name original]
  set gate [$block findInst $original]
  if {$gate eq "NULL"} {
    error "metal netlist: clock gate $original of the copy $name is gone"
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
    # a lockup latch comes with the chains and takes the clock of the flop before it
    if {$inst eq "NULL" && [string match scan_lockup_* $register]} continue
    if {$inst eq "NULL"} {
      error "metal netlist: load $register of the copy $name is not in the new netlist"
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
}
close $file

# chains of the base, spare flops among them
# new flops stay out of the chains: each takes the place of a spare flop
# that is already stitched
set lockup_master [$db findMaster $lockup_cell]
set members {}
set file [open $base/scan_chains.txt]
while {[gets $file line] >= 0} {
  regexp {^(\S+) (\S+) (\S+)$} $line -> chain root name
  dict lappend members $chain [list $root $name]
}
close $file
dict for {chain entries} $members {
  set previous_net [scan_net "scan_in\[$chain\]"]
  [$block findBTerm "scan_in\[$chain\]"] connect $previous_net
  set previous_inst ""
  foreach entry $entries {
    lassign $entry root name
    if {$root eq "lockup"} {
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [scan_net "$name.q"]
      [$latch findITerm Q] connect $previous_net
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "metal netlist: flop $name of chain $chain is gone"
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst]
    set previous_inst $inst
  }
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

puts "metal netlist: [llength $new_flops] new flops[expr {[llength $new_flops] ? ": [join $new_flops {, }]" : ""}]"
write_verilog $build/metal_target.v
