Known issues
============

This is the one list of what is missed, failing, waived or not yet built. Each
entry gives the reason. Figures name the run that produced them.

Timing
------

* The whole image does not meet timing. The release run of commit 2b6c937
  (``runs/release_1_0.rst``) reaches rx 142.6 and 112.9 MHz against 150,
  pix 81.3 and 85.3 against 100, mem 129.7 and 131.0 against 133.3 and usb
  97.4 and 96.0 against 100 on seeds 3 and 4, and meets plan (96.1, 90.9
  against 90) and tx (153.8, 153.5 against 150) on both. Seeds 1 and 2 were
  still far from routing after 4,465 s and were stopped, so they have no
  figures. No hold violation was reported. No bitstream is written while a
  clock fails, so ``make bit`` fails.
* pix (100 MHz) has missed on every run: 68.0 to 87.1 MHz in run E, 85.5 to
  93.0 in run G after the first pix round, and the release figures above
  after the second, each a different fix of a named cause
  (``runs/pnr_closure_2.rst``). ``pix_top`` alone reaches only 92.6 and 100.0
  MHz against its 133 MHz aim, and 75 to 90% of every pix path is routing.
  The limiting paths run from a lane's input buffer through its load and
  fault logic and the record unit's flags back into the lane, and through
  the record unit's frame drop and result push. A lane spans up to 60 rows
  of the die.
* usb (100 MHz) misses since the FT601 pins moved into I/O registers: the
  port decides the bus release from the registered TXE_N in one cycle, and
  that decision must reach the tristate registers of 36 pins on the top
  and right edges (9.2 to 10.2 ns of routing). A port that decides the
  release a cycle ahead, with a turn-around state, passes its unit tests and
  ``ci_basic`` but has not been placed and routed, and is not in the release.
* rx (150 MHz) misses on some seeds on the paired stripe FIFO reset
  synchronizers into the line control, and on a pair's aligner into its
  CRC terms (7.7 ns of routing on seed 4).
* mem (133.3 MHz) misses by 2 to 4 MHz on the record writer's close page
  choice and the staging FIFO's fetch. Out of context ``mem_core`` reaches
  184.4, 186.5 and 174.0 MHz against its 177 MHz aim.
* A device at 80% of its LUTs (66,400 TRELLIS_COMB) adds routing to every
  long path, and router2 needs up to about 150 iterations.
* The crossing check uses fixed speed-8 cell delays from the Trellis
  database, not nextpnr's timing model, and its storage rows bound the delay
  only, not an unqualified use of FIFO data further on. Its rows match yosys
  cell names and source attributes, so a restructure can make a row stale or
  a path unlisted, which the check then reports.
* The PLL lock synchronizer on the oscillator side can miss a loss of lock
  shorter than two oscillator periods (80 ns). The tx reset would then fire
  without the gearbox start sequence running again.
* The CRC-12 update of the parser reaches two LUT levels only because yosys
  keeps its ``keep`` nets. No committed check watches the depth.

Size
----

The LUT figures are the customer's estimates, and we neither pad nor cut to
meet them. The release commit 2b6c937 synthesizes to 40,162 LUT4, 6,972
CCU2C, 1,380 LUT RAM cells, 44,987 flip-flops, 160 EBR and 96 MULT18X18D,
which is 62,386 LUT positions against the estimate of 48,400
(``size.rst``). The receiver takes 9,089 against 2,500, because its
trainer, packet decoder and aligner are built sixteen times and its stripe
FIFOs sit in LUT RAM. The pixel lanes take 26,246 against 16,000 and the
site and record unit 8,916 against 3,500. The planner's engines take 6,741
against 17,600. The timing work of this round added 1,587 positions. We
found nothing that the function does not need, so the size stays above the
estimate.

Function
--------

* The IDDRX2F output bit order and the DELAYF direction sense are assumed
  (earliest bit on Q0, DIRECTION 0 adds a tap). The stored copies of the
  Lattice technical notes that were searched do not show them. Each is a
  one-line change in ``rx_top``.
