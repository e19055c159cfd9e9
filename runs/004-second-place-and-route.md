# Run 004: place and route of the integrated design

The second run used the netlist synthesized at commit 829d329, with every
unit wired into the top level and the fixes from run 002 in. Seed 1, static
placer, committed LPF.

```
Info: Max frequency for clock '$glbnet$clk_tx': 174.89 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock '$glbnet$clk_rx': 115.35 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock '$glbnet$clk_core': 59.51 MHz (FAIL at 90.00 MHz)
ERROR: Max frequency for clock '$glbnet$clk_sdram': 94.78 MHz (FAIL at 133.33 MHz)
ERROR: TERMINATION is not supported with Vcc = 3V3 (on PIO sd1_dq[27]$tr_io)
```

| Clock | Run 002 | Run 004 | Target |
|---|---|---|---|
| clk_core | 80.4 | 59.5 | 90.0 |
| clk_sdram | 105.8 | 94.8 | 133.3 |
| clk_rx | 125.4 | 115.4 | 150.0 |
| clk_tx | 145.5 | 174.9 | 150.0 |

The transmit clock now meets its target, because the gearing cells no
longer take a reset. The other three got worse once the full SDRAM and
receive logic was wired in. Their critical paths, read from the log:

- clk_core (16.8 ns, 14.3 ns of it routing): the segmenter's dispatch
  decision, which depends on every bank's ready and on the flush state,
  drives the clock enable of the record FIFO's output register next to the
  receiver at the far right of the device.
- clk_sdram (10.6 ns): one reset synchronizer output, which synthesis had
  shared among all four return FIFOs, gates the write ready of each and
  reaches across the device (3.6 ns), then the channel's request accept
  logic into the request FIFO's output register.
- clk_rx (8.7 ns, 7.6 ns routing): the new link-up counters in the receiver
  took the update FIFO's push directly, across the device and back.

The bitstream writer also refused `TERMINATION=OFF` on the 3.3 V DQ pins,
so no bitstream was written.

## Fixes put into the next run (commit 8fa1819)

A registered two-entry stage now sits between the record FIFO and the
segmenter and between the segmenter and each dedup bank (a bank with a
command waiting in its stage is not reported idle). Every crossing FIFO
enables its write side from its own flop, kept out of synthesis sharing.
The receiver registers the handshakes its link-up counters snoop. The DQ
pins lost their TERMINATION attribute.

Not checked: hold time (nextpnr 0.11 does not report it).
