Sensor link receiver
====================

The receiver turns the 16 data pairs and the forwarded clock of the sensor
link into eight stripe streams in the pix domain, one per pixel lane. The
forwarded 300 MHz clock drives the ECLKSYNCB of bank 7 and an ECLKBRIDGECS,
whose output has its own ECLKSYNCB for bank 6. A CLKDIVF divides the bank 7
edge clock by two into ``rx_clk`` (150 MHz). No PLL sits in the path. Every
pair passes a DELAYF and an IDDRX2F, which delivers four bits per ``rx_clk``
cycle, so a 12-bit symbol takes three cycles. In every frame gap each pair
sets its own DELAYF to the centre of its eye from the TRAIN pattern, so the
link follows skew that changes between frames without the host.

Design
------

Each pair has its own word alignment and packet parser (``rx_align``,
``rx_packet``). Eight stripe writers (``rx_stripe_writer``) merge the even and
odd pair of a stripe into its stream, and a line controller
(``rx_line_control``) starts every line on all eight writers in the same
cycle. The rx-to-pix crossing is one ``async_fifo`` per stripe, followed by a
pix-side guard (``rx_pix_guard``). The fabric logic behind the gearboxes is
``rx_core``, and ``rx_top`` adds the clocking and I/O primitives.

We use eight FIFOs rather than sixteen. Merging in the rx domain lets one
controller write the LINE_START and LINE_END words of all stripes, and keeps
the deskew of a stripe's two pairs next to the parsers that know when a pair
has failed. Sixteen FIFOs would need the same deskew and line logic in the
pix domain, plus twice the pointer synchronizers.

Word alignment
~~~~~~~~~~~~~~

Every gearbox output first passes one flip-flop in ``rx_core``
(``landed``), with only the bit order select (one LUT, its select from a
register of the pair) in front, so the route from the input cell ends at a
register. The stripe writer that joins the two pairs of a stripe can pull a
pair's logic far from its pin, and the bit slip had put three LUTs behind
that route (see Run X below). The aligner and the trainer both take their
nibble from this register, so the aligner runs a cycle later than it would
from the gearbox.

A symbol can start at one of four bit offsets in each of three cycle slots,
which gives the twelve bit phases. The aligner takes four bits at its offset
from the last seven received and shifts them into the symbol, so the bit slip
is a 4-to-1 selection on four bits.

While unlocked, the aligner takes its phase from the data. TRAIN (0xFC0)
rises from 0 to 1 once a symbol, at its first bit, so the position of that
rise among the last eight bits gives the offset, and the cycle slot gives the
slot. Every rise that disagrees with the current phase moves the phase there
at once. The next two symbols may mix the old and the new phase and are
skipped, and 8 TRAIN symbols in a row then lock the pair. A pair therefore
locks within 11 symbols of TRAIN, whatever its phase was before. A framing
error from the parser unlocks the pair, and the tap training holds it
unlocked while it searches.

Tap training
~~~~~~~~~~~~

Each pair has its own trainer (``rx_train``) next to its DELAYF. It finds one
edge of the eye by walking the tap up from 0 while TRAIN is received, and then
sets the tap half a bit past the middle of that edge, which is the centre of
the next eye. Whole-bit moves of the eye are taken up by the aligner.

The edge check needs no word lock. TRAIN repeats every 12 bits, which is
exactly three ``rx_clk`` cycles, so every bit must equal the bit received
three cycles before. The landing register is the first stage of the check,
in place of a register of the trainer's own, so the check lags a tap step
by as much as it did without it. A sampling point inside an eye never sees a
difference. A sampling point near an edge sees the jitter, and a tap step
across a clean edge shifts the stream by one bit, which shows up as a
difference within three cycles. The first and the last tap with a
difference bound the edge, and 12 cycles (6 taps) without a difference end
it.

A search runs as follows:

- A gap starts when a locked pair receives the EOL of a frame's last line
  with a matching CRC or TRAIN where a packet may start, or when an unlocked
  pair has received four blocks of 12 bits that look like TRAIN. A block looks like TRAIN when at most two of
  its bits differ from the block before, because only the two transitions of
  a TRAIN symbol can move.
- The trainer holds the aligner unlocked and keeps LOADN low for 13 cycles,
  which returns the DELAYF to tap 0 and lets the jump leave the edge check.
- The tap then rises by one every two cycles until an edge is found.
- The centre is ``(first + last + W) / 2 - 2``, half a bit of the width in
  use ``W`` less the two taps by which the check lags the tap. For ``W`` = 67
  that is ``(first + last) / 2 + 31``, rounded up. The aligner is released
  as soon as the edge is known and locks while the tap walks to the centre,
  inside the eye.

This is the search from tap 0. Where the width in use is above 70 taps, a
search starts from the tap the pair holds instead (Calibration below).

The trainer takes one gap start and waits for a block of data before it takes
the next, so it runs once in every gap. LOCK shows the pair unlocked while it
searches, and no framing error is counted for it. A tap moves only within 240 cycles of
a gap start, or while the pair is unlocked, so no tap moves while a frame's
line packets are being received. A block of data during the walk up ends the
search at once.

Budget
~~~~~~

=========================================================  ===============
Item                                                       Figure
=========================================================  ===============
bit time at 600 Mb/s                                       1,666.7 ps
DELAYF tap (model, assumed for the part)                   25 ps
one bit in taps                                            66.7
DELAYF range, 128 taps                                     3,175 ps, 1.9 bits
tap rate (assumed limit of MOVE)                           1 per 2 cycles
shortest gap, 86 symbols                                   258 cycles
first edge above tap 0, at most one bit and the edge       70 taps
walk from tap 0 to the centre, at most 70 + 31             101 taps
LOADN hold and walk, 13 + 2 x 101                          215 cycles
move window after the gap start                            240 cycles
relock after release (1 + 2 + 8 symbols)                   33 cycles
=========================================================  ===============

Every tap up to the edge and 6 taps beyond it is tested, two cycles (eight
bits, 1.3 TRAIN transitions) each, so a single sweep of up to 76 taps both
finds the edge and places the centre. The relock overlaps the walk to the
centre, so a search ends before the window closes. The gap start of a locked
pair comes at least four cycles after the gap begins, and that of an unlocked
pair at least four blocks into it, so the window always closes inside the
gap. The testbench measures 63 to 73 symbols from the start of an 86-symbol
gap until every pair is locked again.

A gap that is too short cuts the search. If the edge was not yet found, the
first data block ends the search, the pair stays unlocked, and the line
controller refuses the frame because a pair is missing from its first line.
If the edge was found, the pair may already be locked inside the eye, and
the tap stops where the window closes. Either way the next gap trains again.
An unlocked pair starts its search four blocks later than a locked one, so
after a lost clock or an rx reset a short gap is the first to fail.

The offset follows the width in use, which the receiver measures (next
section), so a tap of another size no longer moves the trained point off
centre.

Calibration
~~~~~~~~~~~

Three figures of the part are found by the image after configuration
instead of being assumed: the order of the four IDDRX2F bits, the sense of
the DELAYF DIRECTION input, and the bit width in taps. Each is one figure for
the die, held in a register of ``rx_registers`` without reset, and each can
be set by the host (registers ``BIT_ORDER``, ``DELAY_SENSE`` and
``BIT_WIDTH``). The pairs report events to the register file, and the first
report decides. The figures go back to the pairs through a chain of
registers, one in each trainer, from pair 0 to pair 15, so every pair has a
copy of its own and no register drives sixteen loads. The chain takes up to
17 cycles.

Bit order
^^^^^^^^^

The order is applied to the gearbox word in the LUT in front of the landing
register, with the select from the pair's copy. Reversed nibbles turn TRAIN
(0xFC0) into 0xF30 or one of its rotations (0x78C, 0x3C3, 0xCE1 at the four
nibble offsets), which rise twice in 12 bits where TRAIN rises once. We
checked the four offsets by script. Pairs 0, 4, 8 and 12 count the rises of
each block of three cycles while they are unlocked. Eight blocks in a row
with one rise each keep the order, eight with two rises each flip it. A
block counts when it has as many rises as the block before. Differences are
not counted, because reversed TRAIN at an edge can show four of them. A
rise count does not depend on jitter at an edge, because jitter moves a
transition by at most one sample and never removes a run of two bits. A
locked pair has matched TRAIN, so it keeps the order at once.

Until the order is known, no unlocked pair starts a search and no unlocked
pair may lock. Taps therefore stay still while the order is decided, and a
flip never meets a search in progress. The decision takes 8 blocks (24
cycles) of TRAIN plus the chain.

DELAYF sense
^^^^^^^^^^^^

A search that starts while the sense is not known loads tap 0 and checks
CFLAG two steps later. The first step adds a tap in the sense in use. A
DELAYF that steps the other way is then at tap 0 and raises CFLAG, so the
sense in use is wrong. The first pair to report decides for the die. A pair
that saw CFLAG loads tap 0 again, which clears CFLAG, and sweeps with the
corrected sense. The DIRECTION register of each trainer takes the step
direction XOR the sense, a cycle before MOVE rises, so DIRECTION never
changes while MOVE is high. The tap count keeps the direction as the
trainer meant it.

Bit width
^^^^^^^^^

While no width is measured or forced, the first search of each pair after
configuration (or after a request to measure again) is a measurement. It
loads tap 0 and sweeps up through the first edge ``X`` and on to the second
edge ``Y``. The width is the distance between the middles of the two bands,
and both bands lag by the same two taps, so neither figure needs a
correction. The pair records its width and the open taps between the two
bands in its ``EYE`` register. The register file takes the first pair that
reports (the lowest where several report in one cycle), reads its width
through the pair's own read stage in a cycle without a host request, and
sends it down the chain. A measuring pair waits in ``WAIT`` until the width
arrives, or at most 36 cycles, and then takes the centre between ``X`` and
``Y``. A pair whose second edge does not close within 0 to 127 waits the
same way and places its centre above ``X`` with the width in use.

