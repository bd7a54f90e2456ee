import re

# Helpers shared by the pre-place scripts, which run inside nextpnr-ecp5.

CLUSTER_SUFFIX = re.compile(r"\$(CCU2_COMB\d|DPRAM_COMB\d|RAMW_BLOCK\d|RAMW_SLICE)$")


# The binding's iterators lack __iter__, so they are walked by next().
def walk(container):
    iterator = iter(container)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def users_of(net):
    return list(walk(net.users))


# CELLS PLACED TOGETHER
# The packer ties carry pairs, LUT RAM slices and a LUT with the register on
# its DI input into one cluster, and every cell of a cluster must share one
# region. Returns the groups of logic cell names that must stay together.
def placement_groups(cells, nets):
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    def join(first, second):
        a, b = find(first), find(second)
        if a != b:
            parent[a] = b

    for name in cells:
        stem = CLUSTER_SUFFIX.sub("", name)
        if stem != name:
            join(name, "stem:" + stem)

    for net in nets:
        driver = net.driver.cell
        if driver is None or driver.type != "TRELLIS_COMB":
            continue
        for user in users_of(net):
            if user.cell.type == "TRELLIS_FF" and user.port == "DI":
                join(driver.name, user.cell.name)
            elif user.cell.type == "TRELLIS_COMB" and user.port in ("FCI", "FXA", "FXB"):
                join(driver.name, user.cell.name)

    groups = {}
    for name, cell in cells.items():
        if cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            groups.setdefault(find(name), []).append(name)
        else:
            groups.setdefault("cell:" + name, []).append(name)
    return list(groups.values())


# SITES OF THE DEVICE
# Returns the grid size and, per BEL type, the count of sites per tile.
def device_sites(ctx):
    width = height = 0
    sites = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        width, height = max(width, location.x + 1), max(height, location.y + 1)
        table = sites.setdefault(str(ctx.getBelType(bel)), {})
        key = (location.x, location.y)
        table[key] = table.get(key, 0) + 1
    return width, height, sites


def room(sites, kind, box):
    x0, y0, x1, y1 = box
    return sum(count for (x, y), count in sites.get(kind, {}).items() if x0 <= x <= x1 and y0 <= y <= y1)
