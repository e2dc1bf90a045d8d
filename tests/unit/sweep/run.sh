#!/bin/sh
# Builds and runs the sweep unit test in the simulator; arguments go to the run
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_band}/sweep
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sweep -Mdir "$build/vl" \
  "$root/rtl/dnu_pkg.sv" "$root/rtl/dnu_clock_gate.sv" "$root/rtl/dnu_reset_seen.sv" "$root/rtl/dnu_sweep.sv" \
  "$here/dnu_line_model.sv" "$here/tb_sweep.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/build.log" 2>&1
"$build/vl/Vtb_sweep" +verilator+error+limit+40 "$@"
