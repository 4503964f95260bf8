set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set top riobamba_ece
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# thread count does not change the netlist
set threads 8
if {[info exists env(SYNTH_THREADS)] && $env(SYNTH_THREADS) ne ""} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# slow corner, low threshold first so it sets the units
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

# memories last, since their views are in ns
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# cells kept out of mapping
# every flop must have a scan twin for the swap after the floorplan, so the
# Q-output and falling-edge flops are barred. Clock gates and lockup latches
# are only placed by hand. The three-input AND-OR and OR-AND cells came
# mostly with two inputs on one net, which the router's timer slows and the
# open timer does not, so the block's timing models disagreed with its netlist.
set dont_use {AO32x* OA332x* AO332x* AO331x* OA331x* OA33x* AO33x* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}

# mapping onto a given set of kinds
# SYNTH_ALLOWED_CELLS names a file of cell masters, one a line, and every
# other cell of the kit is barred as well; the bars above still hold, so a
# scan flop is listed by its plain twin (DFFHQNx1 for SDFHx1)
if {[info exists env(SYNTH_ALLOWED_CELLS)] && $env(SYNTH_ALLOWED_CELLS) ne ""} {
  set allowed {}
  set file [open $env(SYNTH_ALLOWED_CELLS)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set allowed $line 1
  }
  close $file
  set kit_cells {}
  foreach cell [get_lib_cells *_ASAP7_75t_*] {
    dict set kit_cells [get_name $cell] 1
  }
  foreach cell [dict keys $allowed] {
    if {![dict exists $kit_cells $cell]} {
      error "synthesis: allowed cell $cell is not in the libraries"
    }
  }
  foreach cell [dict keys $kit_cells] {
    if {![dict exists $allowed $cell]} {
      lappend dont_use $cell
    }
  }
  puts "synthesis: mapping onto [dict size $allowed] kinds from $env(SYNTH_ALLOWED_CELLS)"
}
set_dont_use $dont_use

read_rtl -top $top $sources

# register naming
# registers keep their RTL names and polarity, because the sign-off
# comparison against the RTL pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/synth_stages
report_results
report_cell_usage > $out/synth_cells.txt
report_design_area >> $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
