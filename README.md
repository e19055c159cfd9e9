# fulton-emb

fulton-emb is an embedding gather-reduce coalescer on an LFE5U-85F-8BG756. It
takes batches of up to 4,096 lookups from the inference ASIC over an eight-lane
LVDS link, reads every distinct 72-byte table row once per batch from four SDR
SDRAM channels, and returns one exactly summed, once-rounded bf16 vector per
bag over a twelve-lane LVDS link at 72 M lookups/s. In the mean-pooling mode
(CONTROL[5]) every bag is the exact mean instead, also rounded once.

## Status

The current release is 2.0 (commit b405a67, run 057), which adds the
mean-pooling mode to release 1.1. Main adds to it the SDRAM channel's
update decision and the segmenter's bag-state write from flops, a fix for a
stale bag count that a flush could leave in a free copy, the scatter's
finish from a flop, each batch's pooling mode in status bit 2 of the
transmit header (case `mode_per_batch`), VERSION 0x00020001, BUILD_ID and
the JTAG USERCODE from the commit, the SPI flash image, the specification
and design review of the board test modes, whose link and SDRAM tests are
not built, the repairs at the ports listed below, and the request FIFO's
head bits from a register. Main is not named as a release. Its RTL is that
of 7e2a305, so run 065 gives its timing and its design image.

Run 065 (`make full` of 7e2a305) passes its place-and-route rule. The
committed seed 2 meets every clock (core 94.98 MHz, 5.5 % over its
target, SDRAM 141.72, receive 150.65 and transmit 171.06 MHz) and hold,
and so does seed 3. Seed 1 misses the receive clock at 139.45 MHz in the
update stage and seed 4 the transmit clock at 147.80 MHz in the framer
(known issue 1). All four seeds routed within the flow's 240-minute
limit, seed 4 in 191 minutes (known issue 5). The crossing and pad checks
pass on every seed, and the bitstream and the SPI flash image were packed
from seed 2 with USERCODE 0x7e2a3050. The run's short, full-length,
coverage, gate-level and four-state runs pass with the listed misses.

At the rated mix sum mode runs at 81.85 M lookups/s against 72, with
98.8 us from last in to last out against 200 us (run 065). Batches of 208
lookups or more run at 72 M lookups/s, and batches of 160 at 69.69 (run
065, known issue 15). The CI run (`.ci/run` on a clean clone with an empty
HOME) passed at b168ee7 in 15.5 minutes, with 114 short cases passing and one
listed miss, 17 of 17 unit testbenches, 224 model tests and 6 of 6 planted
faults. The mean mode's dropped bit below the dividend has its own short
case, `mean_dropped_bits`, and output unit vectors, and both fail on a
planted fault in each of the four terms of the framer's dropped flag
(run 066).

### Open

| Item | Best figure | Target | Record |
|---|---|---|---|
| Every clock on all four seeds | two of four in run 065 (seeds 2 and 3); seed 1 receive 139.45 MHz, seed 4 transmit 147.80 MHz | every seed | run 065, known issue 1 |
| Mean-mode rate | 32.20 M lookups/s, one divider caps it at 36.9 | 72 M lookups/s | run 065, known issue 2 |
| Mean-mode latency at the rated mix | 337.7 us | 200 us | run 065, known issue 2 |
| Mean-mode resume after a retrain | 336.77 us | 100 us | run 065, known issue 2 |
| Resume behind a queued batch | 112.63 us | 100 us | run 065, known issue 3 |
| Smallest batch at 72 M lookups/s | 208 lookups, `batch208` 73.21 M lookups/s; 160 lookups 69.69 | 160 lookups | runs 063 and 065, known issue 15 |
| Hold skew from a supported source | assumed 0.30 ns, met up to 0.317 ns on every routed seed of run 065 | data sheet or database figure | run 065, known issue 4 |
| `out_framer` out of context | 192.09, 205.25 and 187.20 MHz on placer seeds 1 to 3 (fc332fc) | 200 MHz | run 056 |
| Board link and SDRAM tests | specified and reviewed, not built; 11 review findings open | built, each planted board fault found | known issue 14 |

### Repairs at the ports

Main repairs eight rules that legal input at the ports broke at 98807e2.
Each has a top-level case that fails there and passes at 0719c39 and in
run 065.

