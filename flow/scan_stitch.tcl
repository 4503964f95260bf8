source flow/settings.tcl
source flow/checks.tcl
source flow/kit.tcl
read_db $build/04_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  lappend flops [list $inst $root]
}

# order by location
# the core is cut into upright strips, walked up one strip and down the
# next. The ring clock's flops go as one block into the middle of a chain,
# so that every chain begins and ends on the core clock with a lockup
# latch at each change.
set core [$block getCoreArea]
set strips [expr {2 * $scan_chains}]
set strip_width [expr {([$core xMax] - [$core xMin]) / double($strips)}]
set keyed {}
foreach entry $flops {
  lassign $entry inst root
  lassign [$inst getLocation] x y
  set strip [expr {min($strips - 1, int(($x - [$core xMin]) / $strip_width))}]
  set height [expr {$strip % 2 ? -$y : $y}]
  lappend keyed [list $strip $height $inst $root]
}
set core_flops {}
set ring_flops {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  if {[lindex $entry 3] eq "clk"} {
    lappend core_flops $entry
  } else {
    lappend ring_flops $entry
  }
}
set total [llength $keyed]
set chain_length [expr {$total / $scan_chains}]
if {[llength $ring_flops] > $chain_length - 2} {
  error "the ring clock's [llength $ring_flops] flops do not fit inside one chain of $chain_length"
}
set host_chain [expr {$scan_chains / 2}]
set at [expr {$host_chain * $total / $scan_chains + ($chain_length - [llength $ring_flops]) / 2}]
set ordered [concat [lrange $core_flops 0 $at-1] $ring_flops [lrange $core_flops $at end]]

# a flop whose data comes straight from a flop of the other clock is a
# synchronizer's first stage, and no chain may end on one
proc first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]
        && [clock_root [[$driver findITerm CLK] getNet]] ne $root} {
      return 1
    }
  }
  return 0
}

# chains of equal length
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $ordered $first $last]
  set tail [lindex $members end]
  if {[first_stage [lindex $tail 2] [lindex $tail 3]]} {
    set members [lreplace $members end-1 end $tail [lindex $members end-1]]
  }
  lappend chains $members
}

proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# a flop whose output nothing reads has no net yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net "[$inst getName].scan"]
    $iterm connect $net
  }
  return $net
}

# stitch
# the lockup latch opens while the launching clock is low, so a chain that
# passes into the other clock keeps half a cycle of hold on either side
set lockup_master [$db findMaster $lockup_cell]
set report [open $build/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$port_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [scan_net "scan_in\[$chain\]"]
    $port_in connect $previous_net
  }
  set previous_root ""
  set previous_inst ""
  foreach member [lindex $chains $chain] {
    lassign $member strip height inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [scan_net "[$latch getName].q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $report "$chain lockup [$latch getName]"
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    puts $report "$chain $root [$inst getName]"
    set previous_net [output_net $inst]
    set previous_root $root
    set previous_inst $inst
  }

  # the tie that held scan_out low in the netlist goes
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port_out getNet]
  $port_out disconnect
  if {$old_net ne "NULL"} {
    set readers 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {!$readers && ![llength [$old_net getBTerms]]} {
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
global_connect

set lengths [lmap members $chains {llength $members}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan stitch: chains of $lengths flops, $lockups lockup latches"
if {$shortest < 0.95 * $longest} {
  error "scan chains differ by more than 5%"
}

read_constraints constraints/func.sdc
check_constrained
check_supplies
check_macros

write_db $build/05_stitch.odb
