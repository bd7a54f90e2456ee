Release 1.1 runs
================

Runs of ``make release`` on the repair pass, each from a fresh clone on the
15-core build machine, newest first. The run on commit 68d0821 is the
release 1.1 run. Release 1.0 and its runs are in
``runs/release_1_0.rst``.

Commit 68d0821
--------------

Release 1.1. A run of ``make release`` on a fresh clone of commit 68d0821
(RTL of run AC, ``runs/pnr_repair_4.rst``, committed seed 3) in 4,306 s,
with pytest already installed. The synthesis wrote the netlist of run AC
byte for byte (MD5 189a672c), so the place and route repeats run AC::

    release of commit 68d08219710638e2ff6ea5ab5b98fce9507a9509
    PASS  tools               6 s
    PASS  checkout            0 s
    PASS  build              67 s
    PASS  synth             279 s
    PASS  size-check          7 s
    PASS  tb-full-long     2311 s
    PASS  tb-full          1539 s
    PASS  rates              31 s
    PASS  ci               1138 s
    PASS  coverage          839 s
    PASS  netlist-sim       717 s
    PASS  four-state       1195 s
    FAIL  pnr-seeds        3001 s  exit 2
    PASS  bit                 3 s
    13 passed, 1 failed

* ``tb-full-long`` and ``tb-full``: all 15 full-size cases pass bit-exact,
  the four band cases among them. ``rates`` passes its ten verdicts with the
  figures of the run on ac12c11 below, line for line: readout 2.2027 ms
  (743.8 Mpix/s) or less, bands 743.6 Mpix/s or more, pairs 599.5 to 600.0
  Mb/s, frame crops 245.2 MB/s and band crops 260.1 MB/s or more, longest
  frame list header 205.2 us and repair list header 285.5 us after the last
  pixel, SDRAM data 72.2% of cycles, host 133.1 MB/s (132.3 MB/s with bands
  one line time apart, not held).
* ``size-check``: every figure of the 8 units within 1.1 times its size at
  release 1.0, the largest growth the merge's flip-flops (+7.1%), then the
  pixel lane's LUT positions (+4.8%). The netlist is 35,350 LUT4, 7,142
  CCU2C, 1,597 LUT RAM cells and 46,800 flip-flops.
* ``ci``: 11 passed, 0 failed, with the 42 short cases and all planted
  bugs. ``coverage``: 97.5% of the RTL lines (5,304 of 5,441), minimum 90%;
  ``doc/coverage.rst`` is written from this run.
* ``netlist-sim``: ``ci_basic`` passes its 49 checks (3 ms simulated, 307
  s) and ``ci_band_basic`` its 60 (4 ms, 401 s) on the synthesized netlist.
* ``four-state``: 426,811 samples from 13.0 to 439.8 us, 210 answer words to
  63 commands, the frame's and the band's lists equal to the model (70
  moves), 7,784 SDRAM writes, none unknown.
* ``pnr-seeds`` fails, as listed in the known issues: seed 3, the committed
  seed, meets every clock with no hold violation and passes the crossing
  check (rx 172.95, pix 101.12, plan 119.45, tx 176.96, mem 135.89, usb
  120.76 MHz). Seed 1 misses mem (128.14 MHz), and seeds 2 and 4 were
  stopped at 3,000 s, as in run AC.
* ``bit``: ``ecppack --compress`` writes 1,694,559 bytes from seed 3.

Commit ac12c11
--------------

The first release 1.1 run, replaced by the run on 68d0821. A run of ``make
release`` on a fresh clone of commit ac12c11 (RTL and flow of run Z3b,
committed seed 2) in 4,513 s, with pytest already
installed. The synthesis wrote the netlist of run Z3b byte for byte, so the
place and route repeats run Z3b and the first run on ecc3af2::

    release of commit ac12c1167c19afd80d41e2b4297af46bff804dc7
    PASS  tools               5 s
    PASS  checkout            0 s
    PASS  build              80 s
    PASS  synth             279 s
    PASS  size-check          9 s
    PASS  tb-full-long     2450 s
    PASS  tb-full          1648 s
    PASS  rates              29 s
    PASS  ci               1198 s
    PASS  coverage          876 s
    PASS  netlist-sim       706 s
    PASS  four-state       1340 s
    FAIL  pnr-seeds        3000 s  exit 2
    PASS  bit                 3 s
    13 passed, 1 failed

