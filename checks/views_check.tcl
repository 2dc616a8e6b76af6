# Hand-off views check

lassign $argv views_dir netlist def
if {$def eq ""} {
  puts "usage: tclsh checks/views_check.tcl VIEWS_DIR FINAL_NETLIST FINAL_DEF"
  exit 2
}
set name chiniot_lse
set corners {SS TT FF}
set corner_voltage {SS 0.63 TT 0.70 FF 0.77}
set modes {func shift}
if {![info exists ::env(CORE_PERIOD_PS)]} {
  puts "check: FAIL, CORE_PERIOD_PS is not set"
  exit 2
}
set clock_period [list func $::env(CORE_PERIOD_PS) shift 10000]
set scan_case {func 0 shift 1}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set clock_pins {clk reg_clk}
set north_inputs {lum_valid lum_sof lum_data*}
set clocked_outputs {lum_ready phase_*_valid phase_*_data* line_*_ready}
set edge_order {north east south west}

source checks/result.tcl

# Open a file, or fail the item when it is missing or empty
proc open_view {path item} {
  if {![file isfile $path] || [file size $path] == 0} {
    result $item 0 "$path is missing or empty"
    return ""
  }
  return [open $path r]
}

# Join a few names for a message
proc some {names} {
  set shown [join [lrange $names 0 4] {, }]
  if {[llength $names] > 5} {
    append shown " and [expr {[llength $names] - 5}] more"
  }
  return $shown
}

# Names that match any of the patterns
proc matching {names patterns} {
  set found {}
  foreach port $names {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# Read the ports of a netlist, bit by bit
proc netlist_ports {path item} {
  set ports [dict create]
  set file [open_view $path $item]
  if {$file eq ""} {
    return $ports
  }
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low port]} {
      if {$high eq ""} {
        dict set ports $port $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$port\[$bit\]" $direction
        }
      }
    } elseif {[dict size $ports] > 0 && [regexp {^\s*(wire|[A-Za-z0-9_]+\s+[^\s(]+\s*\()} $line]} {
      break
    }
  }
  close $file
  return $ports
}

# Compare two sets of ports with their directions
proc compare_ports {item expected found {what ports}} {
  set missing {}
  set wrong {}
  dict for {port direction} $expected {
    if {![dict exists $found $port]} {
      lappend missing $port
    } elseif {[dict get $found $port] ne $direction} {
      lappend wrong "$port is [dict get $found $port], not $direction"
    }
  }
  set extra {}
  dict for {port direction} $found {
    if {![dict exists $expected $port]} {
      lappend extra $port
    }
  }
  set problems {}
  if {[llength $missing]} {
    lappend problems "missing [some $missing]"
  }
  if {[llength $wrong]} {
    lappend problems [some $wrong]
  }
  if {[llength $extra]} {
    lappend problems "extra [some $extra]"
  }
  if {[dict size $found] == 0} {
    lappend problems "no $what"
  }
  result $item [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "all [dict size $expected] $what with their directions"}]
}

# Read the reference ports
set ports [netlist_ports $netlist "layout netlist"]
if {[dict size $ports] == 0} {
  result "layout netlist" 0 "no ports in $netlist"
  puts "check: FAILED, wrong items: $failures"
  exit 1
}
puts "check: read [dict size $ports] ports from $netlist"

# Read the outline and signal pins of the layout
set die {}
set def_units 1000
set def_pins [dict create]
set file [open_view $def "layout DEF"]
if {$file ne ""} {
  set in_pins 0
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set def_units $units
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) .*\+ DIRECTION (\w+)} $line -> pin direction]} {
      if {[regexp {USE (POWER|GROUND)} $line]} {
        set pin ""
      } else {
        dict set def_pins $pin direction [string tolower $direction]
      }
    } elseif {$in_pins && $pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      dict set def_pins $pin layer $layer
      dict set def_pins $pin offset [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    } elseif {$in_pins && $pin ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orientation]} {
      dict set def_pins $pin origin [list $x $y]
      dict set def_pins $pin orientation $orientation
    }
  }
  close $file
}
result "layout DEF" [expr {[llength $die] == 4 && [dict size $def_pins] > 0}] \
  "[expr {[llength $die] == 4 ? "die $die" : "no DIEAREA"}], [dict size $def_pins] signal pins"
