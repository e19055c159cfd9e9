I/O timing budgets
==================

fulton-emb has four external interfaces with timing of their own: the
receive link from the ASIC, the transmit link back to it, the four SDRAM
channels and the QSPI register port. For each one we add up every delay and
uncertainty between the launching edge and the capturing register, in
picoseconds, and what is left of the capture window is the margin. A
positive margin means the budget closes.

All terms are worst case and add linearly, jitter included, so the margins
are pessimistic. Every figure carries its source.

* **data sheet**: a figure read from a cited data sheet.
* **routed**: a delay of our routed design. The SDRAM write paths are
  bound before routing and have the same delay on every seed. The other
  SDRAM figures are taken from the SDF of run 020, the other interfaces'
  from run 006 seed 1 (netlist of commit 8fa1819).
* **assumed**: everything else. The source column says where an assumed
  figure comes from when it is more than a guess, for example the vendor's
  technical note or the Project Trellis timing database.

.. list-table:: Summary
   :header-rows: 1

   * - Interface
     - Rate
     - Margin
     - Status
   * - Receive link, per-lane eye search (as built)
     - 8 x 600 Mb/s
     - +354 ps
     - closes on assumed figures
   * - Receive link, one static tap count (search disabled)
     - 8 x 600 Mb/s
     - -396 ps
     - does not close
   * - Transmit link
     - 12 x 600 Mb/s
     - +323 ps
     - closes on assumed figures
   * - SDRAM, worst of four channels
     - 133.33 MHz
     - +157 ps
     - closes on assumed figures
   * - QSPI port
     - 25 MHz
     - +2916 ps
     - closes on assumed figures

The SDRAM figure is the read capture with the devices' no-load hold time.
The output enable, whose path from its flip-flop to the pad's T input must
stay within 1270 ps, used to be the tighter term. The router chose these
paths itself until commit bf10191, and on the whole device they reached
1166 ps in run 032 and 1376 to 1399 ps, over the limit, on three seeds of
run 037. Since then the write paths are bound before routing (see Command,
address and write data) and route in at most 756 ps for the enable and
743 ps for the data on every seed, which leaves 514 ps on the enable.


Where the figures come from
---------------------------

