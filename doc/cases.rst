Test cases
==========

A case is defined by a JSON file in ``tests/cases/``. ``make cases`` runs the
reference model on each definition and writes the stimulus and the expected
results to ``build/cases/<name>/``. Nothing generated is committed, because the
model reproduces it from the seed.

Definition
----------

=================  ==========================================================
Key                Meaning
=================  ==========================================================
name               case name, also the output folder
seed               seed of the frame synthesizer
frames             number of items, frames and bands, sent back to back
rows               ``ROWS``, site rows per frame
lines              lines per frame, at least ``y0 + 12 rows + 4``
x0, y0             window origin
target             ``[r0, c0, H, W]``
fill               loading probability of a site
hist_shift         ``HIST_SHIFT``
photons            mean detected photons of an atom, background and read
                   noise as in ``model/fyne_model/synth.py``
gap                TRAIN symbols before each frame (at least 86)
gaps               TRAIN symbols before the items named, as
                   ``{"23": 10500}``, in place of ``gap``, default none
skew               lag of each pair behind the bit boundary in ps, one row of
                   16 for every frame, or one row per frame (the last row
                   repeats), default ``12p`` for pair ``p``
skew_walk          ``{"step", "low", "high"}``: from the single skew row,
                   every frame adds a seeded uniform step within
                   ``±step`` to each pair, reflected into ``[low, high]``
jitter             peak of the uniform jitter on every data edge in ps,
                   default 100
record_slots       slots in the SDRAM ring, 96 or 2, default 96
record_scenario    directed host sequence on the record, below, default none
calibration        bring-up figures the image must find and the model
                   plusargs that set up the pads and the SDRAM, see
                   Bring-up calibration, default none
crop_drops         ``CROP_DROPS`` expected after the last item, default none
                   (not read)
may_abort          ``[first, last]`` items that may come ABORTED, see Items
                   faster than the plan, default none
frame_results      false leaves out the ``FRAME_STATUS`` and ``DRIFT`` reads
                   after each item, default true
request_first      true requests the tables after they are loaded, before the
                   first item, see Tables held open, default false
events             list of injected events, below
=================  ==========================================================

The model also takes ``background``, ``read_noise``, ``gain``, ``drift``,
``loading`` (explicit occupied regions), ``exact_detection`` and the band
keys ``head_first``, ``repair`` and ``bands``, which are described in
``model.rst``.

Every event has a ``type`` key naming it. Events are applied by the testbench and taken into account by the model when
it writes the expected results:

==================  ========================================================
Event               Fields
==================  ========================================================
crc_error           frame, pair, line: bit 0 of the line's first pixel on
                    that pair is inverted
stop_clock          frame, line, us: the forwarded clock stops at the start
                    of that line for that many microseconds, with the data
                    held, and the head then carries on with the same line
reset               frame, line, domain: ``SOFT_RESET`` of one domain at the
                    start of that line. A tx or plan reset may give
                    ``list_words`` instead of a line, see Reset on the
                    wires. A plan or pix reset may name in ``may_drop`` the
                    earlier frames whose lists it may drop, see Plan reset
                    under queued lists. A plan, pix or tx reset may give
                    ``after_us``, see Table grants, and a pix reset after
                    its item may carry ``request``, see Tables held open.
                    ``hold_next`` holds the next item until the reset is
                    over, see Reset in the last lines of a frame
stall               frame, line, us or ``periods`` (frame periods): the
                    controller holds stall. Optional ``overrun``, allowed
                    or required
tables              frame, line, action (open, close), with optional new
                    ``target`` and threshold seed
list_reset          frame, list_words: ``SOFT_RESET`` of plan once that many
                    words of the frame's list have entered the record, see
                    Plan reset in a record list
record_hold         frame, line, us: the pix-to-mem record stream is held
                    from the start of that line, see Record hold
test_mode           frame, line, us: the move link's test mode is asked
                    for, held for that time and left again
recalibrate         frame, line: ``CALIBRATION`` bit 0 written, then frame
                    0's slot read in one command. Last frame only
usb_stop            frame, line, us, action (idle, read): ``usb_clk``
                    stops for that time, with read 1,000 words into a
                    16,384-word read of slot 0
capture             frame, line, tap, edge: ``CAPTURE`` of both parts
                    written by the host
grant               frame, line, site ``[i, j]``, threshold: the host asks
                    for the tables and writes that site's threshold once
                    they are granted, see Table grants
poll                frame, line, after_us, site ``[i, j]``: the host reads
                    ``TABLES`` and writes the site's threshold back, in
                    turn, until ``after_us`` after the item's last pixel,
                    see Tables held open
==================  ========================================================

Output
------

Per case, ``build/cases/<name>/`` holds:

========================  ====================================================
File                      Content
========================  ====================================================
case.json                 the definition with defaults filled in
kernel.hex                4,096 lines, 18-bit entries, index ``256k + 16v + u``
class.hex                 10,000 lines, index ``100i + j``
threshold.hex             10,000 lines, 27-bit two's complement
offset.hex                1,280 lines
frame_NNN/pair_PP.sym     12-bit symbols of pair ``PP``, hex, one a line,
                          starting with the frame's TRAIN gap
frame_NNN/occ.hex         ``rows`` lines of 100 bits (25 hex digits, bit ``j``
                          of row ``i`` is bit ``j`` of line ``i``)
frame_NNN/drift.txt       ``drift_x drift_y valid`` in decimal
frame_NNN/hist.hex        256 lines
frame_NNN/moves.hex       expected link words, header to trailer 1
frame_NNN/truth.hex       known loading, same layout as occ.hex
frame_NNN/skew.txt        16 skews of the frame in ps
jitter.txt                jitter in ps
frame_NNN/overrun.hex     the OVERRUN list the frame may send instead
overrun.txt               per stall with an overrun key: first and last case
                          frame that may overrun, 1 when one is required
frame_NNN/cut.txt         list words after which a tx reset fires
frame_NNN/plan_cut.txt    list words after which a plan reset fires
frame_NNN/may_drop.txt    the frame's list may be lost to a plan or pix
                          reset
frame_NNN/aborted.hex     the ABORTED list that an item of ``may_abort`` may
                          send instead
frame_NNN/aborted_        the summary of such an item recorded as ABORTED
summary.hex
frame_NNN/aborted_mask    the bits of that summary that are compared
.hex
frame_NNN/record.txt      ``closed``, ``open`` or ``none`` (not recorded), then
                          slot and sequence
frame_NNN/header.hex      the 8 header words the host must read
frame_NNN/summary.hex     the 8 summary words
frame_NNN/mask.hex        the bits of ``summary.hex`` that are compared
frame_NNN/occupancy.hex   occupancy area, ``4 rows`` words
frame_NNN/histogram.hex   histogram area, 256 words
frame_NNN/crops.hex       crop area, ``1,350 rows`` words
frame_NNN/record_moves    the moves area of a list cut by ``list_reset``, its
.hex                      first words and then zeros
frame_NNN/list_cut.txt    list words after which the plan reset fires
frame_NNN/held.txt        the frame loses record entries to a ``record_hold``
frame_NNN/band.txt        a band's ``b``, rows received ``Rb`` and rows
                          recorded ``n``
========================  ====================================================

Frames are numbered from 0 after reset, in the order sent. Events name an
item by its index, so ``frame`` in an event can be a band.

Sensor head
-----------

Every pair has its own skew, which changes at the first TRAIN symbol of a
frame, and every data edge is moved by a fresh draw from a uniform
distribution of ``±jitter``. The forwarded clock has no jitter and its edges
sit in the middle of the nominal bit. At 600 Mb/s a bit is 1,666.7 ps, so
with the default 100 ps the eye, where a sample never sees the wrong bit, is
1,466.7 ps wide. A sample within 100 ps of a nominal edge gets the wrong bit
on part of the transitions, up to one half at the edge. With the default
skews of 0 to 180 ps and no DELAY taps, the clock edge lies 653 to 833 ps
after the nominal data edge, so every sample is at least 553 ps inside the
eye.

Between frames a skew may rise freely, up to 6,000 ps, and fall by less than
a bit minus twice the jitter. A larger fall would let a new edge overtake one
still pending, which the generator refuses.

Training cases
~~~~~~~~~~~~~~

