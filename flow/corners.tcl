# Corners and modes

# Read the fast cells beside the slow ones. The SRAMs have only a typical view,
# which serves both corners under the derate that the constraints give it.
set fast_lib_files {}
foreach lib $::env(LIB_FILES) {
  if {[string match *_SS_* [file tail $lib]]} {
    set lib [string map {_SS_ _FF_} $lib]
    read_liberty $lib
  }
  lappend fast_lib_files $lib
}

# Time the functional mode at both corners, or at the one that TIMING_CORNER
# names alone. The port budgets are referenced to one register's clock arrival,
# which the constraints pick over every corner loaded, so only a corner timed
# alone, with the wires read before the constraints, reads its ports as
# sign-off does.
set corner_libs [dict create ss $::env(LIB_FILES) ff $fast_lib_files]
if {[info exists ::env(TIMING_CORNER)]} {
  if {![dict exists $corner_libs $::env(TIMING_CORNER)]} {
    error "corners: TIMING_CORNER must be one of [dict keys $corner_libs], not $::env(TIMING_CORNER)"
  }
  set corner_libs [dict filter $corner_libs key $::env(TIMING_CORNER)]
}
set_mode func
dict for {corner libs} $corner_libs {
  define_scene $corner -mode func -liberty $libs
}
set corners [dict keys $corner_libs]

# Add scan shift at the same corners. Shift times the two clocks as one, so its
# hold checks across them must be repaired with those of the functional mode.
proc read_shift_mode {} {
  set_mode shift
  dict for {corner libs} $::corner_libs {
    define_scene ${corner}_shift -mode shift -liberty $libs
    lappend ::corners ${corner}_shift
  }
  set ::LSE_MODE shift
  read_sdc $::env(SDC_FILE)
  set ::LSE_MODE func
  set_mode func
}

# Report the worst setup and hold slack of each corner
proc report_corners {stage} {
  foreach corner $::corners {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    puts [format "%s: %s setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner $setup $hold]
  }
}

# List the hold endpoints below the margin over every corner loaded, with their
# worst slack in ps
proc narrow_hold_endpoints {margin} {
  set endpoints [dict create]
  foreach scene $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [$path pin]]
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
        dict set endpoints $pin $slack
      }
    }
  }
  return $endpoints
}
