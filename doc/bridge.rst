USB bridge and register bus
===========================

The bridge runs on the FT601 clock (``usb_clk``, 100 MHz) as PLL D gives it
back in phase with the pin (``usb_pll_clk``, see FT601 clock). ``ft601_port``
moves words between the FT601 pins and two 512-word buffers, one EBR each.
``command_engine`` takes command packets from the command buffer, carries out
one register access at a time through ``regbus_master`` or one SDRAM read
through the mem domain's read engine, and writes the response packets into
the response buffer, in command order. The master owns the usb registers and
one ``regbus_cdc`` crossing for each of the five other domains.

======================  ================================================
Module                  Content
======================  ================================================
``bridge_top``          the port list of the unit, FT601 reset and
                        wake-up held inactive
``ft601_port``          pin sequencer, command and response buffers
``command_parser``      packet tracker at the command buffer input,
                        early ``SOFT_RESET``
``bridge_fifo``         single-clock FIFO with a registered read
``command_engine``      packet decoder and response writer
``regbus_master``       address decode, table and reset rules, timeout,
                        usb registers
``regbus_cdc``          request and answer crossing for one domain
======================  ================================================

FT601 port
----------

The port reads while the FT601 has data (``usb_rxf_n`` low) and the command
buffer has room, and writes while the response buffer holds words and the
FT601 has space (``usb_txe_n`` low). Between bursts reading has priority,
because responses can only follow commands. A write burst is not broken for a
waiting command, which is read when the burst ends.

Every pin register sits in its I/O cell, and the sequencer decides only from
flip-flops:

=================================  ======================================================
Pins                               Cell
=================================  ======================================================
``usb_wr_n``, ``usb_rd_n``,        output register (OREG), set by the usb reset
``usb_oe_n``
``usb_data`` out                   output register with a clock enable, one per pin
``usb_data``, ``usb_be`` enable    tristate register (TSREG) on ``T`` of an instantiated
                                   ``TRELLIS_IO``, one per pin, set by the usb reset
``usb_data`` in                    input register (IREG) behind a ``DELAYG`` of 45 taps
``usb_txe_n``, ``usb_rxf_n``       input register behind a ``DELAYG`` of 45 taps, set by
                                   the usb reset
``usb_be`` out                     constant 1, so no register
=================================  ======================================================

The data and byte-enable pins are split into five groups: ``usb_data`` bits
0-7, 8-15, 16-23 and 24-31, and ``usb_be``. Each group has its own fabric
registers, which the placer can put next to its pins:

=================  ======  ==================================================
Register           Groups  Drives
=================  ======  ==================================================
``group_release``  5       D of the group's tristate registers
``group_load``     4       clock enable of the group's output data registers
``group_retry``    4       select between ``retry_word`` and the response
                           buffer output at the output data registers
=================  ======  ==================================================

So no decision of the sequencer reaches a data or byte-enable cell in the
cycle in which it is made. Only the three strobes are loaded from the
sequencer's logic directly, and they sit on the top edge next to the flag
inputs. The byte enables that the FT601 drives on a read are not used,
because the packets are made of whole words. The rules of the SDRAM pins hold
here as well (see the record note, Pins and I/O cells).

Synthesis merges registers with equal inputs, so the group registers, the 36
tristate registers and the sequencer's own copies (``rd_n`` for the word
count, ``word_loaded`` for the response buffer) carry ``(* keep *)``.
Without it the eight tristate registers of a group would become one, as
would the group registers of one kind, and ``rd_n`` and ``word_loaded`` would
merge into ``usb_rd_n`` and ``group_load``. An I/O register that also feeds
the fabric is refused by the packer. Every register of a data cell has the
usb reset as its only reset, so all three pack into one IOLOGIC. The clock
enable of the output data register packs into the cell, while its input and
tristate registers have none.

* Read. ``usb_oe_n`` goes low, then ``usb_rd_n`` one cycle later. A word is
  taken at every edge with ``usb_rd_n`` and ``usb_rxf_n`` low. The input
  registers hold the word and the flag of that edge, and the fabric copy of
  ``usb_rd_n`` is delayed by one register to match, so the word is pushed one
  cycle after the edge. Reading stops when the registered ``usb_rxf_n`` is
  high or when fewer than 8 words of room are left. The room flag is a
  register one cycle behind the buffer count. After the count first reaches
  504, at most three more words are pushed (the edge that sees the flag
  drop, the edge at which ``usb_rd_n`` rises, and one for the flag lag),
  which leaves 5 of the 512 entries unused. ``usb_oe_n`` returns high one
  cycle after ``usb_rd_n``, and one more idle cycle passes before the port
  drives the bus.
* Write. From idle the port sets the group registers to drive and load, and
  at the next edge the tristate registers drive, the output registers take
  the first word and ``usb_wr_n`` goes low. The FT601 takes the word at an
  edge where it holds ``usb_txe_n`` low, and the port sees that flag one
  edge later through the input register. So a word is strobed on every
  other edge: ``usb_wr_n`` is low at the strobe edge and high at the next,
  when the registered flag of the strobe edge decides. A taken word is
  followed by the next at once.
