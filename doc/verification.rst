Verification
============

The top-level testbench drives every pin of ``fyne_top`` at bit level from one
generated case (``cases.rst``) and compares what the image produces with the
reference model's expected files. It runs in Verilator 5 with ``--timing``.
One simulation runs one case, and ``tb/top/run_cases.py`` runs the cases of a
list in parallel and prints one line per case.

Testbench
---------

========================  ======================================================
File                      Content
========================  ======================================================
``tb_top.sv``             the image, the four models, the case sequence, the
                          event handlers, the occupancy probe and the verdict
``sensor_head.sv``        camera head on ``sensor_clk`` and ``sensor_data``
``ft601_host.sv``         FT601 245 FIFO on the ``usb_*`` pins and the host
                          that speaks the bridge's packets through it
``move_controller.sv``    tweezer controller on ``move_clk``, ``move_data``
                          and ``move_stall``
``sdram_model.sv``        the two x16 SDRAMs as one 32-bit memory, with a
                          check of every part timing rule, the power-up
                          sequence and the refresh interval
``record_check.sv``       record readback through the host and the directed
                          record sequences
``cal_check.sv``          the bring-up figures read from the registers and the
                          calibration events (``cases.rst``, Bring-up
                          calibration)
``sdram_drive.sv``        command player for the SDRAM model's self-test
``tb_pkg.sv``             check counters, file reading, CRCs, register map
``run_cases.py``          case runner, turns ``case.json`` into plusargs and an
                          event list
``selftest.py``           bad inputs for every check, see below
========================  ======================================================

A simulation goes through these steps:

#. The host reads ``ID`` until the bridge answers, then ``DOMAIN_STATUS``
   until no domain is in reset and the three PLLs are locked.
#. The host opens the tables, waits for the grant, writes ``kernel.hex`` (one
   4,096-word write), ``class.hex`` and ``threshold.hex`` for the site rows
   of the case's frames and bands, ``offset.hex``, ``X0``, ``Y0``, ``ROWS``,
   ``HIST_SHIFT`` and the target, and closes the tables. Every write must
   come back without error flags.
#. The head sends TRAIN from the start and switches to the case's symbol
   streams once the tables are closed. After the last frame it sends TRAIN
   again.
#. Events fire at the start of their line. Each frame end starts the readout
   of ``DRIFT`` and ``FRAME_STATUS``.
#. The case ends when every expected list has arrived, or at the time limit.
   The verdict line is ``CASE <name> PASS`` or ``FAIL`` with the check counts,
   and any failure ends the simulation with a non-zero exit.

Sensor head
~~~~~~~~~~~

Each pair's symbols from ``pair_PP.sym`` go out MSB first, one bit per edge of
the forwarded clock, and every clock edge sits in the middle of a bit. The bit
time wanders sinusoidally by 300 ppm around 1.667 ns with a period of 170 us
(plusarg ``+drift_ppm``). Each of the sixteen pairs has its own skew, which a
case can change at every frame from a table or a seeded random walk, and every
data edge gets uniform jitter of 100 ps peak by default, so the eye is
1,466.7 ps wide and a sample near an edge can be wrong (``cases.rst``).

* ``crc_error`` inverts bit 0 of the first pixel (symbol 4) of that line on
  that pair. The expected files of such a frame do not depend on the bit.
* ``stop_clock`` holds the clock and the data for the given time at the start
  of the line, and the head then carries on with that line.

Host
~~~~

The FT601 model moves a word on every rising edge of ``usb_clk`` with
``usb_wr_n`` and ``usb_txe_n`` low (image to host) or ``usb_rd_n``,
``usb_oe_n`` and ``usb_rxf_n`` low (host to image). It drives ``usb_data`` and
``usb_be`` while ``usb_oe_n`` is low, changes its outputs 2 ns after the edge,
and reports itself full on a random 10% of cycles. It counts a write strobe
while ``usb_oe_n`` is low as a bus fight. Every response is checked for its
opcode, sequence number and length, and a missing response ends the command
after 4,096 cycles plus the packet length.

Controller
~~~~~~~~~~

The controller takes a bit from each data pair on both edges of ``move_clk``
and locks on two idle words at the same 16-bit phase. A word that is neither
idle nor a list word is a failure and forces a new lock. Lists are decoded
from header to trailer 1, and a header that arrives in an open list drops the
open list, as the controller must do with a list that no valid trailer closes.

Stall comes from three sources:

* the case's ``stall`` events,
* random stalls, a new draw every 1 us with 20% probability
  (``+stall_percent``),
* the skid buffer. The controller carries out one sweep at a time, each taking
  up to 2 us, and raises stall at 8 buffered words. The buffer holds
  8 + ``STALL_WORDS_MAX`` + 1 words.

Checks
------

======================  =========================================================
Check                   Compares
======================  =========================================================
``list``                every list, word for word, with ``frame_NNN/moves.hex``.
                        Lists are matched in case order by their header word, so
                        a missing list and an extra list both fail. A list that
                        differs fails also when its trailer and CRC-16 are
                        valid. The alternatives that a case allows are in
                        ``cases.rst`` (OVERRUN, ABORTED, a list that a plan or
                        pix reset may drop)
``list_framing``        each received list on its own: header, move words with
                        bits 6:0 clear, trailer 0 count and status, CRC-16
``lists``               all expected lists arrived and matched
``stall_bound``         at most 4 non-idle words start after stall rises at the
                        pin, and the skid buffer never overflows
``occupancy``           each row token leaving ``u_pix`` with ``occ.hex`` of its
                        frame, for every frame that has ``occ.hex``. A band's
                        tokens must carry rows ``b`` to ``b + n - 1``
``occupancy_rows``      every row of such a frame was seen exactly once, or
                        fewer when its list came as ABORTED
``drift``               ``DRIFT`` and the valid bit of ``FRAME_STATUS`` with
                        ``drift.txt``, read once ``FRAME_STATUS`` shows the
                        frame, unless the case sets ``frame_results`` false
