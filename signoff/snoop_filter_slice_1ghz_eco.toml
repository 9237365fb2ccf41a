include = [
  "signoff/snoop_filter_slice_1ghz.limits.toml",
  "signoff/snoop_filter_slice_settings.toml",
  "signoff/snoop_filter_slice_eco_settings.toml",
]
design = "$build/eco/design.json"

# the grade's build folder (-D build=DIR)
[vars]
build = "build/1ghz"

# the patched sources are synthesized and the change is routed into the grade's base layout
[files]
synth = "$build/eco/synth/snoop_filter_slice.synth.v"
def = "$build/eco/final/snoop_filter_slice.def"
gds = "$build/eco/final/snoop_filter_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
