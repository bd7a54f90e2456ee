#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RULES = ("level", "gray", "handshake", "single")
MIN_PULSE = 0.567      # ns, set and clear pulse width of the speed grade 8 flip-flop
LIST_COLUMNS = ["name", "from", "to", "source", "destination", "synchronizer", "rule", "limit"]
CLOCK_COLUMNS = ["clock", "root", "period_ns"]


class CrossingError(Exception):
    pass


# INPUTS
def read_csv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except (OSError, csv.Error) as error:
        raise CrossingError(f"cannot read {path}: {error}")
    if not rows or list(rows[0].keys()) != columns:
        raise CrossingError(f"{path}: header must be {','.join(columns)}")
    for number, row in enumerate(rows, start=2):
        if any(row[column] is None for column in columns) or None in row:
            raise CrossingError(f"{path} line {number}: expected {len(columns)} fields")
    return rows


def read_clocks(path):
    clocks = []
    for row in read_csv(path, CLOCK_COLUMNS):
        try:
            clocks.append((row["clock"], re.compile(row["root"]), float(row["period_ns"])))
        except (re.error, ValueError) as error:
            raise CrossingError(f"{path}: clock {row['clock']}: {error}")
    return clocks


def read_list(path, clock_names):
    crossings = []
    names = set()
    for row in read_csv(path, LIST_COLUMNS):
        name = row["name"]
        if name in names:
            raise CrossingError(f"{path}: crossing {name} listed twice")
        names.add(name)
        if row["rule"] not in RULES:
            raise CrossingError(f"{path}: crossing {name} has rule {row['rule']!r}, not one of {RULES}")
        for side in ("from", "to"):
            row[side + "_set"] = set(row[side].split("|"))
            unknown = row[side + "_set"] - clock_names
            if unknown:
                raise CrossingError(f"{path}: crossing {name} names clock {sorted(unknown)}")
        limit = row["limit"].strip()
        if row["rule"] == "handshake" and not limit:
            raise CrossingError(f"{path}: handshake {name} needs its destination cycles")
        if row["rule"] == "level" and not limit:
            raise CrossingError(f"{path}: level {name} needs its hold time in ns, or - for none")
        try:
            limit = float(limit) if limit not in ("", "-") else None
            source = re.compile(row["source"])
            destination = re.compile(row["destination"])
        except (ValueError, re.error) as error:
            raise CrossingError(f"{path}: crossing {name}: {error}")
        crossings.append({**row, "limit": limit, "source_re": source, "destination_re": destination})
    return crossings


def read_paths(path):
    try:
        data = json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise CrossingError(f"{path} missing, so the crossings were not extracted")
    except (OSError, json.JSONDecodeError) as error:
        raise CrossingError(f"{path} cannot be parsed: {error}")
    if not isinstance(data, dict) or data.get("format") != "crossing paths 1":
        raise CrossingError(f"{path} is not a crossing path file")
    if data.get("error"):
        raise CrossingError(f"extraction failed: {data['error'].strip().splitlines()[-1]}")
    if data.get("unknown_ports"):
        raise CrossingError(f"extraction met cells it cannot time: {data['unknown_ports'][:5]}")
    if data.get("combinational_loops"):
        raise CrossingError(f"extraction met {data['combinational_loops']} combinational loops")
    keys = ("from", "to", "source", "source_port", "source_file", "destination",
            "destination_port", "destination_file", "delay", "delay_min")
    paths = data.get("paths")
    if not isinstance(paths, list):
        raise CrossingError(f"{path} has no path list")
    for index, entry in enumerate(paths):
        if not isinstance(entry, dict) or any(key not in entry for key in keys):
            raise CrossingError(f"{path}: path {index} lacks a field")
        if not all(isinstance(entry[key], (int, float)) for key in ("delay", "delay_min")):
            raise CrossingError(f"{path}: path {index} has a delay that is not a number")
    return paths


# MATCHING
def clock_of(root, clocks):
    if root == "async":
        return "async", 0.0
    for name, pattern, period in clocks:
        if pattern.fullmatch(root):
            return name, period
    raise CrossingError(f"clock root {root!r} matches no clock of the clock list")


def subject(path, end):
    # A cell is matched by its name and port, then the RTL file that made it.
    return f"{path[end]}.{path[end + '_port']}@{path[end + '_file']}"


def check(paths, crossings, clocks):
    periods = {name: period for name, _, period in clocks}
    periods["async"] = 0.0
    unlisted = []
    for crossing in crossings:
        crossing["paths"] = []
    for path in paths:
        source_clock, _ = clock_of(path["from"], clocks)
        destination_clock, _ = clock_of(path["to"], clocks)
        path["from_clock"], path["to_clock"] = source_clock, destination_clock
        source, destination = subject(path, "source"), subject(path, "destination")
        for crossing in crossings:
            if source_clock not in crossing["from_set"] or destination_clock not in crossing["to_set"]:
                continue
            found = crossing["destination_re"].search(destination)
            if found and crossing["source_re"].search(source):
                path["bus"] = found.group(0)
                crossing["paths"].append(path)
                break
        else:
            unlisted.append(path)

    for crossing in crossings:
        judge(crossing, periods)
    return unlisted