``ci_train_eye`` moves the eye of every pair by more than half a bit
(833 ps) at each of its three frame changes:

=====  ====================  ==================  ==============================
Frame  Skews                 Move from previous  Nominal edge from the sample
=====  ====================  ==================  ==============================
0      ``12p``               none                653 to 833 ps before
1      2,460 to 2,540 ps     2,280 to 2,540 ps   40 ps before to 40 ps after
2      3,313 to 3,413 ps     853 to 883 ps       754 to 854 ps before
3      4,186 to 4,286 ps     853 to 883 ps       19 to 119 ps after
=====  ====================  ==================  ==============================

The last column is for zero taps. Each frame puts the edges near the sample
point of taps that suited the frame before, and frames 1 and 3 also near the
sample point of zero taps. Against a receiver without training, frames 1 and
3 are lost and frame 2 arrives with the frame number that frame 1 should
have had.
The case writes no register of the rx domain, and ``delay_untouched``
counts, at the FT601 pins, every write that reaches a ``DELAY`` address. It
passes only if the receiver finds the eye by itself in the 86-symbol gaps.

``ci_train_walk`` walks the skews within 0 to 600 ps in steps of up to
150 ps, which stays inside the eye at zero taps.

Stalls and overrun
------------------

Without stalls the queue drains faster than any frame fills it, and every
list must equal the model's. A stall without an ``overrun`` key is accepted
only when all lists of the case fit the 16,384-word queue together, so its
lists must equal the model's too.

A stall with an ``overrun`` key lets a frame send the OVERRUN list (header
status 4, no moves, trailer 0 with count, status 4 and holes 0, and its
CRC) instead of the model's list when the frame is received or planned
between the start of the stall and 2 ms after its end. We take 2 ms because
a full queue drains within about 1.4 ms at the test controller's slowest
sweep pace (2 us a sweep). Only frames with status OK and at least one move
have an OVERRUN list. Every other list must equal the model's.
``required`` needs at least one OVERRUN list among those frames, and the
generator refuses it when their moves fit the queue. The descriptor FIFO
holds 32 lists, which no stall here comes near.

======================  =========================================================
Case                    Stalls
======================  =========================================================
``ci_stall_periods``    0.5, 1.5 and 3 frame periods on 8-row frames of 174 us,
                        about 450 words a list, so no overrun is possible and
                        every list must equal the model's
``full_stall_periods``  0.5 and 1.5 periods on full frames (2,203 us, about
                        6,800 moves a list), overrun allowed
``full_stall_overrun``  3 periods from line 5 of frame 1, overrun required.
                        Lists 0, 1 and 2 hold about 20,400 moves, so the queue
                        fills during list 2, and frame 5 must equal the model
======================  =========================================================

Reset on the wires
------------------

A tx reset with ``list_words`` fires once the controller has taken that many
words of the frame's list, header included. The controller then holds stall
until the reset has been written, because the host can be busy with a record
read for longer than the rest of the list takes. At most four more words of
the list arrive, and the rest is still in the queue when the reset lands.
Following the tx row of the reset table in ``spec.rst``:

* the cut list is lost, and the controller must drop it without a trailer
  (``list_cut``),
* the next frame, open at the planner when the reset arrives, is sent as
  ABORTED,
* no committed list waits behind the cut one, because the generator refuses
  any stall or other event in the two frames, so no other list is lost,
* every later list equals the model's.

The list must have at least 100 words after the cut, and the case must have
a later frame. ``ci_tx_reset_wire`` cuts frame 1 after 40 words, in its row
sweeps, and frame 3 after 300 words, in its column sweeps.

A plan reset with ``list_words`` waits until the controller has taken that
many words of the frame's list and the record writer has taken the list up to
its trailer 1 from the list FIFO, which the reset flushes, so that the record
keeps the whole list. It is then pulsed on the bridge's ``soft_reset`` output
for one ``usb_clk`` cycle without holding stall, and the host reads ``LISTS``
back to back for the first access after it. ``plan_cut`` fails when the list
has ended on the link before that. A plan reset empties the move queue on both
sides and the descriptor FIFO (``planner.rst``, Resets), so:

* the cut list is either dropped without a valid trailer 1 or sent whole,
  equal to the model's. A list that closes with a valid trailer and CRC but
  other words fails ``list``,
* the next frame is sent as ABORTED, as after a tx reset,
* every later list equals the model's.

``ci_plan_reset_wire`` resets plan in frame 1's list of 400 words, after at
least 100 of them. The record writer takes a list word every three mem
cycles, so the reset lands after about 300. Frame 2 is ABORTED and frames 3
and 4 send lists of about 400 moves, so a transmitter that kept its count of
frame 1 would send their moves under frame 1's header.

Plan reset under queued lists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A plan reset given by line may name in ``may_drop`` the frames before it
whose committed lists can still be queued when it lands. Each such list is
expected as for a plan reset on the wires: dropped without a valid trailer 1,
or sent whole and equal to the model's. Its record was closed with the whole
list before the reset, so the readback is unchanged. A list that such a
reset may drop is only allowed to be missing once a pix, plan or tx reset
has been written after its frame's line 0. A list that goes missing before
that fails ``list``.

``ci_plan_reset_held_list`` holds stall from frame 1 line 90 for 210 us.
Frame 1's list (250 words) is committed about 50 us after the frame and held
behind the stall, plan is reset at frame 2 line 60, so frame 2 is ABORTED,
and stall is released at frame 3 line 10. Frames 3 and 4 must send their own
lists.

Items faster than the plan
--------------------------

Items that come faster than the planner takes them wait as tokens in the
pix-to-plan crossing. Once it is full, a row that finds the token queue of
``u_pix`` busy is dropped and its frame ends ABORTED (``detector.rst``,
Tokens). Which frames lose rows depends on the planner's timing, which the
specification does not fix, so ``may_abort`` names the items that may do so.
For each of them the model also writes its ABORTED list and summary, and:

* ``list`` accepts the ABORTED list in the item's place, still in case
  order, while an OK list must equal the model's word for word. A missing,
  extra or reordered list fails,
* ``occupancy_rows`` accepts fewer rows than ``occ.hex`` only from an item
  whose list came as ABORTED, so a frame that lost a row and still sent an
  OK list fails,
* the readback accepts a record closed as ABORTED, which is also how a
  record closes when its list comes after the second item start behind it
  (``record.rst``, Special cases). Its summary is compared under the ABORTED
  mask without the target word, which such a record never gets. Its moves
  area must hold the first words of the model's list or of the ABORTED list
  and zeros after them, and its other areas are not compared.

With items closer than the host's register polls, ``frame_results`` false
leaves out the ``drift`` check, because ``FRAME_STATUS`` and ``DRIFT`` move
on before the host can read them as a pair.

``ci_token_overload`` sends 24 frames of one site row (16 lines, ``y0`` 0) at
the least gap of 86 symbols, 29 us apart, with a target of 1 by 60 sites. The
column phase of each frame takes longer than a frame, so the crossing fills,
and from about frame 18 on the token queue of ``u_pix`` meets it full. Every
item may come ABORTED, and every record closes as ABORTED because each list
comes more than two frames late.

Table grants
------------

The tables are granted once every frame that started closed has its list
committed or discarded (``interface.rst``, Where the host meets the frame
flow). Frames from before a pix or plan reset count too, because their lists
may still be planned after it. A ``grant`` event checks this rule from the
pins. At the start of its line the host writes 1 to ``TABLES`` and reads
``TABLES`` every ``poll_us`` (0.5 us by default) until bit 1 shows. It then
writes ``threshold`` to ``THRESHOLD`` of the site, reads ``LISTS`` and
``LAST_LIST`` in one command and writes 0 to ``TABLES``. The event's frame is
then the last frame that started closed, so its list is the one the grant
waits for.

The model takes the new threshold from the next frame on, which must start
closed. It refuses an event whose frame is not planned OK, whose site holds
no atom in that frame, or whose site leaves the frame's list unchanged when
the atom is removed. A write accepted before the frame's first occupancy row
therefore shows in that frame's list. It also refuses a grant event in a
case with ``tables`` events, and any other event later in the grant's frame.

================  =============================================================
Check             Condition
================  =============================================================
``grant_bound``   bit 1 is seen within 50 us after the frame's list header
                  came on the link, and within 1,050 us of its last pixel
