# Check and time the spliced ECO layout

source flow/setup.tcl
source flow/corners.tcl
read_def $layout_dir/eco_routed.def
set block [ord::get_db_block]

# A DEF holds no supply rules, so give them again for the fill that finishing adds
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set ::clock_tree_built 1
read_constraints
read_shift_mode

# Count the rule violations of the whole layout
detailed_route -check_only -output_drc $layout_dir/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
set file [open $layout_dir/eco_drc.rpt]
set report [read $file]
close $file
set markers [llength [regexp -all -inline {violation type:} $report]]
puts "eco check: $markers markers in the spliced layout"

# Name the places of the new cells beside each marker for the next round to avoid
if {$markers > 0} {
  set file [open $layout_dir/eco_cells.txt]
  set new_cells [split [string trim [read $file]] \n]
  close $file
  set reach [dbu $::env(ECO_AVOID_REACH)]
  set avoid [dict create]

  # Move the new cells of each routed net that a marker names
  set file [open $layout_dir/eco_nets.txt]
  set routed [split [string trim [read $file]] \n]
  close $file
  set file [open $layout_dir/eco_reroute.txt a]
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    if {$name ni $routed} {
      continue
    }
    puts $file $name
    puts "eco check: $name to route anew"
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] in $new_cells} {
        set box [$inst getBBox]
        dict set avoid "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" [$inst getName]
      }
    }
  }
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $report] {
    set x1 [expr {[dbu $x1] - $reach}]
    set y1 [expr {[dbu $y1] - $reach}]
    set x2 [expr {[dbu $x2] + $reach}]
    set y2 [expr {[dbu $y2] + $reach}]
    foreach name $new_cells {
      set box [[$block findInst $name] getBBox]
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        dict set avoid "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" $name
      }
    }
  }
  close $file
  set file [open $layout_dir/eco_avoid.txt a]
  dict for {box name} $avoid {
    puts $file $box
    puts "eco check: $name to move from [lmap value $box {um $value}]"
  }
  close $file
  puts "eco check: [dict size $avoid] new cells to move"
  exit 3
}

set antennas [check_antennas -report_file $layout_dir/antenna_eco.rpt]
puts "eco check: $antennas antenna violations"

# Time the new paths on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $layout_dir/eco_routed.spef
read_spef $layout_dir/eco_routed.spef
report_corners eco
foreach pin {{u_regbank.status[2]$_DFF_P_/D} {u_regbank.x_rdata[2]$_DFFE_PP_/D}} {
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      set worst 1e6
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -to [get_pins $pin]] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
      }
      puts [format "eco check: %s at %s, %s slack %.1f ps" $pin $corner $check $worst]
    }
  }
}

write_stage eco
if {$antennas > 0} {
  error "eco check: $antennas antenna violations"
}
