#!/bin/sh
# ============================================================================
# run.sh
# Lane control RTL against the model on recorded cases
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CHECK_DIR:-$root/build/lane_ctl/check}
mkdir -p "$work"

# ---- Broken copies ----

# name            file           lines  cases that must catch it
copies="
lock_bound        lane_control   1      bounds
hold_bound        lane_control   1      bounds
alias_limit       lane_control   1      alias
relock_terms      lane_control   1      relock
control_span      lane_control   1      wrap
search_span       lane_search    1      wrap_pilot
carry_cell        lane_search    1      clean
step_bound        lane_control   1      step
phase_bound       lane_control   1      phase_step
spread_rise       lane_control   1      relock
quality_gate      lane_control   1      untested
baseline_shift    lane_control   1      relock
request_end       lane_control   1      refused
lock_threshold    lane_control   1      lock_step
lock_step_rate    lane_control   1      lock_step
track_rate        lane_control   1      floor step
switch_clear      lane_control   4      switches
switch_sign       lane_control   4      switches
switch_base       lane_control   4      switches
step_gate         lane_control   1      fall
floor_level       lane_control   1      floor
floor_spread      lane_control   1      floor
pull_never        lane_control   1      pull_delay pull_phase
pull_level        lane_control   1      pull_delay pull_phase
pull_untested     lane_control   1      fall untested
baseline_hold     lane_control   2      pull_delay pull_phase
"

# Timing lock bound raised to the hold bound's 1/8 sample
break_lock_bound() {
  sed -e 's/\(LOCK_TIMING_LOG2 *= *\)10;/\112;/' "$1"
}

# Timing hold bound lowered to the lock bound's 1/32 sample
break_hold_bound() {
  sed -e 's/\(HOLD_TIMING_LOG2 *= *\)12;/\110;/' "$1"
}

# Alias limit doubled, so the step average never reaches it
break_alias_limit() {
  sed -e 's/(loop_average), 37 - LOG2_FRAME)/(loop_average), 38 - LOG2_FRAME)/' "$1"
}

# Relock stage's first frame with its dR and dW terms
break_relock_terms() {
  sed -e "s/MIRROR_BASE:        return '{1'b1,  relock,/MIRROR_BASE:        return '{1'b1,  1'b0,  /" "$1"
}

# Least timing step bound widened to the hold bound
break_step_bound() {
  sed -e 's/\(STEP_TIMING *= *\)768;/\14096;/' "$1"
}

# Least phase step bound widened to the hold bound
break_phase_bound() {
  sed -e 's/\(STEP_PHASE *= *\)17 << 19;/\11 << 26;/' "$1"
}

# Spread rising at an eighth instead of a quarter
break_spread_rise() {
  sed -e 's/\(SPREAD_RISE *= *\)2;/\13;/' "$1"
}

# Frames tested whatever their pilot quality
break_quality_gate() {
  sed -e 's/\(STEP_QUALITY *= *\)64;/\10;/' "$1"
}

# Baselines averaged over four frames instead of sixteen
break_baseline_shift() {
  sed -e 's/\(BASELINE_SHIFT *= *\)4;/\12;/' "$1"
}

# A start request ends one pilot spacing too late
break_request_end() {
  sed -e 's/\(BUFFER_LEN *= *\)3072;/\13584;/' "$1"
}

# Index span one too large in the control's index arithmetic
break_control_span() {
  sed -e "s/\(INDEX_SPAN *= *17'd\)79872;/\179873;/" "$1"
}

# Index span one too large in the search's index arithmetic
break_search_span() {
  sed -e "s/\(INDEX_SPAN *= *17'd\)79872;/\179873;/" "$1"
}

# Subtracting carry cell with one wrong LUT entry
break_carry_cell() {
  sed -e "s/: 16'h96AA;/: 16'h96AB;/" "$1"
}

# Step in LOCK only beyond half a sample
break_lock_threshold() {
  sed -e 's/\(LOCK_STEP_TIMING_LOG2 *= *\)13;/\114;/' "$1"
}

# Step frame in LOCK with its dR and dW terms
break_lock_step_rate() {
  sed -e 's/\(rate_zero *= loop_relock\) || lock_step$/\1/' "$1"
}

