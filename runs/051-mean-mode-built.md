# Run 051: the mean-pooling mode built, its growth, timing and cases

The runs were made on a branch based on main at 2ec1d82, while
other simulations and place-and-route runs shared the machine at a load of
11 to 15 on 15 cores. The RTL that the figures below name is that of
6eed81a. Later commits of the branch change comments and documents only.

## Growth

The base report is `make unit-size` at 2ec1d82: 5,255 LUT4 and 288 CCU2C,
5,831 counted, so the limit is 582. The first build normalized every
dividend word in its rounder and chose between lanes 0 to 3 and 4 to 7 in
front of the vector FIFO, and it measured 738 LUT4 of growth, 30 a rounder
and 413 in `out_core` alone. The rounders now hand on their magnitude before
the last two shifts, the transmit side finishes them once, and the words a
pass does not write are zero, so the FIFO word ORs words and values.

```
unit_size: LUT4 5610 + 2 x CCU2C 385 = 6380; TRELLIS_DPR16X4 25, DP16KD 4, MULT18X18D 0, TRELLIS_FF 9123
unit_size: growth 555 LUT4 against a limit of 583 (a tenth of 5831), 1 distributed RAMs at 6 LUT4, 0 EBR, 0 multipliers added
```

| Piece (LUT4 + 2 x CCU2C) | 2ec1d82 | 6eed81a | Growth |
|---|---|---|---|
| `out_unit` | 5,831 | 6,380 | 549 + 6 for a distributed RAM |
| `out_core` alone | 3,918 | 4,044 | 126 |
| `out_framer` alone | 1,631 | 2,065 | 434 (the divider 213) |
| `batch_segmenter` alone | 1,308 | 1,323 | 15 |
| whole design (`make synth`) | 49,779 | 50,345 | 566 + 6 |

The mode's growth is 570 against 582. The unit's figure moved between 521
and 581 over rewrites of the framer that change no function (a declaration
moved, one flag computed from the next state of its terms or live), so the
margin of 12 is inside that spread. At ebf6244 the whole design had grown by
605 against 520 for the unit and the segmenter; at 6eed81a the two agree.

## Timing out of context

`flow/ooc.sh` at 200 MHz, placer seeds 1 to 3:

| Unit | 2ec1d82 | ebf6244 | f874f46 | 6eed81a |
|---|---|---|---|---|
| `out_mean_divider` | | 287.94 | | |
| `out_framer` | 199.36, 205.76, 199.12 | 154.04, -, - | 204.04, 168.89, 189.04 | 167.90, 174.46, 190.77 |

The first framer with the mode reached 166.56 MHz. Its worst paths ran from
the early load's conditions into the header enable, from the frame count's
start decisions into its adder, from the full flag's adder and compare and
from the divider's advance, a LUT driving every divider stage. Each is now
a flop or picks its result in the last LUT, and the worst path left runs
from the framer's state through the push decision, whose net reaches every
word-queue write, into the word count. f874f46 and 6eed81a have the same
logic and differ in two lines of text. Nothing was placed and routed in the
whole design.

## Cases

| Run | Result |
|---|---|
| `make sim` (short cases) at 6eed81a | 87 passed, 1 failed: `register_access` expects CONTROL[5] to be reserved; listed miss `resume_behind_queued_batch` unchanged |
| `make unit` at 6eed81a | 14 of 14, `out_unit` with 256 mean bags in 11,488 core cycles |
| mean short cases and `register_access` from generator e575f44 on 6eed81a | 10 of 10 |
| `rated_mix_mean` (full) | every bag exact; 29.30 M lookups/s; BAG frame every 81.9 transmit cycles; 381.6 us last in to last out; the testbench's 600-cycle read-wait bound tripped |
| `one_row_full_mean` (full) | every bag exact; 29.62 M lookups/s; 81.0 cycles a frame |
| `one_bag_full_mean` (full) | every bag exact; 42.69 M lookups/s; 81.8 cycles a frame; read-wait bound tripped |
| `make mutate` at 0e8bbed | 5 of 5, row 5 (divider sticky) caught by the `out_unit` testbench |
| `make icarus-x` at 0e8bbed | PASS, 228,624 pin checks, no unknown; planted X caught |
| `make pack pins pad-oe` at 0e8bbed | pass |

```
[4562225000] worst last-in to last-out latency 381.6 us
[4562225000] BAG frames every 546.0 ns (81.9 transmit cycles) in 24 readouts of 64 bags or more, slowest 561.8 ns
[4562225000] steady-state rate 29.30 M lookups/s, 94208 lookups in 3214.9 us
```

The out_unit testbench first failed with 269 words between CREDIT frames
against its bound of 268, once mean frames were loaded early. The interval
CREDIT frame is now due after 160 words while mean frames go. Before the
early load, 256 mean bags took 52 core cycles a bag. The read-wait bound of
the top-level testbench assumes the sum-mode drain of the vector FIFO and
was not changed here.
