# Release 1.2 change and spare cells on release 1.1's routed layout

source flow/setup.tcl
source flow/corners.tcl
set base_dir $::env(BASE_LAYOUT_DIR)
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints
read_shift_mode
set block [ord::get_db_block]

# Note every cell of the start, and keep the fill cells' places for the check below
set start_cells [dict create]
set start_fill [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set start_fill [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "eco: [dict size $start_cells] cells in the start, [dict size $start_fill] of them fill"

# Take out the fill. Finishing fills every gap again, and fill names follow
# their row and site, so only fill in gaps that take new cells changes.
remove_fillers


# Find a master, a net or a cell by name, and stop on a miss
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell type $name"
  }
  return $master
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# A net of the patch: an existing one, or a new one on first use
# New names escape their brackets as the netlist's own names do
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
    $net setSigType SIGNAL
    lappend ::new_nets [$net getName]
  }
  dict set ::touched_nets [$net getName] $net
  return $net
}

# Add a cell with its connections, unplaced
set new_cells {}
set new_nets {}
set touched_nets [dict create]
set split_nets [dict create]

proc patch_cell {name master pins} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name is already in the design"
  }
  set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [patch_net $net_name]
  }
  lappend ::new_cells $inst
  return $inst
}

# Move a pin of an existing cell to another net
proc patch_pin {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] $old
    dict set ::split_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect [patch_net $net_name]
}

# Apply the netlist patch
source $::env(ECO_PATCH)
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets from the patch"

# Clock the new status flop from the leaf of status[1:0], and stitch it into
# their scan chain right after status[1]
set status_1 [find_inst {u_regbank.status[1]$_DFF_P_}]
set status_2 [find_inst {u_regbank.status[2]$_DFF_P_}]
foreach pin {CLK SE} {
  set net [[$status_1 findITerm $pin] getNet]
  [$status_2 findITerm $pin] connect $net
  dict set touched_nets [$net getName] $net
}
set chain_net [[$status_1 findITerm QN] getNet]
set successor {}
foreach iterm [$chain_net getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    lappend successor $iterm
  }
}
if {[llength $successor] != 1} {
  error "eco: status\[1\] feeds [llength $successor] scan inputs"
}
set successor [lindex $successor 0]
set successor_name [[$successor getInst] getName]
$successor disconnect
$successor connect [[$status_2 findITerm QN] getNet]
[$status_2 findITerm SI] connect $chain_net
dict set touched_nets [$chain_net getName] $chain_net
dict set split_nets [$chain_net getName] $chain_net
puts "eco: status\[2\] stitched between status\[1\] and $successor_name"

# Rewrite the scan report with the new flop after status[1]
set report_in [open $base_dir/scan_chains.rpt]
set report_out [open $layout_dir/scan_chains.rpt w]
set chain_lines {}
set inserted 0
proc flush_chain {out lines} {
  if {[llength $lines] == 0} {
    return
  }
  regexp {^chain ([0-9]+) } [lindex $lines 0] -> number
  puts $out "chain $number [expr {[llength $lines] - 1}]"
  foreach line [lrange $lines 1 end] {
    puts $out $line
  }
}
while {[gets $report_in line] >= 0} {
  if {[string match "chain *" $line]} {
    flush_chain $report_out $chain_lines
    set chain_lines [list $line]
    continue
  }
  lappend chain_lines $line
  if {[string trim $line] eq {u_regbank.status[1]$_DFF_P_}} {
    lappend chain_lines {  u_regbank.status[2]$_DFF_P_}
    incr inserted
  }
}
flush_chain $report_out $chain_lines
close $report_in
close $report_out
if {$inserted != 1} {
  error "eco: status\[1\] found $inserted times in the scan report"
}

