Detector
========

The detector is the pix domain at 100 MHz. Eight pixel lanes turn their
stripes into partial site sums, and the site unit adds the partials, compares
each site with its threshold and sends one occupancy row per site row to the
planner. A small frame controller in ``pix_top`` numbers the frames, samples
the tables state and writes the frame start and end tokens. The RTL is in
``rtl/pix/``:

=========================  ===================================================
File                       Content
=========================  ===================================================
``pix_top.sv``             register port, table broadcast, frame control,
                           token queue, table grant
``pix_lane.sv``            one lane (instantiated eight times)
``pix_site.sv``            site unit, histogram banks
``pix_drift_divider.sv``   sequential drift division
``pix_defs.sv``            internal formats and the geometry tables
=========================  ===================================================

Lanes
-----

Lane ``k`` takes stripe ``k`` in column order. A line is a line start word,
160 pixels and a line end word, so a lane accepts 162 words in the 172 cycles
that a line lasts on the link. It never waits inside a line. The only stalls
are the frame start (below) and a row slot that the site unit has not yet
collected, which does not happen while the lanes stay within seven lines of
each other.

Each lane takes its stripe through an input register and a ring of four
words with a registered ``stripe_ready``. The stripe guard sits with the
receiver at the left edge, so the route from the guard ends at flip-flops
and the lane's line start checks stay off it. A taken word lands a cycle
after the take, which is why ready counts it already and why the ring has
four places rather than two.

The input control decides each accept from the head's flags, which are
decoded as a word enters the ring, and changes only its state, its last-line
flag and the ring pointers. Line and column tracking, class loads, the crop
tap and stage S0 follow the taken word a cycle later (stage T below), so the
accept no longer drives their wide enables. The line values then change a
cycle late, which no stall check can see, because line starts are at least
162 cycles apart. The lane adds two cycles to the frame start this way and
holds more of the words that would otherwise wait in the receiver.

Each pixel belongs to at most two site columns and two site rows. We call them
the column roles and row roles of the pixel. Column role 0 is the site whose
window has ``u < 8`` at this pixel and column role 1 the one with ``u >= 8``.
Row roles are defined the same way with ``v`` and are fixed for a whole line.
Kernel bank ``b = 2 * (v >= 8) + (u >= 8)`` is therefore always read for row
role ``b[1]`` and column role ``b[0]``, so the four banks never collide and
the class of each site is found without a crossbar.

The multipliers, the running sums and the accumulator banks are grouped by
site row slot (site row parity) and site column parity instead, group
``m = 2 * slot + parity``. The two row roles of a line are in different
slots and the two column roles of a pixel have different parities, so each
group takes the weights of exactly one kernel bank, chosen in S2 by a 4-to-1
selection of the registered kernel outputs. From the multipliers on, each
product then feeds one running sum and each running sum one accumulator
bank, with no selection between them. Before, the multipliers followed the
kernel banks, and each product was selected into one of two running sums and
each running sum into one of two accumulator banks, 2 x 57 and 2 x 69 wires
a group that crossed the crowded middle of the die.

The pipeline has one word per stage and no stall. The two P stages only carry
the products across the die, because the multipliers sit in fixed columns:

=====  ==================================================================
Stage  Work
=====  ==================================================================
T      accepted word registered, line and column tracking
S0     word with its roles, offset read
S1     class lookup and kernel address, kernel read, offset subtracted
S2     weights selected and registered, one copy of the corrected pixel per
       multiplier group
(P)    twelve products (13 x 7 bit signed, one MULT18X18D each), registered
       next to the multipliers
(P)    products registered on the way back
S3     products registered again
S4     window line sums
S5     accumulator read
S6     accumulator write
=====  ==================================================================

A group's copy of the corrected pixel is zero when its slot or parity is
unused, because its products are then ignored. The four copies therefore
differ, synthesis keeps them apart, and each can be placed near the three
multipliers of its group.

A flush clears the valid flags of every stage, and the lane's loads of it
reach from the input control past all twelve multipliers. The lane therefore
registers ``flush_in`` in eight copies, one for each group of loads:

* the input control, the line tracking, stage S0 and the crop words
  (``flush``),
* stages S1 and S2 and the first product stage (``flush_front``),
* the later product stages and the running sum takes (``flush_product``),
* the hand-over and hold of each of the four running sums (``flush_sum``),
* stages S4 to S6, the row events and the slot marks (``flush_tail``).

Every copy loads in the same cycle, so latency and flush behaviour are those
of a single register. yosys merges registers with one input even under
``(* keep *)``, so in synthesis each copy takes ``flush_in`` through a LUT4
instance of its own. Simulation uses a plain assignment instead
(``ifdef SYNTHESIS``), as for the multipliers.

Each multiplier takes its pixel in the top 13 bits of port A and its weight
in the top bits of port B, with zeros below that the multiplier ties off
itself. The product is read 17 bits up (16 for the unsigned occupancy
weight, which has a zero sign bit). Sign extension instead routed each sign
bit to up to 12 more pins, 1,632 connections in all, into the multiplier
rows where the router's overuse gathers.

Classes come from a cache of two rows of 15 sites (one row per slot). Row 0
is loaded when the lane takes line 0, which holds the line's pixels until
the row is in the cache. The class memory's output passes a register before
it fans out to the cache. The cache is four LUT RAMs of 16 by 4, one per
slot for the even kernel banks' column and one for the odd banks', whose
column (``col_odd``) the lane keeps in a register of its own, so each bank's
class is one LUT RAM read and its row role only picks one of two slots. A
load writes a slot that no row role of the current line uses. Every later row ``i + 1``, row 1 included, is loaded on the first line
of row ``i`` that no longer overlaps row ``i - 1`` (``v = 4``), eight lines
before it is used. The lane's class memory holds the 21 or fewer
site columns that its stripe can touch for any ``x0``, 32 to a row, in one
block RAM.

Sums
~~~~

A lane keeps one running sum of a window line for each site row slot and
each site column parity. The row role in a slot is fixed for a line, and
every running sum is handed on at the line's end. A site's window line covers 16 consecutive pixels, and the
next site of the same parity starts 24 pixels later, so a running sum holds
one site at a time. It is handed to the accumulators when the next site of
its parity starts or when the line ends. Every site therefore gets exactly one
hand-over per line in every lane that it touches, and the first line of a row
(``v = 0``) writes the accumulator instead of adding to it, so the
accumulators are never cleared. Each running sum notes whether its line is
the first of its site row when it takes a pixel.

A running sum has three adders (occupancy, x and y), 69 bits in all. Each
adder is enabled by a copy of the take of its own (``take_sum``, twelve in a
lane), registered from the same terms as ``take``. In synthesis each copy is
computed in a LUT4 instance of its own, so yosys keeps the copies apart.
``take`` itself still drives the tag, first line and hold registers of the
running sum.

The accumulators are four LUT RAM banks of eight entries, one bank per row
slot (site row parity) and column parity, each fed by the running sum of its
slot and parity, so each bank takes at most one hand-over per cycle.
Hand-overs of one site are a full line apart, so the read in S5 and the write
in S6 cannot meet a pending write to the same entry.

The site unit reads a bank through the same LUT RAM read port, and the read
goes straight into the bank's ``stored`` register, which the next hand-over
would use. A bank being read belongs to a full slot and takes no hand-over,
so its ``request_first`` is low and ``stored`` then holds the partial. Each
bank registers its own read select and entry, loaded only for a read of that
bank, so yosys keeps the four copies in every lane apart. The partial of the
chosen bank is then registered in ``read_data``, selected by the banks' own
select copies. A select taken from ``read_slot`` had been merged into one
register that drove the multiplexers of all eight lanes.

A lane's ``read_data`` is therefore zero unless the lane was read three
cycles before. The two lanes read for a site are neighbours, one even and
one odd, and the site unit only adds the two parts, so it takes the OR of
the even lanes and the OR of the odd lanes, with no lane flag. Each of the
648 partial wires goes to one OR tree. Before, each went to two selects, one
for each part, and these wires led the overuse of the middle of the die on
seed 4 of run M (``runs/pnr_closure_4.rst``). The site unit alone now
takes 1,175 LUT4 against 1,845 and reaches 135.8, 141.1 and 156.3 MHz out of
context on seeds 1 to 3 against 148.6, 146.2 and 151.8 before (aim 133),
its worst paths in the drift divider, which did not change.

The slot and parity grouping takes a lane alone from 1,736 to 1,370 LUT4,
and from 172.7, 176.2 and 176.7 MHz to 152.8, 154.2 and 152.9 out of context
on seeds 1 to 3 (aim 133). Its worst path is now the kernel block RAM's
4.26 ns clock to output into the weight select.

We derive the widths from the largest magnitudes:

=====================  ==========================================  =======
Quantity               Largest magnitude                           Width
=====================  ==========================================  =======
corrected pixel        4,095                                       13 bit
product, occupancy     63 x 4,095 = 257,985                        19 bit
product, centroid      32 x 4,095 = 131,040                        19 bit
window line sum        16 x 257,985 = 4,127,760                    23 bit
site partial and sum   256 x 257,985 = 66,044,160                  27 bit
drift sums             as the specification gives                  40, 41 bit
drift numerator        256 x 2^40 + 2^38                           50 bit
histogram count        10,000                                      14 bit
=====================  ==========================================  =======

Row slots
~~~~~~~~~

A row is complete in a lane when the line end of its last window line
(``v = 15``) has passed S6. The lane then marks the row's slot full. The site
unit collects a row once all eight lanes have marked it and clears the slot.
The slot is needed again eight lines later, by row ``i + 2``. A lane that
reaches the first line of row ``i + 2`` while that slot is still full holds
the line start until the slot is collected. Line 0 is held the same way when
it starts row 0 (``y0 = 0``) and slot 0 still holds the last row of the frame
before. This is the only back pressure from the site unit to the lanes. Both
checks are registered. A slot is marked full at least eight lines before a row
needs it again, so only its release is seen a cycle late, which costs one
cycle of stall.

Site unit
---------

The site unit starts a row when every lane has marked its slot. The eight
lanes' slot flags and the row count are compared a cycle ahead, so their
results are stale for a cycle after a row ends and for up to 15 cycles after a
frame begins, while the lanes may still flush the aborted frame before. No row
starts in these cycles, and the unit does not report itself idle in them.

The site unit walks the 100 sites of a complete row, one per cycle. For site
``j`` it tracks the owning lane (the stripe that holds the window start) and
whether the window reaches into the next stripe, which is the case when the
window starts in the last 15 columns of a stripe. The first site column of
every lane depends on ``x0`` alone and is looked up in the site unit's own
table. It reads the owner's partial and, for a straddling site, the next
lane's partial, adds them and reads the threshold (10,000 x 27 bit in block RAM, address ``100 i + j``,
five banks of 2,048).
The lanes register the read index, the accumulator output and the chosen
partial, so the partials arrive three cycles after the index. A row takes 108
cycles.

The occupied sites add into the drift sums. At the end of a frame that
started closed and ended with all its rows, one sequential divider forms
``drift_x`` and ``drift_y`` side by side by restoring division of the 50-bit
magnitude, with the floor of a negative ratio taken by rounding the magnitude
up. Each quotient bit takes two cycles, one for the subtraction and one for
the choice of remainder, and the whole division takes 106 cycles.

The histogram has two banks of 256 counts. One counts the frame in progress
and the other holds the last closed frame for export. They swap when a frame
closes, and the new counting bank is cleared in 256 cycles, long before the
first row of the next frame. An aborted frame only clears its counting bank,
so the export bank keeps the frame before while that frame's result is read. The count read from block RAM is registered before it is
incremented, so the two sites before a site may still have their writes in
flight. A site whose bin matches one of them takes that new count instead of
the memory, the later one first.

Frame control
-------------

The controller tracks two frames. The receiving frame owns the lanes, and the
closing frame has all its lines and waits for the site unit to finish its
rows. A frame starts when stripe 0 presents a line start with line 0, no frame
is receiving and the link has no fault. All stripes carry the same line
sequence, so the other stripes are not consulted. At the start the controller:

* numbers the frame from its 16-bit counter (0 after a pix reset),
* samples the open request as the frame's tables state,
* sends ``TK_FRAME_START`` with ``status[0]`` set for an open frame, and
  ``status[1]`` and the first row ``b`` in ``row`` for a band (see Bands),
  unless a frame is still closing (see Tokens),
* lets every lane take its line 0.

