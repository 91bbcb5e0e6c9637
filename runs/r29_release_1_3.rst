Runs 29 and 30: release 1.3 from a clean checkout
=================================================

Both runs started from a fresh clone in an empty folder, with an empty
``build/`` (a plain folder, not a link), an empty home folder, and an
environment holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``.

Run 29: the record
------------------

Commit a3f5919 (the new shift constraints, the clock coverage check, the model
check's coverage failures and ``make shift_links``) was built with::

    make signoff SIGNOFF_FLAGS=--record

It rebuilt every stage, since the constraints' content changed, and ended
with exit status 0 after 23 minutes 15 seconds. Both final DEFs are byte for
byte those of run 23 (MD5 ``68896ed1...`` for the base, ``1527969a...`` for
the ECO): the flow mode's commands did not change. Both revisions passed.
The figures that changed went into ``runs/signoff.csv`` (commit 78fe79f):

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tarweed_rf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup_slack_ns       0.214484 -> 0.201931   (ECO 0.214421 -> 0.201987)
   timed_endpoints      43394 -> 52810         (ECO 43402 -> 52820)
   excepted_endpoints   1504 -> 1710           (ECO alike)
   exceptions           10 -> 9                (ECO alike)

The design's worst setup is now the shift mode's: ``scan_en`` to the ring
node's clock gate, under the crossing bound. The functional mode's is
unchanged (+214.5 ps at SS). The shift mode's figures by corner, from the
reports:

.. code-block:: text

   base  setup_slack_shift_SS/TT/FF_ns 0.201931 / 0.325445 / 0.393455   hold_slack_shift_SS/TT/FF_ns 0.008595 / 0.007696 / 0.004651
   ECO   setup_slack_shift_SS/TT/FF_ns 0.201987 / 0.325121 / 0.393474   hold_slack_shift_SS/TT/FF_ns 0.008644 / 0.007496 / 0.004440
   check clocking: base, 6 sessions, 0 failed           (9,188 of 9,188 registers, 0 unconstrained, both modes)
   check clocking: packed-write, 6 sessions, 0 failed   (9,190 of 9,190)

Run 30: the release of 78fe79f
------------------------------

Commit 78fe79f (run 29's record on top of a3f5919) was cloned afresh and
built with::

    make release

It rebuilt every stage from the sources, ran both sign-offs side by side with
the release bars (``signoff run --release``, six jobs each), the ECO's supply
wiring check, the scan shift and four-state simulations of both final
netlists and the clock coverage check of both final layouts, built and checked
both revisions' hand-off views, and printed both revisions' worst shift-mode
paths. It ended with exit status 0 after 39 minutes 41 seconds of wall time
(run 27 took 27 minutes 40 seconds; most of the difference is the timing
audits, which now see 52,810 endpoints instead of 43,394).

The final DEFs of both revisions are byte for byte those of runs 23, 27 and 29
(MD5 ``68896ed1...`` and ``1527969a...``). Every figure that run 29 recorded
was met again (record 20 of 20 in both).

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tarweed_rf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed        (both)
   PASS  frozen       11 of 11 items passed        (ECO)
   PASS  constrained  19 of 19 items passed        (both; no 'tool:' row)
   setup_slack_func_SS_ns 0.214484 (ECO 0.214421)  setup_slack_shift_SS_ns 0.201931 (ECO 0.201987)
   hold_slack_func_SS/TT/FF_ns 0.008595 / 0.007696 / 0.004651 (ECO 0.008644 / 0.007496 / 0.004440)
   hold_slack_shift_SS/FF_ns 0.008595 / 0.004651 (ECO 0.008644 / 0.004440)
   ir_drop_pct 2.788 (ECO 2.645)   power_mw 123.25 (ECO 123.29)
   pass  VDD: 32806 pieces of special wiring unchanged
   pass  VSS: 32989 pieces of special wiring unchanged
   scan shift: PASS, 8 chains; four-state reset: PASS    (both final netlists)
   check clocking: base, 6 sessions, 0 failed            (9,188 of 9,188 registers, 200 gates, 32 macro pins, 0 unconstrained)
   check clocking: packed-write, 6 sessions, 0 failed    (9,190 of 9,190)

Worst shift-mode paths (``make shift_links``, sign-off's parasitics):

.. code-block:: text

   base:  8,682 of 9,184 scan flops behind a clock gate
          setup at SS  scan_en -> u_ring_node.u_cg_out.u_icg/SE                      +201.9 ps
          hold at SS   scan_in[5] -> u_col2.u_write.stage3_data[1]/SI                +8.6 ps
          hold at FF   wb_data[51] -> u_write.write_data[51]/D                       +4.7 ps
          gated shift link, SS  u_counters.g_counter[0].value[0] -> u_counters.g_counter[1].value[0]          +15.8 ps
          gated shift link, FF  u_col1.u_collector0.g_slot[0].value[63] -> u_col1.u_collector1.g_slot[1].value[61]  +4.7 ps
   ECO:   8,684 of 9,186 behind a gate; setup +202.0 ps at SS (the same path);
          hold +8.6 ps at SS (the same path), +4.4 ps at FF (wb_data[22] -> u_write.write_data[22]/D);
          gated shift links +15.8 / +4.7 ps (the same links)

The worst shift-mode hold at FF is the functional mode's input path, as the
two modes share their hold checks. The worst gated shift link has the same
+4.7 ps, within the flow's 5 ps repair margin as read by sign-off.

Hand-off, both revisions:

.. code-block:: text

   check model: base, 90 of 120 group checks compared, worst difference 2.64 ps, 18 listed, 0 failures
   check model: packed_write, 90 of 120 group checks compared, worst difference 2.64 ps, 18 listed, 0 failures
   bad input, scan_en held high: FAIL: handoff_shift_slow.log: a clock pin without its clock edge, or an unconstrained endpoint
   check abstract pins: 1320 pins compared, 0 mismatches
   check: hand-off views of build/handoff pass
   check: hand-off views of build/eco/handoff pass

The integration notes' tables were regenerated from this run with ``make
release_tables RELEASE_SOURCE="run 30, commit 78fe79f"``. The reference
registers' clock arrival is as in run 27. The hand-off constraints give the
sign-off constraints' slack within 0.05 ps in every group, mode and corner.
The resets timed as clocked inputs agree with the block within 2.1 ps.
