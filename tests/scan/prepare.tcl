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
set scan_flops 0
set spare_flops 0
foreach {-> name} [regexp -all -inline {\n\s*SDF[A-Za-z0-9_]+\s+\\?(\S+)} $text] {
  # Leave out spare cells, which are tied off and unclocked until a metal change uses them
  if {[string match spare_* $name]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
puts "scan: $spare_flops spare flops left out by name"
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
puts "scan: [dict size $chains] chains, $listed flops in the report, $scan_flops scan flops in $netlist"
if {$listed != $scan_flops} {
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
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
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
  puts "scan: tied the scan input of $victim, flop [expr {[llength $flops] / 2 + 1}] of chain $broken_chain, low in $simulated"
}

# Write the netlist's name and the chain lengths for the run
set handle [open $out_dir/netlist.f w]
puts $handle $simulated
close $handle
set handle [open $out_dir/plusargs w]
puts $handle [join $plusargs " "]
close $handle
