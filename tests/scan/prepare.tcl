# Scan simulation inputs from a netlist and its scan report

if {[llength $argv] < 3} {
  puts "usage: prepare.tcl NETLIST SCAN_REPORT OUT_DIR ?BROKEN_CHAIN?"
  exit 2
}
lassign $argv netlist report out_dir broken_chain
foreach input [list $netlist $report] {
  if {![file exists $input]} {
    puts "scan: FAIL, $input is missing"
    exit 1
  }
}
file mkdir $out_dir

# Read the chains and their flops from the report
set handle [open $report]
set chain ""
set chains {}
while {[gets $handle line] >= 0} {
  if {[regexp {^chain ([0-9]+) ([0-9]+)$} $line -> chain length]} {
    dict set chains $chain length $length
    dict set chains $chain flops {}
  } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> flop]} {
    dict with chains $chain {
      lappend flops $flop
    }
  }
}
close $handle
if {[dict size $chains] == 0} {
  puts "scan: FAIL, $report lists no chains"
  exit 1
}

# Check the report against itself and against the netlist
set handle [open $netlist]
set text [read $handle]
close $handle

# Read the direction of every cell pin from the cell LEFs
if {![info exists ::env(SC_LEF)] || [llength $::env(SC_LEF)] == 0} {
  puts "scan: FAIL, SC_LEF names no cell LEF"
  exit 1
}
set directions [dict create]
foreach lef $::env(SC_LEF) {
  if {[catch {open $lef} handle]} {
    puts "scan: FAIL, $handle"
    exit 1
  }
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
      dict set directions $cell $pin $direction
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      dict unset directions $cell $pin
    }
  }
  close $handle
}

# Collect each instance's pins and the pins on every net
set ports [dict create]
foreach {-> port} [regexp -all -inline {\n\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^\s;]+)\s*;} $text] {
  dict set ports $port 1
}
set net_pins [dict create]
foreach {-> left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*([^;]+?)\s*;} $text] {
  dict lappend net_pins [string trimleft $left \\] assign
  dict lappend net_pins [string trimleft $right \\] assign
}
set cells [dict create]
set instance_pins [dict create]
foreach {-> cell name body} [regexp -all -inline {\n\s*([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s*\(([^;]*)\)\s*;} $text] {
  if {$cell eq "module"} {
    continue
  }
  set name [string trimleft $name \\]
  dict set cells $name $cell
  set pins {}
  foreach {-> pin nets} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+|[^\s()]*)\s*\)} $body] {
    foreach net [split [string trim $nets "{}"] ,] {
      set net [string trimleft [string trim $net] \\]
      if {$net ne ""} {
        dict lappend net_pins $net $name
        lappend pins $pin $net
      }
    }
  }
  dict set instance_pins $name $pins
}

