Functional specification
========================

The image receives a 1280x1280 camera frame over the sensor link, finds which
of the 10,000 sites of a 100x100 grid hold an atom, plans the moves that fill
a rectangular target, and streams the list over the move link. Every frame is
also recorded in SDRAM for the host. This note fixes what is observable, bit
for bit, so that the RTL, the reference model in ``model/`` and the testbench
can be written from it. Widths and codes are collected in
``rtl/common/fyne_pkg.sv``. Pins, framings, packets, registers and the record
layout are in ``interface.rst``.

Frames and sites
----------------

A frame has ``F`` lines of 1280 pixels. Normally ``F`` is 1280, and the head
marks the last line of a frame in its line header, so the image never needs
``F`` itself. The site grid has ``R`` site rows (register ``ROWS``, 1 to 100,
default 100) and always 100 site columns. Short frames in CI use a small ``R``.

Site ``(i, j)`` (row ``i``, column ``j``) has its 16x16 window at pixel column
``x0 + 12j`` and line ``y0 + 12i``, with ``x0`` and ``y0`` from 0 to 76. A
window pixel has window position ``(u, v)``, ``u`` across and ``v`` down, both
0 to 15. The frame must contain every window, so ``y0 + 12(R-1) + 15 < F``.
Because the pitch is 12 and the window 16, a pixel lies in at most two site
columns and two site rows.

Detector arithmetic
-------------------

Every pixel ``p`` (12-bit unsigned) is first corrected by the offset of its
column ``x``:

``c = p - offset[x]``

``offset`` is 12-bit unsigned, so ``c`` is a 13-bit signed value from -4095
to 4095.

Each site has a kernel class ``k = class[i][j]`` (4 bits). A class holds a
weight triple for each of the 256 window positions, packed in an 18-bit
entry:

=========  ======  ========================================
Bits       Field   Meaning
=========  ======  ========================================
17:12      wo      occupancy weight, unsigned, 0 to 63
11:6       wx      x centroid weight, two's complement
5:0        wy      y centroid weight, two's complement
=========  ======  ========================================

The three site sums are exact integers over the window:

| ``So[i][j] = sum over u, v of wo[k][v][u] * c(x0 + 12j + u, y0 + 12i + v)``
| ``Sx[i][j] = sum over u, v of wx[k][v][u] * c(...)``
| ``Sy[i][j] = sum over u, v of wy[k][v][u] * c(...)``

A product is at most 4095 x 63 in magnitude, below 2^18, and a window has 256
pixels, so every sum fits 27-bit two's complement without saturation. The
order of accumulation is free because the arithmetic is exact.

We chose 6-bit weights because the model's detection error at the operating
points below changes by less than the statistical error of the comparison when
the weights are widened to 8 bits (see ``detector_error.rst`` for the run). A
6-bit triple fits one 18-bit EBR word, so each kernel bank takes one EBR.

Threshold and occupancy
~~~~~~~~~~~~~~~~~~~~~~~

Each site has its own threshold ``T[i][j]``, 27-bit two's complement. The site
is occupied when ``So[i][j] >= T[i][j]``. Occupancy row ``i`` is the 100-bit
vector whose bit ``j`` is site ``(i, j)``.

Drift
~~~~~

Over the occupied sites of the frame we form ``SO = sum So``, ``SX = sum Sx``
and ``SY = sum Sy``. For ``SO > 0`` the drift is

| ``drift_x = floor((256 * SX + floor(SO / 2)) / SO)``
| ``drift_y = floor((256 * SY + floor(SO / 2)) / SO)``

with floor toward minus infinity, which is round half up, then saturated to
16-bit two's complement. The result is 256 times the mean centroid offset in
the unit that the centroid kernels define. A 6-bit ``wx`` cannot reach
``(u - 7.5) * wo`` for a full-scale ``wo``, so the kernels carry a gain, and the
host scales the drift by it. With the model's kernels the gain is 1/4, which
gives 64 counts per pixel. When no site is occupied or
``SO <= 0`` both drifts are 0 and the drift valid flag is clear. ``SX`` and
``SY`` need 41 bits and ``SO`` 40 bits.

Histogram
~~~~~~~~~

