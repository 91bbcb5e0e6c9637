Verification
============

The testbench checks the RTL against a cycle model of the specification.
Both were written from the Tarweed-RF interface document, by someone other
than the RTL's author, and the model was written before the bench was first
run against the RTL. The model (``model/tarweed_rf_model.sv``) predicts every
operand transfer and its cycle, ``issue_ready`` in every cycle, the conflict
counters, the scalar file and bank contents, and every ring answer. The bench
(``tb/tarweed_rf_tb.sv``) drives the ports and compares every output in every
cycle once reset has acted.

Where the specification leaves an outcome free, the model accepts every legal
value: a writeback to a source presented after the operation's issue and
before its operands leave, and the crossing time of the ring handshake. Ring
answers are judged by state and by time bounds (a fetch right after a request
is pending, done arrives within 15 ring cycles, a refusal appears once the
core has been in reset for 40 ns).

Runs
----

The sign-off bench check runs each line below in Verilator. All eleven take
about 1.5 s together.

=============================  ==============================================================
Run                            What it covers
=============================  ==============================================================
``test=workload``              sustained conflict-free traffic on every port, the throughput
                               figures over a 2,400-clock window, six-cycle latency and one
                               word per clock asserted, activity for power
``test=bank``                  bank conflicts with both collectors busy, the younger word
                               finishing first, issue order, counters
``test=scalar``                scalar-port conflicts, uniform results read at distances 1, 2
                               and 3 by uniform and vector sources
``test=forward``               same-edge read and write of one row, a conflict-delayed read
                               meeting a later writeback, writebacks inside the window, masks
``test=ring``                  every register class, busy and refused answers, hop counts,
                               the reserved opcode, fetch states
``test=core_reset``            core reset in mid-traffic and in every phase of the handshake,
                               writebacks around it, the first access after it, a one-cycle
                               reset, ``issue_ready`` low at every edge that resets the logic
``test=ring_reset``            ring reset in mid-traffic and in every handshake phase, the
                               first packet after it
``test=random +seed=1``, ``2``  random words, conflicts, writebacks and stalls
``test=range``                 out-of-range scalar reads and writes at 96 entries
``test=stress +seed=3``        random resets of both domains under random traffic
=============================  ==============================================================

Figures
-------

The workload run prints ``vector_ops_per_cycle 1.000`` and
``uniform_ops_per_cycle 1.000``. Every one of the 2,460 conflict-free
operations took exactly six cycles.

The coverage check reaches 100% of lines and 99.3% of branches. The branch
left is the counters' saturation. The mutant check caught 30 of 30 drawn
mutants and 18 of 20 in control logic. The two survivors are:

- bit 10 of a conflict counter on its saturation path, which only 65,535
  stalls of one wave reach (a long counter, which the bars allow for);
- the collector select of one broadcast slot stuck at 0. It would load a
  scalar meant for collector 1 into collector 0 as well. That matters only if
  collector 0 still holds undrained data, or takes new data, at the same edge.
  Neither can happen: a word's scalar reads are served only in its first
  cycle as the older word, and by then no word behind it can be in the issue
  stage with data in flight (see "Why two collectors are enough" in the
  plan). So no input sequence shows this mutant.

Findings
--------

The first run of ``test=core_reset`` found a replay. The core's request
synchroniser was cleared by the core reset, so the core's in-reset flag
cleared on that cleared value while the ring still held a request from before
the reset, and the core then acted on it. The synchroniser now resets to 1,
so the flag clears only once the request has really been seen low.

Not covered
-----------

Counter saturation, ring writes to the base pointer of a busy wave (the
specification leaves the outcome to the scheduler), a reset pulse that falls
and rises between two clock edges, exact crossing latencies, and the
packed-write revision (``wb_half`` is driven at random and checked to have no
effect). Scan is covered by the netlist shift simulation, not by this bench.
