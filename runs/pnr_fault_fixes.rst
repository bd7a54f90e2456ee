Place and route after the fault fixes of release 1.3
====================================================

Four faults were fixed in one RTL change on release 1.3 (commit 76e720d):
the record unit's clearing walk for a frame that the merger leaves early
(``pix_record``), the owed start and end tokens in front of the pix-to-plan
crossing (``pix_top``), the transmitter's flush on a plan reset (``tx_link``,
``plan_top``) and the register and read command payloads kept through a usb
reset (``regbus_cdc``, ``host_read``). Both runs below used the committed
flow (``make pnr-seeds``, static placer, router2, ``syn/place_rules.py``) with
no allow-fail option.

Run D1
------

Run D1 placed the RTL of commit 5da4092 with the first version of the token
fix, whose queue full flag was not yet registered (netlist 36,750 LUT4, 7,508
CCU2C, 48,894 flip-flops, against 36,682, 7,488 and 48,835 in run C2).
Seeds 1 and 4 routed in 1,344 and 1,335 s with no hold violation and all 39
crossings within their bounds. Seeds 2 and 3 were stopped in router2
(iterations 59 and 129) when the token fix changed again.

=====  ======  ======  ======
Clock  Target  Seed 1  Seed 4
=====  ======  ======  ======
rx     150.0   147.12  150.92
pix    100.0   101.79  98.97
plan   90.0    110.22  96.77
tx     150.0   160.38  172.15
mem    133.3   140.13  146.20
usb    100.0   120.89  126.81
=====  ======  ======  ======

Seed 4, the committed seed of run C2, kept rx at 150.92 MHz but missed pix
on a record unit path from the band row registers through ``start_pop`` and
``start_overflow`` into the third step stage, six LUT levels with 8.63 ns of
routing over rows 36 to 84. Seed 1 missed rx on pair 11's aligner into its
parser (5.86 ns of routing at the left edge).

Run D2
------

Run D2 placed the RTL of commit 2054996, the final fixes (netlist MD5
f559f44f, 36,758 LUT4, 7,509 CCU2C, 1,597 LUT RAM cells, 48,895
flip-flops, 66,476 LUT positions with the LUT RAM). Seeds 3 and 4 routed in
1,584 and 1,393 s with no hold violation and all 39 crossings within their
bounds. Seeds 1 and 2 were stopped in router2 when the release run of commit
bcb6d17 started, whose synthesis wrote the same netlist byte for byte and
whose place and route gave seeds 3 and 4 the same configurations byte for
byte. In that run router2 did not converge on seeds 1 and 2 (1,755 overused
wires at iteration 270 and 5,231 at iteration 57), and the flow stopped both
at 3,000 s. The register request and answer handshakes, which now keep their
payload through a usb reset, stay within their 13.33 and 20.00 ns bounds
(2.38 and 5.37 ns on seed 4), and the transmitter's plan flush is taken from
the descriptor FIFO's own synchronizer, so it adds no crossing.

=====  ======  ======  ======
Clock  Target  Seed 3  Seed 4
=====  ======  ======  ======
rx     150.0   147.65  143.55
pix    100.0   100.17  98.65
plan   90.0    103.84  103.48
tx     150.0   165.13  173.01
mem    133.3   152.42  122.17
usb    100.0   125.11  122.12
=====  ======  ======  ======

No seed meets every clock. The worst paths are long routes in logic that the
fixes did not change:

* Seed 3 misses only rx, by 1.6%: the register file's ``sense_found`` at
  (33,64) and its enable logic at (11,33), by the pairs whose CFLAG reports
  it reduces, 2.93 ns of routing each way.
* Seed 4 misses rx on stripe 2's writer into its FIFO's LUT RAM (6.21 ns of
  routing), the run C2 cause, pix on the pix domain reset from the clock unit
  at (122,52) into ``reset_chain`` at (55,54), 9.45 ns on one net, and mem on
  the host read engine's ``mem_state`` into the enables of ``next_addr``,
  placed 54 columns from the engine's control (7.43 ns of routing).

Next fixes
~~~~~~~~~~

Each of these cuts a path that this run showed, and none was made here,
because the fixes had to be verified and released first:

* land the pairs' sense reports in a register by the pairs before the
  register file's ``sense_found`` enable,
* add a pix reset stage by the pix unit, as the tx side of the move queue
  has,
* give the host read engine's take of ``command_seen`` a copy by
  ``next_addr``.


Run D3
------

Run D3 placed the RTL of commit e4cc138, which cuts every path that run D2
missed at its cause, with no change of any cycle of the image:

* ``rx_registers``: whether the bit order or the DELAYF sense is still open
  is kept in a register of its own (``order_open``, ``sense_open``), so a
  figure's decision no longer runs through the OR ``found || forced`` that
  feeds the calibration word by the first pair of the chain (seed 3 of D2),
* ``rx_stripe_writer``: the held word is formed as it loads, so it feeds
  the stripe FIFO's write data with no logic between (seed 4 of D2),
* ``pix_top``: the lanes' reset chain registers are set by a local copy of
  the pix reset, two registers that release before the chain reaches lane 0
  (seed 4 of D2, 9.45 ns on one net),
* ``host_read``: ``next_addr`` is gone, and the request address is a
  counter that loads a cycle after the command is taken and steps with
  ``req_valid`` (seed 4 of D2),
* ``pix_record``: the clearing walk's start names a frame start finding two
  waiting directly, not through ``start_pop`` (seed 3 of D2, six LUT levels
  with 0.02 ns to spare).