* Load ahead. The load for the next word must be in ``group_load`` before
  the flag of the strobe is known. The next word is therefore loaded
  whenever the response buffer holds one, and the strobed word is kept in
  ``retry_word``. The response buffer lets the next word go only when the
  strobed word was taken. Its block RAM read register feeds a fabric
  register (``next_word``), which refills at the edge that takes its word,
  so the pin selects start at a flip-flop and still see one word a cycle.
  With the block RAM output at the selects, run Y seed 1 missed usb at
  99.13 MHz (4.26 ns of clock to output and 39 rows to data pin 23).
* Refusal and end of burst. After a refused word, or when no next word was
  loaded, ``usb_wr_n`` stays high and the port releases the bus. The
  tristate registers let go one edge after that decision, and ``usb_oe_n``
  can fall one edge later still. A refused word stays in ``retry_word`` and
  is strobed first in the next burst, which waits in idle until the
  registered ``usb_txe_n`` is low. A waiting command is read in between.

A write burst therefore costs two cycles more than its strobes, one for the
drive decision and one for the release. We chose the strobe on every other
edge over a full-rate strobe with a replay of the words not yet known to be
taken. At full rate the port has already presented the next word when it
learns that a word was refused. When the FT601 raises ``usb_txe_n`` for a
single edge, the refused word is followed by a taken one, and the host
receives them out of order. No rewind of the buffer pointer can undo a word
that the FT601 already holds. The half rate gives 50 M words/s, 200 MB/s,
against the 125 MB/s that the host needs while frames stream. The unit
testbench measures 200.0 MB/s for an SDRAM read of 4,096 words with the
FT601 always ready, because the burst is not broken, and fails below
125 MB/s (a copy of the port that ends every burst after one word gives
80.0 MB/s). Each refusal costs
about four more cycles. With the top-level FT601 model refusing 10% of the
edges at random, a read of 65,535 words streams at 155.4 MB/s (case
``ci_record_r4_longest_read``). With the release decided in the cycle of the
strobe flag, the port reached 169.8 MB/s there.

The bus is never driven from both sides. The unit testbench checks on every
clock edge that the FT601 model does not drive while a tristate register
drives. It also checks that ``usb_oe_n`` is never low in the cycle in which
a tristate register drives or in the cycle after, and that no tristate
register drives in the cycle after ``usb_oe_n`` was low. A copy of the port
that returns to idle without the release cycle fails this check. The
top-level model reports a write strobe while ``usb_oe_n`` is low.

``make -f tb/unit/bridge/bridge.mk pins-bridge`` synthesizes ``bridge_top``
with its pads and checks the pin cells in the netlist. Every data and
byte-enable pad must take ``T`` from a register with ``syn_useioff``, no
clock enable and a group register at its D, and every data pad must take
its output from a register with ``syn_useioff`` whose clock enable is a
group register. A group register may serve at most eight pins and nothing
else. The strobes and flags must each have one register with
``syn_useioff``. Every data pad and both flags must reach their input
register through exactly one ``USER_DEFINED`` ``DELAYG``, all of one tap
count other than zero. The port that decided the release in the cycle of the
strobe flag failed with 69 errors before the delay rule was added, and the
port without the input delays fails with 35.

FT601 clock
~~~~~~~~~~~

``usb_clk`` enters on U16, the LRC_GPLL0T_IN pin of bank 3, and PLL D in the
lower right corner (``X124/Y94/EHXPLL_LR``) makes the usb clock from it at
100 MHz and zero phase (VCO 600 MHz, CLKOP /6, loop filter values of the
Trellis PLL calculator). The feedback is CLKOP taken back from the primary
network, so the loop lines the clock at the I/O registers up with the pin and
the insertion of the clock network drops out of the budget. ``clock_reset``
instantiates the DCCA of that net itself. When nextpnr inserts the buffer
for a PLL output, it routes CLKFB from the PLL output net ahead of the buffer,
so the loop would see no network at all. PLLs A to C are built that way
(seed 1 of run R4, each CLKFB reached from the PLL's own output through one
``JCLK`` wire), which does no harm there, because their domains meet others
only through crossings.

We placed and routed a small design with PLL D, the DCCA, ``usb_clk`` on U16
and eight FT601-like I/O registers on the bridge pins of both edges. The
routed CLKFB runs from the branch wire ``X123/Y94/G_HPBX0000`` through
``JCLK0`` and ``JCLKFB3`` to ``CLKFB_PLL``, the same kind of branch that
clocks the I/O registers, and ``CLKI`` comes from the pad on the dedicated
``JPADDIC_PIO``, ``REFCLK0``, ``PLLREFCS`` path. The same design without the
DCCA routes CLKFB from ``JCLKOP_PLL`` through fabric wires to ``JCLKFB3``.
Seed 1 of a place and route of the whole image, with the calibration work of
the other units still in progress, routes CLKFB the same way (from
``X123/Y94/G_HPBX0600``) and places the DCCA at ``X123/Y46/RDCC3``. There
``usb_pll_clk`` reached 118.79 MHz against 100 MHz, and no FT601 pin had a
fabric path. That run missed rx (124.56 MHz) and mem (129.92 MHz), outside
the bridge.

The usb reset takes PLL D's lock as a request, so a ``usb_clk`` that stops
resets the bridge without a clock edge, and the reset ends 100 usb cycles
after the lock returns. The bridge and the read engine then recover as after
any usb reset (``SDRAM reads and resets`` below). ``DOMAIN_STATUS`` [11]
shows the lock. It reads 1 whenever the bridge can answer, and is there for
completeness with PLLs A to C.

