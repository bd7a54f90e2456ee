import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BASE_CASE = "ci_basic"

results = []


def record(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


# In CI this limit includes the wait for a job slot, which this check takes
# before the tb check's cases (run_cases.py, JobSlots); the CI check limit
# (CI_TIMEOUT) stays above it.
def run(command, env=None, cwd=ROOT):
    result = subprocess.run(command, cwd=cwd, env=env, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=3600)
    return result.returncode, result.stdout


def flip_hex_line(path, index, bit):
    lines = path.read_text().splitlines()
    width = len(lines[index].strip())
    lines[index] = f"{int(lines[index], 16) ^ (1 << bit):0{width}x}"
    path.write_text("\n".join(lines) + "\n")


# SUMMARY
def summary_selftest(out):
    folder = out / "summary"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "good.rc").write_text("0 1\n")
    (folder / "bad.rc").write_text("2 1\n")
    code, text = run([sys.executable, "scripts/ci_summary.py", str(folder), "good", "bad",
                      "absent"])
    ok = code != 0 and text.rstrip().splitlines()[-1] == "1 passed, 2 failed"
    record("ci_summary", ok, f"exit {code}, closing line {text.rstrip().splitlines()[-1]!r}")


# LINT
def lint_selftest(out):
    tree = out / "lint_tree"
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    shutil.copytree(ROOT / "sim", tree / "sim")
    victim = tree / "rtl" / "common" / "sync_bit.sv"
    text = victim.read_text()
    victim.write_text(text.replace("endmodule", "  logic [3:0] narrow;\n"
                                   "  assign narrow = 8'hFF;\nendmodule"))
    code, text = run(["bash", "scripts/lint.sh"], env={**os.environ, "ROOT": str(tree)})
    record("lint", code != 0 and "WIDTH" in text, f"lint of a width mismatch exits {code}")


# TESTBENCH
# In CI the tb check runs beside this one, so its ci_basic verdict may come
# only after the bad inputs have run.
def tb_baseline(runs, wait):
    log = runs / f"{BASE_CASE}.log"
    deadline = time.monotonic() + wait
    while True:
        text = log.read_text(errors="replace") if log.is_file() else ""
        if f"CASE {BASE_CASE} " in text or time.monotonic() >= deadline:
            break
        time.sleep(10)
    record("tb_baseline", f"CASE {BASE_CASE} PASS" in text,
           f"{BASE_CASE} passes unmodified ({log})")


def tb_selftest(out, binary, cases, runs, wait):
    source = cases / BASE_CASE
    folder = out / "cases"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if not source.is_dir():
        record("tb", False, f"{source} missing")
        return

    bad = {}
    target = folder / "bad_moves"
    shutil.copytree(source, target)
    flip_hex_line(target / "frame_000" / "moves.hex", 1, 7)
    bad["bad_moves"] = "FAIL list"

    target = folder / "bad_occupancy"
    shutil.copytree(source, target)
    flip_hex_line(target / "frame_001" / "occ.hex", 0, 3)
    bad["bad_occupancy"] = "FAIL occupancy"

    target = folder / "bad_drift"
    shutil.copytree(source, target)
    drift = target / "frame_000" / "drift.txt"
    x, y, valid = drift.read_text().split()
    drift.write_text(f"{int(x) + 1} {y} {valid}\n")
    bad["bad_drift"] = "FAIL drift"

    # A missing list would hold the case to its time limit, so this copy sends
    # one frame only, which shortens the limit by a third.
    target = folder / "missing_moves"
    shutil.copytree(source, target)
    definition = json.loads((target / "case.json").read_text())
    definition["frames"] = 1
    (target / "case.json").write_text(json.dumps(definition, indent=2) + "\n")
    (target / "frame_000" / "moves.hex").unlink()
    bad["missing_moves"] = "FAIL file"

    # A listed miss on a check that passes must fail its case.
    misses = out / "misses.txt"
    misses.write_text("bad_drift | list case frame 0 | self-test of the listed-miss rule\n")

    # Each bad case ends at its first failing check, which must be the one it
    # was made for. The missing file is found at once, and without the stop
    # that case would run to its time limit.
    code, text = run([sys.executable, "tb/top/run_cases.py", "--bin", str(binary), "--cases",
                      str(folder), "--out", str(out / "runs"), "--misses", str(misses),
                      "--timeout", "2400", "--stop", "case", *bad])
    record("tb_listed_miss", "FAIL bad_drift: listed miss passed" in text,
           "a listed miss that passes fails its case")
    for name, reason in bad.items():
        log = out / "runs" / f"{name}.log"
        body = log.read_text() if log.is_file() else ""
        failed = f"FAIL {name}:" in text
        record(f"tb_{name}", failed and reason in body,
               f"{'fails' if failed else 'passes'}, expected a '{reason}' line")
    tb_baseline(runs, wait)


