# Places the pairs along the left edge and the register request and answer
# at the right, as in the whole image, where the register bus enters next
# to the bridge on the far side of the device.
ctx.createRectangularRegion("pins", 2, 10, 34, 70)
ctx.createRectangularRegion("bus", 96, 30, 104, 40)

counts = {"pins": 0, "bus": 0}
for name, cell in ctx.cells:
    if name.startswith("g_pair["):
        region = "pins"
    elif name.startswith(("u_registers.incoming", "u_registers.rsp")):
        region = "bus"
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

# A renamed netlist would otherwise be placed without the floorplan.
if min(counts.values()) == 0:
    raise SystemExit(f"rx_floor: no cells matched for a region: {counts}")
print(f"rx_floor: {counts['pins']} cells at the pins, {counts['bus']} at the bus")
