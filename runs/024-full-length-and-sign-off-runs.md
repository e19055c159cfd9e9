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
