Closure runs K, L, M and N, and a placer trial
==============================================

Each run placed and routed four seeds side by side with the committed flow
(``--placer static --router router2``, ``PNR_TIMEOUT`` 6,000 s) on an idle
15-core machine, except where a trial says otherwise. A seed whose router2
overuse rose for ten or more iterations after its lowest point was stopped
by hand to free its core, and is reported with the iteration and overuse at
the stop. The run timings below were read from ``report.json`` and
``pnr.log`` of each seed, and the failing end points from
``make endpoints``.

Placer trial, heap with a density limit
---------------------------------------

The release netlist (RTL of commit a8c9f94) does not route on seeds 2 and 4,
and the overuse sits in the middle of the die (``pnr_closure_3.rst``). The
static placer has no density limit, so we tried the heap placer with its
maximum density lowered from 0.9 to 0.8 (``--placer heap
--placer-heap-beta 0.8``), which spreads the cells.

======  ==================  ====================  ======================
Seed    Wirelength placed   Overused, iter. 10    Overused at the stop
======  ==================  ====================  ======================
1       654,128             11,739                16,442 (iteration 16)
2       681,711             11,367                17,468 (iteration 17)
3       674,895             14,830                21,808 (iteration 15)
4       668,367             10,881                16,469 (iteration 17)
======  ==================  ====================  ======================

The spread placement needs 20 to 40% more wire than the static placer's
(476,628 to 582,076 on the runs below), and every seed diverged from its
first iterations. The flow keeps the static placer.

Run K, commit b369cba and the scheduler change
-----------------------------------------------

Run K changed two causes named by run J's seed 3: the tx descriptor FIFO's
read into ``desc`` (commit b369cba) and ``sdram_ctrl``'s bank select in
``do_rw`` with the refresh debt's adder (``doc/record.rst``, fourth round).
All four seeds came down to 1,104 to 2,463 overused wires at iteration 20 and
then rose, to 8,346 to 14,038 at iterations 34 to 53, and were stopped. A
change of two small units therefore moved every seed from routing to not
routing, which is how near the limit the routing demand of the image is.

Run L, commit 9f8f83d and the scheduler change
-----------------------------------------------

Run L adds the lane's grouping by site row slot and column parity (commit
9f8f83d), which removes the selects between the multipliers, the running
sums and the accumulator banks. The image synthesizes to 38,062 LUT4 against
41,127, and packs to 65,606 TRELLIS_COMB (78.4%).

======  ======  ======  ======  ======  ======
Clock   Target  L 1     L 2     L 3     L 4
======  ======  ======  ======  ======  ======
rx      150.0   153.5   \-      \-      \-
pix     100.0   98.97   \-      \-      \-
plan    90.0    93.6    \-      \-      \-
tx      150.0   186.4   \-      \-      \-
mem     133.3   116.4   \-      \-      \-
usb     100.0   116.9   \-      \-      \-
osc     25.0    257.9   \-      \-      \-
======  ======  ======  ======  ======  ======

Seed 1 placed with the least wire of any seed so far (476,628) and routed in
63 iterations and 670 s, with no hold violation and all 38 crossings within
their bounds. Its end points (``make endpoints``):

::

  pix   10.000 ns  worst  10.10 ns  1 of 32074 end points failing, 52 above 90%
         1   10.10 ns  u_clk.u_pix_reset.rst_q  ->  u_rx.u_core.pix_reset_root
  mem    7.500 ns  worst   8.59 ns  33 of 3352 end points failing, 80 above 90%
         2    8.59 ns  u_mem.u_core.u_host.req_valid  ->  u_mem.u_core.u_host.req_last
        24    8.36 ns  u_mem.u_core.u_host.req_valid  ->  u_mem.u_core.u_host.req_addr
         1    7.90 ns  u_mem.u_core.u_host.req_valid  ->  u_mem.u_core.u_host.req_valid
         2    7.66 ns  u_mem.u_core.u_host.req_valid  ->  u_mem.u_core.u_host.ret_valid
         1    7.65 ns  u_mem.u_core.u_writer.close_held  ->  u_mem.u_core.u_writer.close_hold
         2    7.60 ns  u_mem.u_core.u_pix_fifo.ram.0.1  ->  u_mem.u_core.u_pix_fifo.ram_data
         1    7.59 ns  u_mem.u_core.u_writer.close_held  ->  u_mem.u_core.u_writer.u_record_queue.ram.0.0

