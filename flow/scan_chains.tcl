# scan chain order and stitching, shared by the stitch after the first
# placement and the reorder after the clock tree

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock gate's output net above a clock pin, or the port's net
proc gate_net {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# scan flops with their clock port, clock gate net and leaf net
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no clock port behind it"
    }
    lappend flops [list $inst $root [gate_net $clock_net] [$clock_net getName]]
  }
  return $flops
}

# position along upright strips, walked up one strip and down the next
proc snake_key {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set strips [expr {2 * $::scan_chains}]
  set strip_width [expr {([$core xMax] - [$core xMin]) / double($strips)}]
  set strip [expr {max(0, min($strips - 1, int(($x - [$core xMin]) / $strip_width)))}]
  list $strip [expr {$strip % 2 ? -$y : $y}]
}

# chain order
# a link between flops of different clock gates has only the tree's root in
# common, and one between different leaf buffers shares less of the tree, so
# derating and skew on the rest of both branches must be covered by hold
# buffers. The flops of one gate stay together, with the gates from west to
# east, and within a gate the flops of one leaf net stay together, with the
# leaves and the flops of a leaf each in snake order. Before the tree the
# gate net is the only leaf. The ring clock's flops go as one block into
# the middle of a chain, so that every chain begins and ends on the core
# clock with a lockup latch at each change.
proc scan_order {flops} {
  set gate_x {}
  set gate_count {}
  set leaf_x {}
  set leaf_y {}
  set leaf_count {}
  foreach entry $flops {
    lassign $entry inst root gate leaf
    lassign [$inst getLocation] x y
    dict incr gate_count $gate
    dict incr gate_x $gate $x
    dict incr leaf_count $leaf
    dict incr leaf_x $leaf $x
    dict incr leaf_y $leaf $y
  }
  set gate_rank {}
  set gates {}
  foreach gate [dict keys $gate_count] {
    lappend gates [list $gate [expr {double([dict get $gate_x $gate]) / [dict get $gate_count $gate]}]]
  }
  set rank 0
  foreach entry [lsort -real -index 1 $gates] {
    dict set gate_rank [lindex $entry 0] $rank
    incr rank
  }
  set leaf_key {}
  foreach leaf [dict keys $leaf_count] {
    set count [dict get $leaf_count $leaf]
    dict set leaf_key $leaf [snake_key [expr {[dict get $leaf_x $leaf] / $count}] [expr {[dict get $leaf_y $leaf] / $count}]]
  }

  set keyed {}
  foreach entry $flops {
    lassign $entry inst root gate leaf
    lassign [dict get $leaf_key $leaf] leaf_strip leaf_height
    lassign [snake_key {*}[$inst getLocation]] strip height
    lappend keyed [list [dict get $gate_rank $gate] $leaf_strip $leaf_height $leaf $strip $height $inst $root]
  }
  set sorted [lsort -integer -index 5 $keyed]
  set sorted [lsort -integer -index 4 $sorted]
  set sorted [lsort -index 3 $sorted]
  set sorted [lsort -integer -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]

  set core_flops {}
  set ring_flops {}
  foreach entry $sorted {
    set member [list [lindex $entry 6] [lindex $entry 7]]
    if {[lindex $member 1] eq "clk"} {
      lappend core_flops $member
    } else {
      lappend ring_flops $member
    }
  }
  set total [llength $sorted]
  set chain_length [expr {$total / $::scan_chains}]
  if {[llength $ring_flops] > $chain_length - 2} {
    error "the ring clock's [llength $ring_flops] flops do not fit inside one chain of $chain_length"
  }
  set host_chain [expr {$::scan_chains / 2}]
  set at [expr {$host_chain * $total / $::scan_chains + ($chain_length - [llength $ring_flops]) / 2}]
  puts "scan order: [dict size $gate_count] clock gate nets, [dict size $leaf_count] leaf nets"
  return [concat [lrange $core_flops 0 $at-1] $ring_flops [lrange $core_flops $at end]]
}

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

proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_net_of {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net $name]
    $iterm connect $net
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

# chains of equal length, stitched in order
# the lockup latch opens while the launching clock is low, so a chain that
# passes into the other clock keeps half a cycle of hold on either side
proc scan_stitch {ordered report_file} {
  set block [ord::get_db_block]
  set total [llength $ordered]
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $total / $::scan_chains}]
    set last [expr {($chain + 1) * $total / $::scan_chains - 1}]
    set members [lrange $ordered $first $last]
    set tail [lindex $members end]
    if {[first_stage {*}$tail]} {
      set members [lreplace $members end-1 end $tail [lindex $members end-1]]
    }
    lappend chains $members
  }

  set lockup_master [[ord::get_db] findMaster $::lockup_cell]
  set report [open $report_file w]
  set lockups 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$port_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [scan_net "scan_in\[$chain\]"]
      $port_in connect $previous_net
    }

    # a chain whose input has a buffer beside its pin starts behind it
    foreach iterm [$previous_net getITerms] {
      set buffer [$iterm getInst]
      if {[$buffer isDoNotTouch] && [string match BUF* [[$buffer getMaster] getName]]} {
        set previous_net [output_net_of $buffer Y "[$buffer getName].out"]
      }
    }
    set previous_root ""
    set previous_inst ""
    foreach member [lindex $chains $chain] {
      lassign $member inst root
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

  set lengths [lmap members $chains {llength $members}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "scan stitch: chains of $lengths flops, $lockups lockup latches"
  if {$shortest < 0.95 * $longest} {
    error "scan chains differ by more than 5%"
  }
}

# the chains come apart: scan inputs and outputs free, lockup latches gone
proc scan_unstitch {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
    }
  }
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    [$block findBTerm "scan_out\[$chain\]"] disconnect
  }

  # buffers that repair put on the old links now drive nothing or are
  # driven by nothing, and go with their nets
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      set in_net [$input getNet]
      set out_net [$output getNet]
      set loads 0
      if {$out_net ne "NULL"} {
        set loads [expr {[llength [$out_net getITerms]] - 1 + [llength [$out_net getBTerms]]}]
      }
      set driven [expr {$in_net ne "NULL" && ([$in_net getFirstOutput] ne "NULL" || [llength [$in_net getBTerms]])}]
      if {$loads && $driven} continue
      if {$out_net ne "NULL" && !$loads} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
      } elseif {!$driven} {
        # its loads lose their driver too and are cut free
        if {$out_net ne "NULL"} {
          foreach load [$out_net getITerms] {
            if {[$load getInst] ne $inst} {
              $load disconnect
            }
          }
          odb::dbNet_destroy $out_net
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}
