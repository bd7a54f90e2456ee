Four seeds of the full image
============================

We placed and routed the whole image on the committed seed (1) and on seeds 2,
3 and 4 with ``make -j4 pnr-seeds``, which runs the static placer and router2.
The RTL was the current version of every unit with the mem domain stub, and
the receiver again used a local copy of ``rx_top`` with the edge clock bridge
moved ahead of the synchronizers. The domain reset requests were single LUT4
instances by then. No seed meets timing, so the image does not close yet and
no bitstream was written by the flow.

Results
-------

Synthesis gives 28,429 LUT4, 5,717 CCU2C, 1,205 TRELLIS_DPR16X4 and 31,850
flip-flops. After packing:

=========  ======  =========  =====
Resource   Used    Available  %
=========  ======  =========  =====
LUT4       50,727  83,640     60.6
FF         31,850  83,640     38.1
EBR        123     208        59.1
MULT18     96      156        61.5
IO         117     365        32.1
PLL        3       4          75.0
=========  ======  =========  =====

Fmax in MHz, from the routed timing of each seed:

=======  ======  ======  ======  ======  ======
Clock    Target  Seed 1  Seed 2  Seed 3  Seed 4
=======  ======  ======  ======  ======  ======
rx       150.0   91.6    92.4    73.3    97.0
pix      100.0   58.4    60.6    54.0    59.8
plan     90.0    82.2    80.3    89.5    86.4
tx       150.0   120.6   95.7    107.7   115.4
mem      133.3   335.8   343.1   405.2   412.4
usb      100.0   105.5   101.6   103.3   100.8
osc      25.0    328.2   289.0   282.3   359.5
=======  ======  ======  ======  ======  ======

No seed reported a hold violation. The four runs went side by side, each
taking 16 to 22 minutes and about 2.6 GB of memory (seed 1: 525 s annealing refinement, 260 s
routing, 1,169 s in all).

Against the first full run on seed 1, pix went from 44.8 to 58.4 MHz, plan from
66.0 to 82.2 MHz, tx from 90.4 to 120.6 MHz and usb from 93.1 to 105.5 MHz.
The units changed between the two runs as well, so the gain is not due to the
reset change alone.

Worst paths on seed 1
---------------------

* pix: 13 LUT levels from the ``rows`` table register through frame control
  into the token queue, crossing the die twice (17.1 ns).
* rx: the receiver register file, placed next to the bridge on the right,
  drives logic next to the pins on the left (10.9 ns, 5.5 ns of it in two
  long routes).
* plan: 11 levels from ``quota_low`` to the ``need`` vector in the scheduler
  (12.2 ns).
* tx: ``tx_rst`` feeds 11 LUT levels in the planner's descriptor crossing
  (8.3 ns). A reset used as logic input on a 150 MHz path is worth removing.

Crossings
---------

The summary bounds every path between two clocks by the shorter of their two
periods. Seeds 2 and 4 keep every crossing within its bound. Seeds 1 and 3
have one path over it, from ``pix_rst`` to the reset synchronizer of a
receiver stripe FIFO (7.12 ns on seed 1 against 6.67 ns). That path carries a
reset level held for at least 1 us, so it is not at risk, but the summary only
sees the worst path of each clock pair and cannot tell it from a pointer path,
so it stays counted as a failure.

Placement
---------

The placement picture later showed seed 1 of run B
(``pnr_closure_first_pass.rst``), drawn the same way as the picture of this
run: the tiles coloured by the unit with
the most cells in each tile, darker where more cells are placed. The colours,
left to right in the legend bar, are rx (orange), pix (blue), the occupancy
FIFO (purple), plan (green), tx (red), bridge (brown), mem (grey, no cells),
clocks and resets (yellow) and top-level glue (light grey). The receiver holds
the left edge, the pixel lanes fill the middle, and the planner, bridge and
transmitter share the right side near banks 1, 2 and 3.

Receiver in the tree
--------------------

Once the receiver carried the edge clock change itself, ``make pnr`` on seed 1
ran on the tree as it stood, with no local copy. The edge clocks route, and
the run took 967 s.

=======  ======  ========
Clock    Target  Fmax MHz
=======  ======  ========
rx       150.0   111.5
pix      100.0   65.1
plan     90.0    89.7
tx       150.0   134.0
mem      133.3   373.4
usb      100.0   111.1
osc      25.0    230.4
=======  ======  ========

The units had changed again, so these figures are not comparable seed for
seed with the table above. No hold violation was reported and every crossing
stayed within its bound. Only seed 1 was run on this tree.

Not checked
-----------

* Hold is taken from the log as in the first run.
* No bitstream was packed from these runs, because the flow packs only a seed
  that meets timing.
