import argparse
import json
import sys
from collections import defaultdict

# The level search recurses once per LUT of a path, and carry chains are long.
sys.setrecursionlimit(100000)

# A LUT4, a CCU2C and a LUT RAM read each count as one level. A carry passes
# from CIN to S and COUT without a level, so a whole adder counts as one.
COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "TRELLIS_DPR16X4": (("RAD",), ("DO",)),
}
SEQUENTIAL = {
    "TRELLIS_FF": ("DI", "CE", "LSR", "M"),
    "TRELLIS_DPR16X4": ("DI", "WAD", "WRE"),
}


def fail(message):
    print(f"FAIL rx_depth: {message}")
    sys.exit(1)


def load(path, top):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    if top not in modules:
        fail(f"no module {top} in {path}")
    return modules[top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--top", default="rx_core")
    parser.add_argument("--limit", type=int, default=4)
    parser.add_argument("--show", type=int, default=20, help="deepest end points listed")
    args = parser.parse_args()

    module = load(args.json, args.top)
    cells = module.get("cells", {})
    if not cells:
        fail("the module has no cells")

    # Names of each bit, public names first
    names = defaultdict(list)
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            names[bit].append(name)

    def label(bit):
        candidates = names.get(bit, [])
        if not candidates:
            return f"bit {bit}"
        public = [n for n in candidates if not n.startswith("$")]
        return min(public or candidates, key=len)

    # DRIVERS
    driver = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        if kind not in COMBINATIONAL and kind not in SEQUENTIAL:
            fail(f"cell {name} has the unknown type {kind}")
        outputs = COMBINATIONAL[kind][1] if kind in COMBINATIONAL else ("Q",)
        for port in outputs:
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    driver[bit] = (name, port)

    # LEVELS
    depth = {}
    previous = {}

    def level(bit, path=()):
        if not isinstance(bit, int) or bit not in driver:
            return 0
        if bit in depth:
            return depth[bit]
        name, port = driver[bit]
        cell = cells[name]
        if cell["type"] not in COMBINATIONAL or port not in COMBINATIONAL[cell["type"]][1]:
            depth[bit] = 0
            return 0
        if bit in path:
            fail(f"combinational loop through {label(bit)}")
        best, best_source = 1, None
        for input_port in COMBINATIONAL[cell["type"]][0]:
            for source in cell["connections"].get(input_port, []):
                if not isinstance(source, int):
                    continue
                step = 0 if input_port == "CIN" else 1
                candidate = level(source, path + (bit,)) + step
                if best_source is None or candidate > best:
                    best, best_source = candidate, source
        depth[bit] = best
        previous[bit] = best_source
        return best

    # END POINTS
    ends = []
    for name, cell in cells.items():
        pins = SEQUENTIAL.get(cell["type"])
        if pins is None:
            continue
        for pin in pins:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    target = cell["connections"].get("Q", cell["connections"].get("DO", [bit]))[0]
                    ends.append((level(bit), label(target), pin, bit))

    if not ends:
        fail("no register inputs found")

    ends.sort(key=lambda end: -end[0])
    histogram = defaultdict(int)
    for end in ends:
        histogram[end[0]] += 1
    print("levels  register inputs")
    for count in sorted(histogram):
        print(f"{count:6d}  {histogram[count]}")

    if args.show:
        print(f"deepest {min(args.show, len(ends))}:")
    seen = set()
    shown = 0
    for end_level, target, pin, bit in ends:
        if shown >= args.show:
            break
        if (target, pin) in seen:
            continue
        seen.add((target, pin))
        chain = []
        current = bit
        while isinstance(current, int) and current in driver and cells[driver[current][0]]["type"] in COMBINATIONAL:
            chain.append(label(current))
            current = previous.get(current)
        start = label(current) if isinstance(current, int) else "constant"
        print(f"  {end_level}  {target}.{pin}  from {start}  via {' | '.join(reversed(chain))}")
        shown += 1

    worst = ends[0][0]
    over = sum(1 for end in ends if end[0] > args.limit)
    if over:
        print(f"FAIL rx_depth: {over} register inputs above {args.limit} levels, deepest {worst}")
        sys.exit(1)
    print(f"PASS rx_depth: {len(ends)} register inputs, deepest {worst} levels, limit {args.limit}")


if __name__ == "__main__":
    main()
