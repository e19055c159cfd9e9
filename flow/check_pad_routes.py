#!/usr/bin/env python3
"""Routed delays between the SDRAM DQ pads and their flops, from the SDF."""
import argparse
import collections
import re
import sys

# a DQ pad written as a plain tristate, or the I/O cell of the channel's PHY
PAD = re.compile(r"^(sd(\d)_dq\[(\d+)\])\$tr_io$")
PHY_PAD = re.compile(r"^(?:channel(\d)\.phy|phy(\d))\.g_io\.g_dq\[(\d+)\]\.dq_buffer$")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\)")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
CHANNELS = 4
PINS = 32


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf(path):
    routes = {}
    paths = {}
    instance = None
    with open(path) as sdf:
        for line in sdf:
            match = INTERCONNECT.match(line)
            if match:
                source, sink = unescape(match.group(1)), unescape(match.group(2))
                routes[(source, sink)] = (float(match.group(3)), float(match.group(5)))
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                continue
            match = IOPATH.match(line)
            if match and instance is not None:
                paths[(instance, match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(5)))
    return routes, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--data-limit-ps", type=float, default=1500.0,
                        help="longest route from a write data flop to its pad")
    parser.add_argument("--enable-limit-ps", type=float, default=1270.0,
                        help="longest path from the release flop, through any inverter, to the pad's T")
    args = parser.parse_args()

    routes, paths = read_sdf(args.sdf)
    by_sink = collections.defaultdict(list)
    by_source = collections.defaultdict(list)
    for (source, sink), delay in routes.items():
        by_sink[sink].append((source, delay))
        by_source[source].append((sink, delay))

    def single(found, what):
        if len(found) != 1:
            raise SystemExit(f"check_pad_routes: {what}: {len(found)} routes, expected 1")
        return found[0]

    figures = collections.defaultdict(lambda: collections.defaultdict(list))
    seen = set()
    for sink in list(by_sink):
        cell, _, port = sink.rpartition("/")
        if port != "I":
            continue
        match = PAD.match(cell)
        if match:
            channel, pin = int(match.group(2)), int(match.group(3))
        else:
            match = PHY_PAD.match(cell)
            if not match:
                continue
            channel, pin = int(match.group(1) or match.group(2)), int(match.group(3))
        pad = f"sd{channel}_dq[{pin}]"
        seen.add((channel, pin))

        source, (_, data) = single(by_sink[sink], f"{pad} write data")
        if not source.endswith("/Q"):
            raise SystemExit(f"check_pad_routes: {pad} write data comes from {source}, not a flop")

        inverter = f"{cell}$invert_T"
        control, (_, to_pad) = single(by_sink.get(f"{cell}/T", []), f"{pad} enable")
        if control == f"{inverter}/F":
            _, (_, to_lut) = single(by_sink.get(f"{inverter}/A", []), f"{pad} enable flop")
            if (inverter, "A", "F") not in paths:
                raise SystemExit(f"check_pad_routes: {pad}: no delay for {inverter}")
            lut = paths[(inverter, "A", "F")][1]
            enable = to_lut + lut + to_pad
        elif control.endswith("/Q"):
            enable = to_pad
        else:
            raise SystemExit(f"check_pad_routes: {pad} T comes from {control}, not a flop or its inverter")

        _, (_, into) = single(by_source.get(f"{cell}/O", []), f"{pad} input")
        _, (_, retime) = single(by_source.get(f"{cell}$IOL/RXDATA0", []), f"{pad} capture")

        row = figures[channel]
        row["data"].append((data, pin))
        row["enable"].append((enable, pin))
        row["input"].append((into, pin))
        row["retime"].append((retime, pin))

    missing = [(c, p) for c in range(CHANNELS) for p in range(PINS) if (c, p) not in seen]
    if missing:
        raise SystemExit(f"check_pad_routes: {len(missing)} DQ pads without a write data route, "
                         f"first sd{missing[0][0]}_dq[{missing[0][1]}]")

    print("channel  data to pad (ps)  enable to pad (ps)  pad to IDDRX1F (ps)  IDDRX1F to re-time (ps)  over limit")
    failed = []
    for channel in range(CHANNELS):
        row = figures[channel]
        over = [(f"sd{channel}_dq[{pin}] data", delay) for delay, pin in row["data"] if delay > args.data_limit_ps]
        over += [(f"sd{channel}_dq[{pin}] enable", delay) for delay, pin in row["enable"]
                 if delay > args.enable_limit_ps]
        failed += over

        def span(kind):
            values = [delay for delay, _ in row[kind]]
            return f"{min(values):.0f} to {max(values):.0f}"

        print(f"{channel:>7}  {span('data'):>16}  {span('enable'):>18}  {span('input'):>19}  "
              f"{span('retime'):>23}  {len(over)}")
    limits = f"{args.data_limit_ps:.0f} ps for data, {args.enable_limit_ps:.0f} ps for the enable"
    if failed:
        for path, delay in failed:
            print(f"check_pad_routes: {path} {delay:.0f} ps")
        print(f"check_pad_routes: {len(failed)} write paths over the limit ({limits})")
        return 1
    print(f"check_pad_routes: every write path within its limit ({limits})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
