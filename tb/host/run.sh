#!/bin/sh
# ============================================================================
# run.sh
# Build and run the host bridge unit testbench
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TB_OUT:-$root/build/host/tb}
rtl=${TB_RTL:-$root/rtl}
mkdir -p "$out"

# Verilator 5.046 can split the long test sequence between a fork's
# declaration and its join, and the C++ then does not compile, so function
# splitting is turned off.
verilator --binary --timing --output-split-cfuncs 0 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD \
  --top-module tb_host -Mdir "$out/obj" -o tb_host \
  "$rtl/common/hbs_pkg.sv" "$rtl/common/reset_sync.sv" "$rtl/common/sync_bit.sv" \
  "$rtl/host/BB.sv" "$rtl/host/host_pads.sv" "$rtl/host/host_bus.sv" "$rtl/host/host_regs.sv" "$rtl/host/host_dma.sv" \
  "$rtl/host/host_if.sv" "$rtl/capture/capture_ram.sv" "$rtl/capture/hbs_capture.sv" \
  "$root/tb/host/host_bfm.sv" "$root/tb/host/tb_host.sv" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

cd "$out"
timeout 1200 ./obj/tb_host +verilator+error+limit+100000 | tee run.log
grep -q "^\[done\] .* 0 errors" run.log
