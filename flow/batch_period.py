#!/usr/bin/env python3
"""Close-to-OPEN time of the batches in traced testbench logs."""
import argparse
import re
import statistics
import sys

TRACE = re.compile(r"^TRACE (\d+) (\w+)((?: \w+=\d+)*)\s*$")
COMMAND = re.compile(r"^\[(\d+)\] sdram(\d): command ([01]{3})\b")
RATE = re.compile(r"steady-state rate ([\d.]+) M lookups/s")
VERDICT = re.compile(r"^RESULT (\S+) (PASS|FAIL)")
READ = "101"
CHANNELS = 4

# The first batches fill the pipeline and are left out of the means.
FILL_BATCHES = 3


class TraceError(Exception):
    pass


def read_log(path):
    events = []
    reads = {channel: [] for channel in range(CHANNELS)}
    rate = verdict = None
    with open(path, errors="replace") as log:
        for line in log:
            match = TRACE.match(line)
            if match:
                fields = dict(field.split("=") for field in match.group(3).split())
                events.append((int(match.group(1)), match.group(2), {k: int(v) for k, v in fields.items()}))
                continue
            match = COMMAND.match(line)
            if match:
                if match.group(3) == READ:
                    reads[int(match.group(2))].append(int(match.group(1)) / 1000)
                continue
            match = RATE.search(line)
            if match:
                rate = float(match.group(1))
            match = VERDICT.match(line)
            if match:
                verdict = match.group(2)

    if not events:
        raise TraceError("no TRACE lines, so the simulator was not built with TRACE=1")
    if not any(reads.values()):
        raise TraceError("no SDRAM READ commands, so the case was not run with +sdram_trace")
    if rate is None:
        raise TraceError("no steady-state rate line")
    if verdict is None:
        raise TraceError("no RESULT line, so the case did not finish")
    return events, reads, rate, verdict


def one_per_epoch(events, kind):
    times = {}
    for time, name, fields in events:
        if name != kind:
            continue
        if fields["epoch"] in times:
            raise TraceError(f"{kind} of epoch {fields['epoch']} seen twice")
        times[fields["epoch"]] = time
    return times


def batch_steps(events, reads):
    opens = one_per_epoch(events, "OPEN")
    closes = one_per_epoch(events, "CLOSE")
    scatter_ends = one_per_epoch(events, "SCATTER_END")
    ends = {(fields["channel"], fields["epoch"]): time for time, name, fields in events if name == "END"}

    # Each row taken by a channel gives exactly one READ, in order.
    channel_reads = {}
    for channel in range(CHANNELS):
        takes = [fields["epoch"] for _, name, fields in events
                 if name == "TAKE_ROW" and fields["channel"] == channel]
        if len(takes) != len(reads[channel]):
            raise TraceError(f"channel {channel} took {len(takes)} rows but issued {len(reads[channel])} READs")
        for epoch, time in zip(takes, reads[channel]):
            channel_reads.setdefault((channel, epoch), []).append(time)

    steps = []
    for epoch in sorted(scatter_ends)[FILL_BATCHES:]:
        if epoch not in closes or epoch + 2 not in opens:
            continue
        if any((channel, epoch) not in ends for channel in range(CHANNELS)):
            raise TraceError(f"epoch {epoch} ended its scatter without an END from every channel")

        # follow the channel whose END reaches the scatter last
        last = max(range(CHANNELS), key=lambda channel: ends[(channel, epoch)])

        # A channel without a row in the batch counts from the CLOSE.
        times = channel_reads.get((last, epoch), [closes[epoch]])
        slots = len(channel_reads.get((last, epoch), []))

        steps.append({
            "total": opens[epoch + 2] - closes[epoch],
            "to_read": min(times) - closes[epoch],
            "reads": max(times) - min(times),
            "slots": slots,
            "to_end": ends[(last, epoch)] - max(times),
            "to_scatter_end": scatter_ends[epoch] - ends[(last, epoch)],
            "to_open": opens[epoch + 2] - scatter_ends[epoch],
        })
    if not steps:
        raise TraceError("no batch after the pipeline fill has a CLOSE, its scatter end and the OPEN two on")
    return steps


def report(path, events, reads, rate, verdict):
    steps = batch_steps(events, reads)
    case = path.rsplit("/", 1)[-1].split(".")[0]

    def mean(key):
        return statistics.mean(step[key] for step in steps)

    print(f"{case}: {verdict}, steady-state rate {rate:.2f} M lookups/s")
    print("  D and its parts along the channel whose END reaches the scatter last")
    rows = [
        (f"D, mean of {len(steps)} batches", mean("total")),
        ("CLOSE to its first READ", mean("to_read")),
        (f"its READs, {mean('slots'):.1f} slots", mean("reads")),
        ("last READ to its END at the scatter", mean("to_end")),
        ("END to the end of the scatter", mean("to_scatter_end")),
        ("end of the scatter to the OPEN two on", mean("to_open")),
    ]
    for label, value in rows:
        print(f"  {label:40s} {value / 1000:5.2f} us")


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s LOG [LOG ...]",
        description="Print the steady-state rate and the close-to-OPEN time D, with its parts, of each log. "
                    "The logs come from a simulator built with TRACE=1 and run with +sdram_trace.")
    parser.add_argument("logs", nargs="+", metavar="LOG")
    args = parser.parse_args()

    failed = 0
    for path in args.logs:
        try:
            report(path, *read_log(path))
        except (OSError, TraceError) as error:
            print(f"{path}: {error}", file=sys.stderr)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
