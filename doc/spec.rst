fulton-emb specification
========================

fulton-emb is an embedding gather-reduce coalescer on an LFE5U-85F-8BG756.
The inference ASIC sends it batches of lookups over a receive link. For each
batch we read every distinct table row once from four SDR SDRAM channels,
multiply each row by the weight of every lookup that names it, sum the
products per bag, and send one bf16 vector per bag back over a transmit link.
The same receive link carries table updates, which are written into the
SDRAM between batches in a defined order.

A lookup travels like this. The link receiver checks the frame and puts the
lookup record into the record FIFO. The batch segmenter bounds-checks it,
gives it its sequence number ``i`` in the batch (0 to 4095) and hands it to
the dedup bank of its SDRAM channel. The bank hashes the row's channel slot.
A miss creates an entry, a hit updates it, and in both cases reference ``i``
(bag, weight and a link to the previous reference of the same row) goes into
the reference store. When the batch closes, every bank scans its occupied
groups and turns each entry into one row-fetch request, clearing the entry as
it goes. The channel reads the 72-byte slot and returns it with the head of
its reference list. The scatter walks that list at one reference per core
cycle and feeds the eight reduction engines, which keep 36-bit accumulators
for every bag. When the last list is walked, the output unit reads the bags
in order, rounds each element once to bf16 and frames one vector per bag.


Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clock
     - Job
   * - Link receiver
     - ``link_rx``
     - 1
     - rx
     - Lane capture and alignment, frame parser, header check and CRC-32,
       credit accounting, update staging, batch markers
   * - Batch segmenter
     - ``batch_segmenter``
     - 1
     - core
     - Batch open and close, table descriptors, bounds check, bag flags and
       counts for three batches, dispatch to the banks, service flush control
   * - Dedup hash bank
     - ``dedup_bank``
     - 4
     - core
     - Two 4096-entry hash buffers, pipelined insert with forwarding,
       occupancy bits, close-time scan that emits requests and clears
   * - Reference store
     - ``ref_store``
     - 1
     - core
     - Two 4096 x 32 reference buffers, next-pointer writes from the banks
   * - Scatter
     - ``scatter``
     - 1
     - core
     - Row assembly from the return FIFOs, list walk, ``scale x weight``
   * - Reduction array
     - ``reduce_array``
     - 1 (8 engines)
     - core
     - 64 lanes of multiply and accumulate, touched bits, bag readout
   * - SDRAM channel
     - ``sdram_channel``
     - 4
     - sdram
     - Request queue, row-fetch scheduler, update writes at markers,
       refresh, initialisation, I/O registers
   * - Update pool
     - ``update_pool``
     - 1
     - sdram
     - 128 update slots, one marker-carrying queue per channel
   * - Output unit
     - ``out_unit``
     - 1
     - core, tx
     - Bag readout in order, bf16 rounding, framer, CRC-32, credit and link
       state frames, transmitter
   * - Register file
     - ``reg_file``
     - 1
     - qspi, core
     - QSPI slave, registers, event counters, error log


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk_core``
     - 90.000 MHz
     - PLL A, 25 MHz x 18 / 5 (VCO 720 MHz)
   * - ``clk_sdram``
     - 133.333 MHz
     - PLL B, 25 MHz x 16 / 3 (VCO 800 MHz), a second output at the
       read-capture phase
   * - ``clk_rx_edge``, ``clk_rx``
     - 300, 150 MHz
     - forwarded receive clock on PCLKT2_0, ECLKSYNCB, CLKDIVF /2
   * - ``clk_tx_edge``, ``clk_tx``
     - 300, 150 MHz
     - PLL C, 25 MHz x 12 (VCO 600 MHz), ECLKSYNCB, CLKDIVF /2
   * - ``clk_qspi``
     - up to 25 MHz
     - QSPI SCK on PCLKT6_1

The 25 MHz oscillator enters on PCLKT6_0 and reaches the three PLLs on a
primary clock. PLL D is spare. The core runs 25% above the 72 M lookups/s
rate (72 x 1.25 = 90) so that probe and forwarding stalls are absorbed.

Signals cross between domains only at these points: the record FIFO and the
update FIFO (rx to core, rx to sdram), the request FIFOs and the return FIFOs
(core to sdram and back), the vector FIFO (core to tx), the link state and
credit word (rx to tx, one handshake), the flush and status levels, the
register bus (qspi to core, toggle handshake), the event pulses and the
resets. The receive link state and both credit limits cross to the transmit
domain together as one word. If they crossed apart, the CREDIT after a
LINK_UP could carry a limit from before the retrain.


Resets
------

Each domain has its own synchroniser with asynchronous assertion and
synchronous release. A domain is held in reset by the board ``reset_n``, by
its PLL losing lock, or by its soft-reset bit in CONTROL. The core soft reset
is a self-clearing pulse stretched to at least 16 core cycles.

