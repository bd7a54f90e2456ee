import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIELDS = ["id", "file", "line", "operator", "occurrence", "fault", "status", "note"]
MIN_LIVE = 3
FOLLOW_RATIO = 0.6

# OPERATORS
# Each operator finds its sites in one line and rewrites the chosen one.
# RTL operators leave comments alone; constraint and flow operators work on
# whole statements.


def code_part(line):
    cut = line.find("//")
    return line if cut < 0 else line[:cut]


def sites(pattern, line, code_only=True):
    text = code_part(line) if code_only else line
    return [m for m in re.finditer(pattern, text)]


def negate_if(line):
    return [(m.start(1), m.end(1), f"!({m.group(1)})") for m in
            sites(r"\bif\s*\((.+)\)\s*(?:begin)?\s*(?:$|[^)]*$)", line)
            if m.group(1).count("(") == m.group(1).count(")")]


def flip_equality(line):
    return [(m.start(), m.end(), "!=" if m.group() == "==" else "==")
            for m in sites(r"(?<![=!<>])(==|!=)(?!=)", line)]


def flip_relation(line):
    # A bare < or > only; <= is also the nonblocking assignment.
    swap = {"<": ">=", ">": "<="}
    return [(m.start(), m.end(), swap[m.group()])
            for m in sites(r"(?<![<>=!\-])[<>](?![<>=])", line)
            if not re.match(r"\s*(assign\b|.*\bparameter\b)", line) or "?" in line]


def and_or(line):
    swap = {"&&": "||", "||": "&&"}
    return [(m.start(), m.end(), swap[m.group()]) for m in sites(r"&&|\|\|", line)]


def off_by_one(line):
    found = []
    for m in sites(r"(?<![\w\[:'])(\d+)(?![\w\]:'])|(\d+'[dh])([0-9a-fA-F_]+)", line):
        if line[:m.start()].count('"') % 2:
            continue
        if m.group(1):
            found.append((m.start(1), m.end(1), str(int(m.group(1)) + 1)))
        else:
            base = 16 if m.group(2).endswith("h") else 10
            value = int(m.group(3).replace("_", ""), base) + 1
            digits = f"{value:x}" if base == 16 else str(value)
            found.append((m.start(3), m.end(3), digits))
    return found


def swap_operands(line):
    return [(m.start(), m.end(), f"{m.group(3)} {m.group(2)} {m.group(1)}")
            for m in sites(r"\b([A-Za-z_]\w*)\s*([-<>])\s*([A-Za-z_]\w*)\b(?!\s*[(\[.])", line)
            if not line.lstrip().startswith(("input", "output", "logic", "wire"))]


def drop_pin(line):
    return [(0, len(line), "")] if re.match(r"\s*LOCATE\s+COMP\b", line) else []


def change_io_type(line):
    swap = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}
    return [(m.start(1), m.end(1), swap[m.group(1)])
            for m in re.finditer(r"IO_TYPE=(LVCMOS33|LVCMOS25|LVDS)\b", line)]


def change_frequency(line):
    return [(m.start(1), m.end(1), f"{float(m.group(1)) / 2:g}")
            for m in re.finditer(r"^\s*FREQUENCY\s+PORT\s+\"\w+\"\s+([0-9.]+)\s+MHZ", line)]


def change_flow_option(line):
    swap = {"--speed 8": "--speed 6", "--85k": "--45k", "-nowidelut": "", "CABGA381": "CABGA256"}
    return [(m.start(), m.end(), swap[m.group()])
            for m in re.finditer("|".join(re.escape(key) for key in swap), line)]


RTL_OPERATORS = {
    "negate_if": negate_if,
    "flip_equality": flip_equality,
    "flip_relation": flip_relation,
    "and_or": and_or,
    "off_by_one": off_by_one,
    "swap_operands": swap_operands,
}
CONSTRAINT_OPERATORS = {
    "drop_pin": drop_pin,
    "change_io_type": change_io_type,
    "change_frequency": change_frequency,
}
FLOW_OPERATORS = {
    "change_flow_option": change_flow_option,
}
OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS, **FLOW_OPERATORS}


def kind_of(path):
    if path.startswith("rtl/") and path.endswith(".sv"):
        return "rtl"
    if path.endswith(".lpf"):
        return "constraints"
    return "flow"


