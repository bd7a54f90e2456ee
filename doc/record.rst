Record
======

Every frame that starts is recorded in one slot of the SDRAM ring. The record
writer in the mem domain collects the frame's crops from the pix domain, its
occupancy rows, histogram and drift, and its move list from the plan domain,
and writes them through the one SDRAM controller that also serves host reads.
The host reads records over the bridge while frames stream, so a slot can be
overwritten while the host is reading it. We make this safe with an open mark
written before anything else and a closed mark written after everything else,
and the host checks both. The slot offsets are given in the interface note,
section Record. This note adds the words of the header and summary, the write
order, the acceptance rule and the sizes behind them.

All areas of a record are whole 32-bit words, because the SDRAM data masks are
strapped and a partial word cannot be written. Byte ``k`` of a slot is bits
``8(k mod 4) + 7`` to ``8(k mod 4)`` of word ``k / 4``, so the host sees the
little-endian byte stream that the crop packing is defined on.

Header
------

The header takes the first 32 bytes of the slot.

====  ======  ==========================================================
Word  Bits    Field
====  ======  ==========================================================
0     31:0    mark: 0x4F50_454E open, 0x434C_5344 closed, anything else
              is not a record
1     15:0    frame number, as on the move link
1     22:16   slot
2     31:0    sequence, one more than the newest record in the ring
3..7  31:0    0
====  ======  ==========================================================

The open and the closed header of one record differ only in the mark. The
frame number restarts after a pix reset, so it cannot tell two records of one
slot apart. The sequence can, because it never repeats while the SDRAM keeps
its contents (see Mem reset below).

Summary
-------

The summary follows the header at byte 0x20 and is written once the frame's
list has been committed or discarded.

====  ======  ==========================================================
Word  Bits    Field
====  ======  ==========================================================
0     3:0     status, as in the list trailer
0     4       drift valid
0     5       incomplete: the pix side lost entries of this frame or
              never closed it
0     14:8    site rows recorded: ``ROWS`` for a frame, ``n`` for a band
0     31:16   frame number
1     15:0    ``drift_x``
1     31:16   ``drift_y``
2     12:0    move count
2     27:16   holes
3     6:0     ``x0``
3     14:8    ``y0``
3     20:16   ``HIST_SHIFT``
4     6:0     ``r0``
4     14:8    ``c0``
4     21:16   ``H``
4     29:24   ``W``
5     11:0    HDR0 from the line headers
6     10:0    lines received
6     15      band
6     22:16   band's first site row ``b``
6     31:24   band rows ``Rb``, (lines received - 4) / 12 rounded down, 0
              below 16 lines
7     31:0    0
====  ======  ==========================================================

The occupancy rows and crops of a frame are rows 0 to ``ROWS - 1``, and the
occupancy rows from ``ROWS`` to 99 are written as zeros. Those of a band are
rows ``b`` to ``b + n - 1`` (``spec.rst``, Bands and the repair plan), and its
other rows are not written, so they hold whatever the slot held before. The
host takes the rows of a record from words 0 and 6.

Words 0, 2, 4 and 7 are written by the record writer when it closes the
record. Words 1, 3, 5 and 6 come from the pix side as ``PR_WORD`` entries.
A frame that started with the tables open has no occupancy, histogram or
drift, and those areas are written as zeros. The moves area always holds the
list as sent, header to trailer 1.

Writing a record
----------------

The writer takes two streams, both through dual-clock FIFOs in block RAM inside
``mem_top``. The pix stream (``pix_record_t``, 512 x 75 bits) doubles as the
crop staging buffer. The list stream (``list_record_t``, 512 x 34 bits) carries
every list as the planner read it back from its queue. The writer feeds two
paths into the scheduler:

* The crop path packs crops into words and wins arbitration.
* The record queue carries everything else in the order it is issued: headers,
  the pix side's words, the move lists, the summary and the closed mark.

A write counts as done when the scheduler has issued it to the SDRAM, so any
later read of that address returns the new data. The writer counts pushes and
issues on both paths, and a mark is the push count after the last write that a
later step must wait for.

The record queue's push comes from the writer's holding flags and the queue's
room flag. It enables the queue's write pointer and the writer's push count
instead of entering their adders, so no carry chain follows it.

Pix stream
~~~~~~~~~~

==================  =========================================================
Entry               Action
==================  =========================================================
``PR_FRAME_START``  Open a record in the next slot of the ring with the next
                    sequence. Push the open header into the record queue,
                    word 0 (the open mark) first, then words 1 to 7. A frame
                    that starts with the tables open also gets zeros in its
                    occupancy (words 0x100 to 0x28F), histogram (0x300 to
                    0x3FF) and summary word 1.
``PR_CROP_LINE``    Wait until the open header of the newest record is done,
                    then start a crop line at word
                    ``base + 0x4000 + (6 row + line) x 225``. A line outside
                    100 rows or 6 lines, or one without an open record, drops
                    its crops.
``PR_CROP``         Append the 72 bits to the line's bit stream, LSB first. A
                    full 32-bit word goes into the crop path each cycle, so a
                    line of 100 crops is exactly 225 words. Crops past the
                    100th are dropped.
``PR_WORD``         Write the word at ``base + offset / 4`` of the record with
                    that frame whose pix side is still open. An offset at or
                    above 0xA0000, or a frame with no such record, drops it.
``PR_FRAME_END``    Close the pix side of the record with that frame. Keep the
                    drift valid flag, the entries lost flag (data bit 5) and
                    ``ROWS`` for summary word 0, and set
                    the record's crop mark to the crop push count.
==================  =========================================================

The writer takes at most one entry of each stream every two mem cycles, so
that both FIFOs are popped from a flop. A crop needs 2.25 cycles of word
output, so this never limits the crop path. List entries are held one cycle
more before they act, because their frame numbers are compared with the
record table and their kinds decoded in that cycle. A list therefore goes at
one word every three cycles, 21,600 cycles (162 us) for the longest. Pix words
and frame ends are compared as they are taken and are not held, because every
cycle that a word spends in the writer holds the crops behind it.

Crop lines and crops belong to the newest record. A new crop line, a frame
start or a pix flush drops the bits of an unfinished line, which can only
follow an abort. Entries that arrive while the header scan runs after a mem
reset are dropped, so writing restarts at the next frame start.

List stream
~~~~~~~~~~~

``LR_TARGET`` is kept for the next header. A header (the first ``LR_WORD``)
is matched by its frame number to a record in flight whose list has not
started. The header goes to word 0x400 of the record, each following word to
the next word, and trailer 0 also gives the move count, status and holes.
``LR_LAST`` writes trailer 1 and ends the list. Words past the 8,192 of the
moves area are dropped.

A header that matches no record waits while the pix stream still holds
entries, because its frame start may not have been written yet. Once the pix
stream is empty the list is dropped up to its ``LR_LAST``. When a list starts
for the newer record of two, the older record's list can no longer come,
because lists come in frame order, and the older record is closed without it.

Closing
~~~~~~~

A record is closed when its pix side and its list are done and the crop path
has issued up to its crop mark. The writer then pushes summary words 0, 2, 4
and 7 and last the closed mark into the record queue, so queue order puts them
after every list and pix word of the record. Word 0 holds the trailer status,
and ABORTED (3) when the list did not end with trailer 1. Word 2 is zero in
that case. Bit 5 of word 0 is set when ``PR_FRAME_END`` came with its entries
lost flag, and when a frame start with two records in flight closes a
record whose pix side is still open. The list time limit runs only after the
pix side has closed, so it never sets the bit. A pix flush closes the pix side
without setting it. Word 4 is the ``LR_TARGET`` word, or zero when none came. It
holds the target registers as the planner latched them at the frame start,
so for a frame that started with the tables open it can show a target that
was being rewritten. Summary words 1, 3, 5 and 6 are whatever the pix side
wrote with ``PR_WORD``.

The crops of ``N + 1`` start while the moves and closed header of ``N`` are
still pending, so up to two records are in flight, and with at least two slots
they are always in different slots.

Special cases
~~~~~~~~~~~~~

=====================================  =======================================
Case                                   Rule
=====================================  =======================================
Frame start with two records in        The older record is closed at once with
flight                                 what it has. A missing list gives status
                                       ABORTED. Then the new record opens in
                                       the next slot, which is therefore never
                                       a slot whose record is still open.
No list for 2^24 cycles (126 ms)       The record is closed as above.
after the pix side closed
Pix flush (pix reset seen by the       Every record in flight closes its pix
staging FIFO)                          side as if ``PR_FRAME_END`` came with
                                       ``ROWS`` 0 and drift invalid. Its list
                                       is still awaited.
Plan flush (plan reset seen by the     A list being written ends without
list FIFO)                             trailer 1, so its record closes as
                                       ABORTED with what arrived.
``LR_TARGET`` inside a list            Same as a plan flush for that list.
ABORTED frame                          Closed with what arrived. The crop area
                                       and the occupancy rows after the abort
                                       keep stale bytes of the slot's previous
                                       record. Only header, summary and moves
                                       are valid, and the summary gives the
                                       lines received.
=====================================  =======================================

Host acceptance
---------------

The host reads a record as follows:

1. Read the header. Go on only if the mark is closed.
2. Read the summary and any other areas it needs, in as many SDRAM read
   commands as it likes.
3. Read the header again.
4. Accept the record only if both headers are closed and equal in all eight
   words, and no response of steps 1 to 3 had an error flag set.

A slot that is reopened between steps 1 and 3 shows an open header or a new
sequence in step 3, so a record mixing two frames is never accepted. The host
should avoid the slot being written and the one before it, because those
records are usually still open. Reading the oldest slot is legal but races the
next frame start.

Registers
---------

The mem domain answers reads of these registers at bits 23:20 = 5, and writes
to ``CAPTURE`` and ``CALIBRATION``. Every other mem access is answered with
the error flag, which the bridge reports as bit 3. Each request gets exactly
one answer, two mem cycles after the request, a write as well as a read (see
Reset tree). An accepted write reaches the calibration sequencer in the cycle
of its answer.

==========  ================  ====  =====================================
Address     Name              Type  Content
==========  ================  ====  =====================================
0x500000    RECORD_SLOT       RO    [6:0] slot of the newest record, [8]
                                    that record is still open, [31:16] its
                                    frame. Zero before the first record
                                    after a mem reset.
0x500001    RECORD_SEQUENCE   RO    sequence of that record, 0 before the
                                    first
0x500002    RECORDS_CLOSED    RO    records closed since the mem reset
0x500003    STAGING_PEAK      RO    staging high-water mark since the mem
                                    reset, in bytes of crops (entries of
                                    the pix stream x 9)
