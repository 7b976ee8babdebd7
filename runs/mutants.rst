.. ==========================================================================
.. mutants.rst : mutation checks of both levels and their survivors
.. ==========================================================================

============================
Run record: mutation checks
============================

The slice's mutation check draws 30 mutants over all of its modules and 20
more in its control logic. Until this run the only bench was the top-level
testbench, which reaches the slice as ``u_slice0`` to ``u_slice3`` through
the load path, the engines and the crossbar. In the last whole sign-off run
of the slice it caught 26 of the 30 and 19 of the 20, and five mutants
survived.

The slice now has a testbench of its own, ``tb/fm_slice_tb.sv``, which
the slice's sign-off configuration runs through its ``[[extra_bench]]``
entry. It was written from the slice port table, the request path and the
distance arithmetic of the specification, and it drives the slice ports
directly:

* A reference of the distance arithmetic, step by step as the
  specification gives it, computes the expected FP32 distance of every
  request. Rows are built in families around a base vector, so that many
  query and descriptor pairs nearly cancel and whole beats can be equal,
  with subnormals, signed zeros, exponent 31 and large exponent gaps.
* Every return is matched in request order on its distance, index, slot,
  engine and stamp. A return is due 12 edges after the slice input
  register takes the request, and no sooner than four edges after the
  previous return. This is checked to the edge whenever no write was
  outstanding, and to within 8 edges beside writes.
* ``req_credit`` pulses must follow the requests in order and name the
  right engine, ``ld_credit`` must return each write, and no credit count
  may exceed four per engine or two for the load path.
* Map rows are written only with no request in flight. Query slots are
  written again under full request load once their own requests have
  returned. Every input that its valid does not qualify carries random
  bits, so a write that waits in the slice's input register while the
  holding register waits for a free memory cycle sees changing
  ``ld_data``.
* Resets are 40 cycles long, from a random start state, in mid-traffic
  with a query write cut by the reset, and with a request and a write in
  the first cycle that the slice takes after release. Random valids are
  driven throughout the reset, and no output may pulse inside it.

It has four runs (``+test=traffic`` with ``+slice=0`` to ``3`` and seeds 1
to 4), each about 7,700 cycles and 0.2 s long. Before the configuration
took it in, it was run by hand against a copy of ``fm_slice.sv`` with the
input register's clock gate held open, and failed on wrong distances in
every seed tried, and against a copy of ``fm_slice_seq.sv`` with the two
``req_credit`` bits swapped, and failed on the first credit.

Slice run
=========

The check was run with ``signoff run signoff/fm_slice.toml --only
bench,mutants --out build/signoff/mut_slice -j 4`` and took 8 min 41 s.
Its summary and the mutant that the new bench caught (``mutants.csv``)::

    PASS  bench        15 of 15 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 514 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

    4,all,caught,"fm_slice_tb.test=traffic,slice=3,seed=4",rtl/fm_clock_gate.sv:12: u_acc_gate.test_en
    stuck at 1 at pin SE of u_ld_in_gate.u_icg

Two earlier runs of the same command, on earlier versions of the bench
(before the credit counters had initial values in their declarations, and
before some queries copied a stored descriptor), gave the same outcome in
8 min 22 s and 8 min 58 s.

The table below compares it with the last whole sign-off run of the slice.

============================== ============== ============== ============
Figure                         Before         After          Bar
============================== ============== ============== ============
Mutants, all modules           26 of 30       28 of 30       26 (85%)
Mutants, control logic         19 of 20       19 of 20       14 (70%)
Survivors                      4, 6, 19, 28,  6, 19, 93      -
                               93
Bench runs in the check        12             12 + 4         -
============================== ============== ============== ============

The bench check runs only the design's own bench, so the four new runs
appear in the mutation check alone. A release counts the design's own
bench only, which gives 26 of 30, still at the bar.

Slice survivors
===============

The five mutants of the earlier run are listed below with the outcome of
this run.

==== ===================================== ========================================= ==========
No.  Place                                 Change                                    Outcome
==== ===================================== ========================================= ==========
4    ``fm_clock_gate.sv:12``               Test enable of ``u_ld_in_gate`` stuck     Caught
                                           at 1
6    ``fm_dist_round.sv:21``               ``acc[17]`` stuck at 0 in the leading     Survives
                                           zero count
19   ``fm_lane.sv:103``                    ``mag_sum[14]`` of lane 6 stuck at 1      Survives
                                           in ``~mag_sum``
28   ``fm_slice.sv:461``                   ``ret_index_q[6]`` cleared in every       Caught
                                           cycle without a return
