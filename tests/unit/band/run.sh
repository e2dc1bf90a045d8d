#!/bin/sh
# Builds and runs the partition test in the simulator; arguments go to the run
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_band}/band
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_band -Mdir "$build/vl" \
  "$root/rtl/dnu_pkg.sv" "$root/rtl/dnu_clock_gate.sv" "$root/rtl/dnu_reset_seen.sv" "$root/rtl/dnu_clock_mux.sv" \
  "$root/rtl/dnu_sram_256x64.sv" "$root/rtl/dnu_sram_256x128.sv" \
  "$root/rtl/dnu_in_fifo.sv" "$root/rtl/dnu_out_fifo.sv" "$root/rtl/dnu_sweep.sv" "$root/rtl/dnu_present_copy.sv" \
  "$root/rtl/dnu_interval_queue.sv" "$root/rtl/dnu_interval_builder.sv" \
  "$root/rtl/dnu_reciprocal.sv" "$root/rtl/dnu_dose_divider.sv" "$root/rtl/dnu_resolver.sv" "$root/rtl/dnu_band.sv" \
  "$here/fakeram_256x64.sv" "$here/fakeram_256x128.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$root/tests/unit/sweep/dnu_line_model.sv" "$here/tb_band.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/vl/Vtb_band" +verilator+error+limit+40 "$@"
