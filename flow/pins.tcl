proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc byte_lanes {data strobe bytes} {
  set names {}
  for {set j 0} {$j < $bytes} {incr j} {
    for {set i 0} {$i < 8} {incr i} {
      lappend names "$data\[[expr {8 * $j + $i}]\]"
    }
    lappend names "$strobe\[$j\]"
  }
  return $names
}

# spreads pins evenly from one point to another along an edge, taking the
# layers in turn so that neighbours sit on different metals
proc spread {names layers from to edge} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set layer_count [llength $layers]
  for {set i 0} {$i < $count} {incr i} {
    set at [expr {$from + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % $layer_count}]]
    switch $edge {
      south { set location [list $at 0] }
      north { set location [list $at $::die_top] }
      west { set location [list 0 $at] }
      east { set location [list $::die_right $at] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
  }
}

set die_right [expr {$core_x1 + $die_margin_x}]
set die_top [expr {$core_y1 + $die_margin_y}]
set middle [expr {$die_right / 2}]

# south edge, m0 west of the clock and m1 east of it
# read address and data face the staging memories, writes face the centre
set m0_pins [concat \
  m0_arvalid m0_arready [bits m0_araddr 40] [bits m0_arid 5] [bits m0_arlen 8] [bits m0_arsize 3] [bits m0_arburst 2] \
  m0_rvalid m0_rready [bits m0_rid 5] [bits m0_rresp 2] m0_rlast [bits m0_rdata 256] \
  m0_awvalid m0_awready [bits m0_awaddr 40] [bits m0_awid 4] [bits m0_awlen 8] [bits m0_awsize 3] [bits m0_awburst 2] \
  m0_bvalid m0_bready [bits m0_bid 4] [bits m0_bresp 2] \
  m0_wvalid m0_wready m0_wlast [byte_lanes m0_wdata m0_wstrb 32]]
set m1_pins [concat \
  m1_awvalid m1_awready [bits m1_awaddr 40] [bits m1_awid 4] [bits m1_awlen 8] [bits m1_awsize 3] [bits m1_awburst 2] \
  m1_bvalid m1_bready [bits m1_bid 4] [bits m1_bresp 2] \
  m1_wvalid m1_wready m1_wlast [byte_lanes m1_wdata m1_wstrb 32]]
spread $m0_pins $edge_pin_layers [expr {$core_x0 + 2}] [expr {$middle - 4}] south
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
spread $m1_pins $edge_pin_layers [expr {$middle + 4}] [expr {$core_x1 - 2}] south

# north edge, commands west, scan in the middle, ring east
set north_pins [concat \
  desc_valid desc_ready [bits desc_data 128] \
  rec_valid rec_ready [bits rec_data 64] \
  scan_en [bits scan_in 10] [bits scan_out 10] rst_n \
  rst_ring_n clk_ring ring_in_valid [bits ring_in_data 48] [bits ring_node_id 6] \
  ring_out_valid [bits ring_out_data 48]]
spread $north_pins $edge_pin_layers [expr {$core_x0 + 2}] [expr {$core_x1 - 2}] north

# host bus, west in and east out at matching heights
set host_in [concat [byte_lanes hbi_data hbi_strb 64] [bits hbi_tag 23] hbi_valid]
set host_out [concat [byte_lanes hbo_data hbo_strb 64] [bits hbo_tag 23] hbo_valid]
set bus_pins [lmap y $bus_band {expr {$core_y0 + $y}}]
spread $host_in $bus_pin_layers {*}$bus_pins west
spread $host_out $bus_pin_layers {*}$bus_pins east
