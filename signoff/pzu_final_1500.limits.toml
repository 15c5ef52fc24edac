# Hornet-PZU sign-off limits, speed grade at 1,500 MHz of the power-recovery revision
# the core clock at 666 ps with the same port delays, outline and power goal

kind = "block"
kit = "asap7"

# planned size is about 80,000 placed cells; this is a ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# static IR drop at the slow corner, with 2.5 mW for each staging-buffer macro
[power]
corner = "SS"
macro_mw = { fakeregfile_64x64 = 2.5 }

# functional clocks, 1,502 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.022]

# AXI4-Lite clock, 2:1 from the core clock outside the block
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.332
uncertainty_ns = [0.008, 0.022]

# scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# register-file source beats, across the core
[[timing.port]]
name = ["srca_*", "srcb_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# register-file write port
[[timing.port]]
name = ["dst_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# issue queue, adjacent
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

# AXI4-Lite, on axi_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# scan ports in functional mode, adjacent to the core's test network
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# outline is a 2:1 rectangle, long edge west
[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.99
max = 2.01

# two-source narrowing of two 8-register groups: 64 destination beats in 64 cycles at 16 lanes
[[goal]]
figure = "narrow_cycles_at_16_lanes"
value = "bench_narrow_cycles * bench_lanes / 16"
max = 64

# first destination beat at most 12 cycles after the first source beats
[[goal]]
figure = "bench_first_beat_cycles"
max = 12

# outline frozen at RTL freeze (122.85 um x 245.70 um), which never grows
[[goal]]
figure = "die_area_um2"
max = 30184.5

# workload power at the slow corner at 1,502 MHz, the block's budget in the chip
[[goal]]
figure = "power_mw"
max = 160
