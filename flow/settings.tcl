set top riobamba_ece
set build build/riobamba_ece
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
set slow_libs [list \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/fakeram_256x128.lib \
  $platform/lib/NLDM/fakeram7_64x256.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}

# constraints
# asynchronous resets, bounded by a maximum delay
set free_ports {rst_n rst_ring_n}

# floorplan
set site asap7sc7p5t
# the die is exactly 2:1 around the core
set die_margin_x 4.32
set die_margin_y 2.16
set core_width 362.88
set core_height 181.44
set stage_port_band 10.8
set stage_channel 12.96
set acc_port_row 8.64
set acc_lane_channel 18.144
set macro_halo 1.08
set macro_top_halo 2.16
# host bus band in core coordinates
set bus_band {110.16 173.88}
set bus_fence_width 8.64
set bus_pin_layers {M4 M6}
set edge_pin_layers {M5 M7}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# inputs whose nearest load stands farther than this get a buffer at the pin
set port_buffer_distance 5.0

# power grid
set rail_width 0.018
set strap_m5 {0.12 5.4}
set strap_m6 {0.288 10.8}
set strap_m7 {0.544 10.8}
set mesh_m8 {1.6 10.8}
set mesh_m9 {1.6 10.8}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set macro_clock_advance 85
set scan_chains 10
set lockup_cell DLLx1_ASAP7_75t_L

# spare cells
# a group of each kind on a grid of nine columns, at the full pitch in the
# south and at half of it in the north control band. The halt cause change
# of release 1.4, remapped onto these kinds, used inverters and AND2 gates
# most, hence two of each.
set spare_kinds {XOR2x2 XNOR2x2 NAND2x1 NOR2x1 AND2x2 AND2x2 OR2x2 AOI21x1 OAI21x1 AO22x1 AO22x1 OA22x2 INVx1 INVx1 INVx3 BUFx2 BUFx4}
set spare_flop SDFHx1
set spare_flops_south 1
set spare_flops_north 2
set spare_columns 9
set spare_pitch_south 36.0
set spare_pitch_north 18.0
set spare_north_y 112.32
set spare_edge_keepout 5.4
set spare_south_keepout 10.8
set spare_search 20.0
set spare_merge 15.0
set spare_ungated_reach 30.0
