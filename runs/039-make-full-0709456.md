# Run 039: `make full` on the netlist with the third round of path fixes

`make full` ran from a clean clone of commit 0709456 with an empty build
folder. Against run 038 the netlist adds the third round of fixes: the
dedup bank's close acceptance registered per buffer a cycle ahead (the
summary enables two LUTs after flops), the SDRAM scheduler's closing,
power-up and bank flags a cycle ahead, the update pool's drain flags a
cycle ahead and a stage between each queue's block RAM and its head, the
segmenter's stall entering the clear and free flags last, the output
unit's read-limit compare in a flop, and the receiver's record overrun
rule. The DQ write paths are bound before routing (`flow/pad_routes.py`).
The netlist has 42,103 LUT4 and 44,783 flip-flops, 196 block RAMs and 65
multipliers.

Two fixes to the post-route checks landed while the seeds were routing,
and the clone was moved forward to them by fast-forward (54fa354, then
832fd92). They change the hold and crossing checks, the crossing probe's
list and the CI stage list, nothing that synthesis or placement reads. Seed 2
finished before the second fix, so its crossing check, endpoint list and
summary were run again by hand with the fixed scripts on its routed files.

| Stage | Result |
|---|---|
| lint, model tests (163), unit testbenches (12 of 12), short cases (73 pass, `resume_after_retrain` a listed miss at 103.21 us), synthesis, pins, pad enables and their failing cases | pass |
| full-length cases | 7 of 7 pass, rates in the table below |
| coverage | 97.9 % (4,511 of 4,609 counted lines), self-test passes |
| gate-level smoke | pass |
| four-state run | 228,030 pin checks, no unknown; the planted unknown is caught |
| place and route, seeds 4, 1, 2 and 3 | see below |
| bitstream | not reached; packed by hand after a fix (below) |

| Case | Steady state (M/s) | Whole run (M/s) | Target | Worst latency (us) | Walk busy from the 2nd batch |
|---|---|---|---|---|---|
| rated_mix | 80.81 | 74.89 | 72 | 109.4 (limit 200) | 82.1 % |
| batch256 | 75.29 | 74.00 | 72 | 20.4 | 78.2 % |
| one_row_full | 81.79 | 65.41 | 72 | 215.9 | 79.5 % |
| one_bag_full | 79.87 | 76.19 | 72 | 104.4 | 82.6 % |
| zipf_dup16_full | 81.86 | 73.56 | 72 | 111.1 | 79.5 % |
| all_distinct_full | 28.14 | 26.71 | 18 | 306.3 | 29.3 % |

`update_stream_reset_resume` passes and resumes serving 102.8 us after
LINK_UP. The rates are those of run 037: none of the fixes moves a cycle of
the walk.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings | Pad routes |
|---|---|---|---|---|---|---|---|---|
| 2 | **95.84** | **139.98** | **163.80** | **163.32** | 83 min | pass, 0.059 ns | pass, 1218 paths | data at most 743 ps, enable 756 ps |
| 1 | **95.17** | **133.82** | **163.51** | **173.34** | 146 min | pass, 0.017 ns | pass, 1218 paths | data at most 743 ps, enable 756 ps |
| 3 | still routing after about 150 min, about 10,000 overused wires left | | | | | | | |
| 4 | still routing after about 150 min, about 21,000 overused wires left | | | | | | | |

Seeds 2 and 1 meet every clock, setup and hold, the first two seeds of one
netlist to do so. Seed 2 has 6.5 % of margin on the core clock, 5.0 % on
the SDRAM clock and about 9 % on both links; seed 1 has 5.7 % on the core
clock and 0.4 % on the SDRAM clock. Seed 2's endpoints:

```
clk_core: target 90.00 MHz, 65871 endpoints, 0 failing, worst slack 0.677 ns (95.84 MHz)
clk_rx: target 150.00 MHz, 12807 endpoints, 0 failing, worst slack 0.562 ns (163.80 MHz)
clk_sdram: target 133.33 MHz, 23095 endpoints, 0 failing, worst slack 0.356 ns (139.98 MHz)
clk_tx: target 150.00 MHz, 3416 endpoints, 0 failing, worst slack 0.544 ns (163.32 MHz)
```

Seeds 3 and 4 had not finished when the status had to be written, and
their figures are missing. The three slower seeds routed beside the last
seeds of run 038 for their first 90 minutes and alone after that.

Every DQ write path was bound before routing. On seeds 2 and 1 the routed
write delays are at most 743 ps from data flop to pad and 756 ps from
release flop to pad, the figures of the bound paths, where run 037 had
enable routes up to 1399 ps. A trial of the binding on run 037's netlist, seed 4, was stopped
after 225 minutes of routing with about 4,000 overused wires left, so the
binding is not shown to route faster or slower.

The committed seed is now seed 2 (`SEED ?= 2`, and `make pnr-seeds` runs
seeds 2, 1, 3 and 4). Its placement picture with the regions drawn is
`runs/040-placement-seed2.png` (run 040 gives the same picture).

## Checks fixed during the run

Seed 2's post-route checks first stopped: nextpnr routes the spare clock
pins that commit 2fa7d04 ties low, CLK1 to CLK3, from the constant net,
and the hold check and the crossing check took them for clocks of
registers with no timing. Commit 832fd92 lets the hold check stop only
on a multiplier with neither setup and hold checks nor data arcs, and the
crossing check time a multiplier registered on CLK0 whatever its spare
clock pins carry. The same checks, run again on seed 2's files, pass. Seed 1 finished
after the fix and ran the fixed checks itself.

## Bitstream

The bitstream stage of `make full` runs only once the seeds stage passes,
which needs the committed seed and one other to meet every clock, so it
did not run. Packed by hand, seed 2's
configuration stopped `ecppack`:

```
terminate called after throwing an instance of 'std::runtime_error'
  what():  config enum MULT18_5.SOURCEB_MODE matched in no tilegroup tiles
```

The engine multipliers set SOURCEB_MODE to B_INPUT, a value the Trellis
database lacks. With the 64 SOURCEB_MODE lines left out of the
configuration, which gives the default, B_SHIFT, `ecppack` packs it (1.7
MB). Commit 935762b drops the parameter from the RTL; the netlist
synthesized there differs from 0709456's in that parameter only, and with
seed 2 it places all 98,322 cells on the same sites as this run (placement
run with `--no-route` and compared cell by cell). Its routing was not run
again.

## Not run or not finished

Seeds 1, 3 and 4 (above). `make full` had not reached its end when the
record was written, and its bitstream stage would not run without seeds 3
and 4, so the run has no closing line.
