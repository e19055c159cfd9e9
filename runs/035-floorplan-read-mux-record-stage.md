# Run 035: floorplan regions on the netlist of run 034

Run 033 met the receive clock with the unit regions on one seed of an
older netlist, and the core clock of that netlist was held back by paths
that commit 2c9221d removed. The netlist of run 034 (commit 2c9221d) was
therefore placed again with `FLOORPLAN=1` on all four seeds, from the flow
of commit d8fd5ef.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings | Pad routes over limit |
|---|---|---|---|---|---|---|---|---|
| 1 | **90.01** | 130.02 | **160.67** | 177.84 | 97 min | pass, 0.059 ns | pass | 0 |
| 2 | 77.44 | 126.95 | **159.46** | 179.24 | 93 min | pass, 0.059 ns | pass | 1 (data, 1608 ps) |
| 3 | 88.56 | 125.87 | 147.60 | 175.19 | 80 min | pass, 0.017 ns | pass | 0 |
| 4 | 79.33 | 130.38 | **156.08** | 178.32 | 72 min | pass, 0.059 ns | pass | 0 |

Against the same seeds without regions (run 034) the receive clock gained
11 to 17 MHz and met on three seeds of four, and every seed routed in 72
to 97 minutes, no slower than without regions. Seed 1 met every clock but
the SDRAM clock, which it missed by 0.191 ns in four endpoints. The core
clock is the price, as in runs 022, 023 and 033: seeds 2 and 4 lost 11 to
13 MHz in the segmenter, whose stall path stretches between the receive
region and the dedup banks.

```
seed 1  clk_sdram  -0.191 ns  channel 1 return FIFO -> channel 1 (read room)
seed 2  clk_core   -1.802 ns  segmenter -> segmenter, 11 endpoints
seed 2  clk_sdram  -0.333 ns  channel 0 close flag (its arrival flop, 2.6 ns from the scheduler) -> command decision
seed 3  clk_sdram  -0.445 ns  channel 1 request FIFO block RAM -> its read-side flop
seed 4  clk_core   -1.495 ns  segmenter -> segmenter, 12 endpoints
```

The SDRAM paths are the read room, the request FIFO's block RAM output and
the scheduler's command decision that the second round of SDRAM fixes
takes on, and a new one: the close request from the shared reset control
arrives through a single flop in each channel, which the placer puts
halfway, so the scheduler sees it over 2.6 ns of route. A second arrival
flop fixes it. The segmenter's stall (`advance`) is the path that the
second round of core fixes shortens. With both in, the regions are the
better setting for the next netlist, so its seeds run with and without
them.
