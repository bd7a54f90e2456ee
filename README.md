# fyne-arr

Production image of an atom-array imager and rearrangement planner for the
Lattice LFE5U-85F, grade 8, CABGA381. Each 1280x1280 camera frame from the
sensor link becomes a 100x100 occupancy map and a tweezer move list on the move
link, and every frame is recorded in SDRAM, where the host reads it over the
USB bridge.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification (`spec.rst`), ports, framings, registers and record (`interface.rst`), pins (`pins.rst`), clocks and resets (`clocks.rst`), floorplan, I/O timing budgets (`io_timing.rst`), size, coverage, unit notes, design review, verification, known issues |
| `rtl/` | SystemVerilog: `common/` package and crossing cells, `rx/`, `pix/`, `plan/`, `tx/`, `bridge/`, `mem/`, `top/` |
| `constraints/` | pin and clock constraints (`fyne_top.lpf`) |
| `syn/` | synthesis, packing and place-and-route flow, the routed clock-crossing check and its crossing list, the floorplan, the size table and the I/O budget generator |
| `sim/ecp5/` | simulation models of the ECP5 primitives that yosys leaves as black boxes |
| `model/` | bit-exact reference model, frame synthesizer and case generator (Python, numpy) |
| `model_check/` | Murphi models of the move-link stall protocol and the record commit |
| `tb/` | top-level testbench (`tb/top/`) and unit testbenches (`tb/unit/`) |
| `tests/` | model tests, case definitions, planted-bug table |
| `runs/` | records of the runs that decided something |

## Test

CI runs `bash .ci/run`, which installs what it needs, runs `make ci` and ends
with `N passed, N failed`. The checks are lint with the interface audit,
the model tests, case generation, the top-level testbench on the short
cases, synthesis, the growth check of every unit against its size at commit
a604bff, the count of every register copy that the RTL relies on
(`make copy-check`), packing with every port constrained, the per-bank pin
check, the self-tests of every check on bad inputs (the crossing check among
them) and the planted bugs.

Outside CI:

| Command | What it does |
|---|---|
| `make release` | installs the packages as CI does, then every release check from a clean checkout into one summary, `build/release/summary.txt` |
| `make tb-full` | full-size frames through the top-level testbench, with latency, R6 stalls and the record stream with the host reading flat out |
| `make tb-coverage` | line coverage of the RTL over every short case, failing below 90% |
| `make netlist-sim` | `ci_basic` and `ci_band_basic` (short frames and their bands) on the synthesized netlist of the whole image |
| `make four-state` | a four-state Icarus run of the image through one short frame and its band after reset, failing on any X or Z at an output or in a register answer |
| `make pnr` / `make pnr-seeds` | place and route of the whole image, the committed seed (`SEED` in `syn/flow.mk`) or it and seeds 1 to 4, each with the routed crossing check; `pnr-seeds` also lists the end points above 90% of the period of every seed that meets timing |
| `make crossings SEED=n` | the crossing check again on a routed seed |
| `make endpoints SEED=n` | every failing register input of a routed seed, per clock, with the nets of its path |
| `make bit` | bitstream, once a seed meets timing |
| `make io-timing SEED=n` | the I/O budget tables of `doc/io_timing.rst` from a routed seed |
| `python3 syn/census_report.py ...` | span, fan-out, unit fill and router overuse tables of a placed or routed seed, from dumps of `syn/net_census.py` (commands in `runs/census_release_1_1.rst`) |
| `make model` | the Murphi protocol models (needs `apt-get install rumur`) |
| `make -C tb/unit/<unit>` | unit testbenches and out-of-context timing (`make -C tb/unit/pix timing-keys` times the record unit with its crop key RAMs) |

build/ holds every output and may be a link to a cache folder.

## Status

### Main after release 1.3

The head of main is release 1.3 with seven faults fixed, each with a case
that failed before the fix and passes now:

- a band with no rows after a band of the wrong length left stale crop lines
  that blocked the crops of every later frame (`ci_band_stale_crops`, and
  `crop_band_stale` in the crop unit testbench),
