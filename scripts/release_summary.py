import argparse
import json
import re
import sys
from pathlib import Path

# FIGURES OF THE RELEASE
PIXELS_PER_LINE = 1280
SYMBOLS_PER_LINE = 86
BITS_PER_SYMBOL = 12
LINE_US = 1.72
PAIRS = 16
PAIR_RATE = 600.0               # Mb/s
PIXEL_RATE_MIN = 740.0          # Mpix/s
CROP_RATE_MIN = 245.0           # MB/s over the readout
LATENCY_MAX_US = 1000.0
EFFICIENCY_MIN = 72.0           # percent
HOST_RATE_MIN = 125.0           # MB/s
FULL_LINES = 1280

# The token times resolve a frame to about one line of its 1,280, so the pair
# rate may read that much below 600 Mb/s.
PAIR_TOLERANCE = 1.0 / FULL_LINES

# SDRAM record layout
SDRAM_CYCLE_US = 0.0075
SLOT_BYTES = 0xA0000
HEADER_BYTES = 0x20
CROPS_AT = 0x10000
CROP_BYTES_PER_ROW = 5400
COLUMN_BITS = 9
BANK_BITS = 2
ACTIVE = "011"
WRITE = "100"

TOKEN = re.compile(r"^token (\d) frame (\d+) row (\d+) status (\d+) bits \S+ at ([0-9.]+) us")
SDRAM = re.compile(r"^sdram: cycle (\d+) command ([01]{3}) bank (\d) a ([0-9a-f]+)")
LATENCY = re.compile(r"^LATENCY frame (\d+): header (-?[0-9.]+) us after the last pixel")
STALL = re.compile(r"^tb: stall for ([0-9.]+) us at frame (\d+) line (\d+)")
STREAM = re.compile(r"^STREAM efficiency ([0-9.]+)% .*host ([0-9.]+) MB/s")
VERDICT = re.compile(r"^(PASS|FAIL) latency ")


# CASE LOG
class Frame:
    def __init__(self, number, start):
        self.number = number
        self.start = start
        self.end = None
        self.status = None
        self.rows = 0


def frames_of(tokens):
    frames = []
    current = None
    for kind, number, time, status in tokens:
        if kind == 0:
            current = Frame(number, time)
            frames.append(current)
        elif kind == 1 and current is not None:
            current.rows += 1
        elif kind == 2 and current is not None and current.number == number and current.end is None:
            current.end = time
            current.status = status
    return frames


# Each slot's crop area is followed from the write of its opening header.
# The row of a write is the one its bank last activated.
def crop_areas(commands, rows):
    open_row = [0] * (1 << BANK_BITS)
    slots = {}
    for cycle, command, bank, address in commands:
        if command == ACTIVE:
            open_row[bank] = address
            continue
        if command != WRITE:
            continue
        column = address & ((1 << COLUMN_BITS) - 1)
        word = (open_row[bank] << (BANK_BITS + COLUMN_BITS)) | (bank << COLUMN_BITS) | column
        slot, offset = divmod(4 * word, SLOT_BYTES)
        area = slots.setdefault(slot, {"opened": None, "words": set(), "last": None})
        if offset < HEADER_BYTES and area["opened"] is None:
            area["opened"] = cycle
        elif CROPS_AT <= offset < CROPS_AT + rows * CROP_BYTES_PER_ROW:
            area["words"].add(offset)
            area["last"] = cycle
    opened = [area for area in slots.values() if area["opened"] is not None]
    return sorted(opened, key=lambda area: area["opened"])


def read_case(log, case):
    tokens, commands, latency, stalls = [], [], [], []
    stream = None
    plan_check = None
    for text in log.read_text(errors="replace").splitlines():
        if text.startswith("token "):
            match = TOKEN.match(text)
            if match:
                tokens.append((int(match[1]), int(match[2]), float(match[5]), int(match[4])))
        elif text.startswith("sdram: cycle"):
            match = SDRAM.match(text)
            if match:
                commands.append((int(match[1]), match[2], int(match[3]), int(match[4], 16)))
        elif match := LATENCY.match(text):
            latency.append((int(match[1]), float(match[2])))
        elif match := STALL.match(text):
            stalls.append((float(match[1]), int(match[2]), int(match[3])))
        elif match := STREAM.match(text):
            stream = (float(match[1]), float(match[2]))
        elif match := VERDICT.match(text):
            plan_check = match[1]
    return {"frames": frames_of(tokens), "areas": crop_areas(commands, case["rows"]),
            "latency": latency, "stalls": stalls, "stream": stream, "plan_check": plan_check,
            "tokens": len(tokens), "commands": len(commands)}


