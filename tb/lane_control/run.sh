#!/bin/sh
# ============================================================================
# run.sh
# Lane control RTL against the model on recorded cases
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CHECK_DIR:-$root/build/lane_ctl/check}
mkdir -p "$work"

# ---- Model runs ----

python3 "$root/tb/lane_control/record.py" --out "$work/cases" "$@"

# ---- Measurement sequencer on random window sums ----

cd "$root"
python3 "$root/tb/lane_control/measure_vectors.py" --out "$work/measure.txt"
obj=$work/obj_measure
verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME --top-module tb_measure \
  -Mdir "$obj" -o tb_measure rtl/lane/lane_cordic.sv rtl/lane/lane_measure.sv \
  tb/lane_control/tb_measure.sv > "$obj.log" 2>&1 || { cat "$obj.log"; exit 1; }
status=0
"$obj/tb_measure" +vectors="$work/measure.txt" || status=1

# ---- One simulator per carrier frame ----

# The pilot search's carry chains run as the synthesized CCU2C cells, from
# the simulation models installed with yosys. A build made with other
# options is made again.
models=$(yosys-config --datdir)/ecp5 || { echo "run.sh: yosys-config not found"; exit 1; }
[ -f "$models/cells_sim.v" ] || { echo "run.sh: no cell models at $models/cells_sim.v"; exit 1; }
cells="+define+CARRY_CELLS +define+NO_INCLUDES -I$models $models/cells_sim.v"

ran=0
for case in "$work"/cases/*.txt; do
  [ -f "$case" ] || { echo "no recorded cases in $work/cases"; exit 1; }
  name=$(basename "$case" .txt)
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then continue; fi
  frame=$(head -n 1 "$case" | awk '{print $2}')
  obj=$work/obj$frame
  if [ ! -x "$obj/tb_lane_control" ] || [ "$(cat "$obj/options" 2>/dev/null)" != "$cells" ] \
      || [ -n "$(find rtl/lane tb/lane_control "$models/cells_sim.v" -newer "$obj/tb_lane_control" -name '*.sv' -o -newer "$obj/tb_lane_control" -name '*.v')" ]; then
    rm -f "$obj/options"
    verilator --binary --timing -j 8 -Wall -Wno-fatal -Wno-DECLFILENAME \
      -DFRAME="$frame" --top-module tb_lane_control -Mdir "$obj" -o tb_lane_control $cells \
      rtl/lane/lane_ring.sv rtl/lane/lane_cordic.sv rtl/lane/lane_measure.sv rtl/lane/lane_corr.sv \
      rtl/lane/lane_search.sv rtl/lane/lane_control.sv \
      tb/lane_control/tb_lane_control.sv > "$obj.log" 2>&1 || { cat "$obj.log"; exit 1; }
    echo "$cells" > "$obj/options"
  fi
  "$obj/tb_lane_control" +case="$case" || status=1
  ran=$((ran + 1))
done
[ "$ran" -gt 0 ] || { echo "no case ran"; exit 1; }
exit $status
