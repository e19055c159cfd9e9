#!/usr/bin/env python3
"""Checks the clock crossings of a routed design against the crossing list."""
import argparse
import json
import re
import sys
from collections import defaultdict

SYNCHRONIZERS = {
    "gray": "gray-coded FIFO pointer",
    "pulse": "pulse (gray event count)",
    "level": "two-flop level",
    "handshake": "handshake data",
    "reset": "reset synchroniser",
    "memory": "FIFO memory",
    "phase": "fixed PLL phase",
    "gearing": "gearing cell",
}

# Synchronizers whose destination flop must be fed straight from the source
# flop. A single-input LUT (buffer or inverter) is let through, because it
# cannot glitch.
FLOP_TO_FLOP = {"gray", "pulse", "level", "phase"}

# Synchronisers whose first flip-flop may only feed a second flip-flop
SECOND_STAGE = {"gray", "pulse", "level"}

CLOCK_CELLS = {"DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "EHXPLLL"}
CLOCK_OUTPUTS = {"CLKO", "ECLKO", "CDIVX", "ECSOUT", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB", "REFCLK",
                 "INTLOCK"}
CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}

STAGE_NAMES = {"INPUTA": "input A", "INPUTB": "input B", "INPUTC": "input C", "PIPELINE": "pipeline",
               "OUTPUT": "output"}


class CheckError(Exception):
    pass


# crossing list

def read_list(path):
    """Reads the clock and crossing tables of a crossing list."""
    tables, rows, header = [], None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                if header:
                    tables.append((header, rows))
                header = None
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header, rows = fields, []
            elif len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            else:
                rows.append(dict(zip(header, fields), line=number))
    if header:
        tables.append((header, rows))
    if len(tables) != 2 or tables[0][0] != ["clock", "mhz"] or tables[1][0][:2] != ["name", "from"]:
        raise CheckError(f"{path}: expected a clock table (clock, mhz) and a crossing table (name, from, ...)")

    clocks = {}
    for row in tables[0][1]:
        clocks[row["clock"]] = float(row["mhz"])

    crossings = []
    wanted = ["name", "from", "to", "synchronizer", "source", "destination", "bound", "signals"]
    if tables[1][0] != wanted:
        raise CheckError(f"{path}: crossing table columns must be {' '.join(wanted)}")
    for row in tables[1][1]:
        where = f"{path}:{row['line']}"
        if row["synchronizer"] not in SYNCHRONIZERS:
            raise CheckError(f"{where}: unknown synchronizer {row['synchronizer']}")
        for side in ("from", "to"):
            if row[side] not in clocks and row[side] != "async":
                raise CheckError(f"{where}: clock {row[side]} is not in the clock table")
        row["source_re"] = pattern(row["source"])
        row["destination_re"] = pattern(row["destination"])
        row["bound_rule"] = parse_bound(row["bound"], where)
        if row["bound_rule"][0] == "min-period" and row["from"] == "async":
            raise CheckError(f"{where}: an asynchronous source has no period")
        crossings.append(row)
    names = [row["name"] for row in crossings]
    if len(set(names)) != len(names):
        raise CheckError(f"{path}: crossing names repeat")
    for row in crossings:
        rule = row["bound_rule"]
        if rule[0] == "request" and rule[1] not in names:
            raise CheckError(f"{path}:{row['line']}: request crossing {rule[1]} is not listed")
    return clocks, crossings


def pattern(text):
    """Name patterns separated by spaces: '*' is any text, '#' a decimal number."""
    alternatives = []
    for word in text.split():
        alternatives.append("".join({"*": ".*", "#": r"\d+"}.get(char, re.escape(char)) for char in word))
    return re.compile("(?:" + "|".join(alternatives) + r")\Z")


def parse_bound(text, where):
    if text in ("none", "period", "min-period"):
        return (text,)
    match = re.fullmatch(r"request=([\w-]+)\+([0-9.]+)", text)
    if match:
        return ("request", match.group(1), float(match.group(2)))
    match = re.fullmatch(r"([0-9.]+)ns", text)
    if match:
        return ("fixed", float(match.group(1)))
    raise CheckError(f"{where}: bound '{text}' not understood")


def period(clocks, name):
    return 1000.0 / clocks[name]