* The receiver's training rests on three assumed figures: a 25 ps tap, a MOVE
  every second cycle and a two-tap lag in its edge check. At 30 ps a tap the
  sampling point is about 150 ps off centre. Gaps shorter than about 76 TRAIN
  symbols can cost the next frame, an unlocked pair first. Training runs at
  the start of each gap only, so an eye that moves later in a long gap is not
  followed.
* An unlocked pair can start a training search mid-frame on pixel data that
  repeats every 12 bits. Its tap then moves, but that pair is not receiving
  anyway, and the frame is already lost to it.
* A hunting pair can lock mid-frame on pixel data that repeats 0xFC0 eight
  times at one phase. The framing error that follows is counted, and lock is
  regained in the next frame gap.
* A lane that stalls more than about 10 cycles a line for several lines
  overflows a pair buffer. The line ends bad and the frame is lost.
* The drift reads 64 counts per pixel with the model's kernels, not 256,
  because 6-bit centroid weights cannot carry the full gain (``spec.rst``).
* The planner is not proved to reach the bound that the atom count sets,
  ``max(0, H x W - atoms)``. The row phase gives a target column at most one
  atom per row, so holes above the bound are possible in principle. On every
  full-size case the holes equal the bound (``planner.rst``, Holes against
  the atom count).
* In a ``K < M`` row the greatest-need choice can move atoms further than a
  least-travel choice would.
* ``tok_ready`` of the planner stays low for the whole column phase, up to
  about 20,000 plan cycles, while rows of the next frame wait in the 32-token
  crossing (17 rows and a start token derived, 11 measured).
* A mem side that stops taking list entries holds the planner's readback, so
  the move queue fills, lists go OVERRUN, then the merge and the pix-to-plan
  crossing wait. A mem reset never does this, because the mem side drops
  entries while it is in reset.
* The pix record unit holds four rows, four results and two frame starts. A
  record stream held for more than about 400 pix cycles loses occupancy
  words, and one held for a whole frame loses results or frame starts. Every
  loss is counted in ``RECORD_LOSSES`` and marks the frame's summary
  incomplete (``detector.rst``, Losses). A frame start that finds two
  waiting drops both, and their crops with them. The loss flags are kept by
  frame number modulo 4. ``ci_record_hold`` checks a loss of occupancy words
  and crops, but no case loses a whole result or a frame start, because the
  model does not follow a ring that skips a frame. Its ``RECORD_LOSSES``
  check is a bound (above zero and at least the losses the record shows),
  not an exact count.
* The histogram bank swap of the record unit relies on a frame's close coming
  at least two pix cycles after its last site, and the merger skips an empty
  lane of a frame that has ended, which relies on every lane writing its last
  crop long before reception ends.
* Frames that start during the 200 us SDRAM power-up wait or the header scan
  after a mem reset are not recorded.
* The SDRAM read window depends on the board's loop delay, assumed 3 to 5 ns.
  Rising-edge capture works from 1.55 to 5.35 ns, with 0.35 ns of setup
  margin at 5 ns. ``READ_ON_FALL`` selects the falling edge for a short loop.
  It must be measured on the board (``record.rst``, Interface timing).
* The SDRAM output cells have no reset, because packing refuses one beside the
  DDR cells. Their first command is a NOP only because the fabric registers
  that feed them are held at NOP in reset when the mem clock starts. The
  testbench model counts commands from the first NOP and does not show this.
* An SDRAM read waits for the read engine's idle level without a time
  limit. A ``SOFT_RESET`` of mem, which the bridge now takes while the read
  waits, clears it, so the host has a way out.
* The next tag of each register-bus crossing has a power-up value and no
  reset.
* The plan domain does not check the table grant itself. Only the usb side's
  synchronized copy guards target writes, so a target write can still land
  while a plan reset makes the grant drop for a few cycles.
* A ``SOFT_RESET`` write is taken early only while it is within the 512-word
  command buffer. One sent more than about 504 words behind an unfinished
  response takes effect once the buffer drains.
* A write that timed out on the register bus can still take effect when the
  domain answers late (``interface.rst``, Outcomes). A write within about five
  usb cycles of a domain's reset release can be answered with bit 1.
