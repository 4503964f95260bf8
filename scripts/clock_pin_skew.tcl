source flow/settings.tcl
set_thread_count 4

set corner $::env(SKEW_CORNER)
set layout $::env(SKEW_BUILD)/final.def
set spef $::env(SKEW_PARASITICS)/$corner.spef
set sdc constraints/shift.sdc
if {[info exists ::env(SKEW_SDC)]} {
  set sdc $::env(SKEW_SDC)
}

proc fail {message} {
  puts "clock pin skew $::corner: FAIL $message"
  exit 1
}

proc slack_ps {seconds} {
  set text [format %+.2f [expr {$seconds * 1e12}]]
  if {$text eq "-0.00"} {
    return +0.00
  }
  return $text
}

if {$corner ni {FF SS}} {
  fail "no corner $corner, give FF or SS"
}
foreach path [list $layout $spef $sdc] {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}

# libraries and layout
# the router writes its database in a newer schema than this timer reads,
# so the layout comes from its DEF
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout

# parasitics
# unloaded outputs have no parasitics, every other driver must have all of its net
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set unloaded 0
set bare {}
set partial {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    set counted($kind) $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq "partially unannotated"} {
    lappend partial $name
  } elseif {$section eq "unannotated"} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      fail "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      lappend bare $name
    } else {
      incr unloaded
    }
  } else {
    fail "cannot read the parasitics annotation: $line"
  }
}
if {![info exists counted(unannotated)] || ![info exists counted(partially\ unannotated)]} {
  fail "cannot read the parasitics annotation: $text"
}
if {[llength $partial]} {
  fail "[llength $partial] drivers have parasitics for part of their net (first [lindex $partial 0]), so $spef is incomplete or of another layout"
}
if {[llength $bare]} {
  fail "[llength $bare] loaded drivers have no parasitics (first [lindex $bare 0]), so $spef is incomplete or of another layout"
}
puts "clock pin skew $corner: parasitics $spef, every loaded driver annotated, $unloaded unloaded outputs without"

# constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach clock {clk clk_ring} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$sdc defines no clock $clock"
  }
}

# clock gates
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_clock_gate]} {
    lappend gates $cell
  }
}
proc rising_gates {gates} {
  set open 0
  foreach gate $gates {
    set arrival [get_property [get_pins -of_objects $gate -filter "direction==output"] arrival_max_rise]
    if {$arrival ne "-INF" && $arrival > -1e20} {
      incr open
    }
  }
  return $open
}
puts "clock pin skew $corner: clock gates passing the rising clock with scan_en held at its port: [rising_gates $gates] of [llength $gates]"

# The kit's clock gates give their rising CLK to GCLK arc only without a
# condition, and the timer drops that arc once the conditional one holds,
# which scan_en at 1 makes it do. No gated register would then see a rising
# clock. The case is moved from the port to the flops' scan enables, so the
# gates' test enables are left free and pass both edges, as an open gate does.
set scan_enables {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name==SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend scan_enables $pin
  }
}
if {![llength $scan_enables]} {
  fail "no flop has its scan enable held at 1 by $sdc"
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $scan_enables
set open [rising_gates $gates]
puts "clock pin skew $corner: clock gates passing the rising clock with [llength $scan_enables] scan enables held instead: $open of [llength $gates]"
if {$open != [llength $gates]} {
  fail "[expr {[llength $gates] - $open}] clock gates still stop the rising clock"
}

# crossing paths
# the worst path of each endpoint. The timer frees its paths at the next
# search, so their figures are taken out at once.
proc crossing {from to delay} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set links 0
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
    set end [get_property $path endpoint]
    if {![get_property $end is_port] && [get_property $end lib_pin_name] eq "SI"} {
      incr links
    }
  }
  if {$worst eq ""} {
    fail "no paths from $from to $to for [expr {$delay eq "max" ? "setup" : "hold"}]"
  }
  list [llength $paths] $links [$worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

foreach {from to} {clk clk_ring clk_ring clk} {
  lassign [crossing $from $to max] count links setup($from) setup_start setup_end
  lassign [crossing $from $to min] - - hold($from) hold_start hold_end
  puts "clock pin skew $corner: $from -> $to: $count endpoints, $links at a scan input,\
    setup [slack_ps $setup($from)] ps, hold [slack_ps $hold($from)] ps"
  puts "clock pin skew $corner:   worst setup $setup_start -> $setup_end"
  puts "clock pin skew $corner:   worst hold $hold_start -> $hold_end"
  report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max -format full_clock_expanded -digits 2
}

# budget
# a later clk_ring pin costs hold into the ring and setup out of it
set late [expr {min($hold(clk), $setup(clk_ring))}]
set early [expr {min($setup(clk), $hold(clk_ring))}]
puts [format "clock pin skew %s: clk_ring may reach its pin up to %.2f ps later or %.2f ps earlier than clk" \
  $corner [expr {$late * 1e12}] [expr {$early * 1e12}]]
set faults {}
if {$late < 0 || $early < 0} {
  lappend faults "the crossing paths fail at equal clock pins"
}

# budget applied as source latency
# the binding slack must come to 0 and every other stay positive
foreach {clock budget} [list clk_ring $late clk $early] {
  if {$budget < 0} continue
  set_clock_latency -source [sta::time_sta_ui $budget] [get_clocks $clock]
  set slacks {}
  foreach {from to} {clk clk_ring clk_ring clk} {
    foreach delay {max min} {
      dict set slacks $from,$to,$delay [lindex [crossing $from $to $delay] 2]
    }
  }
  unset_clock_latency -source [get_clocks $clock]
  set least [tcl::mathfunc::min {*}[dict values $slacks]]
  set figures [lmap {key slack} $slacks {
    lassign [split $key ,] from to delay
    format "%s %s -> %s %s" [expr {$delay eq "max" ? "setup" : "hold"}] $from $to [slack_ps $slack]
  }]
  puts "clock pin skew $corner: $clock [format %.2f [expr {$budget * 1e12}]] ps late: [join $figures {, }] ps"
  if {abs($least) > 0.05e-12} {
    lappend faults "the least slack with $clock late is [slack_ps $least] ps, not 0"
  }
}

if {[llength $faults]} {
  fail [join $faults ", "]
}
puts "clock pin skew $corner: pass"
