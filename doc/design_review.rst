.. ==========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ==========================================================================

===========================
FLAMENCO-FM design review
===========================

1. Scope
========

The architecture plan was reviewed before design work by reviewers who had
no part in it and who worked from the requirements and the plan alone. A
second review of the plan followed, and the plan as changed by its
findings was reviewed again. Each finding below names the case that
failed, its severity, the change made, and the test or run that covers it.
Bench runs are named by their plusargs (``test=...``) in ``design.json``.

2. First review
===============

The findings of the first review are listed below.

===== ============================================ ========= ============================================== ====================================
ID    Failing case                                 Severity  Fix                                            Cover
===== ============================================ ========= ============================================== ====================================
R1    Slice chosen by ``idx[9:8]``: a map of 256   Serious   Slice ``idx[1:0]``, local index ``idx[9:2]``,  Bench ``test=partial`` (300
      descriptors lies in one slice and a query              bank ``idx[9:8]``                              descriptors) and ``test=workload``
      takes about 1,024 cycles                                                                              (full map)
R2    Query writes to the single-port query        Serious   ``ld_credit`` from each slice, write beats     Bench ``test=qload``
      memories collide with distance reads                   inserted between requests, writes first in the
                                                             engine
R3    The result depends on contention: a stalled  Serious   One fixed step order, a stall holds the whole  Bench ``test=contention``,
      tree lets the other push and pop first                 engine, candidates cut at the leaf read        ``fm_engine_tb`` stress runs
R4    Throughput has no margin against 288 cycles  Serious   Per-slice candidate buffers, credits checked   Queue model (``model/perf.py``) and
                                                             before the engine output register              FIGURE ``search_cycles``
R5    On a 400 x 300 um die slice 1 overlaps the   Serious   Die derived from the slice outline and the     Floorplan check (``make check-
      keep-out and cannot move off it                        keep-out                                       floorplan``)
R6    The 64x256 query memory does not fit under   Moderate  Slice outline derived again from the first     Slice placement run (runs/)
      the 84 um SRAM row in a 130 um slice                   synthesis
R7    A 5-bit latency stamp wraps after 15 cycles  Moderate  8-bit stamp, saturating minimum and maximum    Bench ``test=queue4``
      of queueing
R8    A configuration write takes effect in mid-   Moderate  Each query takes its configuration at beat 0,  Bench ``test=config``
      query, and a ring-side copy disagrees after            registers only in the core domain
      a core reset
R9    A ring reset in mid-frame makes the next     Serious   Common ring reset, marked header flits,        Bench ``test=ringrst``
      node read a header as data                             resynchronization on a header
R10   Registers behind a closed clock gate keep    Serious   Clock gates open while their domain is in      Bench ``test=resets``, gate-level
      random values through reset                            reset                                          simulation from random starts (not
                                                                                                            yet run)
R11   The asynchronous reset is untimed at         Moderate  Reset synchronized on both edges, registered   Bench ``test=resets`` (core reset at
      synchronous-reset registers, and a dropped             early and core stages, load path resync at the each cycle of a query)
      ``fill_tready`` loses a beat                           next packet start
===== ============================================ ========= ============================================== ====================================

3. Second review
================

The second review worked further cases through the plan. Each is listed
below with its outcome.

===== ============================================ ========= ============================================== ====================================
ID    Failing case                                 Severity  Fix                                            Cover
===== ============================================ ========= ============================================== ====================================
S1    A query loaded into one engine searches only Serious   Every query is searched by both engines in all Bench ``test=full`` (results against
      two of the four trees, so its result depends           four trees, ``CHECK_LIMIT`` split between      the four-tree model)
      on its load position                                   them, 8 slots shared
S2    The top's static IR drop would leave out the Serious   None in the design: the sign-off command adds  Top ir check: fails, 2.9% on VDD and
      slices' current                                        each hardened slice at the power of its own    3.2% on VSS against 2% in the third
                                                             run                                            top layout, worst over the slices
                                                                                                            (open; 4.5% and 5.2% before the
                                                                                                            M8 and M9 straps were widened)
S3    A raw reset drops the stream handshakes      Serious   Handshake outputs are registers, cleared by    Bench ``test=resets``
      between clock edges                                    the synchronized reset one cycle ahead of the
                                                             logic behind them
S4    A request can reach a slice before its query Serious   An engine starts a query only after every      Bench ``test=shallow``
      rows are written there                                 slice has confirmed the write of all its rows