The simulation model of ``EHXPLLL`` stops its outputs and drops LOCK four to
eight input periods after the last input edge, and at once on a period step
of more than 1%. The outputs start again one input period after the input returns,
in phase with it, and LOCK follows 100 stable input periods later. PLLs A to
C run as before, except that their outputs now also start on their own
period grid from an input edge.

Timing budget
~~~~~~~~~~~~~

The FT601 figures come from the FT600Q-FT601Q IC Datasheet (USB 3.0 to FIFO
Bridge), in its section on the 245 synchronous FIFO interface timing. We could
not read that table when this note was written, so every FT601 figure below is
assumed and marked, and must be checked against the datasheet before the board
is released. The PLL figures belong to the sysCLOCK PLL timing table of the
ECP5 and ECP5-5G Family Data Sheet, and the network skew to its clock
distribution figures. No stored copy of that data sheet gave them to us
(searched for the static phase offset, the output jitter and the primary
clock skew), so they are assumed as well. The other ECP5 figures come from the
timing database of the speed 8 part (DB).

==========================================  ========  ======================
Item                                        Value     Source
==========================================  ========  ======================
clock period                                10.0 ns   FT601 at 100 MHz
FT601 output valid after ``CLK``, max       7.0 ns    assumed
FT601 output hold after ``CLK``, min        1.0 ns    assumed
FT601 input setup before ``CLK``            3.0 ns    assumed
FT601 input hold after ``CLK``              0.5 ns    assumed
board delay, each way                       0.5 ns    assumed
LVCMOS33 input buffer, min to max           0.92 to   DB
                                            0.97 ns
IREG setup, hold                            0.32,     DB
                                            0.26 ns
OREG or TSREG and output buffer             2.84 to   DB
                                            3.30 ns
PLL D static phase offset                   +-0.40    assumed
                                            ns
PLL D output jitter, peak                   +-0.10    assumed
                                            ns
primary network skew to an I/O register     0.30 ns   assumed
dedicated input route less feedback route   0.15 ns   nextpnr's 50 ps a pip
                                                      (5, 4 and 2 pips)
``DELAYG`` tap, ``USER_DEFINED``            20 to     assumed, around the
                                            30 ps     usual 25 ps
==========================================  ========  ======================

PLL D puts the clock at its feedback tap in phase with ``usb_clk`` at its
``CLKI``. The clock pin's own input buffer and its route to the PLL are not in
the loop, so the register clock lags the pin by the buffer and the route
difference, give or take the phase offset, the jitter and the skew:
0.92 + 0.15 - 0.80 = 0.27 ns to 0.97 + 0.15 + 0.80 = 1.92 ns. The clock and
data traces are assumed equal and cancel on the inputs. Every sampled input
(``usb_data``, ``usb_txe_n``, ``usb_rxf_n``) passes a ``DELAYG`` of 45 taps
on its way to its input register, 0.90 to 1.35 ns at 20 to 30 ps a tap.

* Input setup. 10.0 + 0.27 - 7.0 - 0.97 - 1.35 - 0.32 = 0.63 ns.
* Input hold. 1.0 + 0.92 + 0.90 - 1.92 - 0.26 = 0.64 ns.
* Output setup. The FT601 edge crosses the clock trace, the lag, the register
  and buffer and the data trace: 0.5 + 1.92 + 3.30 + 0.5 = 6.22 ns against
  10.0 - 3.0 = 7.0 ns, 0.78 ns of margin.
* Output hold. 0.5 + 0.27 + 2.84 + 0.5 = 4.11 ns after the edge against
  0.5 ns.

Without the delay, input hold missed by 0.26 ns and input setup had 1.98 ns.
Every tap adds at least 20 ps to hold and takes at most 30 ps from setup, so
hold needs 14 taps or more and setup allows 65 or fewer. We take 45, where
both margins are equal (-0.26 + 0.020 n = 1.98 - 0.030 n at n = 44.8). Whatever
the insertion of the network, the budgets then hold while the PLL's phase
offset, its jitter and the network skew together stay below these limits:

=============  ===========  =====================
Budget         Limit        Without the delay
=============  ===========  =====================
input hold     1.44 ns      0.54 ns
input setup    1.43 ns      2.78 ns
output setup   1.58 ns      1.58 ns
=============  ===========  =====================

The assumed figures add up to 0.80 ns, so ``syn/io_timing.py`` reports the
FT601 budget met. At 20 taps hold would have allowed only 0.94 ns. The input
setup and hold limits move one for one with the FT601's maximum and minimum
output delay, so those data sheet figures and the PLL's static phase offset
are the first to confirm. The timing database has no figure for the delay
line itself, so its fixed delay at zero taps is not in the budget. It can
only move the data later, which helps hold, and input setup covers up to
0.63 ns of it. No output path changes.

