Closure runs I and J, and the end point lists
=============================================

nextpnr reports one critical path per clock, so each run so far showed one
cause per clock. We added ``syn/endpoints.py`` (``make endpoints SEED=n``),
which takes the worst arrival at every register input from the routed delays
and lists the nets of each path, and ran it on the routed seeds of the
release run first. Its totals agree with nextpnr's critical paths to within
0.1 ns on every clock of seeds 3 and 4 (pix 12.30 against 12.30 ns, rx 7.01
against 7.01 ns, mem 7.71 against 7.71 ns).

Release seeds, end points over the period
-----------------------------------------

======  ======  ======  ======================================================
Clock   Seed 3  Seed 4  Main groups
======  ======  ======  ======================================================
pix     243     103     lane input control into line, column and load
                        registers (buffered_next, buffer_zero), record merger
                        step into its pointers and flags, staging FIFO reset
                        flag into the merger queue
rx      5       6       line control decision, aligner into CRC terms
mem     5       7       record writer's close choice and frame compares,
                        host read state
usb     4       7       TXE_N into the 36 tristate registers, engine address
                        into the register master
plan    0       0
tx      0       0
======  ======  ======  ======================================================

pix has a wide tail: 1,041 and 824 of its 31,186 end points are within 15%
of the period on the two seeds, so fixing the failing groups alone does not
close it. Each group was handed to the unit's own fix (commits 6854c33 to
85a50bf).

Run I, commit 2bf3e2e
---------------------

Run I places and routes the release RTL with the FT601 port that decides the
bus release a cycle ahead. It ran at a machine load of 30 to 85 beside the
unit work, so its times are not comparable with earlier runs.

=======  ======  ==================  ======  ======  ======  ======
Clock    Target  Release seeds 3, 4  I 1     I 2     I 3     I 4
=======  ======  ==================  ======  ======  ======  ======
rx       150.0   142.6, 112.9        144.5   \-      \-      \-
pix      100.0   81.3, 85.3          83.1    \-      \-      \-
plan     90.0    96.1, 90.9          94.2    \-      \-      \-
tx       150.0   153.8, 153.5        141.8   \-      \-      \-
mem      133.3   129.7, 131.0        128.2   \-      \-      \-
usb      100.0   97.4, 96.0          110.0   \-      \-      \-
=======  ======  ==================  ======  ======  ======  ======

Seed 1 routed in 74 router2 iterations (3,899 s), with no hold violation and
all 38 crossings within their bounds. usb meets at 110.0 MHz, so the release
decision a cycle ahead fixed that path. Seeds 2 to 4 did not converge: after
34, 53 and 62 iterations they had 6,829, 6,886 and 3,139 overused wires and
rising, and they were stopped after about 6,000 s.

tx failed on seed 1 on a single route from the queue's read address copy to
a queue RAM placed across the die::

    Source u_plan.u_queue.read_copy_TRELLIS_FF_Q_22.Q
    Net u_plan.u_queue.read_copy[11] (106,32) -> (22,48)   6.66 ns

Each queue RAM now takes its address through two registers of its own
(commit c55d6ca). The other failing end points of seed 1 were those of the
release seeds: the lanes' input control (12.04 ns), the staging FIFO reset
flag into the merger queue (54 end points, 11.47 ns), the record writer's
open into its close choice and the host read state (7.80 ns), and the
aligner and register file in rx (6.92 ns).

Logic depth of the whole-image synthesis
----------------------------------------

The whole image is mapped by one abc9 run, which takes the image's deepest
path (3,846 ps in abc9's model) as the required time of every path and then
saves area by letting the other paths grow to that depth. The release
netlist has 456 rx register inputs behind 5 to 8 LUT levels, where
``rx_core`` alone maps to 4. We synthesized the image with each unit module
kept as its own abc9 run (``keep_hierarchy`` on 38 modules, flattened again
before the JSON is written). The required times per module were then 2,166
ps for ``rx_core``, 2,002 to 2,404 ps for the bridge, 2,711 ps for the record
writer and the assignment engines, 3,122 ps for the record unit, but 3,459
ps for the pixel lanes and 4,004 ps for the site unit, whose own carry paths
set them. The image grew from 63,380 to 64,382 LUT4 (68,080 to 69,074
TRELLIS_COMB). Since pix would gain little and three of four seeds of run I
had failed to route at 81% of the LUTs, the release run below kept the flat
synthesis. Its seeds then showed the rx parser at 7 and 8 LUT levels on
every failing rx path, so run J maps each unit in its own abc9 run (commit
a8c9f94). The netlist is flattened after mapping, so the cell names, and
with them the crossing list, stay as before.

Release run, commit 05340e3
---------------------------

The second release run placed and routed the RTL of commits 6854c33 to
c55d6ca (the unit fixes named by the end point lists). Seeds 1, 2 and 4
routed in 54 to 74 router2 iterations and 1,615 to 1,746 s, at a load of
about 20. Seed 3 was still at 2,210 overused wires and rising after 28
iterations and was stopped. pix met for the first time on seed 4, and mem
on seed 1.

======  ======  ======  ======  ======
Clock   Target  R 1     R 2     R 4
======  ======  ======  ======  ======
rx      150.0   149.1   141.1   129.0
pix     100.0   99.9    98.4    102.4
plan    90.0    100.8   105.5   101.5
tx      150.0   137.2   155.4   153.7
mem     133.3   135.0   130.2   125.5
usb     100.0   105.1   119.4   112.6
======  ======  ======  ======  ======

The worst paths and their fixes:

* rx, all three seeds: the aligner into the parser's data terms through 7
  and 8 LUT levels (``rx_core`` alone maps them to 4), fixed by the unit
  mapping above::

    Source u_rx.u_core.g_pair[9].u_align.symbol_valid_TRELLIS_FF_DI.Q
    ... 8 LUT4 ...
    Sink u_rx.u_core.g_pair[9].u_packet.data_term_TRELLIS_FF_Q_3.DI  7.75 ns

* pix, seed 1: lane 0's ready through ``stripe_valid``, which comes from the
  receiver's side, 10.01 ns with 8.71 ns of routing. Ready now counts a take
  whenever it was set (commit b57a638).
* tx, seed 2: a queue RAM at (28,22) into the skid at (98,18), a 5.42 ns
  route. Each RAM returns its bit through one more register (commit
  b811d16). Seed 1 ended in the descriptor FIFO's LUT RAM read (7.29 ns),
  which was not changed.
* mem: ``sdram_ctrl``'s command decision through 8 LUT levels (seeds 1 and
  2), the arbiter's grant through the host engine's take and back (seed 4,
  7.97 ns), and the register request from the crossing by the bridge into
  the mem answer (seed 4, 7.75 ns).

