Reference model
===============

The reference model is a Python 3.11 package (``model/fyne_model``, numpy
only) that computes, bit for bit, what the image must produce for a frame:
occupancy, drift, histogram, crops and the move list. It also synthesizes the
frames, writes the test cases and replays every list. The root Makefile puts
``model/`` on ``PYTHONPATH``.

===============  ==============================================================
Module           Content
===============  ==============================================================
``detector``     kernel packing, site sums, occupancy, drift, histogram, crops
``planner``      matching rule, row and column phases, move words, lists
``replay``       carries out a list one move at a time and checks it, or
                 carries it out on the true array
``link``         line packets, CRC-12, CRC-16, move-link list decoder
``synth``        camera model, kernels, thresholds, offsets, detection error
``record``       record slot bytes
``cases``        case generator (``python3 -m fyne_model.cases``)
``repair_loop``  closed loop of a frame and its band (``repair.rst``)
``selfcheck``    quick internal checks of the above
===============  ==============================================================

Detector
--------

All sums are exact in 64-bit integers, so the order of accumulation does not
matter. ``site_sums`` takes a view of the 16x16 windows of every site without
copying, gathers each site's weights through its class and reduces both with
one ``einsum`` per sum. A full-size frame takes about 0.12 s.

* ``unpack_kernels`` returns ``wo``, ``wx`` and ``wy`` indexed
  ``[class, v, u]``. ``pack_kernels`` refuses weights outside their fields.
* ``occupancy`` compares with the first ``rows`` rows of the threshold table.
* ``drift`` sums over occupied sites in Python integers and divides with
  floor, so ``floor(SO / 2)`` and the final floor both round toward minus
  infinity as the specification requires.
* ``crops`` returns the crop area of the first ``rows`` site rows, 5,400 bytes
  per site row. Rows at or beyond ``ROWS`` are not part of the result.

Planner
-------

``match(long, short)`` returns the chosen pairs as positions, ``(l, s)`` with
``l`` from the long list and ``s`` from the short one, in ascending order. It
evaluates the band one short-list element at a time. Cell ``(i, j)`` and
``(i-1, j-1)`` sit at the same offset in their band columns, so a column is a
running minimum of the take costs, and a cell takes exactly when its take cost
is strictly below the running minimum of the cells above it. That is the
specification's rule with ties skipping. The self-check compares it with a
literal two-dimensional evaluation and with brute force on 2,000 random pairs
of lists.

``plan(occ, target)`` follows the row phase and the column phase as specified.
A row with no atoms or no needy column is skipped, and a pair whose source is
its destination counts for the need vector but is not a move. The returned
``Plan`` has ``row_sweeps`` and ``col_sweeps`` as ``(line, [(from, to), ...])``
in link order, ``holes``, ``grid_rows`` and ``grid_final``. An illegal target
raises ``ValueError``, because such frames are sent as ``BAD_TARGET`` without
a plan. A full-size fill-0.5 frame plans in about 0.3 s.

``list_words(frame, status, plan)`` builds the header, the moves, trailer 0
and trailer 1. Only an OK list carries moves and holes. Every other status
gives a header and two trailers with a count of 0 and holes of 0, because the
frame was not planned or its plan was discarded.

Replay
~~~~~~

``replay(occ, words)`` ignores every word that is not a move, and raises
``ReplayError`` when a move starts on an empty site, passes over an atom or
lands on one. The case generator replays every OK list and also checks that
the final grid equals ``grid_final``. With moves of a sweep listed by
ascending source, replay rejects the list at once (atoms at 19 and 20 filling
20 and 21), which the self-check confirms.

Bands and the repair plan
-------------------------

A band goes through the same functions as a frame, with its first site row
``b`` passed where the tables are looked up.

* ``link.frame_hdr0`` and ``link.band_hdr0`` give HDR0. ``frame_symbols``
  takes HDR0 itself, so a band is encoded like a frame of ``12 Rb + 4``
  lines.