# RECORD READBACK
# Each area of the record is compared with the model, so a changed expected
# word in any of them must fail the case on that area's check.
def record_selftest(out, binary, cases):
    source = cases / BASE_CASE
    folder = out / "record_cases"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if not source.is_dir():
        record("record", False, f"{source} missing")
        return

    changes = {
        "bad_record_crops": ("frame_001/crops.hex", 100, 5, "FAIL record_crops"),
        "bad_record_histogram": ("frame_000/histogram.hex", 10, 0, "FAIL record_histogram"),
        "bad_record_occupancy": ("frame_002/occupancy.hex", 1, 2, "FAIL record_occupancy"),
        "bad_record_summary": ("frame_000/summary.hex", 1, 0, "FAIL record_summary"),
        "bad_record_header": ("frame_001/header.hex", 1, 3, "FAIL record_header"),
    }
    for name, (path, line, bit, _) in changes.items():
        shutil.copytree(source, folder / name)
        flip_hex_line(folder / name / path, line, bit)

    code, text = run([sys.executable, "tb/top/run_cases.py", "--bin", str(binary), "--cases",
                      str(folder), "--out", str(out / "record_runs"), "--timeout", "2400",
                      "--stop", "case", *changes])
    for name, (path, line, bit, reason) in changes.items():
        log = out / "record_runs" / f"{name}.log"
        body = log.read_text() if log.is_file() else ""
        failed = f"FAIL {name}:" in text
        record(f"tb_{name}", failed and reason in body,
               f"bit {bit} of line {line} of {path} {'fails' if failed else 'passes'}, "
               f"expected a '{reason}' line")


# BANDS
# Bad inputs on copies of band cases. The words planted past a band's slot
# stand for rows past 99 that reached the record: one in the slot's unused
# space after the crops, and one where row 110 would land in the next slot.
BAND_CASE = "ci_band_empty_side"
PAST_GRID_CASE = "ci_band_past_grid"
REPAIR_CASE = "ci_band_r15"


