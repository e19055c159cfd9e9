Clocks and resets
=================

fulton-emb has two clock sources. The 25 MHz board oscillator feeds three
PLLs, which make the core, SDRAM and transmit clocks. The ASIC's forwarded
clock on the receive link makes the receive clocks, so the receive domain
runs only while the ASIC drives it. The QSPI clock comes from the board
controller and runs only during an access. Every clock is built in
``clock_reset``, except ``qspi_sck``, which goes straight from its pad to the
register file.

Each domain has its own reset synchronizer. The board reset, a PLL losing
lock and the soft-reset bits of CONTROL all enter those synchronizers, and a
reset of one domain is turned into a service flush by the core. How a flush
runs, and what a reset of each domain alone does to the traffic, is in the
specification (sections Resets and Service flush).


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Phase
     - Buffer
     - Domain contents
   * - ``clk_osc``
     - oscillator on ball R7 (PCLKT6_0)
     - 25 MHz
     - reference
     - primary clock input
     - the three PLLs only
   * - ``clk_core``
     - PLL A CLKOP, lower-right corner
     - 90.000 MHz
     - 0
     - global
     - segmenter, dedup banks, reference store, scatter, reduction array,
       output core, register file, core sides of every crossing
   * - ``clk_sdram``
     - PLL B CLKOP, placed by nextpnr
     - 133.333 MHz
     - 0
     - global
     - four SDRAM channels with their command and write-data registers,
       update pool, SDRAM reset control, flush flags, SDRAM sides of the
       request, return and update FIFOs
   * - ``clk_sdram_capture``
     - PLL B CLKOS
     - 133.333 MHz
     - 1.25 ns after ``clk_sdram``
     - global
     - the IDDRX1F of every DQ pin, nothing else
   * - ``clk_rx_edge``
     - ``rx_clk`` on ball P27 (PCLKT2_0), ECLKSYNCB
     - 300 MHz
     - centred in the data eye by the ASIC
     - edge clock, bank 2 index 0
     - ECLK of the eight IDDRX2F and the CLKDIVF
   * - ``clk_rx``
     - CLKDIVF /2 of ``clk_rx_edge``
     - 150 MHz
     - aligned to ``clk_rx_edge``
     - global
     - receive lanes, aligner, parser, credit, update staging, write sides
       of the record, update and error FIFOs
   * - ``clk_tx_edge``
     - PLL C CLKOP, lower-left corner, ECLKBRIDGECS, ECLKSYNCB
     - 300 MHz
     - 0
     - edge clock, bank 3 index 1
     - ECLK of the twelve data ODDRX2F, the ``tx_clk`` ODDRX2F and the CLKDIVF
   * - ``clk_tx``
     - CLKDIVF /2 of ``clk_tx_edge``
     - 150 MHz
     - aligned to ``clk_tx_edge``
     - global
     - framer, transmit PHY, read side of the vector FIFO
   * - ``qspi_sck``
     - ball P5 (PCLKT6_1)
     - up to 25 MHz, only during an access
     - mode 0
     - global
     - QSPI slave shift, command and answer logic

The three PLLs share the oscillator on a primary clock.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - Output divider
     - VCO
     - CPHASE
   * - A (core)
     - 5
     - 18
     - CLKOP 8
     - 720 MHz
     - CLKOP 7
   * - B (SDRAM)
     - 3
     - 16
     - CLKOP 6, CLKOS 6
     - 800 MHz
     - CLKOP 5, CLKOS 6
   * - C (transmit)
     - 1
     - 12
     - CLKOP 2
     - 600 MHz
     - CLKOP 1

A PLL output lies ``CPHASE - (DIV - 1)`` VCO periods after the zero phase,
so every CLKOP above has phase 0 and CLKOS of PLL B is one 1.25 ns step
late. Each PLL feeds back from its own CLKOP, and the placer is left to put
PLL B anywhere. PLL A and PLL C are fixed by BEL attributes in
``clock_reset``. PLL C sits in the lower-left corner and reaches the right
side through the edge-clock bridge, because the right side has one clock
divider per edge-clock index and index 0 belongs to the receive clock.

``make pack`` on the RTL of commit 0795aa2 puts ``clk_tx_edge`` on bank 3
ECLK1 and ``clk_rx_edge`` on bank 2 ECLK0, and promotes ``clk_core``,
``clk_sdram``, ``clk_sdram_capture``, ``clk_rx``, ``clk_tx`` and
``qspi_sck`` to the global network, six of the 56 DCCA:

.. code-block:: text

   Info: Promoted 'clk_tx_edge' to bank 3 ECLK1.
   Info: Promoted 'clk_rx_edge' to bank 2 ECLK0.
   Info:     promoting clock net clk_core to global network
   Info:                 DCCA:       6/     56    10%

The receive lanes and the framer run on the CLKDIVF output net itself, so
each gearing cell sees its own divided clock at the port and not a second
clock of the same frequency.

Clocks at the pins
~~~~~~~~~~~~~~~~~~

The SDRAM clock pins carry ``clk_sdram`` inverted through an ODDRX1F, so a
device samples command, address and write data half a period (3.75 ns) after
we launch them. Read data is caught on ``clk_sdram_capture`` and taken into
``clk_sdram`` on the next edge, which leaves 7.5 - 1.25 = 6.25 ns for that
path. ``tx_clk`` is a 300 MHz clock driven by its own ODDRX2F on
``clk_tx_edge``. It is edge-aligned with the data, so the ASIC shifts it by
half a bit (0.83 ns) to sample in the middle of the eye. The receive link is
the other way round. The ASIC centres ``rx_clk`` in the eye, and each lane
has a DELAYF that the eye search of each training sets to the middle of
that lane's eye (specification, section Lane training). The margins of
each pin are in the I/O timing budgets (sections Receive link, Transmit
link, SDRAM channels and QSPI port).

The QSPI slave samples on the rising edge of ``qspi_sck`` and drives on the
falling edge. ``qspi_cs_n`` high clears the access state asynchronously, so
the slave needs no clock between accesses.


Resets
------

Every synchronizer is a ``cdc_reset_sync``, which asserts asynchronously and
releases after three flip-flops of its own clock. Its last flip-flop holds
the reset active high, the polarity of the LSR pin, and a synchronizer with
several far-apart loads has one last flip-flop per load group, all released
in the same cycle. The inputs are ANDed in ``clock_reset`` as shown below.

.. list-table:: Reset nets
   :header-rows: 1

   * - Net
     - Clock
     - Asserted by
     - Resets
   * - ``rst_core_hard_n``
     - ``clk_core``
     - ``reset_n`` low, PLL A unlocked
     - core ends of the event pulses, error FIFO, lost-update and
       write-count crossings, of the handshakes that carry
       UPDATE_SEQ_EXPECTED with RX_EYE and TABLE_SUSPECT, link and lock
       status synchronizers, LAST_BATCH_ROWS
   * - ``rst_core_n``
     - ``clk_core``
     - as above, or CONTROL[0]
     - segmenter, banks, reference store, scatter, reduction array, output
       core, register file with counters and error log, core ends of the
       record, request, return and vector FIFOs
   * - ``rst_sdram_lock_n``
     - ``clk_sdram``
     - PLL B unlocked
     - SDRAM reset control, the synchronizers of CONTROL[1] and of the
       TABLE_SUSPECT clear, TABLE_SUSPECT's handshake and the SDRAM end of
       the lost-update crossing
   * - ``board_reset_sdram`` (active high)
     - ``clk_sdram``
     - ``reset_n`` low, PLL B unlocked
     - no reset pin. It is the board reset level of the SDRAM reset
       control, which closes the channels before it resets the domain
   * - ``rst_sdram_n``, ``rst_sdram_pool_n``, ``rst_sdram_channel_n[3:0]``
     - ``clk_sdram``
     - PLL B unlocked, or the SDRAM reset control once a soft reset has
       stopped the channels and let the pool discard, or once a board
       reset has closed the channels
     - SDRAM channels, update pool, flush flags, UPDATES_WRITTEN counts,
       SDRAM ends of the request, return and update FIFOs (six copies of one
       synchronizer)
   * - ``rst_rx_n``, ``rst_rx_link_n``
     - ``clk_rx``
     - ``reset_n`` low, CONTROL[2]
     - link receiver with its credit and update staging
       (``rst_rx_link_n``), receive ends of the record, update and error
       FIFOs and of the credit handshake (``rst_rx_n``)
   * - ``rst_tx_n``
     - ``clk_tx``
     - ``reset_n`` low, PLL C unlocked, CONTROL[3]
     - framer and read side of the vector FIFO. The gearing cells of the
       transmit PHY take no reset, and the framer drives zero bytes into
       them while it is reset.

A few more synchronizers sit inside units and take a combination of these
nets.

