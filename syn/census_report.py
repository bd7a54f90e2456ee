#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from endpoints_summary import CLOCKS as ENDPOINT_CLOCKS  # noqa: E402

# Clock nets as the netlist names them
DOMAINS = {
    "rx": r"dom_clk\[0\]",
    "pix": r"dom_clk\[1\]",
    "plan": r"dom_clk\[2\]",
    "tx": r"dom_clk\[3\]",
    "mem": r"dom_clk\[4\]",
    "usb": r"usb_pll_clk",
    "osc": r"osc_clk",
}

# UNITS
# First match wins, so sub-units come before their parents.
UNITS = [
    (r"^u_pix\.g_lane\[(\d+)\]\.", "pix lane {}"),
    (r"^u_pix\.g_crop\[(\d+)\]\.", "pix crop tap {}"),
    (r"^u_pix\.g_chain\[(\d+)\]\.", "pix table chain"),
    (r"^u_pix\.u_site\.", "pix site"),
    (r"^u_pix\.u_record\.", "pix record"),
    (r"^u_pix\.", "pix frame control"),
    (r"^u_plan\.g_engine\[(\d+)\]\.", "plan engine {}"),
    (r"^u_plan\.u_sched\.", "plan sched"),
    (r"^u_plan\.u_merge\.", "plan merge"),
    (r"^u_plan\.u_queue\.", "plan queue"),
    (r"^u_plan\.", "plan other"),
    (r"^u_mem\.u_core\.u_writer\.", "mem record writer"),
    (r"^u_mem\.u_core\.u_host\.", "mem host read"),
    (r"^u_mem\.u_core\.u_arbiter\.", "mem arbiter"),
    (r"^u_mem\.u_core\.u_ctrl\.", "mem sdram ctrl"),
    (r"^u_mem\.u_core\.u_pix_fifo\.", "mem pix fifo"),
    (r"^u_mem\.u_core\.u_list_fifo\.", "mem list fifo"),
    (r"^u_mem\.u_pads\.", "mem pads"),
    (r"^u_mem\.", "mem other"),
    (r"^u_rx\.", "rx"),
    (r"^u_tx\.", "tx"),
    (r"^u_bridge\.", "bridge"),
    (r"^u_clk\.", "clocks and resets"),
    (r"^u_occ_fifo\.", "occupancy fifo"),
    (r"^(u_lists_done_sync|u_old_lists_due)\.", "top crossings"),
    (r"^\$gbuf\$", "clocks and resets"),
    (r"^\$PACKER_", "constants"),
]
UNIT_PATTERNS = [(re.compile(pattern), label) for pattern, label in UNITS]
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK"}
GLOBAL_DRIVERS = {"DCCA", "TRELLIS_ECLKBUF", "DCSC"}
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF")
SPAN_BINS = [(0, 7), (8, 15), (16, 31), (32, 55), (56, 79), (80, 10**6)]
FANOUT_BINS = [(1, 1), (2, 4), (5, 16), (17, 64), (65, 256), (257, 10**6)]


class Bad(Exception):
    pass


def unit_of(name):
    for pattern, label in UNIT_PATTERNS:
        found = pattern.match(name)
        if found:
            return label.format(*found.groups())
    return "top glue"


def domain_of_clock(net):
    found = [domain for domain, pattern in DOMAINS.items() if re.search(pattern, net)]
    if len(found) != 1:
        raise Bad(f"clock net {net} matches {len(found)} domains")
    return found[0]


def base_name(name):
    # Bus bits and the packer's numbered copies fold into one row. A net that
    # synthesis named after its LUT or flip-flop keeps the signal it came
    # from, marked as logic.
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\$\d+", "$#", name)
    stem = re.sub(r"(_TRELLIS_|_LUT4_|_CCU2C_|_PFU|_L6MUX|_DP16KD_|_MULT18X18D_).*", "", name)
    if stem != name:
        return stem + " (logic)"
    return re.sub(r"(_\d+)+$", "", name)


def unit_list(units):
    # Units that differ only in their number are counted, not listed
    families = collections.Counter(re.sub(r" \d+$", "", unit) for unit in units)
    return ", ".join(family if count == 1 else f"{family} x{count}" for family, count in sorted(families.items()))


def load(path):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Bad(f"cannot read {path}: {error}")
    if "error" in data:
        raise Bad(f"{path} holds a failed dump:\n{data['error']}")
    for key in ("stage", "grid", "sites", "cells", "nets"):
        if key not in data:
            raise Bad(f"{path} has no {key}")
    if not data["cells"] or not data["nets"]:
        raise Bad(f"{path} has no cells or no nets")
    return data


