# Clock and cell targets of the routed block

set top chiniot_lse
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$top/layout/final.def"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/full/parasitics"}]
set scratch [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
set parasitics_source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "best"}]
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set platform_dir $::env(PLATFORM_DIR)

# Take the limits, which may only be tightened
set limits {
  SKEW_LIMIT_PS      80
  INSERTION_LIMIT_PS 350
  HOLD_LIMIT_PCT     10
  SLVT_LIMIT_PCT     25
}
foreach {name value} $limits {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {$::env($name) > $value} {
      puts "clock report: $name = $::env($name) is looser than the specification's $value"
      exit 2
    }
    set value $::env($name)
  }
  set limit($name) $value
}

puts "clock report: $top at $corner, functional mode"
if {$corner ni {SS TT FF}} {
  puts "clock report: CORNER must be SS, TT or FF, not $corner"
  exit 2
}
if {$parasitics_source ni {best estimate}} {
  puts "clock report: PARASITICS must be best or estimate, not $parasitics_source"
  exit 2
}
if {![file exists $def_file]} {
  puts "clock report: FAIL, the layout $def_file is missing"
  exit 1
}

# Read the technology, cells, macros and layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(PLATFORM_TCL)
set lib_files [string map [list _SS_ _${corner}_] $::env(LIB_FILES)]
foreach lib $lib_files {
  read_liberty $lib
}
read_def $def_file
puts "clock report: read $def_file"

# Take a SPEF only if it is not older than the layout
proc current {spef def} {
  return [expr {[file exists $spef] && [file mtime $spef] >= [file mtime $def]}]
}

# Annotate parasitics: sign-off's, the layout's own, extracted or estimated
set block [ord::get_db_block]
set spef_file $spef_dir/$corner.spef
set layout_spef [file rootname $def_file].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef_file] && ![current $spef_file $def_file]} {
  puts "clock report: $spef_file is older than the layout and is not read"
}
if {$parasitics_source eq "best" && [current $spef_file $def_file]} {
  read_spef $spef_file
  set parasitics "sign-off SPEF $spef_file"
} elseif {$parasitics_source eq "best" && [current $layout_spef $def_file]} {
  read_spef $layout_spef
  set parasitics "the layout's own SPEF $layout_spef"
} elseif {$parasitics_source eq "best" && $routed} {
  file mkdir $scratch
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $scratch/extracted_$corner.spef
  read_spef $scratch/extracted_$corner.spef
  set parasitics "extracted from the routed wires"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock report: parasitics $parasitics"

# Read the functional constraints with the clocks propagated
set ::LSE_MODE func
set ::env(LSE_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Find the closing brace of the first Liberty group at or after start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $i
        }
      }
    }
  }
  return $length
}

# Read a macro clock pin's clock tree path from its Liberty view, in ps
proc liberty_pin_latency {lib_file cell_name pin_name} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set scale 1000.0
  if {[regexp {time_unit\s*:\s*"1ps"} $text]} {
    set scale 1.0
  }
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell_name\"?\\s*\\)" $text cell_at]} {
    return {0 0 0}
  }
  set cell_text [string range $text [lindex $cell_at 0] [group_end $text [lindex $cell_at 0]]]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $cell_text pin_at]} {
    return {0 0 0}
  }
  set pin_text [string range $cell_text [lindex $pin_at 0] [group_end $cell_text [lindex $pin_at 0]]]
  set latency(min) {}
  set latency(max) {}
  set start 0
  while {[regexp -indices -start $start {timing\s*\(\s*\)} $pin_text timing_at]} {
    set end [group_end $pin_text [lindex $timing_at 0]]
    set timing_text [string range $pin_text [lindex $timing_at 0] $end]
    set start $end
    if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $timing_text -> side]} {
      continue
    }
    foreach {-> numbers} [regexp -all -inline {values\s*\(([^)]*)\)} $timing_text] {
      foreach number [regexp -all -inline {[-+0-9.eE]+} $numbers] {
        lappend latency($side) [expr {$number * $scale}]
      }
    }
  }
  if {[llength $latency(max)] == 0} {
    return {0 0 0}
  }
  if {[llength $latency(min)] == 0} {
    set latency(min) $latency(max)
  }
  return [list [tcl::mathfunc::min {*}$latency(min)] [tcl::mathfunc::max {*}$latency(max)] 1]
}