.. list-table:: Local synchronizers
   :header-rows: 1

   * - Where
     - Clock
     - Input
     - Resets
   * - every ``cdc_async_fifo``
     - each side's own
     - both sides' resets ANDed
     - both pointers, so neither side moves while the other is in reset
   * - ``cdc_pulse`` of the retrain request, the receive events and the
       lost updates
     - each side's own
     - both sides' resets ANDed
     - both event counts, so a reset of one side replays no event and
       loses only those still in the synchronizer
   * - ``out_unit``, core side
     - ``clk_core``
     - ``rst_core_n`` and ``rst_tx_n``
     - transmit-up synchronizer and frame-count pulse source
   * - ``out_unit``, transmit side
     - ``clk_tx``
     - ``rst_core_n`` and ``rst_tx_n``
     - frame queue count
   * - ``out_unit``, confirmation
     - ``clk_tx``
     - ``rst_core_n``
     - source of the sent-frame confirmation pulses, the framer's flag for
       bit 17 of LINK_UP
   * - top level, receive link state for LINK_UP bit 17
     - ``clk_tx``
     - ``rst_core_n``
     - the framer's own copy of ``rx_up`` for that flag, so a receive
       retrain during a transmit reset is still seen. LINK_UP itself and the
       CREDIT status bit take the link state from the credit word.
   * - ``reg_qspi``
     - ``qspi_sck``
     - ``rst_core_n``
     - request and commit toggles, core-ready flag

Soft resets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - CONTROL bit
     - Domain
     - Held for
     - Path
   * - [0]
     - core
     - 16 core cycles (178 ns), self-clearing
     - counter with no reset of its own, so the reset it raises cannot cut
       its own pulse short
   * - [1]
     - SDRAM
     - while the bit is 1, and at least 4 SDRAM cycles once the stop has
       begun
     - synchronized into ``clk_sdram``, then the SDRAM reset control:
       stop every channel at a command boundary (at least 8 cycles), let the
       pool discard its queues, then reset the domain
   * - [2]
     - receive
     - while the bit is 1
     - straight into the receive synchronizer
   * - [3]
     - transmit
     - while the bit is 1
     - straight into the transmit synchronizer

The stop of an SDRAM soft reset drops the reads queued in the channels, so
once it has begun the SDRAM reset control finishes the reset even if
CONTROL[1] is cleared meanwhile. The domain is then held for its shortest
reset, one cycle from the controller and three in the synchronizer. The
flag that shows the core the domain reset is then high for five SDRAM
cycles (37.5 ns, more than three core cycles), so the core still runs its
service flush.

The retrain request (CONTROL[8]) is not a reset. It is a seven-cycle pulse
that crosses to the receiver and takes the link down. Its event crossing
holds both sides in reset while either the core or the receive domain is,
so a reset on one side cannot replay requests made before it. A request
still in the synchronizer at such a reset is lost (section Events in flight
at a reset).

Power-up
~~~~~~~~

Every flip-flop starts at its configuration value, and every output is at a
defined level from then on (the pin states in reset are in the interface
document, section Ports). The order after configuration is as follows.

1. The PLLs lock. Until a PLL locks, its domains stay in reset whatever
   ``reset_n`` does.
2. With ``reset_n`` high, each domain leaves reset three cycles of its own
   clock after its last input rises: 33 ns for the core, 22.5 ns for the
   SDRAM domain, 20 ns for the receive and transmit domains. The receive
   domain needs the forwarded clock, so it stays in reset until the ASIC
   drives ``rx_clk``. The domains are independent, and no order among them
   is assumed.
3. The core leaves reset into a service flush, as after every core reset.
   Nothing is in flight, so it ends within microseconds, and its FLUSH
   (reason 8) goes out once the transmit link is up.
4. Each SDRAM channel raises CKE in its first cycle out of reset and sends
   NOP for 26,667 cycles (200 us), then precharges all banks, gives two
   refreshes and loads the mode register. STATUS[2] rises when all four are
   done.
5. The transmitter sends at least 1024 training words (13.7 us) after its
   reset, and the receiver locks 64 words after its bit-slip search. The
   transmitter sends LINK_UP when both links are up.

For example, in the ``smoke`` case at commit 0795aa2 (``reset_n`` released
at 1 us, PLL lock after 5 us in the model) the ASIC sees LINK_UP at 18.89 us
and the power-up FLUSH at 18.98 us, while no row can be read until the SDRAM
channels finish their 200 us wait. The reads of an early batch wait in the
request FIFOs meanwhile.

