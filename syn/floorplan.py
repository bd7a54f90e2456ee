import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from place_common import CLUSTER_SUFFIX, placement_groups, users_of, walk  # noqa: E402

UTILIZATION = 0.85

CLOCKS = {
    "rx": r"dom_clk\[0\]",
    "pix": r"dom_clk\[1\]",
    "plan": r"dom_clk\[2\]",
    "tx": r"dom_clk\[3\]",
    "mem": r"dom_clk\[4\]",
    "usb": r"usb_clk",
}
DOMAINS = list(CLOCKS)

PINS = {
    "rx": r"^sensor_",
    "tx": r"^move_",
    "mem": r"^(sdram_|u_mem\.u_pads\.)",
    "usb": r"^usb_(data|clk)",
}

SEQUENTIAL = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")
BLOCK_RAM_SIDES = {"A": "CLKA", "B": "CLKB"}
PASS_THROUGH = ("TRELLIS_COMB", "MULT18X18D")


def fail(message):
    raise RuntimeError("floorplan: " + message)


def net_of(cell, port):
    if port not in cell.ports:
        return None
    return cell.ports[port].net


# CLOCK OF EVERY REGISTER
def clock_domain(net):
    if net is None:
        return None
    for domain, pattern in CLOCKS.items():
        if re.search(pattern, net.name):
            return domain
    return None


cells = {name: cell for name, cell in walk(ctx.cells)}
nets = [net for _, net in walk(ctx.nets)]

domain_of = {}
for name, cell in cells.items():
    if cell.type in SEQUENTIAL:
        domain_of[name] = clock_domain(net_of(cell, "CLK"))
    elif cell.type == "TRELLIS_COMB" and net_of(cell, "WCK") is not None:
        domain_of[name] = clock_domain(net_of(cell, "WCK"))

# A LUT RAM write port takes the clock of its RAM slices.
for name, cell in cells.items():
    if cell.type == "TRELLIS_RAMW":
        domain_of[name] = domain_of.get(CLUSTER_SUFFIX.sub("", name) + "$DPRAM_COMB0")

for domain in DOMAINS:
    if not any(d == domain for d in domain_of.values()):
        fail(f"no register found on the {domain} clock (pattern {CLOCKS[domain]})")


# DOMAINS OF THE LOGIC BEHIND EACH GATE
# A gate goes with the registers it feeds, because its delay is timed
# against their clock. A gate that feeds two domains stays free.
def sink_domain(user):
    cell = user.cell
    if cell.name in domain_of:
        return {domain_of[cell.name]} if domain_of[cell.name] else set()
    if cell.type == "DP16KD":
        side = user.port[-1] if user.port[-1] in BLOCK_RAM_SIDES else None
        if side is None:
            side = "A" if re.search(r"A\d*$", user.port) else "B"
        domain = clock_domain(net_of(cell, BLOCK_RAM_SIDES[side]))
        return {domain} if domain else set()
    return None


reach = {name: frozenset() for name, cell in cells.items()
         if cell.type in PASS_THROUGH and name not in domain_of}
fixed_sinks = {name: set() for name in reach}
gate_sinks = {name: set() for name in reach}
for net in nets:
    driver = net.driver.cell
    if driver is None or driver.name not in reach:
        continue
    for user in users_of(net):
        direct = sink_domain(user)
        if direct is not None:
            fixed_sinks[driver.name] |= direct
        elif user.cell.name in reach:
            gate_sinks[driver.name].add(user.cell.name)

changed = True
while changed:
    changed = False
    for name in reach:
        found = set(fixed_sinks[name])
        for sink in gate_sinks[name]:
            found |= reach[sink]
        if found != reach[name]:
            reach[name] = frozenset(found)
            changed = True

# A gate that reaches no register (the spare half of a carry pair) takes
# the domain of its group below.
for name, found in reach.items():
    if cells[name].type == "TRELLIS_COMB" and found:
        domain_of[name] = next(iter(found)) if len(found) == 1 else None

# CELLS AT THE PINS
# A register or LUT on a net to a pin stays free, so that the placer keeps it
# beside its pin. The bridge strobes sit on the top edge, 47 rows above the
# bridge data, and a region around both would take the move link's rows.
for net in nets:
    if net.driver.cell is None or net.name.startswith("$PACKER"):
        continue
    ends = [net.driver] + users_of(net)
    if not any(end.cell is not None and end.cell.type == "TRELLIS_IO" for end in ends):
        continue
    for end in ends:
        if end.cell is not None and end.cell.type in ("TRELLIS_FF", "TRELLIS_COMB") \
                and end.port not in ("CLK", "WCK"):
            domain_of[end.cell.name] = None


# CELLS PLACED TOGETHER
# Every cell of a packer cluster must share one region, so a group with two
# domains stays free.
groups = placement_groups(cells, nets)

assigned = {}
for members in groups:
    found = {domain_of[name] for name in members if name in domain_of}
    if len(found) == 1 and None not in found:
        for name in members:
            assigned[name] = next(iter(found))


# DEMAND PER DOMAIN
demand = {domain: {"TRELLIS_COMB": 0, "TRELLIS_FF": 0} for domain in DOMAINS}
for name, domain in assigned.items():
    kind = cells[name].type
    if kind in demand[domain]:
        demand[domain][kind] += 1