No port accepts a transfer while the logic behind it is in reset. Every
crossing FIFO takes the reset of both its domains, holds both pointers at
zero and shows not-ready on both sides until both are out of reset. The
QSPI slave answers status 0x5 (not accepted) while the core is in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - What it does
   * - receive
     - The link goes down and a service flush runs. The record FIFO and the
       update FIFO are cleared, so updates that had passed their CRC but not
       yet reached the pool are lost. Updates already in the pool are
       written.
   * - core
     - Everything in flight in the core is lost. The segmenter raises a
       service flush as it leaves reset, and the link retrains.
   * - SDRAM
     - A soft reset waits for a command boundary (burst ended, tWR met, all
       banks precharged) and then reinitialises the devices. The request,
       return and update FIFOs and the pool are cleared, the updates in them
       are lost and counted in UPDATES_LOST, and a service flush runs. A
       reset from lost lock or the board cannot wait, so the rows of the
       pages open at that moment are logged as possibly lost.
   * - transmit
     - Only the framer stops. The core finishes every readout it has started
       and discards the vectors. When the transmit link is up again, every
       batch whose BATCH_END was not confirmed as sent is reported with
       BATCH_DROP (reason TX_RESET).
   * - QSPI
     - The access in flight is dropped. A write takes effect only if all of
       its data nibbles arrived.

Table data survives an SDRAM reset of up to 6.4 ms (see the derivation
below).


Service flush
-------------

A receive, core or SDRAM reset causes a service flush, which drops every
batch not yet handed to readout and brings all units back to a clean batch
numbering. The steps are ordered, and each waits for the one before it.

1. The segmenter sees the flush request and holds the receive link down.
2. The open batch and every closed batch not yet in readout are dropped.
   Banks clear their occupied groups and emit END marked dropped. While the
   flush drains, the channels answer every request without reading and
   every END as dropped, whatever markers they have passed. The segmenter
   keeps reading the record FIFO until it is empty and reports every batch
   it finds there as dropped.
3. When no batch is live outside readout and the record FIFO, the update
   FIFO and every request FIFO are empty, the core asks the SDRAM domain to
   discard every marker in the channel queues and forget the markers it has
   passed.
4. The output unit sends FLUSH. Then the flush waits until the update pool
   is empty, because the updates that survived are now written without
   waiting for markers.
5. The receiver restarts its epoch count at 0, sets both credit in-use
   counts to zero and takes the FIFO read count and the pool's freed count as
   new baselines. It writes RESYNC into the update stream before anything
   else, and the link may train again.

An SDRAM reset clears the request FIFOs with the ENDs that were in them. The
scatter counts every END that the banks wrote and that the reset cleared as
returned with the dropped flag, or it would wait for them forever.

The FLUSH frame names the last batch whose BATCH_END was sent before the
flush. Every later batch the ASIC had opened is dropped, and the ASIC will
get no other report for it.


Receive link
------------

Eight LVDS pairs carry data at 600 Mb/s beside a centre-aligned 300 MHz
forwarded clock. A link word is 64 bits, and lane ``k`` carries byte ``k``
of every word, most significant bit first, so a word takes two ``clk_rx``
cycles.

While the link is down the ASIC sends TRAIN words (every byte 0x0F) with an
ALIGN word (every byte 0xF0) every 16th word. The receiver finds the bit slip
of each lane on TRAIN, deskews the lanes on ALIGN (up to two words of skew),
and declares lock after 64 correct words in a row. The transmitter then
sends LINK_UP and fresh limits, and the ASIC sends IDLE words (all zero)
between frames. Anything else between frames is a framing error, which takes
the link down.

A frame is two header words, ``length`` payload words and a trailer word.

.. list-table:: Receive frame header and trailer
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header 0
     - [7:0]
     - start of frame, 0xA5
   * - header 0
     - [15:8]
     - type
   * - header 0
     - [27:16]
     - payload length in words
   * - header 0
     - [47:32]
     - frame sequence number, +1 per frame
   * - header 0
     - [63:48]
     - header check, CRC-16/CCITT-FALSE over bytes 0 to 5 of word 0 and
       bytes 0 to 7 of word 1
   * - header 1
     - [31:0]
     - record-credit running total after this frame
   * - header 1
     - [63:32]
     - update-credit running total after this frame
   * - trailer
     - [31:0]
     - CRC-32 (as zlib) over every header and payload byte in order

