fulton-emb design review
========================

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. Every fault below was shown with a
failing case, and the plan was changed for each one that needed a fix. Later
rows come from a second review of the fixed plan and from the protocol
models. Severity is serious when a result can be wrong, lost or late, and
minor when only a margin or a build step is affected.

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
     - Flags and counts three deep by epoch mod 3, touched bits tied to the
       accumulator buffer, and a lifetime table for all batch state.
     - ``late_flags_three_batches``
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
     - ``reset_rx``, ``reset_core``, each with an access in the first cycle
       after release
   * - An epoch count could not tell a channel that it held every update
       of an epoch. With channel 0's queue full, an update for a channel 2
       row waited while channel 2 read the old row for the batch after it.
     - serious
     - Every OPEN sends a marker down the update path to all channels, and a
       channel reads batch ``e`` only after marker ``e``.
     - update path model, ``update_skewed_channel``
   * - An SDRAM soft reset during a write left the burst running with
       ``CS_N`` tied low, and a reset over 3.8 us rewrote the whole page.
     - serious
     - A soft reset waits for a command boundary. A hard reset logs the open
       pages as possibly lost.
     - ``sdram_reset_during_update``
   * - One row in every lookup makes one 4096-entry list. A two-cycle pointer
       chase walks it at half rate and caps intake near 50 M lookups/s.
     - serious
     - One-cycle chase with the EBR output straight to its address, timed
       out of context first.
     - scatter out-of-context timing, ``one_row_all`` at full length
   * - The SDRAM reorder window issued batch 6's request ahead of batch 5's,
       and a return carried only its list head, so batch 5 completed early
       with a foreign row.
     - serious
     - Windows never span two batches. Requests and returns carry the epoch
       and ENDs are counted per channel per batch.
     - ``rate_all_distinct`` with queued batches
   * - Accumulator forwarding covered only the next reference, so same-bag
       references two apart (A-B-A) lost an addend.
     - serious
     - Every read is compared with every write in flight.
     - reduction engine testbench, ``same_bag_gap2``
   * - A 28-slot write FIFO per channel was shorter than an update's wait for
       its marker (about 110 us at 1 M rows/s), so the busiest channel
       stalled update credit.
     - serious
     - One shared 128-slot update pool, and the lower update rate under
       all-distinct traffic is stated.
     - ``rate_rated_mix`` with 1 M updates/s
   * - The close-time scan read all 4096 entries of every bank, so
       256-lookup batches ran at 59 M lookups/s.
     - serious
     - One occupancy bit per group of eight, so scan and clear follow the
       unique count.
     - ``rate_batch_160``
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
     - SDRAM model retention check in ``reset_sdram``
   * - Drop after close (SDRAM reset) stopped the scan, leaving hash entries
       that batch ``n+2`` found as false hits.
     - serious
     - Every bank finishes its scan clearing without emitting.
     - insert model, ``drop_after_close_sdram_reset``
   * - Each receive frame rejected for its CRC or header kept its credit, so
       the ASIC ran out after enough errors.
     - serious
     - Running totals in every header, and lost credit is freed on the next
       good header.
     - update path model, ``crc_error_credit``
   * - An SDRAM reset erased the open batch's marker, and the channels waited
       forever for it.
     - serious
     - Service flush drops every live batch and restarts marker tracking.
     - update path model, ``sdram_reset_open_batch``
   * - OPEN and CLOSE took record FIFO entries without credit, so a stream
       of empty batches overflowed the FIFO.
     - serious
     - OPEN costs 2 (one reserved for its ABORT) and CLOSE 1, and the marker
       queues are sized from that bound (388 entries).
     - update path model, ``tiny_batches_credit``
   * - A transmit reset lost batches that had finished but whose frames had
       not gone out, with no report.
     - serious
     - Every batch whose BATCH_END was not confirmed is reported dropped
       (TX_RESET).
     - ``tx_reset_mid_batch``
   * - A lookup whose bag was not below the bag count wrote an accumulator
       that no readout clears, and a later batch added onto it.
     - serious
     - The segmenter drops the open batch (BAG_RANGE).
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
     - LINK_DOWN frame, and after every LINK_UP the ASIC repeats the CLOSE of
       its newest unreported batch. A CLOSE with no open batch reaches the
       segmenter, which reports a newer batch as dropped.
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
     - The flush clears markers only once the record and update FIFOs are
       empty, and ends only after FLUSH is sent and the pool is empty.
     - update path model, ``reset_sdram`` with a full record FIFO
   * - An update lost to a CRC error with no batch open, or cleared by a
       reset, left the row stale with no notice to the ASIC.
     - serious
     - Every CRC or header error takes the link down. The ASIC resends, after
       LINK_DOWN or FLUSH, every update sent since its update credit was last
       fully returned.
     - ``update_crc_error``
   * - With forwarding from W alone, a key inserted again two cycles after
       its first insert got a second entry, so its row was read twice. A
       previous-write register cleared on a stall lost a reference from its
       list.
     - serious
     - C forwards from the previous write and the write in W, and the
       register holds through stalls.
     - insert model, ``probe_chain``, ``one_row_all``
   * - Refresh was costed at 0.2% of bus time. tRFC and the precharge take
       about 10 of 933 cycles, 1.1%.
     - minor
     - None needed, the SDRAM margin absorbs it.
     - ``rate_rated_mix``
   * - The one-tenth growth limit of the mean mode (300 LUT4, no EBR or
       multiplier) cannot hold a divider fast enough for 288 M elements/s,
       about 1,000 LUT4.
     - minor
     - None yet, the mode is reserved. The rate or the limit must give when
       it is built.
     - none until the mode is built