if {[llength $die] == 4} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set die_width [expr {($die_x1 - $die_x0) / double($def_units)}]
  set die_height [expr {($die_y1 - $die_y0) / double($def_units)}]
} else {
  lassign {0 0 0 0} die_x0 die_y0 die_x1 die_y1
  set die_width 0
  set die_height 0
}

# Find each DEF pin's center and nearest edge
dict for {pin fields} $def_pins {
  if {![dict exists $fields origin] || ![dict exists $fields offset]} {
    result "DEF pin $pin" 0 "no placed shape"
    dict unset def_pins $pin
    continue
  }
  lassign [dict get $fields origin] x y
  lassign [dict get $fields offset] dx dy
  switch -- [dict get $fields orientation] {
    N { set cx [expr {$x + $dx}]; set cy [expr {$y + $dy}] }
    S { set cx [expr {$x - $dx}]; set cy [expr {$y - $dy}] }
    default {
      result "DEF pin $pin" 0 "orientation [dict get $fields orientation], which this check does not read"
      dict unset def_pins $pin
      continue
    }
  }
  set gaps [list north [expr {$die_y1 - $cy}] east [expr {$die_x1 - $cx}] south [expr {$cy - $die_y0}] west [expr {$cx - $die_x0}]]
  dict set def_pins $pin center [list [expr {$cx / double($def_units)}] [expr {$cy / double($def_units)}]]
  dict set def_pins $pin edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
}

# Layout copy
set gds $views_dir/$name.gds
set file [open_view $gds "GDS"]
if {$file ne ""} {
  fconfigure $file -translation binary
  set head [read $file 4]
  seek $file [expr {max(0, [file size $gds] - 4096)}]
  set tail [string trimright [read $file] "\x00"]
  close $file

  # The library ends in the record 00 04 04 00, whose last byte the trim takes with the padding
  result "GDS" [expr {$head eq "\x00\x06\x00\x02" && [string range $tail end-2 end] eq "\x00\x04\x04"}] \
    "[format %.1f [expr {[file size $gds] / 1e6}]] MB, from its header to its library end"
}

# Netlist
set view_ports [netlist_ports $views_dir/$name.v "netlist"]
compare_ports "netlist ports" $ports $view_ports
set file [open_view $views_dir/$name.v "netlist cells"]
if {$file ne ""} {
  set physical 0
  set module ""
  while {[gets $file line] >= 0} {
    if {$module eq ""} {
      regexp {^module (\S+)} $line -> module
    }
    if {[regexp {^\s*(FILLER|TAPCELL)\w*_ASAP7} $line]} {
      incr physical
    }
  }
  close $file
  result "netlist cells" [expr {$module eq $name && $physical == 0}] "module $module, $physical fill or tap cells"
}

# Abstract
set lef_pins [dict create]
set lef_supplies [dict create]
set lef_size {}
set obstructions {}
set macro ""
set file [open_view $views_dir/$name.lef "LEF"]
if {$file ne ""} {
  set pin ""
  set in_obstruction 0
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> label]} {
      set macro $label
    } elseif {[regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+)} $line -> width height]} {
      set lef_size [list $width $height]
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
      dict set lef_pins $pin direction ""
      dict set lef_pins $pin use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION (\w+)} $line -> direction]} {
      dict set lef_pins $pin direction [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^\s*USE (\w+)} $line -> use]} {
      dict set lef_pins $pin use $use
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
      set pin ""
    } elseif {[regexp {^  OBS} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      lappend obstructions $layer
    } elseif {$in_obstruction && [regexp {^  END} $line]} {
      set in_obstruction 0
    }
  }
  close $file
  set lef_signals [dict create]
  dict for {pin fields} $lef_pins {
    if {[dict get $fields use] in {POWER GROUND}} {
      dict set lef_supplies [dict get $fields use] $pin
    } else {
      dict set lef_signals $pin [dict get $fields direction]
    }
  }
  result "LEF macro" [expr {$macro eq $name}] "MACRO $macro"
  compare_ports "LEF pins" $ports $lef_signals pins
  result "LEF size" [expr {[llength $lef_size] == 2 && abs([lindex $lef_size 0] - $die_width) < 0.0005 && abs([lindex $lef_size 1] - $die_height) < 0.0005}] \
    "[join $lef_size { by }] um against the DEF's $die_width by $die_height um"
  result "LEF supply pins" [expr {[dict exists $lef_supplies POWER] && [dict exists $lef_supplies GROUND]}] \
    "power [expr {[dict exists $lef_supplies POWER] ? [dict get $lef_supplies POWER] : "missing"}], ground [expr {[dict exists $lef_supplies GROUND] ? [dict get $lef_supplies GROUND] : "missing"}]"
  set unblocked {}
  foreach layer $obstruction_layers {
    if {$layer ni $obstructions} {
      lappend unblocked $layer
    }
  }
  result "LEF obstructions" [expr {[llength $unblocked] == 0}] \
    [expr {[llength $unblocked] ? "no obstruction on [join $unblocked {, }]" : "on [join $obstruction_layers {, }]"}]
}

