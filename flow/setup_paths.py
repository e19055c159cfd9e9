#!/usr/bin/env python3
"""Every failing setup endpoint of a routed design, from the SDF that nextpnr writes.

nextpnr prints one critical path per clock. This report lists every endpoint
below its clock's target, grouped by the units at both ends, so that one run
shows all the paths that the next netlist must fix. It is a diagnostic: the
clock figures of record stay nextpnr's own.
"""
import argparse
import collections
import sys
import traceback

import hold_check

# target period in ns by global clock name
TARGETS = {
    "clk_core": 1000 / 90.0,
    "clk_sdram": 1000 / 133.33,
    "clk_rx": 1000 / 150.0,
    "clk_tx": 1000 / 150.0,
    "qspi_sck$TRELLIS_IO_IN": 1000 / 25.0,
}


FORMS = {kind: pattern for kind, pattern in hold_check.LINE_FORMS if kind != "skip"}


def read_setup(path):
    # setup figures, which the hold check does not keep
    setup = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                match = FORMS["timescale"].match(text)
                scale = int(match.group(1)) * (1e-3 if match.group(2) == "ps" else 1.0)
            elif text.startswith("(CELL"):
                cell = None
            elif text.startswith("(INSTANCE"):
                match = FORMS["instance"].match(text)
                cell = hold_check.unescape(match.group(1)) if match.group(1) else ""
            elif text.startswith("(SETUPHOLD"):
                match = FORMS["setuphold"].match(text)
                fields = match.groups()
                data, clock = hold_check.unescape(fields[1]), hold_check.unescape(fields[3])
                value = float(fields[6]) * scale
                key = (cell, data, clock)
                setup[key] = max(value, setup.get(key, value))
    return setup


def unit_of(cell, depth):
    parts = cell.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--groups", type=int, default=25, help="unit pairs to print per clock")
    parser.add_argument("--margin", type=float, default=0.0, help="extra fraction of the period to require")
    args = parser.parse_args()

    design = hold_check.Design()
    design.read(args.sdf)
    setup = read_setup(args.sdf)
    timer = hold_check.Timer(design, 0.0)

    # latest data arrival per clock root, with its predecessor for the trace
    comb_in = collections.defaultdict(list)
    for cell, source, target, low, high in design.iopaths:
        if not design.is_clock_pin((cell, source)):
            comb_in[(cell, target)].append(((cell, source), high))
    fanout = collections.defaultdict(list)
    for sink, (source, low, high) in design.driver.items():
        if not design.is_clock_pin(sink):
            fanout[source].append((sink, high))
    for node, inputs in comb_in.items():
        for pin, high in inputs:
            fanout[pin].append((node, high))

    arrival = {}
    for clock_pin, output, _ in timer.launches:
        clock = timer.clock_arrival(clock_pin)
        if clock is None:
            continue
        root, early, late = clock
        arrival.setdefault(output, {})[root] = [late, None]
    launch_delay = {}
    for cell, source, target, low, high in design.iopaths:
        if design.is_clock_pin((cell, source)):
            launch_delay[(cell, target)] = max(high, launch_delay.get((cell, target), high))
    for output, times in arrival.items():
        for root in times:
            times[root][0] += launch_delay[output]

    reached = set(arrival)
    stack = list(arrival)
    while stack:
        node = stack.pop()
        for successor, _ in fanout.get(node, ()):
            if successor not in reached:
                reached.add(successor)
                stack.append(successor)
    pending = dict.fromkeys(reached, 0)
    for node in reached:
        for successor, _ in fanout.get(node, ()):
            pending[successor] += 1
    ready = [node for node, count in pending.items() if count == 0]
    while ready:
        node = ready.pop()
        times = arrival.get(node)
        for successor, delay in fanout.get(node, ()):
            if times:
                target = arrival.setdefault(successor, {})
                for root, (late, _) in times.items():
                    best = target.get(root)
                    if best is None or late + delay > best[0]:
                        target[root] = [late + delay, node]
            pending[successor] -= 1
            if pending[successor] == 0:
                ready.append(successor)

    # slack at every register data pin within one clock
    results = collections.defaultdict(list)
    for (cell, data, clock), value in setup.items():
        times = arrival.get((cell, data))
        capture = timer.clock_arrival((cell, clock))
        if not times or capture is None:
            continue
        root, early, _ = capture
        if root not in times:
            continue
        label = timer.label(root)
        period = TARGETS.get(label)
        if period is None:
            continue
        required = period * (1 - args.margin) + early - value
        results[label].append((required - times[root][0], root, (cell, data)))

    if not results:
        raise hold_check.CannotCheck(f"{args.sdf}: no register-to-register path on a clock with a target")

    def trace(root, endpoint):
        path = [endpoint]
        while arrival[path[-1]][root][1] is not None:
            path.append(arrival[path[-1]][root][1])
        return list(reversed(path))

    lines = [f"setup endpoints of {args.sdf} against the target periods"]
    for label in sorted(results):
        entries = sorted(results[label], key=lambda entry: entry[0])
        failing = [entry for entry in entries if entry[0] < 0]
        worst = entries[0][0]
        lines.append("")
        lines.append(f"{label}: target {1000 / TARGETS[label]:.2f} MHz, {len(entries)} endpoints, "
                     f"{len(failing)} failing, worst slack {worst:.3f} ns "
                     f"({1000 / (TARGETS[label] - worst):.2f} MHz)")
        groups = collections.OrderedDict()
        for slack, root, endpoint in failing:
            path = trace(root, endpoint)
            key = (unit_of(path[0][0], args.depth), unit_of(endpoint[0], args.depth))
            group = groups.setdefault(key, [0, slack, path, root])
            group[0] += 1
        for (start, end), (count, slack, path, root) in list(groups.items())[:args.groups]:
            lines.append(f"  {slack:7.3f} ns  {count:5d} endpoints  {start} -> {end}")
            for node in path:
                lines.append(f"           {arrival[node][root][0]:7.3f}  {node[0]}/{node[1]}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        sys.exit(2)
