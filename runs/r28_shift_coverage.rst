Run 28: scan shift timed at every register
==========================================

Run 28 is a set of timer sessions on release 1.2's final layouts (the working
build, whose final DEFs are byte for byte run 23's and run 27's), at commits
03a4cf2 to a3f5919. It changed no layout. It found why the shift mode left
registers untimed, tried the new shift constraints, and made the coverage
table below.

Cause
-----

Release 1.2's shift mode held ``scan_en`` at 1 by case analysis on the port.
The constant reaches the SE pins of the 200 clock gates. With the kit's
Liberty, OpenSTA then disables the unconditional CLK to GCLK arc of every
``ICGx1``, which carries the rising edge. ``report_disabled_edges`` gives
this line for each gate:

.. code-block:: text

   u_alu.u_cg.u_icg CLK GCLK constant SE=1

The rising arrival at the clock pin of a register behind that gate
(``u_alu.file_index[3]``) is then ``-INF``, and no path reaches its D or SI
pin. The same holds on a three-cell case (one ``ICGx1`` clocking one
``SDFHx1``, with SE on an input port). With SE held at 1,
``check_setup -verbose -unconstrained_endpoints`` names only the output
``q``. It does not name the register, whose D and SI pins have no path. With
SE held at 0 the register is timed, at a hold slack of +93.5 ps from an input.

Two findings narrow what release 1.2 left out:

- The sign-off command reads its own copy of the kit's sequential Liberty.
  It differs from the kit's in ten lines: the ``when`` condition of the first
  CLK to GCLK fall arc of each ICG cell is removed. With that copy, in a
  session set up as sign-off's (its libraries, its SS parasitics and its
  database of the same layout), release 1.2's shift constraints reach every
  register, and ``check_setup`` is clean. The shift link
  ``u_scalar_read.alu_dst[6]`` to ``u_alu.file_index[3]`` (both behind gates)
  was timed there at +45.9 ps hold at SS. So release 1.2's sign-off did time
  the gated registers in shift mode. The gap was in every timer that reads
  the kit's Liberty: the model check's read-back of the hand-off constraints
  (the 12,420 endpoints of run 24), and a chip timing the block with the
  kit's Liberty and the hand-off shift constraints.
- The functional mode times the shift links' hold at every corner. The kit's
  ``SDFHx1`` puts no condition on its SI checks, so they stay active with SE
  at 0. With the kit's Liberty and release 1.2's functional constraints, the
  link above has the same +45.9 ps. Hold does not depend on the period, and
  both modes have the same clocks, uncertainty and derate. What only shift
  mode adds is setup on the links at 10 ns, and ``scan_en`` itself.

The new shift mode leaves ``scan_en`` free at the shift period (commit
03a4cf2), as the flow mode does at the functional one. ``scan_en`` then has
a budget: 500 ps after the mean clock arrival at the registers.

A first try gave it the scan ports' 2.5 ns. Sign-off then failed by 1,798 ps
at SS, on ``scan_en`` to ``u_ring_node.u_cg_out.u_icg/SE`` and to the SE pins
of chain 7. These are ring-domain endpoints, so the path is held to the
1,176 ps crossing bound between ``clk`` and ``ring_clk``, and the reference
register's 266 ps of clock arrival counts in it. At 500 ps the same path has
+201.9 ps.

Coverage in the sign-off timer
------------------------------

``scripts/check_clocking``, on each revision's final DEF with the kit's
Liberty and the clocks propagated. A pin counts as reached when its active
edge arrives there with a finite time. Registers include the four reset
synchroniser flops that are off the chains. The macros have two clock pins
each.

.. list-table:: Before (release 1.2's constraints, commit c97e3bd) and after (commit 03a4cf2), each at SS, TT and FF alike
   :header-rows: 1

   * - Revision, mode
     - Registers reached
     - Clock gates reached
     - Macro clock pins reached
     - Unconstrained endpoints
   * - base, ``func``, before and after
     - 9,188 of 9,188
     - 200 of 200
     - 32 of 32
     - 0
   * - base, ``shift``, before
     - 506 of 9,188
     - 200 of 200
     - 32 of 32
     - 12,420
   * - base, ``shift``, after
     - 9,188 of 9,188
     - 200 of 200
     - 32 of 32
     - 0
   * - packed-write, ``func``, before and after
     - 9,190 of 9,190
     - 200 of 200
     - 32 of 32
     - 0
   * - packed-write, ``shift``, before
     - 506 of 9,190
     - 200 of 200
     - 32 of 32
     - 12,422
   * - packed-write, ``shift``, after
     - 9,190 of 9,190
     - 200 of 200
     - 32 of 32
     - 0

No session found an unclocked register pin (``check_setup -no_clock``). The
reserved issue-word inputs drive nothing, so they are no endpoints, and no
listed exception was needed. On the placed design, with ideal clocks, the
check gives the same counts (CI, 30 s), and the bad case
``tests/cases/shift_scan_en_held.sdc`` (the port held at 1 first, as in
release 1.2) gives release 1.2's figures above and fails.

Sign-off timing with the new constraints
----------------------------------------

``signoff run signoff/tarweed_rf.toml --only timing -j 4`` on the same base
layout passed (slack 42 of 42, constrained 19 of 19, clocks 16 of 16, sdc 21
of 21, exceptions 3 of 3):

.. code-block:: text

   setup_slack_shift_SS_ns 0.201931   (release 1.2: 0.624006)
   hold_slack_shift_SS/TT/FF_ns 0.008595 / 0.007696 / 0.004651   (the functional mode's, as above)
   setup_slack_ns 0.201931            (func at SS unchanged: 0.214484)
   timed_endpoints 52810              (43394)
   excepted_endpoints 1710            (1504: scan_en's ring-domain paths under the crossing bound)
   exceptions 9                       (10: the case analysis of shift mode is gone)

Worst shift-mode paths (``make shift_links`` with these parasitics; 8,682 of
the 9,184 scan flops sit behind a clock gate):

.. code-block:: text

   setup at SS: scan_en -> u_ring_node.u_cg_out.u_icg/SE, +201.9 ps
   hold at SS:  scan_in[5] -> u_col2.u_write.stage3_data[1]/SI, +8.6 ps
   hold at FF:  wb_data[51] -> u_write.write_data[51]/D, +4.7 ps
   hold on a shift link between gated scan flops, SS: u_counters.g_counter[0].value[0] -> u_counters.g_counter[1].value[0], +15.8 ps
   hold on a shift link between gated scan flops, FF: u_col1.u_collector0.g_slot[0].value[63] -> u_col1.u_collector1.g_slot[1].value[61], +4.7 ps

Hand-off
--------

``make handoff`` for the base revision with the new constraints and the new
model check passed. Every compared group was within 2.64 ps, as before, with
90 of 120 group checks compared and 18 listed (the six new ones are
``scan_en`` in shift mode, which the functional models have no arc for).
``scan_en``'s shift-mode budget in the hand-off constraints gives the
sign-off constraints' slack within 0.05 ps at every corner. The new bad input
(the shift constraints at SS with ``scan_en`` held at 1) failed as it must,
on the sign-off timer's session:

.. code-block:: text

   bad input, scan_en held high: FAIL: handoff_shift_slow.log: a clock pin without its clock edge, or an unconstrained endpoint

The layout tool's sessions pass that input: that timer passes the edge
through a gate whose SE is held at 1.