def table(header, rows, out=sys.stdout):
    text = [[str(item) for item in header]] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule, file=out)
    print("  ".join(item.ljust(width) for item, width in zip(text[0], widths)).rstrip(), file=out)
    print(rule, file=out)
    for row in text[1:]:
        print("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip(), file=out)
    print(rule, file=out)
    print(file=out)


def write_csv(path, header, rows):
    if path is None:
        return
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)


# NET GEOMETRY AND CLASS
class Design:
    def __init__(self, data):
        self.data = data
        self.width, self.height = data["grid"]
        self.cells = data["cells"]
        self.nets = data["nets"]
        self.quarter = (self.width + self.height) / 4
        self.cell_domain = {}
        for name, (_, _, _, _, clocks) in self.cells.items():
            domains = {domain_of_clock(net) for net in clocks}
            self.cell_domain[name] = domains.pop() if len(domains) == 1 else None
        self.unit = {name: unit_of(name) for name in self.cells}
        self.adopt()

    def adopt(self):
        # Carry cells that the packer adds for chain ends carry no instance
        # path. Each takes the unit that most of its neighbours belong to,
        # repeated so that a run of them along one chain is covered too.
        orphans = {name for name, unit in self.unit.items() if unit == "top glue" and name.startswith("$nextpnr")}
        neighbours = collections.defaultdict(list)
        for record in self.nets.values():
            ends = ([record["driver"][0]] if record["driver"] else []) + [cell for cell, _ in record["users"]]
            if len(ends) > 64:
                continue
            for cell in ends:
                if cell in orphans:
                    neighbours[cell] += [other for other in ends if other != cell]
        for _ in range(8):
            settled = {}
            for name in orphans:
                votes = collections.Counter(self.unit[other] for other in neighbours[name]
                                            if other not in orphans)
                if votes:
                    settled[name] = votes.most_common(1)[0][0]
            for name, unit in settled.items():
                self.unit[name] = unit
            orphans -= set(settled)
            if not settled:
                break

    def position(self, name):
        if name not in self.cells:
            raise Bad(f"cell {name} is not in the dump")
        cell = self.cells[name]
        return cell[1], cell[2]

    def geometry(self, name):
        record = self.nets[name]
        driver = record["driver"]
        if driver is None or not record["users"]:
            return None
        x0, y0 = self.position(driver[0])
        points = [self.position(cell) for cell, _ in record["users"]]
        span = max(abs(x - x0) + abs(y - y0) for x, y in points)
        xs = [x0] + [x for x, _ in points]
        ys = [y0] + [y for _, y in points]
        return {"span": span, "fanout": len(points), "box": (min(xs), min(ys), max(xs), max(ys))}

    def net_class(self, name):
        """One of: clock, global, unconnected, constant or input, crossing,
        mixed, or the domain whose cycle it lies in."""
        record = self.nets[name]
        driver = record["driver"]
        if driver is None or not record["users"]:
            return "unconnected"
        if self.cells[driver[0]][0] in GLOBAL_DRIVERS or record.get("global_wires", 0) > 0:
            return "global"
        if all(port in CLOCK_PORTS for _, port in record["users"]):
            return "clock"
        launch = {domain_of_clock(net) for net in record["launch"]}
        capture = {domain_of_clock(net) for net in record["capture"]}
        if not launch:
            return "constant or input"
        if len(launch) > 1:
            return "mixed"
        if capture and capture != launch:
            return "crossing"
        return next(iter(launch))


def bin_of(value, bins):
    for index, (low, high) in enumerate(bins):
        if low <= value <= high:
            return index
    raise Bad(f"value {value} outside every bin")


def bin_label(low, high):
    return f"{low}+" if high >= 10**5 else (f"{low}" if low == high else f"{low}-{high}")