Every frame has a 256-bin histogram of ``So`` over all ``R x 100`` sites. The
bin of a site is ``So >> HIST_SHIFT`` (arithmetic shift, ``HIST_SHIFT`` 0 to
26) clamped to 0 to 255. Counts are 14 bits.

Crop tap
~~~~~~~~

The central 6x6 pixels of every window (``u`` and ``v`` from 5 to 10) are
recorded raw, without offset correction. Their place in the record is fixed by
site row, crop line ``v - 5``, site column and ``u - 5`` (``interface.rst``),
never by arrival order.

Kernel banks
~~~~~~~~~~~~

A lane reads the weights of up to four sites for each pixel. The kernel memory
of a lane is split into four banks by window quadrant, bank
``b = 2 * (v >= 8) + (u >= 8)``, and the entry address within a bank is
``k * 64 + (v mod 8) * 8 + (u mod 8)``. The up to four sites of one pixel
always sit in different quadrants of their own windows, because a pixel shared
by two site columns is at ``u >= 12`` in the left site and ``u < 4`` in the
right one, and likewise for rows. Each bank therefore serves exactly one site
per pixel.

Planner
-------

The planner fills the target rows ``r0`` to ``r0 + H - 1`` and target columns
``c0`` to ``c0 + W - 1`` (``H`` and ``W`` from 1 to 60). A target with ``H`` or
``W`` outside 1 to 60, ``r0 + H > 100`` or ``c0 + W > 100`` is refused, and its
frames are sent with status ``BAD_TARGET`` and no moves. Target rows at or
beyond ``R`` simply hold no atoms. The target is latched at frame start.

The plan has a row phase and a column phase. Both use one matching rule.

Matching rule
~~~~~~~~~~~~~

Given two ascending lists of positions, a long list ``L`` of length ``n`` and a
short list ``S`` of length ``m <= n``, the matching chooses an ascending
subsequence of ``L`` of length ``m`` and pairs its ``t``-th element with
``S[t]``, minimising the total distance. With 1-based indices:

| ``f(i, 0) = 0``
| ``f(i, j) = min(skip, take)`` for ``1 <= j <= m``, ``j <= i <= n - m + j``
| ``skip = f(i-1, j)``, valid only when ``i - 1 >= j``
| ``take = f(i-1, j-1) + |L[i] - S[j]|``

Cell ``(i, j)`` takes when skip is not valid or when ``take < skip``. A tie
skips. The traceback starts at ``(n, m)``. A take at ``(i, j)`` pairs ``L[i]``
with ``S[j]`` and continues at ``(i-1, j-1)``. A skip continues at
``(i-1, j)``. The band has ``m (n - m + 1)`` cells, at most 2,550 for
``n = 100``. Costs stay below 100 x 99, so 14 bits hold them. When ``n = m``
the rule pairs the lists in order.

A minimum-cost order-preserving matching never moves an atom across or onto a
position whose atom stays, so each phase is free of collisions when its moves
are carried out in the order given below. The model replays every list and
checks this.

Row phase
~~~~~~~~~

The need vector holds ``need[c] = H`` for every target column at frame start.
Rows are processed in ascending order ``i = 0`` to ``R - 1``. Row ``i`` has
``K`` atoms at ascending columns ``a`` (all 100 columns count) and ``M``
needy target columns ``d`` (``need[c] > 0``), ascending.

* ``K >= M``: the matching rule with ``L = a`` and ``S = d`` picks the ``M``
  atoms that move. Atoms not picked stay.
* ``K < M``: the ``K`` needy columns with the greatest need are chosen, ties
  to the lower column index. Sorted ascending, they are paired in order with
  the ``K`` atoms. Every atom of the row takes part.

Every column that receives an atom has its need decremented by one. The need
vector for row ``i + 1`` is therefore known as soon as row ``i``'s atom count
is known, and rows can be planned in parallel.

Choosing by greatest need in the ``K < M`` case keeps the columns level. A
least-travel choice there starves columns far from where the atoms happen to
be, and leaves holes that later rows could have filled (case C1 in
``design_review.rst``). The cost is longer travel in such rows.

Column phase
~~~~~~~~~~~~

After the last row, the grid holds the row-phase result. For each target
column ``c`` in ascending order, let ``s`` be the ascending rows of its atoms
(``K_c`` of them, over rows 0 to ``R - 1``) and ``t`` the target rows.

