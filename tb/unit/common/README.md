# Unit testbenches

Every directory under `tb/unit/` that holds a `tb.sv` is a unit testbench, and
`make -C tb/unit all` builds and runs all of them. The top module is always
called `tb`. It imports `unit_pkg`, counts its checks, reports mismatches with
`unit_pkg::fail` or `unit_pkg::check`, and ends with `unit_pkg::verdict`, which
prints `TB <unit> PASS` or `TB <unit> FAIL <reason>`. A testbench that made no
checks fails.

The sources come from `files.f` in the unit directory, one path per line,
relative to the repository root. Without a `files.f` the runner takes
`rtl/fe_pkg.sv` and `rtl/<unit>.sv`. A file that does not exist fails the unit
as "RTL missing", and a build error fails it as "does not compile".

| Variable | Default | Use |
|---|---|---|
| `BUILD` | `build` in the repository | outputs go to `$(BUILD)/unit/<unit>/`, a relative path is taken from the repository root |
| `SIM` | `verilator` | `icarus` builds with `iverilog -g2012` (only `cdc`, `cdc_joint`, `fifo_modes` and `sdram_reset_ctrl` compile there today) |
| `VERILATOR_JOBS` | 1 | C++ build jobs per unit |
| `UNIT_TIMEOUT` | 900 | seconds before the simulator process is killed and the unit fails |
| `UNIT_REPLACE` | empty | `rtl/a.sv=/path/b.sv` pairs that swap in a modified copy of a file |

Each unit leaves `build.log`, `sim.log` and a one-line `result` in its output
folder. Verilator builds with its default warnings fatal. The primitive models
in `tb/prims/` are exempt from lint, and so are the variable clock delays of the
crossing testbench (`waivers.vlt`).

Block RAMs, LUTs and the reduction engines' multipliers (with their input and
output registers) come from the project models in `tb/prims/`, because the
`DP16KD` in yosys' own ECP5 simulation library is only a black box.

`UNIT_REPLACE` is how we show that a testbench catches a broken design: copy an
RTL file into the build folder, break it, and run the unit against the copy.

## Early flag faults

Several flags of the dedup bank, the batch segmenter and the SDRAM channel
are registered a cycle ahead of the state they stand for, and each has a
simulation check (`ifndef SYNTHESIS`) that compares it with that state in
every cycle. `make early-flag-faults` shows that those checks see a stale
flag. For every row of `early_flags.tsv`, `early_flag_faults.py` copies the
flag's file into the build folder, moves every write of the flag to
`<flag>_ahead` and makes the flag that copy delayed by one clock. In reset
the flag follows `<flag>_ahead` at once, so that the plant is late only in
operation. The unit testbench then runs against the copy, and the plant
counts as caught only when the run fails with the message of the row's
`check` column in its log. The three units must also pass unchanged. A row
whose flag has no write or no declaration left in the file stops the target
before anything runs.

| Unit | Flags planted |
|---|---|
| `dedup_bank` | `busy_buf`, `scan_free`, `s3_follow`, `s4_bypass` |
| `batch_segmenter` | `sequence_full`, `sequence_last`, `open_live`, `slot_free`, `alloc_free`, `l3_go`, `l3_multi`, `l3_open`, `done_epoch`, `out_ready`, `out_dropped`, `out_failed`, `flushing`, `flush_drain`, `clear_count`, `clear_bags` |
| `sdram_channel` | the scheduler's `beat_header`, `beat_data`, `beat_idle`, `beat_row`, `beat_low`, `beat_tag`, `column_go_q`, `running`, `closing`, `quiet`, `any_open`, `precharge_all_ok`, `all_rested`, the slot map's `busy` and `last_step`, and the channel's `job_valid` and `head_arrived` |

A late `head_arrived` is seen only by the channel testbench's probe, a head
outside the epoch window that arrives one cycle after the request queue
emptied while the FIFO output still shows an allowed ROW. With heads in
request order the stale check and the live one always agree, which is why
no top-level case showed the check failing.

A late `l3_open` is reported by the `open_go` check, which reads it and
runs first in the same cycle, so that row takes either message. The
segmenter's stall (`advance`), `multi_active` and `open_go` are built from
these flags without a register of their own, so they have no plant.