==========  ================  ====  =====================================

The read capture registers (section Read capture calibration) keep their
values through a mem reset where the table says so, and hold the given value
after configuration. Bits not listed read 0 and are ignored on a write.

==========  ================  ====  =======  ========================================
Address     Name              Type  Reset    Content
==========  ================  ====  =======  ========================================
0x500004+k  CAPTURE           RW    kept     read [6:0] tap in use, [8] edge in use
            (0 DQ[15:0],                     (1 falling), [9] pass, [10] set by the
            1 DQ[31:16])                     host, [22:16] first tap of the widest
                                             passing window of the last sweep,
                                             [30:24] its last tap, [31] its edge.
                                             Write [6:0] tap and [8] edge as a host
                                             setting, which sets [9] and [10]. 0
                                             after configuration.
0x500006    CALIBRATION       RW    see      write [0] = 1 runs the calibration
                                    content  again. Read [0] running, [1] last
                                             calibration passed, [2] it failed, [3]
                                             delay line sense reversed, [4] sense
                                             check done, [31:16] frames not recorded
                                             because a calibration ran or failed
                                             (saturating). [4:1] are kept, [31:16] is
                                             cleared by a mem reset.
==========  ================  ====  =======  ========================================

A write to either register while a sweep is owed or runs (``CALIBRATION[0]``,
and from configuration to the end of the first sweep) is refused with bit 3 and
has no effect. A ``CALIBRATION`` write with bit 0 clear is taken and does
nothing.

Resets
------

No port of ``mem_top`` accepts a transfer while the logic behind it is in
reset. Every crossing is an async FIFO or a level handshake and is flushed
while either side is in reset.

Mem reset
~~~~~~~~~

* ``pix_ready`` and ``list_ready`` stay high and the entries are dropped, so a
  mem reset never holds the lanes or the planner.
* The records in flight are abandoned. Their headers stay open, so the host
  never accepts them, and the slots are reused in their turn.
* Writes waiting in the crop path and the record queue are dropped.
* The SDRAM is initialized again without the 200 us wait (see Controller),
  so refresh stops for little more than the reset itself and the ring keeps
  its contents.
* The read capture returns to its kept setting, or runs a whole sweep first
  when the reset cut one short or one was requested and had not ended
  (section Read capture calibration). The header scan waits for it, and does
  not run at all while the calibration has failed.
* The writer then reads word 0 and word 2 of every slot. It takes the newest
  record to be the one with the largest sequence among those with an open or
  closed mark, and continues after it with the next slot and the next
  sequence. When no header carries a mark, it starts at slot 0 with sequence
  1. Each returned word is registered before its sequence and mark compares,
  because the returns come from the scheduler by the pins, so the scan takes
  one cycle more.
* Record writing restarts at the next frame start after that scan.
* A host read in progress keeps its length. The usb side sends the words it
  has not received as 0 with ``host_word_lost``, and the bridge ends the
  response with error bit 4. A read started while mem is in reset is padded in
  the same way at once. The next command is taken as usual.

Resuming after the newest record matters. If the writer started again at slot
0 with sequence 1, a pix reset together with a mem reset (a PLL A lock loss
does both) would give the first new record the same header as the old record
in slot 0, and a host read across the reset would accept a mix of the two.

Other domains
~~~~~~~~~~~~~

======  ==================================================================
Reset   Effect in the mem domain
======  ==================================================================
pix     Staging FIFO flushed, records in flight close their pix side (see
        Special cases).
plan    List FIFO flushed, a list being written ends as ABORTED.
usb     The read engine drops the command and the data still in flight and
        then lowers its acknowledge. ``host_idle`` stays low until the usb
        side has seen that, so no command meets words owed to an older one.
======  ==================================================================

The staging and list FIFOs flush their read side a mem cycle after the peer
reset synchronizer, from a register that also gives the writer its flush
level. Their valid flag is a register that sees the synchronizer a cycle
ahead, so no entry shows while the flush is high, and the flush, which
reaches the whole read side, stays out of the writer's takes. The writer
therefore sees a pix or plan reset one cycle later than the synchronizer
alone would show it. The host return FIFO keeps the flush straight from its
synchronizer, because after a usb reset the usb side takes a command in the
cycle in which that flush falls.

Reset tree
~~~~~~~~~~

The mem reset comes from two registers in ``fyne_top`` (the bridge takes a
third, a cycle later) and is fanned out in
``mem_core`` by a chain of nine registers. The incoming reset sets all of
them at once, and the release travels down the chain one register a cycle.
Each register drives one group and can be placed beside it, so no single net
spans the whole domain.

=====  ======================================================  =============
Stage  Group                                                   Release after
=====  ======================================================  =============
0      scheduler (``sdram_ctrl``)                              1 cycle
1      pin-side stage (``sdram_pads``)                         2 cycles
2      arbiter                                                 3 cycles
3      record queue and crop queue                             4 cycles
4      read side of the staging FIFO                           5 cycles
5      read side of the list FIFO                              6 cycles
6      host read engine and the write side of its return FIFO  7 cycles
7      record writer                                           8 cycles
8      the writer's issue counts, calibration sequencer        9 cycles
=====  ======================================================  =============

Assertion is not delayed, and the release of each group is delayed by the
mem cycles in the table.

* Requests go from the writer and the host engine through the queues and
  the arbiter to the scheduler, and each of these leaves reset no later than
  the groups that send it requests. Read returns and the scheduler's ready
  flag go only to the writer, the host engine and the calibration sequencer,
  which leave reset last and ask for nothing before. The pin-side stage follows the scheduler by a
  cycle, and the scheduler sends only NOP for at least 8 cycles after its
  release. The issue counts leave reset a cycle after the writer, when it has
  pushed nothing and so nothing can have been issued.
* The register port takes the incoming reset itself and takes a request in
  the first cycle after it. It decodes the request into registers on
  arrival, because the register bus crossing sits by the bridge, and answers
  from those registers in the next cycle, two cycles after the request. It
  reads the writer's four registers through copies a cycle behind them, and
  the calibration registers as they stand. A read in the eight cycles before
  the writer is released returns the values of the registers after a mem
  reset. A write taken while the sequencer is still in reset sets the kept
  registers, which have no reset, and the sequencer walks to them once
  released.
* The sequencer's kept registers and its tap stepper have no reset at all
  (section Read capture calibration), so that a reset cannot separate a tap
  step from its count.
* In the writer only the control state takes the reset (481 flip-flops). The
  record table, the addresses and the crop bits are loaded before the flags
  that guard them are set, so they have no reset.
* In the scheduler the pure data registers have no reset either, which keeps
  the reset net to the control flip-flops. Each is read only under a flag
  that the reset clears, and the row of a bank is always written before the
  bank opens:

  ===================================  ==================================
  Registers without reset              Read only while
  ===================================  ==================================
  ``cur_addr``, ``cur_data``,          ``cur_valid`` holds a request
  ``cur_source``
  ``dq_q``                             ``dq_release_q`` is low for a
                                       write
  ``issued_source``                    ``issued`` is set
  ``bank_row``                         ``bank_open`` of the bank is set
  ``ret_data``, ``ret_source_pipe``    ``ret_pipe`` marks a read return
  ===================================  ==================================
* The pix, plan and usb sides also sample the incoming reset, through the
  peer reset synchronizers of the three FIFOs. They can see the release up to
  seven cycles before the FIFO side behind it. A FIFO side still in reset
  keeps its pointers at zero and takes up the other side's pointer through
  its own synchronizer once released, so entries written meanwhile are kept
  in order. The writer takes no entry and the host engine no command before
  its own release. The copy in ``fyne_top`` therefore stays the only mem
  reset that crosses to another domain.
* Each register of the chain has a different input, because synthesis merges
  equal registers whatever their attributes.

Controller
----------

The two x16 parts form one 32-bit word. The word address is
``{row[12:0], bank[1:0], column[8:0]}``, so a sequential stream moves to the
next bank at each 2 KiB page. Host byte addresses drop bits 1:0 and 31:26, and
consecutive words wrap at 64 MiB.

The scheduler keeps one row open per bank and works on one request at a time.
A request in the row of the request before it from the same source is a hit at
once and is issued in the next cycle, one READ or WRITE per cycle with burst
length 1, so consecutive words go at full rate. Any other request is looked up
in the bank table in the cycle after it is taken, which costs one cycle at
each change of row, bank or source. A miss precharges the bank if another row
is open, then activates the row. Rows in other banks stay open, so two streams
in different banks only pay the lookup and the bus turnaround when they
alternate. Auto precharge is never used.

All part figures are assumed (typical 133 MHz parts at CAS latency 3). The
controller and every testbench model use the same table.

==============================  ==============  =======================
Figure                          Value           Cycles of 7.5 ns
==============================  ==============  =======================
CAS latency                                     3
``tRCD``, ``tRP``               20 ns           3 each
``tRAS``                        45 ns, 120 us   6 min, 16,000 max
``tRC``                         67.5 ns         9
``tWR``, last data to PRE       15 ns           2
``tRFC``                        66 ns           9
``tMRD``                                        2
``tRRD``                        15 ns           2
READ to WRITE                                   5 (CL + 2), 6 while a
                                                part captures on the
                                                falling edge
Refresh                         8,192 per 64    one per 1,041 on average,
                                ms              at most 8 postponed
==============================  ==============  =======================

READ to WRITE is ours. The parts drive the last read word until ``tHZ``
(5.4 ns) after the edge that follows its CAS latency edge, and the data masks
are strapped, so a write must wait until the bus is free. The falling-edge
capture needs one cycle more (see Interface timing).

Power-up runs once after configuration: 26,700 cycles (200.25 us) of NOP with
the clock running, PRECHARGE ALL, two AUTO REFRESH ``tRFC`` apart, LOAD MODE
REGISTER with 0x030 (burst length 1, sequential, CAS latency 3, programmed
write burst), then ``tMRD`` before the first ACTIVE. A flag without reset
remembers that it ran. After a later mem reset the controller waits 8 cycles
and repeats the sequence from PRECHARGE ALL, because a second 200 us wait
would stop refresh long enough to lose the ring.

A refresh is owed every 1,000 cycles, a little more often than needed. It is
taken as soon as the current request misses or there is none, and is forced
between two requests once four are owed, which keeps the part's limit of 8
with margin. A refresh is PRECHARGE ALL, ``tRP``, AUTO REFRESH and ``tRFC``.
Every row is closed at least that often, which also bounds ``tRAS``.

