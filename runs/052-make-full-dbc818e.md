# Run 052: make full of dbc818e, the mean mode and the SDRAM path fixes

Commit dbc818e is release 1.1 (3c42c87) with the two SDRAM path fixes for
seeds 1 and 3 of run 050 (992c0e3, 895abae), the floorplan check below,
the mean-pooling mode (runs 048 and 051) and the cases of run 049. `make
full` ran on a clean clone with an empty build folder.

A first `make full` of 992c0e3 stopped before placement on every seed.
Synthesis had named about 480 more cells after the channels' schedulers
(`pick_next` alone 437), so the SDRAM regions grew by two columns, and the
core rectangle kept 144 block RAM sites for its 148 block RAMs:

```
core         11    2   93   93  60719 ...    148/144    103%
FloorplanError: floorplan: over-full core EBR 148/144; core+top EBR 148/144
```

The core's cells are not held in its region, so the check now also counts
the block RAM and multiplier sites that the left and right regions leave
unused (dbc818e), and the same netlist gives 148 of 181. The changed count
has not been seen failing on a netlist that is over-full by its new rule.

| Seed | Core | SDRAM | Receive | Transmit | Hold (worst) | Routing |
|---|---|---|---|---|---|---|
| 2 (committed) | 94.01 | **130.92** | 161.19 | **132.68** | pass (0.017 ns) | 96.4 min |
| 1 | not finished | | | | | over 100 min |
| 3 | 98.42 | **120.37** | 174.55 | **132.33** | pass (0.059 ns) | 91.8 min |
| 4 | 102.05 | **126.33** | 163.61 | **139.76** | pass (0.059 ns) | 60.3 min |

Targets: core 90, SDRAM 133.33, receive and transmit 150 MHz. Crossings
(1220 paths in 71 listed crossings) and pad routes pass on seeds 2, 3 and
4. Seed 1 was still routing (16,694 arcs left after 98 minutes) when this
record was written, so it has no figure here.

```
seed2 clk_tx    -0.870 ns  69 endpoints  output_unit.framer -> output_unit.framer
seed3 clk_tx    -0.890 ns  55 endpoints  output_unit.framer -> output_unit.framer
      mean_ready_next -> entry_pop -> push -> entry_pop -> slot_fill -> slot_take -> slot_done -> slot_fill
seed2 clk_sdram -0.138 ns   2 endpoints  channel3 -> g_channel[2].return_fifo
seed4 clk_sdram -0.416 ns   1 endpoints  channel3 -> g_channel[2].return_fifo
seed3 clk_sdram -0.808 ns  27 endpoints  pool.g_queue[2] -> pool.g_queue[2]
             4.413  pool.g_queue[2].queue_mem.0.0/DOB10
             8.458  pool.g_queue[2].staged_TRELLIS_FF_Q_29/M
```

No seed meets every clock, so main is not a release. The transmit clock
fails on every finished seed in the framer's mean path, from the mean
entry flag through the entry pop, the word push and the slot fill into the
slot registers, ten LUT levels that the framer out of context already
showed below 200 MHz (runs/051). Sum mode has its own paths, but they
share these registers. The SDRAM clock fails on every finished seed. On
seeds 2 and 4 the path is channel 2's END intake into its FIFOs again: the
source flop sits in channel 2 although synthesis named it after channel 3,
and the read-idle flop of 895abae did not shorten it enough, so the return
FIFO's ready and the pop of the request FIFO's output pair stay in one
cycle. On seed 3 a read of the update pool's queue memory reaches its
staging register over 4 ns of wire. The channel-1 slot map path of run
050's seed 1 does not appear. The regions of the SDRAM channels grew by
two columns with the cell names (above), which may have moved the pool's
memories, and no run has separated that from the mode.

| Stage | Result |
|---|---|
| Short cases | 100 pass (9 in mean mode), `resume_behind_queued_batch` a listed miss (112.63 us) |
| Unit testbenches | 15 of 15 (new: `mean_divider`) |
| Model tests | 205 |
| Full-length cases | 7 sum-mode cases pass with release 1.1's figures; 3 mean-mode cases fail (below) |
| Line coverage | 98.4 % (4,751 of 4,829), every file at 90 % or more, lowest `fulton_emb_top` 94.4 % and `reg_errlog` 94.6 %, `out_mean_divider` 98.2 % |
| Gate level | `smoke` and `mixed_bags` pass |
| Four-state | 5 bags compared, 228,624 pin checks, no unknown; the planted unknown caught |
| Synthesis | 43,623 LUT4, 3,418 CCU2C, 47,085 FF, 198 DP16KD, 65 MULT18X18D, 435 TRELLIS_DPR16X4 |
| Output unit alone (`make unit-size`) | 5,610 LUT4 + 2 x 385 CCU2C = 6,380 against the base 5,831 of 2ec1d82: 555 LUT4 of growth, one distributed RAM, no EBR or multiplier |

| Case | Steady state (M/s) | Target | Worst latency (us) | BAG frame spacing |
|---|---|---|---|---|
| rated_mix | 81.86 | 72 | 98.7 | 26.7 transmit cycles |
| rated_mix_mean | 29.30 | 72 | 381.6 (limit 200) | 81.9 |
| one_row_full_mean | 29.62 | 72 | 396.2 | 81.0 |
| one_bag_full_mean | 42.69 | 72 | 280.2 | 81.8 |

```
RESULT rated_mix_mean FAIL a read of bag 19 waited more than 600 cycles
RESULT one_row_full_mean FAIL steady-state rate 29.62 M lookups/s below 72.00 (whole run 27.12)
RESULT one_bag_full_mean FAIL a read of bag 17 waited more than 600 cycles
7 passed, 3 failed
```

Every averaged bag of the three mean cases is exact. They fail the rate,
and two of them the testbench's 600-cycle bound on a waiting read, which
comes from the sum-mode drain of the vector FIFO. This run's Makefile had
no list of full-length misses, so `make full` reports the failure; since
5362b3f the three cases are listed misses in `tests/known_failures_full.txt`
(not rerun under the list).

Not run here: the Murphi models, the early-flag fault table (37 of 37 at
dbc818e, run by hand beside this run) and the planted faults (5 of 5, CI
at 8dae461).
