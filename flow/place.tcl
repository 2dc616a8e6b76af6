# Placement repair, legalization and timing

source flow/setup.tcl
read_db $layout_dir/gpl.odb
read_constraints

# Buffer the long and heavily loaded nets, scan_en among them
estimate_parasitics -placement
repair_design

# Repair the setup paths that placement left late
repair_timing -setup -setup_margin 0

# Legalize, and join the new cells to the supplies
detailed_placement
optimize_mirroring
check_placement -verbose
source flow/spares.tcl
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report setup timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > $layout_dir/placed_setup.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, target WNS %s ps" $wns $tns $::env(SETUP_WNS_TARGET)]
report_sram_gate_enables place
report_design_area

write_stage placed
write_verilog $layout_dir/placed.v

# Fail on any endpoint that no constraint reaches. The timer also lists
# endpoints that only a set_max_delay bounds, so those with a timed path are kept.
check_setup -verbose -unconstrained_endpoints > $layout_dir/unconstrained.rpt
set unconstrained {}
foreach line [split [read [open $layout_dir/unconstrained.rpt]] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  error "place: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}
puts "place: every endpoint is constrained"