# Center of a cell's connected pins that are placed
proc pins_center {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      set point [$other getAvgXY]
      if {[lindex $point 0]} {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place each new cell at the center of what it connects to, the cells with
# only placed neighbours first
set unplaced $new_cells
while {[llength $unplaced] > 0} {
  set waiting {}
  set progress 0
  foreach inst $unplaced {
    set center [pins_center $inst]
    if {[llength $center] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
    incr progress
  }
  if {$progress == 0} {
    error "eco: [llength $waiting] new cells have no placed neighbour"
  }
  set unplaced $waiting
}

# Spare cells: one cluster of the netlist's most used types near every
# register. Each spare's inputs are tied to its own cluster's tie cells.
set spare_types {
  inv INVx1_ASAP7_75t_R low
  buf BUFx2_ASAP7_75t_R low
  nand2 NAND2x1_ASAP7_75t_R low
  nor2 NOR2x1_ASAP7_75t_R high
  nand3 NAND3x1_ASAP7_75t_R low
  aoi21 AOI21x1_ASAP7_75t_R low
  oai21 OAI21x1_ASAP7_75t_R high
  aoi22 AOI22x1_ASAP7_75t_R low
  oai22 OAI22x1_ASAP7_75t_R high
  xor2 XOR2x2_ASAP7_75t_R low
  xnor2 XNOR2x2_ASAP7_75t_R high
  ao22 AO22x1_ASAP7_75t_R low
  ao32 AO32x1_ASAP7_75t_R low
  sdfh SDFHx1_ASAP7_75t_R low
}
set spare_radius [dbu $::env(SPARE_RADIUS)]
set spare_bin [dbu $::env(SPARE_BIN)]

# Count the registers in square bins
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set bins [dict create]
foreach point $registers {
  set key [expr {[lindex $point 0] / $spare_bin}],[expr {[lindex $point 1] / $spare_bin}]
  dict incr bins $key
}
puts "eco: [llength $registers] registers in [dict size $bins] bins"

# Choose cluster centers greedily, each at the bin center that reaches the
# most registers not yet within the radius of a center
proc bin_center {key} {
  lassign [split $key ,] column row
  return [list [expr {$column * $::spare_bin + $::spare_bin / 2}] [expr {$row * $::spare_bin + $::spare_bin / 2}]]
}
proc within {a b limit} {
  set dx [expr {double([lindex $a 0] - [lindex $b 0])}]
  set dy [expr {double([lindex $a 1] - [lindex $b 1])}]
  return [expr {$dx * $dx + $dy * $dy <= double($limit) * $limit}]
}
set reach_bins [expr {$spare_radius / $spare_bin + 1}]
set neighbours [dict create]
foreach key [dict keys $bins] {
  lassign [split $key ,] column row
  set near {}
  for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
    for {set dy -$reach_bins} {$dy <= $reach_bins} {incr dy} {
      set other [expr {$column + $dx}],[expr {$row + $dy}]
      if {[dict exists $bins $other] && [within [bin_center $key] [bin_center $other] $spare_radius]} {
        lappend near $other
      }
    }
  }
  dict set neighbours $key $near
}
# Free area of each bin, from the fill taken out
set free [dict create]
dict for {name box} $start_fill {
  lassign $box x0 y0 x1 y1
  set key [expr {($x0 + $x1) / 2 / $spare_bin}],[expr {($y0 + $y1) / 2 / $spare_bin}]
  set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  dict set free $key [expr {([dict exists $free $key] ? [dict get $free $key] : 0.0) + $area}]
}
set candidates {}
foreach key [lsort [dict keys $bins]] {
  if {[dict exists $free $key] && [dict get $free $key] >= $::env(SPARE_FREE_AREA)} {
    lappend candidates $key
  }
}
puts "eco: [llength $candidates] bins with registers have $::env(SPARE_FREE_AREA) um2 free or more"

set uncovered $bins
set centers {}
while {[dict size $uncovered] > 0} {
  set best {}
  set best_count 0
  foreach candidate $candidates {
    set count 0
    foreach key [dict get $neighbours $candidate] {
      if {[dict exists $uncovered $key]} {
        incr count [dict get $uncovered $key]
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best_count == 0} {
    error "eco: [dict size $uncovered] bins of registers lie beyond every bin with room for spares"
  }
  lappend centers [bin_center $best]
  foreach key [dict get $neighbours $best] {
    dict unset uncovered $key
  }
}
puts "eco: [llength $centers] spare clusters"

# Build the clusters at their centers
set spare_cells {}
set cluster 0
foreach center $centers {
  set prefix [format spare_c%02d $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set tie_low [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
  [$tie_low findITerm L] connect $low
  set tie_high [odb::dbInst_create $block [find_master TIEHIx1_ASAP7_75t_L] ${prefix}_tiehi]
  [$tie_high findITerm H] connect $high
  set members [list $tie_low $tie_high]
  foreach {type master tie} $spare_types {
    set inst [odb::dbInst_create $block [find_master $master] ${prefix}_$type]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect [expr {$tie eq "low" ? $low : $high}]
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
    lappend new_cells $inst
  }
  dict set touched_nets [$low getName] $low
  dict set touched_nets [$high getName] $high
  incr cluster
}
puts "eco: [llength $spare_cells] spare cells"
global_connect


# Keep the new cells off the places where an earlier routing round found no
# way into their pins without moving another net's wires
set avoided {}
if {[file exists $layout_dir/eco_avoid.txt]} {
  set file [open $layout_dir/eco_avoid.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 4} {
      error "eco: unreadable place to avoid: $line"
    }
    lappend avoided [odb::dbBlockage_create $block {*}$line]
  }
  close $file
}
puts "eco: [llength $avoided] places avoided"

# Keep the new cells from under the other nets' wires on the lowest layers,
# which their pins and inner shapes would meet
set row_height [[place_site] getHeight]
set core [$block getCoreArea]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set covered [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $::env(ECO_CLEAR_LAYERS)} {
      continue
    }
    set row [expr {([$shape yMin] + [$shape yMax]) / 2 / $row_height}]
    dict lappend covered $row [list [$shape xMin] [$shape xMax]]
  }
}
set cleared 0
dict for {row spans} $covered {
  set y0 [expr {$row * $row_height}]
  set start {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$start ne {} && $x0 <= $end} {
      set end [expr {max($end, $x1)}]
      continue
    }
    if {$start ne {}} {
      lappend avoided [odb::dbBlockage_create $block $start $y0 $end [expr {$y0 + $row_height}]]
      incr cleared
    }
    set start $x0
    set end $x1
  }
  lappend avoided [odb::dbBlockage_create $block $start $y0 $end [expr {$y0 + $row_height}]]
  incr cleared
}
puts "eco: $cleared stretches of rows under wires on $::env(ECO_CLEAR_LAYERS) kept free"

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach blockage $avoided {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the new flop's clock from the leaf of status[1:0]'s stage whose sinks
# lie nearest to where the flop was placed, so that its branch adds the least
# wire to a leaf. Every leaf of the stage is two buffers below the stage.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: cell [$inst getName] has no input"
}

proc driven_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"} {
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

set clock_pin [$status_2 findITerm CLK]
set first_leaf [$clock_pin getNet]
set stage_net [input_net [net_driver [input_net [net_driver $first_leaf]]]]
set flop_point [$clock_pin getAvgXY]
set best_leaf $first_leaf
set best_distance 1e12
foreach branch [driven_nets $stage_net] {
  foreach leaf [driven_nets $branch] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $status_2} {
        continue
      }
      set point [$iterm getAvgXY]
      set distance [expr {abs([lindex $point 1] - [lindex $flop_point 1]) + abs([lindex $point 2] - [lindex $flop_point 2])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_leaf $leaf
      }
    }
  }
}
if {$best_leaf ne $first_leaf} {
  $clock_pin disconnect
  $clock_pin connect $best_leaf
  dict unset touched_nets [$first_leaf getName]
  dict set touched_nets [$best_leaf getName] $best_leaf
}
puts [format "eco: status\[2\] clocked from %s, %.1f um from its nearest sink, under the stage net %s" \
  [$best_leaf getName] [um [expr {int($best_distance)}]] [$stage_net getName]]

