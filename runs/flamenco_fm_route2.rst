.. ==========================================================================
.. flamenco_fm_route2.rst : second top layout, from synthesis to routing
.. ==========================================================================

=========================================
Run record: flamenco_fm second layout
=========================================

The top was built again from synthesis (48,223 cells) at commit
``9fbf3bf`` with ``make grt-flamenco_fm`` and then ``make
final-flamenco_fm`` at 8 threads, against the views that the slice's
clock-tree stage of the same commit wrote (``build/fm_slice/cts_views``).

.. image:: flamenco_fm_cts2.png

Clock tree
==========

In the first layout the ``clk`` port on the south edge fed the two root
buffers at the centre by one unbuffered wire of about 180 um, which
arrived at 207 to 219 ps, and the slices' clock pins could not be reached
earlier than 221 to 283 ps against a target of 157 ps. A trial of the new
tree script on that placement showed that a repeated trunk is no faster
than the wire at SS (45 to 50 ps per 40 um stage), so the top's register
tree now hangs three buffers behind the trunk's end, while the slices'
branches start from the trunk.

============================== ============ ============
Figure (SS)                    First layout This layout
============================== ============ ============
Register mean latency (ps)     442.8        563.9
Slice pin target (ps)          157.2        254.5
Slice pin arrivals (ps)        221 to 283   206.5 to 306.9
Top SRAM pin arrivals (ps)     -            521.0 to 570.0
Hold buffers after the tree    7,416        7,655
============================== ============ ============

The SRAM targets are 533.9 ps. Three of the four slice pins are within
48 ps of their target and one is 52 ps late. The hold buffers did not
drop with the slices' clocks, so they do not come from the slice
interface. They were not counted by path; the slice's own repair shows
the same pattern on its scan inputs.

Scan and routing
================

The eight chains hold between 2,662 and 3,304 flip-flops, slices included,
and chain 0 passes one lockup latch. Repair after the tree left setup at
+12.4 ps and hold at +10.0 ps. Global routing had no overflow (10.95% of
the resources used). Setup read -59.8 ps on the global routes and +1.3 ps
after repair, with hold at +14.3 ps; 58,588 cells were placed.
