Place and route after the timing repairs (run M)
================================================

Run L placed the RTL of commit 4792eab on seeds 1 to 20 and none met every
clock (``runs/pnr_open_frames.rst``). Seeds 4, 7, 12 and 18 of commit
39ef9c0, which synthesizes run L's netlist, were placed again with the
committed flow and gave run L's figures to the digit (seed 4 pix 84.52 MHz,
seed 7 mem 130.41, seed 12 pix 93.58, seed 18 rx 139.61). Their end point
lists (``make endpoints SEED=n ENDPOINTS_ABOVE=0.95``) named the paths that
the changes below shorten.

Changes
-------

* rx trainer (``rx_train.sv``): the state is one hot, so the enables of
  ``tried_mark``, ``first_last``, ``first_sum`` and ``centre_sum`` test one
  bit. ``tried_mark`` takes one LUT where it took two to four. The search
  registers load without reset, which took the rx reset out of their
  enables.
* rx register unit (``rx_registers.sv``): the refusal of a write and the
  writes of the bit order, sense, width and measure-again are decoded a
  stage earlier into registers, in the same cycle as before.
  ``measured_pair`` and ``measured_width`` take two levels from
  ``request_index`` where they took four.
* Aligner (``rx_align.sv``): each nibble that the bit slip can select is
  compared with the code nibbles at all four offsets, and the offset picks
  the result. ``symbol_code`` is three LUT levels from the landing register
  where it was four. A yosys equivalence check (``equiv_simple`` and
  ``equiv_induct``, 5 cycles) proved the synthesized form against the old
  aligner and failed on a wrong LUT ``INIT``.
* Drift divider (``pix_drift_divider.sv``): the 40-bit ``total_o > 0``
  compare loads a register in every idle cycle and is decided in LOAD, off
  the enables of ``drift_valid``, ``drift_x`` and ``drift_y`` (10.72 ns on
  seed 4). An empty result comes one cycle later.
* Record unit (``pix_record.sv``): each lane registers its write place with
  its load, so a stage write enable is an OR of four registers, and the
  merger's head place is a one-hot register of its own (``walk_hot``), so
  the three key picks start at registers. Simulation stops if ``walk_hot``
  differs from the old select.
* Site unit (``pix_site.sv``): the row start picks its slot from a copy of
  ``rows_done[0]`` taken a cycle late, so ``read_slot`` no longer feeds
  ``idle`` and ``issuing``. Simulation stops if the late copy is used.
* Record writer (``record_writer.sv``): the record table's open writes take
  the open entry alone as their enable, the deferred writes are one-hot
  registers by entry, and the match registers load from a flag taken with
  the entry. The path that the end point lists called ``head_line_ok``
  starts at registers that abc9 renamed (``pix_state``, ``newest``,
  ``line_ok``), which a netlist tagged before abc9 showed.

The stripe writer repair of the same RTL (``runs/pix_reset_last_line.rst``)
is in the run too.

Out of context
--------------

=============================================  ======================  ======================
Check                                          Before (39ef9c0)        After
=============================================  ======================  ======================
rx core at 200 MHz, seeds 1 / 2 / 3 (MHz)      210.84 / 210.97 /       220.31 / 208.51 /
                                               204.58                  212.09
pix ``timing-keys`` at 133 MHz (MHz)           129.89 / 121.36 /       133.85 / 133.44 /
                                               127.65                  126.82
Worst key pick path, ``timing-keys`` (ns)      6.64 / 6.16 / 6.34      4.20 / 4.53 / 4.46
pix ``timing-top`` at 133 MHz (MHz)            124.10 / 131.87 /       118.57 / 130.50 /
                                               107.37                  125.50
mem core at 177 MHz, seeds passing of 1 to 8   5                       5
=============================================  ======================  ======================

The rx figures after are of the tree with the trainer, register unit and
stripe writer changes, before the aligner change, which was not timed out
of context. The pix and mem figures are of each unit's changes alone. The
worst path of ``timing-keys`` and ``timing-top`` after is a crop key RAM
output into a stage register on every seed.

Run M
-----

