Move link transmitter
=====================

The transmitter takes a list descriptor and its move words from the planner's
dual-clock queue, frames them as header, moves, trailer 0 and trailer 1, and
sends each 32-bit word in four tx cycles. Every tx cycle hands a 4-bit slice
of each half word to an ``ODDRX2F``, which puts one bit on the pair at each
edge of the 300 MHz ``eclk``. The stall pair is synchronized by two flops and
read only at word boundaries.

Pipeline
--------

* A descriptor register and a move word register are filled from the queue.
  Both ready outputs are flip-flops, set for the next cycle when the register
  will be empty then, so a word is fetched in the cycle after the load that
  emptied its register. That leaves three cycles before the next load, and a
  list with its words waiting goes out without idle words. The word register
  is filled only while the current list still has words to fetch, so a list
  never takes a word of the next one.
* In the last cycle of a word the framer picks the next word. With stall
  seen it picks idle, otherwise the header, the held move word or a trailer.
  A missing move word also gives idle, which the link allows inside a list.
* The CRC-16 takes the word just loaded in two 16-bit halves over the next
  two cycles. Trailer 1 is picked four cycles later, so its CRC is ready.
* The output word is cut into slices, registered, and geared out, bits 31:16
  on D0 and 15:0 on D1.

We count three tx cycles from the load edge to the first bit at the pin: one
for the slice register and about two in the ``ODDRX2F``.

List header
~~~~~~~~~~~

The header is built by ``list_header`` in ``fyne_pkg`` from the held
descriptor, as the planner builds it for the record. A band's list has the
repair bit [25] set and the band's first site row ``b`` in [22:16], whatever
its status, and a frame's list has bits 25:16 clear (``interface.rst``, Move
link). The descriptor carries both fields from the planner's end entry
through the descriptor FIFO, so the transmitter adds only eight bits to its
descriptor register and no logic to the word select.

Forwarded clock
~~~~~~~~~~~~~~~

A third ``ODDRX2F`` sends the constant pattern 1, 0, 1, 0, which is a 300 MHz
clock whose edges line up with the data edges. A ``DELAYF`` then moves it by
the tap in ``CLOCK_DELAY``, 33 after configuration (about 25 ps each,
825 ps), which puts its edges a quarter period into each bit. The host can
move the clock across the bit to centre the controller's receiver on the
board. The data pairs pass through ``DELAYG`` cells of zero taps so that all
three pairs have the same cell insertion. We chose this over a second phase of
``eclk`` because the clock unit provides one edge clock, and a PLL output at 90
degrees would need its own edge clock tree on the right side.

The tap walks to the written value one step every two tx cycles. DIRECTION
is set a cycle before MOVE rises and held while it is high, as in the
receiver's trainers. Which DIRECTION level adds a tap is the sense that the
mem calibration found (``record.rst``, ``CALIBRATION`` [3], valid once [4] is
set). Both levels cross into tx through one ``sync_bit``, and the known flag
passes two more registers, so the sense has settled before it is used. No step
is made before the sense is known, and a tx reset clears the known flag until
the synchronizer has it again. The tap count and the written target have no
reset and start at 33, and ``LOADN`` is tied high, so the ``DELAYF`` and its
count stay in step through every tx reset. A walk cut by a reset goes on
after it.

==================  ============================================================
Register            Content
==================  ============================================================
``CLOCK_DELAY``     write [6:0] target tap, read [6:0] tap now, [8] walk in
(0x400003, kept)    progress, [9] sense known
``TEST_MODE``       write [0] request, read [0] request, [1] active
(0x400004, 0)
==================  ============================================================

The whole register map is in ``interface.rst``. nextpnr packs the ``DELAYF``
into the I/O logic of ``move_clk`` as the ``DELAYG`` was before. In a small
design with PLL C, the edge clock, ``tx_top`` and the move link pins of the
constraint file, the cell at ``X126/Y17/IOLOGICA`` has ``DEL_VALUE`` 33 and
``OUTDEL`` enabled, and its MOVE and DIRECTION are routed from the fabric
registers (``clock_move``, ``clock_direction``), with LOADN on the constant.