S5    A ring access during a core reset can be     Moderate  Core reset state synchronized into             Bench ``test=resets``
      neither refused nor completed                          ``ring_clk``, such accesses answer
                                                             ``not_ready``
===== ============================================ ========= ============================================== ====================================

4. Review of the changed plan
=============================

Searching every query in both engines (S1) changed the architecture, so
the changed plan was reviewed again from the requirements and the
specification alone. Its findings are listed below. Each fix is in the
specification or the interface, and in the RTL where it applies.

===== ============================================ ========= ============================================== ====================================
ID    Failing case                                 Severity  Fix                                            Cover
===== ============================================ ========= ============================================== ====================================
C1    A MAP beat behind an open query waits for    Serious   Two-entry input buffer, any beat that does not Bench ``test=errors``
      the query to finish, which never happens               continue a query ends it
C2    A broken query never leaves flight and holds Serious   A query ended early frees its slot at once     Bench ``test=errors``
      its slot
C3    Slots used in turn collide with results that Moderate  Lowest free slot                               Unit bench ``fm_load_tb``
      complete out of order
C4    A push into a full queue in a cycle that     Moderate  The pop is taken first, and full is judged     Model tests, ``fm_pqueue_tb``
      also pops is undefined                                 after it
C5    An engine limit of 0 is ambiguous            Moderate  An engine with limit 0 does no engine cycle    Model tests, ``fm_engine_tb``
C6    A tree whose references loop never ends its  Moderate  Search cut after 4,096 engine cycles,          ``fm_engine_tb`` (loops and cut
      search                                                 ``ERRORS[2]``                                  cases), bench ``test=errors``
C7    Handshake outputs cannot fall within three   Moderate  Five cycles, with the metastable case stated   Bench ``test=resets``
      cycles of the reset input
C8    A four-phase ring handshake cannot follow    Moderate  Two-phase toggles, and a busy node answers     ``fm_ring_tb``
      back-to-back frames                                    ``not_ready``
C9    Reset and configuration outcomes are stated  Moderate  Windows stated in port cycles                  Bench ``test=resets`` and
      by internal events                                                                                    ``test=config``
C10   A same-cycle W1C set, or ``LAT_CLEAR`` with  Moderate  The set wins, and a return is recorded after   ``fm_ring_tb``
      a return, has no stated outcome                        the clear
C11   A candidate buffer shallower than a leaf     Moderate  16 entries per slice, a leaf FIFO of two rows, ``fm_engine_tb`` stress runs
      deadlocks the engine                                   one index a cycle
C12   The specification has no floorplan, power or Serious   Port budgets, floorplan, power and layers      Floorplan check, placement runs
      port budget sections                                   sections added
C13   ``search_cycles`` keeps a factor of two from Minor     The factor explained                           FIGURE ``search_cycles``
      the old plan
C14   NaN keys and compares are undefined          Minor     NaN result ``0x7E00``, a compare with NaN      Model tests
                                                             false
C15   Some out-of-order QUERY beats are undefined  Minor     Any beat other than the next one ends the      Bench ``test=errors``
                                                             query
C16   A core reset withdraws ``res_tvalid``        Minor     Stated as the one exception                    Bench ``test=resets``
      without a transfer
C17   Four cycles per QUERY beat is no bound       Minor     No fixed bound is given                        None needed
===== ============================================ ========= ============================================== ====================================

Writing the reference model showed a further fault: an element equal in
query and descriptor could hide every other lane when it set the beat
exponent. The lane exponent is now taken from the leading one of the
difference (specification, section Distance arithmetic), which also keeps
full precision when a query and a descriptor nearly cancel. The model
tests and the slice unit bench cover it.

5. Findings from the implementation
===================================

The per-unit cell count of the synthesized netlists (specification,
section Size by unit) and a count of the cells whose outputs drive nothing
found the cases below, in which cells serve no function of their own. The
RTL changes only for a failing test or a report of a fault, so I1 to I4
are not changed yet. I5 and I6 failed the count of cells that drive
nothing (``make dead-cells``). I5 is mended in synthesis and in the clock
tree, and I6 in the scan stitching (built in ``runs/layout_mends.rst``).

===== ============================================ ========= ============================================== ====================================
ID    Failing case                                 Severity  Fix                                            Cover
===== ============================================ ========= ============================================== ====================================
I1    The load path's four 256-bit slice write     Moderate  None yet. One register with a valid and an     ``make size-units``
      registers always load the same beat, about             address for each slice would serve, once the   (runs/size.rst)
      768 flip-flops and their enables beyond one            channel budget of a shared copy is checked
