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
* M, a figure that only a board measurement gives. Until it is measured its
  row has no value, and the budget that needs it is open.

nextpnr does not model the insertion delay of a global clock, so the budgets
take no credit for it. Where a budget is positive without that credit, the
insertion delay only moves the sampling point within the margin shown,
because both ends of those paths are clocked from the same pin. The FT601
port is the exception, because the FT601 drives its clock, and PLL D takes
the insertion out of its budget.

The tables are written by ``syn/io_timing.py`` (``make io-timing SEED=n``)
from the routed log of a seed, and the run is named in their first line. The
script also says for each interface whether its budget is met, and exits 1
when one is missed, when the log has no routed figures, or when an FT601
input of the routed design beside the log has no input register in its I/O
cell or a tap count of its own. On run E, whose FT601
paths still ran through the fabric, it reported the FT601 budget missed by
about 4 ns each way. Release 1.2 reported it open for want of a figure for
the ``usb_clk`` insertion. With PLL D it reported it missed on input hold by
0.26 ns with the assumed PLL figures, and with the 45-tap input delay it
reports it met (FT601 below). The tables below come from the routed log of
seed 18 of run L, which misses the rx clock inside the fabric. Their FT601
rows use no routed figure, because every FT601 pin has its register in its
I/O cell.

.. include:: io_timing_tables.rst

Sensor input
------------

The 16 data pairs are sampled by ``IDDRX2F`` cells on the edge clock of the
forwarded sensor clock. Each pair's ``DELAYF`` is trained in every frame gap
to the centre of its own eye (``rx.rst``), so the pair skew and the board's
clock-to-data offset take no part in the budget. What remains is the eye after
jitter and the capture window, less the error of the centring. The trainer
steps half a bit as half the bit width in taps that the receiver measured
(``rx.rst``, Calibration), so the tap size enters only through the error of
that measurement. One tap of error in the edge check's lag is added. The
range of 128 taps covers 1.5 bits even at 20 ps, so any skew between pairs
is covered by the tap and the aligner.

The testbench measures trained sampling points 51 ps before to 61 ps after the
eye centre at 25 ps per tap, inside the centring figure.

Move link output
----------------

Both data pairs and the forwarded clock leave ``ODDRX2F`` cells on one edge
clock in one bank, so their clock-to-output and buffer delays are equal and
cancel at the controller. The forwarded clock passes a ``DELAYF`` of 33 taps
after configuration, a quarter period of the 300 MHz clock, which puts its
edges into the middle of each bit (``movelink.rst``). The table gives the
setup and hold time that the controller's receiver may need on each side of
its sampling edge at that tap. ``CLOCK_DELAY`` moves the edge on the board,
so a receiver that needs more on one side can be centred by the host.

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
every pin has the same cell and the same buffer type. Read data passes a
DELAYF and is captured in ``IDDRX1F`` cells at the rising edge five cycles
after the READ was decided or at the falling edge half a cycle later, as the
read capture calibration chooses on the board (``record.rst``, Read capture
calibration). The loop delay ``d`` runs from the mem clock at the I/O cells
through the clock output, the clock trace, the parts, the data trace and the
input buffer back to the capture cell.

The two edges with 0 to 127 taps cover loop delays from 0 to about 9.3 ns
with the cell figures of the database (9.1 ns with the 0.5 ns capture window
that ``record.rst`` assumes), so the budget checks that the assumed loop
range lies inside that and leaves the sampling point to the calibration,
which centres it in the window that it measures.

FT601
-----

The FT601 drives its 100 MHz clock, and PLL D gives it back to the bridge in
phase with the pin. The clock enters on U16 (LRC_GPLL0T_IN), and the PLL's
feedback returns through the primary network, so the insertion of the
network drops out and the PLL's phase error takes its place (``bridge.rst``,
FT601 clock, where the feedback route of a placed design is shown). Every
FT601 pin has its own I/O register, so the budget rests on the I/O cell
figures, the pin buffer of the clock, the PLL figures and the input delay
alone. An output
crosses the clock trace and then its own data trace before the FT601
samples it, so both board delays count.

Every sampled FT601 input (``usb_data``, ``usb_txe_n``, ``usb_rxf_n``)
passes a ``DELAYG`` of 45 taps in its I/O cell ahead of its input register,
which moves the data later by 0.90 to 1.35 ns at the assumed 20 to 30 ps a
tap. ``syn/io_timing.py`` reads the tap count from the routed design.

``bridge.rst`` (Timing budget) derives the margins and the tap count. The
clock at the I/O registers lags the pin by 0.27 to 1.92 ns, which gives
0.63 ns of input setup at 30 ps a tap, 0.64 ns of input hold at 20 ps a tap,
0.78 ns of output setup and 3.61 ns of output hold. For any insertion the
budget holds while the PLL's static phase offset, its jitter and the network
skew stay below 1.43 ns together (input setup), against the assumed 0.80 ns.
Without the delay input hold allowed 0.54 ns of them. The PLL figures, the
tap size and the FT601's output delays are assumed, and their data sheet
values decide the budget. The fixed delay of the delay line at zero taps is
not in the timing database, and input setup covers up to 0.63 ns of it.

Release 1.2 took ``usb_clk`` on PCLKT3_1 (L20) straight into the primary
network. Its insertion was unknown, input hold allowed 1.66 ns of it and
output setup 2.70 ns, and a zero-hold input delay would have raised the
hold limit only to about 2.84 ns. That route is the fallback only.
