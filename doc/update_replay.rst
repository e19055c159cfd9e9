=======================
Numbered update frames
=======================

Every UPDATE frame carries an update number, the receiver takes UPDATE
frames strictly in that order, and the ASIC resends go-back-N from the first
frame the receiver is still waiting for. CREDIT frames report how far the
receiver has got and which updates are in the SDRAM, so the ASIC knows what
to resend after a lost frame, a retrain or a reset.

Numbering
---------

The ASIC numbers its UPDATE frames 0, 1, 2 and so on, modulo 256, one number
per frame whatever its update count. The number goes in header 0 [31:24],
and the payload length is [23:16]. The longest frame is LOOKUPS with 256
records (193 payload words), so eight bits hold every length.

The receiver (``rx_parser``) keeps the expected number ``E``. An UPDATE frame
whose CRC passes and whose number is ``E`` is accepted. Its updates are
staged and written as before, and ``E`` advances by one. Every other UPDATE
frame with a good CRC is dropped whole and counted in
UPDATE_FRAMES_OUT_OF_ORDER. None of its updates is staged. It is not logged,
because it always follows a loss that was logged already, and one loss can
cost up to 127 such drops.

An OPEN frame carries in [31:24] the number of the UPDATE frame that follows
it, so the receiver can tell whether every update sent before the batch has
arrived. It does not take a number of its own. NOP, LOOKUPS and CLOSE carry
zero there, and a nonzero value fails the header.

Each frame still carries its 16-bit frame number in header 0 [47:32], 0 in
the first frame after a LINK_UP that restarts the numbering (see Link
sessions) and one more in each frame.

CREDIT fields
-------------

Every CREDIT frame reports the receiver's numbering. ``F``, ``E`` and the
restart bit move at the end of a frame together with the running totals, so
one CREDIT frame describes one moment. A change of ``E`` or of the write
count sends a CREDIT frame as a limit change does, and a change of the
restart bit as a change of the link bit does.

.. list-table:: CREDIT fields of the numbering
   :header-rows: 1

   * - Field
     - Contents
   * - header [31:16]
     - ``F``, the frame number after the last frame whose CRC passed (0 when
       none has passed in this link session)
   * - header [39:32]
     - ``E``
   * - status bit 1
     - restart bit: set with ``E = 0`` by a service flush, cleared when the
       first UPDATE frame after it is accepted
   * - bytes 16 to 19
     - write count: the number of updates since the last flush below which
       every update is in the SDRAM or was dropped for its slot. An update
       counts as written once its WRITE has been issued.

The write count is the arrival index, counted from the flush, of the oldest
accepted update not yet written. An update counts as written as soon as its
WRITE command has gone out, while its 18-word burst still runs. Every reset
but a loss of the SDRAM PLL lock lets a started burst finish, and a lock
loss flags the channel in TABLE_SUSPECT. The pool keeps, for each channel, a ring of
the indexes of the updates it has queued for that channel, and drops the
front entry when the channel frees the slot. The write count is the least
index at the front of the four rings, or the index of the next update to be
queued when every ring is empty. Markers do not count, and neither do
updates that are discarded, because they are never freed. The figure is
worked out over six registered stages and is therefore a few cycles old,
which only makes it lower. The receiver subtracts the pool's count at the end
of the last flush and never lets the result move back, because an SDRAM reset
clears the pool's count before the flush holds the link down.

An update that the receiver drops because its slot is past the device
still takes an arrival index, because the ASIC counts it among the updates
it sent. The receiver's update stage passes a lone header with bit 31 set
in its place, and the pool moves its count for it as for a queued update
that goes into no ring. The write count therefore passes it as soon as
every update before it is written, and the ASIC confirms it although it is
never written, which is right because a resend would be dropped again. For
example, with updates 0 to 4 sent, update 2 out of range and update 1 the
last to be written, the count reads 1 until update 1 is written and then 5.
Without the header the count would stop at 4, and the ASIC would keep
update 4 until the next flush. The rings hold eight-bit indexes, which is
enough for the 128 held updates, but dropped updates arrive without credit
and could age the oldest held update past 255. The pool therefore takes
such a header only while the oldest held update is fewer than 64 arrivals
old, so the update stream can wait on them only when an ASIC sends many of
them in a row.

