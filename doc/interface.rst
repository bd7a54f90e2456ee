Interface
=========

This note gives what is seen at the device's ports and registers. The
functional rules behind it are in ``spec.rst``. The pin and bank plan is in
``pins.rst``.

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
2        HDR0        head frame number, 12 bits, same for all lines
3        HDR1        bit 11 last line of the frame, bits 10:0 line
4..83    pixels      80 pixels of the pair, ascending column
84       CRC         CRC-12 of symbols 2 to 83
85       EOL         0xC3C
=======  ==========  ================================================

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

Move link
---------

The image sends a forwarded clock and two data pairs, and receives one stall
pair, all LVDS at 2.5 V on bank 2. The clock runs at 300 MHz, shifted 90
degrees from the data, and each data pair carries one bit per clock edge. A
32-bit word goes out as bits 31:16 on D0 (``move_data[0]``) and bits 15:0 on
D1 (``move_data[1]``), MSB first, so a
word takes 16 bit times (26.7 ns).

Words
~~~~~

=======  =========================================================
Type     Layout
=======  =========================================================
Idle     0x3F00_3F00
Header   [31:30] 01, [29:26] status, [25:16] 0, [15:0] frame
Move     [31:30] 10, [29] sweep end, [28] axis, [27:21] line,
         [20:14] from, [13:7] to, [6:0] 0
Trail 0  [31:30] 11, [29] 0, [28:16] move count, [15:12] status,
         [11:0] holes
Trail 1  [31:30] 11, [29] 1, [28:16] 0, [15:0] CRC-16
=======  =========================================================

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

A register write or read of length ``n`` accesses ``n`` consecutive word
addresses. An SDRAM read returns ``length`` 32-bit words from consecutive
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
last    31:16   words completed without error
last    15:0    error flags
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
The rx, pix and plan domains flag it with bit 3. The usb domain's own
registers do not flag it. A domain
whose reset ended less than four usb cycles before an access can still answer
it with bit 1, because the usb side sees the release through a synchronizer.
The host reads ``DOMAIN_STATUS`` or retries such an access.

Outcomes
~~~~~~~~

The bridge carries out one command at a time, in command order, and one
register access at a time within a command. Two accesses to one address
therefore take effect in command order, and the order of the domains'
register writes is the order of the commands. Every access ends in exactly
one of these outcomes:

==========================================  ====================================
Access and answer                           Effect
==========================================  ====================================
write, no flag                              done before the answer
write, bit 0 (tables not granted)           none
write, bit 1, domain in reset at the start  none
write, bit 1, domain entered reset during   undefined, and then cleared by the
the access                                  reset unless it was a table write
write, bit 2 (no answer in 1,024 cycles)    may still take effect later when
                                            the domain answers. The host reads
                                            the register back to find out.
write, bit 3 (read-only or unknown)         none
read, any flag                              data word 0, no effect
SDRAM read, no flag                         ``length`` words as stored when
                                            each was read
SDRAM read, bit 4                           the words after a mem reset are 0
                                            and not counted as completed
==========================================  ====================================

No register read has a side effect. A later access to a domain whose last
access timed out waits, within its own 1,024 cycles, until the late answer
has arrived or the domain has been reset, and the late answer is dropped. An
access to a domain that still holds an access from before a usb reset is
carried out normally once that access has ended.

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
* A ``SOFT_RESET`` write is carried out as soon as its data word enters the
  bridge's 512-word command buffer, also while an earlier command waits for
  the read engine or streams an SDRAM read. Its response still comes in
  command order. The host can therefore end a read that does not progress
  by resetting mem, and the read then ends with bit 4. Only the first data
  word of a write packet that starts at ``SOFT_RESET`` is taken this way,
  and commands more than 512 words behind an unfinished response reach the
  buffer only as it drains.

Where the host meets the frame flow:

* Table writes are accepted only while the tables are granted. A grant waits
  until every frame that started has closed, and a frame that starts while
  the tables are open is sent as TABLES_OPEN (``spec.rst``).
* Table registers are latched at frame start, so a write takes effect from
  the next frame start on.

Register map
------------

Addresses are 24-bit word addresses. Bits 23:20 select the clock domain.
Table registers accept writes only while the tables are granted. Tables are
write-only and read as 0.

usb domain
~~~~~~~~~~

==========  ==============  ====  =========================================
Address     Name            Type  Content
==========  ==============  ====  =========================================
0x000000    ID              RO    0x46A2_0001
0x000001    DOMAIN_STATUS   RO    [5:0] in reset (rx, pix, plan, tx, mem,
                                  usb), [10:8] PLL A, B, C locked,
                                  [16] tables granted