``tables_load``         no table write refused, grant given within 3 ms
``reset_first_access``  the first access after each domain reset is answered
                        without error
``reset_in_gap``        a reset written after its item's last line
                        (``after_us``) is over before the next item's line 0
``reset_hold``          after a reset with ``hold_next``, ``DOMAIN_STATUS``
                        shows the domain out of reset before the head sends
                        the next item (``cases.rst``, Reset in the last lines
                        of a frame)
``grant_bound``         the tables of a ``grant`` event are granted within 50 us
                        of its frame's list header on the link
``grant_early``         ``LISTS``, read after that grant, counts the frame's
                        list (``cases.rst``, Table grants)
``grant_access``        the accesses of a ``grant`` event are answered without
                        a flag
``grant_close``         the tables are closed again before the next item's
                        line 0
``grant_kept``          while the tables stay requested, every ``TABLES`` read
                        of a request or a ``poll`` event answers 3 without a
                        flag (``cases.rst``, Tables held open)
``grant_write``         every threshold write of a ``poll`` event is accepted
``bridge``              no malformed response, bus fight or partial byte enable
``sdram``               no access to a closed bank, no refresh with an open bank,
                        no access before the mode register is loaded
``timeout``             the case ended within its time limit
``latency_repair``      with ``+latency``, every OK repair list on the link within
                        1 ms of its band's last pixel
======================  =========================================================

The occupancy rows are observed on ``u_pix.tok``, qualified by
``u_pix.tok_valid`` and ``u_pix.tok_ready``. This is a hierarchical probe and
the only one in the testbench. The rows never reach a pin directly, and the
record in SDRAM that carries them is not built yet.

Frames are matched to case frames by the 16-bit frame number of their expected
header, which restarts after a pix reset. ``FRAME_STATUS`` and ``DRIFT`` hold
the last frame, so the host polls them from 20 us after the frame's last pixel
until the frame's number shows, for at most one frame time.

A case ends when every list has arrived. Every list is queued within 1 ms of
its frame, so the case also ends once no list word has come for 2 ms after
the last item's last pixel and the end of the last stall event, and the lists
still due then fail. Only a case that has lost lists ends this way, long
before its time limit.

Resets
~~~~~~

A ``reset`` event writes the domain's ``SOFT_RESET`` bit, ``after_us`` after
the start of its line when the case gives it, and then reads a register of
that domain back to back (``LOCK``, ``FRAME_COUNT``, ``LISTS``,
``LISTS_SENT``, or a 4-word SDRAM read for mem). Reads refused with flag 1 or
4 are expected while the domain is in reset. The loop ends with the first
read that is answered without a flag, which is therefore the first access
after the reset ends, or fails after 50 us. While a ``poll`` event runs, the
probe reads take turns with it on the bridge. Without that they held the
bridge for the whole tx reset of ``ci_tables_open_frames``, which is where
the grant fault of commit b708469 shows.

A usb reset also resets the bridge. The host sends the ``SOFT_RESET`` write,
waits 20 us, drops a write response if one came, and requires that nothing
else is waiting. The next ``ID`` read must then be the first response.

Design-review cases
-------------------

=====  ====================================================  ==========================
ID     Short version in CI                                   Full version (tb-full)
=====  ====================================================  ==========================
R1     every list of every CI case is compared word for      ``full_fill50`` and
       word                                                  ``full_origin_max``, fill
                                                             0.5, 60x60 target
R2     ``ci_record_r2_reopen`` and ``ci_record_r2_reset``:   none
       two-slot ring, the host must reject the record
       that is reopened or renumbered while it reads
R3     none                                                  ``full_record_stream``:
                                                             back-to-back frames
                                                             with the host reading
                                                             flat out
R4     ``ci_record_r4_longest_read``: two 65,535-word reads  none
       from the first crop line, no crop lost
R5     ``ci_record_r5_skew``: 64-word host reads through     every full case compares
       skew and a stall, crops equal                         its crops
R6     ``ci_stall``: stalls of 30 us, 150 us and 2 us.       ``full_stall_periods``
       ``ci_stall_periods``: 0.5, 1.5 and 3 frame periods    (no overrun) and
                                                             ``full_stall_overrun``
                                                             (OVERRUN required)
R7     ``ci_link_errors``: clock stopped at frame 2 line     ``full_stop_clock``: clock
       30 for 20 us. ``ci_resets``: plan reset alone at      stopped at line 700 for
       frame 1 line 30, with the first access after each     50 us, plan reset alone
       reset                                                 at site row 40
R8     ``ci_tables``: opened at frame 0 line 40.             not defined
       ``ci_tables_late``: opened on the last line of
       frame 0. Both load a new target and thresholds
R10    ``ci_thirty_per_row`` (``y0 = 76``) and               ``full_thirty_per_row``,
       ``ci_thirty_origin_zero`` (``y0 = 0``): back-to-back  three frames at ``y0 = 76``
       frames with 30 atoms in every row
C1     ``ci_starvation``                                     ``full_starvation``
C2     ``ci_resets``: tx reset at frame 0 line 40.           none
       ``ci_tx_reset_wire``: tx reset while a list is on
       the wires
R9     ``ci_record_r9_pins``: ``SOFT_RESET`` of usb written  none
       while a read's response is held, the next commands
       answered correctly. ``ci_record_r9_usb_reset``: the
       same with a forced reset pulse
C4     ``ci_record_c4_pins``: ``SOFT_RESET`` of mem written  none
       while a 16,384-word read's response is held.
       ``ci_record_c4_mem_reset``: the same with a forced
       reset pulse. ``ci_record_mem_reset``: mem reset
       alone, first access after it
R12    ``ci_band_head_numbers``: head frame numbers 0x7FF    none
       to 0x802 with a band at 0x801