Test mode
~~~~~~~~~

``TEST_MODE`` [0] asks for the test sequence. The framer takes the request
only at the load of a word between lists, after trailer 1 and before the next
header, so a list on the wires always ends whole and no list starts while the
request stands. In test mode the word chosen in place of idle is test word n,
``{2'b00, n[13:0], 2'b00, ~n[13:0]}``, with n counted from 0 at each entry.
A stalled load sends idle and keeps the count, exactly as a list word waits,
so stall delays the sequence and never drops or repeats a word. The count and
the request are cleared by a tx reset.

Reset
~~~~~

A tx reset clears the framer and the fetch registers and sets the stall
synchronizer to stalled. The phase counter, the output word and the gearing
take no reset, so the word on the wires finishes, the word boundary stays
where it was, and the link sends idle until the next descriptor. The list in
progress has no trailer and the controller drops it.

A plan reset empties the queue and the descriptor FIFO, so the framer must
not keep a list whose words are gone. The plan reset as the descriptor FIFO
sees it (``plan_reset``) passes one register and then holds the framer
between lists, with the descriptor and word registers empty and both ready
outputs low. The list in progress, or the one held under stall, is lost
without its trailer 1 as after a tx reset, and the link sends idle until the
next descriptor. The counters, the stall synchronizer and test mode are left
as they are.

A reset that asserts in the setup window of a load edge can leave a mixed
word in the output register. Its first bits match neither word, so the
controller sees a malformed word or a list that fails its CRC.

Stall protocol model
--------------------

``model_check/movelink/model.m`` is a Murphi model of the pipeline above,
cycle by cycle in the tx clock, against the controller's skid buffer.
``model_check/movelink/run.sh`` checks it with Rumur and then checks three
copies with a planted bug, each of which must fail with its own assertion.
The script fails when Rumur is missing, when any verifier runs past 300 s,
or when a result differs from the expected one.

The model holds:

* the planner queue with three lists of 0 to 2 moves, either OK or
  discarded (header and trailer only, like an overrun list), committed at
  any time and read with random gaps,
* the descriptor and word registers, the framer, and a pipe of seven
  positions from the load edge to the end of the word at the pin,
* the two-flop stall synchronizer, whose first flop may resolve late once
  after the pin changes,
* the controller, which raises stall at one buffered word or whenever it
  likes, drains at any time, and decodes lists with an exact CRC,
* one tx reset at any cycle, which flushes the queue and may leave a mixed
  word of any kind.

Idle fields are undefined. The checks are:

==============================  =============================================
Check                           Rule
==============================  =============================================
too many words after stall      at most ``STALL_WORDS_MAX`` non-idle words
                                start at the pin after stall rises there
skid buffer overflow            the buffer never holds more than the stall
                                mark plus ``STALL_WORDS_MAX``
move out of order               each move sent is the next word of its list
a cut list was accepted         no list cut by the reset passes its trailer
a list was skipped or repeated  accepted lists are the committed ones in
                                order, skipping only lists lost to the reset
moves lost or duplicated        an accepted list has all its moves once
no resume after release         at most 8 idle words start after release
                                while the framer has a word ready
every list is delivered or cut  from every state a state with all lists
                                accepted or lost can be reached
==============================  =============================================

Results
~~~~~~~

The model passes with about 8.7 million states in about 130 s on 15 cores.
Lowering a limit in a copy shows how much of it the pipeline uses:

=====================================  =====================================
Variant                                Result
=====================================  =====================================
``STALL_WORDS_MAX`` 2                  passes, the pipeline sends at most
                                       2 words after stall
``STALL_WORDS_MAX`` 1                  fails
resume limit 3 idle words              passes
resume limit 2 idle words              fails
stall synchronizer reset to 0          needs 3 words after stall
one more word in the output pipe       needs 3 words after stall
trailers sent without looking at       still within 4 words, so the limit
stall                                  alone does not catch it
=====================================  =====================================

We keep ``STALL_WORDS_MAX`` at 4. The two spare words cover the controller's
own pin delay and the ``ODDRX2F`` latency, which the datasheet does not fix
to the cycle.