# NETS PER DOMAIN
def report_nets(args):
    design = Design(load(args.dump))
    single = list(DOMAINS)
    spans = collections.defaultdict(lambda: [0] * len(SPAN_BINS))
    fanouts = collections.defaultdict(lambda: [0] * len(FANOUT_BINS))
    classes = collections.Counter()
    long_nets = []
    full = []
    for name in design.nets:
        kind = design.net_class(name)
        classes[kind] += 1
        shape = design.geometry(name)
        if shape is None:
            continue
        driver = design.nets[name]["driver"][0]
        full.append([name, kind, design.unit[driver], shape["span"], shape["fanout"], *shape["box"]])
        if kind not in single:
            continue
        spans[kind][bin_of(shape["span"], SPAN_BINS)] += 1
        fanouts[kind][bin_of(shape["fanout"], FANOUT_BINS)] += 1
        if shape["span"] > design.quarter:
            long_nets.append((name, kind, design.unit[driver], driver, shape))
    write_csv(args.csv, ["net", "class", "unit", "span", "fanout", "x0", "y0", "x1", "y1"], full)
    if not any(spans.values()):
        raise Bad("no single-domain net found, so the clock patterns match nothing")

    print(f"Grid {design.width} x {design.height}, long means span > {design.quarter:.2f}.\n")
    print("Nets by class:\n")
    table(["class", "nets"], sorted(classes.items(), key=lambda item: -item[1]))
    present = [domain for domain in single if domain in spans]
    if len(present) < len(single):
        print("No single-domain net in: " + ", ".join(d for d in single if d not in present) + "\n")
    print("Single-domain nets by span (columns plus rows, driver to farthest sink):\n")
    table(["domain"] + [bin_label(*b) for b in SPAN_BINS] + ["total"],
          [[d] + spans[d] + [sum(spans[d])] for d in present])
    print("Single-domain nets by fan-out:\n")
    table(["domain"] + [bin_label(*b) for b in FANOUT_BINS],
          [[d] + fanouts[d] for d in present])

    rows = long_groups(design, long_nets)
    write_csv(args.long_csv, ["domain", "source", "nets", "span", "fanout", "driver", "unit"], rows)
    print(f"Long single-domain nets: {len(long_nets)} nets in {len(rows)} groups.\n")
    shown = []
    for domain in present:
        shown += [row for row in rows if row[0] == domain][:args.top]
    table(["domain", "source", "nets", "span", "fanout", "driver", "unit"], shown)


def long_groups(design, long_nets):
    groups = {}
    for name, kind, unit, driver, shape in long_nets:
        key = (kind, base_name(name))
        entry = groups.setdefault(key, {"nets": 0, "span": 0, "fanout": 0, "units": set(),
                                        "driver": design.cells[driver][0]})
        entry["nets"] += 1
        entry["units"].add(unit)
        entry["span"] = max(entry["span"], shape["span"])
        entry["fanout"] = max(entry["fanout"], shape["fanout"])
    rows = []
    for (kind, base), entry in groups.items():
        rows.append([kind, base, entry["nets"], entry["span"], entry["fanout"], entry["driver"].replace("TRELLIS_", ""),
                     unit_list(entry["units"])])
    rows.sort(key=lambda row: (list(DOMAINS).index(row[0]), -row[3]))
    return rows


def find_long(design):
    found = []
    for name in design.nets:
        kind = design.net_class(name)
        if kind not in DOMAINS:
            continue
        shape = design.geometry(name)
        if shape is not None and shape["span"] > design.quarter:
            found.append((name, kind, design.unit[design.nets[name]["driver"][0]], design.nets[name]["driver"][0],
                          shape))
    return found


# LONG NETS OF SEVERAL SEEDS
def report_long(args):
    designs = [Design(load(path)) for path in args.dumps]
    merged = {}
    for index, design in enumerate(designs):
        for row in long_groups(design, find_long(design)):
            entry = merged.setdefault((row[0], row[1]), {"fanout": 0, "unit": row[6], "seeds": {}})
            entry["fanout"] = max(entry["fanout"], row[4])
            entry["seeds"][index] = (row[2], row[3])
    labels = args.labels or [str(index + 1) for index in range(len(designs))]
    if len(labels) != len(designs):
        raise Bad("one label is needed per dump")
    rows = []
    for (domain, source), entry in merged.items():
        spans = [entry["seeds"].get(index, ("-", "-")) for index in range(len(designs))]
        widest = max(span for _, span in entry["seeds"].values())
        rows.append([domain, source, entry["unit"], entry["fanout"]]
                    + [f"{nets}/{span}" for nets, span in spans] + [widest])
    rows.sort(key=lambda row: (list(DOMAINS).index(row[0]), -row[-1]))
    shown = []
    for domain in DOMAINS:
        shown += [row[:-1] for row in rows if row[0] == domain][:args.top]
    print(f"Long single-domain net groups, span > {designs[0].quarter:.2f}, as long nets/widest span per dump, "
          f"{len(rows)} groups in all.\n")
    table(["domain", "source", "unit", "fanout"] + labels, shown)