R13    ``ci_band_past_grid``: bands with ``b`` = 96 and      none
       ``b`` = 110, the slot's unused space and the next
       slot read back
R14    ``ci_band_bottom_edge`` (target rows 80 to 99),       ``full_band_r14``: target
       ``ci_band_top_edge`` and ``ci_band_empty_side``       rows 40 to 99, hole at
                                                             row 90
R15    ``ci_band_r15``: the review's band                    none
R16    none                                                  ``full_band_stream`` at
                                                             the 52-line spacing and
                                                             ``full_band_stream_tight``
                                                             without it
R17    ``ci_band_basic`` at ``y0`` = 0 and                   ``full_band_pairs``
       ``ci_band_y0_max`` at ``y0`` = 76
R18    every band's list compared word for word, header      ``full_band_pairs``
       included
R19    ``ci_cal_loop_0`` to ``ci_cal_loop_9``: loop delays   ``full_cal_loop_9``
       of 0, 1, 5, 6, 7.5 and 9 ns, each recorded and read
       back, ``CAPTURE`` plausible
R20    ``ci_cal_tap_20``, ``ci_cal_tap_30`` and              ``full_cal_tap_20``: 20 ps
       ``ci_cal_error_pairs`` (25 ps), ``ci_cal_far_edge``   with a lost clock at line
       with every pair out of range, a lost clock after      700
       the width is known
R21    ``ci_cal_usb_stop``: ``usb_clk`` stopped idle and     none
       1,000 words into a read
R22    ``ci_cal_recal_read``: recalibration inside a         ``full_cal_recal_read``
       24,484-word read of slot 0, every word compared
R23    ``ci_cal_mem_sense``: reversed DELAYF sense in the    none
       mem pads alone
R24    ``ci_cal_sweep_reset`` (mem reset in the power-up     none
       sweep) and ``ci_cal_late_edge_reset`` (mem reset
       after a calibration at 7 ns)
=====  ====================================================  ==========================

The short versions keep the structure of each review case on frames of 6 to
16 site rows and bands of 6 to 28. An R6 overrun needs about 3 ms of dense
frames to fill the 16,384-word queue, so only the full-size
``full_stall_overrun`` requires one.
For the frames received or planned from a stall's start to 2 ms after its end,
the testbench accepts the OVERRUN list in place of the model's. The R9 and C4
cases named ``_pins`` write ``SOFT_RESET`` through the FT601 while the host
holds the chip's receive FIFO full, so the read's response waits in the
bridge. The older R9 and C4 cases pulse the reset requests inside the image
and are kept as extra cases.

``make tb-full`` runs every case whose name starts with ``full_``, with
``+latency`` set. It prints the time from each frame's last pixel to its
header on the link, and checks that ``PLAN_CYCLES`` of the last OK list is
nonzero and within 1 ms at 90 MHz. A case with bands also holds each OK
repair list to 1 ms from its band's last pixel to its header on the link
(``latency_repair``). The band cases and how the testbench reads a band
are described in ``cases.rst`` (section Bands).

CI
--

``.ci/run`` installs ``make``, ``g++``, ``ccache``, ``numpy`` and ``pytest``,
then runs ``make ci-checks`` and ``scripts/ci_summary.py``, whose last line is
``N passed, N failed``. ``make ci`` does the same in one target. Each check
runs in its own make with its log and exit code in ``build/tb/ci/``, so one
failure never stops the others, and a target that does not exist or has no
recipe fails. Checks that feed each other are ordered and the rest run in
parallel.

Both testbench models and the CI cases are made once, right after the tools
check, and ``tb``, ``ci-selftest`` and ``planted`` start together as soon as
they exist. The ``cases`` check makes every case again, in a folder of its
own. The self-test waits for the ``ci_basic`` verdict of ``tb``, and the
planted check for the results of ``lint``, ``tb`` and ``pins``. Runs of
``tb`` from before are removed first, so the self-test never reads an old
verdict.

The three simulating checks share the machine through ``CI_JOB_SLOTS`` lock
files in ``build/tb/ci/job_slots`` (two fewer than the cores). Every testbench
run takes one before it starts, so they never run more simulations at once
than there are slots. Each case has 1,800 s of wall-clock time in CI, counted
from the moment it has its job slot. Without job slots, 13 of 28 cases ran past
that limit in a clean-clone run of commit ebcfd46. The slots do not count
other work on the machine, and beside about 50 simulations of other runs
(load 65 to 95 on 15 cores) 7 of the 13 longest cases still ran past it.
``run_cases.py`` starts
the longest cases of its list first, judged by the simulated time of their
frames, stalls and record readback, because the longest case
(``ci_record_r4_longest_read``, about 630 s) sets the length of ``tb``.
The bad cases of the self-test end at their first failing check
(``--stop case``), which must be the one that each was made to fail, so the
case with a missing ``moves.hex`` no longer runs to its time limit.

Verilator hands the compiles of a model to the job server of the make that
calls it, so ``tb-build`` runs with ``TB_JOBS`` jobs (the core count), shared
by both models. With ``-j2`` there, each model compiled one file at a time.
``ccache`` keeps the objects of the first build, so each planted copy
compiles only what its change touches (47 of 48 objects were found in the
cache for planted row 1).

===============  ==========================================  ====================
Check            Runs                                        Self-test input
===============  ==========================================  ====================
``tools``        every tool on the path, numpy and pytest    none
``lint``         ``scripts/lint.sh``, Verilator ``-Wall``    a width mismatch in
                 on ``fyne_top`` with ``tb/lint.vlt``        ``sync_bit``
