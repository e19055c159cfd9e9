# Run 062: place and route of 98807e2 beside the repair work, stopped

`make pnr-seeds` ran on a clean clone of main at 98807e2 with an empty
build folder and `PNR_LIMIT_MIN=110`, to learn before the repairs whether
the scatter's finish from a flop (d298f45) removes the core's drain family
of run 059. It ran while the simulations and out-of-context runs of the repairs
shared the machine, at a load of 17 to 19 on 15 cores.

Synthesis took 15 minutes and placement 10. The placer's estimates were
core 75.56, 82.67, 82.52 and 81.55 MHz on seeds 1 to 4, in line with
earlier runs. Routing was stopped by hand after 54 minutes, because at its
pace it would not have finished within its limit and it was slowing the
simulations of the repairs.

| Seed | Router time when stopped | Arcs still queued |
|---|---|---|
| 1 | 53.8 min | 81,767 |
| 2 (committed) | 53.9 min | 125,280 |
| 3 | 55.5 min | 123,306 |
| 4 | 53.3 min | 78,134 |

No clock of 98807e2 is known, and whether the scatter's finish from a flop
removes the drain family is still open. The next place and route (run 064)
runs on the repaired design with the machine otherwise quiet.
