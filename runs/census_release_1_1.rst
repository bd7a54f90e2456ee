Routing demand of release 1.1
=============================

Release 1.1 (commit 68d0821, netlist MD5 189a672c) closes on seed 3 only.
Seed 1 misses mem (128.14 MHz), and seeds 2 and 4 do not finish routing in
3,000 s. These notes record where the routing demand of that netlist comes
from, read from the placed and routed databases of all four seeds with
nextpnr-ecp5 0.11.1, before any RTL change.

Findings
--------

* The router's overuse on seeds 2 and 4 sits in one block, columns 64 to 95
  and rows 36 to 83, around multiplier row 58. The pix lanes drive 90% of
  it, and no other domain drives more than 1%.
* The 96 lane multipliers fill row 58 and most of row 34 on every seed, so
  on seed 3 six of the eight lanes have their twelve multipliers strung
  over 60 to 110 columns. Their
  operand and product buses are 2% of the nets and 17 to 19% of the wire
  length, and the two seeds that do not route have the most long bus nets.
* The lane resets (fan-out 468) are single-cycle pix nets of up to 101
  tiles on general routing. On seed 3 they make 55 of the 59 pix paths
  within a tenth of the period.
* Seed 1's mem miss is inside the record writer, whose cells lie in a strip
  of 73 by 18 tiles along the SDRAM edge. Its worst paths walk up to 57
  tiles between registers 2 to 38 tiles apart.
* Most pix and mem units fill under 8% of their bounding boxes, and the
  lanes' boxes are set by their multipliers and block RAMs, not by their
  logic.

Two scripts were added for this:

* ``syn/net_census.py`` runs inside nextpnr. It dumps every cell's bel
  location and clock nets, every net's driver and users, the clocks that
  launch and capture each net (found through gates, as in
  ``syn/crossings_extract.py``) and, on a routed database, each net's wires
  per tile. ``CENSUS_STAGE`` must say ``placed`` or ``routed``.
* ``syn/census_report.py`` turns a dump into the tables below. It fails
  (exit 2) on an unreadable or truncated dump, a failed dump, a clock net
  that matches no domain, an end point list too short for the paths it is
  asked about, or a heatmap that does not add up to the router's log.

Method
------

The span of a net is the number of columns plus rows between its driver
and its farthest user. The grid is 127 columns by 96 rows, so a net is long
when its span exceeds (127 + 96) / 4 = 55.75. A net belongs to a domain when
exactly one clock launches it and no other clock captures it. Nets driven
by a global clock buffer or routed on global wires (the seven clocks) are
left out, as are nets that only reach clock ports. Resets are not on the
global network in this netlist, so they are counted as ordinary nets.
Launch and capture sets with two clocks (1,458 mixed nets and 712 crossing
nets) are counted apart and are not in the domain tables.

Units are matched on the flat instance names: the pix lanes, crop taps,
site unit, record unit and the rest of ``u_pix`` (the frame controller,
register port and table broadcast, with the broadcast chain apart), the
plan engines, scheduler, merge and queue, and the mem record writer, host
read, arbiter, SDRAM controller, staging FIFOs and pads. Carry cells that
the packer adds with no instance path take the unit of most of their
neighbours.

Placement of seeds 2 and 4 was read by re-running placement with
``--pre-route syn/net_census.py`` (this nextpnr has no ``--post-place``),
which dumps the placement and ends the process before routing.

Commands
--------