- frames or bands that came faster than the planner lost their lists, got
  them out of order or got OK lists without moves, because the token queue
  in front of the pix-to-plan crossing dropped tokens (`ci_token_overload`,
  and `token_backlog` and `token_plan_reset` in the pix unit testbench),
- a plan reset under a committed list sent other frames' moves under that
  list's header with a valid CRC, or left it open
  (`ci_plan_reset_held_list`, `ci_plan_reset_wire`, and three plan reset
  cases in the move link unit testbench),
- a usb reset just before a register crossing took its request gave the
  domain a request nobody sent, and the read command crossing had the same
  shape (`tb/unit/bridge/tb_crossing_reset.sv`),
- after a plan or pix reset the table grant came before a closed frame's
  list, so a threshold write changed an OK list, or never came
  (`ci_tables_plan_reset_early`, `ci_tables_plan_reset_lost`,
  `ci_tables_pix_reset`, and `grant_plan_reset` in the pix unit testbench),
- with the tables granted before frame 0, the end of an open frame 0 after
  configuration or a pix reset took the grant away for 170 ns, or about 2 us
  with a tx reset, so table writes were refused (`ci_tables_open_frames`).
  The grant matches the kept number of the last closed frame only while
  that frame is waited for (`doc/detector.rst`, Tables),
- a pix reset while one of a frame's last lines arrived left the cut line's
  pixels in the receiver's pair buffers, so the next frames went out OK
  with other moves, or the receiver stopped taking lines for good
  (`ci_pix_reset_line_26_1p0`, `ci_pix_reset_line_26_1p4`,
  `ci_pix_reset_line_27_1p0`, `ci_pix_reset_line_27_1p4`,
  `runs/pix_reset_last_line.rst`). The pair buffers are held clear and the
  parsers drop their packets while the pix side is in reset, and the pair
  flags follow the packets, so a failure between the admission and the
  start stays with its line (`doc/rx.rst`, Stripe writers).

Its RTL is that of commit 3aa71e8, with one unused register bit dropped in
commit 09417b6, and it also shortens the paths that run
L missed on: the rx trainer's and register unit's enables, the aligner's
symbol compare, the drift divider's start, the record unit's key stage and
key picks, the site unit's row start and the record writer's table writes
(`runs/pnr_timing_repair.rst`). Seeds 5, 9 and 13 of seeds 1 to 13 meet
every clock on it (run M), and seed 5 is the committed seed, shown in
`runs/placement.png`. The other figures below come from a `make release`
of commit 89f206e on a fresh clone (`runs/release_1_3.rst`, section
Commit 89f206e), which ended 12 passed, 3 failed (`ci`, `four-state` and
`pnr-seeds`, below). Commit 09417b6 after it drops an unused register bit
that failed lint, and seed 5 routed from its netlist gives the release's
configuration byte for byte. The later commits change documents, run
records and the coverage reasons only.

Met:

- Function: the 15 full-size cases of `tb-full` pass bit-exact (3,588 s),
  the three calibration cases among them, and so do the three long ones
  of `tb-full-long` (5,412 s). All 73 short cases pass (the release's `ci`
  item, 2,592 s), the four `ci_pix_reset_line_` cases with 59 checks
  each, and they fail on the RTL of commit 39ef9c0 (11 or 20 checks
  each).
  The release's `ci` item failed on lint (an unused register bit, fixed in
  commit 09417b6), and a `make ci` of 09417b6 on a fresh clone passed 12
  of 12 checks (`tb` 73 of 73, self-tests, planted bugs 11 of 11).
- Line coverage 97.3% of the lines under `rtl/` over the 73 short cases
  (6,060 of 6,229, `doc/coverage.rst`, from the release run). The
  synthesized netlist runs `ci_basic` (49 checks) and `ci_band_basic` (60
  checks) to PASS.
