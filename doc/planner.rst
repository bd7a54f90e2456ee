Planner
=======

The planner is the plan domain at 90 MHz. It takes the occupancy rows of a
frame from the pix to plan crossing, fills the target row by row as the rows
arrive, compacts the target columns once the frame has ended, and queues the
list for the move link transmitter. A band gets the repair plan instead
(section Bands), on the same engines, grid, merge and queue. Eight row
assignment engines do the matching. A scheduler keeps the need vector and
hands out the jobs, a merge puts the sweeps into the queue in list order,
and the queue carries committed lists to the tx domain. The RTL is in
``rtl/plan/``:

=====================  ======================================================
File                   Content
=====================  ======================================================
``plan_top.sv``        register port, engines, descriptor FIFO
``assign_engine.sv``   one matching engine (instantiated eight times)
``plan_sched.sv``      frame tokens, need vector, row and column jobs, grid
``plan_merge.sv``      sweeps into the queue, commit or rewind, list records
``move_queue.sv``      dual-clock commit-or-discard queue of move words
``move_queue_ram.sv``  the queue's 23 block RAMs
=====================  ======================================================

Ports
-----

=====================================  =====  =================================
Port                                   Clock  Use
=====================================  =====  =================================
``tok_valid``, ``tok_ready``, ``tok``  plan   tokens from the pix to plan
                                              crossing
``up_reset``                           plan   pix side of that crossing in
                                              reset
``desc_valid``, ``desc_ready``,        tx     one descriptor per list, in
``desc``                                      frame order
``word_valid``, ``word_ready``,        tx     exactly ``desc.count`` move words
``word``                                      after each descriptor
``plan_reset_tx``                      tx     plan reset, for the transmitter
                                              to drop its list
``lists_done``                         plan   lists committed or discarded
                                              for tokens taken since the
                                              crossing last restarted, wraps
``old_lists_due``                      plan   lists still to end for tokens
                                              taken before ``up_reset``
``rec_valid``, ``rec_ready``,          plan   every list for the record, as
``rec_entry``                                 ``list_record_t`` entries
``reg_valid``, ``reg_req``,            plan   register port, one answer per
``rsp_valid``, ``rsp``                        request in the second cycle
=====================================  =====  =================================

Frames
------

A frame opens with ``TK_FRAME_START``, which latches the target registers.
Rows are taken only for the open frame and only in order from row 0 (from
``b`` for a band). Every accepted row is written raw into the grid memory
(100 rows of 100 bits, three block RAMs) and, if the frame is planned,
becomes a row job. ``TK_FRAME_END``
starts the column phase. When the last column job has been handed out, an end
entry follows the jobs into the sweep sequence, so the merge commits the list
after its last sweep.

The crossing's read data comes straight out of LUT RAM, so the scheduler
takes every token through two registers. The raw token register
(``raw_token``) has no logic in front of it and is loaded whenever it is
empty. A cycle later the kind is decoded and the frame, row and status are
compared with the open frame on the way into the token register. That
register is loaded only while it is empty, so no token is taken in the cycle
of the load, and the frame and next row hold until the token is taken. The
compares therefore stay valid. ``tok_ready`` is a flip-flop that is high
only while the raw register is empty, so the scheduler still takes at most
one token every second cycle, and a token reaches the control one plan cycle
later than with a single register. Both registers count as part of the
crossing, which with them holds one token more than before, and
``up_reset`` and the plan reset empty both. The scheduler registers
``up_reset`` once before its token and control logic use it, so it acts a
cycle after the crossing holds. The crossing pops nothing while it holds.

A frame is planned when it started with the tables closed and its target is
legal. Otherwise its rows are counted and dropped, and it ends with a header
and trailer only.

The start state shifts ``H`` into the need vector for the ``W`` target
columns and 0 for the rest, one column a cycle over 60 cycles. Every state
that writes the vector shifts it by one, so an entry has a single enable and
no data select, and the chosen columns are shifted the same way. This
replaced a parallel load through a 60-bit column mask and saved about 460
LUT4 and 150 carry cells in the scheduler, which pay for the repair plan.
The first row comes at least 15 lines after the start, so the 60 cycles
cost nothing.

Row phase
---------

The need vector holds one 6-bit need per target column. The scheduler works
on one row at a time, in 224 cycles when no engine is busy:

* Count the atoms ``K`` of the row.
* Scan the need vector once for the needy columns ``M`` and for the number of
  columns at the greatest need.
* Scan it again to choose the destination columns and decrement their needs.
  For ``K >= M`` every needy column is chosen. For ``K < M`` the columns of
  greatest need are taken in ascending order, then those one below it.
  A column is chosen by its rank among the columns at its own need, and the
  flags of the next head of the vector are registered a cycle ahead, so the
  choice and the decrement start from flip-flops and no counter closes a
  loop through the choice.
* Load the atoms and the chosen columns into a free engine, one position a
  cycle.

In a frame the second scan relies on the needs of the target columns never
differing by more than one. They all start at ``H``. A ``K >= M`` row
decrements every needy column, and a ``K < M`` row takes the columns of
greatest need first, so the spread stays at most one, and a row that reaches
``need_max - 1`` has more atoms than columns at ``need_max``, which makes
``need_max - 1`` nonzero. The need vector of the next row is known as soon as
the second scan ends, so row jobs overlap freely across the engines.