Going back
----------

The ASIC keeps every UPDATE frame from ``E`` on, with the frame number that
its last copy went out with. When a CREDIT frame shows ``E`` still at a
frame whose last copy has a frame number below ``F``, the receiver has taken
a good frame sent after that copy, so the copy was lost or dropped. The ASIC
then goes back: its next UPDATE frame is frame ``E`` again, and the frames
after it follow in order. It must decide this before it sends another UPDATE
frame. Frame numbers are compared modulo 2^16 over half their range.

For example, the ASIC sends UPDATE frames 7, 8 and 9 as frames 40, 41 and
42, and frame 40 fails its CRC. The receiver drops 8 and 9 and counts them.
The next CREDIT frame shows ``E = 7`` and ``F = 43``, and 40 is below 43, so
the ASIC sends 7, 8 and 9 again and the receiver accepts them in order.

The ASIC also keeps these rules:

* It never sends an UPDATE frame numbered 128 or more past the last ``E`` it
  has seen.
* While it waits for credit or for the fate of an UPDATE frame and has
  nothing else to send, it sends a NOP frame, and another one after every
  CREDIT frame for as long as it waits. A lost last UPDATE frame would
  otherwise never be followed by a good frame, and one NOP is not enough
  because it can be lost too.

Going back early is always safe. A copy of a frame that was accepted already
arrives with a number behind ``E`` and is dropped, so an ASIC may also go
back on a timer, as long as it keeps the window. The rule relies on the link
delivering frames in the order they were sent, which a single serial link
does.

A frame dropped for its number is a good frame as far as credit goes. Its
running totals are taken, so the credit of frames lost before it comes back,
and since none of its updates is staged, its own credit comes back in the
same step. A frame rejected for its CRC or its header, or refused because
staging is full, leaves ``E`` where it is, and the ASIC resends it like a
lost frame.

Batches and updates
-------------------

A batch must read every update sent before its OPEN and none sent after it.
Numbering alone does not give this. If the last UPDATE frame before an OPEN
is lost while no batch is open, the OPEN is good and the batch reads the old
slot, and the resent update lands behind its marker.

The receiver therefore compares the number in an OPEN with ``E``. An OPEN
whose number is ``E`` opens its batch. An OPEN whose number is not
``E`` opens its batch and aborts it at once (PROTOCOL, detail 8), so the ASIC
gets BATCH_DROP in the batch's place in the order and sends the batch again
behind its go-back. The abort costs no round trip in normal operation. An
ASIC-side wait for ``E`` before every OPEN would cost about 2 us after each
UPDATE frame that precedes an OPEN.

When the ASIC sends a batch again, after BATCH_DROP or because LINK_UP named
it as never received, the resent UPDATE frames from ``E`` go ahead of it, up
to the last one that preceded the batch's first OPEN. After a retrain the
order on the link is thus the order of first sending.

Note that an OPEN lost to a CRC error while no batch is open opens nothing,
so UPDATE frames sent after it are still accepted. The batch is sent again
later and reads those updates as well. That is the rule for every batch
sent again, numbered or not.

Write confirmation
------------------

The ASIC confirms updates from the write count, not from its credit. An
update is confirmed when its index since the last flush is below the write
count of a CREDIT frame that does not show the restart. The ASIC keeps every
update from the first one not confirmed.

With the credit as confirmation, a steady update stream at the rated mix
never returns the whole credit, because an update waits about 109 us in the
pool and frames of eight leave every 8 us. Every update sent since the last
idle moment would then have to be kept and sent again after a reset, which at
the pool's 7.0 M updates/s costs 36 us for every 250 of them. With the write
count the ASIC keeps what the pool held at its last CREDIT frame (at most
128) and what it sent past ``E`` since (credit-limited in normal operation,
and never more than the window of 127 frames). Resending 128 updates takes
the 18 us that the resume time already allows for the update FIFO.