From /work/main, with ``syn/place_rules.py`` and
``constraints/fyne_top.lpf`` as at commit 68d0821, and with ``B=/var/cache/fyne-arr/census`` and
``N=/var/cache/fyne-arr/build_ac/top``::

    # placement of seed S (2, 3 and 4)
    CENSUS_STAGE=placed CENSUS_OUT=$B/seed_S/placed.json nextpnr-ecp5 --85k \
      --package CABGA381 --speed 8 --json $N/fyne_top.json \
      --lpf constraints/fyne_top.lpf --placer static --router router2 \
      --pre-place syn/place_rules.py --seed S --pre-route syn/net_census.py \
      --log $B/seed_S/place.log

    # routed seed S (1 and 3), dump and end points in one load
    CENSUS_STAGE=routed CENSUS_OUT=$B/seed_S/routed_census.json \
      ENDPOINTS_SHOWN=2000 ENDPOINTS_OUT=$B/seed_S/endpoints.json \
      nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
      --json $N/seed_S/routed.json --lpf constraints/fyne_top.lpf \
      --run syn/net_census.py --run syn/endpoints.py --log $B/seed_S/run.log

    # heatmaps of seed S (2 and 4), one CSV set per router iteration
    timeout 3000 nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
      --json $N/fyne_top.json --lpf constraints/fyne_top.lpf --placer static \
      --router router2 --pre-place syn/place_rules.py --seed S \
      --router2-heatmap /var/cache/fyne-arr/heat/seed_S/heat \
      --post-route syn/crossings_extract.py \
      --report /var/cache/fyne-arr/heat/seed_S/report.json \
      --write /var/cache/fyne-arr/heat/seed_S/routed.json \
      --log /var/cache/fyne-arr/heat/seed_S/pnr.log

    # tables (R is routed_census.json for seeds 1 and 3, placed.json for 2 and 4)
    python3 syn/census_report.py compare $B/seed_3/placed.json $B/seed_3/routed_census.json
    python3 syn/census_report.py nets $B/seed_S/R --csv $B/seed_S/nets.csv --long-csv $B/seed_S/long.csv
    python3 syn/census_report.py long $B/seed_1/routed_census.json $B/seed_2/placed.json \
      $B/seed_3/routed_census.json $B/seed_4/placed.json \
      --labels "seed 1" "seed 2" "seed 3" "seed 4" --top 8
    python3 syn/census_report.py demand 'u_lane\.(s2_operand|s2_weight|mid_product)\[' \
      (the same four dumps and labels)
    python3 syn/census_report.py paths $B/seed_S/routed_census.json $B/seed_S/endpoints.json \
      --csv $B/seed_S/paths.csv
    python3 syn/census_report.py units $B/seed_S/R --csv $B/seed_S/units.csv --top 26 \
      --exclude 'glue|clocks|constants'
    python3 syn/census_report.py wires $B/seed_S/routed_census.json
    python3 syn/census_report.py overuse /var/cache/fyne-arr/heat/seed_S/heat $B/seed_S/placed.json \
      --log /var/cache/fyne-arr/heat/seed_S/pnr.log

Each placement run took about 650 s and each routed load about 320 s on one
core. The full outputs (every net, path and unit as CSV) stay in the build
folder.

Router overuse on seeds 2 and 4
-------------------------------

Placement is the same for the same netlist, flags and seed. The placement
of seed 3 made again with the dump script matches its routed database on
every one of its 112,715 cells (bel column, row and slot), and
``census_report.py compare`` fails (exit 2) on two different seeds. The
re-placed seeds 2 and 4 print the same post-placement checksums as their
runs in release 1.1 (0x611824e4 and 0x1107c302). The heatmap runs print
other checksums (0x89d6b836 and 0xa3928aa2) from packing on, because the
checksum hashes string-table indices and ``--router2-heatmap`` adds strings
before the netlist is read. Their placer logs agree with ours line for line
(3,457 and 3,453 lines) except the run times, and their router iteration
lines equal those of release 1.1 (all 93 of the old seed 2 log, the first
88 of seed 4), so the heatmaps describe the placements dumped here.

router2 writes, for each iteration, the number of nets on every overused
wire by tile (``heat_congestion_by_coordinate_N.csv``, one line per column)
and each net's overuse (``heat_congestion_by_net_N.csv``). Every map was
checked against the log, where its sum must equal overused wires plus
overuse, and all 95 maps of seed 2 and 88 of seed 4 do. The runs were
stopped by the time-out after those iterations.

Seed 2 does not converge. Its overuse falls to 320 nets on overused wires
at iteration 35, then grows again to 4,950 at iteration 95. Seed 4 stays
between 65 and 182 overused wires from iteration 45 on without reaching
zero (nets on overused wires at sampled iterations):

=========  ======  ====  ===  ===  ===  ===  ===  ===  ====  ====
iteration  1       12    23   34   45   56   67   78   89    95
=========  ======  ====  ===  ===  ===  ===  ===  ===  ====  ====
total      166810  2592  644  337  454  398  502  973  2475  4950
=========  ======  ====  ===  ===  ===  ===  ===  ===  ====  ====

=========  ======  ====  ===  ===  ===  ===  ===  ===  ===
iteration  1       12    23   34   45   56   67   78   88
=========  ======  ====  ===  ===  ===  ===  ===  ===  ===
total      165514  3012  776  613  364  256  296  232  226
=========  ======  ====  ===  ===  ===  ===  ===  ===  ===

