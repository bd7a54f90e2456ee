# Run by nextpnr-ecp5 with --pre-place, after packing.

# RX REGISTER REQUEST
# The rx register request crosses the device from the bridge at the right
# edge to the register unit at the left edge, which is more routing than an
# rx cycle holds. Its landing registers are kept in the middle columns, so
# each half of the route ends at a flip-flop.
REQUEST_PREFIX = "u_rx.u_core.u_registers.landed_"
REQUEST_GROUPS = ("valid", "reset", "write", "offset", "data")
REQUEST_BOX = (56, 28, 68, 52)    # x0, y0, x1, y1

# The binding's iterators lack __iter__, so they are walked by next().
def walk(container):
    iterator = iter(container)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


request = [name for name, cell in walk(ctx.cells)
           if name.startswith(REQUEST_PREFIX) and cell.type == "TRELLIS_FF"]
missing = [group for group in REQUEST_GROUPS
           if not any(name.startswith(REQUEST_PREFIX + group) for name in request)]
if missing:
    raise RuntimeError("place_rules: no flip-flops of " + ", ".join(REQUEST_PREFIX + g for g in missing))

ctx.createRectangularRegion("rx_request", *REQUEST_BOX)
for name in request:
    ctx.constrainCellToRegion(name, "rx_request")
print(f"place_rules: {len(request)} rx request flip-flops in columns {REQUEST_BOX[0]}-{REQUEST_BOX[2]}, "
      f"rows {REQUEST_BOX[1]}-{REQUEST_BOX[3]}")
