# Clock trunk, taps and clock gates

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "clock trunk: no cell $name"
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place a clock cell with its center at x, y, on the nearest row
proc place_clock_cell {inst x y} {
  set row_height [[place_site] getHeight]
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set row [expr {int(round(double($y - $height / 2 - [$core yMin]) / $row_height))}]
  set x [expr {int(max([$core xMin], min([$core xMax] - $width, $x - $width / 2)))}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus PLACED
}

# Create a buffer between two nets
proc clock_buffer {name cell input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  place_clock_cell $inst $x $y
  return $inst
}

proc mean_point {points} {
  set count [llength $points]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc tap_of {x} {
  set core [[ord::get_db_block] getCoreArea]
  set taps $::env(CLOCK_TAPS)
  set tap [expr {int(double($x - [$core xMin]) * $taps / ([$core xMax] - [$core xMin]))}]
  return [expr {max(0, min($taps - 1, $tap))}]
}

# Sort a clock net's loads into clock gates, macro clock pins and registers
proc clock_loads {net} {
  set loads {gates {} macros {} registers {}}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [[$iterm getInst] getMaster]
    if {[$cell isBlock]} {
      dict lappend loads macros $iterm
    } elseif {[string match $::env(CLOCK_GATE_PATTERN) [$cell getName]]} {
      dict lappend loads gates $iterm
    } else {
      dict lappend loads registers $iterm
    }
  }
  return $loads
}

# Tap of the group with the most loads
proc largest_group {groups} {
  set largest ""
  dict for {tap members} $groups {
    if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
      set largest $tap
    }
  }
  return $largest
}

# Split loads by tap, and fold a group under the size floor into the
# nearest group of the same branch that is large enough
proc loads_by_tap {iterms} {
  set groups [dict create]
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    dict lappend groups [tap_of $x] $iterm
  }
  set largest [largest_group $groups]
  foreach tap [dict keys $groups] {
    if {$tap ne $largest && [llength [dict get $groups $tap]] < $::env(CLOCK_GROUP_MIN_SINKS)} {
      set nearest $largest
      dict for {other members} $groups {
        if {$other ne $tap && [llength $members] >= $::env(CLOCK_GROUP_MIN_SINKS)
            && abs($other - $tap) < abs($nearest - $tap)} {
          set nearest $other
        }
      }
      dict lappend groups $nearest {*}[dict get $groups $tap]
      dict unset groups $tap
    }
  }
  return $groups
}

# Cut a group into compact parts of at most the stage's fanout
proc split_group {members} {
  set result {}
  foreach part [split_points [iterm_points $members] $::env(CLOCK_GROUP_MAX_SINKS)] {
    set part_members {}
    foreach index $part {
      lappend part_members [lindex $members $index]
    }
    lappend result $part_members
  }
  return $result
}

# Cut points into compact parts of at most limit points each, as lists of
# indices: balanced parts by halving, or else seed each part at the point
# farthest from the seeds so far and move the seeds to the middle of their
# points a few times
proc split_points {points limit {balanced 0}} {
  set count [llength $points]
  set parts [expr {($count + $limit - 1) / $limit}]
  set all {}
  for {set index 0} {$index < $count} {incr index} {
    lappend all $index
  }
  if {$parts <= 1} {
    return [list $all]
  }
  if {$balanced} {
    return [bisect_points $points $all $parts]
  }
  set seeds [list [mean_point $points]]
  while {[llength $seeds] < $parts} {
    set farthest ""
    set farthest_distance -1
    foreach point $points {
      set distance [nearest_seed $point $seeds]
      if {[lindex $distance 1] > $farthest_distance} {
        set farthest $point
        set farthest_distance [lindex $distance 1]
      }
    }
    lappend seeds $farthest
  }
  for {set round 0} {$round < 10} {incr round} {
    set assigned [lrepeat $parts {}]
    foreach point $points {
      set part [lindex [nearest_seed $point $seeds] 0]
      lset assigned $part [concat [lindex $assigned $part] [list $point]]
    }
    set moved {}
    foreach part_points $assigned seed $seeds {
      lappend moved [expr {[llength $part_points] > 0 ? [mean_point $part_points] : $seed}]
    }
    set seeds $moved
  }
  set result [lrepeat $parts {}]
  set index 0
  foreach point $points {
    set part [lindex [nearest_seed $point $seeds] 0]
    lset result $part [concat [lindex $result $part] [list $index]]
    incr index
  }
  set kept {}
  foreach part $result {
    if {[llength $part] > 0} {
      lappend kept $part
    }
  }
  return $kept
}

