Whole image with the record path, four seeds
============================================

Run D places and routes the whole image at commit 4c4e321 on seeds 1 to 4
with ``make -j4 pnr-seeds`` (static placer, router2, crossing extraction after
routing). Its tree has every unit of the record path in it: the mem domain
with the SDRAM controller and record writer, the crop tap and pix record
stream with its FIFOs in block RAM, the receiver's DELAYF training, the
register-per-crossing bridge, the registered queue tx port and the split
receiver CRC. Run E repeats it one commit later (e1bb02a), with the mem reset
registered on its way into the mem domain, because run D's seeds 1 and 2
ended the mem clock on that net.

Results
-------

Fmax in MHz from the routed timing. Run B (commit e6e0618) is the last
four-seed run before the record path.

=======  ======  =============  ======  ======  ======  ======
Clock    Target  Run B          D 1     D 2     D 3     D 4
=======  ======  =============  ======  ======  ======  ======
rx       150.0   92.5 - 126.8   121.6   116.6   128.4   -
pix      100.0   65.4 - 82.9    81.9    79.4    75.3    -
plan     90.0    92.1 - 103.5   102.9   93.9    101.2   -
tx       150.0   114.4 - 130.3  148.3   162.3   156.2   -
mem      133.3   met            85.2    95.1    94.8    -
usb      100.0   88.9 - 119.7   106.3   108.7   104.1   -
osc      25.0    met            274.0   285.1   264.0   -
=======  ======  =============  ======  ======  ======  ======

Seed 4 of run D was still in router2 at iteration 196 with 631 overused
wires after 90 minutes and was stopped to free the machine for the clean
CI run, so it has no figures.

Run E, commit e1bb02a:

=======  ======  ======  ======  ======  ======
Clock    Target  E 1     E 2     E 3     E 4
=======  ======  ======  ======  ======  ======
rx       150.0   102.0   128.3   106.2   107.2
pix      100.0   79.5    82.3    87.1    68.0
plan     90.0    99.1    106.3   91.3    95.3
tx       150.0   162.8   164.3   142.3   139.5
mem      133.3   92.8    98.7    110.9   106.9
usb      100.0   97.6    124.0   113.7   105.4
osc      25.0    324.5   306.8   268.2   263.9
=======  ======  ======  ======  ======  ======

The registered mem reset takes the mem clock from 85.2 to 95.1 MHz in run D
to 92.8 to 110.9 MHz in run E, still short of 133.3. Seeds
1 to 4 of run E took 1,808 to 2,297 s. Their crossing check first found
the three resets of the new register into the FIFO synchronizers unlisted,
because yosys names the register ``mem_rst_local``. The row matches that name
since commit 3f2a36b, and all four seeds then pass the check with no
unlisted, stale or over-bound crossing.

Across runs D and E, plan meets its clock on every finished seed, usb on
every one but seed 1 of run E (97.6 MHz), and tx on four of seven. rx, pix
and mem miss on every seed. No seed meets every clock, so neither run has a
committed seed with a second one to confirm it.

No hold violation was reported on any seed. The crossing check matched every
routed crossing path (2,698 on each seed) to one of its 38 listed crossings,
none over its bound. On seeds 2 and 3 it first reported the ``lists_done``
row as stale, because the reset-level row, widened for the mem reset copy,
claimed those paths first. The row was narrowed in commit fbf7134 and both
seeds pass again with the same extraction.

Utilization after packing (run D): 65,441 TRELLIS_COMB of 83,640 (78%),
42,397 flip-flops, 156 EBR, 96 MULT18X18D, 117 I/O, 51 SIOLOGIC (every SDRAM
register) and three PLLs. The preliminary run C had 68,371 with the crop
FIFOs in LUT RAM. Each seed took 2,100 to 3,040 s and 3.2 GB on a machine
that was running other jobs; routing needed up to 147 router2 iterations.

Worst paths
-----------

::

  mem  D1  11.74 ns, 11.05 routing  u_clk.u_mem_reset.rst_q -> u_writer.list_match_q
  mem  D2  10.52 ns,  9.83 routing  u_clk.u_mem_reset.rst_q -> u_ctrl.powered_up
  mem  D3  10.55 ns,  8.72 routing  u_ctrl req_write, do_rw -> u_arbiter pop, push (6 LUTs)
  pix  D1  12.21 ns,  9.87 routing  u_record.slot_follow -> follower_flags (8 LUTs, carry)
  pix  D2  12.59 ns, 10.76 routing  u_rx g_stripe[1].u_guard.first -> first (8 LUTs)
  pix  D3  13.29 ns,  8.11 routing  g_crop[0].u_tap.pixel_mem -> u_record.merge_queue
  rx   D1   8.23 ns,  7.29 routing  u_registers.request_index -> g_pair[15].u_train
                                    -> g_pair[8].u_train.hold -> delay_word
  rx   D3   7.79 ns,  6.85 routing  u_registers.request_write -> g_pair[3].u_train.hold
  tx   D1   6.74 ns,  5.45 routing  u_queue.u_flushing.q -> tx_read (4 LUTs)

Causes and fixes
----------------

* mem: the mem reset leaves one register in the clock unit and reaches every
  mem register across the die. Run E takes it through two registers that the
  placer can put beside the mem domain. Behind it are the handshake between
  the SDRAM scheduler and the arbiter (six LUTs with 2.4 ns routes) and the
  record writer's decisions, which out of context already reach only 159 to
  163 MHz against 177. Not fixed in this round.
* pix: the crop merger's key selection and step flags, and the pix-side
  guard of a stripe FIFO. The merger alone reaches 118.5 to 127.5 MHz out of
  context against 133. Not fixed in this round.
* rx: the DELAY register request now also reaches each pair's trainer (hold
  and tap writes) and the read of its state, sixteen pairs spread over the
  left edge. A per-pair register stage on both ways is the next step.
* tx: met on seeds 2 and 3. Seed 1 ends in the queue's flush flag into the
  tx read pointer (148.3 MHz).
* usb and plan meet their clocks on every seed of run D.

Placement
---------

``placement.png`` now shows seed 2 of run E, coloured as before with the mem
domain in dark grey. The receiver holds the left edge and the pix domain the
middle. The mem domain lies along the top, next to the SDRAM pins in banks 0
and 1, and reaches over to the bridge (brown) and the transmitter (red) at
the top right. The planner takes the right side. The mem domain's long
routes come from this spread: its scheduler sits by the pins on the top
edge, while its record writer and the FIFOs from pix and plan follow their
sources inward.

Not checked: the bitstream, since clocks fail. Run D's seed summaries were
written with the crossing list of commit e1bb02a for seeds 2 to 4 and of
4c4e321 for seed 1.