# Read a Liberty view: its attributes, and each pin's direction, clock flag and arcs
proc read_liberty {path} {
  set view [dict create pins {} cells {}]
  set file [open_view $path "Liberty [file tail $path]"]
  if {$file eq ""} {
    return ""
  }
  set stack {}
  set pin ""
  set arc {}
  set arcs [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group label]} {
      lappend stack $group
      switch -- $group {
        library { dict set view library $label }
        cell { dict lappend view cells $label }
        pin {
          set pin $label
          dict set view pins $pin direction ""
          dict set view pins $pin clock false
        }
        timing { set arc [dict create related "" type "" values {}] }
      }
      continue
    }
    if {[regexp {^\s*\}} $line]} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing" && $pin ne ""} {
        dict lappend arcs $pin $arc
      } elseif {$group eq "pin"} {
        set pin ""
      }
      continue
    }
    set group [lindex $stack end]
    if {$group eq "library" && [regexp {^\s*(time_unit|nom_voltage)\s*:\s*"?([^";]+)"?\s*;} $line -> key value]} {
      dict set view $key $value
    } elseif {$group eq "pin" && [regexp {^\s*(direction|clock)\s*:\s*(\w+)\s*;} $line -> key value]} {
      dict set view pins $pin $key $value
    } elseif {$group eq "timing" && [regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related]} {
      dict set arc related $related
    } elseif {$group eq "timing" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set arc type $type
    } elseif {[lindex $stack end-1] eq "timing" && [regexp {values\s*\(\s*"\s*([-+0-9.eE]+)} $line -> value]} {
      dict set arc values $group $value
    }
  }
  close $file
  dict for {pin fields} [dict get $view pins] {
    dict set view pins $pin arcs [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}]
  }
  return $view
}

# The first values of a pin's arcs of one type from one clock, in ps
proc arc_times {view pin type related tables} {
  set scale [expr {[dict exists $view time_unit] && [dict get $view time_unit] eq "1ns" ? 1000.0 : 1.0}]
  set times {}
  foreach arc [dict get $view pins $pin arcs] {
    if {[dict get $arc type] eq $type && [dict get $arc related] eq $related} {
      foreach table $tables {
        if {[dict exists $arc values $table]} {
          lappend times [expr {$scale * [dict get $arc values $table]}]
        }
      }
    }
  }
  return $times
}

