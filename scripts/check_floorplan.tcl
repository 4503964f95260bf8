source flow/settings.tcl
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
} else {
  set def $build/06_place.def
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
if {abs($width / $height - 2.0) > 0.02} {
  fault "core is $width x $height um, not 2:1"
}
if {[$die dx] != 2 * [$die dy]} {
  fault "die is [um [$die dx]] x [um [$die dy]] um, not exactly 2:1"
}
if {abs($width - $core_width) > 0.01 || abs($height - $core_height) > 0.01} {
  fault "core is $width x $height um, settings give $core_width x $core_height"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization < 40 || $utilization > 62} {
  fault [format "utilization %.1f%% is outside 40%% to 62%%" $utilization]
}

# macros
# kit memories have every pin on the west edge in R0, so a macro whose pins
# face west is R0 and one whose pins face east is MY
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fault "[llength $macros] macros placed, ten expected"
}
set east_facing 0
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  if {$orient ni {R0 MY}} {
    fault "$name is placed $orient, only R0 and MY face its pins sideways"
  }
  if {$master eq "fakeram7_64x256" && $orient ne "R0"} {
    fault "$name faces its pins east, away from the aligner"
  }
  if {$master eq "fakeram_256x128" && $orient eq "MY"} {
    incr east_facing
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    fault "$name is off the manufacturing grid"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault "$name leaves the core"
  }
  if {$master eq "fakeram_256x128" && [um [$box xMax]] > [um [$core xMin]] + [um [$core dx]] / 2} {
    fault "staging macro $name stands east of the middle"
  }
  if {$master eq "fakeram7_64x256" && [um [$box xMin]] < [um [$core xMin]] + [um [$core dx]] / 2} {
    fault "accumulator macro $name stands west of the middle"
  }
}
if {$east_facing != 2} {
  fault "$east_facing staging macros face east, two mirrored pairs need two"
}

# keep-outs
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($macro_halo * $dbu)}] [expr {[$box yMin] - round($macro_halo * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo * $dbu)}] [expr {[$box yMax] + round($macro_top_halo * $dbu)}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 owner
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] lies in the keep-out of $owner"
      }
    }
  }
}

# pin sides
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
set middle [expr {$die_x1 / 2}]
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      fault "pin $name is not placed"
    }
    continue
  }
  lassign $place x y layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ni {M8 M9}} {
      fault "supply pin $name is on $layer"
    }
    continue
  }
  if {$layer ni {M4 M5 M6 M7}} {
    fault "pin $name is on $layer, outside M4 to M7"
  }
  set south [expr {$y <= [$core yMin]}]
  set north [expr {$y >= [$core yMax]}]
  set west [expr {$x <= [$core xMin]}]
  set east [expr {$x >= [$core xMax]}]
  switch -glob $name {
    m0_* { set wanted [expr {$south && $x < $middle}] }
    m1_* { set wanted [expr {$south && $x > $middle}] }
    clk { set wanted [expr {$south && abs($x - $middle) < 0.05 * $die_x1}] }
    hbi_* { set wanted $west ; dict set heights [string range $name 3 end] in $y }
    hbo_* { set wanted $east ; dict set heights [string range $name 3 end] out $y }
    default { set wanted $north }
  }
  if {!$wanted} {
    fault "pin $name is on the wrong edge or half"
  }
}
dict for {field sides} $heights {
  if {![dict exists $sides in] || ![dict exists $sides out]} {
    fault "host bus bit $field lacks a side"
  } elseif {abs([dict get $sides in] - [dict get $sides out]) > $dbu} {
    fault "host bus bit $field enters and leaves more than 1 um apart"
  }
}

# scan chains
# each chain runs from scan_in to scan_out through SI and QN and the
# buffers that repair put between them, with a latch wherever it passes
# from one clock to the other
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# the chain's next stop behind a net: a flop's SI, a latch's D or the
# scan output, looking through buffers and inverters
proc next_stops {net chain} {
  set stops {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend stops [list end ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend stops [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend stops [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $stops
}

set lengths {}
set visited 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last_clock ""
  set last_kind ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set stops [next_stops $net $chain]
    if {[llength $stops] != 1} {
      fault "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $stops 0] kind inst
    if {$kind eq "end"} {
      set ended 1
      break
    } elseif {$kind eq "latch"} {
      set last_kind latch
      set net [[$inst findITerm Q] getNet]
    } else {
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      if {$last_clock ne "" && $clock ne $last_clock && $last_kind ne "latch"} {
        fault "chain $chain changes clock at [$inst getName] without a lockup latch"
      }
      set last_clock $clock
      set last_kind flop
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {!$ended} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
  incr visited $length
}
puts "scan chains: $lengths"
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] < 0.95 * [tcl::mathfunc::max {*}$lengths]} {
  fault "chains differ by more than 5%"
}
if {$visited != $scan_flops} {
  fault "chains hold $visited of $scan_flops scan flops"
}

# routing layers
if {$signal_layers ne "M2-M7" || ![string match M*-M7 $clock_layers]} {
  fault "signal layers $signal_layers and clock layers $clock_layers leave M1 to M7"
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: pass"