# Cut points into parts of equal size by halving them across their wider
# side, as lists of indices
proc bisect_points {points indices parts} {
  if {$parts <= 1} {
    return [list $indices]
  }
  set xs {}
  set ys {}
  foreach index $indices {
    lassign [lindex $points $index] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach index $indices {
    lappend keyed [list [lindex $points $index $axis] $index]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($low_parts) / $parts))}]
  return [concat [bisect_points $points [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [bisect_points $points [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Halve every part whose points spread wider than the span, as half the
# perimeter of their box, so that no leaf wire grows long enough to slow the
# clock edge at its far registers
proc split_wide {points parts span} {
  set result {}
  foreach part $parts {
    set xs {}
    set ys {}
    foreach index $part {
      lassign [lindex $points $index] x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $part] > 1 && $width > $span} {
      set result [concat $result [split_wide $points [bisect_points $points $part 2] $span]]
    } else {
      lappend result $part
    }
  }
  return $result
}

proc nearest_seed {point seeds} {
  lassign $point x y
  set best 0
  set best_distance inf
  set index 0
  foreach seed $seeds {
    lassign $seed seed_x seed_y
    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Place a load by its pin on a macro and by its cell otherwise
proc iterm_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [inst_center [$iterm getInst]]
}

proc iterm_points {iterms} {
  set points {}
  foreach iterm $iterms {
    lappend points [iterm_point $iterm]
  }
  return $points
}

# Build the trunk from the clock port to the taps, and a gate stage below
# every tap: one clock gate for each gated unit's registers in the tap's
# reach, and one buffer in the same place in the tree for the free registers.
# The macro clock pins are taken off and returned with the group that is to
# clock them.
proc build_clock_trunk {clock_port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set taps $::env(CLOCK_TAPS)
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set port_net [[$block findBTerm $clock_port] getNet]
  set port_box [[$block findBTerm $clock_port] getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

  # Trunk height: the middle of the band north of the macros
  set macro_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
  }
  set trunk_y [expr {($macro_top + [dbu $::env(MACRO_HALO)] + [$core yMax]) / 2}]

  # Take every load off the port net
  set loads [clock_loads $port_net]
  foreach kind {gates macros registers} {
    foreach iterm [dict get $loads $kind] {
      $iterm disconnect
    }
  }

  # Set aside the gates of single SRAM clock pins. Each stays on its pin and
  # joins the SRAM's branch beside the macro, and the pin is grouped with the
  # free registers, as an ungated pin would be.
  set single [dict create]
  foreach {gate pin} [sram_gates] {
    dict set single [$gate getName] $pin
  }
  set unit_gates {}
  set sram_gated {}
  foreach gate_pin [dict get $loads gates] {
    set gate [$gate_pin getInst]
    if {[llength [dict get [clock_loads [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]] gates]] > 0} {
      error "clock trunk: [$gate getName] drives another clock gate"
    }
    if {[dict exists $single [$gate getName]]} {
      lappend sram_gated [dict get $single [$gate getName]]
    } else {
      lappend unit_gates $gate_pin
    }
  }

  # Gate each unit's registers by tap: the original gate keeps its largest
  # group, and each other group gets a copy of the gate
  set stages {}
  set macro_pins {}
  foreach gate_pin $unit_gates {
    set gate [$gate_pin getInst]
    set gated_net [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]
    set gated [clock_loads $gated_net]
    set groups [loads_by_tap [concat [dict get $gated registers] [dict get $gated macros]]]
    set largest [largest_group $groups]
    dict for {tap tap_members} $groups {
      set index 0
      foreach members [split_group $tap_members] {
        if {$tap eq $largest && $index == 0} {
          set stage $gate
          set net $gated_net
          $gate swapMaster [master $::env(CLOCK_GATE_STAGE)]
        } else {
          set base [string map {\\ "" [ _ ] _ . _} [$gate getName]]
          set stage [odb::dbInst_create $block [master $::env(CLOCK_GATE_STAGE)] ${base}_tap${tap}_$index]
          set net [new_net clk_gated_${base}_tap${tap}_$index]
          foreach pin $::env(CLOCK_GATE_CONTROLS) {
            [$stage findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          [$stage findITerm $::env(CLOCK_GATE_OUTPUT)] connect $net
        }
        foreach iterm $members {
          $iterm disconnect
          if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm $net
          } else {
            $iterm connect $net
          }
        }
        lassign [mean_point [iterm_points $members]] x y
        place_clock_cell $stage $x $y
        dict lappend stages $tap [list $stage $net]
        incr index
      }
    }
  }

  # Put the free registers under a buffer at each tap
  set free [loads_by_tap [concat [dict get $loads registers] [dict get $loads macros] $sram_gated]]
  dict for {tap tap_members} $free {
    set index 0
    foreach members [split_group $tap_members] {
      set net [new_net clk_free_tap${tap}_$index]
      lassign [mean_point [iterm_points $members]] x y
      set stage [odb::dbInst_create $block [master $::env(CLOCK_FREE_STAGE)] clkbuf_free_tap${tap}_$index]
      [$stage findITerm [lindex $::env(CLOCK_BUFFER_PINS) 1]] connect $net
      place_clock_cell $stage $x $y
      foreach iterm $members {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend macro_pins $iterm $net
        } else {
          $iterm connect $net
        }
      }
      dict lappend stages $tap [list $stage $net]
      incr index
    }
  }

  # Tap buffers at the middle of the loads they drive. A tap's gate stages
  # are shared by its buffers from north to south, which keeps each tap net
  # short in a region as tall as the core.
  set tap_nets {}
  set tap_points {}
  for {set tap 0} {$tap < $taps} {incr tap} {
    if {![dict exists $stages $tap]} {
      error "clock trunk: tap $tap has no loads"
    }
    set keyed {}
    foreach entry [dict get $stages $tap] {
      lappend keyed [list [lindex [inst_center [lindex $entry 0]] 1] $entry]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set count [llength $keyed]
    set drivers $::env(CLOCK_TAP_DRIVERS)
    set nets {}
    set points {}
    for {set part 0} {$part < $drivers} {incr part} {
      set net [new_net clk_tap${tap}_$part]
      set part_points {}
      foreach keyed_entry [lrange $keyed [expr {$part * $count / $drivers}] [expr {($part + 1) * $count / $drivers - 1}]] {
        set stage [lindex $keyed_entry 1 0]
        [stage_input $stage] connect $net
        lappend part_points [inst_center $stage]
      }
      if {[llength $part_points] == 0} {
        error "clock trunk: tap $tap has fewer gate stages than buffers"
      }
      set tap_x [expr {[$core xMin] + ($tap + 0.5) * $core_width / $taps}]
      lassign [mean_point $part_points] mean_x mean_y
      lappend nets $net
      lappend points [list $tap_x $mean_y]
    }
    lappend tap_nets $nets
    lappend tap_points $points
  }

  # Binary trunk: each level halves the span, from the port to the taps
  set trunk_cells {}
  set trunk_nets [list $port_net]
  set level_x [list $root_x]
  set root_net [new_net clk_trunk_root]
  lappend trunk_cells [clock_buffer clkbuf_trunk_root $::env(CLOCK_TRUNK_BUFFER) $port_net $root_net $root_x $trunk_y]
  set level_nets [list $root_net]
  lappend trunk_nets $root_net
  set span [expr {$core_width / 4.0}]
  set level 1
  while {[llength $level_nets] * 2 < $taps} {
    set next_nets {}
    set next_x {}
    foreach net $level_nets x $level_x {
      foreach side {-1 1} {
        set branch_x [expr {$x + $side * $span}]
        set index [llength $next_nets]
        set output [new_net clk_trunk_l${level}_$index]
        lappend trunk_cells [clock_buffer clkbuf_trunk_l${level}_$index $::env(CLOCK_TRUNK_BUFFER) $net $output $branch_x $trunk_y]
        lappend next_nets $output
        lappend next_x $branch_x
      }
    }
    set level_nets $next_nets
    set level_x $next_x
    lappend trunk_nets {*}$level_nets
    set span [expr {$span / 2}]
    incr level
  }
  set tap 0
  foreach net $level_nets x $level_x {
    foreach side {0 1} {
      foreach tap_net [lindex $tap_nets $tap] point [lindex $tap_points $tap] {
        lassign $point tap_x tap_y
        set name [string map {clk_ clkbuf_} [$tap_net getName]]
        lappend trunk_cells [clock_buffer $name $::env(CLOCK_TAP_BUFFER) $net $tap_net $tap_x $tap_y]
        lappend trunk_nets $tap_net
      }
      incr tap
    }
  }

  set group_nets {}
  dict for {tap entries} $stages {
    foreach entry $entries {
      lappend group_nets [lindex $entry 1]
    }
  }
  puts [format "clock trunk: %d trunk and tap buffers, %d gate stages, %d macro clock pins held back, %d of them gated" \
    [llength $trunk_cells] [llength $group_nets] [expr {[llength $macro_pins] / 2}] [llength $sram_gated]]
  return [list $trunk_cells $trunk_nets $group_nets $macro_pins]
}

# Give each SRAM clock pin a branch of two cells: the first, a buffer, stands
# beside the pin's gate stage and is sized later to match the flops' depth,
# the second drives the pin from beside the macro edge. A macro pin of 25 fF
# on a leaf of flops, or a buffer hung on a leaf's parent, would slow the
# flops around it. Where the pin has its own clock gate, the gate is the
# second cell, and the branch starts at the stage's input rather than its
# output: the gate takes about 40 ps more than a buffer, about one stage. The
# first buffer's name carries the stage's name.
proc hang_macro_pins {sram_pins} {
  set branches {}
  foreach {iterm root} $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set step [dbu [expr {$::env(MACRO_HALO) + 1.0}]]
    set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? $x - $step : $x + $step}]
    set stage [[net_driver $root] getInst]
    lassign [inst_center $stage] stage_x stage_y
    set pin_name [iterm_name $iterm]
    if {[$iterm getNet] ne "NULL"} {
      set last [[net_driver [$iterm getNet]] getInst]
      $last swapMaster [master $::env(SRAM_GATE_CELL)]
      place_clock_cell $last $x $y
      set index [llength $branches]
      set net [new_net clknet_sram_$index]
      [$last findITerm $::env(CLOCK_GATE_INPUT)] connect $net
      set tap_net [[stage_input $stage] getNet]
      set kept [$tap_net isDoNotTouch]
      $tap_net setDoNotTouch 0
      set first [clock_buffer clkbuf_sram_[$stage getName]_$index [lindex $::env(CLOCK_MACRO_BUFFERS) 0] \
        $tap_net $net $stage_x $stage_y]
      $tap_net setDoNotTouch $kept
      lappend branches $iterm $first $root
      puts [format "clock trunk: %s on a gated branch beside %s" $pin_name [$stage getName]]
      continue
    }
    $iterm connect $root
    set last [insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins [get_pins $pin_name] \
      -location [list [um $x] [um $y]] -buffer_name clkbuf_sram -net_name clknet_sram]
    set input [$last findITerm [lindex $::env(CLOCK_BUFFER_PINS) 0]]
    insert_buffer -buffer_cell [lindex $::env(CLOCK_MACRO_BUFFERS) 0] -load_pins [get_pins [iterm_name $input]] \
      -location [list [um $stage_x] [um $stage_y]] -buffer_name clkbuf_sram -net_name clknet_sram
    set first [[net_driver [$input getNet]] getInst]
    lappend branches $iterm $first $root
    puts [format "clock trunk: %s on a branch from %s" $pin_name [$root getName]]
  }
  return $branches
}

# Parasitics for the balancing steps: placement estimates after the tree,
# global routes once they exist
set ::clock_parasitics -placement

# Late rising arrival at a pin, in ps after the clock edge
proc pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "clock trunk: no arrival at $pin_name"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc iterm_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Sinks below a gate stage's net, through the buffers of its tree
proc group_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || !([string match BUF* $cell] || [string match HB* $cell] || [string match $::env(CLOCK_GATE_PATTERN) $cell])} {
        lappend sinks $iterm
        continue
      }
      set output [stage_output $inst]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $sinks
}

# First and last late arrival over a gate stage's sinks
proc group_range {net} {
  set arrivals {}
  foreach iterm [group_sinks $net] {
    lappend arrivals [pin_arrival [iterm_name $iterm]]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock trunk: [$net getName] has no driver"
}

# Report the trunk and every gate stage with its arrivals
proc report_clock_stages {stages} {
  puts [format "%-60s %8s %8s %8s %8s %6s" "gate stage" "input" "output" "first" "last" "sinks"]
  foreach stage $stages {
    set net [[stage_output $stage] getNet]
    lassign [group_range $net] first last count
    puts [format "%-60s %8.1f %8.1f %8.1f %8.1f %6d" [string map {\\ ""} [$stage getName]] [pin_arrival [iterm_name [stage_input $stage]]] \
      [pin_arrival [iterm_name [stage_output $stage]]] $first $last $count]
  }
}

# Clock pins of a gate stage, a buffer or a clock gate
proc stage_input {stage} {
  set input [$stage findITerm [lindex $::env(CLOCK_BUFFER_PINS) 0]]
  if {$input eq "NULL"} {
    set input [$stage findITerm $::env(CLOCK_GATE_INPUT)]
  }
  return $input
}

proc stage_output {stage} {
  set output [$stage findITerm [lindex $::env(CLOCK_BUFFER_PINS) 1]]
  if {$output eq "NULL"} {
    set output [$stage findITerm $::env(CLOCK_GATE_OUTPUT)]
  }
  return $output
}

# Pad the gate stages that the clock reaches early with a buffer or delay
# cell after the stage, so that every stage's last sink comes within the
# tolerance of the latest one. A pad that would make its stage the latest
# is taken out again and the next smaller one tried.
proc balance_gate_stages {stages} {
  set tolerance $::env(CLOCK_PAD_TOLERANCE)
  set pads 0
  unset_dont_use $::env(CLOCK_PAD_CELLS)
  set aim ""
  for {set round 1} {$round <= $::env(CLOCK_PAD_ROUNDS)} {incr round} {
    estimate_parasitics $::clock_parasitics
    set latest 0
    set ranges {}
    foreach stage $stages {
      set range [group_range [[stage_output $stage] getNet]]
      dict set ranges $stage $range
      set latest [expr {max($latest, [lindex $range 1])}]
    }
    if {$aim eq ""} {
      set aim $latest
    }
    set padded 0
    foreach stage $stages {
      set last [lindex [dict get $ranges $stage] 1]
      if {$aim - $last <= $tolerance} {
        continue
      }
      lassign [inst_center $stage] x y
      foreach cell $::env(CLOCK_PAD_CELLS) {
        set net [[stage_output $stage] getNet]
        set pad [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
          -location [list [um $x] [um $y]] -buffer_name clkpad -net_name clknet_pad]
        if {$pad eq ""} {
          error "clock trunk: no pad was inserted at [$stage getName]"
        }
        estimate_parasitics $::clock_parasitics
        set new_last [lindex [group_range [[stage_output $stage] getNet]] 1]
        if {$new_last <= $aim + $tolerance / 2.0} {
          incr padded
          break
        }
        remove_buffers [list $pad]
      }
    }
    puts [format "clock trunk: pad round %d, aim %.1f ps, latest sink %.1f ps, %d pads added" $round $aim $latest $padded]
    incr pads $padded
    if {$padded == 0} {
      break
    }
  }
  set_dont_use $::env(CLOCK_PAD_CELLS)
  return $pads
}

# Size the first buffer of each SRAM's branch so that the macro comes just
# ahead of the last flop of its gate stage, by no more than the allowed lead
proc size_macro_buffers {branches} {
  set lead $::env(CLOCK_MACRO_LEAD)
  for {set pass 1} {$pass <= 2} {incr pass} {
    size_macro_pass $branches $lead $pass
  }
}

# Size every branch once; the stage's flops move a little as its other
# branches change, hence a second pass
proc size_macro_pass {branches lead pass} {
  foreach {iterm buffer root} $branches {
    set arrivals {}
    foreach sink [group_sinks $root] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        lappend arrivals [pin_arrival [iterm_name $sink]]
      }
    }
    if {[llength $arrivals] == 0} {
      error "clock trunk: no flops beside [iterm_name $iterm]"
    }
    set aim [expr {[tcl::mathfunc::max {*}$arrivals] - $lead}]
    set best ""
    set best_error inf
    foreach cell $::env(CLOCK_MACRO_BUFFERS) {
      $buffer swapMaster [master $cell]
      estimate_parasitics $::clock_parasitics
      set error [expr {abs([pin_arrival [iterm_name $iterm]] - $aim)}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    $buffer swapMaster [master $best]
    estimate_parasitics $::clock_parasitics
    puts [format "clock trunk: pass %d, %s by %s at %.1f ps, flops of its stage %.1f to %.1f ps" $pass [iterm_name $iterm] $best \
      [pin_arrival [iterm_name $iterm]] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Find the gate stages again in a saved design: the loads of the tap nets
proc clock_gate_stages {} {
  set stages {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clk_tap* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkbuf_sram_* [[$iterm getInst] getName]]} {
        lappend stages [$iterm getInst]
      }
    }
  }
  return $stages
}

# Find the SRAM branches again: each macro clock pin, the first buffer of
# its branch, and the output net of its gate stage
proc macro_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS) || [$iterm getNet] eq "NULL"} {
        continue
      }
      set last [[net_driver [$iterm getNet]] getInst]
      set input [stage_input $last]
      set first [[net_driver [$input getNet]] getInst]
      set root [[$first findITerm [lindex $::env(CLOCK_BUFFER_PINS) 0]] getNet]
      if {[regexp {^clkbuf_sram_(.+)_[0-9]+$} [$first getName] -> stage_name]} {
        set stage [[ord::get_db_block] findInst $stage_name]
        if {$stage eq "NULL"} {
          error "clock trunk: no gate stage $stage_name for [iterm_name $iterm]"
        }
        set root [[stage_output $stage] getNet]
      }
      lappend branches $iterm $first $root
    }
  }
  return $branches
}

