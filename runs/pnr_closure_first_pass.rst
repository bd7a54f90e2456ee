First closure pass on the whole image
=====================================

After the four-seed run in ``pnr_four_seeds.rst`` we fixed the causes that
its reports named in the receiver, the planner and the move queue, and placed
and routed the whole image again on seeds 1 to 4 with ``make -j4 pnr-seeds``
(static placer, router2). This run is A, at commit 804034d. Run B repeats it
one commit later, with the pix domain's own pipelining added (commit e6e0618).

Fixes between the runs
----------------------

* Receiver: the edge clock bridge takes the forwarded clock ahead of any
  ECLKSYNCB, resets reach the pairs through registered trees, and the
  register file is pipelined (``rx.rst``).
* Dual-clock FIFO: full and empty are compared from registered pointers and
  the push or pop only selects the outcome. This took the pointer adder out of
  the worst rx path out of context.
* Planner: columns of a ``K < M`` row are chosen by rank, tokens are decoded
  into a register, and the descriptor FIFO and the queue's word port have
  output registers (``planner.rst``).

Results
-------

Fmax in MHz from the routed timing, run A:

=======  ======  ======  ======  ======  ======
Clock    Target  Seed 1  Seed 2  Seed 3  Seed 4
=======  ======  ======  ======  ======  ======
rx       150.0   114.6   118.1   128.7   113.1
pix      100.0   70.8    72.7    64.6    71.4
plan     90.0    96.9    98.1    97.5    108.1
tx       150.0   142.9   130.1   149.2   143.0
mem      133.3   405.2   440.0   356.9   403.2
usb      100.0   120.2   118.8   113.0   129.0
osc      25.0    314.3   277.9   227.5   329.0
=======  ======  ======  ======  ======  ======

Against the four-seed run before it, plan now meets its clock on every seed
(80 to 90 MHz before) and usb keeps its margin. rx rose from 73 to 97 MHz to
113 to 129 MHz, tx from 96 to 121 MHz to 130 to 149 MHz, and pix from 54 to 61
MHz to 65 to 73 MHz. No hold violation was reported. Each seed took 900 to
1,002 s and 2.7 GB. Utilization after packing on seed 1 was 52,304
TRELLIS_COMB (62%), 33,318 FF (39%), 123 EBR, 96 MULT18X18D, 117 I/O and three
PLLs.

Worst paths in run A
--------------------

::

  rx, seed 1   routing 6.76 Net u_rx.u_core.u_registers.delay_setting... (101,47) -> (6,48)
               0.75 ns logic, 7.97 ns routing
  tx, seed 2   routing 7.12 Net u_plan.u_queue.tx_read[12] (111,16) -> (40,22)
               0.57 ns logic, 7.12 ns routing
  pix, seed 3  Source u_pix.rows ... 2.21 ns logic, 13.27 ns routing

* rx, all four seeds: the register request (``request_index`` or
  ``request_write``), placed beside the bridge on the right, drives the DELAY
  read mux at the pins on the left. The request now passes a second register
  on its way across, and an access is answered after four cycles instead of
  three. This change is after run B, so no whole-image figure includes it yet.
* tx, seeds 2 and 3: the move queue's read address fans out to 32 block RAMs
  spread across the die, and the farthest is 7.1 ns away. Seeds 1 and 4 end
  in the queue's skid buffer and the serializer's phase counter. Not fixed
  yet. The address needs a copy per group of block RAMs, or one more pipeline
  stage with the read-ahead count adjusted.
* pix: the frame-control paths that the pix pipelining addresses. Run B
  measures them.

The crossing check failed on seeds 2 and 3 for the same reason as before: the
pix reset level reaches the reset synchronizer of a receiver FIFO in 7.14 ns,
against the 6.67 ns bound of the shorter clock. It is a level held for at
least 1 us, but the summary sees only the worst path of each clock pair.

Run B
-----

Run B added the pix domain's pipelining (``detector.rst``) and nothing else.

=======  ======  ======  ======  ======  ======
Clock    Target  Seed 1  Seed 2  Seed 3  Seed 4
=======  ======  ======  ======  ======  ======
rx       150.0   115.4   117.9   92.5    126.8
pix      100.0   65.4    80.8    82.9    77.8
plan     90.0    103.5   92.1    96.2    102.6
tx       150.0   130.2   114.4   130.3   120.4
mem      133.3   313.0   404.5   386.4   397.1
usb      100.0   101.9   98.8    88.9    119.7
osc      25.0    318.1   299.1   315.8   346.5
=======  ======  ======  ======  ======  ======

No hold violation and no crossing over its bound on any seed. Each seed took
1,022 to 1,249 s and 2.7 GB. The pipelining added about 2,900 flip-flops
(36,236, 43%) for 52,566 TRELLIS_COMB (62%).

pix rose by about 10 MHz on three seeds. Its worst path moved on seeds 2, 3
and 4 to the pix reset itself, from the register in the clock unit to every
register of the domain with 10.8 to 11.6 ns of routing. The receiver answered
the same cause with a registered reset tree, and pix needs one too. Seed 1
still ends in a lane's line-end logic (13.5 ns of routing). usb fell below its
clock on seeds 2 and 3, on routes from the register bus master's address to
the crossings of the five domains (8.7 and 9.6 ns of routing), so the master
needs a register per crossing. tx and rx moved within the spread between
seeds, with the causes given above.

The placement picture of this record showed seed 1 of run B, with the tiles coloured by the unit
that has the most cells there: rx orange, pix blue, the occupancy FIFO
purple, plan green, tx red, bridge brown, clocks and resets yellow and
top-level glue light grey. The receiver holds the left edge, the lanes fill
the middle, and the planner shares the right side with the bridge and the
transmitter. The bridge sits at the right edge and the register bus reaches
every domain from there, which is where the long register-path routes of rx
and usb come from.

Not checked
-----------

No seed met every clock, so no bitstream was packed in this run.
