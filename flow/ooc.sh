#!/bin/bash
# Out-of-context timing of each unit at a third above its clock
set -uo pipefail
build=${BUILD:-build}
# one line, because a newline would end the yosys command
rtl="rtl/fe_pkg.sv $(ls rtl/*.sv flow/ooc_*.sv | grep -v fe_pkg.sv | tr '\n' ' ')"
cells=$(yosys-config --datdir)/ecp5
libs="--allow-lib-module-redef -I $cells -v $cells/cells_bb.v -v $cells/cells_sim.v"

# unit, target MHz (clock x 4/3), read_slang options, which go ahead of the
# cell library so that a black box given there is the definition kept
units=(
  "dedup_bank 120"
  "ref_store 120"
  "scatter 120"
  "walk_ooc 120"
  "reduce_engine 120"
  "batch_segmenter 120"
  "sdram_channel 177 -G PRIMITIVES=0"
  "channel_intake_ooc 177"
  "update_pool 177"
  "link_rx 200 -G PRIMITIVES=0"
  "reg_file 120"
  "out_mean_divider 200 -v flow/ecp5_carry_blackbox.v"
  "out_framer 200 -v flow/ecp5_carry_blackbox.v"
)
if [ $# -gt 0 ]; then
  units=("$@")
fi

run_unit() {
  local unit=$1 mhz=$2 out=$build/ooc/$1
  shift 2
  mkdir -p "$out"
  yosys -q -l "$out/synth.log" -p "read_slang $* $libs $rtl --top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -q -o $out/stat.txt stat" \
    || { echo "ooc $unit: synthesis failed"; return 1; }
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
    --json "$out/$unit.json" --freq "$mhz" --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1
  local status=$?
  local line
  # the last figure of each clock is the routed one
  line=$(grep "Max frequency for clock" "$out/pnr.log" | sed 's/^Info: //;s/^ERROR: //' \
    | awk -F"'" '{last[$2] = $0} END {for (c in last) print last[c]}' | tr '\n' ';')
  echo "ooc $unit at $mhz MHz: exit $status; $line"
  return $status
}

pids=()
for entry in "${units[@]}"; do
  run_unit $entry &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do sleep 5; done
done
failed=0
for pid in "${pids[@]}"; do wait "$pid" || failed=$((failed + 1)); done
echo "ooc: $failed of ${#units[@]} units miss their target"
exit $((failed > 0))