A row without atoms or without needy columns makes no job. Its raw row stays
in the grid.

A spare row of a band starts from needs that differ by up to eight, so its
first scan also counts the needy columns at each need level, in a 16-entry
LUT RAM. The levels are then read from 8 down, each cleared as it is read,
and the cut level is the first at which the columns at and above it reach
``K``. The second scan takes every column above the cut level and, by rank,
the first columns at it. The same two head flags and rank counters serve
both cases, so a frame's choice is made exactly as before. The level scan
adds 9 cycles to a spare row.

Bands
-----

A start token with status bit 1 opens a band, with ``b`` in its row field.
The band's rows are taken in order from ``b`` and only written into the
grid. The end token carries ``n``, the rows recorded. The band is planned
when its pix status is OK, the tables were closed, the target is legal, row
``r0`` has arrived and ``b + n >= r0 + H``. Rows come in order from ``b``,
so row ``r0`` arrives only when ``b <= r0``. A band that fails the last two
checks ends BAD_BAND.

Nothing of the repair plan is done while the rows arrive, so a band's rows
cost the scheduler no more than a frame that is not planned. Once the end
token is taken the scheduler runs these phases, each after the last:

==============  ==============================================================
Phase           Work
==============  ==============================================================
count up        read the upper spare rows from ``r0 - 1`` down, count
                ``Ru`` and subtract their atoms from the upper excess
count down      the same for the lower spare rows from ``r0 + H`` up
sums            pass over the target columns, add the upper and lower needs
                of the row limit to the two excesses, then walk both
                excesses toward zero to count ``X``
needs up        pass over the target columns with the atom limit applied,
                shift the upper needs into the need vector
plan up         plan the upper spare rows, nearest first, and push their
                jobs in ascending row order
needs down      the same pass, shifting in the lower needs
plan down       plan the lower spare rows, nearest first
columns         wait until every row sweep is in the grid, then load every
                target column into the engines as for a frame
==============  ==============================================================

A spare row is read through the merge's grid port and shifted into the
atom register one column a cycle, through the column select of the column
phase, in 103 cycles. It then goes through the row phase like a frame's row.
The merge writes a row back only when ``grid_own`` shows that the grid
output holds its own row again, and the scheduler never waits for the merge
while it holds the port, so the two cannot lock each other.

A pass reads the target rows of one target column at a time, also through
the column select, and counts the column's holes into the needs of the two
sides one at a time. An upper hole raises the upper need while it is below
``Ru`` and is kept as an upper excess otherwise. A lower hole raises the
lower need while it is below ``Rd``, and else the upper need while that is
below ``Ru``. The upper excess then moves to the lower need while it is
below ``Rd``. This is the row limit of the specification, counted with
equality checks and 4-bit counters instead of magnitude compares. In the two
needs passes the atom limit then hands needs from the giving side to the
other one at a time, while ``X`` and the giver's need are nonzero and the
taker's need is below its row count.

``X = min(Su - Au, Ad - Sd)`` is found by walking the two excesses, which
start at ``-Au`` and ``-Ad`` and gain every need of the sums pass, toward
zero together, one a cycle. The walk stops when either reaches zero. The
needs passes replay the whole computation, so the lower needs are never
stored, and the second pass starts again from the saved ``X``.

The upper side is planned nearest first, but its sweeps are listed in
ascending row order. Its jobs are held in their engines, which stay done
until the merge grants them, and their engines and rows are kept in an
8-entry LUT RAM. When the side is planned the jobs are pushed in reverse.
An upper side has at most eight rows, so it never needs more engines than
there are.

The column phase loads every target column, with the rows outside the band
masked. A column without a hole at the band's end gives no
move, because pairing each target row with its own atom costs nothing and is
the only such pairing. Its holes are zero too. The list is therefore the one
the specification gives, and the planner needs no per-column hole flag.

Every list of a band carries the band mark and ``b`` in its header
(``movelink.rst``). The scheduler puts them into the end entry's axis and
line fields. A list whose start the planner did not see (an end token with
no open frame or of another frame) carries neither, like a frame's.

Assignment engine
-----------------

An engine takes two ascending lists of positions, the source list (atoms) and
the destination list (needy columns or target rows), and loads them in 100
cycles. The longer list is the band's long list ``L``. The distance is
symmetric, so the engine never swaps the data, only the addresses, and a pair
is always a source and a destination.

The band is filled one cell a cycle, pass ``j`` after pass ``j - 1``, with
offset ``i - j`` from 0 to ``n - m``. The band width and the last offset and
pass are registered one cycle after the list counts, before the fill starts.
The index into the long list is kept in its own register beside ``pass`` and
``offset``, so the list RAM address needs no adder. The cost of the previous
pass sits in a small RAM at the same offset.

=====  ==========================================================
Stage  Work
=====  ==========================================================
0      list and previous cost addresses
1      distance ``|L[i] - S[j]|`` and previous cost (0 in pass 1)
2      take cost ``f(i-1, j-1) + distance``
3      compare with the running skip cost, select, decision bit
4      cost and decision written
=====  ==========================================================

Only stage 3 feeds itself: a 14-bit compare and a select. At offset 0 the cell
takes, and otherwise it takes only when strictly cheaper, which is the tie
rule. A pass shorter than five cells is padded to five, so that stage 4 has
written a cost before the next pass reads it. Padding costs at most 240
cycles, for narrow bands only.