I2    Both engines register the same issue stamp   Minor     None needed in the netlist, since synthesis    ``make size-units``
      (``stamp + 1``)                                        merges the two
I3    1,644 inverters in the slice and 3,417 at    Moderate  None in the RTL. The flow maps every           ``make size-units``
      the top follow a flip-flop, because the                flip-flop to ``DFFHQN`` and then ``SDFH``,
      flow's flip-flops have only an inverted                which have no true output
      output
I4    The adder's ``keep_hierarchy`` attribute has Minor     None yet. The flow flattens every module, so   ``make size-units``
      no effect, and its comment says that the               the comment is wrong and the attribute inert
      adder is kept through synthesis
I5    1,422 of the slice's 65,811 synthesized      Moderate  Synthesis releases the keep attributes once    ``make dead-cells``, which fails
      cells drive nothing: the prefix adders'                ABC has mapped and sweeps the unread cells.    on the earlier netlists, and
      ``keep`` attribute held every bit of every             The last level's propagate is computed only    ``make dead-cells-bad``
      level, read or not. The routed netlists                for compound adders. The clock trees are
      added the clock trees' dummy loads (185 in             built without dummy loads
      the slice, 496 at the top)
I6    One cell of the routed slice drives nothing: Minor     Stitching removes what drove a scan input      ``make dead-cells`` on the routed
      a placement repair buffer that fed a scan              before and drives nothing after, back to the   slice: fails on the build of
      input, which the stitching connected                   first net with another load                    ``runs/dead_cells.rst``, passes
      elsewhere (``place9005``)                                                                             on that of ``runs/layout_mends.rst``
===== ============================================ ========= ============================================== ====================================

6. Review of the exact lane arithmetic
======================================

The lanes' arithmetic (specification, section Distance arithmetic) was
changed so that each lane square is built from exact products of the
significands, and the changed plan was reviewed from the requirements and
the specification alone, against an independent model of the section
written for the review. Its findings are listed below.

===== ============================================ ========= ============================================== ====================================
ID    Failing case                                 Severity  Fix                                            Cover
===== ============================================ ========= ============================================== ====================================
E1    ``0x4801`` against ``0x87FF`` (gap 17,       Minor     Section 3.3 states less than two units below   Model test
      opposite signs): the lane square is 1.94               with opposite signs and one unit with equal    ``test_lane_square_error``
      units below the exact square, against the              signs. The share of 2^-31 stands, since the
      stated one unit                                        square is then at least 2^32 units
E2    The accumulator of a nonzero distance is at  Minor     Sections 3.4 and 3.8 give the true ranges      Model test
      least 2^31, so the rounding's left-shift               (T of 8 to 90, p of 31 to 39). The RTL keeps   ``test_accumulator_leading_one_at_``
      case and T below 8 never occur                         its general leading-one search                 ``bit_31_or_above``
E3    Section Size by unit still gave the          Minor     Rewritten from the synthesis of the new lanes  ``make size-units``
      truncating lane's widths and cells
E4    7,580 um2 of cells in the 164.184 x 137.700  Serious   Outline solved again by the floorplan's rule:  Slice floorplan (51.5%); top
      um outline exceed its free area (7,445 um2)            199.176 x 148.500 um at 51.5% from the         floorplan; sign-off ``goals`` of
                                                             synthesis without unread cells. The top die    both levels
                                                             follows from the slice outline
E5    An element with exponent field 31 (Inf or    Minor     Section 3.9 and the interface state that       Slice unit bench (``0x7C00``
      NaN) gives a finite distance, not the IEEE             elements are read as in section 3.1            elements against the model)
      result
===== ============================================ ========= ============================================== ====================================

The review found no distance outside 0.75 of a unit in the last place
(worst 0.516) in 240,000 random and adversarial vectors, and checked the
lane bounds of sections 3.3 and 3.4 on every combination of significands,
gap and signs.

7. Checked and found sound
==========================

The reviews recomputed and found sound: the 46 macros and their areas, the
SRAM rows for 1,024 descriptors and for 256 node and 256 leaf rows per
tree, the 18-cycle latency sum, the pin counts against the layer pitches,
the 1% and 2% split of the IR limit, the scan chain mapping, the widths of
the distance arithmetic, the credit loops, and the duplicate and tie rules
of the merge.
