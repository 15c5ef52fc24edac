# Hornet-PZU sign-off, base revision

include = "signoff/pzu.limits.toml"
design = "design.json"
patience = 3

# clk and axi_clk come from one source, 2:1, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/pzu/synth/pzu.v"
def = "build/pzu/final/pzu.def"
gds = "build/pzu/final/pzu.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# staging-buffer bank: the kit's model has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

# resets are asynchronous at the pins and reach only their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain; scan shift does not bypass them"