# PATHS NEAR THE PERIOD
def report_paths(args):
    design = Design(load(args.dump))
    try:
        timing = json.loads(Path(args.endpoints).read_text())
    except (OSError, ValueError) as error:
        raise Bad(f"cannot read {args.endpoints}: {error}")
    if "error" in timing or not timing.get("clocks"):
        raise Bad(f"{args.endpoints} holds no clocks")
    rows = []
    summary = []
    for label, clock in timing["clocks"].items():
        if label not in ENDPOINT_CLOCKS:
            raise Bad(f"unknown clock label {label}")
        domain, mhz = ENDPOINT_CLOCKS[label]
        period = 1000.0 / mhz
        limit = 0.9 * period
        near = sum(1 for delay in clock["delays"] if delay > limit)
        shown = [path for path in clock["worst"] if path["delay"] > limit]
        if near > len(shown):
            raise Bad(f"{label}: {near} paths within 10% but only {len(shown)} carry their nets, "
                      "run endpoints.py with a larger ENDPOINTS_SHOWN")
        long_paths = 0
        for path in shown:
            start = design.position(path["start"])
            end = design.position(path["end"])
            direct = abs(start[0] - end[0]) + abs(start[1] - end[1])
            hops = []
            nets = path["nets"]
            for index, net in enumerate(nets):
                record = design.nets.get(net)
                if record is None:
                    raise Bad(f"net {net} of a path is not in the dump")
                source = design.position(record["driver"][0])
                sink = design.position(design.nets[nets[index + 1]]["driver"][0]) if index + 1 < len(nets) \
                    else end
                hops.append(abs(source[0] - sink[0]) + abs(source[1] - sink[1]))
            widest = max(range(len(nets)), key=lambda index: hops[index])
            walked = sum(hops)
            long_paths += walked > design.quarter
            rows.append([domain, round(period - path["delay"], 3), path["delay"], path["routing"], path["cells"],
                         direct, walked, hops[widest], base_name(nets[widest]),
                         design.unit.get(path["start"], "?"), design.unit.get(path["end"], "?"),
                         path["start"], path["end"], path["end_port"]])
        summary.append([domain, f"{period:.3f}", clock["end_points"], near, long_paths,
                        max((row[6] for row in rows if row[0] == domain), default="none")])
    header = ["domain", "slack", "delay", "routing", "cells", "start-end", "walked", "widest hop",
              "widest net", "start unit", "end unit", "start", "end", "port"]
    write_csv(args.csv, header, rows)
    print(f"Paths with slack under a tenth of the period. walked is the sum over the path's nets of "
          f"the distance from driver to the next cell, long means walked > {design.quarter:.2f}.\n")
    table(["domain", "period", "end points", "within 10%", "long", "longest walk"], summary)
    rows.sort(key=lambda row: row[1])
    table(header[:11], [row[:11] for row in rows[:args.rows]])
    groups = {}
    for row in rows:
        entry = groups.setdefault((row[0], row[8], row[9], row[10]), [0, row[1], 0, 0])
        entry[0] += 1
        entry[2] = max(entry[2], row[6])
        entry[3] = max(entry[3], row[5])
    print("Paths within 10% by widest net and units:\n")
    table(["domain", "widest net", "start unit", "end unit", "paths", "worst slack", "walked", "start-end"],
          [list(key) + entry for key, entry in sorted(groups.items(), key=lambda item: item[1][1])][:args.top])


