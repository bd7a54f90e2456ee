Release 1.3 runs
================

Runs of ``make release`` on the RTL of run C2 (``runs/pnr_release_1_3.rst``),
of runs D2 and D3 (``runs/pnr_fault_fixes.rst``), of run K
(``runs/pnr_grant_fix.rst``), of run L (``runs/pnr_open_frames.rst``) and
of run M (``runs/pnr_timing_repair.rst``), each from a fresh
clone on the 15-core build machine. Release 1.2 and its
runs are in ``runs/release_1_2.rst``.

Commit 89f206e
--------------

The RTL of commit 3aa71e8 (the receiver's pix reset repair and the timing
repairs, run M) with committed seed 5, and the four ``ci_pix_reset_line_``
cases. A run of ``make release`` on a fresh clone of commit 89f206e
(``env -i``, empty HOME, bare PATH) ran every item, and its summary reads
12 passed, 3 failed. Its synthesis wrote run M's netlist byte for byte (MD5
962466b9), and seeds 5, 1, 2, 3 and 4 gave run M's figures. Items ended
(status, seconds)::

    PASS  tools               9 s
    PASS  checkout            0 s
    PASS  build             132 s
    PASS  synth             545 s
    PASS  size-check          6 s
    PASS  copy-check         49 s
    PASS  tb-full-long     5412 s
    PASS  tb-full          3588 s
    PASS  rates              42 s
    FAIL  ci               2643 s  exit 2
    PASS  coverage         3239 s
    PASS  netlist-sim      1443 s
    FAIL  four-state       4132 s  exit 2
    FAIL  pnr-seeds        5580 s  exit 2
    PASS  bit                 4 s

* ``tb-full``: all 15 full-size cases pass bit-exact (28 to 65 checks
  each), the three calibration cases among them; ``tb-full-long``: its
  three cases pass (62, 84 and 96 checks).
* ``four-state``: stopped by its own 3,600 s limit at 370 us of simulated
  time, with no verdict, while the machine ran the 15 full-size cases and
  four place and route seeds beside it (a load of about 22 on 15 cores).
  The aligner's offset compares are 512 more LUT4 instances in the netlist
  that it simulates (their share of the time was not measured), and the
  item took 2,667 to 3,890 s in the earlier release runs. The same target run again on the clone with
  its limit raised to 9,000 s (``make four-state FOUR_LIMIT=9000``, at
  lower priority beside the rest of the release and a CI run) passed:
  524,642 samples from 13.0 to 537.6 us, none unknown, both lists equal to
  the model, 7,792 SDRAM writes, in 6,183 s of simulation. The committed
  limit stays 3,600 s, so the item fails under a release's load.