The row commands are decided from registers next to the decision. The
scheduler copies the open, precharge and activate flags of the current
request's bank into registers of its own, so the decision takes no bank
select, and it compares the row of its buffer's head with the row table in
the cycle that loads a request, so the lookup a cycle later only selects the
bank. The bank timers select among values prepared from their own registers.
With a miss in hand a refresh starts whenever one is owed, so the row
commands test the owed flag itself. The row table takes the row of a request
that waits to activate its bank, because the row of a closed bank is never
compared.

The arbiter feeds the scheduler through a four-entry buffer and keeps one
source for a run. The scheduler takes requests into a two-entry buffer of its
own whose room flag is a register, so the arbiter's pop never waits on the
scheduler's decision. The source of a run is chosen a cycle before its first
take, so a new run starts a cycle after the last one ends:

============  ========  ==============================================
Source        Priority  Run
============  ========  ==============================================
Crop path     1         while it has words
Header scan   2         two words (only after a mem reset)
Calibration   2         eight words (shares the header scan's source)
Record queue  3         while it has words, alternating with host runs
Host reads    3         one burst of at most 64 words
============  ========  ==============================================

A read returns 10 cycles after the scheduler's decision register, with either
capture edge (see Interface timing). Two of them are the pin-side stage
below. A return for the host engine passes one more register, next to the
engine by the bridge.

Pins and I/O cells
------------------

Every SDRAM register sits in the I/O cells (SIOLOGIC on the top banks). They
are fed by one stage of fabric registers in ``sdram_pads``, which carry the
command, address, write data and release on the way out and the read sample
on the way back. The stage leaves the scheduler and the writer free to stay
together while its registers sit by the pins, the data bits 8 to 31 in bank 1
and the rest in bank 0. In reset the stage holds the command at NOP, the
address and bank at 0 and the data bus released. The scheduler also drives
address and bank 0 while it has no request, because its request registers
then hold whatever the empty input buffer gives, so no SDRAM output is
unknown after the first mem clock of a reset. A pack of ``mem_top`` behind a
small wrapper, with the SDRAM pins of ``pins.rst`` and the delay lines in
place (``nextpnr-ecp5 --pack-only``), placed 51 SIOLOGIC with all 32 delay
lines in them and left no I/O register in the fabric.

=======================  ====================================================
Pins                     Cell
=======================  ====================================================
``sdram_clk``            ODDRX1F, ``D0 = 0``, ``D1 = 1``, the inverted clock
address, bank, command   ODDRX1F with ``D0 = D1`` as the output register
``sdram_dq`` out         ODDRX1F with ``D0 = D1``
``sdram_dq`` enable      flop with ``syn_useioff`` on the ``T`` input of an
                         instantiated ``TRELLIS_IO``, one per pin (TSREG)
``sdram_dq`` in          DELAYF (``USER_DEFINED``, ``DEL_VALUE`` 0) into
                         IDDRX1F, the half of the part's edge taken by a
                         fabric select before the stage register
=======================  ====================================================

The sixteen delay lines of a part share their ``LOADN``, ``MOVE`` and
``DIRECTION``, which pass a register of the stage without reset, and the
``CFLAG`` of ``sdram_dq[0]`` comes back through another. The edge select is a
register of the stage without reset as well.

What nextpnr-ecp5 0.11.1 packs, found with small designs:

* ODDRX1F and IDDRX1F always go into the I/O cell, also on the SIOLOGIC of
  banks 0 and 1.
* A flop marked ``syn_useioff`` goes into the input, output or tristate
  register when it connects straight to the pad and every flop of that cell
  has the same reset (LSR) net. A flop with an asynchronous reset next to a
  DDR cell without one fails packing, so no SDRAM I/O flop has a reset. The
  release register is set during reset through its fabric source instead.
* The tristate flop packs only when it drives ``T`` of the pad directly. With
  ``assign pin = oe ? q : 'z`` synthesis puts an inverter between flop and
  pad, so the pad is instantiated as ``TRELLIS_IO``.
* Synthesis merges 32 equal release flops into one, which then cannot sit in
  32 cells. ``(* keep *)`` on the process keeps them apart.
* The output DDR cells have no reset. A cleared cell would drive
  ``RAS = CAS = WE = 0``, which is LOAD MODE REGISTER, because chip select is
  strapped low.
* A DELAYF between the pad and IDDRX1F packs into the same I/O cell as the
  pin's ODDRX1F and its tristate flop, on the SIOLOGIC of banks 0 and 1 and on
  the IOLOGIC of bank 3 alike (three pins each on B9, C10, A9, on A14, C14,
  D14 and on L19, L16, L17, and one of each bank together). The delayed input
  reaches the DDR cell through the cell's ``INDD`` to ``DI`` route, a fixed
  delay that counts in ``d``. A first try failed only because synthesis had
  merged the tristate flops with equal fabric flops, as above.

Interface timing
----------------

Command and write data leave the I/O cells at the rising edge, and the parts
see the inverted clock, which rises half a cycle later. Clock and data leave
through the same cell type in the same bank, so only their skew counts. Read
data is launched by the parts on the delayed clock and comes back through the
board, so the loop delay ``d`` (pad output delay, clock trace, data trace and
input buffer) decides which edge can capture it.

Figures marked A are assumed and must be checked against the parts and the
board.

===================================  =======  ====
Figure                               Value    Note
===================================  =======  ====
``tIS`` input setup at the parts     1.5 ns   A
``tIH`` input hold at the parts      0.8 ns   A
``tAC`` clock to data, CL 3          5.4 ns   A
``tOH`` data hold after the edge     2.7 ns   A
Output skew, clock to any pin        0.5 ns   A
Trace mismatch, clock to any pin     0.2 ns   A
Loop delay ``d``                     3-5 ns   A
Capture setup and hold at IDDRX1F    0.5 ns   A
===================================  =======  ====

Commands and write data at the parts:

* Setup: 3.75 - 0.5 - 0.2 = 3.05 ns against 1.5 ns, 1.55 ns margin.
* Hold: 3.75 - 0.5 - 0.2 = 3.05 ns against 0.8 ns, 2.25 ns margin.

Read data: the READ that the pin-side stage takes at edge ``E`` reaches the
parts at ``E + 1.5`` cycles plus the clock's share of ``d``. Counting from
``E`` in ns, the word is valid at the capture cell from ``31.65 + d`` to
``36.45 + d``, where ``d`` now also holds the delay line at tap 0 and its
route to the IDDRX1F. A tap setting ``t`` adds ``t`` times the tap size to it.
The IDDRX1F gives both of its samples at the same rising edge, ``Q0`` the one
taken at the rising edge a cycle before and ``Q1`` the one taken at the
falling edge half a cycle before. The two capture choices therefore leave the
cell in the same cycle:

====================  =============  ===================================
Edge                  Capture at     Works for ``d + t`` from ... to
====================  =============  ===================================
0, rising (``Q0``)    ``E + 5``,     ``1.05 + tH`` to ``5.85 - tSU``,
                      37.5 ns        1.55 to 5.35 ns
1, falling (``Q1``)   ``E + 5.5``,   ``4.8 + tH`` to ``9.6 - tSU``,
                      41.25 ns       5.3 to 9.1 ns
====================  =============  ===================================

The read latency is 10 cycles for both, and the two parts need no stage to
line up when they capture on different edges. The falling edge of release
1.2 at ``E + 4.5`` reached only ``d`` below 1.6 ns and is gone.

A delay line only adds delay, so with ``T = 127`` taps an edge reaches every
``d`` from its lower limit less ``T`` up to its upper limit. The tap size is
not known (20 to 30 ps, 25 ps assumed), and the windows for both ends of it
are:

==========  ========  =============  =============  ==============
Tap         ``T``     Rising edge    Falling edge   Both
==========  ========  =============  =============  ==============
20 ps       2.54 ns   0 to 5.35 ns   2.76 to 9.1    0 to 9.1 ns
25 ps       3.18 ns   0 to 5.35 ns   2.13 to 9.1    0 to 9.1 ns
30 ps       3.81 ns   0 to 5.35 ns   1.49 to 9.1    0 to 9.1 ns
==========  ========  =============  =============  ==============

The rising edge reaches ``d = 0`` at every tap size, because 1.55 ns is less
than the 2.54 ns of 127 short taps, and the two edges overlap by at least 2.59
ns. Together they cover 0 to 9.1 ns, which includes the 0 to 7 ns that the
image must handle with 2.1 ns to spare.

The calibration takes the centre of the widest window. Where a window is
cut by tap 0 or tap 127 the centre is that of the taps, not of the eye, so
the margin left beyond ``tSU`` and ``tH`` is the smaller distance from the
centre to an end of the valid range. Worked through every 10 ps of ``d``
with the figures above:

==========  ==========================  =============================
Tap         Least margin, 0 to 8 ns     Margin at least 0.25 ns up to
==========  ==========================  =============================
20 ps       0.49 ns at 0 ns             8.61 ns
25 ps       0.55 ns at 8 ns             8.62 ns
30 ps       0.56 ns at 8 ns             8.61 ns
==========  ==========================  =============================

Between the two edges (3.5 to 4.5 ns) the margin stays at 0.64 ns or more,
and at 25 ps the rising edge is chosen up to 3.74 ns, the loop delay at which
both windows are 64 taps wide. The margin falls to zero at 9.1 ns.

A WRITE that the pin-side stage takes five cycles after a READ drives the
pads from ``E + 5`` on, 37.5 ns plus the output delay. The rising edge has
taken its sample by then, since it samples the pad at ``37.5 - t`` ns, but
the falling edge samples at ``41.25 - t`` ns and would take the image's own
write data. While either part captures on the falling edge the scheduler
therefore waits six cycles from a READ to a WRITE. This costs a cycle at each
change from a host burst to a writer run, about 1,075 cycles of a frame's
293,547 (section Efficiency budget), and only on a board whose loop is long
enough for the falling edge.

The read window remains the tightest figure of the interface, and the
calibration measures it on the board after every power-up (section Read
capture calibration). A simulation model of the parts must see the clock, the
commands and the write data through a delay, or it checks a capture that the
board does not have. The unit testbench uses 3 ns by default and runs cases
from 0 to 9 ns.

Read capture calibration
------------------------

``sdram_calibration`` in ``mem_core`` runs after the power-up wait and the
mode register, before the header scan. It owns the delay lines and the edge
select of both parts, and reaches the SDRAM through the header scan's source
of the arbiter, so refresh goes on as usual while it runs.

Sequence
~~~~~~~~

1. Sense check, once after configuration. Both parts are loaded (``LOADN``,
   tap 0) and stepped once with ``DIRECTION`` low. A part that adds a tap
   leaves ``CFLAG`` low. A reversed one tries to remove a tap and raises
   ``CFLAG``, which sets ``CALIBRATION[3]``. ``[4]`` marks the check done,
   and both are kept, so later steps invert ``DIRECTION`` where needed. A
   second load clears ``CFLAG``.
2. Sweep, owed after configuration and after a request. A run of eight
   writes puts the pattern (0x5555AAAA and its complement in turn) at row
   8,191, bank 0, columns 0 to 7, outside the ring, which ends at row 7,679.
   Then for each edge, from tap 0 to tap 127, the sequencer reads the eight
   words back, compares each part's half with the pattern, and extends or
   ends that part's run of passing taps. A run wider than the best window so
   far replaces it, so of two equal windows the earlier (rising edge, lower
   taps) stays. The tap moves only once every read of a setting has
   returned.
3. Result. When both parts have a window, each part takes the edge of its
   widest window and the tap ``(first + last) / 2``, with ``CAPTURE[9]`` set
   and ``[10]`` clear, and ``CALIBRATION[1]`` is set. Otherwise
   ``CALIBRATION[2]`` is set, both parts' ``[9]`` are cleared and their tap
   and edge stay as they were. The windows are written in either case. The
   sweep applies nothing before it ends.
4. Walk. The taps walk to the kept setting, one step every two cycles, and
   the header scan then runs, unless a part lacks ``[9]``.

One setting takes about 34 cycles (a step, eight reads and their returns), so
the sweep takes 67 us and the power-up calibration ends about 268 us after
configuration in the unit testbench (case ``loop_3000``, 8,720 cycles for
the 256 settings).

Kept state
~~~~~~~~~~

Tap, edge, pass and host flag of each part, the windows, ``CALIBRATION[4:1]``
and the flag that a sweep is owed are registers without reset that start at
0 (the flag at 1) after configuration. The stepper, its tap counts and the
register stage of the pads have no reset either, so a step once decided is
made and counted together and the tap counts always match the parts. After
a mem reset the sequencer therefore walks from the taps the parts hold to
the kept setting, which is normally no step, and the scan follows. A reset
that cut a sweep short leaves the flag set, and the whole sweep runs again
before the scan.

Host access
~~~~~~~~~~~

* A ``CALIBRATION`` write with bit 0 sets the owed flag at once and raises
  ``[0]``. Frame starts from then on are dropped and counted in
  ``CALIBRATION[31:16]``, together with the crop lines behind them. The
  sweep starts once no record is in flight, so a record already open is
  closed first. The ring and its sequence are kept, and the next frame after
  the sweep opens the next slot. Frames are dropped from the request on,
  not only from the sweep's start, because with frames arriving every
  2.2 ms a record is nearly always open, and a sweep waiting for a gap
  between recorded frames might never start.
* A ``CAPTURE`` write sets the part's tap and edge, ``[9]`` and ``[10]`` at
  once. The sequencer walks to them as soon as no read is in flight.
* The read engine starts a burst only while the sequencer is idle or waiting
  for the scan with nothing pending, so no burst starts from a request or a
  written setting until the sweep or the walk has ended. A burst under way
  runs to its end at the setting before, and the sequencer changes nothing
  until every word of it has returned. A host read in progress pauses between
  two bursts.
* After a failed sweep nothing is recorded: the writer takes no frame start
  and the scan does not run. Frames are counted as above. Host ``CAPTURE``
  writes of both parts, or a passing rerun, end that state, and the scan then
  runs if it has not run since the mem reset. Host reads still work, at the
  setting the parts hold.

Host reads
----------

``host_start`` is taken while ``host_idle`` is high. The usb side holds the
address and length and raises a request level, which the mem side takes
through a two-flop synchronizer and answers with an acknowledge level. The mem
side cuts the command into bursts of at most ``HOST_BURST_MAX`` (64) words and
starts a burst only when the 128-word return FIFO has room for all of it,
counting the words still in flight. The room is judged from counts two cycles
old, so a burst waits until 66 words are free. The usb side counts the words it
delivers, exactly ``host_length`` per start, and lowers the request after the
last. The mem side lowers its acknowledge once all its reads have returned,
and ``host_idle`` rises when the usb side sees that. A burst also waits while
the read capture calibration holds bursts back (section Read capture
calibration). The engine registers that permission beside itself and reports
back when no burst is under way and no word is in flight.

The mem side's take of a word depends on its own want and credit flags only
and drives registers inside the engine. The request registers towards the
request slice load in every cycle, because the slice reads them only with the
valid flag. The burst count keeps flags for its last two words and the
command count flags for a count above zero and above a burst, so the take
and the start of a burst select among compares made a cycle earlier.

The engine sits by the bridge, often across the top edge from the arbiter,
so its words reach the arbiter through the request slice in ``mem_core``.
Each word first passes a plain stage with no enable (``hs_in``,
``hs_in_valid``), which the placer can put on the way, and is then written
into a ring of eight entries in LUT RAM with ``hs_in_valid`` alone as the
write enable. The arbiter reads the ring at its own pointer, so a take moves
only ``hs_rd``, ``hs_count``, ``hs_valid`` and ``hreq_freed``, about nine
flip-flops, and no data register. The engine sends a word against a credit,
and the slice hands the credit back as a registered pulse when the word
leaves. The stage puts a cycle more into that loop, so a credit returns five
cycles after its take at the earliest, and the engine has five credits to
keep a burst at one word a cycle. The ring holds more words than that, and
the engine's own reset empties the slice.

A mem reset flushes the return FIFO and is seen on the usb side through the
FIFO's reset synchronizer, where the remaining words are padded as lost. A
usb reset drops the request level. The mem side then stops issuing, drops the
returns still in flight and lowers its acknowledge, whose synchronizer resets
high on the usb side, so ``host_idle`` cannot rise before the mem side is
idle.

Slot count
----------

``mem_top`` has a parameter ``SLOT_COUNT`` (default ``RECORD_SLOTS``, 96).
Directed cases cut the ring to two slots by setting it to 2, which
``fyne_top`` does when the testbench defines ``RECORD_SLOTS_2``. The scan,
the ring and the slot field of the header all follow the parameter. The
parameter ``INIT_CYCLES`` gives the power-up wait and must stay at its
default for the parts.

Timing and size
---------------

``make -f tb/unit/mem/mem.mk ooc-mem`` places and routes ``mem_core``, which
is ``mem_top`` without the pads, out of context with the static placer.
``MEM_SEED`` picks the seed (1 by default). Each clock is timed a third above
its own frequency, so the mem clock is timed at 177 MHz.

============  ===================  ===================  ===================  ===================
Netlist       mem, aim 177         pix, aim 133         plan, aim 120        usb, aim 133
============  ===================  ===================  ===================  ===================
Before        125.4, 129.1, 124.9  185.2, 199.8, 197.0  209.2, 223.1, 201.6  177.1, 164.6, 187.8
First round   159.4, 162.9, 162.1  330.4, 312.3, 281.4  316.1, 320.4, 293.9  189.6, 182.3, 187.8
Second round  170.1, 175.6, 172.6  309.9, 282.3, 310.1  312.2, 307.0, 300.8  186.9, 189.6, 187.7
Third round   184.4, 186.5, 174.0  311.0, 297.1, 293.3  314.7, 302.3, 302.2  191.9, 194.2, 192.9
============  ===================  ===================  ===================  ===================

Figures are Fmax in MHz on seeds 1, 2 and 3 after each round of changes. The
mem clock meets its aim on seeds 1 and 2 of the last netlist and misses it on
seed 3 by 1.7%. The other clocks pass.

The first round cut these causes:

* The arbiter chose its source and took from it in one cycle, so the take ran
  from the sources' valid flags through the choice into the host read
  engine's counters (7.75 ns from ``u_arbiter.pick`` through two carry
  chains of ``u_host``). The source is now chosen a cycle ahead into a
  one-hot grant. The host read engine's request valid and the header scan's
  valid are registers, and the host engine judges the return FIFO's room from
  registered counts.
