Place and route after the fault fixes of release 1.3
====================================================

Four faults were fixed in one RTL change on release 1.3 (commit 76e720d):
the record unit's clearing walk for a frame that the merger leaves early
(``pix_record``), the owed start and end tokens in front of the pix-to-plan
crossing (``pix_top``), the transmitter's flush on a plan reset (``tx_link``,
``plan_top``) and the register and read command payloads kept through a usb
reset (``regbus_cdc``, ``host_read``). Both runs below used the committed
flow (``make pnr-seeds``, static placer, router2, ``syn/place_rules.py``) with
no allow-fail option.

Run D1
------

Run D1 placed the RTL of commit 5da4092 with the first version of the token
fix, whose queue full flag was not yet registered (netlist 36,750 LUT4, 7,508
CCU2C, 48,894 flip-flops, against 36,682, 7,488 and 48,835 in run C2).
Seeds 1 and 4 routed in 1,344 and 1,335 s with no hold violation and all 39
crossings within their bounds. Seeds 2 and 3 were stopped in router2
(iterations 59 and 129) when the token fix changed again.

=====  ======  ======  ======
Clock  Target  Seed 1  Seed 4
=====  ======  ======  ======
rx     150.0   147.12  150.92
pix    100.0   101.79  98.97
plan   90.0    110.22  96.77
tx     150.0   160.38  172.15
mem    133.3   140.13  146.20
usb    100.0   120.89  126.81
=====  ======  ======  ======

Seed 4, the committed seed of run C2, kept rx at 150.92 MHz but missed pix
on a record unit path from the band row registers through ``start_pop`` and
``start_overflow`` into the third step stage, six LUT levels with 8.63 ns of
routing over rows 36 to 84. Seed 1 missed rx on pair 11's aligner into its
parser (5.86 ns of routing at the left edge).

Run D2
------

Run D2 placed the RTL of commit 2054996, the final fixes (netlist MD5
f559f44f, 36,758 LUT4, 7,509 CCU2C, 1,597 LUT RAM cells, 48,895
flip-flops, 66,476 LUT positions with the LUT RAM). Seeds 3 and 4 routed in
1,584 and 1,393 s with no hold violation and all 39 crossings within their
bounds. Seeds 1 and 2 were stopped in router2 when the release run of commit
bcb6d17 started, whose synthesis wrote the same netlist byte for byte and
whose place and route gave seeds 3 and 4 the same configurations byte for
byte. In that run router2 did not converge on seeds 1 and 2 (1,755 overused
wires at iteration 270 and 5,231 at iteration 57), and the flow stopped both
at 3,000 s. The register request and answer handshakes, which now keep their
payload through a usb reset, stay within their 13.33 and 20.00 ns bounds
(2.38 and 5.37 ns on seed 4), and the transmitter's plan flush is taken from
the descriptor FIFO's own synchronizer, so it adds no crossing.

=====  ======  ======  ======
Clock  Target  Seed 3  Seed 4
=====  ======  ======  ======
rx     150.0   147.65  143.55
pix    100.0   100.17  98.65
plan   90.0    103.84  103.48
tx     150.0   165.13  173.01
mem    133.3   152.42  122.17
usb    100.0   125.11  122.12
=====  ======  ======  ======

No seed meets every clock. The worst paths are long routes in logic that the
fixes did not change:

* Seed 3 misses only rx, by 1.6%: the register file's ``sense_found`` at
  (33,64) and its enable logic at (11,33), by the pairs whose CFLAG reports
  it reduces, 2.93 ns of routing each way.
* Seed 4 misses rx on stripe 2's writer into its FIFO's LUT RAM (6.21 ns of
  routing), the run C2 cause, pix on the pix domain reset from the clock unit
  at (122,52) into ``reset_chain`` at (55,54), 9.45 ns on one net, and mem on
  the host read engine's ``mem_state`` into the enables of ``next_addr``,
  placed 54 columns from the engine's control (7.43 ns of routing).

Next fixes
~~~~~~~~~~

Each of these cuts a path that this run showed, and none was made here,
because the fixes had to be verified and released first:

* land the pairs' sense reports in a register by the pairs before the
  register file's ``sense_found`` enable,
* add a pix reset stage by the pix unit, as the tx side of the move queue
  has,
* give the host read engine's take of ``command_seen`` a copy by
  ``next_addr``.