def operators_for(path):
    return {"rtl": RTL_OPERATORS, "constraints": CONSTRAINT_OPERATORS,
            "flow": FLOW_OPERATORS}[kind_of(path)]


def pool_files(root):
    rtl = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").rglob("*.sv")
                 if p.name != "fyne_pkg.sv")
    constraints = sorted(p.relative_to(root).as_posix() for p in (root / "constraints").glob("*.lpf"))
    flow = [p for p in ("syn/flow.mk",) if (root / p).is_file()]
    return rtl, constraints + flow


def skip_line(line):
    stripped = line.strip()
    return (not stripped or stripped.startswith(("//", "#", "/*", "*"))
            or stripped.startswith(("import", "localparam", "parameter", "module", "typedef")))


# TABLE

def read_table(path):
    if not path.is_file():
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def added_lines(root, name, since):
    diff = subprocess.run(["git", "diff", "--unified=0", since, "--", name], cwd=root,
                          capture_output=True, text=True)
    if diff.returncode != 0:
        raise SystemExit(f"git diff {since} failed: {diff.stderr.strip()}")
    return {line[1:].strip() for line in diff.stdout.splitlines()
            if line.startswith("+") and not line.startswith("+++")}


def candidates(root, files, taken, since=None):
    found = []
    for name in files:
        added = added_lines(root, name, since) if since else None
        for text in (root / name).read_text().splitlines():
            if skip_line(text) or (name, text.strip()) in taken:
                continue
            if added is not None and text.strip() not in added:
                continue
            for operator, function in operators_for(name).items():
                for occurrence, _ in enumerate(function(text)):
                    found.append((name, text.strip(), operator, occurrence))
    return found


def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["line"]) for row in rows}
    rng = random.Random(args.seed)
    rtl, other = pool_files(ROOT)
    if args.under:
        rtl = [name for name in rtl if name.startswith(tuple(args.under))]
        if not rtl:
            raise SystemExit(f"no RTL file under {' '.join(args.under)}")
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)

    # The draw for a change takes RTL lines only, the ones it added.
    if args.since:
        wanted = [("rtl", rtl)] * args.count
    else:
        wanted = [("rtl", rtl)] * max(0, args.count - 1) + [("other", other)]
    added = []
    for kind, files in wanted:
        pool = candidates(ROOT, files, taken, args.since if kind == "rtl" else None)
        if not pool:
            raise SystemExit(f"no line to draw from in {files}")
        name, text, operator, occurrence = rng.choice(pool)
        fault = describe(text, operator, occurrence)
        row = {"id": str(next_id), "file": name, "line": text, "operator": operator,
               "occurrence": str(occurrence), "fault": fault, "status": "", "note": ""}
        rows.append(row)
        added.append(row)
        taken.add((name, text))
        next_id += 1
    write_table(args.table, rows)
    for row in added:
        print(f"drew {row['id']}: {row['file']}: {row['operator']} {row['fault']}")
    return 0


def mutate(text, operator, occurrence):
    found = OPERATORS[operator](text)
    if occurrence >= len(found):
        return None
    start, end, replacement = found[occurrence]
    return text[:start] + replacement + text[end:]


def describe(text, operator, occurrence):
    start, end, replacement = OPERATORS[operator](text)[occurrence]
    return f"{text[start:end].strip() or text.strip()} -> {replacement or '(deleted)'}"


# The fault follows its line: the exact text first, else the most similar
# line of the file on which the operator still applies.
def locate(lines, row):
    stripped = [line.strip() for line in lines]
    if row["line"] in stripped:
        return stripped.index(row["line"])
    best, best_ratio = None, FOLLOW_RATIO
    for index, text in enumerate(stripped):
        if mutate(lines[index], row["operator"], int(row["occurrence"])) is None:
            continue
        ratio = difflib.SequenceMatcher(None, row["line"], text).ratio()
        if ratio > best_ratio:
            best, best_ratio = index, ratio
    return best


# RUN

