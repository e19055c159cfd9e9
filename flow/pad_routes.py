# SDRAM DQ write routes bound before routing, run by nextpnr-ecp5 --pre-route
#
# flow/pad_flops.py leaves the pip path it found for each pad flop in the
# flop's PAD_ROUTE attribute. Each path is bound here with locked strength,
# so the router neither detours these nets nor rips them up for others.
ROUTE_ATTR = "PAD_ROUTE"
OUTPUTS = {"TRELLIS_FF": "Q", "TRELLIS_COMB": "F"}


class PadRouteError(Exception):
    pass


def pairs(mapping):
    out = []
    for key, value in mapping:
        out.append((key, value))
    return out


def pins(wire):
    out = []
    for bel_pin in ctx.getWireBelPins(wire):
        out.append(bel_pin)
    return out


def sink_of(net, bel_pin):
    cell = ctx.getBoundBelCell(str(bel_pin.bel))
    if cell is None:
        return False
    port = dict(pairs(cell.ports)).get(str(bel_pin.pin))
    return port is not None and port.net is not None and port.net.name == net.name


bound = 0
for name, cell in pairs(ctx.cells):
    route = dict(pairs(cell.attrs)).get(ROUTE_ATTR)
    if route is None:
        continue
    pips = str(route).split()
    port = OUTPUTS.get(cell.type)
    net = dict(pairs(cell.ports))[port].net if port is not None else None
    if net is None or len(pips) == 0:
        raise PadRouteError(f"{name}: no net or no path to bind")

    # path must run from this flop's output to one of its net's sinks
    source = ctx.getBelPinWire(str(cell.bel), port)
    if ctx.getPipSrcWire(pips[0]) != source:
        raise PadRouteError(f"{name}: path starts at {ctx.getPipSrcWire(pips[0])}, not at {source}")
    end = ctx.getPipDstWire(pips[-1])
    if not any(sink_of(net, bel_pin) for bel_pin in pins(end)):
        raise PadRouteError(f"{name}: path ends at {end}, not at a sink of {net.name}")

    if not ctx.checkWireAvail(source):
        raise PadRouteError(f"{name}: {source} is already bound")
    ctx.bindWire(source, net, STRENGTH_LOCKED)
    delay = 0
    for pip in pips:
        wire = ctx.getPipDstWire(pip)
        if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(wire):
            raise PadRouteError(f"{name}: {pip} is already bound")
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
        delay += ctx.getPipDelay(pip).maxDelay()
    bound += 1
    print(f"pad routes: {net.name} {len(pips)} pips, {delay} ps")
if bound == 0:
    raise PadRouteError("no pad flop carries a path")
print(f"pad routes: {bound} paths bound")
