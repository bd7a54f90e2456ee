Known issues
============

This is the one list of what is missed, failing, waived or not yet built. Each
entry gives the reason. Figures name the run that produced them.

Timing
------

* The RTL of commit 3aa71e8 meets every clock on three of twelve routed
  seeds (5, 9 and 13 of run M, ``runs/pnr_timing_repair.rst``), and the
  committed seed 5 has 1.2% to spare on rx and 5.97% on pix. Seeds 1 to 3,
  which the release's ``pnr-seeds`` item runs beside the committed seed,
  miss pix (92.25 to 95.27 MHz) and seeds 1 and 3 also rx, and seed 4 did
  not converge in router2 within 3,000 s of processor time, so the release
  rule that one of the other seeds must meet every clock fails. The misses are
  routes of 8 to 10 ns inside the record unit, which spans most of the die
  between the eight lanes, and single routes in the rx trainer and rx
  register unit. The previous structural misses (the trainer's state into
  its enables, the record unit's key stage, the record writer's open and
  deferred writes) are no longer the worst path of any seed.
* Until commit a3800f7 the flow stopped a seed after 3,000 s of wall-clock
  time, so a seed's result depended on the machine's load: in the release
  run of commit 8ec80e3, beside the full-size cases, seeds 1 and 2 were
  stopped although they route in about 2,100 to 2,300 s alone, and the
  committed seed 10 took 2,784 s. The limit is now 3,000 s of processor
  time, which a seed on which router2 does not converge reaches on any load
  (seeds 3 and 4 of run D3, seeds 11, 14 and 17 of run K).
* Release 1.3 (run C2, RTL of commit 503aa22, committed seed 4) closes on
  one seed of four, not two. Seed 4 meets every clock with rx at 150.92 MHz
  (0.6% margin). Seed 1 misses rx (146.93), pix (89.08) and mem (127.44),
  seed 2 rx (140.27) and pix (87.49), and seed 3 did not route in 3,000 s.
  Three runs of three RTL versions (C1 to C3, ``runs/pnr_release_1_3.rst``)
  cut every structural miss they showed (the line controller's start and
  line header, the calibration reports' reduction) and gave no, one and no
  closing seed. What limits it now is routing under congestion after the
  calibration added 2,965 LUT positions (61,240, about 77% of the device):
  the rx stripe FIFOs' LUT RAM placed beside the lanes, far from its write
  side, reset and register file routes across the left half, and routes of
  5 to 10 ns in unchanged pix and mem logic (the record unit's row push, a
  lane's ``read_chosen``, the record writer's open flush). Release 1.2's
  seed 3 miss on the line controller's ``decide`` broadcast was cut (the
  decision copies per group of four pairs) and did not come back.
* ``pix_top`` out of context (``make -C tb/unit/pix timing-top``) misses
  133 MHz with the record unit's registered key picks (118.57, 130.50 and
  125.50 MHz on seeds 1 to 3, ``runs/pnr_timing_repair.rst``), as it did at
  commit f725be9 (131.48, 121.14 and 120.89). The worst path of every seed
  is now a crop key RAM output into a key stage register (below). Before
  the key picks were registered it was that path, the frame start into the
  site unit's enables, or a lane's kernel RAM.
* The mem core out of context (``make -f tb/unit/mem/mem.mk ooc-mem``)
  meets its 177.0 MHz target on five of seeds 1 to 8 with the record
  writer's registered writes (seed 1 163.51 MHz, seed 2 175.99, seed 7
  174.92), as before them. The worst paths are now the FIFO RAM outputs,
  the calibration logic and the grant of a header or zero word into the
  record queue.
* ``syn/place_rules.py`` fixes the 96 lane multipliers to runs of sites on
  rows 34 and 58 (``doc/floorplan.rst``), so the flow holds their placement,
  and a change of device or of the lane count needs new runs.
