import argparse
import re
import sys
from pathlib import Path

CELLS = ("TRELLIS_FF", "LUT4", "TRELLIS_DPR16X4")
CELL_START = re.compile(r"^  (TRELLIS_FF|LUT4|TRELLIS_DPR16X4) #\($")
CELL_NAME = re.compile(r"^  \) (.+) \($")
SETTING = re.compile(r"^    \.(\w+)\((.*)\),?$")


class NetlistError(Exception):
    pass


def constant(expression):
    match = re.fullmatch(r"1'h([01])", expression.strip())
    return match.group(1) if match else None


def flip_flop(index, params, ports):
    clock_mux = params.get("CLKMUX", '"CLK"')
    reset_mux = params.get("LSRMUX", '"LSR"')
    enable_mux = params.get("CEMUX", '"1"')
    mode = params.get("SRMODE", '"LSR_OVER_CE"')
    reset_value = "1'b1" if params.get("REGSET", '"RESET"') == '"SET"' else "1'b0"
    if params.get("LSRMODE", '"LSR"') != '"LSR"':
        raise NetlistError(f"TRELLIS_FF with LSRMODE {params['LSRMODE']} is not supported")
    if clock_mux not in ('"CLK"', '"INV"') or reset_mux not in ('"LSR"', '"INV"') \
            or mode not in ('"ASYNC"', '"LSR_OVER_CE"'):
        raise NetlistError(f"TRELLIS_FF with CLKMUX {clock_mux}, LSRMUX {reset_mux}, "
                           f"SRMODE {mode} is not supported")
    if "Q" not in ports or "CLK" not in ports:
        raise NetlistError("TRELLIS_FF without Q or CLK")

    name = f"netlist_ff_{index}"
    clock = ports["CLK"]
    edge = "negedge" if clock_mux == '"INV"' else "posedge"
    reset = ports.get("LSR", "1'h0")
    reset_fixed = constant(reset)
    reset_active = f"!({reset} )" if reset_mux == '"INV"' else f"{reset} "
    if reset_fixed is not None:
        reset_active = str(int(reset_fixed) ^ (reset_mux == '"INV"'))

    enable_net = ports.get("CE", "1'h0")
    data = ports.get("DI", "1'h0")
    if enable_mux == '"1"':
        enable = "1'b1"
    elif enable_mux == '"0"':
        enable = "1'b0"
    elif enable_mux == '"INV"':
        enable = f"!({enable_net} )"
    else:
        enable = f"{enable_net} "

    sensitivity = f"{edge} {clock} "
    if mode == '"ASYNC"' and reset_fixed is None:
        reset_edge = "negedge" if reset_mux == '"INV"' else "posedge"
        sensitivity += f"or {reset_edge} {reset} "
    lines = [f"  reg {name} = {reset_value};",
             f"  assign {ports['Q']} = {name};",
             f"  always @({sensitivity})"]
    if reset_active == "0":
        lines.append(f"    if ({enable}) {name} <= {data} ;" if enable != "1'b1"
                     else f"    {name} <= {data} ;")
    else:
        lines.append(f"    if ({reset_active}) {name} <= {reset_value};")
        lines.append(f"    else if ({enable}) {name} <= {data} ;" if enable != "1'b1"
                     else f"    else {name} <= {data} ;")
    return lines


def lookup_table(params, ports):
    if "Z" not in ports:
        return []
    table = params.get("INIT", "16'h0000")
    inputs = ", ".join(ports.get(pin, "1'h0") + " " for pin in "DCBA")
    return [f"  assign {ports['Z']} = {table} >> {{ {inputs}}};"]


def distributed_ram(index, params, ports):
    clock_mux = params.get("WCKMUX", '"WCK"')
    write_mux = params.get("WREMUX", '"WRE"')
    if clock_mux not in ('"WCK"', '"INV"'):
        raise NetlistError(f"TRELLIS_DPR16X4 with WCKMUX {clock_mux} is not supported")
    name = f"netlist_dpr_{index}"
    edge = "negedge" if clock_mux == '"INV"' else "posedge"
    write_net = ports.get("WRE", "1'h0")
    write = {'"1"': "1'b1", '"0"': "1'b0", '"INV"': f"!({write_net} )"}.get(
        write_mux, f"{write_net} ")
    lines = [f"  reg [3:0] {name} [0:15];"]

    # Contents without a known start value stay at the simulator's start value.
    contents = params.get("INITVAL", "64'h0")
    digits = contents.split("'h")[-1].lower().rjust(16, "0")
    if re.fullmatch(r"[0-9a-f]{16}", digits) and int(digits, 16) != 0:
        lines.append("  initial begin")
        for word in range(16):
            lines.append(f"    {name}[{word}] = 4'h{digits[15 - word]};")
        lines.append("  end")

    lines.append(f"  always @({edge} {ports['WCK']} )")
    lines.append(f"    if ({write}) {name}[{ports['WAD']} ] <= {ports['DI']} ;")
    if "DO" in ports:
        lines.append(f"  assign {ports['DO']} = {name}[{ports['RAD']} ];")
    return lines


# The library models derive clock, enable and reset through parameter
# multiplexers in every instance, and their netlist did not compile in hours.
# Each cell becomes the always block or assignment that its model amounts to,
# on the netlist's own nets. Every other cell is left as it is.
def flatten(lines):
    output = []
    counts = dict.fromkeys(CELLS, 0)
    index = 0
    position = 0
    while position < len(lines):
        start = CELL_START.match(lines[position])
        if not start:
            output.append(lines[position])
            position += 1
            continue

        cell = start.group(1)
        params, ports = {}, {}
        position += 1
        while not CELL_NAME.match(lines[position]):
            setting = SETTING.match(lines[position])
            if not setting:
                raise NetlistError(f"line {position + 1}: unparsed parameter {lines[position]!r}")
            params[setting.group(1)] = setting.group(2)
            position += 1
        position += 1
        while lines[position] != "  );":
            setting = SETTING.match(lines[position])
            if not setting:
                raise NetlistError(f"line {position + 1}: unparsed connection {lines[position]!r}")
            ports[setting.group(1)] = setting.group(2)
            position += 1
        position += 1

        index += 1
        counts[cell] += 1
        if cell == "TRELLIS_FF":
            output.extend(flip_flop(index, params, ports))
        elif cell == "LUT4":
            output.extend(lookup_table(params, ports))
        else:
            output.extend(distributed_ram(index, params, ports))
    return output, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    try:
        output, counts = flatten(args.netlist.read_text().splitlines())
    except (NetlistError, IndexError) as error:
        print(f"FAIL {args.netlist}: {error or 'cell not closed'}")
        return 1
    if counts["TRELLIS_FF"] == 0 or counts["LUT4"] == 0:
        print(f"FAIL {args.netlist}: no TRELLIS_FF or LUT4 cell found")
        return 1
    left = [line for line in output if re.match(r"^  (TRELLIS_FF|LUT4|TRELLIS_DPR16X4)\b", line)]
    if left:
        print(f"FAIL {args.netlist}: {len(left)} cells not written out, the first {left[0]!r}")
        return 1
    args.out.write_text("\n".join(output) + "\n")
    print("flattened: " + ", ".join(f"{counts[cell]} {cell}" for cell in CELLS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
