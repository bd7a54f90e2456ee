Floorplan
=========

The committed flow places the image freely around a small set of fixed
sites. Each pixel lane's twelve multipliers sit on a run of twelve
multiplier sites, four lanes on row 34 and four on row 58, and the rest of
each lane is drawn to them by its nets. The PLLs and the move queue's block
RAMs are fixed in the RTL, and the landing registers of the rx register
crossing are kept in the middle columns. Everything else, including every
LUT and register of the lanes, is placed by nextpnr-ecp5's static placer.

Lane multipliers
----------------

``syn/place_rules.py`` runs with ``--pre-place`` and gives each lane's
multipliers a ``BEL`` attribute before placement, bank by bank along the run.
The runs of a row are spread with equal gaps between them (4 sites of 52),
and the lanes follow the table and control chains, left to right along row
34 and back along row 58.

=====  ==========  ========  ==========
Lane   Columns     Row       Sites used
=====  ==========  ========  ==========
0      4 to 27     34        12 of 12
1      31 to 54    34        12 of 12
2      58 to 83    34        12 of 12
3      87 to 110   34        12 of 12
4      87 to 110   58        12 of 12
5      58 to 83    58        12 of 12
6      31 to 54    58        12 of 12
7      4 to 27     58        12 of 12
=====  ==========  ========  ==========

Rows 34 and 58 each use 48 of their 52 sites, and row 10 none. The reason is
the routing demand record of release 1.1 (``runs/census_release_1_1.rst``).
Placed freely, the lanes filled all 52 sites of row 58 and most of row 34,
six of the eight lanes had their multipliers strung over 60 to 110 columns,
and their operand and product buses took 17 to 19% of the wire length. The
router's overuse on the two seeds that never routed sat around row 58 and
came 90% from the lanes. With the runs fixed, the wire length after
placement fell by about a tenth and all four seeds route
(``runs/pnr_release_1_2.rst``). We also tried boxes around whole lanes,
regions one row high for the multipliers, and two lanes on row 10; the first
two did not legalize with the static placer, and the third gave more wire
and more overuse than two rows.

Other fixed sites
-----------------

The three PLLs and the move queue's 23 block RAMs are fixed in the RTL with
``BEL`` attributes. The RAMs sit on the top block RAM row (Y22) at X71 to
X120, nearest the move link pins. Bit 0 of the queue sits at the right edge
(``X120/Y22/EBR3``) and bit 22 at ``X71/Y22/EBR1``, so each of the four read
address copies drives RAMs within about 12 columns (``movelink.rst``,
Timing). ``make -f tb/unit/tx/tx.mk ooc-queue-floor`` times the queue out of
context with its output stage held in the transmitter's corner.

``syn/place_rules.py`` also keeps the 31 landing registers of the rx
register request and the 18 of its answer in columns 56 to 68, rows 28 to
52, half way between the bridge at the right edge and the rx register unit
at the left edge, so that each half of either route ends at a flip-flop
within an rx cycle. The script fails the run if it finds none of a group of
those registers, or if a lane has other than twelve multipliers.

Committed seed
--------------

``runs/placement.png`` shows seed 5 of run M, the committed seed
(``runs/pnr_timing_repair.rst``). Between the 5th and 95th percentiles of
their cells' sites in its routed netlist the units lie as follows (x from
the left, y from the top):

======  =====  ===========  ========
Unit    Cells  Columns      Rows
======  =====  ===========  ========
rx      22525  3 to 39      8 to 90
pix     57196  24 to 105    24 to 85
plan    19181  78 to 123    6 to 92
tx      877    97 to 124    8 to 18
mem     9404   23 to 116    2 to 18
bridge  2929   78 to 120    8 to 50
======  =====  ===========  ========

The cell counts include the packed LUT, carry, register and RAM cells.

Domain floorplan
----------------

A pre-place script (``syn/floorplan.py``, last present in commit 4ccb3c8) gave each
clock domain one rectangle, laid out along the data flow from the pins. It
was last run on the run E netlist, and the sections below record that trial.
On the netlist of run R1 and later it stopped before placement, because the
usb region did not fit in the right half of the die at 85%, and it never
gained on the image as a whole, so it was removed from the flow together
with its ``FLOORPLAN`` option. The fixed sites above are what the flow keeps.

Regions
-------

The device grid has 127 by 96 tiles (x 0 to 126 from the left, y 0 to 95
from the top), with the I/O on the outer ring and 8 LUT and 8 register sites
in each logic tile. The table is the one the script writes for the run E
netlist (commit e1bb02a).

