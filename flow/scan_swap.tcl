source flow/settings.tcl
source flow/kit.tcl
read_db $build/02_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]

# flops fed by a net, looking through buffers and inverters
proc flops_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isSequential]} {
      lappend found $load
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set out [[$load findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[flops_behind $out]
      }
    }
  }
  return $found
}

# reset synchronizers
# their two flops with an asynchronous set and the two plain flops behind
# them stay off the chains, since no scan flop of the kit has a set pin
set excluded {}
set front {}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    dict set excluded [$inst getName] 1
    lappend front $inst
  }
}
for {set stage 0} {$stage < 2} {incr stage} {
  set next {}
  foreach inst $front {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    foreach load [flops_behind $net] {
      if {[dict exists $excluded [$load getName]]} continue
      if {[string match DFFHQN* [[$load getMaster] getName]]} {
        dict set excluded [$load getName] 1
        lappend next $load
      }
    }
  }
  set front $next
}
puts "scan swap: [dict size $excluded] reset synchronizer flops stay plain"

# flop swap
# each plain rising-edge flop is replaced by the scan flop of its drive
# strength under the same name. D, CLK and QN keep their nets, and the
# two flops compute the same function with SE low. A new cell belongs to no
# group, so the scan flop joins the fence of the flop it replaces.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  if {[dict exists $excluded $name]} continue
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  $inst rename "${name}.plain"
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  if {$group ne "NULL"} {
    $group removeInst $inst
    $group addInst $scan
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops swapped"
foreach group [$block getGroups] {
  puts "scan swap: fence [$group getName] holds [llength [$group getInsts]] cells"
}
global_connect

write_db $build/03_scan.odb
