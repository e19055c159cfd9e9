#!/usr/bin/env python3
"""Checks the LPF against the package database and the synthesized top-level ports."""
import argparse
import collections
import json
import re
import sys

from pinplan import load_pins, trellis_iodb

LVDS_BANKS = {2, 3, 6, 7}
VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
CLOCK_INPUTS = {"clk_osc", "rx_clk", "qspi_sck"}
CLOCK_PLAN = {"clk_osc": 25.0, "rx_clk": 300.0, "qspi_sck": 25.0, "clk_core": 90.0, "clk_sdram": 133.333,
              "clk_rx": 150.0, "clk_tx": 150.0, "clk_tx_edge": 300.0, "clk_rx_edge": 300.0}


def parse_lpf(path):
    locate, iobuf, frequency = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        m = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if m:
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);', line)
        if m:
            iobuf[m.group(1)] = dict(kv.split("=") for kv in m.group(2).split())
            continue
        m = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz;', line)
        if m:
            frequency[m.group(2)] = float(m.group(3))
            continue
        raise SystemExit(f"check_pins: {path}:{number}: line not understood: {raw.rstrip()}")
    return locate, iobuf, frequency


def netlist_ports(path, top):
    data = json.load(open(path))
    module = data["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        names = [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
        for n in names:
            ports[n] = port["direction"]
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--netlist", help="yosys JSON of the synthesized top level")
    parser.add_argument("--top", default="fulton_emb_top")
    args = parser.parse_args()

    pins = load_pins(trellis_iodb())
    locate, iobuf, frequency = parse_lpf(args.lpf)
    errors = []

    # every ball exists once
    used = collections.Counter(locate.values())
    for ball, count in used.items():
        if count > 1:
            errors.append(f"ball {ball} assigned {count} times")
    for name, ball in locate.items():
        if ball not in pins:
            errors.append(f"{name}: ball {ball} is not a user I/O of the package")
        if name not in iobuf or "IO_TYPE" not in iobuf[name]:
            errors.append(f"{name}: no IO_TYPE")
    for name in iobuf:
        if name not in locate:
            errors.append(f"{name}: IOBUF without LOCATE")

    # bank voltages and LVDS rules
    bank_vcc = collections.defaultdict(set)
    for name, ball in locate.items():
        if ball not in pins or name not in iobuf:
            continue
        pin = pins[ball]
        standard = iobuf[name].get("IO_TYPE", "")
        if standard not in VCCIO:
            errors.append(f"{name}: I/O standard {standard} not in the plan")
            continue
        bank_vcc[pin["bank"]].add(VCCIO[standard])
        if standard == "LVDS":
            if pin["bank"] not in LVDS_BANKS:
                errors.append(f"{name}: LVDS on bank {pin['bank']}, which is not on the left or right side")
            if pin["pio"] not in ("A", "C"):
                errors.append(f"{name}: LVDS port on the complement pin {ball}")
            if name.startswith("tx_") and pin["pio"] != "A":
                errors.append(f"{name}: LVDS output on {ball} is not the true pin of an A/B pair")
        if name in CLOCK_INPUTS and "PCLKT" not in pin["function"]:
            errors.append(f"{name}: clock input on {ball}, which is not a PCLK true pin")
    for bank, levels in sorted(bank_vcc.items()):
        if len(levels) > 1:
            errors.append(f"bank {bank} mixes VCCIO {sorted(levels)}")

    # complement pins of differential pairs stay free
    for name, ball in locate.items():
        if iobuf.get(name, {}).get("IO_TYPE") != "LVDS" or ball not in pins:
            continue
        pin = pins[ball]
        partner = {"A": "B", "C": "D"}.get(pin["pio"])
        for other, p in pins.items():
            if (p["row"], p["col"], p["pio"]) == (pin["row"], pin["col"], partner) and other in used:
                errors.append(f"{name}: complement ball {other} is also assigned")

    # every top-level port is placed
    if args.netlist:
        ports = netlist_ports(args.netlist, args.top)
        for port in sorted(ports):
            if port not in locate:
                errors.append(f"top-level port {port} has no LOCATE")
        for name in sorted(locate):
            if name not in ports:
                errors.append(f"LOCATE for {name}, which is not a top-level port")

    for clock, mhz in CLOCK_PLAN.items():
        if clock not in frequency:
            errors.append(f"no FREQUENCY constraint for {clock}")
        elif abs(frequency[clock] - mhz) > 0.01:
            errors.append(f"{clock} constrained to {frequency[clock]} MHz, the clock plan says {mhz} MHz")
    for clock in frequency:
        if clock not in CLOCK_PLAN:
            errors.append(f"FREQUENCY constraint on {clock}, which is not in the clock plan")

    for e in errors:
        print(f"check_pins: {e}")
    print(f"check_pins: {len(locate)} ports, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
