# Check and time the spliced metal change

source flow/setup.tcl
source flow/corners.tcl
read_def $layout_dir/eco_routed.def
set block [ord::get_db_block]

# A DEF holds no supply rules, so give them again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set ::clock_tree_built 1
read_constraints
read_shift_mode

# Count the rule violations of the whole layout
detailed_route -check_only -output_drc $layout_dir/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
set file [open $layout_dir/eco_drc.rpt]
set report [read $file]
close $file
set markers [llength [regexp -all -inline {violation type:} $report]]
puts "metal check: $markers markers in the spliced layout"

# Name the routed nets beside each marker for the next round to route again.
# The cells cannot move, so only their wires can.
if {$markers > 0} {
  set file [open $layout_dir/eco_nets.txt]
  set routed [split [string trim [read $file]] \n]
  close $file
  set named 0
  set file [open $layout_dir/eco_reroute.txt a]
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $report]] {
    set name [string range $name 4 end]
    if {$name in $routed} {
      puts $file $name
      puts "metal check: $name to route anew"
      incr named
    }
  }
  close $file
  if {$named == 0} {
    error "metal check: the markers name none of the routed nets"
  }
  exit 3
}

set antennas [check_antennas -report_file $layout_dir/antenna_eco.rpt]
puts "metal check: $antennas antenna violations"

# Time the changed paths on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $layout_dir/eco_routed.spef
read_spef $layout_dir/eco_routed.spef
report_corners metal
set file [open $layout_dir/used_spares.txt]
set endpoints {}
foreach line [split [string trim [read $file]] \n] {
  set inst [$block findInst [lindex $line 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  if {[[$inst getMaster] isSequential]} {
    lappend endpoints "[$inst getName]/D" "[$inst getName]/SI"
  }
}
close $file
lappend endpoints {u_regbank.status\[2\]$_DFF_P_/D}
foreach bit {1 2 3} {
  lappend endpoints "u_regbank.x_rdata\\\[$bit\\\]\$_DFFE_PP_/D"
}
foreach pin [lsort -unique $endpoints] {
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      set worst 1e6
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -to [get_pins [string map {\\ ""} $pin]]] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
      }
      puts [format "metal check: %s at %s, %s slack %.1f ps" [string map {\\ ""} $pin] $corner $check $worst]
    }
  }
}

write_stage eco
if {$antennas > 0} {
  error "metal check: $antennas antenna violations"
}
