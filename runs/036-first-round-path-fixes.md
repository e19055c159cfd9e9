# Run 036: first round of fixes for the paths of run 034

The netlist of commit fdb3eae carries the first round of fixes for the
failing paths of run 034: the SDRAM return word from one-hot selects
registered a cycle ahead in the scheduler, the update pool's memories
without read-during-write bypass and its ready from per-kind accept flags,
the eye search's cross-lane flags registered, the dedup banks' way memories
read with their enables tied high and the segmenter's view registers one
LUT behind the stall. It has 41,993 LUT4 and 46,723 flip-flops before
packing, and 196 block RAMs. The four seeds ran without regions, as the
flow then did.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings | Pad routes over limit |
|---|---|---|---|---|---|---|---|---|
| 1 | **97.05** | 119.02 | 145.88 | 176.46 | 52 min | pass, 0.017 ns | pass | 0 |
| 2 | stopped after 79 minutes of routing with 22,782 overused wires | | | | | | | |
| 3 | **94.42** | 132.40 | 133.33 | 180.05 | 58 min | pass, 0.059 ns | pass | 0 |
| 4 | stopped after 79 minutes of routing with 10,826 overused wires | | | | | | | |

Seeds 2 and 4 were stopped by hand to free the machine for run 037, whose
netlist had the second round of fixes; they decided nothing. The core clock
gained 8 and 1 MHz over the same seeds of run 034 and has 5 to 8 % of
margin. The SDRAM clock came within 0.053 ns on seed 3. What is left:

```
seed 1  clk_sdram  -0.902 ns  update FIFO block RAM slice -> its output pair (4.4 ns clock to output, 4.1 ns of route)
seed 1  clk_sdram  -0.222 ns  channel 1 return FIFO room -> scheduler
seed 1  clk_rx     -0.188 ns  parser -> parser, 8 endpoints
seed 3  clk_rx     -0.833 ns  parser and lane 0 eye search -> sequencer, 128 endpoints
seed 3  clk_sdram  -0.053 ns  channel 1 return FIFO room -> channel
```

The update FIFO now reads its block RAM slices through a register rank
(commit 495e109), as the request FIFOs already did, and the return room
reaches the scheduler through a registered column flag (commit aebb29b).
The receive paths are the sequencer enables and the parser that the second
round took on (commits dd83fae and 82cd34c), and the floorplan regions,
which met the receive clock on three seeds of run 035.

A trial of `--router router2 --tmg-ripup` (`PNR_OPTIONS`) on seeds 1 and 3
of this netlist was stopped after 16 router iterations, because the
overused wires grew from 23,399 to 25,957 over the last three; it decided
nothing.