# TRACK frames outside the hold bounds or finding a step with their dR and
# dW terms
break_track_rate() {
  sed -e "s/|| (!in_lock \&\& !alias_now \&\& (outside_step || !hold_now));/|| 1'b0;/" "$1"
}

# Earlier values cleared at a hitless switch
break_switch_clear() {
  sed -e "s/\(negated_\(timing\|phase\) *\[[^]]*\] *= \)-.*;/\1'0;/" "$1"
}

# Earlier values kept at a hitless switch without the change of sign
break_switch_sign() {
  sed -e 's/\(negated_\(timing\|phase\) *\[[^]]*\] *= \)-/\1/' "$1"
}

# Baselines kept at a hitless switch without the change of sign
break_switch_base() {
  sed -e 's/recent_clear ? -\(phase_baseline\|baseline\) : //' \
      -e "s/recent_clear ? ~\(phase_step\|timing_step\) : \(phase_step\|timing_step\), recent_clear}/\2, 1'b0}/" "$1"
}

# Frames tested whatever the least quality of the four
break_step_gate() {
  sed -e 's/\(STEP_GATE *= *\)52;/\10;/' "$1"
}

# Largest least spread below 60 instead of 56
break_floor_level() {
  sed -e "s/\(FLOOR_QUALITY *\[3\] = '{76, 68, \)56};/\160};/" "$1"
}

# No least spread at any quality
break_floor_spread() {
  sed -e "s/floor_level = 2'(i + 1);/floor_level = 2'd0;/" "$1"
}

# Pull never taken
break_pull_never() {
  sed -e "s/\(pull_allowed *= \)!in_lock/\11'b0 \&\& !in_lock/" "$1"
}

# Pull from twice the bound instead of three times
break_pull_level() {
  sed -e "s/\(TEST_PULL: *return '{1'b0,  1'b0,   1'b0,  1'b0,  \)1'b1,/\11'b0,/" "$1"
}

# Pull in untested frames too
break_pull_untested() {
  sed -e 's/\(pull_allowed *= !in_lock \&\& !alias_now \&\& \)tested \&\& /\1/' "$1"
}

# Baselines updated in TRACK whatever their sums
break_baseline_hold() {
  sed -e 's/\(_update *= recent_push \&\& baseline_push\) \&\& !pull_\(timing\|phase\);/\1;/' "$1"
}

# ---- Arguments ----

# No argument runs every case and the broken copies, case names run those
# cases alone, and selftest runs the broken copies alone.
case "$*" in
  "")       wanted=""; selftest=1 ;;
  selftest) wanted=$(echo "$copies" | awk 'NF {print $4}' | sort -u | tr '\n' ' '); selftest=1; only=1 ;;
  *)        wanted=$*; selftest="" ;;
esac

# The pilot search's carry chains run as the synthesized CCU2C cells, from
# the simulation models installed with yosys.
models=$(yosys-config --datdir)/ecp5 || { echo "run.sh: yosys-config not found"; exit 1; }
[ -f "$models/cells_sim.v" ] || { echo "run.sh: no cell models at $models/cells_sim.v"; exit 1; }
cells="+define+CARRY_CELLS +define+NO_INCLUDES -I$models $models/cells_sim.v"

# ---- Model runs ----

rm -rf "$work/cases"
python3 "$root/tb/lane_control/record.py" --out "$work/cases" $wanted

cd "$root"
status=0

# ---- Measurement sequencer on random window sums ----

if [ -z "$only" ]; then
  python3 "$root/tb/lane_control/measure_vectors.py" --out "$work/measure.txt"
  obj=$work/obj_measure
  verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME --top-module tb_measure \
    -Mdir "$obj" -o tb_measure rtl/lane/lane_cordic.sv rtl/lane/lane_measure.sv \
    tb/lane_control/tb_measure.sv > "$obj.log" 2>&1 || { cat "$obj.log"; exit 1; }
  "$obj/tb_measure" +vectors="$work/measure.txt" || status=1
fi

# ---- Build ----

units="lane_ring lane_cordic lane_measure lane_corr lane_search lane_control"

