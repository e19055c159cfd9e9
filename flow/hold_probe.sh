#!/bin/bash
# Hold check on the clock-skew probes and on three damaged SDF files
set -uo pipefail
build=${BUILD:-build}
out=$build/hold_probe
cases=tests/cases/hold_probe
mkdir -p "$out"
failed=0

# expect NAME STATUS COMMAND...
expect() {
  local name=$1 want=$2
  shift 2
  "$@" > "$out/$name.txt" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "hold-probe $name: exit $got as expected; $(grep -h 'verdict\|cannot check' "$out/$name.txt" | tr -s ' ' | tr '\n' ' ')"
  else
    echo "hold-probe $name: exit $got, expected $want"
    cat "$out/$name.txt"
    failed=$((failed + 1))
  fi
}

# The LUT4 cells are read as black boxes so that the clock delay chain is kept.
for top in hold_probe_late_capture hold_probe_late_launch hold_probe_multiplier; do
  yosys -q -l "$out/$top.synth.log" -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
    read_verilog -sv $cases/hold_probe.sv; synth_ecp5 -nowidelut -top $top -json $out/$top.json" \
    || { echo "hold-probe: synthesis of $top failed"; exit 1; }

  # nextpnr's exit status is not used here, because its own hold report flags
  # the clean variant.
  rm -f "$out/$top.sdf"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 \
    --json "$out/$top.json" --lpf $cases/hold_probe.lpf \
    --sdf "$out/$top.sdf" --log "$out/$top.pnr.log" > /dev/null 2>&1
  echo "hold-probe $top: nextpnr exit $?, $(grep -c 'Hold/min time violation for' "$out/$top.pnr.log") hold lines from nextpnr"
done

expect late_capture 1 python3 flow/hold_check.py --sdf "$out/hold_probe_late_capture.sdf"
expect late_launch 0 python3 flow/hold_check.py --sdf "$out/hold_probe_late_launch.sdf"
expect multiplier 1 python3 flow/hold_check.py --sdf "$out/hold_probe_multiplier.sdf"

# damaged inputs must stop the check
sed '0,/(IOPATH/s//(IOPTH/' "$out/hold_probe_late_launch.sdf" > "$out/unreadable.sdf"
expect unreadable 2 python3 flow/hold_check.py --sdf "$out/unreadable.sdf"
grep -v 'INTERCONNECT launch_TRELLIS_FF_Q/Q' "$out/hold_probe_late_capture.sdf" > "$out/no_paths.sdf"
expect no_paths 2 python3 flow/hold_check.py --sdf "$out/no_paths.sdf"
grep -v 'SETUPHOLD.*CLK0' "$out/hold_probe_multiplier.sdf" > "$out/untimed_multiplier.sdf"
expect untimed_multiplier 2 python3 flow/hold_check.py --sdf "$out/untimed_multiplier.sdf"

[ $failed -eq 0 ] && echo "hold-probe: all six outcomes as expected"
exit $((failed > 0))