``model-test``   ``make model-test``                         model's own tests
``cases``        ``make cases``                              none
``tb``           the testbench on every ``tests/cases``      a flipped move bit,
                 case not named ``full_*``, with a second    occupancy bit and
                 model of two record slots for the R2        drift, a missing
                 and R13 cases                               ``moves.hex``, 18
                                                             SDRAM timing
                                                             violations, five bad
                                                             record areas, three
                                                             bad band areas, a
                                                             band row that
                                                             disagrees with its
                                                             header, two words
                                                             planted past a
                                                             band's slot, a
                                                             repair latency limit
                                                             of 0.1 us, three
                                                             wrong calibration
                                                             figures, a wrong
                                                             ``TABLES`` answer
                                                             and a refused
                                                             threshold write
                                                             expected while
                                                             the tables are
                                                             held open, and
                                                             pix expected in
                                                             reset after a
                                                             held reset
``synth``        ``make synth``                              none
``pack``         ``make pack``                               none
``pins``         ``make pins``                               an LPF with one
                                                             LOCATE removed
``ci-selftest``  ``tb/top/selftest.py``                      itself, and the
                                                             crossing check on a
                                                             small placed design
                                                             with an unlisted
                                                             crossing, a late
                                                             pointer bit, a stale
                                                             row and unreadable
                                                             input
``planted``      ``scripts/plant_bugs.py run``               an uncaught fault
                                                             in a register
                                                             answer, a lost line
                                                             and a caller's
                                                             ``BUILD``, which the
                                                             copy must not use
===============  ==========================================  ====================

The waivers in ``tb/lint.vlt`` cover the package's unused constants and the
reset samples inside ``async_fifo``, which are both a clear and a
synchronized level by design.

Planted bugs
------------

``scripts/plant_bugs.py draw`` adds rows to ``tests/planted_bugs.csv``. Each
draw takes one line at random from the RTL (every file under ``rtl/`` except
the package) or from the constraints and ``syn/flow.mk``, and picks a fault
that applies to that line from a fixed list:

=======================  ===================================================
Operator                 Fault
=======================  ===================================================
``negate_if``            ``if (c)`` becomes ``if (!(c))``
``flip_equality``        ``==`` and ``!=`` swapped
``flip_relation``        ``<`` becomes ``>=``, ``>`` becomes ``<=``
``and_or``               ``&&`` and ``||`` swapped
``off_by_one``           a decimal or sized constant plus one
``swap_operands``        ``a - b``, ``a < b`` or ``a > b`` with ``a`` and
                         ``b`` swapped
``drop_pin``             a ``LOCATE`` line removed
``change_io_type``       ``IO_TYPE`` changed to the other bank voltage
``change_frequency``     a ``FREQUENCY`` halved
``change_flow_option``   speed grade, device, package or ``-nowidelut``
                         changed in the flow
=======================  ===================================================

``make planted`` copies the tree to ``build/tb/planted/`` once per row,
applies the fault and runs the checks: ``lint`` and the testbench on
``ci_basic``, ``ci_stall``, ``ci_record_hold``, ``ci_band_basic`` and
``ci_band_empty_side`` for RTL, ``pins`` for constraints, and
``synth``, ``pack`` and ``pins`` for the flow. A row is caught when one of
them fails. The fault follows its line by the line's text, and when the text
has changed, by the most similar line of the file on which the operator still
applies. A mutant that does not build and a row whose line is gone are
reported and do not count. The first check that catches the fault decides
the row, so the checks after it do not run, and the testbench cases of a
copy end at the first FAIL line of any of them (``--stop run``). A
copy has 2,400 s for each build and check, including its waits for a
job slot. A row marked ``equivalent`` in its status column
is skipped, and another row is drawn instead. A row marked ``missed`` is a
listed miss: it is run and its miss is reported without failing the check,
and the check fails if it is ever caught, so the listing stays true.
``ci_record_hold`` is in the list for row 8, the crop merger's line compare,
which only a lane FIFO that has dropped whole crop lines can reach
(``cases.rst``, Planted row 8).

Rows 10 to 12 were drawn for the repair pass with ``scripts/plant_bugs.py
draw --count 3 --seed 19 --since 850755d --under rtl/plan rtl/pix``, which
draws only from RTL lines added since that commit, the one before the repair
pass's RTL, and adds no constraint or flow row. Row 11 (the lane's band registers loaded on every cycle but line 0)
passed every check of ``ci_band_basic``, whose band starts at row 0 with
pixels below 2,048, so the band registers read back the frame's values.
``ci_band_empty_side``, whose band starts at row 2, catches it and joined
the list. The check fails on any missed
bug, and when fewer than three rows, or none in constraints or flow, are
left. In CI it also fails when the unmodified tree fails ``lint``, ``tb`` or
``pins``, because a catch would then mean nothing.

Release
-------

``make release`` runs every check that a release claims and writes one line
per item, with its result and time, to ``build/release/summary.txt``. It is
meant for a clean checkout. Each item runs in its own make with its log and
exit code in ``build/release/``, as the CI checks do. An item whose target is
missing or has no recipe fails, and so does one that cannot find a tool or
runs past 4 hours (``RELEASE_TIMEOUT``). The release fails when any item
fails.

================  =======================================================
Item              Runs
================  =======================================================
``checkout``      fails when the working tree differs from its commit
``build``         ``make cases`` and both testbench models
``synth``         ``make synth``
``tb-full-long``  ``make tb-full`` on ``full_record_stream``,
                  ``full_stall_periods`` and ``full_stall_overrun``
``tb-full``       ``make tb-full`` on the other full-size cases
``rates``         ``scripts/release_summary.py rates`` on the logs of both
``ci``            ``make ci`` in a build folder of its own
``coverage``      ``make tb-coverage``, at least 90% of the RTL lines
``netlist-sim``   ``make netlist-sim``
``four-state``    ``make four-state``
``pnr-seeds``     ``make pnr-seeds``, four seeds with the crossing check
``bit``           ``make bit``, once the committed seed has met timing in
                  ``pnr-seeds``
================  =======================================================

Items start as soon as what they read exists. The three long full-size cases
(one core each, up to an hour on a loaded machine), the four-state run and
place and route (four cores and about 14 GB) start first. CI, coverage and
the netlist simulation follow the other full-size cases, which keeps the
machine near its 15 cores.
``RELEASE_ITEMS`` selects items. ``make release-dry`` asks each item's target
for its commands only, which shows a missing target without building
anything.

