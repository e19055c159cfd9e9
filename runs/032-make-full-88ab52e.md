# Run 032: `make full` on the netlist with lane training and the DQ I/O cells

`make full` ran from a clean clone of commit 88ab52e with an empty build
folder. Against run 029 its netlist adds the per-lane eye search of the
receiver (42,082 LUT4 and 46,877 flip-flops in all, 196 block RAMs), the
DQ pads as instantiated I/O cells with their release flops, and the release
from the scheduler's own flop (run 030). A first run of the same RTL at
commit 594b9c8 (run 031) was stopped after placement, so that this one
could run from a clean checkout.

| Stage | Result |
|---|---|
| lint, model tests (157), unit testbenches (12 of 12), short cases (69 pass, `resume_after_retrain` a listed miss at 103.21 us), synthesis, pins, pad enables and their failing cases | pass |
| full-length cases | 7 of 7 pass, rates as in the table below |
| coverage | 97.8 % (4244 of 4338 counted lines), self-test passes |
| gate-level smoke | pass, all 32 DQ pins of every channel rose and fell, no contention |
| four-state run | did not build: Icarus takes no unpacked array parameter, which the link model's lane lags had become |
| place and route, seeds 1 to 4 | no seed meets every clock; `make full` stopped here |
| bitstream | not reached; `flow/bitstream.sh 1` run by hand packs seed 1 (1.7 MB) |

| Case | Steady state (M/s) | Whole run (M/s) | Target | Worst latency (us) | Walk busy from the 2nd batch |
|---|---|---|---|---|---|
| rated_mix | 80.80 | 74.88 | 72 | 109.4 (limit 200) | 82.1 % |
| batch256 | 75.29 | 74.00 | 72 | 20.4 | 78.2 % |
| one_row_full | 81.79 | 65.41 | 72 | 215.9 | 79.5 % |
| one_bag_full | 79.87 | 76.19 | 72 | 104.4 | 82.6 % |
| zipf_dup16_full | 81.86 | 73.56 | 72 | 111.1 | 79.5 % |
| all_distinct_full | 28.14 | 26.71 | 18 | 306.3 | 29.3 % |

`update_stream_reset_resume` passes and resumes serving 102.8 us after
LINK_UP (164.6 us in run 028); the eye search of the retrain now runs
before LINK_UP.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Pad routes |
|---|---|---|---|---|---|---|---|
| 1 | 74.60 | 124.32 | 139.06 | 181.82 | 63 min | pass | all within limit |
| 2 | 70.46 | 118.85 | 137.93 | 179.76 | 81 min | pass | all within limit |
| 3 | 77.00 | **138.60** | 136.00 | 174.09 | 49 min | pass | all within limit |
| 4 | 73.19 | 125.02 | 125.57 | 178.16 | 86 min | pass | all within limit |

Seed 3 meets the SDRAM clock for the first time (138.60 MHz), and the SDRAM
write routes are within their limits on all four seeds: the release path
to T is 184 to 1166 ps against 1270 ps, where run 029 had 21 to 42 enable
paths up to 1645 ps.

```
channel  data to pad (ps)  enable to pad (ps)  pad to IDDRX1F (ps)  IDDRX1F to re-time (ps)  over limit
      0       563 to 1029          184 to 985             50 to 50              558 to 1020  0
check_pad_routes: every write path within its limit (1500 ps for data, 1270 ps for the enable)
```

The core clock fell from 88 to 98 MHz in run 029 to 70 to 77 MHz. The two
new worst groups come from this netlist:

```
seed 2  -3.081 ns  registers -> registers.slave        read mux, now with RX_EYE, 10 levels, 3.2 ns of route
seed 2  -2.514 ns  g_channel[2].bank -> record_stage   segmenter advance into the enables of the record stage's 50 bits
```

The register read mux grew with the eight RX_EYE registers, and the
segmenter's advance, already near its limit in run 029 (-0.204 ns), now
reaches the record stage across a wider core. Commit 2c9221d decodes the
read address and picks the wide register groups into flops a cycle ahead of
the mux, and makes the record stage a pointer pair, whose read reaches only
its pointers (run 034). The receive clock misses by 0.4 to 1.6 ns, in the
parser as before and now also from the lanes' delay-control flops into the
eye search's per-lane flags in the aligner (seed 2: 32 endpoints at
-0.583 ns).

The crossing check failed on every seed with the list of 88ab52e, because
the read capture crossing named the DQ pads by their old tristate cell
names (`no path matches`, 128 paths not in the list). With the pattern of
the I/O cells added (commit 2c9221d) it passes on all four seeds, 1216
crossing paths in 71 listed crossings; the 137 paths more than run 029 are
the lane eyes, which now share the expected-update-number handshake.

The four-state run was fixed in commit 21a04e7 (the lane lags as a packed
vector, and an explicit cast on two of the aligner's state choices, which
synthesize to the same netlist cell for cell) and then passed, 228,030 pin
checks and no unknown, with the planted unknown caught.
