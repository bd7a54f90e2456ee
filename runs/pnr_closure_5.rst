Closure runs O to T
===================

Each run placed and routed four seeds side by side with the committed flow
(``--placer static --router router2``) on a 15-core machine, with
``PNR_TIMEOUT`` lowered to 2,700 s (2,400 s for run Q), because every seed
that routed in earlier runs finished within 1,200 s. The timings were read
from ``report.json`` and ``pnr.log`` of each seed, and the failing end points
from ``make endpoints``.

Run O, commit e66a0c7
---------------------

Run O takes the fixes for the causes that run N named, one commit each:

* the record writer's data registers (record table, addresses, crop bits)
  leave the writer's reset, which now reaches 481 flip-flops instead of
  1,214 (commit f6f2a49),
* host read returns pass a register before the host engine (dc7be72),
* the mem register request is registered on arrival again (65fac62),
* the planner's target registers carry range flags, so the target check adds
  seven bits instead of 32 (0456f56, with a temporal induction proof),
* the receiver's pair strobes are decoded a stage earlier (e66a0c7).

It also changes the multiplier ports of the pixel lanes (f7bb0ff). The router
heat map of run M had put most of the overuse on the lanes' products and
sums, next to the multiplier rows. Each of the 96 multipliers took its pixel
and weight sign-extended, which routed each sign bit to up to 17 more pins.
The operands now sit at the top of their ports with zeros below, which the
multiplier ties off itself: 1,632 of its 3,456 A and B pins are unconnected in
the routed netlist, and the product is read 16 or 17 bits up.

The image synthesizes to 37,275 LUT4, 6,980 CCU2C, 1,458 LUT RAM cells and
46,589 flip-flops, and packs to 64,657 TRELLIS_COMB (77.3%).

======  ======  ======  ======  ======  ======
Clock   Target  O 1     O 2     O 3     O 4
======  ======  ======  ======  ======  ======
rx      150.0   \-      152.2   \-      \-
pix     100.0   \-      105.1   \-      \-
plan    90.0    \-      91.73   \-      \-
tx      150.0   \-      166.5   \-      \-
mem     133.3   \-      126.6   \-      \-
usb     100.0   \-      117.1   \-      \-
osc     25.0    \-      272.8   \-      \-
======  ======  ======  ======  ======  ======

Seed 2 routed in 90 iterations (1,171 s) with no hold violation and every
crossing within its bound. Seed 3 came down to 3 overused wires at iteration
113, stayed between 5 and 40 for 400 iterations and then rose; it was
stopped at iteration 573. Seeds 1 and 4 reached 267 (iteration 41) and 2,835
(iteration 19) and rose. Seed 3 was routed again with
``--router2-heatmap``: from iteration 100 on, its 12 to 38 remaining
overused wires are general routing (H02, V02, H06) at columns 96 to 111, rows
12 to 25, on nets of the bridge's register master (the domain crossings'
answers and its decode), the planner's merge and the host FIFO. That corner
holds the planner's scheduler, merge and queue, the move link, the host read
engine and the bridge's crossings. The lanes no longer appear.

Seed 2 misses mem on five end points, all of one cause:

::

  mem    7.500 ns  worst   7.90 ns  5 of 3509 end points failing, 49 above 90%
         5    7.90 ns  u_mem.u_core.u_writer.pix_hold_mark  ->  u_mem.u_core.u_writer.fill_data

Without an asynchronous reset, synthesis turned the header data register's
zero load into a synchronous reset (LSR) driven by the grant, which runs
from the record queue's ready flag. Commit 46f0450 puts the header offset and
data back on the writer's reset, in a block of their own.

Run P, commit 46f0450
---------------------

Run P differs from run O only by that commit. All four seeds routed, in 50
to 95 iterations and 731 to 837 s, with no hold violation and the crossing
check passing on each. No seed meets every clock:

======  ======  ======  ======  ======  ======
Clock   Target  P 1     P 2     P 3     P 4
======  ======  ======  ======  ======  ======
rx      150.0   152.7   159.1   129.0   145.9
pix     100.0   106.0   105.5   99.78   102.9
plan    90.0    98.56   107.0   86.62   68.09
tx      150.0   131.8   175.9   195.1   174.7
mem     133.3   148.4   125.0   138.8   126.7
usb     100.0   111.5   114.5   102.0   84.79
osc     25.0    278.9   298.8   279.6   255.2
======  ======  ======  ======  ======  ======

::

  seed 1
  tx     6.667 ns  worst   7.59 ns  13 of 1498 end points failing, 34 above 90%
        13    7.59 ns  u_plan.u_queue.u_flushing.q  ->  u_plan.u_queue.read_copy
  seed 2
  mem    7.500 ns  worst   8.00 ns  1 of 3509 end points failing, 47 above 90%
         1    8.00 ns  u_mem.u_core.u_writer.pix_flushing  ->  u_mem.u_core.u_writer.reg_slot
  seed 3
  pix   10.000 ns  worst  10.97 ns  2 of 32052 end points failing, 95 above 90%
         1   10.97 ns  u_pix.u_site.u_divider.quotient  ->  u_pix.u_site.u_divider.fits
         1   10.02 ns  u_pix.push  ->  u_pix.queue[]
  rx     6.667 ns  worst   7.75 ns  24 of 6753 end points failing, 52 above 90%
        11    7.75 ns  u_rx.u_core.u_registers.incoming_index  ->  u_rx.u_core.u_registers.relay_read_pair
        11    7.57 ns  u_rx.u_core.u_registers.incoming_index  ->  u_rx.u_core.u_registers.relay_write_pair
  plan  11.111 ns  worst  11.54 ns  19 of 7279 end points failing, 203 above 90%
        12   11.54 ns  u_plan.u_sched.state  ->  u_plan.u_sched.seq_in
         7   11.42 ns  u_plan.u_sched.width  ->  u_plan.u_sched.need[]
  seed 4
  plan  11.111 ns  worst  14.69 ns  75 of 7279 end points failing, 133 above 90%
        16   13.33 ns  u_clk.u_plan_reset.rst_q  ->  u_plan.g_engine[].u_engine.source_count
        14   13.44 ns  u_clk.u_plan_reset.rst_q  ->  u_plan.g_engine[].u_engine.position
         1   11.58 ns  u_bridge.u_master.dom_reg_req  ->  u_plan.col0_in_range
  mem    7.500 ns  worst   7.89 ns  9 of 3509 end points failing, 63 above 90%
         9    7.89 ns  u_mem.u_core.reg_req_q  ->  u_mem.u_core.rsp
  usb   10.000 ns  worst  11.79 ns  2 of 1550 end points failing, 10 above 90%
         2   11.79 ns  u_bridge.u_master.reset_taken  ->  u_bridge.u_master.table_next

The causes:

* tx, seed 1: the move queue's synchronized flush flag cleared the four read
  address copies by their block RAM groups in one cycle.
* mem, seed 2: the writer's open decision into the enable of the slot
  register (7.07 ns of route over two LUTs).
* pix, seed 3: the drift divider's 42-bit subtraction and its decision in
  one cycle, and the occupancy FIFO's write side into the enable of the wide
  token queue.
* rx, seed 3: the relay stage's strobe decode (two LUTs), which the change of
  run O moved onto the hop leaving the register bus.
* plan, seeds 3 and 4: the scheduler's sequence register, whose zero load
  became a synchronous reset driven by the state; the per-column need from
  the target width, 60 comparators; the plan reset from the clock unit to the
  eight engines in one net; the register request into the new range flags.
* mem, seed 4: the registered request through the address decode and the
  four-way selection into the answer.
* usb, seed 4: the command engine's reset-taken flag into the register
  master's decision, 10.86 ns of route over three cells.

Run P is the first run in which every seed routed, and the heat map of run
O's seed 3 no longer shows the lanes, so the multiplier port change removed
the overuse that made half of the seeds diverge. One commit of a few
registers (run O to run P) still moved seeds 1 and 4 from not routing to
routing, so a single run does not show how many seeds route in general.

Run Q, commit 78852b9
---------------------