0x000002    SOFT_RESET      WO    bit per domain as above, 1 pulses reset
0x000003    SCRATCH         RW    32 bits
==========  ==============  ====  =========================================

rx domain
~~~~~~~~~

==========  ==============  ====  =========================================
Address     Name            Type  Content
==========  ==============  ====  =========================================
0x100000+p  DELAY           RW    pair ``p``: write [6:0] tap, [8] hold;
                                  read [6:0] tap now, [8] hold, [9] the
                                  last training found an edge
0x100010    LOCK            RO    bit ``p``: pair ``p`` word-locked
0x100011    CRC_ERRORS      RO    lines with a CRC error, saturating 16 bit
0x100012    FRAMING_ERRORS  RO    framing errors, saturating 16 bit
==========  ==============  ====  =========================================

Each pair trains its own DELAYF tap in every frame gap from the TRAIN pattern
and sets it at the centre of the eye it finds (``rx.rst``). A pair with hold
set does not train, and its tap is walked to the written value. Hold is clear
after configuration, and the tap and hold are kept through an rx reset. A tap
moves only in the first 240 rx cycles of a gap or while its pair is not
word-locked, never while a frame's packets arrive. ``LOCK`` reads 0 for a pair
while it trains, and no framing error is counted for that.

pix domain
~~~~~~~~~~

=====================  ==============  =====  ================================
Address                Name            Type   Content
=====================  ==============  =====  ================================
0x200000               TABLES          RW     write [0] open request; read
                                              [0] request, [1] granted
0x200001               X0              table  0 to 76, default 0
0x200002               Y0              table  0 to 76, default 0
0x200003               ROWS            table  1 to 100, default 100
0x200004               HIST_SHIFT      table  0 to 26, default 8
0x200010               FRAME_COUNT     RO     frames started
0x200011               DRIFT           RO     {drift_y, drift_x}, last frame
0x200012               FRAME_STATUS    RO     [3:0] status, [4] drift valid,
                                              [31:16] frame, last frame
0x200013               LINK_STATUS     RO     [0] sensor clock lost
0x200014               CROP_DROPS      RO     crops recorded as zeros because
                                              a lane's crop buffer was full,
                                              saturating 16 bit
0x200015               RECORD_LOSSES   RO     occupancy words, results and
                                              frame starts that the pix side
                                              dropped because the record
                                              stream was held, saturating 16
                                              bit
0x210000+256k+16v+u    KERNEL          table  18-bit entry of class ``k``
0x220000+128i+j        CLASS           table  class of site ``(i, j)``
0x230000+128i+j        THRESHOLD       table  27-bit signed threshold
0x240000+x             OFFSET          table  12-bit offset of column ``x``
=====================  ==============  =====  ================================

Defaults after a pix reset: kernel entries, classes, thresholds and offsets are
whatever the memories held (they are not cleared).

plan domain
~~~~~~~~~~~

==========  ==============  =====  ========================================
Address     Name            Type   Content
==========  ==============  =====  ========================================
0x300000    TARGET_ROW0     table  ``r0``, default 20
0x300001    TARGET_COL0     table  ``c0``, default 20
0x300002    TARGET_ROWS     table  ``H``, default 60
0x300003    TARGET_COLS     table  ``W``, default 60
0x300010    LISTS           RO     lists committed or discarded
0x300011    LAST_LIST       RO     [15:0] frame, [19:16] status
0x300012    LAST_COUNTS     RO     [12:0] moves, [27:16] holes
0x300013    OVERRUNS        RO     frames sent as OVERRUN
0x300014    PLAN_CYCLES     RO     plan cycles from the frame end token
                                   to commit, last OK list
==========  ==============  =====  ========================================

tx domain
~~~~~~~~~

==========  ==============  ====  =========================================
Address     Name            Type  Content
==========  ==============  ====  =========================================
0x400000    LISTS_SENT      RO    lists whose trailer has gone out
0x400001    STALL_CYCLES    RO    tx cycles with stall asserted
0x400002    TX_STATUS       RO    [0] stall, synchronized
==========  ==============  ====  =========================================

mem domain
~~~~~~~~~~

The mem registers (``RECORD_SLOT``, ``RECORD_SEQUENCE``, ``RECORDS_CLOSED``
and ``STAGING_PEAK`` at 0x500000 to 0x500003) are given with the record in
``record.rst``, section Registers. Every other mem address and every mem write
is answered with bit 3.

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