Run M placed the RTL of commit 3aa71e8 with the committed flow on seeds 1
to 13 side by side. The netlist (MD5 962466b9) has 37,696 LUT4, 7,497
CCU2C and 49,171 flip-flops (67,394 LUT positions, 80.6%), 1,004 LUT4 more
than run L's, most of them the aligner's offset compares. The size check
passes. Twelve seeds routed, each with no hold violation and all 40
crossings within their bounds. Seed 4 did not converge in router2 (4,039
overused wires at iteration 118, rising) and was stopped at the flow's
3,000 s of processor time.

=====  ======  ======  ======  ======  ======  ======  ======
Seed   rx      pix     plan    tx      mem     usb     Meets
=====  ======  ======  ======  ======  ======  ======  ======
1      146.26  92.25   101.99  178.95  138.37  127.65  no
2      170.36  95.27   100.58  186.22  136.37  98.70   no
3      142.78  92.58   113.65  167.98  143.20  127.40  no
5      151.75  105.97  105.23  192.60  152.84  112.07  yes
6      152.14  93.52   99.28   166.56  144.20  103.70  no
7      172.47  102.48  108.00  185.46  128.22  111.52  no
8      148.39  107.00  100.79  166.20  144.78  109.85  no
9      151.06  103.20  101.66  182.38  148.54  125.42  yes
10     153.80  94.22   101.30  164.64  134.39  112.17  no
11     146.37  103.17  105.45  181.23  140.04  113.95  no
12     152.28  98.56   99.99   191.79  143.41  122.87  no
13     165.65  100.90  106.71  167.70  143.84  116.44  yes
=====  ======  ======  ======  ======  ======  ======  ======

Targets are rx 150, pix 100, plan 90, tx 150, mem 133.3 and usb 100 MHz.
Three seeds of twelve meet every clock, against none of thirteen routed
on run L. The trainer, key stage and record writer paths of run L are no
longer the worst path of any seed. The misses are now routes of 8 to 10 ns
inside the record unit (``merge_read`` into the stream buffer on seed 1,
the frame drop into the row push on seed 2, the frame start into the merge
match on seed 3, the merge match into the step feed on seeds 6 and 10),
the rx trainer's edge check into ``first_sum`` (seed 3) and the rx register
unit's landing offset into its status (seeds 6 and 10), the record writer's
close into ``force_old`` (mem, seed 7) and a bridge read into its response
word (usb, seed 2). These are worst paths per clock from ``report.json``.
The end point lists of seeds 1 and 6 (``make endpoints SEED=n
ENDPOINTS_ABOVE=0.97``) show the pix misses spread over a few record unit
structures, with register names that synthesis took from nearby nets::

    pix   10.000 ns  worst  10.84 ns  15 of 31397 end points failing     (seed 1)
           4   10.84 ns  u_pix.u_record.merge_read  ->  u_pix.u_record.stream_buffer.0.7
           2   10.40 ns  u_pix.u_record.frame_start_q  ->  u_pix.u_record.receive_merge_match
           3    9.98 ns  u_pix.u_record.receive_merge_match  ->  u_pix.u_record.head_valid_q
    rx     6.667 ns  worst   6.84 ns  2 of 9187 end points failing       (seed 1)
           1    6.84 ns  u_rx.u_core.g_pair[].u_train.at_end  ->  u_rx.u_core.g_pair[].u_align.hold
    pix   10.000 ns  worst  10.69 ns  23 of 31397 end points failing     (seed 6)
          14   10.69 ns  u_pix.u_record.receive_merge_match  ->  u_pix.u_record.step_feed
           8   10.59 ns  u_pix.u_record.receive_merge_match  ->  u_pix.u_record.walk_next
           4   10.10 ns  u_pix.g_crop[].u_tap.read_pixels  ->  u_pix.u_record.merge_queue.0.13

The ``walk_next`` end points are the new ``walk_hot`` register, so the
merger's state now reaches it across the record unit. The next run needs a
netlist with the register names kept, as the record writer's was, to find
which registers these are.

Seed 5 is the committed seed (``SEED`` in ``syn/flow.mk``), with the
largest pix margin of the three (5.97%); its rx margin is 1.2%. Its I/O
budgets are in ``io_timing.rst``, its unit extents in ``floorplan.rst``
and its crossing paths in ``clocks.rst`` (Results), and
``runs/placement.png`` shows it. The release's ``pnr-seeds`` item runs
seed 5 and seeds 1 to 4, and none of seeds 1 to 4 meets every clock here,
so the item fails its rule that one of the others must.
