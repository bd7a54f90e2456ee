Interface
=========

This note gives what is seen at the device's ports and registers. The
functional rules behind it are in ``spec.rst``. The pin and bank plan is in
``pins.rst``.

Ports
-----

Each port has its pin, bank and I/O standard in ``pins.rst``. An LVDS port
names the true pin of its pair.

=====================  ===  ========  ====  ==========  ===========================
Port                   Dir  Standard  Bank  Clock       Content
=====================  ===  ========  ====  ==========  ===========================
``osc_clk``            in   LVCMOS25  6     itself      25 MHz reference of the
                                                        PLLs
``sensor_clk``         in   LVDS      7     itself      forwarded sensor clock,
                                                        300 MHz
``sensor_data[15:0]``  in   LVDS      6, 7  sensor_clk  line packets and TRAIN
``move_clk``           out  LVDS      2     tx          300 MHz, a quarter
                                                        period (half a bit)
                                                        after the data
``move_data[1:0]``     out  LVDS      2     move_clk    move link words
``move_stall``         in   LVDS      2     none        stall level
``sdram_clk``          out  LVCMOS33  0     mem         mem clock, inverted
``sdram_a[12:0]``      out  LVCMOS33  0     sdram_clk   address of both parts
``sdram_ba[1:0]``      out  LVCMOS33  0     sdram_clk   bank
``sdram_ras_n``        out  LVCMOS33  0     sdram_clk   command
``sdram_cas_n``        out  LVCMOS33  0     sdram_clk   command
``sdram_we_n``         out  LVCMOS33  0     sdram_clk   command
``sdram_dq[31:0]``     io   LVCMOS33  0, 1  sdram_clk   data, one 32-bit word
``usb_clk``            in   LVCMOS33  3     itself      FT601 clock, 100 MHz
``usb_data[31:0]``     io   LVCMOS33  3     usb_clk     FIFO data
``usb_be[3:0]``        io   LVCMOS33  1     usb_clk     0xF with every word sent,
                                                        not read
``usb_txe_n``          in   LVCMOS33  1     usb_clk     FT601 has space, pulled up
``usb_rxf_n``          in   LVCMOS33  1     usb_clk     FT601 has data, pulled up
``usb_wr_n``           out  LVCMOS33  1     usb_clk     write strobe
``usb_rd_n``           out  LVCMOS33  1     usb_clk     read strobe
``usb_oe_n``           out  LVCMOS33  1     usb_clk     FT601 output enable
``usb_reset_n``        out  LVCMOS33  8     none        held high
``usb_wakeup_n``       out  LVCMOS33  8     none        held high
=====================  ===  ========  ====  ==========  ===========================

The ports behave as follows outside normal traffic:

* ``move_clk`` and both data pairs stand still while PLL C is unlocked and
  for the gearbox start after each lock (``clocks.rst``). Otherwise
  ``move_clk`` runs without a break, and the data pairs carry idle words
  whenever no list is sent, also while the tx domain is in reset.
* ``sdram_clk`` runs while PLL A is locked. While the mem domain is in reset
  the command is NOP and ``sdram_dq`` is released. The command sequence,
  power-up included, is given in ``record.rst`` (section Controller).
* The image drives ``usb_data`` and ``usb_be`` only during a write burst,
  from its first ``usb_wr_n`` strobe to two cycles after its last, and never
  while ``usb_oe_n`` is low. Within a burst ``usb_wr_n`` is low on every other
  cycle, and each word stays on the bus until a strobe takes it. While the
  usb domain is in reset the three strobes are high and the bus is released.
  Every word from the host is taken whole, whatever its byte enables.
* The sensor pairs and ``move_stall`` are inputs only. Frames that arrive
  while the rx domain is in reset are lost (see Sensor link).

Sensor link
-----------

The head sends 16 data pairs and a forwarded clock, LVDS at 2.5 V. The clock
runs at 300 MHz, centred in the data eye, and each pair carries one bit per
clock edge (600 Mb/s). Bits are sent MSB first in 12-bit symbols.

Pair ``p = 2k + e`` carries stripe ``k`` (columns ``160k`` to ``160k + 159``):
``e = 0`` the even columns ``160k + 2m``, ``e = 1`` the odd columns
``160k + 2m + 1``, ``m`` from 0 to 79.

Line packet
~~~~~~~~~~~

Every pair sends one 86-symbol packet per line, and the lines of a frame
follow each other without a gap.