Full credit still means that every update below ``E`` is in the SDRAM. The
model checks this, so an ASIC that keeps the old reading stays correct.

Link sessions
-------------

A receive link loss or retrain keeps ``E`` and the write count, and the
accepted updates stay in staging, the update FIFO and the pool. ``F`` is
zeroed with the running totals. The ASIC learns ``E`` from the first CREDIT
frame after LINK_UP, starts its frame numbers at 0 again and resends from
``E``. An accepted frame is therefore neither lost nor written twice, even
when the CREDIT frame that would have shown it never left.

LINK_UP sets bit 17 of header [95:64] when the receive link has trained
since the previous LINK_UP. Only such a LINK_UP restarts the frame numbers
and the running totals at both ends. After a transmit reset alone the
receive link stays up with its totals and ``F``, bit 17 is clear, and the
ASIC keeps its frame numbers and totals. Without the bit, the ASIC would
number from 0 while the receiver still reported the old ``F`` (say 5000),
and it would go back on every CREDIT frame until its frame 0 arrived.

The framer sets the bit from a flag that rises whenever it sees the receive
link down and falls when LINK_UP is built. The flag has its own copy of the
receive link state, and both are reset with the core only, not with the
transmit domain, so they keep sampling through a transmit reset. A receive
link loss that starts and ends while the transmit domain is held in reset
therefore still sets bit 17 of the next LINK_UP, and a transmit reset alone
never sets it. The flag misses a loss only if the transmit clock itself
stops for all of it. The receive link state that decides when LINK_UP goes
out and sets the CREDIT status bit comes instead in the credit word, with
``E``, ``F``, the restart bit, the write count and the limits of the same
moment (specification, section Clocks). Its transmit copy reads zero, link
down, during a transmit reset and while the receive domain is in reset.

Flush
-----

A service flush restarts ``E`` at 0. A receive reset clears the update FIFO
and an SDRAM soft reset discards the pool's queues, so accepted updates can
be lost, and because the four channel queues drain independently, the lost
ones need not be the newest. No single number can tell the ASIC what to
resend, so it resends from its write confirmation.

The flush differs from the one without numbering in three places:

* Discarded updates (drained, aborted in fill or lost in the stream) are not
  counted in ``freed_count`` and never move the write count. Their slots
  come back through the flush rebase, while the link is held down. An SDRAM
  soft reset discards while the receive link is still up, and freed slots
  would show as returned credit before the link went down.
* Step 5 waits until the transmitter confirms that FLUSH has left. The
  output unit's core side counts FLUSH frames taken and not yet confirmed,
  and the top level passes the receiver a flag that rises once the
  segmenter has finished the flush and that count is zero. The receiver
  ends its flush on the first rise of that flag since the link hold began,
  then sets ``E`` to 0 and the restart bit, and the link may train. The
  confirmation crossing and the count follow the core reset alone, so a
  transmit reset can neither fake the confirmation nor lose it, and a FLUSH
  cut by the reset is sent again and confirmed then.
* The ASIC applies the flush rule on the restart bit, not on FLUSH. FLUSH
  can be corrupted on the transmit link, and LINK_UP and CREDIT are sent
  ahead of the vector FIFO, so FLUSH can arrive after the first CREDIT frame
  of the new session.

The ASIC applies the flush rule when the first CREDIT frame after LINK_UP
shows the restart: it numbers its UPDATE frames from 0 again, starting with
the first update not confirmed, and resends them all before its next OPEN.
It takes neither a write confirmation nor the retrain rule from a CREDIT
frame that shows the restart. An update that survived the flush is then
written a second time. Updates are whole-slot writes and the two writes come
in the original order before any batch can read, so this does no harm. A
core reset loses no update, but its flush restarts ``E`` as well, to keep one
rule.

Receiver outcomes
-----------------

