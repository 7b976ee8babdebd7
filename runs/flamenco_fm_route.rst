.. ==========================================================================
.. flamenco_fm_route.rst : top level from placement towards GDS
.. ==========================================================================

=========================================
Run record: flamenco_fm tree and routing
=========================================

The top was taken from a new synthesis (48,203 cells) through floorplan,
placement, scan stitching, clock tree, repair and global routing, and into
detailed routing, with ``make build/flamenco_fm/5_route.odb`` at 8
threads. It is implemented against the slice's views with the built tree
(``build/fm_slice/cts_views``), written from the slice's clock-tree stage
with propagated clocks, so that the top could start before the slice was
routed. Their abstract blocks M1 to M6 over the whole slice, as the routed
abstract does.

.. image:: flamenco_fm_cts.png

Stitching and tree
==================

The eight chains hold between 2,631 and 3,299 flip-flops, slices included.
Chain 0 starts with the 361 ``ring_clk`` flip-flops and passes one
``DLLx1`` lockup latch into its ``clk`` segment.

The top's registers have a mean latency of 442.8 ps at SS. The slices'
clock pins were to lead that by the slice's own mean latency (285.6 ps
in the views), which needs an arrival of 157 ps at each slice pin. The
earliest tree nets reach the slice pins at 221 to 283 ps, because the root
buffer stands at the centre of the top's registers and the pins are up to
150 um from it, so the slices' registers are clocked 60 to 125 ps after
the top's. Repair after the tree then inserted 7,416 hold buffers and
left setup at -0.8 ps and hold at +14.8 ps. The late slice clocks make
hold on every path from a top register into a slice 60 to 125 ps harder,
which is likely the larger share of those buffers; they were not counted
by path. A trunk that feeds the slice pins ahead of the root buffer is the
planned cure.

Routing
=======

Global routing had no overflow (11.2% of the resources used). Setup read
-33.0 ps on the global routes and +6.6 ps after repair, hold +10.2 ps.

Detailed routing left 19,792 violations after its first pass (45
minutes), most of them end-of-line keep-out and spacing on M2 and M3, and
2,498 after its second (60 minutes). It was stopped in its third pass, at
2,100 violations with 30% done, because the session ended. The slice's
route went the same way (11,326, 1,786, 1,276, then 7 and 0), so the top
will likely converge, but it has no routed database, GDS or whole sign-off
run yet. The next run starts from synthesis in any case, since the
stitching, the SDC and the RTL's checks changed after this one.

Early sign-off on the global routes
===================================

``signoff run signoff/flamenco_fm.toml --early
build/flamenco_fm/5_1_grt.odb`` passed lock, placement (taps), exceptions
and sdc, and failed one item of constrained::

    FAIL  constrained  18 of 19 items passed
          fail crossings/func: clk to ring_clk: no bound on the paths to
          u_ring.stage_data[60]_reg/SI

The functional SDC cuts the path from ``scan_in[0]`` to the ring
registers with a false path, and a crossing needs a ``set_max_delay``
bound instead.

The SDC now bounds that path with ``set_max_delay`` like the other
crossings. The same early run on the same database with the new SDC
passed all five of its checks (``build/flamenco_fm/early_grt2``). The
top's layout predates the change, so its next run starts again from
global placement, whose stamp holds the SDC.

Flat timing on a stand-in
=========================

``make flat-timing`` has not run on the routed top, which does not exist
yet. The script was tried on a stand-in: the slice from its sign-off run
and the top's global-routed database with its built tree, four copies of
the slice linked by their SPEF. Inside the slice, setup at SS came out
at -71.3 ps, the figure of the slice's own sign-off run. The stand-in's
figures are given below (slack in ps) and are no result for the top.

====== ====== ========== ========== =========================
Mode   Corner Setup WNS  Hold WNS   Worst class
====== ====== ========== ========== =========================
func   SS     -236.3     +11.2      setup at the top
func   FF     +52.1      -27.1      hold into a slice
shift  SS     +569.7     +11.8      -
shift  FF     +803.8     -10.6      hold into a slice
====== ====== ========== ========== =========================

The hold misses run from top registers into scan inputs inside a slice,
whose clock arrives about 227 ps after the top's at FF. The five negative
cases of ``make flat-timing-bad`` each failed with their expected message.
