# Run 021: numbered update cases on the integrated design

After the numbered UPDATE frames of the RTL and of the testbench were merged
(commit 1cdf9d8), seven short cases failed for three causes. Two were in the
RTL and one was in the testbench's ASIC model. Each fix follows Numbered
update frames and the specification as written, and no check was eased.

## LINK_UP bit 17 after a transmit reset

The framer raises its retrain flag whenever it sees the receive link down.
Its copy of `rx_up` comes through a two-flop synchronizer on the transmit
reset, and that synchronizer reset to zero. After a transmit reset alone,
the framer therefore saw the receive link down for two cycles, and LINK_UP
set bit 17 although the receiver had kept `F` and its totals. The
synchronizer now resets to one (commit 52a412a). The transmit link trains
for at least 1024 words after its reset, so the two cycles in which it
shows up before it has sampled are never used. A receive link that is
really down still raises the flag two cycles later.

```
before: [249279164] asic: LINK_UP after a transmit reset alone has bit 17 set
after:  RESULT update_tx_reset_frame_report PASS
```

## Update limit behind the running total

In `update_staging_full_resend` and `update_wrong_number_staging_full` the
ASIC sends beyond its update credit on purpose. Its running total then
passes the limit until the receiver takes the totals of the next good frame,
as the specification allows for a refused frame. The ASIC model took
`limit - total` as unsigned, so a total 8 ahead read as 4294967288 credits
over. The difference is now signed (commit 861bee1). A limit more than 128
ahead is still an error, and a limit behind the total is a new error unless
a frame went out beyond credit since the ASIC last held credit. With the
beyond-credit flag forced clear in a copy of the model, the new check failed
`update_staging_full_resend` as it should:

```
RESULT update_staging_full_resend FAIL asic: update limit 428 is 8 behind the running total, though every update went within credit
```

## No FLUSH after a receive reset in an update burst

A receive reset clears the update FIFO. When it lands in a burst, the pool
may have taken the header and a few words of an update whose other words
were still in the FIFO. The pool kept filling that slot for good, its idle
flag never rose, and step 3 of the service flush waited for ever. We saw
this in `update_flush_renumber` and `update_flush_frame_corrupt`, and their
entry in the known failures noted it with unnumbered frames as well.

The SDRAM domain now has a copy of the update FIFO's read-side reset
(`stream_reset`). It sets `stream_cut`, and once the FIFO and both stages
are empty the pool drops the open fill and frees its slot (commit 1064bdc).
The dropped update is not counted as freed or in UPDATES_LOST, which the
cases expect to stay at zero. Nothing enters the FIFO again until the
receiver writes RESYNC at the end of the flush, so a fill of the new session
cannot be dropped. The pool testbench sends a header and seven words, raises
the cut and checks that the slot comes back uncounted. It failed as it
should with the cut branch disabled ("the partial update still holds its
slot") and with the drop counted as lost ("1 updates lost and 0 freed").

```
before: [365081000] asic: no FLUSH within 8192 words of the reset, retraining
        RESULT update_flush_renumber FAIL time-out after 3000 us while waiting for FLUSH (7)
after:  RESULT update_flush_renumber PASS
```

## Results

The short cases were run with `tb/run_cases.py --tag short --sim verilator
--jobs 3 --known tests/known_failures.txt`, before on commit 1cdf9d8 (the
seven cases alone) and after on commit 861bee1 (all cases).

| Case | Before | After |
|---|---|---|
| `tx_reset_mid_batch` | FAIL, bit 17 set | PASS |
| `first_cycle_after_reset` | FAIL, bit 17 set | PASS |
| `update_tx_reset_frame_report` | FAIL, bit 17 set | PASS |
| `update_staging_full_resend` | FAIL, limit check | PASS |
| `update_wrong_number_staging_full` | FAIL, limit check | PASS |
| `update_flush_renumber` | FAIL, listed miss | PASS |
| `update_flush_frame_corrupt` | FAIL, listed miss | PASS |
| All short cases | | 63 passed, 1 listed miss |

The listed miss is `resume_after_retrain` at 102.96 us. Commit 1cdf9d8
gives the same 102.96 us, while its line in the known failures still quotes
the 101.95 us of an earlier run.

`make lint`, `make cases-check`, `make model-test` (131 passed) and the unit
testbenches (11 passed, on commit ea8fe5d) pass. The `sdram_channel` unit
testbench needed the pool's new ports tied off.

`flow/ooc.sh update_pool` on seed 1 gives 168.12 MHz on commit 1cdf9d8 and
164.37 MHz on commit 1064bdc, both short of the 177 MHz target. Both worst
paths run from the free-list push through the `held` arithmetic into the
slot-available flop. The added cut logic is not on either of them.

## Not run

Synthesis of the whole design, place and route, the gate-level smoke case
and the four-state run were not repeated. The crossing list gives the
reset synchronizer from the receive to the SDRAM domain as the update FIFO
read side only, and it does not yet name the new `stream_reset` copy. The
crossing check matches that row by its synchronizer module, so it should
accept the copy, but it was not run.
