# Receiver testbench

The testbench drives the eight data pads of `link_rx` from a model of the
ASIC, with a few bits of skew on each lane and one lane a whole word behind.
While the link is down the model sends TRAIN with an ALIGN every sixteenth
word, and once it is up it sends the frames that the test queues. Records and
update entries are compared in order with what each frame must produce, and
the credit limits, frame and update numbers, write count and event counts are
checked after each phase.

| Phase | What is checked |
|---|---|
| reset and first training | no output in reset or in the first cycle after it, the link held down until the flush, limits of 512 records and 128 updates |
| good and open batches | records, markers and updates in link order, and the ABORT credit of an open batch |
| CRC, header, count and protocol errors | ABORT reasons, discarded frames, link down and a retrain from zero after a header error |
| update numbering | damaged and out-of-order UPDATE frames, an OPEN with a wrong number |
| update slots past the device | first, middle and last updates of their frames and a frame of two: one PROTOCOL detail 5 entry a frame, a lone header with bit 31 set in each update's place in the stream, no credit held for it. Seen failing on the update stage and receiver core before void headers. |
| update staging | frames of 8, 1, 1 and 1 updates and other mixes back to back with the update FIFO always ready: every frame staged, no more than nine updates held; with the FIFO full, 18 frames of one or two of eight behind nine of one taken and the next refused (PROTOCOL detail 6) |
| refused OPEN | an OPEN with bag count 0 behind an open batch, with the expected and with a wrong update number: PROTOCOL detail 1 and then detail 2, neither lost; alone, detail 2 only; a wrong number alone behind an open batch, detail 1 and then 8 |
| service flush | RESYNC first, epochs and counts from zero, no restart before `flush_done` rises |
| record queue overrun | the queue full with the record FIFO not ready, one log entry, the batch discarded |
| coincident log entries | a retrain request timed so that the link goes down in the cycle in which a frame of an open batch fails its CRC: LINK_LOSS and then CRC are logged, both with the batch id |
| error FIFO refusing | three damaged frames and a retrain with `err_ready` low: the CRC entry and the later LINK_LOSS leave in that order once it rises, the first flagged `err_lost` |
| eye search probe | a lane going absent late in a search step |

## Eye search probe

At every tap of a search the probe counts the 32 observed nibbles from the
window clear, and applies the rule of the specification (section Lane
training) to the nibbles of lane 2. Three nibbles in a row without a
transition make the lane absent, and the search must then start again
without a verdict for that tap. A lane that stays present must get its
verdict. The probe checks both at every tap of every search in the run.

For the probe itself, a retrain starts a narrow search, and at each step the
link model holds lane 2 still for eight cycles from cycle 24 to 29 of the
window. The probe goes on until the lane has gone absent on the 31st and on
the 32nd observed nibble, and fails if that does not happen in 60 steps.

The verdict of a tap is taken in cycle 4 of the next slot, once the absent
flags include the 32nd observed nibble. With `rtl/rx_align.sv` of commit
961754e, which took it in cycle 3, the probe fails:

```
ERROR eye search: lane 2 absent from observed nibble 32, verdict 1
ERROR eye search: lane 2 absent from observed nibble 32, search restarted 0
```

A verdict strobe that takes the absent flags a cycle late (`!absent_any`
instead of `absent_q == '0` in `rtl/rx_align.sv`) is caught at the same
nibble. The receiver's own check of the strobe stops the run first
(`rx_align: verdict strobe stale`), and with that check silenced the probe
reports `lane 2 absent from observed nibble 32, verdict 1`. To repeat either,
copy `rtl/rx_align.sv` into the build folder, make the change and run the
unit with `UNIT_REPLACE=rtl/rx_align.sv=<copy>`.

## Log entries

On the receiver of commit 961754e, which wrote only the first of several
entries of one cycle and ignored `err_ready`, the two log phases fail:

```
ERROR link loss and CRC error in one cycle: 1 log entries '{'h6040003}, expected 2 '{'h6040003, 'h1040002}
ERROR 0 entries taken with the error FIFO refusing, err_valid 0
ERROR entries held with the error FIFO refusing: 0 log entries '{}, expected 2 '{'h1000002, 'h6000003}
```

That run needs the `flush_sent` toggle of the old receiver driven by the
testbench, which the current receiver no longer has.

## Update staging and the refused OPEN

With `rtl/rx_update_stage.sv` of commit 98807e2, which held three frames
whatever their size, the staging phase fails at its first mix (the fourth
frame, of one update behind one of eight, is refused):

```
ERROR mixed update frames: 0 words unsent, 0 records and 1748 update entries missing
ERROR 1 frames refused for staging in the update mix
```

With `rtl/rx_parser.sv` of the same commit, which dropped the refused OPEN's
entry behind an ABORT, the refused OPEN phase fails:

```
ERROR refused OPEN behind an open batch: 1 log entries '{'h3012001}, expected 2 '{'h3012001, 'h3012102}
```
