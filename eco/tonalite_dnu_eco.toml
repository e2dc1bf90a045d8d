# ==============================================================================
# tonalite_dnu_eco.toml : sign-off of the top after the dose limit ECO
# ==============================================================================

# The ECO keeps the outline and the power grid, so the grid's feed points are
# release 1.2's
include        = ["signoff/tonalite_dnu.limits.toml", "signoff/workload_$power_run.toml",
                  "build/pnr/tonalite_dnu/power_sources.toml"]
design         = "eco/design.json"

# The three shift phases keep fixed offsets of a third of their period
related_clocks = [["clk_scan_a", "clk_scan_b", "clk_scan_c"]]

# Peak workload for power and IR: func, or shift with -D power_run=shift
[vars]
power_run = "func"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/eco/synth/tonalite_dnu/tonalite_dnu.v"
def   = "build/pnr/tonalite_dnu_eco/final.def"
gds   = "build/pnr/tonalite_dnu_eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO starts from release 1.2's routed top and adds cells in free sites
[frozen]
start  = "build/pnr/tonalite_dnu/final.def"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "a functional ECO on the signed-off layout: no start cell moves, and the pins and outline stay"

# No start cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Supply bumps on a 50 um grid as feed points on the M9 straps under each
# pad.  The grid script writes them with the layout, so that they always
# follow the outline and the straps.

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/tonalite_dnu_eco.sdc"]

[[mode]]
name = "capture"
sdc  = ["eco/tonalite_dnu_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/tonalite_dnu_eco.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beside the specification's
# ------------------------------------------------------------------------------

# Every port keeps a delay in every mode, against the clock that times its
# flops there: scan data in func and capture on clk_core, the register port in
# capture on clk_core, and each interface in shift on its strip's phase
[[timing.port]]
name       = "scan_in*"
modes      = ["func", "capture"]
input_pct  = [0, 50]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "capture"]
output_pct = [0, 50]

[[timing.port]]
name       = "reg_*"
modes      = ["capture", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "rec_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "pix_*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dnu_band"
lef  = "build/pnr/dnu_band/dnu_band.lef"
gds  = "build/pnr/dnu_band/final.gds"
lib  = { slow = "build/pnr/dnu_band/dnu_band_slow.lib", typical = "build/pnr/dnu_band/dnu_band_typical.lib", fast = "build/pnr/dnu_band/dnu_band_fast.lib" }

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
reason = "asynchronous pin, taken by a two-flop synchronizer on the core side"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
reason = "asynchronous pin, taken by a two-flop synchronizer on the register side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_crossing.request*", "u_reg_crossing.acknowledge*", "u_reg_crossing.core_valid*"]
modes  = ["func"]
reason = "four-phase request and acknowledge levels, and the core's ready flag"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_crossing.transfer_copy*", "u_reg_crossing.core_snapshot*"]
modes  = ["func"]
reason = "configuration copy and status snapshot, held while the synchronized request or acknowledge takes them"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_band*.scan_in"]
modes  = ["func", "capture"]
reason = "scan data: with scan_en at 0 no flop takes its scan input, so the port is unused outside shift"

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

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than 16 bits, so the upper half of a write is not stored"