# A list whose frame ended within a millisecond of a controller stall can
# wait on the link behind the stall, so its header time says nothing about
# when it was queued.
def held_by_stall(frame, frames, stalls):
    for held_us, stall_frame, line in stalls:
        if stall_frame >= len(frames):
            continue
        begin = frames[stall_frame].start + line * LINE_US
        if begin - LATENCY_MAX_US <= frame.end <= begin + held_us + LATENCY_MAX_US:
            return True
    return False


# RATES
def rates(args):
    results = {"readout": [], "pairs": [], "crops": [], "latency": [], "stream": []}
    problems = []
    held = 0
    plan_checks = []

    for name in args.names:
        log = args.logs / f"{name}.log"
        definition = args.cases / name / "case.json"
        if not log.is_file() or not definition.is_file():
            problems.append(f"{name}: no log at {log} or no case at {definition}")
            continue
        case = json.loads(definition.read_text())
        found = read_case(log, case)
        if not found["tokens"]:
            problems.append(f"{name}: no token trace, run with +trace_tokens")
        if not found["commands"]:
            problems.append(f"{name}: no SDRAM command trace, run with +sdram_trace")
        plan_checks.append((name, found["plan_check"]))

        lines = case["lines"]
        complete = [frame for frame in found["frames"] if frame.end is not None and frame.status == 0]
        for frame in complete:
            readout = frame.end - frame.start
            pixel_rate = PIXELS_PER_LINE * lines / readout
            pair_rate = lines * SYMBOLS_PER_LINE * BITS_PER_SYMBOL / readout
            print(f"RATE {name} frame {frame.number}: readout {readout:.1f} us, "
                  f"{pixel_rate:.1f} Mpix/s, {PAIRS} pairs at {pair_rate:.1f} Mb/s")
            if lines == FULL_LINES:
                results["readout"].append((name, frame.number, readout, pixel_rate))
                results["pairs"].append((name, frame.number, pair_rate))

        # Crop areas and frames are matched in the order they started.
        if len(found["areas"]) >= len(found["frames"]) > 0:
            for frame, area in zip(found["frames"], found["areas"]):
                if frame.end is None or frame.status != 0:
                    continue
                readout = frame.end - frame.start
                crop_bytes = 4 * len(area["words"])
                span = (area["last"] - area["opened"]) * SDRAM_CYCLE_US if area["last"] else 0.0
                rate = crop_bytes / readout
                print(f"RATE {name} frame {frame.number}: crops {crop_bytes} bytes written "
                      f"{span:.1f} us after the record opened, {rate:.1f} MB/s over the "
                      f"{readout:.1f} us readout")
                if lines == FULL_LINES:
                    results["crops"].append((name, frame.number, crop_bytes,
                                             case["rows"] * CROP_BYTES_PER_ROW, span, readout, rate))
        elif found["commands"]:
            problems.append(f"{name}: {len(found['areas'])} records opened for "
                            f"{len(found['frames'])} frames, crops not matched to frames")

        for number, header_us in found["latency"]:
            frame = found["frames"][number] if number < len(found["frames"]) else None
            if frame is not None and frame.end is not None \
                    and held_by_stall(frame, found["frames"], found["stalls"]):
                held += 1
                print(f"RATE {name} frame {number}: list header {header_us:.1f} us after the "
                      f"last pixel, held by a controller stall")
                continue
            print(f"RATE {name} frame {number}: list header {header_us:.1f} us after the last pixel")
            results["latency"].append((name, number, header_us))

        if found["stream"]:
            efficiency, host = found["stream"]
            print(f"RATE {name}: SDRAM efficiency {efficiency:.1f}%, host {host:.1f} MB/s "
                  "while frames stream")
            results["stream"].append((name, efficiency, host))

    print()
    failed = judge(results, plan_checks, held, problems)
    return 1 if failed else 0


