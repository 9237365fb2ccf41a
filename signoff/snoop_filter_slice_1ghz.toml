include = ["signoff/snoop_filter_slice_1ghz.limits.toml", "signoff/snoop_filter_slice_settings.toml"]
design = "$build/design.json"

# the grade's build folder and the 850 MHz build beside it (-D build=DIR -D base=DIR)
[vars]
build = "build/1ghz"
base = "build"

[files]
synth = "$build/synth/snoop_filter_slice.synth.v"
def = "$build/final/snoop_filter_slice.def"
gds = "$build/final/snoop_filter_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the grade takes the place of the 850 MHz block in the same chip floorplan
[frozen]
start = "$base/final/snoop_filter_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip floorplan and the pin plans of the transaction layer and the memory controller stay as for the 850 MHz base"