nextpnr times the fabric side of every I/O cell but not the pads. In the SDF
of a routed ECP5 design the pad buffers have no delay, the pad reaches its
I/O logic in a fixed 50 ps (150 ps through the input delay line), the I/O
logic reaches the pad in a fixed 100 ps, and every global and edge clock
network has zero delay. So the routed figures we use are the fabric routes
into and out of the I/O cells, and the clock-to-out and setup of fabric
flip-flops (329 to 395 ps and 0 ps in nextpnr's -8 model).

Run 006 predates the SDF option of the flow, so we wrote the SDF of seed 1
from its routed result without placing or routing again (1 min 27 s, 92 MB,
same command as in Setup and hold checks, run 006 result).

The pad buffers and the I/O registers are taken from the Project Trellis
timing database for speed grade 8, which holds the cell delays of the
vendor's timing model. It records no drive strength or slew rate for the
LVCMOS33 figures, and it has nothing for the clock networks, so these
figures are marked assumed.

.. list-table:: I/O cell figures, Trellis speed grade 8 (assumed)
   :header-rows: 1

   * - Cell
     - Arc
     - ps
   * - LVCMOS33 output
     - PADDO to pad
     - 1819 to 2193
   * - LVCMOS33 output enable
     - PADDT to pad
     - 2113 to 2542
   * - LVCMOS33 input
     - pad to PADDI
     - 921 to 970
   * - LVDS output, input
     - PADDO to pad, pad to PADDI
     - 957 to 959, 437
   * - ODDRX1F
     - CLK to IOLDO
     - 739 to 743
   * - ODDRX2F
     - ECLK to IOLDO
     - 973 to 977
   * - IDDRX1F
     - DI setup, hold to CLK, CLK to RXDATA
     - 305, 197, 281
   * - IDDRX2F
     - DI setup, hold to ECLK
     - 284, 98

The SDRAM figures are from the Micron 256Mb x4, x8, x16 SDR SDRAM data
sheet, table Electrical Characteristics and Recommended AC Operating
Conditions, column -7E, which is the part the testbench models (two x16
devices per channel).

The ECP5 generic DDR figures are quoted from the ECP5 and ECP5-5G
High-Speed I/O Interface technical note, in its examples of input setup and
hold constraints and of clock-to-out constraints, which take them from the
family data sheet's External Switching Characteristics at an edge clock of
400 MHz. We could not read the data sheet's tables themselves, so we do not
know for certain that the quoted figures are those of the -8 grade, and we
mark them assumed until they are checked there.


Receive link
------------

The ASIC sends eight lanes at 600 Mb/s (unit interval 1667 ps) with a
300 MHz clock whose edges sit in the middle of each bit. The clock enters on
PCLKT2_0 and drives the edge clock through ECLKSYNCB. Each lane passes a
DELAYF and is deserialized 1:4 by an IDDRX2F, which samples on both edges of
the edge clock. Every training sets each DELAYF to the middle of its lane's
eye by a search on the training pattern (specification, section Lane
training), and nothing moves it while the link is up. With the search
disabled, all eight cells take the same tap count (RX_DELAY, 0 after
reset).

The clock reaches the IDDRX2F later than the data, by its insertion through
the input buffer, ECLKSYNCB and the edge clock tree. The delay line has to
add that much to the data, or the sample point moves away from the middle of
the bit. No data sheet figure for the insertion was found. nextpnr gives
250 ps from the pad to ECLKSYNCB and nothing after it, and the testbench
models no insertion at all. We assume the insertion minus the data path at
tap 0 lies between 0.8 and 2.0 ns, that is 32 to 80 taps of an assumed
25 ps step, well inside the 127 steps (about 3.2 ns) of the delay line.

The table gives one side of the eye, setup or hold. Both sides are the same
because the sample point is placed in the middle of the IDDRX2F's own setup
and hold (284 and 98 ps, split evenly). It compares three ways of setting
the delay: one count worked out from documents, one count measured on a
board and then used on every board, and the per-lane eye search that is
built.

.. list-table:: Receive link, one side of the eye (ps)
   :header-rows: 1

   * - Contribution
     - Static count from documents
     - Static count measured
     - Trained per lane
     - Source
   * - Half unit interval
     - 833
     - 833
     - 833
     - 600 Mb/s
   * - ASIC launch skew, clock to any lane
     - -150
     - -150
     - 0
     - assumed
   * - Board skew, clock pair to any lane pair
     - -50
     - -50
     - 0
     - assumed
   * - Drift of ASIC and board skew after training
     -
     -
     - -25
     - assumed
   * - Jitter of data not shared with the clock (ASIC output, channel ISI)
     - -75
     - -75
     - -75
     - assumed
   * - Duty-cycle distortion of the forwarded clock at the IDDRX2F
     - -50
     - -50
     - -50
     - assumed
   * - IDDRX2F setup and hold, 382 ps split evenly
     - -191
     - -191
     - -191
     - assumed (Trellis)
   * - Delay line quantisation, half of a 25 ps step
     - -13
     - -13
     - -13
     - assumed
   * - Clock insertion not matched by the tap count
     - -600
     - -165
     - -25
     - assumed
   * - Temperature and voltage drift of the insertion against the delay line
     - -100
     - -100
     - -100
     - assumed
   * - **Margin left**
     - **-396**
     - **+39**
     - **+354**
     -

The unmatched insertion is the term that decides. Worked out from documents,
the count can only aim at the middle of the assumed 0.8 to 2.0 ns, so it may
be 600 ps off. A count measured on one board removes that board's insertion
but not the spread from part to part (assumed 165 ps, half of a 22% process
spread on a 1.5 ns path, the half that the delay line does not track), and
it still has to cover every lane's ASIC and board skew. The trained count is
found per lane on the training pattern, so the insertion and both skews drop
out, and what is left is the resolution of the search and the drift since
the last training.

For comparison, the technical note gives 320 ps of setup and 320 ps of hold
at the pins for the centred receive with the factory-set delay (DEL_MODE
ECLK_CENTERED). Our own FPGA terms for a measured count add up to 519 ps a
side, so our part-to-part and drift figures may well be pessimistic. That
mode is not open to us, though. The lanes use DEL_MODE USER_DEFINED, the
Trellis database has no setting for the factory delay, and no document says
which tap count reproduces it.

We conclude that one static tap count does not close the receive budget. It
has no value that can be known before the boards exist, its reset value of
0 leaves the sample point about one insertion (0.5 to 1.2 of a bit) late,
and even a count measured on real boards keeps only 39 ps on our
assumptions. The per-lane search closes with 354 ps, which is why it is
built.

The testbench's ASIC model makes a wrong tap fail. Each lane lags the
clock by its own fraction of a bit (67 to 1542 ps, 0.04 to 0.93 of a bit),
every data edge moves by +320, -320 or 0 ps in turn, standing for the terms
that close the eye, and the forwarded clock arrives 1400 ps late for the
insertion, the middle of the assumed 0.8 to 2.0 ns. The DELAYF model steps
25 ps over 128 taps, the step this budget assumes. Every lane then has an
eye of 41 taps (1027 ps), close to the 1035 ps that the budget leaves, and
no single tap count lies inside all eight eyes, so RX_DELAY alone cannot
bring the link up. The reference model predicts every tap of the search
from the same figures (``model/lanes.py``), and the short cases check the
centres it finds.


Transmit link
-------------

Twelve lanes and the forwarded clock leave through ODDRX2F cells on the
transmit edge clock (index 1 of bank 3, through ECLKBRIDGECS and ECLKSYNCB).
The clock lane sends 1010, so its edges line up with the data transitions,
and the ASIC delays it by half a bit to sample in the middle. All thirteen
pins are in bank 3 on one edge clock, which is the arrangement the technical
note's aligned transmit figures describe. nextpnr gives 100 ps from every
ODDRX2F to its pad, so the routed design adds no skew between them.

.. list-table:: Transmit link, one side of the eye at the ASIC (ps)
   :header-rows: 1

   * - Contribution
     - ps
     - Source
   * - Half unit interval
     - 833
     - 600 Mb/s
   * - ODDRX2F output skew, data invalid before or after the clock edge
     - -160
     - assumed (technical note, GDDRX2_TX aligned)
   * - Clock to data phase at the pins, same cell and edge clock
     - 0
     - routed (100 ps for every ODDRX2F to pad)
   * - Board skew at the ASIC, clock pair to any lane pair
     - -50
     - assumed
   * - Transmit PLL jitter not shared across the receiver's half-bit delay
     - -50
     - assumed
   * - Error of the ASIC's half-bit clock delay
     - -100
     - assumed
   * - ASIC receiver setup (or hold)
     - -150
     - assumed
   * - **Margin left**
     - **+323**
     -

The 160 ps skew applies to both clock edges, so it covers the duty cycle of
our own output. The ASIC deskews whole bits on ALIGN, so only the sub-bit
skew of each lane enters here.


SDRAM channels
--------------

Each channel runs at 133.33 MHz (7.5 ns). Command and address leave through
ODDRX1F registers on the rising edge of ``clk_sdram``. The SDRAM clock pin is
``clk_sdram`` inverted through another ODDRX1F, so the devices sample half a
period (3750 ps) after we launch. Write data and its output enable come from
fabric flip-flops on ``clk_sdram``, one data and one release flip-flop per
pad. Each DQ pad is an instantiated I/O cell whose T input (high releases the
pad) is driven straight from its release flip-flop, which holds the inverse
of the drive. Written as a plain tristate, the pad got an inverter in front
of T from nextpnr, which cost a LUT and a second route. Before placement
``flow/pad_flops.py`` fixes both flip-flops to the free sites within five
tiles that have the fastest path to their sink in the routing graph, and
before routing ``flow/pad_routes.py`` binds those paths. Read data is
captured by an IDDRX1F on ``clk_sdram_capture``, the second PLL output, one
VCO step (1250 ps) after ``clk_sdram``, and is moved back to ``clk_sdram``
by a fabric flip-flop.

The I/O cell has output and tristate registers of its own (nextpnr packs
them from OFS1P3DX cells), but only one clock, and in the DQ cells that
clock is ``clk_sdram_capture`` for the read capture. Write data launched on
the capture phase would reach the devices 1250 ps late, which leaves
-175 ps of setup (the command setup below, less 1250 ps and 100 ps of phase
error between the PLL outputs). Launched on its falling edge it leaves
-1100 ps of hold. Capturing the read data on ``clk_sdram`` instead gives
-986 ps of setup on the rising edge and -2343 ps of hold (no load) on the
falling edge. So the DQ cells keep the capture, and the write flip-flops sit
beside them.

Where the sites are makes a large difference. Only some slices have a
direct wire to a given pad's T input (184 ps against 576 to 756 ps for the
others nearby), so the script searches the routing graph backwards from
each sink, adding pip delays, and takes the first free site. The four pads
of an I/O tile share the few fast wires into it, so the search skips every
wire that an earlier path already uses. It places all release flip-flops
before the data flip-flops, because the enable limit is the tighter one.
The five-tile limit only keeps the flip-flops beside their pads.

