Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below is a concrete failing case. The
design was fixed for each, and no requirement was eased. A second round of
cases (C1 to C4) was worked through the plan later. The last column names the
test or run in this repository that covers the case, or says that it does not
exist yet.

======  =============================================  ========  ==============================================  =========================================
ID      Failing case                                   Severity  Fix                                             Covered by
======  =============================================  ========  ==============================================  =========================================
R1      Moves listed in ascending source order         high      A row or column is one sweep with its last      ``tests/model/test_replay.py`` replays
        collide when carried out one at a time.                  move marked. Moves toward higher indices go     every model list. The top-level testbench
        Atoms at 19 and 20 with target columns 20 to             first in descending source order, then moves    compares RTL lists word for word.
        79 give 19 to 20 before 20 to 21.                        toward lower indices in ascending order.
R2      A header written last cannot mark a slot       high      The first write into a slot is its header       ``model_check/record`` (Murphi) and the
        being overwritten, so the host accepts a                 marked open, the closing header is written      two-slot ring cases
        record mixed from two frames.                            last, and the host accepts only equal closed    ``ci_record_r2_reopen`` and
                                                                 headers before and after the data.              ``ci_record_r2_reset``.
R3      The host share leaves out moves and            high      We keep the customer's 125 MB/s and set 72%     ``full_record_stream`` with the host
        occupancy. A 570 KB record per 2.2 ms leaves             SDRAM efficiency as the controller's target     reading flat out (``make tb-full``).
        114 MB/s at 70% efficiency.                              (``record.rst``).
R4      2 KB of crop staging overflows when a host     medium    Host reads in bursts of at most 64 words and    ``ci_record_r4_longest_read``, the
        read is in progress as a crop burst starts.              4 KB of staging.                                longest host read from the first crop
                                                                                                                 line.
R5      Crops stored in arrival order depend on lane   medium    Fixed crop layout, addresses computed by the    ``ci_record_r5_skew``, and every case
        timing.                                                  writer.                                         compares its crops through the record.
R6      A queue that holds one worst-case list fills   high      16,384-word queue. The planner never stalls     ``ci_stall_periods`` and, full size,
        behind a stalled controller, and blocking or             the detector, and a list that does not fit is   ``full_stall_periods`` and
        dropping was not defined.                                sent as OVERRUN.                                ``full_stall_overrun`` (OVERRUN
                                                                                                                 required).
R7      A lost clock or a domain reset mid-frame       high      Rows carry frame number and row index. Frame    ``ci_link_errors``, ``ci_resets`` and,
        leaves the frame neither committed nor                   start, commit and abort travel one path. The    full size, ``full_stop_clock`` (line 700,
        discarded, and later rows are taken as rows              planner accepts rows only of a frame whose      50 us, plan reset at row 40).
        of the wrong frame.                                      start it saw.
R8      Opening the tables mid-frame changes a frame   high      Open is granted only when every frame that      ``ci_tables`` (mid-frame) and
        that is still planned.                                   started closed is done, and the open state      ``ci_tables_late`` (last line).
                                                                 travels with the frame.
R9      A usb reset during an SDRAM read leaves stale  medium    The read engine drops its count and             ``ci_record_r9_pins`` (the host's
        words owed to the next command.                          acknowledges, and responses carry sequence      ``SOFT_RESET`` during the read),
                                                                 number and length. A ``SOFT_RESET`` is taken    ``ci_record_r9_usb_reset`` (forced pulse)
                                                                 as it enters the command buffer.                and the bridge unit testbench.
R10     Frame N's column phase overlaps frame N+1's    medium    The pix-to-plan crossing holds 32 tagged        ``ci_thirty_per_row`` (y0 = 76),
        rows, and a shallow crossing drops rows.                 tokens, and the overlap is derived in           ``ci_thirty_origin_zero`` (y0 = 0) and
                                                                 ``planner.rst``.                                ``full_thirty_per_row``.
R11     The 3.3 V pins fit only at the strapped        medium    Pin list committed with the straps as board     ``scripts/check_pins.py`` and packing with
        minimum.                                                 requirements.                                   every port constrained.
C1      Least-travel choice of columns in a row with   high      The ``K < M`` case fills the needy columns      ``tests/model/test_planner.py`` and the
        fewer atoms than needy columns starves                   with the greatest need, ties to the lower       top-level ``ci_starvation`` and
        columns far from the atoms. Target columns               column, and pairs them with the atoms in        ``full_starvation`` cases (no holes).
        20 to 79 over 60 rows, rows 0 to 59 holding              order.
        atoms only in columns 20 to 69, rows 60 to 99
        full: 200 holes, which ten more rows fill.
C2      A reset of the tx domain alone flushes the     high      A tx reset aborts the frame being planned,      Planner unit testbench, ``ci_resets`` (tx
        queue while the planner goes on, so the                  and the controller discards a list that no      reset while planned) and
        controller gets column moves for atoms that              valid trailer closes.                           ``ci_tx_reset_wire`` (on the wires).
        were never moved along their rows.
C3      A register access to the rx domain while the   medium    The usb side of each crossing answers with an   Bridge unit testbench.
        sensor clock is missing never completes, and             error when the target is in reset or enters
        ordered responses block the host port.                   reset, and after 1,024 cycles without answer.
C4      A mem reset during a host read leaves the      medium    The bridge pads the response to its stated      ``ci_record_c4_pins`` (the host's
        bridge waiting for words that no unit will               length, flags error bit 4 and takes the next    ``SOFT_RESET`` during the read),
        supply, blocking every later command.                    command.                                        ``ci_record_c4_mem_reset`` (forced pulse)
                                                                                                                 and ``ci_record_mem_reset``.
======  =============================================  ========  ==============================================  =========================================