* The crop line index used a multiplier straight from the entry register,
  and the ``MULT18X18D`` alone took 3.07 ns. The index is now formed from
  shifts in a step of its own.
* The record writer's decisions ran into the record table through six to
  eight LUT levels. The table writes of a frame end, a forced close, and the
  start and end of a list now happen a cycle after the step that decides
  them, a register copies the active flag of the current list, a list starts
  from a match judged in the cycle before, each pix state acts on its own
  take, the frame number, kind and offset check of an entry are decoded when
  it is taken, and the flush levels of both crossings are registered, so a
  flush acts on the writer a cycle after the FIFO hides its entries.
* Slot bases are kept as pages of 2^15 words, so header, summary, moves and
  pix word addresses need no 24-bit adder. Crops are shifted into place when
  they are loaded, because the fill before crop ``k`` is 8 (``k`` mod 4).
* The holding registers, the crop register and the scheduler's request
  registers load whenever they are free, and their valid flags alone say
  whether they hold anything, which keeps decisions out of the wide enables.
* The scheduler's timer, refresh debt and gap checks are registered flags.
  Address, bank and data go to the pads every cycle from registers, and only
  the command depends on the decision.
* The FIFOs and queues select between precomputed pointer, count and full
  values instead of adding after the push or pop.

The second round took each cause from the critical path report of a run, with
the register names recovered from the fan-in of each end point:

* The scheduler's ready ran from its decision (``do_rw``) into the arbiter's
  pop, ring pointer and room flag, six LUT levels across two units. The
  scheduler now takes requests into a two-entry buffer whose room flag is a
  register, and its own ready, the refresh tick and both debt flags are
  registers or select among compares of registers.
* The arbiter compared each entry's row with the entry before it after the
  source mux. Each access is now compared with its own source's access
  before it while it is taken, and a change of source is looked up instead.
* The record match compared an entry's 16-bit frame number with the record
  table in the cycle that used it. A pix entry is now compared as it is
  taken, in both places that a word and a frame end carry the frame, and a
  list header is compared a cycle ahead and acts once it has been held a
  cycle. Holding pix words a cycle as well was tried first. It raised
  ``STAGING_PEAK`` of the top-level case ``ci_basic`` from 2,673 to 4,626
  bytes, a full staging FIFO, because each occupancy, histogram and summary
  word holds the crops of the next frame behind it.
* A list word's take ran into the move count, the trailer and the list state.
  List words are decoded a cycle ahead and counted a cycle after their take,
  and an unmatched header is dropped from registers alone.
* The line flag of the crop path had six writers. It has one set and one
  clear term now, the column compare is a register, and the crop register
  is free only when empty, which keeps the packer out of the head's take.
