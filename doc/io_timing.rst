I/O timing budgets
==================

Every external interface of the image is budgeted here from three kinds of
figure, marked in the Source column of each table:

* DB, the speed-8 cell delays of the Trellis database, which nextpnr-ecp5
  itself uses for the I/O buffers and the I/O registers.
* R, a routed delay from the nextpnr report of the committed seed. nextpnr
  times a path from an input pin to its first flop, and from a flop to an
  output pin, only where the path runs through the fabric. A path that
  starts or ends in an I/O register has no fabric part and no R row.
* A, an assumed part, board or controller figure. Each must be checked
  against the datasheet or measured on the board before the board is
  released.

nextpnr does not model the insertion delay of a global clock, so the budgets
take no credit for it. Where a budget is positive without that credit, the
insertion delay only moves the sampling point within the margin shown,
because both ends of those paths are clocked from the same pin.

The tables are written by ``syn/io_timing.py`` (``make io-timing SEED=n``)
from the routed log of a seed, and the run is named in their first line. The
script also says for each interface whether its budget is met, and exits 1
when one is missed or the log has no routed figures. On run E, whose FT601
paths still ran through the fabric, it reported the FT601 budget missed by
about 4 ns each way.

.. include:: io_timing_tables.rst

Sensor input
------------

The 16 data pairs are sampled by ``IDDRX2F`` cells on the edge clock of the
forwarded sensor clock. Each pair's ``DELAYF`` is trained in every frame gap
to the centre of its own eye (``rx.rst``), so the pair skew and the board's
clock-to-data offset take no part in the budget. What remains is the eye after
jitter and the capture window, less the error of the centring. The trainer
steps half a bit as 33 taps of an assumed 25 ps, so a tap of 20 or 30 ps puts
the sampling point off centre by up to the spread figure. One tap of error in
the edge check's lag is added. The range of 128 taps covers 1.5 bits even at
20 ps, so any skew between pairs is covered by the tap and the aligner.

The testbench measures trained sampling points 51 ps before to 61 ps after the
eye centre at 25 ps per tap, inside the centring figure.

Move link output
----------------

Both data pairs and the forwarded clock leave ``ODDRX2F`` cells on one edge
clock in one bank, so their clock-to-output and buffer delays are equal and
cancel at the controller. The forwarded clock passes a ``DELAYG`` of 33 taps,
a quarter period of the 300 MHz clock, which puts its edges into the middle of
each bit (``movelink.rst``). The table gives the setup and hold time that the
controller's receiver may need on each side of its sampling edge.

Stall input
-----------

``move_stall`` is a level that the controller may change at any time. It
enters a two-flop synchronizer, and the protocol's allowance of idle words
covers the synchronizer and the word boundary (``interface.rst``, Move link).
There is no setup or hold budget. The routed figure only shows that the first
flop sits next to the pin.

SDRAM
-----

Commands and write data leave ``ODDRX1F`` cells at the rising edge of the mem
clock, and the parts see the inverted clock from a further ``ODDRX1F``, so
every pin has the same cell and the same buffer type. Read data is captured in
``IDDRX1F`` cells at the rising edge five cycles after the READ was decided.
The loop delay ``d`` runs from the mem clock at the I/O cells through the clock
output, the clock trace, the parts, the data trace and the input buffer back
to the capture cell (``record.rst``, Interface timing, which also gives the
falling-edge option for a short loop).

The read setup margin is the smallest figure of the interface. It holds for
traces up to the assumed 1.5 ns, and a longer board loop needs
``READ_ON_FALL`` or a slower part.

FT601
-----

The FT601 drives its 100 MHz clock, and the bridge runs on it. Every FT601
pin has its own I/O register: the inputs, TXE_N and RXF_N among them, an
input register, and data, byte enables and strobes an output register, with
a tristate register per data and byte-enable pin (``bridge.rst``, FT601
port). No fabric path touches a pin, so the budget rests on the I/O cell
figures alone. An output crosses the clock trace and then its own data trace
before the FT601 samples it, so both board delays count.

The insertion delay of ``usb_clk`` from its pin to the I/O registers is not
in the nextpnr report, and it works against both budgets. Input hold holds
only while it stays below the figure in the table, and the output setup
margin shrinks by it. If the board shows more, ``usb_clk`` needs a PLL that
compensates its own insertion.