The path found for each flip-flop is kept in its ``PAD_ROUTE`` attribute,
and ``flow/pad_routes.py`` (nextpnr ``--pre-route``) binds it with locked
strength, so the router neither detours it nor rips it up. A path that
cannot be bound stops the run. We need this because the router sees these
nets as unconstrained and takes whatever path is cheapest for it. In run 037
seed 4, for example, the release flip-flop of ``sd0_dq[23]`` (pad X0/Y68
PIOD, flip-flop X2/Y68 SLICEC) was expected at 737 ps on a path through
the wire ``X2/Y68/H01W0100``. The release path of ``sd0_dq[20]`` in the same
tile took that wire, and the router went round through X1/Y67 to X1/Y70 in
1399 ps. Seeds 1 and 3 failed the same way on ``sd0_dq[7]`` (1376 ps) and
``sd1_dq[31]`` (1379 ps), both the fourth pad of their tile. With the paths
bound, the routed delay of every one of the 256 paths equals the sum of pip
delays that the search found, so the limits hold on every seed.

Terms shared by the tables below, all assumed:

* pin-to-pin skew between two LVCMOS33 outputs of one channel, 200 ps,
* board flight of every signal 400 to 800 ps, and each command, address and
  DQ net within 100 ps of its channel's clock net, which is a layout rule
  the board must meet,