- Rates (the release's `rates` item): readout 743.8 Mpix/s at the slowest
  of 42 full frames against 740, crops 245.2 MB/s against 245, the longest
  list header 205.2 us after the last pixel against 1,000 us, the longest
  repair list 285.5 us after its band, SDRAM data in 72.2% of cycles
  against 72%, the host at 133.0 MB/s while frames stream against 125.
- Place and route, committed seed: seed 5 meets every clock (rx 151.75,
  pix 105.97, plan 105.23, tx 192.60, mem 152.84, usb 112.07 MHz) with no
  hold violation and all 40 crossings within their bounds, in run M and
  again in the release, and `make bit` packs it to 1,727,252 bytes. The
  I/O budgets close on it with the assumed part figures marked
  (`doc/io_timing.rst`).
- The size check passes (37,696 LUT4, 7,497 CCU2C, 49,171 flip-flops,
  67,394 LUT positions), and every register copy that the RTL relies on is
  in the netlist (`make copy-check`).

Not met or not run (`doc/known_issues.rst` has each with its cause):

- Place and route, other seeds: the release rule that one of the other
  seeds must also meet every clock fails. Seeds 1 to 3 miss pix (92.25,
  95.27 and 92.58 MHz), seeds 1 and 3 also rx, and seed 4 did not converge
  in router2 within 3,000 s of processor time, so the release's
  `pnr-seeds` item fails. Seeds 9 and 13 of run M also meet every clock.
  The misses are routes of 8 to 10 ns inside the record unit.

  | Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 5 (committed) |
  |---|---|---|---|---|---|
  | rx | 150.0 | 146.26 | 170.36 | 142.78 | 151.75 |
  | pix | 100.0 | 92.25 | 95.27 | 92.58 | 105.97 |
  | plan | 90.0 | 101.99 | 100.58 | 113.65 | 105.23 |
  | tx | 150.0 | 178.95 | 186.22 | 167.98 | 192.60 |
  | mem | 133.3 | 138.37 | 136.37 | 143.20 | 152.84 |
  | usb | 100.0 | 127.65 | 98.70 | 127.40 | 112.07 |

- The four-state run missed its 3,600 s limit in the release (370 us of
  537.6 simulated at a load of about 22). Run again with a 9,000 s limit,
  beside the end of the release and a CI run, it passed (524,642 samples, none unknown, both lists equal to the
  model, 6,183 s).
- Out of context, `pix_top` misses 133 MHz (118.57, 130.50 and 125.50 MHz,
  on a crop key RAM output into the key stage), and the mem core meets 177
  MHz on five of seeds 1 to 8. The rx core with the aligner change was not
  timed out of context.
- CI takes 45 to 65 minutes against the aim of 20 (the release's `ci` item
  2,643 s and the `make ci` of 09417b6 about 3,700 s, with 73 short cases). `bash .ci/run` itself was not run on this
  head.

### Release 1.3

Release 1.3 is commit 76e720d: release 1.2 with the bring-up calibration, so
that the first board runs the release bitstream. The image finds the figures
of the parts and the board that release 1.2 assumed, or takes them over the
register bus (`doc/bringup.rst` gives the order on a board and
`doc/interface.rst` the registers):

- the IDDRX2F bit order and the DELAYF direction sense, from TRAIN and CFLAG
  after configuration, kept through rx resets (`BIT_ORDER`, `DELAY_SENSE`);
- the DELAYF tap size, as the bit width in taps that the first pair whose
  second eye edge closes measures, else a host width (`BIT_WIDTH`, `EYE`),
  with each pair's errors in `ERROR_PAIRS` (`doc/rx.rst`, Calibration);
- the SDRAM loop delay, by a sweep of both capture edges (rising at E + 5,
  falling at E + 5.5) and 128 taps of a DELAYF on every DQ input, which
  covers loops of 0 to 9.1 ns, kept through mem resets (`CAPTURE`,
  `CALIBRATION`, `doc/record.rst`, Read capture calibration);
- the `usb_clk` insertion, which PLL D on U16 with its feedback through the
  primary network takes out of the FT601 budget, with a 45-tap input delay
  that closes input hold against the PLL's assumed phase error
  (`doc/bridge.rst`);
- the move-link clock phase, a DELAYF that the host sets (`CLOCK_DELAY`),
  with a test sequence for the controller's receiver (`TEST_MODE`).

The design review of the calibration (R19 to R24) is in
`doc/design_review.rst` with the case that covers each. Its committed seed
is 4. A `make release` on a fresh clone of it was still running when this README
was written: 10 of its 15 items had ended (`runs/release_1_3.rst`), and
`tb-full-long`, `rates`, `coverage` and `netlist-sim` had not. Every
figure below comes from that run unless another run is named.

Met:

- Function: the 15 full-size cases of `tb-full` pass bit-exact, the three
  calibration cases among them (loop delay 9 ns, a recalibration during a
  host read, 20 ps taps). The 19 short calibration cases passed on the
  integrated RTL before the rx timing fixes of commit 503aa22, and after
  those fixes eight short cases were run and passed (`ci_basic`,
  `ci_link_errors`, `ci_resets`, `ci_band_basic`, `ci_train_walk`,
  `ci_cal_tap_20`, `ci_cal_rx_sense`, `ci_cal_bit_order`), with the rx,
  mem, tx and bridge unit testbenches. The four-state run passes (524,642
  samples, none unknown, both lists equal to the model), and the netlist
  of 503aa22 runs `ci_basic` (49 checks) and `ci_band_basic` (60) to PASS
  in a separate run.
- Place and route, committed seed: seed 4 meets every clock with no hold
  violation and all 39 crossings within their bounds (run C2,
  `runs/pnr_release_1_3.rst`), and `make bit` packs it to 1,717,465 bytes;
  `runs/placement.png` showed it then. The smallest margin is rx at 150.92 MHz
  (0.6%). All four I/O budgets close with the assumed part figures marked,
  the FT601's without a board measurement (`doc/io_timing.rst`, tables from
  seed 4).

  | Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
  |---|---|---|---|---|---|
  | rx | 150.0 | 146.93 | 140.27 | not routed | 150.92 |
  | pix | 100.0 | 89.08 | 87.49 | not routed | 109.95 |
  | plan | 90.0 | 104.38 | 96.28 | not routed | 107.76 |
  | tx | 150.0 | 169.23 | 172.59 | not routed | 165.54 |
  | mem | 133.3 | 127.44 | 144.45 | not routed | 139.37 |
  | usb | 100.0 | 128.50 | 126.21 | not routed | 117.58 |

