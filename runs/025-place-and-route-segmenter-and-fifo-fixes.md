# Run 025: place and route with the segmenter and request FIFO fixes

The netlist of commit 3fd7a1c carries the three fixes that run 023 asked
for: the segmenter's count limit comes from a flop (`sequence_full`, with a
simulation assertion that it equals the old compare), the request FIFOs read
their block RAM through a plain register rank before the pair
(`cdc_async_fifo` OUT_REG 3), and the near update stage is a pointer pair
(`pair_buffer`) whose read does not reach the data enables. Seeds 1 to 4
ran side by side without regions.

| Clock | Target | Run 023 seed 3 | Run 025 seed 3 |
|---|---|---|---|
| clk_core | 90.0 | 89.22 | 94.84 |
| clk_sdram | 133.3 | 129.45 | 123.59 |
| clk_rx | 150.0 | 154.18 | 147.65 |
| clk_tx | 150.0 | 180.21 | 178.48 |

Seed 3 routed in 79 minutes (`Router1 time 4712`) and meets the core clock
with 5 % of margin, so the segmenter fix holds. Its hold check passes (worst
0.059 ns with the assumed skew). The receive clock misses by 0.106 ns on one
path in the parser, 9 LUT levels from `frame_word` through the CRC error
logic into the header pair check; run 023 met the same logic at 154 MHz, so
we took this as placement spread and left the parser alone.

The SDRAM clock lost 6 MHz. `flow/setup_paths.py` on the seed 3 SDF gave
four groups:

| Slack (ns) | From | To | Cause |
|---|---|---|---|
| -0.591 | pool queue read pointer | queue block RAM read enable | 10-bit pointer compare and the fetch decision in front of the enable, 2.8 ns of route |
| -0.467 | near update stage entry | pool queue write pointer enable | entry mux, input decision and push, 7 levels with long routes |
| -0.304 | channel 0 queue pop and update take | register enables | through the flush acknowledge logic |
| -0.157 | channel 3 scheduler | `scheduler_busy` | 8 levels |

The first two are in the update pool and both end on the queue's pointers
and block RAM enables. The fix (commit acdaffe, run 029) registers the queue
write a cycle after the input decision, makes the "entry stored" flag a flop
worked out from the pointers and the fetch (it sees a new entry a cycle late
and never early), and has the decision see its queue's room through a flop,
with the room threshold lowered to four entries.

## What did not finish

After about 80 minutes of routing seeds 1, 2 and 4 still had 64,000, 27,000 and
1,200 overused wires, and the machine was shut down before they finished.
Their figures, the crossing check of seed 3 and the report files were lost
with the build folder. A floorplan seed of the same netlist and a first run
of commit be7cacd were stopped by hand earlier, to free cores for
`make full` (run 027).

A heat map of the router's overuse on the netlist of run 023 put the peaks
in the rows beside the block RAM rows (y = 22, 46 and 70), where 196 of the
208 block RAMs sit. The most congested nets were the scatter's 8:1 row
multiplexer selects (fanout about 1,040), the output unit's `run_start`
enables (fanout 2,313, two of them) and the reduction engines' take
signals; the reduction array alone held 24 % of the overused wires. This is
the likely cause of the slow seeds (README, known issues).