What the host sees
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Register port
     - Registers afterwards
     - STATUS during and after
   * - board or PLL A lock
     - status 0x5 while the core is in reset
     - every register at its reset value, LAST_BATCH_ROWS 0, descriptors
       disabled. UPDATES_WRITTEN is 0 after a board reset and kept after a
       PLL A unlock.
     - [3] follows PLL A, [6] set during the flush, and after a board reset
       [2] clear until the SDRAM is initialised again
   * - core soft reset
     - status 0x5 for the 16 cycles and the synchronizer
     - as above, except that LAST_BATCH_ROWS and UPDATES_WRITTEN keep their
       values
     - [6] set during the flush, [0] clear until the link trains again
   * - SDRAM soft reset
     - normal
     - UPDATES_LOST counts the discarded updates, UPDATES_WRITTEN 0
     - [2] clear for the 200 us initialisation, [6] and [0] as above
   * - PLL B lock
     - normal
     - UPDATES_WRITTEN 0, no UPDATES_LOST count because the hard reset
       cannot wait for the pool
     - [4] follows the lock, [2] clear until initialised again
   * - receive soft reset
     - normal
     - counters go on
     - [0] clear, [6] set during the flush
   * - transmit soft reset or PLL C lock
     - normal
     - a TX_RESET entry in the error log for each batch reported again
     - [1] clear until the transmitter trains again, [5] follows PLL C
   * - QSPI (CS_N high early)
     - the access is abandoned
     - unchanged
     - unchanged

Special cases
~~~~~~~~~~~~~

A receive reset writes no LINK_LOSS entry and does not count in RETRAINS,
because the reset clears the receiver's link state instead of taking the
link down. IRQ_STATUS[2] is still set. The drops it causes are logged by the
segmenter with reason RX_RESET. The short case ``rx_reset_idle_log`` reads
these registers after a receive reset with nothing in flight.

``reset_n`` has no filter and asserts every synchronizer asynchronously, so
a glitch on it resets the whole device, including a hard SDRAM reset. The
SDRAM domain takes it through a reset synchronizer and then a level
synchronizer into ``board_reset_sdram``, whose level lasts at least the three
release cycles. That is enough, because
the SDRAM reset control always finishes a close it has started and then
resets the domain. The ``clock_reset`` unit testbench sweeps a 1 ns glitch
across a ``clk_sdram`` period, and the ``sdram_reset_ctrl`` one gives the
controller board reset levels of one to six cycles.

The QSPI slave leaves reset only on SCK edges. After a core reset the first
three rising edges of the next access release it (the two command nibbles
and the first address nibble), and it is ready from the fourth, well before
the access is handed to the core, so that access is answered normally.
The core reset keeps the slave's ready flag low for at least four SCK edges,
so a reset that begins once an access has seen the flag high is always
caught on a rising edge of that access. The slave then marks the access as
cut until ``qspi_cs_n`` rises. A cut access sends no request and no commit
and is answered 0x5, even when its request had reached the core before the
reset. No new crossing is involved, because the mark is taken from the
ready flag in the SCK domain.

A board reset closes the SDRAM channels before their domain reset: the burst
in progress finishes, PRECHARGE ALL closes every bank and CKE stays high until
then, within 40 ``clk_sdram`` cycles of ``reset_n`` falling. A loss of the PLL
B lock leaves no clock for that, so each channel reports the cut after relock
in TABLE_SUSPECT, STATUS[9] and an SDRAM_CUT log entry (specification, section
Hard SDRAM reset). The short case ``board_reset_mid_traffic`` covers the board
reset. ``sdram_lock_loss_open_pages`` drops the PLL B lock during read bursts,
and ``core_lock_loss_survivors`` drops it with the pages closed and also drops
the PLL A lock with a batch in flight.

``LAST_BATCH_ROWS`` sits on ``rst_core_hard_n`` and so survives a core soft
reset, as the interface document (section Registers) states. No short case
reads it straight after a core soft reset.


Words in flight at a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``cdc_handshake`` copies a held word to the destination when its request
toggle changes. In its plain form each side takes only its own reset, so a
source reset clears the held word and toggles the request back, and the
destination copies that zero word as a new value. A short source reset can
also reload the word while the destination still copies it. Two crossings
must not see either, and take the handshake with ``RESET_GUARD``:

* The credit word (receive to transmit). It carries the receive link state
  with the numbers, so a zero word or a mix of two words could give a CREDIT
  with the link up and numbers the receiver never had.
* The freed and written counts (SDRAM to receive). The receiver's credit
  logic samples them every cycle, and its write count never moves back, so
  a garbled count would stay until the next flush.

With ``RESET_GUARD`` each side keeps a flag that its own reset sets and its
first cycle after the reset clears, and the other side sees that flag
through a two-flop synchronizer. The held word and the acknowledge take no
source reset, and the source loads a word only from a flop that a reset can
clear but never set, so a copy in flight always finishes on a stable word.
While the destination sees the source in reset it copies nothing and only
follows the request, and while the source sees the destination in reset it
loads nothing. The credit word also sets ``CLEAR_ON_SOURCE_RESET``. Its
transmit copy is then cleared to zero in one transmit edge, with the link
down, within four transmit cycles of a receive reset, and it takes the
first word the receiver posts after the reset. The framer is never left
with a word cleared by an asynchronous reset between its edges. The freed
counts are kept through an SDRAM reset, and the receiver takes the cleared
counts once the SDRAM domain is out of reset. Neither guard holds the other
side in reset.

