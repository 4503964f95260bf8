source flow/settings.tcl
source flow/checks.tcl
source flow/kit.tcl
read_db $build/05_stitch.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the tree will clock the memories early to buy hold at their inputs, so
# repair sees that advance on their clock pins already
set_clock_latency -$macro_clock_advance [get_pins *u_macro/clk]

# input port buffers
# each functional input gets a buffer beside its pin, kept with the net from
# the pin, so that the wire into the block lies behind it and the timing
# model sees one cell's pin load at the port. Left to repair, some host bus
# inputs were buffered 110 um inward, next to their stage. The scan inputs
# and the scan enable get one where their nearest load stands farther from
# the pin than the buffer distance, since the model otherwise lumps that
# wire into the port's pin capacitance.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set clocks {clk clk_ring}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $clocks} continue
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  if {$name eq "scan_en" || [string match scan_in* $name]} {
    set nearest ""
    foreach iterm [[$bterm getNet] getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    puts [format "input %s: nearest load %.1f um from the pin" $name $nearest]
    if {$nearest <= $port_buffer_distance} continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set port_net [get_nets -of_objects [get_ports $name]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port_net -location [list $x $y] \
    -buffer_name port_input -net_name port_input]
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch $port_net
  incr port_buffers
}
puts "input port buffers: $port_buffers"

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# reports at the slow corner with estimated wires and ideal clocks
estimate_parasitics -placement
check_constrained
check_supplies
check_macros
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_design_area >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 30 -format end > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $build/06_place.odb
write_def $build/06_place.def
write_verilog $build/06_place.v
