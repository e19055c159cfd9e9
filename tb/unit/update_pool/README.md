# Update pool testbench

The testbench drives an update stream into `update_pool`, keeps the entries
each channel queue must show in `due` and pops the queues as the channels do.
Every head popped is compared with the front of `due`, so an entry that is
lost, repeated or out of order fails the run, and so does a wrong kind,
epoch, slot or slot word.

| Phase | What is checked |
|---|---|
| mixed traffic, slot limit, cut stream | routing, marker broadcast, slot reads, the 128-slot limit, freed and written counts |
| one queue full (twice) | one channel stops popping while the others pop with random gaps. The stream must stall with that queue within four entries of 512, and every entry comes out in order once it pops again. |
| all queues full | every channel stops, then the channels pop again one at a time |
| slow queue | one channel pops 3 % of the time, so the pool stops and starts at the room margin for 1,500 markers |
| head latency | single markers and updates into empty queues |
| flush with updates queued | discards counted as lost, freed and written counts untouched |
| flush after a push | a marker or an update goes into empty queues, and the pool samples the flush at the edge that takes the entry or up to three edges later |

Throughout the run a queue may not hold more than 514 entries by the
testbench's count (accepted less popped). The block RAM holds 512, and the
fetch register, the stage beside the block RAM and the head register one
each, so 515 entries fit. The limit was set before the stage went in, and
the current design reaches exactly 514 (511 in the block RAM), so the check
has no entry to spare.

The head of an empty queue must show at the fourth, fifth or sixth clock
edge after the edge that accepts the entry. The six stages are the push
register, the write pointer, the stored flag, the block RAM output register,
the stage beside the block RAM and the head register. The design shows it at
the sixth, and a head at the third or earlier was read before its entry was
written.

After a flush, `flush_done` must rise only when no queue head is shown and
every queued update has been counted as lost, and then stay high with no head
until the flush falls.

## Planted faults

`make -C tb/unit/update_pool faults` runs the testbench on the clean design
and on four broken copies of `rtl/update_pool.sv`, made in the build folder.
It fails unless the clean design passes and each fault is reported by the
check named below. A copy that does not build counts as missed.

| Fault | Check that catches it |
|---|---|
| room threshold at 511 instead of 508 | queue holds more than 514 entries |
| stored flag set by the input decision's push | head shown before it was written |
| stored flag from a registered write pointer | head not shown by the sixth edge |
| `flush_done` without the registered push | `flush_done` falls or a head shows after it rose (offset 0) |

At 09f0f18 the second fault is reported missed. Its copy stops at 94 us on
the pool's own read-while-written check (`update_pool: queue 0 entry read
while written`) before the testbench sees the early head, and the script
waits for the testbench's message.

The testbench uses unpacked structs and queues of them, which Icarus 13 does
not read, so it runs in Verilator only.