The start reaches the lanes through the chain that carries the table writes
(below), so lane ``k`` sees it ``k + 2`` cycles late and in order with the
writes. A lane that has seen the start takes line 0 and loads its first class
row. Lane 7 takes the first pixel of line 0 31 cycles after the line start
reaches stripe 0, so a stripe builds a backlog of at most 29 words at each
frame start against 10 spare cycles on every line.

A frame does not wait for the frame before to close or for its drift. When
the lanes have passed the last line, the frame moves to the closing stage,
and the next frame can start at once. The next frame's first occupancy row is
due no earlier than its line 15, thousands of cycles after the close. A frame
that passes its last line while another is still closing stays receiving
until that one has closed.

The abort and a link fault level (``link_lost`` or ``rx_in_reset``) take the
same chain as the start. Words that a lane takes after an abort are dropped
with the rest of the frame. A lane between frames discards every word while
the fault level is set, line 0 starts included. The receiver finishes a line
cut by a fault with zeros and a bad end, and a line 0 held at the lane across
the fault would otherwise start a frame of its own. A flush clears only the
row slots that the aborted frame has filled, so the last row of a closing
frame is kept.

The lanes' signals to the controller are registered at the lane and again at
the controller, which also registers ``link_lost`` and ``rx_in_reset`` before
any decision. Only the OR of the eight restart flags and of the eight bad line
flags is kept, and both keep their order with the last line flags. The
controller counts lane events (restart, bad line, last line) only from
``COUNT_DELAY`` (12) cycles after the start. After an abort the last stale
event reaches it 10 cycles later, and a new frame starts at least 2 cycles
after the abort and counts from 15 cycles after it.

A frame ends with ``TK_FRAME_END`` and one of these states:

===============  ============================================================
Status           Condition
===============  ============================================================
``ABORTED``      ended abnormally: ``link_lost``, ``rx_in_reset``, or a line 0
                 in a lane that has not seen its last line. The end token is
                 sent at once, the lanes drop the frame and discard words until
                 the next line 0, and rows not yet sent are never sent.
``ABORTED``      ended normally but its start or a row token was lost (see
                 Tokens), or the last line came before the last window row
                 was complete
``TABLES_OPEN``  started with the tables open and ended normally. It sends no
                 rows and leaves no drift.
``POISONED``     ended normally after any line end with ``data[0] = 0`` on any
                 stripe
``BAD_BAND``     a band that ended normally with a length other than
                 ``12 Rb + 4`` lines for an ``Rb`` of 1 or more, or with
                 ``b + Rb`` above 100
``OK``           otherwise
===============  ============================================================

Frame start at full rate
~~~~~~~~~~~~~~~~~~~~~~~~

The receiver holds about 60 words of one stripe (a 32-word FIFO, a 2-word
output queue and two 16-pixel pair buffers), and up to 10 of them can be
taken by pixels that arrive before a line is admitted. A lane must therefore
take line 0 of a new frame before 50 words of it have arrived. We count from
the last pixel of frame ``N`` as the lane takes it, with the frames back to
back at 600 Mb/s and the last window row ending on the last line. The cycle
numbers were measured in ``back_to_back``:

================================================  =====  =============
Event                                             Cycle  Limit
================================================  =====  =============
last pixel of frame ``N``                         0
frame ``N`` closed, end token, divider started    120
line 0 of ``N + 1`` at stripe 0 (CRC, EOL, 86     183
TRAIN symbols, SOL and header)
frame ``N + 1`` started                           185
lane 0 takes line 0                               188
lane 7 takes line 0                               195
lane 7 takes the first pixel of line 0            214    233 (50 words)
drift and status of ``N``                         227
================================================  =====  =============

The largest backlog is 29 words, which leaves 21 of the 50. The close ends 63
cycles before line 0 arrives. When the start still waited for the divider,
lane 7 took its first pixel about 100 cycles after line 0 began, and the
receiver lost the line.

Tokens
~~~~~~

Tokens wait in a two-entry queue in front of ``tok_valid``. A token of the
receiving frame never overtakes the closing frame. While a frame is closing,
the next frame's start token waits, and so does its end token if that frame is
aborted meanwhile. Both follow the closing frame's end token one cycle apart.
A token is chosen in one cycle and enters the queue in the next, through a
register.

Nothing enters a full queue, and the detector never waits for the pix-to-plan
crossing. A start or end token that finds the queue full, or owed tokens
ahead of it, is owed instead, and the owed tokens enter the queue in order
when the crossing takes tokens again:

* A start token is owed only when no other token is owed. A start that finds
  owed tokens is dropped, and its frame ends ``ABORTED``.
* The first owed end keeps its status and row. Every later one belongs to a
  frame whose start was dropped, so it is ``ABORTED`` with row 0 and carries
  the next frame number, and a count of them is all that is kept.
* A row token is only entered when the queue, the register in front of it and
  the owed tokens are all empty. Otherwise the row is dropped, the frame's
  later rows are suppressed, and its end token carries ``ABORTED``. A frame
  whose start is owed keeps its rows only if the start enters the queue before
  the first row comes.

Every frame that starts therefore sends one end token, in frame order, either
after its own start or alone, unless a pix reset takes it first or a plan
reset drops it from the crossing. The
planner sends one list for each, and an end alone gives an ``ABORTED`` list
without the band mark. The queue makes a frame ``ABORTED`` in
``FRAME_STATUS`` and the record only when it loses the frame's start or a row,
and the list is then ``ABORTED`` as well. A frame without rows (an open frame,
or a band with no row below 100) keeps its own status with an owed start. The
count of owed ends covers the 65,536 frame numbers, and a crossing that takes
nothing for longer than that loses lists.

A plan reset drops the tokens in the crossing and in the planner. The queue
and the owed tokens wait while the reset holds the crossing and enter it
afterwards, so a frame whose start was dropped gets an ``ABORTED`` list from
its end token alone.

Every end token also asks for the frame's result. A closed frame that started
closed and has all its rows divides its drift, and any other frame reports no
drift after one cycle. An end that finds the divider busy waits in a pending
slot, so ``FRAME_STATUS`` and ``DRIFT`` change in frame order. A close that
needs the divider waits for it to be free. The start reaches the divider one
cycle after the request, and the divider counts as busy in that cycle. The
drift sums still belong to the closed frame then, because the next frame
begins in the site unit one cycle after the close at the earliest. A frame start waits while a result
is pending or a start or end token is held back. That only happens after an
abort early in a frame, and the lanes then wait at most until the divider
finishes.

Tables
------

Register writes to the kernel, class and offset tables pass the lanes in a
chain of registers, one stage per lane, and each lane adds a copy and a decode
stage before its memories. The frame controller's start, abort and fault level
take the same chain. No register of the chain drives more than one
lane. We use a chain because yosys merges parallel copies of a register
whatever their attributes, and a tree of copies would end as one register
driving all 32 kernel banks. In a lane each kernel bank registers its own
bank compare (``bank_hit``) from the same input as ``table_q``, and that bit
alone enables the bank's write address and data registers and its write
enable, so a write reaches the bank in the same cycle as before. A frame
that starts closed follows the close write, so its last table write was
accepted at least two cycles before the start. In every lane that write
reaches memory two cycles before the lane first reads its class memory for
the frame. Thresholds go to the site unit directly.

``X0``, ``ROWS`` and the table entry of ``Y0`` travel to the lanes in a chain
of their own, lane ``k``'s copy ``k + 1`` cycles after the register. They
change only while the tables are open, so a late copy is exact for every frame
that starts closed, as long as it arrives before the lane first uses it. If the
close follows the last write at once, lane ``k`` can take line 0 ``k + 5``
cycles after that write. Its column values and its line 0 stall check are
ready in that cycle, and its row roles one cycle earlier. The site unit uses
``X0`` and ``ROWS`` directly, and registers the row count comparison once,
long before the first row of a frame.

The grant follows this rule. We keep the number of the last frame that
started closed. When its end token enters the crossing, the count of end
tokens sent so far becomes the mark. The kept number is matched only while
that frame waits for its end token, so the end token of a frame that started
open never moves the mark, even where it carries the same number, as frame 0
does after configuration or a pix reset. ``lists_done`` counts the lists of the
tokens that the planner took since the crossing last restarted, and lists end
in the order of their end tokens, so once ``lists_done - mark``, taken as a
signed 16-bit number, is not negative, every frame that started closed has
its list. The grant is given while the open request is set, that end token
has entered the crossing, the mark has been reached and the planner owes no
list from before a pix reset (``old_lists_due``). The grant comes two cycles
after the last of these.

While a plan reset holds the crossing, no token enters it, the count of end
tokens sent restarts, and the mark counts as reached, because the reset
discards every list that the crossing and the planner hold. The pix copy of
``lists_done`` is frozen while the reset holds the crossing and shows the
restarted count afterwards (``clocks.rst``, Top-level crossings). A pix reset
clears the pix side's counts and the planner's ``lists_done``, and the
planner sets ``old_lists_due`` until the lists that it still owes for tokens
from before the reset have ended. Writing 0 to ``TABLES`` clears the request
and the grant at once, and the next frame starts closed.

Registers
~~~~~~~~~

Every request is answered in the next cycle. An error response is given for an
unknown address, a write to a read-only register, a table write without the
grant, and a value outside its range for ``X0``, ``Y0``, ``ROWS`` and
``HIST_SHIFT``. Such a write has no effect. Table registers read as 0 without
error. ``X0``, ``Y0``, ``ROWS`` and ``HIST_SHIFT`` keep their values through a
pix reset, like the table memories, and take their defaults at configuration.

The grant register bit follows the open request by two cycles.
``FRAME_STATUS`` and ``DRIFT`` change together, two cycles after the end token
of a frame without drift and 108 cycles after the end token of a frame with
drift. A result that waited for the divider follows the one before by one
cycle. Every frame that ends, aborted and open ones too, updates them.

Ports
~~~~~

``pix_top`` has the ports of the interface and these additional ones:

=================  =====  =================================================
Port               Dir    Use
=================  =====  =================================================
``result_valid``   out    pulse when the last frame's results change
``drift_x``,       out    last frame's drift and its valid bit
``drift_y``,
``drift_valid``
``hist_addr``      in     histogram bin of the last frame, default 0
``hist_count``     out    count of ``hist_addr`` one cycle later
``site_valid``     out    one site of a closed frame, with ``site_sum``
``site_sum``       out    ``partial_t`` holding row, column, So, Sx and Sy
=================  =====  =================================================

Crop tap
--------

The crop tap records the central 6x6 pixels of every window (``u`` and ``v``
from 5 to 10), raw. Each lane registers the words it accepts on a crop line
(``v`` in 5 to 10 of a site row below ``ROWS``) and passes on the pixels whose
``u`` is in 5 to 10, with their site column and ``u - 5``, and the line end.
That is one register stage in the lane and nothing else, so the tap never
holds the lane. The rest sits in ``pix_crop_tap.sv``, one per lane, which
``pix_top`` instantiates next to the record unit.

The tap assembles the six pixels of a site and writes one entry into the
lane's crop FIFO one cycle after the pixel with ``u = 10``. At the line end it
writes a marker, which carries the pixels of a site that the stripe cuts off
(its left part, without ``u = 10``). The first entry of the next lane then
holds the right part of that site, without ``u = 5``. An entry holds:

=============  =====  =====================================================
Field          Bits   Content
=============  =====  =====================================================
``marker``     1      end of the lane's crop line
``has_site``   1      the entry holds pixels of a site
``frame``      2      frame number mod 4, counted from the lane's frame starts
``line``       10     ``6 i + v - 5`` for site row ``i``
``column``     7      site column
``first``      1      the entry holds ``u = 5``
``last``       1      the entry holds ``u = 10``
``pixels``     72     pixel ``u - 5`` at bits ``12(u - 5) + 11`` to ``12(u - 5)``
=============  =====  =====================================================

An abort clears the assembly register a cycle after the lane's flush. The lane
stops its crop words with its own flush, but the word it registered in the
cycle before still reaches the tap a cycle later. Cleared with the lane's
flush, the tap kept that pixel of the aborted frame and added it to the next
frame's first entry of the lane. Where that entry is the right part of a
site, the stale pixel lies in a place that the entry does not hold, so it
reached the record.