def band_selftest(out, binary, binary_slots2, cases):
    folder = out / "band_cases"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for name in (BAND_CASE, PAST_GRID_CASE, REPAIR_CASE):
        if not (cases / name).is_dir():
            record("bands", False, f"{cases / name} missing")
            return

    files = {
        "bad_band_occupancy": ("frame_000/occ.hex", 6, 40, "FAIL occupancy"),
        "bad_band_record_occupancy": ("frame_000/occupancy.hex", 18, 9, "FAIL record_occupancy"),
        "bad_band_record_crops": ("frame_001/crops.hex", 2000, 4, "FAIL record_crops"),
    }
    for name, (path, line, bit, _) in files.items():
        shutil.copytree(cases / BAND_CASE, folder / name)
        flip_hex_line(folder / name / path, line, bit)
    shutil.copytree(cases / BAND_CASE, folder / "bad_band_row")
    band = folder / "bad_band_row" / "frame_002" / "band.txt"
    first, received, recorded = band.read_text().split()
    band.write_text(f"{int(first) + 1} {received} {recorded}\n")

    runs = {"files": ([*files, "bad_band_row"], [])}
    for name, offset in (("bad_past_grid", "93d60"), ("bad_next_slot", "a1050")):
        shutil.copytree(cases / PAST_GRID_CASE, folder / name)
        runs[name] = ([name], ["--plusarg", f"+plant_record_word={offset}"])
    shutil.copytree(cases / REPAIR_CASE, folder / "bad_repair_latency")
    runs["bad_repair_latency"] = (["bad_repair_latency"],
                                  ["--latency", "--plusarg", "+repair_latency_us=0.1"])
    reasons = {**{name: reason for name, (*_, reason) in files.items()},
               "bad_band_row": "FAIL setup", "bad_past_grid": "FAIL record_past_grid",
               "bad_next_slot": "FAIL record_next_slot",
               "bad_repair_latency": "FAIL latency_repair"}

    def run_group(names, extra):
        return run([sys.executable, "tb/top/run_cases.py", "--bin", str(binary), "--bin-slots2",
                    str(binary_slots2), "--cases", str(folder), "--out", str(out / "band_runs"),
                    "--timeout", "2400", "--stop", "case", *extra, *names])[1]

    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        texts = list(pool.map(lambda item: run_group(*item), runs.values()))
    text = "".join(texts)
    for name, reason in reasons.items():
        log = out / "band_runs" / f"{name}.log"
        body = log.read_text() if log.is_file() else ""
        failed = f"FAIL {name}:" in text
        record(f"tb_{name}", failed and reason in body,
               f"{'fails' if failed else 'passes'}, expected a '{reason}' line")


# PLANTED EXPECTATIONS
# Each copy of a case gives one check a wrong expected value through a
# plusarg, and must end on that check. The calibration copies plant through
# +cal_plant, the copies of the held-open case through +grant_plant, where
# TABLES is then expected to read 1, or every THRESHOLD write to be refused
# with bit 0. The copy of a held-head case waits through +reset_plant for
# DOMAIN_STATUS to show pix in reset after the reset has ended.
CAL_CASE = "ci_cal_error_pairs"
CAL_PLANTS = ("cal_bit_width", "cal_error_pairs", "cal_capture")
OPEN_CASE = "ci_tables_open_frames"
OPEN_PLANTS = ("grant_kept", "grant_write")
HELD_CASE = "ci_pix_reset_line_27_1p4"
HELD_PLANTS = ("reset_hold",)


def plant_selftest(out, binary, cases, group, folder_prefix, case, plusarg, plants):
    folder = out / f"{folder_prefix}_cases"
    runs = out / f"{folder_prefix}_runs"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if not (cases / case).is_dir():
        record(group, False, f"{cases / case} missing")
        return
    for check in plants:
        shutil.copytree(cases / case, folder / f"bad_{check}")

    def run_plant(check):
        return run([sys.executable, "tb/top/run_cases.py", "--bin", str(binary), "--cases",
                    str(folder), "--out", str(runs), "--timeout", "2400", "--stop",
                    "case", "--plusarg", f"+{plusarg}={check}", f"bad_{check}"])[1]

    with ThreadPoolExecutor(max_workers=len(plants)) as pool:
        text = "".join(pool.map(run_plant, plants))
    for check in plants:
        name = f"bad_{check}"
        log = runs / f"{name}.log"
        body = log.read_text() if log.is_file() else ""
        failures = [line for line in body.splitlines() if line.startswith("FAIL ")]
        first = failures[0].split()[1] if failures else "none"
        record(f"tb_{name}", f"FAIL {name}:" in text and first == check,
               f"first failing check {first}, expected {check}")