| Rule | Case | At 98807e2 |
|---|---|---|
| Every UPDATE frame within the update credit is staged (staging by update, a ring of 20-word places in its 512-word block RAM) | `update_mixed_sizes_power_up`, `update_mixed_sizes_long` | fourth frame of 8, 1, 1, 1 refused (0x03000006) and the batch behind it dropped; 5 of 20 frames refused |
| The first CREDIT after the LINK_UP that ends a flush shows E = 0 and the restart (the link bit travels in the credit word) | `flush_first_credit_restart` | E 1, restart clear, at the third of eight flushes |
| A CREDIT with the link bit set carries the receiver's numbers (guarded handshakes, the bit falls with a receive or core reset) | `rx_reset_credit_sweep` | link up with every number 0 after 5 of 100 receive resets |
| A glitch on `reset_n` resets the SDRAM domain | `reset_pulse_1ns_sdram`, `reset_pulse_3ns_sdram` | `sd_cke` still high 300 ns after a 1 ns or 3 ns pulse |
| A core or board reset inside a QSPI write is answered 0x5 and undoes the write | `reset_in_qspi_write`, `reg_file` unit testbench | answered 0xA from 20 to 236 ns and from 548 to 596 ns into the write |
| LOAD MODE and every initialisation command carry bank 0 (checked on every command of every case) | `load_mode_after_sdram_reset` | bank 1 after an SDRAM reset, and in 94 of 102 short cases at power-up |
| A frame cut by a core reset ends with the exact inverse of its CRC (checked on every cut frame) | `core_reset_in_readout` | CRC 0x66cc6a7c where the inverse is 0xad251be1 |
| A refused OPEN behind an open batch is logged | `open_bag_count_zero` | the PROTOCOL detail 2 entry missing |

Two more cases, `update_mixed_sizes_tx_reset` and `rx_reset_mid_lookups`,
pass on both. The review of the repairs found two faults in them, both fixed
at be61af7 and 0719c39 (design review, last rows).

### Run 065 against release 2.0

Run 065 is `make full` of 7e2a305 on a clean clone with an empty build
folder and the flow's 240-minute router limit.

| Item | Run 065 (7e2a305) | Release 2.0 (run 057) | Target |
|---|---|---|---|
| Seeds meeting every clock | seeds 2 (committed) and 3 | seed 2 | the committed seed and one other |
| Core, seeds 1 to 4 | 94.35, 94.98, 100.10, 92.89 MHz | 92.35, 99.12, 87.31, - MHz | 90 MHz, 3 % margin on the committed seed |
| SDRAM, seeds 1 to 4 | 143.78, 141.72, 149.57, 154.15 MHz | 131.13, 140.04, 136.41, - MHz | 133.33 MHz |
| Receive, seeds 1 to 4 | 139.45, 150.65, 155.91, 150.15 MHz | 164.91, 164.64, 150.78, - MHz | 150 MHz |
| Transmit, seeds 1 to 4 | 171.97, 171.06, 166.36, 147.80 MHz | 173.49, 177.53, 170.33, - MHz | 150 MHz |
| Router time, seeds 1 to 4 | 137.1, 128.3, 137.2, 191.4 min | 54.2, 45.5, 75.9 min, seed 4 stopped at 150 min | within `PNR_LIMIT_MIN` |
| Hold, crossings, pad routes | met on every seed (worst 0.017 ns); 1228 paths in 74 crossings; at most 684 and 689 ps | met; 1220 paths in 71 crossings; at most 684 and 689 ps | |
| Short cases, unit testbenches, model tests | 113 with one listed miss; 17 of 17; 224 | 100; 16; 205 | |
| Sum-mode rates and latency | 81.85, 75.95, 84.97, 81.25, 84.93, all distinct 28.18 M lookups/s; 98.8 us; 208-lookup batches 73.21 | 81.86, 76.06, 84.99, 81.26, 84.95, all distinct 28.18 M lookups/s; 98.7 us | 72 (18 all distinct); 200 us |
| Mean mode's growth | 566 of 582 LUT4 (the output unit counts 6376 at 42fb2c4 against 6373 at 98807e2) | 535 | 582 |
| Coverage, gate level, four-state | 98.4 % (4,883 of 4,960), pass, pass | 98.4 %, pass, pass | 90 % |
| Synthesis | 44,154 LUT4, 3,419 CCU2C, 47,517 FF, 198 DP16KD, 65 MULT18X18D | 43,895, 3,386, 47,436, 198, 65 | |
| Bitstream | packed from seed 2 by `make full`, 1,780,901 bytes, USERCODE 0x7e2a3050, never loaded into a device | 1,762,154 bytes, packed after `make full` had stopped | |
| Early-flag plants | 46 of 46 at 7e2a305 (1722 s, beside place and route) | 42 of 42 | |