- The size check passes on the five units without calibration logic, and
  lists the three with it (`doc/size.rst`). The netlist is 36,682 LUT4,
  7,488 CCU2C, 1,597 LUT RAM cells and 48,835 flip-flops, 61,240 LUT
  positions, 2,965 more than release 1.2. Every register copy that the RTL
  relies on is in it (`make copy-check`, 31 rows).

Not met or not run (`doc/known_issues.rst` has each with its cause):

- The release run's `ci` item failed: `lint` on the interface audit, which
  still expected the mem decode of release 1.2 (fixed in the commit after
  76e720d, in `scripts/interface_audit.py` and `doc/record.rst` only, the
  audit now passes), and `tb` by its 2,700 s time-out with all 61 short
  cases while three other full runs shared the machine, so `ci-selftest`
  and `planted` failed behind them. `tb-full-long`, `rates`, `coverage` and
  `netlist-sim` had not ended, and neither had a separate `.ci/run` and
  coverage run, so the rates, CI with all 61 short cases and the line
  coverage of release 1.3 are not stated here.
- Only one seed of four meets every clock, not two. Three runs of three RTL
  versions cut every structural miss they showed and gave no, one and no
  closing seed; what limits the image now is routing under congestion
  (`runs/pnr_release_1_3.rst`). Seed 3 did not route in 3,000 s.
- The calibration costs about 2,965 LUT positions, not the few hundred LUTs
  the plan expected, and the image takes 61,240 against the estimate of
  48,400.
- The FT601 and PLL figures, the DELAYG's fixed delay and the tap size range
  of 20 to 30 ps are still assumed, and a repair still costs about a hundred
  moves.
- The crop key path of the record unit reaches 124 to 126 MHz out of
  context, short of the 133 MHz a unit is given (`doc/detector.rst`).

### Release 1.2