======  ==================  ======  =========  ========  =========  ========  ==========
Domain  x0, y0 to x1, y1    LUTs    LUT sites  LUT use   Registers  Reg. use  Next to
======  ==================  ======  =========  ========  =========  ========  ==========
mem     4, 0 to 112, 8      4,557   6,104      74.7%     2,583      42.3%     banks 0, 1
usb     120, 47 to 126, 92  1,177   1,720      68.4%     1,188      69.1%     bank 3
tx      120, 9 to 126, 39   939     1,120      83.8%     796        71.1%     bank 2
rx      0, 9 to 19, 95      9,106   11,232     81.1%     5,712      50.9%     banks 6, 7
pix     20, 9 to 93, 95     36,635  46,176     79.3%     26,162     56.7%     rx
plan    94, 9 to 119, 95    12,956  16,224     79.9%     5,867      36.2%     pix, tx
======  ==================  ======  =========  ========  =========  ========  ==========

LUTs are TRELLIS_COMB cells after packing, which includes carry and LUT RAM
cells. 69 LUTs and 93 registers stay free (see below), as do the block RAMs,
multipliers, I/O cells, PLLs and clock buffers.

Derivation
~~~~~~~~~~

The pin spans come from the I/O cells that the constraint file places, and
their banks from the Trellis I/O database:

* sensor link, left edge, rows 20 to 44 (bank 7) and 47 to 83 (bank 6),
* move link, right edge, rows 14 to 20 (bank 2),
* SDRAM, top edge, columns 4 to 65 (bank 0) and 69 to 112 (bank 1),
* bridge clock and data, right edge, rows 47 to 92 (bank 3), with its
  strobes and byte enables on the top edge at columns 112 to 121 (bank 1).

Every region must stay at or below 85% of its LUT and register sites. The
script grows the regions in this order:

* mem spans the SDRAM columns 4 to 112 and grows down from the top edge until
  it fits, which takes rows 0 to 8.
* usb spans the bridge data rows 47 to 92 and grows in from the right edge,
  which takes columns 120 to 126.
* tx takes the same columns and grows along the edge from the move link rows
  until it fits, which gives rows 9 to 39.
* rx, pix and plan share the rest (rows 9 to 95, columns 0 to 119) as three
  vertical stripes from left to right. The cut between two stripes is the
  column closest to an equal utilization, so each lands near 80%.

The corner right of the mem band (columns 113 to 126, rows 0 to 8) and the
right edge between tx and usb are in no region. The bridge strobe pins and
PLL C sit there, and free cells can use it.

Domain of a cell
~~~~~~~~~~~~~~~~

* A register goes with its clock, found by the global net that drives its
  clock pin (``dom_clk[0]`` to ``dom_clk[4]`` and ``usb_clk``).
* A LUT RAM slice and its write port go with the write clock.
* A LUT goes with the registers that it feeds, through any further LUTs and
  multipliers, because its delay is timed against their clock. A LUT that
  feeds two domains has no domain.
* A register or LUT on a net to a pin has no domain, so that the placer
  keeps it by its pin. This matters for the bridge, whose strobes and byte
  enables sit on the top edge 47 rows above its data pins.
* Cells that the packer keeps together (a carry pair, the slices of one LUT
  RAM, a LUT and the register on its DI input) form one group. A group whose
  members agree on one domain goes to that region, any other stays free. A
  cluster split over two regions could not be legalized.

The crossings follow from these rules. Every synchronizer register sits in
its destination region and every gray pointer register in its source region,
so the asynchronous paths cross a region boundary, where their delays are
bounded by the crossing check rather than by a clock period. The LUT RAM of
an asynchronous FIFO stays with its write side, and the LUTs and registers
that read it go with the read side. Its read is therefore a path of the read
clock that leaves the read region and comes back, which costs the tx clock
on seed 1 (see below). The free cells are the 64 data registers and
32 tristate inverters of the bridge data pins, the strobe registers, the
stall input's first synchronizer stage, and the oscillator domain's cells in
the clock unit (power-on counter, PLL C lock synchronizer, tx start).

Placer behaviour
~~~~~~~~~~~~~~~~

The static placer ignores regions while it spreads the cells, and applies
them only when it legalizes and in the annealing that follows. Each cell that
was spread outside its region is moved to a free site inside it, as close to
its spread position as the legalizer's search finds.
The floorplan therefore acts as a correction of the free placement and not as
a start of its own.

Picture
-------

``runs/placement_floorplan.png`` shows seed 3 with the floorplan as
committed, coloured by unit (so the tx side of the move queue, which lives in
``u_plan``, shows green in the tx region), with the regions drawn as outlines
and a legend. Carry cells, which the
packer names without their instance path, take the unit of their neighbours.

Comparison
----------

We placed and routed the run E netlist (commit e1bb02a) with the committed
flow's options and the floorplan on seeds 1, 2 and 3, and compare them with
run E's free placement on the same seeds (E1 to E3 against F1 to F3). Seeds 1
and 2 ran the script before it left the cells at the pins free, so the
bridge data and strobe registers (about 100 cells) were held in the usb
region. Seed 3 ran the script as committed, and every other cell had the
same region in all three.

Fmax in MHz from the routed timing, with the placement and routing figures
from the logs.

