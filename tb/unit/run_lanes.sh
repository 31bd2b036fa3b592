#!/bin/sh
# Run the video input, lanes and combiner testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-4}
build=${1:-$root/build/unit/plx_lanes_$lanes}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

echo "Building the lanes testbench with LANES=$lanes in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 \
  --top-module plx_lanes_tb \
  -GLANES=$lanes \
  -Mdir "$build" \
  +define+FUNCTIONAL \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  "$root/tb/unit/plx_lanes_tb.sv" \
  "$root/rtl/plx_video_in.sv" \
  "$root/rtl/plx_cfar_lane.sv" \
  "$root/rtl/plx_doppler_combine.sv" \
  "$root/rtl/plx_sram_2p256x32.sv" \
  "$root/rtl/plx_clock_gate.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

echo "Running the lanes testbench with LANES=$lanes"
"$build/Vplx_lanes_tb" +seed=${SEED:-1} +dwells=${DWELLS:-300} +busy=1