* Release 1.1 closed on one seed of four. Runs Y to AC each cut every miss
  of the run before at its cause (``runs/pnr_repair_2.rst`` to
  ``runs/pnr_repair_4.rst``), but each new placement brought other single
  routes of 5 to 12 ns, and seeds 2 and 4 never routed. The routing demand
  record (``runs/census_release_1_1.rst``) traced that to the lanes'
  multipliers strung along a full multiplier row. Paths seen on release 1.1
  and earlier and not cut since, which did not fail on run R4: the lane
  input ring's head flags into the lane's input control (10.94 ns, seed 3
  of run AB) and a lane accumulator's ``read_chosen`` fan-out under
  congestion (11.67 ns of routing on seed 2 of run AB).
* Each lane's crop key RAM output passes a 4-to-1 select of two LUT levels
  before the record unit's key stage register (commit 753ba5d), behind the
  RAM's 4.10 to 4.26 ns clock-to-output. Timed out of context with the RAMs
  inside (``make -C tb/unit/pix timing-keys``) it reaches 133.85, 133.44 and
  126.82 MHz on seeds 1 to 3 with the registered key picks, so seed 3 misses
  the 133 MHz that a unit is given and the target fails. A register beside the RAM reached 154.7 to 160.9 MHz in a trial that
  was timed and not simulated (``detector.rst``, Key stages); it moves the
  key a cycle later in the merger's lane step and was not made. The path did
  not fail in the full image on run R4.
* A copy of pixel, offset and subtraction per multiplier group (run Z)
  removed run Y's seed-2 pix miss, but four of the eight runs with it did
  not route, against none of the four without it (run Z2), so the lane keeps
  the shared subtraction. Run Y's path from it into the operand registers
  (lane 4, 99.19 MHz on seed 2) can come back on other placements.
* ``syn/place_rules.py`` keeps the landing registers of the rx register
  request and of its answer in a region of the middle columns, so the flow holds placement there, and a
  change of device or of the unit's position needs a new box.
* The move queue's 23 RAMs are placed by ``BEL`` on the top-row sites X71 to
  X120, so the RTL holds placement, and other units' RAMs move off that
  half row. A change of device or package needs new sites.
* The receiver's gap start comes a cycle later behind the landing register,
  which takes one cycle of the 18 cycles between the 240-cycle move window
  and the 258-cycle gap. No check bounds that slack from above.
* Release 1.0 closes on two seeds of four, and only just on mem.
  Run V (RTL of commit a604bff, ``runs/pnr_closure_6.rst``) meets every
  clock with no hold violation and every crossing within its bound on seeds
  2 and 3. Seed 3 is the committed seed (mem 138.5 MHz against 133.3, 3.9%
  to spare) and seed 2 has 3.2% on mem and 5.1% on plan. Seeds 1 and 4 miss
  mem (132.7 and 121.6 MHz), seed 1 also rx (145.3). Any change of the RTL
  places the image anew, and the spread between seeds of one netlist is
  wide (mem 121.6 to 138.5 MHz in run V), so a change may need new seeds.
  Release 1.0 is commit 45cbefb, and ``make release`` on a fresh clone of
  it gave the same netlist and figures and passed all 12 items.
* The misses of run V's seeds 1 and 4 are routing: the memory controller's
  refresh debt into its head write (7.54 ns, 6.24 routing, seed 1), the
  host read engine's ``last_word`` loop, whose burst control sits at the
  right edge by the bridge and whose take logic 50 columns inward (8.22 ns,
  7.11 routing, seed 4), and on seed 1 the rx path from pair 12's input DDR
  cell into its aligner (6.88 ns, 5.84 routing).
* The crop tap's write pointer, whose fill level subtraction sits inside
  its own loop (10.13 ns on seed 3 of run T), was not changed. The record
  unit's third-key selection of run T is gone with the key stages of commit
  753ba5d.
* ``--tmg-ripup`` (run W) gave the same two closing seeds as run V and kept
  router2 from ending on seed 4, which had no overused wire after 34
  iterations but never met timing; the flow does not use it.
* The mem causes of runs O to S are fixed at the head (``record.rst``):
  the writer's data registers without reset, host returns and the register
  request registered, the register port reading copies, the host engine's
  request credits, the writer's queues in LUT RAM, FIFO takes from inverted
  flush copies and the issue counts on a reset of their own. Two causes
  seen on runs Q and S stay open: the staging FIFO's synchronized peer
  reset clears its whole read side in one cycle (8.31 and 8.82 ns into the
  read pointer), and the writer's record queue push from its holding flags
  (7.53 ns on seed 1 of run R).
