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
cases, synthesis, packing with every port constrained, the per-bank pin
check, the self-tests of every check on bad inputs (the crossing check among
them) and the planted bugs.

Outside CI:

| Command | What it does |
|---|---|
| `make release` | every release check from a clean checkout into one summary, `build/release/summary.txt` |
| `make tb-full` | full-size frames through the top-level testbench, with latency, R6 stalls and the record stream with the host reading flat out |
| `make tb-coverage` | line coverage of the RTL over every short case, failing below 90% |
| `make netlist-sim` | `ci_basic` on the synthesized netlist of the whole image |
| `make four-state` | a four-state Icarus run of the image after reset, failing on any X or Z at an output or in a register answer |
| `make pnr` / `make pnr-seeds` | place and route of the whole image, one seed or four, each with the routed crossing check |
| `make crossings SEED=n` | the crossing check again on a routed seed |
| `make endpoints SEED=n` | every failing register input of a routed seed, per clock, with the nets of its path |
| `make bit` | bitstream, once a seed meets timing |
| `make io-timing SEED=n` | the I/O budget tables of `doc/io_timing.rst` from a routed seed |
| `make pnr FLOORPLAN=syn/floorplan.py` | place and route with each domain in its own region |
| `make model` | the Murphi protocol models (needs `apt-get install rumur`) |
| `make -C tb/unit/<unit>` | unit testbenches and out-of-context timing |

build/ holds every output and may be a link to a cache folder.

## Status

### Head

The RTL at the head is that of commit a604bff, and seed 3 is the committed
seed (commit 48e388d). Since run T (commit 2857fa4) the pixel lanes' class
cache sits in LUT RAM, each accumulator bank's read address is registered,
the receiver's clock watch takes the receiver's own pix reset, and the
planner registers the occupancy crossing's peer reset
(`runs/pnr_closure_6.rst`).

- Place and route, run V on the RTL of a604bff: seeds 2 and 3 meet every
  clock with no hold violation and every routed crossing within its bound.

  | Clock | Target MHz | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 |
  |---|---|---|---|---|---|
  | rx | 150.0 | 163.8 | 170.6 | 145.3 | 168.6 |
  | pix | 100.0 | 106.7 | 110.8 | 109.6 | 105.7 |
  | plan | 90.0 | 108.5 | 94.57 | 107.9 | 105.8 |
  | tx | 150.0 | 192.1 | 182.5 | 191.7 | 180.7 |
  | mem | 133.3 | 138.5 | 137.6 | 132.7 | 121.6 |
  | usb | 100.0 | 107.6 | 109.6 | 113.0 | 109.1 |
  | osc | 25.0 | 296.6 | 335.0 | 297.0 | 307.1 |

  Seeds 2 and 3 meet every I/O budget (`doc/io_timing.rst`, tables from
  seed 3). `ecppack --compress` packs seed 3 to 1,655,180 bytes, and
  `runs/placement.png` shows it. Seeds 1 and 4 miss mem, seed 1 also rx, on
  routes named in `doc/known_issues.rst`.
- The image synthesizes to 34,750 LUT4, 7,016 CCU2C, 1,579 LUT RAM cells and
  45,916 flip-flops (58,256 LUT positions against 60,750 at 2857fa4) and
  packs to 62,930 TRELLIS_COMB (75%).
- `make release` on a fresh clone of commit 48e388d passes all 12 items in
  55 minutes (`runs/release_1_0.rst`): its synthesis gives run V's
  netlist byte for byte and its place and route run V's figures, all 28
  short CI cases and all 11 full-size cases pass, frames read out in 2.2027
  ms or less (743.8 Mpix/s), 16 pairs at 599.7 to 600.0 Mb/s, crops at
  245.2 MB/s or more, SDRAM data in 72.9% of its cycles (target 72%), the
  host at 132.7 MB/s (target 125), the longest list header 205.1 us after
  its frame's last pixel (target 1 ms), line coverage 97.3% (4,855 of 4,991
  lines, `doc/coverage.rst`), the netlist simulation of `ci_basic` with 49
  checks, and the four-state run with no unknown in 219,301 samples.
- `bash .ci/run` on a fresh clone of commit c90bfb0 with an empty HOME: 10
  passed, 0 failed, in 11 minutes.

### Release 1.0

