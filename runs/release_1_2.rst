Release 1.2 runs
================

Runs of ``make release`` on the RTL of run R4 (``runs/pnr_release_1_2.rst``),
each from a fresh clone on the 15-core build machine, newest first. The
run on commit 511e601 is the release 1.2 run. Release
1.1 and its runs are in ``runs/release_1_1.rst``.

Commit 511e601
--------------

Release 1.2. A run of ``make release`` on a fresh clone of commit 511e601
(the RTL of commit f03521b with the LUT4 simulation model fixed, committed
seed 1) in 4,827 s, beside a ``.ci/run`` of commit 771a1b9 for its last 45
minutes. The synthesis wrote the netlist of run R4 byte for byte (MD5
bd050fb7)::

    release of commit 511e601af6e530ebf010da7db6606d3c8312b6fe
    PASS  tools               4 s
    PASS  checkout            0 s
    PASS  build              66 s
    PASS  synth             248 s
    PASS  size-check          9 s
    PASS  copy-check         43 s
    PASS  tb-full-long     2425 s
    PASS  tb-full          1483 s
    PASS  rates              58 s
    PASS  ci               1421 s
    PASS  coverage         1121 s
    PASS  netlist-sim       736 s
    PASS  four-state       1156 s
    PASS  pnr-seeds        1124 s
    PASS  bit                 2 s
    15 passed, 0 failed

* ``tb-full-long`` and ``tb-full``: all 15 full-size cases pass bit-exact.
  ``rates`` passes its ten verdicts with the figures of release 1.1, line
  for line: readout 2.2027 ms (743.8 Mpix/s) or less, bands 743.6 Mpix/s or
  more, pairs 599.5 to 600.0 Mb/s, frame crops 245.2 MB/s and band crops
  260.1 MB/s or more, longest list header 205.2 us and repair list header
  285.5 us after the last pixel, SDRAM data 72.2% of cycles, host 133.1
  MB/s (132.3 MB/s with bands closer than the spacing, not held).
* ``pnr-seeds``: the figures of run R4. Seeds 1, 2 and 4 meet every clock
  with no hold violation and every crossing within its bound; seed 3 misses
  rx at 149.14 MHz. ``bit`` packs seed 1 to 1,664,373 bytes.
* ``ci`` 12 of 12, ``coverage`` 97.4% (5,328 of 5,468 lines),
  ``netlist-sim`` ``ci_basic`` 49 checks and ``ci_band_basic`` 60,
  ``four-state`` 426,811 samples with none unknown, both lists equal to
  the model, 7,784 SDRAM writes, ``size-check`` with the merge's
  flip-flops the largest growth (+7.2%), ``copy-check`` 31 rows.
* The same ``four-state`` bench with the fixed model, run on the netlist of
  the f03521b run with a monitor on the line controller, showed its flush
  copies known from reset and both lists equal to the model.

Commit f03521b
--------------

A run of ``make release`` on a fresh clone of commit f03521b (RTL of commit
753ba5d, committed seed 1) in about 82 minutes. The synthesis wrote the
netlist of run R4 byte for byte (MD5 bd050fb7), so the place and route
repeats run R4::

    release of commit f03521bb132b98544166c947196972462d3e385c
    PASS  tools               5 s
    PASS  checkout            0 s
    PASS  build              87 s
    PASS  synth             331 s
    PASS  size-check          9 s
    PASS  copy-check         53 s
    PASS  tb-full-long     2659 s
    PASS  tb-full          1806 s
    PASS  rates              33 s
    PASS  ci               1172 s
    PASS  coverage          912 s
    PASS  netlist-sim       817 s
    FAIL  four-state       2130 s  exit 2
    PASS  pnr-seeds        1304 s
    PASS  bit                 4 s
    14 passed, 1 failed

* ``pnr-seeds``: all four seeds route, seeds 1, 2 and 4 meet every clock
  with no hold violation and every crossing within its bound, seed 3 misses
  rx at 149.14 MHz. Every figure equals run R4's.
* ``rates`` passes its ten verdicts with the figures of release 1.1, line
  for line.
* ``ci`` 12 of 12, ``coverage`` 97.4% (5,328 of 5,468 lines),
  ``netlist-sim`` ``ci_basic`` 49 checks and ``ci_band_basic`` 60, ``bit``
  1,664,373 bytes.
* ``four-state`` failed. No frame was admitted, and the rx register
  ``FRAMING_ERRORS`` read back unknown. The cause was the LUT4 simulation
  model, not the RTL: it tested an unknown input with ``x !== x``, which is
  false, so any unknown input gave an unknown output. The rx flush copies of
  commit 6b34b0a are the first LUT4 instances whose input (``line_kept``) is
  unknown after reset, until the first line is decided; with ``checking``
  and ``waiting`` low the copy is 0 in hardware and in the RTL. A monitor
  on the four-state bench showed ``flush_feed`` unknown from the first
  microsecond with both low. Reverting only the rx change made the bench
  pass (frame and band lists equal to the model, two records closed), while
  reverting the record unit or the move queue change did not. The model was
  fixed in commit 511e601, which changes no RTL.