An edge closes only with 6 clean taps of motion behind it, because the lag
of the check is only known while the tap moves. With a band of ``b`` taps
the second edge closes when ``X + W + b/2 + 8 <= 127``:

=========  ==========  =====================  ============================
Tap        ``W``       ``X`` that qualifies   phases of one bit that do
=========  ==========  =====================  ============================
20 ps      83          0 to about 32          about 2 in 5
25 ps      67          0 to about 49          about 3 in 4
30 ps      56          0 to about 60          every phase
=========  ==========  =====================  ============================

A length-matched board puts all pairs at about the same phase, so often
either all pairs or none qualify. Where none does, the host width is used
(67 taps after configuration) and ``BIT_WIDTH`` bit 9 stays clear as the
flag. A pair measures only once, and the mark has no reset, so a lost clock
starts no new measurement. An rx reset clears the ``EYE`` registers and
keeps the figure.

A measurement from tap 0 takes up to 13 + 2 x 127 = 267 cycles to close its
second edge, more than the 240-cycle window. It therefore runs in windows of
its own: when the window ends, the search stops where it is and allows the
next gap start, and it carries on from there. After configuration the TRAIN
lead is one long gap, so an unlocked pair starts its next window at once.
Where frames already arrive, data in a block stops the search as well, the
band open at that moment is dropped (the check sees the data a block before
the block check does), and the search goes on in the next gap. The frame in
between is lost for that pair, and the measured width then includes the
movement of the eye between the two gaps. While stopped, the edge check and
the count are frozen.

Search from the held tap
^^^^^^^^^^^^^^^^^^^^^^^^

The tap count and the DELAYF keep their tap through an rx reset (no LOADN on
reset). A search loads tap 0 where the walk from there fits the window at
every phase, and starts from the held tap otherwise. The walk from tap 0
ends ``X + W/2`` above it with ``X`` up to ``W`` plus half a band:

=========  ==========================================  ============
Tap        LOAD and walk from tap 0, worst phase       Cycles
=========  ==========================================  ============
20 ps      13 + 2 x (83 + 4 + 39)                      265
25 ps      13 + 2 x (67 + 3 + 31)                      215
30 ps      13 + 2 x (56 + 3 + 26)                      183
=========  ==========================================  ============

At 20 ps this misses the 240-cycle window, so where the width in use is
above 70 taps (taps of 24 ps and less) every search starts from the held
tap. It sweeps towards the middle of the range (down from tap 64 and above,
up below it), closes the first edge and walks back over it into the eye it
came from, to ``(first + last - W - 4) / 2`` after a sweep up and
``(first + last + W + 4) / 2`` after a sweep down. Going
back keeps the tap in the same eye from gap to gap. With the held tap at the
centre and the eye moved by ``s`` taps since the last gap, the sweep takes
``W/2 + s + b/2 + 8`` steps and the walk back ``W/2 + b/2 + 8``:

=========  =================================  ===========  ============
Tap        Steps, eye still (``s`` = 0)       Cycles       Margin
=========  =================================  ===========  ============
20 ps      83 + 8 + 16 = 107                  2 x 107 + 6  about 8 taps
=========  =================================  ===========  ============

so a search from the held tap fits while the eye moves by less than about 8
taps (160 ps) between gaps. We checked the margins of both searches with a
script over every phase and eye movements up to half a bit (the script is
not part of the repository). A walk back over the edge keeps the aligner
unlocked until the walk has crossed the edge and 12 clean cycles followed,
so it cannot lock on the wrong side. Where the width in use is 70 taps or
less, a held tap above 100 is also searched from (the host width below the
true width puts centres that high), because the walk from tap 0 would be
too long.

After a lost clock the eye has not moved against the sampling point, so at
20 ps the search from the held tap fits, and the link recovers by the next
frame with every figure kept.

Kept through an rx reset
^^^^^^^^^^^^^^^^^^^^^^^^

================================================  ===========================
Kept                                              Cleared by an rx reset
================================================  ===========================
tap count and DELAYF tap, DELAY hold and tap       DELAY bit 9 (edge found)
BIT_ORDER, DELAY_SENSE, BIT_WIDTH (all fields)     EYE registers
the chain copies in the trainers                   ERROR_PAIRS
each pair's mark that it has measured              search state, claim of the
                                                   width read
================================================  ===========================

Packets
~~~~~~~

While locked, the parser expects SOL0 or TRAIN where a packet may start, then
SOL1, the two header symbols, 80 pixels, the CRC and EOL. Any other symbol in
those places is a framing error. The CRC-12 takes each symbol in two 6-bit
steps in the two cycles after it arrives, so it is complete when the next
symbol arrives. Because the update is linear, the data term of a
step is computed and registered a cycle ahead, and the loop holds only the
6-bit shift of the CRC and one XOR. The CRC is cleared while SOL1 is
expected. A packet is handed to the stripe buffers only when the line
controller accepts packets at its SOL0.

The parser registers the aligner's symbol, code, valid flag and lock once on
arrival, and the trainer registers the lock and the parser's gap flags, so no
route between the aligner, the parser and the trainer of a pair ends in logic.
The aligner registers the trainer's hold in the same way. The parser's framing
error still reaches the aligner directly, because a further cycle would let
one more symbol through after the error. The whole pair path is one cycle
longer than before, and its gap start two cycles later. The landing register
adds one more cycle to both.

Line admission
~~~~~~~~~~~~~~

Every handed-off packet reports its header after HDR1. The controller waits
until all 16 headers are in, or 12 rx cycles (four symbols) after the first.
It then admits the line when all of these hold:

- all 16 headers arrived and are equal
- every writer is idle and its FIFO has taken every word it wrote
- no framing error, buffer overflow or FIFO flush happened in the meantime
- the receiver is armed, or the line is a line 0 that followed a TRAIN gap on
  every pair

An admitted line arms the receiver and starts all writers with the header as
the LINE_START data. A refused line is dropped everywhere: the controller
flushes the pair buffers, disarms and stops the hand-off. Headers that arrived
complete but differ count as one framing error. While disarmed, packets are
handed off only if every pair is locked and every writer is idle, so the next
admission is a frame start after a gap. Every stripe therefore sees the same
sequence of lines.

HDR0 goes to the lanes unchanged in LINE_START bits 11:0. The receiver
compares it only among the 16 pairs of one line, never between lines, and it
starts a frame on the line number alone. A band (HDR0 bit 11 set, its first
site row in bits 10:4) is therefore received exactly as a frame, and the pix
domain decodes it.

Each stripe writer combines the lock, framing error, overflow and gap flags
of its two pairs, its own idle state and its FIFO's peer reset into four
registers, and the controller reduces the eight copies of each. A framing
error therefore reaches the decision two cycles after the parser reports it.
The arrivals are reduced in registers too (one flag for any arrival and one
per group of four pairs), so the decision comes a cycle after the last header
is counted. The window starts at the first registered arrival and keeps its
length of 12 cycles.

The controller drives ``accepting`` and ``flush`` as one register per
stripe, because a single register had to reach both parsers and the writer
of every stripe along the whole left edge (Run R3b). Each copy is fed by an
instantiated LUT4 of its own, so yosys keeps the eight copies apart and the
placer can put each beside its stripe. A flush copy computes
``(checking || waiting) && !line_kept`` itself, where ``line_kept`` is a kept
net that is set while the line is admitted or may still wait. The last cycle
of the window is a register (``wait_last``), so every copy is two LUT levels
from flip-flops. The copies assert in the same cycles as the single
registers did.

Stripe writers
~~~~~~~~~~~~~~

A writer sends LINE_START, then 160 pixels taken alternately from the even and
odd pair buffers, then LINE_END. It waits on the buffers and on the FIFO, and
never drops a word. LINE_END data bit 0 is set when both pairs ended with a
good EOL and a matching CRC.

Two registers sit between the writer and its FIFO, a held word that the FIFO
sees and a spare that catches the word taken while the FIFO is full. The writer
advances whenever the spare is free, so the FIFO's ready signal never reaches
the pair buffers. Each pair buffer keeps its oldest pixel in a register, which
gives the writer a registered empty flag. The spare keeps the word kind and
twelve data bits, and the held word is formed as it loads, LINE_START with its
data from the line header, so the held word feeds the FIFO's write data with
no logic between. The header is still that of the word's line then, because
the next start waits for an empty spare.

A pair that fails during a line is dead for the rest of that line. Its
buffered pixels still go out, then zeros take their place, and LINE_END is
bad. A pair fails by a framing error or a lost lock, by an overflow of its
buffer, or by a flush while its writer is busy. A failed line always ends
complete.

The pair flags belong to packets, not to starts. While the writer is idle
they record the packet being taken, so a failure or overflow that comes
after the admission has decided and before the start stays with that line.
Once a pair's part of the line is done, a failure belongs to its next packet
and is held until the LINE_END leaves. A header arriving at an idle writer
clears the flags of its pair, which removes what a packet left that failed
before any header reached the admission.

While the FIFO's reader is in reset (``wr_peer_reset``, the pix domain in
reset) the writer returns to idle, its output registers are emptied, the pair
buffers are held clear and the parsers of both pairs drop the packets they
are handing off. No pixel of a line cut by a pix reset therefore reaches a
later line, including pixels of that packet that arrive after the reset has
ended.

Pix side
~~~~~~~~

