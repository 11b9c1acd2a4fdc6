#!/bin/sh
# ============================================================================
# run.sh
# Build and run the capture unit testbench
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TB_OUT:-$root/build/capture/tb}
rtl=${TB_RTL:-$root/rtl}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD \
  --top-module tb_capture -Mdir "$out/obj" -o tb_capture \
  "$rtl/common/hbs_pkg.sv" "$rtl/capture/capture_ram.sv" "$rtl/capture/hbs_capture.sv" \
  "$root/tb/capture/tb_capture.sv" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

cd "$out"
timeout 1200 ./obj/tb_capture +verilator+error+limit+100000 | tee run.log
grep -q "^\[done\] .* 0 errors" run.log
