# Run 050: make full of 3c42c87, release 1.1

Commit 3c42c87 takes three paths of runs 044 and 045 off the critical list.
The slot map's busy flag and last step are flops of their own, so the
channel's intake decision starts one LUT later, and the segmenter's clear
compares a bag counter and a registered bag count instead of an adder on
the clear bag, which took the out-of-context critical path through
`free_now`. `make full` ran on a clean clone with an empty build folder and
every stage passed in 115 minutes, beside three to four other engineers'
simulations.

| Seed | Core | SDRAM | Receive | Transmit | Hold (worst) | Crossings | Routing |
|---|---|---|---|---|---|---|---|
| 2 (committed) | 94.99 | 142.73 | 152.95 | 175.99 | pass (0.059 ns) | 1220 in 71, pass | 35.5 min |
| 1 | 92.72 | **131.46** | 168.49 | 173.25 | pass (0.059 ns) | pass | 42.6 min |
| 3 | 92.57 | **132.42** | 156.25 | 172.95 | pass (0.059 ns) | pass | 36.7 min |
| 4 | 95.56 | 137.01 | 165.73 | 173.46 | pass (0.059 ns) | pass | 82.8 min |

Targets: core 90, SDRAM 133.33, receive and transmit 150 MHz. Seeds 2 and 4
meet every clock, setup and hold, and the pad routes stay within 1500 and
1270 ps on every seed. Seed 2 has 5.5 % of margin on the core, 7.0 % on
SDRAM, 2.0 % on receive and 17 % on transmit. Seed 4 routed in 83 minutes
against 238 in run 040, and every seed routed in under 90 minutes.

```
seed1 clk_sdram  -0.107 ns  2 endpoints  channel1.slot_map -> channel1.slot_map
      remainder -> first_step -> second_step -> column adder (CCU2C) -> column
seed3 clk_sdram  -0.052 ns  1 endpoints  channel2 -> g_channel[2].request_fifo
      intake decision -> return FIFO ready term -> request FIFO pair pop -> count
pnr: 2 of 4 seeds meet every clock; committed seed meets
make full: all stages passed
```

Seed 1 misses inside the slot map, from the remainder through the last
division step and the multiply by 18 into the column register. Seed 3
misses from the intake decision of the END, whose terms include the
scheduler's read-idle flag and the return FIFO's ready, into the request
FIFO's pop. Both are fixed on main after this run (commits 992c0e3 and
895abae), and run 052 times them.

| Stage | Result |
|---|---|
| Short cases | 88 pass, `resume_behind_queued_batch` a listed miss (112.63 us) |
| Unit testbenches | 14 of 14 |
| Model tests | 189 |
| Full-length cases | 7 of 7 (table below) |
| Line coverage | 98.4 % (4,579 of 4,654), every file at 90 % or more, lowest `fulton_emb_top` 94.4 % |
| Gate level | `smoke` and `mixed_bags` pass |
| Four-state | 5 bags compared, 228,624 pin checks, no unknown; the planted unknown caught |
| Pins, pad enables | pass, and the pad enable check fails on its three bad netlists |
| Bitstream | seed 2, 1,743,445 bytes |
| Synthesis | 43,178 LUT4, 3,311 CCU2C, 45,876 FF, 198 DP16KD, 65 MULT18X18D |

| Case | Steady state (M/s) | Target | Worst latency (us) |
|---|---|---|---|
| rated_mix | 81.86 | 72 | 98.7 (limit 200) |
| batch256 | 76.11 | 72 | 15.2 |
| one_row_full | 84.99 | 72 | 208.8 |
| one_bag_full | 81.26 | 72 | 99.2 |
| zipf_dup16_full | 84.95 | 72 | 100.8 |
| all_distinct_full | 28.18 | 18 | 301.4 |

The 200 us latency limit applies to the rated mix only. Resume after a
retrain: `resume_after_retrain` 80.87 us, `resume_worst_point` 92.79 us,
`credit_retrain_fifo_full` 87.20 us, `resume_behind_queued_batch` 112.63
us against 100 us (listed miss). In `update_stream_reset_resume`, which
resumes after an SDRAM reset and not a retrain, serving resumed 110.6 us
after LINK_UP, against 102.8 us in run 040; that case has no 100 us limit,
and the growth has not been traced.

Not run here: the Murphi models (`make model`, last run at 0aca072), the
planted faults (`make mutate`, CI), the early-flag fault table (its four new
rows were each run and caught alone), and any timing simulation with pad
delays. The clock skew of the hold check is the assumed 0.30 ns.

The placement of seed 2, with the floorplan regions, is
`runs/050-placement-seed2.png`.
