import json
import os
import sys
import time
import traceback

# CELL DELAYS
# Worst of the three corners of the speed grade 8 database, in ns. The Python
# API gives routed net delays but no cell delays, so the few cell figures that
# crossing paths use are kept here. The output registers of the block RAM and
# the multiplier are given an estimate of 1 ns, which no crossing path uses.
# The timing database has no I/O logic cell. nextpnr-ecp5 gives every
# IOLOGIC and SIOLOGIC output a fixed 0.5 ns clock-to-output delay
# (Arch::getPortClockingInfo in ecp5/arch.cc), which is taken here.
CLOCK_TO_Q = {"TRELLIS_FF": 0.395, "DPRAM": 0.717, "DP16KD": 4.263,
              "DP16KD_OUTREG": 1.0, "MULT_OUTPUT": 1.0, "IOLOGIC": 0.5}
LUT_DELAY = 0.180
CARRY_DELAY = {("input", "F"): 0.500, ("FCI", "F"): 0.349,
               ("input", "FCO"): 0.355, ("FCI", "FCO"): 0.056}
SETUP = {"LSR": 0.287, "WRE": 0.266, "DP16KD": 0.202}

CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}
PLL_CLOCK_PORTS = {"CLKI", "CLKFB", "REFCLK", "CLKINTFB"}


def parameter(cell, name, default=""):
    return str(cell.params[name]) if name in cell.params else default


def entries(mapping):
    # The iterators of nextpnr's maps are not iterable themselves, so a
    # comprehension cannot take the map directly.
    found = []
    for entry in mapping:
        found.append(entry)
    return found


def is_output_port(info):
    return str(info.type).endswith("PORT_OUT")


def ram_clock(cell, port):
    # Port A and port B names end in their letter and a bit number. In
    # pseudo-dual-port mode (36 bits) the read side is clocked by CLKB.
    stem = port.rstrip("0123456789")
    half = "CLKB" if stem.endswith("B") else "CLKA"
    if parameter(cell, "DATA_WIDTH_A") in ("36", "00000000000000000000000000100100"):
        reads = {"OCEB", "CEB"} | {f"ADB{bit}" for bit in range(5, 14)}
        if port in reads or is_output_port(cell.ports[port]):
            return "CLKB"
        return "CLKA"
    return half


def classify(cell, port, is_output):
    """Timing role of one connected port: (role, clock port, cell delay)."""
    kind = cell.type
    if kind == "TRELLIS_FF":
        if port == "CLK":
            return ("clock", None, 0.0)
        if port == "Q":
            return ("start", "CLK", CLOCK_TO_Q["TRELLIS_FF"])
        return ("end", "CLK", SETUP.get(port, 0.0))
    if kind == "TRELLIS_COMB":
        mode = parameter(cell, "MODE", "LOGIC")
        if port == "WCK":
            return ("clock", None, 0.0)
        if port in ("WD", "WRE") or port.startswith("WAD"):
            return ("end", "WCK", SETUP.get(port, 0.0))
        if mode == "DPRAM" and port == "F":
            return ("storage", "WCK", CLOCK_TO_Q["DPRAM"])
        if is_output:
            return ("comb_out", None, 0.0)
        return ("comb_in", None, 0.0)
    if kind == "TRELLIS_RAMW":
        return ("comb_out" if is_output else "comb_in", None, 0.0)
    if kind == "DP16KD":
        if port in ("CLKA", "CLKB"):
            return ("clock", None, 0.0)
        clock = ram_clock(cell, port)
        if is_output:
            registered = parameter(cell, f"REGMODE_{clock[-1]}", "NOREG") == "OUTREG"
            return ("start", clock, CLOCK_TO_Q["DP16KD_OUTREG" if registered else "DP16KD"])
        return ("end", clock, SETUP["DP16KD"])
    if kind == "MULT18X18D":
        if port.startswith("CLK"):
            return ("clock", None, 0.0)
        if port[0] in "AB" and port[1:].isdigit():
            clock = parameter(cell, f"REG_INPUT{port[0]}_CLK", "NONE")
            return ("end", clock, 0.0) if clock != "NONE" else ("comb_in", None, 0.0)
        if port[0] == "P" and port[1:].isdigit():
            clock = parameter(cell, "REG_OUTPUT_CLK", "NONE")
            return ("start", clock, CLOCK_TO_Q["MULT_OUTPUT"]) if clock != "NONE" else ("comb_out", None, 0.0)
        return ("ignore", None, 0.0)
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port in ("CLK", "ECLK"):
            return ("clock", None, 0.0)
        if port in ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DI", "DQSR90", "DQSW", "DQSW270"):
            return ("ignore", None, 0.0)
        if is_output:
            return ("start", "CLK", CLOCK_TO_Q["IOLOGIC"])
        return ("end", "CLK", 0.0)
    if kind == "TRELLIS_IO":
        if port == "O":
            return ("pin_start", None, 0.0)
        if port in ("I", "T"):
            return ("pin_end", None, 0.0)
        return ("ignore", None, 0.0)
    if kind in CLOCK_BUFFERS:
        return ("clock", None, 0.0)
    if kind == "ECLKSYNCB":
        return ("async_end", None, 0.0) if port == "STOP" else ("clock", None, 0.0)
    if kind == "ECLKBRIDGECS":
        return ("async_end", None, 0.0) if port == "SEL" else ("clock", None, 0.0)
    if kind == "CLKDIVF":
        return ("async_end", None, 0.0) if port in ("RST", "ALIGNWD") else ("clock", None, 0.0)
    if kind == "EHXPLLL":
        if port == "LOCK":
            return ("async_start", None, 0.0)
        if port.startswith("CLKO") or port in PLL_CLOCK_PORTS:
            return ("clock", None, 0.0)
        return ("async_end", None, 0.0)
    return ("unknown", None, 0.0)