* router2 still fails to route some seeds: two of four in runs O, Q and S,
  none in runs P, R, T and V. Since the multiplier ports were tied off (commit
  f7bb0ff) the heat map shows the last overused wires in the upper right
  corner, where the planner's scheduler, merge and queue, the move link,
  the host engine and the bridge's crossings meet, no longer on the lanes.
* pix has 2 to 52 end points within 10% of the period on the routed seeds of
  runs L and N (16 and 7 on seeds 1 and 4 of run V), and the record merger's step stage is still 6 to 8 LUT levels
  inside the image. A lane alone is now limited by the kernel block RAM's
  4.26 ns clock to output into the weight select (152.8 to 154.2 MHz against
  its 133 MHz aim).
* abc9 maps each unit module in its own run now, but inside a unit it still
  relaxes every path to that unit's deepest one (3,459 ps for a lane and
  4,004 ps for the site unit in abc9's model).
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
* Seven groups of register copies in ``syn/copies.csv`` stay apart only by
  a ``keep`` attribute or a different power-up value: the move queue RAMs'
  read address stages, the SDRAM pads' release register, the FT601 port's
  group release, load and retry registers and its per-pin release, the
  ``rd_n``/``rd_n_q`` pair, and ``rx_reset_root[0]`` beside
  ``landed_reset``. A three-copy test module with ``keep`` came out as one
  flip-flop, so why they survive the full flow is not known. ``make
  copy-check`` (in CI) fails when any of them is merged.
* Three groups of equal registers that the RTL does not rely on are merged
  by yosys: ``take_tag`` of the lanes, bits 1:0 of ``s0_u_low`` and the 15
  low bits of the record writer's ``word_addr`` copies.

Size
----

The LUT figures are the customer's estimates, and we neither pad nor cut to
meet them. Commit 05340e3 synthesizes to 40,367 LUT4, 7,067
CCU2C, 1,458 LUT RAM cells, 46,032 flip-flops, 160 EBR and 96 MULT18X18D,
which is 63,249 LUT positions against the estimate of 48,400
(``size.rst``). The unit mapping of commit a8c9f94 adds about 760 LUT4.
Commit 0f36462 synthesizes to 37,502 LUT4, 7,050 CCU2C, 1,458 LUT RAM cells
and 46,496 flip-flops, 60,350 LUT positions, after the lane grouping took
about 366 LUT4 out of each lane and the site unit's gather 670. Commit
2857fa4 synthesizes to 37,436 LUT4, 7,016 CCU2C, 1,547 LUT RAM cells and
46,875 flip-flops, 60,750 LUT positions, after the timing work of runs O to
T (the writer's queues in LUT RAM, the divider's second subtractor, copies
and pipeline registers). Commit a604bff synthesizes to 34,750 LUT4, 7,016
CCU2C, 1,579 LUT RAM cells and 45,916 flip-flops, 58,256 LUT positions,
after the lanes' class cache moved into LUT RAM (2,511 positions less).
Per unit (``size.rst``, Class cache in LUT RAM) the receiver takes 9,924
against 2,500, because its trainer, packet decoder and aligner are built
sixteen times and its stripe FIFOs sit in LUT RAM, the pixel lanes 20,661
against 16,000, the site and record unit 8,921 against 3,500, the merge
4,905 against 2,500 and the mem domain 4,739 against 3,000, while the
planner's engines take 6,920 against 17,600. We found nothing else that
the function does not need, so the size stays above the estimate.

At commit 753ba5d the image takes 58,275 positions (``size.rst``,
Release 1.2). The record unit's key stages saved 981 positions and the
lanes grew by 989 against a604bff with the repair pass. One trainer per
pair is needed, because sixteen searches of 214 cycles in turn cannot fit
a 258-cycle gap (``size.rst``, Units over twice the estimate). The record
histogram (377 positions) and the second subtractor of the drift divider
(about 300) could be shared and were not, being under 500 positions each.

Function
--------

* The receiver's training still rests on two assumed figures, a MOVE every
  second cycle and a two-tap lag in its edge check. The bit order, the DELAYF
  sense and the tap size are now found by the image (Bring-up calibration
  below). Gaps shorter than about 76 TRAIN symbols can cost the next frame,
  an unlocked pair first. Training runs at the start of each gap only, so an
  eye that moves later in a long gap is not followed.
