import argparse
import fcntl
import json
import os
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LINE_US = 1.72
SYMBOL_US = 0.02
BIT_PS = 1666.6667
PLAN_MARGIN_US = 1500.0
SETUP_US = 1000.0
SETUP_ROW_US = 40.0


# A reset's after_us, a poll's after_us and a grant's poll interval travel in
# the us field, and a grant's threshold in the value field. A pix reset that
# carries request has the action request, and a reset that holds the next
# item the action hold.
def event_lines(case, case_dir):
    lines = []
    for index, event in enumerate(case["events"]):
        kind = event["type"]
        target = event.get("target", [-1, -1, 0, 0])
        thresholds = "-"
        if kind == "tables" and "threshold_seed" in event:
            thresholds = str(case_dir / f"threshold_{index:02d}.hex")
        value = event.get("edge", 0) << 8 | event.get("tap", 0) if kind == "capture" else 0
        us = event.get("us", 0.0)
        action = event.get("action", "-")
        if kind in ("reset", "poll"):
            us = event.get("after_us", 0.0)
        if kind == "reset" and event.get("request"):
            action = "request"
        if kind == "reset" and event.get("hold_next"):
            action = "hold"
        if kind == "grant":
            us = event.get("poll_us", 0.5)
            value = event["threshold"]
        site = event.get("site", [-1, -1])
        lines.append(" ".join(str(field) for field in (
            kind, event["frame"], event["line"], event.get("pair", 0),
            float(us), event.get("domain", "-"), action,
            *target, thresholds, value, *site)))
    return lines


# CALIBRATION
# The model plusargs of a case go to the simulation as they are, and the
# figures that the image must find become the testbench's +cal_ plusargs.
def calibration_plusargs(case):
    settings = case.get("calibration")
    if not settings:
        return []
    width = settings.get("bit_width", "host")
    width_text = "host" if width == "host" else f"{width[0]}:{width[1]}"
    pairs = sum(1 << p for p in settings.get("error_pairs", []))
    args = list(settings.get("plusargs", []))
    args += ["+cal", f"+cal_bit_order={settings.get('bit_order', 'assumed')}",
             f"+cal_delay_sense={settings.get('delay_sense', 'assumed')}",
             f"+cal_mem_sense={settings.get('mem_sense', 'assumed')}",
             f"+cal_bit_width={width_text}",
             f"+cal_outcome={settings.get('outcome', 'pass')}",
             f"+cal_clock_delay={settings.get('clock_delay', 33)}"]
    if settings.get("reset_in_sweep"):
        args.append("+cal_reset_in_sweep")
    if "error_pairs" in settings:
        args.append(f"+cal_error_pairs={pairs:04x}")
    return args


# A slower bit time given as a plusarg stretches every frame.
def rate_scale(extra):
    for arg in extra:
        if arg.startswith("+bit_ps="):
            return float(arg.split("=", 1)[1]) / BIT_PS
    return 1.0


# Items differ in length once a case has bands, so each item's time comes
# from its symbols. pair_00.sym holds one 3-digit symbol a line, the TRAIN
# gap included.
def item_times(case, case_dir, scale):
    times = []
    for f in range(case["frames"]):
        path = case_dir / f"frame_{f:03d}" / "pair_00.sym"
        symbols = (path.stat().st_size // 4 if path.is_file()
                   else case["lines"] * LINE_US / SYMBOL_US + case["gap"])
        times.append(symbols * SYMBOL_US * scale)
    return times


# Site rows whose tables the testbench loads: the frame's rows and those of
# every band (band.txt holds b, Rb and n) with one row more.
def table_rows(case, case_dir):
    rows = set(range(case["rows"]))
    for f in range(case["frames"]):
        path = case_dir / f"frame_{f:03d}" / "band.txt"
        if path.is_file():
            first, received, _ = (int(field) for field in path.read_text().split())
            rows.update(range(first, min(100, first + received + 1)))
    return len(rows)