Release 1.2 is commit 511e601: the RTL of release 1.1 with its routing
demand cut at the cause that the record of release 1.1 names
(`runs/census_release_1_1.rst`). The lanes' multipliers, which free
placement strung along a full multiplier row, are fixed to one run of
twelve sites per lane on rows 34 and 58 (`doc/floorplan.rst`), and the
paths that the new placements showed were cut (the record unit's key
gather, replaced by key stages, 981 LUT positions less; the rx line
controller's broadcast; the move queue's reset; the record writer's slot
ring). Its committed seed is 1. `make release` on a fresh clone of it ran
for 4,827 s on the 15-core build machine and passed all 15 of its items
(`runs/release_1_2.rst`, section Commit 511e601). Every figure below comes
from that run unless another run is named. A `.ci/run` on a clean clone of
commit 771a1b9 (documents only on top of 511e601) passed 12 of 12 checks.

Met:

- Place and route: all four seeds route within the flow's 3,000 s limit
  (914 to 1,070 s in run R4), and seeds 1,
  2 and 4 meet every clock with no hold violation and every routed
  crossing within its bound. The smallest margin on the committed seed is
  rx at 156.99 MHz, 4.7% over its target. `make bit` packs seed 1 to
  1,664,373 bytes; `runs/placement.png` showed it then. The I/O budgets are as in
  release 1.1 (`doc/io_timing.rst`, tables from seed 1).

  | Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
  |---|---|---|---|---|---|
  | rx | 150.0 | 156.99 | 162.52 | 149.14 | 166.22 |
  | pix | 100.0 | 106.83 | 100.19 | 108.47 | 104.20 |
  | plan | 90.0 | 106.30 | 106.17 | 101.95 | 101.92 |
  | tx | 150.0 | 191.94 | 171.06 | 196.54 | 155.91 |
  | mem | 133.3 | 144.78 | 138.06 | 141.52 | 136.82 |
  | usb | 100.0 | 112.82 | 121.08 | 133.51 | 116.51 |

- Function and rates: all 15 full-size cases pass bit-exact, and the ten
  rate verdicts pass with the figures of release 1.1, line for line. CI's
  checks pass with all 42 short cases and the planted bugs.
- The size check against release 1.0 passes (largest growth the merge's
  flip-flops, +7.2%). The netlist is 34,329 LUT4, 7,182 CCU2C, 1,597 LUT
  RAM cells and 46,381 flip-flops, 58,275 LUT positions (`doc/size.rst`).
  Every register copy that the RTL relies on is in it (`make copy-check`).
- Line coverage over the 42 short cases is 97.4% (5,328 of 5,468 lines).
  The synthesized netlist runs `ci_basic` (49 checks) and `ci_band_basic`
  (60 checks) to PASS, and the four-state run shows no unknown output after
  reset with both lists equal to the model.

Not met (`doc/known_issues.rst` has each with its cause):

- Seed 3 misses rx at 149.14 MHz on a broadcast of the line controller
  that was not cut. Seed 2 has pix at 0.2% and seed 4 mem at 2.6% to
  spare, so a change of the RTL can still cost a seed.
- The image takes 58,275 LUT positions against the estimate of 48,400; the
  receiver needs one trainer per pair (`doc/size.rst`).
- A repair costs about a hundred moves or more, not the tens the plan aims
  at. The FT601 and SDRAM budgets rest on assumed part and board figures,
  and the FT601 input hold on a board measurement of the `usb_clk`
  insertion.

### Release 1.1

Release 1.1 is commit 68d0821, the repair pass of `doc/spec.rst` (Bands and
the repair plan): after a frame's list has been carried out, the head of the
camera sends a band of the target rows and up to eight spare rows a side,
and the planner fills the remaining holes from the spare rows. Its
committed seed is 3. `make release` on a fresh clone of it ran for 4,306 s
on the 15-core build machine and passed 13 of its 14 items, all but
`pnr-seeds`, which needs a second closing seed (`runs/release_1_1.rst`,
section Commit 68d0821). Every figure below comes from that run unless
another run is named. An earlier release 1.1 run on commit ac12c11 (seed 2)
is recorded in the same file.

Met:

- Function: the receiver, lanes, site and record unit, record writer,
  scheduler, merge and transmitter take bands, bit-exact against the model.
  All 15 full-size cases pass, the four band cases among them, and CI's
  checks pass with all 42 short cases (14 of them `ci_band_*`) and the
  planted bugs (rows 10 to 12 from the repair logic, all caught).
- Rates (`scripts/release_summary.py rates`): frames read out in 2.2027 ms
  or less (743.8 Mpix/s) and bands at 743.6 Mpix/s or more, 16 pairs at
  599.5 Mb/s or more, frame crops at 245.2 MB/s or more and band crops at
  260.1 MB/s or more, SDRAM data in 72.2% of its cycles (target 72%), and
  the host at 133.1 MB/s (target 125) while frames and bands stream at the
  specification's spacing. The last header of each of 30 frame lists leaves
  205.2 us or less after its frame's last pixel, and of each of 7 repair
  lists 285.5 us or less after its band's, against 1 ms. With bands one
  line time apart the host reads 132.3 MB/s, listed and not held.
- Place and route: seed 3 meets every clock with no hold violation and every
  routed crossing within its bound, and `make bit` packs it to 1,694,559
  bytes; `runs/placement.png` showed it then. It meets every I/O budget with the
  assumed part and board figures marked (`doc/io_timing.rst`), except the
  FT601 input hold, which needs the `usb_clk` insertion below 1.66 ns and
  has no figure for it, so the board must measure it.

  | Clock | Target MHz | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
  |---|---|---|---|---|---|
  | rx | 150.0 | 172.95 | 154.85 | stopped | stopped |
  | pix | 100.0 | 101.12 | 110.91 | stopped | stopped |
  | plan | 90.0 | 119.45 | 105.23 | stopped | stopped |
  | tx | 150.0 | 176.96 | 185.63 | stopped | stopped |
  | mem | 133.3 | 135.89 | 128.14 | stopped | stopped |
  | usb | 100.0 | 120.76 | 108.20 | stopped | stopped |

- The size check against release 1.0 passes (largest growth the merge's
  flip-flops, +7.1%). The netlist is 35,350 LUT4, 7,142 CCU2C, 1,597 LUT
  RAM cells and 46,800 flip-flops.
- Line coverage of the RTL over the 42 short cases is 97.5% (5,304 of 5,441
  lines); `doc/coverage.rst` lists the uncovered blocks with a reason each.
- The synthesized netlist runs `ci_basic` (49 checks) and `ci_band_basic`
  (60 checks, frames with their bands) to PASS in the top-level testbench.
- A four-state Icarus run sends one short frame and its band after the
  training and shows no X or Z on any output or register answer (426,811
  samples); both lists equal the model, with 7,784 SDRAM writes. Its
  self-test catches a planted register without reset after the frame.
- In the model's closed loop (`doc/repair.rst`) a 60x60 target with 0.1%
  loss a move keeps 6.5 holes after its frame's list, and the repair leaves
  0.15 to 0.2, with 113 moves (eight spare rows) or 206 (four) against 338
  to 380 for the same band planned by the release 1.0 rule.

Not met (`doc/known_issues.rst` has each with its cause):

- The image closes on one seed of four, where a release needs two. Seed 1
  misses mem (128.14 MHz) on the record writer's flush fan-out, and seeds 2
  and 4 did not finish routing in 3,000 s. Runs Y to AC
  (`runs/pnr_repair_2.rst` to `runs/pnr_repair_4.rst`) each cut the misses
  of the run before at their causes, and no cut path failed again, but each
  new placement brought other long routes on a device with 77% of its LUTs
  used. pix on the committed seed has 1.1% to spare.
- A repair costs about a hundred moves or more, not the tens the plan aims
  at, because the frame's plan drains one side's spare rows first.
- The image takes more LUT positions than the estimate, as release 1.0 did.
- The FT601 and SDRAM budgets rest on assumed part and board figures, and
  the FT601 input hold on a board measurement of the `usb_clk` insertion.

### Release 1.0

Release 1.0 is commit 45cbefb. Its RTL is that of commit a604bff and its
committed seed is 3. `make release` on a fresh clone of it passed all 12
items in 3,907 s on the 15-core build machine, on which pytest was already
installed (`runs/release_1_0.rst`, section Commit 45cbefb). Every figure below
comes from that run.