``syn/io_timing.py`` takes the tap count from the routed design of the seed
and fails when an FT601 input has no input register in its I/O cell or the
taps differ between pins. A small design of ``ft601_port`` with the image's
FT601 pins, and seed 2 of a place and route of the whole image, pack every
``DELAYG`` into the I/O logic of its pin with the IREG (``INREGMODE`` FF,
``DEL_VALUE`` 45). The 32 data pins, all on the right edge (``X126``,
``Y47`` to ``Y92``), keep their OREG and TSREG in the same ``IOLOGIC``, and
the two flags on the top edge sit in ``SIOLOGIC`` cells (``X116/Y0`` for
``usb_txe_n``, ``X119/Y0`` for ``usb_rxf_n``). In that run, with the
calibration work of the other units still in progress, ``usb_pll_clk``
reached 124.94 MHz against 100 MHz, no FT601 pin had a fabric path, and
``syn/io_timing.py`` reported the FT601 budget met. Its rx clock missed
(127.70 MHz against 150 MHz), outside the bridge. Seed 1, on an earlier
synthesis of the same work, did not finish, because router2 did not
converge within the 3,000 s limit. The zero-hold input delay without a PLL stays only as the
fallback it was planned as.

Before this change ``usb_txe_n`` passed three LUTs into the clock enables of
the output word (5.40 ns routed in run E seed 2, -3.87 ns of input margin),
and one fabric flop drove the enable of all 36 data and byte-enable pads
through an inverter (7.19 ns routed, -3.63 ns of output margin).

In run H of the whole image (commit 60bdf8a) usb reached 88.9 MHz. Its worst
path ran from a register of the ``usb_txe_n`` path to the sequencer on the
top edge (3.76 ns of routing) and from the release decision to the tristate
register of ``usb_data[30]`` on the right edge (4.90 ns), 11.25 ns in all.
The held flag had been placed by the data pins, because it also enabled
their output registers. The group registers above take both routes out of
the decision cycle. Out of context at 133 MHz, with the input delays
mapped to wires, the bridge reaches 182.45 and 180.67 MHz on ``usb_clk``
(``ooc-bridge`` seeds 1 and 2, 897 LUT4, 2,049 FF, 2 EBR). Its worst usb
path on seed 1 (5.48 ns) runs from the command buffer's block RAM output
(4.26 ns clock to output) to the command engine. Out of context the pin
registers are placed in the fabric, so the route from a group register to
its pins shows only in the whole image.

Commands
--------

The packet formats and error flags are those of the interface note. The
engine reads word 0, then word 1 for a known opcode, writes the response
header, carries out ``length`` accesses to consecutive word addresses, and
closes with the status word.

* A register write takes one data word per access. Its response header has
  length 0.
* A register read puts one data word in the response per access, 0 for an
  access with an error, so the response always has ``length`` data words.
* An SDRAM read waits until ``sdram_idle`` is high, pulses ``sdram_start``
  with the command's address and length, writes the response header and
  then forwards exactly ``length`` words from the read engine. A word that
  comes with ``sdram_word_lost`` goes out as 0, sets flag 4 and is not
  counted as completed.
* An unknown opcode gets a header with length 0 and a status word with flag
  3. Only word 0 is consumed, and the next word is read as a header.
* A known opcode with length 0 consumes its address word and gets a header
  with length 0 and flag 3.

The engine's outputs to the register master are flip-flops, so an access
starts one cycle after its data word leaves the buffer. Words from the SDRAM
read engine enter a two-entry buffer whose ready is a flip-flop. The
response buffer's ready is registered one cycle behind its count, which
leaves one of its 512 entries unused.

SOFT_RESET ahead of the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command can wait in the engine for a long time, for instance an SDRAM read
whose mem side has stopped, or a read waiting for ``sdram_idle``. So that the
host can still reset a domain, ``command_parser`` follows the packet
structure of every word written into the command buffer and carries out a
``SOFT_RESET`` write as its data word enters the buffer:

* It applies the engine's rules. A header with an unknown opcode is one word,
  a known opcode is followed by its address word, and only a write with a
  nonzero length has data words, ``length`` of them.
* When a write packet's address is ``0x000002`` (bits 23:0, as the engine
  uses them), its first data word gives a one-cycle pulse on ``soft_reset``
  for each bit set, one cycle after the word is written into the buffer.
* The word is marked in a spare bit of the buffer's block RAM. When the
  engine reaches it, the access and its response go as usual, but the
  register master does not pulse again.
* The later words of that packet, and a write that reaches ``0x000002`` in a
  later word, are carried out by the engine in command order, as before.

The parser decodes each word's opcode as well and stores the result in the
two remaining bits, because the block RAM output leaves too little of the
cycle for the decode. Both the parser and the engine are cleared by the usb
reset and by nothing else, and the buffer passes every word once and in
order, so the two cannot get out of step. A usb reset clears the buffer, and
the host must send whole packets after it.

The buffer holds about 500 words. While the engine waits, the port keeps
reading until the buffer is full, and the rest stays in the FT601. A
``SOFT_RESET`` packet queued more than about 500 words behind the waiting
command therefore reaches the parser only when the engine moves on, and has
no early effect. The host should keep the commands that follow a long or
possibly stuck read short, or send the reset first.

After a mem reset the read in progress ends with its remaining words as 0
and flag 4, because the read engine pads a read cut by a mem reset. A read
waiting for ``sdram_idle`` starts once the engine has dropped what it held,
and while mem is still in reset all its words come back as 0 with flag 4.
A usb bit resets the bridge within a few cycles, and the response of the
``SOFT_RESET`` write is usually lost.

