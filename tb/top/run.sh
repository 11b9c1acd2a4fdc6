#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build the top-level testbench once and run its cases
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PYTHONPATH="$root${PYTHONPATH:+:$PYTHONPATH}"

build=build/tb
vectors=build/vectors
jobs=${JOBS:-$(nproc)}

# With COVERAGE=1 the cases run on a line-coverage build in a folder of its
# own and leave one coverage file each in $build/coverage.
coverage=()
if [ "${COVERAGE:-0}" = 1 ]; then
  build=build/tb_coverage
  vectors=$build/vectors
  coverage=(--coverage-line tb/top/coverage.vlt tb/top/coverage_exit.cpp -CFLAGS -DVL_USER_FATAL)
  mkdir -p "$build/coverage"
fi
mkdir -p "$build"

# The vector writers run side by side, one core each. Note that nproc obeys
# OMP_NUM_THREADS, so this follows the job count.
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1

# Runs in one checkout share the build folder, so they take turns.
exec 9> "$build/run.lock"
flock 9

usage() {
  echo "usage: tb/top/run.sh <case|all|selftest> ..." >&2
  exit 2
}
[ $# -ge 1 ] || usage

# ---- Sources ----

tb_sources=(tb/top/tb_top_pkg.sv tb/top/tb_link_source.sv tb/top/tb_link_sink.sv
            tb/top/tb_host_events.sv tb/host/host_bfm.sv tb/top/tb_top.sv)

design_sources() {
  echo rtl/common/hbs_pkg.sv
  find rtl -name '*.sv' ! -name hbs_pkg.sv | sort
  find tb/ecp5 -name '*.v' | sort
}

# The pilot search's carry chains run as the synthesized CCU2C cells, from
# the simulation models installed with yosys.
models=$(yosys-config --datdir)/ecp5 || { echo "run.sh: yosys-config not found"; exit 1; }
[ -f "$models/cells_sim.v" ] || { echo "run.sh: no cell models at $models/cells_sim.v"; exit 1; }
cells=(+define+CARRY_CELLS +define+NO_INCLUDES "-I$models" "$models/cells_sim.v")

# Paths into the design, used only for reset triggers and PLL unlock
paths=(
  +define+TB_FE0_RST=dut.fe0_rst
  +define+TB_FE1_RST=dut.fe1_rst
  +define+TB_DP_RST=dut.dp_rst
  +define+TB_TX_RST=dut.tx_rst
  +define+TB_DP_PLL_LOCK=dut.u_clocks.u_dp_pll.LOCK
  +define+TB_TX_PLL_LOCK=dut.u_clocks.u_tx_pll.LOCK
)

verilate() {
  local dir=$1
  shift
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top -Mdir "$dir" -o tb_top "$@" > "$dir.build.log" 2>&1
}

# ---- Testbench self-test ----

# The checker runs on front end 0's own link. The good vectors must pass and
# every damaged copy must fail.
selftest() {
  local dir=$build/selftest
  local failed=0
  python3 tb/top/selftest.py "$dir" || { echo "FAIL selftest (vector writer)"; return 1; }
  mkdir -p "$build/obj_loopback"
  if ! verilate "$build/obj_loopback" +define+TB_LOOPBACK "${tb_sources[@]}"; then
    echo "FAIL selftest (build, see $build/obj_loopback.build.log)"
    return 1
  fi
  # Each damaged copy must fail on its own fault, not on something else.
  local -A reason=(
    [bad_sample]="samples compared, 1 mismatches"
    [bad_state]="state 00, expected 01"
    [bad_crc]="modem link: frame 100:"
    [short]="output ended after"
    [bad_line]="unparsed line"
    [bad_latency]="latency from fe0 moved"
  )
  for variant in good bad_sample bad_state bad_crc short bad_line bad_latency; do
    "$build/obj_loopback/tb_top" +vectors="$dir/$variant" > "$dir/$variant.log" 2>&1
    local rc=$?
    if [ "$variant" = good ]; then
      if [ $rc -eq 0 ] && grep -q "^PASS " "$dir/$variant.log"; then
        echo "PASS selftest_$variant"
      else
        echo "FAIL selftest_$variant (see $dir/$variant.log)"
        failed=1
      fi
    elif [ $rc -ne 0 ] && grep -q "^FAIL " "$dir/$variant.log" &&
         grep -q "${reason[$variant]}" "$dir/$variant.log"; then
      echo "PASS selftest_$variant (caught: ${reason[$variant]})"
    else
      echo "FAIL selftest_$variant (fault not caught, see $dir/$variant.log)"
      failed=1
    fi
  done
  return $failed
}

if [ "$1" = selftest ]; then
  selftest
  exit $?
fi

# ---- Cases ----

selftest_failed=0
if [ "$1" = all ]; then
  names=$(python3 -c "from model import cases; print(' '.join(cases.short_case_names()))") || exit 1
  # The self-test builds no RTL, so a coverage run leaves it out.
  if [ ${#coverage[@]} -eq 0 ]; then
    selftest > "$build/selftest.log" 2>&1 || selftest_failed=1
  fi
else
  names="$*"
fi

rm -f "$build"/*.result "$build"/*.residual "$build"/*.built
for name in $names; do
  rm -f "$build/coverage/$name.dat"
done

# The builds, one per carrier frame length, run while the model writes the
# vectors.
frames=$(python3 -c "
import sys
from model import cases
frames = set()
for name in sys.argv[1:]:
    try:
        frames.add(str(cases.load(name).carrier_frame))
    except Exception:
        pass
print(' '.join(sorted(frames)))" $names)

mapfile -t design < <(design_sources)
build_all() {
  for frame in $frames; do
    local dir=$build/obj_cf$frame
    mkdir -p "$dir"
    if verilate "$dir" -GCARRIER_FRAME="$frame" "${paths[@]}" "${cells[@]}" \
         "${coverage[@]}" "${design[@]}" "${tb_sources[@]}"; then
      touch "$build/cf$frame.built"
    fi
  done
}
echo "building tb_top for CARRIER_FRAME$frames"
build_all &
builder=$!

echo "$names" | tr ' ' '\n' | grep -v '^$' |
  xargs -P "$jobs" -I{} sh -c \
    'python3 -m model.vectors {} --out '"$vectors"' > '"$build"'/{}.vectors.log 2>&1; rc=$?
     if [ $rc -eq 3 ]; then touch '"$build"'/{}.residual
     elif [ $rc -ne 0 ]; then echo "FAIL {} (vectors, see '"$build"'/{}.vectors.log)" > '"$build"'/{}.result; fi'
wait $builder

for name in $names; do
  [ -f "$build/$name.result" ] && continue
  frame=$(awk '$1 == "carrier_frame" {print $2}' "$vectors/$name/case.txt")
  if [ ! -f "$build/cf$frame.built" ]; then
    echo "FAIL $name (build, see $build/obj_cf$frame.build.log)" > "$build/$name.result"
  fi
done

run_case() {
  local name=$1
  local frame
  frame=$(awk '$1 == "carrier_frame" {print $2}' "$vectors/$name/case.txt")
  local log=$build/$name.log
  local options=()
  if [ "$coverage_mode" = 1 ]; then
    options=(+verilator+coverage+file+"$build/coverage/$name.dat")
  fi
  timeout "${CASE_TIMEOUT:-3600}" "$build/obj_cf$frame/tb_top" +vectors="$vectors/$name" \
    "${options[@]}" > "$log" 2>&1
  local rc=$?
  if [ "$coverage_mode" = 1 ] && [ ! -s "$build/coverage/$name.dat" ]; then
    echo "FAIL $name (exit $rc, no coverage file, see $log)" > "$build/$name.result"
  elif [ $rc -eq 0 ] && grep -q "^PASS $name\$" "$log"; then
    echo "PASS $name" > "$build/$name.result"
  else
    echo "FAIL $name (exit $rc, see $log)" > "$build/$name.result"
  fi
}
export -f run_case
export build vectors
export coverage_mode=$(( ${#coverage[@]} > 0 ))

for name in $names; do
  [ -f "$build/$name.result" ] || echo "$name"
done | xargs -P "$jobs" -I{} bash -c 'run_case {}'

# A case whose model switched beyond the bar still runs against the RTL, for
# its comparison and its coverage, and then fails on the residual.
for name in $names; do
  if [ -f "$build/$name.residual" ]; then
    rtl=$(cut -d' ' -f1 "$build/$name.result" 2>/dev/null)
    echo "FAIL $name (residual beyond the bar, see $build/$name.vectors.log; RTL against the model: ${rtl:-no result})" \
      > "$build/$name.result"
  fi
done

# ---- Summary ----

# A case listed as tb/top/<case> in tests/known_failures.txt is a known miss
# while it fails, and fails the run once it passes, so that it leaves the list.
known_reason() {
  awk -F '\t' -v check="tb/top/$1" '$1 == check {print $2; exit}' tests/known_failures.txt
}

# The vector writer's errors first, such as a residual step beyond the bar
show_errors() {
  local log
  for log in "$build/$1.vectors.log" "$build/$1.log"; do
    [ -f "$log" ] && grep -m8 "ERROR" "$log" | sed 's/^/    /'
  done
}

passed=0
failed=0
missed=0
for name in $names; do
  if [ -f "$build/$name.result" ]; then
    line=$(cat "$build/$name.result")
  else
    line="FAIL $name (no result)"
  fi
  reason=$(known_reason "$name")
  if [ -n "$reason" ]; then
    case $line in
      PASS*) line="FAIL $name (passes but is listed in tests/known_failures.txt)" ;;
      *)     line="MISS $name (known: $reason)" ;;
    esac
  fi
  echo "$line"
  case $line in
    PASS*) passed=$((passed + 1)) ;;
    MISS*) missed=$((missed + 1))
           show_errors "$name" ;;
    *)     failed=$((failed + 1))
           show_errors "$name" ;;
  esac
done
if [ -f "$build/selftest.log" ] && [ "$1" = all ]; then
  cat "$build/selftest.log"
  if [ $selftest_failed -ne 0 ]; then
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
fi
echo "top-level cases: $passed passed, $missed known misses, $failed failed"
[ $failed -eq 0 ]
