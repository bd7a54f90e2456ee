Closure run I and the end point lists
=====================================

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
TRELLIS_COMB). pix would gain little, and three of four seeds of run I
already failed to route at 81% of the LUTs, so we kept the flat synthesis.