.. list-table:: Receive frame types
   :header-rows: 1

   * - Type
     - Name
     - Payload
     - Record credits
     - Update credits
   * - 0x01
     - OPEN
     - one word: batch id [15:0], bag count [24:16] (1 to 256)
     - 2
     - 0
   * - 0x02
     - LOOKUPS
     - word 0: record count ``n`` (1 to 256), then ``n`` 6-byte records
       packed from word 1, last word padded with zeros
     - ``n``
     - 0
   * - 0x03
     - CLOSE
     - one word: batch id [15:0], lookup count of the batch [28:16]
     - 1
     - 0
   * - 0x04
     - UPDATE
     - ``m`` updates (1 to 8) of 10 words: global slot ``g`` in [21:0] of
       the first word, then the 72 slot bytes
     - 0
     - ``m``
   * - 0x05
     - NOP
     - none, it carries only the running totals
     - 0
     - 0

The header check guards the length, so a corrupt length never makes the
receiver lose its place. LOOKUPS records go into the record FIFO as they
arrive, before the CRC is known, because a bad CRC drops the whole open
batch anyway. OPEN, CLOSE and UPDATE act only after their CRC has passed, and
updates wait in staging until then.

Credits
~~~~~~~

Two credit classes protect the receiver. Record credits are the 512 entries
of the record FIFO. Update credits are the 128 slots of the update pool. The
transmitter sends absolute limits, and the ASIC may send a frame only if its
running total after the frame stays within the limit (compared mod 2^32).

The receiver keeps, for each class, the running total it has accounted for
and the credits in use, and it offers the limit ``accounted + capacity -
in_use``. A LOOKUPS record, an OPEN and a CLOSE each hold one FIFO entry until
the segmenter reads it. An OPEN costs two credits because it also reserves
the entry for the ABORT that the receiver may have to write for that batch.
The reserve is given back when the batch's CLOSE is accepted (the CLOSE
entry uses it) or when its ABORT entry is read. An update holds its credit
until its SDRAM write completes.

Every header carries the sender's running totals, so each header that passes
its check tells the receiver how many credits went into frames it rejected
or never saw. It sets ``accounted`` to the header's total and the lost credit
is free at once. A CRC error does the same, because the header was good.

A retrain sets the running totals at both ends to zero but leaves
``in_use`` alone. For example, with 500 records still waiting in the FIFO
behind a busy segmenter, the first limit after the retrain is 12, not 512.
Only the service flush sets ``in_use`` to zero, and only once the FIFOs and
the pool are empty.

An ASIC that is short of credit must send NOP from time to time. Credit lost
in a rejected frame comes back only with the next good header, and an ASIC
with nothing else to send would otherwise wait forever.

Receiver rules
~~~~~~~~~~~~~~

A header that fails its check, a CRC error and a framing error each take the
receive link down and retrain it. The open batch is dropped with reason
HEADER, CRC or LINK_LOSS, and the transmitter sends LINK_DOWN. The link goes
down on every such error, and not only when a batch is open, so the ASIC
always learns that a frame was lost and can resend its updates.

.. list-table:: Receiver actions on good frames
   :header-rows: 1

   * - Frame
     - Batch open
     - No batch open
   * - OPEN
     - ABORT the open batch (PROTOCOL), then open the new one
     - write MARKER(epoch) into the update stream, then OPEN into the record
       FIFO, and open the batch. A full update FIFO makes the OPEN wait.
   * - LOOKUPS
     - records go into the record FIFO
     - discarded and counted in FRAMES_DISCARDED
   * - CLOSE
     - if its batch id and count match, write CLOSE, else ABORT (COUNT)
     - write CLOSE, so that a batch whose OPEN was lost is reported
   * - UPDATE
     - staged, then written into the update stream
     - same
   * - NOP
     - running totals only
     - same

A bag count of 0 or above 256 rejects the OPEN (PROTOCOL) and opens nothing.
A batch above 4096 lookups is aborted (COUNT). An update with ``g`` of
3,670,016 or more is discarded and logged (PROTOCOL).

Lost batches and updates
~~~~~~~~~~~~~~~~~~~~~~~~

Batches are reported in OPEN order, so a result for batch ``b`` also tells
the ASIC that every earlier batch without a result was dropped. The newest
batch needs more care, because its frames can go into a link that is already
down before the ASIC sees LINK_DOWN. After every LINK_UP, the ASIC repeats
the CLOSE of its newest batch if that batch has no result yet. The segmenter
passes a CLOSE with no open batch as follows: if its batch id is newer than
the last one it opened or reported, it reports that batch as dropped
(reason LINK_LOSS), and otherwise it ignores it. After a flush the segmenter
has no last batch, and the FLUSH frame has already settled every earlier
batch.

The update credit doubles as the write confirmation. When the ASIC's update
limit minus its running total equals 128, every update it has sent is in the
SDRAM. The ASIC keeps every update sent since that last happened, and after
every LINK_DOWN or FLUSH it resends them before its next OPEN. Updates are
whole-slot writes, so writing one twice does no harm.


