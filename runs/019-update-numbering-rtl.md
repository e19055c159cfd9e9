# Run 019: numbered UPDATE frames in the RTL

The receiver now takes UPDATE frames in the order of their update numbers
(Numbered update frames). The parser keeps the expected number `E` and its
restart bit, drops a frame with any other number and counts it, aborts an
OPEN whose number is not `E`, and fails the header of a NOP, LOOKUPS or
CLOSE with a nonzero [31:24]. CREDIT frames carry `F`, `E`, the restart bit
and the write count, and LINK_UP carries bit 17. The pool keeps one ring of
arrival indexes per channel for the write count and no longer counts
discarded updates as freed, which closes the old known issue of discarded
credit handed back while the link is up. The receiver restarts the numbering
only once FLUSH has left the transmitter. Commits acfa3b8, 8cc73ca and
b047e3d.

## UPDATES_LOST

UPDATES_LOST read 128 in `sdram_reset_during_update`. A simulation-only count
in a copy of the pool of commit 0795aa2 showed 74 updates lost in the
discard, so the drain count was right. The loss event crosses to the core as
a gray count, and its source took the SDRAM reset, which comes right after
the discard. The count went back to zero under the core's copy, and the core
caught up to the next multiple of 64 as extra losses. The crossing's source
now takes only the SDRAM hard reset.

```
before: RESULT sdram_reset_during_update FAIL counter UPDATES_LOST reads 128, expected 0
        [299347500] pool: update lost, 74 so far
after:  RESULT sdram_reset_during_update FAIL counter UPDATES_LOST reads 74, expected 0
```

The expected 0 is a probe line added to a copy of the case to print the
register, not the case itself. The receive events cross the same way and are
still exposed (README, known issue 8).

## Out of context

`flow/ooc.sh` at a third above the clock, seed 1, before on commit 0795aa2
and after on the commit named. The machine was shared (load average about
30), and the out-of-context figures moved by a few MHz from run to run.

| Unit | Target MHz | Before | After | Commit |
|---|---|---|---|---|
| link_rx (lanes as flops) | 200 | 191.86 | 193.42 | b047e3d |
| update_pool | 177 | 180.70 | 152.28 | acfa3b8 |
| update_pool | 177 | 180.70 | 179.53 | 8cc73ca |
| reg_file, clk | 120 | 138.29 | 127.80 | 8cc73ca |
| reg_file, qspi_sck | 120 | 110.38 | 107.92 | 8cc73ca |
| out_framer | 200 | 207.43 | 217.06 | b047e3d |

The first pool figure came from the ring's write enable, which hung off the
pool's input decision through four LUTs and two long nets (6.57 ns). The ring
push and the count now move a cycle after the queue push. The worst receive
path is still in the parser, now from `batch_open` into the record push
(five LUTs, 5.17 ns). The register file lost 10 MHz on its core clock with
the added counter and read decode, still well above 120. Its QSPI clock
missed 120 MHz before the change as well. The whole output unit cannot be
placed out of context, because its DDR output cells need top-level ports, so
the framer was timed alone.

## Resources

`make synth` of the whole design, before on 0795aa2 and after on b4ef92b.
The 64 distributed RAM cells are the four rings of the write count (4 x 128
x 8 bits). The specification's resource table was not updated.

| Cell | Before | After |
|---|---|---|
| LUT4 | 40,062 | 40,574 |
| TRELLIS_FF | 47,446 | 48,179 |
| CCU2C | 2,693 | 2,842 |
| TRELLIS_DPR16X4 | 305 | 369 |
| DP16KD | 195 | 195 |

## Tests

| Command | Result | Commit |
|---|---|---|
| `make lint` | passes | b4ef92b |
| `make unit` | 11 of 11 pass | b4ef92b |
| `make synth` | passes | b4ef92b |
| `make sim` with the testbench ASIC model and `model/link.py` numbering frames (not committed) | 44 pass, `board_reset_mid_traffic` a listed miss | b047e3d |
| `make model-test` with the same model change | 122 pass | b047e3d |
| `make cases-check` with the same model change | no difference | b047e3d |

The committed testbench ASIC model does not number frames, so `make sim` on
these commits alone fails every case at the power-up LINK_UP, whose bit 17
the model takes for a reserved bit. The six cases run before the run was
stopped all failed that way:

```
RESULT smoke FAIL asic: frame type 16 has non-zero reserved bytes
```

Behind that, the cases that send a second UPDATE frame or an OPEN after an
UPDATE frame would fail on the numbering.

Each new unit check was seen to fail on a broken copy of the RTL
(`UNIT_REPLACE`):

| Broken copy | Unit | Result |
|---|---|---|
| receiver accepts any update number | link_rx | FAIL 155 mismatches, first: update entry 00034456c, expected 0002ad385 |
| pool ignores the ring ages | update_pool | FAIL first: written count 1 passes unwritten update 0 |
| pool counts discarded slots as freed | update_pool | FAIL freed_count 232, 202 frees and 30 lost for 232 updates |
| framer toggles on every final frame | out_unit | FAIL flush_sent toggled 11 times for 2 FLUSH frames |

## Not run

No top-level case exercises the numbering, because the reference model and
the testbench ASIC model do not go back yet. No place and route of the whole
device was run, so the receive clock in the full device (147.95 MHz in run
015) is not known for these commits, and neither is the routed check of the
new crossings against `flow/crossings.tsv`. `make model` was not rerun, because the
models did not change.