* ``synth.synth_band`` renders the truth of the whole grid into a band with
  the camera model of a frame. It renders one site row above the band as
  well, because the window of row ``b - 1`` covers band lines 0 to 3 and its
  light falls there as it would in a frame.
* ``detector.band_sums`` is ``site_sums`` with ``y0 = 0`` and the class rows
  starting at ``b``, and ``occupancy`` takes the same first row for the
  thresholds. Only the ``n`` rows recorded are detected, so histogram and
  drift cover the band's sites only. ``band_grid`` places them in a 100x100
  array.
* ``planner.band_rows_received``, ``band_rows_recorded`` and
  ``band_pix_status`` give ``Rb``, ``n`` and the pix status from ``b`` and the
  line count. ``list_status`` applies the status order of frames and bands.
* ``planner.repair_plan(occ, b, n, target)`` takes the 100x100 detected array
  and ignores rows outside the band. Besides the fields of a frame plan, the
  ``Plan`` holds ``holes_before``, the spare rows of each side nearest first
  and the need vectors after the atom limit. It raises ``ValueError`` for an
  illegal target or a band that misses a target row, because those bands are
  sent without a plan.
* ``planner.list_words(frame, status, plan, repair=True, band_row=b)`` sets
  the repair bit and the band row of the header. Both default to a frame's
  header.
* ``record.summary`` takes ``band`` and ``band_row`` for word 6, whose band
  fields a frame leaves clear, and ``record.band_areas`` gives the occupancy
  and crop bytes of the band rows with their offsets in the slot.

The repair plan shares ``plan_row`` and ``plan_column`` with the frame plan,
so the row phase rule and the column phase rule exist once. The self-check
replays random repair lists on bands with 0 to 12 spare rows, and checks a
lower hole with upper spare rows only and a spare row with fewer atoms than
needy columns.

``replay.carry_out(truth, words, loss, rng)`` carries a list out on the true
array. A move from a site that is empty in truth delivers nothing, a move
onto an atom that the plan took for an empty site loses both, and each move
loses its atom with probability ``loss``. Atoms on a move's path are not
checked. It draws one number for every move, so the draws do not depend on
the truth.

Link
----

The CRC functions are checked against the catalogue values for the string
``123456789``. The CRC-12 is CRC-12/DECT (check value 0xF5B) and the CRC-16 is
CRC-16/CCITT-FALSE (0x29B1). ``frame_symbols`` builds all 16 pair streams of a
frame at once with a symbol-wide CRC table. ``encode_frame`` and
``line_packet`` give the same symbols as lists.

``decode_lists`` skips idle words and returns the lists that were closed by
trailer 1. A list cut short by a new header is dropped, as the controller must
do. ``crc_ok`` is set only when the CRC-16 matches, the count equals the moves
received and the trailer status equals the header status.

Synthesizer
-----------

The synthesizer places atoms at the window centres (window position 7.5,
7.5) plus one drift per frame, renders a Gaussian PSF sampled at pixel
centres, adds a uniform background, draws Poisson photons, adds Gaussian read
noise, applies the gain and the column bias, rounds and clips to 0 to 4095.

===============  ===========  ================================================
Parameter        Default      Note
===============  ===========  ================================================
photons          200          detected photons per atom
background       1.0          photons per pixel
read_noise       1.6          electrons rms
gain             2.0          ADU per electron
column bias      100 to 163   100 plus a fixed pattern drawn from the seed
PSF sigma        1.3 to 1.9   pixels, centre to corner, quadratic in radius
===============  ===========  ================================================

* The 16 kernel classes split the sigma range evenly. Occupancy weights are
  the class PSF scaled to a peak of 63. Centroid weights are the PSF times the
  offset from the window centre, scaled to a peak of 31.
* The column offsets are the column bias plus the mean background in ADU. An
  empty window then sums to about zero, and the drift gain does not depend on
  the light level.
* Each threshold lies between the empty and occupied means of its site, the
  same number of standard deviations from both, computed from the camera
  model.

