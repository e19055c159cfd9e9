# Run 017: resume after a retrain, measured

The specification summed the steps of a retrain and a flush to 65 us, and no
case measured the resume time. The testbench now times every retrain from
the ASIC's first TRAIN word to the first SDRAM READ of the first batch opened
after it, and the new short case `resume_after_retrain` checks it against
the 100 us limit at the point the derivation names: a 256-bag batch early in
its readout, two more 256-bag batches behind it, the OPEN of the open batch
waiting for its bag state with 500 records behind it, and 128 updates for
channel 1 behind that OPEN.

The first form of the case had every row of batch 1 spread over the four
channels and sent its 128 updates after the 500 records. Its retrain came
about 23 us into the readout of batch 1, because the records waited for
record credit and the updates went out only after them. Batch 1 was then
given 256 distinct rows on one channel, which made no difference, since the
retrain moved with its readout. Sending the updates before the records,
which need no record credit, brought the retrain to about 5.8 us after the
end of the scatter of batch 1.

| Form of the case (RTL of 0795aa2) | Retrain at | Resume time |
|---|---|---|
| rows of batch 1 on four channels, updates after the records | 268.45 us | 84.45 us |
| 128 rows of batch 1 on channel 0, updates after the records | 330.45 us | 84.53 us |
| 256 rows of batch 1 on channel 0, updates after the records | 398.85 us | 84.32 us |
| 256 rows of batch 1 on channel 0, updates before the records (committed) | 381.15 us | 101.95 us |

```
[483101667] resume after the retrain at 381150000: 101.95 us, LINK_UP after 1.23 us, batch 5 opened at 1.28 us
RESULT resume_after_retrain FAIL resume after a retrain took 101.95 us, above 100 us
```

The cause is the bag state. Batch 5 takes the copy of batch 2, which is freed
only when the readout of batch 2 ends, and that readout follows the readout
of batch 1 (48.6 us each). The link itself was up again after 1.23 us. The
case is listed in `tests/known_failures.txt`, and the specification (Resume
after a retrain) gives the definition, the derivation with the bag-state
wait and the figures. Every batch result, counter, error-log entry and
register the case reads matched the model. A copy of the case with RETRAINS
and one log entry expected wrong failed on both reads. Under Icarus
(`make -C tb CASE=resume_after_retrain SIM=icarus`, commit 0c7b999, about
20 minutes) the case gives the same 101.95 us and the same single error.

`make sim` at commit 63c8169: 44 passed, 2 listed misses
(`board_reset_mid_traffic`, `resume_after_retrain`). The same run timed every
retrain of the other cases, and `credit_retrain_fifo_full`, a link loss with
the record FIFO full, took 100.57 us, also over the limit but not checked
there. SDRAM and board resets took 187 to 200 us, which the 200 us
initialisation of the channels sets. After `rx_reset_idle_log` was added,
the short cases at commit b5f7421 (`tb/run_cases.py` as `make sim` runs it,
two at a time) gave 45 passed and the same 2 listed misses.

Not checked: the exact worst point (the retrain at the first cycle of the
readout, about 108 us by the derivation) and a fourth bag-state copy, which
is the likely fix and touches the segmenter. No RTL was changed, so no
out-of-context timing was run.