* The tx serializer's phase counter has no reset, so that a tx reset lets the
  word on the wires finish. A reset within setup time of a word boundary can
  still leave one mixed word, which the controller treats as a framing error.
* The FT601 timing figures in ``bridge.rst`` are assumed, because the
  datasheet table could not be read through the stored copies.

Verification
------------

* The netlist simulation runs one case (``ci_basic``), two-state, on a
  netlist whose flip-flops, LUTs and LUT RAMs are rewritten as plain
  processes (checked against the library models on a small design). Cases
  that force nets inside the image or count list words cannot run on the
  netlist.
* The four-state run uses an RTL-level netlist (after ``proc`` and
  ``flatten``), not the synthesized one, and its sensor sends TRAIN only, so
  frames, record writes, move lists and SDRAM writes are not covered. A
  register starts at its start value or asynchronous reset value, as
  configuration leaves the device. ``next_tag`` of every register-bus
  crossing relies on its start value, because it has no reset.
* ``STAGING_PEAK`` is checked against 4,653 bytes (517 entries: the 512 of
  the staging RAM, its read register and the four-entry output buffer), not
  against the need that ``record.rst`` derives for the case.
* The record writer takes a pix word only every 3 mem cycles, so the zero
  occupancy rows and the histogram that the pix side sends after a frame
  of few site rows delay the next frame's crops (``record.rst``, Crop
  staging). A frame that starts with the tables open after one of 41 rows or
  fewer, or two such frames in a row, fill the staging. The pix stream is
  then throttled, not held, and no loss was seen, but no testbench check
  bounds how long the pix port waits. Sending tables-open frames straight to
  their summary in ``pix_record``, or letting the writer fill the zero rows
  itself, would remove the fill.
* The held-stream cases force the FIFO full flags inside the image
  (``wr_full`` of the pix and list FIFOs), so renaming them breaks the
  testbench build.
* The record comparison masks summary fields that depend on when a frame was
  cut (drift and window settings of ABORTED frames, drift of POISONED frames,
  the target word of a frame that started with the tables open), and does not
  compare the crops of POISONED frames. The ring model assumes that the
  record before a mem reset had already closed.
* Line coverage is measured over the short cases only (``coverage.rst``);
  the full-size cases run without it.
* The sensor head's jitter is uniform and on the data only. The R6 cases
  accept an OVERRUN list for every frame received or planned up to 2 ms after
  a stall ends, which is generous on short frames. Cut lists are matched by
  their 16-bit frame number.
* The bridge unit testbench has no check that fails if the FT601 read margin
  is too small.
* The release figures of readout, pair and crop rates are taken from the
  token and SDRAM traces of the full-size cases at ``u_pix`` and at the SDRAM
  pins, not at the sensor pins, and the pair rate and the count of 16 pairs
  are derived from the same readout time.
* The insertion delay of ``usb_clk`` from its pin to the I/O registers is not
  in the nextpnr report. The FT601 input hold holds only while it stays
  below 2.16 ns (``io_timing.rst``).
* Row 2 of the planted-bug table is listed as equivalent in function.
* Row 8 of the planted-bug table (the crop merger's current-line compare)
  shows only when a lane FIFO has dropped whole crop lines, which only
  ``ci_record_hold`` produces. Pair skews, lane stalls and sites at stripe
  edges never reach it.
* The ci item of the release run failed lint, because the interface audit
  could not find the tx register decode that the release rewrote, and the
  planted check and one self-test failed through it. Commit 960e9e6 fixes
  the script and CI then passes, but the release was not run again, so its
  summary keeps the failure (``runs/release_1_0.rst``).
* CI does not meet its 20-minute aim. ``bash .ci/run`` took 39 minutes on
  a clean clone of commit bd1097f with the release run beside it, and 26
  minutes on an idle machine at commit 3e485a1. The 28 short cases take
  about 15 minutes of the run on 15 cores, and starting the self-tests and
  planted copies beside them made 13 cases run past their time limit.
* ``full_record_stream`` takes about 30 minutes, and loading the tables for
  100 rows alone takes 4.6 ms of simulated time.