* ``K_c >= H``: the matching rule with ``L = s`` and ``S = t``.
* ``K_c < H``: the matching rule with ``L = t`` and ``S = s``, which chooses
  the ``K_c`` target rows to fill. The column has ``H - K_c`` holes.

The frame's holes are the sum over target columns of ``max(0, H - K_c)``.

Moves and sweeps
~~~~~~~~~~~~~~~~

A pair whose source equals its destination is not a move. The moves of one row
form one sweep, and the moves of one column form one sweep. Within a sweep,
moves toward higher indices come first, in descending source order, followed
by moves toward lower indices in ascending source order. The last move of a
sweep carries the sweep end mark. A row or column without moves has no sweep.
Sweeps go out in a fixed order: rows ascending, then target columns ascending.

A list has at most ``W x H`` row moves and ``W x H`` column moves, so at most
7,200 moves.

Bands and the repair plan
-------------------------

After the controller has carried out a list, a few target sites are still
empty, from detection errors and atoms lost in transport. The head can then
send a band, a second image of the site rows around the target only, and the
planner fills the remaining holes from the spare rows next to the target
instead of planning the whole array again. A band is a frame for every rule of
this note unless this section says otherwise: it gets a frame number, one
list and one record, and it is committed, discarded, aborted and reset as a
frame is.

The band
~~~~~~~~

A band holds the site rows ``b`` to ``b + Rb - 1``. The head marks it in HDR0
(``interface.rst``, Line packet) with bit 11 set and ``b`` in bits 10:4. A
frame sends bit 11 clear. A band has exactly ``12 Rb + 4`` lines, numbered from
0, and its last line, with the last-line bit, is line ``12 Rb + 3``. Inside a
band the window of row ``b + i`` starts at band line ``12 i``, whatever ``y0``
is, so row ``b + i`` has its window at pixel column ``x0 + 12 j`` and band
line ``12 i``. ``ROWS`` and ``y0`` do not apply to a band.

Class, threshold and site-map lookups use the absolute row ``b + i``, and
every occupancy row, crop and record row carries it. The histogram and the
drift cover the sites of the band's rows only.

A row whose absolute index would be 100 or more is dropped in the pix domain.
It gives no occupancy row, crop, histogram count or drift term, so a band
never writes outside its own record slot. A band with ``b`` above 99 is
therefore refused at its line 0, because every one of its rows is dropped.

The pix side ends a band with status BAD_BAND when its last line is not line
``12 Rb + 3`` for some ``Rb`` of 1 or more, or when ``b + Rb`` is above 100.
The rows of such a band whose windows were complete and below row 100 are
still detected and recorded, but the band gets no moves. The rows recorded
are ``b`` to ``b + n - 1``, where ``n`` is the smaller of
``(lines received - 4) / 12`` rounded down and ``100 - b``, and 0 for fewer
than 16 lines or ``b`` above 99. ``n`` goes with the band to the planner and
into the record summary. A band that starts with the tables open is not
detected, and its record holds zero occupancy as a frame's does.

Repair plan
~~~~~~~~~~~

The planner latches the target at the band's start as for a frame. A band that
ends with pix status OK and a legal target is planned when its rows cover every
target row, ``b <= r0`` and ``b + n - 1 >= r0 + H - 1``. Otherwise it is
BAD_BAND and gets no moves.

The upper spare rows are the band rows ``r0 - 1`` down to ``max(b, r0 - 8)``,
and the lower spare rows the band rows ``r0 + H`` up to
``min(b + n - 1, r0 + H + 7)``, each side taken nearest the target first. A
side can have no spare row. Band rows further out are detected and recorded,
and their atoms count in the column phase, but they get no row phase. Target
rows get no row phase either, so nothing in them moves along a row.

Holes
  A hole is an empty target site ``(t, c)``. It belongs to the upper side when
  ``2 (t - r0) <= H - 1`` and to the lower side otherwise. ``hu[c]`` and
  ``hd[c]`` count the holes of target column ``c`` on each side.

Side capacity
  ``Ru`` is the number of upper spare rows that hold at least one atom in any
  of the 100 columns, and ``Au`` the number of atoms in them. ``Rd`` and ``Ad``
  are the same for the lower side. A spare row gives a column at most one
  atom, so a side can deliver at most ``Ru`` (or ``Rd``) atoms to one column.

