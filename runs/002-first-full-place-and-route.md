# Run 002: first place and route of the whole design

The first place and route ran on a netlist synthesized before the SDRAM
channels, the update pool and the receiver were fully wired into the top
level (their new handshake ports were still open), so it is a trial of the
floorplan and the clocks rather than a sign-off figure. Command, with the
committed LPF and seed 1:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json fulton_emb_top.json \
  --lpf constraints/fulton_emb.lpf --placer static --seed 1
```

Placement took about 11 minutes and routing about 30 minutes. The router
started with 100,000 overused wires and converged.

```
Info: 	          TRELLIS_IO:     239/    365    65%
Info: 	              DP16KD:     180/    208    86%
Info: 	          MULT18X18D:      65/    156    41%
Info: 	          TRELLIS_FF:   36056/  83640    43%
Info: 	        TRELLIS_COMB:   40253/  83640    48%
ERROR: Max frequency for clock '$glbnet$clk_tx': 145.48 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock '$glbnet$clk_rx': 125.38 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock '$glbnet$clk_core': 80.36 MHz (FAIL at 90.00 MHz)
ERROR: Max frequency for clock '$glbnet$clk_sdram': 105.81 MHz (FAIL at 133.33 MHz)
```

## Causes read from the critical paths

| Clock | Path | Cause |
|---|---|---|
| clk_tx | reset synchronizer to every ODDRX2F RST | one reset net to 13 pad cells, 3.6 and 2.6 ns of routing |
| clk_sdram | update FIFO block RAM output into the update pool | 4.3 ns clock-to-output of an unregistered block RAM read, then five levels of logic |
| clk_rx | receiver parser link-down cause | six levels and 4.4 ns of routing, though the same logic met 205 MHz alone |
| clk_core | segmenter and scatter control into a dedup bank's block RAM read enable | ten levels across three units, then one 4.1 ns net fanning out to 16 block RAMs |

## Fixes put into the next run

Every crossing FIFO read in the core or SDRAM domain now has a registered
two-entry output stage, so no block RAM output and no reader's ready logic
meets the other side's logic in the same cycle. The transmit gearing cells
take no reset. The core path into the dedup bank's read enable and the
receiver's parser path are not changed yet.

Not checked in this run: hold time (nextpnr 0.11 does not report it), the
placement picture, and the final netlist.