### Release 2.0

Every figure comes from run 057 at commit b405a67 unless the row names
another commit or run. The run used `PNR_LIMIT_MIN=150`.

| Item | Figure | Target | Record |
|---|---|---|---|
| Every clock, setup and hold, on the committed seed and one other | seed 2: core 99.12, SDRAM 140.04, receive 164.64, transmit 177.53 MHz, worst hold slack 0.017 ns; seeds 5 and 6, routed beside the run: 90.61 and 92.68, 141.24 and 140.67, 158.38 and 159.08, 165.62 and 164.42 MHz, hold met | core 90, SDRAM 133.33, receive and transmit 150 MHz | run 057 |
| The other seeds of `make full` | seed 1 SDRAM 131.13 MHz, seed 3 core 87.31 MHz, seed 4 stopped at the limit with 9,687 arcs left | the committed seed and one other of the four | run 057 |
| Rate at the rated mix, sum mode | 81.86 M lookups/s | 72 | run 057 |
| Rate with 256-lookup batches, one row in every lookup, one bag, Zipf at 16 duplicates | 76.06, 84.99, 81.26 and 84.95 M lookups/s | 72 | run 057 |
| All-distinct rate | 28.18 M lookups/s | 18 | run 057 |
| Last in to last out at the rated mix | 98.7 us | 200 us | run 057 |
| Resume after a retrain | `resume_after_retrain` 80.86 us, `resume_worst_point` 92.79 us, `credit_retrain_fifo_full` 87.41 us; `resume_behind_queued_batch` 112.63 us | 100 us | run 057, known issue 3 |
| Mean-mode rate | 32.20 M lookups/s at the rated mix and with one row in every lookup, 45.72 with one bag, every bag exact | 72 M lookups/s | run 057, known issue 2 |
| Mean-mode latency and resume | 337.7 us at the rated mix, 337.01 us at the worst retrain point | 200 us, 100 us | run 057, known issue 2 |
| Mean mode's growth | 520 LUT4 in the output unit and 15 in the segmenter, 535, no EBR or multiplier (one divider in the transmit domain, run 051) | 582 LUT4 | run 057 |
| Line coverage over the short cases | 98.4 % (4,780 of 4,858), lowest `fulton_emb_top` 94.4 % | 90 % a file | run 057 |
| Simulation | 100 short cases pass, 9 of them in mean mode, with one listed miss; 16 of 16 unit testbenches; 205 model tests; the mean divider against the model over 1,793,534 elements (62b0683) | | run 057 |
| Gate-level cases, four-state run | `smoke` and `mixed_bags` pass on the netlist; 228,624 pin checks, no unknown, the planted unknown caught | | run 057 |
| Crossings, pads and pins | 1220 paths in 71 listed crossings within their bounds on every finished seed; DQ write paths at most 684 ps data and 689 ps enable against 1500 and 1270 ps; 239 ports on their balls and standards; 132 tristate pads with a live enable | | run 057 |
| Planted faults | 5 of 5 in CI; 42 of 42 early flags (14.1 minutes); 5 of 5 in the mean divider | | run 057, `make mutate`, `make mean-divider-faults` |
| Synthesis | 43,895 LUT4, 3,386 CCU2C, 47,436 FF, 198 DP16KD, 65 MULT18X18D | | run 057 |
| Bitstream | packed from seed 2 after `make full` had stopped (1,762,154 bytes), never loaded into a device | | run 057 |

### Release 1.1

Release 1.1 is commit 3c42c87, run 050.

