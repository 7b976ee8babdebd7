.. ==========================================================================
.. fm_slice_route2.rst : second slice layout and sign-off run
.. ==========================================================================

=========================================
Run record: fm_slice second layout
=========================================

The slice was built again from synthesis with ``make final-fm_slice`` at
8 threads, at commit ``9fbf3bf``, and judged whole by ``signoff run
signoff/fm_slice.toml --record`` on a clean checkout of that commit. The
run took in the changes that the first layout called for: each chain now
begins and ends on a register of the root clock next to its scan port, the
scan outputs leave through port buffers, the clock port feeds its root
buffers through a buffered trunk, each SRAM clock pin has a repeated branch
that is rebuilt against its placed arrival, and the repair after global
routing aims 40 ps past zero setup slack with a 20% slew margin.

.. image:: fm_slice_route2.png

Tree and routing
================

The trunk is one buffer over 35.9 um. The registers' mean latency is
356.4 ps at SS, and the nine SRAM clock pins arrive between 284.5 and
366.1 ps against a target of 326.4 ps. Repair after the tree inserted
3,532 hold buffers and left setup at +19.7 ps and hold at +13.2 ps.

On the global routes, setup read -159.0 ps before repair and -47.6 ps
after it (hold -3.1 ps). Detailed routing reached zero violations in
seven passes (11,158, 1,637, 1,442, 77, 6, 6 and 0) in about 62 minutes,
with no antenna violations.

Timing at the end of routing
============================

The table compares the flow's report on the extracted parasitics
(``6_final_func.rpt``) with that of the first layout.

============================ ============ ============
Figure                       First layout This layout
============================ ============ ============
Setup WNS at SS (ps)         -71.3        -36.0
Setup TNS at SS (ps)         -931.8       -56.5
Failing setup endpoints      33           4
Hold WNS at FF (ps)          -59.8        -12.3
Standard cells               40,339       40,779
SLVT share                   12.5%        12.9%
============================ ============ ============

The four setup misses are lane 14's difference registers. The logic of
the path is unchanged, and the miss comes from clock skew. The launching
register hangs from the gated ``beat_clk`` tree, whose branch net
``clknet_1_1__leaf_beat_clk`` drives 13 leaf buffers over about 400 um of
global-route guides on M3 to M6. Its wire to ``clkbuf_leaf_11_beat_clk``
takes 20 ps on the placement estimate and 115 ps on the global routes,
with a slew of 349 ps, so the register launches 120 ps after the capture
register's clock. Two trial trees with ``-sink_clustering_levels 2`` and
``-repair_clock_nets`` gave the same tree and the same slack on the
global routes (-192 ps before repair), so neither was kept. The same
two leaf buffers hold the worst slews of the electrical check. A branch
net of at most a few leaves is the next change to try.

Sign-off
========

Three whole runs judged this layout. The first, at commit ``9fbf3bf``
(``fm_slice_signoff2.txt``), gave SIGNOFF OPEN with 23 checks passed and
mutants open at 25 of 30. The second ran after the testbench gained the
checks for two more mutants and caught 26 of 30 (86.7%) and 19 of 20 in
control logic, but failed on the pending row that no longer applied. With
that row removed, the third run at commit ``cf1b296``
(``fm_slice_signoff4.txt``) gave::

    SIGNOFF OPEN fm_slice (not signed off): 24 passed; open: slack, clocks,
    electrical

The three open checks have one cause, the long ``beat_clk`` branch net
above, and stand in ``signoff/pending`` with their figures.

The project's own checks on this layout passed: ``make
check-layout-fm_slice`` (utilization 51.6% of the free area, SLVT 12.9%,
both chains complete) and ``make scan-sim-fm_slice`` (1,552 and 1,551
flops shifted through, 3,360 cycles).

The repair stage on the routed database (``make eco-fm_slice``) was not
run again, since its last detailed route did not converge.