# Build the same two levels below every gate stage: branch buffers beside
# the stage, and leaf buffers that drive the registers. Leaves are compact
# groups of registers, each leaf buffer at the middle of its registers, and
# branches compact groups of leaves.
proc build_local_trees {group_nets} {
  set leaves {}
  set branch_nets {}
  set leaf_nets {}
  foreach net $group_nets {
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers $iterm
      }
    }
    set base [string map {\\ "" [ _ ] _ . _ / _ clk_gated_ "" clk_ ""} [$net getName]]

    # Group the registers into leaves
    set leaf_points {}
    set leaf_members {}
    set points [iterm_points $registers]
    set parts [split_points $points $::env(CLOCK_LEAF_SINKS) 1]
    foreach part [split_wide $points $parts [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]] {
      set members {}
      foreach index $part {
        lappend members [lindex $registers $index]
      }
      lappend leaf_members $members
      lappend leaf_points [mean_point [iterm_points $members]]
    }

    # Group the leaves under branches beside the stage, so that the stage
    # drives a short net and the branch buffers drive the long wires
    lassign [inst_center [[net_driver $net] getInst]] stage_x stage_y
    set branch_index 0
    set leaf_index 0
    foreach part [split_points $leaf_points $::env(CLOCK_BRANCH_FANOUT)] {
      set branch_net [new_net clknet_tree_branch_${base}_$branch_index]
      clock_buffer clkbuf_tree_branch_${base}_$branch_index $::env(CLOCK_BRANCH_BUFFER) $net $branch_net $stage_x $stage_y
      lappend branch_nets $branch_net
      foreach index $part {
        set leaf_net [new_net clknet_tree_leaf_${base}_$leaf_index]
        foreach iterm [lindex $leaf_members $index] {
          $iterm disconnect
          $iterm connect $leaf_net
        }
        lassign [lindex $leaf_points $index] x y
        lappend leaves [clock_buffer clkbuf_tree_leaf_${base}_$leaf_index [lindex $::env(CLOCK_LEAF_BUFFERS) end] \
          $branch_net $leaf_net $x $y]
        lappend leaf_nets $leaf_net
        incr leaf_index
      }
      incr branch_index
    }
  }
  puts [format "clock trunk: %d branch and %d leaf buffers below %d gate stages" \
    [llength $branch_nets] [llength $leaves] [llength $group_nets]]
  return [list $leaves [concat $branch_nets $leaf_nets]]
}

