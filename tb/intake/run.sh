#!/bin/sh
# ============================================================================
# run.sh
# Intake unit testbench and its broken-copy self-test
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build/intake}/unit
intake=${INTAKE:-$root/rtl/lane/lane_intake.sv}
case $intake in /*) ;; *) intake=$(pwd)/$intake ;; esac
[ -f "$intake" ] || { echo "run.sh: no unit at $intake"; exit 1; }
mkdir -p "$work"

# ---- Cases ----

# name      plusargs (seed of the traffic, words the writer takes)
cases="
seed1       +seed=1 +words=100000
seed2       +seed=2 +words=100000
seed3       +seed=3 +words=100000
seed4       +seed=4 +words=100000
"

# ---- Broken copies ----

# name          lines  checks that must catch it
copies="
nine_credits    1      depth order reset
short_path      3      latency down
late_return     8      throughput
"

# Nine credits for eight queue entries, as with a queue one entry short
break_nine_credits() {
  sed -e "s/credit   <= CREDITS'(DEPTH);/credit   <= CREDITS'(DEPTH + 1);/" "$1"
}

# One register stage left out of the word and down paths
break_short_path() {
  sed -e "s/s2_valid <= s1_valid;/s2_valid <= fifo_pop;/" \
      -e "s/s2_data <= s1_data;/s2_data <= fifo_data;/" \
      -e "s/s2_down  <= s1_down;/s2_down  <= branch_down;/" "$1"
}

# Credits back three cycles late, a round trip of nine
break_late_return() {
  sed -e "s/logic               return1, return2;/logic               return1, return2, return3, return4, return5;/" \
      -e "s/^\( *\)return2  <= 1'b0;/&\n\1return3  <= 1'b0;\n\1return4  <= 1'b0;\n\1return5  <= 1'b0;/" \
      -e "s/^\( *\)return2  <= return1;/&\n\1return3  <= return2;\n\1return4  <= return3;\n\1return5  <= return4;/" \
      -e "s/CREDITS'(return2)/CREDITS'(return5)/" "$1"
}

# ---- Build ----

build() {
  unit=$1
  directory=$2
  shift 2
  mkdir -p "$directory"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME \
    -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT --top-module tb_intake -Mdir "$directory/obj" \
    -o tb_intake "$@" "$unit" "$root/tb/intake/tb_intake.sv" > "$directory/build.log" 2>&1
}

# ---- Run ----

# Sets failed to the failing cases and caught to the checks that tripped
run_cases() {
  directory=$1
  quiet=$2
  failed=""
  caught=""
  while read -r name arguments; do
    [ -n "$name" ] || continue
    case " $wanted " in *" $name "*) ;; *) continue ;; esac
    result=$(timeout 60 "$directory/obj/tb_intake" $arguments 2>&1) || true
    echo "$result" > "$directory/$name.log"
    if [ -z "$quiet" ]; then
      printf '%-10s %s\n' "$name" "$(echo "$result" | grep '^words' || echo 'no result')"
      echo "$result" | grep '^FAIL [a-z]* cycle' | head -n 3 | sed 's/^/           /'
    fi
    caught="$caught $(echo "$result" | sed -n 's/^FAIL \([a-z]*\) [0-9]* times$/\1/p')"
    [ "$(echo "$result" | grep -v '^-' | tail -n 1)" = "PASS" ] || failed="$failed $name"
  done <<END
$cases
END
  caught=$(echo $(echo $caught | tr ' ' '\n' | sort -u))
}

all=$(echo "$cases" | awk 'NF {print $1}' | tr '\n' ' ')
case "$*" in
  "")       wanted=$all; selftest=1 ;;
  selftest) wanted=$all; selftest=1; only=1 ;;
  *)        wanted=$*;   selftest="" ;;
esac
for name in $wanted; do
  case " $all " in *" $name "*) ;; *) echo "run.sh: no case named $name"; exit 1 ;; esac
done

# Every unit builds at once; the copies build without the unit's own
# overflow assertion, so only the bench can find their faults.
pids=""
if [ -z "$only" ]; then
  build "$intake" "$work/unit" &
  pids="$pids $!:unit"
fi
if [ -n "$selftest" ]; then
  while read -r copy lines expected; do
    [ -n "$copy" ] || continue
    mkdir -p "$work/$copy"
    "break_$copy" "$intake" > "$work/$copy/lane_intake.sv"
    changed=$(diff "$intake" "$work/$copy/lane_intake.sv" | grep -c '^>' || true)
    if [ "$changed" -ne "$lines" ]; then
      echo "run.sh: $copy changed $changed lines of ${intake#$root/}, not $lines"
      exit 1
    fi
    build "$work/$copy/lane_intake.sv" "$work/$copy" -DSYNTHESIS &
    pids="$pids $!:$copy"
  done <<END
$copies
END
fi
for entry in $pids; do
  wait "${entry%%:*}" || { cat "$work/${entry#*:}/build.log"; echo "run.sh: build of ${entry#*:} failed"; exit 1; }
done

status=0
if [ -z "$only" ]; then
  run_cases "$work/unit" ""
  if [ -n "$failed" ]; then
    echo "run.sh: failed:$failed"
    status=1
  else
    echo "run.sh: all $(echo $wanted | wc -w) cases pass on ${intake#$root/}"
  fi
fi

# ---- Self-test ----

if [ -n "$selftest" ]; then
  seen=""
  while read -r copy lines expected; do
    [ -n "$copy" ] || continue
    run_cases "$work/$copy" quiet
    missing=""
    for check in $expected; do
      case " $caught " in *" $check "*) ;; *) missing="$missing $check" ;; esac
    done
    total=$(echo $wanted | wc -w)
    count=$(echo $failed | wc -w)
    if [ "$count" -ne "$total" ]; then
      printf '%-14s passed on %d of %d seeds\n' "$copy" $((total - count)) "$total"
      status=1
    elif [ -n "$missing" ]; then
      printf '%-14s caught by %s, but not by%s\n' "$copy" "$caught" "$missing"
      status=1
    else
      printf '%-14s caught on %d of %d seeds by %s\n' "$copy" "$count" "$total" "$caught"
    fi
    seen="$seen $caught"
  done <<END
$copies
END
  for check in order depth latency throughput down reset; do
    case " $seen " in *" $check "*) ;; *) echo "run.sh: no broken copy fails the $check check"; status=1 ;; esac
  done
  [ $status -ne 0 ] || echo "run.sh: every broken copy caught"
fi

exit $status
