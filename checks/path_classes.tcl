# Setup timing by path class

source flow/setup.tcl

# Path classes
# An endpoint's worst path takes the first class that one of its rules fits,
# so the lens and tile-map reads are taken before the other SRAM reads. A rule
# fits when each of its lists has a pattern that matches: from the startpoint
# (a register or macro output, or an input port), through any later pin of the
# path, to the endpoint.
set classes [dict create]

# Lens-table and tile-map reads into the renderer
dict set classes lens_tile_read {
  {from {g_color*.u_lens_?.u_ram/rd_out* g_color*.u_tile_map.u_ram/rd_out*}
   to {g_color*.u_render.u_front.cluster*/D g_color*.u_render.u_setup.*/D g_color*.u_render.g_gen*.u_pixel.*/D}}
}

# SRAM reads
dict set classes sram_read {
  {from {g_color*.u_ram/rd_out* g_color*.u_ram/rdata_out*}}
}

# Tile setup
dict set classes tile_setup {
  {through g_color*.u_render.u_setup.*/*}
}

# North ports
dict set classes north_port {
  {from lum_*}
  {to lum_*}
}

# South ports
dict set classes south_port {
  {from {phase_* line_*}}
  {to {phase_* line_*}}
}

# Register-bank reads
dict set classes regbank_read {
  {to {u_regbank.x_rdata*/D u_regbank.mem_data*/D}}
  {from u_regbank.*/* to u_regport.reg_rdata*/D}
}

# Forward differences
dict set classes forward_difference {
  {to {g_color*.u_pixel.phase*/D g_color*.u_pixel.step*/D}}
}

# Solver running sum
dict set classes running_sum {
  {to g_color*.u_solve.sum*/D}
}

# SRAM clock gate enables
dict set classes sram_gate_enable {
  {to {g_color*.u_cluster_list.u_gate.u_icg/ENA g_color*.u_tile_map.u_gate.u_icg/ENA g_color*.u_lens_?.u_gate.u_icg/ENA
       g_color*.u_drive.u_gate.u_icg/ENA g_color*.u_row_store.u_gate_*.u_icg/ENA}}
}

# Stage, mode and wires
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$layout_dir/placed.odb"}]
set class_dir [expr {[info exists ::env(CLASS_DIR)] ? $::env(CLASS_DIR) : "$layout_dir/path_classes"}]
set class_mode [expr {[info exists ::env(CLASS_MODE)] ? $::env(CLASS_MODE) : "func"}]
set class_parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "placement"}]
set class_clocks [expr {[info exists ::env(CLASS_CLOCKS)] ? $::env(CLASS_CLOCKS) : "ideal"}]
if {$class_mode ni {func shift}} {
  error "path classes: CLASS_MODE must be func or shift, not $class_mode"
}
if {$class_parasitics ni {placement extraction}} {
  error "path classes: CLASS_PARASITICS must be placement or extraction, not $class_parasitics"
}
if {$class_clocks ni {ideal propagated}} {
  error "path classes: CLASS_CLOCKS must be ideal or propagated, not $class_clocks"
}
if {![file isfile $stage_db]} {
  error "path classes: no database $stage_db"
}

# Read the stage and its constraints
if {[file extension $stage_db] eq ".def"} {
  read_def $stage_db
} else {
  read_db $stage_db
}
set ::clock_tree_built [expr {$class_clocks eq "propagated"}]
read_constraints
set scene_args {}
if {$class_mode eq "shift"} {
  set_mode shift
  define_scene ss_shift -mode shift -liberty $::env(LIB_FILES)
  set ::LSE_MODE shift
  read_sdc $::env(SDC_FILE)
  set scene_args {-scenes ss_shift}
}
puts "path classes: $stage_db in $class_mode mode at SS, $class_clocks clocks, $class_parasitics parasitics"

