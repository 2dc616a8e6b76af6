# Light-steering engine constraints

# Select mode
if {[info exists ::LSE_MODE]} {
  set mode $::LSE_MODE
} elseif {[info exists ::env(LSE_MODE)]} {
  set mode $::env(LSE_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "LSE_MODE must be func or shift, not $mode"
}

# Grade: core period and port budgets outside the block
# The budgets keep the specification's shares of the period, 40% on the north
# edge and 50% on the south edge.
set core_period 800
set north_budget 320
set south_budget 400
set register_budget 5000

# Core clock
if {$mode eq "func"} {
  create_clock -name clk -period $core_period [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}

# Register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate macros
# The SRAM views are typical only and take twice the margin of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold test pins
if {$mode eq "func"} {
  # Functional operation keeps scan shift and test mode off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode holds scan enable and test mode on, which also holds both synchronized resets inactive.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Drive and load ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Reference port budgets to the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# Group ports by edge
set north_inputs [get_ports {lum_valid lum_sof lum_data*}]
set north_outputs [get_ports lum_ready]
set south_inputs [get_ports {phase_*_ready line_*_valid line_*_index*}]
set south_outputs [get_ports {phase_*_valid phase_*_data* line_*_ready}]
set west_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set west_outputs [get_ports {reg_ack reg_rdata*}]

if {$mode eq "func"} {
  # North edge, luminance input
  set_input_delay {*}$core_edge -max $north_budget $north_inputs
  set_input_delay {*}$core_edge -min 0 $north_inputs
  set_output_delay {*}$core_edge -max $north_budget $north_outputs
  set_output_delay {*}$core_edge -min 0 $north_outputs

  # South edge, phase streams and line requests
  set_input_delay {*}$core_edge -max $south_budget $south_inputs
  set_input_delay {*}$core_edge -min 0 $south_inputs
  set_output_delay {*}$core_edge -max $south_budget $south_outputs
  set_output_delay {*}$core_edge -min 0 $south_outputs

  # West edge, register port
  set_input_delay {*}$port_edge -max $register_budget $west_inputs
  set_input_delay {*}$port_edge -min 0 $west_inputs
  set_output_delay {*}$port_edge -max $register_budget $west_outputs
  set_output_delay {*}$port_edge -min 0 $west_outputs

  # Scan chains carry no data while scan_en is low, and shift mode times their ports against its own budget.
  # Here the ports are only bounded to one core cycle, without a hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
} else {
  # Core-clock ports at the tester
  set shift_inputs [get_ports {lum_valid lum_sof lum_data* phase_*_ready line_*_valid line_*_index* scan_in*}]
  set shift_outputs [get_ports {lum_ready phase_*_valid phase_*_data* line_*_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$core_edge -max 5000 $shift_inputs
  set_input_delay {*}$core_edge -min 0 $shift_inputs
  set_output_delay {*}$core_edge -max 5000 $shift_outputs
  set_output_delay {*}$core_edge -min 0 $shift_outputs

  # Register-clock ports at the tester
  set shift_port_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
  set_input_delay {*}$port_edge -max 5000 $west_inputs
  set_input_delay {*}$port_edge -min 0 $west_inputs
  set_output_delay {*}$port_edge -max 5000 $shift_port_outputs
  set_output_delay {*}$port_edge -min 0 $shift_port_outputs
}

# Asynchronous resets
# Each reset is asserted without a clock and released through its own synchronizer.
# Its delay to the synchronizer is bounded, and it has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register-port crossings
if {$mode eq "func"} {
  # The two clocks are asynchronous and meet only in the register port, whose handshakes are synchronized and whose data are held.
  # Each crossing is bounded to one core cycle and has no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}
