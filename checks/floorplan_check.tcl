# Floorplan and scan check

# Targets from the specification
set target_utilization 52.0
set utilization_margin 1.5
set target_die {433.728 111.780}
set target_aspect 4.0
set target_slices 3
set target_signal_layers {M1 M7}
set target_rail_layers {M1 M2}
set target_strap_layers {M8 M9}
set target_halo 2.0
set target_chains 8
set target_balance_pct 10.0
set target_tail_clock reg_clk
set synchronizers {u_rst_core.* u_rst_reg.* u_rst_core_reg.*}

# Columns of a slice from west to east, and the side their pins face
set column_order {row_store cluster_list tile_map lens_b drive_1}
set pin_side {
  row_store east cluster_list west tile_map east
  lens_a west lens_b west drive_0 east drive_1 east
}

source checks/result.tcl

proc clean {object} {
  return [string map {\\ ""} [$object getName]]
}

# Read a DEF into a database of its own
proc load_def {path} {
  set db [odb::dbDatabase_create]
  foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} {
    error "check: cannot read $path"
  }
  puts "check: read $path"
  return [$chip getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

# Settings
set settings_ok [expr {
  $::env(COLOR_SLICES) == $target_slices
  && $::env(MAX_ROUTING_LAYER) eq [lindex $target_signal_layers 1]
  && $::env(PDN_RAIL_LAYERS) eq $target_rail_layers
  && $::env(PDN_STRAP_LAYERS) eq $target_strap_layers
  && $::env(MACRO_HALO) >= $target_halo
  && $::env(SCAN_CHAINS) == $target_chains
  && $::env(SCAN_BALANCE_PCT) <= $target_balance_pct
  && $::env(SCAN_TAIL_CLOCK) eq $target_tail_clock
}]
result settings $settings_ok [format "%s slices, signals to %s, rails on %s, straps on %s, halo %s um, %s chains within %s%%" \
  $::env(COLOR_SLICES) $::env(MAX_ROUTING_LAYER) \
  $::env(PDN_RAIL_LAYERS) $::env(PDN_STRAP_LAYERS) $::env(MACRO_HALO) $::env(SCAN_CHAINS) $::env(SCAN_BALANCE_PCT)]

# Utilization and outline at the floorplan
set block [load_def $::env(FLOORPLAN_DEF)]
set core [$block getCoreArea]
set core_width [um $block [$core dx]]
set core_height [um $block [$core dy]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.2f%% of a %.1f x %.1f um core, target %.0f%% +- %s" $utilization $core_width $core_height $target_utilization $utilization_margin]
set die [$block getDieArea]
set die_width [um $block [$die dx]]
set die_height [um $block [$die dy]]
result die [expr {abs($die_width - [lindex $target_die 0]) < 0.001 && abs($die_height - [lindex $target_die 1]) < 0.001}] \
  [format "die %.3f x %.3f um, fixed at %.3f x %.3f" $die_width $die_height {*}$target_die]
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - $target_aspect) <= 0.05 * $target_aspect}] [format "width over height %.2f, target %.1f" $aspect $target_aspect]

# The rest holds for the placed design
set block [load_def $::env(PLACED_DEF)]
set core [$block getCoreArea]
set die [$block getDieArea]
set slice_width [expr {double([$core dx]) / $target_slices}]
set halo [expr {round($target_halo * [$block getDefUnits])}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Sort the macros by slice and use
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [clean $inst]
  set role ""
  if {[regexp {^g_color\[([0-9]+)\]\.u_slice\.(.*)$} $name -> color path]} {
    foreach {pattern use} {u_row_store row_store u_cluster_list cluster_list u_tile_map tile_map
                           u_lens_a lens_a u_lens_b lens_b {g_gen\[0\]\.u_drive} drive_0 {g_gen\[1\]\.u_drive} drive_1} {
      if {[regexp "(^|\\.)$pattern\\." $path]} {
        set role $use
      }
    }
  }
  if {$role eq ""} {
    result macros 0 "$name has no column"
    continue
  }
  dict set macros $inst [list $color $role]
}

# Find the side of a macro that its signal pins face
proc facing_side {inst} {
  set master [$inst getMaster]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] < [$master getWidth] / 2} {
      incr west
    } else {
      incr east
    }
  }
  set side [expr {$west >= $east ? "west" : "east"}]
  if {[$inst getOrient] in {MY R180}} {
    set side [expr {$side eq "west" ? "east" : "west"}]
  }
  return $side
}

