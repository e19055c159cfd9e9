# Run 048: mean-mode cases on the first wired mean mode

The mean-mode cases of the case generator (nine short, three full length)
ran with the testbench of commit a6150e9 against the RTL of commit 6ea6b93,
the first in which CONTROL[5] reaches the segmenter, the output core and the
framer's divider. Every averaged bag came out exact, in every case. The
mode misses its rate and latency by more than the specification's estimate,
because a mean bag takes about 91 transmit cycles instead of 65.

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
`rated_mix` ran beside them on the same RTL.

```
[4922525000] BAG frames every 604.9 ns (90.7 transmit cycles) in 24 readouts of 64 bags or more, slowest 614.1 ns
[4922525000] steady-state rate 26.45 M lookups/s, 94208 lookups in 3561.9 us
[1157571111] %Error: ... a read of bag 19 waited more than 600 cycles
```

| Case | Steady state (M/s) | Whole run (M/s) | Worst latency (us) | BAG spacing (transmit cycles) | Result |
|---|---|---|---|---|---|
| `rated_mix_mean` | 26.45 | 25.77 | 426.0 (limit 200) | 90.7 | fails rate, latency, read wait |
| `one_row_full_mean` | 26.56 | 24.55 | 428.5 | 90.4 | fails rate |
| `one_bag_full_mean` | 39.50 | 39.80 | 308.1 | 90.8 | fails rate, read wait |
| `rated_mix` (sum) | 81.86 | 76.05 | 98.7 | 26.7 | pass, as on main in run 043 |

Every bag value, row count and scatter end matched the model in the three
mean cases. The specification estimates 65 transmit cycles a mean bag (36.9
M lookups/s at 16 lookups a bag), or 73 with a CREDIT frame between every
two BAG frames. The measured 90.7 is close to 65 plus the 24 cycles a BAG
frame takes on the link, which suggests that the division of a bag does not
overlap the sending of the frame before it, but the cause has not been
traced. The rated 72 M lookups/s and the 200 us latency are not met in mean
mode, as the specification expects, and the figures above are below its
estimate.

A read waits in the testbench at most 600 core cycles, the figure of the
sum-mode readout (specification, section Readout). In mean mode the FIFO
drains one 17-word bag every 605 ns, so a read raised when the FIFO is
nearly full can wait for about 15 bags, some 9 us or 800 cycles, before
the fill falls below the `rd_urgent` mark of 36 words. The specification
gives no bound on this wait in mean mode. The check was left as it is, and
both failures stay until the specification states the bound.

Not run: the full-length sum cases other than `rated_mix` on 6ea6b93, the
mean cases under Icarus and on the netlist, and a mean-mode resume case at
the worst point of the bag-state chain, which is not written.