Rates
~~~~~

The release runs the full-size cases with ``+trace_tokens`` and
``+sdram_trace`` and takes each figure from the logs. A figure that no log
gives fails.

=================  ===================================  ======================
Figure             Measured as                          Limit
=================  ===================================  ======================
readout            time from a frame's start token to   740 Mpix/s, which is
                   its end token at ``u_pix``, for      2.214 ms for 1,280
                   frames that end OK                   lines
pair rate          1,280 lines of 86 symbols of 12      600 Mb/s, within one
                   bits in that time, on each of 16     line in 1,280
                   pairs
crops              words written to the frame's crop    245 MB/s over the
                   area in the SDRAM trace, from the    readout, all 540,000
                   write of its opening header          bytes before it ends
list latency       ``LATENCY`` lines, header on the     1 ms, and the
                   link after the frame's last pixel    ``latency`` check
SDRAM efficiency   ``STREAM`` line of each stream case  72%
host rate          ``STREAM`` line                      125 MB/s
=================  ===================================  ======================

The specification's 2.2 ms is 1,280 lines of 1.72 us, 2.2016 ms, so the
readout is held to the pixel rate. The token times resolve a frame to about
one line, which sets the tolerance of the pair rate. A list whose frame ended
within 1 ms of a controller stall is not counted, because it may wait on the
link behind the stall (``full_stall_periods`` and ``full_stall_overrun``).

Bands are judged on lines of their own, with the readout and pair rate over
the band's ``12 Rb + 4`` lines, the crops of its ``n`` recorded rows, and its
repair list against 1 ms from its ``BAND`` line and the ``latency_repair``
check. A band sends a row's crops after the row's last window line, so its
last crops may be written up to 12 line times after the readout. A stream
case whose bands are closer than 52 line times has its host rate listed but
not held. A log without its ``CASE`` line, an item without its tokens or a
trace line that does not parse fails the item.

Netlist simulation
------------------

``make netlist-sim`` runs the top-level testbench on the synthesized image.
The netlist is the result of ``make synth`` (``synth_ecp5 -nowidelut``),
written as Verilog with its top renamed ``fyne_top_netlist``.
``tb/netlist/fyne_top_netlist_wrap.sv`` puts a module named ``fyne_top``
around it, so ``tb_top.sv`` and its checks compile unchanged in Verilator.
Two cases run side by side by default (``NET_CASES``): ``ci_basic``, short
frames with their lists, and ``ci_band_basic``, short frames each followed by
its band and repair list. Both have the same bit-exact comparison of lists,
occupancy, drift and records as ``make tb``. The target prints one line per
case, ``netlist-sim: PASS (case, checks, simulated time, wall time,
memory)`` or ``FAIL`` with the first failed check, and fails if any case
fails.

===========================  ==================================================
Cells                        Model
===========================  ==================================================
``TRELLIS_FF``, ``LUT4``,    written out by ``tb/netlist/flatten_cells.py`` as
``TRELLIS_DPR16X4``          always blocks and assignments, statement for
                             statement as in the installed yosys library
``CCU2C``                    the installed yosys library, ``ccu2c_sim.vh``
                             read in place from ``$(yosys-config
                             --datdir)/ecp5``
``TRELLIS_IO``               ``netlist_pad`` (``tb/netlist/yosys_cells.v``)
``$_TBUF_``                  same file, for the bridge pins
``DP16KD``                   ``sim/ecp5/DP16KD.v``
``MULT18X18D``               ``sim/ecp5/MULT18X18D.v``
PLLs, edge clocks, delays,   ``sim/ecp5/``, as in the RTL run
I/O gearing
===========================  ==================================================

The library models of the flip-flop and the distributed RAM derive their
clock, enable and reset through parameter multiplexers inside every
instance, so the simulator sees one derived clock per cell. With them the
C++ of the netlist (155 MB) did not compile in hours. ``flatten_cells.py``
writes each flip-flop as an always block on the netlist's own clock
and reset nets, with the library's start value, clock and reset inversion,
clock enable selection and asynchronous or synchronous reset. A lookup table
becomes one shift of its ``INIT`` constant, and a distributed RAM a 16-word
array with its write clock and enable selection. A parameter setting that the
library would treat differently (``LSRMODE`` ``PRLD``, a clock multiplexer
other than the clock or its inversion) stops the script with an error, and so
does any cell line that it cannot parse. The C++ is compiled with ``-O0``.

The installed ``cells_sim.v`` declares ``DP16KD`` as a black box and has no
``MULT18X18D``, so both models are written here from the ECP5 memory usage
guide and the ECP5 sysDSP usage guide. The block RAM model covers widths 1
to 36 (36 as pseudo-dual-port with the write on port A), ``NOREG`` and
``OUTREG``, the three write modes, chip select decoding, synchronous and
asynchronous output reset and ``INITVAL`` contents. The multiplier model has
the input, pipeline and output registers on any of its four clocks, with
their clock enables and resets. ``make netlist-primitives`` checks both
models alone in the modes that the netlist uses (174 checks). With the
multiplier's registers and the read-before-write mode of port A taken out of
copies of the models, 39 of them fail. ``netlist-sim`` runs it first.

The run differs from the RTL run in these points:

* ``tok_valid`` and ``tok_ready`` lose their names in LUT mapping. The
  occupancy probe takes a push from the occupancy FIFO's write pointer
  (``u_occ_fifo.wr_bin``, copied to ``probe_token_count`` when the netlist is
  written), one pix cycle after the push, with the token of that cycle.
  Bits 5:4 of that pointer lose their names in synthesis and are not driven
  in the netlist, so the probe compares bits 3:0 only.