From iteration 10 on, both seeds keep their overuse in the same block of
the device, columns 64 to 95 and rows 36 to 83, around multiplier row 58
and block RAM row 70. The block holds 42 to 45% of it at iteration 10 and
85 to 87% on average over the later iterations. Regions are 16 columns by
12 rows (region c,r starts at column 16c and row 12r). Seed 2 at iteration
95:

=========  =  =  =  ==  ====  ===  ==  =
row \ col  0  1  2  3   4     5    6   7
=========  =  =  =  ==  ====  ===  ==  =
0          0  2  0  0   0     0    0   0
1          0  0  0  0   0     0    0   0
2          0  0  0  0   4     0    0   0
3          0  0  0  12  152   40   0   0
4          0  0  2  80  697   433  14  0
5          0  0  0  62  1167  782  12  0
6          0  0  0  20  916   401  4   0
7          0  0  0  2   116   32   0   0
=========  =  =  =  ==  ====  ===  ==  =

Seed 4 at iteration 88:

=========  =  =  =  =  ==  ==  ==  =
row \ col  0  1  2  3  4   5   6   7
=========  =  =  =  =  ==  ==  ==  =
0          0  0  0  0  0   0   0   0
1          0  0  0  0  0   0   0   0
2          0  0  0  0  0   0   0   0
3          0  0  0  4  20  34  0   0
4          0  0  0  2  54  42  12  0
5          0  0  0  0  30  24  4   0
6          0  0  0  0  0   0   0   0
7          0  0  0  0  0   0   0   0
=========  =  =  =  =  ==  ==  ==  =

The worst regions over the iterations, seed 2:

======  =======  =====  ====  =====  =====  =====  =====  =====  =====  =====  =====  =====
region  columns  rows   it 1  it 12  it 23  it 34  it 45  it 56  it 67  it 78  it 89  it 95
======  =======  =====  ====  =====  =====  =====  =====  =====  =====  =====  =====  =====
4,5     64-79    60-71  3440  343    210    140    220    146    184    369    707    1167
4,6     64-79    72-83  3154  154    60     30     76     72     108    170    428    916
5,5     80-95    60-71  3112  176    30     36     56     32     48     132    435    782
4,4     64-79    48-59  3673  378    118    61     74     84     98     132    325    697
5,4     80-95    48-59  2892  136    22     10     4      12     22     42     166    433
5,6     80-95    72-83  2194  30     4      8      8      22     10     40     210    401
======  =======  =====  ====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Seed 4:

======  =======  =====  ====  =====  =====  =====  =====  =====  =====  =====  =====
region  columns  rows   it 1  it 12  it 23  it 34  it 45  it 56  it 67  it 78  it 88
======  =======  =====  ====  =====  =====  =====  =====  =====  =====  =====  =====
4,4     64-79    48-59  3959  450    170    144    88     52     70     42     54
5,4     80-95    48-59  3777  404    158    122    58     48     54     48     42
5,3     80-95    36-47  2942  36     8      12     8      4      4      4      34
4,5     64-79    60-71  3118  338    146    154    100    54     66     48     30
5,5     80-95    60-71  2730  251    80     52     36     34     36     32     24
4,3     64-79    36-47  3096  84     8      26     12     16     28     32     20
======  =======  =====  ====  =====  =====  =====  =====  =====  =====  =====  =====

Overuse by the unit that drives the net, at the last iteration. A wire
used by k nets counts k - 1 for each of them, so these sums are larger
than the log's overuse. Seed 2 (top 8):

=================  ======  =======  =======
driver unit        domain  overuse  share %
=================  ======  =======  =======
pix lane 6         pix     1305     26.1
pix lane 4         pix     1099     22.0
pix lane 1         pix     1035     20.7
pix lane 0         pix     647      12.9
pix lane 3         pix     242      4.8
pix record         pix     234      4.7
pix site           pix     156      3.1
pix lane 2         pix     100      2.0
=================  ======  =======  =======

Seed 4 (top 8):

===============  =================  =======  =======
driver unit      domain             overuse  share %
===============  =================  =======  =======
pix lane 1       pix                66       29.2
pix lane 2       pix                52       23.0
pix lane 4       pix                43       19.0
pix lane 6       pix                30       13.3
pix record       pix                12       5.3
pix lane 0       pix                5        2.2
pix lane 3       pix                5        2.2
pix lane 7       pix                4        1.8
===============  =================  =======  =======

The nets with the most overuse on seed 2, bus bits together (top 10):