def frame_time(case, case_dir, scale):
    return max(item_times(case, case_dir, scale), default=0.0)


# Simulated time without the margins, used only to start the longest cases
# first.
def expected_time(case, case_dir, scale):
    held_us = sum(event.get("us", 0.0) for event in case["events"])
    return sum(item_times(case, case_dir, scale)) + held_us + record_time(case, case_dir)


# A recalibration holds a slot read of its own, and a stopped usb_clk waits
# for the PLL to lock again.
CALIBRATION_EVENT_US = {"recalibrate": 1000.0, "usb_stop": 500.0, "capture": 100.0}


def time_limit(case, case_dir, scale):
    held_us = sum(event.get("us", 0.0) + CALIBRATION_EVENT_US.get(event["type"], 0.0)
                  for event in case["events"])
    if case.get("calibration"):
        held_us += 1000.0
    return (SETUP_US + SETUP_ROW_US * table_rows(case, case_dir)
            + sum(item_times(case, case_dir, scale)) + case["frames"] * PLAN_MARGIN_US
            + held_us + record_time(case, case_dir))


# The host reads each record once it is closed, and the last one after the
# last list, at about 10 us per 1,000 words. The longest read holds the
# bridge for two reads of 65,535 words.
RECORD_US = 3000.0
RECORD_WORDS_US = 0.012


def record_time(case, case_dir):
    words = table_rows(case, case_dir) * (1350 + 4) + 256 + 7203 + 16
    extra = 2 * 65535 * RECORD_WORDS_US if case.get("record_scenario") == "longest_read" else 0.0
    return RECORD_US + case["frames"] * words * RECORD_WORDS_US + extra


def record_plusargs(case, out, name):
    args = [f"+record_slots={case.get('record_slots', 96)}",
            f"+record_scenario={case.get('record_scenario', '')}",
            f"+gap={case['gap']}",
            f"+record_report={(out / (name + '.record.txt')).resolve()}"]
    if case.get("crop_drops") is not None:
        args.append(f"+crop_drops={case['crop_drops']}")
    if not case.get("frame_results", True):
        args.append("+no_frame_results")
    return args


# A listed miss is a check that is known to fail, with its reason in the
# known-issues list. It is reported every run, and a listed miss that passes
# fails the case so that the list is kept true.
def known_misses(path):
    misses = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            raise SystemExit(f"FAIL unparsed line in {path}: {line}")
        misses.setdefault(fields[0], []).append((fields[1], fields[2]))
    return misses


# JOB SLOTS AND STOPS
# In CI every simulation of the tb, ci-selftest and planted checks takes one
# of the lock files in the TB_JOB_SLOTS folder before it starts, so the checks
# that run side by side never load the machine past its cores. The wall-clock
# limit of a case starts only once it has its slot. A run with job priority
# "first" (the self-tests and the planted check, whose few simulations have
# limits that include the wait) leaves a marker in the waiting folder while it
# waits, and the other runs take a slot only while no live marker is there,
# so the many cases of the tb check never keep those few waiting.
class JobSlots:
    def __init__(self, folder, first=False):
        self.files = sorted(path for path in folder.iterdir() if path.is_file()) if folder else []
        self.folder = folder
        self.first = first
        self.waiting = folder / "waiting" if folder else None

    def others_first(self):
        if not self.waiting.is_dir():
            return False
        for marker in self.waiting.iterdir():
            try:
                os.kill(int(marker.name.split("_")[0]), 0)
            except ProcessLookupError:
                marker.unlink(missing_ok=True)
                continue
            except ValueError:
                raise SystemExit(f"FAIL unparsed job slot marker {marker}")
            return True
        return False

    def try_take(self):
        for path in self.files:
            handle = open(path, "a")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                return handle
            except BlockingIOError:
                handle.close()
        return None

    def take(self):
        if not self.folder:
            return None
        marker = None
        if self.first:
            self.waiting.mkdir(exist_ok=True)
            marker = self.waiting / f"{os.getpid()}_{threading.get_ident()}"
            marker.touch()
        try:
            while True:
                if self.first or not self.others_first():
                    handle = self.try_take()
                    if handle:
                        return handle
                time.sleep(1 if self.first else 2)
        finally:
            if marker:
                marker.unlink(missing_ok=True)


