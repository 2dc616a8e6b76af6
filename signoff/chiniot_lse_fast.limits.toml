# chiniot_lse, 1.25 GHz grade: limits from the specification
# The same block, function, outline and pins as the 1.0625 GHz grade, with the
# core clock at 800 ps; port budgets keep their shares of the period
kind = "block"
kit = "asap7"

# planned size, about 50,000 cells; the size check allows 1.5 times it
cells = 50000

[limits]
ir_drop_pct = 3

[timing]
# register-port crossings and the asynchronous resets: one core period
max_delay_ns = 0.800

# core clock, 1.25 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

# register-port clock, 100 MHz
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# north edge, HDR image pipeline: 40% of the period outside
[[timing.port]]
name = ["lum_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# south edge, modulator drive block: 50% of the period outside
[[timing.port]]
name = ["phase_*", "line_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# west edge, register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift, half the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR, one access per cycle: 1.5 mW at 1.0625 GHz, scaled to 1.25 GHz
[power]
macro_mw.fakeram_256x128 = 1.765
macro_mw.fakeram_256x64 = 1.765
macro_mw.fakeregfile_128x64 = 1.765

# sustained phase pixels over the workload at 800 ps, all three colors
[[goal]]
figure = "bench_pixel_rate_gpix"
min = 7.0

# first phase pixel after an accepted line request, no contention
[[goal]]
figure = "bench_line_latency_cycles"
max = 16

# the 1.0625 GHz grade's outline: die 433.728 x 111.780 um
[[goal]]
figure = "die_area_um2"
min = 48481
max = 48483