def judge(crossing, periods):
    # Sets the crossing's figures and bound and collects the paths that break it.
    paths = crossing["paths"]
    rule, limit = crossing["rule"], crossing["limit"]
    crossing["worst"] = max((p["delay"] for p in paths), default=None)
    crossing["skew"] = None
    crossing["bound"] = None
    crossing["broken"] = []
    if not paths:
        return

    bounds = []
    for p in paths:
        period = periods[p["to_clock"]]
        if rule == "level":
            # A level has no delay bound, because its end is delayed as much as
            # its start. It must be held long enough to be seen: two periods
            # into a synchronizer, a minimum pulse into an asynchronous set.
            taken_at_once = p["destination_port"] == "LSR" or p["to_clock"] == "async"
            need = MIN_PULSE if taken_at_once else 2 * period
            if limit is not None and limit < need:
                crossing["broken"].append({**p, "reason": f"hold {limit:g} ns below {need:.2f} ns"})
            continue
        bound = limit * period if rule == "handshake" else period
        bounds.append(bound)
        if p["delay"] >= bound:
            crossing["broken"].append({**p, "reason": f"delay {p['delay']:.2f} ns over {bound:.2f} ns"})
    crossing["bound"] = min(bounds, default=None)

    if rule == "gray":
        # Successive code words are a source period apart, and the destination
        # samples once a period, so the bits of one bus must spread by less
        # than the shorter of the two.
        buses = {}
        for p in paths:
            buses.setdefault(p["bus"], []).append(p)
        crossing["skew"] = 0.0
        for bus, members in sorted(buses.items()):
            skew = max(p["delay"] for p in members) - min(p["delay_min"] for p in members)
            bound = min(periods[members[0]["from_clock"]], periods[members[0]["to_clock"]])
            crossing["skew"] = max(crossing["skew"], skew)
            if skew >= bound:
                crossing["broken"].append({**max(members, key=lambda p: p["delay"]),
                                           "reason": f"skew {skew:.2f} ns over {bound:.2f} ns on {bus}"})


# REPORT
def figure(value, width=7):
    return f"{value:{width}.2f}" if value is not None else f"{'-':>{width}}"


def report(paths, crossings, unlisted, out=sys.stdout, run=""):
    stale = [c for c in crossings if not c["paths"]]
    broken = [c for c in crossings if c["broken"]]
    print(f"crossing paths: {len(paths)}{' in ' + run if run else ''}", file=out)
    print(f"{'crossing':<25} {'rule':<9} {'paths':>6} {'worst':>7} {'bound':>7} {'skew':>6} "
          f"{'hold':>6}  {'result':<6} clocks", file=out)
    for c in crossings:
        result = "STALE" if not c["paths"] else ("FAIL" if c["broken"] else "PASS")
        hold = f"{c['limit']:6g}" if c["rule"] == "level" and c["limit"] is not None else f"{'-':>6}"
        print(f"{c['name']:<25} {c['rule']:<9} {len(c['paths']):>6} {figure(c['worst'])} "
              f"{figure(c['bound'])} {figure(c['skew'], 6)} {hold}  {result:<6} "
              f"{c['from']} -> {c['to']}", file=out)
    for c in broken:
        for p in c["broken"][:5]:
            print(f"  over bound: {c['name']}: {p['reason']}: {p['source']}.{p['source_port']} -> "
                  f"{p['destination']}.{p['destination_port']}", file=out)
    for p in unlisted[:20]:
        print(f"  unlisted: {p['from_clock']} -> {p['to_clock']} {p['delay']:.2f} ns "
              f"{p['source']}.{p['source_port']} ({p['source_file'] or 'no file'}) -> "
              f"{p['destination']}.{p['destination_port']} ({p['destination_file'] or 'no file'})",
              file=out)
    if len(unlisted) > 20:
        print(f"  unlisted: {len(unlisted) - 20} more", file=out)
    for c in stale:
        print(f"  stale: {c['name']} has no routed path", file=out)
    print(f"crossings: {len(crossings)} listed, {len(unlisted)} unlisted paths, {len(stale)} stale, "
          f"{len(broken)} over bound", file=out)
    return not unlisted and not stale and not broken


def run_check(paths_file, list_file=HERE / "crossings.csv", clocks_file=HERE / "crossings_clocks.csv",
              out=sys.stdout):
    """Prints the crossing table and returns True when every crossing passes."""
    clocks = read_clocks(clocks_file)
    crossings = read_list(list_file, {name for name, _, _ in clocks} | {"async"})
    paths = read_paths(paths_file)
    unlisted = check(paths, crossings, clocks)
    return report(paths, crossings, unlisted, out=out, run=str(paths_file))


def main():
    parser = argparse.ArgumentParser(description="Check routed clock crossings against the crossing list.")
    parser.add_argument("paths", help="crossing paths written by crossings_extract.py")
    parser.add_argument("--list", default=HERE / "crossings.csv")
    parser.add_argument("--clocks", default=HERE / "crossings_clocks.csv")
    args = parser.parse_args()
    try:
        ok = run_check(args.paths, args.list, args.clocks)
    except CrossingError as error:
        print(f"error: {error}", file=sys.stderr)
        print("crossings: FAIL")
        sys.exit(2)
    print(f"crossings: {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
