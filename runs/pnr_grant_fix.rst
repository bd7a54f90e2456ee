Place and route after the table grant fix
==========================================

The table grant could be given before a closed frame's list, or never, after
a plan or pix reset. The pix side learned of a plan reset only from a fall of
``lists_done`` and then rebased its counts on the frames still in progress.
End tokens that waited in the token queue or as owed tokens through the reset
reached the planner after it, and their ABORTED lists were counted a second
time, so a closed frame was granted before its list. Where ``lists_done`` did
not fall (0 before and after), nothing was rebased and the grant waited for
lists that the reset had lost. After a pix reset the same rebase counted the
lists that the planner still made for tokens from before it.

The fix (commit f725be9) counts on both sides from the point where the
pix-to-plan crossing restarts. ``pix_top`` keeps the number of the last frame
that started closed, waits for its end token to enter the crossing and then
for ``lists_done`` to reach the count of end tokens sent up to it. That count
restarts while the crossing's write side sees the plan reset, and the same
flag freezes the pix copy of ``lists_done``. Queued and owed tokens are no
longer cleared by a plan reset. The planner counts in ``lists_done`` only the
lists of tokens taken since the crossing last restarted, and the new level
``old_lists_due`` holds the grant after a pix reset until the lists owed for
older tokens have ended (``detector.rst``, Tables, and ``planner.rst``).

Cases
-----

The three top-level cases were written from the interface and the
specification, and were run on both RTL versions (``make tb``, three at a
time beside the layout runs).

================================  ==========================================  ==================
Case                              RTL of commit 74490f5                       RTL of f725be9
================================  ==========================================  ==================
``ci_tables_plan_reset_early``    FAIL, 26 checks: frames 23 to 26 granted    PASS, 211 checks
                                  0.4 us after the request, ``LISTS`` 3 and
                                  ``LAST_LIST`` frame 22 while frame 23's
                                  list is the fourth after the reset, OK
                                  lists without the removed atom
``ci_tables_plan_reset_lost``     FAIL, 1 check: ``TABLES`` still 1 50 us     PASS, 44 checks
                                  after frame 2's list header, and 2 ms
                                  after it with ``+grant_slack_us=2000``
``ci_tables_pix_reset``           FAIL, 20 checks: frame 10 granted 0.4 us    PASS, 118 checks
                                  after its request while frame 3's list
                                  from before the reset is planned
================================  ==========================================  ==================

The pix unit testbench's new case ``grant_plan_reset`` fails with the wait
for the closed frame's end token removed from the grant, and with the
restart of the count at a plan reset removed. The plan unit testbench's new
check of ``lists_done`` fails with the old lists counted at ``up_reset``
(``resets`` scenario: ``lists_done 1`` against no token since the restart).

Run K
-----

Run K placed the RTL of commit f725be9 with the committed flow
(``syn/flow.mk``, static placer, router2, ``syn/place_rules.py``), with no
allow-fail option. The netlist (MD5 5383d757) has 36,663 LUT4, 7,498 CCU2C,
1,597 LUT RAM cells and 48,992 flip-flops (66,363 LUT positions, 79.3%), 60
LUT4 and 30 flip-flops more than run D3's. Seeds 1 to 10 ran side by side,
then seeds 11 to 19. Seeds 11, 14 and 17 did not converge in router2
(3,300 to 4,400 overused wires at iterations 44 to 76) and were stopped at
the flow's 3,000 s of processor time. Every routed seed has no hold
violation and all 40 crossings within their bounds.

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Clock  Target  Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6  Seed 7  Seed 8  Seed 9
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
rx     150.0   138.87  146.09  149.45  138.89  152.09  121.36  146.78  161.42  141.30
pix    100.0   99.14   100.98  102.50  101.29  92.65   102.52  96.32   97.50   103.92
plan   90.0    99.76   111.42  93.88   98.70   96.17   98.78   88.53   96.91   91.43
tx     150.0   152.28  183.72  201.13  167.56  185.01  160.85  183.35  190.01  150.11
mem    133.3   150.15  144.47  121.80  155.50  135.08  130.84  136.28  144.65  131.35
usb    100.0   108.08  120.03  122.87  118.95  109.84  109.79  104.22  120.37  121.07
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

=====  ======  =======  =======  =======  =======  =======  =======  =======
Clock  Target  Seed 10  Seed 12  Seed 13  Seed 15  Seed 16  Seed 18  Seed 19
=====  ======  =======  =======  =======  =======  =======  =======  =======
rx     150.0   154.04   131.60   131.67   142.17   141.04   150.94   107.33
pix    100.0   97.48    69.12    93.37    80.70    98.37    100.01   100.58
plan   90.0    104.12   98.15    103.28   93.74    108.20   105.25   102.34
tx     150.0   157.53   171.79   186.01   184.74   182.82   183.25   177.12
mem    133.3   140.02   139.55   142.78   141.06   142.01   136.61   132.01
usb    100.0   105.30   127.55   129.05   121.80   120.89   116.47   106.03
=====  ======  =======  =======  =======  =======  =======  =======  =======

