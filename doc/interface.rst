.. ==========================================================================
.. interface.rst : ports, packets, registers and ordering rules
.. ==========================================================================

=============================
FLAMENCO-FM interface
=============================

FLAMENCO-FM matches 64-element FP16 descriptors against a map of up to
1,024 descriptors held on chip. The host fills the map and four k-d trees
over the fill stream, then sends queries on the same stream. Each query
returns one 64-bit result on the result stream. Configuration and status
registers are reached over the register ring.

1. Ports
========

The top level ``flamenco_fm`` has the ports below. All ports except the
ring and ring reset are synchronous to ``clk``.

========================= ===== ======== =====================================
Port                      Dir   Width    Function
========================= ===== ======== =====================================
``clk``                   in    1        Core clock, 900 MHz
``rst_n``                 in    1        Core reset, active low, asynchronous
``ring_clk``              in    1        Ring clock, 100 MHz, asynchronous
``ring_rst_n``            in    1        Ring reset, active low, asynchronous
``fill_tvalid``           in    1        Fill stream valid
``fill_tready``           out   1        Fill stream ready (registered)
``fill_tdata``            in    256      Fill beat
``fill_tlast``            in    1        Last beat of a packet (not used)
``fill_tuser``            in    16       Beat type and address
``res_tvalid``            out   1        Result valid (registered)
``res_tready``            in    1        Result ready
``res_tdata``             out   64       Result
``ring_in_valid``         in    1        Ring flit valid, ``ring_clk``
``ring_in_data``          in    16       Ring flit, ``ring_clk``
``ring_out_valid``        out   1        Ring flit valid (registered)
``ring_out_data``         out   16       Ring flit (registered)
``scan_en``               in    1        Scan shift enable
``scan_mode``             in    1        Scan mode: resets and clock gates
                                         under test control
``scan_in``               in    8        Scan chain inputs
``scan_out``              out   8        Scan chain outputs
========================= ===== ======== =====================================

Every output is driven straight from a register. No output depends
combinationally on an input or on a reset input.

2. Fill stream
==============

The fill stream is an AXI4-Stream slave. A beat transfers at a rising edge
of ``clk`` with ``fill_tvalid`` and ``fill_tready`` both high. Every beat
describes itself in ``fill_tuser``. ``fill_tlast`` is accepted and
ignored.

2.1 Beat types
--------------

The table below gives the beat types by ``fill_tuser[15:12]``.

======== ========== ================================ ==============================
Type     Name       ``fill_tuser[11:0]``             ``fill_tdata``
======== ========== ================================ ==============================
``0x1``  MAP        ``{index[9:0], beat[1:0]}``      Elements ``16*beat`` to
                                                     ``16*beat+15`` of descriptor
                                                     ``index``
``0x2``  NODE       ``[7:0]`` row                    Node row of tree ``t`` in bits
                                                     ``[64t+63:64t]``, t = 0 to 3
``0x3``  LEAF       ``[7:0]`` row                    Leaf row of tree ``t`` in bits
                                                     ``[64t+63:64t]``, t = 0 to 3