# Measure how far each register lies from its nearest cluster
set cluster_points {}
for {set index 0} {$index < $cluster} {incr index} {
  set x 0
  set y 0
  set members 0
  foreach inst $spare_cells {
    if {[string match [format spare_c%02d_* $index] [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr members
    }
  }
  lappend cluster_points [list [expr {$x / $members}] [expr {$y / $members}]]
}
set farthest 0
foreach point $registers {
  set nearest 1e12
  foreach center $cluster_points {
    set dx [expr {double([lindex $point 0] - [lindex $center 0])}]
    set dy [expr {double([lindex $point 1] - [lindex $center 1])}]
    set nearest [expr {min($nearest, sqrt($dx * $dx + $dy * $dy))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set farthest [um [expr {int($farthest)}]]
puts [format "eco: every register within %.1f um of a spare cluster's center" $farthest]
if {$farthest > $::env(SPARE_REACH)} {
  error "eco: a register lies $farthest um from the nearest spare cluster"
}


# Repair slew and timing on the new nets only, and name each cell it adds
proc new_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set before [new_cell_names]

# Keep timing repair to the patch's cells and nets
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  if {![string match spare_* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
foreach name $new_nets {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "eco: timing does not find the new net $name"
  }
  unset_dont_touch $net
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -skip_gate_cloning
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
set_dont_use $::env(HOLD_DELAY_CELLS)
foreach name [new_cell_names] {
  if {$name ni $before} {
    set inst [$block findInst $name]
    puts "eco: repair added $name ([[$inst getMaster] getName])"
    lappend new_cells $inst
  }
}

# Legalize the repair's cells
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no start cell moved or changed its type
set moved 0
foreach inst $locked {
  if {[dict get $start_places [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    puts "eco: [$inst getName] moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved or changed"
}

# Collect every net of a new cell
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
# A net that only gained pins keeps its wires, which the router extends. A net
# that lost a pin is routed again, so that no wire is left dangling, and so is
# one whose new branch broke a rule in an earlier round.
if {[file exists $layout_dir/eco_reroute.txt]} {
  set file [open $layout_dir/eco_reroute.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {[dict exists $touched_nets $name]} {
      dict set split_nets $name [dict get $touched_nets $name]
    }
  }
  close $file
}
set rewired 0
dict for {name net} $split_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [llength $new_cells] new cells, [dict size $touched_nets] nets to route, $rewired of them routed again"

# Write the patched layout with the touched nets unrouted. The router takes
# them in a session of their own, so that no other net's wires can move.
write_def $layout_dir/eco_open.def
set file [open $layout_dir/eco_cells.txt w]
foreach inst $new_cells {
  puts $file [$inst getName]
}
close $file
set file [open $layout_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $file $name
}
close $file
puts "eco: wrote $layout_dir/eco_open.def and the [dict size $touched_nets] nets to route"