* ``soft_reset``, ``u_mem.u_core.u_pix_fifo.wr_full`` and
  ``u_mem.u_core.u_list_fifo.wr_full`` are stand-ins that a force does not
  reach, and ``list_rec_valid`` reads 0. Cases that force them or count
  list words do not run on the netlist.
* The ``GSR`` parameter is removed from ``ODDRX1F``, ``ODDRX2F`` and
  ``IDDRX1F``, whose models do not take it.
* Every flip-flop starts at its set or reset value, as after configuration,
  and a distributed RAM at its ``INITVAL`` or zero. All other variables start
  at zero (``--x-initial 0``), so the run is two-state and cannot show an
  unknown value. The four-state run covers that.

Four-state run
--------------

``make four-state`` runs an RTL-level netlist of the whole image in Icarus
Verilog and checks that no unknown value reaches a pin or a register answer
after reset. yosys reads the RTL as synthesis does and writes it after
``proc`` and ``flatten``, with ``$bwmux`` cells mapped to gates, so Icarus
never parses the SystemVerilog itself.

Start values follow the device. Configuration leaves every flip-flop and
block RAM at a known value, so the run starts a register at its start value
in the RTL (``logic x = '0;``), or else at its asynchronous reset value
(``tb/netlist/reset_start.py``). A register with neither, and every RTL
memory without contents, starts as X. This is stricter than the device,
where such a register starts at zero, and it is what the check is for: a
register whose value is never set by a reset or a write must not reach an
output. The ``DP16KD``, ``MULT18X18D`` and other primitive models start as
after configuration. A register with a synchronous reset counts as one
without a reset, and it is set by its first clock edge in reset.

The bench ``tb/netlist/four_state_tb.sv`` drives the 25 MHz oscillator, the
100 MHz FT601 clock and the 16 sensor pairs at 600 Mb/s, and acts as the
host and as the tweezer controller. It runs the image through one short
frame and its band, so the receiver, the pixel lanes, the planner, the move
link, the record writer and the SDRAM writes all run in four states:

#. The pairs send TRAIN. The host waits for ``ID``, then for
   ``DOMAIN_STATUS`` with every domain out of reset and the three PLLs
   locked, writes ``SCRATCH`` and reads 24 registers of all six domains, the
   rx domain last.
#. The host opens the tables, waits for the grant, writes ``X0``, ``Y0``,
   ``ROWS``, ``HIST_SHIFT``, the four target registers and the classes of
   site row 0 (100 words), and closes the tables.
#. The host reads 16 SDRAM words, which the read engine carries out only
   after the SDRAM power-up (200 us of NOP, precharge, two refreshes, mode
   register). The bench then waits until the pins have carried the header
   scan's 192 reads besides the host's 16, because entries that reach the
   record writer during the scan are dropped (``record.rst``, Pix stream).
#. The head sends the frame and then its band, as the case generator wrote
   them for the 16 pairs (TRAIN gap, line packets with CRC), one bit per
   edge of the forwarded clock, and then TRAIN again.
#. ``move_stall`` stays low. The bench deserializes the move link, finds
   the word boundary from two idle words and compares each list, header to
   trailer 1, with the model's list of its item.
#. Once both lists are in, the host polls ``RECORDS_CLOSED`` until both
   records are closed, reads the 24 registers again and reads 16 SDRAM words
   at the frame's record header. The run ends 20 us later.

Responses come in command order, so the sequence stops at the first command
that gets no answer in time (3,000 usb cycles for a register access, 40,000
for an SDRAM read), and that fails the run.

The case is ``tests/cases/four_state_band.json``: two site rows (28 lines),
a target of one row by 40 columns at row 1 and column 30, and a band of one
spare row on each side (rows 0 to 2, 40 lines) with a loss of 0.1. The model
plans 56 moves for the frame and 14 for the band. ``make four-state``
generates the case into the build folder, and
``tb/netlist/four_state_inputs.py`` turns it into the bench's inputs: the
symbol stream (one 192-bit word per symbol time), the settings, the two
lists and the table images.

The kernel entries, classes, thresholds and offsets have no reset and no
default, so the host must load them before the first frame. Through the
bridge that would be about 7,000 single-word writes through the register
crossing, 1.5 ms of simulated time. The bench therefore reads the images
into the lanes' and the site unit's memories at time 0, in the layout of
their write decode. Entries that no host write can reach (classes of
columns past 99 in lane 7, for example) stay X. Only the class row written
in step 2 goes through the bridge. Every list equal to the model shows that
the images sit where the host's writes would put them.

From 1 us (100 usb cycles) after the last of the six domain resets is
released (``rx_rst``, ``pix_rst``, ``plan_rst``, ``tx_rst``,
``mem_rst_local``, ``usb_rst``), the bench samples every nanosecond:

* every output pin,
* the SDRAM data, FT601 data and byte enable pins while the image drives
  them,
* the six domain resets and the five valid bits of the domain register
  ports,
* the answer of each domain register port while its valid bit is set.

The inout pins are pulled low on the bench, and no SDRAM model is attached.
A released pin therefore reads 0 and only driven values are checked, while
an unknown output enable still shows as X. Every word that the image sends
to the host is checked as well. The bench counts the SDRAM commands on the
rising edge of ``sdram_clk``. The run passes only when all of these hold:

* no X or Z in any sample or answer word, and every command answered,
* the settings written without a flag,
* both SDRAM reads completed without error flags, after a mode register
  load and the header scan,
* the frame and its band sent,
* one list of the frame and one of the band (repair bit set) on the move
  link, both equal to the model, and no link word outside a list,
* at least one SDRAM WRITE command, and ``RECORDS_CLOSED`` at 2.

Each condition that fails prints its own reason line before the verdict. A
missing verdict line or a run past ``FOUR_LIMIT`` (3,600 s) fails.
``+snapshot_us=N`` with ``+snapshot_span_ns=M`` writes every netlist value
from N us for M ns to a VCD file, to trace an X to its source.

``make four-state-selftest`` removes the asynchronous reset and the start
value of one register (``FOUR_PLANT``, by default
``u_mem.u_core.u_writer.record_pushed``, the record writer's count of
record queue pushes) in a copy of the netlist. The count is read only while
a record is written, so the idle image never shows it. The planted copy
runs the same sequence with ``+stop_at_unknown``, which ends the run at the
first unknown sample. The self-test passes only when the run fails on an
unknown sample or answer and every first unknown lies after the frame's
first symbol, so the frame and band traffic, not the idle image, catches
the plant.

Three earlier four-state runs failed and led to the present rule and bench:

* With every register without a start value starting as X, reset or not, the
  first pix register read got no answer. The tag counter of each register
  crossing (``next_tag`` in ``regbus_cdc``) has a start value and no reset,
  and its enable reads the crossing's state, which has a reset only. On the
  usb clock edges before that reset, the enable was X, so bit 0 of the tag
  became X for good. The crossing to pix then compared its answer with an
  unknown tag, and its valid bit went X. On the
  device the state starts at its reset value, which is why reset values now
  serve as start values.
* On the tree before commit 60bdf8a, ``sdram_ba`` was X in 8,628 samples
  from the release of the mem reset on, because the idle scheduler passed
  the bank of its empty request register to the pins. That commit drives
  bank 0 while idle. ``usb_data`` was X for 2 ns after the FT601 model
  had given its last word, in 54 samples, because the model drove the next,
  unwritten slot of its own buffer until it released the bus. The image was
  not the cause, and the model's buffer now starts at 0.
* The first run with the frame and band sent the frame at 212.3 us, as soon
  as the first SDRAM read was answered. The header scan after the power-up
  was still running (it ended at 218.4 us), so the writer dropped the
  frame's entries as specified, and only the band got a record
  (``RECORDS_CLOSED`` 1, 4,352 WRITE commands). No sample was unknown. The
  bench now waits for the scan's reads on the pins before the frame.

Results of the four-state run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs are on the working tree of commit 336af16 with the changes of
this round, on a machine at a load of 2 to 13 on 15 cores. Icarus compiles
the bench in about 100 s.

=============================  ================================================
Run                            Result
=============================  ================================================
``make four-state``            PASS in 744 s of simulation (14 minutes with
                               the netlist and the compile), 0.16 GB. 426,801
                               samples from 13.0 to 439.8 us and 210 answer
                               words to 63 commands, none unknown. The frame
                               went out from 219.4 us and the band ended at
                               339.8 us. The frame's list (59 words, 56
                               moves) came at
                               320.0 us and the band's (17 words, 14 moves,
                               repair bit set) at 409.8 us, both equal to the
                               model. Both records were closed at 410.2 us
                               and the closing SDRAM read was answered at
                               419.8 us. The bench counted 1 mode register
                               load, 32 refreshes, 126 precharges, 144
                               activates, 7,784 writes and 224 reads