The FIFO holds 512 entries and never stops the lane. The 23 bits that the
merger compares (all fields but the pixels) are kept in one block RAM and the
72 pixel bits in two more, each 512 x 36. The record unit reads the keys
ahead at ``read_pointer`` and the pixels of its head at ``pixel_pointer``.
The keys leave their RAM one cycle after the address. The pixels pass one
more register beside the RAM, because the block RAM output comes 4.3 ns into
the cycle and the record unit still selects one of eight lanes behind it. The
head pointer frees places. It comes back to the tap through a register, so
the free space that the tap sees is never more than the true one. A site
entry is written only when two places are free and a marker when one is
free, so a line that overflows usually still ends with its marker. Entries
that find no place are dropped, and the merger sends their crops as zeros.

The record unit reads a place only after it has seen the write pointer pass
it, so a read that meets the write of the same place is never used. Both
memories are therefore marked ``no_rw_check``, which keeps yosys from adding
a read-during-write bypass of 95 flip-flops and a multiplexer per lane.

We derive the depth at the link rate. A lane writes at most 15 entries a line
(13 or 14 whole sites, a part at each stripe edge and the marker). The merger
follows lane 0 through the line and then drains lanes 1 to 7, about 16 cycles
each, so lane 7 waits about 112 cycles after its own line has ended and
writes about 10 entries of the next line meanwhile. That needs 25 places.
The receiver holds only 60 words of a stripe, so the lanes cannot drift
further apart without losing pixels first. The other 487 places hold about
32 crop lines, which is what a block RAM gives anyway. They let the stream
be held for about 11,000 cycles inside the crop lines of a frame before
crops are lost.

Record stream
-------------

``pix_top`` hands the record writer one stream of ``pix_record_t`` entries
through ``rec_valid``, ``rec_ready`` and ``rec_entry`` into the pix-to-mem
staging FIFO. ``pix_record.sv`` builds it from three sources, in this order of
priority:

* the merger, which sends the frame starts, crop lines and crops,
* the occupancy rows of the site unit, four words each,
* the words that follow a frame's result, and its frame end.

The stream keeps these rules:

* ``PR_FRAME_START`` comes at every frame start, after every crop of the frame
  before and ahead of any entry of its own frame.
* Every ``PR_CROP_LINE`` is followed by exactly 100 ``PR_CROP``, site columns
  0 to 99, unless the frame aborts. Crop lines run from row 0, line 0 to row
  ``ROWS - 1``, line 5, and for a band from row ``b`` to row ``b + n - 1``.
* A ``PR_WORD`` of frame ``N`` comes after the frame start of ``N`` and before
  its frame end. Words of ``N`` can follow crops of ``N + 1``.
* ``PR_FRAME_END`` is the last entry of its frame. Every frame that starts
  gets one, except when a pix reset clears the stream and every queue.

All inputs from the frame control and the site unit are registered once on
entry, together, so the events keep their order and the frame control's
decisions stay off the paths of the record logic.

Merger
~~~~~~

Each lane keeps its FIFO pointers and a count of its next entries, up to
four, beside the merger. A lane fetches only while the count has room,
counting a fetch under way, and fetches again as soon as the merger takes an
entry. The keys of those entries are held only for the lane that the merger
stands on and the lane after it, in two key stages (below). The pixels stay
in their RAM, which is read at the head pointer. They reach the merger two
cycles after its decision, when the output stage forms the crop, and a part
that is held is taken into its register in that cycle too.

For each crop line the merger sends ``PR_CROP_LINE`` and then walks the lane
FIFOs from lane 0 to lane 7, at most one entry a cycle. It keeps the next
site column and compares it with the column of the head entry:

* The head is the next column: it is sent, or, when it is the part carried by
  a marker, kept and ORed with the first entry of the next lane if that holds
  the same site.
* The head is a later column: the missing crop is sent as zeros.
* The head belongs to an earlier line or frame: it is discarded.
* The head belongs to a later line or frame, or the lane's FIFO is empty after
  the frame has all its lines, or the head is the marker: the merger moves on
  to the next lane.

After lane 7, columns still missing are sent as zeros. The count rule is kept
in every case, because the writer places crops by counting. A frame that
aborts, or closes as ABORTED, is given up where the merger stands. A frame
start that finds another one waiting also gives up the frame in progress,
which only a stream held for a whole frame can cause.

The merger decides its step from registers alone, with one signal per action
so that each consumer takes a single bit. Each cycle it selects the current
lane's first three entries into registers (from its key stage, at its head
place), and in the next cycle it compares the head with the merger's
frame, line, next column and held column, and the second or third entry
with the column after that, into flag registers. The flags show the state of
two cycles before, so the merger waits two cycles after every change of
lane, column, held part or head. A site taken while another entry of the
lane is queued needs no wait. After a wait that entry is the second one, and
in a run of sites it is the third one of the selection, because the head has
moved once more since. A step is taken only while ``merge_space`` is set.
That register is computed a cycle ahead from the queue count and the entries
on their way, and counts an entry for the step of its own cycle whether or
not the step sends one, so the decision never waits for it and never feeds
it.

The flag registers are step registers. For the head, second and third
entries the next step is worked out a cycle ahead, and the decision only
picks one of them, so the pop of a lane FIFO is two LUT levels deep. The
merger queue is a ring in LUT RAM with its own pointers, so nothing shifts on
a step, and each lane's write pointer compare is registered, which shows a
new entry a cycle later.

A lane with a run of sites therefore gives one crop a cycle. Each lane costs
about three more steps (entering it, its marker and the step after a
straddling site), each with a wait of two cycles, and a zero or discard
costs a wait as well. We estimate a crop line at 101 entries and 27 such
steps, 155 cycles of the 172 of a line at 100 MHz. In ``crop_overflow``,
where the merger drains complete lines from the lane FIFOs after the stream
is released, a crop line takes 125 cycles (117 with the one-cycle wait of
the earlier merger). At the link rate every crop line of ``crop_link`` ends
within its line period. The staging FIFO takes a crop in 2.25 mem cycles
(72 bits in 32-bit words), 1.7 pix cycles, so the merger still runs ahead of
the SDRAM side.
The merger's entries pass two registers and a four-entry queue, so its
decisions do not wait for ``rec_ready``. Every entry of the stream then
passes a four-entry output buffer, whose read side alone follows
``rec_ready``. The record logic writes into it on a register taken from the
buffer count, which keeps two places spare. A held stream backs up into the lane
FIFOs, which then drop entries.

Key stages
^^^^^^^^^^

The merger walks one lane at a time, so only two lanes need their keys at
hand. There are two key stages of four registers, one for the even and one
for the odd lanes, and ``staged`` marks the merger's lane and the one after
it, which are always of different parity. A key's place in its stage is the
low two bits of its FIFO address, so a key stays where it was written until
the merger takes it. Each lane keeps its head place one hot (``head_hot``),
and the head, second and third entry are an AND-OR of the four keys of the
merger's stage at that place and the two after it.

* Each lane reads its key RAM at its own load pointer (``read_pointer`` of
  the tap). A staged lane moves it from its head to its fetch pointer, one
  key a cycle, and once it has caught up it reads together with each fetch.
  A key then reaches its stage in the cycle in which the count shows it, as
  it did when every lane had key registers. A lane that is not staged holds
  its load pointer at its head.
* A lane step hands the stage of the lane left behind to the lane after
  next. That lane has at least three cycles before the merger stands on it,
  and its first key needs two. The merger takes later keys no faster than
  one a cycle, which is the rate at which they arrive.
* A frame that is given up may leave the merger on any lane, and its next
  line starts at lane 0, so lanes 0 and 1 are staged again in the same
  cycle. The next line can start on lane 0 two cycles later, which is still
  enough for its first key.

The key RAM output of a lane now passes a four-to-one select (two LUT levels)
in front of the stage register, where it used to write its lane's key
register directly. A lane step costs no extra cycle. We ran both versions
side by side on every unit case of ``tb/unit/pix`` on seeds 1 to 4, and the
record stream, the crop drops and losses and every step decision were the
same in every cycle.

We measured the change on the working tree over commit 894bdb6, with
``pix_record`` synthesized alone (``synth_ecp5 -nowidelut``) and timed out
of context by ``make -C tb/unit/pix timing-record`` at 133 MHz:

=================  ===========  ==========
``pix_record``     Lane gather  Key stages
=================  ===========  ==========
LUT4               5,076        4,015
CCU2C              329          369
TRELLIS_DPR16X4    87           87
Flip-flops         3,153        2,713
Positions          6,256        5,275
Fmax seed 1 (MHz)  162.95       165.92
Fmax seed 2 (MHz)  156.99       157.78
Fmax seed 3 (MHz)  160.33       164.66
=================  ===========  ==========

Positions are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. The worst path starts
at a count RAM of the record histogram in four of the six runs. The other
two are merger paths outside the gather, from a step stage copy into the
output stage (lane gather, seed 3) and through the line compare of the head
into its step register (key stages, seed 2). The key RAM outputs are ports
of the unit here, so the select behind them is timed only in the full image.
On the RTL of commit 8ec80e3 (the fault fixes of release 1.3, with the
clearing walk for frames that the merger leaves early) the same target gives
157.46, 159.01 and 160.21 MHz on seeds 1 to 3 (4,026 LUT4, 2,714
flip-flops).

``make -C tb/unit/pix timing-keys`` times the key read with its RAM inside.
Its harness (``tb/unit/pix/record_taps.sv``) holds ``pix_record`` and the
eight crop taps, connected as in ``pix_top``, and is synthesized with
``synth_ecp5 -nowidelut`` and placed out of context with ``--placer static``
and router1 at 133 MHz, on seeds 1, 2 and 3 side by side. The target fails
when a seed misses its clock (``FREQ`` sets another target), and it lists the
worst paths into the key RAMs, the key stages and the head, second and third
key registers from ``syn/endpoints.py``. On the working tree over commit
4ccb3c8 every seed misses, and nextpnr's critical path is always a key RAM
output through the select into a stage register:

====  ==========  =========  ==========  ============  =================
Seed  Fmax (MHz)  Path (ns)  Logic (ns)  Routing (ns)  Key RAM, port
====  ==========  =========  ==========  ============  =================
1     126.23      7.92       4.46        3.46          lane 2, ``DOA13``
2     124.32      8.04       4.62        3.42          lane 4, ``DOB1``
3     126.23      7.92       4.62        3.30          lane 7, ``DOB1``
====  ==========  =========  ==========  ============  =================

The RAM's clock-to-output time of 4.10 or 4.26 ns takes more than half of the
7.52 ns period, and the two LUT levels add 0.36 ns. The four RAMs of a stage
lie far apart, and the farthest was 27 to 30 tiles from its stage register,
which costs 3.3 to 3.5 ns of routing in three hops. By ``syn/endpoints.py``, 7,
37 and 31 of the 184 stage bits miss on seeds 1 to 3. The paths into the
head, second and third key registers take 5.7 to 6.1 ns, from a lane register
through the lane and slot selects, and the key RAM inputs at most 4.8 ns. The
next worst paths of the harness take 6.6 to 6.7 ns, in the taps' write
pointer compares and the record histogram.

The keys need a register beside their RAM, as the pixels have. We tried this
on a copy of the RTL, with ``read_key`` registered once more in the tap and
the stage writes (``issued``, ``load_place``) taken a cycle later to match.
That trial was timed only and not simulated. It reached 157.6, 154.7 and
160.9 MHz on the same seeds, with 5.5 to 5.7 ns from the RAM to the new
register and 4.4 to 4.5 ns from there into the stages. The key then reaches
its stage a cycle later, so the fetch count and the two cycles after a frame
is given up must be checked again before the change is made.

In the full image the stage write enables and the three key picks missed the
pix clock on several seeds (up to 12.21 ns against 10.00), so both now start
at registers:

* Each lane registers its write place together with its load, and the place
  is zero when nothing loads. A stage's write enable for one place is then the
  OR of four registers, one LUT level where ``loaded`` and ``load_hot`` took
  two.
* The merger's head place is a register of its own (``walk_hot``), one hot
  over the eight places of both stages. It takes the next lane's head place
  at a line start or lane step, turns with each pop of the merger's lane and
  takes the restart place when the lane FIFOs are emptied. Each key bit is
  then a 16-input AND-OR of registers, two LUT levels, where the eight-lane
  select of ``head_hot`` and the stage select by ``lane[0]`` stood in front
  of it. In simulation ``pix_record`` stops with ``$fatal`` in any cycle in
  which ``walk_hot`` differs from the select made from the lanes' head
  places.

