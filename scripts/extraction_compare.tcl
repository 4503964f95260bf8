source flow/settings.tcl
set_thread_count 4

set corner $::env(COMPARE_CORNER)
set layout $::env(COMPARE_LAYOUT)/final.odb
set spef $::env(COMPARE_PARASITICS)/$corner.spef
set out $::env(COMPARE_OUT)

proc fail {message} {
  puts "extraction compare $::corner: FAIL $message"
  exit 1
}

if {$corner ni {SS FF}} {
  fail "no corner $corner, give SS or FF"
}
foreach path [list $layout $spef] {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}
file mkdir $out

# libraries and layout
set libs [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]
foreach lib $libs {
  read_liberty $lib
}
read_db $layout

# extraction settings of the flow's stages after routing
source $platform/setRC.tcl
source $::env(ROUTE_HOOK)
use_extraction_rules $platform/rcx_patterns.rules

# every endpoint of a scene with the worst path to it
# the timer frees its paths at the next search, so each is written at once
proc write_slacks {file extraction mode sides} {
  foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes $mode -group_path_count 100000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $file [join [list $::corner $mode $check $extraction [$path check_role] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [format %.3f [expr {[$path slack] * 1e12}]]] \t]
      incr count
    }
    if {!$count} {
      fail "no $check endpoint in $mode on the $extraction parasitics"
    }
    puts "extraction compare $::corner: $extraction $mode $check: $count endpoints"
  }
}

# sign-off parasitics
# read once ahead of the constraints, and again once every scene is
# defined, because a scene defined after a read gets no parasitics from it
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}

# modes
# the constraints are read on the sign-off parasitics, as sign-off reads
# them, because the port delays count from the clock arrival of a register
# that the constraints choose by the parasitics then in force. The core
# clock is timed at 909 ps, and at SS also at the 1.0 GHz grade's 1000 ps.
# a period left in the environment would replace the 909 ps of func
unset -nocomplain ::env(CLK_PERIOD_PS)
set ::clock_tree_built 1
set modes {func shift}
if {$corner eq "SS"} {
  lappend modes func_1000
}
foreach mode $modes {
  if {$mode eq "func_1000"} {
    set ::env(CLK_PERIOD_PS) 1000
    read_sdc -mode $mode constraints/func.sdc
    unset ::env(CLK_PERIOD_PS)
  } else {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
  define_scene $mode -mode $mode -liberty $libs
  write_sdc $out/${mode}_$corner.sdc
}

if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}

# every scene must have the whole net of each loaded driver, and only
# unloaded outputs may have no parasitics
proc check_annotation {scene} {
  set_scene $scene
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
  if {[llength $partial] || [llength $bare]} {
    fail "[llength $partial] drivers with part of their net and [llength $bare] loaded drivers without parasitics\
      in $::spef at $scene (first [lindex [concat $partial $bare] 0]), so it is of another layout"
  }
  puts "extraction compare $::corner: $::spef annotates every loaded driver at $scene, $unloaded unloaded outputs without"
}
foreach mode $modes {
  check_annotation $mode
}

set file [open $out/slacks_$corner.tsv w]
foreach mode $modes {
  write_slacks $file signoff $mode [expr {$mode eq "func_1000" ? "max" : "max min"}]
}

# the flow's own extraction, as the repair after routing takes it
extract_for_timing
foreach mode {func shift} {
  write_slacks $file own $mode {max min}
}
close $file

# the flow's parasitics as a file, for the comparison by layer and net
# the kit has one set of rules, so both corners would write the same file
if {$corner eq "SS"} {
  extract_parasitics
  write_spef $out/own.spef
}
puts "extraction compare $corner: pass"