=======  ==========  ================================================
Symbol   Name        Value
=======  ==========  ================================================
0        SOL0        0x5A5
1        SOL1        0xA5A
2        HDR0        frame or band, same for all lines (below)
3        HDR1        bit 11 last line of the frame, bits 10:0 line
4..83    pixels      80 pixels of the pair, ascending column
84       CRC         CRC-12 of symbols 2 to 83
85       EOL         0xC3C
=======  ==========  ================================================

HDR0 tells a band from a frame:

========  ==================  ============================================
HDR0      Frame               Band
========  ==================  ============================================
11        0                   1
10:4      head frame number   ``b``, first site row of the band
3:0       (11 bits, 10:0)     head frame number, 4 bits
========  ==================  ============================================

A frame has up to 1,280 lines. A band of ``Rb`` site rows has ``12 Rb + 4``
lines, line 0 being sensor line ``y0 + 12 b`` (``spec.rst``, Bands and the
repair plan). The head numbers frames and bands as it likes. The image only
checks that every pair sends the same HDR0.

The CRC-12 uses the polynomial x^12 + x^11 + x^3 + x^2 + x + 1 (0x80F), an
initial value of 0, no reflection and no final inversion, and takes each
symbol MSB first.

Between frames each pair sends at least 86 TRAIN symbols (0xFC0). A pair is
word-locked after 8 TRAIN symbols in a row at one bit phase. While locked, a
SOL0 or TRAIN is expected where a packet may start. Any other symbol there, a
wrong SOL1 or EOL, or a line header that disagrees with the other pairs is a
framing error. A framing error or a CRC error poisons the frame, and a framing
error also drops the lock, which is regained from the next frame gap.

A line 0 starts a frame. A line with the last-line bit ends it. A line 0 that
arrives before the previous frame's last line aborts the previous frame.

While the rx domain is in reset the image takes nothing from the pairs. The
frame in progress when the reset starts is ABORTED. A frame whose line 0
comes while the reset lasts is not received at all. It gets no frame number,
list or record, and ``FRAME_COUNT`` does not count it. After the reset each
pair locks again in the next TRAIN gap, and the next line 0 starts a frame.

Move link
---------

The image sends a forwarded clock and two data pairs, and receives one stall
pair, all LVDS at 2.5 V on bank 2. The clock runs at 300 MHz, shifted 90
degrees from the data, and each data pair carries one bit per clock edge. A
32-bit word goes out as bits 31:16 on D0 (``move_data[0]``) and bits 15:0 on
D1 (``move_data[1]``), MSB first, so a word takes 16 bit times (26.7 ns).

Words
~~~~~

=======  =========================================================
Type     Layout
=======  =========================================================
Idle     0x3F00_3F00
Header   [31:30] 01, [29:26] status, [25] repair, [24:23] 0,
         [22:16] band row, [15:0] frame
Move     [31:30] 10, [29] sweep end, [28] axis, [27:21] line,
         [20:14] from, [13:7] to, [6:0] 0
Trail 0  [31:30] 11, [29] 0, [28:16] move count, [15:12] status,
         [11:0] holes
Trail 1  [31:30] 11, [29] 1, [28:16] 0, [15:0] CRC-16
=======  =========================================================

The header of a band's list has the repair bit set and the band's first
site row ``b`` (HDR0 bits 10:4) as band row, whatever its status. A frame's
header has bits 25:16 clear, and so has an ABORTED list whose start the
planner did not see, after a plan reset or a start dropped at a full
pix-to-plan crossing, also when it belongs to a band.

Axis 0 is a row sweep (``line`` is the site row, ``from`` and ``to`` are
columns). Axis 1 is a column sweep (``line`` is the site column, ``from`` and
``to`` are rows). The CRC-16 uses the polynomial 0x1021, an initial value of
0xFFFF, no reflection and no final inversion, over the header, the moves and
trailer 0, each word MSB first. Idle words are not covered and may appear
anywhere, also inside a list.

The receiver aligns on idle words. Each half of an idle word is 0x3F00, whose
rotations are all distinct, so its 16-bit phase is unique.

Stall
~~~~~

Stall is a level. While the controller holds it, the image sends idle words.
After stall is asserted at the pin, at most ``STALL_WORDS_MAX`` (4) further
non-idle words go out, so the controller's skid buffer must keep at least that
many words free above its stall mark, plus its own input pipeline. After stall
is released, non-idle words resume within 8 words.