``0x4``  QUERY      ``{tag[7:0], 2'b00, beat[1:0]}`` Elements ``16*beat`` to
                                                     ``16*beat+15`` of the query
other    -          -                                Beat accepted and discarded,
                                                     ``ERRORS[1]`` set
======== ========== ================================ ==============================

Element ``16*beat+i`` of a descriptor or query lies in
``fill_tdata[16i+15:16i]``, as IEEE 754 binary16. Unused ``fill_tuser``
bits must be zero and are ignored.

A query is four QUERY beats in consecutive transfers, beats 0, 1, 2 and 3.
The tag is taken from beat 0, and the tag field of beats 1 to 3 is
ignored. A QUERY beat 1 to 3 that arrives with no query open is discarded
and sets ``ERRORS[0]``, except after a core reset (section 7.1). While a
query is incomplete, any beat other than its next QUERY beat ends it and
sets ``ERRORS[0]``. That beat is then treated as if no query were open: a
QUERY beat 0 starts a new query, a QUERY beat 1 to 3 is discarded, and a
beat of any other type is taken as usual. A query that is ended early is
never searched, returns no result, and leaves flight at once, freeing its
slot.

2.2 Flow control
----------------

The load path takes beats into a two-entry input buffer, and
``fill_tready`` is high while the buffer has room. It is a register
output and may be high while ``fill_tvalid`` is low. Beats leave the
buffer in order, under the rules below.

* A MAP, NODE or LEAF beat waits at the head of the buffer while any
  query is in flight. A query is in flight from the cycle in which its
  beat 0 takes a slot at the head of the buffer until its result has been
  accepted on the result stream, or until it is ended early.
* A QUERY beat 0 waits at the head while all eight query slots are in
  use. A new query takes the lowest free slot.
* A QUERY beat is written into the four slices and both engines before
  the next beat leaves the buffer. This takes at least four cycles, and
  longer while the slices are busy with distance requests. No fixed bound
  is given.

While a beat waits, the buffer fills and ``fill_tready`` falls.

2.3 Loading a map
-----------------

Descriptor ``index`` is stored in slice ``index[1:0]``, bank
``index[9:8]``, row ``{index[7:2], beat[1:0]}``. A map of N descriptors
uses indices 0 to N-1. A query can name any index that a leaf holds. An
index that was never written returns a distance computed from whatever
the memory holds, so leaves must name only loaded descriptors.

Each tree has 256 node rows and 256 leaf rows. NODE and LEAF beats write
row ``row`` of all four trees at once.

Node row, 64 bits:

=========== ======================================================
Bits        Field
=========== ======================================================
``[63:58]`` Split dimension, 0 to 63
``[57:42]`` Threshold, FP16
``[41:33]`` Left child reference
``[32:24]`` Right child reference
``[23:0]``  Zero
=========== ======================================================

A child reference is 9 bits: bit 8 set names leaf row ``[7:0]``, bit 8
clear names node row ``[7:0]``. The root of every tree is node row 0.

Leaf row, 64 bits:

=========== ======================================================
Bits        Field
=========== ======================================================
``[63:61]`` Count, 0 to 6 (7 is read as 6)
``[60]``    Zero
``[59:50]`` Index 0
``[49:40]`` Index 1
``[39:30]`` Index 2
``[29:20]`` Index 3
``[19:10]`` Index 4
``[9:0]``   Index 5
=========== ======================================================

3. Result stream
================

The result stream is an AXI4-Stream master with one 64-bit transfer for
each query. ``res_tvalid`` is a register output and stays high until the
transfer, except across a core reset (section 7.1). Results leave in the
order in which the merge finds queries complete, which can differ from
load order. The tag identifies the query.

=========== ======================================================
Bits        Field
=========== ======================================================
``[63:56]`` Query tag
``[55]``    Ratio test passed
``[54]``    Second match valid
``[53]``    Best match valid
``[52]``    Zero
``[51:42]`` Best index
``[41:32]`` Second index
``[31:0]``  Best distance, FP32, squared L2
=========== ======================================================

The distance is the squared L2 distance of the query and the descriptor,
within 0.75 of a unit in the last place of its exact value (specification,
section Distance arithmetic). An element with exponent field 31 is read as
the finite number that its fields give, so Inf and NaN elements give finite
distances.

The best and second matches are the two smallest distinct candidates in the
order (distance, index): a smaller distance wins, and on equal distance the
lower index wins. A candidate index that was taken more than once counts
once. Invalid fields are zero. The ratio test passes when both matches are
valid and ``best * 256 < RATIO * second``, evaluated exactly on the FP32
values.

4. Register ring
================

The ring carries 16-bit flits on ``ring_clk``, one per cycle when
``ring_in_valid`` is high. It has no back-pressure. A frame is three flits
in consecutive cycles.

4.1 Frames
----------

The header flit has bit 15 set, and data flits have bit 15 clear. Bit 12
of a header must be zero. The three flits of a frame are laid out as
below.

=========== ========================================== =================== ===========================
Flit        Bits ``[15:8]``                            Bits ``[7:0]``      Notes
=========== ========================================== =================== ===========================
0 header    ``{1'b1, resp, write, 1'b0, node[3:0]}``   Register address    This block is node ``4'h1``
1 data high ``{1'b0, 5'b0, bad_addr, not_ready}``      ``data[15:8]``      Status in a response
2 data low  ``8'h00``                                  ``data[7:0]``
=========== ========================================== =================== ===========================

The block forwards every flit from ``ring_in`` to ``ring_out`` exactly 12
``ring_clk`` cycles later, while the ring logic is out of reset. A flit
taken at a ``ring_clk`` edge ``k`` is driven on ``ring_out`` from edge
``k + 12`` to edge ``k + 13``. A request frame (``resp`` = 0) for node 1 is
replaced in place by its response frame: the same header with ``resp`` set,
the status bits, and the data. A read returns the register value. A write
returns the value written. Every other frame, a frame with a gap, and flits
outside a frame pass unchanged. A header flit inside a frame starts a new
frame, and the interrupted request gets no response.

4.2 Status
----------

* ``not_ready`` is set, and the access has no effect, when the core is in
  reset at the time the request arrives, when a core reset interrupts the
  access, or when the previous access of this node is still in progress.
  The data of such a response is zero, and ``bad_addr`` is clear. An
  access takes three to five ``ring_clk`` cycles, so frames for this node
  that follow each other with no gap can see ``not_ready``. A request
  whose last flit arrives six or more ``ring_clk`` cycles after that of
  the previous request for this node never finds an access in progress.
* ``bad_addr`` is set for an address not in the register map. A read
  returns zero, and a write has no effect and returns the value written.

4.3 Registers
-------------

The registers live in the ``clk`` domain. A ring access reaches them by a
two-phase request and acknowledge handshake (toggles) that completes
within the 12-cycle delay at the specified clock rates. The access starts
when the last flit of the request frame has arrived. A read returns the
value at one ``clk`` edge between the arrival of the last request flit and
the departure of the response header. ``STATUS`` may follow a beat 0
taking a slot, or a result transfer, by up to two ``clk`` cycles.

========= =============== ====== ========== ======================================
Address   Name            Access Reset      Function
========= =============== ====== ========== ======================================
``0x00``  ``ID``          RO     ``0x464D`` Block identifier
``0x01``  ``CHECK_LIMIT`` RW     ``128``    ``[9:0]`` candidates per query
``0x02``  ``RATIO``       RW     ``164``    ``[7:0]`` ratio test threshold, in
                                            256ths, on squared distances
``0x03``  ``STATUS``      RO     ``0``      ``[3:0]`` queries in flight
``0x04``  ``ERRORS``      W1C    ``0``      ``[0]`` broken query, ``[1]``
                                            unknown beat type, ``[2]``
                                            search cut at 4,096 cycles
``0x08``  ``LATENCY0``    RO     ``0x00FF`` Slice 0: ``[15:8]`` largest and
                                            ``[7:0]`` smallest request-to-merge
                                            latency, in cycles
``0x09``  ``LATENCY1``    RO     ``0x00FF`` Slice 1, as above
``0x0A``  ``LATENCY2``    RO     ``0x00FF`` Slice 2, as above
``0x0B``  ``LATENCY3``    RO     ``0x00FF`` Slice 3, as above
``0x0C``  ``LAT_CLEAR``   WO     -          Any write returns all four
                                            ``LATENCY`` registers to ``0x00FF``
========= =============== ====== ========== ======================================

Unwritten bits read as zero. A write to a read-only register sets
``bad_addr``. A read of ``LAT_CLEAR`` returns zero without error. When a
write of 1 to an ``ERRORS`` bit meets a new error of the same kind in the
same cycle, the bit stays set. When ``LAT_CLEAR`` meets a return in the
same cycle, the return is recorded after the clear.

Each query takes ``CHECK_LIMIT`` and ``RATIO`` when its beat 0
transfers. In port terms, a write applies to every query whose beat 0
transfers after the response header of the write has left ``ring_out``,
and to no query whose beat 0 transferred before the request header entered
``ring_in``. For a query in between, either outcome can occur. The
latency registers hold their value until ``LAT_CLEAR`` or a core reset.

5. Search rules
===============

* Every query is searched in all four trees. Engine 0 searches trees 0 and
  1 and takes ``ceil(CHECK_LIMIT / 2)`` candidates. Engine 1 searches trees
  2 and 3 and takes ``floor(CHECK_LIMIT / 2)``.
* The candidates that each engine takes follow from its search order alone
  (see the specification, section Search order), never from contention,
  back-pressure or the other engine.
* An engine whose share of the limit is 0 does not search. A query with
  ``CHECK_LIMIT`` = 0 completes with no valid match.
* A search also ends after 4,096 engine cycles, which no well-formed tree
  needs, and sets ``ERRORS[2]``. ``ERRORS[2]`` is set only when no other
  rule has ended the search by the end of engine cycle 4,095. A tree whose
  references form a loop then still returns a result.
* A new query takes the lowest free slot. A result frees its slot when it
  is accepted on the result stream.

6. Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is
listed below.

=============================== ===============================================
Case                            Outcome
=============================== ===============================================
Query write and distance read   The slice writes the query row between two
on a slice's query memory       distance requests. Neither is lost. A query is
                                searched only after all four slices have
                                written all its rows.
Query write and engine read     The write goes first. The engine's own reads
on an engine's query memory     wait.
Map, node or leaf beat during   Held until no query is in flight.
search
Two requests for one slice in   One goes first. The order between engines is
the same cycle                  free and does not change any result.
Equal distances at the merge    The lower index wins.
Same index returned twice       Counted once.
Results of two queries          Completion order. Free relative to load
                                order.
Ring access during core reset   ``not_ready``, no effect.
Configuration write during      Applies to later queries only.
search
Slot reuse                      A slot is reused only after its result has
                                been accepted. Its query rows are written
                                again before its next search starts.
=============================== ===============================================

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and is synchronized to ``clk`` in
both directions. No output responds to ``rst_n`` before the next
``clk`` edges. A core reset alone:

* stops all queries. No result is returned for a query that was in flight.
* returns ``CHECK_LIMIT``, ``RATIO``, ``ERRORS`` and the ``LATENCY``
  registers to their reset values.
* leaves the map, node, leaf and query memories unchanged.
* leaves the ring running. Ring accesses during the reset get
  ``not_ready``.

``fill_tready`` and ``res_tvalid`` fall at a ``clk`` edge no later than
five cycles after ``rst_n`` falls, one cycle before the logic behind them
is reset, and rise no earlier than one cycle after that logic is released.
A beat that transfers before ``fill_tready`` falls may be lost. A result
that is valid but not yet accepted is withdrawn: ``res_tvalid`` falls
without a transfer, which is the one exception to the stream rule of
section 3. After a core reset the fill stream is taken up at the next beat
that is not a QUERY beat 1, 2 or 3, and the beats skipped there set no
error.

In port terms, a ring request whose header enters ``ring_in`` later than
five ``clk`` cycles plus three ``ring_clk`` cycles after ``rst_n`` falls,
and whose last flit enters before ``rst_n`` rises, is answered
``not_ready``. An earlier one may be served. If ``rst_n`` stays high for
eight ``clk`` cycles, ``fill_tready`` is high again no earlier than four
and no later than eight ``clk`` cycles after ``rst_n`` rises. A ring
request whose header enters ``ring_in`` earlier than eight ``clk`` cycles
plus four ``ring_clk`` cycles after ``rst_n`` rises can be answered
``not_ready``. Later requests are served.

``rst_n`` must stay low for at least 40 ``clk`` cycles and at least four
``ring_clk`` cycles.

7.2 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and synchronized to ``ring_clk``
in both directions. A ring reset alone:

* drops every flit in the 12-cycle delay. ``ring_out_valid`` is low while
  the ring logic is in reset, and ``ring_in_valid`` is ignored.
* after ``ring_rst_n`` rises, ignores flits for up to four ``ring_clk``
  cycles. A frame whose header enters ``ring_in`` five or more cycles
  after the rise is forwarded or answered.
* ends any access in progress without effect on the core registers, or
  with its full effect if the core had already acknowledged it.
* leaves the core, its registers and all queries running.

``ring_rst_n`` must stay low for at least eight ``ring_clk`` cycles and
at least eight ``clk`` cycles.

7.3 Both resets
---------------

The two resets may be asserted together or in any order. Each then acts
as above.

8. Modes
========

========= ============= =========== ===========================================
Mode      ``scan_mode`` ``scan_en`` Clocks
========= ============= =========== ===========================================
``func``  0             0           ``clk`` 900 MHz, ``ring_clk`` 100 MHz
``shift`` 1             1           Both at 100 MHz
========= ============= =========== ===========================================

Both clocks must run continuously. With ``scan_mode`` high, every
internal reset is held inactive and every clock gate is open.
