#!/bin/sh
# Run the detection unit testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/plx_detect}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

echo "Building the plx_detect testbench in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 \
  --top-module plx_detect_tb \
  -Mdir "$build" \
  +define+FUNCTIONAL \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  "$root/tb/unit/plx_detect_tb.sv" \
  "$root/rtl/plx_detect.sv" \
  "$root/rtl/plx_sram_sp512x64.sv" \
  "$root/rtl/plx_clock_gate.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

echo "Running the plx_detect testbench"
"$build/Vplx_detect_tb" +verilator+error+limit+1000 +seed=${SEED:-1}
