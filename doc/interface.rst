fulton-emb interface
====================

The ASIC reaches fulton-emb through two LVDS links, the SDRAM devices sit on
four 32-bit buses, and the board controller reads and writes registers over a
QSPI port. This document gives what can be seen at those ports and
registers. The link frames, credits and drop rules are in the specification
(sections Receive link, Transmit link and Drops).


Ports
-----

Every port is on a 3.3 V bank except the two links, which are on the 2.5 V
banks 2 and 3 of the right side with ``IO_TYPE=LVDS``, the ECP5 name for
true LVDS. Differential ports are single ports placed on the true ball of
their pair. The ball of every bit is in the ball table at the
end of this document, which is generated together with the LPF.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Bank
     - Ball
     - Use
   * - ``clk_osc``
     - in
     - LVCMOS33
     - 6
     - R7
     - 25 MHz oscillator (PCLKT6_0)
   * - ``reset_n``
     - in
     - LVCMOS33, pull-up
     - 4
     - AM28
     - board reset, low active
   * - ``irq_n``
     - out
     - LVCMOS33
     - 4
     - AM29
     - interrupt, low active
   * - ``led[1:0]``
     - out
     - LVCMOS33
     - 4
     - AK28, AL28
     - status LEDs, high when lit: [0] both links up, [1] ``irq_n`` low
   * - ``rx_clk``
     - in
     - LVDS, 100 ohm
     - 2
     - P27
     - forwarded receive clock, 300 MHz (PCLKT2_0)
   * - ``rx_data[7:0]``
     - in
     - LVDS, 100 ohm
     - 2
     - table
     - receive lanes, 600 Mb/s
   * - ``tx_clk``
     - out
     - LVDS
     - 3
     - Y26
     - transmit clock, 300 MHz, edge-aligned
   * - ``tx_data[11:0]``
     - out
     - LVDS
     - 3
     - table
     - transmit lanes, 600 Mb/s
   * - ``sd0_clk``, ``sd1_clk``, ``sd2_clk``, ``sd3_clk``
     - out
     - LVCMOS33, 8 mA, fast slew
     - 6, 7, 0, 1
     - AE3, P7, E16, B30
     - SDRAM clocks, 133.33 MHz
   * - ``sdN_a[12:0]``, ``sdN_ba[1:0]``
     - out
     - LVCMOS33, 8 mA, fast slew
     - 6, 7, 0, 1 for N = 0 to 3
     - table
     - address and bank
   * - ``sdN_ras_n``, ``sdN_cas_n``, ``sdN_we_n``
     - out
     - LVCMOS33, 8 mA, fast slew
     - 6, 6, 0, 0 for N = 0 to 3
     - table
     - commands (``CS_N`` and ``DQM`` are tied low on the board)
   * - ``sdN_dq[31:0]``
     - inout
     - LVCMOS33, 8 mA, fast slew
     - 6, 7, 0, 1 for N = 0 to 3
     - table
     - data
   * - ``sd_cke[0]``
     - out
     - LVCMOS33
     - 6
     - U7
     - clock enable of channels 0 and 1
   * - ``sd_cke[1]``
     - out
     - LVCMOS33
     - 0
     - C17
     - clock enable of channels 2 and 3
   * - ``qspi_sck``
     - in
     - LVCMOS33
     - 6
     - P5
     - QSPI clock, up to 25 MHz (PCLKT6_1)
   * - ``qspi_cs_n``
     - in
     - LVCMOS33, pull-up
     - 6
     - P4
     - QSPI select, low active
   * - ``qspi_io[3:0]``
     - inout
     - LVCMOS33
     - 6
     - U6, T6, R6, T7
     - QSPI data

Every output is low or high from the first cycle after configuration. While
its domain is in reset, ``tx_data`` is held low (zero bytes) while
``tx_clk`` keeps running, the SDRAM pins hold NOP with ``sd_cke`` low and
``sdN_dq`` not driven, and ``irq_n`` is high. The transmitter starts its
TRAIN words when its reset ends. ``qspi_io`` is driven only in the answer
nibbles of an access, and an access during a core reset is answered with
status 0x5.

When ``reset_n`` falls with the SDRAM PLL locked, the SDRAM pins do not
follow at once. Each channel finishes its burst in progress with ``sd_cke``
high, issues PRECHARGE ALL and only then enters reset, within 40
``clk_sdram`` cycles (300 ns) of the fall. When the SDRAM PLL loses lock the
pins go to the reset state at once, and a channel that had a bank open or a
burst running puts PRECHARGE ALL on its pins six cycles after its release,
before the 200 us power-up wait. The specification's section Hard SDRAM
reset gives the sequence.


Registers
---------

Registers are 32 bits wide at word addresses. Reads of unmapped addresses
return 0 and writes to them are ignored. Counters wrap and are read
atomically.

