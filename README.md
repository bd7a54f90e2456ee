# fyne-arr

Production image of an atom-array imager and rearrangement planner for the
Lattice LFE5U-85F, grade 8, CABGA381. Each 1280x1280 camera frame from the
sensor link becomes a 100x100 occupancy map and a tweezer move list on the move
link, and every frame is recorded in SDRAM, where the host reads it over the
USB bridge.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification (`spec.rst`), ports, framings, registers and record (`interface.rst`), pins, clocks, unit notes, design review, verification, known issues |
| `rtl/` | SystemVerilog: `common/` package and crossing cells, `rx/`, `pix/`, `plan/`, `tx/`, `bridge/`, `mem/`, `top/` |
| `constraints/` | pin and clock constraints (`fyne_top.lpf`) |
| `syn/` | synthesis, packing and place-and-route flow, the routed clock-crossing check and its crossing list |
| `sim/ecp5/` | simulation models of the ECP5 primitives that yosys leaves as black boxes |
| `model/` | bit-exact reference model, frame synthesizer and case generator (Python, numpy) |
| `model_check/` | Murphi models of the move-link stall protocol and the record commit |
| `tb/` | top-level testbench (`tb/top/`) and unit testbenches (`tb/unit/`) |
| `tests/` | model tests, case definitions, planted-bug table |
| `runs/` | records of the runs that decided something |

## Test

CI runs `bash .ci/run`, which installs what it needs, runs `make ci` and ends
with `N passed, N failed`. The checks are lint, the model tests, case
generation, the top-level testbench on the short cases, synthesis, packing
with every port constrained, the per-bank pin check, the self-tests of every
check on bad inputs (the crossing check among them) and the planted bugs.

Outside CI:

| Command | What it does |
|---|---|
| `make tb-full` | full-size frames through the top-level testbench, with latency, R6 stalls and the record stream with the host reading flat out |
| `make pnr` / `make pnr-seeds` | place and route of the whole image, one seed or four, each with the routed crossing check |
| `make crossings SEED=n` | the crossing check again on a routed seed |
| `make bit` | bitstream, once a seed meets timing |
| `make model` | the Murphi protocol models (needs `apt-get install rumur`) |
| `make -C tb/unit/<unit>` | unit testbenches and out-of-context timing |

build/ holds every output and may be a link to a cache folder.

## Status

CI passes on a clean clone of commit 3e485a1 (10 passed, 0 failed, 26
minutes, planted row 8 a listed miss). Later commits change the crossing
list and the documents only. The testbench figures below
come from commit 4c4e321, whose RTL differs from the newest only in a
registered mem reset, and the timing figures from runs D (4c4e321) and E
(e1bb02a) of the whole image (`runs/pnr_record_path.rst`). Every open item
is in `doc/known_issues.rst` with its reason.

Met:

- The whole image runs end to end at full size against the bit-exact model:
  the receiver with per-pair DELAYF training, eight pixel lanes with 96
  multipliers and the crop tap, the 100x100 site grid, eight row assignment
  engines and a 60x60 target, the move link, and the record path through the
  SDRAM controller to the host. The top-level testbench drives every pin at
  600 Mb/s with a drifting sensor clock, sixteen pair skews that change
  between frames, jitter, CRC and framing errors, a stopped clock, resets of
  each domain, table changes and controller stalls. It compares occupancy,
  drift and every move list, and reads every record back through the host
  port to compare header, summary, occupancy, histogram, moves and crops bit
  for bit. All 24 short CI cases and all 11 full-size cases pass.
- Design review findings R2 to R6 and R9 and cases C2 and C4 each have a
  passing top-level case (`doc/design_review.rst`).
- The receiver recovers from eyes that move by more than half a bit between
  frames with no register write (`ci_train_eye`).
- With four full-size frames streaming and the host reading records flat
  out, the SDRAM carries data in 84.8% of its cycles (target 72%), the host
  reads 196.4 MB/s (target 125), every frame writes its 540,000 crop bytes,
  and the crop staging peaks at 594 of 4,608 bytes (`full_record_stream`).
- A 3-frame controller stall sends two lists as OVERRUN and every later list
  equal to the model's (`full_stall_overrun`).
- Full-size frames are planned and queued 2.3 to 205.8 us after their last pixel,
  against the 1 ms limit (`doc/verification.rst`).
- Every list replays one move at a time without a collision (model tests),
  and on every full-size case the holes equal the least that the atom count
  allows (`doc/planner.rst`).
- Every port has its pin and I/O standard, the 3.3 V banks are full as
  planned, every SDRAM register sits in an I/O cell, and packing runs with
  every port constrained.
- Every routed clock crossing matches one of the 38 listed crossings and
  stays within its own bound, with no hold violation (runs D and E).
- plan meets its clock on every seed of runs D and E, usb on six of seven
  and tx on four of seven.
- The Murphi models of the move-link stall protocol and of the record commit
  pass within five minutes each (`make model`).

Open:

- Timing is not closed on the whole image. Run E reaches rx 102.0 to 128.3 MHz
  against 150, pix 68.0 to 87.1 against 100, mem 92.8 to 110.9 against 133.3, tx
  139.5 to 164.3 against 150 (met on seeds 1 and 2) and usb 97.6 to 124.0
  against 100 (met on seeds 2 to 4), and meets plan (91.3 to 106.3 against 90)
  on all four seeds. No bitstream is written while a clock fails.
- Out of context the mem clock reaches 159 to 163 MHz against its 177 MHz
  aim, and the pix record unit 118 to 128 MHz against 133.
- Planted fault 8 (the crop merger's line compare) is caught by no case and
  stays in the table as a listed miss.
- The receiver's training and the SDRAM read window rest on assumed part and
  board figures, and the FT601 figures are assumed.
- Not yet run: simulation of the synthesized netlist and a four-state run of
  the whole image in Icarus. Line coverage was last measured before the
  record path (94.9%, commit 49f6265).

All tools are the ones installed on the build machine (yosys with its slang
front end, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog), and Python uses
numpy and pytest. Murphi comes from the Debian package rumur.
