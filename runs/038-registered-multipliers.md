# Run 038: the reduction engines' products in the multipliers' registers

The netlist of commit 15f6ccb differs from that of run 037 in one unit. Each
lane of a reduction engine now forms its product in a MULT18X18D whose input
registers hold stage B and whose output register holds stage C, cleared by
a synchronous reset on readout reads. Run 037 had lost up to 1.8 ns on
three seeds in the routes from operand flops to the multiplier rows and
back. The netlist has 41,981 LUT4 and 44,556 flip-flops (2,232 fewer, now
inside the multipliers), 196 block RAMs and 65 multipliers. Out of context
the engine went from 155.5 to 178.2 MHz. Seeds 4, 1, 2 and 3 ran with the
floorplan regions, four side by side, while the round of fixes below was
written and tested.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings | Pad routes |
|---|---|---|---|---|---|---|---|---|
| 1 | 85.33 | 129.92 | **167.50** | **178.95** | 142 min | pass, 0.017 ns | pass | within limits |
| 2 | **94.07** | 128.37 | **164.80** | **178.89** | 132 min | pass, 0.017 ns | pass | within limits |
| 3 | 88.50 | **140.98** | **156.03** | **172.47** | 203 min | pass, 0.017 ns | pass | within limits |
| 4 | **93.97** | **135.98** | **152.60** | **166.22** | 195 min | pass, 0.059 ns | pass | within limits |

Seed 4 meets every clock, with 4.4 % of margin on the core clock (0.2 %
in run 037) and 2 % on the SDRAM clock. No reduction engine path is left
among the failing endpoints of any seed: the core clock of seeds 1 to 3
rose from 77.53, 83.07 and 77.98 to 85.33, 94.07 and 88.50 MHz, and what
fails on seeds 1 and 3 is the segmenter:

```
seed 1  clk_core   -0.608 ns   3 endpoints  segmenter -> segmenter (advance -> update_we -> clear_we -> slot_free -> alloc_ptr)
seed 1  clk_core   -0.018 ns   6 endpoints  segmenter -> registers
seed 1  clk_sdram  -0.197 ns   1 endpoint   channel1.scheduler -> channel1.scheduler
seed 2  clk_sdram  -0.290 ns   6 endpoints  channel0 close_far -> scheduler command decision -> busy flags
seed 3  clk_core   -0.188 ns   1 endpoint   segmenter -> segmenter
```

Those are the paths that the round of fixes merged beside the run had
already taken on: the segmenter's stall now meets the clear and free flags
in their last gate, and the scheduler's closing and bank flags are set a
cycle ahead (commits 7142d60 and 5ac7e92). That round's netlist runs as
`make full` in run 039.

The post-route checks of every seed first stopped. nextpnr puts the two
multipliers of a DSP block on one clock, enable and reset, so the scatter's
unregistered multiplier, placed beside an engine's, had its CLK0 wired to
the core clock and its RST0 to that engine's readout flag. The hold check,
the endpoint list and the crossing check took it for a registered
multiplier with no timing and stopped (`cannot check`). Commit 0efb3a0
makes the hold check stop only on a clocked multiplier with neither setup
and hold checks nor data arcs in the SDF, and leaves an unregistered
multiplier's control pins out of the crossing check's arcs. The figures
above come from the fixed checks, run by hand on the routed files. No
bitstream was packed from this run; run 039 followed with the next netlist.

Routing took 132 to 203 minutes, against 57 to 92 minutes in run 037,
with this run's four seeds, one trial seed of the pad-route binding and
the simulations of five branches sharing the machine.

What did not run: the full-length cases, coverage, gate-level and
four-state runs on this netlist (they run in run 039 on the next one), and
no placement picture is kept from this run.