# DEVICE GRID AND CAPACITY
width = height = 0
capacity = {"TRELLIS_COMB": {}, "TRELLIS_FF": {}}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width, height = max(width, location.x + 1), max(height, location.y + 1)
    kind = ctx.getBelType(bel)
    if kind in capacity:
        key = (location.x, location.y)
        capacity[kind][key] = capacity[kind].get(key, 0) + 1


def room(kind, x0, y0, x1, y1):
    table = capacity[kind]
    return sum(table.get((x, y), 0) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))


def fits(domain, box):
    return all(demand[domain][kind] <= UTILIZATION * room(kind, *box) for kind in capacity)


# PIN SPANS
pins = {domain: [] for domain in PINS}
for name, cell in cells.items():
    if cell.type != "TRELLIS_IO" or "BEL" not in cell.attrs:
        continue
    match = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
    for domain, pattern in PINS.items():
        if match and re.search(pattern, name):
            pins[domain].append((int(match.group(1)), int(match.group(2))))
for domain, found in pins.items():
    if not found:
        fail(f"no placed pin found for the {domain} interface (pattern {PINS[domain]})")


def span(domain, axis):
    values = [pin[axis] for pin in pins[domain]]
    return min(values), max(values)


# REGIONS
# The mem band runs along the top edge over the SDRAM pins and grows downward.
mem_x0, mem_x1 = span("mem", 0)
mem_bottom = 1
while not fits("mem", (mem_x0, 0, mem_x1, mem_bottom)):
    mem_bottom += 1
    if mem_bottom >= height // 2:
        fail("mem does not fit in the top half of the die")
boxes = {"mem": (mem_x0, 0, mem_x1, mem_bottom)}
top = mem_bottom + 1

# usb sits on the right edge beside its data pins and grows inward, and tx
# takes the same columns beside the move link and grows along the edge.
right = width - 1
usb_y0, usb_y1 = span("usb", 1)
usb_x0 = right
while not fits("usb", (usb_x0, usb_y0, right, usb_y1)):
    usb_x0 -= 1
    if usb_x0 <= width // 2:
        fail("usb does not fit in the right half of the die")
boxes["usb"] = (usb_x0, usb_y0, right, usb_y1)

tx_y0, tx_y1 = span("tx", 1)
tx_y0 = max(tx_y0, top)
while not fits("tx", (usb_x0, tx_y0, right, tx_y1)):
    if (tx_y0, tx_y1) == (top, usb_y0 - 1):
        fail("tx does not fit between the mem band and usb")
    tx_y0, tx_y1 = max(top, tx_y0 - 1), min(usb_y0 - 1, tx_y1 + 1)
boxes["tx"] = (usb_x0, tx_y0, right, tx_y1)

# rx, pix and plan share the rest from left to right at equal utilization.
stripe_right = usb_x0 - 1
total = sum(demand[domain]["TRELLIS_COMB"] for domain in ("rx", "pix", "plan"))
whole = room("TRELLIS_COMB", 0, top, stripe_right, height - 1)
x0 = 0
for domain in ("rx", "pix"):
    share = demand[domain]["TRELLIS_COMB"] / total * whole
    x1 = x0
    while room("TRELLIS_COMB", x0, top, x1, height - 1) < share:
        x1 += 1
    over = room("TRELLIS_COMB", x0, top, x1, height - 1) - share
    if x1 > x0 and over > share - room("TRELLIS_COMB", x0, top, x1 - 1, height - 1):
        x1 -= 1
    boxes[domain] = (x0, top, x1, height - 1)
    x0 = x1 + 1
boxes["plan"] = (x0, top, stripe_right, height - 1)

# REGION TABLE
lines = ["domain  x0  y0  x1  y1   comb  comb room  ff     ff room  comb use  ff use"]
for domain, box in boxes.items():
    comb, flops = room("TRELLIS_COMB", *box), room("TRELLIS_FF", *box)
    use = demand[domain]
    lines.append(f"{domain:<6} {box[0]:3d} {box[1]:3d} {box[2]:3d} {box[3]:3d}  "
                 f"{use['TRELLIS_COMB']:6d} {comb:6d}    {use['TRELLIS_FF']:6d} {flops:6d}   "
                 f"{use['TRELLIS_COMB'] / comb:6.1%}   {use['TRELLIS_FF'] / flops:6.1%}")
free = {kind: sum(1 for name, cell in cells.items() if cell.type == kind and name not in assigned)
        for kind in capacity}
lines.append(f"free cells: {free['TRELLIS_COMB']} comb, {free['TRELLIS_FF']} ff, grid {width}x{height}")
print("\n".join(lines))
if os.environ.get("FLOORPLAN_OUT"):
    with open(os.environ["FLOORPLAN_OUT"], "w") as report:
        report.write("\n".join(lines) + "\n")

for domain, box in boxes.items():
    if not fits(domain, box):
        fail(f"region of {domain} {box} is over {UTILIZATION:.0%} full")


# CONSTRAINTS
for domain, box in boxes.items():
    ctx.createRectangularRegion(domain, *box)
for name, domain in assigned.items():
    ctx.constrainCellToRegion(name, domain)
