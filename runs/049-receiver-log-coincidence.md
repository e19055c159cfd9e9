# Run 049: coincident receiver log entries, the SDRAM reset stop and the channel's head check

The runs were made on a branch based on main at 2ec1d82, whose
RTL they did not change. Main's slot map, segmenter and channel changes
(3c42c87, 895abae, 992c0e3) were merged into the branch afterwards (2bad4ff,
b6ac3d0), and the new cases, the fault table and coverage were run again on
them. The machine ran other simulations beside them, at a load of 8 to 16 on
15 cores.

## Which receiver entries can arise in one cycle

The receiver's four log sources (LINK_LOSS, a rejected frame, COUNT for a
batch past 4096 lookups, PROTOCOL detail 7) each write one cycle after their
cause, and words reach the parser every other receive cycle. Reading
`rx_parser` gives the cycles below, counted from the trailer word of a frame
at cycle T.

| Source | Cause | Writes in cycle |
|---|---|---|
| rejected frame | CRC or payload error at the frame's end | T+2 |
| PROTOCOL detail 7 | last record of the last word refused (first to third of a group of four) | T+2 |
| PROTOCOL detail 7 | fourth record of a group refused | T+3, only if the batch is still open |
| PROTOCOL detail 7 | the OPEN of this frame refused | T+5 |
| COUNT | 4097th lookup in the last word | T+1 at the latest |
| LINK_LOSS | the word after the frame, if it is TRAIN or not IDLE or a start | T+5 at the earliest, three cycles after the word |

So the stimulus can build two pairs: LINK_LOSS with PROTOCOL detail 7 behind
an OPEN that the queue refuses, and a CRC error with PROTOCOL detail 7 when
the last record of the frame is lost. COUNT and PROTOCOL detail 7 never
write together, because an overrun is not taken in the cycle after a
4097th lookup. Three or four sources in one cycle would need a link loss from
a retrain request or a service flush in the cycle of the trailer, and the
testbench cannot aim either, because a register write waits for the link to
drain.

The ASIC model takes a new command, `train_next`, which sends the first
TRAIN word right after the last word of the frame before it. The events
`retrain` and `link_loss` act only after the link has drained and up to
100 ns later. `+rx_log_trace` prints each receive cycle in which a log source
writes, the record queue refuses an entry or the link goes down.

`record_queue_open_lost_link_loss` refuses the OPEN of batch 2 as in
`record_queue_open_lost` and trains right after it. The refusal and the link
going down fall in one cycle, and LINK_LOSS and PROTOCOL detail 7 write in
the next (sources are printed as PROTOCOL 7, COUNT, frame, LINK_LOSS):

```
[253310900] rx cycle 37997 W: log sources 0000 (protocol 7, count, frame, link loss), queue refused 1, link down 1, batch open 1
[253317567] rx cycle 37998 O: log sources 1001 (protocol 7, count, frame, link loss), queue refused 0, link down 0, batch open 0
```

The log reads `06000202` (LINK_LOSS, batch 2, detail 2) and then `03000207`,
in source order, and LINK_LOSS carries the id of the batch that the receiver
still had open in that cycle. The model predicted this after a change, and
with the order it gave before (`03000207`, then `06000002`) the case fails
with `register 0x031 reads 06000202, expected 03000207`.

`record_queue_overrun_crc_error` loses the last record of a frame twice and
fails that frame's CRC each time (a bit of the CRC word, so every record
stays as sent). The stimulus marks these overruns `record_overrun 4 4 last`,
and only then does the model take a lost record in a bad frame.

```
[253890900] rx cycle 38084 O: log sources 0000 (protocol 7, count, frame, link loss), queue refused 1, link down 0, batch open 1
[253897567] rx cycle 38085 W: log sources 1010 (protocol 7, count, frame, link loss), queue refused 0, link down 0, batch open 0
[253917567] rx cycle 38088 O: log sources 0000 (protocol 7, count, frame, link loss), queue refused 1, link down 0, batch open 0
[277044233] rx cycle 41557 W: log sources 0010 (protocol 7, count, frame, link loss), queue refused 1, link down 0, batch open 0
```

