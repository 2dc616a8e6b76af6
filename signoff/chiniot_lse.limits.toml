# chiniot_lse: limits from the specification
kind = "block"
kit = "asap7"

# planned size, about 50,000 cells; the size check allows 1.5 times it
cells = 50000

[limits]
ir_drop_pct = 3

[timing]
# register-port crossings and the asynchronous resets
max_delay_ns = 0.941

# core clock, 1.0625 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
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

# north edge, HDR image pipeline
[[timing.port]]
name = ["lum_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# south edge, modulator drive block
[[timing.port]]
name = ["phase_*", "line_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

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

# SRAM power for IR, one access per cycle
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# sustained phase pixels over the workload, all three colors
[[goal]]
figure = "bench_pixel_rate_gpix"
min = 6.0

# first phase pixel after an accepted line request, no contention
[[goal]]
figure = "bench_line_latency_cycles"
max = 16

# outline fixed at RTL freeze: die 433.728 x 111.780 um
[[goal]]
figure = "die_area_um2"
min = 48481
max = 48483