Transmit link
-------------

Twelve LVDS pairs at 600 Mb/s and an edge-aligned 300 MHz clock. A word is
96 bits, two ``clk_tx`` cycles. Training and idle are as on the receive
link, and the transmitter trains for at least 1024 words after its reset or
a PLL unlock.

A frame is a 12-byte header, a body, and the CRC-32 (as zlib) over all
preceding bytes of the frame, followed by zeros up to the word boundary.

.. list-table:: Transmit header (12 bytes)
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - start of frame, 0xA5
   * - [15:8]
     - type
   * - [31:16]
     - batch id
   * - [39:32]
     - bag
   * - [47:40]
     - status, bit 0 is the out-of-range flag
   * - [55:48]
     - reason
   * - [95:64]
     - depends on the type

.. list-table:: Transmit frame types
   :header-rows: 1

   * - Type
     - Name
     - Header [95:64]
     - Body
     - Words
   * - 0x11
     - BAG
     - 0
     - 64 bf16 values, element ``j`` in bytes 12+2j (low) and 13+2j
     - 12
   * - 0x12
     - BATCH_END
     - number of BAG frames sent
     - none
     - 2
   * - 0x13
     - BATCH_DROP
     - 0
     - none
     - 2
   * - 0x14
     - CREDIT
     - record limit
     - update limit, 4 bytes
     - 2
   * - 0x15
     - FLUSH
     - last batch id whose BATCH_END was sent before the flush, bit 16 set
       when there is none
     - none
     - 2
   * - 0x16
     - LINK_UP
     - 0
     - none
     - 2
   * - 0x17
     - LINK_DOWN
     - 0
     - none
     - 2

LINK_UP starts a new link session, and the ASIC sets its running totals and
limits to zero when it sees it. A CREDIT frame follows at once with the
first limits of the session. LINK_DOWN tells the ASIC to stop and send
TRAIN. Both are sent once per change of the receive link state, and no
CREDIT is sent between LINK_DOWN and the next LINK_UP.

A CREDIT frame also goes out whenever a limit changes and at least every 256
words while the link is up, never inside another frame. A late or lost
CREDIT frame is harmless because limits are absolute. FLUSH is always sent
before the next LINK_UP, so the ASIC never takes it as covering a batch of
the new link session.

Batches leave in OPEN order. A completed batch sends BAG frames for bags 0 to
``bag_count - 1`` and then BATCH_END. A dropped batch sends only BATCH_DROP,
in its place in the order.

.. list-table:: Drop reasons and error codes
   :header-rows: 1

   * - Code
     - Reason
   * - 1
     - CRC
   * - 2
     - HEADER
   * - 3
     - PROTOCOL
   * - 4
     - COUNT
   * - 5
     - BAG_RANGE
   * - 6
     - LINK_LOSS
   * - 7
     - RX_RESET
   * - 8
     - CORE_RESET
   * - 9
     - SDRAM_RESET
   * - 10
     - TX_RESET


Lookups, slots and addresses
----------------------------

.. list-table:: Lookup record (48 bits, byte 0 is bits [7:0])
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - row
   * - [31:24]
     - weight, unsigned
   * - [37:32]
     - table (64 tables)
   * - [39:38]
     - reserved, must be zero
   * - [47:40]
     - bag

A slot is 72 bytes: elements 0 to 63 as int8 in bytes 0 to 63, the unsigned
scale in byte 64, and zeros in bytes 65 to 71. In SDRAM it is 18 32-bit
words, word ``w`` holding bytes ``4w`` to ``4w+3`` with byte ``4w`` on
``DQ[7:0]``.

A table descriptor holds an enable bit, a base ``B`` and a row count (22 bits
each). A lookup is in range when its table is enabled, its reserved bits are
zero, ``row < count`` and ``g = B + row`` is below 3,670,016. Then

* channel ``c = g mod 4`` and channel slot ``s = g div 4`` (20 bits, the
  dedup key),
* ``page = s div 28``, bank ``page mod 4``, SDRAM row ``page div 4``,
  column ``18 x (s mod 28)``.

A page of 2048 bytes holds 28 slots (2016 bytes) and no slot crosses a page.
A channel holds 4 x 8192 x 28 = 917,504 slots. For example ``g = 1000``
gives channel 0, ``s = 250``, page 8, bank 0, row 2, column 18 x 26 = 468.

An out-of-range lookup flags its bag and is never fetched or inserted. A
lookup whose bag is not below the batch's bag count drops the open batch
with BAG_RANGE, because its accumulator and flag would belong to a bag that
will never be read and would be added into a later batch.


Arithmetic
----------