.. list-table:: UPDATE and OPEN frames whose CRC passed
   :header-rows: 1

   * - Frame
     - Outcome
   * - UPDATE numbered ``E``, staging free
     - accepted, ``E`` advances, restart bit cleared
   * - UPDATE numbered ``E``, staging holding more than 17 updates
     - refused and logged (PROTOCOL, detail 6). ``E`` stays, and the ASIC
       resends it as a lost frame.
   * - UPDATE with any other number, staging full or not
     - dropped and counted in UPDATE_FRAMES_OUT_OF_ORDER only. The number
       is checked first.
   * - OPEN numbered ``E``
     - as without numbering (Receiver rules in the specification)
   * - OPEN with any other number
     - opens the batch and aborts it (PROTOCOL, detail 8). A batch that was
       open is aborted first as for any OPEN (PROTOCOL, detail 1). An OPEN
       with a bag count out of range opens nothing whatever its number.
   * - NOP, LOOKUPS or CLOSE with a nonzero [31:24]
     - header error, as for a bad length: the open batch is dropped (HEADER)
       and the link goes down at the next word that is not a start word or
       IDLE

.. list-table:: Where requests meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - An UPDATE frame with a CRC error, and the UPDATE frames behind it
     - The frame is dropped and the link stays up. The frames behind it are
       dropped for their numbers, the next CREDIT frame shows ``E`` at the
       lost frame and ``F`` past it, and the ASIC resends from there. Each
       update is written once and in order.
   * - Two copies of one UPDATE frame, after an early go-back
     - The second copy carries a number behind ``E``, so it is dropped and
       counted. The update is written once.
   * - A retrain while UPDATE frames are accepted but not yet reported
     - The accepted updates are written once. The first CREDIT frame after
       LINK_UP shows ``E`` past them, and the ASIC resends only the frames
       from ``E`` on.
   * - An update during an SDRAM or receive reset
     - It may be lost. The first CREDIT frame after LINK_UP shows the
       restart, and the ASIC numbers from 0 again and resends every update
       not confirmed. An update that survived is written a second time,
       with the same data and in the same order, before any batch reads it.
   * - An UPDATE frame and the OPEN behind it, the UPDATE frame lost
     - The OPEN carries a number that is not ``E``, so its batch is aborted
       and reported as BATCH_DROP. The ASIC sends the batch again behind the
       resent update.

Registers
---------

UPDATE_SEQ_EXPECTED (0x007) reads ``E`` and the restart bit, and
UPDATE_FRAMES_OUT_OF_ORDER (0x01A) counts the frames dropped for their
number (fulton-emb interface, section Registers). UPDATES_IN counts the
updates of accepted UPDATE frames only.

Sizes
-----

The update credit is 128 updates and an UPDATE frame carries at least one,
so an ASIC that goes back as soon as a CREDIT frame shows a loss never has
more than 128 frames past the last ``E`` it saw. Frames dropped for their
number return their credit, though, so an ASIC that goes back late, on a
timer for example, could get further ahead on credit alone. The window stops
it there.

Take a frame numbered ``s`` that the ASIC sent while the last ``E`` it had
seen was ``e``, so ``e <= s < e + 128``. Every frame the receiver accepted
before ``s`` arrives was sent before ``s``, so at that moment the receiver's
``E`` lies between ``e`` and ``e + 128``. The difference ``s - E`` is thus
between -128 and 127, and 129 numbers are enough to tell the expected frame
from every other. Eight bits give 256. With 128 numbers, a resent copy of
frame ``e`` could arrive just after frames ``e`` to ``e + 127`` were accepted
and be taken for frame ``e + 128``. The same bound holds for the number in an
OPEN, which is at most 128 past the last ``E`` seen.

Frame numbers only have to order the frames between the last good frame of a
CREDIT frame and the ASIC's newest frame: the frames its credit still
allowed (at most 512 + 128), one NOP per CREDIT frame since, and any frames
lost meanwhile. The 16-bit number compared over half its range (32,768) is
exact unless tens of thousands of frames in a row are lost, and even then a
wrong answer only sends the ASIC back early or makes it wait for the next
CREDIT frame.