=============================================================  ========  ======  ====  =======  ====  ======
net                                                            unit      domain  nets  overuse  span  fanout
=============================================================  ========  ======  ====  =======  ====  ======
u_pix.g_lane[*].u_lane.g_slot[*].g_parity[*].stored[*]         pix lane  pix     319   501      12    2
u_pix.g_lane[*].u_lane.mid_product[*]                          pix lane  pix     244   415      85    1
u_pix.g_lane[*].u_lane.s3_product[*]                           pix lane  pix     180   346      62    10
u_pix.g_lane[*].u_lane.run_sum[*][*]                           pix lane  pix     200   293      9     3
u_pix.read_data[*]                                             pix lane  pix     155   253      51    1
u_pix.g_lane[*].u_lane.g_slot[*].g_parity[*].sum[*]            pix lane  pix     149   210      12    1
u_pix.g_lane[*].u_lane.same_tag[*] (logic)                     pix lane  pix     123   195      45    23
u_pix.g_lane[*].u_lane.g_slot[*].g_parity[*].value[*]          pix lane  pix     129   178      13    5
u_pix.g_lane[*].u_lane.kernel_q[*]                             pix lane  pix     94    162      23    2
u_pix.g_lane[*].u_lane.g_slot[*].g_parity[*].request_value[*]  pix lane  pix     111   156      15    1
=============================================================  ========  ======  ====  =======  ====  ======

Nets whose bounding box covers the worst region, by driving unit, with
"through" for nets with no pin inside the region. Seed 2, region 4,5
(top 8):

=================  =================  ==========  =======  =====
driver unit        domain             pin inside  through  total
=================  =================  ==========  =======  =====
pix lane 6         pix                1755        80       1835
pix lane 1         pix                669         55       724
pix lane 4         pix                270         162      432
pix lane 0         pix                76          172      248
pix record         pix                170         37       207
pix site           pix                172         22       194
pix lane 2         pix                43          42       85
pix table chain    pix                37          15       52
=================  =================  ==========  =======  =====

Seed 4, region 4,4 (top 8):

=================  =================  ==========  =======  =====
driver unit        domain             pin inside  through  total
=================  =================  ==========  =======  =====
pix lane 1         pix                2089        104      2193
pix lane 4         pix                409         160      569
pix lane 2         pix                374         127      501
pix lane 6         pix                76          188      264
pix record         pix                148         13       161
pix lane 0         pix                38          62       100
pix site           pix                13          63       76
pix table chain    pix                57          8        65
=================  =================  ==========  =======  =====

* Pix nets carry 99.5% of seed 2's overuse at the last iteration and
  97.8% of seed 4's, and the pix lanes alone 90% and 91%.
* Two kinds of lane net meet there. The multiplier buses (``mid_product``,
  ``s2_operand``, ``s2_weight``, ``s3_product``) cross the block on their way
  to and from row 58, and the lanes' partial-sum banks and row sums (``g_slot``
  ``stored``, ``sum``, ``value``, and ``run_sum``, spans under 15) are packed
  into the same tiles by the lanes whose cores sit there (lanes 6, 4, 1 and 0 on seed 2,
  lanes 1, 2, 4 and 6 on seed 4).
* The routed seeds are busiest in the same part of the device. On seed 3
  regions 5,4 and 3,5 carry the most routed wires (26,358 and 26,347, from
  ``census_report.py wires``), on seed 1 regions 4,5 and 5,5, and most of
  those wires belong to the pix lanes there too.
* No other domain takes part. rx, plan, tx, mem and usb nets hold under
  1% of the overuse between them on either seed.

Long nets on seeds 1 and 3
--------------------------

The fan-out of the single-domain nets is the same on every seed, because it
is the netlist's:

======  =====  =====  ====  =====  ======  ====
domain  1      2-4    5-16  17-64  65-256  257+
======  =====  =====  ====  =====  ======  ====
rx      10525  4009   1603  108    9       1
pix     54010  19219  2409  655    299     13
plan    15414  4953   1210  355    25      5
tx      1990   348    89    34     6       0
mem     6681   2106   364   104    33      1
usb     2217   699    148   45     1       0
osc     30     17     2     0      0       0
======  =====  =====  ====  =====  ======  ====

Their spans on seed 3:

======  =====  ====  =====  =====  =====  ===  =====
domain  0-7    8-15  16-31  32-55  56-79  80+  total
======  =====  ====  =====  =====  =====  ===  =====
rx      14900  873   377    98     7      0    16255
pix     66434  4594  3550   1571   400    56   76605
plan    20481  1016  334    115    13     3    21962
tx      2269   150   40     8      0      0    2467
mem     8224   654   274    125    7      5    9289
usb     2536   252   194    99     28     1    3110
osc     47     0     0      2      0      0    49
======  =====  ====  =====  =====  =====  ===  =====

and on seed 1:

======  =====  ====  =====  =====  =====  ===  =====
domain  0-7    8-15  16-31  32-55  56-79  80+  total
======  =====  ====  =====  =====  =====  ===  =====
rx      14625  1001  459    167    3      0    16255
pix     67087  4571  3164   1312   394    77   76605
plan    20325  963   490    152    29     3    21962
tx      2299   142   21     5      0      0    2467
mem     8204   655   230    184    12     4    9289
usb     2450   348   205    83     1      23   3110
osc     49     0     0      0      0      0    49
======  =====  ====  =====  =====  =====  ===  =====

Seed 3 has 520 long single-domain nets in 69 groups, seed 1 has 546 in 52.
The groups with the widest spans in each domain, on all four seeds (long
nets of the group, then the widest span, a dash where the group has no long
net), from ``census_report.py long``:

======  ========================================  =================  ======  ======  =======  ======  =======
domain  source                                    unit               fanout  seed 1  seed 2   seed 3  seed 4
======  ========================================  =================  ======  ======  =======  ======  =======
rx      u_rx.u_core.rx_reset[*]                   rx                 157     -/-     -/-      -/-     1/74
rx      u_rx.u_core.u_registers.incoming_delay    rx                 33      1/59    1/59     1/70    1/57
rx      u_rx.u_core.u_registers.incoming_valid    rx                 33      1/59    1/59     1/69    1/57
rx      u_rx.u_core.u_registers.landed_offset[*]  rx                 10      -/-     1/56     4/63    -/-
rx      u_rx.u_core.u_registers.incoming_write    rx                 33      1/56    -/-      1/61    -/-
rx      u_rx.u_core.delay_hold[*]                 rx                 11      -/-     -/-      -/-     1/57
pix     u_pix.g_lane[*].u_lane.s2_operand[*][*]   pix lane x5        3       153/99  164/121  101/85  131/90
pix     u_pix.g_lane[*].u_lane.mid_product[*]     pix lane x5        1       107/80  156/85   104/84  220/110
pix     u_pix.lane_rst[*]                         pix frame control  468     5/82    5/80     8/101   4/75
pix     u_pix.u_record.advance (logic)            pix record         348     1/76    1/99     1/97    1/73
pix     u_pix.record_rst                          pix frame control  284     1/75    1/99     1/63    1/95
pix     u_pix.g_lane[*].u_lane.s2_weight[*]       pix lane x5        1       100/90  113/88   137/97  68/91
pix     u_pix.read_slot                           pix site           40      1/86    1/80     1/97    1/91
pix     u_pix.lane_done[*]                        pix lane x4        1       4/66    -/-      5/96    1/61
plan    u_plan.load_target                        plan sched         8       1/98    1/66     1/72    1/86
plan    u_plan.engine_rst[*]                      plan other         14      2/69    -/-      1/95    1/56
plan    u_plan.load_source                        plan sched         8       1/89    1/62     1/74    1/78
plan    u_plan.engine_done[*]                     plan engine        21      -/-     -/-      1/88    -/-
plan    u_plan.load_last                          plan sched         16      1/86    1/64     1/74    1/76
plan    u_plan.engine_idle[*]                     plan engine x2     3       2/63    1/65     2/84    -/-
plan    u_plan.append_word[*]                     plan merge         14      14/76   -/-      -/-     14/77
plan    u_plan.merge_rst                          plan other         200     1/72    -/-      1/71    1/75
mem     u_mem.u_core.hs_in_valid                  mem other          35      1/101   1/109    1/103   1/102
mem     u_mem.u_core.u_host.host_address (logic)  mem host read      51      1/85    1/100    1/102   1/81
mem     u_mem.u_pads.release_s                    mem pads           32      1/91    1/99     1/101   1/97
mem     u_mem.u_core.hreq_freed                   mem other          2       1/88    1/101    1/101   1/91
mem     u_mem.u_core.u_host.mem_state (logic)     mem host read      24      1/72    1/97     1/80    1/65
mem     u_mem.u_core.host_ret_valid               mem other          4       -/-     1/61     1/62    1/81
mem     u_mem.u_core.host_rst                     mem other          170     1/63    1/61     1/71    1/73
mem     u_mem.u_core.hreq_last                    mem host read      1       -/-     -/-      1/73    -/-
usb     sdram_address[*]                          bridge             2       23/134  1/58     -/-     4/70
usb     u_mem.u_core.u_host.host_start (logic)    mem host read      40      1/88    -/-      -/-     -/-
usb     u_bridge.u_port.group_release[*]          bridge             8       -/-     1/59     1/80    -/-
usb     u_bridge.command_word[*]                  bridge             3       -/-     3/60     12/70   -/-
usb     u_bridge.u_port.data_in[*]                bridge             5       -/-     4/58     16/70   4/56
======  ========================================  =================  ======  ======  =======  ======  =======