def clock_root(net):
    # Walk back through the global and edge clock buffers to the clock's
    # source port, which names the clock whatever the routed net is called.
    hops = 0
    while net is not None and net.driver.cell is not None and hops < 8:
        driver = net.driver.cell
        if driver.type not in CLOCK_BUFFERS:
            return f"{driver.name}.{net.driver.port}"
        net = driver.ports[CLOCK_BUFFERS[driver.type]].net
        hops += 1
    return net.name if net is not None else "unconnected"


def source_file(cell):
    # The first RTL file named in the cell's src attribute. Cells that yosys
    # made from its own cell library have only library files there.
    if "src" not in cell.attrs:
        return ""
    for place in str(cell.attrs["src"]).split("|"):
        name = place.split(":")[0]
        if name and "/share/yosys/" not in name:
            return name
    return ""


def port_roles(ctx):
    """Cells by name, the timing role of every connected port, and the ports
    that classify() does not know."""
    cells = {}
    roles = {}          # (cell, port) -> (role, clock label, cell delay)
    unknown = set()

    def label_of(cell, clock_port):
        net = cell.ports[clock_port].net if clock_port in cell.ports else None
        return clock_root(net) if net is not None else "unclocked"

    for item in ctx.cells:
        cell = item.second
        cells[cell.name] = cell
        for entry in cell.ports:
            port, info = entry.first, entry.second
            if info.net is None:
                continue
            role, clock_port, delay = classify(cell, port, is_output_port(info))
            if role == "unknown":
                unknown.add(f"{cell.type} {cell.name}.{port}")
                continue
            if role in ("start", "end", "storage"):
                label = label_of(cell, clock_port)
            elif role in ("async_start", "async_end"):
                label = "async"
            elif role in ("pin_start", "pin_end"):
                label = "pin"
            else:
                label = None
            roles[(cell.name, port)] = (role, label, delay)
    return cells, roles, unknown


def comb_delay(cell, in_port, out_port):
    if cell.type == "TRELLIS_RAMW":
        return 0.0
    if cell.type == "TRELLIS_COMB" and parameter(cell, "MODE", "LOGIC") == "CCU2":
        return CARRY_DELAY[("FCI" if in_port == "FCI" else "input", "FCO" if out_port == "FCO" else "F")]
    return LUT_DELAY


