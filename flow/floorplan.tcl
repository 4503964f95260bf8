source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/kit.tcl
read_verilog $build/synth.v
link_design $top
read_sdc constraints/func.sdc
set_dont_use $dont_use

# outline
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# macro origins sit on a 0.432 um step in x and 2.16 um in y from the die
# origin, which puts the memories' M4 pins on track and every edge on the
# site and row grid
proc snap {value step} {
  expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}
}

# staging memories, south-west
# the low and high macro of each bank face one shared pin channel, and the
# west macro of the pair is mirrored so that its pins face east
set stage_rams [macros_of fakeram_256x128]
if {[llength $stage_rams] != 4} {
  error "expected four staging macros, found [llength $stage_rams]"
}
set stage_width 16.72
set stage_y [snap [expr {$core_y0 + $stage_port_band}] 2.16]
set x $core_x0
foreach {west east} $stage_rams {
  place_macro -macro_name $west -location [list $x $stage_y] -orientation MY -exact
  set x [snap [expr {$x + $stage_width + $stage_channel}] 0.432]
  place_macro -macro_name $east -location [list $x $stage_y] -orientation R0 -exact
  set x [expr {$x + $stage_width}]
}

# accumulator memories, south-east
# three columns of two banks, pins facing west into the column's lane
# channel, on a port row that holds the m1 registers
set acc_rams [macros_of fakeram7_64x256]
if {[llength $acc_rams] != 6} {
  error "expected six accumulator macros, found [llength $acc_rams]"
}
set acc_width 33.25
set acc_height 46.8
set acc_y [snap [expr {$core_y0 + $acc_port_row}] 2.16]
set column_pitch [snap [expr {$acc_width + $acc_lane_channel}] 0.432]
set x [snap [expr {$core_x1 - $acc_width}] 0.432]

# the upper bank's lowest pin sits 48 nm above its edge, too close for a
# wire beside an abutted lower bank, so the banks stand one placement step
# (2.16 um) apart
set acc_stack_gap 2.16
foreach {upper lower} [lreverse $acc_rams] {
  place_macro -macro_name $lower -location [list $x $acc_y] -orientation R0 -exact
  place_macro -macro_name $upper -location [list $x [expr {$acc_y + $acc_height + $acc_stack_gap}]] -orientation R0 -exact
  set x [expr {$x - $column_pitch}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# macro keep-outs
# a thin halo on three sides leaves pin access free, and a wider one on
# the north faces keeps the middle band's cells off the macro edge
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($macro_halo * $dbu)}]
  set y0 [expr {[$box yMin] - round($macro_halo * $dbu)}]
  set x1 [expr {[$box xMax] + round($macro_halo * $dbu)}]
  set y1 [expr {[$box yMax] + round($macro_top_halo * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# host bus fences
# stage 1 stands near one third of the width and stage 2 near two thirds,
# each a column beside the pins' band
foreach stage {stage1 stage2} share {0.3333 0.6667} {
  set center [expr {$core_x0 + $share * $core_width}]
  set x0 [snap [expr {$center - $bus_fence_width / 2}] 0.432]
  set x1 [expr {$x0 + $bus_fence_width}]
  lassign [lmap y $bus_band {expr {$core_y0 + $y}}] y0 y1
  set region [odb::dbRegion_create $block host_bus_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region host_bus_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "*${stage}_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr members
    }
  }
  puts "fence host_bus_$stage: $members registers in $x0 $y0 $x1 $y1"
}

# pins
suppress_message PPL 70
source flow/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_top_halo

write_db $build/01_floorplan.odb