* ``pnr-seeds``: seed 5 meets every clock (rx 151.75, pix 105.97, plan
  105.23, tx 192.60, mem 152.84, usb 112.07 MHz) with no hold violation and
  40 of 40 crossings within their bounds, and its end points above 90% are
  eleven pix paths in the record unit (9.02 to 9.44 ns) and seven rx paths
  (up to 6.59 ns, the register unit's answer). Seeds 1 to 3 route with no
  hold violation and pass the crossing check but miss pix (92.25, 95.27 and
  92.58 MHz), seeds 1 and 3 also rx (146.26 and 142.78) and seed 2 usb
  (98.70), and seed 4 did not converge within 3,000 s of processor time.
  The item fails, because no seed other than the committed one meets every
  clock.
* ``bit``: packs seed 5 to 1,727,252 bytes.
* ``rates``: 10 passed, 0 failed, with the figures of commit e64a16a
  (readout 743.8 Mpix/s, crops 245.2 MB/s, header 205.2 us, repair list
  285.5 us, SDRAM 72.2%, host 133.0 MB/s).
* ``ci``: 9 passed, 3 failed. ``tb`` passed all 73 short cases in 2,592 s,
  the four ``ci_pix_reset_line_`` cases with 59 checks each. ``lint``
  failed on an unused bit of the rx register unit's request data
  (``UNUSEDSIGNAL``, ``request_data[8]``), which the register decode of
  run M's changes left without a reader, and ``planted`` and the
  self-test of the planted-bug script failed because the tree failed lint.
  Commit 09417b6 drops the bit. Its netlist differs from run M's only in
  an undriven bit of that register's net name, and seed 5 placed and
  routed from it gives a configuration identical byte for byte to the
  release's. A ``make ci`` of 09417b6 on a fresh clone passed ``lint``,
  ``ci-selftest`` and the other checks: 12 passed, 0 failed, ``tb`` with
  all 73 short cases (3,647 s), ``ci-selftest`` 3,178 s, ``planted`` 11 of
  11 rows caught (3,653 s), beside the end of the release.
* ``coverage``: 97.3% of the lines under ``rtl/`` (6,060 of 6,229), all 73
  short cases passing on both coverage models; ``doc/coverage.rst`` is
  generated from this run's data.
* ``netlist-sim``: the synthesized netlist runs ``ci_basic`` (49 checks,
  697 s) and ``ci_band_basic`` (60 checks, 879 s) to PASS.

Commit e64a16a
--------------

The RTL of commit 4792eab (the open-frame grant fix, run L) with committed
seed 18, and the case ``ci_tables_open_frames``. A run of ``make release``
on a fresh clone of commit e64a16a (``env -i``, empty HOME, bare PATH)
ran every item, and its summary reads 13 passed, 2 failed. It shared the
machine with seeds 13 to 20 of run L for its first hour. Its synthesis
wrote run L's netlist byte for byte (MD5 437fd6e6), and seeds 18, 1, 3
and 4 gave run L's figures. Items ended (status, seconds)::

    PASS  tools               6 s
    PASS  checkout            1 s
    PASS  build             180 s
    PASS  synth             456 s
    PASS  size-check         12 s
    PASS  copy-check         62 s
    PASS  four-state       3761 s
    PASS  tb-full          4847 s
    PASS  tb-full-long     7083 s
    PASS  rates              67 s
    PASS  ci               3566 s
    PASS  coverage       2248 s
    PASS  netlist-sim    1581 s
    FAIL  pnr-seeds        4380 s  exit 2
    FAIL  bit                 0 s  exit 2

* ``tb-full``: all 15 full-size cases pass bit-exact (28 to 65 checks
  each), the three calibration cases among them; ``tb-full-long``: its
  three cases pass (62, 84 and 96 checks).
* ``four-state``: 524,642 samples, none unknown, both lists equal to the
  model, 7,792 SDRAM writes.
* ``pnr-seeds``: no seed meets every clock. Seed 18 misses rx (139.61 MHz),
  seed 1 rx (123.09), seed 3 pix (98.11), seed 4 pix (84.52), plan (88.79)
  and rx (142.61), and seed 2 did not converge within 3,000 s of processor
  time, as in run L. Every routed seed has no hold violation and 40 of 40
  crossings within their bounds.
* ``bit`` fails, because seed 18 has no summary.
* ``rates``: 10 passed, 0 failed: readout 743.8 Mpix/s at the slowest of 42
  full frames against 740, crops 245.2 MB/s against 245, the longest list
  header 205.2 us after the last pixel against 1,000 us, the longest repair
  list 285.5 us after its band, SDRAM data in 72.2% of cycles against 72%,
  the host at 133.0 MB/s against 125.
* ``ci``: 12 passed, 0 failed. ``tb`` 3,490 s with all 69 short cases
  (``ci_tables_open_frames`` with 66 checks), ``ci-selftest`` 3,016 s with
  58 self-tests (the two of the new checks among them), ``planted`` 3,491 s
  with 11 of 11 rows caught and row 2 listed as equivalent.
* ``coverage``: 97.3% of the lines under ``rtl/`` (5,977 of 6,140), all 69
  short cases passing on both coverage models; ``doc/coverage.rst`` is
  generated from this run's data.
* ``netlist-sim``: the synthesized netlist runs ``ci_basic`` (49 checks,
  810 s) and ``ci_band_basic`` (60 checks, 1,057 s) to PASS.

Commit dab08d3
--------------

The RTL of commit f725be9 (the table grant fix, run K) with committed seed
18 and the copy table following the moved lines. A run of ``make release``
on a fresh clone of commit dab08d3 (``env -i``, empty HOME, bare PATH)
took every item, and its summary reads 14 passed, 1 failed. Its synthesis
wrote run K's netlist byte for byte (MD5
5383d757), and seeds 18 and 1 to 4 gave run K's configurations byte for
byte. Items ended (status, seconds)::

    PASS  tools               8 s
    PASS  checkout            0 s
    PASS  build             183 s
    PASS  synth             519 s
    PASS  size-check         12 s
    PASS  copy-check         56 s
    PASS  four-state       3119 s
    PASS  tb-full          4069 s
    PASS  tb-full-long     6019 s
    PASS  rates              42 s
    PASS  ci               3415 s
    PASS  coverage         2732 s
    PASS  netlist-sim      1335 s
    FAIL  pnr-seeds        4314 s  exit 2
    PASS  bit                 6 s

