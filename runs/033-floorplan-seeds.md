# Run 033: floorplan regions on the netlist of run 032

The receive clock had met with the unit regions of `flow/floorplan.py` in
runs 022 and 023, while the core clock lost 7 to 11 %. Run 029 left the
core with up to 8 % of margin on some seeds, so seeds 1 and 2 of the
netlist of run 032 (commit 88ab52e) ran again with `FLOORPLAN=1`, beside
the seeds of run 034.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings | Pad routes over limit |
|---|---|---|---|---|---|---|---|---|
| 1 | 76.99 | 128.22 | 147.56 | 175.62 | 124 min | pass, 0.017 ns | pass | 1 (1521 ps) |
| 2 | 86.24 | 117.45 | 156.86 | 182.62 | 131 min | pass, 0.059 ns | pass | 0 |

Against the same seeds without regions (run 032) the receive clock gained
8.5 and 18.9 MHz and met on seed 2, and the core gained too, because the
register read mux and the record stage that limit it in run 032 sit inside
the core region either way. The SDRAM clock gained 3.9 MHz on seed 1 and
lost 1.4 on seed 2. Both seeds routed about twice as slowly as without
regions. The crossing check first failed here for the same reason as in run
032 (the old read capture pattern) and passes with the list of 2c9221d.

The regions stay an option. They are the only setting that has met the
receive clock since the eye search was added, so the next netlist should
try them again once the core paths of run 034 are fixed.
