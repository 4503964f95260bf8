source flow/settings.tcl
source flow/kit.tcl
read_db $build/01_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, narrow straps on M5 to M7, and an M8 and M9 mesh
# whose straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $strap_m5 0] -pitch [lindex $strap_m5 1] -offset 2.97
add_pdn_stripe -grid core -layer M6 -width [lindex $strap_m6 0] -pitch [lindex $strap_m6 1] -offset 2.7
add_pdn_stripe -grid core -layer M7 -width [lindex $strap_m7 0] -pitch [lindex $strap_m7 1] -offset 5.4
# the first M8 pair falls in the port band under the staging memories,
# where the drop was worst with the mesh starting above it
add_pdn_stripe -grid core -layer M8 -width [lindex $mesh_m8 0] -pitch [lindex $mesh_m8 1] -offset 2.7
add_pdn_stripe -grid core -layer M9 -width [lindex $mesh_m9 0] -pitch [lindex $mesh_m9 1] -offset 10.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's rules want 45 nm between V6 cuts and a wider V8 step than
# pdngen draws by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# M5 straps over each macro join its M4 supply pins to the core's M6
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid memories -layer M5 -width [lindex $strap_m5 0] -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/02_grid.odb
