include = [
  "signoff/snoop_filter_slice.limits.toml",
  "signoff/snoop_filter_slice_settings.toml",
  "signoff/snoop_filter_slice_eco_settings.toml",
]
design = "$build/eco/design.json"

# the build folder, so that a run can judge another one (-D build=DIR)
[vars]
build = "build"

# the patched sources are synthesized and the change is routed into the signed-off layout
[files]
synth = "$build/eco/synth/snoop_filter_slice.synth.v"
def = "$build/eco/final/snoop_filter_slice.def"
gds = "$build/eco/final/snoop_filter_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
