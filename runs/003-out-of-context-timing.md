# Run 003: out-of-context timing of each unit

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static` at a third above its clock. Units with pad
primitives (ODDRX1F, IDDRX1F, ODDRX2F) were timed with those cells replaced by
plain flops, because nextpnr cannot place them out of context. The figures
come from the unit owners' runs on the RTL as it landed in the commit named.
`flow/ooc.sh` repeats the runs for every unit.

| Unit | Target MHz | Achieved MHz | Seeds | LUT4 | EBR | Commit |
|---|---|---|---|---|---|---|
| dedup_bank | 120 | 134.8 | 1 | 2,347 | 16 | 8f4ef8a |
| batch_segmenter | 120 | 137.9 | 1 | 1,136 | 4 | 8f4ef8a |
| scatter + ref_store (chase loop) | 120 | 133.8 | 1 | 1,995 | 16 | 9d3fe8c |
| reduce_engine | 120 | 155.4 | 1 | | 8 | 9d3fe8c |
| reduce_array (8 engines) | 120 | 145.2 | 1 | about 8,000 | 64 | 9d3fe8c |
| sdram_channel (pads as flops) | 177 | 183.5 | 1 | 1,555 | 0 | 0727c36 |
| update_pool | 177 | 180.0 | 1 | 1,089 | 8 | 0727c36 |
| rx_core (receiver behind the lane cells) | 200 | 205.3 / 206.8 / 203.3 | 1, 2, 3 | 3,149 | 1 | 86bff8f |
| out_unit, core side | 120 | 143.2 / 137.0 | 1, 2 | 5,002 (whole unit) | 2 | 8f4ef8a |
| out_unit, transmit side | 200 | 185.9 / 188.5 | 1, 2 | | | 8f4ef8a |
| out_framer alone | 200 | 205.9 | 1 | 1,548 | 0 | cf6c033 |
| reg_file, core side | 120 | 143.4 / 139.5 | 1, 2 | 2,057 | 2 | 8f4ef8a |
| cdc_async_fifo 512 x 72 | 200 | 239.9 write, 248.7 read | 1 | 50 | 2 | c810080 |

## How the hard loops got there

The dedup bank started at 94 MHz. Registering the block RAM output (a fifth
pipeline stage, with forwarding from three writes and a stage-4 bypass),
splitting the 20-bit key compare into halves and replacing adder-based
find-first logic in the scan brought it to 134.8 MHz.

The reference walk is one LUT4 per address bit between the block RAM output
and its address, instantiated because synthesis split the 2:1 mux into two
levels (131 MHz with the mux, 124 MHz with a `keep`, 135.9 MHz with the
instantiated LUTs). The chase loop itself is 7.31 ns: 4.26 ns block RAM
clock-to-output, 0.18 ns LUT and 2.74 ns routing, about 1 ns inside the
8.33 ns period.

The reduction array first missed at 112 MHz because synthesis merged the
eight engines' forwarding selects into one register driving 2,304 adder
bits. Each engine now keeps its own register copies and an input stage,
which raised its read latency to 4.

## Misses

The transmit side of the output unit reached 186 to 189 MHz against 200.
Its worst path was the vector FIFO's block RAM output feeding the framer. A
registered output stage on the FIFO moved the worst path into the framer's
slot-take logic (177.4 MHz in a rerun); the framer alone now meets 205.9 MHz
after its CREDIT rework. The whole transmit side has not been rerun since.

Not run: more than one seed for most units, hold time (nextpnr 0.11 does not
report it).