# The latest first value of a pin's arcs of one type from one clock, in ps
proc arc_time {view pin type related tables} {
  set times [arc_times $view $pin $type $related $tables]
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

# Timing views
set clock_to_output [dict create]
foreach corner $corners {
  set path $views_dir/${name}_$corner.lib
  set view [read_liberty $path]
  if {$view eq ""} {
    continue
  }
  set item "Liberty $corner"
  set library [expr {[dict exists $view library] ? [dict get $view library] : "none"}]
  set voltage [expr {[dict exists $view nom_voltage] ? [dict get $view nom_voltage] : 0}]
  result "$item library" [expr {[dict get $view cells] eq $name && abs($voltage - [dict get $corner_voltage $corner]) < 0.005}] \
    "library $library, cell [some [dict get $view cells]], nominal $voltage V"

  set view_pins [dict create]
  dict for {pin fields} [dict get $view pins] {
    dict set view_pins $pin [dict get $fields direction]
  }
  compare_ports "$item pins" $ports $view_pins pins

  set wrong {}
  foreach pin $clock_pins {
    if {![dict exists $view pins $pin] || [dict get $view pins $pin clock] ne "true"} {
      lappend wrong $pin
    }
  }
  result "$item clocks" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "no clock attribute on [join $wrong {, }]" : "[join $clock_pins { and }] are clocks"}]

  # Check the clock insertion delay that the model hands to the chip's tree.
  # These arcs name no related pin, and the rising edge is the one that
  # clocks the registers.
  set found {}
  set missing {}
  foreach pin $clock_pins {
    set early [expr {[dict exists $view pins $pin] ? [arc_times $view $pin min_clock_tree_path "" cell_rise] : {}}]
    set late [expr {[dict exists $view pins $pin] ? [arc_times $view $pin max_clock_tree_path "" cell_rise] : {}}]
    if {[llength $early] == 0 || [llength $late] == 0} {
      lappend missing $pin
      continue
    }
    set early [tcl::mathfunc::min {*}$early]
    set late [tcl::mathfunc::max {*}$late]
    if {$early <= 0 || $early > $late} {
      lappend missing $pin
      continue
    }
    lappend found [format "%s %.1f to %.1f ps" $pin $early $late]
  }
  result "$item clock insertion" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no clock tree path, or an empty range, at [join $missing {, }]" : [join $found {, }]}]

  # Check setup and hold at the north inputs
  set inputs [matching [dict keys $ports] $north_inputs]
  set missing {}
  set worst_setup {}
  set worst_hold {}
  foreach pin $inputs {
    if {![dict exists $view pins $pin]} {
      lappend missing $pin
      continue
    }
    set setup [arc_time $view $pin setup_rising clk {rise_constraint fall_constraint}]
    set hold [arc_time $view $pin hold_rising clk {rise_constraint fall_constraint}]
    if {$setup eq "" || $hold eq ""} {
      lappend missing $pin
      continue
    }
    if {$worst_setup eq "" || $setup > [lindex $worst_setup 0]} {
      set worst_setup [list $setup $pin]
    }
    if {$worst_hold eq "" || $hold > [lindex $worst_hold 0]} {
      set worst_hold [list $hold $pin]
    }
  }
  result "$item north inputs" [expr {[llength $inputs] > 0 && [llength $missing] == 0}] \
    [expr {[llength $missing] || [llength $inputs] == 0 ? "no setup or hold arc from clk at [some $missing]" : \
      [format "setup and hold from clk at %d inputs, setup up to %.1f ps (%s), hold up to %.1f ps (%s)" \
        [llength $inputs] {*}$worst_setup {*}$worst_hold]}]

  # Check clock-to-output at lum_ready and the south outputs
  set outputs [matching [dict keys $ports] $clocked_outputs]
  set missing {}
  set latest {}
  foreach pin $outputs {
    set time [expr {[dict exists $view pins $pin] ? [arc_time $view $pin rising_edge clk {cell_rise cell_fall}] : ""}]
    if {$time eq ""} {
      lappend missing $pin
    } elseif {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $pin]
    }
  }
  result "$item outputs" [expr {[llength $outputs] > 0 && [llength $missing] == 0}] \
    [expr {[llength $missing] || [llength $outputs] == 0 ? "no clock-to-output arc from clk at [some $missing]" : \
      [format "clock-to-output from clk at %d outputs, up to %.1f ps (%s)" [llength $outputs] {*}$latest]}]
  if {[dict exists $view pins lum_ready]} {
    set time [arc_time $view lum_ready rising_edge clk {cell_rise cell_fall}]
    if {$time ne ""} {
      dict set clock_to_output $corner $time
    }
  }
}

# Compare the corners, which catches views written with several corners loaded
if {[dict size $clock_to_output] == [llength $corners]} {
  set times [lmap corner $corners { dict get $clock_to_output $corner }]
  set ordered [expr {[lindex $times 0] > [lindex $times 1] && [lindex $times 1] > [lindex $times 2]}]
  result "Liberty corners" $ordered \
    "lum_ready clock-to-output [join [lmap corner $corners { format "%s %.1f ps" $corner [dict get $clock_to_output $corner] }] {, }][expr {$ordered ? "" : ", not falling from SS to FF"}]"
} else {
  set found [expr {[dict size $clock_to_output] ? "only at [some [dict keys $clock_to_output]]" : "at no corner"}]
  result "Liberty corners" 0 "lum_ready clock-to-output $found"
}

