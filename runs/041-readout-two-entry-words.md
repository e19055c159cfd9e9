# Run 041: readout with two entries a vector FIFO word

`resume_after_retrain` failed at 103.21 us against the 100 us limit. The
first batch opened after the retrain waits for a bag-state copy that is
freed only when two 256-bag readouts have ended, and the output core wrote
one 65-bit entry a core cycle, so a bag took 17 cycles and a readout 4370
cycles (48.6 us), while the link needs 41.0 us for the 256 BAG frames.

The vector FIFO is now 130 bits wide and 256 words deep (commit 6634d8e).
A descriptor fills a word alone and every other word carries two data
entries, so the core writes a bag in nine words and nine cycles with eight
rounders, and the framer reads a word one half at a time. Reads are paced
by the FIFO's room (32 free words), and a waiting read raises `rd_urgent`
only when the FIFO holds fewer than 36 words, so it can wait a long time for
a cycle the walk leaves free. With the rounding faster than the link, the
framer became the limit: its two-word queue left an idle word on the link
after every BAG frame (26 instead of 24 transmit cycles a frame), and a
queue of four words sends them back to back. A CREDIT frame still leaves one
idle word behind it. The full flag of the queue is a register since
d2fd1e3, with the same cycles.

| Figure | 09f0f18 (0709456 for run 039) | d2fd1e3 |
|---|---|---|
| `resume_after_retrain` | 103.21 us (listed miss) | 92.62 us (pass) |
| `credit_retrain_fifo_full` | 100.59 us | 87.21 us |
| `link_loss_in_long_walk` | 89.11 us | 87.69 us |
| rated mix, steady-state rate | 80.81 M/s | 81.72 M/s |
| rated mix, whole run | 74.89 M/s | 75.93 M/s |
| rated mix, walk busy from the 2nd batch | 82.1 % | 83.3 % |
| rated mix, readout hold from the 2nd batch | 4.7 % | 4.6 % |
| rated mix, worst last-in to last-out latency | 109.4 us | 99.9 us |
| one_row_full: steady rate, walk busy, readout hold, latency | 81.79 M/s, 79.5 %, 4.8 %, 215.9 us | 84.99 M/s, 82.6 %, 5.1 %, 208.8 us |
| batch256: steady rate, walk busy, readout hold, latency | 75.29 M/s, 78.2 %, 3.7 %, 20.4 us | 76.02 M/s, 78.9 %, 3.7 %, 20.0 us |
| `out_core` out of context, 120 MHz target | 173.52 MHz, 2,767 LUT4, 5,795 FF | 166.20 MHz, 3,416 LUT4, 6,530 FF |
| `out_framer` out of context, 200 MHz target | 217.06 MHz, 1,593 LUT4 | 201.13 MHz, 1,609 LUT4 |
| vector FIFO block RAMs | 2 DP16KD | 4 DP16KD |
| whole design after synthesis (`make synth`, 480ab14) | 196 DP16KD, 42,103 LUT4, 44,783 FF | 198 DP16KD, 42,812 LUT4, 45,637 FF |

```
[475271333] resume after the retrain at 382650000: 92.62 us, LINK_UP after 19.72 us, batch 5 opened at 19.76 us
[2403400000] worst last-in to last-out latency 99.9 us
[2403400000] steady-state rate 81.72 M lookups/s, 94208 lookups in 1152.9 us
scatter walk, from the second batch: 23 batches, 113052 cycles, busy 83.3%, ... readout hold 4.6%, ...
ooc out_core at 120 MHz: exit 0; Max frequency for clock 'clk': 166.20 MHz (PASS at 120.00 MHz);
ooc out_framer at 200 MHz: exit 0; Max frequency for clock 'clk': 201.13 MHz (PASS at 200.00 MHz);
```