``walk_hot`` is reset with the record unit. Its reset asserts together with
every lane's, and lane 0 keeps its first head place until its own reset
ends, so the two agree from reset on. Out of context the key picks take 4.2
to 4.5 ns in three cells (``runs/pnr_timing_repair.rst``), and the worst
path of every seed of ``timing-keys`` is still a key RAM output into a stage
register, which needs the register beside the RAM described above.

Words
~~~~~

Rows are queued as the site unit emits them (four rows deep) and sent at
``0x400 + 16 i + 4 w``. Each result of the divider, in frame order, starts the
rest of the frame's words:

============  ========================  ================================
Frame         Rows                      Histogram
============  ========================  ================================
closed        ``ROWS`` to 99 as zeros   the counts at ``0xC00 + 4 b``
tables open   0 to 99 as zeros          256 zeros
band          none                      as a frame
ABORTED       none                      none
============  ========================  ================================

Summary words 1, 3, 5 and 6 follow for every frame. Word 5 is HDR0. Word 6
counts the line ends that lane 0 took for the frame, so a frame cut inside a
line may count that line, and a band adds its fields (see Bands).
``PR_FRAME_END`` then goes out once the merger is past the frame and no row
of it is queued. The values of ``x0``, ``y0``, ``HIST_SHIFT``, ``ROWS``, the
tables state and HDR0 are kept from the frame start in a table of four
frames. A row or frame word is chosen into a
register of its own, from flags registered a cycle before and only while the
merger then had no entry in flight. Its frame start has therefore left, and
a frame end has all its crops behind it. Merger entries that come meanwhile
belong to later frames and go first. A word is chosen at most every second
cycle and a result at most every third, so each flag is current when it is used, and a histogram count takes
four cycles. No word is chosen in the cycle after a close, because the
export check of the histogram turns false one cycle after the close.

The site unit's histogram is read through ``hist_addr``, which is a port of
``pix_top``. We keep a second histogram beside it (``pix_record_hist.sv``, two
block RAMs), counted from ``site_valid`` and ``site_sum`` in the same way, and
read it at the stream's pace, one count every four cycles. A count is read,
registered, incremented and written back, and the new counts of the two sites
ahead are taken instead of the read when the bins match. A frame's counts
stay there until the next frame closes.

Losses
~~~~~~

The record unit holds four queued rows, four results and two waiting frame
starts. A stream held while rows arrive for longer than the row queue lasts,
or for a whole frame, drops entries. Each dropped entry is counted in
``RECORD_LOSSES``, and the frame it belongs to ends with the entries lost flag
(``PR_FRAME_END`` data bit 5) when its end is still sent:

=========================  ======  ===========================================
Loss                       Count   When
=========================  ======  ===========================================
occupancy row              4       the row queue is full when the row comes
result                     1       the result queue is full, or a frame start
                                   four frames later takes the frame's table
                                   entry before the result is loaded
frame start                1 each  a frame start finds two waiting, which are
                                   both dropped
crops of a frame           1       the merger gives up a frame because a
                                   later frame start waits behind it
histogram                  1       the next frame closes before the last bin
                                   is sent, and the remaining bins are skipped
=========================  ======  ===========================================

A frame whose result is lost sends neither its summary words nor its frame
end, and the record writer closes that record as incomplete by itself. The
entries lost flag is kept by frame number mod 4 until the frame's result is
loaded, and beside the result after that, so a loss that comes while the
frame's words are being sent still marks its end.

A dropped frame start leaves the frame without a record. Its crop lines are
never sent, because the merger walks only the frames of its start queue. All
lane FIFOs are emptied in the cycle the starts are dropped, so no crop of the
dropped frames can be taken later for a frame whose number is equal mod 4.
Every lane has written its last entry of the frames before by then, and the
first entry of the new frame comes lines later. The rows and the result of a
dropped frame are skipped at the head of their queues and counted there (four
for each row and one for the result), so no word of it reaches the writer.
The record then holds the frames before and after the gap, each with its own
frame number.

Ports and register
~~~~~~~~~~~~~~~~~~

==============  =====  ========================================================
Port            Dir    Use
==============  =====  ========================================================
``rec_valid``   out    an entry is offered, held until taken, low in reset
``rec_ready``   in     the staging FIFO takes the entry
``rec_entry``   out    ``pix_record_t``
==============  =====  ========================================================

==========  =============  ====  ===========================================
Address     Name           Type  Content
==========  =============  ====  ===========================================
0x200014    CROP_DROPS     RO    crops sent with pixels missing, saturating
                                 16 bit, cleared by a pix reset
0x200015    RECORD_LOSSES  RO    entries dropped while the stream was held
                                 (see Losses), saturating 16 bit, cleared by
                                 a pix reset
==========  =============  ====  ===========================================

A crop counts when one of its parts was dropped in a lane FIFO, so
``CROP_DROPS`` stays 0 while the staging keeps up.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Synthesis of ``pix_top`` with the lane FIFOs in LUT RAM and in block RAM, with
the same lanes and site unit, gives the cost of the move. The LUT4 places
count a carry cell as two and a LUT RAM cell as six, as nextpnr does.

==============  ===========  ==========  ========
Cell            LUT RAM      Block RAM   Change
==============  ===========  ==========  ========
LUT4            20,654       20,956      +302
CCU2C           3,887        3,907       +20
DPR16X4         1,101        717         -384
LUT4 places     35,034       33,072      -1,962
TRELLIS_FF      24,943       25,195      +252
DP16KD          77           101         +24
==============  ===========  ==========  ========

Each tap now takes 167 LUT4, 152 flip-flops and three block RAMs, against
275 LUT4, 144 flip-flops and 48 LUT RAM cells before. ``pix_record`` takes
3,501 LUT4, 2,526 flip-flops, 45 LUT RAM cells and the two block RAMs of the
record histogram. That is 1,054 LUT4 more than before, for the key registers
of the lanes and their selection.

We time ``pix_record`` alone, out of context at 133 MHz with ``--placer
static``, on three seeds side by side (``make -C tb/unit/pix
timing-record``). The first line is the merger with the
heads in LUT RAM.

=========================================  ======  ======  ======
RTL                                        Seed 1  Seed 2  Seed 3
=========================================  ======  ======  ======
heads in LUT RAM, step decided per lane    96.4    93.8    97.7
keys in block RAM, registered compares     106.5   107.3   104.9
one bit per action                         112.2   115.3   115.0
record histogram pipelined                 120.1   121.3   116.8
one-hot lane select                        108.3   114.6   109.8
histogram shift registered                 118.5   123.4   127.5
losses counted, two output stages,         114.2   112.0   113.7
``merge_space`` registered
result and frame end checks registered     122.1   124.8   120.4
queue frame numbers kept apart             121.3   120.2   120.7
merger in two stages, word arbiter and     119.6   119.8   \-
queue heads registered
=========================================  ======  ======  ======

Each line adds to the one above. The one-hot lane select was kept although
its own run was slower, because that run was limited by the histogram shift,
which the next line registers. The line of the histogram shift was run again
on the same RTL and gave the same figures. The target of 133 MHz is not met on
any seed.

With the loss count in place, the first run was limited by the new checks:
the head result through ``info_frame`` and the frame number compare into
``finishing`` (seed 1, 8.8 ns), and ``finishing`` through the signed frame
compare of the frame end into the word counters (seeds 2 and 3, 8.8 and 8.9
ns). Both
checks are now registered a cycle ahead. The frame numbers of the row and
result queues are also kept in registers of their own, because the compares
that mark the entries of dropped frames had turned both queues from LUT RAM
into flip-flops.

Every seed of the last line ends in the merger's compare, 8.0 to 8.3 ns from
the slot pointers, the one-hot lane and the head or follower key into the
line and column compares and ``head_flags`` or ``follower_flags``, with 1.8
to 2.5 ns of logic. We also tried keeping the four keys of each lane in
shift registers, so that no pointer selects the head. That moved the limit to
the shift itself, from the flags through the action bits and ``crop_pop`` to
the enables of 92 key bits a lane (8.5 ns), and gave 117.0 and 115.4 MHz on
seeds 1 and 2 with 1,100 LUT4 and 736 flip-flops more, so it was not kept.
Each decision needs the compare of the cycle before, so the merger now
selects and compares in two stages (see Merger), and the word arbiter and the
heads of the row and result queues work from registers (see Words). That
removed the merger's compare and the queue reads from the limiting paths of
``pix_top``, but not from the record unit alone, which stays at 120 MHz. Its
last runs end in the decision loop itself: an abort from ``receive_abort_q``
through ``merge_abandon`` into the wait flags (seed 1, 8.4 ns, since taken
out of the wait flags), and the row queue count through ``row_push`` into the
reset input of ``row_no_record`` (seed 2, 8.4 ns). About 80% of both is
routing inside the unit.

Limits
~~~~~~

* A row comes every 12 lines (2,064 cycles), so the row queue lasts about
  four row intervals of a held stream. The lane FIFOs hold about 11,000
  cycles of crop lines, so in a closed frame rows are lost first. Every loss
  is counted (see Losses), and nothing is stored in its place.
* ``RECORD_LOSSES`` counts entries, not frames. A frame whose start is
  dropped adds 2 plus 4 for each of its rows.

Testbench
~~~~~~~~~

``make -C tb/unit/pix crop`` builds ``tb_crop.cpp``, which feeds the stripes as
``tb_pix.cpp`` does and writes every record entry to a stream file, and
``crop_cases.py`` writes the cases and checks the streams against
``model/fyne_model/detector.py`` and ``record.py``. The check packs the crops
of each line the way the writer does (four sites, 24 pixels, into nine 32-bit
little-endian words) and compares them with ``detector.crops``, and it checks
the order rules above, every occupancy and histogram word, the summary words
and each frame end. Cases with random gaps let the lanes drift further apart
than the sensor link allows, so there a crop may be zeros in part, but every
such crop must be counted in ``CROP_DROPS``. The link-rate and gapless cases
must match exactly.

===================  =========================================  ========  ==============  ======
Case                 Content                                    Crops     Differ, drops   Result
===================  =========================================  ========  ==============  ======
``crop_basic``       ``x0 = 37``, ``y0 = 5``, 4 rows, 20% gaps  4,800     0, 0            pass
``crop_origin_max``  ``x0 = y0 = 76``, 3 rows, no gaps, a bad   3,600     0, 0            pass
                     line
``crop_link``        link rate, ``x0 = y0 = 0``, 6 rows, 5      14,400    0, 0            pass
                     frames, an rx reset in line 0, a bad line
``crop_pressure``    link rate, ``rec_ready`` low 45% of        7,200     0, 0            pass
                     cycles and for 3,000 cycles in a frame
``crop_skew``        stripe 7 at a third of the rate, 16 rows   19,200    0, 0            pass
``crop_overflow``    link rate, 10 rows, a tables-open frame    18,000    1,602, 1,602    pass
                     with ``rec_ready`` low for 20,000 cycles
``crop_open``        a frame with the tables open, a restart    10,200    0, 0            pass
                     at line 70, a lost clock at line 45
``crop_reset``       pix reset at line 40, ``CROP_DROPS`` read  7,400     0, 0            pass
                     in the first cycle after it
``crop_losses``      link rate, 2 rows, ``rec_ready`` low for   6,100     0, 0            pass
                     45,000 cycles across eight frames
``crop_row_losses``  link rate, 8 rows, ``rec_ready`` low for   14,400    36, 36          pass
                     12,000 cycles inside a frame
``crop_band``        bands with ``b`` = 20, 96 (8 rows), 110,   12,000    0, 0            pass
                     and 30 with 59 lines among frames
``crop_band_stale``  link rate, 52 line times apart, a band of  22,800    0, 0            pass
                     43 lines at ``b`` = 94 before bands at
                     ``b`` = 109 and 120, a band of 10 lines
                     and a frame cut in its line 0
``crop_band_link``   link rate, ``y0 = 76``, bands at ``b`` =   13,800    0, 0            pass
                     0, 50 and 75, one cut in its line 0, one
                     with a bad line, one with the tables open
``crop_cut_lag``     link rate, ``x0 = y0 = 0``, bands and      23,400    0, 0            pass
                     frames cut by an rx reset at 12 pixels of
                     line 6 while the lanes lag the link
``crop_reset_busy``  pix reset 60 words into line 45 with       7,800     0, 0            pass
                     every stripe busy, the next frame's line
                     0 in the first cycle after it
===================  =========================================  ========  ==============  ======