| Item | Figure | Target | Record |
|---|---|---|---|
| Clocks, setup and hold | seed 2: core 94.99, SDRAM 142.73, receive 152.95, transmit 175.99 MHz; seed 4: 95.56, 137.01, 165.73, 173.46 MHz; hold met; seeds 1 and 3 miss SDRAM at 131.46 and 132.42 MHz | core 90, SDRAM 133.33, receive and transmit 150 MHz | run 050 |
| Rates | rated mix 81.86, 256-lookup batches 76.11, one row 84.99, one bag 81.26, Zipf 84.95, all distinct 28.18 M lookups/s | 72, all distinct 18 | run 050 |
| Latency and resume | 98.7 us at the rated mix; resume 80.87 to 92.79 us, 112.63 us behind a queued batch | 200 us, 100 us | run 050 |
| Simulation | 88 short cases pass with one listed miss; 14 of 14 unit testbenches; 189 model tests; coverage 98.4 %; gate-level and four-state runs pass | 90 % a file | run 050 |
| Crossings, pads, bitstream | 1220 paths in 71 crossings within their bounds; DQ write paths at most 684 and 689 ps; 1,743,445 bytes | | run 050 |
| Synthesis | 43,178 LUT4, 3,311 CCU2C, 45,876 FF, 198 DP16KD, 65 MULT18X18D | | run 050 |
| Murphi models | insert pipeline with the stage-4 bypass 1,424,930 states in 60 s, 26 of 26 model faults caught (0aca072) | | `make -C formal mutants` |

### Met by release 1.0

Release 1.0 is commit 09f0f18, run 040, unless the row names another.

| Item | Figure | Record |
|---|---|---|
| Short cases, unit testbenches, model tests | 73 of 74 cases, among them 17 numbered-update cases; 12 of 12; 163 pass | run 040 |
| Murphi models | update path 3,593,479 states in 123 s (9f28964); UPDATE frame numbering 5,165,461 states in 79 s (80a1720); 23 of 23 model faults caught (3f06f2a) | run 012, `make model` |
| Rates | rated mix 80.81, 256-lookup batches 75.29, one row 81.79, one bag 79.87, Zipf 81.86, all distinct 28.14 M lookups/s, every bag exact and ROWS_READ equal to each channel's READ count | run 040 |
| Latency at the rated mix | 109.4 us against 200 us | run 040 |
| Numbered UPDATE frames | the update stream with an SDRAM reset passes, 6,144 updated slots hold their newest contents | runs 019, 021 and 040 |
| Hard SDRAM reset, PLL lock loss | cut flags, log entries and PRECHARGE ALL as specified, untouched channels exact | runs 018 and 040 |
| Clocks on two seeds | seed 2: 95.84, 139.98, 163.80, 163.32 MHz; seed 1: 95.17, 133.82, 163.51, 173.34 MHz; hold met | run 040 |
| Crossings, pads, coverage, gate level, four-state | 1218 paths in 71 crossings within their bounds; DQ write paths at most 743 and 756 ps; 97.9 %; `smoke` with every DQ pin toggling; 228,030 pin checks without an unknown | run 040 |
| I/O budgets | receive +354 ps, transmit +323 ps, QSPI +2916 ps, SDRAM read setup +264 ps and hold +157 ps, on assumed figures | I/O timing budgets |

## Known issues

1. **Not every seed meets every clock.** `make full` passes its rule with
   the committed seed 2 and seed 3 (run 065). Seed 1 misses the receive
   clock by 0.504 ns (139.45 MHz) on two endpoints in the update stage,
   from the issue flags through the issued job's update count (distributed
   RAM), `job_done` and the carry chain of `jobs_next` into the flags that
   it loads. The same path is seed 2's worst receive path, met by 0.029
   ns. Seed 4 misses the transmit clock by 0.099 ns (147.80 MHz) on four
   endpoints in the framer, from `full_if_none` through `frame_start` and
   `slot_take` into the clock enable of `main_data`, the unit that also
   misses its out-of-context target (Open table). Neither path was changed
   in run 065.
2. **Mean mode: rate, latency and resume miss their targets.** In run 057
   `rated_mix_mean` runs at 32.20 M lookups/s against 72 and takes 337.7 us
   from last in to last out against 200 us, and `resume_worst_point_mean`
   resumes 337.01 us after a retrain against 100 us. Every bag is exact. The
   single divider gives one quotient a transmit cycle, which caps the mode at
   36.9 M lookups/s at 16 lookups a bag, where 72 M needs 1.92 a cycle. A
   second divider alone is 213 LUT4 (run 051), and the growth limit leaves 19
   at 0affd6d (specification, sections Resources and Placement and rate). CREDIT frames
   and the wait at each frame's tail take the rate down to 32.20, and batches
   queue behind the divider, which sets the latency and the resume. Three
   attempts missed: the first divider (6eed81a, 29.30 M lookups/s, run 051),
   the 160-word credit spacing (3b0a6fd, 32.20, run 053) and the divider
   candidates, every fast enough placement being over the limit (run 058). The
   four mean cases are listed misses in `tests/known_failures_full.txt`.