Seed 18 meets every clock and is the committed seed (``SEED ?= 18``), pix by
0.01%, rx by 0.6%, mem by 2.5%, plan 16.9%, tx 22.2% and usb 16.5%. It
routed in 2,085 s (2,316 s of processor time). Its crossing paths are in
``clocks.rst`` (Results), its I/O budgets in ``io_timing.rst``, and
``runs/placement.png`` shows it. From its summary and ``make endpoints
SEED=18 ENDPOINTS_ABOVE=0.9``::

  pix            100.00   100.01   PASS
  rx             150.01   150.94   PASS
  mem            133.33   136.61   PASS
  hold violations: 0
  lists_done                gray          16    2.28   10.00   1.34      -  PASS   plan -> pix
  old_lists_due             single         1    1.49   10.00      -      -  PASS   plan -> pix
  crossings: 40 listed, 0 unlisted paths, 0 stale, 0 over bound
  pix   10.000 ns  worst  10.00 ns  0 of 31387 end points failing, 6 above 90%
         2   10.00 ns  u_pix.u_record.stage_write  ->  u_pix.u_record.head_key
  rx     6.667 ns  worst   6.62 ns  0 of 9024 end points failing, 20 above 90%
         3    6.62 ns  u_rx.u_core.g_pair[].u_train.state  ->  u_rx.u_core.g_pair[].u_train.tried_mark
  mem    7.500 ns  worst   7.32 ns  0 of 4275 end points failing, 13 above 90%
         1    7.32 ns  u_mem.u_core.u_writer.head_line_ok  ->  u_mem.u_core.u_writer.close_pre

The ``lists_done`` crossing and the new ``old_lists_due`` stay far inside
their bounds. The worst pix path, at the period, is the record unit's stage
write into its head key, which the change did not touch.

Seed 10, the committed seed of run D3, now misses pix. The misses of the
other seeds are single long routes, none in the changed grant logic, and
most of them in logic that earlier runs showed as well
(``make endpoints SEED=n``):

* rx: a pair trainer's ``state`` into ``tried_mark`` or ``first_last``
  (seeds 1, 2, 4 and 7, up to 7.20 ns against 6.67), the rx control reset
  into the register file, the trainers and the packet units (seeds 1, 3
  and 6, on seed 6 8.24 ns into 149 end points), a pair's header into the
  line controller's ``piece_same`` (seeds 7 and 9),
* pix: the record unit's ``row_skip`` into ``side_entry``, ``head_frame``
  into ``owed_lost`` and ``drop_frame`` into ``row_push_match`` (seeds 10,
  8 and 1, 10.09 to 10.26 ns), a lane's kernel RAM into ``s2_weights`` and
  a crop key RAM into the record unit's stage (seeds 5 and 7), the record
  unit's receive end into the site unit's threshold address (seed 7), and
  on seed 10 the pix control reset into the frame result registers, 9.40
  ns on one net,
* plan: the merge's CRC register (seed 7, 11.29 ns against 11.11),
* mem: the record writer's ``head_line_ok`` into its compares and sequence
  numbers (seeds 3 and 6, up to 8.21 ns against 7.50) and its reset into
  ``scan_addr`` (seed 9).

None was cut, because the change was to fix the grant and nothing else.

Units alone
~~~~~~~~~~~

* ``plan_top`` (``make -C tb/unit/plan timing-top``, clk 120 MHz, tx_clk
  200 MHz): clk 140.35 and 141.06 MHz, tx_clk 225.48 and 225.43 MHz on seeds
  1 and 2.
* ``pix_top`` (``make -C tb/unit/pix timing-top``, 133 MHz): 131.48, 121.14
  and 120.89 MHz on seeds 1 to 3, missing as before the fix (121.61, 130.09
  and 126.36 MHz in run D3's units alone). The worst paths start at a crop
  tap's key RAM into the record unit's key stage (seeds 1 and 2) and at the
  frame state through the frame start into the site unit's enables (seed 3,
  seven LUTs with 6.62 ns of routing), not in the grant logic.
* The unit testbenches pass on this RTL: ``make -C tb/unit/pix all`` (the
  test cases, the crop cases and the proofs) and ``make -C tb/unit/plan
  test`` (lint, engine, eight scenarios, four-state, target proof).

What went unchecked
~~~~~~~~~~~~~~~~~~~

The grant logic was not timed alone apart from ``pix_top``. The new
``flush_abort`` path of the scheduler, a frame still open when ``up_reset``
comes while the scheduler is busy with one of its rows, is reasoned about
but no case was seen to take it. Line coverage counts its line whenever the
branch before it is not taken, so it does not show whether a case set the
mark.
