# Run 065: make full of 7e2a305, the request FIFO's head from a register

`make full` ran on a clean clone of main at 7e2a305 with an empty build
folder and the flow's own router limit (`PNR_LIMIT_MIN` unset, 240
minutes). Against run 064 (0719c39) it carries one RTL change, made for
run 064's SDRAM miss. Beside place and route ran, niced, the CI run of
5b25120 (the first 26 minutes of routing), a placement of seed 4 and the
two router2 trials below (about 45 minutes), and the early-flag plants
(the last 25 minutes).

All four seeds finished routing, in 128 to 191 minutes, and `make full`
passed in 228.7 minutes. Seeds 2 (the committed seed) and 3 meet every
clock and hold, so the place-and-route rule is met and the bitstream was
packed from seed 2. Seed 1 misses the receive clock and seed 4 the
transmit clock.

    pnr: 2 of 4 seeds meet every clock; committed seed meets
    check_usercode: PASS .../fulton_emb_jtag.bit has USERCODE 0x7e2a3050

| Seed | Core | SDRAM | Receive | Transmit | Hold | Router |
|---|---|---|---|---|---|---|
| 2 (committed) | 94.98 MHz | 141.72 MHz | 150.65 MHz | 171.06 MHz | met, 0.017 ns | 128.3 min |
| 1 | 94.35 MHz | 143.78 MHz | **139.45 MHz** | 171.97 MHz | met, 0.017 ns | 137.1 min |
| 3 | 100.10 MHz | 149.57 MHz | 155.91 MHz | 166.36 MHz | met, 0.059 ns | 137.2 min |
| 4 | 92.89 MHz | 154.15 MHz | 150.15 MHz | **147.80 MHz** | met, 0.059 ns | 191.4 min |

Every seed passes the crossing check (1228 paths in 74 listed crossings)
and the pad routes (at most 684 ps data and 689 ps enable). Hold is met
with the assumed 0.30 ns of clock skew, and on seeds 1 and 2 up to 0.317
ns, at block RAM address pins.

## The SDRAM path of run 064

Seed 3 of run 064 missed SDRAM by 0.796 ns on five endpoints behind one
flop, which the netlist names `channel3.reads_idle_LUT4_D_Z_..._TRELLIS_FF_DI`.
The name comes from yosys's `autoname`, which names a cell without a name
of its own after a chain of nets that reach it, and it does not say where
the flop belongs. In run 064's synthesized netlist the flop is cleared by
`g_channel[2].request_fifo.rd_reset.g_copy[0].held`, its D input is a LUT
of its own Q and the pair's take, and its Q drives 47 LUT4s. It is the
read pointer of channel 2's reader pair (`read_sel`), with the 46 bits of
the pair's output mux and its own toggle as loads. Every cell on the path
is channel 2's, and no term is shared between channels.

    run 064, seed 3, clk_sdram -0.796 ns
     0.545  read_sel of channel 2's reader pair (named channel3.reads_idle_...)/Q
     2.656  channel 2 intake decision (named channel2.reset_req_far_..._LUT4_Z)/D
     3.539  channel2.slot_map.busy_next_... /F
     5.396  LUT4 named channel3.reads_idle_..._LUT4_Z_1/D
     8.446  g_channel[2].request_fifo...reader_pair.count_next_..._TRELLIS_FF_DI/DI

The path runs from the read pointer through the mux (the head's kind) into
the intake decision, and back through the channel's ready to the pair's
count, with three routes of 1.8 to 2.1 ns. The read pointer's 47 loads
spread over the channel, so the pointer sits away from the decision. The
channel and its FIFO are the same as in run 059, where every seed met
SDRAM, so the miss came from where seed 3 of run 064 placed this logic.

## Fix

The reader pair gives the head's top 14 bits (kind, dropped flag and
epoch, which the intake decision and the epoch check read) from a register
(7e2a305). The register is loaded with the next head's bits, and the
channel's ready only picks between the two candidates, so the intake
path starts at flops instead of the read pointer and its mux. A simulation
check in `pair_buffer` compares the register with the selected entry. It
fired on a planted fault (the head not reloaded on a load and a take in
one cycle) in the `channel_fifos` testbench. The `fifo_modes` testbench
checks the registered head with 0, 1, 14 and all bits against its
scoreboard in every cycle, and fails on three planted faults with the
simulation check removed (d8d8151).

The intake path, from the channel's flops into the reader pair, measured
on the endpoints of the reader pair of each channel with
`flow/setup_paths.py --margin`:

| | Worst intake slack | Worst SDRAM slack |
|---|---|---|
| Run 064, seed 3 | -0.796 ns (channel 2) | -0.796 ns |
| Run 065, seed 1 | +1.204 ns (channel 0) | +0.545 ns (request FIFO block RAM into its register rank) |
| Run 065, seed 2 | +1.149 ns (channel 1) | +0.444 ns |
| Run 065, seed 3 | +0.814 ns (channel 1, into the head register) | +0.814 ns |

Out of context, a channel with its request FIFO
(`flow/ooc_channel_intake.sv`, placer seed 1, 177 MHz) gives 186.92 MHz
with the register and 190.55 MHz without it. Both are limited by other
paths (the block RAM output into the register rank, and the scheduler's
pick), so the unit alone does not show the intake path.