* ``tb-full-long`` and ``tb-full``: all 15 full-size cases pass bit-exact,
  the four band cases among them. ``rates`` gives the ten verdicts of the
  run on ecc3af2 below, line for line.
* ``size-check``: every figure of the 8 units within 1.1 times its size at
  release 1.0, the largest growth the merge's flip-flops (+7.1%).
* ``ci``: 11 passed, 0 failed, with the 42 short cases and all planted
  bugs. ``coverage``: 97.5% of the RTL lines (5,266 of 5,403), minimum 90%.
* ``netlist-sim``: ``ci_basic`` passes its 49 checks (3 ms simulated, 300
  s) and ``ci_band_basic`` its 60 (4 ms, 401 s) on the synthesized netlist.
* ``four-state``: 426,801 samples from 13.0 to 439.8 us, 210 answer words to
  63 commands, the frame's and the band's lists equal to the model (70
  moves), 7,784 SDRAM writes, none unknown.
* ``pnr-seeds`` fails, as listed in the known issues: seed 2, the committed
  seed, meets every clock with no hold violation and passes the crossing
  check (rx 172.03, pix 109.69, plan 117.43, tx 199.40, mem 137.85, usb
  124.80 MHz). Seed 3 misses pix (85.80 MHz), and seeds 1 and 4 were stopped
  at 3,000 s.
* ``bit``: ``ecppack --compress`` writes 1,682,767 bytes from seed 2.

Commit ecc3af2
--------------

A run of ``make release`` on a fresh clone of commit ecc3af2, the RTL and
flow of run Z3b (``runs/pnr_repair_3.rst``) with committed seed 2. Its
synthesis wrote the netlist of run Z3b byte for byte (MD5 98d54f90), so its
place and route repeats run Z3b. We stopped it after ``bit``, with
``coverage`` running and ``netlist-sim`` not started, because its ``ci``
item had failed::

    PASS  tools               4 s
    PASS  checkout            0 s
    PASS  build              76 s
    PASS  synth             222 s
    PASS  size-check          8 s
    PASS  tb-full-long     2383 s
    PASS  tb-full          1612 s
    PASS  rates              29 s
    FAIL  ci               1138 s  exit 2
    PASS  four-state       1245 s
    FAIL  pnr-seeds        3001 s  exit 2
    PASS  bit                 3 s

* ``ci`` failed on ``tb`` and therefore on ``planted``: ``TB_CASES`` took
  every case not named ``full_``, so the four-state run's own case
  (``four_state_band``) joined the short cases, and CI generates only the
  ``ci_`` cases. Commit ac12c11 limits ``TB_CASES`` to the ``ci_`` cases.
  The 42 ``ci_`` cases passed.
* ``pnr-seeds``: seed 2 meets every clock as in run Z3b. Seed 3 misses pix
  (85.80 MHz), and seeds 1 and 4 were stopped at 3,000 s. Seed 1 had routed
  in run Z3b, where it missed rx and pix, but on this more loaded machine
  its router had not finished in time.
* ``rates``, every verdict passing::

    PASS readout: full frames 36, slowest 2.2027 ms (743.8 Mpix/s) against 2.2141 ms (740 Mpix/s)
    PASS pairs: 16 pairs at 599.7 to 600.0 Mb/s against 600 Mb/s
    PASS crops: full frames 36, lowest 245.2 MB/s over the readout against 245
    PASS latency: lists 30, longest header 205.2 us after the last pixel against 1000 us
    PASS band readout: bands 7, slowest 743.6 Mpix/s against 740 Mpix/s
    PASS band pairs: 16 pairs at 599.5 to 599.6 Mb/s against 600 Mb/s
    PASS band crops: bands 7, last write at most 10.9 us after the readout against 20.6 us, lowest 260.1 MB/s
    PASS band latency: repair lists 7, longest header 285.5 us after the band's last pixel against 1000 us
    PASS efficiency: SDRAM data in 72.2% of cycles against 72%
    PASS host: 133.1 MB/s while frames stream against 125, full_band_stream_tight 132.3 MB/s with bands closer than 52 line times not held