The guard holds up to two FIFO words in its own buffer, which it fills
whenever a place is free. The FIFO's read enable is therefore a register, and
neither the lane's ready nor the word kind reaches the FIFO pointers. The guard
passes the buffered stream through and tracks the position in the line.
When the rx domain enters reset (the FIFO's ``rd_peer_reset``) or
``link_lost`` is asserted while a line is open, the guard finishes it with
zero pixels and a bad LINE_END. The guard registers this fault first, so it
acts one cycle later, and a word passed in that cycle is a real word of the
line. ``link_lost`` comes from one register for all eight guards, so each
guard registers it once more before it joins the fault, and a lost clock acts
two cycles later. It then discards FIFO words until the fault has
been gone for 16 pix cycles, because the rx reset that flushes the FIFO
follows a lost clock by a few cycles. Between lines it passes only LINE_START
words. The stream on every stripe is therefore always whole lines of 162
words, through every reset and lost clock.

Edge clocks
~~~~~~~~~~~

The bridge must take the clock ahead of any synchronizer, because the
dedicated edge clock routing cannot reach it from an ECLKSYNCB output. Both
bridge inputs (``CLK0`` and ``CLK1``) take ``sensor_clk`` and ``SEL`` is
low, since a constant on ``CLK1`` fails to route in the same way. The
gearboxes of bank 6 take the edge clock of the second synchronizer, and every
gearbox takes ``rx_clk`` from the one divider in bank 7. The gearboxes and
the landing registers behind them are not reset, because the aligner
discards whatever they hold.

Resets
~~~~~~

``rx_rst`` and ``pix_rst`` come from the clock and reset unit on the far side
of the device, so neither drives the receiver's flip-flops directly.
``rx_rst`` passes two registers and ``pix_rst`` four, and each then a chain
with one register per group. The pix root got its two more registers after
the single hop from the clock unit took 9.7 ns of route on seed 1 of run L,
the only failing pix end point of that seed:

=======  ===================================================================
Tree     Groups, in chain order
=======  ===================================================================
rx       line controller and counters, then stripes 0 to 7 (trainers,
         aligners and parsers of both pairs, then a register of its own for
         the writer and the FIFO write side)
pix      stripes 0 to 7 (FIFO read side and guard)
=======  ===================================================================

A group therefore enters and leaves reset between 3 and 11 cycles (rx) or
5 and 12 cycles (pix) after the port, and a stripe's writer and FIFO write
side a cycle after the pairs of its group. That last register was added
after seed 3 of run AB (``runs/pnr_repair_4.rst``) missed rx on the group
register, placed with the pair logic at the pins, into the write side of the
stripe FIFO (7.23 ns on 22 end points). It takes the group register through
a LUT, so yosys does not merge it with the next group's register, and the
pairs send no word in their first cycles out of reset. The registers form a chain rather than a fan of copies, because yosys
merges registers with equal inputs even when they carry ``keep``. The same
merge had joined the eight FIFOs' peer-reset synchronizers into one register
before, since they all sampled the same reset. Now that each FIFO side has its
own reset, every synchronizer stays separate. The chain registers start set at
configuration.

Registers that are only read together with a valid flag have no reset. These
are the aligner's shift registers and symbol, the parser's header, pixel, CRC
and pixel count, the pair buffer heads, the writer's queue data and the line
controller's header compares and line header.

Lost clock
~~~~~~~~~~

A 3-bit counter on ``rx_clk`` has no reset, so it keeps running while the rx
domain is held in reset. Its top bit changes every 4 rx cycles (26.7 ns) and
is synchronized into pix. ``link_lost`` is asserted after 100 pix cycles (1 us)
without a change and cleared at the next change. It is 0 after a pix reset,
which reaches the watch through the receiver's own pix reset tree
(``pix_reset[0]``), a few pix cycles after the clock unit's reset.

After a lost clock the clock and reset unit holds rx in reset. The reset
clears the trainers, aligners, parsers, writers and counters and flushes the
FIFOs. Every DELAYF keeps its tap, and order, sense and width are kept
(Calibration). The pairs train and relock in the next TRAIN gap and the
receiver is armed again by the next line 0.

Ports
-----

==============  =====  ======================================================
Port            Dir    Content
==============  =====  ======================================================
sensor_clk      in     forwarded 300 MHz clock, true pin of the LVDS pair
sensor_data     in     16 data pairs, true pins
rx_clk          out    150 MHz divided edge clock
rx_rst          in     rx reset, release on rx_clk, taken through the reset tree
pix_clk         in     100 MHz
pix_rst         in     pix reset
stripe_valid    out    one per stripe, pix domain
stripe_ready    in     one per stripe
stripe_word     out    ``pix_word_t`` per stripe
link_lost       out    pix domain level
reg_valid       in     rx domain request strobe
reg_req         in     ``reg_req_t``, offset in ``addr[19:0]``
rsp_valid       out    nine cycles after ``reg_valid``
rsp             out    ``reg_rsp_t``
==============  =====  ======================================================

The parameter ``BRIDGED_PAIRS`` marks the pairs whose gearbox takes the
bridged edge clock. The pin plan puts the forwarded clock on PCLKT7_0 in bank
7 with pairs 0 to 7, and pairs 8 to 15 in bank 6, so the default is 0xFF00.

Registers
---------

============  ==============  ====  =================================================
Offset        Name            Type  Behaviour
============  ==============  ====  =================================================
0x00000+p     DELAY           RW    tap training of pair ``p``, see below
0x00010       LOCK            RO    bit ``p`` set while pair ``p`` is word-locked
0x00011       CRC_ERRORS      RO    one count per pair and packet with a CRC mismatch
0x00012       FRAMING_ERRORS  RO    one count per framing error of a locked pair, plus
                                    one per refused line with disagreeing headers
0x00013       BIT_ORDER       RW    nibble order of the gearboxes, see below
0x00014       DELAY_SENSE     RW    DIRECTION sense of the DELAYFs, same layout
0x00015       BIT_WIDTH       RW    bit width in taps, see below
0x00016       ERROR_PAIRS     RO    bit ``p``: pair ``p`` had a CRC or framing error
                                    since the last read, which clears the bits it
                                    returns
0x00020+p     EYE             RO    pair ``p``: [7:0] width it measured, 0 if its
                                    second edge never closed, [15:8] open taps
                                    between its two edges
============  ==============  ====  =================================================

Both counters saturate at 0xFFFF and clear on an rx reset, and so does
``ERROR_PAIRS``. A write to a read-only register, a width outside 40 to 100
or an access to any other offset is answered with ``error`` set and has no
effect. A line refused for disagreeing headers counts as a framing error but
belongs to no pair, so it sets no bit of ``ERROR_PAIRS``. The read of
``ERROR_PAIRS`` and its clear happen in the same cycle, and an error arriving
in that cycle stays set for the next read.

``BIT_ORDER`` and ``DELAY_SENSE`` have no reset and read 0 after
configuration:

=====  ======  ================================================================
Bits   Access  Content
=====  ======  ================================================================
0      RW      reversed in use
1      RO      found by the image
2      RW      set by the host. A write with bit 2 clear lets the image search
               again, with bit 0 as the starting guess
=====  ======  ================================================================

A write clears bit 1. ``BIT_WIDTH`` has no reset either:

=====  ======  ================================================================
Bits   Access  Content
=====  ======  ================================================================
7:0    RW      write: host width, 40 to 100. Read: width in use, which is the
               host width where forced or where none is measured
8      RW      force the host width
9      RW      write 1: measure again, which clears bits 9, 15:12, 23:16 and
               every EYE register. Read: a pair measured the width
15:12  RO      the pair that measured it
23:16  RO      the measured width, 0 when none
=====  ======  ================================================================

After configuration the host width is 67 (25 ps), nothing is forced and
nothing is measured.

The register bus enters next to the bridge, and the pairs sit at the pins on
the other side of the device. The request is therefore landed in a register
as it comes, with no decoding in front, because the route from the bridge's
register bus crosses the device. It is registered again where its offset is
decoded, a third time where a DELAY access becomes a write or read strobe
per pair, and copied a fourth time without any logic, so the routes to the
pairs spread along the left edge start at flip-flops with no LUT in
between. Each pair then has one register stage of its own in each direction:

- towards the trainer, the write strobe with the tap and hold to be written
- back from the trainer, its tap, hold and edge flag, held at zero unless the
  pair is read

The data register of a pair loads only on its own strobe, because synthesis
merges sixteen copies that share an enable into one. The sixteen returned
words are combined by an OR into one register, and the answer is registered
once more beside the pair stages. The answer then lands a second time in the
middle columns, kept there by the same pre-place rule as the request, so its
way back to the bridge is cut in two as well. Every request is therefore
answered exactly nine cycles after ``reg_valid``, and every net between the register file and a trainer belongs
to one pair. Write data passes one more register per group of four pairs,
because run G ended rx on the route from the single data register to pairs
spread over 60 rows of the left edge. A write reaches its trainer three cycles
after the fourth request register, and a read samples its trainer one cycle
after it.
The bridge issues the next access only after the answer, so a read that
follows a write sees the written value. A request is taken only while
``rx_rst`` itself is low in the cycle it arrives, not the delayed group
reset, so a request in the first cycle after the reset is answered, and its
DELAY write takes effect. Only the first request register looks at
``rx_rst``, so a request taken just before ``rx_rst`` rises still reaches its
pair and is answered.

DELAY has these fields:

=====  ======  ================================================================
Bits   Access  Content
=====  ======  ================================================================
6:0    RW      write: tap of a held pair. Read: tap now set on the DELAYF
8      RW      hold: no training, the tap is walked to bits 6:0
9      RO      the last training of the pair found an edge
=====  ======  ================================================================

Other bits read as 0 and are ignored on a write. Hold is 0 after
configuration, so every pair trains. A held pair walks one tap every two
cycles under the same rule as the training, within 240 cycles of a gap start
or while it is unlocked, so a write takes effect in the next gap. The hold
bit, the held tap and the tap now set are kept through an rx reset, which
only clears bit 9. The DELAY value of a pair is held only in its trainer, in
registers without reset that start clear at configuration. DIRECTION low adds
a tap in the sense in use (``DELAY_SENSE``).

The calibration registers sit beside the request registers. The pairs'
reports reach them through one register each, and the figures leave through
one register into the chain of trainers. Whether the order or the sense is
still open (neither found nor forced) is kept in a register of its own,
so a figure's decision does not pass through the OR that feeds the
calibration word by the first pair of the chain. EYE reads use a second OR of
sixteen words, zero unless read, beside the DELAY answer.

Budgets
-------

A line packet is 86 symbols of 12 bits, 1,032 bits at 600 Mb/s, so a line takes
1.72 us, which is 172 pix cycles. A stripe carries 162 words per line (LINE_START,
160 pixels, LINE_END), and its two pairs deliver pixels at 100 Mpix/s during 80
of the 86 symbol times, the rate at which the lane reads them. The lane has 172
cycles for the 162 words, so it may hold ``stripe_ready`` low for at most 10
cycles a line.

The FIFO depth follows from the backlog that can build inside one line:

========================================================  ======
Source                                                    Words
========================================================  ======
lane stalls within one line                               10
pixels buffered before admission, written in a burst       10
pointer synchronization, two flops each way               5
clock drift of 200 ppm over 162 words                     < 1
========================================================  ======

That is 26 words, so the FIFO has 32. The writer's two queue registers and the
guard's two buffer words come on top of that. Behind it, each pair buffer holds 16 pixels and its head register
one more. The pixels of a pair that arrive before admission are at most 6 (12
cycles of header window plus the decision pipeline), and the two pairs of a
stripe may drift apart by the skew between them. A lane that stalls much longer
fills the FIFO and then the pair buffers. The buffer that overflows kills its
pair for the rest of the line, the line ends bad and the receiver waits for
the next frame.

The header window of 12 rx cycles allows a skew of four symbols (48 bit
times) between the first and the last pair of a line.

Simulation models
-----------------

The models in ``sim/ecp5`` are written for Verilator (``--timing``) and Icarus,
and carry a ``1ps`` timescale. The port lists follow the primitive library of
the ECP5 family, and the roles of the clocking primitives follow the ECP5 and
ECP5-5G High-Speed I/O Interface technical note, section High-Speed I/O
Interface Building Blocks.

- ECLKSYNCB takes STOP while the clock is low and gates the clock without runt
  pulses.
- ECLKBRIDGECS is a clock multiplexer.
- CLKDIVF models ``DIV "2.0"`` only. A rising ALIGNWD holds the output for one
  extra input cycle.
- IDDRX2F captures on both ECLK edges and presents the last four bits at each
  rising SCLK, with Q0 the earliest, or Q3 the earliest with
  ``+iddr_reverse``. ALIGNWD is not modelled and stops the simulation.
- DELAYF delays by 25 ps a tap, 0 to 127 taps, stepped on a rising MOVE.
  LOADN low returns it to DEL_VALUE. CFLAG is set by a move past either end.
  ``+delayf_tap_ps=N`` sets the tap to N ps, in every instance or, with
  ``+delayf_tap_ps_match=TEXT``, in those whose path (``%m``) contains TEXT.
  ``+delayf_reverse=TEXT`` makes every instance whose path contains TEXT add
  a tap with DIRECTION high. An empty TEXT matches every instance. Both
  simulators give the same delays and flags for the three plusargs (a small
  testbench of two instances and a gearbox, run outside the repository).
  Under Verilator each edge is scheduled in a process of its own, because
  Verilator suspends a process for an intra-assignment delay and lost edges
  once the delay exceeded a bit. Icarus keeps the transport delay, and both
  give the same output for a 2,500 ps delay.

Four facts remain unconfirmed: that Q0 of IDDRX2F is the earliest bit, that
DIRECTION low adds a DELAYF tap, that a tap is 25 ps, and that MOVE may rise
every second ``rx_clk`` cycle. We searched the ECP5 and ECP5-5G High-Speed
I/O Interface technical note and the ECP5 and ECP5-5G Family Data Sheet for
both. The parts we could read (Introduction, External Interface Description,
High-Speed I/O Interface Building Blocks, the timing preferences of the generic
DDR interfaces and the 7:1 alignment module) give neither the IDDRX2F output
waveform nor the DELAYF port description, its tap step or the fastest MOVE.
The image now finds the bit order, the DIRECTION sense and the tap size
itself (Calibration), so only the MOVE rate remains an assumption.

Verification
------------

``make -C tb/unit/rx`` builds the testbench with Verilator and runs it as
below, then in the variants of the next section, and three times with a
wrong setting that must fail. The
head model serializes the symbols of 14 frames of four lines on all 16 pairs,
with an 86-symbol TRAIN gap before each frame and 200 TRAIN symbols before the
first. The forwarded clock wanders by 200 ppm over a 20 us period. Every bit
edge of every pair is moved by a uniform random jitter of up to 80 ps either
way. Pair ``p`` in frame ``f`` lags by

``1000 + 1666.7 (7p mod 6) + (53p mod 300) + ((131p + 71f + 37pf) mod 401) - 200`` ps,

plus ``850 + 40p`` ps from frame 10 on, less ``900 + 35 (15 - p)`` ps from
frame 12 on, and plus ``880 + 10p`` ps from the end of frame 13, whose last
line is replaced by TRAIN. Every step exceeds half a bit on every pair. A new
lag takes effect at the third bit of the frame's gap. No DELAY register is written
except in the hold check. The lanes drop ``stripe_ready`` on about one cycle
in twenty.

=====  ============================================  =======================================
Frame  Event                                         Expected on the stripes
=====  ============================================  =======================================
0      none, then all 16 DELAY registers and the     lines 0 to 3 good
       calibration registers read
1      pixel bit flipped on pair 5, line 2           line 2 bad on stripe 2 only
2      EOL of pair 9, line 1 replaced                line 1 bad on stripe 4, lines 2 and 3
                                                     not delivered
3      none, then LOCK, CRC_ERRORS (1),              lines 0 to 3 good
       FRAMING_ERRORS (1) and ERROR_PAIRS (pairs 5
       and 9, then 0) are read
4      forwarded clock stopped for 5 us in line 2    lines 0 and 1 good, line 2 padded and
                                                     bad, rest of the frame dropped
5      none, then ERROR_PAIRS read (0 after the      lines 0 to 3 good
       reset), an error forced into the clearing
       read, and the calibration read again
6      rx reset for 200 ns in line 1, DELAY[3] read  line 0 good, line 1 padded and bad
       in the first cycle after the reset (the tap
       read before it)
7      none                                          lines 0 to 3 good
8      pix reset for 100 ns in line 2                lines 0 and 1 good, nothing more
9      none, then host settings of BIT_ORDER,        lines 0 to 3 good
       DELAY_SENSE and BIT_WIDTH and refused writes
10     every eye 850 to 1,450 ps later, then all     lines 0 to 3 good
       16 DELAY registers read
11     none                                          lines 0 to 3 good
12     every eye 900 to 1,425 ps earlier, then all   lines 0 to 3 good
       DELAY registers read, DELAY[15] held at its
       trained tap plus 5
13     DELAY[15] read back (0x300 + tap) and         lines 0 to 2 good, line 3 not sent
       released, line 3 replaced by TRAIN, every
       eye 880 to 1,030 ps later, then all 16
       DELAY registers read
=====  ============================================  =======================================

The checker verifies on every stripe that each line is LINE_START, 160 pixels
and LINE_END, that every good line carries exactly the pixels of the head
model, and that the list of (frame, line, good) records equals the table.
The odd frames are sent as bands, with HDR0 bit 11 set, ``10 f`` (7 bits) as
their first row and the frame index in bits 3:0, and every LINE_START must
carry the HDR0 that was sent. A planted fault that clears bit 11 in the line
controller's header was seen to fail this check.
After frames 0, 10, 12 and the cut frame 13 it reads every DELAY register and requires bit 9
set and a sampling point within 200 ps of an eye centre, where the centre is
a total delay of a whole number of bits. It also checks that ``link_lost``
rises 0.8 to 1.5 us after the clock stops and falls within 0.5 us of its
return, that an unknown offset is answered with an error, and that every
register answer is a single pulse exactly nine cycles after its request.

==========================================  ===============================================
Run                                         Result
==========================================  ===============================================
training on                                 PASS, 48 lines on each stripe, 132 us simulated
trained sampling points                     -47 to +69 ps from the eye centre (64 reads)
gap start to every pair locked again        64 to 73 of 86 symbols
every pair held at tap 0 (``+hold_all``)    FAIL as required: 92 line errors, 56 of 64
                                            sampling points outside 200 ps
seeds 1 to 5 instead of 7                   PASS, -62 to +87 ps, relock by 73 symbols
no gap start from TRAIN (copy of the RTL)   FAIL as required: 2 sampling points wrong after
                                            the cut frame
jitter of 150 ps (copy of the testbench)    PASS, -62 to +75 ps, relock by 74 symbols
76-symbol gaps (copy of the testbench)      PASS, relock after 63 to 71 symbols
66-symbol gaps (copy of the testbench)      frames 5 to 7 lost after the lost clock and the
                                            rx reset, every other frame good
==========================================  ===============================================

The first four rows and the seeds are from the RTL with the register stages
of the section Release 1.0 paths below. The copies of the RTL and the
testbench were run on the RTL before them.

These figures predate the calibration. The runs of the calibration follow.

Calibration cases
~~~~~~~~~~~~~~~~~

After frames 0 and 5 and after the last frame the testbench reads
``BIT_ORDER`` and ``DELAY_SENSE`` (found, as the variant has them, not set by
the host), ``BIT_WIDTH`` and all 16 ``EYE`` registers. A measured width must
lie within 3 taps of ``1666.7 / tap`` and equal the ``EYE`` width of the pair
that ``BIT_WIDTH`` names, and every other ``EYE`` must be 0 or within the same
range with fewer open taps than its width. After an rx reset every ``EYE``
must read 0 and the width must still be measured. In the variants without a
qualifying pair the host width (67) must be in use with bits 8 to 23 clear
and every ``EYE`` 0. After the last frame it asks to measure again and
requires ``BIT_WIDTH`` and every ``EYE`` cleared. The host settings in frame 9
write each figure as set by the host and read it back, search again, force a
width of 70 and back, and require writes of 39, 101 and 120 and writes to
``ERROR_PAIRS`` and ``EYE`` to be refused.

The variants run the same frames and lines. The models and the testbench
read the same plusargs (``tb_rx.sv``, section VARIANTS).

============  =========================================  =============================
Variant       Plusargs                                   Why
============  =========================================  =============================
order         ``+iddr_reverse``                          other bit order
sense         ``+delayf_reverse=u_delay``                other DELAYF sense
tap20         ``+delayf_tap_ps=20 +wander_ps=40``        20 ps taps, held-tap searches
              ``+no_jumps +skew_shift=900``
tap30         ``+delayf_tap_ps=30``                      30 ps taps
far           ``+skew_fixed=1050 +expect_host_width``    no second edge at 25 ps
far20         ``+delayf_tap_ps=20 +skew_fixed=1500``     no second edge at 20 ps, host
              ``+expect_host_width +centre_ps=260``      width 16 taps short
late          ``+lead=20 +wander_ps=0``                  measurement across a frame,
                                                         frames 0 and 1 may be lost
============  =========================================  =============================

At 20 ps the eyes wander by at most 40 ps between frames and do not step,
because a search from the held tap allows about 8 taps of movement (section
Calibration). With the host width at 20 ps the trained point lies
(83 - 67) / 2 = 8 taps (160 ps) off centre, so that variant allows 260 ps.
The late variant compares the lines of frame 2 on, and any line of frames 0
and 1 that arrives must be the table's. Its lead of 20 symbols is too short
for the measurement, which continues in the gap of frame 1.

Results of the final RTL (Verilator, seed 7):

============  ==================  ===========  ==============  ===============
Run           Sampling points     Relock       BIT_WIDTH       Result
============  ==================  ===========  ==============  ===============
default       -40 to +64 ps       74 symbols   68 (pair 0)     PASS
order         -65 to +64 ps       74           68 (pair 0)     PASS, reversed
sense         -56 to +64 ps       74           68 (pair 0)     PASS, reversed
tap20         -180 to +32 ps      75           84 (pair 5)     PASS
tap30         -51 to +147 ps      65           56 (pair 0)     PASS
far           -40 to +47 ps       69           host 67         PASS
far20         -207 to -129 ps     64           host 67         PASS
late          -25 to +76 ps       70           69 (pair 5)     PASS
hold_all      (held at tap 0)     86           host 67         FAIL as required
wrong_order   ``+iddr_reverse``   86           68              FAIL as required,
              and host order 0                                 16 line errors
wrong_sense   reversed DELAYFs    86           host 67         FAIL as required,
              and host sense 0                                 51 line errors
============  ==================  ===========  ==============  ===============

The extreme points of tap20 (-180 ps) and tap30 (+147 ps) are pair 8 in frame
0, the only pair of those runs whose second edge was out of range. It waited
its 36 cycles before the measured width had come down the chain, placed its
centre with the host width, and was centred in the next gap. In the default
run pairs 1, 2, 4, 7, 8, 10 and 12 to 14 read ``EYE`` 0 before the reset,
because their first edge lies above tap 49.

Timing
------

``make -C tb/unit/rx timing`` synthesizes ``rx_core`` with ``synth_ecp5
-nowidelut`` and places and routes it out of context with nextpnr-ecp5
(``--placer static``) on seeds 1, 2 and 3. ``rx_clk`` is constrained to 200 MHz
and ``pix_clk`` to 133 MHz, a third above their use. The I/O primitives, the
ECLK and DELAYF paths and the IDDRX2F-to-fabric transfer are not timed here,
because they only place at pins. Packing ``rx_top`` itself out of context
stops at the first of them:

.. code-block:: text

   ERROR: DELAYF 'g_pair[9].u_delay' must be connected directly to top level input or output

With the calibration
~~~~~~~~~~~~~~~~~~~~

``make -C tb/unit/rx timing`` on seeds 1 and 2, run side by side, for the
receiver at the release commit with the line controller of commit d4ec824 and
for the calibration:

====================  =======================  =======================
``rx_core``           ``rx_clk`` (MHz), 1/2    ``pix_clk`` (MHz), 1/2
====================  =======================  =======================
before                215.98 / 225.33          235.68 / 230.20
calibration           212.04 / 220.12          242.78 / 227.17
target                200.0                    133.3
====================  =======================  =======================

Both netlists meet their targets on both seeds. The worst ``rx_clk`` path of
the calibration on both seeds ends at the enable of the first band sum of a
trainer (pair 6), with 0.72 ns of logic and 3.4 to 3.6 ns of routing. Before
it, the worst paths were a writer's column into a pair buffer (seed 1) and a
trainer's search enable (seed 2). The floorplanned run (``timing-floor``) and
seed 3 were not run, and the whole image has not been placed with the
calibration.

``make -C tb/unit/rx depth`` fails with 9 register inputs at five LUT levels
on both netlists (``abc9`` delay 2166 before and 2240 with the calibration).
With the calibration, seven are the stripe copies of the line controller's
flush (``frame_start`` through ``line_kept`` into ``flush_feed``), one a
writer behind the same decision and one a trainer's ``pending`` behind the
step comparison. Before it, eight started at the same decision and one was a
trainer's ``move``. None lies in the calibration logic, and each trainer and
the register file synthesized alone reach four levels. The delay of the register file alone is 2240, against 1966
before, which raises the target of the whole core.

With the training
~~~~~~~~~~~~~~~~~

The tree as found, with the second register request stage, no longer met the
last row of the table further down. It reached 195.9, 193.7 and 197.4 MHz,
and its worst paths ran from the parser's state into the synchronous clear of
its CRC register. The training then cost another 8 to 10 MHz. The worst paths
of that run were the trainer's target selection into its step comparison,
the 24-bit header compares of the line controller, and the writer's take
into the enables of its queue:

.. code-block:: text

   seed 3  Source g_pair[15].u_align ... u_train.direction (CCU2C carry) ... DI
           1.80 ns logic, 3.54 ns routing
   seed 1  Source g_pair[0].u_packet.header ... u_control.same (5 LUT4) ... DI
           1.29 ns logic, 4.03 ns routing
   ERROR: Max frequency for clock  'rx_clk': 187.41 MHz (FAIL at 200.00 MHz)

We made these changes, one run each, until every seed met the clock:

- The stepper takes its target and its move permission from registers, and
  the search its end checks (tap 127, centre reached) and its gap start.
- The line controller compares headers in six 4-bit pieces and combines them
  a cycle later, with the arrivals delayed to match.
- The parser clears its CRC from a register one cycle behind the state, with
  priority over the update, and decodes the covered states into a register.
- The aligner registers the comparison of a TRAIN start with its phase.
- The writer's spare register loads whenever it is empty rather than on each
  take, and the last column is a flag set one pixel ahead.

=====================================================  =====================  =====================
Run                                                    rx_clk, seeds 1/2/3    pix_clk, seeds 1/2/3
=====================================================  =====================  =====================
tree as found, no training                             195.9 / 193.7 / 197.4  210.8 / 224.7 / 219.3
training added                                         187.7 / 186.9 / 187.4  215.6 / 220.3 / 214.5
step target, header pieces, CRC clear register         191.5 / 191.7 / 181.0
CRC clear priority, spare loads while empty            199.7 / 183.4 / 195.4
registered end checks and TRAIN start compare          198.3 / 194.3 / 190.5
covered states, gap start and last column registered   213.5 / 217.1 / 209.8  215.9 / 226.2 / 224.2
and a gap start from TRAIN where a packet may start    221.9 / 220.4 / 216.9  217.6 / 222.3 / 220.2
target                                                 200.0                  133.3
=====================================================  =====================  =====================

The last row is the final state, and both clocks meet their targets on all
three seeds. Its worst ``rx_clk`` paths stay inside one pair or one stripe:
a pair buffer's read index into its write enable (seed 1), the trainer's
state into the enable of its band registers (seed 2) and the aligner's phase
into the parser's CRC (seed 3), each with 1.1 to 1.4 ns of logic and 3.1 to
3.5 ns of routing. The whole image has not been placed with the training.

Parser CRC in the whole image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement of the whole image put the worst ``rx_clk`` path in a
parser's CRC loop (``g_pair[11]``, 8.96 ns, 7.67 ns of it routing over five
LUT hops), where the nibble update chained four LUT levels. The CRC now
steps six bits a cycle from a registered data term, and each step bit is
split into two kept nets, the terms of CRC bits 11:8 and the rest with the
data term, because synthesis otherwise shares terms between bits and chains
four LUTs again. The CRC is still complete when the next symbol arrives, so
``crc_error`` and ``line_good`` keep their timing.

