# Hand-off views of the routed block

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
read_db $layout_dir/final.odb
set block [ord::get_db_block]

# Write the netlist without fill and tap cells
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $views_dir/$name.v
puts "views: wrote $views_dir/$name.v"

# Write the abstract
# Every layer that the block uses is blocked over the whole outline, because
# the top level must route no wire across the block, not even on M8 and M9.
write_abstract_lef -bloat_occupied_layers $views_dir/$name.lef
puts "views: wrote $views_dir/$name.lef"

# Find each signal pin's edge, layer and center
set die [$block getDieArea]
set dbu_per_um [expr {double([$block getDbUnitsPerMicron])}]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list \
    north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [expr {$x / $dbu_per_um}] [expr {$y / $dbu_per_um}]]
}

# Write the pin order, west to east on the long edges and south to north on the short ones
set csv [open $views_dir/${name}_pins.csv w]
puts $csv "name,direction,edge,layer,x_um,y_um"
foreach edge {north east south west} {
  set count 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along pin_name direction layer x y
    puts $csv [format "%s,%s,%s,%s,%.4f,%.4f" $pin_name $direction $edge $layer $x $y]
    incr count
  }
  puts "views: $count pins on the $edge edge"
}
close $csv
puts "views: wrote $views_dir/${name}_pins.csv"
