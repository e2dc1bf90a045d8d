# ==============================================================================
# dnu_band.toml : sign-off configuration of the band partition
# ==============================================================================

include        = ["signoff/dnu_band.limits.toml", "signoff/workload_$power_run.toml"]
design         = "designs/dnu_band.json"

# The two shift phases of a partition keep a fixed offset of 1.667 ns
related_clocks = [["clk_scan_res", "clk_scan_ctl"]]

# Peak workload for power and IR: func, or shift with -D power_run=shift
[vars]
power_run = "func"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/dnu_band/dnu_band.v"
def   = "build/pnr/dnu_band/final.def"
gds   = "build/pnr/dnu_band/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dnu_band.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dnu_band.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dnu_band.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The ports meet flops of the top, which keeps 40% of the period for its flop
# and wires; scan data meets the top's own scan ports
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "in_*"
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "out_*"
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "step_*"
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "stat_*"
output_pct = [0, 40]

[[timing.port]]
name       = "cfg_*"
input_pct  = [0, 40]

[[timing.port]]
name       = "rst_core_n"
input_pct  = [0, 40]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------------------------
# Test
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties the scan outputs low"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches hold the last bit of a chain that passes to the later shift phase"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_record[0]", "in_record[1]", "in_record[2]", "in_record[3]", "in_record[4]", "in_record[5]",
          "in_record[6]", "in_record[7]", "in_record[8]", "in_record[9]", "in_record[10]", "in_record[11]",
          "in_record[12]", "in_record[13]", "in_record[14]", "in_record[15]"]
reason = "the record's line field, which the top has already decoded into band and step"
