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
    if len(closing) != 1:
        return False, f"exit {args.rc}, no verdict line (crash, tool error or time-out)"
    verdict, detail = closing[0]
    if args.expect_unknown:
        caught = [line for line in unknown if line.startswith(f"UNKNOWN {args.expect_unknown}:")]
        if verdict == "FAIL" and caught:
            return True, f"planted register caught, {caught[0]}"
        return False, f"planted register not caught as {args.expect_unknown}: {detail}"
    if verdict == "PASS" and args.rc == 0 and not unknown:
        return True, detail
    return False, unknown[0] if unknown else detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--case", default="")
    parser.add_argument("--rc", type=int, required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--time", type=Path, required=True)
    parser.add_argument("--expect-unknown", default="",
                        help="the signal group that must show X, for a planted fault")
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
