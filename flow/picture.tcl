source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/06_place.def

# cells, macros and fences, without the upper grid and the nets; the
# cells are drawn only at a fine scale, so make shrinks the image afterwards
set hidden {Nets/* Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 4000 {*}$options $build/06_place_full.png
