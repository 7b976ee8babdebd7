.. ==========================================================================
.. flamenco_fm_eco_drive.rst : faster drivers of the slice inputs on the top
.. ==========================================================================

=================================================
Run record: faster drivers of the slice inputs
=================================================

After the boundary repair (run E, ``runs/flamenco_fm_eco_route.rst``),
``make handoff-check`` failed one comparison: the top timed with the slice
models gave ``func`` setup +44.8 ps at SS and flat timing +19.6 ps, 25.2
ps apart where the integration notes allow 20 ps. This record gives the
cause, the stage added for it (``5_6_eco_drive``) and its result.

Cause
=====

The figures below come from hand-run ``sta`` sessions on run E's build:
``flow/flat/flat_timing.tcl`` up to its timing section, on the sign-off
netlists and extractions of both levels in ``func`` at SS, followed by a
list of every endpoint under 60 ps whose worst path is not inside one
slice, and ``report_checks -fields {slew cap}`` through each slice scan
input.

Only two endpoints across a slice boundary kept under 60 ps: the scan
flop behind ``u_slice0/scan_in[0]`` (+19.6 ps) and the one behind
``u_slice1/scan_in[0]`` (+44.3 ps); every other endpoint under 60 ps was
at the top (+44.8 ps and up). The worst path::

       Cap   Slew  Delay   Time   Description
                   550.0 1103.6 ^ input external delay
       2.4   19.2    5.5 1109.0 ^ scan_in[0] (in)
      14.8   18.6   31.3 1140.4 ^ wire1975/Y (BUFx16f_ASAP7_75t_R)
      24.0  161.8   87.6 1228.0 ^ place7795/Y (BUFx2_ASAP7_75t_L)
       4.8  126.7  255.6 1483.6 ^ u_slice0/hold12459/Y (HB4xp67_ASAP7_75t_R)
                           19.6   slack (MET)

``place7795``, a ``BUFx2`` at LVT, drives 24.0 fF, of which the slice's
own net from its pin to the hold cell is 2.7 fF and 782 ohm (slice
extraction at SS). The edge reaches the hold cell with 219.7 ps of slew,
and the hold cell takes 201.2 ps of its own (255.6 ps with the wire). The
slice's model checks that input as a scalar at an ideal input slew, so
the top's timing sees neither the slow edge's cost in the hold cell nor
any limit short of the 320 ps that the boundary repair stage buffers at
300 ps. ``u_slice2/scan_in[0]``, which that stage buffered with a
``BUFx8``, has 34.5 ps at its pin and keeps +94.6 ps on the same kind of
path.

In the same session, ``replace_cell place7795 BUFx2_ASAP7_75t_SL`` gave
+36.3 ps on that endpoint (the falling edge is then the worst: 105.9 ps
at the driver, 261.5 ps through the hold cell), and hold through the pin
at FF went from +169.5 to +164.3 ps. With ``wire1975`` at SLVT as well
the setup slack was +49.1 ps.

Fix
===

A stage after the second pass of threshold swaps,
``flow/common/eco_drive.tcl`` (``5_6_eco_drive``, in the default flow
between ``5_5_eco_swap`` and the final stage): every slice input whose
slew at SS exceeds ``eco_drive_slew_ps`` (150 ps, about half the kit's
limit; ``flow/flamenco_fm/settings.tcl``, section Drive of the block
inputs) has its driver swapped for its twin of the next lower threshold
voltage (RVT to LVT, LVT to SLVT). The twins share the footprint and the
pins, so no wire changes and nothing is routed. A swap stands only where
hold at the cell's inputs, setup through its pins and slew at its loads
keep the routed repair's margins (10 ps, 10 ps, 300 ps), as in
``eco_swap.tcl``; the swaps are made again on a fresh copy of the input
database, which the session has not extracted. Inputs driven by a slice,
by a port or by a cell already swapped are left and listed.

The stage's settings section lies after those of the earlier stages, and
the stages before it keep their stamps: ``make final-flamenco_fm`` on run
E's build reran only ``5_6_eco_drive`` and the final stage.

Run
===

On run E's build, at commit ``55ce05c`` (``make final-flamenco_fm``, log
``build/flamenco_fm/logs/5_6_eco_drive.log``, list of swaps in
``build/flamenco_fm/reports/5_6_eco_drive/drive_swaps.txt``): 37 slice
inputs over 150 ps at SS, 35 drivers swapped (29 from RVT to LVT, 6
``BUFx2`` from LVT to SLVT), 2 inputs left because their driver had been
swapped for another slice's pin (``scan_mode`` of ``u_slice2`` and
``u_slice3``). No swap was refused for a margin. The slowest input was
``u_slice0/ld_query``, 236.6 to 195.6 ps; ``u_slice0/scan_in[0]`` went
from 217.0 to 199.9 ps at the pin. The top's own timing with the slice
models was unchanged: setup +44.76 ps, hold +3.11 ps.

Flat timing on the flow's final extraction (``make flat-timing
FLAT_SOURCE=flow FLAT_OUT=build/flat_drive``), before on run E and after
this stage:

============================== =============== ===============
Flat timing, flow extraction   Run E           After the stage
============================== =============== ===============
``func`` setup SS, worst       +9.5 (inside)   +9.5 (inside)
``func`` setup SS, crossing    +19.6           +36.3
``func`` setup SS, top         +44.8           +44.8
``func`` setup FF, worst       +222.1          +227.1
``func`` hold FF, worst        +3.1            +3.1
``func`` hold FF, crossing     +9.7            +9.7
============================== =============== ===============

Result in release 1.1
=====================

The release run of 1.1 (``runs/release_1_1.rst``, ``make -k signoff`` on
a clean checkout of commit ``5e64f06``) took this stage's result, made
at ``55ce05c`` with the same inputs:

==================================== =================== ===================
Figure                               Run E               Release 1.1
==================================== =================== ===================
Sign-off, top                        SIGNOFF PASS (29)   SIGNOFF PASS (29)
Setup, ``func`` SS / hold FF         +44.8 / +3.1 ps     +44.8 / +3.1 ps
(sign-off)
Worst data slew (sign-off)           253.2 ps (FF)       253.2 ps (FF)
Flat timing, crossing setup SS       +19.6 ps            +36.3 ps
(sign-off extractions)
Flat timing, worst setup / hold      +9.5 / +3.1 ps      +9.5 / +3.1 ps
Hand-off ``func`` setup comparison   25.2 ps apart, FAIL 8.5 ps apart, PASS
(20 allowed)
``make handoff-check``               FAIL (1 comparison) HANDOFF CHECK PASS
SLVT cells at the top                3,929 (6.7%)        3,935 (6.7%)
Power at the workload (estimate)     267.47 mW           267.47 mW
==================================== =================== ===================

What the stage leaves: the model still checks the slice inputs at an
ideal slew, and across the slice boundaries alone the top reads +121.4
ps with the models where flat timing gives +36.3 ps. The comparison
passes because it takes the worst slack over the top and the
boundaries, which is a path at the top with the models. The 150 ps
figure was set by reasoning from this one layout, not derived; at or
below it the cost of the edge was not measured pin by pin. A model with
input checks indexed by slew, or a buffer at each slice input that feeds
a hold cell, would close the gap at its cause; neither was tried.