- The whole image runs end to end against the bit-exact model: the receiver
  with per-pair DELAYF training, eight pixel lanes with 96 multipliers and
  the crop tap, the 100x100 site grid, eight row assignment engines and a
  60x60 target, the move link, and the record path through the SDRAM
  controller to the host. The top-level testbench drives every pin at 600
  Mb/s and compares occupancy, drift, every move list and every record read
  back through the host port, bit for bit. All 11 full-size cases pass, and
  CI's 10 checks pass: lint with the interface audit, the model tests, case
  generation, the testbench on all 28 short cases, synthesis, packing with
  every port constrained, the per-bank pin check, the self-tests of the
  checks and the planted bugs (rows 1 and 3 to 9 caught, row 2 listed as
  equivalent).
- Full-length rates: frames read out in 2.2027 ms or less (743.8 Mpix/s), 16
  pairs at 599.7 to 600.0 Mb/s, crops written at 245.2 MB/s or more during
  readout, SDRAM data in 72.9% of its cycles (target 72%) and the host at
  132.7 MB/s (target 125) while frames stream. Of 24 lists not held by a
  controller stall, the last header leaves 205.1 us after its frame's last
  pixel, against 1 ms.
- Place and route: the synthesis gives the netlist of run V byte for byte,
  and seeds 3 and 2 meet every clock with no hold violation and every routed
  crossing within its bound. Seeds 1 and 4 miss mem, seed 1 also rx.

  | Clock | Target MHz | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 |
  |---|---|---|---|---|---|
  | rx | 150.0 | 163.8 | 170.6 | 145.3 | 168.6 |
  | pix | 100.0 | 106.7 | 110.8 | 109.6 | 105.7 |
  | plan | 90.0 | 108.5 | 94.57 | 107.9 | 105.8 |
  | tx | 150.0 | 192.1 | 182.5 | 191.7 | 180.7 |
  | mem | 133.3 | 138.5 | 137.6 | 132.7 | 121.6 |
  | usb | 100.0 | 107.6 | 109.6 | 113.0 | 109.1 |
  | osc | 25.0 | 296.6 | 335.0 | 297.0 | 307.1 |

- `make bit` packs seed 3 with `ecppack --compress` to 1,655,180 bytes, and
  `runs/placement.png` showed it until run Y. Seed 3 meets every I/O budget with the
  assumed part and board figures marked (`doc/io_timing.rst`), except the
  FT601 input hold, which needs the `usb_clk` insertion below 1.66 ns and
  has no figure for it.
- The image synthesizes to 34,750 LUT4, 7,016 CCU2C, 1,579 LUT RAM cells and
  45,916 flip-flops, 58,256 LUT positions (`doc/size.rst`).
- Line coverage of the RTL over the 28 short cases is 97.3% (4,855 of 4,991
  lines), with a reason for every uncovered block (`doc/coverage.rst`).
- The synthesized netlist runs `ci_basic` to PASS with 49 checks.
- A four-state Icarus run shows no X or Z on any output or register answer
  after reset, through the SDRAM power-up and a host read (219,301 samples).

Not met on release 1.0 (`doc/known_issues.rst` has each with its cause):

- The mem margin is thin: 3.9% on seed 3 and 3.2% on seed 2, and seeds 1
  and 4 miss it on routing.
- The image takes 58,256 LUT positions against the estimate of 48,400.
- The FT601 and SDRAM budgets rest on assumed part and board figures, and
  the receiver's training on an assumed DELAYF tap. The FT601 input hold
  needs the `usb_clk` insertion below 1.66 ns, which neither nextpnr nor
  the Trellis database gives, so the board must measure it; `make
  io-timing` reports that budget open (`doc/io_timing.rst` gives the
  measurement and the fixes).
- `make release` installs no packages, so its ci item fails on a machine
  without pytest.

The runs of `make release` on earlier commits, d231f1c among them, are in
`runs/release_1_0.rst`.

All tools are the ones installed on the build machine (yosys with its slang
front end, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog), and Python uses
numpy and pytest. Murphi comes from the Debian package rumur.
