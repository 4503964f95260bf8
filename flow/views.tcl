source flow/settings.tcl
# the ECO's layout has a build folder of its own
if {[info exists ::env(LAYOUT_BUILD)]} {
  set build $::env(LAYOUT_BUILD)
}
set_thread_count 4

# one corner a session, since with both loaded the fast view would take
# the slow clock-to-output
# the memories have a typical view only, which serves both corners
set corner $::env(VIEW_CORNER)
foreach lib $slow_libs {
  set lib [string map [list _SS_ _[string toupper $corner]_] $lib]
  if {![file exists $lib]} {
    error "no $corner library $lib"
  }
  read_liberty $lib
}
read_db $build/final.odb

# the place and route tool's own settings for writing the models, if the
# make include names a hook (tools/): the models are read by a top in a
# timer that takes a gate's inputs one by one
if {[info exists ::env(VIEWS_HOOK)] && $::env(VIEWS_HOOK) ne ""} {
  source $::env(VIEWS_HOOK)
}

# constraints without the driving cells
# a model written with them counts the clock port's driver into every
# arc, so the views are timed from a copy that leaves them out
set views $build/views
file mkdir $views
set source [open constraints/func.sdc]
set copy [open $views/func_views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/func_views_$corner.sdc
set_propagated_clock [all_clocks]

# parasitics
# the kit has one set of extraction rules, so both corners carry the same values
source $::env(ROUTE_HOOK)
use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# leakage
# the model writer leaves the block's leakage out, so the timer's total at
# this corner, every cell and memory of the netlist with the spares, goes
# into the model's cell group
with_output_to_variable power {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
  error "views: the power report gives no total leakage"
}
set model [open $views/${top}_$corner.lib]
set text [read $model]
close $model
set cell_line "cell (\"$top\") \{"
set at [string first $cell_line $text]
if {$at < 0} {
  error "views: no cell group of $top in the model"
}
set at [expr {$at + [string length $cell_line]}]
set text "[string range $text 0 [expr {$at - 1}]]\n    cell_leakage_power : [format %.1f [expr {$leakage * 1e12}]];[string range $text $at end]"
set model [open $views/${top}_$corner.lib w]
puts -nonewline $model $text
close $model
puts [format "views: leakage %.4f mW at %s" [expr {$leakage * 1e3}] $corner]

# corner-free views, from the slow session
if {$corner eq "ss"} {
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/$top.v

  # abstract
  # every layer in use is blocked over the whole die, which on M8 and M9
  # would cover the supply pins, so only M1 to M7 keep their obstruction
  write_abstract_lef -bloat_occupied_layers $views/${top}_full.lef
  set abstract [open $views/${top}_full.lef]
  set lef [open $views/$top.lef w]
  set in_obstruction 0
  set keep 1
  foreach line [split [string trimright [read $abstract] "\n"] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [regexp {^M[1-7]$} $layer]
    }
    if {$keep} {
      puts $lef $line
    }
  }
  close $abstract
  close $lef
  file delete $views/${top}_full.lef
}