The image samples stall only at word boundaries. A word that has started
always goes out whole, so a stall that rises or falls within a word acts at
a later boundary, and the limit of 4 words counts from the pin whatever the
phase of the word on the wires. A stall pulse shorter than a word can be
missed. Stall is taken as asserted for the first cycles after a tx reset.

A tx reset lets the word on the wires finish and then sends idle until the
next list. A reset that meets a word boundary can leave one mixed word, which
the controller rejects as malformed or by the CRC. The list in progress when
the reset came has no trailer 1, and the controller must drop it. Committed
lists not yet sent are lost (``spec.rst``, Resets). A plan reset ends the
list in progress in the same way, but never leaves a mixed word.

Test sequence
~~~~~~~~~~~~~

With ``TEST_MODE`` set, the image sends test words in place of idle words
between lists, so that the controller's receiver can be checked on its own.
Test word ``n`` is ``{2'b00, n[13:0], 2'b00, ~n[13:0]}``, counted from 0 at
each entry and wrapping at 14 bits, and it never equals an idle word. Stall
acts on test words as on list words, so a stall delays the sequence and never
drops or repeats a word. Test mode is entered and left only between lists,
after a trailer 1 and before the next header, and no list starts while it
lasts. Committed lists wait in the queue meanwhile, as under stall.

The forwarded clock leaves through a DELAYF whose tap the host sets in
``CLOCK_DELAY``, 33 after configuration (about 0.8 ns, a quarter of a bit at
25 ps). The transmitter walks the tap one step every two tx cycles, in the
direction sense that the mem side found (``CALIBRATION`` [3]), and makes no
step before that sense is known.

USB bridge
----------

The bridge is a 32-bit synchronous FIFO (FT601 245 mode) on the bridge's own
100 MHz clock. The host sends command packets and receives response packets.
Responses come back in command order.

Commands
~~~~~~~~

======  ======  ========================================================
Word    Bits    Field
======  ======  ========================================================
0       31:24   opcode: 0x01 register write, 0x02 register read,
                0x03 SDRAM read
0       23:16   sequence number
0       15:0    length in words, 1 to 65,535
1       31:0    register word address (bits 23:0) or SDRAM byte address
2..     31:0    register write data, ``length`` words
======  ======  ========================================================

The bridge parses the stream of words, not the FT601 transfers, so a transfer
may hold several packets or end inside one. A register write or read of length
``n`` accesses ``n`` consecutive word addresses, and each access is decoded
and answered on its own address, also where the run crosses into another
domain. Every access of a command is carried out, whatever the outcome of the
ones before it. An SDRAM read returns ``length`` 32-bit words from consecutive
addresses. Its byte address uses bits 25:2, so bits 1:0 and 31:26 are ignored
and a read that passes the end of the 64 MiB wraps to address 0.

Responses
~~~~~~~~~

======  ======  ========================================================
Word    Bits    Field
======  ======  ========================================================
0       31:24   opcode with bit 7 set
0       23:16   sequence number
0       15:0    length: 0 for a write, the command's length for a read
1..n    31:0    read data
last    31:16   accesses or words completed without error
last    15:0    error flags, the OR over the command
======  ======  ========================================================

A read response always carries exactly ``length`` data words. Words that could
not be read are sent as 0 and flagged. The error flags are:

====  =========================================================
Bit   Meaning
====  =========================================================
0     write refused, tables not granted
1     target domain in reset or entered reset during the access
2     no answer within 1,024 usb cycles
3     unknown opcode or address
4     SDRAM read ended by a mem reset
====  =========================================================

An unknown opcode or a length of 0 is answered with a header of length 0 and
a status word with bit 3 set, and the rest of the packet is taken as following
commands. A write to a read-only register or to an unknown address is ignored.
It is flagged with bit 3, except a write to ``ID``, ``DOMAIN_STATUS`` or a tx
register, which is ignored without a flag. A domain whose reset ended less
than five usb cycles before an access can still answer it with bit 1, because
the usb side sees the release through a synchronizer and a register stage.
The host reads ``DOMAIN_STATUS`` or retries such an access.

Outcomes
~~~~~~~~

The bridge carries out one command at a time, in command order, and one
register access at a time within a command. Two accesses to one address
therefore take effect in command order, and the order of the domains'
register writes is the order of the commands. Every access ends in exactly
one of these outcomes:

==============================================  ================================
Access and answer                               Effect
==============================================  ================================
write, no flag                                  done before the answer
write, bit 0 (tables not granted)               none
write, bit 1, domain in reset at the start      none
write, bit 1, domain entered reset during it    undefined, and then cleared by
                                                the reset unless the register
                                                keeps its value through that
                                                reset (tables, ``DELAY``)
write, bit 2 (no answer in 1,024 cycles)        may still take effect later
                                                when the domain answers. The
                                                host reads the register back to
                                                find out.
write, bit 3 (read-only, unknown, bad value)    none
read, any flag                                  data word 0, no effect
SDRAM read, no flag                             ``length`` words as stored when
                                                each was read
SDRAM read, bit 4                               the words after a mem reset are
                                                0 and not counted as completed
==============================================  ================================

No register read has a side effect, except a read of ``ERROR_PAIRS``
(rx domain below). A later access to a domain whose last
access timed out waits, within its own 1,024 cycles, until the late answer
has arrived or the domain has been reset, and the late answer is dropped. An
access to a domain that still holds an access from before a usb reset is
carried out normally once that access has ended. A domain whose clock runs
answers within a few of its own cycles, so bit 2 points to a stopped domain
clock.

Where an access meets the logic of its domain:

* A read that meets an update of the same register in one cycle returns the
  value before or after it. The order is free, and no update is lost. An
  event counted in the cycle a domain reset asserts is lost with the count.
* Registers are read one at a time, never as one snapshot. To pair
  ``DRIFT`` with ``FRAME_STATUS``, or ``LAST_COUNTS`` with ``LAST_LIST``, the
  host reads the register with the frame field before and after the other
  one and keeps the pair when the frame has not changed.
* A ``DELAY`` write with hold set ends a training run of that pair where it
  is, and the tap then walks to the written value whenever a tap may move
  (see rx domain below). A write with hold clear does not disturb a training
  run in progress and lets the pair train again from the next gap. A read
  during a walk shows the tap reached so far.
* A pix reset clears ``RECORD_LOSSES`` and ``CROP_DROPS``. Entries that wait
  in the staging FIFO or in the pix side's four-entry output buffer at the
  reset are dropped and not counted,
  and the records concerned close their pix side (``record.rst``, Special
  cases).

Where the host meets the capture calibration:

* A calibration that the host starts drops every frame that starts from the
  request on, and counts it in ``CALIBRATION`` [31:16]. A record already
  open is closed first, and the sweep then runs. The ring and its sequence
  go on after it, and the next frame opens the next slot.
* The read engine starts no host burst while a calibration runs or while a
  ``CAPTURE`` write walks its taps. A host read in progress stops between two
  bursts and goes on at the final setting, so every word that it returns was
  read at that setting. The response is late, not cut.
* A calibration that fails keeps each part's tap and edge, clears its pass
  bit and records nothing until the host writes ``CAPTURE`` of both parts or
  a later calibration passes. Host reads go on at the setting kept.
* A mem reset keeps the last good edge, tap and pass flag and the sense, and
  runs no new sweep, unless the reset cut a sweep short, which is then run
  again before the header scan.

Where the host meets the record writer:

* An SDRAM read of a slot that is being written returns each word as it was
  when read, so a record read across its own rewrite mixes two frames. The
  header protocol of ``record.rst`` (section Host acceptance) detects this,
  and the host must follow it.
* Crop writes go before host reads, and host reads are cut into bursts of at
  most 64 words, so a host read never loses a crop.
* A usb reset during a response abandons the response. The bridge takes its
  next command only after the mem side has dropped the rest of that read.
* A ``SOFT_RESET`` write that resets the usb domain may lose its own response.
  The usb reset also clears the command buffer, so the commands behind it
  and the responses not yet sent are lost, and the host must send whole
  packets after it.
* A ``SOFT_RESET`` write is carried out as soon as its data word enters the
  bridge's 512-word command buffer, also while an earlier command waits for
  the read engine or streams an SDRAM read. A command sent while a response
  streams to an FT601 that never refuses is read when that burst ends. The
  ``SOFT_RESET`` write's response still comes in command order, and the write is not carried out a second time. The host
  can therefore end a read that does not progress by resetting mem, and the
  read then ends with bit 4. Only the first data word of a write packet that
  starts at ``SOFT_RESET`` is taken this way. Its later words, and a write
  that reaches ``SOFT_RESET`` in a later word, are carried out in command
  order. Commands more than 512 words behind an unfinished response reach
  the buffer only as it drains.
