# Top-level testbench

`tb_top` drives `fulton_emb_top` through its pins. The 25 MHz oscillator and
`reset_n` come from the testbench, the link pins from a model of the ASIC, the
SDRAM pins from four channel models and the register port from a QSPI master.
A case is a `.stim` and an `.expect` file in `tests/cases/`, written by the
model's case generator. The testbench runs the stimulus in file order, checks
every frame the FPGA sends back and prints one verdict line at the end:

    RESULT smoke PASS
    RESULT smoke FAIL batch 1 bag 0 element 3 is 49e1, expected 49e2

## Running

    make -C tb CASE=smoke SIM=verilator     # one case, log in build/tb/logs/
    make -C tb CASE=smoke SIM=icarus        # the same in four-state
    python3 tb/run_cases.py                 # every short case, four at a time
    make -C tb model-checks                 # directed checks of the SDRAM model
    make gate                               # smoke and mixed_bags on the synthesized netlist
    make icarus-x                           # four-state run of the top level with one batch

The Verilator build stops on an unconnected port of any instance, because
Verilator would otherwise tie a missing input to zero without a word.
`run_cases.py` prints one line per case and closes with `N passed, M failed`.
It exits non-zero when a case fails, times out or cannot be run. A case passes
only when the simulator prints `RESULT <case> PASS`, exits cleanly and no error
appears anywhere in its log, so an assertion in the RTL fails the case too.

| Plusarg | Default | Use |
|---|---|---|
| `+case=NAME` | none | case to run |
| `+cases_dir=DIR` | `tests/cases` | where the case files are |
| `+timeout_us=N` | 3000 | simulated time after which the case fails |
| `+rx_lane_skew=DDDDDDDD` | all 0 | lag of each receive lane in bits, lane 0 first |
| `+sdram_round_trip_ps=N` | 6200 | board and pad delay added to SDRAM read data |
| `+sdram_trace` | off | print every SDRAM command |
| `+pll_lock_ps=N` | 5000000 | PLL lock time |
| `+rx_log_trace` | off | print each receive cycle in which a receiver log source writes, the record queue refuses an entry or the link goes down |

## Checking

Frames are matched in order against the expect file. A complete batch must
send its bags 0 to n-1 with the listed status and values, then a BATCH_END
that counts them. A batch line that carries the word `mean` after the bag
count was opened in mean mode, and every BAG, BATCH_END and BATCH_DROP of
it must show status bit 2, which every other frame must leave clear. A dropped batch sends one BATCH_DROP with the listed
reason. A batch marked `either` may do both, and bags already sent before a
transmit reset drop it are accepted. An `either` line can give a second drop
reason (`batch 1 256 either 9 10`), for a batch that a flush lets finish its
readout and a transmit reset then reports again. A FLUSH covers the `either`
batches listed before it that never arrived. `flush_optional R` lets one more
FLUSH with reason R through anywhere, for the SDRAM soft reset that may join
a core flush or follow it. At every `wait_idle` the testbench waits
until each batch opened so far has been answered and each flush caused by a
reset has arrived, then compares LAST_BATCH_ROWS with the `rows` line of the
latest complete batch, or of a later batch whose rows the monitor saw
written (a batch in its readout when a transmit reset came). `counter` lines are read at the end of the run, after
a quiet spell of 20 us in which any further frame would be unexpected. A
`counter_range NAME LOW HIGH` line takes any value from LOW to HIGH, for the
counts that a flush or a late go-back leaves open.

In the stimulus, `reg_expect ADDRESS VALUE` reads a register once and
compares it. `reg_expect_set ADDRESS V1 V2 ...` reads it once per value and
takes the values in any order. The generator uses it for error-log entries
whose order the specification leaves free, such as the receiver's LINK_LOSS
and the segmenter's drop entry of one flush.

Each SDRAM model counts its READ commands, one per slot, and wherever the
expect file gives `ROWS_READ[c]` the count of channel `c` must equal it, so
the devices saw exactly the reads that the counters report.

The core reports a flush whenever it leaves reset, also at power-up, when
nothing was in flight. The expect files do not list that one, so the first
FLUSH with reason 8 after a board reset is accepted if the expect file has no
flush at that point.

Under Icarus the clock and command pins, `tx_clk`, `tx_data`, `irq_n`, `led`
and `sd_cke` must never be unknown from 20 us after the PLLs lock.