Run Q adds the fixes for run P's receiver, tx and mem causes: the pair index
decoded one-hot on arrival in the receiver (commit 5df0cbe), a hold flag of
its own beside each read address copy of the move queue (99ab5e5), and the
mem register request decoded into registers on arrival (78852b9). Seeds 1
and 3 routed (52 and 62 iterations). Seeds 2 and 4 came down to 1,819
(iteration 21) and 10 (iteration 104) overused wires, rose, and were stopped
by hand at iterations 22 and 239, when run R started.

======  ======  ======  ======  ======  ======
Clock   Target  Q 1     Q 2     Q 3     Q 4
======  ======  ======  ======  ======  ======
rx      150.0   162.1   \-      169.4   \-
pix     100.0   108.5   \-      107.9   \-
plan    90.0    104.9   \-      111.8   \-
tx      150.0   185.2   \-      163.1   \-
mem     133.3   113.4   \-      132.9   \-
usb     100.0   115.3   \-      119.8   \-
osc     25.0    258.2   \-      280.1   \-
======  ======  ======  ======  ======  ======

::

  seed 1
  mem    7.500 ns  worst   8.82 ns  46 of 3487 end points failing, 84 above 90%
         4    8.82 ns  u_mem.u_core.u_pix_fifo.u_wr_rst_to_rd.q  ->  u_mem.u_core.u_pix_fifo.rd_bin
         3    8.35 ns  u_mem.u_core.u_pix_fifo.u_wr_rst_to_rd.q  ->  u_mem.u_core.pix_out_take
        17    7.96 ns  u_mem.u_core.hreq_valid  ->  u_mem.u_core.u_host.req_addr
        17    7.71 ns  u_mem.u_core.hreq_valid  ->  u_mem.u_core.u_host.ret_valid
  seed 3
  mem    7.500 ns  worst   7.53 ns  4 of 3487 end points failing, 23 above 90%
         4    7.53 ns  u_mem.u_core.hreq_valid  ->  u_mem.u_core.u_host.req_addr

Every other clock meets on both routed seeds, the receiver with 8 and 13%
to spare.

Run R, commit 57532c7
---------------------

Run R adds the planner's reset tree, its registered register request, its
sequence entry built in the write cycle and its column mask (commit
4c89556), the drift divider at two cycles a bit and the token queue as a
two-entry ring (57532c7), the register master's registered answer in the
bridge (16f2c6f), and copies of the writer's registers for the mem register
port (b346bca). The image synthesizes to 37,224 LUT4, 7,025 CCU2C, 1,491
LUT RAM cells and 46,646 flip-flops, and packs to 64,898 TRELLIS_COMB (77%).
All four seeds routed, in 38 to 69 iterations and 850 to 965 s, with no hold
violation and the crossing check passing on each.

======  ======  ======  ======  ======  ======
Clock   Target  R 1     R 2     R 3     R 4
======  ======  ======  ======  ======  ======
rx      150.0   158.6   173.1   166.3   161.7
pix     100.0   110.7   102.9   105.8   110.3
plan    90.0    98.49   104.1   108.0   119.6
tx      150.0   174.2   148.2   173.6   187.8
mem     133.3   132.3   133.1   117.7   143.0
usb     100.0   113.8   109.7   113.2   110.8
osc     25.0    308.0   286.9   341.5   296.3
======  ======  ======  ======  ======  ======

Seed 4 meets every clock, the first seed of the head's line to do so.
``syn/io_timing.py`` on its log (output outside the repository, so
``doc/io_timing_tables.rst`` still shows seed 1 of release 1.0) finds that
the sensor, move link, SDRAM and FT601 interfaces each meet their budget,
and ``ecppack --compress`` on its configuration, as ``make bit`` runs it,
gives 1,696,434 bytes. ``runs/placement.png`` now shows this seed. Seeds 1 and
2 miss mem by 1.0 and 0.2 MHz, seed 2 also tx by 1.8 MHz:

::

  seed 1
  mem    7.500 ns  worst   7.56 ns  2 of 3588 end points failing, 80 above 90%
         1    7.56 ns  u_mem.u_core.u_writer.pix_flushing  ->  u_mem.u_core.pix_out_take
         1    7.53 ns  u_mem.u_core.u_writer.close_held  ->  u_mem.u_core.u_writer.u_record_queue.push
  seed 2
  tx     6.667 ns  worst   6.75 ns  4 of 1502 end points failing, 71 above 90%
         4    6.75 ns  u_clk.u_tx_reset.rst_q  ->  u_plan.u_queue.read_copy
  mem    7.500 ns  worst   7.51 ns  8 of 3588 end points failing, 58 above 90%
         8    7.51 ns  u_mem.u_core.writer_rst  ->  u_mem.u_core.u_writer.crop_issued
  seed 3
  mem    7.500 ns  worst   8.50 ns  7 of 3588 end points failing, 92 above 90%
         1    8.50 ns  u_mem.u_core.u_pix_fifo.buffer_rd  ->  u_mem.u_core.u_writer.word_frame_half
         2    7.77 ns  u_mem.u_core.ctrl_rst  ->  u_mem.u_core.u_ctrl.debt_dec
         3    7.75 ns  u_mem.u_core.hreq_valid  ->  u_mem.u_core.u_host.req_last

The paths of runs P to R that the fixes named no longer appear. What is
left is mostly mem, where 58 to 92 end points lie within 10% of the period
on every seed and the worst path changes from seed to seed. One cause
recurs: the host engine's take, decided from its own valid flag and the
request slice's ready flag by the arbiter, into its address and burst
counters (seeds 1 and 3 of run Q, seeds 1 and 3 of run R).

Run S, commit 8dbe058
---------------------

Run S adds the fixes for run R's seeds 1 and 2: the move queue's tx side
re-times the tx reset in two registers of its own (commit e52276c), the
writer's FIFO takes use inverted copies of its flush registers, and its
issue counts take a ninth register of the mem reset chain (8dbe058). Seeds
1 and 2 routed (53 and 43 iterations). Seeds 3 and 4 came down to 305
(iteration 32) and 249 (iteration 47) overused wires and rose; they were
stopped by hand at iterations 47 and 67.

======  ======  ======  ======  ======  ======
Clock   Target  S 1     S 2     S 3     S 4
======  ======  ======  ======  ======  ======
rx      150.0   165.8   156.9   \-      \-
pix     100.0   110.0   99.26   \-      \-
plan    90.0    98.56   100.2   \-      \-
tx      150.0   164.3   161.5   \-      \-
mem     133.3   120.3   128.3   \-      \-
usb     100.0   107.6   127.8   \-      \-
osc     25.0    306.5   290.1   \-      \-
======  ======  ======  ======  ======  ======

::

  seed 1
  mem    7.500 ns  worst   8.31 ns  4 of 3591 end points failing, 36 above 90%
         2    8.31 ns  u_mem.u_core.u_pix_fifo.u_wr_rst_to_rd.q  ->  u_mem.u_core.u_pix_fifo.rd_bin
         1    7.66 ns  u_mem.u_core.u_writer.u_crop_queue.fetch  ->  u_mem.u_core.u_writer.u_crop_queue.ram.0.1
  seed 2
  pix   10.000 ns  worst  10.07 ns  4 of 32023 end points failing, 50 above 90%
         4   10.07 ns  u_pix.g_lane[].u_lane.g_slot[].g_parity[].read_select  ->  u_pix.g_lane[].u_lane.g_slot[].g_parity[].stored
  mem    7.500 ns  worst   7.96 ns  4 of 3591 end points failing, 39 above 90%
         4    7.96 ns  u_mem.u_core.u_writer.u_crop_queue.ram.0.1  ->  u_mem.u_core.u_writer.u_crop_queue.ram_data

The mem end points within 10% of the period fell from 58 to 92 on the seeds
of run R to 36 and 39. The misses that are left are the staging FIFO's
synchronized peer reset into its read pointer (the same path as seed 1 of
run Q), the crop queue's block RAM output into its fabric register (4.3 ns
of it the block RAM's clock to output), and on pix one lane's accumulator
read select. The host engine's take, the recurring cause of runs Q and R,
did not appear on these two seeds, but its fix (commit 329ae5d) and the
writer queues in LUT RAM (2857fa4) went into the next run anyway.

