# Run 066: the framer's dropped flag in mean mode

A one-line fault in the framer's dropped flag passed every test of CI at
7e9acff. The flag tells the divider that a bit below the 21-bit dividend
was set, and the fault reads the shift-2 term as shift 1:

    old: || (shift == 2'd1 && coarse[1:0] != '0) || (shift == 2'd2 && coarse[0]);
    new: || (shift == 2'd1 && coarse[1:0] != '0) || (shift == 2'd1 && coarse[0]);

With it, a sum whose leading one is at bit 24, 28 or 32 loses its dropped
bit ``l - 21`` when no lower bit is set. The flag only shows at the ports
when the quotient is an exact tie on an even mantissa, which the set bit
must round up. No case or testbench vector had such a sum: the tie lanes
of `mean_ties_small` and `mean_large_counts` are a tie and the tie plus or
minus 1, whose bit 0 reaches the flag through bit 29 of the FIFO dividend
word. No RTL was changed.

## Tests added

`mean_dropped_bits` (short case) holds three mean bags of 17, 24 and 1039
lookups. Each lane is a tie on an even mantissa, bare or with one bit set
below the dividend: every dropped place for leading ones 23 to 26, one for
each value of the last shift, and each field place and both ends of the
bit-29 range for 27 to 33, in both quotient ranges and both signs. The
generator checks every lane against the rational mean and that each set
bit moves it. The output unit testbench gains two bags (counts 3 and
2731) of the same kind for leading ones 23 to 26, 28, 32 and 34, and
checks that each bit moves its own expected mean. Planted fault 6 of
`flow/mutations.tsv` puts the fault into CI, checked by the output unit
testbench.

## Planted faults

Each fault was planted alone in a copy of the tree. The top-level column
is `tb/run_cases.py --sim verilator mean_dropped_bits`, the unit column
`make -C tb/unit out_unit` with the framer swapped in.

| Fault in the dropped flag | Unit at 7e9acff | Unit at 8126a48 | `mean_dropped_bits` |
|---|---|---|---|
| shift-2 term read as shift 1 | pass | fail, bags 3 and 4 element 5 | fail, 8 wrong elements |
| shift-0 term `coarse[1:0]` | pass | fail, element 16 | fail, 6 |
| shift-1 term `coarse[0]` | pass | fail, element 10 | fail, 7 |
| bit 29 removed | pass | fail, element 1 | fail, 78 |

The first line of the top-level run with the shift-2 fault, repeated on
2e54a57:

    [219685831] %Error: tb_pkg.sv:12: ... batch 1 bag 0 element 12 is 4976, expected 4977
    RESULT mean_dropped_bits FAIL batch 1 bag 0 element 12 is 4976, expected 4977

`mean_ties_small` and `mean_large_counts` still pass with the fault in.
A Python model of the dividend word's path, kept outside the tree, tried
48 variants of the flag's line (each term removed, each shift constant
changed, each field slice narrowed or widened). The new unit bags catch
all 48 in that model and the bags before them none. Only the four faults
of the table were simulated.

## The planted-fault stage

`make mutate BUILD=DIR` with BUILD on the command line sent every unit
check's results to DIR/unit, because the variable reached the check's make
through MAKEFLAGS, and a missing verdict counted as caught. So row 6 read
`caught` at 7e9acff's testbench although its out_unit run had passed. The
unit check now runs in the mutant's own build folder and a missing verdict
fails the row. With the stage as committed at b168ee7:

| Run | Row 6 | Stage |
|---|---|---|
| `make mutate`, testbench of 7e9acff | `FAIL fault survived` | 5 passed, 1 failed |
| `make mutate`, testbench of 8126a48 | `caught by unit:out_unit` | 6 passed, 0 failed |
| table naming a unit that does not exist | `FAIL check gave no verdict` | |

CI, which exports BUILD rather than passing it to make, was not affected.
The stage takes 8.2 minutes alone.

## Cost and CI

`.ci/run` on a clean clone of b168ee7 with an empty HOME passed in 15.5
minutes (`make ci: all stages passed`), the first 8 minutes beside a
second `make mutate`: 114 short cases pass with one listed miss, 17 of
17 unit testbenches, 224 model tests, and 6 of 6 planted faults, row 6
caught with `FAIL 2 mismatches, first: batch b010 bag 3 element 5: 4aac,
expected 4aad`.


`mean_dropped_bits` simulates 278 us in 18 s. The out_unit testbench's
run is unchanged at about 203 s, almost all of it the Verilator build.
