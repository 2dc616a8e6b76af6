# Route the ECO's nets around the fixed wires of every other net

source flow/setup.tcl
read_def $layout_dir/eco_open.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the nets to route
set touched [dict create]
set file [open $layout_dir/eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set touched $name 1
}
close $file

# Turn every other net's wires into obstructions and take the net out. This
# copy of the layout serves only to route the touched nets, whose wires are
# then put into the patched layout beside the other nets' unchanged ones.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set frame [$via getBBox]
        set dx [expr {[$shape xMin] - [$frame xMin]}]
        set dy [expr {[$shape yMin] - [$frame yMin]}]
        foreach box [$via getBoxes] {
          odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
          incr boxes
        }
      } else {
        odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr boxes
      }
    }
  }
  odb::dbNet_destroy $net
  incr held
}
puts "eco route: $held nets held as $boxes obstructions, [dict size $touched] nets to route"

# Route the touched nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -guide_file $layout_dir/eco.guide -congestion_report_file $layout_dir/eco_congestion.rpt -allow_congestion
set markers [route_in_detail $layout_dir/eco_drc.rpt]
puts "eco route: $markers markers after detailed routing"
# Markers here are also where a held net's wire meets its own piece of
# obstruction. The check of the spliced layout counts the real ones.
write_def $layout_dir/eco_scratch.def