## Walk and readout monitors

A few checks watch nets of `fulton_emb_top` between the scatter, the
reduction array, the output unit and the register file, because the pins
cannot show them. A gate-level build (`-DGATE_LEVEL`) has none of these
names, so there LAST_BATCH_ROWS is checked only at `wait_idle` and the rest
is not checked.

| Check | Rule |
|---|---|
| LAST_BATCH_ROWS | Each change of the register behind it (`rows_batch` of the register file) must equal the `rows` line of the next batch in the expect file. A batch whose rows equal the value before passes unseen, and a batch marked `either` may never write. |
| scatter ends | Scatters end in batch order, dropped or not, and a complete batch must not end dropped. A batch listed as dropped by a flush (reasons 7 to 9) was closed, so its scatter may end, and it must end dropped. At a scatter end that is not dropped, the references taken by the array since `scat_start` must equal the batch's `references` line. A FLUSH moves the check past every batch before it, because a flush drops each batch whose scatter has not ended. |
| every scatter seen | A complete batch whose scatter end was never seen fails the case. |
| no stray reference | No reference reaches the array while no scatter runs. |
| read timing | A read (`rd_valid`) is accepted within 600 cycles and no later than 4 cycles after its `rd_urgent`, never in a cycle with a reference, and its data (`rd_data_valid`) comes exactly 4 cycles later. A design without `rd_urgent` must take every read within 12 cycles. |
| read after scatter | No bag is read from the accumulator buffer of the scatter in progress. |
| urgent once | `rd_urgent` is raised at most once for a read. |

A reference is taken when `ref_valid` is high, or with `ref_ready` as well
in a design whose array has that ready. The testbench Makefile looks for
`rd_urgent` in the top level and, when it finds it, defines `READOUT_URGENT`,
which drops `ref_ready` and turns the urgent check on. Without it the urgent
check is not built.

When a reset or a link loss is raised, the log shows whether a scatter was
running, how many references it had walked and which return FIFOs held rows
the scatter was not taking:

    [316550000] soft reset 1 write starting with a scatter running, 149 references walked, return FIFOs held 1111

`event reset_walk_end DOMAIN CYCLES REFERENCES LEFT` (receive or SDRAM)
times a reset against the walk. Every soft reset of a domain measures how
long its write takes to raise the scatter's `stop`. This event then starts
the write when the running scatter has walked `REFERENCES - LEFT` minus that
latency, so `stop` arrives with about `LEFT` references still to go
(negative values land after the last one). The domain must have had a plain
reset earlier in the case.

Every event waits until the ASIC model has sent its queued frames, so a
plain reset lands after the last frame before it. `event reset rx CYCLES
FRAMES` starts the write once at most FRAMES frames are left to send (the one
on the wire counts), and the model stops at a frame boundary only after the
write, so the receive reset lands inside the stream. The frames still held
go out after the retrain and reach a receiver with no batch open. The
reference model takes this form only when those frames are LOOKUPS of the
open batch.

A few resets need writes that a plain `event reset DOMAIN CYCLES` does not
make. Each domain below is written from the current CONTROL value.

| Stimulus | Writes |
|---|---|
| `event reset core_sdram CYCLES` | CONTROL[0] and CONTROL[1] in one write, so the core reset clears CONTROL[1] after the status nibble |
| `event reset sdram_board CYCLES` | CONTROL[1], then a board reset of CYCLES oscillator cycles as soon as the write is acknowledged |
| `event reset sdram_board_cut CYCLES` | CONTROL[1] in a write cut after its last data nibble, which the port performs, then the board reset 0.1 us after the cut |
| `event reset rx_with_retrain CYCLES` | CONTROL[2] and CONTROL[8] in one write, CONTROL[2] cleared after CYCLES |
| `event reset rx_retrain CYCLES` | CONTROL[2], then CONTROL[8] in the write that clears it |
| `event reset rx_streaming CYCLES` | CONTROL[2] as for `rx`, but written at once instead of after the queued frames have left, so the reset lands in the frame on the link. The ASIC model finishes that frame and holds the ones behind it. |
| `event reset core_retrain CYCLES` | CONTROL[0] and CONTROL[8] in one write |
| `event reset_hold tx`, `event reset_hold sdram` | sets CONTROL[3] or CONTROL[1] and leaves it set for the lines that follow |
| `event reset_release tx`, `event reset_release sdram` | clears it again (a board reset clears it too) |
| `event retrain_request` | CONTROL[8] with the held bits kept |