A first version of the ``rx_registers`` change added a stage to the
reductions and registered the order and sense writes; it moved the figures'
decisions by a cycle, and ``tb/unit/rx``'s order variant then measured pair
9's eye at 71 taps, outside its bound of 63 to 70 (the old RTL gives 64 to
70 on seeds 1 to 7 of the same stimulus). The version placed here changes
no cycle, and the order variant's output equals the old RTL's. Two earlier
starts of this run, on the first version and before the ``pix_record``
change, were stopped in placement.

The netlist (MD5 6924ecb7) has 36,603 LUT4, 7,513 CCU2C, 1,597 LUT RAM
cells and 48,962 flip-flops (66,333 LUT positions with the LUT RAM, 79.3%),
155 LUT4 fewer and 67 flip-flops more than run D2's. Seeds 1 to 10 were
placed with the committed flow (``syn/flow.mk``, static placer, router2,
``syn/place_rules.py``), up to eight at a time beside other runs, and
seeds 11 and 12 were stopped in router2 when seed 10 had met every clock.
Seeds 3 and 4 did not converge in router2 (overuse growing from about
2,600 to 10,300 wires by iteration 69) and were stopped at the flow's
3,000 s. All eight routed seeds have no hold violation and all 39 crossings
within their bounds.

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
Clock  Target  Seed 1  Seed 2  Seed 5  Seed 6  Seed 7  Seed 8  Seed 9  Seed 10
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
rx     150.0   126.58  147.36  140.31  145.05  149.05  145.65  152.72  156.99
pix    100.0   78.14   103.42  98.99   77.78   95.04   104.00  99.14   112.01
plan   90.0    110.25  101.71  117.21  108.46  103.82  98.43   104.93  109.75
tx     150.0   170.71  166.42  160.62  185.43  194.02  185.39  196.31  179.18
mem    133.3   125.75  145.22  139.65  138.93  134.50  133.00  109.51  137.67
usb    100.0   117.99  123.47  105.51  133.01  115.26  121.01  110.35  117.07
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======

Seed 10 meets every clock and is the committed seed (``SEED ?= 10``): rx
by 4.7%, pix 12.0%, plan 21.9%, tx 19.4%, mem 3.3% and usb 17.1%. It
routed in 2,305 s. Its worst rx path is pair 0's packet header into the
line controller's piece compare (5.04 ns on one net), its worst mem path
the record writer's close logic into a hole count's enable. Its worst
crossing paths are the register answer at 5.82 of 20.00 ns and the host
command at 5.03 of 15.00 ns.

None of the paths of run D2 is the worst of any seed. The misses of the
other seeds are single long routes in logic that this change did not
touch, spread over rx, pix and mem:

* rx: a pair trainer's state into the enable of its ``first_sum`` (pairs
  15 and 1, seeds 2 and 5), a register write's decode into ``sense_found``'s
  synchronous clear, which synthesis made of the write (seed 6), stripe 2's
  FIFO write enable (seed 1),
* pix: the record unit's histogram loss count behind a 6.98 ns route
  (seed 6), the site unit's divider start into ``drift_y`` (seed 5), a key
  select behind a 10.31 ns route (seed 1),
* mem: the record writer's close logic (seeds 1, 8 and 9).

``runs/placement.png`` shows seed 10.

Units alone
~~~~~~~~~~~

Each changed unit was placed and routed alone, as the flow asks:

* rx core (``make -C tb/unit/rx timing``, rx_clk at 200 MHz): 210.84,
  210.97 and 204.58 MHz on seeds 1 to 3.
* mem core (``make -f tb/unit/mem/mem.mk ooc-mem``, 177.0 MHz): 183.35 MHz
  on seed 1 and 175.01 MHz on seed 2, which misses by 1.1% on the record
  writer's free entry into ``pix_match_found``'s enable, not on the host
  engine.
* ``pix_top`` (``make -C tb/unit/pix timing-top``, 133 MHz): 121.61, 130.09
  and 126.36 MHz on seeds 1 to 3, missing as before the fixes (129.3,
  125.1 and 133.1 MHz). Each worst path starts at a block RAM output (lane
  6's kernel RAM on seed 1, a crop tap's key RAM into the record unit's key
  stage on seeds 2 and 3), not in the changed reset chain.
* ``pix_record`` (``make -C tb/unit/pix timing-record``, 133 MHz), on the
  RTL of commit 8ec80e3 (the RTL of e4cc138): 157.46, 159.01 and 160.21 MHz
  on seeds 1 to 3 (4,026 LUT4, 2,714 flip-flops, 87 LUT RAM cells, 2
  block RAMs).
* ``tx_link`` (``make -f tb/unit/tx/tx.mk ooc-tx``, 200 MHz), same RTL:
  250.82 and 242.13 MHz on seeds 1 and 2 (389 LUT4, 370 flip-flops).
* ``bridge_top`` with its register crossings (``make -f
  tb/unit/bridge/bridge.mk ooc-bridge``, 133 MHz), same RTL: usb_clk 182.88
  and 180.21 MHz on seeds 1 and 2, every domain clock of the crossings
  above 330 MHz (894 LUT4, 2,049 flip-flops, 2 block RAMs).
* ``plan_top`` with the plan flush into the transmitter was timed alone
  before run D1 (``doc/planner.rst``): clk 133.1 and 131.1 MHz against 120,
  tx_clk 210.1 and 182.5 MHz against 200 on seeds 1 and 2; seed 2's miss is
  the queue's read start into the skid's enables, as before the flush.
* The unit testbenches pass on the RTL placed here: ``make -C tb/unit/rx
  all`` (the scenario, seven variants and three self-checks), ``make -C
  tb/unit/pix test step-proof crop``, ``tb-mem`` and ``tb-bridge``, whose
  read command crossing case samples the address a cycle after the
  acknowledge (0 of 648 reset times faulty for each crossing).
