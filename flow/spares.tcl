source flow/settings.tcl
source flow/kit.tcl
read_db $build/03_scan.odb
source flow/spare_list.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
proc um {value} {
  expr {$value / double($::dbu)}
}

# group cells
# the first row takes the two-input gates and the tie-high cell, the second
# the and-or gates, inverters, buffers, flops and the tie-low cell
proc group_rows {flops} {
  set first {}
  set second {}
  foreach kind $::spare_kinds {
    if {[regexp {^(XOR|XNOR|NAND|NOR|AND|OR|AOI|OAI)2|^(AOI|OAI)21} $kind]} {
      lappend first $kind
    } else {
      lappend second $kind
    }
  }
  lappend first TIEHIx1
  for {set index 0} {$index < $flops} {incr index} {
    lappend second $::spare_flop
  }
  lappend second TIELOx1
  list $first $second
}

proc row_width {kinds} {
  set width 0
  foreach kind $kinds {
    incr width [[$::db findMaster ${kind}_ASAP7_75t_L] getWidth]
  }
  return $width
}

# obstacles by row
# taps, end caps and macros already stand, the macro halos are blockages,
# the host bus fences are regions, and the port rows along the core's edges
# are kept free for the port registers
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boxes $box
  }
}

set x_low [expr {[$core xMin] + round($spare_edge_keepout * $dbu)}]
set x_high [expr {[$core xMax] - round($spare_edge_keepout * $dbu)}]
set y_low [expr {[$core yMin] + round($spare_south_keepout * $dbu)}]
set y_high [expr {[$core yMax] - round($spare_edge_keepout * $dbu)}]

# rows cut by the macros stand as several segments at one height, so free
# spans are kept by height: a sorted list of {x0 x1} for each
set segments {}
foreach row [$block getRows] {
  dict lappend segments [[$row getBBox] yMin] $row
}
set levels [lsort -integer [dict keys $segments]]
set free {}
foreach level $levels {
  set spans {}
  foreach row [dict get $segments $level] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
    set taken {}
    foreach obstacle $boxes {
      if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin]} {
        lappend taken [list [$obstacle xMin] [$obstacle xMax]]
      }
    }
    set start [expr {max([$box xMin], $x_low)}]
    set end [expr {min([$box xMax], $x_high)}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x0 x1
      if {$x0 > $start} {
        lappend spans [list $start [expr {min($x0, $end)}]]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$start < $end} {
      lappend spans [list $start $end]
    }
  }
  dict set free [lsearch $levels $level] [lsort -integer -index 0 $spans]
}
set rows {}
foreach level $levels {
  lappend rows [lindex [dict get $segments $level] 0]
}

# the leftmost site-aligned x in both rows' free spans that fits the width,
# nearest to the wanted x
proc fit_in_rows {first second width wanted} {
  set site [[[lindex $::rows $first] getSite] getWidth]
  set origin [lindex [[lindex $::rows $first] getOrigin] 0]
  set best ""
  foreach a [dict get $::free $first] {
    foreach b [dict get $::free $second] {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      set x0 [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
      if {$x1 - $x0 < $width} continue
      set x [expr {min(max($wanted - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$origin + int(round(($x - $origin) / double($site))) * $site}]
      if {$x < $x0} {
        incr x $site
      }
      if {$x + $width > $x1} continue
      if {$best eq "" || abs($x + $width / 2 - $wanted) < abs($best + $width / 2 - $wanted)} {
        set best $x
      }
    }
  }
  return $best
}

proc take_span {row x0 x1} {
  set spans {}
  foreach span [dict get $::free $row] {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} {
      lappend spans $span
      continue
    }
    if {$a < $x0} {
      lappend spans [list $a $x0]
    }
    if {$b > $x1} {
      lappend spans [list $x1 $b]
    }
  }
  dict set ::free $row $spans
}

# nearest free place of a group to a grid point, over row pairs within the
# search height
proc find_place {x y width} {
  set best ""
  set best_distance ""
  set limit [expr {round($::spare_search * $::dbu)}]
  for {set row 0} {$row < [llength $::rows] - 1} {incr row} {
    set row_y [[[lindex $::rows $row] getBBox] yMax]
    if {abs($row_y - $y) > $limit} continue
    set place_x [fit_in_rows $row [expr {$row + 1}] $width $x]
    if {$place_x eq ""} continue
    set distance [expr {hypot($place_x + $width / 2 - $x, $row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row $place_x]
      set best_distance $distance
    }
  }
  return $best
}

# grid
# columns at an even pitch over the core; the south has rows at the
# full pitch and the north band at half of it, twice the density there
set points {}
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set north_y [expr {round($spare_north_y * $dbu)}]
foreach {band y_from y_to pitch} [list south [$core yMin] $north_y $spare_pitch_south north $north_y [$core yMax] $spare_pitch_north] {
  set count [expr {max(1, round(($y_to - $y_from) / ($pitch * $dbu)))}]
  set step [expr {($y_to - $y_from) / double($count)}]
  for {set row 0} {$row < $count} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      lappend points [list $band [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}] [expr {round($y_from + ($row + 0.5) * $step)}]]
    }
  }
}