# Parasitics, from the header to the end
set spef $views_dir/$name.spef
set file [open_view $spef "SPEF"]
if {$file ne ""} {
  set head [read $file 4096]
  seek $file [expr {max(0, [file size $spef] - 4096)}]
  set tail [read $file]
  close $file
  set design ""
  regexp {\*DESIGN "([^"]*)"} $head -> design
  result "SPEF" [expr {[string match {\*SPEF*} $head] && $design eq $name && [regexp {\*END\s*$} $tail]}] \
    "design $design, [format %.1f [expr {[file size $spef] / 1e6}]] MB"
}

# Constraints of each mode
foreach mode $modes {
  set file [open_view $views_dir/${name}_$mode.sdc "SDC $mode"]
  if {$file eq ""} {
    continue
  }
  set text [read $file]
  close $file
  set wrong {}
  foreach clock $clock_pins {
    set period [expr {$clock eq "clk" ? [dict get $clock_period $mode] : 10000}]
    if {![regexp "create_clock -name $clock -period ${period}(\\.0*)? \\\[get_ports \\{$clock\\}\\\]" $text]} {
      lappend wrong "no $period ps clock $clock"
    }
    if {![regexp "set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]" $text]} {
      lappend wrong "$clock is not propagated"
    }
  }
  foreach port {scan_en scan_mode} {
    if {![regexp "set_case_analysis [dict get $scan_case $mode] \\\[get_ports \\{$port\\}\\\]" $text]} {
      lappend wrong "$port is not held at [dict get $scan_case $mode]"
    }
  }
  set delays [regexp -all -line {^set_(input|output)_delay } $text]
  if {$delays == 0} {
    lappend wrong "no port delays"
  }
  result "SDC $mode" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "clocks, propagation, scan case and $delays port delays"}]
}

# Pin order against the DEF
set file [open_view $views_dir/${name}_pins.csv "pin order"]
if {$file ne ""} {
  set header [gets $file]
  set rows {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend rows [split $line ,]
    }
  }
  close $file
  set wrong {}
  if {$header ne "name,direction,edge,layer,x_um,y_um"} {
    lappend wrong "header '$header'"
  }
  set seen [dict create]
  set edges_seen {}
  set previous {}
  foreach row $rows {
    lassign $row pin direction edge layer x y
    if {[dict exists $seen $pin]} {
      lappend wrong "$pin listed twice"
      continue
    }
    dict set seen $pin 1
    if {![dict exists $def_pins $pin]} {
      lappend wrong "$pin is no pin of the DEF"
      continue
    }
    set fields [dict get $def_pins $pin]
    lassign [dict get $fields center] def_x def_y
    if {$direction ne [dict get $fields direction] || $layer ne [dict get $fields layer] || $edge ne [dict get $fields edge]} {
      lappend wrong "$pin is $direction $layer $edge, the DEF has [dict get $fields direction] [dict get $fields layer] [dict get $fields edge]"
    }
    if {![string is double -strict $x] || ![string is double -strict $y] || abs($x - $def_x) > 0.0005 || abs($y - $def_y) > 0.0005} {
      lappend wrong "$pin at ($x, $y), the DEF has ($def_x, $def_y)"
      continue
    }
    if {[lindex $edges_seen end] ne $edge} {
      if {$edge in $edges_seen} {
        lappend wrong "the $edge edge is split at $pin"
      }
      lappend edges_seen $edge
      set previous {}
    }
    set along [expr {$edge in {north south} ? $x : $y}]
    if {$previous ne "" && $along <= $previous} {
      lappend wrong "$pin is out of order along the $edge edge"
    }
    set previous $along
  }
  set missing [lmap pin [dict keys $def_pins] { if {[dict exists $seen $pin]} continue; set pin }]
  if {[llength $missing]} {
    lappend wrong "missing [some $missing]"
  }
  set expected_edges [lmap edge $edge_order { if {$edge ni $edges_seen} continue; set edge }]
  if {$expected_edges ne $edges_seen} {
    lappend wrong "edges in the order [join $edges_seen {, }]"
  }
  set counts [lmap edge $edges_seen { format "%d %s" [llength [lsearch -all -index 2 $rows $edge]] $edge }]
  result "pin order" [expr {[llength $wrong] == 0 && [llength $rows] > 0}] \
    [expr {[llength $wrong] ? [some $wrong] : "[llength $rows] pins as in the DEF ([join $counts {, }])"}]
}

if {$failures > 0} {
  puts "check: FAILED, wrong items: $failures"
  exit 1
}
puts "check: PASSED, the views match the layout"
