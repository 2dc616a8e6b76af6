# Floorplan

source flow/setup.tcl
source flow/scan.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set site_width [expr {[[place_site] getWidth] * 1.0}]
set row_height [expr {[[place_site] getHeight] * 1.0}]

# Measure the netlist, with each flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded $inst]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d macros of %.0f um2, cells of %.0f um2 with scan" [llength $macros] $macro_area $cell_area]

# The outline is fixed: the die and the core come from the settings, on the
# site and row grid, whatever the netlist measures
lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set rows [expr {[dbu $core_height] / $row_height}]
set sites [expr {[dbu $core_width] / $site_width}]
if {$die_x0 != 0 || $die_y0 != 0 || $rows != round($rows) || $sites != round($sites)
    || $core_x0 < 0 || $core_y0 < 0 || $core_x1 > $die_width || $core_y1 > $die_height} {
  error [format "floorplan: core %s does not lie on the rows and sites inside die %s" $::env(CORE_AREA) $::env(DIE_AREA)]
}
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(MAKE_TRACKS)
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Sort the macros by color slice and use
foreach {key inst} [macro_roles] {
  set macro($key) $inst
}

# Columns from west to east: macros bottom to top, the side their pins face, the gap after
set columns {
  {row_store} east channel
  {cluster_list} west back
  {tile_map} east channel
  {lens_b lens_a} west back
  {drive_1 drive_0} east channel
}

# Stand the macros upright in a band centered on the core, on a grid that
# keeps their M4 pins on the tracks and their edges on the rows
set y_grid [dbu $::env(MACRO_Y_GRID)]
set core [$block getCoreArea]
set band_bottom [expr {round(([$core yMin] + [$core yMax] - [dbu $::env(MACRO_BAND_HEIGHT)]) / 2.0 / $y_grid) * $y_grid}]
set stack_gap [dbu $::env(MACRO_STACK_GAP)]
set halo [dbu $::env(MACRO_HALO)]
set gap [dbu $::env(BACK_TO_BACK_GAP)]
set slices $::env(COLOR_SLICES)
set slice_width [expr {([$core xMax] - [$core xMin]) / double($slices)}]

set column_width 0
foreach {roles side after} $columns {
  set widest 0
  foreach role $roles {
    if {[info exists macro(0,$role)]} {
      set widest [expr {max($widest, [[$macro(0,$role) getMaster] getWidth])}]
    }
  }
  set width($roles) $widest
  incr column_width $widest
}
set channel [expr {($slice_width - $column_width - 2 * $gap) / 3.0}]
puts [format "floorplan: slices of %.2f um, channels of %.2f um between macro edges" [um [expr {int($slice_width)}]] [um [expr {int($channel)}]]]

set band_top $band_bottom
set back_gaps {}
for {set color 0} {$color < $slices} {incr color} {
  set x [expr {[$core xMin] + $color * $slice_width}]
  foreach {roles side after} $columns {
    set column_x [expr {[$core xMin] + int(round(($x - [$core xMin]) / $site_width) * $site_width)}]
    set y $band_bottom
    foreach role $roles {
      if {![info exists macro($color,$role)]} {
        continue
      }
      set inst $macro($color,$role)
      $inst setOrient [expr {$side eq "west" ? "R0" : "MY"}]
      $inst setLocation $column_x $y
      set top [expr {$y + [[$inst getMaster] getHeight]}]
      set band_top [expr {max($band_top, $top)}]
      set y [expr {int(round(($top + $stack_gap) / double($y_grid))) * $y_grid}]
    }
    if {[llength $back_gaps] % 2} {
      lappend back_gaps $column_x
    }
    if {$after eq "back"} {
      lappend back_gaps [expr {$column_x + $width($roles)}]
    }
    set x [expr {$x + $width($roles) + ($after eq "back" ? $gap : $channel)}]
  }
}
if {$band_top > [$core yMax]} {
  error "floorplan: the macro columns do not fit the core height"
}

# Hang the row store from the top of the band
for {set color 0} {$color < $slices} {incr color} {
  if {[info exists macro($color,row_store)]} {
    set inst $macro($color,row_store)
    set y [expr {int(round(($band_top - [[$inst getMaster] getHeight]) / double($y_grid))) * $y_grid}]
    $inst setLocation [lindex [$inst getLocation] 0] $y
  }
}
foreach inst $macros {
  $inst setPlacementStatus LOCKED
}
puts [format "floorplan: macros from y = %.2f to %.2f um" [um [expr {$band_bottom - [$core yMin]}]] [um [expr {$band_top - [$core yMin]}]]]

# Keep the placer out of the strips between back-to-back macros
foreach {west east} $back_gaps {
  set blockage [odb::dbBlockage_create $block $west $band_bottom $east $band_top]
  $blockage setSoft
}

# Clear row corridors under the M8 straps, so that no rail runs beneath a
# strap of the other net and every rail keeps its stacks to M9
set half [dbu [expr {$::env(PDN_STRAP_WIDTH) + $::env(PDN_M8_SPACING) / 2 + $::env(PDN_CORRIDOR_CLEARANCE)}]]
foreach center [strap_corridors] {
  set low [expr {$center - $half}]
  set high [expr {$center + $half}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $low && [$box yMin] < $high} {
      odb::dbRow_destroy $row
    }
  }
}

# Swap the flops for scan now that the outline is fixed
scan_swap

# Cut the rows around the macros and place the taps
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Add taps where a short row beside a macro was left too far from one
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set limit [dbu $::env(TAP_LIMIT)]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend row_taps $x
      }
    }
  }

  # Walk the row, covering each stretch that is beyond the limit from every tap
  set covered [$box xMin]
  foreach x [concat [lsort -integer $row_taps] [list [expr {[$box xMax] + $limit}]]] {
    while {$x - $limit > $covered} {
      set spot [expr {min($covered + $limit, [$box xMax] - $tap_width)}]
      set spot [expr {[$box xMin] + (($spot - [$box xMin]) / int($site_width)) * int($site_width)}]
      set tap [odb::dbInst_create $block $tap_master TAP_SHORT_ROW_$added]
      $tap setOrient [$row getOrient]
      $tap setLocation $spot [$box yMin]
      $tap setPlacementStatus LOCKED
      incr added
      set covered [expr {$spot + $tap_width + $limit}]
    }
    set covered [expr {max($covered, $x + $tap_width + $limit)}]
  }
}
puts "floorplan: added $added taps on short rows"

# Record the halos, which the row cut above has already cleared. One box
# holds an instance's halo, so the back edge gets the same width as the pin edge.
foreach inst $macros {
  odb::dbBox_create $inst $halo 0 $halo 0
}

source flow/pins.tcl

# Report the starting utilization
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$master eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: utilization %.2f%% (cells and macros), %.2f%% with %.0f um2 of taps" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] $tap_area]

# Stop if the cells no longer fit the rows' free area at the placement density
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set free_area [expr {$row_area - $tap_area}]
set density [expr {$cell_area / $free_area}]
puts [format "floorplan: cells fill %.1f%% of the rows' free %.0f um2, placement density %.0f%%" \
  [expr {100.0 * $density}] $free_area [expr {100.0 * $::env(PLACE_DENSITY)}]]
if {$density > $::env(PLACE_DENSITY)} {
  error "floorplan: the cells do not fit the fixed core at the placement density"
}

write_stage floorplan