* The record and crop queues moved to block RAM, whose 4 ns clock-to-output
  needs a fabric register before the output ring. They are back in LUT RAM
  since (``mem_queue``), with the same two registers behind the read,
  because on the placed image the block RAM's clock to output left too
  little of the cycle for the route to the register after it.
* The header scan compared each sequence with the newest found in the cycle
  of its return, and a forced close cleared the list flag from the frame
  start decision. Both act a cycle later now. The scan return itself is now
  registered before the compares as well (see Host slice and scan return).

The seeds move by up to 15 MHz from one netlist to the next, so the runs are
listed in order:

===================================================  =====================
Change                                               mem, seeds 1, 2, 3
===================================================  =====================
Start of the second round                            159.4, 162.9, 162.1
Scheduler buffer, own-source row check, frame        166.2, 167.7, 153.7
compares registered, pin-side stage
List words decoded a cycle ahead                     167.6, 165.5, 160.6
List words counted a cycle after their take          155.6, 160.8, 161.8
Queues in block RAM, drop from registers             143.7, 161.3, 161.6
Line flag, ready register                            173.9, 170.5, 163.4
Block RAM output register                            167.5, 178.9, 169.9
Scan compare and crop register                       173.1, 175.3, 160.6
Refresh tick, debt flags, list flag                  159.0, 170.1, 175.0
Pix frames compared at their take                    170.1, 175.6, 172.6
===================================================  =====================

The worst paths of the second round's last run (5.70 to 5.88 ns against
5.65 ns) were the staging FIFO's read side through the pix head's take into
the writer's pix state (seed 1), the record queue's ready into the choice of
the record to close (seed 2), and the list FIFO's read pointer compare into
its own fetch (seed 3).

The third round added the reset tree (see Resets) and cut these causes:

* The list FIFO compared its read pointers with the write pointer in the
  cycle of its gray decode. The compares now use the decoded pointer of the
  cycle before, so the read side sees a new entry a cycle later.
* Each mem FIFO wrote the block RAM output straight into its output ring,
  and the 4.3 ns clock-to-output left 1.4 ns for the route. A fabric
  register now sits between them, as in the queues.
* A summary word went into its holding register in the cycle in which the
  register emptied into the queue, which brought the queue's ready into the
  closing step. A closing word now waits for an empty holding register, so a
  close takes 10 cycles instead of 5.
* Every decision on a held pix or list entry also tested the registered
  flush level. The held entries are now dropped by the unregistered level,
  so a held entry never meets a registered flush and the tests are gone. The
  row and line range of a crop line is checked when the entry is taken.
* The staging high-water mark compared 13-bit byte counts against itself.
  It now keeps the largest entry count and scales it to bytes a cycle later.
* The scheduler's take from its input buffer and the writer's take of a list
  entry are written without the terms that the refresh decision and the
  grants already exclude.

=====================================================  =====================
Change                                                 mem, seeds 1, 2, 3
=====================================================  =====================
Reset tree, list FIFO compare, address and bank 0      160.7, 169.2, 169.0
without a request
Flush tests, crop line check, closing word             175.2, 166.8, 162.1
Fabric register behind the FIFOs' block RAM            166.5, 165.1, 163.9
Staging mark in entries                                179.9, 173.3, 169.6
Pix state kept in binary (dropped)                     143.6, 149.7, 156.4
Scheduler take, list take                              184.4, 186.5, 174.0
=====================================================  =====================

The synthesis recodes the writer's pix state one-hot. Keeping it binary was
tried and lost 13 to 36 MHz. The worst path of the last run on seed 3 (5.75
ns against 5.65 ns) runs from a held list entry's kind and the holding flags
through the list take into the record queue's holding registers, six LUT
levels of which 4.3 ns are routes.

A fourth round took the scheduler's paths from the whole image, where the
mem domain spreads along the top edge and the command decision (8.13 ns on
seed 3 of run J, 3.25 ns of it one route) misses the 133.3 MHz clock:

* ``do_rw`` selected its bank's ``rcd_ok`` with the request's two bank bits.
  ``cur_rcd_ok`` is now a register of its own, loaded with each request from
  the bank timer of the buffer's head and kept up to date while the request
  waits, so the decision is two LUT levels of flip-flops. The unit testbench
  compares it with the bank's flag in every cycle that holds a request, and
  fails when its update leaves out a row activation.
* The refresh debt added both events after the refresh decision. Its
  neighbours now come from the register alone, and ``ref_issue`` selects last.
* The host engine sits by the bridge, across the top edge from the arbiter,
  and its take came back from the arbiter's grant into its address and burst
  counters in the same cycle (8.59 ns, 7.30 ns of it routes, 29 failing end
  points on seed 1 of run L). A two-entry slice in ``mem_core`` now stands
  between them, so the engine sees a ready and the arbiter a valid that are
  flip-flops. The slice was rebuilt after run X (see Host slice and scan
  return). A burst still passes one word a cycle, and the unit rate run
  gave 215.0 MB/s to the host against 215.1 before (214.7 MB/s with the
  rebuilt slice).
* The closing word was chosen from the record table by ``close_word`` and
  ``close_index`` in the cycle of its grant, four LUT levels into the
  holding register (7.65 ns on seed 1 of run L). ``close_pre`` registers it
  every cycle, and a word is granted only when both selects have held for a
  cycle, which delays the first word of a close by one cycle. The unit
  testbench compares ``close_pre`` with the word in every granting cycle and
  fails, as do the record compares, when the hold condition is left out.

======================================  =====================
Netlist                                 mem, seeds 1, 2, 3
======================================  =====================
Third round (this machine)              182.1, 179.8, 174.3
Bank timer register, debt neighbours    168.1, 181.1, 177.7
Host slice, closing word register       180.3, 177.8, 176.6
======================================  =====================

Seed 1 of the second netlist and seed 3 of the third end in the writer's
frame start decision (``force_old`` into ``head_line_ok`` and
``head_offset_ok``, five to six LUT levels, 4.3 to 4.4 ns of routes), which
this round did not change. Seed 1 of the third ends in the staging FIFO's
block RAM output (4.26 ns clock to output and 1.28 ns of route).

None of these changes alters a record's contents, the ordering rules above
or a register. List words take a cycle longer each since the second round,
and the rates are those of the unit testbench below.

Resources of ``mem_core`` synthesized flat for the timing runs:

=============  =======  =======  =======  ==================================
Resource       Before   Second   Third    Use
=============  =======  =======  =======  ==================================
LUT4           3,029    2,902    2,842
CCU2C          417      418      417
TRELLIS_FF     2,738    2,792    2,960
DP16KD         5        9        9        staging FIFO 3, list FIFO 1, host
                                          FIFO 1, record and crop queues 2
                                          each
DPR16X4        135      94       94       output rings, arbiter ring,
                                          scheduler buffer
=============  =======  =======  =======  ==================================

Most of the third round's flip-flops are the 141 fabric registers behind the
FIFOs' block RAM and the 8 that the reset chain had then. The chain has had
nine registers since the issue counts got a reset of their own (commit
8dbe058). The pin-side stage adds 83 flip-flops in ``sdram_pads``, which is
not in ``mem_core``. The record and crop queues have since moved to LUT RAM,
so the four block RAMs that the table gives them are no longer used.

Host slice and scan return
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run X of the whole image (``runs/pnr_repair_first.rst``) missed the mem clock
on seed 3 with 104 failing end points, from ``make endpoints``:

=====  =======  ===========================================================
Count  Worst    Path
=====  =======  ===========================================================
100    8.99 ns  ``hs_main_valid`` into the ``hs_ring`` enables, 7.88 ns of
                routing
3      7.84 ns  ``hs_main_valid`` into ``hs_main_free``
1      7.66 ns  ``u_ctrl.ret_data`` into ``u_writer.scan_seq_newer``
=====  =======  ===========================================================

The host slice sat by the host engine at about x 88 and the arbiter at about
x 37. In every cycle ``hs_main_valid`` went to the arbiter's ``src_take``,
came back as ``hs_main_free`` and fanned out to 125 ring enables. The slice is
now a plain stage and a ring in LUT RAM that the arbiter reads at its own
pointer (see Host reads), so a take reaches no data register, and the engine
has five credits instead of four. The header scan compared the 32-bit
sequence straight from the scheduler's return register. The writer now
registers the return (``scan_word_valid``, ``scan_word``) before the
sequence and mark compares, and the scan ends a cycle later, once per mem
reset. Seed 1 came close with ``ctrl_rst`` into the reset of about 360
scheduler flip-flops (7.37 ns), so the scheduler's pure data registers, about
196 flip-flops, no longer take the reset (see Reset tree).

``tb-mem`` and ``tb-mem-four-state`` pass with these changes. The whole image
has not been placed and routed with them. These paths of the mem domain were
within 10% of the period on run X and were not changed:

* ``close_pre`` selection, 7.27 ns (seed 3),
* ``head_is`` into the ``word_addr`` enables, 6.88 ns (seed 3),
* the arbiter's ``crop_held`` into the slot RAM, 6.79 ns (seed 3),
* ``pix_held`` into the record queue's write enable, 6.79 ns (seed 3),
* the host engine's ``command_seen`` into ``next_addr``, 6.79 ns (seed 1).

The last of these failed seed 1 of run AB by 0.01 ns (7.51 ns, the
synchronizer of the command level placed by the bridge at (124,6) and
``next_addr`` at (50,8), ``runs/pnr_repair_4.rst``). The engine now
registers the synchronized level once more beside itself, so a command
starts a mem cycle later, while its payload is held for the whole command.
``tb-mem``, its self-test and ``tb-mem-rate`` pass with it.

Run D2 then missed mem on seed 4 from the engine's ``mem_state`` into the
enables of ``next_addr``, which the placer had put by the slice, 54 columns
from the engine (7.43 ns of routing). The engine now has no ``next_addr``:
its request address is a counter that loads the command's address a cycle
after the engine takes the command, when no word can be taken, and steps a
cycle after each take, with ``req_valid``. A word sent therefore carries
the address of its take as before, and the counter's enables are two
registers of one load each.

Frame open and slot ring
~~~~~~~~~~~~~~~~~~~~~~~~

The frame open in ``P_OPEN`` used to step the slot ring (``next_seq``,
``next_slot`` and ``next_page``, 48 flip-flops) and write the record table in
the cycle of its decision. Two runs of the whole image missed the mem clock
on that decision:

- Seed 1 of run AC (128.14 MHz), from the registered pix flush into
  ``newest_page``, ``next_seq`` and ``next_slot`` (7.80 ns, 7.05 ns of
  routing across 33 columns).
