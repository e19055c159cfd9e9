"""Cycle model of the scatter's row supply, walk and readout.

Follows the rules of the specification's section on the reference walk and
readout, with every return FIFO holding rows from the first cycle of the
batch, which is the walk's best case. It prints the walk and readout cycles
per batch for the traffic kinds of the section on core sizes and margins.

    python3 -m model.walk_rate [--trials N] [--seed S] [--pairs 1|2]
"""
import argparse
import random
import statistics

from model.scenario import zipf_rows

CLOCK_MHZ = 90
ROUNDING = 9           # core cycles to round one bag, one FIFO word each
READOUT_FIXED = 18     # first read, drain, BATCH_END entry, release
READ_TO_ROUNDING = 6   # accepted read to the first rounding cycle
ROUNDING_TO_FIFO = 6   # rounding cycle to its FIFO write
FIFO_WORDS = 256       # vector FIFO
READ_SPACE = 32        # free words a read needs
URGENT_FILL = 36       # a waiting read asks for a cycle below this fill
HOLD_TO_PORT = 4       # rd_urgent to a free port
ISSUE_TO_PORT = 3      # walk read to the reduction array's port
SCATTER_FIXED = 13     # links held, pipeline drain, done and next start
# A BAG frame is 12 words of two transmit cycles. While the record limit
# moves, a CREDIT frame of 2 words and the idle word the framer leaves
# behind it come every 24 words, so a bag takes 13.5 words on the link.
LINK_BAG = 13.5 * 2 * CLOCK_MHZ / 150
LINK_END = 2 * 2 * CLOCK_MHZ / 150


class Readout:
    """Reads of one batch's readout through the vector FIFO to the link,
    one read in flight and one bag staged, reads paced by the FIFO's room."""

    def __init__(self, bags):
        self.bags = bags
        self.reads = 0
        self.read_at = 0
        self.rounding_free = 0
        self.written = []      # cycle each bag's last word is in the FIFO
        self.sent = 0          # bags taken by the link
        self.link_free = 0.0
        self.urgent_sent = False

    def fill(self, t):
        # A frame's words leave the FIFO as the link starts it.
        while self.sent < len(self.written) and self.written[self.sent] <= t and self.link_free <= t:
            self.link_free = max(self.link_free, self.written[self.sent]) + LINK_BAG
            self.sent += 1
        return ROUNDING * (sum(1 for w in self.written if w <= t) - self.sent)

    def waiting(self, t):
        return self.reads < self.bags and t >= self.read_at and self.fill(t) <= FIFO_WORDS - READ_SPACE

    def accept(self, t):
        start = max(t + READ_TO_ROUNDING, self.rounding_free)
        self.rounding_free = start + ROUNDING
        self.written.append(start + ROUNDING - 1 + ROUNDING_TO_FIFO)
        self.reads += 1
        # the staging register frees when the bag before starts rounding
        self.read_at = max(t + 1, start - READ_TO_ROUNDING + 1)
        self.urgent_sent = False

    def urgent(self, t):
        if self.urgent_sent or self.fill(t) >= URGENT_FILL:
            return False
        self.urgent_sent = True
        return True

    def done(self):
        return self.written[-1] + READOUT_FIXED - ROUNDING if self.written else READOUT_FIXED


