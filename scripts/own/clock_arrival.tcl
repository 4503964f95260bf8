source [file join [file dirname [info script]] load_timing.tcl]
puts [format "core period %s: %.1f" $corner [get_property [get_clocks clk] period]]

proc is_register {pin} {
  regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]
}

proc clock_pin {pin} {
  get_pins [get_full_name [get_cells -of_objects $pin]]/CLK
}

proc spread {arrivals} {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  list $low $high $mean [expr {$high - $low}]
}

# port registers
# the first register behind each functional input and the last one ahead of
# each functional output, whatever the logic between
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk clk_ring rst_n rst_ring_n scan_en} || [string match scan_in* $name]} continue
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  if {[is_register $pin]} {
    dict set port_registers [get_full_name [clock_pin $pin]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  if {[is_register $pin]} {
    dict set port_registers [get_full_name $pin] 1
  }
}

set failures 0
set arrivals {}
foreach name [dict keys $port_registers] {
  set pin [get_pins $name]
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  dict lappend arrivals $clock [arrival $pin]
}
foreach clock [lsort [dict keys $arrivals]] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  lassign [spread [dict get $arrivals $clock]] low high mean skew
  set verdict [expr {$skew > $limit ? "FAIL" : "pass"}]
  puts [format "port registers %s %s: %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (limit %.1f) %s" \
    $corner $clock [llength [dict get $arrivals $clock]] $low $high $mean $skew $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
if {![dict size $arrivals]} {
  puts "FAIL no port registers found"
  incr failures
}

# memory clock pins
# each must arrive no later than the earliest register that feeds the memory
set memories [lsort [lmap cell [get_cells *] {
  expr {[string match fakeram* [get_property $cell ref_name]] ? [get_full_name $cell] : [continue]}
}]]
if {![llength $memories]} {
  puts "FAIL no memories found"
  incr failures
}
foreach memory $memories {
  set clock_pin [get_pins $memory/clk]
  set data_pins [get_pins -of_objects [get_cells $memory] -filter "direction == input"]
  set feeding {}
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    if {![get_property $start is_port] && [is_register $start]} {
      lappend feeding [arrival $start]
    }
  }
  set memory_arrival [arrival $clock_pin]
  if {![llength $feeding]} {
    puts "memory $corner $memory: clock $memory_arrival ps, no feeding registers FAIL"
    incr failures
    continue
  }
  lassign [spread $feeding] low high mean
  set verdict [expr {$memory_arrival > $low ? "FAIL" : "pass"}]
  puts [format "memory %s %s: clock %.1f ps, %d feeding registers %.1f to %.1f ps, mean %.1f, %.1f ps ahead of the earliest %s" \
    $corner $memory $memory_arrival [llength $feeding] $low $high $mean [expr {$low - $memory_arrival}] $verdict]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

puts "clock arrival $corner: [expr {$failures ? "FAIL ($failures)" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
