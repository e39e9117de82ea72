# ------------------------------------------------------------------
# toliman_fec.limits.toml    specification limits of the block
# ------------------------------------------------------------------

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
period_ns      = 0.941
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

# South edge, receive and transmit PCS
[[timing.port]]
name      = "pcs_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# North edge, transmit path and transaction layer
[[timing.port]]
name      = "tl_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# West edge, power-state sideband
[[timing.port]]
name      = "pm_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# West edge, scan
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

[[goal]]
figure = "bench_decode_mcw_per_s"
min    = 354.0

[[goal]]
figure = "bench_decode_latency_cycles"
max    = 12

# Outline frozen with the RTL: die 276.48 x 172.80 um (1.6:1), core at
# 52% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 47700.0
max    = 47850.0