def copy_tree(source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=True,
                    ignore=shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache"))


# A copy's make must not take the variables of the make that called this
# script. Make hands its command-line variables down twice: in MAKEFLAGS
# (after " -- ") and as variables of the environment. A BUILD given to the
# caller (the release's ci item gives one) would then be the copy's BUILD,
# so every copy would build into the caller's own build folder and overwrite
# its testbench model while the tb check runs it. The copies' make commands
# therefore also name their own build folder (checks_for).
MAKE_VARIABLES = ("MAKEFLAGS", "MFLAGS", "GNUMAKEFLAGS", "MAKEOVERRIDES", "MAKELEVEL")
COPY_BUILD = "BUILD=build"


def command_line_variables(makeflags):
    if " -- " not in f" {makeflags} ":
        return set()
    definitions = f" {makeflags} ".split(" -- ", 1)[1]
    names = set()
    for word in re.split(r"(?<!\\) ", definitions.strip()):
        match = re.match(r"([A-Za-z_][A-Za-z0-9_.-]*)\s*[:+?!]*=", word)
        if match:
            names.add(match.group(1))
    return names


def copy_environment(extra=None):
    dropped = set(MAKE_VARIABLES) | command_line_variables(os.environ.get("MAKEFLAGS", "")) | {"BUILD"}
    environment = {key: value for key, value in os.environ.items() if key not in dropped}
    environment.update(extra or {})
    return environment


def run(command, cwd, log, timeout, env=None):
    env = copy_environment() if env is None else env
    with open(log, "a") as handle:
        handle.write(f"$ {' '.join(command)}\n")
        handle.flush()
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=env).returncode
        except subprocess.TimeoutExpired:
            handle.write("time-out\n")
            return 124


# A check that ran out of wall-clock time says nothing about the fault, so it
# counts as a catch only where a case failed on a check of its own.
def timed_out(log):
    output = log.read_text(errors="replace").rsplit("\n$ ", 1)[-1]
    if output.rstrip().endswith("time-out"):
        return True
    failing = [line for line in output.splitlines() if line.startswith("FAIL ")]
    return bool(failing) and all("wall-clock time-out" in line for line in failing)


def checks_for(kind, cases, tb_cases):
    def make(target, *variables):
        return ["make", "--no-print-directory", target, COPY_BUILD, *variables]
    if kind == "rtl":
        return ([make("tb-build", f"TB_CASES={' '.join(tb_cases)}")],
                [make("lint"),
                 make("tb", f"CASE_DIR={cases}", f"TB_CASES={' '.join(tb_cases)}")])
    if kind == "constraints":
        return [], [make("pins")]
    return [], [make("pins"), make("synth"), make("pack")]


# Without results of the unmodified tree from CI, its copy runs every check
# first, because a catch means nothing when the check fails anyway.
def baseline_run(args):
    work = args.work / "baseline"
    log = args.work / "baseline.log"
    log.write_text("")
    copy_tree(ROOT, work)
    failed = []
    for kind in ("rtl", "flow"):
        builds, checks = checks_for(kind, args.cases.resolve(), args.tb_cases)
        for command in builds + checks:
            if run(command, work, log, args.timeout) != 0:
                failed.append(command[2])
    return failed


def plant(row, args):
    work = args.work / f"bug_{int(row['id']):03d}"
    log = args.work / f"bug_{int(row['id']):03d}.log"
    log.write_text("")
    copy_tree(ROOT, work)

    path = work / row["file"]
    if not path.is_file():
        return row, "line gone", f"{row['file']} no longer exists"
    lines = path.read_text().splitlines(keepends=True)
    index = locate(lines, row)
    if index is None:
        return row, "line gone", "no line of the file matches"
    mutated = mutate(lines[index].rstrip("\n"), row["operator"], int(row["occurrence"]))
    if mutated is None:
        return row, "line gone", "the operator no longer applies"
    lines[index] = mutated + "\n" if mutated else ""
    path.write_text("".join(lines))
    with open(log, "a") as handle:
        handle.write(f"{row['file']}:{index + 1}: {row['line']}\n  became: {mutated}\n")

    builds, checks = checks_for(kind_of(row["file"]), args.cases.resolve(), args.tb_cases)
    for command in builds:
        if run(command, work, log, args.timeout) != 0:
            return row, "does not build", f"line {index + 1}, see {log}"
    # The first check that catches the fault decides the row, so the others
    # do not run, and the testbench cases of a copy end at its first failure.
    caught, undecided = [], []
    environment = copy_environment({"TB_STOP": "run"})
    for command in checks:
        if run(command, work, log, args.timeout, environment) != 0:
            (undecided if timed_out(log) else caught).append(command[2])
        if caught:
            break
    if undecided and not caught:
        return row, "undecided", f"line {index + 1}, {', '.join(undecided)} ran out of time, see {log}"
    if caught:
        if not args.keep:
            shutil.rmtree(work, ignore_errors=True)
        return row, "caught", f"line {index + 1}, by {', '.join(caught)}"
    return row, "missed", f"line {index + 1}, every check passed, see {log}"