Run T, commit 2857fa4 (the release run's place and route)
---------------------------------------------------------

Run T is the pnr-seeds item of ``make release`` on a fresh clone of commit
2857fa4, with the flow's own ``PNR_TIMEOUT`` of 6,000 s. It adds the host
engine's request credits (commit 329ae5d) and the writer's record and crop
queues in LUT RAM (2857fa4). The image synthesizes to 37,436 LUT4, 7,016
CCU2C, 1,547 LUT RAM cells and 46,875 flip-flops, and packs to 65,424
TRELLIS_COMB (78%). All four seeds routed, in 48 to 97 iterations and 801
to 1,010 s, with no hold violation and the crossing check passing on each.

======  ======  ======  ======  ======  ======
Clock   Target  T 1     T 2     T 3     T 4
======  ======  ======  ======  ======  ======
rx      150.0   170.4   152.7   172.1   167.6
pix     100.0   73.26   95.82   92.87   88.70
plan    90.0    114.5   96.77   92.00   89.16
tx      150.0   196.7   152.9   175.3   178.4
mem     133.3   146.9   147.5   150.1   141.8
usb     100.0   120.4   108.8   116.2   117.5
osc     25.0    257.2   339.0   313.5   287.2
======  ======  ======  ======  ======  ======

mem meets on every seed with 6 to 13% to spare, and at most 6 of its 4,035
end points lie within 10% of the period, against 36 to 92 on runs R and S.
pix misses on every seed:

::

  seed 1
  pix   10.000 ns  worst  13.65 ns  26 of 32023 end points failing, 130 above 90%
        11   13.65 ns  u_pix.g_lane[].u_lane.line_roles  ->  u_pix.g_lane[].u_lane.s0_class[]
        14   11.44 ns  u_pix.g_lane[].u_lane.load_read  ->  u_pix.g_lane[].u_lane.class_cache[]
  seed 2
  pix   10.000 ns  worst  10.44 ns  11 of 32023 end points failing, 15 above 90%
         9   10.44 ns  u_clk.u_pix_reset.rst_q  ->  u_rx.u_core.u_watch.u_activity.q
  seed 3
  pix   10.000 ns  worst  10.77 ns  28 of 32023 end points failing, 77 above 90%
        20   10.77 ns  u_pix.g_lane[].u_lane.g_slot[].g_parity[].read_entry  ->  u_pix.g_lane[].u_lane.g_slot[].g_parity[].stored
         5   10.13 ns  u_pix.g_crop[].u_tap.write_pointer  ->  u_pix.g_crop[].u_tap.write_pointer
  seed 4
  pix   10.000 ns  worst  11.27 ns  17 of 32023 end points failing, 94 above 90%
         3   11.27 ns  u_pix.u_record.crop_read_pointer  ->  u_pix.u_record.third_key
         4   10.94 ns  u_pix.g_lane[].u_lane.line_roles  ->  u_pix.g_lane[].u_lane.s0_class[]
  plan  11.111 ns  worst  11.22 ns  3 of 7339 end points failing, 59 above 90%
         3   11.22 ns  u_occ_fifo.u_wr_rst_to_rd.q  ->  u_plan.u_sched.atoms

The pix misses are routing: 12.36 of the 13.65 ns on seed 1 and 10.01 of
10.77 on seed 3, where lane 6's class lookup and lane 7's accumulator read
take long detours. Lane 0 spreads over 53 by 33 tiles on seed 1 against 19
by 31 on seed 4 of run R, and seed 1 needed 97 router iterations. The pix
reset on seed 2 reaches the receiver's clock watch directly from the clock
unit, not through the receiver's pix reset root. None of these paths
changed from run R to run T, so the spread of the lanes, not a new cause,
decides pix on these seeds.

The release's four-state item failed on this commit: the planner's answer
to a read of TARGET_ROW0 at 18.0 us was unknown. The registered port valid
flag of commit 4c89556 had no start value, and its unknown first value
reached the target registers, which take no reset. It now starts clear
(the commit after 2857fa4), and ``make four-state`` on that commit is
recorded with the release run in ``runs/release_1_0.rst``.