``grant_early``   ``LISTS``, read after the grant and the threshold write,
                  counts the frame's list
``grant_access``  the request, the threshold write, the ``LISTS`` read and the
                  close are answered without a flag
``grant_close``   the close is answered before the next item's line 0, so the
                  next frame starts closed as the model has it
================  =============================================================

``grant_early`` is judged at the end of the case. ``LISTS`` counts the lists
committed or discarded since the last plan reset, and every list committed
after it goes out on the link in order. The frame's list is therefore number
``n`` of the lists whose header came after that reset's ``SOFT_RESET`` write
was answered, or after configuration, and ``LISTS`` must be at least ``n``.
The write takes effect before the answer, and a list committed before the
reset never reaches the link after it, so no list is counted on the wrong
side. A list that never came leaves the grant unjudged, which fails.

The bound of ``grant_bound`` follows from the rule. Every list is queued
within 1 ms of its frame's last pixel, and the grant bit follows the commit
within a few cycles. The header goes out after the commit, and between two
polls the host can wait behind one record read of 1,024 words. Polls came
up to 27 us apart in ``ci_tables_plan_reset_lost``. We allow 50 us after the header, or
1,050 us after the last pixel when the list never comes. A header is taken
as the frame's when it carries the frame's number and comes after its line 0
and after the lists of the frames before it. ``+grant_slack_us=N`` changes
the 50 us, and ``+grant_plant_early`` takes the first answer to the poll as
the grant, for the checks' own tests.

A plan, pix or tx reset may give ``after_us``, and the host then writes
``SOFT_RESET`` that many microseconds after the start of the line. A reset
that falls after the item's last line aborts nothing in the model. A pix
reset there restarts the frame numbers and closes the tables for the next
item. A plan or tx reset there can still find the item open at the planner,
because the end token trails the last pixel by about 1.4 us, so that item
may also come ABORTED, as an item of ``may_abort`` does. The model refuses
such a reset unless it is over 30 us before the next item's line 0, which
covers a record read holding the bridge and the 2.3 us of the reset, and
``reset_in_gap`` checks that the domain answers again before that
line 0. A pix reset may name ``may_drop`` frames as a plan reset does,
because the pix-to-plan crossing is flushed and the lists of frames waiting
in it are lost.

The cases use frames of one site row (16 lines) and a target of 1 by 60
sites at row 0, column 0. The planner takes about 75 us for such a list, so
a frame that asks for the tables is followed by a gap of 7,500 symbols
(150 us) before the next frame, and the grant and close fit in it.

=================================  ===================================================
Case                               Sequence and checks
=================================  ===================================================
``ci_tables_plan_reset_early``     23 frames at the least gap of 86 symbols fill the
                                   crossing as in ``ci_token_overload``. Plan is reset
                                   10 us after frame 22's last line, and frames 0 to
                                   22 may be lost or ABORTED. Frame 23 starts closed
                                   200 us after the reset, asks for the tables at line
                                   2 and writes the largest threshold to site (0, 2),
                                   which holds an atom. Frames 24 to 26 follow 150 us
                                   apart and each asks at line 2 for a site of its
                                   own. Each grant must come after its frame's list,
                                   and frames 23 to 26 must equal the model
``ci_tables_plan_reset_lost``      two frames 2,000 symbols apart, plan reset at the
                                   start of frame 1's last line while frame 0's list
                                   is planned. Frame 0 may be lost or ABORTED, frame
                                   1 is ABORTED. Frame 2 starts closed 200 us after
                                   the reset and asks for the tables at line 2. The
                                   grant must come after frame 2's list and within the
                                   bound
``ci_tables_pix_reset``            ten frames at the least gap keep the planner busy.
                                   Pix is reset just after frame 9's last line, and
                                   frames 0 to 9 may be lost or ABORTED. Frame 10
                                   starts closed 32 us later and asks at line 2, and
                                   so do frames 11 and 12, 150 us apart. Each grant
                                   must come after its frame's list, which follows the
                                   lists still planned from before the reset
=================================  ===================================================

The three cases pass on the RTL of commit f725be9 with 211, 44 and 118 checks,
in 382, 207 and 293 s of wall-clock time (``make tb``, three cases at a time
beside nine place-and-route runs).

Each new check was also seen to fail on a bad input. A case of three frames
with a grant in frame 1 and no reset passes on the RTL of commit 74490f5, with the grant
seen 0.9 us after frame 1's list header. With ``+grant_slack_us=-2`` it fails
``grant_bound``, and with ``+grant_plant_early`` the threshold write is
refused with bit 0 (``grant_access``) and ``LISTS`` reads 0 after the planted
grant (``grant_early``). With a gap of 86 symbols after frame 1 the close
comes after frame 2's line 0 (``grant_close``). ``ci_tables_plan_reset_lost``
with its reset moved 300 us later fails ``reset_in_gap``, and ``ci_basic``
with frame 1 marked ``may_drop`` and expected under another number fails
``list`` with a list lost before any reset.

Tables held open
----------------

Once the tables are granted, only a write of 0 to ``TABLES`` or a pix reset
ends the grant. A frame that starts while the request is set starts open, is
sent as TABLES_OPEN and leaves the grant in place (``interface.rst``, Where
the host meets the frame flow). With ``request_first`` the host writes 1 to
``TABLES`` once the tables are loaded, before the first item, and reads
``TABLES`` once. A pix reset after its item that carries ``request`` does the
same as soon as pix answers again. No frame is in flight at either request,
so the read must show the grant at once. The request then stays set to the
end of the case. The model refuses ``tables`` and ``grant`` events in such a
case, and any pix reset that does not carry ``request``, so every item starts
open.

A ``poll`` event reads ``TABLES`` and writes the site's threshold with the
value it already holds, in turn, each access sent as soon as the one before
it is answered. It starts at its line and ends ``after_us`` after the item's
last pixel. Other host work can take the bridge between two accesses. While
a poll runs, the probe reads that follow a reset take turns with it, so the
poll goes on through the reset.

================  =============================================================
Check             Condition
================  =============================================================
``grant_kept``    the read after each request and every read of a poll answer
                  3 (request and grant) without a flag, and every poll ran to
                  its end
``grant_write``   every threshold write of a poll is answered without a flag,
                  so none is refused with bit 0
================  =============================================================

``ci_tables_open_frames`` sends four frames of one site row with the target
of the grant cases, and the tables are requested before frame 0. Frames 0
and 1 are polled with site (0, 5) from line 13, two lines before their last,
to 20 us after their last pixel. The host asks for a tx reset 0.08 us after
frame 0's last pixel (``after_us`` 1.8 in line 15) and writes it as soon as
the poll's access in progress is answered. Pix is reset 22 us after frame 1's
last pixel, and the tables are requested again. Frames 2 and 3 then repeat
frames 0 and 1, with the same frame numbers 0 and 1. Frames 1 and 3 start 50
us after the frame before them, and frame 2 60 us. Every list must be
TABLES_OPEN, and frames 0 and 2 may come ABORTED.

The tx reset write is answered 1.3 us after the last pixel, while the frame's
end token is still on its way to the planner, so frames 0 and 2 come ABORTED.
Their lists wait until tx leaves reset, about 2.3 us, which widens any window
in which that end token could hold the grant back from about 17 pix cycles to
about 2 us, long enough for the poll to see it. The case takes about 150 s
(``runs/pnr_open_frames.rst`` has its runs on the RTL before and after the
open-frame fix).

``+grant_plant=grant_kept`` expects ``TABLES`` to read 1, and
``+grant_plant=grant_write`` expects every threshold write to be refused.
``make ci-selftest`` runs a copy of ``ci_tables_open_frames`` with each, and
each copy must end on the check that it plants. In a run of that group alone
(``selftest.py --only open_tables``) they ended on ``grant_kept`` at the
request after configuration and on ``grant_write`` in frame 0's poll, after
150 and 155 s.

Reset in the last lines of a frame
----------------------------------

A pix reset alone aborts the frame in progress and restarts the frame
numbers, and its rule leaves the frames that follow alone (``spec.rst``,
Resets). The rx-to-pix crossing is flushed while either side is in reset
and accepts nothing until both are out of it, so the next frame must reach
pix from its own line 0 with nothing of the cut line ahead of it.