Register bus
------------

Each access has one of these outcomes, tested in this order:

================================================  =======  ===============
Case                                              Flag     Read data
================================================  =======  ===============
usb register (``ID``, ``DOMAIN_STATUS``,          none     register
``SOFT_RESET``, ``SCRATCH``)
other address in the usb domain, domain 6 to 15   3        0
table write while the tables are not granted      0        0
target domain seen in reset                       1        0
crossing still busy after 1,024 cycles            2        0
target domain enters reset during the access      1        0
no answer within 1,024 usb cycles                 2        0
answer with its error bit set                     3        0
answer                                            none     answer
================================================  =======  ===============

Table writes are the pix addresses ``0x200001`` to ``0x200004`` and
``0x21xxxx`` to ``0x24xxxx`` and the plan addresses ``0x300000`` to
``0x300003``. A write to a read-only usb register is ignored without a flag,
and ``SOFT_RESET`` reads as 0. A write of ``SOFT_RESET`` gives a one-cycle
pulse on ``soft_reset`` for each bit set.

``tables_granted``, the domain resets, ``domain_in_reset`` and ``pll_locked``
are seen through two-flop synchronizers in the usb domain. The 1,024 cycles
count from the start of the access and include any wait for a busy crossing.

Crossing
~~~~~~~~

A crossing uses a four-phase handshake. The usb side sets the request
payload and its 4-bit tag, raises the request level one cycle later, and
holds both until the answer level is seen. The domain side syncs the level,
takes the payload, pulses ``dom_reg_valid`` with ``dom_reg_req`` (the full
address), waits for ``dom_rsp_valid``, stores the answer with the tag, and
raises the answer level one cycle later. Both levels return to zero before the
next request.

* The usb side sees the domain's reset through a synchronizer and ends an
  access at once when it is asserted, without the domain's clock.
* A domain coming out of reset waits for the request level to be low before
  it takes a request, so a request left over from before its reset is never
  carried out.
* The domain side takes no request while it sees the usb domain in reset.
* After a timeout the crossing stays busy until the late answer arrives or
  the domain is reset. The late answer is dropped, since the access is marked
  abandoned. Later accesses to that domain wait
  for the crossing within their own 1,024 cycles.
* A timed-out write can still take effect when the domain answers late.

The domain's register port must answer every ``dom_reg_valid`` pulse with one
``dom_rsp_valid`` pulse, in the same cycle or later.

The payload and answer buses cross without synchronizers. They are held still
from one cycle before the level that qualifies them until the level returns,
so they need a maximum delay of one destination period in the constraints.
The request payload and its tag take no reset. A usb reset drops the request
level at once, while the domain can still take the request for the cycles its
synchronizer needs, and it then takes the request as sent.

An access that starts within about four usb cycles after a domain's reset
ends can still see the domain in reset and end with flag 1. The host should
read ``DOMAIN_STATUS`` after a reset before it accesses that domain.

A crossing keeps its 4-bit tag counting through a usb reset. An access that
the domain still holds from before the reset (one that timed out, or one cut
by the reset) can then answer while the first request after the reset is up,
because the domain side raises its answer level whenever it sees a request.
That answer carries the old tag, so the usb side drops it, lowers the
request, waits for the answer level to fall and sends the same request
again. The domain had not taken it, so the request is carried out once. The
``abandoned`` mark alone does not cover this case, because the usb reset
clears it.

Master stage
~~~~~~~~~~~~

The master sits with the FIFO port, while each crossing sits near its
domain. Every signal between the master and a crossing passes one register
at the crossing: the start, the abandon and the request payload on the way
out, and ``free``, the domain reset, the answer valid and the answer on the
way back. The placer can put these registers half way, so no route crosses
the die in one cycle. A start that meets a crossing which is no longer free
(its domain entered reset, or an answer from before a usb reset is still up)
waits in the crossing as pending, and a domain reset or an abandon drops it.

The registers add two usb cycles to every access. The master's 1,024 cycles
still count from the start of the access, and the rules of the table above
are unchanged. An answer that reaches the crossing in the last cycle before
the timeout arrives at the master one cycle later and is dropped, and the
access ends with flag 2. The domain reset is seen one cycle later as well,
which makes the window after a domain reset one cycle longer.

SDRAM reads and resets
~~~~~~~~~~~~~~~~~~~~~~

The read engine belongs to the mem domain. Its usb side is on these ports of
``bridge_top``, all in ``usb_clk``:

====================  =========  ============================================
Port                  Direction  Use
====================  =========  ============================================
``sdram_start``       out        one-cycle pulse, only while ``sdram_idle``
``sdram_address``     out        byte address of word 1 of the command
``sdram_length``      out        words, 1 to 65,535
``sdram_idle``        in         the engine takes a start
``sdram_word_valid``  in         a word of the read
``sdram_word_ready``  out        the response buffer takes it
``sdram_word``        in         the word
``sdram_word_lost``   in         the word could not be read (mem reset)
====================  =========  ============================================

The engine delivers exactly ``length`` words for each start, and the bridge
counts them against ``length``.

* A mem reset during a read turns the remaining words into lost words. They
  go out as 0, the status word sets flag 4 and counts only the words that
  were read, and the next command is handled normally.