# PINS
def pins_selftest(out):
    lpf = ROOT / "constraints" / "fyne_top.lpf"
    if not lpf.is_file():
        record("pins", False, f"{lpf} missing")
        return
    lines = lpf.read_text().splitlines()
    dropped = next(i for i, line in enumerate(lines) if line.startswith("LOCATE"))
    bad = out / "dropped_pin.lpf"
    bad.write_text("\n".join(lines[:dropped] + lines[dropped + 1:]) + "\n")
    port = lines[dropped].split('"')[1]
    code, text = run(["make", "--no-print-directory", "pins", f"LPF={bad}"])
    record("pins", code != 0 and port in text,
           f"pin check without '{lines[dropped]}' exits {code}, naming {port}: {port in text}")

    slow = out / "slow_clock.lpf"
    slow.write_text(lpf.read_text().replace('FREQUENCY PORT "osc_clk" 25 MHZ;',
                                            'FREQUENCY PORT "osc_clk" 12.5 MHZ;'))
    code, text = run(["make", "--no-print-directory", "pins", f"LPF={slow}"])
    record("pins_frequency", code != 0 and "FREQUENCY 12.5" in text,
           f"pin check with osc_clk at 12.5 MHz exits {code}")


# SDRAM MODEL
# Every rule of the part table gets a command sequence that breaks it once,
# and the clean sequence must pass with every read captured at its edge.
POWER_UP_NOPS = 26700      # 200.25 us at 7.5 ns


def sdram_script(change=None):
    init_nops = 20000 if change == "power_up" else POWER_UP_NOPS
    lines = [f"NOP {init_nops}", "PREA", "NOP 3", "REF", "NOP 9"]
    if change != "init_refresh":
        lines += ["REF", "NOP 9"]
    lines += ["MRS 020" if change == "mode" else "MRS 030"]
    lines += [] if change == "tmrd" else ["NOP 1"]

    # two banks written and read back
    lines += ["ACT 0 0005", "NOP 1" if change == "trcd" else "NOP 2",
              "WR 0 000 11111111", "WR 0 001 22222222", "NOP 1", "ACT 1 0007", "NOP 2",
              "WR 1 010 33333333"]
    lines += ["PRE 1", "NOP 20"] if change == "twr" else ["NOP 2"]
    lines += ["RD 0 000 11111111", "RD 0 001 22222222", "RD 1 010 33333333"]
    lines += ["WR 0 002 44444444"] if change == "read_write" else []
    lines += ["NOP 4", "PRE 0", "PRE 1", "NOP 2"]

    # one broken rule, ending with every bank closed
    lines += {
        "tras": ["ACT 0 0009", "NOP 2", "PRE 0", "NOP 3"],
        "trp": ["ACT 0 0009", "NOP 5", "PRE 0", "ACT 0 000a", "NOP 5", "PRE 0", "NOP 3"],
        "trc": ["ACT 0 0009", "NOP 2", "RDA 0 000 00000000", "NOP 3", "ACT 0 0005", "NOP 5",
                "PRE 0", "NOP 3"],
        "trrd": ["ACT 0 0009", "ACT 1 0009", "NOP 6", "PREA", "NOP 3"],
        "closed_bank": ["RD 2 000 00000000", "NOP 4"],
        "refresh_open": ["ACT 3 0001", "NOP 6", "REF", "NOP 9", "PRE 3", "NOP 3"],
        "tras_max": ["ACT 3 0001", "NOP 16100", "PRE 3", "NOP 3"],
    }.get(change, [])

    # refresh loop with one auto-precharge write and read in each interval
    skipped = range(2, 12) if change == "refresh" else ()
    for k in range(14):
        if k in skipped:
            lines += ["NOP 10"]
        else:
            lines += ["REF", "NOP 4" if change == "trfc" and k == 3 else "NOP 9"]
        lines += ["ACT 2 0010", "NOP 2", f"WRA 2 {k:03x} {0xA0000000 + k:08x}", "NOP 12",
                  "ACT 2 0010", "NOP 2", f"RDA 2 {k:03x} {0xA0000000 + k:08x}", "NOP 990"]
    if change == "before_init":
        lines = ["NOP 10", "ACT 0 0001", "NOP 3"] + lines
    if change == "early_mode":
        lines = ["NOP 10", "MRS 000", "NOP 3"] + lines
    return "\n".join(lines) + "\n"


