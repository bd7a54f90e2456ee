Clocks and resets
=================

The image runs six clock domains. Three PLLs make the pix, mem, plan and tx
clocks from the 25 MHz board oscillator. The rx clock is divided from the
forwarded sensor clock inside the receiver, and a fourth PLL puts the usb clock
in phase with the clock that the bridge drives. Each domain has its own reset, asserted asynchronously and released on
its own clock at least 1 us after the last request.

Clocks
------

======  ===================================  ==========  ===================
Domain  Source                               Frequency   Net in ``fyne_top``
======  ===================================  ==========  ===================
rx      sensor clock, ECLKSYNCB, CLKDIVF /2  150 MHz     ``rx_clk``
pix     PLL A CLKOP                          100 MHz     ``pix_clk``
mem     PLL A CLKOS                          133.33 MHz  ``mem_clk``
plan    PLL B CLKOP                          90 MHz      ``plan_clk``
tx      PLL C CLKOP, ECLKSYNCB, CLKDIVF /2   150 MHz     ``tx_clk``
usb     PLL D CLKOP from the bridge clock    100 MHz     ``usb_pll_clk``
======  ===================================  ==========  ===================

The tx gearboxes also take the 300 MHz edge clock ``tx_eclk``.

PLLs
~~~~

PLLs A to C take the oscillator at 25 MHz and PLL D takes ``usb_clk`` at
100 MHz. All four feed back from CLKOP. Each is placed by a ``BEL`` attribute
on its instance, because nextpnr-ecp5 would otherwise pick the corner itself.

=====  ====================  ========  =========  ===  =========================
PLL    Corner (BEL)          CLKI_DIV  CLKFB_DIV  VCO  Outputs
=====  ====================  ========  =========  ===  =========================
A      lower left            1         4          400  CLKOP /4 100 MHz,
       (X2/Y94/EHXPLL_LL)                              CLKOS /3 133.33 MHz
B      upper left            5         18         630  CLKOP /7 90 MHz
       (X1/Y4/EHXPLL_UL)
C      upper right           1         12         600  CLKOP /2 300 MHz
       (X125/Y4/EHXPLL_UR)
D      lower right           1         1          600  CLKOP /6 100 MHz
       (X124/Y94/EHXPLL_LR)
=====  ====================  ========  =========  ===  =========================

VCO frequencies are in MHz. 90 MHz shares a VCO with neither 100 and
133.33 MHz nor 300 MHz, which is why the plan clock has its own PLL. PLL B runs
its phase detector at 5 MHz, inside the device range of 3.125 to 400 MHz.

The oscillator pin (P3) is the dedicated input of the lower left PLL, so PLL A
gets the cleanest reference. PLLs B and C reach the oscillator through the
primary clock network. PLL C must be one of the two right-hand corner PLLs,
because only those drive the right-side edge clocks, and the upper right one
is next to bank 2.

``usb_clk`` enters on U16, the dedicated input of the lower right PLL. PLL D
takes its feedback from the primary network through an instantiated DCCA, so
the loop puts the clock at the FT601 I/O registers in phase with the pin
(``bridge.rst``, FT601 clock). PLLs A to C feed back from their output net
ahead of the clock network, which nextpnr-ecp5 routes straight to CLKFB.

Move link clocks
~~~~~~~~~~~~~~~~

PLL C drives ECLKSYNCB, whose output is the bank 2 edge clock ``tx_eclk``.
CLKDIVF divides it by two to make ``tx_clk``. After every lock of PLL C a
sequencer in the oscillator domain runs the usual gearbox start:

#. Stop the edge clock (ECLKSYNCB ``STOP``).
#. Four oscillator cycles later, hold CLKDIVF in reset for four cycles.
#. Restart the edge clock four cycles after the divider is released.

The tx reset is requested until the sequence has finished, so the move link
logic only ever runs on divider phases that match the gearboxes. The sequence
ends 18 oscillator cycles (0.72 us) after lock, counting the lock
synchronizer and the register of its ready flag.

SDRAM clock
~~~~~~~~~~~

