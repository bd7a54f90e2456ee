import argparse
import re
import sys
from pathlib import Path

# yosys writes a register with an asynchronous reset as
#   always @(posedge CLK, posedge RST)
#     if (RST) NAME <= VALUE;
#     else NAME <= NEXT;
RESET_BLOCK = re.compile(
    r"^  always @\(posedge [^,\n]+, posedge [^\n]+\)\n"
    r"    if \([^\n]+\) (?P<target>[^\n]+?) <= (?P<value>[0-9]+'[hbd][0-9a-fA-F_xz]+);\n"
    r"    else [^\n]+;\n", re.M)
DECLARATION = re.compile(r"^  reg (?:\[[0-9]+:[0-9]+\] )?(?P<name>\S+ ?)(?P<start> = [^;\n]+)?;$", re.M)


def base_name(target):
    if target.startswith("\\"):
        return target.split()[0]
    return re.split(r"[\[ ]", target.strip())[0] or None


# Configuration leaves every flip-flop at its set or reset value, so each
# such register starts at VALUE unless the RTL gave it a start value of its
# own. Registers without either keep starting as X.
def give_start_values(text):
    started = {match.group("name").strip(): match.group("start") is not None
               for match in DECLARATION.finditer(text)}
    starts = []
    kept = unknown = 0
    for match in RESET_BLOCK.finditer(text):
        target = match.group("target")
        name = base_name(target)
        if name is None or name not in started:
            unknown += 1
            continue
        if started[name]:
            kept += 1
            continue
        starts.append(f"  initial {target} = {match.group('value')};")
    if unknown:
        return None, f"{unknown} reset registers without a readable declaration"
    body = text.rstrip()
    if not body.endswith("endmodule"):
        return None, "the netlist does not end with endmodule"
    text = body[:-len("endmodule")] + "\n".join(starts) + "\nendmodule\n"
    return text, f"{len(starts)} reset registers start at their reset value, {kept} keep their own"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        print(f"FAIL {args.netlist}: one flattened module expected")
        return 1
    result, note = give_start_values(text)
    if result is None:
        print(f"FAIL {args.netlist}: {note}")
        return 1
    args.out.write_text(result)
    print(f"start values: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
