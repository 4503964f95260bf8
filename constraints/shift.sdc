# tester clock
# both clock ports are driven from one tester clock in shift, so the two
# clocks share period and phase and are timed against each other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_ring}]
set_max_transition -clock_path 80 [get_clocks {clk clk_ring}]

# shift mode
# scan_en is held high while shifting, so every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
set tester_clock [at_mean_arrival clk]

# scan chains
set_input_delay {*}$tester_clock -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$tester_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester_clock -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester_clock -min 0 [get_ports {scan_out[*]}]

# functional ports
# the tester holds and samples the other clk ports on the same clock, with
# the budget of the scan ports
set held_inputs [get_ports {desc_valid desc_data[*] rec_ready hbi_*
  m0_arready m0_rvalid m0_rdata[*] m0_rid[*] m0_rresp[*] m0_rlast m0_awready m0_wready m0_bvalid m0_bid[*] m0_bresp[*]
  m1_awready m1_wready m1_bvalid m1_bid[*] m1_bresp[*]}]
set sampled_outputs [get_ports {desc_ready rec_valid rec_data[*] hbo_*
  m0_arvalid m0_araddr[*] m0_arid[*] m0_arlen[*] m0_arsize[*] m0_arburst[*] m0_rready
  m0_awvalid m0_awaddr[*] m0_awid[*] m0_awlen[*] m0_awsize[*] m0_awburst[*] m0_wvalid m0_wdata[*] m0_wstrb[*] m0_wlast m0_bready
  m1_awvalid m1_awaddr[*] m1_awid[*] m1_awlen[*] m1_awsize[*] m1_awburst[*] m1_wvalid m1_wdata[*] m1_wstrb[*] m1_wlast m1_bready}]
set_input_delay {*}$tester_clock -max 3000 $held_inputs
set_input_delay {*}$tester_clock -min 0 $held_inputs
set_output_delay {*}$tester_clock -max 3000 $sampled_outputs
set_output_delay {*}$tester_clock -min 0 $sampled_outputs

# ring ports
# the ring tree ends later than the core tree, so the ring ports count
# their budgets from the mean arrival at the ring registers, as in func
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# pin resets
# both resets are asserted asynchronously and reach only the set pins of
# reset_sync, which releases them on its own clock. Bound the pin-to-flop
# wire and drop hold, which has no meaning for an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