def bound_text(row, clocks):
    rule = row["bound_rule"]
    source, destination = row["from"], row["to"]
    if rule[0] == "none":
        return {"reset": "none, asynchronous assertion", "memory": "none, read after the pointer",
                "gearing": "divided clock itself at the port",
                "level": "none, no launch edge"}.get(row["synchronizer"], "none")
    if rule[0] == "period":
        return f"delay {period(clocks, destination):.2f} ns"
    if rule[0] == "min-period":
        shorter = min(period(clocks, source), period(clocks, destination))
        return f"delay and skew {shorter:.2f} ns"
    if rule[0] == "request":
        return f"request + {rule[2]:g} x {period(clocks, destination):.2f} ns"
    return f"delay {rule[1]:.2f} ns"


# rST table for the specification

def write_table(crossings, clocks, list_path):
    lines = [f".. Generated by flow/check_crossings.py table from {list_path}; edit the list, not this file.",
             "",
             ".. list-table:: Clock crossings",
             "   :header-rows: 1",
             "",
             "   * - Crossing",
             "     - From",
             "     - To",
             "     - Signals",
             "     - Synchronizer",
             "     - Bound"]
    for row in crossings:
        lines += [f"   * - {row['name']}",
                  f"     - {row['from']}",
                  f"     - {row['to']}",
                  f"     - {row['signals']}",
                  f"     - {SYNCHRONIZERS[row['synchronizer']]}",
                  f"     - {bound_text(row, clocks)}"]
    return "\n".join(lines) + "\n"


# routed netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.ports = module.get("ports", {})
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append((net.get("hide_name", 0), len(name), name))
        for bits in self.names.values():
            bits.sort()

        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise CheckError(f"{path}: cell {name} port {port} has no direction")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.port_bits = set()
        for port in self.ports.values():
            self.port_bits.update(b for b in port["bits"] if isinstance(b, int))

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return bits[0]

    def net_name(self, bit):
        if bit in self.names:
            return self.names[bit][0][2]
        return f"bit{bit}"

    def all_names(self, bit):
        return [entry[2] for entry in self.names.get(bit, [])]

    def is_constant(self, bit):
        if bit is None:
            return True
        driver = self.driver.get(bit)
        return driver is not None and driver[0] in ("$PACKER_GND", "$PACKER_VCC")

    def clock_root(self, bit):
        """Follows a clock net back through the global and edge buffers."""
        seen = set()
        while bit in self.driver and bit not in seen:
            seen.add(bit)
            cell, port = self.driver[bit]
            kind = self.cells[cell]["type"]
            if kind in CLOCK_BUFFERS:
                bit = self.bit(cell, CLOCK_BUFFERS[kind])
            else:
                break
        return bit

    def clock_name(self, bit):
        root = self.clock_root(bit)
        names = [n for n in self.all_names(root) if "$" not in n or n.endswith("$TRELLIS_IO_IN")]
        name = names[0] if names else self.net_name(root)
        return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


# timing model of the cells

def binary(text):
    try:
        return int(str(text).strip(), 2)
    except ValueError:
        return None


