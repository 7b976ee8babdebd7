.. ==========================================================================
.. flamenco_fm_eco.rst : the top's repair stage on the routed database
.. ==========================================================================

==============================================
Run record: threshold swaps on the routed top
==============================================

The build from an empty folder (``runs/clean_run.rst``) missed hold at
FF by 4.0 ps at the top, on 27 write data pins of one engine memory,
``u_engine1.g_tree[1].u_leaf.u_ram``, whose clock branch ends 27.9 ps
late. Every other sign-off check passed. The top's repair stage then only
reported, since a repair that needs routing routes every signal net of
the top again, about three hours.

Cause and fix
=============

Each failing path is one scan flop (``tw_data[...]_reg``, LVT), one RVT
inverter and the memory pin; the memory asks for 50 ps of hold. A cell on
such a path that is swapped for its twin of the next higher threshold
voltage (SLVT to LVT, LVT to RVT) is slower and keeps its footprint and
pins, so no wire changes. ``flow/common/eco_swap.tcl`` is now the top's
repair stage (``ECO_SCRIPT_flamenco_fm`` in ``flow/flamenco_fm/flamenco_fm.mk``):

* It extracts the routed database and times both corners with the scan
  enable released, as the other repair stages do.
* Each round gives every endpoint under the hold margin (10 ps) one swap,
  the first cell along its path that has a slower twin. A swap is undone
  if setup through the cell falls under its 10 ps margin, the hold at its
  own inputs under 10 ps, or the slew at its loads over 300 ps, unless
  the figure was already past its margin and does not get worse.
* The swaps are made again with ``swapMaster`` on a fresh copy of the
  input database, which is the stage's result, and listed in
  ``reports/5_3_eco_swaps.txt``.

The last point came from the first run of the stage by ``make signoff``
(commit ``4a59564``, record ``runs/flamenco_fm_signoff8.txt``). That stage
wrote the database of the session that had extracted it. Slack passed
(hold +3.0 ps at FF), but the run failed routing, DRC and LVS: 18 wires,
vias or pins missing from the GDS, and spacing and minimum-area misses on
M2 to M5. The sign-off command's note named the cause: ``extract_parasitics``
drops the wires' patches. Commit ``aa03a09`` writes the fresh copy
instead. On the same routed database, the DEF of its result differs from
the input's DEF in the 43 swapped masters alone. The first sign-off run of
the fifth top layout, whose report-only stage had also written its
database after extraction, failed with the same signature (18 wires
missing from the GDS, minimum-area misses on M2;
``runs/flamenco_fm_signoff5.txt``), where the route5 record had left the
cause as likely; the command's note now names the mechanism.

Result
======

The stage's log (``build/flamenco_fm/logs/5_3_eco.log``, 3 minutes at 8
threads) on the routed top of the build from an empty folder:

============================ ================ ================
Figure (flow's extraction)   Before           After
============================ ================ ================
Setup WNS, SS                +41.87 ps        +41.87 ps
Hold WNS, FF                 -3.95 ps         +3.04 ps
Endpoints under 0 ps         27               0
Endpoints under 10 ps        44               29
Cells swapped                -                43
============================ ================ ================

Round 1 made 43 swaps: 41 scan flops ``SDFHx1`` LVT to RVT (29 of them
``tw_data`` registers that feed the memory), ``u_engine1.parity_reg``
(``SDFHx2``, SLVT to LVT) and the input buffer ``input8077`` (LVT to RVT).
Round 2 found no further cell: the flops are RVT and the inverters were
RVT already, so the 29 endpoints left under 10 ps keep 3.0 to 10 ps. The
stage converges, since each round either swaps or ends it.

The sign-off run of the same make call is recorded in ``runs/release.rst``.
