Pin and bank plan
=================

fulton-emb uses 239 of the 365 user I/Os of the LFE5U-85F in the CABGA756
package. The board is new, so the pins were chosen for the design and are now
fixed. The plan is written as a script (``flow/pinplan.py``), which reads the
package pins from the Trellis database and writes both the LPF
(``constraints/fulton_emb.lpf``) and the table at the end of this document.
``flow/check_pins.py`` checks the LPF against the same database and against
the ports of the synthesized top level in every CI run.

Banks
-----

The two LVDS links need 2.5 V banks, and the board allows LVDS only on the
left and right sides. We put both links on the right side and keep every
3.3 V signal off the right side, so the left banks carry no LVDS at all.

==== ============ ===== ===== ==== ==================================================
Bank Side         VCCIO Pins  Used Contents
==== ============ ===== ===== ==== ==================================================
0    top left     3.3 V 56    55   SDRAM channel 2, command pins of channel 3, CKE 2/3
1    top right    3.3 V 48    48   SDRAM channel 3 (data, address, bank, clock)
2    right upper  2.5 V 48    18   receive link, 8 data pairs and the clock pair
3    right lower  2.5 V 64    26   transmit link, 12 data pairs and the clock pair
4    bottom right 3.3 V 24    4    board reset, interrupt, two LEDs
6    left lower   3.3 V 64    62   oscillator, QSPI, CKE 0/1, SDRAM channel 0, command pins of channel 1
7    left upper   3.3 V 48    48   SDRAM channel 1 (data, address, bank, clock)
8    bottom left  3.3 V 13    0    configuration flash only
==== ============ ===== ===== ==== ==================================================

An SDRAM channel has 51 signals (32 DQ, 13 address, 2 bank, RAS, CAS, WE and
the clock), so two channels do not fit in their 48-pin banks. For those two we
move the three command pins (RAS, CAS, WE) into the neighbouring bank of the
same voltage. Like the address and bank pins they are registered in their I/O
cells, so the move adds only the board trace difference to their skew.

The DQ pins are the exception. Their I/O cells capture read data on the
capture phase, and an I/O cell has one clock, so write data and its enable
come from fabric flip-flops. The enable flip-flop drives the pad's T input
directly. Before placement ``flow/pad_flops.py`` fixes each pad's
flip-flops within five tiles of the pad, on the sites with the fastest
routing to it, and before routing ``flow/pad_routes.py`` binds the paths it
found (I/O timing budgets, section SDRAM channels).

Differential pairs
------------------

Every LVDS port is one top-level port placed on the true pin of its pair, and
the complement ball is left to the pair. True LVDS outputs exist only on the
A/B pairs of the left and right banks, so the twelve transmit lanes and the
transmit clock use the A pins of thirteen A/B pairs in bank 3. The receive
lanes use A/B pairs of bank 2 next to the clock input, with the 100 ohm
on-chip termination enabled.

Clock inputs
------------

========== ====== ========= =================================================
Port       Ball   Function  Use
========== ====== ========= =================================================
clk_osc    R7     PCLKT6_0  25 MHz oscillator, feeds the three PLLs
rx_clk     P27    PCLKT2_0  forwarded receive clock (300 MHz), to ECLKSYNCB
qspi_sck   P5     PCLKT6_1  QSPI clock from the board controller
========== ====== ========= =================================================

Each clock input sits on a primary clock pin. The oscillator reaches the PLLs
at the other corners over the primary clock network, so the transmit clock
budget carries that network's jitter.

Checks
------

``flow/check_pins.py`` fails on any of these: a ball that is not a user I/O of
the package, a ball used twice, a bank that mixes 2.5 V and 3.3 V standards,
LVDS outside the left and right banks, an LVDS port on a complement pin or an
assigned complement ball, a transmit lane not on an A pin, a clock input off a
PCLK true pin, a top-level port without a LOCATE (or a LOCATE for a port that
does not exist), and a clock constraint that differs from the clock plan. The
first place and route on these constraints is recorded in the run records.

Pin table
---------

.. include:: pin_table.rst