A reset that carries ``hold_next`` holds the head in TRAIN after its item.
Once the domain answers again, the host reads ``DOMAIN_STATUS`` until the
domain's bit is clear, and the head then sends the next item with that
item's own gap. The next item thus starts a fixed number of TRAIN symbols
after the reset is over, whatever the host's latency, and the clearance of
a reset between items does not apply. The model takes ``hold_next`` only on
an rx, pix, plan or tx reset given by line whose item has one after it, and
not together with ``request``.

================  =============================================================
Check             Condition
================  =============================================================
``reset_hold``    ``DOMAIN_STATUS`` shows the domain out of reset within 50 us
                  of the first access after the reset. The head is released
                  either way
================  =============================================================

The ``ci_pix_reset_line_`` cases send four frames of two site rows (28
lines, the last one line 27) with the target (0, 20, 2, 60), ``fill`` 0.5
and no stall event. Frame 1 starts 10,000 TRAIN symbols (200 us) after
frame 0, so that frame 0's list, status reads and record readback are over
and the bridge is free when the reset is written. The host writes
``SOFT_RESET`` of pix ``after_us`` after the start of frame 1's line 26 or
27, while the line packets of 1.72 us arrive. The head then waits for
``DOMAIN_STATUS``, sends 300 TRAIN symbols, frame 2 and, after the default
gap of 86 symbols, frame 3. Nothing else is written.

=============================  =====  ========  ===============================
Case                           Line   after_us  Reset written
=============================  =====  ========  ===============================
``ci_pix_reset_line_27_1p0``   27     1.0       while the last line arrives
``ci_pix_reset_line_27_1p4``   27     1.4       near the end of the last line
``ci_pix_reset_line_26_1p0``   26     1.0       while the line before the last
                                                arrives
``ci_pix_reset_line_26_1p4``   26     1.4       near the end of the line before
                                                the last
=============================  =====  ========  ===============================

Frame 0's list must equal the model's, frame 1's list is ABORTED, and
frames 2 and 3 are numbered 0 and 1 and must send OK lists equal to the
model's, with their occupancy rows, drift and records. A list that never
comes fails ``list`` once the link has been quiet for 2 ms. ``make
ci-selftest`` runs a copy of ``ci_pix_reset_line_27_1p4`` with
``+reset_plant=reset_hold``, which waits for the pix bit to show set, and
the copy must end on ``reset_hold``. The runs that chose these write times
are in ``runs/pix_reset_last_line.rst``.

Record readback
---------------

The testbench host reads every frame's record through the bridge as
``record.rst`` prescribes. It reads the header, then the summary, the moves,
the occupancy, the histogram and the crops in SDRAM reads of at most 1,024
words, so that the register polls of the testbench get the bridge in
between, then the header again, and accepts only two equal closed headers with
no error flag in any response. Until the header shows the closed mark and the
frame's sequence, it polls it every 10 us, for at most the frame time plus
3 ms. Short cases read only what their frames wrote (``4 rows`` occupancy
words and ``1,350 rows`` crop words).

The model assigns slots and sequences as the writer does from power-up: slot
0 and sequence 1 for the first frame, then one more for every frame that
starts with the mem domain out of reset. A mem reset leaves the record of its
frame open, and the writer resumes after the newest header, so the order is
unchanged. A frame whose status is ABORTED is compared on its header,
summary and moves. Its drift, drift valid bit, ``ROWS``, window settings, head
frame number and lines received depend on when and how the frame was cut and
are masked. A POISONED frame
keeps everything but the drift, and its areas are not compared, because the
model does not run the detector on it. A frame that started with the tables
open is not planned and records the target registers as they were at its
start, which depends on when the host wrote them, so its summary word 4 is
masked.

The incomplete bit (summary word 0 bit 5) is never masked. The model expects
it set only on a frame that a ``record_hold`` makes lose entries. Every other
frame, ABORTED and POISONED ones included, closes its pix side normally or
by a pix flush, and both leave the bit clear.

``STAGING_PEAK`` is read after the last frame. It must be above zero whenever
a frame after the last mem reset recorded crops, because every crop passes
through the staging, and at most 4,653 bytes (517 entries). The staging RAM
holds 512 entries (4,608 bytes, ``record.rst``, Crop staging). The RAM's read
register, the fabric register behind it and the four-entry output buffer
hold at most four entries more between them, because the read side fetches
only while fewer than four are held, and the register counts them too. The
FIFO therefore holds at most 516 entries (4,644 bytes, which ``tb-mem``
reads on commit ac12c11), and the check allows one entry more. A peak of
zero would mean that the register is not updated, and one above 4,653 that
it counts wrong. Frames of few site rows read peaks above the 1,943 bytes derived for
full frames, because the zero rows and the histogram of the frame before
reach the writer just as the next frame's crops start (``record.rst``, Crop
staging). On commit 60bdf8a the cases with ``y0`` 0 read 2,115 to 2,952 bytes,
and only ``ci_tables``, whose second frame starts with the tables open after
a frame of 6 rows, fills the staging. No crop was lost in any of them.

===================  =========================================================
Check                Compares
===================  =========================================================
record_accept        the record of every closed frame is accepted in time
record_header        the 8 header words with ``header.hex``
record_summary       the summary with ``summary.hex`` under ``mask.hex``
record_moves         the moves area with ``moves.hex``, or with
                     ``record_moves.hex`` for a list cut by a plan reset
record_occupancy     the occupancy rows with ``occupancy.hex``
record_histogram     the histogram with ``histogram.hex``
record_crops         the crop area with ``crops.hex``
record_abandoned     an abandoned record still has its open header after the
                     next frame
record_registers     ``RECORD_SLOT``, ``RECORD_SEQUENCE`` and
                     ``RECORDS_CLOSED`` after the last frame
record_staging_peak  ``STAGING_PEAK`` at most 4,653 bytes, and above zero when
                     crops were recorded
record_hold_drops    ``CROP_DROPS`` above zero and at least the crops read
                     with zeros in a held frame
record_losses        ``RECORD_LOSSES`` above zero and at least the occupancy
                     words read as lost in a held frame
list_reset           the plan reset of a ``list_reset`` event fired
record_crop_drops    ``CROP_DROPS`` after the last item equals ``crop_drops``
                     of the case, where it gives one
record_past_grid     zeros in the slot's unused space after the occupancy and
                     crop areas, for a band whose rows pass row 99
record_next_slot     the next slot as the records before left it, for such a
                     band that reaches it
records              every closed record accepted
sdram                every rule of the SDRAM part table, below
===================  =========================================================

Plan reset in a record list
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench counts the list entries where they enter ``mem_top``. Once the
frame's header and ``list_words - 1`` words behind it have gone in, it forces
the list FIFO's full flag inside the image, so the list stands still between
its header and trailer 1. It waits until the controller has the frame's list,
because a plan reset empties the move queue, and then writes ``SOFT_RESET`` of
plan through the host like a ``reset`` event, with the first access after it.
The force is released after that access. Following ``record.rst`` (Special
cases, Plan flush), the record closes as ABORTED with what arrived:

* summary word 0 has status 3 and word 2 is zero, the rest is the frame's own,
* the moves area holds the first ``list_words`` words and zeros after them,
  because the slot was never written before,
* occupancy, histogram and crops are compared as usual, because the frame
  itself was received whole,
* the list on the link equals the model's, because it was committed before,
* the next frame is open at the planner when the reset lands, so it is sent
  and recorded as ABORTED, and later frames equal the model.

No other event may fall on the frame or the next one.

Record hold
~~~~~~~~~~~

A ``record_hold`` forces the full flag of the pix-to-mem staging FIFO inside
the image, so ``pix_top`` sees ``rec_ready`` low and ``mem_top`` takes
nothing. No pin can hold this stream, so the case works inside the image.

The pix record unit queues four occupancy rows (``detector.rst``, Limits).
The model counts the row ends (line ``y0 + 12 i + 15``) inside the hold and
refuses a hold with fewer than six, because a shorter one may or may not lose
a row depending on how long the merger's backlog delays the rows after the
release. It also refuses a hold that ends less than 100 us before its frame
does, so that the backlog drains inside the frame, and any other event in
that frame. The held frame is expected to be incomplete, and every other
frame complete. Its record is compared with these exceptions:

* an occupancy word may read 0 where the model has bits, which counts as a
  lost word,