def cell_pins(netlist, name):
    """Returns (sources, endpoints, arcs) of a cell.

    sources: output port -> domain of the value it launches
    endpoints: input port -> (clock bit, kind), kind 'data' or 'reset'
    arcs: output port -> input ports it depends on combinationally
    """
    cell = netlist.cells[name]
    kind = cell["type"]
    params = cell.get("parameters", {})
    connected = {p for p, bits in cell["connections"].items() if bits}
    directions = cell["port_directions"]
    inputs = [p for p in connected if directions[p] == "input"]
    outputs = [p for p in connected if directions[p] == "output"]
    sources, endpoints, arcs = {}, {}, {}

    def clock(port):
        return netlist.bit(name, port)

    if kind == "TRELLIS_FF":
        clk = clock("CLK")
        for port in inputs:
            if port in ("DI", "M", "CE"):
                endpoints[port] = (clk, "data")
            elif port == "LSR":
                endpoints[port] = (clk, "reset" if params.get("SRMODE") == "ASYNC" else "data")
            elif port != "CLK":
                raise CheckError(f"cell {name}: flip-flop port {port} not handled")
        if "Q" in outputs:
            sources["Q"] = ("clock", clk)

    elif kind == "TRELLIS_COMB":
        mode = params.get("MODE")
        if mode == "DPRAM":
            wck = clock("WCK")
            for port in inputs:
                if port in ("WD", "WRE") or port.startswith("WAD"):
                    endpoints[port] = (wck, "data")
            read = [p for p in inputs if p in ("A", "B", "C", "D")]
            for port in outputs:
                sources[port] = ("memory", wck)
                arcs[port] = read
        elif mode in (None, "LOGIC", "CCU2", "RAMW_BLOCK"):
            for port in outputs:
                arcs[port] = inputs
        else:
            raise CheckError(f"cell {name}: TRELLIS_COMB mode {mode} not handled")

    elif kind == "TRELLIS_RAMW":
        for port in outputs:
            arcs[port] = inputs

    elif kind == "DP16KD":
        # At 36 bits the block is pseudo dual port: both data input halves
        # belong to the write port A and both output halves to the read port B.
        wide = binary(params.get("DATA_WIDTH_A")) == 36
        for port in inputs:
            if port in ("CLKA", "CLKB"):
                continue
            stem = port.rstrip("0123456789")
            if stem[:-1] not in ("DI", "AD", "CE", "OCE", "WE", "CS", "RST") or stem[-1] not in "AB":
                raise CheckError(f"cell {name}: block RAM port {port} not handled")
            side = "A" if wide and stem[:-1] == "DI" else stem[-1]
            reset = stem[:-1] == "RST" and params.get("RESETMODE") == "ASYNC"
            endpoints[port] = (clock("CLK" + side), "reset" if reset else "data")
        for port in outputs:
            side = "B" if wide else port[2]
            sources[port] = ("clock", clock("CLK" + side))

    elif kind == "MULT18X18D":
        # Either no register at all, or input and output registers on CLK0,
        # with input C unregistered or on CLK0 too. The two multipliers of a
        # block share their clock, enable and reset wires, so an unregistered
        # one can have them connected; they do nothing there and are left out
        # of its arcs.
        clocks = sorted(p for p in inputs if p.startswith("CLK"))
        selects = {stage: str(params.get(f"REG_{stage}_CLK", "NONE"))
                   for stage in ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT")}
        registered = {stage: pin for stage, pin in selects.items() if pin != "NONE"}

        # Registers on different clocks pass data between them inside the
        # block, where no synchronizer can be, so this is never a listed
        # crossing.
        register_clocks = {stage: netlist.clock_name(clock(pin)) for stage, pin in registered.items()
                           if not netlist.is_constant(clock(pin))}
        if len(set(register_clocks.values())) > 1:
            detail = ", ".join(f"{STAGE_NAMES[stage]} on {clk}" for stage, clk in register_clocks.items())
            raise CheckError(f"cell {name}: multiplier registers on different clocks ({detail}), an unsynchronized "
                             "crossing inside the block")

        if not registered:
            data = [p for p in inputs if not p.startswith(("CLK", "CE", "RST"))]
            for port in outputs:
                arcs[port] = data
        elif "CLK0" in clocks and selects["INPUTC"] in ("NONE", "CLK0") and selects["PIPELINE"] in ("NONE", "CLK0") \
                and selects["INPUTA"] == selects["INPUTB"] == selects["OUTPUT"] == "CLK0":
            # the spare clock pins clock no register
            clk = clock("CLK0")
            for port in inputs:
                if not port.startswith("CLK"):
                    endpoints[port] = (clk, "data")
            for port in outputs:
                sources[port] = ("clock", clk)
        elif set(registered.values()) != {"CLK0"}:
            detail = ", ".join(f"{STAGE_NAMES[stage]} on {pin}" for stage, pin in registered.items())
            raise CheckError(f"cell {name}: multiplier registers not on CLK0 ({detail}), and nextpnr times a"
                             " multiplier only on CLK0")
        else:
            detail = ", ".join(f"{STAGE_NAMES[stage]} {pin}" for stage, pin in selects.items())
            raise CheckError(f"cell {name}: multiplier registers ({detail}) on clock pins {', '.join(clocks)}"
                             " not handled")

    elif kind in ("IOLOGIC", "SIOLOGIC"):
        clk = clock("CLK") if "CLK" in inputs else None
        for port in inputs:
            if port in ("CLK", "ECLK", "PADDI", "DI", "IOLDOI"):
                continue
            if clk is None:
                raise CheckError(f"cell {name}: I/O register port {port} without a clock")
            endpoints[port] = (clk, "reset" if port == "LSR" else "data")
        for port in outputs:
            if port.startswith("RXDATA") or port == "INFF":
                if clk is None:
                    raise CheckError(f"cell {name}: I/O register output {port} without a clock")
                sources[port] = ("clock", clk)
            elif port in ("INDD", "IOLDO", "IOLTO", "IOLDOD", "CFLAG"):
                sources[port] = ("pad", None)
            else:
                raise CheckError(f"cell {name}: I/O register output {port} not handled")

    elif kind == "TRELLIS_IO":
        for port in outputs:
            sources[port] = ("pad", None)

    elif kind in CLOCK_CELLS:
        for port in outputs:
            if port == "LOCK":
                sources[port] = ("async", None)
            elif port in CLOCK_OUTPUTS:
                sources[port] = ("clocknet", None)
            else:
                raise CheckError(f"cell {name}: clock cell output {port} not handled")
        for port in inputs:
            if port in ("CLKI", "ECLKI", "CLK0", "CLK1", "CLKFB"):
                continue
            if not netlist.is_constant(netlist.bit(name, port)):
                raise CheckError(f"cell {name}: clock control {port} is driven by logic")

    else:
        raise CheckError(f"cell {name}: type {kind} not handled")
    return sources, endpoints, arcs


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.pins = {name: cell_pins(netlist, name) for name in netlist.cells}
        self.clock_names = {}
        self.domain_memo = {}

    def clock(self, bit):
        if bit not in self.clock_names:
            self.clock_names[bit] = self.netlist.clock_name(bit) if bit is not None else "none"
        return self.clock_names[bit]

    def source_domain(self, cell, port):
        kind, bit = self.pins[cell][0][port]
        if kind in ("clock", "memory"):
            return self.clock(bit)
        return kind

    def domains(self, bit):
        """Clock domains that reach a net through combinational logic."""
        if bit in self.domain_memo:
            return self.domain_memo[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.domain_memo and not expanded:
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.domain_memo[current] = frozenset(["pad"] if current in self.netlist.port_bits else [])
                continue
            cell, port = driver
            sources, _, arcs = self.pins[cell]
            upstream = [b for p in arcs.get(port, []) for b in [self.netlist.bit(cell, p)] if b is not None]
            if not expanded:
                if current in active:
                    raise CheckError(f"combinational loop through net {self.netlist.net_name(current)}")
                active.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in upstream if b not in self.domain_memo)
                continue
            active.discard(current)
            found = set()
            if port in sources:
                found.add(self.source_domain(cell, port))
            for b in upstream:
                found |= self.domain_memo[b]
            self.domain_memo[current] = frozenset(found)
        return self.domain_memo[bit]

    def second_stage(self, cell, clock):
        """True when a flip-flop drives nothing but data pins of flip-flops on its own clock."""
        if self.netlist.cells[cell]["type"] != "TRELLIS_FF":
            return False
        sinks = self.netlist.sinks.get(self.netlist.bit(cell, "Q"), [])
        return bool(sinks) and all(
            self.netlist.cells[sink]["type"] == "TRELLIS_FF" and port in ("M", "DI")
            and self.clock(self.netlist.bit(sink, "CLK")) == clock for sink, port in sinks)

    def startpoints(self, bit, wanted):
        """Start points of the wanted domains behind a net, and the count of start points of any domain."""
        found, total, seen, stack = [], 0, set(), [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            cell, port = driver
            sources, _, arcs = self.pins[cell]
            if port in sources:
                total += 1
                if self.source_domain(cell, port) in wanted:
                    found.append((cell, port, current))
            for p in arcs.get(port, []):
                b = self.netlist.bit(cell, p)
                if b is not None:
                    stack.append(b)
        return found, total


def descriptors(netlist, cell):
    """Names a register is known by: its output net names, its cell name and its RTL files."""
    data = netlist.cells[cell]
    names = []
    if data["type"] == "TRELLIS_FF":
        names += netlist.all_names(netlist.bit(cell, "Q"))
    names.append(re.sub(r"(\$DPRAM_COMB\d*|\$tr_io\$IOL)$", "", cell))
    for entry in str(data.get("attributes", {}).get("src", "")).split("|"):
        if entry and not entry.startswith("/"):
            names.append(entry.split(":")[0])
    return names


def find_paths(design):
    """Every path into a sequential input from a start point of another domain."""
    netlist = design.netlist
    paths = []
    for cell, (_, endpoints, _) in design.pins.items():
        for port, (clock_bit, kind) in endpoints.items():
            bit = netlist.bit(cell, port)
            if bit is None:
                continue
            end_clock = design.clock(clock_bit)
            reaching = design.domains(bit)
            if "clocknet" in reaching:
                raise CheckError(f"cell {cell} port {port}: a clock net reaches a data input")
            foreign = reaching - {end_clock, "pad"}
            if not foreign:
                continue
            starts, total = design.startpoints(bit, foreign)
            second_stage = design.second_stage(cell, end_clock)
            for start_cell, start_port, _ in starts:
                direct = netlist.driver.get(bit) == (start_cell, start_port)
                paths.append(dict(
                    start_cell=start_cell, start_port=start_port,
                    start_clock=design.source_domain(start_cell, start_port),
                    start_names=descriptors(netlist, start_cell),
                    end_cell=cell, end_port=port, end_clock=end_clock, kind=kind,
                    end_names=descriptors(netlist, cell),
                    logic="none" if direct else ("single" if total == 1 else "logic"),
                    net=netlist.net_name(bit), internal=design.pins[start_cell][0][start_port][0] == "memory",
                    second_stage=second_stage))

    # block RAMs written on one clock and read on another
    for cell, data in netlist.cells.items():
        if data["type"] != "DP16KD":
            continue
        params = data.get("parameters", {})
        clocks = {side: design.clock(netlist.bit(cell, "CLK" + side)) for side in "AB"}
        if binary(params.get("DATA_WIDTH_A")) == 36:
            writers, readers = ["A"], ["B"]
        else:
            writers = [s for s in "AB" if not netlist.is_constant(netlist.bit(cell, "WE" + s))
                       or params.get(f"WE{s}MUX", "").strip() == "1"]
            readers = [s for s in "AB" if any(p.startswith("DO" + s) and bits
                                              for p, bits in data["connections"].items())]
        for writer in writers:
            for reader in readers:
                if clocks[writer] != clocks[reader]:
                    paths.append(dict(
                        start_cell=cell, start_port="CLK" + writer, start_clock=clocks[writer],
                        start_names=descriptors(netlist, cell),
                        end_cell=cell, end_port="CLK" + reader, end_clock=clocks[reader],
                        end_names=descriptors(netlist, cell),
                        kind="data", logic="none", net=None, internal=True))
    return paths


# divided-clock ports

def gearing_paths(design):
    """X2 gearing cells: the fabric side must run on the divided clock of the cell's own edge clock."""
    netlist = design.netlist
    dividers = {}
    for cell, data in netlist.cells.items():
        if data["type"] == "CLKDIVF":
            dividers[netlist.clock_root(netlist.bit(cell, "CDIVX"))] = netlist.clock_root(netlist.bit(cell, "CLKI"))
    paths = []
    for cell, data in netlist.cells.items():
        if data["type"] not in ("IOLOGIC", "SIOLOGIC") or not data["connections"].get("ECLK"):
            continue
        mode = data.get("parameters", {}).get("MODE")
        if mode not in ("IDDRXN", "ODDRXN"):
            raise CheckError(f"cell {cell}: edge-clocked I/O mode {mode} not handled")
        sclk = netlist.clock_root(netlist.bit(cell, "CLK"))
        eclk = netlist.clock_root(netlist.bit(cell, "ECLK"))

        fabric = set()
        for port, bits in data["connections"].items():
            if not bits:
                continue
            if port.startswith("TXDATA"):
                fabric |= design.domains(bits[0])
            if port.startswith("RXDATA"):
                for sink_cell, sink_port in netlist.sinks[bits[0]]:
                    endpoint = design.pins[sink_cell][1].get(sink_port)
                    if endpoint:
                        fabric.add(design.clock(endpoint[0]))
        fabric -= {"pad"}

        problems = []
        if dividers.get(sclk) != eclk:
            problems.append(f"{design.clock(sclk)} is not divided from {design.clock(eclk)}")
        if fabric - {design.clock(sclk)}:
            problems.append(f"fabric side on {', '.join(sorted(fabric - {design.clock(sclk)}))}")
        ends = (eclk, sclk) if mode == "IDDRXN" else (sclk, eclk)
        paths.append(dict(
            start_cell=cell, start_port="ECLK", start_clock=design.clock(ends[0]),
            start_names=descriptors(netlist, cell), end_cell=cell, end_port="CLK",
            end_clock=design.clock(ends[1]), end_names=descriptors(netlist, cell),
            kind="data", logic="none", net=None, internal=True, gearing=problems))
    return paths


# routed delays

def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("fmax", "detailed_net_timings"):
        if key not in report:
            raise CheckError(f"{path}: section {key} missing (run nextpnr with --detailed-timing-report)")
    if not report["detailed_net_timings"]:
        raise CheckError(f"{path}: detailed_net_timings is empty")
    arrivals = defaultdict(list)
    for net in report["detailed_net_timings"]:
        try:
            for endpoint in net["endpoints"]:
                low, high = (float(x) for x in endpoint["delay"])
                arrivals[(endpoint["cell"], endpoint["port"])].append(
                    dict(net=net["net"], driver=net["driver"], low=low, high=high))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: net {net.get('net')}: entry not understood ({error})")
    constraints = {}
    for name, entry in report["fmax"].items():
        constraints[name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")] = float(entry["constraint"])
    return arrivals, constraints


def attach_delays(paths, arrivals):
    """Routed delay of each path, taken from the arrival times at its destination pin."""
    for path in paths:
        if path.get("internal") or path["kind"] == "reset":
            continue
        entries = arrivals.get((path["end_cell"], path["end_port"]))
        if not entries:
            continue
        if path["logic"] == "none" and any(e["driver"] != path["start_cell"] for e in entries):
            raise CheckError(f"report and netlist disagree on the driver of {path['net']}")
        path["low"] = min(e["low"] for e in entries)
        path["high"] = max(e["high"] for e in entries)


# judging

def match(paths, crossings):
    unlisted, rows = [], {row["name"]: [] for row in crossings}
    for path in paths:
        hits = [row for row in crossings
                if row["from"] == path["start_clock"] and row["to"] == path["end_clock"]
                and first_match(row["source_re"], path["start_names"])
                and first_match(row["destination_re"], path["end_names"])]
        if len(hits) == 1:
            rows[hits[0]["name"]].append(path)
        elif not hits:
            unlisted.append(path)
        else:
            raise CheckError(f"path {describe(path)} matches {', '.join(h['name'] for h in hits)}")
    return rows, unlisted


def first_match(regex, names):
    return any(regex.match(name) for name in names)


def describe(path):
    return (f"{path['start_names'][0]} ({path['start_clock']}) -> {path['end_names'][0]}.{path['end_port']}"
            f" ({path['end_clock']})")


def bus_of(path):
    return re.sub(r"\[\d+\]$", "", path["end_names"][0])


def judge(crossings, rows, clocks):
    results = []
    for row in crossings:
        paths = sorted(rows[row["name"]], key=describe)
        rule = row["bound_rule"]
        sync = row["synchronizer"]
        problems = []
        worst = skew = bound = None
        if not paths:
            problems.append("no path matches")

        # structure
        for path in paths:
            if sync == "reset" and path["kind"] != "reset":
                problems.append(f"ends on a data input: {describe(path)}")
            if sync != "reset" and path["kind"] == "reset":
                problems.append(f"ends on a reset input: {describe(path)}")
            if sync in FLOP_TO_FLOP and path["logic"] == "logic":
                problems.append(f"combinational logic: {describe(path)}")
            if sync in SECOND_STAGE and not path.get("second_stage"):
                problems.append(f"first flip-flop feeds logic or another clock: {describe(path)}")
            if sync != "gearing" and "gearing" in path:
                problems.append(f"gearing cell in a {sync} crossing: {describe(path)}")
            if sync == "gearing":
                problems += [f"{path['start_names'][0]}: {p}" for p in path.get("gearing", ["not a gearing cell"])]

        # routed delays
        timed = [p for p in paths if "high" in p]
        if rule[0] != "none":
            for p in paths:
                if "high" not in p:
                    problems.append(f"no routed delay reported: {describe(p)}")
            if timed:
                worst = max(p["high"] for p in timed)
        if worst is None:
            pass
        elif rule[0] == "period":
            bound = period(clocks, row["to"])
        elif rule[0] == "min-period":
            bound = min(period(clocks, row["from"]), period(clocks, row["to"]))
            buses = defaultdict(list)
            for p in timed:
                buses[bus_of(p)].append(p)
            skew = max(max(p["high"] for p in bus) - min(p["low"] for p in bus) for bus in buses.values())
            if skew > bound:
                problems.append(f"skew {skew:.2f} ns above {bound:.2f} ns")
        elif rule[0] == "fixed":
            bound = rule[1]
        elif rule[0] == "request":
            # The earliest request of any instance is taken, which is safe
            # for every instance of the crossing.
            requests = [p["low"] for p in rows[rule[1]] if "low" in p]
            if not requests:
                problems.append(f"request crossing {rule[1]} has no timed path")
            else:
                bound = min(requests) + rule[2] * period(clocks, row["to"])
        if bound is not None and worst >= bound:
            problems.append(f"delay {worst:.2f} ns not below {bound:.2f} ns")

        logic = sorted({p["logic"] for p in paths} - {"none"})
        results.append(dict(row=row, paths=len(paths), worst=worst, skew=skew, bound=bound, logic=logic,
                            problems=problems))
    return results


def figure(value):
    return "-" if value is None else f"{value:.2f}"


def print_results(results, unlisted):
    width = max([len(r["row"]["name"]) for r in results] + [8])
    print(f"{'crossing':{width}s}  {'paths':>5s}  {'worst ns':>8s}  {'skew ns':>7s}  {'bound ns':>8s}  verdict")
    failed = False
    for result in results:
        verdict = "FAIL" if result["problems"] else "pass"
        failed |= bool(result["problems"])
        words = {"single": "one-input LUT", "logic": "logic"}
        note = f"  (through {' and '.join(words[w] for w in result['logic'])})" if result["logic"] else ""
        print(f"{result['row']['name']:{width}s}  {result['paths']:5d}  {figure(result['worst']):>8s}  "
              f"{figure(result['skew']):>7s}  {figure(result['bound']):>8s}  {verdict}{note}")
        for problem in result["problems"][:4]:
            print(f"    {problem}")
        if len(result["problems"]) > 4:
            print(f"    ... and {len(result['problems']) - 4} more")

    if unlisted:
        failed = True
        print()
        print(f"{len(unlisted)} crossing paths are not in the list:")
        groups = defaultdict(list)
        for path in unlisted:
            groups[(path["start_clock"], path["end_clock"], bus_of(path), path["end_port"])].append(path)
        for (start, end, bus, port), group in sorted(groups.items()):
            sources = sorted({re.sub(r"\[\d+\]$", "", p["start_names"][0]) for p in group})
            logic = "direct" if all(p["logic"] == "none" for p in group) else "through logic"
            print(f"  {start} -> {end}: {bus}.{port}, {len(group)} paths from {', '.join(sources[:3])}"
                  f"{' ...' if len(sources) > 3 else ''}, {logic}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check", help="check a routed design")
    check.add_argument("--netlist", required=True, help="routed netlist JSON written by nextpnr --write")
    check.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    check.add_argument("--crossings", default="flow/crossings.tsv")
    table = sub.add_parser("table", help="write or compare the specification's table")
    table.add_argument("--crossings", default="flow/crossings.tsv")
    table.add_argument("--out", required=True)
    table.add_argument("--compare", action="store_true", help="fail if the file differs instead of writing it")
    args = parser.parse_args()

    try:
        clocks, crossings = read_list(args.crossings)
        if args.command == "table":
            text = write_table(crossings, clocks, args.crossings)
            if args.compare:
                try:
                    current = open(args.out).read()
                except OSError as error:
                    raise CheckError(f"{args.out}: {error.strerror}")
                if current != text:
                    raise CheckError(f"{args.out} differs from the table generated from {args.crossings}")
                print(f"check_crossings: {args.out} matches {args.crossings}")
            else:
                with open(args.out, "w") as handle:
                    handle.write(text)
            return 0

        arrivals, constraints = read_report(args.report)
        for name, mhz in constraints.items():
            if name in clocks and abs(mhz - clocks[name]) > 0.001 * clocks[name]:
                raise CheckError(f"clock {name}: the report constrains {mhz:.3f} MHz, the list says {clocks[name]}")
        design = Design(Netlist(args.netlist))
        paths = find_paths(design) + gearing_paths(design)
        attach_delays(paths, arrivals)
        rows, unlisted = match(paths, crossings)
        results = judge(crossings, rows, clocks)
        failed = print_results(results, unlisted)
    except CheckError as error:
        print(f"check_crossings: FAIL: {error}")
        return 1
    except (OSError, json.JSONDecodeError) as error:
        print(f"check_crossings: FAIL: {error}")
        return 1

    print()
    print(f"check_crossings: {'FAIL' if failed else 'pass'}, {len(paths)} crossing paths in {len(crossings)} listed"
          " crossings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
