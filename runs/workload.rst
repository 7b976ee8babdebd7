.. ==========================================================================
.. workload.rst : sustained workload, per-slice latency and power
.. ==========================================================================

=================================
Run record: sustained workload
=================================

The sustained workload is the ``test=workload`` run of the top-level
testbench. It loads a full map of 1,024 descriptors with the four trees,
then sends 64 queries back to back with the result stream always ready,
and checks every result against the reference model's. After the last
result it reads the four ``LATENCY`` registers over the ring. Each holds
the smallest and largest request-to-merge latency of its slice, measured
by the merge from the stamp that each request carries. The bench sees the
ports only, so the latency comes from those registers.

The run prints the figures below. The smallest latency of each slice is
its contention-free latency, since the first requests of the run find
every slice idle.

================================ ===================================================
Line                             Meaning
================================ ===================================================
``FIGURE search_cycles N``       Two times the search window over the queries
                                 completed
``FIGURE latency_sliceS N``      Smallest latency of slice S (``LATENCY`` bits
                                 ``[7:0]``), S = 0 to 3
``FIGURE latency_spread N``      Largest minus smallest of the four
================================ ===================================================

The sign-off command turns them into ``bench_search_cycles``,
``bench_latency_slice0`` to ``bench_latency_slice3`` and
``bench_latency_spread``, which the top's limits hold as goals. A latency
that the ring could not read gets no line. The power check takes its activity from this run, the one
named after the workload, over its whole length. This record changes
nothing in the bench. It confirms that these lines and that activity are
in place, and gives the figures.

Run
===

The run was ``signoff run signoff/flamenco_fm.toml --only bench,power
--out build/signoff/bench_workload -j 3``, on the RTL and on the top's
third layout (routed database, netlist and SPEF of the last sign-off run).
The workload's own lines::

    map loaded: 4607 beats in 8705 cycles
    window 9051 cycles, 64 queries completed
    FIGURE search_cycles 283
    LATENCY0: smallest 18 largest 50
    LATENCY1: smallest 18 largest 49
    LATENCY2: smallest 18 largest 49
    LATENCY3: smallest 18 largest 49
    FIGURE latency_slice0 18
    FIGURE latency_slice1 18
    FIGURE latency_slice2 18
    FIGURE latency_slice3 18
    FIGURE latency_spread 0
    cycles 18882, 64 queries loaded, 64 results, 4863 fill beats
    BENCH PASS

The sign-off command's summary::

    PASS  bench        16 of 16 items passed, 132 s
    PASS  power        4 of 4 items passed, 390 s
    figures: bench_search_cycles=283 bench_latency_slice0=18 bench_latency_slice1=18
             bench_latency_slice2=18 bench_latency_slice3=18 bench_latency_spread=0
             bench_search_cycles_partial=277 power_mw=265.82

Figures
=======

The latency and throughput figures are compared with their goals below.

========================= ======== ===========
Figure                    Value    Goal
========================= ======== ===========
``latency_slice0``        18       at most 19
``latency_slice1``        18       at most 19
``latency_slice2``        18       at most 19
``latency_slice3``        18       at most 19
``latency_spread``        0        0
``search_cycles``         283      at most 288
========================= ======== ===========

Every slice measures 18 cycles, as the specification's request path
gives, one under the limit. The largest latencies (49 and 50 cycles) come
from requests that waited behind others at a busy slice, and stay under
the bench's bound of 64.

The power check gave the figures below, at TT in ``func`` with the top's
extracted parasitics, over the whole run of 20,977.7 ns (18,882 cycles).

============================ ============
Power figure                 Value (mW)
============================ ============
Total                        265.82
Macros, slices included      249.21
Internal                     35.44
Switching                    5.35
Leakage                      1.38
============================ ============

Each of the four slices counts with the 53.11 mW of the slice's own
workload run, 212.4 mW of the macro figure. The SRAM views are typical
only and the activity comes from a run without cell delays, so the power
figures are estimates without glitch power.

Fifth layouts
=============

The whole sign-off runs of the fifth layouts (``runs/fm_slice_signoff7.txt``
on commit ``8cf4af0`` and ``runs/flamenco_fm_signoff6.txt`` on commit
``b0a5c74``, run folders ``build/signoff/fm_slice`` and
``build/signoff/flamenco_fm``) ran the same workload. Their reports give
the same bench figures: ``bench_latency_slice0`` to
``bench_latency_slice3`` of 18 cycles each, ``bench_latency_spread`` 0 and
``bench_search_cycles`` 283. The power that follows from that activity on
each level's fifth layout, at TT in ``func`` over the whole run of
20,977.7 ns:

============================ ============== ==============
Power figure (mW)            ``fm_slice``   ``flamenco_fm``
============================ ============== ==============
Total                        53.53          267.48
Macros (SRAMs; at the top,   44.17          250.86
the slices too)
Internal                     27.38          35.45
Switching                    3.91           5.34
Leakage                      1.24           1.37
============================ ============== ==============

At the top each slice counts with the slice run's 53.53 mW, 214.1 mW of
the macro figure. The same run's static IR analysis draws this power
(integration notes, section Power).

Open points
===========

The map load takes 8,705 of the run's 18,882 cycles, so the power figure
averages loading and searching. The configuration sets no power window,
so no figure for the search alone was produced.
