# Placement regions of fulton-emb, run by nextpnr-ecp5 --pre-place
import collections
import os
import re

# Each side unit is placed beside the pads it drives. A cell belongs to the
# unit of the longest name prefix that it matches.
#
# Only the PHY and the command scheduler of an SDRAM channel stay beside its
# bank. The channel's fetch logic arbitrates for the update pool with the
# other three channels in one cycle, and the dedup banks and the scatter
# use the core-side flags of the crossing FIFOs in the same cycle, so the
# fetch logic and the FIFOs are left free to sit between the banks and the
# core.
UNITS = [
    ("sdram0", r"sd0_(dq|a|ba|clk)$", ["channel0.phy.", "channel0.scheduler."]),
    ("sdram1", r"sd1_(dq|a|ba|clk)$", ["channel1.phy.", "channel1.scheduler."]),
    ("sdram2", r"sd2_(dq|a|ba|clk)$", ["channel2.phy.", "channel2.scheduler."]),
    ("sdram3", r"sd3_(dq|a|ba|clk)$", ["channel3.phy.", "channel3.scheduler."]),
    ("receive", r"rx_(data|clk)$",
     ["receiver.", "rx_error_fifo.", "clocks.sync_rx."]),
    ("transmit", r"tx_(data|clk)$",
     ["output_unit.", "clocks.sync_tx."]),
]
CORE = "core"
CORE_CELLS = ["segmenter.", "record_stage.", "references.", "scatter_unit.", "reduction.", "output_unit.core.",
              *[f"g_channel[{c}].{part}." for c in range(4) for part in ("bank", "command_stage")]]

SITES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]
LABELS = {"TRELLIS_COMB": "COMB", "TRELLIS_FF": "FF", "TRELLIS_RAMW": "RAMW", "DP16KD": "EBR", "MULT18X18D": "DSP"}

# The static placer spreads logic to 70 % before it legalises, so slices are
# kept below that. Any free block RAM or multiplier site takes any cell of its
# type, and the design uses 90 % of the block RAM, so those may fill up.
FILL = {"TRELLIS_COMB": 0.65, "TRELLIS_FF": 0.65, "TRELLIS_RAMW": 0.65, "DP16KD": 1.0, "MULT18X18D": 1.0}

# FLOORPLAN_WAYS=1 holds the dedup banks' way memories out of the top block
# RAM row, for a trial (see the section on way memories below)
WAYS_BELOW_TOP_ROW = os.environ.get("FLOORPLAN_WAYS", "0") == "1"


class FloorplanError(Exception):
    pass


def pairs(mapping):
    # the bound maps give no Python iterator of their own
    out = []
    for key, value in mapping:
        out.append((key, value))
    return out


# sites per tile
tiles = {kind: collections.Counter() for kind in SITES}
grid_x = grid_y = 0
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    grid_x, grid_y = max(grid_x, loc.x), max(grid_y, loc.y)
    if kind in tiles:
        tiles[kind][(loc.x, loc.y)] += 1

X0 = min(x for x, _ in tiles["TRELLIS_COMB"])
X1 = max(x for x, _ in tiles["TRELLIS_COMB"])
Y0 = min(y for _, y in tiles["TRELLIS_COMB"])
Y1 = max(y for _, y in tiles["TRELLIS_COMB"])


def capacity(rect):
    x0, y0, x1, y1 = rect
    return {kind: sum(n for (x, y), n in tiles[kind].items() if x0 <= x <= x1 and y0 <= y <= y1)
            for kind in SITES}


def fits(need, rect):
    room = capacity(rect)
    return all(need[kind] <= FILL[kind] * room[kind] for kind in SITES)


# cell owners
cells = pairs(ctx.cells)
prefixes = [(prefix, unit) for unit, _, group in UNITS for prefix in group]
prefixes += [(prefix, CORE) for prefix in CORE_CELLS]
prefixes.sort(key=lambda item: -len(item[0]))
matched = collections.Counter()


def prefix_unit(name):
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return prefix, unit
    return None, None


# Synthesis names a cell after a net next to it, and a net on a port has a
# name on both sides (the request FIFO's wr_data is also the bank's
# req_data). A cell named after a net whose names belong to two units may sit
# on either side, so it gets no owner from its name.
def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


aliases = collections.defaultdict(set)
for alias, net in pairs(ctx.net_aliases):
    aliases[str(net)].add(bus(str(alias)))
related = collections.defaultdict(set)
for names in aliases.values():
    for name in names:
        related[name] |= names

SEED = re.compile(r"_(?:LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D)(?:_|$)")


def owner(name):
    seed = bus(SEED.split(name)[0])
    found = {}
    for other in related.get(seed, {seed}):
        prefix, unit = prefix_unit(other)
        if unit is not None:
            found[unit] = prefix
    if len(found) != 1:
        return None
    unit, prefix = found.popitem()
    matched[prefix] += 1
    return unit


