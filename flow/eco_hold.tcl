# Hold margin on the routed design, first session: the fast corner timed alone
# in the functional mode, as sign-off times it. The port budgets are referenced
# to the register nearest the mean clock arrival, which the constraints pick
# over the corners loaded when they are read, so this session loads the fast
# corner alone and reads the extracted wires before the constraints.

source flow/setup.tcl
set ::env(TIMING_CORNER) ff
source flow/corners.tcl
read_db $layout_dir/routed.odb
set ::clock_tree_built 1

# Extract the routed wires once for both sessions of the stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $layout_dir/eco_routed.spef
read_spef $layout_dir/eco_routed.spef
read_constraints
report_corners eco_hold

# List the endpoints below the margin for the second session
set endpoints [narrow_hold_endpoints $::env(ECO_HOLD_MARGIN)]
set file [open $layout_dir/eco_hold_ff.txt w]
foreach pin [lsort [dict keys $endpoints]] {
  puts $file [format "%s %.1f" $pin [dict get $endpoints $pin]]
}
close $file
puts "eco_hold: [dict size $endpoints] endpoints below $::env(ECO_HOLD_MARGIN) ps of hold at ff timed alone, in $layout_dir/eco_hold_ff.txt"