* An unlocked pair can start a training search mid-frame on pixel data that
  repeats every 12 bits. Its tap then moves, but that pair is not receiving
  anyway, and the frame is already lost to it.
* A hunting pair can lock mid-frame on pixel data that repeats 0xFC0 eight
  times at one phase. The framing error that follows is counted, and lock is
  regained in the next frame gap.
* A lane that stalls more than about 10 cycles a line for several lines
  overflows a pair buffer. The line ends bad and the frame is lost.
* A lost sensor clock reaches the stripe guards two pix cycles later, and a
  framing error reaches the line decision two rx cycles later, because both
  pass registers on their way across the die. A locked pair's gap start is
  seen two cycles later, which takes two cycles off the margin of the
  240-cycle window in which a tap may move (``rx.rst``).
* The drift reads 64 counts per pixel with the model's kernels, not 256,
  because 6-bit centroid weights cannot carry the full gain (``spec.rst``).
* The planner is not proved to reach the bound that the atom count sets,
  ``max(0, H x W - atoms)``. The row phase gives a target column at most one
  atom per row, so holes above the bound are possible in principle. On every
  full-size case the holes equal the bound (``planner.rst``, Holes against
  the atom count).
* In a ``K < M`` row the greatest-need choice can move atoms further than a
  least-travel choice would.
* A pix-to-plan crossing that takes no token for more than 65,536 frames,
  about 1.9 s of the shortest frames, wraps the count of owed end tokens and
  loses lists (``detector.rst``, Tokens). If the lost end token is that of
  the last frame that started closed, the table grant waits for a pix reset.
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
* Frames that start during the 200 us SDRAM power-up wait, the read capture
  calibration or the header scan after a mem reset are not recorded.
* The read capture covers loop delays from 0 to 9.1 ns, and its margin falls
  to zero at 9.1 ns (``record.rst``, Interface timing). A board with a longer
  loop fails the calibration and records nothing.
* The SDRAM output cells have no reset, because packing refuses one beside the
  DDR cells. Their first command is a NOP only because the fabric registers
  that feed them are held at NOP in reset when the mem clock starts. The
  testbench model counts commands from the first NOP and does not show this.
* An SDRAM read waits for the read engine's idle level without a time
  limit. A ``SOFT_RESET`` of mem, which the bridge now takes while the read
  waits, clears it, so the host has a way out.
* The next tag of each register-bus crossing has a power-up value and no
  reset.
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
  datasheet table could not be read through the stored copies. So are the
  PLL D figures that replace the ``usb_clk`` insertion (static phase offset
  0.40 ns, jitter 0.10 ns, network skew 0.30 ns), because the ECP5 PLL table
  was not among the searched documents, and the fixed delay of the inputs'
  DELAYG at zero taps, for which the timing database has no figure. With
  them the FT601 budget closes with 0.63 ns of input setup and 0.64 ns of
  input hold (``io_timing.rst``).
* ``DOMAIN_STATUS`` [11] (PLL D locked) reads 1 whenever the bridge can
  answer, because the usb domain runs on PLL D and is held in reset without
  its lock.

Bring-up calibration
--------------------

