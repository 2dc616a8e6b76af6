# Hold at the input ports

set top chiniot_lse
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$top/layout/final.def"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/full/parasitics"}]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set scan_enable_case [expr {[info exists ::env(SHIFT_SCAN_ENABLE)] ? $::env(SHIFT_SCAN_ENABLE) : "flops"}]
set spef_file $spef_dir/$corner.spef
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

proc fail {message} {
  puts "port hold: FAIL, $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

puts "port hold: $top at $corner in $mode mode"
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not $corner"
}
if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}
if {$scan_enable_case ni {flops port}} {
  fail "SHIFT_SCAN_ENABLE must be flops or port, not $scan_enable_case"
}

# Check every input before the long reads
set lib_files [string map [list _SS_ _${corner}_] $::env(LIB_FILES)]
foreach file [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $lib_files [list $def_file $spef_file]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Read the technology, cells, macros and layout
if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  source $::env(PLATFORM_TCL)
  foreach lib $lib_files {
    read_liberty $lib
  }
  read_def $def_file
} message]} {
  fail "cannot read the layout: $message"
}
puts "port hold: read $def_file"

# Annotate sign-off's parasitics before the constraints, whose budgets refer to the extracted tree
if {[catch {read_spef $spef_file} message]} {
  fail "cannot read $spef_file: $message"
}
puts "port hold: read $spef_file"

# List the drivers that the SPEF leaves out, so that no reported path runs through one
source checks/annotation.tcl
set unannotated {}
foreach name [unannotated_drivers] {
  dict set unannotated [string map {\\ ""} $name] 1
}
set bare_paths 0

# Move the case analysis on scan_en to the scan flops
# The timer passes no rising edge through a clock gate whose SE pin is held at 1,
# so in shift the constraints' case on scan_en is moved to the SE pins of the scan
# flops as soon as it is set, before the constraints pick the reference pins of
# their port budgets. The gates then pass the clock, and every flop still shifts.
set scan_enable_pins {}
set scan_enable_moved 0
proc move_scan_enable_case {command code result operation} {
  lassign $command name value objects
  if {"scan_en" in [lmap object $objects {get_full_name $object}]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis $value $::scan_enable_pins
    set ::scan_enable_moved 1
  }
}
if {$mode eq "shift" && $scan_enable_case eq "flops"} {
  set scan_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  if {[llength $scan_enable_pins] == 0} {
    fail "no scan flop (SDFH*) has an SE pin"
  }

  # Flops with a clear take scan_en at their scan multiplexer and its inverter
  set mux_pins [concat [get_pins -quiet scan_mux_*/A1] [get_pins -quiet scan_mux_*_inverter/A]]
  set scan_enable_pins [concat $scan_enable_pins $mux_pins]
  set mux_names [lmap pin $mux_pins {get_full_name $pin}]

  # Stop if scan_en reaches anything but SE pins, which would lose its constant
  # here. Timing repair may buffer it through pairs of inverters, so each net
  # carries its count of inversions, and every pin must see scan_en itself.
  set nets [list [list [get_nets scan_en] 0]]
  set reached [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set instance [$pin instance]
      set cell [get_property $instance ref_name]
      if {[get_property $pin lib_pin_name] eq "SE" || [get_full_name $pin] in $mux_names} {
        if {$inverted} {
          fail "scan_en reaches [get_full_name $pin] inverted"
        }
        dict set reached [get_full_name $pin] 1
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        set flip [string match INV* $cell]
        lappend nets [list [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]] \
          [expr {$inverted ^ $flip}]]
      } else {
        fail "scan_en reaches [get_full_name $pin], which is no SE pin"
      }
    }
  }
  puts "port hold: scan_en reaches [dict size $reached] pins, the SE pins of scan flops and clock gates and [llength $mux_pins] of scan multiplexers"

  # Every SE pin that no tie cell holds must see scan_en
  set missed {}
  foreach pin [concat [get_pins */SE] $mux_pins] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] > 0 && [string match TIE* [get_property [[lindex $drivers 0] instance] ref_name]]} {
      continue
    }
    if {![dict exists $reached [get_full_name $pin]]} {
      lappend missed [get_full_name $pin]
    }
  }
  if {[llength $missed] > 0} {
    fail "scan_en does not reach [llength $missed] SE pins, such as [lindex $missed 0]"
  }
  trace add execution set_case_analysis leave move_scan_enable_case
}

