#!/bin/bash
# The pad enable check must pass the plain tristates and fail every broken netlist
set -euo pipefail
cd "$(dirname "$0")/.."
build=$(realpath -m "${BUILD:-build}")/pad_oe
cases=tests/cases/pad_oe
netlist=${1:-$(realpath -m "${BUILD:-build}")/synth/fulton_emb_top.json}
rm -rf "$build"
mkdir -p "$build"

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  if python3 flow/check_pad_oe.py "$@" > "$build/$name.txt"; then
    cat "$build/$name.txt"
    echo "pad-oe cases: $name passed the check"
    exit 1
  fi
  if ! grep -q -- "$pattern" "$build/$name.txt"; then
    cat "$build/$name.txt"
    echo "pad-oe cases: $name failed without '$pattern'"
    exit 1
  fi
  echo "pad-oe cases: $name fails as it must: $(grep -m1 -- "$pattern" "$build/$name.txt")"
}

# two-pad designs through the project's own synthesis script
for design in tristate bb_instance; do
  mkdir -p "$build/$design"
  SYNTH_OUT=$build/$design SYNTH_TOP=two_pads SYNTH_RTL=$cases/$design.sv \
    yosys -q -l "$build/$design/synth.log" -c flow/synth.tcl
done
python3 flow/check_pad_oe.py "$build/tristate/two_pads.json"
python3 flow/check_pad_oe.py "$build/bb_instance/two_pads.json"
grep -q "TRELLIS_IO" "$build/bb_instance/two_pads.json" \
  || { echo "pad-oe cases: bb_instance did not keep its I/O cells"; exit 1; }

# the same design read without the black box, as the flow once did
mkdir -p "$build/bb_elaborated"
cells=$(yosys-config --datdir)/ecp5
yosys -q -l "$build/bb_elaborated/synth.log" -p "read_slang --allow-lib-module-redef -I $cells \
  -v $cells/cells_bb.v -v $cells/cells_sim.v $cases/bb_instance.sv --top two_pads; \
  synth_ecp5 -nowidelut -top two_pads -json $build/bb_elaborated/two_pads.json"
expect_fail bb_elaborated "pad\[1\]: .* is tied on" "$build/bb_elaborated/two_pads.json"

# The whole-design netlist with one enable tied on and one pad driven
# straight, so the check is seen to fail on the netlist it guards.
python3 - "$netlist" "$build/top_tied.json" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
top = next(m for m in design["modules"].values() if int(str(m.get("attributes", {}).get("top", "0")), 2))
buffers = sorted(name for name, cell in top["cells"].items() if cell["type"] == "$_TBUF_")
top["cells"][buffers[0]]["connections"]["E"] = ["1"]
cells = sorted(name for name, cell in top["cells"].items() if cell["type"] == "TRELLIS_IO"
               and cell.get("parameters", {}).get("DIR") == "BIDIR")
top["cells"][cells[0]]["connections"]["T"] = ["0"]
plain = top["cells"][buffers[1]]
plain["type"] = "$_BUF_"
plain["connections"] = {"A": plain["connections"]["A"], "Y": plain["connections"]["Y"]}
plain["port_directions"] = {"A": "input", "Y": "output"}
json.dump(design, open(sys.argv[2], "w"))
PYTHON
expect_fail top_tied "is tied on" "$build/top_tied.json"
grep -q "without an output enable" "$build/top_tied.txt" \
  || { echo "pad-oe cases: the straight driver was not reported"; exit 1; }
grep -q "sd._dq\[[0-9]*\]: TRELLIS_IO .* is tied on" "$build/top_tied.txt" \
  || { echo "pad-oe cases: the DQ I/O cell with T tied low was not reported"; exit 1; }

# no pads, and a file that is not a netlist
python3 - "$build/tristate/two_pads.json" "$build/no_pads.json" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
top = design["modules"]["two_pads"]
top["cells"] = {name: cell for name, cell in top["cells"].items() if cell["type"] != "$_TBUF_"}
del top["ports"]["pad"]
json.dump(design, open(sys.argv[2], "w"))
PYTHON
expect_fail no_pads "no tristate pad" "$build/no_pads.json"
echo '{"modules": ' > "$build/truncated.json"
expect_fail truncated "cannot read" "$build/truncated.json"

echo "pad-oe cases: all pass"