``make four-state-selftest``   PASS in 368 s of simulation (7 minutes with
                               the planted netlist and its compile). With
                               ``record_pushed`` planted, ``sdram_a`` was X
                               at 221.7 us, 2.3 us after the frame's first
                               symbol
=============================  ================================================

Results
-------

All runs below are at the specified 600 Mb/s.

==================================  ===========================================
Run                                 Result
==================================  ===========================================
The 19 ``ci_cal_`` cases on the     19 of 19 pass, 3,830 s of simulation three
working tree of commit 862b32a      at a time (``cases.rst``, Bring-up
with the bring-up RTL not yet       calibration). ``ci_basic``,
committed                           ``ci_record_mem_reset`` and
                                    ``ci_link_errors`` pass on the same tree.
                                    The three full-size calibration cases and
                                    the other CI cases were not run
``make release`` on a clean clone   Release 1.2. 15 of 15 items pass in
of commit 511e601                   4,827 s: the 15 full-size cases, every
                                    rate, ci (12 of 12), coverage (97.4%),
                                    netlist-sim, four-state (none unknown),
                                    size-check, copy-check, pnr-seeds (seeds
                                    1, 2 and 4 meet every clock, run R4 of
                                    ``runs/pnr_release_1_2.rst``) and bit
                                    (1,664,373 bytes)
``make release`` on a clean clone   14 of 15 items pass. four-state fails on
of commit f03521b                   the LUT4 model, which made any unknown
                                    input an unknown output (fixed in commit
                                    511e601, ``runs/release_1_2.rst``)
``.ci/run`` on a clean clone of     12 passed, 0 failed, about 30 minutes
commit 771a1b9                      beside the release run of 511e601
``make release`` on a clean clone   Release 1.0. 12 of 12 items pass in
of commit 45cbefb                   3,907 s, with the figures of the
                                    48e388d run below (same netlist)
``make release`` on a clean clone   12 of 12 items pass: the 11 full-size
of commit 48e388d                   cases, every rate, ci (10 of 10),
                                    coverage (97.3%), the netlist
                                    simulation, four-state (none unknown),
                                    pnr-seeds (seeds 3 and 2 meet every
                                    clock, run V of
                                    ``runs/pnr_closure_6.rst``) and bit
                                    (1,655,180 bytes)
``make release`` on a clean clone   9 of 12 items pass: the 11 full-size
of commit 2857fa4                   cases, every rate, ci (10 of 10),
                                    coverage (97.3%) and the netlist
                                    simulation. four-state fails on an
                                    unknown planner answer (start value added
                                    in commit 61ac62b, after which
                                    ``make four-state`` passes). pnr-seeds and
                                    bit fail: four seeds route, mem meets on
                                    each, pix on none (run T,
                                    ``runs/pnr_closure_5.rst``)
``make release`` on a clean clone   10 of 12 items pass: the 11 full-size
of commit 0f36462                   cases, every rate, ci (10 of 10),
                                    coverage, four-state and the netlist
                                    simulation. pnr-seeds and bit fail: two
                                    seeds route and none meets every clock
                                    (run N, ``runs/pnr_closure_4.rst``)
