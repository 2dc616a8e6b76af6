# Release 1.3 change in metal on release 1.2's routed layout

source flow/setup.tcl
source flow/corners.tcl
source eco/metal_patch.tcl
set base_dir $::env(BASE_LAYOUT_DIR)
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints
read_shift_mode
set block [ord::get_db_block]

# Note every cell of the start with its type and place
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "metal: [dict size $start] cells in the start"

# Apply the netlist patch
source $::env(METAL_PATCH)
puts "metal: [dict size $used_spares] spare cells used, [llength $new_nets] new nets, $moved_pins pins moved"

# Count the spares used and left by type, and the clusters that gave cells
set spare_total [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+_([a-z0-9]+)$} [$inst getName] -> type]} {
    dict incr spare_total $type
  }
}
set spare_used [dict create]
set clusters [dict create]
dict for {name info} $used_spares {
  lassign $info cluster type
  dict incr spare_used $type
  dict lappend clusters $cluster $type
}
dict for {type total} $spare_total {
  set used [expr {[dict exists $spare_used $type] ? [dict get $spare_used $type] : 0}]
  puts [format "metal: spare %-6s %3d used, %3d left" $type $used [expr {$total - $used}]]
}
dict for {cluster types} $clusters {
  puts "metal: cluster $cluster gave [join [lsort $types] {, }]"
}

# No cell may be added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "metal: $name is new"
    incr changed
  } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "metal: $name moved or changed"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start]} {
  error "metal: $changed cells added, moved or changed"
}

# A used spare drives a load from each output, and its unused inputs stay tied
dict for {name info} $used_spares {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      error "metal: [$inst getName]/[[$iterm getMTerm] getName] drives nothing"
    }
  }
}

# Stitch each mask flop into its chain between the flop whose output its scan
# input takes and the one whose scan input takes its own output
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal: [$net getName] has no driver"
}
set chains [dict create]
set chain_of [dict create]
set order {}
set report_in [open $base_dir/scan_chains.rpt]
while {[gets $report_in line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> number]} {
    lappend order $number
    dict set chains $number {}
    continue
  }
  set name [string trim $line]
  dict lappend chains $number $name
  dict set chain_of $name $number
}
close $report_in
set loaded_chain [dict get $chain_of {u_regbank.drive_loaded$_DFFE_PP_}]
dict for {name info} $used_spares {
  set inst [find_inst $name]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set before [plain_name [[driver_of [[$inst findITerm SI] getNet]] getName]]
  # Follow the output through buffers to the next scan input
  set after {}
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend after [plain_name [$load getName]]
      } elseif {[string match BUF* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $after] != 1} {
    error "metal: $name feeds [llength $after] scan inputs"
  }
  set after [lindex $after 0]
  if {![dict exists $chain_of $before] || [dict get $chain_of $before] != $loaded_chain} {
    error "metal: $name follows $before, which is not in chain $loaded_chain of drive_loaded"
  }
  set members [dict get $chains $loaded_chain]
  set index [lsearch -exact $members $before]
  if {[lindex $members [expr {$index + 1}]] ne $after} {
    error "metal: $name goes between $before and $after, which are not neighbours in chain $loaded_chain"
  }
  dict set chains $loaded_chain [linsert $members [expr {$index + 1}] $name]
  puts "metal: $name stitched between $before and $after in chain $loaded_chain"
}
set report_out [open $layout_dir/scan_chains.rpt w]
foreach number $order {
  set members [dict get $chains $number]
  puts $report_out "chain $number [llength $members]"
  foreach name $members {
    puts $report_out "  $name"
  }
}
close $report_out
puts "metal: chain $loaded_chain now holds [llength [dict get $chains $loaded_chain]] flops"

# Route again the nets that lost a pin, and any that a check round named.
# A net that only gained pins keeps its wires, which the router extends.
if {[file exists $layout_dir/eco_reroute.txt]} {
  set file [open $layout_dir/eco_reroute.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {![dict exists $touched_nets $name]} {
      error "metal: $name is to be routed again, but the patch does not touch it"
    }
    dict set split_nets $name [dict get $touched_nets $name]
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
puts "metal: [dict size $touched_nets] nets to route, $rewired of them routed again"

# A net left with its driver alone needs no wire
dict for {name net} $touched_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "metal: $name keeps only its driver and is left without wires"
    dict unset touched_nets $name
  }
}

# Write the patched layout with the touched nets open, and their names
write_def $layout_dir/eco_open.def
set file [open $layout_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $file $name
}
close $file
set file [open $layout_dir/used_spares.txt w]
dict for {name info} $used_spares {
  puts $file "$name [join $info { }]"
}
close $file
puts "metal: wrote $layout_dir/eco_open.def and the [dict size $touched_nets] nets to route"