# Macro orientation, slice and column order
set wrong {}
foreach {inst use} $macros {
  lassign $use color role
  set box [$inst getBBox]
  set x_low [expr {[$core xMin] + $color * $slice_width}]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "[clean $inst] is not upright ([$inst getOrient])"
  } elseif {[facing_side $inst] ne [dict get $pin_side $role]} {
    lappend wrong "[clean $inst] faces [facing_side $inst], not [dict get $pin_side $role]"
  }
  if {[$box xMin] < $x_low - [$block getDefUnits] || [$box xMax] > $x_low + $slice_width + [$block getDefUnits]} {
    lappend wrong "[clean $inst] lies outside slice $color"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend wrong "[clean $inst] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend wrong "[clean $inst] is off the placement grid"
  }
  foreach {other other_use} $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend wrong "[clean $inst] overlaps [clean $other]"
    }
  }
  set column_x($color,$role) [$box xMin]
}
for {set color 0} {$color < $target_slices} {incr color} {
  set previous -1
  foreach role $column_order {
    if {[info exists column_x($color,$role)]} {
      if {$column_x($color,$role) <= $previous} {
        lappend wrong "slice $color has $role out of column order"
      }
      set previous $column_x($color,$role)
    }
  }
}
result "macro orientation" [expr {[llength $wrong] == 0 && [dict size $macros] > 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 5] {; }] : "[dict size $macros] macros upright inside their slices on the placement grid, apart, pins facing their channels, columns in order"}]

# Keep-outs: halos on the pin edges, no cell inside them, soft blockages between back-to-back macros
set wrong {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach {inst use} $macros {
  set box [$inst getBBox]
  set side [facing_side $inst]
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL"} {
    lappend wrong "[clean $inst] has no halo"
    continue
  }
  set width [expr {$side eq "west" ? [$halo_box xMin] : [$halo_box xMax]}]
  if {$width < $halo} {
    lappend wrong "[clean $inst] has a halo of [um $block $width] um on its pin edge"
  }
  set keep_out($inst) [expr {$side eq "west" ? [list [expr {[$box xMin] - $halo}] [$box xMin]] : [list [$box xMax] [expr {[$box xMax] + $halo}]]}]

  # A back-to-back partner lies within a few microns of the back edge
  foreach {other other_use} $macros {
    set other_box [$other getBBox]
    if {$side eq "west"} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    }
    if {$gap > 0 && $gap < 3 * $halo && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set covered 0
      set gap_low [expr {$side eq "west" ? [$box xMax] : [$other_box xMax]}]
      foreach area $soft {
        if {[$area xMin] <= $gap_low && [$area xMax] >= $gap_low + $gap
            && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend wrong "no soft blockage between [clean $inst] and [clean $other]"
      }
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach {macro use} $macros {
    set box [$macro getBBox]
    lassign $keep_out($macro) low high
    if {[$cell xMax] > $low && [$cell xMin] < $high && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  lappend wrong "$intruders cells inside pin-edge halos"
}
result "keep-outs" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 5] {; }] : "halos of [um $block $halo] um on every pin edge, none entered, [llength $soft] soft blockages between back-to-back macros"}]