The other handshakes are plain, because the zero word a source reset posts
only reaches a register, and it is the value the source holds after that
reset or is replaced by it within a round trip of the release.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Source reset
     - What the zero word shows
   * - ``delay_to_rx``
     - core
     - RX_DELAY 0 and RX_TRAIN at its reset value (the word crosses
       flipped against it), as the register file holds after a core reset.
       The receiver reads them only 32 cycles into a training.
   * - ``sequence_to_core``
     - receive
     - UPDATE_SEQ_EXPECTED 0 and RX_EYE 0 while the receive domain is in
       reset. The receiver's own word, with the restart bit set, follows
       within a round trip of its release.
   * - ``suspect_to_core``
     - SDRAM PLL lock
     - TABLE_SUSPECT 0, its reset value. A cut is reported after relock.
   * - ``g_written[3:0]``
     - SDRAM channel
     - UPDATES_WRITTEN 0, as after every SDRAM reset.

A plain handshake whose source is reset while a copy is in flight can still
give the destination a mix of the last word and zero for one round trip
(about ten destination cycles). Only a register read in that window can see
it, and the next word replaces it. A destination reset alone is harmless in
every handshake, because whatever reads the copy is reset with it.

The ``cdc`` unit testbench resets the two sides of a guarded handshake apart
at random lengths and phases, at three clock ratios, and checks that the
kept copy only ever holds words that were sent, in order, and that the
cleared copy reads zero while the source is in reset and never otherwise.
The plain handshake fails the first check.


Events in flight at a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three kinds of event cross in a ``cdc_pulse`` with ``JOINT_RESET``, whose
two sides are reset together when either domain is: the receive events
(receive to core), the retrain request (core to receive) and the discarded
updates (SDRAM to core). An event is lost when the reset comes before the
destination has passed it on. The outcomes that the host sees are in the
interface document (section Collisions by resource, Registers).

A receive event is lost if the reset comes less than 62 ns after the
receiver's event flop rose. The path is the source count, one receive
cycle after the event flop, the two synchronizer flops and the pulse flop
of the core side, and the counter in the register file. The first
synchronizer flop can wait a whole core cycle for the count, so the event
reaches its counter within one receive and four core cycles (51.1 ns), and a
synchronizer flop that resolves late adds one core cycle. The events of the
last ten receive cycles are therefore at risk. On the link a frame takes at
least three words (six receive cycles) and a header that fails its check
two words, an update takes 19 cycles to leave staging, and the link cannot
go down twice without training in between. The maxima per count in the
interface document follow from these spacings. A board reset and a core PLL
lock loss also reset the counters, so only a receive reset loses counted
events that the host can miss.

The discarded updates take the same path from the SDRAM domain, one SDRAM
cycle and up to five core cycles, 63 ns. The pool discards one update every
two SDRAM cycles (15 ns), so up to 5 discards can be lost. Only a loss of
the SDRAM PLL lock during the discard of a soft reset can do that, because
the crossing's SDRAM side takes the lock reset alone.

The retrain request counts in the core from the cycle after the write and
reaches the receiver's parser through three receive flops and its own
input flop, within 60 ns of the write. Only a board reset, a core PLL lock
loss or CONTROL[2] in the same write can come in that time. When the write
that carries CONTROL[8] clears CONTROL[2], the receive synchronizer lets go
in the second or third receive cycle (13 to 20 ns), between the first and
second core edges after the write, and the crossing's core side three core
edges later. Cycles 5 to 7 of the request are then counted, and one or two
of them if a synchronizer flop resolves late.

The ``cdc_joint`` unit testbench runs these paths in zero-delay simulation
(commit 14aeb92). Over 50 phases of the two clocks and reset delays in
steps of 1 ns, the longest delay from the event flop to a reset that lost
the event was 48 ns for a receive event and 51 ns for a discard, within
the four-core-cycle bounds of 51.1 and 51.9 ns, and no event was counted
twice. The request released with its receive reset passed three cycles at
every one of 200 phases. A crossing with one more output flop fails the
first check (59 ns), and a four-stage reset synchronizer fails the second
(one or two cycles). A synchronizer flop that resolves late cannot be
simulated, so the extra core cycle in the bounds above is not measured.
