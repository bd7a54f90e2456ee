#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from size_table import TOP, table

COLUMNS = ["file", "line", "scope", "register", "instances", "copies", "bits", "kept", "reason"]


def fail(message):
    sys.exit(f"copy-check: error: {message}")


def read_rows(path, root):
    try:
        with open(path, newline="") as f:
            reader = csv.DictReader(line for line in f if not line.startswith("#"))
            rows = list(reader)
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"cannot read table {path}: {error}")
    if reader.fieldnames is None or [name.strip() for name in reader.fieldnames] != COLUMNS:
        fail(f"table {path} must have the columns {','.join(COLUMNS)}")
    if not rows:
        fail(f"table {path} has no rows")

    checked = []
    for number, row in enumerate(rows, 1):
        if None in row or None in row.values():
            fail(f"data row {number} of {path} does not have {len(COLUMNS)} fields")
        row = {key: value.strip() for key, value in row.items()}
        for key in ("instances", "copies", "bits"):
            if not row[key].isdigit() or int(row[key]) == 0:
                fail(f"data row {number} of {path} has {key} '{row[key]}', not a positive count")
            row[key] = int(row[key])
        try:
            row["scope_re"] = re.compile(row["scope"])
            row["register_re"] = re.compile(row["scope"] + "(?:" + row["register"] + ")")
        except re.error as error:
            fail(f"data row {number} of {path} has a bad pattern: {error}")

        # A line must still open the always_ff block, so that an edit of the
        # file cannot leave a row counting another block.
        if row["line"]:
            if not row["line"].isdigit():
                fail(f"data row {number} of {path} has line '{row['line']}', not a number")
            try:
                lines = (Path(root) / row["file"]).read_text().splitlines()
            except (OSError, UnicodeDecodeError) as error:
                fail(f"data row {number} of {path}: cannot read {row['file']}: {error}")
            text = lines[int(row["line"]) - 1] if 0 < int(row["line"]) <= len(lines) else ""
            if not re.match(r"\s*(\(\*[^)]*\*\)\s*)?always_ff\b", text):
                fail(f"data row {number} of {path}: line {row['line']} of {row['file']} opens no always_ff block")
            row["source"] = f"{row['file']}:{row['line']}."
        else:
            row["source"] = None
        row["number"] = number
        checked.append(row)
    return checked