The decision bits go into one block RAM at ``(j - 1)(n - m + 1) + i - j``.
The traceback starts at ``(n, m)`` and takes three cycles a step, because the
next address depends on the bit just read and the block RAM output is
registered first. A take steps back one pass and a
skip one offset. Each take whose source and destination differ is stored in a
128-entry move buffer: moves toward higher indices from the bottom up, and
moves toward lower indices from the top down. The traceback runs from the
highest source downward, so reading the buffer upward gives exactly the sweep
order, and the sweep end mark is the last word read.

Column phase
------------

After the frame end token the scheduler waits until every row sweep has
passed the merge, because the merge writes each moved row back into the grid.
For each target column in ascending order it then reads the grid row by row
and loads the column's bit and the target row mask into a free engine. Rows
at or beyond the last row received, and for a band the rows before ``b``,
load as empty. The engine compares the counts and picks the long list
itself, so the ``K_c < H`` case needs no special path. The scheduler counts the atoms of the column and
adds ``H - K_c`` to the holes when positive.

The grid is read again only by the next frame's rows, which the scheduler
takes after the last column load, so one grid serves back-to-back frames.

Merge
-----

The scheduler writes every job and every end of list into a 16-entry sweep
sequence. The merge takes the entries in order, waits for the engine of a job
and lets it emit. Sweeps therefore leave in row order, then column order,
whichever engine finishes first. The outputs of the granted engine are
selected and registered before they reach the queue control. For a row sweep
the merge collects the sources and destinations and writes
``(row & ~sources) | destinations`` back into the grid.

Each move becomes a ``move_word`` in the queue. At an end entry the merge
commits the list or rewinds it, pushes the descriptor and queues a record
entry. The descriptor carries the band mark and ``b``, and the record's
header word is made by ``list_header`` as the transmitter makes it.

Move queue
----------

The queue holds 16,384 words. Only move words are stored, so the two type
bits and the seven zero bits are constant and 23 block RAMs of 16,384 x 1
hold the rest. The plan side keeps a tail and a commit point. A commit makes
the tail visible to the tx side through a gray-coded pointer, and a rewind
returns the tail to the commit point. The tx side reads only up to the commit
point and returns its read pointer in gray code.

The record stream is read back through the plan side port in the cycles when
the merge is not writing. A list stays in the queue until both the
transmitter and the readback are past it, so the readback never sees a word
overwritten. The readback's hold on the queue is registered. While it is set
it only moves forward, so a cycle-old hold is the safer one.

Each list goes out on the record port as these entries, one a cycle while
the mem side takes them and the queue port is free:

==============  =========================================================
Kind            Word
==============  =========================================================
``LR_TARGET``   the target latched at the list's frame start: [6:0]
                ``r0``, [14:8] ``c0``, [21:16] ``H``, [29:24] ``W``, the
                low bits of the four registers, also for BAD_TARGET lists
``LR_WORD``     header, moves and trailer 0, as on the link
``LR_LAST``     trailer 1, with the CRC-16 of the link
==============  =========================================================

The scheduler puts the latched target into every end entry of the sweep
sequence, because the next frame can start before the merge reaches the end
of the list. A list whose frame start was not seen (an end token without a
start, or the rest of a frame after a plan reset) carries the target
registers as they were at the last start or the plan reset.

The entries leave through an eight-entry FIFO, and ``rec_entry`` is its
head. Every entry reserves its place when it is started, a queue word at its
grant, so the two reads in flight always find room and the readback simply
stops while ``rec_ready`` is low. A mem side that is slow or stops taking
entries holds the planner back in two ways:

* The list being read back keeps its words in the queue. New lists fill the
  rest, and a list that finds the queue full is sent as OVERRUN, as it would
  be with a stalled controller.
* The record queue holds four lists besides the one being read back. When it
  is full the merge waits at the end of the next list, then the scheduler,
  and the rows wait in the pix to plan crossing.

The mem side holds ``rec_ready`` high while it is in reset, so a mem reset
never holds the planner.

On the tx side the block RAMs are read every cycle, and the words pass
through a three-entry skid buffer and then two output registers. The skid
sees a ready that is a flip-flop, so ``word_ready`` reaches only the output
registers. ``word_ready`` is itself a flip-flop in the transmitter, so no
logic lies on the long route between the queue's RAMs and the framer. A
read is started from a registered count of unread committed words. The count
is two cycles old, so the reads of the last two cycles are taken off it, and
because the commit point only moves forward outside a flush, it never
promises a word that is not there. A read is started only while the skid has
room for it and for the reads still in the RAM pipeline.

The RAMs are instantiated in ``move_queue_ram`` with the output register of
port B, because Yosys maps no ECP5 block RAM with its output register and
the array alone has a clock-to-output time of 4.26 ns. Each group of six
RAMs has its own copy of the read address. A copy follows the read pointer
one cycle behind, counting from its own value with a registered enable, so
the copies can sit by their RAMs and synthesis keeps them apart. Each RAM
then takes the address through two registers of its own and returns its bit
through one more (a 6.7 ns route from the copy to one RAM on seed 1 of run I,
and 5.4 ns from a RAM to the skid on seed 2 of the release run). The RAMs
are placed by ``BEL`` attributes on the top block RAM row next to the move
link pins, so a group of six spans about 12 columns (``movelink.rst``,
Timing). A word therefore reaches the skid six cycles after its read is
started, and the
three words that the skid and the reads in flight may hold still give half
a word a cycle, twice what the link takes. The RTL model of the RAMs, used in every
simulation, has the same cycles from address to data. A simulation of the synthesized
netlist needs a ``DP16KD`` model that honours ``REGMODE_B``.

