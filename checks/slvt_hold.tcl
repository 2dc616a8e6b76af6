# SLVT cells and hold fixing on shared paths

set top chiniot_lse
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "measure"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$top/layout/final.def"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/full/parasitics"}]
set table_dir [expr {[info exists ::env(SLVT_HOLD_DIR)] ? $::env(SLVT_HOLD_DIR) : "build/checks/slvt_hold"}]
set spef_file $spef_dir/$corner.spef

proc fail {message} {
  puts "slvt hold: FAIL, $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Name the unit of an endpoint: the slice's unit, the slice itself or a top-level unit
proc endpoint_unit {name} {
  if {[regexp {^(g_color\[[0-9]+\]\.u_slice\.u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(g_color\[[0-9]+\]\.u_slice)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {![string match */* $name]} {
    return "output ports"
  }
  return "top level"
}

# Read one corner's table, which must be whole and taken from the same layout
proc read_table {file check layout} {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne $layout} {
    fail "$file was measured on another layout ([lindex $lines 0])"
  }
  if {![regexp {^# end ([0-9]+) rows$} [lindex $lines end] -> count] || $count != [llength $lines] - 3} {
    fail "$file is cut short"
  }
  set rows {}
  foreach line [lrange $lines 2 end-1] {
    lassign [split $line \t] row_check kind endpoint slack slvt hold
    if {$row_check eq $check} {
      dict set rows $endpoint [list $kind $slack $slvt $hold]
    }
  }
  if {[dict size $rows] == 0} {
    fail "$file holds no $check paths"
  }
  return $rows
}

# Join the setup and hold tables
if {$step eq "join"} {
  set setup_corner [expr {[info exists ::env(SETUP_CORNER)] ? $::env(SETUP_CORNER) : "SS"}]
  set hold_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
  set setup_file $table_dir/paths_$setup_corner.tsv
  set layout ""
  if {[file isfile $setup_file]} {
    set handle [open $setup_file]
    gets $handle layout
    close $handle
  }
  set setup [read_table $setup_file setup $layout]
  set hold [read_table $table_dir/paths_$hold_corner.tsv hold $layout]
  puts "slvt hold: setup at $setup_corner and hold at $hold_corner on [lindex $layout 2]"

  # Sort every endpoint into hold fixed, SLVT on the setup path, or both
  foreach kind {register port sram} {
    set ends($kind) 0
    set fixed($kind) 0
    set fast($kind) 0
    set shared($kind) 0
  }
  set both {}
  set units {}
  set table [open $table_dir/endpoints.tsv w]
  puts $table [join [list endpoint kind unit "setup slack $setup_corner" "SLVT cells" "hold cells on setup path" \
    "hold slack $hold_corner" "hold cells"] \t]
  foreach endpoint [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
    lassign {- 0 0} setup_slack slvt setup_hold
    lassign {- 0} hold_slack hold_cells
    if {[dict exists $setup $endpoint]} {
      lassign [dict get $setup $endpoint] kind setup_slack slvt setup_hold
    }
    if {[dict exists $hold $endpoint]} {
      lassign [dict get $hold $endpoint] kind hold_slack - hold_cells
    }
    incr ends($kind)
    if {$slvt == 0 && $hold_cells == 0} {
      continue
    }
    set unit [endpoint_unit $endpoint]
    set row [list $endpoint $unit $setup_slack $slvt $setup_hold $hold_slack $hold_cells]
    puts $table [join [linsert $row 1 $kind] \t]
    incr fixed($kind) [expr {$hold_cells > 0}]
    incr fast($kind) [expr {$slvt > 0}]
    incr shared($kind) [expr {$slvt > 0 && $hold_cells > 0}]
    if {$kind eq "sram"} {
      continue
    }
    if {![dict exists $units $unit]} {
      dict set units $unit {0 0 0 {} {} 0 0}
    }
    lassign [dict get $units $unit] unit_fixed unit_fast unit_both worst_setup worst_hold unit_slvt unit_hold
    incr unit_fixed [expr {$hold_cells > 0}]
    incr unit_fast [expr {$slvt > 0}]
    if {$slvt > 0 && $hold_cells > 0} {
      lappend both $row
      incr unit_both
      incr unit_slvt $slvt
      incr unit_hold $hold_cells
      if {$worst_setup eq "" || $setup_slack < $worst_setup} {
        set worst_setup $setup_slack
      }
      if {$worst_hold eq "" || $hold_slack < $worst_hold} {
        set worst_hold $hold_slack
      }
    }
    dict set units $unit [list $unit_fixed $unit_fast $unit_both $worst_setup $worst_hold $unit_slvt $unit_hold]
  }
  close $table

  # Print the counts and the worst shared endpoints
  set count [expr {$ends(register) + $ends(port)}]
  puts [format "slvt hold: %d of %d register and output endpoints have hold cells on their worst hold path at %s" \
    [expr {$fixed(register) + $fixed(port)}] $count $hold_corner]
  puts [format "slvt hold: %d of %d have SLVT cells on their worst setup path at %s" \
    [expr {$fast(register) + $fast(port)}] $count $setup_corner]
  puts [format "slvt hold: %d have both" [llength $both]]
  set both [lsort -real -index 2 $both]
  if {[llength $both] > 0} {
    lassign [lindex $both 0] endpoint - setup_slack slvt - hold_slack hold_cells
    puts [format "slvt hold: worst of both %s, setup %s ps at %s, hold %s ps at %s, %d SLVT and %d hold cells" \
      $endpoint $setup_slack $setup_corner $hold_slack $hold_corner $slvt $hold_cells]
  }
  puts [format "slvt hold: SRAM inputs, not counted above: %d of %d with hold cells, %d with SLVT cells, %d with both" \
    $fixed(sram) $ends(sram) $fast(sram) $shared(sram)]
  puts ""
  puts "Endpoints with SLVT cells on the setup path and hold cells on the hold path, worst 20 by setup slack, in ps"
  puts "hold on setup: hold cells that the worst setup path also passes through"
  set format "%-68s %8s %8s %5s %5s %13s"
  puts [format $format endpoint "setup $setup_corner" "hold $hold_corner" SLVT hold "hold on setup"]
  foreach row [lrange $both 0 19] {
    lassign $row endpoint - setup_slack slvt setup_hold hold_slack hold_cells
    puts [format $format $endpoint $setup_slack $hold_slack $slvt $hold_cells $setup_hold]
  }

  # Print the same by unit
  puts ""
  puts "Register and output endpoints by unit"
  puts "fixed: hold cells on the hold path; SLVT: SLVT cells on the setup path; worst slacks in ps and cells over the endpoints with both"
  set format "%-34s %6s %6s %6s %8s %8s %5s %5s"
  puts [format $format unit fixed SLVT both "setup $setup_corner" "hold $hold_corner" SLVT hold]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] unit_fixed unit_fast unit_both worst_setup worst_hold unit_slvt unit_hold
    if {$unit_both == 0} {
      lassign {- -} worst_setup worst_hold
    }
    puts [format $format $unit $unit_fixed $unit_fast $unit_both $worst_setup $worst_hold $unit_slvt $unit_hold]
  }
  puts ""
  puts "slvt hold: every endpoint with either in $table_dir/endpoints.tsv"
  exit 0
}
if {$step ne "measure"} {
  fail "STEP must be measure or join, not $step"
}

puts "slvt hold: $top at $corner in functional mode"
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not $corner"
}

# Check every input before the long reads
set lib_files [string map [list _SS_ _${corner}_] $::env(LIB_FILES)]
foreach file [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $lib_files [list $def_file $spef_file]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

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
puts "slvt hold: read $def_file"

# Annotate sign-off's parasitics
if {[catch {read_spef $spef_file} message]} {
  fail "cannot read $spef_file: $message"
}
puts "slvt hold: read $spef_file"

# List the drivers that the SPEF leaves out. A full adder's CON output is
# often left without a net, yet the path to SN runs through it, so drivers
# without a net are dropped from the list.
source checks/annotation.tcl
set unannotated {}
foreach name [unannotated_drivers] {
  set driver [get_pins -quiet $name]
  if {$driver ne "" && [$driver net] eq "NULL"} {
    continue
  }
  dict set unannotated [string map {\\ ""} $name] 1
}
puts "slvt hold: [dict size $unannotated] drivers of nets without parasitics"

# Read the functional constraints with the tree built, one corner per session
# because at_mean_arrival in the constraints measures every corner loaded
set ::LSE_MODE func
set ::env(LSE_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc constraints/$top.sdc} message]} {
  fail "cannot read constraints/$top.sdc: $message"
}
puts "slvt hold: read constraints/$top.sdc"

# Collect the data and scan input pins of flops and latches. The SRAM views
# carry no macro flag, so the SRAMs are told by their LEF class.
proc is_sram {instance} {
  return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {![is_sram [$pin instance]]} {
    dict set data_pins [get_full_name $pin] 1
  }
}

# Mark a cell as SLVT and as hold cell, once per instance
set classes {}
proc cell_class {instance} {
  set name [get_full_name $instance]
  if {[dict exists $::classes $name]} {
    return [dict get $::classes $name]
  }
  set master [get_property $instance ref_name]
  set slvt [string match *_SL $master]
  set hold [expr {[string match hold* $name] || ([string match HB*_ASAP7_* $master] && ![string match clk* $name])}]
  dict set ::classes $name [list $slvt $hold]
  return [list $slvt $hold]
}

# Count the SLVT and hold cells that drive the data path, launching register
# included. A full adder can lie on a path twice, through CON and then SN.
proc path_counts {path} {
  set cells {}
  set bare {}
  foreach pin [$path pins] {
    if {[dict exists $::unannotated [get_full_name $pin]]} {
      set bare [get_full_name $pin]
    }
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
      continue
    }
    set instance [$pin instance]
    dict set cells [get_full_name $instance] [cell_class $instance]
  }
  set slvt 0
  set hold 0
  foreach class [dict values $cells] {
    incr slvt [lindex $class 0]
    incr hold [lindex $class 1]
  }
  return [list $slvt $hold $bare]
}

# Write the worst setup and hold path of every endpoint. Rows are written at
# once, because the timer frees its path ends at the next search.
file mkdir $table_dir
set table_file $table_dir/paths_$corner.tsv
set partial $table_file.part
set table [open $partial w]
puts $table "# layout [file normalize $def_file] [file mtime $def_file] [file size $def_file]"
puts $table [join {check kind endpoint slack SLVT hold} \t]
set path_limit 1000000
set rows 0
set bare_paths {}
foreach {check delay} {setup max hold min} {
  set ends [sta::find_timing_paths -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $check path found"
  }
  if {[llength $ends] >= $path_limit} {
    fail "more than $path_limit $check paths, so the list may be cut short"
  }
  set worst {}
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set kind port
    } elseif {[$end check_role] ni {setup hold}} {
      continue
    } elseif {[dict exists $data_pins $name]} {
      set kind register
    } elseif {[is_sram [$pin instance]]} {
      set kind sram
    } else {
      continue
    }
    set slack [$end slack]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 1] <= $slack} {
      continue
    }
    lassign [path_counts [$end path]] slvt hold bare
    dict set worst $name [list $kind $slack $slvt $hold $bare]
  }
  set with_slvt 0
  set with_hold 0
  dict for {name values} $worst {
    lassign $values kind slack slvt hold bare
    if {$bare ne ""} {
      lappend bare_paths "$check $name through $bare"
    }
    puts $table [join [list $check $kind $name [ps $slack] $slvt $hold] \t]
    incr rows
    incr with_slvt [expr {$slvt > 0}]
    incr with_hold [expr {$hold > 0}]
  }
  puts [format "slvt hold: %d %s endpoints at %s, SRAM inputs included, %d with SLVT cells and %d with hold cells on the worst path" \
    [dict size $worst] $check $corner $with_slvt $with_hold]
}
puts $table "# end $rows rows"
close $table

# Stop on a path whose wires the SPEF does not annotate
if {[llength $bare_paths] > 0} {
  fail "[llength $bare_paths] worst paths run through nets that $spef_file does not annotate: [join [lrange $bare_paths 0 4] {, }]"
}
file rename -force $partial $table_file
puts "slvt hold: wrote $table_file"