Each lookup contributes ``element x scale x weight`` to each of the 64
elements of its bag, with int8 elements and unsigned 8-bit scale and weight.
``scale x weight`` is formed once per reference, so each lane multiplies an
int8 by a 16-bit unsigned value. The bag sum is exact in 36-bit two's
complement, so arrival order never changes it.

The output is the sum rounded once to bf16, to nearest with ties to even:
take sign and magnitude, the exponent is 127 plus the index of the leading
one, keep 7 bits below it, round on the next bit with the rest as sticky, and
let a carry out of the mantissa raise the exponent. Zero gives 0x0000. For
example, a sum of 0x181 (385) has its leading one at bit 8, keeps 0x81 >> 1 =
0x40 with the round bit 1 and sticky 0, so the tie goes to the even 0x40 and
the result is 384, 0x43C0. An empty bag gives +0 in every element. A flagged
bag gives 64 zeros with status bit 0 set, never a partial sum.

The mean-pooling mode (CONTROL bit 5) is reserved and has no effect in this
release. Its result is fixed now: each element is the exact quotient of the
bag sum by the bag's lookup count, rounded once to bf16 to nearest with ties
to even. An empty bag gives +0 and a flagged bag gives zeros with the flag.
The mode may grow the output unit by at most a tenth, that is 300 LUT4 on
its 3,000, and no EBR or multiplier (a tenth of 6 EBR and of 0 multipliers
rounds to none).


Batch life
----------

A batch is open while its lookups arrive, closed while its rows are fetched
and scattered, and then in readout. At the rated mix the close-to-last-out
time (about 96 us) is longer than the 57 us batch period, so three batches
are live at once, and every piece of batch state is kept as deep as it
lives.

.. list-table::
   :header-rows: 1

   * - State
     - Copies
     - Taken at
     - Freed at
   * - Hash buffer in each bank, reference buffer
     - 2, by epoch parity
     - open
     - end of scatter
   * - Accumulator buffer and its touched bits
     - 2
     - start of scatter
     - end of readout
   * - Bag flags and counts
     - 3, by epoch mod 3
     - open
     - end of readout

Batch ``n+2`` may open once batch ``n`` has finished its scatter. Its hash
buffers are clean by then because the close-time scan clears every entry it
emits. The scatter of batch ``n+2`` waits until batch ``n`` has been read
out. Accumulators are never cleared in bulk: the first reference to a bag
writes its product, and the readout clears the touched bit.

Each channel serves batches strictly in order. Requests and returns carry
the epoch, and the scatter reads a channel's return FIFO only while the
batch in scatter still waits for that channel's END. A batch completes when
every channel has returned its END, and it is dropped if any END came back
dropped.

Drops
~~~~~

A drop before close (CRC, header, framing, PROTOCOL, COUNT, BAG_RANGE) stops
the batch at once. Its banks clear their occupied groups and emit END
dropped, its flag and count copy is reset, and BATCH_DROP goes out in its
place.

A drop after close (SDRAM reset, flush) stops emitting requests but lets
every bank finish its scan clearing, so no stale entry survives into the
next batch that uses the buffer. The scatter stops, the reduction pipelines
drain, and the accumulator buffer is read out in discard mode over all 256
bags (256 cycles) before it is released.

A transmit reset stops only the framer. The readout of the batch in output
goes on and discards, and every batch whose BATCH_END was not confirmed is
reported as dropped (TX_RESET) once the transmit link is up again.


Updates and markers
-------------------

An update must be visible to exactly the batches whose OPEN follows the
update's frame on the link. For every accepted OPEN the receiver writes
MARKER(epoch) into the update stream before it writes the OPEN into the
record FIFO. The update pool copies each marker into all channel queues and
each update into the queue of its channel (``g mod 4``).

A channel follows three rules.

* It passes a marker whenever the marker is at the head of its queue.
* It reads a request of epoch ``e`` only after it has passed marker ``e``.
* It writes an update only when every batch whose marker it has passed has
  finished reading on that channel (its END has been answered).

A batch therefore reads exactly the updates that arrived before its OPEN,
however far another channel's queue lags. RESYNC clears the passed markers,
and the receiver writes it first after every flush.

Each channel queue must hold every update in the pool (128) and every marker
not yet passed. Markers can wait for OPEN entries in the record FIFO (at most
256, since each costs two of the 512 credits) and for the three live
batches, so a queue holds at most 128 + 256 + 3 + 1 = 388 entries and is 512
deep.


Dedup insert pipeline
---------------------

