# Band partition limits, from the Tonalite-DNU specification

kind = "block"
kit  = "asap7"

# Planned size is 48,000 cells; the ceiling is twice that
cells = 96000

# 3% at 1.25 times the workload power is 2.4% at the workload power,
# shared as 0.9% in the partition and 1.5% at the top
[limits]
ir_drop_pct = 0.9

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power from the abstract model
[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram_256x128 = 5.0

# Core clock, 1.5 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk_core"
modes          = ["func", "capture"]
period_ns      = 0.6666
uncertainty_ns = [0.008, 0.020]

# Scan shift phases, 200 MHz
[[timing.clock]]
name           = "clk_scan_*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# Partition outline for 62% utilization at the final cell area, as the
# specification derives it at RTL freeze (about 18,640 um2), within 5%
[[goal]]
figure = "die_area_um2"
min    = 17700
max    = 19600
