# ----------------------------------------------------------------------
# pwr_slice_compact_leak.toml
# Sign-off configuration of the compact derivative after recovery
# ----------------------------------------------------------------------

include = "signoff/pwr_slice_compact_leak.limits.toml"
design  = "build/pwr_slice_compact/src/design.json"

# clk_cfg rises with every second clk_core edge from the same source, and
# paths between the domains are timed at one clk_core period.
related_clocks = [["clk_cfg", "clk_core"]]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

[files]
synth = "build/pwr_slice_compact/synth/pwr_slice.v"
def   = "build/pwr_slice_compact_leak/pwr_slice.def"
gds   = "build/pwr_slice_compact_leak/pwr_slice.gds"

# ----------------------------------------------------------------------
# Recovery keeps the routed database
# ----------------------------------------------------------------------

# Cells are swapped to RVT twins of the same footprint, so placement,
# pins and wiring of the signed-off layout stay as they are. Clock tree
# cells and gates are not swapped, and the tree is kept too.
[frozen]
start  = "build/pwr_slice_compact/final/pwr_slice.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "leakage recovery swaps threshold flavours in place on the signed-off layout"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwr_slice_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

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

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of both responses is always 0"
