Release run of commit 2b6c937
=============================

``make release`` ran on a fresh clone of commit 2b6c937 on the 15-core build
machine, with one other clean-clone CI run beside it for part of the time.
The RTL is that of commit 9507a42 with the rx and tx fixes named in
``runs/pnr_closure_2.rst``. A first start on commit 9507a42 was stopped after
four minutes, because the netlist and four-state benches of that commit were
the ones that could not finish, and the run was started again once they
were committed.

Summary
-------

``build/release/summary.txt``, 6,985 s in all::

    release of commit 2b6c937b92ae54dca807fd2b1f569f653e5944f4
    PASS  checkout            0 s
    PASS  build             212 s
    PASS  synth             574 s
    PASS  tb-full-long     3667 s
    PASS  tb-full          1861 s
    PASS  rates              28 s
    FAIL  ci               2214 s  exit 2
    PASS  coverage         1536 s
    PASS  netlist-sim      1162 s
    PASS  four-state       1423 s
    FAIL  pnr-seeds        4489 s  exit 2
    FAIL  bit                 0 s  exit 2
    9 passed, 3 failed

Items
-----

* ``tb-full-long`` and ``tb-full``: all 11 full-size cases pass bit-exact,
  the three long ones in 3,667 s.
* ``rates``: every rate that the release claims, measured from the token
  and SDRAM traces of the full-size cases::

    PASS readout: full frames 30, slowest 2.2027 ms (743.8 Mpix/s) against 2.2141 ms (740 Mpix/s)
    PASS pairs: 16 pairs at 599.7 to 600.0 Mb/s against 600 Mb/s
    PASS crops: full frames 30, lowest 245.2 MB/s over the readout against 245
    PASS latency: lists 24, longest header 206.0 us after the last pixel against 1000 us
    PASS efficiency: SDRAM data in 75.4% of cycles against 72%
    PASS host: 146.6 MB/s while frames stream against 125

  The SDRAM efficiency and the host rate fell from 84.8% and 196.4 MB/s at
  commit 4c4e321, because the FT601 port now writes at most every other
  edge. ``full_record_stream`` peaks at 450 bytes of crop staging.
* ``ci``: 28 of 28 short cases, the model tests, synthesis, packing and the
  pin check pass. lint fails, because the interface audit could not find the
  tx register decode that the tx fix of this release rewrote, and through it
  the planted check (its unmodified tree fails lint) and the planted
  self-test. Commit 960e9e6 fixes the audit script. RTL is not touched by it.
* ``four-state``: PASS, 219,281 samples from 13.0 to 232.3 us, 98 answer
  words to 26 commands, none unknown.
* ``coverage``: 97.0% of the RTL lines (4,429 of 4,568), all 28 short cases
  passing on both testbench models (``doc/coverage.rst``).
* ``netlist-sim``: ``ci_basic`` passes its 49 checks on the synthesized
  netlist, 2 ms simulated in 546 s.
* ``pnr-seeds``: fails on timing, below.
* ``bit``: fails, because no seed meets timing, so no bitstream is packed.

Place and route
---------------

Fmax in MHz from the routed timing, against run G (commit c059056) and
seed 1 of run H (commit 60bdf8a).

=======  ======  =============  ======  ======  ======  ======
Clock    Target  Run G          R 1     R 2     R 3     R 4
=======  ======  =============  ======  ======  ======  ======
rx       150.0   120.6 - 128.3  -       -       142.6   112.9
pix      100.0   85.5 - 93.0    -       -       81.3    85.3
plan     90.0    93.1 - 101.5   -       -       96.1    90.9
tx       150.0   150.0 - 171.6  -       -       153.8   153.5
mem      133.3   78.5 - 112.0   -       -       129.7   131.0
usb      100.0   108.8 - 133.7  -       -       97.4    96.0
osc      25.0    met            -       -       341.0   304.4
=======  ======  =============  ======  ======  ======  ======

Seeds 3 and 4 took 1,976 and 2,229 s, with router2 done after 75 and 137
iterations. Neither reports a hold violation, and both pass the crossing
check with 38 listed crossings and none unlisted, stale or over bound.
Seeds 1 and 2 were stopped in router2 about 4,465 s after synthesis, at
iteration 34 with 1,938 overused wires and rising, and at iteration 13 with
6,494, to free the machine for coverage and the netlist simulation. They
have no figures. Routing fails to converge on some seeds of every run since
the device passed 79% of its LUTs (run G seed 1, run H seeds 2 to 4).

The mem reset tree took mem from 78.5-112.0 MHz in run G to 129.7 and 131.0
MHz, 2 to 4 MHz short. tx meets on both seeds after the register decode
moved a cycle ahead. The worst paths of seeds 3 and 4:

* mem: the record writer's list trailer flag into the close page choice
  (7.72 ns, 5.88 ns routing), and the staging FIFO's ready into its fetch
  through a carry chain (7.63 ns).
* pix: a lane's input buffer through its fault logic (12.31 ns, 10.47 ns
  routing), and the record unit's frame drop flag into the result push
  (11.72 ns, 9.96 ns routing). The lanes and the record unit spread over
  most of the die (``runs/placement.png``).
* rx: a stripe FIFO's reset synchronizer into the line control's frame
  start (7.01 ns), and on seed 4 a pair's aligner into its CRC terms (8.86
  ns, 7.74 ns routing).
* usb: the registered TXE_N and the port's state into the bus release of the
  36 FT601 pins (10.27 ns, 9.15 ns routing), and on seed 4 the engine's
  access address into the early SOFT_RESET decode (10.41 ns).

``runs/placement.png`` is seed 3, the seed the I/O budget tables of
``doc/io_timing.rst`` come from. No seed meets every clock, so there is no
committed seed in the sense of the sign-off, and no bitstream.