Descriptors cross in a 32-entry ``async_fifo`` and leave it through two
registers, so the FIFO's read pointer sees a ready that is a flip-flop and the
transmitter's ``desc_ready`` reaches only those registers. The first of them
loads the FIFO's read data whenever it is empty, with no selection in front
of it, because the FIFO's LUT RAM sits with its write side in the plan
domain and its read is a long route from the tx side. A descriptor then
takes two tx cycles to ``desc``, and one leaves at most every second cycle,
far more than one list a frame. Both registers are
emptied while either side is in reset, as the FIFO is. The tx side reads a
descriptor and then exactly ``count`` words. The plan reset as the FIFO's
read side sees it (``plan_reset_tx``) also goes to the transmitter, which
drops its descriptor and word with it.

Status
------

A list takes the first status that applies:

========  ============  ==================================================
Priority  Status        Condition
========  ============  ==================================================
1         ABORTED       end token ABORTED, ``up_reset`` during the frame, tx
                        side in reset during the frame, a row out of order,
                        a frame start or end without its partner, or
                        uncommitted words lost to a queue flush
2         POISONED      end token status
3         TABLES_OPEN   frame start flag
4         BAD_BAND      end token BAD_BAND
5         BAD_TARGET    latched target not a legal rectangle
6         BAD_BAND      a band whose rows miss a target row
7         OVERRUN       a word found the queue full
8         OK
========  ============  ==================================================

Only an OK list carries moves and holes. Every other list has a count and
holes of 0, as in the reference model.

Registers
---------

Offsets inside the plan domain:

========  ==============  =====  ===============================================
Offset    Name            Type   Content
========  ==============  =====  ===============================================
0x00000   TARGET_ROW0     RW     ``r0``, 32 bits as written, 20 at configuration
0x00001   TARGET_COL0     RW     ``c0``, 20 at configuration
0x00002   TARGET_ROWS     RW     ``H``, 60 at configuration
0x00003   TARGET_COLS     RW     ``W``, 60 at configuration
0x00010   LISTS           RO     lists committed or discarded since plan reset
0x00011   LAST_LIST       RO     [15:0] frame, [19:16] status
0x00012   LAST_COUNTS     RO     [12:0] moves, [27:16] holes
0x00013   OVERRUNS        RO     lists sent as OVERRUN
0x00014   PLAN_CYCLES     RO     cycles from frame end token to commit, last
                                 OK list
========  ==============  =====  ===============================================

The request is registered on arrival, because the register bus crossing sits
by the bridge, across the die, and is answered in the second cycle. A write
takes effect with the answer. A write to a read-only register or to an
unknown offset is answered with an error. The target registers are
tables and keep their values over a plan reset. Legality is checked on the
full 32-bit values when a frame starts.

Cycle budget
------------

The specification allows 1 ms, 90,000 cycles, from the frame end token to the
commit. We size the worst frame as follows:

========================================================  =========
Step                                                      Cycles
========================================================  =========
Engine job: load 100, band 2,550, padding and drain,      3,000
traceback 300, emission 60
Scheduler, one row                                        224
Last row, scheduler and engine                            3,224
Column jobs, 8 rounds of one job and one load (103)       24,800
Column sweeps out of the merge, 3,600 moves               3,600
Tail after the last row                                   31,600
========================================================  =========

The tail is 0.35 ms, so the 1 ms budget is met almost three times over.

Rows arrive every 1,857 cycles (12 lines). The row phase takes a row every
224 cycles in the scheduler and every 3,000 / 8 = 375 cycles in the engines,
so it keeps pace with the readout, and the last row is planned about 3,200
cycles after it arrives, even with y0 = 76.

With frames back to back the column phase of frame N blocks the rows of
frame N+1. Its first row comes 15 lines (2,322 cycles) after the frame start,
so at most (31,600 - 2,322) / 1,857 + 1 = 17 rows and the start token wait in
the crossing, which holds 32 tokens. They drain at a net rate of at least one
row per 470 cycles, in about 8,000 cycles. While they wait, ``tok_ready`` is
low for the whole column phase.

Bands
~~~~~

A repair list must be queued within 1 ms of the band's last pixel, and the
end token follows that pixel within a few cycles. We bound the repair plan
of a 60x60 target from its end token, with 8 spare rows on each side:

=========================================================  =========
Step                                                       Cycles
=========================================================  =========
Count 16 spare rows, 105 each                              1,680
Sums pass, 60 columns of H + 4 read, 8 spill and 3 steps   4,500
Walk to ``X``, at most the 480 needs of a side             480
Needs pass for the upper side, 8 more handover steps       5,040
Plan 8 upper rows, 337 each                                2,696
Needs pass for the lower side                              5,040
Plan 8 lower rows                                          2,696
Last lower job and its sweep                               3,060
Column phase as for a frame                                28,400
Repair plan                                                53,592
=========================================================  =========

