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
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers", "netlist"]
# The used spare cells of the change, which keep their places and take new
# connections, and the three read data flops of cfg_regs whose D takes the
# XOR of the new read term (ID[9:8], STATUS[7]). The list is the change's
# used spare list (spare_map.txt.used) without the tie-high cells, whose
# own pins keep their nets.
except = ["spare_grid_02_inv0", "spare_grid_02_inv1", "spare_south_01_inv0",
          "spare_south_01_inv1", "spare_south_01_nand1",
          "spare_south_01_nor0", "spare_south_01_nor1",
          "spare_south_02_nand1", "spare_south_03_inv0",
          "spare_south_03_inv1", "spare_south_04_inv0",
          "spare_south_04_nand1", "spare_south_05_flop1",
          "spare_south_05_inv0", "spare_south_05_inv1",
          "spare_south_05_nand1", "spare_south_05_nor0",
          "spare_south_05_nor1", "spare_south_06_inv0", "spare_south_06_inv1",
          "spare_south_06_nor0", "spare_south_06_nor1", "spare_south_07_inv0",
          "spare_south_07_inv1", "spare_south_07_nor1", "spare_south_07_xor0",
          "spare_south_09_inv0", "spare_south_09_nor0", "spare_south_09_nor1",
          "spare_south_09_xor0", "spare_south_10_nor1", "spare_south_11_inv0",
          "spare_south_11_inv1", "spare_south_11_nand0",
          "spare_south_11_nand1", "spare_south_11_nor0",
          "spare_south_11_nor1", "spare_south_11_xor0", "spare_south_13_inv0",
          "spare_south_13_inv1", "spare_south_13_nand0",
          "spare_south_13_nand1", "spare_south_13_nor0",
          "spare_south_13_nor1", "spare_south_clock_gate",
          "spare_west_01_aoi0", "spare_west_01_inv0", "spare_west_01_inv1",
          "spare_west_02_aoi0", "spare_west_02_inv0", "spare_west_02_inv1",
          "spare_west_02_nor1", "spare_west_03_aoi0", "spare_west_03_flop0",
          "spare_west_03_nor0", "spare_west_04_aoi0", "spare_west_04_flop0",
          "spare_west_04_nand0", "spare_west_05_aoi0", "spare_west_05_flop0",
          "spare_west_05_inv0", "spare_west_05_inv1", "spare_west_05_nand0",
          "spare_west_05_nand1", "spare_west_05_nor0", "spare_west_06_aoi0",
          "spare_west_06_flop0", "spare_west_06_inv1", "spare_west_06_nor1",
          "spare_west_06_xor0", "spare_west_07_aoi0", "spare_west_07_flop0",
          "spare_west_07_nand0", "spare_west_07_nor0", "spare_west_08_aoi0",
          "spare_west_08_flop0", "spare_west_09_aoi0", "spare_west_09_buf0",
          "spare_west_09_flop0", "spare_west_09_inv0", "spare_west_09_nand1",
          "spare_west_09_nor1", "spare_west_10_aoi0", "spare_west_10_flop0",
          "spare_west_11_aoi0", "spare_west_11_flop0", "spare_west_11_nand0",
          "spare_west_11_nand1", "spare_west_11_nor0", "spare_west_12_aoi0",
          "spare_west_12_flop0", "spare_west_12_inv1", "spare_west_13_aoi0",
          "spare_west_13_inv0", "spare_west_13_inv1", "spare_west_clock_gate",
          "u_cfg_regs.bridge_rdata[7]$_DFFE_PP_",
          "u_cfg_regs.bridge_rdata[8]$_DFFE_PP_",
          "u_cfg_regs.bridge_rdata[9]$_DFFE_PP_"]
reason = "a metal-only change rewires spare cells of the recovered layout and the D pins of three read data flops, and keeps every cell and place"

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