===========================================  ======  =========  ===========
Parser, synthesized alone                    LUT4    CRC loop   data term
===========================================  ======  =========  ===========
nibble update                                76      4 levels   none
6-bit steps, registered data term            84      4 levels   4 levels
and kept terms                               93      2 levels   3 levels
===========================================  ======  =========  ===========

The data term path starts at the aligner's symbol register of the same pair
and ends at a register, and it is not a loop. Out of context ``rx_core``
reached 220.9 MHz on seed 1 before the change and 219.0 and 224.3 MHz on
seeds 1 and 2 after it, with its worst paths in a stripe writer and a
trainer. It grew from 7,157 to 7,432 LUT4 and from 6,397 to 6,509
flip-flops. The whole image has not been placed again.

DELAY register across the device
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the four seeds of the next whole image, ``rx_clk`` reached 102 to 128 MHz
against 150 MHz. On every seed the worst path started at the request
register next to the bridge and crossed the device to the pins, where the
DELAY read multiplexer sat among the trainers whose taps it selected:

.. code-block:: text

   seed 1  Source u_rx.u_core.u_registers.request_index_TRELLIS_FF_Q_1.Q
           Net u_rx.u_core.u_registers.request_index[1] (98,32) -> (9,35)  6.58 ns
           ... g_pair[9].u_train ... g_pair[15].u_train ... u_registers.delay_word DI
           1.12 ns logic, 8.69 ns routing
   seed 4  Net u_rx.u_core.u_registers.request_index[0] (86,32) -> (8,32)  5.09 ns
           ... five LUT levels of the read multiplexer ... u_registers.delay_word DI
           1.29 ns logic, 8.03 ns routing

