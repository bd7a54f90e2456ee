Pix reset in the last lines of a frame
======================================

A pix reset written while one of the last line packets of a frame arrives
should abort that frame and leave the frames after it untouched. We wrote
the ``ci_pix_reset_line_`` cases from the reset rules of the specification
and the stripe writer of the receiver note, and ran them on the RTL of
commit 39ef9c0 with the testbench of this change (``make tb``, four cases
at a time on a machine at a load of 12 to 38). The write times were chosen
from a sweep of the same case (seed 83, two-row frames) over the line and
``after_us``.

Sweep
-----

The ``SOFT_RESET`` write is answered 0.22 to 0.25 us after it leaves the
host (1.22 to 1.25 us after the line start for ``after_us`` 1.0, 1.62 to
1.63 us for 1.4), and the first pix access after the reset is answered
about 2.9 us after the write. Frames 2 and 3 are the two frames after
the reset, numbered 0 and 1.

=====  ========  ===========================================================
Line   after_us  Frames 2 and 3
=====  ========  ===========================================================
25     1.4       OK lists with valid CRCs but other moves (78 and 82 words,
                 106 and 99 expected), every occupancy row, drift and record
                 area wrong
26     1.0       no list, no row token, ``FRAME_STATUS`` 0, records open
26     1.4       as line 25
27     1.0       as line 26 at 1.0
27     1.2       as line 26 at 1.0
27     1.4       as line 25
27     1.6       PASS, 59 checks
27     1.7       PASS, 59 checks
=====  ========  ===========================================================

Frame 0 always passed and frame 1 always came ABORTED as the model has it.
The wrong lists were the same in every failing run of that kind, and
frame 3 was wrong as well, so the effect lasts past the first frame after
the reset. The lost lists end the case on the 2 ms quiet link, and each of
those runs took about 13 minutes because the host polls the two open
records for 3 ms each. The others took about 3.5 minutes.

We kept both outcomes at two lines, 26 and 27, each at 1.0 and 1.4 us. The
passing times 1.6 and 1.7 are not kept as cases.

Cases
-----

=============================  =========================================  =====
Case                           Result on the RTL of commit 39ef9c0        Time
=============================  =========================================  =====
``ci_pix_reset_line_27_1p0``   FAIL, 11 of 45 checks: ``list`` of frames  751 s
                               2 and 3 never arrived, no occupancy row,
                               ``FRAME_STATUS`` 0, both records open
``ci_pix_reset_line_27_1p4``   FAIL, 20 of 63 checks: ``list`` of frames  199 s
                               2 and 3 (78 and 82 words, valid CRCs),
                               ``occupancy``, ``drift`` and the record
                               areas of both frames
``ci_pix_reset_line_26_1p0``   FAIL, 11 of 45 checks, as line 27 at 1.0   764 s
``ci_pix_reset_line_26_1p4``   FAIL, 20 of 63 checks, as line 27 at 1.4   191 s
=============================  =========================================  =====

The self-test copy of ``ci_pix_reset_line_27_1p4`` with
``+reset_plant=reset_hold`` ended on ``reset_hold`` (``DOMAIN_STATUS``
0x00000F00 after 206 reads in 50 us) after 185 s (``selftest.py --only
held_reset``).

Repair
------

While the stripe FIFO's reader was in reset the writer went idle and
emptied its output registers, but its two pair buffers were cleared only by
a line flush, and the parsers kept pushing the cut packet into them. The
first packet admitted after the reset was the next frame's line 0, because
lines of the cut frame are refused, and each writer sent the cut line's
leftover pixels (up to 17 a pair) ahead of line 0's own. A few left over
shifted the stripe for the whole frame, which then went out OK on wrong
pixels. Full buffers overflowed under line 0, and when the overflow came in
the cycle of the admission's decision, the writers' start wiped it, so each
writer waited on empty buffers for good and no line was taken again.

The repair (commits 2aef3ee and 1654f08) holds both pair buffers clear and
drops the parsers' packets while the reader is in reset, and makes the pair
flags follow the packets instead of clearing at the start (``rx.rst``,
Stripe writers). The first version cleared the flags behind the writer's
take and failed the rx depth check (1,467 register inputs above four LUT
levels, deepest 7). The second clears them from a register a cycle later
and passes it (deepest 4).

============================  ==================  ===================
Case                          RTL of 39ef9c0      RTL of 1654f08
============================  ==================  ===================
``ci_pix_reset_line_27_1p0``  FAIL, 11 of 45      PASS, 59 checks
``ci_pix_reset_line_27_1p4``  FAIL, 20 of 63      PASS, 59 checks
``ci_pix_reset_line_26_1p0``  FAIL, 11 of 45      PASS, 59 checks
``ci_pix_reset_line_26_1p4``  FAIL, 20 of 63      PASS, 59 checks
============================  ==================  ===================

On the repaired RTL the rx unit testbench (``make -C tb/unit/rx all``)
passes, and ``ci_basic``, ``ci_link_errors``, ``ci_resets``,
``ci_band_resets``, ``ci_tables_pix_reset``, ``ci_edges``,
``ci_band_errors`` and ``ci_train_eye`` pass. The sweep's other write times
were not run on it.