* duty cycle of ``clk_sdram`` between 45% and 55%, so the SDRAM clock's
  rising edge (our falling edge) may move by 375 ps,
* skew of the primary clock network between any two registers, 300 ps, the
  figure the hold check uses,
* PLL jitter 100 ps, and a further 100 ps of phase error between the two
  PLL outputs where both are used.

The -7E devices are run at CAS latency 3 with a 7.5 ns clock against their
7.0 ns minimum.

Command, address and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output buffers of clock and data are of one type and cancel within the
pin-to-pin skew. Command and address come from the same ODDRX1F cell as the
clock, so they start 3750 ps ahead of it. Write data starts from a fabric
flip-flop and crosses a few tiles to its pad, while the clock has the
ODDRX1F's clock-to-out and 100 ps to its pad. The output enable also passes
the pad's output enable buffer, which is up to 349 ps slower than its output
buffer (2542 against 2193 ps). Before commit f3e8294 it passed an inverter
in front of T as well (166 to 180 ps, counted in its path).

.. list-table:: Command, address and write data at the devices (ps)
   :header-rows: 1

   * - Contribution
     - Command setup
     - Command hold
     - Write data setup
     - Write data hold
     - Enable setup
     - Source
   * - Half period from launch to the SDRAM clock edge
     - 3750
     - 3750
     - 3750
     - 3750
     - 3750
     - 133.33 MHz
   * - Clock path, ODDRX1F clock to pad
     -
     -
     - 739 + 100
     - -(743 + 100)
     - 739 + 100
     - assumed (Trellis), routed
   * - Flip-flop clock to out
     -
     -
     - -395
     - 329
     - -395
     - routed
   * - Flip-flop to pad, worst pad of four channels
     -
     -
     - -743
     - 563
     - -756
     - routed (bound paths, every seed)
   * - Output enable buffer slower than the output buffer
     -
     -
     -
     -
     - -349
     - assumed (Trellis)
   * - Pin-to-pin skew
     - -200
     - -200
     - -200
     - -200
     - -200
     - assumed
   * - Board, signal against clock
     - -100
     - -100
     - -100
     - -100
     - -100
     - assumed
   * - Duty cycle of ``clk_sdram``
     - -375
     - -375
     - -375
     - -375
     - -375
     - assumed
   * - Primary clock skew
     - -300
     - -300
     - -300
     - -300
     - -300
     - assumed
   * - PLL jitter
     - -100
     - -100
     - -100
     - -100
     - -100
     - assumed
   * - Device setup (tAS, tCMS, tDS) or hold (tAH, tCMH, tDH)
     - -1500
     - -800
     - -1500
     - -800
     - -1500
     - data sheet
   * - **Margin left**
     - **+1175**
     - **+1875**
     - **+876**
     - **+1924**
     - **+514**
     -

