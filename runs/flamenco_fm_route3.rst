.. ==========================================================================
.. flamenco_fm_route3.rst : third top layout and sign-off run
.. ==========================================================================

=========================================
Run record: flamenco_fm third layout
=========================================

The top was built again from synthesis (50,367 cells) with ``make
final-flamenco_fm`` at 8 threads from the files of commit ``cb960b2``,
against the clock-tree views of the slice's third layout
(``build/fm_slice/cts_views``), and judged whole by ``signoff run
signoff/flamenco_fm.toml --record`` on a clean checkout of commit
``2935986``. It took in the frozen RTL (packed query counters and queue
entries) and three floorplan and grid changes: the engine SRAMs stand
apart in their stacks (an abutting pair gave the first layout's one M4
spacing marker), the strips between a slice and the core's west or east
edge keep no rows and are closed on M6 (the grid generator stopped on
them, PDN-0179, once the slice abstract reached the die edge), and the M8
and M9 mesh has 2 um straps at a 12.5 um pitch for each rail instead of
1.6 um at 25 um.

The slice's clock-tree views and its routed views agree: the same LEF, and
a mean clock latency of 308.6 and 306.1 ps at SS.

.. image:: flamenco_fm_route3.png

Tree and routing
================

The trunk from the ``clk`` port has 7 buffers over 160.6 um. The
registers' mean latency is 548.3 ps at SS. Three slice clock pins arrive
within 9 ps of their target of 239.7 ps, and ``u_slice3``'s at 301.0 ps,
61 ps late; the ten SRAM pins arrive between 482.1 and 566.4 ps against
518.3 ps. Repair after the tree inserted 7,463 hold buffers and left setup
at +20.1 ps and hold at +14.6 ps.

Global routing had no overflow (11.26% of the resources). Setup read
-44.6 ps on the global routes and +10.3 ps after repair, hold +10.1 ps.
Detailed routing reached zero violations in seven passes (19,947, 2,397,
1,440, 21, 8, 8 and 0) in 2 h 32 min, against 64 passes, 3 h 35 min and
one marker left in the first layout.

Timing at the end of routing
============================

The flow's report on the extracted parasitics at SS and FF
(``6_final_func.rpt``, ``6_final_shift.rpt``):

============================ ============ ============
Figure                       Earlier      This layout
============================ ============ ============
Setup WNS, func (ps)         +29.8        +7.6
Hold WNS, func and shift     -8.0         +3.3
Detailed-route markers       1            0
Standard cells               58,588       60,173
SLVT share                   4.7%         6.5%
============================ ============ ============

Flat timing
===========

``make flat-timing`` on the two sign-off runs' netlists and extractions
(``runs/flat_timing_signoff.txt``) read setup -42.1 ps at SS in ``func``
on 44 endpoints, all inside the slices (the slice's own lane 14 misses,
once in each copy), +61.4 ps across the slice boundaries and +23.6 ps at
the top; hold +3.1 ps at FF, the worst across a slice boundary. Shift
mode passes at both corners. The sign-off command writes one set of RC
values for its corners, so the SS and FF extractions are the same file.

Own checks
==========

The layout check (``check_floorplan.py`` on the final database, the command
that ``make check-layout-flamenco_fm`` runs) passed: outline 427.680 x
320.760 um at 4:3, widest plain channel 5.832 um, keep-out clear of cells
and of M1 to M5 shapes, SLVT 6.5%, 8 chains complete with 10,771 top scan
flops and one lockup latch. The scan shift simulation of the final
netlists (the command of ``make scan-sim-flamenco_fm``) shifted every one
of the eight chains through, 6,986 cycles.

Sign-off
========

``runs/flamenco_fm_signoff3.txt`` holds the verdict lines and failing
items of the whole run (45 minutes)::

    SIGNOFF FAIL flamenco_fm (not signed off): 22 passed; failed: macros,
    routing, slack; open: rtl, ir, electrical, levels

Setup slack is +25.8 ps and hold +1.1 ps over all corners and modes. DRC
passes on the 284 of the die's 1,419 windows that the command samples;
LVS, crossings, clocks, gate-level runs, coverage, mutants, power and
equivalence (apart from the slice scan_in pins, pending as before) pass. Slack (setup and hold at every corner), routing
and the slice views now pass, so their pending rows, written for the
earlier layout, were reported as rows with nothing under them and have
been removed. IR drop fell to 2.9% on VDD and 3.2% on VSS (20.3 and
22.1 mV) against 2%, worst at the same points over ``u_slice1`` and
``u_slice3`` as before. Slew fails at 19 pins, worst 336.5 ps at SS at the
test enable of an engine clock gate, on the ``scan_mode`` net.

The RTL comparison fails on 5,627 of 10,660 registers (``error_broken``,
``error_type``, ``fill_tready`` and ``ld_addr`` among the first) and on 87
macro inputs. A run of ``--only rtl,equiv`` with the slice ``scan_in``
pins no longer held gave the same 5,627 registers, so the hold is not the
cause. The same RTL's synthesized netlist passed the comparison (7 of 7
items, in a run of ``--only rtl,equiv`` on a database read from
``1_synth.v``), and ``equiv`` finds the final netlist equal to the
synthesized one, so the difference lies in how the final netlist is
paired with the RTL; it is not explained yet.