* a crop pixel may read 0, which counts the crop as zeroed, because a lane
  whose crop FIFO is full drops the part and the merger sends zeros,
* any other difference fails, and the histogram is compared in full.

After the last frame ``CROP_DROPS`` must be above zero and at least the
zeroed crops, and ``RECORD_LOSSES`` above zero and at least the lost words.
We do not derive the exact loss count, because it depends on how the merger's
backlog and the row queue share the stream after the release.

The record comparison makes the histogram and the occupancy visible from
the pins. The occupancy probe on ``u_pix`` stays as well.

Planted row 8
~~~~~~~~~~~~~

Row 8 of ``tests/planted_bugs.csv`` turns the merger's current-line compare
in ``pix_record.sv`` into ``difference == 2'd0 || entry_line ==
merge_line``. The faulty compare also calls a head current when it belongs
to a later line of the same frame, or to another frame at the same line
number. Stale heads are discarded either way, because every action that
uses the compare also requires the head not to be stale. So the fault shows
only when the merger, standing on line ``L`` at lane ``k``, meets a head of
lane ``k`` from a later line or frame (``detector.rst``, Merger).

In normal operation that never happens. A lane writes its entries of a crop
line and then the line's marker, and the merger leaves a lane only on its
marker, so the next head of that lane is always of line ``L`` until its
marker is taken. A lane that runs ahead only queues more lines behind the
marker, a straddling site only moves the merger on with a held part, and an
aborted frame is given up before the next frame's crop lines arrive. Pair
skews, per-lane stalls and stripe-boundary sites therefore leave the fault
unseen, which matches the earlier misses.

The head of a later line appears when a lane FIFO has dropped whole crop
lines. ``ci_record_hold`` holds the stream for 180 us, the lane FIFOs run
full after about 110 us, and every entry of the next crop lines is dropped
until the merger frees places. When the merger reaches the first dropped
line, each lane's head is from the line being written at that moment. The
correct merger moves on and sends zeros, counted in ``CROP_DROPS``, while
the faulty one sends that later line's crops in place of the missing ones.
The held-frame crop check allows zeros and nothing else, so the wrong pixels
fail ``record_crops``.

======================================  =====================================
Run of ``ci_record_hold``               Frame 1 crops
======================================  =====================================
unmodified RTL                          9,600 crops, 1,612 zeroed, 0 differ
row 8 planted                           9,600 crops, 1,608 zeroed, 3,604
                                        differ
======================================  =====================================

SDRAM model
~~~~~~~~~~~

``sdram_model.sv`` counts an error for every breach of these rules, and any
error fails the ``sdram`` check:

* ``tRCD``, ``tRP``, ``tRAS`` (at least 6 cycles, at most 120 us),
  ``tRC``, ``tWR``, ``tRRD``, ``tRFC`` and ``tMRD`` as in the part table of
  ``record.rst``,
* an access to a bank without an open row, an ACTIVE on an open bank, a
  refresh or mode load with a bank open,
* the power-up sequence: 200 us of NOP from the first clock, PRECHARGE ALL,
  two AUTO REFRESH, LOAD MODE REGISTER with ``0x030`` (burst length 1,
  sequential, CAS latency 3), before any ACTIVE,
* refresh: from the first mode load, one refresh is owed every 1,041 cycles
  and at most 8 may be owed. Refreshes pulled in beyond 8 do not count,
* a WRITE within the CAS latency of a READ, because with the data masks tied
  low the read data would still be on the bus.

Read data is driven from ``tAC`` after the clock edge before the CAS latency
edge until ``tOH`` after that edge, and between ``tOH`` and ``tAC`` of
back-to-back reads the bus carries the inverted word, so a capture outside
the window reads wrong data. We take ``tAC`` = 5.4 ns, ``tOH`` = 2.7 ns and
a loop delay of 3 ns from the interface timing of ``record.rst``. The whole
loop delay is put on the clock, commands and write data on their way to the
parts. ``+sdram_tac_ps``, ``+sdram_toh_ps`` and ``+sdram_board_ps`` change
them. Commands count from the first NOP, because before their first clock
the simulated output registers hold random values, which the asynchronous
reset holds at NOP on the device.

The model also counts data cycles (READ and WRITE commands) and busy cycles
(any command, a ``tRCD``, ``tRP`` or ``tRFC`` wait, or read data in flight)
while the testbench holds its window open.

Directed cases
~~~~~~~~~~~~~~

Each case is named after the design-review finding it covers.

==============================  =================================================
Case                            Sequence and checks
==============================  =================================================
``ci_record_r2_reopen``         R2, two-slot ring, 400 us gaps. 10 us before
                                frame 2 the host reads slot 0's header (frame 0,
                                sequence 1). After frame 2's first crop line it
                                reads that crop line, the occupancy and the
                                header, which must be frame 2's open header with
                                sequence 3. The host must reject, and the crop
                                line must already be frame 2's. Frame 2 is then
                                accepted from slot 0 and compared
``ci_record_r2_reset``          R2, two-slot ring. Once frames 0 and 1 are
                                accepted, the host reads slot 0's header and
                                summary, resets pix and mem together and waits
                                for both, all before frame 2. Frame 2 is
                                numbered 0 and must reopen slot 0 with sequence
                                3, so the next header read rejects. Frame 2 is
                                then accepted and compared
``ci_record_r4_longest_read``   R4, two 1,100-line frames. From frame 1's first
                                crop line the host reads 65,535 words at a time,
                                back to back, until the frame has ended. Frame
                                1's crops must be complete, and
                                ``STAGING_PEAK`` is printed and must lie within
                                the staging as above. The frames are long so
                                that the ``FRAME_STATUS`` polls of both frames
                                still find their frame after a read, which
                                takes about 1.5 ms at the FT601 port's rate
``ci_record_r5_skew``           R5. Pair skews spread over 0 to 600 ps, a
                                30 us stall, and host reads queued sixteen at a
                                time, 64 words each, through every frame. Crops
                                must equal the model
``ci_record_r9_usb_reset``      R9. After frame 0 is accepted the host reads
                                16,384 words of it, and the usb domain is reset
                                after 1,000 have arrived. No word may arrive
                                after the reset, and the next ``ID`` read and
                                SDRAM read are answered correctly
``ci_record_c4_mem_reset``      C4, 400-line frames. At frame 1 line 200 the host
                                reads 16,384 words of slot 0 with an ``ID`` read
                                queued behind, and the mem domain is reset after
                                1,000 words. The response has all 16,384 words,
                                zeros from the completed count on, error bit 4
                                and a count of at least 1,000. The ``ID`` read
                                behind it is answered without a flag. Frame 1's
                                record stays open and frames 2 and 3 are
                                recorded
``ci_record_mem_reset``         mem reset alone at frame 1 line 40 with the
                                host reads of ``ci_record_r5_skew`` going on.
                                The reset event's loop of
                                4-word SDRAM reads gives the first access after
                                the reset (``reset_first_access``). Frame 1 is
                                abandoned and frames 2 and 3 are recorded
``ci_record_r9_pins``           R9 through the pins. After frame 0 is accepted
                                the host reads 16,384 words of it and stops
                                taking words once 1,000 have arrived. It then
                                writes ``SOFT_RESET`` of usb and takes words
                                again 20 us later. Only the write's own response
                                may follow, no word of the read, and the next
                                ``ID`` read and SDRAM read are answered
                                correctly
``ci_record_c4_pins``           C4 through the pins, 400-line frames. At frame 1
                                line 200 the host reads 16,384 words of slot 0,
                                stops taking words after 1,000 and writes
                                ``SOFT_RESET`` of mem. The response has all
                                16,384 words, zeros from the completed count on,
                                status bit 4 alone and a count of at least
                                1,000, and the words before it equal the model.
                                The ``SOFT_RESET`` response follows with no
                                flag, and the next SDRAM read returns slot 0's
                                header. Frame 1's record stays open
``ci_record_plan_reset_list``   plan reset after 30 words of frame 1's list have
                                entered the record (Plan reset in a record
                                list). Frame 1 is recorded as ABORTED with its
                                first 30 words, frame 2 is ABORTED, frame 3 is
                                normal