* The pix lanes' multiplier buses are most of the long nets: operands
  (``s2_operand``, ``s2_weight``) going to the multipliers and products
  (``mid_product``) coming back, 2,816 nets in all. The 96 multipliers fill
  all 52 sites of multiplier row 58 and 38 to 43 of the 52 sites of row 34
  on every seed, so a lane gets multipliers strung along row 58 from column
  4 to column 119 whatever its own logic's position (table below). These
  buses are 2% of the nets and 17 to 19% of the design's half-perimeter
  wire length.
* The lane resets ``u_pix.lane_rst[k]`` (fan-out 468 each) and
  ``u_pix.record_rst`` (284) come from the reset chain in the frame
  controller. Their widest bits span 75 to 101 tiles (``record_rst`` 63 to
  99). They are single-cycle pix paths on general routing.
* ``u_pix.u_record.advance`` (fan-out 348) and ``u_pix.read_slot`` (40)
  span 73 to 99 tiles on every seed.
* In mem, the host request slice (``u_mem.u_core.hs_in_valid``,
  ``hreq_freed``) and the host address logic span 81 to 109 tiles. On seed 3
  ``hs_in_valid`` is driven from column 116 into its ring registers in
  columns 0 to 31. ``u_mem.u_pads.release_s`` (fan-out 32) reaches every DQ
  pad along the top edge, which its pin plan spreads over 100 columns.
* On seed 1 the bridge's ``sdram_address`` bits (usb, 23 long nets, up to
  134 tiles) reach the host read engine's usb-side registers, which were
  placed by the SDRAM controller at column 17.
* The plan scheduler's ``load_target``, ``load_source`` and ``load_last``
  reach the engines at 62 to 98 tiles.

Half-perimeter wire length of the routable nets and of the multiplier buses
(``census_report.py demand``):

======  ======  ======  ========  ============  =======  =========  ====
dump    nets    length  matching  their length  share %  mean span  long
======  ======  ======  ========  ============  =======  =========  ====
seed 1  134499  502796  2816      85731         17.1     28.9       360
seed 2  134509  510298  2816      90577         17.7     30.3       433
seed 3  134499  502311  2816      89016         17.7     29.4       342
seed 4  134509  496354  2816      95865         19.3     31.4       419
======  ======  ======  ========  ============  =======  =========  ====

The two seeds that do not route carry the most long bus nets (433 and 419
against 360 and 342), and seed 4 has the longest buses of the four while its
total length is the shortest. Four seeds are too few to call this a cause on
their own, but it agrees with where the router's overuse sits (above).

Paths near the period on seeds 1 and 3
--------------------------------------

End points within a tenth of their period, from ``syn/endpoints.py`` with
2,000 paths shown per clock. Its delays use the cell figures of
``syn/crossings_extract.py`` and differ from nextpnr's by a few percent.
"walked" adds, over the nets of the path, the distance from each driver to
the next cell of the path. "start-end" is the distance between the two
registers. On seed 1 the re-run gives the same delay at every end point as
the list of release 1.1, and its worst mem path (7.804 ns) is nextpnr's
128.14 MHz. Paths within 10% per domain, and those that walk more than
55.75 tiles ("long"), from the summary of ``census_report.py paths``:

========  ======  =====  ====  ====  ====  =====  =====
seed      rx      pix    plan  tx    mem   usb    long
========  ======  =====  ====  ====  ====  =====  =====
1         1       1      0     0     72    5      18
3         0       59     0     0     7     0      57
========  ======  =====  ====  ====  ====  =====  =====

Seed 3, by the widest net of each path:

======  ========================================  =================  =================  =====  ===========  ======  =========
domain  widest net                                start unit         end unit           paths  worst slack  walked  start-end
======  ========================================  =================  =================  =====  ===========  ======  =========
mem     u_mem.u_core.u_writer.free_entry (logic)  mem record writer  mem record writer  1      0.141        47      7
pix     u_pix.g_lane[*].u_lane.s2_operand[*][*]   pix lane 5         pix lane 5         1      0.153        76      76
pix     u_pix.lane_rst[*]                         pix frame control  pix lane 4         53     0.365        101     101
mem     u_mem.u_core.u_writer.close_pre (logic)   mem record writer  mem record writer  5      0.379        36      36
pix     u_pix.lane_rst[*]                         pix frame control  pix crop tap 4     2      0.578        101     101
mem     u_mem.u_core.u_writer.scan_best_seq[*]    mem record writer  mem record writer  1      0.746        15      9
pix     u_pix.u_record.band_row_ready (logic)     pix record         pix record         1      0.904        104     52
pix     u_pix.g_lane[*].u_lane.line_last (logic)  pix lane 1         pix lane 1         1      0.94         24      10
pix     u_pix.u_site.divide_enable (logic)        pix site           pix site           1      0.97         33      13
======  ========================================  =================  =================  =====  ===========  ======  =========

Seed 1:

======  ============================================  =================  =================  =====  ===========  ======  =========
domain  widest net                                    start unit         end unit           paths  worst slack  walked  start-end
======  ============================================  =================  =================  =====  ===========  ======  =========
mem     u_mem.u_core.u_writer.free_entry (logic)      mem record writer  mem record writer  11     -0.304       57      15
mem     u_mem.u_core.u_writer.close_pre (logic)       mem record writer  mem record writer  53     -0.228       42      38
mem     u_mem.u_core.u_host.mem_state (logic)         mem host read      mem host read      4      0.189        83      83
rx      u_rx.u_core.g_pair[*].u_train.at_top (logic)  rx                 rx                 1      0.209        46      42
mem     u_mem.u_core.u_host.host_address (logic)      mem host read      mem host read      4      0.449        81      81
usb     u_mem.u_core.u_host.host_start (logic)        bridge             mem host read      5      0.758        119     109
pix     u_pix.u_site.read_index (logic)               pix site           pix lane 6         1      0.984        54      52
======  ============================================  =================  =================  =====  ===========  ======  =========

* On seed 3, 55 of the 59 pix paths near the period are the lane 4 reset
  (``u_pix.lane_rst[4]``, 84 to 101 tiles, 8.4 to 9.0 ns of routing with no
  cell between). The next is a multiplier operand of lane 5 at 76 tiles
  with 0.15 ns left.
* On seed 1, mem fails inside the record writer. Its worst paths start and
  end 2 to 38 tiles apart but walk up to 57, through the ``free_entry``
  and ``close_pre`` logic, whose nets fan out over a writer box of 73 by 18
  tiles along the SDRAM edge. The host read paths (``mem_state``,
  ``host_address``) walk 80 to 83 tiles and keep 0.19 to 0.45 ns.

Unit boxes
----------

Seed 3, sorted by fill. The box holds every placed cell of the unit, and
fill is the larger of its LUT and flip-flop counts against the sites of the
box. The core box holds the middle 90% of the unit's logic cells on each
axis, and "others/own" counts other units' logic cells in the core box per
own cell. Units spread by nature (the clock and reset tree, top-level glue,
the constant drivers) are left out, and the table shows the 26 least
filled. The rest are in ``units.csv``.