SDRAM_BAD = {
    "power_up": "200 us needed",
    "init_refresh": "after 1 AUTO REFRESH",
    "mode": "expected burst length 1",
    "tmrd": "tMRD",
    "trcd": "tRCD",
    "trrd": "tRRD",
    "twr": "tWR",
    "read_write": "while its data is on the bus",
    "tras": "tRAS:",
    "trp": "tRP:",
    "trc": "tRC:",
    "closed_bank": "with no open row",
    "refresh_open": "AUTO REFRESH with a bank open",
    "tras_max": "tRAS max",
    "refresh": "intervals of 1,041 cycles owed",
    "trfc": "tRFC",
    "before_init": "ACTIVE before the initialization",
    "early_mode": "LOAD MODE REGISTER 0000 before PRECHARGE ALL",
}


def sdram_selftest(out):
    folder = out / "sdram"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    code, text = run(["verilator", "--binary", "--timing", "--timescale", "1ps/1fs",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "sdram_drive",
                      "-Mdir", str(folder / "obj"), "tb/top/sdram_model.sv",
                      "tb/top/sdram_drive.sv"])
    binary = folder / "obj" / "Vsdram_drive"
    if code != 0 or not binary.is_file():
        record("sdram_build", False, f"verilator exits {code}: {text[-400:]}")
        return

    def play(name, change, *extra):
        script = folder / f"{name}.cmd"
        script.write_text(sdram_script(change))
        board = [] if any(arg.startswith("+sdram_board_ps=") for arg in extra) \
            else ["+sdram_board_ps=0"]
        code, text = run([str(binary), f"+script={script}", *board, *extra])
        (folder / f"{name}.log").write_text(text)
        summary = [line for line in text.splitlines() if line.startswith("drive: ")
                   and "model errors" in line]
        return code, text, summary[-1] if summary else ""

    reads = sum(line.startswith("RD") for line in sdram_script().splitlines())
    code, text, summary = play("clean", None)
    record("sdram_clean", code == 0 and summary.endswith(
        f"{reads} reads captured, 0 mismatches, 0 model errors"),
        summary or f"exit {code}, no summary")

    code, text, summary = play("late_capture", None, "+capture_ps=3750")
    record("sdram_late_capture", f"{reads} reads captured" in summary
           and " 0 mismatches" not in summary,
           f"capture 3.75 ns after the CAS latency edge: {summary}")

    # A capture exactly half a cycle after the edge resumes with the clock
    # toggle, and Verilator then loses the model's trigger on that edge, so
    # the board case captures in the middle of the window instead.
    code, text, summary = play("board_delay", None, "+sdram_board_ps=3000", "+capture_ps=3300")
    record("sdram_board_delay", f"{reads} reads captured, 0 mismatches" in summary,
           f"3 ns loop delay, capture 3.3 ns after the edge: {summary}")

    # Commands reach the parts more than a cycle late.
    code, text, summary = play("long_loop", None, "+sdram_board_ps=9000")
    record("sdram_long_loop", summary.endswith(" 0 model errors"),
           f"9 ns loop delay, every command taken: {summary}")

    for change, message in SDRAM_BAD.items():
        code, text, summary = play(change, change)
        flagged = any(line.startswith("sdram: ") and message in line
                      for line in text.splitlines())
        record(f"sdram_{change}", flagged and " 0 model errors" not in summary,
               f"expected a '{message}' error: {summary or 'no summary'}")


# CROSSINGS
# A small design with two clocks is placed and routed with the extraction
# script, once as it is and once with an unsynchronized register planted.
# The routed paths of the clean design are then spoiled one way at a time.
PAIR = ROOT / "tests" / "cases" / "crossing_pair"