* The calibration logic costs more than the plan's few hundred LUTs: about
  1,700 LUT4 and 1,770 flip-flops in the receiver (85 LUT4 a trainer, and
  the register file's ``EYE`` read path), 420 LUT4 in the SDRAM controller
  and 80 in the move link (``size.rst``).
* At 20 ps a tap a search from the held tap fits the 240-cycle window only
  while the eye moves less than about 8 taps (160 ps) between gaps, and a
  search from tap 0 misses the window when the first edge lies above about
  tap 74. The 20 ps cases run with reduced wander. A host request to search
  the DELAYF sense again forces a search from tap 0.
* The die's bit width is the first measurement that closes, with no check
  against the other pairs. In ``ci_cal_tap_30`` the narrowest pair closed
  first, 52 taps against 56, which puts the centres about 50 ps off. Where no
  pair qualifies and the host width is wrong, the centres are off by half
  the difference.
* A measurement split over two gaps includes the eye's movement between
  them, and one that runs while frames already arrive can cost one or two
  frames to the pairs that measure. An rx reset in the few cycles between a
  pair's report and the width fetch loses that measurement for good.
* Pixel data of one constant value could decide the bit order while it is
  not known yet. The head sends TRAIN after configuration, so this needs a
  head that starts with frames.
* The SDRAM sweep takes 67 us (34 cycles a setting), not the planned 40 us.
  A host request drops every frame from the request on, not only while the
  sweep runs. The sense check assumes that CFLAG rises within 8 cycles of
  the step. A request or a tap write during the header scan, and a mem reset
  during the sense check or the final walk, are not tested. The Murphi record
  model was not extended with dropped frames.
* The mem unit models sample the data ideally, so the simulated windows are
  about 0.5 ns wider at each end than the derived ones.
* The move link's clock DELAYF walks in the sense that the mem side found.
  No case reverses the sense in the mem pads and walks ``CLOCK_DELAY``
  together. Walks to tap 0 or 127 cost the testbench controller its lock,
  which it regains.
* Not tested at the top level: host writes of ``BIT_ORDER``, ``DELAY_SENSE``
  and ``BIT_WIDTH`` (the rx unit testbench has them), a ``CAPTURE`` or
  ``CALIBRATION`` write refused during a sweep (the mem unit testbench has
  it), ``ERROR_PAIRS`` cleared by an rx reset, and a lost PLL D lock other
  than by a stopped ``usb_clk``. The tap-size cases accept a width within
  twice the jitter and two taps of the nominal figure.

* Repairs cost more moves than the tens the plan aims at. In the model's
  closed loop (``repair.rst``) a 60x60 target with 0.1% loss per move keeps
  6.5 holes after its frame list, and the repair fills all but 0.15 to 0.2
  of them with 113 moves (eight spare rows a side) or 206 (four). The frame's
  own plan empties the upper spare rows, so most holes are filled from
  below by column sweeps that shift every target atom between the hole and
  the spare row. The release 1.0 rule on the same band takes 1.8 to 3 times
  as many moves. At 100 photons, with a detection error of 1.4% a site, the
  repair leaves 36 to 42 of 55 holes, because filling a site that only
  looks empty loses both atoms.
* A frame that follows a band back to back waits in the pix-to-plan
  crossing while the repair plan runs: 28 rows and its start token at the
  derived worst, 29 of the 32 places (``planner.rst``). The testbench saw 20.
* A band's crops leave the record unit in bursts of six crop lines once each
  row's window is complete, up to 720 MB/s for 7.5 us, where a frame's come
  at the line rate. The staging then needs 2,998 of its 4,608 bytes
  (``record.rst``, Bands). ``STAGING_PEAK`` was not read in the band runs.
* The 100-row band with the longest repair list needs 259.7 MB/s of record
  bandwidth at the 52-line spacing, 0.1 MB/s more than a frame
  (``record.rst``, Bands). The full-size band stream measured the host at
  133.6 MB/s.
* A band that starts with the tables open records the crops of its rows and
  ``n`` from its length, as the model does, though it detects nothing.
* The scheduler of a band reads every target column in the column phase,
  not only those that had a hole. A column without a hole gives no move, so
  the list is the one that the spec defines.
* The SDRAM scheduler rewrite was compared with the old one formally for 59
  cycles after reset only (the run was stopped), and otherwise by the
  refresh checker and the record cases through the pins.
* The mem staging and list FIFOs see a peer reset one mem cycle later than
  before, which adds one write into the crop area of an aborted record in
  the mem unit test. The reset rules leave that area undefined.

Verification
------------

* The four-state run (``make four-state``) took 6,183 s of simulation
  beside other work on commit 89f206e, and its limit is 3,600 s. The
  netlist it simulates gained 512 LUT4 instances with the aligner's offset
  compares; how much of the time they cost was not measured.
  In the release run of commit 89f206e it was stopped at 370 of 537.6 us
  with no verdict, and run again with ``FOUR_LIMIT=9000`` it passed
  (``runs/release_1_3.rst``, Commit 89f206e).
* No short case runs the stripe writer's flag updates for a flush while the
  writer is busy or for a handed-off packet that breaks off or overflows
  before its pair's part of the line is done (``doc/coverage.rst``), and
  the rx unit testbench was not checked for them. The pix reset cases run
  the reader-reset clear, and the lines that set and pass on a pending
  failure run in the short cases, but the failure between the admission and
  the start that the flags now keep with its line has no case of its own.
* ``ci_token_overload`` accepts an ABORTED list for every item, because the
  specification does not fix which frames lose rows under a held crossing,
  so a design that aborted every frame would pass its list checks. Its lists
  come more than two frame starts late, so every record of the case closes
  ABORTED (``record.rst``, Special cases) and no record area is compared,
  and its per-frame ``FRAME_STATUS`` and ``DRIFT`` reads are off. The
  testbench reads ``DRIFT`` and then ``FRAME_STATUS`` in one command, which
  can pair two frames when they are 29 us apart.
* The table grant cases judge ``grant_early`` from ``LISTS`` and the list
  headers since the last plan reset's write, so a plan reset after a grant
  event's frame leaves the grant unjudged, which fails, and the model
  refuses such a case. A grant event cannot be combined with
  ``exact_detection``, because the removed atom then differs from the
  loading. The model's ``frame_outcomes`` skips a pix reset that falls in a
  frame already aborted, so it does not restart the frame numbers after it,
  and ``report_latency`` matches lists to frames by number only, so after a
  pix reset it prints negative latencies (``+latency`` only). No case needs
  either yet.
* ``ci_tables_open_frames`` checks the TABLES_OPEN list of frames 1 and 3
  only. The model cannot place the end token against the tx reset 1.3 us
  after the last pixel of frames 0 and 2, so those frames may come ABORTED,
  and they do. A list lost to that reset after its commit is not allowed and
  would fail the case. The other half of the fix, a later end token that
  carries the kept frame number after the 16-bit wrap, needs 65,536 frames
  and is not run. ``FRAME_STATUS`` and ``DRIFT`` are not read for open
  frames, because the model writes no drift for them.
* The testbench's bridge lock goes to whichever process asks again in the
  same time step, so a loop of back-to-back accesses starves the others.
  The poll event and the reset probe give way to each other with a 1 ps
  step, but the probe loop still holds the bridge through a reset when no
  poll runs, and record reads leave gaps of up to 5.9 us between poll
  accesses. A grant drop of about 170 ns is therefore caught reliably only
  while a tx reset stretches it.
* ``ci_band_stale_crops`` spaces its items 200 us apart, not 52 line times,
  because the host must read a band's unused slot space before the slot is
  used again. ``ci_plan_reset_wire`` resets the plan domain at word 292 of
  the 400-word list, not at word 100, because a plan reset also flushes the
  list's record, which the model cannot predict at an earlier word. Which
  lists a plan reset may lose (``may_drop``) is given by the case, not
  derived by the model.
* Release 1.3's release run (commit 76e720d) had not ended its
  ``tb-full-long``, ``rates``, ``coverage`` and ``netlist-sim`` items when
  it was recorded, and its ``ci`` item failed on the interface audit (since
  fixed) and on the ``tb`` time-out of 2,700 s, with 61 short cases while
  three other full runs shared the machine (``runs/release_1_3.rst``). The
  rates, the line coverage and CI with all 61 short cases on the final RTL
  are therefore not measured for release 1.3. The 19 calibration cases add
  about 200 s each at 13 cases at a time, about 5 minutes to CI.
  Every case loads the tables over the bridge, 1.25 to 1.6 ms of simulated
  time and about 150 s of wall time before its first frame.
* The crop rate has the least margin of the release rates: 245.2 MB/s at
  the slowest full frame against 245 (release runs of commits e4d76a9 and
  8ec80e3).
* Until commit d202779 the planted copies of the release's ``ci`` item
  built into that item's own build folder, and through commit eeb56c8
  they still did: ``make ci BUILD=...`` hands ``BUILD`` to every
  recipe both in ``MAKEFLAGS`` and as a variable of the environment, and
  d202779 removed only the first, so a copy's ``BUILD ?= build`` still took
  the caller's folder. The ``ci`` items of the release runs of commits
  76e720d, bcb6d17, e4d76a9 and d202779 could therefore run ``tb`` cases on
  a copy's model or on none (in the run of d202779 the copies' compiles
  left no model, and every check that simulates failed behind it), and
  their results are not taken as those of the trees. ``.ci/run`` gives no
  ``BUILD`` and was not affected. The compiles of the copies in one folder
  also ran the machine out of memory once (one compile at 41 GB). The
  copies now get an environment without the caller's command-line
  variables and name their own build folder, and ``ci-selftest`` runs the
  planted check under a caller's ``BUILD`` and fails if the copy writes
  there (``planted_own_build``).