# In CI the checks of the unmodified tree run beside the planted copies, so
# their results may come in after the copies are done.
def baseline_clean(folder, wait):
    names = ("lint", "tb", "pins")
    deadline = time.monotonic() + wait
    while not all((folder / f"{name}.rc").is_file() for name in names) \
            and time.monotonic() < deadline:
        time.sleep(10)
    failed = []
    for name in names:
        rc_file = folder / f"{name}.rc"
        if not rc_file.is_file() or rc_file.read_text().split()[:1] != ["0"]:
            failed.append(name)
    return failed


def run_all(args):
    rows = read_table(args.table)
    if not rows:
        print(f"FAIL no planted bugs in {args.table}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    failed = [] if args.baseline else baseline_run(args)
    if failed:
        print(f"FAIL the unmodified tree fails {', '.join(failed)}, so no catch would mean"
              " anything")
        return 1

    active = [row for row in rows if row["status"] != "equivalent"]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: plant(row, args), active))

    failed = baseline_clean(args.baseline, args.wait) if args.baseline else []
    if failed:
        print(f"FAIL the unmodified tree fails {', '.join(failed)}, so no catch would mean"
              " anything")
        return 1

    live = caught = constraint_live = 0
    failed = False
    # A row listed as missed stays in the run. Its miss is reported and does
    # not fail the check, but a catch does, so the listing is kept true.
    for row, verdict, detail in results:
        listed = row["status"] == "missed"
        ok = verdict == "caught" and not listed
        label = "PASS" if ok else "MISS" if listed and verdict == "missed" else "FAIL"
        note = f" (listed miss: {row['note']})" if listed else ""
        print(f"{label} bug {row['id']} {row['file']} {row['operator']}"
              f" ({row['fault']}): {verdict}, {detail}{note}")
        if listed and verdict == "caught":
            print(f"FAIL bug {row['id']} is listed as missed but was caught, update the table")
            failed = True
        if verdict in ("caught", "missed"):
            live += not listed
            constraint_live += kind_of(row["file"]) != "rtl" and not listed
        caught += ok
        failed |= verdict == "missed" and not listed
    for row in rows:
        if row["status"] == "equivalent":
            print(f"NOTE bug {row['id']} is listed as equivalent: {row['note']}")

    if live < MIN_LIVE or constraint_live < 1:
        print(f"FAIL {live} live bugs, {constraint_live} in constraints or flow;"
              f" at least {MIN_LIVE} and 1 are needed, draw more")
        failed = True
    listed_misses = sum(row["status"] == "missed" for row, verdict, _ in results if verdict == "missed")
    print(f"{caught} passed, {len(results) - caught - listed_misses} failed, {listed_misses} listed misses")
    return 1 if failed or caught + listed_misses < len(results) else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--table", type=Path, required=True)
    drawing.add_argument("--count", type=int, default=3)
    drawing.add_argument("--seed", type=int, default=1)
    drawing.add_argument("--under", nargs="+", default=[],
                         help="draw the RTL rows only from files under these paths")
    drawing.add_argument("--since",
                         help="draw RTL rows only from lines added since this commit, and no other row")
    running = commands.add_parser("run")
    running.add_argument("--table", type=Path, required=True)
    running.add_argument("--work", type=Path, required=True)
    running.add_argument("--cases", type=Path, required=True)
    running.add_argument("--tb-cases", nargs="+", default=["ci_basic"])
    running.add_argument("--baseline", type=Path)
    running.add_argument("--wait", type=int, default=0,
                         help="seconds to wait for the results in --baseline")
    running.add_argument("--jobs", type=int, default=8)
    running.add_argument("--timeout", type=int, default=3600,
                         help="seconds for each build or check of a copy, waits for a job slot "
                              "included (in CI its simulations take slots first)")
    running.add_argument("--keep", action="store_true")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run_all(args)


if __name__ == "__main__":
    sys.exit(main())