``sdram_clk`` is forwarded by an ODDRX1F on ``mem_clk`` with ``D0 = 0`` and
``D1 = 1``. The SDRAM therefore sees the inverted clock and samples commands
and data half a cycle (3.75 ns) after the image drives them.

Timing constraints
~~~~~~~~~~~~~~~~~~

The constraint file gives ``FREQUENCY`` for the three clock pins (oscillator
25 MHz, sensor clock 300 MHz, usb clock 100 MHz). nextpnr-ecp5 derives the PLL
outputs, the edge clocks and the CLKDIVF outputs from them, and the run log
lists every derived constraint. No multicycle or false path is set. nextpnr
does not time paths between unrelated clocks, so every crossing is a
synchronizer or a gray-coded FIFO, and each routed crossing path is checked
against its own bound as described under `Crossings`_.

Resets
------

Every domain reset comes from ``domain_reset``, which passes an asynchronous
request through a three-stage synchronizer and then holds the reset for a
fixed count of its own clock cycles. Its registers start in reset from
configuration, and the synchronizer also tests the request level on every
clock edge, because a request that is already high at configuration makes no
edge. The request of a domain is the OR of up to four sources,
each a register output or a PLL lock. The OR is one instantiated LUT4 with its
inversions folded into the table. In the first full run, synthesis had built
the rx request from a LUT that it shared with pixel lane logic, and a request
that depends on unrelated switching inputs can glitch the reset.

The mem reset then passes two more registers in ``fyne_top``, set at once by
the reset and released one after the other. That copy feeds the mem
register port, the FIFO peer-reset synchronizers and the reset tree inside
``mem_core``, whose chain of nine registers releases one group of the mem
logic per cycle (``record.rst``, Reset tree). A third register, released a
cycle after the second, feeds the bridge's register crossing for the mem
domain, so the bus never reaches a mem port still in reset and the copy for
the mem core is not pulled to the bridge at the other edge. Run D had ended
the mem clock on the single register that drove the whole mem domain across
the die, and run Z on a copy shared by the bridge and the mem core.

The plan reset feeds a chain of ten such registers in ``plan_top``, which
releases the eight engines, then the merge and then the scheduler
(``planner.rst``, Resets).

======  ============================================  ===========  =======
Domain  Sources                                       Hold cycles  Hold
======  ============================================  ===========  =======
rx      power-on, SOFT_RESET bit 0, ``link_lost``     150          1.00 us
pix     power-on, SOFT_RESET bit 1, PLL A unlocked    100          1.00 us
plan    power-on, SOFT_RESET bit 2, PLL B unlocked    90           1.00 us
tx      power-on, SOFT_RESET bit 3, PLL C unlocked,   150          1.00 us
        tx clock start not finished
mem     power-on, SOFT_RESET bit 4, PLL A unlocked    134          1.01 us
usb     power-on, SOFT_RESET bit 5, PLL D unlocked    100          1.00 us
======  ============================================  ===========  =======

The hold starts when the synchronized request is released, so a domain stays
in reset for its hold count plus four clock cycles after its last source goes
away (three in the synchronizer and one to clear the reset register). Every
crossing samples the peer reset with a two-stage synchronizer on a clock of at
least 90 MHz, so every crossing sees every reset.

Power-on
~~~~~~~~

A counter in the oscillator domain starts from its configuration value and
holds the power-on request for 257 oscillator cycles (10.28 us). It needs no
reset of its own. Power-on also clears the soft reset stretchers and the tx
clock sequencer.

Soft reset
~~~~~~~~~~

The bridge gives ``soft_reset`` as one-cycle usb pulses, one bit per domain in
the order rx, pix, plan, tx, mem, usb. Each bit is stretched in the usb domain
to a level of 129 usb cycles (1.29 us) before it joins the request of its
domain. Only power-on clears a stretcher, so a soft reset of the usb domain
runs to its end although it resets the bridge that asked for it. A soft reset
therefore keeps its domain in reset for about 2.3 us.

Lost sensor clock
~~~~~~~~~~~~~~~~~