# Name the macro group of a clock sink
proc sink_group {name clock} {
  if {$clock ne "clk"} {
    return "register port"
  }
  if {![regexp {^g_color\[([0-2])\]\.u_slice\.(.*)$} $name -> color path]} {
    return "top level"
  }
  set color [lindex {red green blue} $color]
  if {[string match u_detect.* $path]} {
    return "$color row store"
  }
  if {[regexp {^(u_lens_[ab]\.|u_render\.(g_gen\[|u_fifo\.|drv_))} $path]} {
    return "$color lens and drive"
  }
  return "$color list and tile map"
}

# Sort the spare cells into used and unused (spare_pins, unused_spares)
source checks/spares.tcl

# Collect the flops and latches, leaving out unused spares, then the macros' clock pins
set sinks {}
set unused_flops 0
set used_flops {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst_name [lindex [split $name /] 0]
  if {[dict exists $unused_spares $inst_name]} {
    incr unused_flops
    continue
  }
  if {[dict exists $spare_pins $inst_name]} {
    lappend used_flops $inst_name
  }
  dict set sinks $name $pin
}
puts [format "clock report: spare cells %d used, %d unused; spare flops %d used, %d unused and left out" \
  [expr {[dict size $spare_pins] - [dict size $unused_spares]}] [dict size $unused_spares] [llength $used_flops] $unused_flops]
if {[llength $used_flops] > 0} {
  puts "clock report: used spare flops [join [lsort $used_flops] { }]"
}
set macro_latency {}
set sink_latency {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set pin_name [get_full_name $pin]
    dict set sinks $pin_name $pin
    set lib_file ""
    foreach lib $lib_files {
      if {[file rootname [file tail $lib]] eq [$master getName]} {
        set lib_file $lib
      }
    }
    if {$lib_file eq ""} {
      puts "clock report: FAIL, no Liberty view of [$master getName]"
      exit 1
    }
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $macro_latency $key]} {
      dict set macro_latency $key [liberty_pin_latency $lib_file [$master getName] [[$iterm getMTerm] getName]]
    }
    dict set sink_latency $pin_name [dict get $macro_latency $key]
  }
}
puts "clock report: [dict size $sinks] clock sinks, [dict size $sink_latency] of them SRAM clock pins"
dict for {key value} $macro_latency {
  lassign $value early late found
  if {$found} {
    puts [format "clock report: %s pin latency %.1f to %.1f ps from its Liberty view" $key $early $late]
  } else {
    puts "clock report: $key pin latency 0 ps, its Liberty view gives no clock tree path"
  }
}

# Measure the rising-edge arrival at every sink, early and late
set missing {}
set clock_arrivals {}
set group_arrivals {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend missing $name
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set vertex [lindex [$pin vertices] 0]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early_path eq "NULL" || $late_path eq "NULL"} {
    lappend missing $name
    continue
  }
  set edge [[sta::find_clock $clock] time rise]
  set early [expr {([$early_path arrival] - $edge) * 1e12}]
  set late [expr {([$late_path arrival] - $edge) * 1e12}]
  set is_sram [dict exists $sink_latency $name]
  if {$is_sram} {
    lassign [dict get $sink_latency $name] pin_early pin_late
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
  }
  set group [sink_group [lindex [split $name /] 0] $clock]
  dict lappend clock_arrivals $clock [list $early $late $is_sram $name]
  dict lappend group_arrivals $group [list $early $late $is_sram $name]
}
if {[llength $missing] > 0} {
  puts "clock report: FAIL, [llength $missing] clock sinks have no single clock or no arrival, such as [lrange $missing 0 4]"
  exit 1
}

# Sum up a set of arrivals: counts, range and spread
proc spread {entries} {
  set flops 0
  set srams 0
  foreach entry $entries {
    lassign $entry early late is_sram
    if {$is_sram} {
      incr srams
    } else {
      incr flops
    }
    lappend early_list $early
    lappend late_list $late
    if {$is_sram} {
      lappend sram_list $late
    }
  }
  set early_min [tcl::mathfunc::min {*}$early_list]
  set early_max [tcl::mathfunc::max {*}$early_list]
  set late_min [tcl::mathfunc::min {*}$late_list]
  set late_max [tcl::mathfunc::max {*}$late_list]
  set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
  set sram_range "-"
  if {[info exists sram_list]} {
    set sram_range [format "%.1f-%.1f" [tcl::mathfunc::min {*}$sram_list] [tcl::mathfunc::max {*}$sram_list]]
  }
  set late_worst [lindex [lsort -real -index 1 $entries] end 3]
  return [list $flops $srams $late_min $late_max $skew $sram_range $late_worst]
}

proc key_name {text} {
  return [string map {" " _} $text]
}

set failures {}
set figures {}

