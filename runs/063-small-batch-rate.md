# Run 063: rate of small batches at the rated mix

The specification claimed 72 M lookups/s for batches of 160 lookups or
more, from a close-to-scatter time of ``0.6 + 0.01272 N`` us whose 0.6 us
was assumed. Three full-length cases were added, `batch160`, `batch192` and
`batch208`, at the rated mix (four lookups a row, 16 a bag) with one update
per 72 lookups, and run on the top-level testbench (Verilator) at 98807e2.
The rate is the testbench's steady-state figure. Other seeds are the same
generator function under other case names, not committed.

| Case | Rate | Other seeds | ``D``, mean |
|---|---|---|---|
| `batch160` | 69.69 M/s | 69.95, 70.09, 70.56 | 2.82 us |
| `batch192` | 70.97 M/s | 71.68, 72.16, 72.35 | 3.27 us |
| `batch208` | 73.12 M/s | 73.21, 73.63, 73.65, 73.74 | 3.37 us |
| 176 lookups, not kept | 70.61 M/s | 70.97, 71.01 | |
| `batch256`, no updates | 75.95 M/s | | |

A batch holds one of the two hash and reference buffers from its OPEN to
the end of its scatter, and the records of the next batch are already
waiting in the record FIFO, so the period is ``(N/90 + D)/2``, with ``D``
from the CLOSE to the OPEN that takes the freed buffer. A trace of the
segmenter shows the OPEN waiting on the buffer alone:

    OPEN_WAIT epoch=55 open_valid=0 alloc_free=1 buf_busy=11 serve=1 fifo=321

On `batch160` the inserts take 1789 ns, the period 2303 ns, which equals
(1789 + 22 + 2793)/2. ``D`` fits ``0.78 + 0.01272 N`` us, not 0.6. On the
channel whose end reaches the scatter last, it splits into 0.45 us from
the CLOSE to the first READ (the banks' close, the request crossing, the
slot map's division by 28, PRECHARGE and ACTIVATE), 1.72 us of READs (13.1
slots against a mean of 10.6), 0.44 us from the last READ to its end at
the scatter, 0.18 us to the end of the scatter and 0.02 us to the OPEN.

Meeting 72 M/s at 160 lookups needs about 0.15 us off ``D``. The fixed part
is spread over steps of 0.2 us at most in three clock domains: an earlier
bank scan would save about 55 ns, a faster slot division about 37 ns, and a
buffer released before the scatter's drain about 100 ns, the last on the
core's critical path. A third buffer needs 40 more block RAMs with 10
free. No RTL change was made. The specification now gives the measured
``D`` and 208 lookups as the smallest batch at 72 M/s, and 160 stays a
listed miss. `batch160` and `batch192` are listed in
`tests/known_failures_full.txt`.

The per-batch trace was a bind module and scripts kept outside the tree
when this run was made; the rates come from the committed cases alone.
The 64-lookup and smaller figures in the specification are estimates from
the fit, not measured.
