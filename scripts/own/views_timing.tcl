set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set kind $::env(VIEWS_KIND)
set work $::env(VIEWS_WORK)

# libraries of the corner, every flavour
# the memory views are typical only and serve every corner
foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
  foreach flavour {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$version.lib[expr {$group eq "SEQ" ? "" : ".gz"}]
  }
}
if {$kind eq "flat"} {
  foreach lib {fakeram_256x128.lib fakeram7_64x256.lib} {
    read_liberty $platform/lib/NLDM/$lib
  }
} else {
  read_liberty $::env(VIEWS_MODEL)
}

# test top, with the block as a netlist or as its model
read_verilog $work/views_top.v
if {$kind eq "flat"} {
  read_verilog $::env(VIEWS_NETLIST)
}
link_design views_top
if {$kind eq "flat"} {
  read_spef -path u_block $::env(VIEWS_SPEF)
  read_spef $::env(VIEWS_PORT_SPEF)
}

# clocks of the block and of the registers outside it
# the outside registers take ideal clocks, so that the latency set at each
# of them places its edge at the port delay of the SDC view
set period $::env(VIEWS_PERIOD)
create_clock -name clk -period $period [get_ports clk]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
create_clock -name clk_outside -period $period [get_ports clk_outside]
create_clock -name clk_ring_outside -period 5000 [get_ports clk_ring_outside]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_outside}]
set_clock_uncertainty -setup 150 [get_clocks {clk_ring clk_ring_outside}]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [get_clocks {clk clk_ring}]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation, on the cells and wires of the netlist
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$kind eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
}

# clock crossings inside the block, as the functional constraints bound them
set_max_delay $period -ignore_clock_latency -from [get_clocks {clk_ring clk_ring_outside}] -to [get_clocks {clk clk_outside}]
set_max_delay $period -ignore_clock_latency -from [get_clocks {clk clk_outside}] -to [get_clocks {clk_ring clk_ring_outside}]
set_false_path -hold -from [get_clocks {clk_ring clk_ring_outside}] -to [get_clocks {clk clk_outside}]
set_false_path -hold -from [get_clocks {clk clk_outside}] -to [get_clocks {clk_ring clk_ring_outside}]

# pin resets, bounded as in the functional constraints
set reset_launch [get_pins {launch_rst_n/CLK launch_rst_ring_n/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $reset_launch
set_false_path -hold -from $reset_launch

# mean clock arrival at the block's registers, measured on the netlist
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [$pin instance] ref_name]
    if {![string match u_block/* $name] || [string match fakeram* $cell] || [string match ICG* $cell]} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no registers of $clock in the block"
  }
  expr {$total / $count}
}
if {$kind eq "flat"} {
  puts [format "mean arrival clk %.2f clk_ring %.2f" [mean_arrival clk] [mean_arrival clk_ring]]

  # clock tree latency of the block, earliest and latest sink
  foreach clock {clk clk_ring} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match u_block/* [get_full_name $pin]]} {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    puts [format "clock tree %s %.2f %.2f" $clock [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}

# port delays of the SDC view
# an input launches at its -min and -max delay, and an output is captured
# at its -max delay (early) and its -min delay (late), both taken negative
set ports {}
set table [open $::env(VIEWS_PORTS)]
foreach line [split [string trim [read $table]] "\n"] {
  lassign [split $line "\t"] port direction clock early late register
  set pin [get_pins $register/CLK]
  set_clock_latency -min $early $pin
  set_clock_latency -max $late $pin
  if {$direction eq "input"} {
    lappend ports [list $port input [get_pins driver_[string range $register 7 end]/Y]]
  } else {
    lappend ports [list $port output [get_pins $register/D]]
  }
}
close $table

# slack through every port, and arrival at the outside register of each output
set result [open $work/views_${kind}_$corner.tsv w]
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  format %.2f $value
}
foreach entry $ports {
  lassign $entry port direction pin
  set setup [figure $pin slack_max]
  set hold [figure $pin slack_min]
  if {$direction eq "input"} {
    puts $result [join [list $port $setup $hold - -] "\t"]
  } else {
    set late [figure $pin arrival_max_rise]
    set late_fall [figure $pin arrival_max_fall]
    if {$late eq "-" || ($late_fall ne "-" && $late_fall > $late)} {
      set late $late_fall
    }
    set early [figure $pin arrival_min_rise]
    set early_fall [figure $pin arrival_min_fall]
    if {$early eq "-" || ($early_fall ne "-" && $early_fall < $early)} {
      set early $early_fall
    }
    puts $result [join [list $port $setup $hold $late $early] "\t"]
  }
}
close $result
puts "ports [llength $ports]"
