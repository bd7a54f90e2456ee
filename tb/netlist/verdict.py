import argparse
import re
import sys
from pathlib import Path


def resources(path):
    try:
        seconds, kilobytes = Path(path).read_text().split()[-2:]
        return f"{float(seconds):.0f} s, {int(kilobytes) / 1.0e6:.2f} GB"
    except (OSError, ValueError):
        return "time not recorded"


def netlist_sim(args, text):
    closing = re.findall(rf"^CASE {re.escape(args.case)} (PASS|FAIL): (\d+) checks passed, (\d+) failed",
                         text, re.M)
    finish = re.search(r"\$finish at (\S+);", text)
    simulated = finish.group(1) if finish else "unknown time"
    if args.rc == 0 and len(closing) == 1 and closing[0][0] == "PASS":
        return True, f"{args.case}, {closing[0][1]} checks, {simulated} simulated"
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    reason = failures[0] if failures else (f"exit {args.rc}, no verdict line" if not closing
                                           else f"{closing[0][2]} checks failed")
    return False, f"{args.case}, {reason}"


def four_state(args, text):
    closing = re.findall(r"^FOUR_STATE (PASS|FAIL): (.*)$", text, re.M)
    unknown = [line for line in text.splitlines() if line.startswith("UNKNOWN ")]
    reasons = re.findall(r"^four-state: FAIL reason: (.*)$", text, re.M)
    if len(closing) != 1:
        return False, f"exit {args.rc}, no verdict line (crash, tool error or time-out)"
    verdict, detail = closing[0]
    if args.planted:
        return planted(text, verdict, detail, unknown)
    if verdict == "PASS" and args.rc == 0 and not unknown and not reasons:
        return True, detail
    return False, "; ".join(unknown[:1] + reasons) or detail


# The planted register must show as unknown only once the frame is on the
# link, so that the frame and band traffic, not the idle image, catches it.
def planted(text, verdict, detail, unknown):
    start = re.search(r"^four-state: frame sent from ([0-9.]+) us$", text, re.M)
    firsts = [float(match) for line in unknown
              for match in re.findall(r"the first at ([0-9.]+) us$", line)]
    if verdict != "FAIL" or not unknown or len(firsts) != len(unknown):
        return False, f"planted register not caught: {detail}"
    if start is None:
        return False, f"planted register caught before the frame was sent: {unknown[0]}"
    if min(firsts) < float(start.group(1)):
        return False, f"planted register caught before the frame at {start.group(1)} us: {unknown[0]}"
    return True, f"planted register caught after the frame at {start.group(1)} us, {unknown[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--case", default="")
    parser.add_argument("--rc", type=int, required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--time", type=Path, required=True)
    parser.add_argument("--planted", action="store_true",
                        help="the run of a planted copy, which must show X after the frame starts")
    args = parser.parse_args()

    try:
        text = args.log.read_text(errors="replace")
    except OSError:
        print(f"{args.name}: FAIL (no log at {args.log})")
        return 1
    check = netlist_sim if args.name == "netlist-sim" else four_state
    passed, detail = check(args, text)
    print(f"{args.name}: {'PASS' if passed else 'FAIL'} ({detail}, {resources(args.time)})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