# Time the wires
if {$class_parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# Resolve every pattern to the names of its pins or ports
proc pattern_names {class pattern} {
  if {[string first / $pattern] >= 0} {
    set objects [get_pins -quiet $pattern]
  } else {
    set objects [get_ports -quiet $pattern]
  }
  if {[llength $objects] == 0} {
    error "path classes: $class pattern $pattern matches no pin"
  }
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

set rules [dict create]
dict for {class class_rules} $classes {
  foreach rule $class_rules {
    set resolved [dict create]
    dict for {key patterns} $rule {
      if {$key ni {from through to}} {
        error "path classes: $class has a rule on $key, not from, through or to"
      }
      set names [dict create]
      foreach pattern $patterns {
        set names [dict merge $names [pattern_names $class $pattern]]
      }
      dict set resolved $key $names
    }
    dict lappend rules $class $resolved
  }
}

# Check the gate enables against the gates found by connectivity
set gate_enables [lsort [dict keys [dict get [lindex [dict get $rules sram_gate_enable] 0] to]]]
set found_enables {}
foreach {gate pin} [sram_gates] {
  lappend found_enables [string map {\\ ""} [$gate getName]]/$::env(SRAM_GATE_ENABLE)
}
if {$gate_enables ne [lsort $found_enables]} {
  error "path classes: the sram_gate_enable patterns match [llength $gate_enables] pins, the SRAM clock gates have [llength $found_enables] enables"
}

# Take the worst path to every endpoint
set ends [find_timing_paths -path_delay max {*}$scene_args -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "path classes: no timed paths in $stage_db"
}

# Keep the worst path of an endpoint that more than one path group reaches
set worst_ends [dict create]
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![dict exists $worst_ends $endpoint] || $slack < [lindex [dict get $worst_ends $endpoint] 0]} {
    dict set worst_ends $endpoint [list $slack $end]
  }
}
puts "path classes: [dict size $worst_ends] endpoints timed"

# Sort the endpoints into classes
set class_names [concat [dict keys $classes] other]
foreach class $class_names {
  dict set totals $class [dict create endpoints 0 failing 0 tns 0.0 worst {}]
}
file mkdir $class_dir
set listing [open $class_dir/path_classes_endpoints.txt w]
dict for {endpoint slack_end} $worst_ends {
  lassign $slack_end slack end
  set points [get_property $end points]
  set names [lmap point $points {get_full_name [get_property $point pin]}]
  set path_class other
  dict for {class class_rules} $rules {
    foreach rule $class_rules {
      set fits 1
      dict for {key matches} $rule {
        switch $key {
          from { set candidates [lindex $names 0] }
          through { set candidates [lrange $names 1 end] }
          to { set candidates [lindex $names end] }
        }
        set fits 0
        foreach name $candidates {
          if {[dict exists $matches $name]} {
            set fits 1
            break
          }
        }
        if {!$fits} {
          break
        }
      }
      if {$fits} {
        set path_class $class
        break
      }
    }
    if {$path_class ne "other"} {
      break
    }
  }
  puts $listing [format "%-18s %8.1f  %s -> %s" $path_class $slack [lindex $names 0] $endpoint]

  # Add up the class, and count the cells of its worst path
  dict with totals $path_class {
    incr endpoints
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set cells [dict create]
      foreach name [lrange $names 1 end-1] {
        dict set cells [string range $name 0 [string last / $name]-1] 1
      }
      set arrival [get_property [lindex $points end] arrival]
      set worst [list $slack [lindex $names 0] $endpoint [dict size $cells] $arrival]
    }
  }
}
close $listing

# Print the table
set report_file $class_dir/path_classes.rpt
set report [open $report_file w]
set header [format "%-18s %9s %7s %8s %10s %5s %10s  %s" class endpoints failing "WNS ps" "TNS ps" depth "arrival ps" "worst path"]
puts "classes: $header"
puts $report "Setup timing by path class, $stage_db, $class_mode mode at SS"
puts $report "Each endpoint is counted once, in the class of its worst path.\n"
puts $report $header
set all_endpoints 0
set all_failing 0
set all_tns 0.0
set all_worst {}
foreach class $class_names {
  dict with totals $class {
    if {$endpoints == 0} {
      set line [format "%-18s %9d  no paths" $class 0]
    } else {
      lassign $worst worst_slack startpoint endpoint depth arrival
      set line [format "%-18s %9d %7d %8.1f %10.1f %5d %10.1f  %s -> %s" \
        $class $endpoints $failing $worst_slack $tns $depth $arrival $startpoint $endpoint]
    }
    if {$endpoints > 0 && ($all_worst eq "" || $worst_slack < $all_worst)} {
      set all_worst $worst_slack
    }
    incr all_endpoints $endpoints
    incr all_failing $failing
    set all_tns [expr {$all_tns + $tns}]
  }
  puts "classes: $line"
  puts $report $line
}
set line [format "%-18s %9d %7d %8.1f %10.1f" all $all_endpoints $all_failing $all_worst $all_tns]
puts "classes: $line"
puts $report $line
close $report

# Report the worst path of each class
foreach class $class_names {
  set worst [dict get $totals $class worst]
  set report [open $report_file a]
  puts $report "\n== $class"
  if {$worst eq ""} {
    puts $report "no paths"
  }
  close $report
  if {$worst ne ""} {
    lassign $worst worst_slack startpoint endpoint
    report_checks -path_delay max {*}$scene_args -through $startpoint -to $endpoint -digits 1 \
      -fields {slew capacitance fanout} >> $report_file
  }
}
puts "path classes: worst paths in $report_file"