* ``tb/unit/bridge`` modelled four host credits until the host read engine
  had five (commit c73c32b), so ``make -f tb/unit/bridge/bridge.mk
  tb-bridge`` failed on the unchanged engine from then until the model was
  corrected. That testbench is not part of CI.
* The netlist simulation runs two cases (``ci_basic`` and ``ci_band_basic``), two-state, on a
  netlist whose flip-flops, LUTs and LUT RAMs are rewritten as plain
  processes (checked against the library models on a small design). Cases
  that force nets inside the image or count list words cannot run on the
  netlist.
* The four-state run uses an RTL-level netlist (after ``proc`` and
  ``flatten``), not the synthesized one. It sends one short frame and its
  band, but loads the kernel, class, threshold and offset tables straight
  into the netlist's memories at time 0, because some 7,000 host writes
  would take 1.5 ms of simulated time, and no SDRAM model answers its reads,
  so the record data written is not read back. A register starts at its start value or asynchronous reset value, as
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
* Row 2 of the planted-bug table is listed as equivalent in function.
* Row 8 of the planted-bug table (the crop merger's current-line compare)
  shows only when a lane FIFO has dropped whole crop lines, which only
  ``ci_record_hold`` produces. Pair skews, lane stalls and sites at stripe
  edges never reach it.
* ``make release`` on release 1.0 installs nothing, so on a machine without
  pytest its ci item fails in its tools and model-test checks, as in the run
  of commit d231f1c (``runs/release_1_0.rst``). At the head its first item,
  ``tools``, installs the packages as ``.ci/run`` does and then fails by
  name on a tool or Python package that is still missing. The install
  itself is not yet tried on a machine without them.
* CI at commit 7d9830f failed after 2,872 s: the ``ci-selftest`` check and
  two planted bugs ran out of their 2,400 s limits, which include the wait
  for a job slot, while the ``tb`` check's 65 cases held the slots (``tb``
  itself passed in 2,780 s). The self-tests and the planted check now take
  free slots before the ``tb`` cases, and their limits are 3,600 s. With
  that, ``bash .ci/run`` on a clean clone of commit 1c64608 passed 12 of 12
  checks while four place-and-route seeds shared the machine, with ``tb`` at
  3,946 s, ``ci-selftest`` at 3,454 s and ``planted`` at 3,954 s, so the
  limit of a check (``CI_TIMEOUT``) is now 7,200 s and the wait for the
  unmodified tree's verdicts 6,600 s. On a clean clone of commit d5245a9
  (the RTL of commit e4cc138) it passed 12 of 12 with ``tb`` at 3,423 s,
  ``ci-selftest`` at 2,872 s and ``planted`` at 3,431 s. CI takes about an
  hour against the aim of 20 minutes.
* A CI case has 1,800 s of wall-clock time from the moment it takes its job
  slot. The slots count only CI's own simulations, so other work on the
  machine can still make a case run out of time (7 of 13 did beside about
  50 other simulations at a load of 65 to 95). ``bash .ci/run`` took 1,059 s
  on an idle machine at commit 62c1b80, and 600 s at commit d231f1c on
  the current build machine.
* The longest-first order of the cases is estimated from their simulated
  time, not measured. The ``cases`` check makes the CI cases a second time,
  in a folder of its own (about 350 MB with the full-size cases).
* A planted copy counts any failing check as a catch, a crash included. The
  run of the unmodified tree is the only guard against a check that fails
  for another reason.
* ``full_record_stream`` takes about 30 minutes, and loading the tables for
  100 rows alone takes 4.6 ms of simulated time.