Decisions
~~~~~~~~~

* The stall synchronizer resets to stalled. Reset to 0, a header can leave in
  the two cycles before the real level arrives, which costs one more word
  after stall when the controller holds stall through the reset.
* The word register fetches only while the list has words left, and is
  refilled in the cycle it is emptied, so a stall never drops or repeats a
  word.
* The controller must drop an open list when a header arrives, when a word
  is malformed, and when trailer 0 or trailer 1 does not match. A controller
  that ignores a header inside an open list loses the next whole list after a
  reset, which the ``keep_open_on_header`` copy shows.

Planted bugs
~~~~~~~~~~~~

=======================  ===========================================  ==========================
Copy                     Change                                       Caught by
=======================  ===========================================  ==========================
``finish_list``          the framer looks at stall only before a      too many words after stall
                         header and finishes the list
``keep_open_on_header``  the controller keeps an open list when a     a list was skipped or
                         header arrives                               repeated
``short_skid``           skid sized for one word after stall          too many words after stall
=======================  ===========================================  ==========================

Each counterexample is a case of the unit testbench.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Word contents and the CRC arithmetic. The CRC is taken as exact, and the
  testbench checks the real one.
* More than three lists, more than two moves and more than one reset. The
  pipeline holds at most two words and one list in flight, so larger lists
  only repeat states.
* The controller's own input pipeline, which it must add to its skid buffer.

Unit testbench
--------------

``tb/unit/tx/tb_tx.sv`` runs ``tx_top`` with the ``ODDRX2F``, ``DELAYG`` and
``DELAYF`` models in Verilator. Its controller samples both data pairs on both edges of
``move_clk``, locks on the idle word, decodes lists, checks trailer 0 and the
CRC, and accepts a list only when it equals, word for word, the next list
that was not cut. It keeps a skid buffer that raises stall at 4 words and
holds 4 + ``STALL_WORDS_MAX`` + 1.

=============================  ==============================================
Case                           What it does
=============================  ==============================================
random traffic                 40 lists of 0 to 40 moves, a quarter of them
                               discarded, half of them marked as a band's
                               list with a random ``b``, random stalls and a
                               slow drain
long stalls                    10 lists of 60 moves with stalls of 50 to
                               400 words and gaps in the queue
full rate                      lists of 200, 1 and 7 moves with the words
                               waiting and no stall, no idle word may
                               appear inside a list
stall at header start          stall raised as the type bits of a header
                               arrive (``finish_list``), at most 4 words
                               must follow
reset in mid list              a 30-move list cut after 10 words, then two
                               new lists that must both be accepted
                               (``keep_open_on_header``)
stall held through reset       no word may start while stall is held
                               across a tx reset
plan reset under a held list   stall held, a 78-move list taken by the
                               framer, a plan reset, then lists of 200, 0
                               and 50 moves that must all be accepted
plan reset in mid list         a 400-move list cut by a plan reset after
                               100 moves is discarded, and the three
                               200-move lists after it are accepted
plan resets at random points   40 plan resets of 2 to 300 cycles among
                               lists of 0 to 40 moves under random stalls
first access after reset       ``LISTS_SENT`` read in the first cycle after
                               a reset ends
registers                      ``LISTS_SENT``, ``STALL_CYCLES``,
                               ``TX_STATUS``
test mode entry                requested while a 60-move list is on the
                               wires under random stalls: the list is
                               accepted, then test words from 0, five new
                               lists wait until the request is cleared
test mode again                entered with nothing queued, the count
                               starts at 0 again
test mode and reset            a tx reset clears ``TEST_MODE``
sense unknown                  a ``CLOCK_DELAY`` write makes no step and
                               reads [8] set, [9] clear
clock walks                    33 to 45, then 20, 60 and 33 under traffic,
                               then 0, 127 and 33 without, the ``DELAYF``
                               model's tap and the measured clock lag
                               checked after each
walk cut by a reset            the walk to 50 goes on after the reset
writes                         a write to ``LISTS_SENT`` is ignored without
                               a flag, one to 0x400005 is flagged
=============================  ==============================================

