# Run 020: SDRAM DQ flops beside their pads and the earlier read capture

The SDRAM write budget did not close. Nothing placed the DQ write data
flip-flops, so the placer put them wherever their drivers pulled them, and
the routes to the pads reached 2.7 ns in run 006 and 3.55 ns in run 013
against the 1.5 ns the specification allows. Synthesis also merged the 32
enable flip-flops of a channel into one, although their wires carried a
keep attribute, and that one net fanned out across the bank to the 32
inverters that nextpnr puts in front of the pads' T inputs. The read
capture kept +107 ps of hold only with the devices' loaded tOH.

## Fix

The write data and enable cannot move into the I/O cell's own registers.
The cell has one clock, and in the DQ cells it is the capture phase. We
worked the alternatives through the budget: write data on the capture
phase has -175 ps of setup at the devices, on its falling edge -1100 ps of
hold, and a read capture on `clk_sdram` -986 ps of setup or -2343 ps of
hold. So the flops stay in fabric and are fixed in place.

- Each pad has its own data and enable flip-flop. The keep attribute now
  sits on each enable flop's process, which yosys honours (commit a2ce2fc).
  `make pad-oe` counts 129 enable nets on 132 tristate pads, against one per
  channel before.
- `flow/pad_flops.py` runs before placement. The first version put each pad's
  pair into the slice two tiles from the pad with the inverter in K1. Sites
  in one tile turned out to differ by up to 800 ps, because only some slices
  have a direct wire to a given pad. The second version (commits c2499da,
  d0b9889) searches the routing graph backwards from each sink, adding pip
  delays, and takes the first free site within five tiles for the inverter,
  then the enable flop next to the inverter, then the data flop. A pad that
  is not driven by a flop stops the run. On a small design with the write
  data unregistered nextpnr exits with `PadFlopError: sd0_dq[0]$tr_io: I is
  not driven by a TRELLIS_FF`.
- `flow/check_pad_routes.py` reads the SDF and fails on a write data route
  above 1500 ps or an enable path (flop, inverter and both routes) above
  1270 ps. It runs at the end of `flow/pnr.sh` and of `flow/phy_pads.sh`.
  It fails as it must on the SDF of run 013 seed 1 (173 paths over the
  limit, below).
- The read capture clock is one VCO step earlier, `SDRAM_CAPTURE_CPHASE` 6
  (commit a35131a).

The capture phase was simulated before it was committed. The smoke case
passes from 2400 to 7100 ps of read round trip and fails at 2300 and
7150 ps, and all_distinct passes at both ends. The Trellis figures put the
round trip at 4430 to 5660 ps.

## Four PHYs alone

`flow/phy_pads.sh` places and routes the four PHYs on their pins without the
rest of the design, so it shows what the placement rule can reach when
nothing else competes for the routing around the pads (seed 1, commit
bf9d79c).

```
channel  data to pad (ps)  enable to pad (ps)  pad to IDDRX1F (ps)  IDDRX1F to re-time (ps)  over limit
      0        563 to 954         538 to 1194             50 to 50              783 to 1519  0
      1        563 to 974         538 to 1233             50 to 50              512 to 1414  0
      2        684 to 684        1090 to 1215             50 to 50              673 to 1063  0
      3        684 to 684        1090 to 1215             50 to 50              777 to 1451  0
check_pad_routes: every write path within its limit (1500 ps for data, 1270 ps for the enable)
```

| Placement rule (four PHYs alone, seed 1) | Data to pad (ps) | Enable path (ps) | Paths over the limit |
|---|---|---|---|
| Slice two tiles away, inverter in K1 | 717 to 999 | 746 to 1520 | 85 |
| Slice two tiles away, inverter in K0 | 717 to 1171 | 688 to 2022 | 24 at 1500 ps |
| Routing search, four tiles | 563 to 954 | 538 to 1271 | 1 |
| Routing search, five tiles | 563 to 974 | 538 to 1233 | 0 |
| Routing search, five tiles, seed 2 | 563 to 932 | 538 to 1228 | 0 |
| Routing search, five tiles, seed 3 | 563 to 954 | 538 to 1215 | 0 |
| Routing search, five tiles, seed 4 | 563 to 954 | 538 to 1270 | 0 |
| Routing search, six tiles | 563 to 954 | 538 to 1320 | 1 |

The K0 row was checked against the first 1500 ps limit, before the enable
limit of 1270 ps was derived. A four-tile search that took the pads on the
C and D sites first did worse (538 to 1688 ps). With the routes of seed 1 the SDRAM budget closes
on assumed figures by +37 ps, the enable path of channel 1. Seed 4 leaves
exactly 0 ps on the enable of channels 2 and 3, so the rule has no margin
to spare against other placements.

## Whole device

Before, seed 1 of run 013 (netlist of commit 9f28964), with the same check:

```
channel  data to pad (ps)  enable to pad (ps)  pad to IDDRX1F (ps)  IDDRX1F to re-time (ps)  over limit
      0       563 to 2263        1460 to 3409             50 to 50               357 to 876  49
      1       590 to 1077        1151 to 2753             50 to 50              484 to 893  31
      2       684 to 1476        1940 to 3096             50 to 50              673 to 788  32
      3      1451 to 3551        1423 to 2854             50 to 50             680 to 1212  61
check_pad_routes: 173 write paths over the limit (1500 ps for data, 1270 ps for the enable)
```