- Seed 4 of run R3b (132.15 MHz), after the first change below, from
  ``open_flushing`` through the open decision into ``next_seq`` (7.57 ns,
  6.63 ns of routing).

We made two changes:

- The open gates on ``open_flushing``, a flush register of its own (commit
  894bdb6). It is fed by an instantiated LUT4, so yosys keeps it apart from
  ``pix_flushing`` and the placer can put it by the record table. Both
  registers follow ``pix_flush`` in the same cycle, so a flush stops an open
  exactly as before.
- The open sets ``slot_taken``, and the ring steps a cycle later (commit
  6541d6e). The open still takes the slot, page and sequence before the
  step, and the next open comes only after the header words of this one, so
  it always sees the stepped ring. Record contents, ``RECORD_SLOT`` and
  ``RECORD_SEQUENCE`` are unchanged. ``tb-mem`` and ``tb-mem-rate`` passed
  on that commit.

============================  ==========================================
Run                           mem (MHz), seeds 1/2/3/4
============================  ==========================================
AC (commit 68d0821)           128.14 / not routed / 135.89 / not routed
R3b, ``open_flushing``        not routed / 137.25 / 141.70 / 132.15
R4 (commit 753ba5d), both     144.78 / 138.06 / 141.52 / 136.82
target                        133.3
============================  ==========================================

Every seed of run R4 meets the mem clock. Run R4 also carries the line
controller copies of the receiver, the move queue's group resets and the
record unit's crop keys, and every run places the image anew, so the rows
compare placements as much as netlists.

Read capture calibration
~~~~~~~~~~~~~~~~~~~~~~~~

The calibration sequencer sits in ``mem_core`` and the delay lines and the
edge select in ``sdram_pads``. ``ooc-mem`` had stopped at elaboration since
the record writer instantiated a ``LUT4``, because its synthesis read no cell
library, and now reads the one of the main flow. Both netlists below were
built and placed on this machine with that fix, seeds 1 and 2 side by side.

==========================  ====================  ====================  ====================  ====================
Netlist                     mem, aim 177          pix, aim 133          plan, aim 120         usb, aim 133
==========================  ====================  ====================  ====================  ====================
Before (commit 4ccb3c8)     183.6, 186.4          307.3, 317.1          317.9, 302.5          182.8, 194.1
With the calibration        179.1, 181.6          307.2, 316.7          330.8, 315.6          194.9, 194.0
==========================  ====================  ====================  ====================  ====================

The worst mem paths of the second netlist are not in the new logic: on seed
1 the scheduler's ``issued_source`` into the writer's 16-bit issue count
(5.58 ns, 3.97 ns of routing, 2.60 ns of it one route), on seed 2 the
writer's pix take into ``head_line_ok`` (5.51 ns). An earlier netlist in
which the header scan and the calibration shared the scan source through a
select reached 172.3 MHz on seed 2, with the select in the arbiter's run
decision, so their valid and last flags are now combined without one.

==============  ========  ========  =====================================
Resource        Before    Now       Use of the difference
==============  ========  ========  =====================================
``mem_core``
LUT4            2,913     3,337     sequencer 332, register port 130
                                    (seven words instead of four), scan
                                    source and holds
CCU2C           422       472       tap counts, windows, centres, frame
                                    count
TRELLIS_FF      3,436     3,703     sequencer 240, arbiter and holds
DPR16X4, EBR    157, 5    157, 5
``sdram_pads``
LUT4            0         32        edge select
TRELLIS_FF      115       124       delay line controls, edge, CFLAG
DELAYF          0         32
==============  ========  ========  =====================================

The sequencer's figures come from a synthesis of ``mem_core`` that keeps the
hierarchy. ``make size-check`` on the whole image gave the SDRAM unit 5,296
LUT positions and 3,896 flip-flops against the 4,739 and 3,670 of its
reference, 11.8% and 6.2% more, so its LUT positions stand above a tenth and
are listed by the check.

Sizes and rates
---------------

Record size
~~~~~~~~~~~

======================  ==================================  ==========
Area                    Worst case                          Bytes
======================  ==================================  ==========
Crops                   10,000 sites x 36 pixels x 1.5 B    540,000
Moves                   7,203 words (header, 7,200 moves,   28,812
                        two trailers)
Occupancy               100 rows x 16 B                     1,600
Histogram               256 x 4 B                           1,024
Header and summary      2 x 32 B                            64
Total                                                       571,500
======================  ==================================  ==========

The crop area ends at 0x10000 + 540,000 = 605,536 bytes, inside the 640 KiB
(655,360 byte) slot with 49,824 bytes to spare. The ring of 96 slots takes
96 x 640 KiB = 60 MiB of the 64 MiB in the two 256-Mbit parts, and holds
96 x 2.2016 ms = 211 ms of frames.

Bandwidth
~~~~~~~~~

A line takes 86 symbols of 12 bits at 600 Mb/s, which is 1.72 us, and a frame
of 1,280 lines takes 2,201.6 us. The two x16 parts at 133.33 MHz move 4 bytes a
cycle, 533.3 MB/s peak.

=========================================  ============
Quantity                                   Value
=========================================  ============
Record rate, 571,500 B per 2,201.6 us      259.6 MB/s
of which crops, 540,000 B                  245.3 MB/s
Host share                                 125 MB/s
Total                                      384.6 MB/s
Efficiency needed, 384.6 / 533.3           72.1%
=========================================  ============

The customer's figures contradict each other. At 70% efficiency the memory
gives 373 MB/s, and with the record's 259.6 MB/s that leaves the host 114
MB/s, not 125. We keep the host's 125 MB/s, which is the figure seen from
outside, and make 72% a target of the controller. Missing it goes on the
list of known problems and is never a reason to lower the host figure.

The full-length cases of the release 1.1 run (``make release`` on commit
ac12c11, ``runs/release_1_1.rst``) measured these rates. Each figure is the
lowest over the frames, bands or stream cases of the run.

==============================================  ========  ==========
Quantity                                        Target    Measured
==============================================  ========  ==========
Frame crops over the readout                    245 MB/s  245.2 MB/s
Band crops over the readout                               260.1 MB/s
SDRAM data cycles while records and host        72%       72.2%
reads stream
Host, frames and bands at the specification's   125 MB/s  133.1 MB/s
spacing
Host, bands one line time apart                           132.3 MB/s
==============================================  ========  ==========

The host reads flat out in the stream cases. Band crops are judged by their
last write, which came at most 10.9 us after the band's readout against
20.6 us (section Bands). No host rate is set for bands closer than the
specification's spacing, so that figure is only reported.

Efficiency budget
~~~~~~~~~~~~~~~~~

The controller keeps one row open per bank, and the bank bits sit just above
the column bits so that a sequential stream moves to the next bank at each
2 KiB page. Host reads are cut into bursts of at most 64 words. Writer runs are
as long as their data allows, one crop line of one site row (225 words) at
most between page changes. The SDRAM figures below are assumed, typical of
133 MHz parts, and must be checked against the parts fitted.

=========================  =============================  ========
Assumed figure             Value                          Cycles
=========================  =============================  ========
CAS latency                                               3
``tRCD``, ``tRP``          20 ns                          3 each
``tRFC``                   66 ns                          9
Refresh                    8,192 rows per 64 ms           every 1,041
Page                       512 columns x 2 parts          512 words
=========================  =============================  ========

Over one frame of 293,547 mem cycles:

=====================================================  ========
Item                                                   Cycles
=====================================================  ========
Record data, 142,875 words                             142,875
Host data at 125 MB/s, 68,800 words                    68,800
Refresh, 282 x (``tRP`` + ``tRFC``)                    3,384
Host bursts, 1,075 x (9 before, 10 after)              20,425
Writer page changes, 1,100 x 6                         6,600
Total                                                  242,084
=====================================================  ========

The writer's page changes are 600 crop-line runs, 264 page crossings inside
them, 100 occupancy rows and about 115 bursts of moves, about 1,100 in all.
The memory is busy 82% of the time and the data cycles are 87% of the busy
cycles. With the host reading flat out, the spare 51,000 cycles carry about
600 more host bursts, which puts the sustained efficiency near 85% and the host
near 196 MB/s. The 72% target therefore has a margin of about 13 points.
The unit rate run (section Unit testbench) shows it with the host reading
flat out, 87.7% and 214.7 MB/s. The top-level stream cases cannot, because
their host reads through the bridge, whose port gives at most 200 MB/s and
about 155 MB/s with the FT601 model's refusals (``bridge.rst``). The 72.2%
of the release 1.1 run (section Bandwidth) is therefore most likely set by
what the record and that port ask for rather than by the controller. No run
has separated the two.

Crop staging
~~~~~~~~~~~~

Crop pixels arrive only on crop lines, 6 of every 12 lines. During those six
lines (10.32 us) a site row delivers 6 x 900 = 5,400 bytes, 523 MB/s. At 70% of
the peak the memory takes 3,853 bytes of them, so 1,547 bytes are left in
staging at the end of the burst. Before the first crop word can go out, the
controller may have to finish the longest access it cannot pre-empt:

================================================  ========
Access                                            Cycles
================================================  ========
Host burst with its page changes, 64 + 19         83
Refresh                                           12
Page change for the crop stream                   6
Total                                             101
================================================  ========

101 cycles are 0.76 us, in which another 396 bytes of crops arrive. The crop
lines alone therefore need 1,547 + 396 = 1,943 bytes. The staging FIFO holds
512 entries of 9 bytes of crops (4,608 bytes, three EBR as 512 x 36 for the
75-bit entry) in its block RAM. Its read side holds at most four more between
the RAM read register, the fabric register and the output buffer, and the
count behind ``STAGING_PEAK`` includes them, so a full FIFO reads 516 entries
(4,644 bytes). The top-level testbench fails a run whose ``STAGING_PEAK`` is
higher. The backlog drains in about 4.1 us of the 10.32 us without crop
pixels. A host burst of 512 words would take 531 cycles, in which 2,084 bytes
of crops arrive, and a 2 KB buffer would overflow. Host bursts are capped at
64 words for this reason.

The pix words share the staging with the crops, and the writer is slower on
them. It takes a word every three mem cycles (44.4 a microsecond), against
2.25 cycles for a crop, and the crops behind a word wait for it. Most words of
a frame come in one group after its result, which is ready at about the time
the next frame starts. The arrival rates below were measured on commit
60bdf8a:

==============================  ============  =============================
Words after the result          Entries       Arrival
==============================  ============  =============================
Zero occupancy rows ``ROWS``    4 (100 - R)   one a pix cycle, 100 per us
to 99, or all rows of a frame
that started with the tables
open
Histogram                       256           about 33 per us
Summary words and frame end     5
==============================  ============  =============================

