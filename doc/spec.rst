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
     - Row assembly from the return FIFOs into two registers per channel,
       list walk with the next head read ahead, ``scale x weight``
   * - Reduction array
     - ``reduce_array``
     - 1 (8 engines)
     - core
     - 64 lanes of multiply and accumulate, touched bits, bag reads in
       cycles the walk leaves free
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
     - PLL C, 25 MHz x 12 (VCO 600 MHz), ECLKBRIDGECS, ECLKSYNCB, CLKDIVF /2
   * - ``clk_qspi``
     - up to 25 MHz
     - QSPI SCK on PCLKT6_1

The 25 MHz oscillator enters on PCLKT6_0 and reaches the three PLLs on a
primary clock. The core PLL is placed in the lower-right corner and the
transmit PLL in the lower-left corner (both fixed by BEL attributes in
``clock_reset``). The SDRAM PLL carries no placement constraint and is left
to the placer. The core runs 25% above the 72 M lookups/s rate (72 x 1.25 =
90) so that probe and forwarding stalls are absorbed.

Both links sit on the right side, which has one clock divider per edge-clock
index, shared by banks 2 and 3. The receive edge clock takes index 0 of bank
2. If the transmit edge clock also took index 0, the second CLKDIVF could not
be reached, so the transmit PLL output crosses the edge-clock bridge
(ECLKBRIDGECS) and lands on index 1 of bank 3, which feeds the other divider.

The main crossings are the record FIFO and the update FIFO (rx to core, rx to
sdram), the request FIFOs and the return FIFOs (core to sdram and back), the
vector FIFO (core to tx), the link state and credit word (rx to tx, one
handshake), the flush and status levels, the register bus (qspi to core,
toggle handshake), the event pulses and the resets. Clock crossings below
lists every one. Both credit limits, the write count, the frame and update
numbers and the restart bit of the CREDIT frame, the last OPEN passed on and
the receive link state cross to the transmit domain together as one
handshake word, so LINK_UP and the status bit of every CREDIT go with the
numbers of one moment.

The link bit of the word follows ``rx_up`` down one receive cycle later,
before the running totals are zeroed. It rises only once the numbers of the
new link session are in the word. After a retrain that is one cycle after
``rx_up``, because the receiver zeroes its running totals when the link goes
down, at least 64 training words before it can come up again. After a
service flush the parser raises ``rx_up`` a cycle after the flush ends,
while ``E`` = 0 and the restart bit come with the flush's credit sync three
cycles after that, and the rebased limits pass three more stages. The link
bit therefore rises two cycles after the limits have settled, eight receive
cycles (53 ns) after ``rx_up``. The CREDIT that follows a LINK_UP thus
always carries limits of the new link session, and after a flush ``E`` = 0
with the restart bit.

Clock crossings
~~~~~~~~~~~~~~~

Every signal that leaves its clock domain passes through a synchroniser of
the crossing library (``cdc_async_fifo``, ``cdc_pulse``, ``cdc_handshake``,
``cdc_sync``, ``cdc_reset_sync``), through the fixed-phase read capture of an
SDRAM channel, or through a gearing cell of a link. The table at the end of
this section lists every crossing of the built design. Clocks are named after
their nets there, so ``clk_qspi`` appears as ``qspi_sck``, the read-capture
output of PLL B as ``clk_sdram_capture``, and a PLL lock output as ``async``.

Each kind of synchroniser sets its own bound on the routed delay, measured
from the source flip-flop's clock edge to the first destination flip-flop.

* A FIFO pointer and a pulse count are gray coded, so one bit changes per
  source cycle. The destination may take a value one step old but never a
  wrong one, as long as every bit arrives within one period of the faster
  clock. Both the delay and the skew between the bits of one pointer must
  stay below the smaller of the two periods (6.67 ns between ``clk_rx`` and
  ``clk_core``).
* A two-flop level synchroniser must be fed straight from a flip-flop, and
  its first flip-flop must be reached within one destination period. A LUT
  with a single input is accepted, because it cannot glitch. A PLL lock
  output has no launch edge, so the lock levels have no delay bound.
* A handshake loads its data in the source cycle that toggles the request.
  The destination takes the data two of its own cycles after the request
  reached the first synchroniser flip-flop, so the data must arrive before the
  fastest request path plus two destination periods. The QSPI read data is
  taken on the falling SCK edge after the acknowledge is seen, which leaves
  1.5 SCK periods.
* FIFO memory is read only after its write pointer has crossed. In block RAM
  the write-to-read path stays inside the RAM and has no routed bound. The
  receive error FIFO is in distributed RAM, whose read path is timed in the
  read domain.
* A reset synchroniser asserts asynchronously and releases through three
  flip-flops of its own domain. Its input may pass through logic (an AND of
  resets), but it must end on reset pins only.
* ``clk_sdram_capture`` runs 1.25 ns (one VCO step of PLL B) after
  ``clk_sdram``. Read data leaves the IDDRX1F on the capture edge and is taken
  on the next ``clk_sdram`` edge, so the path has 7.5 - 1.25 = 6.25 ns.

The gearing cells of both links have their fabric port on a divided clock.
Each IDDRX2F and ODDRX2F takes ECLK from its edge clock and SCLK from the
CLKDIVF that divides the same edge clock, and the logic behind the port (the
receive lanes, the transmit framer) is clocked from that CLKDIVF output net
itself, never from a second 150 MHz clock. So the port sees the divided clock
and not a clock of merely equal frequency.

.. include:: crossing_table.rst

``flow/check_crossings.py`` reads the routed netlist and the nextpnr report
written with ``--detailed-timing-report``. It finds every flip-flop, block RAM
port and I/O register whose input is reached, directly or through logic, from
a flip-flop or RAM of another clock, and matches each path against the
crossing list (``flow/crossings.tsv``, from which the table above is
generated). It fails on a path that is not listed, on a listed crossing that
matches no path, on logic where the synchroniser forbids it, on a first
synchroniser flip-flop that feeds anything but flip-flops of its own clock, on
a delay or skew above its bound, and on any report or netlist it cannot read.
Board inputs are left to the interface budgets, except ``reset_n``, which
enters the same reset synchronisers as the PLL lock outputs, the SDRAM reset
controller's own among them. The delays are
nextpnr's arrival times at the destination pin, counted from the source
flip-flop's clock pin, so clock skew between domains is not in them.
``flow/pnr.sh`` runs the check at the end of every place and route, whether or
not it meets its clocks, ``make crossings`` runs it on any routed seed, and
``make cdc-probe`` shows it failing on a probe with a counter read straight
into another clock, and on multipliers whose operands come from the other
clock, whose registers sit on two clocks, or whose registers nextpnr has
moved off CLK0.

In run 039 (seed 2, netlist of commit 0709456) the check passes on 1218
paths in the 71 listed crossings. The closest timed crossing is the SDRAM
read capture, 1.82 ns against 5.00 ns, and the largest pointer skew is
1.28 ns against 7.50 ns. Run 009 had failed on the flush acknowledge and the
initialisation done level, which then reached ``sdram_to_core`` through AND
gates of several SDRAM-domain flip-flops, so two channels changing at one
edge could glitch into the synchroniser. Both are now registered in the
SDRAM domain, in the pair registers and a final flop, before the
synchroniser. RX_DELAY and RX_TRAIN cross together in one handshake, and
the RX_EYE values ride with the expected update number in the other
direction, so neither can be taken half written.


Resets
------

Each domain has its own synchroniser with asynchronous assertion and
synchronous release. A domain is held in reset by the board ``reset_n``, by
its PLL losing lock, or by its soft-reset bit in CONTROL. The core soft reset
is a self-clearing pulse of 16 core cycles. The receive domain has no PLL of
its own. The SDRAM domain is the exception. Only the SDRAM PLL losing lock
resets it at once, while the board reset and the SDRAM soft reset go through
a small controller in the SDRAM domain that first brings the devices to a
safe state (Hard SDRAM reset below).

The last flop of a synchroniser holds the reset active high, the polarity of
the LSR pin, so no LUT sits between it and the flops it resets. Units far
from each other get their own copy of that flop, all released in the same
cycle: the receiver and the crossings in the receive domain, and each SDRAM
channel, the update pool and the crossings in the SDRAM domain. A reset net
drives only reset pins. The core sees that the receive or SDRAM domain is
in reset through a flag that the domain's reset sets and that clears one
cycle after release, so the flush request of the next section lasts one
cycle of that domain longer than the reset.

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
       yet reached the pool whole are lost. Updates already in the pool are
       written. CREDIT frames loaded from four transmit cycles (27 ns)
       after the reset begins show the receive link down with every number
       0.
   * - core
     - Everything in flight in the core is lost. The register file gets the
       same reset, so CONTROL, the interrupt registers, the counters and the
       error log return to their reset values and every table descriptor is
       disabled. The segmenter raises a service flush as it leaves reset, and
       the link retrains. A frame that the transmitter had started is
       finished with an inverted CRC, so the ASIC discards it.
   * - SDRAM
     - A soft reset first asks every channel to stop at a command boundary
       (writes in progress finish, queued reads are dropped, all banks are
       precharged). The update pool then discards its queues and counts the
       updates in UPDATES_LOST, and only then is the domain reset, for as
       long as CONTROL[1] stays set. Because the stop has dropped reads, a
       reset whose stop has begun always goes on to the domain reset, even
       if CONTROL[1] is cleared first, and then lasts four cycles, so no
       register write can leave a batch short of rows without a flush. The
       devices are initialised again, the request, return and update FIFOs
       are cleared and a service flush runs.
       A board reset does not wait for the queued writes, and a loss of the
       SDRAM PLL lock cannot wait at all (Hard SDRAM reset below).
   * - transmit
     - The framer, the vector FIFO and the frames in it are lost. The core
       finishes the readout in progress without writing, and takes no new
       command until the transmit link is up again. Then every batch whose
       batch-final frame was not confirmed as sent is reported with
       BATCH_DROP (reason TX_RESET), and an unconfirmed FLUSH is sent again.
   * - QSPI
     - The slave follows the core reset. CS_N high abandons the access in
       flight, and a write takes effect only if all of its data nibbles
       arrived.

Table data survives an SDRAM reset of up to 6.4 ms (see the derivation
below).

Hard SDRAM reset
~~~~~~~~~~~~~~~~

An SDRAM device must not see its clock enable fall inside a burst, and a row
must not stay open longer than tRAS max (120 us, against the 200 us of the
power-up wait). A write burst that is left running also goes on writing
whatever is on DQ into the rest of its 512-column page. So the SDRAM domain
is never reset with a page open while its clock runs. A board reset reaches
the SDRAM reset controller through a reset synchroniser of its own in the
SDRAM domain, which ``reset_n`` asserts asynchronously and which releases
three ``clk_sdram`` cycles after ``reset_n`` rises. Its last flop passes a
two-flop level synchroniser, because its asynchronous set could otherwise
reach the controller's state bits in different cycles and leave the
controller in a state it has no way out of. The controller closes the
devices before it resets the domain. A glitch on ``reset_n`` shorter than a
clock period therefore still gives the controller a level of three cycles.

1. The controller raises the stop request and a close request to every
   channel. A channel takes no new request, pops nothing from its update
   queue and starts no ACTIVATE, READ or WRITE. Queued reads and writes are
   abandoned, including a write whose slot is already in a write buffer.
2. A burst in progress runs to its end with ``sd_cke`` high. A read burst is
   ended with BURST TERMINATE at its 18th word instead of a chained READ. A
   WRITE already committed goes out and writes its whole slot.
3. When tRAS and tWR allow, the channel issues PRECHARGE ALL. No AUTO
   REFRESH or power-up command starts during a close, so a channel that has
   reported itself closed stays closed until the reset arrives.
4. Each channel reports that it is closed once every bank is idle, tRP and
   tRFC have passed and no read data is due. The controller takes the
   channels' flag through the registered tree of the stop, from the eighth
   cycle of the close on, and then resets the domain. Only now do ``sd_cke``
   fall, the command pins go to NOP and DQ float.
5. The domain stays in reset while ``reset_n`` is low. The controller sees
   ``reset_n`` rise five ``clk_sdram`` cycles later and lets the domain go,
   which leaves reset three cycles after that. A board reset that ended
   during the close holds the domain for one controller cycle and the three
   of the domain's own synchroniser. The channels then run the
   normal power-up sequence (200 us of NOP with ``sd_cke`` high, PRECHARGE
   ALL, two AUTO REFRESH, LOAD MODE).

The close ends within 40 ``clk_sdram`` cycles (300 ns) of the fall of
``reset_n``. The reset synchroniser asserts at once, so the close request
reaches a channel's scheduler 5 cycles after the fall (the level
synchroniser, the controller and the channel's two input flops). The worst case is a READ issued in that cycle.
Its burst ends 18 cycles later, and its last word is in the channel 8 cycles
after that, so the channel's own flag rises at about cycle 31. Another 5
registers (the tree, the controller and its reset output) bring the reset to
the pins at about cycle 37. A WRITE committed in the same cycle ends earlier, because its PRECHARGE
ALL only waits for tWR. Within a channel the bound is 30 cycles from its close
request input to its flag. The channel unit testbench checks it for a close in
the middle of a write burst and one during an update fetch, but not for the
READ of the worst case. Once started, a close always ends in a domain reset,
so a board reset shorter than the close still resets the SDRAM domain. The
core, which left reset earlier, then sees the SDRAM reset as a second flush
(reason SDRAM_RESET) after its own.

A board reset with the SDRAM PLL locked leaves every table row as it was last
written, as long as the reset and the power-up wait stay within the 6.4 ms of
retention slack. A write in progress is completed, and updates not yet
written are lost. They are not counted in UPDATES_LOST, because the register
file is reset as well. The ASIC resends them after the FLUSH, following the
rules of Lost batches and updates.

A loss of the SDRAM PLL lock leaves no clock to close the devices with. The
domain reset is asserted at once, so ``sd_cke`` falls, the command pins show
NOP and DQ floats, whatever the devices are doing. A burst in progress is
suspended by the low clock enable, or runs on if the PLL output keeps
toggling off frequency, and resumes when ``sd_cke`` rises again. A write
burst then writes undriven DQ into its page, and every open row stays open
beyond tRAS max. After the PLL locks again the domain is released and each
channel that had a bank open or a burst running at the cut puts PRECHARGE
ALL on its pins six cycles after release, with ``sd_cke`` high since the
first, to stop both as early as possible. Then the normal power-up sequence follows. A
channel cut this way may have lost every row of its open pages (up to four
pages of 28 slots), and every row it holds if the lock was lost for longer
than 6.4 ms, which the design cannot measure.

Each channel keeps two flags in flops that no reset clears (they start at 0
from configuration). The first records that the channel was out of its
power-up sequence and not closed, and the second that it had a bank open or
a burst running. Both are sampled every cycle the channel is initialised and
held through a reset and the power-up sequence after it. In the first cycle
after a release, a channel whose first flag is set reports a cut. A clean
close clears the first flag, so a board reset or an SDRAM soft reset never
reports one. The cuts are collected in TABLE_SUSPECT, a register of the
SDRAM domain that no reset clears, so it survives a board reset that follows
a lock loss. Its bits are:

.. list-table:: TABLE_SUSPECT
   :header-rows: 1

   * - Bits
     - Set when
   * - [3:0]
     - channel ``c`` was cut (bit ``c``)
   * - [7:4]
     - channel ``c`` had a bank open or a burst running at the cut (bit
       ``4 + c``)
   * - [11:8]
     - channel ``c`` was overwritten by its memory test (bit ``8 + c``,
       Board test modes)

A bit stays set until the host clears the register. The register crosses to
the core in a handshake, where it reads at TABLE_SUSPECT (0x008) and sets
STATUS[9] while it is not zero. Whenever a bit of [3:0] rises in the
crossed value, the core writes an error-log entry with code 11 (SDRAM_CUT),
batch id 0 and the whole register as its detail. The core compares with the
value of the previous cycle, which a core reset clears, so after a board or
core reset a non-zero TABLE_SUSPECT is logged once more. A further cut of a
channel that is still flagged is not logged again, while a channel cut again
after a clear is.

For example, a lock loss during traffic, with a page open on channels 0 and
2 while channels 1 and 3 had just closed every bank for a refresh, gives
TABLE_SUSPECT = 0x5F and the log entry 0x0B00005F. Note that a channel keeps
its pages open between jobs until the next refresh, so in traffic the upper
bits are usually set too.

The host recovers by reloading the table rows of every channel flagged in
[3:0] or [11:8] (the rows ``g`` with ``g mod 4 = c``), or the whole table, and then
writing 1 to CONTROL[10]. The clear is held for seven core cycles and
crosses to the SDRAM domain as a level through a two-flop synchroniser,
which zeroes TABLE_SUSPECT while it is high. A level is used, and not a
counted pulse, because the two ends have different resets and a pulse
counter reset on one side only would replay old events. A cut while the
clear is high wins, so its bits stay set. The host should read
TABLE_SUSPECT again after the clear and reload once more if it is not zero.


Service flush
-------------

A receive, core or SDRAM reset causes a service flush, which drops every
batch that has not finished its scatter and brings all units back to a clean
batch numbering. A forced entry into a test mode causes one as well (Board
test modes, TM-FORCE). The steps are ordered, and each waits for the one before it.

1. The segmenter sees the flush request (a receive or SDRAM domain in reset,
   or the core leaving reset) and holds the receive link down. From then on
   the channels read nothing for the core. They discard row requests unread,
   answer every END as dropped, drop every marker until the next RESYNC and
   write the queued updates without waiting for markers.