The register file takes the full core reset: the board reset, the core PLL
losing lock and the core soft reset (CONTROL[0]). After it, CONTROL reads
0x00000010, so the SDRAM, receive and transmit soft-reset bits are released
too. IRQ_STATUS, IRQ_ENABLE, RX_DELAY and every counter at 0x010 to 0x023
read 0, RX_TRAIN reads 0x00001003, the error log is empty, and every
descriptor reads 0 and is disabled. RX_EYE is kept in the receive domain,
survives a core soft reset and reads 0 after a board or receive reset until
the first search has ended. UPDATES_WRITTEN and UPDATE_SEQ_EXPECTED survive a core soft reset,
because they are kept in the SDRAM and receive domains, and so does
LAST_BATCH_ROWS, which only the board reset and a core PLL lock loss clear.
UPDATES_WRITTEN is cleared by an SDRAM reset and not by the clear-counters
bit. TABLE_SUSPECT and STATUS[9] survive every reset and are cleared only by
CONTROL[10]. RX_EYE, UPDATE_SEQ_EXPECTED, UPDATES_WRITTEN and TABLE_SUSPECT
reach the core through handshakes, and the core's copies read 0 for about 10
core cycles after a board reset or a core PLL lock loss, until the
handshakes have crossed again.

The registers of the board test modes are specified and not yet built
(specification, section Board test modes). TEST_CONTROL reads 0 after a core
reset. The link test registers are kept in the receive domain, read 0 after
a board or receive reset, and their core copies read 0 for up to 1 us after
any core reset. The SDRAM test results are kept in each channel, read 0
after every SDRAM reset, and their core copies read 0 for about 10 core
cycles after any core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x46454D42
   * - 0x001
     - VERSION
     - RO
     - release number, major in [31:16] and minor in [15:0]: 0x00020001
       for release 2.1
   * - 0x002
     - CONTROL
     - RW
     - [0] core soft reset (self-clearing, reads 0), [1] SDRAM soft reset,
       [2] receive soft reset, [3] transmit soft reset, [4] serve enable
       (1 after reset), [5] mean mode (taken per batch as it opens,
       cleared by a core reset, and shown to the ASIC in status bit 2 of
       the batch's BAG, BATCH_END and BATCH_DROP frames),
       [8] retrain request (self-clearing, reads 0), [9] clear counters
       and STATUS[8] (self-clearing, reads 0), [10] clear TABLE_SUSPECT
       (self-clearing, reads 0)
   * - 0x003
     - STATUS
     - RO
     - [0] receive link up, [1] transmit link up, [2] SDRAM initialised,
       [3] core PLL locked, [4] SDRAM PLL locked, [5] transmit PLL locked,
       [6] flush in progress, [7] error log not empty, [8] error log
       overflowed, [9] TABLE_SUSPECT not zero
   * - 0x004
     - IRQ_STATUS
     - RW1C
     - [0] an entry went into the error log, [1] a batch was dropped in
       the core, [2] the receive or transmit link went down while both were
       up, [3] an error-log entry was lost
   * - 0x005
     - IRQ_ENABLE
     - RW
     - same bits, ``irq_n`` is low while any enabled status bit is set
   * - 0x006
     - RX_DELAY
     - RW
     - [6:0] input delay taps loaded into every receive lane when a
       training starts with the eye search disabled
   * - 0x007
     - UPDATE_SEQ_EXPECTED
     - RO
     - [7:0] expected update number ``E``, [8] restart bit. A retrain keeps
       both. A receive reset and every service flush set ``E`` to 0 and the
       bit, so the register then reads 0x00000100.
   * - 0x008
     - TABLE_SUSPECT
     - RO
     - [3:0] channel ``c`` was cut by a loss of the SDRAM PLL lock since the
       last clear, [7:4] channel ``c`` had a bank open or a burst running at
       that cut, [11:8] channel ``c`` was overwritten by its memory test.
       Held in the SDRAM domain, where it survives every reset and is 0
       after configuration. The core's copy reads 0 for about 10
       core cycles after a board reset or a core PLL lock loss.
   * - 0x009
     - RX_TRAIN
     - RW
     - [0] eye search enable (1 after reset), [1] narrow search on a
       retrain (1 after reset), [14:8] minimum eye width in taps (16 after
       reset). Read with RX_DELAY at the start of each training.
   * - 0x00A
     - BUILD_ID
     - RO
     - first 32 bits of the hash of the commit the image was built from,
       also the JTAG USERCODE
   * - 0x00B
     - TEST_CONTROL
     - RW
     - [0] transmit link test, [1] receive link test, [2] SDRAM test mode,
       [7] force entry with a service flush (self-clearing, reads 0),
       [8] clear the link test counts (self-clearing, reads 0),
       [15:12] start the memory test of channel ``c`` (bit ``12 + c``,
       self-clearing, reads 0), [16] leave out the march. 0 after reset.
   * - 0x00C
     - TEST_STATUS
     - RO
     - [0] core idle, so a mode can be entered, [1] transmit link test
       running, [2] receive link test running, [3] SDRAM test mode running,
       [4] a mode bit was refused (cleared by the next write of
       TEST_CONTROL that is not refused), [5] waiting for the flush of a
       forced entry, [11:8] memory test of channel ``c`` running. 0 after a
       core reset, because serve enable is then set.
   * - 0x00D
     - TX_PRBS_INJECT
     - WO, reads 0
     - [3:0] pair ``p``. Each write inverts one bit on transmit pair ``p``
       while the transmit link test runs.
   * - 0x010
     - LOOKUPS_IN
     - RO
     - lookups given a sequence number, in range or not
   * - 0x011
     - BATCHES_DONE
     - RO
     - batches whose BATCH_END was sent
   * - 0x012
     - BATCHES_DROPPED
     - RO
     - batches dropped in the core (TX_RESET reports are logged but not
       counted)
   * - 0x013
     - OUT_OF_RANGE
     - RO
     - out-of-range lookups
   * - 0x014
     - CRC_ERRORS
     - RO
     - receive frames with a CRC error
   * - 0x015
     - HEADER_ERRORS
     - RO
     - receive headers that failed their check
   * - 0x016
     - RETRAINS
     - RO
     - times the receive link went down, and eye searches that gave up
       on a lane
   * - 0x017
     - UPDATES_IN
     - RO
     - updates of accepted UPDATE frames passed on to the update pool
   * - 0x018
     - UPDATES_LOST
     - RO
     - updates discarded by the pool before an SDRAM soft reset
   * - 0x019
     - FRAMES_DISCARDED
     - RO
     - good frames of a batch that was not open
   * - 0x01A
     - UPDATE_FRAMES_OUT_OF_ORDER
     - RO
     - UPDATE frames with a good CRC dropped because their number was not
       ``E``
   * - 0x020 + c
     - ROWS_READ[c]
     - RO
     - rows returned by channel ``c`` since the counters were cleared
   * - 0x024 + c
     - LAST_BATCH_ROWS[c]
     - RO
     - rows of channel ``c`` in the last batch whose readout started
       complete (13 bits), never a dropped batch
   * - 0x028 + c
     - UPDATES_WRITTEN[c]
     - RO
     - updates written by channel ``c`` since the last SDRAM reset
   * - 0x030
     - ERRLOG_COUNT
     - RO
     - entries waiting in the error log (depth 512)
   * - 0x031
     - ERRLOG_DATA
     - RO, the read pops
     - [31:24] code (the drop-reason numbering), [23:8] batch id,
       [7:0] detail
   * - 0x038 + k
     - RX_EYE[k]
     - RO
     - receive lane ``k`` after the last eye search: [6:0] centre tap,
       [15:8] eye width in taps (0 to 128), [16] eye incomplete. With the
       search disabled, [6:0] is RX_DELAY and the rest 0.
   * - 0x040 + 4k
     - PRBS_BITS_LOW[k]
     - RO
     - receive pair ``k``, bits checked while locked, [31:0] of 48
   * - 0x041 + 4k
     - PRBS_BITS_HIGH[k]
     - RO
     - [15:0] bits checked, [47:32]
   * - 0x042 + 4k
     - PRBS_ERRORS[k]
     - RO
     - bit errors while locked
   * - 0x043 + 4k
     - PRBS_STATE[k]
     - RO
     - [0] locked, [1] locked on the inverted pattern (P and N swapped),
       [2] lock lost since the last clear, [3] a count saturated,
       [15:8] lock losses
   * - 0x060 + 8c
     - SDRAM_TEST_STATUS[c]
     - RO
     - [2:0] 0 not run, 1 running, 2 passed, 3 failed, 4 aborted,
       [5:4] failing part (1 data lines, 2 address lines, 3 march),
       [10:8] march element of the first failure (1 to 5), [12] march left
       out
   * - 0x061 + 8c
     - SDRAM_TEST_ADDRESS[c]
     - RO
     - word address of the first failure, [8:0] column, [10:9] bank,
       [23:11] row
   * - 0x062 + 8c
     - SDRAM_TEST_MASK[c]
     - RO
     - OR of expected XOR read over every failing word
   * - 0x063 + 8c
     - SDRAM_TEST_ERRORS[c]
     - RO
     - failing words, saturating at 0xFFFFFFFF
   * - 0x064 + 8c
     - SDRAM_TEST_DATA[c]
     - RO
     - word read at the first failure
   * - 0x100 + 2t
     - DESC_BASE[t]
     - RW
     - [21:0] base, [31] enable, for table ``t`` (0 to 63)
   * - 0x101 + 2t
     - DESC_COUNT[t]
     - RW
     - [21:0] row count

A write to DESC_BASE or DESC_COUNT reaches the segmenter as a whole
descriptor, with the other half taken from its last written value (0 if it
was never written since the last core reset). Reads return the written
fields.

Every write to CONTROL loads bits [5:1] from the written value, so a write
that only requests a pulse (bits 0, 8, 9 or 10) must carry the current
values of bits [5:1]. Reading CONTROL first gives them, because the pulse
bits read 0. Bits set together in one write act independently, except for
the combinations listed in Collisions by resource.

Every write to TEST_CONTROL loads bits [2:0] and [16] from the written
value, as CONTROL does for its level bits. The link test counts saturate and
never wrap. One pair's four PRBS registers read as one record. Reading
PRBS_BITS_LOW[k] loads a read latch from the core's copy of pair ``k``, and
the other three registers of that pair return the latch while it holds pair
``k``, or load it first otherwise. Read PRBS_BITS_LOW[k] first. The rules for
entering and leaving the modes, and for resets during them, are in the
specification (Board test modes, Entering and leaving).

For a batch that completes, ``LAST_BATCH_ROWS[c]`` equals the number of
distinct in-range channel slots of channel ``c`` among its lookups, which is
the unique count the reference model reports.

Each error-log entry is ``{code[31:24], batch id[23:8], detail[7:0]}``, with
the code numbered as the drop reasons. The batch id is 0 where no batch is
concerned.

.. list-table:: Error-log entries
   :header-rows: 1

   * - Code
     - Written when
     - Detail
   * - 1 CRC
     - a receive frame failed its CRC
     - frame type
   * - 2 HEADER
     - a receive header failed its check
     - 0
   * - 3 PROTOCOL
     - a frame was rejected by the receiver
     - 1 OPEN while a batch was open, 2 bag count out of range, 3 CLOSE with
       a wrong batch id, 4 LOOKUPS layout wrong, 5 update slot out of range
       (one entry per frame),
       6 update staging full, 7 record queue overrun (once per batch, which
       is dropped), 8 OPEN whose update number was not ``E``
   * - 4 COUNT
     - a batch passed 4096 lookups, or its CLOSE count did not match
     - 0
   * - 6 LINK_LOSS
     - the receive link went down
     - 1 framing error, 2 training after traffic, 3 retrain request, 4
       service flush, 5 lane lock lost, 6 a lane eye narrower than
       RX_TRAIN[14:8], or with no passing tap, in two searches in a row,
       the second a full one (batch id 0), 7 a test mode began. After
       detail 6 the link stays down until a retrain request or a receive
       reset, and after detail 7 until every test mode has ended.
   * - 1 to 9, 12
     - the segmenter dropped a batch (one entry per batch, with its reason)
     - 0
   * - 10 TX_RESET
     - a batch was reported again after a transmit reset
     - 0
   * - 11 SDRAM_CUT
     - a bit of TABLE_SUSPECT[3:0] rose in the core's copy, or
       TABLE_SUSPECT[3:0] is not zero after a core reset. A channel cut
       again while its bit is still set writes no entry, and one cut again
       after a clear writes a new one.
     - TABLE_SUSPECT[7:0]

Every source has one holding register in front of the log. A source that
logs again before its last entry has moved into the log loses the new
entry, which counts as an overflow (STATUS[8] and IRQ_STATUS[3]). The
receiver's entries cross into the core through a 16-entry error FIFO, which
hands the log an entry only when the receiver's holding register is free,
so they wait there instead.

Inside the receiver, four sources write entries:

1. LINK_LOSS
2. a rejected frame (CRC, HEADER, or PROTOCOL other than detail 7)
3. COUNT for a batch past 4096 lookups
4. PROTOCOL detail 7

Each source holds one entry until it moves into the error FIFO. One entry
moves per receive cycle while the FIFO has room, the oldest first, and
entries written in the same receive cycle move in the order of the list.
For example, a retrain request that takes the link down in the cycle in
which a LOOKUPS frame of an open batch fails its CRC gives LINK_LOSS (detail
3) and then CRC (detail 2), both with the batch id, in consecutive cycles. A
source that writes again while its entry still waits, the cycle in which
that entry moves included, loses the new entry. The next entry that moves
from the receiver then sets the overflow when it reaches the log. One frame
can write two entries from the second source, an OPEN behind an open batch
that is refused for its bag count (detail 1 and then 2) or carries a wrong
update number (detail 1 and then 8). The second is written two receive
cycles after the first, so both are logged while the FIFO has room. Entries
wait only while the FIFO is full or held in reset by the core (a board reset
or a core PLL lock loss, which empties the FIFO). During a soft core reset
they wait in the FIFO and are logged after it. CRC_ERRORS and HEADER_ERRORS
count every event, whether or not its entry was lost.

A core reset, soft or by a core PLL lock loss, takes an up link down inside
the reset for its service flush. The receiver holds that LINK_LOSS entry
(detail 4, with the id of a batch still open in the receiver, else 0)
through the reset, so it is in the log after the reset, while RETRAINS and
IRQ_STATUS[2] lose the event with the rest of the register file. After a
core PLL lock loss with TABLE_SUSPECT not zero, the SDRAM_CUT entry and
this entry may come in either order. A link already down at the reset, by a
search that gave up or by CONTROL[8] in the write of CONTROL[0], logs
nothing more.


QSPI protocol
-------------

The port runs in mode 0: the master drives on the falling edge of
``qspi_sck`` and both sides sample on the rising edge. Every field is sent
most significant nibble first on ``qspi_io[3:0]``. An access starts with
``qspi_cs_n`` falling and ends with it rising.

.. list-table::
   :header-rows: 1

   * - Access
     - Clocks driven by the master
     - Then
   * - write
     - command 0x02 (2), address (4), data (8), 8 dummy clocks with
       ``qspi_io`` released
     - fulton-emb drives 1 status nibble
   * - read
     - command 0x0B (2), address (4), 8 dummy clocks with ``qspi_io``
       released
     - fulton-emb drives 1 status nibble, then 8 data nibbles

Status 0xA means the access was carried out and 0x5 means it was not,
because the core was in reset or the previous access had not finished. A
refused read returns zero data. A write takes effect only when all eight
data nibbles arrived before ``qspi_cs_n`` rose. Raising ``qspi_cs_n`` earlier
abandons the access with no effect. Two actions wait for the last clock of
the access (the status nibble of a write, the last data nibble of a read):
the core soft reset of CONTROL[0] and the pop of an ERRLOG_DATA read. A
write abandoned in its dummy clocks therefore takes effect without the core
soft reset. The dummy clocks give the access 320 ns at 25 MHz to cross
into the core and back.

For example, reading STATUS is ``0``, ``B``, ``0``, ``0``, ``0``, ``3``,
eight dummy clocks, then ``A`` and eight nibbles of the value.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An update and a lookup of the same slot
     - The batch sees the update exactly when the update's frame came before
       the batch's OPEN on the link and the update was not lost. The
       ordering of the SDRAM channels does not matter.
   * - Two updates of one slot
     - Written in link order. Every batch opened after the second sees the
       second.
   * - Two lookups of one slot in one bag, or in two bags of one batch
     - The slot is read once. Each lookup adds its own product to its own
       bag, and the order of the additions is free because the sum is exact.
   * - Two tables whose descriptors map rows onto the same slot
     - The lookups share one read, as for one table.
   * - A descriptor write while lookups are in flight
     - Free order. A lookup is checked against the descriptor the segmenter
       holds when it takes the lookup, so a batch may see either value for
       lookups taken around the write. Each write of DESC_BASE or DESC_COUNT
       updates the whole descriptor, taking the other half from its last
       written value. To change a live table, disable it first.
   * - Clearing serve enable during a batch
     - Batches already open finish. The next OPEN waits in the record FIFO,
       and the ASIC stops when its credit runs out.
   * - LOOKUPS frames past the record credit
     - Once the record FIFO and the receiver's record queue are full, the
       next record is lost and the batch is dropped (PROTOCOL). The receiver
       logs one PROTOCOL entry with detail 7, and the segmenter logs the drop
       when it reads the batch's ABORT. The rest of the batch's frames, its
       CLOSE included, are discarded and counted in FRAMES_DISCARDED, apart
       from the frame that lost the record. Lost records hold no credit, so
       every record credit is back once the FIFO has drained. When the record
       lost is an OPEN, the batch never reaches the segmenter and gets no
       BATCH_DROP. The result of a later batch then shows that it was
       dropped, as for any batch without a result.
   * - A record lost at the queue in a LOOKUPS frame whose CRC fails
     - The outcome depends on where the first record lost lies. Four
       records take three words, and the fourth is pushed a cycle after its
       word. A record lost before the last word closes the batch before the
       CRC is checked, so the CRC entry carries batch id 0 and the batch is
       dropped for PROTOCOL as above. A record lost in the last word (other
       than a fourth) is refused in the cycle of the CRC verdict, so the log
       gets the CRC entry and then the PROTOCOL entry with detail 7, both
       with the batch id. A fourth record lost in the last word is refused
       a cycle after the CRC error closed the batch, and only the CRC entry
       is written, with the batch id. In the last two forms the CRC error's
       ABORT takes the queue's last entry, and the batch is dropped for the
       CRC error (BATCH_DROP reason 1).
   * - A lost OPEN and a link loss in the cycle of its refusal
     - When the first word after an OPEN frame takes the link down (a
       TRAIN word, or any word that is not IDLE or a start byte), the queue
       refuses that OPEN in the receive cycle in which the link goes down.
       The log gets LINK_LOSS with the id of the lost batch and then the
       PROTOCOL entry with detail 7. A loss one word later or more comes
       after the refusal, and LINK_LOSS then follows the PROTOCOL entry with
       batch id 0. A record lost in a LOOKUPS frame is refused at least two
       receive cycles before the first word after the frame can take the
       link down, so those two entries never arise together.
   * - A counter read while the counter counts
     - The read returns the value before or after that event, never a mix.
       Reading ``LAST_BATCH_ROWS`` one channel at a time can straddle the end
       of a batch, and reading BATCHES_DONE before and after shows whether it
       did.
   * - Clear counters and an event in the same cycle
     - The clear wins and that event is not counted.
   * - A write of 1 to an IRQ_STATUS bit and a new event on that bit
     - The event wins and the bit stays set.
   * - An error-log read while an entry is added
     - The read pops the oldest entry. The new entry goes behind it and is
       counted in ERRLOG_COUNT by the next read at the latest. The value
       returned and the decision to pop are taken in the same core cycle, so
       a read of an empty log returns 0 and pops nothing, even when an entry
       reaches the head later in the same access. A full log drops the new
       entry and sets STATUS[8] and IRQ_STATUS[3].
   * - A credit frame and a retrain
     - Limits belong to one link session, from a LINK_UP to the first CREDIT
       whose status bit 0 is clear. CREDIT frames keep coming while the
       receive link is down, with that bit clear, and the ASIC ignores their
       limits. The first CREDIT after LINK_UP carries the limits of the new
       session, and after a service flush ``E`` = 0 with the restart bit.
       The link bit and the numbers of a CREDIT frame are always of the
       same moment.
   * - A credit frame and a receive reset
     - A CREDIT with status bit 0 set carries the receiver's numbers from
       before the reset. Once the reset has cleared them, bit 0 is clear in
       the same frame, and every number reads 0 until the receiver is out
       of reset.
   * - A credit frame and a transmit reset
     - The frame may be lost, and the first CREDIT after the transmit link
       is up again carries the current limits. The receive link and its
       running totals are not affected.
   * - A transmit reset during a service flush
     - The receiver keeps the link down until the core has finished the
       flush and the transmitter has confirmed that the FLUSH frame left.
       The confirmation reaches the receiver through the core, which a
       transmit reset does not reset. A FLUSH cut by the reset is sent again
       after it and confirmed then.
   * - A receive retrain and a transmit reset
     - The first LINK_UP after the transmit reset has bit 17 set exactly
       when the receive link went down at any time since the previous
       LINK_UP, also wholly inside the transmit reset. The framer's copy of
       the receive link state and its flag follow the core reset alone and
       keep sampling while the transmit domain is reset, as long as the
       transmit clock runs. After a transmit reset alone bit 17 is clear.
   * - A soft-reset write to CONTROL
     - The write that sets the bit gets status 0xA. The reset starts after
       it, and accesses during a core reset get 0x5. The SDRAM, receive and
       transmit bits hold their domain in reset until they are written back
       to 0 or a core reset clears CONTROL.
   * - A read in flight when the core enters reset (board, lock or soft)
     - Status 0x5 and zero data if the reset begins before the status
       nibble. Once 0xA has gone out, the eight data nibbles still carry the
       value read.
   * - A retrain request during traffic
     - As a link loss: the open batch is dropped (LINK_LOSS), closed batches
       carry on, and the link trains again.
   * - An RX_DELAY write during traffic
     - Takes effect at the next training.
   * - An out-of-range lookup in a bag with good lookups
     - The bag is flagged and sent as zeros with status bit 0. The good
       rows are still read, because other bags may name them.
   * - An update whose slot is past the device, and the write count
     - The update is dropped from its frame, and the other updates of the
       frame are written. The frame logs one PROTOCOL entry (detail 5),
       however many of its updates are dropped. It is not counted in
       UPDATES_IN, and its credit comes back with the frame's running total.
       It keeps its arrival index, so the write count passes it as soon as
       every update before it is written, and the ASIC confirms it without a
       write.
   * - An update during an SDRAM reset or a receive reset
     - It may be lost. The first CREDIT frame after LINK_UP shows the
       restart bit, and the ASIC resends every update its write count has
       not confirmed, numbered from 0.
   * - A board reset during an SDRAM write burst
     - The burst writes its whole slot, then PRECHARGE ALL closes the banks
       before ``sd_cke`` falls. Every row holds its last written value, and
       TABLE_SUSPECT does not change. Updates not yet written are lost and
       not counted.
   * - A loss of the SDRAM PLL lock during traffic
     - The rows of the pages open on each channel may be corrupt, and every
       row of a channel if the lock stayed lost for more than 6.4 ms. The
       cut channels are set in TABLE_SUSPECT, STATUS[9] rises and an
       SDRAM_CUT entry is logged once the core is running.
   * - A CONTROL[10] write and a cut at the same time
     - The clear holds TABLE_SUSPECT at zero for about 10 SDRAM cycles,
       starting about 4 SDRAM cycles after the write. A cut in that window
       wins and its bits stay set. TABLE_SUSPECT reads the new value after
       a further handshake of about 10 core cycles.
   * - An update frame with a CRC error
     - Dropped, and the link stays up. The UPDATE frames behind it are
       dropped for their numbers, the next CREDIT frame shows ``E`` at the
       lost frame, and the ASIC resends from there.
   * - An OPEN and the updates before it on the link
     - The OPEN may reach the segmenter before its marker is in the update
       stream. The batch's reads wait in the channels until they pass the
       marker, so the batch still sees every one of those updates.


Ball table
----------

.. include:: pin_table.rst


Collisions by resource
----------------------

The table in Where requests meet gives the outcomes that the ASIC sees. The
rows below add the collisions found in the RTL behind the register port,
the error log, the SDRAM channels and the resets. Where a row says the order
is free, both outcomes are correct and a test must accept either.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Clear counters and an error-log overflow in the same cycle
     - The clear wins for STATUS[8], so it reads 0. IRQ_STATUS[3] is still
       set by the overflow.
   * - An ERRLOG_DATA read cut short by ``qspi_cs_n``
     - The entry is popped only when the master clocks out all eight data
       nibbles. A read abandoned earlier leaves the entry at the head, and
       the next read returns it again.
   * - Two entries reaching the error log in the same cycle
     - They are written one per cycle in source order: segmenter, receiver,
       output unit, SDRAM_CUT.
   * - The receiver's entry and the segmenter's entry for one dropped batch
       (a CRC error or a link loss with a batch open)
     - Free order in general. The receiver logs when it writes the ABORT and
       the segmenter when it reads it, so with records queued ahead of the
       ABORT the receiver's entry comes first. With an empty record FIFO the
       two can arrive together and the segmenter's is written first.
   * - UPDATES_WRITTEN read while its channel writes
     - The count crosses from the SDRAM domain as one word, so the read
       returns a value the channel held a few cycles before, never a mix.
       Updates still queued behind a marker are not in it, and only the
       update credit shows when every update has been written.
   * - An RX_DELAY or RX_TRAIN write just as training starts
     - Both registers cross as one word, so the training uses the whole old
       or the whole new value of each write, never a mix of bits. Of two
       writes in a row it may see the first without the second. Write both
       and then request a retrain.
   * - An RX_EYE read as an eye search ends
     - The width and the centre of a lane are written in different receive
       cycles, so the read can return a new width with an old or partly
       computed centre. The values are final once STATUS[0] reads 1 or the
       LINK_LOSS entry with detail 6 is logged.
   * - A retrain request while the receive link is already down
     - Training starts again, also in the middle of an eye search or after
       a search gave up (LINK_LOSS detail 6). Nothing is logged and RETRAINS
       does not count it, because the link did not go down. While a test
       mode runs the request is ignored (Test modes below).
   * - CONTROL[8] written with CONTROL[2] set, or while it is set
     - The request is lost, because its crossing is held in reset with the
       receive domain. The training that the receive reset begins takes its
       place. Nothing is logged.
   * - CONTROL[8] written in the write that clears CONTROL[2]
     - The receive domain leaves reset 13 to 20 ns after the write reaches
       the core, and the core side of the request's crossing three core
       cycles later, so the request counts from its fifth cycle on. The
       last three of its seven cycles cross (one or two when a
       synchronizer flop resolves late) and reach the receiver within
       110 ns of the write, while it is still in its first eye search. Each
       restarts that training. The link then trains once, at most 0.11 us
       later than without the request. Nothing is logged and RETRAINS does
       not count it.
   * - CONTROL[8] and a reset of the core or receive domain
     - A request is in flight from the write until its first cycle reaches
       the receiver, at most 60 ns. A reset of either domain in that time
       drops it, and nothing is logged or counted. Two writes are at least
       23 SCK periods apart (0.92 us at 25 MHz), and a core soft reset waits
       for the status nibble of its write, so only three events can meet a
       request: CONTROL[2] set in the same write (row above), a board reset
       and a core PLL lock loss. The first two reset the receiver, which
       trains again by itself. After a core PLL lock loss the service flush
       trains the link again, except when it was held down after a search
       that gave up (LINK_LOSS detail 6). It then stays down, and the host
       must write CONTROL[8] again if STATUS[0] still reads 0 once STATUS[3]
       reads 1 and STATUS[6] has read 0 for 60 us.
   * - CONTROL[8] written together with CONTROL[0]
     - The request reaches the receiver before the core reset starts, so
       the link goes down (LINK_LOSS detail 3, RETRAINS). The core reset
       then empties the log and zeroes the counters, and its flush trains
       the link again.
   * - Receive events in flight at a receive reset
     - CRC_ERRORS, HEADER_ERRORS, RETRAINS, UPDATES_IN, FRAMES_DISCARDED
       and UPDATE_FRAMES_OUT_OF_ORDER lose the events that the receiver
       flagged in the last ten receive cycles before the reset (clock and
       reset plan, section Events in flight at a reset). So each count can
       fall short of the events on the link by at most 3 (HEADER_ERRORS),
       2 (CRC_ERRORS, FRAMES_DISCARDED, UPDATE_FRAMES_OUT_OF_ORDER) or 1
       (RETRAINS, UPDATES_IN). Events after the reset are counted, because
       the receiver flags none before its link has trained.
   * - Discarded updates in flight at a loss of the SDRAM PLL lock
     - A lock loss during the discard of an SDRAM soft reset ends the
       discard. UPDATES_LOST does not count the updates not yet discarded,
       and can miss up to 5 of the last ones discarded (clock and reset
       plan, section Events in flight at a reset).
   * - CONTROL[0] written together with any of CONTROL[3:1]
     - The domain bits take effect when the write reaches the core, and
       the core reset clears them again about nine QSPI clocks later, after
       the status nibble. CONTROL[1] then gives the shortest SDRAM soft
       reset (Resets against traffic and accesses), which joins the core's
       service flush or causes a second one with reason SDRAM_RESET. Either
       order is correct. Set the domain bits in a write of their own.
   * - CONTROL[10] written while the SDRAM PLL is unlocked
     - The clear crosses through a synchroniser that the lock loss holds in
       reset, so it is lost or cut short. Write it again once STATUS[4]
       reads 1, and read TABLE_SUSPECT afterwards.
   * - A descriptor write during a core reset
     - Refused with status 0x5. The reset clears every descriptor anyway.
   * - CONTROL[5] written while a batch is open
     - The open batch keeps the mode it was opened with, because the
       segmenter takes the bit in the cycle the batch opens. The new mode
       applies from the next batch opened after the write, including a batch
       whose OPEN was still in the record FIFO or waiting for its bag-state
       copy or serve enable. No batch mixes summed and averaged bags.
   * - CONTROL[5] written while a batch is in readout
     - The batch is read out and sent to its last frame in the mode it was
       opened with. A batch closed behind it keeps its mode only if its
       OPEN has been taken. With three batches live, the OPEN of the fourth
       waits for a bag-state copy even after its CLOSE has arrived, and
       that batch takes the new mode.
   * - CONTROL[5] written in the first cycle after a core reset
     - The write is taken like any other. The reset cleared CONTROL, so until
       then the mode is off, and the written mode applies to the first batch
       opened after the write, since the reset dropped any batch that was
       open. A write during the reset is refused with status 0x5.

Table reload during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table is reloaded with UPDATE frames, and each batch sees exactly the
updates whose frames came before its OPEN. A reload spread over several
batches is therefore seen row by row. A batch opened halfway through reads
new contents for the rows already sent and old contents for the rest. For
example, if 2000 rows of table 1 are reloaded in 250 UPDATE frames and batch
7 opens after frame 100, batch 7 reads the new copy of the first 800 rows
only.

To switch a whole table at once, load the new copy at another base and then
change the descriptor once every batch that uses the table has been
answered, because the segmenter checks a lookup against the descriptor it
holds when it takes the lookup (see the descriptor row of Where requests
meet). The new copy is all in the SDRAM once the ASIC's update limit minus
its running total is back at 128.

SDRAM channels
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two lookups of one slot in one batch
     - One READ, because the dedup bank merges them. ROWS_READ and
       LAST_BATCH_ROWS count the slot once.
   * - Two batches reading the same slot
     - Two READs, one per batch, in batch order, because a channel serves
       batches strictly in order.
   * - An UPDATE of a slot between the OPEN and the CLOSE of a batch that
       reads it
     - The batch reads the old contents. The write waits in the channel's
       queue until that batch has finished reading on the channel, and the
       next batch reads the new contents.
   * - A queued update write and a later read in the scheduler's window
     - The write is a barrier. No read issued after it is reordered ahead of
       it, whatever bank it is on.
   * - Two channels asking the update pool for slot data in one cycle
     - Granted in round-robin order, one slot of 18 words at a time. The
       other channel keeps asking and waits for that slot to pass.
   * - A refresh due during a read or write burst
     - The refresh waits for the burst in progress to end and for all banks
       to be precharged. A memory test instead ends its full-page burst with
       BURST TERMINATE, refreshes and resumes at the next column.
   * - A returned row and a full return FIFO
     - The channel starts a row only when the FIFO has room for all ten
       beats, so a burst never stalls. The next READ waits instead.

Resets against traffic and accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A core reset (board, PLL A lock or soft) during a QSPI write
     - Status 0x5 if the reset begins after the first rising SCK edge and
       before the status nibble (also in the first access after a reset,
       whose ready flag is back by the fourth edge), and the write is not carried out after
       the reset. The register file is reset with the core, so the written
       value does not survive even if it reached the register first. An
       action it had already started (a retrain, a domain soft reset) has
       taken place, except a retrain request still in its crossing to the
       receiver, which the core reset clears on both sides and so loses.
   * - A core or board reset during a QSPI read
     - As in Where requests meet. An ERRLOG_DATA read pops nothing, and the
       reset empties the log anyway.
   * - The first access after a core reset
     - Answered normally. The slave's own reset releases on the first three
       SCK edges of that access (the command and the first address nibble),
       and the slave is ready from the fourth, before the request goes out.
       A reset that begins after ``qspi_cs_n`` falls but before the first
       rising SCK edge is taken as one before the access.
   * - An SDRAM, receive or transmit reset during a QSPI access
     - The access completes normally. Registers fed by that domain (STATUS,
       UPDATES_WRITTEN) may change between two reads.
   * - CONTROL[1] cleared before the SDRAM domain is in reset
     - The soft reset runs to its end. Once the SDRAM reset control has
       seen the bit, within three SDRAM cycles of the write reaching the
       core, it stops every channel, lets the pool discard and resets the
       domain, whatever the bit does meanwhile, because the stop has
       already dropped the reads queued in the channels. A bit that is
       clear by then gives
       the shortest reset, four SDRAM cycles. Everything else is as for a
       longer one: the batches in fetch are dropped by the service flush
       (SDRAM_RESET), UPDATES_LOST counts the discarded updates,
       UPDATES_WRITTEN restarts at 0, and STATUS[2] reads 0 until the
       channels are initialised again 200 us later. The host may clear
       CONTROL[1] at any time after setting it.
   * - A board reset during an SDRAM soft reset
     - The board reset wins. In the stop or the discard the channels close
       as for a board reset alone and the discard is abandoned. With the
       domain already in reset it stays there. Either way the domain leaves
       reset after ``reset_n`` rises, with the outcome of a board reset
       alone (Where requests meet), and CONTROL[1] reads 0 afterwards
       because the register file is reset too.
   * - Receive and SDRAM resets overlapping
     - One flush, which waits until both domains are out of reset. It
       reports SDRAM_RESET if the SDRAM domain was in reset when the flush
       started and RX_RESET otherwise. A reset that begins after the flush
       has passed its quiet point causes a second flush.
   * - A core reset during a flush
     - The flush starts again from the beginning with reason CORE_RESET.

Test modes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two mode bits set in one write
     - Both start or both are refused, because both wait for the same idle
       core. With TEST_CONTROL[7] and the core not idle, both start after
       the one flush.
   * - A mode bit cleared while its forced entry waits for the flush
     - The mode never starts. The flush ends as usual, and the link trains
       once no other mode runs.
   * - A channel start in the write that sets TEST_CONTROL[2], or while it
       is clear
     - Ignored, because the channel takes a start only once it is in the
       SDRAM test mode. Write the start after TEST_STATUS[3] reads 1.
   * - A channel start while that channel's test runs
     - Ignored. The running test goes on.
   * - A service flush during the SDRAM test (a receive reset)
     - The channels in test mode answer the flush at once, because they
       hold no read for the core, and their tests go on.
   * - CONTROL[10] while a channel test runs
     - TABLE_SUSPECT[8 + c] stays set, because the test sets it in every
       cycle it runs. Clear it after the test has ended.
   * - A result read while the channel's test runs
     - The result crosses as one record, so the read returns the values of
       a few SDRAM cycles before, never a mix.
   * - CONTROL[8] while a test mode runs
     - Ignored, because the mode holds the receive link down without
       training. The training that follows the end of the last mode takes
       its place. Nothing is logged or counted.
   * - A write that repeats a running mode bit (with TEST_CONTROL[8] or a
       channel start, or while serve enable is set)
     - The running mode goes on unchanged and the bit is not refused. Only
       a mode bit that was clear can be refused.
   * - TEST_CONTROL[8] and a lock loss or an error in the same receive cycle
     - The clear wins. The counts and the sticky flag read 0, and the
       checker hunts again after the lock loss.
   * - A TX_PRBS_INJECT write as the transmit link test ends
     - Free order. The bit is inverted in the last cycles of the pattern or
       the write does nothing.
