# SDRAM DQ write flops fixed beside their pads, run by nextpnr-ecp5 --pre-place
import re

# The DQ input register runs on the capture phase and an I/O cell has one
# clock, so the write data and its enable stay in fabric. Each pad gets the
# nearest free slice: FF0 holds the data, FF1 the enable, and K1 the enable
# inverter that nextpnr puts in front of the pad's T input.
PADS = re.compile(r"^sd\d_dq\[\d+\]\$tr_io$")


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


def tile(name):
    x, y, _ = name.split("/")
    return int(x[1:]), int(y[1:])


# slices by tile
slices = {}
for bel in ctx.getBels():
    name = str(bel)
    if ctx.getBelType(bel) == "TRELLIS_FF" and name.endswith(".FF0"):
        slices.setdefault(tile(name), []).append(name[:-len(".FF0")])

# pads with their data flop, enable flop and inverter
pads = []
for name, cell in pairs(ctx.cells):
    if cell.type != "TRELLIS_IO" or not PADS.match(name):
        continue
    bel = dict(pairs(cell.attrs)).get("BEL")
    if bel is None:
        raise PadFlopError(f"{name} has no pin")
    data = driver(cell, "I", "TRELLIS_FF")
    inverter = driver(cell, "T", "TRELLIS_COMB")
    enable = driver(inverter, "A", "TRELLIS_FF")
    pads.append((name, tile(bel), data, enable, inverter))
if not pads:
    raise PadFlopError("no SDRAM DQ pad found")

# nearest free slice, pads in name order
used = set()
for name, (x, y), data, enable, inverter in sorted(pads, key=lambda pad: pad[0]):
    choices = sorted((abs(tx - x) + abs(ty - y), slice_name)
                     for (tx, ty), names in slices.items() if abs(tx - x) + abs(ty - y) <= 6
                     for slice_name in names if slice_name not in used)
    if not choices:
        raise PadFlopError(f"{name}: no free slice near X{x}/Y{y}")
    distance, slice_name = choices[0]
    used.add(slice_name)
    for cell, bel in ((data, "FF0"), (enable, "FF1"), (inverter, "K1")):
        cell.setAttr("BEL", f"{slice_name}.{bel}")
    print(f"pad flops: {name} X{x}/Y{y} -> {slice_name} ({distance} tiles)")
print(f"pad flops: {len(pads)} pads fixed")