93   ``fakeram7_64x256.v:26``              Query memory enable stuck at 1            Survives
==== ===================================== ========================================= ==========

**4, caught.** The input register of a write loads only while
``ld_valid`` is high. With its clock gate held open it loads in every
cycle. A write that arrives while the holding register still waits for a
free memory cycle stays in the input register, and is then overwritten by
whatever ``ld_data`` carries next. The top's load path holds ``ld_data``
between writes, so the top-level bench never saw it. The slice bench
drives random bits between writes, and its first run failed.

**6, not visible at any port.** The leading-zero count of the rounding is
wrong only when the accumulator's leading one is at bit 17. In every beat
the lane that sets the beat exponent keeps its leading one at bit 28 or 29
(specification, section Alignment to the beat exponent), so a beat sum is
either 0 or at least 2^28. Beat accumulation adds each later sum, shifted
or not, to an accumulator that already holds at least 2^28 once any beat
was non-zero, so the accumulator is either 0 or at least 2^28, and the
count never reads bit 17. The same reason leaves the branch for fewer than
24 significant bits (``fm_dist_round.sv:78``) uncovered.

**19, not visible at any port.** ``~mag_sum`` is taken only for equal
signs with the query magnitude below the descriptor's. The adder then
gives ``mag_sum = 2^15 - 1 - (d - q)`` with ``1 <= d - q <= 2^14 - 1``, so
``mag_sum`` lies between 2^14 and 2^15 - 2 and its bit 14 is always 1.
Holding that bit at 1 changes no difference.

**28, caught.** The specification's slice port section now states that
the return fields change only with ``ret_valid`` high and hold the last
return's values between returns, and are undefined after a reset until
the next return. The slice bench checks that rule at every falling edge
outside a reset window and the cycle on each side of it. A first version
that held the rule through resets failed on the RTL, because the output
register loads while the slice's reset holds ``ret_valid`` low, so the
rule and the check leave the reset out. The run below
(``build/signoff/mut_slice2``) caught the mutant::

    PASS  bench        15 of 15 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 702 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release

    all: 93.333 % (at least 85), 28 of 30 caught

