# clock arrivals, and the ring tree's delay to the core tree, for the tree
# and global route stages

proc clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "$clock does not reach [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins scene {clock clk}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene $clock]}]
  }
  expr {$sum / [llength $pins]}
}

proc location {pin} {
  set block [ord::get_db_block]
  lassign [[$block findITerm [get_full_name $pin]] getAvgXY] ok x y
  set dbu [$block getDefUnits]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ring tree delayed to the core tree
# in shift one tester clock drives both clock ports, and a ring tree that
# is 150 ps shorter than the core tree would need that much hold delay on
# every ring-to-core path, the 548-bit shadow among them. A few buffers at
# the root of clk_ring bring its registers to the arrival at FF of the
# latest core register that they feed, plus 15 ps, since the two trees
# share no cells and the 5% derate on each takes about 18 ps from a path
# between them. Set on the mean, the registers after it needed hold buffers.
proc balance_ring_clock {parasitics} {
  set ring_sinks [all_registers -clock clk_ring -clock_pins]
  set core_clock_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set core_clock_pins [get_full_name $pin] $pin
  }
  set ring_fed {}
  foreach end [get_fanout -from [all_registers -clock clk_ring -output_pins] -endpoints_only] {
    if {[get_property $end is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
      set name [get_full_name $clock_pin]
      if {[dict exists $core_clock_pins $name] && ![string match fakeram* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
        dict set ring_fed $name [dict get $core_clock_pins $name]
      }
    }
  }
  set ring_fed [dict values $ring_fed]
  set target [expr {[tcl::mathfunc::max {*}[lmap pin $ring_fed {clock_arrival $pin ff}]] + 15}]

  # the chain stands beside the pin, so that the pin's wire is short and the
  # top sees only the first buffer's input as its load
  set ring_root [get_pins -of_objects [get_nets -of_objects [get_ports clk_ring]] -filter "direction==input"]
  set block [ord::get_db_block]
  set pin_box [[lindex [[$block findBTerm clk_ring] getBPins] 0] getBBox]
  set dbu [$block getDefUnits]
  set ring_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]]
  set buffers 0
  while {[mean_arrival $ring_sinks ff clk_ring] < $target && $buffers < 24} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $ring_root \
      -location $ring_place -buffer_name ring_clock_delay -net_name ring_clock_delay]
    set ring_root [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction==input"]
    incr buffers
    estimate_parasitics -$parasitics
  }
  format "clk_ring root: %d buffers added, registers at %.1f ps against %.1f ps (latest %.1f) for the %d clk registers they feed at FF, %.1f against %.1f at SS" \
    $buffers [mean_arrival $ring_sinks ff clk_ring] [mean_arrival $ring_fed ff] [expr {$target - 15}] [llength $ring_fed] \
    [mean_arrival $ring_sinks ss clk_ring] [mean_arrival $ring_fed ss]
}
