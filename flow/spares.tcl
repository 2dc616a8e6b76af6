# Spare cells

# One cluster of the netlist's most used types near every register, for
# changes in metal later. Each spare's inputs are tied to its own cluster's
# tie cells, and its output drives nothing. Sourced by the placement stage
# once the design is legal.
set block [ord::get_db_block]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell type $name"
  }
  return $master
}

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
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set bins [dict create]
foreach point $registers {
  dict incr bins [expr {[lindex $point 0] / $spare_bin}],[expr {[lindex $point 1] / $spare_bin}]
}
puts "spares: [llength $registers] registers in [dict size $bins] bins"

# Bins within the radius of each bin's center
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

# Free row area of each bin: the rows' area less that of the cells on them
set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $spare_bin} {
    set x1 [expr {min($x + $spare_bin, [$box xMax])}]
    set key [expr {(($x + $x1) / 2) / $spare_bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $spare_bin}]
    dict set free $key [expr {([dict exists $free $key] ? [dict get $free $key] : 0.0) \
      + [um [expr {$x1 - $x}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {(([$box xMin] + [$box xMax]) / 2) / $spare_bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $spare_bin}]
  if {[dict exists $free $key]} {
    dict set free $key [expr {[dict get $free $key] - [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
set candidates {}
foreach key [lsort [dict keys $bins]] {
  if {[dict exists $free $key] && [dict get $free $key] >= $::env(SPARE_FREE_AREA)} {
    lappend candidates $key
  }
}
puts "spares: [llength $candidates] bins with registers have $::env(SPARE_FREE_AREA) um2 free or more"

# Choose cluster centers greedily, each at the bin center that reaches the
# most registers not yet within the radius of a center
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
    error "spares: [dict size $uncovered] bins of registers lie beyond every bin with room for spares"
  }
  lappend centers [bin_center $best]
  foreach key [dict get $neighbours $best] {
    dict unset uncovered $key
  }
}
puts "spares: [llength $centers] clusters"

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
  }
  incr cluster
}
global_connect
puts "spares: [llength $spare_cells] spare cells in $cluster clusters"

# Legalize the spares only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string range [$inst getName] 0 5] ne "spare_"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Keep the spare gates and their ties out of timing repair. The flops stay
# free, because the clock tree builder stops on a flop that it may not touch.
foreach inst $spare_cells {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_c*_low [$net getName]] || [string match spare_c*_high [$net getName]]} {
    $net setDoNotTouch 1
  }
}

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
puts [format "spares: every register within %.1f um of a cluster's center" $farthest]
if {$farthest > $::env(SPARE_REACH)} {
  error "spares: a register lies $farthest um from the nearest cluster"
}