Most reads of the rated mix still hold the walk, because the link asks for
a bag every 14.4 to 16.2 core cycles and the walk is free less often than
that, but no read holds it more than once, and the walk lost fewer cycles
than before (about 5,200 against 5,390 over 23 batches). With one row in
every lookup, where the walk is never free, it lost slightly more: 3,792
cycles over 15 batches against 3,711, 253 of 256 reads a batch against
247, within the bound of one per bag. Its walk busy fraction still rose,
from 79.5 to 82.6 %, and the cycles with no batch to walk fell from 15.4 to
12.0 %, as the scatter of the batch after next waits less for the shorter
readout. The out-of-context figure of `out_framer` fell to 201.13 MHz;
its worst path runs from the word queue's full logic through the prefetch's
take into the enable of the 65-bit head register. A version that loaded
the head register whenever it was free gave 201.09 MHz and was not kept.
The figures of run 039 for the base are those of its logs; the two resume
cases and the OOC runs of the base were run again at 09f0f18 and agree.

`make lint`, `make unit` (12 of 12, run as `make -C tb/unit all -j2`),
`make sim` (74 of 74, through `tb/run_cases.py --jobs 2`) and `make
model-test` (163) pass. The output unit testbench now checks that the link
sends the BAG frames of a 256-bag readout with the walk always busy with no
more idle words than CREDIT frames between them; with the urgent fill set
to 4 words in a copy of `out_core` it failed (5025 cycles, 1051 idle words
for 17 CREDIT frames). The top-level testbench checks that a read is taken
four cycles after its `rd_urgent` and within 600 cycles.

Synthesis of the whole design and packing pass (`make synth pack`, 198 of
208 DP16KD, 63 % of the logic cells). The two resume cases and
`readout_under_full_walk` pass again at 480ab14 with the same times.

## Full-length cases and place and route at 6b83390

All seven full-length cases pass at 6b83390 (the branch head, RTL as
d2fd1e3):

| Case | Steady state (M/s) | Target | Worst latency (us) | Walk busy from the 2nd batch |
|---|---|---|---|---|
| rated_mix | 81.72 | 72 | 99.9 | 83.3 % |
| batch256 | 76.02 | 72 | 20.0 | 78.9 % |
| one_row_full | 84.99 | 72 | 208.8 | 82.6 % |
| one_bag_full | 81.27 | 72 | 99.3 | 83.9 % |
| zipf_dup16_full | 84.95 | 72 | 100.8 | 82.6 % |
| all_distinct_full | 28.18 | 18 | 301.6 | 29.4 % |

`update_stream_reset_resume` passes; serving resumed 113.3 us after
LINK_UP following its SDRAM reset (102.8 us at 09f0f18), where the 100 us
limit does not apply.

Seeds 2 and 1 were placed and routed side by side with run 040 (`make
synth`, then `flow/pnr_seeds.sh 2 1`). Synthesis gives 198 DP16KD and
53,442 logic cells after packing.

| Seed | clk_core (90) | clk_sdram (133.33) | clk_rx (150) | clk_tx (150) | Routing | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | **97.14** | 133.14 | **167.84** | **172.38** | 144 min | pass, 0.017 ns | pass, 1218 paths |
| 2 | **100.20** | 133.01 | **165.45** | **165.51** | 222 min | pass, 0.059 ns | pass, 1218 paths |

```
clk_core: target 90.00 MHz, 66803 endpoints, 0 failing, worst slack 0.817 ns (97.14 MHz)
clk_sdram: target 133.33 MHz, 23095 endpoints, 2 failing, worst slack -0.011 ns (133.14 MHz)
clk_tx: target 150.00 MHz, 3783 endpoints, 0 failing, worst slack 0.866 ns (172.38 MHz)
   -0.011 ns      2 endpoints  channel1 -> channel1.slot_map
```

The core and transmit clocks, the two that the change touches, meet with
7.9 % and 14.9 % of margin on seed 1. The SDRAM clock misses by 0.011 ns on
a path inside channel 1, from the map write flag to the enable of a slot
map register, which the change does not touch; at 09f0f18 the same seed
met the SDRAM clock by 0.027 ns (run 040). One seed is no sign-off: the
change has not been through `make full`.

Not run: coverage, the planted faults, the gate-level and four-state runs
and seeds 3 and 4. Seed 2 finished after the first version of this record
and misses the SDRAM clock by 0.018 ns (one endpoint), so on this netlist no
seed yet meets every clock. No case is built at the point where the vector FIFO is full when
the link is lost (specification, Resume after a retrain).
