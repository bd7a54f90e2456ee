Closure runs F, G and H and the floorplan trial
================================================

After run E (commit e1bb02a) we fixed the causes that its reports named, one
unit at a time, each timed alone out of context first, and placed and routed
the whole image again with ``make -j4 pnr-seeds`` (static placer, router2,
crossing extraction after routing). The machine ran these beside the
engineers' own unit runs at a load of 20 to 65 on 15 cores, so the run times
below are long and not comparable with run E's.

Results
-------

Fmax in MHz from the routed timing. A dash marks a seed that was stopped.

=======  ======  =============  ======  ======  ======  ======
Clock    Target  Run E          G 2     G 3     G 4     H 1
=======  ======  =============  ======  ======  ======  ======
rx       150.0   102.0 - 128.3  124.4   120.6   128.3   139.4
pix      100.0   68.0 - 87.1    93.0    85.5    86.2    78.4
plan     90.0    91.3 - 106.3   93.1    98.4    101.5   102.3
tx       150.0   139.5 - 164.3  154.5   171.6   150.0   137.6
mem      133.3   92.8 - 110.9   78.5    112.0   107.7   123.3
usb      100.0   97.6 - 124.0   108.8   121.8   133.7   88.9
osc      25.0    met            271.7   292.2   313.5   291.2
=======  ======  =============  ======  ======  ======  ======

No seed reported a hold violation, and every finished seed passed the routed
crossing check with its 38 listed crossings, none unlisted, stale or over
bound. Seeds took 2,665 to 3,189 s and 3.2 GB each.

Run F (commit bc9d7da: the receiver's pair stages, the SOFT_RESET parser,
the usb and tx paths and the first mem round) was stopped in placement after
the pix changes landed, because run G carried all of it and more. Seed 1 of
run G was stopped in router2 at iteration 53 with 1,372 overused wires, and
seeds 2 to 4 of run H at iterations 12, 133 and 147 with 2,523, 132 and 63,
to free the machine for the release run. Routing now needs up to 150
iterations on a device filled to 79.5% of its LUTs (66,521 TRELLIS_COMB).

Run G, commit c059056
---------------------

Run G adds the pix round (lane input buffer with a registered ready, one more
crop tap register, merger output queue, record loss count) to run F's tree.
pix rises from 68.0-87.1 to 85.5-93.0 MHz, and tx and usb meet on three
seeds. The reports name three causes:

* pix: lane 0's new input buffer through the load and fault logic, the
  record unit's head flag and back into the lane's column enables, nine LUT
  levels with 8.7 to 9.8 ns of routing::

    Source u_pix.g_lane[0].u_lane.buffered_next_TRELLIS_FF_DI.Q
    ...
    Info: 1.84 ns logic, 9.76 ns routing

* mem: the registered mem reset copy in ``fyne_top`` still drove every mem
  flop, 8.2 to 12.1 ns of routing from (118,16) to the scheduler at (29,5)::

    Source mem_rst_local_TRELLIS_FF_Q.Q
    Net dom_rst[4] (118,16) -> (29,5)   8.24 ns

* rx: the clock unit's rx reset, placed at (123,28), gated the second
  register of the rx register request, and on seed 2 the single request data
  register fed sixteen pair registers along the left edge (7.64 ns of
  routing). tx ended seeds 2 and 4 on the tx register decode and read
  multiplexer, eight LUT levels.

Run H, commit 60bdf8a
---------------------

Run H adds the mem reset tree (a chain of eight registers inside
``mem_core``, one group released per cycle) and the FT601 port with every pin
in an I/O register. mem rises to 123.3 MHz on its one finished seed, its best
so far. usb falls to 88.9 MHz:

::

  Source usb_txe_n_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q    (110,71)
  Net ... (110,71) -> (116,4)                         3.76 ns
  Net u_bridge.u_port.release_next (117,8) -> (126,92) 4.90 ns
  Sink u_bridge.u_port.g_data_pad[30].u_pad$IOL.TSDATA0
  Info: 1.03 ns logic, 10.21 ns routing

The port decides the bus release from the registered TXE_N and its held flag
in one cycle, and that decision must reach the tristate registers of 36 pins
spread over the top edge (bank 1) and 46 rows of the right edge (bank 3).
The held flag sits by the data pins because it also enables their output
registers. Releasing the bus one cycle later needs a turn-around state at
each direction change. That is the next fix and was not made.

Fixes after run H
-----------------

These went into the release commit 9507a42 without a run of their own:

* rx: only the first request register looks at ``rx_rst``, and write data
  passes one register per group of four pairs on its way to the left edge.
* tx: the register address is decoded a cycle ahead of the answer.
* pix: the accumulator reads go straight into per-bank registers, the record
  arbiter and the merger decide from registers a cycle ahead
  (``detector.rst``).

Floorplan trial
---------------

``syn/floorplan.py`` gives each domain a rectangle from the pin plan and the
cell counts. On run E's netlist (commit e1bb02a) it gained rx and plan, lost
mem and tx, left pix where it was, and seed 2 did not route, so the flow
places freely by default (``doc/floorplan.rst`` has the table and the
regions, ``runs/placement_floorplan.png`` the picture of seed 3). P marks
the floorplanned seeds.

=======  ======  ======  ======  ======
Clock    E 1     P 1     E 3     P 3
=======  ======  ======  ======  ======
rx       102.0   129.7   106.2   127.2
pix      79.5    78.7    87.1    85.5
plan     99.1    108.1   91.3    102.5
tx       162.8   149.6   142.3   127.8
mem      92.8    79.8    110.9   100.1
usb      97.6    100.5   113.7   95.8
=======  ======  ======  ======  ======