Replay model
------------

``formal/update_replay.m`` is run by ``make model``. It covers the ASIC's
numbering, go-back, window and NOP rules, the receive link as a FIFO that
can lose frames, the receiver's ``E``, ``F``, restart bit, write count and
update credit, the pool as a queue of accepted updates written in order,
CREDIT frames that can be late or lost, FLUSH as a frame that can be lost or
arrive at any time after the flush, retrains, and resets. A reset first
discards any number of the newest unwritten updates, and CREDIT frames can
still go out before it takes the link down. The flush then waits for the
surviving writes, rebases the credit, sends FLUSH and only then restarts the
numbering.

It uses four updates of one frame each, 2 update credits, 3 numbers and a
window of 2, so the numbers wrap within a run and two frames can be in
flight, on a link two frames deep. Each run has up to two faults, chosen
among a lost frame, a link loss, a reset with its discard, and an ASIC that
goes back early. CREDIT and FLUSH frames can be lost without limit.

It checks that every accepted update is the next one due, so none is
skipped, reordered or taken twice outside a flush, that the pool never
overflows and the ASIC never holds more credit than the pool, that a flush
never loses an update the ASIC will not resend, that full credit means every
update below ``E`` is written, that the write count never passes ``E``, that
the ASIC keeps at most 3 updates (credit plus window minus one), that the
update limit never goes back, and, as a liveness property, that from every
state the system can reach one where every update is written and the ASIC
holds all its credit again.

With one batch added, the model took 11.6 M states and ran past five
minutes in its liveness check, so ``make model`` runs it twice. The second
copy (``update_replay_batch``) sets ``BATCH`` and cuts the run to three
updates, so its numbers do not wrap. Its batch is opened after the first
update and checks that an accepted OPEN sees every update sent before its
first copy and none sent after it, and the liveness property then also
needs the batch to have run.

