source [file join [file dirname [info script]] load_timing.tcl]

# scan_en free, changing at the port with the tester clock's edge
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

# scan-enable pins of the scan flops and test-enable pins of the clock gates
proc late {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  format %.3f $value
}

set report [open $::env(OWN_REPORT) w]
foreach pattern {SDFH* ICGx*} {
  foreach cell [get_cells -filter "ref_name =~ $pattern"] {
    set pin [get_pins [get_full_name $cell]/SE]
    puts $report [join [list [get_full_name $pin] [get_property $cell ref_name] [late $pin rise] [late $pin fall]] "\t"]
  }
}
close $report
puts "scan enable $corner: report written"
