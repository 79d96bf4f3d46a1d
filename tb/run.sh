#!/bin/bash
# usage: tb/run.sh [verilator|team|both] [run ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=${1:-verilator}
shift || true
build=${BENCH_BUILD:-$root/build/bench}
period=0.8

runs=(
  "+test=workload +seed=1"
  "+test=latency +seed=1"
  "+test=reset_sw +seed=1"
  "+test=reset_link +seed=1"
  "+test=reset_release +seed=1"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=crc +seed=1"
  "+test=queue +seed=1"
  "+test=credits +seed=1"
  "+test=rate_switch +seed=1"
  "+test=cases +seed=1"
)

case "$simulator" in
  verilator|team|both) ;;
  *) echo "unknown simulator $simulator" >&2; exit 2 ;;
esac

mkdir -p "$build"
files="$build/u3a_tb.f"
{
  echo "+incdir+$root/tb"
  echo "$root/model/u3a_model_pkg.sv"
  echo "$root/tb/u3a_tb_pkg.sv"
  echo "$root/rtl/u3a_pkg.sv"
  for source in "$root"/rtl/*.sv; do
    [ "$source" = "$root/rtl/u3a_pkg.sv" ] || echo "$source"
  done
  for source in "$root"/tb/models/*.sv; do
    echo "$source"
  done
  echo "$root/tb/u3a_tb.sv"
} > "$files"

selected=()
if [ $# -gt 0 ]; then
  for name in "$@"; do
    for run in "${runs[@]}"; do
      label=$(echo "$run" | tr -d '+' | tr ' ' ',')
      case "$label" in "test=$name",*|"$name") selected+=("$run") ;; esac
    done
  done
  if [ ${#selected[@]} -eq 0 ]; then
    echo "no run matches $*" >&2
    exit 2
  fi
else
  selected=("${runs[@]}")
fi

failures=0
passes=0

# a run passes only when its last line from the bench is BENCH PASS
judge() {
  local log=$1
  local label=$2
  local status=$3
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passes=$((passes + 1))
    echo "pass  $label  $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failures=$((failures + 1))
    echo "FAIL  $label  (exit $status, $log)"
    grep -m 3 'BENCH FAIL\|Error' "$log" | sed 's/^/      /'
  fi
}

if [ "$simulator" = verilator ] || [ "$simulator" = both ]; then
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module u3a_tb \
       -Mdir "$build/verilator" -f "$files" -j 4 > "$build/verilator.log" 2>&1; then
    echo "FAIL  verilator build ($build/verilator.log)"
    exit 1
  fi
  start=$(date +%s)
  for run in "${selected[@]}"; do
    label=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$build/verilator_$label.log"
    (cd "$root" && timeout 300 "$build/verilator/Vu3a_tb" $run +period_ns=$period) > "$log" 2>&1
    judge "$log" "verilator $label" $?
  done
  echo "verilator runs took $(( $(date +%s) - start )) s"
fi

# the team simulator is called through the hook in tools/, which holds its command line
if [ "$simulator" = team ] || [ "$simulator" = both ]; then
  hook=${BENCH_SIM_HOOK:-$root/tools/bench_sim.sh}
  if [ ! -x "$hook" ]; then
    echo "FAIL  no simulator hook at $hook"
    exit 1
  fi
  for run in "${selected[@]}"; do
    label=$(echo "$run" | tr -d '+' | tr ' ' ',')
    seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    log="$build/team_$label.log"
    (cd "$root" && timeout 300 "$hook" "$files" u3a_tb "${seed:-1}" $run +period_ns=$period) > "$log" 2>&1
    judge "$log" "team $label" $?
  done
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
