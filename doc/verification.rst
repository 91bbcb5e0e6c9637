Verification
============

The testbench checks the RTL against a cycle model of the specification.
Both are written from the Tarweed-RF interface document, apart from the RTL,
and the model was written before the bench was first run against the RTL.
The model (``model/tarweed_rf_model.sv``) predicts every operand transfer and
its cycle, ``issue_ready`` in every cycle, the conflict counters, the scalar
file and bank contents, and every ring answer. The bench
(``tb/tarweed_rf_tb.sv``) drives the ports and compares every output in every
cycle once reset has acted.

Where the specification leaves an outcome free, the model accepts every legal
value: a writeback to a source presented after the operation's issue and
before its operands leave, and the crossing time of the ring handshake. Ring
answers are judged by state and by time bounds (a fetch right after a request
is pending, done arrives within 15 ring cycles, a refusal appears once the
core has been in reset for 40 ns).

Everything else is exact. In particular the model writes the scalar file in
the order of the edges at which the writes land, with a uniform result winning
an edge it shares with a scalar writeback, so it predicts the outcome of a
scalar writeback near a uniform result on the same entry at any distance.

Resets
------

The model keeps ``rst_n`` and ``ring_rst_n`` as sampled at the last four
rising edges of their clock. A low sample clears ``issue_ready`` at the second
to fourth edge after it and resets the logic at the third to fifth, which
gives the edges F1 + 2 to R1 + 3 and F1 + 3 to R1 + 4 of the specification.
Because only the samples count, the bench may move a reset pin at any time
within a cycle.

A core reset keeps ``operand_data``, so the model leaves it known through the
reset and the check that it changes only with ``operand_valid`` runs across
every reset. ``test=core_reset`` and ``test=stress +seed=3`` both reach an
operation whose transfer was due at F1 + 3. In the ring, the model allows only
status 2 for a write or read request taken at P1 + 2.

The bench may not look inside the design, so it cannot watch
``core_reset_early`` and ``ring_reset_early`` directly. Instead it runs its own
instance of ``reset_sync`` on each reset pin and asserts that the output
changes only in the time step of a rising edge of its clock. Four properties
tie each copy to the ports: ``issue_ready`` is 0 after every edge at which the
copy is 1 and 1 after the edge at which it falls, and ``operand_valid`` and
``ring_out_valid`` are 0 two edges after the copy is 1. The sign-off crossing
check covers the other half, that ``rst_n`` and ``ring_rst_n`` reach nothing
but the first two synchroniser stages.

Runs
----

The sign-off bench check runs each line below in Verilator. All twelve take
about 8 s together, 5 s of it the counter saturation in ``test=range``.

================================  ==============================================================
Run                               What it covers
================================  ==============================================================
``test=workload``                 sustained conflict-free traffic on every port, the throughput
                                  figures over a 2,400-clock window, six-cycle latency and one
                                  word per clock asserted, activity for power
``test=bank``                     bank conflicts with both collectors busy, the younger word
                                  finishing first, issue order, counters
``test=scalar``                   scalar-port conflicts, uniform results read at distances 1, 2
                                  and 3 by uniform and vector sources, and the scalar order
                                  cases below (also alone as ``test=scalar_order``)
``test=forward``                  same-edge read and write of one row, a conflict-delayed read
                                  meeting a later writeback, writebacks inside the window, masks
``test=ring``                     every register class, busy and refused answers, hop counts,
                                  the reserved opcode, fetch states
``test=core_reset``               core reset in mid-traffic and in every phase of the handshake,
                                  writebacks around it, the first access after it, a one-cycle
                                  reset, ``issue_ready`` low at every edge that resets the logic
``test=ring_reset``               ring reset in mid-traffic and in every handshake phase, the
                                  first packet after it
``test=random +seed=1``, ``2``    random words, conflicts, writebacks and stalls
``test=range``                    out-of-range scalar reads and writes at 96 entries, and the
                                  scalar-port counter of wave 2 saturating at 65,535
