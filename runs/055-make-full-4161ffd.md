# Run 055: make full of 4161ffd, the request FIFO's reader pair

Commit 4161ffd takes the registered mean wait of d76e11e back out of the
framer and puts a second two-entry buffer at the end of each request FIFO
(`OUT_REG 4`), so that the channel's ready goes back only to a pair that
the placer can keep beside it. `make full` ran on a clean clone with an
empty build folder and ended after 206.9 minutes at the place-and-route
stage, because no seed meets every clock. Every stage before it passed.
Seeds 5 and 6 were placed and routed on the same netlist beside it
(`flow/pnr.sh`, separate build folder). Every seed ran with
`PNR_LIMIT_MIN=190` (170 for seeds 5 and 6).

| Seed | Core | SDRAM | Receive | Transmit | Hold (worst) | Router |
|---|---|---|---|---|---|---|
| 2 (committed) | stopped | | | | | stopped at the limit, 22,232 arcs left |
| 1 | 90.28 | **131.46** | 154.75 | **149.70** | pass (0.017 ns) | 156.3 min |
| 3 | 95.51 | 134.44 | 164.18 | **136.65** | pass (0.059 ns) | 120.0 min |
| 4 | stopped | | | | | stopped at the limit, 3,924 arcs left |
| 5 | stopped | | | | | stopped at the limit, 15,509 arcs left |
| 6 | 92.52 | **132.40** | 164.04 | **137.48** | pass (0.059 ns) | 67.7 min |

Crossings (1220 paths in 71 listed crossings) and pad routes pass on seeds
1, 3 and 6.

Channel 2's intake, which failed every seed of run 054 (118.40 to 127.98
MHz), is gone from every finished seed, and seed 3 meets the SDRAM clock.
The SDRAM misses left are small and elsewhere:

```
seed1 clk_sdram -0.107 ns pool queue_write_ptr -> flush_done (carry chain, 7 LUT levels)
seed1 clk_sdram -0.105 ns channel3.slot_map -> channel3
seed6 clk_sdram -0.053 ns update_fifo.g_sliced block RAM DOB -> g_ram_rank.rank_data (3.29 ns route)
seed6 clk_sdram -0.033 ns pool queue_read_ptr -> flush_done
```

Transmit fails on every finished seed, through the same loop each time:

```
seed3 clk_tx -0.651 ns (33 endpoints)
  0.545  framer word_full/count flop
  2.676  push_LUT4_Z_C_LUT4_Z/D     (2.13 ns route)
  4.095  push_LUT4_Z/F
  5.558  word_count_next ...        (1.46 ns route)
  7.468  word_count flop
```

The push net enables every word-queue write (25 distributed RAMs) as well
as the count, and its two long routes are most of the path. Without the
registered wait the framer is that of run 053 (5dd04ef, transmit met at
171.76 and 167.59 MHz) plus the constant spacing compares of 3b0a6fd, so
transmit closure depends on the placement more than on the logic depth.

| Stage | Result |
|---|---|
| Short cases | 100 pass, `resume_behind_queued_batch` a listed miss (112.63 us) |
| Unit testbenches, model tests | 16 of 16 (`fifo_modes` with a bench for OUT_REG 4), 205 pass |
| Full-length cases, sum mode | rated mix 81.86 M/s and 98.7 us; 256-lookup batches 76.06 (76.11 in run 054, one SDRAM cycle more per request); one row 84.99; one bag 81.26; Zipf 84.95; all distinct 28.18 |
| Full-length cases, mean mode (listed misses) | `rated_mix_mean` 32.20 M/s and 337.7 us; `one_row_full_mean` 32.20; `one_bag_full_mean` 45.72; `resume_worst_point_mean` 337.01 us |
| Line coverage | 98.4 % (4,770 of 4,848), lowest `fulton_emb_top` 94.4 % |
| Gate level, four-state | `smoke` and `mixed_bags` pass; 228,624 pin checks, no unknown, planted unknown caught |
| Synthesis | 43,872 LUT4, 3,392 CCU2C, 47,431 FF, 198 DP16KD, 65 MULT18X18D |
| Output unit alone | 540 LUT4 of growth against the base of 2ec1d82, 555 with the segmenter's 15 |
| Early-flag plants | 39 of 39 caught at 4161ffd (run separately) |
| Bitstream | not made, because the place-and-route stage failed |

At f90d12c, the first form of the change, `make unit-size` gave 590 LUT4 of
growth, over the limit, although no logic of the output unit changed. The
empty flag was then written so that FIFOs without a rank keep the old
expression (4161ffd), which gave 540. That first make full was stopped
after 7 minutes and started again on 4161ffd.

A trial that was not taken: writing the framer's word queue on every
cycle it is not full, to take the push off the 25 write enables, gave 186.81,
207.51 and 199.88 MHz out of context at 200 MHz (placer seeds 1 to 3,
against 200.24, 188.79 and 184.91 for the current framer) and 560 LUT4 of
growth. Its simulation check (no write while all sixteen words are
unread) did not catch `word_full` planted a cycle late in the out_unit
testbench, so the check was not shown to work, and the trial was dropped.

The summary printed the placer's estimates for the stopped seeds as
achieved figures; 4dab356 leaves them out. Release 2.0 is not named.
