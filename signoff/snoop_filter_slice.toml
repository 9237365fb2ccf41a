include = ["signoff/snoop_filter_slice.limits.toml", "signoff/snoop_filter_slice_settings.toml"]
design = "design.json"

# the build folder, so that a run can judge another one (-D build=DIR)
[vars]
build = "build"

[files]
synth = "$build/synth/snoop_filter_slice.synth.v"
def = "$build/final/snoop_filter_slice.def"
gds = "$build/final/snoop_filter_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# a fault of the directory decode on which the main bench passes every run: the directory
# ECC bench, an extra bench that the bench check does not run, must fail on it
[[fault]]
name = "syndrome_or"
patch = "tests/cases/syndrome_or.patch"
command = "make directory-ecc"
says = "clean entries installed, SEC_COUNT"
