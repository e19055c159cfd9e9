#!/bin/bash
# Smoke case on the synthesized netlist, with yosys' ECP5 cell models
set -euo pipefail
build=${BUILD:-build}
out=$build/gate
mkdir -p "$out"
yosys -q -p "read_json $build/synth/fulton_emb_top.json; write_verilog -noattr $out/fulton_emb_top_gate.v"
python3 tb/run_cases.py --case smoke --sim verilator --netlist "$out/fulton_emb_top_gate.v" --jobs 1
