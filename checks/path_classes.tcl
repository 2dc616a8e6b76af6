# Timing by path class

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

# Step, stage, check, corner, mode and wires
set class_step [expr {[info exists ::env(CLASS_STEP)] ? $::env(CLASS_STEP) : "measure"}]
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$::env(LAYOUT_DIR)/placed.odb"}]
set class_dir [expr {[info exists ::env(CLASS_DIR)] ? $::env(CLASS_DIR) : "$::env(LAYOUT_DIR)/path_classes"}]
set class_check [expr {[info exists ::env(CLASS_CHECK)] ? $::env(CLASS_CHECK) : "setup"}]
set class_corner [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "SS"}]
set class_mode [expr {[info exists ::env(CLASS_MODE)] ? $::env(CLASS_MODE) : "func"}]
set class_parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "placement"}]
set class_clocks [expr {[info exists ::env(CLASS_CLOCKS)] ? $::env(CLASS_CLOCKS) : "ideal"}]
set class_spef [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : "[file rootname $stage_db].spef"}]
set class_names [concat [dict keys $classes] other]
if {$class_step ni {measure join}} {
  error "path classes: CLASS_STEP must be measure or join, not $class_step"
}

# Join the tables of several sessions, then their worst paths class by class
if {$class_step eq "join"} {
  proc join_fail {message} {
    puts "path classes: FAIL, $message"
    exit 1
  }
  set tables {}
  set labels {}
  foreach report_file $::env(CLASS_REPORTS) {
    if {![file isfile $report_file]} {
      join_fail "$report_file is missing"
    }
    set handle [open $report_file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set title [lindex $lines 0]
    if {![regexp {^(Setup|Hold) timing by path class, \S+, (func|shift) mode at (\S+)$} $title -> check mode corner]} {
      join_fail "$report_file has no table title"
    }
    if {![string match "class *endpoints *worst path" [lindex $lines 3]]} {
      join_fail "$report_file has no table header"
    }
    set rows [lrange $lines 4 [llength $class_names]+4]
    foreach class [concat $class_names all] row $rows {
      if {[lindex $row 0] ne $class} {
        join_fail "$report_file has no row for $class in its table"
      }
    }
    lappend tables [concat [list $title ""] [lrange $lines 3 [llength $class_names]+4]]

    # Cut the rest into one worst path per class
    set label "[string tolower $check] at $corner in $mode mode"
    lappend labels $label
    set class ""
    foreach line [lrange $lines [llength $class_names]+5 end] {
      if {[regexp {^== (\S+)$} $line -> class]} {
        set worst_path($class,$label) {}
      } elseif {$class ne ""} {
        lappend worst_path($class,$label) $line
      }
    }
    foreach class $class_names {
      if {![info exists worst_path($class,$label)]} {
        join_fail "$report_file has no worst path for $class"
      }
      set body [string trim [join $worst_path($class,$label) \n]]
      if {$body ne "no paths" && ![regexp {slack \((MET|VIOLATED)\)} $body]} {
        join_fail "$report_file has a worst path for $class without its slack"
      }
      set worst_path($class,$label) $body
    }
  }

  # Write the tables, then each class's worst paths
  file mkdir $class_dir
  set joined_file $class_dir/path_classes_routed.rpt
  set joined [open $joined_file w]
  set wires [expr {$class_parasitics eq "spef" ? "parasitics from $class_spef" : "$class_parasitics parasitics"}]
  puts $joined "Timing by path class, $stage_db, $class_clocks clocks, $wires"
  puts $joined "Each endpoint is counted once per table, in the class of its worst path.\n"
  foreach table $tables {
    puts $joined [join $table \n]
    puts $joined ""
    foreach line $table {
      puts "classes: $line"
    }
  }
  foreach class $class_names {
    foreach label $labels {
      puts $joined "== $class, $label"
      puts $joined "$worst_path($class,$label)\n"
    }
  }
  close $joined
  puts "path classes: joined [llength $tables] tables in $joined_file"
  exit 0
}

# Check the options before the long reads
if {$class_check ni {setup hold}} {
  error "path classes: CLASS_CHECK must be setup or hold, not $class_check"
}
if {$class_corner ni {SS TT FF}} {
  error "path classes: CLASS_CORNER must be SS, TT or FF, not $class_corner"
}
if {$class_mode ni {func shift}} {
  error "path classes: CLASS_MODE must be func or shift, not $class_mode"
}
if {$class_parasitics ni {placement extraction spef}} {
  error "path classes: CLASS_PARASITICS must be placement, extraction or spef, not $class_parasitics"
}
if {$class_clocks ni {ideal propagated}} {
  error "path classes: CLASS_CLOCKS must be ideal or propagated, not $class_clocks"
}
if {![file isfile $stage_db]} {
  error "path classes: no database $stage_db"
}

# The finish stage writes final.spef from the design that it has just saved as
# final.odb, so a SPEF older than its database is from another layout.
if {$class_parasitics eq "spef"} {
  if {![file isfile $class_spef] || [file size $class_spef] == 0} {
    error "path classes: no SPEF $class_spef"
  }
  if {[file mtime $class_spef] < [file mtime $stage_db]} {
    error "path classes: $class_spef is older than $stage_db"
  }
}

# Read the corner's cells in place of the slow ones. The SRAMs have a typical
# view only, which serves every corner.
set ::env(LIB_FILES) [string map [list _SS_ _${class_corner}_] $::env(LIB_FILES)]
foreach lib $::env(LIB_FILES) {
  if {![file isfile $lib]} {
    error "path classes: no Liberty file $lib for $class_corner"
  }
}
source flow/setup.tcl

# Read the stage and its constraints
if {[file extension $stage_db] eq ".def"} {
  read_def $stage_db
} else {
  read_db $stage_db
}
set ::clock_tree_built [expr {$class_clocks eq "propagated"}]

# The port budgets are set from the register nearest the mean clock arrival,
# which the constraints find when they are read. The SPEF is read first, so
# that this register is found on the extracted clock wires, as at sign-off.
if {$class_parasitics eq "spef"} {
  read_spef $class_spef
}
read_constraints
set scene_args {}
if {$class_mode eq "shift"} {
  set_mode shift
  define_scene [string tolower $class_corner]_shift -mode shift -liberty $::env(LIB_FILES)
  set ::LSE_MODE shift
  read_sdc $::env(SDC_FILE)
  set scene_args [list -scenes [string tolower $class_corner]_shift]
}
puts "path classes: $stage_db in $class_mode mode at $class_corner, $class_clocks clocks, $class_parasitics parasitics"

# Time the wires
if {$class_parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$class_parasitics eq "extraction"} {
  # The timer sees extracted wires only through a SPEF, as in the finish stage
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $class_dir
  write_spef $class_dir/extracted.spef
  read_spef $class_dir/extracted.spef
} else {
  puts "path classes: parasitics from $class_spef"
}

# Stop on a net with loads that the SPEF leaves out. Drivers without a load,
# such as an unused full-adder output or register-port input, have no wire to
# extract.
if {$class_parasitics eq "spef"} {
  source checks/annotation.tcl
  set bare {}
  foreach name [unannotated_drivers] {
    set label [string map {\\ ""} $name]
    set driver [get_pins -quiet $name]
    set net NULL
    if {$driver ne "" && [$driver net] ne "NULL"} {
      set net [sta::sta_to_db_net [$driver net]]
    } elseif {$driver eq ""} {
      set port [[ord::get_db_block] findBTerm $label]
      if {$port eq "NULL"} {
        lappend bare $label
        continue
      }
      set net [$port getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare $label
    }
  }
  if {[llength $bare] > 0} {
    error "path classes: $class_spef leaves [llength $bare] driven nets without parasitics, such as [join [lrange $bare 0 4] {, }]"
  }
}
set path_delay [expr {$class_check eq "setup" ? "max" : "min"}]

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
set ends [find_timing_paths -path_delay $path_delay {*}$scene_args -group_path_count 1000000 -endpoint_path_count 1]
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
puts $report "[string totitle $class_check] timing by path class, $stage_db, $class_mode mode at $class_corner"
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
    report_checks -path_delay $path_delay {*}$scene_args -through $startpoint -to $endpoint -digits 1 \
      -fields {slew capacitance fanout} >> $report_file
  }
}
puts "path classes: worst paths in $report_file"