The table gives seed 1, and seed 2 (``SEED=2``) gives the same figures.
Since the lane FIFOs moved to block RAM, ``crop_overflow`` and
``crop_row_losses`` drop crops. The held frame of ``crop_overflow`` has the
tables open, so no occupancy row waits while the stream is held. ``tb_pix.cpp`` passes all its cases with the crop
path in place and ``rec_ready`` low throughout, which shows that a blocked
stream never holds a lane. The check was seen to fail on a crop pixel, a
missing crop and an occupancy bit altered in a stream file, and on a planted
fault in the merger that sends a straddling site without its left part
(``crop_link``, 288 crops). With the present merger, the same fault and a
record histogram that misses the count of the site just before were both
seen to fail ``crop_link``. In ``crop_cut_lag`` the bench holds every stripe for
30 cycles at line 5, so the lanes still take pixels of the cut line when the
abort reaches them, as they do behind a full receiver buffer. With the tap
cleared at the lane's flush, 5 crops of the items after a cut differed from
the model, in lanes 2 and 5.

The two loss cases check what arrives against the model, allow only what a
held stream can drop, and count the losses that the stream shows: each
missing occupancy word of a frame below ``ROWS``, each frame start missing
with 2 plus 4 for each of its rows, each frame end missing, each frame with
fewer crop lines than ``6 ROWS`` and each histogram that stops early. That
sum must equal ``RECORD_LOSSES``, and each frame end must carry the entries
lost flag exactly when its frame shows a loss. In ``crop_losses`` frame
starts with their rows and results, and rows, results, crops and histograms
of recorded frames are lost, 72 in all. In ``crop_row_losses`` two rows of
frame 1 and the last 42 histogram bins of frame 0 are lost (9), so both frame
ends carry the flag, and 36 crops are sent with zeros, which ``CROP_DROPS``
counts. Both figures depend on when the held stream is released against the
word order, and were 80 and 17 (28 crops) with the arbiter that decided in
the cycle of the output. The check was seen to
fail on a stream file with ``RECORD_LOSSES`` one higher and with the entries
lost flag cleared in a frame end.

The top-level testbench passes ``ci_basic``, ``ci_edges``,
``ci_record_r5_skew``, ``ci_resets``, ``ci_tables``, ``ci_record_hold`` and
``ci_record_r2_reopen`` with these files in the image of commit c059056, bit
for bit against the model. With planted row 8 (the merger's current-line
compare) ``ci_record_hold`` fails its crop check (3,604 crops differ). A
merger that compares the second entry where a run of sites needs the third
was seen to fail ``crop_link`` (4,224 crops).

Not covered:

* a tables-open frame whose geometry changes in mid-frame,
* a result lost because a later frame took its table entry (``crop_losses``
  loses its results to a full queue),
* a full-size frame.

Bands
-----

A band is taken as a short frame whose rows start at its first site row
``b``. HDR0 arrives in the line start of every line (``data[11:0]``), and the
receiver passes it on unchanged. At line 0, bit 11 marks a band and bits
10:4 give ``b``. Each lane reads them from its own line 0, and the frame
controller reads them from lane 0's line 0 at the frame start, so no band
state travels through the control chain. A frame sends bit 11 clear and takes
every path described above, cycle for cycle.

Lanes
~~~~~

When a lane takes line 0 of a band it registers the band bit, ``b`` and the
row limit ``100 - b`` (0 for ``b`` above 99). Inside the lane the band's rows
count from 0:

* Line 0 is ``v = 0`` of row 0, whatever ``y0`` is, and the window of row
  ``i`` starts at band line ``12 i``. ``ROWS`` does not apply, so rows go on
  while lines come.
* The row limit takes the place of ``ROWS`` in the row roles, the class loads
  and the crop lines. A row ``i`` at or above the limit, which would be row
  100 or beyond, has no valid role, so it takes no products, fills no slot
  and taps no crop.
* Only the class loads and the crop tags add ``b``. Row ``i`` loads the
  classes of row ``b + i`` and tags its crop pixels with ``b + i``. Its
  accumulator slot is ``i mod 2``, which is how the site unit reads it.
* Row 0 of a band always starts in slot 0 on line 0. The input buffer marks a
  line 0 with the band bit as it enters, and the lane holds that line 0 while
  slot 0 is still full, as it does for a frame with ``y0 = 0``.

Site unit
~~~~~~~~~

The site unit takes the band bit and ``b`` with the frame start. Its row
index and its threshold base start at ``b`` and ``100 b``. The base is
loaded a cycle after the start, long before the first row can be ready.
Threshold reads, row tokens and site sums therefore use the absolute row
``b + i``, and the histogram and drift take the band's sites only. The row
count stops at ``100 - b``. A band has no ``ROWS`` to complete, so its close
is never ABORTED for missing rows, and the rows done at the close are the
band's ``n``.

Frame control
~~~~~~~~~~~~~

The controller counts stripe 0's line ends as lane 0 takes them from the
receiver, as ``Rb = (lines - 4) / 12`` and a phase of ``(lines + 8) mod 12``.
A band fits when the phase is 0, ``Rb`` is 1 or more and ``b + Rb`` is 100 or
less. At the hand-over a band that does not fit is marked, and its close
status is BAD_BAND unless ABORTED, POISONED or TABLES_OPEN comes first. A
band with ``b`` above 99 has no rows and always ends BAD_BAND. ``FRAME_STATUS``
shows the status as for a frame.

===================  ==========================================================
Token                Band fields
===================  ==========================================================
``TK_FRAME_START``   ``status[1]`` set, ``row`` = ``b``
``TK_ROW``           ``row`` = ``b + i``
``TK_FRAME_END``     ``row`` = ``n`` at a close, 0 for an abort without close
===================  ==========================================================

``n`` is the rows that the site unit walked. A band that starts with the
tables open walks its rows too, sends none of them and reports their count.
A frame's tokens keep ``row`` 0 at start and end.

Crop tap and record unit
~~~~~~~~~~~~~~~~~~~~~~~~

The crop tap is unchanged. Its entries carry the line ``6 (b + i) + v - 5``
from the lane's row tag.

The merger starts a band's crop lines at line ``6 b``. A band's length is
known only at its end, so the merger holds the crop lines of row ``b + i``
until the band has received its line ``12 i + 15``. The record unit counts
``Rb`` beside the lines received for that purpose. When the band has ended
without the row, the merger leaves the band. The crop lines of an incomplete
last row, which a band of the wrong length leaves in the lane FIFOs, are
never sent. The wait holds about six crop lines of every lane (about 90 of
the 512 places), and the last row's six crop lines leave after the band's
last line, within about 900 cycles.

A band's crops therefore leave in bursts of six crop lines at the merger's
rate of 125 to 155 cycles a line, not at the line rate as a frame's do. The
mean rate is the band's, but a burst of 5,400 bytes can come in 7.5 us, 720
MB/s. With the memory taking 373 MB/s of it (``record.rst``, Crop staging),
2,602 bytes are left at the end of the burst, and with the 396 bytes of the
longest access that cannot be pre-empted the staging needs 2,998 bytes of its
4,608. The first crops of a band come at its line 16, so the words of the
record before never delay them.

Lane entries carry the frame number mod 4, so an entry left two or three
frames back would read as a later frame, and the merger would step past its
lane for good while the FIFO fills. The merger therefore walks lanes 0 to 7
once more, sending nothing, whenever it leaves a frame other than after its
last crop line. That is a band with ``b`` above 99, a band that ends before
one of its rows, and a frame that aborts or is given up. The walk discards
every entry of that frame and of earlier frames and stops at a later frame.
Like a crop line, it waits at an empty lane until the frame has all its lines,
so for a band with ``b`` above 99 it ends 26 cycles after the record unit sees
the band's last line end. Otherwise it takes 27 cycles and about three more
for each entry it discards, 675 cycles for the two crop lines of row 97 that a
band with ``b`` = 94 and 43 lines leaves. The next frame start waits for it.
Dropped frame starts cancel it, because all lane FIFOs are emptied then.

The words of a band differ from a frame's:

* Its occupancy rows go to ``0x400 + 16 (b + i)`` as the site unit emits
  them. No zero rows follow, also with the tables open.
* Summary word 6 holds the lines received in bits 10:0, the band bit in bit
  15, ``b`` in bits 22:16 and ``Rb`` in bits 31:24. A frame keeps bits 31:11
  clear.
* ``PR_FRAME_END`` carries ``n`` in ``data[14:8]``, which the frame
  controller hands over with the close. A band aborted without a close sends
  0 there.
* A band that starts with the tables open records the crops of its rows
  ``b`` to ``b + n - 1`` and 256 zero histogram words, and no occupancy row.

Dropped rows
~~~~~~~~~~~~

A row at or beyond row 100 is dropped where it would first take a pixel. In
the lanes it never gets a row role, so no product, running sum or slot is
made for it, and no crop pixel is tapped. The site unit stops its row count
at ``100 - b``, so no occupancy row, site sum, histogram count or drift term
follows. The merger ends a band at row 99 at the latest. ``b + Rb`` above
100 makes the band BAD_BAND, while its rows below row 100 are detected and
recorded. A band with ``b`` above 99 is thus received and recorded with a
header and summary, and with no row.

Limits
~~~~~~

* A second frame start while the last row's crop lines of a band are still
  waiting gives up the rest of the band's crops, as for any frame (see
  Losses). That needs a frame cut within its first lines right after a band.
  The 52 line times that the head leaves after a band are about 100 times
  the wait.
* Resets of each domain alone act on a band as on a frame. The band
  registers in the lanes, the site unit and the frame controller are set at
  every line 0 and cleared by the pix reset. A band cut by an rx reset, a
  lost clock, a restart or a pix reset is tested in ``band_aborts`` and
  ``band_pix_reset``, and the crops of the item after a band cut inside a
  crop line in ``crop_cut_lag``.

Cost
~~~~

Out of context at 133 MHz, with the ``make ooc`` flow (``--placer static``,
router1), on the same three seeds before and after:

================  ======================  ======================  =================  ================
Unit              Before, seeds 1 to 3    After, seeds 1 to 3     LUT positions      Flip-flops
================  ======================  ======================  =================  ================
lane 0            151.9, 152.9, 154.0     151.8, 153.4, 151.5     2,360 to 2,408     2,341 to 2,363
lane 7            150.5, 150.0, 153.2     150.8, 152.9, 154.7     2,380 to 2,433     2,346 to 2,368
site unit         152.5, 157.8, 148.8     155.7, 150.0, 152.9     1,999 to 2,072     1,634 to 1,658
record unit       155.9, 163.0, 161.9     161.0, 159.0, 152.6     6,258 to 6,534     3,005 to 3,141
================  ======================  ======================  =================  ================

LUT positions count a carry cell as two and a LUT RAM cell as six. The
block RAMs and multipliers did not change. The record unit's growth is the
start queue's band fields, the ``Rb`` count of four frames and the merger's
row wait.

The whole domain (``pix_top``) out of context with router2 reached 119.4
and 103.8 MHz on seeds 1 and 2 before and 111.6 and 94.7 MHz after. It did
not meet 133 MHz before either (see Results). The limiting paths after are the
crop tap's write pointer compare (seed 1) and the merger's head flags (seed
2), neither of which changed, with 78 and 85% of their delay in routing.

In the whole image (``make synth``, counted by ``syn/size_check.py`` against
the figures of commit a604bff) the two pix units grow well inside the tenth
that the specification allows:

=========================================  ==============  ==============  ==========
Unit                                       LUT positions   Flip-flops      DP16KD
=========================================  ==============  ==============  ==========
Pixel lane x8 (lanes and crop taps)        20,661 to       20,548 to       80 to 80
                                           21,096 (+2.1%)  20,724 (+0.9%)
Site map, thresholds, drift, histograms    8,921 to        5,575 to        19 to 19
(site unit, record unit, ``pix_top``)      9,318 (+4.5%)   5,764 (+3.4%)
=========================================  ==============  ==============  ==========

Results
-------

Timing
~~~~~~

We time each of the eight lanes and the site unit alone, out of context, at
133 MHz with ``make -C tb/unit/pix timing``, and the whole pix domain
(``pix_top``) on seeds 1, 2 and 3 side by side with ``make -C tb/unit/pix
timing-top``. Both use the options of the full image with ``--out-of-context``
added. The ports are not constrained, so the paths from and to the receiver,
the planner crossing and the register port are not part of these runs. The
script fails when a run misses 133 MHz or leaves no timing report.