The bound is 0.60 ms. The upper jobs run in the engines during the lower
needs pass, so the lower rows find their engines free. The longest plan we
measured is 41,568 cycles (0.46 ms) from the end token to the commit, a band
of all 100 rows with a 60x60 target at 95 % fill and every other row full.
Its phases took:

==============================  ======
Phase                           Cycles
==============================  ======
Count both sides                1,685
Sums pass and walk to ``X``     4,021
Needs pass, upper side          4,080
Plan the upper side             2,221
Needs pass, lower side          4,080
Plan the lower side             2,376
Columns, up to the end entry    20,439
==============================  ======

The spare rows take 6,282 cycles in all and the three passes 12,181. The
merge commits the list about 2,700 cycles after the end entry.

A frame that follows a band back to back waits in the crossing until the
scheduler has pushed the band's end entry. Its start token comes with the
band's end, its first row 15 lines (2,322 cycles) later at y0 = 0, and a row
every 1,857 cycles after that. Within the bound above, at most
(53,592 - 2,322) / 1,857 + 1 = 28 rows and the start token wait, 29 of the 32
tokens of the crossing (the ``async_fifo`` of ``fyne_top`` with
``DEPTH_LOG2 = 5``). At the 41,568 cycles measured it is 22 rows and the
start, and the testbench saw at most 20 tokens. The rows then drain at a net rate of at least one
row per 470 cycles.

A band shorter than the tail of the frame before it waits behind that tail
instead. Such a band has at most 16 rows (196 lines, 30,340 cycles), so its
start, rows and end token and the next frame's start are 19 tokens. Its
rows take a few cycles each, and its repair plan is much shorter than the
bound, because its target has at most 16 rows.

The queue holds two of the largest lists (7,204 words each). A list that
finds the queue full is rewound and sent as OVERRUN, and planning goes on. The
descriptor FIFO holds 32 lists, which is about 70 ms of a stalled controller.
Beyond that the merge waits, then the scheduler, and the rows wait in the
crossing.

Resets
------

A plan reset empties the engines, the sweep sequence, the queue on both sides
and the descriptor FIFO, and the transmitter drops the list it holds. Committed
lists not yet sent are therefore lost, and a list on the link ends without its
trailer 1. Rows of the frame in progress are dropped until the
next frame start, and its end token gives an ABORTED list. A record list being
read back is cut without its trailer, and the entries waiting in the record
FIFO are dropped.

A tx reset holds the plan side of the queue until the tx side has shown that
its pointers are back at zero and the readback is finished. Words of a list
not yet committed are lost, so that list is sent as ABORTED, as is the frame
open at the scheduler.

A frame that starts while the plan domain still sees the tx side in reset is
ABORTED as well.

``up_reset`` ends the open frame with an ABORTED list, because its end token
will never come. The scheduler may be busy with one of the frame's rows then,
so the frame is marked and ended once the scheduler is back at the token
state, before it takes another token.

The pix side's table grant compares ``lists_done`` with the end tokens that it
has sent since the crossing last restarted. A plan reset clears the count. At
``up_reset`` the lists then owed, for end tokens already taken and for the
open frame, are kept as old. Lists end in the order in which they are owed,
so the first old ones to end are not counted, and ``old_lists_due`` is set
until the last of them has ended. At most 16 list ends wait in the sequence
FIFO, with one more in the merge and one in the scheduler, so five bits
count them.

The plan reset passes a chain of ten registers in ``plan_top``, all set at
once by the reset and released one a cycle. The eight engines leave reset in
the first eight cycles after the release, the merge in the ninth and the
scheduler in the tenth. Each gets a register of its own that can be placed
beside it, and no unit leaves reset after a unit that sends it requests.

* The register port, the time counter, the move queue and the descriptor FIFO
  take the incoming reset itself. A request in the first cycle after the reset
  is answered, and LISTS reads 0 until the merge is released.
* ``tok_ready`` stays low until the scheduler is released, and rises at the
  eleventh clock edge after the reset ends.

Resources and timing
--------------------

Each unit is synthesized with ``synth_ecp5 -nowidelut`` and placed and routed
out of context with ``make -C tb/unit/plan timing`` (``PNR_SEED`` selects the
placer seed, 1 by default). The plan clock is timed at 120 MHz, a third above
90 MHz, and the tx side of the queue at 200 MHz, a third above 150 MHz.

==============  =====  =====  ========  =====  ===  ===========  ===========
Unit            LUT4   CCU2C  LUT RAM   FF     EBR  clk (MHz)    tx_clk (MHz)
==============  =====  =====  ========  =====  ===  ===========  ===========
assign_engine   398    136    32        398    3    175.8
plan_top        6,362  1,505  350       7,092  50   140.4        225.5
==============  =====  =====  ========  =====  ===  ===========  ===========

The ``plan_top`` row is seed 1 of the RTL of commit f725be9, with the count
of lists since the crossing restarted. Seed 2 gives 141.1 MHz on clk and
225.4 MHz on tx_clk. The RTL before, with the plan flush into the
transmitter, gave 133.1 and 131.1 MHz on clk and 210.1 and 182.5 MHz on
tx_clk on seeds 1 and 2, seed 2 missing 200 MHz on the queue's read start
through ``fill_next`` into the skid's enables. ``make -f tb/unit/tx/tx.mk
ooc-queue`` times the queue alone at 245.5 and 241.7 MHz on seeds 1 and 2,
so that miss came from the placement of the whole unit. The figures below
are of an earlier version of the unit.