``link_lost`` comes from the receiver in the pix domain. It resets the rx
domain asynchronously, and the release waits for 150 cycles of the restarted
rx clock. While the sensor clock is stopped, ``rx_clk`` is stopped too, so the
rx reset cannot be released before the clock returns.

Lost usb clock
~~~~~~~~~~~~~~

A ``usb_clk`` that stops takes PLL D out of lock. The lock is a source of the
usb reset, which therefore asserts without a clock edge, and its release
waits for 100 cycles of the PLL output once the lock has returned. The usb
domain then recovers as after any usb reset (``spec.rst``, Resets), the SDRAM
read engine dropping a read in progress. A soft reset of another domain that
was being stretched resumes when the clock returns.

Status
~~~~~~

``domain_in_reset`` gives the six domain resets in SOFT_RESET order and
``pll_locked`` the LOCK outputs of PLLs A, B, C and D. Both are asynchronous
levels, synchronized by the bridge for ``DOMAIN_STATUS``. ``rx_in_reset`` is
the rx reset synchronized into the pix domain for the pixel lanes.

Crossings
---------

Every signal that leaves one clock domain for another is listed in
``syn/crossings.csv``, one row per crossing, with its clocks, the patterns
that name its source and destination cells, its synchronizer and its rule.
``syn/crossings_clocks.csv`` names each clock by the port that drives it and
gives its period. After routing, every path from a register of one clock to a
register of another is taken from the routed design and judged by the row it
belongs to.

Rules
~~~~~

Each crossing follows one of four rules.

* ``gray``: a pointer or counter in gray code through ``sync_bit``. One bit
  changes per source edge, so the destination reads a valid code word as long
  as the changes arrive in order. The spread of the routed delays across the
  bits of one bus (skew) must therefore stay below the shorter of the source
  and destination periods. Each bit must also arrive within one destination
  period, so the synchronizer delay stays at the two cycles that the FIFO
  flags and the ``lists_done`` freeze count on.
* ``handshake``: a data bus that is held still while a request level crosses
  and is loaded in the destination only after the level has passed two
  synchronizer stages. Every data path must be shorter than the given number
  of destination periods.
* ``single``: a single-bit synchronizer of a pulse, a toggle or a request
  level. Correctness needs no bound, and we bound each path by one destination
  period so that the latency the handshakes count on holds.
* ``level``: a reset or a static level. Its end is delayed as much as its
  start, so there is no bound on the delay. The RTL holds the level for the
  minimum time in the table below, which must be at least two destination
  periods into a synchronizer and at least the 0.567 ns set pulse width into
  an asynchronous set (``LSR``).

The handshake bounds are two destination periods throughout:

* Register bus: the request payload is loaded one usb cycle before the
  request level rises. The domain loads it after the level has passed
  ``u_request``, at the earliest one usb period plus two domain periods after
  it changed. The answer travels back the same way through ``u_answer``.
* Host read: the address and length are loaded one usb cycle before
  ``command_level`` rises, and the mem side takes them after ``u_command``.
  Neither these nor the register payload take a reset, so a usb reset that
  drops a level leaves the payload still.
* FIFO storage: an ``async_fifo`` entry is written at the source edge that
  also advances the gray write pointer. The read side uses it at the earliest
  three destination edges later (two synchronizer stages and the registered
  empty flag), so two periods leave a period of margin. The data path starts
  at the LUT RAM write clock, because the RAM is read without a clock.

Minimum hold times of the levels:

==================  =================================  ========
Level               Held for at least                  Hold
==================  =================================  ========
power-on request    257 oscillator cycles              10.28 us
soft reset request  129 usb cycles                     1.29 us
domain resets       hold count plus four cycles        1.00 us
tx start request    15 oscillator cycles after a lock  600 ns
``link_lost``       one pix cycle                      10 ns
tx clock start      four oscillator cycles (``STOP``,  160 ns
                    divider reset)
PLL lock            no minimum                         none
==================  =================================  ========

A PLL lock is taken by the asynchronous set of the domain reset synchronizer,
which catches a loss of lock of any width. The ``DOMAIN_STATUS`` copy and the
oscillator-side lock synchronizer of PLL C can miss a loss of lock shorter
than two of their periods.

