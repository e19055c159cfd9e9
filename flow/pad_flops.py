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

# The search counts pip delays only and misses the length of long wires, so
# sites further than this from the pad are not taken.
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


def nearest(sink, kind, pin, used, pio):
    best = {sink: 0}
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
                return cost, bel
        for pip in ctx.getPipsUphill(wire):
            source = ctx.getPipSrcWire(pip)
            step = cost + ctx.getPipDelay(pip).maxDelay()
            if step <= SEARCH_PS and step < best.get(source, SEARCH_PS + 1):
                best[source] = step
                heapq.heappush(heap, (step, source))
    raise PadFlopError(f"no free {kind} within {SEARCH_PS} ps of {sink}")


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

# release flop (or inverter, then flop) next to T, data flop next to I
used = set()
for name, pio, data, release, inverter in sorted(pads, key=lambda pad: pad[0]):
    note = ""
    sink = ctx.getBelPinWire(pio, "T")
    if inverter is not None:
        lut_cost, lut = nearest(sink, "TRELLIS_COMB", "F", used, pio)
        used.add(lut)
        inverter.setAttr("BEL", lut)
        sink = ctx.getBelPinWire(lut, "A")
        note = f", inverter {lut} ({lut_cost} ps)"
    release_cost, release_bel = nearest(sink, "TRELLIS_FF", "Q", used, pio)
    used.add(release_bel)
    data_cost, data_bel = nearest(ctx.getBelPinWire(pio, "I"), "TRELLIS_FF", "Q", used, pio)
    used.add(data_bel)

    release.setAttr("BEL", release_bel)
    data.setAttr("BEL", data_bel)
    print(f"pad flops: {name} {pio} data {data_bel} ({data_cost} ps), release {release_bel} "
          f"({release_cost} ps){note}")
print(f"pad flops: {len(pads)} pads fixed")