## Receive clock on seed 1

Seed 1 misses the receive clock by 0.504 ns on two endpoints in the update
stage (`receiver.core.updates`), the staging by update of 0719c39. The
path runs from the issue flags through the issued job's update count
(distributed RAM), `job_done` and the carry chain of `jobs_next` into the
flags that `jobs_next` loads. The same path is the worst receive path of
seed 2, which meets by 0.029 ns. It was not changed in this run.

    seed 1, clk_rx -0.504 ns
     0.545  receiver.core.updates.issue_valid_..._TRELLIS_FF_DI/Q
     1.838  receiver.core.updates.job_count_of.0.1_DO_2_... /D
     3.000  receiver.core.updates.job_done_LUT4_Z/D
     4.916  receiver.core.updates.jobs_next_CCU2C_S1$CCU2_COMB0/A
     7.203  receiver.core.updates.job_done_LUT4_D_Z_..._TRELLIS_FF_Q_DI_LUT4_Z/F

## Transmit clock on seed 4

Seed 4 misses the transmit clock by 0.099 ns on four endpoints in the
framer, from `full_if_none` through the feed, `frame_start` and
`slot_take` into the clock enable of `main_data`, with a 1.8 ns route at
each end. The framer is the unit that misses its out-of-context target
(192.09, 205.25 and 187.20 MHz against 200, run 056). It was not changed
in this run.

    seed 4, clk_tx -0.099 ns
     0.545  output_unit.framer.full_if_none_..._TRELLIS_FF_DI/Q
     2.350  output_unit.framer.feed_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z/C
     3.668  output_unit.framer.frame_start_TRELLIS_FF_DI_Q_LUT4_Z/D
     5.154  output_unit.framer.slot_take_LUT4_Z/D
     6.916  output_unit.framer.main_data_TRELLIS_FF_Q_8/CE

## Router

| Router seconds | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| about 830 | 137,413 | 139,646 | 167,051 | 160,743 |
| about 2,220 | 44,873 | 64,501 | 83,188 | 99,036 |
| about 4,020 | 16,761 | 29,377 | 33,907 | 52,083 |
| about 5,830 | 1,341 | 15,248 | 15,657 | 29,378 |
| about 7,640 | 222 | 1,418 | 3,579 | 21,514 |
| about 10,800 | | | | 9,495 |
| end | 0 at 8,224 | 0 at 7,697 | 0 at 8,234 | 0 at 11,483 |

Seed 1 spent its last 14 minutes on its last 1,341 arcs, and seed 4 its
last 64 minutes on its last 21,514, with fewer than 500 cleared in one
stretch of 10 minutes. Seed 4 was placed again with the flow's options
and `--no-route`, and `flow/congestion_map.py` finds the hot spots of runs
046 and 060 in its placement: the engines' product and multiplier buses in
rows 57 to 69 (119 tiles, mean demand 1.06) and the dedup banks' read
buses in block RAM row 46 (33 tiles, 1.03). As a trial, seeds 1 and 4
were placed and routed with `--router router2` beside the run. Their
overuse fell from 95,713 and 98,538 wires to 19,310 and 28,289 after ten
and eight iterations (about 25 minutes of routing) and had stopped
falling, so they were stopped, and router2 stays out of the flow.

| Stage | Result |
|---|---|
| Lint, model tests, unit testbenches | clean; 224; 17 of 17 |
| Short cases | 113 pass, one listed miss (`resume_behind_queued_batch` 112.63 us) |
| Synthesis | 44,154 LUT4, 3,419 CCU2C, 47,517 FF, 198 DP16KD, 65 MULT18X18D |
| Full-length cases, sum mode | rated mix 81.85 M lookups/s and 98.8 us; 256-lookup batches 75.95; 208-lookup 73.21; one row 84.97; one bag 81.25; Zipf 84.93; all distinct 28.18; update stream with an SDRAM reset passes |
| Full-length cases, listed misses | `batch160` 69.69, `batch192` 71.02; mean mode `rated_mix_mean` 337.7 us, `one_row_full_mean` 32.20, `one_bag_full_mean` 45.69, `resume_worst_point_mean` 336.77 us |
| Resume after a retrain | 80.50, 92.89 us; 112.63 us behind a queued batch |
| Gate level, four-state | `smoke` and `mixed_bags` pass; four-state passes with 228,624 pin checks, planted unknown caught |
| Line coverage over the short cases | 98.4 % (4,883 of 4,960) |
| Early-flag plants | 46 of 46 caught (1722 s) |
| Bitstream | packed from seed 2, 1,780,901 bytes (JTAG) and 1,780,905 bytes (SPI flash image), USERCODE 0x7e2a3050 in both |

The placement of seed 2 is in `065-placement-seed2.png`. The early-flag
plants of 7e2a305 (`make early-flag-faults`) were all caught, 46 of 46 in
1722 s, beside the last part of routing. The CI run (`.ci/run` on a clean
clone of 5b25120, which adds the `fifo_modes` testbench to 7e2a305, with
an empty HOME) passed in 26.3 minutes beside the routers.
