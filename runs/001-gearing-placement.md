# Run 001: gearing clocks on the committed pins

A small test design (the clock module, eight IDDRX2F receive lanes with
DELAYF, twelve ODDRX2F transmit lanes and the transmit clock) was placed on
the committed LPF to find out early whether the clock plan fits the device.
It was built by hand in a scratch build folder and is not part of the flow.

## First attempt

```
Info: Promoted 'clk_tx_edge' to bank 3 ECLK0.
Info: Promoted 'clk_rx_edge' to bank 2 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

The right side has one CLKDIVF for each edge-clock index, shared by banks 2
and 3. Both links took index 0, so the second divider request could not be
routed. Each link alone placed and routed.

## Fix

The transmit PLL was moved to the lower-left corner and its output is taken
through an ECLKBRIDGECS. The packer then promotes the transmit edge clock to
index 1 of bank 3, which reaches the second divider. The core PLL moved to the
lower-right corner to free the lower-left one.

```
Info: Promoted 'clk_rx_edge' to bank 2 ECLK0.
Info: Promoted 'clk_tx_edge' to bank 3 ECLK1.
```

## Second finding

With routing done, the bitstream writer stopped on
`Assertion failure: unknown IO type, unable to determine VccIO`. The LPF used
`IO_TYPE=LVDS25`, which is not an ECP5 standard name. True LVDS on ECP5 is
`IO_TYPE=LVDS` (2.5 V banks). After the change the test design packed into a
bitstream with ecppack.

| Attempt | Result |
|---|---|
| both links on index 0 | packing failed |
| transmit clock through the bridge | routed |
| `LVDS25` | bitstream writer assertion |
| `LVDS` | bitstream written |

Not checked here: timing of the gearing paths (the test design has no real
logic), and the phase relation of the bridged edge clock to the transmit
data, which only a board can show.
