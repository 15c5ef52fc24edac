# Hornet-PZU sign-off, speed grade at 1,500 MHz of the power-recovery revision

include = "signoff/pzu_final_1500.limits.toml"
# the patched copy of the RTL, model and bench, written by make
design = "build/pzu_final_1500/src/design.json"
patience = 3

# clk and axi_clk come from one source, 2:1, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/pzu_final_1500/synth/pzu.v"
def = "build/pzu_final_1500/final/pzu.def"
gds = "build/pzu_final_1500/final/pzu.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# outline frozen at RTL freeze
[[goal]]
figure = "die_width_um"
min = 122.84
max = 122.86

[[goal]]
figure = "die_height_um"
min = 245.69
max = 245.71

# staging-buffer bank: the kit's model has other ports than its LEF; the clock check, which the level's bench patch
# adds, is bound into every macro and judges each macro clock edge against its gate's rule
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv", "build/pzu_final_1500/src/tb/pzu_macro_clock_check.sv"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

# AXI4-Lite fields that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
         "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every writable field lies in bits 7 to 0, so the upper data bytes and their strobes are ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, whose low bit is 0"

# resets are asynchronous at the pins and reach only their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

# New base layers on the base revision's floorplan, with the ports, pins, pin order and outline of the final
# revision's release 1.0 layout.
[frozen]
start = "build/pzu_final/final/pzu.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is laid out again in the final revision's outline and pins, as the specification's section Speed grade at 1,500 MHz requires"

# the worst first beat that the specification plans for the speed grade, one ingress stage after the final revision
[[goal]]
figure = "bench_first_beat_cycles"
max = 12

# Deliberate test bugs, each planted in a copy of the project as a patch of the level's RTL that make applies after
# the level's own; the bench must fail on each. A gate held on draws only power, and the macro clock check fails it.

# read gate of each bank enabled by the next bank's read enable
[[fault]]
patch = "tests/faults/final_1500/read_gate_neighbour_enable.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# write gate enabled by the write enable alone, without the edge after each write (review row P1)
[[fault]]
patch = "tests/faults/final_1500/write_gate_enable_only.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# read gate enabled by the inverted read enable
[[fault]]
patch = "tests/faults/final_1500/read_gate_inverted.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# write gate held off
[[fault]]
patch = "tests/faults/final_1500/write_gate_off.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# read gate held off
[[fault]]
patch = "tests/faults/final_1500/read_gate_off.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# write gate held on, which the macro clock check sees as an edge without a write
[[fault]]
patch = "tests/faults/final_1500/write_gate_on.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# read gate held on, which the macro clock check sees as an edge without a read
[[fault]]
patch = "tests/faults/final_1500/read_gate_on.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# FAULT load without the clear term
[[fault]]
patch = "tests/faults/final_1500/fault_no_clear_term.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# FAULT load without the disabled event
[[fault]]
patch = "tests/faults/final_1500/fault_no_disabled_event.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# FAULT.VALID never cleared
[[fault]]
patch = "tests/faults/final_1500/fault_valid_never_cleared.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# FAULT record gate without its reset term
[[fault]]
patch = "tests/faults/final_1500/fault_gate_no_reset.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# FAULT record freed by STATUS bit 1
[[fault]]
patch = "tests/faults/final_1500/fault_clear_bit1.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# release 1.0 load, last fault wins
[[fault]]
patch = "tests/faults/final_1500/fault_last_wins.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# source ready counting one landing place too few, the hold left out
[[fault]]
patch = "tests/faults/final_1500/ready_hold_uncounted.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# source ready without its full test, so a beat lands on a stage that cannot move
[[fault]]
patch = "tests/faults/final_1500/ready_without_full_test.patch"
build = "make REVISION=final_1500 source"
fails = "bench"

# hold valid dropped as a beat enters while the held beat leaves, so a beat is lost between the ingress stages
[[fault]]
patch = "tests/faults/final_1500/hold_valid_dropped.patch"
build = "make REVISION=final_1500 source"
fails = "bench"
