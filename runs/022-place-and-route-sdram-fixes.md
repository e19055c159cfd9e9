# Run 022: place and route after the SDRAM, receive and engine fixes

Run 015 named only one path per clock. For this run we first listed every
failing endpoint of its three finished seeds with `flow/setup_paths.py`,
which reads the SDF and agrees with nextpnr to the hundredth of a MHz on
every clock (91.06 / 105.53 / 147.95 / 172.80 on seed 1). Seed 1 had 345
failing SDRAM endpoints in 17 groups, so one run could fix them all. The
netlist of commit f1e3aec carries these fixes:

* FIFO read stage loaded straight from the block RAM output into two
  registers read through a mux (`OUT_REG=2`), for the request and update
  FIFOs. The reader's ready no longer drives 46 or 34 enables, and no mux
  sits between the block RAM's 4.4 ns clock-to-output and a flop.
* Update pool: `slot_available` and the fill's last word from flops, the
  freed count one cycle behind the free, the read arbiter's pick registered.
* Return FIFO room registered, with two more beats of margin in the
  channel's room checks; `served_epoch + 1` kept as a register.
* Receiver: each block takes a reset copy of its own, the lane cells too.
* Reduction engines: operands registered again in stage B, the multiply
  between B and C, so the multiplier inputs leave flops beside the DSPs.
  A first version registered every operation before the array instead; it
  cost the readout a cycle per bag and `readout_under_full_walk` fell to
  71.0 M lookups/s, so it was replaced before this run.

Seeds 1 to 4 ran side by side with the static placer and no floorplan, and
seeds 1 and 2 once more with `FLOORPLAN=1` (below).

| Clock | Target | Run 015 s1 | Run 015 s2 | Run 015 s3 | Run 022 s1 | Run 022 s2 | Run 022 s4 |
|---|---|---|---|---|---|---|---|
| clk_core | 90.0 | 91.06 | 89.45 | 86.25 | 90.11 | 93.49 | 91.37 |
| clk_sdram | 133.3 | 105.53 | 112.74 | 102.56 | 119.53 | 118.09 | 119.60 |
| clk_rx | 150.0 | 147.95 | 111.36 | 133.48 | 129.75 | 126.95 | 142.45 |
| clk_tx | 150.0 | 172.80 | 162.00 | 167.60 | 179.66 | 184.03 | 180.67 |

The core clock now meets on three seeds, and the SDRAM clock gained 7 to 17
MHz on every seed. Placement took 9 to 12 minutes (`SA placement time
554.32s` on seed 1) and routing 49 to 57 minutes (`Router1 time 3414.74s`,
`2931.11s`, `3196.09s`). Seed 3 did not finish: after 2 hours 4 minutes of
routing it still had 6,541 overused wires, at about 12 seconds per 1,000
iterations, and was stopped. Hold passes on every finished seed (worst
0.059 ns with the assumed skew), and the crossing check passes on seed 2
(`check_crossings: pass, 971 crossing paths in 60 listed crossings`).

```
clk_sdram: target 133.33 MHz, 19348 endpoints, 18 failing, worst slack -0.866 ns (119.53 MHz)
   -0.866 ns     16 endpoints  update_fifo.mem -> update_fifo.g_out_pair
             4.413  update_fifo.mem.0.1/DOB0
             5.609  update_fifo.ram_data_LUT4_Z_30/F
             8.516  update_fifo.g_out_pair.entry.0.2$DPRAM_COMB1/WD
clk_rx: target 150.00 MHz, 9429 endpoints, 53 failing, worst slack -1.040 ns (129.75 MHz)
   -1.040 ns     50 endpoints  receiver.core -> receiver.core
             0.545  receiver.core.parser.w_live_TRELLIS_FF_Q/Q
             7.857  receiver.core.parser.count_over_..._TRELLIS_FF_Q/DI
```

What is left of the SDRAM clock is one path family. The update FIFO's 4096
words took eight block RAMs of 2048 words with a depth mux behind them, and
synthesis put the two-entry read pair into distributed RAM, whose write
setup added 0.07 ns after a 2.9 ns route. Two smaller groups follow: the
pool's slot count (an 8-bit adder and compare before `start_update`) and
the channel's prefetch count into the scheduler. The receive clock misses
on the lookup push of the parser, whose 48-bit record enable hangs off the
push decision with 2.6 ns nets between its LUTs. Commit 6b1009f fixes all
of these: the update FIFO in 4-bit slices (nine block RAMs of 4096 words,
no depth mux) with a registered write, the pair as two plain registers, the
slot check as two compares with no adder, the prefetch flag as a flop and
the record taken every cycle and picked at the merge. They are in run 023.

## Floorplan trial, version 4

`flow/floorplan.py` now holds only the side units (each channel's PHY and
scheduler, the receiver without the core-side FIFO ends, the transmitter)
and leaves every core cell free, because holding the core out of the side
strips cost 9 to 12 % of the core clock in run 014's trials.

| Clock | Target | Seed 1, regions | Seed 2, regions |
|---|---|---|---|
| clk_core | 90.0 | 82.82 | 84.25 |
| clk_sdram | 133.3 | 122.28 | 126.90 |
| clk_rx | 150.0 | 165.89 | 176.77 |
| clk_tx | 150.0 | 177.78 | 173.43 |

The receive clock meets with margin, and the SDRAM clock is 3 to 7 MHz
better than without regions, but the core loses again, by 7 to 11 %, and
routing took 109 and 114 minutes (`Router1 time 6815.16s`, `6557.02s`). The
core's failing paths are deep logic that had met only with short nets: the
segmenter's stage-3 advance (8 LUT levels from `sequence_number` into the
command stage's enables) and the dedup bank's scan take into the segmenter
(10 levels). They are for the next netlist. The flow keeps running without
regions.

The picture of the second seed with regions is
`runs/022-floorplan-v4-seed2.png`: the channel regions are the strips on the
left and top edges (teal, green, ochre, brown), the receiver magenta and the
transmitter violet on the right, and the free core logic blue over the rest.