**93, not visible at any port.** With its enable stuck at 1 the query
memory reads in cycles without a request, where the model otherwise
drives unknown data. Writes still need the write enable, which is high
only in write cycles. The beat register takes the memory's output only in
the cycle after a read (and during reset, ahead of the valid flags being
cleared), so the extra reads reach no register that an output uses. The
check's rule for reads that no output uses would set this mutant aside,
but its analysis did not run on this design ("survivors were not tried
for differences that no output uses: the design is too large").

Top level
=========

The top's mutation check draws 30 mutants over all modules and 20 more in
control logic, and tries each against the 12 runs of the top-level
testbench. In the sign-off run of release 1.1 it caught 26 of 30 and 19 of
20, at its bars, and five mutants survived. The bench run record gave a
one-line reason for four kinds of them, but none was shown by a test or an
analysis. Each one was looked at again from the specification, the
interface and the memory models, with a mutated copy of the RTL outside
the repository where a test could see it.

Top survivors
-------------

The five survivors of release 1.1 are listed below with the outcome.

==== ======================= ========================================== ===========================
No.  Place                   Change                                     Outcome
==== ======================= ========================================== ===========================
0    ``fm_dist_add.sv:55``   ``propagate_bits[153]`` of the squarer's   Not visible at any port
                             adder in lane 8 of ``u_slice2`` stuck at 0
2    ``fm_engine.sv:460``    ``u_engine1.held_valid`` inverted          Caught by the bench on the
                                                                        RTL, not visible in the
                                                                        check's design
3    ``fm_ring.sv:160``      Bit 4 of each ring answer entry inverted   Caught by ``test=smoke``
                             in every cycle in which it is not loaded
15   ``fm_ratio.sv:81``      Bit 7 of ``u_merge.u_ratio.best_exponent`` Not visible at any port
                             inverted in every cycle
96   ``fm_engine.sv:460``    ``u_engine1.held_leaf`` stuck at 0         As 2
==== ======================= ========================================== ===========================

**3, caught.** The mutant loads bit 4 of an access table entry inverted
when the access completes, and inverts it again at every ``ring_clk``
edge until the entry is next loaded. The response takes the entry a fixed
number of ring cycles after its request frame, so the bit reads right
whenever the completion lies an even number of cycles before that. At
the nominal clocks the core's acknowledge comes back within about 3.3 ns
of the request toggle, always ahead of the next ``ring_clk`` edge, so
every access completes in the same ring cycle and every answer was right.

The smoke run now ends with 26 register accesses with ``clk`` slowed, 13
at 4.4 ns and 13 at 7.7 ns: reads of ``ID``, and writes and reads of
``RATIO`` with bit 4 set. At these periods the acknowledge misses the next
``ring_clk`` edge at some phases of the two clocks, so an access completes
one or two ring cycles later, which the interface allows (three to five
``ring_clk`` cycles). Every answer must still carry the register value.
The run passes on the RTL. On a copy of the RTL with the mutant written in
(``entry_rdata[i][4]`` inverted in every cycle without a load, and loaded
inverted on completion) it fails from the first slowed access::

    ERROR 10703.808 ns cycle 9520: register 00 reads 465d, expected 464d
    ERROR 10874.454 ns cycle 9559: write of 00b5 to register 02: answered 1 bad_addr 0 not_ready 0 data 00a5
    BENCH FAIL smoke: 17 errors, first: register 00 reads 465d, expected 464d

**2 and 96, caught by the bench on the RTL, not visible in the check's
design.** While the engine stalls on a full leaf FIFO, it reads the tree
memories again at the address of its last advancing cycle, because the
SRAM model gives an unknown output after a cycle with ``ce_in`` low.
``held_valid`` and ``held_leaf`` decide whether that read happens and in
which memory. Either mutant leaves the leaf memory's enable low in a stall,
and the leaf step after the stall takes an unknown row. The bench already
sees this. On copies of the RTL with each mutant written in for engine 1
alone, ``test=queue4`` failed with 4 result mismatches and
``test=shallow`` with 2, for both mutants. Every leaf of ``queue4`` names
one slice, so the engines stall there often.

The check does not simulate the memory model as written. It reads the
RTL and the models with Yosys, whose ``opt_expr -mux_undef`` replaces the
unknown branch of the output register with the memory read, so in the
check's design every tree memory returns the addressed row in every cycle
whatever ``ce_in`` is. The address in a stall comes from ``held_addr``,
which neither mutant touches, and a write needs ``we_in``, which is high
only with the enable high. Neither mutant then changes any output of the
check's design, and no test can catch them there. In the check's own
build of the run below, ``test=queue4`` and ``test=shallow`` pass with
either mutant switched on (``+signoff_mutant=2`` and ``96``). The
check's rule for reads that no output uses would set them aside, but its
analysis did not run on this design ("survivors were not tried for
differences that no output uses: the design is too large").

**0, not visible at any port.** Yosys stores the 7 x 30-bit unpacked
array ``propagate_bits`` with element 0 at the top, so bit 153 is bit 3 of
element 1: the propagate of bits 3 and 2 after the first level of the
Han-Carlson tree. In the check's netlist that net has two readers, the
generate of bits 3 to 0 (with the generate of bits 1 and 0) and the
propagate of bits 5 to 2. Every term of the prefix tree that contains it
is either ANDed with the group generate of bits 1 and 0, or is the
propagate of a group that starts at bit 0, which only the compound sum
uses, and the squarer's adder has none. That group generate is always
0. Bit 0 of the carry row is the constant 0, and bit 1 takes the carries
out of bit 0, where the partial products hold only ``value[0]``, so no
full adder there ever carries. (Over all inputs the carry row is 0 in
bits 0 to 5.) A simulation of
``fm_dist_square`` over all 32,768 inputs with the bit held at 0 changed
no square. The same harness with the first-level propagate held at 0 at
any bit from 8 to 28 changed between 64 and 3,577 squares.

**15, not visible at any port.** ``best_exponent`` is read only in the
multiply steps of the ratio test, which always take the eight cycles
after the capture cycle, with no input that can hold them. A ``start`` in
between only captures again. The alignment uses the exponent difference of the
last multiply cycle, read seven edges after the capture edge, so with the
mutant the bit has been inverted eight times by then and holds its right
value. A comparison of ``fm_ratio`` with a mutated copy over two million
cycles of random operands, starts (some in mid-sequence) and resets gave
61,369 results and no difference in ``done`` or ``pass``. With bit 7
inverted only at capture, the same harness found 30,429 differences.

Top run
-------

The check was run with ``signoff run signoff/flamenco_fm.toml --only
bench,mutants --out build/signoff_mut -j 2`` at commit ``b28ead7`` on a
machine shared with other runs (load average between 10 and 54). It took
24 min 39 s, of which 535 s for the bench. Its summary::

    PASS  bench        16 of 16 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 1475 s
            note: survivors were not tried for differences that no output uses: the design is too large
            note: survivor 0 (all): rtl/fm_dist_add.sv:55: u_slice2.g_lane[8].u_lane.u_square.u_add.propagate_bits[153] stuck at 0
            note: survivor 2 (all): rtl/fm_engine.sv:460: u_engine1.held_valid inverted
            note: survivor 15 (all): rtl/fm_ratio.sv:81: bit 7 of the value after 'if (busy && step == CAPTURE) begin' inverted, [...]
            note: survivor 96 (control): rtl/fm_engine.sv:460: u_engine1.held_leaf stuck at 0

    all: 90 % (at least 85), 27 of 30 caught
    control: 95 % (at least 70), 19 of 20 caught

The draw is the same as in release 1.1, and mutant 3 is the only verdict
that changed. The table below compares the two runs.

============================== ================ ================ ============
Figure                         Release 1.1      After            Bar
============================== ================ ================ ============
Mutants, all modules           26 of 30         27 of 30         26 (85%)
Mutants, control logic         19 of 20         19 of 20         14 (70%)
Survivors                      0, 2, 3, 15, 96  0, 2, 15, 96     -
Bench runs                     12               12               12 at most
``rtl_simulation_s``           35.7             39.3             40
``FIGURE search_cycles``       283              283              288
``FIGURE latency_slice0..3``   18 each          18 each          19
============================== ================ ================ ============

The new accesses add 4.4 us of simulated time, 800 ``clk`` cycles, to
the smoke run. On this machine they added between 0.05 and 0.5 s of CPU
time to it (fastest and median of six runs of each build). Summed from
the simulator's logs, the smoke run took 3.3 s against 2.6 s in release
1.1, and the eleven unchanged runs 37.9 s against 36.4 s, so much of the
rise of ``rtl_simulation_s`` comes from the load on the machine. The
figure is now within 1 s of the 40 s that the design description gives
all runs of the bench together.

Coverage and gate-level simulation were run on the new bench too, each
in its own folder at ``-j 2``. Coverage (``build/signoff_cov``, 4 min
46 s) gives lines 99.8% (1,308 of 1,310) and branches 99.5% (622 of 625),
as before. Gate-level simulation (``build/signoff_gates``, 14 min) passed
its 24 items on the synthesized and final netlists of release 1.1
(commit ``5e64f06``, whose RTL is unchanged), copied into the build
folder, and the smoke run passed from all eight of its starts.

Not run
=======

Coverage was not rerun with the slice bench. Gate-level simulation does
not use the extra bench. The other checks of the top were not run for
this record, since neither its RTL nor its layout changed.

Slice run with the exact lanes
==============================

The slice's sign-off run in the build of the exact lanes
(``runs/exact_lanes.rst``) caught 28 of its 30 mutants and 19 of its 20
in the control logic (93.3% and 95.0%; by the design's own bench alone,
83.3% and 95.0%). The run's notes name the three survivors::

    survivor 12 (all): rtl/fm_dist_round.sv:21: u_acc.acc_q[4] inverted as the condition of 'leading_zeros = 6'(39 - i);'
    survivor 19 (all): rtl/fm_lane.sv:117: g_lane[6].u_lane.mag_sum[14] stuck at 1 in '~mag_sum'
    survivor 93 (control): models/fakeram7_64x256.v:26: u_bank_read.u_query.u_ram.ce_in stuck at 1 in 'if (ce_in) begin'

None can be seen at the ports, for the reasons below, which were worked
from the RTL and the specification and not proved by a tool.

* Survivor 12 changes the leading-zero count only where no bit above bit
  4 of the accumulator is set. A nonzero accumulator is at least 2^31,
  because the lane that sets a beat exponent keeps ``A`` of at least
  2^31 (specification, section Distance arithmetic), and a zero
  accumulator gives the distance +0.0 whatever the count.
* Survivor 19 forces bit 14 of ``mag_sum`` to 1 where the lane takes
  ``~mag_sum``, which it does only when the signs are equal and the query
  magnitude is the smaller. ``mag_sum`` is then ``q + ~d``, a 15-bit value
  of ``2^15 + q - d - 1`` with ``q - d - 1`` between ``-2^14`` and ``-1``,
  whose bit 14 is already 1.
* Survivor 93 holds the query memory's chip enable on. In the check's
  build the model's unknown output after a cycle without the enable is
  the memory read, as for the tree memories above, so the memory returns
  the addressed row in every cycle whatever ``ce_in`` is, and a write
  needs ``we_in``, which the slice raises only with the enable.

Top run with the exact lanes
============================

The top's sign-off run in the build of the exact lanes
(``runs/exact_lanes.rst``) passed its mutation check, and its notes named
four survivors: 1, 16 and 96, which are the engine and ratio-test
survivors of the section Top survivors under this draw's numbers, and a
new one::

    survivor 21 (all): rtl/fm_dist_round.sv:78: u_slice0.u_round.u_exponent.sum_inc[7] stuck at 1 in
    '(round_up && mantissa_carry) ? exponent_carry : exponent_base', in the logic of u_slice0.u_round.exponent
    (Yosys's $mux, pin B, bit 7 of 8)

The mutant sets bit 7 of the exponent that the rounding selects after a
carry out of the mantissa (specification, section FP32 rounding). The
carry needs 25 leading ones in the accumulator, and bit 7 of the raised
exponent is 0 only when it is 127 or less, so only a squared distance
that rounds up across a binade to 1.0 or a smaller power of two shows
it. For 1.0 the field becomes 255 and the distance +Inf. The mutant
survived every run of the bench.

The ``exact_l2`` phase at the end of ``test=smoke`` now also loads a
descriptor c at index ``0x3C8`` (slice 0, bank 3) into the leaf after a
and b, and sends a second query (tag 2) at a check limit of 6, so that
each engine takes all three indices. The first query keeps its limit of
4 and sees a and b alone. The elements that are not zero are given in
the table below.

======= ========== ========== ==========================
Element Query      c          Difference
======= ========== ========== ==========================
0       ``3C00``   ``1000``   1 - 2^-11
1       ``2400``   ``A3FE``   2^-5 - 2^-16
2       ``1000``   ``0000``   2^-11
3       ``0000``   ``9000``   2^-11
4       ``1400``   ``1010``   2^-11 - 2^-17
16      ``BC00``   ``BC00``   0
======= ========== ========== ==========================

The exact squared distance is 1 - 2^-27 + 2^-32 + 2^-34, every lane
square and alignment is exact, and the accumulator rounds it up to 1.0
(``3F800000``). Element 16 puts a and b at 1.879 and 1.8787, so the
expected result is best c, second b, ratio test passed. The distance and
both result words of the phase come from the reference model, whose
tests now hold them (``model/tests/test_exact.py``).

The test was run by hand with Verilator (``--binary --timing``, the
design's files, the kit's sequential cell model for the clock gate) on
the RTL and on a copy of the RTL in ``/tmp``. In the copy, ``u_slice0``
alone takes a rounding module whose selected carried exponent is ORed
with ``8'h80``. On the RTL both ``+test=smoke`` and ``+test=exact_l2``
pass. On the copy both fail on the new query, because c's distance
becomes +Inf and b and a move up::

    ERROR 15552.933 ns cycle 10796: result mismatch
        got      tag 2 ratio 0 second 1 best 1 best_index 709 second_index 260 distance 3ff078ec
        expected tag 2 ratio 1 second 1 best 1 best_index 968 second_index 709 distance 3f800000
    BENCH FAIL smoke: 1 errors, first: result mismatch

The bench check, ``signoff run signoff/flamenco_fm.toml --only bench
--out build/signoff/bench_mut -j 2``, passed with the twelve runs in
141 s::

    PASS  bench        16 of 16 items passed, 138 s

Its ``rtl_simulation_s`` was 29.5 against the 40 s of the design
description, and the smoke run took 2.55 s (11,252 cycles). The mutation
check, ``signoff run signoff/flamenco_fm.toml --only bench,mutants --out
build/signoff/mut_top -j 2``, ran on a machine shared with other runs
(load average 22 to 25 when read) and took 22 min 53 s. It caught
survivor 21 in ``test=smoke``, and the other three survivors remain.
Its summary::

    PASS  bench        16 of 16 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 1367 s
            note: survivors were not tried for differences that no output uses: the design is too large
            note: survivor 1 (all): rtl/fm_engine.sv:460: u_engine1.held_valid inverted
            note: survivor 16 (all): rtl/fm_ratio.sv:81: bit 7 of the value after 'if (busy && step == CAPTURE) begin' inverted, [...]
            note: survivor 96 (control): rtl/fm_engine.sv:460: u_engine1.held_leaf stuck at 0

The report's items and the mutant's row of ``mutants.csv``::

    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

    21,all,caught,test=smoke,"rtl/fm_dist_round.sv:78: u_slice0.u_round.u_exponent.sum_inc[7] stuck at 1 [...]"

In that run ``rtl_simulation_s`` was 30.4. Coverage, gate-level
simulation and the other checks were not run for this change, which
touches only the bench and the model tests.
