# Picture of the ECO: spare clusters and the patch's cells

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Show the macros and the cells, without the rails, stacks and straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Mark each spare cell, and the cells and wires that the change added
set new_cells [split [string trim [read [open $::env(ECO_CELLS)]]] \n]
set spares 0
set patch 0
foreach name $new_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name"
  }
  if {[string match spare_* $name]} {
    gui::highlight_inst [$inst getName] 2
    incr spares
  } else {
    gui::highlight_inst [$inst getName] 0
    incr patch
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        gui::highlight_net [$net getName] 0
      }
    }
  }
}
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
puts "picture: $spares spare cells and $patch cells of the change marked"

# Give the area, because a window that was never shown has no size
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
