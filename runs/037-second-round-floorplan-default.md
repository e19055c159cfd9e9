# Run 037: second round of path fixes, regions by default

The netlist of commit 24905d1 adds the second round of fixes to that of
run 036: the eye search's register writes on strobes set a cycle ahead,
the SDRAM column go flag registered with the return room folded in, the
segmenter's stall from four flags set as a record enters its last stage,
the end of scatter compared against an epoch copy, the update FIFO's block
RAM slices read through a register rank, and two input flops in each
channel for the shared stop and close requests. It has 41,962 LUT4 and
46,788 flip-flops before packing, and 196 block RAMs. The flow now places
with the unit regions unless `FLOORPLAN=0`, so seeds 1 to 4 ran with them
and seeds 1 and 3 without them for comparison, eight runs side by side.

| Seed | Regions | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings | Pad routes over limit |
|---|---|---|---|---|---|---|---|---|---|
| 1 | yes | 77.53 | 128.04 | **167.25** | 181.46 | 92 min | pass, 0.059 ns | pass | 1 (enable, 1376 ps) |
| 2 | yes | 83.07 | 120.67 | **156.15** | 173.31 | 64 min | pass, 0.059 ns | pass | 0 |
| 3 | yes | 77.98 | 120.51 | **163.48** | 178.44 | 57 min | pass, 0.059 ns | pass | 1 (enable, 1379 ps) |
| 4 | yes | **90.21** | **134.16** | **166.53** | **179.12** | 65 min | pass, 0.059 ns | pass | 1 (enable, 1399 ps) |
| 1 | no | 88.34 | 120.50 | 128.80 | 181.59 | 109 min | pass, 0.059 ns | pass | 0 |
| 3 | no | 89.11 | 129.23 | 134.54 | 173.40 | 71 min | pass, 0.017 ns | pass | 0 |

Seed 4 meets every clock, setup and hold, the first seed of any netlist
to do so. Its core margin is 0.026 ns (0.2 %), and one output-enable route
of channel 0 (1399 ps) is over the 1270 ps limit of the SDRAM write
budget. `make bitstream SEED=4` packs it (1.7 MB). No second seed meets
every clock, so the target of the committed seed and one other is not met.

The four seeds with regions finished in 57 to 92 minutes of routing. Their
summary still named seed 1 as the committed seed, because the flow listed
seed 1 first when the run started; the committed seed is seed 4 since
commit 744d854.

With regions the receive clock met on every seed, 6 to 17 MHz
above its target, and without them it missed by 15 and 21 MHz on seeds 3
and 1 in the parser. The core
and SDRAM clocks vary much more between seeds with regions than without:

```
seed 1  clk_core   -1.787 ns  reduction engines 6, 5, 4, 2 and 1, the same multiplier path
seed 2  clk_core   -0.927 ns  reduction engine 6 multiplier operand flop -> MULT18X18D -> product flop
seed 3  clk_core   -1.713 ns  reduction engine 5, the same path: 4.5 ns of route to the multiplier, 4.9 ns from it
seed 2  clk_sdram  -0.787 ns  pool -> pool queue 2, and channel 1 -> channel 1
seed 3  clk_sdram  -0.798 ns  channel 0 scheduler -> channel 0, 10 endpoints
seed 3  clk_core   -0.111 ns  dedup bank 3 (no regions)
seed 3  clk_rx     -0.766 ns  parser, 7 endpoints (no regions)
```

The reduction engines' multipliers sit in the multiplier rows (10, 34 and
58), and the side regions take part of those rows, so on seeds 2 and 3
the placer left an engine's operand and product flops far from its
multipliers. The multipliers use neither their input nor their output
registers; taking the operand and product flops into the MULT18X18D would
remove both routes. That change, and the SDRAM channel paths that are left
(the scheduler's command decision and the pool queue heads), are the next
fixes. Whether the regions stay the default is decided by them: they meet
the receive clock everywhere, and without them the parser still misses.

The picture of seed 4 with its regions drawn was
`runs/037-placement-seed4.png`, replaced by that of run 039 seed 2.

The netlist synthesized at commit f6d82d7, after the simulation-only fix
below, has the same cells, cell names and parameters as that of 24905d1.

The full-length cases, the gate-level smoke test, the four-state run and
line coverage ran on this netlist's RTL beside the seeds:

| Check | Result | Commit |
|---|---|---|
| Full-length cases | 7 of 7 pass; rated mix 80.81 M lookups/s steady (walk busy 82.1 %), 256-lookup batches 75.29, one row 81.79, one bag 79.87, Zipf 16 81.86, all distinct 28.14; latency 109.4 us; update stream resumed 102.8 us after LINK_UP | 24905d1 |
| Short cases | 70 of 71 pass, `resume_after_retrain` listed (103.21 us) | 24905d1 |
| Gate-level smoke test | pass | 24905d1 |
| Four-state run | first failed to elaborate: a simulation-only check of the eye search compared two unpacked arrays, which Icarus cannot; fixed in 3ed9ed6, then 228,030 pin checks, no unknown, planted unknown caught | 3ed9ed6 |
| Line coverage | 97.8 % (4393 of 4493 counted lines) | f6d82d7 |