The pix miss is one route of 9.71 ns from the clock unit at (123,31) to the
receiver's pix reset root at (30,29). The mem misses are the host engine's
handshake with the arbiter, whose grant came back into the engine's counters
across 50 columns of the top edge (2.36 and 2.99 ns routes), the closing
word's choice from the record table (6.54 ns of routes over four LUTs) and
the staging FIFO's block RAM into its output register (4.26 ns clock to
output and 3.34 ns of route).

Seeds 2 to 4 did not route. Their lowest overuse was 3,378 (iteration 15),
5,806 (iteration 13) and 1,296 (iteration 27), and they were stopped at
7,939 (iteration 27), 12,610 (iteration 23) and 3,450 (iteration 43) and
rising.

Run M, commit d694472 with the reset chain of 6c25c17
-----------------------------------------------------

Run M adds the fixes for seed 1 of run L: the host request slice and the
closing word register in mem (commit d694472) and two more pix reset root
registers in the receiver (commit 6c25c17). It synthesizes to 38,186 LUT4.
No seed routed:

======  ===================  =====================  ======================
Seed    Wirelength placed    Lowest overuse         Overuse at the stop
======  ===================  =====================  ======================
1       540,840              3,414 (iteration 15)   11,207 (iteration 30)
2       528,612              1,614 (iteration 18)   9,139 (iteration 40)
3       531,489              204 (iteration 43)     7,391 (iteration 78)
4       555,348              922 (iteration 19)     10,902 (iteration 45)
======  ===================  =====================  ======================

Every seed of runs K, L and M that did not route went the same way: router2
brought the overuse down for 13 to 43 iterations and then let it rise again
without bound. Seed 1 of run L, the only one that routed, also placed with
by far the least wire.

To see where the overuse now sits, seed 4 of run M was routed again with
``--router2-heatmap`` (it was stopped at iteration 28, 1,140 overused
wires). Of the 2,292 overused wire uses at iteration 28, by net:

=======================================================  =======
Nets                                                     Overuse
=======================================================  =======
lane partials to the site unit (``u_pix.read_data``)     232
the site unit's part selects (``left_part``,             211
``p3_right``, ``right_part``, ``p3_left``)
accumulator banks (``g_slot``)                           400
multiplier products (``mid_product``)                    285
running sums (``run_sum``)                               220
lane stage registers (``s2_operand``, ``s2_weight``,     204
``s1_weights`` and others)
table and geometry chains to the lanes                   95
everything else: other lane nets, the rest of the        645
site unit, crop taps, record unit, nets outside pix
=======================================================  =======

Lane 2 holds 531 of the lane overuse and lane 6 203, the others 71 to 178.
The lane's grouping had removed the selects that led the overuse of run J's
seed 2, and the largest single group left was the gather of the eight lanes'
81-bit partials into the site unit, where each wire went to two selects.
Commit 0f36462 replaces the two selects by one OR tree over the even lanes
and one over the odd lanes, since a lane's partial is zero unless it was
read and the two lanes of a site are neighbours.

Run N, the release run of commit 0f36462
----------------------------------------

``make release`` ran on a fresh clone of commit 0f36462, so run N is the
pnr-seeds item of that release run. The image synthesizes to 37,502 LUT4,
7,050 CCU2C, 1,458 LUT RAM cells and 46,496 flip-flops, and packs to 65,024
TRELLIS_COMB (77.7%).

::

  release of commit 0f36462495f7c5f12ab5e9eabdb8288290db4d86
  PASS  checkout            0 s
  PASS  build              59 s
  PASS  synth             198 s
  PASS  tb-full-long     2149 s
  PASS  tb-full          1064 s
  PASS  rates              15 s
  PASS  ci                767 s
  PASS  coverage          594 s
  PASS  netlist-sim       561 s
  PASS  four-state        545 s
  FAIL  pnr-seeds        2958 s  exit 2
  FAIL  bit                 0 s  exit 2
  10 passed, 2 failed

