fulton-emb design review
========================

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. Every fault below was shown with a
failing case, and the plan was changed for each one that needed a fix. Later
rows come from a second review of the fixed plan, from the protocol models,
from integration of the RTL, from the review of the rate rework (two row
registers per channel, the next list head read ahead and the readout in free
walk cycles) and, last, from the review of the proposed numbering of UPDATE
frames (Numbered update frames). That rule is now built, and its rows are
covered by the numbered-update cases named there. The short ones pass at
commit 38b2e96; the full-length one has not been run on the built rule. The
last rows come from the study of the mean-pooling mode before its RTL
(specification, Mean-pooling mode) and from a review of that study, whose
open rows still need a decision. The mode's top-level cases are written and
checked against the reference model, and they fail on an RTL without the
mode (commit 2ec1d82). The rows after the channel FIFO row come from a
review of the board test modes, which are specified and not yet built
(specification, Board test modes). Their cases and unit testbenches are
still to be written, and the rows marked open still need a decision.
The last two rows come from a review of the repairs at the ports (update
staging by update, the receive link state in the credit word with the
guarded handshakes, and the reset corner cases). Both are fixed, and the
rest of those repairs held up against the cases worked through them.
Severity is serious when a result can be
wrong, lost or late, and minor when only a margin or a build step is
affected.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Bag flags and counts were two deep. At the rated mix batch ``n+2``
       opens while batch ``n`` is still in readout (96 us against a 57 us
       period), so bag 200 of batch ``n`` leaves unflagged with a partial
       sum and good bags of ``n`` are zeroed.
     - serious
     - Flags and counts three deep, touched bits tied to the accumulator
       buffer, and a lifetime table for all batch state. The copy is taken
       round robin at OPEN, because epochs wrap at 4096.
     - ``oor_late_bags``
   * - A batch dropped after close (SDRAM reset mid-scatter) left touched
       bits set, so a later batch added onto its partial sums or never
       opened. A transmit reset at bag 100 did the same to bags 101 to 255.
     - serious
     - A drop after close stops the scatter, drains the engines and reads the
       buffer out in discard mode. A transmit reset stops only the framer.
     - ``drop_after_close_sdram_reset``, ``tx_reset_mid_batch``
   * - A receive reset zeroed the record FIFO's write pointer while the read
       pointer stayed at 200, so the core read 112 stale records. A core
       reset zeroed the consumed count behind the absolute limit, so the
       ASIC never sent again.
     - serious
     - Crossing FIFOs take both resets and stay not-ready until both sides
       are out of reset. A receive or core reset forces a retrain.
     - ``rx_reset_mid_traffic``, ``core_reset_mid_traffic``, each with an access in the first cycle
       after release
   * - An epoch count could not tell a channel that it held every update
       of an epoch. With channel 0's queue full, an update for a channel 2
       row waited while channel 2 read the old row for the batch after it.
     - serious
     - Every OPEN sends a marker down the update path to all channels, and a
       channel reads batch ``e`` only after marker ``e``.
     - update path model, ``skewed_updates``
   * - An SDRAM soft reset during a write left the burst running with
       ``CS_N`` tied low, and a reset over 3.8 us rewrote the whole page.
     - serious
     - A soft reset goes through a controller that stops every channel at a
       command boundary, lets the update pool discard its queue and then
       resets the domain. A hard reset cannot wait.
     - ``sdram_reset_during_update``
   * - One row in every lookup makes one 4096-entry list. A two-cycle pointer
       chase walks it at half rate and caps intake near 50 M lookups/s.
     - serious
     - One-cycle chase with the EBR output straight to its address, timed
       out of context first.
     - scatter out-of-context timing, ``one_row`` at full length
   * - The SDRAM reorder window issued batch 6's request ahead of batch 5's,
       and a return carried only its list head, so batch 5 completed early
       with a foreign row.
     - serious
     - Windows never span two batches. Requests and returns carry the epoch
       and ENDs are counted per channel per batch.
     - ``all_distinct_full`` with queued batches
   * - Accumulator forwarding covered only the next reference, so same-bag
       references two apart (A-B-A) lost an addend.
     - serious
     - Every read is compared with every write in flight.
     - reduction engine testbench, ``same_bag_1_2``
   * - A 28-slot write FIFO per channel was shorter than an update's wait for
       its marker (about 110 us at 1 M rows/s), so the busiest channel
       stalled update credit.
     - serious
     - One shared 128-slot update pool, and the lower update rate under
       all-distinct traffic is stated.
     - ``rated_mix`` with 1 M updates/s
   * - The close-time scan read all 4096 entries of every bank, so
       256-lookup batches ran at 59 M lookups/s.
     - serious
     - One occupancy bit per group of eight, so scan and clear follow the
       unique count.
     - ``batch256``
   * - QSPI SCK sat in a bank with no clock input, and the oscillator on a
       PLL-only input could not reach the other PLLs.
     - minor
     - QSPI in bank 6 with SCK on PCLKT6_1, oscillator on PCLKT6_0 feeding
       all PLLs on a primary clock.
     - first place and route
   * - Refresh at exactly 7.8125 us left no retention slack, so any SDRAM
       reset broke the claim that table data survives.
     - minor
     - Refresh every 7.0 us, leaving 6.66 ms, and resets up to 6.4 ms keep
       data.
     - SDRAM model retention check in ``drop_after_close_sdram_reset``
   * - Drop after close (SDRAM reset) stopped the scan, leaving hash entries
       that batch ``n+2`` found as false hits.
     - serious
     - Every bank finishes its scan clearing without emitting. Built.
     - insert model, ``drop_after_close_sdram_reset``
   * - Each receive frame rejected for its CRC or header kept its credit, so
       the ASIC ran out after enough errors.
     - serious
     - Running totals in every header, and lost credit is freed on the next
       good frame. Built.
     - update path model, ``crc_error_credit``
   * - An SDRAM reset erased the open batch's marker, and the channels waited
       forever for it.
     - serious
     - Service flush drops every live batch and restarts marker tracking.
       Built.
     - update path model, ``sdram_reset_open_batch``
   * - OPEN and CLOSE took record FIFO entries without credit, so a stream
       of empty batches overflowed the FIFO.
     - serious
     - OPEN costs 2 (one reserved for its ABORT) and CLOSE 1, and the marker
       queues are sized from that bound (388 entries). Built.
     - update path model, ``tiny_batches_credit``
   * - A transmit reset lost batches that had finished but whose frames had
       not gone out, with no report.
     - serious
     - Every batch whose BATCH_END was not confirmed is reported dropped
       (TX_RESET). Built.
     - ``tx_reset_mid_batch``
   * - A lookup whose bag was not below the bag count wrote an accumulator
       that no readout clears, and a later batch added onto it.
     - serious
     - The segmenter drops the open batch (BAG_RANGE). Built.
     - ``bag_out_of_range``
   * - OPEN accepted and the link lost before the segmenter read it. The
       retrain zeroed the credit counts, so the new limit counted 2 entries
       still in the FIFO as free.
     - serious
     - A retrain zeroes the running totals only, and in-use counts are kept.
       The flush zeroes them once the FIFOs and pool are empty.
     - update path model, ``credit_retrain_fifo_full``
   * - An UPDATE rejected by its header after the last batch. The ASIC had
       nothing more to send and waited forever for its update credit.
     - minor
     - An ASIC short of credit sends NOP.
     - update path model, ``update_header_error_idle``
   * - The receiver could go down with no way for the ASIC to learn it, and
       an OPEN sent into the dead link was never reported.
     - serious
     - CREDIT frames go out while the transmit link is up and carry the
       receive link state in status bit 0. LINK_UP names the last OPEN the
       receiver passed on, and the ASIC takes every later batch as never
       received.
     - update path model, ``sdram_reset_open_in_flight``, ``lost_open_close``
   * - After an SDRAM reset the scatter took the next batch's END while on
       the batch before it.
     - serious
     - The scatter reads a channel only while it waits for that channel's END
       of the batch in scatter.
     - update path model, ``sdram_reset_two_batches``
   * - An SDRAM reset cleared ENDs in the request FIFOs, so the scatter
       waited for them forever.
     - serious
     - The core counts cleared ENDs as returned and dropped.
     - update path model, ``sdram_reset_two_batches``
   * - A flush cleared the markers while an OPEN was still in the record
       FIFO, and that batch then waited for a marker that was gone.
     - serious
     - The segmenter reads and discards the record FIFO until it is empty
       before markers are cleared, and the channels drop markers only until
       the RESYNC written after the flush.
     - update path model, ``drop_after_close_sdram_reset`` with a full record FIFO
   * - An update lost to a CRC error with no batch open, or cleared by a
       reset, left the row stale with no notice to the ASIC.
     - serious
     - CREDIT frames count the updates accepted since the receive link came
       up, and the ASIC resends any UPDATE frame the count skipped. After a
       FLUSH or a receive link loss it resends every update sent since its
       update credit was last fully returned.
     - ``update_crc_error``
   * - With forwarding from W alone, a key inserted again two cycles after
       its first insert got a second entry, so its row was read twice. A
       previous-write register cleared on a stall lost a reference from its
       list.
     - serious
     - C forwards from the previous write and the write in W, and the
       register holds through stalls.
     - insert model, dedup_bank unit testbench, ``one_row``
   * - Refresh was costed at 0.2% of bus time. tRFC (9 cycles) and the
       precharge take about 11 of 933 cycles, 1.2%.
     - minor
     - None needed, the SDRAM margin absorbs it.
     - ``rated_mix``
   * - The one-tenth growth limit of the mean mode (300 LUT4, no EBR or
       multiplier) cannot hold a divider fast enough for 288 M elements/s,
       about 1,000 LUT4.
     - minor
     - Replaced by the rows of the mean-mode study below. The limit holds
       and the mean-mode rate gives.
     - ``make divider-study``
   * - Both links on the right side took edge-clock index 0, and the side has
       one clock divider per index, so the transmit divider could not be
       routed.
     - serious
     - The transmit PLL moved to the lower-left corner and its edge clock
       crosses the edge-clock bridge onto index 1 of bank 3. Fixed.
     - gearing placement run, first full place and route
   * - The LPF named the links ``LVDS25``, which is not an ECP5 standard, and
       the bitstream writer stopped.
     - minor
     - ``IO_TYPE=LVDS`` on the 2.5 V banks. Fixed.
     - gearing placement run
   * - A batch dropped before it closed still returned an END, and the
       scatter took it as the END of the next batch, which it then reported
       dropped.
     - serious
     - The END of such a batch has request slot bit 19 set. The channel
       uses it for its marker order and returns nothing. Fixed.
     - ``crc_error_credit``, ``bag_out_of_range``
   * - The CREDIT frame could not tell the ASIC that the receive link had
       gone down, so the ASIC kept sending into a dead link.
     - serious
     - CREDIT status bit 0 is the receive link up bit, and CREDIT is sent
       whenever the transmit link is up. Fixed.
     - output unit testbench, ``link_loss_retrain``
   * - A service flush could end while the receiver's staging still held
       committed updates, for example with the update FIFO's write side held
       off during an SDRAM reset. The pool's freed count taken at the end
       of the flush missed them, so the new update limit offered their
       slots while they were still to be written, more credit than the
       pool holds.
     - serious
     - The update path is idle only when staging holds no update as well,
       and the flush looks at it again after the SDRAM acknowledge, later
       than any commit made as the link was held can show. Fixed.
     - flush assertion in the top level; no short case reaches the state,
       which was shown only with the write side forced off in a copy of
       the testbench
   * - Full-length runs reached 64.8 M lookups/s at the rated mix against
       72. The walk was busy 77% of core cycles. It lost 12% between lists,
       6 to 11% waiting for a row to be assembled while the return FIFOs
       held data, and 4% to the bag readout, which took the accumulator
       port from the walk.
     - serious
     - Two row registers per channel, the next list head read ahead, walk
       controls from registers, and the readout in cycles the walk leaves
       free with ``rd_urgent`` against starvation.
     - ``rated_mix``, ``batch256``, ``one_row_full``, ``one_bag_full``,
       ``zipf_dup16_full``
   * - Row assembly at one beat a cycle limited the walk. After a long list
       every channel had filled both registers and stopped, and the short
       rows then came out of the FIFOs at 0.4 rows per cycle. A cycle model
       gave 71.4 M/s for 256-lookup batches (51 of 100 batches over their
       period) and 77.5 M/s at the rated mix. The specification also said
       that a returned row never waits and that most reads find a free
       cycle, and neither holds when the walk is behind.
     - serious
     - Return FIFOs 144 bits wide, so a row is five words and each channel
       assembles two beats a cycle (eight more DP16KD, 195). Walk figures
       from the cycle model (78.1 M/s for 256-lookup batches, 83.6 M/s at
       the rated mix), and both statements corrected.
     - ``one_ref_lists_back_to_back``, ``batch256``, ``rated_mix``,
       ``python3 -m model.walk_rate``
   * - A walk hold for ``rd_urgent`` left the entry on the reference-store
       output for a second cycle, and the stage register would have taken
       it again, adding that reference twice.
     - serious
     - A cycle with neither ``walk_load`` nor ``walk_step`` puts no entry
       into the stage register in the next cycle. The rule that
       ``walk_clear`` is held while the scatter is idle or discarding is
       written again.
     - scatter testbench (holds in mid-list and at a list switch),
       ``readout_under_full_walk``
   * - A drop that reached the scatter in the last cycles of a batch, after
       every END came back good, let it report the batch done, so
       LAST_BATCH_ROWS showed a batch sent as BATCH_DROP. The registered
       ``stop`` widened that window from one cycle to two.
     - serious
     - The scatter reports a batch dropped when ``stop``, raw or registered,
       is high as it finishes. LAST_BATCH_ROWS is taken from a two-entry
       queue of finished scatters when a normal readout of that batch
       starts, so it follows the segmenter's decision.
     - ``drop_after_close_full_registers`` (reset swept over the last ten
       cycles of a scatter), scatter testbench
   * - The verification plan named rate cases that the case generator did
       not have and left the bag count of the one-bag case open, which
       decides whether the walk or the readout sets its period.
     - minor
     - Both cases defined with their shapes, the one-bag case alternating
       one bag and 256 bags, and the scatter testbench sequences named for
       the channel orders that top-level cases cannot force.
     - ``one_bag_full``, ``zipf_dup16_full``, scatter testbench
   * - The scatter and reference store timed together reached 107 MHz out
       of context against 120. Synthesis put the EBR end flag six LUTs
       before ``walk_load`` and the take into 530-flop register enables.
     - minor
     - Take-dependent registers get two values from kept nets and the end
       flags pick one in the last LUT. Wide enables use registered state,
       so a taken front register is refilled a cycle later. 130.2 MHz.
     - ``flow/ooc.sh walk_ooc 120``, scatter testbench
   * - An UPDATE frame was lost while no batch was open and the OPEN behind
       it was good. The batch read the old slot and ended normally, and the
       resent update landed behind its marker. After a retrain nothing made
       the ASIC resend UPDATE frames ahead of the batches that followed
       them.
     - serious
     - OPEN carries the number of the next UPDATE frame. An OPEN whose
       number is not ``E`` opens its batch and aborts it (PROTOCOL, detail
       8). Resent UPDATE frames go ahead of every batch sent again.
     - replay model, ``update_lost_before_open``,
       ``update_retrain_before_open``
   * - After a receive reset the flush released the link hold when FLUSH was
       only queued behind BAG frames, and LINK_UP and CREDIT overtook it.
       The ASIC took ``E = 0`` with full credit as a retrain, confirmed six
       updates the reset had destroyed and never resent them. A corrupted
       FLUSH did the same.
     - serious
     - CREDIT status bit 1 shows the restart until the first UPDATE frame
       after the flush is accepted, and the ASIC applies the flush rule on
       it. Step 5 waits until FLUSH has left.
     - replay model, ``update_flush_behind_bags``,
       ``update_flush_frame_corrupt``
   * - An SDRAM soft reset discarded the pool's queues while the receive
       link was still up, and the discarded slots counted as freed. A
       CREDIT frame with the link up showed full credit and ``E`` past the
       discarded updates, so the ASIC took them as written. The first
       built design had the same hazard.
     - serious
     - Discarded updates do not count as freed. Their credit comes back
       through the flush rebase while the link is held down.
     - replay model, ``update_sdram_discard_credit``
   * - Write confirmation needed a moment of full credit, which a steady
       update stream at the rated mix never gives. After a reset every
       update since the last idle moment had to be resent before the next
       OPEN, 36 us for every 250 updates on top of the 65 us resume.
     - serious
     - CREDIT bytes 16 to 19 carry an in-order write count, and the ASIC
       confirms against it.
     - replay model, ``update_stream_reset_resume`` (full-length, not yet run on the built rule)
   * - Two outcomes were not given: a wrongly numbered UPDATE frame while
       staging is full, and a nonzero [31:24] in a frame other than UPDATE
       or OPEN.
     - minor
     - The number is checked first and the frame is only counted. A nonzero
       [31:24] elsewhere is a header error.
     - ``update_wrong_number_staging_full``,
       ``header_number_nonzero_other_type``
   * - After a transmit reset alone the ASIC restarted its frame numbers at
       LINK_UP while the receiver kept ``F``, so it went back on every
       CREDIT frame until its frame 0 arrived, and the interface promised
       ``F = 0``.
     - minor
     - LINK_UP bit 17 says whether the receive link trained. Only then do
       frame numbers and running totals restart.
     - ``update_tx_reset_frame_report``
   * - The growth limit was read as 300 LUT4, a tenth of the requirements'
       estimate of 3,000 for the output unit. Synthesized alone at commit
       2e4ea74 the unit is 5,248 LUT4 and 288 CCU2C, 5,824 counted.
     - minor
     - The limit is a tenth of the unit as built, 582 LUT4, with each CCU2C
       as two LUT4 and each added distributed RAM as six.
     - ``make unit-size``, ``flow/unit_size.py --base``
   * - 72 M lookups/s in mean mode needs 3.2 quotients a core cycle. Four
       dividers in the core, at 168 LUT4 for the cheapest checked one, are
       672 LUT4 before anything joins them to the readout. Two in the
       transmit domain (72.7 M lookups/s, a third of a cycle a bag to spare)
       are estimated at 650 to 750 with the FIFO format, the framer input
       and the count.
     - serious
     - The growth limit holds. One divider in the transmit domain, estimated
       at 490 to 590, gives 36.9 M lookups/s, a known miss, and the rated-mix
       latency holds only for lookups offered at that rate.
     - ``make divider-study``, ``rated_mix_mean``, ``one_row_full_mean``
       and ``one_bag_full_mean`` (full length)
   * - A restoring step maps to a subtractor and a restore LUT per bit, and
       a generic non-restoring step to two adders and a multiplexer, 275 and
       402 LUT4 for one divider.
     - minor
     - Non-restoring steps whose CCU2C LUTs choose between adding and
       subtracting from the remainder's sign, 168 LUT4.
     - ``make divider-study``
   * - A non-restoring divider whose sticky bit tests only for a zero last
       remainder rounds the tie 771 / 3 = 257 up to 258. Its last remainder
       is ``-M``, which is an exact division.
     - serious
     - The division is exact when the last remainder is 0 or ``-M``.
     - ``make divider-study`` (the planted fault gives 104,205 wrong of
       1,431,229), ``model/tests/test_mean.py``
   * - The divider gives one value a transmit cycle and a BAG frame takes
       three, so a frame started at once would run dry on the wire.
     - serious
     - In mean mode a BAG frame starts only once all 12 of its words are in
       the framer's word queue, which is 16 deep in mean mode within the same
       24 distributed RAMs.
     - ``mean_one_lookup_bags``
   * - CONTROL[5] had no rule for when it takes effect, so a write during a
       readout could send one batch with summed and averaged bags.
     - serious
     - The segmenter takes the bit at OPEN and keeps it with the batch. A
       core reset clears it.
     - ``mean_mode_change_open``, ``mean_mode_change_readout``,
       ``mean_core_reset``
   * - The count was not defined for duplicates, weight-0 and out-of-range
       lookups.
     - minor
     - Every lookup that passes steps 1 to 3 of the segmenter check counts,
       duplicates and weight 0 included. An out-of-range lookup flags the
       bag, which gives zeros anyway.
     - the reference model's bag counts, ``mean_ties_small`` (a flagged
       bag with duplicates, a bag of weight-0 lookups)
   * - A mean bag is 17 vector FIFO words instead of 9, so a read that
       needs 32 free words could overrun the FIFO.
     - serious
     - A read needs 60 free words in mean mode (6 + 3 x 17 = 57 can follow
       it).
     - ``mean_fifo_room_full_walk``
   * - A sum of -2^35 gives +0 in the rounder, whose first stage keeps the
       magnitude in 35 bits.
     - minor
     - None. A bag sum stays within +-34,091,827,200, and the divider's
       operands cover -2^35 for its unit test.
     - ``model/tests/test_mean.py``, ``make divider-study``
   * - A bag of one lookup in mean mode. Its count was to be aligned on the
       transmit side one shift a cycle, 12 shifts and a register for a
       count of 1, but behind the framer's two-word prefetch the descriptor
       is read at most five cycles before the bag's first element. The
       divider waits up to 8 cycles a bag, 73 cycles for bags of one lookup
       and 69 at 16 lookups a bag (34.8 M lookups/s), not 65.
     - serious
     - The core aligns the count through lane 2 in the descriptor's slot,
       and the descriptor's word carries it in its upper half, which the
       prefetch hands on as the entry after the descriptor. A count of 0
       gives an undefined divisor, which is harmless because every element
       of an empty bag is 0.
     - ``mean_one_lookup_bags``, and the divider testbench with a new
       divisor every bag (``tb/unit/mean_divider``)
   * - A mean BAG descriptor carries its divisor in the 17-bit extra
       field, which the framer copies into header [95:64] of every frame
       but FLUSH, so a mean BAG frame would carry it where the frame table
       gives 0.
     - serious
     - The count travels in the upper half of the descriptor's word, and
       the extra field of a BAG descriptor stays 0, so the header is built
       as in sum mode.
     - every mean-mode short case, because the testbench's link model
       rejects a BAG frame with header [95:64] not 0
   * - A core reset while the framer gathers a mean BAG frame. The framer
       waits for each entry from the divider, which the reset empties, and
       nothing said that it stops waiting, so the frame and every frame
       behind it could hang.
     - serious
     - The divider, its divisor and its entries take the prefetch's reset
       (core and transmit), and the framer finishes a begun frame without
       waiting, with an inverted CRC.
     - ``mean_core_reset``
   * - The rated mix in mean mode with frames waiting. The record limit
       moves with nearly every lookup, and a mean bag (65 cycles) outlasts
       the credit spacing of 24 words (48 cycles), so a CREDIT frame goes
       between every two BAG frames. The framer takes no entry during its
       7 cycles, and with only the entry being filled and one finished
       entry the divider waits about 7 cycles a bag: 73 cycles, 32.9 M
       lookups/s, 125 us for the output of a 256-bag batch instead of 111,
       and about 181 us close to last out instead of 167.
     - serious
     - Partly fixed. The framer loads the next mean descriptor early, so
       the divider goes on with the next bag while the last values are
       framed, but it still waits for the framer at each frame's tail and
       header: 74.8 transmit cycles a bag in the ``out_unit`` testbench at
       6eed81a, 32.1 M lookups/s at 16 lookups a bag. Two more entries ahead
       of the framer would hide most of it, at a cost not measured.
     - ``rated_mix_mean``, which reports rate, latency and the BAG frame
       spacing in transmit cycles
   * - CONTROL[5] written while OPENs wait in the record FIFO (up to 256)
       or in the segmenter for a bag-state copy or serve enable. Those
       batches take the new mode, but BAG frames are alike in both modes
       and no register or frame shows a batch's mode, so neither the host
       nor the ASIC can tell the first batch of the new mode. The text also
       said the bit was taken when the OPEN was accepted, which left the
       waiting OPEN undecided.
     - serious
     - The bit is taken in the cycle the batch opens, after its waits, and
       a queued batch takes the new mode. Open: telling the far end needs a
       mode bit in the BAG and BATCH_END headers (a frame format change)
       or a register naming the first batch of the new mode. Until then the
       mode can only change with no batch queued or open.
     - ``mean_mode_change_open`` (also an OPEN held by serve enable),
       ``mean_mode_change_readout``, ``mean_core_reset``, each with at most
       one batch ahead of the OPEN at the write
   * - ``register_access`` writes CONTROL[5] and expects its next batch
       summed, and the model takes the mode for a whole run
       (``Engine(mean=...)``) and ignores the bit. Once the mode is built
       that sum-mode case fails, and no model predicts a mode change at
       OPEN or the clear by a core reset.
     - minor
     - The model takes CONTROL[5] per batch as it opens and clears it on a
       core reset, and ``register_access`` expects its batch 2 averaged. An
       RTL without the mode fails that case.
     - ``register_access``, ``model/tests/test_engine.py`` (mode taken at
       OPEN, cleared by a core reset, held OPEN)
   * - CONTROL[5] written during the readout of batch ``n`` with batches
       ``n+1`` to ``n+3`` closed behind it. The OPEN of ``n+3`` waits for
       the bag-state copy of ``n`` while its lookups and CLOSE sit behind it
       in the record FIFO, so ``n+3`` takes the new mode, but the interface
       said that every batch closed behind the readout keeps its own.
     - serious
     - The interface now says that a closed batch keeps its mode only once
       its OPEN has been taken. The reference model refuses a change of the
       bit while an OPEN has two or more batches ahead of it.
     - ``model/tests/test_engine.py`` (change refused behind two batches)
   * - A read of a captured bag at the rated mix in mean mode. It is raised
       at 60 free words, up to 57 words follow it, and it waits for a free
       walk cycle until the fill falls below the ``rd_urgent`` mark of 36
       words, about 12.8 bags. That is 498 core cycles at 65 transmit
       cycles a bag but 627 at the 81.9 measured on 6eed81a, against the
       testbench's 600 cycles from the sum-mode readout.
     - minor
     - Open. No result is wrong, but the specification gives no bound on
       the wait in mean mode, and the bag time is above its estimate.
     - ``rated_mix_mean``, ``one_bag_full_mean`` (runs/048)
   * - The readout's FIFO word with dividend words
       (``flow/ooc_mean_pack.sv``) is 359 LUT4 against 66 without, so the
       packing adds 293 LUT4, not the 60 to 130 of the estimate. The single
       transmit divider is then about 720 to 750 LUT4 against the limit of
       582.
     - serious
     - The rounders hand on the magnitude before their last two shifts,
       the transmit side finishes the shift once, and every word that a
       pass does not write is zero, so the FIFO word ORs words and values
       with no multiplexer. ``out_core`` grows by 126 LUT4 instead of 413,
       and the mode's growth is 570 LUT4 against 582 at commit 6eed81a
       (specification, Resources), a margin inside the mapping's spread.
     - ``make divider-study`` (commit d9a48ae), ``make unit-size`` with
       ``flow/unit_size.py --base``
   * - Two transmit dividers with the cheapest connection found: inputs from
       the framer's existing choice of a FIFO word's half, one count
       aligned in the core, the quotient inversion taken into the rounding.
     - minor
     - None, the decision against two stands. They come to about 800 LUT4
       with the measured packing and about 565 with the lowest packing
       figure of the study, which leaves under 20 LUT4 for the entries
       ahead of the framer, and without those entries they reach about 62 M
       lookups/s.
     - ``make divider-study``
   * - ``out_unit`` grew without the mode after the base was taken (5,831
       LUT4 at commit 48b3ed7 against 5,824 at 2e4ea74), so growth measured
       against the old base would charge the mode with other changes.
     - minor
     - The growth is measured against a base report taken at the commit
       the mode's RTL starts from. The limit stays 582 LUT4.
     - ``make unit-size``, ``flow/unit_size.py --base``
   * - A retrain at the rated mix in mean mode, with the worst point of
       Resume after a retrain. The first new batch waits for two 256-bag
       readouts, which the divider paces at 65 transmit cycles a bag (111
       us each, against 41.5 to 46.1 on the link), so the bag-state chain
       takes about 226 us and the channel chain about 162 us against the
       limit of 100 us. The mode's section did not mention it.
     - serious
     - Open. The specification now gives the arithmetic and says that the
       limit holds in mean mode only for batches of up to about 87 bags
       (140 us a 256-bag readout at the rated mix as built, 284 us in
       all). Meeting it at the
       rated mix needs a faster divider path, which the growth limit rules
       out, so it is a miss to be listed with the mode.
     - ``resume_worst_point_mean`` (full-length), a listed miss at 337.00
       us at commit ba38800
   * - 256 mean bags read out with the credit limits still. The interval
       CREDIT frame is due after 240 words, but a mean frame is built at the
       divider's pace (about 36 words of link time) and the frame loaded
       early may follow it, so 269 words passed between CREDIT frames.
     - minor
     - While mean frames go, the interval CREDIT frame is due after 160
       words.
     - ``out_unit`` testbench (at most 268 words between CREDIT frames)
   * - The full-length mean cases sent a BAG frame every 81.9 transmit
       cycles against 74.8 in the ``out_unit`` testbench. The record limit
       moves with nearly every lookup, so a limit change sent CREDIT after
       almost every mean frame. A CREDIT frame that is due stops the early
       load of the next mean header, and the divider then drains and
       refills its pipeline, about 40 transmit cycles each time.
     - minor
     - While mean frames go, a limit change alone waits for the 160-word
       interval. Sum-mode frames keep the 24-word spacing. The BAG frame
       spacing of the full-length mean cases falls to 74.4 transmit cycles.
     - ``rated_mix_mean``, ``one_row_full_mean``, ``one_bag_full_mean``
       (BAG frame spacing and rate reported)
   * - A flush with ENDs back to back while the core side of channel 2's
       return FIFO reads slowly. The channel took an END on the FIFO's ready
       and five beats of room, but the END is written a cycle after it is
       taken and the room flag stands two cycles behind the write pointer,
       so up to three words could go in first and an END could find the
       FIFO full. 17 of 2,400 ENDs were lost on the channel of release 1.1.
     - serious
     - The END waits for eight beats of room and no longer looks at the
       ready, which also takes the full flag off the request FIFO's pop.
       The return FIFO checks in simulation that an END never finds it not
       ready (commit 442328b).
     - ``channel_fifos`` unit testbench (seen failing with five beats, with
       and without the ready)

   * - A receive pair stuck at 1 in the receive link test. After 31 ones the
       checker's register is all ones, which predicts a one for ever, so it
       locks on the pattern after 32 cycles and counts no errors. A pair
       stuck at 0 locks on the inverse in the same way and reads as a good
       pair with P and N swapped. A dead pair passed the screen.
     - serious
     - A cycle is clean for a polarity only while the register is off that
       polarity's fixed point (all ones for the pattern, all zeros for its
       inverse). Neither stream holds such a run, so a real lock is never
       delayed, and a stuck pair with a few glitches still never locks, as
       a bit-level model shows. Fixed in the specification.
     - checker unit testbench ``tb/unit/link_test_rx`` (to be written) with
       stuck, glitching and swapped pairs and pair 0's opening 31 zeros
   * - The address part of the memory test with BA0 open and held low. A
       single WRITE ran on as a full-page burst until its PRECHARGE, and
       with DQM tied low on the board its next two cycles wrote undriven DQ
       into the next columns. The write of ``w = 512`` lands on ``w = 0``
       and then spoils ``w = 1`` and ``w = 2``, so the report showed 3
       failing words and a mask with undriven bits against 1 word and mask
       0x200 in the table of board faults. Every row of the table changes
       the same way.
     - serious
     - Each READ or WRITE of the address part is followed by BURST
       TERMINATE in the next cycle, which keeps the access within tRC. A
       model of the part gives the table's counts for every line at both
       levels with it, and 3 or 4 failing words without it. Fixed in the
       specification.
     - ``tb/unit/sdram_test`` (to be written) with a device model that runs
       full-page bursts with DQM low, one case per row of the table with
       the line held at 0 and at 1
   * - A memory test started on a channel that has just served a batch. The
       scheduler keeps its pages open between jobs until the next refresh,
       so bank 0 can still hold row 5 when the data part issues ACTIVATE for
       row 0 of bank 0, an ACTIVATE to an open bank, and a good board can
       fail. Nothing said that the test closes the banks first or hands the
       channel back with them closed.
     - serious
     - A test begins with PRECHARGE ALL once tRAS and tWR allow, and ends
       with PRECHARGE ALL whether it passed, failed or was aborted. Fixed in
       the specification.
     - ``tb/unit/sdram_test`` (to be written), a start right after a read
       job with a page left open, against a device model that rejects an
       ACTIVATE to an open bank
   * - A core soft reset, a core PLL lock loss or a board reset during or
       after a memory test of channel 2. The reset sets serve enable, and
       once the link has trained the next batches read channel 2's slots as
       the march left them (all zero) and send their bags as good vectors.
       TABLE_SUSPECT[10] and STATUS[9] are set, but no frame shows it and
       nothing holds serving until the reload.
     - serious
     - Open. Either serve enable reads 0 after a core reset while
       TABLE_SUSPECT[11:8] is not zero, or every bag that reads a channel
       so marked is flagged. The first changes the reset value of CONTROL
       and the second the frame contents, so either needs a decision.
     - ``test_mode_core_reset_sdram`` (to be written), which must see no
       good BAG frame built from an overwritten slot before the reload
   * - The receive link test entered right after a board reset while the
       ASIC already sends PRBS-31, or straight after leaving an earlier
       receive test. The receiver is then in an eye search, which passes no
       tap on PRBS data, and each lane sits at its sweep tap. The text says
       that each lane keeps the centre of its last search, which a board
       reset has cleared and which is not where a lane sits in a sweep, so
       the test checks every pair at an arbitrary tap.
     - serious
     - Open. The entry could abandon a training in progress and load every
       lane with its last centre, or with RX_DELAY when the centres were
       cleared, as TM-RESET-RX does. The load needs the training
       sequencer's load state, so the fix reaches the sequencer.
     - ``link_test_rx_entry_training`` (to be written), entries during a
       full search and after a board reset, with the tap of every lane
       checked
   * - A TX_PRBS_INJECT write of pair 3. The library's ``cdc_handshake``
       copies its source word again after every acknowledge, about every
       50 ns, so a crossing that carries only the 4-bit pair number
       delivers pair 3 over and over, and the far end sees an error every
       few cycles instead of one. An event needs a bit that changes with
       each write, and a reset of one side then loses an inversion or makes
       a spurious one, while TM-RESET-TX and TM-FIRST allow only the loss.
     - serious
     - Open. The word can carry a write toggle with the pair number (5
       bits), the transmit side acting only on a change and taking the
       toggle without acting in its first copy after either reset. The
       crossing row and TM-RESET-TX change with it.
     - ``tb/unit/link_test_tx`` (to be written), one error per write at a
       far-end checker model, with a transmit reset and a core reset
       between writes
   * - The bit count of a locked pair grows by 4 a cycle, so it never
       equals its maximum of 2^48 - 1. The text did not say which cycle
       stops the counts or whether that cycle's bits and errors are added,
       so a testbench could not predict the saturated values.
     - minor
     - A cycle whose addition would pass either maximum changes neither
       count and sets PRBS_STATE[k][3], and both hold until the next clear.
       Fixed in the specification.
     - ``tb/unit/link_test_rx`` (to be written), with the counts started
       near both maxima
   * - A receive link test runs, the host sets serve enable and then writes
       TEST_CONTROL = 0x102 to clear the counts. Every write loads bits
       [2:0], and a mode bit written while serve enable is set was always
       refused, so bit 1 was left clear and the test ended while the clear
       was taken. The text also left open whether rewriting a running mode
       bit is a new entry that clears the counts and reseeds the
       generators.
     - minor
     - A mode bit that is already set is never refused and its mode goes
       on. Only a clear bit can start a mode or be refused. Fixed in the
       specification and in the interface's test-mode rows.
     - ``test_mode_register_access`` (to be written)
   * - A transmit link test runs and the host adds the receive test with
       TEST_CONTROL[7] (0x83). The core is idle, yet the write started a
       service flush, which waits in step 5 for a FLUSH frame that cannot
       leave during the transmit test (TM-FLUSH-WAIT), so the receive test
       could not start before the transmit test ended. Nothing said whether
       the entry's hold is up between the end of a flush and the start of
       the mode.
     - minor
     - TEST_CONTROL[7] flushes only when the core is not idle, and the
       entry's receive hold is raised with the write. TM-NUMBER restarts
       the numbering only for an entry that flushed. Fixed in the
       specification and the interface.
     - ``test_mode_force_entry`` (to be written), with batches in fetch and
       in readout, updates in the pool and a transmit test running
   * - A board reset during the march. The test obeyed the close as the
       scheduler does, so a burst in progress ran to its end, up to 512
       cycles for a full-page burst. The close then took about 530 cycles
       (4 us) against the 30 cycles from request to flag and the 40 from
       the fall of ``reset_n`` to the pins that both documents give.
       Leaving the mode stopped a test only at its next command boundary,
       and a refresh was said to wait for the burst (interface) and to stop
       it (specification).
     - minor
     - A test burst is ended with BURST TERMINATE in the cycle after a
       stop, a close, the end of the mode or a due refresh, and a refreshed
       burst resumes at the next column. Fixed in the specification and
       the interface's refresh row.
     - ``tb/unit/sdram_test`` (to be written), a close and a stop inside a
       read and a write burst of every march element, with the 30-cycle
       bound checked
   * - An SDRAM PLL lock loss between two accesses of the address part,
       with every bank precharged. TM-RESET-SDRAM said that TABLE_SUSPECT[4
       + c] is set because the test keeps a bank open, but the channel's
       flag records only a bank open or a burst running, and neither was.
     - minor
     - [4 + c] is set when a bank was open or a burst running, as for any
       cut. Fixed in the specification.
     - ``sdram_test_lock_loss`` (to be written), lock losses in the march
       and between address accesses
   * - CONTROL[8] written during a receive link test. TM-ENTER holds the
       link down without training until every mode ends, while the
       interface said that a retrain request with the link down starts a
       training, whose eye search would move every lane's tap under the
       checkers.
     - minor
     - The request is ignored while a mode runs, and the training after
       the last mode ends takes its place. Fixed in the interface.
     - ``test_mode_register_access`` (to be written)
   * - An UPDATE frame that passes its CRC as the host writes TEST_CONTROL =
       0x4 with the core idle. Idle is judged on staging and pool flags that
       reach the core up to about 150 ns after the receiver commits, so the
       update is committed after the entry and waits in the pool through
       the whole memory test, against TM-CREDIT's rule that no update can
       be queued at an idle entry. A receive reset during that test starts
       a flush whose step 3 waits for the pool, which channels in test mode
       never write, so the flush lasts until the mode ends. An OPEN in the
       same window stays in the record FIFO with the ABORT of the link loss
       behind it, and every later mode bit is refused because the core is
       no longer idle.
     - minor
     - Open. The entry could raise its hold first and decide after a
       second look at the update path and the record FIFO, as step 3 of
       the flush does, or channels in test mode could write updates between
       tests. Either changes TM-ENTER and TM-CREDIT.
     - ``test_mode_entry_update_race`` (to be written)
   * - A transmit soft reset during the transmit link test. The mode level
       reaches ``clk_tx`` through a two-flop synchroniser, and the
       library's ``cdc_sync`` takes its domain's reset, so for two cycles
       after the release the lanes carry the framer's reset output, not the
       pattern that TM-RESET-TX says starts in the first cycle.
     - minor
     - Open. The text should give the cycle in which the pattern starts and
       what the lanes carry before it, which depends on whether the lane
       rank takes the transmit reset.
     - ``tb/unit/link_test_tx`` (to be written)
   * - A register read in the first cycle after a receive reset ends during
       the receive link test. The core's copies of pairs 1 to 7 keep their
       values from before the reset until the round robin sends them again,
       up to 1 us after the release and never while the forwarded clock is
       stopped, because a handshake's destination is not reset with its
       source. The interface says that they read 0 after a receive reset.
       The SDRAM results behave the same after an SDRAM reset, and after a
       short board reset they show the old result again until the SDRAM
       close has ended. TEST_STATUS[11:8], if taken from those copies, can
       read 1 after a core reset, where the interface gives 0.
     - minor
     - Open. The core can clear its copies while it sees the receive or
       SDRAM domain in reset, through the reset flags it already has, and
       the interface must then say when the registers read 0 and when old
       values.
     - ``rx_reset_link_test`` and ``sdram_reset_memory_test`` (to be
       written), each with a register read in the first cycle after the
       release
   * - The host reads PRBS_BITS_LOW[0] once and then polls PRBS_STATE[0]
       for the lock. The read latch still holds pair 0, so every poll
       returns the state of the first read and the lock never shows.
     - minor
     - Open. The latch could be emptied by any read other than of that
       pair's three other registers, or PRBS_STATE could read the live copy.
     - ``test_mode_register_access`` (to be written)
   * - A channel start written while the SDRAM domain is held in a soft
       reset (CONTROL[1] set). The start crosses as a seven-cycle level
       through a two-flop synchroniser that the domain reset holds, so it is
       lost, although TM-FIRST says that a start written before the power-up
       sequence has finished waits for it, and the write is answered with
       status 0xA.
     - minor
     - Open. Either the core holds the start until it sees the SDRAM domain
       out of reset, or the text says that the start is lost and
       SDRAM_TEST_STATUS[c] keeps reading 0, as for CONTROL[10] during a
       lock loss.
     - ``sdram_reset_memory_test`` (to be written)
   * - An open A10, one of the 13 address lines of a channel, which the
       table of board faults leaves out. Held low it gives a defined report
       in the address part (``w = 0`` failing with mask and data 0x200000,
       1 word), because only the row bit ``w[21]`` aliases and every access
       precharges its own bank. Held high it turns every READ and WRITE
       into one with auto precharge, which the devices do not define for a
       full-page burst, so the data part fails in a way they decide.
     - minor
     - Open. The held-low row can go into the table now. The held-high case
       needs the devices' behaviour or a test step that finds it first.
     - ``tb/unit/sdram_test`` (to be written), A10 held low
   * - Two commits that differ only in a document. BUILD_ID puts the commit
       hash into the sources as 32 constant bits of the register read
       multiplexer, so synthesis maps it differently, placement on the
       committed seed changes and a timing result taken on one commit no
       longer holds for the other.
     - minor
     - The value goes to synthesis as a parameter and nothing is written
       into the sources. The timing runs of a release are taken on the
       release commit itself, whose BUILD_ID they carry, and the
       bitstream script packs only a netlist synthesized from the current
       clean commit.
     - ``make full`` on two commits that differ in one document, comparing
       the routed timing (to be run)
   * - A receive link test with the transmit link up. CREDIT frames keep
       going with the receive link up bit clear, which tells the ASIC to
       retrain and send TRAIN words, while the checkers need PRBS-31 from
       it. Ending a transmit test before a receive test does the same.
       Nothing in the interface says what the ASIC must send in the test,
       how it is told, or that its checker must follow the pattern as ours
       does for an inversion to count once.
     - minor
     - Open. The interface should state the ASIC's part in each test mode,
       or the framer should stay in training while a receive test runs so
       that no CREDIT frame goes out.
     - the ASIC link model of the top-level testbench (to be written)
   * - A board reset that falls within the input skew of a ``clk_sdram``
       edge while an SDRAM soft reset is under way. ``board_reset_sdram``
       is the last flop of a reset synchronizer, which ``reset_n`` sets
       asynchronously, and it feeds the next-state logic of the SDRAM reset
       control with no synchronizer in between. From RESETTING (3'b011)
       the step to HOLDING (3'b101) changes two state bits. If bit 2 takes
       the edge and bit 1 does not, the state becomes 7, and from
       DISCARDING (3'b010) it can become 6. Neither has a case item, so the
       control stays there with ``reset_req`` set and ``reset_now`` clear.
       The channels then take no requests and the domain is never reset or
       initialised again. The end of the board reset does not release it,
       and only a loss of the PLL B lock does. From STOPPING the same split
       gives HOLDING, which resets the domain without the close.
     - serious
     - A two-flop level synchronizer (reset value 1) sits between the reset
       synchronizer and the control, which keeps the three-cycle level of a
       glitch and lets the control see it on its own edge. The close
       request now reaches a scheduler 5 cycles after the fall and the
       reset reaches the pins at about cycle 37, within the 40 cycles
       stated. The reset synchronizer is the crossing row
       ``reset-lock-sdram``, and the level synchronizer is inside
       ``clk_sdram``.
     - The split capture cannot be simulated. ``clock_reset`` and
       ``sdram_reset_ctrl`` unit testbenches and the cases
       ``reset_pulse_1ns_sdram`` and ``reset_pulse_3ns_sdram`` pass with
       the synchronizer.
   * - A second core reset inside the first QSPI access after a core reset.
       The slave's ready flag is still low from the first reset when
       ``qspi_cs_n`` falls and rises only on the fourth SCK edge, so
       ``ready_seen`` is set on the fifth, and a reset that begins between
       the first and fifth rising edges never marks the access as cut. A
       write of 0xC to IRQ_ENABLE at 25 MHz with a 100 ns reset starting
       21 to 171 ns into the access is carried out after the reset and
       answered 0xA, where the interface gives 0x5 and no write. A read
       does the same when a 5 ns reset begins between the first and second
       rising edges. The known window of half an SCK period is eight times
       wider here.
     - minor
     - The slave also marks the access as cut when the ready flag reads
       low on any rising edge from the fifth on (access count 4 or more),
       because a reset pending at ``qspi_cs_n`` releases on the first three
       edges. An access that begins inside a core reset which ends in its
       command phase is then answered 0x5 as well.
     - ``reg_file`` unit testbench, a second reset swept across the first
       access after a reset. It fails on the slave without the change with
       36 mismatches and passes with it.
