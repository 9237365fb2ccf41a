include = [
  "signoff/snoop_filter_slice_1ghz.limits.toml",
  "signoff/snoop_filter_slice_settings.toml",
  "signoff/snoop_filter_slice_eco_fix_settings.toml",
]
design = "$build/eco_fix/design.json"

# the grade's build folder (-D build=DIR)
[vars]
build = "build/1ghz"

# the RTL with both patches is synthesized, and the fix is routed into the ECO revision's layout
[files]
synth = "$build/eco_fix/synth/snoop_filter_slice.synth.v"
def = "$build/eco_fix/final/snoop_filter_slice.def"
gds = "$build/eco_fix/final/snoop_filter_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