* A usb reset during a read abandons the response. The read engine drops its
  remaining count and the words in flight and acknowledges, and it shows
  ``sdram_idle`` only after that. The next SDRAM read waits for
  ``sdram_idle``, so no stale word is sent ahead of its response. Register
  commands do not wait.

Unit testbench
--------------

``tb/unit/bridge/tb_bridge.sv`` drives the pins with an FT601 model that
owns the clock, and PLL D's model with its DCCA and the lock reset make the
bridge clock from it, as in the image. The model changes its outputs 2 ns
after the edge, reports itself full on random
cycles and has random gaps in its data. Five domain models on their own
clocks answer from one common store after 0 to 4 cycles. A model of the read
engine's usb side gives words from a function of the address with gaps on
20% of the cycles, marks a chosen range of words as lost, fails when it is
started while busy, and after a usb reset stays busy for 200 cycles before
it shows ``sdram_idle``. ``make -f tb/unit/bridge/bridge.mk tb-bridge`` runs
it.

===================================================  ======================
Case                                                 Result
===================================================  ======================
read ``ID``, write and read ``SCRATCH``              data as written
burst write of 4,096 kernel words, read back         4,096 completed, equal
``usb_txe_n`` high for 1 to 4 edges from edge 1 to   64 completed, equal
8 after the first strobe, SDRAM read of 64 words,
every pair
``usb_rxf_n`` high for 1 to 4 edges from edge 1 to   64 completed, equal
8 after the first ``usb_rd_n`` edge, table write of
64 words and read back, every pair
table write and target write before the grant        flag 0, no effect
``TABLES`` write before the grant                    accepted
unknown opcode, then a read in the same burst        flag 3, read answered
domain 7                                             flag 3, zero data
read of usb addresses 0 to 4                         4 completed, flag 3,
                                                     ``ID``, 0 for
                                                     ``SOFT_RESET``,
                                                     ``SCRATCH``, 0
write of 2 words from ``ID``                         2 completed, no flag
read at usb offset ``0x80003``, write at             flag 3, zero data,
``0x40003``                                          ``SCRATCH`` unchanged
read of 2 words from ``0x0FFFFF``                    1 completed, flag 3,
                                                     0 then the rx word
read of 2 words from ``0x5FFFFF``                    flag 3, zero data
write of 2 words from ``TABLES`` before the grant    1 completed, flag 0,
                                                     no table write
SDRAM read of 300 words                              300 completed, equal
SDRAM read across the 64 MiB wrap                    64 completed, equal
SDRAM read of 256 words, words 100 to 179 lost       176 completed, flag 4,
                                                     80 zeros
SDRAM read of 1 word, of length 0                    1 completed, flag 3
plan domain held in reset, 3 words                   flag 1, zero data
rx reset 2 us into an access                         flag 1, zero data
access as the rx reset ends                          flag 1
next rx access                                       answered
mem read answered after 1,500 mem cycles             flag 2
next mem read                                        own data, no flag
mem read answered after 1,300 mem cycles (975 usb)   own data, no flag
mem read answered after 1,420 mem cycles (1,065      flag 2
usb), then a mem read                                own data, no flag
mem read timed out, usb reset, mem read at once      own data, no flag
tx domain that never answers, 2 words                flag 2
tx write after its reset                             accepted
usb reset in a 512-word write, read right after      answered
usb reset in a 2,000-word SDRAM read, register read  answered, then 40 words
right after, then an SDRAM read                      equal
``SOFT_RESET`` write                                 one pulse
read engine of the mem domain (``host_read``) for    700 completed, equal
an SDRAM read of 700 words
mem side stalled after 1,000 words of a 4,096-word   read ends with flag 4,
read, then ``SOFT_RESET`` of mem                     1,075 completed, zeros
                                                     after, one mem pulse,
                                                     write answered, next
                                                     read of 300 equal
usb reset while the memory holds its returns, then   read waits for the
an SDRAM read of 100 words and ``SOFT_RESET`` of     engine, then ends with
mem                                                  flag 4 and 100 zeros,
                                                     next read equal
write of 3 words from ``SOFT_RESET``                 one pulse (first word),
                                                     flag 3 for the third
write of 2 words from ``0x000001``                   one pulse, in order
table write whose data holds a whole write packet    no pulse
to ``SOFT_RESET``
write of length 0 to ``SOFT_RESET``, then a read     flag 3, no pulse, read
                                                     answered
unknown opcode, then a write to ``SOFT_RESET``       flag 3, then one pulse
``SOFT_RESET`` of usb behind a stalled read          usb reset, next read
                                                     and SDRAM read answered
``usb_clk`` stopped for 2 us after 300 words of a    lock and usb reset
2,000-word SDRAM read, restarted 3.3 ns off its      within 100 ns, lock
old phase                                            back after 1.0 us,
                                                     register read then
                                                     SDRAM read answered
period 5% long for 20 cycles while a mem read waits  lock lost, reset, the
                                                     next mem read gets its
                                                     own data
===================================================  ======================

The ``SOFT_RESET`` cases use ``host_read`` and ``mem_fifo`` of the mem domain
with a memory model whose requests and returns can be held, and a mem reset
of 134 mem cycles after each mem pulse. A monitor checks on every word that
the engine takes that it carries the mark exactly when it is the first data
word of a write to ``0x000002``.