Crossing list
~~~~~~~~~~~~~

============================  ===========  ===========================  =========  ======
Crossing                      Clocks       Synchronizer                 Rule       Bound
============================  ===========  ===========================  =========  ======
``power_on_request``          osc to all   ``domain_reset``             level      hold
                              and usb
``soft_reset_request``        usb to all   ``domain_reset``             level      hold
``pll_unlock_request``        lock to      ``domain_reset``             level      none
                              pix, mem,
                              plan, tx,
                              usb
``tx_start_request``          osc to tx    ``domain_reset``             level      hold
``link_lost_request``         pix to rx    ``domain_reset``             level      hold
``tx_clock_start``            osc to the   ECLKSYNCB ``STOP``,          level      hold
                              tx clock     CLKDIVF ``RST``
``pll_c_lock_osc``            lock to osc  ``sync_bit``                 level      none
``pll_lock_status``           lock to usb  ``sync_bit``                 level      none
``reset_levels``              any to any   ``sync_bit``, reset value 1  level      hold
``stripe_write_pointer``      rx to pix    ``sync_bit``                 gray       period
``stripe_read_pointer``       pix to rx    ``sync_bit``                 gray       period
``stripe_storage``            rx to pix    write pointer                handshake  2
``occupancy_write_pointer``   pix to plan  ``sync_bit``                 gray       period
``occupancy_read_pointer``    plan to pix  ``sync_bit``                 gray       period
``occupancy_storage``         pix to plan  write pointer                handshake  2
``lists_done``                plan to pix  ``sync_bit``                 gray       period
``old_lists_due``             plan to pix  ``sync_bit``                 single     period
``descriptor_write_pointer``  plan to tx   ``sync_bit``                 gray       period
``descriptor_read_pointer``   tx to plan   ``sync_bit``                 gray       period
``descriptor_storage``        plan to tx   write pointer                handshake  2
``queue_commit``              plan to tx   ``sync_bit``                 gray       period
``queue_read``                tx to plan   ``sync_bit``                 gray       period
``queue_flushing``            plan to tx   ``sync_bit``                 single     period
``queue_tx_held``             tx to plan   ``sync_bit``                 single     period
``rx_activity``               rx to pix    ``sync_bit``                 single     period
``tables_granted``            pix to usb   ``sync_bit``                 single     period
``register_request_level``    usb to all   ``sync_bit``                 single     period
``register_request``          usb to all   request level                handshake  2
``register_answer_level``     all to usb   ``sync_bit``                 single     period
``register_answer``           all to usb   answer level                 handshake  2
``staging_write_pointer``     pix to mem   ``sync_bit``                 gray       period
``staging_read_pointer``      mem to pix   ``sync_bit``                 gray       period
``list_write_pointer``        plan to mem  ``sync_bit``                 gray       period
``list_read_pointer``         mem to plan  ``sync_bit``                 gray       period
``host_write_pointer``        mem to usb   ``sync_bit``                 gray       period
``host_read_pointer``         usb to mem   ``sync_bit``                 gray       period
``host_command_level``        usb to mem   ``sync_bit``                 single     period
``host_command``              usb to mem   command level                handshake  2
``host_answer_level``         mem to usb   ``sync_bit``                 single     period
``capture_sense``             mem to tx    ``sync_bit``                 level      none
============================  ===========  ===========================  =========  ======

"All" means the five register bus domains rx, pix, mem, plan and tx. The
bound is the delay bound in destination periods (a gray bus also has its skew
bound), or for a level whether a hold time is stated. The
``reset_levels`` row covers every domain reset that a peer samples as data:
the peer resets of each FIFO, the domain and usb resets in ``regbus_cdc``,
``rx_in_reset``, the tx reset
in the move queue and ``DOMAIN_STATUS``. The data of the mem FIFOs
(``mem_fifo``) is held in block RAM with one port per clock, so it has no
fabric path between the clocks.

