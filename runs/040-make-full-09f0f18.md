# Run 040: `make full` on the release commit

`make full` ran from a clean clone of commit 09f0f18 with an empty build
folder, and every stage passed (`make full: all stages passed`, 258 minutes
of wall time). The netlist is that of run 039 apart from
the SOURCEB_MODE parameter of the 64 engine multipliers (commit 935762b):
42,103 LUT4, 44,783 flip-flops, 196 block RAMs and 65 multipliers. Nothing
else ran on the clone during the run; on the same machine two seeds of
another netlist (run 041), the CI run and a few simulations ran beside it.

| Stage | Result |
|---|---|
| lint, model tests (163), unit testbenches (12 of 12), short cases (73 pass, `resume_after_retrain` a listed miss at 103.21 us), synthesis, pins (239 ports), pad enables (132 pads, 129 enable nets) and their four failing netlists | pass |
| full-length cases | 7 of 7 pass, rates below |
| place and route, seeds 2, 1, 3 and 4 | all four finished, below; summary passes |
| coverage | 97.9 % (4,511 of 4,609 counted lines), self-test passes |
| gate-level smoke | pass, every DQ pin of the four channels rose and fell, no contention |
| four-state run | 228,030 pin checks, no unknown; the planted unknown is caught |
| bitstream | packed from seed 2 (`ecppack --compress`, 1,723,870 bytes) |

| Case | Steady state (M/s) | Whole run (M/s) | Target | Worst latency (us) | Walk busy from the 2nd batch |
|---|---|---|---|---|---|
| rated_mix | 80.81 | 74.89 | 72 | 109.4 (limit 200) | 82.1 % |
| batch256 | 75.29 | 74.00 | 72 | 20.4 | 78.2 % |
| one_row_full | 81.79 | 65.41 | 72 | 215.9 | 79.5 % |
| one_bag_full | 79.87 | 76.19 | 72 | 104.4 | 82.6 % |
| zipf_dup16_full | 81.86 | 73.56 | 72 | 111.1 | 79.5 % |
| all_distinct_full | 28.14 | 26.71 | 18 | 306.3 | 29.3 % |

`update_stream_reset_resume` passes; serving resumed 102.8 us after
LINK_UP, after an SDRAM reset, to which the 100 us limit does not apply.
Every figure equals run 039's, as the cycles of the netlist are the same.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings | Pad routes |
|---|---|---|---|---|---|---|---|---|
| 2 | **95.84** | **139.98** | **163.80** | **163.32** | 97 min | pass, 0.059 ns | pass, 1218 paths | data at most 743 ps, enable 756 ps |
| 1 | **95.17** | **133.82** | **163.51** | **173.34** | 148 min | pass, 0.017 ns | pass, 1218 paths | the same |
| 3 | 85.91 | **138.08** | **171.88** | **173.76** | 189 min | pass, 0.017 ns | pass, 1218 paths | the same |
| 4 | 88.94 | **134.66** | **175.07** | **172.29** | 238 min | pass, 0.017 ns | pass, 1218 paths | the same |

All four seeds finished, and `pnr_summary.py --collect` passed: two of
four meet every clock, among them the committed seed. Seeds 2 and 1 give
the figures of run 039 to the last digit, and seed 2's placement picture is
the same file byte for byte (`runs/040-placement-seed2.png`), as the
netlists differ in one multiplier parameter only. Routing took longer than
in run 039 (83 and 146 minutes there), with up to six place-and-route runs
and the simulations of two branches sharing the machine.

```
pnr: 2 of 4 seeds meet every clock; committed seed meets
clk_core: target 90.00 MHz, 65867 endpoints, 10 failing, worst slack -0.529 ns (85.91 MHz)   seed 3
clk_core: target 90.00 MHz, 65865 endpoints, 14 failing, worst slack -0.133 ns (88.94 MHz)   seed 4
```

Seeds 3 and 4 miss the core clock in one place, the dedup bank's stage 4
(`g_channel[3].bank` on seed 3, `g_channel[0].bank` on seed 4). The path
runs from the stage 5 probe flag through the link queue's push, the follow
decision, the way select and the hit summary into the stage 5 group
register, ten LUT levels and 11.8 ns on seed 3. Every other core path meets
90 MHz on both. Taking the probe and follow terms into stage 4 a cycle
ahead is the next fix for this path; it was not tried here.

The crossing check of the release passes on all four seeds, and so does the
check of commit 1515151, which also stops on multipliers whose registers
sit on two clocks or off CLK0.

## Not run

The hold check still rests on the assumed 0.30 ns clock skew (README known
issue 2). Nothing was loaded into a device.
