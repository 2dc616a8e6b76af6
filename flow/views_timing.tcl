# Timing view of one corner

source flow/setup.tcl
set corner $::env(CORNER)
set name $::env(DESIGN_NAME)

# Stop on a cell library of another corner
# Liberty files of several corners in one session give the fast view the
# slow clock-to-output.
foreach lib $::env(LIB_FILES) {
  if {[regexp {_(SS|TT|FF)_} [file tail $lib] -> lib_corner] && $lib_corner ne $corner} {
    error "views: [file tail $lib] is not a $corner library"
  }
}
read_db $layout_dir/final.odb

# Read the functional constraints with the clock tree built
set ::clock_tree_built 1
set ::LSE_MODE func
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)

# Read the routed parasitics
read_spef $layout_dir/final.spef
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model
set lib $::env(VIEWS_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $lib
puts "views: wrote $lib"