The next frame's first crops arrive about 9.0 + 1.72 ``y0`` us after its
start. Counting the words from that start, they are through after
``(4 (100 - R) + 261) / 44.4`` us at the writer's rate, and not before the
histogram has arrived, ``4 (100 - R) / 100 + 7.8`` us. The first crop lines
wait behind them for

``T = max((4 (100 - R) + 261) / 44.4, 4 (100 - R) / 100 + 7.8) - 9.0 - 1.72 y0`` us

when this is positive. Crops that arrive during ``T`` all stay, and the rest
of the six crop lines leaves 150 bytes a microsecond as above. Behind a
backlog the crop path keeps its grant, because a run lasts while its source
has words, so only the access under way when the words end adds its 396
bytes. The staging must therefore hold

``523 T + 150 (10.32 - T) + 396 = 1,943 + 373 T`` bytes.

* With ``R`` = 100 the words are through after 7.8 us, paced by the
  histogram, and ``T`` is zero. Full-size frames need the 1,943 bytes of the
  crop lines alone.
* ``T`` is zero for ``R`` of 69 or more at any ``y0``, and for ``y0`` of 4 or
  more at any ``R``.
* The worst case is ``R`` = 1 and ``y0`` = 0, with ``T`` = 14.8 - 9.0 = 5.8
  us and a need of 4,106 bytes, which leaves 502 bytes of margin.

The writer's rate is the one figure here that the host could lower, because
the record queue alternates with host bursts. In a run at ``R`` = 1 with the
host reading flat out the writer still took 46 words a microsecond. At 40 a
microsecond the need at ``R`` = 1 would be 4,713 bytes, and the staging would
run full for ``R`` of 3 or less.

A frame that starts with the tables open adds 5 us to ``T``, because the
writer first zeroes its areas (665 entries at one a mem cycle) and takes no
entry meanwhile, while the words of the frame before are already arriving.
After a full-size frame that gives ``T`` = 5.0 + 5.9 - 9.0 = 1.9 us and
2,652 bytes. A frame that started with the tables open also sends zero rows
for all 100 rows and its histogram, the case ``R`` = 0. Two frames in a row
that start with the tables open, which is normal while tables are loaded over
more than one frame, therefore give ``T`` = 5.0 + 14.9 - 9.0 = 10.9 us, longer
than the six crop lines of site row 0, and the staging runs full. So does a
frame with ``R`` of 41 or less before a frame that starts open.

When the staging is full, the pix stream moves at the writer's word rate, one
entry every three mem cycles, until the words are through, and the lanes
keep the crops. Frames that start with the tables open have no occupancy
rows, and the rows of the frame before were all sent ahead of its result, so
nothing is lost.

The short CI frames have ``R`` of 6 to 8 and mostly ``y0`` = 0, so every frame
after the first waits as above. The frame length ``F`` does not change ``T``. Peaks of
the top-level cases on commit 60bdf8a:

=====================================================  ================
Case                                                   ``STAGING_PEAK``
=====================================================  ================
``ci_thirty_per_row``, ``y0`` = 76 (zero rows only)    1,854
``ci_origin_max``, ``y0`` = 76 (zero rows only)        1,971
``ci_low_light``                                       2,115
``ci_record_r4_longest_read``                          2,358
``ci_starvation``                                      2,493
``ci_basic``                                           2,628
``ci_bad_target``                                      2,664
``ci_stall``                                           2,673
``ci_thirty_origin_zero``                              2,700
``ci_edges``                                           2,754
``ci_record_r5_skew``                                  2,952
``ci_basic`` read with the ``stream`` scenario         2,736
The same with ``R`` = 1 and 100 lines                  2,799
``ci_tables`` (frames 1 and 2 start open)              4,644
``full_record_stream`` (``R`` = 100, commit 4c4e321)   594
=====================================================  ================

The two rows with the ``stream`` scenario were run from copies of the case
definitions with ``record_scenario`` set, and are not part of CI. A copy of
``ci_tables`` read that way gave 4,644 bytes as well, but its host was not
reading while the staging filled.

In ``ci_basic`` the first crops of frame 1 came 9.0 us after its start, while
the writer was still taking the 368 zero rows and the histogram of frame 0.
The SDRAM carried only those record words then, with no host read, header
scan or power-up wait, so the writer and not the memory set the pace. With
``y0`` = 76 the words end long before the first crop line, and the peak is
the zero rows alone, which arrive at 100 a microsecond and leave at 44. That
predicts 205 and 209 entries for the 368 and 376 zero words of the two cases,
against 206 and 219 measured. The pix stream never stopped for 100 pix cycles
or more in these runs, also in ``ci_tables``.

``STAGING_PEAK`` reports the high-water mark for the full-length run.

Bands
~~~~~

A band writes its crops faster than a frame, because its windows cover every
line but the last four, where a frame has 76 lines without a window. A band
of ``Rb`` rows has ``12 Rb + 4`` lines and a record of

``5,400 Rb + 16 Rb + 1,024 + 64 + 4 m`` bytes

for a list of ``m`` words (crops, occupancy, histogram, header and summary).
The longest repair list has 960 row moves (16 spare rows of 60 columns) and
3,600 column moves, 4,563 words with the header and trailers, whatever the
band's size.

===========================  =========  ==========  ==========  ==========
Band                         Lines      Bytes       Back to     52 lines
                                                    back        apart
===========================  =========  ==========  ==========  ==========
76 rows, longest list        916        430,956     273.2 MB/s  258.8 MB/s
100 rows, longest list       1,204      560,940     270.6 MB/s  259.7 MB/s
76 rows, no move             916        412,716     261.7 MB/s  247.9 MB/s
Frame, longest list          1,280      571,500     259.6 MB/s
===========================  =========  ==========  ==========  ==========

Back to back means the minimum gap of 86 TRAIN symbols, one line time. The
record of a 76-row band back to back with others then needs 273.2 MB/s, and
at the 72.1% efficiency that a frame stream needs the host is left 111 MB/s.
The head therefore leaves at least 52 line times after a band's last line
before the next line 0. Over the band and that gap the 76-row band needs
258.8 MB/s, under the frame's 259.6. The 100-row band needs 259.7 MB/s, 0.1
MB/s above a frame, which the 72.2% measured in the release 1.1 run covers
(section Bandwidth). Bands closer together are received and recorded as
usual, and planned while the pix-to-plan crossing has room (``spec.rst``,
Spacing). At 72.1% the host's share would fall by the difference, to about
111 MB/s back to back. In the release 1.1 run the host
still read 132.3 MB/s with bands one line time apart
(``full_band_stream_tight``), against 133.1 MB/s at the specification's
spacing.

A band's crops do not come at the line rate. The record unit holds the six
crop lines of row ``b + i`` until the band has received its line ``12 i +
15``, so that a band of the wrong length records no crop of an incomplete
row (``detector.rst``, Bands), and then sends them at the merger's rate. A
burst of 5,400 bytes can come in 7.5 us, 720 MB/s. With the memory taking
373 MB/s of it, 2,602 bytes are left at the end of the burst, and with the
396 bytes of the longest access that cannot be pre-empted the staging needs
2,998 bytes of its 4,608. The next burst comes 12 line times later, when
the staging has long drained. The first crops of a band come after its line
15, so the words of the record before it never hold them back.

The top-level testbench fails a run with bands whose ``STAGING_PEAK`` is above
2,998 bytes, as long as no frame of the run needs more. This holds when every
frame has 69 rows or more and none started with the tables open, because
``T`` is then zero after a frame and after a band, which sends no zero rows.
Runs with shorter frames print the peak and leave it unchecked against this
figure.

Protocol model
--------------

``model_check/record/record.m`` is a Murphi model of the commit protocol at the
smallest size at which the writer and the host collide: 2 slots, 3 frames,
records of 2 data words (word 0 a crop through the staging path, word 1
through the record queue), and a host that may read either slot at any time.
It assumes these ordering rules:

* Writes of one path are done in the order issued.
* The controller picks among the crop path, the record queue and the host read
  in any order. This includes crop priority as one case.
* Host reads are done in order, one word per access, so every interleaving of
  bursts up to 64 words is included.
* A write acknowledge for a record that the writer is not writing is an
  error, and so is an acknowledge that the writer does not expect.

One mem reset and one pix reset may happen at any point. The model checks
that the host never accepts a mixed record, a record that was never closed or
the headers of two different records, that no data word is written before
its open header, that the closed header is written after the data, that every
frame is recorded and every host read ends (liveness), and that no state is
stuck. ``make model`` runs it and three planted variants.

==================  =======================================  ==========  ======
Run                 Result                                   States      Time
==================  =======================================  ==========  ======
record              no error, covers hit                     966,219     8 s
header_last         data written before the open header      33          0 s
header_last_host    accepted a mixed record                  13,201      0 s
restart_at_zero     accepted the headers of two records      214,613     0 s
==================  =======================================  ==========  ======

``header_last`` writes no open header and closes the record with the header
alone. The host-only
variant drops the writer's own checks to show what a host would see.
``restart_at_zero`` restarts the ring at slot 0 and sequence 1 after a mem
reset, which is why the writer resumes after the newest header.

The model leaves out the record contents beyond two words, the summary and
moves areas, the ring beyond two slots, the timing of crop priority and
refresh, a usb reset (the host then drops the read, which the model covers as a
rejection), and power-up contents that happen to carry a valid mark.

Testbench cases to add
~~~~~~~~~~~~~~~~~~~~~~

Both cases cut the ring to two slots with the record writer's slot count
parameter and check every record the testbench host accepts against the
model's record of the frame in its header.

* Header reopened during a read. Frames 0 and 1 are recorded in slots 0 and 1.
  Just before line 0 of frame 2 the host reads the header of slot 0, then
  waits until frame 2 has written its open header and first crop line there,
  reads the crop area and the occupancy, and reads the header again. The
  second header must be open with frame 2, and the host must reject. With the
  header written last, the host would see frame 0 closed twice and accept crops
  of frame 2.
* Reset between header reads. Frames 0 and 1 are recorded. The host reads the
  header of slot 0 (frame 0, sequence 1) and the summary. Before frame 2
  starts, pix and mem are reset together between two SDRAM read commands. The next frame is numbered 0
  again and must go to slot 0 with sequence 3. The host reads the crop area and
  the header again, sees sequence 3 and rejects. A read of slot 0 that starts
  after the record is closed must be accepted and match the model.

A third case covers the bridge. With a 4,096-word read of slot 0 in progress,
the mem domain alone is reset at word 1,000. The response must carry 4,096
data words, zeros after the reset point, and a status word with error bit 4
and the words completed. A register read issued in the first usb cycle after
the response must be answered normally, and the abandoned record must stay
open.