# Report each macro group
puts ""
puts "Insertion delay and skew per macro group at $corner, in ps"
puts "Arrivals are late, SRAM pins include their own latency, and skew is the larger spread of the late or the early arrivals."
puts [format "%-28s %7s %6s %9s %9s %7s %15s" group flops srams first last skew "SRAM pins"]
set order {}
foreach color {red green blue} {
  foreach unit {"row store" "list and tile map" "lens and drive"} {
    lappend order "$color $unit"
  }
}
lappend order "top level" "register port"
foreach group [lsort [dict keys $group_arrivals]] {
  if {$group ni $order} {
    lappend order $group
  }
}
foreach group $order {
  if {![dict exists $group_arrivals $group]} {
    continue
  }
  lassign [spread [dict get $group_arrivals $group]] flops srams first latest skew sram_range
  puts [format "%-28s %7d %6d %9.1f %9.1f %7.1f %15s" $group $flops $srams $first $latest $skew $sram_range]
  lappend figures "clock_group_[key_name $group]_${corner}_insertion_ps" [format %.1f $latest]
  lappend figures "clock_group_[key_name $group]_${corner}_skew_ps" [format %.1f $skew]
}

# Judge skew and insertion delay over every sink of each clock
puts ""
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $clock_arrivals $clock]} {
    puts "clock report: FAIL, $clock reaches no sink"
    lappend failures "$clock has no sinks"
    continue
  }
  lassign [spread [dict get $clock_arrivals $clock]] flops srams first latest skew sram_range latest_sink
  set skew_verdict [expr {$skew <= $limit(SKEW_LIMIT_PS) ? "pass" : "FAIL"}]
  set insertion_verdict [expr {$latest <= $limit(INSERTION_LIMIT_PS) ? "pass" : "FAIL"}]
  puts [format "%-8s %5d flops and latches, %2d SRAM clock pins, arrivals %.1f to %.1f ps" $clock $flops $srams $first $latest]
  puts [format "%-8s skew %.1f ps, limit %s ps: %s" $clock $skew $limit(SKEW_LIMIT_PS) $skew_verdict]
  puts [format "%-8s insertion delay %.1f ps at %s, limit %s ps: %s" $clock $latest $latest_sink $limit(INSERTION_LIMIT_PS) $insertion_verdict]
  if {$skew_verdict eq "FAIL"} {
    lappend failures "$clock skew"
  }
  if {$insertion_verdict eq "FAIL"} {
    lappend failures "$clock insertion delay"
  }
  lappend figures clock_skew_${clock}_${corner}_ps [format %.1f $skew]
  lappend figures clock_insertion_${clock}_${corner}_ps [format %.1f $latest]
}

# Count the clock cells from the port to every sink, pads apart
proc clock_levels {iterm} {
  set levels 0
  set pads 0
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match clkpad* [$driver getName]]} {
      incr pads
    } else {
      incr levels
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return [list $levels $pads]
}

puts ""
foreach clock [lsort [dict keys $clock_arrivals]] {
  set level_counts [dict create]
  set pad_counts [dict create]
  foreach entry [dict get $clock_arrivals $clock] {
    set iterm [sta::sta_to_db_pin [dict get $sinks [lindex $entry 3]]]
    lassign [clock_levels $iterm] levels pads
    dict incr level_counts $levels
    dict incr pad_counts $pads
  }
  foreach kind {level pad} {
    set text($kind) {}
    foreach count [lsort -integer [dict keys [set ${kind}_counts]]] {
      lappend text($kind) "$count for [dict get [set ${kind}_counts] $count]"
    }
  }
  puts [format "%-8s clock cells from the port to each sink, pads aside: %s" $clock [join $text(level) ", "]]
  puts [format "%-8s pads on the way: %s" $clock [join $text(pad) ", "]]
}

# Give each used spare flop's arrivals and clock cells, since it joined the
# tree after the tree was built
foreach clock [lsort [dict keys $clock_arrivals]] {
  foreach entry [dict get $clock_arrivals $clock] {
    lassign $entry early late is_sram name
    set inst_name [lindex [split $name /] 0]
    if {$inst_name ni $used_flops} {
      continue
    }
    lassign [clock_levels [sta::sta_to_db_pin [dict get $sinks $name]]] levels pads
    puts [format "clock report: used spare flop %s on %s, arrival %.1f to %.1f ps, group %s, %d clock cells" \
      $inst_name $clock $early $late [sink_group $inst_name $clock] $levels]
  }
}

# Report the late arrival at the outputs of each level of the clock trunk
proc output_arrival {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pin {Y GCLK} {
    set found [get_pins -quiet $name/$pin]
    if {[llength $found] == 1} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [[lindex $found 0] vertices] 0] rise max]
      if {$path ne "NULL"} {
        return [expr {[$path arrival] * 1e12}]
      }
    }
  }
  return ""
}