The same register also decoded the write enables of the sixteen settings.
The DELAY value now lives in its trainer, and each pair has one register
stage in each direction, as described under Registers. The request register
holds a one-hot strobe per pair, so no LUT sits between it and the pair
stages, and the read is an OR of sixteen words that are zero unless read.

Out of context the core is placed freely, so these routes stay short and the
change hardly shows. ``make -C tb/unit/rx timing-floor`` therefore keeps the
pairs in a region along the left edge (``rx_floor.py``, columns 2 to 34) and
the request and answer registers at columns 96 to 104, as in the whole image.

==============================  =======================  =======================
``rx_clk`` (MHz)                ``timing``, seeds 1/2/3  ``timing-floor``, 1/2/3
==============================  =======================  =======================
as found                        219.0 / 224.3 / 216.9    162.6 / 163.0 / 160.9
pair stages and shared header   216.6 / 217.4 / 222.9    214.7 / 203.2 / 212.5
target                          200.0                    200.0
==============================  =======================  =======================

Without the floorplan the two netlists differ by no more than the spread
between seeds. With it, every seed of the core as found failed on the same
path, from the request register through the decoded write enable into the CE
of a setting register, with 5.2 to 5.3 ns of routing:

.. code-block:: text

   seed 1  Source u_registers.request_valid_TRELLIS_FF_Q.Q
           Net u_registers.request_valid (96,30) -> (46,28)             2.36 ns
           Net u_registers.request_valid_LUT4_C_Z[2] (46,28) -> (20,29)  1.46 ns
           Sink u_registers.setting_TRELLIS_FF_Q_48.CE
           0.94 ns logic, 5.21 ns routing