# build <folder of the units> <frame> <object folder> <make jobs>
build() {
  sources=""
  for unit in $units; do sources="$sources $1/$unit.sv"; done
  verilator --binary --timing -j "$4" -Wall -Wno-fatal -Wno-DECLFILENAME \
    -DFRAME="$2" --top-module tb_lane_control -Mdir "$3" -o tb_lane_control $cells \
    $sources tb/lane_control/tb_lane_control.sv > "$3.log" 2>&1
}

frame_of() {
  head -n 1 "$work/cases/$1.txt" | awk '{print $2}'
}

# A build made with other options is made again.
if [ -z "$only" ]; then
  for case in "$work"/cases/*.txt; do
    [ -f "$case" ] || { echo "run.sh: no recorded cases in $work/cases"; exit 1; }
    frame=$(head -n 1 "$case" | awk '{print $2}')
    obj=$work/obj$frame
    if [ ! -x "$obj/tb_lane_control" ] || [ "$(cat "$obj/options" 2>/dev/null)" != "$cells" ] \
        || [ -n "$(find rtl/lane tb/lane_control "$models/cells_sim.v" -newer "$obj/tb_lane_control" \
                    \( -name '*.sv' -o -name '*.v' \))" ]; then
      rm -f "$obj/options"
      build rtl/lane "$frame" "$obj" 8 || { cat "$obj.log"; exit 1; }
      echo "$cells" > "$obj/options"
    fi
  done
fi

# The copies build three at a time.
if [ -n "$selftest" ]; then
  pids=""
  count=0
  while read -r copy file lines expected; do
    [ -n "$copy" ] || continue
    directory=$work/copies/$copy
    rm -rf "$directory"
    mkdir -p "$directory"
    for unit in $units; do cp "rtl/lane/$unit.sv" "$directory/"; done
    "break_$copy" "rtl/lane/$file.sv" > "$directory/$file.sv"
    changed=$(diff "rtl/lane/$file.sv" "$directory/$file.sv" | grep -c '^>' || true)
    if [ "$changed" -ne "$lines" ]; then
      echo "run.sh: $copy changed $changed lines of rtl/lane/$file.sv, not $lines"
      exit 1
    fi
    for frame in $(for name in $expected; do frame_of "$name"; done | sort -u); do
      build "$directory" "$frame" "$directory/obj$frame" 1 &
      pids="$pids $!:$directory/obj$frame"
      count=$((count + 1))
      if [ $((count % 3)) -eq 0 ]; then
        for entry in $pids; do
          wait "${entry%%:*}" || { cat "${entry#*:}.log"; echo "run.sh: build of ${entry#*:} failed"; exit 1; }
        done
        pids=""
      fi
    done
  done <<END
$copies
END
  for entry in $pids; do
    wait "${entry%%:*}" || { cat "${entry#*:}.log"; echo "run.sh: build of ${entry#*:} failed"; exit 1; }
  done
fi

# ---- Run ----

ran=0
if [ -z "$only" ]; then
  for case in "$work"/cases/*.txt; do
    frame=$(head -n 1 "$case" | awk '{print $2}')
    "$work/obj$frame/tb_lane_control" +case="$case" || status=1
    ran=$((ran + 1))
  done
  [ "$ran" -gt 0 ] || { echo "run.sh: no case ran"; exit 1; }
fi

# ---- Self-test ----

# Every broken copy must differ from the model in each of its cases.
if [ -n "$selftest" ]; then
  missed=0
  while read -r copy file lines expected; do
    [ -n "$copy" ] || continue
    for name in $expected; do
      frame=$(frame_of "$name")
      result=$("$work/copies/$copy/obj$frame/tb_lane_control" +case="$work/cases/$name.txt" 2>&1) || true
      summary=$(echo "$result" | grep ' mismatches$' | sed 's/.*: //')
      case "$summary" in
        *" 0 mismatches"|"")
          printf '%-14s passed %s: %s\n' "$copy" "$name" "${summary:-no result}"
          missed=$((missed + 1)) ;;
        *)
          printf '%-14s caught by %s: %s\n' "$copy" "$name" "$summary" ;;
      esac
    done
  done <<END
$copies
END
  if [ "$missed" -ne 0 ]; then
    echo "run.sh: $missed broken copies passed"
    status=1
  else
    echo "run.sh: every broken copy caught"
  fi
fi

exit $status