So the write data keeps 1619 ps of setup minus its longest route, and the
enable 1270 ps minus its longest path. The specification limits the write
data route to 1.5 ns. ``flow/check_pad_routes.py`` reads both from the SDF
at the end of every place and route and fails on a data route above 1500 ps
or an enable path above 1270 ps. The enable only has to be on before the
first word of a burst, since it changes with the data, so this is a setup
limit alone.

.. list-table:: Longest write routes before and after binding the paths (ps)
   :header-rows: 1

   * - Design, seeds
     - Paths
     - Data flip-flop to pad
     - Enable flip-flop to pad
   * - Four PHYs alone, seeds 1 to 4
     - routed freely
     - 931 to 932
     - 993 to 996
   * - Four PHYs alone, seeds 1 to 4
     - bound
     - 743
     - 756
   * - Whole device, run 037, seeds 1 to 4
     - routed freely
     - 1156 to 1419
     - 1258 to 1399
   * - Whole device, runs 039 and 040, seed 2
     - bound
     - 743
     - 756

For comparison, seed 1 of run 013 (netlist of commit 9f28964), where
nothing placed these flip-flops and each channel had one enable flip-flop,
routed the write data in up to 3551 ps and the enable in up to 3409 ps. The
whole device on the first placement rule (run 020) is in the run record.

Read capture
~~~~~~~~~~~~

A word leaves the device ``tAC`` after an SDRAM clock edge and stays until
``tOH`` after the next one. At the IDDRX1F input the window runs from the
latest start to the earliest end of that word, taken from our rising edge
``E`` of the launch cycle.

.. list-table:: Read data window at the IDDRX1F (ps after E)
   :header-rows: 1

   * - Step
     - Latest start
     - Earliest end
     - Source
   * - SDRAM clock edge leaves the ODDRX1F (half a period, next cycle for
       the end)
     - 3750
     - 11250
     - 133.33 MHz
   * - ODDRX1F to pad, LVCMOS33 output
     - 743 + 100 + 2193
     - 739 + 100 + 1819
     - assumed (Trellis), routed
   * - Clock flight to the devices
     - 800
     - 400
     - assumed
   * - tAC (start) or tOH (end)
     - 5400
     - 3000 (1800 without load)
     - data sheet
   * - DQ flight back
     - 800
     - 400
     - assumed
   * - LVCMOS33 input, pad to IDDRX1F
     - 970 + 50
     - 921 + 50
     - assumed (Trellis), routed
   * - **Window**
     - **14806**
     - **18679 (17479)**
     -

