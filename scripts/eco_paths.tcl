# worst setup and hold slack at the registers that the ECO touched, for one
# layout, mode and corner, on the sign-off extraction
# environment: LAYOUT (final.odb), PARASITICS (folder of SS.spef and FF.spef),
# MODE (func or shift), CORNER (ss or ff), OUT (report file)
source flow/settings.tcl
set_thread_count 4

set corner $::env(CORNER)
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)/[string toupper $corner].spef

# the changed cone's registers, the new flops and the flops whose scan input
# the new flops feed
set registers {
  u_desc_queue.halt$_DFF_P_
  u_desc_queue.halt_reject$_DFFE_PP_
  u_desc_queue.halt_overflow$_DFFE_PP_
  u_desc_queue.reject$_DFF_P_
  status_halted$_DFF_P_
  status_halt_reject$_DFF_P_
  status_halt_overflow$_DFF_P_
  status_idle$_DFF_P_
  u_ring_node.u_halted_sync.first$_DFF_P_
  u_ring_node.u_halt_reject_sync.first$_DFF_P_
  u_ring_node.u_halt_reject_sync.q$_DFF_P_
  u_ring_node.u_halt_overflow_sync.first$_DFF_P_
  u_ring_node.u_halt_overflow_sync.q$_DFF_P_
  u_ring_node.ring_out_data[0]$_DFF_P_
  u_ring_node.ring_out_data[1]$_DFF_P_
  u_ring_node.ring_out_data[5]$_DFF_P_
  u_ring_node.ring_out_data[6]$_DFF_P_
}

proc worst {pins side} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set report [open $::env(OUT) w]
foreach name $registers {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts $report "$name absent"
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set data [get_pins -quiet "$pattern/D"]
  set scan [get_pins -quiet "$pattern/SI"]
  puts $report "$name D setup [worst $data max] hold [worst $data min] SI setup [worst $scan max] hold [worst $scan min]"
}
close $report
