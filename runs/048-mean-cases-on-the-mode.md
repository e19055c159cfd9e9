# Run 048: mean-mode cases on the wired mean mode

The mean-mode cases of the case generator (nine short, three full length)
ran with the testbench of commit a6150e9 against the RTL of commit 6ea6b93,
the first in which CONTROL[5] reaches the segmenter, the output core and the
framer's divider. Every averaged bag came out exact, in every case. The
mode misses its rate and latency by more than the specification's estimate,
because a mean bag takes about 82 transmit cycles at the head of the mode's
RTL (91 at 6ea6b93) instead of 65.

Before the run, main's RTL (commit 2ec1d82, where the bit has no effect)
failed all nine mean cases and `register_access`, each at its first
averaged bag, and passed every other short case. That shows the cases see a
missing mode.

`mean_core_reset` failed first on 6ea6b93 with `asic: frame type 11 has CRC
2feb4484, computed b8983086`, 1.36 us after the write of the core reset
began. It is the first case with a core reset during a readout. The
specification has a core reset finish the frame on the wire with an
inverted CRC, but the testbench's link model accepted a cut frame only after
a transmit or board reset. Since a6150e9 it lets one frame with a bad CRC
through between the start of a core reset and its FLUSH, and the case passes.

```
RESULT mean_core_reset PASS
[285632501] asic: frame type 11 with a bad CRC after a core reset, ignored
listed misses: 1 (see tests/known_failures.txt)
97 passed, 0 failed
```

| Short suite | 2ec1d82 (no mode) | 6ea6b93 |
|---|---|---|
| sum-mode cases | 87 pass, `register_access` fails (batch 2 averaged) | 88 pass |
| mean-mode cases | 0 of 9 pass (`mean_one_lookup_bags` at its first bag of two lookups) | 9 of 9 pass |
| listed miss `resume_behind_queued_batch` | 112.63 us | 112.63 us |
| testbench CPU time of the suite | 2,517 s | 2,578 s (mean cases 331 s) |

A copy of 6ea6b93 whose segmenter hands the output core the live CONTROL[5]
instead of the batch's copy fails `mean_mode_change_readout`,
`mean_mode_change_open` and `register_access`. In the readout case the
write landed in the readout of batch 1, which still came out averaged, and
batch 2, closed behind it, came out summed.

The full-length cases ran from `python3 -m model.gen_cases --full`, and
`rated_mix` ran beside them on the same RTL. They ran again on commit
0dc12bf, where the framer loads the next mean descriptor as soon as the
divider has taken the last element of a bag, and on commit ebf6244, which
registers those conditions a cycle ahead and spaces the interval CREDIT
frames at 160 words while mean frames go. Commits 6eed81a and 90a3b4c,
the latter the head of the mode's RTL when this record was written, gave
the figures of ebf6244 to the last digit in every case of the table. The
short suite gave the same 97 passes on all four.

```
[4922525000] BAG frames every 604.9 ns (90.7 transmit cycles) in 24 readouts of 64 bags or more, slowest 614.1 ns
[4462325000] BAG frames every 529.7 ns (79.4 transmit cycles) in 24 readouts of 64 bags or more, slowest 545.3 ns
[4462325000] steady-state rate 30.20 M lookups/s, 94208 lookups in 3119.2 us
[1157571111] %Error: ... a read of bag 19 waited more than 600 cycles
```

| Case | Figure | 6ea6b93 | 0dc12bf | ebf6244 to 90a3b4c |
|---|---|---|---|---|
| `rated_mix_mean` | steady state, whole run (M/s) | 26.45, 25.77 | 30.20, 29.30 | 29.30, 28.46 |
| | worst latency (limit 200 us) | 426.0 us | 368.6 us | 381.6 us |
| | BAG spacing (transmit cycles) | 90.7 | 79.4 | 81.9 |
| | result | fails rate, latency, read wait | the same | the same |
| `one_row_full_mean` | steady state, whole run (M/s) | 26.56, 24.55 | 30.47, 27.83 | 29.62, 27.12 |
| | worst latency, BAG spacing | 428.5 us, 90.4 | 388.9 us, 78.8 | 396.2 us, 81.0 |
| | result | fails rate | the same | the same |
| `one_bag_full_mean` | steady state, whole run (M/s) | 39.50, 39.80 | 43.57, 43.65 | 42.69, 42.82 |
| | worst latency, BAG spacing | 308.1 us, 90.8 | 272.9 us, 79.5 | 280.2 us, 81.8 |
| | result | fails rate, read wait | the same | the same |
| `rated_mix` (sum) | steady state, latency, spacing | 81.86 M/s, 98.7 us, 26.7 | the same | the same |

`rated_mix` passes on every commit, with the figures of main in run 043.
The `out_unit` testbench gives 74.8 transmit cycles a mean bag at 6eed81a,
so the whole design adds about 7 cycles a bag to it. Where they go has
not been traced.

Every bag value, row count and scatter end matched the model in the three
mean cases. The specification estimates 65 transmit cycles a mean bag (36.9
M lookups/s at 16 lookups a bag), or 73 with a CREDIT frame between every
two BAG frames. At 6ea6b93 the spacing was close to 65 plus the 24 cycles a
BAG frame takes on the link, and the preload of 0dc12bf took 11 cycles
off. ebf6244 gives back 2.5 of them at the top level. The cycles above
the estimate have not been traced. The rated 72 M lookups/s and the 200 us
latency are not met in mean mode, as the specification expects, and the
figures are below its estimate.

A read waits in the testbench at most 600 core cycles, the figure of the
sum-mode readout (specification, section Readout). A mean-mode read is
raised at 60 free words, up to 57 more words can be written behind it, and
it then waits for a free walk cycle until the fill falls below the
`rd_urgent` mark of 36 words. That is about 217 words or 12.8 bags, 498
core cycles at the estimated 65 transmit cycles a bag but 608 at 79.4, 627
at 81.9 and 694 at 90.7. The specification gives no bound on the wait in
mean mode, so the check was left as it is, and both failures stay until the
bag time or the bound is settled.

Not run: the full-length sum cases other than `rated_mix` on the mode's RTL, the
mean cases under Icarus and on the netlist, and a mean-mode resume case at
the worst point of the bag-state chain, which is not written.