==========================  ======  =========  =========  =========  =========  =========  =========
Figure                      Target  E1         F1         E2         F2         E3         F3
==========================  ======  =========  =========  =========  =========  =========  =========
rx                          150.0   102.0      129.7      128.3      \-         106.2      127.2
pix                         100.0   79.5       78.7       82.3       \-         87.1       85.5
plan                        90.0    99.1       108.1      106.3      \-         91.3       102.5
tx                          150.0   162.8      149.6      164.3      \-         142.3      127.8
mem                         133.3   92.8       79.8       98.7       \-         110.9      100.1
usb                         100.0   97.6       100.5      124.0      \-         113.7      95.8
HPWL after legalization             562,881    610,001    512,965    606,965    499,179    617,250
Wirelength after annealing          507,515    533,504    462,905    534,444    435,408    539,526
Router2 iterations                  55         98         61         \-         58         66
Routed wires                        1,245,782  1,261,341  1,230,699  \-         1,223,473  1,260,854
Run time (s)                        2,297      4,072      1,808      \-         1,868      2,418
==========================  ======  =========  =========  =========  =========  =========  =========

F2 did not route. Router2 came down to 1,230 overused wires at iteration 25
and then rose again, to 3,836 at iteration 46, and the run was stopped after
6,190 s. The run times are only roughly comparable, because the floorplanned
seeds ran while the machine carried several times the load of run E. No
finished seed had a hold violation, and the crossing check passed on F1 and
F3 with all 38 crossings listed, none unlisted, stale or over its bound.

The placer's own estimate after annealing favours the floorplan more than
the routed result does. For pix it gives 74.1, 77.3 and 79.8 MHz on F1 to F3
against 62.4, 69.6 and 74.0 MHz when free, but routing takes the gain back.

Worst path of each clock on seed 1, with its routing share:

::

  rx    E1   9.80 ns, 8.69 routing  u_registers.request_index -> delay_word
        F1   7.71 ns, 6.41 routing  same path
  plan  E1  10.09 ns, 7.41 routing  g_engine[2] right_count -> moves (17 steps)
        F1   9.25 ns, 7.59 routing  target_cols -> u_sched.target_legal
  usb   E1  10.24 ns, 8.23 routing  u_host.u_fifo buffer -> u_master.read_data
        F1   9.95 ns, 8.01 routing  u_engine.length -> u_master.write
  pix   E1  12.59 ns, 10.57 routing g_stripe[0].u_guard.first -> first
        F1  12.71 ns, 7.53 routing  g_crop[3].u_tap.pixel_mem -> u_record.merge_queue
  mem   E1  10.77 ns, 10.09 routing mem_rst_local -> u_ctrl.dq_release_q
        F1  12.53 ns, 11.85 routing same net
  tx    E1   6.14 ns, 5.21 routing  u_desc.rd_bin -> spare_desc
        F1   6.69 ns, 5.75 routing  same path

On F3 the worst tx path is inside ``u_link`` (fetch_open_next, 7.83 ns, 6.71
routing), the worst usb path inside ``u_master`` (address_latched to
read_data, 10.44 ns, 8.97 routing) and the worst mem path in the record
writer (force_old to close_hold, 10.00 ns, 8.16 routing).

Findings
~~~~~~~~

* rx gains 21 to 28 MHz on both finished seeds. The receiver's register
  requests reach all sixteen trainers inside a 20-column strip (columns 2 to
  21 for 90% of its cells on seed 1, against 3 to 36 when free).
* plan gains 9 to 11 MHz. The free placement spreads the planner over
  columns 14 to 122, and the floorplan holds it in a stripe of 26 columns.
* pix does not change (-0.8 and -1.6 MHz). Its worst paths stay in the
  crop merger, the stripe guards and the lane's class lookup, which are
  routing-dominated inside the pix region itself.
* mem loses 11 to 13 MHz. The region spans all SDRAM pins (109 columns by 9
  rows), and 90% of the mem cells lie in columns 8 to 112 on seed 1, against
  26 to 115 when free. The mem reset register drives every mem register in
  one net, whose routing grows from 10.09 to 11.85 ns.
* tx loses 13 to 15 MHz and usb loses on seed 3. Both regions are strips of
  7 columns along the right edge, 31 and 46 rows tall, so a tx or usb path
  runs along the strip. On seed 1 the worst tx path also reads the plan-to-tx
  descriptor FIFO, whose LUT RAM sits with its write side in the plan region.
* Wirelength after legalization is 8 to 24% higher, the router needs 10 to
  43 more iterations, and seed 2 did not route. The placer spreads the cells
  without the regions, and legalization then pulls them in.

The floorplan did not help the image as a whole. These changes follow from
the causes above, and none was run before the script was removed:

* leave the LUT RAM of an asynchronous FIFO free, or put it with its read
  side, so that its read stays inside one region,
* give mem, tx and usb compact regions (nearer square) by their pins instead
  of the full pin span or a thin edge strip,
* constrain only rx and plan, the two domains that gained, and leave the
  others free,
* replicate the mem reset register in the RTL, which no floorplan can
  replace.