# placement
# a grid point inside a macro takes the nearest free place beside it, and is
# dropped where another group already stands within the merge distance
set zero_count 0
set groups 0
set placed_centres {}
foreach point $points {
  lassign $point band x y
  set flops [expr {$band eq "north" ? $spare_flops_north : $spare_flops_south}]
  lassign [group_rows $flops] first_kinds second_kinds
  set width [expr {max([row_width $first_kinds], [row_width $second_kinds])}]
  set place [find_place $x $y $width]
  if {$place eq ""} {
    puts "spares: no free place near [um $x] [um $y]"
    continue
  }
  lassign $place row place_x
  set centre_x [expr {$place_x + $width / 2}]
  set centre_y [[[lindex $rows $row] getBBox] yMax]
  set crowded 0
  foreach centre $placed_centres {
    if {hypot([lindex $centre 0] - $centre_x, [lindex $centre 1] - $centre_y) < $spare_merge * $dbu} {
      set crowded 1
    }
  }
  if {$crowded} {
    puts "spares: grid point [um $x] [um $y] dropped, its place lies beside another group"
    continue
  }
  lappend placed_centres [list $centre_x $centre_y]

  set group [format spare_g%02d $groups]
  set one [odb::dbNet_create $block ${group}_one]
  set zero [odb::dbNet_create $block ${group}_zero]
  foreach net [list $one $zero] {
    $net setSigType SIGNAL
  }
  set tie_inputs 0
  foreach kinds [list $first_kinds $second_kinds] offset {0 1} {
    set row_object [lindex $rows [expr {$row + $offset}]]
    set cell_x $place_x
    set used {}
    foreach kind $kinds {
      set master [$db findMaster ${kind}_ASAP7_75t_L]
      switch -glob $kind {
        TIEHI* {set name ${group}_tiehi}
        TIELO* {set name ${group}_tielo}
        default {
          set base [string tolower [regsub {x[0-9]+$} $kind ""]]
          if {[regexp {^(INV|BUF)} $kind]} {
            set base [string tolower $kind]
          }
          if {$kind eq $spare_flop} {
            set base flop
          }
          dict incr used $base
          set name ${group}_${base}_[expr {[dict get $used $base] - 1}]
        }
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row_object getOrient]
      $inst setLocation $cell_x [[$row_object getBBox] yMin]
      $inst setPlacementStatus FIRM
      odb::dbIntProperty_create $inst spare_group $groups
      set cell_x [expr {$cell_x + [$master getWidth]}]

      # inputs alternate between the two ties, the flop's data input is low,
      # and its scan pins join the chain at the stitch
      foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[string match TIEHI* $kind]} {
          $term connect $one
        } elseif {[string match TIELO* $kind]} {
          $term connect $zero
        } elseif {$kind eq $spare_flop} {
          if {$pin eq "D"} {
            $term connect $zero
          } elseif {$pin eq "SE"} {
            $term connect [[$block findBTerm scan_en] getNet]
          }
        } elseif {[$term isInputSignal]} {
          $term connect [expr {$tie_inputs % 2 ? $one : $zero}]
          incr tie_inputs
        }
      }
      if {$kind ne $spare_flop} {
        $inst setDoNotTouch 1
      }
    }
    take_span [expr {$row + $offset}] $place_x [expr {$place_x + $width}]
  }
  $one setDoNotTouch 1
  $zero setDoNotTouch 1
  odb::dbStringProperty_create [$block findInst ${group}_tiehi] spare_band $band
  puts [format "spares: %s %s at %.2f %.2f, grid point %.2f %.2f" $group $band [um $centre_x] [um $centre_y] [um $x] [um $y]]
  incr groups
}
global_connect

set count 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    incr count
  }
}
puts "spares: $groups groups, $count cells"
spare_list_write $build/spares.txt
write_db $build/03_spares.odb
