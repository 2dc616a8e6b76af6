# Synthesis of chiniot_lse

# Read arguments
lassign $argv out_dir generators sdc_file
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set top chiniot_lse
file mkdir $out_dir
puts "synth: GENERATORS=$generators, [llength $rtl_files] sources, output in $out_dir"

# Read the slow-corner cells
# The first library sets the units (ps, fF), and the SRAM views in ns and pF come last.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $cell_libs
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

# Bar cells the layout cannot use
# Weak xp cells are barred as in the platform. Flops are kept to RVT DFFHQN, whose SDFH twins take the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DHL* DLL* DFFL* DFFHQx4* DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}
set_thread_count 4

# Read the design
read_rtl -top $top -parameter GENERATORS=$generators {*}$rtl_files

# Keep units apart for the counts
# Logic is still optimized across the unit borders, and the netlist is written flat.
set_keep_hierarchy -all -across

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read constraints, functional mode
set ::LSE_MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# Count port budgets from the registers' clock edge
# Sign-off measures port delays from the mean clock arrival, while the tree estimate would credit inputs with its depth.
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical *u_icg]
set gate_names [lmap cell $clock_gates {string map {/ .} [get_full_name $cell]}]
set_dont_touch $clock_gates
puts "synth: [llength $gate_names] clock gates kept"

# Synthesize
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"

# Read cell areas
set areas {}
foreach cell [get_lib_cells */*] {
  dict set areas [get_name $cell] [get_property $cell area]
}

# Read the instances of the netlist
set handle [open $out_dir/$top.v]
set text [read $handle]
close $handle
set instances {}
foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\($} $text] {
  if {[dict exists $areas $master]} {
    lappend instances $master $name
  }
}

# Classify one cell
proc cell_kind {master} {
  switch -glob $master {
    fake* { return macro }
    ICG* { return gate }
    DFF* { return register }
    BUF* - INV* - HB* { return buffer }
    TIE* { return tie }
    default { return logic }
  }
}

# Find the block of one instance
# Blocks are the color slices with their units, and the units of the top.
proc block_path {name} {
  set parts [split $name .]
  set path {}
  foreach part [lrange $parts 0 end-1] {
    if {![regexp {^(u|g)_} $part]} {
      break
    }
    lappend path $part
  }
  if {[llength $path] >= 2 && [string match g_color* [lindex $path 0]]} {
    set slice [join [lrange $path 0 1] .]
    set unit [expr {[llength $path] > 2 ? [lindex $path 2] : "(slice logic)"}]
    return [list $slice $unit]
  }
  if {[llength $path] == 0} {
    return [list "(top logic)"]
  }
  return [list [lindex $path 0]]
}

# Flops with an asynchronous clear: the reset synchronizers, and the port flops
# that the core reset clears at once, which the layout gives a scan multiplexer
set clear_flops {{^u_rst_(core|reg|core_reg)\.} {^u_lum\.ready\$} {\.u_front\.line_ready\$} {\.u_fifo\.out_valid\$}}

proc clear_flop_allowed {name} {
  foreach pattern $::clear_flops {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Count cells per block
array set count {}
array set vt_count {R 0 L 0 SL 0}
set blocks {}
set findings {}
foreach {master name} $instances {
  set kind [cell_kind $master]
  set block [block_path $name]
  foreach key [lsort -unique [list total [lindex $block 0] [join $block |]]] {
    if {![info exists count($key,cells)]} {
      lappend blocks $key
      foreach field {cells register gate macro buffer tie logic area} {
        set count($key,$field) 0
      }
    }
    incr count($key,cells)
    incr count($key,$kind)
    set count($key,area) [expr {$count($key,area) + [dict get $areas $master]}]
  }
  if {$kind ne "macro" && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr vt_count($vt)
  }

  # Check the register and clock-gate types
  if {[string match DFFASR* $master] && ![clear_flop_allowed $name]} {
    lappend findings "$name: asynchronous flop $master outside the reset synchronizers and port flops"
  }
  if {$kind eq "register" && ![regexp {^DFF(HQNx[123]|ASRHQNx1)_ASAP7_75t_R$} $master]} {
    lappend findings "$name: flop $master has no scan twin"
  }
  if {$kind eq "gate" && $name ni $gate_names} {
    lappend findings "$name: clock gate $master not in the RTL"
  }
}

# Write the counts
set report [open $out_dir/units.txt w]
puts $report "Cells of $top, GENERATORS=$generators"
puts $report ""
set format "%-30s %7s %9s %5s %6s %7s %7s %9s"
puts $report [format $format block cells registers gates macros buffers logic area_um2]
foreach key [concat [lsort -dictionary [lsearch -all -inline -not -exact $blocks total]] total] {
  set parts [split $key |]
  set label [expr {[llength $parts] == 1 ? $key : "  [lindex $parts 1]"}]
  puts $report [format $format $label $count($key,cells) $count($key,register) $count($key,gate) $count($key,macro) \
    $count($key,buffer) [expr {$count($key,logic) + $count($key,tie)}] [format %.1f $count($key,area)]]
}

# Write the threshold-voltage shares
set standard [expr {$count(total,cells) - $count(total,macro)}]
puts $report ""
foreach {vt label} {R RVT L LVT SL SLVT} {
  puts $report [format "%-5s %7d cells %6.1f%%" $label $vt_count($vt) [expr {100.0 * $vt_count($vt) / max(1, $standard)}]]
}
close $report
puts "synth: $count(total,cells) cells, $count(total,register) registers, $count(total,macro) macros, counts in $out_dir/units.txt"

# Stop on a bad cell
if {[llength $findings]} {
  foreach finding [lrange $findings 0 19] {
    puts "synth: error: $finding"
  }
  puts "synth: [llength $findings] cells break the register rules"
  exit 1
}