======  ======  ======  ======  ======  ======
Clock   Target  N 1     N 2     N 3     N 4
======  ======  ======  ======  ======  ======
rx      150.0   \-      152.7   140.9   \-
pix     100.0   \-      109.4   107.9   \-
plan    90.0    \-      89.65   102.9   \-
tx      150.0   \-      160.9   173.7   \-
mem     133.3   \-      100.2   122.5   \-
usb     100.0   \-      106.7   110.0   \-
osc     25.0    \-      253.0   371.6   \-
======  ======  ======  ======  ======  ======

Seeds 2 and 3 placed with 464,511 and 472,449 of wire and routed in 40 and
46 iterations (788 and 877 s), with no hold violation and all 38 crossings
within their bounds. pix meets its clock on both with 7.9 and 9.4% to spare,
where every earlier run missed or barely met it. Seeds 1 and 4 came down to
886 (iteration 24) and 2,234 (iteration 22) overused wires, rose to 4,896
(iteration 47) and 2,876 (iteration 27), and were stopped by hand after
about 2,900 s, which ended the release run early. The rest of the release
run passed; its figures are in the README.

Failing end points (``make endpoints``):

::

  seed 2
  plan  11.111 ns  worst  11.32 ns  1 of 7275 end points failing, 1 above 90%
         1   11.32 ns  u_plan.target_rows  ->  u_plan.u_sched.target_legal
  mem    7.500 ns  worst   9.98 ns  512 of 3450 end points failing, 673 above 90%
        26    9.98 ns  u_mem.u_core.writer_rst  ->  u_mem.u_core.u_writer.close_pre
         1    9.79 ns  u_mem.u_core.writer_rst  ->  u_mem.u_core.u_writer.reg_sequence
        12    9.58 ns  u_mem.u_core.writer_rst  ->  u_mem.u_core.u_writer.ctrl_ready
  seed 3
  rx     6.667 ns  worst   7.09 ns  12 of 6723 end points failing, 47 above 90%
        12    7.09 ns  u_rx.u_core.u_registers.relay_write  ->  u_rx.u_core.u_registers.request_read_pair
  mem    7.500 ns  worst   8.16 ns  2 of 3450 end points failing, 63 above 90%
         1    8.16 ns  u_mem.u_core.u_ctrl.ret_source  ->  u_mem.u_core.u_host.u_fifo.ram.0.0
         1    7.51 ns  u_bridge.u_master.dom_reg_req  ->  u_mem.u_core.rsp

``syn/io_timing.py`` on the logs of seeds 2 and 3 (run by hand with its
output outside the repository, so ``doc/io_timing_tables.rst`` still shows
seed 1 of release 1.0) finds that the sensor, move link, SDRAM and FT601
interfaces each meet their budget on both seeds.

The causes, none of them changed yet:

* mem, seed 2: the record writer's reset register drives the asynchronous
  clears (LSR) of its record table and state in one net, 9.30 ns of route
  across a writer spread over the top of the die. The end point names are
  those of the packed slices, so ``close_pre`` there is a record table
  register sharing a slice with it.
* mem, seed 3: a read return for the host engine (``ret_source`` decoded)
  goes straight into the write address of the host FIFO's block RAM by the
  bridge, 7.21 ns of route over two LUTs.
* mem, seed 3: the register request from the bridge reaches the mem answer
  through the address decode (7.51 ns), as on earlier runs.
* rx, seed 3: the register relay's write flag into the read pair register of
  the receiver's register unit, 6.34 ns of route over two LUTs.
* plan, seed 2: the target row count into the scheduler's target check
  through an 11-cell carry chain (9.10 ns of route).

Runs L and N are the first in which routing converged on seeds without the
heavy tail of earlier runs: 670, 788 and 877 s against 1,168 to 3,899 s.
Over commits b369cba to 0f36462 the image fell from 41,127 to 37,502 LUT4,
most of it in the lanes (about 2,900, 366 a lane out of context) and the
site unit (670), both in the middle of the die where router2 had failed.
Half of the seeds still do not route.
