#!/bin/bash
# The four SDRAM PHYs placed and routed alone on the committed pins
set -euo pipefail
seed=${1:-1}
build=${BUILD:-build}
out=$build/phy_pads/seed$seed
mkdir -p "$out"

cells=$(yosys-config --datdir)/ecp5
yosys -q -l "$out/synth.log" -p "read_slang --allow-lib-module-redef -I $cells -v flow/ecp5_blackbox.v -v $cells/cells_bb.v -v $cells/cells_sim.v \
  rtl/sdram_phy.sv flow/phy_pads.sv --top phy_pads; synth_ecp5 -nowidelut -top phy_pads -json $out/phy_pads.json"

# Only the SDRAM and oscillator lines of the LPF are kept, because the rest
# name ports that this design does not have. Its one result pin is left for
# nextpnr to place.
grep -E '"(sd[0-3]_(clk|a|ba|ras_n|cas_n|we_n|dq)|clk_osc)[]["]' constraints/fulton_emb.lpf > "$out/phy_pads.lpf"

# The pad scripts print their sites, paths and errors on standard output.
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/phy_pads.json" --lpf "$out/phy_pads.lpf" \
  --lpf-allow-unconstrained --pre-place flow/pad_flops.py \
  --pre-route flow/pad_routes.py --placer static --seed "$seed" \
  --sdf "$out/routed.sdf" --log "$out/pnr.log" > "$out/pnr.out" 2>&1

python3 flow/check_pad_routes.py --sdf "$out/routed.sdf" | tee "$out/pad_routes.txt"