## Short pulses on reset_n

Two commands put a board reset far shorter than `event reset board` on
`reset_n`, with the same bookkeeping.

`event reset_pulse WIDTH PHASE` takes `reset_n` low for WIDTH ps, starting
PHASE ps (below one SDRAM cycle) after a rising edge of `sd0_clk`. A pulse
of 1 ns can then fall between two edges of the SDRAM domain clock. The
testbench checks that the SDRAM domain is reset as by any board reset:

| Check | Limit |
|---|---|
| both `sd_cke` pins low | 40 SDRAM cycles (300 ns) after `reset_n` falls |
| every channel with a bank open at the fall of `reset_n` issued PRECHARGE ALL before its `sd_cke` fell | |
| STATUS[2] clear and every UPDATES_WRITTEN 0 | read once the pins are low |
| STATUS[2] clear while a channel has not loaded its mode register again, read every 10 us | |
| every channel loaded its mode register again | 250 us after the pulse |
| STATUS[2] set | 10 us after the last LOAD MODE |

`event reset_in_write ADDRESS VALUE START HOLD` writes VALUE to ADDRESS at
25 MHz, the port's top rate, and takes `reset_n` low for HOLD ps from START
ps after `qspi_cs_n` falls. When `reset_n` falls before the slave drives the
status nibble (880 ns into the access), the write must be answered 0x5. The
register is read afterwards and must read 0, so ADDRESS must be a register
whose reset value is 0, such as IRQ_ENABLE. The master does not retry this
write on a status of 0x5.

## Rate and latency

A case with a `rate_mlps` line gets two rate figures, and the target applies
to the steady state.

| Figure | From | To | Lookups counted |
|---|---|---|---|
| steady state | first BATCH_END | last BATCH_END | those of the batches that end after the first |
| whole run | end of the first LOOKUPS frame on the link | last BATCH_END | every lookup sent |

The whole-run figure includes the 200 us SDRAM power-up whenever the table
load is shorter than that (about 185 us of `one_row_full`), and the first
batch, which fills the pipeline. The steady-state window starts after both,
so it needs at least two complete batches. The latency of a batch runs
from the end of its last LOOKUPS frame on the link to its last BAG frame.
The worst one is printed for every case with a rate, and a case with a
`latency_us` line fails when it is above that. The same cases print the mean
spacing of BAG frames over the readouts of 64 bags or more, from the first
bag to the last, in ns and in transmit cycles, which shows the pace of the
mean-mode divider. It is only reported and checks nothing.

## Batch period trace

`make -C tb batch-period` measures the close-to-OPEN time `D` of small
batches. It writes the full-length cases `batch160`, `batch192` and
`batch208`, runs them three at a time with `+sdram_trace` on a testbench
built with `TRACE=1`, and passes the logs to `flow/batch_period.py`, which
prints per case the steady-state rate and the mean `D` from the CLOSE of a
batch to the OPEN two batches on. `D` is split along the channel whose END
reaches the scatter last, and the first three batches are left out. The run
takes about 4 minutes.

`TRACE=1` adds `trace/batch_trace.sv` to the Verilator sources and builds in
`BUILD/trace`, apart from the normal build. The bound modules print a
`TRACE` line, in ns, at every OPEN, CLOSE, scatter start and end, readout
start and end, END reaching the scatter, and every row or END that an SDRAM
channel takes. The script fails on a log without TRACE lines, SDRAM commands
or a verdict, and when a channel issued a different number of READs than
the rows it took.

## Resume after a retrain

Every retrain after the link was first up is timed from the first TRAIN
word the ASIC sends to the first SDRAM READ of the first batch whose OPEN it
sends afterwards. That READ is found by counting the device reads: it is the
one that takes the total of the four SDRAM models past the `rows` lines of
every batch before it in the expect file. A batch marked `either` before it
makes the count unknown, and the log then says that the retrain was not
measured. Each measured retrain prints one line:

    [483101667] resume after the retrain at 381150000: 101.95 us, LINK_UP after 1.23 us, batch 5 opened at 1.28 us

