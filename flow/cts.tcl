# Clock tree and timing repair

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_trunk.tcl
read_db $layout_dir/placed.odb
read_constraints

# Estimate clock wires on one layer
proc clock_wires {} {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}
clock_wires

# Put a buffer on every port, so that no port meets logic directly
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Build the trunk to the taps and a gate stage below each tap. The macro
# clock pins stay off their nets: the tree builder would otherwise put the 21
# macros on one tree of their own and clock them far ahead of the flops.
lassign [build_clock_trunk clk] trunk_cells trunk_nets group_nets sram_pins

# Keep the trunk as built, at double spacing. M6 and M7 allow no width between
# 32 and 160 nm, so the width stays single.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Keep the gate stages, whose output nets the later steps may split
set stages {}
foreach net $group_nets {
  lappend stages [[net_driver $net] getInst]
}

# Build two levels of buffers below every gate stage, at the trunk's spacing
lassign [build_local_trees $group_nets] leaves local_nets
foreach net $local_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the register-port clock's tree from LVT buffers
set_cts_config -apply_ndr $::env(CTS_NDR)
clock_tree_synthesis -clk_nets reg_clk -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -no_gate_clones

# Hang the SRAM clock pins on the local trees, then pad the early gate stages
hang_macro_pins $sram_pins
set ::clock_tree_built 1
read_constraints
clock_wires
estimate_parasitics -placement
size_leaf_buffers $leaves
report_clock_stages $stages
balance_gate_stages $stages
report_clock_stages $stages
size_macro_buffers [macro_branches]

# Time with the built tree, and refer the port budgets to its mean arrival
set ::clock_tree_built 1
read_constraints
read_shift_mode
clock_wires
estimate_parasitics -placement
report_corners cts

# Report insertion delay and skew at each corner
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}

# Repair setup, then hold at both corners in both modes
repair_timing -setup -setup_margin 0
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)

# Legalize, and join the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > $layout_dir/cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > $layout_dir/cts_hold.rpt
report_design_area

write_stage cts
