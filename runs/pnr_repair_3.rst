Runs Z and Z2, run Y's misses cut and the pixel copies tried
============================================================

Run Z places and routes commit 336af16, run Y's RTL with the three misses of
its seeds 1 and 2 cut at their causes: a fabric slice between the bridge's
response block RAM and the FT601 pin selects (f07791e), a landing register
for the rx register request (77af0ea), and a copy of pixel, offset and
subtraction per multiplier group in every pixel lane (336af16). The flow is
the committed one with ``PNR_TIMEOUT`` at 3,000 s, four seeds side by side.
The netlist has 35,457 LUT4, 7,221 CCU2C and 47,321 flip-flops, and the
size check passes. The 42 short cases pass on it, and ``make netlist-sim``
runs ``ci_basic`` (49 checks, 287 s) and ``ci_band_basic`` (60 checks, 391
s) to PASS on its netlist.

Run Z closed no seed. Seeds 1 and 3 did not route in 3,000 s (1,730 and
1,994 overused wires at router iterations 32 and 49). Seeds 2 and 4 routed
and missed rx and mem:

* rx, both seeds: the placer kept the new landing register and the decode
  register beside the bridge, so the route across the device now ended at
  the pair strobe LUTs (``incoming_write`` at (105,49) to (20,49), 6.67 ns
  of routing on seed 2, 135.80 MHz). A single hop across the device does not
  fit an rx cycle with or without logic at its end.
* mem, seed 2: the one mem reset copy of ``fyne_top`` sat at (123,48), by
  the bridge's register crossing, and reached the mem core's reset chain at
  (25,16) through 7.09 ns of routing (128.63 MHz).
* mem, seed 4: the record writer's ``free_entry`` logic, four LUT levels
  with 6.52 ns of routing (130.99 MHz).

For run Z2 the landing registers of the rx request (31 flip-flops) are kept
by a pre-place script, ``syn/place_rules.py``, in columns 56 to 68 and rows
28 to 52, so each half of the crossing ends at a flip-flop, and the landing
register takes rx_rst as a plain copy beside the request. The mem reset gets
a third register of its own for the bridge, released a cycle after the
core's. Because run Z's two unrouted seeds came after the pixel copies added
576 flip-flops and 168 carry cells in the multiplier rows, run Z2 placed two
netlists side by side, eight runs at once: Z2a with the pixel copies and Z2b
with the lane of run Y.

=====  ======  ======  ======  ======  ===========  ======  ======  ======  ======
Clock  Target  Z s2    Z s4    Z2a s1  Z2a s4       Z2b s1  Z2b s2  Z2b s3  Z2b s4
=====  ======  ======  ======  ======  ===========  ======  ======  ======  ======
rx     150.0   135.80  149.45  166.36  158.10       173.49  173.22  123.78  171.70
pix    100.0   107.58  103.66  97.37   110.94       102.97  113.30  105.63  103.53
plan   90.0    111.30  107.96  101.88  101.56       105.53  113.38  113.70  106.34
tx     150.0   199.20  181.23  137.89  156.27       206.23  203.54  181.52  184.54
mem    133.3   128.63  130.99  143.62  144.57       139.61  123.66  134.57  133.14
usb    100.0   118.92  114.81  117.91  117.94       137.12  134.55  115.45  124.07
=====  ======  ======  ======  ======  ===========  ======  ======  ======  ======

Z2a seed 4 and Z2b seed 1 meet every clock with no hold violation and pass
the routed crossing check (38 crossings). Z2a seeds 2 and 3 did not route
(seed 2 stopped by hand at iteration 87 with 5,251 overused wires and
rising). Every Z2b seed routed, in 1,614 s or less. So the pixel copies cost
routability: four of the eight runs with them did not route, none of the
four without them.

The misses of Z2b, from the critical path reports:

* Seed 3, rx 8.08 ns: rx_rst from its synchronizer at (118,77) into the
  reset input of the bridge's rx answer register at (42,37), 7.40 ns of
  routing. The payload registers of the register crossing (request, tag,
  answer) need no reset, since each is read only behind its valid flag or
  answer level, so they now take none.
* Seed 2, mem 8.09 ns: the record staging FIFO's read pointer through its
  LUT RAM into the writer's word decode, 6.97 ns of routing.
* Seed 4, mem 7.51 ns: the record queue's read pointer into its LUT RAM
  read address, 5.86 ns of routing, 0.19 MHz short.

Run Z3 places both netlists again with the payload registers of the register
crossing (``regbus_cdc``: request, tag and answer) taken off the domain
resets: Z3 with the pixel copies, Z3b without.

=====  ======  ======  ======  ==========  ======  ======  ==========  ==========
Clock  Target  Z3 s1   Z3 s2   Z3 s3, s4   Z3b s1  Z3b s2  Z3b s3      Z3b s4
=====  ======  ======  ======  ==========  ======  ======  ==========  ==========
rx     150.0   160.41  152.51  s4: 150.65  141.14  172.03  178.57      not routed
pix    100.0   79.69   107.52  s4: 89.55   93.60   109.69  85.80
plan   90.0    112.59  112.80  s4: 110.41  104.04  117.43  109.04
tx     150.0   180.64  179.63  s4: 181.69  182.88  199.40  173.04
mem    133.3   116.66  144.53  s4: 139.61  155.79  137.85  139.16
usb    100.0   117.32  122.99  s4: 114.68  114.86  124.80  132.75
=====  ======  ======  ======  ==========  ======  ======  ==========  ==========

Z3 seed 3 was stopped by hand at router iteration 42 with 1,134 overused
wires and rising, and Z3b seed 4 ran out of its 3,000 s with 1,474. Seed 2
meets every clock with no hold violation and passes the crossing check in
both netlists, and no other seed does. We keep the lane without the copies
(Z3b), whose runs route more often, and commit seed 2, so ``SEED`` is now
2. ``make bit`` packs it to 1,682,767 bytes, ``runs/placement.png`` shows
it, and ``make io-timing`` on it meets the sensor, move-link and SDRAM
budgets with the FT601 budget open on the ``usb_clk`` insertion. The rx
request's landing registers were placed at columns 61 to 68, rows 28 to 31,
and no rx path through them is among the worst of any routed seed of Z2 or
Z3.

The pix misses of Z3b, from the critical path reports:

* Seed 3, pix 11.65 ns: the site unit's ``result_busy`` through the record
  unit's ``close_now`` into the frame token register, seven LUT levels with
  10.00 ns of routing, ``close_now`` alone 3.98 ns to its loads.
* Seed 4 of Z3, pix 11.17 ns: ``record_rst`` at (112,80) into the reset of
  the record unit's crop read pointer at (28,87), 10.48 ns of routing.
* Seed 1, rx 7.09 ns: the rx register unit's access pipeline, placed by the
  bridge at (107,30), into the clear of its answer register at (26,33),
  6.22 ns of routing. The answer's way back across the device has no
  middle register yet.
* Seed 1, pix 10.68 ns: lane 5's accumulator ``read_chosen`` flag, 9.01 ns
  of routing to its loads.

These are listed in the known issues and not yet fixed. The image therefore
closes on one seed of four, not the two that a release needs. Not run on
these netlists: the full-size testbench and coverage (they run in ``make
release``).
