#!/bin/sh
# Run the back-end units testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/plx_back}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

echo "Building the back-end testbench in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 \
  --top-module plx_back_tb \
  -Mdir "$build" \
  +define+FUNCTIONAL \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  "$root/tb/unit/plx_back_tb.sv" \
  "$root/rtl/plx_plot_former.sv" \
  "$root/rtl/plx_ssr_assoc.sv" \
  "$root/rtl/plx_plot_out.sv" \
  "$root/rtl/plx_regs.sv" \
  "$root/rtl/plx_ssr_cdc.sv" \
  "$root/rtl/plx_sync.sv" \
  "$root/rtl/plx_reset_sync.sv" \
  "$root/rtl/plx_clock_gate.sv" \
  "$root/rtl/plx_revision.sv" \
  "$root/rtl/plx_sram_sp256x64.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

echo "Running the back-end testbench"
"$build/Vplx_back_tb"