``plan_top`` takes 13,235 LUT sites after packing (16% of the device), well
inside the 20,100 LUTs budgeted for the engines and the merge. Its 50 block
RAMs are 3 per engine, 23 for the queue and 3 for the grid.

Fmax in MHz of ``plan_top`` on three seeds, before and after the record port
and the queue's tx port were changed:

=======  ======  ====  ======  =====
Clock    Target  Seed  Before  After
=======  ======  ====  ======  =====
clk      120     1     143.3   138.5
clk      120     2     132.6   142.1
clk      120     3     137.4   138.7
tx_clk   200     1     197.2   227.7
tx_clk   200     2     197.4   245.3
tx_clk   200     3     189.0   226.6
=======  ======  ====  ======  =====

Seeds 4 and 5, run after the change only, give 135.5 and 138.1 MHz on the
plan clock and 225.9 and 237.1 MHz on the tx clock.

The plan clock passes on every seed. Its worst paths are an engine's state
into the scheduler, the emission counters of an engine and the grid block
RAM read back into its write port, all outside the record port. On the tx
side the block RAM clock-to-output time (4.26 ns) and one route to the first
register set the limit before. With the output register of port B the RAM's
clock-to-output time is 0.72 ns, and the worst tx paths are now the read
start into the read pointer and the skid's enables (4.1 to 4.4 ns).

A first version gave every address copy the read start itself as its
enable. On seed 2 that net ran to copies placed by their RAMs and failed at
178.0 MHz, which is why the copies now follow one cycle behind on a
registered enable. In the whole image the read address reached 32 block
RAMs across the die in 7.1 ns. Each copy now drives six RAMs, but no
whole-image run has shown the gain yet.

Repair plan
~~~~~~~~~~~

The repair plan had to fit within a tenth of the planner's size. A first
version counted the holes of every target column in LUT RAM as the band's
rows arrived and computed the needs with magnitude compares. It passed every
test but grew the scheduler by 660 LUT4 and 187 carry cells. The version
here counts by passes over the grid and walks its counters by one, and the
need vector is loaded by shifting (section Frames), which more than pays for
it. ``plan_top`` out of context, seed 1, before and after:

===========  ======  =====
Cells        Before  After
===========  ======  =====
LUT4         6,318   6,293
CCU2C        1,596   1,491
LUT RAM      339     350
FF           6,801   6,930
DP16KD       50      50
===========  ======  =====

In the flat netlist of ``make synth`` (``make size-check``), against the
figures of commit a604bff:

==================  =======  =====  =====  =====  ===  =======  =============
Unit                Netlist  LUT4   CCU2C  FF     EBR  LUT RAM  LUT positions
==================  =======  =====  =====  =====  ===  =======  =============
Rest of ``u_plan``  a604bff  3,391  508    3,628  26   83       4,905
Rest of ``u_plan``  now      3,374  403    3,757  26   94       4,744
Engines             a604bff  3,208  1,088  3,184  24   256      6,920
Engines             now      3,232  1,088  3,184  24   256      6,944
==================  =======  =====  =====  =====  ===  =======  =============

The engines are unchanged, and their 24 LUT4 come from the mapping.

Fmax in MHz of ``plan_top`` out of context, three seeds run side by side:

=======  ======  ====  ======  =====
Clock    Target  Seed  Before  After
=======  ======  ====  ======  =====
clk      120     1     141.8   140.4
clk      120     2     141.5   137.2
clk      120     3     143.7   134.2
tx_clk   200     1     190.4   223.2
tx_clk   200     2     196.4   230.4
tx_clk   200     3     211.5   201.3
=======  ======  ====  ======  =====

The tx clock failed on two seeds before the change. Its worst path lies in
the move queue's output stage (``fill_next`` into the skid), which the repair
plan does not touch, and it moves with the placement. On the plan clock two
new paths came out of the first placement and are now registered: the step
of the spare row counter into its loop decision (107.0 MHz on seed 1), and
the level RAM read into the cut level compare.

Timing closure
--------------

The whole image missed both of our clocks on all four seeds, plan at 80 to
90 MHz against 90 and tx at 96 to 121 MHz against 150. We read the worst
path of each clock on every seed and found four causes, then removed every
path that followed them out of context.

* Plan, seed 1. The row selection decremented two quota counters and tested
  them for zero in the same cycle that chose the head column and shifted the
  need vector, 11 LUT levels from ``quota_low`` to ``need`` (12.2 ns). A
  column is now chosen by its rank among the columns at its own need, which
  does not depend on earlier choices, and the flags of the coming head and
  its decremented value are registered a cycle ahead. The choice is two LUT
  levels from flip-flops, followed by a 2:1 select into the vector.
* Plan, seeds 2 to 4. The crossing's LUT RAM read went straight into the
  token decode, the 16-bit frame compare and the row enables (11.2 to
  12.5 ns). The scheduler now loads the token into a register with its kind
  decoded and its frame and row compared.
* Tx, all seeds. ``desc_ready`` of the transmitter, itself made from
  ``tx_rst`` and its load phase, drove the pop of the descriptor FIFO and
  through it the pointer adder, the gray encoder and the empty compare
  (8.3 ns on seed 1). Two output registers now face the transmitter, the
  FIFO sees a ready that is a flip-flop, and the reset reaches only valid
  bits. ``word_ready`` is made the same way and drove the skid buffer of the
  queue, so the words got the same two registers.