With the pair stages, the worst paths of seeds 1 and 3 stay inside a stripe
(a parser's line flags into its writer's queue, an aligner's phase into its
parser). On seed 2 the worst path is the decode of the incoming request into
a read strobe, whose register was placed halfway across (2.69 ns on one
route), which passes at 203.2 MHz. ``pix_clk`` passed on every run, at 216.9
MHz or more. The whole image has not been placed with these changes.

History
~~~~~~~

The first version closed at 160.7 to 168.5 MHz on ``rx_clk``. The writer's
output queue, the pair buffer head registers, the registered header compares
and the queue state read by the line controller brought it to 176.6 to
183.5 MHz, with the FIFO's full compare as the worst path. ``async_fifo`` then
registered its full and empty flags from the next pointers, and the core fell
to 143.9 to 154.3 MHz.

Merged reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reports of that version start every worst ``rx_clk`` path at one
register, the second stage of stripe 7's ``u_rd_rst_to_wr``. All eight FIFOs
synchronized the same ``pix_rst`` with the same ``rx_rst``, so yosys kept one
of the eight synchronizers and let it drive every FIFO's write side. The new
full flag puts the write pointer adder behind that register, so the path
spans the die and then runs through the carry chain and the compare:

.. code-block:: text

   Source g_stripe[7].u_fifo.u_rd_rst_to_wr.meta_TRELLIS_FF_DI.Q
   Net ... (67,54) -> (77,35)                 1.81 ns
   ... async_fifo.sv:49 (wr_bin_next) ... wr_full
   ERROR: Max frequency for clock  'rx_clk': 153.42 MHz (FAIL at 200.00 MHz)

The worst ``pix_clk`` path ran from ``link_lost`` to all eight guards, then
through the guard's read enable into the FIFO's read pointer adder and its
empty compare (119.9 MHz). On other seeds it started at the FIFO memory read
and ran through the word kind into the same read enable.

Whole device
~~~~~~~~~~~~

In the four seeds of the whole image, ``rx`` reached 73.3 to 97.0 MHz against
150 MHz. The worst paths were of two kinds:

- ``rx_rst`` from the clock and reset unit on the right edge to the LSR of
  receiver flip-flops next to the pins, 10.2 to 13.0 ns of routing, because the
  reset reached every receiver flip-flop directly.
- The register file, placed next to the bridge, driving the read multiplexer
  and the tap enables next to the pins, 10.3 to 10.9 ns. On seed 1, 5.5 ns of
  it are two long routes across the die.

Fix
~~~

We made these changes:

- Reset trees for rx and pix, described under Resets, with one register per
  group in a chain, so every FIFO side and its synchronizers have their own
  reset and nothing is merged.
- No reset on registers that are only read with a valid flag, and none on the
  gearboxes.
- The register request and answer are registered where they enter and leave,
  and every delay stepper takes its DELAY value from its own copy.
- The guard registers its fault and holds two FIFO words, so its read enable
  is a register.
- The error events are counted by groups of four pairs before they are summed,
  which showed up once the paths above were gone.

The report lines of the final runs:

.. code-block:: text

   seed 1  Max frequency for clock  'rx_clk': 185.25 MHz (FAIL at 200.00 MHz)
           Max frequency for clock 'pix_clk': 196.81 MHz (PASS at 133.33 MHz)
           Source g_pair[12].u_packet.is_eol ... Sink g_pair[9].u_packet.gap_seen CE
   seed 2  Max frequency for clock  'rx_clk': 171.70 MHz (FAIL at 200.00 MHz)
           Source g_pair[13].u_packet.gap_seen ... Sink g_pair[14].u_packet.crc LSR
           1.58 ns logic, 4.24 ns routing
   seed 3  Max frequency for clock  'rx_clk': 187.90 MHz (FAIL at 200.00 MHz)
           Source g_stripe[7] FIFO write side ... async_fifo wr_bin_next ... wr_full

=====================================================  =====================  =====================
Run                                                    rx_clk, seeds 1/2/3    pix_clk, seeds 1/2/3
=====================================================  =====================  =====================
registered FIFO flags, before this change              148.6 / 154.3 / 143.9  119.7 / 119.3 / 117.0
reset trees, register pipeline, fewer resets           161.3 / 169.4 / 172.6  140.5 / 142.2 / 129.1
and the guard's input buffer                           175.8 / 188.3 / 190.4  189.1 / 183.3 / 193.4
same, after a lint fix in the delay stepper            169.4 / 180.7 / 189.4  187.2 / 192.5 / 197.0
and the error counts by groups of four pairs           185.3 / 171.7 / 187.9  196.8 / 194.6 / 195.7
FIFO flags from registered pointers, push selects      208.0 / 223.4 / 213.4  233.1 / 221.9 / 233.1
target                                                 200.0                  133.3
=====================================================  =====================  =====================

The last row was the final state of that pass, and both clocks met their
targets on every seed. The FIFO now compares both outcomes of each flag from registered
pointers and lets the push or pop choose, which removed the adder from the
path described below. The two middle rows differ only by a register that synthesis merges, so the
spread between placements of nearly the same netlist is about 8 MHz a seed.
Before the last row the worst paths sat inside one pair or one stripe:

- The parser's packet state into the enable of ``gap_seen`` or into the
  synchronous clear of its CRC register, which yosys maps onto the LSR pin.
  These paths have four or five LUT levels and 3.9 to 4.2 ns of routing.
- The FIFO's write side, from the hold or full register through the push, the
  six-bit pointer adder, the Gray conversion and the compare into
  ``wr_full``, about seven levels. Closing it needs a full flag in
  ``async_fifo`` that does not wait for the adder, for example both outcomes
  compared with registered pointers and chosen by the push.

Release 1.0 paths
~~~~~~~~~~~~~~~~~

The release run of the whole image reached 142.6 and 112.9 MHz on ``rx_clk``
(seeds 3 and 4). Nearly every ``rx_clk`` end point above 6.1 ns falls in
one of these groups, and 75 to 90% of each path is routing:

- A pair's aligner into its parser. The worst is the symbol register into
  ``crc_error`` on seed 4, 8.86 ns with 7.74 ns of routing. The parser's state
  into itself follows at 6.75 ns.
- The line controller's decision into its own arrival flags and header
  registers (6.97 ns, five LUT levels), and a stripe FIFO's peer reset
  through the controller's status reductions (7.01 ns).