set level_arrivals [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set level ""
  if {$name eq "clkbuf_trunk_root"} {
    set level "root buffer"
  } elseif {[regexp {^clkbuf_trunk_l([0-9]+)_} $name -> number]} {
    set level "trunk level $number"
  } elseif {[string match clkbuf_tap* $name]} {
    set level "tap buffers"
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match clk_tap* [[$iterm getNet] getName]]
          && ![string match clkbuf_sram_* $name]} {
        set level "gate stages"
      }
    }
  }
  if {$level ne ""} {
    set arrival [output_arrival $inst]
    if {$arrival ne ""} {
      dict lappend level_arrivals $level $arrival
    }
  }
}
if {[dict size $level_arrivals] > 0} {
  puts ""
  puts "clk      trunk outputs at $corner, late, in ps"
  set levels [lsort [dict keys $level_arrivals]]
  set ordered [concat [lsearch -all -inline $levels root*] [lsearch -all -inline $levels trunk*] \
    [lsearch -all -inline $levels tap*] [lsearch -all -inline $levels gate*]]
  foreach level $ordered {
    set arrivals [dict get $level_arrivals $level]
    puts [format "  %-16s %3d cells %7.1f to %7.1f" $level [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Sort the instances into macros, fill, taps and standard cells
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set cell_count 0
set slvt_count 0
set lvt_count 0
set hold_count 0
set hold_area 0.0

# Unit of a cell by its name: the slice's unit in each color, the top-level
# unit, or the cells that the tree and the repairs added under names of their own
proc cell_unit {name} {
  if {[regexp {^g_color\[([0-9]+)\]\.u_slice\.(u_[a-z_]+)} $name -> color unit]} {
    return "color $color $unit"
  }
  if {[regexp {^g_color\[([0-9]+)\]\.} $name -> color]} {
    return "color $color slice"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  return "tree, repair and ports"
}
set unit_cells [dict create]
set unit_slvt [dict create]

# Delay cells are barred outside hold repair and the clock tree, and the repair
# also sizes port and repair buffers to them: every delay cell outside the
# clock tree counts as a hold buffer
set sized_hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match -nocase *DECAP* $master_name] || [string match -nocase FILL* $master_name]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set unit [cell_unit [string map {\\ ""} [$inst getName]]]
  dict incr unit_cells $unit
  if {[string match *_SL $master_name]} {
    incr slvt_count
    dict incr unit_slvt $unit
  } elseif {[string match *_L $master_name]} {
    incr lvt_count
  }
  if {[string match $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  } elseif {[string match HB* $master_name] && ![string match clk* [$inst getName]]} {
    incr sized_hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_count == 0 || $core_area <= 0} {
  puts "clock report: FAIL, the layout has no standard cells or no core"
  exit 1
}

# Judge the hold buffers by the name that hold repair gives them
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set hold_verdict [expr {$hold_pct < $limit(HOLD_LIMIT_PCT) ? "pass" : "FAIL"}]
puts ""
puts [format "hold buffers   %d cells named %s and %d buffers that hold repair sized to delay cells, %.1f of %.1f um2 of standard cells = %.2f%%, limit under %s%%: %s" \
  $hold_count $hold_pattern $sized_hold_count $hold_area $cell_area $hold_pct $limit(HOLD_LIMIT_PCT) $hold_verdict]
if {$hold_verdict eq "FAIL"} {
  lappend failures "hold buffers"
}

# Judge the SLVT share of the standard cells
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
set slvt_verdict [expr {$slvt_pct <= $limit(SLVT_LIMIT_PCT) ? "pass" : "FAIL"}]
puts [format "SLVT cells     %d of %d standard cells = %.2f%% (LVT %.2f%%), limit %s%%: %s" \
  $slvt_count $cell_count $slvt_pct [expr {100.0 * $lvt_count / $cell_count}] $limit(SLVT_LIMIT_PCT) $slvt_verdict]
if {$slvt_verdict eq "FAIL"} {
  lappend failures "SLVT share"
}
puts "SLVT cells by unit"
foreach unit [lsort [dict keys $unit_cells]] {
  set slvt [expr {[dict exists $unit_slvt $unit] ? [dict get $unit_slvt $unit] : 0}]
  puts [format "  %-28s %6d of %6d cells = %6.2f%%" $unit $slvt [dict get $unit_cells $unit] \
    [expr {100.0 * $slvt / [dict get $unit_cells $unit]}]]
}

# Report utilization over the core, cells, taps and macros together
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "utilization    %.2f%% of a %.1f um2 core (cells %.1f, taps %.1f, macros %.1f um2), planned start 52%%" \
  $utilization $core_area $cell_area $tap_area $macro_area]

lappend figures hold_buffer_area_pct [format %.2f $hold_pct]
lappend figures hold_buffer_cells [expr {$hold_count + $sized_hold_count}]
lappend figures slvt_cell_pct [format %.2f $slvt_pct]
lappend figures utilization_pct [format %.2f $utilization]

# Print the figures and the verdict
puts ""
foreach {key value} $figures {
  puts "$key=$value"
}
puts ""
if {[llength $failures] > 0} {
  puts "clock report $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "clock report $corner: PASS"