The data sheet gives ``tOH`` as 3.0 ns with its test load and 1.8 ns without
load. A DQ net with one device pin, one FPGA pin and a short trace carries
well below that load, so the devices may hold their data for less than
3.0 ns. We budget both. The capture edge sits at ``E + 15000 + P``, where
``P`` is the capture phase.

.. list-table:: Read capture at the IDDRX1F (ps)
   :header-rows: 1

   * - Contribution
     - Setup
     - Hold, tOH 3.0 ns
     - Hold, tOH 1.8 ns
     - Source
   * - Window edge to capture edge at P = 2500
     - 2694
     - 1179
     - -21
     - above
   * - IDDRX1F setup or hold
     - -305
     - -197
     - -197
     - assumed (Trellis)
   * - Primary clock skew, SDRAM clock register against capture register
     - -300
     - -300
     - -300
     - assumed
   * - PLL jitter and phase error between the two outputs
     - -200
     - -200
     - -200
     - assumed
   * - Duty cycle of ``clk_sdram``
     - -375
     - -375
     - -375
     - assumed
   * - **Margin left at P = 2500 (before commit a35131a)**
     - **+1514**
     - **+107**
     - **-1093**
     -
   * - **Margin left at P = 1250 (as built)**
     - **+264**
     - **+1357**
     - **+157**
     -

The capture phase of 2500 ps was chosen for pad delays of 3.5 to 4.5 ns,
which the SDRAM PHY assumed before the Trellis figures were at hand. With
the Trellis figures the window comes about 0.8 ns earlier, and at 2500 ps
the read capture closed only if the devices hold their data for close to
the loaded 3.0 ns. Since commit a35131a the capture clock is one VCO step
earlier (``SDRAM_CAPTURE_CPHASE`` 6, 1250 ps), which centres the capture for
the no-load hold time and closes both cases, by 157 ps at worst. The fine
phase steps of 156 ps gain nothing over it.

The captured word reaches the re-time flip-flop on ``clk_sdram`` through the
IDDRX1F (281 ps, nextpnr models 500) and 512 to 1519 ps of routing (run 020,
the four PHYs alone), against 6250 ps at P = 1250, so it has more than 4 ns
to spare.

The testbench adds one round trip (``+sdram_round_trip_ps``, clock pad,
board both ways and input pad) to the read data and models no setup or hold
at the IDDRX1F. So it checks the cycle in which the RTL takes the word, not
the margins. We ran the smoke case with several round trips at both phases.
At P = 2500 (commit ab10caa) it passes from 3600 to 8300 ps, which matches
the window of 3550 to 8350 ps that the arithmetic above gives for the device
model's tAC of 5.4 ns and tOH of 2.7 ns. At P = 1250 (commit a35131a) the
passing range moves 1200 to 1250 ps earlier, to 2400 to 7100 ps.

.. list-table:: Smoke case against the read round trip
   :header-rows: 1

   * - Round trip (ps)
     - P = 2500, commit ab10caa
     - P = 1250, commit a35131a
   * - 2200, 2300
     -
     - fail
   * - 2400, 2500
     -
     - pass
   * - 3000
     - fail
     - pass
   * - 3500
     - fail
     -
   * - 3600, 4400, 5700
     - pass
     -
   * - 4430, 5660
     -
     - pass
   * - 6200
     - pass
     - pass
   * - 7100
     -
     - pass
   * - 7150, 7200
     -
     - fail
   * - 8300
     - pass
     -
   * - 8400, 9000
     - fail
     -