``test=stress +seed=3``           random resets of both domains under random traffic
``test=reset_phase``              both resets dropped and raised 1 ps after a rising edge, at
                                  mid-period and 1 ps before the next edge, in traffic, with
                                  every outcome of the Resets section checked by edge number
================================  ==============================================================

The sign-off allows twelve runs, so the scalar order cases run inside
``test=scalar`` rather than as a thirteenth line.

Reset phases
~~~~~~~~~~~~

``test=reset_phase`` makes nine core resets, one for each pair of fall and
rise phases, 1 to 4 sampled edges long, under vector traffic with
``issue_valid`` held high. Before each one, four uniform operations are taken
at edges F1 - 3 to F1, so their results land at F1 + 1 to F1 + 4. The bench
checks by edge number that ``issue_ready`` is 0 in every cycle closing at
F1 + 3 to R1 + 4 and 1 at R1 + 5, that a word held through the reset is taken
at exactly R1 + 5, and that no operands leave from F1 + 3 until that word's
turn. Afterwards it reads the registers and entries involved directly:

=======================================  ==========================
Write                                    Expected and seen
=======================================  ==========================
vector and scalar writeback at F1 + 2    kept
vector and scalar writeback at F1 + 3    ignored
vector and scalar writeback at R1 + 4    ignored
vector and scalar writeback at R1 + 5    kept
uniform results landing at F1 + 1, + 2   kept
uniform results landing at F1 + 3, + 4   dropped
=======================================  ==========================

The nine ring resets run the same phases with a packet entering in every ring
cycle. The node must pass the packet taken at P1 + 2, none from P1 + 3 to
Q1 + 4, and the one at Q1 + 5. Read requests at P1 + 2, Q1 + 5 and Q1 + 6
are refused, and a fetch at Q1 + 9 answers none.

Scalar order
~~~~~~~~~~~~

A uniform operation whose word is taken in cycle ``a`` writes entry 60, and a
scalar writeback of the same entry is presented at ``a + 1`` to ``a + 8``.
Without a stall the operation is served at ``a + 1``. With the longest stall
that the specification allows, its word waits behind an older word with three
sources in bank 0 and then needs a second cycle for its own three scalar
sources, so it is served at ``a + 4``. The entry is read afterwards, and the
bench checks the model's prediction, the two stated bounds, and the landing
order directly:

=========================  =========================  =========================
Writeback presented        served at ``a + 1``        served at ``a + 4``
=========================  =========================  =========================
``a + 1`` to ``a + 3``     uniform result             uniform result
``a + 4`` to ``a + 6``     writeback                  uniform result
``a + 7``, ``a + 8``       writeback                  writeback
=========================  =========================  =========================

Random traffic does not follow the scheduler rule, and relies on the model
instead. Its scalar writebacks avoid only the entries named by words in the
issue stage and by uniform results not yet written, so writebacks 4 to 6
cycles after a uniform operation on the same entry are common (100 in
``test=random +seed=1``, 280 in ``test=workload``), and the model predicts
each one exactly. Each run prints these counts by distance. The few at 1 to 3
cycles are all to out-of-range entries, where both writes are dropped.

Figures
-------

The workload run prints ``vector_ops_per_cycle 1.000`` and
``uniform_ops_per_cycle 1.000``. Every one of the 2,460 conflict-free
operations took exactly six cycles.

The coverage check reaches 100% of lines and of branches. The mutant check
caught 30 of 30 drawn mutants and 19 of 20 in control logic. Bit 10 of the
scalar-port counter of wave 2 inverted on its saturation path survived until
``test=range`` drove that counter to 65,535. The one survivor is the collector
select of one broadcast slot stuck at 0. It would load a scalar meant for
collector 1 into collector 0 as well. That matters only if collector 0 still
holds undrained data, or takes new data, at the same edge. Neither can happen:
a word's scalar reads are served only in its first cycle as the older word,
and by then no word behind it can be in the issue stage with data in flight
(see "Why two collectors are enough" in the plan). So no input sequence shows
this mutant.