def extract():
    started = time.time()
    cells, roles, unknown = port_roles(ctx)

    # FORWARD: CLOCKS REACHING EACH NET
    # Every net gets the set of clocks whose start points reach it through
    # combinational cells only.
    net_clocks = {}
    pending = []
    for item in ctx.nets:
        net = item.second
        driver = net.driver
        if driver.cell is None:
            continue
        role, label, _ = roles.get((driver.cell.name, driver.port), ("ignore", None, 0.0))
        if role in ("start", "storage", "async_start", "pin_start"):
            net_clocks.setdefault(net.name, set()).add(label)
            pending.append(net)

    comb_outputs = {}
    for name, cell in cells.items():
        outputs = [entry.second.net for entry in entries(cell.ports)
                   if entry.second.net is not None
                   and roles.get((name, entry.first), ("",))[0] in ("comb_out", "storage")]
        if outputs:
            comb_outputs[name] = outputs

    while pending:
        net = pending.pop()
        arriving = net_clocks[net.name]
        for user in net.users:
            role = roles.get((user.cell.name, user.port), ("ignore",))[0]
            if role != "comb_in":
                continue
            for out in comb_outputs.get(user.cell.name, []):
                known = net_clocks.setdefault(out.name, set())
                if not arriving <= known:
                    known |= arriving
                    pending.append(out)

    # BACKWARD: PATH DELAYS INTO EACH CROSSING END POINT
    route_cache = {}

    def route_delay(net, user):
        key = (net.name, user.cell.name, user.port)
        if key not in route_cache:
            route_cache[key] = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        return route_cache[key]

    arrival_memo = {}
    loops = [0]

    def arrival(net):
        # start point -> (latest, earliest, routing on the latest, cells on it)
        # at the driver output of net
        if net.name in arrival_memo:
            found = arrival_memo[net.name]
            if found is None:
                loops[0] += 1
                return {}
            return found
        arrival_memo[net.name] = None
        result = {}
        driver = net.driver
        cell = driver.cell
        role, label, delay = roles.get((cell.name, driver.port), ("ignore", None, 0.0))
        if role in ("start", "storage", "async_start"):
            result[(cell.name, driver.port, label)] = (delay, delay, 0.0, 0)
        if role in ("comb_out", "storage"):
            for entry in entries(cell.ports):
                in_net = entry.second.net
                if in_net is None or roles.get((cell.name, entry.first), ("",))[0] != "comb_in":
                    continue
                if in_net.driver.cell is None:
                    continue
                user = None
                for candidate_user in in_net.users:
                    if candidate_user.cell.name == cell.name and candidate_user.port == entry.first:
                        user = candidate_user
                        break
                if user is None:
                    continue
                hop = route_delay(in_net, user)
                step = comb_delay(cell, entry.first, driver.port)
                for key, (late, early, routing, levels) in arrival(in_net).items():
                    candidate = (late + hop + step, early + hop + step, routing + hop, levels + 1)
                    if key not in result:
                        result[key] = candidate
                    else:
                        old = result[key]
                        best = candidate if candidate[0] > old[0] else old
                        result[key] = (best[0], min(old[1], candidate[1]), best[2], best[3])
        arrival_memo[net.name] = result
        return result

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    paths = []
    for item in ctx.nets:
        net = item.second
        clocks_here = net_clocks.get(net.name)
        if not clocks_here or net.driver.cell is None:
            continue
        for user in net.users:
            role, label, setup = roles.get((user.cell.name, user.port), ("ignore", None, 0.0))
            if role not in ("end", "async_end"):
                continue
            if not (clocks_here - {label, "pin"}):
                continue
            hop = route_delay(net, user)
            for (start_cell, start_port, start_label), (late, early, routing, levels) in arrival(net).items():
                if start_label in (label, "pin"):
                    continue
                paths.append({
                    "from": start_label, "to": label,
                    "source": start_cell, "source_port": start_port,
                    "source_file": source_file(cells[start_cell]),
                    "destination": user.cell.name, "destination_port": user.port,
                    "destination_file": source_file(user.cell),
                    "delay": round(late + hop + setup, 3),
                    "delay_min": round(early + hop + setup, 3),
                    "routing": round(routing + hop, 3),
                    "cells": levels,
                })

    paths.sort(key=lambda p: (p["from"], p["to"], p["destination"], p["destination_port"], p["source"]))
    return {
        "format": "crossing paths 1",
        "paths": paths,
        "clocks": sorted({p["from"] for p in paths} | {p["to"] for p in paths}),
        "unknown_ports": sorted(unknown),
        "combinational_loops": loops[0],
        "seconds": round(time.time() - started, 1),
    }


def write(result):
    # One path a line, so that the file can be read and compared by eye.
    target = os.environ.get("CROSSINGS_OUT", "crossings.json")
    partial = target + ".partial"
    paths = result.get("paths")
    text = json.dumps({key: value for key, value in result.items() if key != "paths"}, indent=1)
    if paths is not None:
        lines = ",\n".join("  " + json.dumps(path) for path in paths)
        text = text[:-2] + f',\n "paths": [\n{lines}\n ]\n}}'
    with open(partial, "w") as out:
        out.write(text + "\n")
    os.replace(partial, target)


# nextpnr runs this file with ctx bound to the routed design, after routing
# (--post-route) or on a reloaded routed JSON (--run). An exception would stop
# nextpnr before it writes its results, so a failure goes into the output file
# instead, where the check fails on it.
# The guard lets syn/endpoints.py import the port roles.
if __name__ == "__main__":
    try:
        found = extract()
        write(found)
        print(f"crossings: {len(found['paths'])} paths in {found['seconds']} s")
    except Exception:
        write({"format": "crossing paths 1", "error": traceback.format_exc()})
        print("crossings: extraction failed, see the output file")
