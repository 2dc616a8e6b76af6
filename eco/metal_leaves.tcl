# Clock leaves of the mask flops at the typical corner

source flow/setup.tcl
source eco/metal_patch.tcl
set stage $::env(LEAF_STAGE)
if {$stage ni {plan routed}} {
  error "metal leaves: LEAF_STAGE must be plan or routed, not $stage"
}
if {$stage eq "plan"} {
  read_db $::env(BASE_LAYOUT_DIR)/final.odb
  set spef_file $::env(BASE_LAYOUT_DIR)/final.spef
} else {
  read_db $layout_dir/final.odb
  set spef_file $layout_dir/final.spef
}

# Time the typical corner alone, where sign-off limits the clock-pin slew
set tt_lib_files {}
foreach lib $::env(LIB_FILES) {
  if {[string match *_SS_* [file tail $lib]]} {
    set lib [string map {_SS_ _TT_} $lib]
    read_liberty $lib
  }
  lappend tt_lib_files $lib
}
set_mode func
define_scene tt -mode func -liberty $tt_lib_files
set ::clock_tree_built 1
read_constraints
read_spef $spef_file
set block [ord::get_db_block]
set limit $::env(CLOCK_SLEW_LIMIT_PS)

# Pin and wire load of a net from the timer's own report
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_nets [plain_name [$net getName]]]
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: [0-9.]+-([0-9.]+)} $text -> pins]
      || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    error "metal leaves: no load of [$net getName] in the timer's report"
  }
  return [list $pins $wire]
}

proc sink_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "metal leaves: [$net getName] has no wires"
  }
  return [um [$wire getLength]]
}

# Leaves of the gated clock that drive_loaded takes: nets below its clock
# gate that reach a register's clock pin
set loaded_leaf [[[find_inst {u_regbank.drive_loaded$_DFFE_PP_}] findITerm CLK] getNet]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal leaves: [$net getName] has no driver"
}
set gate [driver_of $loaded_leaf]
while {![string match $::env(CLOCK_GATE_PATTERN) [[$gate getMaster] getName]]} {
  set input {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set gate [driver_of $input]
}

# The clock tree copies the gate once for each region that it feeds: take
# the leaves of every copy
proc gate_family {name} {
  regsub {_tap[0-9]+_[0-9]+$} [string map {. _} [plain_name $name]] {} family
  return $family
}
set gates {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]
      && [gate_family [$inst getName]] eq [gate_family [$gate getName]]} {
    lappend gates [$inst getName]
    lappend pending [[$inst findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]
  }
}
set leaves {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      set is_leaf 1
    } elseif {![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$is_leaf} {
    lappend leaves $net
  }
}
puts "metal leaves: [llength $leaves] leaves below the [llength $gates] copies of the clock gate of drive_loaded, [gate_family [$gate getName]]"

# Each leaf's load and slew before any change
set before [dict create]
foreach net $leaves {
  dict set before [$net getName] [list {*}[net_load $net] [sink_slew $net]]
}

# The mask flops: at the plan stage, the spare flops that the patch uses; once
# routed, the spare flops whose clock pin has left its tie cell
set flops {}
if {$stage eq "plan"} {
  source $::env(METAL_PATCH)
  dict for {name info} $used_spares {
    if {[[[find_inst $name] getMaster] isSequential]} {
      lappend flops [find_inst $name]
    }
  }
} else {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]
        && ![string match spare_* [[[$inst findITerm CLK] getNet] getName]]} {
      lappend flops $inst
    }
  }
}

# Distance from each flop to each leaf's nearest sink
proc sink_distance {flop net} {
  lassign [[$flop findITerm CLK] getAvgXY] ok fx fy
  set best 1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $::flop_names} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set best [expr {min($best, abs($x - $fx) + abs($y - $fy))}]
  }
  return $best
}
set flop_names [lmap flop $flops {$flop getName}]
set pairs {}
foreach flop $flops {
  foreach net $leaves {
    lappend pairs [list [sink_distance $flop $net] [$flop getName] [$net getName]]
  }
}

# Give each flop its own leaf, the nearest pair first
set chosen [dict create]
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance flop net
  if {[dict exists $chosen $flop] || $net in $taken} {
    continue
  }
  dict set chosen $flop [list $net $distance]
  lappend taken $net
}
set failures 0
foreach flop $flops {
  set name [$flop getName]
  set net [[$flop findITerm CLK] getNet]
  lassign [dict get $chosen $name] nearest distance
  if {[$net getName] ne $nearest} {
    puts "metal leaves: FAIL, $name is clocked from [$net getName], not $nearest, whose sinks lie nearest"
    incr failures
  }
  puts [format "metal leaves: %s on %s, %.1f um from its nearest sink" $name [$net getName] [um [expr {int($distance)}]]]
}
if {[llength $flops] != [llength [lsort -unique $taken]] || [llength $flops] == 0} {
  error "metal leaves: [llength $flops] mask flops on [llength [lsort -unique $taken]] leaves"
}

# Added load times the leaf driver's slope, against the headroom to the limit.
# The slope is read with the leaf's wires lumped, one femtofarad apart.
set new_pin_cap 0
puts [format "%-58s %9s %9s %9s %9s %9s %9s" leaf "load fF" "added fF" "slew ps" "ps/fF" "new ps" "headroom"]
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  set leaf [$net getName]
  lassign [dict get $before $leaf] pins wire slew
  lassign [dict get $chosen [$flop getName]] nearest distance
  if {$stage eq "plan"} {
    lassign [net_load $net] pins_after
    set per_um [expr {$wire / [wire_length $net]}]
    set added [expr {$pins_after - $pins + $per_um * [um [expr {int($distance)}]]}]
    set sta_net [get_nets [plain_name $leaf]]
    set_load $wire $sta_net
    set lumped [sink_slew $net]
    set_load [expr {$wire + 1.0}] $sta_net
    set slope [expr {[sink_slew $net] - $lumped}]
    set new_slew [expr {$slew + $slope * $added}]
    set verdict [expr {$new_slew <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-58s %9.2f %9.2f %9.1f %9.2f %9.1f %9.1f %s" $leaf [expr {$pins + $wire}] $added $slew $slope $new_slew \
      [expr {$limit - $slew}] $verdict]
  } else {
    set verdict [expr {$slew <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-58s %9.2f %9s %9.1f %9s %9s %9.1f %s" $leaf [expr {$pins + $wire}] - $slew - - [expr {$limit - $slew}] $verdict]
  }
}
if {$failures > 0} {
  error "metal leaves: $failures failures"
}
puts "metal leaves: PASS at the $stage stage, limit $limit ps at TT"