The controller takes a test word only outside a list and while the bench
allows test mode, and each must carry the next count, so a word dropped,
repeated or sent inside a list fails. Test words count against the skid
buffer and the words-after-stall limit like list words. MOVE pulses are
counted, and a pulse less than two cycles after the last one or while the
synchronized sense is unknown fails. The walks to taps 0 and 127 put the
clock edge on the data edge or a bit late, so the controller loses its lock
there (the four framing errors below) and finds it again on idle at tap 33.

``make -f tb/unit/tx/tx.mk tb-tx`` runs the bench twice, the second time with
``+delayf_reverse=u_delay_clock +sense_reversed``, a ``DELAYF`` model that
steps the other way and a transmitter told so. Both runs pass. The bench run
with the reversed model but the normal sense fails at the first walk (tap 21
for 45). Three copies of ``tx_link`` fail it as well:

=========================================  =================================
Copy                                       First failure
=========================================  =================================
test words sent while stalled              test word 1, expected 2
count steps on a stalled load              test word 9, expected 1
test word in place of any idle word        test word 0 inside a list
=========================================  =================================

Every cycle of the run also checks that neither ready output is asserted in
reset, nor from the third cycle of a plan reset on.

The peak number of words after stall is printed at the end, which is the
``short_skid`` case. ``make -f tb/unit/tx/tx.mk tb-tx`` runs it.

Results
~~~~~~~

====================================  =========
Figure                                Value
====================================  =========
lists accepted                        172
lists lost to tx and plan resets      71
lists cut on the wires by resets      28
peak words after stall                2
peak idle words after release         3
skid buffer peak                      6 of 9
test words, 69 of them under stalls   129
``DELAYF`` steps                      392
framing errors (walks to 0 and 127)   4
====================================  =========

A copy of ``tx_link`` in which the framer finishes a list regardless of stall
fails the testbench with 5 to 8 words after stall and a skid overflow. A copy
that ignores ``plan_reset`` fails the held list case, where a list is
accepted with the moves of the next one. A copy that drops only the held
descriptor fails the ready check and then the mid-list case. A copy
that opens the word fetch one load late fails the full rate case with 3 idle
words inside lists, and a copy whose ``word_ready`` leaves reset high fails
the reset check.

Timing
------

``make -f tb/unit/tx/tx.mk ooc-tx`` places ``tx_link`` alone out of context at
200 MHz (``SEED`` selects the placer seed). It first took 322 LUTs, 46 carry
cells and 298 flip-flops. The gearing primitives are left out because they need
their pins.

====  ======================  ======================
Seed  combinational ready     registered ready
====  ======================  ======================
1     222.5 MHz               229.9 MHz
2     216.5 MHz               249.9 MHz
3     242.4 MHz               not run
====  ======================  ======================

With the registered ready it takes 293 LUTs and 302 flip-flops. In the first
placement of the whole image the worst tx path ran from the phase counter
through the load decision and ``word_ready`` into the enables of the move
queue's output registers (8.08 ns, 6.43 ns of it routing). Both ready
outputs are now flip-flops, so the route across the die starts at a register
and only the queue's own enable logic follows it. Out of context the queue's
side of that path is 4.39 ns (``plan_top`` seed 1, ``word_valid`` to the
output register enables).

Runs D and E of the whole image missed the tx clock on three of seven seeds
(139.5 to 148.3 MHz against 150). Their worst paths had three causes:

* Run D seed 1 (6.74 ns). The queue's flush flag went through six LUTs of
  the read decision (the skid count sum and the unread thresholds) into the
  enables of the read pointer. Seed 2 of run D ended the same chain at the
  gray read pointer.
* Run E seed 3 (7.03 ns). A group copy of the queue's read address drove
  the address of a RAM 52 columns away, 6.46 ns of routing, because the six
  RAMs of one group were spread over the die.
* Run E seed 4 (7.17 ns). The phase counter sat by the output slices at the
  pins, and its route to the framer's load enables took 5.41 ns.

We fixed each at its cause:

