.. ==========================================================================
.. fm_slice_route5.rst : fifth slice layout, repair on the routed database
.. ==========================================================================

======================================
Run record: fm_slice fifth layout
======================================

The fifth slice layout is the fourth layout's routed database
(``5_route.odb``, files of commit ``84b17ed``) taken through the new
repair stage (``flow/common/eco.tcl``) and the final stage. The repair
stage ran at 5 threads, directly with the environment that ``make
eco-fm_slice`` sets, and its result was installed under the stamp of
commit ``679fd9a``, whose stage script is the one that ran. ``make
final-fm_slice`` then wrote the final views at 8 threads, and each timing
view was written in a session of its own. ``signoff run
signoff/fm_slice.toml --record`` judged the result on a clean checkout of
commit ``8cf4af0``.

Cause
=====

The fourth layout missed setup by 41.1 ps on five difference registers of
lane 14, whose launching ``query_elem`` registers are clocked 74.6 ps
after them, and one register (``g_lane[6].u_lane.exp_max_q[0]``) hung
directly on a long level-4 clock net, with 91 ps of clock slew at SS. Its
own extraction in the flow's timer, with each corner reading the SPEF by
itself, gave the same -41.15 ps as sign-off.

Fix
===

The repair stage reads the routed database, extracts it and then:

- gives the registers over the clock slew target (60 ps) a buffer of
  their own (one register here),
- clocks a register that misses setup later by BUFx4 delay buffers, as
  far as its own paths out have the slack (``difference_q[9]`` by two,
  four others by one),
- sizes the drivers of nets whose extracted load slew exceeds 300 ps,
- runs ``repair_design``, sizing-only setup repair and hold repair with
  the delay cells,
- and routes every signal net again on its guides.

Rerouting only the changed nets does not work in this release of the
detailed router. With the wires of 27 changed nets removed, its first
pass reported 1,266,655 violations and broke the connectivity check on
1,979 nets (``checkConnectivity break``). With every signal wire
removed, the route reached zero violations in seven passes (6,938,
1,463, 1,122, 47, 4, 4 and 0) in 48 min at 5 threads::

    eco: before
    worst slack max -41.15
    worst slack min 10.25
    eco: 1 registers on clknet_4_5__leaf_clknet_gate_0 over 60 ps get a buffer
    eco: 1 registers on clknet_leaf_7_clknet_gate_0 clocked later by 2 BUFx4_ASAP7_75t_L
    eco: 4 registers on clknet_leaf_7_clknet_gate_0 clocked later by 1 BUFx4_ASAP7_75t_L
    eco: net11865 358.6 ps, driver BUFx6f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, 340.1 ps
    eco: net12267 368.4 ps, driver BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_R, 368.4 ps
    eco: after repair
    worst slack max 10.07
    worst slack min 11.14

.. image:: fm_slice_route5.png

Results
=======

The flow's final report on its own extraction, the project's clock-tree
measure (``flow/checks/clock_tree.tcl``) and buffer count
(``flow/checks/buffer_counts.py``), against the fourth layout:

================================= ============ ============
Figure                            Fourth       Fifth
================================= ============ ============
Setup WNS at SS (ps), flow        -41.1        +9.5
Hold WNS at FF (ps), flow         +10.2        +9.9
Insertion delay, mean at SS (ps)  335.5        336.2
Register skew at SS (ps)          128.7        129.1
Hold cells                        3,471        3,474
Standard cells                    40,559       40,580
================================= ============ ============

Sign-off
========

``signoff run signoff/fm_slice.toml --record`` gave SIGNOFF PASS with 28
checks passed, setup +9.5 ps at SS and hold +14.0 ps, on the command's
own extraction (``runs/fm_slice_signoff7.txt``)::

    PASS  slack        36 of 36 items passed, 306 s
    PASS  clocks       10 of 10 items passed, 892 s
    PASS  electrical   13 of 13 items passed, 302 s
    SIGNOFF PASS fm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on commit ``bcaaf12`` still listed a pending slew row, taken
from the repair stage's estimate (two nets, 368 and 340 ps). The command's
``electrical`` check passed with nothing under that row, so the row made
the run fail as stale. That run was stopped, the row was removed (commit
``8cf4af0``) and the run started again. The flow's own estimate remains
more pessimistic than sign-off's for those two nets.

The project's clock measure still fails on skew (129.1 ps against the
specification's 55 ps). The useful skew adds to the spread, and the
spread itself comes from the tree, whose routed latency spans 289.0 to
418.1 ps, while the placement estimate spanned 27 ps.