* ``tb-full``: all 15 full-size cases pass bit-exact (28 to 65 checks
  each), the three calibration cases among them; ``tb-full-long``: its
  three cases pass (62, 84 and 96 checks).
* ``four-state``: 524,642 samples, none unknown, both lists equal to the
  model, 7,792 SDRAM writes.
* ``pnr-seeds``: seed 18 meets every clock with run K's figures (rx 150.94,
  pix 100.01, plan 105.25, tx 183.25, mem 136.61, usb 116.47 MHz), no hold
  violation, 40 of 40 crossings within their bounds. Its end points above
  90% of the period are 6 pix (worst 10.00 of 10.00 ns, the record unit's
  stage write into its head key), 20 rx (worst 6.62 of 6.67 ns, a pair
  trainer's state into ``tried_mark``) and 13 mem (worst 7.32 of 7.50 ns,
  the record writer's ``head_line_ok``). Seeds 1 to 4 route and miss as in
  run K (seed 1 rx 138.87 and pix 99.14, seed 2 rx 146.09, seed 3 rx 149.45
  and mem 121.80, seed 4 rx 138.89 MHz), so the item fails, as it does
  whenever one of seeds 1 to 4 misses.
* ``bit`` packs seed 18 to 1,722,927 bytes.
* ``rates``: 10 passed, 0 failed, with the figures of the run of commit
  8ec80e3: readout 743.8 Mpix/s at the slowest of 42 full frames against
  740, crops 245.2 MB/s against 245, the longest list header 205.2 us after
  the last pixel against 1,000 us, the longest repair list 285.5 us after
  its band, SDRAM data in 72.2% of cycles against 72%, the host at 133.0
  MB/s against 125.
* ``ci``: 12 passed, 0 failed. ``tb`` 3,350 s with all 68 short cases (the
  three grant cases with 118, 211 and 44 checks), ``ci-selftest`` 2,860 s
  with 56 self-tests, ``planted`` 3,359 s with 11 of 11 rows caught and row
  2 listed as equivalent.
* ``coverage``: 97.3% of the lines under ``rtl/`` (5,977 of 6,140), all 68
  short cases passing on both coverage models; ``doc/coverage.rst`` is
  generated from this run's data, with the reason of the plan register
  reads moved to the LAST_COUNTS line, because the grant cases now read
  LAST_LIST.
* ``netlist-sim``: the synthesized netlist runs ``ci_basic`` (49 checks,
  598 s) and ``ci_band_basic`` (60 checks, 804 s) to PASS.

A first run on commit 1984cee failed ``copy-check``: ``syn/copies.csv``
named the reset chains of ``pix_top`` and ``plan_top`` by line number, and
the grant fix had moved them. It was stopped, the table was corrected
(commit dab08d3), and the run above started again from a fresh clone.
A run on commit 5dc7269 before it was stopped within a minute, when seed 18
was found to close and became the committed seed.

Commit 8ec80e3
--------------

The RTL of commit e4cc138 (run D3) with committed seed 10, and the planted
copies kept out of the caller's build folder. A run of ``make release`` on a
fresh clone of commit 8ec80e3 (``env -i``, empty HOME, bare PATH) took every
item, and its summary reads 14 passed, 1 failed. Its synthesis wrote run
D3's netlist byte for byte (MD5 6924ecb7), and seed 10 gave run D3's
configuration byte for byte. Items ended (status, seconds)::

    PASS  tools               5 s
    PASS  checkout            0 s
    PASS  build             174 s
    PASS  synth             462 s
    PASS  size-check         13 s
    PASS  copy-check         78 s
    PASS  four-state       3890 s
    PASS  tb-full          4968 s
    PASS  tb-full-long     7547 s
    PASS  rates              52 s
    PASS  ci               3772 s
    PASS  coverage         2303 s
    PASS  netlist-sim      1288 s
    FAIL  pnr-seeds        6380 s  exit 2
    PASS  bit                 7 s

* ``tb-full``: all 15 full-size cases pass bit-exact (28 to 65 checks
  each), the three calibration cases among them; ``tb-full-long``: its
  three cases pass (62, 84 and 96 checks).
* ``four-state``: 524,642 samples, none unknown, both lists equal to the
  model, 7,792 SDRAM writes.
* ``rates``: 10 passed, 0 failed, the figures of the run of commit e4d76a9
  below: readout 743.8 Mpix/s at the slowest of 42 full frames against
  740, crops 245.2 MB/s against 245, the longest list header 205.2 us after
  the last pixel against 1,000 us, the longest repair list 285.5 us after
  its band, SDRAM data in 72.2% of cycles against 72%, the host at 133.0
  MB/s against 125.
* ``ci``: 12 passed, 0 failed. ``tb`` 3,688 s with all 65 short cases,
  ``ci-selftest`` 3,189 s with 56 self-tests (``planted_own_build`` among
  them: no file of the copy in the caller's build folder), ``planted``
  3,691 s with 11 of 11 rows caught and row 2 listed as equivalent. Every
  planted copy built in its own ``build/tb/obj``.
* ``coverage``: 97.3% of the lines under ``rtl/`` (5,951 of 6,117), all 65
  short cases passing on both coverage models; ``doc/coverage.rst`` is
  generated from this run's data.
* ``netlist-sim``: the synthesized netlist runs ``ci_basic`` (49 checks,
  575 s) and ``ci_band_basic`` (60 checks, 812 s) to PASS.
* ``pnr-seeds``: seed 10 meets every clock with the figures of run D3 (rx
  156.99, pix 112.01, plan 109.75, tx 179.18, mem 137.67, usb 117.07 MHz),
  no hold violation, 39 of 39 crossings within their bounds, and its end
  points above 90% are those of the run of d202779 below (8 rx, worst 6.37
  of 6.67 ns, and 6 mem, worst 7.26 of 7.50 ns). All four other seeds were stopped by the 3,000 s
  wall-clock limit, seeds 1 and 2 among them, which route in 2,277 and
  2,108 s on a machine with less load (commit d202779 below): the item
  placed beside the 15 full-size cases and the four-state run, at a load
  of about 21 on 15 cores, and seed 10 took 2,784 s against 1,906 s.
  Commit a3800f7 therefore stops a seed after 3,000 s of processor time
  instead. Under that limit, on this run's netlist, seeds 1 and 2 gave
  the configurations of the run of d202779 byte for byte (1,916 and 1,707
  s of user time) and miss as there (seed 1 rx 126.58, pix 78.14, mem
  125.75 MHz; seed 2 rx 147.36 MHz), and seeds 3 and 4 were stopped at
  the limit (2,993 s of user time, 2,770 and 2,755 s wall) in router2 with
  7,128 and 7,307 overused wires and rising, as at 3,000 s wall-clock
  before. These four seeds ran with ``make BUILD=...`` on a copy of the
  netlist, not as the release's item.
* ``bit`` packs seed 10 to 1,716,831 bytes, as in the run of d202779.

Commit d202779
--------------

The committed seed 10 and the planted copies' own build folders, on the
RTL of commit e4cc138. A run of ``make release`` on a fresh clone of commit
d202779 took the layout items and CI (``RELEASE_ITEMS="tools checkout
synth size-check copy-check pnr-seeds bit ci"``). Its synthesis wrote run
D3's netlist byte for byte (MD5 6924ecb7), and seed 10 gave run D3's
configuration byte for byte. Items ended (status, seconds)::

    PASS  tools               6 s
    PASS  checkout            0 s
    PASS  synth             441 s
    PASS  size-check          8 s
    PASS  copy-check         69 s
    FAIL  pnr-seeds        5513 s  exit 2
    PASS  bit                 6 s
    FAIL  ci                     (stopped, see below)

* ``pnr-seeds``: seed 10 meets every clock (rx 156.99, pix 112.01, plan
  109.75, tx 179.18, mem 137.67, usb 117.07 MHz), no hold violation, 39 of
  39 crossings within their bounds, routed in 1,906 s. Seeds 1 and 2 route
  and miss as in run D3; seeds 3 and 4 were stopped at 3,000 s in router2
  (overuse of about 6,400 and 9,000 wires), so the item fails, as the
  flow's item does whenever a seed of 1 to 4 misses. Seed 10's end points
  above 90% of the period are 8 rx of 9,024 (pair headers into the line
  controller's piece compare, 6.37 ns, and three trainer paths, 6.06 to
  6.11 ns) and 6 mem of 4,275 (the record writer's ``head_line_ok`` into
  ``rec_holes``, 7.26 ns, and ``rec_count``, 7.06 ns, of 7.50 ns). An
  earlier version of this record named the rx end points only.
* ``bit`` packs seed 10 to 1,716,831 bytes.
* ``ci`` failed: its testbench model did not build (the link found no
  objects, and a repeat found invalid precompiled headers), which fits two
  Verilator runs in one folder; every check that simulates failed behind
  it, and ``ci-selftest`` was still waiting for the tree's verdicts when
  the run was stopped. Cause, found afterwards in this run's logs: the
  planted copies still built into the item's folder (each copy's log
  shows ``-Mdir .../release/ci/tb/obj``), because make exports a
  command-line ``BUILD`` to the environment of its recipes as well as in
  ``MAKEFLAGS``, and commit d202779 removed only ``MAKEFLAGS``. The ``tb``
  check had started on an up-to-date model, and its cases then found the
  model gone. Commit 8ec80e3 removes the caller's command-line
  variables from the copies' environment and gives each copy's make
  ``BUILD=build``. ``bash .ci/run`` on a
  clean clone of commit d5245a9 (this tree with records added) passed 12
  of 12 checks: ``tb`` 3,423 s with all 65 short cases, ``ci-selftest``
  2,872 s, ``planted`` 3,431 s (11 of 11 bugs caught), about 61 minutes in
  all.
* A first run of the layout items on commit 2bf7d8c (the seed alone) lost
  its five nextpnr runs to the kernel's out-of-memory killer after 1,215 s
  (see Commit e4d76a9).

Commit e4d76a9
--------------

The RTL of commit e4cc138 (run D3), before its committed seed was chosen.
A run of ``make release`` on a fresh clone of commit e4d76a9 was started
without the layout items (``RELEASE_ITEMS`` without ``pnr-seeds`` and
``bit``), which run D3 was placing beside it. Its synthesis wrote run D3's
netlist byte for byte (MD5 6924ecb7). Items ended (status, seconds)::

    PASS  tools               5 s
    PASS  checkout            0 s
    PASS  build             204 s
    PASS  synth             525 s
    PASS  size-check         11 s
    PASS  copy-check         62 s
    PASS  four-state       3180 s
    PASS  tb-full          4179 s

* ``tb-full``: all 15 full-size cases pass bit-exact, the three
  calibration cases among them.
* ``four-state``: 524,642 samples, none unknown, both lists equal to the
  model, 7,792 SDRAM writes.
* ``tb-full-long``: its three cases (``full_record_stream``,
  ``full_stall_periods``, ``full_stall_overrun``) pass, 62, 96 and 84
  checks; they had run about 2.5 hours, beside the other items, when the
  run was stopped, and ended on their own.
* ``rates``, run by hand afterwards with the item's own command
  (``scripts/release_summary.py rates``) on this run's logs: 10 passed, 0
  failed. Readout of 42 full frames at 743.8 Mpix/s at the slowest against
  740, 16 pairs at 599.7 to 600.0 Mb/s, crops at 245.2 MB/s at the lowest
  against 245 with none incomplete, the longest list header 205.2 us after
  the last pixel against 1,000 us, bands at 743.6 Mpix/s, the longest
  repair list 285.5 us after the band, SDRAM data in 72.2% of cycles
  against 72%, the host at 133.0 MB/s while frames stream against 125.
* ``ci`` was stopped after 55 minutes, with the run, when the planted
  copies were found rebuilding the testbench model in the item's own build
  folder: ``make ci BUILD=...`` handed ``BUILD`` to every copy's make in
  ``MAKEFLAGS``, so the ``tb`` check's later cases could run a copy's
  model. Commit d202779 gives the copies an environment without the make
  variables, and its own run repeats the item. ``coverage`` and
  ``netlist-sim`` therefore did not run. The copies' compiles in one
  folder (one reached 41 GB) ran the 48 GB machine out of memory: the
  kernel ended several compiles and the five nextpnr runs of a first layout
  run of commit 2bf7d8c, and a separate ``netlist-sim`` of this commit was
  stopped in its model build to free memory.

Commit bcb6d17
--------------

Release 1.3 with the four fault fixes and their cases. A run of ``make
release`` on a fresh clone of commit bcb6d17 (the RTL of commit 2054996)
was still running when this record was written. Its synthesis wrote the
netlist of run D2 byte for byte (MD5 f559f44f), and seeds 3 and 4 gave
run D2's configurations byte for byte (``runs/pnr_fault_fixes.rst``). Items
ended at that time (status, seconds)::

    PASS  tools               8 s
    PASS  checkout            0 s
    PASS  build             150 s
    PASS  synth             414 s
    PASS  size-check         10 s
    FAIL  copy-check          0 s  exit 2
    PASS  four-state       2667 s
    PASS  tb-full          3770 s
    FAIL  pnr-seeds        3000 s  exit 2
    FAIL  bit                 0 s  exit 2

* ``copy-check`` failed because three rows of ``syn/copies.csv`` still
  gave the line numbers of the RTL before the fixes (the first, plan_top.sv
  line 52, stopped the check). Commit 8446210 moves them, and
  ``syn/copy_check.py`` on this run's netlist then passes with all 31 rows.
* ``pnr-seeds`` and ``bit``: no seed meets every clock. Seeds 3 and 4 route
  with no hold violation and all 39 crossings within their bounds, seeds 1
  and 2 were stopped at 3,000 s, and the committed seed 4 has no summary,
  so ``bit`` fails.
* ``four-state``: 524,642 samples, none unknown, both lists equal to the
  model, 7,792 SDRAM writes, as on commit 76e720d.
* ``tb-full``: all 15 full-size cases pass bit-exact.
* Not ended: ``tb-full-long`` (its three cases had run 105 minutes),
  ``rates`` behind it, ``ci``, ``coverage`` and ``netlist-sim``. Of ``ci``'s
  ``tb`` check, 34 of the 65 short cases had ended, all passing, the four
  new cases among them, with 13 cases at a time taking 12 to 22 minutes each
  while the full-size cases and a separate netlist simulation shared the
  machine. CI's 2,700 s limit per check would have stopped the ``tb``
  check under that load, so commit 27f6115 gives a check 4,500 s. A
  separate ``make netlist-sim`` on this commit had not ended either.

Commit 76e720d
--------------

Release 1.3. A run of ``make release`` on a fresh clone of commit 76e720d
(the RTL of commit 503aa22, committed seed 4) was still running when this record was written. The synthesis
wrote the netlist of run C2 byte for byte (MD5 0084ffce), so the place and
route repeats run C2, and seed 4's configuration is that of run C2 byte for
byte. Items ended at that time (status, seconds)::

    PASS  tools               5 s
    PASS  checkout            0 s
    PASS  build              92 s
    PASS  synth             283 s
    PASS  size-check          7 s
    PASS  copy-check         38 s
    PASS  four-state       1773 s
    PASS  tb-full          2721 s
    FAIL  ci               2729 s  exit 2
    FAIL  pnr-seeds        3806 s  exit 2
    PASS  bit                 8 s

* ``tb-full``: all 15 full-size cases pass bit-exact, ``full_cal_loop_9``,
  ``full_cal_recal_read`` and ``full_cal_tap_20`` among them.
* ``four-state``: 524,642 samples, none unknown, both lists equal to the
  model, 7,792 SDRAM writes.
* ``pnr-seeds``: the figures of run C2. Seed 4 meets every clock; seeds 1
  and 2 miss, seed 3 stopped after 3,000 s. ``bit`` packs seed 4 to
  1,717,465 bytes.
* ``ci``: 8 of 12. ``lint`` failed on the interface audit, which still
  expected the mem register decode of release 1.2 (``addr[19:2]``); the
  audit was changed to the decode of offsets 0 to 6 with word 7 refused,
  and the duplicate ``CALIBRATION`` table was taken out of
  ``interface.rst``. ``tb`` hit its 2,700 s time-out with 61 short cases
  while ``tb-full-long``, a separate ``.ci/run`` and a coverage run shared
  the machine, and ``ci-selftest`` and ``planted`` failed because the tree
  failed ``lint`` and ``tb``.
* Not ended: ``tb-full-long``, ``rates``, ``coverage``, ``netlist-sim``.
  ``netlist-sim`` passed on the same netlist in a separate run
  (``ci_basic`` 49 checks, ``ci_band_basic`` 60).

Commit 8c26a41
--------------

A run on a fresh clone of commit 8c26a41 (same RTL) was stopped after 14
minutes, because ``copy-check`` failed: its row for the line decision copies
counted the arrival registers behind the LUT4 copies (10 against 4). The
copies are LUTs and not register copies, so commit 76e720d takes the row out
of the table, and the four LUT4 instances were found in that run's netlist.