Run J, commit a8c9f94
---------------------

Run J adds the unit mapping, the lane ready and the queue's return register
to the release RTL. It ran beside the release run's coverage and netlist
simulation and a CI run, at a load of 20 to 35.

======  ======  ======  ======  ======  ======
Clock   Target  J 1     J 2     J 3     J 4
======  ======  ======  ======  ======  ======
rx      150.0   155.0   \-      161.0   \-
pix     100.0   103.6   \-      102.6   \-
plan    90.0    91.8    \-      101.5   \-
tx      150.0   158.4   \-      149.0   \-
mem     133.3   134.6   \-      123.0   \-
usb     100.0   110.6   \-      108.0   \-
osc     25.0    326.3   \-      330.0   \-
======  ======  ======  ======  ======  ======

Seed 1 meets every clock, with no hold violation and all 38 crossings within
their bounds (``make pnr-seeds`` wrote its summary, 188 router2 iterations,
3,288 s, 3.36 GB). ``make bit`` packs it::

    ecppack --compress build/top/seed_1/fyne_top.config build/top/fyne_top.bit
    1,743,717 bytes, 5.9 s

Seed 3 routed in 41 iterations (2,710 s) and misses tx by 0.7 MHz and mem
by 10.3 MHz, without hold violations and with every crossing within its
bound. Its tx path is the descriptor FIFO's read again, its rd_bin register
at (116,23) reaching the LUT RAM at (115,28) through a 3.07 ns route, and its
mem path is ``sdram_ctrl``'s command decision, ``cmd_q`` through 5 LUT
levels into ``do_rw`` with a 3.25 ns route, 8.13 ns in all.

Seeds 2 and 4 did not converge. After 22 and 27 router2 iterations they had
2,605 and 5,181 overused wires and rising, and were stopped after about
3,700 s. So one seed of run J meets every clock and none of the other three
does, which leaves the closure one seed short. Routing fails to converge on
about half of the seeds of every run since the device passed 79% of its
LUTs (runs G, H, I and J, and seed 3 of the release run).

``runs/placement.png`` is seed 1 of run J. The receiver holds the left
edge, pix fills the middle of the die, plan takes the right side and the
bottom, the bridge and tx sit by their banks on the right, and mem takes the
top right corner.

Congestion of a seed that does not converge
-------------------------------------------

To find where router2 fails, seed 2 of commit d231f1c was routed again with
``--router2-heatmap`` for 1,500 s (25 iterations, 3,170 overused wires and
rising). Four fifths of the overuse lie in the middle of the die, at x 50
to 96 and y 39 to 67 of the 126 by 95 grid, and most of it belongs to the
pixel lanes. Of the 6,404
overused wire uses at iteration 25, by net:

=====================================================  =======
Nets                                                   Overuse
=====================================================  =======
``u_pix.g_lane[k].u_lane`` in all                      4,310
of it the accumulator banks (``g_slot``)               1,832
of it the multiplier products and operands             1,184
``u_pix.read_data`` (lanes to site unit)               375
site unit, crop taps, table chain, record unit         about 500
everything outside pix                                 about 250
=====================================================  =======

Each lane keeps four accumulator banks of eight entries in LUT RAM, whose
read, add and write-back loop is placed in the crowded centre among the
multipliers. Lane 7 alone holds 1,455 of the lane overuse. We have not yet
acted on this. Moving the banks into block RAM (48 DP16KD are free) or
spreading the lanes with a region per lane are the candidates for the next
run.
