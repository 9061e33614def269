# ------------------------------------------------------------------
# oeiras_xsf_e3.limits.toml   specification limits for the
#                             three-engine derivative of the slice
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 at three engines

[limits]
ir_drop_pct = 2.4                  # 3% per rail at 1.25 x workload power

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "tck"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func", "bist", "jtag"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "tck"
modes          = ["func", "bist", "jtag"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = ["s_data_*", "m_data_*"]
modes     = ["func", "bist", "jtag", "shift", "capture"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["s_meta_*", "m_meta_*"]
modes     = ["func", "bist", "jtag", "shift", "capture"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name       = ["scan_*", "tms", "tdi", "tdo"]
modes      = ["func", "bist", "jtag", "shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "bist", "jtag", "shift", "capture"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------
# Routing and power
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64  = 2.5
fakeram7_64x256 = 2.5

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# The derivative is the slice at three engines, and the bound applies
# to its measured cycles directly.
[[goal]]
figure = "bench_engines"
min    = 3
max    = 3

[[goal]]
figure = "sector_cycles_at_three_engines"
value  = "bench_sector_cycles * bench_engines / 3"
max    = 1340

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Cells, taps and SRAMs fill 56% of the core after routing. The slice's
# routed cells and taps at two engines (10,932 um2), scaled by the first
# synthesis at three engines against two (10,800 / 9,253 um2), come to
# about 12,760 um2; with the SRAMs' 10,438 um2 that is a core of about
# 41,400 um2 at 56%, and with the slice's core margins a die of about
# 228.3 x 190.3 um (43,440 um2). The bound leaves about 5% of room on
# the cell area.
[[goal]]
figure = "die_area_um2"
max    = 44000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.19
max    = 1.21