# Pin sides
set wrong {}
set counts [dict create north 0 south 0 west 0]
set clock_x ""
set reset_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  set expected ""
  set color ""
  switch -regexp -matchvar match -- $name {
    {^(clk|rst_n|lum_.*)$} { set expected north }
    {^(phase|line)_([rgb])_} { set expected south; set color [lsearch {r g b} [lindex $match 2]] }
    {^(reg|scan)_} { set expected west }
  }
  if {$edge ne $expected} {
    lappend wrong "$name on the $edge edge, not $expected"
    continue
  }
  dict incr counts $edge
  if {$color ne ""} {
    set x_low [expr {[$core xMin] + $color * $slice_width}]
    if {$x < $x_low || $x > $x_low + $slice_width} {
      lappend wrong "$name is not under slice $color"
    }
  }
  if {$name eq "clk"} {
    set clock_x $x
  }
  if {$name eq "rst_n"} {
    set reset_x $x
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {$clock_x eq "" || abs($clock_x - $middle) > [$block getDefUnits]} {
  lappend wrong "clk is not at the north midpoint"
} elseif {$reset_x eq "" || abs($reset_x - $clock_x) > 2 * [$block getDefUnits]} {
  lappend wrong "rst_n is not beside clk"
}
result "pin sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 5] {; }] : "north [dict get $counts north], south [dict get $counts south] under their slices, west [dict get $counts west], clk at the north midpoint"}]

# Routing layers: signal pins and settings within the signal layers, supply stripes on rails and straps
set tech [[$block getDataBase] getTech]
set low [[$tech findLayer [lindex $target_signal_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
set wrong {}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  set level [[$tech findLayer $::env($setting)] getRoutingLevel]
  if {$level < $low || $level > $high} {
    lappend wrong "$setting is $::env($setting)"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        lappend wrong "[$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers [concat $target_rail_layers $target_strap_layers]
set stripes [dict create]

# Allow the macro grid's M5 and M6 straps, but only over a macro and its halo
set macro_grid_layers {M5 M6}
set macro_boxes {}
set halo_dbu [expr {round($::env(MACRO_HALO) * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
proc over_macro {box} {
  global macro_boxes
  foreach outline $macro_boxes {
    lassign $outline x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr stripes $layer
      if {$layer in $macro_grid_layers && [over_macro $box]} {
        continue
      }
      if {$layer ni $supply_layers} {
        lappend wrong "[$net getName] has a [$box getWireShapeType] on $layer outside the macros"
      }
    }
  }
}
foreach layer $target_strap_layers {
  if {![dict exists $stripes $layer]} {
    lappend wrong "no supply straps on $layer"
  }
}
result "routing layers" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange [lsort -unique $wrong] 0 5] {; }] : "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply stripes on [lsort [dict keys $stripes]]"}]

# Scan chains
proc sequential {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The flop behind a scan multiplexer's scan input, or nothing
proc muxed_flop {inst pin} {
  if {![string match scan_mux_* [$inst getName]] || $pin ne "A2"} {
    return ""
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [sequential [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc latch {inst} {
  return [string match {D[HL]L*} [[$inst getMaster] getName]]
}

# Count the signal inputs and outputs of a cell
proc signal_pins {inst direction} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction} {
      incr count
    }
  }
  return $count
}

# Follow a net through buffers and inverters to the pins that it finally drives
proc loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![sequential $inst] && ![latch $inst] && [signal_pins $inst INPUT] == 1 && [signal_pins $inst OUTPUT] == 1} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Follow a clock pin back to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set wrong {}
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend wrong "scan_in\[$chain\] drives nothing"
    continue
  }
  set members {}
  set net [$scan_in getNet]
  set ended 0
  while {!$ended} {
    set next {}
    foreach load [loads $net] {
      if {[string match "*BTerm*" $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        } elseif {[string match "scan_out*" [$load getName]]} {
          lappend wrong "chain $chain ends at [$load getName]"
          set ended 1
        }
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {([sequential $inst] && $pin eq "SI") || ([latch $inst] && $pin eq "D")} {
        lappend next $inst
      } elseif {[muxed_flop $inst $pin] ne ""} {
        lappend next [muxed_flop $inst $pin]
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      lappend wrong "chain $chain forks or stops after [llength $members] cells"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend wrong "chain $chain loops at [clean $inst]"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend members $inst
    set output [expr {[latch $inst] ? [$inst findITerm Q] : [$inst findITerm QN]}]
    set net [$output getNet]
  }

  # Only chain 7 has a lockup latch, with the tail clock's flops behind it
  set flops 0
  set behind 0
  foreach inst $members {
    if {[latch $inst]} {
      if {$chain != $target_chains - 1} {
        lappend wrong "chain $chain has a latch"
      }
      set behind 1
      continue
    }
    incr flops
    set root [clock_root [$inst findITerm CLK]]
    if {($root eq $target_tail_clock) != $behind} {
      lappend wrong "chain $chain has [clean $inst] on $root [expr {$behind ? {behind} : {ahead of}}] the lockup latch"
    }
  }
  lappend lengths $flops
}

# Sort the spare cells into used and unused (spare_pins, unused_spares)
source checks/spares.tcl

# Every flop but the synchronizers and the unused spares is on a chain
set missing 0
set total 0
set unused_flops 0
set used_flops {}
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  if {[dict exists $unused_spares [$inst getName]]} {
    incr unused_flops
    continue
  }
  if {[dict exists $spare_pins [$inst getName]]} {
    lappend used_flops [clean $inst]
  }
  set excluded 0
  foreach pattern $synchronizers {
    if {[string match $pattern [clean $inst]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  incr total
  if {![dict exists $on_chain [$inst getName]]} {
    incr missing
    if {$missing <= 3} {
      lappend wrong "[clean $inst] is on no chain"
    }
  }
}
puts [format "check: spare cells %d used, %d unused; spare flops %d used, %d unused and left out" \
  [expr {[dict size $spare_pins] - [dict size $unused_spares]}] [dict size $unused_spares] [llength $used_flops] $unused_flops]
if {[llength $used_flops] > 0} {
  puts "check: used spare flops [join [lsort $used_flops] { }]"
}
if {$missing > 0} {
  lappend wrong "$missing of $total flops are on no chain"
}
if {[llength $lengths] == $target_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || 100.0 * ($longest - $shortest) / $longest > $target_balance_pct} {
    lappend wrong "chains of $shortest to $longest flops"
  }
}
result "scan chains" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 5] {; }] : "$target_chains chains of [join $lengths {, }] flops, all $total flops but the synchronizers, $target_tail_clock at the tail of chain [expr {$target_chains - 1}]"}]

if {$failures > 0} {
  puts "check: FAILED, $failures of the floorplan and scan targets missed"
  exit 1
}
puts "check: PASSED, the floorplan and scan targets are met"
