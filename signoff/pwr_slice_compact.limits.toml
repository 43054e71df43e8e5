# ----------------------------------------------------------------------
# pwr_slice_compact.limits.toml
# Specification limits of the compact derivative
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x256   = 5.0
fakeregfile_128x64 = 2.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Ports, func mode: west, east, then south on clk_cfg
# ----------------------------------------------------------------------
[[timing.port]]
name           = "tog_*"
modes          = ["func"]
input_ns       = [0.0, 0.4]
output_ns      = [0.0, 0.4]
driver         = "BUFx4_ASAP7_75t_R"
load_ff        = 4

[[timing.port]]
name           = "ft_*"
modes          = ["func"]
input_ns       = [0.0, 0.5]
output_ns      = [0.0, 0.5]
driver         = "BUFx4_ASAP7_75t_R"
load_ff        = 4

[[timing.port]]
name           = "dr_*"
modes          = ["func"]
input_ns       = [0.0, 0.5]
output_ns      = [0.0, 0.5]
driver         = "BUFx4_ASAP7_75t_R"
load_ff        = 4

[[timing.port]]
name           = "*"
modes          = ["func"]
input_ns       = [0.0, 0.9]
output_ns      = [0.0, 0.9]
driver         = "BUFx4_ASAP7_75t_R"
load_ff        = 4

# ----------------------------------------------------------------------
# Ports, shift mode at 100 MHz
# ----------------------------------------------------------------------
[[timing.port]]
name           = "*"
modes          = ["shift"]
input_ns       = [0.0, 4.0]
output_ns      = [0.0, 4.0]
driver         = "BUFx4_ASAP7_75t_R"
load_ff        = 4

# ----------------------------------------------------------------------
# Goals of the workload run
# ----------------------------------------------------------------------
[[goal]]
figure = "bench_nets_per_cycle"
min    = 128

[[goal]]
figure = "bench_frame_latency_cycles"
max    = 10

# ----------------------------------------------------------------------
# Outline, the compact tile: 244.296 x 187.920 um
# ----------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 45909
