# Global and detailed routing

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_trunk.tcl
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_constraints
read_shift_mode

# Route signals and clocks on M2 to M7, and leave M8 and M9 to the grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# Route globally, and stop on any overflow
global_route -guide_file $layout_dir/route.guide -congestion_report_file $layout_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners grt

# Balance the SRAM branches and the gate stages again on the global routes,
# which foretell the routed clock better than the placement did
global_route -start_incremental
set ::clock_parasitics -global_routing
set stages [clock_gate_stages]
balance_gate_stages $stages
report_clock_stages $stages
size_macro_buffers [macro_branches]

# Repair slew and load on the global routes, the scan enable and test mode
# trees included. The timer leaves out the nets that case analysis holds
# constant, while sign-off still limits their slew.
unset_case_analysis [get_ports $::env(TEST_PORTS)]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports $::env(TEST_PORTS)]

# Repair setup, then hold at both corners in both modes
repair_timing -setup -setup_margin 0
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)

# Legalize, and route the changes
detailed_placement
global_route -end_incremental -guide_file $layout_dir/route.guide -congestion_report_file $layout_dir/congestion.rpt
global_connect
estimate_parasitics -global_routing
report_corners grt
report_sram_gate_enables grt -scenes ss
report_sram_branches grt
write_db $layout_dir/grt.odb

# Check antennas, and stop on any violation, because the kit has no diode cell
set antennas [check_antennas -report_file $layout_dir/antenna.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  error "route: antenna violations remain, see $layout_dir/antenna.rpt"
}

# Route in detail, and stop on any marker left
set markers [route_in_detail $layout_dir/route_drc.rpt]
puts "route: $markers markers after detailed routing"
set antennas [check_antennas -report_file $layout_dir/antenna_routed.rpt]
puts "route: $antennas antenna violations on the detailed routes"

write_stage routed
if {$markers > 0} {
  error "route: $markers markers remain, see $layout_dir/route_drc.rpt"
}
