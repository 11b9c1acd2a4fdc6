#!/bin/sh
# ============================================================================
# run.sh
# Lane monitor against its reference on random streams
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build/monitor}/unit
monitor=${MONITOR:-$root/rtl/lane/lane_monitor.sv}
mkdir -p "$work"

# name       seed  frame  lane  cycles  generator options
cases="
frame512     1     512    0     600000
frame2048    2     2048   3     900000  --events 0.25
aligned      3     512    1     600000  --aligned
"

wanted=$*
failed=""
count=0

while read -r name seed frame lane cycles options; do
  [ -n "$name" ] || continue
  if [ -n "$wanted" ]; then
    case " $wanted " in *" $name "*) ;; *) continue;; esac
  fi
  count=$((count + 1))

  # ---- Build ----

  verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-2}" -Wall -Wno-fatal -Wno-DECLFILENAME \
    -Wno-UNUSEDSIGNAL \
    --top-module tb_monitor -GCARRIER_FRAME="$frame" -GLANE="$lane" \
    -Mdir "$work/obj_$name" -o tb_monitor "$monitor" "$root/tb/monitor/tb_monitor.sv" \
    > "$work/$name.build.log" 2>&1 || { cat "$work/$name.build.log"; failed="$failed $name"; continue; }

  # ---- Run and check ----

  python3 "$root/tb/monitor/monitor_cases.py" generate "$work/$name.stim" \
    --seed "$seed" --frame "$frame" --lane "$lane" --cycles "$cycles" $options
  if ! "$work/obj_$name/tb_monitor" +stimulus="$work/$name.stim" +log="$work/$name.log" +probe \
       > "$work/$name.run.log" 2>&1; then
    tail -n 5 "$work/$name.run.log"
    failed="$failed $name"
    continue
  fi
  result=$(python3 "$root/tb/monitor/monitor_cases.py" check "$work/$name.stim" "$work/$name.log" \
           --frame "$frame" --lane "$lane") && status=0 || status=$?
  printf '%-12s %s\n' "$name" "$(echo "$result" | tail -n 1)"
  printf '%-12s %s\n' "" "$(grep '^tb_monitor:' "$work/$name.run.log" | sed 's/^tb_monitor: //')"
  echo "$result" | grep '^FAIL' | head -n 5 | sed 's/^/             /'
  [ "$status" -eq 0 ] || failed="$failed $name"
done <<END
$cases
END

[ "$count" -gt 0 ] || { echo "run.sh: no case named $wanted"; exit 1; }
[ -z "$failed" ] || { echo "run.sh: failed:$failed"; exit 1; }
echo "run.sh: all $count cases pass"