* Out of context, once those were gone, the next paths were the eight-way
  select of the granted engine in the merge, the sequence FIFO full flag,
  the pass length of the engine setup, the adder in front of the engine's
  list RAM address, the unread compare on the tx side and the readback hold
  in the queue space check. Each is now registered or precomputed as
  described above. The band recurrence is unchanged.

From the full image, seed 1, before the change::

  ERROR: Max frequency for clock '$glbnet$dom_clk[3]': 120.55 MHz (FAIL at 150.01 MHz)
  ERROR: Max frequency for clock '$glbnet$dom_clk[2]': 82.20 MHz (FAIL at 90.00 MHz)

From ``plan_top`` out of context, seed 1, after it::

  Info: Max frequency for clock    'clk': 143.33 MHz (PASS at 120.00 MHz)
  Warning: Max frequency for clock 'tx_clk': 197.24 MHz (FAIL at 200.00 MHz)
  Info:   clk-to-q  4.26  4.26 Source u_queue.queue.0.13.DOB0

Fmax in MHz of ``plan_top`` out of context, three seeds run side by side:

=======  ======  ====  ======  =====
Clock    Target  Seed  Before  After
=======  ======  ====  ======  =====
clk      120     1     117.9   143.3
clk      120     2     130.8   132.6
clk      120     3     126.4   137.4
tx_clk   200     1     197.0   197.2
tx_clk   200     2     197.2   197.4
tx_clk   200     3     195.0   189.0
=======  ======  ====  ======  =====

The tx figures stayed where they were, because the block RAM path set them
before and after, and they follow the length of its one route. The
descriptor crossing that failed in the full image was hidden behind it out
of context, since the transmitter's logic is not part of the unit.

The changes cost 418 LUT4 and 562 flip-flops. Lists and moves are unchanged,
only the cycle on which some signals change moves. The worst full-size frame
takes 71 cycles more from its end token to its record.

Not checked: the whole image has not been placed and routed with these
changes, so the in-context figures are still those above.

Run X, the first place and route with the repair pass
(``runs/pnr_repair_first.rst``), missed the plan clock on seed 4 by a path
of this kind again, 11.17 ns with 9.87 ns of routing. The occupancy
crossing's LUT RAM had been split between two regions about 45 rows apart,
112 cells by the scheduler's frame, row and kind registers and 351 by
``token_bits``. Its read address ``rd_bin`` took 7.60 ns of routing to the
far part, and the read word then passed the read multiplexer and the 16-bit
frame compare into ``token_same_frame`` in the same cycle. The status and
row compares (``token_bad_band`` 10.47 ns, ``token_ok`` and
``token_aborted`` 10.31 ns, ``token_in_order`` 10.29 ns) followed the same
route. The raw token register (section Frames) now takes the read word with
no logic in front of it, so the compares start from a flip-flop. The
scheduler went from 2,195 to 2,192 LUT4 and from 1,505 to 1,635
flip-flops. Out of context at 120 MHz ``plan_sched`` went from 158.63 to
162.05 MHz and ``plan_top`` from 143.70 to 141.44 MHz, a difference within
the spread of one placement. The whole image has not been placed and routed
with this change.

Verification
------------

``make -C tb/unit/plan`` lints the planner, runs two Verilator testbenches
and a four-state reset check in Icarus. Expected lists come from a golden
written from the matching rule and the repair plan rule in
``tb/unit/plan/golden.py``, and the generators check every job and every list
against ``model/fyne_model`` as well (``planner.plan`` for a frame,
``planner.repair_plan`` and ``list_words`` with the band mark for a band).

* The engine testbench loads 2,015 jobs (random lists, ``K > M``, ``K < M``,
  ``K = M``, empty lists, 100 and 1 atoms, chains of neighbours) and compares
  every move and sweep end mark.
* The planner testbench feeds whole frames as tokens through a 32-token model
  of the crossing, frames every list from the descriptors and words on the tx
  side with ``word_ready`` low a quarter of the time, and compares it with
  the expected list. Like the transmitter, it drops the list in progress
  while ``plan_reset_tx`` is set. It takes the record stream with
  ``rec_ready`` driven by the scenario and checks it the same way, together
  with the kind of every entry and the target entry ahead of each header. It
  fails if the crossing
  overflows or, where the scenario does not hold ``rec_ready`` low, a list
  takes more than 90,000 cycles from its end token to the end of its record
  list. It prints how long each band's list took from its end token to its
  commit and fails above 90,000 cycles.
* The four-state check holds every input at a known value and fails on any
  unknown control output during and after reset.

=========  ================================================================
Scenario   Content
=========  ================================================================
targets    twelve targets with fills from 0 to 1, TABLES_OPEN, POISONED,
           ABORTED and four illegal targets, lists of one to four moves
           read from an idle queue, rows 600 cycles apart
frames     frames at the line timing, back to back, y0 from 0 to 76
overrun    dense frames with the controller stalled, then released, and at
           full size three frame periods of stall at the line timing
resets     ``up_reset``, plan reset and tx reset at row 20, a tx reset and
           a plan reset each with a committed list held by a stalled
           controller, a register access right after each plan reset
anomalies  a start inside an open frame, a missing row, a row of another
           frame and an end without a start
