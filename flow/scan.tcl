# Scan flop swap and chain stitching

# Name the scan twin of a flop master, or nothing
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    return ""
  }
  set twin SDF${edge}${drive}_ASAP7_75t_$vt
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc clean_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc scan_excluded {inst} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [clean_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Flops with an asynchronous clear have no scan twin
proc clear_flop {inst} {
  return [string match DFFASR* [[$inst getMaster] getName]]
}

# Put a scan multiplexer in front of a flop with an asynchronous clear. Its
# clear stays, and scan_mode holds it inactive in test.
proc scan_mux {inst scan_enable index} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name scan_mux_$index
  set mux [odb::dbInst_create $block [$db findMaster $::env(SCAN_MUX_CELL)] $name]
  set inverter [odb::dbInst_create $block [$db findMaster $::env(SCAN_MUX_INVERTER)] ${name}_inverter]
  set enable_n [odb::dbNet_create $block ${name}_enable_n]
  set output [odb::dbNet_create $block ${name}_out]

  # A1 and A2 pass the scan input, B1 and B2 the flop's own data
  set data [[$inst findITerm D] getNet]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $output
  [$mux findITerm Y] connect $output
  [$mux findITerm B2] connect $data
  [$mux findITerm B1] connect $enable_n
  [$mux findITerm A1] connect $scan_enable
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $enable_n

  # Keep the multiplexer as built. Timing repair would otherwise swap its
  # pins and fold its inverter into an inverter tree of its own on scan_en.
  foreach object [list $mux $inverter $enable_n $output] {
    $object setDoNotTouch 1
  }
}

# Find the scan multiplexer in front of a flop, or nothing
proc scan_mux_of {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_mux_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A scan flop, or a flop with a clear behind its scan multiplexer
proc scan_cell {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return 1
  }
  return [expr {[clear_flop $inst] && [scan_mux_of $inst] ne ""}]
}

proc scan_input {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  return [[scan_mux_of $inst] findITerm A2]
}

# Join a flop's scan input to a net, opening a kept scan multiplexer for it
proc connect_scan_input {inst net} {
  set iterm [scan_input $inst]
  set cell [$iterm getInst]
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $iterm connect $net
  $cell setDoNotTouch $kept
}

# Replace every flop but the excluded ones by its scan twin
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne "" && ![scan_excluded $inst]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  puts "scan: swapped [llength $flops] flops to their scan twins"

  set cleared 0
  foreach inst [$block getInsts] {
    if {[clear_flop $inst] && ![scan_excluded $inst]} {
      scan_mux $inst $scan_enable $cleared
      incr cleared
    }
  }
  puts "scan: $cleared flops with a clear have a scan multiplexer"
}

# Follow a clock pin back through buffers and gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Remove the constant logic left on a net that nothing reads any more
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Order flops along columns of the core, up one column and down the next
proc serpentine {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc chain_end_allowed {inst} {
  foreach pattern $::env(SCAN_NO_CHAIN_END) {
    if {[string match $pattern [clean_name $inst]]} {
      return 0
    }
  }
  return 1
}

# Stitch the scan flops into chains by location
proc scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set last [expr {$chains - 1}]
  set column_width [ord::microns_to_dbu $::env(SCAN_COLUMN_WIDTH)]

  # Sort the scan flops by the clock port that reaches them
  set main {}
  set tail {}
  foreach inst [$block getInsts] {
    if {![scan_cell $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $::env(SCAN_TAIL_CLOCK)} {
      lappend tail $inst
    } elseif {$root ne ""} {
      lappend main $inst
    } else {
      error "scan: no clock port reaches [clean_name $inst]"
    }
  }
  set total [expr {[llength $main] + [llength $tail]}]
  puts "scan: [llength $main] flops on the core clock, [llength $tail] on $::env(SCAN_TAIL_CLOCK)"

  # Give every chain an equal share, one more to the first chains
  for {set k 0} {$k < $chains} {incr k} {
    set size($k) [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
  }
  set head [expr {$size($last) - [llength $tail]}]
  if {$head < 1} {
    error "scan: $::env(SCAN_TAIL_CLOCK) flops do not fit the last chain"
  }

  # Chain 7 takes the west end of the strip and runs back west to the register
  # port, whose flops close it behind the lockup latch. The other chains follow
  # eastward, so chain 0 ends at the east.
  set main [serpentine $main $column_width]
  set members($last) [lreverse [lrange $main 0 [expr {$head - 1}]]]
  set start $head
  for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
    set members($k) [lrange $main $start [expr {$start + $size($k) - 1}]]
    incr start $size($k)
  }
  set tail [serpentine $tail $column_width]

  # Hold the core-clock data for the tail in a latch that opens while the
  # clock is low, so that the tail sees it change half a cycle after launch
  set launch [lindex $members($last) end]
  set lockup [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] u_scan_lockup]
  lassign [$launch getLocation] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$lockup findITerm D] connect [output_net $launch]
  set lockup_net [odb::dbNet_create $block scan_lockup_out]
  [$lockup findITerm Q] connect $lockup_net
  set members($last) [concat $members($last) $tail]

  set report [open $::layout_dir/scan_chains.rpt w]
  for {set k 0} {$k < $chains} {incr k} {
    set flops $members($k)

    # Keep a synchronizer's first stage off the end of a chain
    set end [expr {[llength $flops] - 1}]
    for {set i $end} {$i > 0 && ![chain_end_allowed [lindex $flops $i]]} {incr i -1} {}
    if {$i != $end} {
      set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
    }

    # Connect the scan input
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$k\]"]
      $scan_in connect $net
    }
    connect_scan_input [lindex $flops 0] $net

    # Join each flop to the next, through the lockup latch at the tail. The
    # scan flops have only QN, so the data inverts at every hop.
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set previous [lindex $flops [expr {$i - 1}]]
      set flop [lindex $flops $i]
      if {$k == $last && $previous eq $launch} {
        connect_scan_input $flop $lockup_net
      } else {
        connect_scan_input $flop [output_net $previous]
      }
    }

    # Drive the scan output from the last flop in place of its tie
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_unread $old
    }
    $scan_out connect [output_net [lindex $flops end]]

    puts $report "chain $k [llength $flops]"
    foreach flop $flops {
      puts $report "  [clean_name $flop]"
    }
    puts "scan: chain $k has [llength $flops] flops"
  }
  close $report
}