The model leaves out frames of several updates (they move the credit by
their update count and the number by one), more than one batch, LOOKUPS,
CLOSE and the record credits, updates dropped for their slot (their void
header and the pool's age limit are checked by the unit testbenches only),
a batch dropped by the flush after it was accepted, the refusal of a full staging (it acts as a lost frame), the
transmit reset and bit 17 of LINK_UP, and losses in an SDRAM reset other
than the newest updates (the checks look only at the first update lost).
BATCH_DROP reaches the ASIC at once, and the OPEN carries no frame number
or running totals, so it moves neither ``F`` nor the limit. The frame
numbers wrap at 8, so the ASIC's compare goes wrong in some runs. The model
shows that this is harmless, but not that 16 bits are enough, which is
argued above.

The figures below are from the model of commit 80a1720, run with ``make
model`` on 2 threads of a shared machine.

.. list-table:: Replay model runs
   :header-rows: 1

   * - Copy
     - States
     - Rules fired
     - Time
   * - update_replay
     - 5,165,461
     - 25,568,745
     - 79 s
   * - update_replay_batch
     - 6,486,715
     - 33,908,201
     - 107 s

The model found three faults in earlier forms of the rule, each fixed by a
rule above: confirmation from full credit instead of the write count, a
single NOP while the ASIC waits, and no window. ``make -C formal mutants``
plants ten faults in the replay model, among them each of those rules as it
stood before its fix, and every one was caught on commit 80a1720 (run 012).
The link swap among them is an assumption rather than a fault, because the
LVDS link cannot reorder frames.

The model checks the rule, not the RTL. In the RTL the numbering, the
CREDIT fields and the write count are checked by the unit testbenches of
the receiver (``tb/unit/link_rx``), the output unit and the pool
(``tb/unit/update_pool``).

Top-level cases
---------------

The cases below run on a reference model and a testbench ASIC model that
number UPDATE frames and go back. Each checks at its end that every update was written exactly once and
in order (except across a flush), that UPDATES_IN counts each accepted
update once, and that the ASIC holds all its update credit again.

.. list-table::
   :header-rows: 1

   * - Case
     - What it must check
   * - ``update_crc_resend``
     - UPDATE frames 7, 8 and 9 with a CRC error on 7. Frames 8 and 9 are
       dropped and counted, the next CREDIT frame shows ``E = 7`` and ``F``
       past the frame that carried 7, and the resent frames are accepted in
       order.
   * - ``update_number_wrap``
     - 300 UPDATE frames of one update, with CRC errors on numbers 255 and
       0. Every update is still written in order.
   * - ``update_repeat_dropped``
     - The ASIC goes back early and resends a frame that was accepted. The
       copy is dropped and counted, and its slot is written once.
   * - ``update_retrain_unreported``
     - A link loss right after an UPDATE frame is accepted and before any
       CREDIT frame shows it. The first CREDIT frame after LINK_UP shows
       ``E`` past it, the ASIC resends from ``E`` only, and
       UPDATE_SEQ_EXPECTED keeps its value through the retrain.
   * - ``update_drop_then_sdram_reset``
     - A CRC error on one UPDATE frame and a drop of the next, all credit
       back, then an SDRAM soft reset. The ASIC resends from the lost frame,
       and every slot ends with its newest update.
   * - ``update_last_frame_and_nop_lost``
     - CRC errors on the last UPDATE frame and on the NOP after it. The ASIC
       sends another NOP after the next CREDIT frame and then resends the
       update.
   * - ``update_window_late_resend``
     - 128 UPDATE frames of one update, the first one lost, with the ASIC
       going back only on a timer. It stops at the window, and the receiver
       accepts nothing out of order.
   * - ``update_flush_renumber``
     - A receive reset with updates in the update FIFO. ``E`` reads 0 and
       the restart bit is set after the flush, the ASIC numbers from its
       write confirmation, and a batch opened after the resends reads the
       newest value of every slot.
   * - ``update_staging_full_resend``
     - An ASIC beyond its update credit fills the staging, and the next
       frame is numbered ``E``. It is refused and logged (PROTOCOL, detail
       6), ``E`` is unchanged, and the frame is accepted when resent.
   * - ``update_lost_before_open``
     - CRC error on the last UPDATE frame before an OPEN, with no batch
       open. The batch is aborted (PROTOCOL, detail 8), sent again behind
       the resent update, and every bag matches the model with the update
       applied.
   * - ``update_retrain_before_open``
     - Link loss inside an UPDATE frame that an OPEN follows. After LINK_UP
       the UPDATE frames from ``E`` go out ahead of the batch, which reads
       the update.
   * - ``update_flush_behind_bags``
     - Receive reset while a finished batch's BAG frames fill the vector
       FIFO, with ``E`` wrapped to 0 just before. FLUSH leaves before
       LINK_UP, the first CREDIT frame shows the restart, and no update is
       lost.
   * - ``update_flush_frame_corrupt``
     - The testbench flips a bit in FLUSH on the transmit link after a
       receive reset. The ASIC restarts on the CREDIT status bit and every
       update is written.
   * - ``update_sdram_discard_credit``
     - SDRAM soft reset with updates queued behind a marker and the ASIC
       idle. No CREDIT frame between the discard and the link going down
       returns the discarded credit or counts a discarded update as
       written, and every update is written after the resend.
   * - ``update_stream_reset_resume``
     - Updates at 1 M rows/s at the rated mix for 10 ms, then an SDRAM soft
       reset. The resend set stays within the bound above, and the first
       batch after the flush reads within the resume time.
   * - ``update_wrong_number_staging_full``
     - Staging full and a frame numbered ``E + 1``. It is counted in
       UPDATE_FRAMES_OUT_OF_ORDER and not logged.
   * - ``header_number_nonzero_other_type``
     - A NOP with [31:24] nonzero. The link goes down with a header error.
   * - ``update_tx_reset_frame_report``
     - Transmit reset with the receive link up. LINK_UP has bit 17 clear,
       the first CREDIT frame carries the running ``F``, the ASIC does not
       go back, and no update is written twice.