Unit testbench
~~~~~~~~~~~~~~

``make -f tb/unit/mem/mem.mk tb-mem`` runs ``tb/unit/mem/tb_mem.sv`` in
Verilator. It drives ``mem_top`` with four slots through the primitive models
and a checking model of the parts (``sdram_check.sv``) behind a board delay
on the clock, the commands and the write data (3 ns unless ``+board_ps``
gives another). The model keeps the memory contents and fails a run on any of
these:

* a command before the power-up PRECHARGE ALL, a wait below 200 us, fewer
  than two AUTO REFRESH before LOAD MODE REGISTER, a mode word other than
  0x030
* ``tRCD``, ``tRP``, ``tRAS`` minimum and maximum, ``tRC``, ``tWR``,
  ``tRFC``, ``tMRD`` and ``tRRD``
* more than 8 refresh intervals of 1,041 cycles owed
* a column command to a closed bank, auto precharge, or a WRITE less than 5
  cycles after a READ

Read data is driven from ``tAC`` after the edge before the CAS latency edge
to ``tOH`` after it, and released outside that window.

The sequence starts from a ring whose newest header is in slot 2 (sequence
42) and whose slot 3 carries a mark that is not a record. Every list carries a
target of its own frame. The testbench also fails a run when the writer's
copy of the current list's active flag differs from the record table outside
the cycle in which the table is written. ``sdram_ctrl_check.sv``, bound into
the scheduler, fails it in any cycle in which a row command differs from the
one that the bank's own flags give, the lookup's row compare differs from
the compare with the current request, or the refresh flags and the refresh
start differ from the rule of section Controller, counted by the checker
itself. The testbench further checks the host engine's count flags against
its counts, and that each FIFO shows an entry exactly when its output buffer
holds one and no flush is up. It also checks that each of the five host
credits that the engine lacks stands for a word on its way to the slice, in
its stage or ring, or being freed, that the slice's valid flag is set exactly
when the ring holds a word, and that no word enters a full ring.
``tb-mem-credits-fails`` runs the bench on a copy of the engine with four
credits, and passes only if this check fails the run.

==========================================  ================================
Step                                        Check
==========================================  ================================
Scan after power-up                         frame 0 goes to slot 3, sequence
                                            43
Frames 0 and 1 overlapping (frame 0's       every word of both records,
words and end after frame 1's start), 300   crops, moves, summary and
and 25 moves                                header
Frame 2 with the tables open, empty list    zeroed occupancy and histogram,
                                            RECORD_SLOT, RECORD_SEQUENCE
Host reads of a closed record, also while   every word against the memory
frame 3 streams
Mem reset at word 500 of a 3,000-word read  3,000 words, the rest lost and
                                            zero
Read started during a mem reset             all words lost at once
Register read in the first cycle after the  answered at once, and the 16
reset, and a read started as soon as the    words read correctly
usb side sees the release, while the reset
tree still holds the host engine
Frame after the mem reset                   slot 3, sequence 47, closed
Usb reset at word 700 of a read, then a     the new read is correct
read at once
Pix reset in the middle of a frame          record closed with its frame,
                                            status ABORTED, summary bit 5
                                            clear
Frames 6, 7 and 8 before any of their       record 6 closed by the third
lists, then the lists of 7 and 8            frame start, ABORTED with word 2
                                            zero, records 7 and 8 complete
Frame 9 whose frame end has the entries     summary bit 5 set, the rest of
lost bit                                    the record as sent
Frame 10 without its frame end, then        record 10 closed by the start of
frames 11 and 12                            frame 12 with summary word 0 of
                                            ABORTED, ``ROWS`` 0 and bit 5
                                            set, records 11 and 12 complete
Read of 192 words, whose bursts leave 128   every word against the memory
and 64 words to request
==========================================  ================================

Results of a run on commit 324141b, whose host engine registers the command
level once more:

=============================================  ==============================
Item                                           Result
=============================================  ==============================
Record words compared (three, four records,    7,804, 10,631, 10,631,
after the mem reset, after the forced close,   5,854, 7,240, 0 wrong
with the incomplete flag), wrong
Host words delivered (lost), bad               9,250 (2,509), 0
SDRAM timing errors                            0
``tb-mem-selftest`` (model ``tRCD`` of 4)      150 ``tRCD`` errors, run fails
=============================================  ==============================

The run on the RTL with the read capture calibration gave the same figures,
with 2,048 reads and 8 writes more for the power-up sweep (9,642 reads and
22,172 writes in all). It also checks the answer of every register access
two cycles after the request, the new register words after power-up, and
that writes to a read-only or unmapped mem address are refused.

``tb-mem-rate`` runs one frame of 100 site rows at the sensor's line time,
with each crop line pushed at the pix clock at the start of its line, while
the host reads 16,384-word commands back to back. It has no lists or pix
words, which are about 5% of the record. A run on the same commit gave the
figures below. On commit ac12c11 the staging peak was 936 bytes and the rest
the same.

=========================  ==============
Quantity                   Result
=========================  ==============
Window                     284,864 cycles
Data cycles                249,696
Efficiency                 87.7%
Host                       214.7 MB/s
``STAGING_PEAK``           945 bytes
=========================  ==============

With the read capture calibration the rate run gave 87.7% and 214.8 MB/s at
the 3 ns loop, and 87.6% and 214.7 MB/s at 7 ns (``+board_ps=7000``), where
both parts capture on the falling edge and a write waits six cycles after a
read. The staging peak stayed at 945 bytes.

``make -f tb/unit/mem/mem.mk tb-mem-cal`` runs the read capture cases, each
a run of its own after the power-up wait. Every case checks the registers
against the part and pad models: the window of each part within two taps of
the one the models give (the word valid from 31.65 to 36.45 ns plus the loop
delay, sampled at 37.5 or 41.25 ns), the tap at its centre, the wider edge
taken, and the delay line models at that tap. While a host word is in flight
the testbench fails the run on any tap step, load, edge change or sweep.
Records are compared word for word in the memory and through host reads.

==================  ========================================  ==================================
Case                What it does                              Result on the final RTL
==================  ========================================  ==================================
``loop_0`` to       loop delay 0 to 9 ns in steps of 1 ns,    pass. Rising edge to 3 ns, falling
``loop_9000``       two records, one read while a frame       from 4 ns. Windows 42..127 at 0
                    streams                                   ns, 0..114 at 3 ns, 33..127
                                                              falling at 4 ns, 0..24 at 9 ns
``tap20_0``,        20 ps taps at 0 ns, 30 ps taps at 9 ns    pass, windows 53..127 and 0..20
``tap30_9000``
``reverse_3000``,   delay line models stepping the other way  pass, ``[3]`` set, the same
``reverse_7000``    (``+delayf_reverse=u_pads``)              windows as without
``fail``            calibration row read back with bits       pass: ``[2]`` set, no ring access
                    flipped (``+bad_rows_from=7680``), a      at all, one frame counted, no scan
                    frame, then host settings of part 0 and   after one part, scan and a record
                    part 1                                    after both
``reset_sweep``     mem reset after 600 calibration reads of  pass: writes refused in the sweep,
                    the power-up sweep, 6 ns                  2,048 calibration reads after the
                                                              reset, the last at 286.70 us, the
                                                              first ring read at 287.90 us
``reset_kept``      two records at 7 ns (falling edge), mem   pass: no calibration read after
                    reset, a third record                     the reset, ``CAPTURE`` unchanged,
                                                              slot and sequence go on
``rerun_3000``,     request during a 16,384-word host read    pass: no sweep while the record is
``rerun_7000``      with a record open, its list sent 3,000   open, 2,048 calibration reads
                    cycles later, a frame started in the      while the read waits at 1,088
                    sweep                                     words, every word equal, one frame
                                                              counted and not recorded, the next
                                                              in the next slot
``host_write``      ``CAPTURE`` of part 0 (+12 taps) and      pass, every word equal
                    part 1 (-12 taps) written during a
                    16,384-word read, 5 ns
==================  ========================================  ==================================

``tb-mem-hold-fails`` runs the rerun case on a copy of the sequencer that
lets bursts start while it owns the SDRAM, and passes only if the check of
words in flight fails the run, which it does. A copy that stepped without the
sense, run once by hand on ``reverse_7000``, saw tap 0 throughout, reported a
window of 0 to 127 and failed the window and delay line checks.

``tb-mem-refresh`` runs the scheduler alone (``tb/unit/mem/tb_sdram_ctrl.sv``)
with the pin-side stage and the part model, because the record and host
streams never keep a row open long enough to owe four refreshes. It reads one
row for 6,000 cycles, reads a new row every four words for 3,000 words, stays
idle for 2,500 cycles, writes one row for 5,000 cycles and makes 3,000 random
accesses, with the checks of ``sdram_ctrl_check.sv`` in every cycle. It fails
when no refresh was forced between hits or more than four were owed at once.

=============================================  ==============================
Scheduler                                      Result
=============================================  ==============================
This RTL                                       42 refreshes while running, 2
                                               forced between hits, at most 4
                                               owed, no error
The RTL before the copies of the bank flags    the same figures and the same
                                               6,498 writes, 10,502 reads and
                                               2,986 activates
=============================================  ==============================

``tb-mem-four-state`` runs Icarus on a netlist of ``mem_top`` (yosys
``proc`` and ``flatten``, with the ``LUT4`` model for the writer's flush
feed, without which it had stopped at elaboration), in which every register without a reset or start
value begins unknown, with a power-up wait of 100 cycles and two slots. All
inputs stay idle while the controller powers up, scans the ring and waits.
From the third mem clock of the reset on, an unknown bit on any SDRAM output
fails the run.

=============================================  ==============================
Netlist                                        Result
=============================================  ==============================
This RTL                                       3,020 cycles, 678 commands (the
                                               calibration runs, and fails on
                                               the idle bus), no unknown
                                               sample, pass
The RTL before address and bank were set       118 unknown samples (``ba``
without a request                              from the first idle cycle),
                                               fail
=============================================  ==============================

Not covered by the unit testbench: the 126 ms list time-out, a plan reset in
the middle of a list, a ring of 96 slots, and the efficiency with lists and a
stalled move link. Of the calibration: a request or a ``CAPTURE`` write while
the header scan runs, a mem reset in the sense check or in the walk after a
sweep, setup and hold at the capture cell (the models sample ideally, so the
windows in simulation are 0.5 ns wider at each end than on the board), and a
``CFLAG`` that rises later than eight cycles after its step.