``ci_record_hold``              record stream held for 180 us from frame 1 line
                                20, ``x0 = 37``, ``y0 = 5``, 16 rows (Record
                                hold). Nine row ends fall inside the hold, and
                                the lane crop FIFOs run full after about 110
                                us, so whole crop lines are dropped. Frame 1 is
                                incomplete, frames 0 and 2 are not. The case
                                also catches planted row 8, see below
``full_record_stream``          R3, four full frames back to back, 60x60 target,
                                fill 0.5. Besides the readback, the host reads
                                the crops of the newest accepted record without
                                pause. It fails below 125 MB/s from the first
                                line of frame 0 to the end of the last frame,
                                or on any crop difference
==============================  =================================================

The bridge carries out a ``SOFT_RESET`` write as soon as its data word is in
the command buffer (``interface.rst``, Outcomes), so the ``_pins`` cases
reset usb or mem while the read is owed. The host holds the FT601's receive
FIFO full (``usb_txe_n`` high) so that the response cannot finish before the
write arrives. ``ci_record_r9_usb_reset`` and ``ci_record_c4_mem_reset``
drive a one-cycle pulse on the bridge's ``soft_reset`` output instead, and
are kept as extra cases.

The two-slot cases need a second Verilator model of the same sources built
with ``RECORD_SLOTS_2``, which sets the writer's slot count to 2. ``make tb``
builds both, and ``run_cases.py`` picks the model by ``record_slots``.
``full_record_stream`` writes ``build/tb/full/full_record_stream.record.txt``
with the SDRAM cycles, data and busy cycles, efficiency, host words and
MB/s, the crop bytes compared for each frame and ``STAGING_PEAK``.
``TB_RECORD=0`` skips the readback for work on other units.

Bring-up calibration
--------------------

The ``calibration`` key of a case sets up the pad and SDRAM models and says
what the image must find for them. Its model plusargs go to the simulation
as they are, and ``run_cases.py`` turns the figures into ``+cal_`` plusargs
of ``cal_check.sv``:

==============  ==============================================================
Key             Meaning
==============  ==============================================================
plusargs        model plusargs: ``+iddr_reverse`` (IDDRX2F in the other nibble
                order), ``+delayf_tap_ps=N`` (every DELAYF, or those whose path
                contains ``+delayf_tap_ps_match``), ``+delayf_reverse=TEXT``
                (DELAYFs whose path contains ``TEXT`` step the other way),
                ``+sdram_board_ps=N`` (loop delay), ``+sdram_bad_rows_from=N``
                (reads of rows ``N`` and up return every word XOR
                ``0x5A5AA5A5``)
bit_order       ``assumed`` or ``reversed``, default ``assumed``
delay_sense     the rx DELAYF sense, as bit_order
mem_sense       the mem DELAYF sense in ``CALIBRATION[3]``, as bit_order
bit_width       ``[low, high]`` of the measured width, or ``host`` when no pair
                can close its second edge
outcome         ``pass`` or ``fail`` of the power-up calibration
reset_in_sweep  ``SOFT_RESET`` of mem while the power-up sweep runs
error_pairs     pairs expected in ``ERROR_PAIRS`` after the last frame
clock_delay     ``CLOCK_DELAY`` written before the first frame, default 33
==============  ==============================================================

The pad plusargs belong to the ECP5 simulation models in ``sim/ecp5/``. Rx
DELAYFs have ``u_rx.`` in their path and the SDRAM ones ``u_mem.``, so a
reversed sense in the rx or the mem pads alone is ``+delayf_reverse=u_rx.``
or ``+delayf_reverse=u_mem.``.

The model takes the calibration into account only for the record. After a
failed calibration no frame is recorded until a ``capture`` event, and the
frame in which it lands is lost too. Such frames have ``record.txt`` ``none``
and no slot, and the readback skips them. A ``recalibrate`` event must fall
in the last frame, so that no frame starts while the sweep runs and every
frame keeps its slot.

Testbench
~~~~~~~~~

Every case waits before its first frame until ``CALIBRATION`` shows the
power-up calibration ended, because frames that start during it are not
recorded. An image without the register answers with bit 3 and is not
waited for, unless the case has a ``calibration`` key. A case with the key
then runs these checks:

=========================  ===================================================
Check                      Compares
=========================  ===================================================
cal_done                   ``CALIBRATION`` bit 0 clear with bit 1 or 2 set,
                           the end of the power-up calibration, within 2 ms
cal_outcome                bit 1 (passed) or bit 2 (failed) as the case says,
                           before the first frame and after the last
cal_mem_sense              bit 4 set and bit 3 as ``mem_sense``
cal_frames_skipped         bits 31:16 equal the frames with ``record.txt``
                           ``none``
cal_capture                ``CAPTURE`` of each part: pass set, host clear, the
                           edge in use is the window's, the tap within one of
                           the window's centre, the window at least 8 taps
                           wide and reaching tap 0 or 127, and edge 1 above a
                           loop delay of 5.6 ns
cal_capture_kept           both ``CAPTURE`` registers after the last frame
                           equal those before the first
cal_pll_d_lock             ``DOMAIN_STATUS`` bit 11
cal_clock_delay            ``CLOCK_DELAY`` reads 33 with bit 9 set, and a
                           written tap is reached with bit 8 clear
cal_bit_order              ``BIT_ORDER`` bits 2:0 are found, not forced, and
                           the order as the case says
cal_delay_sense            ``DELAY_SENSE`` the same way
cal_bit_width              ``BIT_WIDTH``: measured, not forced, the width in
                           use within the case's range and equal to bits
                           23:16. With ``host``: 67 in use, bits 9 and 23:16
                           clear
cal_eye                    before the first frame, ``EYE`` of the pair named in
                           ``BIT_WIDTH`` equals the width with open taps
                           above 0, every other pair's width is 0 or in the
                           range, and all are 0 with ``host``. An rx reset
                           clears ``EYE``, and a lost clock is one
cal_error_pairs            ``ERROR_PAIRS`` equals ``error_pairs`` after the
                           last frame (a read before the first frame clears
                           what training left)
cal_error_pairs_clear      the next read returns 0
cal_sweep_seen             ``CALIBRATION`` bit 0 seen within 800 us, then the
                           mem reset written
cal_sweep_rerun            at least 256 reads of rows 7,680 and up in the SDRAM
                           model after that reset
cal_sweep_before_scan      the last of those reads comes before the first
                           read of the ring
cal_no_sweep_after_reset   no read of rows 7,680 and up after a mem reset
                           during the frames
cal_nothing_recorded       no write into the ring before the host's
                           ``CAPTURE`` write after a failed calibration
capture_write              the ``CAPTURE`` writes are answered without a flag
                           and read back with bits 9 and 10 set
recal_request              the ``CALIBRATION`` write is answered without a flag
recal_overlap              at least 256 calibration reads fall inside the host
                           read
recal_read_data            every word of the read equals frame 0's slot as the
                           records left it (summary under ``mask.hex``)
recal_done                 the rerun passes
usb_stop_stale             no word arrives in the 30 us after ``usb_clk``
                           restarts
usb_stop_order             the first response after the restart is the
                           ``ID`` read's, with nothing before or after it
usb_stop_pll               ``DOMAIN_STATUS`` shows PLL D locked and no domain
                           in reset
usb_stop_register          ``SCRATCH`` written and read back
usb_stop_read              slot 0 read again (16,384 words after a stop in a
                           read, 8 otherwise) equals the model
test_mode_enter            ``TEST_MODE`` bits 1:0 set within 2 ms of the request
test_mode_leave            both clear within 200 us of the write of 0
test_mode_words            at least 5 test words a microsecond of the hold
test_mode_after            no test word after the mode was left
test_sequence              every test word in the controller is the next of
                           ``{2'b00, n, 2'b00, ~n}`` from 0, outside any list
=========================  ===================================================

The controller takes a test word like a list word, so ``stall_bound`` and
the skid buffer apply to it, and the random stalls of 20% fall on the
test words as on the lists. The list that waits in the queue while the
mode is held is compared word for word after it, like every other list.

A stopped ``usb_clk`` is held low. The host holds its lock through the stop
and the recovery, so no other transfer of the testbench meets the stop, and
the FT601 model's buffers are emptied at the restart, as a host that has
lost the device would do.

Cases
~~~~~