def routed_pair(folder, defines):
    folder.mkdir(parents=True, exist_ok=True)
    sources = ["rtl/common/fyne_pkg.sv", "rtl/common/sync_bit.sv", "rtl/common/async_fifo.sv",
               "rtl/common/toggle_sync.sv", str(PAIR / "pair.sv")]
    code, text = run(["yosys", "-q", "-l", str(folder / "synth.log"), "-p",
                      f"read_slang {defines} --top pair --allow-use-before-declare {' '.join(sources)}; "
                      f"synth_ecp5 -nowidelut -top pair -json {folder / 'pair.json'}"])
    if code != 0:
        return None
    paths = folder / "crossings.json"
    paths.unlink(missing_ok=True)
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--out-of-context",
         "--placer", "static", "--freq", "100", "--json", str(folder / "pair.json"),
         "--post-route", "syn/crossings_extract.py", "--log", str(folder / "pnr.log")],
        env={**os.environ, "CROSSINGS_OUT": str(paths)})
    return paths


def crossing_check(paths, crossing_list=PAIR / "crossings.csv"):
    return run([sys.executable, "syn/crossing_check.py", str(paths), "--list", str(crossing_list),
                "--clocks", str(PAIR / "clocks.csv")])


def crossings_selftest(out):
    folder = out / "crossings"
    shutil.rmtree(folder, ignore_errors=True)
    clean = routed_pair(folder / "clean", "")
    planted = routed_pair(folder / "planted", "-DPLANT_UNLISTED")
    if clean is None or planted is None or not clean.is_file() or not planted.is_file():
        record("crossings", False, f"the routed pair design was not made, see {folder}")
        return

    code, text = crossing_check(clean)
    record("crossings_clean", code == 0 and "crossings: PASS" in text,
           f"clean pair exits {code}")

    code, text = crossing_check(planted)
    record("crossings_unlisted", code == 1 and "unlisted: a -> b" in text and "b_copy" in text,
           f"planted unsynchronized register exits {code}")

    # One bit of the read pointer, from the 7.5 ns clock to the 10 ns one,
    # arrives 8 ns late, which is within its period but beyond the skew bound.
    data = json.loads(clean.read_text())
    bits = [p for p in data["paths"] if ".u_rd_ptr.meta_" in p["destination"]]
    bits[0]["delay"] = bits[0]["delay_min"] = bits[0]["delay"] + 8.0
    skewed = folder / "skewed.json"
    skewed.write_text(json.dumps(data))
    code, text = crossing_check(skewed)
    record("crossings_skew", code == 1 and "read_pointer: skew" in text,
           f"read pointer with one late bit exits {code}")

    stale_list = folder / "stale.csv"
    stale_list.write_text((PAIR / "crossings.csv").read_text() +
                          "gone,b,a,x,^u_nothing\\.meta_,sync_bit,single,\n")
    code, text = crossing_check(clean, stale_list)
    record("crossings_stale", code == 1 and "stale: gone" in text, f"listed crossing with no path exits {code}")

    code, text = crossing_check(folder / "absent.json")
    record("crossings_missing", code == 2 and "missing" in text, f"missing path file exits {code}")

    cut = folder / "cut.json"
    cut.write_text(clean.read_text()[:200])
    code, text = crossing_check(cut)
    record("crossings_unparsed", code == 2 and "cannot be parsed" in text, f"cut path file exits {code}")

    failed = folder / "failed.json"
    failed.write_text(json.dumps({"format": "crossing paths 1", "error": "Traceback\nKeyError: 'x'\n"}))
    code, text = crossing_check(failed)
    record("crossings_extraction", code == 2 and "extraction failed" in text,
           f"failed extraction exits {code}")