The ``DELAYG`` model gives 25 ps a tap, so the FT601 inputs reach their
registers 1.125 ns after the pins, well before the next edge. The model is a
continuous assignment with that delay, because Verilator raises no event for
a level held from time zero. An always block kept ``usb_rxf_n``, which the
FT601 model holds high from the start, at its start value of 0, and the
bench then failed its first read on words that the port took while the
FT601 had none. The 45-tap model was also checked alone in Verilator and
Icarus (a level held from time zero, one change a cycle, two changes within
the delay).

The testbench fails when the FT601 never takes words (a copy of
``ft601_port`` that ignores ``usb_txe_n``): it reports short responses and
wrong data. A copy that counts every strobe as taken fails the ``usb_txe_n``
sweep from its first refusal, with short responses and shifted data. A copy of ``regbus_cdc`` without the tag compare fails the case
of the timed-out mem read followed by a usb reset, with the old answer
(0xBAD0_0030) taken for the new read. A copy that drops the mismatched
answer without sending the request again fails it with flag 2. A command
engine that sends lost words as read, or that starts an SDRAM read without
waiting for ``sdram_idle``, fails the SDRAM cases.

A monitor checks at every FT601 clock edge that the bridge clock rose at the
same time while PLL D is locked. With the PLL model of release 1.2, which
noticed a stopped input only after 1 to 2 us and restarted its outputs at
any phase, the bench fails: lock and reset still up 100 ns after the stop,
and 313,140 bridge clock edges out of phase after the restart.

Monitors check on every cycle that the engine holds an access still from
``access_start`` until ``access_done``, that the master's decode registers
agree with the access address, that ``timer_last`` is set exactly when the
timer stands at 1,023 in ``M_ISSUE`` and ``M_WAIT``, and that
``sdram_length`` equals the command's length at ``sdram_start``. Four copies
fail the testbench: a master whose ``usb_word`` ignores address bits 19:2
(the run over the usb registers and offset ``0x80003`` answer as
registers), a master whose ``timer_last`` lags the timer by one cycle, an
engine that lets ``access_data`` follow the buffer while it waits, and an
engine that loads ``sdram_length`` from every word.

Five copies with a fault in the early ``SOFT_RESET`` each fail the
testbench: a parser that never marks a word (the stalled reads never end),
one that gives a write of length 0 a data word, one that marks every data
word of a packet, one that takes an unknown opcode for a known one, and a
master that pulses a marked word again.

Crossings under a usb reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/bridge/tb_crossing_reset.sv`` drives one ``regbus_cdc`` and the
command crossing of ``host_read`` alone, with usb at 100 MHz, the plan
domain at 90 MHz behind the register crossing and mem at 133 MHz behind the
read engine. ``tb-bridge`` runs it after ``tb_bridge.sv``, in about 4 s.

Each trial starts one access and asserts the usb reset for 230 usb cycles,
as long as a soft reset. The reset comes at one of 81 times, from 7.9 ns
before the request level rises to 48.1 ns after it in steps of 0.7 ns. The
domain clock is restarted before each trial at one of eight phases to the
usb clock, so each crossing sees 648 trials. After the reset the next
access is started as soon as the crossing is free.

======================================  ====================================
Crossing                                Accesses
======================================  ====================================
``regbus_cdc``                          write of 33 to ``TARGET_COLS``, then
                                        write of 40 to ``0x300002``
``host_read``                           SDRAM read of 20 words from
                                        ``0x0012_3400``, then 9 words from
                                        ``0x0045_6780``
======================================  ====================================

The testbench checks that:

* every ``dom_reg_valid`` pulse carries the write flag, address and data of
  a request started in that trial, and that no request is taken twice,
* the address and length that the mem side loads as it raises its
  acknowledge level are those of a command sent in that trial, and every
  word that it requests lies in one,
* the access after the reset is taken once and answered with its own data,
  or returns its own 9 words.

The plan port answers after 2 of its cycles, and at every other reset time
after 300. An access cut by the reset then answers while the next request
is up, and only its tag keeps that answer from being taken for the next
one. Each line of the report gives the faulty reset times of one phase. A
crossing whose usb reset clears only the address, only the data or only
the tag of a held request fails, as does a read engine whose reset clears
only the address or only the length of its command.

Timing
------

``make -f tb/unit/bridge/bridge.mk ooc-bridge`` places the bridge alone out of
context at 133 MHz (``SEED`` selects the placer seed). Without pads the pad
instances are mapped to gates, and ``syn_useioff`` is removed, so the pin
registers are placed in the fabric. Before and after the master stage, the
SDRAM read path and the pin registers:

======  =====  =====  ==========  =========================  ===
Design  LUT4   FF     Seed        usb_clk (MHz)              EBR
======  =====  =====  ==========  =========================  ===
before  645    1,459  1, 2, 3     159.8, 147.2, 159.1        2
after   703    1,746  1, 2, 3     142.5, 154.3, 154.4        2
room    701    1,747  1, 2        151.6, 155.7               2
engine  841    1,853  1, 2, 3     183.0, 179.3, 175.4        2
pins    839    1,891  1, 2, 3     173.4, 173.5, 165.9        2
groups  885    1,937  1, 2, 3     180.6, 174.1, 174.9        2
decode  902    1,980  1, 2, 3     182.6, 180.0, 178.7        2
base    899    2,047  1, 2        179.4, 180.2               2
PLL D   900    2,049  1, 2        180.7, 179.3               2
reset   894    2,049  1, 2        182.9, 180.2               2
======  =====  =====  ==========  =========================  ===