A case with a `resume_us` line fails when the worst figure is above it or
when no retrain was measured.

## PLL lock loss

`event lock_loss core HOLD_NS MODE` and `event lock_loss sdram HOLD_NS MODE
OPEN` drop the LOCK output of PLL A or PLL B for HOLD_NS. With MODE `stop`
the PLL outputs stop low, with `slow` they run with 30 % longer periods.
After HOLD_NS the outputs run at their set frequency again and LOCK rises
1 us later. The event calls a task of the PLL model inside the design, so it
runs on the RTL only and fails a gate-level run.

An SDRAM lock loss is aimed. The testbench waits until every channel in the
mask OPEN has issued a READ within the last 60 ns, so its burst is still
running, and every other channel has all banks closed, and only then drops
the lock. The cut flags of TABLE_SUSPECT therefore follow from the case and
not from where the traffic happens to stand. The wait fails the case after
500 us. During the lock loss the SDRAM models accept CKE falling inside a
burst or with a bank open, and the testbench raises the refresh waiver.
2 us after LOCK rises it checks the first command of each channel after CKE
rose again.

| Channel | First command after the relock |
|---|---|
| in OPEN | PRECHARGE ALL at the sixth clock with CKE high |
| not in OPEN | none, since the 200 us power-up wait has begun |

A core lock loss resets the register file, so the testbench restores its
copies of CONTROL and IRQ_ENABLE, and the next `wait_idle` expects
LAST_BATCH_ROWS to read 0 on every channel until a batch completes.

## ASIC link model

The transmit side sends TRAIN words (every 16th word ALIGN) until it receives
LINK_UP, then IDLE words and the queued frames. A frame leaves only when its
record and update costs fit under the last CREDIT limits. The model keeps its
own frame numbers and running totals, from zero after a LINK_UP with bit 17
set, and rewrites the header words of a frame, with its header check and CRC,
to carry them. A header check or CRC that the stimulus got wrong on purpose
stays wrong by the same bits. `corrupt_next` is applied after that rewrite,
to the next frame taken from the stimulus, never to a resent copy.

The model retrains when the stimulus asks for it (`retrain`, `link_loss`).
Those events wait until every queued frame has left and then act up to
100 ns later, so a few IDLE words can come first. `train_next` is queued
with the frames instead, and its first TRAIN word follows the last word of
the frame before it, with no IDLE between.
When the stimulus resets the receive, core, SDRAM or whole FPGA, the model
stops sending frames and sends IDLE until the FPGA reports the flush, then
retrains. TRAIN words sent earlier could reach a receiver that is still up
and read as a link loss. Without a FLUSH within 8192 words it retrains anyway.
It also retrains when the FPGA's transmitter is up but no CREDIT frame has
arrived for 1024 words, which is how it notices a receiver that dropped the
link on a framing error.

Each lane of the transmit side lags the forwarded clock by its own part of
a bit (67 to 1542 ps), every data edge moves by +320, -320 or 0 ps in turn,
and the clock arrives 1400 ps late for the FPGA's clock insertion. Every
lane then has an eye of 41 DELAYF taps, and no single tap count lies inside
all eight, so only a trained receiver comes up. A case can change these
figures and wait for a search to end:

| Stimulus command | Effect |
|---|---|
| `event rx_lane LANE LAG JITTER` | lag and jitter of one lane in ps (LAG below 2000, JITTER below 800) |
| `event rx_insertion PS` | clock insertion in ps, below 2300 so that one clock edge of each direction is in flight |
| `event wait_us N` | waits N us, for instance for the 48 us full search after a receive reset |
| `event wait_bags N` | waits until N more BAG frames have arrived, to aim the next line inside a readout |

A copy of `lane_training_disabled` with these default lanes (its `rx_lane`,
`rx_insertion` and RX_EYE lines removed) times out without a LINK_UP after
the retrain that loads RX_DELAY with the search disabled, and passes with
the search left on.

The receive side samples each lane half a bit after every forwarded clock
edge, locks each lane's bit phase on eight TRAIN bytes in a row and deskews
the lanes on ALIGN. A frame with a bad CRC, non-zero padding or a word between
frames that is not IDLE, TRAIN, ALIGN or a frame start is an error, except for
the one frame a transmit or board reset may cut short. A core reset finishes
the frame on the wire with an inverted CRC, so one frame with a bad CRC is
let through from the start of a core reset until its FLUSH arrives. Its CRC
field must be exactly the inverse of the CRC-32 of the bytes that went out,
or the case fails.

