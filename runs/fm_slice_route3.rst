.. ==========================================================================
.. fm_slice_route3.rst : third slice layout and sign-off run
.. ==========================================================================

=========================================
Run record: fm_slice third layout
=========================================

The slice was built again from synthesis with ``make cts-views-fm_slice
final-fm_slice views-fm_slice`` at 8 threads, from the files of commit
``2895e9a`` (the later commits up to ``3b9a449`` change only the top and
the documents), and judged whole by ``signoff run signoff/fm_slice.toml
--record`` on a clean checkout of commit ``3b9a449``. The run took in two
changes that the second layout called for: tree nets whose leaf buffers
spread over more than 100 um are split into groups, each behind a buffer
of its own, and the hold margin of the repair after global routing is
20 ps instead of 10.

.. image:: fm_slice_route3.png

Tree and routing
================

The split took six nets (both ``beat_clk`` branch nets, two of lane 0's
gated clock and both ``clk_regs`` branch nets) and added 20 buffers. The
registers' mean latency is 349.4 ps at SS, and the nine SRAM clock pins
arrive between 279.8 and 382.4 ps against a target of 319.4 ps. Repair
after the tree inserted 3,029 hold buffers and left setup at +18.4 ps and
hold at +14.3 ps.

On the global routes (no overflow), setup read -117.7 ps before repair
and +7.6 ps after it, with hold at +17.1 ps and 1,735 more hold buffers.
Detailed routing reached zero violations in nine passes (11,376, 2,043,
1,494, 193, 44, 10, 1, 1 and 0) in 47 minutes.

Timing at the end of routing
============================

The flow's report on the extracted parasitics (``6_final_func.rpt``)
compared with the second layout:

============================ ============ ============
Figure                       Second       Third
============================ ============ ============
Setup WNS at SS (ps)         -36.0        -42.1
Setup TNS at SS (ps)         -56.5        -158.6
Failing setup endpoints      4            11
Hold WNS at FF (ps)          -12.3        +5.9
Standard cells               40,779       41,461
SLVT share                   12.9%        16.2%
============================ ============ ============

Hold is now met. Setup is not: the eleven misses are again lane 14's
difference registers, launched from ``query_elem`` registers whose clock
arrives at 407.8 ps while the capture register's arrives at 324.7 ps. A
report of the full clock path (``report_checks -format
full_clock_expanded`` on the final database and SPEF) shows where the
83 ps come from: the launching register's leaf buffer hangs from
``clkbuf_split_0``, one of the new split buffers, whose stage takes
125.9 ps because the net that feeds it from ``clkbuf_1_1__f_beat_clk``
still crosses the same long distance. The split shortened the leaf
nets but not the branch wire. Repeaters on that wire, as on the SRAM
branches, are the next change to try.

The slice's views of this layout give a mean clock latency of 306.1 ps at
SS (308.6 ps in the clock-tree views that the top was built with), 228.4
at TT and 184.2 at FF, and the same LEF as the clock-tree views.

Sign-off
========

``runs/fm_slice_signoff5.txt`` holds the verdict and failing items::

    SIGNOFF OPEN fm_slice (not signed off): 24 passed; open: slack,
    clocks, electrical

The run compared against the pending rows of the second layout, whose
figures were then brought up to date: setup -42.1 ps at SS (11
endpoints); clock-pin slew 76.1 ps at TT against 60 at one lane 6
register; 28 pins over the slew limit at SS and FF, worst 406 ps at the
test-enable pins of the two clock gates, which the ``scan_mode`` net
feeds, and 19 pins at TT up to 325 ps. Hold passes at every corner
(+7.9 ps). DRC, LVS, routing, IR drop, equivalence, the RTL comparison,
gate-level runs, coverage and mutants pass.

The project's own checks on this layout passed, run as scripts on the
final files (the commands that ``make check-layout-fm_slice`` and ``make
scan-sim-fm_slice`` run): utilization 51.6% of the free area, SLVT 16.2%,
both chains complete, and both chains shifted through (1,552 and 1,551
flops, 3,360 cycles).