* The read decision is taken a cycle ahead. Two flip-flops hold whether a
  read may start in the next cycle if this cycle reads and if it does not,
  and ``b_read`` picks one of them with ``read_pending``. The read pointer's
  enable is then one LUT after flip-flops, and the flush flag only clears
  registers.
* Each RAM registers its own copy of the read address next to it (322
  flip-flops, marked ``keep`` so that synthesis does not merge them). With
  this fix a word reached the skid four cycles after its read started, and
  the skid's room check counted the extra stage.
* The framer takes its load and CRC steps from a one-hot ring of its own.
  The two-bit counter stays with the output slices. Both start from
  configuration at phase 0 and never reset, so they stay in step.
* ``word_ready`` reaches every register of the queue's output stage through
  one LUT. The terms without it are kept as separate nets, and only the
  spare flag's input lies two LUTs behind it. Before, two enables lay three
  LUTs behind.

Out of context at 200 MHz, three seeds each (``tx_link`` alone, and
``move_queue`` with 120 MHz on its plan side, which ``make -f
tb/unit/tx/tx.mk ooc-queue`` places):

================  =====================  =====================
Unit              before (MHz)           after (MHz)
================  =====================  =====================
``tx_link``       229.9, 249.9, 227.7    253.7, 254.6, 251.2
queue tx port     240.3, 239.6, 221.2    265.3, 225.2, 249.5
queue plan side   208.9, 206.4, 206.2    198.1, 202.4, 187.8
================  =====================  =====================

These figures are of the four-cycle read. Two more stages were added after
later runs of the whole image (``planner.rst``, Move queue). Each RAM takes
its address through two registers of its own (``b_far`` and ``b_near``,
commit c55d6ca, after seed 1 of run I) and returns its bit through one more
(commit b811d16). A word now reaches the skid six cycles after its read
starts, through ``read_pending``, ``address_pending``, ``route_pending``,
``word_pending``, ``return_pending`` and ``data_pending``, and the room
check counts every read in flight.

The band mark and ``b`` in the header added eight bits to the descriptor
register. Out of context at 200 MHz, three seeds run side by side:

=========================  =========  =========
Figure                     Before     After
=========================  =========  =========
LUT4                       288        298
Flip-flops                 310        318
Fmax seed 1 (MHz)          245.2      243.3
Fmax seed 2 (MHz)          248.5      252.1
Fmax seed 3 (MHz)          231.3      237.7
=========================  =========  =========

The unit testbench passes with the new header, 58 lists accepted and 1
discarded.

Run X of the whole image (``runs/pnr_repair_first.rst``) missed the tx
clock on seed 1 at 7.35 ns, from the queue's ``read_copy`` into a RAM's
``b_far`` register, 6.95 ns of it routing. All 23 queue RAMs were on the top
block RAM row (Y22), spread from column 10 to 120, so the RAMs of one address
copy spanned 76 to 106 columns. The placer put each RAM's ``b_far`` and
``b_near`` beside the RAM, and a copy at column 97 drove column 27 in one
hop. A further register stage would only move that route, as the fix of run E
seed 3 did.

The RAMs are now placed by ``BEL`` attributes in ``move_queue_ram`` on the
23 sites of row Y22 from X71 to X120, the ones nearest the move link pins:

============  ==============================================  ============
RAMs          Sites                                           Address copy
============  ==============================================  ============
bits 0-5      ``X120/Y22/EBR3`` to ``X109/Y22/EBR2``          0
bits 6-11     ``X107/Y22/EBR1`` to ``X96/Y22/EBR0``           1
bits 12-17    ``X93/Y22/EBR3`` to ``X82/Y22/EBR2``            2
bits 18-22    ``X80/Y22/EBR1`` to ``X71/Y22/EBR1``            3
============  ==============================================  ============

Each address copy then feeds neighbouring RAMs only, about 12 columns, and
the return path to the skid buffer shrinks the same way. Synthesis stops
with an error if the queue is given more bits than sites. Latency, the skid
count and the per-RAM address registers, which synthesis keeps apart, are
unchanged. The sites take the right half of row Y22, which on seed 1 of run X
also held eight planner engine RAMs, a lane kernel RAM and two mem FIFOs,
which must now find other sites.

