Runs 25 to 27: release 1.2 from a clean checkout
================================================

Both runs started from a fresh clone in an empty folder, with an empty
``build/`` (a plain folder, not a link), an empty home folder, and an
environment holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``.

Run 25: the record
------------------

The first try was ``make release`` with ``--record`` added to the release
bars, at commit f5c1b7c. It rebuilt every stage and then stopped in both
sign-offs:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the release target lost its ``--record`` option (commit 69f699c), and the
same clone ran ``make signoff SIGNOFF_FLAGS=--record``. Both revisions passed,
and the 36 figures that it wrote equal those that ``runs/signoff.csv`` already
held (recorded by run 22), so the file did not change:

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tarweed_rf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Run 26: the release of 69f699c
------------------------------

Commit 69f699c was cloned afresh and built with::

    make release

It rebuilt every stage from the sources, ran both sign-offs side by side with
the release bars (``signoff run --release``, six jobs each), the ECO's supply
wiring check, the scan shift and four-state simulations of both final
netlists, and built and checked both revisions' hand-off views. It ended
with exit status 0 after 29 minutes 29 seconds of wall time.

The final DEFs of both revisions are byte for byte those of run 23 (MD5
``68896ed1...`` for the base, ``1527969a...`` for the ECO), as this release
changes the hand-off alone. Every sign-off figure equals run 23's.

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tarweed_rf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed        (both: within 2% of runs/signoff.csv)
   PASS  frozen       11 of 11 items passed        (ECO)
   setup_slack_func_SS_ns 0.214484 (ECO 0.214421)   hold_slack_func_SS/TT/FF_ns 0.008595 / 0.007696 / 0.004651
   setup_slack_shift_SS_ns 0.624006                 ir_drop_pct 2.788 (ECO 2.645)   power_mw 123.25 (ECO 123.29)
   pass  VDD: 32806 pieces of special wiring unchanged
   pass  VSS: 32989 pieces of special wiring unchanged
   scan shift: PASS, 8 chains; four-state reset: PASS    (both final netlists)

Hand-off
--------

Both revisions' views were built and checked. The lines of the base
revision (the packed-write revision's are alike, with 12,422 endpoints in the
note):

.. code-block:: text

   check abstract pins: 1320 pins compared, 0 mismatches, 0 unread, supply pins 2 in the LEF and 2 in the DEF
   bad input, moved pin: FAIL  issue_data[0]: LEF M5 (81.456 132.216 81.48 132.3), DEF M5 (81.408 132.216 81.432 132.3)
   note: handoff_shift_slow: the sign-off timer leaves 12420 endpoints unconstrained
   check model: base, 84 of 96 group checks compared, worst difference 2.64 ps, 6 listed, 0 failures
   check model: packed_write, 84 of 96 group checks compared, worst difference 2.64 ps, 6 listed, 0 failures
   bad input, slow model at the fast corner: FAIL: func fast issue setup: model 361.86 against block 408.25 ps, bound 3.0 ps
   bad input, slow model at the fast corner: FAIL: func fast issue hold: model -54.7 against block 21.6 ps, bound 3.0 ps
   bad input, misspelled port: FAIL: flat_func_fast.log: [WARNING STA-0366] port 'issue_redy' not found. Near it: issue_ready.
   bad input, misspelled port: FAIL: handoff_func_fast.log: [WARNING STA-0366] port 'issue_redy' not found.
   check: hand-off views of build/handoff pass
   check: hand-off views of build/eco/handoff pass

The six listed checks are the reset group's setup in each mode and corner
(run 24's record). The reset arcs were then still compared as clocked inputs
only by hand, which run 27 adds to the check.

.. list-table:: Hand-off against release 1.1 (base revision)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 23)
     - Release 1.2 (run 26)
   * - derate in the models' setup and hold arcs
     - 5%
     - none
   * - worst model difference on the input groups
     - 24.9 ps (release 1.1's models in run 24's check)
     - 2.6 ps
   * - constraints against the block's pins
     - none (functional only, against an inner reference register)
     - both modes at three corners, within 0.05 ps of sign-off's
   * - LEF pins checked against the final DEF
     - none
     - 1,320 of 1,320

``make hold_report`` was run on this run's build after it ended, since the
release does not run it: 559 hold buffers in the base's final layout, as in
run 23. Nothing was skipped inside ``make release``.

Run 27: the release of c97e3bd
------------------------------

Commit c97e3bd adds a group to the model check: the resets timed as inputs of
their clocks, with the four reset bound lines left out of the hand-off
constraints. The same ``make release`` in a fresh clone ended with exit
status 0 after 27 minutes 40 seconds. The final DEFs are again byte for byte
those of run 23, and every sign-off figure equals runs 23 and 26
(``setup_slack_ns`` 0.214484, ``hold_slack_ns`` 0.004651, ``ir_drop_pct``
2.788, ``power_mw`` 123.25 for the base).

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tarweed_rf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed        (both)
   PASS  frozen       11 of 11 items passed        (ECO)
   check_supply_wiring: pass (0 failed); scan shift: PASS, 8 chains; four-state reset: PASS (both)
   check abstract pins: 1320 pins compared, 0 mismatches, 0 unread, supply pins 2 in the LEF and 2 in the DEF
   check model: base, 90 of 108 group checks compared, worst difference 2.64 ps, 12 listed, 0 failures
   check model: packed_write, 90 of 108 group checks compared, worst difference 2.64 ps, 12 listed, 0 failures
   func   slow     reset_input setup    1369.84   1371.97   +2.13    3.0        (base)
   bad input, slow model at the fast corner: FAIL: func fast issue setup: model 361.86 against block 408.25 ps, bound 3.0 ps
   bad input, misspelled port: FAIL: handoff_func_fast.log: [WARNING STA-0366] port 'issue_redy' not found.
   bad input, moved pin: FAIL  issue_data[0]: LEF M5 (81.456 132.216 81.48 132.3), DEF M5 (81.408 132.216 81.432 132.3)
   check: hand-off views of build/handoff pass
   check: hand-off views of build/eco/handoff pass

The twelve listed checks are the resets' setup under the block's own bound
and their hold as clocked inputs, in each mode and corner. ``make
hold_report`` on this run's build gave 559 hold buffers. The integration
notes' tables were generated from this run by
``make release_tables RELEASE_SOURCE="run 27, commit c97e3bd"``, which also
regenerated the release tables (only their source line changed).