records    ``rec_ready`` low on a third of the cycles over three targets,
           one of them illegal, a target written inside a frame,
           ``rec_ready`` held low for 120,000 cycles over six lists, which
           fills the record queue and holds the merge (36,825 cycles), and
           for 200,000
           cycles over three dense frames, which fills the move queue and
           must send a list as OVERRUN
bands      a target on rows 40 to 99 with upper spare rows only and holes
           near the bottom, a side whose spare rows hold no atom, the
           review's case of row 19 with one atom at column 70 and needy
           columns 30 and 70, and the same with column 30 at a greater
           need, no hole, more holes than spare atoms, ``b = 0`` with and
           without upper spare rows, a one-site target, the atom limit
           handed down and up with ``X`` set by either side, bands that
           start below ``r0``, end above ``r0 + H - 1`` or report too few
           rows, pix BAD_BAND with and without the tables open, POISONED,
           an illegal target, ABORTED, a frame and a band back to back, and
           12 random bands (40 at full size), one band at a time
repair     the longest repair plans at the line timing, each followed back
timing     to back by a frame at y0 = 0, and a 16-row band in the tail of a
           full frame followed by a frame
=========  ================================================================

``make -C tb/unit/plan test-full`` runs the same scenarios at full size,
adding six full grids with 60x60 and 50x50 targets to ``frames``.

==============================  =============================================
Run                             Result
==============================  =============================================
engine                          2,015 jobs, 33,119 moves, 0 errors, at most
                                2,827 cycles from load to done
test, eight scenarios           100 lists, 0 errors, 32 repair lists, worst
                                queued 41,568 cycles after its end token
test-full, bands                67 lists, 58 repair lists, worst queued
                                29,764 cycles after its end token
test-full, repair timing        9 lists, worst repair list queued 41,568
                                cycles after its end token, at most 20
                                tokens in the crossing
test-full, frames               10 lists, at most 22,900 cycles from end
                                token to record, 20,334 for the last list,
                                at most 10 tokens in the crossing
test-full, overrun              11 lists, OVERRUN lists seen, none lost
four-state                      no unknown control output
==============================  =============================================

We planted faults in copies of the RTL and ran them against the current
testbenches:

* the count of columns at the greatest need, a missing rewind and the rank
  limit of the row selection (``<`` made ``<=``) fail the planner testbench,
* a missing tx reset of the skid count fails the four-state check,
* the margin of the tx side's unread count (three made two) fails
  ``targets``, but only since the short lists were added, because it reads
  past the commit point only when a list of two words meets an idle queue,
* a skid count kept over a flush passes every scenario, because no reset
  scenario finds words in the skid,
* a record FIFO that takes entries without reserving room fails ``records``
  with cut and mixed lists, and a target entry made from the target
  registers instead of the latched target fails it at the list whose target
  was written inside its frame.

For the repair plan the faults were planted in copies of ``plan_sched.sv``
and run against ``bands`` and ``repair timing``. Each of these fails
``bands``, and none fails ``repair timing``:

* the walk to ``X`` stepping either excess the wrong way (each needs its own
  binding side, so the atom limit cases set ``X`` from either side),
* the cut level compare ``>`` made ``>=``,
* no spill of the upper excess to the lower side,
* the lower half of an odd ``H`` starting one row early,
* seven spare rows a side instead of eight,
* no mask of the rows before ``b`` in the column phase,
* the cover check ``>=`` made ``>``,
* no clear of a level after it is read.

A copy of ``tx_link`` that sends the old header fails the transmitter
testbench on every list.

Not covered yet: a flush with words in the tx skid buffer, a simulation of
the synthesized netlist, the descriptor FIFO filled to 32 lists, a plan
reset in the middle of a record list, and the routed delays of the two
crossings, which nextpnr does not time between unrelated clocks.

Holes against the atom count
----------------------------

No plan can leave fewer holes than ``max(0, H x W - atoms)``, the bound that
the atom count sets. The row phase gives a target column at most one atom per
row, so the planner is not guaranteed to reach it, but it does on every
full-size case. The figures come from the reference model on the case
definitions of commit 2fddacd (``make cases``), which the top-level testbench
matches word for word.

=======================  =====  ======  =====  =====  =====
Case, frame              Atoms  Target  Bound  Holes  Moves
=======================  =====  ======  =====  =====  =====
full_fill50, 0           4,981  3,600   0      0      6,814
full_fill50, 1           5,000  3,600   0      0      6,836
full_origin_max, 0       5,016  3,600   0      0      7,062
full_origin_max, 1       4,982  3,600   0      0      7,050
full_rows_empty_full, 0  4,496  3,600   0      0      6,537
full_single_site, 0      4,967  1       0      0      2
full_starvation, 0       7,000  3,600   0      0      4,800
full_stop_clock, 2       5,002  3,600   0      0      6,848
full_thirty_per_row, 0   3,000  3,600   600    600    5,304
full_thirty_per_row, 1   3,000  3,600   600    600    5,304
full_thirty_per_row, 2   3,000  3,600   600    600    5,297
full_too_few, 0          3,018  3,600   582    582    5,355
=======================  =====  ======  =====  =====  =====

Frames 0 and 1 of ``full_stop_clock`` are ABORTED and carry no moves. With 30
atoms in every row the 3,000 atoms cannot fill 3,600 target sites, so the 600
holes of ``full_thirty_per_row`` are the least possible.
