# Libraries and constraints

set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Read the slow corner
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc place_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "flow: no site $::env(PLACE_SITE)"
}

# Find each macro's color slice and use by its hierarchical name
proc macro_roles {} {
  set roles [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_color\[([0-9]+)\]\.u_slice\.(.*)$} $name -> color path]} {
      error "flow: macro $name is in no color slice"
    }
    switch -regexp -matchvar match -- $path {
      {u_row_store\.} { set role row_store }
      {u_cluster_list\.} { set role cluster_list }
      {u_tile_map\.} { set role tile_map }
      {u_lens_a\.} { set role lens_a }
      {u_lens_b\.} { set role lens_b }
      {g_gen\[([0-9]+)\]\.u_drive\.} { set role drive_[lindex $match 1] }
      default { error "flow: macro $name has no column" }
    }
    if {[dict exists $roles $color,$role]} {
      error "flow: two macros for $role in slice $color"
    }
    dict set roles $color,$role $inst
  }
  return $roles
}

# Centers of the M8 strap pairs, which run in corridors free of rows
proc strap_corridors {} {
  set core [[ord::get_db_block] getCoreArea]
  set row_height [[place_site] getHeight]
  set centers {}
  foreach fraction $::env(PDN_M8_CORRIDORS) {
    set center [expr {[$core yMin] + $fraction * ([$core yMax] - [$core yMin])}]
    lappend centers [expr {[$core yMin] + int(round(($center - [$core yMin]) / $row_height)) * $row_height}]
  }
  return $centers
}

# Read the constraints once the design is loaded
proc read_constraints {} {
  set ::LSE_MODE func
  set ::env(LSE_MODE) func

  # Stop on a constraint that matches nothing
  set ::unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query flow_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [flow_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $::env(SDC_FILE)
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ""
    rename flow_$query $query
  }
  if {[llength $::unmatched] > 0} {
    error "flow: constraints that match nothing: [join $::unmatched {; }]"
  }

  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Write a stage's database, and its DEF for tools that read no database
proc write_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  puts "flow: wrote $::layout_dir/$name.odb"
}

# Route in detail, and count the markers that the router leaves
proc route_in_detail {report} {
  detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all {violation type} [read $file]]
    close $file
  }
  return $markers
}

# Clock gates of single SRAM clock pins, with the pin that each one drives
proc sram_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      lappend gates $inst [lindex $loads 0]
    }
  }
  return $gates
}

# Report the setup slack at SS of every SRAM clock gate's enable, worst first.
# Give the scene where several are defined.
proc report_sram_gate_enables {stage args} {
  set rows {}
  foreach {gate pin} [sram_gates] {
    set name [string map {\\ ""} [$gate getName]]
    set end [lindex [find_timing_paths -path_delay max {*}$args -to [get_pins $name/$::env(SRAM_GATE_ENABLE)]] 0]
    if {$end eq ""} {
      error "$stage: no timed path to $name/$::env(SRAM_GATE_ENABLE)"
    }
    lappend rows [list [expr {[$end slack] * 1e12}] $name [get_full_name [$end startpoint]]]
  }
  if {[llength $rows] == 0} {
    error "$stage: no SRAM clock gates found"
  }
  set rows [lsort -real -index 0 $rows]
  puts "$stage: SRAM clock gate enables at SS, setup slack in ps, worst first"
  foreach row $rows {
    puts [format "  %8.1f  %-58s from %s" {*}$row]
  }
  lassign [lindex $rows 0] worst gate_name
  report_checks -path_delay max {*}$args -to [get_pins $gate_name/$::env(SRAM_GATE_ENABLE)] -digits 1 -fields {slew capacitance fanout}
}
