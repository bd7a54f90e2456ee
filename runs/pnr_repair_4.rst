Runs AA and AB, the misses of run Z3 cut
========================================

Run AA places and routes commit 05fcb3b, which cuts the three misses that
run Z3 left (``runs/pnr_repair_3.rst``) at their causes:

* the rx register answer lands once more in the middle columns on its way
  back to the bridge, kept there by ``syn/place_rules.py`` like the request
  (commit 3166b6e),
* the drift divider's ``busy`` is a register, and the frame token's fields
  are registered for each kind with the kind chosen after the registers, so
  ``close_now`` no longer reaches every field of the token,
* the read side of each lane's crop FIFO takes that lane's reset instead of
  the record unit's.

The flow is the committed one, ``PNR_TIMEOUT`` at 3,000 s, four seeds side
by side. The netlist has 35,483 LUT4, 7,052 CCU2C, 1,597 LUT RAM cells and
46,826 flip-flops. The 42 short cases and the pix and rx unit benches pass
on its RTL.

=====  ======  ======  ======  ======  ==========
Clock  Target  AA s1   AA s2   AA s3   AA s4
=====  ======  ======  ======  ======  ==========
rx     150.0   168.29  159.08  174.98  not routed
pix    100.0   97.15   88.79   84.84
plan   90.0    105.23  112.68  115.57
tx     150.0   202.55  180.47  172.03
mem    133.3   143.78  151.98  134.26
usb    100.0   116.02  111.23  130.96
=====  ======  ======  ======  ======  ==========

Seeds 1 to 3 routed in 888 to 953 s with no hold violation and every
crossing within its bound. rx now meets on every routed seed, and the rx
register paths are no longer among the worst. mem, plan, tx and usb meet
too. pix misses on all three, each on a path that no earlier run had shown,
and ``make endpoints`` lists every failing end point:

* Seed 1, one end point, 10.56 ns: lane 6's crop tap, from its write
  pointer through the free-space subtraction (a carry chain) into the
  write enable of the pixel block RAM 19 columns away, 5.56 ns of routing on
  the last net.
* Seed 2, 31 end points, up to 11.26 ns: ``frame_state`` into
  ``abort_now`` and on into the site unit and the frame controller's
  registers. The packer had put the ``abort_now`` LUT with the control
  chain's stage 0, whose only input it is, at lane 0 (67,66), 40 columns
  from the frame controller that also uses it.
* Seed 3, 38 end points, up to 11.79 ns: ``merge_frame`` of the record
  unit's merger, placed at (111,60) with the frame compares of the record
  side, into the merger's step registers at the left edge (8.36 ns of
  routing on one net), and ``ended`` the same way.

Run AB places and routes the same RTL with these three cut:

* The crop tap checks the free space a cycle ahead for a cycle with and one
  without a write, and that cycle's write picks the result, so the block RAM
  enables are one LUT level after registers.
* The frame start and the flush enter the control chain's stage 0 through
  LUTs of their own, so the decision LUTs stay with the frame controller.
* The merger's step stage takes ``merge_frame[1:0]`` and ``ended`` from
  copies of its own, each through a LUT so that yosys keeps it apart.

The unit benches give the same token traces and crop streams as before on
every case with seeds 1 to 4, and induction proofs show the room check and
the copies equal to what they replace (``room-proof``, ``step-proof``, each
with a planted twin that fails).

=====  ======  ======  ======  ======  ======
Clock  Target  AB s1   AB s2   AB s3   AB s4
=====  ======  ======  ======  ======  ======
rx     150.0   157.33  165.92  138.33  178.60
pix    100.0   110.14  74.60   91.44   97.55
plan   90.0    95.10   109.22  113.66  113.08
tx     150.0   160.75  187.41  194.82  193.80
mem    133.3   133.19  130.28  128.07  139.43
usb    100.0   131.98  125.23  121.30  109.22
=====  ======  ======  ======  ======  ======

None of the three paths of run AA is among the failing end points of any
routed seed of AB, and pix meets on seed 1. Each seed then misses on a few
end points of its own:

* Seed 1, mem, 3 end points, 7.51 ns against 7.50: the host command's
  level synchronizer, placed by the bridge at (124,6), into the host
  engine's ``next_addr`` at (50,8), 6.82 ns of routing.
* Seed 3, rx, 22 end points, 7.23 ns: stripe ``k``'s group reset, placed
  with the pair logic at the pins, into the write side of that stripe's
  FIFO. pix, 6 end points, 10.94 ns: lane input ring read pointer through
  the head flags into the lane's input control. mem, 7 end points, 7.81 ns:
  the record writer's ``pix_flushing`` into ``newest_page`` and
  ``free_entry``.
* Seed 4, pix, 4 end points, 10.25 ns: the record unit's ``out_lane``
  selecting the 72 pixel bits of one of eight crop taps into the merger
  queue.
* Seed 2 needed 144 router iterations (2,213 s). Its worst pix path is lane
  3's accumulator ``read_chosen``, 11.67 ns of routing for a hop of six
  columns, a detour round congestion, as on seed 1 of run Z3b.

Run AC places and routes commit 324141b, which adds to run AB's RTL:

* each crop tap holds its pixel output at zero unless the record unit
  selects its lane a cycle ahead, and the record unit ORs the eight lanes,
* the stripe writer and the write side of its FIFO take a reset register of
  their own behind their group's,
* the host engine registers the synchronized command level once more.

The netlist has 35,350 LUT4, 7,142 CCU2C, 1,597 LUT RAM cells and 46,800
flip-flops. The unit benches of rx, pix and mem and the 42 short cases pass
on it.

=====  ======  ======  ===========  ======  ===========
Clock  Target  AC s1   AC s2        AC s3   AC s4
=====  ======  ======  ===========  ======  ===========
rx     150.0   154.85  not routed   172.95  not routed
pix    100.0   110.91               101.12
plan   90.0    105.23               119.45
tx     150.0   185.63               176.96
mem    133.3   128.14               135.89
usb    100.0   108.20               120.76
=====  ======  ======  ===========  ======  ===========

Seed 3 meets every clock with no hold violation and passes the routed
crossing check (38 crossings, 2,674 paths, none over its bound), so it is
the committed seed (``SEED`` is 3 from commit 68d0821). Seed 1 routed in
855 s and misses only mem, on 7 end points of the record writer: the
registered ``pix_flush`` through ``close_pre`` logic into ``newest_page``,
``next_seq`` and ``next_slot``, 7.80 ns with 7.05 ns of routing across 33
columns (the same cause as seed 3 of run AB). Seed 2 was stopped by hand at
router iteration 93 with 1,989 overused wires and rising. Seed 4 reached
117 overused wires at iteration 79 and then rose again, and was stopped by
its 3,000 s limit at iteration 124 with 605.

``make release`` on a fresh clone of commit 68d0821 synthesized the same
netlist (MD5 189a672c) and placed and routed every seed again with the
same outcome (``runs/release_1_1.rst``). ``make bit`` packs seed 3,
``runs/placement.png`` shows it and ``doc/io_timing_tables.rst`` comes
from it.

Across AA, AB and AC no path that was cut failed again, but each run placed
the image anew and brought other paths of the same kind: single routes of 5
to 12 ns across a device whose LUTs are 77% used, into logic or a wide
fan-out. Of the twelve seeds of these three runs nine routed and one closed,
so the image still closes on one seed of four. Not fixed: the record
writer's ``pix_flush`` fan-out (AB s3, AC s1), the lane input ring's head
flags (AB s3) and the accumulator ``read_chosen`` fan-out (Z3b s1, AB s2).
