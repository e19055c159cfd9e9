"""Building blocks for stimulus: tables, rows and batches."""
import random

from . import link, slots
from .stim import StimWriter


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.stim = StimWriter()
        self.tables = {}
        self.loaded = {}
        self.designed_rows = 0

    def table(self, table, base, count, enable=True):
        self.stim.descriptor(table, base, count, enable)
        self.tables[table] = slots.Descriptor(enable=enable, base=base, count=count)

    def g(self, table, row):
        return slots.resolve(self.tables.get(table), row)

    def random_slot(self):
        rng = self.rng
        elements = [rng.choice((-128, 127)) if rng.random() < 0.05 else rng.randint(-128, 127)
                    for _ in range(slots.ELEMENTS)]
        scale = rng.choice((0, 1, 255)) if rng.random() < 0.1 else rng.randint(1, 255)
        return slots.pack_slot(elements, scale)

    def write(self, items):
        """Update frames for (g, slot bytes) pairs, in order."""
        items = list(items)
        for g, data in items:
            self.loaded[g] = data
        if items:
            self.stim.updates(items)

    def load(self, gs, fresh=False):
        """Write random contents into every slot not yet loaded."""
        todo = []
        for g in dict.fromkeys(gs):
            if g is not None and (fresh or g not in self.loaded):
                todo.append((g, self.random_slot()))
        self.write(todo)

    def lookup(self, table, row, bag, weight=None, reserved=0):
        if weight is None:
            weight = self.rng.choice((0, 1, 255)) if self.rng.random() < 0.1 else self.rng.randint(1, 255)
        return link.Record(row=row, weight=weight, table=table, bag=bag, reserved=reserved)

    def in_range(self, records):
        gs = []
        for r in records:
            g = slots.resolve(self.tables.get(r.table), r.row, r.reserved)
            if g is not None:
                gs.append(g)
        return gs

    def batch(self, batch_id, bags, records, count=None, between=None):
        """OPEN, LOOKUPS frames and CLOSE, loading unseen rows first.

        `between` maps a frame index to a callable run before that LOOKUPS
        frame, to interleave updates or events with the batch.
        """
        self.load(self.in_range(records))
        self.stim.open(batch_id, bags)
        frames = [records[i:i + link.LOOKUPS_PER_FRAME]
                  for i in range(0, len(records), link.LOOKUPS_PER_FRAME)]
        for index, chunk in enumerate(frames):
            if between and index in between:
                between[index]()
            self.stim.lookups(chunk)
        if between and len(frames) in between:
            between[len(frames)]()
        self.stim.close(batch_id, len(records) if count is None else count)


def zipf_rows(rng, lookups, ratio, pool, exponent=1.1):
    """Row list with exactly lookups / ratio distinct rows from `pool`.

    Every chosen row appears once, the rest are drawn with Zipf weights so a
    few rows carry most of the duplicates.
    """
    distinct = max(1, lookups // ratio)
    chosen = rng.sample(pool, distinct)
    weights = [1.0 / (rank + 1) ** exponent for rank in range(distinct)]
    rows = chosen + rng.choices(chosen, weights=weights, k=lookups - distinct)
    rng.shuffle(rows)
    return rows


def spread_bags(rng, lookups, bags, shuffle=True):
    """Bag numbers with every bag used and the counts as even as possible."""
    order = [i % bags for i in range(lookups)]
    if shuffle:
        rng.shuffle(order)
    return order
