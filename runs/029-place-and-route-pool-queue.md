# Run 029: place and route with the registered pool queue write

The netlist of commit acdaffe adds the update pool change that run 025
asked for: the queue write a cycle after the input decision, the "entry
stored" flag from flops, and the room of the decision's queue through a
flop. It also carries the reduction engines' block RAM output registers of
commit be7cacd. Seeds 1 to 4 ran side by side with the four seeds of run
028 (commit 646b2c7, the same netlist without the pool change).

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings | Pad routes over limit |
|---|---|---|---|---|---|---|---|---|
| 1 | 88.38 | 129.42 | 128.80 | 176.06 | 68 min | pass, 0.059 ns | pass | 42 |
| 2 | 89.97 | 120.88 | 145.22 | 180.67 | 48 min | pass, 0.017 ns | pass | 29 |
| 3 | 97.93 | 123.70 | 143.16 | 179.05 | 37 min | pass, 0.059 ns | pass | 35 |
| 4 | 90.58 | 130.09 | 127.70 | 172.47 | 42 min | pass, 0.059 ns | pass | 21 |

Every seed finished, in 37 to 68 minutes of routing (`Router1 time`
2196 to 4077 s), where in runs 023 and 025 three of the four seeds were
still routing after 80 to 120 minutes. The crossing check passes on every
seed (`check_crossings: pass, 1079 crossing paths in 71 listed
crossings`), and hold passes with the assumed skew.

The pool change removed the read-pointer path of run 025 (-0.591 ns) from
every seed, but the SDRAM clock is not closed. What is left differs from
seed to seed:

```
seed 3  -0.584 ns  near update stage -> pool accept -> near stage count (1.9 ns route back)
seed 3  -0.307 ns  channel 0 take_update -> pop_queue -> marker and epoch enables
seed 2  -0.773 ns  pool cut flag -> queue 1 of the pool
seed 2  -0.546 ns  pool slot memory -> pool read path
seed 4  -0.187 ns  channel 2 scheduler, 10 LUT levels
```

The pool still accepts a word from the near update stage in the same cycle
that it decides on it, so the stage and the pool's decision logic form one
loop of five LUTs, and the placer stretches it. The channels' intake and the
scheduler close only when a seed keeps them compact. The receive clock
misses by up to 1.16 ns in the parser's frame decode (seed 4: 5 LUT levels
from `p1_update` with a 2.2 ns net at the end), and the core clock misses
by up to 0.204 ns on seed 1, from the segmenter into the record stage.

The SDRAM output-enable routes still miss their 1270 ps limit on every
seed (21 to 42 paths, up to 1645 ps); run 030 takes the inverter
out of that path.
