import json
import os
import re
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossings_extract import classify, entries, is_output_port  # noqa: E402

# This nextpnr has no post-place hook, so a placement is dumped from
# --pre-route with CENSUS_STAGE=placed, which ends the process before the
# router starts. A routed JSON loaded with --run takes CENSUS_STAGE=routed
# and adds each net's wires per tile.

STAGE = os.environ.get("CENSUS_STAGE", "")
SITE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
TILE = re.compile(r"^X(\d+)/Y(\d+)/")


def dump():
    started = time.time()
    cells = {}
    roles = {}
    unplaced = []

    # CELLS
    for item in ctx.cells:
        cell = item.second
        clocks = set()
        for entry in entries(cell.ports):
            port, info = entry.first, entry.second
            if info.net is None:
                continue
            role, clock_port, _ = classify(cell, port, is_output_port(info))
            if role in ("start", "end", "storage") and clock_port in cell.ports \
                    and cell.ports[clock_port].net is not None:
                label = cell.ports[clock_port].net.name
                clocks.add(label)
            else:
                label = None
            roles[(cell.name, port)] = (role, label)
        if not cell.bel:
            unplaced.append(cell.name)
            continue
        location = ctx.getBelLocation(cell.bel)
        cells[cell.name] = [cell.type, location.x, location.y, location.z, sorted(clocks)]
    if unplaced:
        raise RuntimeError(f"{len(unplaced)} cells have no bel, first {unplaced[:5]}")

    # NETS
    nets = {}
    inputs = {}
    outputs = {}
    for item in ctx.nets:
        net = item.second
        driver = net.driver
        record = {"driver": [driver.cell.name, driver.port] if driver.cell is not None else None,
                  "users": [[user.cell.name, user.port] for user in entries(net.users)]}
        if STAGE == "routed":
            tiles = {}
            global_wires = 0
            for entry in entries(net.wires):
                name = str(entry.first)
                found = TILE.match(name)
                if found is None:
                    global_wires += 1
                    continue
                if "/G_" in name:
                    global_wires += 1
                key = (int(found.group(1)), int(found.group(2)))
                tiles[key] = tiles.get(key, 0) + 1
            record["wires"] = [[x, y, count] for (x, y), count in sorted(tiles.items())]
            record["global_wires"] = global_wires
        nets[net.name] = record
        if driver.cell is not None and roles.get((driver.cell.name, driver.port), ("",))[0] in ("comb_out", "storage"):
            outputs.setdefault(driver.cell.name, []).append(net.name)
        for user in entries(net.users):
            if roles.get((user.cell.name, user.port), ("",))[0] == "comb_in":
                inputs.setdefault(user.cell.name, []).append(net.name)

    # LAUNCH CLOCKS, FORWARD THROUGH GATES
    # Clocks are named by the net on the register's clock port.
    launch = {}
    pending = []
    for name, record in nets.items():
        if record["driver"] is None:
            continue
        role, label = roles.get(tuple(record["driver"]), ("", None))
        if role in ("start", "storage") and label is not None:
            launch.setdefault(name, set()).add(label)
            pending.append(name)
    while pending:
        name = pending.pop()
        for cell, port in nets[name]["users"]:
            if roles.get((cell, port), ("",))[0] != "comb_in":
                continue
            for out in outputs.get(cell, []):
                known = launch.setdefault(out, set())
                if not launch[name] <= known:
                    known |= launch[name]
                    pending.append(out)

    # CAPTURE CLOCKS, BACKWARD THROUGH GATES
    capture = {}
    pending = []
    for name, record in nets.items():
        for cell, port in record["users"]:
            role, label = roles.get((cell, port), ("", None))
            if role == "end" and label is not None:
                capture.setdefault(name, set()).add(label)
        if name in capture:
            pending.append(name)
    while pending:
        name = pending.pop()
        driver = nets[name]["driver"]
        if driver is None or roles.get(tuple(driver), ("",))[0] not in ("comb_out", "storage"):
            continue
        for source in inputs.get(driver[0], []):
            known = capture.setdefault(source, set())
            if not capture[name] <= known:
                known |= capture[name]
                pending.append(source)

    for name, record in nets.items():
        record["launch"] = sorted(launch.get(name, ()))
        record["capture"] = sorted(capture.get(name, ()))

    # SITES PER TILE
    sites = {}
    width = height = 0
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        width, height = max(width, location.x + 1), max(height, location.y + 1)
        kind = str(ctx.getBelType(bel))
        if kind in SITE_TYPES:
            per_tile = sites.setdefault(kind, {})
            key = f"{location.x},{location.y}"
            per_tile[key] = per_tile.get(key, 0) + 1

    return {"stage": STAGE, "grid": [width, height], "sites": sites,
            "cells": cells, "nets": nets, "seconds": round(time.time() - started, 1)}


if __name__ == "__main__":
    target = os.environ.get("CENSUS_OUT", "census.json")
    try:
        if STAGE not in ("placed", "routed"):
            raise RuntimeError("CENSUS_STAGE must be placed or routed, not " + repr(STAGE))
        found = dump()
    except Exception:
        found = {"error": traceback.format_exc()}
    with open(target + ".partial", "w") as out:
        json.dump(found, out)
    os.replace(target + ".partial", target)
    print("net_census:", "failed" if "error" in found else f"{found['seconds']} s", flush=True)

    # A pre-route call would otherwise go on into the router, which is what
    # the placement dump is there to avoid. A failure ends the process too,
    # so that its exit status shows it.
    if STAGE == "placed" or "error" in found:
        sys.stdout.flush()
        sys.stderr.flush()
        os._exit(1 if "error" in found else 0)