# Read the constraints of the mode with the tree built. One mode per session
# keeps the reference pins that sign-off picks, because at_mean_arrival
# measures every scene that is loaded.
set ::LSE_MODE $mode
set ::env(LSE_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc constraints/$top.sdc} message]} {
  fail "cannot read constraints/$top.sdc: $message"
}
puts "port hold: read constraints/$top.sdc in $mode mode"
if {[llength $scan_enable_pins] > 0} {
  trace remove execution set_case_analysis leave move_scan_enable_case
  if {!$scan_enable_moved} {
    fail "the $mode constraints set no case analysis on scan_en"
  }
  puts "port hold: scan_en case analysis moved to the SE pins of [llength $scan_enable_pins] scan flops"
} elseif {$mode eq "shift"} {
  puts "port hold: scan_en case analysis left on the port, as the constraints set it"
}

# Collect the rising-edge register clock pins of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    # The SRAMs' Liberty views do not mark them as macros, so ask their LEF
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend found $pin
    }
  }
  return $found
}

# Find a pin's rising clock arrival, early, late and midway, in seconds
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return {}
  }
  set early [$early arrival]
  set late [$late arrival]
  return [list $early $late [expr {($early + $late) / 2}]]
}

# Measure each clock's registers and the reference pin of its port budgets
puts ""
puts "Register clock arrivals at $corner in $mode mode, midway between early and late, in ps"
puts "sdc: the mean that the constraints' mean_clock_arrival gives; unclocked: registers without a rising clock edge"
puts [format "%-8s %8s %9s %9s %8s %8s %8s %8s %8s  %s" clock period registers unclocked mean sdc first last spread \
  "reference pin (midway, early)"]
set mean_arrival {}
set reference_early {}
set clocked {}
set unclocked {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    fail "$clock has no propagated tree, so its port budgets have no reference pin"
  }
  set reference [lindex $words 3]
  set midpoints {}
  set registers [register_clock_pins $clock]
  foreach pin $registers {
    set arrival [clock_arrival $pin]
    if {[llength $arrival] == 3} {
      lappend midpoints [lindex $arrival 2]
    }
  }
  if {[llength $midpoints] == 0} {
    fail "$clock reaches no register"
  }
  dict set clocked $clock [list [llength $midpoints] [llength $registers]]
  dict set unclocked $clock [expr {[llength $registers] - [llength $midpoints]}]
  set mean [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]
  set first [tcl::mathfunc::min {*}$midpoints]
  set last [tcl::mathfunc::max {*}$midpoints]
  lassign [clock_arrival $reference] early late middle
  dict set mean_arrival $clock $mean
  dict set reference_early $clock $early
  set period [get_property [get_clocks $clock] period]
  puts [format "%-8s %8.1f %9d %9d %8s %8s %8s %8s %8s  %s (%s, %s)" $clock $period \
    [llength $registers] [dict get $unclocked $clock] [ps $mean] \
    [format %.1f [mean_clock_arrival $clock]] [ps $first] [ps $last] [ps [expr {$last - $first}]] \
    [get_full_name $reference] [ps $middle] [ps $early]]
}

# Stop on a register that its clock does not reach with a rising edge, whose paths would go untimed
dict for {clock count} $unclocked {
  if {$count > 0} {
    fail "$count of [lindex [dict get $clocked $clock] 1] registers of $clock have no rising clock edge in $mode mode"
  }
}

# Sort the cells of a data path into port buffers, hold buffers and logic
proc path_cells {end} {
  set port 0
  set hold 0
  set logic 0
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[string match input* $name]} {
      set cell [get_property [$pin instance] ref_name]
      incr port
    } elseif {[string match hold* $name]} {
      incr hold
    } else {
      incr logic
    }
  }
  set words {}
  if {$port} {
    lappend words "port [string map {_ASAP7_75t_R "" _ASAP7_75t_L "" _ASAP7_75t_SL ""} $cell]"
  }
  if {$hold} {
    lappend words "$hold hold"
  }
  if {$logic} {
    lappend words "$logic logic"
  }
  return [join $words ", "]
}

# Measure the distance from the port to the capturing register, in um
proc port_distance {port register} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set inst [sta::sta_to_db_inst $register]
  if {$term eq "NULL" || $inst eq "NULL"} {
    return "-"
  }
  set box [$term getBBox]
  set cell [$inst getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) - ([$cell xMin] + [$cell xMax])) / 2.0}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$cell yMin] + [$cell yMax])) / 2.0}]
  return [format %.0f [expr {($dx + $dy) / [$block getDbUnitsPerMicron]}]]
}

