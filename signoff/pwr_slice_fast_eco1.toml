# ----------------------------------------------------------------------
# pwr_slice_fast_eco1.toml
# Sign-off configuration of the first metal-only change, 1.25 GHz grade
# ----------------------------------------------------------------------

include = "signoff/pwr_slice_fast_eco1.limits.toml"
design  = "build/pwr_slice_fast_eco1/src/design.json"

# clk_cfg rises with every second clk_core edge from the same source, and
# paths between the domains are timed at one clk_core period.
related_clocks = [["clk_cfg", "clk_core"]]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

[files]
synth = "build/pwr_slice_fast_eco1/synth/pwr_slice.v"
def   = "build/pwr_slice_fast_eco1/pwr_slice.def"
gds   = "build/pwr_slice_fast_eco1/pwr_slice.gds"

# ----------------------------------------------------------------------
# The change keeps the recovered database
# ----------------------------------------------------------------------

# Only spare cells are rewired and only the nets that they touch are
# routed again, so cells, places and the clock tree of the recovered
# layout stay as they are. The used spares change their connections and
# are the only exception.
[frozen]
start  = "build/pwr_slice_fast_leak/pwr_slice.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
# Used spare cells of the change, by instance name
except = []
reason = "a metal-only change rewires spare cells of the recovered layout, whose cells and places stay as they are"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwr_slice_func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/pwr_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The workload runs at the grade's clk_core period, and the bench derives
# clk_cfg from it.
[power]
workload = "test=workload +period_ns=0.8"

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

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of both responses is always 0"
