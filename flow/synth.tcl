# Whole-design synthesis for the LFE5U-85F
yosys -import

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)

# The primitive libraries are read as library files so that instantiated
# ECP5 cells keep their parameters. cells_sim.v repeats some cells_bb.v
# modules, and the first definition is kept, so the I/O cell's black box
# goes first.
set cells [file join [exec yosys-config --datdir] ecp5]
set flow [file dirname [info script]]
read_slang --allow-lib-module-redef -I $cells -v $flow/ecp5_blackbox.v -v $cells/cells_bb.v \
  -v $cells/cells_sim.v {*}$::env(SYNTH_RTL) --top $top
synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -q -o $out/stat.txt stat