# UNIT BOXES
def report_units(args):
    design = Design(load(args.dump))
    capacity = {kind: {tuple(map(int, key.split(","))): count for key, count in sites.items()}
                for kind, sites in design.data["sites"].items()}
    for kind in LOGIC:
        if kind not in capacity:
            raise Bad(f"dump has no {kind} sites")
    members = collections.defaultdict(list)
    for name, unit in design.unit.items():
        members[unit].append(name)
    logic_at = collections.defaultdict(collections.Counter)
    for name, cell in design.cells.items():
        if cell[0] in LOGIC:
            logic_at[(cell[1], cell[2])][design.unit[name]] += 1

    def box_figures(unit, box, luts, flops):
        x0, y0, x1, y1 = box
        lut_room = flop_room = others = 0
        for (x, y), count in capacity["TRELLIS_COMB"].items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                lut_room += count
                flop_room += capacity["TRELLIS_FF"].get((x, y), 0)
                found = logic_at.get((x, y), {})
                others += sum(number for owner, number in found.items() if owner != unit)
        if lut_room == 0:
            raise Bad(f"{unit}: box {x0}-{x1} x {y0}-{y1} holds no logic sites")
        return lut_room, flop_room, others, max(luts / lut_room, flops / flop_room)

    def percentile(values, share):
        values = sorted(values)
        return values[min(len(values) - 1, int(share * len(values)))]

    rows = []
    for unit, names in members.items():
        placed = [design.cells[name] for name in names]
        logic = [cell for cell in placed if cell[0] in LOGIC]
        if args.exclude and re.search(args.exclude, unit):
            continue
        if not logic:
            print(f"{unit} has no LUT or flip-flop, so no fill.\n")
            continue
        luts = sum(1 for cell in logic if cell[0] == "TRELLIS_COMB")
        flops = len(logic) - luts
        box = (min(c[1] for c in placed), min(c[2] for c in placed), max(c[1] for c in placed),
               max(c[2] for c in placed))
        lut_room, flop_room, others, fill = box_figures(unit, box, luts, flops)
        xs, ys = [c[1] for c in logic], [c[2] for c in logic]
        core = (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95))
        inside = sum(1 for c in logic if core[0] <= c[1] <= core[2] and core[1] <= c[2] <= core[3])
        core_luts = sum(1 for c in logic if c[0] == "TRELLIS_COMB"
                        and core[0] <= c[1] <= core[2] and core[1] <= c[2] <= core[3])
        _, _, core_others, core_fill = box_figures(unit, core, core_luts, inside - core_luts)
        rows.append([unit, f"{box[0]}-{box[2]}", f"{box[1]}-{box[3]}", box[2] - box[0] + 1, box[3] - box[1] + 1,
                     luts, lut_room, flops, flop_room, f"{100 * fill:.0f}", others,
                     f"{core[0]}-{core[2]}", f"{core[1]}-{core[3]}", f"{100 * core_fill:.0f}",
                     f"{core_others / inside:.1f}"])
    header = ["unit", "columns", "rows", "width", "height", "luts", "lut sites", "ffs", "ff sites", "fill %",
              "other cells", "core columns", "core rows", "core fill %", "core others per own"]
    write_csv(args.csv, header, rows)
    rows.sort(key=lambda row: (int(row[9]), row[0]))
    print("Unit boxes. The box holds every placed cell of the unit and fill is the larger of its LUT and FF "
          "use against the sites of the box. The core box holds the middle 90% of the unit's LUTs and FFs "
          "in each axis, with the same fill and the other units' logic cells per own cell inside it.\n")
    table(["unit", "columns", "rows", "LUTs", "FFs", "LUT sites", "fill %", "others", "core columns",
           "core rows", "core fill %", "others/own"],
          [[r[0], r[1], r[2], r[5], r[7], r[6], r[9], r[10], r[11], r[12], r[13], r[14]]
           for r in rows[:args.top]])

    hard = []
    for unit, names in members.items():
        for kind in ("MULT18X18D", "DP16KD"):
            found = [design.cells[name] for name in names if design.cells[name][0] == kind]
            if found:
                xs, ys = [c[1] for c in found], [c[2] for c in found]
                hard.append([unit, kind, len(found), f"{min(xs)}-{max(xs)}", " ".join(map(str, sorted(set(ys)))),
                             max(xs) - min(xs)])
    hard.sort(key=lambda row: (-row[5], row[0], row[1]))
    print("Multipliers and block RAMs per unit, by the columns they spread over:\n")
    table(["unit", "kind", "cells", "columns", "rows", "spread"], hard[:args.top])


# OVERUSE BY REGION
# router2 writes, per iteration, a map of [column][row] holding for every
# wire used by more than one net the number of nets on it, and a list of
# nets with their overuse summed over their wires. The sum of a map is
# therefore the overuse plus the overused wires of the log's iter line,
# which is checked when the log is given.
def read_coordinates(path, width, height):
    grid = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            items = line.strip().rstrip(",")
            if not items:
                continue
            try:
                grid.append([int(item) for item in items.split(",")])
            except ValueError:
                raise Bad(f"{path}:{number}: not a row of integers")
    if len(grid) != width + 1 or any(len(column) != height + 1 for column in grid):
        raise Bad(f"{path}: {len(grid)} columns of {sorted({len(c) for c in grid})} rows, "
                  f"expected {width + 1} of {height + 1}")
    return grid


def read_by_net(path):
    found = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            name, _, value = line.rstrip("\n").rpartition(",")
            try:
                found[name] = int(value)
            except ValueError:
                raise Bad(f"{path}:{number}: no count at the end")
    return found


