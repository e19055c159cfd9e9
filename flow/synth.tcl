# Whole-design synthesis for the LFE5U-85F
yosys -import

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)

read_slang {*}$::env(SYNTH_RTL) --top $top
synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -q -o $out/stat.txt stat