# Find the leaf buffers again in a saved design
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_tree_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Size the leaf buffers so that the leaves of each gate stage end together.
# Every leaf is timed with each size in turn; a stage's aim is the latest of
# its leaves at their fastest size, and each leaf takes the size that comes
# nearest the aim without passing it by more than half the tolerance.
proc size_leaf_buffers {leaves} {
  set cells $::env(CLOCK_LEAF_BUFFERS)
  foreach cell $cells {
    foreach leaf $leaves {
      $leaf swapMaster [master $cell]
    }
    estimate_parasitics $::clock_parasitics
    foreach leaf $leaves {
      set net [[stage_output $leaf] getNet]
      dict set last $leaf $cell [lindex [group_range $net] 1]
    }
  }

  # Aims per gate stage, the net that feeds the leaf's branch
  set aims [dict create]
  foreach leaf $leaves {
    set stage_net [stage_net_of $leaf]
    set fastest [tcl::mathfunc::min {*}[dict values [dict get $last $leaf]]]
    if {![dict exists $aims $stage_net] || $fastest > [dict get $aims $stage_net]} {
      dict set aims $stage_net $fastest
    }
  }
  set counts [dict create]
  foreach leaf $leaves {
    set aim [dict get $aims [stage_net_of $leaf]]
    set best ""
    set best_error inf
    foreach cell $cells {
      set arrival [dict get $last $leaf $cell]
      set error [expr {abs($arrival - $aim)}]
      if {$arrival <= $aim + $::env(CLOCK_PAD_TOLERANCE) / 2.0 && $error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    $leaf swapMaster [master $best]
    dict incr counts $best
  }
  estimate_parasitics $::clock_parasitics
  puts "clock trunk: leaf sizes [dict get $counts]"
}

# The gate stage's net above a leaf: the input net of the leaf's branch buffer
proc stage_net_of {leaf} {
  set branch [[net_driver [[stage_input $leaf] getNet]] getInst]
  return [[stage_input $branch] getNet]
}

# Late clock arrival at the registers behind some data pins in one scene, in
# ps after the capturing edge, by the setup path to each pin
proc scene_arrivals {pins scene} {
  set arrivals {}
  foreach end [find_timing_paths -path_delay max -scenes $scene -to $pins -group_path_count 100000 -endpoint_path_count 1] {
    lappend arrivals [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
  }
  return $arrivals
}

# Report each SRAM clock pin's lead on the latest flop of its gate stage at
# SS and FF, and the worst hold slack at FF on the SRAM's inputs
proc report_sram_branches {stage} {
  puts [format "%s: %-54s %7s %7s %6s %7s %7s %6s %8s" $stage "SRAM clock pin" "ss pin" "flops" "lead" "ff pin" "flops" "lead" "ff hold"]
  set leads {}
  set holds {}
  foreach {iterm first root} [macro_branches] {
    set macro [string map {\\ ""} [[$iterm getInst] getName]]
    set clock_pin [[$iterm getMTerm] getName]
    set inputs {}
    foreach pin [get_pins $macro/*] {
      set name [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]
          && ($clock_pin eq "clk" || [string index $name 0] eq [string index $clock_pin 0])} {
        lappend inputs $pin
      }
    }
    set flops {}
    foreach sink [group_sinks $root] {
      set inst [$sink getInst]
      if {![[$inst getMaster] isBlock] && [$inst findITerm D] ne "NULL"} {
        lappend flops [get_pins [string map {\\ ""} [$inst getName]]/D]
      }
    }
    set row [list "$macro/$clock_pin"]
    foreach scene {ss ff} {
      set pin_arrivals [scene_arrivals $inputs $scene]
      set flop_arrivals [scene_arrivals $flops $scene]
      if {[llength $pin_arrivals] == 0 || [llength $flop_arrivals] == 0} {
        error "$stage: no timed paths to $macro/$clock_pin or the flops of its stage"
      }
      set pin_arrival [tcl::mathfunc::max {*}$pin_arrivals]
      set latest [tcl::mathfunc::max {*}$flop_arrivals]
      lappend row $pin_arrival $latest [expr {$latest - $pin_arrival}]
      lappend leads [expr {$latest - $pin_arrival}]
    }
    set hold [lindex [find_timing_paths -path_delay min -scenes ff -to $inputs] 0]
    lappend row [expr {[$hold slack] * 1e12}]
    lappend holds [expr {[$hold slack] * 1e12}]
    puts [format "%s: %-54s %7.1f %7.1f %6.1f %7.1f %7.1f %6.1f %8.1f" $stage {*}$row]
  }
  puts [format "%s: SRAM clock leads %.1f to %.1f ps, worst hold at ff on SRAM inputs %.1f ps" $stage \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::min {*}$holds]]
}
