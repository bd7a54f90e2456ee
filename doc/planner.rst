Planner
=======

The planner is the plan domain at 90 MHz. It takes the occupancy rows of a
frame from the pix to plan crossing, fills the target row by row as the rows
arrive, compacts the target columns once the frame has ended, and queues the
list for the move link transmitter. Eight row assignment engines do the
matching. A scheduler keeps the need vector and hands out the jobs, a merge
puts the sweeps into the queue in list order, and the queue carries committed
lists to the tx domain. The RTL is in ``rtl/plan/``:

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
``lists_done``                         plan   lists committed or discarded,
                                              wraps
``rec_valid``, ``rec_ready``,          plan   every list for the record, as
``rec_entry``                                 ``list_record_t`` entries
``reg_valid``, ``reg_req``,            plan   register port, one answer per
``rsp_valid``, ``rsp``                        request in the second cycle
=====================================  =====  =================================

Frames
------

A frame opens with ``TK_FRAME_START``, which latches the target registers.
Rows are taken only for the open frame and only in order from row 0. Every
accepted row is written raw into the grid memory (100 rows of 100 bits, three
block RAMs) and, if the frame is planned, becomes a row job. ``TK_FRAME_END``
starts the column phase. When the last column job has been handed out, an end
entry follows the jobs into the sweep sequence, so the merge commits the list
after its last sweep.

The crossing's read data comes straight out of LUT RAM, so the scheduler
first loads every token into a register, with its kind decoded and its frame
and row already compared with the open frame. ``tok_ready`` is a flip-flop,
and the register is loaded only while it is empty, so it takes at most one
token every second cycle. The register counts as part of the crossing, and
``up_reset`` empties it as it empties the crossing. The scheduler registers
``up_reset`` once before its token and control logic use it, so it acts a
cycle after the crossing holds; the crossing pops nothing while it holds.

A frame is planned when it started with the tables closed and its target is
legal. Otherwise its rows are counted and dropped, and it ends with a header
and trailer only.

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

The second scan relies on the needs of the target columns never differing by
more than one. They all start at ``H``. A ``K >= M`` row decrements every
needy column, and a ``K < M`` row takes the columns of greatest need first,
so the spread stays at most one, and a row that reaches ``need_max - 1`` has
more atoms than columns at ``need_max``, which makes ``need_max - 1`` nonzero.
The need vector of the next row is known as soon as the second scan ends, so
row jobs overlap freely across the engines.

A row without atoms or without needy columns makes no job. Its raw row stays
in the grid.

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
and loads the column's bit and the target row mask into a free engine. The
engine compares the counts and picks the long list itself, so the ``K_c < H``
case needs no special path. The scheduler counts the atoms of the column and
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
entry.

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
through one more, because the RAMs can be placed across the die from the
transmitter (a 6.7 ns route from the copy to one RAM on seed 1 of run I, and
5.4 ns from a RAM to the skid on seed 2 of the release run). A word
therefore reaches the skid six cycles after its read is started, and the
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
descriptor and then exactly ``count`` words.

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
4         BAD_TARGET    latched target not a legal rectangle
5         OVERRUN       a word found the queue full
6         OK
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

The queue holds two of the largest lists (7,204 words each). A list that
finds the queue full is rewound and sent as OVERRUN, and planning goes on. The
descriptor FIFO holds 32 lists, which is about 70 ms of a stalled controller.
Beyond that the merge waits, then the scheduler, and the rows wait in the
crossing.

Resets
------

A plan reset empties the engines, the sweep sequence, the queue on both sides
and the descriptor FIFO. Rows of the frame in progress are dropped until the
next frame start, and its end token gives an ABORTED list. A record list being
read back is cut without its trailer, and the entries waiting in the record
FIFO are dropped.

A tx reset holds the plan side of the queue until the tx side has shown that
its pointers are back at zero and the readback is finished. Words of a list
not yet committed are lost, so that list is sent as ABORTED, as is the frame
open at the scheduler.

A frame that starts while the plan domain still sees the tx side in reset is
ABORTED as well.

``up_reset`` ends the open frame at once with an ABORTED list, because its
end token will never come.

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
plan_top        6,273  1,711  339       6,061  50   138.5        227.7
==============  =====  =====  ========  =====  ===  ===========  ===========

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

Verification
------------

``make -C tb/unit/plan`` lints the planner, runs two Verilator testbenches
and a four-state reset check in Icarus. Expected lists come from a golden
written from the matching rule in ``tb/unit/plan/golden.py``, and the
generators check every job and every list against ``model/fyne_model`` as
well.

* The engine testbench loads 2,015 jobs (random lists, ``K > M``, ``K < M``,
  ``K = M``, empty lists, 100 and 1 atoms, chains of neighbours) and compares
  every move and sweep end mark.
* The planner testbench feeds whole frames as tokens through a 32-token model
  of the crossing, frames every list from the descriptors and words on the tx
  side with ``word_ready`` low a quarter of the time, and compares it with
  the expected list. It takes the record stream with ``rec_ready`` driven by
  the scenario and checks it the same way, together with the kind of every
  entry and the target entry ahead of each header. It fails if the crossing
  overflows or, where the scenario does not hold ``rec_ready`` low, a list
  takes more than 90,000 cycles from its end token to the end of its record
  list.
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
resets     ``up_reset``, plan reset and tx reset at row 20, a tx reset with
           a committed list held by a stalled controller, a register access
           right after the plan reset
anomalies  a start inside an open frame, a missing row, a row of another
           frame and an end without a start
records    ``rec_ready`` low on a third of the cycles over three targets,
           one of them illegal, a target written inside a frame,
           ``rec_ready`` held low for 120,000 cycles over six lists, which
           fills the record queue and holds the merge (36,825 cycles), and
           for 200,000
           cycles over three dense frames, which fills the move queue and
           must send a list as OVERRUN
=========  ================================================================

``make -C tb/unit/plan test-full`` runs the same scenarios at full size,
adding six full grids with 60x60 and 50x50 targets to ``frames``.

==============================  =============================================
Run                             Result
==============================  =============================================
engine                          2,015 jobs, 33,119 moves, 0 errors, at most
                                2,827 cycles from load to done
test, six scenarios             56 lists, 0 errors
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
