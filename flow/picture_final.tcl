source flow/settings.tcl
# the ECO's layout has a build folder of its own
if {[info exists ::env(LAYOUT_BUILD)]} {
  set build $::env(LAYOUT_BUILD)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/final.def

# routed layout with the signal layers, without the power mesh above M7
set hidden {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 3000 {*}$options $build/final_full.png
