#!/bin/bash
# Place and route of the whole design on the committed pins, one seed
set -euo pipefail
seed=${1:?seed}
build=${BUILD:-build}
out=$build/pnr/seed$seed
mkdir -p "$out"

# The unit regions of flow/floorplan.py hold each SDRAM channel, the
# receiver and the transmitter beside their banks. FLOORPLAN=0 places
# without them, for comparison.
pre_place=(--pre-place flow/pad_flops.py)
if [ "${FLOORPLAN:-1}" = 1 ]; then
  pre_place+=(--pre-place flow/floorplan.py)
fi

# PNR_OPTIONS adds nextpnr options for a trial run, such as --tmg-ripup.
# The floorplan script prints its region table on standard output, so the
# log is taken from there rather than from --log.
# A seed that is still routing after PNR_LIMIT_MIN minutes is stopped and
# fails, so that one stalled seed cannot hold up the others' results.
status=0
timeout --signal=TERM "${PNR_LIMIT_MIN:-240}m" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$build/synth/fulton_emb_top.json" --lpf constraints/fulton_emb.lpf \
  "${pre_place[@]}" --pre-route flow/pad_routes.py --placer static --seed "$seed" ${PNR_OPTIONS:-} \
  --textcfg "$out/fulton_emb.config" --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" \
  --write "$out/routed.json" > "$out/pnr.log" 2>&1 || status=$?

if [ -f "$out/routed.json" ]; then
  python3 flow/placement_png.py "$out/routed.json" "$out/placement.png"
fi

# The pad routes, the crossings and the list of failing endpoints are
# checked ahead of the summary, which stops the script when a clock fails,
# and their verdict is returned at the end.
checks=0
python3 flow/check_pad_routes.py --sdf "$out/routed.sdf" | tee "$out/pad_routes.txt" || checks=1
python3 flow/check_crossings.py check --netlist "$out/routed.json" --report "$out/report.json" \
  --crossings flow/crossings.tsv | tee "$out/crossings.txt" || checks=1
python3 flow/setup_paths.py --sdf "$out/routed.sdf" --out "$out/setup.txt" > /dev/null || checks=1

python3 flow/pnr_summary.py --log "$out/pnr.log" --report "$out/report.json" --seed "$seed" \
  --out "$out/summary.txt" --exit-status "$status"

exit "$checks"
