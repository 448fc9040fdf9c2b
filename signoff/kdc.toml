# ------------------------------------------------------------------------------
# kdc.toml  sign-off configuration of the kd-tree clusterer
# ------------------------------------------------------------------------------

include = ["signoff/kdc.limits.toml", "signoff/kdc_power.toml"]
design  = "design.json"

[files]
synth = "build/kdc/synth/kdc.v"
def   = "build/kdc/final/kdc.def"
gds   = "build/kdc/final/kdc.gds"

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

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ------------------------------------------------------------------------------

# Scan ports carry no functional data: they get the stream ports' budget in
# the functional mode and a tester's budget in the shift mode.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The functional ports keep their own budgets in the shift mode.
[[timing.port]]
name      = ["pt_*", "lbl_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes     = ["shift"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The macros' Liberty gives about the same power for every size, so the stated
# power of each macro is added in full: each then draws at least its stated
# figure in the drop analysis. The feed points stand in kdc_power.toml.
[power]
macro_mw.fakeram_256x128   = 3.0
macro_mw.fakeram7_256x32   = 1.5
macro_mw.fakeram7_64x28    = 1.0
macro_mw.fakeregfile_64x64 = 1.2

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
