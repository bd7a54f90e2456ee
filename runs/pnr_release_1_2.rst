Release 1.2 closure runs
========================

These runs follow the routing demand record of release 1.1
(``runs/census_release_1_1.rst``). Its main finding is that the overuse of
the two seeds that never routed sits around multiplier row 58, where the
free placement used all 52 multiplier sites, and that the pix lanes drive
90% of it. Six of the eight lanes had their twelve multipliers strung over
60 to 110 columns, and their operand and product buses were 17 to 19% of
the wire length. Every run below uses the committed flow (``--placer
static``, router2, ``PNR_TIMEOUT`` 3,000 s, four seeds side by side) and
changes only what the text says.

The first netlist (run R1 on) adds two RTL changes to release 1.1: the
record writer's frame open takes a flush register of its own (the cause of
seed 1's mem miss on run AC), and the rx trainer keeps its two tap
comparisons as nets of their own. It has 35,395 LUT4, 7,142 CCU2C and
46,801 flip-flops.

Lane boxes (runs R0 and R1)
---------------------------

Run R0 kept the netlist of release 1.1 and gave each lane, with its crop tap
and table chain stage, a box of about 30 columns by 24 rows around a run of
twelve multiplier sites on rows 34 and 58, four lanes a row. The lane cells
filled 50 to 57% of their boxes. Run R1 added a box for the frame
controller, site unit and record unit across the middle of the lanes (58%
filled) and one for the record writer, arbiter and SDRAM controller under
the middle of the SDRAM pins (51%), on the new netlist.

=====================================  ============  ==============  ============
Figure                                 Run AC        R0              R1
=====================================  ============  ==============  ============
HPWL after first legalisation          477k to 499k  431k to 453k    476k to 479k
static placer iterations               about 615     1,110 to 1,390  not read
LUT overlap before strict legalising   10%           15 to 16%       18.6%
router overuse at iteration 7, seed 2  4,519         not reached     17,909
=====================================  ============  ==============  ============

The boxes shortened the lanes' nets, but the static placer could not spread
the boxed cells. Its LUT overlap stayed at 15 to 19%, and the strict
legalisation that follows ran for more than 15 minutes on seven of the
eight seeds before we stopped them. The one seed that got through (R1 seed
2) started routing with four times the overuse of run AC, because every lane
packed its logic around its multiplier run. Boxes of whole lanes were
dropped.

Multiplier runs (runs R2 and R3)
--------------------------------

Run R2 placed only the multipliers: each lane's twelve took a run of twelve
sites, with three lanes on rows 34 and 58 and two on row 10, so that no
multiplier row is more than 69% used, and the rest of each lane was left
free. Each run was a region one row high. The static placer did not spread
the multipliers inside them (multiplier overlap stayed at 29% after 2,100
iterations, against none on run AC), so R2 was stopped in placement.

Run R3 fixes the same multipliers to their sites with BEL attributes, set by
``syn/place_rules.py`` before placement, bank by bank along the run. Run R3b
is the same with four lanes on each of rows 34 and 58 and none on row 10,
to compare the row use.

===============================  ============  ============  ============
Figure                           Run AC        R3 (3 rows)   R3b (2 rows)
===============================  ============  ============  ============
wire length after annealing      496k to 510k  492k to 497k  436k to 452k
overuse at iteration 7, seed 2   4,519         6,008         2,870
overuse at iteration 7, seed 4   4,954         5,802         2,716
seeds routed to no overuse       1 and 3       stopped       2, 3 and 4
===============================  ============  ============  ============

R3 was stopped once R3b's figures were in. R3b routed seeds 2 to 4 in 206
to 221 s of router time, where run AC had routed only seeds 1 and 3. Seed 1
of R3b did not converge (3,596 overused wires at iteration 106) and was
stopped. R3b did not write routed databases, so its misses were read from
the critical paths in the logs:

* seed 2, tx 149.79 MHz: the move queue's tx side reset into the reset
  pins of the read address copies beside the 23 queue RAMs, 5.99 ns of
  routing over the 50 columns of the RAMs,
* seed 3, pix 90.24 MHz: the record unit's key gather, a lane's read
  pointer through the 32-to-1 selection into ``head_key``, 9.97 ns of
  routing,
* seed 4, rx 139.72 MHz: the line controller's single ``accepting`` and
  ``flush`` registers into the parser of pair 15 at the far end of the left
  edge, 6.04 ns of routing,
* seed 4, mem 132.15 MHz: the record writer's open flush copy through the
  open decision into ``next_seq``, 6.63 ns of routing.

Run R4
------

Run R4 places and routes commit 753ba5d, which is R3b's flow with those
four paths cut at their causes:

* each move queue read address group takes the side reset through a
  register of its own (commit 3608f88),
* the record unit stages the crop keys of the lane being walked and the
  next one, in one stage for even and one for odd lanes, in place of eight
  lanes of key registers and three 32-to-1 selections (commit 753ba5d; the
  unit loses 981 LUT positions and 440 flip-flops),
* ``accepting`` and ``flush`` of the line controller are one copy a stripe
  (commit 6b34b0a),
* the record writer's slot ring steps a cycle after the open (commit
  6541d6e).

The netlist has 34,329 LUT4, 7,182 CCU2C, 1,597 LUT RAM cells and 46,381
flip-flops (MD5 bd050fb7). The 42 short cases, the rx, plan, mem and pix
unit benches and the proofs pass on its RTL, and the copy check finds all
31 rows.

=====  ======  ======  ======  ======  ======  ======================
Clock  Target  R4 s1   R4 s2   R4 s3   R4 s4   AC s3 (release 1.1)
=====  ======  ======  ======  ======  ======  ======================
rx     150.0   156.99  162.52  149.14  166.22  172.95
pix    100.0   106.83  100.19  108.47  104.20  101.12
plan   90.0    106.30  106.17  101.95  101.92  119.45
tx     150.0   191.94  171.06  196.54  155.91  176.96
mem    133.3   144.78  138.06  141.52  136.82  135.89
usb    100.0   112.82  121.08  133.51  116.51  120.76
=====  ======  ======  ======  ======  ======  ======================

All four seeds route, in 914 to 1,070 s of wall time with 225 to 276 s of
router time and 55 to 88 router iterations. Seeds 1, 2 and 4 meet every
clock with no hold violation and all 38 crossings within their bounds
(2,674 paths or more, none unlisted or stale). Seed 3 misses rx by 0.9 MHz
on another broadcast of the line controller: its ``decide`` logic into the
header register of pair 5's parser, 5.59 ns of routing of 6.70 ns. That
path was not cut, because two seeds already close; it is listed in
``doc/known_issues.rst``.

Seed 1 becomes the committed seed (commit f03521b), because its smallest
margin is the largest of the three: rx at 156.99 MHz, 4.7% over its target.
Seed 2's is pix at 0.2% and seed 4's mem at 2.6%.

``make endpoints`` on seed 1 lists no failing end point and 18 above 90% of
their period:

=====  ======  =====  ======================================================
Clock  Period  Worst  End points above 90%
=====  ======  =====  ======================================================
pix    10.00   9.36   9, the drift divider's ``total_o`` into
                      ``result_busy``, ``result_valid`` and the drift
                      registers of the site unit (7.71 ns of routing)
mem    7.50    6.91   6, the record writer's open flush copy into
                      ``pix_addr``, its record queue read pointer into the
                      queue output, the host engine's ``last_word`` loop
rx     6.67    6.37   3, stripe 7's pair buffer read index
=====  ======  =====  ======================================================

tx, plan and usb have none. Not checked on R4: the end points of seeds 2 and
4 were not listed, and the census of release 1.1 was not run again on these
seeds.
