# ----------------------------------------------------------------------
# pwr_slice.toml
# Sign-off configuration of the power summation slice
# ----------------------------------------------------------------------

include = "signoff/pwr_slice.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

[files]
synth = "build/pwr_slice/synth/pwr_slice.v"
def   = "build/pwr_slice/final/pwr_slice.def"
gds   = "build/pwr_slice/final/pwr_slice.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwr_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are placed after the floorplan, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from clk_cfg to clk_core flops"
