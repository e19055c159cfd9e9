# Run 005: full-length cases in Verilator

The four full-length cases were generated with
`python3 -m model.gen_cases --full --out build/full_cases` and run on the
top-level testbench (`make full-sim` does both). Each compares every bag of
every batch with the reference model and then measures the sustained rate
from the first lookup sent to the last BATCH_END received, and the worst
last-lookup-in to last-vector-out time.

## First attempt (commit 5c3c971)

```
RESULT rated_mix FAIL batch 0 bag 22 element 0 is 4a06, expected 491f
RESULT all_distinct_full PASS
RESULT one_row_full FAIL rate 55.57 M lookups/s below 72.00
RESULT batch256 FAIL batch 1 bag 1 element 0 is 48c6, expected c99d
```

Tracing every reference into the reduction array showed 2 to 4 references
per batch carrying a never-written slot. Two whole UPDATE frames of the
table load had been dropped by the receiver with "staging full". The update
pool takes one update-FIFO entry per SDRAM cycle, 19 entries per update,
which is 7.0 M updates/s, while back-to-back 8-update frames arrive at 7.2 M/s.
The backlog outgrew the three staging buffers and the 512-entry FIFO although
the ASIC stayed inside its 128-update credit.

The update FIFO is now 4096 entries deep, which holds a whole update credit
(128 x 19 = 2432 entries) plus markers. The rate work in the same change:
CREDIT frames no longer follow every limit change while vector frames wait
(they had taken 6822 frame slots against 4113 BAG frames), the readout port
goes back to the walk right after a read, and each channel's row register is
freed when the walk takes the row.

## Second attempt (commit 8fa1819)

| Case | Values | Rate | Target | Latency | Target |
|---|---|---|---|---|---|
| rated_mix | all correct | 64.81 M lookups/s | 72 | 126.4 us | 200 |
| batch256 | all correct | 63.97 M lookups/s | 72 | | |
| one_row_full | all correct | 62.39 M lookups/s | 72 | | |
| all_distinct_full | all correct | 26.67 M lookups/s | 18 | | |

The latency target and the all-distinct rate are met. The 72 M lookups/s
target is missed in three cases.

In the steady state of rated_mix and batch256 the walk is busy only 77% and
73% of core cycles. The rest goes to pipeline restart bubbles between lists
(12% and 10%), waiting for a 10-beat row to assemble (6% and 11%) and bag
readout (4%). The return FIFOs were never empty while the scatter waited, so
the SDRAM is not the limit. Each channel holds one assembled row, and at four
duplicates most lists are one or two references long, so the walk often
waits for the next row. A second row register per channel is the next step;
it changes the architecture and goes through a review first.

one_row_full spends about 185 us of its 263 us run in the SDRAM power-up
before the first read, which the measurement includes. Its steady state is
51.4 us per 4096-lookup batch (79.7 M lookups/s), limited by the 4096-cycle
walk plus an 18-cycle readout per bag.

Not run: the full cases under the planted faults, and any seed or clock
variation.
