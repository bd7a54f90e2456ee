Record path in the image, first placement
=========================================

With the mem domain (SDRAM controller, record writer, host read engine), the
crop tap and pix record stream, the receiver's DELAYF training and the
register-per-crossing bridge in the tree, we placed and routed the whole image
on seed 2 alone to see where the full device puts the new paths. This run is
C. Its netlist was synthesized from the working tree at about 16:45 UTC on
the day of the mem integration, before the pix merger and the mem writer were
pipelined, so it is a preliminary run and its tree was not committed as such.
The flow is that of ``syn/flow.mk`` (static placer, router2), with the new
crossing extraction after routing.

Results
-------

======  ======  =====================  =================
Clock   Target  Run B, seeds 1-4       Run C, seed 2
======  ======  =====================  =================
rx      150.0   92.5 - 126.8           111.6
pix     100.0   65.4 - 82.9            67.5
plan    90.0    92.1 - 103.5           98.3
tx      150.0   114.4 - 130.3          123.8
mem     133.3   met                    85.5
usb     100.0   88.9 - 119.7           95.2
osc     25.0    met                    281.7
======  ======  =====================  =================

No hold violation was reported. The crossing check matched 2,698 routed paths
to its 38 listed crossings, with no unlisted path, no stale row and none over
its bound. The run took 2,095 s and 3.5 GB on a loaded machine.

Utilization after packing: 68,371 LUT4 (81.7%), 41,846 FF, 132 EBR, 96
MULT18X18D (one more, in the mem domain, after synthesis), 117 I/O and three
PLLs. Run B had 52,566 TRELLIS_COMB. The growth is the mem domain (about 3,700
cells), the receiver's training (about 1,900 LUT4) and the crop path (about
4,500 LUT4, most of it eight lane FIFOs in LUT RAM).

Worst paths
-----------

::

  mem  11.70 ns, 9.68 routing  u_pix_fifo reset synchronizer -> writer crop_load
                               -> ... -> writer close_hold (9 LUTs)
  pix  14.80 ns, 12.79 routing u_record row_queue -> merge_emit -> g_head[5].load
                               -> crop_head (3.51 ns last route)
  rx    8.96 ns, 7.67 routing  g_pair[11].u_packet.crc -> 4 LUTs -> crc
  tx    8.08 ns, 6.43 routing  u_link.phase -> u_link.load -> (1.90 ns)
                               -> u_plan.u_queue.skid[0] clock enable
  usb  10.50 ns, 7.91 routing  u_command.rd_ptr -> (2.87 ns) carry compare
                               -> usb_oe_n, usb_wr_n enables -> data_out

Causes and fixes
----------------

* mem and pix: the record writer's close decision and the crop merger's step
  decision are long LUT chains. Both were already known from their units out
  of context (mem 120 MHz, pix_record 96 MHz) and are being pipelined.
* rx: the CRC-12 update of a whole symbol in one cycle, which the training's
  extra logic pushed apart. The update is split into two stages.
* tx: the transmitter's load decision reaches the queue's skid buffer beside
  the block RAMs through four LUTs. The queue's tx port gets a registered
  ready.
* usb: the command buffer's room compare sits between its read pointer and
  the pin sequencer. The room decision is registered.
* The LUT count adds routing pressure everywhere. The crop FIFOs move into
  block RAM.

Not checked in this run: seeds 1, 3 and 4, the bitstream, and any path whose
clock already failed.