2. The open batch and every closed batch whose scatter has not finished are
   dropped. Banks finish clearing their occupied groups without emitting,
   and the accumulator buffer is read out in discard mode. While the link is
   held down, the top level empties the four return FIFOs and hands the
   scatter an END marked dropped, with its own epoch, on every channel it
   still waits for, because a reset may have cleared the real ENDs. A batch whose scatter had already finished is read
   out and sent normally. The segmenter reads the record FIFO until it is
   empty and throws every record away.
3. When no dropped batch is left before readout, every bank is idle, the
   record, request and return FIFOs are empty and no update is left in the
   receiver's staging, the update FIFO or the update pool, the core asks the
   SDRAM domain to confirm that every channel has finished its reads.
   Waiting for the update path lets the receiver rebase its update credit
   exactly.
4. The output unit sends FLUSH with the flush reason.
5. Once the transmitter confirms that FLUSH has left, the receiver restarts
   its epoch count at 0 and writes RESYNC into the update stream ahead of
   any marker. It also restarts the expected update number at 0, sets the
   restart bit of its CREDIT frames and takes the pool's written count as
   the new base of the write count. The link may then train again. The
   receiver learns of the confirmation from the core, which counts FLUSH
   frames handed to the output unit and not yet confirmed, so a transmit
   reset during the wait neither ends it nor loses it: the output unit sends
   an unconfirmed FLUSH again after the reset.

The FLUSH frame names the last batch whose BATCH_END was sent before it.
Every later batch that the ASIC had opened is dropped, and the ASIC will get
no other report for it. Updates that reached the pool before the flush are
written (an SDRAM soft reset discards them first), and a new batch reads only
after the channel has passed the RESYNC and then its own marker, so those
updates stay ahead of every new batch.

Flags of the SDRAM domain
~~~~~~~~~~~~~~~~~~~~~~~~~

The four channels sit at the left and top banks, 60 to 90 tiles apart, and
the update pool and the flush logic lie between them. No combinational path
joins two channels, or a channel and the pool or the flush logic: every
signal between them leaves a flop and is registered again where it arrives.
At about 0.045 ns a tile (run 006) a 90-tile net takes about 4 ns of the
7.5 ns period, so no stage is needed in the middle. Flags from the channels
are gathered in a registered tree, a pair register for the left channels (0
and 1) and one for the top channels (2 and 3), then the final flag.

The added registers make every flag late, and the flush must never finish
on a flag that shows an earlier state. Three rules keep it safe.

* A channel's flush acknowledge and its idle-at-boundary flag stay set for
  as long as their request does, because a channel in a flush or a stop
  starts no read. A late flag can only delay.
* The flush acknowledge is taken only from the sixteenth SDRAM cycle after
  the request arrives, and the idle flag only from the eighth cycle of a
  stop. The flush acknowledge needs six registers to show a request (the
  request flop, the channel's input flop, its flush-seen and output flops,
  the pair register and the final flop). The idle flag needs seven (the
  request flop, the channel's two input flops for the stop and close
  requests and its output flop, two tree levels and the controller's
  capture). An earlier request can therefore never answer this one.
* The update path is idle when the receiver's staging holds no update, the
  update FIFO and the two stages in front of the pool are empty and every
  slot the pool allocated has been freed. An update keeps the path busy
  from two cycles after its frame is committed until its slot is freed. The
  staging count falls a cycle after the header is written into the FIFO,
  and the staging flag crosses to the SDRAM domain through two more flops
  than the FIFO's write pointer does, so the header is never missed in
  between. No frame commits later than about 50 ns after the core holds the
  link, and the staging flag of such a commit reaches the core within
  150 ns of the hold. The core looks at the update path a second time after
  the channels' acknowledge has risen and fallen, which takes at least
  200 ns from the hold with the sixteen-cycle wait, so that look already
  covers the last commit.

A receive reset can clear the last words of the update that the pool is
filling, and that fill would then hold the update path busy for good. The
SDRAM domain keeps its own copy of the update FIFO's read-side reset and
marks the stream as cut. Once the FIFO and both stages are empty, the pool
drops the open fill and frees its slot without counting it as freed or in
UPDATES_LOST. Nothing of the new session can be taken for the rest of the
cut update, because the receiver writes nothing into the update FIFO until
its RESYNC at the end of the flush.

A simulation assertion in the top level checks, at the end of every flush,
that no update is left in staging, the FIFO (its pointers, its block RAM
output, the register rank behind it and its output pair), the stages or the
pool. The rank sits between the FIFO's block RAM slices and its output pair,
because the slices spread over a wide area. It adds one SDRAM cycle to the
FIFO's latency and one entry to what the FIFO holds, and the FIFO counts as
empty only when the rank is empty too.


Receive link
------------

Eight LVDS pairs carry data at 600 Mb/s beside a centre-aligned 300 MHz
forwarded clock. A link word is 64 bits, and lane ``k`` carries byte ``k``
of every word, most significant bit first, so a word takes two ``clk_rx``
cycles.

While the link is down the ASIC sends TRAIN words (every byte 0x0F) with an
ALIGN word (every byte 0xF0) every 16th word. The receiver first sets each
lane's input delay by an eye search (Lane training), then finds the bit slip
of each lane on TRAIN, deskews the lanes on ALIGN (up to three words of skew),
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
     - [23:16]
     - payload length in words
   * - header 0
     - [31:24]
     - update number in UPDATE, the number of the next UPDATE frame in
       OPEN, zero in every other type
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
   * - trailer
     - [63:32]
     - zero, any other value fails the CRC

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
     - word 0: record count ``n`` in [8:0] (1 to 256), other bits zero,
       then ``n`` 6-byte records packed from word 1, last word padded with
       zeros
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

Lane training
~~~~~~~~~~~~~

Each lane passes a DELAYF of 128 taps (about 25 ps each) before its
IDDRX2F, and every training searches each lane's eye with its own delay
line. The lane is then sampled in the middle of its own eye, so the clock
insertion and the skew of every lane drop out of the receive budget (I/O
timing budgets, section Receive link).

The search steps all lanes through their taps together. At each tap the
lanes settle for 8 ``clk_rx`` cycles and are watched for 32 cycles (16
words). A lane passes the tap when every transition it samples falls on the
same bit of its nibble and it never goes two nibbles without one. Its runs
of equal bits are then all 4 or 8 bits long, the only runs that TRAIN and
ALIGN words make, while a sample point near an edge of the eye moves some
transitions by a bit and fails. Each lane keeps the widest run of passing
taps that has a failing tap on both sides, the first of two equal ones, and
moves to its middle (rounded down). A lane that has no such run takes its
widest run and reports the eye as incomplete. For example, lane 3 of the
testbench's ASIC model passes taps 8 to 48 and 75 to 115 in a full search,
keeps the first run and moves to tap 28.

.. list-table:: Eye searches
   :header-rows: 1

   * - Search
     - Used
     - Taps swept
     - Longest time at 150 MHz
   * - full
     - after a board or receive reset, after a failed search, after a
       training with the search disabled, with RX_TRAIN[1] clear, and
       after a narrow search that left an eye incomplete
     - 0 to 127
     - 48.0 us: 128 taps of 48 cycles, then up to 127 moves of 8 cycles
       to the centres
   * - narrow
     - every other training
     - 49, from 24 below the last centre (kept within 0 to 79)
     - 19.7 us: up to 24 moves, 49 taps of 48 cycles, up to 48 moves

On the figures of the receive budget an eye is about 1035 ps (41 taps)
wide, the unit interval less twice the jitter and the duty-cycle distortion
and the IDDRX2F setup and hold. The 49 taps of the narrow search therefore
leave 4 taps (100 ps) of drift on each side between trainings, four times
what the budget allows. An eye that moved further, or is wider than 47
taps, loses an edge in the narrow search and gets a full search.

A lane that sees three nibbles in a row without a transition (a run of 12
bits or more) cannot be receiving the pattern, because a sampling error moves
a transition by one bit at most. The ASIC sends IDLE after a reset until it
sees FLUSH, and frames until it notices a loss, so the search then starts
again. A lane whose eye is narrower than the minimum (RX_TRAIN[14:8], 16 taps
after reset), or that passed no tap, gets one more full search. If that
fails too, the receiver writes a LINK_LOSS entry with detail 6, counts it in
RETRAINS and keeps the link down until the next retrain request or receive
reset. RX_EYE then shows the last search.

With the search disabled (RX_TRAIN[0] clear) every lane is loaded with
RX_DELAY, as before the search was built, and RX_EYE reads that tap with a
width of 0. RX_DELAY and RX_TRAIN are read 32 cycles into each training,
after their handshake has crossed, so a change takes effect at the next
training, which a retrain request starts. The centres survive retrains and
core, SDRAM and transmit resets, and only a board or receive reset clears
them.

The logic is a transition checker, an eye tracker and three delay control
flip-flops per lane, with one sequencer for all lanes. The control
flip-flops sit in each lane beside its DELAYF and are fed from registers,
and every path of the search in ``clk_rx`` starts and ends at a register.
The sequencer drives the enables of the tracker, eye and sweep-position
registers and of the MOVE controls from strobes, never from its state
directly. It sets a one-cycle strobe for each write (tracker clear, verdict,
trailing run, the three centre steps, the static load, the start of a MOVE
on each lane or on all lanes for the next sweep tap, and the end of a MOVE
pulse) a cycle ahead, in a cycle from which no state can leave except on a
retrain, and a retrain in that cycle drops the strobe. Only the delay-line
load (LOADN and the tap counts, in the load state) follows the state
directly, and a retrain releases LOADN and MOVE at once. The verdict strobe
takes the lanes' absent flags one register earlier than the sequencer's own
check, so both see the same value. The verdict of a tap is taken in cycle 4
of the next slot, the first cycle in which the absent flags include the
32nd observed nibble, so a lane that goes absent on the last nibble of a
step restarts the search like one that goes absent earlier. The lanes' at-target flags are combined
one cycle before the check at the end of each move, so every write happens
in the cycle that the state decode gives it. Simulation checks compare each
write strobe with the state decode it stands for in every cycle, and each
move strobe with the live tap compare in the cycle it is used.


Credits
~~~~~~~

Two credit classes protect the receiver. Record credits are the 512 entries
of the record FIFO. Update credits are the 128 slots of the update pool. The
transmitter sends absolute limits, and the ASIC may send a frame only if its
running total after the frame stays within the limit (compared mod 2^32).

The receiver keeps, for each class, the sender's running total from the
last frame whose CRC passed (``rec_total``, ``upd_total``) and the credit
still held, and offers these limits (mod 2^32):

.. code-block:: text

   rec_limit = rec_total + 512 - reserved - (rec_written - rec_popped)
   upd_limit = upd_total + 128 - (upd_written - upd_freed)

``rec_written`` counts the record entries the receiver has written and
``rec_popped`` the entries read out of the record FIFO's block RAM. Up to
five of those can still wait for the segmenter, three in the FIFO's output
stage and two in the record stage in front of the segmenter, so the limit
may run up to five entries ahead of the segmenter's own reads.
It never offers space the block RAM does not have.
``reserved`` is 1 while a batch is open, because an OPEN costs two credits
and the second one is kept for the ABORT that the receiver may have to write
for it. It is released when the batch's CLOSE is written (the CLOSE entry
uses it) or when the batch is aborted. ``upd_written`` counts the updates
committed into staging and ``upd_freed`` the pool slots freed after their
SDRAM write. Slots of updates the pool discards are not counted, because an
SDRAM soft reset discards while the link is still up. Their credit comes
back when the service flush rebases ``upd_written`` on ``upd_freed``, with
the link held down. ``rec_written``, ``upd_written`` and ``reserved`` move into the
limit only at the end of each frame, together with the totals, so the entries
of a frame whose CRC is still unknown stay covered by the sender's own
unreturned credit.

Every good frame carries the sender's totals, so the credit that went into a
rejected or unseen frame comes back with the next good frame. A retrain sets
the totals at both ends to zero but keeps what is still held. For example,
with 500 records still waiting in the record FIFO and a batch open, the first
limit after the retrain is 512 - 1 - 500 = 11, or up to 16 if the last
five entries read from the block RAM still sit in the output stages.

An ASIC that is short of credit sends NOP frames. Credit lost in a rejected
frame comes back only with the next good frame, and an ASIC with nothing
else to send would otherwise wait forever.

Receiver rules
~~~~~~~~~~~~~~

A CRC error drops the open batch (ABORT, reason CRC), and the frame has no
other effect, but the link stays up. A header that fails its check drops the
open batch (HEADER). Its length is then unknown, so the words after it are
checked as words between frames, and the first one that is not a start word
or IDLE takes the link down. A framing error, TRAIN or ALIGN after traffic, a
lost lane lock, a retrain request from CONTROL and the link hold of a service
flush also take the link down. The open batch is then dropped (LINK_LOSS),
the running totals are zeroed and the link trains again. The ASIC learns
that the receive link is down from bit 0 of the status byte of the CREDIT
frames, which keep coming while the transmit link is up.

.. list-table:: Receiver actions on frames whose CRC passed
   :header-rows: 1

   * - Frame
     - Batch open
     - No batch open
   * - OPEN
     - ABORT the open batch (PROTOCOL), then open the new one
     - write OPEN with the next epoch into the record FIFO and open the
       batch. Its marker goes into the update stream in link order.
   * - LOOKUPS
     - records go into the record FIFO. A record count outside 1 to 256, or
       a length other than ``1 + ceil(6n/8)``, aborts (PROTOCOL), and so
       does a record that the record queue cannot take. The records of a
       malformed frame that arrived, ``min(n, records the payload holds)``
       and none for ``n = 0``, are passed on ahead of the ABORT and count
       in LOOKUPS_IN.
     - discarded and counted in FRAMES_DISCARDED
   * - CLOSE
     - batch id and count match: write CLOSE. Count differs: ABORT (COUNT).
       Batch id differs: ABORT (PROTOCOL).
     - discarded and counted in FRAMES_DISCARDED
   * - UPDATE
     - numbered ``E``: staged, then written into the update stream, and
       ``E`` advances. Any other number: dropped whole and counted in
       UPDATE_FRAMES_OUT_OF_ORDER.
     - same
   * - NOP
     - running totals only
     - same

An OPEN whose update number is not ``E`` opens its batch and aborts it at
once (PROTOCOL, detail 8), after the ABORT of a batch that was open. A NOP,
LOOKUPS or CLOSE with a nonzero [31:24] fails its header as a bad length
does. An OPEN whose bag count is 0 or above 256 opens nothing and is logged
(PROTOCOL, detail 2). If a batch was open, it is aborted as for any OPEN, and
the ABORT's entry (detail 1) is logged first. The 4097th record of a batch is
replaced by an ABORT (COUNT). An update whose ``g`` is 3,670,016 or more is
dropped from its frame, and the other updates of the frame are written. One
PROTOCOL entry is logged per frame (detail 5), however many of its updates
are dropped. It keeps its place in the arrival index of the write count
(Numbered update frames, CREDIT fields).

Records reach the record FIFO through a 16-entry record queue in the
receive domain, which covers the cycles in which the FIFO's write side is
not ready. An ASIC within its credit never fills it. LOOKUP and OPEN entries
are taken only while two entries are free, so the last entry is kept for
the CLOSE or ABORT of the open batch, as the reserved credit is. An ASIC that
sends past its record credit fills the FIFO and then the queue, and the
first record the queue refuses is lost. The receiver then logs PROTOCOL
detail 7 once, with the batch id, and aborts the batch (PROTOCOL) as for a
LOOKUPS frame with a bad layout. The ABORT goes into the last entry, behind
the records already taken, and the segmenter drops the batch when it reads
it. The rest of that frame and the later frames of the batch, its CLOSE
included, are discarded, and the later frames count in FRAMES_DISCARDED.
``rec_written`` counts only the entries written into the queue, so the
credit of the lost records comes back with the frame's own running total,
and the entries written come back as they are read. If the entry refused is
an OPEN, the batch is closed in the receiver alone, and its ABORT, if it
finds room, reaches a segmenter with no batch open, which ignores it.

Updates wait in a staging block RAM of 512 words until the CRC of their
frame has passed. An update takes 20 words (its ``g`` word and nine slot
words), and each UPDATE frame is written right behind the frame before it, so
the RAM is a ring that wraps with its 9-bit address. A frame that fails its
CRC or is dropped for its number is never committed, and the next frame is
written over it. The streamer passes committed frames on in order, one entry
of the update stream per receive cycle (19 entries for an update, one for an
update dropped for its slot), and frees each update's 20 words as its last
entry leaves. A frame is taken while staging holds 17 updates or fewer, so
that its own eight still fit (25 updates, 500 words). The decision is a
flop, set a cycle after the count changes and read by the parser with the
frame's second header word.

A sender within its update credit never finds staging full, whatever the mix
of frame sizes. A frame of ``m`` updates is ``10m + 3`` words, which take
``20m + 6`` receive cycles on the link. The streamer needs ``19m`` cycles for
its entries and at most 7 more around them, which are the cycle that starts
the job and the three-cycle marker wait after each job, restarted at most
once by the next commit. Since ``19m + 7 <= 20m + 6`` for every ``m`` from 1
to 8, the streamer never takes longer over a frame than the link took to
bring it. In rates, the link's 75 M words/s bring 7.2 M updates/s in
back-to-back frames of eight and 5.8 M/s in frames of one, against 7.9 M/s at
19 cycles an update. An OPEN frame takes 8 receive cycles and its marker 4
cycles of the streamer. Counted in streamer cycles, the work left just after
a commit is therefore never more than the larger of the work left after the
commit before and the work of the new frame alone, so it never passes the
work of one frame of eight. That is at most nine updates held (one of them
partly sent), against the 17 at which a frame is still taken.

This holds while the update FIFO takes an entry in every cycle. The pool
takes one entry of the update FIFO per SDRAM cycle, 19 entries per update,
which is 7.0 M updates/s against the 7.2 M/s of back-to-back UPDATE frames of
eight, so bursts wait in the FIFO. It is therefore 4096 entries deep, enough
for the whole credit of 128 updates (2432 entries) and the markers between
them, and within the credit it never fills.

