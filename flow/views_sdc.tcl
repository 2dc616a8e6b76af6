# Constraints of one mode for hand-off

source flow/setup.tcl
set mode $::env(LSE_MODE)
read_db $layout_dir/final.odb

# Read the routed parasitics, so that each port budget refers to the same
# register as in sign-off
source $::env(SET_RC_TCL)
read_spef $layout_dir/final.spef

# Evaluate the constraints with the clock tree built
set ::clock_tree_built 1
set ::LSE_MODE $mode
read_sdc $::env(SDC_FILE)
set sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
write_sdc $sdc
puts "views: wrote $sdc"
