# Run 023: place and route of the integrated design

The netlist of commit 38b2e96 adds to that of run 022 the fixes of its
remaining paths (update FIFO in 4-bit slices with a registered write, the
FIFO read pair as plain registers, the pool's slot check without an adder,
the channel's prefetch flag from a flop, the parser's record picked at the
merge) and the work merged since: numbered UPDATE frames, the hard SDRAM
reset, the SDRAM DQ flops fixed beside their pads by `flow/pad_flops.py`
(now a pre-place script of every run), the earlier read capture and the
RX_DELAY handshake. It has 40,666 LUT4, 47,654 flip-flops and 196 block
RAMs. Seeds 1 to 4 ran without regions and seeds 1 and 2 with
`FLOORPLAN=1`, side by side, while the sign-off simulations of run 024 ran.

| Clock | Target | Run 022 best | Run 023 seed 3 |
|---|---|---|---|
| clk_core | 90.0 | 93.49 | 89.22 |
| clk_sdram | 133.3 | 119.60 | 129.45 |
| clk_rx | 150.0 | 142.45 | 154.18 |
| clk_tx | 150.0 | 184.03 | 180.21 |

Seed 3 placed in 12 minutes (`SA placement time 735.59s`) and routed in 77
(`Router1 time 4590.37s`). It meets the receive clock without regions for
the first time since run 015, gains 10 MHz on the SDRAM clock over run 022,
and misses the core clock by 0.1 ns. Hold passes (worst 0.059 ns with the
assumed skew), and the crossing check passes once its list names the FIFO
memories under their new generate-block names and tells the two
SDRAM-to-core handshakes apart (`check_crossings: pass, 1079 crossing paths
in 71 listed crossings`).

The other seeds routed more slowly than those of run 022. When this record
was written, 2 hours into routing, seeds 1, 2 and 4 still had 28,149,
11,653 and 8,709 overused wires, each falling by a few thousand every ten
minutes. Floorplan seed 1 finished after 114 minutes of routing (`Router1
time 6848.89s`) with core 91.12 MHz, SDRAM 112.40, receive 164.74 and
transmit 175.25: on this netlist the regions met both the core and the
receive clocks, but the SDRAM clock fell 17 MHz short of seed 3. Its hold
check and crossing check had not run yet. Their figures are not in this record.

```
clk_core: target 90.00 MHz, 69360 endpoints, 1 failing, worst slack -0.097 ns (89.22 MHz)
   -0.097 ns      1 endpoints  segmenter -> segmenter.output_mem
clk_sdram: target 133.33 MHz, 22346 endpoints, 18 failing, worst slack -0.225 ns (129.45 MHz)
   -0.225 ns     16 endpoints  pool_cut_..._TRELLIS_FF_Q -> update_stage_near
             7.875  update_stage_near.spare_data_TRELLIS_FF_Q_4/CE
   -0.157 ns      2 endpoints  g_channel[2].request_fifo -> g_channel[2].request_fifo
             4.249  g_channel[2].request_fifo.g_whole.mem.0.1/DOA7
             7.807  g_channel[2].request_fifo.g_out_pair.entry_1_TRELLIS_FF_Q_43/M
```

Only three path groups are left on seed 3. The SDRAM clock now fails on
the cut-stream flag that the numbered-update fixes added to the pool: it
reaches the pool's accept and from there the enables of the near update
stage, 7 LUT levels with one 1.7 ns net. The accept must come from flops,
with the cut handled a cycle later. The request FIFO's block RAM output
still travels 3.6 ns to its pair registers. The core misses on the
segmenter's stage-3 advance, 9 LUT levels from `sequence_number` into the
state memory's write data, the same logic the floorplan trial of run 022
exposed. These three are the fixes for the next netlist.

The pad route check (`flow/check_pad_routes.py`) fails on seed 3 with 28
write paths over their limits: every data path is within 1.5 ns (563 to
1071 ps), and the enable paths reach 1794 ps against 1270 ps. Floorplan
seed 2 stopped in the floorplan script (`no cell matches
g_channel[3].command_stage.`) while seed 1 of the same netlist passed it;
the cause was not looked into.

The picture of seed 3 is `runs/023-placement-seed3.png`.
