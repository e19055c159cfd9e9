# SDRAM DQ write flops fixed beside their pads, run by nextpnr-ecp5 --pre-place
import heapq
import re

# The DQ input register runs on the capture phase and an I/O cell has one
# clock, so the write data and its tristate control stay in fabric. Each
# pad's data flop and release flop (and the inverter that nextpnr puts in
# front of T when the pad was written as a plain tristate) are fixed to the
# free sites with the fastest pip path to their sink, searched backwards
# through the routing graph. Sites in the same tile differ by up to 800 ps
# because only some of them have a direct wire to a given pad.
PADS = re.compile(r"^sd\d_dq\[\d+\]$")
SEARCH_PS = 1200
SEARCH_WIRES = 20000

# Pads of one tile share the few fast wires into it, so a path found for
# one pad may not reuse a wire of an earlier pad's path. Each path is kept
# on its driver as PAD_ROUTE and bound by flow/pad_routes.py before routing,
# because the router treats these nets as unconstrained and detours them.
ROUTE_ATTR = "PAD_ROUTE"

# Only nearby sites are taken, to keep the flops out of the core regions.
NEAR_TILES = 5


class PadFlopError(Exception):
    pass


def pairs(mapping):
    out = []
    for key, value in mapping:
        out.append((key, value))
    return out


def driver(cell, port, kind):
    ports = dict(pairs(cell.ports))
    net = ports[port].net if port in ports else None
    if net is None or net.driver.cell is None or net.driver.cell.type != kind:
        raise PadFlopError(f"{cell.name}: {port} is not driven by a {kind}")
    return net.driver.cell


def pad_name(cell):
    ports = dict(pairs(cell.ports))
    net = ports["B"].net if "B" in ports else None
    return str(net.name) if net is not None else ""


def near(bel, pio):
    site, pad = ctx.getBelLocation(bel), ctx.getBelLocation(pio)
    return abs(site.x - pad.x) + abs(site.y - pad.y) <= NEAR_TILES


def nearest(sink, kind, pin, used, pio, taken):
    best = {sink: 0}
    toward = {}
    heap = [(0, sink)]
    visited = 0
    while heap and visited < SEARCH_WIRES:
        cost, wire = heapq.heappop(heap)
        if cost > best[wire]:
            continue
        visited += 1
        for bel_pin in ctx.getWireBelPins(wire):
            bel = str(bel_pin.bel)
            if str(bel_pin.pin) == pin and ctx.getBelType(bel) == kind and bel not in used and near(bel, pio):
                route = []
                while wire != sink:
                    route.append(toward[wire])
                    wire = ctx.getPipDstWire(toward[wire])
                return cost, bel, route
        for pip in ctx.getPipsUphill(wire):
            source = ctx.getPipSrcWire(pip)
            if source in taken:
                continue
            step = cost + ctx.getPipDelay(pip).maxDelay()
            if step <= SEARCH_PS and step < best.get(source, SEARCH_PS + 1):
                best[source] = step
                toward[source] = pip
                heapq.heappush(heap, (step, source))
    raise PadFlopError(f"no free {kind} within {SEARCH_PS} ps of {sink}")


def claim(cell, cost, bel, route, used, taken):
    used.add(bel)
    taken.update(ctx.getPipSrcWire(pip) for pip in route)
    taken.update(ctx.getPipDstWire(pip) for pip in route)
    cell.setAttr("BEL", bel)
    cell.setAttr(ROUTE_ATTR, " ".join(route))
    return f"{bel} ({cost} ps)"


# pads with their data flop, release flop and any inverter
pads = []
for name, cell in pairs(ctx.cells):
    if cell.type != "TRELLIS_IO" or not PADS.match(pad_name(cell)):
        continue
    pio = dict(pairs(cell.attrs)).get("BEL")
    if pio is None:
        raise PadFlopError(f"{name} has no pin")
    data = driver(cell, "I", "TRELLIS_FF")
    ports = dict(pairs(cell.ports))
    control = ports["T"].net.driver.cell if ports["T"].net is not None else None
    if control is not None and control.type == "TRELLIS_COMB":
        inverter, release = control, driver(control, "A", "TRELLIS_FF")
    else:
        inverter, release = None, driver(cell, "T", "TRELLIS_FF")
    pads.append((pad_name(cell), pio, data, release, inverter))
if not pads:
    raise PadFlopError("no SDRAM DQ pad found")

# Enable paths are found first, because their limit is the tighter one.
used = set()
taken = set()
sites = {}
for name, pio, data, release, inverter in sorted(pads, key=lambda pad: pad[0]):
    note = ""
    sink = ctx.getBelPinWire(pio, "T")
    taken.add(sink)
    if inverter is not None:
        lut_cost, lut, lut_route = nearest(sink, "TRELLIS_COMB", "F", used, pio, taken)
        note = f", inverter {claim(inverter, lut_cost, lut, lut_route, used, taken)}"
        sink = ctx.getBelPinWire(lut, "A")
    sites[name] = claim(release, *nearest(sink, "TRELLIS_FF", "Q", used, pio, taken), used, taken) + note

# data flop next to I
for name, pio, data, release, inverter in sorted(pads, key=lambda pad: pad[0]):
    sink = ctx.getBelPinWire(pio, "I")
    taken.add(sink)
    data_site = claim(data, *nearest(sink, "TRELLIS_FF", "Q", used, pio, taken), used, taken)
    print(f"pad flops: {name} {pio} data {data_site}, release {sites[name]}")
print(f"pad flops: {len(pads)} pads fixed")
