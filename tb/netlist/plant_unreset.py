import argparse
import re
import sys
from pathlib import Path


# yosys writes a register with an asynchronous reset as three lines:
#   always @(posedge CLK , posedge RST)
#     if (RST) \NAME  <= VALUE;
#     else \NAME  <= NEXT;
# The copy keeps the clock and the next value and drops the reset, and drops
# a start value from the declaration, so the register starts as X.
def plant(text, register):
    name = re.escape("\\" + register)
    pattern = re.compile(
        r"^(  always @\(posedge [^,\n]+), posedge [^\n]+\)\n"
        rf"    if \([^\n]+\) {name}  <= [^\n]+;\n"
        rf"    else ({name}  <= [^\n]+;)\n", re.M)
    matches = pattern.findall(text)
    if len(matches) != 1:
        return None, len(matches)
    text = pattern.sub(lambda m: f"{m.group(1)})\n    {m.group(2)}\n", text)
    declaration = re.compile(rf"^(  reg (\[[0-9:]+\] )?{name} ) = [^;\n]+;$", re.M)
    return declaration.sub(lambda m: m.group(1) + ";", text), 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    planted, count = plant(args.netlist.read_text(), args.register)
    if planted is None:
        print(f"FAIL {args.register}: {count} reset registers of that name in {args.netlist}, 1 needed")
        return 1
    args.out.write_text(planted)
    print(f"planted: {args.register} has no reset in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