# Sort the spare cells into used and unused. A spare cell is unused while it
# stays as it was sown: no output drives a pin and every input is on a spare
# tie cell. A tie cell is unused while it ties nothing but unused spares.
set spare_pins [dict create]
set tie_nets [dict create]
dict for {name cell} $cells {
  if {![string match spare_* $name]} {
    continue
  }
  if {![dict exists $directions $cell]} {
    puts "scan: FAIL, no LEF view of $cell, the cell of $name"
    exit 1
  }
  set inputs {}
  set outputs {}
  dict for {pin direction} [dict get $directions $cell] {
    set net ""
    foreach {connected on} [dict get $instance_pins $name] {
      if {$connected eq $pin} {
        set net $on
      }
    }
    if {$direction eq "OUTPUT"} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  dict set spare_pins $name [list $inputs $outputs]
  if {[llength $inputs] == 0} {
    foreach net $outputs {
      if {$net ne ""} {
        dict set tie_nets $net 1
      }
    }
  }
}

# Tell a port by its name without the bit select
proc port_net {ports net} {
  return [dict exists $ports [regsub {\[[0-9]+\]$} $net ""]]
}

set unused_spares [dict create]
dict for {name pins} $spare_pins {
  lassign $pins inputs outputs
  if {[llength $inputs] == 0} {
    continue
  }
  set used 0
  foreach net $outputs {
    if {$net ne "" && ([llength [dict get $net_pins $net]] > 1 || [port_net $ports $net])} {
      set used 1
    }
  }
  foreach net $inputs {
    if {$net eq "" || ![dict exists $tie_nets $net]} {
      set used 1
    }
  }
  if {!$used} {
    dict set unused_spares $name 1
  }
}
dict for {name pins} $spare_pins {
  lassign $pins inputs outputs
  if {[llength $inputs] > 0} {
    continue
  }
  set used 0
  foreach net $outputs {
    if {$net eq ""} {
      continue
    }
    if {[port_net $ports $net]} {
      set used 1
    }
    foreach load [dict get $net_pins $net] {
      if {$load ne $name && ![dict exists $unused_spares $load]} {
        set used 1
      }
    }
  }
  if {!$used} {
    dict set unused_spares $name 1
  }
}

# Name a flop with a clear whose data comes through a scan multiplexer
proc behind_scan_mux {name cell} {
  if {![string match DFFASR* $cell]} {
    return 0
  }
  foreach {pin net} [dict get $::instance_pins $name] {
    if {$pin eq "D"} {
      foreach other [dict get $::net_pins $net] {
        if {[regexp {^scan_mux_[0-9]+$} $other]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Count the scan flops, leaving out unused spares
set scan_flops {}
set unused_flops 0
set used_flops {}
dict for {name cell} $cells {
  if {![string match SDF* $cell] && ![behind_scan_mux $name $cell]} {
    continue
  }
  if {[dict exists $unused_spares $name]} {
    incr unused_flops
    continue
  }
  if {[dict exists $spare_pins $name]} {
    lappend used_flops $name
  }
  lappend scan_flops $name
}
puts [format "scan: spare cells %d used, %d unused; spare flops %d used, %d unused and left out" \
  [expr {[dict size $spare_pins] - [dict size $unused_spares]}] [dict size $unused_spares] [llength $used_flops] $unused_flops]
if {[llength $used_flops] > 0} {
  puts "scan: used spare flops [join [lsort $used_flops] { }]"
}
set listed 0
set plusargs {}
dict for {chain fields} $chains {
  set length [dict get $fields length]
  if {[llength [dict get $fields flops]] != $length} {
    puts "scan: FAIL, chain $chain is listed with $length flops but names [llength [dict get $fields flops]]"
    exit 1
  }
  incr listed $length
  lappend plusargs "+chain${chain}_length=$length"
}
puts "scan: [dict size $chains] chains, $listed flops in the report, [llength $scan_flops] scan flops in $netlist"

# Name the flops on no chain and the chain members missing from the netlist
set on_chain [dict create]
dict for {chain fields} $chains {
  foreach flop [dict get $fields flops] {
    dict set on_chain $flop 1
  }
}
set unchained {}
foreach flop $scan_flops {
  if {![dict exists $on_chain $flop]} {
    lappend unchained $flop
  }
}
set absent {}
foreach flop [dict keys $on_chain] {
  if {![dict exists $cells $flop]} {
    lappend absent $flop
  }
}
foreach flop [lrange $unchained 0 4] {
  puts "scan: FAIL, $flop is on no chain"
}
foreach flop [lrange $absent 0 4] {
  puts "scan: FAIL, $flop of the report is not in $netlist"
}
if {$listed != [llength $scan_flops] || [llength $unchained] > 0 || [llength $absent] > 0} {
  puts "scan: FAIL, the chains do not hold every scan flop of the netlist"
  exit 1
}

# Give the physical cells, which have no pins, empty models
set physical {}
foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(\s*\);} $text] {
  dict set physical $master 1
}
set handle [open $out_dir/physical_cells.v w]
foreach master [lsort [dict keys $physical]] {
  puts $handle "module $master;\nendmodule\n"
}
close $handle
puts "scan: empty models for [join [lsort [dict keys $physical]] {, }]"

# Break one chain in its middle when asked, by tying a scan input low
set simulated $netlist
if {$broken_chain ne ""} {
  set flops [dict get $chains $broken_chain flops]
  set index [expr {[llength $flops] / 2}]
  while {$index < [llength $flops] - 1 && ![string match SDF* [dict get $cells [lindex $flops $index]]]} {
    incr index
  }
  set victim [lindex $flops $index]
  set escaped [string map {\[ \\\[ \] \\\] . \\. $ \\$} $victim]
  set pattern "(\\\\$escaped\\s*\\(\[^;\]*?\\.SI\\()\[^)\]*\\)"
  if {[regsub $pattern $text "\\1 1'b0 )" text] != 1} {
    set pattern "(\\m$escaped\\s*\\(\[^;\]*?\\.SI\\()\[^)\]*\\)"
    if {[regsub $pattern $text "\\1 1'b0 )" text] != 1} {
      puts "scan: FAIL, cannot find the scan input of $victim"
      exit 1
    }
  }
  set simulated $out_dir/broken.v
  set handle [open $simulated w]
  puts -nonewline $handle $text
  close $handle
  puts "scan: tied the scan input of $victim, flop [expr {$index + 1}] of chain $broken_chain, low in $simulated"
}

# Write the netlist's name and the chain lengths for the run
set handle [open $out_dir/netlist.f w]
puts $handle $simulated
close $handle
set handle [open $out_dir/plusargs w]
puts $handle [join $plusargs " "]
close $handle