Findings
--------

The first run of ``test=core_reset`` found a replay. The core's request
synchroniser was cleared by the core reset, so the core's in-reset flag
cleared on that cleared value while the ring still held a request from before
the reset, and the core then acted on it. The synchroniser now resets to 1,
so the flag clears only once the request has really been seen low.

The reset synchroniser was then changed so that its output asserts at a clock
edge. Against the previous synchroniser, in which the pin cleared the output
stage directly, the edge check fires at every mid-run reset of
``test=reset_phase``, at each of the three phases and in both domains. The run
needs ``+verilator+error+limit+1000 +error_limit=1000`` to get that far,
because the model's new edges already disagree at power-on:

.. code-block:: text

   %Error: tarweed_rf_tb.sv:2065: Assertion failed in tarweed_rf_tb.core_reset_edge:
   tarweed_rf_tb.core_reset_edge: synchronised reset changed to 1 at 707.365 ns,
   0.001 ns after the last rising edge of its clock

=========================================  ======================  ======================
``test=reset_phase``                       previous synchroniser   current synchroniser
=========================================  ======================  ======================
edge check, core (9 resets)                fires 9 times           passes
edge check, ring (9 resets)                fires 9 times           passes
other checks                               fail (edges two early)  pass
=========================================  ======================  ======================

With the new edges, ``test=core_reset`` found that a ring request can be
reported cancelled although the core carried it out. After a core reset of
three cycles, the core's in-reset flag was high from 2986 ns to 2995 ns. The
ring node sampled it into its synchroniser at 2992 ns but accepted a read at
3002 ns, before the flag came through. The core served the read at 3005 ns,
and at 3012 ns the flag arrived and the node cancelled the request, so the
fetch answered status 2. For a write, the value would be written while the
answer says the request was cancelled by a core reset. The model already
allows the refusal in this window, so the bench repeats a cancelled request
and counts the repeats. The specification now states this outcome
(interface specification, "Requests and answers"): every access is
idempotent, so software repeats a refused request. A protocol in which the
core itself answers a request that it found after its reset would avoid the
refusal, and is not built.

Packed-write revision
---------------------

The revision's bench changes are a patch on the model and bench, applied
after the RTL patch. The model merges each active lane by ``wb_half``, the
random and stress runs drive ``wb_half`` at random, every other run drives a
whole-lane code (``2'b00`` or ``2'b11``), and ``test=forward`` ends with the
packed cases, which also run alone as ``test=packed``. These are low, high and
whole-lane writes with several masks, a packed write presented in the issue
cycle of a read, a conflict-delayed read meeting a packed write at one edge,
and back-to-back packed writes to one row read in the cycle of the second and
later. Each read is checked against the merge that the bench computes itself.

==========================  ==============================  ==============================
Bench                       base RTL                        packed-write RTL
==========================  ==============================  ==============================
base                        all 12 runs pass                all 12 runs fail
base, whole-lane codes      all 12 runs pass                all 12 runs pass
patched                     ``forward``, ``random`` (both   all 12 runs and
                            seeds), ``stress`` and          ``test=packed`` pass
                            ``packed`` fail, the rest pass
==========================  ==============================  ==============================

The second line is the base bench with ``wb_half`` limited to ``2'b00`` and
``2'b11``, a copy made only for this comparison.

Every failure of the base bench on the packed-write RTL is operand data that
differs from the model in exactly one 16-bit half of a lane, from 2,328 lanes
in ``test=ring`` to 25,733 in ``test=workload``, or one of the 20 directed
vector-register checks of ``test=reset_phase``. No ready, valid, counter or
ring check fails.

Not covered
-----------

The saturation of every counter but the scalar-port counter of wave 2, ring
writes to the base pointer of a busy wave (the specification leaves the
outcome to the scheduler), a reset pulse that falls and rises between two
clock edges, and exact crossing latencies. In the base revision ``wb_half`` is
driven at random and only checked to have no effect. Scan is covered by the
netlist shift simulation, not by this bench.