3. **Serving does not resume within 100 us behind a queued batch.**
   `resume_behind_queued_batch` takes 112.63 us (run 057), a listed miss in
   `tests/known_failures.txt`. Each complete batch that waits in the record
   FIFO for its bag-state copy adds one link-paced readout, and the credit
   rules let the ASIC queue many, so the limit needs a rule on what the ASIC
   may queue, which the requirements do not give (specification, section
   Resume after a retrain). Two entries a vector FIFO word (run 041) and two
   write buffers a channel (run 043) brought the other resume cases within the
   limit.
4. **The hold check rests on an assumed clock skew.** nextpnr's SDF gives
   every sink of a global clock zero delay, the Trellis database has no delay
   for the primary clock network, and the data sheet's figure was not found.
   `flow/hold_check.py` adds 0.30 ns, a figure of ours, and every routed seed
   of run 065 meets hold up to 0.317 ns, at block RAM address pins. Mixed-edge QSPI paths are checked as same-edge,
   and paths between clocks, from pads and through the edge-clock gearing are
   left out (Setup and hold checks).
5. **Routing time depends on how the hard blocks legalise.** In run 065
   seeds 1 to 3 routed in 128 to 137 minutes and seed 4 in 191 minutes,
   within the flow's 240-minute limit but with its last 21,514 arcs taking
   64 minutes. Its placement has the hot spots of run 060: the engines'
   product and multiplier buses in rows 57 to 69 and the dedup banks' read
   buses in block RAM row 46. Run 060 traced them to the placer's
   legalising of the block RAMs (95 % of their sites) and the engine
   multipliers (64 wanting 50 columns of a 52-site row). Three attempts to
   route faster missed: each engine's multipliers fixed beside each other
   (run 060), one copy of each array-wide enable per engine (run 060), and
   router2 (runs 057 and 065, whose overuse stopped falling at about
   19,000 to 28,000 wires).
6. **The bitstream has never been loaded into a device.** The engines'
   multipliers keep SOURCEB_MODE at B_SHIFT, which with SOURCEB tied low takes
   the B inputs according to the Trellis database and the simulation model,
   not a device (935762b, runs 039 and 040).
7. **Receive lane training has run only against the testbench's link model,**
   whose eyes have exact edges and whose taps are exactly 25 ps. No case lets
   a lane drift out of its eye while the link is up, the rule on a tap's last
   observed nibble is checked only in the receiver testbench (run 042), and
   the reference model refuses a core or SDRAM reset while a failed search
   holds the link down, so that state is not checked.
8. **The SDRAM budgets rest on assumed buffer figures.** The 1270 ps limit of
   the DQ output enable counts an enable buffer 349 ps slower than the output
   buffer, from the Trellis timing data. The read capture passes RTL
   simulation from 2400 to 7100 ps of round trip, and no timing simulation
   with pad delays was run (runs 020 and 032).
9. **Events in a crossing synchronizer at a reset are lost.** The receive
   event counts, the update-loss count and the retrain request of CONTROL[8]
   cross with both sides reset together, so the counts can read short by the
   amounts of the interface document (sections Collisions by resource and
   Registers). The `cdc_joint` unit testbench measures the window (14aeb92),
   and no top-level case does.
10. **Some reset and lock-loss cases are not covered.** Two cases simulate a
    PLL lock loss. None covers a second cut of a channel already flagged,
    which is not logged again, a board reset shorter than about 300 ns, which
    runs a second flush, or updates lost to a board reset, which are not
    counted. Two register writes are at least 0.92 us apart, and no SDRAM soft
    reset case has a stop that long, so a cancel by a second write is not
    covered. `sdram_reset_after_refresh` reaches the refresh window only
    through its own stimulus timing (5c44a26), and a write job that reaches a
    channel after it has shown idle is not covered by the stop rule.
11. **Some orders of the error log and the record path are not reached.** No
    stimulus puts the segmenter's drop entry ahead of the receiver's with an
    empty record FIFO, or three receiver entries in one receive cycle, and the
    reference model takes a record lost in a frame whose CRC fails only for
    the frame's last record (run 049). Out of context `link_rx` lost about 10
    MHz at 7314abd on logic that the change did not touch, which is not
    explained.