Batch 1 ends on record 21, the first of a word. The CRC and PROTOCOL entries
write in one cycle and are logged `01000102`, `03000107`, and the CRC
error's ABORT takes the queue's last entry, so the overrun's ABORT is refused
(cycle 38088) and the segmenter drops batch 1 for CRC (`01000100`). Batch 2
ends on record 24, the fourth of a group, which is refused in the cycle the
CRC entry writes, when the batch is closed already. Only `01000202` and the
drop `01000200` are logged. Both forms are now in the interface document
(Collisions by resource). With the entries of batch 1 swapped the case fails
(`register 0x031 reads 01000102, expected 03000107`), and with a PROTOCOL
entry expected for batch 2 it fails on the entry count (`register 0x030 reads
00000005, expected 00000006`).

A link loss in the cycle of a record overrun can only be the lost OPEN
above. A record lost in a LOOKUPS frame is refused at T+2 at the latest,
and a word after the frame takes the link down at T+4 at the earliest.

## The SDRAM reset control's stop

At 2ec1d82 `sdram_reset_ctrl` had one line left uncovered (30 of 31): a
board reset during the stop of an SDRAM soft reset. With a plain write of
CONTROL[1] and the board reset behind it, the board reset came 510 ns after
the stop began, while the stop lasted 330 ns with one channel writing
updates and 442 ns with all four. The testbench's reset domain
`sdram_board_cut` cuts the write after its last data nibble, which the port
still performs, and resets the board 100 ns after the cut.
`sdram_reset_board_in_stop` does that with every channel writing updates,
and `+sdram_reset_trace` shows the stop turned into a close:

```
[233880000] SDRAM reset control IDLE to STOPPING, soft request 1, board reset 0
[234045000] SDRAM reset control STOPPING to CLOSING, soft request 0, board reset 1
[234180000] SDRAM reset control CLOSING to HOLDING, soft request 0, board reset 1
```

The top-level checks do not see a copy of the control without this line,
whose stop then runs into its discard before the close. The unit testbench
does: `board reset 1 cycles into a soft reset, no close request`, 8
mismatches.

## The channel's head check

The check added with the head wait of 66f0778 compares the registered epoch
check with the live one. With heads in request order the two always agree,
because the epoch window is either empty or holds the epoch of the next
head, so no case could make it fire. The channel testbench now shows the last
entry at the output of an empty request FIFO, and a probe sends a ROW of
epoch 42 one cycle after the last ROW of epoch 41 was taken, before marker
42. The fixed channel leaves it waiting. A copy without `!head_arrived`, the
behaviour before 66f0778, fails with `sdram_channel: epoch check 1 used for a
head it was not made for` at 1329.84 us, and so does the plant of
`head_arrived` a cycle late, the new row `channel_head_arrived` of the
early-flag fault table.

## Results