def list_lengths(rng, lookups, ratio):
    rows = zipf_rows(rng, lookups, ratio, list(range(max(1, lookups // ratio))))
    counts = {}
    for row in rows:
        counts[row] = counts.get(row, 0) + 1
    lengths = list(counts.values())
    rng.shuffle(lengths)
    return lengths


def walk(lengths, channels, bags, reads_per_row):
    """Cycles from the start of a scatter to its last walk read, and the
    number of reads of the previous batch's readout that held the walk."""
    queues = [[] for _ in range(4)]
    for length, channel in zip(lengths, channels):
        queues[channel].append(length)
    front = [None] * 4
    back = [None] * 4
    count = [0] * 4
    remaining = 0
    next_valid = False
    next_channel = 0
    in_back = False
    issued = 0
    total = sum(lengths)
    port = set()
    holds = set()
    readout = Readout(bags)
    held = 0
    t = 0
    last = 0
    while issued < total:
        # readout of the previous batch
        if readout.waiting(t):
            if t not in port:
                readout.accept(t)
            elif readout.urgent(t):
                holds.add(t + 1)
                held += 1

        reading = [bool(queues[c]) and back[c] is None for c in range(4)]
        front_was_empty = [front[c] is None for c in range(4)]

        take = False
        issue = False
        if t not in holds:
            if remaining > 0:
                remaining -= 1
                issue = True
            elif next_valid:
                take = issue = True
                if in_back:
                    remaining = back[next_channel] - 1
                else:
                    remaining = front[next_channel] - 1
                    front[next_channel] = None
        if issue:
            issued += 1
            port.add(t + ISSUE_TO_PORT)
            last = t

        # Next list, chosen in the cycle of a take from rows already
        # complete. A row taken from the back register behind a front taken
        # the cycle before counts as taken from the back.
        found = None
        if take or not next_valid:
            first = (next_channel + 1) % 4 if take else 0
            for k in range(4):
                c = (first + k) % 4
                if take and c == next_channel:
                    ready = back[c] is not None and not in_back
                else:
                    ready = front[c] is not None or back[c] is not None
                if ready:
                    found = c
                    break
        if take and in_back:
            back[next_channel] = None

        # Row registers. A front taken in this cycle is refilled in the next.
        for c in range(4):
            if front_was_empty[c] and back[c] is not None:
                front[c], back[c] = back[c], None
            if reading[c]:
                count[c] += 1
                if count[c] == reads_per_row:
                    count[c] = 0
                    if front_was_empty[c] and front[c] is None:
                        front[c] = queues[c].pop(0)
                    else:
                        back[c] = queues[c].pop(0)

        if take or not next_valid:
            in_back = take and found == next_channel
            next_valid = found is not None
            if found is not None:
                next_channel = found
        else:
            in_back = False
        t += 1
    return last + 1, held


def readout_cycles(bags):
    """Cycles from the first read to the release of the accumulator buffer
    with the port free in every cycle and the FIFO empty at the start, and
    the link cycles of the batch's frames."""
    readout = Readout(bags)
    t = 0
    while readout.reads < bags:
        if readout.waiting(t):
            readout.accept(t)
        t += 1
    return readout.done(), round(bags * LINK_BAG + LINK_END)


TRAFFIC = [
    ("Rated mix (Zipf, four duplicates)", 4096, 4, 256),
    ("256-lookup batches", 256, 4, 16),
    ("One row in every lookup", 4096, 4096, 256),
    ("Every lookup in one bag, bag count 1", 4096, 4, 1),
    ("Every lookup in one bag, bag count 256", 4096, 4, 256),
    ("Zipf, 16 duplicates", 4096, 16, 256),
    ("160-lookup batches", 160, 4, 10),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trials", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, choices=(1, 2), default=2,
                        help="return beats assembled per cycle and channel")
    args = parser.parse_args(argv)
    reads_per_row = 10 // args.pairs
    rng = random.Random(args.seed)
    print("traffic | walk cycles mean/max | held reads | readout cycles | link cycles | limit M/s | over period")
    for name, lookups, ratio, bags in TRAFFIC:
        spans = []
        held = []
        for _ in range(args.trials):
            lengths = list_lengths(rng, lookups, ratio)
            channels = [rng.randrange(4) for _ in lengths]
            cycles, holds = walk(lengths, channels, bags, reads_per_row)
            spans.append(cycles + SCATTER_FIXED)
            held.append(holds)
        # Readouts follow each other through the link, so its cycles bound
        # the period as well.
        readout, link = readout_cycles(bags)
        periods = [max(span, readout, link) for span in spans]
        limit = CLOCK_MHZ * lookups / statistics.mean(periods)
        over = sum(1 for p in periods if p > 1.25 * lookups)
        print(f"{name} | {statistics.mean(spans):.0f} / {max(spans)} | {statistics.mean(held):.0f} of {bags}"
              f" | {readout} | {link} | {limit:.1f} | {over} of {args.trials}")


if __name__ == "__main__":
    main()
