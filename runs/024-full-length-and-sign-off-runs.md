# Run 024: full-length cases and sign-off runs on the integrated RTL

Commit 38b2e96 brings together the timing fixes of runs 022 and 023, the
numbered UPDATE frames, the hard SDRAM reset, the SDRAM pad flops and the
RX_DELAY handshake. Between the rates of run 011 and this netlist the FIFOs,
pool, reduction engines and parser changed, so the full-length cases were
run again.

```
python3 -m model.gen_cases --full --out /var/cache/fulton-emb/fullsim/full_cases
BUILD=.../fullsim/tb python3 tb/run_cases.py --tag full --sim verilator --jobs 3 \
  --cases-dir .../fullsim/full_cases --timeout-us 20000 --wall-timeout 7200
```

| Case | Values | Steady state (M/s) | Run 011 | Whole run (M/s) | Target | Worst latency (us) |
|---|---|---|---|---|---|---|
| rated_mix | all correct | 80.81 | 80.86 | 74.88 | 72 | 109.3 (limit 200) |
| batch256 | all correct | 75.35 | 75.71 | 74.04 | 72 | 20.7 |
| one_row_full | all correct | 81.79 | 81.79 | 63.59 | 72 | 244.4 |
| one_bag_full | all correct | 79.88 | 79.94 | 76.19 | 72 | 104.5 |
| zipf_dup16_full | all correct | 81.86 | 81.86 | 73.57 | 72 | 111.1 |
| all_distinct_full | all correct | 28.14 | 28.14 | 26.71 | 18 | 306.3 |

Every bag, every per-batch row count, every counter and every channel's
READ count matched the model. The rates moved by at most 0.36 M/s, on the
256-lookup batches, whose walk is busy 78.3 % of the cycles from the second
batch on (82.1 % at the rated mix). The seventh full-length case,
`update_stream_reset_resume`, sends updates at 1 M rows/s for 10 ms under
the rated mix with an SDRAM soft reset in the middle. It passes: all 6,144
updated slots hold their newest contents at the end, and serving resumed
164.5 us after LINK_UP, inside its bound of 271 us (the 200 us SDRAM
initialisation plus the 71 us of the resume derivation).

## Gate level, four-state and coverage

The gate-level smoke case (`flow/gate_smoke.sh`, Verilator on the netlist
that yosys writes from the synthesized JSON of 38b2e96) passes. Every DQ pin
of all four channels rose and fell, no bus was driven from both ends, and
the six slots the case updates read back correct:

```
sd1_dq: pad enables rose 64 times, 32 of 32 pins rose and fell, SDRAM read data on the pins for 272 ns in 1 bursts, both ends driving for 0 ps
RESULT smoke PASS
```

The four-state run (`flow/icarus_x.sh`) first stopped at build: Icarus
cannot read an assignment pattern in the reset of two register arrays of
the update pool, or the queue array of its free-order assertion. The reset
was written as loops (commit fa184d0, the unit synthesizes to the same 2478
cells) and the assertion is now compiled for Verilator only (bfa1de2). The
run then passes, `228030 pin checks, 0 unknown`, and the planted unknown on
`tx_data` is caught (`23684 unknown outputs`).

Line coverage over the 63 passing short cases is 97.3 % (3953 of 4062
counted lines) against 90 %. The report first stopped on the queue
dimension of the same assertion (`cannot read '$];'`), and its parser now
reads it (commit 30d2fbc); its self-test passes again, each of its
five broken inputs failing as it should. Four files stay under 90 %:
`clock_reset` 83.3 %, `fe_pkg` 0 % (three CRC functions with no caller),
`rx_queue` 68.4 % and `sdram_reset_ctrl` 84.8 %.