An UPDATE frame that arrives while staging holds more than 17 updates is
dropped and logged (PROTOCOL, detail 6), and its credit comes back with the
next good frame. This happens only when the ASIC sends beyond its update
credit, so that the pool and the update FIFO fill and the streamer stops.
With the streamer stopped, staging takes 18 frames of one, or two frames of
eight behind nine of one, and refuses the next.

Lost batches and updates
~~~~~~~~~~~~~~~~~~~~~~~~

Batches are reported in OPEN order, so a result for batch ``b`` also tells
the ASIC that every earlier batch without a result was dropped. The newest
batches need more care, because their frames can go into a link that is
already down. The LINK_UP frame names the last batch whose OPEN the receiver
passed on to the record FIFO. A receive reset clears it, so the next LINK_UP
names none. The flush of that reset has already reported every batch that
reached the core. The ASIC treats every batch it opened after
that one and before the link went down as never received, and it gets no
report for them.

UPDATE frames are numbered and taken strictly in order, and the ASIC resends
go-back-N from the expected number ``E`` that each CREDIT frame reports. The
write count of the CREDIT frame confirms updates as written. The rule, its
sizes and its model are described in Numbered update frames.


Transmit link
-------------

Twelve LVDS pairs at 600 Mb/s and an edge-aligned 300 MHz clock. A word is
96 bits, two ``clk_tx`` cycles, and ``tx_data[k]`` carries byte ``k`` of
every word, most significant bit first. Training and idle are as on the
receive link, and the transmitter trains for at least 1024 words after its reset or
a PLL unlock.

A frame is a body of ``L`` bytes, starting with a 12-byte header, then the
CRC-32 (as zlib) over bytes 0 to ``L - 1`` in bytes ``L`` to ``L + 3``,
then zeros up to the word boundary. Multi-byte fields, the CRC included,
are least significant byte first.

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
     - status. Bit 0 is the out-of-range flag in BAG and the receive link
       up bit in CREDIT. Bit 1 is the restart bit in CREDIT. Bit 2 (header
       bit 42) is the batch's pooling mode. It is set in every BAG,
       BATCH_END and BATCH_DROP frame of a batch that was opened in mean
       mode, and clear in those of a sum batch and in CREDIT, FLUSH and
       LINK_UP frames. Bits 3 to 7 are zero.
   * - [55:48]
     - reason
   * - [95:64]
     - depends on the type