* An SDRAM read that starts while mem is in reset returns all its words as 0
  with bit 4.

Where the host meets the frame flow:

* Table writes are accepted only while the tables are granted. A grant waits
  until every frame that started closed has its list committed or
  discarded, and a frame that starts while the tables are open is sent as
  TABLES_OPEN (``spec.rst``).
* An open request written while a frame runs does not change that frame.
  Frames that start after the request start open, and the grant follows the
  list of the last frame that started closed.
* A table write that meets a frame start needs the grant, so that frame
  starts open and is not detected or planned. Its record can show a target
  that was being rewritten (``record.rst``, Closing).
* Writing 0 to ``TABLES`` ends the grant at once, and the usb side sees the
  end before the next access, so a table write after it is refused with bit
  0. A pix table write that the pix domain itself finds without the grant is
  refused with bit 3. Neither has an effect.
* Table registers are latched at frame start, so a write takes effect from
  the first frame that starts closed after it, and every write accepted
  before the close is in place before that frame's first pixel.

Register map
------------

Addresses are 24-bit word addresses. Bits 23:20 select the clock domain, and
domains 6 to 15 are answered with bit 3. Table registers accept writes only
while the tables are granted. The pix tables read as 0 without a flag, and
the target registers of the plan domain read back what was written.

The Reset column gives the value after a reset of the register's own domain.
"Kept" means that the register keeps its value through that reset and holds
the default given under Content after configuration. Configuration leaves
every flip-flop at its reset value, or its start value where it has no reset,
with every domain in reset, and the values after configuration rely on it. Bits not listed read as
0 and are ignored on a write. A counter wraps unless it is said to saturate.

usb domain
~~~~~~~~~~

==========  ==============  ====  =====  ==================================
Address     Name            Type  Reset  Content
==========  ==============  ====  =====  ==================================
0x000000    ID              RO    const  0x46A2_0001
0x000001    DOMAIN_STATUS   RO    live   [5:0] in reset (rx, pix, plan,
                                         tx, mem, usb), [11:8] PLL A, B, C,
                                         D locked, [16] tables granted
0x000002    SOFT_RESET      WO           [5:0] one bit per domain as above,
                                         reads as 0
0x000003    SCRATCH         RW    0      32 bits
==========  ==============  ====  =====  ==================================

``DOMAIN_STATUS`` shows the levels through synchronizers, a few usb cycles
late. A 1 written to a ``SOFT_RESET`` bit holds that domain in reset for
about 2.3 us (``clocks.rst``, Soft reset), and ``DOMAIN_STATUS`` shows when
it has ended.

rx domain
~~~~~~~~~

==========  ==============  ====  =====  ==================================
Address     Name            Type  Reset  Content
==========  ==============  ====  =====  ==================================
0x100000+p  DELAY           RW    kept   pair ``p``: write [6:0] tap, [8]
                                         hold, read [6:0] tap now, [8]
                                         hold, [9] the last training found
                                         an edge, all 0 after configuration
0x100010    LOCK            RO    live   bit ``p``: pair ``p`` word-locked
0x100011    CRC_ERRORS      RO    0      one per pair and line packet with
                                         a CRC mismatch, saturating 16 bit
0x100012    FRAMING_ERRORS  RO    0      one per framing error of a locked
                                         pair, plus one per line refused
                                         because the pairs' headers
                                         disagree, saturating 16 bit
0x100013    BIT_ORDER       RW    kept   read [0] nibble order reversed,
                                         [1] found by the image, [2] set by
                                         the host. Write [0] order, [2] 1
                                         sets it, 0 lets the image search
                                         again. 0 after configuration
0x100014    DELAY_SENSE     RW    kept   the DELAYF direction sense of the
                                         pairs, bits as ``BIT_ORDER``, [0]
                                         reversed. 0 after configuration
0x100015    BIT_WIDTH       RW    kept   write [7:0] host width in taps (40
                                         to 100), [8] force it, [9] measure
                                         again. Read [7:0] width in use, [8]
                                         forced, [9] measured, [15:12] the
                                         pair that measured it, [23:16] the
                                         measured width. Host width 67 after
                                         configuration
