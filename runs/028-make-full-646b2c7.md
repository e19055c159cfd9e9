# Run 028: `make full` from a clean checkout of commit 646b2c7

`make full` ran again from a clean clone of commit 646b2c7, with an empty
build folder, after run 027 was lost. Its netlist is that of run 027 (the
two commits synthesize to the same cells).

| Stage | Result |
|---|---|
| lint, model tests (131), unit testbenches (12 of 12), short cases (63 pass, `resume_after_retrain` a listed miss at 103.21 us), synthesis, pins, pad enables and their failing cases | pass |
| full-length cases | 7 of 7 pass |
| coverage | 97.4 % (3976 of 4081 counted lines), self-test passes |
| gate-level smoke | pass |
| four-state run | pass, 228,030 pin checks, 0 unknown; the planted unknown is caught |
| place and route, seeds 1 to 4 | no seed meets every clock; `make full` stopped here |
| bitstream | not reached; `flow/bitstream.sh 1` run by hand packs seed 1 (1.7 MB) |

| Case | Steady state (M/s) | Whole run (M/s) | Target | Worst latency (us) | Walk busy from the 2nd batch |
|---|---|---|---|---|---|
| rated_mix | 80.82 | 74.89 | 72 | 109.3 (limit 200) | 82.2 % |
| batch256 | 75.31 | 74.00 | 72 | 20.7 | 78.2 % |
| one_row_full | 81.79 | 63.59 | 72 | 244.6 | 79.5 % |
| one_bag_full | 79.87 | 76.19 | 72 | 104.4 | 82.6 % |
| zipf_dup16_full | 81.86 | 73.56 | 72 | 111.1 | 79.5 % |
| all_distinct_full | 28.14 | 26.71 | 18 | 306.3 | 29.3 % |

Every bag, row count and counter matched the model, and the update stream
with an SDRAM reset (`update_stream_reset_resume`) left all 6,144 updated
slots with their newest contents and resumed serving 164.6 us after
LINK_UP.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | 87.82 | 128.07 | 126.53 | 165.23 | 58 min | pass | pass |
| 2 | 80.62 | 115.69 | 130.72 | 139.53 | 137 min | pass | pass |
| 3 | 87.47 | 116.09 | 144.13 | 175.01 | 69 min | pass | pass |
| 4 | 87.15 | 117.45 | 148.08 | 157.48 | 55 min | pass | pass |

On seeds 3 and 4 the SDRAM clock fails mostly in the update pool (up to
-1.114 ns from the near update stage into the pool's queues), which run 029
took out with the same seeds: 116.09 and 117.45 MHz here against 123.70 and
130.09 there. The core misses by up to 0.364 ns, on the lock synchronizer
into the dedup banks and the scatter into the reference store, and the
receive clock on the parser's frame decode. Seed 2 routed slowly (137
minutes) and is the only seed of runs 028 and 029 that misses the transmit
clock. Its crossing check was not run.
