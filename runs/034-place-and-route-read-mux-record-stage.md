# Run 034: place and route with the register read and record stage fixes

The netlist of commit 2c9221d takes out the two core paths that run 032
found: the register read now decodes its address and picks the counter,
eye, written and row groups into flops a cycle ahead of a flat OR, and the
record stage in front of the segmenter is a pointer pair, whose read reaches
only its pointers and count. It has 42,082 LUT4 and 46,877 flip-flops
before packing, and 196 block RAMs. Seed 2 routed slowly and was stopped
by hand, so the four-seed report of this netlist is incomplete.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings | Pad routes over limit |
|---|---|---|---|---|---|---|---|---|
| 1 | 88.88 | 124.21 | 149.12 | 182.95 | 83 min | pass, 0.017 ns | pass | 0 |
| 2 | stopped after 113 minutes of routing with 14,045 overused wires | | | | | | | |
| 3 | **93.33** | 126.79 | 133.16 | 178.35 | 85 min | pass, 0.059 ns | pass | 0 |
| 4 | 88.32 | 131.41 | 138.73 | 175.07 | 86 min | pass, 0.017 ns | pass | 1 (1417 ps) |

The fixes hold: the core clock is back from 70 to 77 MHz (run 032) to 88 to
93 MHz and meets on seed 3, and neither the register read nor the record
stage appears among the failing paths of any finished seed. No seed meets
every clock. What is left:

```
seed 1  clk_core   -0.140 ns  channel 1 request FIFO -> dedup bank 2
seed 1  clk_rx     -0.039 ns  parser, 1 endpoint
seed 1  clk_sdram  -0.551 ns  channel 3 read valid -> return word select (3.1 and 2.1 ns of route)
seed 3  clk_rx     -0.843 ns  parser, 7 endpoints
seed 3  clk_sdram  -0.387 ns  pool slot memory -> pool read path
seed 4  clk_core   -0.212 ns  segmenter -> segmenter
seed 4  clk_rx     -0.541 ns  lane 6 delay control -> eye search flags, 30 endpoints
seed 4  clk_sdram  -0.110 ns  pool -> pool
```

The SDRAM channels' return path selects the header, data or END word of a
return beat from the scheduler's read valid and index in one cycle, and on
seed 1 the placer stretched it over 5 ns of route; the selects could be
worked out a cycle early in the scheduler. The receive clock fails in the
parser's frame decode and in the eye search's per-lane flags, which the
floorplan regions met on one seed of run 033. These are the fixes for the
next netlist.

The picture of seed 1 is `runs/034-placement-seed1.png`.

One release path of seed 4 (channel 0, 1417 ps) is over its 1270 ps limit,
the first since the I/O cells went in (runs 032 and 034: 6 of the 7
finished seeds within the limit). The pad placement script fixes the release flop beside
its pad, so the route itself was pushed around by the rest of the design.
