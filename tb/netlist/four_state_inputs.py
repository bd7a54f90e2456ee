import argparse
import json
import sys
from pathlib import Path

PAIRS = 16
LANES = 8
STRIPE_COLS = 160
WINDOW = 16
ORIGIN_MAX = 76
PITCH = 12
GRID = 100
CLASS_COLS = 32
LANE_OFFSETS = 256
THRESHOLD_BANK = 2048
SYMBOLS_MAX = 16384


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def class_first(lane):
    low = -((-(lane * STRIPE_COLS - (WINDOW - 1) - ORIGIN_MAX)) // PITCH)
    return max(low, 0)


# Each file lists only the entries that the host can write, after an @
# address, so that every other entry of the memory stays X.
def write_memory(path, entries, digits):
    lines = []
    for address in sorted(entries):
        lines.append(f"@{address:x} {entries[address]:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


# TABLE IMAGES
# The layout follows the lanes' and the site unit's write decode: kernel bank
# {v[3], u[3]} at {class, v[2:0], u[2:0]}, the class of site (i, j) at
# 32 i + j - CLASS_FIRST in every lane whose window reaches column j, the
# offset of column x at x - 160 k in lane k, and threshold 100 i + j split
# over banks of 2,048.
def table_images(case_dir, out_dir):
    kernel = read_hex(case_dir / "kernel.hex")
    classes = read_hex(case_dir / "class.hex")
    thresholds = read_hex(case_dir / "threshold.hex")
    offsets = read_hex(case_dir / "offset.hex")
    if (len(kernel), len(classes), len(thresholds), len(offsets)) != (4096, GRID * GRID,
                                                                       GRID * GRID, 1280):
        raise ValueError("table files of the wrong size")

    loads = []
    for lane in range(LANES):
        name = f"\\u_pix.g_lane[{lane}].u_lane"
        for bank in range(4):
            entries = {}
            for index, value in enumerate(kernel):
                k, v, u = index >> 8, (index >> 4) & 15, index & 15
                if 2 * (v >> 3) + (u >> 3) == bank:
                    entries[(k << 6) | ((v & 7) << 3) | (u & 7)] = value & 0x3FFFF
            file = f"lane{lane}_kernel{bank}.hex"
            write_memory(out_dir / file, entries, 5)
            loads.append((file, f"{name}.g_bank[{bank}].kernel_mem ", 1024))

        first = class_first(lane)
        entries = {}
        for i in range(GRID):
            for j in range(first, min(first + CLASS_COLS, GRID)):
                entries[i * CLASS_COLS + j - first] = classes[i * GRID + j] & 0xF
        file = f"lane{lane}_class.hex"
        write_memory(out_dir / file, entries, 1)
        loads.append((file, f"{name}.class_mem ", 4096))

        entries = {x - lane * STRIPE_COLS: offsets[x] & 0xFFF
                   for x in range(lane * STRIPE_COLS, (lane + 1) * STRIPE_COLS)}
        file = f"lane{lane}_offset.hex"
        write_memory(out_dir / file, entries, 3)
        loads.append((file, f"{name}.offset_mem ", LANE_OFFSETS))

    for bank in range((GRID * GRID + THRESHOLD_BANK - 1) // THRESHOLD_BANK):
        entries = {index - bank * THRESHOLD_BANK: thresholds[index] & 0x7FFFFFF
                   for index in range(bank * THRESHOLD_BANK,
                                      min((bank + 1) * THRESHOLD_BANK, GRID * GRID))}
        file = f"threshold{bank}.hex"
        write_memory(out_dir / file, entries, 7)
        loads.append((file, f"\\u_pix.u_site.g_threshold[{bank}].threshold_mem ",
                      THRESHOLD_BANK))

    with open(out_dir / "tables.vh", "w") as handle:
        for file, memory, size in loads:
            handle.write(f'$readmemh({{input_dir, "/{file}"}}, dut.{memory}, 0, {size - 1});\n')
    return len(loads)


# SENSOR STREAM
# One line per symbol time, pair p in bits 12 p + 11 to 12 p.
def sensor_stream(case_dir, items, out_dir):
    symbols = []
    for item in range(items):
        folder = case_dir / f"frame_{item:03d}"
        pairs = [read_hex(folder / f"pair_{pair:02d}.sym") for pair in range(PAIRS)]
        if len({len(stream) for stream in pairs}) != 1:
            raise ValueError(f"{folder}: pairs of different lengths")
        for n in range(len(pairs[0])):
            symbols.append(sum((pairs[p][n] & 0xFFF) << (12 * p) for p in range(PAIRS)))
    if len(symbols) > SYMBOLS_MAX:
        raise ValueError(f"{len(symbols)} symbols, the bench holds {SYMBOLS_MAX}")
    (out_dir / "stream.hex").write_text("".join(f"{word:048x}\n" for word in symbols))
    return len(symbols)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case_dir", type=Path)
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()

    try:
        case = json.loads((args.case_dir / "case.json").read_text())
        if case["frames"] != 2 or not (args.case_dir / "frame_001" / "band.txt").exists():
            raise ValueError("the case must be one frame and its band")
        args.out_dir.mkdir(parents=True, exist_ok=True)
        memories = table_images(args.case_dir, args.out_dir)
        symbols = sensor_stream(args.case_dir, case["frames"], args.out_dir)

        # row 0 of the classes, which the host also writes through the bridge
        classes = read_hex(args.case_dir / "class.hex")[:GRID]
        (args.out_dir / "class_row.hex").write_text("".join(f"{c & 0xF:x}\n" for c in classes))

        lengths = []
        for item in range(case["frames"]):
            words = read_hex(args.case_dir / f"frame_{item:03d}" / "moves.hex")
            (args.out_dir / f"list{item}.hex").write_text("".join(f"{w:08x}\n" for w in words))
            lengths.append(len(words))
        settings = [symbols, case["x0"], case["y0"], case["rows"], case["hist_shift"],
                    *case["target"], *lengths]
        (args.out_dir / "settings.txt").write_text(" ".join(str(v) for v in settings) + "\n")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.case_dir}: {error}")
        return 1
    print(f"inputs: {symbols} symbols, {memories} table memories, lists of {lengths} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
