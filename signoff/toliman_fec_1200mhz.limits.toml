# ------------------------------------------------------------------
# toliman_fec_1200mhz.limits.toml    limits of the 1.2 GHz speed grade
# ------------------------------------------------------------------

# The same block and layout as toliman_fec, judged with clk_core at
# 1.2 GHz. Every other clock, every cycle-counted target, the layers,
# the IR bar and the outline are those of the 1.0625 GHz grade. The
# neighbours on the south and north edges keep the share of the cycle
# that the 1.0625 GHz grade gives them: 35% (0.330 of 0.941 ns) and
# 50% (0.470 of 0.941 ns).

kind  = "block"
kit   = "asap7"
cells = 100000                       # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "clk_aon"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.028]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# South edge, receive and transmit PCS: 35% of the cycle
[[timing.port]]
name      = "pcs_*"
modes     = ["func"]
input_ns  = [0.0, 0.292]
output_ns = [0.0, 0.292]

# North edge, transmit path and transaction layer: 50% of the cycle
[[timing.port]]
name      = "tl_*"
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]

# West edge, power-state sideband (clk_aon, unchanged)
[[timing.port]]
name      = "pm_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# West edge, scan (clk_scan, unchanged)
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# At least one codeword every three cycles of the 1.2 GHz clock
[[goal]]
figure = "bench_decode_mcw_per_s"
min    = 400.0

[[goal]]
figure = "bench_decode_latency_cycles"
max    = 12

# Outline of the 1.0625 GHz grade: die 276.48 x 172.80 um (1.6:1)
[[goal]]
figure = "die_area_um2"
min    = 47700.0
max    = 47850.0
