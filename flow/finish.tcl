# Fill, final views and timing on extracted wires

source flow/setup.tcl
source flow/corners.tcl
read_db $layout_dir/eco.odb
set ::clock_tree_built 1
read_constraints
read_shift_mode

# Fill every gap in the rows. Filler cells carry only the rails, so they
# cannot break spacing to the routed wires, as decap cells could.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the views before extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $layout_dir/final.v
puts "finish: wrote $layout_dir/final.v"

# Extract the wires and read them into both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

# Report setup at the slow corner and hold at both
report_corners finish
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > $layout_dir/final_setup.rpt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
    > $layout_dir/final_hold_$corner.rpt
  puts [format "finish: %s setup TNS %.1f ps, hold TNS %.1f ps" $corner \
    [sta::total_negative_slack -max -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  report_clock_latency -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -violators
report_design_area