=========  =============  ===========  ===========  ====  =======  ======
Unit       Fmax (MHz)     LUT/comb     FF           EBR   LUT RAM  MULT18
=========  =============  ===========  ===========  ====  =======  ======
lanes 0-7  137.0 - 144.4  3,274-3,309  2,706-2,722  7     84       12
site unit  145.9          3,033        1,614        19    0        0
=========  =============  ===========  ===========  ====  =======  ======

The LUT column is nextpnr's ``TRELLIS_COMB`` count, which includes the carry
and LUT RAM cells. A lane is larger than the 2,000 LUTs of the estimate. One of
its seven block RAMs holds the geometry table for ``x0``, which yosys moved
there from logic, so the eight lanes use 56 block RAMs. The site unit has 19
(15 for thresholds in five banks, 2 for the histogram and 2 for the lanes'
first site columns). Placed as a whole, the pix domain uses 30,249
``TRELLIS_COMB``, 24,284 flip-flops, 672 LUT RAM cells, 75 block RAMs and 96
MULT18X18D, against the 19,500 LUTs of the estimate for lanes and site unit.

These changes were needed to reach 133 MHz:

* the values of the next line are prepared over two register stages, because
  they fed the line start logic and the class loader in one cycle,
* the accumulator write was split from its read (S5 and S6), and the first
  line of a row clears the stored sum with the register's reset instead of a
  multiplexer after the adder,
* the geometry table output is registered twice, because its block RAM has a
  clock-to-output time of 4.1 ns,
* the histogram count is registered after its block RAM, with the forwarding
  over two sites described above,
* the thresholds are read from five banks of 2,048 entries, and each bank's
  output is registered before the bank is selected,
* the drift divider rounds and saturates in two further cycles instead of in
  its last division step.

Whole pix domain
~~~~~~~~~~~~~~~~

The full image, placed and routed on four seeds, reached only 54.0 to 60.6
MHz on the pix clock. Every worst path ended in the token queue, and about 85%
of each was routing, because the frame controller, the site unit and the
lanes are spread over the die:

* seeds 1 and 3, 17.1 and 18.5 ns: the ``rows`` register through the row count
  comparison, the site unit's idle flag and the close into the token
  multiplexer, 13 LUT levels crossing the die twice,
* seed 2, 16.5 ns: the frame start handshake through the abort into the same
  multiplexer,
* seed 4, 16.7 ns: ``link_lost`` from the receiver (5.1 ns in one route)
  through the abort into the same multiplexer.

Those runs had the frame controller from before the frame start overlap, but
the current one has the same structure. Out of context at 133 MHz it reached
91.6, 81.3 and 97.6 MHz on seeds 1 to 3, always from a lane's slot flag through
the row start, the idle flag and the close into the token queue (12.3 ns on
seed 2). Later runs showed the next paths: multipliers 4 to 7 ns of routing
from their registers, the geometry table's block RAM output, the divider's
division step and the lane's choice of running sum. We made these changes.
Every token, sum and register value stays the same bit for bit, and some
events move by a cycle or two (see Frame start at full rate):

* The token is chosen in one cycle and written into the queue in the next.
* ``link_lost``, ``rx_in_reset`` and the lanes' restart, bad line and last
  line flags are registered at the controller before any decision. The restart
  and bad line flags of the eight lanes are reduced to one bit each there, and
  ``counting`` is a register.
* The site unit compares the eight lanes' slot flags and the row count one
  cycle ahead, reports ``rows_complete`` instead of its row count, and looks up
  the lanes' first site columns from ``x0`` itself.
* The divider start is registered, and each division step is decided by the
  borrow of one subtraction instead of a comparison and a subtraction.
* ``x0``, ``rows`` and the entry of ``y0`` reach each lane through a chain of
  copies (see Tables).
* In the lanes, the geometry table output is registered twice, the products
  pass two registers, each kernel bank has its own copy of the corrected pixel,
  the choice of running sum is registered a stage early, and the row slot
  checks are registered.
* The row token is decided apart from the close, start and end tokens, from
  registered conditions only, and its row and bits fields are registered
  without any choice. A frame token in the same cycle still wins, and the row
  is then lost as before. The two are merged on the way into the queue.
* The offset block RAM output has its own register. The offset subtraction
  moves into stage 2 with the pixel, so the lane is no deeper than before.

===========================================  ======  ======  ======
RTL (out of context, MHz at 133 MHz target)  Seed 1  Seed 2  Seed 3
===========================================  ======  ======  ======
before                                       91.6    81.3    97.6
token register, frame control inputs,        104.3   106.3   119.0
site unit readiness, geometry chain
two product registers, divider start,        120.9   120.2   120.5
geometry table output
running sum choice, row slot checks          116.6   115.6   102.0
bank copies of the corrected pixel           111.1   126.4   109.5
``counting`` register, divider borrow        125.3   118.7   105.5
row token apart, offset RAM register         101.7   131.3   121.8
===========================================  ======  ======  ======

Each line adds to the one above. The last line is the current RTL and uses
30,347 ``TRELLIS_COMB`` and 24,380 flip-flops against 29,783 and 21,366 before.

The line before it was limited by two paths:

* seed 1, 8.0 ns: lane 4's offset block RAM (4.26 ns clock to output) into the
  offset subtraction,
* seed 2, 8.4 ns: ``frame_state`` through the abort and the end and row token
  decisions into the register in front of the token queue, 7 LUT levels,
* seed 3, 9.5 ns: the same path with 1.1 ns more routing.

The register in front of the queue took the choice between the close, start,
end and row tokens for all 129 bits of the token, and the row token waited on
that choice as well. The row token now depends only on registers and no
longer on the frame token choice, which drives only the kind, frame and status
fields. Neither the queue nor the offset subtraction is the limiting path on
any seed now. nextpnr reports only the worst path, so their remaining slack was
not measured. The unit suite gives the same cycle counts as before on every
case with seed 1, so no event has moved.

The limiting paths are now these:

* seed 1, 9.8 ns: lane 3's bank 0 operand into its multiplier and out, 6.38 ns
  of routing, the operand register 62 columns from the multiplier,
* seed 2, 7.6 ns: lane 2's kernel read address from ``s0_rows`` and
  ``s0_u_low``,
* seed 3, 8.2 ns: the site unit's ``slots_ready`` into the ``owner`` enable.

The same logic with one signal named differently gave 114.3, 122.1 and 121.3
MHz, limited by multipliers on every seed. The spread of 30 MHz on one seed is
placement alone, so a single run per seed does not rank small changes.

.. code-block:: text

   top seed 1: Fmax 101.65 MHz (target 133)
   top seed 2: Fmax 131.30 MHz (target 133)
   top seed 3: Fmax 121.79 MHz (target 133)

The multipliers also limited two earlier runs (3.7 ns of routing into the
multiplier, 3.07 ns in it and 1.9 ns out of it). The static placer does not put
their registers next to them, even with a copy of the operand per bank. The
multiplier's own input and output registers would remove those routes, but
yosys does not infer them for MULT18X18D, and instantiating the primitive
needs a simulation model for both testbenches. It was not done.

The 133 MHz aim for the whole domain is not met. The best seed reaches 131.3
MHz and the worst 101.7 MHz, against 81.3 to 97.6 MHz before. The full image
was not placed and routed again for this record.

The earlier runs at 100 MHz, on the default seed only, led to the structure
above:

===  ==========  ============================================================
Run  Fmax (MHz)  Limiting path and change made after it
===  ==========  ============================================================
1    88.7        lane 0 state to the controller's abort and back into lane
                 0's input logic, 9.6 ns of routing. The signals between
                 lanes and controller were registered at the lanes.
2    95.4        a multiplier of lane 6 placed 58 columns from its registers,
                 7.0 ns of routing. The products got a register next to the
                 multipliers (stage P).
3    100.1       yosys had merged the per-lane registers of start, go and
                 abort into one, which drove every lane's input logic. They
                 now take the table chain.
4    113.7       lane 0's last-line event through the controller's close
                 into the divider's start, 8.8 ns of which 7.1 ns routing.
                 It passes.
===  ==========  ============================================================

