# ------------------------------------------------------------------------------
# kdc.toml  sign-off configuration of the kd-tree clusterer
# ------------------------------------------------------------------------------

include = "signoff/kdc.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kdc_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's models of these macros OR their writes, are empty or have the
# wrong ports, so the project's own models stand in.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
