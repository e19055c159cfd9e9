#!/bin/bash
# Crossing check on the two-clock probe: the good variant passes, six bad inputs fail
set -euo pipefail
build=${BUILD:-build}
out=$build/cdc_probe
cases=tests/cases/cdc_probe
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"

# the list and the specification's table agree
python3 flow/check_crossings.py table --crossings flow/crossings.tsv --out doc/crossing_table.rst --compare

# Each bad variant changes one thing in the good one: a counter of clk_a read
# straight into clk_b (direct), clk_a operands into the multiplier's clk_b input
# registers (raw), its output register on clk_a (split), or its clock moved to
# CLK1 by nextpnr (tied).
sources="$(echo rtl/cdc_*.sv) $cases/probe.sv"
synthesize() {
  local variant=$1
  shift
  yosys -q -l "$out/synth_$variant.log" -p "read_slang --allow-lib-module-redef -I $cells -v $cells/cells_bb.v \
    -v $cells/cells_sim.v $* $sources --top cdc_probe; \
    synth_ecp5 -nowidelut -top cdc_probe -json $out/probe_$variant.json"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
    --json "$out/probe_$variant.json" --pre-pack $cases/clocks.py \
    --report "$out/report_$variant.json" --detailed-timing-report \
    --write "$out/routed_$variant.json" --log "$out/pnr_$variant.log" > /dev/null 2>&1
}

synthesize good
synthesize direct -G DIRECT_BUS=1
synthesize raw -G RAW_OPERANDS=1
synthesize split -G SPLIT_MULTIPLIER=1
synthesize tied -G TIED_PLAIN_CLOCK=1

check() {
  python3 flow/check_crossings.py check --netlist "$out/routed_$1.json" --report "$2" --crossings "$3"
}

# must fail, and for the reason given
expect_failure() {
  local name=$1 reason=$2
  shift 2
  if check "$@" > "$out/$name.txt"; then
    echo "cdc-probe: $name passed the crossing check"
    exit 1
  fi
  if ! grep -q -- "$reason" "$out/$name.txt"; then
    cat "$out/$name.txt"
    echo "cdc-probe: $name failed without '$reason'"
    exit 1
  fi
  echo "cdc-probe: $name fails as it should ($(grep -m1 -- "$reason" "$out/$name.txt" | sed 's/^ *//'))"
}

check good "$out/report_good.json" $cases/crossings.tsv

expect_failure direct_bus "clk_a -> clk_b: direct_b" direct "$out/report_direct.json" $cases/crossings.tsv
expect_failure raw_operands "clk_a -> clk_b: multiplier.multiplier.A0" raw "$out/report_raw.json" $cases/crossings.tsv
expect_failure split_multiplier "input A on clk_b, input B on clk_b, output on clk_a" split "$out/report_split.json" \
  $cases/crossings.tsv
expect_failure tied_clock "input A on CLK1" tied "$out/report_tied.json" $cases/crossings.tsv

python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['detailed_net_timings']; \
json.dump(report, open(sys.argv[2], 'w'))" "$out/report_good.json" "$out/report_short.json"
expect_failure short_report "detailed_net_timings missing" good "$out/report_short.json" $cases/crossings.tsv

cp $cases/crossings.tsv "$out/extra.tsv"
printf 'spare\tclk_b\tclk_a\tlevel\t*\tspare.meta\tperiod\tno such synchronizer\n' >> "$out/extra.tsv"
expect_failure extra_row "no path matches" good "$out/report_good.json" "$out/extra.tsv"

echo "cdc-probe: passed"