# With --stop case the first FAIL line of a case ends that case, and with
# --stop run it ends every case of the run, because one failing check already
# decides it. A FAIL line of a listed miss does not count.
class Batch:
    def __init__(self, job_slots, stop):
        self.job_slots = job_slots
        self.stop = stop
        self.failed = None
        self.running = set()
        self.lock = threading.Lock()

    def enter(self, process):
        with self.lock:
            self.running.add(process)
            if self.failed:
                process.kill()

    def leave(self, process):
        with self.lock:
            self.running.discard(process)

    def fail(self, name, process):
        with self.lock:
            if self.stop == "case":
                process.kill()
            if self.stop != "run" or self.failed:
                return
            self.failed = name
            for other in self.running:
                other.kill()


# Output is read line by line, and the model's stdout is made line buffered
# where a stop needs the FAIL line as soon as it is printed.
def simulate(command, name, timeout, listed, batch):
    slot = batch.job_slots.take()
    try:
        if batch.failed:
            return "", -1, "not run"
        prefix = ["stdbuf", "-oL"] if batch.stop and shutil.which("stdbuf") else []
        process = subprocess.Popen(prefix + command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        expired = threading.Event()
        timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        batch.enter(process)
        lines, first_failure = [], False
        try:
            for line in process.stdout:
                lines.append(line)
                if line.startswith("FAIL") and not first_failure \
                        and not any(line.startswith("FAIL " + check) for check, _ in listed):
                    first_failure = True
                    batch.fail(name, process)
            code = process.wait()
        finally:
            timer.cancel()
            batch.leave(process)
    finally:
        if slot:
            slot.close()

    output = "".join(lines)
    if expired.is_set():
        return output + f"\nwall-clock time-out after {timeout} s\n", -1, "time-out"
    if batch.failed and not first_failure and code < 0:
        return output, code, "stopped"
    return output, code, ""


def run_case(binary, cases, out, name, timeout, latency, coverage, extra, listed=(),
             binary_slots2=None, record=True, batch=None):
    batch = batch or Batch(JobSlots(None), "")
    case_dir = (cases / name).resolve()
    log_path = out / f"{name}.log"
    definition = case_dir / "case.json"
    if not definition.is_file():
        log_path.write_text(f"missing {definition}\n")
        return name, False, f"no generated case in {case_dir}"

    case = json.loads(definition.read_text())
    if case.get("record_slots", 96) == 2:
        if binary_slots2 is None or not binary_slots2.is_file():
            log_path.write_text(f"no two-slot testbench model at {binary_slots2}\n")
            return name, False, "the case needs the two-slot model, which is not built"
        binary = binary_slots2
    events_path = out / f"{name}.events"
    events_path.write_text("".join(line + "\n" for line in event_lines(case, case_dir)))

    scale = rate_scale(extra)
    r0, c0, height, width = case["target"]
    command = [str(binary), f"+case={case_dir}", f"+name={name}", f"+events={events_path}",
               f"+frames={case['frames']}", f"+rows={case['rows']}", f"+x0={case['x0']}",
               f"+y0={case['y0']}", f"+hist_shift={case['hist_shift']}", f"+r0={r0}",
               f"+c0={c0}", f"+height={height}", f"+width={width}",
               f"+timeout_us={time_limit(case, case_dir, scale):.0f}",
               f"+frame_us={frame_time(case, case_dir, scale):.0f}",
               f"+verilator+seed+{case['seed'] + 1}"]
    command += record_plusargs(case, out, name)
    command += calibration_plusargs(case)
    if case.get("request_first"):
        command.append("+request_first")
    if not record:
        command.append("+no_record")
    if latency:
        command.append("+latency")
    if coverage:
        command.append(f"+verilator+coverage+file+{(out / (name + '.dat')).resolve()}")
    command += extra

    started = time.monotonic()
    output, code, ending = simulate(command, name, timeout, listed, batch)
    log_path.write_text(" ".join(command) + "\n" + output
                        + f"wall-clock {time.monotonic() - started:.0f} s\n")
    if ending == "not run":
        return name, False, f"not run, {batch.failed} failed first"
    if ending == "stopped":
        return name, False, f"stopped when {batch.failed} failed (log {log_path})"

    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    closing = [line for line in lines if line.startswith(f"CASE {name} ")]
    passed = code == 0 and not failures and len(closing) == 1 and " PASS:" in closing[0]
    if passed and not listed:
        return name, True, closing[0].split(": ", 1)[1]

    expected = [line for line in failures
                if any(line.startswith("FAIL " + check) for check, _ in listed)]
    missing = [check for check, _ in listed
               if not any(line.startswith("FAIL " + check) for line in failures)]
    if listed and len(closing) == 1 and failures and expected == failures and not missing:
        notes = "; ".join(f"listed miss: {check} ({reason})" for check, reason in listed)
        return name, True, f"{closing[0].split(': ', 1)[1]}; {notes}"
    if listed and missing:
        return name, False, f"listed miss passed or did not run: {', '.join(missing)} (log {log_path})"
    if failures:
        reason = failures[0]
    elif code == -1:
        reason = f"wall-clock time-out after {timeout} s, no verdict"
    else:
        reason = closing[0] if closing else f"exit {code}, no verdict"
    return name, False, f"{reason} ({len(failures)} failed checks, log {log_path})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bin", type=Path, required=True)
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 2))
    parser.add_argument("--latency", action="store_true")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--bin-slots2", type=Path, default=None,
                        help="model built with RECORD_SLOTS_2, for record_slots 2")
    parser.add_argument("--no-record", action="store_true",
                        help="skip the record readback, for work on other units")
    parser.add_argument("--job-slots", type=Path, default=os.environ.get("TB_JOB_SLOTS") or None,
                        help="folder of lock files, one per simulation that may run")
    parser.add_argument("--job-priority", choices=["", "first"],
                        default=os.environ.get("TB_JOB_PRIORITY", ""),
                        help="first: take a job slot before runs without priority")
    parser.add_argument("--stop", choices=["", "case", "run"], default=os.environ.get("TB_STOP", ""),
                        help="end a case, or every case, at the first failing check")
    parser.add_argument("--misses", type=Path,
                        default=Path(__file__).resolve().parent / "known_misses.txt")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    misses = known_misses(args.misses)

    if not args.names:
        print("FAIL no cases to run")
        return 1
    if not args.bin.is_file():
        print(f"FAIL testbench binary {args.bin} not built")
        return 1
    if args.job_slots and not (args.job_slots.is_dir() and any(args.job_slots.iterdir())):
        print(f"FAIL no job slot files in {args.job_slots}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    batch = Batch(JobSlots(args.job_slots, args.job_priority == "first"), args.stop)

    def expected(name):
        definition = args.cases / name / "case.json"
        if not definition.is_file():
            return 0.0
        return expected_time(json.loads(definition.read_text()), args.cases / name,
                             rate_scale(args.plusarg))

    # longest first, reported in the given order
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_case, args.bin, args.cases, args.out, name,
                                     args.timeout, args.latency, args.coverage, args.plusarg,
                                     misses.get(name, ()), args.bin_slots2, not args.no_record,
                                     batch)
                   for name in sorted(args.names, key=expected, reverse=True)}
        results = [futures[name].result() for name in args.names]

    failed = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
