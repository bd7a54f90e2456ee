#!/usr/bin/env python3
import argparse
import io
import json
import re
import sys
from pathlib import Path

import crossing_check

RESOURCES = [("LUT4", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("EBR", "DP16KD"),
             ("MULT18", "MULT18X18D"), ("IO", "TRELLIS_IO"), ("PLL", "EHXPLLL")]

FMAX_LINE = re.compile(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSS_LINE = re.compile(r"Max delay (.+?)\s+-> (.+?)\s*: ([0-9.]+) ns")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")


class MissingSection(Exception):
    pass


# nextpnr names a PLL or divider output after one of its loads, often the
# bridge's clock bus.
DOMAIN_NETS = {"dom_clk[0]": "rx", "dom_clk[1]": "pix", "dom_clk[2]": "plan",
               "dom_clk[3]": "tx", "dom_clk[4]": "mem"}


def clock_name(net):
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    for bus_bit, domain in DOMAIN_NETS.items():
        name = name.replace(bus_bit, domain)
    return name


def final_timing(log_text):
    # The router's timing report is the last one in the log; earlier ones
    # come from placement.
    marker = log_text.rfind("Routing complete")
    if marker < 0:
        raise MissingSection("log has no 'Routing complete', so no routed timing")
    tail = log_text[marker:]
    if "Slack histogram" not in tail:
        raise MissingSection("log has no routed slack histogram")
    fmax = {}
    for match in FMAX_LINE.finditer(tail):
        fmax[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    cross = [(m.group(1).strip(), m.group(2).strip(), float(m.group(3))) for m in CROSS_LINE.finditer(tail)]
    hold = sum(int(m.group(1)) for m in HOLD_LINE.finditer(tail))
    return fmax, cross, hold


def summarize(report_path, log_path, io_required=True):
    report = json.loads(Path(report_path).read_text())
    log_text = Path(log_path).read_text()
    for section in ("utilization", "fmax"):
        if section not in report:
            raise MissingSection(f"report has no '{section}' section")
    utilization = {}
    for label, cell in RESOURCES:
        if cell not in report["utilization"]:
            raise MissingSection(f"report utilization has no {cell}")
        entry = report["utilization"][cell]
        utilization[label] = (entry["used"], entry["available"])
    if io_required and utilization["IO"][0] == 0:
        raise MissingSection("no I/O placed")
    fmax, cross, hold = final_timing(log_text)
    if not fmax:
        raise MissingSection("log has no routed Fmax line")
    for net, values in report["fmax"].items():
        if net not in fmax:
            fmax[net] = (values["achieved"], values["constraint"],
                         "PASS" if values["achieved"] >= values["constraint"] else "FAIL")
    return {"utilization": utilization, "fmax": fmax, "cross": cross, "hold": hold}


def crossing_bound(summary, source, sink):
    # Without the routed crossing paths, a pair of clocks is bounded by the
    # shorter of their periods. Paths to or from a port have no bound here.
    # With them, each path is judged by its own crossing instead.
    if summary.get("crossings") is not None:
        return None
    periods = []
    for edge in (source, sink):
        net = edge.replace("posedge ", "").replace("negedge ", "")
        if net not in summary["fmax"]:
            return None
        periods.append(1000.0 / summary["fmax"][net][1])
    return min(periods)


def crossings_failed(summary):
    failed = 0
    for source, sink, delay in summary["cross"]:
        bound = crossing_bound(summary, source, sink)
        if bound is not None and delay > bound:
            failed += 1
    return failed


def crossing_result(paths_file):
    """(passed, printed table) of the crossing check on one run's paths."""
    out = io.StringIO()
    try:
        ok = crossing_check.run_check(paths_file, out=out)
    except crossing_check.CrossingError as error:
        print(f"error: {error}", file=out)
        ok = False
    return ok, out.getvalue()


def passed(summary):
    crossings_ok = summary["crossings"][0] if summary.get("crossings") is not None else True
    return (all(status == "PASS" for _, _, status in summary["fmax"].values())
            and summary["hold"] == 0 and crossings_failed(summary) == 0 and crossings_ok)


def print_summary(summary, out=sys.stdout):
    print(f"{'resource':<8} {'used':>7} {'available':>9} {'%':>5}", file=out)
    for label, (used, available) in summary["utilization"].items():
        print(f"{label:<8} {used:>7} {available:>9} {100.0 * used / max(available, 1):>5.1f}", file=out)
    print(file=out)
    print(f"{'clock':<12} {'target':>8} {'fmax':>8} {'setup':>6}", file=out)
    for net, (achieved, target, status) in sorted(summary["fmax"].items(), key=lambda i: clock_name(i[0])):
        print(f"{clock_name(net):<12} {target:>8.2f} {achieved:>8.2f} {status:>6}", file=out)
    print(file=out)
    print(f"hold violations: {summary['hold']}", file=out)
    if summary.get("crossings") is not None:
        print(f"worst path of each clock pair: {len(summary['cross'])}, judged by the crossing check",
              file=out)
    else:
        print(f"cross-domain paths: {len(summary['cross'])}, over their bound: {crossings_failed(summary)}",
              file=out)
    for source, sink, delay in summary["cross"]:
        bound = crossing_bound(summary, source, sink)
        limit = "     -" if bound is None else f"{bound:6.2f}"
        status = "" if bound is None else ("PASS" if delay <= bound else "FAIL")
        print(f"  {clock_name(source):<18} -> {clock_name(sink):<18} {delay:7.2f} ns  bound {limit}  {status}",
              file=out)
    if summary.get("crossings") is not None:
        print(file=out)
        print(summary["crossings"][1], end="", file=out)
    print(f"result: {'PASS' if passed(summary) else 'FAIL'}", file=out)


def compare(directories):
    results = []
    for directory in directories:
        directory = Path(directory)
        seed = directory.name.replace("seed_", "")
        try:
            summary = summarize(directory / "report.json", directory / "pnr.log")
            summary["crossings"] = crossing_result(directory / "crossings.json")
            results.append((seed, summary))
        except (MissingSection, FileNotFoundError, json.JSONDecodeError) as error:
            print(f"seed {seed}: {error}", file=sys.stderr)
            results.append((seed, None))
    clocks = sorted({net for _, s in results if s for net in s["fmax"]}, key=clock_name)
    print(f"{'clock':<12} {'target':>8}" + "".join(f" {'seed ' + seed:>10}" for seed, _ in results))
    for net in clocks:
        target = next(s["fmax"][net][1] for _, s in results if s and net in s["fmax"])
        row = f"{clock_name(net):<12} {target:>8.2f}"
        for _, s in results:
            row += f" {s['fmax'][net][0]:>10.2f}" if s and net in s["fmax"] else f" {'-':>10}"
        print(row)
    print(f"{'hold violations':<21}" + "".join(f" {s['hold'] if s else '-':>10}" for _, s in results))
    print(f"{'crossing check':<21}" + "".join(
        f" {('PASS' if s['crossings'][0] else 'FAIL') if s else '-':>10}" for _, s in results))
    for seed, s in results:
        if s and not s["crossings"][0]:
            reason = [line for line in s["crossings"][1].splitlines()
                      if line.startswith(("crossings:", "error:"))]
            print(f"seed {seed} {reason[-1] if reason else 'crossing check failed'}", file=sys.stderr)
    verdicts = [bool(s) and passed(s) for _, s in results]
    print(f"{'result':<21}" + "".join(f" {'PASS' if v else 'FAIL':>10}" for v in verdicts))
    # The committed seed must pass, and at least one of the others.
    return 0 if verdicts[0] and any(verdicts[1:]) else 1


def main():
    parser = argparse.ArgumentParser(description="Summarize nextpnr-ecp5 results.")
    parser.add_argument("--report")
    parser.add_argument("--log")
    parser.add_argument("--no-io", action="store_true", help="out-of-context run without I/O")
    parser.add_argument("--crossings", help="routed crossing paths, checked against syn/crossings.csv")
    parser.add_argument("--compare", nargs="+", metavar="SUMMARY",
                        help="seed summaries, committed seed first")
    args = parser.parse_args()

    if args.compare:
        sys.exit(compare([Path(p).parent for p in args.compare]))
    if not args.report or not args.log:
        parser.error("--report and --log are needed")
    try:
        summary = summarize(args.report, args.log, io_required=not args.no_io)
        if args.crossings:
            summary["crossings"] = crossing_result(args.crossings)
    except (MissingSection, FileNotFoundError, json.JSONDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
    print_summary(summary)
    sys.exit(0 if passed(summary) else 1)


if __name__ == "__main__":
    main()
