#!/bin/bash
# Builds and runs one unit testbench and writes PASS or FAIL <reason> to <out>/result
sim=$1
unit=$2
root=$3
out=$4
here=$root/tb/unit

rm -rf "$out/result"
mkdir -p "$out"
finish() {
  echo "$1" > "$out/result"
  exit 0
}

# source list
if [ -f "$here/$unit/files.f" ]; then
  listed=$(sed -e 's/#.*//' "$here/$unit/files.f")
else
  listed="rtl/fe_pkg.sv rtl/$unit.sv"
fi
sources=("$here/common/unit_pkg.sv")
# UNIT_REPLACE="rtl/a.sv=/path/b.sv ..." swaps in a modified copy of a file,
# which is how the testbenches are shown to catch a broken design.
for file in $listed; do
  path=$root/$file
  for pair in ${UNIT_REPLACE:-}; do
    [ "${pair%%=*}" = "$file" ] && path=${pair#*=}
  done
  sources+=("$path")
done
sources+=("$here/$unit/tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || finish "FAIL RTL missing: ${file#$root/}"
done

# build
case "$sim" in
  verilator)
    rm -rf "$out/obj"
    verilator --binary --timing -j "${VERILATOR_JOBS:-1}" --timescale 1ns/1ps \
      --top-module tb -Mdir "$out/obj" -o sim \
      "$here/common/waivers.vlt" "${sources[@]}" > "$out/build.log" 2>&1 \
      || finish "FAIL does not compile (see $out/build.log)"
    run=("$out/obj/sim")
    ;;
  icarus)
    iverilog -g2012 -s tb -o "$out/sim.vvp" "${sources[@]}" > "$out/build.log" 2>&1 \
      || finish "FAIL does not compile (see $out/build.log)"
    run=(vvp -n "$out/sim.vvp")
    ;;
  *)
    finish "FAIL unknown simulator $sim"
    ;;
esac

# A unit with its own generator gets its vectors written here and named to
# the simulator. UNIT_VECTORS passes options to the generator.
if [ -f "$here/$unit/vectors.py" ]; then
  python3 "$here/$unit/vectors.py" "$out/vectors.txt" ${UNIT_VECTORS:-} > "$out/vectors.log" 2>&1 \
    || finish "FAIL vector generator (see $out/vectors.log)"
  run+=("+vectors=$out/vectors.txt")
fi

# run
timeout "${UNIT_TIMEOUT:-900}" "${run[@]}" > "$out/sim.log" 2>&1
status=$?
verdict=$(grep -E "^TB $unit (PASS|FAIL)" "$out/sim.log" | tail -n 1)
[ "$status" -eq 124 ] && finish "FAIL time-out of the simulator process"
case "$verdict" in
  "TB $unit PASS")
    if [ "$status" -ne 0 ]; then finish "FAIL exit status $status after PASS"; fi
    if grep -q "^TB $unit FAIL" "$out/sim.log"; then finish "FAIL mixed verdicts"; fi
    finish "PASS"
    ;;
  "TB $unit FAIL"*)
    finish "FAIL ${verdict#TB $unit FAIL }"
    ;;
  *)
    finish "FAIL no verdict, exit status $status (see $out/sim.log)"
    ;;
esac