- The incoming register request through its decode into the per-pair strobes
  (6.81 ns, 6.06 ns of routing).
- The trainer's search enables and block check (6.3 to 6.8 ns), and a
  writer's column into its pair buffers (6.4 ns).

On ``pix_clk`` the single net from ``link_lost`` to the guards' fault
registers took 9.6 ns (10.2 ns against 10).

We made these changes:

- Every route between the aligner, the parser and the trainer of a pair
  starts and ends at a register (Packets).
- Each writer registers the flags of its stripe, and the line controller
  reads the arrivals through registered reductions (Line admission).
- The register request is copied once more without logic before the
  decode, so it is answered a cycle later (Registers).
- Each guard registers ``link_lost`` before its fault register (Pix side).
- The parser ends the pixels on a flag set one pixel ahead, the trainer
  counts the differences of a cycle as it registers them, and its stepper
  compares the tap both ways.

The flat ``rx_core`` grows from 7,419 to 7,445 LUT4 and from 6,604 to 6,857
flip-flops. ``rx_depth.py`` counts the LUT levels in front of every register
input of a synthesized netlist (a CCU2C counts as one, its carry as none),
and ``make -C tb/unit/rx depth`` fails above four.

=================  ======================  ======================  ==================
``rx_core``        ``timing-floor`` rx     ``timing-floor`` pix    LUT levels, most
=================  ======================  ======================  ==================
release RTL        211.7 / 207.6 / 211.6   233.3 / 224.5 / 235.7   5 (2 inputs)
register stages    200.9 / 207.3 / 216.8   234.3 / 229.8 / 231.1   4
target             200.0                   133.3                   4
=================  ======================  ======================  ==================

Both netlists meet their targets on every seed, and the difference lies
within the spread between seeds. The floorplan only brings back the route
from the register bus, not the long routes between the units of one pair,
which the whole image shows and this run does not. The worst paths after the
change stay inside one stripe or one pair: a writer's column into its pair
buffer's read index on seed 1 (four levels, 3.86 ns of routing) and the
trainer's search state into the enables of its edge registers on seed 3
(four levels, 3.50 ns of routing).

Logic depth in the whole image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Out of context ``rx_core`` has at most four LUT levels, but the same RTL in
the whole image does not. In the release synthesis 456 receiver register
inputs sit behind five to eight levels, and the parser's data term behind
seven. abc9 maps the whole image in one run. It takes the delay of the
image's deepest path as the required time of every path (``Del = 3900`` in
the release synthesis log, against 2166 for ``rx_core`` alone) and then
recovers area on every other path up to that time. Synthesizing ``rx_core``
alone with that target (``scratchpad -set abc9.D 3900``) reproduces it:

========================================  ============================  =========
``rx_core`` synthesis                     register inputs above 4       deepest
========================================  ============================  =========
release RTL                               2                             5
release RTL, ``abc9.D`` 3900              818                           8
register stages                           0                             4
register stages, ``abc9.D`` 3900          855                           8
========================================  ============================  =========

The relaxed mapping saves only 36 LUT4 of 7,419, so the depth buys almost
nothing. Register stages cannot prevent it, because abc9 relaxes every cone
between registers on its own. A delay target below the image's deepest
path does not help either, because abc9 then keeps the best achievable delay
as the target. With ``abc9.D`` 2200 the image maps exactly as without it.

Mapping ``rx_core`` as a module of its own avoids the relaxation. We read the
RTL with ``read_slang --keep-hierarchy``, set ``keep_hierarchy`` on
``rx_core`` alone (``setattr -mod -set keep_hierarchy 1 rx_core$*``) and ran
``synth_ecp5`` on ``rx_core`` beside a registered 16-bit divider. abc9 then
maps ``rx_core`` in a run of its own (``Del = 2166``, one register input at
five levels), and the divider in another (``Del = 20117``). The same two
modules synthesized flat map in one run at ``Del = 20117``, with about 820
receiver register inputs above four levels. The whole image has not been
synthesized or placed this way.

Run X
~~~~~

Run X of the whole image (``runs/pnr_repair_first.rst``) missed the rx clock
on seed 3 at 6.75 ns, from pair 14's input DDR cell into its aligner, as on
seed 1 of run V. The aligner took the gearbox outputs straight into the
three LUTs of its bit slip, and the stripe writer that joins pairs 14 and 15
(pins at rows 56 and 83) had pulled pair 14's logic about 30 rows from its
pin. Every gearbox output now lands in a register first (see Word
alignment). Tap training, the 240-cycle move window and the lost clock rules
are unchanged.

In the unit testbench no tap is in error and the longest relock is 73
symbols, as before. Some final taps differ by 1 or 2 from those without the
landing register. ``rx_core`` out of context at 200 MHz went from
219.7, 216.9 and 213.3 MHz to 223.3, 215.2 and 209.0 MHz on seeds 1 to 3.
Out of context the long route is not there, so these figures show only that
the unit still meets its aim. The whole image has not been placed and routed
with this change.

Stepper depth
~~~~~~~~~~~~~

``make -C tb/unit/rx depth`` failed on the release 1.1 RTL (commit 68d0821).
Its synthesis read no primitive library and stopped at the LUT4 instances of
the stripe resets. With the library it found two trainer inputs at five LUT
levels, ``direction`` and ``pending`` of pair 15. abc9 knows the function of
the carry cells, and it built both comparisons of the stepper from the
outputs of one carry chain with three LUTs behind it.

The stepper now keeps its two comparisons as nets of their own (``keep``),
and the inequality is a reduction of the bit differences. The reduction
alone only moved the deep inputs to pairs 1, 4 and 8. The trainer is
unchanged register for register (``equiv_induct`` in yosys against the
release trainer), and the unit testbench prints the same taps and relock
times as before.

We first tried to register the comparisons a cycle before the decision,
against the tap of that cycle, with the decision correcting for a tap that
moved or was loaded in between. That keeps the tap rate, but it puts the
target selection in front of the carry chains. abc9's delay target for
``rx_core`` rose from 2166 to 2815, and 709 register inputs, most of them in
the parsers, went to five or six levels.

==========================  ================  =========  =======================  =======================
``rx_core``                 Inputs above 4    LUT4       ``timing`` rx (MHz)      ``timing`` pix (MHz)
==========================  ================  =========  =======================  =======================
release 1.1 RTL             2 (5 levels)      7,470      225.1 / 220.2 / 226.0    233.6 / 236.9 / 245.5
kept comparisons            0 (4 levels)      7,448      215.6 / 216.5 / 222.6    220.4 / 238.7 / 226.3
registered comparisons      709 (6 levels)    not kept   not run                  not run
target                      0                            200.0                    133.3
==========================  ================  =========  =======================  =======================

The timing columns are seeds 1 to 3 out of context. The worst ``rx_clk``
paths of the kept comparisons lie in the line controller, between an aligner
and its parser and in a pair buffer, not in the trainer, so the lower figures
are most likely the spread between placements. The whole image has not been
placed and routed with this change.

Run R3b
~~~~~~~

Seed 4 of run R3b missed ``rx_clk`` at 139.72 MHz. The path started at the
line controller's single register and ran 51 rows down the edge into the
parser of pair 15, where four LUT levels followed:

.. code-block:: text

   Source u_rx.u_core.u_control.start_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI.Q
   Net ... (11,35) -> (7,86)  4.35 ns
   Sink   g_pair[15].u_packet ... TRELLIS_FF_Q.DI
   1.12 ns logic, 6.04 ns routing

Commit 6b34b0a gives every stripe its own copies of ``accepting`` and
``flush`` (Line admission). ``make -C tb/unit/rx depth`` passed on that
commit, with four LUT levels at most.

==========================  ======================================
Run                         ``rx_clk`` (MHz), seeds 1/2/3/4
==========================  ======================================
R3b                         not routed / 158.03 / 164.83 / 139.72
R4 (commit 753ba5d)         156.99 / 162.52 / 149.14 / 166.22
target                      150.0
==========================  ======================================

Run R4 also carries the record writer's slot ring, the move queue's group
resets and the record unit's crop keys, and every seed is placed anew, so
the two rows compare placements as much as netlists. Seed 3 of run R4
misses at 149.14 MHz, and we have not yet read its path.

Size
----

Calibration
~~~~~~~~~~~

``rx_top`` synthesized with its hierarchy kept, the release commit's receiver
(with the line controller of commit d4ec824) against the calibration:

=====================  ===============  ===========  ===============
Module                 LUT4             CCU2C        FF
=====================  ===============  ===========  ===============
``rx_train`` (16)      1,808 / 3,166    368 / 592    1,696 / 3,308
``rx_registers``       241 / 552        24 / 38      695 / 1,218
``rx_core`` itself     24 / 88          0 / 0        95 / 95
``rx_top`` total       7,555 / 9,248    743 / 981    7,184 / 9,319
flat ``rx_core``       7,455 / 9,221    743 / 981    4,505 / 6,274
=====================  ===============  ===========  ===============

The flat ``rx_core`` is the netlist of ``make -C tb/unit/rx depth``. A trainer
grows from 113 to about 198 LUT4, and the four that check the bit order by
about 10 more. The largest parts are the measurement (second band, EYE
arithmetic, wait and the stop between windows, about 35 LUT4), the centre
adder with its operand and limit (about 25), the search from the held tap
and the walk back (about 25) and the sense check (about 8). The register file
gains the second OR of sixteen EYE answers (about 140 LUT4), the width read,
the new registers and the wider answer. The landing registers gain the 64
LUTs of the order select. The figures are well above the few hundred LUTs
planned for the calibration.

