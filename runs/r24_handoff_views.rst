Run 24: hand-off views that the chip can time with
==================================================

Release 1.1's hand-off had three faults. Its models were written from the
sign-off constraints, so their setup and hold arcs kept the 5% derate while
their clock-to-output arcs did not. Its constraints file was the timer's
write-out of the functional mode, with every port delay against an inner
reference register that a chip cannot see. And nothing compared a model with
the block. This run built the new hand-off (commit f5c1b7c) on run 23's final
layouts, which the later release runs reproduced byte for byte, and decided
how it is checked. The layout and the sign-off constraints were not touched.

Constraints against the pins
----------------------------

The first hand-off constraints added the mean clock arrival (``mean_clock_arrival``,
249.7 ps at SS) to every port delay. Two things were wrong, and the
comparison with the sign-off constraints (both read in the sign-off timer on
the same netlist and parasitics, without derate) showed both:

.. code-block:: text

   slack signoff issue setup 267.29 hold 38.24      slack signoff ready setup 450.15 hold 186.68
   first try     issue setup 272.95 hold 43.89      first try     ready setup 438.88 hold 175.34
   scan_out[1] (output) ... -164.50 (VIOLATED)      (output delay with the arrival added, not taken off)

An output delay counts from the capturing clock, so the arrival has to be
taken off it, not added. And sign-off does not time from one figure: it times
from the register nearest the mean, with that register's late arrival
(255.4 ps) for ``-max`` and its early one (244.1 ps) for ``-min``, and the
mean is only their midpoint. With both changes every group, mode and corner
agrees with the sign-off constraints to within 0.05 ps.

Which timer compares the models
-------------------------------

The first model check timed the block in the sign-off timer and the models
in the same timer. In functional mode it showed the ``clk`` groups 2 ps off
and three larger differences. In shift mode it was far off:

.. code-block:: text

   func   slow     scalar     setup   264.16   259.37   -4.79
   func   slow     ring       hold     36.60    31.32   -5.28
   shift  slow     scan       setup  7261.07  7099.76 -161.31
   setup check: Warning: There are 12420 unconstrained endpoints.

The shift-mode gap is the sign-off timer's: it passes no clock edge through
an ``ICGx1`` whose test enable is held high, so with ``scan_en`` at 1 every
register behind a clock gate is untimed. The layout tool times them, and its
read-back of the same constraints is clean. The ring difference comes from
the ``AO32x1`` on ``ring_in_data[7]``, a cell with conditional arcs beside its
default arc. At the same input slew and load the sign-off timer gives it
32.3 ps and the layout tool 21.2 ps, and the model, written by the layout
tool, carries the faster figure.
The model check therefore times the block and its models in the layout tool,
which wrote them, and reads the constraints back in both timers. Measured
there, every compared group agrees within 2.7 ps.

The remaining 2 ps of the ``clk`` groups come from the clock port. With the
hand-off's driving cell on ``clk``, the block sees the pin's wire and the
model a lumped 12.8 fF. Timed with an ideal edge at the clock pins instead,
model and block agree within 0.07 ps at SS (issue setup 235.58 against
235.57 ps).

The resets
----------

The block bounds each reset with ``set_max_delay -ignore_clock_latency`` from
its pin. The model turns the check into a setup arc against the clock with
the insertion delay folded in, so the same bound on the model's pin reads
the insertion delay as slack (reset setup 1,289.0 against 1,163.8 ps at SS).
Timed as an input of its clock, without the bound, the arc is right: 1,372.0
against 1,369.8 ps at SS in the base revision. The reset group is listed in
``doc/model_check_listed.csv`` and the integration notes say how the chip
times it.

The old models as a bad input
-----------------------------

Release 1.1's models of the base revision, timed by the new check against
the same block, fail it on every input group, by the derate that their setup
and hold arcs kept. Their clock-to-output arcs, which had no derate, pass:

.. code-block:: text

   func   slow     issue      setup     263.25    238.35  -24.90
   func   slow     issue      hold       38.42     21.20  -17.22
   func   slow     ready      setup     450.34    447.97   -2.37
   func   fast     writeback  hold       22.32     10.77  -11.55
   check model: base, 42 of 48 group checks compared, worst difference 24.90 ps, 3 listed, 27 failures

What was not checked
--------------------

- The models are functional. In shift mode they were compared with the block
  for all groups and agree as in functional mode, but no separate shift-mode
  model was written.
- The reset arc was compared as a clocked input only by hand, at SS in the
  base revision.
- The hand-off constraints were compared with the sign-off constraints in the
  sign-off timer alone, whose shift-mode coverage has the gap above.
