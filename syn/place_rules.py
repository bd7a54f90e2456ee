# Run by nextpnr-ecp5 with --pre-place, after packing.
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from place_common import device_sites, room, walk  # noqa: E402

cells = {name: cell for name, cell in walk(ctx.cells)}
width, height, sites = device_sites(ctx)


def fail(message):
    raise RuntimeError("place_rules: " + message)


# RX REGISTER REQUEST AND ANSWER
# The rx register request crosses the device from the bridge at the right
# edge to the register unit at the left edge, which is more routing than an
# rx cycle holds, and so does its answer on the way back. The landing
# registers of both are kept in the middle columns, so each half of either
# route ends at a flip-flop.
PREFIX = "u_rx.u_core.u_registers."
GROUPS = ("landed_valid", "landed_reset", "landed_write", "landed_offset", "landed_data",
          "returned_valid", "returned_error", "returned_data")
BOX = (56, 28, 68, 52)    # x0, y0, x1, y1

kept = [name for name, cell in cells.items()
        if cell.type == "TRELLIS_FF" and any(name.startswith(PREFIX + group) for group in GROUPS)]
missing = [group for group in GROUPS if not any(name.startswith(PREFIX + group) for name in kept)]
if missing:
    fail("no flip-flops of " + ", ".join(PREFIX + g for g in missing))

ctx.createRectangularRegion("rx_register_crossing", *BOX)
for name in kept:
    ctx.constrainCellToRegion(name, "rx_register_crossing")
print(f"place_rules: {len(kept)} rx request and answer flip-flops in columns {BOX[0]}-{BOX[2]}, "
      f"rows {BOX[1]}-{BOX[3]}")


# LANE MULTIPLIERS
# Each lane's twelve multipliers take a run of twelve sites of one multiplier
# row, and the rest of the lane is placed freely around them. Placed freely,
# the multipliers filled row 58 completely and strung six of the eight lanes
# over 60 to 110 columns. Their operand and product buses were a sixth of the
# image's wire length, and the overuse of the seeds that did not route sat
# around that row. Rows 34 and 58 take four lanes each, with equal gaps
# between the runs. The lanes follow the table and control chains, left to
# right along row 34 and back along row 58. Two lanes on row 10, beside the
# SDRAM and planner logic, gave more wire and more overuse (run R3).
LANES = 8
LANE_MULTIPLIERS = 12
LANE_ROWS = (34, 58)

multiplier_rows = {}
for (x, y), count in sites.get("MULT18X18D", {}).items():
    multiplier_rows.setdefault(y, []).extend([x] * count)
if any(y not in multiplier_rows for y in LANE_ROWS):
    fail(f"no multiplier row at {LANE_ROWS}, rows are {sorted(multiplier_rows)}")

per_row = LANES // len(LANE_ROWS)
placement = []
for index, y in enumerate(LANE_ROWS):
    columns = sorted(multiplier_rows[y])
    gap = (len(columns) - per_row * LANE_MULTIPLIERS) // (per_row + 1)
    if gap < 0:
        fail(f"multiplier row {y} has {len(columns)} sites for {per_row} lanes")
    runs = []
    for j in range(per_row):
        first = gap + j * (LANE_MULTIPLIERS + gap)
        runs.append((columns[first], y, columns[first + LANE_MULTIPLIERS - 1], y))
    placement.extend(runs if index % 2 == 0 else runs[::-1])

# The multipliers are fixed to their sites, bank by bank, as a BEL attribute
# does. The static placer did not spread them inside regions one row high.
site_names = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "MULT18X18D":
        location = ctx.getBelLocation(bel)
        site_names[(location.x, location.y)] = str(bel)


def product_order(name):
    return tuple(int(number) for number in re.findall(r"\[(\d+)\]", name))


lines = []
for k, box in enumerate(placement):
    members = sorted((name for name, cell in cells.items()
                      if cell.type == "MULT18X18D" and name.startswith(f"u_pix.g_lane[{k}].")),
                     key=product_order)
    if len(members) != LANE_MULTIPLIERS:
        fail(f"lane {k} has {len(members)} multipliers, expected {LANE_MULTIPLIERS}")
    run = sorted(x for (x, y) in site_names if y == box[1] and box[0] <= x <= box[2])
    if len(run) != LANE_MULTIPLIERS:
        fail(f"the run of lane {k} {box} does not hold {LANE_MULTIPLIERS} multiplier sites")
    for name, x in zip(members, run):
        cells[name].setAttr("BEL", site_names[(x, box[1])])
    lines.append(f"lane {k}: multipliers in columns {box[0]}-{box[2]}, row {box[1]}")
print("\n".join("place_rules: " + line for line in lines))
if os.environ.get("FLOORPLAN_OUT"):
    with open(os.environ["FLOORPLAN_OUT"], "w") as report:
        report.write("\n".join(lines) + "\n")