The calibration settings and results need no crossing of their own. The
host writes and reads them through the register request and answer of each
domain, and the figures that the image finds stay in their own domain. The
exception is ``capture_sense``: the DELAYF sense that the mem side found
reaches the move link's clock stepper as two levels, which change once after
configuration, before any step (``interface.rst``, Move link). The lock of
PLL D joins ``pll_unlock_request`` as the usb reset's request.

Top-level crossings
~~~~~~~~~~~~~~~~~~~

Four crossings are built at the top level, in ``fyne_top`` and
``clock_reset``. The others belong to the units.

======================  ==========  ==========  ================================
Signal                  From        To          Method
======================  ==========  ==========  ================================
occupancy tokens        pix         plan        ``async_fifo``, 32 entries
``lists_done``          plan        pix         gray code, ``sync_bit``
``old_lists_due``       plan        pix         ``sync_bit``, reset value 1
``rx_in_reset``         rx          pix         ``sync_bit``, reset value 1
======================  ==========  ==========  ================================

``lists_done`` counts up by one, so it crosses in gray code and is decoded in
the pix domain. A plan reset clears the count in one step, which gray code
does not cover. The pix copy is therefore frozen while the token FIFO's write
side sees the plan reset (its peer reset flag), the same flag that holds the
token stream and restarts the grant's count of end tokens, so the three agree
to the cycle. The gray path has two more register stages than that
synchronizer, so the freeze always starts before the cleared count can
arrive, and ends after it is stable. A pix reset clears the planner's count
while pix itself is in reset, which lasts far longer than the four plan
cycles that the clear takes. ``old_lists_due`` is a level in a plan register
and crosses through ``sync_bit`` with reset value 1, so the grant waits for
its true value after a pix reset.

Routed paths
~~~~~~~~~~~~

``syn/crossings_extract.py`` runs inside nextpnr-ecp5 after routing
(``--post-route``) in every seed of ``make pnr`` and ``make pnr-seeds``, and
writes ``crossings.json`` next to the seed's report. ``make crossings
SEED=n`` extracts them again from a seed's ``routed.json``, which nextpnr
reloads with its placement and routing.

* Each cell port gets the timing role that nextpnr gives it: a register input
  or output on its clock, or a path through a LUT, a carry or a LUT RAM read.
  The contents of a LUT RAM count as a register on the write clock, so a
  FIFO's storage read is a crossing path, which nextpnr does not time.
* A clock is named by the port that drives it (a PLL output, a CLKDIVF or a
  clock pin), found through the global and edge clock buffers, so the name
  nextpnr gives a routed clock net does not matter.
* The delay of a path is the sum of the routed net delays that the router
  reports, plus the worst-corner cell figures of the speed grade 8 database:
  0.395 ns clock to output, 0.18 ns per LUT, 0.717 ns from a LUT RAM write to
  its output, 4.263 ns from a block RAM clock, and 0.287 ns set-up of a set or
  clear input. We keep the longest and the shortest route between each pair
  of registers.
* Paths from and to pins are left out. Their timing belongs to the interface
  budgets. The one asynchronous input, ``move_stall``, goes through
  ``sync_bit`` in ``tx_link`` and is therefore not in the list.

``syn/crossing_check.py``, called by ``syn/pnr_summary.py --crossings``,
matches each path with the first row whose clocks and patterns fit. The
patterns are regular expressions on ``cell.port@file``, where the file is the
first RTL file in the cell's ``src`` attribute. The file matters because
yosys names a cell after a net it drives, which can belong to the next
module, and merges synchronizers that sample the same signal. The check
fails a run when:

* a crossing path matches no row,
* a row has no routed path (a stale list),
* a path breaks its rule, or
* the path file is missing, cannot be parsed, reports a failed extraction, a
  cell type it cannot time or a clock that the clock list does not name.

The self-test of the checks (``ci-selftest``) places and routes a small
design with ``async_fifo`` and ``toggle_sync`` between two clocks
(``tests/cases/crossing_pair``), once as it is and once with an unsynchronized
register planted, and then spoils the routed paths with one late pointer bit,
a stale row, a missing file, a cut file and a failed extraction. Each must
fail.

Results
~~~~~~~