0x100016    ERROR_PAIRS     RO    0      bit ``p``: pair ``p`` had a CRC or
                                         framing error since the last read
                                         of this register
0x100020+p  EYE             RO    0      pair ``p``: [7:0] bit width it
                                         measured, 0 if its second edge
                                         never closed, [15:8] open taps
                                         between its two edges
==========  ==============  ====  =====  ==================================

Each pair trains its own DELAYF tap in every frame gap from the TRAIN pattern
and sets it at the centre of the eye it finds (``rx.rst``). A pair with hold
set does not train, and its tap is walked to the written value. The written
tap and hold, and the tap that each DELAYF holds, are kept through an rx
reset, which only clears bit 9, so a search after a lost clock starts from
the tap that the pair holds. A tap moves only in the first 240 rx cycles of a
gap or while its pair is not word-locked, never while a frame's packets
arrive. ``LOCK`` reads 0 for a pair while it trains, and no framing error is
counted for that.

The image finds three figures of the die by itself in the first gaps after
configuration and keeps them through rx resets: the nibble order of the
input gearboxes, the direction sense of the DELAYFs and the bit width in
taps, which sets the centre offset of every search (``rx.rst``,
Calibration). The first pair that decides a figure decides it for all
sixteen. The host can set each of them, and a figure that the host set is
not searched again until the host releases it. Where no pair measures the
bit width, the image runs on the host width and ``BIT_WIDTH`` [9] stays
clear. ``doc/bringup.rst`` gives what the figures mean on a board.

A read of ``ERROR_PAIRS`` clears the bits that it returns, and an error in
the same cycle stays set for the next read. A read answered with a flag
clears nothing. It is the only register read with a side effect, so a read
that times out (bit 2) and is answered late can clear bits that the host
never sees.

pix domain
~~~~~~~~~~

=====================  ==============  =====  =====  ============================
Address                Name            Type   Reset  Content
=====================  ==============  =====  =====  ============================
0x200000               TABLES          RW     0      write [0] open request,
                                                     read [0] request, [1]
                                                     granted
0x200001               X0              table  kept   0 to 76, default 0
0x200002               Y0              table  kept   0 to 76, default 0
0x200003               ROWS            table  kept   1 to 100, default 100
0x200004               HIST_SHIFT      table  kept   0 to 26, default 8
0x200010               FRAME_COUNT     RO     0      frames started, 16 bit,
                                                     the number of the next
                                                     frame
0x200011               DRIFT           RO     0      {drift_y, drift_x} of the
                                                     last frame that ended
0x200012               FRAME_STATUS    RO     0      [3:0] pix status, [4] drift
                                                     valid, [31:16] frame, of
                                                     the last frame that ended
0x200013               LINK_STATUS     RO     0      [0] sensor clock lost, live
0x200014               CROP_DROPS      RO     0      crops recorded as zeros
                                                     because a lane's crop
                                                     buffer was full,
                                                     saturating 16 bit
0x200015               RECORD_LOSSES   RO     0      record entries that the
                                                     pix side dropped because
                                                     the record stream was
                                                     held, saturating 16 bit
0x210000+256k+16v+u    KERNEL          table  kept   18-bit entry of class
                                                     ``k`` at ``(u, v)``
0x220000+128i+j        CLASS           table  kept   4-bit class of site
                                                     ``(i, j)``
0x230000+128i+j        THRESHOLD       table  kept   27-bit signed threshold
0x240000+x             OFFSET          table  kept   12-bit offset of column
                                                     ``x``
=====================  ==============  =====  =====  ============================

A write of ``X0``, ``Y0``, ``ROWS`` or ``HIST_SHIFT`` outside its range is
answered with bit 3 and has no effect. A table address outside the grid
(``i`` or ``j`` above 99, ``x`` above 1,279, ``k`` above 15) is an unknown
address. The kernel entries, classes, thresholds and offsets have no
default. They hold whatever the memories held, and a pix reset does not
clear them.

``FRAME_STATUS`` and ``DRIFT`` change together, once for every frame that
ends, in frame order, aborted and open frames included. The pix status is
OK, TABLES_OPEN, POISONED, ABORTED or BAD_BAND as the pix side ends the
frame. The status sent on the move link, which can also be OVERRUN,
BAD_TARGET, BAD_BAND for a band that misses a target row, or ABORTED by a
plan or tx reset, is in ``LAST_LIST``. ``RECORD_LOSSES`` adds 4
for each occupancy row, and 1 for each result, frame start, frame whose crops
were given up and histogram that was dropped (``detector.rst``, Losses).

