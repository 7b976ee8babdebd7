.. ==========================================================================
.. spec.rst : FLAMENCO-FM block specification
.. ==========================================================================

=================================
FLAMENCO-FM block specification
=================================

1. Design
=========

FLAMENCO-FM is the feature matcher of the vision processor. It searches
each 64-element FP16 query descriptor against a map of up to 1,024
descriptors with a forest of four randomized k-d trees, computes the
squared L2 distance of each candidate that the trees offer from exact
products of the elements, in FP32 within 0.75 of a unit in the last place
of the exact value, and returns the best two matches with a ratio test. The ports, packet formats
and registers are given in the interface document.

The block has two levels. The top level ``flamenco_fm`` holds two
traversal engines, the crossbar, the merge, the load path and the register
ring. The hardened partition ``fm_slice`` holds a quarter of the map and
the distance datapath, and is placed four times (``u_slice0`` to
``u_slice3``). Descriptor ``idx[9:0]`` lives in slice ``idx[1:0]`` at local
index ``idx[9:2]``.

2. Units
========

The units are listed below, one module or small group of modules each.

================================ ======= =============================================
Module                           Level   Function
================================ ======= =============================================
``fm_load``                      top     Decodes fill beats, writes map, trees and
                                         queries, assigns query slots
``fm_engine``                    top     Traversal engine, one per pair of trees
``fm_pqueue``                    top     16-entry priority queue of an engine
``fm_xbar``                      top     Requests from two engines to four slices,
                                         returns from four slices to the merge
``fm_merge``                     top     Best two per slot, ratio test, result stream,
                                         latency monitor
``fm_ring``                      top     Ring node in the ``ring_clk`` domain
``fm_regs``                      top     Configuration and status registers
``fm_slice``                     slice   Slice top
``fm_slice_seq``                 slice   Request FIFO, four-beat read sequence,
                                         write insertion, credits
``fm_bank_read``                 slice   Four banks of two 256x128 SRAMs, 4:1 bank mux
``fm_lane``                      slice   One FP16 lane: difference, square, alignment
``fm_dist_tree``                 slice   Adder tree, beat accumulation, FP32 rounding
``fm_sram_*``                    both    SRAM wrappers
``fm_clock_gate``                both    Clock gate wrapper
``fm_sync``, ``fm_reset_sync``   both    Synchronizer wrappers
================================ ======= =============================================

3. Distance arithmetic
======================

The distance of a query ``q`` and a descriptor ``d`` is computed as below.
The reference model follows these steps bit for bit. The squares of the
element differences are built from exact products of the FP16
significands, and the few truncations that remain (sections 3.3, 3.5 and
3.7) keep every distance within 0.75 of a unit in the last place of the
exact squared L2 distance (section 3.9).

3.1 Element decode
------------------

An FP16 element with sign ``s``, exponent field ``e`` and fraction ``f``
is read as the 11-bit significand ``S = {e != 0, f}`` at the exponent
``E = max(e, 1)``, with value ``S * 2^(E-25)``. The exponent field 31 is
read by the same rule (Inf and NaN are not special). The coarse
difference uses the 14-bit magnitude ``m = 8 * S``, whose value is
``m * 2^(E-28)``.

3.2 Coarse difference
---------------------

For each element pair, ``Emax = max(Eq, Ed)``. The magnitude with the
smaller exponent is shifted right by ``Emax - Emin`` with truncation (a
shift of 14 or more gives 0). The signed values are then subtracted, and
the lane keeps the 15-bit magnitude ``D = |vq - vd|``. ``D`` is exact when
the two exponents differ by three or less, and otherwise lies within one
unit of ``2^(Emax-28)`` of the exact difference. It only places the lane's
top exponent (section 3.4).

3.3 Square
----------