Release 1.0 is commit d231f1c, whose RTL is that of commit a8c9f94.
`make release` ran on a fresh clone of it in 6,169 s. Ten items passed and
two failed: pnr-seeds, because one seed of four meets every clock where two
are needed, and ci, because pytest was not installed on the new build
machine (`runs/release_1_0.rst` has the summary). `bash .ci/run` on a fresh
clone of the same commit then passed, 10 passed and 0 failed, in 600 s.
Every open item is in `doc/known_issues.rst` with its reason.

Met on the release RTL (release run of d231f1c unless named otherwise):

- The whole image runs end to end against the bit-exact model: the receiver
  with per-pair DELAYF training, eight pixel lanes with 96 multipliers and
  the crop tap, the 100x100 site grid, eight row assignment engines and a
  60x60 target, the move link, and the record path through the SDRAM
  controller to the host. The top-level testbench drives every pin at 600
  Mb/s and compares occupancy, drift, every move list and every record read
  back through the host port, bit for bit. All 28 short CI cases and all 11
  full-size cases pass. Of 24 lists not held by a controller stall, the
  last is queued 205.1 us after its frame's last pixel, against 1 ms.
- Seed 1 meets every clock with no hold violation: rx 155.0 MHz (target
  150), pix 103.6 (100), plan 91.8 (90), tx 158.4 (150), mem 134.6 (133.3),
  usb 110.6 (100) and osc 326.3 (25). Every routed clock crossing matches one
  of the 38 listed crossings within its bound. The same figures came from
  run J on commit a8c9f94 (`runs/pnr_closure_3.rst`).
- `make bit` packs seed 1 with `ecppack --compress`, 1,743,717 bytes.
- Design review findings R2 to R6 and R9 and cases C2 and C4 each have a
  passing top-level case (`doc/design_review.rst`).
- The record path handles a held record stream (every loss counted in
  `RECORD_LOSSES`, the summary marked incomplete), a plan reset inside a
  list (ABORTED record), and a `SOFT_RESET` sent by the host while an SDRAM
  read waits or streams (R9 and C4 driven through the pins).
- Full-length rates from the full-size cases: frames read out in 2.2027 ms
  or less (743.8 Mpix/s), 16 pairs at 599.7 to 600.0 Mb/s, crops written at
  245.2 MB/s or more during readout, SDRAM data in 73.0% of its cycles
  (target 72%) and the host at 133.6 MB/s (target 125) while frames stream.
- Line coverage of the RTL over the 28 short cases is 97.1% (4,725 of 4,865
  lines), with a reason for every uncovered block (`doc/coverage.rst`).
- The synthesized netlist runs `ci_basic` to PASS, 49 checks.
- A four-state Icarus run shows no X or Z on any output or register answer
  after reset, through the SDRAM power-up and a host read (219,291 samples),
  and fails on a register left without a start or reset value.
- Every port has its pin and I/O standard, every SDRAM and FT601 pin
  register sits in an I/O cell, packing runs with every port constrained,
  and every external interface meets its timing budget, with its assumed
  figures marked (on seed 1; the tables in `doc/io_timing.rst` now come
  from seed 3 of run V, which meets every budget too).
- Planted faults: rows 1 and 3 to 9 are caught; row 2 is listed as
  equivalent.
- The Murphi models of the move-link stall protocol and of the record commit
  pass within five minutes each (`make model`).

Not met:

- Closure on release 1.0 itself. Release 1.0 has one seed of four that
  meets every clock, where the sign-off needs two: seed 3 misses tx by 0.7
  MHz (149.0) and mem by 10.3 MHz (123.0), and seeds 2 and 4 do not route.
  The head meets it on two seeds (run V, see Head above); its seeds 1 and 4
  miss mem, on causes listed in `doc/known_issues.rst`.
- The image takes 63,249 LUT positions at commit 05340e3, about 760 more
  with the unit mapping of a8c9f94, 60,750 at commit 2857fa4 and 58,256 at
  commit a604bff, against the estimate of 48,400 (`doc/size.rst`).
- The FT601 and SDRAM budgets rest on assumed part and board figures, the
  receiver's training on an assumed DELAYF tap, and the FT601 input hold on
  a `usb_clk` insertion delay that nextpnr does not report.
- `make release` installs no packages, so its ci item fails on a machine
  without pytest, as in the release run.

All tools are the ones installed on the build machine (yosys with its slang
front end, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog), and Python uses
numpy and pytest. Murphi comes from the Debian package rumur.