Reset tree and the last paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run B of the whole image the pix reset was the worst path on three of four
seeds, because one register drove the reset of every flip-flop of the domain
through 10.8 to 11.6 ns of routing. ``pix_top`` now has a reset tree. Every
register of the tree is set by ``rst`` directly, so the whole domain still
enters reset at once, and the release passes down a chain with one register
per group. We use a chain because yosys merges parallel copies of a register
whatever their attributes. The lanes' registers of the chain are set by a
local copy of ``rst``, two registers that the placer can put between the
clock unit and the lanes (run D2 missed pix on 9.45 ns of routing from the
clock unit into lane 3's register). The copy releases two cycles after
``rst``, before the chain's release reaches lane 0, so no group leaves
reset later than the table gives. The register port keeps ``rst`` itself and takes
a request in the first cycle after the reset. It registers the request,
decodes it into registers and answers in the third cycle, so table writes
and the settings ``X0`` to ``HIST_SHIFT`` take effect two cycles later than
the request, in order.

===========================================  ==============  ===========
Group                                        Leaves reset    Reset loads
===========================================  ==============  ===========
register port and the tree itself            with ``rst``    97
frame controller, token queue, grant         1 cycle later   280
record unit                                  2 cycles later  280
site unit                                    3 cycles later  80
drift divider (own register in the site      4 cycles later  521
unit)
lane ``k`` with its crop tap, the read side  ``k + 4``       471 to 472
of its crop FIFO in the record unit and its  cycles later
stage of the table and control chains
===========================================  ==============  ===========

The loads are the flip-flops whose reset input each copy drives in the
synthesized netlist of run AA (``runs/pnr_repair_4.rst``), counting
synchronous and asynchronous resets alike. A frame
start needs lane 0's registered ``waiting``. In the unit case
``pix_reset_busy``, where line 0 is offered in the first cycle after
``rst``, ``start_now`` is high in the cycle before the 10th clock edge after
``rst`` falls, and the start reaches lane ``k``'s stage of the control chain
at edge ``10 + k``, six edges after the lane's release. The first
table write can reach lane ``k`` ``k + 6`` cycles after ``rst``. Every lane and
every stage of the table chain therefore runs before the first start or table
write arrives. ``stripe_ready`` of a lane is low from the assertion of
``rst`` until its own release. The drift sums lost their reset,
because every frame start clears them before any division.

Each further change answers a path that a run named:

* Kernel read address (seed 2 before, 7.6 ns). The class of each kernel bank
  is looked up from the class cache in S0 and registered, so the kernel block
  RAMs take their read address from registers only.
* Row start (seed 3 before, 8.2 ns from ``slots_ready`` to the ``owner``
  enable). The column walk returns to its start whenever the site unit is not
  issuing, so a row start only sets ``busy`` and ``issuing``.
* Row start slot (seed 12 of a full image, 10.69 ns from ``read_slot`` into
  ``issuing`` and ``idle``). ``rows_done[0]`` also leaves for the lanes as
  ``read_slot`` and was placed towards them. The row start now picks its slot
  by ``ready_slot``, a copy of ``rows_done[0]`` taken a cycle late. The late
  value is never used, because ``hold`` is not zero in the cycle after
  ``rows_done`` changes, and in simulation ``pix_site`` stops with ``$fatal``
  if ``hold`` is zero while the copy differs.
* Multipliers (seed 1 before, 9.8 ns). In synthesis every product uses a
  MULT18X18D with its own input and output registers (``REG_INPUTA_CLK``,
  ``REG_INPUTB_CLK`` and ``REG_OUTPUT_CLK`` on ``CLK0``), which stand in for
  ``raw_product`` and ``mid_product``. The routes to and from the multiplier
  columns then carry no multiplier delay. Simulation takes the two registers
  in RTL instead (``ifdef SYNTHESIS``), so the lane has the same depth in both.
  Lane 3 alone reaches 175.7 MHz with them, against 137.0 to 144.4 MHz for the
  lanes before.
* Frame start (seed 3 with the reset tree, 8.5 ns). Lane 0's ``waiting`` took
  3.0 ns of routing into ``start_now`` and went on to the site unit's frame
  start enables. The controller now registers it like the other lane events,
  so a frame starts one cycle later.
* Close (seed 1 with the multipliers, 8.2 ns from ``rows_done`` through the
  row start and ``idle`` into the close). The site unit's ``idle`` is now a
  register, so a close comes one cycle later. A row that becomes ready in the
  cycle after ``idle`` was sampled cannot belong to a closing frame, because
  the lanes mark the last slot of a frame in the same cycle as their last
  line events, ``slots_ready`` follows one cycle later and ``closing`` two.
* Accumulator reads. yosys had merged the eight lanes' ``read_slot`` and
  ``read_enable`` registers into one, which drove 1,392 loads across the eight
  lanes.
  The site unit now gives each lane its own read enable, set only for the
  owner and, for a straddling site, the next lane, and each lane registers a
  one-hot slot select.
* Partial select. ``p2_owner`` chose the partial of one of eight lanes and
  drove about 1,300 multiplexer inputs. One flag per lane for the left part
  and one for the right part replace it.
* Kernel loads. Every kernel bank has its own write address and data
  register, loaded only for writes to that bank, so the copies stay apart and
  each can sit at its block RAM.
* Table memories. The kernel, class, offset and threshold memories are marked
  ``no_rw_check``. Tables are written only under the grant, when no frame that
  started closed is in the lanes, so a read that meets a write may return
  either value. This removes the read-during-write bypass that yosys adds
  otherwise (30 LUTs and 48 flip-flops for one 1,024 x 18 block RAM).

These runs replaced ``pix_record`` and ``pix_crop_tap`` by modules with the
same ports and zero outputs, so they time the detector alone. With the record
stream in place, the reset tree run reached 61.5, 63.5 and 62.6 MHz, and
every seed ended in the record writer: a crop FIFO read pointer through the
LUT RAM, the merger and ``start_next`` into ``start_queue``, about 20 LUT
levels and 16 ns. ``make -C tb/unit/pix timing-top`` times the domain with the
record stream.

Fmax of ``pix_top`` alone in MHz at the 133 MHz target. Each line adds to
the one above, and a dash is a seed that was not routed to the end.

=============================================  ======  ======  ======
RTL                                            Seed 1  Seed 2  Seed 3
=============================================  ======  ======  ======
before (commit 2fddacd)                        101.7   131.3   121.8
reset tree, kernel copies, class lookup in     \-      \-      118.1
S0, row start, read enables, partial select,
``no_rw_check``
multipliers with their own registers           121.8   \-      \-
frame start registered at the controller       121.9   \-      \-
``idle`` registered                            \-      \-      \-
=============================================  ======  ======  ======

.. code-block:: text

   Info: Max frequency for clock 'clk': 121.85 MHz (FAIL at 133.00 MHz)
   Info:   clk-to-q  0.40  0.40 Source g_lane[0].u_lane.read_slot_TRELLIS_FF_Q.Q
   Info:      logic  0.18  4.31 Source close_now_LUT4_Z.F
   Info: 1.48 ns logic, 6.73 ns routing

The 133 MHz aim for ``pix_top`` alone is still not met on any routed seed.
The last routed run (seed 1 of the fourth line) ended in the close: the site
unit's ``rows_done`` through the row start, ``idle`` and ``close_now`` into an
enable of the site unit, 8.2 ns with 6.7 ns of routing. The same path limited
seed 1 of the line before it. Registering ``idle`` removes it from the close,
but that RTL was not routed to the end. Each seed took 35 to 45 minutes on a
loaded machine, router1 needed 790 s or more once the multipliers had their
own registers (257 to 299 s before), and the runs of seeds 2 and 3 were
stopped unfinished. The placement estimates of the last RTL were 102.1 MHz on
seed 1 and those of the line before 88.7, 120.6 and 83.2 MHz, which do not
rank the lines. The register mode of the multipliers is not simulated by any
testbench, and the full image was not placed and routed again.

The unit suite passes after every step, with seeds 1 to 3 for the last one.
Events move by one or two cycles: the cycle counts of the cases grow by 1 to 9
cycles, and ``back_to_back`` and ``back_to_back_max`` now peak at 30 words on
a stripe (29 before) against the 60 that the receiver holds. The top-level
testbench passes its 13 short cases with these files in the image of commit
2fddacd, whose top level does not connect the record stream yet.

Whole domain with the record stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the whole image the pix clock was limited by three paths of this domain
(``runs/pnr_record_path.rst``): the merger's key selection and flags, the
crop pixels from a tap's block RAM through the lane select into
``merge_queue`` (13.3 ns), and the stripe guard's output register through
lane 0's line start checks and back into the guard (12.6 ns). The last two
are now cut by the tap's pixel register and the lanes' input buffers. The
guard path crosses into the receiver, so only a run of the whole image shows
it.

``pix_top`` with the record unit, out of context at 133 MHz. These runs use
``--router router2``, because router1 had not converged on the last RTL
after 1,280 s (701 to 774 wires still overused), and those runs were stopped.

============================================  ======  ======  ======
RTL                                           Seed 1  Seed 2  Seed 3
============================================  ======  ======  ======
this round, lane reset in the ready logic     86.1    93.7    79.1
reset term taken out of the ready logic       92.1    87.6    99.2
(commit c059056)
partial registered at the LUT RAM, word       82.5    69.3    \-
arbiter and queue heads registered
merger in two stages, own read select per     107.8   108.7   85.9 
bank, ``merge_space`` and FIFO emptying off
the decision, OR trees
line 0 flag in the lane buffer, abort out     92.6    100.0   \-
of the merger's wait flags
============================================  ======  ======  ======

Seed 1 ended in lane 5's reset, which the lane still used as a term of its
ready logic. The release register of the reset chain was placed 58 columns
away, and 6.2 ns of the 11.6 ns path were that one route. The input buffer
is empty in reset, so the term is now gone. Seed 2 ended in the merger, from
its decision registers through the action bits into ``head_flags``, 10.7 ns
with 8.8 ns of routing, so inside the domain the merger's routes grow by
about 2.5 ns against the unit alone. Seed 3 ended in the site unit's
partial select, ``p2_left`` into ``p3_left``, 12.6 ns of which one route took
10.0 ns for 22 columns, which points at congestion around the site unit
rather than at its logic.

On the last line, seed 1 ends in lane 6's accumulator read, from
``read_select`` through the read address and the LUT RAM into ``read_data``
(10.9 ns, 9.7 ns of routing), and seed 2 in the record unit, from
``row_read`` through the row queue's LUT RAM, the frame compare of
``row_out`` and the arbiter into ``zero_row`` (11.4 ns, 9.1 ns of routing).
Seed 3 was not run. Every path of these runs spends 80 to 90% in routing, so
the domain needs placement help (the lanes, the site unit and the record unit
spread over the middle of the die) as much as fewer logic levels. The full
image was not placed and routed again with these files, so the guard path is
not yet confirmed there. The before line of this table (commit
791efcb) was not measured, because its router1 runs were the ones stopped.

The lines after commit c059056 answer the paths of that commit one by one:

* Accumulator read. The site unit's read now ends in the bank's ``stored``
  register (see Sums), so the LUT RAM read feeds a flip-flop directly, and
  the partial leaves the lane a cycle later. The site unit has a stage more
  (P0 to P6). In the first of these runs yosys had merged the bank select of
  all eight lanes into one register, which took a 12.9 ns route on seed 2.
  Each bank's own select copy now chooses the partial.
* Row and word arbiter (seed 2 of c059056). The frame numbers of the queued
  rows and results are compared per entry into registers, the queue heads
  are registered at their LUT RAMs, and the arbiter chooses from registered
  flags into a register of its own (see Words).
* Merger. The key selection and the compares take two register stages, and
  a step is taken only while ``merge_space`` is set, so the decision neither
  waits for nor feeds that register. The emptying of the lane FIFOs and the
  marking of queued rows and results after dropped frame starts come a cycle
  later from a register. The OR of the eight lanes' keys is written as a
  tree, because the loop had been kept as a chain of six levels.
* Lane input. The line 0 check of a word is made as it enters the lane's
  buffer, which takes an 11-bit compare off the ready logic (seed 2 of the
  third line, 9.2 ns from the buffer to the line role enables). The same
  path limited the pix clock of the whole image at commit c059056 on the two
  seeds that had finished routing when this was written (85.5 and 86.2 MHz
  against 100, 11.7 and 11.6 ns from lane 0's buffer count through the line
  0 check and the ready logic into the column and buffer enables, 9.7 ns of
  routing).

Seeds 1 and 3 of the third line ended in the record unit, from
``close_status_q`` through ``merge_abandon`` into the merger's wait flags
(9.3 ns with 7.6 ns of routing, and 11.6 ns). A frame that is given up leaves ``M_SITES`` in the next cycle, so
the wait flags no longer take ``merge_abandon``. Every routed path of these
runs spends 75 to 85% in routing.

The last line is the current RTL. Both of its seeds end in a lane, and both
paths start at the crop tap's ``flush`` register, which yosys merged with the
lane's own copy because both register ``flush_in``. The tap sits with the
record unit, so the lane's flush took a 5.2 to 5.8 ns route into the running
sum hand-over (seed 1, 10.8 ns) and the line start logic (seed 2, 10.0 ns).
The lane now keeps eight flush copies of its own (see Lanes). Seed 3 of the
last line and seed 3 of the record unit alone were not run, and ``pix_top``
does not reach 133 MHz on any seed. The spread between the third line and the
last one, which differ only in two small changes, is placement as much as
logic.

Paths of run X
~~~~~~~~~~~~~~

Run X, the first place and route of the image with the repair pass
(``runs/pnr_repair_first.rst``), failed the pix clock on seeds 3 and 4 with
these paths of the domain, each 85 to 95% routing:

======  ========  ===========================================================
Seed    Worst ns  Path and change
======  ========  ===========================================================
3       11.53     lane ``flush_in`` into ``hand_to``, 10.77 ns of routing.
                  One flush register fed the whole lane. Eight copies now.
3       10.84     lane ``take`` into ``run_sum``, 8 end points. One take
                  enabled all 69 sum bits of its group. One copy per adder.
3       10.31     lane ``table_q`` into ``kernel_we``. The bank bits of
                  ``table_q`` drove about 120 enables. ``bank_hit`` per bank.
4       10.93     record unit ``crop_read_pointer`` into ``follower_key``,
                  9.81 ns of routing, 4 end points. The binary slot pointer
                  was decoded, then selected across eight lanes. One-hot
                  pointers now.
======  ========  ===========================================================

Out of context at 133 MHz, on one placement, the lane went from 147.95 to
156.91 MHz (2,596 to 2,630 LUT4, 2,363 to 2,386 flip-flops) and the record
unit from 162.39 to 160.77 MHz. Latency, flush behaviour and table write
timing are unchanged. Two wide selects are left: the add-or-load choice of a
running sum (``run_hold`` and ``same_tag``) still reaches the 69 bits of its
group, and the record unit's key selection across the eight lanes still
takes one cycle. The whole image has not been placed and routed with these
changes.

Paths of run Z3
~~~~~~~~~~~~~~~

Run Z3 (``runs/pnr_repair_3.rst``) missed pix on two paths of this domain,
one each on seeds 3 and 4:

======  ========  ===========================================================
Seed    Worst ns  Path and change
======  ========  ===========================================================
3       11.65     the divider's ``busy`` through ``close_now`` into the
                  register in front of the token queue, seven LUT levels
                  and 10.00 ns of routing, ``close_now`` alone 3.98 ns to
                  its loads. ``busy`` is now a register of the divider, and
                  every field of each frame token kind is registered
                  without a choice, so ``close_now`` reaches two select
                  flip-flops (``close_chosen``, ``start_chosen``) and the
                  kind is chosen after them.
4       11.17     ``record_rst`` into the reset of the record unit's read
                  pointer of a far lane, 10.48 ns of routing. The read side
                  of each lane's crop FIFO now takes that lane's reset,
                  like its write side in the crop tap.
======  ========  ===========================================================

A token still enters the queue in the cycle after its push and with the same
fields. The read side of lane ``k`` leaves reset ``k + 2`` cycles after the
rest of the record unit, long before the first frame start can reach the
lane, and the record unit sees it empty until then. The unit suite passes on
every case with these changes. Run AA places and routes them with the whole
image (``runs/pnr_repair_4.rst``).

Paths of runs AA and AB
~~~~~~~~~~~~~~~~~~~~~~~

Runs AA and AB (``runs/pnr_repair_4.rst``) missed pix on paths that no run
before had shown. Each is cut at its cause, and the unit suite gives the
same token traces and crop streams on every case with seeds 1 to 4:

======  ========  ===========================================================
Run     Worst ns  Path and change
======  ========  ===========================================================
AA s1   10.56     a crop tap's write pointer through its free-space
                  subtraction into the write enable of the pixel block RAM
                  19 columns away. The room checks are now registered a
                  cycle ahead, for a cycle with and one without a write, and
                  the write of that cycle picks one (``room-proof``).
AA s2   11.26     ``frame_state`` through ``abort_now``, which the packer had
                  put with the control chain's stage 0 at lane 0, back into
                  the frame controller. Stage 0 now takes the start and the
                  flush through LUTs of its own.
AA s3   11.79     ``merge_frame`` and ``ended``, placed with the record
                  side's frame compares, into the merger's step registers at
                  the other edge of the device. The step stage has copies of
                  its own (``step-proof``).
AB s4   10.25     ``out_lane`` selecting the 72 pixel bits of one of eight
                  crop taps into the merger queue. Each tap now holds its
                  output register at zero unless the record unit selects its
                  lane a cycle ahead, and the record unit ORs the eight
                  lanes.
======  ========  ===========================================================

The copies and the chain entry take their inputs through instantiated LUT4s
in synthesis only, because yosys merges registers with equal inputs.

Size by module
~~~~~~~~~~~~~~

We synthesize ``pix_top`` with ``read_slang --keep-hierarchy`` and
``synth_ecp5 -nowidelut -noflatten`` and read ``stat`` per module. The
figures without flattening are close to the flattened totals (20,910 LUT4,
3,890 CCU2C and 25,225 flip-flops before, 22,226, 3,905 and 26,574 after). A
lane and a crop tap are given once, and the eight copies differ by a few
cells. The table was not made again for the second timing pass, which
brought the flattened totals from 22,158 LUT4, 3,922 CCU2C and 26,574
flip-flops (commit c059056) to 22,777, 3,962 and 26,902. Synthesized
alone, the record unit went from 4,504 LUT4 and 2,847 flip-flops to 5,083
and 3,210, most of it the selection of the third key, the head registers and
the per-entry frame flags.

==================  ================  ============  ================  ========
Module              LUT4              CCU2C         Flip-flops        LUT RAM
==================  ================  ============  ================  ========
lane (each of 8)    1,694 to 1,722    390           2,359 to 2,414    84
crop tap (each)     167               20            152 to 224        0
site unit           1,454 to 1,451    177           1,128             0
drift divider       397               125           425               0
record unit         3,175 to 4,226    174 to 190    2,330 to 2,651    45 to 53
record histogram    324               24            196               0
``pix_top`` own     767 to 775        118 to 143    1,268             0
total               20,979 to 22,294  3,886 to      25,430 to 26,767  717 to
                                      3,928                           725
==================  ================  ============  ================  ========

The table is from the earlier rounds. At commit a604bff, in the whole image
synthesized without flattening (``size.rst``, Class cache in LUT RAM), the
eight lanes take 8,329 LUT4, 3,109 CCU2C, 18,763 flip-flops and 744 LUT RAM
cells together, after the class cache moved into LUT RAM. The eight crop
taps take 1,336 LUT4, 160 CCU2C and 1,792 flip-flops, the site unit 1,317
LUT4, 348 CCU2C and 1,634 flip-flops with the drift divider inside it, the
divider alone 538 LUT4, 171 CCU2C and 517 flip-flops (two subtractors since
commit 57532c7), and the record unit 5,129 LUT4, 311 CCU2C, 3,005 flip-flops
and 87 LUT RAM cells. The paragraph below describes the table's round.

The eight lanes hold 65% of the LUT4 and 74% of the flip-flops. In a lane,
the largest groups of flip-flops by source line are the accumulator requests
of stage 5 (904: entry, value and the stored sum for four banks), the twelve
products of stage 3 (228, the two stages before them sit in the
multipliers), the running sums (276) and the pipeline copies of the roles and
flags. The carry cells are the running sums and the accumulator adders (312
of 390). The record unit keeps the keys of four entries of every lane in
flip-flops (736) and its input registers (294). The changes of this round
cost the record unit 1,051 LUT4 and 321 flip-flops (the loss count, the marks
of dropped frames, the emptying of the lane FIFOs, the fourth queue entry and
the second output stage), each crop tap 72 flip-flops for its pixel register
and each lane 28 LUT4 and 55 flip-flops for its input buffer.

We found nothing that the function does not need and that can go without
cost elsewhere:

* No ``keep`` attribute is left in the domain, and the copies that exist
  (per bank operands, kernel write registers, the table and geometry chains,
  the lane's flush and take copies) are there for placement and are
  described above.
* The counters fit their ranges (line counts 11 bit, column index 8 bit,
  frame tags 2 bit).
* The lanes' accumulators (84 LUT RAM cells a lane) would need 96 block RAMs
  in the 512 x 36 shape, and the image leaves 52 of the 208 free.
* The ``value`` copy of stage 5 (69 flip-flops a bank, 2,208 in all) could go
  if the sum were formed in the cycle of the read, which is the split that
  brought the lane to 133 MHz. It was not changed.

Testbench
~~~~~~~~~

``make -C tb/unit/pix`` builds ``tb_pix.cpp`` with Verilator and runs each
case that ``gen_cases.py`` writes to ``build/pix/cases/``. The expected sums,
occupancy, drift and histogram come from ``model/fyne_model/detector.py``. The
testbench feeds the eight stripes directly with random gaps, loads the tables
through the register port and checks:

* So, Sx and Sy of every site of a closed frame, in row and column order,
* every token, in order, with its frame number, row bits and status,
* drift and every histogram bin of each frame,
* every register response and its error flag.

``tb_divider.cpp`` checks the drift divider alone against exact 128-bit
arithmetic on 3,488 sums: every combination of eight totals (1 to
``2^39 - 1``) and eleven sums (up to the 41-bit limits), 396 ties where
``256 S + floor(So / 2)`` is a multiple of ``So`` for both signs, and 3,000
random sums. It passes. It also showed that sums beyond the 41-bit range give
wrong results, as they must.

A row of an aborted frame may or may not have been sent, so only the rows
that the model completes before the cut are allowed, and they must match.
Where the crossing is held across frames, a frame may lose its start token,
and then its rows, or its later rows. Its end token must then carry
``ABORTED``, and every frame must still send its end token in order. The
start tokens then lag behind the site unit, so these cases take a frame's
sites to be those between the result of the frame before and its own.

The link-rate cases deliver the words as the sensor link does, a line of 162
words every 172 cycles and 172 cycles between frames, whether or not the lane
takes them. The words waiting on a stripe stand for the receiver's buffers,
and the testbench fails when more than 60 wait. A cut sends the rest of the
line as zeros with a bad end, as the receiver's pix guard does. The result of
a frame without a histogram (an aborted one) may follow the result before at
once, and the testbench then checks that the export bank still holds the
earlier histogram. ``back_to_back`` and ``back_to_back_max`` peak at 29 words
on a stripe. With the frame start still waiting for the divider, both fail
at frame 1 line 0 with 61 words waiting on stripes 6 and 7. ``close_overlap``
runs with no limit, because its frames have no gap and line 0 waits for the
site unit there.

====================  =====================================================  ======
Case                  Content                                                Result
====================  =====================================================  ======
``origin_zero``       ``x0 = y0 = 0``, 4 rows, 2 frames                      pass
``origin_max``        ``x0 = y0 = 76``, 5 rows                               pass
``origin_mixed``      ``x0 = 37``, ``y0 = 5``, 8 rows, no gaps, 3 frames     pass
``extremes``          weights 63, -32, 31, pixels and offsets 0 and 4095     pass
``stalls``            45% of cycles without a word on each stripe            pass
``skew``              stripe 7 at a third of the rate, the other lanes wait  pass
                      for their row slots
``aborts``            bad line, restart at line 70, link lost at line 45,    pass
                      rx reset at line 90 after a bad line, recoveries
``tables``            refused writes, grant held behind ``lists_done``, an   pass
                      open frame, new tables and geometry, close
``token_full``        crossing refuses tokens for 20,000 cycles              pass
``pix_reset``         pix reset at line 40, read in the first cycle after    pass
                      it, grant held while ``old_lists_due`` is set
``back_to_back``      six frames at link rate, ``y0 = 0``, 8 rows, 100       pass
                      lines, frame 2 cut by an rx reset 20 words into line
                      0 while frame 1 divides, a bad line in frame 4
``back_to_back_max``  the same with ``x0 = y0 = 76``, 4 rows, 128 lines      pass
``close_overlap``     link rate without a frame gap, ``y0 = 0``, 5 rows, so  pass
                      every frame starts while the one before is closing
                      and line 0 waits for slot 0, frame 2 cut as above
``full_size``         one 1280-line frame, ``x0 = y0 = 76``, 100 rows        pass
``band_origin_zero``  ``y0 = 0``, bands with ``b`` = 0 and 20 between        pass
                      frames with head frame numbers 0x7FF and 0x000
``band_origin_max``   the same at ``x0 = y0 = 76``, ``b`` = 20 then 0        pass
``band_edges``        ``b`` = 96 with 8 rows (rows 96 to 99, BAD_BAND),      pass
                      ``b`` = 110, 59 and 10 lines, ``b`` = 99 with 1 row,
                      a bad line in a band of the wrong length (POISONED)
``band_tables``       a band of the wrong length that starts with the        pass
                      tables open (TABLES_OPEN), a band after the close
``band_aborts``       bands cut by a restart (the next band's line 0), a     pass
                      lost clock and an rx reset after a bad line
``band_pix_reset``    pix reset at line 40 of a band, a band after it        pass
``pix_reset_busy``    pix reset 60 words into line 45 with every stripe      pass
                      busy, the next frame's line 0 offered in the first
                      cycle after it, no stripe taking a word in reset
``band_link``         frames and bands at link rate, one cut in its line 0,  pass
                      ``b`` = 95 with 5 rows
``band_overlap``      no frame gap, so a band's line 0 waits for slot 0      pass
``token_backlog``     frames of one row, the crossing held for 9,000 cycles  pass
                      after every OK end token, as by the column phase,
                      with a band of no row and a band of one row
``token_plan_reset``  crossing held over three frames, then a plan reset,    pass
                      after which the owed ends enter the crossing
``grant_plan_reset``  a plan reset grants a closed frame whose list was not  pass
                      counted, and an end token held through a plan reset
                      holds the grant until its list is counted
====================  =====================================================  ======

``full_size`` runs with ``make -C tb/unit/pix full`` and is not part of the
default target. The corrected pixels are negative in every case, because the
offsets reach 1,200 (4,095 in ``extremes``) and most pixels are below 900.
The eight values of ``x0`` cover every residue modulo 4, so every window start
offset in the last 15 columns of a stripe that the grid allows is seen.

The checks were seen to fail on wrong expectations (a site sum, a row token and
a histogram count altered by one) and on two planted RTL faults: a straddle
limit one column late, caught by ``origin_mixed``, and the histogram write
forwarding removed, caught by every case. All cases also pass with the gap
patterns of seeds 2 and 3 (``make -C tb/unit/pix SEED=2``).

The band cases take their expected sums from ``detector.band_sums`` with the
band's own pixels and check every row token, site sum and end token at the
absolute row. Their frames ran cycle for cycle as before the bands were
added, with the same stalls and peaks. Each of these planted faults was seen
to fail:

==============================================  ===============================
Fault                                           Failing case
==============================================  ===============================
no line 0 wait for slot 0 in a band             ``band_overlap`` (row 4 of the
                                                frame before overwritten)
threshold base of the band not loaded           ``band_origin_zero`` (drift)
``b + Rb`` of 100 taken as BAD_BAND             ``band_edges``
row limit ``101 - b``                           ``band_edges`` (lanes wait for
                                                a slot that is never read)
class slot taken from the absolute row          ``band_aborts``, ``band_link``
TK_FRAME_END without ``n``                      ``band_origin_zero``
==============================================  ===============================

Not covered
~~~~~~~~~~~

* A frame that passes its last line while the frame before is still closing,
  which needs a frame shorter than 16 lines.
* A third result while one waits for the divider, where a frame start is held.
* The four-state start-up and the synthesized netlist, which belong to the
  top-level runs.
* A close write directly after an ``X0`` or ``Y0`` write, where the lane's
  copies arrive in the very cycle of their first use. The timing of that case
  is derived under Tables, not simulated.
* A second frame start while a band's last crop lines wait (see Bands,
  Limits).
* A band of more than 100 rows, which would take more than 1,204 lines.
