# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Show the macros and pins, without the rails, stacks and straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Show the clock tree's wires of a routed design
if {[info exists ::env(PICTURE_ROUTES)]} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Clock" visible true
}

# Show the clock trunk, its taps, the gate stages and the pads in place of the units
if {[info exists ::env(PICTURE_CLOCK)]} {
  foreach layer {M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Clock" visible true
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_trunk* [$net getName]] || [string match clk_tap* [$net getName]]} {
      gui::highlight_net [$net getName] 0
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_trunk* $name] || [string match clkbuf_tap* $name]} {
      gui::highlight_inst $name 0
    } elseif {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_free* $name]} {
      gui::highlight_inst $name 1
    } elseif {[string match clkpad* $name]} {
      gui::highlight_inst $name 2
    } elseif {[string match clkbuf_sram* $name]} {
      gui::highlight_inst $name 4
    }
  }
}

# Color the cells of each unit, because cells this small are not drawn at the scale of the whole block
set units {
  *.u_detect.* 0
  *.u_solve.* 1
  *.u_alloc.* 2
  *.u_render.g_gen* 4
  *.u_render.* 3
  u_reg* 5
  u_lum.* 6
  u_frame.* 6
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [info exists ::env(PICTURE_CLOCK)]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {pattern group} $units {
    if {[string match $pattern $name]} {
      gui::highlight_inst [$inst getName] $group
      break
    }
  }
}

# Give the area, because a window that was never shown has no size
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