The reset row is the RTL of commit 8ec80e3, whose register crossings keep
their payload and tag through a usb reset.

The domain clocks reach 320 MHz or more on every run. Most flip-flops are
the payload and answer registers of the five crossings, and the master
stage adds 287. In the before and after rows the worst usb path runs from
the command buffer's pointers through the room compare into the response
buffer's read enable (6.3 to 7.0 ns). Out of context the crossings sit next
to the master, so these runs cannot show the shorter routes across the die.

The first placement of the whole image stretched that path to 10.50 ns
(7.91 ns of routing), from the command buffer's read pointer through the
carry chain of the room compare into the enables of ``usb_oe_n``,
``usb_wr_n`` and the output word. The room row registers the flag, as
described under FT601 port. The room compare then ends at a flip-flop, and
the worst usb path out of context moves into the register master (response
buffer input to the master's read data enables, 6.4 to 6.6 ns).

In run E of the whole image seed 1 missed the usb clock at 97.6 MHz. Its
worst path (10.24 ns, 8.23 ns of it routing) started at the engine's opcode
register, decoded the opcode, and went through the combinational access
start and the response buffer's handshake into the enables of the master's
read data, nine LUTs in all. The engine row fixes the cause:

* the opcode is decoded as each word enters the command buffer and stored
  with it, and the engine keeps the decoded class in flip-flops,
* the start, address, data and write flag of an access leave the engine
  from flip-flops and stay there until the access is done, so the master's
  own copies were removed,
* the response buffer's ready is a register, and SDRAM words enter through
  a two-entry buffer, so neither handshake passes the buffer count or the
  mem side's logic.

The worst usb path out of context is now 5.5 to 5.7 ns. The whole image has
not been placed again with these changes.

The pins row adds the per-pin registers (36 tristate, 32 output, 32 input
and the strobe and flag registers). Its worst usb paths are still in the
register master (engine address register to the master's read data
enables, 5.8 to 6.0 ns).

The groups row is the port with the release decided a cycle ahead through
the pin group registers (see FT601 port). The base row is commit e86a5d7, and
the PLL D row adds the fourth lock bit to ``DOMAIN_STATUS``. PLL D and the
lock reset sit in ``clock_reset``, outside this unit, so out of context the
usb clock is still the port.

Register decode
~~~~~~~~~~~~~~~

In the release run (commit 2b6c937) usb reached 97.4 and 96.0 MHz on seeds
3 and 4. Seed 3 failed in the port, on the path that the group registers
now cut. Seed 4 failed in the register master. Its seven worst end points
(10.1 to 10.4 ns, 8.8 to 9.1 ns of it routing) ran from the engine's
``access_address`` through the master's decode of the usb registers into
the enables of ``read_data``. That decode compared address bits 19:2 with
zero and drove a net of 31 loads, five LUTs in all, and the ``SOFT_RESET``
pulse shared it. On seed 3 the same decode reached ``error`` through eight
cells (8.47 ns).

The engine holds the access from ``start`` until ``done``, and the master
spends the cycle of ``start`` in ``M_IDLE``. The master now decodes the
address into registers in that cycle, so ``M_DECODE`` works from flip-flops
of its own and no access takes longer:

* ``domain_code``, ``target`` and ``select`` (the target one-hot),
* ``table_write``,
* ``usb_word``, the offset among the usb registers with one bit for any
  offset above 3.

The answer, ``free`` and reset of the target crossing are picked with
``select``, an AND-OR two LUTs deep, and the timeout compare is a register
(``timer_last``) set a cycle ahead. Every end point of the master now has
four LUT levels or fewer in the synthesized netlist, counted from
flip-flops (the table range compare adds a short carry chain), where the old
decode had six. The outcomes of the register bus table are unchanged, and the
testbench checks the decode registers on every cycle (see Unit testbench).

Three paths of the next tier were cut as well:

* The parser loaded its packet fields only for a known opcode, so the
  opcode compare on the input register reached the enables of 18 flops
  (8.56 ns on seed 3). The fields now load on every header, and only the
  state waits for a known opcode. After an unknown opcode the parser stays
  in ``S_HEADER``, where the next header loads them again.
* The engine's ``length`` register fed the response header, its own
  compares and the read engine's length compare in front of the enables of
  its command registers (9.03 ns on seed 4, 7.55 ns of routing).
  ``sdram_length`` is now a register of its own, loaded from ``length`` in
  ``C_ADDRESS``, which the placer can put beside the read engine.
* ``last`` was set from ``index + 2 == length``, an adder and a 16-bit
  compare, which was the worst usb path out of context (5.54 ns on seed 1).
  A down-counter ``remaining`` (``length - 1 - index``) replaces the adder.

Out of context the worst usb paths now start at the block RAM outputs of
the two buffers (4.26 ns clock to output in the estimate), and the decode
row above shows 178.7 to 182.6 MHz.