Every failing run reports batch 1 bag 0 element 0 as 0000 against c978. The
case all_distinct, which reads every row from SDRAM, also passes at 2400 and
7100 ps with P = 1250. With the Trellis figures the round trip lies between
4430 and 5660 ps, about 2 ns inside the passing range on both sides.


QSPI port
---------

The board controller is the master and runs mode 0 at up to 25 MHz (40 ns).
It drives on the falling edge of ``qspi_sck``, and both ends sample on the
rising edge, so data has half a period (20 ns) in each direction. We
capture on ``qspi_sck`` itself, which enters on PCLKT6_1 and reaches the
registers over a primary clock. The answer nibbles leave from flip-flops on
the falling edge through fabric routes to the pads.

The clock insertion from the pin to the registers is an input buffer (921
to 970 ps, Trellis), 250 ps to the global buffer (routed) and the primary
network, which nextpnr leaves at zero and we assume at 500 to 1500 ps. That
makes 1671 to 2720 ps.

.. list-table:: FPGA figures at its pins (ps)
   :header-rows: 1

   * - Figure
     - Value
     - Made of
   * - Input setup to the rising edge
     - 3815
     - 970 input + 4516 routed to the register, minus 1671 clock
   * - Input hold after the rising edge
     - -522
     - 2720 clock + 232 register hold, minus 921 input and 2553 routed
   * - Output valid after the falling edge, data nibbles
     - 6828 to 8911
     - clock, 3338 to 3998 routed clock-to-pad, 1819 to 2193 output
   * - Output valid after the falling edge, first nibble (enable)
     - 7285 to 10084
     - clock, 3501 to 4822 routed to the enable, 2113 to 2542 enable
   * - CS_N release to the first rising edge
     - 3649
     - 970 input + 4063 routed + 287 register recovery, minus 1671 clock

The controller's figures and the board are assumed: output valid 0 to 5 ns
after its falling edge, input setup 5 ns and hold 2 ns, CS_N at least half
a period before the first rising edge, and 500 to 1000 ps of flight on every
net, with SCK and data matched within 500 ps.

.. list-table:: QSPI port (ps)
   :header-rows: 1

   * - Path
     - Available
     - Needed
     - Margin
   * - Command, address and write data into the FPGA, setup
     - 20000 - 5000 - 500 = 14500
     - 3815
     - +10685
   * - The same, hold
     - 20000 + 0 - 500 = 19500
     - -522
     - +20022
   * - Status nibble into the controller, setup
     - 20000 - 5000 = 15000
     - 1000 + 10084 + 1000 = 12084
     - +2916
   * - Data nibbles into the controller, setup
     - 15000
     - 1000 + 8911 + 1000 = 10911
     - +4089
   * - Nibbles into the controller, hold
     - 20000 + 500 + 6828 + 500 = 27828
     - 2000
     - +25828
   * - CS_N to the first rising edge
     - 20000
     - 3649
     - +16351
   * - **Margin left**
     -
     -
     - **+2916**

The first answer nibble is the tightest, because its enable path is longer
than the data path. The testbench's QSPI master runs at 20 MHz with no board
delay, so it does not exercise these margins.


Limits
------

These budgets were worked by hand from the figures above. No timing tool
checked them, and no board or silicon was measured. The routed figures of the
links and the QSPI port are those of one seed of run 006, whose netlist
predates the plain tristate DQ pads. The SDRAM write routes are the paths
bound before routing, the same on every seed of the whole device (runs 039 and 040).
The read re-time routes are those of the four PHYs placed and routed alone
(run 020), which leaves the rest of the device out of the routing around the
pads. The clock networks, the pad buffers and the delay line step are assumed
throughout, and the ECP5 generic DDR figures come from the technical note
rather than the data sheet's tables. Not budgeted: the release of the DQ
output enable at bus turnaround, ``sd_cke``, the board controller's exact
part, and the ASIC, whose figures are all assumed.
