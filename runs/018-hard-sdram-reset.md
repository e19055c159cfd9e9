# Run 018: hard SDRAM reset

`board_reset_mid_traffic` failed because the board reset went straight into
the SDRAM domain's reset synchroniser. Every channel dropped `sd_cke` and
its command register at once, so the pages it had open stayed open through
the 200 us power-up wait, and a burst in progress saw its clock enable fall.
With the device model of this run the case at commit 0795aa2 fails on both:

    [222153750] sdram0: CKE low with bank 0 open
    ... 11 banks on the four channels
    [339378750] sdram0: bank 1 open for more than 120000 ns (tRAS max)
    RESULT board_reset_mid_traffic FAIL sdram0: CKE low with bank 0 open

## Fix

The board reset now reaches the SDRAM domain as a level, and the SDRAM
reset controller closes the channels before it resets the domain (commit
1900a18). A channel in a close starts nothing new, lets its burst end with
`sd_cke` high, issues PRECHARGE ALL and reports itself closed through the
registered tree of the soft stop. Only a loss of the SDRAM PLL lock still
resets the domain at once. Such a cut is recorded by two flags per channel
that no reset clears, and is reported in TABLE_SUSPECT, STATUS[9] and an
SDRAM_CUT error-log entry (specification, section Hard SDRAM reset).

The device model now checks tRAS max at every clock edge and at the end of
the run, and when `sd_cke` falls it checks that every bank is closed and
that tRP, tRFC and the read data have run out (commit d617846).

## Results

| Check | Before (0795aa2) | After (1900a18 and again at e99629f) |
|---|---|---|
| `board_reset_mid_traffic` | FAIL, 11 banks open at CKE low, 11 past tRAS max | PASS |
| `make sim` | 44 of 45, one listed miss | 45 of 45 |
| `make unit` | 11 of 11 | 11 of 11 |
| channel close in the channel unit testbench | not tested | 17 cycles in a write burst, 6 during an update fetch, bound 30 |

Out of context with `flow/ooc.sh`, seed 1, static placer, at a third above
the clock. The channel's worst path after the change is the epoch check of
the marker tracking (`allowed_q`), which the change does not touch, so the
loss is placement. The register file's `qspi_sck` paths missed the
120 MHz target before the change too, and its QSPI slave is unchanged.

| Unit | Target MHz | Before (0795aa2) | After (1900a18) |
|---|---|---|---|
| sdram_channel (`clk`) | 177 | 185.32 | 178.54 |
| reg_file (`clk`) | 120 | 138.29 | 139.33 |
| reg_file (`qspi_sck`) | 120 | 110.38 | 104.62 |
| sdram_reset_ctrl | 177 | 392.62 | 291.04 |

The new checks were each seen to fail once. Besides the old RTL above, a
channel whose idle flag ignores the close (planted by hand with
`UNIT_REPLACE`, not in the mutation table) fails the channel unit testbench:

    close 1: every channel closed 1000 cycles after the request
    ERROR a channel reported a cut after a clean close

A register file that holds the TABLE_SUSPECT clear for two cycles fails its
unit testbench with `TABLE_SUSPECT clear high for 2 cycles`. Removing the
close from the scheduler's `closing` term alone was not caught, because a
channel never has more than one update write queued, so a soft stop ends
within the bound as well.

## Lock loss

No committed simulation loses the SDRAM PLL lock, because the PLL model
never drops it. An ad hoc copy of the channel unit testbench (not
committed) reset the channels in mid-traffic with a read burst running on
channel 1. The device model reported the cut as it should (`CKE low during
a burst`, `CKE low with bank 2 open`, `CKE low while read data is still
due`), the channels reported `cut 1111` and `cut_open 0010` in the first
cycle after release, and channel 1 put PRECHARGE ALL (address 0x400) on its
pins six cycles after release. The crossing of TABLE_SUSPECT into the core
and the SDRAM_CUT entry of a real cut were not simulated. The register side
is checked by the register file unit testbench alone.

## Not run

No place and route of the whole design was run on this RTL, so the
crossing check has not seen the four new TABLE_SUSPECT crossings of
`flow/crossings.tsv`. `make synth` passes (7.5 minutes). `make icarus-x`
passes at commit 85940f5 (`228030 pin checks, 0 unknown`, and the planted X
is caught), so the flops without reset start known. The gate-level smoke
test and line coverage were not repeated.