## Numbered UPDATE frames

The model numbers UPDATE frames as it sends them and puts the number of the
next one into every OPEN, so the stimulus leaves that byte at zero. In NOP,
LOOKUPS and CLOSE the stimulus byte goes out as it is. The model keeps every
UPDATE frame until the write count of a CREDIT frame covers all its updates,
and it goes back to frame E when a CREDIT frame shows E at a frame whose last
copy is numbered below F. Resent frames go ahead of anything new, and a new
UPDATE frame waits while it would be 128 or more past the last E seen. While
it waits for credit or for E to pass a frame, the model sends a NOP, and one
more after every CREDIT frame.

The first CREDIT frame after LINK_UP decides the resend. With the restart bit
set, every frame not confirmed is numbered again from 0 and resent. Without
it, the frames from E go again. Nothing is sent after LINK_UP until that
CREDIT frame has arrived.

| Stimulus command | Effect |
|---|---|
| `corrupt_nop BYTE XOR` | damages the next NOP the model makes itself |
| `go_back` | goes back to the last E seen, at once |
| `replay_timer WORDS` | goes back only every WORDS words while a frame is not below E, 0 restores the CREDIT rule |
| `beyond_credit FRAMES DROPPED` | the next FRAMES frames ignore the credit, DROPPED is for the model |
| `record_overrun FRAMES INDEX` | as `beyond_credit`, and the model takes frame INDEX of them as the one that overruns the record path |
| `cut_next WORDS` | stops the link clock after WORDS words of the next frame, then retrains |
| `corrupt_flush` | the model drops the next FLUSH as damaged, the checker still matches it |
| `expect_go_back NUMBER` | fails unless a CREDIT frame sent the model back to frame NUMBER since the last such line |
| `expect_window_stop` | fails unless the window has stopped a frame |
| `wrong_number_next` | the next OPEN carries the number after the one due, with a good header check and CRC |

`wait_idle` also waits until E has passed every UPDATE frame sent, and, with
no batch open in the stimulus, until the write count confirms every update.
The model takes that point as settled.

The model checks the numbering on every CREDIT frame and at the end of a
case. A flush is any receive, core, SDRAM or board reset.

