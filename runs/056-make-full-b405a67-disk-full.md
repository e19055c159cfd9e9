# Run 056: make full of b405a67, cut short by a full disk

Commit fc332fc keeps the framer's full flag in two flops, `word_room` for
the push and the write enables of the word queue and `word_full` for the
count, with the push wish and both next values of the flag kept as nets.
Commit 3defd1d takes the update pool's flush status from each queue's
stored flag and its last write instead of the pointer compare. Both
target the paths that failed run 055 (transmit on every finished seed,
SDRAM by 0.107 ns on seed 1).

A first `make full` of 3defd1d failed every short case after 15 minutes:
the new check of the two full flags compared them before the framer's
first reset edge, when the top-level testbench already shows its reset
high, and lint rejected the reset used as logic in it. b405a67 starts
the check once the flags have agreed, from the cycle after one without a
push wish, and `make ci` then passed in the worktree.

`make full` of b405a67 ran on a clean clone with an empty build folder,
with `PNR_LIMIT_MIN=190`, and seeds 5 and 6 beside it on the same
netlist. About an hour in, the disk filled up with the build folders
of earlier runs, and every place-and-route seed and the coverage run
died while writing. The full-length cases, the gate-level cases and the
four-state run had finished by then. The folders were removed and the run was not
repeated from this point but started again as run 057.

| Stage | Result |
|---|---|
| Lint, model tests, unit testbenches | pass; 205 model tests, 16 of 16 |
| Short cases | 100 pass, `resume_behind_queued_batch` a listed miss (112.63 us) |
| Synthesis | 43,895 LUT4, 3,386 CCU2C, 47,436 FF, 198 DP16KD, 65 MULT18X18D |
| Pins, pad enables | pass |
| Full-length cases, sum mode | rated mix 81.86 M/s and 98.7 us; 256-lookup batches 76.06; one row 84.99; one bag 81.26; Zipf 84.95; all distinct 28.18 (as in run 055) |
| Full-length cases, mean mode (listed misses) | `rated_mix_mean` 32.20 M/s and 337.7 us; `one_row_full_mean` 32.20; `one_bag_full_mean` 45.72; `resume_worst_point_mean` 337.01 us |
| Update stream with an SDRAM reset | pass |
| Gate level, four-state | `smoke` and `mixed_bags` pass; 228,624 pin checks, no unknown, planted unknown caught |
| Coverage | not finished (its simulations failed on the full disk) |
| Place and route | every seed died in the router, 18,141 to 117,281 arcs left after 22 to 25 minutes of routing |

Out of context beforehand (`flow/ooc.sh`, `out_framer` at 200 MHz,
placer seeds 1 to 3) the framer reaches 192.09, 205.25 and 187.20 MHz,
against 200.24, 188.79 and 184.91 MHz at 4161ffd. Its worst paths now
end at the word queue's write data, not in the count. `make unit-size`
gives 520 LUT4 of growth (535 with the segmenter's 15, limit 582); with
the count steps kept as nets too it was 586, and with nothing kept 565.

The early-flag plants of the three new flags (`framer_word_full`,
`framer_word_room`, `pool_push_before`) are each caught by their
simulation checks at b405a67. The run over all 42 plants was stopped by
the full disk and is not repeated here.
