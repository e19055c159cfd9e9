# Run 053: the framer's mean paths shortened, mean-mode credit spacing

Run 052 missed the transmit clock on every finished seed (132.33 to 139.76
MHz) in the framer. Out of context the framer with the divider reached
167.90, 174.46 and 190.77 MHz on placer seeds 1 to 3 at 200 MHz
(`flow/ooc.sh`, the same at f112ebd). Its worst paths were the prefetch's
pop, whose cone took the divider's ready and cut flags through the frame's
entry pop, and the word-queue push, which synthesis ran into the carry chain
of the word count.

We made four changes, each a restructuring with no change of function:

- the sum-mode pops of the prefetch are written out apart from the entry
  pop, so the divider's flags stay out of the prefetch enables (c4ad300)
- the word count is stepped both ways ahead of the push, which picks last
- the queue's not-empty flag and the LOAD that pops a descriptor come from
  flops, each checked against its live term in simulation
- the mean-mode wait comes from a flop set from the next values of its terms
  (d76e11e)

Each new flop is planted a cycle late by `make early-flag-faults` and its
check catches it (three new rows, 40 plants).

| Framer out of context (200 MHz) | Seed 1 | Seed 2 | Seed 3 | Output unit growth (LUT4) |
|---|---|---|---|---|
| f112ebd | 167.90 | 174.46 | 190.77 | 555 |
| c4ad300 (pops, count, two flags) | 191.09 | 184.50 | 194.44 | 553 |
| 3b0a6fd (with the credit spacing) | 200.24 | 188.79 | 184.91 | 555 |
| d76e11e (wait from a flop) | 200.84 | 174.46 | 192.60 | 543 |
| d76e11e with both stepped counts kept as nets (not taken) | 203.54 | 195.58 | 201.29 | 576 |

The last row would exceed the growth limit together with the segmenter's
15 LUT4, so it was dropped. Seed 2 of d76e11e spends most of its path on
wire between the push and the count.

Synthesis and place and route of the whole device for 5dd04ef (the framer
of c4ad300 with the credit spacing, SDRAM side as in run 052), seeds 2 and
3 only, in a clean clone with its own build folder:

| Seed | Core | SDRAM | Receive | Transmit | Hold | Routing |
|---|---|---|---|---|---|---|
| 2 | 93.01 | **131.73** | 152.35 | 171.76 | pass (0.059 ns) | 57.6 min |
| 3 | 90.60 | **122.74** | 172.41 | 167.59 | pass (0.059 ns) | 64.4 min |

Transmit now meets its target on both seeds with 17 to 22 MHz to spare,
against 132.33 to 139.76 MHz in run 052. SDRAM still misses. Seed 3 fails
on channel 2's END decision through the return FIFO's ready into the
request FIFO's pop, as before. Seed 2 fails by 0.091 ns from the update
stage's head through the pool's input decision (six LUTs, 3.9 ns of wire)
and by 0.065 ns from a request FIFO block RAM to its output rank over 3.3
ns of wire.

```
seed3 -0.647 ns channel3 -> g_channel[2].request_fifo.g_out_pair.pair.count_next
seed2 -0.091 ns update_stage_near.entry_0 -> pool.fill_room_next -> pool.filling_next -> accept flops
seed2 -0.065 ns g_channel[2].request_fifo.g_whole.mem.0.0/DOB5 (4.413) -> rank_data (7.715)
```

Synthesis: 43,597 LUT4 and 3,416 CCU2C. Crossings and pad routes were
written for both seeds and not judged here, because neither seed is a
candidate.

The credit spacing: in mean mode a CREDIT frame that is due stops the early
load of the next header, and the divider drains and refills its pipeline,
about 40 transmit cycles. With the 24-word spacing of sum mode the record
limit sent CREDIT after nearly every mean frame. A limit change alone now
waits for the 160-word interval while mean frames go. On the full-length
mean cases (generator of dbc818e, RTL of 5dd04ef):

| Case | 6eed81a / dbc818e | 5dd04ef |
|---|---|---|
| `rated_mix_mean` | 29.30 M/s, 381.6 us, BAG frame every 81.9 cycles, read-wait bound tripped | 32.20 M/s, 337.7 us, every 74.4 cycles |
| `one_row_full_mean` | 29.62 M/s | 32.20 M/s |
| `one_bag_full_mean` | 42.69 M/s, read-wait bound tripped | 45.71 M/s |

Every bag stays exact. The first form of the spacing compare (5dd04ef)
mapped to 582 LUT4 of growth in `make unit-size`; written as two constant
compares (3b0a6fd) it gives 555. The new full-length case
`resume_worst_point_mean` (ba38800) resumes 337.00 us after the retrain
against 100 us, a listed miss.