Detection error and the choice of weight width are reported in the Detector
error note.

Cases
-----

``make cases`` writes every definition in ``tests/cases/`` to
``build/cases/<name>/``, and ``make cases-ci`` writes only the short ones
(``ci_*``). The output is the one given in the test case note, and the same
seed always gives the same files. Besides the keys listed there, a definition
may hold:

================  ===========================================================
Key               Meaning
================  ===========================================================
background        photons per pixel (default 1.0)
read_noise        electrons rms (default 1.6)
gain              ADU per electron (default 2.0)
drift             largest drift per frame in pixels, per axis (default 0.3)
loading           regions that override the fill, applied in order
exact_detection   fail the case if any detected frame differs from its
                  loading
================  ===========================================================

A loading region has ``rows`` and ``cols`` (inclusive ranges, the whole grid by
default) and one of ``fill`` (probability, default 1), ``count`` (exactly that
many atoms in each row of the region) or ``sites`` (a list of ``[i, j]``, all
other sites of the region empty). For RTL tests we set ``photons`` to 400 and
``exact_detection``, so that occupancy equals the intended loading and the
planner cases mean what their names say. At 400 photons no detection error
has been seen in any case.

Bands
~~~~~

A case is a sequence of items sent back to back, each with its own folder,
and ``frames`` counts all of them. An item is a frame unless the definition
makes it a band. Events name items by the same index, and their lines are
band lines in a band.

==============  =============================================================
Key             Meaning
==============  =============================================================
head_first      head frame number of item 0, item ``f`` has ``head_first +
                f`` (default 0). A frame sends it in 11 bits and a band in 4
repair          ``{"spare", "loss"}``, defaults for every band. Without
                ``bands`` every odd item is the band of the frame before it
bands           list of band items, each ``{"frame": f}`` with any of the
                keys below
==============  =============================================================

