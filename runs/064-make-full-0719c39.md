# Run 064: make full of 0719c39, the repairs at the ports

`make full` ran on a clean clone of main at 0719c39 with an empty build
folder and `PNR_LIMIT_MIN=130`, the one layout run of the repairs at the
ports: staging by update, the receive link state in the credit word with
guarded handshakes, the link bit against a core reset and the framer's
LINK_UP, `reset_n` into the SDRAM domain through a reset and a level
synchronizer, the QSPI slave's cut on a core reset, bank 0 in the
initialisation, the CRC of a cut frame and the refused OPEN's log entry.

A first `make full` of b685536 was stopped by hand 18 minutes into place
and route, because the review of the repairs found two faults in them (the
board reset's asynchronous set reaching the SDRAM reset control's state
bits, and a second core reset early in the first QSPI access). Its lint,
model tests, 17 unit testbenches and 113 short cases had passed. Both were
fixed (be61af7, 0719c39) and this run started from the fixed commit.

Seed 3 finished routing in 83.1 minutes. Seeds 1, 2 and 4 were still
routing when the limit stopped them at 130 minutes, with 9,956, 16,831 and
34,473 arcs queued; seed 2 is the committed seed. No seed meets every
clock, so `make full` fails its own rule (150.5 minutes in all), and the
bitstream, which waits for seed 2, was not made.

| Seed | Core | SDRAM | Receive | Transmit | Router |
|---|---|---|---|---|---|
| 3 | 100.43 MHz | 120.54 MHz | 160.98 MHz | 160.62 MHz | 83.1 min |
| 1, 2, 4 | stopped | | | | 9,956, 16,831 and 34,473 arcs queued at 130 min |

Seed 3 meets the core clock with 11.6 % of margin, the first seed to do so
since run 057, and the scatter's drain family of run 059 is not among its
paths. It misses SDRAM on five endpoints, all behind one flop:

    -0.796 ns      3 endpoints  channel3 -> g_channel[2].request_fifo
             0.545  channel3.reads_idle_..._TRELLIS_FF_DI/Q
             2.656  channel2.reset_req_far_TRELLIS_FF_DI_Q_LUT4_Z/D
             5.396  channel3.reads_idle_..._LUT4_Z_1/D
             8.446  g_channel[2].request_fifo...count_next_..._TRELLIS_FF_DI/DI

A flop named in channel 3 drives the logic after channel 2's close request
and its slot map, and the path crosses between the two channels twice (2.1
and 1.8 ns of route). The synthesized netlist has a close-request flop
(`reset_req_far`) in each channel, so the copies themselves were not
merged, and which shared term brings channel 3's flop into channel 2 was
not found in this run. No fix was made. Hold is met on seed 3 (worst 0.059 ns), its 1228 paths in
74 listed crossings are within their bounds, and its DQ write paths are at
most 684 ps for data and 689 ps for the enable.


| Stage | Result |
|---|---|
| Lint, model tests, unit testbenches | clean; 224; 17 of 17 (with `clock_reset`) |
| Short cases | 113 pass, one listed miss (`resume_behind_queued_batch` 112.63 us) |
| Synthesis | 44,146 LUT4, 3,409 CCU2C, 47,461 FF, 198 DP16KD, 65 MULT18X18D |
| Full-length cases, sum mode | rated mix 81.85 M lookups/s and 98.8 us; 256-lookup batches 75.95; 208-lookup 73.21; one row 84.97; one bag 81.25; Zipf 84.93; all distinct 28.18; update stream with an SDRAM reset passes |
| Full-length cases, listed misses | `batch160` 69.69, `batch192` 71.02; mean mode `rated_mix_mean` 337.7 us, `one_row_full_mean` 32.20, `one_bag_full_mean` 45.69, `resume_worst_point_mean` 336.77 us |
| Resume after a retrain | 80.50, 92.89 and 87.34 us; 112.63 us behind a queued batch |
| Gate level, four-state | `smoke` and `mixed_bags` pass; four-state passes, planted unknown caught |
| Line coverage over the short cases | 98.4 % (4,875 of 4,952), lowest `fulton_emb_top` 94.4 % |
| Early-flag plants (run beside, niced) | 46 of 46 caught, 1955 s |


The placement of seed 3 is in `064-placement-seed3.png`. Nothing of seeds
1, 2 and 4 was checked, and no bitstream or flash image was packed from
this run.