plan domain
~~~~~~~~~~~

==========  ==============  =====  =====  ===================================
Address     Name            Type   Reset  Content
==========  ==============  =====  =====  ===================================
0x300000    TARGET_ROW0     table  kept   ``r0``, default 20
0x300001    TARGET_COL0     table  kept   ``c0``, default 20
0x300002    TARGET_ROWS     table  kept   ``H``, default 60
0x300003    TARGET_COLS     table  kept   ``W``, default 60
0x300010    LISTS           RO     0      lists committed or discarded
0x300011    LAST_LIST       RO     0      [15:0] frame, [19:16] status of
                                          the newest list
0x300012    LAST_COUNTS     RO     0      [12:0] moves, [27:16] holes of
                                          the newest list
0x300013    OVERRUNS        RO     0      lists sent as OVERRUN
0x300014    PLAN_CYCLES     RO     0      plan cycles from the frame end
                                          token to commit, newest OK list
==========  ==============  =====  =====  ===================================

The target registers take any 32-bit value. The target is checked when a
frame starts, and a frame that latches an illegal one is sent as BAD_TARGET
(``spec.rst``, Planner). ``LISTS``, ``LAST_LIST``, ``LAST_COUNTS`` and
``OVERRUNS`` change together as each list is committed or discarded, and
``PLAN_CYCLES`` only with an OK list. The counters are 32 bits.

tx domain
~~~~~~~~~

==========  ==============  ====  =====  ==================================
Address     Name            Type  Reset  Content
==========  ==============  ====  =====  ==================================
0x400000    LISTS_SENT      RO    0      lists whose trailer 1 has gone
                                         out, 32 bit
0x400001    STALL_CYCLES    RO    0      tx cycles with the synchronized
                                         stall asserted, the first cycles
                                         after a tx reset included, 32 bit
0x400002    TX_STATUS       RO    live   [0] stall, synchronized
0x400003    CLOCK_DELAY     RW    kept   write [6:0] tap of the forwarded
                                         clock. Read [6:0] tap now, [8] a
                                         walk is in progress, [9] the sense
                                         is known. 33 after configuration
0x400004    TEST_MODE       RW    0      write [0] request the test
                                         sequence. Read [0] request, [1]
                                         test mode active
==========  ==============  ====  =====  ==================================

Writes to the first three addresses are ignored without a flag. Any other tx
address is answered with bit 3.

mem domain
~~~~~~~~~~

The mem registers are given with the record in ``record.rst``, section
Registers. ``RECORD_SLOT``, ``RECORD_SEQUENCE``, ``RECORDS_CLOSED`` and
``STAGING_PEAK`` (0x500000 to 0x500003) are read-only and cleared by a mem
reset. ``CAPTURE`` of each part (0x500004 and 0x500005) and ``CALIBRATION``
(0x500006) hold the read capture setting and its calibration (``record.rst``,
Registers).

A write of ``CAPTURE`` or ``CALIBRATION`` from configuration until the first
calibration has ended, or while a calibration runs, is answered with bit 3
and has no effect. Every other mem address, and a write
to 0x500000 to 0x500003, is answered with bit 3.

Record
------

Each frame has a 640 KiB slot, and 96 slots (60 MiB) form a ring from byte
address 0. Slot ``s`` starts at ``s * 0xA0000``. The record layout within a
slot:

==========  ========  ================================================
Offset      Size      Content
==========  ========  ================================================
0x00000     32 B      header
0x00020     32 B      summary: status, drift, counts
0x00400     1,600 B   occupancy, 100 rows of 16 bytes (bit ``j`` of row
                      ``i`` at byte ``16i + j/8``, bit ``j mod 8``)
0x00C00     1,024 B   histogram, 256 32-bit counts
0x01000     32 KiB    move words, as on the link, header to trailer 1
0x10000     540,000   crops
==========  ========  ================================================

The crop area is ordered by site row, crop line 0 to 5, site column 0 to 99
and six pixels each, packed 12 bits per pixel little-endian: pixel ``q`` of
the crop area occupies bits ``12q`` to ``12q + 11`` of the byte stream, LSB
first. A crop line of one site row is 900 bytes.

The header and summary words, the open and closed marks and the host's
acceptance rule are given in ``record.rst``.