``make -f tb/unit/tx/tx.mk ooc-queue-floor`` runs ``ooc-queue`` and then
places the same netlist again with ``tb/unit/tx/queue_floor.py``, which
holds the queue's output stage (cells ``word*`` and ``spare_*``) in the
transmitter's corner of the whole image (x 112 to 124, y 2 to 29). The
routes from the RAMs to the output stage are then about as long as in the
whole image. The script fails when no cell matches. The tx port at 200 MHz,
three seeds:

=======================  ======================
Run                      Fmax (MHz), seeds 1-3
=======================  ======================
``ooc-queue``, before    234.2, 226.1, 229.0
``ooc-queue``, pinned    241.6, 241.0, 237.8
``ooc-queue-floor``      241.0, 243.4, 249.7
=======================  ======================

Run Y (``runs/pnr_repair_2.rst``) was the first run of the whole image with
the pinned RAMs. It met the tx clock on its three routed seeds (155.09 to
178.73 MHz against 150), and its seed 1 missed usb on the bridge's response
FIFO RAM, which had moved away from its pins, most likely because the queue
now holds that row. Commit f07791e put a fabric register between that RAM
and the pin selects. In the release 1.1 run (``make release`` on commit
ac12c11, ``runs/release_1_1.rst``) tx reaches 199.40 MHz on seed 2 and
173.04 MHz on seed 3.

Seed 2 of run R3b missed the tx clock at 149.79 MHz on the queue's side
reset. ``side_rst`` cleared all four read address copies directly, and its
one net spanned the 50 columns of the queue RAMs:

.. code-block:: text

   Source u_plan.u_queue.side_rst_TRELLIS_FF_Q.Q
   Net u_plan.u_queue.side_rst (113,14) -> (92,21)  5.99 ns
   Sink   u_plan.u_queue.read_copy_TRELLIS_FF_Q_33.LSR
   0.68 ns logic, 5.99 ns routing

Each of the four address groups now takes the side reset through a register
of its own (commit 3608f88). The register is fed by an instantiated LUT4, so
yosys keeps the four apart and each can be placed by its RAMs. A group
enters and leaves reset a cycle after the side, when no read is in flight.
The side reset clears ``read_pending`` at once, and the queue's hold
(``tx_hold``), which leaves reset set, stops every read in the cycles after
it. The plan unit
testbench, the four-state run and the target proof passed on that commit.

==========================  ======================================
Run                         tx (MHz), seeds 1/2/3/4
==========================  ======================================
R3b                         not routed / 149.79 / 161.66 / 209.38
R4 (commit 753ba5d)         191.94 / 171.06 / 196.54 / 155.91
target                      150.0
==========================  ======================================

Run R4 also carries the receiver's line controller copies, the record
writer's slot ring and the record unit's crop keys, and every seed is
placed anew, so the rows compare placements as much as netlists.

The forwarded clock's ``DELAYF``, its stepper, the sense synchronizer, the
two registers and the test sequence add to ``tx_link``. Out of context at
200 MHz, seeds 1 and 2 side by side (``make -f tb/unit/tx/tx.mk ooc-tx``),
before (commit e86a5d7) and after:

=========================  =========  =========
Figure                     Before     After
=========================  =========  =========
LUT4                       298        377
Flip-flops                 318        369
Fmax seed 1 (MHz)          243.3      236.4
Fmax seed 2 (MHz)          252.1      250.4
=========================  =========  =========

The small design that showed the ``DELAYF`` packing, with PLL C and the edge
clock driving ``tx_top`` at 150 MHz, reached 249.4 MHz on tx after routing.
Seed 1 of a place and route of the whole image with this change, and with
the calibration work of other units still in progress, reached 191.31 MHz on
tx and packed the ``DELAYF`` at ``X126/Y17``.

The plan flush adds one register and a clear of six framer and fetch
registers. With it ``tx_link`` takes 389 LUTs and 370 flip-flops and reaches
250.8 MHz on seed 1 and 242.1 MHz on seed 2 (236.4 and 250.4 MHz without
it), against 200 MHz, on the RTL of commit 8ec80e3.