def judge(results, plan_checks, held, problems):
    verdicts = []

    def verdict(ok, label, text):
        verdicts.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {label}: {text}")

    readout = results["readout"]
    if readout:
        slowest = max(readout, key=lambda item: item[2])
        limit = PIXELS_PER_LINE * FULL_LINES / PIXEL_RATE_MIN
        verdict(slowest[3] >= PIXEL_RATE_MIN, "readout",
                f"full frames {len(readout)}, slowest {slowest[2] / 1000:.4f} ms "
                f"({slowest[3]:.1f} Mpix/s, {slowest[0]} frame {slowest[1]}) against "
                f"{limit / 1000:.4f} ms ({PIXEL_RATE_MIN:g} Mpix/s)")
    else:
        verdict(False, "readout", "no full frame ended OK with its start and end tokens")

    pairs = results["pairs"]
    if pairs:
        low = min(rate for _, _, rate in pairs)
        high = max(rate for _, _, rate in pairs)
        verdict(low >= PAIR_RATE * (1 - PAIR_TOLERANCE), "pairs",
                f"{PAIRS} pairs at {low:.1f} to {high:.1f} Mb/s against {PAIR_RATE:g} Mb/s, "
                f"resolution one line in {FULL_LINES}")
    else:
        verdict(False, "pairs", "no full frame to take the pair rate from")

    crops = results["crops"]
    if crops:
        short = [item for item in crops if item[2] != item[3]]
        late = [item for item in crops if item[4] > item[5]]
        slowest = min(crops, key=lambda item: item[6])
        verdict(not short and not late and slowest[6] >= CROP_RATE_MIN, "crops",
                f"full frames {len(crops)}, lowest {slowest[6]:.1f} MB/s over the readout "
                f"({slowest[0]} frame {slowest[1]}) against {CROP_RATE_MIN:g}, "
                f"{len(short)} crop areas incomplete, {len(late)} written past the readout")
    else:
        verdict(False, "crops", "no full frame with its crop area in the SDRAM trace")

    latency = results["latency"]
    failed_plan = [name for name, check in plan_checks if check != "PASS"]
    if latency:
        longest = max(latency, key=lambda item: item[2])
        verdict(longest[2] <= LATENCY_MAX_US and not failed_plan, "latency",
                f"lists {len(latency)}, longest header {longest[2]:.1f} us after the last pixel "
                f"({longest[0]} frame {longest[1]}) against {LATENCY_MAX_US:g} us, {held} held "
                f"by a controller stall not counted, PLAN_CYCLES check missing or failed in "
                f"{len(failed_plan)} cases {' '.join(failed_plan)}")
    else:
        verdict(False, "latency", "no LATENCY line, run with +latency")

    stream = results["stream"]
    if stream:
        verdict(all(item[1] >= EFFICIENCY_MIN for item in stream), "efficiency",
                f"SDRAM data in {min(item[1] for item in stream):.1f}% of cycles "
                f"against {EFFICIENCY_MIN:g}%")
        verdict(all(item[2] >= HOST_RATE_MIN for item in stream), "host",
                f"{min(item[2] for item in stream):.1f} MB/s while frames stream "
                f"against {HOST_RATE_MIN:g}")
    else:
        verdict(False, "efficiency", "no STREAM line in any log")
        verdict(False, "host", "no STREAM line in any log")

    for problem in problems:
        verdict(False, "input", problem)
    print(f"{sum(verdicts)} passed, {len(verdicts) - sum(verdicts)} failed")
    return not all(verdicts)


# RELEASE SUMMARY
def read_result(folder, name):
    rc_file = folder / f"{name}.rc"
    if not rc_file.is_file():
        return None, None, "did not run"
    fields = rc_file.read_text().split()
    try:
        code, seconds = int(fields[0]), int(fields[1])
    except (IndexError, ValueError):
        return None, None, f"unreadable result {rc_file.read_text()!r}"
    return code, seconds, "timed out" if code == 124 else ""


def last_lines(folder, name, count):
    log = folder / f"{name}.log"
    return log.read_text(errors="replace").splitlines()[-count:] if log.is_file() else []


def summary(args):
    lines = []
    if args.commit:
        lines.append(f"release of commit {args.commit}")
    passed = failed = 0
    for name in args.items:
        code, seconds, note = read_result(args.folder, name)
        time = f"{seconds:>6} s" if seconds is not None else f"{'-':>6} s"
        if code == 0:
            passed += 1
            lines.append(f"PASS  {name:<14} {time}")
        else:
            failed += 1
            lines.append(f"FAIL  {name:<14} {time}  {note or f'exit {code}'}")
    lines.append(f"{passed} passed, {failed} failed")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    for name in args.items:
        code, _, _ = read_result(args.folder, name)
        if code != 0:
            print(f"\n---- {name}: last lines of {args.folder / (name + '.log')}")
            for text in last_lines(args.folder, name, args.tail):
                print(f"  {text}")
    return 0 if passed and not failed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rate = commands.add_parser("rates", help="rate figures of the full-size testbench runs")
    rate.add_argument("--logs", type=Path, required=True)
    rate.add_argument("--cases", type=Path, required=True)
    rate.add_argument("names", nargs="+")
    total = commands.add_parser("summary", help="one line per release item")
    total.add_argument("--folder", type=Path, required=True)
    total.add_argument("--out", type=Path, required=True)
    total.add_argument("--commit", default="")
    total.add_argument("--tail", type=int, default=12)
    total.add_argument("items", nargs="+")
    args = parser.parse_args()
    return rates(args) if args.command == "rates" else summary(args)


if __name__ == "__main__":
    sys.exit(main())
