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

### Release 1.0

Release 1.0 is commit 2b6c937. `make release` ran on a clean clone of it
in 6,985 s. Nine items passed and three failed: ci on a lint script that
has been fixed since, and pnr-seeds and bit on timing
(`runs/release_1_0.rst` has the summary). Later commits change documents,
the interface audit script, the coverage reasons, the bridge unit testbench
and the flow's `io-timing` target, not the RTL. Every open item is in
`doc/known_issues.rst` with its reason.

Met on the release RTL:

- The whole image runs end to end against the bit-exact model: the receiver
  with per-pair DELAYF training, eight pixel lanes with 96 multipliers and
  the crop tap, the 100x100 site grid, eight row assignment engines and a
  60x60 target, the move link, and the record path through the SDRAM
  controller to the host. The top-level testbench drives every pin at 600
  Mb/s and compares occupancy, drift, every move list and every record read
  back through the host port, bit for bit. All 28 short CI cases
  (`make tb` in the release run) and all 11 full-size cases
  (`make tb-full`) pass. Of 24 lists not held by a controller stall, the
  last is queued 206.0 us after its frame's last pixel, against 1 ms.
- Design review findings R2 to R6 and R9 and cases C2 and C4 each have a
  passing top-level case (`doc/design_review.rst`).
- The record path handles a held record stream (every loss counted in
  `RECORD_LOSSES`, the summary marked incomplete), a plan reset inside a
  list (ABORTED record), and a `SOFT_RESET` sent by the host while an SDRAM
  read waits or streams (R9 and C4 driven through the pins).
- Full-length rates from the full-size cases: frames read out in 2.2016 to
  2.2027 ms (743.8 Mpix/s or more), 16 pairs at 599.7 to 600.0 Mb/s, crops
  written at 245.2 MB/s or more during readout, SDRAM data in 75.4% of its
  cycles (target 72%) and the host at 146.6 MB/s (target 125) while four
  frames stream (`make release`, item rates).
- Line coverage of the RTL over the 28 short cases is 97.0% (4,429 of 4,568
  lines, every unit at 91.1% or more), with a reason for every uncovered
  block (`doc/coverage.rst`).
- The synthesized netlist runs `ci_basic` to PASS, 49 checks
  (`make netlist-sim`).
- A four-state Icarus run shows no X or Z on any output or register answer
  after reset, through the SDRAM power-up and a host read, and fails on a
  register left without a start or reset value (`make four-state`, PASS in
  the release run).
- Every port has its pin and I/O standard, every SDRAM and FT601 pin
  register sits in an I/O cell, packing runs with every port constrained,
  and every external interface has a timing budget with its assumed figures
  marked (`doc/io_timing.rst`, from seed 3 of the release run).
- Every routed clock crossing matches one of the 38 listed crossings and
  stays within its own bound, with no hold violation, on every finished seed
  of the release run.
- plan and tx meet their clocks on both routed seeds of the release run,
  and mem rises from 78.5-112.0 MHz (run G) to 129.7 and 131.0 MHz.
- Planted faults: rows 1 and 3 to 9 are caught, row 8 now by
  `ci_record_hold`; row 2 is listed as equivalent (CI on commit bd1097f).
- The Murphi models of the move-link stall protocol and of the record commit
  pass within five minutes each (`make model`).

Not met:

- Timing is not closed on the whole image. The release run reaches rx
  142.6 and 112.9 MHz against 150, pix 81.3 and 85.3 against 100, mem 129.7
  and 131.0 against 133.3 and usb 97.4 and 96.0 against 100 on seeds 3 and
  4, and meets plan and tx on both. Seeds 1 and 2 did not route within
  4,465 s and were stopped (`runs/release_1_0.rst`). pix has missed on
  three runs with a different fix each, and usb misses since the FT601 pins
  moved into I/O registers. No bitstream is written while a clock fails, so
  `make bit` fails.
- The image takes 62,386 LUT positions against the estimate of 48,400
  (`doc/size.rst`).
- The FT601 and SDRAM budgets rest on assumed part and board figures, the
  receiver's training on an assumed DELAYF tap, and the FT601 input hold on
  a `usb_clk` insertion delay that nextpnr does not report.
- In the release run the CI item failed lint and, through it, the planted
  check and one self-test, because the interface audit could not parse the
  tx register decode. Commit 960e9e6 fixes the script, and `bash .ci/run`
  on a clean clone of commit bd1097f passes, 10 passed and 0 failed, every
  planted row caught but row 2 (listed as equivalent). It took 39 minutes
  beside the release run, against the 20 that CI aims at. The last clean
  run on an idle machine took 26.

All tools are the ones installed on the build machine (yosys with its slang
front end, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog), and Python uses
numpy and pytest. Murphi comes from the Debian package rumur.