Let ``L`` be the significand of the element at ``Emax`` and ``S`` that of
the other element (the query's is ``L`` when the exponents are equal), let
``g = Emax - Emin`` be the exponent gap, and let ``c`` be ``+1`` when the
signs differ and ``-1`` when they are equal. The lane square is the 36-bit
integer

``P = L*L * 2^12 + c * floor(L*S * 2^(13-g)) + floor(S*S * 2^(12-2g))``

with value ``P * 2^(2*Emax-62)``. A negative power of two is a right shift
with truncation. ``P`` is the exact square of the element difference when
``g`` is 6 or less. For a larger gap it lies within one unit of the exact
square when the signs are equal, where the square is at least ``2^31``
units, and less than two units below it when the signs differ, where the
square is at least ``2^32`` units. Either way the error is below ``2^-31``
of the lane's square.

3.4 Top exponent
----------------

The lane's top exponent is ``T = 2*Emax + 2*k``, where ``k`` is the
position of the leading one of ``D``. A lane with ``D = 0`` has ``P = 0``
and ``T = 2``. A nonzero ``D`` is at least 4, so ``T`` is otherwise between
8 and 90. Because ``D`` lies
within one unit of the exact difference, ``P`` is below ``2^(2k+8)`` and at
least ``2^(2k+5)``.

3.5 Alignment to the beat exponent
----------------------------------

A beat is 16 elements (256 bits). Its exponent ``Eb`` is the largest ``T``
of its 16 lanes. Each lane gives ``A = (P << 26) >> (Eb - 2*Emax)`` with
truncation (a shift of 62 or more gives 0). ``A`` fits in 34 bits, and the
lane that sets ``Eb`` has ``A`` of at least ``2^31``. The value of ``A`` is
``A * 2^(Eb-88)``.

Taking the exponent from the leading one of the difference, not from the
inputs, keeps the precision when a query and a descriptor nearly cancel,
which is the usual case for a near neighbour.

3.6 Adder tree
--------------

``S = sum of the 16 A`` is exact in 38 bits, at exponent ``Eb``.

3.7 Beat accumulation
---------------------

Beats 0 to 3 are accumulated in order into a 40-bit ``acc`` at exponent
``Ea``, with value ``acc * 2^(Ea-88)``. Beat 0 sets ``acc = S`` and ``Ea = Eb``. For each later beat:

* if ``Eb > Ea``: ``acc = (acc >> (Eb - Ea)) + S`` and ``Ea = Eb``;
* otherwise: ``acc = acc + (S >> (Ea - Eb))``.

Shifts truncate, and a shift of 40 or more gives 0.

3.8 FP32 rounding
-----------------

If ``acc`` is 0 the distance is +0.0 (``0x00000000``). Otherwise let ``p``
be the position of the leading one of ``acc``, which lies between 31 and 39
because the lane that sets a beat exponent has ``A`` of at least ``2^31``.
The FP32 exponent field is ``p + Ea + 39``, between 79 and 168. ``acc`` is
shifted right by ``p - 23`` and rounded to nearest, ties to even, on the
bits shifted out. A carry out of the rounding raises the exponent by one and
clears the fraction. The sign is 0.

3.9 Accuracy
------------

The truncations lose less than the following shares of the exact squared
distance ``X``:

* the lane squares of section 3.3, less than ``2^-31`` of each lane's
  square, so less than ``2^-31 * X`` in all;
* the alignment, less than one unit of ``2^(Eb-88)`` in each of the 16
  lanes, against a beat sum of at least ``2^31`` such units, so less than
  ``2^-27`` of each beat and ``2^-27 * X`` in all;
* the accumulation, less than one unit of ``2^(Ea-88)`` at each of the
  three later beats, against an accumulator of at least ``2^31`` units, so
  less than ``3 * 2^-31 * X``.

The value before rounding is therefore within ``1.25 * 2^-27 * X`` of
``X``, which is less than a quarter of a unit in the last place of an FP32
number in the binade of ``X``. With the rounding to nearest, every
distance lies within 0.75 of a unit in the last place of the exact squared
L2 distance of the two FP16 vectors, read as in section 3.1. Where no
truncation removes a nonzero bit, the distance is ``X`` rounded to FP32
exactly. Elsewhere it can differ from ``X`` rounded to FP32 by one unit in
the last place (in about 0.4% of random vectors), so a testbench compares
against the reference model.

4. Search order
===============

Each engine searches its two trees for one query at a time. The search is
defined as a sequence of engine cycles. A stall (a full leaf FIFO) holds
every part of the engine, so engine cycles count only cycles in which the
engine advances. The reference model steps
the same sequence.

4.1 State
---------

* Two descent slots. Slot 0 starts at node 0 of the engine's first tree
  (tree 0 or 2), slot 1 at node 0 of its second tree (tree 1 or 3). Each
  holds a tree, a child reference and a key, and the start key is +0.0.
* The priority queue, 16 entries of (key, tree, reference), empty at the
  start of each query.
* The candidate count ``c``, from 0, and the engine's limit ``L``.

4.2 Engine cycle ``n``
----------------------

Slot ``s = n mod 2`` acts in engine cycle ``n`` (n counts from 0 at the
query start).

* **Node.** The slot reads node ``ref`` of its tree. With ``x`` the query
  element ``dim``, the near child is the left one if ``x < threshold``
  (FP16 compare, -0 equal to +0), else the right one. The slot moves to the
  near child and keeps its key. The far child enters the queue with key
  ``fp16_add(key, fp16_mul(t, t))``, ``t = fp16_sub(x, threshold)``, all
  rounded to nearest even in FP16 (overflow gives +Inf), as the push of
  engine cycle ``n + 6``. A NaN result is ``0x7E00``, and a compare with a
  NaN is false, so a NaN element or threshold takes the right child.
* **Leaf.** The slot reads leaf ``ref`` of its tree and takes its first
  ``min(count, L - c)`` indices in order as candidates. ``c`` grows by that
  number. The slot becomes idle.
* **Idle.** If the queue holds an entry at the start of cycle ``n``, the
  slot pops the smallest one and takes its tree, reference and key. It
  acts on them in cycle ``n + 2``.

The queue does at most one push and one pop in each engine cycle. A pop
sees the entries present at the start of the cycle, never the push of the
same cycle. Keys compare as unsigned 15-bit magnitudes (keys are never
negative). Among equal keys the earlier push pops first. The pop of a
cycle is taken first, so a push into a queue that still holds 16 entries
after it drops the largest entry of the 17, and among equal largest keys
the latest push.

4.3 End of a search
-------------------

The search ends after the first engine cycle in which ``c`` reaches
``L``, or at the end of a cycle in which both slots are idle, the queue is
empty and no push is pending, or after engine cycle 4,095. ``ERRORS[2]``
is set only when no other rule has ended the search by the end of engine
cycle 4,095. Steps that would follow in the pipeline are cancelled. An
engine with ``L = 0`` does no engine cycle. A descriptor reached in both
trees counts twice towards ``L``.

4.4 Candidate issue
-------------------

A leaf step writes its candidates into a leaf FIFO of two rows, and one
index a cycle moves from there into a candidate buffer for its slice
(``idx[1:0]``). Each buffer holds 16 candidates, so a leaf whose six
indices all fall in one slice always fits. The output stage takes each
cycle one candidate from a buffer whose slice has a credit, so one busy
slice never blocks the others. Issue never changes which candidates are
taken, only when. The queue model gives 283 for ``search_cycles`` with
these depths on a full map (``model/perf.py``).

5. Pipeline and latency
=======================

5.1 Request path
----------------

The budget below runs from the cycle in which a request leaves the
engine's output register (cycle 0) to the cycle in which its distance is
registered at the merge input. Every slice has the same stages, so the
contention-free latency is 18 cycles for all four slices against the
limit of 19.

====================================================== ====================
Stage                                                  Register at end of
====================================================== ====================
Crossbar arbitration                                   1
Channel register beside the slice (top)                2
Slice input register                                   3
SRAM address, beat 0                                   4
Beat register after the bank mux, beats 0 to 3         5, 6, 7, 8
Lane products and coarse difference, beat 3           9
Lane square in carry-save form                         10
Square sum, beat exponent                              11
Adder tree, two stages                                 13
Beat accumulation                                      14
FP32 rounding, slice output register                   15
Channel register beside the slice (top)                16
Return arbitration                                     17
Merge input register                                   18
====================================================== ====================

Each request carries the 8-bit value of a free-running ``clk`` cycle
counter taken when it leaves the engine output register. The merge
subtracts it from the same counter when the return is registered at its
input, and keeps the smallest and largest difference of each slice.

The credits bound the request-to-merge time to 67 cycles, so the 8-bit
difference never wraps. On top of the 18 cycles above, a request waits at
most one cycle at the crossbar, 45 at its slice and three at the return
arbitration. At the slice it waits for the rest of the request in progress
(3 cycles), the seven requests that the credits allow ahead of it (28), and
the query writes that arrive meanwhile (14, one per query beat, and a
query beat takes at least four cycles).

5.2 Slice ports
---------------

``fm_slice`` has the ports below, all synchronous to ``clk``. Inputs are
registered at the slice edge, and outputs leave from registers.

======================= ===== ======= =============================================
Port                    Dir   Width   Function
======================= ===== ======= =============================================
``clk``                 in    1       Core clock
``rst_n``               in    1       Registered core reset from the top, active
                                      low, synchronous
``scan_en``             in    1       Scan shift enable
``scan_mode``           in    1       Scan mode
``scan_in``             in    2       Slice scan chain inputs
``scan_out``            out   2       Slice scan chain outputs
``ld_valid``            in    1       Write request
``ld_query``            in    1       1: query row, 0: map row
``ld_addr``             in    10      Map: ``{local index[7:0], beat[1:0]}``;
                                      query: ``{5'b0, slot[2:0], beat[1:0]}``
``ld_data``             in    256     Row data
``ld_credit``           out   1       One pulse for each write done in the SRAM
``req_valid``           in    1       Distance request
``req_index``           in    10      Global descriptor index
``req_slot``            in    3       Query slot
``req_engine``          in    1       Issuing engine
``req_stamp``           in    8       Issue stamp
``req_credit``          out   2       Pulse on bit ``e`` when a request of engine
                                      ``e`` leaves the request FIFO
``ret_valid``           out   1       Distance valid
``ret_distance``        out   32      FP32 distance
``ret_index``           out   10      Index of the request
``ret_slot``            out   3       Slot of the request
``ret_engine``          out   1       Engine of the request
``ret_stamp``           out   8       Stamp of the request
======================= ===== ======= =============================================

The load path may have two writes outstanding at a slice (two
``ld_credit`` credits). Each engine may have four requests outstanding at a
slice (four ``req_credit`` credits each). Returns are never refused. The
return fields (``ret_distance``, ``ret_index``, ``ret_slot``,
``ret_engine``, ``ret_stamp``) change only in a cycle in which
``ret_valid`` is high and hold the last return's values between returns.
After a reset they are undefined until the next return. After ``rst_n``
rises, the slice takes writes and requests from the second ``clk`` edge at
which it samples ``rst_n`` high, and drops one presented at the first.

A request starts its SRAM reads in the cycle after it reaches the slice
input register when the slice is idle, and otherwise four cycles after
the previous request started. A pending query write takes the next free
cycle of the query memory ahead of the next request. Map writes arrive
only while no query is in flight.

5.3 Query start
---------------

The load path writes each query beat into all four slices' query memories
and into both engines' query memories. A query's search starts in an
engine only after every slice has returned the ``ld_credit`` of all four
of its rows and the engine's own writes are done.

5.4 Throughput
--------------

A slice starts a distance every four cycles, so the four slices absorb one
candidate per cycle. A query takes 128 candidates, 64 from each engine, and
therefore holds the slices for at least 128 cycles. Each query also writes
four rows into every slice's query memory, and each write takes one cycle
of that memory, which gives 132 cycles per query. The figure
``search_cycles`` is defined per engine as two times the window divided by
the queries completed, so the lower bound is 264 cycles against the goal of
288. The remaining 24 cycles (9%) cover the uneven spread of candidates
over the slices. The factor of two keeps the figure on the plan's scale,
in which each engine searched 128 candidates of every second query. Both
engines now share each query, so the figure equals the cycles that one
engine spends on 128 candidates of its own. Each engine keeps a candidate buffer per slice and checks
credits before its output register, so that one busy slice never blocks
requests to the others. Between two searches an engine copies the next
query from its query memory into its query register, which takes about 18
cycles. Query writes from the load path go first in that memory and delay
only this copy, never a search.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed below. The two clocks are asynchronous.

============ ============ ======================= =========================================
Clock        Port         Period                  Domain
============ ============ ======================= =========================================
``clk``      ``clk``      1.111 ns, 10 ns (shift) Load path, engines, crossbar, merge,
                                                  registers, slices
``ring_clk`` ``ring_clk`` 10 ns                   Ring node
============ ============ ======================= =========================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks in
every mode. Timing is signed off at SS (0.63 V, 100 C) for setup and at FF
for hold, with 5% on-chip variation on cells and nets and 10% on the SRAM
macros, whose views are typical only. Every signal between the domains
goes through ``fm_sync`` or is held data qualified by a synchronized
handshake, and is bounded to 1.111 ns by ``set_max_delay``.

6.2 Resets
----------

Each reset input is synchronized to its own clock by a two-stage
synchronizer with no asynchronous clear, so assertion and release both
happen on a clock edge. Two registered stages follow, so the handshake
outputs fall four or five edges after the reset input, five when the
first sample is metastable. The first clears the
handshake outputs (``fill_tready``, ``res_tvalid``, ``ring_out_valid``),
and the second resets the logic behind them one cycle later. On release the
logic leaves reset first and the handshake outputs one cycle after it. No
output depends on a raw reset input between clock edges. The slices take a
registered copy of the core reset taken from the early stage and one
more register inside the slice, equal for all four, so the slices leave
reset with the top's logic. Every clock gate is open while its domain is in
reset, so gated registers are reset too.

The minimum lengths follow from the chain that each reset must clear. The
core reset passes two synchronizer stages and the early and core stages
(the slices' copy runs beside the core stage), four ``clk`` cycles in all,
and must then hold the logic for one cycle. The ring node must also see it
through its own two-stage synchronizer, which needs the core's reset state
for at least two ``ring_clk`` periods plus a settling margin. The
specified minimum is therefore 40 ``clk`` cycles and four ``ring_clk``
cycles, whichever is longer. The ring reset passes four ``ring_clk``
stages and must be seen by the core side of the register handshake, so its
minimum is eight cycles of each clock.

The ring node reaches the registers by a two-phase handshake. The ring
side toggles its request, and the core side sets its acknowledge equal to
the request when the access is done. Each toggle crosses through
``fm_sync``, and the address and data are held while the two differ.
While the core is in reset, or sees the ring in reset through its own
``fm_sync``, the acknowledge follows the request without performing the
access, so no access is left pending across a reset and none is performed
after one. A ring reset also returns the request toggle to 0. The ring
side sees a core reset through ``fm_sync`` and answers an access in
progress with ``not_ready``.

6.3 Modes
---------

The modes are listed below.

========= ============= =========== ======================================
Mode      ``scan_mode`` ``scan_en`` Purpose
========= ============= =========== ======================================
``func``  0             0           Normal operation
``shift`` 1             1           Scan shift at 100 MHz on both clocks
========= ============= =========== ======================================

With ``scan_mode`` high, the internal resets are held inactive and the
clock gates are open (their test enable), so every scan flip-flop shifts.

6.4 Clock trees
---------------

Each level's ``clk`` tree is built from BUFx12 buffers and estimated on M5,
whose resistance is about a third of the platform's default for clock
wires.

In the slice the tree is laid out from the floorplan. The ``clk`` port on
the south edge drives a trunk to the branch point, the centroid of the
slice's 3,103 register clock pins (at 96.8, 25.6 um). The five clock gates
(``u_tree_gate``, ``u_beat_gate``, ``u_ld_in_gate``, ``u_hold_gate``,
``u_acc_gate``) and one root buffer for the free-running registers stand at
that point, so each of the six groups gets its own tree from the middle of
its registers. The gates are sized to ICGx2 there, since each drives its
group's root buffer. The groups differ in size (1,610 registers behind
``u_tree_gate``, 43 behind ``u_acc_gate``) and so in depth. Each group's
mean latency is measured on the placed tree, and the early groups get delay
buffers ahead of their gate until the means meet within about one buffer.
The trunk has one repeater for each 60 um.

The tree builder would give the SRAMs a tree of their own, which clocks
them far from the registers, so their clock pins are taken off the net
before the tree is built. Each SRAM then gets a branch of its own, a chain
of buffers one every 50 um, the last 1 um off the macro edge that holds
the pin. The branch starts from the tree net, trunk included, whose
arrival plus the estimated chain comes nearest the registers' mean
latency less 30 ps. The 30 ps lead helps the SRAM read paths, and the
write paths pay it in hold buffers. After placement of the branches, a
branch more than 15 ps from its target is rebuilt with the estimate
corrected by what it missed, for at most three rounds.

At the top the tree builder builds the register tree, and the port drives
a trunk of repeaters, one every 50 um, to its root buffers' centre.

At the top, each slice's ``clk`` pin is fed the same way, with a lead equal
to the slice's own mean register latency, which its views record. The
slice's registers are then clocked with the top's. The slices' pins lie up
to about 260 um from the port, and no branch from the trunk reaches them
early enough on its own, so three buffers at the trunk's end delay the
top's register tree. Port budgets are measured from each level's mean
register arrival (section 8), so the budgets of a slice and of the top
meet at that common instant.

6.5 Clock tree targets
----------------------

The insertion delay and skew of each level are held to the limits below.
Both are measured at SS on the routed database and its extraction
(``make clock-tree``). The insertion delay is the mean arrival at the
register clock pins, and the skew is the spread between the earliest and
the latest. At the top, a slice counts as its pin's arrival plus the
slice's own mean latency, which its timing views record.

=============== =============== ======
Level           Insertion delay Skew
=============== =============== ======
``fm_slice``    370 ps          55 ps
``flamenco_fm`` 555 ps          55 ps
=============== =============== ======

The skew limit is 5% of the period, the bar that sign-off puts on the port
registers of each level. The insertion delay follows from the hold budget.
The shortest register-to-register path is a scan shift between
neighbouring flip-flops. At FF the clock-to-QN delay of an SDFHx1 is about
34 ps and its SI hold time about 7 ps, so after the 8 ps of hold
uncertainty about 19 ps remain for skew and on-chip variation. Two
flip-flops behind different clock gates share only the trunk, and 5% of
variation on each side of the unshared tree costs 10% of its delay at FF,
which is about 0.6 of its delay at SS. With the trunk at about 70 ps, a
slice tree of 370 ps leaves 0.1 x 0.6 x 300 = 18 ps, inside that budget.
A longer tree turns every shift path between groups into a hold repair.
The top's registers are clocked with the slices' registers, so the top's
insertion delay is the slice's plus the distribution to the farthest slice
pin, which is allowed 185 ps for about 260 um of branch (seven BUFx12
stages of about 26 ps).

Clock reconvergence pessimism removal is on in every timing run of the
flow and of sign-off. The timer credits the shared part of the launch and
capture paths (for example 13.5 ps on the slice's worst setup path of its
third layout).

7. Scan
=======

Scan uses the ASAP7 ``SDFH`` flip-flops, which have no asynchronous reset,
so every register outside the reset synchronizers has a synchronous reset
or none. The top has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``).
Chain ``k`` runs first through chain ``k mod 2`` of slice ``k / 2``, whose
``scan_in`` pin takes the port ``scan_in[k]`` as the RTL connects it, and
then through a segment of top-level registers to ``scan_out[k]``. Each
slice has two chains. A lockup latch separates ``clk`` and ``ring_clk``
segments, and no chain ends on the first stage of a synchronizer.

Chains are stitched after legalization, by location. A slice's flip-flops
are split into a west and an east half, one chain each, and each half is
walked north in serpentine bands of 5.4 um on its west side and back south
on its east side, so that the chain starts and ends near the scan ports on
the south edge. At the top, the flip-flops of each quadrant follow the two
chains of the slice in that quadrant. The ``ring_clk`` flip-flops lead the
top segment of chain 0, between two ``DLLx1`` lockup latches: the first is
open while ``clk`` is low and takes the scan output of slice 0, the second
is open while ``ring_clk`` is low. A chain or a top segment starts on the
flip-flop nearest its scan input (the port, or the slice's ``scan_out``
pin) that is clocked straight from the clock root, since that flip-flop
takes a signal from another clock branch and a gated branch would clock it
late. For the same reason every chain ends on the root-clocked flip-flop
nearest its scan output, and leaves through a port buffer. Because the
slice chains come first, every slice pin keeps the connection of the RTL
and only the ``scan_out`` ports are rewired. The stitching writes the chain
list that the shift simulation reads. The scan ports are declared in the
RTL, so the LEF, Liberty and RTL of the slice agree. Flip-flops are mapped
to scan-ready types at synthesis and swapped to their ``SDFH`` twins after
the floorplan, so placed timing includes them.

8. Port budgets
===============

Budgets count from the mean clock arrival at the registers of the level
(``at_mean_arrival``). Each input is driven by ``BUFx4_ASAP7_75t_R`` and
each output sees 10 fF. The top's ports have the budgets below in
``func``, and 0 to 4,000 ps in ``shift``.

================= ============== =============== =========================================
Ports             Input (ps)     Output (ps)     Reason
================= ============== =============== =========================================
``fill_*``        0 to 400       0 to 400        Specification, west edge
``res_*``         0 to 550       0 to 550        Specification, east edge
``ring_*``        0 to 4,000     0 to 4,000      Specification, south edge, ``ring_clk``
Top, other        0 to 550       0 to 550        Specification
================= ============== =============== =========================================

8.1 Slice ports
---------------

Every signal port of a slice is taken into a register at the slice edge
or leaves one, and the top places its channel register beside each slice.
The top keeps 600 ps of the 1,111 ps cycle (4,000 ps in ``shift``) for
the channel register, the wire and the repeaters between it and the slice
pin, counted from the top's mean. The slice's budgets count from the
slice's own mean, which the top's tree aims at its own (section 6.4) but
meets only within an offset ``o``, the slice's mean less the top's. The
offsets below were measured on the hand-off files of release 1.1, the top
timed with the slice models.

============ ============ ========= ============ =========
Level        Mean at SS   ``o``     Mean at FF   ``o``
             (ps)         (ps)      (ps)         (ps)
============ ============ ========= ============ =========
Top          515.3                  310.6
``u_slice0`` 503.6        -11.7     313.0        +2.4
``u_slice1`` 522.2        +6.9      324.2        +13.6
``u_slice2`` 521.8        +6.5      321.5        +10.9
``u_slice3`` 525.5        +10.2     325.7        +15.1
============ ============ ========= ============ =========

A top register at a channel is allowed a margin ``m`` = 25 ps off the
top's mean, a little under half the 55 ps skew target (section 6.5). Seen
from a slice, a register of the top is then clocked between ``-o - m``
and ``-o + m`` of the slice's mean, and each edge of a slice budget is the
top's edge (its share, 600 or 4,000 ps, or 0) moved by the worst of these,
over the four slices, at SS for setup and at FF for hold. The edges are rounded outward to 5 ps, that is,
to the side that asks more of the slice.

============================ ========================================== ========== ==========
Edge                         Rule                                       ``func``   ``shift``
                                                                        (ps)       (ps)
============================ ========================================== ========== ==========
Input, latest                share + ``m`` - least ``o`` at SS          640        4,040
Scan input, latest           top port budget + 250 - least ``o`` at SS  815        4,265
Input, earliest              0                                          0          0
Output, latest               share + ``m`` + largest ``o`` at SS        640        4,040
Scan output, latest          the larger of the above and half the       640        5,040
                             cycle + ``m`` + largest ``o`` at SS
Output, earliest             -(``m`` - least ``o`` at FF)               -25        -25
============================ ========================================== ========== ==========

The scan inputs (``scan_in``, ``scan_en``, ``scan_mode``) have no
register of the top ahead of them. Each is driven from a scan port of the
top (``scan_in[k]`` for chain ``k``, section 7), whose budget is 550 ps in
``func`` and 4,000 ps in ``shift``, and 250 ps is allowed for the wire
and repeaters from the south edge to the farthest slice pin (195.4 ps in
release 1.1). In the top's first chain the
lockup latch ``scan_lockup_0`` takes ``scan_out[0]`` of ``u_slice0``
while ``clk`` is low, so a scan output is also given half the cycle from
the falling edge. Inputs keep 0 as their earliest edge. The top holds its
channel data past the slice's mean, because the slice's input registers
stand at its edge with little hold slack to spare (5.3 ps at FF on
``ld_valid`` in ``shift``, release 1.1). The outputs are held 25 ps past
the slice's mean instead, which the slice's output registers can give.
The slice thus keeps 471 ps of the cycle for an input or output path
(296 ps for a scan input), and the budgets are written in the slice's
constraints of each mode and in its sign-off configuration.

9. Floorplan
============

9.1 Slice
---------

The slice is a rectangle with its eight 256x128 SRAMs (16.72 x 84.0 um)
in one row along the edge away from its ports, in mirrored pairs whose pin
edges face a shared channel, one pair per bank. The 64x256 query memory
(33.25 x 46.8 um) stands at the west end between the SRAM row and the port
edge, and the lanes fill the rest of the lower part. Every signal port is
on the port edge (south in the slice's own frame) on M5, grouped as
``ld_``, ``scan_``, ``clk``, ``rst_n``, ``req_`` and ``ret_`` from west to
east, so that the request and return ports of slice 0 (placed R0 in the
north-west) face the crossbar.

The outline follows from the synthesis. The width is eight SRAMs, four
pin channels and the core margins, and the least height is the SRAM row
over the query memory, rounded to whole rows. The channel width is solved
between 6 and 16 um so that the synthesized standard-cell area is 52% of
the core area less the macros, their halos and the blockages. Where the
widest channel leaves too little area, the height grows by whole rows
instead. The slice needs the widest channel and 10.80 um more than the
least height. The figures below are from the synthesis of ``fm_slice``
with ``LANES`` = 16 and from its floorplan (``make place-fm_slice``).

=============================== =======================
Quantity                        Value
=============================== =======================
Synthesized cells               63,444 and 9 SRAMs
Synthesized cell area           7,389 um2
Pin channel between a pair      16.08 um
Outline                         199.176 x 148.500 um
Outline area                    29,578 um2
Free area (core less macros)    14,346 um2
Starting utilization            51.5%
=============================== =======================

The outline limit of the slice, 30,008 um2 (199.176 x 150.660 um), is the
same rule applied to the synthesis that still kept the prefix adders'
unread cells (7,594 um2). It is an upper bound, which the outline above
meets.

``LANES`` stays at 16. With ``LANES`` = 8 a slice starts a distance every
eight cycles, its latency is five cycles longer (23 cycles request to
merge, against the limit of 19), and its ports and the arithmetic of
section 3 are unchanged. Eight lanes give 20,600 cells, nearer the 24,000
estimate, but the halved distance rate puts ``search_cycles`` near 530,
against the goal of 288.

9.2 Top
-------

The die follows the data flow from the fill stream on the west to the
result stream on the east. A horizontal spine carries the fill bus, the
requests and the returns, with the load path in its west arm, the crossbar
at the centre and the merge in its east arm. A centre column holds engine
0 north and engine 1 south of the spine, each with its five SRAMs in two
stacks at the die edge, pin edges facing the engine's logic, at least
1.08 um apart in a stack (abutting SRAMs left one M4 spacing marker at a
pin next to the other's edge in the first top layout). The slices
stand in the quadrants, ``u_slice0`` north-west (R0), ``u_slice1``
north-east (MY), ``u_slice2`` south-west (MX) and ``u_slice3`` south-east
(R180), so that every port edge faces the spine and the request and return
pins sit nearest the crossbar.

The monitor keep-out (12 x 12 um, centred 40 um east and 24 um north of the
die centre, with a 2 um halo) is a placement blockage and a routing
blockage on M1 to M5. It must clear the north-east slice. Two outlines do
this: a centre column wide enough that the keep-out lies inside it and
its channel, or a spine tall enough that the keep-out lies below the
north-east slice, each with 1.62 um (six rows) between the halo and the
nearest slice pin, since the halo closes M1 to M5 and the slice's abstract
closes M6, and a route into a pin that faces the keep-out must turn down
from M6 to the pin's M5 outside both. The floorplan script computes both
at 4:3 and takes the smaller die. The spine wins, so the keep-out lies at
the north edge of the spine, across the east edge of the column and its
channel, 1.75 um below slice 1. All four slices stay symmetric about the
centre instead of one being pushed out, so every slice has the same
channel stages and the latency is equal for all four. The plain channels
between the slices and the column keep no rows, because a row there
beside an engine SRAM would be narrower than the strap pitch. The figures
below are from the floorplan of the top (``make place-flamenco_fm``) in
the build of ``runs/layout_mends.rst``.

============================================ ===========================
Quantity                                     Value
============================================ ===========================
Slice outline                                199.176 x 148.500 um
Die (keep-out cleared by the column)         501.120 x 375.840 um, 4:3
Die (keep-out cleared by the spine)          489.672 x 367.200 um, 4:3
Centre column width                          77.496 um
Spine height                                 67.500 um
Keep-out with halo (x, y)                    276.836 to 292.836,
                                             199.600 to 215.600 um
South-west corner of ``u_slice1``            289.008, 217.350 um
Plain channel, column to slice               5.400 um (limit 12 um)
============================================ ===========================

The die's 179,807 um2 lies within the top's outline limit of 180,854 um2
(491.076 x 368.280 um), which the same rule gives for the earlier slice
outline of 199.176 x 150.660 um.

10. Power and layers
====================

The slice routes signals on M1 to M6. Its grid has M1 and M2 rails and M5
and M6 straps at a 5.4 um pitch, and its supply pins are the M6 straps.
The top routes signals on M1 to M7. Its logic regions have rails and M5 and
M6 straps. M7 runs over the slices in VSS and VDD pairs (0.544 um straps
0.4 um apart) at about 10.8 um, with one pair centred over the middle of
each slice, where the IR-drop analysis draws the slice's current, and
joins the slices' M6 pins. An M8 and M9 mesh of 2 um straps (the widest
that the rules allow) every 6.25 um for each rail carries the chip's
supply from the bumps (16 um pads on M9, 50 um apart for each rail). The
strips, under one M6 strap pitch wide, between a slice's obstructions and
the core's west or east edge keep no rows and are closed on M6, since the
grid cannot give them both rails.

The bumps of each rail stand on a 50 um grid over the die, VSS rows half a
grid above the VDD rows, each centred on an M9 strap of its rail. Each
rail's columns start from the strap that brings the farthest slice middle
nearest to a column. The IR-drop analysis feeds each rail at four points
along that strap under each pad, 4 um apart. ``make power-sources``
writes the list from the top's floorplan into the sign-off configuration,
and CI fails while the committed list differs.

The static IR-drop limit of 3% per rail is shared between the levels, 1.0%
inside a slice and 2.0% at the top, because their drops add. The SRAM
powers used for the analysis are 2.4 mW per 256x128, 1.8 mW per 64x256,
1.2 mW per 256x64 and 0.8 mW per 128x64. SLVT cells are held to 32% of the
cells at each level.

11. Size by unit
================

The specification estimates 24,000 cells for a slice and 18,000 for the
top's own logic, and gives no split by unit. The estimate of each level is
shared out here in proportion to the register bits of each unit, so a unit
above its share carries more logic per register than the level's estimate
allows. The cells per unit come from a second synthesis of each level with
the flow's libraries, dont_use list, flop mapping and ABC script, in which
the root module of each unit keeps its hierarchy and the modules below it
are flattened into it (``make size-units``). Counts are standard cells,
without SRAMs and slices.

The slice's units are listed below.

================ ================================== ======= ========= ====== =====
Unit             Modules                            Cells   Registers Share  Ratio
================ ================================== ======= ========= ====== =====
Lanes (16)       ``fm_lane``                        56,048  3,344     16,019 3.50
Adder tree       ``fm_dist_exp``, ``fm_dist_tree``, 4,421   213       1,020  4.33
                 ``fm_dist_acc``, ``fm_dist_round``
Bank mux         ``fm_bank_read``                   1,661   516       2,472  0.67
Sequencer        ``fm_slice_seq``                   1,497   312       1,495  1.00
Ports            ``fm_slice`` (own logic)           1,387   625       2,994  0.46
Sum                                                 65,014  5,010     24,000 2.71
================ ================================== ======= ========= ====== =====

The flat netlist of the flow has 63,444 cells and 5,007 registers, 1,570
cells (2.5%) fewer than the sum. The flat synthesis propagates constants
and removes unused outputs across the unit boundaries, and ABC restructures
logic across them.

- Lanes. Each lane holds two 11-bit squarers and an 11 x 11-bit
  multiplier for the significand products (carry-save rows into 22-bit
  adders), two 5-bit exponent compares, a 15-bit compound adder for the
  coarse difference, two shifters by the exponent gap into a four-row
  carry-save sum and a 36-bit adder for the square, and a 34-bit aligner
  to the beat exponent, about 3,503 cells for 209 register bits. The 16
  lanes are 86% of the slice. Exact squares take about twice the cells of
  a squarer of the truncated difference, and the lanes carry most of the
  slice's excess over its estimate.
- Adders. Every prefix adder keeps the generate and propagate signals of
  each level through ABC, which would otherwise map it as a ripple chain
  wherever its stage looks slack against the design's slowest path. The
  attribute is released after ABC, and the cells that nothing reads are
  then removed, so no cell of either level drives nothing (``make
  dead-cells``).
- Adder tree. The tree adds 16 aligned 34-bit values in carry-save form to
  a 38-bit sum, which a 40-bit accumulator and the FP32 rounding (a 24-bit
  compound adder after a 40-bit leading-one search and shift) follow. The
  rounding has no register of its own.

The top's units are listed below. The engines' rows count both engines.

=============================== ================================ ======= ========= ====== =====
Unit                            Modules                          Cells   Registers Share  Ratio
=============================== ================================ ======= ========= ====== =====
Priority queue (2)              ``fm_pqueue``                    9,914   832       1,387  7.15
Key path (2)                    ``fm_key_path``                  3,636   382       637    5.71
Leaf FIFO, candidate buffers    ``fm_fifo``                      4,870   1,784     2,974  1.64
Engine control and slots (2)    ``fm_engine`` (own logic),       10,488  2,934     4,890  2.14
                                ``fm_fp16_cmp``
Crossbar                        ``fm_xbar``                      2,529   725       1,208  2.09
Merge                           ``fm_merge``, ``fm_ratio``       8,763   1,575     2,625  3.34
Load path                       ``fm_load``                      9,672   2,148     3,580  2.70
Ring                            ``fm_ring``, ``fm_regs``         1,361   400       667    2.04
Resets and issue stamp          ``flamenco_fm`` (own logic),     65      19        32     2.05
                                ``fm_reset_sync``
Sum                                                              51,298  10,799    18,000 2.85
=============================== ================================ ======= ========= ====== =====

The flat netlist of the flow has 50,353 cells and 10,771 registers, 945
cells (1.9%) fewer than the sum. Eight of the 28 registers that it saves
are the issue stamp, which both engines register as ``stamp + 1`` and the
flat synthesis merges into one copy.

The top's registers alone are 60% of its estimate, so every unit exceeds
its share.

- Priority queue. Each of the 16 entries compares the new key with its own
  twice, greater or equal with the key and equal with the key plus its
  rounding increment, and selects one of four sources for each of its 25
  bits, all in one cycle. The delay-driven mapping adds about 400 buffers
  per queue for the fan-out of the new key to the 16 comparators and of
  each rank bit to the entries beside it.
- Key path. An FP16 subtraction, an 11-bit square and an FP16 addition,
  each rounded to nearest even, in five stages.
- Leaf FIFO and candidate buffers. Each engine reads its four 16-entry
  candidate buffers through 16:1 multiplexers, and its leaf FIFO's 66-bit
  rows feed the six-way drain select.
- Engine control and slots. Each engine holds its query in 1,024 register
  bits read through a 64:1 select of 16 bits, beside the descent slots,
  the node compare (``fm_fp16_cmp``), the credit and issue logic and eight
  query-end counters.
- Crossbar. Each slice's request is selected from two engines and each
  return from four slices, with a register stage on each side of the
  slices (cycles 1, 2, 16 and 17 of the latency budget).
- Merge. Eight slots hold a best and a second 42-bit key, each return is
  compared with the best, the second and the return ahead of it, and the
  ratio test multiplies an FP32 mantissa by the 8-bit ratio.
- Load path. The input skid buffer and the beat register take 256 bits
  each, every slice has its own 256-bit write register, and each engine a
  128-bit one.
- Ring. The ring node delays 16-bit flits through 12 stages in the
  ``ring_clk`` domain and keeps a four-entry access table.
- Resets and issue stamp. Synchronizers and the 8-bit stamp counter, with
  logic for the reset copies of the slices.

In both flat netlists many registers drive an inverter (1,644 in the slice
and 3,417 at the top), because the only flip-flops that the flow maps to
(``DFFHQN``, swapped to ``SDFH`` for scan) have an inverted output.
