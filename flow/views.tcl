source flow/settings.tcl
set_thread_count 6

# one corner a session, since with both loaded the fast view would take
# the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_db $build/final.odb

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
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# corner-free views, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/$top.v
  write_sdc $views/$top.sdc
}