# PLANTED BUGS
def planted_selftest(out, cases):
    folder = out / "planted"
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "baseline").mkdir(parents=True)
    for name in ("lint", "tb", "pins"):
        (folder / "baseline" / f"{name}.rc").write_text("0 0\n")
    table = folder / "table.csv"
    table.write_text(
        "id,file,line,operator,occurrence,fault,status,note\n"
        "1,rtl/plan/plan_top.sv,20'h00014: if (reg_req.write) rsp.error <= 1'b1; else rsp.rdata <= plan_cycles;,"
        "negate_if,0,reg_req.write -> !(reg_req.write),,\n"
        "2,rtl/top/fyne_top.sv,no such line,negate_if,0,x,,\n")
    # The script runs as under a make that was given a BUILD on its command
    # line, as the release's ci item is; the copy must still build in its own
    # folder and leave the caller's alone.
    caller_build = folder / "caller_build"
    makeflags = os.environ.get("MAKEFLAGS", "")
    makeflags += f" BUILD={caller_build}" if " -- " in f" {makeflags} " else f" -- BUILD={caller_build}"
    code, text = run([sys.executable, "scripts/plant_bugs.py", "run", "--table", str(table),
                      "--work", str(folder / "work"), "--cases", str(cases),
                      "--baseline", str(folder / "baseline")],
                     env={**os.environ, "BUILD": str(caller_build), "MAKEFLAGS": makeflags.strip()})
    lines = text.splitlines()
    missed = any(line.startswith("FAIL bug 1") and "missed" in line for line in lines)
    gone = any(line.startswith("FAIL bug 2") and "line gone" in line for line in lines)
    record("planted", code != 0 and missed and gone,
           f"exit {code}, uncaught fault reported {missed}, lost line reported {gone}")
    leaked = sorted(str(path.relative_to(folder)) for path in caller_build.rglob("*"))[:3]
    record("planted_own_build", not caller_build.exists(),
           f"files of the copy in the caller's build folder: {', '.join(leaked) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bin", type=Path, required=True)
    parser.add_argument("--bin-slots2", type=Path, default=None,
                        help="two-slot model, by default obj_slots2 beside the folder of --bin")
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--only", action="append", default=[],
                        help="run only this group of bad inputs, may be repeated")
    parser.add_argument("--baseline", type=Path, default=ROOT / "build" / "tb" / "runs",
                        help="folder of the testbench runs whose ci_basic must pass")
    parser.add_argument("--wait", type=int, default=0,
                        help="seconds to wait for that ci_basic run")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    slots2 = args.bin_slots2 or args.bin.parent.parent / "obj_slots2" / args.bin.name

    steps = {
        "summary": lambda: summary_selftest(args.out),
        "lint": lambda: lint_selftest(args.out),
        "tb": lambda: tb_selftest(args.out, args.bin, args.cases, args.baseline, args.wait),
        "sdram": lambda: sdram_selftest(args.out),
        "record": lambda: record_selftest(args.out, args.bin, args.cases),
        "bands": lambda: band_selftest(args.out, args.bin, slots2, args.cases),
        "calibration": lambda: plant_selftest(args.out, args.bin, args.cases, "calibration",
                                              "cal", CAL_CASE, "cal_plant", CAL_PLANTS),
        "open_tables": lambda: plant_selftest(args.out, args.bin, args.cases, "open_tables",
                                              "open", OPEN_CASE, "grant_plant", OPEN_PLANTS),
        "held_reset": lambda: plant_selftest(args.out, args.bin, args.cases, "held_reset",
                                             "held", HELD_CASE, "reset_plant", HELD_PLANTS),
        "pins": lambda: pins_selftest(args.out),
        "crossings": lambda: crossings_selftest(args.out),
        "planted": lambda: planted_selftest(args.out, args.cases),
    }
    # The groups share no file, so they run side by side.
    chosen = [step for name, step in steps.items() if not args.only or name in args.only]
    with ThreadPoolExecutor(max_workers=len(chosen)) as pool:
        for future in [pool.submit(step) for step in chosen]:
            future.result()

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