The committed seed (seed 5 of run M, RTL of commit 3aa71e8,
``runs/pnr_timing_repair.rst``) gives these routed figures, in ns. Every one
of its 2,699 crossing paths matched one of the 40 rows, and none broke its
bound.

================================  ======  ======  ======  ======
Crossing                          Paths   Worst   Bound   Skew
================================  ======  ======  ======  ======
``power_on_request``              21      2.18    -       -
``soft_reset_request``            15      3.08    -       -
``pll_unlock_request``            15      10.95   -       -
``tx_start_request``              3       2.01    -       -
``link_lost_request``             3       5.32    -       -
``tx_clock_start``                2       1.08    -       -
``pll_c_lock_osc``                1       3.11    -       -
``pll_lock_status``               4       7.70    -       -
``reset_levels``                  43      6.02    -       -
``stripe_write_pointer``          48      1.57    10.00   0.63
``stripe_read_pointer``           48      1.73    6.67    0.82
``stripe_storage``                832     4.74    20.00   -
``occupancy_write_pointer``       6       1.72    11.11   0.81
``occupancy_read_pointer``        6       1.16    10.00   0.38
``occupancy_storage``             258     2.76    22.22   -
``lists_done``                    16      1.58    10.00   0.79
``old_lists_due``                 1       1.11    10.00   -
``descriptor_write_pointer``      6       1.35    6.67    0.43
``descriptor_read_pointer``       6       1.74    11.11   0.78
``descriptor_storage``            106     2.40    13.33   -
``queue_commit``                  15      1.56    6.67    0.71
``queue_read``                    15      1.32    11.11   0.54
``queue_flushing``                1       1.37    6.67    -
``queue_tx_held``                 1       1.10    11.11   -
``rx_activity``                   1       0.94    10.00   -
``tables_granted``                1       1.57    10.00   -
``register_request_level``        5       2.62    6.67    -
``register_request``              218     2.52    13.33   -
``register_answer_level``         5       1.69    10.00   -
``register_answer``               865     6.25    20.00   -
``staging_write_pointer``         10      1.81    7.50    0.62
``staging_read_pointer``          10      1.63    10.00   0.52
``list_write_pointer``            10      1.13    7.50    0.35
``list_read_pointer``             10      1.12    11.11   0.35
``host_write_pointer``            8       1.54    10.00   0.60
``host_read_pointer``             8       1.31    7.50    0.40
``host_command_level``            1       0.97    7.50    -
``host_command``                  72      4.21    15.00   -
``host_answer_level``             1       1.13    10.00   -
``capture_sense``                 2       1.53    -       -
================================  ======  ======  ======  ======

The check was first used on two images that predate the mem domain, seed 1
of the receiver-in-the-tree run and seed 3 of the four-seed run
(``runs/pnr_four_seeds.rst``). There every routed crossing path matched a row
and none broke its bound, but the nine mem rows were stale. The largest skew, 0.84 ns, is an eighth of the tightest skew bound (6.67 ns).
Seed 3 has the 7.02 ns pix to rx path that the old pair bound of 6.67 ns
would have failed. It is ``link_lost`` into the rx reset request, a level.

We also placed and routed seed 1 again from the same netlist with the
extraction in the flow. The routed design was identical to the first run,
and so were the crossing paths and delays. The extraction took 57 s of the
1,191 s run, with other runs sharing the machine, and the peak memory stayed
at 2.62 GB, as in the run without it.

The nine mem rows were checked on an out-of-context run of ``mem_core``, the
mem unit without its pads, with each clock at its own port. Its 98 crossing
paths all matched a mem row and stayed within their bounds (worst skew
0.23 ns, worst host command path 1.43 ns against 15 ns). The staging, list
and host FIFOs hold their data in block RAM, so they have no storage rows.

In both images the storage of the stripe FIFOs reached pixel lane registers
through up to 16 LUTs (26,474 paths on seed 1, worst 12.31 ns against
20 ns), because the guard then passed the FIFO word to the lane without a
register. The guard in the tree now registers the word, which a new run will
show as paths that end in ``rx_pix_guard``.