=================  =======  =====  ====  ====  =========  ======  ======  ============  =========  ===========  ==========
unit               columns  rows   LUTs  FFs   LUT sites  fill %  others  core columns  core rows  core fill %  others/own
=================  =======  =====  ====  ====  =========  ======  ======  ============  =========  ===========  ==========
mem other          13-116   2-36   180   253   26624      1       33596   15-111        6-16       3            25.5
mem pads           4-112    0-13   0     83    9592       1       12270   8-104         2-11       1            115.8
pix crop tap 0     57-113   42-92  269   220   21432      1       28347   102-113       62-84      13           5.1
pix table chain    32-106   35-92  0     296   32400      1       43784   39-90         39-80      2            89.1
mem host read      18-124   2-49   571   340   37664      2       47884   24-124        2-30       3            32.6
pix crop tap 4     26-99    70-93  269   220   13024      2       16714   78-98         74-88      11           5.9
pix frame control  34-121   12-93  1209  928   53504      2       69591   68-116        14-80      5            16.5
pix crop tap 2     74-107   54-91  269   220   9520       3       12237   79-98         57-87      6            13.1
pix crop tap 3     73-101   44-90  269   220   9976       3       12727   87-99         67-83      16           3.7
plan engine 4      47-124   21-71  990   398   28704      3       38166   94-124        39-62      16           5.0
bridge             56-126   0-92   1162  1727  46368      4       59532   71-120        12-47      11           6.2
mem pix fifo       33-68    12-47  355   238   9504       4       11569   39-67         13-41      5            14.1
pix crop tap 1     85-112   55-89  269   220   7168       4       8994    95-109        69-81      18           3.1
pix crop tap 7     80-116   67-93  269   220   7400       4       8981    81-102        80-93      11           5.5
top crossings      93-105   9-17   0     34    832        4       1062    93-105        9-17       4            31.2
tx                 75-118   2-31   405   318   9856       4       12682   83-115        5-30       5            13.2
mem sdram ctrl     2-113    2-13   470   362   9856       5       11916   2-66          2-11       10           6.6
pix crop tap 5     58-96    69-88  269   220   5616       5       6929    69-88         75-87      13           4.9
pix lane 7         9-119    34-93  2659  2390  48840      5       60244   81-115        57-92      25           1.8
pix site           43-124   26-87  1813  1444  37392      5       47554   66-124        36-77      9            7.6
plan other         39-120   2-30   960   436   17712      5       21948   84-118        3-24       15           5.2
pix crop tap 6     58-96    75-90  269   220   4680       6       5591    78-91         78-90      20           2.7
pix lane 1         24-114   24-89  2658  2390  44408      6       54599   73-110        45-77      25           1.9
pix lane 4         4-105    34-93  2652  2390  44880      6       55611   22-44         55-87      41           0.8
pix lane 5         14-114   34-93  2656  2389  44440      6       54658   42-85         49-90      16           3.5
pix lane 6         5-106    34-93  2659  2391  44880      6       55459   39-62         54-91      34           1.2
=================  =======  =====  ====  ====  =========  ======  ======  ============  =========  ===========  ==========

* No pix lane, crop tap or mem sub-unit other than the record writer fills
  more than 8% of its box. The lanes' boxes span 72 to 111 columns, set by
  their multipliers and block RAMs (below), while their cores are 20 to 44
  columns wide and hold 0.2 to 3.6 cells of other units per own cell.
* The mem host read, mem pads, the rest of ``u_mem.u_core`` and the SDRAM
  controller are strung along the SDRAM edge over 100 or more columns, 1 to
  5% full.
* The plan engines 0, 1, 2, 3, 5, 6 and 7 are compact (21 to 35% full), but
  engine 4 is spread over 78 by 51 tiles (3%) on seed 3.
* rx is the best packed unit (30%, core 61%), and the record writer fills
  23% of its box, 46% of its core.

Multipliers and block RAMs of seed 3, by the columns they spread over (top
12):

==============  ==========  =====  =======  =====  ======
unit            kind        cells  columns  rows   spread
==============  ==========  =====  =======  =====  ======
pix lane 7      MULT18X18D  12     9-119    34 58  110
pix lane 4      MULT18X18D  12     4-105    34 58  101
pix lane 6      MULT18X18D  12     5-106    34 58  101
pix lane 5      MULT18X18D  12     14-114   34 58  100
pix lane 2      MULT18X18D  12     27-115   34 58  88
pix lane 1      MULT18X18D  12     54-114   34 58  60
pix site        DP16KD      17     58-116   46 70  58
plan queue      DP16KD      23     71-120   22     49
plan engine 4   DP16KD      3      78-120   46 70  42
pix lane 7      DP16KD      7      71-107   70 82  36
pix lane 3      MULT18X18D  12     73-101   34     28
pix lane 0      MULT18X18D  12     36-58    10 34  22
==============  ==========  =====  =======  =====  ======

Not done and caveats
--------------------

* Only the placement of seed 3 was compared cell by cell against its routed
  database. Seeds 2 and 4 rest on that comparison and on their logs.
* Spans are Manhattan distances between cell positions, not routed wire
  lengths. Wires per tile are in the routed dumps of seeds 1 and 3
  (``census_report.py wires``), but seeds 2 and 4 never routed, so their
  region counts use bounding boxes.
* The multiplier and block RAM ports are taken as register ends with no
  setup time, as in ``syn/endpoints.py``.
* Units are told apart by instance names only. 196 cells of the top level
  have no unit.
