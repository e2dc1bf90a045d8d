# Top-level limits, from the Tonalite-DNU specification

kind = "block"
kit  = "asap7"

# Planned size, corrected after the first synthesis and placement from
# 28,000 to 17,000 cells at this level; the ceiling is twice that
cells = 34000

# 3% at 1.25 times the workload power is 2.4% at the workload power,
# shared as 0.9% in the partition and 1.5% at the top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 0.6666

# Core clock, 1.5 GHz at SS 0.63 V 100 C; capture is at speed
[[timing.clock]]
name           = "clk_core"
modes          = ["func", "capture"]
period_ns      = 0.6666
uncertainty_ns = [0.008, 0.020]

# Register clock, asynchronous to the core
[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Scan shift phases, 200 MHz, a third of a period apart
[[timing.clock]]
name           = "clk_scan_*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# Every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Record input, north edge
[[timing.port]]
name       = "rec_*"
modes      = ["func", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Pixel output, south edge
[[timing.port]]
name       = "pix_*"
modes      = ["func", "capture"]
input_pct  = [0, 45]
output_pct = [0, 45]

# Register port, west edge, half of the register clock period
[[timing.port]]
name       = "reg_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Scan data, west edge, against its phase clock
[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_pct  = [0, 50]

[[timing.port]]
name       = "scan_out*"
modes      = ["shift"]
output_pct = [0, 50]

# Throughput, 6 x 8 pixels a cycle, from the workload's FIGURE pixels_per_cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 48

# Last record of a step to its first pixel word, from FIGURE line_latency_cycles
[[goal]]
figure = "bench_line_latency_cycles"
max    = 24

# Outline at 62% utilization in the partition, as the specification derives
# it from the final cell area at RTL freeze (about 135,700 um2), within 5%
[[goal]]
figure = "die_area_um2"
min    = 129000
max    = 142500
