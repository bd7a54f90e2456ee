Place and route after the open-frame grant fix
==============================================

The table grant was withdrawn for a while when frame 0 started open after
configuration or a pix reset. ``closed_frame`` resets to 0 and keeps its
value after its frame's end token has entered the crossing, and the match
of end tokens against it was not qualified by ``closed_waiting``. The end
token of an open frame 0 therefore moved the mark, and ``mark_reached`` stayed
low until ``lists_done`` counted that frame's TABLES_OPEN list. The fix
(commit 4792eab) qualifies the match with ``closed_waiting``.

Case
----

``ci_tables_open_frames`` was written from the interface and the detector
note, and was run on both RTL versions (``make tb``, one at a time beside
the layout runs).

===========================  =========================================  ================
Case                         RTL of commit b708469                      RTL of 4792eab
===========================  =========================================  ================
``ci_tables_open_frames``    FAIL, 4 of 66 checks: TABLES 0x1 and       PASS, 66 checks
                             refused THRESHOLD writes 1.9 to 3.6 us
                             after the last pixel of frame 0 and of
                             frame 2 (the first after the pix reset)
===========================  =========================================  ================

On the old RTL two reads of frame 0's poll answered ``TABLES`` 1, at 1.92
and 3.10 us after the last pixel, and two threshold writes were refused
with bit 0, at 2.38 and 3.55 us. Frame 2, the first after the pix reset,
gave the same at 2.07 and 3.14 us and at 2.52 and 3.60 us. Frames 1 and 3
passed, because their number differs from the kept one. Each run took
149 s.

The pix unit testbench passes on the fixed RTL (``make -C tb/unit/pix
test``, 26 cases).

Run L
-----

Run L placed the RTL of commit 4792eab with the committed flow
(``syn/flow.mk``, static placer, router2, ``syn/place_rules.py``). The
netlist (MD5 437fd6e6) has 36,692 LUT4, 7,497 CCU2C and 48,992 flip-flops
(66,390 LUT positions), 29 LUT4 more and one CCU2C less than run K's for
one more input on the grant's token match. Seeds 1 to 12 and 18 ran side by
side, then seeds 13 to 17, 19 and 20. Seeds 2, 5, 9, 10 and 11 did not
converge in router2 (5,954 to 8,453 overused wires at iterations 46 to 66)
and were stopped at the flow's 3,000 s of processor time. Every routed seed
has no hold violation and all 40 crossings within their bounds (seed 18:
``lists_done`` 1.53 of 10.00 ns, skew 0.74, ``old_lists_due`` 1.19 of
10.00 ns).

=====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Clock  Target  Seed 1  Seed 3  Seed 4  Seed 6  Seed 7  Seed 8  Seed 12 Seed 18
=====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rx     150.0   123.09  155.76  142.61  137.44  143.64  142.25  161.52  139.61
pix    100.0   100.84  98.11   84.52   92.58   81.87   108.26  93.58   108.90
plan   90.0    99.26   99.50   88.79   104.45  117.26  107.93  101.33  103.76
tx     150.0   169.32  169.98  166.89  137.14  178.48  190.11  168.12  204.12
mem    133.3   156.62  141.32  139.90  129.58  130.41  149.25  148.41  139.76
usb    100.0   112.02  126.31  127.29  117.47  122.94  120.57  117.22  124.36
=====  ======  ======  ======  ======  ======  ======  ======  ======  =======

=====  ======  =======  =======  =======  =======  =======
Clock  Target  Seed 13  Seed 14  Seed 16  Seed 17  Seed 20
=====  ======  =======  =======  =======  =======  =======
rx     150.0   144.97   118.06   139.68   151.77   159.46
pix    100.0   95.86    92.03    83.49    81.74    90.87
plan   90.0    102.60   98.72    98.75    109.16   102.63
tx     150.0   174.19   169.58   173.82   161.39   182.12
mem    133.3   147.71   132.52   125.57   149.30   137.80
usb    100.0   125.64   122.09   112.42   122.99   127.39
=====  ======  =======  =======  =======  =======  =======

Seeds 15 and 19 of the second group did not converge either (seed 15 still
had 68 to 877 overused wires up to iteration 375, seed 19 4,924 at iteration 59)
and were stopped at the same limit. For seeds 13 to 20 the worst path of
each clock was read from ``report.json`` and no end point list was made.
They show the same structures (rx: ``state`` into ``tried_mark``,
``first_last`` or ``first_sum`` on seeds 13, 16, 17 and 20; pix: the key
stage write or the crop key RAM into the key stage on 13, 14 and 17, a
lane's kernel RAM on 16, the record unit's row frames on 20; mem:
``head_line_ok`` on 13, 16 and 20).

No seed of run L meets every clock. The failing end points
(``make endpoints SEED=n ENDPOINTS_ABOVE=1.0``) are the same few structures
on every seed, none in the changed grant logic:

* rx: a pair trainer's ``state`` into the enables of ``tried_mark``,
  ``first_last`` and ``first_sum`` (seeds 1, 4, 7 and 18, up to 8.12 ns
  against 6.67), the rx register unit's request into ``measured_pair`` and
  ``measured_width`` (seed 8, 7.03 ns) and into ``order_found`` (seed 1).
  On seed 18 the path into ``tried_mark`` spends 3.15 ns of its 7.16 on the
  last route, into the clock enable of a register without reset::

    rx     6.667 ns  worst   7.16 ns  4 of 9024 end points failing, 27 above 90%
           1    7.16 ns  u_rx.u_core.g_pair[].u_train.state  ->  u_rx.u_core.g_pair[].u_train.tried_mark
           2    7.14 ns  u_rx.u_core.landed  ->  u_rx.u_core.g_pair[].u_align.symbol_code

* pix: the record unit's key stage write into ``head_key``, ``third_key``
  and ``follower_key`` (seeds 4, 6, 7 and 12, up to 12.21 ns against 10.00),
  the same path that was at the period on run K's seed 18, and the site
  unit's ``read_slot`` into its issue state (seed 12, 10.69 ns).
* mem: the record writer's ``head_line_ok`` into its line counts and
  compares (seeds 6 and 7, up to 7.72 ns against 7.50).

These are timing structures of the rx trainer, the record unit and the
record writer, which the grant fix did not touch. Run K closed one seed of
19 on the same structures. The next run needs them shortened in the RTL
rather than more seeds, and that is outside the grant fix, so it was not
done here (``known_issues.rst``, Timing).

``runs/placement.png`` shows seed 18 of run L, the committed seed, which
misses rx. Its I/O budgets are in ``io_timing.rst``, its unit extents in
``floorplan.rst`` and its crossing paths in ``clocks.rst`` (Results).
