include = [
  "signoff/snoop_filter_slice.limits.toml",
  "signoff/snoop_filter_slice_settings.toml",
  "signoff/snoop_filter_slice_eco_fix_settings.toml",
]
design = "$build/eco_fix/design.json"

# the build folder, so that a run can judge another one (-D build=DIR)
[vars]
build = "build"

# the RTL with both patches is synthesized, and the fix is routed into the ECO revision's layout
[files]
synth = "$build/eco_fix/synth/snoop_filter_slice.synth.v"
def = "$build/eco_fix/final/snoop_filter_slice.def"
gds = "$build/eco_fix/final/snoop_filter_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
