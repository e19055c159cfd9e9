# Run 027: first `make full` from a clean checkout

`make full` ran from a clean clone of commit a276f5b with an empty build
folder. Its netlist adds to that of run 025 the reduction engines' reads
through the block RAM output registers (`ebr_sdp36`, commit be7cacd), which
removed the 2,304-flop read register of the accumulators.

| Stage | Result |
|---|---|
| lint, model tests (131), unit testbenches (11 of 11), short cases (63 pass, `resume_after_retrain` a listed miss at 103.21 us), synthesis, pins, pad enables | pass |
| full-length cases | 7 of 7 pass, rated mix 80.82 M lookups/s steady state, 74.89 over the whole run, worst latency 109.3 us |
| coverage | 97.4 % (3976 of 4081 counted lines), self-test passes |
| gate-level smoke | pass |
| four-state run | failed to build |
| place and route, seeds 1 to 4 | still routing when the machine was shut down |
| bitstream | not reached |

The four-state run stopped in Icarus, which cannot elaborate the string
parameter that selected the output register of `ebr_sdp36`. Commit 646b2c7
fixes the register on without the parameter. Its synthesized netlist,
compared cell by cell with that of a276f5b with the source attributes left
out, is identical, so the place-and-route figures of either commit stand
for both. The four-state run from a clean clone of 646b2c7 then passes:

```
[245122500] 228030 pin checks, 0 unknown, link up, SDRAM mode set 1111, irq_n 1, led 01
RESULT four_state PASS
planted X caught: RESULT four_state FAIL 23684 unknown outputs, first: tx_data is xxxxxxxxxxxx at 5122501 ps
```

The four seeds had 50,000 to 89,000 overused wires after 35 to 38 minutes
of routing when the machine was shut down, and the build folder was lost
with them. `make full` was started again on 646b2c7 (run 028).