# Write one hold path as a table row. Rows are written at once, because the
# timer frees its path ends at the next search.
proc path_row {end} {
  set port [get_full_name [get_property $end startpoint]]
  set instance [[$end pin] instance]
  set register [get_full_name [$end pin]]
  set clock [get_name [get_property $end startpoint_clock]]
  set reference [dict get $::reference_early $clock]
  set at_port [[[$end path] start_path] arrival]
  set arrival [$end data_arrival_time]
  set capture [$end target_clk_delay]
  set required [$end data_required_time]
  set hold [$end margin]
  set capture_mid [lindex [clock_arrival [[$end target_clk_path] pin]] 2]
  foreach pin [concat [[$end path] pins] [[$end target_clk_path] pins]] {
    if {[dict exists $::unannotated [get_full_name $pin]]} {
      incr ::bare_paths
      break
    }
  }
  return [format "%-16s %-61s %-8s %6s %6s %6s %7s %7s %6s %6s %6s %8s %6s  %-20s %5s" $port $register $clock \
    [ps $reference] [ps [expr {$at_port - $reference}]] [ps [expr {$arrival - $at_port}]] [ps $arrival] \
    [ps $capture] [ps [expr {$capture_mid - [dict get $::mean_arrival $clock]}]] \
    [ps [expr {$required - $capture - $hold}]] [ps $hold] [ps $required] [ps [$end slack]] \
    [path_cells $end] [port_distance $port $instance]]
}

set header [format "%-16s %-61s %-8s %6s %6s %6s %7s %7s %6s %6s %6s %8s %6s  %-20s %5s" port "register pin" clock \
  launch input inside arrival capture offset margin hold required slack cells um]
set legend "launch: reference register, early; input: minimum input delay; inside: port to the register pin; capture: register clock, late;\
offset: capture register midway less the mean; margin: uncertainty less reconvergence credit"

# Report the worst hold paths from the input ports
set ends [sta::find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  fail "no hold path starts at an input port"
}
set rows [lmap end $ends { list [$end slack] [path_row $end] }]
set rows [lrange [lsort -real -index 0 $rows] 0 $path_count-1]
set worst_end [lindex [lsort -real -index 0 [lmap end $ends {
  list [$end slack] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]
}]] 0]
puts ""
puts "Worst $path_count hold paths from the input ports at $corner in $mode mode, in ps"
puts $legend
puts $header
foreach row $rows {
  puts [lindex $row 1]
}

# Report the worst bit of each input bus
set worst {}
set unchecked {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set bus [regsub {\[[0-9]+\]$} $name {}]
  set found [sta::find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] == 0} {
    dict lappend unchecked $bus $name
    continue
  }
  set slack [[lindex $found 0] slack]
  if {![dict exists $worst $bus] || $slack < [lindex [dict get $worst $bus] 0]} {
    dict set worst $bus [list $slack [path_row [lindex $found 0]]]
  }
}
puts ""
puts "Worst bit of each input at $corner in $mode mode, in ps"
puts $header
foreach row [lsort -real -index 0 [dict values $worst]] {
  puts [lindex $row 1]
}
set unchecked_bits 0
dict for {bus names} $unchecked {
  puts [format "%-16s no hold check on %d of its bits" $bus [llength $names]]
  incr unchecked_bits [llength $names]
}

# Stop on a reported path whose wires the SPEF does not annotate
if {$bare_paths > 0} {
  fail "$bare_paths reported paths run through nets that $spef_file does not annotate"
}

# Print the worst path in full
lassign $worst_end slack port endpoint
puts ""
puts "Worst path at $corner in $mode mode"
report_checks -path_delay min -from [get_ports $port] -to [get_pins $endpoint] \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 2

# Summarize the mode
puts ""
dict for {clock counts} $clocked {
  lassign $counts timed total
  puts [format "port hold %s %s: %d of %d registers of %s clocked" $corner $mode $timed $total $clock]
}
puts [format "port hold %s %s: %d of %d input bits without a hold check" $corner $mode $unchecked_bits \
  [llength [all_inputs -no_clocks]]]
puts [format "port hold %s %s: worst %s ps from %s to %s" $corner $mode [ps $slack] $port $endpoint]