# Cells joined by a dedicated slice connection (carry, LUT into the flip-flop
# DI pin, distributed RAM write port) form one cluster in the packer and
# cannot sit in two regions. Such a group goes to the unit that most of its
# cells belong to, and a register's own name counts double against the
# names of the LUTs beside it. Carry cells are renamed by the packer
# ($nextpnr_CCU2C_n), so they are judged by the names of their nets.
TIED_PORTS = {"FCI": ("FCO",), "DI": ("F", "OFX"), "WD": ("WDO",), "WAD": ("WADO",)}
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


def tied(port_name, port):
    net = port.net
    if net is None or net.driver.cell is None or net.name in CONSTANT_NETS:
        return False
    sources = TIED_PORTS.get(port_name.rstrip("0123456789"), ())
    return any(net.driver.port.startswith(source) for source in sources)


group_parent = {}


def group_root(name):
    while group_parent.get(name, name) != name:
        name = group_parent[name]
    return name


def join(first, second):
    first, second = group_root(first), group_root(second)
    if first != second:
        group_parent[second] = first


votes = {}
for name, cell in cells:
    if cell.type not in SITES or "BEL" in dict(pairs(cell.attrs)):
        continue
    ports = pairs(cell.ports)
    unit = owner(name)
    if unit is None and name.startswith("$"):
        nets = [port.net.name for _, port in ports if port.net is not None]
        guesses = collections.Counter(owner(net) for net in nets if not net.startswith("$"))
        guesses.pop(None, None)
        unit = guesses.most_common(1)[0][0] if guesses else None
    votes[name] = (unit, 2 if cell.type == "TRELLIS_FF" else 1)
    for port_name, port in ports:
        if tied(port_name, port):
            join(name, port.net.driver.cell.name)

groups = collections.defaultdict(list)
for name in votes:
    groups[group_root(name)].append(name)

assignment = {}
split_groups = 0
for members in groups.values():
    tally = collections.Counter()
    for member in members:
        unit, weight = votes[member]
        if unit is not None:
            tally[unit] += weight
    if not tally:
        continue
    split_groups += len(tally) > 1
    unit = tally.most_common(1)[0][0]
    for member in members:
        assignment[member] = unit

# Synthesis merges equal registers of different units (the pool read data
# of the four channels, the reset synchronizers of their FIFOs), and such a
# cell keeps the name of one unit only. A group that talks to cells of two or
# more other units is therefore left free for the placer to centre.
shared = 0
for members in groups.values():
    home = assignment.get(members[0])
    if home is None:
        continue
    others = set()
    for member in members:
        for _, port in pairs(ctx.cells[member].ports):
            net = port.net
            if net is None or net.driver.cell is None or net.name in CONSTANT_NETS:
                continue
            if net.driver.cell.name != member:
                others.add(assignment.get(net.driver.cell.name))
            elif len(net.users) < 64:
                for user in net.users:
                    others.add(assignment.get(user.cell.name))
    others -= {home, None}
    if len(others) >= 2:
        shared += 1
        for member in members:
            del assignment[member]

unmatched = sorted(prefix for prefix, _ in prefixes if matched[prefix] == 0)
if unmatched:
    raise FloorplanError("floorplan: no cell matches " + ", ".join(unmatched))

kinds = {name: cell.type for name, cell in cells}
need = collections.defaultdict(collections.Counter)
for name, unit in assignment.items():
    need[unit][kinds[name]] += 1

# pads and sides
pads = collections.defaultdict(list)
for name, cell in cells:
    bel = dict(pairs(cell.attrs)).get("BEL")
    if cell.type != "TRELLIS_IO" or bel is None:
        continue
    port = re.sub(r"\[\d+\]$", "", name.split("$")[0])
    where = re.match(r"X(\d+)/Y(\d+)/", str(bel))
    for unit, pattern, _ in UNITS:
        if re.match(pattern, port):
            pads[unit].append((int(where.group(1)), int(where.group(2))))

sides = collections.defaultdict(list)
for unit, _, _ in UNITS:
    if not pads[unit]:
        raise FloorplanError(f"floorplan: no placed pad for {unit}")
    xs = {x for x, _ in pads[unit]}
    ys = {y for _, y in pads[unit]}
    if xs == {0}:
        sides["left"].append(unit)
    elif xs == {grid_x}:
        sides["right"].append(unit)
    elif ys == {0}:
        sides["top"].append(unit)
    else:
        raise FloorplanError(f"floorplan: pads of {unit} are not on the left, right or top side")


def halves(units, axis):
    # two units on one side part halfway between their pads
    if len(units) == 1:
        return [(units[0], None, None)]
    first, second = sorted(units, key=lambda unit: min(pad[axis] for pad in pads[unit]))
    edge = (max(pad[axis] for pad in pads[first]) + min(pad[axis] for pad in pads[second])) // 2
    return [(first, None, edge), (second, edge + 1, None)]


def grow(unit, shape):
    # deepen a region away from its pads until it holds its cells
    for depth in range(1, max(X1 - X0, Y1 - Y0) + 2):
        rect = shape(depth)
        if fits(need[unit], rect):
            return rect
    raise FloorplanError(f"floorplan: {unit} does not fit beside its pads")


