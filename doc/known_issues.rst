Known issues
============

This is the one list of what is missed, failing, waived or not yet built. Each
entry gives the reason. Figures name the run that produced them.

Timing
------

* The whole image does not meet timing (``runs/pnr_record_path.rst``). Run E
  (commit e1bb02a, the newest RTL) reaches rx 102.0 to 128.3 MHz against 150,
  pix 68.0 to 87.1 against 100, mem 92.8 to 110.9 against 133.3, tx 139.5 to
  164.3 against 150 (met on seeds 1 and 2) and usb 97.6 to 124.0 against 100
  (met on seeds 2 to 4), and meets plan (91.3 to 106.3 against 90) on all four
  seeds. Run D (commit 4c4e321, three seeds, the fourth stopped in routing)
  reached rx 116.6 to 128.4 MHz against 150, pix 75.3 to 81.9 against 100, mem
  85.2 to 95.1 against 133.3 and tx 148.3 to 162.3 against 150, and met plan
  and usb on every seed. No hold violation was reported on any seed. No
  bitstream is written while a clock fails.
* The causes the runs name: in mem, the handshake between the SDRAM scheduler
  and the arbiter and the record writer's decisions, behind the mem reset
  that run E registered. In pix, the crop merger's key selection and step
  flags and a stripe guard. In rx, the DELAY register request that now also
  reaches every pair's trainer across the left edge. A device at 78% of its
  logic cells adds routing to every long path, and routing took up to 196
  router2 iterations.
* Out of context, the mem clock of ``mem_top`` reaches 159.4 to 162.9 MHz
  against its 177 MHz aim (``record.rst``), the pix record unit alone 118.5 to
  127.5 MHz and ``pix_top`` without it 121.9 MHz against 133
  (``detector.rst``). The receiver (216.9 to 224.3 against 200), the queue's
  tx port (226.6 to 245.3 against 200), the planner's plan clock (138.5 to
  142.1 against 120), the transmitter (229.9 to 249.9 against 200) and the
  bridge (151.6 to 155.7 against 133) meet their aims.
* The tx crossing from the transmitter's registered ready still fans out
  through two LUT levels to the queue's output enables. With the 1.9 ns route
  across the die of run C this adds up to about 6.3 ns against 6.67 ns.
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
meet them. Commit 4c4e321 packs into 65,441 TRELLIS_COMB of 83,640 (78%),
42,397 flip-flops, 156 EBR, 96 MULT18X18D, 117 I/O and three PLLs
(``runs/pnr_record_path.rst``). Synthesis counts 38,383 LUT4, 6,956 CCU2C and
1,417 LUT RAM cells. By unit: the receiver about 7,400 LUT4 against 2,500
(``rx.rst``), the pix domain about 21,000 LUT4, 3,900 carry cells and 101 EBR
against 19,500 LUTs and 92 RAMs, and the mem domain 3,029 LUT4, 417 carry
cells and 5 EBR against 3,000 LUTs and 18 RAMs (``record.rst``).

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

* No simulation of the synthesized netlist and no four-state run of the whole
  image. The planner alone passed its four-state run. Icarus does not parse
  the pix, rx and bridge RTL as written. A netlist simulation would also need
  models of MULT18X18D in its registered mode and of DP16KD with its output
  register, which the pix lanes and the move queue instantiate in synthesis
  while simulation uses plain registers.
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
* ``make tb-coverage`` does not pass the two-slot model, so the R2 cases fail
  there. Coverage was not measured again after the record path was added.
* The sensor head's jitter is uniform and on the data only. The R6 cases
  accept an OVERRUN list for every frame received or planned up to 2 ms after
  a stall ends, which is generous on short frames. Cut lists are matched by
  their 16-bit frame number.
* The bridge unit testbench has no check that fails if the FT601 read margin
  is too small.
* Row 2 of the planted-bug table is listed as equivalent in function.
* Row 8 of the planted-bug table (the crop merger's current-line compare)
  shows only when a lane FIFO has dropped whole crop lines, which only
  ``ci_record_hold`` produces. Pair skews, lane stalls and sites at stripe
  edges never reach it.
* ``full_record_stream`` takes about 30 minutes, and loading the tables for
  100 rows alone takes 4.6 ms of simulated time.