12. **Some checks have never been seen to fail.** The simulation check of the
    update pool's ready stayed silent over every short case, the SDRAM channel
    testbench's 30-cycle close check measures a close during a write burst
    instead of the worst case of a READ, and the registered read-idle term of
    the channel's END (895abae) was planted only by hand.
13. **The simulations leave known gaps.** No short case reaches the two
    overflow lines of `reg_errlog`, and coverage is not measured over the
    full-length cases. The four-state run sends one batch, and the gate-level
    run is zero-delay and two-state (run 047). Most unit testbenches and the
    check that each channel frees its update slots in queue order run only in
    Verilator, because Icarus lacks queues of structs and associative arrays.
    CI plants six one-line faults (`flow/mutations.tsv`), and no sweep of
    one-line faults over the RTL has been run, so others may pass every
    test.
14. **The board test modes are specified and only partly built.** The link
    tests (PRBS-31 on every pair) and the per-channel SDRAM test are written
    into the specification (section Board test modes) and the interface
    document, and have no RTL. Their design review has 20 findings, 11 of
    them open, three serious (the design review's rows after the channel FIFO row). The
    image identity is built: BUILD_ID and the JTAG USERCODE carry the commit,
    and the flash image reads in quad mode at 38.8 MHz on an assumed flash
    part. No top-level case reads BUILD_ID, because RTL simulation reads 0
    and the gate-level netlist carries the real hash. The design image of
    run 065 carries USERCODE 0x7e2a3050 and has never been loaded into a
    device.
15. **Batches below 208 lookups run below 72 M lookups/s.** With updates at
    the rated mix, `batch160` runs at 69.69 M lookups/s and `batch192` at
    70.97 (69.95 to 70.56 and 71.68 to 72.35 on other seeds), against 72
    for 160 lookups and more. A batch holds one of the two hash and
    reference buffers from its OPEN to the end of its scatter, so the
    period is ``(N/90 + D)/2``, and ``D``, from the CLOSE to the OPEN that
    reuses the buffer, measures ``0.78 + 0.01272 N`` us against the assumed
    ``0.6 + 0.01272 N``. The fixed part is spread over the banks' close, the
    request crossing and slot division, the return path and the scatter's
    drain in steps of 0.2 us at most, and a third buffer needs 40 block
    RAMs with 10 free. `batch208` runs at 73.12 M lookups/s (run 063,
    specification, Smallest batch at full rate). `batch160` and `batch192`
    are listed misses in `tests/known_failures_full.txt`.
16. **The repairs at the ports leave narrow windows.** A core reset that
    falls after `qspi_cs_n` but before the first rising SCK edge is taken
    as one before the access, so the access is answered normally (half an
    SCK period). A receive reset that asserts exactly on a guarded load
    edge of the credit handshake can still glitch its request, and a plain
    handshake whose source is reset while a copy is in flight can show a
    mix of its last word and zero for one round trip (clock and reset plan,
    Words in flight at a reset). After an SDRAM reset the pool's counts
    fall to 0 a few receive cycles before the flush holds the link, so the
    update limit can dip in that window, and once the pool count passes
    2^31 (about 36 minutes at 1 M updates/s) the write count's never-back
    test would wrap there. No case reaches either of the last two. A late
    PROTOCOL entry (a refused OPEN or one with the wrong number behind an
    open batch) that meets a header error in the next cycle is lost as an
    overflow. The flush of jobs made only of updates dropped for their slot
    (counted as epoch 0) is not covered by a test.
17. **An SDRAM soft reset written during the re-initialisation after
    another waits for it.** A CONTROL[1] reset written within the 200 us
    power-up wait that follows the previous one takes effect only when that
    wait ends, about 190 us later, with the link up meanwhile. The
    specification does not describe it, and no case checks it.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design, top level `fulton_emb_top` |
| `constraints/` | LPF, generated by `flow/pinplan.py` |
| `model/` | bit-exact Python reference model, its tests, the case generator and a cycle model of the walk's row supply |
| `tests/cases/` | short test cases written by the case generator, and the small designs of the hold, pad enable and crossing checks |
| `tb/` | top-level testbench, unit testbenches (`tb/unit/`), gate-level and four-state benches, link, SDRAM and QSPI models, ECP5 primitive models |
| `formal/` | Murphi models of the update path, the numbering and resend of UPDATE frames, and the dedup insert pipeline |
| `flow/` | synthesis, place and route, hold, pin, pad and crossing checks, coverage, planted faults, out-of-context timing, congestion estimate |
| `runs/` | run records with report excerpts |
| `doc/` | the specification, the interface document (ports and registers), the pin and bank plan, the clock and reset plan, the floorplan, the I/O timing budgets, the setup and hold checks, the numbering and resend of UPDATE frames, and the design review |

## Commands

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs lint, the model tests, the cases check, the unit testbenches,
the short cases, synthesis, packing, the pin and pad enable checks, the
planted faults and the hold and crossing probes, three stages at a time.
`make full` builds every result of a release outside CI. A stage runs again
only when the content of its inputs changes (`flow/stage.py`), and every
output goes to `build/`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the CI run | 15.5 min (b168ee7) |
| `make full` | lint, model tests, unit testbenches, short cases, synthesis, pins and pad enables, then the four seeds, the full-length cases, coverage, the gate-level and four-state runs, and the bitstream | 167 min (run 057) |
| `make lint` | Verilator lint of the RTL | |
| `make model-test` | unit tests of the reference model | |
| `make cases-check` | committed cases against the generator | |
| `make unit` | the unit testbenches | |
| `make sim` | the short top-level cases in Verilator, with the misses of `tests/known_failures.txt` | |
| `make synth` | synthesis of the whole design, with the build number of HEAD (a tree with uncommitted design changes is recorded as dirty) | |
| `make pack` | nextpnr packing for the device, then the USERCODE packed into the blank device's bitstream and flash image and read back | |
| `make pins` | pins against the package database and the netlist | |
| `make pad-oe` | tristate pad enables of the netlist, then the broken netlists the check must fail | |
| `make mutate` | the planted faults of `flow/mutations.tsv`, each of which its check must catch | |
| `make hold-probe` | the hold check on its probe designs and broken SDF files | |
| `make cdc-probe` | the crossing check on a two-clock probe and six bad inputs | about 1 min |
| `make pnr SEED=n` | place and route of one seed (`FLOORPLAN=0` without the regions), with the hold check | |
| `make pnr-seeds` | seeds 2, 1, 3 and 4 and their summary; a seed still routing after `PNR_LIMIT_MIN` minutes (240 unless set) fails | |
| `make crossings SEED=n` | crossing check of a routed seed against `flow/crossings.tsv` | |
| `make full-sim` | the thirteen full-length cases, with the misses of `tests/known_failures_full.txt` | |
| `make -C tb batch-period` | `batch160`, `batch192` and `batch208` traced, with the steady-state rate and the close-to-OPEN time of each | about 4 min |
| `make coverage` | line coverage of the RTL over the short cases | |
| `make coverage-selftest` | the coverage report on its bad inputs | |
| `make gate` | `smoke` and `mixed_bags` on the synthesized netlist | about 13 min |
| `make icarus-x` | four-state run of `four_state_batch` in Icarus, then the planted unknown it must catch | about 20 min |
| `make bitstream` | JTAG bitstream and SPI flash image of the committed seed, with the USERCODE read back; refuses a dirty tree | |
| `make early-flag-faults` | the 42 early flags each planted a cycle late, which its check must report | 14.1 min (run 057) |
| `make mean-divider-faults` | five planted faults in the mean divider | |
| `make ooc` | out-of-context timing of each unit | |
| `make unit-size` | the output unit synthesized alone; `flow/unit_size.py STAT --base BASE_STAT` gives the mean mode's growth | |
| `make divider-study` | the mean divider and packing prototypes, checked, sized and timed | about 3 min |
| `make model` | the Murphi models with rumur, each under five minutes | |
| `make -C formal mutants` | planted faults in the Murphi models and one equivalent change | |
| `make -C tb/unit/update_pool faults` | six planted faults in the update pool | |
| `make clean` | empties `build/` | |
| `python3 -m model.gen_cases` | regenerates `tests/cases/` (`--full --out DIR` for the full-length cases) | |
| `python3 flow/setup_paths.py --sdf FILE` | failing endpoints of a routed SDF by unit | |
| `python3 flow/congestion_map.py placed.json --png FILE` | routing demand per tile, or router2's heat map (`--router2`) | |
| `python3 flow/router_progress.py pnr.log` | the router's progress over time | |