def read_netlist(path):
    try:
        with open(path) as f:
            netlist = json.load(f)
        module = netlist["modules"][TOP]
        cells, nets = module["cells"], module["netnames"]
    except (OSError, UnicodeDecodeError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read netlist {path}: {error!r}")
    return netlist, cells, nets


def flip_flops(cells, nets):
    names = defaultdict(list)
    for name, net in nets.items():
        bits = net.get("bits", [])
        for index, bit in enumerate(bits):
            names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")

    # A copy made by a LUT of its own is also known by that LUT's instance
    # name, which yosys keeps where it renames the flip-flop.
    feeds = {}
    for name, cell in cells.items():
        if cell.get("type") == "LUT4" and len(cell.get("connections", {}).get("Z", [])) == 1:
            feeds[cell["connections"]["Z"][0]] = name

    found = {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_FF":
            continue
        ports = cell.get("connections", {})
        if len(ports.get("Q", [])) != 1:
            fail(f"flip-flop {name} has no single Q bit")
        source = cell.get("attributes", {}).get("src", "")
        inputs = tuple(tuple(ports.get(port, [])) for port in ("DI", "CLK", "CE", "LSR"))
        found[name] = {
            "q": ports["Q"][0],
            "names": [name] + names[ports["Q"][0]]
                     + [feeds[bit] for bit in ports.get("DI", []) if bit in feeds],
            "sources": source.split("|") if isinstance(source, str) else [],
            "inputs": inputs + (tuple(sorted(cell.get("parameters", {}).items())),),
        }
    if not found:
        fail("the netlist holds no TRELLIS_FF cell")
    return found


# A flip-flop belongs to a row when one of its names lies in the scope and
# either its source attribute names the row's always_ff line or one of its
# names matches the register pattern. Yosys drops the register name of many
# flip-flops and the source of others, so either one alone misses some, and
# a cell may be named after a net of the level above its instance.
def count(row, flops):
    per_instance = defaultdict(list)
    for name, flop in flops.items():
        named = [n for n in flop["names"] if row["register_re"].fullmatch(n)]
        by_source = row["source"] and any(s.startswith(row["source"]) for s in flop["sources"])
        if not named and not by_source:
            continue
        scopes = [row["scope_re"].match(n) for n in named or flop["names"]]
        scopes = [scope.group(0) for scope in scopes if scope]
        if scopes:
            per_instance[min(scopes)].append(name)
    return per_instance


def shared_inputs(names, flops):
    seen = defaultdict(int)
    for name in names:
        seen[flops[name]["inputs"]] += 1
    return sum(n for n in seen.values() if n > 1)


# MERGED COPY
# One flip-flop of every row is merged into another of the same row the way
# opt_merge does it: its loads move to the survivor, its net names stay as
# aliases of the survivor's Q and the cell is removed.
def write_merged(netlist, cells, nets, rows, flops, path):
    for row in rows:
        per_instance = count(row, flops)
        if not per_instance:
            fail(f"row {row['number']} ({row['register']}) matches no flip-flop, nothing to merge")
        names = sorted(next(iter(per_instance.values())))
        victim = names[-1]
        del cells[victim]
        old = flops.pop(victim)["q"]

        # A row of a single flip-flop loses it, and its loads keep a net without driver.
        if len(names) == 1:
            print(f"row {row['number']}: {victim} removed")
            continue
        survivor = names[0]
        new = flops[survivor]["q"]
        for cell in cells.values():
            for port, bits in cell.get("connections", {}).items():
                cell["connections"][port] = [new if bit == old else bit for bit in bits]
        for net in nets.values():
            net["bits"] = [new if bit == old else bit for bit in net.get("bits", [])]
        print(f"row {row['number']}: {victim} merged into {survivor}")
    try:
        with open(path, "w") as f:
            json.dump(netlist, f)
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Fail when a register copy of the RTL is missing from the netlist.")
    parser.add_argument("--netlist", required=True, help="flat netlist of make synth")
    parser.add_argument("--table", default="syn/copies.csv", help="register copies that the RTL relies on")
    parser.add_argument("--root", default=".", help="checkout that the table's files are read from")
    parser.add_argument("--write-merged", metavar="FILE",
                        help="write the netlist with one copy of every row merged away and stop")
    args = parser.parse_args()

    rows = read_rows(args.table, args.root)
    netlist, cells, nets = read_netlist(args.netlist)
    flops = flip_flops(cells, nets)

    if args.write_merged:
        write_merged(netlist, cells, nets, rows, flops, args.write_merged)
        return 0

    # COUNT
    lines, short = [], []
    for row in rows:
        per_instance = count(row, flops)
        expected = row["copies"] * row["bits"]
        found = sorted(len(names) for names in per_instance.values())
        problems = []
        if not per_instance:
            problems.append("no flip-flop")
        elif len(per_instance) != row["instances"]:
            problems.append(f"{len(per_instance)} of {row['instances']} instances")
        low = [n for n in found if n < expected]
        if low:
            problems.append(f"{min(low)} of {expected} flip-flops in {len(low)} instances")
        high = [n for n in found if n > expected]
        if high:
            problems.append(f"{max(high)} flip-flops, {expected} expected")
        every = [name for names in per_instance.values() for name in names]
        where = f"{row['file']}:{row['line']}" if row["line"] else row["file"]
        lines.append([row["number"], where, row["register"][:48], row["instances"],
                      f"{row['copies']} x {row['bits']}", "-".join(map(str, sorted(set(found)))) or "0",
                      shared_inputs(every, flops), row["kept"], "SHORT" if problems else "ok"])
        if problems:
            short.append(f"row {row['number']} {where} {row['register']}: {', '.join(problems)}")

    print(f"netlist {args.netlist}, table {args.table}")
    print(table(["Row", "Source", "Register", "Instances", "Copies x bits", "Found", "Same inputs",
                 "Kept by", "Result"], lines))
    if short:
        print(f"copy-check: FAIL, {len(short)} of {len(rows)} rows short")
        for line in short:
            print(f"  {line}")
        return 1
    print(f"copy-check: PASS, every copy of the {len(rows)} rows is a flip-flop of its own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