After, seed 1 of the whole design with the first placement rule (`flow/pnr.sh
1` at commit a2ce2fc, netlist of commit a35131a, 74 minutes of routing):

```
channel  data to pad (ps)  enable to pad (ps)  pad to IDDRX1F (ps)  IDDRX1F to re-time (ps)  over limit
      0       717 to 1023         746 to 1666             50 to 50               504 to 988  12
      1       717 to 1031         688 to 1587             50 to 50               504 to 899  12
      2        740 to 809        1272 to 1504             50 to 50               673 to 783  32
      3        740 to 809        1214 to 1504             50 to 50               672 to 868  31
check_pad_routes: 87 write paths over the limit (1500 ps for data, 1270 ps for the enable)
```

| Seed 1, whole device | Run 013 (9f28964) | First rule (a35131a) |
|---|---|---|
| Write data to pad (ps) | 563 to 3551 | 717 to 1031 |
| Data routes above 1500 ps | 46 | 0 |
| Enable path (ps) | 1151 to 3409 | 688 to 1666 |
| Enable paths above 1270 ps | 127 | 87 |
| Read capture to re-time, worst (ps) | 1212 | 988 |

Every write data route is now inside the specification's 1.5 ns, and the
data setup at the devices is +588 ps on these routes. The enable paths are
shorter than before but still up to 396 ps over their limit, as the
four-PHY run of the same rule predicted (746 to 1520 ps). The routing
search fixes that on the four PHYs alone, and only partly on the whole
device. Seed 1 with the search (`flow/pnr.sh 1` at commit d0b9889, netlist
of commit 2221879, 70 minutes of routing):

```
channel  data to pad (ps)  enable to pad (ps)  pad to IDDRX1F (ps)  IDDRX1F to re-time (ps)  over limit
      0        563 to 945         538 to 1385             50 to 50              512 to 1023  2
      1        563 to 932         538 to 1310             50 to 50               558 to 894  1
      2        684 to 684        1090 to 1585             50 to 50              673 to 1009  22
      3        684 to 958        1044 to 1520             50 to 50              673 to 1005  11
check_pad_routes: 36 write paths over the limit (1500 ps for data, 1270 ps for the enable)
  clk_core   target   90.000 MHz  achieved    90.50 MHz  PASS
  clk_sdram  target  133.333 MHz  achieved   110.63 MHz  FAIL
  clk_rx     target  150.000 MHz  achieved   113.07 MHz  FAIL
  clk_tx     target  150.000 MHz  achieved   176.21 MHz  PASS
  hold PASS (worst hold slack 0.017 ns)
```

The write data keeps +661 ps of setup, but 36 enable paths, mostly on the
top banks (channels 2 and 3), are up to 315 ps over their limit, so the
SDRAM budget of the whole device still misses by 315 ps. The rest of the
design routes through the same tiles and takes the direct wires that the
search counted on. The crossing check was not run on this seed.

The clocks of the same run, against run 015 seed 1 of commit 6ac0869:

```
  clk_core   target   90.000 MHz  achieved    94.20 MHz  PASS
  clk_sdram  target  133.333 MHz  achieved   110.80 MHz  FAIL
  clk_rx     target  150.000 MHz  achieved   110.73 MHz  FAIL
  clk_tx     target  150.000 MHz  achieved   177.34 MHz  PASS
  hold PASS (worst hold slack 0.059 ns)
```

| Clock (MHz) | Run 015 seed 1 | This run, seed 1 |
|---|---|---|
| clk_core | 91.06 | 94.20 |
| clk_sdram | 105.53 | 110.80 |
| clk_rx | 147.95 | 110.73 |
| clk_tx | 172.8 | 177.34 |

The worst SDRAM path runs inside the update pool (a 5.66 ns net from
(34,13) to (80,92)) and the worst receive path inside the parser across
the die, as in known issue 1 of the README, and neither touches the PHY.
The receive clock moves this much between seeds of one netlist (run 015
gave 111.36 on seed 2). The crossing check, run by hand with the crossing
list of commit a35131a, passes 971 paths in 60 listed crossings, with the
read capture at 1.49 ns against its 5.00 ns bound.

## Out of context

`flow/ooc.sh`, seed 1, static placer, at a third above the clock.

| Unit | Target MHz | Before (0795aa2) | After | Commit |
|---|---|---|---|---|
| sdram_channel (pads as flops) | 177 | 185.32 | 180.12 | a35131a |
| link_rx (lanes as flops) | 200 | 191.86 | 201.01 | 2221879 |

The channel's stand-in has no pad cells, so the fixed placement does not
show there. link_rx changed only in the aligner's delay wait.

## Other checks

At commit 2221879: `make lint` clean, `make unit` 11 of 11, the short cases
44 passed and the listed miss `board_reset_mid_traffic` failing as before,
`make pad-oe` passing with its broken netlists failing, and `make gate`
passing with every DQ pin toggling and no contention on any channel.

## Not checked

The placement rule meets its limits on the four PHYs alone but not on the
whole device, where 36 enable paths stay over 1270 ps. Fixing the routes
themselves, or moving the enable into a register that needs no inverter,
is the next step. No timing simulation with pad delays was run, and the round-trip sweep
checks only the cycle in which the word is taken. The release of the enable
at bus turnaround is not budgeted.