=========  ==================================================================
Band key   Meaning
=========  ==================================================================
b          first site row (default ``r0 - spare``, at least 0)
rows       ``Rb`` (default up to row ``r0 + H - 1 + spare``, at most 99)
lines      lines sent (default ``12 Rb + 4``)
spare      site rows on each side of the target for the defaults (8)
loss       chance that a move of the item before loses its atom (0)
fill       fill of an explicit truth of the whole grid (default the case's)
loading    regions of an explicit truth, in absolute rows
=========  ==================================================================

The default ``b`` and ``Rb`` follow the case's initial target. A band without
``fill`` or ``loading`` takes the truth of the item before it and carries out
that item's list on it if the list is OK (``replay.carry_out``), with draws
from their own seeded stream. Such a band needs an item before it. A record
hold in a band is refused.

A band's folder holds the files of a frame, with these differences:

* ``band.txt`` holds ``b``, ``Rb`` and ``n``.
* ``truth.hex`` and ``occ.hex`` have 100 rows, with the band's rows at their
  absolute index and zeros elsewhere.
* ``occupancy.hex`` and ``crops.hex`` hold rows ``b`` to ``b + n - 1`` only,
  which sit at byte ``0x400 + 16 b`` and ``0x10000 + 5400 b`` of the slot.
  A band with ``n = 0`` has neither file, and its ``histogram.hex`` is all
  zeros.

Events
~~~~~~

Every event has a ``type`` (``crc_error``, ``stop_clock``, ``reset``,
``stall``, ``tables``, ``grant`` and others) with the fields of the test case
note. A ``tables`` event may carry ``target`` and ``threshold_seed``. Those
values take effect at the first frame that starts closed after the event, and
the new thresholds are written to ``threshold_EE.hex``, where ``EE`` is the
event's index in the list. They are the base thresholds moved per site by up
to a fifth of the distance between the empty and occupied means. A ``grant``
event sets the threshold of one site, and the changed table takes effect at
the next frame, which starts closed. A ``poll`` event changes no list.

Frame status
~~~~~~~~~~~~

Frame numbers count from 0 every frame that starts (line 0 seen), and restart
at 0 after a pix reset. Every frame that starts gets exactly one list with
its own number. The status of a frame follows from its events, and that of
a band also from its rows:

* A ``stop_clock``, or a ``reset`` of rx, pix, plan or tx, during a frame
  aborts it, even if a bad line came before. The next frame is normal, because
  the gap retrains the link. A plan, pix or tx reset that ``after_us`` puts
  past the frame's last line aborts nothing. A plan or tx reset there may
  still find the frame open at the planner, so the generator also writes its
  ABORTED list, as for ``may_abort``.
* A ``crc_error`` on a line before any abort poisons the frame.
* A frame that starts after an open request and before the close takes
  effect is TABLES_OPEN. Close takes effect at the next frame start. With
  ``request_first`` the request is in place before the first frame.
* A band of the wrong length or reaching row 100 is BAD_BAND.
* A frame whose latched target is illegal is BAD_TARGET.
* A band that misses a row of a legal target is BAD_BAND.

Where several apply, the order is that of the list above.
A reset of mem or usb does not change the lists. A pix reset also returns the
tables to closed, unless it carries ``request``, which opens them again
before the next item. ``occ.hex``, ``drift.txt`` and ``hist.hex`` are written only
for frames that are OK, BAD_TARGET or BAD_BAND, because the others are not
detected or carry a corrupted pixel. ``truth.hex`` and ``moves.hex`` are
written for every frame.

Limits of the case model
~~~~~~~~~~~~~~~~~~~~~~~~

The model has no clock, so outcomes that depend on timing are kept out of the
cases, and the generator refuses a definition that would need them:

* A ``stop_clock`` or ``reset`` at line 0 is refused, because whether that
  frame starts depends on timing.
* A tx reset in a frame other than the first must come at line 349 or later
  (600 us after the frame start), so that the previous list has gone out
  before the queue is flushed. With ``request_first`` no frame is planned and
  every list has three words, so line 12 (20 us) is enough.
* OVERRUN is not predicted. A case with stalls is refused when the lists of
  all its frames together exceed the 16,384-word queue, unless its stall
  event allows an overrun. The generator then writes the frames whose list
  may be sent as OVERRUN, and the testbench accepts either list for them.
* A tx reset that fires on the wires loses the list being sent and aborts the
  next frame, and the generator keeps other events away from both frames.
* Every ``stop_clock`` is taken to be long enough to be seen as a lost clock.
* The frame after a ``grant`` event is taken to start closed, and a reset
  between two items to be over before the next one starts. The testbench
  checks both (``grant_close`` and ``reset_in_gap``).

Record
------

``record_bytes(occ, hist, words, crop_data, header, summary)`` returns one
640 KiB slot. The occupancy, histogram, move and crop areas follow the Record
section of the interface note, with 32-bit values little-endian. With
``band_row`` it writes only the band's rows over ``previous``, the slot's old
content.
``header(frame, slot, sequence, mark)`` and ``summary(...)`` give the header
and summary words of the record note, and ``target_word`` gives summary word
4.

``ring_positions`` gives each frame its slot and sequence. Every frame that
starts while the mem domain is out of reset takes the next slot and the next
sequence from slot 0 and sequence 1, and a mem reset leaves the abandoned
record open without changing that order, because the writer resumes after
the newest header. The model assumes that the record before a mem reset has
already closed. For every recorded frame the generator writes the expected
header, summary and areas beside the other expected files. Summary fields
that depend on when a frame was cut (drift and window settings of ABORTED
frames, drift of POISONED frames, the target word of a frame that started
with the tables open) are given with a mask.

Commands
--------

==========================  ====================================================
Target                      What it runs
==========================  ====================================================
``make model-selfcheck``    internal checks, about 3 s
``make cases-ci``           the short cases, about 15 s
``make cases``              all cases including full size, about 50 s
``make detector-error``     detection error and drift study, about 40 s
``make repair-study``       closed loop of frames and bands, about 80 s
``make model-test``         ``pytest -q tests/model``
==========================  ====================================================
