# Hold margin on the routed design

source flow/setup.tcl
source flow/corners.tcl
read_db $layout_dir/routed.odb
set ::clock_tree_built 1
read_constraints
read_shift_mode

# Time the routed wires as the stage's first session extracted them
read_spef $layout_dir/eco_routed.spef
report_corners eco_routed

# Read the endpoints below the margin at the fast corner timed alone, which the
# first session listed. Here, with both corners loaded and the constraints read
# before the wires, the port budgets take another reference register than
# sign-off, and input paths can read more hold than sign-off finds.
set margin $::env(ECO_HOLD_MARGIN)
set alone [dict create]
set file [open $layout_dir/eco_hold_ff.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    error "eco: unreadable line in $layout_dir/eco_hold_ff.txt: $line"
  }
  if {[lindex $line 1] < $margin} {
    dict set alone [lindex $line 0] [lindex $line 1]
  }
}
close $file
puts "eco: [dict size $alone] endpoints below $margin ps of hold at ff timed alone"

# Note the cells that stand in the routed design
set block [ord::get_db_block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] 1
}

# The worst setup slack at a pin or port over every scene, in ps
proc setup_slack {pin} {
  set endpoint [get_pins -quiet $pin]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports $pin]
  }
  set worst 1e6
  foreach scene $::corners {
    foreach path [find_timing_paths -path_delay max -scenes $scene -to $endpoint] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

# Add the endpoints that the fast corner timed alone puts below the margin and
# that have no delay cell yet, with their slack from that session
proc with_alone {endpoints} {
  dict for {pin slack} $::alone {
    if {[dict exists $::treated $pin]} {
      continue
    }
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
  return $endpoints
}

# Put a delay cell in front of each endpoint that meets hold by less than the
# margin. Timing the block flat in the chip reads a few ps less hold than
# timing it alone, and the route stage repaired hold on estimated wires, so the
# extracted routes are given room. Endpoints get a cell each rather than a
# repair of the whole design, which would also pad ends that need nothing.
# The cells take the hold buffers' name, so that the hold-buffer share counts
# them.
global_route -start_incremental
unset_dont_use $::env(ECO_HOLD_CELL)
set inserted 0
set skipped [dict create]
set treated [dict create]
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set endpoints [with_alone [narrow_hold_endpoints $margin]]
  foreach pin [dict keys $skipped] {
    dict unset endpoints $pin
  }
  puts "eco: round $round, [dict size $endpoints] endpoints below $margin ps of hold"
  if {[dict size $endpoints] == 0} {
    break
  }
  foreach pin [lsort [dict keys $endpoints]] {
    if {[llength [get_pins -quiet $pin]] == 0} {
      puts [format "eco: port %s left as it is, hold %.1f ps" $pin [dict get $endpoints $pin]]
      dict set skipped $pin 1
      continue
    }
    set setup [setup_slack $pin]
    if {$setup < $::env(ECO_SETUP_RESERVE)} {
      puts [format "eco: %s left as it is, hold %.1f ps, setup %.1f ps" $pin [dict get $endpoints $pin] $setup]
      dict set skipped $pin 1
      continue
    }
    set location [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY]
    incr inserted
    dict set treated $pin 1
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin] \
      -location [list [um [lindex $location 1]] [um [lindex $location 2]]] \
      -buffer_name hold_eco_$inserted -net_name hold_eco_net_$inserted
  }
}
set_dont_use $::env(ECO_HOLD_CELL)
set endpoints [with_alone [narrow_hold_endpoints $margin]]
puts "eco: $inserted delay cells, [dict size $endpoints] endpoints still below $margin ps"
report_corners eco

# Stop on an endpoint left below the margin, unless the run record lists it
# as open. Each line of the list gives an endpoint, then its hold and setup
# slack in ps as the record states them.
set listed [dict create]
set file [open $::env(ECO_HOLD_OPEN)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
    error "eco: unreadable line in $::env(ECO_HOLD_OPEN): $line"
  }
  dict set listed [lindex $line 0] [lrange $line 1 2]
}
close $file
set unlisted 0
foreach pin [lsort [dict keys $endpoints]] {
  set hold [dict get $endpoints $pin]
  set setup [setup_slack $pin]
  if {[dict exists $listed $pin]} {
    puts [format "eco: %s open as listed, hold %.1f ps, setup %.1f ps" $pin $hold $setup]
  } else {
    puts [format "eco: %s below the margin and not listed as open, hold %.1f ps, setup %.1f ps" $pin $hold $setup]
    incr unlisted
  }
}
if {$unlisted > 0} {
  error "eco: $unlisted endpoints below $margin ps of hold are not listed as open"
}

# Collect the new cells and the nets that they touch
set new_cells {}
set touched_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $routed_cells [$inst getName]]} {
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
puts "eco: [llength $new_cells] new cells on [dict size $touched_nets] nets"

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $routed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the old wires of the split nets, and route them again
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -guide_file $layout_dir/eco.guide -congestion_report_file $layout_dir/eco_congestion.rpt
global_connect
set markers [route_in_detail $layout_dir/eco_drc.rpt]

# Stop on any marker or antenna violation
puts "eco: $markers markers after detailed routing"
set antennas [check_antennas -report_file $layout_dir/antenna_eco.rpt]
puts "eco: $antennas antenna violations on the detailed routes"

write_stage eco
if {$markers > 0 || $antennas > 0} {
  error "eco: $markers markers and $antennas antenna violations remain"
}
