import json
import os
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossings_extract import comb_delay, entries, port_roles, source_file  # noqa: E402

# nextpnr reports one critical path a clock. This script, run with --run on a
# routed JSON, gives the worst arrival at every register input of every clock
# from the same clock's start points, with the path that makes it, so that one
# run shows every failing end point. Cell delays are the figures of
# crossings_extract.py, so the totals differ from nextpnr's by a few percent.

SHOWN = int(os.environ.get("ENDPOINTS_SHOWN", "60"))


def analyse():
    started = time.time()
    cells, roles, _ = port_roles(ctx)

    route_cache = {}

    def route_delay(net, user):
        key = (net.name, user.cell.name, user.port)
        if key not in route_cache:
            route_cache[key] = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        return route_cache[key]

    def user_of(net, cell, port):
        for user in net.users:
            if user.cell.name == cell.name and user.port == port:
                return user
        return None

    # ARRIVAL AT EACH NET
    # label -> (latest, routing on it, cells on it, previous net, start cell)
    memo = {}
    loops = [0]

    def arrival(net):
        if net.name in memo:
            found = memo[net.name]
            if found is None:
                loops[0] += 1
                return {}
            return found
        memo[net.name] = None
        result = {}
        driver = net.driver
        cell = driver.cell
        role, label, delay = roles.get((cell.name, driver.port), ("ignore", None, 0.0))
        if role in ("start", "storage"):
            result[label] = (delay, 0.0, 0, None, cell.name)
        if role in ("comb_out", "storage"):
            for entry in entries(cell.ports):
                in_net = entry.second.net
                if in_net is None or in_net.driver.cell is None:
                    continue
                if roles.get((cell.name, entry.first), ("",))[0] != "comb_in":
                    continue
                user = user_of(in_net, cell, entry.first)
                if user is None:
                    continue
                hop = route_delay(in_net, user)
                step = comb_delay(cell, entry.first, driver.port)
                for key, (late, routing, levels, _, start) in arrival(in_net).items():
                    candidate = (late + hop + step, routing + hop, levels + 1, in_net.name, start)
                    if key not in result or candidate[0] > result[key][0]:
                        result[key] = candidate
        memo[net.name] = result
        return result

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    # END POINTS
    worst = {}
    for item in ctx.nets:
        net = item.second
        if net.driver.cell is None:
            continue
        for user in net.users:
            role, label, setup = roles.get((user.cell.name, user.port), ("ignore", None, 0.0))
            if role != "end":
                continue
            found = arrival(net).get(label)
            if found is None:
                continue
            hop = route_delay(net, user)
            total = found[0] + hop + setup
            key = (label, user.cell.name)
            if key not in worst or total > worst[key]["delay"]:
                worst[key] = {"delay": round(total, 3), "routing": round(found[1] + hop, 3),
                              "cells": found[2], "start": found[4],
                              "start_file": source_file(cells[found[4]]),
                              "end": user.cell.name, "end_port": user.port,
                              "end_file": source_file(user.cell), "net": net.name}

    def trace(net_name, label):
        chain = []
        while net_name is not None and len(chain) < 200:
            chain.append(net_name)
            step = (memo.get(net_name) or {}).get(label)
            net_name = step[3] if step else None
        return chain[::-1]

    clocks = {}
    for (label, _), path in worst.items():
        clocks.setdefault(label, []).append(path)
    report = {}
    for label, paths in clocks.items():
        paths.sort(key=lambda path: -path["delay"])
        for path in paths[:SHOWN]:
            path["nets"] = trace(path["net"], label)
        report[label] = {"end_points": len(paths),
                         "delays": [path["delay"] for path in paths],
                         "worst": paths[:SHOWN]}
    return {"clocks": report, "combinational_loops": loops[0],
            "seconds": round(time.time() - started, 1)}


if __name__ == "__main__":
    target = os.environ.get("ENDPOINTS_OUT", "endpoints.json")
    try:
        found = analyse()
    except Exception:
        found = {"error": traceback.format_exc()}
    with open(target + ".partial", "w") as out:
        json.dump(found, out, indent=1)
    os.replace(target + ".partial", target)
    print("endpoints:", "failed" if "error" in found else f"{found['seconds']} s")