| Run | Commit | Result |
|---|---|---|
| `make coverage` at the base | 2ec1d82 | 88 short cases pass, `resume_behind_queued_batch` a listed miss; 98.4 % (4,570 of 4,645), `sdram_reset_ctrl` 96.8 % |
| `make coverage` | d3d1163 | 91 pass, one listed miss; 98.4 % (4,572 of 4,645), every file at 90 % or more, `sdram_reset_ctrl` 100 % |
| `make coverage` | 80f543a | the same figures and uncovered lines, with the second overrun of `record_queue_overrun_crc_error` |
| `make early-flag-faults` | 80f543a | 33 of 33 caught, the three clean units pass, 486 s |
| `make model-test` | 80f543a | 195 pass |
| `make cases-check` | 80f543a | pass |
| the three new cases with both traces | 2bad4ff, b6ac3d0 | pass, the traces above unchanged to the cycle |
| `make early-flag-faults` | 2bad4ff | 37 of 37 caught (four rows came with main), clean units pass, 563 s |
| `make coverage` | 2bad4ff | 91 pass, one listed miss; 98.4 % (4,581 of 4,654), every file at 90 % or more |
| `make unit` | 2bad4ff | 14 of 14 pass |
| `make early-flag-faults` | b6ac3d0 | 37 of 37 caught, clean units pass, 591 s |
| `make coverage` | b6ac3d0 | 91 pass, one listed miss; 98.4 % (4,588 of 4,661), every file at 90 % or more, the same uncovered lines as at 80f543a |
| channel testbench on a copy without `!head_arrived` | b6ac3d0 | fails with the epoch check at 1329.84 us |
| `make model-test`, `make cases-check` | b6ac3d0 | 195 pass, pass |
| `make unit` | b6ac3d0 | 14 of 14 pass |
| the three new cases, `make cases-check`, `make model-test` | 3d38a2a (main's mean mode merged) | 3 pass with the same traces; pass; 205 pass |

Line coverage by file at b6ac3d0, with main's changes merged (counted lines, covered):

| File | Lines | Covered | Percent |
|---|---|---|---|
| batch_segmenter | 472 | 459 | 97.2 % |
| cdc_async_fifo, cdc_handshake, cdc_pulse, cdc_reset_sync, cdc_sync | 149 | 149 | 100 % |
| clock_reset | 24 | 23 | 95.8 % |
| dedup_bank | 323 | 313 | 96.9 % |
| ebr_sdp36 | 28 | 28 | 100 % |
| fulton_emb_top | 250 | 236 | 94.4 % |
| link_rx | 57 | 55 | 96.5 % |
| out_core | 205 | 203 | 99.0 % |
| out_framer | 209 | 207 | 99.0 % |
| out_round, out_tx_phy | 35 | 35 | 100 % |
| out_unit | 31 | 30 | 96.8 % |
| pair_buffer, reduce_array, ref_store | 114 | 114 | 100 % |
| reduce_engine | 62 | 61 | 98.4 % |
| reg_errlog | 37 | 35 | 94.6 % |
| reg_file | 175 | 173 | 98.9 % |
| reg_qspi, row_return_fifo | 57 | 57 | 100 % |
| rx_align | 330 | 324 | 98.2 % |
| rx_core | 121 | 119 | 98.3 % |
| rx_crc_pkg, rx_credit, rx_lane, rx_queue, rx_update_stage | 206 | 206 | 100 % |
| rx_parser | 634 | 629 | 99.2 % |
| scatter | 202 | 200 | 99.0 % |
| sdram_channel, sdram_phy, sdram_reset_ctrl, sdram_scheduler | 575 | 575 | 100 % |
| sdram_slot_map | 41 | 40 | 97.6 % |
| skid_buffer | 20 | 20 | 100 % |
| update_pool | 304 | 297 | 97.7 % |
| total | 4,661 | 4,588 | 98.4 % |

`fe_pkg` has no counted line (its functions are evaluated only by the
elaborator). `reg_errlog`'s two uncovered lines are its overflow on an entry
that the receiver marks lost and on a source offering while its holding
register is full. The receiver marks an entry lost when a source writes
twice while the error FIFO is held in reset by a core PLL lock loss, and the
ASIC model sends no frame during a lock loss, so no short case reaches it.

## Not run

The full-length cases, synthesis, place and route, the gate-level and
four-state runs were not run, as the RTL did not change. The four-state
testbench and `tb_top` were compiled in Icarus with the changed link model
and monitors, and not run there. No top-level case has three or four
receiver sources writing in one cycle, or an entry lost in the receiver.
With main's mean mode merged (3d38a2a) only the three new cases, the case
check and the model tests were run, not the rest of the short cases,
coverage, the unit testbenches or the fault table.