.. list-table:: Transmit frame types
   :header-rows: 1

   * - Type
     - Name
     - Header [95:64]
     - After the header
     - L
     - Words
   * - 0x11
     - BAG
     - 0
     - 64 bf16 values, element ``j`` in bytes 12+2j (low) and 13+2j
     - 140
     - 12
   * - 0x12
     - BATCH_END
     - number of BAG frames sent
     - none
     - 12
     - 2
   * - 0x13
     - BATCH_DROP
     - 0
     - none
     - 12
     - 2
   * - 0x14
     - CREDIT
     - record limit
     - update limit (bytes 12 to 15), write count (bytes 16 to 19)
     - 20
     - 2
   * - 0x15
     - FLUSH
     - last batch id whose BATCH_END was sent before the flush, bit 16 set
       when there is none
     - none
     - 12
     - 2
   * - 0x16
     - LINK_UP
     - ``{14'b0, retrained, valid, batch id}``, the last batch whose OPEN the
       receiver passed on, valid clear when there is none (also after a
       receive reset). Retrained is set
       when the receive link has trained since the previous LINK_UP.
     - none
     - 12
     - 2

The batch id, bag and reason fields are zero where a frame has no use for
them. FLUSH carries the flush reason. CREDIT carries ``F`` in the batch id
field and ``E`` in the bag field.

LINK_UP goes out when both links are up after either was down, and it starts
a new link session. The framer sees the receive link in the credit word,
together with the numbers it sends (section Clocks). The ASIC sets its running totals and limits to zero when
it sees it, and a CREDIT frame follows at once with the first limits of the
session. CREDIT frames go out whenever the transmit link is up, whether the
receive link is up or not: when a limit changes, when the receive link up
bit changes, and when the interval falls due. The framer counts every
spacing from the start of the previous CREDIT frame in the framer. The
interval falls due 240 words after it, or 160 words while mean-mode frames
go (Placement and rate). While frames wait in the vector FIFO, a limit
change alone sends CREDIT at most once every 24 words, or every 160 words
while mean-mode frames go. The record limit moves with nearly every
lookup, and CREDIT frames would otherwise take a third of the framer's
time from BAG frames. LINK_UP and CREDIT are sent between frames only,
ahead of any frame waiting in the vector FIFO, so a CREDIT that falls due
goes out after the frame in progress.

On the link the spacing differs from the framer's count in two ways. In
mean mode up to 16 words of the framer's word queue still go out ahead of
a CREDIT frame it has built, so just after mean frames the gap can be up to
16 words shorter than the count. The frame in progress makes it longer. A
sum frame holds the link for at most 12 words, so under sum traffic the
gap is 240 to about 252 words. A mean BAG frame holds it until its divider
has filled it, about 36 words, and the first one of a readout about 48
words, because its divider starts empty (the count, 64 quotients one a
cycle and the divider's 12-cycle pipeline). The largest gap is therefore
about 290 words, where such a first mean frame starts just as a 240-word
interval falls due. The far end relies on no least spacing. A late or lost CREDIT frame is harmless because limits are
absolute. The ASIC retrains when it sees the status bit clear, and it
ignores the limits until the next LINK_UP.

Batches leave in OPEN order. A completed batch sends BAG frames for bags 0 to
``bag_count - 1`` and then BATCH_END. A dropped batch sends only BATCH_DROP,
in its place in the order. A frame from the vector FIFO starts only when all
of its words are in the FIFO, so it never stalls on the wire.

The output unit takes a new batch only while the transmit link is up. It
keeps every batch-final frame (BATCH_END, BATCH_DROP, FLUSH) until the
transmitter confirms that its last word has left. After a transmit reset,
every batch whose final frame was not confirmed, including the batch in
output at the time, is reported again as BATCH_DROP (TX_RESET) and logged,
and an unconfirmed FLUSH is sent again as it was. The FLUSH header names the
last BATCH_END the transmitter has sent since its own reset. A frame cut by a
core reset is finished with whatever the prefetch still holds, and every
chunk that goes out in it, missing entries included, is fed to the CRC. Its
CRC field is then the bitwise inverse of the CRC-32 of the bytes sent, so
the ASIC rejects it every time.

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
   * - 11
     - SDRAM_CUT (error log only, never a drop reason)
   * - 12
     - TEST (a forced entry into a test mode, Board test modes)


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

The segmenter checks each lookup in this order.

1. A lookup with no open batch, or of a batch already dropped, is
   discarded.
2. A bag not below the batch's bag count drops the open batch (BAG_RANGE),
   because its accumulator and flag would belong to a bag that is never read
   and would be added into a later batch.
3. The 4097th lookup of a batch drops it (COUNT). A lookup that fails both
   this and the bag check gives BAG_RANGE.
4. The bounds check. An out-of-range lookup flags its bag and is never
   inserted or fetched.

Every lookup that passes steps 1 to 3 gets the next sequence number and is
counted in LOOKUPS_IN, whether it is in range or not.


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

In the mean-pooling mode (CONTROL bit 5) each element is instead the exact
quotient of the bag sum by the bag's lookup count, rounded once in the same
way. The mode is described under Mean-pooling mode.


Batch life
----------

A batch is open while its lookups arrive, closed while its rows are fetched
and scattered, and then in readout. At the rated mix the close-to-last-out
time (about 99 us) is longer than the 57 us batch period, so three batches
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
     - 3, taken round robin
     - open
     - end of readout
   * - Row registers (two per channel) and the next list head
     - 1
     - start of scatter
     - end of scatter

The bag-state copies are handed out round robin at OPEN, not by epoch mod
3, because the 12-bit epoch wraps at 4096, which is not a multiple of 3. An
OPEN waits in the segmenter until its copy has been cleared, its hash buffer
is free and serve enable is set. Batch ``n+2`` may open once batch ``n`` has
finished its scatter. Its hash buffers are clean by then because the
close-time scan clears every entry it emits. The scatter of batch ``n+2`` waits until batch ``n`` has been read
out. Accumulators are never cleared in bulk: the first reference to a bag
writes its product, and the readout clears the touched bit.

Each channel serves batches strictly in order. Requests and returns carry
the epoch, and the scatter reads a channel's return FIFO only while the
batch in scatter still waits for that channel's END. The row registers
therefore never hold a row of the next batch. A batch completes when every
channel has returned its END, every row has been walked and the reduction
array has drained, and it is dropped if any END came back dropped.

Drops
~~~~~

A drop before close (CRC, HEADER, LINK_LOSS, PROTOCOL, COUNT, BAG_RANGE)
stops the batch at once. An OPEN that reaches the segmenter while a batch is
open drops that batch (PROTOCOL) before it opens. The banks clear the
batch's occupied groups and write an END with request slot bit 19 set. The
channel uses that END for its marker order but returns nothing, because no
scatter waits for a batch that never closed. The batch's flag and count copy
is cleared, and BATCH_DROP goes out in its place.

A drop after close (SDRAM reset, flush) stops emitting requests but lets
every bank finish its scan clearing, so no stale entry survives into the
next batch that uses the buffer. From the cycle after it sees ``stop`` the
scatter empties both row registers of every channel and the next list head,
clears the walk and its pipeline, and reads the return FIFOs only to throw
the beats away until every channel's END has arrived. The beat count of a
row cut in the middle carries on, so the END that follows is still found.
Once the reduction pipelines have drained, the accumulator buffer is read
out in discard mode over all 256 bags before it is released. A discard read
goes out in any cycle the walk leaves free and raises ``rd_urgent`` at once,
so the readout takes 256 cycles with the walk idle and at most 1,536 (six a
bag) while the next batch walks.

A drop can reach the scatter in the last cycles of its batch, after every
END came back good, and the scatter may then report the batch done. It
reports the batch dropped when ``stop``, raw or registered, is high in the
cycle it finishes, and the segmenter keeps the batch dropped whatever the
scatter reports. LAST_BATCH_ROWS follows the segmenter. The rows counted by
each finished scatter wait in a two-entry queue in batch order, and the
oldest is taken into LAST_BATCH_ROWS when the output unit accepts a normal
readout for its batch, or thrown away at a discard readout. Two entries are
enough because only two batches can have finished their scatter and not
yet started their readout, one per accumulator buffer.

The scatter start, the scatter stop and the banks' scan stop leave the
segmenter from flops, one cycle after the batch state they show. The start
is taken by the scatter at most once per batch. The stop follows the batch
that the scatter runs, so it is low for a batch that has not failed even in
the cycle after a failed batch ends. A bank may emit one more request for a
batch that has just failed, which a channel in a flush voids and the
scatter, stopped, throws away.

A core reset clears every table descriptor to disabled, and the host must
write them again.


Updates and markers
-------------------

An update must be visible to exactly the batches whose OPEN follows the
update's frame on the link. Every OPEN that the receiver passes on has a
MARKER(epoch) in the update stream, and the marker keeps its link-order
place among the updates: a marker is written only after every update whose
frame came before the OPEN. The OPEN itself goes into the record FIFO at
once, so it may reach the core before its marker is written. The update
pool copies each marker into all channel queues and each update into the
queue of its channel (``g mod 4``).

A channel follows three rules.

* It passes a marker whenever the marker is at the head of its queue.
* It reads a request of epoch ``e`` only after it has passed marker ``e``,
  so the reads of a batch wait in the request FIFO until then.
* It writes an update that follows marker ``m`` only when every batch up to
  and including marker ``m`` has finished reading on that channel (its END
  has been taken).

A batch therefore reads exactly the updates that arrived before its OPEN,
however far another channel's queue lags. RESYNC clears the passed markers,
and the receiver writes it first after every flush.

Each channel queue must hold every update in the pool (128) and every marker
not yet passed. A marker not yet passed belongs to an OPEN still in the
record FIFO (at most 256, since each costs two of the 512 credits) or to one
of the three live batches, so a queue holds at most 128 + 256 + 3 + 1 = 388 entries and is 512
deep.


SDRAM channels
--------------

Each channel keeps a window of four whole-slot jobs. It prefers a read whose
row is open, then a read on another bank than the burst in progress, so that
the ACTIVATE hides under that burst. A write is a barrier that no later read
passes. Reads chain, each READ 18 cycles after the one before, which ends the
full-page burst after 18 words, and BURST TERMINATE ends the last one. A row
goes back only when the return FIFO has room for all ten beats, because a
burst cannot be stalled.

An END is taken when the return FIFO has eight beats of room, without its
ready, which would put the FIFO's full flag on the request FIFO's pop. The
room the channel sees is two cycles old and the END is written a cycle
after it is taken, so up to three other words can go in first, and four
free words always leave one for the END. The FIFO's write side leaves reset
with the request FIFO's read side, long before a request can arrive. A
simulation check in the return FIFO reports an END that finds it not ready
while both sides are out of reset.

The scheduler works out a cycle ahead which word the channel returns next
(header, data or END) and registers the choice one-hot, together with the
beat flag and the header's tag, so the return word is built from flops
alone. The return timing is unchanged by this.

The request FIFO ends in two two-entry buffers in a row. The channel reads
the second one through its mux, and its ready, which it makes from the head
it reads, goes back only to that buffer's pointers. The head's kind, dropped
flag and epoch (bits 45 to 32), which the intake decision and the epoch check
read, come from a register of that buffer instead of its mux. The register
is loaded with the next head's bits, and the channel's ready only chooses
between the two candidates, so the read pointer, which drives the mux of all
46 bits, is not at the start of the intake path. The placer can then keep
that buffer beside the channel while the first one stays by the block RAM,
and every net between the two comes from a flop, so the route between them
has a whole cycle. A request reaches the channel one SDRAM cycle (7.5 ns)
later than through one buffer.

Whether the selected job may take its READ or WRITE is also registered a
cycle ahead, in one flag that folds together the open row, tRCD, the return
room and the read-to-write turnaround. Each term is the value that its own
flop would load, and the selected job cannot change while the flag is set,
so the flag equals the live check in every cycle and no command moves.
A simulation check compares the two. A marker or RESYNC at the queue head is
acted on from the head's registered kind alone, without the update intake
decision, which gives the same result because an update head can never be
taken as one.

The command decision reads flops alone. Whether the scheduler is closing (a
refresh due, a stop with no write queued, or a close), whether power-up has
finished and whether the last cycle carried a command are all registered a
cycle ahead, and so are three bank summaries (a bank open, every open bank
past tRAS and tWR, every bank past tRC, tRP and tRFC). The stop and close
requests reach the scheduler from the channel's first input flops for this,
and the bank summaries follow from the command just decided. For example,
any ACTIVATE, PRECHARGE, AUTO REFRESH or LOAD MODE clears the last summary
for the next cycle. No command moves, and a simulation check compares each
flag with the state it stands for.

A job enters the window from the slot map, and the job's valid, which
enables the window registers of the free entry, is a flop. It is loaded
from the slot map's next done state, and while the map is busy the write
flag holds and the slot prefetch can only finish, so it equals the live
check (map done, and for a write the prefetch done) in every cycle. A
simulation check compares the two. The free-entry one-hot is kept as a LUT
level of its own, so the valid meets it in the last LUT before the enables.
The slot map's divider registers and the job fields load in every cycle
that the map is idle, and only the map's running flag waits for the start,
so the intake decision drives one flop instead of every divider register.
No command or return moves.

.. list-table:: SDRAM timing used by the scheduler (clk_sdram cycles of 7.5 ns)
   :header-rows: 1

   * - Parameter
     - Cycles
   * - CAS latency
     - 3
   * - tRCD, tRP
     - 2
   * - tRAS
     - 5
   * - tRC
     - 8
   * - tRRD
     - 2
   * - tWR
     - 2
   * - tRFC
     - 9
   * - tMRD
     - 2
   * - refresh interval
     - 933 (7.0 us)
   * - power-up wait
     - 26,667 (200 us)

Every command of the power-up sequence (PRECHARGE ALL, AUTO REFRESH and
LOAD MODE, also the early PRECHARGE ALL after a cut) carries bank address 0.
The mode register takes BA1 and BA0 as reserved bits that must be 0, and
after a reset the job selection may already hold a queued read's bank. The
scheduler therefore drives bank 0 until its running flag is set by the LOAD
MODE, which keeps the choice on a flop.

Command and address leave through ODDRX1F registers. The SDRAM clock is
``clk_sdram`` inverted through an ODDRX1F, so the devices sample half a
period after we launch. Write data and its enable come from fabric flops
placed beside the pads, because one pad cell cannot hold an ODDRX1F and an
IDDRX1F on different clocks, and the IDDRX1F runs on the read-capture phase
(1.25 ns after ``clk_sdram``). Their routed delay to the pad must stay below
1.5 ns.

An update is copied from the pool into one of the channel's two write
buffers before its WRITE is issued. While one buffer is written, the next
update is fetched into the other, so a channel writes an update in about
27 cycles (0.20 us) instead of the 53 cycles (0.40 us) of a single buffer,
when the fetch waited for the write before it. Writes pass no older job in
the scheduler, so they leave in the order they were taken, and the channel
only alternates the buffer that it fills, sends and frees. The channel asks for the slot and keeps asking until the
pool's grant reaches it. The pool streams one slot at a time, its 18 words
on consecutive cycles, and takes the asking channels in round-robin order.
A word leaves the pool three cycles after its address is formed and is
registered once more in the channel. No slot is read while it is being
filled, and no queue entry is read in the cycle of its write, so the pool's
block RAMs have no read-during-write bypass. A slot word is written into the
data memory a cycle after the pool takes it, from registered enable,
address and data, so the input decision ends at flops. The last data word
is taken two words before the update is queued, so the slot is whole long
before any channel can ask for it, and no forwarding is needed.

The pool takes one entry of the update stream per cycle. Its ready to the
near update stage looks up the head's kind in flops that are set a cycle
ahead from the pool's next state, so the stage's head mux and pointers
never wait on the whole input decision.

An entry pushed into an empty queue shows at the queue head at the sixth
cycle after the pool accepts it. It passes the push register, the write
pointer, the stored flag, the block RAM output, a stage beside the block RAM
and the head register. The stage is there because the head sits towards the
channel and the block RAM's clock-to-output leaves too little of the cycle
for that route. The stage refills in time for a pop every other cycle, the
fastest that a channel or the discard pops. Whether a head is free
and which head the discard drains next are registered a cycle ahead, so a
head's enable is one LUT of flops.

A channel sees its queue head one cycle after the pool shows it, and pops
it with a one-cycle pulse from a flop that the pool registers before use.
The next head reaches the channel three cycles after the pop, and the
channel leaves the stale head alone until then. A channel never pops while
the SDRAM reset request is up, so no pop meets the pool's discard.

An SDRAM soft reset goes through a controller that asks every channel to
stop at a command boundary, then lets the update pool discard its queues,
and only then resets the domain. A channel reports itself idle in a stop
only with every bank idle, tRP and tRFC passed and no refresh due, and once
it has done so it starts no AUTO REFRESH, because its flag takes seven
registers to reach the controller and the reset can follow any cycle after
it. So ``sd_cke`` never falls inside tRFC. A board reset goes through the
same controller, which closes the devices without waiting for queued writes,
and a loss of the SDRAM PLL lock resets the domain at once (Hard SDRAM
reset).


Dedup insert pipeline
---------------------

A bank buffer is 512 groups of 8 ways (eight 512 x 36 EBRs), each entry
``{valid, key[19:0], head[11:0]}``. The group of key ``s`` is ``s[8:0] ^
s[17:9] ^ {s[19:18], 7'b0}``. An insert passes five stages of one cycle
each: the group address and EBR read (1), the EBR data into flops and the
group compare with the insert ahead (2), the key compare in two halves (3),
the way select (4) and the write of the entry and its next pointer (5). The
write lands four cycles after the read. An EBR read in the same cycle as a
write to that address returns an undefined word, which the pipeline never
uses.

Stage 3 therefore takes every way written by one of the last three writes
(the one in stage 5 now and the two before it) from that write instead of
the EBR data, the newest winning. The insert just ahead writes at the end of
the cycle in which stage 4 selects a way, so stage 4 replaces that way's
compare as well. The bypass register that names the way is loaded as the
insert leaves stage 3, from the way that the insert ahead selects in that
cycle, when a follow flag says that both are in one buffer and group. That
flag is set a cycle earlier, while the insert is in stage 2 and the one
ahead in stage 3. A probe selects no way, so the register stays empty behind
an insert that goes on to the next group. The stage 5 probe flag therefore
does not reach the way select, and the register holds exactly what the stage
5 write flag, group and way would give in the same cycle. A simulation check
in the bank compares the two in every cycle. A hit makes the new reference
the head and links it to the old head. A miss takes the first free way and
starts a one-reference list. A full group without a hit sends the insert
from stage 5 back into stage 1 for the next group (``h + 1 mod 512``), and
the bank takes no new insert in that cycle. The pipeline never stalls.
Next-pointer writes wait in a 16-entry link queue in front of the reference
store, and an insert is taken only while that queue holds at most 9 entries,
which leaves room for the five inserts in the pipeline and the new one.

The close-time scan visits occupied groups only and emits at most one entry
per cycle while the request FIFO accepts, clearing the entry and, when the
group is empty, its occupancy bit. The way EBRs are read in every cycle,
because a read enable driven by the scan's handshake was too slow for the
core clock. A group is therefore read again each cycle until the emit
registers take it, and the next group is read only after that. A group with
one entry takes two cycles, and a group with more takes one cycle per entry.
A scan stopped by a drop after close emits nothing and still reads each
group before clearing it, so it clears one group every two cycles. A drop
before close clears one group per cycle without reading it.


Reference walk and readout
--------------------------

The scatter turns every returned row into a walk of its reference list, one
reference per core cycle, and hands each reference with the row's elements
and ``scale x weight`` to the reduction array. The walk never waits for the
array. It leaves the accumulator port free only when it has nothing to walk
or when the readout asks for a cycle.

Row supply
~~~~~~~~~~

A row comes back as ten beats of 72 bits: the header, eight element beats
and the scale. Each return FIFO is 144 bits wide and holds two beats a word,
so a row is five words and the scatter takes a word per core cycle. The
beats are paired in the SDRAM domain in front of the FIFO. The first beat
of a pair waits in a register for the second, and an END is written at once
with a zero second half, so a row always starts a word. The FIFO is 256
words deep, 512 beats as before, and the channel's room check counts beats
(twice the free words, less one for a waiting beat).

Each channel has two row registers in the scatter. A row is assembled in
the back register and moves to the front register when that one is empty,
so the back register starts on the channel's next row while a completed row
waits. The walk takes rows from the front registers. A front register taken
by the walk is refilled in the next cycle, and a back row that the walk
takes in that cycle is read from the back register. A row can be chosen
from the cycle after its last word. A channel stops reading its return FIFO
while its back register holds a complete row, and its rows then wait in
the FIFO. The wide register enables and the FIFO's ready are built from
registered state only, never from the walk's take.

The four channels can complete 0.8 rows per cycle between them. The walk
waits for a row only when no front register holds one, because no row has
come back or because it used them faster than that. Reading two beats a
cycle matters after a long list. While the walk is on it, every channel
fills both registers and stops, and afterwards the channels must assemble
the short rows that piled up in their FIFOs faster than the walk takes
them. With one beat a cycle (``--pairs 1``) the cycle model of the section
on core sizes gives 77.5 M lookups/s at the rated mix and 71.4 M/s for
256-lookup batches, against 83.6 and 78.1 M/s with two.

Walk
~~~~

The walk reads the reference store through its read port. ``walk_buf``
selects the buffer and stays put for a batch. The entry addressed in one
cycle appears on ``walk_bag``, ``walk_weight``, ``walk_end`` and
``walk_next`` in the next, straight from the EBR with no register, and this
output drives the next read address through one LUT4 per address bit. That
loop sets the walk's clock, and nothing else may be placed in it.

.. list-table:: Walk controls (one cycle each)
   :header-rows: 1

   * - Control
     - Next entry on the output
   * - ``walk_load``
     - ``walk_head`` if the entry now on the output ends its list or the
       output is cleared, otherwise the current entry's next pointer
   * - ``walk_step``
     - the current entry's next pointer, or a cleared output if the current
       entry ends its list
   * - ``walk_clear``
     - a cleared output, which reads as the end of a list
   * - none
     - unchanged, and the stage register takes no entry in the next cycle

``walk_load`` and ``walk_step`` are never high together. A cycle with
neither leaves the entry on the output for a second cycle, and it must not
be walked twice, so the scatter tracks which output is fresh. The scatter
holds ``walk_clear`` while it is idle or discarding a batch.

Whether the entry on the read port ends its list is known late, about
4.3 ns after the clock edge. Every scatter register that depends on a take
therefore gets two values from the rest of its logic, one for an end and
one for a list that goes on, and the stored end flags of the two buffers
(``walk_more``) choose between them in the last LUT before the register.
The two values are kept as separate nets, because synthesis does not know
that the flags arrive late and would otherwise put them several levels
deep. They, ``walk_clear``
and ``walk_head`` come straight from scatter flip-flops, and each buffer's
output reset (``read_clear``) is one LUT4 of those registers and the stored
end flag. The scatter therefore decides every control one cycle ahead. The
batch segmenter's ``stop`` is registered in the scatter before it reaches
the walk or the return FIFOs, so the scatter acts on it one cycle after it
rises. References walked in that cycle go into the accumulator buffer of
the dropped batch, which is read out in discard mode anyway. In reset
``walk_clear`` is high, so both outputs read as cleared.

The scatter keeps the next list ready, its head in ``walk_head`` and its
channel in a register, and holds ``walk_load`` high while it has one. When
the entry on the output ends its list (or the output is cleared), the read
port loads that head, and in the same cycle the scatter picks the list after
it. It looks at the front registers of the other channels and the back
register of the channel just taken, round robin from the channel after that
one, so a list of one reference follows a list of one reference on any
channel, the same channel included, with no gap. For example, with A chosen
next, and one-reference lists A and B in channel 0's front and back
registers and C in channel 1's front register, the walk reads A, C and B in
three consecutive cycles.

A row's elements and scale follow the first reference of its list down the
pipeline and stay in the output register for the rest of the list, so the
front register is free from the cycle its list starts. An entry read in one
cycle is in the stage register in the next and in the output register
(``ref_valid``) in the one after, where the reduction array takes it. The
array has no ready signal for references.

The walk of a batch starts only when no next-pointer write for its buffer is
still queued. ``links_pending`` is registered in the scatter, so the first
load comes in the third cycle of the batch at the earliest.

Readout
~~~~~~~

The output unit reads a bag from the reduction array with ``rd_valid`` and
``rd_ready``. The array accepts a read only in a cycle with no reference at
its port, so ``rd_ready`` is the inverse of ``ref_valid``. The sums and the
touched bit come back exactly 4 cycles after the accepted read. The read
clears the bag's touched bit, and an untouched bag reads as zero.

The output unit rounds eight elements a cycle and writes one vector FIFO
word per cycle. The FIFO is 130 bits wide and 256 words deep, and a word
holds two 65-bit entries. A BAG descriptor or a batch-final descriptor fills
a word alone, in its low half, and every other word carries two data
entries of four bf16 values, low half first. A bag is therefore nine words
and nine core cycles, against 14.4 core cycles (24 transmit cycles) for its
BAG frame on the link, so the readout of a batch is paced by the link and
the room in the FIFO, not by the rounding. The framer reads a word, sends
its low half and then, unless the low half is a descriptor, its high half.
The frames on the link are the same as with one entry a word. The FIFO
takes four DP16KD, where 512 entries of 65 bits with the same storage would
take two, because a DP16KD writes at most 36 bits a cycle.

The sums land in a staging register, from which a bag moves to the
rounding register when the bag before has finished. A read may go out when
its sums would land after the staging register has passed its bag on, that
is while nothing is staged, nothing is rounded, or the bag being rounded is
in its fifth cycle or later. One read is in flight at a time. A read of a
captured bag also needs 32 free words in the FIFO. The free count is read
one cycle late, and from that cycle on at most 30 words can still be
written: up to three of the bag before in the rounding pipeline (with a bag
staged and the read in the fifth rounding cycle), the bag being rounded,
the staged bag and the new bag.

A read waits for a cycle the walk leaves free. It raises ``rd_urgent`` for
one cycle when the FIFO holds fewer than 36 words (four BAG frames, 57 core
cycles of the link), and at once in a discard readout or when the
transmit link went down during the readout. The scatter answers
``rd_urgent`` by holding the walk for one cycle (``walk_load`` and
``walk_step`` low), which leaves the port free four cycles later. The
bag's frame is then complete in the FIFO about 30 cycles after the FIFO ran
low, before the four frames in it have gone out, so the link does not wait
for the readout. Each read raises ``rd_urgent`` at most once, so the readout
takes at most one walk cycle per bag, and none when the walk
leaves a cycle free before the FIFO runs low. When the link is the
bottleneck, a read is raised with about 220 words in the FIFO and can wait
about 300 cycles for a free walk cycle.

The framer keeps four finished words ahead of the serializer. A BAG frame
takes the framer 23 cycles and the link 24, and with two words the eight
framer cycles between the last data word of one frame and the header of
the next left an idle word on the link after every frame. A CREDIT frame
between BAG frames still leaves one idle word behind it.

.. list-table:: Readout timing
   :header-rows: 1

   * - Step
     - Core cycles
   * - Rounding of one bag (nine FIFO words)
     - 9
   * - Read allowed before the bag being rounded ends
     - 4
   * - FIFO room a read needs
     - 32 words
   * - FIFO fill below which a waiting read raises ``rd_urgent``
     - 36 words
   * - ``rd_urgent`` to a free port
     - 4
   * - Accepted read to sums
     - 4
   * - BAG frame on the link
     - 14.4


Mean-pooling mode
-----------------

In the mean-pooling mode every element of a bag is the exact quotient of its
bag sum by the bag's lookup count, rounded once to bf16 to nearest with ties
to even. Rounding the sum first and dividing afterwards would round twice.
For example, 257 / 5 = 51.4 rounds to 51.5, while the rounded sum 256
divided by 5 gives 51.2 and then 51.25.

The lookup count of a bag is the number of its lookups that passed steps 1
to 3 of the segmenter check (the bag state's ``bs_count``, 0 to 4096).
Duplicate rows count once per lookup, and a lookup of weight 0 counts like
any other. An out-of-range lookup counts too, but it flags its bag, and a
flagged bag gives 64 zeros with status bit 0 set as in sum mode. A bag with
no lookups, and any element whose sum is 0, gives +0. Nothing else about
the output changes except status bit 2 of the batch's frames, which shows
the mode (Transmit link). The frames, their order and the BATCH_END count
are the same in both modes.

Quotient and rounding
~~~~~~~~~~~~~~~~~~~~~

The quotient is formed from two aligned operands, so that a divider of
fixed width yields every bit the rounding needs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - Dividend ``D``, 21 bits
     - the sum's magnitude shifted so that its leading one (bit ``l``, 0
       to 35) is at bit 20
   * - Dropped bit ``d``
     - set when a bit shifted out below ``D`` is 1
   * - Divisor ``M``, 12 bits
     - the count shifted so that its leading one (bit ``k``, 0 to 12) is at
       bit 11, 4096 giving 2048
   * - Quotient ``Q`` and remainder ``R``
     - ``Q = D div M`` (256 to 1023), ``R = D mod M``
   * - ``Q`` of 512 or more
     - mantissa ``Q[8:2]``, guard ``Q[1]``, sticky ``Q[0] or R != 0 or d``,
       exponent ``127 + l - k``
   * - ``Q`` below 512
     - mantissa ``Q[7:1]``, guard ``Q[0]``, sticky ``R != 0 or d``,
       exponent ``126 + l - k``

The value rounds up when the guard is set and either the sticky bit or the
mantissa's last bit is set, and a carry out of the mantissa raises the
exponent, as in sum mode. The exponent stays between 114 and 162, so there
is no subnormal, infinity or NaN.

This is exact because the dropped bits can never change ``Q``. With ``s``
bits dropped below ``D`` (value ``r < 2^s``), ``floor((D 2^s + r) / (M
2^s)) = floor(D / M)``, so they only decide whether the quotient is exact,
and that is what the sticky bit needs. ``Q`` has 9 or 10 bits, 8 of them
kept with the guard below, and a tenth, when present, joins the sticky. The
power of two in the count only moves the exponent.

For example, a sum of 772 in a bag of 3 lookups has ``l = 9`` and ``k = 1``.
``D = 772 x 2^11 = 0x182000`` and ``M = 3 x 2^10 = 3072``, so ``Q = 514``
(binary 10 0000 0010) and ``R = 2048``. The mantissa is 0, the guard 1 and
the sticky 1, so the value rounds up to mantissa 1 with exponent 135, which
is 258 (0x4381) for the exact 257.33. A sum of 771 gives the same ``Q`` with
``R = 0``, a tie, which stays on the even 256 (0x4380).

The reference model forms the result in exactly these steps
(``model.bf16.mean``), and its unit tests compare it with the rational
rounding over every count from 1 to 4096, with sums of 0, 1, the count, the
ends of the 36-bit range, exact ties and the sums one unit either side of
them, and random sums. A bag sum stays within +-34,091,827,200 (4096 lookups
of -128 x 255 x 255), so -2^35 cannot occur. The operands above cover it
(``l = 35``), but the rounder's first stage takes the magnitude in 35 bits
and turns -2^35 into 0 in either mode.

Placement and rate
~~~~~~~~~~~~~~~~~~

The division sits in the transmit domain behind the vector FIFO, in one
divider that takes one element a transmit cycle (Divider). In mean mode the
core writes each element as a 32-bit FIFO dividend word, four to a FIFO
word, and the BAG descriptor carries the mode in bit 58, one of its spare
bits. The descriptor's word carries the bag's aligned count in its upper
half, which a sum-mode descriptor leaves at 0. A bag is then 17 FIFO words
(17 core cycles) instead of 9, and the 256-word FIFO holds 15 bags.

Each of the eight rounders already brings the leading one of its sum to bit
34 in shifts of 32, 16, 8, 4, 2 and 1, so the core hands on the magnitude
after the shifts of 4 and before the last two. Its leading one then lies up
to three places short of bit 34, and the transmit side makes the last shift
once for all lanes. Finishing the shift in every rounder would cost about
30 LUT4 a lane, against about 40 LUT4 for one shift in the transmit domain
(run 058).

.. list-table:: FIFO dividend word (one element, vector FIFO)
   :header-rows: 1

   * - Bits
     - Field
   * - [22:0]
     - magnitude bits 33 to 11 after the shifts of 32, 16, 8 and 4
   * - [28:23]
     - ``z = 34 - l``, the number of leading zeros of the 35-bit magnitude
   * - [29]
     - one of the magnitude bits 10 to 0 is set
   * - [30]
     - sign of the sum
   * - [31]
     - the sum is not 0

.. list-table:: Dividend word (one element, divider input)
   :header-rows: 1

   * - Bits
     - Field
   * - [19:0]
     - ``D[19:0]``, the bits below the leading one
   * - [25:20]
     - ``l``, the index of the leading one
   * - [26]
     - ``d``, a dropped bit was set
   * - [27]
     - sign of the sum
   * - [28]
     - the sum is not 0
   * - [31:29]
     - 0

The last shift is ``z[1:0]`` places. ``D`` is bits [22:3] of the 23-bit field
shifted left by it, and ``d`` is bit 29 ORed with the field bits that the
shift leaves below bit 3. For example, a sum of 772 has ``z = 25``, so the
field holds 772 shifted left by 24 and then right by 11, and the last shift
is one place. A FIFO dividend word is all zero when its sum is 0, and so is
every word that a pass does not write. The four words of a FIFO word sit
at bits [31:0], [63:32], [96:65] and [128:97], so bits 64 and 129, which
mark a descriptor, stay 0.

The rounders take each group of eight sums twice in mean mode. Lanes 0 to 3
write their words in the first pass and lanes 4 to 7 in the second, and a
rounder holds its bf16 value at 0 in mean mode. The FIFO word is then the
values ORed with the words of both halves, and the mode adds no
multiplexer in front of the FIFO.

The core aligns the count as it aligns a sum. In the descriptor's slot of
a bag's run the lanes carry no sums, so the count goes through lane 2
there, and its word lands at bits [96:65], the low word of the
descriptor's upper half. The count must be aligned before it reaches the
transmit side, because aligning by one shift a cycle would take up to 12
(a count of 1). A count of 0 has no leading one and gives an undefined
divisor, which does no harm because every element of an empty bag is 0 and
gives +0.

On the transmit side the framer's prefetch passes on the upper half of a
mean descriptor's word as the entry after the descriptor. The divider takes
the count from it through the same final shift as an element, ``M[10:0]``
as ``D[19:9]`` and ``k`` as ``l``, and then the elements one a cycle, each
through a register after the shift. The rounded values go to the framer in
entries of four. A BAG frame goes on the link only once all 12 of its words
are in the framer's word queue, which is 16 words deep in mean mode, so a
frame never stalls on the wire although the divider gives one value a
cycle and the link takes three. The serializer stops at the header of a
mean frame until its last word is in, and sends idle words meanwhile. The
count never reaches the link, because the framer builds the header from
the descriptor's low half alone. Sum mode keeps its own paths and its
timing.

Once the divider has taken the last element of a bag, the framer loads the
next mean BAG descriptor into its header register, which the frame no
longer needs, and the divider goes on with the next bag while the last
values of this one are framed. The next frame then starts without passing
through IDLE, so the load is made only while no CREDIT or LINK_UP frame is
due and the next frame is whole in the FIFO.

The divider, its divisor and the entries it has rounded follow the reset of
the framer's prefetch, which is the core reset and the transmit reset
together. A core reset in mid-bag therefore empties them, and the framer
finishes the frame it has begun without waiting for the divider, with an
inverted CRC as in sum mode.

The rate follows from the divider. At 16 lookups a bag the rated 72 M
lookups/s is 4.5 M bags/s or 288 M quotients/s, that is 1.92 quotients a
transmit cycle. One divider gives one, and a bag takes 64 cycles plus one
for its count, so the mode reaches at most 150 MHz / 65 = 2.31 M bags/s,
36.9 M lookups/s. Two dividers would reach 72.7 M lookups/s at 33 cycles a
bag, but a second divider does not fit in the growth limit (Resources), so
the rated rate is not met in mean mode.

Two waits take the rate below 36.9 M lookups/s. The framer takes the first
entry of a bag only after the tail of the frame before and the next
header, about 8 cycles after the last entry of that frame, and the divider
can hold only the entry being filled and one finished entry (8 values)
meanwhile. It moves unless the entry being filled has three values and the
finished entry is full. A CREDIT frame costs far more. While it is due the
next mean header is not loaded early, so the divider finishes the bag,
drains its pipeline, waits through the CREDIT frame and the next header,
and fills its pipeline again, about 40 cycles in all. While mean frames go,
the interval CREDIT frame is therefore due after 160 words instead of 240,
and a limit change alone waits for that interval instead of 24 words. The
160 words allow for the frame in progress and the one loaded early, which
can each take about 36 words of link time before a CREDIT frame gets its
turn, so between mean frames the gap stays near 232 words (Transmit link). Two more entries ahead of the framer would hide the wait at a frame's
tail, and a second descriptor register would let the divider go on through
a CREDIT frame, but each needs a multiplexer 64 bits or more wide, which
the growth limit does not leave room for either.

The full-length case ``rated_mix_mean`` sends BAG frames every 74.4
transmit cycles in its readouts of 64 bags or more, 150 MHz / 74.4 x 16 =
32.3 M lookups/s, and measures 32.20 M lookups/s in the steady state (run
057). ``one_row_full_mean`` also reaches 32.20 and ``one_bag_full_mean``
(batches of one bag between batches of 256) 45.72 M lookups/s. Every bag is
exact. With bags of one lookup the output is about 2.0 M bags/s against
6.25 M on the link in sum mode.

A batch of 256 bags then needs about 127 us on the output side, against
about 44 us in sum mode. With lookups offered at no more than the mean-mode
rate the close-to-last-out time grows by about 83 us to an estimated 182 us.
At the full 72 M lookups/s the record credit holds the ASIC back, batches
queue behind the divider, and ``rated_mix_mean`` measures 337.7 us from last
in to last out against the bound of 200 us (run 057).

The divider also paces the readouts that a retrain waits for (Resume after
a retrain). A 256-bag readout that starts behind a full FIFO frees its
bag-state copy after 256 bags have passed the divider, about 127 us instead
of 41.5 to 46.1. The bag-state chain then takes 127 + 127 + 2.8 + 1.5 = 258
us, and the channel chain 124.2 + 27.4 + 128 x 0.20 + 0.5 = 178 us, against
the limit of 100 us. By this estimate the limit holds in mean mode only for
batches of up to about 96 bags, and it is not met at the rated mix.
``resume_worst_point_mean`` (the retrain point of ``resume_worst_point`` in
mean mode) measures 337.01 us (run 057), 79 us more than the estimate, and
every bag in it is exact. The difference has not been traced, so the batch
size of 96 bags is optimistic.

The readout needs more room in the vector FIFO in mean mode. A read may
still be followed by up to six words of the bag before (two for each of the
three slots in the pipeline), the bag being formed, the staged bag and the
new bag, 6 + 3 x 17 = 57 words, so a read of a captured bag needs 60 free
words in mean mode instead of 32. The ``rd_urgent`` mark of 36 words stays,
because the FIFO drains more slowly in mean mode and the read has more time
to get through. From the read to the mark the FIFO drains 256 - 60 + 57 -
36 = 217 words, 12.8 mean bags, which at 74.4 transmit cycles a bag is
about 570 core cycles, so the testbench's bound of 600 core cycles on a
read's wait also holds in mean mode.

Divider
~~~~~~~

The divider (``out_mean_divider``) runs in the transmit domain and takes
one element a cycle. The whole pipeline moves one stage in a cycle with
``advance`` high and holds, outputs included, while it is low. Every input
is sampled only when ``advance`` is high.

.. list-table:: Divider ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - ``clk_tx``
   * - ``rst_n``
     - 1
     - in
     - asynchronous, active low, the reset of the framer's prefetch
   * - ``advance``
     - 1
     - in
     - the pipeline moves one stage
   * - ``divisor_load``
     - 1
     - in
     - a BAG descriptor, take the bag's divisor
   * - ``divisor_m``
     - 11
     - in
     - ``M[10:0]``, with ``M[11] = 1`` implied
   * - ``divisor_k``
     - 4
     - in
     - ``k``, the index of the count's leading one (0 to 12)
   * - ``element_valid``
     - 1
     - in
     - a dividend word enters
   * - ``element``
     - 32
     - in
     - dividend word, laid out as in the Dividend word table
   * - ``result_valid``
     - 1
     - out
     - ``result`` holds a rounded quotient
   * - ``result``
     - 16
     - out
     - bf16, rounded once to nearest with ties to even, +0 when
       ``element[28]`` is 0

``divisor_load`` and ``element_valid`` are never high in the same advancing
cycle. Every element is divided by the divisor of the last ``divisor_load``
before it, also while elements of the bag before are still in the pipeline,
so two bags with different counts can follow each other without a gap. A
result leaves exactly ``LATENCY`` advancing cycles after its element
entered, counting the cycle of its entry, and results leave in entry order.
``LATENCY`` is a parameter of the module, 12 (ten steps, the rounding
fields and the result register), and it must not be overridden. The reset
clears every valid flag.

The divider is a non-restoring one with a register after each of its ten
steps, and every stage carries its own divisor. Each step is one 13-bit
chain of seven CCU2C cells whose LUTs add the divisor to a negative
remainder and subtract it from any other, so no LUT outside the chain picks
the operation. The first step takes the top 11 bits of ``D`` as its
remainder, which is below any divisor, so all ten steps are alike. The
division is exact when the last remainder ``r`` is 0 or ``-M``, because a
negative last remainder falls short of the true one by ``M``. The second
test is ``r + M = 0`` in 13 bits, which holds exactly when ``r ^ M`` equals
``(r | M) << 1``, so it needs one LUT a bit and no adder, and ``-M`` is
never formed.

Synthesized alone the divider is 43 LUT4 and 85 CCU2C, 213 LUT4 counted,
and out of context it reaches 287.94 MHz against the 150 MHz transmit clock
(run 051). ``out_framer`` with the divider reaches 192.09, 205.25 and
187.20 MHz out of context at 200 MHz (run 056), and the transmit clock is
met at 164.42 to 177.53 MHz on every finished seed of run 057.

Mode changes
~~~~~~~~~~~~

The segmenter takes CONTROL[5] in the cycle the batch opens, that is when
its OPEN has finished waiting for its bag-state copy, its hash buffer and
serve enable (Batch life), and keeps it with the batch's bag state. The
batch is read out and sent in that mode to its last frame. An OPEN still in
the record FIFO or waiting in the segmenter when CONTROL[5] is written
takes the new mode. A write to CONTROL[5] while a batch is open or in
readout therefore changes nothing for that batch and applies from the next
batch opened after the write, so one batch never mixes summed and averaged
bags. A core reset clears CONTROL[5], so the mode is off after it. A write
in the first cycle after a core reset is taken like any other and applies
to the first batch opened after it, since the reset has dropped any batch
that was open.


Registers, counters and error log
---------------------------------

The registers are listed in the interface document. Counters are 32 bits,
wrap, and read atomically. The counts of the link test saturate instead
(Board test modes). The error log is 512 entries deep, each entry
``{code[31:24], batch id[23:8], detail[7:0]}`` with the drop-reason codes.
Every batch dropped in the core, every TX_RESET report, every rejected
receive frame and every receive link loss writes an entry, except an UPDATE
frame dropped for its number, which is only counted. A receive entry that
the receiver cannot hold sets the overflow bit instead (interface document,
section Registers). The detail codes are
listed in the interface document. A channel cut by a loss of the SDRAM PLL
lock writes an SDRAM_CUT entry (Hard SDRAM reset). Updates lost to an SDRAM
reset are only counted. A full log drops new entries and sets the overflow
bit.


Board test modes
----------------

The link and SDRAM tests of this section are specified and not yet built,
and the image identity is built. Every new
board is brought up and screened with them from the board controller over
the QSPI port before it ships. The link tests send and check PRBS-31 on both
LVDS links at 600 Mb/s a pair, the SDRAM test checks the solder joints and
devices of each channel, and two registers and the JTAG USERCODE identify
the image. TEST_CONTROL selects the modes and TEST_STATUS shows them
(interface document, section Registers). The three modes may run alone or
together.

Entering and leaving
~~~~~~~~~~~~~~~~~~~~

The core is idle when serve enable (CONTROL[4]) is clear, no batch is open,
closed or in readout, no service flush runs, the record FIFO is empty, no
update is in the receiver's staging, the update FIFO or the pool, and every
batch-final frame has been confirmed. TEST_STATUS[0] shows this. The rules
below have names so that the tests can cite them.

.. list-table:: Test mode rules
   :header-rows: 1

   * - Rule
     - Behaviour
   * - TM-ENTER
     - A write that sets a bit of TEST_CONTROL[2:0] while the core is idle
       starts that mode. The receive link goes down (LINK_LOSS, detail 7),
       which zeroes the running totals at both ends as any link loss does,
       and it is held down, without training, until every mode has ended.
       A link that is already down logs nothing. The segmenter takes no
       OPEN while a mode runs.
   * - TM-REFUSE
     - A write that sets a clear mode bit while the core is not idle,
       without TEST_CONTROL[7], leaves that bit clear and sets
       TEST_STATUS[4]. Its other bits are taken. A clear mode bit written
       while serve enable is set is always refused. A mode bit that is
       already set is never refused and its mode goes on undisturbed, so a
       write that clears the link counts or starts a channel test repeats
       the running mode bits and changes nothing else.
   * - TM-FORCE
     - With TEST_CONTROL[7] in the same write, serve enable clear and the
       core not idle, the core starts a service flush with reason TEST
       (12). It drops every batch that has not finished its scatter
       (BATCH_DROP, reason 12), sends the others and then FLUSH. The mode
       starts once the flush has ended and FLUSH has been confirmed, and
       TEST_STATUS[5] is set while it waits. A flush already running
       serves, and no second one starts. The entry's receive hold is raised
       with the write, so the link does not begin a training between the
       end of the flush and the start of the mode. With the core idle the
       bit has no effect and the mode starts at once, because a flush
       started during a transmit test could not end (TM-FLUSH-WAIT).
   * - TM-NUMBER
     - An idle entry keeps the epoch count, the expected update number
       ``E`` and the restart bit, as a retrain does. A forced entry that
       flushes restarts them as every service flush does (Service flush,
       step 5).
   * - TM-CREDIT
     - No update can be queued at an idle entry. At a forced entry the flush
       writes every update that had reached the pool. The limits of the link
       session that the entry ended are void, and the CREDIT that follows
       the next LINK_UP carries the first limits of a new session.
   * - TM-EXIT
     - Clearing a mode bit ends the mode. The transmit lanes go back to the
       framer, which trains for at least 1024 words as after its reset. The
       receive checkers stop and keep their counts. A running channel test
       ends its burst at once (SDRAM test below), closes its banks (status
       aborted) and the channels go back to the scheduler, well before the
       next write of TEST_CONTROL can arrive. When no mode is left, the
       receiver starts a training as for a retrain request, and LINK_UP
       follows once both links are up.
   * - TM-FLUSH-WAIT
     - A service flush that starts during a transmit test (after a receive
       or SDRAM reset) runs its steps 1 to 4 and waits in step 5, because
       FLUSH can leave only after the test has ended and the transmit link
       has trained. The tests themselves go on.
   * - TM-RESET-BOARD
     - A board reset clears TEST_CONTROL with the register file and ends
       every mode. A running channel test stops in the close of Hard SDRAM
       reset, because the test obeys the stop and close requests as the
       scheduler does. Afterwards every test result and link count reads 0.
       TABLE_SUSPECT keeps its bits.
   * - TM-RESET-CORE
     - A core reset, soft or by a core PLL lock loss, clears TEST_CONTROL
       and the core's copies of the results, and the modes end as in
       TM-EXIT. The receive counts and the result of the aborted channel test
       stay in their own domains and read again once their handshakes have
       crossed. The core's own service flush (CORE_RESET) follows as usual.
   * - TM-RESET-SDRAM
     - An SDRAM soft reset stops a channel test in its stop at a command
       boundary. A loss of the SDRAM PLL lock cuts it at once and sets
       TABLE_SUSPECT[c] as for any cut, and [4 + c] when a bank was open or
       a burst running. That holds through nearly all of the data part and
       the march, but not between the single accesses of the address part.
       The domain reset clears the results to 0. TEST_CONTROL[2]
       stays set, so after the power-up sequence the channels serve nothing,
       and a new start is needed to test again.
   * - TM-RESET-RX
     - A receive reset, soft or by the board, clears the checkers, their
       counts and flags. With TEST_CONTROL[1] still set they hunt again from
       the release, and every lane is loaded with RX_DELAY, because the reset
       has cleared the eye centres and no search runs in the test. Its flush
       follows TM-FLUSH-WAIT.
   * - TM-RESET-TX
     - A transmit reset, soft or by a transmit PLL lock loss, reloads every
       generator with its seed. While TEST_CONTROL[0] is set the pattern
       starts again in the first ``clk_tx`` cycle after the release, with no
       training. An inversion whose write meets the reset may be lost.
   * - TM-FIRST
     - The first access after a core or board reset is answered normally,
       and a mode bit in it is refused, because serve enable is set after
       the reset. The link counts read 0 until their records have crossed
       again (within 1 us), and the test results until their handshakes have
       (about 10 core cycles). After an SDRAM, receive or transmit reset the
       first access is answered normally. A start written before a channel
       has finished its power-up sequence waits for it, and an inversion
       written while the transmit domain is in reset is lost.

Link test, transmit
~~~~~~~~~~~~~~~~~~~

With TEST_CONTROL[0] set, each of the twelve transmit data pairs sends
PRBS-31 of ITU-T O.150 (x^31 + x^28 + 1) from its own generator, and the
forwarded clock keeps its 1010 pattern. A generator holds 31 bits
``s[30:0]``. In each bit time it sends the inverse of ``s[30]``, as O.150
gives this pattern inverted, and then shifts ``s`` left by one with
``s[0] = s[30] ^ s[27]``. The ODDRX2F of a lane sends D0 first, then D1, D2
and D3, and the framer puts the most significant bit of each byte on D0. A
generator therefore puts ``~s[30]``, ``~s[29]``, ``~s[28]`` and ``~s[27]``
on D0 to D3 in each ``clk_tx`` cycle and loads

.. code-block:: text

   s = {s[26:0], s[30]^s[27], s[29]^s[26], s[28]^s[25], s[27]^s[24]}

The pairs send the same sequence at phases 178,956,970 bits apart
(``floor((2^31 - 1) / 12)``, 0.30 s at 600 Mb/s), so within that span no
pair sends a stretch that another pair has sent, and a neighbour's crosstalk
never looks like a clean copy. The seed of pair ``k`` is the state that the generator
reaches from all ones in ``k x 178,956,970`` steps. Pair 0 starts with the
all-ones state and therefore with 31 zeros on the wire.

.. list-table:: Generator seeds
   :header-rows: 1

   * - Pair
     - Seed
     - Pair
     - Seed
     - Pair
     - Seed
   * - 0
     - 0x7FFFFFFF
     - 4
     - 0x52F42306
     - 8
     - 0x5AD90D5C
   * - 1
     - 0x0F557A78
     - 5
     - 0x68BA1015
     - 9
     - 0x7003F80F
   * - 2
     - 0x31C16A95
     - 6
     - 0x60000FFF
     - 10
     - 0x368D606B
   * - 3
     - 0x4000003F
     - 7
     - 0x5472D021
     - 11
     - 0x5B2FD1A8

The generators hold their seeds while the mode is off, and the first cycle
of the mode sends the first four bits of each. A write of TX_PRBS_INJECT
with pair ``p`` (0 to 11) inverts exactly one bit on that pair, the D0 bit
of the first cycle after the write reaches the transmit domain. The state
is left alone, so a locked checker at the far end counts exactly one error.
A write with ``p`` above 11, or while the mode is off, does nothing. Two
writes are at least 23 SCK periods apart, far longer than the crossing, so
every write inverts its own bit.

The generators, the inversion and one register rank that selects between
the framer's lane bits and the generators sit in a module of their own
(``link_test_tx``) between ``out_unit`` and ``out_tx_phy``, which moves to
the top level with it. We keep them out of ``out_unit`` so that ``make
unit-size`` does not charge the test to the mean mode. The rank adds one
``clk_tx`` cycle in front of the pads in both modes, so the framer's
confirmation of a batch-final frame is delayed by one cycle as well, and it
still comes on the edge that loads the second half of the frame's last word
into the ODDRX2F. While the mode runs the framer is held in the training of
its reset, and STATUS[1] reads 0.

Link test, receive
~~~~~~~~~~~~~~~~~~

With TEST_CONTROL[1] set, each of the eight receive pairs is checked on the
nibbles that leave its IDDRX2F (``nibble[3]`` is the earliest bit), ahead of
the bit slip and word alignment. The slip and the lane skew therefore do
not matter and each pair is checked alone. No training runs in the test,
and each lane keeps its tap, the centre of the last search (RX_EYE[k]) or
RX_DELAY with the search disabled. To test at a chosen tap, clear
RX_TRAIN[0], write RX_DELAY and request a retrain before entering the mode.

A checker keeps the last 31 bits it has taken, ``r[30:0]`` with ``r[30]``
the oldest. In the stream of a generator above, every bit equals
``~(r[30] ^ r[27])``. A pair whose P and N are swapped on the board brings
the inverse, in which every bit equals ``r[30] ^ r[27]``. The checker looks
for both and reports which one it found.

.. list-table:: Checker states
   :header-rows: 1

   * - State
     - Operation
   * - hunt
     - The received bits are shifted into ``r``, which seeds the checker
       from the line. A cycle is clean for a polarity when all four bits
       match its prediction and ``r`` never held that polarity's fixed
       point before one of them (all ones for the pattern, all zeros for
       its inverse). After 32 clean cycles in a row (128 bits) for one
       polarity the checker locks on it. Random data locks falsely with a
       probability of 2^-128.
   * - locked
     - ``r`` is shifted with its own predicted bits, not the received ones,
       so a wrong bit on the wire counts once (a self-synchronising check
       would count it three times). Each cycle adds 4 to the bit count and
       the number of wrong bits to the error count. Errors are also counted
       in windows of 256 cycles (1024 bits) from the lock on. When one
       window reaches 16 errors, lock is lost, PRBS_STATE[k] counts the loss
       and sets its sticky flag, and the checker hunts again.
   * - stopped
     - Outside the mode the checker holds its counts and flags.

The fixed points matter on a stuck pair. A register of all ones predicts
another one for ever, so without the rule a pair stuck at 1 would lock on
the pattern with no errors, and a pair stuck at 0 would lock on the inverse
and pass as a swapped pair. The pattern never holds 31 ones in a row and
its inverse never 31 zeros, so the rule never delays a real lock. A stuck
pair with a few glitches cannot collect 32 clean cycles either, because
each glitch fails the prediction as it passes ``r[27]`` and ``r[30]``.

Sixteen errors in 1024 bits is an error ratio of 1.6%, far above any link
that can carry frames and far below the 50% of a checker that has lost the
pattern. Bits and errors are counted only while locked. The bit count has
48 bits (5.4 days at 600 Mb/s), the error count 32 and the loss count 8.
The counts saturate and never wrap. A cycle whose addition would take the
bit count past 2^48 - 1 or the error count past 2^32 - 1 changes neither
and sets PRBS_STATE[k][3], and both then hold until the next clear. The bit
count therefore stays a multiple of 4 and the ratio stays valid. The loss
count stops at 255 on its own. Zero errors in 3.0 x 10^12 bits (83
minutes) show an error ratio below 10^-12 with 95% confidence.
TEST_CONTROL[8], the start of the mode and a receive reset clear every
count and flag. The clear is held for seven core cycles and crosses as a
level like the clear of TABLE_SUSPECT. It wins over an event in the same
cycle and does not change the lock or the polarity.

The receive domain sends one pair's record at a time, round robin, through
a handshake, and the core keeps a copy of all eight, so a record read is
at most 1 us old. A stopped forwarded clock freezes the records, which
then show a bit count that does not move. The four registers of one pair
read as one record through a read latch in the core (interface document,
section Registers).

SDRAM test
~~~~~~~~~~

While TEST_CONTROL[2] is set, a write of 1 to TEST_CONTROL[12 + c] starts
the memory test of channel ``c``. Channels started in one write run
together. The test runs in the channel, drives the PHY through the
scheduler's own command and data registers, keeps the auto refresh of every
933 cycles, and obeys the stop and close requests as the scheduler does. It
runs three parts in order. A part that fails ends the test, because a data
or address fault makes every later part fail everywhere. TEST_CONTROL[16]
leaves out the march.

The test's bursts run up to 512 words, where the scheduler's end after 18,
so three rules are added. A burst is ended with BURST TERMINATE in the cycle
after a stop, a close, the end of the mode or a due refresh reaches it,
because it would otherwise hold the bus for up to 512 cycles and the close
of Hard SDRAM reset would miss its bound of 30 cycles from the request to
the channel's flag. A write cut this way leaves its row partly written,
which does not matter in a test that overwrites the channel, and after a
refresh the burst resumes at the next column. A test begins with
PRECHARGE ALL, once tRAS and tWR allow, because the scheduler keeps its
pages open between jobs. It ends with PRECHARGE ALL whether it passed,
failed or was aborted, so the scheduler takes the channel back with every
bank idle.

Addresses are words ``w = {row[12:0], bank[1:0], column[8:0]}``, so
``w div 512`` is the page number of Lookups, slots and addresses
(``bank = page mod 4``, ``row = page div 4``). A channel holds 4 banks x
8192 rows x 512 columns, 16,777,216 words of 32 bits.

1. Data lines. Columns 0 to 63 of row 0 in bank 0 are written in one burst,
   column ``j`` with ``1 << j`` and column ``32 + j`` with ``~(1 << j)``
   (walking ones, then walking zeros), and read back in one burst. With
   ACTIVATE, tRCD, 64 writes, 64 reads behind the CAS latency and the
   PRECHARGE this takes about 140 cycles (1.05 us).
2. Address and bank lines. The words ``w = 0`` and ``w = 2^k`` (``k`` = 0 to
   23) are written with their own address, ``w = 0`` first and then ``k``
   ascending, and read back in the same order. Each access has its own
   ACTIVATE and PRECHARGE, which takes at most tRC (8 cycles), so the 50
   accesses take at most 400 cycles (3.0 us). Each READ or WRITE is
   followed by BURST TERMINATE in the next cycle. DQM is tied low on the
   board, so a write burst left to run until its PRECHARGE would write
   undriven DQ into the next two columns. With BA0 open and low, for
   example, the write of ``w = 512`` lands on ``w = 0`` and would then
   spoil ``w = 1`` and ``w = 2``, and the report would show 3 failing
   words instead of 1. A0 to A8 carry the column bits ``w[8:0]`` and the
   row bits ``w[19:11]``, A9 to A12 the row bits ``w[23:20]``, and BA0 and
   BA1 the bits ``w[9]`` and ``w[10]``.
3. March C-, with 0 the word 0x00000000 and 1 the word 0xFFFFFFFF, over
   every word: M0 ⇕(w0), M1 ⇑(r0,w1), M2 ⇑(r1,w0), M3 ⇓(r0,w1),
   M4 ⇓(r1,w0), M5 ⇕(r0). ⇑ is ascending page order, ⇓ descending, and ⇕
   runs ascending. Columns always ascend inside a burst. An element is
   applied a row at a time. A row is read in one full-page burst and then
   written in another, instead of a read and a write per word, so a victim
   earlier in a row is read before its aggressor is written in the same
   element. That weakens the cover of coupling faults inside one row, and
   the board faults are found by the first two parts anyway. Consecutive
   pages lie in different banks, so every ACTIVATE and PRECHARGE hides under
   the bursts of another bank.

The march's time follows from the channel's timing (SDRAM channels). M0 and
M5 chain full-page bursts, 512 cycles a row over 32,768 rows, which is
16,777,216 cycles each (M5 has 3 more for the CAS latency). In M1 to M4 a
row takes the 512 cycles of its read burst, 4 more because BURST TERMINATE
leaves the bus busy for the CAS latency and the bus then turns round for a
cycle, the 512 cycles of the write burst and 3 for the CAS latency of the
next row's read, so 1031 cycles a row and 33,783,808 an element. The sum is
168,689,667 cycles. A refresh stops the burst and costs at most 15 cycles
(tWR 2 after a write, tRP 2, tRFC 9, tRCD 2) of every 933, so the march
takes at most 168,689,667 x 933 / 918 = 171,446,034 cycles, 1.29 s at
133.33 MHz. The data and address parts add about 4 us.

The result of a channel gives its state, the failing part, the first
failing word address and the data read there, the failing bit mask (the OR
of expected XOR read over every failing word of the failing part) and the
count of failing words, which saturates at 2^32 - 1. The expected data is
regenerated from a second address counter that follows the read data, so
the compare needs no buffer. The first write of a test sets
TABLE_SUSPECT[8 + c], because the test overwrites the tables. The test sets
it again in every cycle it runs, so a clear during the test does not take,
and the bit stays set until CONTROL[10] clears it afterwards. The host then
reloads every table row of the channel, as after a cut.

.. list-table:: Board faults and their reports (bit ``j``, ``i < j``)
   :header-rows: 1

   * - Fault
     - Found by
     - First failing ``w``
     - Mask
     - Errors
     - Data read there
   * - DQ ``j`` stuck at 0
     - data lines
     - ``j``
     - ``1 << j``
     - 32
     - 0
   * - DQ ``j`` stuck at 1
     - data lines
     - 0 (1 for ``j`` = 0)
     - ``1 << j``
     - 32
     - expected value with bit ``j`` set
   * - DQ ``i`` and ``j`` shorted (wired AND or OR)
     - data lines
     - ``i``
     - ``1 << i | 1 << j``
     - 4 (columns ``i``, ``j``, ``32 + i``, ``32 + j``)
     - 0 (AND) or ``1 << i | 1 << j`` (OR)
   * - A\ ``n`` open, ``n`` = 0 to 8 (held at either level)
     - address lines
     - 0
     - ``1 << n | 1 << (11 + n)``
     - 2
     - ``1 << (11 + n)``
   * - A\ ``n`` open, ``n`` = 9, 11 or 12
     - address lines
     - 0
     - ``1 << (11 + n)``
     - 1
     - ``1 << (11 + n)``
   * - BA\ ``n`` open
     - address lines
     - 0
     - ``1 << (9 + n)``
     - 1
     - ``1 << (9 + n)``

A stuck DQ fails one walking pattern in its own word and the other in the 31
words of the other bits, so it always counts 32. An open address line
aliases its test words onto ``w = 0`` whichever level it floats to, and the
last one written wins, so the mask names exactly the bits that the line
carries. The data part is blind to address faults, because its bursts send
only the start column. A10 is left out of the table, because it also
selects auto precharge in READ and WRITE and all banks in PRECHARGE, and
its report depends on what the devices do with those commands.

Image identity
~~~~~~~~~~~~~~

VERSION (0x001) reads the release number, major in [31:16] and minor in
[15:0], so release 2.1 reads 0x00020001. BUILD_ID (0x00A) reads the first
32 bits of the hash of the commit that the image was built from, the first
hex digit in [31:28]. ``flow/build_id.py`` reads the commit and
synthesis takes it as a parameter of the register file, so commit 46a9a9ae
reads 0x46A9A9AE and nothing is written into the sources. RTL simulation
reads 0. ``ecppack
--usercode`` puts the same value into the JTAG USERCODE, so the image can be
told over JTAG without the register port.

``make full`` also writes the image for the SPI configuration flash, which
sits alone on the configuration pins of bank 8 (Pin and bank plan, section
Banks). It is packed from the committed seed's routed configuration with
``ecppack --compress --usercode`` and the flash read mode and clock
(``--spimode``, ``--freq``). The documents fix no flash device, so we
assume a 3.3 V quad SPI NOR whose quad reads are rated at 80 MHz or more,
with its quad enable bit set before the first boot (otherwise IO2 and IO3
act as write protect and hold). The image reads in quad mode at 38.8 MHz
(``--spimode qspi --freq 38.8``), which leaves the rating room for the
master clock's tolerance and the board traces. Both figures are assumed
until a part is chosen. A netlist synthesized from uncommitted design
changes is marked dirty in the build folder and never packed. Nothing is
loaded into a device.

Crossings and size
~~~~~~~~~~~~~~~~~~

Every new signal between domains passes a synchroniser of the crossing
library and joins the crossing list with the bound of its kind (Clock
crossings). The receive hold of TM-ENTER joins the flush's link hold in the
core, registered before its existing synchroniser. TABLE_SUSPECT grows to 12
bits in its existing handshake. Each channel's result crosses from the
channel's own flops, so no path joins two channels (Flags of the SDRAM
domain).

.. list-table:: New crossings
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Signals
     - Synchroniser
     - Bound
   * - link-test-receive-mode
     - clk_core
     - clk_rx
     - TEST_CONTROL[1]
     - two-flop level
     - 6.67 ns
   * - link-test-clear
     - clk_core
     - clk_rx
     - count clear, seven core cycles
     - two-flop level
     - 6.67 ns
   * - link-test-record
     - clk_rx
     - clk_core
     - one pair's record, 92 bits and the pair number
     - handshake
     - request path plus 22.2 ns
   * - link-test-transmit-mode
     - clk_core
     - clk_tx
     - TEST_CONTROL[0]
     - two-flop level
     - 6.67 ns
   * - link-test-inject
     - clk_core
     - clk_tx
     - pair number, 4 bits
     - handshake
     - request path plus 13.3 ns
   * - sdram-test-mode
     - clk_core
     - clk_sdram
     - TEST_CONTROL[2], TEST_CONTROL[16]
     - two-flop level
     - 7.5 ns
   * - sdram-test-start
     - clk_core
     - clk_sdram
     - TEST_CONTROL[15:12], seven core cycles
     - two-flop level
     - 7.5 ns
   * - sdram-test-result (one per channel)
     - clk_sdram
     - clk_core
     - one channel's result, 129 bits
     - handshake
     - request path plus 22.2 ns

No block RAM is added, so the count stays at 198 of 208. The counts and
results sit in flip-flops, and a channel's compare regenerates its expected
data instead of buffering it. The estimates below count a CCU2C as two
LUT4.

.. list-table:: Estimated size
   :header-rows: 1

   * - Piece
     - LUT4
     - Flip-flops
   * - Transmit generators, inversion and lane rank (12 pairs)
     - 150
     - 440
   * - Receive checkers and counts (8 pairs, 180 and 146 each)
     - 1,440
     - 1,170
   * - Record crossing, core copies and read latch
     - 460
     - 940
   * - SDRAM test (4 channels, 420 and 360 each, with the result handshake)
     - 1,680
     - 1,440
   * - Core copies and read multiplexer of the SDRAM results
     - 220
     - 500
   * - TEST_CONTROL, TEST_STATUS, entry and hold logic
     - 120
     - 60
   * - BUILD_ID
     - 11
     - 0
   * - Total
     - about 4,100
     - about 4,550

With the test modes the design comes to about 54,750 LUT4 (65% of 83,640)
and 52,000 flip-flops (62%). The core copies of the link records are the
largest flip-flop item. A read that fetched one record from the receive
domain on demand would save about 740 flip-flops, but a register read would
then wait on the forwarded clock.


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
precharged (2 cycles) and tRFC (9 cycles), about 11 of 933 cycles, so 1.2%
of the bus, which the margin above absorbs.

An SDRAM reset keeps table data when it is short enough. A full refresh pass
takes 8192 x 7.0 us = 57.34 ms against the 64 ms retention, leaving 6.66 ms.
The reset and the 200 us reinitialisation must fit in that slack, so the
longest reset that keeps table data is 6.4 ms.

Core
~~~~

The segmenter dispatches one lookup per cycle, so 72 M lookups take 80% of
the 90 M core cycles and probes and bank stalls have the rest. At the rated
mix a bank holds 256 of 4096 entries per batch, and probes are rare.

At 72 M lookups/s a batch of ``N`` lookups arrives in ``1.25 N`` core
cycles. The walk takes one cycle per reference and none for a list switch,
and the readout of the batch before takes at most one walk cycle per bag.
The walk can also wait for rows, which depends on how the list lengths fall
on the channels, so its cycles per batch come from a cycle model of the
rules above (``python3 -m model.walk_rate --trials 100``, seed 1). The
model draws 100 batches of each
kind with the Zipf weights of the case generator, puts every row on a
random channel and keeps every return FIFO full from the first cycle, which
is the walk's best case. It adds 13 cycles a batch for the links held at
the start, the pipeline drain and the hand-over to the next batch.

The readout needs ``9 x bags + 18`` cycles with the FIFO empty: 9 a bag,
and 18 for the first read, the pipeline drain, the BATCH_END entry and the
release of the accumulator buffer. Its frames take the link 14.4 cycles a
BAG frame, or 16.2 while the record limit moves, because a CREDIT frame
and the idle word behind it then come every 24 words. Readouts follow each
other through the link, so a readout that starts behind a full FIFO ends
later, and the link cycles of a batch bound the period as well. The model
runs the readout through the FIFO and the link at 16.2 cycles a bag. The
scatter of batch ``n+2`` waits for the readout of batch ``n``, so the
slowest of the walk, the readout and the link sets the batch period.

.. list-table:: Walk and readout per batch
   :header-rows: 1

   * - Traffic
     - Lookups
     - Bags
     - Walk cycles, mean and worst
     - Busy at 72 M/s
     - Readout cycles
     - Link cycles
     - Limit
     - Margin
   * - Rated mix (Zipf, four duplicates)
     - 4096
     - 256
     - 4414, 4513
     - 86%
     - 3754
     - 4150
     - 83.5 M/s
     - 16%
   * - 256-lookup batches
     - 256
     - 16
     - 295, 316
     - 92%
     - 164
     - 262
     - 78.1 M/s
     - 8.5%
   * - One row in every lookup
     - 4096
     - 256
     - 4369, 4369
     - 85%
     - 3754
     - 4150
     - 84.4 M/s
     - 17%
   * - Every lookup in one bag, bag count 1
     - 4096
     - 1
     - 4154, 4279
     - 81%
     - 29
     - 19
     - 88.7 M/s
     - 23%
   * - Every lookup in one bag, bag count 256
     - 4096
     - 256
     - 4405, 4491
     - 86%
     - 3754
     - 4150
     - 83.7 M/s
     - 16%
   * - Zipf, 16 duplicates
     - 4096
     - 256
     - 4372, 4389
     - 85%
     - 3754
     - 4150
     - 84.3 M/s
     - 17%

Busy is the mean walk cycles over ``1.25 N``. The readout cycles run from
the first read to the release of the accumulator buffer with the FIFO
empty at the start, and the FIFO still holds about 24 bags when they end.
The limit is ``90 M/s x N`` over the mean of the largest of the three cycle
counts per batch, and the margin is the limit over 72 M/s. No batch of
these kinds ran past its period in the model. The segmenter's one lookup
per cycle caps every case at 90 M/s.

The model holds the walk for 254 of the 256 reads of a batch at the rated
mix, because with every return waiting the walk is free only in short
bunches, and the link asks for a bag every 16.2 cycles. In the device it
also waits for the SDRAM (see Latency), and reads go out in those cycles.
With one row in every lookup the walk is never free, and every read that
finds the FIFO low holds it once.

Latency at the rated mix
~~~~~~~~~~~~~~~~~~~~~~~~

A full batch of 4096 lookups has 1024 distinct rows, 256 per channel, and
about 14 updates per channel arrive during its 57 us period. The fetch takes
(256 + 14) x 18 cycles / 133.33 MHz / 0.7 = 52.1 us and overlaps the scan
(at most 512 cycles, 5.7 us, two for each group of one entry) and the
scatter, which follows the returns. The readout then rounds 256 bags in
256 x 9 + 18 = 2322 core cycles (25.8 us), and the link sends their frames
in 41.0 us, or 46.1 us with a CREDIT frame and an idle word every 24 words
while records arrive. The frames of the batch before have left by then,
because its readout started a batch period earlier. The fixed path
(crossings, first SDRAM access, last list walk, pipeline drain) is about
0.6 us, an assumed figure. Last lookup in to last vector out is therefore
about 99 us, within the 200 us limit. With 17 cycles a bag, as before the
two-entry FIFO words, the readout took 48.6 us and the sum was 101 us.

Smallest batch at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch of ``N`` lookups at 72 M/s arrives over ``T = N/72`` us. It holds
one of the two hash and reference buffers from its OPEN to the end of its
scatter, and the OPEN of the batch two behind it waits for that buffer. The
records of that batch are already in the record FIFO, so its inserts then
run at one per core cycle and take ``N/90`` us. The batch period is
therefore ``(N/90 + D)/2``, where ``D`` runs from a batch's CLOSE to the
OPEN that takes its buffer, and the segmenter keeps up when ``N/90 + D <=
2T``. At the rated mix with updates each channel fetches ``N/16 + N/288``
slots of 0.193 us, and ``D`` measures ``0.78 + 0.01272 N`` us on
``batch160``. Then

.. math::

   N \left(\frac{2}{72} - \frac{1}{90} - 0.01272\right) \ge 0.78
   \quad\Rightarrow\quad N \ge 198.

The fixed 0.78 us is the mean over the steady state of ``batch160``, taken
from the core's batch events and the SDRAM commands by ``make -C tb
batch-period`` (run 063). It moves with how the rows fall on the channels, and the
same fit gives 0.83 us on ``batch192`` and 0.72 us on ``batch208``. The full-length cases below send
batches at the rated mix, four lookups a row and 16 a bag, with one update
per 72 lookups, and the rate is the testbench's steady-state figure. The
other seeds come from the same generator function under other case names,
from which the generator takes its seed.

.. list-table:: Small batches at the rated mix
   :header-rows: 1

   * - Case
     - Lookups
     - Bags
     - ``D``, mean
     - Rate
     - Other seeds
   * - ``batch160``
     - 160
     - 10
     - 2.82 us
     - 69.69 M/s
     - 69.95, 70.09, 70.56 M/s
   * - ``batch192``
     - 192
     - 12
     - 3.27 us
     - 70.97 M/s
     - 71.68, 72.16, 72.35 M/s
   * - ``batch208``
     - 208
     - 13
     - 3.37 us
     - 73.12 M/s
     - 73.21, 73.63, 73.65, 73.74 M/s

Batches of 208 lookups or more run at 72 M/s. Batches of 160 do not (known
issue in the README), and batches of 192 run at 72 M/s on some seeds only.
Below 208 the rate is about ``2N / (N/90 + 0.78 + 0.01272 N)`` M
lookups/s, 69.7 M/s at 160 and 71.7 M/s at 192, and the record credit holds
the ASIC back to it. By the same estimate, which no case has measured,
128 lookups give 66.8 M/s, 64 give 55.5, 32 give 41.5 and 16 give 27.6.

The table shows where ``D`` goes in ``batch160``, following the channel
whose END reaches the scatter last.

.. list-table:: Close to the next OPEN in ``batch160`` (means)
   :header-rows: 1

   * - Step
     - Time
   * - CLOSE to the first READ on that channel
     - 0.45 us
   * - Its READs, 13.1 slots, with its update writes and refreshes
     - 1.72 us
   * - Last READ to its END at the scatter
     - 0.44 us
   * - END to the end of the scatter
     - 0.18 us
   * - End of the scatter to the OPEN two batches on
     - 0.02 us
   * - ``D``
     - 2.82 us (2.58 to 3.60)

The fixed part is spread over several steps, none longer than 0.2 us. The
first READ on any channel comes 0.33 us after the CLOSE. The banks take the
close up to 7 core cycles after the segmenter sends it, once their insert
pipelines and link queues are empty, and each emits its first request 6
cycles later. The request crosses to the SDRAM clock in about 10 SDRAM
cycles, and the slot map's division by 28, the PRECHARGE and the ACTIVATE
take about 23 more. At the other end, the END reaches the scatter at least
0.26 us after the channel's last READ (CAS latency, the 18-word burst, the
pairing, the
crossing and five words of assembly), and 0.44 us on average, because the
walk is still busy with the rows ahead of it. The scatter finishes at least
9 cycles after the last END, for the last list, the walk pipeline, the
reduction array's drain and the finish flop.

Note that a channel chains its reads at 18 SDRAM cycles (0.135 us), faster
than the 0.193 us a slot of the estimate. The busiest of the four channels
fetches 13.1 of the 40 rows of a 160-lookup batch instead of 10, though, so
the slope of the estimate still fits. A third hash and reference buffer
would take the OPEN out of this loop, but it needs 40 more DP16KD (eight in
each bank and eight in the reference store), where 10 are free, and a
third input in the walk's read loop.

The scatter runs one batch at a time and starts each one as soon as the
batch before has finished, before most of its rows are back. In
``batch160`` it is active for 206 cycles a batch, the whole period, of which
160 walk references, 21 wait for a row being assembled, 6 for a row not yet
returned, 5 go to list switches, 6 to readout holds and 8 to the drain (the
scatter's loss counts from the second batch). The cycle model of the
section on core sizes starts with every row in the return FIFOs and gives
191 walk cycles on average and 210 at worst, 110 for the readout and 164
for its frames on the link, a limit of 75.3 M/s. It leaves out the fetch
and the buffer loop above, which set the rate at these sizes.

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

The resume time runs from the first TRAIN word that the ASIC sends after
the link was lost, at the receive pins, to the first READ command of the
first batch whose OPEN follows the retrain, at the SDRAM pins. The ASIC is
taken to send that OPEN and its lookups as soon as its credit allows. The
requirements set the limit at 100 us for a lost or corrupted link, that is a
link loss, a framing or header error, an ASIC retrain or a retrain request.
After a receive or core reset the ASIC trains once it has seen FLUSH, the
interval starts at that TRAIN word, and the same limit is applied. An SDRAM
or board reset is not a link fault. The channels need their 200 us
initialisation before any read, so the limit cannot apply to it.

A retrain first runs the narrow eye search, at most 19.7 us (Lane
training), and lock takes 64 words after the bit slip search, a few
microseconds more. Dropping the open batch clears at most 512 occupied
groups per bank, 5.7 us. The
first limits follow LINK_UP at once. After a reset the flush also waits for
the record FIFO (512 entries, 5.7 us), for the update FIFO (at most the 2432
entries of a full update credit, 18 us) and for two discard readouts (2 x
2.8 us). The first new batch then reads behind the updates that survived, at
worst 128 updates on one channel at 0.20 us each (26 us, SDRAM channels). The link
trains again only after FLUSH has left, behind at most the 256 words of
the vector FIFO (28 BAG frames of 12 words at 13.3 ns a word, with the
CREDIT frames between them about 5.0 us). These steps add up to 90 us,
20 us of them the eye search.

After a receive or board reset the search is a full one (48.0 us), but the
flush waits above then lie before the first TRAIN word, because the ASIC
trains only once it has seen FLUSH. What follows that word is the search,
lock, the 26 us of updates and the pass of the new batch through the
segmenter, its bank and its channel (about 10 us), about 85 us.

After a retrain nothing is flushed, and the first new batch waits behind
the batches that were live at the loss along two chains. The later of the
two decides. We call the batch whose readout has just started at the loss
batch ``n``, so that batches ``n+1`` and ``n+2`` are closed, the lost batch
is ``n+3`` and the first new batch is ``n+4``. A 256-bag readout is paced by
the transmit link: its 256 BAG frames take 41.0 us, 41.5 us with a CREDIT
frame every 240 words and 46.1 us with one every 24 words (Readout). A
readout frees its bag-state copy and its accumulators when its last bag is
in the vector FIFO, and the FIFO holds 28 bags, so a readout that starts
behind a full FIFO frees them after 256 frames.

The bag-state chain. An OPEN waits for its copy, and the copies are handed
out in batch order (Batch life). The OPEN of batch ``n+3`` waits for the
copy of batch ``n``, and batch ``n+4`` takes the copy of batch ``n+1``. It
therefore waits for two readouts and the clear of that copy (256 cycles,
2.8 us), and its own pass through the segmenter, its bank and the request
FIFO takes about 1.5 us. While the OPEN of batch ``n+3`` blocks the record
FIFO the record limit stands still, so CREDIT frames come every 240 words
in the first readout unless update writes move the update limit. The chain
is 41.5 + 46.1 + 2.8 + 1.5 = 91.9 us, and 96.5 us if CREDIT frames came
every 24 words through both readouts. The drop of batch ``n+3`` waits for
the close-time scan of batch ``n+2`` in every bank (at most 512 cycles,
5.7 us, at 256 rows a channel). Batch ``n+3`` opens only after the first
readout, long after that scan has ended, so the wait adds nothing here.
Where the link decides instead, it lies inside the 19.7 us of the eye
search.

The channel chain. Each channel serves batches in order, and an update
behind the marker of a batch is written only when every earlier batch has
read on that channel (Updates and markers). Batch ``n+2`` scatters only
when the readout of batch ``n`` frees its accumulators, and until then its
channel reads only the rows that the return FIFO and the two row registers
take, about 53. At the rated mix a batch has 256 distinct rows on each
channel, so 203 rows of batch ``n+2`` are left, 203 x 18 cycles = 27.4 us
at the bus rate. The 128 updates of a full update credit behind the marker
of batch ``n+3`` come next, and only then the first read of batch ``n+4``.
For batch ``n+2`` to have opened before the loss, the copy of batch ``n-1``
must have been cleared, so the readout of batch ``n`` had already run
2.8 us and frees its accumulators 38.7 us after the loss. With two write
buffers an update takes 0.20 us (SDRAM channels), and the chain is 38.7 +
27.4 + 128 x 0.20 + 0.5 = 92.2 us. With one write buffer a channel fetched
each update only after the write before it had ended, 0.40 us an update,
and the chain was 117.8 us, the worst point of the sum then.

When the lost batch is the only one that waits for its copy in the record
FIFO, the worst point of the sum is therefore the bag-state chain with
CREDIT frames every 24 words through both readouts, 96.5 us, a margin of
3.5 us. No case builds it, because the update limit moves that often only
while updates are written on another channel through the whole first
readout, and a full update credit lasts 26 us of it. The channel chain
follows at 92.2 us, 7.8 us of margin, and ``resume_worst_point`` builds it.

Batches queued in the record FIFO. Both chains take the lost batch to be
the only batch whose OPEN waits in the record FIFO for its copy. Nothing
in the credit rules stops the ASIC from closing whole batches behind such
an OPEN, because a batch costs only two record credits beside its lookups.
Every complete batch that still waits for its copy at the loss puts one
more readout ahead of the first new batch in both chains, 41 to 46 us for
a 256-bag batch. With one such batch, and the loss as the readout of batch
``n-1`` starts, the channel chain grows to 41.5 + 41.5 + 27.4 + 128 x 0.20
+ 0.5 = 136.5 us. Short of holding as many live batches as the record FIFO can queue, no
change of the core bounds this, because each of these batches is read out
before the new one, in order, over the transmit link. Meeting the limit
there needs a rule on what the ASIC may queue, which the requirements do
not give, so the limit is not met at these points.

The short case ``resume_worst_point`` builds the worst point of the
channel chain. Batches 1 to 3 have 256 bags each, and batch 1 fills the
vector FIFO before the readout of batch 2 starts. Batch 4 has 256 distinct
rows on channel 1 and opens with the copy of batch 1. The lost batch 5
waits for the copy of batch 2 with 200 records behind its OPEN, and 128
updates for channel 1 follow its marker. The retrain comes just after
batch 4 has opened, early in the readout of batch 2, and every row of
batch 6, the first new batch, is on channel 1. ``resume_behind_queued_batch``
is the same stimulus with the retrain 20 us earlier, while batch 1 is still
read out and batch 4 waits for its copy. Both cases read the error log,
RETRAINS, UPDATES_WRITTEN, IRQ_STATUS and STATUS against the model
afterwards. ``resume_after_retrain`` sets up the bag-state chain with the
vector FIFO not full: its batch 1 has 256 distinct rows on channel 0, so
its readout starts late.

.. list-table:: First read of the first new batch after the retrain, one write buffer (c8857c4) and two
   :header-rows: 1

   * - Case
     - Batch in readout at the loss
     - One buffer
     - Two buffers
     - Decided by
   * - ``resume_worst_point``
     - batch 2, about 4 us into its readout
     - 117.43 us
     - 92.79 us
     - 205 rows of batch 4 (28.5 us), then 128 updates (51.1 and 26.4 us)
   * - ``resume_behind_queued_batch``
     - batch 1, 15 us before its last bag is in the FIFO
     - 137.47 us
     - 112.63 us
     - as above, one readout later
   * - ``resume_after_retrain``
     - batch 1, early in its readout
     - 92.62 us
     - 80.87 us
     - 128 updates after the drop of batch 4
   * - ``credit_retrain_fifo_full``
     - none, record FIFO full
     - 87.21 us
     - 87.20 us
     - not traced

``resume_worst_point`` passes with two write buffers, 7.21 us inside the
limit, and ``resume_behind_queued_batch`` is a listed miss. The figures of
``resume_after_retrain`` in earlier commits were 101.95 us at 4349fe4,
103.21 us at 3fdf976 with the narrow eye search, where LINK_UP moved from
1.23 to 19.58 us but the first read hardly did, and 92.62 us at d2fd1e3
with two entries a vector FIFO word. A fourth bag-state copy, tried with
17 cycles a bag, resumed that case in 57.45 us but moved the worst point
one batch deeper, and it is not in the design.

The testbench times every retrain of every short case, and only the three
cases above check the limit. An SDRAM or board reset is not held to it.

.. list-table:: Resume times in the short cases at commits 0709456 and d2fd1e3
   :header-rows: 1

   * - Case
     - Cause of the retrain
     - 0709456
     - d2fd1e3
   * - ``resume_after_retrain``
     - ASIC retrain, bag-state chain
     - 103.21 us
     - 92.62 us
   * - ``credit_retrain_fifo_full``
     - link loss, record FIFO full
     - 100.59 us
     - 87.21 us
   * - ``link_loss_in_long_walk``
     - link loss during a long walk
     - 89.11 us
     - 87.69 us
   * - ``crc_error_credit``
     - header error
     - 25.66 us
     - 25.66 us
   * - ``first_cycle_after_reset``
     - receive reset, core reset, SDRAM reset
     - 49.09, 64.48 and 199.77 us
     - 49.09, 64.50 and 199.78 us
   * - ``sdram_reset_during_update``
     - SDRAM reset
     - 258.55 us
     - 258.55 us
   * - ``board_reset_idle``
     - board reset
     - 187.39 us
     - 187.39 us

Accumulators
~~~~~~~~~~~~

The largest bag magnitude is 4096 x 128 x 255 x 255 = 34,091,827,200, below
2^35 = 34,359,738,368, so a 36-bit two's complement accumulator never
overflows, and the bf16 exponent stays below 127 + 35.

Resources
~~~~~~~~~

The LUT and EBR counts in the requirements' unit table are estimates. At
commit b405a67 synthesis gives the figures below (run 057), and a CCU2C is
counted as two LUT4 because it holds two.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requirements' estimate
     - Built
     - Device
   * - LUT4
     - 49,400
     - 43,895 plus 3,386 CCU2C, 50,667 counted
     - 83,640
   * - Flip-flops
     -
     - 47,436
     - 83,640
   * - EBR (DP16KD)
     - 150
     - 198
     - 208
   * - MULT18X18D
     - 80
     - 65
     - 156

The EBR count is above the estimate because, among other things, a bank needs
16 EBRs for two 4096 x 36 buffers (not 12), the update FIFO takes 9 (4096 x
34 bits in 4-bit slices) to hold the whole update credit, the return FIFOs
of 144-bit rows take eight, and the vector FIFO of 130-bit words takes four.
The multiplier count is below the estimate because each engine needs one
multiplier per lane (8 x 8) and the scatter one.
The board test modes, not yet built, add no block RAM and about 4,100
LUT4 (Board test modes, section Crossings and size).

The mean mode may grow the output unit by at most a tenth. ``make
unit-size`` synthesizes ``out_unit`` and everything under it alone, with the
whole-design settings (``read_slang`` and ``synth_ecp5 -nowidelut``). The
unit as first measured before the mode (commit 2e4ea74) had 5,248 LUT4 and
288 CCU2C, 5,248 + 2 x 288 = 5,824 LUT4, so the limit is 582 LUT4. Its 24
distributed RAMs (the framer's word queue) are left out of the base, and
each one the mode adds is charged 6 LUT4, because nextpnr packs it into two
slices and takes a third for its write port. The mode may add no EBR and no
multiplier, since a tenth of the unit's 4 EBR and 0 multipliers rounds to
none. Everything the mode adds counts against the limit wherever it sits,
so the segmenter's mode bit counts as well.

The unit grew without the mode before the mode's RTL started from commit
2ec1d82 (the FLUSH count and the LINK_UP flag of the receiver rules), to
5,255 LUT4 and 288 CCU2C, 5,831 counted. The growth is measured against
that base, so no other change is charged to the mode, and the limit stays
582. ``flow/unit_size.py --base`` prints the growth of a build against a
base report and fails on an added EBR or multiplier or above a tenth of
that base, which is 583 for this one, so the limit of 582 and the
segmenter's share are checked against the figures here.

.. list-table:: Mean mode as built (LUT4 + 2 x CCU2C)
   :header-rows: 1

   * - Piece
     - 2ec1d82
     - Built
     - Growth
   * - ``out_unit`` at 0affd6d, with the mode bit of the transmit header
       (``make unit-size``)
     - 5,255 + 2 x 288 = 5,831
     - 5,597 + 2 x 388 = 6,373
     - 542, and 6 for the 25th distributed RAM, 548
   * - ``out_unit`` at b405a67 (runs 056 and 057)
     - 5,255 + 2 x 288 = 5,831
     - 5,569 + 2 x 388 = 6,345
     - 514, and 6 for the 25th distributed RAM, 520
   * - of which ``out_core`` at 6eed81a (run 051)
     - 3,918
     - 4,044
     - 126
   * - of which ``out_framer`` at 6eed81a (run 051)
     - 1,631
     - 2,065
     - 434, the divider alone 213
   * - ``batch_segmenter`` at 6eed81a (run 051)
     - 1,308
     - 1,323
     - 15
   * - Mode
     -
     -
     - 548 + 15 = 563 of 582 at 0affd6d (535 at b405a67)

At 6eed81a the whole design grew by 572 LUT4 against 570 for the unit and the
segmenter, which agrees (run 051).

The figure moves with the mapping. Rewrites of the framer that change no
function have given between 520 and 586 LUT4 of growth (runs 051, 053 and
056), and an edit of the FIFO module that changes no logic of the unit gave
590 at f90d12c (run 055). The 19 LUT4 left at 0affd6d is inside that spread, so
``make unit-size`` must be run on every change that reaches the unit.

One divider is all the limit allows. The rated 72 M lookups/s needs 1.92
quotients a transmit cycle (Placement and rate), so two dividers in the
transmit domain or four in the core at 3.2 a core cycle. A second
transmit divider adds at least its own 213 LUT4, which takes the mode to
about 750 before its entry path into the framer, and four core dividers of
the smallest checked design come to 672 LUT4 in the dividers alone. The
mode is therefore built with one divider at 36.9 M lookups/s at most, and
the mean-mode rate is a listed miss. The candidates and their figures are
in run 058.

Protocol models
---------------

The update path and the dedup insert pipeline were model-checked in Murphi
before their RTL was written, and the pipeline model was redrawn for the
built bank later. ``make model`` builds the models with rumur, compiles the
generated C with ``gcc -O2 -mcx16`` and runs them, and it fails when a model
finds an error, misses a cover, or runs past five minutes.
``make -C formal mutants`` plants one known fault for each check and fails
unless every one is caught. It also runs one change that must pass, a link
queue threshold of 10 (see below).

``make model`` also runs the replay model of numbered UPDATE frames,
described in Numbered update frames.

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
but leaves the link up, as the built receiver does for a CRC error. The
retrain that usually follows a header error behaves as the modelled link
loss. The model writes a marker and its OPEN in one step and lets a batch
dropped before close pass through the scatter. The built design changed both
during integration (see Updates and markers, and Drops), and the CREDIT
status bit was added then too. The first lookup of each batch is row 0 and
update ``u`` writes row ``u - 1``. A good UPDATE frame enters the update
FIFO in the same step, so the model's flush waits for every update the
receiver accepted. The built flush matches this by counting the updates
still in the receiver's staging (see Flags of the SDRAM domain).

The pipeline model (``formal/insert_pipeline.m``) runs the five stages
described in Dedup insert pipeline cycle by cycle. The read of stage 1 sees
every write that landed before its cycle, and a way written in the cycle of
the read comes back undefined. Stage 3 patches in the last three writes, the
newest winning, and stage 4 takes the way of the insert ahead from the
bypass register and the follow flag loaded a cycle early, as the built bank
does. In every cycle the model asserts that the follow flag equals the group
compare of stages 3 and 4 and that the bypass register equals the stage 5
write flag, group compare and way. The model writes out the probe term that
the bank gets from the empty way vector. It leaves out the kept halves of
the hit and full summaries and the next group taken from a stage 3 register,
because they change no value. A full group sends the insert from stage 5
back into stage 1 while the input waits. Every write pushes its link into
the link queue, which has the built depth and threshold, and the reference
store takes or refuses the oldest link in every cycle. The model uses 2
groups of 2 ways, 4 keys that all hash to group 0 and 6 references per
batch. Two batches use the same buffer, the first one possibly stopped
during its scan. It checks one entry per key, every reference reachable
exactly once from its key's head, each key emitted once by the scan, an
empty table after every scan, that the compare never takes an undefined
word, that no two ways hit one key and that the link queue never overflows.
As a liveness property, every batch can reach the end of its scan.

The undefined word is Murphi's undefined value, and the read also flags it.
The compare asserts that a word it takes from the EBR carries no flag before
it reads the word, and rumur stops on any read of an undefined value as
well. A nondeterministic choice of the word would show a use only when some
value later broke another check, and it would multiply the states. Keys are
a scalarset, so states that differ only by a renaming of keys are explored
once.

Six references cannot fill the link queue up to its threshold, so
``make model`` also runs a copy with one key and 17 references
(``insert_pipeline_queue``). The depth and the threshold are the built
ones. An insert taken with at most 9 links queued has at most five inserts
ahead of it in the pipeline, so with its own link the queue holds at most
15. A threshold of 10 would still fit, filling all 16 entries, and
``make -C formal mutants`` runs it as an equivalent change. A threshold of
11 overflows once 17 references are in the batch, which is why the copy has
17. One key is enough, because a key only decides whether an insert probes,
and a probe pushes no link and keeps the input out for a cycle, which can
only lower the count.

The pipeline model leaves out the buffer bit. The pipeline holds the
inserts of one buffer at a time, because a close waits for its buffer's
stages and the link queue to empty, so the other buffer shows only in the
buffer bit of the forwarding compares. It also leaves out the two halves of
the key compare (taken as one compare), the occupancy words and their
summary (one bit per group), the init sweep and the drop before close. The
scan is taken as one entry per step, without its cycles, its EBR reads or
the request FIFO. It never meets an insert, because the bank refuses
inserts to the buffer it scans. The two write registers age out before the
modelled scan starts, while the built close does not wait for them, which
changes nothing because the scan lasts longer than their two cycles. With
one key the queue copy never probes, and with 6 references the main model
never reaches the threshold, so a probe in a cycle in which the queue also
refuses the input is in neither run.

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
     - 1,424,930
     - 3,999,198
     - 53 s
   * - insert_pipeline_queue
     - 83,404
     - 270,682
     - 3 s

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
     - Bit 0 of the CREDIT status byte tells the ASIC that the receive link
       is down, and LINK_UP names the last OPEN the receiver passed on.
     - ``sdram_reset_open_in_flight``
   * - SDRAM reset with batch 0 fully returned and batch 1 dropped while
       open. The scatter took batch 1's END while still on batch 0.
     - The scatter reads a channel only while it waits for that channel's
       END of the batch in scatter.
     - ``sdram_reset_two_batches``

The model also forced these rules, each written into the model first and
then shown to matter by removing it: the core counts the ENDs an SDRAM reset
cleared as returned, the flush waits for the record and update FIFOs to
empty before markers are cleared, a CLOSE with no open batch is passed to
the segmenter, forwarding covers the previous write as well as the write in
W, and the forwarding register holds through a stall. Those last two came
from the plan's three-stage pipeline, and the built bank has no stall. In
the model of the built bank, the planted faults show that each of these is
needed: forwarding from every one of the three writes, the newest of them
winning, the bypass in stage 4 with its follow flag compared at the right
stage, its probe term and the current way of the insert ahead, no insert
taken in a probe cycle, and a close that waits for the link queue to empty.
That model found no fault in the built bank. The built receiver discards a
CLOSE with no open batch instead of passing it on, because the LINK_UP frame
now tells the ASIC which OPEN was the last one passed on. The built core
does not count cleared ENDs. The top level answers the scatter with dropped
ENDs while the link is held down, which has the same effect.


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
     - ``zipf_dup4``, ``one_row``, dedup_bank unit testbench
   * - Accumulator forwarding
     - reduction array testbench
     - ``one_bag``, ``same_bag_1_2``
   * - One-cycle list walk
     - scatter testbench, out-of-context timing of the scatter and the
       reference store
     - ``one_row_full``
   * - Row supply and list switch
     - scatter testbench: one-reference lists in the orders of the example
       and on one channel's two registers alone, same-bag references across
       a switch, holds in mid-list, a drop with both registers of every
       channel full and a row cut in the middle
     - ``one_ref_lists_back_to_back``, ``same_bag_across_switch``,
       ``drop_after_close_full_registers``, ``rated_mix``,
       ``zipf_dup16_full``, ``batch256``
   * - Readout in free walk cycles
     - reduction array testbench (reads only on a free port), output unit
       testbench (one ``rd_urgent`` a read, BAG frames back to back with the
       walk always busy, at most one idle word per CREDIT frame)
     - ``readout_under_full_walk``, ``one_row_full``, ``one_bag_full``
   * - Resets during a walk
     -
     - ``sdram_reset_mid_walk``, ``core_reset_mid_walk``,
       ``core_reset_mid_traffic``
   * - Update order
     - update path model
     - ``update_then_read``, ``skewed_updates``
   * - Credit
     - update path model, receiver testbench (record queue overrun)
     - ``crc_error_credit``, ``tiny_batches_credit``,
       ``credit_retrain_fifo_full``, ``update_header_error_idle``,
       ``record_queue_overrun``, ``record_queue_rx_reset``,
       ``record_queue_core_reset``
   * - Drops and flush
     - update path model, insert model
     - ``drop_after_close_sdram_reset``, ``sdram_reset_open_batch``,
       ``sdram_reset_two_batches``, ``sdram_reset_open_in_flight``,
       ``tx_reset_mid_batch``, ``bag_out_of_range``, ``lost_open_close``
   * - Hard SDRAM reset
     - SDRAM device model (tRAS max at every edge, clock enable low inside a
       burst or with a bank open, write bursts cut short or run on)
     - ``board_reset_mid_traffic``, ``board_reset_idle``,
       ``sdram_lock_loss_open_pages`` (SDRAM PLL lock lost during read
       bursts), ``core_lock_loss_survivors`` (SDRAM PLL lock lost with the
       pages closed, core PLL lock lost with a batch in flight)
   * - Numbering of UPDATE frames
     - replay model, receive link testbench (order, drops, OPEN number,
       header number, flush wait, void headers of slots past the device),
       update pool testbench (write count, void headers, discards, stream
       cut), output unit testbench (CREDIT fields, LINK_UP
       bit 17, FLUSH sent)
     - the cases listed in Numbered update frames (Top-level cases).
       ``update_flush_renumber`` and ``update_flush_frame_corrupt`` cut the
       update stream with a receive reset.
   * - Three-deep bag state
     -
     - ``oor_late_bags``
   * - Register writes against resets
     - SDRAM reset control testbench (the soft request withdrawn and a
       board reset in every cycle of a soft reset, against a model of the
       stop and the discard), joint-reset crossing testbench (events in
       flight at a reset, a request released with its reset)
     - none yet. The stimuli needed are in the interface document
       (Collisions by resource): CONTROL[1] cleared before the domain
       reset, CONTROL[0] with CONTROL[1], CONTROL[8] with and without
       CONTROL[2], and a receive reset with frames and header errors on the
       link.
   * - Resets alone
     -
     - ``rx_reset_mid_traffic``, ``core_reset_mid_traffic``, ``drop_after_close_sdram_reset``, ``tx_reset_mid_batch``,
       ``qspi_abort``, each mid-traffic and with an access in the first cycle
       after release
   * - Clock drift
     -
     - ``rx_drift``
   * - Receive lane training
     - model unit tests of the search
     - ``lane_search_after_reset``, ``lane_narrow_retrain``,
       ``lane_eye_too_narrow``, ``lane_training_disabled``, and every other
       case, because no single tap count samples all the lanes of the ASIC
       model
   * - Rates
     -
     - ``rated_mix``, ``all_distinct_full``, ``batch256``, ``one_row_full``,
       ``one_bag_full``, ``zipf_dup16_full``
   * - Arithmetic
     - output unit testbench (bf16 rounding against its own reference,
       which is checked on fixed values), bf16 unit tests of the model
     - every case, whose bags are compared exactly with the model
   * - Mean-pooling quotient
     - model tests against the rational mean over every count,
       ``make divider-study`` for the prototypes (outside CI), the
       mean divider's unit testbench with its vectors from the model, and
       the output unit testbench's ties with one dropped bit
     - mean-mode cases with ties, flagged and empty bags, a mode change at
       OPEN, in readout and after a core reset, and full-length mean cases.
       ``mean_dropped_bits`` holds ties on an even mantissa that one set bit
       below ``D`` must round up, at every dropped place for leading ones
       23 to 26 (each value of the last shift) and at each field place and
       both ends of the bit 29 range for 27 to 33

The rate cases have the shapes of the table in the section on core sizes.
``one_bag_full`` alternates batches of one bag with batches of 256 bags
that put every lookup in one of them, and ``zipf_dup16_full`` has 16
batches of 4096 lookups with 256 distinct rows each. Every rate case
checks the bags exactly, compares LAST_BATCH_ROWS with the model and gives
the rate in the steady state, after the SDRAM power-up and one batch.

CI (``make ci``) lints, runs the model's unit tests, checks that the
committed cases match the generator, runs the unit testbenches and the short
top-level cases (stalls, CRC errors, link loss, each reset alone, drifting
receive clock), synthesises the design, packs it for the device, checks the
pins and the tristate pad enables of the netlist, checks the planted faults
and runs the hold check and the crossing check on their probe designs. The full run (``make full``) adds the full-length Verilator
runs at the stated rates, line coverage of at least 90%, place and route on
four seeds with the hold check on each, the gate-level smoke test, the four-state Icarus run and the
bitstream. ``make model`` runs the Murphi models and is not part of CI.
