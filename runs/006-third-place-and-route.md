# Run 006: place and route at commit 8fa1819, four seeds

The netlist synthesized at commit 8fa1819 was placed and routed with seeds 1
to 4 side by side (`make pnr-seeds`), static placer, committed LPF. Seeds 1,
2 and 4 finished in 50 to 60 minutes each. Seed 3 still had 44,000 overused
wires after 37 minutes of routing and was stopped to free the machine, so it
is not reported.

| Clock | Target | Run 004 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90.0 | 59.5 | 83.3 | 82.9 | 75.7 |
| clk_sdram | 133.3 | 94.8 | 94.7 | 85.8 | 87.3 |
| clk_rx | 150.0 | 115.4 | 147.5 | 131.5 | 124.1 |
| clk_tx | 150.0 | 174.9 | 161.3 | 161.1 | 159.4 |
| qspi_sck | 25.0 | 113.3 | 116.4 | 119.6 | 111.2 |

```
Info: 	          TRELLIS_IO:     239/    365    65%
Info: 	              DP16KD:     187/    208    89%
Info: 	          MULT18X18D:      65/    156    41%
Info: 	          TRELLIS_FF:   41494/  83640    49%
Info: 	        TRELLIS_COMB:   44995/  83640    53%
```

The registered stages of commit 8fa1819 took the core clock from 59.5 to
83.3 MHz and the receive clock from 115.4 to 147.5 MHz. The configuration of
seed 1 was written and `ecppack --compress` packed it into a 1.57 MB
bitstream (not committed).

Remaining critical paths (seed 1):

- clk_core, 12.0 ns, twelve levels: the segmenter's allocation pointer
  through the scatter's accept logic into a reference-store block RAM enable.
- clk_sdram, 10.6 ns: the update pool's start-update logic into the flush's
  update-path-idle flag, added for the service flush in the same commit.
- clk_rx, 6.78 ns against 6.67: the receive reset synchronizer, used as data
  by the lane aligner and by the reset crossing to the core, one LUT and a
  long net.

The placement picture (`runs/006-placement-seed1.png`, blue logic, orange
block RAM, red multipliers, green I/O) shows the logic spread over the whole
die. The four SDRAM channels sit on the left and top banks and the links on
the right, so the update and request paths cross the device.

Not done: a further run with fixes for these three paths, hold-time
analysis, and a finished seed 3. The netlist of this run also had
the SDRAM DQ output enables stuck on (see below), which does not change these
paths.

## Stuck DQ enable found by the gate-level smoke test

The first gate-level smoke test passed, but the netlist showed all 128 SDRAM
DQ tristate enables tied to 1: the PHY instantiated BB, and reading yosys'
cell library as ordinary modules elaborated BB from its simulation model. The
two-state simulator let the SDRAM's read data through regardless. The PHY now
uses a plain tristate assignment, which synthesis maps to the pad's own
enable (checked on the PHY alone: 32 tristate buffers with a live enable).