We synthesize ``rx_top`` with its hierarchy kept (``read_slang
--keep-hierarchy`` and ``synth_ecp5 -noflatten``) to see where the logic goes.
Each row counts every copy of a module. The flat ``rx_core`` is a little
smaller, because synthesis then merges equal registers of different modules,
such as the trainer's nibble register and slot counter with the aligner's.

=====================  ======  ===============  ===========  ===============  =======
Module                 Copies  LUT4             CCU2C        FF               DPR16X4
=====================  ======  ===============  ===========  ===============  =======
``rx_train``           16      1,792 / 1,824    368 / 368    1,744 / 1,744    0 / 0
``rx_packet``          16      1,472 / 1,486    64 / 64      1,504 / 1,504    0 / 0
``rx_align``           16      960 / 975        0 / 0        704 / 704        0 / 0
``rx_stripe_writer``   8       688 / 680        32 / 32      584 / 392        0 / 0
``rx_pair_buffer``     16      352 / 352        96 / 96      384 / 384        48 / 48
``async_fifo``         8       736 / 728        96 / 96      528 / 528        112 / 112
``rx_pix_guard``       8       792 / 800        56 / 56      584 / 584        0 / 0
``rx_line_control``    1       407 / 404        3 / 3        184 / 207        0 / 0
``rx_registers``       1       272 / 238        24 / 24      322 / 538        0 / 0
``rx_clock_watch``     1       15 / 15          4 / 4        14 / 14          0 / 0
``rx_core`` itself     1       24 / 24          0 / 0        21 / 21          0 / 0
total                          7,510 / 7,526    743 / 743    6,573 / 6,620    160 / 160
flat ``rx_core``               7,432 / 7,436    743 / 743    6,509 / 6,556    160 / 160
=====================  ======  ===============  ===========  ===============  =======

Each cell gives the figure before and after the changes below. The FIFO
rows include their pointer and reset synchronizers. No module uses EBR.
Changes of a few LUT4 in modules whose RTL did not change, such as the
aligner, come from synthesis.

The receiver is about three times the 2,500 LUTs of the estimate, and the
table shows why. The sixteen pairs each have a trainer, an aligner and a
parser, about 270 LUT4, 27 CCU2C and 250 flip-flops a pair and more than
half of the core. The eight stripes each have a writer with two pair
buffers, a FIFO and a guard, about 320 LUT4 and 20 DPR16X4 a stripe. The
line controller's header compares and the register file make up the rest.

We looked for logic that the function does not need:

- The sixteen DELAY settings were held twice, in the register file and in a
  copy next to each trainer. They are now held only in the trainers, which
  saves 128 flip-flops, but the pair stages of the register port add 344.
- Each stripe writer kept its own copy of the line header for LINE_START.
  All writers load it at the same start, while every writer is idle, and a
  LINE_START always leaves before its line's LINE_END, so one register in
  the line controller, loaded at start, now serves all eight. This saves
  168 flip-flops.
- Every counter is as wide as its range. The line controller's wait counter
  had one bit too many.
- The parser's CRC terms, which cost 9 LUT4 a pair and hold the CRC loop to
  two LUT levels, were the only ``keep`` attributes when these figures were
  taken. The trainer's two comparisons (Stepper depth) and the line
  controller's ``line_kept`` (Line admission) have been kept since.
- The trainer's centre offset is now one adder, which saves 7 LUT4 a trainer
  synthesized alone and is lost in the noise of the whole core.

These were tried or weighed and not taken:

- Sharing the trainer's arithmetic. Every pair trains in the same gap, and
  the stepper, its comparison and the window counter run on every pair for
  up to 214 of the 240 cycles. Only the centre sum runs once a training, two
  8-bit adders a pair. One unit for all pairs would take up to 15 of the 26
  spare cycles of the window, needs a 14-bit 16-to-1 selection and sends its
  result back along the whole edge, which is what the register stages just
  removed. One unit per stripe would save at most about 10 LUT4 a stripe
  after its selection and arbitration.
- Pair buffers in EBR. With ``ram_style = "block"`` each buffer takes one
  DP16KD and its head register moves into the block. The core then has 16
  DP16KD, 48 fewer DPR16X4, 96 fewer flip-flops and 290 fewer packed LUTs,
  but the block output drives the writer's word select directly, and the
  placement estimate fell to 131 to 137 MHz at 200 MHz (seeds 1 and 3,
  stopped before routing). Using the block's output register needs a second
  head word in each buffer to keep the pop rate, which we have not written.
- The stripe FIFOs hold 112 of the 160 DPR16X4. ``async_fifo`` reads its
  memory without a clock, because the guard takes a word in the cycle it
  sees it, so it cannot use EBR as it stands.

When the training was added
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of ``rx_core`` as found and with the training, and of the changed
per-pair modules alone:

=====================  ===============  ===============
Item                   As found         With training
=====================  ===============  ===============
``rx_core`` LUT4       5,439            7,157
``rx_core`` FF         4,639            6,397
``rx_core`` CCU2C      551              743
TRELLIS_DPR16X4        160              160
``rx_delay_step``      17 LUT4, 20 FF   removed
``rx_train``           none             113 LUT4, 109 FF, 23 CCU2C
``rx_align``           48 LUT4, 32 FF   59 LUT4, 44 FF
``rx_packet``          82 LUT4, 83 FF   76 LUT4, 87 FF
``rx_line_control``    467 LUT4, 78 FF  410 LUT4, 184 FF
=====================  ===============  ===============

The training adds about 100 LUT4 and 90 flip-flops a pair. Its flip-flops are
the bit history of the edge check (16), the tap, edge and centre registers
(36), the window counter (8), the copies of the setting and the registered
step target (16) and the state. The line controller's header pieces add 96
flip-flops and save 57 LUT4. No EBR is used. The core is now nearly three
times the 2,500 LUTs of the estimate.

Earlier figures
~~~~~~~~~~~~~~~

=====================  ===========  ===========
Item                   Before       After
=====================  ===========  ===========
``rx_core`` LUT4       5,974        4,996
``rx_core`` FF         3,905        3,791
``rx_core`` CCU2C      500          500
TRELLIS_DPR16X4        160          160
``rx_align``           107 LUT4     48 LUT4
``rx_packet``          103 LUT4     82 LUT4
``rx_delay_step``      20 LUT4      18 LUT4
``rx_stripe_writer``   113 LUT4     139 LUT4
=====================  ===========  ===========

The aligner lost its twelve TRAIN counters, its four TRAIN comparators and the
12-bit 4-to-1 selection. The parser's CRC had two nibble networks, one for the
first nibble of a symbol and one for the other two, and now has one. The delay
stepper took its direction and its step from one comparison. The writer grew
by its output queue, which the timing needed.

The reset trees, the register pipeline and the guard buffers took
``rx_core`` from 5,016 LUT4 and 3,814 flip-flops (with the registered FIFO
flags) to 5,230 LUT4 and 4,512 flip-flops. Most of the 698 new flip-flops were
the two buffer words of each guard (400) and the DELAY copies next to the
steppers (112).

Known limits
------------

- A pixel pattern that repeats 0xFC0 at one phase 8 times can lock an
  unlocked pair mid-frame. The next symbol is then a framing error, which is
  counted.
- The training depends on two assumed figures of the part, MOVE every second
  cycle and the two-tap lag of the edge check. Bit order, DELAYF sense and
  tap size are found at run time (Calibration).
- At taps of 24 ps and less (width in use above 70) every search starts from
  the held tap and fits the window only while the eye moves by less than
  about 8 taps (160 ps) between gaps. A larger step costs the frame after
  it, and the next gap recovers.
- Where no pair can close its second edge, the host width is used. If it is
  wrong the trained point lies half the difference off centre, and at 20 ps
  with the host width of 67 a walk from tap 0 misses the window for a first
  edge above about tap 74.
- A measurement that runs across a frame includes the movement of the eye
  between the two gaps in the width, and the first pair to report sets the
  width for the die without a check against the others. A measurement after
  configuration while frames already arrive, or after a request to measure
  again, can cost one or two frames.
- A pair whose second edge is out of range places its first centre with the
  width in use when its 36-cycle wait ends, which may still be the host
  width. The next gap corrects it.
- The bit order is decided from rises in TRAIN-like blocks while unlocked.
  Data of constant 12-bit values with one or two rises, 8 blocks in a row,
  while the order is not known, can decide it wrongly. The host can set it.
- An rx reset in the few cycles between a pair's report and the read of its
  width loses that report, and the pair, marked as measured, does not try
  again.
- An unlocked pair can start a search inside a frame on data that repeats
  every 12 bits, such as a saturated region. Its taps then move while other
  pairs receive, but the pair itself is not receiving and the frame is
  already lost on it.
- A gap shorter than about 76 symbols can cost the frame after it.
- The training runs once, at the start of a gap. An eye that moves later in
  a long gap is not followed until the next gap.
- A lane that exceeds its stall budget costs the rest of the frame.
- The DELAY pair stages and the shared line header have been timed out of
  context only, with and without the floorplan. Their effect on the whole
  image is not yet measured.
- A group leaves reset up to 11 cycles after the reset port, and the register
  port answers nine cycles after a request.
- In the whole image abc9 relaxes the receiver's paths to the depth of the
  image's deepest path, up to eight LUT levels, whatever the receiver's own
  depth (Logic depth in the whole image).
- The line controller still compares each pair's header with pair 0's
  through two LUT levels at the end of the route from the pair.
- The core is about three times the LUT estimate of the unit, and no EBR is
  used. Moving the pair buffers and the stripe FIFOs into block RAM needs a
  read pipeline in each, which is not written.