A bank buffer is 512 groups of 8 ways (eight 512 x 36 EBRs), each entry
``{valid, key[19:0], head[11:0]}``. The group of key ``s`` is ``s[8:0] ^
s[17:9] ^ {s[19:18], 7'b0}``. An insert reads the group in stage R, compares
in stage C and writes in stage W, and each stage takes one cycle. The EBR
data arrives one cycle after the read, and a read in the same cycle as a
write to that address returns the old entry.

Stage C therefore forwards from two writes, the one done in the previous
advancing cycle and the one in W now, with the newer winning. The register
holding the previous write must keep its value through a stall, because the
read data in C does not change either. A hit makes the new reference the
head and links it to the old head. A miss takes the first free way and
starts a one-reference list. A full group without a hit sends the insert
back to stage R for the next group (``h + 1 mod 512``). The insert that was
behind it in R is held and read again after it, and the bank takes no input
meanwhile. A refused next-pointer write stalls all three stages.

The close-time scan visits occupied groups only and emits one entry per cycle
while the request FIFO accepts, clearing the entry and, when the group is
empty, its occupancy bit.


Registers, counters and error log
---------------------------------

The registers are listed in the interface document. Counters are 32 bits,
wrap, and read atomically. The error log is 512 entries deep, each entry
``{code[31:24], batch id[23:8], detail[7:0]}`` with the drop-reason codes.
Every drop, every rejected frame, every lost update and every possibly lost
SDRAM page writes an entry. A full log drops new entries and sets the
overflow bit.


Sizes and margins
-----------------

Receive link
~~~~~~~~~~~~

The link carries 8 x 600 Mb/s = 600 MB/s (75 M words/s). At the rated rate
of 72 M lookups/s in LOOKUPS frames of 256 records, a frame is 2 + 1 + 192 +
1 = 196 words (1568 bytes), and 281,250 frames/s need 441 MB/s. Updates at
1 M rows/s in UPDATE frames of 8 take 83 words (664 bytes) per frame, 83
MB/s. OPEN and CLOSE frames of 4096-lookup batches add 17,578 x 64 bytes =
1.1 MB/s. The total is 525 MB/s, 87.5% of the link. With 256-lookup batches
the OPEN and CLOSE frames grow to 18 MB/s and the load to 90.3%.

Transmit link
~~~~~~~~~~~~~

At 16 lookups a bag, 72 M lookups/s are 4.5 M bags/s, and a BAG frame is 12
words of 12 bytes (144 bytes), so the need is 648 MB/s of 12 x 600 Mb/s =
900 MB/s (72%). BATCH_END and CREDIT frames add at most 8 MB/s.

SDRAM
~~~~~

At four duplicates per unique row, 72 M lookups/s need 18 M row fetches/s.
With 1 M updates/s that is 19 M slots/s of 72 bytes, 1.37 GB/s. Four
channels give 4 x 133.33 MHz x 4 bytes = 2.13 GB/s peak and 1.49 GB/s at
the 70% efficiency of the requirements, so the load is 92% of that figure.
Per channel, 4.75 M slots/s x 18 data cycles = 85.5 M of 133.33 M cycles, 64%
of the bus.

Refresh runs every 933 cycles (7.0 us). Each refresh needs all banks
precharged (2 cycles) and tRFC (8 cycles), about 10 of 933 cycles, so 1.1%
of the bus, which the margin above absorbs.

An SDRAM reset keeps table data when it is short enough. A full refresh pass
takes 8192 x 7.0 us = 57.34 ms against the 64 ms retention, leaving 6.66 ms.
The reset and the 200 us reinitialisation must fit in that slack, so the
longest reset that keeps table data is 6.4 ms.

Core
~~~~

The segmenter dispatches one lookup per cycle, so 72 M lookups take 80% of
the 90 M core cycles and probes and bank stalls have the rest. At the rated
mix a bank holds 256 of 4096 entries per batch, and probes are rare. The
scatter walks 72 M references and the readout takes the accumulator port for
4.5 M bag reads, 76.5 M of 90 M cycles (85%).

Latency at the rated mix
~~~~~~~~~~~~~~~~~~~~~~~~

A full batch of 4096 lookups has 1024 distinct rows, 256 per channel, and
about 14 updates per channel arrive during its 57 us period. The fetch takes
(256 + 14) x 18 cycles / 133.33 MHz / 0.7 = 52.1 us and overlaps the scan
(256 cycles, 2.8 us) and the scatter. The readout sends 256 BAG frames of
160 ns each, 41.0 us. The fixed path (crossings, first SDRAM access, last
list walk, pipeline drain) is about 0.6 us, an assumed figure. Last lookup in
to last vector out is therefore about 94 us, within the 200 us limit.

Smallest batch at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch of ``N`` lookups at 72 M/s arrives over ``T = N/72`` us. Its buffers
are held from open to the end of scatter, which is its insert time plus
``D``, the close-to-scatter time. With two buffers and a batch every ``T``,
the segmenter keeps up when ``N/90 + D <= 2T``. The insert time is ``N/90``
because lookups waiting in the record FIFO are inserted at one per core
cycle. At the rated mix with updates, each channel fetches ``N/16 + N/288``
slots of 0.193 us, so ``D = 0.6 + 0.01272 N`` us. Then

.. math::

   N \left(\frac{2}{72} - \frac{1}{90} - 0.01272\right) \ge 0.6
   \quad\Rightarrow\quad N \ge 152.

Batches of 160 lookups or more run at 72 M/s. Below that the rate is
``2N / (N/90 + 0.6 + 0.01272 N)`` M lookups/s: 70 M/s at 128, 60 M/s at 64,
47 M/s at 32 and 33 M/s at 16 lookups. The record FIFO absorbs the lag,
which stays below 512 records.

All-distinct traffic and updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every lookup distinct, a 4096-lookup batch fetches 1024 slots per
channel, 1024 x 18 / 133.33 MHz / 0.7 = 197.5 us, against a batch period of
227.6 us at 18 M lookups/s, so 18 M lookups/s are sustained. An update that
arrives just after an OPEN waits for that whole batch to arrive and be
fetched, up to 227.6 + 197.5 = 425 us, and the pool of 128 slots then
limits updates to 128 / 425 us = 0.30 M rows/s. At the rated mix the wait is
57 + 52 = 109 us and the pool allows 1.17 M rows/s, above the 1 M rows/s
cap.

Resume after a retrain
~~~~~~~~~~~~~~~~~~~~~~

Lock takes 64 words after the bit slip search, a few microseconds. Dropping
the open batch clears at most 512 occupied groups per bank, 5.7 us. The
first limits follow LINK_UP at once. After a reset the flush also waits for
the record FIFO (512 entries, 5.7 us), for two discard readouts (2 x 2.8
us), and for the update pool, at worst 128 updates on one channel at about
0.2 us each (26 us). Serving resumes within 45 us, inside the 100 us limit.

Accumulators
~~~~~~~~~~~~

The largest bag magnitude is 4096 x 128 x 255 x 255 = 34,091,827,200, below
2^35 = 34,359,738,368, so a 36-bit two's complement accumulator never
overflows, and the bf16 exponent stays below 127 + 35.

Resources
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Planned
     - Device
     - Use
   * - LUT4
     - about 49,400
     - 83,640
     - 59%
   * - EBR
     - 171
     - 208
     - 82%
   * - MULT18X18D
     - 65
     - 156
     - 42%

The EBR count is above the 150 of the requirements' unit table, because a
bank needs 16 EBRs for two 4096 x 36 buffers (not 12) and the update pool
needs 5. The multiplier count is below the table's 80 because each engine
needs one multiplier per lane (8) and the scatter one.

The one-tenth growth limit of the mean mode is hard to meet at full rate.
The output unit produces 4.5 M bags x 64 = 288 M elements/s, 3.2 per core
cycle. A restoring divider that yields the 9 quotient bits and a sticky bit
of one element per cycle costs about 300 LUT4, so full rate would need about
1,000 LUT4. Both figures come from the requirements, and the choice between
a lower mean-mode rate and a larger unit is left open until the mode is
built.


Protocol models
---------------

The update path and the dedup insert pipeline were model-checked in Murphi
before their RTL was written. ``make model`` builds both with rumur, compiles
the generated C with ``gcc -O2 -mcx16`` and runs them, and it fails when a
model finds an error, misses a cover, or runs past five minutes.
``make -C formal mutants`` plants one known fault for each check and fails
unless every one is caught.

The message model (``formal/update_path.m``) covers the ASIC, the receiver,
the record and update FIFOs, the segmenter, the update pool, the channels,
the scatter's END accounting and the output order, with one fault per run
chosen among CRC error, header error, link loss, receive reset and SDRAM
reset. It uses two rows, two channels (row ``r`` on channel ``r``), two
batches of two lookups, two updates, 4 record credits and 1 update credit.
Four channels add no behaviour, because a channel's queue and its marker
rules never look at another channel, and two are enough for one to run
while the other stalls. It checks that a completed batch read each of its
rows exactly once and saw exactly the updates before its OPEN, that no FIFO
or the pool overflows while the ASIC keeps to its credit, that results
arrive in OPEN order with one result per batch, and, as a liveness property,
that from every state the system can reach a state where every batch has a
result, every update is written or known lost, and the ASIC holds all its
credit again.

It leaves out the following, to stay within five minutes: more than one
fault per run, the core and transmit resets, the return FIFOs (taken as zero
deep), the rx-to-tx credit delay (limits reach the ASIC at once, and a late
limit is only lower), the ASIC's resend of updates, and the lookups'
bags and weights. A CRC or header error in the model drops the open batch
but leaves the link up. The retrain that the receiver adds after such an
error behaves as the modelled link loss. The first lookup of each batch is row 0 and update ``u``
writes row ``u - 1``.

The pipeline model (``formal/insert_pipeline.m``) runs cycle by cycle with
the three stages, the forwarding above, the probe and a refusable
next-pointer write, on 2 groups of 2 ways, 4 keys that all hash to group 0
and 6 references per batch. Two batches use the same buffer, the first one
possibly stopped during its scan. It checks one entry per key, every
reference reachable exactly once from its key's head, each key emitted once
by the scan, and an empty table after every scan.

The times below are wall-clock times with two verifier threads on a
machine shared with other jobs.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - update_path
     - 3,593,479
     - 16,989,782
     - 159 s
   * - insert_pipeline
     - 697,551
     - 2,132,850
     - 17 s

Faults the models found, and the rules that fix them:

.. list-table::
   :header-rows: 1

   * - Failing case
     - Rule
     - Test case
   * - OPEN accepted, link lost before the segmenter read it. The retrain
       zeroed the credit counts, so the limit allowed 4 more entries into a
       FIFO that still held 2.
     - A retrain zeroes the running totals only. In-use counts survive it.
     - ``credit_retrain_fifo_full``
   * - An UPDATE rejected by its header after the last batch. The ASIC
       waited for update credit that only a good header could return.
     - An ASIC short of credit sends NOP.
     - ``update_header_error_idle``
   * - SDRAM reset while the ASIC still saw the link up. It sent an OPEN into
       the dead link after FLUSH, and that batch never got a result.
     - LINK_DOWN frame (type 0x17), and the ASIC repeats the CLOSE of its
       newest unreported batch after LINK_UP.
     - ``sdram_reset_open_in_flight``
   * - SDRAM reset with batch 0 fully returned and batch 1 dropped while
       open. The scatter took batch 1's END while still on batch 0.
     - The scatter reads a channel only while it waits for that channel's
       END of the batch in scatter.
     - ``sdram_reset_two_batches``

The model also forced these rules, each written into the model first and
then shown to matter by removing it: the core counts the ENDs an SDRAM
reset cleared as returned, the flush waits for the record and update FIFOs
to empty before markers are cleared, a CLOSE with no open batch is passed to
the segmenter, forwarding covers the previous write as well as the write in
W, and the forwarding register holds through a stall.


Verification plan
-----------------

A bit-exact Python model turns a test case into the expected frames, drops,
flags and per-channel unique counts. The top-level testbench drives the
design's pins through models of the ASIC link ends, the SDRAM devices with
timing checks, the QSPI master and the ECP5 I/O primitives, and compares
every frame with the model. Cases are files in ``tests/cases``.

.. list-table:: Hazards and their tests
   :header-rows: 1

   * - Hazard
     - Unit test
     - Top-level cases
   * - Insert forwarding, probes
     - dedup bank testbench, insert model
     - ``zipf_dup4``, ``one_row_all``, ``probe_chain``
   * - Accumulator forwarding
     - reduction engine testbench
     - ``one_bag_all``, ``same_bag_gap1``, ``same_bag_gap2``
   * - One-cycle list walk
     - out-of-context timing of the scatter
     - ``one_row_all`` at full length
   * - Update order
     - update path model
     - ``update_vs_lookup``, ``update_skewed_channel``
   * - Credit
     - update path model
     - ``crc_error_credit``, ``tiny_batches_credit``,
       ``credit_retrain_fifo_full``, ``update_header_error_idle``
   * - Drops and flush
     - update path model, insert model
     - ``drop_after_close_sdram_reset``, ``sdram_reset_open_batch``,
       ``sdram_reset_two_batches``, ``sdram_reset_open_in_flight``,
       ``tx_reset_mid_batch``, ``bag_out_of_range``, ``lost_open_close``
   * - Three-deep bag state
     -
     - ``late_flags_three_batches``
   * - Resets alone
     -
     - ``reset_rx``, ``reset_core``, ``reset_sdram``, ``reset_tx``,
       ``reset_qspi``, each mid-traffic and with an access in the first cycle
       after release
   * - Clock drift
     -
     - ``rx_clock_drift``
   * - Rates
     -
     - ``rate_rated_mix``, ``rate_all_distinct``, ``rate_batch_160``
   * - Arithmetic
     - rounding testbench against the model
     - ``bf16_ties``, ``empty_bag``, ``flagged_bag``

CI (``make ci``) lints, runs the model's unit tests and the short top-level
cases (stalls, CRC errors, link loss, each reset alone, drifting receive
clock), synthesises the design, packs it for the device and checks the
planted faults. The full run (``make full``) adds the full-length Verilator
runs at the stated rates, line coverage of at least 90%, place and route on
four seeds, the gate-level smoke test, the four-state Icarus run and the
bitstream. ``make model`` runs the Murphi models and is not part of CI.