A width range is the bit time in taps plus or minus twice the jitter and
two taps (``57`` to ``76`` at 25 ps with the default 100 ps), because the
head's jitter blurs each edge over 200 ps, a trainer may find the edge
anywhere in that blur, and each edge is found to a tap. The order, sense
and width checks run before the first frame and again after the last, to
show that they are kept.

The short cases use 6-row frames of 131 us, two to five frames. The lost
clock is 20 us at frame 2 line 30, as in ``ci_link_errors``, so frame 2 is
sent as ABORTED (header and trailers only) and frame 3 must equal the model.

==========================  ===================================================
Case                        Set-up and checks
==========================  ===================================================
``ci_cal_bit_order``        ``+iddr_reverse``, order reversed and found, lost
                            clock
``ci_cal_rx_sense``         ``+delayf_reverse=u_rx.``, rx sense reversed and
                            found, mem sense as assumed, lost clock
``ci_cal_mem_sense``        ``+delayf_reverse=u_mem.``, ``CALIBRATION[3]`` set,
                            rx sense as assumed, records read back at 3 ns
``ci_cal_tap_20``           20 ps taps, width 72 to 95, skews ``433 + 12p`` ps
                            so that every first edge lies near tap 20, lost
                            clock
``ci_cal_tap_30``           30 ps taps, width 47 to 64, lost clock
``ci_cal_far_edge``         25 ps taps and every pair at a skew of 1,050 ps,
                            which puts its first edge near tap 58, beyond the
                            51 that leave the second edge in range. Width 67
                            from the host with bit 9 clear, every ``EYE`` 0,
                            every frame received
``ci_cal_error_pairs``      CRC errors on pair 3 (frame 1) and pair 12 (frame
                            2). ``ERROR_PAIRS`` 0x1008, then 0. Width 57 to 76
                            at 25 ps
``ci_cal_loop_N``           loop delay of 0, 1, 5, 6, 7.5 and 9 ns, two frames
                            recorded and read back, ``cal_capture``. 3 ns is
                            the loop delay of every other case
``ci_cal_recal_read``       4 ns. At line 50 of the last frame the host writes
                            ``CALIBRATION`` bit 0 and reads 24,484 words of
                            slot 0 in one command. The sweep waits for the
                            last record to close and falls inside the read
``ci_cal_no_match``         ``+sdram_bad_rows_from=7680``: the calibration
                            fails and frames 0 and 1 are not recorded but
                            planned and sent. At frame 1 line 10 the host
                            writes ``CAPTURE`` (edge 0, tap 10) of both parts,
                            and frames 2 and 3 are recorded in slots 0 and 1
``ci_cal_sweep_reset``      mem reset while the power-up sweep runs. The sweep
                            runs again before the header scan, and both frames
                            are recorded from slot 0
``ci_cal_late_edge_reset``  7 ns, so only edge 1 passes, and a mem reset at
                            frame 1 line 40. No sweep after the reset, the same
                            ``CAPTURE`` after it, frame 1 abandoned and frames
                            2 and 3 in slots 2 and 3 with sequences 3 and 4
``ci_cal_usb_stop``         ``usb_clk`` stopped for 20 us at frame 2 line 40
                            with nothing in flight, and for 20 us at frame 3
                            line 40 after 1,000 words of a 16,384-word read
``ci_cal_test_mode``        ``CLOCK_DELAY`` set to 40, test mode asked for at
                            frame 1 line 30 and held for 300 us, so frame 1's
                            list waits in the queue and goes out after it
==========================  ===================================================

The full-size cases run under ``make tb-full``: ``full_cal_tap_20`` (20 ps
taps with the clock lost for 50 us at frame 1 line 700), ``full_cal_loop_9``
(two full frames at 9 ns) and ``full_cal_recal_read`` (a recalibration at
line 1,200 of the last of two full frames, with the first 65,535 words of
slot 0 read in one command).

Results
~~~~~~~

All 19 short cases pass on the working tree of commit 862b32a with the
bring-up RTL of the rx, mem and usb/tx changes not yet committed (``make
tb`` model, ``run_cases.py --jobs 3``, machine load 8 to 11 on 15 cores).
The time is the wall-clock time of each simulation.

==========================  ======  ===================================================
Case                        Time    Figures read
==========================  ======  ===================================================
``ci_cal_bit_order``        207 s   ``BIT_ORDER`` 3, width 64 (pair 12)
``ci_cal_rx_sense``         209 s   ``DELAY_SENSE`` 3, ``CALIBRATION[3]`` clear
``ci_cal_mem_sense``        183 s   ``CALIBRATION`` 0x1A, ``DELAY_SENSE`` 2
``ci_cal_tap_20``           204 s   width 82 (pair 3), pair eyes 80 to 87
``ci_cal_tap_30``           203 s   width 52 (pair 2), pair eyes 52 to 59
``ci_cal_far_edge``         188 s   ``BIT_WIDTH`` 0x43 (host 67, not measured)
``ci_cal_error_pairs``      192 s   ``ERROR_PAIRS`` 0x1008, then 0
``ci_cal_loop_0``           157 s   edge 0, tap 85, window 43 to 127
``ci_cal_loop_1``           156 s   edge 0, tap 65, window 3 to 127
``ci_cal_loop_5``           191 s   edge 1, tap 63, window 0 to 127
``ci_cal_loop_6``           200 s   edge 1, tap 63, window 0 to 127
``ci_cal_loop_7p5``         190 s   edge 1, tap 42, window 0 to 84
``ci_cal_loop_9``           179 s   edge 1, tap 12, window 0 to 24
``ci_cal_recal_read``       236 s   2,048 calibration reads inside the 24,484-word read
``ci_cal_no_match``         195 s   ``CALIBRATION`` 0x00020014, frames 2 and 3 recorded
``ci_cal_sweep_reset``      195 s   reset after 8 sweep reads, 2,048 after it, last at
                                    280.99 us, first ring read 282.28 us
``ci_cal_late_edge_reset``  202 s   edge 1, tap 52, window 0 to 104, kept through the reset
``ci_cal_usb_stop``         311 s   nothing after either restart, the ``ID`` read first
``ci_cal_test_mode``        232 s   9,261 test words in 300 us, ``CLOCK_DELAY`` 40
==========================  ======  ===================================================

Together they take about 3,800 s of simulation, which the CI job slots
spread over the other cases (about 5 minutes more at 13 slots). At 3 ns
(every other case) the calibration chose edge 0, tap 57, window 0 to 114.
The measured die width is that of the first pair whose second edge closed,
and at 30 ps this was the narrowest pair (52 taps, 1,560 ps against the
1,667 ps bit), so the centring offset is about 50 ps short there. The full
cases were not run.

On the image of release 1.2 (commit 4ccb3c8) the sensor side of
``ci_cal_bit_order``, ``ci_cal_rx_sense``, ``ci_cal_tap_20`` and
``ci_cal_tap_30`` passed every frame and list check with the lost clock,
because those models had no plusargs yet. With the SDRAM model before the
change below, no record was accepted at 0, 1, 5, 6, 7.5 or 9 ns, and at 7.5
ns the model counted 32,996 rule breaches.

The SDRAM model took its loop delay as intra-assignment delays, which
suspend the process in Verilator, so a loop delay above 7.2 ns lost
commands and one above half a cycle could lose clock edges. Every change
now waits in a queue of its own (as the head's edges do). The command
player of the model's self-test still cannot capture later than one cycle
after the edge, and a capture exactly half a cycle after the edge made
Verilator lose one of the model's clock triggers, so the self-test captures
at 3.3 ns and adds a 9 ns case that only counts rule breaches.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``+cal_plant=CHECK`` gives one check a wrong expected value, and the case
must then end on that check (``run_cases.py --stop case``). The planted
values are the other order or sense, the other outcome, a width range
just above the case's, ``ERROR_PAIRS`` with bit 0 flipped, a capture window of at
least 200 taps, a changed ``CAPTURE`` after the frames, one frame more
skipped, 100,000 more sweep reads, ``CLOCK_DELAY`` one tap off, test words
expected from 1, and one word of the slot read flipped. ``make
ci-selftest`` plants three of them (``cal_bit_width``, ``cal_error_pairs``
and ``cal_capture``) on ``ci_cal_error_pairs``.

The other checks were seen to fail on the image of release 1.2, which has
none of the new registers (every register check, ``test_mode_enter`` and
``recal_request`` answered with bit 3), no PLL on ``usb_clk``
(``usb_stop_stale`` with 1,201 words after the restart, ``usb_stop_order``,
``usb_stop_pll``) and no calibration (``cal_sweep_seen``). ``test_sequence``
failed on its own first version, which took ``n`` from the low half of the
word (9,261 failures in 300 us), and ``cal_eye`` failed while it read the
eyes after a lost clock, which had cleared them.

Bands
-----

A case with bands is a sequence of items, frames and bands, each with its
own folder ``frame_NNN``. The keys ``head_first``, ``repair`` and ``bands``,
and the files of a band's folder, are described in ``model.rst`` (section
Bands). ``gap`` applies to every item, so a case keeps the spacing of 52
line times after its bands with a gap of at least 4,472 symbols. A band with
``n`` = 0 has neither ``occupancy.hex`` nor ``crops.hex``, and its record is
compared on its header, summary, moves and histogram.