``make release`` on a clean clone   10 of 12 items pass, seed 1 meets every
of commit d231f1c                   clock and packs (``runs/release_1_0.rst``).
                                    pnr-seeds fails with one seed of four
                                    meeting, and ci because pytest was
                                    missing on the new machine
``.ci/run`` on a clean clone of     10 passed, 0 failed, 600 s
commit d231f1c
``make release`` on a clean clone   checkout, build, synth, the 11 full-size
of commit 2b6c937                   cases, every rate, four-state, coverage
                                    and the netlist simulation as listed in
                                    ``runs/release_1_0.rst``. ci fails on
                                    lint (the interface audit could not parse
                                    the new tx decode, fixed in commit
                                    960e9e6), pnr-seeds and bit fail on
                                    timing
``.ci/run`` on a clean clone of     13 of 28 cases ran past their 900 s limit
commit ebcfd46                      with the self-tests and planted copies
                                    started beside ``tb`` and four
                                    place-and-route seeds on the machine. The
                                    self-tests and planted copies start after
                                    ``tb`` again, and a case has 1,800 s
``.ci/run`` on a clean clone of     8 passed, 2 failed in 40 minutes on a
commit 4c4e321                      machine running four place-and-route
                                    seeds beside it: ``ci-selftest`` and
                                    ``planted`` ran past the 25-minute check
                                    limit. The self-test groups now run side
                                    by side, and the limit is 45 minutes
                                    (commit e1bb02a).
``.ci/run`` on a clean clone of     8 passed, 2 failed in 35 minutes, again
commit e1bb02a                      beside place and route: ``planted`` missed
                                    row 8, now listed as a miss, and the
                                    missing-file self-test passed its 900 s
                                    limit, now 2,400 s (commit 3e485a1)
``.ci/run`` on a clean clone of     10 passed, 0 failed in 26 minutes, with
commit 3e485a1                      one place-and-route seed beside it.
                                    ``planted``: rows 1, 3 to 7 and 9
                                    caught, row 8 a listed miss, row 2
                                    listed as equivalent. ``ci-selftest``:
                                    44 of 44 bad inputs caught
``make tb``, commit 4c4e321         24 of 24 CI cases pass, every record
                                    read back and equal to the model
``make tb-full``, commit 4c4e321    11 of 11 full-size cases pass, in 57
                                    minutes on a loaded machine
``full_single_site`` with the       readout 2,201.6 us (744.2 Mpix/s, 600.0
release traces, commit 791efcb      Mb/s a pair), 540,000 crop bytes written
                                    within 2,063.8 us of the record opening
                                    (245.3 MB/s over the readout), list
                                    header 2.3 us after the last pixel. The
                                    ``STREAM`` figures need
                                    ``full_record_stream``, which did not run
``make tb-coverage``, commit        97.0% of the RTL lines (4,071 of 4,199),
791efcb                             every unit at 89.5% or more, all 24 cases
                                    pass (``coverage.rst``). On a machine at a
                                    load of about 60 three cases ran past the
                                    2,400 s wall-clock limit, which is now
                                    7,200 s, and were run again alone
``.ci/run`` on a clean clone of     not finished, twice. The first run was
commit 791efcb with the CI order    stopped after 33 minutes at a load of 60
above                               to 78 on 15 cores, where every step ran
                                    about nine times slower than in the
                                    26-minute run (cases 893 s against 95 s).
                                    The second started at a load of 24 and
                                    was stopped after 19 minutes at a load of
                                    57, with the first ``tb`` cases still
                                    running. In it ``tb``, ``ci-selftest``
                                    and ``planted`` all started 5.4 minutes
                                    into the run (11.5 minutes in the
                                    26-minute run), and the five RTL copies
                                    of ``planted`` were built by 10.8
                                    minutes, 241 of 340 compiles coming from
                                    the compiler cache. No CI time was
                                    measured
==================================  ===========================================

``full_record_stream`` streams four full-size frames back to back (60x60
target, fill 0.5) while the host reads records flat out. Over the 8,811.6 us
of streaming the SDRAM carried data in 84.8% of its cycles (996,105 of
1,174,874) against the 72% target, the host read 432,640 words at 196.4 MB/s
against 125 MB/s, every frame wrote its 540,000 crop bytes and all of them
equal the model, and the crop staging peaked at 594 bytes of 4,608.

Latency from a frame's last pixel to its header on the link, and the time
from the frame end token to commit, commit 4c4e321:

=========================  ==============  ==================
Case                       Header after    Token to commit
=========================  ==============  ==================
``full_fill50``            126.3 to 127.8  127.5 us
``full_origin_max``        126.8 to 129.6  127.5 us
``full_record_stream``     122.1 to 128.8  121.8 us
``full_rows_empty_full``   79.4 us         79.1 us
``full_single_site``       2.3 us          2.0 us
``full_starvation``        205.8 us        204.7 us
``full_stop_clock``        125.1 us        124.7 us
``full_thirty_per_row``    89.1 us         85.2 us
``full_too_few``           81.4 us         81.0 us
=========================  ==============  ==================

In ``full_stop_clock`` frame 0 is aborted by the stopped clock and its header
goes out before its last pixel would have arrived, and frame 1 is aborted by
the plan reset at site row 40. Frame 2 matches the model.

``make tb-coverage`` builds both testbench models again with line coverage
and the defines of ``make tb``, runs every short case on the model that
``make tb`` gives it, and fails below 90% of the RTL lines or on a failing
case. ``make coverage-doc`` writes ``coverage.rst`` from its data, with the
figure of each unit and every uncovered line with its reason.

Not covered yet: the resumption of words within 8 words after stall is
released at top level, the bridge's unknown opcode answer at top level (the
bridge unit testbench covers it), a plan reset in the middle of a record list,
and the value of ``STAGING_PEAK``, which is read and printed only.
