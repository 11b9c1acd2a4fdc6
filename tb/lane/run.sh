#!/bin/sh
# ============================================================================
# run.sh
# Lane co-simulation against the model
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build/lane_dp}/cosim
mkdir -p "$work"

# ---- Model vectors ----

# Replayed control on synthetic streams, then the lane control on modelled
# branches. Case names given on the command line pick either kind.
stub=$(python3 -c "import sys; sys.path.insert(0, '$root/tb/lane'); import streams; print(' '.join(sorted(streams.CASES)))")
modelled=$(python3 -c "import sys; sys.path.insert(0, '$root/tb/lane'); import channel_cases; print(' '.join(sorted(channel_cases.CASES)))")
wanted=${*:-$stub $modelled}
pick() { for name in $wanted; do case " $1 " in *" $name "*) echo "$name";; esac; done; }
stub_cases=$(pick "$stub")
modelled_cases=$(pick "$modelled")
[ -n "$stub_cases$modelled_cases" ] || { echo "run.sh: no case named $wanted"; exit 1; }

[ -z "$stub_cases" ] || python3 "$root/tb/lane/streams.py" --out "$work" $stub_cases
[ -z "$modelled_cases" ] || python3 "$root/tb/lane/channel_cases.py" --out "$work" $modelled_cases

# ---- Build ----

datapath="$root/rtl/common/hbs_pkg.sv $root/rtl/lane/lane_buffer.sv $root/rtl/lane/lane_intake.sv $root/rtl/lane/lane_writer.sv
  $root/rtl/lane/lane_aligner.sv $root/rtl/lane/lane_switch.sv $root/rtl/lane/lane_pacer.sv $root/rtl/lane/lane_snr.sv
  $root/rtl/lane/lane.sv"
control=$(ls "$root"/rtl/lane/*.sv | grep -v -e /lane.sv -e lane_buffer -e lane_intake -e lane_writer \
  -e lane_aligner -e lane_switch -e lane_pacer -e lane_snr)
options="--binary --timing -j 8 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module tb_lane"

# The pilot search's carry chains run as the synthesized CCU2C cells, from
# the simulation models installed with yosys.
models=$(yosys-config --datdir)/ecp5 || { echo "run.sh: yosys-config not found"; exit 1; }
[ -f "$models/cells_sim.v" ] || { echo "run.sh: no cell models at $models/cells_sim.v"; exit 1; }
cells="+define+CARRY_CELLS +define+NO_INCLUDES -I$models $models/cells_sim.v"

build() {
  verilator $options -Mdir "$work/$1" -o tb_lane $2 > "$work/$1.log" 2>&1 \
    || { cat "$work/$1.log"; exit 1; }
}
[ -z "$stub_cases" ] || build obj_replay "-DREPLAY $datapath $root/tb/lane/lane_control_replay.sv $root/tb/lane/tb_lane.sv"
frame_of() { python3 -c "import sys; sys.path.insert(0, '$root/tb/lane'); import channel_cases; print(channel_cases.frame_of('$1'))"; }
frames=$(for name in $modelled_cases; do frame_of "$name"; done | sort -u)
for frame in $frames; do
  build obj_control$frame "-GCARRIER_FRAME=$frame $cells $datapath $control $root/tb/lane/tb_lane.sv"
done

# ---- Run ----

# Tables are read from rtl/lane relative to the repository root
cd "$root"
status=0
for name in $stub_cases; do
  directory=$work/$name
  "$work/obj_replay/tb_lane" +case="$directory" +replay="$directory/replay.txt" \
    +ticks="$directory/ticks.txt" || status=1
done
for name in $modelled_cases; do
  "$work/obj_control$(frame_of "$name")/tb_lane" +case="$work/$name" || status=1
done
exit $status
