# Run by nextpnr-ecp5 with --pre-place, after packing.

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

# The binding's iterators lack __iter__, so they are walked by next().
def walk(container):
    iterator = iter(container)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


kept = [name for name, cell in walk(ctx.cells)
        if cell.type == "TRELLIS_FF" and any(name.startswith(PREFIX + group) for group in GROUPS)]
missing = [group for group in GROUPS if not any(name.startswith(PREFIX + group) for name in kept)]
if missing:
    raise RuntimeError("place_rules: no flip-flops of " + ", ".join(PREFIX + g for g in missing))

ctx.createRectangularRegion("rx_register_crossing", *BOX)
for name in kept:
    ctx.constrainCellToRegion(name, "rx_register_crossing")
print(f"place_rules: {len(kept)} rx request and answer flip-flops in columns {BOX[0]}-{BOX[2]}, "
      f"rows {BOX[1]}-{BOX[3]}")