Needs
  The need of each side in column ``c`` is found in two steps. Only these
  counts enter the plan, so it does not matter which of a column's holes a
  side is given.

  1. Row limit. Each side first takes its own holes up to its row count, and
     then the other side's excess up to its remaining room:

     | ``nu[c] = min(hu, Ru) + min(max(0, hd - Rd), max(0, Ru - hu))``
     | ``nd[c] = min(hd, Rd) + min(max(0, hu - Ru), max(0, Rd - hd))``

     Holes beyond both row counts get no need.

  2. Atom limit. With ``Su`` and ``Sd`` the sums of ``nu`` and ``nd`` over the
     target columns, when ``Su > Au`` and ``Sd < Ad`` the upper side hands
     ``X = min(Su - Au, Ad - Sd)`` needs to the lower side. The target
     columns are visited in ascending order, and column ``c`` hands over
     ``min(nu[c], Rd - nd[c], X')``, where ``X'`` is what is still to be
     handed over, with ``nd[c]`` as already raised. A need that no column can
     take stays on the upper side. The same rule with the sides exchanged
     applies when ``Sd > Ad`` and ``Su < Au``. At most one of the two
     applies.

Spare rows
  Each side is planned with its own need vector, its spare rows nearest
  first, by the row phase rule of release 1.0. Row ``i`` has ``K`` atoms over
  all 100 columns and ``M`` columns with a need above 0. With ``K >= M`` the
  matching rule picks the ``M`` atoms that move, and with ``K < M`` the ``K``
  columns of greatest need are chosen, ties to the lower column, and paired
  in order with the atoms. Every column that receives an atom has its need
  decremented. Needs no longer start equal, so the planner finds the chosen
  columns of a ``K < M`` row by counting the needy columns at each need level
  (1 to 8) and taking every column above the lowest level it needs.

Column phase
  Every target column that had a hole at the band's end is planned by the
  column phase rule, in ascending order, with the column's atoms over all band
  rows after the spare rows as sources and the target rows as destinations. A
  column without a hole has no column sweep. A target atom therefore moves
  only to close a hole, along its own column, and only when it lies between
  that hole and the atom that fills it.

The list has the row sweeps of the spare rows in ascending row order, then
the column sweeps in ascending column order, with the sweep order and marks
of Moves and sweeps. Its holes are the target sites still empty after the
plan, the sum of ``max(0, H - K_c)`` over the planned columns. A band planned
with no hole gives an OK list without moves.

Bands and frames in the planner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The planner takes frames and bands in arrival order, one at a time. The rows
of whatever follows a band wait in the pix-to-plan crossing while its repair
plan runs, as rows of frame ``N + 1`` wait for the column phase of frame
``N`` (``planner.rst`` derives the depth). A band and a frame, or two bands,
never share the need vectors or the grid. A list whose start the planner did
not see, after a plan reset or because the pix side dropped the start at a
full pix-to-plan crossing, is sent as ABORTED with the repair bit and band row
clear, also when it belongs to a band. A band that starts while the
previous frame or band has not seen its last line aborts it, as a frame
does.

Tables opened between a frame and its band make the band start open, so it
is recorded but not detected or planned, and it is sent as TABLES_OPEN. A
target written between a frame and its band applies to the band, which
latches it at its start.

Spacing
~~~~~~~

The head leaves at least 52 line times after a band's last line before the
next line 0. ``record.rst`` (section Bands) derives the figure. Bands closer
together are received and recorded as well, and only the host's share of the
SDRAM falls. They are planned while the pix-to-plan crossing has room, and an
item that finds it full is ABORTED (detector note, Tokens).

Commit, discard and status
--------------------------

Every frame that starts produces exactly one list on the move link, except
where a plan or tx reset loses it (Resets). A list is a header, its moves and
a trailer (``interface.rst``). The status is one of:

=====  ============  ==============================================
Code   Name          Meaning
=====  ============  ==============================================
0      OK            planned and sent whole, holes may be nonzero
1      TABLES_OPEN   the frame started with the tables open
2      POISONED      a line failed its CRC, symbol or header check
3      ABORTED       lost clock, restart, reset or PLL lock loss, or
                     its start or a row lost at a full pix-to-plan
                     crossing
4      OVERRUN       the list did not fit in the queue
5      BAD_TARGET    the latched target is not a legal rectangle
6      BAD_BAND      a band of the wrong length, reaching row 100, or
                     not covering every target row
=====  ============  ==============================================

A frame that ends normally, with its last-line bit, is POISONED if any of its
lines was bad and OK otherwise. A frame that ends abnormally is ABORTED, even
if a bad line came before.

When several causes meet in one frame, ABORTED wins over POISONED, POISONED
over TABLES_OPEN, TABLES_OPEN over BAD_BAND and BAD_BAND over BAD_TARGET. A
band with a legal target is checked for covering it only when its pix status
is OK, so a band that misses a row of an illegal target is BAD_TARGET.

Only an OK list carries moves, and only an OK list reports holes. The planner writes moves into the queue as it
produces them, and they become visible to the transmitter only when the frame
has ended with all lines good and the plan is complete. A frame that ends
poisoned or aborted is rewound to the last commit point. If the queue fills
while a list is written, the list is rewound, the rest of the frame is still
planned for the record, and the frame is sent with status OVERRUN. The planner
never stalls the detector.

An abort is raised for the frame in progress by a lost sensor clock, a line 0
while the previous frame has not seen its last line, a reset of the rx, pix,
plan or tx domain, or a PLL losing lock.

Tables
------

Kernels, classes, thresholds, column offsets, ``x0``, ``y0``, ``ROWS``,
``HIST_SHIFT`` and the target change only while the tables are open.

* The host requests open by writing 1 to ``TABLES``. Frames that start after
  the request start open.
* The grant (``TABLES`` bit 1) is given when every frame that started closed
  has been committed or discarded by the planner.
* A table write before the grant is refused with an error response and has no
  effect.
* A frame that starts open is received and recorded but not detected or
  planned. It is sent with status TABLES_OPEN.
* Writing 0 to ``TABLES`` closes them. Close takes effect at the next frame
  start, and every table write accepted before the close is in place before
  that frame's first pixel.

The open state is sampled once in the pix domain at frame start and travels
with the frame, so no two domains disagree about a frame.

Frame numbers
-------------

The pix domain numbers frames with a 16-bit counter that increments at every
line 0 it accepts and restarts at 0 after a pix reset. The number travels with
the frame's tokens, appears in the move-link header and the record, and is
independent of the head frame number in the sensor's line header, which is
only checked for consistency across pairs. A frame carries an 11-bit head
frame number and a band a 4-bit one (``interface.rst``, Line packet).

Resets
------

Each domain has its own reset, from the power-on sequence, a PLL lock loss on
its clock, or a ``SOFT_RESET`` bit. No port accepts a transfer while the logic
behind it is in reset, and a crossing whose either side is in reset is
flushed and accepts nothing until both sides are out of reset.

======  ==========================================================
Domain  What its reset alone does
======  ==========================================================
rx      Lanes see no pixels. The pix side aborts the frame in
        progress. Word alignment is lost and is regained from the
        training pattern before the next frame.
pix     Frame in progress aborted (the planner sees the crossing
        flushed). Frame counter, drift and histogram cleared. Tables
        keep their contents but return to closed.
plan    Rows of the frame in progress are ignored until the next
        frame start. When that frame's end token arrives, it is sent
        as ABORTED. Uncommitted moves are dropped. The queue, the
        descriptor FIFO and the list held by the transmitter are
        flushed, so committed lists not yet sent are lost and a
        list cut in mid-transmission has no trailer 1. Lists
        committed after the reset go out whole.
tx      Queue and descriptors flushed, so committed lists not yet
        sent are lost and a list cut in mid-transmission has no
        trailer. The frame being planned is ABORTED. After the reset
        the link sends idle until the next descriptor.
mem     Record writing restarts at the next frame start. A host read
        in progress is ended by the bridge (see ``interface.rst``).
usb     Bridge idle, a read in progress is abandoned by the mem read
        engine, and no command is taken until it acknowledges.
======  ==========================================================

Resets of several domains at once act as each alone. A frame cut by a pix
reset together with a plan or tx reset, as when PLLs A to C lose lock, gets
no list.

The controller must discard a list that is not closed by a valid trailer.

Register accesses to a domain in reset get an error response from the usb
side of the crossing without needing the target's clock. An access that is
not answered within 1,024 usb cycles also ends with an error response.
