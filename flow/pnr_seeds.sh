#!/bin/bash
# Place and route with several seeds side by side; nextpnr uses one core each
set -uo pipefail
build=${BUILD:-build}
pids=()
for seed in "$@"; do
  flow/pnr.sh "$seed" > "$build/pnr_seed$seed.out" 2>&1 &
  pids+=($!)
done
failed=0
for i in "${!pids[@]}"; do
  wait "${pids[$i]}" || failed=$((failed + 1))
  cat "$build/pnr_seed${@:$((i + 1)):1}.out"
done
python3 flow/pnr_summary.py --collect "$build/pnr" --seeds "$@"