# regions
regions = {}
for unit, low, high in halves(sides["left"], 1):
    y0, y1 = low or Y0, high or Y1
    regions[unit] = grow(unit, lambda depth: (X0, y0, X0 + depth - 1, y1))
for unit, low, high in halves(sides["right"], 1):
    y0, y1 = low or Y0, high or Y1
    regions[unit] = grow(unit, lambda depth: (X1 - depth + 1, y0, X1, y1))

# The top regions are nested in the core region rather than cut out of it,
# so a top region that reaches down to a block RAM row leaves the rest of
# that row to the core.
left_edge = max(regions[unit][2] for unit in sides["left"]) + 1
right_edge = min(regions[unit][0] for unit in sides["right"]) - 1
for unit, low, high in halves(sides["top"], 0):
    x0, x1 = low or left_edge, high or right_edge
    regions[unit] = grow(unit, lambda depth: (x0, Y0, x1, Y0 + depth - 1))
regions[CORE] = (left_edge, Y0, right_edge, Y1)

# report and check
order = [unit for unit, _, _ in UNITS] + [CORE]
with_nested = f"{CORE}+top"
need[with_nested] = need[CORE] + sum((need[unit] for unit in sides["top"]), collections.Counter())
regions[with_nested] = regions[CORE]

lines = ["Floorplan regions (cells used / sites)",
         f"{'region':10s} {'x0':>4s} {'y0':>4s} {'x1':>4s} {'y1':>4s} {'cells':>6s}"
         + "".join(f" {LABELS[kind]:>18s}" for kind in SITES)]
# The core's cells are not held in its region (see below), so its block RAMs
# and multipliers may also take the sites that a side region leaves unused.
spare = collections.Counter()
for unit, _, _ in UNITS:
    if unit in sides["top"]:
        continue
    room = capacity(regions[unit])
    for kind in ("DP16KD", "MULT18X18D"):
        spare[kind] += max(room[kind] - need[unit][kind], 0)

over = []
for unit in order + [with_nested]:
    rect = regions[unit]
    room = capacity(rect)
    if unit in (CORE, with_nested):
        room = collections.Counter(room) + spare
    row = f"{unit:10s} {rect[0]:4d} {rect[1]:4d} {rect[2]:4d} {rect[3]:4d} {sum(need[unit].values()):6d}"
    for kind in SITES:
        used = need[unit][kind]
        row += f" {used:6d}/{room[kind]:<6d}{100 * used / max(room[kind], 1):4.0f}%"
        if used > FILL[kind] * room[kind]:
            over.append(f"{unit} {LABELS[kind]} {used}/{room[kind]}")
    lines.append(row)
free = sum(1 for name, cell in cells if cell.type in SITES and name not in assignment)
lines.append(f"cells left free: {free}; groups with cells of two units: {split_groups}; "
             f"groups shared by units and left free: {shared}")
print("\n".join(lines), flush=True)

if over:
    raise FloorplanError("floorplan: over-full " + "; ".join(over))

# The core's cells are counted but not held in its region, because holding
# them out of the side strips cost 9 to 12 % of the core clock. The region is
# also kept as an attribute, which the placement picture reads back from the
# routed netlist.
for unit in order:
    if unit != CORE:
        ctx.createRectangularRegion(unit, *regions[unit])
for name, unit in assignment.items():
    if unit == CORE:
        continue
    ctx.constrainCellToRegion(name, unit)
    ctx.cells[name].setAttr("FLOORPLAN_REGION", " ".join([unit, *map(str, regions[unit])]))

# Way memories of the dedup banks
# The top block RAM row also takes the request, return and update FIFOs and
# the pool, which the top channel regions pull up. On the seeds where a bank's
# way memories join them there, that row is the most crowded of the die (528
# read bits a bank), so the trial setting holds the 64 way memories in the
# lower block RAM rows.
WAY_MEMORY = re.compile(r"g_channel\[\d\]\.bank\.g_buf\[\d\]\.g_way\[\d\]\.mem\.")
if WAYS_BELOW_TOP_ROW:
    ram_rows = sorted({y for _, y in tiles["DP16KD"]})
    ram_columns = [x for x, _ in tiles["DP16KD"]]
    ways = [name for name, cell in cells if cell.type == "DP16KD" and WAY_MEMORY.match(name)]
    if not ways:
        raise FloorplanError("floorplan: no way memory matches " + WAY_MEMORY.pattern)
    room = sum(n for (_, y), n in tiles["DP16KD"].items() if y != ram_rows[0])
    if len(ways) > room:
        raise FloorplanError(f"floorplan: over-full way memory rows {len(ways)}/{room}")
    ctx.createRectangularRegion("ways", min(ram_columns), ram_rows[1], max(ram_columns), ram_rows[-1])
    for name in ways:
        ctx.constrainCellToRegion(name, "ways")
    print(f"ways: {len(ways)} way memories held in block RAM rows {ram_rows[1]} to {ram_rows[-1]} "
          f"({room} sites)", flush=True)