def report_overuse(args):
    design = Design(load(args.dump))
    width, height = design.width, design.height
    prefix = Path(args.heatmaps)
    pattern = re.compile(re.escape(prefix.name) + r"_?congestion_by_coordinate_(\d+)\.csv$")
    maps = {}
    for path in prefix.parent.iterdir():
        found = pattern.match(path.name)
        if found:
            maps[int(found.group(1))] = path
    if not maps:
        raise Bad(f"no congestion maps {prefix}*congestion_by_coordinate_*.csv")
    iterations = sorted(maps)
    if iterations != list(range(1, len(iterations) + 1)):
        raise Bad(f"iterations {iterations[0]} to {iterations[-1]} have gaps")
    logged = {}
    if args.log:
        for line in Path(args.log).read_text().splitlines():
            found = re.search(r"iter=(\d+) wires=\d+ overused=(\d+) overuse=(\d+)", line)
            if found:
                logged[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))

    columns, rows_per = args.regions
    step_x, step_y = math.ceil(width / columns), math.ceil(height / rows_per)
    series = []
    for iteration in iterations:
        grid = read_coordinates(maps[iteration], width, height)
        total = sum(map(sum, grid))
        if iteration in logged and total != sum(logged[iteration]):
            raise Bad(f"iteration {iteration}: map sums to {total}, log gives overused {logged[iteration][0]} "
                      f"plus overuse {logged[iteration][1]}")
        region = [[0] * columns for _ in range(rows_per)]
        for x, column in enumerate(grid):
            for y, value in enumerate(column):
                region[min(rows_per - 1, y // step_y)][min(columns - 1, x // step_x)] += value
        series.append((iteration, region, total))
    checked = sum(1 for iteration in iterations if iteration in logged)
    if args.log and checked == 0:
        raise Bad(f"{args.log} has no iter line of these iterations")

    print(f"{len(series)} router iterations, {checked} of them checked against the log. Regions are "
          f"{step_x} columns by {step_y} rows, region c,r starts at column {step_x}c and row {step_y}r. "
          f"Figures are nets on overused wires.\n")
    picks = sorted({iterations[0], iterations[min(9, len(iterations) - 1)], iterations[-1]} | set(args.iterations))
    for iteration, region, total in series:
        if iteration not in picks:
            continue
        print(f"Iteration {iteration}, total {total}:\n")
        table(["row \\ col"] + [str(c) for c in range(columns)],
              [[str(r)] + region[r] for r in range(rows_per)])

    final = read_coordinates(maps[iterations[-1]], width, height)
    by_row = collections.Counter()
    for x, column in enumerate(final):
        for y, value in enumerate(column):
            by_row[y] += value
    print(f"Rows with the most nets on overused wires at iteration {iterations[-1]}:\n")
    table(["row", "nets", "share %"], [[y, value, f"{100 * value / max(1, series[-1][2]):.1f}"]
                                       for y, value in by_row.most_common(args.top)])

    last = series[-1][1]
    ranked = sorted(((last[r][c], c, r) for r in range(rows_per) for c in range(columns)), reverse=True)
    worst = [(c, r) for value, c, r in ranked[:args.worst] if value > 0]
    sampled = series[::max(1, len(series) // 8)]
    if sampled[-1] is not series[-1]:
        sampled.append(series[-1])
    print("Worst regions at the last iteration, over the iterations:\n")
    table(["region", "columns", "rows"] + [f"it {iteration}" for iteration, _, _ in sampled],
          [[f"{c},{r}", f"{c * step_x}-{min(width, (c + 1) * step_x) - 1}",
            f"{r * step_y}-{min(height, (r + 1) * step_y) - 1}"] + [region[r][c] for _, region, _ in sampled]
           for c, r in worst])
    table(["iteration"] + [str(iteration) for iteration, _, _ in sampled],
          [["total"] + [total for _, _, total in sampled]])
    write_csv(args.csv, ["iteration", "total"] + [f"region {c},{r}" for r in range(rows_per) for c in range(columns)],
              [[iteration, total] + [region[r][c] for r in range(rows_per) for c in range(columns)]
               for iteration, region, total in series])

    # NETS ON OVERUSED WIRES
    by_net_path = prefix.parent / f"{prefix.name}_congestion_by_net_{iterations[-1]}.csv"
    if by_net_path.exists():
        congested = read_by_net(by_net_path)
        missing = [name for name in congested if name not in design.nets]
        if missing:
            raise Bad(f"{len(missing)} nets of {by_net_path.name} are not in the dump, first {missing[:3]}")
        owners = collections.Counter()
        groups = collections.defaultdict(lambda: [0, 0, 0, 0])
        for name, value in congested.items():
            record = design.nets[name]
            unit = design.unit[record["driver"][0]] if record["driver"] else "none"
            kind = design.net_class(name)
            owners[(unit, kind)] += value
            shape = design.geometry(name)
            entry = groups[(base_name(name), unit_list([unit]), kind)]
            entry[0] += 1
            entry[1] += value
            entry[2] = max(entry[2], shape["span"] if shape else 0)
            entry[3] = max(entry[3], shape["fanout"] if shape else 0)
        total = sum(congested.values())
        print(f"Overuse by driver unit and domain at iteration {iterations[-1]} ({by_net_path.name}, "
              f"{len(congested)} nets, {total} in all):\n")
        table(["driver unit", "domain", "overuse", "share %"],
              [[unit, kind, value, f"{100 * value / total:.1f}"] for (unit, kind), value in
               owners.most_common(args.top)])
        print("Nets with the most overuse, bus bits together:\n")
        table(["net", "unit", "domain", "nets", "overuse", "span", "fanout"],
              [[name, unit, kind] + entry for (name, unit, kind), entry in
               sorted(groups.items(), key=lambda item: -item[1][1])[:args.top]])
    else:
        print(f"No {by_net_path.name}, so no overuse per net.\n")

    # NETS ACROSS THE WORST REGIONS
    crossing = collections.defaultdict(collections.Counter)
    for name in design.nets:
        kind = design.net_class(name)
        if kind in ("global", "clock", "unconnected"):
            continue
        shape = design.geometry(name)
        if shape is None:
            continue
        x0, y0, x1, y1 = shape["box"]
        unit = design.unit[design.nets[name]["driver"][0]]
        for c, r in worst[:args.detail]:
            left, right, bottom, top = c * step_x, (c + 1) * step_x - 1, r * step_y, (r + 1) * step_y - 1
            if x0 <= right and x1 >= left and y0 <= top and y1 >= bottom:
                pins = [design.position(design.nets[name]["driver"][0])] + \
                       [design.position(cell) for cell, _ in design.nets[name]["users"]]
                inside = any(left <= x <= right and bottom <= y <= top for x, y in pins)
                crossing[(c, r)][(unit, kind, inside)] += 1
    for c, r in worst[:args.detail]:
        counts = crossing[(c, r)]
        merged = collections.defaultdict(lambda: [0, 0])
        for (unit, kind, inside), count in counts.items():
            merged[(unit, kind)][0 if inside else 1] += count
        print(f"Nets whose box covers region {c},{r}, by driver unit and domain ({sum(counts.values())} nets, "
              f"through means no pin inside the region):\n")
        rows = sorted(([unit, kind, ends, through, ends + through] for (unit, kind), (ends, through)
                       in merged.items()), key=lambda row: -row[4])
        table(["driver unit", "domain", "pin inside", "through", "total"], rows[:args.top])


# ROUTED WIRES BY REGION
def report_wires(args):
    design = Design(load(args.dump))
    if design.data["stage"] != "routed":
        raise Bad(f"{args.dump} is a {design.data['stage']} dump and holds no wires")
    columns, rows_per = args.regions
    step_x, step_y = math.ceil(design.width / columns), math.ceil(design.height / rows_per)
    region = [[0] * columns for _ in range(rows_per)]
    owners = collections.defaultdict(collections.Counter)
    routed = 0
    for name, record in design.nets.items():
        if "wires" not in record:
            raise Bad(f"net {name} has no wire list")
        if not record["wires"]:
            continue
        routed += 1
        kind = design.net_class(name)
        unit = design.unit[record["driver"][0]] if record["driver"] else "none"
        for x, y, count in record["wires"]:
            region[y // step_y][x // step_x] += count
            owners[(x // step_x, y // step_y)][(unit, kind)] += count
    if routed == 0:
        raise Bad("no net carries wires")
    print(f"Routed wires per region of {step_x} columns by {step_y} rows, {routed} nets with wires.\n")
    table(["row \\ col"] + [str(c) for c in range(columns)], [[str(r)] + region[r] for r in range(rows_per)])
    ranked = sorted(((region[r][c], c, r) for r in range(rows_per) for c in range(columns)), reverse=True)
    for value, c, r in ranked[:args.detail]:
        print(f"Wires in region {c},{r} ({value}) by driver unit and domain:\n")
        table(["driver unit", "domain", "wires", "share %"],
              [[unit, kind, count, f"{100 * count / value:.1f}"]
               for (unit, kind), count in owners[(c, r)].most_common(args.top)])


# WIRE LENGTH OF A NET FAMILY
def report_demand(args):
    pattern = re.compile(args.pattern)
    labels = args.labels or args.dumps
    if len(labels) != len(args.dumps):
        raise Bad("one label is needed per dump")
    rows = []
    for label, path in zip(labels, args.dumps):
        design = Design(load(path))
        every = family = family_length = length = long = 0
        spans = []
        for name in design.nets:
            if design.net_class(name) in ("global", "clock", "unconnected"):
                continue
            shape = design.geometry(name)
            if shape is None:
                continue
            x0, y0, x1, y1 = shape["box"]
            every += 1
            length += x1 - x0 + y1 - y0
            if pattern.search(name):
                family += 1
                family_length += x1 - x0 + y1 - y0
                spans.append(shape["span"])
                long += shape["span"] > design.quarter
        if family == 0:
            raise Bad(f"{path}: no net matches {args.pattern}")
        rows.append([label, every, length, family, family_length, f"{100 * family_length / length:.1f}",
                     f"{sum(spans) / family:.1f}", long])
    print(f"Half-perimeter wire length of every routable net and of the nets matching {args.pattern}.\n")
    table(["dump", "nets", "length", "matching", "their length", "share %", "mean span", "long"], rows)


# SAME PLACEMENT
def report_compare(args):
    first, second = load(args.dump), load(args.other)
    common = set(first["cells"]) & set(second["cells"])
    if not common:
        raise Bad("the dumps share no cell")
    moved = [name for name in common if first["cells"][name][1:4] != second["cells"][name][1:4]]
    only = len(set(first["cells"]) ^ set(second["cells"]))
    print(f"{len(common)} cells in both, {only} in one only, {len(moved)} placed differently")
    for name in sorted(moved)[:10]:
        print(f"  {name}: {first['cells'][name][1:4]} against {second['cells'][name][1:4]}")
    if moved or only:
        raise Bad("the placements differ")


def main():
    parser = argparse.ArgumentParser(description="net, path and unit census of a placed or routed dump "
                                                 "from syn/net_census.py")
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets", help="nets per domain by span and fan-out, long nets by source")
    nets.add_argument("dump")
    nets.add_argument("--csv", help="every net with class, span and fan-out")
    nets.add_argument("--long-csv", help="every long net group")
    nets.add_argument("--top", type=int, default=8, help="long net groups shown per domain")
    paths = commands.add_parser("paths", help="paths within 10% of the period with their span")
    paths.add_argument("dump")
    paths.add_argument("endpoints", help="output of syn/endpoints.py on the same database")
    paths.add_argument("--csv")
    paths.add_argument("--top", type=int, default=25, help="groups shown")
    paths.add_argument("--rows", type=int, default=10, help="single paths shown")
    units = commands.add_parser("units", help="unit boxes against the cells they hold")
    units.add_argument("dump")
    units.add_argument("--csv")
    units.add_argument("--top", type=int, default=30)
    units.add_argument("--exclude", help="regular expression on unit names left out")
    overuse = commands.add_parser("overuse", help="router2 overuse by region and the nets crossing it")
    overuse.add_argument("heatmaps", help="heatmap prefix as given to --router2-heatmap")
    overuse.add_argument("dump", help="placement dump of the same seed")
    overuse.add_argument("--log", help="pnr.log of the run, to check the maps against")
    overuse.add_argument("--iterations", type=int, nargs="*", default=[], help="more iterations to show")
    overuse.add_argument("--regions", type=int, nargs=2, default=(8, 8), metavar=("COLUMNS", "ROWS"))
    overuse.add_argument("--worst", type=int, default=6)
    overuse.add_argument("--detail", type=int, default=3, help="worst regions whose nets are listed")
    overuse.add_argument("--csv")
    overuse.add_argument("--top", type=int, default=15)
    wires = commands.add_parser("wires", help="routed wires by region and the units that own them")
    wires.add_argument("dump")
    wires.add_argument("--regions", type=int, nargs=2, default=(8, 8), metavar=("COLUMNS", "ROWS"))
    wires.add_argument("--detail", type=int, default=3)
    wires.add_argument("--top", type=int, default=12)
    long = commands.add_parser("long", help="long net groups of several dumps side by side")
    long.add_argument("dumps", nargs="+")
    long.add_argument("--labels", nargs="*")
    long.add_argument("--top", type=int, default=6, help="groups shown per domain")
    demand = commands.add_parser("demand", help="wire length of a family of nets in several dumps")
    demand.add_argument("pattern", help="regular expression on net names")
    demand.add_argument("dumps", nargs="+")
    demand.add_argument("--labels", nargs="*")
    compare = commands.add_parser("compare", help="fails unless two dumps place every cell alike")
    compare.add_argument("dump")
    compare.add_argument("other")
    args = parser.parse_args()
    try:
        {"nets": report_nets, "paths": report_paths, "units": report_units, "overuse": report_overuse,
         "wires": report_wires, "long": report_long, "demand": report_demand,
         "compare": report_compare}[args.command](args)
    except Bad as error:
        print(f"census_report: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
