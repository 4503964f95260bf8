# core clock
# the layout is closed at the 1.1 GHz grade, and the 1.0 GHz grade's
# sign-off gives its own period in CLK_PERIOD_PS
set clk_period 909
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# clock-path slew
# the trees are built to 45 ps at SS, and the limit leaves margin for the
# routed wires
set_max_transition -clock_path 80 [get_clocks {clk clk_ring}]

# functional mode
# scan_en is tied low in functional operation, so the scan mux in every
# flop and the test enable of every clock gate are held by case analysis.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory views are characterized at the typical corner only, so their
# arcs carry twice the derate of the kit's cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival clk_ring]

# m0 manager
set m0_inputs [get_ports {m0_arready m0_rvalid m0_rdata[*] m0_rid[*] m0_rresp[*] m0_rlast m0_awready m0_wready m0_bvalid m0_bid[*] m0_bresp[*]}]
set m0_outputs [get_ports {m0_arvalid m0_araddr[*] m0_arid[*] m0_arlen[*] m0_arsize[*] m0_arburst[*] m0_rready m0_awvalid m0_awaddr[*] m0_awid[*] m0_awlen[*] m0_awsize[*] m0_awburst[*] m0_wvalid m0_wdata[*] m0_wstrb[*] m0_wlast m0_bready}]
set_input_delay {*}$core_clock -max 400 $m0_inputs
set_input_delay {*}$core_clock -min 0 $m0_inputs
set_output_delay {*}$core_clock -max 450 $m0_outputs
set_output_delay {*}$core_clock -min 0 $m0_outputs

# m1 manager
set m1_inputs [get_ports {m1_awready m1_wready m1_bvalid m1_bid[*] m1_bresp[*]}]
set m1_outputs [get_ports {m1_awvalid m1_awaddr[*] m1_awid[*] m1_awlen[*] m1_awsize[*] m1_awburst[*] m1_wvalid m1_wdata[*] m1_wstrb[*] m1_wlast m1_bready}]
set_input_delay {*}$core_clock -max 400 $m1_inputs
set_input_delay {*}$core_clock -min 0 $m1_inputs
set_output_delay {*}$core_clock -max 450 $m1_outputs
set_output_delay {*}$core_clock -min 0 $m1_outputs

# descriptors and records
set command_inputs [get_ports {desc_valid desc_data[*] rec_ready}]
set command_outputs [get_ports {desc_ready rec_valid rec_data[*]}]
set_input_delay {*}$core_clock -max 550 $command_inputs
set_input_delay {*}$core_clock -min 0 $command_inputs
set_output_delay {*}$core_clock -max 550 $command_outputs
set_output_delay {*}$core_clock -min 0 $command_outputs

# host bus
set host_inputs [get_ports {hbi_valid hbi_data[*] hbi_strb[*] hbi_tag[*]}]
set host_outputs [get_ports {hbo_valid hbo_data[*] hbo_strb[*] hbo_tag[*]}]
set_input_delay {*}$core_clock -max 500 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 500 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports
# the chains begin and end on core clock flops, and their ports carry the
# host bus budget in functional mode, where they have no function
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 500 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 500 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# clock crossings
# the configuration copy and the status bits cross through a four-phase
# handshake and two-flop synchronizers. Bound every crossing to one core
# period so that held data settles before its qualifier is seen, and drop
# hold, which the synchronizers make meaningless.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# pin resets
# both resets are asserted asynchronously and reach only the set pins of
# reset_sync, which releases them on its own clock. Bound the pin-to-flop
# wire and drop hold, which has no meaning for an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