| Check | When |
|---|---|
| E and restart bit 0 and 1 in the first CREDIT frame after LINK_UP | after a flush |
| at most 135 updates below E still kept (the pool's 128, and 7 more of a frame partly confirmed) | after a flush |
| FLUSH before LINK_UP, unless the FLUSH was damaged on purpose | after a flush |
| no CREDIT frame ahead of FLUSH shows a restart that the last CREDIT frame before the flush did not, unless the flush came from a receive or board reset, which sets the restart bit at once | after a core or SDRAM flush |
| LINK_UP with bit 17 clear, and F equal to the next frame number in the first CREDIT frame | after a transmit reset |
| LINK_UP with bit 17 set | after a transmit reset during which, or just before which, the ASIC retrained |
| E equal to the number of the first frame kept and not yet below it | every CREDIT frame |
| write count not past the updates below E, and not past the WRITE commands on the SDRAM pins since the restart plus the updates beyond the device (global slot 3,670,016 and up), which the receiver drops and confirms without a write | every CREDIT frame |
| update limit at most 128 past the running total | every CREDIT frame |
| record limit at most 512 past the running total | every CREDIT frame with the link up |
| update limit and F never behind those of the last CREDIT frame with the link up since LINK_UP, and the record limit never more than 544 behind (a LOOKUPS frame that fails its CRC leaves its records in the FIFO and out of the total) | every CREDIT frame with the link up |
| E and write count never behind the last CREDIT frame with the link up since LINK_UP, unless the restart bit is set | every CREDIT frame with the link up |
| E 0 whenever the restart bit is set | every CREDIT frame with the link up |
| no link up bit after a CREDIT frame with it clear, until the next LINK_UP | every CREDIT frame |
| all update credit back, nothing kept, and E, F and write count of the last CREDIT frame equal to the model's own | end |
| all 512 record credits back | end |
| UPDATE_SEQ_EXPECTED equal to E and the restart bit of the last CREDIT frame | end |
| every slot updated in the run holds its newest update in the SDRAM model | end |
| UPDATES_IN equal to the updates below E, and UPDATE_FRAMES_OUT_OF_ORDER at most the copies not taken | end, without a flush or core reset |
| UPDATES_WRITTEN[c] and the WRITE commands of channel c equal to the updates taken for it | end, without a flush |

The newest contents of a slot come from the stimulus, so a board reset
clears that list. A flush here includes a lock loss of the core or SDRAM PLL. With `resume_us N` in the expect file, the case fails
when the first BATCH_END after the LINK_UP that follows the last FLUSH comes
more than N us after that LINK_UP.

`run_cases.py` turns numbering on when the register file has
UPDATE_SEQ_EXPECTED or UPDATE_FRAMES_OUT_OF_ORDER, or with `--numbering on`,
and prints which it chose. Otherwise it passes `+unnumbered_updates`, and the
model sends zero numbers, never goes back, restarts its totals on every
LINK_UP and skips every check of the table above except the slot contents and the
limits and link up bit of CREDIT frames.
UPDATE_SEQ_EXPECTED and UPDATE_FRAMES_OUT_OF_ORDER lines of the expect files
are skipped too.

## SDRAM model

Each channel is modelled as one 32-bit device (two x16 parts sharing all
commands). Storage is a fixed open-addressing table of 256 K words per
channel, which fails loudly when full. Words never written read as
`0xDEADBEEF` xor their address. The model checks the init sequence, every
command against the bank state and the -7E timing (tRCD, tRP, tRC, tRAS,
tRRD, tRFC, tWR, tMRD, tIS, tIH), bank address 0 and A[12:10] clear with
every LOAD MODE (the data sheet reserves those bits), whole-slot writes of
exactly 18 words that start on a slot, read data still due on the bus when
a WRITE arrives, and the refresh rate. Refresh is checked two ways: no gap above two tREFI outside an
SDRAM or board reset, and every 64 consecutive refreshes within 64 times 7.0
us plus 1 us. Retention follows the device's guarantee, so only AUTO REFRESH
restores a row. Before the first refresh the rows are taken as refreshed in a
steady pass at 7.0 us, so a refresh pause longer than the 6.7 ms of slack
loses the rows next in line, and reading or refreshing such a row with data in
it is an error.

While the testbench has opened a cut window for a lock loss, CKE may fall
inside a burst or with a bank open. The burst is then suspended and resumes
when CKE rises, a write burst takes whatever is on DQ (a fixed pattern for an
undriven bus) and may run past its slot, and the pins are not checked for
setup and hold at the moment of the cut or while CKE is low.

Read data reaches the FPGA pin tAC after the device clock edge, stays tOH
after the next one and is unknown in between. The round trip added on top
stands for the clock pad, the board in both directions and the input pad,
6.2 ns being the middle of the range assumed by the SDRAM PHY's read capture
budget.

## Primitive models

`prims/` holds simulation models of the ECP5 primitives the RTL instantiates.
The PLL measures its input over two edges and then runs open loop, with each
output at VCO / DIV and phase (CPHASE - (DIV - 1) + FPHASE / 8) VCO periods.
LOCK rises 5 us after the input is measured, far sooner than the silicon, so
that a run does not wait milliseconds. Its task `drop_lock` takes LOCK low for
a lock loss (see PLL lock loss above). The outputs leave their grid at their
next edge, so a clock stops or changes frequency on a whole pulse, and every
output of the PLL restarts on one new phase grid, which keeps CLKOS of PLL B
1.25 ns behind CLKOP. DELAYF steps 25 ps per tap over 128
taps. DP16KD keeps widths 1, 2 and 4 apart from widths 9 and 18 and refuses a
block that mixes the two groups. MULT18X18D models the input, pipeline and
output registers but not the shift, cascade or C paths.

## Line coverage

`make coverage` builds the testbench with Verilator's line and toggle
coverage (`COVERAGE=1`), runs every short case and merges the data of the
cases that pass. A failing case, listed or not, adds nothing.
`flow/coverage_report.py` then counts every RTL line on which a statement
starts, once, and judges it by the first of these methods that applies.

| Method | Lines | Covered when |
|---|---|---|
| line | lines named by a Verilator line point or if/else branch point | every such point was hit |
| toggle | continuous assignments, port connections, procedural assignments without a line point | every signal the line drives (for a connection, every signal it names) went 0 to 1 and 1 to 0 on one bit |
| call | statements of package functions, which Verilator gives no point | a covered line calls the function |

A driven signal is judged on one bit and not on every bit, because a line
point tells us no more than that the statement ran and changed something.
Asking every bit to toggle would measure data values, such as the top bits
of a counter, rather than lines. A literal bit select (`q_valid[0]`)
narrows the check to those bits, and a select by a genvar or parameter is
judged on the whole signal. Points of every instance and parameter set of
a module are summed first, so a line counts as covered when any instance
covered it.

Lines that hold no statement do not count: declarations, comments, `begin`
and `end`, case labels, `always` headers, continuation lines and port
lists. Neither do constant assignments and tie-offs, functions that only
the elaborator calls (the CRC tables), and generate branches that the top
level does not elaborate (the fabric stand-in in `sdram_phy`), and
procedural lines with neither a line point nor a signal to judge, which are
the simulation checks in `scatter`. The report names the last three.

The report prints a table of counted and covered lines per file with the
split by method, and writes every uncovered line with its source text to
`build/coverage/uncovered.txt`. It fails when the total is under 90 %, when
an RTL file has no counted line, when a case of the index has no data file,
when a line of the data cannot be parsed, or when a signal it must judge
has no toggle point. `make coverage-selftest` feeds it five damaged copies
of the last merged data and expects each of these failures.

Note that a signal held constant elsewhere in the hierarchy still counts,
so its lines can never be covered. Examples are the path resets of
`rx_core`, tied to 0 at its only instance, and the pad bits of a 36-bit RAM
port. The parser reads only the SystemVerilog the RTL is written in and
stops with an error on anything else. Toggle coverage roughly halves the
simulation speed, to about 20 us of simulated time per second.

## Gate-level smoke test

`make gate` runs the `smoke` and `mixed_bags` cases on the synthesized
netlist, two at a time. `smoke` reads one or two slots per channel.
`mixed_bags` sends four batches of seven, four, two and three bags with rows
repeated inside and across bags, flags two bags (a row past its table's
count and a lookup of a disabled table), has a batch dropped for a bag number
past its count, and reads 28 slots, five to nine on each channel. Every bag
is compared with the reference model as in any other case.
`flow/gate_smoke.sh` writes the yosys JSON back out as Verilog, and the
testbench is built around
it with yosys' ECP5 cell models in place of the RTL, except for the
primitives that `prims/` models. The netlist's C++ is compiled without
optimization (`OPT_FAST=-O0`), because at the default `-Os` the compile took
about 20 minutes and the case itself ran for 22 s.

A two-state simulator cannot show two drivers fighting on one net, so the
gate build (define `GATE_LEVEL`) adds a monitor of the SDRAM DQ pads.
`gate/dq_probe.py` finds the tristate cell of each of the 128 DQ pins in the
netlist, and `gate/dq_pad_monitor.sv` follows its enable against the read
data of the SDRAM models. Before the verdict it prints one line per channel:

    sd0_dq: pad enables rose 32 times, 32 of 32 pins rose and fell, SDRAM read data on the pins for 137 ns in 1 bursts, both ends driving for 0 ps

The case fails when a pin's enable never rose and fell, when a channel
returned no read data, or when the FPGA and the SDRAM drove a channel at the
same time for any length of time. A netlist whose enables are tied on fails
the first and the last of these, and the build stops when a DQ pin has no
tristate cell at all.

## Four-state run

`make icarus-x` (`flow/icarus_x.sh`) runs `four_state/tb_four_state.sv` on
the RTL in Icarus. The testbench has the oscillator, a board reset of 1 us,
the ASIC link model, which trains the link until it sees LINK_UP, the four
SDRAM models and the QSPI master. 20 us after the resets release, the master
reads ID, writes IRQ_ENABLE, reads it back and reads STATUS, so the QSPI data
pins are driven and released.

`icarus_x.sh` then runs the case `four_state_batch` (`+case=`). Its
descriptors are written over QSPI, one UPDATE frame loads a row on each
channel, and one batch of five bags reads them, with rows repeated in a bag
and one bag flagged by an out-of-range row, so that the SDRAM writes and
reads, the reduction, the rounding and the framer run in four-state. The
testbench takes only `reg_write`, `reg_expect`, `frame` and `wait_idle`
from a stimulus file, and `batch`, `bag` and `counter` from an expect file, and fails on any
other line. Each BAG frame is compared with the model's values with `!==`,
so an unknown bit in a vector fails the run, and so does a batch not
answered within 400 us of the first register write (`+case_limit_us`). The
counters of the expect file are read at the end, after a quiet spell of
20 us. The link model holds the write count of every CREDIT against the
WRITE commands at the SDRAM pins, as in `tb_top`.

The pins are checked from the moment every reset of the top level has
released (`rst_core_hard_n`, `rst_core_n`, `rst_sdram_hard_n`, `rst_sdram_n`,
`rst_rx_n`, `rst_tx_n`), 1 ps after every change of any of them and every
10 ns besides. The default 240 us takes every SDRAM channel through its
200 us power-up wait, the mode register and into refresh.

| Pins | Legal values |
|---|---|
| `irq_n`, `led`, `sd_cke`, `tx_clk`, `tx_data` | 0, 1 |
| `sdN_clk`, `sdN_ras_n`, `sdN_cas_n`, `sdN_we_n`, `sdN_a`, `sdN_ba` | 0, 1 |
| `sdN_dq`, while the SDRAM model is not driving | 0, 1, Z |
| `qspi_io` | 0, 1, Z, and only Z once `qspi_cs_n` has been high for 1 ps |

The run also fails on an error from a model, when the resets have not
released after 50 us, when the link does not come up, when a register access
is not answered or reads unknown, and, in runs of 240 us or more, when a
channel has not loaded its mode register.

| Plusarg | Default | Use |
|---|---|---|
| `+check_us=N` | 240 | how long the pins are checked |
| `+release_limit_us=N` | 50 | time allowed for every reset to release |
| `+pll_lock_ps=N` | 5000000 | PLL lock time, as in `tb_top` |
| `+inject_x` | off | X into `output_unit.framer.train_count` as the transmit reset releases |
| `+case=NAME` | none | case to send once the register accesses are done |
| `+cases_dir=DIR` | `tests/cases` | where the case files are |
| `+case_limit_us=N` | 400 | time allowed for every batch of the case to be answered |

After the clean run, `icarus_x.sh` runs again with `+inject_x +check_us=10`
and no case. The planted X stands for a register left without reset, and the
run must fail with `tx_data` unknown.

Icarus does not compile the update pool's check that each channel frees its
slots in queue order, because it keeps a queue per channel in an array of
queues, which Icarus 13 does not take. The check is built for Verilator
only, so the four-state run goes without it.

Icarus 13 reads the RTL as written, so no converted copy is needed. It warns
that a constant part-select in an `always_comb` block makes the block
sensitive to the whole vector, which costs only time, and that `unique` on a
case is ignored, so this run does not report a violated `unique`. Variables
start at X, so a register without reset stays unknown until it is first
written. Note that the usual Verilog X-optimism applies inside the design: an
`if` or `case` on an unknown select takes the else or default branch. An X
can therefore be hidden before it reaches a pin, and the run shows only that
none reaches one.

## Known limits

The Icarus run needs the RTL to stay inside the SystemVerilog that Icarus 13
reads, which leaves out `inside` and assignment patterns with member names.
At 2e4ea74, `tb_top` built for Icarus (`make -C tb CASE=smoke SIM=icarus`)
stops at once with a segmentation fault of `vvp`, for `smoke` and
`four_state_batch` alike. The build itself passes, and the cause has not
been looked into. The four-state testbench is not affected.
At about 45 us of simulated time per second in Verilator, a short case of
1 ms takes about 25 s. Lane skew has only been run against a stand-in for
the FPGA, and the wait for FLUSH after a reset has not been run yet.

Only the core and SDRAM PLLs can lose lock in a case. A lock loss of the
transmit PLL, and one during the power-up wait of the SDRAM, are not
covered.

The numbered mode of the ASIC model has run only against a receiver that
does not number UPDATE frames (commit 0795aa2). There the second UPDATE
frame or the first OPEN carries a nonzero number, which that receiver reads
as part of the length, so every case stops with a header error. The go-back,
the window, the flush rule and the checks of the numbering table have
therefore not yet seen a receiver that follows the rule.