Testbench
~~~~~~~~~

The head sends each item's symbol files as they are, so a band has whatever
line count its files hold. The host loads the classes and thresholds of the
frames' ``ROWS`` rows and of rows ``b`` to ``b + Rb`` of every band, one row
past the last received because a partial window still reads its tables. A
``tables`` event writes its thresholds to the same rows. ``run_cases.py``
takes each item's time from the size of its ``pair_00.sym``, and the case's
time limit from their sum and the rows loaded.

The checks of a frame apply to a band with these changes:

* ``occupancy`` compares the row tokens of a band with rows ``b`` to
  ``b + n - 1`` of ``occ.hex``, and any other row number fails.
  ``occupancy_rows`` wants each of them once.
* ``list`` compares the header word with the repair bit and the band row
  like every other word. The case fails at setup when the header in
  ``moves.hex`` and ``band.txt`` disagree, unless it is the ABORTED header
  of a band whose start a plan reset took, which has both fields clear.
* The readback takes the band's occupancy and crops from their own offsets,
  ``0x400 + 16 b`` and ``0x10000 + 5,400 b``, and does not read the rows
  that the band leaves alone. The summary is compared under ``mask.hex``
  like any other, so word 0 must carry ``n``, word 5 the band's HDR0 with
  bit 11 and ``b``, and word 6 the lines received, the band bit, ``b`` and
  ``Rb``. An aborted band has these fields masked as an aborted frame has.
* For a band with ``b + Rb`` above 100, ``record_past_grid`` reads the
  slot's unused space (bytes ``0xA40`` to ``0xBFF`` and ``0x93D60`` to the
  end), where rows from 100 on would land at their absolute offsets, and
  wants zeros, because no record writes there. When such rows would reach
  the slot at the next address (row 106 and on), ``record_next_slot``
  reads that part of it and compares it with the records written there
  before the band, or with zeros past the end of the ring. Words that an
  aborted, poisoned, held or open record may or may not have written are
  masked. While that slot is in the ring the band must be the last item,
  because the next item takes it.
* After the last list the testbench prints a ``BAND`` line per band, with
  the time from its last pixel to its header on the link and to the next
  item's line 0. The next item's first row leaves the pix side at its line
  ``y0 + 15``, so a header later than that shows that the next item's rows
  reached the planner's crossing before the repair list was out. With
  ``+latency`` (``make tb-full``) every OK repair list must be on the link
  within 1 ms of the band's last pixel (``latency_repair``).
* With the ``stream`` scenario the host rate must reach 125 MB/s when the
  gap holds the 52 line times. A case with bands closer together is
  received and recorded in full, and its host rate is only reported,
  because the specification sets no figure for it.

Band cases
~~~~~~~~~~

The short cases use targets of 4 to 20 rows. Every band row adds 12 lines,
and every site row of the tables adds about 40 us of loading through the
bridge, so a band around a 60-row target is a full-size case. For the same
reason the CI version of R14 puts its target on rows 80 to 99, and the case
of the review, with the target on rows 40 to 99, is ``full_band_r14``.

==========================  ============================================================
Case                        Items and checks
==========================  ============================================================
``ci_band_basic``           two frame and band pairs, ``y0`` = 0, target rows 2 to 7,
                            two spare rows a side, ``loss`` 0.1. Holes on both sides
                            (needs of 17 and 13 for the first band), all filled
``ci_band_y0_max``          two pairs with ``x0`` and ``y0`` at 76, one spare row a
                            side. Three holes remain after each repair (R17)
``ci_band_top_edge``        two pairs with the target on rows 0 to 3 and ``b`` = 0, so
                            the upper side has no row and every hole goes to the four
                            lower rows (R14 at the edge)
``ci_band_bottom_edge``     one band of rows 76 to 99, target rows 80 to 99, holes at
                            rows 91 and 96 and two atoms in the upper rows. Both holes
                            belong to the lower side, which has no row, and are filled
                            from above (R14)
``ci_band_empty_side``      three bands around target rows 6 to 11: upper rows empty
                            with holes near the top, lower rows empty with holes near
                            the bottom, and one atom in the upper rows for six upper
                            holes, which the atom limit hands to the lower side (R14
                            inside the grid)
``ci_band_r15``             the review's band: rows 18 to 29, target (20, 20, 10, 60),
                            holes at (20, 30), (21, 30) and (20, 70), atoms at (19, 70),
                            (18, 69) and (18, 70). Greatest need sends the atom of row
                            19 to column 30, and no hole remains (R15)
``ci_band_holes``           a band with no hole (an OK list without moves), then one
                            with 48 holes and five spare atoms, which leaves 43
``ci_band_head_numbers``    head frame numbers 0x7FF, 0x800, 0x801 (the band) and
                            0x802. The frame at 0x800 sends HDR0 0x000 and must be
                            planned as a frame (R12)
``ci_band_past_grid``       two-slot ring. A frame, then a band with ``b`` = 96 and 8
                            rows, which records rows 96 to 99 and is BAD_BAND, then
                            the last item in slot 0, ``b`` = 110, which records no
                            row and is BAD_BAND. Slot 1, at the next address, must
                            read as the ``b`` = 96 band left it (R13)
``ci_band_bad``             bands of 106 and 97 lines (BAD_BAND, 8 and 7 rows
                            recorded) and a band of rows 3 to 6 that misses target row
                            1 (BAD_BAND from the planner with pix status OK)
``ci_band_stale_crops``     two-slot ring, 200 us gaps, so that the host has read the
                            ``b`` = 109 band's unused slot space before the next item
                            but one takes the slot. A band with ``b`` = 94 and 43
                            lines (rows 94 to 96 recorded, BAD_BAND), whose crop
                            lines 0 and 1 of row 97 stay in the lane FIFOs, a band
                            with ``b`` = 109 and 16 lines (no row, BAD_BAND), a band of
                            rows 97 to 99 and two frames. The crops of the last three
                            items must equal the model, and ``CROP_DROPS`` must be 0
``ci_band_errors``          a CRC error in a band (POISONED), and the clock stopped for
                            20 us in a band (ABORTED) with the next frame planned as
                            the model's
``ci_band_resets``          rx, pix, plan and tx reset alone in a band, and mem then
                            usb in a later band, each with its first access after the
                            reset, as ``ci_resets`` does for frames
``ci_band_tables``          tables opened in frame 0 with a new target and thresholds
                            and closed before its band, which is planned on the new
                            target. Tables opened on frame 2's last line, so its band
                            starts open and is sent as TABLES_OPEN
``ci_band_frame_behind``    a band of rows 2 to 29 with 178 holes and eight sparse
                            spare rows a side, followed by a frame at the minimum gap
                            of 86 symbols, so that the frame's rows arrive while the
                            repair plan runs
``full_band_pairs``         two full frames, each followed by its band, with four and
                            with eight spare rows a side around the 60x60 target,
                            ``loss`` 0.03. ``latency_repair`` holds each repair list
                            to 1 ms
``full_band_r14``           the review's R14 band: rows 32 to 99, target rows 40 to
                            99, a hole at row 90 and one atom at (39, 55)
``full_band_stream``        frame, band, frame, band at the 52-line spacing with the
                            host reading flat out (``stream``). Host rate at least
                            125 MB/s, SDRAM efficiency reported (R16)
``full_band_stream_tight``  the same at the minimum gap of 86 symbols, host rate and
                            efficiency reported (R16)
==========================  ============================================================
