# Run 054: make full of a7cae85, the mean mode with shortened framer paths

Commit a7cae85 is run 053's framer (c4ad300, the credit spacing of 3b0a6fd
and the registered mean wait of d76e11e) with the channel's END room check
(442328b) and epoch window compares (3ebb50a). `make full` ran on a clean
clone with an empty build folder and stopped after 219 minutes at the
place-and-route stage, because no seed meets every clock. Every simulation
and check stage before it passed.

| Seed | Core | SDRAM | Receive | Transmit | Hold (worst) | Routing |
|---|---|---|---|---|---|---|
| 2 (committed) | 95.47 | **127.39** | 157.26 | **126.39** | pass (0.017 ns) | 130.7 min |
| 1 | stopped | | | | | stopped at 47.8 min, 153,703 arcs left |
| 3 | **87.04** | **127.98** | 156.74 | **138.08** | pass (0.059 ns) | 189.3 min |
| 4 | 94.53 | **118.40** | 166.00 | **136.72** | pass (0.017 ns) | 95.3 min |

Seed 1 made almost no progress for 20 minutes (about 200 s per thousand
router steps) and was stopped by hand so that the run could end. Crossings
(1220 paths in 71 listed crossings) and pad routes pass on seeds 2, 3 and 4.

The transmit clock, which run 053 met on seeds 2 and 3 of 5dd04ef (171.76
and 167.59 MHz), fails again. The path of seed 4 starts and ends at the
mean wait flop of d76e11e: its next value is formed from the divider's
ready for the next cycle, which depends on the entry pop, which depends on
the push and on the wait itself, so the flop took the push cone into its
own input instead of removing it.

```
seed4 clk_tx -0.647 ns 1 endpoint  framer.mean_wait -> push -> read_next_at_hold -> mean_wait_next
seed4 clk_sdram -0.946 ns channel2 epoch_live terms -> request_fifo.g_out_pair.pair.count_next
```

The SDRAM clock still fails in channel 2's intake, now from the epoch
window terms through the request FIFO's pair pop, with 1.8 ns wires. Seed 3
also misses the core clock (87.04 MHz).

| Stage | Result |
|---|---|
| Short cases | 100 pass, `resume_behind_queued_batch` a listed miss (112.63 us) |
| Unit testbenches, model tests | 16 of 16 (new: `channel_fifos`), 205 pass |
| Full-length cases | 7 sum-mode cases pass (rated mix 81.86 M/s, 98.7 us); 4 mean cases listed misses: `rated_mix_mean` 32.20 M/s and 337.7 us, `one_row_full_mean` 32.20, `one_bag_full_mean` 45.71, `resume_worst_point_mean` 337.00 us |
| Line coverage | 98.4 % (4,766 of 4,844), every file at 90 % or more, lowest `fulton_emb_top` 94.4 % |
| Gate level, four-state | `smoke` and `mixed_bags` pass; 5 bags, 228,624 pin checks, no unknown, planted unknown caught |
| Pins, pad enables | 239 ports, 0 errors; 132 tristate pads with a live enable |
| Synthesis | 43,657 LUT4, 3,379 CCU2C, 47,040 FF, 198 DP16KD, 65 MULT18X18D |
| Output unit alone | 543 LUT4 of growth against the base of 2ec1d82 |
| Bitstream | not made, because the place-and-route stage failed |

Not run here: `make early-flag-faults` ran separately on a7cae85 (40 of 40
caught). The next step on the transmit side is to take d76e11e back out,
since 5dd04ef met the clock on two seeds. Release 2.0 is not named.
