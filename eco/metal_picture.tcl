# Picture of release 1.3: used spares, the change's wires and the unused clusters

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# Show the macros and the cells, without the rails, stacks and straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Mark the unused spares in one color and the used ones in another
set used [dict create]
foreach line [split [string trim [read [open $::env(USED_SPARES)]]] \n] {
  dict set used [lindex $line 0] 1
}
set unused 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[dict exists $used $name]} {
    gui::highlight_inst $name 0
  } else {
    gui::highlight_inst $name 2
    incr unused
  }
}

# Mark the nets that the change routed
set nets 0
foreach name [split [string trim [read [open $::env(CHANGED_NETS)]]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "picture: no net $name"
  }
  gui::highlight_net $name 0
  incr nets
}
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
puts "picture: [dict size $used] used spares, $unused unused spares and $nets routed nets marked"

# Give the area, because a window that was never shown has no size
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
