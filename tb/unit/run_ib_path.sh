#!/usr/bin/env bash
# Builds the inbound path bench in Verilator for each merge-buffer depth and
# runs it at both rates over a few seeds.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ib_path}
seeds=${SEEDS:-"1 2 3 4 5"}
passed=0
failed=0

mkdir -p "$build"
cd "$root"

for entries in 2 4 6; do
  model=$build/merge$entries
  if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module ib_path_tb -GMERGE_ENTRIES=$entries -Mdir "$model" -o ib_path_tb \
      -f tb/unit/ib_path.f > "$model.build.log" 2>&1; then
    echo "build failed for MERGE_ENTRIES=$entries, see $model.build.log"
    failed=$((failed + 1))
    continue
  fi

  for rate in 0 1; do
    for seed in $seeds; do
      log=$model/run_rate${rate}_seed$seed.log
      if timeout 300 "$model/ib_path_tb" +verilator+seed+$seed +gen2x1=$rate > "$log" 2>&1 &&
          grep -q "^ib_path_tb passed" "$log"; then
        passed=$((passed + 1))
      else
        echo "FAIL MERGE_ENTRIES=$entries gen2x1=$rate seed=$seed, see $log"
        failed=$((failed + 1))
      fi
      grep "latency worst" "$log" | sed "s/^/MERGE_ENTRIES=$entries seed=$seed: /"
    done
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
